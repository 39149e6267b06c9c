#!/usr/bin/env python3
"""Idle and quarter-load power of rqt_lane against full load, from three sign-off power reports."""

import argparse
import json
import pathlib
import sys

LIMITS = {"idle": 0.15, "quarter": 0.40}

# The sign-off total includes the macros, with the fixed SRAM power that the drop analysis adds
# to every macro in every run. The ratios are of standard-cell power, so the macro and pad
# figures are taken off the total.
TOTAL = "power_mw"
MACRO = "macro_power_mw"
PAD = "pad_power_mw"


def figure(report, name):
    figures = report.get("figures") or {}
    if name in figures:
        return figures[name]
    entry = ((report.get("checks") or {}).get("power") or {}).get("figures", {}).get(name)
    return entry.get("value") if isinstance(entry, dict) else entry


def read(load, path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise RuntimeError(f"no report {path}")
    report = json.loads(path.read_text())

    power = (report.get("checks") or {}).get("power")
    if power is None:
        raise RuntimeError(f"{path} holds no power check")
    if power.get("status") != "pass":
        raise RuntimeError(f"the power check of {path} did not pass (status {power.get('status')})")

    values = {}
    for name in (TOTAL, MACRO):
        value = figure(report, name)
        if not isinstance(value, (int, float)):
            raise RuntimeError(f"{path} has no figure {name}")
        values[name] = float(value)
    pad = figure(report, PAD)
    values[PAD] = float(pad) if isinstance(pad, (int, float)) else 0.0
    values["cells"] = values[TOTAL] - values[MACRO] - values[PAD]
    if values["cells"] <= 0:
        raise RuntimeError(f"{path} gives no standard-cell power ({values[TOTAL]} mW in all)")
    print(f"{load:8} {values[TOTAL]:10.3f} {values[MACRO]:10.3f} {values[PAD]:8.3f} {values['cells']:12.3f}  {path}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Power ratios of idle and quarter load to full load.")
    parser.add_argument("full", help="report.json of the full-load power run")
    parser.add_argument("quarter", help="report.json of the quarter-load power run")
    parser.add_argument("idle", help="report.json of the idle power run")
    parser.add_argument("--full-limit-mw", type=float,
                        help="most standard-cell power at full load, for the grade's energy a CU")
    arguments = parser.parse_args()

    paths = [pathlib.Path(arguments.full), pathlib.Path(arguments.quarter), pathlib.Path(arguments.idle)]
    if len({path.resolve() for path in paths}) != 3:
        raise RuntimeError("the three loads must come from three different reports")

    print(f"{'Load':8} {'Total mW':>10} {'Macro mW':>10} {'Pad mW':>8} {'Cells mW':>12}")
    runs = {load: read(load, path) for load, path in zip(("full", "quarter", "idle"), paths)}

    failed = False
    for load, limit in LIMITS.items():
        ratio = runs[load]["cells"] / runs["full"]["cells"]
        total_ratio = runs[load][TOTAL] / runs["full"][TOTAL]
        passed = ratio <= limit
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {load}_ratio: standard-cell power {ratio:.3f} of full load, "
              f"limit {limit:.2f} (total power {total_ratio:.3f}, not judged)")
    if arguments.full_limit_mw is not None:
        full = runs["full"]["cells"]
        passed = full <= arguments.full_limit_mw
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} full_cells: standard-cell power {full:.2f} mW at full load, "
              f"limit {arguments.full_limit_mw:.2f} mW")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check_power_ratio could not run: {error!r}")
        sys.exit(1)
