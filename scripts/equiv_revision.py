#!/usr/bin/env python3
"""Formal equivalence of the repository's RTL with an earlier release's, for the revision ECOs."""

import argparse
import importlib.util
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", default="build/base-1.4/design.json", help="the earlier release's design description")
    parser.add_argument("--fault", action="store_true", help="check a copy of the new RTL with another version")
    parser.add_argument("--out", default=str(ROOT / "build/equiv-1.4.1"))
    arguments = parser.parse_args()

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
        new, new_macros = release.tree_sources()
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
