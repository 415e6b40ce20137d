#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")
MACROS = ("fakeram7_64x256", "fakeram_256x64", "fakeram_256x128")
TAP = "TAPCELL_ASAP7_75t_L"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
TOLERANCE = 0.06
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")


def read_settings(path):
    """The 'set name value' lines of a Tcl settings file, values as words."""
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def number(settings, name):
    return float(settings[name])


def numbers(settings, name):
    return [float(word) for word in settings[name]]


def read_lef(paths):
    """Size, class and pins (direction, rectangles) of each LEF macro."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "rects": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                    master = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins and nets of a DEF, in microns."""
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "units": 1000.0, "die": None}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) / design["units"] for word in words if re.match(r"-?\d", word)]
                    design["die"] = (values[0], values[1], values[2], values[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    units = design["units"]
    if section == "COMPONENTS":
        component = {"master": words[2], "placed": None, "orient": "N", "status": ""}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        design["components"][unescape(words[1])] = component
    elif section == "PINS":
        pin = {"net": None, "direction": "", "layer": None, "placed": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        design["pins"][unescape(words[1])] = pin
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            rect = tuple(float(words[at + offset]) / units for offset in (2, 3, 6, 7))
            design["blockages"].append({"soft": "SOFT" in words, "rect": rect})
    elif section == "NETS":
        connections = []
        routed = set()
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        for at, word in enumerate(words[index:-1], start=index):
            if word in ("ROUTED", "NEW"):
                routed.add(words[at + 1])
        design["nets"][unescape(words[1])] = {"connections": connections, "layers": routed}


class Checks:
    def __init__(self):
        self.failed = []

    def report(self, name, problems, passed_note):
        if problems:
            self.failed.append(name)
            print(f"FAIL  {name}")
            for problem in problems[:12]:
                print(f"        {problem}")
            if len(problems) > 12:
                print(f"        and {len(problems) - 12} more")
        else:
            print(f"PASS  {name}: {passed_note}")


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def contains(outer, inner):
    return outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE and \
        outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE


def pin_side(master, orient):
    """The edge that holds all signal pins of a macro, as placed: west or east."""
    width = master["size"][0]
    xs = []
    for name, pin in master["pins"].items():
        if pin["direction"] in ("INPUT", "OUTPUT"):
            for rect in pin["rects"]:
                xs.append((rect[0] + rect[2]) / 2)
    west = all(x < 1.0 for x in xs)
    east = all(x > width - 1.0 for x in xs)
    if not (west or east) or orient not in ("N", "FN"):
        return None
    if orient == "N":
        return "west" if west else "east"
    return "east" if west else "west"


def check_outline(checks, design, settings, masters):
    die = design["die"]
    margin = number(settings, "core_margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        used += width * height
    utilization = used / core_area
    target = number(settings, "target_utilization")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    problems = []
    if abs(target - 0.53) > 1e-9:
        problems.append(f"the flow sizes the core for {target:.2f}, the specification asks 0.53")
    if not target - 0.08 <= utilization <= target:
        problems.append(f"placed utilization {utilization:.3f} lies outside {target - 0.08:.2f} to {target:.2f}")
    if abs(aspect - 2.0) > 0.02:
        problems.append(f"die aspect {aspect:.3f}, not 2:1")
    checks.report("utilization", problems,
                  f"{utilization:.1%} of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, die aspect {aspect:.2f}")
    return core


def check_macros(checks, design, settings, masters, core):
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in MACROS}
    boxes = {name: box_of(component, masters) for name, component in macros.items()}
    halo = number(settings, "macro_halo")
    problems = []
    if len(macros) != 21:
        problems.append(f"{len(macros)} macros, the plan has 21")
    for name, component in sorted(macros.items()):
        box = boxes[name]
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} lies outside the core")
        units = design["units"]
        if any(abs(value * units - round(value * units)) > 1e-6 for value in component["placed"]):
            problems.append(f"{name} is off the manufacturing grid")
        for other, other_box in boxes.items():
            if other > name and overlap(box, other_box):
                problems.append(f"{name} overlaps {other}")
    checks.report("macro legality", problems, f"{len(macros)} macros fixed inside the core, none overlapping")

    # orientation, pin sides and channels
    problems = []
    sides = {}
    for name, component in macros.items():
        side = pin_side(masters[component["master"]], component["orient"])
        if side is None:
            problems.append(f"{name} is placed {component['orient']}, which turns its pin edge")
        sides[name] = side
    channels = {"fakeram7_64x256": number(settings, "context_channel"),
                "fakeram_256x64": number(settings, "bank_channel")}
    for name, component in sorted(macros.items()):
        master = component["master"]
        if master not in channels or sides[name] is None:
            continue
        box = boxes[name]
        nearest = None
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            if sides[name] == "east" and other_box[0] >= box[2]:
                gap = other_box[0] - box[2]
            elif sides[name] == "west" and other_box[2] <= box[0]:
                gap = box[0] - other_box[2]
            else:
                continue
            if nearest is None or gap < nearest[1]:
                nearest = (other, gap)
        wanted = channels[master]
        facing = {"east": "west", "west": "east"}[sides[name]]
        if nearest is None or macros[nearest[0]]["master"] != master or sides[nearest[0]] != facing:
            problems.append(f"{name} has no {master} facing its pins")
        elif not wanted - TOLERANCE <= nearest[1] <= wanted + 0.5:
            problems.append(f"{name} faces {nearest[0]} across {nearest[1]:.2f} um, the channel is {wanted:.0f} um")
        elif sides[name] == "east":
            other_box = boxes[nearest[0]]
            channel = (box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3]))
            covered = any(blockage["soft"] and contains(blockage["rect"], channel) for blockage in design["blockages"])
            if not covered:
                problems.append(f"the channel east of {name} has no soft placement blockage")
    checks.report("macro orientation", problems,
                  "R0 and MY only, every pair faces across its pin channel, each channel under a soft blockage")

    # halos on the three sides away from the pins
    problems = []
    halos = []
    for name, box in boxes.items():
        if sides[name] is None:
            continue
        sides_kept = {"north", "south", "west", "east"} - {sides[name]}
        for side in sides_kept:
            strip = {"north": (box[0], box[3], box[2], box[3] + halo),
                     "south": (box[0], box[1] - halo, box[2], box[1]),
                     "west": (box[0] - halo, box[1], box[0], box[3]),
                     "east": (box[2], box[1], box[2] + halo, box[3])}[side]
            strip = (max(strip[0], core[0]), max(strip[1], core[1]), min(strip[2], core[2]), min(strip[3], core[3]))
            if strip[2] - strip[0] > 1e-6 and strip[3] - strip[1] > 1e-6:
                halos.append((name, side, strip))
    for name, side, strip in halos:
        for other, other_box in boxes.items():
            if other != name and overlap(strip, other_box):
                problems.append(f"{other} lies in the {side} halo of {name}")
    for cell, component in design["components"].items():
        if component["master"] in MACROS or component["placed"] is None:
            continue
        box = box_of(component, masters)
        for name, side, strip in halos:
            if overlap(box, strip):
                problems.append(f"{cell} lies in the {side} halo of {name}")
    checks.report("halos", problems, f"{halo:.0f} um kept free on {len(halos)} macro sides away from the pins")

    # bands and groups
    problems = []
    meter = numbers(settings, "meter_band")
    header = numbers(settings, "header_window")
    centre = (core[0] + core[2]) / 2
    for name, box in boxes.items():
        if box[1] < meter[1] - 1e-6 and box[3] > meter[0] + 1e-6:
            problems.append(f"{name} lies in the meter band y = {meter[0]:.0f} to {meter[1]:.0f} um")
        if box[3] > meter[1] and (box[0] < header[0] or box[2] > header[1]):
            problems.append(f"{name} lies in a north corner, outside x = {header[0]:.0f} to {header[1]:.0f} um")
        master = macros[name]["master"]
        if master == "fakeram7_64x256" and (not name.startswith("u_context") or core[3] - box[3] > 1.0):
            problems.append(f"{name} is not a context macro against the north edge")
        if master == "fakeram_256x64":
            west = box[2] <= centre
            if name.startswith("u_rate") != west or not (name.startswith("u_rate") or name.startswith("u_replay")):
                problems.append(f"{name} is in the wrong south corner")
            if box[1] - core[1] > meter[0]:
                problems.append(f"{name} is not in the south band")
        if master == "fakeram_256x128" and (not name.startswith("u_token") or abs((box[0] + box[2]) / 2 - centre) > 10.0
                                            or box[1] - core[1] > 1.0):
            problems.append(f"{name} is not the key store at the south centre")
    checks.report("macro groups", problems,
                  "context store north, buckets south-west, filter south-east, key store south centre, "
                  "meter band and north corners free")


