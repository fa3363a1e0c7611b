Run 032: first layouts and sign-off of release 5.0
==================================================

This run laid out the frozen 5.0 netlist of run 031 (41,749 cells) on its
frozen outline and signed off the last layout from the working tree. The
layouts were judged by the global route's overflow, the tree's depth and
sign-off's power and cell area, which are the goals that the first layout
missed.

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
no answer (exit 2) with either gate, which the release lists. The 15
hand-off views are digested in runs/032-release-5.0-views.sha256.

The picture (runs/032-first-5.0-layouts.png) is layout 3: the list SRAMs
along the south edge, the font SRAMs on the west edge, chord setup over
the middle and north, the step engine on the east edge.

Not done in this run: a clean clone's ``make -j3 signoff`` and the 5.0
release run, which would fail on the same goals.
