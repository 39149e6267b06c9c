Hoiho-RQT lane specification
============================

The lane ``rqt_lane`` decides the residual quadtree of one 32x32 luma coding
unit (CU). It takes the CU's residual with its QP and lambda, runs the HEVC
core transform at 32, 16, 8 and 4 points, quantizes every coefficient,
measures distortion in the transform domain, estimates rate from programmed
tables and merges the costs bottom-up. It returns 21 split flags with the best
cost, and the levels of the chosen transform units (TUs). One CU is finished
every 2,048 cycles of a 1.0 GHz clock, and sixteen lanes serve an 8K60
encoder at four candidates per CU.

The ports, registers and the outcome of every collision are given in the
interface specification (Hoiho-RQT lane interface). This document fixes the
arithmetic, the schedule, the structure and the physical plan. The Python
reference model in ``model/`` implements the arithmetic exactly, and the RTL
must match it bit for bit.

Arithmetic
----------

Residual and transform
~~~~~~~~~~~~~~~~~~~~~~

A residual sample is 9-bit two's complement (-256 to 255). The CU is a 32x32
array ``r[y][x]``, row ``y`` and column ``x``.

The transform of an N-point TU (N = 4, 8, 16, 32) is the HEVC forward core
transform. Its matrix row ``k`` and column ``n`` is ``T32[(32/N)k][n]``, where
``T32`` is the 32-point HEVC matrix. Every entry of ``T32`` comes from the
table ``c[j]``, ``j = 0..31``::

    c = 64 90 90 90 89 88 87 85 83 82 80 78 75 73 70 67
        64 61 57 54 50 46 43 38 36 31 25 22 18 13  9  4

    T32[0][n] = 64
    T32[k][n] = c[j]       for j = k(2n+1) mod 128 < 32
              = -c[64-j]   for 32 < j < 64
              = -c[j-64]   for 64 < j < 96
              = c[128-j]   for j > 96

For ``k`` from 1 to 31, ``j`` is never a multiple of 32. For example the
4-point matrix is ``[64 64 64 64; 83 36 -36 -83; 64 -64 -64 64;
36 -83 83 -36]``.

The first stage transforms each row of the TU (horizontal), the second each
column of the result (vertical)::

    t[y][u] = clip16((sum_n T[u][n] r[y][n] + 2^(s1-1)) >> s1),  s1 = log2(N) - 1
    C[v][u] = clip16((sum_n T[v][n] t[n][u] + 2^(s2-1)) >> s2),  s2 = log2(N) + 6

``>>`` is an arithmetic shift (floor) and ``clip16`` limits to -32,768..32,767.
With 9-bit input neither stage ever clips, but the clip is part of the format.
``C[v][u]`` is the coefficient at vertical frequency ``v`` (row) and horizontal
frequency ``u`` (column).

Quantization and dequantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CU's QP is ``min(res_qp, 51)``. With ``q6 = QP mod 6``, ``qd = QP div 6``
and ``L = log2(N)``::

    f  = 26214 23302 20560 18396 16384 14564     (by q6)
    g  = 40 45 51 57 64 72                       (by q6)

    qbits  = 21 + qd - L
    mag    = (|C| * f[q6] + (ROUND << (qbits - 9))) >> qbits
    level  = clip16(sign(C) * mag)
    shift  = L + 3
    dq     = clip16((level * 16 * g[q6] * 2^qd + 2^(shift-1)) >> shift)

``ROUND`` is a 9-bit register (default 171, one third). ``sign(0)`` is 0, so a
zero coefficient gives a zero level. ``level`` is what leaves on the level
port.

Distortion
~~~~~~~~~~

The distortion of a TU is the sum of ``(C - dq)^2`` over its N x N
coefficients, accumulated in 40 bits that saturate at ``2^40 - 1``. It is called
``D``, in coefficient units.

A coefficient of an N-point TU is ``2^(7-L)`` times the orthonormal one, so a
squared error in coefficient units is ``2^(14-2L)`` times the squared error in
sample units. The cost works in squared sample error with 13 fraction bits, so
each TU's ``D`` is shifted left by ``2L - 1`` (3, 5, 7 and 9 for 4, 8, 16 and
32 points). The 13 fraction bits are the 8 of lambda and the 5 of rate, so
``D << (2L-1)`` and ``lambda * R`` add without further scaling.

As an example, take lambda 10 and a 32x32 TU whose sample-domain squared
error is 100 and whose rate is 10 bits. Then ``D = 1,600``,
``D << 9 = 819,200``, lambda is 2,560 and R is 320, so the cost is
``819,200 + 819,200 = 1,638,400``, which is 200 in sample units.

Rate
~~~~

Rate ``R`` is in 1/32 bit. It uses three programmed tables of 12-bit entries:
``LEVEL_RATE[m]`` for a level magnitude ``m`` (index ``min(m, 15)``),
``CBF_COST[s]`` for each size, and ``LAST_COST[s][g]`` for each size and
position group. The position group of a coefficient at column ``u`` and row
``v`` of its TU is ``GROUP[max(u, v)]``::

    GROUP = 0 1 2 3 4 4 5 5 6 6 6 6 7 7 7 7 8 8 8 8 8 8 8 8 9 9 9 9 9 9 9 9

The group of a TU is the largest group of its nonzero levels, so groups run
0..3, 0..5, 0..7 and 0..9 for 4, 8, 16 and 32 points. Then::

    R = CBF_COST[s]                                       if every level is 0
    R = CBF_COST[s] + LAST_COST[s][group]
        + sum over all N x N levels of LEVEL_RATE[min(|level|, 15)]   otherwise

``R`` fits in 24 bits (at most 4,201,470) and never saturates. Note that the
group does not depend on a scan order, so the hardware keeps a running
maximum.

Cost and split decision
~~~~~~~~~~~~~~~~~~~~~~~

Lambda is the CU's 24-bit ``res_lambda``, unsigned with 8 fraction bits. The
cost of a TU is::

    cost = sat48((D << (2L - 1)) + lambda * R)

