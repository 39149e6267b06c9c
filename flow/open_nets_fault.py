"""Fault test of flow/open_nets.py: a net whose wire is cut in memory must be the only open net found."""

import argparse
import collections
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import open_nets  # noqa: E402

Decoder = odb.dbWireDecoder


def read_paths(net):
    """The net's wire as a list of paths, each a layer, wire type, rule and its items in order."""
    wire = net.getWire()
    if wire is None:
        raise open_nets.CheckError(f"net {net.getName()} has no wire")
    paths = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "rule": None, "items": []})
            continue
        if opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE) or not paths:
            # Branches refer back to the wire's own indices, which a rebuild without one path would break
            raise open_nets.CheckError(f"net {net.getName()}: wire opcode {opcode} cannot be rebuilt here")
        items = paths[-1]["items"]
        if opcode == Decoder.RULE:
            paths[-1]["rule"] = decoder.getRule()
        elif opcode == Decoder.POINT:
            items.append(("point", *decoder.getPoint()))
        elif opcode == Decoder.POINT_EXT:
            items.append(("point_ext", *decoder.getPoint_ext()))
        elif opcode == Decoder.TECH_VIA:
            items.append(("tech_via", decoder.getTechVia()))
        elif opcode == Decoder.VIA:
            items.append(("via", decoder.getVia()))
        elif opcode == Decoder.RECT:
            index = decoder.getJunctionId()
            items.append(("rect", *(wire.getData(index + k) for k in range(4))))
        elif opcode == Decoder.ITERM:
            items.append(("iterm", decoder.getITerm()))
        elif opcode == Decoder.BTERM:
            items.append(("bterm", decoder.getBTerm()))
        else:
            raise open_nets.CheckError(f"net {net.getName()}: wire opcode {opcode} is not known")
    return paths


def write_paths(net, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for path in paths:
        if path["rule"] is None:
            encoder.newPath(path["layer"], path["type"])
        else:
            encoder.newPath(path["layer"], path["type"], path["rule"])
        for kind, *values in path["items"]:
            if kind == "point":
                encoder.addPoint(*values)
            elif kind == "point_ext":
                encoder.addPoint(*values)
            elif kind == "tech_via":
                encoder.addTechVia(*values)
            elif kind == "via":
                encoder.addVia(*values)
            elif kind == "rect":
                encoder.addRect(*values)
            elif kind == "iterm":
                encoder.addITerm(*values)
            else:
                encoder.addBTerm(*values)
    encoder.end()


def length(path):
    points = [values[1:3] for values in path["items"] if values[0] in ("point", "point_ext")]
    return sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))


def cut(block, name):
    """Rebuilds the net's wire without its longest wire segment and returns that path's text."""
    net = block.findNet(name)
    if net is None:
        raise open_nets.CheckError(f"no net {name}")
    geometry = open_nets.Geometry()
    if len(open_nets.pieces(open_nets.pins(net), geometry.wire(net))) != 1:
        raise open_nets.CheckError(f"net {name} is open before the cut")
    before = collections.Counter(tuple(shape) for shape in geometry.wire(net))

    paths = read_paths(net)
    longest = max(range(len(paths)), key=lambda index: length(paths[index]))
    if length(paths[longest]) == 0:
        raise open_nets.CheckError(f"net {name} has no wire segment to cut")
    removed = paths.pop(longest)
    write_paths(net, paths)

    # The rebuilt wire must hold every shape but the cut segment
    after = collections.Counter(tuple(shape) for shape in geometry.wire(net))
    kinds = [values[0] for values in removed["items"]]
    expected = max(0, kinds.count("point") + kinds.count("point_ext") - 1) + len(
        [kind for kind in kinds if kind in ("tech_via", "via", "rect")])
    if after - before or sum((before - after).values()) != expected:
        raise open_nets.CheckError(f"net {name}: the rebuilt wire lost or gained other shapes")
    points = [f"({values[1]} {values[2]})" for values in removed["items"] if values[0].startswith("point")]
    return f"{removed['layer'].getName()} {' '.join(points)}"


def main():
    parser = argparse.ArgumentParser(description="The open-net check must find a net whose wire was cut.")
    parser.add_argument("odb", help="routed database in which no net is open")
    parser.add_argument("net", help="signal net to cut, routed without branches")
    arguments = parser.parse_args()

    block = open_nets.load(arguments.odb)
    removed = cut(block, arguments.net)
    print(f"open_nets_fault: net {arguments.net} lost its segment on {removed}")

    result = open_nets.check_block(block)
    found = [name for name, _ in result.opens]
    for name, groups in result.opens:
        print(f"open_nets_fault: found {name} in {len(groups)} pieces: "
              + " | ".join(" ".join(names) for names in groups))
    if found != [arguments.net]:
        print(f"open_nets_fault: FAIL the check found {found or 'no open net'}, not {arguments.net} alone")
        sys.exit(1)
    print(f"open_nets_fault: PASS the check found {arguments.net} alone open, of {result.judged} nets judged")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"open_nets_fault: ERROR {error}")
        sys.exit(2)
