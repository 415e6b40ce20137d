#!/usr/bin/env python3
"""Stream the final DEF to GDS with the platform's layer map and the cells' layouts."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_{}_1x_220121a.lef")
CELL_GDS = os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_{}_220121a.gds")
MACROS = ("fakeram7_64x256", "fakeram_256x64", "fakeram_256x128")
LAYER_MAP = os.path.join(PLATFORM, "KLayout", "asap7.lyt")

# The kit ships no layout for the fakerams, so their cells stay empty.
ALLOW_EMPTY = r"fake.*"

# The DEF reader draws the block's pins on the pin datatype only, and the
# kit's layout check reads metal on the drawn one, so a pin with no wire over
# its whole shape would not be metal there. Pin shapes are copied across.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def macro_gds(name):
    """A macro's own layout, where the platform has one."""
    found = glob.glob(os.path.join(PLATFORM, "gds", f"{name}.gds*"))
    return found[0] if found else None


def read_def(def_file, flavours):
    technology = db.Technology()
    technology.load(LAYER_MAP)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, which
    # loses the vias of a DEF streamed from elsewhere, so every LEF is named
    # here in full.
    config.lef_files = [TECH_LEF] + [CELL_LEF.format(flavour) for flavour in flavours] + \
        [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Cells take their layout from the GDS files alone, never from LEF.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [CELL_GDS.format(flavour) for flavour in flavours] + \
        [path for path in map(macro_gds, MACROS) if path]
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def check_cells(layout, top):
    """Every placed cell has a layout, but those that may stay empty."""
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and not re.fullmatch(ALLOW_EMPTY, cell.name):
            empty.add(cell.name)
    return sorted(empty)


def copy_pins(layout, top):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="tilcara")
    parser.add_argument("--flavours", default="L", help="Vt flavours of the cells, as L,SL")
    args = parser.parse_args()

    layout = read_def(args.def_file, args.flavours.split(","))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")
    empty = check_cells(layout, top)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")
    pins = copy_pins(layout, top)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.gds_file, options)
    blank = sum(1 for instance in top.each_inst() if instance.cell.is_empty())
    print(f"gds: {layout.cells()} cells, {blank} empty macro instances, {pins} pin shapes copied to drawn metal")
    print(f"gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
