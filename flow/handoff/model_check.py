"""Check of rqt_lane's timing models against the block, at one corner in one mode.

Compares the port timing of the block (OpenSTA on the final database with sign-off's parasitics)
with that of a top holding one instance of the model (the early view read for min analysis, the
late one for max), both measured by flow/handoff/check_ports.tcl at the same clock slews, input
slews and output loads. Each arc of the block must be bounded by the model's:

  clock to output, early   the model's earliest arrival is at most the block's
  clock to output, late    the model's latest arrival is at least the block's
  setup, hold              the model's margin is at least the block's
  insertion                the early view's min_clock_tree_path is at most the block's earliest
                           clock arrival at its sinks, the late view's max_clock_tree_path at
                           least its latest (read from the views' tables by this script, since
                           the top's timing does not use them)

An arc that either side lacks fails, as does a row that cannot be read. A port that has no arc in
the block and none in the model in this mode is listed by name. The values are printed in
thousandths of a picosecond, so a difference of one thousandth is taken as equal.

Every difference goes to the table given by --out; the worst of each interface and arc is
printed.
"""

import argparse
import collections
import pathlib
import re
import sys

RESOLUTION = 0.001
NAMED = {"clk": "clocks", "cfg_clk": "clocks", "rst_n": "resets", "cfg_rst_n": "resets"}
INTERFACES = (("residual", ("res_",)), ("level and decision", ("lvl_", "dec_")),
              ("register port", ("cfg_",)), ("scan", ("scan_",)))
ARCS = {("output", "min"): "clock to output, early", ("output", "max"): "clock to output, late",
        ("input", "setup"): "setup", ("input", "hold"): "hold",
        ("insertion", "min"): "insertion, early", ("insertion", "max"): "insertion, late"}
# Which side of the block the model must lie on: +1 at or above it, -1 at or below it
SIDES = {"clock to output, early": -1, "clock to output, late": 1, "setup": 1, "hold": 1,
         "insertion, early": -1, "insertion, late": 1}


class CheckError(Exception):
    pass


def interface(port):
    if port in NAMED:
        return NAMED[port]
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return "other"


def read_measured(path):
    """Rows by arc and point, and the ports that the session timed."""
    rows = {}
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# ports ") or not lines[1].startswith("clock_slew\t"):
        raise CheckError(f"{path.name}: no header")
    ports = lines[0].split()[2:]
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 11:
            raise CheckError(f"{path.name}: cannot read the line {line!r}")
        clock_slew, x, kind, port, clock, edge, side, value = fields[:8]
        try:
            # x is the load, the input slew, or the driving cell and its input's slew
            key = (kind, port, clock, edge, side, float(clock_slew), x)
            rows[key] = float(value)
        except ValueError:
            raise CheckError(f"{path.name}: cannot read the line {line!r}") from None
    return rows, ports