where ``sat48`` limits to ``2^48 - 1``. Costs are merged bottom-up. An 8x8 node
compares its own TU's cost with ``sat48`` of the sum of its four 4x4 TUs'
costs, a 16x16 node its own cost with the sum of its four 8x8 nodes' best
costs, and the root likewise with its four 16x16 nodes. A node splits only when
the sum of its children is strictly lower, so ties resolve to no split. Its best
cost is the lower of the two. The root's best cost is ``dec_cost``.

With 9-bit residual, ``D`` stays below about 2^30 and the cost below about
2^47, so neither saturation is reached from the ports. They are part of the
format all the same. Likewise the level clip never acts (the largest
magnitude is 13,107), while the dequantizer's clip does, for example a level
of -36 at QP 51 in a 32x32 TU dequantizes to -32,832 and is clipped to
-32,768.

``dec_split`` bit 0 is the root, bits 1 to 4 the 16x16 nodes and bits 5 to 20
the 8x8 nodes, each group in z-order (top left, top right, bottom left, bottom
right, applied recursively). The 8x8 node with z-index ``m`` in the CU is bit
``5 + m``, so the children of 16x16 node ``q`` are bits ``5 + 4q`` to
``8 + 4q``. A flag under a node that does not split is 0.

Level order
~~~~~~~~~~~

A CU's levels leave as 256 beats of four levels. The TUs of the chosen tree
leave in z-order, and within a TU the levels leave in raster order (row 0
first, column 0 first in a row). A beat holds four levels of one row at
columns ``4j`` to ``4j+3``, with column ``4j`` in bits 15:0. So a 32x32 TU
gives 8 beats a row, a 16x16 TU 4, an 8x8 TU 2 and a 4x4 TU 1.

Every level store uses the same address map, which is also the beat order of a
uniform tree. The word of the level at row ``v`` and column ``u`` of TU ``t``
(z-index among TUs of its size) is::

    address = t * N*N/4 + v * N/4 + u/4

A region of the CU occupies the same addresses in every store. For example the
16x16 node 2 occupies words 128 to 191 in the 16-point store, and its 8x8
children occupy 128 to 143, 144 to 159 and so on in the 8-point store. The
copy of chosen levels (see the schedule below) therefore moves words address
for address.

Schedule
--------

Slots
~~~~~

A CU gives 1,024 coefficients at each of the four sizes, and the two quantize
pipes take two a cycle, so a CU needs exactly 2,048 cycles of quantization.
The sequencer runs four slots, each quantizing one size, and a row pass runs
one slot ahead of the column pass that reads it. Every slot lasts 512 cycles,
except S3 at ``N_MULT`` = 24 (see below).

=====  ==========  ===========================================================  ===========
Slot   Quantized   Transform work                                               Multiplies
=====  ==========  ===========================================================  ===========
S1     4x4         4-point rows and columns in registers; 16-point rows to TB0  7,424
S2     16x16       16-point columns from TB0; 8-point rows to TB1               7,936
S3     8x8         8-point columns from TB1; 32-point rows to TB0, unpaced      13,440
S4     32x32       32-point columns from TB0                                    10,880
=====  ==========  ===========================================================  ===========

The counts assume the partial butterfly (4, 20, 84 and 340 multiplies for one
4, 8, 16 and 32-point transform). Multipliers work in groups of eight
(``N_MULT`` = 24, 32, 40 or 48), and a group serves one pass at a time. Three
groups have fixed column duties at every size. Group A serves the column
passes and the 4x4 columns, group B the 32-point columns, and group C the even
rows of the 16 and 32-point columns. Every group but A is also a row lane,
which takes row work whenever its column duty leaves it free, so ``N_MULT``
changes only the number of row lanes (2, 3, 4 or 5). The column passes run
on fixed schedules from ``slot_go`` and hand over from slot to slot the same
way at every size.

In S3 the 8-point columns are paced by the quantize pipes and take group A.
With ``N_MULT`` = 32 the 32-point rows get the three row lanes (24
multiplies a cycle), so their 10,880 multiplies take about 453 cycles. Every
32-point column needs all 32 rows, so the rows must finish, and pass through
the transpose buffer, before S4 starts, and this is why the 32-point rows read
the residual buffer at up to a word a cycle instead of half a word. In the RTL
the rows start 42 cycles into the slot and their last word is written 509
cycles after S3's ``slot_go``, which leaves about 5 cycles before S4's first
read.

With ``N_MULT`` = 24 the 32-point rows get two groups, and their last word is
written 738 cycles after S3's ``slot_go``. S3 then lasts 741 cycles, so that
S4 starts 3 cycles after that word as it does at 32, and the other three
slots keep 512 cycles. At 40 and 48 the rows get four and five groups and end
396 and 337 cycles into S3, so the quantize pipes set the pace as at 32. The
figures come from the transform's unit testbench at each size, and the
sequencer takes S3's length as the parameter ``S3_CYCLES``.

With two row lanes, the 16-point rows of S1 also start later, since groups B
and C finish S4's 32-point columns first. They end 592 cycles after S1's
``slot_go`` instead of 582, and S2's 16-point columns, which read TB0 one TU
after another, still find every word written. The lane testbench at 24
compares every level of back-to-back CUs with the model across this
hand-over.

Memory use
~~~~~~~~~~

Each residual buffer word is read once in each of S1, S2 and S3. A transpose
buffer has one writer or one reader in a slot, except at a slot hand-over,
where the two alternate. The input unit writes a residual buffer only before
its CU's S1. The level store of a size is written by the pairs of the slot
that quantizes that size, which leave until 49 cycles into the next slot. In
those cycles the next slot writes another store, the copy of chosen levels has
not started (it waits for the 8x8 decisions) and the level port reads only after the root
decision. So no single-port memory has two users in one cycle.

Once the 8x8 and 16x16 decisions are known, in S4 or before it while S4
waits, the lane copies the chosen 8x8 and 4x4 levels of every split 16x16
node into the 16-point store (at most 256 words), while the 16, 8 and 4-point
stores are otherwise idle; the level readout pauses while the copy runs. After the root decision the level port reads the 32-point store if the
root does not split and the 16-point store if it does.

