#!/usr/bin/env python3
"""List what a change did to a routed block: cells added, removed, resized and moved, nets routed again,
the layers whose masks change, and the spare cells it used."""

import argparse
import collections
import hashlib
import pathlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def plain(name):
    """A DEF or database name without its escapes."""
    return name.replace("\\", "")


def fail(text):
    sys.exit(f"change_list: {text}")


def read_lef(path):
    """Layer types (name -> ROUTING, CUT, ...) and the layers of each via."""
    types = {}
    vias = {}
    layer = via = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
            layer = words[1]
        elif layer is not None and words[0] == "TYPE":
            types[layer] = words[1]
        elif layer is not None and words[:2] == ["END", layer]:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            vias[via].append(words[1])
        elif via is not None and words[:2] == ["END", via]:
            via = None
    if not types or not vias:
        fail(f"no layers or vias read from {path}")
    return types, vias


def statements(stream, section):
    """The words of each statement of a DEF section, up to its END."""
    words = []
    for line in stream:
        if line.startswith(f"END {section}"):
            return
        words += line.split()
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words
            words = []
    fail(f"the DEF's {section} section has no end")


def wire_shapes(words, vias):
    """(layer, shape) of each wire, patch and via of a net's routing, read from its words after + ROUTED."""
    shapes = []
    elements = [[]]
    for word in words:
        if word == "NEW":
            elements.append([])
        else:
            elements[-1].append(word)
    for element in elements:
        if not element:
            continue
        layer = element[0]
        points = []
        extra = []
        index = 1
        while index < len(element):
            word = element[index]
            if word in ("(", "RECT"):
                start = index + 1 if word == "(" else index + 2
                end = element.index(")", index)
                value = " ".join(element[start:end])
                if word == "(":
                    points.append(value)
                elif points:
                    shapes.append((layer, f"patch {value} at {points[-1]}"))
                else:
                    fail(f"a patch without a point: {' '.join(element)}")
                index = end + 1
            elif word in vias:
                if not points:
                    fail(f"a via without a point: {' '.join(element)}")
                shapes += [(via_layer, f"via {word} at {points[-1]}") for via_layer in vias[word]]
                index += 1
            elif word in ("TAPER", "VIRTUAL"):
                extra.append(word)
                index += 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                extra += element[index:index + 2]
                index += 2
            else:
                fail(f"unread word {word!r} in the routing {' '.join(element)}")
        if len(points) > 1:
            shapes.append((layer, " ".join(["wire", *points, *extra])))
    return shapes


def read_def(path, vias):
    """Cells (master, place) without fill; each net's pins, a digest of its statement, and its shapes by layer."""
    cells = {}
    nets = {}
    vias = dict(vias)
    with open(path) as stream:
        for line in stream:
            if line.startswith("VIAS "):
                for words in statements(stream, "VIAS"):
                    layers = []
                    for index, word in enumerate(words):
                        if word == "LAYERS":
                            layers += words[index + 1:index + 4]
                        elif word == "RECT":
                            layers.append(words[index + 1])
                    vias[words[1]] = sorted(set(layers))
            elif line.startswith("COMPONENTS "):
                for words in statements(stream, "COMPONENTS"):
                    text = " ".join(words)
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match:
                        fail(f"unread component in {path}: {text}")
                    name, master, x, y, orient = match.groups()
                    if not FILL.match(master):
                        cells[plain(name)] = (master, int(x), int(y), orient)
            elif line.startswith("NETS "):
                for words in statements(stream, "NETS"):
                    pins = []
                    index = 2
                    while index + 3 < len(words) and words[index] == "(":
                        pins.append((plain(words[index + 1]), words[index + 2]))
                        index += 4
                    shapes = []
                    for start, word in enumerate(words):
                        if word in ROUTING and words[start - 1] == "+":
                            end = start + 1
                            while end < len(words) and words[end] not in ("+", ";"):
                                end += 1
                            shapes += wire_shapes(words[start + 1:end], vias)
                    digest = hashlib.sha1(" ".join(words).encode()).hexdigest()
                    nets[plain(words[1])] = (pins, digest, collections.Counter(shapes))
    if not cells or not nets:
        fail(f"no cells or nets read from {path}")
    return cells, nets


