The SRAM macros' setup and hold checks derated
==============================================

The constraints of all three modes (functional at 1.0 GHz, functional at
875 ps, shift) said that the SRAM macros get twice the margin, since their
views are typical only, and set::

    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

``-cell_delay`` scales delay arcs alone. The macro views have one delay arc
(``clk`` to ``rd_out``) and a 50 ps setup and 50 ps hold check at every
input pin (``addr_in``, ``ce_in``, ``we_in``, ``wd_in``), which only
``-cell_check`` scales, so the doubled margin reached the read data alone:
every macro input was judged against the typical 50 ps at SS and FF.
Sign-off's ``sdc`` check takes a delay derate on the macros as the 10% that
it asks of a typical-only view, so no check showed the gap.

The change
----------

Commit b5c3df7 adds to the three files::

    set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

Early and late are both 1.10, since an early check derate below 1 would
shorten the hold check: the 50 ps setup and hold checks count as 55 ps.

Every block up to release 1.5 was implemented with the constraints before
the change, and each implementation stage reads them (synthesis, the stages'
``flow/stage.tcl``, which takes the derates again at every stage, and the ECO
stages). So that those stages neither run again nor give another block, they
read the constraints with ``eco/sram_check_derate.patch`` taken back, made
by ``make`` in ``build/constraints-built`` (the three files there equal
commit 62485ed's byte for byte); sign-off, the own checks, the hand-off and
the measurement below read the repository's.

The block rebuilt on a new machine
----------------------------------

The build folder was empty on this machine. ``make eco_1_5`` (``rebuild-2``)
rebuilt release 1.5 from committed files at the recorded thread counts (8,
detailed route 8, ECO stages 8), with the implementation stages reading the
constraints as built. Synthesis gave release 1.4's netlist and database byte
for byte (``1_2_yosys.v`` 9750b7a9e4d3..., ``1_synth.odb`` 9c03976a3050...,
as in ``synth-base-2``). The repair after the clock tree ended at +10.118 ps
(``grade-1``: +10.1 ps), and detailed route left 28,538 markers after its
first pass, then 3,368, 2,136, 70, 5, 4, 4 and 0, ``route-8``'s counts pass
for pass. On this machine (15 cores at 2.0 GHz) detailed route took about
4 hours 20 minutes against ``route-8``'s 1 hour 50 minutes, at up to
40.7 GB. The ECO stages of releases 1.4, 1.4.1 and 1.5 come next; until
they end, release 1.5's database does not exist here, and nothing below was
measured on the block.

The derate on a small design
----------------------------

``scripts/macro_checks.py`` times every macro input pin with each
constraint file given, one corner a session on sign-off's parasitics, and
reports each pin's worst setup and hold slack, required time and check, with
the timer's own report of the worst path to a macro pin.
``scripts/macro_checks_probe.py`` runs it on one ``fakeram_256x64`` whose
every input is driven by its own ``DFFHQNx1_ASAP7_75t_L`` at 1.0 ns, with
1 fF of wire on every net, using a constraint file's derates with and
without its check derate. ``macro-checks-probe-1`` (``make
macro_checks_probe``) passed on all three constraint files: all 74 inputs
at SS, TT and FF show 50 ps checks (950 and 50 ps required) without the
check derate and 55 ps (945 and 55 ps) with it. The timer's own lines for
the functional file at FF::

                      1000.000 1000.000   clock clk (rise edge)
                       -55.000  945.055   library setup time
                                945.055   data required time
    ...
                        55.000   55.066   library hold time
                                 55.066   data required time

(The clock reaches the macro through 1 ohm of wire, 0.055 to 0.066 ps.)
The probe fails where it must (``macro-checks-probe-2``): on the
constraints as built it stops, finding no check derate; with the early check
derate at 0.90 it finds the hold check shortened to 45 ps (45.06 ps
required), as an early check derate below 1 must; told to expect
50 ps of the derated file it counts 6 misses; and ``make
macro_checks_probe`` stops on a copy of the shift constraints with the two
lines removed.
