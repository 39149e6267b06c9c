Design review of the lane plan
==============================

The plan was reviewed twice before RTL by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each row
below is a fault that was shown with a failing case, the fix that the plan or
the specification took, and the test or run that covers it. The last column also
says whether that test has run on the design and passed. The bench
results are those of the release run ``signoff-4`` (RTL of commit f464d98,
testbench of commit a46b426), in which every bench run passed on the RTL and
on both netlists, as it did again in ``signoff-5`` (RTL with ``N_MULT`` as a
parameter, commit 744c2ef).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane is idle with ``res_ready`` high and the residual port's gate
       shut. A first beat arrives in cycle t, the gate's enable sees
       ``res_valid`` only at edge t, so the header and beat 0 are lost and
       beat 1 overwrites beat 0. Every CU after an idle gap is wrong.
     - high
     - The header, beat and address registers of the residual port are
       clocked whenever ``res_ready`` is high.
     - Bench runs ``quarter``, ``core_reset``, ``cfg_reset`` and ``both_resets``
       (first CU after idle, and a beat in the first cycle after each reset),
       compared bit for bit. Passing.
   * - R2
     - Reset sends the sequencer to idle, every gate enable resets to 0, so
       gated registers with synchronous resets see no edge during reset.
       ``lvl_last`` and the register file start unknown.
     - high
     - Every enable flip-flop resets to 1, so every group is clocked during
       reset, and the minimum reset length counts the synchronizer, the
       enable flip-flop and one clocked edge.
     - Four-state simulation of the RTL (``scripts/xcheck.sh``, in CI) with
       no unknown control output after either reset, passing on the RTL with
       every register behind a gate (commit f464d98); register reads right
       after each reset in bench run ``registers`` (passing).
   * - R3
     - At half a word a cycle, the 32-point rows of S3 read row 31 in the
       slot's last cycles, so S4 waits about 15 cycles on every CU and the
       period becomes about 2,063 cycles.
     - high
     - The 32-point rows are not paced to the slot. They read the residual
       buffer at up to a word a cycle on every free group and finish about 45
       cycles before S4 at ``N_MULT`` 32.
     - Bench run ``full``, whose ``cu_cycles`` figure is held to 2,048 by the
       specification's limits. Passing at 2,048.
   * - R4
     - Multipliers serve passes in whole groups of eight, so at ``N_MULT`` 24
       the 32-point rows get two groups and a CU takes about 2,230 cycles.
       With a fixed 400-cycle admission window the decision then leaves
       about 2,650 cycles after the first beat.
     - medium
     - ``N_MULT`` is a parameter, 24, 32, 40 or 48, and the lane is built at
       32, the smallest size that keeps 2,048 cycles. At 24 S3 lasts 741
       cycles, so a CU takes 2,277. The admission window is derived from
       ``T_dec`` for each size (lane specification, sections Admission window
       and Transform sizes) and never falls below 258. At 24 the latency is
       2,598 at an idle lane, over 2,560 (row T1).
     - ``decision_latency`` of every run without back-pressure, held to 2,560
       by the specification's limits at 32 (passing at 2,519 in
       ``signoff-5``); each size's cycles and latency held by the testbench
       at 24, 40 and 48 (passing in ``sizes-1``); the cost of each size in
       the record "Trial builds at other transform sizes".
   * - R5
     - ``dec_ready`` is low for 2,200 cycles while levels flow. The next CU
       reaches its own decision while the first still waits, so a decision
       is lost or the flags pair with the wrong levels.
     - medium
     - A decision word that has not been taken holds the next CU before it
       latches its own decision (S4 waits while ``dec_full``).
     - Bench run ``holds`` (each port held for over 2,200 cycles alone),
       compared with the model. Passing.
   * - R6
     - The SRAM clock pins sit on the ungated tree, and the 256x64 view
       charges 1.345 pJ on every edge, so each macro draws about 2.8 mW at
       idle against the 2.0 mW in the drop budget.
     - medium
     - Each SRAM's clock pin is behind its own gate, opened by the access's
       chip enable.
     - The sign-off power and drop checks, and the macro part of the three
       power reports: run ``signoff-4`` passes both checks (drop 1.16%), with
       the SRAMs at 24.09 mW at full load, 19.80 mW at quarter load and
       18.36 mW at idle (``power-quarter-4``, ``power-idle-4``), from the
       kit's typical-only views and the fixed power per SRAM that the
       specification's limits give for the drop analysis, which sign-off adds
       in every run. These SRAM figures are estimates.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan never named the unit of distortion or the cost's binary
       point. With lambda 10, a 32x32 parent of squared sample error 100 and
       10 bits, and children of 80 and 20 bits, sample units give 200 against
       280 (no split) and 32-point coefficient units give 1,700 against 1,480
       (split). RTL and model can agree and both choose wrong trees.
     - high
     - Cost is squared sample error with 13 fraction bits: each TU's
       coefficient distortion shifted left by ``2 log2(N) - 1``, plus lambda
       (8 fraction bits) times rate (5 fraction bits).
     - Model tests on the cost example and on this case; every decision word
       of the bench compared with the model. Passing.
   * - S2
     - A rate table written during S3 of back-to-back traffic leaves sizes 4
       and 16 on the old table, 8 on both and 32 on the new one, so the
       flags match no single table. Software has no safe moment to write.
     - medium
     - ROUND and the rate tables take writes only while ``CTRL.HOLD`` and
       ``STATUS.IDLE`` are both 1. Other writes are dropped and set
       ``STATUS.DROPPED``.
     - Bench run ``registers`` (a dropped write while a CU is in flight, then
       HOLD, IDLE and a taken write). Passing.
   * - S3
     - A core reset clears the acknowledge while the requester still holds
       ``cfg_req`` after a completed read A. The core repeats A, and its late
       acknowledge is taken as the acknowledge of the next read B.
     - high
     - The completed state is kept in the configuration domain. ``cfg_ack``
       is held until ``cfg_req`` falls, each request is presented to the core
       only until its acknowledge returns, and the next starts only after the
       core's acknowledge is low.
     - Bench run ``core_reset`` (core resets during register accesses) and
       the sequencer's unit bench (core reset with ``cfg_req`` held after an
       acknowledge, at 40 offsets). Passing.
   * - S4
     - A core reset after 100 of 256 beats leaves 156 beats without
       ``res_first``. A port that counts 256 beats joins them to the next CU,
       and every later CU is shifted until the next reset. The level
       receiver has the same problem with a cut block.
     - high
     - After a reset the residual port discards beats until one has
       ``res_first``. The level receiver discards every block of level beats,
       complete or partial, and every unpaired decision word when it resets
       the lane.
     - Bench run ``core_reset`` (reset mid-CU and mid-readout, following CUs
       compared bit for bit). Passing.
   * - S5
     - The order of levels on the level port was undefined. With 8x8 TUs,
       raster order over the CU and TU-after-TU order put different levels in
       beat 2, and both sides could pass their own tests.
     - high
     - TUs of the chosen tree leave in z-order, levels within a TU in raster
       order, four to a beat with the lowest column in bits 15:0. All level
       stores share one address map, which is also the beat order.
     - Every level beat of every bench run compared with the model; model
       tests on the beat order. Passing.

