"""Placed rqt_lane against its floorplan, scan and layer targets."""

import pathlib
import re
import sys

import odb

ASPECT = 1.5
UTILIZATION = (0.50, 0.54)
FLUSH = 0.05
CHANNEL = 10.0
CHAIN_COUNT = 8
CONFIG_CHAIN = 7
ASYNC_RESETS = ("rst_n", "cfg_rst_n")
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

# Edge that each macro is flush with, and the side its pins face
MACROS = {
    "u_rb0": ({"north", "west"}, "east"),
    "u_rb1": ({"south", "west"}, "east"),
    "u_tb0": ({"north"}, "east"),
    "u_tb1": ({"south"}, "east"),
    "u_ls0": ({"north", "east"}, "west"),
    "u_ls1": ({"north"}, "west"),
    "u_ls2": ({"south", "east"}, "west"),
    "u_ls3": ({"south"}, "west"),
    "u_drs": ({"north"}, "west"),
}

PIN_SIDES = [
    (r"res_.*", "west"),
    (r"(lvl|dec)_.*", "east"),
    (r"cfg_.*|clk|rst_n|scan_.*", "south"),
]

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


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def check_outline(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    for name, (left, bottom, right, top) in (("die", die), ("core", core)):
        ratio = (right - left) / (top - bottom)
        check(f"outline/{name}", abs(ratio / ASPECT - 1) < 0.005 and right - left > top - bottom,
              f"{right - left:.3f} x {top - bottom:.3f} um, {ratio:.4f} wide to tall")
    return die, core


def check_utilization(floorplan):
    cells = srams = 0.0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        area = microns(floorplan, master.getWidth()) * microns(floorplan, master.getHeight())
        if master.isBlock():
            srams += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP") and not master.getName().startswith("TAPCELL"):
            cells += area
    left, bottom, right, top = box_um(floorplan, floorplan.getCoreArea())
    utilization = (cells + srams) / ((right - left) * (top - bottom))
    check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{utilization:.1%} at the floorplan ({cells:.0f} um2 of cells and {srams:.0f} um2 of SRAM)")


def macro_roles(block):
    roles = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found = [role for role in MACROS if re.search(rf"(^|[./]){role}[./]", inst.getName())]
            check(f"macros/{inst.getName()}/role", len(found) == 1, f"roles {found}")
            if len(found) == 1:
                roles[found[0]] = inst
    check("macros/count", sorted(roles) == sorted(MACROS), f"{len(roles)} of {len(MACROS)} roles taken")
    return roles


def pin_side(block, inst):
    """The side of the macro on which its signal pins lie, after orientation."""
    left, bottom, right, top = box_um(block, inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        xs += [microns(block, (shape.xMin() + shape.xMax()) / 2) for _, shape in iterm.getGeometries()]
    middle = sum(xs) / len(xs)
    return "west" if middle < (left + right) / 2 else "east"


def check_macros(block, core, roles):
    core_left, core_bottom, core_right, core_top = core
    halo = None
    boxes = {role: box_um(block, inst.getBBox()) for role, inst in roles.items()}
    for role, inst in roles.items():
        left, bottom, right, top = boxes[role]
        gaps = {"north": core_top - top, "south": bottom - core_bottom,
                "west": left - core_left, "east": core_right - right}
        edges, facing = MACROS[role]
        flush = {edge for edge, gap in gaps.items() if abs(gap) <= FLUSH}
        check(f"macros/{role}/flush", edges <= flush, f"flush with {sorted(flush) or 'no edge'}, wanted {sorted(edges)}")
        side = pin_side(block, inst)
        check(f"macros/{role}/pins", side == facing and side not in flush,
              f"pins face {side} ({inst.getOrient()}), wanted {facing}, toward the logic")

        # Channel ahead of the pin side
        reach = (right, right + CHANNEL) if side == "east" else (left - CHANNEL, left)
        crowding = [other for other, (other_left, other_bottom, other_right, other_top) in boxes.items()
                    if other != role and other_left < reach[1] and other_right > reach[0]
                    and other_bottom < top and other_top > bottom]
        check(f"macros/{role}/channel", not crowding, f"{CHANNEL:g} um ahead of the pins, crowded by {crowding or 'none'}")

        # Keep-out: no row within the halo
        for row in block.getRows():
            row_left, row_bottom, row_right, row_top = box_um(block, row.getBBox())
            if row_left < right and row_right > left and row_bottom < top and row_top > bottom:
                check(f"macros/{role}/keepout", False, f"row {row.getName()} runs under the macro")
                break
        else:
            nearest = min([abs(value) for row in block.getRows() for value in
                           keepout_gaps(box_um(block, row.getBBox()), boxes[role])] or [float("inf")])
            halo = nearest if halo is None else min(halo, nearest)
    if halo is not None:
        check("macros/keepout", halo >= 1.0, f"rows keep at least {halo:.2f} um from every macro")


def keepout_gaps(row, macro):
    """Distances from a row to a macro that it sits beside, along the axis where they meet."""
    row_left, row_bottom, row_right, row_top = row
    left, bottom, right, top = macro
    gaps = []
    if row_bottom < top and row_top > bottom:
        if row_right <= left:
            gaps.append(left - row_right)
        if row_left >= right:
            gaps.append(row_left - right)
    if row_left < right and row_right > left:
        if row_top <= bottom:
            gaps.append(bottom - row_top)
        if row_bottom >= top:
            gaps.append(row_bottom - top)
    return gaps


def check_pins(block, die, boxes):
    die_left, die_bottom, die_right, die_top = die
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins or wanted is None:
            wrong.append(f"{name} (unplaced or no side)")
            continue
        left, bottom, right, top = box_um(block, pins[0].getBBox())
        sides = {"west": left - die_left, "east": die_right - right, "south": bottom - die_bottom, "north": die_top - top}
        side = min(sides, key=sides.get)
        if side != wanted:
            wrong.append(f"{name} on {side}")
    check("pins/sides", not wrong, f"{', '.join(wrong[:5]) or 'every pin on its side'}")

    clock = block.findBTerm("clk").getBPins()[0].getBBox()
    offset = microns(block, (clock.xMin() + clock.xMax()) / 2) - (die_left + die_right) / 2
    check("pins/clk", abs(offset) <= 1.0, f"{offset:+.2f} um from the middle of the south edge")

    # Residual pins between the residual buffers, level and decision pins between the stores
    for pattern, low_role, high_role in ((r"res_.*", "u_rb1", "u_rb0"), (r"(lvl|dec)_.*", "u_ls2", "u_ls0")):
        low, high = boxes[low_role][3], boxes[high_role][1]
        outside = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())
                   and not low <= microns(block, bterm.getBPins()[0].getBBox().yMin()) <= high]
        check(f"pins/between/{low_role}-{high_role}", not outside, f"{len(outside)} pins outside {low:.1f} to {high:.1f} um")


