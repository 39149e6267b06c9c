Integrating the lane
====================

The lane ``rqt_lane`` is one flat hard block. The encoder places sixteen of
them between the mode-decision block, which abuts their west edges, and the
entropy coder, which lies across a channel to the east. This note collects
what the chip has to provide and what it can rely on. Ports, registers and
protocols are in the interface specification (Hoiho-RQT lane interface).

Clocks
------

``clk`` enters at the middle of the south edge. The lanes and the
mode-decision block are balanced to one arrival, so the lane's tree is held to
at most 350 ps of insertion delay at SS and 80 ps of skew, and its port budgets
count from the mean clock arrival at the port registers. ``cfg_clk`` is
asynchronous to ``clk`` and enters on the south edge too. The lane needs no
relation between the two clocks.

================  ===========  ==================================  =================
Interface         Side         Budget each way                     Reference
================  ===========  ==================================  =================
residual          west         400 ps                              ``clk``
level, decision   east         500 ps                              ``clk``
register port     south        2.25 ns                             ``cfg_clk``
scan, shift mode  south        4.0 ns                              both at 10 ns
================  ===========  ==================================  =================

Inputs are timed against a ``BUFx4_ASAP7_75t_R`` driver. Output loads are 2 fF
on the west, 10 fF on the east and 4 fF elsewhere.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. Hold
``rst_n`` low for at least 16 ``clk`` cycles and ``cfg_rst_n`` for at least 4
``cfg_clk`` cycles, with the clocks running. Either reset can come alone. The
entropy coder must discard a partial block of level beats, and any decision
word that has no block yet, when it resets the lane.

Bring-up
--------

The tables reset to usable values, and ``CTRL.HOLD`` resets to 0, so the lane
takes CUs as soon as the core reset ends. To load other tables, software sets
``CTRL.HOLD``, polls ``STATUS`` until ``IDLE`` is 1, writes ROUND and the
tables, and clears ``CTRL.HOLD``. A table write made while the lane is busy is
dropped and sets ``STATUS.DROPPED``.

Supply
------

The supply pins are the block's M9 straps for ``VDD`` and ``VSS``. The static
drop inside the block is held to 2% per rail with 2.0 mW in each 256x64 SRAM
and 1.2 mW in the 128x64. The chip's own drop to the straps adds to that, so
the chip's budget for the lane's supply must leave room for the block's share.

Scan
----

There are eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz with ``scan_en`` high. The ``cfg_clk`` flip-flops are on a chain of
their own. The kit's scan flip-flop has only an inverted output, so a chain
inverts at each stage, and the tester must expect the pattern inverted by the
parity of the chain's length.
