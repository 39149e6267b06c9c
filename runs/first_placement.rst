First synthesis and placement
=============================

Run ``place-1`` took the RTL of commit 44c2b16 through synthesis, floorplan,
scan swap, global placement with chain stitching, repair and detailed
placement (``make detailed_place``, 8 threads, about 25 minutes). It decided
``N_MULT`` and showed where the first setup misses are. Nothing was routed.

.. image:: placed_dp.png

The picture is drawn from ``3_5_place_dp.odb`` by ``scripts/layout_picture.py``.
Residual buffers sit at the west corners, the transpose buffers on the north
and south edges of the west half, and the level stores and ``u_drs`` in the
east third.

Cell count and N_MULT
---------------------

Synthesis gave 125,066 cells (18,246 flip-flops, 57 clock gates, 6,641
``BUFx2``) and 15,719 um2 of cells, 17,046 um2 with scan flip-flops. A
hierarchical synthesis for the split by unit gave 104k cells::

    u_xform   79,440 cells   13,972 flip-flops
    u_quant    9,312            899
    u_merge    6,907            846
    u_seq      3,529            740
    u_rate     2,504            203
    u_out      1,893            581
    u_in         751            208

The transform core alone is three times its planned 24,000 cells. The
multiplier groups are about 24k of it, the three row lanes about 17k and the
column buffers and loaders about 12k. ``N_MULT`` = 32 is already the smallest
value that keeps 2,048 cycles a CU, so it stays at 32, and the planned size is
far from 48,000. The count is inside the sign-off size bar (1.5 times the
specification's 96,000), but the planned size has to be corrected or the
transform reworked.

Floorplan
---------

================================  ==============================
Die                               261.14 x 174.15 um (ratio 1.4995)
Core                              257.47 x 171.99 um
Cells and SRAM over core          51.8% after detailed placement
SLVT cells                        212 (0.2%)
================================  ==============================

Timing at SS
------------

With scan flip-flops, clock gates, 5% OCV and 30 ps of setup uncertainty in,
and an ideal clock:

==================  ===================  =============================
                    global placement     repair and detailed placement
==================  ===================  =============================
setup WNS           -25.9 ps             -25.6 ps
setup TNS           -159 ps              -158 ps
failing endpoints   14                   25
hold WNS            +23.7 ps             +24.4 ps
==================  ===================  =============================

The worst path runs from ``u_xform.u_loada.slot_cycle[0]`` to
``u_xform.u_rowload.full[0]`` through about 28 gates. The next ones end in
``u_xform.u_rowload.grant_sel``, ``u_xform.g_lane[2].next_index`` and
``u_quant.scale_a``. On an earlier snapshot of the transform the worst path
was the ``u_group_c`` multiplier (operand to product, 28 levels, -55 ps),
which the split of the column sums and the early coefficient look-up removed.

The miss is within the 50 ps that the trial netlist allows. The paths are
control decodes in the transform's row loader and are to be cut in the RTL.

Not checked
-----------

Clock tree, routing, extraction and every sign-off check after placement
were not run. The supply vias have not been through DRC.
