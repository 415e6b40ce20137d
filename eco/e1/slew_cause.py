"""Routing and extracted wires of single nets, for eco/e1/slew_cause.tcl."""

import argparse
import re
import sys
from collections import defaultdict


# routing from the DEF

def def_routes(def_path, wanted):
    """Length by layer (um) and via count of each wanted net's routing."""
    wanted = set(wanted)
    routes = {}
    dbu = 1000
    in_nets = False
    name = None
    text = []
    with open(def_path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            if name in wanted:
                text.append(stripped)
                if stripped.endswith(";"):
                    routes[name] = route_lengths(" ".join(text), dbu)
                    name = None
    return routes


def route_lengths(text, dbu):
    lengths = defaultdict(float)
    vias = 0
    start = text.find("+ ROUTED")
    if start < 0:
        return lengths, vias
    body = re.split(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY)\b", text[start:])[0]
    for path in re.split(r"\bNEW\b|\+ ROUTED", body):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        skip_rect = False
        for token in tokens[1:]:
            if skip_rect:
                skip_rect = False
                continue
            if token == "RECT":
                skip_rect = True
                continue
            if token.startswith("("):
                fields = token.strip("()").split()
                if previous is None:
                    point = (int(fields[0]), int(fields[1]))
                else:
                    x = previous[0] if fields[0] == "*" else int(fields[0])
                    y = previous[1] if fields[1] == "*" else int(fields[1])
                    point = (x, y)
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = point
            elif token not in ("TAPER", "TAPERRULE", "MASK", "VIRTUAL", ";") and previous is not None:
                vias += 1
    return lengths, vias


def print_routes(args):
    for net, (lengths, vias) in def_routes(args.def_file, args.nets).items():
        layers = " ".join(f"{layer}:{lengths[layer]:.1f}" for layer in sorted(lengths) if lengths[layer] > 0)
        print(f"{net} {sum(lengths.values()):.1f} {vias} {layers}")


# extracted wires from the SPEF

def spef_sections(spef_path, nets):
    """Name map and the D_NET sections of the given nets."""
    names = {}
    sections = {}
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
        wanted = {key: value for key, value in names.items() if value in nets}
        wanted.update({net: net for net in nets})
        current = None
        while line:
            if current is None and line.startswith("*D_NET"):
                current = wanted.get(line.split()[1])
                if current:
                    sections[current] = []
            if current is not None:
                sections[current].append(line)
                if line.startswith("*END"):
                    current = None
                    if len(sections) == len(nets):
                        break
            line = stream.readline()
    missing = set(nets) - set(sections)
    if missing:
        sys.exit(f"slew_cause: {' '.join(sorted(missing))} not in {spef_path}")
    return names, sections


def unmap(token, names):
    """A SPEF node with the name map applied (*123:A as u_x:A)."""
    match = re.match(r"(\*\d+)(.*)", token)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return token


def parse_section(section, names):
    pins = []
    ground = {}
    coupling = []
    resistors = []
    state = None
    for line in section:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            state = fields[0]
        elif fields[0].startswith("*END") or fields[0] == "*D_NET":
            continue
        elif state == "*CONN" and fields[0] in ("*I", "*P"):
            pins.append([fields[0], unmap(fields[1], names)] + fields[2:])
        elif state == "*CAP" and len(fields) == 3:
            ground[unmap(fields[1], names)] = float(fields[2])
        elif state == "*CAP" and len(fields) == 4:
            coupling.append((unmap(fields[1], names), unmap(fields[2], names), float(fields[3])))
        elif state == "*RES" and len(fields) == 4:
            resistors.append((unmap(fields[1], names), unmap(fields[2], names), float(fields[3])))

    # Coupling caps are kept with this net's node first.
    own = {node for item in resistors for node in item[:2]} | set(ground)
    coupling = [item if item[0] in own else (item[1], item[0], item[2]) for item in coupling]
    return pins, ground, coupling, resistors


def branch(pins, resistors, loads):
    """Deepest node of the RC tree whose subtree holds every one of loads,
    with the subtree's nodes and the load pins in it."""
    driver = next(pin[1] for pin in pins if pin[2] == "O")
    neighbours = defaultdict(list)
    for first, second, _ in resistors:
        neighbours[first].append(second)
        neighbours[second].append(first)
    parent = {driver: None}
    order = [driver]
    for node in order:
        for other in neighbours[node]:
            if other not in parent:
                parent[other] = node
                order.append(other)
    if len(parent) != len(resistors) + 1:
        sys.exit("slew_cause: a net's resistors do not form a tree")
    missing = set(loads) - set(parent)
    if missing:
        sys.exit(f"slew_cause: {' '.join(sorted(missing))} not on the net's wire")
    below = {node: set() for node in order}
    for node in reversed(order):
        if node in loads:
            below[node].add(node)
        if parent[node] is not None:
            below[parent[node]] |= below[node]

    # A single load has itself as its deepest node, so the cut then goes to
    # the first branching node above it.
    cut = driver
    while True:
        children = [node for node in neighbours[cut] if parent.get(node) == cut and set(loads) <= below[node]]
        if not children:
            break
        cut = children[0]
    pin_nodes = {pin[1] for pin in pins}
    while cut in pin_nodes and parent[cut] is not None:
        cut = parent[cut]
    while parent[cut] is not None and len([node for node in neighbours[cut] if parent.get(node) == cut]) < 2:
        cut = parent[cut]
    nodes = {cut}
    for node in order:
        if parent[node] in nodes:
            nodes.add(node)
    return cut, nodes, sorted(nodes & pin_nodes)


def spef_loads(pins, loads):
    """Load pins as the SPEF writes them, escapes and all."""
    plain = {pin[1].replace("\\", ""): pin[1] for pin in pins}
    return [plain.get(load, load) for load in loads]


def print_branch(args):
    names, sections = spef_sections(args.spef, [args.net])
    pins, _, _, resistors = parse_section(sections[args.net], names)
    _, _, moved = branch(pins, resistors, spef_loads(pins, args.loads))
    print(" ".join(pin.replace("\\", "") for pin in moved))


def split_net(section, names, buffer, master, new_net, loads):
    pins, ground, coupling, resistors = parse_section(section, names)
    loads = spef_loads(pins, loads)
    cut, moved, moved_pins = branch(pins, resistors, loads)
    pin_nodes = {pin[1] for pin in pins}
    if set(moved_pins) != set(loads):
        sys.exit(f"slew_cause: the branch holds {' '.join(moved_pins)}, not the loads given")

    # The buffer input joins the upstream net at the cut node, and its output
    # drives a copy of that node, so the wire on both sides stays as extracted.
    # The join adds a via stack on each side.
    via_ohm = 20.0
    buffer_in = f"{buffer}:A"
    buffer_out = f"{buffer}:Y"
    renamed = {node: node if node in pin_nodes else f"{new_net}:{index + 1}"
               for index, node in enumerate(sorted(moved))}
    renamed[cut] = f"{new_net}:0"

    upstream_pins = [pin for pin in pins if pin[1] not in moved]
    upstream_pins.append(["*I", buffer_in, "I", "*D", master])
    upstream_ground = {node: value for node, value in ground.items() if node not in moved or node == cut}
    upstream_coupling = [item for item in coupling if item[0] not in moved or item[0] == cut]
    upstream_res = [item for item in resistors if not (item[0] in moved and item[1] in moved)]
    upstream_res.append((cut, buffer_in, via_ohm))

    downstream_pins = [["*I", buffer_out, "O", "*D", master]] + [pin for pin in pins if pin[1] in moved]
    downstream_ground = {renamed[node]: value for node, value in ground.items() if node in moved and node != cut}
    downstream_coupling = [(renamed[first], second, value) for first, second, value in coupling
                           if first in moved and first != cut]
    downstream_res = [(renamed[first], renamed[second], value) for first, second, value in resistors
                      if first in moved and second in moved]
    downstream_res.append((buffer_out, renamed[cut], via_ohm))

    moved_cap = sum(downstream_ground.values()) + sum(item[2] for item in downstream_coupling)
    print(f"{new_net} {len(moved_pins)} loads {moved_cap * 1000:.2f} fF of wire moved")
    return (net_text(section[0].split()[1], upstream_pins, upstream_ground, upstream_coupling, upstream_res)
            + net_text(new_net, downstream_pins, downstream_ground, downstream_coupling, downstream_res))


def net_text(name, pins, ground, coupling, resistors):
    total = sum(ground.values()) + sum(item[2] for item in coupling)
    lines = [f"*D_NET {name} {total:.6g}", "", "*CONN"]
    lines += [" ".join(pin) for pin in pins]
    lines += ["", "*CAP"]
    index = 0
    for node, value in ground.items():
        index += 1
        lines.append(f"{index} {node} {value:.6g}")
    for first, second, value in coupling:
        index += 1
        lines.append(f"{index} {first} {second} {value:.6g}")
    lines += ["", "*RES"]
    lines += [f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, 1)]
    lines += ["*END", "", ""]
    return "\n".join(lines)


