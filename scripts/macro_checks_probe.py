#!/usr/bin/env python3
"""Probe of scripts/macro_checks.py on a small design whose macro checks are known.

One fakeram_256x64 with every input pin driven by its own DFFHQNx1_ASAP7_75t_L, both on a 1.0 ns
clk (and a cfg_clk that clocks nothing), no placement, and every net given 1 fF of wire in a SPEF of each corner. The derates come
from a project constraint file, with and without its set_timing_derate lines on the macros'
checks; the rest of the probe's constraints is its own (the clock and nothing else). The script
must find every macro input with a 50 ps setup and hold check without the check derate and 55 ps
with it, so 950 ps and 945 ps setup required and 50 ps and 55 ps hold required (within 0.1 ps, the clock's
wire), at each corner;
the probe fails otherwise.
"""

import argparse
import csv
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve()
PROJECT = HERE.parent.parent
PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")
CORNERS = ("SS", "TT", "FF")
MACRO_INPUTS = ["ce_in", "we_in"] + [f"addr_in[{i}]" for i in range(8)] + [f"wd_in[{i}]" for i in range(64)]
# The clock reaches the macro through 1 ohm of wire, which puts its edge up to 0.07 ps late
TOLERANCE = 0.1


def bit(name):
    return name.replace("[", "_").replace("]", "")


def write_design(folder):
    lines = ["module probe (clk, cfg_clk, d);", "  input clk;", "  input cfg_clk;", "  input d;"]
    for pin in MACRO_INPUTS:
        lines.append(f"  wire q_{bit(pin)};")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L ff_{bit(pin)} (.CLK(clk), .D(d), .QN(q_{bit(pin)}));")
    connections = {}
    for pin in MACRO_INPUTS:
        base = pin.split("[")[0]
        connections.setdefault(base, []).append(f"q_{bit(pin)}")
    ports = [f".clk(clk)"]
    for base, nets in connections.items():
        ports.append(f".{base}({{{', '.join(reversed(nets))}}})" if len(nets) > 1 else f".{base}({nets[0]})")
    lines.append(f"  fakeram_256x64 ram ({', '.join(ports)});")
    lines.append("endmodule")
    (folder / "probe.v").write_text("\n".join(lines) + "\n")

    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
            PLATFORM / "lef" / "fakeram_256x64.lef"]
    script = [f"read_lef {{{lef}}}" for lef in lefs]
    script += [f"read_verilog {{{folder / 'probe.v'}}}", "link_design probe", f"write_db {{{folder / 'probe.odb'}}}"]
    (folder / "make_db.tcl").write_text("\n".join(script) + "\n")
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(folder / "make_db.tcl")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not (folder / "probe.odb").is_file():
        sys.exit(f"macro_checks_probe: the database was not written: {result.stdout[-400:]}{result.stderr[-400:]}")

    # 1 fF of wire on every net, on one node that 1 ohm joins to each of its pins
    spef = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"probe\"", "*DATE \"0\"", "*VENDOR \"probe\"",
            "*PROGRAM \"macro_checks_probe\"", "*VERSION \"0\"", "*DESIGN_FLOW \"\"", "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
            "*L_UNIT 1 HENRY", ""]
    nets = {"clk": ("clk", [f"ff_{bit(pin)}:CLK" for pin in MACRO_INPUTS] + ["ram:clk"]),
            "d": ("d", [f"ff_{bit(pin)}:D" for pin in MACRO_INPUTS])}
    for pin in MACRO_INPUTS:
        nets[f"q_{bit(pin)}"] = (f"ff_{bit(pin)}:QN", [f"ram:{pin}"])
    for net, (driver, loads) in nets.items():
        spef += [f"*D_NET {net} 1", "*CONN"]
        spef.append(f"*P {driver} I" if ":" not in driver else f"*I {driver} O")
        spef += [f"*I {load} I" for load in loads]
        spef += ["*CAP", f"1 {net}:1 1", "*RES"]
        spef += [f"{number} {end} {net}:1 1" for number, end in enumerate([driver] + loads, 1)]
        spef += ["*END", ""]
    for corner in CORNERS:
        (folder / "parasitics").mkdir(exist_ok=True)
        (folder / "parasitics" / f"{corner}.spef").write_text("\n".join(spef) + "\n")


def write_constraints(folder, source):
    derates = [line for line in source.read_text().splitlines() if line.startswith("set_timing_derate ")]
    checks = [line for line in derates if "-cell_check" in line]
    if len(checks) != 2:
        sys.exit(f"macro_checks_probe: {source} has {len(checks)} check derates on the macros, not 2")
    clock = ["create_clock -name clk -period 1000 [get_ports clk]", "create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]",
             "set_propagated_clock [all_clocks]", "set_input_delay 0 -clock clk [get_ports d]"]
    files = {}
    for label, lines in (("built", [line for line in derates if "-cell_check" not in line]), ("derated", derates)):
        files[label] = folder / f"{label}.sdc"
        files[label].write_text("\n".join(clock + lines) + "\n")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the probe's files")
    parser.add_argument("--sdc", type=pathlib.Path, default=PROJECT / "constraints" / "rqt_lane.func.sdc",
                        help="constraint file whose derates the probe takes")
    parser.add_argument("--expect", type=float, default=55.0, help="the check, in ps, that the derated file must give")
    arguments = parser.parse_args()
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    write_design(folder)
    sdcs = write_constraints(folder, arguments.sdc.resolve())
    result = subprocess.run([sys.executable, str(HERE.parent / "macro_checks.py"), str(folder / "probe.odb"),
                             "--parasitics", str(folder / "parasitics"), "--sdc", f"built={sdcs['built']}",
                             "--sdc", f"derated={sdcs['derated']}", "--out", str(folder / "measured"), "--threads", "1"],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"macro_checks_probe: macro_checks.py failed: {result.stderr.strip()}")

    expected = {"built": 50.0, "derated": arguments.expect}
    misses = 0
    for label, check_ps in expected.items():
        for corner in CORNERS:
            with open(folder / "measured" / f"{label}_{corner}.tsv") as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
            for check, required in (("setup", 1000.0 - check_ps), ("hold", check_ps)):
                found = [row for row in rows if row["check"] == check]
                if len(found) != len(MACRO_INPUTS):
                    print(f"MISS {label} {corner} {check}: {len(found)} pins, not {len(MACRO_INPUTS)}")
                    misses += 1
                    continue
                wrong = [row for row in found if abs(float(row["required_ps"]) - required) > TOLERANCE
                         or abs(float(row["margin_ps"]) - check_ps) > 0.001]
                if wrong:
                    print(f"MISS {label} {corner} {check}: {len(wrong)} pins off, such as {wrong[0]['pin']} "
                          f"required {wrong[0]['required_ps']} check {wrong[0]['margin_ps']}, expected {required} and {check_ps}")
                    misses += 1
                else:
                    print(f"ok {label} {corner} {check}: {len(found)} pins, required {required:.2f} ps, check {check_ps:.2f} ps")
    print(f"MACRO CHECKS PROBE {'FAIL' if misses else 'PASS'}: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
