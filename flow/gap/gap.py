"""Setup gap of a routed or placed rqt_lane to a clock period, by class of path."""

import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
# The hand-off's folder belongs to the hand-off, so no bytecode is left in it.
sys.dont_write_bytecode = True
sys.path.insert(0, str(PROJECT / "flow" / "handoff"))
from handoff import liberty_lists  # noqa: E402

COLUMNS = ("endpoint startpoint end_cell end_ref start_cell start_ref end_gate start_gate start_clock end_clock "
           "slack_ps arrival_ps required_ps launch_clock_ps capture_clock_ps first_arrival_ps depth cell_ps wire_ps "
           "start_x start_y end_x end_y distance_um largest_hop_um hop_from hop_to").split()
NUMBERS = ("slack_ps", "arrival_ps", "required_ps", "first_arrival_ps", "cell_ps", "wire_ps", "start_x", "start_y",
           "end_x", "end_y", "distance_um", "largest_hop_um")

# Kinds in order of precedence: a path takes the first that matches
KINDS = (
    ("port", "port paths"),
    ("sram_read", "SRAM reads"),
    ("sram_write", "SRAM writes"),
    ("gate_enable", "clock-gate enables"),
    ("scan", "scan chain links"),
    ("accumulator", "one-cycle accumulators"),
    ("multiplier", "multiplier groups and operands"),
    ("logic", "other register paths"),
)
KIND_NAMES = dict(KINDS)

# The distortion accumulator of rqt_quant and the running sum, flag and maximum of rqt_rate, each
# closed in one cycle
ACCUMULATORS = re.compile(r"^u_quant\.dist_value\[|^u_rate\.(sum_2|position_2)\[|^u_rate\.nonzero_2\$")
# Instances of rqt_xform_group
MULTIPLIER_GROUPS = re.compile(r"^u_xform\.(u_group_[a-z]|g_row_group\[\d+\]\.u_group)$")
SRAM_WRAPPERS = re.compile(r"^u_(rb|tb|ls)\d$|^u_drs$")
RESET_PORTS = ("rst_n", "cfg_rst_n")
# A unit with groups of its own
SPLIT_UNITS = ("u_xform", "u_quant")


class GapError(Exception):
    pass


def read_paths(path):
    """Rows of one session's path file, one per endpoint (its worst path), and the timer's totals."""
    if not path.is_file():
        raise GapError(f"missing path file {path}")
    totals, rows, header = {}, {}, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                fields = line[2:].split(" ", 1)
                totals[fields[0]] = fields[1] if len(fields) > 1 else ""
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise GapError(f"{path}:{number}: unexpected header")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise GapError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
                row["depth"] = int(row["depth"])
            except ValueError:
                raise GapError(f"{path}:{number}: a number does not parse")
            # An endpoint in two path groups keeps its worse path
            known = rows.get(row["endpoint"])
            if known is None or row["slack_ps"] < known["slack_ps"]:
                rows[row["endpoint"]] = row
    if header is None:
        raise GapError(f"{path}: no header, the session stopped early")
    for key in ("propagated_clocks", "clock_period_ps", "worst_slack_ps", "total_negative_slack_ps", "failing_endpoints"):
        if key not in totals:
            raise GapError(f"{path}: no {key} line")
    for row in rows.values():
        classify(row)
    return totals, rows


def unit_of_name(name):
    parts = name.replace("\\", "").split(".")
    scopes = []
    for part in parts[:-1]:
        if not part.startswith(("u_", "g_")):
            break
        scopes.append(part)
    if not scopes:
        return None
    unit = scopes[0]
    if unit in SPLIT_UNITS and len(scopes) > 1:
        group = scopes[1]
        if group.startswith("g_") and len(scopes) > 2:
            group += "." + scopes[2]
        if not group.startswith("u_icg") and not SRAM_WRAPPERS.match(group):
            unit += "." + group
    return unit


def port_unit(name):
    if name in RESET_PORTS:
        return f"port {name}"
    return f"port {name.split('_')[0]}_*"


def unit_of(cell, ref, gate):
    """The RTL unit of a start or end cell. A register that synthesis left without its RTL name
    takes the unit of the clock gate in front of it."""
    if ref == "port":
        return port_unit(cell)
    unit = unit_of_name(cell)
    if unit is None and gate != "-":
        unit = unit_of_name(gate)
    return unit or "unnamed"


def register_of(cell):
    """The RTL register of a flip-flop instance, without its bit and cell suffix."""
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", cell.replace("\\", "").split(".")[-1])