def write_split(args):
    """A copy of the SPEF in which each listed net is cut by a new buffer."""
    cuts = {}
    with open(args.cuts) as stream:
        for line in stream:
            fields = line.split()
            if fields:
                cuts[fields[0]] = fields[1:]
    names, sections = spef_sections(args.spef, list(cuts))
    replaced = {}
    for net, (buffer, master, new_net, *loads) in cuts.items():
        replaced[net] = split_net(sections[net], names, buffer, master, new_net, loads)
    mapped = {key: value for key, value in names.items() if value in cuts}
    skipping = False
    with open(args.spef) as stream, open(args.out, "w") as out:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                net = mapped.get(net, net)
                if net in replaced:
                    out.write(replaced[net])
                    skipping = True
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    routes = commands.add_parser("routes", help="length by layer and vias of nets in a DEF")
    routes.add_argument("def_file")
    routes.add_argument("nets", nargs="+")
    routes.set_defaults(run=print_routes)

    branch_command = commands.add_parser("branch", help="load pins below the branch that holds the given ones")
    branch_command.add_argument("spef")
    branch_command.add_argument("net")
    branch_command.add_argument("loads", nargs="+", help="load pins as instance:pin")
    branch_command.set_defaults(run=print_branch)

    split = commands.add_parser("split", help="copy of a SPEF with nets cut by new buffers")
    split.add_argument("spef")
    split.add_argument("cuts", help="lines of net, buffer, master, new net and load pins")
    split.add_argument("out")
    split.set_defaults(run=write_split)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