def check_pins(checks, design, settings):
    die = design["die"]
    header = numbers(settings, "header_window")
    meter = numbers(settings, "meter_window")
    problems = []
    counts = defaultdict(int)
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["placed"]
        if abs(y - die[3]) < 0.5:
            side = "north"
        elif abs(y - die[1]) < 0.5:
            side = "south"
        elif abs(x - die[0]) < 0.5:
            side = "west"
        elif abs(x - die[2]) < 0.5:
            side = "east"
        else:
            problems.append(f"{name} is not on the die edge")
            continue
        counts[side] += 1
        if name.startswith("header_"):
            wanted, low, high, along = "north", header[0], header[1], x
        elif name.startswith("meter_in"):
            wanted, low, high, along = "west", meter[0], meter[1], y
        elif name.startswith("meter_out"):
            wanted, low, high, along = "east", meter[0], meter[1], y
        else:
            wanted, low, high, along = "south", die[0], die[2], x
        if side != wanted or not low - TOLERANCE <= along <= high + TOLERANCE:
            problems.append(f"{name} is on the {side} edge at {along:.2f} um, wanted {wanted} within {low:.0f} to {high:.0f}")
        if pin["layer"] is None or pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > top:
            problems.append(f"{name} is on layer {pin['layer']}, above {TOP_SIGNAL_LAYER}")
    note = ", ".join(f"{counts[side]} {side}" for side in ("north", "south", "west", "east"))
    checks.report("pin sides", problems, note)


