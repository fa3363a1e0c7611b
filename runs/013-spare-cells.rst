Run 013: spare cells on the 1.1 layout
======================================

Release 1.2 adds 110 spare groups to the routed and signed-off 1.1 layout
(``build/eco/intensity_limit/layout/6_final.odb``). ``flow/spare_plan.py``
places each group in the free sites nearest its grid point (the fill's
sites, with every 1.1 cell where it stands), and the stages of
``flow/spares.mk`` create the cells and their tie nets, route the tie nets
incrementally, check antennas, put the fill back and write the GDS. The
whole stage takes 15 s. The plan is derived in the floorplan notes (Spare
cells); its counts and the goals of ``signoff/stroke_gen_spares.toml`` were
set before the first sign-off run and did not change.

Two layouts were signed off. The first had the plan as first written (two
inv_1 and two low ties a group, the clk_cfg group at the 21 clk_cfg
registers under the north edge). The review of the plan (design review,
Release 1.2) moved the clk_cfg group among the handshake registers, gave
each group a high tie and put a delay cell in place of the second inverter,
and the second layout has that plan.

Partial run before the goals were met
-------------------------------------

The first run of the configuration was ``--only
constrained,structure,frozen``, to see whether the sign-off command could
account for spare flops whose clock, data, scan and reset pins are tied
low. It could::

    PASS  structure    6 of 6 items passed, 27 s
    PASS  frozen       8 of 8 items passed, 78 s
            note: clock_tree: frozen.except allows 220 changes
            note: netlist: frozen.except allows 2090 changes
    PASS  constrained  19 of 19 items passed, 245 s

``constrained`` reports 0 register clock pins without a clock and 0
unconstrained endpoints, so the flops stayed in the plan. The frozen check
counts each of the 220 spare flops as a change of the clock tree, although
no clock reaches them, so the ``spare_*`` pattern of ``[frozen] except``
covers them there as well as in the netlist. No released cell, sink or
connection is excepted: placement and every other item report 0 changes.

Rerouted nets
-------------

The router routed the 220 tie nets and reported 584 violations after its
first pass, almost all Metal2 shorts where a new wire met a released one
over a spare's pins; three more passes cleared them. ``make
spares-reroutes`` compares every released net's wires between the 1.1 and
1.2 DEFs:

==========================  ===============  ===============
Figure                      First plan       Reviewed plan
==========================  ===============  ===============
Released nets rerouted      420              428
of which clock nets         25               29
Farthest change from a      1.68 um          1.26 um
spare cell
nets_rerouted (sign-off)    640              648
==========================  ===============  ===============

Every rerouted net has a changed segment or via on or within 1.3 um of a
spare cell: each one passed over a spare's pins, where a tie wire or its
via now stands. The 29 clock nets are 23 leaves and 6 trunks, none with a
non-default rule. The sign-off figure adds the 220 tie nets.

Sign-off of the reviewed plan
-----------------------------

``signoff run signoff/stroke_gen_spares.toml -j 4`` on the second layout
passed every check but ``record``, which has no row for the configuration
until a run with ``--record``::

    PASS  frozen       8 of 8 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL stroke_gen_spares (not signed off): 30 passed; failed: record

=============================  ============  ============  ================
Figure                         Release 1.1   First plan    Reviewed plan
=============================  ============  ============  ================
Setup, functional, slow        +0.567 ns     +0.566 ns     +0.567 ns
Hold, functional, fast         +0.081 ns     +0.081 ns     +0.081 ns
Power at full load, typical    31.94 mW      31.94 mW      31.94 mW
Cell area                      904,696 um2   936,430 um2   937,627 um2
Utilization                    60.4 %        61.7 %        61.8 %
Wire length                    2,532 mm      2,548 mm      2,549 mm
cells added, removed           731, 457      2,090, 0      2,090, 0
cells resized, moved           0, 0          0, 0          0, 0
DRC, LVS                       clean         clean         clean
=============================  ============  ============  ================

Timing and power are those of 1.1 within a picosecond and 0.01 mW: the
spares switch never, and the rerouted wires moved by a track or two. The
own checks on the reviewed layout all pass, the spare check with 110 whole
groups, a worst distance of 144.6 um and 0 misses, the clock tree at the
1.1 figures (clk_core skew 0.251 ns slow, 0.096 ns fast), and the scan
shift with the 220 spare flops counted apart.

Two own checks needed a change for the spares. The scan check failed with
"220 flops in no chain": it now takes a name pattern of flops kept off the
chains (``spare_g*`` for this layout only). The idle power check stopped
with "1870 unannotated drivers": the open outputs of the spares have no
net, so nothing is extracted for them, and the check now skips an output
pin on no net and still counts any other driver without parasitics.

Equivalence
-----------

The project's equivalence job now proves a routed ECO layout in two steps
(tools/README.rst, Equivalence of a routed ECO): the patched synthesis
against the RTL with its hints, then the routed netlist against that
synthesis register by register. On the 1.1 and 1.2 netlists each step
passed (1,221 and 21,978 compare points, 16 s and 2 s), and the 1.2 netlist
with its first and2 made an or2 failed the second step with two
differences (``make spares-equiv-case``). An attempt with the open tools
proved the dwell product's cone against its formula in 315 s but gave no
answer on the arc's cosine product in 900 s, so it was not used.
