#!/usr/bin/env python3
"""Formal equivalence of release 1.3's RTL with release 1.2's, with the core reset released."""

import argparse
import functools
import importlib.util
import json
import pathlib
import re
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
release_read_design = release.read_design

BASE_DESIGN = "build/base-1.2/design.json"
ECO_DESIGN = "build/base-1.4/design.json"
CORE_RESET = "u_seq.u_rst_core.rst"
GUARD_REGISTERS = {"reset_seen", "reset_history"}
SRAM_WRAPPERS = [
    "u_in.u_rb0",
    "u_in.u_rb1",
    "u_xform.u_tb0",
    "u_xform.u_tb1",
    "u_out.u_ls0",
    "u_out.u_ls1",
    "u_out.u_ls2",
    "u_out.u_ls3",
    "u_merge.u_drs",
]
STATE_SELECTION = "t:$*ff* t:$*FF* t:$*latch* t:$*LATCH* t:$sr t:$_SR_* m:*"


def read_design(name, sources, liberty, work, hold):
    lines = release_read_design(name, sources, liberty)
    for anchor in ("flatten", "chformal -remove"):
        if lines.count(anchor) != 1:
            raise Failure(f"the release check's read script no longer has one '{anchor}'")

    # Core reset held released
    # The ECO changes the design only while the core reset is asserted (each SRAM gate enable
    # becomes ce & ~rst, and the assertion guards feed only assertions), so the synchronizer's output
    # register is removed and its net tied to 0. The proof then covers every cycle in which the core
    # reset is not in effect. The configuration reset stays free. The macros are black boxes, so
    # what a reset leaves in them is not compared.
    if hold:
        position = lines.index("flatten") + 1
        lines[position:position] = [
            f"select -assert-count 1 w:{CORE_RESET} %ci1 t:$dff %i",
            f"delete w:{CORE_RESET} %ci1 t:$dff %i",
            f"connect -set {CORE_RESET} 1'b0",
        ]

    # Sweep of unread registers
    # chformal -remove leaves the assertion guards (reset_seen, reset_history) with no reader, and they must go before pairing.
    # The memory pass would sweep them too, but here the sweep is explicit and both sides' state
    # is dumped around it, so that sweep_report() can show what it removed.
    position = lines.index("chformal -remove") + 1
    lines[position:position] = [
        f"dump -o {work / f'{name}_before_sweep.il'} {STATE_SELECTION}",
        "opt_clean",
        f"dump -o {work / f'{name}_after_sweep.il'} {STATE_SELECTION}",
    ]
    return lines


def parse_int(text):
    if "'" in text:
        _, value = text.split("'", 1)
        return int(value.lstrip("sS"), 2)
    return int(text)


def state_bits(path):
    if not path.is_file():
        raise Failure(f"yosys wrote no {path.name}")
    bits = {}
    cell = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "memory":
            # RTLIL leaves out a width of 1
            fields = dict(zip(words[1:-1:2], words[2:-1:2]))
            if "size" not in fields:
                raise Failure(f"cannot read '{line.strip()}' in {path.name}")
            bits[words[-1].removeprefix("\\")] = parse_int(fields.get("width", "1")) * parse_int(fields["size"])
        elif words[0] == "cell" and len(words) == 3:
            cell = words[2].removeprefix("\\").removeprefix("$driver$")
            bits[cell] = 1
        elif words[:2] == ["parameter", "\\WIDTH"] and cell is not None:
            bits[cell] = parse_int(words[2])
        elif words[0] == "end":
            cell = None
    if not bits:
        raise Failure(f"{path.name} lists no registers")
    return bits


def sweep_report(work):
    before = {side: state_bits(work / f"{side}_before_sweep.il") for side in ("gold", "gate")}
    after = {side: state_bits(work / f"{side}_after_sweep.il") for side in ("gold", "gate")}
    swept = {side: {name: bits for name, bits in before[side].items() if name not in after[side]} for side in before}

    def total(table):
        return sum(table.values())

    print(f"State bits before the sweep: release 1.2 {total(before['gold'])}, ECO {total(before['gate'])}")
    print(f"State bits after the sweep: release 1.2 {total(after['gold'])}, ECO {total(after['gate'])}")

    both = {name: bits for name, bits in swept["gold"].items() if swept["gate"].get(name) == bits}
    release_only = sorted(name for name in swept["gold"] if name not in both)
    eco_only = sorted(name for name in swept["gate"] if name not in both)
    guard_bits = [name for name in eco_only if name.rsplit(".", 1)[-1] in GUARD_REGISTERS]
    print(f"Swept on both sides (read by nothing in either design): {len(both)} registers, {total(both)} bits")
    print(f"Swept from release 1.3 only: {len(eco_only)} registers, {sum(swept['gate'][name] for name in eco_only)} bits")
    for name in eco_only:
        print(f"  {name}")

    if release_only:
        raise Failure(f"the sweep removed {len(release_only)} release 1.2 registers that release 1.3 keeps, "
                      f"the first: {release_only[0]}")
    if len(guard_bits) != len(eco_only):
        other = [name for name in eco_only if name not in guard_bits]
        raise Failure(f"the sweep removed {len(other)} ECO registers other than the assertion guards, the first: {other[0]}")
    kept = [name for name in after["gate"] if name.rsplit(".", 1)[-1] in GUARD_REGISTERS]
    if kept:
        raise Failure(f"the sweep kept {kept[0]}")


def unproven_cells(log_text):
    report = log_text.rpartition("Executing EQUIV_STATUS pass")[2]
    return re.findall(r"Unproven \$equiv (\S+): (\S+(?: \[\d+\])?) ", report)


