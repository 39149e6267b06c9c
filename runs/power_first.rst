Power at three loads
====================

Run ``signoff-1`` measured power at TT on the final netlist of ``route-1``
with the activity of ``+test=full``. Runs ``power-quarter-1`` and
``power-idle-1`` repeated the power check alone on the same database with
``-D workload=test=quarter`` and ``-D workload=test=idle``. Each window is the
one that its bench run prints (``power_from_ns`` and ``power_to_ns``).

=======  ========================  =======  ======  =====  =======
Load     Window (ns)               Total    SRAM    Cells  Clock
=======  ========================  =======  ======  =====  =======
full     4,459 to 14,699           61.68    24.09   37.59  9.88
quarter  8,297 to 24,681           34.87    19.80   15.07  5.50
idle     2,939 to 11,131           25.83    18.36    7.47  4.02
=======  ========================  =======  ======  =====  =======

All figures are in mW. Every one of the 473,812 pins has activity. The SRAM
column is the macros' Liberty power plus the specification's 2.0 and 1.2 mW
for each macro, so it is an estimate, and the ratios are taken on the cells.

``scripts/check_power_ratio.py`` reads the three reports::

    FAIL idle_ratio: standard-cell power 0.199 of full load, limit 0.15 (total power 0.419, not judged)
    FAIL quarter_ratio: standard-cell power 0.401 of full load, limit 0.40 (total power 0.565, not judged)

Where the idle power goes, from the idle run's ``power/instances.tsv``:

==============================================  ======
Part                                            mW
==============================================  ======
clock buffers, delay buffers and dummy loads    3.99
flip-flops, leakage included                    3.30
of which the three transform lanes              1.27
of which ``u_xform.u_jobs``                     0.66
leakage of all cells, also in the rows above     1.39
==============================================  ======

The free-running part of the clock tree and the flip-flops cost 7.3 mW with no CU in the lane, half of it in the clock buffers. The
register tree's 42 delay buffers and the leaf buffers of the ungated
flip-flops all toggle every cycle. Gating the lanes' pipeline registers and
the job counters, and a tree without the delay buffers, are the changes that
follow. The quarter ratio then falls with the idle one, since the quarter load
spends three quarters of its time idle.
