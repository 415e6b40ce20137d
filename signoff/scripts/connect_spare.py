#!/usr/bin/env python3
"""Copy a final DEF (and its netlist) with one unused spare flop taken into use, for the own checks' tests."""

import argparse
import contextlib
import io
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import (MACROS, PLATFORM, Checks, check_chains, read_def, read_lef,  # noqa: E402
                             read_settings, unescape, unused_spares)

CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]
FILL_CLASS = "CORE SPACER"
CLUSTER = (("tie", "TIELOx1_ASAP7_75t_L"), ("inv", "INVx1_ASAP7_75t_L"), ("flop", "SDFHx1_ASAP7_75t_L"))


class Edit:
    """Cells added and removed, and pins moved to another net (None for open)."""

    def __init__(self):
        self.added = []
        self.removed = set()
        self.moves = {}
        self.new_nets = []


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def fill_runs(design, masters):
    """Runs of abutting fill cells in a row: (x, y, width, orient, names), in um."""
    rows = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != FILL_CLASS or component["placed"] is None:
            continue
        x, y = component["placed"]
        rows.setdefault((round(y, 3), component["orient"]), []).append((x, master["size"][0], name))
    runs = []
    for (y, orient), cells in rows.items():
        cells.sort()
        start, end, names = cells[0][0], cells[0][0] + cells[0][1], [cells[0][2]]
        for x, width, name in cells[1:]:
            if abs(x - end) < 1e-4:
                end = x + width
                names.append(name)
                continue
            runs.append((start, y, end - start, orient, names))
            start, end, names = x, x + width, [name]
        runs.append((start, y, end - start, orient, names))
    return runs


def add_cluster(design, masters, edit, near, prefix):
    """A tie cell, an inverter and a scan flop side by side on the fill sites nearest to a point, every input on the
    tie. Returns the flop."""
    width = sum(masters[master]["size"][0] for _, master in CLUSTER)
    runs = [run for run in fill_runs(design, masters) if run[2] >= width - 1e-6]
    if not runs:
        raise SystemExit("connect_spare: no run of fill cells is wide enough for the cluster")
    x, y, _, orient, names = min(runs, key=lambda run: abs(run[0] - near[0]) + abs(run[1] - near[1]))
    for name in names:
        if design["components"][name]["placed"][0] < x + width - 1e-6:
            edit.removed.add(name)

    tie_net = f"{prefix}_tie"
    edit.new_nets.append(tie_net)
    for role, master in CLUSTER:
        name = f"{prefix}_{role}"
        edit.added.append((name, master, x, y, orient))
        design["components"][name] = {"master": master, "placed": (x, y), "orient": orient, "status": "PLACED"}
        x += masters[master]["size"][0]
        for pin, shape in masters[master]["pins"].items():
            if shape["direction"] == "INPUT" or (role == "tie" and shape["direction"] == "OUTPUT"):
                edit.moves[(name, pin)] = tie_net
    design["nets"][tie_net] = {"connections": [pin for pin, net in edit.moves.items() if net == tie_net], "layers": set()}
    return f"{prefix}_flop"


def connect(design, masters, settings, edit, spare, mode, open_clock):
    """Moves the spare's clock (and scan enable) to the leaf of the nearest flop of a shortest clk chain, and in
    chain mode puts the spare in front of that flop. Returns the flop."""
    net_of = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = name
    with contextlib.redirect_stdout(io.StringIO()):
        orders = check_chains(Checks(), design, settings, masters)

    # A leaf drives the clock pins of other flops.
    core_orders = orders[:-1]
    shortest = min(len(order) for order in core_orders)
    members = []
    for order in core_orders:
        if len(order) != shortest:
            continue
        for flop in order:
            leaf = net_of.get((flop, "CLK"))
            sinks = [inst for inst, pin in design["nets"][leaf]["connections"] if pin == "CLK" and inst != flop] if leaf else []
            if sinks and (flop, "SI") in net_of:
                members.append(flop)
    if not members:
        raise SystemExit("connect_spare: no chain member on a clock leaf")
    spare_at = design["components"][spare]["placed"]

    def distance(flop):
        x, y = design["components"][flop]["placed"]
        return abs(x - spare_at[0]) + abs(y - spare_at[1])

    member = min(members, key=distance)
    if open_clock:
        edit.moves[(member, "CLK")] = None
        return member
    if mode == "none":
        return member
    edit.moves[(spare, "CLK")] = net_of[(member, "CLK")]
    if (member, "SE") in net_of:
        edit.moves[(spare, "SE")] = net_of[(member, "SE")]
    if mode == "chain":
        scan_net = re.sub(r"\W", "_", spare) + "_scan_out"
        edit.new_nets.append(scan_net)
        edit.moves[(spare, "SI")] = net_of[(member, "SI")]
        edit.moves[(spare, "QN")] = scan_net
        edit.moves[(member, "SI")] = scan_net
    return member


