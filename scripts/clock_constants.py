#!/usr/bin/env python3
"""Clock pins of rqt_lane that a constraint file's case values hold constant.

Each constraint file is read in an OpenROAD session of its own on a laid-out database, at TT (a
logic value does not depend on the corner). The session notes the timer's logic value at every
register clock pin (flip-flops, SRAMs) and at every clock gate's CLK and GCLK, first with the
netlist alone, where only tie cells set values, and then with the constraint file read. A pin
that is constant with the file and was not constant without it has no clock edge in that mode:
the timer gives the registers behind it no check, and OpenSTA's check_setup counts such a pin
neither as clocked nor as unclocked, so nothing else reports it. Each such pin is listed with the
clock gate whose output the timer holds constant ahead of it.

The script exits with 1 when a file holds any clock pin constant, with 2 when it cannot measure,
and with 0 otherwise. Pins that the netlist alone holds constant (the unused spare flip-flops'
clocks, tied low) are counted and listed, not judged.
"""

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from macro_hold import PLATFORM, MeasureError, liberty_views, open_session  # noqa: E402

HERE = pathlib.Path(__file__).resolve()

SESSION_TCL = r"""
proc clock_pins {} {
  set pins {}
  foreach inst [get_cells *] {
    set gate [string match ICG* [get_property $inst ref_name]]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock] || ($gate && [get_property $pin lib_pin_name] in {CLK GCLK})} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc values {pins} {
  set result {}
  foreach pin $pins {
    lappend result [sta::pin_sim_logic_value $pin]
  }
  return $result
}
# The clock gate ahead of a pin, through buffers and inverters, or "-"
proc gate_ahead {pin} {
  for {set hop 0} {$hop < 40} {incr hop} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return -
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return -
    }
    set inst [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $inst ref_name]]} {
      return [get_full_name $inst]
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return -
    }
    set pin $inputs
  }
  return -
}
"""


def session(odb, sdc, mode, out):
    """Inside openroad -python: the values at every clock pin without and with the file, to out."""
    tech, design, tcl = open_session()
    tcl(f"source {{{PLATFORM}/liberty_suppressions.tcl}}")
    for view in liberty_views("TT"):
        tcl(f"read_liberty {{{view}}}")
    tcl(f"read_db {{{odb}}}")
    tcl(SESSION_TCL)
    tcl("set ::pins [clock_pins]")
    if int(tcl("llength $::pins")) == 0:
        raise MeasureError("no clock pin found")
    tcl("set ::before [values $::pins]")
    # The constraint files read these, as sign-off's sessions set them
    for name, value in (("SIGNOFF_CORNER", "TT"), ("SIGNOFF_ROLE", "typical"), ("SIGNOFF_MODE", mode)):
        tcl(f"set ::{name} {value}; set ::env({name}) {value}")
    tcl(f"source {{{sdc}}}")
    tcl("set ::after [values $::pins]")
    tcl(f"""
set stream [open {{{out}}} w]
puts $stream [join {{pin without_sdc with_sdc gate_ahead}} \\t]
foreach pin $::pins b $::before a $::after {{
  puts $stream [join [list [get_full_name $pin] $b $a [expr {{$b eq "X" && $a eq "X" ? "" : [gate_ahead $pin]}}]] \\t]
}}
close $stream
""")


def judge(sdc, out):
    """Counts and the pins that the file holds constant, from a session's table."""
    lines = out.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "without_sdc", "with_sdc", "gate_ahead"]:
        raise MeasureError(f"{out}: no table")
    tied, held = [], []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("0", "1", "X") or fields[2] not in ("0", "1", "X"):
            raise MeasureError(f"{out}: unparsed line '{line}'")
        pin, before, after, gate = fields
        if before != "X":
            tied.append(pin)
        elif after != "X":
            held.append((pin, gate))
    count = len(lines) - 1
    if count == 0:
        raise MeasureError(f"{out}: no clock pin")
    print(f"{sdc}: {count} clock pins; {len(tied)} constant in the netlist alone; {len(held)} held constant by the file")
    gates = {}
    for pin, gate in held:
        gates.setdefault(gate, []).append(pin)
    for gate, pins in sorted(gates.items()):
        print(f"  held constant behind {gate}: {len(pins)} pins, such as {pins[0]}")
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, action="append", metavar="MODE=FILE",
                        help="a constraint file and the mode name that it is read under (SIGNOFF_MODE)")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--session", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--session-out", type=pathlib.Path, help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    try:
        if arguments.session:
            mode, _, sdc = arguments.sdc[0].partition("=")
            session(arguments.odb, sdc, mode, arguments.session_out)
            return 0
        if arguments.out is None:
            raise MeasureError("--out is needed")
        if not arguments.odb.is_file():
            raise MeasureError(f"no database {arguments.odb}")
        arguments.out.mkdir(parents=True, exist_ok=True)
        failed = False
        for entry in arguments.sdc:
            mode, _, sdc = entry.partition("=")
            if not mode or not sdc or not pathlib.Path(sdc).is_file():
                raise MeasureError(f"no mode and constraint file in '{entry}'")
            name = pathlib.Path(sdc).stem
            out = (arguments.out / f"{name}.tsv").resolve()
            log = arguments.out / f"{name}.log"
            out.unlink(missing_ok=True)
            command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", str(HERE), "--session",
                       "--odb", str(arguments.odb.resolve()), "--sdc", f"{mode}={pathlib.Path(sdc).resolve()}",
                       "--session-out", str(out)]
            with log.open("w") as stream:
                try:
                    result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
                except subprocess.TimeoutExpired:
                    raise MeasureError(f"{sdc}: session timed out after {arguments.timeout} s ({log})")
            if result.returncode != 0 or not out.is_file():
                raise MeasureError(f"{sdc}: session failed with {result.returncode} ({log})")
            failed = bool(judge(sdc, out)) or failed
        print("FAIL: clock pins held constant by a constraint file" if failed else
              "PASS: no constraint file holds a clock pin constant")
        return 1 if failed else 0
    except MeasureError as error:
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
