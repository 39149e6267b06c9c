#!/usr/bin/env python3
"""Formal equivalence of a release's RTL with an earlier release's, for the revision ECOs."""

import argparse
import functools
import importlib.util
import json
import pathlib
import shutil
import sys
import time

# Proof, pairing and verdict of the release check
sys.dont_write_bytecode = True
_path = pathlib.Path(__file__).resolve().parent / "equiv_release.py"
_spec = importlib.util.spec_from_file_location("equiv_release", _path)
release = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(release)
Failure = release.Failure
ROOT = release.ROOT

# Core reset hold and clock-gate points of the release 1.3 check
_path = pathlib.Path(__file__).resolve().parent / "equiv_eco.py"
_spec = importlib.util.spec_from_file_location("equiv_eco", _path)
eco = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(eco)

# The revision cells are kit cells, which the proof reads through the project's own models
TIE_MODELS = ["tb/models/TIEHIx1_ASAP7_75t_L.v", "tb/models/TIELOx1_ASAP7_75t_L.v"]

# Fault run
# --fault sets ID's version to 0x03 in a copy of the new RTL, which must leave port_rdata[1]
# unproven.
FAULT_FILE = "rtl/rqt_seq_regs.sv"
FAULT_OLD = "32'h5251_5401"
FAULT_NEW = "32'h5251_5403"


def faulty_copy(paths, folder):
    if folder.exists():
        shutil.rmtree(folder)
    # The sources may be a release's copy under build/, so the file is found by its tail
    copies = []
    faulted = 0
    for path in paths:
        name = path.relative_to(ROOT)
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = path.read_text()
        if name.as_posix() == FAULT_FILE or name.as_posix().endswith("/src/" + FAULT_FILE):
            if text.count(FAULT_OLD) != 1:
                raise Failure(f"{FAULT_FILE} no longer has exactly one '{FAULT_OLD}'")
            text = text.replace(FAULT_OLD, FAULT_NEW)
            faulted += 1
        copy.write_text(text)
        copies.append(copy)
    if faulted != 1:
        raise Failure(f"{FAULT_FILE} is not in the file list once")
    return copies


# Release 1.5 against release 1.4.1
STORE_GOLD = "build/base-1.4.1/design.json"
STORE_OUT = "build/equiv-1.5"
LAST_RESET = "u_seq.rst_last"
STORE_WRAPPERS = ["u_out.u_ls0", "u_out.u_ls1", "u_out.u_ls2", "u_out.u_ls3", "u_merge.u_drs"]

# The release 1.3 check's enable points, on the five store gates in place of its nine
eco.SRAM_WRAPPERS = STORE_WRAPPERS

# read_slang gives every port on the way up its own buffered net, so both names of ID's version
# bits are cut. A name left on its tie cells would be a point reading 0x01 against 0x02.
VERSION_NETS = ["u_seq.u_regs.version", "u_seq.u_regs.u_revision.version"]


def store_reset_read_design(name, sources, liberty, work, hold):
    lines = eco.read_design(name, sources, liberty, work, hold)
    position = lines.index("flatten") + 1

    # Version bits as free inputs
    cut = [f"select -assert-count 1 w:{net}" for net in VERSION_NETS]
    cut.append(f"expose -input {' '.join(f'w:{net}' for net in VERSION_NETS)}")

    # Store clock-gate enables
    # The reset input and the clock_enable net of each store wrapper get no point, so that the
    # change is judged at u_icg.en alone. A point on the reset input would stand for store_rst
    # wherever release 1.5 reads it, and so hide any other use of it.
    hidden = [f"w:{wrapper}.{net}" for wrapper in STORE_WRAPPERS for net in ("rst", "clock_enable")]
    cut += [f"select -assert-count 1 {wire}" for wire in hidden]
    cut.append(f"rename -hide {' '.join(hidden)}")

    # Reset one cycle later
    # Holding it at 0 stands for the core reset one cycle later only when that is what it is, so
    # its D input must reach the synchronizer's output through buffers alone and its clock must be
    # the synchronizer's.
    register = f"w:{LAST_RESET} %ci1 t:$dff %i"
    synchronizer = f"w:{eco.CORE_RESET} %ci1 t:$dff %i"
    if name == "gate":
        cut += [
            f"select -assert-count 1 {register}",
            f"select -assert-count 1 {register} %ci1:+$dff[D] %ci*:+$buf[A,Y] w:{eco.CORE_RESET} %i",
            f"select -assert-min 1 {register} %ci1:+$dff[CLK] %ci*:+$buf[A,Y] "
            f"{synchronizer} %ci1:+$dff[CLK] %ci*:+$buf[A,Y] %i",
        ]
    else:
        cut.append(f"select -assert-none w:{LAST_RESET}")
    lines[position:position] = cut

    # Core reset held released, and the reset one cycle later with it
    # rst_last has no twin in release 1.4.1, and with the core reset tied to 0 it is 0 from the
    # second cycle on, so it is removed and tied to 0 as well. The proof then covers every cycle
    # outside the core reset and the one cycle after it, which is where release 1.5 keeps the
    # store clocks shut.
    if hold and name == "gate":
        position = lines.index(f"connect -set {eco.CORE_RESET} 1'b0") + 1
        lines[position:position] = [
            f"delete {register}",
            f"connect -set {LAST_RESET} 1'b0",
        ]
    return lines


