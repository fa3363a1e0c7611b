Run 026: release 3.0.1
======================

Release 3.0.1 is the 3.0 layout signed off with the bench's blank tracker
corrected (design review P1 to P5; verification notes, Release 3.0.1). A
clean clone of commit 2b24e1b beside the locked limits, with ``build/`` an
empty cache folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record``, which
now ends with the compare of the 3.0 views against run 025 and the 3.0
release run. It took 167 minutes, 28 of them the release run, and ended with exit
status 0.

::

    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_intensity_limit: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_blank: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_2_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_3_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    view_digests: 15 of 15 views equal, 0 misses
    v3: the view compare fails on the GDS with a point moved, as it must
    SIGNOFF PASS stroke_gen_3_0: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

All 72 own checks passed on the six layouts, the port checks of the
2.0 and 3.0 hand-off SDCs passed, the equivalence jobs of 1.1, 1.2, 1.3,
2.0 and 3.0 passed and their changed-gate cases failed as they must, and
the 3.0 LEF equals 2.0's by the LEF compare, whose moved-pin case failed.
The record left runs/signoff.csv as it was: every recorded figure of the
six releases, 3.0 among them, equals its committed row.

Cause and fix
-------------

Release 3.0 (run 025) was SIGNOFF OPEN, and its release run SIGNOFF FAIL,
on six bench runs that failed at 6.667 ns in the blank tracker, and on
gatesim, coverage and mutants, which rest on them. The tracker counted a
clk_core edge that fell 1 to 10 ps after a clk_cfg edge among the edges
before it, since it took the counts after a 10 ps wait and only an equal
time as coincident. It now takes the edges in time order (verification
notes, Release 3.0.1, Edge order). No design file changed.

==========================  ==========================  ==========================
Check of 3.0                Run 025 (3.0)               Run 026 (3.0.1)
==========================  ==========================  ==========================
bench at 6.667 ns           10 of 16 items              16 of 16 items
gatesim at 6.667 ns         12 of 24 items              24 of 24 items
coverage                    could not start (99.60 %    99.60 % lines, 99.31 %
                            and 99.31 % at 6.660 ns)    branches
mutants                     could not start (29 of 30,  29 of 30, 17 of 20 in
                            17 of 20 at 6.660 ns)       control logic
verdict                     SIGNOFF OPEN                SIGNOFF PASS
release run                 SIGNOFF FAIL, 26 passed     SIGNOFF PASS, 30 passed
==========================  ==========================  ==========================

The mutant survivors are those of the stand-in: 15 (caught by the
multiplier's unit test), 90, 94 (caught by the setup reset test) and 98.

Release run
-----------

The release bars, with the record compared, on the layout judged above::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS stroke_gen_3_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Every figure of 3.0.1 equals that of run 025, and its views are those of
run 025 (``make v3-release-compare``: GDS with its dates left out, LEF,
both netlists, four Liberty models, four SDCs and three SPEF files):

==================  ================  ============
Figure              Bound             Release 3.0.1
==================  ================  ============
period_ns           6.667             6.667 (6.668 simulated)
setup_slack_ns      at least 0.10     +0.257
hold_slack_ns       at least 0        +0.103
power_mw            at most 18.9      17.74
ir_drop_pct         at most 3         0.079
synth_cells         at most 62,000    48,393
==================  ================  ============

CI
--

``.ci/run`` in a fresh clone of 2b24e1b with an empty HOME, beside this
run: 35 passed, 0 failed, in 1,766 s under the load of the sign-off run.

Not checked
-----------

The edge-order runs reach clk_core edges close to clk_cfg edges only at the
periods and seeds that they name. The old tracker's failures quoted in the
verification notes were run on a scratch copy, outside make.