def classify(row):
    row["launch_unit"] = unit_of(row["start_cell"], row["start_ref"], row["start_gate"])
    row["capture_unit"] = unit_of(row["end_cell"], row["end_ref"], row["end_gate"])
    if row["start_ref"] == "port" or row["end_ref"] == "port":
        kind = "port"
    elif row["start_ref"].startswith("fakeram"):
        kind = "sram_read"
    elif row["end_ref"].startswith("fakeram"):
        kind = "sram_write"
    elif row["end_ref"].startswith("ICG") and row["endpoint"].endswith("/ENA"):
        kind = "gate_enable"
    elif row["endpoint"].endswith("/SI"):
        kind = "scan"
    elif ACCUMULATORS.match(row["end_cell"]):
        kind = "accumulator"
    elif MULTIPLIER_GROUPS.match(row["capture_unit"]) or (MULTIPLIER_GROUPS.match(row["launch_unit"])
                                                            and register_of(row["start_cell"]) == "pair"):
        kind = "multiplier"
    else:
        kind = "logic"
    row["kind"] = kind
    row["class"] = (kind, row["launch_unit"], row["capture_unit"])


def check_totals(path, totals, rows):
    """The rows must add up to the timer's own worst slack, total and count."""
    if not rows:
        raise GapError(f"{path}: no constrained endpoint")
    failing = [row for row in rows.values() if row["slack_ps"] < 0]
    worst = min(row["slack_ps"] for row in rows.values())
    total = sum(row["slack_ps"] for row in failing)
    if abs(worst - float(totals["worst_slack_ps"])) > 0.02:
        raise GapError(f"{path}: worst slack {worst:.2f} ps of the rows against the timer's {totals['worst_slack_ps']}")
    if abs(total - float(totals["total_negative_slack_ps"])) > 0.01 * len(failing) + 0.05:
        raise GapError(f"{path}: total negative slack {total:.2f} ps of the rows against the timer's "
                       f"{totals['total_negative_slack_ps']}")
    if len(failing) != int(totals["failing_endpoints"]):
        raise GapError(f"{path}: {len(failing)} failing endpoints in the rows against the timer's "
                       f"{totals['failing_endpoints']}")


def by_class(rows, key):
    classes = collections.defaultdict(list)
    for row in rows.values():
        classes[key(row)].append(row)
    for members in classes.values():
        members.sort(key=lambda row: row["slack_ps"])
    return classes


def select(arguments):
    """Endpoints for the path reports: the worst of each kind, and the worst failing paths of each class."""
    _, rows = read_paths(pathlib.Path(arguments.paths))
    chosen = []
    for kind, members in sorted(by_class(rows, lambda row: row["kind"]).items()):
        for rank, row in enumerate(members[:arguments.count], 1):
            chosen.append((f"kind {kind}", rank, row["endpoint"]))
    for key, members in sorted(by_class(rows, lambda row: row["class"]).items()):
        failing = [row for row in members if row["slack_ps"] < 0]
        for rank, row in enumerate(failing[:arguments.count], 1):
            chosen.append((f"class {' '.join(key)}", rank, row["endpoint"]))
    for label, rank, endpoint in chosen:
        print(f"{label}\t{rank}\t{endpoint}")
    return 0


