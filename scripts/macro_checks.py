#!/usr/bin/env python3
"""Setup and hold at every SRAM input pin of rqt_lane, by constraint file and corner.

Each constraint file is timed at SS, TT and FF in an OpenROAD session of its own, one corner a
session, on the routed database with sign-off's parasitics of that corner. For every macro input
pin the session writes the worst setup and hold path's slack, required time and check (the
library's setup or hold time with any check derate), and the timer's own report of the worst
setup and hold path to a macro pin. The summary gives, for each file and corner, the number of
pins timed, the worst slacks with their pins, required times and checks, and the pins below 0.
An input driven by a tie cell is listed as tied and not timed; any other input without both
checks stops the script. Under either mode's case analysis OpenSTA passes no edge through the units' always-on clock gates,
whose enable or test enable is then held at 1, and the registers behind them go untimed: with
--free-gates the shift enable's case value is moved to the scan flip-flops' SE pins, and the gates'
enables lose any case value of their own. With --signoff it also compares each slack with sign-off's endpoint tables, which must have
been written from the same constraint file; a slack that this script has and the table lacks is
listed, not compared. Nothing here judges the block: a pin below 0 is reported,
and the script fails only when it cannot measure.
"""

import argparse
import csv
import os
import re
import pathlib
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from macro_hold import MACROS, PLATFORM, PROJECT, MeasureError, liberty_views, open_session, require_timing_inputs, signoff_table  # noqa: E402

HERE = pathlib.Path(__file__).resolve()
CORNERS = ("SS", "TT", "FF")
COLUMNS = ("check", "pin", "slack_ps", "arrival_ps", "required_ps", "margin_ps", "start")
# Sign-off's tables give slack in ns to six places, this script in ps to three
RESOLUTION = 0.001
# Slacks missing from sign-off's table that are listed one by one, worst first
LISTED = 10

# With the kit's cell views, OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at a constant 1, and each mode's constraints hold one of the two at 1 on every
# always-on gate (enable = inverted shift enable; the shift constraints also give those enables 1).
# The case values are moved from the port and the gates' enables to the SE pins of the scan
# flip-flops, so that each flip-flop's data or scan input is timed as in the mode, and the gates'
# pins are left free.
FREE_GATES_TCL = r"""
unset_case_analysis [get_ports scan_en]
set enables [get_pins -quiet -hierarchical {*icg_always.u_cell*/ENA}]
if {[llength $enables]} {
  unset_case_analysis $enables
}
set flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {![llength $flops]} {
  error "no scan flip-flop"
}
set_case_analysis %(value)s [get_pins -of_objects $flops -filter "name == SE"]
puts "free gates: shift enable %(value)s on the SE pins of [llength $flops] scan flip-flops, clock gates free"
"""


def shift_enable_case(sdc):
    """The case value that a constraint file gives the shift enable port."""
    values = re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+scan_en\]", pathlib.Path(sdc).read_text(), re.M)
    if len(values) != 1:
        raise MeasureError(f"{sdc}: {len(values)} case values of scan_en, not one")
    return values[0]


SESSION_TCL = r"""
proc ps {seconds} {
  return [format %%.3f [expr {$seconds * 1e12}]]
}
set pins {}
foreach master {%(macros)s} {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
}
set stream [open {%(out)s} w]
puts $stream [join {%(columns)s} \t]
set untimed {}
set tied 0
foreach pin $pins {
  # An input driven by a tie cell carries a constant and has no path to time
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    puts $stream [join [list tied [get_full_name $pin] {} {} {} {} [get_full_name $drivers]] \t]
    incr tied
    continue
  }
  set found 0
  foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      set start [[[$end path] start_path] pin]
      puts $stream [join [list $check [get_full_name $pin] [ps [$end slack]] [ps [$end data_arrival_time]] \
        [ps [$end data_required_time]] [ps [$end margin]] [get_full_name $start]] \t]
      incr found
    }
  }
  if {$found != 2} {
    lappend untimed [get_full_name $pin]
  }
}
close $stream
sta::redirect_file_begin {%(report)s}
report_checks -to $pins -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_checks -to $pins -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3
sta::redirect_file_end
puts "macro pins: [llength $pins] input pins, $tied tied to a constant, [llength $untimed] without both a setup and a hold check[expr {[llength $untimed] ? ": [lrange $untimed 0 3]" : ""}]"
"""


