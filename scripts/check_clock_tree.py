"""Clock insertion delay and skew of rqt_lane at the SS corner, per clock, over every register and SRAM clock pin."""

import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

import openroad

PROJECT = pathlib.Path(__file__).resolve().parent.parent
CONFIG = PROJECT / "flow" / "config.mk"
SDC = PROJECT / "constraints" / "rqt_lane.func.sdc"
STAGE = PROJECT / "flow" / "stage.tcl"
SCAN_FREE = PROJECT / "flow" / "scan_free.tcl"

CLOCKS = ("clk", "cfg_clk")
INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
LISTED = 5

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def tcl(design, command):
    # A Tcl error comes back as text, never as a Python exception, so every command is caught.
    if design.evalTclString(f"catch {{{command}}} ::check_message") != "0":
        raise RuntimeError(f"{command} failed: {design.evalTclString('set ::check_message')}")


def flow_variables(names):
    """Variables as the flow expands them for this design."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with tempfile.TemporaryDirectory() as work:
        result = subprocess.run(
            ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={CONFIG}", f"WORK_HOME={work}"]
            + [f"print-{name}" for name in names],
            capture_output=True, text=True, timeout=300)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if result.returncode or missing:
        raise RuntimeError(f"the flow did not give {missing or names}: {result.stderr.strip()[-300:]}")
    return values


def load(arguments):
    variables = flow_variables(["SLOW_LIB_FILES", "PLATFORM_DIR", "PLATFORM_TCL"])
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, f"source {{{variables['PLATFORM_TCL'][0]}}}")
    for library in variables["SLOW_LIB_FILES"]:
        tcl(design, f"read_liberty {{{library}}}")
    design.readDb(str(arguments.odb))
    if design.getBlock() is None:
        raise RuntimeError(f"no design in {arguments.odb}")

    # The stage settings read these from the environment, as in the flow
    os.environ["PLATFORM_DIR"] = variables["PLATFORM_DIR"][0]
    os.environ["RQT_FUNC_SDC"] = str(arguments.sdc)
    tcl(design, f"read_sdc {{{arguments.sdc}}}")
    # An always-enabled gate takes its enable from the inverted scan_en, and OpenSTA passes no
    # rising edge through a gate whose enable is held at 1. The shift enable is left free, as in
    # the flow, since the clock arrivals do not depend on the mode.
    tcl(design, f"source {{{SCAN_FREE}}}")
    tcl(design, f"source {{{STAGE}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    unannotated = set()
    if arguments.spef:
        tcl(design, f"read_spef {{{arguments.spef}}}")
        report = design.evalTclString(
            "with_output_to_variable report { report_parasitic_annotation -report_unannotated }; set report")
        unannotated = {line.strip() for line in report.splitlines() if line.startswith(" ")}
        print(f"parasitics from {arguments.spef}, {len(unannotated)} drivers without them")
    else:
        tcl(design, "estimate_parasitics -placement")
        routed = any(net.getWire() is not None for net in design.getBlock().getNets())
        print("parasitics estimated from placement"
              + (", although the database is routed (give --spef for extracted ones)" if routed else ""))
    return tech, design, unannotated


def output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0] if len(outputs) == 1 else None


def clock_network(design, port):
    """Sinks, tree cells and gates below a clock port, walked through buffers, inverters and clock gates."""
    block = design.getBlock()
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no clock port {port}")
    network = {"registers": [], "srams": [], "buffers": 0, "inverters": 0, "gates": 0, "other": [], "fanout": 0,
               "drivers": [port], "gate_pins": []}
    frontier, seen = [bterm.getNet()], set()
    while frontier:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        network["fanout"] = max(network["fanout"], len(loads))
        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster()
            following = output(inst)
            if master.isBlock():
                # The macros' LEF marks the clock pin as a signal, so it is known by name
                network["srams" if iterm.getMTerm().getName() == "clk" else "other"].append(iterm)
            elif master.getName().startswith("ICG"):
                if iterm.getMTerm().getName() != "CLK":
                    network["other"].append(iterm)
                    continue
                network["gates"] += 1
                network["gate_pins"].append((iterm, following))
                if following is not None:
                    frontier.append(following.getNet())
                    network["drivers"].append(design.getITermName(following))
            elif design.isBuffer(master) or design.isInverter(master):
                network["inverters" if design.isInverter(master) else "buffers"] += 1
                if following is not None:
                    frontier.append(following.getNet())
                    network["drivers"].append(design.getITermName(following))
            elif design.isSequential(master) and iterm.getMTerm().getSigType() == "CLOCK":
                network["registers"].append(iterm)
            else:
                network["other"].append(iterm)
    return network


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at SS.")
    parser.add_argument("odb", type=pathlib.Path, help="database after clock-tree synthesis (4_cts.odb or later)")
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics of a routed database, at the slow corner")
    parser.add_argument("--sdc", type=pathlib.Path, default=SDC, help="functional constraints")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT, help="ps")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT, help="ps")
    arguments = parser.parse_args()
    for path in (arguments.odb, arguments.spef):
        if path is not None and not path.is_file():
            raise RuntimeError(f"no file {path}")

    tech, design, unannotated = load(arguments)
    timing = openroad.Timing(design)

    for clock in CLOCKS:
        network = clock_network(design, clock)
        sinks = [(iterm, "register") for iterm in network["registers"]] + [(iterm, "SRAM") for iterm in network["srams"]]
        print(f"\n{clock}: {len(network['registers']):,} register and {len(network['srams'])} SRAM clock pins, "
              f"{network['buffers']} buffers, {network['inverters']} inverters and {network['gates']} clock gates, "
              f"largest fanout {network['fanout']:,}")
        if network["other"]:
            names = [design.getITermName(iterm) for iterm in network["other"][:3]]
            print(f"  {len(network['other'])} other loads on the clock network are not sinks {names}")

        # Sinks triggered on the falling edge would need the fall arrival, and this design has none
        falling = [design.getITermName(iterm) for iterm, _ in sinks
                   if iterm.getInst().getMaster().getName().startswith(("DFFL", "SDFL", "DLL", "DHL"))]
        check(f"{clock}/edges", not falling, f"{len(falling)} sinks not triggered on the rising edge {falling[:3]}")

        if arguments.spef:
            bare = sorted(unannotated & set(network["drivers"]))
            check(f"{clock}/parasitics", not bare, f"{len(bare)} clock nets left out of the SPEF {bare[:3]}")

        tree = network["buffers"] + network["inverters"]
        check(f"{clock}/tree", tree > 0 and sinks,
              f"{tree} buffers and inverters between {clock} and its {len(sinks):,} sinks"
              + ("" if tree else ", so no clock tree has been built"))
        if not sinks:
            continue

        # Insertion and skew both use the late arrivals, with the constraints' 5% late derate, so the
        # skew is that of the tree alone and leaves out the spread between early and late arrivals.
        port = design.getBlock().findBTerm(clock)
        origin = timing.getPinArrival(port, timing.Rise, timing.Max)
        arrivals = []
        for iterm, kind in sinks:
            arrival = timing.getPinArrival(iterm, timing.Rise, timing.Max)
            if timing.isTimeInf(arrival):
                raise RuntimeError(f"no clock arrival at {design.getITermName(iterm)}")
            arrivals.append(((arrival - origin) * 1e12, design.getITermName(iterm), kind))
        arrivals.sort()
        earliest, latest = arrivals[0][0], arrivals[-1][0]
        print(f"  arrival at the port {origin * 1e12:.1f} ps, late arrival at the sinks {earliest:.1f} to "
              f"{latest:.1f} ps after the port")
        for kind in ("register", "SRAM"):
            times = [arrival for arrival, _, sink_kind in arrivals if sink_kind == kind]
            if times:
                print(f"  {kind} pins: {len(times):,} from {times[0]:.1f} to {times[-1]:.1f} ps")

        # Stage budget: the trunk to the gates' clock pins, and the gates' outputs
        for label, index in (("gate clock pins", 0), ("gate outputs", 1)):
            times = sorted((timing.getPinArrival(pins[index], timing.Rise, timing.Max) - origin) * 1e12
                           for pins in network["gate_pins"] if pins[index] is not None)
            if times:
                print(f"  {label}: {len(times):,} from {times[0]:.1f} to {times[-1]:.1f} ps")
        shares = ", ".join(f"{percent}% by {arrivals[min(len(arrivals) - 1, len(arrivals) * percent // 100)][0]:.1f}"
                           for percent in (50, 90, 99))
        print(f"  sinks reached: {shares} ps")
        for title, chosen in (("latest", reversed(arrivals[-LISTED:])), ("earliest", arrivals[:LISTED])):
            print(f"  {title} sinks:")
            for arrival, name, kind in chosen:
                print(f"    {arrival:8.1f} ps  {kind:8}  {name}")
        check(f"{clock}/insertion", latest <= arguments.insertion_limit,
              f"{latest:.1f} ps, limit {arguments.insertion_limit:g} ps")
        check(f"{clock}/skew", latest - earliest <= arguments.skew_limit,
              f"{latest - earliest:.1f} ps, limit {arguments.skew_limit:g} ps")

    print(f"\ncheck_clock_tree: {len(failures)} failed" if failures else "\ncheck_clock_tree: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check_clock_tree could not run: {error!r}")
        sys.exit(1)