def read_list(path, kind, width):
    """Lines 'KIND WORD ...' of a report of the change, comments aside, and its other lines as key -> value."""
    entries = {}
    other = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == kind and len(words) == width:
            entries[plain(words[1])] = words[2:]
        elif len(words) == 2:
            other[words[0]] = words[1]
        else:
            fail(f"cannot read line {number} of {path}: {line!r}")
    return entries, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=pathlib.Path, required=True)
    parser.add_argument("--after", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True, help="the technology LEF, for the layers of each via")
    parser.add_argument("--prefix", required=True, help="name prefix of spare and tie cells")
    parser.add_argument("--spares", type=pathlib.Path, help="the change's list of used spares")
    parser.add_argument("--nets", type=pathlib.Path, help="the change's list of the nets it rewires")
    arguments = parser.parse_args()

    types, vias = read_lef(arguments.lef)
    cells_before, nets_before = read_def(arguments.before, vias)
    cells_after, nets_after = read_def(arguments.after, vias)

    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    kept = sorted(set(cells_before) & set(cells_after))
    resized = [name for name in kept if cells_before[name][0] != cells_after[name][0]]
    moved = [name for name in kept if cells_before[name][1:] != cells_after[name][1:]]
    routed = sorted(name for name in nets_after if name not in nets_before or nets_before[name][1] != nets_after[name][1])
    gone = sorted(set(nets_before) - set(nets_after))

    # Layers whose shapes differ, each a new mask
    empty = ([], "", collections.Counter())
    layers = collections.Counter()
    for name in routed + gone:
        before = nets_before.get(name, empty)[2]
        after = nets_after.get(name, empty)[2]
        for layer, _ in (before - after) + (after - before):
            layers[layer] += 1
    unknown = sorted(layer for layer in layers if layer not in types)
    if unknown:
        fail(f"layers {' '.join(unknown)} are in no layer of {arguments.lef}")
    order = list(types)
    changed_routing = sorted((layer for layer in layers if types[layer] == "ROUTING"), key=order.index)
    changed_cuts = sorted((layer for layer in layers if types[layer] == "CUT"), key=order.index)

    # Spares whose pins are on other nets
    tie = re.compile(rf"^{re.escape(arguments.prefix)}g\d+_tie_\d+$")
    spare = re.compile(rf"^({re.escape(arguments.prefix)}g\d+)_\w+_\d+$")

    def connections(nets):
        pins = collections.defaultdict(set)
        for net, (members, _, _) in nets.items():
            for instance, pin in members:
                if spare.match(instance) and not tie.match(instance):
                    pins[instance].add((pin, net))
        return pins

    spare_before = connections(nets_before)
    spare_after = connections(nets_after)
    used = sorted(name for name in set(spare_before) | set(spare_after) if spare_before[name] != spare_after[name])
    kinds = collections.Counter(cells_after[name][0] for name in used if name in cells_after)
    groups = collections.defaultdict(list)
    for name in used:
        groups[spare.match(name).group(1)].append(name)

    differences = []
    if arguments.spares:
        listed, _ = read_list(arguments.spares, "spare", 7)
        differences += [f"{name} is listed as used, but its pins are as before" for name in sorted(set(listed) - set(used))]
        differences += [f"{name} is rewired, but not listed as used" for name in sorted(set(used) - set(listed))]
    predicted = listed_nets = None
    if arguments.nets:
        listed_nets, other = read_list(arguments.nets, "net", 2)
        if "nets_predicted" not in other:
            fail(f"{arguments.nets} has no nets_predicted line")
        predicted = int(other["nets_predicted"])

    print(f"Against {arguments.before}, without fill, decap and taps:")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"nets new or with other pins or wires {len(routed)}, nets removed {len(gone)}")
    print(f"routing layers changed {' '.join(changed_routing) or 'none'}; "
          f"via layers changed {' '.join(changed_cuts) or 'none'}")
    print(f"spares used {len(used)} in {len(groups)} groups"
          + (f" ({', '.join(sorted(groups))})" if groups else "")
          + (f", listed {len(listed)}" if arguments.spares else ""))
    if predicted is not None:
        print(f"nets predicted {predicted}, listed {len(listed_nets)}, rerouted {len(routed)}")
    print()

    print("Layers changed, by shapes added or removed:")
    for layer in changed_routing + changed_cuts:
        print(f"  {layer:4s} {types[layer].lower():8s} {layers[layer]}")
    print(f"Spares used: {len(used)}")
    for master, count in sorted(kinds.items()):
        print(f"  {count:3d} {master}")
    for group in sorted(groups):
        print(f"  {group}: {' '.join(name[len(group) + 1:] for name in groups[group])}")
    for text in differences:
        print(f"  differs: {text}")
    if listed_nets is not None:
        unlisted = sorted(set(routed) - set(listed_nets))
        idle = sorted(set(listed_nets) - set(routed))
        print(f"Nets rerouted but not listed: {len(unlisted)}")
        for name in unlisted:
            print(f"  {name}")
        print(f"Nets listed but not rerouted: {len(idle)}")
        for name in idle:
            print(f"  {name}")
    for title, names, table in (("Added", added, cells_after), ("Removed", removed, cells_before),
                                ("Resized", resized, cells_after), ("Moved", moved, cells_after)):
        print(f"{title} cells: {len(names)}")
        for name in names:
            master, x, y, _ = table[name]
            before = f"{cells_before[name][0]} -> " if title == "Resized" else ""
            print(f"  {name:44s} {before}{master:24s} ({x / 1000:.3f}, {y / 1000:.3f}) um")
    print(f"Nets routed again or new: {len(routed)}")
    for name in routed:
        print(f"  {name}{'' if name in nets_before else '  (new)'}")
    print(f"Nets removed: {len(gone)}")
    for name in gone:
        print(f"  {name}")
    if differences:
        fail(f"the spares rewired differ from {arguments.spares}: {differences[0]}")


if __name__ == "__main__":
    main()
