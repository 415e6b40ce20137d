"""Picture of a window of a final DEF with the routing of some nets: placed
cells in grey (fill left out), the cells whose names match a pattern in red,
and the listed nets' wires drawn along their centre lines, one colour a
metal layer, by KLayout into a PNG.

usage: $PYTHON_EXE eco/e1/picture_change.py FINAL.def OUT.png X0 Y0 X1 Y1 PATTERN NETS_FILE LEF...
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from picture_cells import sizes  # noqa: E402

LAYER_COLOURS = {"M1": 0x1f77b4, "M2": 0x2ca02c, "M3": 0xff7f0e, "M4": 0x9467bd,
                 "M5": 0x17becf, "M6": 0x8c564b, "M7": 0xe377c2}
WIRE_WIDTH = 0.04


def net_segments(text, wanted, units):
    """Wire segments of the wanted nets as (layer, x0, y0, x1, y1) in um."""
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = []
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        layer = None
        points = []
        tokens = iter(words[2:])
        for token in tokens:
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = next(tokens)
                points = []
            elif token in ("RECT", "VIRTUAL"):
                # a patch or a virtual pin is no wire segment
                rest = next(tokens)
                while rest != ")":
                    rest = next(tokens)
            elif token == "(" and layer:
                x, y = next(tokens), next(tokens)
                rest = next(tokens)
                while rest != ")":
                    rest = next(tokens)
                x = float(points[-1][0] if x == "*" else float(x) / units)
                y = float(points[-1][1] if y == "*" else float(y) / units)
                if points:
                    found.append((layer, points[-1][0], points[-1][1], x, y))
                points.append((x, y))
    return found


def main():
    if len(sys.argv) < 10:
        sys.exit(__doc__.strip())
    def_file, out = sys.argv[1], sys.argv[2]
    window = db.DBox(*(float(value) for value in sys.argv[3:7]))
    pattern = re.compile(sys.argv[7])
    wanted = {line.strip() for line in open(sys.argv[8]) if line.strip() and not line.startswith("#")}
    size_of = sizes(sys.argv[9:])
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    frame_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    marked_layer = layout.layer(3, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLOURS)}

    # window outline
    for edge in (db.DBox(window.left, window.bottom, window.right, window.bottom + 0.05),
                 db.DBox(window.left, window.top - 0.05, window.right, window.top),
                 db.DBox(window.left, window.bottom, window.left + 0.05, window.top),
                 db.DBox(window.right - 0.05, window.bottom, window.right, window.top)):
        top.shapes(frame_layer).insert(edge)

    # cells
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
        box = (db.DBox(x0, y0, x0 + width, y0 + height) & window).enlarged(-0.02, -0.02)
        if pattern.search(name.replace("\\", "")):
            top.shapes(marked_layer).insert(box)
            marked += 1
        else:
            top.shapes(cell_layer).insert(box)
            drawn += 1

    # wires of the listed nets
    segments = net_segments(text, wanted, units)
    if not segments:
        sys.exit(f"none of the {len(wanted)} listed nets has routing in {def_file}")
    for layer, x0, y0, x1, y1 in segments:
        if layer not in wire_layers:
            continue
        box = db.DBox(min(x0, x1) - WIRE_WIDTH, min(y0, y1) - WIRE_WIDTH,
                      max(x0, x1) + WIRE_WIDTH, max(y0, y1) + WIRE_WIDTH) & window
        if not box.empty():
            top.shapes(wire_layers[layer]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = [(frame_layer, 0x000000), (cell_layer, 0xd0d0d0), (marked_layer, 0xd01010)]
    colours += [(wire_layers[name], colour) for name, colour in LAYER_COLOURS.items()]
    for layer, colour in colours:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    view.save_image(out, 1000, int(1000 * window.height() / window.width()))
    print(f"picture_change: {marked} marked and {drawn} other cells, {len(segments)} wire segments of "
          f"{len(wanted)} nets drawn into {out}")


if __name__ == "__main__":
    main()
