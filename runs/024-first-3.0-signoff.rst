Run 024: first sign-off runs of release 3.0
===========================================

Two layouts of the 3.0 RTL went through ``make v3-signoff``: the whole
sign-off run of signoff/stroke_gen_3_0.toml, the own checks with the 3.0
clock targets, the port check of the hand-off SDCs, the known paths and
the power report. Each layout, from the netlist to GDS, takes about two
minutes; each sign-off run about 50 minutes, 37 of them in DRC.

Attempt 1: the tree of the plan
-------------------------------

The layout of the 3.0 flow as first committed (flow 2a4ed3e; the same
layout at 170cc18, whose later commits touch no input of it). It was run
twice, in the working tree and in a clean clone of 170cc18 with an empty
build folder (``make -j3 signoff SIGNOFF_FLAGS=--record``), with the same
figures. Excerpt of the clean clone's run::

    PASS  slack        30 of 30 items passed
    FAIL  gatesim      12 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL stroke_gen_3_0 (not signed off): 25 passed; failed: gatesim; open: bench, coverage, mutants

    CHECK clock_tree FAIL clk_core slow (extracted wires) registers insertion 2.035 to 2.242 ns (at most 2.20),
      skew 0.207 ns (at most 0.25), 7065 sinks, ..., latest u_list_fetch.u_list3.address_q[2]$_DFF_P_/CLK,
      SRAM A_CLK arrival 0.795 to 0.969 ns (at most 1.05), skew 0.174 ns (at most 0.30)

Setup slack was +0.317 ns at the slow corner, hold +0.106 ns at the fast
one and +0.301 ns at the slow one, and power 17.73 mW at full load. The
six bench runs that fail in the blank tracker at 6.667 ns (tb/pending)
failed the same way on the synthesized and final netlists, which the
pending list did not yet name. Every other own check passed.

The register tree missed its insertion target by 42 ps. Two causes, read
from the clock path of the latest register at the placement estimate:

- The six SRAM gates hang on the clk_core port net, whose driver is the
  constraints' buf_4: 28 fF of gate clock pins beside the tree's 8 fF
  root. Taking them off the net moved every register 0.076 ns earlier.
- The trunk buffer that feeds the unit gates' branches, a buf_8, drove
  0.19 pF at a slew of 0.16 ns in 0.33 ns.

The target was not raised (floorplan notes, Clock tree of release 3.0).

Attempt 2: a buf_16 trunk
-------------------------

The tree script now makes every trunk buffer but the first a buf_16
(commit 1545ccf); the first loads the port's weak driver and stays. At
the placement estimate the latest register moved from 2.215 to 2.144 ns
and the SRAM clocks did not move. The sign-off run in the working tree
(the bench, gatesim and power part again after ``make blank-source``,
which the run had lacked; commit c363e5e makes v2-signoff build it)::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 2227 s
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  bench        10 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=17.735

    CHECK clock_tree PASS clk_core slow (extracted wires) registers insertion 1.955 to 2.171 ns (at most 2.20),
      skew 0.216 ns (at most 0.25), 7065 sinks, SRAM A_CLK arrival 0.791 to 0.966 ns (at most 1.05),
      skew 0.176 ns (at most 0.30), 6 pins, earliest register 0.989 ns after the latest SRAM; ...
      clk_core fast (extracted wires) registers insertion 0.711 to 0.790 ns (at most 0.90), skew 0.079 ns
      (at most 0.10), SRAM A_CLK arrival 0.290 to 0.361 ns (at most 0.50), skew 0.071 ns (at most 0.15)
    CHECK clock_tree_slew PASS func slow clk_core worst 201 ps of 230
    CHECK idle_power_ratio PASS 0.075 of full load (at most 0.15)
    CHECK clock_gate_fraction PASS 0.993 of flops gated (7105 of 7152, at least 0.90)
    CHECK scan_shift PASS 8 chains of 87 to 1010 flops (7152 flops)
    CHECK spare_cells_planned_reach PASS 149 groups of 17 spares and 2 ties, worst distance 116.5 um (at most 120)