def flop_clock(iterm):
    """The input port at the root of a clock pin."""
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            inputs = [item for item in inst.getITerms() if item.isInputSignal()]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
    return None


def samples_other_clock(flop, clocks):
    """Whether a flip-flop's data input comes from another clock's register or a reset pin."""
    own = clocks.get(flop.getName())
    frontier = [flop.findITerm("D").getNet()]
    for _ in range(4):
        following = []
        for net in frontier:
            if net is None:
                continue
            if any(bterm.getName() in ASYNC_RESETS for bterm in net.getBTerms()):
                return True
            for driver in (item for item in net.getITerms() if item.isOutputSignal()):
                inst = driver.getInst()
                if inst.getName() in clocks:
                    if clocks[inst.getName()] != own:
                        return True
                elif not inst.getMaster().isSequential():
                    following += [item.getNet() for item in inst.getITerms() if item.isInputSignal()]
        frontier = following
    return False


def functional_loads(net):
    """Loads of a net, leaving out scan inputs and buffers toward a scan output."""
    loads = []
    for item in net.getITerms():
        if not item.isInputSignal() or item.getMTerm().getName() == "SI":
            continue
        inst = item.getInst()
        outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
        if inst.getMaster().getName().startswith("BUF") and outputs and outputs[0] is not None \
                and any(bterm.getName().startswith("scan_out") for bterm in outputs[0].getBTerms()):
            continue
        loads.append(item)
    return loads