Review of the gating change
---------------------------

Gating every idle group, the always-enabled gates and the 1.5 ns bound on
the register port crossing changed the architecture after RTL freeze, so the
changed sections of the specification went through the same review, by a
reviewer who had only the requirements and the two specifications. It
recomputed the crossing budget (340 ps left under the bound), the enable
timing against the early gate clock, the reset sequence and the idle share of
flip-flops, and found them sound. These rows are what it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The gating table said the quantize gates close at the slot's 512th
       pair. A single CU into an idle lane then never drains its last pair,
       so ``u_ls0`` misses a word and no decision leaves.
     - medium
     - The text was wrong, not the RTL: the gates stay open until the last
       pair has left both pipes. The table now says so.
     - Bench run ``quarter`` (every CU after an idle gap) and the extra
       bench's ``quarter`` run. Passing.
   * - G2
     - An enable flip-flop for the register port's read-data gate, set a
       cycle ahead, would have to sample the request synchronizer's first
       stage, which may be metastable, and could return the previous read's
       data.
     - medium
     - The synchronized request itself is the gate's enable, and the read
       data still loads only in the cycle in which the access is performed,
       so a decision taken while the request is high cannot tear a read.
     - Bench run ``registers``: reads of the CU count with a decision taken
       at each of the core edges 2 to 25 after ``cfg_req`` rises, from an
       even and an odd count, each returning the count before or after it.
       Passing on the RTL of f464d98.
   * - G3
     - With one gate level, an 800-flop group under an ``ICGx1`` needs two
       buffer levels below it, and a gate with one SRAM arrives about 130 ps
       before it, over the 80 ps skew limit.
     - medium
     - The flow copies every gate until each drives at most 100 sinks
       within 40 um, builds the trunk to the gates itself, and gives the
       specification's clocking section a stage budget.
     - The clock-tree check at the tree stage: 320.4 ps of insertion and
       45.8 ps of skew at SS in run ``route-2``; on the routed block with
       sign-off's SS parasitics, 287.8 ps and 40.9 ps (run ``signoff-4``,
       ``make own_checks``). Passing.
   * - G4
     - The reason given for the ``~scan_en`` enable of the always-enabled
       gates held equally for a constant 1 in functional mode.
     - low
     - The text now gives the real reason: the flow leaves ``scan_en`` free,
       so there the enable is not a constant and the registers are timed.
     - Text only.

