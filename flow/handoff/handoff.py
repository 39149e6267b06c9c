"""Hand-off views of rqt_lane from the final database and its sign-off runs, each read back once."""

import argparse
import collections
import concurrent.futures
import gzip
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
sys.path.insert(0, str(HERE))
import liberty  # noqa: E402
import model_check  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
WORKLOADS = {"full": "rqt_lane", "quarter": "rqt_lane.power_quarter", "idle": "rqt_lane.power_idle"}
SRAMS = ("fakeram_256x64", "fakeram7_128x64")
SCAN_CORNERS = ("SS", "FF")
# The timing models' tables: clock slew at the clock port (ps), input slew (ps), output load (fF)
GRID = {"HANDOFF_CLOCK_SLEWS": "5 10 20 30 40 60 80 120", "HANDOFF_DATA_SLEWS": "5 10 20 40 80",
        "HANDOFF_LOADS": "0.5 1 2 4 6 8 10 12 16 24 32 48"}
# The check of model against block: loads across the integration notes' 2 to 10 fF, and clock and
# input slews, off the tables' index points and their midpoints where they lie inside the tables
CHECK_POINTS = {"HANDOFF_CLOCK_SLEWS": "12 33 55", "HANDOFF_DATA_SLEWS": "13 27", "HANDOFF_LOADS": "2 4 7.3 10",
                "HANDOFF_DRIVER": "BUFx4_ASAP7_75t_R"}


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, environment=None, timeout=3600):
    """Runs one tool session; a non-zero exit, an error line or a time-out fails it."""
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=PROJECT,
                                    env={**os.environ, **(environment or {})}, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise HandoffError(f"{log.name}: timed out after {timeout} s")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode or errors:
        raise HandoffError(f"{log.name}: exit {result.returncode}, {errors[0] if errors else 'see the log'}")
    return text


def in_parallel(jobs, sessions):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, *session) for session in sessions]
        failures = []
        for future in futures:
            try:
                future.result()
            except HandoffError as error:
                failures.append(str(error))
    if failures:
        raise HandoffError("; ".join(failures))


