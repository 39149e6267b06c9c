Release 1.1: the lane at every transform size
=============================================

Release 1.1 makes ``N_MULT`` a parameter of ``rqt_lane`` (24, 32, 40 or 48)
and keeps the released 32-multiplier block. At 24 the sequencer stretches S3
to 741 cycles and the admission window rises to its floor of 258 cycles. At
40 and 48 the schedule is that of 32. The routed database of release 1.0
stands, because the new RTL at 32 synthesizes to the released netlist byte
for byte and is proven equal in function to release 1.0's RTL. It was signed
off again from the new commit.

The RTL change
--------------

The sequencer takes S3's length as ``S3_CYCLES`` and widens its slot
counter to fit. At 32 the counter keeps 9 bits and ``slot_end`` keeps its
old comparison, inside a generate branch, so elaboration gives the same
cells in the same order. The lane derives ``S3_CYCLES``, ``T_dec`` and the
admission window from ``N_MULT`` and stops elaboration for any other size.
Yosys writes each cell's source line into the netlist, so the edit also
keeps the two lines of the sequencer that reach the netlist where they
were.

Run ``synth-32`` synthesized the RTL of commit 1104ca2 with the released
settings into a folder of its own::

    2b382d81d25398de6dbdc8756a785d85d5c0456b5ea8ed82e550d05fac751557  base/1_2_yosys.v (route-6)
    2b382d81d25398de6dbdc8756a785d85d5c0456b5ea8ed82e550d05fac751557  base/1_2_yosys.v (synth-32)

``1_synth.odb`` is also the same byte for byte. ``1_synth.sdc``, which
OpenROAD writes, has the same lines with the SRAM's two derates in another
order. An earlier version of the edit, which chose ``slot_end``'s limit
with a multiplexer, gave the same logic but shifted Yosys's numbering of
internal objects by one, and its netlist differed from line 1,155 on. That
version was not kept.

Run ``equiv-1`` is ``make equiv_release``, a formal equivalence of the RTL
at 32 with the RTL of release 1.0 (commit f464d98). Both are read with
``read_slang`` and flattened, with the SRAMs and the clock-gate cell as
black boxes. The flip-flops are paired by name and clock, and
``equiv_simple`` proves every output and every flip-flop's next state equal
given equal state and inputs::

    Register bits paired by name and clock: 18252 (release 18252, new 18252)
    Black boxes paired: 100. Output bits: 178
    Points proven: 43478 of 43478
    Ran in 47 s, log /var/cache/hoiho-rqt/build/equiv/check/yosys.log
    EQUIV PASS

Run ``equiv-fault-1`` (``scripts/equiv_release.py --fault``) changes one
bit of the quantizer's scale table in a copy of the RTL, and the check
fails on it::

    Fault: rtl/rqt_quant.sv, '3'd4: scale = 15'd16384;' made '3'd4: scale = 15'd16385;'
    Points proven: 43477 of 43478
      unproven: u_quant.scale[0]
    EQUIV FAIL: 1 of 43478 points unproven

The SRAM models and the clock-gate cell are not compared by this check, only
their connections. The check is not in CI, since it reads release 1.0's RTL
from the repository's history.

The testbench at every size
---------------------------

The lane testbench takes ``N_MULT`` and holds each size to the
specification's figures (T_dec, the latency of a CU at an idle lane, the
latency bound and the cycles per CU back to back). Sign-off's design check
refuses a testbench that overrides the design's parameters::

    fail bench/parameters: 1 overrides of the design's parameters: tb/rqt_lane_tb.sv:105 rqt_lane #

so the override is compiled only with ``RQT_SIZED``, which ``tb/sizes.sh``
sets and sign-off does not. The design's own runs at 32 check and print
exactly what they did before. ``make bench_sizes`` (in CI) builds the
testbench at 24, 40 and 48 with Verilator, checks that each build has the
row lanes of its size, and runs full rate back to back, random traffic with
back-pressure on both output links (two seeds) and the extremes. Every
level beat and decision is compared with the model. The C++ is compiled
without optimization, which cut the three builds from 242 s to 56 s. Run
``sizes-1``, 64 to 72 s in all:

======  =============  =============  ==================  ===============
N_MULT  Cycles per CU  Worst latency  Idle-lane latency   Runs
======  =============  =============  ==================  ===============
24      2,277          2,598          2,598 (exact)       4 of 4 pass
40      2,048          2,518          2,369 (exact)       4 of 4 pass
48      2,048          2,518          2,369 (exact)       4 of 4 pass
======  =============  =============  ==================  ===============

The latencies are to the rise of ``dec_valid``, and the figures printed by
the testbench are one more. A run at 24 held to the figures of 32 must fail,
and does, on all three checks::

    BENCH FAIL at 2639.500 ns (cycle 2640): decision 0 of a CU that arrived at full rate at an idle lane came 2598 cycles after its first beat, expected 2369
    BENCH FAIL at 18870.750 ns (cycle 18871): CUs back to back came 2277 cycles apart, expected 2048 at N_MULT 32
    BENCH FAIL at 18870.750 ns (cycle 18871): a decision came 2598 cycles after its first beat, above the bound of 2520 at N_MULT 32

At 24 the lane misses the requirements' 2,560 cycles of latency by 38 to
40, which no slot length can mend (the specification's Transform sizes
section). The second testbench (the bound checkers) and the gate-level runs
are not run at the other sizes.

The transform's own unit testbench (``tb/unit/run_xform.sh``, not in CI)
first passed at every size on Icarus and failed at every size on Verilator,
32 included, on the 4x4 path of the first CU::

    ERROR cycle 559: CU 0 size 4 TU 27 row 0 col 0: -96 -337, expected -632 -72

