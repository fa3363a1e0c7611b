Run 021: sign-off of release 2.0
================================

The 2.0 layout with its pins at the places of 1.0 to 1.3 (commit 5d3859e)
went through ``make v2-signoff`` in the working tree: the whole sign-off run
of signoff/stroke_gen_2_0.toml, the own checks on the 2.0 layout, the port
check of the hand-off SDCs and the known paths, then ``make
v2-power-report``. The sign-off run passed every check but record, since
runs/signoff.csv had no 2.0 rows yet (a run with --record writes them)::

    PASS  bench        16 of 16 items passed
    PASS  slack        30 of 30 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 1886 s
    PASS  lvs          10 of 10 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL stroke_gen_2_0 (not signed off): 29 passed; failed: record

    CHECK clock_tree PASS clk_core slow (extracted wires) insertion 1.903 to 2.142 ns (at most 2.20), skew 0.239 ns (at most 0.30)
    CHECK idle_power_ratio PASS 0.065 of full load (at most 0.15): standard cells 0.878 mW idle, 13.550 mW full load
    CHECK scan_shift PASS 8 chains of 87 to 978 flops (6932 flops), each pattern out after exactly its chain length
    CHECK spare_cells_planned_reach PASS 149 groups of 17 spares and 2 ties, worst distance to a whole group 114.6 um (at most 120)
    views-ports: PASS

Every own check passed (13, with the spare check at 150 and at 120 um). The
port check ran again by hand, since the make call that held it ended
before it had printed its last corner; it passed.

Goals
-----

==================  ==============  ===========  =====================
Goal                Bound           Release 2.0  Release 1.3 (run 018)
==================  ==============  ===========  =====================
power_mw            at most 16.0    13.18        31.95
setup_slack_ns      at least 0.56   +0.880       +0.561
==================  ==============  ===========  =====================

Power, 1.3 beside 2.0
---------------------

Sign-off's instance power at full load (typical corner, sign-off's window
of the workload run), grouped by make power-report; the 1.3 figures are
those of run 019:

====================  ==============  ==============
Group                 Release 1.3     Release 2.0
====================  ==============  ==============
Clock network         10.634 mW       4.282 mW
Registers             18.905 mW       7.107 mW
Combinational         2.105 mW        1.537 mW
SRAMs                 0.303 mW        0.253 mW
Total                 31.946 mW       13.180 mW
====================  ==============  ==============

====================  ==============  ==============
Unit                  Release 1.3     Release 2.0
====================  ==============  ==============
chord_setup           13.133 mW       5.619 mW
transform             7.899 mW        0.680 mW
step_engine           3.995 mW        3.500 mW
list_fetch            3.236 mW        0.766 mW
(top)                 2.111 mW        1.537 mW
intensity             0.548 mW        0.027 mW
clk_core root         0.467 mW        0.505 mW
dac_output            0.208 mW        0.210 mW
config_regs           0.144 mW        0.146 mW
====================  ==============  ==============

Clock cells count to the unit of their branch's sinks, and (top) holds the
combinational cells, which synthesis names without their unit. At full
load 448 flops are clocked and busy (2.19 mW) and 157 clocked but loading
rarely (0.74 mW), against 1,983 and 1,787 in 1.3; the multiplier's
pipeline is clocked in 37.9 % of the cycles.

==================  =================================  =================================
Clock tree          Release 1.3                        Release 2.0
==================  =================================  =================================
clk_core gates      67                                 94
clk_core cells      2,815 (2,568 buf_4, 221 buf_8,     2,141 (1,639 buf_4, 461 buf_8,
                    26 buf_16)                         41 buf_16)
clk_core wire       185.2 mm                           197.1 mm
clk_cfg cells       44, 4.5 mm of wire                 37, 5.6 mm of wire
==================  =================================  =================================

Against the plan: the registers recovered 11.8 mW (plan 12.9 mW), the clock
network 6.4 mW (plan 6.2 mW with the wider clusters), and the combinational
cells and SRAMs 0.6 mW that the plan did not count. The restated estimate
of 14.5 mW (floorplan notes) came from the own check's longer window; in
that window this layout draws 13.79 mW.

Timing and the rest
-------------------

Setup +0.880 ns at the slow corner, on a list SRAM read into its capture
register, as in 1.0; hold +0.070 ns at the fast corner; shift mode +7.447
and +0.101 ns. The path through the limit into the dwell term has
+1.748 ns (make known-paths), against +0.561 ns in 1.3. IR drop 0.077 %
on VDD; no DRC marker; LVS clean; 46,685 synthesized cells; utilization
61.8 %.
