#!/usr/bin/env python3
"""Formal equivalence of the lane's RTL at N_MULT 32 with release 1.0's RTL (commit f464d98)."""

import argparse
import collections
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

RELEASE = "f464d98"
TOP = "rqt_lane"
CLOCK_GATE_LIBRARY = "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
YOSYS_SECONDS = 1200
THREADS = 2

# Fault run
# --fault sets bit 0 of the quantizer's scale for QP mod 6 = 4 (16384 becomes 16385) in a copy of
# the RTL under the build folder. It was seen to fail with one point unproven, u_quant.scale[0].
# Every point past it reads the release's value of that signal, so only the first one fails.
FAULT_FILE = "rtl/rqt_quant.sv"
FAULT_OLD = "3'd4: scale = 15'd16384;"
FAULT_NEW = "3'd4: scale = 15'd16385;"

ROOT = pathlib.Path(__file__).resolve().parent.parent

# State elements, of which only the synchronous registers have a SAT model
REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
STATE_PATTERN = re.compile(r"^\$_?(.*dff.*|ff|_ff_|.*dlatch.*|sr|_sr_.*|mem.*)$", re.IGNORECASE)


class Failure(Exception):
    pass


def verdict(reason=None):
    if reason is None:
        print("EQUIV PASS")
        sys.exit(0)
    print(f"EQUIV FAIL: {reason}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True)
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        raise Failure(f"git {' '.join(arguments)}: {message[-1] if message else 'failed'}")
    return result.stdout


def file_list(text, source):
    try:
        design = json.loads(text)
        files = design["files"]
        macros = design["macros"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the file list of {source}: {error}")
    if not files or not all(isinstance(name, str) for name in files):
        raise Failure(f"{source} lists no RTL files")
    return files, macros


def release_sources(folder):
    git("cat-file", "-e", f"{RELEASE}^{{commit}}")
    files, macros = file_list(git("show", f"{RELEASE}:design.json"), f"design.json at {RELEASE}")
    if folder.exists():
        shutil.rmtree(folder)
    paths = []
    for name in files:
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(git("show", f"{RELEASE}:{name}"))
        paths.append(path)
    return paths, macros


def tree_sources(name="design.json"):
    design = ROOT / name
    if not design.is_file():
        raise Failure(f"{name} is missing")
    files, macros = file_list(design.read_text(), name)
    paths = [ROOT / name for name in files]
    missing = [str(path.relative_to(ROOT)) for path in paths if not path.is_file()]
    if missing:
        raise Failure(f"missing RTL files: {', '.join(missing)}")
    return paths, macros


def faulty_copy(paths, folder):
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for path in paths:
        name = path.relative_to(ROOT)
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = path.read_text()
        if str(name) == FAULT_FILE:
            if text.count(FAULT_OLD) != 1:
                raise Failure(f"{FAULT_FILE} no longer has exactly one '{FAULT_OLD}'")
            text = text.replace(FAULT_OLD, FAULT_NEW)
        copy.write_text(text)
        copies.append(copy)
    if folder / FAULT_FILE not in copies:
        raise Failure(f"{FAULT_FILE} is not in the file list")
    return copies


def libraries(macros):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    paths = [platform / f"{macro}.lib" for macro in macros] + [platform / CLOCK_GATE_LIBRARY]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise Failure(f"missing Liberty files: {', '.join(missing)}")
    return paths


def read_design(name, sources, liberty):
    # proc -norom and memory -nordff keep case tables as logic and leave the read registers of
    # the arrays alone, so that no flip-flop ends up with a generated name that cannot be paired.
    # The immediate assertions have no SAT model and no function, so they are dropped.
    lines = [f"read_liberty -lib {' '.join(str(path) for path in liberty)}"]
    lines.append(f"read_slang --threads {THREADS} --top {TOP} {' '.join(str(path) for path in sources)}")
    lines += [
        f"hierarchy -top {TOP}",
        "proc -norom",
        "flatten",
        "chformal -remove",
        "memory -nordff",
        f"rename {TOP} {name}",
    ]
    return lines


def yosys_script(old, new, liberty, work):
    lines = read_design("gold", old, liberty)
    lines.append("design -stash gold")
    lines += read_design("gate", new, liberty)
    lines.append("design -copy-from gold -as gold gold")

    # Pairing by name
    # equiv_make puts an $equiv cell on every named signal that both designs have, and both sides
    # then read the release's value of it. Black boxes of one name are merged into one, so that
    # their inputs become $equiv cells and their outputs are shared.
    lines += [
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        f"write_json {work / 'equiv.json'}",
    ]

    # Proof
    # equiv_simple proves each $equiv cell from its fanin through one register stage (-seq 1).
    # When the paired signals and the inputs agree in one cycle, every pair agrees in the next.
    # With every register paired, as pairing() checks, the outputs and every flip-flop's next
    # state are then the same function in both designs. Identical cells have identical inputs
    # by now, so opt_merge folds them first and the SAT solver sees only the cones that differ.
    # The $equiv cells are kept out of opt_merge so that none is lost.
    lines += [
        "opt_merge t:$equiv %n",
        "equiv_simple -seq 1",
        "equiv_status",
        "equiv_status -assert",
    ]
    return "\n".join(lines) + "\n"


def run_yosys(script, work):
    if shutil.which("yosys") is None:
        raise Failure("yosys is not installed")
    script_path = work / "equiv.ys"
    script_path.write_text(script)
    log = work / "yosys.log"
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script_path)],
                                capture_output=True, timeout=YOSYS_SECONDS, env=environment)
    except subprocess.TimeoutExpired:
        raise Failure(f"yosys timed out after {YOSYS_SECONDS} s, see {log}")
    text = log.read_text(errors="replace") if log.is_file() else ""
    return result.returncode, text, result.stderr.decode(errors="replace")


