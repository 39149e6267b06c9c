#!/usr/bin/env python3
"""Timing endpoints of rqt_lane's netlist that a sign-off run's slack tables leave out, by mode.

The netlist's endpoints are read from a laid-out database (in an openroad -python session of its
own): every instance pin whose cell view has a setup, hold, recovery or removal check on it, and
every output port. For each mode of a sign-off run, the endpoints that have no setup and no hold
slack in any corner's table (timing/MODE/CORNER/sta.tsv) are sorted by what keeps them out:

- tied: driven by a tie cell, so it carries a constant;
- unused spare: a pin of a spare flip-flop whose clock is tied off in the netlist;
- scan enable: an SE pin, which each mode's case value holds constant;
- always-on gate enable: the ENA pin of an always-on clock gate, which takes the inverted shift
  enable and is constant in each mode;
- other: none of these. These are listed one by one.

This reads the tables as data and judges no slack; it exits with 1 when a mode leaves out an
endpoint of the class 'other', with 2 when it cannot read its inputs, and with 0 otherwise.
"""

import argparse
import collections
import gzip
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve()
# Endpoints of the class 'other' printed for each mode; the report file lists all
LISTED = 20
CHECKS = re.compile(r"^\s*timing_type\s*:\s*\"?(setup|hold|recovery|removal)_(rising|falling)\"?\s*;")


class CoverError(Exception):
    pass


def liberty_checks(paths):
    """For each cell, the pins (bus names for buses) that carry a timing check."""
    checked = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin, pin_depth = match.group(2), depth
                if cell and pin and CHECKS.match(line):
                    checked[cell].add(pin)
                depth += line.count("{") - line.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = pin_depth = None
    return checked


SESSION = r"""
import sys
import openroad
from openroad import Tech, Design
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        master = inst.getMaster()
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            driver = "-"
            if net is not None:
                for other in net.getITerms():
                    if other.isOutputSignal():
                        driver = other.getInst().getMaster().getName()
            out.write("\t".join(("pin", inst.getName() + "/" + iterm.getMTerm().getName(), master.getName(), driver)) + "\n")
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            out.write("\t".join(("port", bterm.getName(), "-", "-")) + "\n")
"""


def netlist(odb, work):
    script = work / "endpoint_cover_session.py"
    table = work / "netlist_pins.tsv"
    script.write_text(SESSION)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script), str(odb), str(table)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    if result.returncode != 0 or not table.is_file():
        raise CoverError(f"netlist session failed ({result.returncode}): {result.stdout[-2000:]}")
    pins, ports = [], []
    for line in table.read_text().splitlines():
        kind, name, master, driver = line.split("\t")
        # The database escapes brackets in flattened names; the timer's tables do not
        name = name.replace("\\", "")
        if kind == "pin":
            pins.append((name, master, driver))
        else:
            ports.append(name)
    return pins, ports


def table_endpoints(folder):
    """Endpoints with a setup or hold slack in any corner's table of one mode."""
    tables = sorted(folder.glob("*/sta.tsv"))
    if not tables:
        raise CoverError(f"no table in {folder}")
    ends = set()
    for table in tables:
        found = 0
        with table.open() as stream:
            for line in stream:
                if line.startswith("slack\t"):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) < 7:
                        raise CoverError(f"{table}: unparsed line '{line.strip()}'")
                    ends.add(fields[5])
                    found += 1
        if not found:
            raise CoverError(f"{table}: no slack line")
    return ends, [t.parent.name for t in tables]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", type=pathlib.Path)
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's folder (with liberty/ and timing/)")
    parser.add_argument("--liberty", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        for path in arguments.liberty:
            if not path.is_file():
                raise CoverError(f"no cell view {path}")
        checked = liberty_checks(arguments.liberty)
        pins, ports = netlist(arguments.odb.resolve(), arguments.out)
        # Spare flip-flops whose clock is tied off
        unused = {name.rsplit("/", 1)[0] for name, master, driver in pins
                  if name.endswith("/CLK") and driver.startswith("TIE")}
        endpoints = []
        for name, master, driver in pins:
            inst, pin = name.rsplit("/", 1)
            if pin.split("[")[0] in checked.get(master, ()):
                endpoints.append((name, inst, pin, driver))
        endpoints += [(port, "", port, "-") for port in ports]
        modes = sorted(p.name for p in (arguments.run / "timing").iterdir() if p.is_dir())
        if not modes:
            raise CoverError(f"no mode in {arguments.run / 'timing'}")
        failed = False
        report, summary = [], []
        for mode in modes:
            ends, corners = table_endpoints(arguments.run / "timing" / mode)
            classes = collections.defaultdict(list)
            for name, inst, pin, driver in endpoints:
                if name in ends:
                    classes["timed"].append(name)
                elif driver.startswith("TIE"):
                    classes["tied"].append(name)
                elif inst in unused:
                    classes["unused spare"].append(name)
                elif pin == "SE":
                    classes["scan enable"].append(name)
                elif pin == "ENA" and ".u_icg_always." in name:
                    classes["always-on gate enable"].append(name)
                else:
                    classes["other"].append(name)
            extra = sorted(ends - {e[0] for e in endpoints})
            report.append(f"{mode} ({', '.join(corners)}): {len(endpoints)} endpoints in the netlist; "
                          + "; ".join(f"{key} {len(value)}" for key, value in sorted(classes.items()))
                          + f"; in the tables but not found in the netlist {len(extra)}")
            for name in sorted(classes["other"]):
                report.append(f"  {mode} other: {name}")
            summary.append(report[-1 - len(classes["other"])])
            summary += [f"  {mode} other: {name}" for name in sorted(classes["other"])[:LISTED]]
            for name in extra[:20]:
                report.append(f"  {mode} not in the netlist: {name}")
            failed = failed or bool(classes["other"]) or bool(extra)
        text = "\n".join(report)
        (arguments.out / "endpoint_cover.txt").write_text(text + "\n")
        print("\n".join(summary))
        print("FAIL: endpoints left out of a mode's tables" if failed else "PASS: every endpoint is timed or left out for a stated cause")
        return 1 if failed else 0
    except (CoverError, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
