Hoiho-RQT lane interface
========================

This is what the lane ``rqt_lane`` shows at its ports and registers. It is
meant to be complete enough to verify the lane from, without the RTL. The
arithmetic behind the levels, flags and cost is in the lane specification
(Hoiho-RQT lane specification, section Arithmetic).

Ports
-----

==========  ============  =====  =====  =====================================================
Side        Port          Dir    Width  Meaning
==========  ============  =====  =====  =====================================================
west        res_valid     in     1      residual beat offered, on ``clk``
west        res_ready     out    1      residual beat taken when both are high
west        res_data      in     36     four 9-bit signed samples, sample 0 in bits 8:0
west        res_first     in     1      first beat of a CU
west        res_qp        in     6      QP, read with ``res_first``
west        res_lambda    in     24     lambda, unsigned with 8 fraction bits, read with ``res_first``
east        lvl_valid     out    1      level beat offered
east        lvl_ready     in     1      level beat taken when both are high
east        lvl_data      out    64     four 16-bit signed levels, the first in bits 15:0
east        lvl_last      out    1      last of the 256 beats of a CU
east        dec_valid     out    1      decision word offered
east        dec_ready     in     1      decision word taken when both are high
east        dec_split     out    21     split flags
east        dec_cost      out    48     best cost, unsigned, 13 fraction bits
south       cfg_req       in     1      register request, four-phase, on ``cfg_clk``
south       cfg_ack       out    1      register acknowledge
south       cfg_we        in     1      1 for a write
south       cfg_addr      in     8      register address
south       cfg_wdata     in     32     write data
south       cfg_rdata     out    32     read data, valid while ``cfg_ack`` is high
south       clk           in     1      core clock, 1.0 GHz
south       cfg_clk       in     1      configuration clock, 200 MHz, asynchronous to ``clk``
south       rst_n         in     1      core reset, active low
south       cfg_rst_n     in     1      configuration reset, active low
south       scan_en       in     1      scan shift enable, 0 in functional mode
south       scan_in       in     8      scan chain inputs
south       scan_out      out    8      scan chain outputs
==========  ============  =====  =====  =====================================================

Every output but ``scan_out`` comes straight from a flip-flop. The valid/ready links follow the
usual rules: a transfer happens on a rising ``clk`` edge where valid and ready
are both high, valid and the data are held until then, and ready may depend
on nothing that the other side drives in the same cycle.

Residual port
~~~~~~~~~~~~~

A CU is 256 beats in raster order, eight beats to a row, so beat ``8y + j``
holds row ``y``, columns ``4j`` to ``4j+3``. The first beat has ``res_first``
high and carries ``res_qp`` and ``res_lambda``. The lane ignores ``res_first``,
``res_qp`` and ``res_lambda`` on the other 255 beats. A QP above 51 is used as
51.

``res_ready`` stays high through the 255 beats after a first beat, so a CU
that is offered at full rate arrives in 256 cycles. Between CUs ``res_ready``
is high only when the lane will take a new CU. That is when ``CTRL.HOLD`` is 0
and the CU's first stage can start within the admission window (lane
specification, section Admission window). A beat that is taken while no CU is
open and that does not have ``res_first`` is discarded. This is how the lane
finds the start of a CU again after a reset in mid-transfer.

Level and decision ports
~~~~~~~~~~~~~~~~~~~~~~~~

Each CU gives exactly one decision word and exactly 256 level beats, the last
with ``lvl_last``. The k-th decision word belongs with the k-th block of 256
level beats. The two links are independent: either can be held by its
receiver for any time. A held decision word holds the next CU before it
reaches its own decision, and a held level readout holds the next CU before
it overwrites the store being read. So back-pressure costs throughput but
loses nothing.

