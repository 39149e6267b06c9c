Release 1.0.1: the checkers, the scan enable's timing and a clean build
=======================================================================

Release 1.0.1 keeps the routed block of release 1.0 (``route-6`` after
``eco-3``, RTL of commit f464d98) and its sign-off run ``signoff-4``. The
RTL, layout, constraints and sign-off limits are unchanged. What changed is
the testbench's second bench, a fault run for its checkers, and a report of
the scan enable's timing in ``make handoff``.

The checkers and the release bar for mutants
--------------------------------------------

At a release only the design's own testbench counts for mutants, and in
``release-1`` it caught 25 of the 30 general mutants against 26. The checkers
bound into the clock gates and ``u_drs`` catch two more (12, the merge gate
held open, and 21, the ``u_drs`` write enable stuck at 1), so we first made
them part of the design's own testbench. The sign-off command's design check
refuses that, since the testbench named in ``design.json`` may not reach
inside the design and a ``bind`` does::

    FAIL  design       13 of 14 items passed, 25 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/rqt_lane_probes.sv:122 bind ICGx1_ASAP7_75t_L, tb/rqt_lane_probes.sv:129 bind fakeram7_128x64

That change was not kept. The checkers stay in the second bench, which the
normal bars count and a release does not, and that bench now repeats every
run of the first beside its gates run (13 runs, all passing with the
checkers bound). The gate checker binds to the RTL's clock-gate cell
(``ICGx1_ASAP7_75t_L``). The netlists hold the SLVT twin after timing repair,
so it would bind nothing there; the second bench runs on the RTL only.

Each checker was then shown to fail on one injected fault
(``make check_checkers``, run ``checker-faults-1``). The script copies the
RTL and adds two faults behind plusargs: every clock gate opened for one
edge at core cycle 600, when the gates run has kept the lane idle for over
500 cycles, and bit 0 of the first word written to ``u_drs`` inverted::

    gates_clean: BENCH PASS, as expected
    gates_fault: BENCH FAIL, as expected: BENCH FAIL at 601.000 ns (cycle 601): clock gate
      rqt_lane_tb.dut.u_seq.u_regs.u_icg_read.u_cell.u_gate_check: open with the lane idle for 569 cycles
    quarter_clean: BENCH PASS, as expected
    quarter_fault: BENCH FAIL, as expected: BENCH FAIL at 2476.000 ns (cycle 2476): u_drs after CU 1
      lacks TU 0 (D 77439, R 1400): 0 of 1 copies
    CHECKER FAULTS PASS

Run ``function-4`` is the function checks of CI (``make bench``) on commit
2ccafbb: all 12 runs of the testbench pass, coverage is 100% of lines and
branches, and the mutants check passes at the normal bars::

    PASS  bench        16 of 16 items passed, 169 s
    PASS  coverage     10 of 10 items passed, 172 s
    PASS  mutants      2 of 2 items passed, 499 s
            all: 90 % (at least 85), 27 of 30 caught; 83.3% by the design's own bench alone
            control: 90 % (at least 70), 18 of 20 caught; 80.0% by the design's own bench alone

The survivors of both benches are general mutants 10, 13 and 16 and control
mutants 93 and 107.

No port-level check was found for the five survivors of the design's own
testbench. Each was looked at again against the specification:

======  =========================================================  ==============================================
Mutant  Change                                                     Why no output changes
======  =========================================================  ==============================================
10      ``work_issue`` of the transform's column loader without    one extra load 34 cycles before the first job
        its slot guard                                             of a 16-point slot, which the guarded load
                                                                   overwrites, and one at the slot's end from
                                                                   chains unchanged since the last load
12      the merge gate's enable held at 1                          the gated registers hold their own values or
                                                                   load values that nothing reads; power only
13      ``cf_valid`` dropped from the quantizer's stream end       ``pair_count`` reaches 511 only with
                                                                   ``cf_valid`` high
16      ``copy_valid[2]`` dropped from the output copy's busy      the word before holds the busy term high
        term
21      ``u_drs`` write enable stuck at 1                          each read also writes the last TU's entry into
                                                                   the word it reads, the model returns the old
                                                                   word, and every word is read once per CU
======  =========================================================  ==============================================

The sign-off command replaces a survivor that it proves to change no output,
but its proof stopped without an answer for all five at this size (the
proof logs of mutants 10, 12, 13, 16 and 21 are empty in ``release-1`` and
``release-2``, each proof running under a CPU limit of 20 s).
The bar therefore stays missed by one, and the design and the draw stay as
they are.

The scan enable's timing
------------------------

Both modes hold ``scan_en`` by case analysis, so no sign-off report times
its change. ``make handoff`` now reads the shift constraints at SS and at FF
with the enable free, launches it from the edge of each clock at the lane's
pin, and reads the earliest and latest arrival and the hold and setup slack
at every test pin (``flow/handoff/scan_enable.tcl``). Run ``handoff-4``:

