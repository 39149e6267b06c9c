#!/usr/bin/env python3
"""Draws a small picture of a placed or routed rqt_lane database."""

import json
import subprocess
import sys
import tempfile

DUMP = r'''
import json, sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
def box(b):
    return [b.xMin() / scale, b.yMin() / scale, b.xMax() / scale, b.yMax() / scale]
shapes = {"die": box(block.getDieArea()), "macros": [], "cells": [], "pins": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    kind = "macros" if master.isBlock() else "cells"
    shapes[kind].append(box(inst.getBBox()))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for b in pin.getBoxes():
            shapes["pins"].append(box(b))
json.dump(shapes, open(sys.argv[2], "w"))
'''


def main():
    database, picture = sys.argv[1], sys.argv[2]
    with tempfile.TemporaryDirectory() as folder:
        script = f"{folder}/dump.py"
        shapes_file = f"{folder}/shapes.json"
        open(script, "w").write(DUMP)
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, database, shapes_file], check=True)
        shapes = json.load(open(shapes_file))

    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rqt_lane")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cells", "macros", "pins"])}
    def add(layer, b):
        top.shapes(layer).insert(kdb.DBox(*b))
    add(layers["die"], shapes["die"])
    for kind in ("cells", "macros", "pins"):
        for b in shapes[kind]:
            add(layers[kind], b)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": 0x000000, "cells": 0x6f9fd8, "macros": 0xd08040, "pins": 0xc00000}
    for name, layer in layers.items():
        props = klay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0 if name != "die" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 640, 440)


if __name__ == "__main__":
    main()