Setup slack is +0.257 ns at the slow corner (a list SRAM's read data into
the register bridge's read-back register), hold +0.103 ns at the fast
corner and +0.297 ns at the slow one; shift mode +5.305 and +0.103 ns.
Every own check passed. ``make v3-equiv`` proved the synthesized and the
placed netlists (1,323 compare points each, 21 s), ``make v3-equiv-case``
failed on the changed netlist as it must, and ``make v3-lef-compare``
found the size, 148 pins and obstructions of the 2.0 LEF.

Path classes at 6.667 ns
------------------------

``make v3-path-classes``: worst setup slack and failing endpoints of each
class at the slow corner with extracted parasitics and the 3.0
constraints, on the 2.0 sign-off database (a clean build of 2.0 in the
same clone) and on attempt 2.

==============================  ==================  ==================
Class                           2.0 at 6.667 ns     3.0 (attempt 2)
==============================  ==================  ==================
List SRAM read                  -1.092 (128/128)    +0.323 (0/128)
Setup multiplier                -1.006 (119/3046)   +0.409 (0/3266)
Font SRAM read                  -0.935 (64/64)      +0.293 (0/64)
Arc unit                        -0.931 (75/374)     +0.451 (0/374)
Divider                         -0.900 (34/121)     +0.566 (0/116)
Gain index into chord_lit       -0.890 (16/102)     +0.506 (0/108)
Chord switch                    -0.857 (41/1152)    +0.564 (0/1152)
Divider results                 -0.849 (61/310)     +0.735 (0/52)
Steps into chord_setup          -0.825 (16/156)     +0.423 (0/154)
Difference stage                -0.802 (83/517)     +0.563 (0/504)
Fetch into the arc unit         -0.730 (8/36)       +0.602 (0/39)
Font read data                  -0.719 (25/100)     +0.514 (0/100)
Host read-back                  -0.669 (8/64)       +0.257 (0/64)
Live set into intensity         -0.665 (6/28)       +0.648 (0/41)
Transform decode                -0.598 (200/1388)   +0.564 (0/1401)
Difference into intensity       -0.306 (7/90)       +0.655 (0/91)
List fetch                      -0.296 (9/569)      +0.905 (0/615)
Fetch into transform            +0.001 (0/107)      +1.082 (0/105)
Step engine into the outputs    +0.385 (0/35)       +0.845 (0/38)
Register bridge                 +0.904 (0/530)      +1.724 (0/494)
Ports                           +1.085 (0/55)       +1.313 (0/56)
Configuration registers         +1.610 (0/1638)     +1.456 (0/1592)
Intensity into the shadow set   +1.392 (0/30)       +5.487 (0/19)
Chord stream into step engine   +4.104 (0/413)      +2.076 (0/423)
Into the multiplier             +2.426 (0/47)       +2.136 (0/59)
Font SRAM into transform        +4.792 (0/91)       +2.620 (0/93)
SRAM inputs                     +4.320 (0/264)      +2.705 (0/264)
Frame control                   +5.497 (0/12)       +4.497 (0/15)
All other paths                 +0.397 (0/2855)     +0.503 (0/3342)
Worst, failing endpoints        -1.092 ns, 900      +0.257 ns, 0
==============================  ==================  ==================

Every class that the plan gave a fix met or passed its expected slack
(floorplan notes, Path classes), the SRAM reads at +0.29 and +0.32 ns
against +0.2 ns. The worst path is new: the host's read-back of a list
SRAM word, from the capture register (clocked late, at about 2.1 ns) to
the register bridge's read_hold, at +0.257 ns. The SRAM inputs lost
1.6 ns against 2.0, as planned, since the SRAMs are now clocked about
1.0 ns before their request registers, and keep +2.7 ns.
