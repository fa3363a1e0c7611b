Run 035: make -j3 signoff from a clean clone, with the step summary
===================================================================

``make -j3 signoff`` used to end with an error on every run, because two
steps of 5.0 always fail: the own clock tree check (slow-corner insertion
against 2.20 ns) and the equivalence case, which gets no answer. Without
``-k``, make then started no further target, so which of the 4.0 line and
the 3.0 LEF compare ran depended on which release finished first.

From c9e64fe on, every step of every release runs whatever failed before
it and keeps its output and exit status in ``build/vN/signoff_steps/``,
and the LEF compare runs once all four releases are done. The summary
then gives each release PASS, OPEN or FAIL. A failed step counts as OPEN
only where a row of ``signoff/pending`` names it and the step printed the
row's quoted figure. The two rows are those of 5.0.

Run
---

A clean clone of c9e64fe in a cache folder, with ``build/`` a link to an
empty folder, ran ``make -j3 signoff`` in 8,420 s (140 min), and make
exited 0. The end of its output::

    summary 2.0.1 (stroke_gen_2_0): PASS
    summary 3.0.2 (stroke_gen_3_0): PASS
    summary 4.0.1 (stroke_gen_4_0): PASS
    summary 5.0 (stroke_gen_5_0): OPEN
      miss, pending: own_checks: CHECK clock_tree FAIL clk_core slow (extracted wires)
        insertion 2.118 to 2.311 ns (at most 2.20), skew 0.193 ns (at most 0.30), ...
      miss, pending: equiv_case: "equivalence: FAIL, no answer (exit 2)"
    summary block (stroke_gen): PASS
    summary: 2.0.1 PASS, 3.0.2 PASS, 4.0.1 PASS, 5.0 OPEN, block PASS

======================================  ============  ============  ============  ============
Step                                    2.0.1         3.0.2         4.0.1         5.0
======================================  ============  ============  ============  ============
Sign-off run                            PASS, 30      PASS, 30      PASS, 30      PASS, 30
Own checks                              13 of 13      13 of 13      13 of 13      12 of 13
Port check, known paths, power report   pass          pass          pass          pass
Equivalence, released netlists          pass          pass          pass          pass
Equivalence, mended layout, and case    pass, fails   pass, fails   pass, fails   pass, fails
Equivalence case                        fails         fails         fails         no answer
Release run (record 20 of 20)           PASS, 30      PASS, 30      PASS, 30      PASS, 30
Views against run 034's digests         15 of 15      15 of 15      15 of 15      15 of 15
======================================  ============  ============  ============  ============

The 3.0 LEF compare against 2.0 passed, and its case with one pin moved
failed on ``dac_x[0]``. Every view of each release has the digest that run
034 recorded (``flow/view_digests.py --check`` on each views folder), so
the figures of run 034 stand for this run and runs/signoff.csv is
unchanged.

``.ci/run`` in a fresh clone of c9e64fe beside the project, with an empty
HOME, gave 57 passed and 0 failed in 2,105 s, the summary's cases among
them (the pending miss gave OPEN, and each of the seven bad inputs failed
with its own message).

What was not checked
--------------------

- The clone stood outside the project's folder, so each sign-off and
  release run marked the lock not applicable, and the release runs passed
  30 checks where those of run 034 passed 31. ``signoff run --only lock``
  then passed for the four configurations in a clone of c9e64fe beside
  the project. The sign-off runs judged the record against
  runs/signoff.csv, which run 034 wrote with ``--record``.
- The 5.0 tree insertion and the 5.0 equivalence case are unchanged misses.
  No new attempt was made on either.
