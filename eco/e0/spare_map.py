#!/usr/bin/env python3
# usage: eco/e0/spare_map.py FINAL_DEF OUT_MAP [EARLIER_MAP]
# The spare cells of a layout, found by their connections: a cell is an
# unused spare while every input is on a net driven by a tie cell and no
# output drives anything, and its cluster is the tie cell. Spares of an
# earlier map that are no longer unused are listed as used.

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")


def read_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            klass = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            masters[name] = {"class": klass.group(1) if klass else "", "pins": pins}
    return masters


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = None
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        place = (int(statement[at + 2]) / units, int(statement[at + 3]) / units)
                components[name] = (master, place)
            else:
                name = statement[1]
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[name] = pins
            statement = []
    return components, nets


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: spare_map.py FINAL_DEF OUT_MAP [EARLIER_MAP]", file=sys.stderr)
        return 2
    previous = []
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as file:
            for line in file:
                words = line.split()
                if words and not words[0].startswith("#") and words[6] != "tie":
                    previous.append((words[0], words[1], words[5]))
    masters = read_masters(CELL_LEFS)
    components, nets = read_def(sys.argv[1])
    net_of = {}
    for name, pins in nets.items():
        for pin in pins:
            net_of[pin] = name

    def is_tie(instance):
        return masters.get(components[instance][0], {}).get("class") in TIE_CLASSES

    # tie nets and their clusters, named after the tie cell
    tie_nets = {}
    for name, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst != "PIN" and is_tie(inst)]
        if drivers:
            tie_nets[name] = drivers[0]

    def unused(inst):
        master = masters.get(components[inst][0])
        if master is None or master["class"] != "CORE":
            return False
        inputs = 0
        for pin, (direction, use) in master["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            connected = net_of.get((inst, pin))
            if direction == "OUTPUT":
                if connected is not None and len(nets[connected]) > 1:
                    return False
            else:
                inputs += 1
                if connected not in tie_nets:
                    return False
        return inputs > 0

    rows = []
    for net, tie in sorted(tie_nets.items()):
        spares = sorted({inst for inst, pin in nets[net] if inst != "PIN" and inst != tie and unused(inst)})
        if not spares:
            continue
        rows.append((tie, tie, components[tie][0], components[tie][1], net, "tie"))
        rows.extend((tie, inst, components[inst][0], components[inst][1], net, "unused") for inst in spares)

    # spares of an earlier map that a change has taken into use
    if previous:
        listed = {row[1] for row in rows}
        for cluster, inst, net in previous:
            if inst not in listed and inst in components:
                rows.append((cluster, inst, components[inst][0], components[inst][1], net, "used"))
    clusters = sorted({row[0] for row in rows if row[5] == "tie"})
    with open(sys.argv[2], "w") as out:
        out.write(f"# generated by eco/e0/spare_map.py from {sys.argv[1]}\n")
        out.write("# cluster cell master x_um y_um tie_net state\n")
        for tie, inst, master, place, net, state in sorted(rows):
            x, y = place if place else (float("nan"), float("nan"))
            out.write(f"{tie} {inst} {master} {x:.3f} {y:.3f} {net} {state}\n")
    unused = sum(1 for row in rows if row[5] == "unused")
    used = sum(1 for row in rows if row[5] == "used")
    print(f"spare_map: {len(clusters)} clusters, {unused} unused spares, {used} used, written to {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
