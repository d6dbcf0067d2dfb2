"""Shared parts of the project's own sign-off checks."""

import pathlib
import re
import shlex
import subprocess
import sys


def verdict(check, passed, text):
    """Print the check's one result line and leave with its status."""
    print(f"{check}: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def need_file(check, path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        verdict(check, False, f"cannot run: {path} is missing or empty")
    return path


def run(check, command, log, cwd=None):
    """Run a command line through the shell, its output into log; return the exit status."""
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{check}: {command}")
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode
    return status


def last_word_line(log, prefix):
    """The last line of log that starts with prefix, or None."""
    found = None
    for line in pathlib.Path(log).read_text(errors="replace").splitlines():
        if line.startswith(prefix):
            found = line
    return found


def figures(log):
    """FIGURE lines of a testbench log, as a dictionary of floats."""
    values = {}
    for line in pathlib.Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) ([-+0-9.eE]+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def simulate(template, files, top, plusargs):
    """Fill in the simulator command template that make passes."""
    return template.format(files=shlex.quote(str(files)), top=top, plusargs=" ".join(plusargs))


# Netlist reading
# The layout writes one flat module. Instance statements end with ');' and
# escaped names end with a space.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


def plain_name(name):
    """A Verilog or database instance name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    text = pathlib.Path(path).read_text()
    body = text[text.find(");", text.find("module ")) + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {pin: plain_name(net) for pin, net in CONNECTION.findall(pins)}
        instances[plain_name(name)] = (cell, connections)
    return instances
