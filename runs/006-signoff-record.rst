Whole sign-off with the figures record
======================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 4b75a4a rebuilt the
layout and the hand-off views, ran the whole sign-off with six jobs and then
the own checks. The RTL and layout were those of run 005; the bench had
gained the corners run. The run took 28 minutes, DRC again the longest
check (1,688 s).

Every sign-off check passed, and the figures came out equal to run 005's
(setup +0.952 ns, hold +0.075 ns, 29.105 mW). The one failure was the
pending row of the record check, which had nothing left to cover::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row stroke_gen:record: remove the row
    SIGNOFF FAIL stroke_gen (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run wrote runs/signoff.csv. Commit 08de1ef adds it and removes the row,
so the pending list is empty.

The own checks all passed on the final layout:

==========================  ============================================
Check                       Figure
==========================  ============================================
scan_shift                  8 chains of 87 to 973 flops, 6,895 in all
four_state_reset (RTL,      no unknown control output after the resets
netlist)
clock_gate_fraction         0.993 (6,849 of 6,895 flops)
idle_power_ratio            0.027 (0.753 mW idle, 27.955 mW full load,
                            standard cells, typical corner, estimated
                            wires)
utilization                 52.0 % starting, 57.8 % placed
outline_aspect              core 1.500:1, die 1.489:1
supply_pins_topmetal1       VDD 56, VSS 58 shapes, all on TopMetal1
topmetal2_empty             no TopMetal2 or TopVia2 shape
clock_tree (report)         clk_core skew 0.460 ns slow, 0.210 ns fast
                            (estimated wires)
clock_tree_slew             no clock-path slew limit in the constraints
==========================  ============================================
