"""Early and late timing models of rqt_lane at one corner in one mode, from its characterization.

Reads the rows that flow/handoff/characterize.tcl measured on the final database (port_timing.tcl
gives their meaning) with each input's capacitance, and the library that write_timing_model
wrote in the same session, which gives the units and the bus types. An input's capacitance is
that of the pins on the lane's net in the early view and with the net's wire in the late view;
an output's is 0, since its own net is inside its tables. Writes two Liberty views of the cell
rqt_lane:

  early  for min analysis: each output's clock-to-output arc is the earliest over all of its paths
  late   for max analysis: the latest

Both carry the same setup and hold arcs (setup from the latest data against the earliest capture
clock, hold from the earliest data against the latest) and the same clock tree path arcs (the
earliest and the latest insertion at the sinks). Every arc is a table: clock to output over the
clock's slew at its port and the output load, setup and hold over the clock's slew and the
input's slew, insertion over the clock's slew.

Clock to output is first held monotone in the load: a late table takes at each load the largest
value measured at that load or any smaller one, and an early table the smallest at that load or
any larger one. A driver's delay and slew grow with its load, but OpenSTA's can fall: on release
1.4's block the late clock to output of cfg_rdata[6] stayed at one value from 0.5 to 7 fF and
then dropped by 2.5 ps at 8 fF, and a table that follows such a step between its index points
lies below the block between them, which the midpoints and the guard below do not catch. Each view
says in its header by how much, at most, that moved a measured value. An early table gains less:
just after such a drop the block lies below the next measured point, by up to the arc's slope
over the distance to that point, and only the check of model against block, at its own points,
would show it.

The characterization also measured the midpoints between the tables' index points. Where linear
interpolation between index points falls on the unsafe side of a midpoint (below the block for a
late arc or a margin, above it for an early arc), the index points around it are moved out by the
difference, so that the table bounds every point that was measured. Each view says in its header
by how much, at most, that moved its values. Every value is then moved out by GUARD more, for the
bends of the block's timing between measured points.
"""

import argparse
import collections
import pathlib
import re
import sys

GENERATOR = "flow/handoff/liberty.py"
# Between the measured points the block's timing is not linear either: its cells' tables bend at
# their own index points, which the port nets' slews shift. Every table is moved out by this much
# more (ps), against at most 0.03 ps that the check found between measured points at SS before
# the guard was added.
GUARD = 0.25
# Supply ports: pg_type, and whether the pin sits at the nominal voltage
SUPPLIES = {"VDD": ("primary_power", True), "VSS": ("primary_ground", False)}


class LibertyError(Exception):
    pass


def read_rows(path):
    """Measured rows and the index points of each axis."""
    grids, rows = {}, []
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            words = line[2:].split()
            if words and words[0] in ("clock_slews", "data_slews", "loads"):
                grids[words[0]] = [float(word) for word in words[1:]]
            elif words and words[0] == "area_um2":
                grids["area"] = float(words[1])
            elif words and words[0] == "capacitance":
                grids.setdefault("capacitance", {})[words[1]] = (float(words[2]), float(words[3]))
            continue
        fields = line.split("\t")
        if fields[0] == "clock_slew":
            continue
        if len(fields) != 11:
            raise LibertyError(f"{path.name}: cannot read the line {line!r}")
        rows.append(fields)
    for axis in ("clock_slews", "data_slews", "loads", "area", "capacitance"):
        if axis not in grids:
            raise LibertyError(f"{path.name}: no {axis} line")
    return grids, rows


def read_skeleton(path):
    """Header lines, bus types and ports (in order, with bus, direction, capacitance, clock)."""
    text = path.read_text()
    header_end = text.index("  lu_table_template(")
    header = [line for line in text[:header_end].splitlines()[1:]
              if line.strip() and not line.strip().startswith("comment")]
    types = re.findall(r"(  type \(\"[^\"]+\"\) \{.*?\n  \})", text, re.S)
    ports, bus = [], None
    for line in text[text.index("  cell ("):].splitlines():
        stripped = line.strip()
        match = re.match(r'bus\("([^"]+)"\)', stripped)
        if match:
            bus = {"name": match.group(1), "type": None, "direction": None}
            continue
        if bus and bus["type"] is None and stripped.startswith("bus_type"):
            bus["type"] = stripped.split(":")[1].strip(" ;")
            continue
        if bus and bus["direction"] is None and stripped.startswith("direction"):
            bus["direction"] = stripped.split(":")[1].strip(" ;")
            continue
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            name = match.group(1)
            in_bus = bus if bus and name.startswith(bus["name"] + "[") else None
            if not in_bus:
                bus = None
            ports.append({"name": name, "bus": in_bus, "direction": None, "capacitance": None, "clock": False})
            continue
        if ports and ports[-1]["direction"] is None and stripped.startswith("direction"):
            ports[-1]["direction"] = stripped.split(":")[1].strip(" ;")
        elif ports and ports[-1]["capacitance"] is None and stripped.startswith("capacitance"):
            ports[-1]["capacitance"] = float(stripped.split(":")[1].strip(" ;"))
        elif ports and stripped.startswith("clock : true"):
            ports[-1]["clock"] = True
    for port in ports:
        if port["direction"] not in ("input", "output") or port["capacitance"] is None:
            raise LibertyError(f"{path.name}: no direction or capacitance for {port['name']}")
    return header, types, ports