def session(arguments):
    tech, design, tcl = open_session()
    started = time.monotonic()
    tcl(f"source {{{PLATFORM}/liberty_suppressions.tcl}}")
    for view in liberty_views(arguments.corner):
        tcl(f"read_liberty {{{view}}}")
    tcl(f"read_db {{{arguments.odb}}}")
    if design.getBlock() is None:
        raise MeasureError(f"no block in {arguments.odb}")
    tcl(f"read_spef {{{arguments.spef}}}")
    tcl("set ::clock_tree_built 1")
    tcl(f"source {{{arguments.sdc}}}")
    if arguments.free_gates:
        tcl(FREE_GATES_TCL % {"value": shift_enable_case(arguments.sdc)})
    require_timing_inputs(tcl)
    print(tcl(SESSION_TCL % {"macros": " ".join(MACROS), "out": arguments.out, "report": arguments.report,
                             "columns": " ".join(COLUMNS)}))
    print(f"session of {arguments.corner} took {time.monotonic() - started:.0f} s")


def run_session(arguments, label, sdc, corner):
    out = arguments.out / f"{label}_{corner}.tsv"
    report = arguments.out / f"{label}_{corner}.paths.txt"
    log = arguments.out / f"{label}_{corner}.log"
    for path in (out, report):
        path.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", str(arguments.threads), str(HERE),
               "--session", "--corner", corner, str(arguments.odb), "--sdc", f"{label}={sdc}",
               *(["--free-gates"] if arguments.free_gates else []),
               "--spef", str(arguments.parasitics / f"{corner}.spef"), "--out", str(arguments.out),
               "--session-out", str(out), "--session-report", str(report)]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise MeasureError(f"session {label} {corner} ran past {arguments.timeout} s") from None
    text = log.read_text()
    if result.returncode != 0 or "session of" not in text or not out.is_file() or not report.is_file():
        tail = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        raise MeasureError(f"session {label} {corner} failed ({result.returncode}): {tail[0]}")
    paths = report.read_text()
    if paths.count("slack (") != 2 or "library setup time" not in paths or "library hold time" not in paths:
        raise MeasureError(f"session {label} {corner}: the report of the worst paths in {report} is not whole")
    lines = [line for line in text.splitlines() if line.startswith(("parasitics:", "macro pins:"))]
    if len(lines) != 2 or not lines[1].endswith(" 0 without both a setup and a hold check"):
        raise MeasureError(f"session {label} {corner}: {' / '.join(lines) or 'no pin count'}")
    rows = {}
    with open(out) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[(row["check"], row["pin"])] = row
    return label, corner, rows, lines


