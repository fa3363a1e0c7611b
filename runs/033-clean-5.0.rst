Run 033: release 5.0 from a clean clone
=======================================

This run built release 5.0 again from a clean clone of commit 1b53bef,
with ``build/`` a link to an empty cache folder, by ``make signoff-v5-all
SIGNOFF_FLAGS=--record``: synthesis, the layout stages, the views, the
sign-off run with its own checks, port check, known paths and power
report, the equivalence jobs and their case, and the release run. The
clone stood where no locked limits lie beside it, so sign-off's lock check
had nothing to compare (N/A). Releases 1.0 to 4.0 were not run in it.

Results, in the order they came:

- The sign-off run gave SIGNOFF PASS with 28 passed, the lock check N/A.
  The record left runs/signoff.csv unchanged, so the figures of run 032,
  layout 4 were built again exactly, and the 15 hand-off views equalled
  run 032's (``flow/view_digests.py --check``).
- The 13 own checks gave the results of run 032: 12 passed, and the clock
  tree check failed at the slow corner (insertion 2.118 to 2.311 ns against
  2.20 ns), as listed.
- The equivalence jobs of the synthesized and placed netlists passed, and
  their changed-gate case gave no answer (exit 2), as listed.
- The release run (``signoff run signoff/stroke_gen_5_0.toml --release``)
  gave SIGNOFF PASS with 29 passed, the record of 20 figures among them,
  the lock check N/A.

The make ended with exit status 2 after 56 minutes, on the own clock tree
check and the equivalence case, the two listed misses.

``.ci/run`` in a fresh clone of 1b53bef with an empty HOME gave 54 passed,
0 failed, in 1,793 s.

Not run here: a clean ``make -j3 signoff`` of releases 1.0 to 4.0
together with 5.0.
