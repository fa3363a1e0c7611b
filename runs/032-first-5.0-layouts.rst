Run 032: first layouts and sign-off of release 5.0
==================================================

This run laid out the frozen 5.0 netlist of run 031 (41,749 cells) on its
frozen outline and signed off two of the layouts from the working tree.
The layouts were judged by the global route's overflow, the tree and
sign-off's power and cell area, which are the goals that the first layout
missed. The last layout (4) gave SIGNOFF PASS and misses the own clock
tree check's slow-corner insertion target.

Layouts
-------

=======  =========================================  ========  ========  =======  ========  ==========  =====
Layout   Change                                     Overflow  Tree      Clock    Power     Cell area   Hold
                                                    edges     levels    mW       mW        um2         cells
=======  =========================================  ========  ========  =======  ========  ==========  =====
1        4.0's placement (capture registers at the  4         8 to 10   -        -         -           -
         SRAMs), 2.0's tree, Metal2 reduction 0.65
1b       Metal2 reduction 0.60                      0         8 to 10   4.579    13.519    888,025     629
2        capture registers left to the timed        0         12 to 15  4.555    13.470    894,060     953
         placement, as in 2.0
3        unit gates at the centre of their loads    0         9 to 11   4.419    13.331    891,739     777
         before the tree (flow/cts_v5.tcl)
trial    3 with 2.0's step engine (a worktree of    0         12 to 15  5.464    14.367    -           1,935
         commit 87563b0, not taken)
trial    3 with leaf clusters of 100 um             0         10 to 13  4.281    13.194    -           -
trial    3 with leaf clusters of 120 um             0         -         -        13.211    882,230     -
trial    3 with leaf clusters of 150 um             1         -         -        -         -           -
4        3 with leaf clusters of 150 um and a       0         12 to 15  4.242    13.156    882,629     -
         Metal2 reduction of 0.50
=======  =========================================  ========  ========  =======  ========  ==========  =====

Layout 1 stopped at its global route on four Metal2 gcell edges over
capacity, each using 6 tracks of 5. At a reduction of 0.65 a 7.2 um gcell
edge keeps 5 of its 15 vertical Metal2 tracks, and the densest gcells
(beside F1 and in the east half) need 6. At 0.60 the route ends with no
edge over capacity, and every later layout did too.

