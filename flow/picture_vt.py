"""Picture of a revision's SLVT cells: the die, the macros and every SLVT
cell of a final DEF, drawn by KLayout into a PNG.

usage: $PYTHON_EXE flow/picture_vt.py FINAL.def OUT.png LEF...

The LEFs give the cells' and macros' sizes. A cell of the DEF whose master
no LEF names stops the script.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def sizes(lef_files):
    found = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"MACRO (\S+)\n(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            if size:
                found[name] = (float(size.group(1)), float(size.group(2)))
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    def_file, out, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    size_of = sizes(lefs)
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    slvt_layer = layout.layer(3, 0)
    # the die as its outline, 0.5 um wide
    x0, y0, x1, y1 = die
    for edge in (db.DBox(x0, y0, x1, y0 + 0.5), db.DBox(x0, y1 - 0.5, x1, y1),
                 db.DBox(x0, y0, x0 + 0.5, y1), db.DBox(x1 - 0.5, y0, x1, y1)):
        top.shapes(die_layer).insert(edge)
    macros = slvt = 0
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        is_slvt = master.endswith("_ASAP7_75t_SL")
        is_macro = master.startswith("fakeram")
        if not (is_slvt or is_macro):
            continue
        if master not in size_of:
            sys.exit(f"no LEF gives the size of {master}")
        width, height = size_of[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        box = db.DBox(x0, y0, x0 + width, y0 + height)
        if is_macro:
            top.shapes(macro_layer).insert(box)
            macros += 1
        else:
            # enlarged so that a single cell shows at the picture's scale
            top.shapes(slvt_layer).insert(box.enlarged(0.4, 0.4))
            slvt += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, colour, pattern in ((die_layer, 0x000000, 0), (macro_layer, 0x808080, 0), (slvt_layer, 0xd01010, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])) + 40)
    print(f"picture_vt: {slvt} SLVT cells and {macros} macros of {def_file} drawn into {out}")


if __name__ == "__main__":
    main()