def net_changes(net_of, edit):
    """Connections to drop from the source's nets and to add to every net, net by net."""
    dropped = {}
    added = {}
    for connection, net in edit.moves.items():
        old = net_of.get(connection)
        if old == net:
            continue
        if old is not None:
            dropped.setdefault(old, set()).add(connection)
        if net is not None:
            added.setdefault(net, []).append(connection)
    return dropped, added


def write_def(source, target, net_of, edit, units):
    dropped, added = net_changes(net_of, edit)
    rewritten = set(dropped) | (set(added) - set(edit.new_nets))
    section = None
    statement = []
    with open(source) as inputs, open(target, "w") as output:
        for line in inputs:
            words = line.split()
            if section is None and words[:1] == ["COMPONENTS"]:
                count = int(words[1]) - len(edit.removed) + len(edit.added)
                output.write(f"COMPONENTS {count} ;\n")
                section = "COMPONENTS"
                continue
            if section is None and words[:1] == ["NETS"]:
                output.write(f"NETS {int(words[1]) + len(edit.new_nets)} ;\n")
                section = "NETS"
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    for name, master, x, y, orient in edit.added:
                        output.write(f"    - {escape(name)} {master} + PLACED ( {round(x * units)} {round(y * units)} ) "
                                     f"{orient} ;\n")
                    section = None
                elif words[:1] == ["-"] and unescape(words[1]) in edit.removed:
                    if words[-1] != ";":
                        raise SystemExit(f"connect_spare: {words[1]} spans more than one line")
                    continue
                output.write(line)
                continue
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    for net in edit.new_nets:
                        pins = " ".join(f"( {escape(inst)} {pin} )" for inst, pin in added.get(net, []))
                        output.write(f"    - {net} {pins} + USE SIGNAL ;\n")
                    section = None
                    output.write(line)
                    continue
                if statement or (words[:1] == ["-"] and unescape(words[1]) in rewritten):
                    statement.append(line)
                    if words and words[-1] == ";":
                        output.write(rewrite_net("".join(statement), dropped, added))
                        statement = []
                    continue
            output.write(line)


def rewrite_net(text, dropped, added):
    """A NETS statement with its connection list changed and its wiring kept."""
    match = re.match(r"(\s*-\s+(\S+))((?:\s*\(\s*\S+\s+\S+\s*\))*)", text)
    name = unescape(match.group(2))
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(3))
    kept = [(inst, pin) for inst, pin in connections if (unescape(inst), pin) not in dropped.get(name, set())]
    kept += [(escape(inst), pin) for inst, pin in added.get(name, [])]
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in kept)
    return f"{match.group(1)} {pins}{text[match.end():]}"