Hold rules
~~~~~~~~~~

The next CU overwrites the 4-point store in its S1, the 16-point store in its
S2, the 8-point store in its S3 and the 32-point store in its S4. The readout
therefore has 512 cycles before its source is reused. The sequencer starts a
slot only when its resources are free:

- S2 waits while the 16-point store holds levels that have not all left.
- S4 waits while the 32-point store holds levels that have not all left, and
  while a decision word has not been taken.

A decision word that has not been taken therefore holds the next CU before
it latches its own decision, and the k-th decision always belongs with the
k-th block of 256 level beats. Throughput is lost under back-pressure, but no
level or decision is.

Admission window
~~~~~~~~~~~~~~~~

The residual port takes the first beat of a CU only when that CU's S1 can
start within ``W`` cycles. With ``T_dec`` the number of cycles from the start
of S1 to ``dec_valid``::

    W = max(2,560 - T_dec - 40, 258)

``T_dec`` is the four slots plus the pipeline latency of the transform,
quantize and merge units, and the RTL sets ``W`` from it as the sequencer
parameter ``ADMIT_WINDOW``. The pipeline latency is 65 cycles at every size
(49 from ``slot_go`` to the first pair in the transform, 16 more through
quantize, rate and merge), so ``T_dec`` is 2,113 with 512-cycle slots and W
is 407.

The floor of 258 cycles holds only at ``N_MULT`` = 24, where the first term
is 178. A CU at full rate takes 256 beats, and one cycle each is lost to the
``res_ready`` register after the window opens and to the ``in_cu_done``
register after the last beat. With a smaller W, back-to-back CUs would leave
a gap before S1 (80 cycles at W = 178, or 2,357 cycles a CU).

A CU that arrives at an idle lane at full rate starts S1 at the edge after its
last beat, so ``dec_valid`` rises exactly ``256 + T_dec`` cycles after its
first beat (2,369 at 32). The testbench holds every such CU to that figure. A
CU that arrives while another is in flight is admitted no earlier than ``W``
cycles before its S1, so its latency is at most ``W + T_dec`` (2,520 at 32)
when it arrives at full rate and meets no back-pressure. S1 of one CU follows
S4 of the one before without a gap.

Transform sizes
~~~~~~~~~~~~~~~

``N_MULT`` is a parameter of ``rqt_lane``, 32 by default, and any value other
than 24, 32, 40 or 48 stops elaboration with an error. Verilator reports it
as a warning (USERERROR), which stops the build unless warnings are made
non-fatal, as the testbench builds do. The released lane is built at 32.
The table gives the schedule at each size. Cycles per CU are those between
decisions of back-to-back CUs at full rate. The lane count is what 8K60 luma
at four candidates per CU needs at 1.0 GHz, which is 16 lanes at 2,048 cycles
a CU, scaled and rounded up.

======  ==========  ======  ==========  =====  =========  =======  =====
N_MULT  Row lanes   S3      Cycles      W      Latency,   Latency  Lanes
        in S3       cycles  per CU             idle lane  bound
======  ==========  ======  ==========  =====  =========  =======  =====
24      2           741     2,277       258    2,598      2,600    18
32      3           512     2,048       407    2,369      2,520    16
40      4           512     2,048       407    2,369      2,520    16
48      5           512     2,048       407    2,369      2,520    16
======  ==========  ======  ==========  =====  =========  =======  =====

``T_dec`` is 2,342 at 24 and 2,113 at the other sizes. The latency bound is
``W + T_dec``. At 24 even a CU at an idle lane waits 2,598 cycles for its
decision, so that size does not meet the requirements' 2,560 cycles. The
longer S3 adds 229 cycles to ``T_dec``, and no slot length can help, since
2,560 at an idle lane would need S3 to end by cycle 703 and the 32-point rows
write their last word at 738. The 24-multiplier lane therefore trades latency
as well as throughput for area, and only 32, 40 and 48 meet every figure of
the requirements. Quarter-load power also has less margin at 24: a CU
occupies 2,277 of the 8,192 cycles, so the estimate of the Power section
becomes about ``0.278 + 0.722 x idle``, or 0.386 at an idle ratio of 0.15.

The cost of each size comes from trial builds with the released synthesis
settings and flow (runs ``synth-n24``, ``synth-n40``, ``synth-n48``,
``place-n24`` and ``place-n48``; the 32 column is the released lane, whose
synthesis the new RTL gives again byte for byte). A trial outline is scaled
from its own synthesis by the rule of the frozen one: 52% starting
utilization, a 3:2 die and the same margins. Setup is the worst at SS after
the clock-tree stage and its repair, from placement parasitics. These are
trial figures, and no size but 32 has been routed.

======  ========  ==========  =====  ==========  =================  ======  ========
N_MULT  Cells     Flip-flops  Clock  Cell area   Die (um)           Setup   Placed
        (synth.)              gates  (um2)                          at SS   cells
======  ========  ==========  =====  ==========  =================  ======  ========
24      111,190   16,924      82     14,053      251.100 x 167.400  +15.5   119,466
32      125,360   18,269      91     15,705      261.144 x 174.150  +11.4   133,534
40      138,755   19,760      100    17,353      270.864 x 180.630  \-      \-
48      151,277   21,253      109    18,919      279.828 x 186.570  +10.1   160,193
======  ========  ==========  =====  ==========  =================  ======  ========

Each group of eight multipliers adds 12,500 to 14,200 cells, about 1,490
flip-flops and nine clock gates, all in the transform. The 40-multiplier
lane was synthesized and its outline computed, but it was not placed. At 48
the larger die lengthens the clock trunk, and the insertion estimate after
the tree stage is 339.2 ps at SS, inside the 350 ps limit but 19 ps over
what the tree aims at before routing, so that size would need its tree
checked first if it were ever routed.

Structure
---------

Units
~~~~~

==============  ================================================  =======  ==========  ======  =====
Instance        Function                                          Planned  Cells       Flip-   Clock
                                                                  cells    (measured)  flops   gates