::

    scan_enable SS: 18602 pins (18269 scan flip-flops, 333 clock gates), arrival 262.8 to 753.0 ps
    scan_enable SS: setup slack 9349.9 ps in a 10000 ps period, so scan_en must change 650.1 ps before the capture edge
    scan_enable SS: hold slack -29.9 ps, so scan_en may change 29.9 ps after the last shift edge at the earliest
    scan_enable FF: 18602 pins (18269 scan flip-flops, 333 clock gates), arrival 158.3 to 492.3 ps
    scan_enable FF: setup slack 9577.2 ps in a 10000 ps period, so scan_en must change 422.8 ps before the capture edge
    scan_enable FF: hold slack -47.1 ps, so scan_en may change 47.1 ps after the last shift edge at the earliest

The latest arrivals are at clock gates, those of the output port
(``u_out.u_icg_port``) and of the quantizer's pipes among them, 740 to
753 ps at SS, and the worst hold at SE pins of the transform's multiplier
groups (``u_group_b.product[55]`` at FF), which the enable reaches 161.5 ps
after the edge and the clock 204.1 ps after it. The
tester's window is therefore from 47.1 ps after the last shift edge to
650.1 ps before the capture edge, 9.3 ns of the 10 ns period. The
integration notes give it.

The rest of ``handoff-4`` equals ``handoff-3``: 32 views (the 28 of before
and the four scan-enable files), each read back, functional setup and hold
equal to sign-off's, and the same model arcs::

    largest difference in setup, hold and latest clock to output: 27.8 ps
    earliest clock to output, model later by up to 42.4 ps
    524 arcs compared, 0 missing from the model, 0 through an SRAM (estimates)
    handoff: 32 views in build/handoff, each read back

A test pin with no timed path from ``scan_en`` stops the target. To see that
happen once, the same session was run at FF with one scan flip-flop's SE pin
disconnected after the database was read::

    fault: SE of _226555_ disconnected
    Error: scan_enable_fault.tcl, 104 1 test pins have no timed path from scan_en, first _226555_/SE

A clean build
-------------

Run ``rebuild-1`` is ``make -k signoff`` and ``make handoff`` from a clean
clone of commit a170ce1 with an empty build folder, on a machine with 15
cores and 47 GB. It reproduced the block of ``route-6``:

=================================  ===============================  ===============================
Figure                             ``route-6`` to ``signoff-4``     ``rebuild-1``
=================================  ===============================  ===============================
``make -k signoff``                4 h 20 min from placement        4 h 20 min in all, exit 0
synthesis                          125,360 cells                    125,360 cells
hold buffers after the tree        6,019                            6,019
repair at global route             185 buffers in 97 nets (slew),   the same
                                   9 (setup), 564 (hold)
detailed route, 8 threads          0 violations after 8             the same violation sequence
                                   iterations, 2 h 11 min, 41.6 GB  (31,233 to 0), 2 h 25 min, 42.4 GB
ECO stage                          no net changed, router skipped   the same
sign-off                           SIGNOFF PASS, 28 passed          SIGNOFF PASS, 28 passed
setup, hold                        +22.0 ps, +2.9 ps                +22.0 ps, +2.9 ps
placed cells, wire                 134,292, 739,004 um              134,292, 739,000 um
power at TT, full load             62.26 mW                         62.263 mW
quarter load (cells), idle         32.33 (12.53), 22.14 (3.78) mW   32.332 (12.535), 22.137 (3.777) mW
own checks                         pass                             pass, same figures
``make handoff``                   28 views, each read back         28 views in 6 min, each read back
=================================  ===============================  ===============================

The lock check had nothing to compare in that clone. Every figure in the README's table of targets was
reproduced. The 14 extra minutes of detailed routing and the 0.8 GB more of
memory are the only differences.

The release run
---------------

Run ``release-2`` is ``signoff run signoff/rqt_lane.toml --release`` from
commit 2ccafbb on the released database, in 32 minutes at 8 threads. Every
figure equals ``signoff-4``'s (setup +22.0 ps at SS, hold +2.9 ps at FF,
62.26 mW at TT), and every check passes but mutants, where the release counts
the design's own testbench alone::

    PASS  gatesim      24 of 24 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 1772 s
    FAIL  mutants      1 of 2 items passed, 1895 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqt_lane (not signed off): 28 passed; failed: mutants

The control draw passes with 17 of 20 (mutant 99 was set aside by the
command's rule, without proof, and drawn again; the normal run
``function-4`` drew it differently and counts 16 of 20 by the design's own
testbench). Release 1.0.1 goes
out with the general bar missed by one, for the cause given above.
