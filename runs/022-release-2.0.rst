Run 022: release 2.0
====================

Release 2.0 is the layout of run 021 built again from a clean clone, with
the five sign-off configurations and every own check, and then the release
run of 2.0.

Clean run
---------

A clean clone of commit 3ba2c39 beside the locked limits, with ``build/``
an empty cache folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record``. It
took 94 minutes and ended with status 0::

    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_intensity_limit: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_2_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_blank: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_spares: 30 passed; not applicable: rebuilt, levels, faults, record

All 59 own checks passed on the five layouts (11 each, the spare check on
1.2, 1.3 and 2.0, and the 2.0 spare check at the planned reach), and the
port check of the 2.0 hand-off SDCs passed::

    CHECK scan_shift PASS 8 chains of 87 to 978 flops (6932 flops), each pattern out after exactly
          its chain length; 298 flops named spare_g* kept off the chains
    CHECK spare_cells PASS 149 groups of 17 spares and 2 ties, worst distance to a whole group
          114.6 um (at most 150), 0 misses
    v2: the 2.0 final DEF has the pins of flow/pin_places.tcl
    views-ports: PASS

The equivalence jobs of 1.1, 1.2, 1.3 and 2.0 passed, and the changed-gate
cases of 1.3 and 2.0 failed as they must. The run wrote the 2.0 rows of
runs/signoff.csv; those of 1.0 to 1.3 came out unchanged (commit b510ae8).
The 2.0 final DEF of the clone has the same SHA-256 as that of run 021
(64025b12e96efe7a…), and every sign-off figure of 2.0 but the simulation
time is the same, so the picture of run 021's layout stands for this one
(runs/022-release-2.0-layout.png). The 1.3 and 2.0 power reports came out
as in runs 019 and 021.

Release run
-----------

The same clone, moved to commit b510ae8 (which adds only the 2.0 rows of
runs/signoff.csv and documents to 3ba2c39), ran ``signoff run
signoff/stroke_gen_2_0.toml -j 8 --release`` on its built files. It took
12 minutes::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS stroke_gen_2_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI
--

A fresh clone of 913c104 ran ``.ci/run`` with an empty HOME: 18 checks
passed and none failed, in 766 s, with the 2.0 bench, coverage and
mutants, the equivalence of the placed 2.0 netlist and its case, the 2.0
early run and the 2.0 floorplan check among them.
