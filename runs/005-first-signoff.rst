First whole sign-off run
========================

The first whole run of the sign-off command on the frozen RTL (commit
5e8a227, SETUP_MULTIPLIERS 1), the layout of ``make layout`` at commit
065f763 and the bench of that commit, with six jobs::

    signoff run signoff/stroke_gen.toml -j 6 --out build/signoff_full

It took 29 minutes, 13 of them in the DRC deck with its extra rules.

Result
------

Every check passed but one::

    PASS  slack        30 of 30 items passed, 164 s
    PASS  gatesim      18 of 18 items passed, 561 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1754 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for stroke_gen: run once with --record, and commit it
    SIGNOFF FAIL stroke_gen (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check compares the main figures with runs/signoff.csv, which did
not exist yet. The fix is a whole run with ``--record`` (run 006), whose
file is committed.

Figures
-------

=================================  ===================================
Figure                             Run 005
=================================  ===================================
Setup slack, slow corner           +0.952 ns (func), +7.194 ns (shift)
Setup slack, fast corner           +4.006 ns (func)
Hold slack, fast corner            +0.075 ns (func), +0.100 ns (shift)
Hold slack, slow corner            +0.231 ns (func)
Clock skew, latency, slew          0.207 ns, 1.592 ns, 68 ps (typical)
Port skew                          0.067 ns
Power (workload, typical corner)   29.10 mW, 0.30 mW of it in the SRAMs
Static IR drop                     0.07 % (0.87 mV)
Cell area, utilization             0.879 mm2, 59.3 %
Wire length                        2.40 m, 405,348 vias
Router, DRC violations             0, 0
Coverage, lines and branches       99.6 %, 99.2 %
Mutants caught, all and control    93.3 %, 95.0 %
=================================  ===================================

Notes from the run
------------------

- The IR drop is fed over the 56 VDD and 58 VSS pin shapes of the
  TopMetal1 straps along their whole length, as sign-off does for a block
  with no stated sources. The chip's own grid drop adds to it.
- The rtl check rests 333 of 21,701 compare points (the high partial
  product of the setup multiplier) on 20,000 random cycles, not on a proof.
- Three mutants survived the default draw; the verification notes explain
  why each changes no output that the interface fixes.
- Crossings were searched in the functional mode only; the shift mode only
  shifts the chains.