def clock_tree_tables(path):
    """{(clock, timing_type, edge): (axis, values)} from a view's clock tree path arcs."""
    text = path.read_text()
    tables = {}
    for pin in re.finditer(r'pin\("(clk|cfg_clk)"\) \{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind or not kind.group(1).endswith("clock_tree_path"):
                continue
            for edge in ("rise", "fall"):
                table = re.search(rf"cell_{edge}\((\w+)\) \{{(.*?)\}}", body, re.S)
                if not table:
                    raise CheckError(f"{path.name}: {pin.group(1)} {kind.group(1)} has no cell_{edge}")
                values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", re.search(r'values\(([^)]*)\)', table.group(2)).group(1))]
                index = re.search(r'index_1\("([^"]*)"\)', table.group(2))
                axis = [float(v) for v in index.group(1).split(",")] if index else None
                tables[(pin.group(1), kind.group(1), edge)] = (axis, values)
    return tables


def evaluate(axis, values, x):
    if axis is None or len(values) == 1:
        return values[0]
    if len(axis) != len(values):
        raise CheckError("a clock tree path table whose index and values differ in length")
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            t = (x - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + t * (values[i + 1] - values[i])
    raise CheckError("empty table")


def compare(block_path, model_path, early_path, late_path, mode, corner, out_path):
    """Returns the printed lines and whether the check passed."""
    (block, ports), (model, model_ports) = read_measured(block_path), read_measured(model_path)
    if sorted(ports) != sorted(model_ports):
        raise CheckError(f"the top around the model has other ports than the block: "
                         f"{sorted(set(ports) ^ set(model_ports))[:5]}")
    # The insertion arcs of the model come from its views' tables
    tables = {"min": clock_tree_tables(early_path), "max": clock_tree_tables(late_path)}
    for key in [key for key in block if key[0] == "insertion"]:
        _, port, clock, edge, side, clock_slew, _ = key
        table = tables[side].get((port, f"{side}_clock_tree_path", edge))
        if table is not None:
            model[key] = evaluate(table[0], table[1], clock_slew)

    rows, failures = [], []
    for key in sorted(set(block) | set(model)):
        kind, port, clock, edge, side, clock_slew, x = key
        arc = ARCS[(kind, side)]
        if key not in block or key not in model:
            where = "the model" if key not in model else "the block"
            failures.append(f"{arc} of {port} at {clock}, {edge}, clock slew {clock_slew}, x {x}: none in {where}")
            rows.append((interface(port), arc, port, clock, edge, clock_slew, x, block.get(key), model.get(key), None))
            continue
        difference = model[key] - block[key]
        safe = SIDES[arc] * difference
        if safe < -RESOLUTION - 1e-9:
            failures.append(f"{arc} of {port} at {clock}, {edge}, clock slew {clock_slew:g} ps, "
                            f"{'load' if kind == 'output' else 'input slew'} {x}: model {model[key]:.3f} ps, "
                            f"block {block[key]:.3f} ps")
        rows.append((interface(port), arc, port, clock, edge, clock_slew, x, block[key], model[key], safe))

    with open(out_path, "w") as stream:
        stream.write("# model against block, mode %s, corner %s; margin = how far the model lies on the safe side (ps)\n"
                     % (mode, corner))
        stream.write("interface\tarc\tport\tclock\tedge\tclock_slew_ps\tload_ff_or_input_slew_ps\tblock_ps\tmodel_ps\tmargin_ps\n")
        for row in rows:
            stream.write("\t".join("-" if value is None else (f"{value:.3f}" if isinstance(value, float) else str(value))
                                   for value in row) + "\n")

    timed = {row[2] for row in rows}
    untimed = sorted(set(ports) - timed)
    lines = [f"model check {mode} {corner}: {len(rows)} arcs at {len({(r[5], r[6]) for r in rows})} points, "
             f"{len(timed)} ports with arcs"]
    if untimed:
        lines.append(f"model check {mode} {corner}: no arc in the block and none in the model: {' '.join(untimed)}")
    worst = {}
    for row in rows:
        if row[9] is None:
            continue
        key = (row[0], row[1])
        if key not in worst or row[9] < worst[key][9]:
            worst[key] = row
    lines.append(f"{'interface':<20}{'arc':<24}{'port':<16}{'clock slew':>11}{'load, input slew':>22}"
                 f"{'block ps':>10}{'model ps':>10}{'margin ps':>10}")
    for (name, arc), row in sorted(worst.items()):
        lines.append(f"{name:<20}{arc:<24}{row[2]:<16}{row[5]:>11g}{row[6]:>22}{row[7]:>10.3f}{row[8]:>10.3f}{row[9]:>10.3f}")
    for failure in failures[:20]:
        lines.append(f"model check {mode} {corner}: miss: {failure}")
    if len(failures) > 20:
        lines.append(f"model check {mode} {corner}: {len(failures) - 20} more misses in {out_path.name}")
    verdict = "PASS" if not failures else f"FAIL ({len(failures)} misses)"
    lines.append(f"model check {mode} {corner}: {verdict}")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", type=pathlib.Path, required=True, help="rows of check_ports.tcl on the block")
    parser.add_argument("--model", type=pathlib.Path, required=True, help="rows of check_ports.tcl on the top")
    parser.add_argument("--early", type=pathlib.Path, required=True)
    parser.add_argument("--late", type=pathlib.Path, required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    try:
        lines, passed = compare(arguments.block, arguments.model, arguments.early, arguments.late,
                                arguments.mode, arguments.corner, arguments.out)
    except (CheckError, OSError) as error:
        print(f"model check: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