def version_inputs(json_path):
    module = json.loads(json_path.read_text())["modules"]["equiv"]
    ports = module["ports"]
    netnames = module["netnames"]
    for net in VERSION_NETS:
        port = ports.get(net)
        if port is None or port["direction"] != "input" or len(port["bits"]) != 8:
            raise Failure(f"{net} is not an 8-bit input of the proof")
        for side in ("gold", "gate"):
            if netnames.get(f"{net}_{side}", {}).get("bits") != port["bits"]:
                raise Failure(f"{net} of the {side} design is not the shared input")

    # Both sides must still read the free bits, or the cut proves nothing
    bits = set(ports[VERSION_NETS[0]]["bits"])
    readers = {"gold": 0, "gate": 0}
    for name, cell in module["cells"].items():
        side = name.rsplit("_", 1)[-1]
        if side not in readers:
            continue
        directions = cell.get("port_directions", {})
        if any(directions.get(pin) == "input" and bits & set(signal) for pin, signal in cell["connections"].items()):
            readers[side] += 1
    if not all(readers.values()):
        raise Failure(f"{VERSION_NETS[0]} is read by {readers['gold']} cells of release 1.4.1 and {readers['gate']} of release 1.5")
    return readers


def store_reset_check(gold, new_design, hold, out):
    start = time.monotonic()
    work = out / ("check" if hold else "no-hold")
    try:
        work.mkdir(parents=True, exist_ok=True)
        for stale in list(work.glob("*.il")) + [work / "equiv.json", work / "pairing.json", work / "yosys.log"]:
            stale.unlink(missing_ok=True)
        if not (ROOT / gold).is_file():
            raise Failure(f"{gold} is missing (scripts/eco_copy.py --reverse makes it)")
        if not (ROOT / new_design).is_file():
            raise Failure(f"{new_design} is missing")
        old, old_macros = release.tree_sources(gold)
        new, new_macros = release.tree_sources(new_design)
        models = [ROOT / name for name in TIE_MODELS]
        missing = [str(path) for path in models if not path.is_file()]
        if missing:
            raise Failure(f"missing models: {', '.join(missing)}")
        if old_macros != new_macros:
            raise Failure(f"the SRAM macros changed from {old_macros} to {new_macros}")
        liberty = release.libraries(new_macros)
        print(f"Release 1.4.1 ({gold}): {len(old)} files. Release 1.5 ({new_design}): {len(new)} files")
        print(f"Core reset {eco.CORE_RESET} and {LAST_RESET}: {'held at 0' if hold else 'free'}")

        # Yosys
        release.read_design = functools.partial(store_reset_read_design, work=work, hold=hold)
        script = release.yosys_script(old + models, new + models, liberty, work)
        returncode, log_text, stderr = release.run_yosys(script, work)
        errors = [line for line in (log_text + stderr).splitlines() if line.startswith("ERROR")]
        no_model = [line for line in log_text.splitlines() if "No SAT model" in line]
        if not (work / "equiv.json").is_file():
            raise Failure(errors[0] if errors else f"yosys stopped before pairing (exit {returncode}), see {work / 'yosys.log'}")

        # Version bits
        readers = version_inputs(work / "equiv.json")
        print(f"Version bits {VERSION_NETS[0]}: one free input of both designs, "
              f"read by {readers['gold']} cells of release 1.4.1 and {readers['gate']} of release 1.5")

        # Pairing
        entries = eco.enable_points(work / "equiv.json", work / "pairing.json")
        found = release.pairing(work / "pairing.json")
        problems = found["problems"]
        print(f"Register bits paired by name and clock: {found['pairs']} "
              f"(release 1.4.1 {found['gold_registers']}, release 1.5 {found['gate_registers']})")
        print(f"Black boxes paired: {found['boxes']}. Output bits: {found['outputs']}")

        # Without the hold the reset one cycle later is a register of release 1.5 alone
        unpaired = f"register bit {LAST_RESET}[0] of the new RTL has no twin"
        if not hold:
            if unpaired in problems:
                problems.remove(unpaired)
                print(f"Unpaired, accepted without the hold: {LAST_RESET}")
            else:
                problems.append(f"{LAST_RESET} is not reported unpaired")
        for problem in problems[:10]:
            print(f"  {problem}")

        # Proof
        total, proven, unproven, _ = release.status(log_text)
        print(f"Points proven: {proven} of {total}")
        failed = eco.unproven_cells(log_text)
        if len(failed) != unproven:
            raise Failure(f"equiv_status reports {unproven} unproven points but lists {len(failed)}")
        for _, signal in failed[:20]:
            name, _, index = signal.partition(" ")
            print(f"  unproven: {name.removeprefix(chr(92)).removesuffix('_gold')}{index}")
        enables_only = {cell for cell, _ in failed} == set(entries)
        if not hold:
            if enables_only:
                print(f"Unproven points are exactly the ENA inputs of the {len(entries)} store clock gates: "
                      f"{', '.join(entries.values())}")
            else:
                print(f"Unproven points are not exactly the ENA inputs of the {len(entries)} store clock gates")
        print(f"Ran in {time.monotonic() - start:.0f} s, log {work / 'yosys.log'}")

        if no_model:
            raise Failure(f"{len(no_model)} cells have no SAT model: {no_model[0].strip()}")
        if problems:
            raise Failure(f"{len(problems)} pairing problems, the first: {problems[0]}")
        if total != found["equiv"] + len(entries):
            raise Failure(f"equiv_status counted {total} points, equiv_make made {found['equiv'] + len(entries)}")
        if unproven or proven != total:
            detail = ""
            if not hold:
                detail = ", the store clock-gate enables" if enables_only else ", not only the store clock-gate enables"
            raise Failure(f"{unproven} of {total} points unproven{detail}")
        if returncode != 0:
            raise Failure(errors[0] if errors else f"yosys exited with {returncode}")
    except Failure as failure:
        release.verdict(str(failure))
    except Exception as error:
        release.verdict(f"{type(error).__name__}: {error}")
    release.verdict()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", help="the earlier release's design description "
                        f"(build/base-1.4/design.json, with --store-reset {STORE_GOLD})")
    parser.add_argument("--new", default="design.json", help="the new release's design description")
    parser.add_argument("--fault", action="store_true", help="check a copy of the new RTL with another version")
    parser.add_argument("--store-reset", action="store_true",
                        help="release 1.5 against release 1.4.1, version bits aside, with the core reset held released")
    parser.add_argument("--no-hold", action="store_true",
                        help="with --store-reset, leave the core reset free, which must fail at the five store clock-gate enables")
    parser.add_argument("--out", help=f"work folder (build/equiv-1.4.1, with --store-reset {STORE_OUT})")
    arguments = parser.parse_args()
    if arguments.store_reset:
        if arguments.fault:
            parser.error("--fault is for the release 1.4.1 check only")
        gold = arguments.gold or STORE_GOLD
        out = pathlib.Path(arguments.out or ROOT / STORE_OUT).resolve()
        store_reset_check(gold, arguments.new, not arguments.no_hold, out)
        return
    if arguments.no_hold:
        parser.error("--no-hold needs --store-reset")
    arguments.gold = arguments.gold or "build/base-1.4/design.json"
    arguments.out = arguments.out or str(ROOT / "build/equiv-1.4.1")

    start = time.monotonic()
    out = pathlib.Path(arguments.out).resolve()
    work = out / ("fault" if arguments.fault else "check")
    try:
        work.mkdir(parents=True, exist_ok=True)
        for stale in [work / "equiv.json", work / "yosys.log"]:
            stale.unlink(missing_ok=True)
        if not (ROOT / arguments.gold).is_file():
            raise Failure(f"{arguments.gold} is missing (scripts/eco_copy.py --reverse makes it)")
        old, old_macros = release.tree_sources(arguments.gold)
        new, new_macros = release.tree_sources(arguments.new)
        if arguments.fault:
            new = faulty_copy(new, work / "rtl")
            print(f"Fault: {FAULT_FILE}, '{FAULT_OLD}' made '{FAULT_NEW}'")
        models = [ROOT / name for name in TIE_MODELS]
        missing = [str(path) for path in models if not path.is_file()]
        if missing:
            raise Failure(f"missing models: {', '.join(missing)}")
        if old_macros != new_macros:
            raise Failure(f"the SRAM macros changed from {old_macros} to {new_macros}")
        liberty = release.libraries(new_macros)
        print(f"Earlier release ({arguments.gold}): {len(old)} files. Repository: {len(new)} files")

        # Yosys
        returncode, log_text, stderr = release.run_yosys(release.yosys_script(old, new + models, liberty, work), work)
        errors = [line for line in (log_text + stderr).splitlines() if line.startswith("ERROR")]
        no_model = [line for line in log_text.splitlines() if "No SAT model" in line]
        if not (work / "equiv.json").is_file():
            raise Failure(errors[0] if errors else f"yosys stopped before pairing (exit {returncode}), see {work / 'yosys.log'}")

        # Pairing
        found = release.pairing(work / "equiv.json")
        print(f"Register bits paired by name and clock: {found['pairs']} "
              f"(earlier {found['gold_registers']}, repository {found['gate_registers']})")
        print(f"Black boxes paired: {found['boxes']}. Output bits: {found['outputs']}")
        for problem in found["problems"][:10]:
            print(f"  {problem}")

        # Proof
        total, proven, unproven, unproven_names = release.status(log_text)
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
        release.verdict(str(failure))
    except (OSError, ValueError, KeyError) as error:
        release.verdict(f"{type(error).__name__}: {error}")
    release.verdict()


if __name__ == "__main__":
    main()