def check_inputs(final, signoff):
    needed = [final / "6_final.odb", final / "6_final.gds"]
    needed += [signoff / "rqt_lane" / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    needed += [signoff / "rqt_lane" / "timing" / mode / corner / "effective.sdc" for mode in MODES for corner in CORNERS]
    for run_name in WORKLOADS.values():
        needed += [signoff / run_name / "report.json", signoff / run_name / "activity" / "activity.tcl",
                   signoff / run_name / "activity" / "run.log", signoff / run_name / "power" / "instances.tsv"]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise HandoffError("missing input " + ", ".join(missing))

    # Each sign-off run must have judged this very database, or its parasitics and power belong
    # to another layout.
    database = sha256(final / "6_final.odb")
    for run_name in WORKLOADS.values():
        report = json.loads((signoff / run_name / "report.json").read_text())
        judged = {value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.odb")}
        if database not in judged:
            raise HandoffError(f"sign-off run {run_name} judged another database than {final / '6_final.odb'}")
    return database


def liberty_lists(platform, work):
    """Cell views of each corner as sign-off reads them, with the SRAMs' typical views."""
    views = platform / "lib" / "NLDM"
    work.mkdir(parents=True, exist_ok=True)
    lists = {}
    for corner in CORNERS:
        files = []
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            for flavour in ("LVT", "SLVT"):
                found = sorted(views.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
                if len(found) != 1:
                    raise HandoffError(f"expected one {group} {flavour} view at {corner}, found {len(found)}")
                view = found[0]
                if group == "SEQ":
                    # The clock gate's 'when' on CLK to GCLK stops OpenSTA passing the clock where
                    # SE is held at 1, which leaves the gated registers of shift mode untimed.
                    # A run-time copy without it times them, as sign-off does.
                    copy = work / view.name
                    text = view.read_text().replace('when : "(ENA) + (!ENA * SE)";', "")
                    copy.write_text(text)
                    view = copy
                files.append(view)
        # The RVT buffer is only the inputs' driving cell
        files += sorted(views.glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
        files += [views / f"{sram}.lib" for sram in SRAMS]
        lists[corner] = " ".join(str(path) for path in files)
    return lists


def wrapper(netlist, path):
    """A top with the block's ports, for reading its timing model."""
    declarations, ports = [], []
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        if match:
            declarations.append(line.strip())
            ports.append(match.group(3))
        elif declarations:
            break
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    path.write_text(f"module rqt_lane_top ({', '.join(ports)});\n  " + "\n  ".join(declarations)
                    + f"\n  rqt_lane lane (\n{connections});\nendmodule\n")


def reference_pins(sdc):
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc.read_text())))


def power_report(signoff, workload, run_name, out):
    """The run's power at TT with the window and bench run that its activity comes from."""
    report = json.loads((signoff / run_name / "report.json").read_text())
    check = report["checks"]["power"]
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    bench = (signoff / run_name / "activity" / "run.log").read_text()
    command = (signoff / run_name / "activity" / "run.log.cmd").read_text()
    test = re.search(r"\+test=(\S+)", command)
    seed = re.search(r"\+verilator\+seed\+(\d+)", command)
    window = [re.search(rf"FIGURE power_{edge}_ns (\S+)", bench) for edge in ("from", "to")]
    if not all(window) or not test:
        raise HandoffError(f"{run_name}: no power window or test in its bench run")
    lines = [f"rqt_lane power, {workload} load, corner TT, mode func",
             f"sign-off run {run_name}, verdict {report['verdict']}",
             f"activity: bench test {test.group(1)}, seed {seed.group(1) if seed else 'default'}, "
             f"counted from {window[0].group(1)} to {window[1].group(1)} ns",
             "", f"{'group':<16}{'mW':>10}"]
    for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        lines.append(f"{name:<16}{figures[name + '_power_mw']:>10.3f}")
    lines.append(f"{'total':<16}{figures['power_mw']:>10.3f}")
    lines += ["", f"window {figures['workload_ns']:.0f} ns, energy {figures['workload_energy_nj']:.1f} nJ", ""]
    lines += [item["name"] + ": " + item["text"] for item in check["items"]]
    lines += ["note: " + note for note in check.get("notes", [])]
    (out / f"{workload}.rpt").write_text("\n".join(lines) + "\n")
    for name, source in (("activity.tcl", signoff / run_name / "activity" / "activity.tcl"),
                         ("instances.tsv", signoff / run_name / "power" / "instances.tsv")):
        with open(source, "rb") as reading, gzip.open(out / f"{workload}.{name}.gz", "wb", compresslevel=3) as writing:
            shutil.copyfileobj(reading, writing)


def scan_enable_report(corner, log, table, out):
    """Summary of the enable's timing in shift mode, beside the table of every test pin."""
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(f"scan_enable {corner}: ")]
    if len(lines) != 3 or not table.is_file():
        raise HandoffError(f"{log.name}: no scan-enable summary or table")
    rows = table.read_text().splitlines()[1:]
    header = [f"rqt_lane scan_en in shift mode at {corner}, from each clock's edge at its port",
              f"{len(rows)} test pins timed, table in scan_enable_{corner}.tsv.gz", ""]
    (out / f"scan_enable_{corner}.rpt").write_text("\n".join(header + lines) + "\n")
    with open(table, "rb") as reading, gzip.open(out / f"scan_enable_{corner}.tsv.gz", "wb", compresslevel=6) as writing:
        shutil.copyfileobj(reading, writing)
    for line in lines:
        print(line)


def model_views(out, mode, corner):
    return out / f"rqt_lane_{mode}_{corner}_early.lib", out / f"rqt_lane_{mode}_{corner}_late.lib"


