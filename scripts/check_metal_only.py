"""A metal-only change of rqt_lane: the same cells in the same places, wiring changed on the ECO's nets alone.

Compares the final database of a metal-only ECO with its start database:

- cells: every instance, filler and spare included, by name, master, location, orientation and
  placement status; the counts of cells added, removed, resized and moved must all be 0;
- wiring: the routed shapes of every signal net (wires and vias) and of the supply nets' special
  wiring. Each signal net whose wiring changed must be one that the ECO listed for routing
  (7_eco_route.nets beside the final database), or have lost its wiring with fewer than two pins
  left; the supply nets' wiring must be unchanged;
- masks: the layers on which any shape changed, metal and cut (a via counts on its bottom metal,
  its cut and its top metal), with the count of shapes removed and added on each; with
  --top-layer, no shape may change on a layer above that metal (its via to the next metal
  included).

Prints every figure and fails (exit 1) on any difference that a metal-only change may not make.
Run with OpenROAD's Python (openroad -python).
"""

import argparse
import collections
import pathlib
import sys

import odb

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


def cells(block):
    found = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


def via_layers(via):
    names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
    names += [box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None]
    return sorted(set(names))


def net_shapes(net):
    """(layer, shape) of a net's routed wiring; a via is one shape on each of its layers."""
    shapes = set()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                if via is None:
                    raise RuntimeError(f"a via of {net.getName()} has no definition")
                for layer in via_layers(via):
                    shapes.add((layer, ("via", via.getName()) + key))
            else:
                shapes.add((box.getTechLayer().getName(), ("wire",) + key))
    return shapes


def special_shapes(net):
    shapes = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via is None:
                    raise RuntimeError(f"a special via of {net.getName()} has no definition")
                for layer in via_layers(via):
                    shapes.add((layer, ("via", via.getName()) + key))
            else:
                shapes.add((box.getTechLayer().getName(), ("wire",) + key))
    return shapes


def wiring(block):
    signal = {}
    supply = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            supply[net.getName()] = special_shapes(net)
        signal_shapes = net_shapes(net)
        if signal_shapes or net.getSigType() not in ("POWER", "GROUND"):
            signal[net.getName()] = signal_shapes
    return signal, supply


def pin_count(block, name):
    net = block.findNet(name)
    return 0 if net is None else len(net.getITerms()) + len(net.getBTerms())


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start", help="the ECO's start database")
    parser.add_argument("final", help="the ECO's final database")
    parser.add_argument("--top-layer", help="the highest layer whose mask may change, a metal such as M6")
    parser.add_argument("--nets", help="the ECO's list of routed nets (default: 7_eco_route.nets beside final)")
    args = parser.parse_args()

    start = load(args.start)
    final = load(args.final)

    before = cells(start)
    after = cells(final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1:] != after[name][1:])
    print(f"cells: {len(before)} at the start, {len(after)} at the end")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        check(f"cells_{label}", not names, f"{len(names)}" + (f" ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})" if names else ""))

    nets_path = pathlib.Path(args.nets) if args.nets else pathlib.Path(args.final).with_name("7_eco_route.nets")
    if not nets_path.is_file():
        raise RuntimeError(f"no list of the ECO's nets {nets_path}")
    listed = set(nets_path.read_text().split())
    if not listed:
        raise RuntimeError(f"{nets_path} lists no net")

    signal_before, supply_before = wiring(start)
    signal_after, supply_after = wiring(final)
    changed = sorted(name for name in set(signal_before) | set(signal_after)
                     if signal_before.get(name, set()) != signal_after.get(name, set()))
    unlisted = [name for name in changed if name not in listed
                and not (signal_after.get(name, set()) == set() and pin_count(final, name) < 2)]
    print(f"signal nets with changed wiring: {len(changed)} (listed for routing by the ECO: {len(listed)})")
    for name in changed:
        note = "" if name in listed else " (wiring removed, fewer than two pins left)"
        print(f"  rerouted {name}{note}")
    check("nets_rerouted", not unlisted, f"{len(changed)} nets, {len(unlisted)} of them not the ECO's"
          + (f" ({', '.join(unlisted[:5])})" if unlisted else ""))
    unrouted = sorted(name for name in listed if not signal_after.get(name))
    check("listed_nets_routed", not unrouted, f"{len(listed) - len(unrouted)} of {len(listed)} listed nets have wiring"
          + (f" ({', '.join(unrouted[:5])})" if unrouted else ""))
    supply_changed = sorted(name for name in set(supply_before) | set(supply_after)
                            if supply_before.get(name, set()) != supply_after.get(name, set()))
    check("supply_wiring", not supply_changed, f"{len(supply_changed)} supply nets changed"
          + (f" ({', '.join(supply_changed)})" if supply_changed else ""))

    removed_shapes = collections.Counter()
    added_shapes = collections.Counter()
    for name in changed:
        for layer, _ in signal_before.get(name, set()) - signal_after.get(name, set()):
            removed_shapes[layer] += 1
        for layer, _ in signal_after.get(name, set()) - signal_before.get(name, set()):
            added_shapes[layer] += 1
    for name in supply_changed:
        for layer, _ in supply_before.get(name, set()) - supply_after.get(name, set()):
            removed_shapes[layer] += 1
        for layer, _ in supply_after.get(name, set()) - supply_before.get(name, set()):
            added_shapes[layer] += 1
    order = {layer.getName(): index for index, layer in enumerate(final.getTech().getLayers())}
    masks = sorted(set(removed_shapes) | set(added_shapes), key=lambda layer: order.get(layer, len(order)))
    for layer in masks:
        print(f"mask {layer}: {removed_shapes[layer]} shapes removed, {added_shapes[layer]} added")
    print(f"masks changed: {len(masks)} ({' '.join(masks) if masks else 'none'})")
    if args.top_layer:
        if args.top_layer not in order:
            raise RuntimeError(f"no layer {args.top_layer} in the technology")
        above = [layer for layer in masks if order.get(layer, len(order)) > order[args.top_layer]]
        check("masks_top_layer", not above, f"{len(above)} masks above {args.top_layer} changed"
              + (f" ({' '.join(above)})" if above else ""))

    if failures:
        print(f"FAIL: {len(failures)} checks failed: {', '.join(failures)}")
        return 1
    print("PASS: a metal-only change")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
