Release 1.4: the 1.143 GHz grade
================================

Release 1.4 builds release 1.3's RTL again at an 875 ps clock (1.143 GHz) in
release 1.3's outline, so that fourteen lanes carry the load of sixteen. The
grade has its own limits (``signoff/rqt_lane_1143.limits.toml``), constraints
(``constraints/rqt_lane_1143.func.sdc``: the clock at 875 ps and the reset
bound at one cycle, everything else as at 1.0 GHz), design description
(``design_1143.json``), flow settings (``flow/config_1_4.mk``) and build
folders (``build/flow-1.4`` and so on).

Release 1.3's sources in the mainline
-------------------------------------

The repository's RTL and tests are now release 1.3's: ``eco/tests.patch`` and
``eco/rtl.patch`` were applied to the tree, and the sign-off lock's copy of
the design's testbench equals the result. Releases 1.2 and 1.1.1 are built
from a copy with the patches taken back (``make base_copy``, in
``build/base-1.2``). Yosys writes the path of each source file into the
netlist, so ``scripts/src_paths.py`` writes the copy's paths back as the
repository's before the database is made.

Run ``synth-base-1`` synthesized the copy into a scratch folder. The netlist
is run ``synth-32``'s byte for byte and so is the database made from it::

    2b382d81...fac751557  synth-base-check/.../1_2_yosys.v
    8d074751...0326ec23ea6  synth-base-check/.../1_synth.odb
    8d074751...0326ec23ea6  flow-1.2/.../1_synth.odb   (as released)

In ``signoff-11`` the make of release 1.3's sign-off then synthesized release
1.2's block again from the copy, with the same two files, and no later stage
of release 1.2 or of the ECO ran, since none of their inputs changed. Release
1.3's configuration, which now reads the repository's design description and
testbench, passed on ``eco-9`` with ``signoff-10``'s figures: SIGNOFF PASS,
30 checks, nothing pending, setup +28.90 ps at SS, hold +1.63 ps at FF,
56.715 mW, and every own check (insertion 275.1 ps, skew 45.0 ps, ratios
0.322 and 0.090). The RTL synthesized from the repository's files for
release 1.3 (``build/eco-1.3/synth``) differs from ``signoff-10``'s only in
the source paths. ``make equiv_eco`` (``equiv-eco-2``) proves release 1.3's
RTL equal to the copy's with the core reset held (43,486 of 43,486 points)
and fails without the hold at the nine SRAM clock-gate enables, as in
``equiv-eco-1``.

The gap at 875 ps
-----------------

Run ``gap-1`` timed release 1.3's routed block (``eco-9``) with sign-off's SS
parasitics (``signoff-10``), propagated clocks, the grade's constraints, 5%
OCV and 30 ps uncertainty (``flow/gap/gap.py``). At the released 1,000 ps
constraints it gives sign-off's figure and path exactly (+28.9 ps, from
``u_xform.last_lane[0]`` to ``u_xform.g_lane[2].u_lane.out_data[13]``).

=====  =========  =======  =========  ============
ps     Endpoints  Failing  WNS        TNS
=====  =========  =======  =========  ============
875    37,616     1,473    -96.1      -61,408.8
1000   37,616     0        +28.9      0
=====  =========  =======  =========  ============

=====================================  ========  ==========  ==========  ============
Kind                                   Failing   WNS 875     TNS 875     WNS 1000
=====================================  ========  ==========  ==========  ============
port paths                             76        -93.9       -2,898.1    +31.1
SRAM reads                             0         +525.4      0           +650.4
SRAM writes                            0         +388.6      0           +513.6
clock-gate enables                     0         +246.2      0           +371.2
scan-chain links                       0         +578.2      0           +703.2
one-cycle accumulators                 26        -42.4       -892.2      +82.6
multiplier groups and operands         66        -70.5       -1,565.9    +54.5
other register paths                   1,305     -96.1       -56,052.7   +28.9
=====================================  ========  ==========  ==========  ============

A path takes the first kind that fits: port, SRAM read (from a macro), SRAM
write (into a macro), clock-gate enable, scan link, accumulator
(``u_quant.dist_value``, ``u_rate.sum_2``, ``position_2``, ``nonzero_2``),
multiplier group (inside ``u_group_a``, ``_b``, ``_c`` or the row group, or
from a group's ``pair`` register), other. The operand broadcast passes (data
+59.1 ps, coefficients +109.7 ps), the pair sums into the lanes' totals do
not (-70.5 ps), and the distortion accumulator misses by 42.4 ps while the
rate accumulator passes by 1.5 ps.

The failing paths are cell delay, not wire. The worst paths of each class
have 18 to 27 cells after the launching register, 790 to 875 ps of cell
delay against 10 to 106 ps of wire, and their capture clock arrives 8 to
59 ps before the launch clock. Five transform control registers launch 1,022
of the 1,473 failing endpoints: ``u_loada.slot_cycle`` (496, -79.8 ps),
``u_rowload.butterfly_cycle``, ``butterfly_base`` and ``size`` (443, down to
-88.5 ps) and ``u_xform.last_lane`` (80, -96.1 ps, the only class with much
wire: 105 ps over 78 um). The port class is ``lvl_ready`` into ``u_out`` (11
cells, -93.9 ps) and ``res_valid`` into ``u_in`` (9 cells, -41.1 ps). Other
classes: the quantizers' squarers (-78.0 and -72.2 ps), the cost merge
(-70.6 ps), ``u_jobs.cf_buf`` to ``u_quant.scale_a`` across 98 um (-68.6 ps).

Every class moves by exactly 125 ps with the period, so each needs its own
slack at 875 ps found. The levers planned, in order: a new implementation at
875 ps, since release 1.2's block was sized down for power at 1,000 ps and
its repair never aimed below that; synthesis for speed where the netlist is
too deep; RTL changes (the control registers' selects decoded a cycle
earlier, or copies near their loads) only where a path stays short after
those.

Trials
------

Each trial is judged at placement or global route with ``flow/gap/gap.py``
on estimated parasitics.

``grade-abc-speed-1`` (``flow/trials/grade_abc_speed.mk``) synthesized with
ABC's delay script in place of the area script, after the area script was
found to ignore the clock period: with ``-D 875`` it writes the same netlist
as at 1,000 ps. The delay script's netlist misses setup by 492 ps at the
floorplan's repair, with wire-load estimates and ideal clocks, where the area
script's has no violation, at 0.3% less area. It was stopped at the
floorplan.

``grade-1`` is the grade's own block, release 1.2's flow settings with the
grade's constraints, from synthesis to global route in 51 minutes on 4
threads (placement 16, tree 7, global route 23, 4.2 GB). Placement left
-38.4 ps with ideal clocks, the repair after the tree took it to +10.1 ps,
and global route ended at +7.2 ps with no overflow:

=====================================  ==========  ===========
Kind                                   WNS 875     WNS 1000
=====================================  ==========  ===========
port paths                             +16.0       +141.0
one-cycle accumulators                 +13.7       +138.7
multiplier groups and operands         +7.2        +132.2
other register paths                   +9.7        +134.7
SRAM writes                            +314.0      +439.0
clock-gate enables                     +219.7      +344.7
=====================================  ==========  ===========

The cells take 17,940 um2 at global route against release 1.2's 17,736 (the
same netlist, 52.0% at the floorplan by CI's check), and SLVT is 3.4% of the
logic cells (4,475 of 129,895). ``signoff run --early`` on the placed
database passes its lock, placement, exception, SDC and constraint checks,
and ``scripts/check_floorplan.py`` passes. No RTL change was needed to close
setup at global route.