def pairing(json_path):
    if not json_path.is_file():
        raise Failure(f"yosys wrote no {json_path.name}")
    module = json.loads(json_path.read_text())["modules"]["equiv"]
    cells = module["cells"]
    problems = []

    # Registers on each side
    registers = {"gold": {}, "gate": {}}
    for name, cell in cells.items():
        kind = cell["type"]
        if not STATE_PATTERN.match(kind):
            continue
        if kind not in REGISTER_TYPES:
            problems.append(f"{name} of type {kind} has no SAT model")
            continue
        side = name.rsplit("_", 1)[-1]
        if side not in registers:
            problems.append(f"register {name} belongs to neither design")
            continue
        label = name.removeprefix("$driver$").rsplit("_", 1)[0]
        for index, bit in enumerate(cell["connections"]["Q"]):
            registers[side][bit] = (cell, f"{label}[{index}]")

    # Flip-flop pairs through the $equiv cells on their outputs
    partners = {"gold": collections.defaultdict(set), "gate": collections.defaultdict(set)}
    outputs_proven = set()
    equiv_count = 0
    for cell in cells.values():
        if cell["type"] != "$equiv":
            continue
        equiv_count += 1
        gold_bit = cell["connections"]["A"][0]
        gate_bit = cell["connections"]["B"][0]
        outputs_proven.add(cell["connections"]["Y"][0])
        if gold_bit in registers["gold"] or gate_bit in registers["gate"]:
            partners["gold"][gold_bit].add(gate_bit)
            partners["gate"][gate_bit].add(gold_bit)

    # The SAT model steps every register on every cycle and never looks at its clock. A register
    # moved to another clock gate would pass the proof, so the clock of each pair is compared here.
    pairs = 0
    for side, other in (("gold", "gate"), ("gate", "gold")):
        for bit, (cell, label) in registers[side].items():
            twins = partners[side].get(bit, set())
            if len(twins) != 1 or next(iter(twins)) not in registers[other]:
                problems.append(f"register bit {label} of the {'release' if side == 'gold' else 'new RTL'} has no twin")
                continue
            if side == "gate":
                continue
            twin, _ = registers[other][next(iter(twins))]
            if twin["type"] != cell["type"] or twin["parameters"].get("CLK_POLARITY") != cell["parameters"].get("CLK_POLARITY"):
                problems.append(f"register bit {label} changed type or clock edge")
            elif twin["connections"]["CLK"] != cell["connections"]["CLK"]:
                problems.append(f"register bit {label} moved to another clock")
            else:
                pairs += 1

    # Black boxes, merged by name when they match
    boxes = [name for name, cell in cells.items() if not cell["type"].startswith("$")]
    for name in boxes:
        if name.endswith("_gold") or name.endswith("_gate"):
            problems.append(f"black box {name} has no twin")

    # Undriven bits
    # equiv_make ties an undriven bit to x, and the SAT model reads x as 0 on both sides, so a
    # bit left undriven on one side only is caught here instead.
    netnames = module["netnames"]
    for name, net in netnames.items():
        twin = netnames.get(name.removesuffix("_gold") + "_gate")
        if net["hide_name"] or not name.endswith("_gold") or twin is None:
            continue
        if len(twin["bits"]) != len(net["bits"]):
            continue
        for index, (gold_bit, gate_bit) in enumerate(zip(net["bits"], twin["bits"])):
            if (gold_bit == "x") != (gate_bit == "x"):
                problems.append(f"bit {name.removesuffix('_gold')}[{index}] is undriven on one side only")

    # Outputs
    output_bits = [bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]]
    unproven_outputs = [bit for bit in output_bits if bit not in outputs_proven]
    if unproven_outputs:
        problems.append(f"{len(unproven_outputs)} output bits have no $equiv cell")

    return {
        "problems": problems,
        "pairs": pairs,
        "gold_registers": len(registers["gold"]),
        "gate_registers": len(registers["gate"]),
        "boxes": len(boxes),
        "outputs": len(output_bits),
        "equiv": equiv_count,
    }


