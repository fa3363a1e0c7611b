Run 020: first layouts of release 2.0
=====================================

The 2.0 flow (make v2-layout) ran on rtl2/ as it grew. The first layout,
of rtl2/ with the 1.3 function as plain files (commit 3ee3b0d), ran in the
same minute as the commits of the power plan (bd01278) and of the goals
(eeaecac); every layout with a power fix came after them, and all of them
before the review of the change plan had ended. Each layout, from the
netlist to GDS, takes about a minute. They served the flow's own
development and gave the reviewer measured figures (design review,
Release 2.0). The layouts named below are those that decided something.

Power and timing of the first layouts
-------------------------------------

=====================================  ==============  ===============  =========
Layout                                 Full load (mW)  Setup slow (ns)  Hold (ns)
=====================================  ==============  ===============  =========
All gates in, first complete layout    14.69           +0.864           -
Repair with a fifth of the             13.71           +0.954           +0.076
capacitance limit in hand (4ccd810)
=====================================  ==============  ===============  =========

Power is the own idle-power check's full-load figure (typical corner, own
window); setup and hold come from ``signoff run
signoff/stroke_gen_2_0.toml --only slack,electrical``. In the first layout
a list SRAM's data output read 70.4 fF on extracted wires against its
64 fF limit, since placement put its loads 330 um away; placement's repair
now keeps a fifth of the limit in hand (worst 38.6 fF). The four SRAMs that
the workload never reads held an unknown request in four-state simulation
and drew half their clocked power in the power figure (review M3), which
the wrapper's reset then removed.

Clock tree
----------

The own clock-tree check on extracted wires missed the clk_core targets in
each of the first layouts with the tree of the plan (clusters within 60 um,
skew bound 0.20 ns): skew 0.309 and 0.140 ns (slow and fast) in one,
insertion 2.212 ns in the next, skew 0.303 ns in a third. The latest sinks
are the list SRAMs' request and capture registers, behind the fetch gate
and a gate of their own; the earliest are the step engine's and the output
stage's ungated registers. Trials on the placement of commit 30df098 with
4ccd810, each changing one setting of the tree stage (build/v2_trial_*):

========================  =====  ================  ==================  ===============
Setting                   Cells  Skew at tree      Skew, slow / fast   Insertion, slow
                                 (+ routing est.)  extracted           extracted
========================  =====  ================  ==================  ===============
60 um, bound 0.20 ns      2,250  165 (+114) ps     0.303 / 0.094 ns    2.151 ns
40 um, bound 0.20 ns      3,050  167 ps            0.312 / 0.102 ns    2.062 ns
50 um, bound 0.20 ns      2,575  174 ps            0.288 / 0.109 ns    2.039 ns
60 um, bound 0.16 ns      -      156 (+118) ps     0.278 / 0.110 ns    2.199 ns
60 um, bound 0.15 ns      2,193  149 (+109) ps     0.213 / 0.075 ns    2.034 ns
60 um, bound 0.14 ns      -      125 (+116) ps     0.233 / 0.079 ns    2.175 ns
60 um, bound 0.12 ns      2,449  66 (+117) ps      0.183 / - ns        2.357 ns
========================  =====  ================  ==================  ===============

The targets (0.30 and 2.20 ns slow, 0.12 and 0.90 ns fast) were not
changed. A bound of 0.12 ns balanced the tree by delaying all of it past
the insertion target; the wider clusters were not the cause, since 40 um
missed as well. The 0.16 ns trial and two trials with gate copies allowed
(which made none and gave the 0.15 and 0.20 ns results again) show that
the tree's figures move by tens of picoseconds between settings, so the
stage takes 0.15 ns, where both targets keep the largest margin
(commit 9b6b556).

Pins
----

The pin placer of 1.0, run on the 2.0 placement, put the pins in their
regions but moved 127 of the 146 signal pins and changed their order along
the edges. The placement now puts every signal pin where 1.0 to 1.3 have it
(flow/pin_places.tcl, written from 1.0's final DEF), and make v2-signoff
compares the 2.0 final DEF's pins with that file. The comparison failed on
the layout before the change and passes after it. With the pins fixed, the
tree of the same settings reads skew 0.239 ns and insertion 2.142 ns at the
slow corner, 0.083 and 0.775 ns at the fast one.