def run(command, log, environment, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=PROJECT,
                                    env={**os.environ, **environment}, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise GapError(f"{log.name}: timed out after {timeout} s")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if result.returncode or errors:
        raise GapError(f"{log.name}: exit {result.returncode}, {errors[0] if errors else 'see the log'}")
    return text


def sessions(arguments, out):
    """One OpenROAD session for each constraint file, side by side."""
    platform = pathlib.Path(arguments.platform)
    libraries = liberty_lists(platform, out / "liberty")["SS"]
    constraints = [("grade", arguments.sdc)] + ([("reference", arguments.reference_sdc)] if arguments.reference_sdc else [])
    threads = max(1, arguments.threads // len(constraints))
    jobs = []
    for label, sdc in constraints:
        environment = {
            "GAP_LIBS": libraries, "GAP_ODB": str(arguments.odb), "GAP_PARASITICS": str(arguments.parasitics),
            "GAP_SDC": str(sdc), "GAP_STAGE": str(PROJECT / "flow" / "stage.tcl"), "PLATFORM_DIR": str(platform),
            "GAP_PATHS": str(out / f"paths_{label}.tsv"), "GAP_REPORTS": str(out / f"paths_{label}.rpt"),
            "GAP_PYTHON": sys.executable, "GAP_SCRIPT": str(HERE / "gap.py"),
            "GAP_REPORT_COUNT": str(arguments.report_count),
        }
        command = [arguments.openroad, "-no_splash", "-no_init", "-exit", "-threads", str(threads), str(HERE / "gap.tcl")]
        jobs.append((command, out / f"gap_{label}.log", environment, arguments.timeout))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = [pool.submit(run, *job) for job in jobs]
        failures = []
        for future in futures:
            try:
                future.result()
            except GapError as error:
                failures.append(str(error))
    if failures:
        raise GapError("; ".join(failures))
    return [label for label, _ in constraints]


def ps(value):
    return "" if value is None else f"{value:+.1f}"


def start_register(row):
    if row["start_ref"] == "port" or row["start_ref"].startswith("fakeram"):
        return row["start_cell"]
    if row["start_cell"].startswith("_"):
        return f"{row['launch_unit']} (unnamed)"
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", row["start_cell"].replace("\\", ""))


def stage_of(row):
    """Register stage of a multiplier group or accumulator path, for the stage table."""
    end = register_of(row["end_cell"])
    if row["kind"] == "accumulator":
        return f"{row['capture_unit']}.{end}"
    if not MULTIPLIER_GROUPS.match(row["capture_unit"]):
        return f"pair sums to {end}"
    return {"coef_q": "coefficient operands", "data_q": "data operands (broadcast)", "product": "products",
            "pair": "pair sums"}.get(end, "group enables and job flags")


def summary_row(label, members, reference_worst, with_endpoints=True):
    bad = [row for row in members if row["slack_ps"] < 0]
    cells = [label] + ([str(len(members))] if with_endpoints else [])
    cells += [str(len(bad)), ps(members[0]["slack_ps"]), f"{sum(row['slack_ps'] for row in bad):.1f}"]
    if reference_worst is not False:
        cells.append(ps(reference_worst))
    return "| " + " | ".join(cells) + " |"


def table(out, arguments, labels):
    results = {}
    for label in labels:
        path = out / f"paths_{label}.tsv"
        totals, rows = read_paths(path)
        check_totals(path, totals, rows)
        results[label] = (totals, rows)
    grade_totals, grade = results["grade"]
    reference = results["reference"][1] if "reference" in results else None
    period = float(grade_totals["clock_period_ps"])

    def reference_worst(key, value):
        if reference is None:
            return False
        slacks = [row["slack_ps"] for row in reference.values() if key(row) == value]
        return min(slacks) if slacks else None

    def header(first, with_endpoints=True):
        cells = first + (["Endpoints"] if with_endpoints else []) + ["Failing", f"WNS at {period:g}", f"TNS at {period:g}"]
        if reference is not None:
            cells.append(f"WNS at {float(results['reference'][0]['clock_period_ps']):g}")
        return ["| " + " | ".join(cells) + " |", "|" + "---|" * len(cells)]

    lines = [f"# Setup gap at {period:g} ps", ""]
    lines += [f"Database `{arguments.odb}`, parasitics `{arguments.parasitics}`, constraints `{arguments.sdc}`"
              + (f", reference constraints `{arguments.reference_sdc}`" if reference is not None else "")
              + f". Setup at SS with {'propagated' if grade_totals['propagated_clocks'] == '1' else 'ideal'} clocks "
              "and the constraints' derates and uncertainty. Each endpoint is counted once, by its worst path, and "
              "slacks are in ps. Written by flow/gap/gap.py.", ""]
    lines += ["| Period | Endpoints | Failing | WNS | TNS |", "|---|---|---|---|---|"]
    for label in labels:
        totals, rows = results[label]
        lines.append(f"| {float(totals['clock_period_ps']):g} | {len(rows)} | {totals['failing_endpoints']} | "
                     f"{float(totals['worst_slack_ps']):+.1f} | {float(totals['total_negative_slack_ps']):.1f} |")
    lines.append("")

    lines += ["## By kind", ""] + header(["Kind"])
    kinds = by_class(grade, lambda row: row["kind"])
    for kind, name in KINDS:
        if kind in kinds:
            lines.append(summary_row(name, kinds[kind], reference_worst(lambda row: row["kind"], kind)))
    lines.append("")

    lines += ["## Stages of the multiplier groups and accumulators", ""] + header(["Kind", "Stage"])
    stages = by_class({key: row for key, row in grade.items() if row["kind"] in ("multiplier", "accumulator")},
                      lambda row: (row["kind"], stage_of(row)))
    for key, members in sorted(stages.items(), key=lambda item: item[1][0]["slack_ps"]):
        worst = reference_worst(lambda row: (row["kind"], stage_of(row)) if row["kind"] == key[0] else None, key)
        lines.append(summary_row(f"{KIND_NAMES[key[0]]} | {key[1]}", members, worst))
    lines.append("")

    margin = arguments.margin
    lines += ["## By class", "", f"Classes whose worst slack is below {margin:+g} ps at {period:g} ps, worst first.", ""]
    lines += header(["Kind", "Launch unit", "Capture unit"])
    classes = by_class(grade, lambda row: row["class"])
    ordered = sorted(classes.items(), key=lambda item: item[1][0]["slack_ps"])
    shown = [(key, members) for key, members in ordered if members[0]["slack_ps"] < margin]
    for key, members in shown:
        lines.append(summary_row(f"{KIND_NAMES[key[0]]} | {key[1]} | {key[2]}", members,
                                 reference_worst(lambda row: row["class"], key)))
    lines += ["", f"{len(ordered) - len(shown)} further classes have at least {margin:+g} ps.", ""]

    lines += ["## Startpoints of failing paths", "",
              "Launching registers by RTL name (all bits together) with the most failing endpoints.", ""]
    lines += header(["Kind", "Launch register"], with_endpoints=False)
    starts = by_class({key: row for key, row in grade.items() if row["slack_ps"] < 0},
                      lambda row: (row["kind"], start_register(row)))
    busiest = sorted(starts.items(), key=lambda item: (-len(item[1]), item[1][0]["slack_ps"]))[:arguments.start_count]
    for key, members in busiest:
        worst = reference_worst(lambda row: (row["kind"], start_register(row)), key)
        lines.append(summary_row(f"{KIND_NAMES[key[0]]} | {key[1]}", members, worst, with_endpoints=False))
    lines += ["", f"{len(starts) - len(busiest)} further launch registers have failing paths.", ""]

    lines += ["## Worst paths of each failing class", "",
              "Depth counts the cells after the launching register or port. Cell delay includes the launching "
              "register's clock-to-output delay but not a port's input delay. Skew is the capture clock's arrival "
              "less the launch clock's, each with its derate and before reconvergence pessimism is removed. Distance is Manhattan between "
              "the start and end pins, and the largest hop is the longest single net on the path.", "",
              "| Class | Slack | Depth | Cell | Wire | Skew | Distance (um) | Largest hop (um) | Startpoint | Endpoint |",
              "|---|---|---|---|---|---|---|---|---|---|"]
    for key, members in ordered:
        for row in [row for row in members if row["slack_ps"] < 0][:arguments.report_count]:
            registered = row["launch_clock_ps"] != "-"
            cell_delay = row["cell_ps"] + (row["first_arrival_ps"] - float(row["launch_clock_ps"]) if registered else 0.0)
            skew = "-"
            if registered and row["capture_clock_ps"] != "-":
                skew = f"{float(row['capture_clock_ps']) - float(row['launch_clock_ps']):+.0f}"
            lines.append(f"| {KIND_NAMES[key[0]]}, {key[1]} to {key[2]} | {ps(row['slack_ps'])} | {row['depth']} | "
                         f"{cell_delay:.0f} | {row['wire_ps']:.0f} | {skew} | {row['distance_um']:.1f} | "
                         f"{row['largest_hop_um']:.1f} | `{row['startpoint']}` | `{row['endpoint']}` |")
    lines.append("")
    (out / "gap.md").write_text("\n".join(lines))
    print("\n".join(lines))


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "select":
        parser = argparse.ArgumentParser(prog="gap.py select")
        parser.add_argument("paths")
        parser.add_argument("--count", type=int, default=3)
        try:
            return select(parser.parse_args(sys.argv[2:]))
        except GapError as error:
            print(f"gap: FAIL, {error}", file=sys.stderr)
            return 1

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--parasitics", required=True,
                        help="SPEF of the database, or placement or global_routing to estimate the wires")
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="functional constraints of the grade")
    parser.add_argument("--reference-sdc", type=pathlib.Path, help="constraints to compare the classes against")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report-count", type=int, default=3)
    parser.add_argument("--start-count", type=int, default=15, help="launch registers to list")
    parser.add_argument("--margin", type=float, default=25.0, help="list classes below this slack (ps)")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--table-only", action="store_true", help="tabulate the path files already in --out")
    arguments = parser.parse_args()

    try:
        inputs = [arguments.odb, arguments.sdc] + ([arguments.reference_sdc] if arguments.reference_sdc else [])
        if arguments.parasitics not in ("placement", "global_routing"):
            inputs.append(pathlib.Path(arguments.parasitics))
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            raise GapError("missing input " + ", ".join(missing))
        arguments.out.mkdir(parents=True, exist_ok=True)
        if arguments.table_only:
            labels = ["grade"] + (["reference"] if arguments.reference_sdc else [])
        else:
            labels = sessions(arguments, arguments.out)
        table(arguments.out, arguments, labels)
    except GapError as error:
        print(f"gap: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