``dec_split`` and ``dec_cost`` follow the lane specification, sections Cost
and split decision and Level order. Beat ``i`` of a CU's levels is the i-th
word of the chosen tree in the level order. With the root unsplit, beat
``8v + j`` holds row ``v``, columns ``4j`` to ``4j+3`` of the 32x32 TU.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``cfg_clk``. The requester
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and
holds them until ``cfg_ack`` is high. The lane performs the access in the core
domain and then raises ``cfg_ack``, with ``cfg_rdata`` valid for a read. The
requester lowers ``cfg_req``, and the lane lowers ``cfg_ack`` once it sees
``cfg_req`` low. The requester must not raise ``cfg_req`` again before
``cfg_ack`` is low. ``cfg_ack`` stays high for as long as ``cfg_req`` does.

The completed state of an access is kept in the configuration domain. The
request is presented to the core only until the core's acknowledge returns,
and the lane takes the next request only after the core's acknowledge has
fallen again. So a late acknowledge can never answer a later access.

In the core an access is timed from edge C, the first ``clk`` edge after the
``cfg_clk`` edge that samples ``cfg_req`` high, at which the request
synchronizer's first stage captures the request. The access is performed in
the cycle from C+1 to C+2: the read data and ``STATUS.DROPPED`` are loaded at
C+2, and the register file (CTRL, ROUND and the tables) is written at C+3.

At the func mode's clocks an access takes 3 to 4 ``cfg_clk`` cycles from the
edge that samples ``cfg_req`` high to ``cfg_ack``. The core's part counts
``clk`` edges, so it can take more where a ``cfg_clk`` cycle is short against
``clk``. ``cfg_ack`` falls at the first edge that samples ``cfg_req`` low.

Registers
---------

Addresses are word addresses. Bits that a register does not define read 0 and
ignore writes. An address that the table does not list reads 0, and a write to
it is ignored and sets nothing.

=========  ================  ======  =============  =========================================================
Address    Name              Access  Reset          Contents
=========  ================  ======  =============  =========================================================
0x00       ID                RO      0x52515402     block identifier (bits 31:8) and revision (bits 7:0)
0x01       CTRL              RW      0x0            bit 0 HOLD: take no new CU
0x02       STATUS            RO/W1C  0x1            bit 0 IDLE (RO), bit 1 DROPPED (W1C)
0x03       ROUND             RW      171            bits 8:0, quantizer rounding offset in 1/512
0x04       CU_COUNT          RO      0              decision words taken since reset, modulo 2^32
0x10-0x1F  LEVEL_RATE[m]     RW      see below      bits 11:0, rate of level magnitude m (m = 15 for 15 and above)
0x20-0x23  CBF_COST[s]       RW      32             bits 11:0, coded-block-flag cost for 4, 8, 16, 32 points
0x30-0x33  LAST_COST[0][g]   RW      48 + 32g       bits 11:0, last-position cost, 4 points, groups 0 to 3
0x40-0x45  LAST_COST[1][g]   RW      48 + 32g       8 points, groups 0 to 5
0x50-0x57  LAST_COST[2][g]   RW      48 + 32g       16 points, groups 0 to 7
0x60-0x69  LAST_COST[3][g]   RW      48 + 32g       32 points, groups 0 to 9
=========  ================  ======  =============  =========================================================

The reset values of ``LEVEL_RATE[0..15]`` are 24, 80, 144, 192, 232, 264, 296,
328, 352, 376, 400, 424, 448, 472, 496 and 544. Rate is in 1/32 bit.

ID's revision is set in metal, so it tells apart blocks that differ only in
their metal layers. It is 0x01 in releases 1.4.1 and earlier and 0x02 in
release 1.5.

``STATUS.IDLE`` is 1 when the lane holds no CU: none is partly received,
being processed, or waiting for its decision word or its last level beat to
be taken.

Writes while CUs are in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ROUND and the three rate tables (``0x03`` and the listed addresses from
``0x10`` to ``0x69``) take a write only while ``CTRL.HOLD`` is 1 and
``STATUS.IDLE`` is 1. Otherwise the write is dropped and ``STATUS.DROPPED`` is
set, and it stays set until a write to STATUS with bit 1 high clears it. This keeps every CU's four sizes on one
set of tables. To change the tables, software sets HOLD, polls STATUS until
IDLE is 1, writes the tables and clears HOLD.

