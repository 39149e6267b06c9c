#!/usr/bin/env python3
"""Hold slack at every SRAM input pin of rqt_lane, the ECO stage's timer against sign-off's."""

import argparse
import csv
import os
import pathlib
import statistics
import subprocess
import sys
import tempfile
import time

HERE = pathlib.Path(__file__).resolve()
PROJECT = HERE.parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
MACROS = ("fakeram_256x64", "fakeram7_128x64")
# The flow's corner names and sign-off's
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
# Sign-off's tables give slack in ns to six places
RESOLUTION = 0.001
SESSION_COLUMNS = ("corner", "pin", "slack_ps", "arrival_ps", "required_ps", "hold_ps", "capture_clock_ps", "start")


class MeasureError(Exception):
    pass


def liberty_views(kit_corner):
    """The cell views that the flow reads at one corner (flow/config.mk)."""
    views = PLATFORM / "lib" / "NLDM"
    files = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(views.glob(f"asap7sc7p5t_{group}_{flavour}_{kit_corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise MeasureError(f"expected one {group} {flavour} view at {kit_corner} in {views}, found {len(found)}")
            files.append(found[0])
    files += [views / f"{macro}.lib" for macro in MACROS]
    files.append(views / f"asap7sc7p5t_INVBUF_RVT_{kit_corner}_nldm_220122.lib.gz")
    for view in files:
        if not view.is_file():
            raise MeasureError(f"no cell view {view}")
    return files


# Session

def require_timing_inputs(tcl):
    """Both clocks propagated and every loaded net carrying its extracted wire, in a session's timer."""
    for clock in ("clk", "cfg_clk"):
        if tcl(f"get_property [get_clocks {clock}] is_propagated") != "1":
            raise MeasureError(f"clock {clock} is not propagated")

    report = tcl("with_output_to_variable ::annotation {report_parasitic_annotation -report_unannotated}; set ::annotation")
    unannotated = [line.split()[0] for line in report.splitlines() if line.startswith(" ") and line.split()]
    loaded = []
    for name in unannotated:
        loads = tcl(f"""
            set pin [get_pins -quiet {{{name}}}]
            set net [expr {{[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet {{{name}}}]}}]
            expr {{[llength $net] == 1 ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}}
        """)
        if loads != "0":
            loaded.append(name)
    if loaded:
        raise MeasureError(f"{len(loaded)} loaded drivers have no parasitics, such as {loaded[:3]}")
    print(f"parasitics: {len(unannotated)} unannotated drivers, none with a load")


def open_session():
    """OpenROAD's technology, design and a Tcl caller that raises on an error, inside an openroad -python
    session. The caller keeps the technology, which the design needs alive."""
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)

    def tcl(command):
        # A Tcl error comes back as text, so every command is caught
        if design.evalTclString(f"catch {{{command}}} ::measure_message") != "0":
            raise MeasureError(f"{command.strip().splitlines()[0]} failed: {design.evalTclString('set ::measure_message')}")
        return design.evalTclString("set ::measure_message")

    return tech, design, tcl


SESSION_TCL = r"""
proc ps {seconds} {
  return [format %%.3f [expr {$seconds * 1e12}]]
}
set macros {}
foreach master {%(macros)s} {
  set macros [concat $macros [get_cells -quiet -filter "ref_name == $master" *]]
}
set stream [open {%(out)s} w]
puts $stream [join {%(columns)s} \t]
set timed 0
set untimed {}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set found 0
    foreach corner {%(corners)s} {
      foreach end [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set start [[[$end path] start_path] pin]
        puts $stream [join [list $corner [get_full_name $pin] [ps [$end slack]] [ps [$end data_arrival_time]] \
          [ps [$end data_required_time]] [ps [$end margin]] [ps [$end target_clk_delay]] [get_full_name $start]] \t]
        set found 1
      }
    }
    if {$found} {
      incr timed
    } else {
      lappend untimed [get_full_name $pin]
    }
  }
}
close $stream
puts "macro pins: [llength $macros] macros, $timed input pins timed, [llength $untimed] without a hold check"
"""


def session(arguments):
    tech, design, tcl = open_session()

    corners = arguments.corners.split(",")
    spefs = dict(entry.split("=", 1) for entry in arguments.spef)
    started = time.monotonic()

    # Cell views and database, as flow/eco_1_4.tcl reads them
    tcl(f"source {{{PLATFORM}/liberty_suppressions.tcl}}")
    tcl(f"define_corners {' '.join(corners)}")
    for corner in corners:
        for view in liberty_views(CORNERS[corner]):
            tcl(f"read_liberty -corner {corner} {{{view}}}")
    tcl(f"read_db {{{arguments.odb}}}")
    if design.getBlock() is None:
        raise MeasureError(f"no block in {arguments.odb}")

    # Parasitics and constraints
    tcl(f"set ::env(PLATFORM_DIR) {{{PLATFORM}}}")
    tcl(f"set ::env(RQT_FUNC_SDC) {{{arguments.sdc}}}")
    tcl(f"source {{{PROJECT}/flow/stage.tcl}}")
    for corner in corners:
        tcl(f"read_spef -corner {corner} {{{spefs[corner]}}}")
    tcl("set ::clock_tree_built 1")
    tcl(f"source {{{arguments.sdc}}}")
    tcl(f"source {{{PROJECT}/flow/scan_free.tcl}}")
    require_timing_inputs(tcl)

    print(tcl(SESSION_TCL % {"macros": " ".join(MACROS), "out": arguments.out, "corners": " ".join(corners),
                             "columns": " ".join(SESSION_COLUMNS)}))
    print(f"session of {','.join(corners)} took {time.monotonic() - started:.0f} s")


def run_session(arguments, corners, out):
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", str(arguments.threads), str(HERE),
               "--session", "--corners", ",".join(corners), str(arguments.odb), "--sdc", str(arguments.sdc),
               "--out", str(out)]
    for corner in corners:
        spef = arguments.parasitics or arguments.signoff / "parasitics" / f"{CORNERS[corner]}.spef"
        command += ["--spef", f"{corner}={spef}"]
    log = out.with_suffix(".log")
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise MeasureError(f"OpenROAD session of {','.join(corners)} ran past {arguments.timeout} s") from None
    text = log.read_text()
    if result.returncode != 0 or "session of" not in text or not out.is_file():
        tail = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        raise MeasureError(f"OpenROAD session of {','.join(corners)} failed ({result.returncode}): {tail[0]}")
    for line in text.splitlines():
        if line.startswith(("parasitics:", "macro pins:")):
            print(f"{','.join(corners)}: {line}")
    print(f"{','.join(corners)}: {time.monotonic() - started:.0f} s")
    rows = {}
    with open(out) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            rows[(row["pin"], CORNERS[row["corner"]])] = row
    return rows