def with_midpoints(values):
    points = set(values)
    points.update((a + b) / 2.0 for a, b in zip(values, values[1:]))
    return sorted(points)


def interpolate(axis, values, x):
    """Linear interpolation of values over axis at x, inside the axis."""
    for i in range(len(axis) - 1):
        if axis[i] <= x <= axis[i + 1]:
            t = (x - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + t * (values[i + 1] - values[i])
    raise LibertyError(f"{x} lies outside {axis}")


def monotone_in_load(measured, upper):
    """Measured clock-to-output points held monotone along the load, their second axis.

    upper (a late table): each value becomes the largest at its load or any smaller load of the
    same clock slew; otherwise (an early table) the smallest at its load or any larger one. Returns
    the new points and the largest change of a value."""
    held, changed = {}, 0.0
    for x1 in sorted({x1 for x1, _ in measured}):
        loads = sorted(x2 for y1, x2 in measured if y1 == x1)
        if not upper:
            loads.reverse()
        extreme = None
        for x2 in loads:
            value = measured[(x1, x2)]
            extreme = value if extreme is None else (max(extreme, value) if upper else min(extreme, value))
            held[(x1, x2)] = extreme
            changed = max(changed, abs(extreme - value))
    return held, changed


def bound_table(axis1, axis2, measured, upper, guard=GUARD):
    """Table over axis1 x axis2 (axis2 None for one axis) that bounds every measured point.

    measured maps (x1, x2) to a value at every point of the grids with midpoints. Returns the
    table (rows over axis1) and the largest move of an index point to bound the midpoints, which
    the guard comes on top of."""
    sign = 1.0 if upper else -1.0
    axes2 = axis2 if axis2 is not None else [None]
    try:
        table = [[measured[(x1, x2)] for x2 in axes2] for x1 in axis1]
    except KeyError as missing:
        raise LibertyError(f"no measurement at {missing}") from None
    fine1 = with_midpoints(axis1)
    fine2 = with_midpoints(axis2) if axis2 is not None else [None]
    cells1 = range(len(axis1) - 1)
    cells2 = range(len(axis2) - 1) if axis2 is not None else [None]
    excess = {}
    for i in cells1:
        for j in cells2:
            worst = 0.0
            for x1 in (x for x in fine1 if axis1[i] <= x <= axis1[i + 1]):
                if j is None:
                    predicted = interpolate(axis1, [row[0] for row in table], x1)
                    worst = max(worst, sign * (measured[(x1, None)] - predicted))
                    continue
                for x2 in (x for x in fine2 if axis2[j] <= x <= axis2[j + 1]):
                    column = [interpolate(axis2, row, x2) for row in table]
                    predicted = interpolate(axis1, column, x1)
                    if (x1, x2) not in measured:
                        raise LibertyError(f"no measurement at {(x1, x2)}")
                    worst = max(worst, sign * (measured[(x1, x2)] - predicted))
            excess[(i, j)] = worst
    moved = 0.0
    bounded = [row[:] for row in table]
    for a in range(len(axis1)):
        for b in range(len(axes2)):
            around = [excess[(i, j)] for (i, j) in excess
                      if i in (a - 1, a) and (j is None or j in (b - 1, b))]
            shift = max(around, default=0.0)
            bounded[a][b] = table[a][b] + sign * (shift + guard)
            moved = max(moved, shift)
    return bounded, moved


def table_text(name, template, axis1, axis2, rows, indent):
    pad = " " * indent
    lines = [f"{pad}{name}({template}) {{", f'{pad}  index_1("{", ".join(f"{x:.4f}" for x in axis1)}");']
    if axis2 is not None:
        lines.append(f'{pad}  index_2("{", ".join(f"{x:.4f}" for x in axis2)}");')
        body = ", \\\n".join(f'{pad}    "{", ".join(f"{value:.4f}" for value in row)}"' for row in rows)
        lines.append(f"{pad}  values( \\\n{body});")
    else:
        lines.append(f'{pad}  values("{", ".join(f"{row[0]:.4f}" for row in rows)}");')
    lines.append(f"{pad}}}")
    return lines


def build(grids, rows, mode, corner):
    """Arcs of both views: {port: [(kind, clock, {name: (axis1, axis2, early, late)})]}."""
    clock_slews, data_slews, loads = grids["clock_slews"], grids["data_slews"], grids["loads"]
    measured = collections.defaultdict(dict)
    for clock_slew, x, kind, port, clock, edge, side, value, slew, _pin, _cell in rows:
        key = (float(clock_slew), None if x == "-" else float(x))
        measured[(kind, port, clock, edge, side, "value")][key] = float(value)
        if kind == "output":
            measured[(kind, port, clock, edge, side, "slew")][key] = float(slew)
    arcs = collections.defaultdict(list)
    moves = collections.defaultdict(float)
    groups = sorted({key[:3] for key in measured})
    for kind, port, clock in groups:
        tables = {}
        if kind == "output":
            for edge in ("rise", "fall"):
                for quantity, name in (("value", f"cell_{edge}"), ("slew", f"{edge}_transition")):
                    points_early, held_early = monotone_in_load(measured[(kind, port, clock, edge, "min", quantity)], False)
                    points_late, held_late = monotone_in_load(measured[(kind, port, clock, edge, "max", quantity)], True)
                    early, moved_early = bound_table(clock_slews, loads, points_early, False)
                    late, moved_late = bound_table(clock_slews, loads, points_late, True)
                    tables[name] = ("clock_to_output", early, late)
                    for side, held in (("early", held_early), ("late", held_late)):
                        key = f"clock to output {quantity}, {side}, held monotone in the load"
                        moves[key] = max(moves[key], held)
                    moves[f"clock to output {quantity}, early"] = max(moves[f"clock to output {quantity}, early"], moved_early)
                    moves[f"clock to output {quantity}, late"] = max(moves[f"clock to output {quantity}, late"], moved_late)
            arcs[port].append(("rising_edge", clock, tables))
        elif kind == "input":
            for side in ("setup", "hold"):
                tables = {}
                for edge in ("rise", "fall"):
                    points = measured.get((kind, port, clock, edge, side, "value"))
                    if not points:
                        raise LibertyError(f"{port}: a {side} arc at {clock} for one edge only")
                    bounded, moved = bound_table(clock_slews, data_slews, points, True)
                    tables[f"{edge}_constraint"] = ("constraint", bounded, bounded)
                    moves[f"{side} margin"] = max(moves[f"{side} margin"], moved)
                arcs[port].append((f"{side}_rising", clock, tables))
        elif kind == "insertion":
            for side, timing_type in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
                tables = {}
                for edge in ("rise", "fall"):
                    bounded, moved = bound_table(clock_slews, None, measured[(kind, port, clock, edge, side, "value")], side == "max")
                    tables[f"cell_{edge}"] = ("insertion", bounded, bounded)
                    moves[f"insertion, {side}"] = max(moves[f"insertion, {side}"], moved)
                arcs[port].append((timing_type, clock, tables))
    return arcs, moves


def write_view(path, view, mode, corner, header, types, ports, arcs, moves, grids, source):
    clock_slews, data_slews, loads = grids["clock_slews"], grids["data_slews"], grids["loads"]
    analysis = "min" if view == "early" else "max"
    mode_text = {"func": "functional mode", "shift": "scan shift mode"}[mode]
    lines = [f"/* rqt_lane timing model, {mode_text}, corner {corner}, {view} view: read it for {analysis} analysis.",
             f"   Generated by {GENERATOR} from the characterization {source} (flow/handoff/characterize.tcl)",
             "   on the final database with sign-off's parasitics of this corner; do not edit.",
             "   Clock to output is the " + ("earliest" if view == "early" else "latest") + " over all paths of each output;",
             "   setup and hold are the lane's worst margins and are the same in both views.",
             "   Largest move of a measured value to hold clock to output monotone in the load, and of an index",
             "   point to bound the measured midpoints (ps): "
             + "; ".join(f"{name} {value:.2f}" for name, value in sorted(moves.items()))
             + f"; and every value {GUARD} ps more, for the bends between measured points. */",
             f"library (rqt_lane_{mode}_{corner}_{view}) {{"]
    lines += header
    lines += ["", "  lu_table_template(clock_to_output) {", "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;",
              f'    index_1("{", ".join(f"{x:.4f}" for x in clock_slews)}");',
              f'    index_2("{", ".join(f"{x:.4f}" for x in loads)}");', "  }",
              "  lu_table_template(constraint) {", "    variable_1 : related_pin_transition;",
              "    variable_2 : constrained_pin_transition;",
              f'    index_1("{", ".join(f"{x:.4f}" for x in clock_slews)}");',
              f'    index_2("{", ".join(f"{x:.4f}" for x in data_slews)}");', "  }",
              "  lu_table_template(insertion) {", "    variable_1 : input_net_transition;",
              f'    index_1("{", ".join(f"{x:.4f}" for x in clock_slews)}");', "  }"]
    voltage = next((line.split(":")[1].strip(" ;") for line in header if line.strip().startswith("nom_voltage")), None)
    if voltage is None:
        raise LibertyError("no nominal voltage in the skeleton's header")
    lines += [f"  voltage_map ({name}, {voltage if volts else '0.0'});" for name, (_, volts) in SUPPLIES.items()]
    lines += types
    lines += ['  cell ("rqt_lane") {', f"    area : {grids['area']:.3f};", "    is_macro_cell : true;",
              "    interface_timing : true;"]
    # The supply ports are power and ground pins
    supplies = [port for port in ports if port["name"] in SUPPLIES]
    if sorted(port["name"] for port in supplies) != sorted(SUPPLIES):
        raise LibertyError(f"the skeleton's supply ports are {[port['name'] for port in supplies]}")
    for name, (pg_type, volts) in SUPPLIES.items():
        lines.append(f'    pg_pin ("{name}") {{')
        lines += [f"      voltage_name : {name};", f"      pg_type : {pg_type};", "    }"]
    open_bus = None
    for port in [port for port in ports if port["name"] not in SUPPLIES]:
        if port["bus"] is not open_bus:
            if open_bus:
                lines.append("    }")
            open_bus = port["bus"]
            if open_bus:
                lines += [f'    bus("{open_bus["name"]}") {{', f"      bus_type : {open_bus['type']};",
                          f"      direction : {open_bus['direction']};"]
        indent = 6 if open_bus else 4
        pad = " " * indent
        lines += [f'{pad}pin("{port["name"]}") {{', f"{pad}  direction : {port['direction']};"]
        if port["clock"]:
            lines.append(f"{pad}  clock : true;")
        # An input's capacitance is that of the pins on the lane's net in the early view and with
        # the net's wire in the late one (characterize.tcl). An output's own net is inside its
        # clock-to-output tables, which run over the load outside the lane, and a reader adds an
        # output pin's capacitance to that load.
        if port["direction"] == "input":
            if port["name"] not in grids["capacitance"]:
                raise LibertyError(f"no capacitance of the input {port['name']}")
            capacitance = grids["capacitance"][port["name"]][0 if view == "early" else 1]
        else:
            capacitance = 0.0
        lines.append(f"{pad}  capacitance : {capacitance:.4f};")
        for timing_type, clock, tables in arcs.get(port["name"], []):
            lines.append(f"{pad}  timing() {{")
            if not timing_type.endswith("clock_tree_path"):
                lines.append(f'{pad}    related_pin : "{clock}";')
            else:
                lines.append(f"{pad}    timing_sense : positive_unate;")
            lines.append(f"{pad}    timing_type : {timing_type};")
            for name, (template, early, late) in tables.items():
                values = early if view == "early" else late
                axis2 = {"clock_to_output": loads, "constraint": data_slews, "insertion": None}[template]
                lines += table_text(name, template, clock_slews, axis2, values, indent + 4)
            lines.append(f"{pad}  }}")
        lines.append(f"{pad}}}")
    if open_bus:
        lines.append("    }")
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rows", type=pathlib.Path, required=True, help="characterization rows")
    parser.add_argument("--skeleton", type=pathlib.Path, required=True, help="write_timing_model's library")
    parser.add_argument("--mode", choices=("func", "shift"), required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the two views")
    arguments = parser.parse_args()
    try:
        grids, rows = read_rows(arguments.rows)
        header, types, ports = read_skeleton(arguments.skeleton)
        names = {port["name"] for port in ports}
        unknown = sorted({row[3] for row in rows if row[2] != "insertion"} - names)
        if unknown:
            raise LibertyError(f"measured ports that the skeleton lacks: {unknown[:5]}")
        arcs, moves = build(grids, rows, arguments.mode, arguments.corner)
        for view in ("early", "late"):
            path = arguments.out / f"rqt_lane_{arguments.mode}_{arguments.corner}_{view}.lib"
            write_view(path, view, arguments.mode, arguments.corner, header, types, ports, arcs, moves, grids,
                       arguments.rows.name)
    except LibertyError as error:
        print(f"liberty: FAIL {error}", file=sys.stderr)
        return 1
    print(f"liberty {arguments.mode} {arguments.corner}: {sum(len(value) for value in arcs.values())} arcs on "
          f"{len(arcs)} ports; largest moves (ps): " + "; ".join(f"{name} {value:.2f}" for name, value in sorted(moves.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