def driver_view(platform, corner):
    """The kit's view of the integration notes' input driver at one corner."""
    found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
    if len(found) != 1:
        raise HandoffError(f"expected one INVBUF RVT view at {corner}, found {len(found)}")
    return found[0]


def model_check_sessions(sta, out, work, logs, platform, early_override=None):
    """OpenSTA sessions that time a top around each mode's and corner's model at the check's points."""
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            early, late = model_views(out, mode, corner)
            sessions.append((sta + [str(HERE / "check_ports.tcl")], logs / f"check_model_{mode}_{corner}.log",
                             {**CHECK_POINTS, "HANDOFF_TARGET": "model", "HANDOFF_MODE": mode,
                              "HANDOFF_DRIVER_LIB": str(driver_view(platform, corner)),
                              "HANDOFF_EARLY": str(early_override or early), "HANDOFF_LATE": str(late),
                              "HANDOFF_WRAPPER": str(work / "wrapper.v"),
                              "HANDOFF_OUT": str(work / f"check_model_{mode}_{corner}.tsv")}))
    return sessions


def compare_models(out, work, early_override=None, pairs=None):
    """Each model against the block; returns the printed lines and the modes and corners that missed."""
    lines, failed = [], []
    for mode, corner in pairs or [(mode, corner) for mode in MODES for corner in CORNERS]:
        early, late = model_views(out, mode, corner)
        try:
            result, passed = model_check.compare(work / f"check_block_{mode}_{corner}.tsv",
                                                 work / f"check_model_{mode}_{corner}.tsv", early_override or early,
                                                 late, mode, corner, out / f"model_check_{mode}_{corner}.tsv")
        except (model_check.CheckError, OSError) as error:
            raise HandoffError(f"model check {mode} {corner}: {error}")
        lines += result
        if not passed:
            failed.append(f"{mode} {corner}")
    return lines, failed


def fault_latest_only(arguments, final):
    """The check of model against block with release 1.1's latest-only model as the early view.

    Reads the views, the block's rows and the late view of a finished make handoff, writes the
    1.1 model at SS, times a top around it, and compares. It must fail."""
    handoff, out = arguments.out, arguments.fault_out
    manifest = handoff / "MANIFEST"
    database = sha256(final / "6_final.odb")
    if not manifest.is_file() or f"sha256 {database}" not in manifest.read_text().splitlines()[0]:
        raise HandoffError(f"{handoff} holds no finished hand-off of {final / '6_final.odb'}: run make handoff first")
    if out.exists():
        shutil.rmtree(out)
    work, logs = out / "work", out / "logs"
    for folder in (work, logs):
        folder.mkdir(parents=True)
    libraries = liberty_lists(arguments.platform, work / "liberty")
    openroad = [arguments.openroad, "-no_splash", "-no_init", "-exit", "-threads", "1"]
    sta = [arguments.sta, "-no_splash", "-no_init", "-exit", "-threads", "1"]
    latest_only = out / "rqt_lane_SS_latest_only.lib"
    run(openroad + [str(HERE / "latest_only.tcl")], logs / "latest_only_SS.log",
        {"HANDOFF_LIBS": libraries["SS"], "HANDOFF_ODB": str(final / "6_final.odb"), "HANDOFF_CORNER": "SS",
         "HANDOFF_SPEF": str(handoff / "rqt_lane_SS.spef"),
         "HANDOFF_SDC": str(arguments.func_sdc), "HANDOFF_OUT": str(latest_only)})
    shutil.copy(handoff / "work" / "wrapper.v", work / "wrapper.v")
    shutil.copy(handoff / "work" / "check_block_func_SS.tsv", work / "check_block_func_SS.tsv")
    session = [entry for entry in model_check_sessions(sta, handoff, work, logs, arguments.platform,
                                                       early_override=latest_only)
               if entry[1].name == "check_model_func_SS.log"]
    in_parallel(1, session)
    late = model_views(handoff, "func", "SS")[1]
    try:
        lines, passed = model_check.compare(work / "check_block_func_SS.tsv", work / "check_model_func_SS.tsv",
                                            latest_only, late, "func", "SS", out / "model_check_func_SS.tsv")
    except model_check.CheckError as error:
        raise HandoffError(f"model check func SS: {error}")
    (out / "model_check.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if passed:
        print("model check fault: FAIL, the check passed with release 1.1's latest-only model as the early view")
        return 1
    print("model check fault: PASS, the check failed with release 1.1's latest-only model as the early view")
    return 0


def read_spares(out):
    """The spares' view against the netlist for timing: every cell in it, of the same master."""
    rows = (out / "rqt_lane.spares.tsv").read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "master", "x_um", "y_um", "orient", "state"]:
        raise HandoffError("rqt_lane.spares.tsv has no header")
    netlist = (out / "rqt_lane.v").read_text()
    counts = collections.Counter()
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            raise HandoffError(f"rqt_lane.spares.tsv: cannot read '{row}'")
        name, master, state = fields[0], fields[1], fields[5]
        escaped = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
        if not re.search(rf"^\s*{re.escape(master)}\s+{re.escape(escaped)}\s*\(", netlist, re.M):
            raise HandoffError(f"rqt_lane.spares.tsv: {master} {name} is not in rqt_lane.v")
        counts[state] += 1
    if not counts:
        raise HandoffError("rqt_lane.spares.tsv lists no cells")
    return ["spares " + ", ".join(f"{count} {state}" for state, count in sorted(counts.items()))
            + ", each found in rqt_lane.v"]