# Sign-off

def signoff_table(table):
    """Each slack line of one sign-off endpoint table: (delay, check, endpoint, slack in ps)."""
    if not table.is_file():
        raise MeasureError(f"no sign-off timing table {table}")
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("min", "max"):
                raise MeasureError(f"{table}:{number}: cannot read the slack line")
            try:
                slack = round(float(fields[4]) * 1000, 3)
            except ValueError:
                raise MeasureError(f"{table}:{number}: cannot read the slack {fields[4]}") from None
            yield fields[1], fields[2], fields[5], slack


def signoff_slacks(folder, macro_names):
    """Worst hold slack of each macro pin in each corner over both modes, from sign-off's endpoint tables (ps)."""
    slacks = {}
    for corner in CORNERS.values():
        for mode in MODES:
            table = folder / "timing" / mode / corner / "sta.tsv"
            rows = 0
            for delay, check, endpoint, slack in signoff_table(table):
                if delay != "min" or check != "hold" or endpoint.split("/", 1)[0] not in macro_names:
                    continue
                key = (endpoint, corner)
                slacks[key] = min(slack, slacks.get(key, slack))
                rows += 1
            if rows == 0:
                raise MeasureError(f"{table} has no hold slack at a macro pin")
            print(f"sign-off {mode} {corner}: {rows} macro pins")
    return slacks


# Summary

def summary(comparison, windows):
    for corner in CORNERS.values():
        rows = [row for row in comparison if row["corner"] == corner]
        differences = [row["difference"] for row in rows]
        optimistic = sorted((row for row in rows if row["difference"] >= RESOLUTION), key=lambda row: -row["difference"])
        print(f"{corner}: {len(rows)} pins, difference (flow - sign-off) min {min(differences):+.3f} "
              f"max {max(differences):+.3f} mean {statistics.mean(differences):+.3f} ps, "
              f"flow optimistic by {RESOLUTION} ps or more at {len(optimistic)}")
        for row in optimistic[:8]:
            print(f"  {row['pin']}: flow {row['flow']:+.3f}, sign-off {row['signoff']:+.3f}, difference {row['difference']:+.3f}")
        worst = sorted(rows, key=lambda row: row["signoff"])[:3]
        for row in worst:
            print(f"  worst at sign-off {row['pin']}: flow {row['flow']:+.3f}, sign-off {row['signoff']:+.3f}")

    # Pins that a window on the flow's worst slack over both corners takes
    worst_flow = {}
    worst_signoff = {}
    for row in comparison:
        worst_flow[row["pin"]] = min(row["flow"], worst_flow.get(row["pin"], row["flow"]))
        worst_signoff[row["pin"]] = min(row["signoff"], worst_signoff.get(row["pin"], row["signoff"]))
    misses = sorted(pin for pin, slack in worst_signoff.items() if slack < 0)
    print(f"sign-off hold misses at macro pins: {len(misses)}")
    for window in windows:
        taken = [pin for pin, slack in worst_flow.items() if slack < window]
        print(f"window {window:g} ps: {len(taken)} pins below it in the flow's timer")


