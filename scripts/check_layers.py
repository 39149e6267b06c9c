"""Routing layers of routed rqt_lane: signal on M1 to M7, supply mesh and pins on M8 and M9."""

import argparse
import collections
import pathlib
import re
import sys

import odb

SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"
SUPPLY_TYPES = ("POWER", "GROUND")
STRAP_LENGTH = 2.0

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not pathlib.Path(path).is_file():
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database.getChip().getBlock()


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match[1]) if match else 0


def via_layers(via):
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def is_clock(net):
    return net.getSigType() == "CLOCK" or any(
        iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


class Usage:
    """Wire length, segments and vias per layer for one class of nets."""

    def __init__(self):
        self.length = collections.Counter()
        self.segments = collections.Counter()
        self.patches = collections.Counter()
        self.vias = collections.Counter()
        self.nets = 0

    def layers(self):
        used = set(self.segments) | set(self.patches)
        for bottom, top in self.vias:
            used |= {bottom, top}
        return used


def add_wire(usage, wire, decoder, microns):
    decoder.begin(wire)
    last = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            last = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point) != last:
                layer = decoder.getLayer().getName()
                usage.segments[layer] += 1
                usage.length[layer] += microns(abs(point[0] - last[0]) + abs(point[1] - last[1]))
            last = tuple(point)
        elif operation == odb.dbWireDecoder.TECH_VIA:
            usage.vias[via_layers(decoder.getTechVia())] += 1
        elif operation == odb.dbWireDecoder.VIA:
            usage.vias[via_layers(decoder.getVia())] += 1
        elif operation == odb.dbWireDecoder.RECT:
            usage.patches[decoder.getLayer().getName()] += 1


def add_special(usage, net, microns):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                usage.vias[via_layers(via)] += 1
            else:
                layer = box.getTechLayer().getName()
                usage.segments[layer] += 1
                usage.length[layer] += microns(max(box.getDX(), box.getDY()))


def print_usage(title, usage):
    print(f"{title}: {usage.nets:,} nets")
    print(f"  {'Layer':6} {'Segments':>10} {'Length (um)':>14} {'Patches':>8}")
    for layer in sorted(set(usage.segments) | set(usage.patches), key=level):
        print(f"  {layer:6} {usage.segments[layer]:10,} {usage.length[layer]:14,.1f} {usage.patches[layer]:8,}")
    print(f"  {'Via':10} {'Count':>10}")
    for (bottom, top), count in sorted(usage.vias.items(), key=lambda item: level(item[0][0])):
        print(f"  {bottom + '-' + top:10} {count:10,}")


def main():
    parser = argparse.ArgumentParser(description="Routing layers of signal, clock and supply nets.")
    parser.add_argument("odb", help="routed database (5_route.odb or 6_final.odb)")
    arguments = parser.parse_args()

    block = load(arguments.odb)
    units = block.getDbUnitsPerMicron()

    def microns(value):
        return value / units

    decoder = odb.dbWireDecoder()
    usage = {"signal": Usage(), "clock": Usage(), "supply": Usage()}
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            usage["supply"].nets += 1
            add_special(usage["supply"], net, microns)
            continue
        kind = "clock" if is_clock(net) else "signal"
        usage[kind].nets += 1
        wire = net.getWire()
        if wire is not None:
            add_wire(usage[kind], wire, decoder, microns)
        add_special(usage[kind], net, microns)
        terminals = len(net.getITerms()) + len(net.getBTerms())
        if wire is None and terminals > 1:
            unrouted.append(net.getName())

    for kind, title in (("signal", "Signal nets"), ("clock", "Clock nets"), ("supply", "Supply nets")):
        print_usage(title, usage[kind])
    print()

    routed = usage["signal"].nets + usage["clock"].nets - len(unrouted)
    if routed == 0 or not usage["signal"].segments:
        check("routed", False, "the database holds no detailed routing of signal nets, so no layer can be judged")
    else:
        check("routed", not unrouted,
              f"{len(unrouted):,} signal or clock nets with two or more terminals have no wires {unrouted[:3]}")

    for kind in ("signal", "clock"):
        used = sorted(usage[kind].layers(), key=level)
        high = [layer for layer in used if level(layer) > level(SIGNAL_TOP)]
        check(f"layers/{kind}", bool(used) and not high,
              f"wires and vias on {', '.join(used)}, {', '.join(high) or 'none'} above {SIGNAL_TOP}"
              if used else "no wires")

    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLY_TYPES
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if level(box.getTechLayer().getName()) > level(SIGNAL_TOP)]
    check("layers/signal_pins", not high_pins, f"{len(high_pins)} signal pin shapes above {SIGNAL_TOP} {high_pins[:3]}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or net.getSigType() not in SUPPLY_TYPES:
            check(f"supply/{name}", False, "no supply net of that name")
            continue
        # Via stacks leave short pads on every layer they pass, so only long wires count as straps
        straps = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and microns(max(box.getDX(), box.getDY())) > STRAP_LENGTH:
                    straps[box.getTechLayer().getName()] += 1
        check(f"supply/{name}/mesh", all(straps[layer] for layer in SUPPLY_LAYERS),
              ", ".join(f"{straps[layer]} straps on {layer}" for layer in SUPPLY_LAYERS)
              + f" (wires over {STRAP_LENGTH:g} um)")

        bterm = block.findBTerm(name)
        pins = collections.Counter(box.getTechLayer().getName() for pin in (bterm.getBPins() if bterm else [])
                                   for box in pin.getBoxes())
        check(f"supply/{name}/pins", bool(pins) and set(pins) == {SUPPLY_PIN_LAYER},
              f"block pin shapes {dict(pins) or 'none'}, wanted {SUPPLY_PIN_LAYER} only")

    print(f"check_layers: {len(failures)} failed" if failures else "check_layers: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check_layers could not run: {error!r}")
        sys.exit(1)