def status(log_text):
    report = log_text.rpartition("Executing EQUIV_STATUS pass")[2]
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", report)
    if found is None:
        raise Failure("the log has no equiv_status report")
    total, proven, unproven = (int(value) for value in found.groups())
    unproven_names = re.findall(r"Unproven \$equiv \S+: (\S+) \[(\d+)\]", report)
    return total, proven, unproven, unproven_names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", action="store_true", help="check a copy of the RTL with one constant bit changed")
    parser.add_argument("--design", default="design.json", help="design description of the RTL to check")
    parser.add_argument("--out", default=str(ROOT / "build/equiv"))
    arguments = parser.parse_args()

    start = time.monotonic()
    out = pathlib.Path(arguments.out).resolve()
    work = out / ("fault" if arguments.fault else "check")
    try:
        work.mkdir(parents=True, exist_ok=True)
        old, old_macros = release_sources(out / "release")
        new, new_macros = tree_sources(arguments.design)
        if arguments.fault:
            new = faulty_copy(new, work / "rtl")
            print(f"Fault: {FAULT_FILE}, '{FAULT_OLD}' made '{FAULT_NEW}'")
        if old_macros != new_macros:
            raise Failure(f"the SRAM macros changed from {old_macros} to {new_macros}")
        liberty = libraries(new_macros)
        print(f"Release {RELEASE}: {len(old)} files. New RTL: {len(new)} files")

        # Yosys
        returncode, log_text, stderr = run_yosys(yosys_script(old, new, liberty, work), work)
        errors = [line for line in (log_text + stderr).splitlines() if line.startswith("ERROR")]
        no_model = [line for line in log_text.splitlines() if "No SAT model" in line]
        if not (work / "equiv.json").is_file():
            raise Failure(errors[0] if errors else f"yosys stopped before pairing (exit {returncode}), see {work / 'yosys.log'}")

        # Pairing
        found = pairing(work / "equiv.json")
        print(f"Register bits paired by name and clock: {found['pairs']} "
              f"(release {found['gold_registers']}, new {found['gate_registers']})")
        print(f"Black boxes paired: {found['boxes']}. Output bits: {found['outputs']}")
        for problem in found["problems"][:10]:
            print(f"  {problem}")

        # Proof
        total, proven, unproven, unproven_names = status(log_text)
        print(f"Points proven: {proven} of {total}")
        for name, index in unproven_names[:8]:
            print(f"  unproven: {name.removeprefix(chr(92)).removesuffix('_gold')}[{index}]")
        print(f"Ran in {time.monotonic() - start:.0f} s, log {work / 'yosys.log'}")

        if no_model:
            raise Failure(f"{len(no_model)} cells have no SAT model: {no_model[0].strip()}")
        if found["problems"]:
            raise Failure(f"{len(found['problems'])} pairing problems, the first: {found['problems'][0]}")
        if total != found["equiv"]:
            raise Failure(f"equiv_status counted {total} points, equiv_make made {found['equiv']}")
        if unproven or proven != total:
            raise Failure(f"{unproven} of {total} points unproven")
        if returncode != 0:
            raise Failure(errors[0] if errors else f"yosys exited with {returncode}")
    except Failure as failure:
        verdict(str(failure))
    except (OSError, ValueError, KeyError) as error:
        verdict(f"{type(error).__name__}: {error}")
    verdict()


if __name__ == "__main__":
    main()