Review of the transform-size change
-----------------------------------

Making ``N_MULT`` a parameter, with S3 stretched to 741 cycles at 24 and the
admission window derived for each size, changed the schedule after RTL
freeze. The changed sections of the specification went through the same
review, by a reviewer who had only the requirements and the two
specifications. It recomputed the multiply counts, the row finish times
against their lower bound of ``42 + 10,880 / (8 x row lanes)``, the use of
every single-port memory in a 741-cycle S3, the level-store reuse windows,
the admission window after an idle gap and back to back, and the lane
counts (7.776 million CUs a second, 16 lanes at 2,048 cycles and 18 at
2,277), and found them sound. These rows are what it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At ``N_MULT`` 24 a CU at an idle lane gets its decision 256 + 2,342
       = 2,598 cycles after its first beat, over the 2,560 of the
       requirements. Meeting 2,560 would need S3 to end by cycle 703, and
       the 32-point rows write their last word at 738.
     - high
     - None at this size. The specification says plainly that only 32, 40
       and 48 meet every figure of the requirements, and the released lane
       stays at 32.
     - The lane testbench at 24 holds the latency to 2,598 at an idle lane
       and 2,600 back to back (``make bench_sizes``). Passing in
       ``sizes-1``.
   * - T2
     - The window's formula gives 2,560 - 2,342 - 40 = 178 at 24 while the
       table gives 258. Built from the formula, back-to-back CUs would lose
       80 cycles each (2,357 a CU, 19 lanes).
     - medium
     - The specification now writes W as the larger of the formula and
       258, which is what the RTL builds.
     - The lane testbench at 24 holds back-to-back CUs to 2,277 cycles.
       Passing in ``sizes-1``.
   * - T3
     - At 24, S4's 32-point columns hold all three groups until their last
       pair, while S1's 4x4 columns and 16-point rows need multipliers from
       its start, so the hand-over seemed to need four groups.
     - medium
     - Not a fault of the design: the three groups' column duties are fixed
       at every size, and only the row lanes change, so the columns hand
       over as at 32 and S1's rows start later (ending at S1 + 592, not
       582). The specification now gives the groups' duties and this
       hand-over.
     - The lane testbench at 24, every level of back-to-back CUs against
       the model, passing in ``sizes-1``; the transform's unit testbench at
       24 on Verilator and Icarus, passing in ``xform-unit-1``.
   * - T4
     - Three statements still assumed 512-cycle slots everywhere (Slots,
       Unit interfaces, and the quarter-load estimate, which is 0.386 at 24
       instead of 0.36).
     - low
     - Corrected in the specification.
     - Text only.
   * - T5
     - The outline is frozen from the 32-multiplier synthesis, and nothing
       said what utilization the other sizes would start at.
     - low
     - Trial placements of 24 and 48 on outlines scaled to 52% starting
       utilization, with their figures in the specification.
     - Run record "Trial builds at other transform sizes".
   * - T6
     - The single-port argument said that a level store is written in the
       slot that quantizes its size, while pairs leave until 49 cycles into
       the next slot.
     - low
     - The argument now covers those 49 cycles. No conflict was found.
     - Text only.
   * - T7
     - The 32-point rows were said to finish about 453 cycles after the slot
       starts, while they start at cycle 42 and end at 509.
     - low
     - The 453 cycles are now given as the multiplies' duration.
     - Text only.

