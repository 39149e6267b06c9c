#!/usr/bin/env python3
"""Scan shift simulation of an rqt_lane gate-level netlist on Icarus Verilog."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
CHAIN_CLOCKS = {chain: "clk" if chain < 7 else "cfg_clk" for chain in range(CHAINS)}
CLOCK_TO_Q_NS = 0.05
EMPTY_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PIN = re.compile(r"\.(\w+)\s*\(")
SPARE_FLOP = re.compile(r"^spare_\d+_dff_\d+$")


class ChainError(Exception):
    pass


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def kit_master(master):
    # The kit ships behavioural models for its RVT cells only, and the LVT and SLVT cells
    # have the same function, so every flavour is simulated with the RVT model.
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?);", match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    if re.fullmatch(r"[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?", expression):
        return re.sub(r"\s+", "", expression)
    return None


def split_connections(text, position):
    pins = {}
    while True:
        match = PIN.search(text, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = (match.end(), index - 1)
        position = index


class Netlist:
    def __init__(self, path):
        text = open(path, encoding="utf-8").read()
        self.statements = text.split(";")
        self.inputs = set()
        self.instances = {}
        self.assigns = {}
        for number, statement in enumerate(self.statements):
            body = statement.strip()
            head = body.split(None, 1)[0] if body else ""
            if head in ("input", "output"):
                match = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", body)
                if not match:
                    raise ChainError(f"unparsed port declaration: {body}")
                if head == "output":
                    continue
                if match.group(2) is None:
                    self.inputs.add(match.group(4))
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{match.group(4)}[{bit}]")
            elif head == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", body, re.S)
                left = net_name(match.group(1)) if match else None
                right = net_name(match.group(2)) if match else None
                if left is None:
                    raise ChainError(f"unparsed assignment: {body}")
                self.assigns[left] = right if right is not None else match.group(2).strip()
            elif head in ("", "module", "wire", "endmodule") or body.startswith("//"):
                continue
            else:
                match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
                if not match:
                    raise ChainError(f"unparsed statement: {body[:120]}")
                offset = len(statement) - len(statement.lstrip())
                spans = split_connections(statement, match.end())
                pins = {pin: net_name(statement[start:end]) for pin, (start, end) in spans.items()}
                self.instances[match.group(2)] = {
                    "master": match.group(1),
                    "statement": number,
                    "pins": pins,
                    "spans": spans,
                    "offset": offset,
                }

    def drivers(self, outputs):
        drivers = {}
        for name, instance in self.instances.items():
            master = instance["master"]
            known = outputs.get(kit_master(master), outputs.get(master))
            if known is None:
                if EMPTY_MASTERS.match(master):
                    continue
                raise ChainError(f"no simulation model for {master} ({name})")
            for pin in known:
                net = instance["pins"].get(pin)
                if net is not None:
                    drivers[net] = (name, pin)
        return drivers


def clock_root(netlist, drivers, net):
    for _ in range(64):
        if net in netlist.inputs:
            return net
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        instance = netlist.instances[name]
        master = instance["master"]
        if master.startswith("ICG"):
            net = instance["pins"].get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = instance["pins"].get("A")
        else:
            return None
    return None


def trace_chains(netlist, drivers):
    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        for _ in range(len(netlist.instances) + len(netlist.assigns) + 1):
            if net == f"scan_in[{chain}]":
                break
            if net is None:
                raise ChainError(f"chain {chain} passes through a constant or an expression")
            if net in netlist.inputs:
                raise ChainError(f"chain {chain} starts at input {net}, not scan_in[{chain}]")
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net not in drivers:
                raise ChainError(f"chain {chain} stops at undriven net {net}")
            name, pin = drivers[net]
            instance = netlist.instances[name]
            master = instance["master"]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = instance["pins"].get("SI")
            elif BUFFER.match(master):
                net = instance["pins"].get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = instance["pins"].get("A")
            else:
                raise ChainError(f"chain {chain} passes through {master} {name} pin {pin}")
        else:
            raise ChainError(f"chain {chain} loops")
        flops.reverse()

        clocks = {clock_root(netlist, drivers, netlist.instances[flop]["pins"].get("CLK")) for flop in flops}
        if clocks != {CHAIN_CLOCKS[chain]}:
            raise ChainError(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {CHAIN_CLOCKS[chain]} alone")
        chains.append({"flops": flops, "invert": inversions % 2})
    return chains


def shift_cone(netlist, drivers):
    keep = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if FLOP.match(master):
            keep.add(name)
            pending += [instance["pins"].get(pin) for pin in ("SI", "SE", "CLK")]
        elif master.startswith("ICG"):
            keep.add(name)
            pending += list(instance["pins"].values())

    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in netlist.assigns:
            pending.append(netlist.assigns[net])
        elif net in drivers and drivers[net][0] not in keep:
            name = drivers[net][0]
            keep.add(name)
            pending += list(netlist.instances[name]["pins"].values())
    return keep


def scan_input_text(netlist, flop):
    instance = netlist.instances[flop]
    start, end = instance["spans"]["SI"]
    return netlist.statements[instance["statement"]][start:end]


def write_simulation_netlist(netlist, path, scan_inputs, keep):
    statements = list(netlist.statements)
    declarations = []
    assignments = []
    removed = 0
    kept = set()
    for name, instance in netlist.instances.items():
        number = instance["statement"]
        statement = statements[number]
        master = instance["master"]
        if EMPTY_MASTERS.match(master) or (keep is not None and name not in keep):
            statements[number] = None
            removed += 1
            continue

        edits = []
        if FLOP.match(master) and "QN" in instance["spans"]:
            start, end = instance["spans"]["QN"]
            original = statement[start:end].strip()
            if original:
                delayed = "\\" + original.lstrip("\\").split()[0] + "__cq "
                edits.append((start, end, delayed))
                declarations.append(f" wire {delayed};\n")
                assignments.append(f" assign #{CLOCK_TO_Q_NS} {original} = {delayed};\n")
        if name in scan_inputs:
            start, end = instance["spans"]["SI"]
            edits.append((start, end, scan_inputs[name]))
        for start, end, replacement in sorted(edits, reverse=True):
            statement = statement[:start] + replacement + statement[end:]

        offset = instance["offset"]
        statement = statement[:offset] + statement[offset:].replace(master, kit_master(master), 1)
        statements[number] = statement
        kept.add(number)

    # Flip-flop outputs get a small clock-to-output delay, because the zero-delay clock tree
    # reaches some flip-flops a few events later than others and they would take the new value.
    first = min(number for number, statement in enumerate(statements)
                if statement is not None and number in kept)
    statements[first] = "\n" + "".join(declarations) + statements[first]
    text = ";".join(statement for statement in statements if statement is not None)
    closing = text.rindex("endmodule")
    text = text[:closing] + "".join(assignments) + text[closing:]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(text)
    return removed


def run(command, log, timeout):
    with open(log, "w", encoding="utf-8") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of rqt_lane, as write_verilog -remove_cells {} gives it")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"), help="scratch folder")
    parser.add_argument("--margin", type=int, default=256, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell, not only those that the scan path, the scan enable and the clocks "
                             "depend on (much slower)")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="leave the scan input of the middle flip-flop of CHAIN open in the simulated copy, "
                             "which must then fail")
    parser.add_argument("--swap-links", type=int, nargs=2, metavar=("CHAIN", "OTHER"),
                        help="exchange the scan inputs of the middle flip-flops of two chains in the simulated "
                             "copy, which must then fail")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_models = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    sram_models = [os.path.join(ROOT, "tb/models/fakeram_256x64.v"), os.path.join(ROOT, "tb/models/fakeram7_128x64.v")]
    bench = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
    for path in [arguments.netlist, bench] + sram_models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if len(kit_models) < 5:
        fail(f"the kit's cell models are not in {flow_home}/platforms/asap7/verilog/stdcell")
    for chain in [arguments.break_chain] + (arguments.swap_links or []):
        if chain is not None and not 0 <= chain < CHAINS:
            fail(f"no chain {chain}")
    os.makedirs(arguments.work, exist_ok=True)

    # Chains from the netlist
    started = time.time()
    try:
        netlist = Netlist(arguments.netlist)
        drivers = netlist.drivers(model_outputs(kit_models + sram_models))
        chains = trace_chains(netlist, drivers)
    except ChainError as error:
        fail(str(error))
    # A spare flip-flop whose QN drives nothing is not in use and belongs to no chain
    flops = [name for name, instance in netlist.instances.items() if FLOP.match(instance["master"])]
    unused_spares = [name for name in flops if SPARE_FLOP.match(name) and not netlist.instances[name]["pins"].get("QN")]
    flops = [name for name in flops if name not in unused_spares]
    if unused_spares:
        print(f"Unused spare flip-flops, on no chain: {len(unused_spares)}")
    chained = [flop for chain in chains for flop in chain["flops"]]
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"Traced {len(chained)} of {len(flops)} flip-flops on {CHAINS} chains in {time.time() - started:.0f} s: "
          + " ".join(f"{chain}:{length}" for chain, length in enumerate(lengths)))
    if len(set(chained)) != len(chained):
        fail("a flip-flop is on two chains")
    if set(chained) != set(flops):
        missing = sorted(set(flops) - set(chained))
        fail(f"{len(missing)} flip-flops are on no chain, for example {missing[:3]}")
    if min(lengths) == 0:
        fail("a chain has no flip-flops")

    # Simulation copy, with a planted fault if asked
    scan_inputs = {}
    if arguments.break_chain is not None:
        chain = chains[arguments.break_chain]["flops"]
        flop = chain[len(chain) // 2]
        scan_inputs[flop] = ""
        print(f"Fault: scan input of {flop}, position {len(chain) // 2} of chain {arguments.break_chain}, left open")
    if arguments.swap_links:
        first, second = [chains[chain]["flops"] for chain in arguments.swap_links]
        first_flop = first[len(first) // 2]
        second_flop = second[len(second) // 2]
        scan_inputs[first_flop] = scan_input_text(netlist, second_flop)
        scan_inputs[second_flop] = scan_input_text(netlist, first_flop)
        print(f"Fault: scan inputs of {first_flop} (chain {arguments.swap_links[0]}) and {second_flop} "
              f"(chain {arguments.swap_links[1]}) exchanged")

    # In shift mode nothing is observed through a D pin, an SRAM or a functional output, so by
    # default the logic that reaches only those is left out. A D pin is then left open and reads
    # X, which makes a flip-flop that captures instead of shifting show up at scan_out.
    keep = None if arguments.full else shift_cone(netlist, drivers)
    simulated = os.path.join(arguments.work, "netlist.v")
    removed = write_simulation_netlist(netlist, simulated, scan_inputs, keep)
    print(f"Simulation netlist {simulated}: {len(netlist.instances) - removed} of {len(netlist.instances)} cells")

    # Build and run
    cycles = max(lengths) + arguments.margin
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    build_log = os.path.join(arguments.work, "build.log")
    run_log = os.path.join(arguments.work, "run.log")
    started = time.time()
    status = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, bench, simulated]
                 + kit_models + sram_models, build_log, arguments.timeout)
    build_seconds = time.time() - started
    if status != 0:
        fail(f"Icarus build {'timed out' if status is None else 'failed'}, see {build_log}")
    print(f"Built in {build_seconds:.0f} s")

    plusargs = [f"+cycles={cycles}", f"+seed={arguments.seed}"]
    for chain, (length, info) in enumerate(zip(lengths, chains)):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={info['invert']}"]
    started = time.time()
    status = run(["vvp", "-n", binary] + plusargs, run_log, arguments.timeout)
    run_seconds = time.time() - started
    if status is None:
        fail(f"simulation timed out after {arguments.timeout} s, see {run_log}")

    lines = open(run_log, encoding="utf-8", errors="replace").read().splitlines()
    results = [line for line in lines if line.startswith("SCAN ")]
    for line in results:
        print(line)
    print(f"Shifted {cycles} cycles in {run_seconds:.0f} s")
    summary = " ".join(f"{chain}:{length}" for chain, length in enumerate(lengths))
    passed = [line for line in results if re.match(r"SCAN chain \d+ pass:", line)]
    failed = [line.split()[2] for line in results if re.match(r"SCAN chain \d+ FAIL:", line)]
    if failed:
        fail(f"chain {', '.join(failed)} of lengths {summary}, see {run_log}")
    if status != 0 or len(passed) != CHAINS or results[-1:] != ["SCAN PASS"]:
        fail(f"the bench did not judge every chain, see {run_log}")
    print(f"SCAN SHIFT PASS: chain lengths {summary}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"SCAN SHIFT FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