def first_stage(flop, clocks):
    """A synchronizer's first stage: it samples another clock and feeds one flip-flop alone."""
    if not samples_other_clock(flop, clocks):
        return False
    net = flop.findITerm("QN").getNet()
    for _ in range(4):
        if net is None or any(not bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
            return False
        loads = functional_loads(net)
        if len(loads) != 1:
            return False
        inst = loads[0].getInst()
        if inst.getName() in clocks:
            return loads[0].getMTerm().getName() == "D"
        outputs = [item for item in inst.getITerms() if item.isOutputSignal()]
        if inst.getMaster().isSequential() or len(outputs) != 1:
            return False
        net = outputs[0].getNet()
    return False


def unused_spare(inst):
    return re.match(r"^spare_\d+_dff_\d+$", inst.getName()) and inst.findITerm("QN").getNet() is None


def check_scan(block):
    # A spare flip-flop whose QN drives nothing is not in use and belongs to no chain
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF") and not unused_spare(inst)]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check("scan/flops", flops and not plain, f"{len(flops)} scan flip-flops, {len(plain)} without scan")
    clocks = {flop.getName(): flop_clock(flop.findITerm("CLK")) for flop in flops}
    by_si = {}
    for flop in flops:
        net = flop.findITerm("SI").getNet()
        if net is not None:
            by_si.setdefault(net.getName(), []).append(flop)

    on_chain = set()
    for chain in range(CHAIN_COUNT):
        start, end = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            check(f"scan/chain{chain}", False, "no scan_in or scan_out port")
            continue
        members, net = [], start.getNet()
        buffered = [item.getInst() for item in net.getITerms() if item.isInputSignal()]
        while True:
            loads = by_si.get(net.getName(), [])
            if not loads and len(buffered) == 1 and not buffered[0].getMaster().getName().startswith("SDF"):
                net = next(item.getNet() for item in buffered[0].getITerms() if item.isOutputSignal())
                buffered = []
                continue
            if len(loads) != 1 or loads[0].getName() in on_chain:
                break
            members.append(loads[0])
            on_chain.add(loads[0].getName())
            net = loads[0].findITerm("QN").getNet()
        reaches = members and reaches_port(members[-1], end)
        domains = {clocks[flop.getName()] for flop in members}
        check(f"scan/chain{chain}", bool(reaches) and len(domains) == 1,
              f"{len(members)} flip-flops on {sorted(map(str, domains))}, "
              f"{'reaches' if reaches else 'does not reach'} scan_out[{chain}]")
        if members:
            check(f"scan/chain{chain}/end", not first_stage(members[-1], clocks),
                  f"ends on {members[-1].getName()}")
            config = domains == {"cfg_clk"}
            check(f"scan/chain{chain}/clock", config == (chain == CONFIG_CHAIN),
                  f"{'configuration' if config else 'core'} clock")

    missing = [flop.getName() for flop in flops if flop.getName() not in on_chain]
    check("scan/coverage", not missing, f"{len(missing)} scan flip-flops on no chain {missing[:3]}")


def reaches_port(flop, port):
    """Whether the last flip-flop's output reaches the port, through buffers at most."""
    net = flop.findITerm("QN").getNet()
    for _ in range(8):
        if net is None:
            return False
        if port.getNet() is not None and port.getNet().getName() == net.getName():
            return True
        buffers = [item.getInst() for item in net.getITerms()
                   if item.isInputSignal() and item.getInst().getMaster().getName().startswith("BUF")]
        if not buffers:
            return False
        net = next(item.getNet() for item in buffers[0].getITerms() if item.isOutputSignal())
    return False


def config_text(config):
    # A block's configuration includes the released one beside it, and its own settings come last
    text = config.read_text()
    included = re.findall(r"^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", text, re.MULTILINE)
    return "".join(config_text(config.parent / name) for name in included) + text


def check_layers(block, config):
    settings = re.findall(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config_text(config), re.MULTILINE)
    setting = settings[-1] if settings else None
    check("layers/setting", setting == SIGNAL_TOP, f"MAX_ROUTING_LAYER = {setting or 'unset'}, wanted {SIGNAL_TOP}")

    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if layer_number(box.getTechLayer().getName()) > layer_number(SIGNAL_TOP)]
    check("layers/signal_pins", not high, f"{len(high)} signal pins above {SIGNAL_TOP}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps = {}
        for wire in net.getSWires() if net else []:
            for box in wire.getWires():
                if not box.isVia():
                    layer = box.getTechLayer().getName()
                    length = microns(block, max(box.getDX(), box.getDY()))
                    straps[layer] = max(straps.get(layer, 0.0), length)
        between = sorted(layer for layer, length in straps.items() if 2 < layer_number(layer) < 8 and length > 2.0)
        check(f"layers/{name}/mesh", all(layer in straps for layer in SUPPLY_LAYERS) and not between,
              f"straps on {sorted(straps)}, long supply wires on {between or 'no layer'} between the rails and the mesh")
        pins = {box.getTechLayer().getName() for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()}
        check(f"layers/{name}/pins", pins == {SUPPLY_PIN_LAYER}, f"supply pins on {sorted(pins)}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_floorplan.py PLACED_ODB CONFIG_MK")
    placed_path, config = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    floorplan_path = placed_path.with_name("2_floorplan.odb")

    floorplan = load(floorplan_path)
    check_utilization(floorplan)
    block = load(placed_path)
    die, core = check_outline(block)
    roles = macro_roles(block)
    check_macros(block, core, roles)
    boxes = {role: box_um(block, inst.getBBox()) for role, inst in roles.items()}
    check_pins(block, die, boxes)
    check_scan(block)
    check_layers(block, config)

    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check_floorplan could not run: {error!r}")
        sys.exit(1)