2.0 drew 13.18 mW with 4.282 mW in the clock network and 1.537 mW of
combinational power (run 022). Against it, layout 1b had 143 more clock
buffers above the leaves (603 against 460), 0.33 mW of their power, and
0.22 mW more combinational power, spread over repair and hold cells and
chord setup. Layout 2 left the capture registers as 2.0 does, for the
power goal, since the 512x32 reads close without the move, and its tree
grew to 15 levels with the unit gates about 560 um from their loads (the
step engine's). Layout 3 moves the four unit gates to the centre of their
gated clocks' loads before the tree, which gave 9 to 11 levels and
0.14 mW less clock power. The trial swapped in 2.0's step engine, whose
difference registers keep their reset, to see whether the hold cells into
the step engine (117 chains in layout 3 against 47 in 2.0) came from the
removed resets. Its tree came out at 15 levels with 1,935 hold cells and
14.37 mW, so the tree's outcome and the hold repair move with the
placement by far more than that change, and the step engine of 5.0 stays.

Layout 3 still missed both goals (below). Its tree's 1,707 leaf buffers
drove 3.9 sinks each on average against the limit of 8, because 2.0's
cluster diameter of 60 um caps the clusters, and the leaf level drew most
of the clock network's power. Wider clusters took the leaf buffers to
1,217 at 100 um and 1,055 at 150 um, and the clock network to 4.24 mW,
2.0's figure. At 150 um one Metal2 edge needed a seventh track, so layout 4
gives Metal2 a reduction of 0.50. The wider clusters cost insertion: the
slow-corner tree of layout 4 ends at 2.311 ns, over its 2.20 ns target.
Layout 4 has a single buffer before the first fan-out, so the buf_16 trunk
of 3.0 had nothing to resize (tried, no change).

Sign-off of layout 3
--------------------

The sign-off of layout 3 (``make v5-signoff SIGNOFF_FLAGS=--record``,
commit a836bbf's flow) passed every check but goals::

    FAIL  goals        5 of 7 items passed
            fail cell_area_um2: 8.9174e+05 (at most 8.85e+05)
            fail power_mw: 13.331 (at most 13.18)

The power goal is missed by 0.15 mW (1.1 %) and the cell area goal by
6,739 um2 (0.8 %). The cell area bound assumed that the layout cells
beyond synthesis shrink with the flops. They did not: they were
228,680 um2, against 225,307 in 2.0, since the spares (150 groups against
149), the tree and the scan swap do not follow the logic's area.

Every other check passed (28 of 29), with these figures, against 2.0's of
run 022:

==================================  ====================  ====================
Figure                              5.0, layout 3         2.0
==================================  ====================  ====================
Setup, functional, slow corner      +0.775 ns             +0.880 ns
Hold, functional, fast corner       +0.083 ns             +0.070 ns
Setup and hold, shift mode          +7.275, +0.092 ns     +7.447, +0.101 ns
clk_core, slow, extracted           1.905 to 2.095 ns,    1.903 to 2.142 ns,
                                    skew 0.189 ns         skew 0.239 ns
clk_core, fast, extracted           0.670 to 0.769 ns,    0.692 to 0.775 ns
                                    skew 0.099 ns
Power at full load, typical         13.331 mW             13.180 mW
Idle ratio, typical                 6.9 %                 6.5 %
IR drop, VDD                        0.046 %               0.077 %
Synthesized cells                   41,749                46,685
Cell area, utilization              891,739 um2, 62.4 %   938,455 um2, 61.8 %
Die                                 2,261,283 um2         2,358,780 um2
Coverage, mutants                   99.6 %, 99.3 %,       99.6 %, 99.3 %,
                                    100 %, 95 %           100 %, 95 %
==================================  ====================  ====================

The 13 own checks passed (clock gating 99.3 %, tree and slew at both
corners, four-state resets, idle, outline, scan in eight chains, supply
pins, TopMetal2, utilization, spares at 114.4 um of the planned 120 um),
and so did the port check of the hand-off SDCs. The equivalence jobs of the
synthesized and placed netlists passed, and their changed-gate case gave
no answer (exit 2) with either gate, which the release lists.


Sign-off of layout 4
--------------------

The sign-off of layout 4 (``make v5-signoff SIGNOFF_FLAGS=--record``, the
flow of commit 39ae4ba, figures recorded in 5d07f0e) gave::

    PASS  goals        7 of 7 items passed
    SIGNOFF PASS stroke_gen_5_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ====================  ====================
Figure                              5.0, layout 4         2.0
==================================  ====================  ====================
Setup, functional, slow corner      +0.733 ns             +0.880 ns
Hold, functional, fast corner       +0.090 ns             +0.070 ns
Setup and hold, shift mode          +7.508, +0.092 ns     +7.447, +0.101 ns
clk_core, slow, extracted           2.118 to 2.311 ns,    1.903 to 2.142 ns,
                                    skew 0.193 ns         skew 0.239 ns
clk_core, fast, extracted           0.810 to 0.881 ns,    0.692 to 0.775 ns
                                    skew 0.071 ns
Power at full load, typical         13.156 mW             13.180 mW
Clock network                       4.242 mW, 1,478       4.282 mW, 2,141
                                    cells                 cells
Idle ratio, typical                 9.0 %                 6.5 %
IR drop, VDD                        0.043 %               0.077 %
Cell area, utilization              882,629 um2, 62.0 %   938,455 um2, 61.8 %
Coverage, mutants                   99.6 %, 99.3 %,       99.6 %, 99.3 %,
                                    100 %, 95 %           100 %, 95 %
==================================  ====================  ====================

Twelve of the 13 own checks passed. The clock tree check fails at the
slow corner::

    CHECK clock_tree FAIL clk_core slow (extracted wires) insertion 2.118 to 2.311 ns
      (at most 2.20), skew 0.193 ns (at most 0.30), 6702 sinks, earliest
      u_transform.u_font0.u_sram/A_CLK, latest u_list_fetch.u_list1.read_data[17]$_DFF_P_/CLK

The fast corner passes (0.881 ns of 0.90). Every timing check of sign-off
passed with this tree, and the port check of the hand-off SDCs too, so the
miss is against the tree target of the floorplan notes, which 2.0 set for
the port budgets. The idle ratio rose from 6.9 % to 9.0 % of full load,
since the root's clock cells run while the gates are shut, within the 15 %
limit.

The release run of layout 4 (``make v5-release-run``, ``signoff run
signoff/stroke_gen_5_0.toml --release``) gave SIGNOFF PASS with 30 passed,
the record of 20 figures against runs/signoff.csv among them.

The 15 hand-off views of layout 4 are digested in
runs/032-release-5.0-views.sha256. The picture
(runs/032-first-5.0-layouts.png) is layout 4: the list SRAMs along the
south edge, the font SRAMs on the west edge, chord setup over the middle
and north, the step engine on the east edge.