def check_layers(checks, design, settings):
    problems = []
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    for name in ("signal_layers", "clock_layers"):
        value = settings[name]
        highest = value.split("-")[-1]
        if highest not in LAYERS or LAYERS.index(highest) > top:
            problems.append(f"the flow routes {name} up to {highest}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer in LAYERS and LAYERS.index(layer) > top:
                problems.append(f"net {name} is routed on {layer}")
    checks.report("routing layers", problems,
                  f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, no wire above {TOP_SIGNAL_LAYER}")


def unused_spares(design, masters):
    """Unused spares by name, with their masters: standard cells whose every input is on a tie cell's net
    and whose every output is open (no net, or a net with no other pin)."""
    components = design["components"]
    nets = design["nets"]

    def cell_class(inst):
        return masters.get(components[inst]["master"], {}).get("class", "")

    tie_nets = set()
    candidates = set()
    for name, net in nets.items():
        insts = [inst for inst, _ in net["connections"] if inst != "PIN"]
        if any(cell_class(inst) in TIE_CLASSES for inst in insts):
            tie_nets.add(name)
            candidates.update(inst for inst in insts if cell_class(inst) == "CORE")
    pins = defaultdict(dict)
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            if inst in candidates:
                pins[inst][pin] = name

    spares = {}
    for inst in candidates:
        master_name = components[inst]["master"]
        inputs = [pin for pin, shape in masters[master_name]["pins"].items() if shape["direction"] == "INPUT"]
        outputs = [pin for pin, shape in masters[master_name]["pins"].items() if shape["direction"] == "OUTPUT"]
        if not inputs or any(pins[inst].get(pin) not in tie_nets for pin in inputs):
            continue
        if all(pin not in pins[inst] or len(nets[pins[inst][pin]]["connections"]) == 1 for pin in outputs):
            spares[inst] = master_name
    return spares


def spare_summary(spares):
    """Count of unused spares with their masters, such as '2 (1 INVx1, 1 SDFHx1)'."""
    if not spares:
        return "0"
    counts = Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for master in spares.values())
    listed = ", ".join(f"{count} {master}" for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))
    return f"{len(spares)} ({listed})"


