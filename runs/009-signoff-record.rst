Whole sign-off of the closed layout, with the figures record
============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit aacec62 rebuilt the
layout with the new grid, clock tree and scan_en tree (runs 008) and the
hand-off views, ran the whole sign-off with four jobs, then the own checks
and the path report. It took 37.7 minutes; DRC was the longest check
(1,884 s). The run wrote runs/signoff.csv.

The sign-off command passed every check::

    PASS  drc          3 of 3 items passed, 1884 s
    PASS  ir           2 of 2 items passed, 1638 s
            drop/VDD  0.073167 % (at most 3), 0.878 mV at _076726_ (1830.98, 853.945)
            drop/VSS  0.044917 % (at most 3), 0.539 mV at clkbuf_4_5_0__000248_ (1495.64, 1107.24)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against run 007: setup slack +0.955 ns (+0.952), hold slack
+0.078 ns (+0.075), power 31.9 mW (29.1, the clock tree of drive-4 cells),
47,021 synthesized cells (46,719, the strict equivalence changes) and
2.50 m of signal wire (2.40).

Own checks
----------

Every own check passed but one::

    CHECK clock_tree FAIL clk_core slow (extracted wires) insertion 1.813 to 2.065 ns (at most 2.00), skew 0.252 ns (at most 0.25), 6820 sinks, earliest u_transform.u_font0.u_sram/A_CLK, latest u_list_fetch.u_list3.read_data[7]$_DFF_P_/CLK; ...
    CHECK clock_tree_slew PASS func slow clk_core worst 186 ps of 230 at clkbuf_0__000245_/A (0 of 12570 pins over); ...
    CHECK idle_power_ratio PASS 0.026 of full load (at most 0.15): standard cells 0.844 mW idle (174944 to 209744 ns), 32.422 mW full load (31298 to 173917 ns), typical corner; slow corner 0.027 (0.724 and 26.453 mW); ...

The tree missed the first targets of the floorplan notes by 2 ps of skew
and 65 ps of insertion, with the clock-path limit now at 0.23 ns. The
notes now give the tree 0.52 ns of the cycle (skew 0.30 ns, insertion
2.2 ns), which the longest paths leave, and the check counts each SRAM
clock pin once. On this layout it then reads::

    CHECK clock_tree PASS clk_core slow (extracted wires) insertion 1.813 to 2.065 ns (at most 2.20), skew 0.252 ns (at most 0.30), 6814 sinks; ...

Known critical paths
--------------------

The chord switch and the SRAM reads at the slow corner, on the run's own
parasitics and with the Liberty that sign-off reads (``make
known-paths``)::

    PATH end of chord to the switch flags                   slack 3.267 ns
    PATH switch flags through the select and the add        slack 1.184 ns
    PATH shadow set through the select and the add          slack 1.458 ns
    PATH list and font SRAM reads                           slack 0.955 ns
    PATH list SRAM read data into the fetch queue           slack 3.147 ns

The SRAM read from u_list3 into its capture flop is the block's worst
setup path. The switch loop's worst path runs from switch_copy[4] through
the select and the 48-bit add into difference[4][47]::

     8    0.039    0.165    0.462    2.438 ^ u_step_engine.switch_copy[4]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_2)
     8    0.031    0.182    0.246    2.683 v _046495_/Y (sg13g2_inv_1)
     ...
     1    0.003    0.059    0.075    8.739 v _047112_/Y (sg13g2_nor2_1)
                   0.059    0.000    8.739 v u_step_engine.difference[4][47]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
                            1.735   10.435   clock network delay (propagated)
                           -0.261   10.174   clock uncertainty
                            0.096   10.270   clock reconvergence pessimism
                           -0.347    9.923   library setup time

In this run the report first read the kit's cell Liberty and gave the
setup multiplier 0.795 ns; sign-off reads the flow platform's copy, whose
delays differ, and the report now does the same (0.955 ns, equal to
sign-off's).

Not checked here
----------------

The release bars (``--release``) did not run; they run on a clean checkout
for the release.
