Sign-off from a clean checkout
==============================

A fresh clone of commit 08de1ef, with build/ a link to an empty cache
folder, ran ``make signoff SIGNOFF_JOBS="-j 6"``. Make rebuilt synthesis,
the layout (floorplan to GDS in about a minute), the hand-off views, and
then ran the whole sign-off and the own checks. It took 35 minutes, 30 of
them in the sign-off run (DRC 1,780 s, mutants 1,362 s).

The sign-off command passed every check::

    PASS  slack        30 of 30 items passed, 248 s
    PASS  lvs          10 of 10 items passed, 724 s
    PASS  gatesim      20 of 20 items passed, 823 s
    PASS  ir           2 of 2 items passed, 861 s
    PASS  mutants      2 of 2 items passed, 1362 s
    PASS  drc          3 of 3 items passed, 1780 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stroke_gen: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run 006 (setup +0.952 ns at the slow corner,
hold +0.075 ns at the fast corner, 29.105 mW, 46,719 cells), so the layout
repeats exactly from the committed files. Every own check passed with the
figures of run 006 (idle ratio 0.027, 0.993 of flops gated, eight scan
chains shifting through).

Not applicable: frozen (no ECO), rebuilt (no committed view), levels (no
hardened block inside) and faults (no project-specific fault listed).