def enable_points(json_path, pairing_path):
    # In release 1.2 the enable net of each SRAM gate is its ce register's output, so the point on
    # that net gives the ce register bit two twins, its ce register and the ECO's AND gate. These
    # nine points are kept out of the register pairing only, and the proof still covers them.
    design = json.loads(json_path.read_text())
    module = design["modules"]["equiv"]
    cells = module["cells"]
    by_output = {cell["connections"]["Y"][0]: name for name, cell in cells.items() if cell["type"] == "$equiv"}
    points = {}
    for wrapper in SRAM_WRAPPERS:
        gate = cells.get(f"{wrapper}.u_icg.u_cell")
        net = module["netnames"].get(f"{wrapper}.u_icg.en")
        if gate is None or net is None or len(net["bits"]) != 1:
            raise Failure(f"{wrapper} has no merged clock gate u_icg.u_cell with a one-bit enable net u_icg.en")
        bit = net["bits"][0]
        ena = gate["connections"]["ENA"][0]
        merge = cells.get(by_output.get(ena), {}).get("connections", {})
        reaches = ena == bit or bit in merge.get("A", []) + merge.get("B", [])
        if bit not in by_output or not reaches:
            raise Failure(f"no point on the ENA input of {wrapper}.u_icg.u_cell")
        points[by_output[bit]] = wrapper
    for name in points:
        del cells[name]
    pairing_path.write_text(json.dumps(design))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-hold", action="store_true",
                        help="leave the core reset free, which must fail at the nine SRAM clock-gate enables")
    parser.add_argument("--out", default=str(ROOT / "build/equiv-1.3"))
    arguments = parser.parse_args()
    hold = not arguments.no_hold

    start = time.monotonic()
    out = pathlib.Path(arguments.out).resolve()
    work = out / ("check" if hold else "no-hold")
    try:
        work.mkdir(parents=True, exist_ok=True)
        for stale in list(work.glob("*.il")) + [work / "equiv.json", work / "pairing.json", work / "yosys.log"]:
            stale.unlink(missing_ok=True)
        for design in (BASE_DESIGN, ECO_DESIGN):
            if not (ROOT / design).is_file():
                raise Failure(f"{design} is missing (scripts/eco_copy.py --reverse makes it)")
        old, old_macros = release.tree_sources(BASE_DESIGN)
        new, new_macros = release.tree_sources(ECO_DESIGN)
        if old_macros != new_macros:
            raise Failure(f"the SRAM macros changed from {old_macros} to {new_macros}")
        liberty = release.libraries(new_macros)
        print(f"Release 1.2: {len(old)} files. Release 1.3: {len(new)} files")
        print(f"Core reset {CORE_RESET}: {'held at 0' if hold else 'free'}")

        # Yosys
        # The release check's script, with this check's read steps on each side
        release.read_design = functools.partial(read_design, work=work, hold=hold)
        returncode, log_text, stderr = release.run_yosys(release.yosys_script(old, new, liberty, work), work)
        errors = [line for line in (log_text + stderr).splitlines() if line.startswith("ERROR")]
        no_model = [line for line in log_text.splitlines() if "No SAT model" in line]
        if not (work / "equiv.json").is_file():
            raise Failure(errors[0] if errors else f"yosys stopped before pairing (exit {returncode}), see {work / 'yosys.log'}")

        # Sweep and pairing
        sweep_report(work)
        enables = enable_points(work / "equiv.json", work / "pairing.json")
        found = release.pairing(work / "pairing.json")
        print(f"Register bits paired by name and clock: {found['pairs']} "
              f"(release 1.2 {found['gold_registers']}, ECO {found['gate_registers']})")
        print(f"Black boxes paired: {found['boxes']}. Output bits: {found['outputs']}")
        for problem in found["problems"][:10]:
            print(f"  {problem}")

        # Proof
        total, proven, unproven, _ = release.status(log_text)
        print(f"Points proven: {proven} of {total}")
        failed = unproven_cells(log_text)
        if len(failed) != unproven:
            raise Failure(f"equiv_status reports {unproven} unproven points but lists {len(failed)}")
        for _, signal in failed[:20]:
            name, _, index = signal.partition(" ")
            print(f"  unproven: {name.removeprefix(chr(92)).removesuffix('_gold')}{index}")
        gate_enables_only = {cell for cell, _ in failed} == set(enables)
        if not hold:
            if gate_enables_only:
                print(f"Unproven points are exactly the ENA inputs of the {len(enables)} SRAM clock gates: "
                      f"{', '.join(enables.values())}")
            else:
                print(f"Unproven points are not exactly the ENA inputs of the {len(enables)} SRAM clock gates")
        print(f"Ran in {time.monotonic() - start:.0f} s, log {work / 'yosys.log'}")

        if no_model:
            raise Failure(f"{len(no_model)} cells have no SAT model: {no_model[0].strip()}")
        if found["problems"]:
            raise Failure(f"{len(found['problems'])} pairing problems, the first: {found['problems'][0]}")
        if total != found["equiv"] + len(enables):
            raise Failure(f"equiv_status counted {total} points, equiv_make made {found['equiv'] + len(enables)}")
        if unproven or proven != total:
            detail = ""
            if not hold:
                detail = ", the SRAM clock-gate enables" if gate_enables_only else ", not only the SRAM clock-gate enables"
            raise Failure(f"{unproven} of {total} points unproven{detail}")
        if returncode != 0:
            raise Failure(errors[0] if errors else f"yosys exited with {returncode}")
    except Failure as failure:
        release.verdict(str(failure))
    except Exception as error:
        release.verdict(f"{type(error).__name__}: {error}")
    release.verdict()


if __name__ == "__main__":
    main()
