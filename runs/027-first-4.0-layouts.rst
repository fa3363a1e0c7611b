Run 027: first 4.0 layouts and sign-off
=======================================

Release 4.0 laid out on the outline frozen at its RTL freeze (commit
0b764ce), with the 4.0 floorplan, grid and placement scripts, and signed off
from the working layout. Each layout below is ``make v4-layout`` (about a
minute from synthesis to GDS); the tree trials ran the tree stage alone on
the same placement.

First layout
------------

The first layout used the 2.0 tree stage. It routed with no overflow, no
DRC and no antenna violation, setup +0.27 ns and hold +0.098 ns by the
flow's estimate, but the clock tree missed every insertion target:

::

    [INFO CTS-0017]     Max level of the clock tree: 18.
    [INFO CTS-0901]  Latency 2429.1 - 2546.7 ps, skew 117.7 ps, largest slew at a register 106.3 ps
    ARRIVAL clk_core flops  6856 pins  slow 2.551 to 2.674 mean 2.642  fast 1.014 to 1.099 mean 1.060
    ARRIVAL clk_core srams     6 pins  slow 2.551 to 2.661 mean 2.609  fast 1.026 to 1.063 mean 1.051

The latest branch ran from the port to the step engine's unit gate, on
through a tree that crossed the 1,200 um of the step engine and chord
setup to a second gate, and on to the registers, 14 stages in all. Every
other branch was padded to it; the root net's registers took seven single
buffers stacked in one place (0.52 to 1.47 ns). The buf_16 trunk of 3.0
did not apply, since the buffer at the port fans out at once.

Tree trials
-----------

Each trial ran the tree stage on the same placement (slow corner, estimated
wires, latest register and SRAM pin):

==========================================  ==============  ==============  ===========
Tree stage                                  clk_core, slow  SRAM pins       clk_cfg skew
==========================================  ==============  ==============  ===========
2.0 stage                                   2.674 ns        2.661 ns        0.024 ns
gates may be copied                         2.674 ns        2.661 ns        0.024 ns
buffers at most 400 um apart                2.782 ns        2.743 ns        0.038 ns
root buffer buf_16                          2.325 ns        2.278 ns        0.024 ns
root and tree buffers buf_16                2.141 ns        2.110 ns        0.196 ns
the same with a skew bound of 0.10 ns       2.165 ns        2.101 ns        0.071 ns
tree buffers buf_16                         1.998 ns        1.926 ns        0.181 ns
tree buffers buf_16, skew bound 0.10 ns     2.215 ns        2.176 ns        0.086 ns
tree buffers buf_16, trees evened out       1.998 ns        1.926 ns        0.022 ns
==========================================  ==============  ==============  ===========

The last row is the 4.0 tree stage (flow/cts_v4.tcl): 11 levels, and the
evening-out moved only clk_cfg.

Fanout
------

Sign-off's electrical stage then failed on one pin in both modes::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _063480_/Y 9 (at most 8)

The tree stage's setup repair had remapped two gates onto the net (7 loads
after placement, 9 after the tree stage), and did so again with
set_max_fanout given before it. repair_design in the route
stage mended it with 892 buffers in 890 nets, so the route stage of 4.0
(flow/route_v4.tcl) moves the loads beyond the limit farthest from the
driver behind one buffer instead::

    FANOUT _023596_ 9 loads, 2 moved behind a buffer
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        30 of 30 items passed, 156 s

Sign-off
--------

``make v4-signoff SIGNOFF_FLAGS=--record`` on that layout (flow of commit
a593e0b, figures recorded in 1039af2)::

    PASS  slack        30 of 30 items passed, 521 s
    PASS  lvs          11 of 11 items passed, 714 s
    PASS  drc          3 of 3 items passed, 2272 s
    PASS  ir           2 of 2 items passed, 2314 s
    PASS  mutants      2 of 2 items passed, 2387 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: setup_slack_ns=0.40955 hold_slack_ns=0.086787 power_mw=14.541 synth_cells=46925
    SIGNOFF PASS stroke_gen_4_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, among them::

    CHECK clock_tree PASS clk_core slow (extracted wires) registers insertion 1.776 to 1.995 ns
          (at most 2.20), skew 0.219 ns (at most 0.30), 6850 sinks, SRAM A_CLK arrival 1.816 to
          1.896 ns (at most 2.00), ...
    CHECK idle_power_ratio PASS 0.079 of full load (at most 0.15): standard cells 1.179 mW idle,
          14.912 mW full load, typical corner; slow corner 0.081 ...
    CHECK spare_cells_planned_reach PASS 160 groups of 17 spares and 2 ties, worst distance to a
          whole group 116.0 um (at most 120), 0 misses

The power report then stopped on the final DEF, since it read the 512x32's
LEF alone; it reads every SRAM master from 9df7f80 on. The worst setup path
is the read of L1 into its capture register (+0.410 ns), the worst hold
path a write data input of L0 (+0.087 ns).

=======================  ====================  ====================
Figure                   First layout          Signed off
=======================  ====================  ====================
clk_core tree levels     18                    11
clk_core, slow           2.55 to 2.67 ns est.  1.776 to 1.995 ns
SRAM clock pins, slow    2.55 to 2.66 ns est.  1.816 to 1.896 ns
Setup, slow              +0.27 ns est.         +0.410 ns
Fanout over 8            not judged            0 pins
=======================  ====================  ====================

Global routing of the signed-off layout ended with 4 gcell edges over
capacity (Metal2 and Metal4, tightest at 107 % beside the font column near
x 230 um, y 965 um), where 2.0 ended with none. Detailed routing cleared
them with 0 violations, and no antenna violation remained.

The picture 027-first-4.0-layouts.png is the signed-off layout, drawn by
``make v4-picture`` (flow/picture_final.py).
