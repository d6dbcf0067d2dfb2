#!/usr/bin/env python3
"""Spare cell groups: full, tied and within reach of every cell of the function; after a change, the spares it used."""

import argparse
import collections
import re

import common

CHECK = "spare_cells"
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
REMOVABLE = re.compile(r"^(BUF|HB|INV)")
ROTATED = {"E", "W", "FE", "FW"}
faults = []


def fault(text):
    faults.append(text)


def read_plan(path):
    """The spare stage's report: prefix, radius, mix, ties and group centres."""
    plan = {"prefix": None, "radius": None, "mix": {}, "ties": {}, "groups": {}}
    for number, line in enumerate(common.need_file(CHECK, path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "prefix" and len(words) == 2:
                plan["prefix"] = words[1]
            elif words[0] == "radius_um" and len(words) == 2:
                plan["radius"] = float(words[1])
            elif words[0] in ("mix", "ties") and len(words) == 3:
                plan[words[0]][words[1]] = int(words[2])
            elif words[0] == "group" and len(words) == 4:
                plan["groups"][words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except ValueError:
            common.verdict(CHECK, False, f"cannot run: cannot read line {number} of {path}: {line!r}")
    missing = [key for key in ("prefix", "radius", "mix", "ties", "groups") if not plan[key]]
    if missing:
        common.verdict(CHECK, False, f"cannot run: {path} gives no {', '.join(missing)}")
    if len(plan["ties"]) != 1:
        common.verdict(CHECK, False, f"cannot run: {path} names {len(plan['ties'])} tie cells, one expected")
    return plan


def read_lefs(paths):
    """Cell views: name -> [width, height, {pin: direction}, class] with supply pins left out."""
    masters = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        for line in common.need_file(CHECK, path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = [0.0, 0.0, {}, ""]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro][0], masters[macro][1] = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                masters[macro][3] = " ".join(words[1:])
            elif words[0] == "PIN" and pin is None:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1]
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    masters[macro][2][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not masters:
        common.verdict(CHECK, False, f"cannot run: no cells read from {' '.join(paths)}")
    return masters


def def_statements(stream, section, head_only=False):
    """Statements of one DEF section as lists of words, from the line after its header.

    With head_only a statement stops at its first option, which keeps the
    routing of a net out of memory."""
    words = []
    open_head = True
    for line in stream:
        if line.startswith(f"END {section}"):
            return
        if open_head:
            for word in line.split():
                if head_only and word == "+":
                    open_head = False
                    break
                words.append(word)
        if line.rstrip().endswith(";"):
            if words and words[0] == "-":
                yield words
            words = []
            open_head = True
    common.verdict(CHECK, False, f"cannot run: the DEF's {section} section has no end")


def read_def(path):
    """Components (name -> master, x, y, orientation) and nets (name -> [(instance, pin)]) of a DEF."""
    components = {}
    nets = {}
    units = None
    sections = set()
    with open(common.need_file(CHECK, path)) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                for words in def_statements(stream, "COMPONENTS"):
                    name, master = common.plain_name(words[1]), words[2]
                    location = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                            location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    components[name] = (master, location)
            elif line.startswith("NETS "):
                sections.add("NETS")
                for words in def_statements(stream, "NETS", head_only=True):
                    pins = []
                    index = 2
                    while index + 3 < len(words) and words[index] == "(":
                        pins.append((common.plain_name(words[index + 1]), words[index + 2]))
                        index += 4
                    nets[common.plain_name(words[1])] = pins
    if units is None or sections != {"COMPONENTS", "NETS"}:
        common.verdict(CHECK, False, f"cannot run: {path} lacks UNITS, COMPONENTS or NETS")
    return components, nets, units


def read_used(path):
    """The change's list of used spares: name -> (master, group, role, distance in um, what it was taken near)."""
    used = {}
    for number, line in enumerate(common.need_file(CHECK, path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] != "spare" or len(words) != 7:
                raise ValueError
            name, master, group, role, distance, near = words[1:]
            if name in used:
                fault(f"{name} is listed twice in {path}")
            used[name] = (master, group, role, float(distance), near)
        except ValueError:
            common.verdict(CHECK, False, f"cannot run: cannot read line {number} of {path}: {line!r}")
    return used


def is_standard(masters, master):
    """A standard cell with logic: no macro, tap, endcap, filler or decap."""
    kind = masters[master][3] if master in masters else ""
    return kind.startswith("CORE") and kind not in PHYSICAL


def centre(masters, master, location, units):
    width, height = masters[master][:2]
    x, y, orientation = location
    if orientation in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def farthest(function, groups, masters, units):
    """(distance, cell, x, y, nearest group) of every placed cell of the function, farthest first."""
    distances = []
    for name, (master, location) in function.items():
        if location is None or not groups:
            continue
        x, y = centre(masters, master, location, units)
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in groups.items())
        distances.append((distance, name, x, y, group))
    distances.sort(reverse=True)
    return distances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the spare stage's report of prefix, mix, ties and groups")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--synthesized", required=True, help="synthesized netlist, whose instances are the function")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--prefix", required=True, help="name prefix of spare and tie cells")
    parser.add_argument("--limit-um", type=float, required=True)
    parser.add_argument("--min-groups", type=int, default=0, help="fewest full groups the block must hold")
    parser.add_argument("--drop-group", action="append", default=[],
                        help="remove a group's cells before judging, to see the check fail")
    parser.add_argument("--farthest", type=int, default=10, help="farthest cells to list")
    parser.add_argument("--base-def", help="routed DEF before a metal-only change; --def is then the changed one")
    parser.add_argument("--used", help="the change's list of used spares, lines 'spare NAME MASTER GROUP ROLE DISTANCE_UM NEAR'")
    arguments = parser.parse_args()
    if bool(arguments.base_def) != bool(arguments.used):
        common.verdict(CHECK, False, "cannot run: --base-def and --used go together")

    plan = read_plan(arguments.report)
    prefix = arguments.prefix
    if plan["prefix"] != prefix:
        common.verdict(CHECK, False, f"cannot run: {arguments.report} gives prefix {plan['prefix']}, the flow {prefix}")
    group_name = re.compile(rf"^{re.escape(prefix)}g\d{{2,}}$")
    cell_name = re.compile(rf"^({re.escape(prefix)}g\d{{2,}})_(\w+)_(\d+)$")
    for name in plan["groups"]:
        if not group_name.match(name):
            common.verdict(CHECK, False, f"cannot run: group name {name} in {arguments.report} is not {prefix}gNN")
    for name in arguments.drop_group:
        if name not in plan["groups"]:
            common.verdict(CHECK, False, f"cannot run: no group {name} to drop in {arguments.report}")
    (tie_master, ties_per_group), = plan["ties"].items()
    mix = plan["mix"]
    masters = read_lefs(arguments.lef)
    for master in list(mix) + [tie_master]:
        if master not in masters:
            common.verdict(CHECK, False, f"cannot run: {master} is in no LEF given")
    # After a metal-only change the groups, ties and reach are judged on the
    # layout before it, since the change moves no cell, and the changed layout
    # is read for the spares it used.
    judged = arguments.base_def or arguments.layout
    components, nets, units = read_def(judged)
    synthesized = common.read_netlist(common.need_file(CHECK, arguments.synthesized))
    if not synthesized:
        common.verdict(CHECK, False, f"cannot run: no instances read from {arguments.synthesized}")

    # Fault injection
    if arguments.drop_group:
        dropped = {name for name in components if cell_name.match(name)
                   and cell_name.match(name).group(1) in arguments.drop_group}
        for name in dropped:
            del components[name]
        for net, pins in nets.items():
            nets[net] = [(instance, pin) for instance, pin in pins if instance not in dropped]
        print(f"{CHECK}: fault injected: {len(dropped)} cells of {', '.join(arguments.drop_group)} removed from the layout")

    # Spares and ties by group
    # A spare of a kind outside the mix is not counted, but its pins are
    # still checked.
    spares = {}
    strays = {}
    ties = {}
    for name, (master, location) in components.items():
        if not name.startswith(prefix):
            continue
        match = cell_name.match(name)
        if not match:
            fault(f"{name} ({master}) has the spare prefix but no group name")
            continue
        group, kind = match.group(1), match.group(2)
        if group not in plan["groups"]:
            fault(f"{name} belongs to {group}, which the report does not list")
        elif location is None:
            fault(f"{name} is not placed")
        elif master not in masters:
            fault(f"{name} is {master}, which no LEF given describes")
        elif kind == "tie":
            if master == tie_master:
                ties[name] = group
            else:
                fault(f"tie cell {name} is {master}, not {tie_master}")
        elif master in mix:
            spares[name] = group
        else:
            strays[name] = group
            fault(f"{name} is {master}, which is not a kind of the mix")
    if not spares:
        fault(f"no spare cells named {prefix}* in the layout")
    every_spare = {**spares, **strays}

    counts = collections.Counter(components[name][0] for name in spares)
    by_group = collections.defaultdict(collections.Counter)
    for name, group in spares.items():
        by_group[group][components[name][0]] += 1
    ties_by_group = collections.Counter(ties.values())
    outside = collections.Counter(master for name, (master, _) in components.items()
                                  if master in mix and not name.startswith(prefix))

    print(f"{CHECK}: plan {arguments.report}: {len(plan['groups'])} groups of "
          + ", ".join(f"{count} {master}" for master, count in mix.items())
          + f" and {ties_per_group} {tie_master}; radius {plan['radius']:g} um, limit {arguments.limit_um:g} um")
    print(f"{CHECK}: spares by kind: "
          + ", ".join(f"{master} {counts[master]} of {mix[master] * len(plan['groups'])}" for master in mix)
          + f"; ties {len(ties)} of {ties_per_group * len(plan['groups'])}")
    print(f"{CHECK}: not counted, outside the prefix: "
          + (", ".join(f"{count} {master}" for master, count in sorted(outside.items())) or "none"))

    # Full groups and their centres in the layout
    centres = {}
    full = []
    for group, (plan_x, plan_y) in sorted(plan["groups"].items()):
        kinds = by_group[group]
        short = [f"{kinds[master]} of {count} {master}" for master, count in mix.items() if kinds[master] != count]
        if ties_by_group[group] != ties_per_group:
            short.append(f"{ties_by_group[group]} of {ties_per_group} ties")
        if not kinds and not ties_by_group[group]:
            short = ["no spare or tie cell in the layout"]
        points = [centre(masters, *components[name], units) for name, owner in every_spare.items() if owner == group]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            where = f"at ({centres[group][0]:.1f}, {centres[group][1]:.1f}) um, planned ({plan_x:.1f}, {plan_y:.1f})"
        else:
            where = f"no cells, planned at ({plan_x:.1f}, {plan_y:.1f})"
        if short:
            fault(f"{group} is not full: {', '.join(short)}")
        else:
            full.append(group)
        print(f"{CHECK}: {group} {where}: {'full' if not short else 'not full, ' + ', '.join(short)}")

    # Ties and open outputs
    pins_of = collections.defaultdict(dict)
    ports = collections.Counter()
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                ports[net] += 1
            else:
                pins_of[instance][pin] = net
    faults_before = len(faults)

    def direction(instance, pin):
        return masters.get(components[instance][0], (0, 0, {}, ""))[2].get(pin) if instance in components else None

    for name, group in sorted(every_spare.items()):
        pins = masters[components[name][0]][2]
        for pin, way in sorted(pins.items()):
            net = pins_of[name].get(pin)
            if way == "INPUT":
                drivers = [(instance, driver) for instance, driver in nets.get(net, [])
                           if instance != "PIN" and direction(instance, driver) == "OUTPUT"]
                if net is None:
                    fault(f"{name}/{pin} is on no net")
                elif ports[net] or len(drivers) != 1 or ties.get(drivers[0][0]) != group:
                    source = ", ".join(f"{instance}/{driver}" for instance, driver in drivers) or "nothing"
                    fault(f"{name}/{pin} is driven by {source}{' and a port' if ports[net] else ''}, "
                          f"not by a tie cell of {group}")
            elif net is not None and len(nets[net]) > 1:
                fault(f"output {name}/{pin} is on {net} with {len(nets[net]) - 1} other pins")

    unused = []
    for name, group in sorted(ties.items()):
        outputs = [pin for pin, way in masters[tie_master][2].items() if way == "OUTPUT"]
        loads = []
        for pin in outputs:
            net = pins_of[name].get(pin)
            if net is None:
                continue
            if ports[net]:
                fault(f"tie cell {name} drives the port {net}")
            loads += [(instance, load) for instance, load in nets[net] if (instance, load) != (name, pin)]
        if not loads:
            unused.append(name)
        for instance, load in loads:
            if every_spare.get(instance) != group or direction(instance, load) != "INPUT":
                fault(f"tie cell {name} drives {instance}/{load}, which is no spare input of {group}")
    connection_faults = len(faults) - faults_before
    print(f"{CHECK}: ties and open outputs: {connection_faults} faults; "
          f"{len(unused)} tie cells drive nothing{(' (' + ', '.join(unused[:5]) + ')') if unused else ''}")

    # Cells of the function
    # Every placed standard cell but the spares, their ties, taps, fill and
    # decap, and the buffers and inverters that layout added (repair, ports and
    # the clock tree), which are those whose names synthesis did not give.
    # Setup repair may rebuild a synthesized gate under a new name, so a
    # layout cell of another kind counts whatever its name. At least 95% of
    # the synthesized instances must be found, or the netlist is not this
    # layout's.
    function = {name: components[name] for name in components
                if is_standard(masters, components[name][0]) and name not in every_spare and name not in ties
                and not (REMOVABLE.match(components[name][0]) and name not in synthesized)}
    found = sum(1 for name in synthesized if name in components)
    missing = collections.Counter(synthesized[name][0] for name in synthesized if name not in components)
    print(f"{CHECK}: cells of the function: {len(function)} standard cells of the layout; {found} of the "
          f"{len(synthesized)} synthesized instances are in the layout, {sum(missing.values())} are not"
          + (f" ({', '.join(f'{count} {master}' for master, count in missing.most_common(6))}"
             + (", ..." if len(missing) > 6 else "") + ")" if missing else ""))
    if found < 0.95 * len(synthesized):
        fault(f"only {found} of {len(synthesized)} synthesized instances are in the layout")
    if not function:
        common.verdict(CHECK, False, f"cannot run: no instance of {arguments.synthesized} found in {arguments.layout}")
    unplaced = [name for name, (_, location) in function.items() if location is None]
    if unplaced:
        fault(f"{len(unplaced)} cells of the function are not placed, first {unplaced[0]}")

    # Distance to the nearest full group
    distances = farthest(function, {group: centres[group] for group in full}, masters, units)
    if distances:
        beyond = sum(1 for distance, *_ in distances if distance > arguments.limit_um)
        print(f"{CHECK}: farthest cells of the function from a full group:")
        for distance, name, x, y, group in distances[:arguments.farthest]:
            print(f"    {distance:6.1f} um  {name} at ({x:.1f}, {y:.1f}) um, nearest {group}")
        if beyond:
            fault(f"{beyond} cells of the function lie farther than {arguments.limit_um:g} um from a full group")
        reach = f"farthest cell of the function {distances[0][0]:.1f} um from a full group ({distances[0][1]})"
    else:
        fault("no group is full, so no cell of the function is within reach of one")
        reach = "no distance measured"

    if len(full) < arguments.min_groups:
        fault(f"{len(full)} full groups, fewer than {arguments.min_groups}")

    # Share of the standard cells
    standard = sum(1 for master, _ in components.values() if is_standard(masters, master))
    share = 100.0 * (len(every_spare) + len(ties)) / standard if standard else 0.0
    print(f"{CHECK}: {len(every_spare)} spares and {len(ties)} tie cells are {share:.2f}% of the {standard} "
          f"standard cells (taps, fill and decaps not counted)")

    change = ""
    if arguments.base_def:
        change = judge_change(arguments, components, masters, every_spare, ties, mix, plan, centres, full,
                              function, units)

    for text in faults[:20]:
        print(f"{CHECK}: fault: {text}")
    if len(faults) > 20:
        print(f"{CHECK}: {len(faults) - 20} more faults")
    summary = (f"{len(full)} of {len(plan['groups'])} groups full, {connection_faults} tie and output faults, "
               f"{reach}, limit {arguments.limit_um:g} um; spares {share:.2f}% of standard cells; "
               f"{'judged on the base ' if arguments.base_def else ''}{judged}{change}")
    if faults:
        summary = f"{len(faults)} faults, first: {faults[0]}; " + summary
    common.verdict(CHECK, not faults, summary)


def judge_change(arguments, components, masters, every_spare, ties, mix, plan, centres, full, function, units):
    """The spares that a metal-only change used, from the changed DEF, held against its list."""
    changed, changed_nets, changed_units = read_def(arguments.layout)
    listed = read_used(arguments.used)

    # Cells as in the base
    # Fill and taps included: the groups and the reach judged on the base
    # stand for the changed layout only if no cell differs.
    if changed_units != units:
        fault(f"{arguments.layout} has {changed_units:g} units a micron, the base {units:g}")
    differ = sorted(name for name in set(components) | set(changed) if components.get(name) != changed.get(name))
    print(f"{CHECK}: cells against the base {arguments.base_def}: {len(differ)} added, removed, moved or resized"
          + (f", first {', '.join(differ[:5])}" if differ else ""))
    if differ:
        fault(f"{len(differ)} cells differ from the base layout (first {differ[0]}), so a metal-only change "
              f"cannot keep its reach")

    # Used spares
    # A spare is used when an input is off the tie nets of its group or its
    # output drives a net.
    pins_of = collections.defaultdict(dict)
    for net, pins in changed_nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net
    tie_nets = {net: ties[instance] for net, pins in changed_nets.items()
                for instance, pin in pins if instance in ties}
    used = {}
    for name, group in every_spare.items():
        if name not in changed:
            continue
        reasons = []
        for pin, way in sorted(masters[changed[name][0]][2].items()):
            net = pins_of[name].get(pin)
            if way == "INPUT" and tie_nets.get(net) != group:
                reasons.append(f"{pin} on {net}")
            elif way == "OUTPUT" and net is not None and len(changed_nets[net]) > 1:
                reasons.append(f"{pin} drives {net}")
        if reasons:
            used[name] = reasons

    for name, (master, group, role, distance, near) in sorted(listed.items()):
        if name not in every_spare:
            fault(f"{name} is listed as used but is no spare of the layout")
        elif master != components[name][0] or group != every_spare[name]:
            fault(f"{name} is listed as {master} of {group}, the layout has {components[name][0]} of {every_spare[name]}")
        elif name not in used:
            fault(f"{name} is listed as used but is still tied and open")
    for name in sorted(set(used) - set(listed)):
        fault(f"{name} is used by the change but not listed ({', '.join(used[name][:3])})")

    # Used and left, by kind and group
    kinds = list(mix) + sorted({components[name][0] for name in every_spare} - set(mix))
    used_kinds = collections.Counter(components[name][0] for name in used)
    left_kinds = collections.Counter(components[name][0] for name in every_spare if name not in used)
    groups_used = sorted({every_spare[name] for name in used})
    print(f"{CHECK}: spares used by the change: {len(used)} in {len(groups_used)} groups; listed {len(listed)}")
    print(f"{CHECK}: used by kind: " + (", ".join(f"{used_kinds[kind]} {kind}" for kind in kinds if used_kinds[kind])
                                        or "none"))
    for group in groups_used:
        cells = [f"{name} ({listed[name][2] if name in listed else 'not listed'})"
                 for name in sorted(used) if every_spare[name] == group]
        print(f"    {group}: {', '.join(cells)}")
    print(f"{CHECK}: left by kind: " + ", ".join(f"{left_kinds[kind]} {kind}" for kind in kinds))
    if listed:
        distance, name = max((entry[3], name) for name, entry in listed.items())
        print(f"{CHECK}: farthest used spare from the logic it joins: {distance:.1f} um ({name}), as listed")

    # Reach left for a later change
    # Printed, not judged: the limit binds the block as released.
    untouched = {group: centres[group] for group in full if group not in groups_used}
    distances = farthest(function, untouched, masters, units)
    if distances:
        print(f"{CHECK}: for a later change, {len(untouched)} of {len(plan['groups'])} groups are still full, and "
              f"the farthest cell of the function lies {distances[0][0]:.1f} um from one ({distances[0][1]}); "
              f"{sum(1 for entry in distances if entry[0] > arguments.limit_um)} cells lie beyond {arguments.limit_um:g} um")
    idle_ties = sum(1 for name in ties if all(len(changed_nets.get(net, [])) <= 1 for net in pins_of[name].values()))
    print(f"{CHECK}: tie cells that drive nothing after the change: {idle_ties}")
    return (f"; change {arguments.layout}: {len(used)} spares used in {len(groups_used)} groups "
            f"({', '.join(groups_used) or 'none'}), {len(untouched)} groups left full")


if __name__ == "__main__":
    main()