CTRL takes a write at any time. HOLD stops only the first beat of a CU. A new
HOLD decides ``res_ready`` between CUs from the cycle after edge C+5 (section
Register port), so a CU whose first beat is taken at C+5 or earlier is
processed, and software sees it through IDLE.

A read returns the registers as they are in the cycle from C+1 to C+2, and a
write to ROUND or a table is judged against HOLD and IDLE in that cycle. A
decision word counts in CU_COUNT and IDLE from the edge after the one that
takes it, so one taken at C+1 or later is counted in the next read. A write to
a read-only register is ignored and sets nothing.

Resets
------

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles. The reset takes effect
within three ``clk`` cycles of ``rst_n`` falling, and transfers in those cycles
complete normally. While it is in effect:

- ``res_ready``, ``lvl_valid`` and ``dec_valid`` are low, so no core port
  takes or offers a transfer.
- Every register takes its reset value, the CUs in flight are discarded, and
  ``CU_COUNT`` returns to 0. The SRAM contents are not cleared and are never
  read before they are written again.
- No SRAM is clocked. From the third ``clk`` edge after ``rst_n`` falls (at
  power-up, from the third edge with ``rst_n`` low) through the second edge
  after ``rst_n`` rises, none of the nine macros sees a clock edge, so none
  draws read current or is written at an address that the reset leaves
  unknown. An access in the first two edges completes (a residual beat taken
  at the first edge is written into its buffer at the second).
- The residual port closes any partly received CU. After the reset it
  discards beats until one has ``res_first``.
- The register port does not complete an access. An access whose request is
  pending, or arrives, is performed once the reset ends. An access that was
  performed just before the reset may be performed a second time after it.
  A write's effect may therefore be lost to the reset, and a read returns
  either the value before or the reset value. The handshake itself always
  completes once.

At the third ``clk`` edge after ``rst_n`` rises, the first at which the
reset is no longer in effect, the level stores and ``u_drs`` are not clocked
either, since no access to them can have been issued yet (release 1.5 on;
releases 1.4.1 and earlier read each of them once at that edge).

``res_ready`` rises no later than the fourth ``clk`` edge after ``rst_n``
rises (while HOLD, which resets to 0, allows it). So a beat offered in the first
cycle after the reset is taken within four cycles.

A receiver of the level and decision ports discards every block of level
beats, complete or partial, and every decision word that it has not yet
paired, when it resets the lane.

Configuration reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` must stay low for at least 4 ``cfg_clk`` cycles and at least 4
``clk`` cycles. It resets only the configuration side of the register port:
``cfg_ack`` is low and ``cfg_rdata`` is 0 while it is in effect. The register file and the core are
not affected. An access that the core has already performed keeps its effect,
but the requester gets no acknowledge for it. If ``cfg_req`` is still high
after the reset, the access is taken as a new one and performed again once the
core's acknowledge is low.

Both resets
~~~~~~~~~~~

Asserted together, the effects add. At power-up both resets must be asserted,
and ``rst_n`` must not rise before ``cfg_rst_n`` has been low for its minimum
length. After that either can come alone or be released first.

Modes
-----

==========  ================================  ==========================
Mode        Clocks                            ``scan_en``
==========  ================================  ==========================
func        ``clk`` 1.0 ns, ``cfg_clk`` 5 ns      0
shift       both 10 ns                        1
==========  ================================  ==========================

In shift mode every flip-flop is on one of the eight chains, and the clock
gates are open. The only exceptions are the spare flip-flops that no metal
change has used yet (``spare_<cluster>_dff_0``, with every input tied low and
no load on QN), which are on no chain. The ``cfg_clk`` flip-flops are on chain 7 (``scan_in[7]`` to
``scan_out[7]``), a chain of their own.
