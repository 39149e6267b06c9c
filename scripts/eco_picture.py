#!/usr/bin/env python3
"""Draws the cells that an ECO added or used, with the wiring of the nets that it routed."""

import argparse
import json
import subprocess
import tempfile

DUMP = r'''
import fnmatch, json, sys, odb
database, center, margin, nets_file, out = sys.argv[1:6]
patterns = sys.argv[6:]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
names = open(nets_file).read().split()
if center:
    anchor = block.findInst(center)
    if anchor is None:
        raise SystemExit(f"no instance {center}")
    box = anchor.getBBox()
else:
    box = block.getDieArea()
margin = float(margin) * scale
window = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
def inside(b):
    return b.xMax() > window[0] and b.xMin() < window[2] and b.yMax() > window[1] and b.yMin() < window[3]
def micron(b):
    # Clipped to the window
    return [max(b.xMin(), window[0]) / scale, max(b.yMin(), window[1]) / scale,
            min(b.xMax(), window[2]) / scale, min(b.yMax(), window[3]) / scale]
shapes = {"window": [v / scale for v in window], "cells": [], "macros": [], "added": [], "wires": []}
for inst in block.getInsts():
    b = inst.getBBox()
    if not inside(b) or inst.getMaster().isFiller():
        continue
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
        shapes["added"].append(micron(b))
    elif inst.getMaster().isBlock():
        shapes["macros"].append(micron(b))
    else:
        shapes["cells"].append(micron(b))
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        raise SystemExit(f"net {name} has no wiring")
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            b = shape.getBox()
            if inside(b):
                shapes["wires"].append(micron(b))
json.dump(shapes, open(out, "w"))
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--center", default="", help="instance at the middle of the picture (default: the whole die)")
    parser.add_argument("--margin", type=float, default=12.0, help="um around that instance")
    parser.add_argument("--nets", required=True, help="file with the names of the routed nets")
    parser.add_argument("--added", action="append", help="name pattern of the cells drawn in red (repeatable)")
    parser.add_argument("--grow", type=float, default=0.0, help="um by which each red cell is drawn larger, to show it on a whole die")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        script = f"{folder}/dump.py"
        shapes_file = f"{folder}/shapes.json"
        open(script, "w").write(DUMP)
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, args.database, args.center,
                        str(args.margin), args.nets, shapes_file, *(args.added or ["*.clock_enable_gate"])], check=True)
        shapes = json.load(open(shapes_file))

    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    kinds = ["window", "cells", "macros", "added", "wires"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds)}
    top.shapes(layers["window"]).insert(kdb.DBox(*shapes["window"]))
    for kind in kinds[1:]:
        for b in shapes[kind]:
            box = kdb.DBox(*b)
            if kind == "added" and args.grow:
                box = box.enlarged(args.grow, args.grow)
            top.shapes(layers[kind]).insert(box)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"window": 0x000000, "cells": 0xb0c4de, "macros": 0xd08040, "added": 0xc00000, "wires": 0x008000}
    for name, layer in layers.items():
        props = klay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 1 if name == "window" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.picture, 640, 440)


if __name__ == "__main__":
    main()
