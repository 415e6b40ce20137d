#!/usr/bin/env python3
# usage: signoff/scripts/utilization.py FINAL_DEF SYNTH_NETLIST [SETTINGS]

import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import read_def, read_lef, read_settings, spare_summary, unused_spares  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
ASPECT = 2.0
ASPECT_TOLERANCE = 0.10
START_UTILIZATION = 53.0
START_TOLERANCE = 1.0

# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) hold no
# logic and are left out of the cell area. Tie cells are counted.
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER")


class Unreadable(Exception):
    pass


def kind(master):
    if master["class"].startswith("BLOCK"):
        return "macro"
    if master["class"] in LEFT_OUT:
        return "left out"
    return "cell"


def read_final_def(path):
    """Die, core (the rows' bounding box) and masters of the components, in um."""
    units = die = None
    rows = []
    masters = Counter()
    declared = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "ROW":
                    rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}: can't read the component '{' '.join(statement[:6])}'")
            masters[statement[2]] += 1
            statement = []
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")
    if units is None or die is None or not rows:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or ROW lines")
    if len(die) != 4:
        raise Unreadable(f"{path}: the die is a polygon of {len(die) // 2} points, not a rectangle")
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {sum(masters.values())}")

    # The DEF gives no row height, so the pitch between rows stands in for it.
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    core = (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + pitch)
    return [value / units for value in die], [value / units for value in core], masters


def read_netlist(path):
    """Instances by cell type in a flat gate-level Verilog netlist."""
    masters = Counter()
    modules = 0
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if line.lstrip().startswith("module"):
                modules += 1
            elif match:
                masters[match.group(1)] += 1
    if modules != 1:
        raise Unreadable(f"{path} holds {modules} modules; a flat netlist of one is expected")
    if not masters:
        raise Unreadable(f"{path} holds no cell instances")
    return masters


def area(counts, lef, wanted):
    total = 0.0
    for name, count in counts.items():
        if name not in lef:
            raise Unreadable(f"no LEF gives the size of {name}")
        if kind(lef[name]) == wanted:
            width, height = lef[name]["size"]
            total += count * width * height
    return total


def main(arguments):
    if len(arguments) not in (2, 3):
        raise Unreadable("usage: utilization.py FINAL_DEF SYNTH_NETLIST [SETTINGS]")
    settings = read_settings(arguments[2] if len(arguments) == 3 else os.path.join(ROOT, "flow", "settings.tcl"))
    if "macro_masters" not in settings:
        raise Unreadable("the settings name no macro_masters")
    macro_lefs = [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in settings["macro_masters"]]
    lef = read_lef(CELL_LEFS + macro_lefs)
    die, core, placed = read_final_def(arguments[0])
    synthesized = read_netlist(arguments[1])

    # outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    aspect = die_width / die_height
    print(f"die        {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, aspect {aspect:.3f}")
    print(f"core       {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2, aspect {core_width / core_height:.3f}")

    # final layout, unused spares left out with the taps and fill
    spares = unused_spares(read_def(arguments[0]), lef)
    spare_area = area(Counter(spares.values()), lef, "cell")
    logic = placed - Counter(spares.values())
    counted = sum(count for name, count in logic.items() if name in lef and kind(lef[name]) == "cell")
    left_out = sum(count for name, count in logic.items() if name in lef and kind(lef[name]) == "left out")
    cell_area = area(logic, lef, "cell")
    macro_area = area(logic, lef, "macro")
    final = 100.0 * (cell_area + macro_area) / core_area
    print(f"final      {counted} cells {cell_area:.1f} um2 (taps, fill and decap left out: {left_out} "
          f"instances, {area(logic, lef, 'left out'):.1f} um2), macros {macro_area:.1f} um2")
    print(f"final      unused spares left out: {spare_summary(spares)}, {spare_area:.2f} um2, "
          f"{100.0 * spare_area / core_area:.2f}% of the core")
    print(f"final      utilization {final:.2f}% of the core")

    # synthesized netlist
    start_cells = area(synthesized, lef, "cell")
    start_macros = area(synthesized, lef, "macro")
    plain = 100.0 * (start_cells + start_macros) / core_area
    print(f"start      {sum(synthesized.values())} instances, cells {start_cells:.1f} um2, macros {start_macros:.1f} um2")
    print(f"start      cells as synthesized {plain:.2f}% of the core, not judged")

    # The plan counts the starting utilization with each flop at its scan
    # twin's area and the layout allowance for ports, tree, repair and hold
    # on the cells, which is how the floorplan sizes the core.
    twins = Counter()
    for name, count in synthesized.items():
        twins[re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)] += count
    allowance = float(settings.get("layout_allowance", 1.0))
    start = 100.0 * (allowance * area(twins, lef, "cell") + start_macros) / core_area
    print(f"start      utilization {start:.2f}% of the core (scan twins, cells x{allowance:.2f})")

    # bars
    failed = []
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failed.append(f"die aspect {aspect:.3f} is not {ASPECT:.0f}:1 within {ASPECT_TOLERANCE:.0%}")
    if abs(start - START_UTILIZATION) > START_TOLERANCE:
        failed.append(f"starting utilization {start:.2f}% is not {START_UTILIZATION:.0f}% within {START_TOLERANCE:.0f} point")
    for problem in failed:
        print(f"miss       {problem}")
    print(f"utilization: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"utilization: {error}")
        print("utilization: FAIL")
        sys.exit(1)