def write_verilog(source, target, edit):
    """The netlist with the same cells added and pins moved. Fill is not in a netlist."""
    with open(source) as file:
        text = file.read()
    tokens = {}
    for token in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", text):
        tokens.setdefault(verilog_name(token), token)

    def net_token(net):
        if net in tokens:
            return tokens[net]
        return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else f"\\{net} "

    by_instance = {}
    for (inst, pin), net in edit.moves.items():
        by_instance.setdefault(inst, {})[pin] = net
    added_names = {name for name, *_ in edit.added}

    def rewrite(match):
        name = verilog_name(match.group(2))
        if name not in by_instance or name in added_names:
            return match.group(0)
        ports = dict(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3)))
        for pin, net in by_instance[name].items():
            ports[pin] = "" if net is None else net_token(net)
        body = ",\n    ".join(f".{pin}({net})" for pin, net in ports.items())
        return f"{match.group(1)}{match.group(2)}({body});"

    text = re.sub(r"(\s*[A-Za-z_]\w*\s+)(\\\S+\s+|[A-Za-z_][\w$]*\s*)\(([^;]*)\);", rewrite, text)
    declarations = "".join(f" wire {net_token(net)};\n" for net in edit.new_nets)
    cells = ""
    for name, master, *_ in edit.added:
        pins = ",\n    ".join(f".{pin}({net_token(net)})" for (inst, pin), net in edit.moves.items() if inst == name and net)
        cells += f" {master} {net_token(name)}({pins});\n"
    at = text.rindex("endmodule")
    first_cell = re.search(r"^\s*[A-Za-z_]\w*_ASAP7_75t_\w+\s", text, re.MULTILINE)
    head = first_cell.start() if first_cell else at
    text = text[:head] + ("\n" if head and text[head - 1] != "\n" else "") + declarations + text[head:at] + cells + text[at:]
    with open(target, "w") as file:
        file.write(text)


def verilog_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source_def")
    parser.add_argument("target_def")
    parser.add_argument("--verilog", nargs=2, metavar=("SOURCE", "TARGET"), help="the same change in the netlist")
    parser.add_argument("--add-cluster", action="store_true",
                        help="first add a tie cell, an inverter and a spare flop on fill sites")
    parser.add_argument("--near", nargs=2, type=float, default=(185.0, 12.0), metavar=("X", "Y"),
                        help="where the added cluster goes, in um (default by the register block)")
    parser.add_argument("--connect", choices=("chain", "clock", "none"), default="chain",
                        help="clock and chain, clock only, or no connection")
    parser.add_argument("--open-clock", action="store_true",
                        help="instead take the clock pin of the flop next to the spare off its net")
    parser.add_argument("--spare", help="the spare flop to use (default the unused SDFHx1 spare first by name)")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef(CELL_LEFS + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS])
    design = read_def(arguments.source_def)
    net_of = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = name

    edit = Edit()
    if arguments.add_cluster:
        flop = add_cluster(design, masters, edit, arguments.near, "checks_cluster")
        x, y = design["components"][flop]["placed"]
        print(f"connect_spare: added a cluster of {len(CLUSTER)} cells by {x:.3f}, {y:.3f} um in the place of "
              f"{len(edit.removed)} fill cells")
    spares = unused_spares(design, masters)
    flops = sorted(name for name, master in spares.items() if master.startswith("SDFHx1"))
    spare = arguments.spare or (flops[0] if flops else None)
    if spare not in spares:
        raise SystemExit(f"connect_spare: {spare or 'the DEF holds no SDFHx1 that'} is no unused spare flop")

    member = connect(design, masters, settings, edit, spare, arguments.connect, arguments.open_clock)
    if arguments.open_clock:
        print(f"connect_spare: {member}/CLK taken off {net_of[(member, 'CLK')]}")
    elif arguments.connect != "none":
        nets = ", ".join(f"{pin} on {edit.moves[(spare, pin)]}" for pin in ("CLK", "SE", "SI", "QN") if (spare, pin) in edit.moves)
        place = f", in front of {member}" if arguments.connect == "chain" else ", in no chain"
        print(f"connect_spare: {spare} {nets}{place}")
    write_def(arguments.source_def, arguments.target_def, net_of, edit, design["units"])
    if arguments.verilog:
        write_verilog(arguments.verilog[0], arguments.verilog[1], edit)
    print(f"connect_spare: wrote {arguments.target_def}" + (f" and {arguments.verilog[1]}" if arguments.verilog else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
