"""Open signal nets of a routed block, traced through the geometry of each net's wiring and pins."""

import argparse
import pathlib
import sys
import time

import odb
import openroad

SUPPLY_TYPES = ("POWER", "GROUND")
RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F

Decoder = odb.dbWireDecoder
PATH_STARTS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)


class CheckError(Exception):
    pass


# The reader's objects must live as long as the blocks that they read
loaded = []


def load(path):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"no database {path}")
    # The design's reader raises a Python error on a bad file, where odb.read_db aborts the process
    tech = openroad.Tech()
    design = openroad.Design(tech)
    try:
        design.readDb(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    loaded.append((tech, design))
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{path} holds no block")
    return block


class Geometry:
    """Rectangles of wiring and pins, as (layer, x1, y1, x2, y2) in database units."""

    def __init__(self):
        self.vias = {}

    def via(self, via, x, y):
        key = (type(via).__name__, via.getName())
        boxes = self.vias.get(key)
        if boxes is None:
            boxes = []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    raise CheckError(f"via {via.getName()} has a box without a layer")
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if not boxes:
                raise CheckError(f"via {via.getName()} has no boxes")
            self.vias[key] = boxes
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in boxes]

    def wire(self, net):
        """One entry per shape, each a list of rectangles that are joined by the shape itself."""
        wire = net.getWire()
        if wire is None:
            return []
        shapes = []
        decoder = Decoder()
        decoder.begin(wire)
        layer = None
        rule = None
        half = 0
        point = None
        extension = None
        while True:
            opcode = decoder.next()
            if opcode == Decoder.END_DECODE:
                break

            if opcode in PATH_STARTS:
                layer = decoder.getLayer()
                rule = None
                half = layer.getWidth() // 2
                point = None
                extension = None

            elif opcode == Decoder.RULE:
                layer_rule = decoder.getRule()
                rule = layer_rule.getNonDefaultRule()
                half = layer_rule.getWidth() // 2

            elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
                if opcode == Decoder.POINT:
                    x, y = decoder.getPoint()
                    end_extension = None
                else:
                    x, y, end_extension = decoder.getPoint_ext()
                if point is None or (point == (x, y) and end_extension is not None):
                    point = (x, y)
                    extension = end_extension
                    continue
                shapes.append([segment(net, layer, half, point, extension, (x, y), end_extension)])
                point = (x, y)
                extension = end_extension

            elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
                via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
                if point is None:
                    raise CheckError(f"net {net.getName()}: via {via.getName()} before any point")
                shapes.append(self.via(via, *point))
                layer = decoder.getLayer()
                half = layer.getWidth() // 2
                if rule is not None:
                    layer_rule = rule.getLayerRule(layer)
                    if layer_rule is not None:
                        half = layer_rule.getWidth() // 2
                extension = None

            elif opcode == Decoder.RECT:
                # The Python binding cannot return the offsets of a patch, so they are read from the
                # wire's own data, at the opcode's index and the three operands after it.
                index = decoder.getJunctionId()
                opcodes = [wire.getOpcode(index + k) & OPCODE_MASK for k in range(4)]
                if opcodes != [RECT_OPCODE] + [OPERAND_OPCODE] * 3 or point is None:
                    raise CheckError(f"net {net.getName()}: cannot read the patch at wire index {index}")
                x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
                x, y = point
                shapes.append([(layer.getName(), x + min(x1, x2), y + min(y1, y2),
                                x + max(x1, x2), y + max(y1, y2))])

            elif opcode in (Decoder.ITERM, Decoder.BTERM):
                continue

            else:
                raise CheckError(f"net {net.getName()}: wire opcode {opcode} is not known")
        return shapes