def signoff_slacks(folder, mode, corner):
    """Worst setup and hold slack of each endpoint in sign-off's table of one mode and corner (ps)."""
    slacks = {}
    for _, check, endpoint, slack in signoff_table(folder / "timing" / mode / corner / "sta.tsv"):
        if check in ("setup", "hold"):
            key = (check, endpoint)
            slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("odb", type=pathlib.Path, help="routed database that sign-off read (eco/6_final.odb)")
    parser.add_argument("--sdc", action="append", required=True,
                        help="LABEL=FILE, a constraint file to time with; give each that is to be compared")
    parser.add_argument("--parasitics", type=pathlib.Path, help="sign-off's parasitics folder (SS.spef, TT.spef, FF.spef)")
    parser.add_argument("--signoff", action="append", default=[],
                        help="LABEL=FOLDER:MODE, a sign-off run whose endpoint tables of MODE were written from LABEL's file")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the tables, reports and logs")
    parser.add_argument("--free-gates", action="store_true",
                        help="move the shift enable's case value from the port to the scan flip-flops' SE pins")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--session", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--corner", help=argparse.SUPPRESS)
    parser.add_argument("--spef", help=argparse.SUPPRESS)
    parser.add_argument("--session-out", help=argparse.SUPPRESS)
    parser.add_argument("--session-report", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    sdcs = {}
    for entry in arguments.sdc:
        label, _, path = entry.partition("=")
        if not label or not path:
            parser.error(f"--sdc {entry}: give LABEL=FILE")
        sdcs[label] = pathlib.Path(path).resolve()
    if arguments.session:
        arguments.sdc = next(iter(sdcs.values()))
        arguments.out = arguments.session_out
        arguments.report = arguments.session_report
        session(arguments)
        return
    if arguments.parasitics is None:
        parser.error("give --parasitics")
    arguments.odb = arguments.odb.resolve()
    arguments.parasitics = arguments.parasitics.resolve()
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for path in [arguments.odb, *sdcs.values(), *(arguments.parasitics / f"{corner}.spef" for corner in CORNERS)]:
        if not path.is_file():
            raise MeasureError(f"no file {path}")

    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, label, sdc, corner)
                   for label, sdc in sdcs.items() for corner in CORNERS]
        results = [future.result() for future in futures]
    print(f"{len(results)} sessions in {time.monotonic() - started:.0f} s on {arguments.odb}")

    measured = {}
    for label, corner, rows, lines in results:
        measured[(label, corner)] = rows
        print(f"{label} {corner} ({sdcs[label]}): {lines[0]}; {lines[1]}")
        for check in ("setup", "hold"):
            pins = [row for (kind, _), row in rows.items() if kind == check]
            worst = min(pins, key=lambda row: float(row["slack_ps"]))
            below = sum(1 for row in pins if float(row["slack_ps"]) < 0)
            margins = sorted({row["margin_ps"] for row in pins}, key=float)
            print(f"  {check}: {len(pins)} pins, worst {float(worst['slack_ps']):+.3f} ps at {worst['pin']} "
                  f"(required {worst['required_ps']}, arrival {worst['arrival_ps']}, check {worst['margin_ps']}, "
                  f"from {worst['start']}); {below} below 0; checks {', '.join(margins[:2])}"
                  f"{' ... ' + margins[-1] if len(margins) > 2 else ''} ps")

    # The same pin between two files
    labels = list(sdcs)
    for first, second in zip(labels, labels[1:]):
        for corner in CORNERS:
            for check in ("setup", "hold"):
                changes = [float(measured[(second, corner)][key]["slack_ps"]) - float(row["slack_ps"])
                           for key, row in measured[(first, corner)].items() if key[0] == check]
                print(f"{corner} {check}: slack {second} - {first} from {min(changes):+.3f} to {max(changes):+.3f} ps")

    # Sign-off's tables of the same file
    for entry in arguments.signoff:
        label, _, rest = entry.partition("=")
        folder, _, mode = rest.rpartition(":")
        if label not in sdcs or not folder or not mode:
            parser.error(f"--signoff {entry}: give LABEL=FOLDER:MODE with a LABEL of --sdc")
        for corner in CORNERS:
            theirs = signoff_slacks(pathlib.Path(folder), mode, corner)
            ours = {key: row for key, row in measured[(label, corner)].items() if key[0] in ("setup", "hold")}
            if not theirs:
                raise MeasureError(f"sign-off {mode} {corner}: no setup or hold slack in {folder}")
            # A pin that this script times and sign-off's table leaves out is listed with this
            # script's figures; it is not compared
            missing = sorted(key for key in ours if key not in theirs)
            differences = [float(row["slack_ps"]) - theirs[key] for key, row in ours.items() if key in theirs]
            worst = max(differences, key=abs)
            print(f"sign-off {mode} {corner} against {label}: {len(differences)} slacks, largest difference "
                  f"{worst:+.3f} ps; {sum(1 for d in differences if abs(d) > RESOLUTION)} beyond {RESOLUTION} ps; "
                  f"{len(missing)} slacks of this script not in sign-off's table")
            for check in ("setup", "hold"):
                rows = sorted((ours[key] for key in missing if key[0] == check), key=lambda row: float(row["slack_ps"]))
                for row in rows[:LISTED]:
                    print(f"  not in sign-off's table: {check} {row['pin']} {float(row['slack_ps']):+.3f} ps (required "
                          f"{row['required_ps']}, check {row['margin_ps']}, from {row['start']})")
                if len(rows) > LISTED:
                    print(f"  not in sign-off's table: {len(rows) - LISTED} more {check} slacks, all above "
                          f"{float(rows[LISTED - 1]['slack_ps']):+.3f} ps")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        print(f"macro_checks: {error}", file=sys.stderr)
        sys.exit(1)
