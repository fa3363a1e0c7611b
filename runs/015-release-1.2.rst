Run 015: release 1.2
====================

Run 014 passed every bar of release 1.2, but its spare stage rerouted 29
clock nets (23 leaves and 6 trunks) where a spare's pins sat under a clock
wire. The clock trees' figures did not move, but a change to a released
clock net has no place in a spare insertion, so the plan now leaves out the
sites under a Metal2 clock wire, with a site on each side, as it leaves out
those under the straps' via stacks. The plan's counts stayed; the worst
reach rose from 144.6 to 149.6 um, since some flops found their gaps
further from their points.

============================  ===============  ===============
Figure                        Run 014          Run 015
============================  ===============  ===============
Released nets rerouted        428              422
of which clock nets           29               0
Farthest change from a spare  1.26 um          1.26 um
nets_rerouted (sign-off)      648              642
Worst reach to a whole group  144.6 um         149.6 um
clk_cfg register to nearest   104.6 um         104.6 um
spare flop, worst
============================  ===============  ===============

A first clean run of this plan (commit 747f675) lost the ECO's sign-off
run to the system's out-of-memory killer, since a fourth sign-off run, of
the same spare layout in the working build, went on beside its three. The
base and spare configurations passed in it, and so did the release run of
1.2 in the same clone, but the clean run was made again with nothing else
running.

Clean run
---------

A clean clone of commit aa1133e, with ``build/`` an empty cache folder,
ran ``make -j3 signoff SIGNOFF_FLAGS=--record``. It took 36 minutes and
ended with status 0::

    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_intensity_limit: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_spares: 30 passed; not applicable: rebuilt, levels, faults, record

All 34 own checks passed on the three layouts (11 each, and the spare check
on 1.2)::

    CHECK scan_shift PASS 8 chains of 87 to 988 flops (6919 flops), each pattern out after exactly
          its chain length; 220 flops named spare_g* kept off the chains
    CHECK spare_cells PASS 110 groups of 17 spares and 2 ties, worst distance to a whole group
          149.6 um (at most 150), 0 misses

The equivalence jobs of 1.1 and 1.2, each in two steps::

    compare points 1221 of 1221, differences 0, wall 14.0 s
    compare points 21978 of 21978, differences 0, wall 1.6 s
    equivalence: PASS
    compare points 1221 of 1221, differences 0, wall 16.9 s
    compare points 21978 of 21978, differences 0, wall 1.9 s
    equivalence: PASS

The spare stage's rerouted nets::

    start nets 55267, rerouted 422, missing 0
    rerouted clock nets 0:
    change nearest to a new cell: within 0 um 410, within 2 um 422, farthest 1.26 um

The base and ECO rows of runs/signoff.csv came out unchanged; the spare
rows moved by under 0.02 % in power and wire length against run 014.

===============================  =============  =============  =============
Figure                           Release 1.0    Release 1.1    Release 1.2
===============================  =============  =============  =============
Setup, functional, slow          +0.955 ns      +0.567 ns      +0.567 ns
Hold, functional, fast           +0.078 ns      +0.081 ns      +0.081 ns
Power at full load, typical      31.93 mW       31.94 mW       31.94 mW
IR drop, VDD                     0.073 %        0.073 %        0.073 %
Cell area                        900,686 um2    904,696 um2    937,627 um2
Utilization                      60.2 %         60.4 %         61.8 %
Wire length                      2,503 mm       2,532 mm       2,549 mm
Cells added, nets rerouted       -              731, 1,612     2,090, 642
===============================  =============  =============  =============

Timing, power and IR of 1.2 are those of 1.1: the spares never switch and
the rerouted wires moved by a track or two. The 1.2 LEF is byte for byte
that of 1.1 and its hand-off SDCs are the same files.

Release run
-----------

In the same clone, with the record that the clean run wrote::

    signoff run signoff/stroke_gen_spares.toml -j 4 --release

took 15 minutes and gave::

    PASS  frozen       8 of 8 items passed, 172 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stroke_gen_spares: 31 passed; not applicable: rebuilt, levels, faults

The rows of runs/signoff.csv that it compared are committed with this
record, and the picture of the release (runs/015-release-1.2-layout.png)
was drawn from the clone's layout by ``make spares-picture``.