def segment(net, layer, half, start, start_extension, end, end_extension):
    """A path segment with the default extension of half its width at an end without its own."""
    (x1, y1), (x2, y2) = start, end
    if start_extension is None:
        start_extension = half
    if end_extension is None:
        end_extension = half
    if x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        return (layer.getName(), x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        return (layer.getName(), x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    raise CheckError(f"net {net.getName()}: diagonal segment on {layer.getName()} from {start} to {end}")


def pins(net):
    """Name and rectangles of each instance pin and block pin of the net."""
    found = []
    for iterm in net.getITerms():
        rectangles = [(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for layer, box in iterm.getGeometries()]
        found.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", rectangles))
    for bterm in net.getBTerms():
        rectangles = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    raise CheckError(f"net {net.getName()}: block pin {bterm.getName()} has a box without a layer")
                rectangles.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found.append((bterm.getName(), rectangles))
    return found


def pieces(pin_list, shapes):
    """Pin names grouped by the connected piece of metal that each pin lies in."""
    parent = list(range(len(pin_list) + len(shapes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    # Rectangles by layer
    by_layer = {}
    nodes = [rectangles for _, rectangles in pin_list] + shapes
    for node, rectangles in enumerate(nodes):
        for layer, x1, y1, x2, y2 in rectangles:
            by_layer.setdefault(layer, []).append((x1, y1, x2, y2, node))

    # Sweep in x, joining rectangles that overlap or touch
    for rectangles in by_layer.values():
        rectangles.sort()
        active = []
        for x1, y1, x2, y2, node in rectangles:
            active = [item for item in active if item[0] >= x1]
            for other_x2, other_y1, other_y2, other in active:
                if other_y1 <= y2 and y1 <= other_y2:
                    a, b = root(node), root(other)
                    if a != b:
                        parent[a] = b
            active.append((x2, y1, y2, node))

    groups = {}
    for node, (name, _) in enumerate(pin_list):
        groups.setdefault(root(node), []).append(name)
    return sorted((sorted(names) for names in groups.values()), key=lambda names: (-len(names), names))


class Result:
    def __init__(self):
        self.nets = 0
        self.skipped = 0
        self.small = 0
        self.judged = 0
        self.opens = []


def check_block(block, progress=None):
    geometry = Geometry()
    result = Result()
    for net in block.getNets():
        result.nets += 1
        if net.getSigType() in SUPPLY_TYPES or net.isSpecial():
            result.skipped += 1
            continue
        pin_list = pins(net)
        if len(pin_list) < 2:
            result.small += 1
            continue
        result.judged += 1
        groups = pieces(pin_list, geometry.wire(net))
        if len(groups) > 1:
            result.opens.append((net.getName(), groups))
        if progress and result.nets % 20000 == 0:
            progress(result)
    if result.nets != result.skipped + result.small + result.judged or result.nets != len(block.getNets()):
        raise CheckError(f"{result.nets} nets seen, {result.skipped + result.small + result.judged} classified")
    return result


def write_report(path, source, result, block):
    units = block.getDefUnits()
    lines = [f"# Open signal nets of {source}, written by flow/open_nets.py",
             f"# {result.judged} nets judged, {len(result.opens)} open", ""]
    for name, groups in result.opens:
        net = block.findNet(name)
        centers = {}
        for pin_name, rectangles in pins(net):
            if rectangles:
                x = sum(r[1] + r[3] for r in rectangles) / (2 * len(rectangles) * units)
                y = sum(r[2] + r[4] for r in rectangles) / (2 * len(rectangles) * units)
                centers[pin_name] = f"{pin_name} ({x:.3f} {y:.3f})"
            else:
                centers[pin_name] = f"{pin_name} (no shapes)"
        lines.append(f"net {name}: {len(groups)} pieces")
        for number, names in enumerate(groups, 1):
            lines.append(f"  piece {number}: " + " ".join(centers[pin_name] for pin_name in names))
        lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Open signal nets of a routed database.")
    parser.add_argument("odb", help="routed database (5_route.odb or 6_final.odb)")
    parser.add_argument("--report", required=True, help="report of each open net with its pieces")
    parser.add_argument("--nets", required=True, help="names of the open nets, one a line")
    parser.add_argument("--fail", action="store_true", help="exit 1 when any net is open")
    arguments = parser.parse_args()

    # A failed run must never leave the lists of an earlier one behind
    for path in (arguments.report, arguments.nets):
        pathlib.Path(path).unlink(missing_ok=True)

    start = time.time()
    block = load(arguments.odb)
    result = check_block(block)

    write_report(arguments.report, arguments.odb, result, block)
    names = [f"# Open signal nets of {arguments.odb}, written by flow/open_nets.py"]
    pathlib.Path(arguments.nets).write_text("\n".join(names + [name for name, _ in result.opens]) + "\n")

    print(f"open_nets: {result.nets} nets, {result.skipped} supply or special, {result.small} with fewer than "
          f"two pins, {result.judged} judged, {len(result.opens)} open ({time.time() - start:.0f} s)")
    if arguments.fail and result.opens:
        print(f"open_nets: FAIL {len(result.opens)} open nets, first {result.opens[0][0]}, see {arguments.report}")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"open_nets: ERROR {error}")
        sys.exit(2)
