Run 028: release 4.0
====================

Release 4.0 is the layout of run 027 built again from a clean clone, with
every earlier release, and then its release run.

Clean run
---------

A clean clone of commit b953826 beside the locked limits, with ``build/``
an empty cache folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record``,
which now also runs the 4.0 sign-off, its equivalence jobs and its release
run. It took 155 minutes and ended with exit status 0::

    SIGNOFF PASS stroke_gen_3_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_2_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_4_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_3_0: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS stroke_gen_4_0: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_intensity_limit: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_blank: 30 passed; not applicable: rebuilt, levels, faults, record
    view_digests: 15 of 15 views equal, 0 misses
    v3: the view compare fails on the GDS with a point moved, as it must
    EXIT 0 after 9270 s

All 85 own checks passed on the seven layouts (72 on 1.0 to 3.0.1 as in
run 026, 13 on 4.0), the port checks of the 2.0, 3.0 and 4.0 hand-off SDCs
passed, and each final DEF of 2.0, 3.0 and 4.0 has the pins that its
floorplan placed. The nine equivalence jobs passed and the four
changed-gate cases (1.3, 2.0, 3.0, 4.0) failed as they must, and the 3.0
LEF equals 2.0's. The record left runs/signoff.csv unchanged: the 4.0
figures that run 027 recorded in 1039af2 came out the same, and so did
every figure of the earlier releases. The 3.0.1 views equal run 025's.

The 15 views of 4.0 equal those of run 027 (GDS dates set to zero). Their
digests are in 028-release-4.0-views.sha256, written by
flow/view_digests.py, for the compare of a later rebuild.

Release run
-----------

The last step, ``signoff run signoff/stroke_gen_4_0.toml --release``,
judged the layout of the clean run with the record compared::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS stroke_gen_4_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

================================  =====================  ====================
Figure                            Release 4.0            Bar
================================  =====================  ====================
Setup, functional, slow           +0.410 ns (L1 read)    0
Hold, functional, fast            +0.087 ns (L0 A_DIN)   0
Setup and hold, shift             +7.049, +0.095 ns      0
Power at full load, typical       14.54 mW               at most 15.0 (goal)
Idle ratio, typical and slow      7.9 %, 8.1 %           at most 15 %
Flops gated                       99.3 % (6,890 of       at least 90 %
                                  6,937)
IR drop, VDD and VSS              0.097 %, 0.049 %       at most 3 %
Die area                          2,845,540 um2          at most 2,845,600
                                                         (goal)
Synthesized cells                 46,925                 at most 62,000
Coverage, lines and branches      99.59 %, 99.53 %       at least 90 %
Mutants, all and control          100 %, 95 %            85 %, 70 %
DRC markers, LVS                  0, clean               0, clean
================================  =====================  ====================

Sign-off's DRC notes that it does not check metal density, as in every
release. ``.ci/run`` in a fresh clone of 0966069 (the clean run's commit
with notes only after it) with an empty HOME gave 46 passed, 0 failed, in
31 minutes.
