Run 017: the reviewed 1.3 layout
================================

The review of the plan (design review, Release 1.3) changed one
connection: the BLANK register's scan enable moves from the root net
scan_en_net_4_0 to eco_scan_en_net_3, a branch of the 1.1 change with one
load (J3). It also froze the top metals in [frozen] (J6), made the
rerouted nets' target fail on any clock net but the planned leaf (J10), and
moved the write edge of the documents to the 4th clk_core edge (J1), with
the bench's tracker following them. The stages ran again in 8 s with no
DRC marker and no antenna violation. Commits 9361e71 and f12d8d7 hold the
layout and the bench.

Sign-off
--------

``signoff run signoff/stroke_gen_blank.toml --only`` with every layout,
timing and equivalence check (size to frozen, 23 checks) passed all 23.
The bench, coverage and mutant checks ran apart on the final bench
(``--only lock,design,bench,coverage,mutants``) and passed: 16 of 16
bench items, lines 99.57 %, branches 99.26 %, mutants 100 % and 95 %
(control). Figures against release 1.2 (run 015):

==============================  ================  ================
Figure                          Release 1.3       Release 1.2
==============================  ================  ================
Setup, functional, slow         +0.561 ns         +0.567 ns
Hold, functional, fast          +0.081 ns         +0.081 ns
Power at full load, typical     31.95 mW          31.94 mW
Synthesized cells               47,156            47,154
Cell area                       937,627 um2       937,627 um2
nets_rerouted (goal 100)        29                -
cells added, removed, resized,  0, 0, 0, 0        -
moved
==============================  ================  ================

The worst setup path is that of 1.1 and 1.2, from the lit register
through the limit compare into the dwell term, and it lost 6.5 ps. Its
net eco_net_92 (the a21o after the compare) gained 1.3 fF: the new scan
enable wire from eco_scan_en_buf_3 runs beside it on Metal4, on the next
track, for 18.5 um. The path's clock arrivals are those of 1.2 within
1.2 ps. The synthesized netlist of the patched RTL has two more cells than
that of 1.1, the BLANK register and its load gate; the layout uses spares
for them and adds none.

New paths
---------

``make blank-paths`` on this run's parasitics, one corner a session
(integration notes, Release 1.3, for the table against the plan)::

    NET blank_control    max slack 4.645 ns     NET blank_control    min slack 0.538 ns
    NET blank_q          max slack 6.024 ns     NET blank_q          min slack 0.217 ns
    NET blank_read       max slack 1.420 ns     NET blank_read       min slack 0.259 ns
    NET blank_enable_a   max slack 2.474 ns     NET blank_enable_a   min slack 0.411 ns
    NET blank_enable_b   max slack 2.939 ns     NET blank_enable_b   min slack 0.432 ns

The least hold slack, 0.217 ns, is the scan link from BLANK into
launch_check, both on the same leaf. The enable paths lost 1.07 ns
against 1.2, more than the plan's estimate of 0.35 ns.

Own checks and reports
----------------------

``make blank-own-checks`` passed all twelve own checks:

- scan_shift: 8 chains of 87 to 989 flops (6,920 flops); chain 3 has 989,
  one more than in 1.2; 219 spare flops off the chains.
- spare_cells: 10 used spares in 2 groups, 1,860 others as released, 0
  misses. nand2_1 and sdfrbpq_1 still reach every cell within 150 um;
  a21oi_1, and2_1, buf_4, inv_1, mux2_1 and nor2_1 no longer do (154 to
  456 cells beyond, 183.8 to 201.8 um at worst).
- clock_gate_fraction 0.993 (6,873 of 6,920); clock_tree skew 0.251 ns
  slow and 0.096 ns fast, as in 1.2; idle ratio 0.027; utilization 61.8 %.

``make blank-reroutes``: 16 released nets rerouted, one of them a clock
net, clknet_leaf_20_clk_core, which the plan names; with the plan's list
emptied (``BLANK_CLOCK_NETS=``) the target fails on that leaf.
``make blank-gds-compare``: Metal2 to Metal5 and Via1 to Via4 differ,
Metal1 has 10 more shapes with the same geometry, and every base layer and
TopVia1 to TopMetal2 are the same.

Not run here: the gate-level runs, the record and the goals, which need a
whole run (run 018).