def main():
    parser = argparse.ArgumentParser(description="Builds and reads back the hand-off views.")
    parser.add_argument("--final", type=pathlib.Path, required=True, help="results folder with 6_final.*")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="folder of the sign-off runs")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--platform", type=pathlib.Path, default=pathlib.Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions at once, one thread each")
    parser.add_argument("--func-sdc", type=pathlib.Path, default=PROJECT / "constraints" / "rqt_lane.func.sdc",
                        help="functional constraints of the block's grade")
    parser.add_argument("--fault-latest-only", type=pathlib.Path, dest="fault_out", metavar="DIR",
                        help="instead: check release 1.1's latest-only model as the early view against the "
                             "hand-off in --out, writing into DIR; passes only if the check fails")
    arguments = parser.parse_args()

    final, signoff, out = arguments.final.resolve(), arguments.signoff.resolve(), arguments.out.resolve()
    arguments.func_sdc = arguments.func_sdc.resolve()
    if arguments.fault_out:
        arguments.out, arguments.fault_out = out, arguments.fault_out.resolve()
        try:
            return fault_latest_only(arguments, final)
        except HandoffError as error:
            print(f"model check fault: FAIL {error}", file=sys.stderr)
            return 1
    try:
        database = check_inputs(final, signoff)
        if out.exists():
            shutil.rmtree(out)
        work, logs = out / "work", out / "logs"
        for folder in (work, logs, out / "power"):
            folder.mkdir(parents=True)
        libraries = liberty_lists(arguments.platform, work / "liberty")
        openroad = [arguments.openroad, "-no_splash", "-no_init", "-exit", "-threads", "1"]
        odb = str(final / "6_final.odb")

        # Layout and parasitics as sign-off judged them
        shutil.copy(final / "6_final.gds", out / "rqt_lane.gds")
        for corner in CORNERS:
            shutil.copy(signoff / "rqt_lane" / "parasitics" / f"{corner}.spef", out / f"rqt_lane_{corner}.spef")

        # Abstract, netlists, timing models and constraints
        sessions = [(openroad + [str(HERE / "views.tcl")], logs / "views.log",
                     {"HANDOFF_ODB": odb, "HANDOFF_DIR": str(out)})]
        for corner in CORNERS:
            common = {"HANDOFF_LIBS": libraries[corner], "HANDOFF_ODB": odb, "HANDOFF_CORNER": corner,
                      "HANDOFF_SPEF": str(out / f"rqt_lane_{corner}.spef")}
            for mode in MODES:
                # The longest sessions go first
                sessions.insert(0, (openroad + [str(HERE / "characterize.tcl")], logs / f"characterize_{mode}_{corner}.log",
                                    {**common, **GRID, "HANDOFF_MODE": mode,
                                     "HANDOFF_SKELETON": str(work / f"skeleton_{mode}_{corner}.lib"),
                                     "HANDOFF_OUT": str(work / f"characterize_{mode}_{corner}.tsv")}))
                sessions.append((openroad + [str(HERE / "check_ports.tcl")], logs / f"check_block_{mode}_{corner}.log",
                                 {**common, **CHECK_POINTS, "HANDOFF_TARGET": "block", "HANDOFF_MODE": mode,
                                  "HANDOFF_OUT": str(work / f"check_block_{mode}_{corner}.tsv")}))
                sessions.append((openroad + [str(HERE / "sdc.tcl")], logs / f"sdc_{mode}_{corner}.log",
                                 {**common, "HANDOFF_SDC": str(arguments.func_sdc if mode == "func" else
                                                               PROJECT / "constraints" / f"rqt_lane.{mode}.sdc"),
                                  "HANDOFF_OUT": str(out / f"rqt_lane.{mode}_{corner}.sdc")}))
        for corner in SCAN_CORNERS:
            sessions.append((openroad + [str(HERE / "scan_enable.tcl")], logs / f"scan_enable_{corner}.log",
                             {"HANDOFF_LIBS": libraries[corner], "HANDOFF_ODB": odb, "HANDOFF_CORNER": corner,
                              "HANDOFF_SPEF": str(out / f"rqt_lane_{corner}.spef"),
                              "HANDOFF_SDC": str(PROJECT / "constraints" / "rqt_lane.shift.sdc"),
                              "HANDOFF_OUT": str(work / f"scan_enable_{corner}.tsv")}))
        in_parallel(arguments.jobs, sessions)

        # Timing models, early and late, of each mode at each corner
        for mode in MODES:
            for corner in CORNERS:
                rows = work / f"characterize_{mode}_{corner}.tsv"
                if not re.search(rf"^characterization {mode} {corner}: ", (logs / f"characterize_{mode}_{corner}.log").read_text(), re.M):
                    raise HandoffError(f"characterize_{mode}_{corner}.log: no closing line")
                try:
                    grids, rows_read = liberty.read_rows(rows)
                    header, types, ports = liberty.read_skeleton(work / f"skeleton_{mode}_{corner}.lib")
                    arcs, moves = liberty.build(grids, rows_read, mode, corner)
                    for view, path in zip(("early", "late"), model_views(out, mode, corner)):
                        liberty.write_view(path, view, mode, corner, header, types, ports, arcs, moves, grids, rows.name)
                except liberty.LibertyError as error:
                    raise HandoffError(f"models {mode} {corner}: {error}")
                print(f"models {mode} {corner}: {sum(len(value) for value in arcs.values())} arcs on {len(arcs)} ports, "
                      "largest moves to bound the midpoints (ps): "
                      + "; ".join(f"{name} {value:.2f}" for name, value in sorted(moves.items())))

        # The resolved constraints must name the registers that sign-off chose
        for mode in MODES:
            for corner in CORNERS:
                ours = reference_pins(out / f"rqt_lane.{mode}_{corner}.sdc")
                theirs = reference_pins(signoff / "rqt_lane" / "timing" / mode / corner / "effective.sdc")
                if ours != theirs:
                    raise HandoffError(f"{mode} at {corner}: reference pins {ours}, sign-off read {theirs}")

        # Scan enable's arrival at every test pin
        for corner in SCAN_CORNERS:
            scan_enable_report(corner, logs / f"scan_enable_{corner}.log", work / f"scan_enable_{corner}.tsv", out)

        # Power
        for workload, run_name in WORKLOADS.items():
            power_report(signoff, workload, run_name, out / "power")

        # Read-back
        wrapper(out / "rqt_lane.v", work / "wrapper.v")
        sessions = [(openroad + [str(HERE / "read_lef.tcl")], logs / "read_lef.log",
                     {"HANDOFF_DIR": str(out), "HANDOFF_PLATFORM": str(arguments.platform), "HANDOFF_ODB": odb}),
                    (openroad + [str(HERE / "read_netlist.tcl")], logs / "read_netlist_phys.log",
                     {"HANDOFF_DIR": str(out), "HANDOFF_PLATFORM": str(arguments.platform),
                      "HANDOFF_NETLIST": str(out / "rqt_lane.phys.v")}),
                    ([arguments.klayout_python, str(HERE / "read_gds.py"), str(out / "rqt_lane.gds"),
                      str(out / "rqt_lane.lef"), *SRAMS], logs / "read_gds.log", None)]
        for corner in CORNERS:
            sessions.append((openroad + [str(HERE / "read_netlist.tcl")], logs / f"read_netlist_{corner}.log",
                             {"HANDOFF_DIR": str(out), "HANDOFF_PLATFORM": str(arguments.platform),
                              "HANDOFF_NETLIST": str(out / "rqt_lane.v"), "HANDOFF_CORNER": corner,
                              "HANDOFF_LIBS": libraries[corner]}))
        # Each timing view is read back in OpenSTA by the check of model against block
        sta = [arguments.sta, "-no_splash", "-no_init", "-exit", "-threads", "1"]
        sessions += model_check_sessions(sta, out, work, logs, arguments.platform)
        in_parallel(arguments.jobs, sessions)

        # The netlist, parasitics and constraints must give sign-off's functional slack
        figures = json.loads((signoff / "rqt_lane" / "report.json").read_text())["figures"]
        summary = []
        for log in sorted(logs.glob("read_*.log")) + sorted(logs.glob("check_model_*.log")):
            summary += [line for line in log.read_text().splitlines()
                        if re.match(r"(netlist|parasitics|func|abstract|model) |rqt_lane\.gds:", line)]
        for corner in CORNERS:
            found = re.search(rf"^func {corner} setup (\S+) ps, hold (\S+) ps$", "\n".join(summary), re.M)
            if not found:
                raise HandoffError(f"no functional slack read back at {corner}")
            for side, value in zip(("setup", "hold"), found.groups()):
                signed_off = 1000 * figures[f"{side}_slack_func_{corner}_ns"]
                if abs(float(value) - signed_off) > 0.5:
                    raise HandoffError(f"{side} at {corner} reads {value} ps back, sign-off had {signed_off:.1f} ps")
        for mode in MODES:
            for corner in CORNERS:
                early, late = (path.name for path in model_views(out, mode, corner))
                if not any(line.startswith(f"model {early} (min) and {late} (max): ") for line in summary):
                    raise HandoffError(f"the views {early} and {late} were not read back")
        summary += read_spares(out)
        (out / "readback.txt").write_text("\n".join(summary) + "\n")
        for line in summary:
            print(line)

        # Each model against the block
        lines, failed = compare_models(out, work)
        (out / "model_check.txt").write_text("\n".join(lines) + "\n")
        for line in lines:
            print(line)
        if failed:
            raise HandoffError(f"the models are not bounded by the block in {', '.join(failed)}")

        # Manifest
        views = sorted(path for path in out.rglob("*") if path.is_file() and work not in path.parents and logs not in path.parents)
        manifest = [f"database {final / '6_final.odb'} sha256 {database}"]
        manifest += [f"{sha256(path)}  {path.relative_to(out)}" for path in views]
        (out / "MANIFEST").write_text("\n".join(manifest) + "\n")
    except HandoffError as error:
        print(f"handoff: FAIL {error}", file=sys.stderr)
        return 1
    print(f"handoff: {len(views)} views in {out}, each read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
