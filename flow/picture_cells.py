"""Picture of a window of a final DEF: the placed cells in grey, fill left
out, and the cells whose names match a pattern in red, drawn by KLayout into
a PNG.

usage: $PYTHON_EXE flow/picture_cells.py FINAL.def OUT.png X0 Y0 X1 Y1 PATTERN LEF...

The window is in um, and PATTERN is a regular expression on instance names.
The LEFs give the cells' and macros' sizes. A cell in the window whose master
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
    if len(sys.argv) < 9:
        sys.exit(__doc__.strip())
    def_file, out = sys.argv[1], sys.argv[2]
    window = db.DBox(*(float(value) for value in sys.argv[3:7]))
    pattern = re.compile(sys.argv[7])
    size_of = sizes(sys.argv[8:])
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    frame_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    marked_layer = layout.layer(3, 0)
    # the window as its outline
    for edge in (db.DBox(window.left, window.bottom, window.right, window.bottom + 0.05),
                 db.DBox(window.left, window.top - 0.05, window.right, window.top),
                 db.DBox(window.left, window.bottom, window.left + 0.05, window.top),
                 db.DBox(window.right - 0.05, window.bottom, window.right, window.top)):
        top.shapes(frame_layer).insert(edge)
    drawn = marked = 0
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        x0, y0 = float(x) / units, float(y) / units
        if not window.contains(db.DPoint(x0, y0)):
            continue
        if master not in size_of:
            sys.exit(f"no LEF gives the size of {master}")
        width, height = size_of[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x0, y0, x0 + width, y0 + height) & window
        # a small gap, so that neighbours show apart
        box = box.enlarged(-0.02, -0.02)
        if pattern.search(name.replace("\\", "")):
            top.shapes(marked_layer).insert(box)
            marked += 1
        else:
            top.shapes(cell_layer).insert(box)
            drawn += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for layer, colour in ((frame_layer, 0x000000), (cell_layer, 0xb0b0b0), (marked_layer, 0xd01010)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    view.save_image(out, 800, int(800 * window.height() / window.width()))
    print(f"picture_cells: {marked} marked and {drawn} other cells of {def_file} in the window drawn into {out}")


if __name__ == "__main__":
    main()