Review of the power and area recovery plan
------------------------------------------

Release 1.2 recovers power and area after synthesis from the same RTL,
synthesized netlist, outline and testbench, and builds the recovered block as
a flow variant of its own. The plan was checked against the sign-off flow and
the project's own checks before any full run. These rows are what it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Sign-off's files and the own checks read fixed paths, so a variant in
       another folder would be signed off on release 1.1.1's database.
     - high
     - One variable, ``BLOCK``, chooses the flow, sign-off, check and
       hand-off folders, and sign-off's configuration takes the flow folder
       as a variable.
     - A check run on the variant with file access traced, which must read
       none of release 1.1.1's build files: runs ``block-files-1`` (the early
       checks) and ``block-files-2`` (the whole ``make -k signoff`` of the
       recovered block, 4,313 paths of its own folders and none of release
       1.1.1's).
   * - P2
     - Activity from one netlist mapped onto another gives new hold and clock
       cells wrong toggle rates, since the tools reuse instance names.
     - high
     - Each trial and its baseline are simulated as their own netlists with
       the locked testbench (``scripts/trial_power.py``).
     - Run record "Release 1.2 trials". The final figures come from
       sign-off's own power runs of the recovered block (``signoff-6``).
   * - P3
     - The hold repair margin covers the gap between the flow's estimate and
       sign-off's extraction (+2.9 ps left at FF), so cutting it is not a
       recovery.
     - high
     - The margins stay at 10 ps after the tree and at global route, on top
       of the 8 ps uncertainty.
     - The flow configuration, and hold at sign-off of the recovered block:
       +1.8 ps at FF in ``signoff-6``, after the ECO stage swapped two
       drivers of SRAM data inputs in place (``eco-6``).
   * - P4
     - A count of clock cells can be met by swapping inverter pairs for
       buffers with no power gained, or by moving drive into gate copies.
     - medium
     - The target is the clock network's power at full load and at idle,
       gates included.
     - Run record "Release 1.2 trials", and sign-off's power runs of the
       recovered block: the clock network at 7.46 against 12.21 mW at full
       load and 2.35 against 3.19 mW at idle (``breakdown-2``).
   * - P5
     - Chains ordered after the stitching step escape CI's chain checks.
     - medium
     - The chains are ordered in the same global-placement step that
       stitches them, after the gates are copied, so every later check sees
       the final chains.
     - The floorplan check's chain items on each trial's placed database
       (run record "Release 1.2 trials"), and the scan shift check on the
       signed-off netlist (``signoff-6``).

Review of the SRAM reset gate
-----------------------------

Release 1.3 gates every SRAM clock with the core reset, as a functional ECO on
release 1.2's routed block. The plan of the change was worked through edge by
edge against the synchronizer and the existing checks before the RTL was
patched.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The check's window was first drafted from the second ``clk`` edge
       after ``rst_n`` falls. The synchronizer asserts ``rst`` only after
       that edge, so a residual beat taken at edge 1 clocks ``u_rb0`` with
       ``ce`` and ``we`` high at edge 2 whatever the fix, and at power-up
       every enable is unknown until then.
     - high
     - The window starts at the third edge, which the interface
       specification's allowance of three cycles covers. All nine SRAMs are
       checked, and the gate uses the core reset itself rather than the
       enables' reset values.
     - The patched four-state check and the second testbench's SRAM check,
       failing on release 1.2 (``sram-reset-miss-1`` and
       ``sram-reset-miss-2``) and passing on the ECO's RTL and final
       netlist (``signoff-10``, its own checks and its bench runs). The
       netlist run first failed at power-up edge 3 (``signoff-9``), which
       the flip-flop models' start on a clock that is low from time 0
       explained (``xstate-models-1``).
   * - E2
     - The new checks, drafted into the shared four-state bench and the
       second testbench, fail ``check_xstate`` and sign-off's bench on
       release 1.2, so CI and release 1.2's and 1.1.1's sign-off would fail
       from the first landing.
     - high
     - The RTL and test changes are patches in ``eco/``, applied to a copy,
       with a sign-off configuration of their own.
       Release 1.2's files stay as released.
     - CI applies both patches and runs the ECO configuration's lock, design
       and bench checks (``make ci_eco``), which passed on a clean clone.
       Release 1.2's configuration passes on its own database
       (``signoff-8``).

Review of the spare cells and the metal-only revision
-----------------------------------------------------

Release 1.4.1 adds spare cells and revision cells in the fill of release
1.4's block, and release 1.5 is a metal-only change on it. The plan was
worked against the scan checks, the build of the older releases, the ECO
stage's routing and the grade's closest timing before any run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Every cluster's spare flip-flop sits on no chain, so the scan shift
       check and the floorplan check's scan coverage fail by construction,
       and the interface specification says that every flip-flop is on a
       chain.
     - high
     - Both checks and the interface specification exempt exactly the
       unused spare flip-flops, by name and an unconnected QN. A used spare
       joins a chain in the same change.
     - ``own-checks-141`` (46 exempt, every chain shifted) and
       ``scan-exempt-fault-1`` (a functional flip-flop off its chain still
       fails); ``eco-20`` and ``eco-21`` put the spare they use behind the
       reset synchronizer on its chain, and release 1.5's scan shift check
       (``own-checks-15``, ``own-checks-16``) traces it there with the 45 unused spare
       flip-flops exempt.
   * - H2
     - A rule on unknown addresses fails on release 1.4.1 only at
       power-up, since the address registers have no reset, and a fix that
       reset them would pass while the read stays.
     - high
     - The rule is on the enable at the first edge after the reset, judged
       after power-up, a core reset in mid-traffic and both resets, and the
       proof without the hold must fail exactly at the points of the change.
     - ``sram-release-miss-1`` and ``-2`` (15 failures on release 1.4.1's
       RTL and release 1.4's netlist), ``sram-release-pass-1``,
       ``equiv-15-1`` and ``equiv-15-2``, on copies; on release 1.5's final
       netlist the four-state check and the second testbench pass with the
       rule (``own-checks-15``, ``own-checks-16``), and the bench and
       gate-level simulation of ``signoff-24`` and ``signoff-26`` run it.
   * - H3
     - Release 1.3's patch carries specification and interface hunks that a
       later release rewrites, so the copy of release 1.2 would stop, and an
       open-net check that failed right after detailed routing would stop a
       clean build of release 1.4.
     - high
     - Each release's changes are patches in ``eco/``, and every copy takes
       the stack back newest first. The open-net check feeds the grade's ECO
       stage after detailed routing and fails only after an ECO's routing.
     - ``make base_copy`` and ``base_copy_1_4`` (``equiv-eco-3``,
       ``synth-base-2``), and ``eco-17``, which wrote ``eco-14`` again byte
       for byte with the check in the stage.
   * - H4
     - The enables of ``u_ls0`` and ``u_ls1`` take ``read_issue``, which
       closed at +16.0 ps at global route, and a metal-only change cannot
       add or resize a cell to win back a detour to a spare.
     - medium
     - The change is wired and timed on release 1.4.1's database before it
       is signed off, with spares beside the registers where a path misses.
       The change enters at the five clock-gate enables instead, off that
       path.
     - ``eco-19``: every rewired path has +261.6 ps of setup at SS and
       +68.6 ps of hold at FF or more, and the block's worst slacks are
       unchanged. Release 1.5 itself (``eco-20``, with two spare buffers
       for the slew that ``signoff-22t`` found, and ``eco-21``, the same
       change routed on M6 and below): the store enables +269.0 ps and
       +269.2 ps or more at SS in the flow's timer, and sign-off's +7.9 ps
       setup and +7.8 ps hold for the whole block (``signoff-24``,
       ``signoff-26``).
   * - H5
     - A new implementation of the grade with spares costs hours of routing
       and a close at +7.9 ps again, and a dont_touch spare flip-flop stops
       the tree builder.
     - medium
     - The spares go into the fill of ``eco-14``, after its tree.
     - ``eco-16`` and ``signoff-20`` (placement frozen, the same slacks).
