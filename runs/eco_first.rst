First repair of the routed block
================================

Run ``eco-1`` ran ``make eco`` (``flow/eco.tcl``, 8 threads) on the routed
database of run ``route-1``, to clear the slack and electrical misses of run
``signoff-1``. It stopped in detailed routing after 80 minutes and left no
database, so the sign-off figures stay those of ``signoff-1``.

What it did
-----------

The script read the shift constraints first, buffered the scan ports and
repaired shift-mode hold, then read the functional constraints and repaired
slew, setup and hold against the flow's own extraction (which gave -0.32 ps
of setup where sign-off gave -0.319 ps).

=================================  ======================================
Step                               Result
=================================  ======================================
port buffers                       14 (``scan_in[0]`` to ``[7]``,
                                   ``scan_out[2]`` to ``[7]``)
hold, shift, 15 ps margin          422 endpoints, 429 buffers, +15.0 ps
slew, 5 ps margin                  87 nets, 105 buffers, 5 cells resized
setup, 3 ps margin                 17 endpoints, 134 cells resized, not
                                   all repaired
hold, func, 15 ps margin           4,392 endpoints, 4,394 buffers
nets whose wires were removed      28,817
=================================  ======================================

The router then took the changed nets as a large part of the block, at 47 GB
on 8 threads (a swap file was added during the run to keep it alive)::

    [INFO DRT-0199]   Number of violations = 26240.
    [INFO DRT-0199]   Number of violations = 1699.
    [ERROR DRT-1231] Pin u_xform.u_loada.work_eo_low\[156\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 107 DRT-1231

Diagnosis and next run
----------------------

Two choices made the change far larger than the misses. Raising the
functional hold margin from the flow's 10 ps to 15 ps added 4,394 buffers,
where sign-off found 16 to 18 endpoints short by at most 11.2 ps, and
legalising them moved neighbours freely, so 28,817 nets lost their wires. The
next run keeps the functional hold margin small (3 ps, since the flow's
extraction agrees with sign-off's), holds every unchanged cell in place
around legalisation, and removes the wires of the nets on any pin that the
router reports without an access point before it routes again.
