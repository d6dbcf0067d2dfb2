#!/usr/bin/env python3
"""Power of the routed block by kind, unit and macro, the macros' power once each is clocked only when
accessed, and a gated build's macros against that prediction."""

import argparse
import collections
import functools
import gzip
import json
import math
import pathlib
import re
import sys
import tomllib

REPORT = "power_breakdown"
CHECK = "macro_power"
MACRO_PREFIX = "fakeram_"
MACRO_GATE_CELL = "ICGx8DC_ASAP7_75t_SL"
REGISTER_GATE_CELL = "ICGx4_ASAP7_75t_L"
GATE_GROUP = 8
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TREE_NAMES = re.compile(r"^(clock_l\d|clock_leaf|clkbuf_|clock_port_|macro_clock)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
FILL_NAMES = re.compile(r"^(FILLER|TAP_|PHY_|DECAP)")
MACRO_PINS = ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out")
SUM_TOLERANCE = 0.01
GATE_MODEL_TOLERANCE = 0.05

KINDS = (
    ("macro_clock", "Macro clock pins"),
    ("macro_pins", "Macro data and control pins"),
    ("macro_leakage", "Macro leakage"),
    ("tree", "Clock networks: tree buffers, macro taps"),
    ("gate", "Clock gates"),
    ("register", "Registers"),
    ("logic", "Combinational logic, repair buffers"),
    ("hold", "Hold buffers"),
    ("cell_leakage", "Leakage, standard cells"),
)
CELL_KINDS = ("tree", "gate", "register", "logic", "hold", "cell_leakage")

# Units by the leading names of the flat netlist's instances; the first prefix that matches gives the unit
UNITS = (
    ("u_front.u_walker.", "Walker"),
    ("u_front.u_interp_", "Interpolators"),
    ("u_front.u_mesh_store_", "Mesh stores and fetch"),
    ("u_front.u_mesh_fetch.", "Mesh stores and fetch"),
    ("u_front.u_fill_ahead.", "Fill-ahead"),
    ("u_front.", "Front end, other"),
    ("u_cache.u_tags.", "Tags"),
    ("u_cache.u_fill.", "Fill unit"),
    ("u_cache.u_axi.", "AXI master"),
    ("u_cache.u_arbiter.", "Arbiter"),
    ("u_cache.g_bank[", "Banks"),
    ("u_cache.u_crossbar.", "Crossbar and quad registers"),
    ("u_cache.g_footprint[", "Footprints"),
    ("u_cache.", "Cache pipeline and lookup"),
    ("u_filter_", "Filters"),
    ("u_output_", "Output queues"),
    ("u_register_port.", "Register port"),
    ("u_frame_control.", "Frame control"),
    ("u_stall_control.", "Stall control"),
    ("u_root_gate.", "Clock tree"),
    ("u_core_reset_sync.", "Reset synchronizers"),
    ("u_cfg_reset_sync.", "Reset synchronizers"),
)
UNIT_ORDER = list(dict.fromkeys([unit for _, unit in UNITS]
                                + ["Clock tree", "Spare cells", "Fill and tap cells", "Unassigned flat cells"]))


# The check's result line takes the place of the report's when a prediction is judged
failure = {"prefix": f"{REPORT}: FAIL ", "stream": sys.stderr}


def fail(message):
    print(failure["prefix"] + message, file=failure["stream"], flush=True)
    sys.exit(1)


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


# Tables of the power analyses

def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            fail(f"{path} has no instance table header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} does not parse")
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_pins(path):
    pins = collections.defaultdict(dict)
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "pin"] or len(header) != 9:
            fail(f"{path} has no pin table header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                fail(f"{path} line {number} does not parse")
            instance, _, pin, direction, toggles, duty, _, slew, net = fields
            pins[instance][pin] = {"toggles": float(toggles), "duty": float(duty), "slew_ps": float(slew),
                                   "net_f": float(net), "direction": direction}
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def read_activity(path, wanted):
    """Pin activities of a sign-off run for the instances in wanted."""
    pins = collections.defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as text:
        for line in text:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: cannot read {line.strip()}")
            instance, _, pin = re.sub(r"\\(.)", r"\1", match.group(1)).rpartition(".")
            if instance in wanted:
                pins[instance][pin] = {"toggles": float(match.group(2)), "duty": float(match.group(3))}
    if not pins:
        fail(f"{path} holds no activity of the macros")
    return pins


# Prediction of the gated macros

PREDICTION_COLUMNS = ["instance", "reads", "writes", "idle", "power_1_6_mw", "predicted_mw"]
PREDICTION_TOTALS = ("standard_cells", "block")


def write_prediction(path, label, macros, counts, powers, totals):
    lines = [f"# {label}", "\t".join(PREDICTION_COLUMNS)]
    for macro in macros:
        lines.append("\t".join([macro] + [str(counts[macro][key]) for key in ("reads", "writes", "idle")]
                               + [f"{watts * 1e3:.4f}" for watts in powers[macro]]))
    for name in PREDICTION_TOTALS:
        lines.append("\t".join([name, "-", "-", "-"] + [f"{watts * 1e3:.4f}" for watts in totals[name]]))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_prediction(path):
    """Macro rows (counts and powers in W) and the total rows of a prediction file."""
    rows = [line.rstrip("\n") for line in open(need(path)) if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split("\t") != PREDICTION_COLUMNS:
        fail(f"{path} has no prediction header")
    macros, totals = {}, {}
    for row in rows[1:]:
        fields = row.split("\t")
        try:
            if len(fields) != len(PREDICTION_COLUMNS) or fields[0] in macros or fields[0] in totals:
                raise ValueError
            powers = [float(field) * 1e-3 for field in fields[4:]]
            if fields[0] in PREDICTION_TOTALS:
                totals[fields[0]] = powers
            else:
                macros[fields[0]] = ({key: int(field) for key, field in zip(("reads", "writes", "idle"), fields[1:4])},
                                     *powers)
        except ValueError:
            fail(f"{path}: cannot read {row}")
    missing = [name for name in PREDICTION_TOTALS if name not in totals]
    if not macros or missing:
        fail(f"{path} has no {' and no '.join(missing) if missing else 'macro'} row")
    return macros, totals


# Liberty

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        return handle.read()


def parse_group(text):
    """A Liberty group as (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        position = end + 2
        attributes, children = {}, []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = tokens[position + 2].strip('"')
                position += 3
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                if tokens[end + 1] == "{":
                    children.append(group())
                    continue
                attributes[tokens[position]] = [token.strip('"') for token in tokens[position + 2:end]
                                                if token != ","]
                position = end + 1
            else:
                fail(f"Liberty text does not parse near {' '.join(tokens[position:position + 6])}")
            # The kit's macro views end some attributes without a semicolon
            if tokens[position] == ";":
                position += 1
        position += 1
        return name, arguments, attributes, children

    return group()


class Liberty:
    """Cells of the typical-corner Liberty files, read when first asked for."""

    SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}

    def __init__(self, paths):
        self.texts = [(path, liberty_text(path)) for path in paths]
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = self.find(name)
        return self.cells[name]

    def find(self, name):
        for path, text in self.texts:
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
            if not match:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            head = text[:match.start()]
            capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", head)
            leakage = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', head)
            time = re.search(r'time_unit\s*:\s*"?1(\w+)"?', head)
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
            if not (capacitance and leakage and time and voltage):
                fail(f"{path} gives no units ahead of cell {name}")
            farads = float(capacitance.group(1)) * self.SCALE[capacitance.group(2)[0]]
            units = {"energy_j": farads, "capacitance_f": farads, "leakage_w": self.SCALE[leakage.group(1)[0]],
                     "time_s": self.SCALE[time.group(1)[0]], "voltage": float(voltage.group(1))}
            return parse_group(text[match.start():end + 1]), units
        fail(f"no Liberty file given holds cell {name}")


def numbers(attribute):
    return [float(value) for value in " ".join(attribute).replace(",", " ").split()]


def table_value(table, first, second=0.0):
    """Bilinear lookup of a Liberty table, clamped at its edges."""
    attributes = table[2]
    values = numbers(attributes["values"])
    index_1 = numbers(attributes["index_1"]) if "index_1" in attributes else [0.0]
    index_2 = numbers(attributes["index_2"]) if "index_2" in attributes else [0.0]
    if len(values) == 1:
        return values[0]

    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        value = min(max(value, axis[0]), axis[-1])
        for low in range(len(axis) - 1):
            if value <= axis[low + 1]:
                return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])
        return len(axis) - 2, len(axis) - 1, 1.0

    low_1, high_1, weight_1 = locate(index_1, first)
    low_2, high_2, weight_2 = locate(index_2, second)

    def at(row, column):
        return values[row * len(index_2) + column]

    return ((1 - weight_1) * ((1 - weight_2) * at(low_1, low_2) + weight_2 * at(low_1, high_2))
            + weight_1 * ((1 - weight_2) * at(high_1, low_2) + weight_2 * at(high_1, high_2)))


def pin_group(cell, name):
    for child in cell[3]:
        if child[0] in ("pin", "bus") and name in child[1]:
            return child
    fail(f"{cell[1][0]} has no pin {name}")


def internal_powers(cell, pin):
    return [child for child in pin_group(cell, pin)[3] if child[0] == "internal_power"]


def mean_energy(power, *index):
    """Energy of one toggle, the mean of the rise and fall tables, as the power analysis takes it."""
    tables = [child for child in power[3] if child[0] in ("rise_power", "fall_power")]
    if not tables:
        return 0.0
    return sum(table_value(table, *index) for table in tables) / len(tables)


@functools.lru_cache(maxsize=None)
def when_terms(expression):
    """Names of a when condition and the states of them that make it true."""
    names = tuple(sorted(set(re.findall(r"[A-Za-z_]\w*", expression))))
    python = re.sub(r"[A-Za-z_]\w*", lambda match: f"state[{match.group(0)!r}]", expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    code = compile(python, expression, "eval")
    true_states = []
    for number in range(1 << len(names)):
        state = {name: (number >> bit) & 1 for bit, name in enumerate(names)}
        if eval(code, {}, {"state": state}):
            true_states.append(tuple(state[name] for name in names))
    return names, tuple(true_states)


def when_duty(expression, duties):
    """Probability of a when condition over independent pins of the given duties."""
    if not expression:
        return 1.0
    names, true_states = when_terms(expression)
    total = 0.0
    for state in true_states:
        weight = 1.0
        for name, value in zip(names, state):
            duty = duties.get(name, 0.0)
            weight *= duty if value else 1 - duty
        total += weight
    return total


def macro_pin_energy(liberty, cell_name, pin, duties):
    """Energy of one toggle of a macro pin (J), its when cases weighted by duty."""
    cell, units = liberty.cell(cell_name)
    powers = internal_powers(cell, pin)
    if not powers:
        return 0.0
    weights = [when_duty(power[2].get("when"), duties) for power in powers]
    energies = [mean_energy(power, 0.0) for power in powers]
    if all("when" not in power[2] for power in powers):
        return sum(energies) * units["energy_j"]
    return sum(weight * energy for weight, energy in zip(weights, energies)) / max(sum(weights), 1e-30) \
        * units["energy_j"]


def gate_power(liberty, cell_name, activity):
    """Internal power of a clock gate (W) from its pins' activity, slews and load.

    The tables are taken as the power analysis takes them: each input pin's
    energy per toggle weighted by the duty of its when condition over
    independent pins, and the output's energies weighted within each supply
    pin by the duties of their conditions."""
    cell, units = liberty.cell(cell_name)
    duties = {pin: figures["duty"] for pin, figures in activity.items()}
    time = 1e-12 / units["time_s"]
    total = 0.0
    for pin in ("CLK", "ENA"):
        for power in internal_powers(cell, pin):
            total += activity[pin]["toggles"] * when_duty(power[2].get("when"), duties) \
                * mean_energy(power, activity[pin]["slew_ps"] * time)
    outputs = internal_powers(cell, "GCLK")
    sums = collections.Counter()
    for power in outputs:
        sums[power[2].get("related_pg_pin")] += when_duty(power[2].get("when"), duties)
    load = activity["GCLK"]["net_f"] / units["capacitance_f"]
    for power in outputs:
        share = sums[power[2].get("related_pg_pin")]
        weight = when_duty(power[2].get("when"), duties) / share if share else 0.0
        total += activity["GCLK"]["toggles"] * weight * mean_energy(power, activity["CLK"]["slew_ps"] * time, load)
    return total * units["energy_j"]


def pin_capacitance(liberty, cell_name, pin):
    cell, units = liberty.cell(cell_name)
    return float(pin_group(cell, pin)[2]["capacitance"]) * units["capacitance_f"]


# Netlist

def read_netlist(path):
    """Cell and pin connections of every instance: name -> (cell, {pin: [nets]})."""
    text = need(path).read_text()
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    head = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        match = head.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, nets in connection.findall(body):
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.strip().strip("{}").split(",")
                         if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def connections(netlist):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (_, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    return drivers, loads


def named_unit(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if "." in name:
        return None
    if TREE_NAMES.match(name):
        return "Clock tree"
    if name.startswith("spare_"):
        return "Spare cells"
    if FILL_NAMES.match(name):
        return "Fill and tap cells"
    return None


def assign_units(names, netlist, drivers, loads):
    """Unit of each instance, and the flat ones placed by the units of their loads.

    A flat cell takes the unit that most of its loads belong to, through chains
    of flat cells. One that drives ports alone takes the unit of the driver of
    its input."""
    units = {name: named_unit(name) for name in netlist}
    memo = {}

    def load_units(name, seen):
        if name in memo:
            return memo[name]
        found = collections.Counter()
        for pin, nets in netlist[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load in loads.get(net, []):
                    if units.get(load):
                        found[units[load]] += 1
                    elif load not in seen:
                        seen.add(load)
                        found.update(load_units(load, seen))
        memo[name] = found
        return found

    placed = set()
    for name in netlist:
        if units[name]:
            continue
        found = load_units(name, {name})
        if not found:
            for pin, nets in netlist[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver and units.get(driver):
                        found[units[driver]] += 1
        if found:
            units[name] = found.most_common(1)[0][0]
            placed.add(name)
    result = {name: units.get(name) or named_unit(name) or "Unassigned flat cells" for name in names}
    return result, placed


# Simulation dump

def vcd_macro_counts(path, scope, clock, macros):
    """Cycles and pin toggles of each macro in a VCD window.

    Each rising edge of the clock port closes a cycle, whose enable and write
    enable are the values held just before the edge. A pin toggle belongs to
    the cycle that the next edge closes. Bits that go to or from x count apart."""
    ids = collections.defaultdict(list)
    clock_id = None
    stack = []
    depth = len(scope.split("/"))
    with open(need(path), "rb") as dump:
        for raw in dump:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                code, name = fields[3], fields[4]
                if "/".join(stack) == scope and name == clock:
                    clock_id = code
                elif len(stack) == depth + 1 and "/".join(stack[:-1]) == scope and stack[-1] in macros \
                        and name in MACRO_PINS:
                    ids[code].append((stack[-1], name))
            elif line.startswith("$enddefinitions"):
                break
        if clock_id is None:
            fail(f"{path} has no {scope}/{clock}")
        found = {macro for owners in ids.values() for macro, _ in owners}
        if found != set(macros):
            fail(f"{path} has no pins of {', '.join(sorted(set(macros) - found))}")

        values = dict.fromkeys(ids)
        held = {macro: {} for macro in macros}
        counts = {macro: collections.Counter() for macro in macros}
        pending = {macro: collections.Counter() for macro in macros}
        state = {"clock": None, "edges": 0}
        block = []

        def bit_changes(old, new):
            width = max(len(old), len(new))
            old = old.rjust(width, "x" if old[0] in "xz" else "0")
            new = new.rjust(width, "x" if new[0] in "xz" else "0")
            clean = unknown = 0
            for before, after in zip(old, new):
                if before != after:
                    if before in "01" and after in "01":
                        clean += 1
                    else:
                        unknown += 1
            return clean, unknown

        def close_block():
            if any(code == clock_id and value == "1" and state["clock"] == "0" for code, value in block):
                state["edges"] += 1
                for macro in macros:
                    enable = held[macro].get("ce_in") == "1"
                    write = held[macro].get("we_in") == "1"
                    cycle = "access" if enable else "idle"
                    counts[macro]["cycles"] += 1
                    counts[macro][cycle] += 1
                    if enable:
                        counts[macro]["writes" if write else "reads"] += 1
                    elif write:
                        counts[macro]["write_without_enable"] += 1
                    for key, number in pending[macro].items():
                        counts[macro][f"{key}_{cycle}"] += number
                    pending[macro].clear()
            for code, value in block:
                if code == clock_id:
                    state["clock"] = value
                    continue
                old = values[code]
                for macro, pin in ids[code]:
                    if old is not None:
                        clean, unknown = bit_changes(old, value)
                        pending[macro][pin] += clean
                        pending[macro][f"{pin}_x"] += unknown
                    if pin == "clk" and value == "1" and old == "0":
                        counts[macro]["clock_edges"] += 1
                    if pin in ("ce_in", "we_in"):
                        held[macro][pin] = value
                values[code] = value
            block.clear()

        first_time = last_time = None
        for raw in dump:
            lead = raw[:1]
            if lead == b"#":
                close_block()
                last_time = int(raw[1:])
                if first_time is None:
                    first_time = last_time
            elif lead and lead in b"01xzXZ":
                code = raw[1:].strip().decode()
                if code == clock_id or code in values:
                    block.append((code, chr(lead[0]).lower()))
            elif lead and lead in b"bB":
                value, code = raw[1:].split()
                code = code.decode()
                if code in values:
                    block.append((code, value.decode().lower()))
        close_block()
    if not state["edges"] or first_time is None or last_time <= first_time:
        fail(f"{path} has no rising edge of {clock} in a window")
    return counts, state["edges"], (last_time - first_time) * 1e-12


# Power by kind and unit

def kind_of(name, cell):
    if cell.startswith("ICG"):
        return "gate"
    if "." not in name and TREE_NAMES.match(name):
        return "tree"
    if REGISTER_CELLS.match(cell):
        return "register"
    if "." not in name and re.match(r"^hold\d+$", name):
        return "hold"
    return "logic"


def macro_split(instances, activity, liberty):
    """Clock pin, other pins and leakage of each macro (W).

    The pins' energies times their toggles must give the analysis' internal
    power of each macro, with or without the bus pins, whose internal power
    the analysis may leave out. Returns the split, the worst difference and
    the bus pins' power by the Liberty where the analysis leaves it out."""
    split = {}
    differences = {"with": 0.0, "without": 0.0}
    bus_power = 0.0
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if not cell.startswith(MACRO_PREFIX):
            continue
        pins = activity.get(name)
        if not pins or "clk" not in pins or "ce_in" not in pins:
            fail(f"no pin activity of macro {name}")
        duties = {pin: figures["duty"] for pin, figures in pins.items() if "[" not in pin}
        by_pin = collections.Counter()
        bus = 0.0
        for pin, figures in pins.items():
            base = pin.split("[")[0]
            power = figures["toggles"] * macro_pin_energy(liberty, cell, base, duties)
            by_pin[base] += power
            if "[" in pin:
                bus += power
        if internal > 0:
            differences["with"] = max(differences["with"], abs(sum(by_pin.values()) - internal) / internal)
            differences["without"] = max(differences["without"], abs(sum(by_pin.values()) - bus - internal) / internal)
        bus_power += bus
        split[name] = {"cell": cell, "clock": by_pin["clk"], "pins": internal - by_pin["clk"] + switching,
                       "leakage": leakage, "total": total, "clock_toggles": pins["clk"]["toggles"],
                       "enable_duty": pins["ce_in"]["duty"], "write_duty": pins["we_in"]["duty"]}
    if not split:
        fail("the power table holds no macro")
    if differences["with"] <= SUM_TOLERANCE:
        return split, differences["with"], 0.0
    return split, differences["without"], bus_power


def breakdown(instances, units, macros):
    kinds = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        unit = by_unit[units[name]]
        unit["cells"] += 1
        if cell.startswith(MACRO_PREFIX):
            figures = macros[name]
            kinds["macro_clock"] += figures["clock"]
            kinds["macro_pins"] += figures["pins"]
            kinds["macro_leakage"] += figures["leakage"]
            unit["macros"] += total
            continue
        kind = kind_of(name, cell)
        kinds[kind] += internal + switching
        kinds["cell_leakage"] += leakage
        unit["cells_w"] += total
        unit[kind] += internal + switching
        unit["cell_leakage"] += leakage
    return kinds, by_unit


# Clock gates in front of the macros

def macro_clock_cells(macros, netlist, drivers):
    """The cell beside each macro's clock pin, a buffer or a clock gate, the tap buffer ahead of it, and
    whether the macros are gated."""
    cells = {}
    for macro in macros:
        clock_net = netlist[macro][1].get("clk", [None])[0]
        beside = drivers.get(clock_net)
        if not beside:
            fail(f"the clock pin of {macro} has no driver")
        cell, pins = netlist[beside]
        clock_pin = "CLK" if cell.startswith("ICG") else "A"
        tap = drivers.get(pins.get(clock_pin, [None])[0])
        if not tap:
            fail(f"the clock cell {beside} of {macro} has no driver on {clock_pin}")
        cells[macro] = (beside, tap)
    gated = {netlist[beside][0].startswith("ICG") for beside, _ in cells.values()}
    if len(gated) != 1:
        fail("some macro clock pins are driven by a clock gate and others by a buffer")
    return cells, gated.pop()


def gated_change(macro, buffer, tap, accesses, cycles, time, window_pins, pins, instances, liberty, voltage,
                 gate_cell):
    """Standard-cell power that one macro's clock gate adds and removes (W)."""
    buffer_cell = instances[buffer][0]
    clock_rate = pins[buffer]["A"]["toggles"]
    access_rate = accesses / time
    duty = accesses / cycles
    gate = {"CLK": {"toggles": clock_rate, "duty": 0.5, "slew_ps": window_pins[buffer]["A"]["slew_ps"]},
            "ENA": {"toggles": pins[macro]["ce_in"]["toggles"], "duty": duty,
                    "slew_ps": window_pins[macro]["ce_in"]["slew_ps"]},
            "SE": {"toggles": 0.0, "duty": 0.0, "slew_ps": 0.0},
            "GCLK": {"toggles": 2 * access_rate, "duty": duty / 2, "net_f": window_pins[buffer]["Y"]["net_f"]}}
    clock_net = window_pins[buffer]["Y"]["net_f"]
    added_cap = pin_capacitance(liberty, gate_cell, "CLK") - pin_capacitance(liberty, buffer_cell, "A")
    return {"buffer_internal": instances[buffer][1], "buffer_switching": instances[buffer][2],
            "gate": gate_power(liberty, gate_cell, gate),
            "clock_net": 0.5 * clock_net * voltage ** 2 * 2 * access_rate,
            "tap_load": 0.5 * added_cap * voltage ** 2 * clock_rate,
            "enable_load": 0.5 * pin_capacitance(liberty, gate_cell, "ENA") * voltage ** 2
            * pins[macro]["ce_in"]["toggles"]}


def gate_cycle_energies(liberty, gate_cell, window_pins, netlist, cells):
    """Energy of one clock gate per cycle with its enable low and high (J), at the mean macro clock net."""
    low = high = 0.0
    for cell in cells:
        input_pin, output_pin = ("CLK", "GCLK") if netlist[cell][0].startswith("ICG") else ("A", "Y")
        base = {"CLK": {"toggles": 2.0, "duty": 0.5, "slew_ps": window_pins[cell][input_pin]["slew_ps"]},
                "ENA": {"toggles": 0.0, "duty": 0.0, "slew_ps": 0.0},
                "SE": {"toggles": 0.0, "duty": 0.0, "slew_ps": 0.0},
                "GCLK": {"toggles": 0.0, "duty": 0.0, "net_f": window_pins[cell][output_pin]["net_f"]}}
        low += gate_power(liberty, gate_cell, base)
        base["ENA"]["duty"], base["GCLK"]["toggles"], base["GCLK"]["duty"] = 1.0, 2.0, 0.5
        high += gate_power(liberty, gate_cell, base)
    return low / len(cells), high / len(cells)


# Registers

def register_name(name):
    return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", name))


def input_pin_power(liberty, cell_name, pin, activity, slew_ps):
    """Internal power of one input pin of a standard cell (W), as the analysis weights its when conditions."""
    cell, units = liberty.cell(cell_name)
    duties = {name: figures["duty"] for name, figures in activity.items()}
    total = sum(when_duty(power[2].get("when"), duties) * mean_energy(power, slew_ps * 1e-12 / units["time_s"])
                for power in internal_powers(cell, pin))
    return activity[pin]["toggles"] * total * units["energy_j"]


def register_groups(instances, activity, period, liberty, slews):
    """Registers by RTL name: bits, power, clock edges, output and data changes per cycle, data pin power."""
    groups = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, *_) in instances.items():
        if not REGISTER_CELLS.match(cell) or name not in activity:
            continue
        pins = activity[name]
        if "CLK" not in pins or "D" not in pins:
            continue
        group = groups[register_name(name)]
        group["bits"] += 1
        group["power"] += internal + switching
        group["edges"] += pins["CLK"]["toggles"] * period / 2
        group["changes"] += max(pins.get(pin, {}).get("toggles", 0.0) for pin in ("Q", "QN")) * period
        group["data"] += pins["D"]["toggles"] * period
        slew = slews.get(name, {}).get("D", {}).get("slew_ps", 0.0)
        group["data_power"] += input_pin_power(liberty, cell, "D", pins, slew)
    return groups


# Report

def mw(watts, width=8, places=3):
    return f"{watts * 1e3:{width}.{places}f}"


def percent(part, whole):
    return f"{100 * part / whole:5.1f}%" if whole else "    -"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header, None] + rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def short_name(macro):
    match = re.search(r"g_bank\[(\d+)\]", macro)
    if match:
        return f"bank {match.group(1)}"
    match = re.search(r"mesh_store_(\w)", macro)
    return f"mesh {match.group(1)}" if match else macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance power table of the full-load window")
    parser.add_argument("--pins", required=True, help="pin activity table of the full-load window")
    parser.add_argument("--groups", required=True, help="the analysis' group totals of the window")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="power_tb/dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--limits", required=True, help="locked limits, with the macros' assumed power")
    parser.add_argument("--signoff-dir", help="a sign-off run's folder, for the whole workload")
    parser.add_argument("--idle-rate", type=float, default=0.01,
                        help="output changes per cycle under which a register clocked every cycle counts as idle")
    parser.add_argument("--gate-cell", default=MACRO_GATE_CELL,
                        help="clock gate that takes the place of the buffer beside each macro clock pin")
    parser.add_argument("--write-prediction", metavar="FILE",
                        help="write each macro's power and its prediction once gated, from a build without gates")
    parser.add_argument("--run-label", help="the release and run of this build, for the prediction file's header")
    parser.add_argument("--prediction", metavar="FILE", help="judge a gated build's macros against this prediction")
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    arguments = parser.parse_args()

    if arguments.prediction:
        failure.update(prefix=f"{CHECK}: FAIL cannot run: ", stream=sys.stdout)
        prediction, predicted_totals = read_prediction(arguments.prediction)
    if arguments.write_prediction and not arguments.run_label:
        fail("--write-prediction needs --run-label")
    period = arguments.period_ps * 1e-12
    liberty = Liberty(arguments.liberty)
    limits = tomllib.loads(need(arguments.limits).read_text())
    assumed_by_cell = limits.get("power", {}).get("macro_mw")
    if not assumed_by_cell:
        fail(f"{arguments.limits} has no [power] macro_mw")

    # Full-load window
    load = read_instances(arguments.instances)
    load_pins = read_pins(arguments.pins)
    groups = json.loads(need(arguments.groups).read_text())
    netlist = read_netlist(arguments.netlist)
    absent = [name for name in load if name not in netlist and not FILL_NAMES.match(name)]
    if absent:
        fail(f"{len(absent)} instances of {arguments.instances} are not in {arguments.netlist}, such as {absent[0]}")
    drivers, loads = connections(netlist)
    units, placed = assign_units(load, netlist, drivers, loads)
    load_macros, load_worst, load_bus = macro_split(load, load_pins, liberty)
    macros = sorted(load_macros)
    load_kinds, load_units = breakdown(load, units, load_macros)
    counts, edges, window = vcd_macro_counts(arguments.vcd, arguments.scope, arguments.clock, macros)
    clock_cells, gated_build = macro_clock_cells(macros, netlist, drivers)
    if gated_build and arguments.write_prediction:
        fail("the macro clocks of this build are gated already, so it predicts nothing")
    voltage = liberty.cell(arguments.gate_cell)[1]["voltage"]

    # Whole workload
    whole = None
    if arguments.signoff_dir:
        folder = pathlib.Path(arguments.signoff_dir)
        instances = read_instances(folder / "power" / "instances.tsv")
        figures = json.loads(need(folder / "report.json").read_text())["figures"]
        wanted = set(macros) | {cell for pair in clock_cells.values() for cell in pair} \
            | {name for name, (cell, *_) in instances.items() if REGISTER_CELLS.match(cell)}
        pins = read_activity(folder / "activity" / "activity.tcl", wanted)
        whole_units, _ = assign_units(instances, netlist, drivers, loads)
        whole_macros, whole_worst, whole_bus = macro_split(instances, pins, liberty)
        whole_kinds, whole_by_unit = breakdown(instances, whole_units, whole_macros)
        whole = {"folder": folder, "instances": instances, "figures": figures, "pins": pins,
                 "macros": whole_macros, "kinds": whole_kinds, "units": whole_by_unit, "worst": whole_worst,
                 "bus": whole_bus, "time": figures["workload_ns"] * 1e-9}
        whole["cycles"] = whole["time"] / period

    lines = []
    out = lines.append
    out("Hamilton-WRP power breakdown, typical corner (TT), routed layout with extracted parasitics")
    out(f"Full load: {pathlib.Path(arguments.vcd).name}, {edges} {arguments.clock} cycles in {window * 1e9:.1f} ns")
    if gated_build:
        gate_cells = ", ".join(sorted({netlist[gate][0] for gate, _ in clock_cells.values()}))
        out(f"Macro clocks: each macro through its own clock gate, {gate_cells}")
    else:
        out("Macro clocks: every macro in every cycle, through a buffer beside its pin")
    if whole:
        out(f"Whole workload: sign-off run {whole['folder']}, {whole['time'] * 1e9:.1f} ns, "
            f"{whole['cycles']:.0f} cycles at {arguments.period_ps:.0f} ps")
    else:
        out("Whole workload: no sign-off run given, so its columns are left out")
    out("")

    # Sums against the analyses' own totals
    cells_load = sum(figures[4] for figures in load.values() if not figures[0].startswith(MACRO_PREFIX))
    macros_load = sum(figure["total"] for figure in load_macros.values())
    reported_cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    checks = [("Full load, standard cells", cells_load, reported_cells, "analysis groups"),
              ("Full load, macros (Liberty)", macros_load, groups["Macro"]["total"], "analysis groups")]
    assumed = 0.0
    if whole:
        cells_whole = sum(figures[4] for figures in whole["instances"].values()
                          if not figures[0].startswith(MACRO_PREFIX))
        macros_whole = sum(figure["total"] for figure in whole["macros"].values())
        assumed = sum(assumed_by_cell[figure["cell"]] for figure in whole["macros"].values()) * 1e-3
        reported = whole["figures"]
        checks += [("Whole workload, standard cells", cells_whole,
                    (reported["power_mw"] - reported["macro_power_mw"]) * 1e-3, "report.json"),
                   ("Whole workload, macros with the assumed power", macros_whole + assumed,
                    reported["macro_power_mw"] * 1e-3, "report.json"),
                   ("Whole workload, block", cells_whole + macros_whole + assumed, reported["power_mw"] * 1e-3,
                    "report.json")]
    rows = []
    faults = []
    for label, ours, theirs, source in checks:
        deviation = (ours - theirs) / theirs if theirs else float("inf")
        rows.append([label, mw(ours), mw(theirs), f"{100 * deviation:+.2f}%", source])
        if abs(deviation) > SUM_TOLERANCE:
            faults.append(f"{label} reads {ours * 1e3:.3f} mW against {theirs * 1e3:.3f} mW")
    table_faults = len(faults)
    out("Sums of the instance tables against the reported totals (mW)")
    out(table(["Figure", "Tables", "Reported", "Deviation", "Source"], rows))
    split_rows = [["Full load", f"{100 * load_worst:.2f}%", mw(load_bus)]]
    if whole:
        split_rows.append(["Whole workload", f"{100 * whole['worst']:.2f}%", mw(whole["bus"])])
    out("")
    out("Macro pin energies of the Liberty times pin toggles against each macro's internal power")
    out(table(["Activity", "Largest difference", "Bus pins left out, mW"], split_rows))
    out("Where the sum matches without the bus pins (addr_in, wd_in), the analysis charges them no internal power, "
        "and neither does this report.")
    for label, worst, _ in split_rows:
        if float(worst.rstrip("%")) > 100 * SUM_TOLERANCE:
            faults.append(f"the macro pin split misses the internal power by {worst} ({label})")

    # rd_out nets, which the analysis leaves without activity
    rd_out_power = 0.0
    for macro in macros:
        nets = [figures["net_f"] for pin, figures in load_pins[macro].items() if pin.startswith("rd_out")]
        if nets:
            mean_net = sum(nets) / len(nets)
            toggles = sum(counts[macro][f"rd_out{suffix}_{cycle}"] * weight
                          for suffix, weight in (("", 1.0), ("_x", 0.5)) for cycle in ("access", "idle"))
            rd_out_power += 0.5 * mean_net * voltage ** 2 * toggles / window
    unannotated = sum(1 for macro in macros for pin, figures in load_pins[macro].items()
                      if pin.startswith("rd_out") and figures["toggles"] == 0)
    out(f"Read data nets of the macros: {unannotated} rd_out pins carry no activity in the analysis, so the macros "
        f"show no switching power; the dump's toggles on them, x at half weight, give {rd_out_power * 1e3:.3f} mW")
    out("")

    # By kind
    total_load = sum(load_kinds.values())
    rows = []
    for key, label in KINDS:
        row = [label, mw(load_kinds[key]), percent(load_kinds[key], total_load)]
        if whole:
            total_whole = sum(whole["kinds"].values()) + assumed
            row += [mw(whole["kinds"][key]), percent(whole["kinds"][key], total_whole)]
        rows.append(row)
    if whole:
        rows.append(["Assumed macro power ([power] macro_mw)", mw(0.0), percent(0, 1), mw(assumed),
                     percent(assumed, total_whole)])
        rows.append(["Total", mw(total_load), percent(1, 1), mw(total_whole), percent(1, 1)])
    else:
        rows.append(["Total", mw(total_load), percent(1, 1)])
    header = ["Kind", "Full load", "Share"] + (["Workload", "Share"] if whole else [])
    out("Power by kind (mW)")
    out(table(header, rows))
    out("")

    # By unit
    rows = []
    for unit in UNIT_ORDER:
        figures = load_units.get(unit)
        if not figures:
            continue
        row = [unit, f"{figures['cells']:.0f}", mw(figures["cells_w"]), mw(figures["macros"]),
               mw(figures["cells_w"] + figures["macros"])]
        if whole:
            other = whole["units"].get(unit, collections.Counter())
            row += [mw(other["cells_w"]), mw(other["macros"]), mw(other["cells_w"] + other["macros"])]
        rows.append(row)
    header = ["Unit", "Cells", "Cells mW", "Macros", "Total"] + (["Cells mW", "Macros", "Total"] if whole else [])
    placed_power = sum(load[name][4] for name in placed if name in load)
    out("Power by unit (mW), full load" + (" and whole workload" if whole else ""))
    out(table(header, rows))
    out(f"Flat cells without a unit name placed by the units of their loads: {len(placed & set(load))} cells, "
        f"{placed_power * 1e3:.3f} mW at full load; the clock tree's own cells stay in its row")
    out("")
    rows = []
    for unit in UNIT_ORDER:
        figures = load_units.get(unit)
        if not figures or not figures["cells_w"]:
            continue
        rows.append([unit] + [mw(figures[kind], 7) for kind in CELL_KINDS] + [mw(figures["cells_w"], 7)])
    out("Standard cells of each unit by kind (mW), full load")
    out(table(["Unit", "Tree", "Gates", "Regs", "Logic", "Hold", "Leak", "Total"], rows))
    out("")

    # Per macro
    energy_clock = {cell: 2 * macro_pin_energy(liberty, cell, "clk", {}) for cell in
                    {figure["cell"] for figure in load_macros.values()}}
    pin_energies = []
    for cell in sorted(energy_clock):
        parts = ", ".join(f"{pin} {macro_pin_energy(liberty, cell, pin, {'we_in': 0.5}) * 1e12:.3f}"
                          for pin in MACRO_PINS)
        leakage = float(liberty.cell(cell)[0][2]["cell_leakage_power"]) * liberty.cell(cell)[1]["leakage_w"]
        pin_energies.append(f"  {cell}: pJ per toggle {parts}; {energy_clock[cell] * 1e12:.3f} pJ per clock "
                            f"cycle, {energy_clock[cell] / period * 1e3:.3f} mW at {arguments.period_ps:.0f} ps; "
                            f"leakage {leakage * 1e3:.4f} mW")
    out("Macro energies of the Liberty")
    lines.extend(pin_energies)
    out("")
    rows = []
    sums = collections.Counter()
    accesses = {}
    powers = {}
    for macro in macros:
        count = counts[macro]
        figure = load_macros[macro]
        row = [short_name(macro), count["reads"], count["writes"], count["idle"]]
        if gated_build:
            row += [count["clock_edges"], mw(figure["total"], 7)]
        else:
            gated = count["access"] * energy_clock[figure["cell"]] / window + figure["pins"] + figure["leakage"]
            row += [mw(figure["total"], 7), mw(gated, 7)]
            sums["load_gated"] += gated
            powers[macro] = (figure["total"], gated)
        sums.update({"reads": count["reads"], "writes": count["writes"], "idle": count["idle"],
                     "edges": count["clock_edges"], "load_now": figure["total"]})
        accesses[macro] = {"load": count["access"]}
        if whole:
            other = whole["macros"][macro]
            reads = (other["enable_duty"] - other["write_duty"]) * whole["cycles"]
            writes = other["write_duty"] * whole["cycles"]
            edges_whole = other["clock_toggles"] / 2 * whole["time"]
            row += [f"{reads:.0f}", f"{writes:.0f}",
                    f"{edges_whole if gated_build else edges_whole - reads - writes:.0f}", mw(other["total"], 7)]
            if not gated_build:
                whole_gated = (reads + writes) * energy_clock[other["cell"]] / whole["time"] + other["pins"] \
                    + other["leakage"]
                row.append(mw(whole_gated, 7))
                sums["whole_gated"] += whole_gated
            sums.update({"whole_reads": reads, "whole_writes": writes, "whole_idle": edges_whole - reads - writes,
                         "whole_edges": edges_whole, "whole_now": other["total"]})
            accesses[macro]["whole"] = reads + writes
        rows.append(row)
    row = ["Sum", sums["reads"], sums["writes"], sums["idle"]]
    row += [sums["edges"], mw(sums["load_now"], 7)] if gated_build else [mw(sums["load_now"], 7),
                                                                        mw(sums["load_gated"], 7)]
    if whole:
        row += [f"{sums['whole_reads']:.0f}", f"{sums['whole_writes']:.0f}",
                f"{sums['whole_edges'] if gated_build else sums['whole_idle']:.0f}", mw(sums["whole_now"], 7)] \
            + ([] if gated_build else [mw(sums["whole_gated"], 7)])
    rows.append(row)
    header = ["Macro", "Read", "Written", "Idle"] + (["Edges", "Measured"] if gated_build else ["1.6 mW", "Gated"])
    if whole:
        header += ["Read", "Written"] + (["Edges", "Measured"] if gated_build else ["Idle", "1.6 mW", "Gated"])
    out("Macros: cycles and power at full load" + (", then over the whole workload" if whole else "")
        + (", each macro clocked through its own gate" if gated_build else ""))
    out(table(header, rows))
    out("Full-load cycles are counted at each rising edge of the clock port from the enable and write enable "
        "held before it.")
    if gated_build:
        out("Edges are the rising edges at each macro's clock pin in the window, which the gate passes only in "
            "access cycles.")
    if whole:
        out("Workload cycles are the duty of ce_in (all accesses) and of we_in (writes) times the run's time over "
            "the period" + ("; edges are the macro clock pin's toggle rate times the run's time over two."
                            if gated_build else "; idle cycles are the macro clock pin's edges less the accesses."))
    if not gated_build:
        out("Gated power is the access cycles' clock energy over the time, plus the 1.6 power of the other pins and "
            "the leakage.")
    stray = sum(counts[macro]["write_without_enable"] for macro in macros)
    out(f"Cycles with we_in high and ce_in low in the window: {stray}")
    out("")

    # Clock gate model
    models = collections.defaultdict(collections.Counter)
    for name, (cell, internal, *_) in load.items():
        if cell.startswith("ICG") and {"CLK", "ENA", "GCLK"} <= set(load_pins.get(name, {})):
            models[cell].update({"gates": 1, "analysis": internal, "model": gate_power(liberty, cell, load_pins[name])})
    if not models:
        fail(f"{arguments.pins} holds no clock gate to hold the gate model to")
    rows = []
    for cell, figures in sorted(models.items()):
        deviation = (figures["model"] - figures["analysis"]) / figures["analysis"] if figures["analysis"] \
            else float("inf")
        rows.append([cell, figures["gates"], mw(figures["model"]), mw(figures["analysis"]), f"{100 * deviation:+.1f}%"])
        if abs(deviation) > GATE_MODEL_TOLERANCE:
            faults.append(f"the clock gate model misses the analysis on {cell} by {100 * deviation:+.1f}%")
    out("Clock gate model against the analysis, internal power at full load (mW)")
    out(table(["Cell", "Gates", "Model", "Analysis", "Deviation"], rows))
    beside_cells = [clock_cells[macro][0] for macro in macros]
    low, high = gate_cycle_energies(liberty, arguments.gate_cell, load_pins, netlist, beside_cells)
    out(f"Clock gate beside each macro pin, {arguments.gate_cell}: {low * 1e15:.3f} fJ per cycle with the enable "
        f"low, {high * 1e15:.3f} fJ with it high, at the macro clock nets' load")
    out("")

    # Standard cells once gated
    if not gated_build:
        sides = [("load", load, load_pins, edges, window)]
        if whole:
            sides.append(("whole", whole["instances"], whole["pins"], whole["cycles"], whole["time"]))
        changes = {}
        for side, instances, pins, cycles, time in sides:
            change = collections.Counter()
            for macro in macros:
                buffer, tap = clock_cells[macro]
                change.update(gated_change(macro, buffer, tap, accesses[macro][side], cycles, time, load_pins, pins,
                                           instances, liberty, voltage, arguments.gate_cell))
            changes[side] = change
        labels = (("buffer_internal", "Clock buffers beside the macro pins, internal, removed", -1),
                  ("buffer_switching", "Their nets to the macro clock pins, switching, removed", -1),
                  ("gate", f"{len(macros)} clock gates {arguments.gate_cell}, internal", 1),
                  ("clock_net", "Gated macro clock nets, switching", 1),
                  ("tap_load", "Tap buffers' load, gate clock pin for buffer input", 1),
                  ("enable_load", "Enable nets' load, gate enable pins", 1))
        rows = []
        for key, label, sign in labels:
            row = [label, mw(sign * changes["load"][key])]
            if whole:
                row.append(mw(sign * changes["whole"][key]))
            rows.append(row)
        delta = {side: sum(sign * change[key] for key, _, sign in labels) for side, change in changes.items()}
        rows.append(["Change of the standard cells"] + [mw(delta[side]) for side in changes])
        buffer_cells = ", ".join(sorted({load[buffer][0] for buffer in beside_cells}))
        out(f"Standard cells once the macro clocks are gated, {arguments.gate_cell} in place of each {buffer_cells} "
            f"beside a macro pin (mW)")
        out(table(["Item", "Full load"] + (["Workload"] if whole else []), rows))
        out("The buffers removed are the macro_clock cells beside each macro pin; each tap buffer stays, and the "
            "gated net toggles only in access cycles.")
        out("")
        rows = [["Full load, standard cells", mw(cells_load), mw(cells_load + delta["load"])],
                ["Full load, macros (Liberty)", mw(macros_load), mw(sums["load_gated"])],
                ["Full load, block", mw(cells_load + macros_load),
                 mw(cells_load + delta["load"] + sums["load_gated"])]]
        if whole:
            rows += [["Workload, standard cells", mw(cells_whole), mw(cells_whole + delta["whole"])],
                     ["Workload, macros (Liberty)", mw(macros_whole), mw(sums["whole_gated"])],
                     ["Workload, assumed macro power", mw(assumed), mw(assumed)],
                     ["Workload, block (power_mw)", mw(cells_whole + macros_whole + assumed),
                      mw(cells_whole + delta["whole"] + sums["whole_gated"] + assumed)]]
        out("Prediction (mW)")
        out(table(["Figure", "1.6", "Gated"], rows))
        out("")
        if arguments.write_prediction:
            label = (f"{arguments.run_label}, full-load window of {edges} {arguments.clock} cycles at "
                     f"{arguments.period_ps:.0f} ps: each macro clocked in every cycle and predicted with its clock "
                     f"gated, {arguments.gate_cell} beside each macro pin; written by flow/power_breakdown.py "
                     f"--write-prediction")
            totals = {"standard_cells": (cells_load, cells_load + delta["load"]),
                      "block": (cells_load + macros_load, cells_load + delta["load"] + sums["load_gated"])}
            write_prediction(arguments.write_prediction, label, macros, counts, powers, totals)
            out(f"Prediction written to {arguments.write_prediction}")
            out("")

    else:
        # Standard cells of the gated build
        sides = [("load", load)] + ([("whole", whole["instances"])] if whole else [])
        items = collections.defaultdict(dict)
        for side, instances in sides:
            items["gate"][side] = sum(instances[gate][1] for gate, _ in clock_cells.values())
            items["clock_net"][side] = sum(instances[gate][2] for gate, _ in clock_cells.values())
            items["tap"][side] = sum(instances[tap][1] + instances[tap][2] for _, tap in clock_cells.values())
        labels = (("gate", f"{len(macros)} clock gates {gate_cells} beside the macro pins, internal"),
                  ("clock_net", "Gated macro clock nets, switching"),
                  ("tap", "Tap buffers ahead of the gates, internal and switching"))
        rows = [[label] + [mw(items[key][side]) for side, _ in sides] for key, label in labels]
        out("Standard cells around the gated macro clocks, measured (mW)")
        out(table(["Item", "Full load"] + (["Workload"] if whole else []), rows))
        out("")
        measured = {"standard_cells": cells_load, "macros": macros_load, "block": cells_load + macros_load}
        reference = {}
        if arguments.prediction:
            reference = dict(predicted_totals)
            reference["macros"] = tuple(sum(row[index] for row in prediction.values()) for index in (1, 2))
        rows = []
        for key, label in (("standard_cells", "Full load, standard cells"), ("macros", "Full load, macros (Liberty)"),
                           ("block", "Full load, block")):
            if reference:
                before, predicted = reference[key]
                rows.append([label, mw(before), mw(predicted), mw(measured[key]), mw(measured[key] - before),
                             mw(predicted - before), mw(measured[key] - predicted)])
            else:
                rows.append([label, mw(measured[key])])
        if whole:
            blank = ["-"] * 5
            for label, value in (("Workload, standard cells", cells_whole), ("Workload, macros (Liberty)", macros_whole),
                                 ("Workload, assumed macro power", assumed),
                                 ("Workload, block (power_mw)", cells_whole + macros_whole + assumed)):
                rows.append([label] + (blank[:2] + [mw(value)] + blank[2:] if reference else [mw(value)]))
        out("Measured (mW)" + (f", against the prediction {arguments.prediction}" if reference else ""))
        out(table(["Figure"] + (["1.6", "Predicted", "Measured", "Change", "Predicted change", "Against prediction"]
                                if reference else ["Measured"]), rows))
        if reference:
            out("The change is the measured figure less 1.6's. The standard cells' change holds every difference "
                "between the two layouts, not only the macro clock gates.")
        out("")

    # Levers
    gate_area = float(liberty.cell(REGISTER_GATE_CELL)[0][2]["area"])
    low, high = gate_cycle_energies(liberty, REGISTER_GATE_CELL, load_pins, netlist, beside_cells)
    registers_load = register_groups(load, load_pins, period, liberty, load_pins)
    registers_whole = register_groups(whole["instances"], whole["pins"], period, liberty, load_pins) if whole else {}

    def gating_saving(group, gates):
        bits = group["bits"]
        rate = min(group["changes"] / bits, 1.0) if bits else 0.0
        return group["power"] * (1 - rate) - gates * (low * (1 - rate) + high * rate) / period, rate

    rows = []
    total = collections.Counter()
    for name, group in sorted(registers_load.items(), key=lambda item: -item[1]["power"]):
        bits = group["bits"]
        if group["edges"] < 0.98 * bits or group["changes"] > arguments.idle_rate * bits or group["power"] < 0.02e-3:
            continue
        gates = math.ceil(bits / GATE_GROUP)
        saving, rate = gating_saving(group, gates)
        row = [name, bits, f"{rate:.4f}", mw(group["power"], 7), mw(saving, 7), gates, f"{gates * gate_area:.2f}"]
        total.update({"bits": bits, "power": group["power"], "saving": saving, "gates": gates})
        if whole:
            other = registers_whole.get(name, collections.Counter())
            other_saving, other_rate = gating_saving(other, gates)
            row += [f"{other_rate:.4f}", mw(other["power"], 7), mw(other_saving, 7)]
            total.update({"whole_power": other["power"], "whole_saving": other_saving})
        rows.append(row)
    rows.append(["Sum", total["bits"], "", mw(total["power"], 7), mw(total["saving"], 7), total["gates"],
                 f"{total['gates'] * gate_area:.2f}"]
                + (["", mw(total["whole_power"], 7), mw(total["whole_saving"], 7)] if whole else []))
    out(f"Levers: registers clocked in every cycle whose output changes in under {100 * arguments.idle_rate:.0f}% "
        f"of cycles at full load, 0.02 mW or more (mW)")
    out(table(["Register", "Bits", "Changes", "Now", "Saving", "Gates", "Area um2"]
              + (["Changes", "Workload", "Saving"] if whole else []), rows))
    out(f"Changes are output changes per bit and cycle. The saving is their power less its share in cycles with a "
        f"change, less one {REGISTER_GATE_CELL} per {GATE_GROUP} bits ({gate_area:.3f} um2 each) at "
        f"{low * 1e15:.3f} fJ per cycle with the enable low and {high * 1e15:.3f} fJ with it high.")
    out("")

    rows = []
    for name, group in sorted(registers_load.items(), key=lambda item: -item[1]["data_power"]):
        bits = group["bits"]
        if group["edges"] > 0.5 * bits or group["data_power"] < 0.05e-3:
            continue
        row = [name, bits, f"{group['edges'] / bits:.3f}", f"{group['data'] / bits:.3f}",
               mw(group["data_power"], 7), mw(group["power"], 7)]
        if whole:
            other = registers_whole.get(name, collections.Counter())
            row += [mw(other["data_power"], 7), mw(other["power"], 7)]
        rows.append(row)
    out("Levers: gated registers whose data pins toggle between loads, 0.05 mW or more of data pin power (mW)")
    out(table(["Register", "Bits", "Loads", "Data", "Data pins", "All"]
              + (["Data pins", "All"] if whole else []), rows))
    out("Loads and data toggles are per bit and cycle; data pin power is the registers' own, without the nets.")
    out("")

    idle_input = idle_pins = 0.0
    for macro in macros:
        cell = load_macros[macro]["cell"]
        for pin in ("addr_in", "wd_in", "we_in"):
            nets = [figures["net_f"] for name, figures in load_pins[macro].items() if name.split("[")[0] == pin]
            toggles = counts[macro][f"{pin}_idle"] / window
            idle_input += toggles * 0.5 * (sum(nets) / len(nets)) * voltage ** 2
            idle_pins += toggles * macro_pin_energy(liberty, cell, pin, {"we_in": 0.5})
    toggles = {(pin, cycle): sum(counts[macro][f"{pin}_{cycle}"] for macro in macros)
               for pin in ("addr_in", "wd_in") for cycle in ("idle", "access")}
    writes = sum(counts[macro]["writes"] for macro in macros)
    out(f"Levers: macro inputs at full load toggle {toggles['addr_in', 'idle']} address and "
        f"{toggles['wd_in', 'idle']} write data bits in idle cycles ({toggles['addr_in', 'access']} and "
        f"{toggles['wd_in', 'access']} in access cycles, {writes} writes): {mw(idle_input).strip()} mW on their nets, "
        f"and {mw(idle_pins).strip()} mW in the macro pins by the Liberty, which the analysis leaves out")
    taps = sum(load[tap][1] + load[tap][2] for _, tap in clock_cells.values())
    out(f"Levers: the macro tap buffers that stay ahead of the gates take {mw(taps).strip()} mW at full load")
    hold_row = f"Levers: hold buffers take {mw(load_kinds['hold']).strip()} mW at full load"
    if whole:
        hold_row += f" and {mw(whole['kinds']['hold']).strip()} mW over the workload"
    out(hold_row)

    print("\n".join(lines))
    for fault in faults:
        print(f"{REPORT}: fault: {fault}")
    if faults:
        print(f"{REPORT}: FAIL {len(faults)} faults")
    else:
        print(f"{REPORT}: PASS sums within {100 * SUM_TOLERANCE:.0f}% of the reported totals")
    if not arguments.prediction:
        sys.exit(1 if faults else 0)

    # Macros against the prediction
    tolerance = arguments.tolerance_pct / 100
    rows = []
    unpredicted, off, recounted = [], [], []
    largest = 0.0
    for macro in macros:
        measured = load_macros[macro]["total"]
        count = {key: counts[macro][key] for key in ("reads", "writes", "idle")}
        if macro not in prediction:
            unpredicted.append(macro)
            rows.append([short_name(macro), "-", "-", mw(measured), "-", "-"])
            continue
        expected, before, predicted = prediction[macro]
        deviation = (measured - predicted) / predicted if predicted > 0 else float("inf")
        largest = max(largest, deviation, key=abs)
        rows.append([short_name(macro), mw(before), mw(predicted), mw(measured), f"{100 * deviation:+.1f}%",
                     "yes" if count == expected else "no"])
        if abs(deviation) > tolerance:
            off.append(f"{macro} measures {measured * 1e3:.3f} mW against {predicted * 1e3:.3f} mW predicted "
                       f"({100 * deviation:+.1f}%)")
        if count != expected:
            recounted.append(f"{macro} reads, writes and idles {count['reads']}, {count['writes']} and "
                             f"{count['idle']} cycles against {expected['reads']}, {expected['writes']} and "
                             f"{expected['idle']} in the prediction")
    gone = sorted(set(prediction) - set(macros))
    for macro in gone:
        rows.append([short_name(macro), mw(prediction[macro][1]), mw(prediction[macro][2]), "-", "-", "-"])
    print("")
    print(f"Macros at full load against {arguments.prediction} (mW)")
    print(table(["Macro", "1.6", "Predicted", "Measured", "Deviation", "Counts equal"], rows))
    for fault in off + recounted + [f"{macro} of the prediction is not in the build" for macro in gone]:
        print(f"{CHECK}: fault: {fault}")
    if faults[:table_faults]:
        print(f"{CHECK}: FAIL cannot run: the instance table misses the reported totals, {faults[0]}")
    elif unpredicted:
        print(f"{CHECK}: FAIL cannot run: {arguments.prediction} has no row for {', '.join(unpredicted)}")
    elif off or recounted or gone:
        print(f"{CHECK}: FAIL {len(off)} of {len(macros)} macros more than {arguments.tolerance_pct:g}% off the "
              f"prediction, {len(recounted)} with other access counts, {len(gone)} missing from the build")
    else:
        print(f"{CHECK}: PASS {len(macros)} macros within {arguments.tolerance_pct:g}% of {arguments.prediction} "
              f"(largest deviation {100 * largest:+.1f}%) with the same access counts; full load "
              f"{macros_load * 1e3:.3f} mW in the macros, {(cells_load + macros_load) * 1e3:.3f} mW in the block")
        sys.exit(0)
    sys.exit(1)


if __name__ == "__main__":
    main()