def main():
    parser = argparse.ArgumentParser(description="Hold slack at the SRAM input pins, flow against sign-off.")
    parser.add_argument("odb", type=pathlib.Path, help="database that sign-off read (eco/6_final.odb)")
    parser.add_argument("--signoff", type=pathlib.Path, help="sign-off folder of the block (build/signoff-1.4/rqt_lane)")
    parser.add_argument("--sdc", type=pathlib.Path, default=PROJECT / "constraints" / "rqt_lane_1143.func.sdc")
    parser.add_argument("--apart", action="store_true", help="one corner in each session, not both together")
    parser.add_argument("--parasitics", type=pathlib.Path,
                        help="one SPEF for the flow's timer at both corners, as the ECO stage reads its start "
                             "(sign-off's of each corner if not given)")
    parser.add_argument("--window", type=float, action="append", help="window to count pins for (ps), 10 if none")
    parser.add_argument("--out", type=pathlib.Path, help="comparison table (CSV)")
    parser.add_argument("--keep", type=pathlib.Path, help="folder for the sessions' path tables and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    # Inside an OpenROAD session
    parser.add_argument("--session", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--corners", help=argparse.SUPPRESS)
    parser.add_argument("--spef", action="append", default=[], help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.session:
        session(arguments)
        return
    if arguments.signoff is None or arguments.out is None:
        parser.error("give --signoff and --out")
    arguments.odb = arguments.odb.resolve()
    arguments.sdc = arguments.sdc.resolve()
    if arguments.parasitics:
        arguments.parasitics = arguments.parasitics.resolve()
        spefs = [arguments.parasitics]
    else:
        spefs = [arguments.signoff / "parasitics" / f"{corner}.spef" for corner in CORNERS.values()]
    for path in [arguments.odb, arguments.sdc, *spefs]:
        if not path.is_file():
            raise MeasureError(f"no file {path}")

    # Flow's timer
    with tempfile.TemporaryDirectory() as scratch:
        work = arguments.keep or pathlib.Path(scratch)
        work.mkdir(parents=True, exist_ok=True)
        groups = [[corner] for corner in CORNERS] if arguments.apart else [list(CORNERS)]
        flow = {}
        for corners in groups:
            flow.update(run_session(arguments, corners, work / f"paths_{'_'.join(corners)}.tsv"))

    # Comparison
    signoff = signoff_slacks(arguments.signoff, {pin.split("/", 1)[0] for pin, _ in flow})
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    if only_flow or only_signoff:
        raise MeasureError(f"pins timed by one side only: flow {len(only_flow)} {only_flow[:3]}, "
                           f"sign-off {len(only_signoff)} {only_signoff[:3]}")
    comparison = []
    for pin, corner in sorted(flow, key=lambda key: (list(CORNERS.values()).index(key[1]), key[0])):
        flow_slack = float(flow[(pin, corner)]["slack_ps"])
        signoff_slack = signoff[(pin, corner)]
        comparison.append({"pin": pin, "corner": corner, "flow": flow_slack, "signoff": signoff_slack,
                           "difference": round(flow_slack - signoff_slack, 3) + 0.0})
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as stream:
        sessions = "one corner a session" if arguments.apart else "both corners in one session"
        parasitics = arguments.parasitics or "sign-off's parasitics"
        stream.write(f"# hold slack at the SRAM input pins (ps) of {arguments.odb}, {sessions}, {parasitics}, "
                     f"written by scripts/macro_hold.py\n")
        writer = csv.writer(stream)
        writer.writerow(["pin", "corner", "flow_slack_ps", "signoff_slack_ps", "difference_ps"])
        for row in comparison:
            writer.writerow([row["pin"], row["corner"], f"{row['flow']:.3f}", f"{row['signoff']:.3f}", f"{row['difference']:.3f}"])
    print(f"wrote {len(comparison)} rows to {arguments.out}")
    summary(comparison, arguments.window or [10.0])


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        print(f"macro_hold: {error}", file=sys.stderr)
        sys.exit(1)