==============  ================================================  =======  ==========  ======  =====
``u_in``        ``rqt_in``: residual port, header registers,      1,500    751         209     7
                ``u_rb0``, ``u_rb1``
``u_xform``     ``rqt_xform``: shared transform core with         24,000   79,440      14,388  63
                ``N_MULT`` multipliers, row and column passes,
                ``u_tb0``, ``u_tb1``
``u_quant``     ``rqt_quant``: two quantize, dequantize and       7,000    9,312       903     3
                distortion pipes
``u_rate``      ``rqt_rate``: rate estimator                      3,000    2,504       203     2
``u_merge``     ``rqt_merge``: per-TU cost, merge, split          4,000    6,907       845     3
                comparator, ``u_drs``, decision port
``u_out``       ``rqt_out``: ``u_ls0`` to ``u_ls3``, the S4       2,500    1,893       581     8
                copy, level port
``u_seq``       ``rqt_seq``: sequencer, register file, register   4,000    3,529       741     5
                port, crossing, reset synchronizers
lane            flat synthesis, with the buffers that it adds     48,000   125,360     18,269  91
==============  ================================================  =======  ==========  ======  =====

The planned cells are the plan's estimates. The measured cells by unit come
from a hierarchical synthesis of the RTL at freeze (run ``place-1``), since
flat synthesis keeps no unit names on its gates, and they add up to about
104,000. The lane's total and the flip-flops and clock gates by unit come
from the flat synthesis of the gated RTL (``scripts/unit_sizes.py`` on
``1_synth.odb``). The flat total is larger than the sum by the 6,600 or so
``BUFx2`` cells that synthesis puts on high-fanout nets, and 399 of its
flip-flops come from inferred memories and carry no unit name, which is why
the units add up to 17,870.

