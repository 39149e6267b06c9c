First clock tree and global route
=================================

Run ``route-1`` took the placed database of run ``place-1`` (RTL of commit
44c2b16) through clock-tree synthesis (``make cts``, 8 threads, 11 minutes)
and global routing with its repairs (``make grt``, 8 threads, 28 minutes). It
decided that the tree was good enough to route, and showed why the tree misses
its insertion and skew targets.

Clock tree
----------

The tree builder put the 57 clock gates on one tree and the 2,467 flip-flops
that no gate drives on another, then balanced the two with delay buffers ahead
of the second::

    [INFO CTS-0011]  Clock net "clk" for macros has 57 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2467 sinks.
    [WARNING CTS-0041] Net "u_xform.u_tb1.macro_clk" has 1 sinks. Skipping...
    [INFO CTS-0037] Total number of delay buffers: 42

``scripts/check_clock_tree.py`` on ``4_cts.odb`` (SS, placement parasitics,
late arrivals with the 5% derate, from the clock port):

=========  ======  ==============  =========  =====  =====
Clock      Sinks   Arrivals (ps)   Insertion  Skew   Limit
=========  ======  ==============  =========  =====  =====
clk        18,196  355.5 to 475.4  475.4      119.9  350, 80
cfg_clk    59      105.0 to 110.0  110.0      5.1    350, 80
=========  ======  ==============  =========  =====  =====

The latest sinks are ungated flip-flops of ``u_in`` (475.4 ps) on the register
tree, behind five delay buffers of about 26 ps each. The earliest are the
transform's ``core_chain`` flip-flops behind their gate (355.5 ps). The nine
SRAM clock pins lie between 381.5 and 431.7 ps. The delay buffers overshoot
the gated branches by about 100 ps, and the gated branches alone already take
355 ps from the pin, so neither limit can be met by this builder's balancing.
The fix that follows from this is to hang the ungated flip-flops behind an
always-enabled gate of their own, so that every register sits at the same
depth, and to cluster the 2,288 sinks of the largest gate in more, shorter
branches. Neither is in this run. A trial from the same placed database with
``-delay_buffer_derate 0.25`` added to the tree builder's arguments (run
``cts-trial-1``, stopped after the tree) still reported ``Total number of delay
buffers: 42``, so that setting does not trim the balance here.

Timing repair after the tree
----------------------------

The port budgets were set against the built tree and timing was repaired at
SS with a hold margin of 10 ps.

====================  ==============  ===================================
                      before repair   after repair
====================  ==============  ===================================
setup WNS             -82.7 ps        +1.0 ps (68 cells resized, 4 buffers)
hold WNS              -92.4 ps        -22.1 ps (TNS -370 ps)
hold endpoints        8,260           not counted in the log
hold buffers          0               14,664 (+4.5% cell area)
====================  ==============  ===================================

Nearly all hold endpoints are scan inputs of flip-flops whose chain
neighbour sits on another branch of the tree. The scan enable is left free in
the flow, so shift paths are repaired as well. The 14,664 buffers follow from
the 120 ps skew.

Global route
------------

Global routing found no overflow, with 21% of the M2 to M7 tracks used and
955,473 um of wire. Repair at global route fixed 32 slew violations (48
buffers), brought setup from -0.5 ps back to met on 841 endpoints and added
1,359 hold buffers for 1,200 endpoints inside the 10 ps margin. After power
recovery the flow's report reads setup WNS -0.56 ps at SS. Fourteen pins stay
over the 320 ps slew limit by up to 12.6 ps: scan-enable pins of
``u_xform.u_rowload`` and the clock pins of two SRAMs, whose gates are ``x1``
cells driving one long wire that the tree builder skips.

Not checked in this run: hold at FF, the shift mode, and any figure with
extracted parasitics. Those come from the sign-off run on the routed block.