The cause was in that testbench. It left ``rb_rd_next`` unconnected on both
units, and ``-Wno-lint`` hid Verilator's warning. Verilator tied the input
low, so the residual buffer's address gate closed once the port stopped
taking beats and the address register froze at 0x74. Icarus saw ``z``, the
gate's enable went unknown, the gate model's output went from 0 to ``x``,
and Icarus counted that as a rising edge, so the register loaded every cycle
and the testbench passed by accident. The testbench also drove the slot
signals with nonblocking writes in an initial block, which Verilator runs as
blocking ones, so the two simulators saw ``slot_go`` a cycle apart. Both
units now get the pin, the slot signals and the reset are driven on falling
edges, and a missing pin or a nonblocking write in an initial block stops
the Verilator build. Run ``xform-unit-1`` (``sh tb/unit/run_xform.sh 24 32 40
48``, 68 s) then passed on both simulators at every size, and each corrupt
run still fails (221 errors). The RTL was not changed.

Trial builds
------------

Runs ``synth-n24``, ``synth-n40``, ``synth-n48``, ``place-n24`` and
``place-n48`` are in the record "Trial builds at other transform sizes", and
the specification gives their figures by size.

Sign-off from the new commit
----------------------------

Since the netlist is the released one, the routed database of ``route-6``
after ``eco-3`` stands and was not rebuilt. Run ``signoff-5`` is
``make -k signoff`` from commit 744c2ef with the flow's final targets held
as they are (``make -o`` on the ECO result and the floorplan database, as
the synthesis stamp changes with the RTL text). It ran the whole sign-off
command, the two power workloads and the project's own checks::

    PASS  bench        16 of 16 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 1310 s
    PASS  mutants      2 of 2 items passed, 1592 s
    SIGNOFF PASS rqt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 103 figures of its report equal those of ``signoff-4`` but the RTL
simulation time, and its record check (new since ``signoff-4``) finds every
figure equal to ``runs/signoff.csv``. The function checks after the RTL
change are those of this run: 16 of 16 bench items on the RTL and 24 of 24
gate-level runs, coverage 100% of 1,701 lines and 728 branches, and mutants
27 of 30 (general) and 18 of 20 (control) with the second bench, 25 of 30
and 16 of 20 by the design's own testbench alone. The survivors are the same
as in ``function-4``.

The quarter and idle workloads (``power-quarter-5``, ``power-idle-5``) and
the own checks gave the figures of release 1.0 again::

    figures: power_mw=32.332                      (quarter load)
    PASS idle_ratio: standard-cell power 0.099 of full load, limit 0.15 (total power 0.356, not judged)
    PASS quarter_ratio: standard-cell power 0.328 of full load, limit 0.40 (total power 0.519, not judged)
    PASS clk/insertion: 287.8 ps, limit 350 ps
    PASS clk/skew: 40.9 ps, limit 80 ps
    PASS slvt_share: 3,680 of 134,292 logic cells are SLVT, 2.740%, limit 25%
    check_outline: all passed
    check_layers: all passed
    SCAN SHIFT PASS: chain lengths 0:2602 1:2600 2:2602 3:2601 4:2602 5:2601 6:2602 7:59
    FOUR-STATE CHECK PASS

The whole of ``signoff-5`` took 45 minutes at 8 threads.

The release run
---------------

Run ``release-3`` is ``signoff run signoff/rqt_lane.toml --release`` from
commit d701104 on the same database, in 28 minutes at 8 threads. Every
figure but the mutant percentages equals ``signoff-4``'s, and every check
passes but mutants, where the release counts the design's own testbench
alone::

    PASS  gatesim      24 of 24 items passed, 1166 s
    FAIL  mutants      1 of 2 items passed, 1600 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqt_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The draw and its result are those of ``release-2``: general survivors 10,
12, 13, 16 and 21, and a control draw of 17 of 20 (survivors 93, 102 and
107, mutant 99 set aside and drawn again), which meets its bar. The RTL
change touched none of the survivors' lines. Release 1.1 goes out with the
general bar missed by one, for the cause given in the record of release
1.0.1.

The hand-off views
------------------

Run ``handoff-5`` is ``make handoff`` after ``release-3``, from the database
and the sign-off runs of ``signoff-5``, in 6 minutes. Its output equals that
of ``handoff-4`` line for line but the time stamps: 32 views, each read
back, functional setup and hold at SS of +22.0 and +20.8 ps, the same model
arcs and the same scan enable window::

    func SS setup 22.0 ps, hold 20.8 ps
    largest difference in setup, hold and latest clock to output: 27.8 ps
    earliest clock to output, model later by up to 42.4 ps
    scan_enable FF: hold slack -47.1 ps, so scan_en may change 47.1 ps after the last shift edge at the earliest
    scan_enable SS: setup slack 9349.9 ps in a 10000 ps period, so scan_en must change 650.1 ps before the capture edge
    handoff: 32 views in /var/cache/hoiho-rqt/build/handoff, each read back

CI (``.ci/run``) passed on a clean clone of commit d701104 in 19 minutes,
with ``release-3`` and ``handoff-5`` running beside it for most of that
time, and on commit e0cffec in 17 minutes with nothing beside it.

Not run
-------

The flow was not run again on the released lane, by design, since its
netlist did not change. No size but 32 was routed, signed off or simulated
as a netlist, and the second testbench runs at 32 only.

``make check_checkers`` ran again on commit e0cffec, since the testbench
changed (run ``checker-faults-2``), with the result of ``checker-faults-1``:
both clean runs pass, the gate fault fails with "open with the lane idle for
569 cycles", the ``u_drs`` fault with "u_drs after CU 1 lacks TU 0", and the
script ends in CHECKER FAULTS PASS.