The transform is more than three times its plan. Its 32 multipliers are
mapped for delay, without the kit's adder cells, because the stock adder map
and mapping script left them far short of 1 ns, and the multiplier groups
alone are about 24,000 cells (run ``place-1``). The rest is registers:
the transform holds 14,388 flip-flops (79% of the lane's), mostly the 32-point
working banks of the row and column loaders (``u_loada`` 5,188,
``u_loadb`` 1,549), the three row lanes' pipelines and word buffers (2,838)
and the row loader (1,743). ``N_MULT`` = 32 is the smallest count that keeps
2,048 cycles a CU, so the lane is about 125,000 cells, and that is its
planned size from now on.

The level stores are ``u_ls0`` (32-point), ``u_ls1`` (16), ``u_ls2`` (8) and
``u_ls3`` (4). ``u_drs`` holds the 40-bit distortion and the 24-bit rate of
each of the 85 TUs.

Memories sit behind ``rqt_sram_256x64`` and ``rqt_sram_128x64``, clock gates
behind ``rqt_icg`` (the kit's ``ICGx1_ASAP7_75t_L``, test enable on
``scan_en``), and synchronizers behind ``rqt_sync`` and ``rqt_reset_sync``.
An SRAM wrapper holds the macro and its clock gate. Its ``ce``, ``we``,
``addr`` and ``wdata`` come straight from flip-flops in the using unit. The
gate's enable is ``ce`` with the core reset taken out (``ce & ~rst``), so no
macro is clocked while the core reset is asserted. The macro samples its pins
at the next clock edge, and its read data must be registered at the following
edge with no logic in front of the flip-flop.

Unit interfaces
~~~~~~~~~~~~~~~

All internal signals are on ``clk`` and active high, and ``rst`` is the core
domain's synchronous reset.

Sequencer to units. ``slot_go`` is a one-cycle pulse that starts a slot;
``slot_num`` (0 to 3 for S1 to S4) and ``slot_buf`` (the residual buffer of
the slot's CU) are valid with it. A slot lasts 512 cycles, or ``S3_CYCLES``
for S3, so the next ``slot_go`` comes at least that many cycles later. ``admit`` tells the input unit
that it may take the first beat of a CU. The register file drives
``tbl_round``, ``tbl_level_rate`` (16 x 12 bits, entry ``m`` in bits
``12m+11:12m``), ``tbl_cbf_cost`` (4 x 12, size ``s`` in ``12s+11:12s``) and
``tbl_last_cost`` (4 x 10 x 12, size ``s`` and group ``g`` in entry
``10s+g``, unused groups 0), which change only while the lane is idle.

Input unit. ``in_cu_done`` pulses when the 256th beat of a CU is written, with
``in_cu_buf``. ``in_cu_open`` is high while a CU is partly received. The
header registers ``hdr_qp_0/1`` (QP already limited to 51) and
``hdr_lambda_0/1`` hold each buffer's header until the buffer is written
again. The transform reads a residual buffer through ``rb_rd_en``,
``rb_rd_buf`` and ``rb_rd_addr`` and receives ``rb_rd_data`` (36 bits)
exactly three cycles later. The word at address ``8y + x/4`` holds row ``y``,
columns ``x`` to ``x+3``, sample ``x`` in bits 8:0.

Coefficient stream, transform to quantize. One pair of horizontally adjacent
coefficients per cycle:

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
``cf_valid``    1      a pair in this cycle
``cf_size``     2      0, 1, 2, 3 for 4, 8, 16, 32 points
``cf_buf``      1      residual buffer of the pair's CU (selects the header)
``cf_tu``       6      z-index of the TU among TUs of its size
``cf_row``      5      row ``v`` within the TU
``cf_col``      5      column ``u`` of the first coefficient (even)
``cf_first``    1      first pair of the TU
``cf_last``     1      last pair of the TU
``cf_data0``    16     ``C[v][u]``, signed
``cf_data1``    16     ``C[v][u+1]``, signed
==============  =====  ========================================================

The pairs of a TU are contiguous, and the pair at ``u mod 4 = 2`` follows the
pair at ``u mod 4 = 0`` of the same row in the next cycle, so the quantizer
writes one level word every two cycles. Apart from that the order within a TU,
and the order of TUs within a slot, are free. A slot's 512 pairs leave in 512
consecutive cycles that start a fixed latency after its ``slot_go``, the same
latency for every size.

Quantize to output. ``lw_en``, ``lw_size``, ``lw_addr`` (8 bits, the address
map above) and ``lw_data`` (64 bits) write one level word.

Output and merge to sequencer. ``out_busy_ls0`` and ``out_busy_ls1`` are high
while the 32 or 16-point store holds levels that have not all left, from the
root decision until the last beat is taken. ``dec_full`` is high while a
decision word waits on the decision port, and ``dec_taken`` pulses when one is
taken. ``lane_busy_out`` is high from the S4 ``slot_go`` of a CU until its
decision word and its last level beat are taken.

Clocks and gating
-----------------

Every register group with an idle phase is behind one integrated clock gate,
with its test enable on ``scan_en``, and there is a single level of gates. A
gate's enable comes straight from a flip-flop that is set one cycle ahead,
because the gate's clock arrives earlier than the flip-flops'. The enable
must be high in every cycle in which a register behind the gate changes,
including the last write of a pass. Gated registers hold their value, so idle
multipliers and pipes see no toggling operands. Every enable flip-flop resets
to 1, so every group is clocked while its reset is asserted, and the units
close their gates once the reset ends.

The SRAM gates are the exception. A macro has no reset to take, and its
address registers have none either, so an enable held at 1 through a reset
would read it on every cycle at an address that the reset leaves unknown (and
at power-up a random access could write it). Each SRAM gate's enable is
therefore ``ce & ~rst``, one AND gate behind the enable flip-flop, and it is
timed against the gate's early clock like the others. The reset value of the
enable flip-flop could not do this on its own: it acts one edge late, and at
power-up it is still unknown at the third edge, when the reset must already
hold the macros.

The gates are listed below by instance, with ``u_loada``, ``u_loadb``,
``u_jobs``, ``u_rowload``, ``u_lane`` and ``u_group`` inside ``u_xform``.

==============================  ==============================================  ===========================================
Gate                            Registers                                       Open
==============================  ==============================================  ===========================================
``u_in.u_icg_port``             header, beat count and write data               while ``res_ready`` is high
``u_in.u_icg_address``          residual buffer addresses                       while ``res_ready`` is high and in the
                                                                                cycle after a read request
``u_in.g_read.u_icg_read``      read data of each residual buffer               when that buffer's read data arrives
``u_xform.u_icg_address``       ``rb_rd_addr``, ``rb_rd_buf``, ``tb0_addr``,    from ``slot_go`` while a loader has a pass,
                                ``tb1_addr``                                    and while a row lane holds a word
``u_xform.u_icg_write``         ``tb_wdata`` and the last lane written          while a row lane holds a word
``u_loada.u_icg_order``,        read descriptors                                from ``slot_go`` while the loader is active
``u_loadb.u_icg_order``                                                         and until its last read leaves the pipe
other ``u_loada`` and           read data, butterfly, working chains and banks  one gate per stage, when a read reaches it
``u_loadb`` gates
``u_jobs.u_icg_step``           step counter and descriptors, coefficient       from ``slot_go`` until the last step leaves
                                rows, row write controls, group C selects,      ``step8``
                                coefficient stream
``u_jobs.u_icg_part``,          partial sums, sums and row registers            when a job's products reach them
``u_icg_sum``, ``u_icg_row``
``u_rowload.u_icg_pass``        pass state, fetch and butterfly control, slot   from ``slot_go`` until one cycle after the
                                tags, strip indexes                             pass ends
``u_rowload.u_icg_raw``,        raw rows, butterfly temporaries and staging     when a word arrives, during a butterfly
``u_icg_butterfly``             banks
``u_lane.u_icg_work``           working bank                                    on a grant
``u_lane.u_icg_issue``          job index, ``pipe0`` to ``pipe4``, credits      from a grant until the last job leaves
                                                                                ``pipe4``
``u_lane.u_icg_sum``,           sum and output temporaries                      when a job reaches them
``u_icg_out``
``u_lane.u_icg_buffer``         word buffer and its count                       while the buffer holds a word or a push is
                                                                                one cycle away
``u_group.u_icg_operand``       multiplier operands                             on ``job_next``
``u_group.u_icg_pipe``          products and pair sums                          one and two cycles after a job
``u_quant.u_icg_pipe0``,        both quantize pipes and the pair count          from ``slot_go`` until the slot's 512th pair
                                                                                has left the pipes
``u_icg_pipe1``
``u_rate.u_icg``                rate estimator                                  from ``lv_early`` until the rate leaves
``u_merge.u_icg``               cost pipe, merge and decision word              while rates arrive or the engine runs
``u_out.u_icg_store``,          level store ports, copy walk and level port     while stores are written, copied or read
``u_icg_copy``, ``u_icg_port``
``u_seq.u_regs.u_file_gate``    register file                                   on a taken write
``u_seq.u_regs.u_icg_read``     read data of the register port, loaded only in  while the synchronized request is high
                                the cycle in which the access is performed
``u_seq.u_regs.u_icg_count``    CU count                                        while a decision word waits
``u_icg`` of each SRAM          clock pin of the macro                          on ``ce``, never while the core reset
wrapper                                                                         is asserted
==============================  ==============================================  ===========================================

The registers that must see every edge sit behind an always-enabled gate of
their own unit, ``u_icg_always``, so every ``clk`` register and SRAM clock
pin is exactly one gate below the ``clk`` pin and the tree balances a single
level. The ``cfg_clk`` registers have no gate. The gate's enable is
``~scan_en``, which keeps it open in both modes. The flow times both modes at
once with ``scan_en`` left free, so there the enable is not a constant and the
registers behind the gate are timed. Tied to 1, the enable would give the
flow's timing engine no rising edge through the gate, and those registers
would go unrepaired. Sign-off holds ``scan_en`` by case analysis in each mode
and times them either way.

=================================  ==========================================================
Unit                               Registers on ``u_icg_always``
=================================  ==========================================================
``u_seq``                          state, slot counter, ``slot_go``, ``admit``, core reset
                                   synchronizer
``u_seq.u_regs``                   request synchronizer, acknowledge, write strobe, DROPPED
``u_in``                           ``res_ready`` and CU tracking, buffer enables, read flags
``u_xform``                        ``rb_rd_en``, transpose buffer enables, CU buffer
``u_loada``, ``u_loadb``           slot counter and the pass flag set by ``slot_go``
``u_jobs``, ``u_rowload``          the pending pass and its lead count, set by ``slot_go``
``u_lane``                         take flag and bank select, set by a grant
``u_quant``, ``u_rate``,           open slots, merge buffer select, decision handshake, level
``u_merge``, ``u_out``             port handshake, busy flags
=================================  ==========================================================

These registers react to ``slot_go``, a grant, a port transfer or a
synchronized request in the same cycle, and none of those is known a cycle
ahead. Every unit's enable flip-flops are on the same gate. The residual
port's header, beat, write data and address registers are clocked whenever
``res_ready`` is high, because a beat can arrive in any cycle and a gate
opened by ``res_valid`` would open one edge too late. At idle only the
always-enabled gates and the residual port's gates pass edges, which should be
under 3% of all flip-flops.

Clock tree
~~~~~~~~~~

Every register and SRAM clock pin sits behind exactly one clock gate, so the
way from the ``clk`` pin at the middle of the south edge to every sink has the
same three parts: a trunk from the pin to the gates, the gate, and a short
tree below the gate. The limits are 350 ps of insertion delay and 80 ps of
skew at SS, and the tree stage aims at 320 and 60 ps before routing.

Right after global placement, the sinks of each gate are grouped by location
into clusters of about 75 and at most 100 sinks, no more than 40 um across,
and the gate gets a copy for every further cluster. A copy shares the gate's
clock, enable and test enable, and every gate is placed at the centroid of its
sinks. The transform's work gate, for example, drives 2,288 flip-flops over
most of the west half and becomes about 30 gates, and the 91 gates of the RTL
become 333. The tree builder then gives every gate a tree of two buffer
levels. An SRAM's gate drives only the SRAM clock pin, which the builder
leaves alone, so that gate drives the pin through two buffers of its own.

The trunk is an H-tree that the flow builds before the tree builder runs. A
root buffer at the pin drives the spine to the middle buffer. The gates are
then split into quarters of equal count, at the median x and then y of each
group, three times over. This gives 4 quadrant buffers, 16 branch buffers and
64 taps of five or six gates each, so every gate is five buffers from the pin.
Each buffer sits at the point whose longest wire to its children is shortest
and is sized for its load (``BUFx16f`` or ``BUFx24``). The trunk nets are
routed at double spacing on M4 to M7, each layer at its own width. A
double-width wire on M2 to M5, which allow only rectangles, joins its vias in
shapes that the router cannot mend (run ``route-4``), and double width on M6
and M7 is an even multiple of the minimum width, which the rules forbid
(8 markers in run ``signoff-2``, none in ``signoff-4``). The tree builder works only
below the gates and does not balance one gate against another, because the
equal structure already does that. Its own balance of gated branches
overshot by about 100 ps in run ``route-1``. The trunk buffers, the tree
buffers and the gates are SLVT.

The budget is the late arrival at SS with the 5% derate, counted from the
``clk`` pin and estimated from placement with every clock wire counted as M5
(``scripts/check_clock_tree.py`` on ``4_cts.odb`` of run ``route-2``):

==============================  ============================  ============  ===========
Part                            Cells on the way              Arrival at    Spread (ps)
                                                              its end (ps)
==============================  ============================  ============  ===========
Trunk, pin to gate clock pin    root, middle, quadrant,       215 to 241    26
                                branch and tap buffers
Gate                            ``ICGx1``                     232 to 260    28
Gate tree                       two buffer levels             275 to 320    46
==============================  ============================  ============  ===========

So the tree stage leaves 30 ps to the 350 ps limit and 34 ps to the 80 ps skew
limit. In run ``route-1`` the routed insertion delay came out 34 ps lower than
its placement estimate. On the routed block of run ``route-6``, with
sign-off's SS parasitics, the insertion delay is 287.8 ps and the skew 40.9 ps
(run ``signoff-4``), so the routed tree leaves 62 ps to the insertion limit
and 39 ps to the skew limit. The SRAM clock pins arrive between 294 and 313 ps
at the tree stage. A
gate's clock arrives about 60 ps ahead of its registers' clock, which is why
every enable comes straight from a flip-flop that is set one cycle ahead.

Release 1.2 keeps this structure and spends less on it. The buffers below
the gates are ``BUFx6f`` instead of ``BUFx12``, since a gate copy drives
about 60 sinks and the builder's branches hold at most 15, so the larger
cell drove 9 sinks at the median. The tree builder hangs no dummy loads on
the gate trees, and the trunk is one size down (``BUFx16f`` and ``BUFx12``).
On the routed block of run ``route-7``, with sign-off's SS parasitics, the
insertion delay is 275.1 ps and the skew 45.0 ps (run ``signoff-6``), which
leaves 75 ps to the insertion limit and 35 ps to the skew limit. The
clock network then takes 7.46 mW at full load, against 12.21 mW in release
1.1.1 (run records "Where the power and the cells go" and "Release 1.2:
power and area recovery, routed and signed off").

Release 1.3 keeps the tree as it is. Its ECO puts an AND gate in front of
each SRAM gate's enable, so that the core reset closes the gate (this
specification as the ECO's patch changes it, sections Clocks and gating and
Resets), and four buffers on the reset tree. No clock path changes: on the
ECO block the insertion delay is 275.1 ps and the skew 45.0 ps, hold at FF is
met by 1.6 ps and setup at SS by 28.9 ps (run ``signoff-10``).

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each
feeds a two-flop synchronizer in its own domain, and the synchronizer's output
is that domain's synchronous reset. Every flip-flop has a synchronous reset or
none. The interface specification gives what each reset does alone, its
minimum length and the first cycle in which each port takes a transfer again.

The core reset is in effect at a ``clk`` edge when ``rst_n`` was low at the
edge two before it, so from the third edge after ``rst_n`` falls (at power-up
too) through the second edge after ``rst_n`` rises. At those edges no SRAM
gate opens, whatever the enables hold, and none of the nine macros sees a
clock edge. This changes only accesses that the reset discards anyway:

- The five memories whose enable flip-flops reset to 1 (``u_ls0`` to
  ``u_ls3`` and ``u_drs``) are no longer read on every cycle of the reset.
- An access issued in the two cycles before the reset takes effect is
  dropped when it falls at the third edge or later. A residual beat taken at
  the first edge is still written into ``u_rb0`` or ``u_rb1`` at the second,
  and one taken at the second edge is not written.

Once the reset ends, each store can be accessed from the first edge at which
the reset is no longer in effect. At that edge the five enables still hold
their reset value. Up to release 1.4.1 each of those memories therefore made
one read there, at an address left from before the reset (at power-up, one
that nothing had set), whose data nothing used. From release 1.5 on their
gates stay closed one cycle longer: the five wrappers take
``store_rst = rst | rst_last``, with ``rst_last`` the core reset one cycle
later, a register beside the synchronizer, so that none of them sees a clock
edge until the logic that uses it issues an access. The input buffers are
first written in the cycle after the first residual beat is taken, and the
other stores when the first CU reaches them.

Register port crossing
----------------------

The register port's request goes from ``cfg_clk`` to ``clk`` through the
two-flop synchronizer ``u_seq.u_regs.u_req_sync``, and the acknowledge comes
back through a two-flop synchronizer on ``cfg_clk``. The access itself
(``port_we``, ``port_addr`` and ``port_wdata``) is held in ``cfg_clk``
flip-flops that are loaded on the same edge that raises ``port_req``.

Let C be the ``clk`` edge at which the synchronizer's first stage captures the
request. The core performs the access in the cycle from C+1 to C+2, after the
second stage has gone high: ``STATUS.DROPPED``, the acknowledge, the read data
and the write strobe are loaded at C+2, and the register file (CTRL, ROUND and
the tables) is written on its gated clock at C+3. Admission and ``res_ready``
are registered behind ``CTRL.HOLD``, so a new HOLD decides ``res_ready``
between CUs from the cycle after edge C+5. The first stage can capture the
request as soon as it arrives, and the registers loaded at C+2 already use the
held access, so it must reach every core register less than two core cycles
after the request reaches the synchronizer. With both launched on one
``cfg_clk`` edge and the request's own path counted as zero, the budget is:

==========================================  ========
Item                                        ps
==========================================  ========
two ``clk`` cycles                          2,000
setup of the core register at SS            -30
clock uncertainty                           -30
skew between the synchronizer and the       -80
core register (limit)
hold window of the first stage              -20
bound left for the access                   1,840
bound set in the constraints                1,500
==========================================  ========

So every path from ``cfg_clk`` to ``clk`` is bounded to 1.5 ns without clock
latency, which leaves 340 ps. The ``cfg_clk`` flip-flops that launch the
request and the access share one tree, with 5 ps of skew across it in run
``route-1``.

The way back is the same with ``cfg_clk``'s 5 ns period. ``port_rdata`` and
``port_ack`` are loaded on one ``clk`` edge, and ``cfg_rdata`` takes the data
two ``cfg_clk`` edges after the acknowledge's first stage captures it, so the
data has about 10 ns. Every path from ``clk`` to ``cfg_clk`` is bounded to
5 ns. Hold is not timed between the clocks, because these bounds and the held
data stand for it.

The 1.143 GHz grade
-------------------

Release 1.4 builds the same RTL for an 875 ps clock, so that fourteen lanes
carry 8K60 luma at four candidates a CU where sixteen are needed at 1.0 GHz
(7,776,000 CU evaluations a second at 2,048 cycles each is 0.995 GHz a lane
at sixteen lanes and 1.138 GHz at fourteen). Cycles, latency, outline and
pins are those of the 1.0 GHz lane. Its constraints differ in three values:

==========================================  ============  ============
Item                                        1.0 GHz       1.143 GHz
==========================================  ============  ============
``clk`` period                              1,000 ps      875 ps
``rst_n`` to its synchronizer, bound        1,000 ps      875 ps
a CU, back to back                          2.048 us      1.792 us
==========================================  ============  ============

Setup uncertainty (30 ps), hold uncertainty (8 ps), the 5% OCV derate and
the corners stay. The SRAM macros, whose views are typical only, get twice
the derate: their delay arcs are derated by 10% early and late, and their
setup and hold checks are lengthened by 10% (``-cell_check`` 1.10, early and
late), so the 50 ps checks count as 55 ps in every mode and corner. The port budgets stay in time, because
the neighbours' budgets include a channel's wire, which does not shrink with
the period: 400 ps on the residual port and 500 ps on the level and decision
ports, counted from the mean clock arrival at the port registers. A
registered port therefore has 475 ps (residual) or 375 ps (level and
decision) inside the block, less the 30 ps uncertainty and the derate, where
it had 600 and 500 ps at 1.0 GHz.

The register port crossing keeps its 1.5 ns bound. Two core cycles are
1,750 ps, and less the same setup, uncertainty, skew and hold window
(160 ps) they leave 1,590 ps, so the bound still holds with 90 ps to spare.
The SRAM power for the drop analysis scales with the clock, to 2.29 mW for
each 256x64 macro and 1.37 mW for each 128x64 macro. The energy that the
standard cells spend on a CU at TT and full load may be at most 5% above the
1.0 GHz lane's 66.8 nJ, which is 39.1 mW at 875 ps.

Scan
----

All flip-flops become the kit's scan flip-flops after floorplan. The scan
flip-flop has only an inverted output, so chains invert. Eight chains are
stitched by location after global placement, with the ``cfg_clk`` flip-flops
on chain 7, a chain of their own. From release 1.2 on, each chain takes the
flip-flops of one clock-gate copy in a row before it moves to the next
copy, in the same step that copies the gates, so that a shift hop seldom
crosses from one gate's tree to another's. That cut the hops across copies
from 11,451 to 2,125 (run ``trial-scan-order``), and together with the kit's
hold cells, which the hold repair may now use, the hold buffers fell from
6,583 to 1,709 (run ``signoff-6``). ``scan_en`` is also the clock gates' test enable.
The RTL carries ``scan_in`` and ``scan_out`` with the outputs tied low, and the
functional netlist is compared with ``scan_en`` at 0.

Spare cells and revision
------------------------

From release 1.4.1 on, the block carries spare cells and a revision that a
change of metal alone can set. Release 1.4.1 placed them in the fill of
release 1.4's routed block, so no cell of release 1.4 moved.

The spares stand in clusters on a checkerboard of 26 um pitch, and a cluster
is added wherever a standard cell is still more than 27 um from one, so every
standard cell lies within 30 um (Manhattan) of a cluster. A cluster holds two
each of NAND2x1, NOR2x1, INVx1 and BUFx2, one AOI22x1, one OAI22x1 and one
SDFHx1, all LVT, and two TIELOx1. One tie cell holds every gate input low and
the other every input of the flip-flop, its clock included. Each spare is
named ``spare_<cluster>_<kind>_<n>`` (for example ``spare_12_nand2_1``) and is
dont_touch, and the hand-off lists each with its master and place. An unused
spare flip-flop is on no scan chain, so a metal change that uses one must
also put it on a chain and give it the scan enable and a clock from the tree.

Bits 7:0 of ID are the revision. Each bit comes from a tie-high and a tie-low
cell placed side by side (``u_seq.u_regs.u_revision.g_bit[b].u_high`` and
``u_low``), and only the selected one drives the bit's net. A revision moves
the net to the other cell. Release 1.4's synthesis had folded ID into the read
data's logic, so release 1.4.1 also added a read path for the revision: each of
the eight low bits of ``port_rdata`` loads its version bit when an access to ID
is performed, and the old logic otherwise. That is
``D = select ? version : D_old`` with
``select = req_seen & ~port_ack & (port_addr == ID)``, 13 gates in all.
ID reads 0x52515401 in release 1.4.1 and earlier.

Release 1.5 is the first revision made in metal alone, and reads
0x52515402: bit 0 now comes from its tie-low cell and bit 1 from its
tie-high cell. Its store reset (see Resets) uses
spares only: ``spare_13_dff_0`` is ``rst_last``, on the reset synchronizer's
clock net and scan enable and right behind it on its chain; the two buffers
of its cluster carry ``rst_last`` to two groups of store clock gates; and an
inverter and a NAND2 of ``spare_41`` (for ``u_ls0``, ``u_ls1`` and
``u_drs``) and of ``spare_10`` (for ``u_ls2`` and ``u_ls3``) make
``store_rst`` for each group. The other 43 clusters and the rest of those
three are unused.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, and data flows west to east along
its long side. The core area is the standard-cell area of the first synthesis,
with scan flip-flops, plus the 5,979 um2 of SRAM (eight 16.72 x 42.0 um macros
and one 16.72 x 21.6 um, by their LEF outlines), divided by 0.52. The plan
assumed about 7,500 um2 of cells. The first synthesis gave 17,049 um2 with
scan flip-flops, which sets the outline given under RTL freeze below.

The residual buffers sit at the north-west and south-west corners with their
pins facing east, and the residual pins lie on the west edge between them.
The transform core fills the west half, with its two transpose buffers on the
north and south edges near its middle. The quantize, rate and merge logic lies
east of it. The level stores sit two on the north edge and two on the south
edge in the east third (``u_ls0`` and ``u_ls1`` north), pins facing the
quantize pipes, and ``u_drs`` sits on the north edge beside the merge. Level and decision pins are on the east edge between the
stores. The register, clock, reset and scan pins are on the south edge. Every
macro is flush with a core edge and has a channel of at least 10 um on its
pin side for the hold buffers that its 50 ps hold time needs.

Signals route on M1 to M7. The supply mesh is on M8 and M9 and reaches the
cell rails and the SRAMs' M4 supply pins by via stacks. The block's supply
pins are its M9 straps. Static drop is limited to 2% per rail, with 2.0 mW in
each 256x64 macro and 1.2 mW in the 128x64.

Power
-----

Standard-cell power is measured at TT on the final netlist with activity from
three testbench runs: CUs back to back (full load), one CU every 8,192 cycles
(quarter load), and the clock running with no CU (idle). At 2,048 cycles a
CU, quarter load costs about ``0.25 + 0.75 x idle`` of full load, so an idle ratio of 0.15 gives
about 0.36, inside the limit of 0.40. LVT is the base flavour, and SLVT is used
only on paths that need it, up to 25% of cells.

RTL freeze
----------

The RTL is frozen at commit 44c2b16. Every figure of the first full pass comes
from it, and a later change to the RTL is made as an ECO on the routed
database, with its own reason from a report or a failing test. The floorplan
that this RTL gives (``scripts/check_outline.py`` on the floorplan database)
joins the limits:

========  ==========  ===========  ==========  ===============
Outline   Width (um)  Height (um)  Area (um2)  Width to height
========  ==========  ===========  ==========  ===============
Die       261.144     174.150      45,478.2    1.4995
Core      257.472     171.990      44,282.6    1.4970
========  ==========  ===========  ==========  ===============

The starting utilization is 52.0%: 17,048.8 um2 of standard cells (with scan
flip-flops, taps left out) and 5,979.1 um2 of SRAM over the core.


The power and clock-tree records of the first full pass showed that the RTL
did not gate the groups that this specification gates, so the RTL was
changed once after freeze, at commit f464d98: the transform lanes, the job
registers and the transpose-buffer write side got their gates, and the
registers that must see every edge went behind the always-enabled gates.
The outline stays as frozen. With that RTL the standard cells take
17,037.0 um2 with scan flip-flops, 0.07% less than at freeze, and the
starting utilization is 51.98% (run ``route-2``).
