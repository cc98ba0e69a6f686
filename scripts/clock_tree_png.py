"""Draws the core_clk tree dumped by clock_tree_dump.tcl: clock_tree_png.py TREE_TXT PNG.

Generates runs/017-clock-tree.png (runs/012- and 013-clock-tree.png are the trees before it),
runs/020-clock-tree.png, the tree of run 020's final layout, runs/021-clock-tree.png, that of
run 021 (TREE_ODB=build/flow/final.odb), and runs/023-clock-tree.png, run 023's tree stage.
The root, H-tree level and branch nets are drawn in red and the tap nets in orange, each from
driver to load along x and then y, and the cluster nets in blue as straight lines to their gate
copies and clkbuf_8 drivers, over the core outline and the macros in grey. Black squares are
the tree and tap inverters, and small ones the cluster inverters. The crowded regions that the
level nodes keep out of are outlined in green when the dump has them.

    TREE_ODB=build/flow/cts.odb TREE_OUT=build/flow/clock_tree.txt TREE_LOG=build/flow/cts.log \
        openroad -no_init -no_splash -exit scripts/clock_tree_dump.tcl
    python3 scripts/clock_tree_png.py build/flow/clock_tree.txt runs/017-clock-tree.png
"""
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock_tree")
styles = {
    "core": (0, 0x000000, 1, False),
    "macro": (1, 0xb8b8b8, 1, True),
    "cluster": (2, 0x2f6fb5, 1, False),
    "tap": (3, 0xe08a00, 2, False),
    "trunk": (4, 0xc8102e, 3, False),
    "pin": (4, 0xc8102e, 3, False),
    "cell": (5, 0x000000, 1, True),
    "region": (6, 0x1b8a3a, 1, False),
}
layers = {name: layout.layer(number, 0) for name, (number, _, _, _) in styles.items() if name != "pin"}
layers["pin"] = layers["trunk"]
widths = {"trunk": 9.0, "pin": 9.0, "tap": 5.0, "cluster": 1.5}

connections = 0
with open(source) as text:
    for line in text:
        fields = line.split()
        kind, values = fields[0], [float(value) for value in fields[1:5] if value[0].isdigit() or value[0] == "-"]
        if kind == "core":
            x0, y0, x1, y1 = values
            frame = db.DBox(x0, y0, x1, y1)
            for edge in db.DPolygon(frame).each_edge():
                top.shapes(layers["core"]).insert(db.DPath([edge.p1, edge.p2], 6.0))
        elif kind == "entry":
            x, y = values
            top.shapes(layers["cell"]).insert(db.DBox(x - 15, y - 15, x + 15, y + 15))
        elif kind == "macro":
            top.shapes(layers["macro"]).insert(db.DBox(*values))
        elif kind == "region":
            for edge in db.DPolygon(db.DBox(*values)).each_edge():
                top.shapes(layers["region"]).insert(db.DPath([edge.p1, edge.p2], 6.0))
        elif kind in widths:
            x0, y0, x1, y1 = values
            if kind == "cluster":
                points = [db.DPoint(x0, y0), db.DPoint(x1, y1)]
            else:
                points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)]
            top.shapes(layers[kind]).insert(db.DPath(points, widths[kind]))
            size = {"trunk": 10.0, "pin": 10.0, "tap": 5.0}.get(kind)
            if size:
                top.shapes(layers["cell"]).insert(db.DBox(x1 - size, y1 - size, x1 + size, y1 + size))
            connections += 1
if connections == 0:
    sys.exit(f"clock_tree_png: no tree connections in {source}")

with tempfile.TemporaryDirectory() as folder:
    stream = os.path.join(folder, "clock_tree.oas")
    layout.write(stream)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(stream, True)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current().dup()
        for name, (number, colour, frame_width, filled) in styles.items():
            if node.source_layer == number:
                node.fill_color = colour
                node.frame_color = colour
                node.width = frame_width
                node.dither_pattern = 0 if filled or name in ("trunk", "tap", "cluster", "region") else 1
                node.transparent = False
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.zoom_fit()
    view.save_image(picture, 1400, 900)
print(f"clock_tree_png: {connections} connections drawn to {picture}")