def check_chains(checks, design, settings, masters, spread=1):
    """Trace the scan chains and judge them, the clk chains within spread flops of each other. Returns each
    chain's flops in shift order."""
    components = design["components"]
    net_of = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = name
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        for inst, pin in design["nets"][net]["connections"]:
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    # Repair may take a clock inverter (CKINVDC) as a rebuffer on a data net.
    def passes(inst):
        master = components[inst]["master"]
        return master.startswith(("BUF", "INV", "HB", "CKINVDC"))

    def clock_root(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            into = "CLK" if master.startswith("ICG") else "A"
            if (inst, into) not in net_of:
                return None
            net = net_of[(inst, into)]
        return None

    def scan_loads(net, wanted_port):
        """SI pins and the wanted port that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]["connections"]:
                if inst == "PIN":
                    if pin == wanted_port:
                        found.append(("PIN", pin))
                elif components[inst]["master"].startswith("SDFH") and pin == "SI":
                    found.append((inst, pin))
                elif passes(inst) and direction(inst, pin) == "INPUT" and (inst, "Y") in net_of:
                    work.append(net_of[(inst, "Y")])
        return found

    # Unused spare flops sit in no chain until an ECO connects them.
    spares = unused_spares(design, masters)
    flops = {name for name, component in components.items()
             if component["master"].startswith("SDFH") and name not in spares}
    chains = int(settings["core_chains"]) + 1
    pattern = " ".join(settings["first_stage_pattern"])
    pattern = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    problems = []
    lengths = []
    orders = []
    chained = set()
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or end not in port_net:
            problems.append(f"chain {chain} has no scan_in or scan_out port")
            lengths.append(0)
            orders.append([])
            continue
        order = []
        net = start
        while True:
            loads = scan_loads(net, end)
            flops_next = [load for load in loads if load[0] != "PIN"]
            if len(flops_next) > 1:
                problems.append(f"chain {chain} forks after {order[-1] if order else 'scan_in'}")
                break
            if not flops_next:
                if ("PIN", end) not in loads:
                    problems.append(f"chain {chain} ends after {order[-1] if order else 'scan_in'} without reaching {end}")
                break
            flop = flops_next[0][0]
            if flop in chained:
                problems.append(f"chain {chain} meets {flop} a second time")
                break
            order.append(flop)
            chained.add(flop)
            if (flop, "QN") not in net_of:
                problems.append(f"{flop} drives nothing")
                break
            net = net_of[(flop, "QN")]
        lengths.append(len(order))
        orders.append(order)
        wanted_clock = "reg_clk" if chain == chains - 1 else "clk"
        for flop in order:
            root = clock_root(net_of.get((flop, "CLK"), ""))
            if root != wanted_clock:
                problems.append(f"chain {chain} holds {flop}, clocked from {root}")
        if order and pattern.match(order[-1]):
            problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
    core_lengths = lengths[:-1]
    if core_lengths and max(core_lengths) - min(core_lengths) > spread:
        problems.append(f"chains 0 to {chains - 2} are not balanced: {min(core_lengths)} to {max(core_lengths)} flops")
    missing = flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    unswapped = [name for name, component in components.items() if component["master"].startswith("DFF")]
    if unswapped:
        problems.append(f"{len(unswapped)} flops have no scan twin, such as {unswapped[0]}")
    note = f"{chains} chains, {min(core_lengths) if core_lengths else 0} to {max(core_lengths) if core_lengths else 0} " \
           f"clk flops each, {lengths[-1]} reg_clk flops in chain {chains - 1}"
    left_out = f"unused spares left out: {spare_summary(spares)}"
    checks.report("scan chains", problems, f"{note}, {left_out}")
    if problems:
        print(f"        {left_out}")
    return orders


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "settings.tcl"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [CELL_LEF] + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)

    checks = Checks()
    core = check_outline(checks, design, settings, masters)
    check_macros(checks, design, settings, masters, core)
    check_pins(checks, design, settings)
    check_layers(checks, design, settings)
    check_chains(checks, design, settings, masters)
    if checks.failed:
        print(f"check_floorplan: FAIL ({', '.join(checks.failed)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
