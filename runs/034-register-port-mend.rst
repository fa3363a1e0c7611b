Run 034: register port mend on 2.0, 3.0.1, 4.0 and 5.0
=======================================================

The register port set request_released in its own reset and cleared it
only at reg_ack. A request that the port had taken when rst_cfg_n fell,
and that the host held through the reset, passed accept again once the
port left reset, so the bridge performed it twice: a held commit read
STATUS 0x0000000B where 0x0000000A is right. The RTL now clears the flag
when the port takes a request and sets it whenever reg_req is sampled
low, during the reset too (306e79c, 1a77e00). The register port reset
test (d5d4a79) holds requests through a clk_cfg reset alone at every cut
point and passes on the RTL of every release; its case, the old port,
fails with 192 transfers performed twice.

Every layout on offer carries the port, so the four lines were built
again. This machine's cache was empty, so each step below started from
synthesis.

New layouts from the mended RTL
-------------------------------

The first two attempts laid each release out again from the mended RTL.
They moved by more than the own checks' margins, though the change is one
register's next state:

=========  ============================================  ===========================================
Release    Attempt 1 (306e79c): sign-off and own checks  Attempt 2 (1a77e00): own checks only
=========  ============================================  ===========================================
2.0        SIGNOFF PASS, 13.365 mW; tree insertion       tree passes (2.102 ns); planned spare
           2.265 ns against 2.20 ns                      reach 121.8 um against 120 um
3.0        SIGNOFF PASS, +0.174 ns, 18.08 mW             tree insertion 2.291 ns against 2.20 ns,
                                                         skew 0.305 ns against 0.25 ns
4.0        not reached                                   planned spare reach 125.1 um against 120 um
5.0        SIGNOFF PASS, 12.83 mW; planned spare reach   global route left 2 gcell edges over
           137.8 um (five clk_cfg tree buffers)          capacity; 42,044 cells against the goal
                                                         of 41,749
=========  ============================================  ===========================================

Attempt 1 also stopped every equivalence job: the mended flag's two arms
(clear at accept, set at reg_req low) are exclusive, since accept implies
reg_req, and the reference wrote an x between them ("the RTL leaves values
open: x Const in stroke_gen"). The flag now takes one enable and a choice
(1a77e00), the form that request_level already had.

Each of these misses would have asked for a tree, spare plan or route
change of its own, with another layout of every release after it, and
each such layout moves the margins again. The releases are therefore
built as released and mended in metal.

The mend in metal
-----------------

eco/reg_port/released.patch turns rtl2/reg_port.sv back into the released
port, and synthesis reads a copy of each design file that names it. The
layout flow then rebuilt the released layouts exactly: the final DEF and
the synthesized netlist of all four equal builds of 7543bd2, the last
commit before the mend. The mend stage (``flow/mend_connect.tcl``)
wires the inverter and a21oi of the spare group nearest request_released:

=========  ============  ==================  ===================  ==========================
Release    Group         Distance from flag  Gate left open       Paths through the new nets
=========  ============  ==================  ===================  ==========================
2.0.1      spare_g070    66.1 um             _79542_              setup +7.203 ns, hold +0.281 ns
3.0.2      spare_g089    80.3 um             _082510_             setup +7.374 ns, hold +0.239 ns
4.0.1      spare_g088    81.1 um             _079988_             setup +7.248 ns, hold +0.232 ns
5.0        spare_g089    70.6 um             _69919_              setup +7.131 ns, hold +0.166 ns
=========  ============  ==================  ===================  ==========================

The path figures are the stage's estimate on global routes, the setup at
the slow corner and the hold at the fast one, through the a21oi's output.
The first whole sign-off of the mended layouts (from 99a67dc) passed on
2.0, 3.0 and 5.0 with 30 checks each, but the own idle power check could
not run: the released gate of the old next value had kept its net with no
load, so the net had no wire and no parasitics. The stage now leaves that
gate's output open and removes the net (5c21b90). The frozen check then
failed on 2.0 and 3.0, since it does not count that gate as a change and
the configurations had listed it; 84df50e lists the three cells whose
pins move onto other nets. The run below, from 84df50e, is the one
recorded.

Sign-off
--------

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran from 84df50e in the
working tree, with ``build/`` a link to an empty cache folder (the first
three lines; the 4.0 line was started by hand as ``make signoff-v4-all
SIGNOFF_FLAGS=--record`` once the others had reached their release runs,
and ``make v3-lef-compare v3-lef-compare-case`` afterwards).

======================================  ============  ============  ============  ============
Result                                  2.0.1         3.0.2         4.0.1         5.0
======================================  ============  ============  ============  ============
Sign-off run                            PASS, 30      PASS, 30      PASS, 30      PASS, 30
Release run (record 20 of 20)           PASS, 31      PASS, 31      PASS, 31      PASS, 31
Cells added, removed, resized, moved    0             0             0             0
Nets rerouted (frozen check, goal 40)   7             8             9             7
Released nets rerouted (mend-compare)   3             4             5             3
Setup slack, slow (ns)                  +0.880        +0.257        +0.410        +0.733
Hold slack, fast (ns)                   +0.070        +0.103        +0.087        +0.090
Power at full load (mW)                 13.18         17.74         14.54         13.156
Own checks passed                       13 of 13      13 of 13      13 of 13      12 of 13
Equivalence, released netlists          pass          pass          pass          pass
Equivalence, mended layout              pass          pass          pass          pass
Its case (a21oi made an o21ai)          fails         fails         fails         fails
======================================  ============  ============  ============  ============

The 5.0 own clock tree check fails at the slow corner as in run 032
(2.118 to 2.311 ns against 2.20 ns), and the 5.0 equivalence case gives
no answer (exit 2), both listed. The make ended with an error on those two.
Every other figure that runs/signoff.csv holds is that of the release
before, but for the synthesized cells (two more) and the wire length
(+130 to +180 um); the record's changes:

::

  stroke_gen_2_0,hold_slack_ns,0.070386 -> 0.070387
  stroke_gen_2_0,synth_cells,46685 -> 46687
  stroke_gen_2_0,wire_length_um,2.5366e+06 -> 2.53673e+06
  stroke_gen_3_0,power_mw,17.7354 -> 17.7352
  stroke_gen_3_0,setup_slack_ns,0.25674 -> 0.256748
  stroke_gen_3_0,synth_cells,48393 -> 48395
  stroke_gen_3_0,wire_length_um,2.73562e+06 -> 2.7358e+06
  stroke_gen_5_0,synth_cells,41749 -> 41751
  stroke_gen_5_0,wire_length_um,2.37986e+06 -> 2.38003e+06
  stroke_gen_4_0,synth_cells,46925 -> 46927
  stroke_gen_4_0,wire_length_um,2.60352e+06 -> 2.60366e+06

From the reports, 2.0.1:

::

  PASS  frozen       13 of 13 items passed
  figures: synth_cells=46687 power_mw=13.18 setup_slack_ns=0.88037 hold_slack_ns=0.070387
  SIGNOFF PASS stroke_gen_2_0: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS stroke_gen_2_0: 31 passed; not applicable: rebuilt, levels, faults
  CHECK spare_cells PASS 149 groups, 2 used spares in 1 group (within 150 um: a21oi_1
    reaches every cell; inv_1 misses 8 cells, worst 160.7 um), 2531 others as released,
    worst distance to a whole group 171.6 um (reported), 0 misses

The mend changed the masks Via1 to Via4 and Metal2 to Metal5 in every
release (``make v2-mend-compare`` and the others), and no clock net. Of
the views, the LEF and the four hand-off SDCs are byte for byte those of
the release before (2.0.1 against a build of 2.0 at 7543bd2, 3.0.2 against
the digests of run 025, 5.0 against those of run 032, 4.0.1 against a
build of 4.0 at 7543bd2); the GDS, both netlists, the Liberty models and
the SPEF differ. ``runs/034-release-*-views.sha256`` hold the digests of
the new views. The picture is the final layout of 2.0.1 (``make
v2-picture``).

Equivalence of the mended layouts (``make v2-equiv-mend`` and the others):
the synthesis of the mended RTL against it, 1,302 to 1,323 compare points
in 14 to 18 s, then the routed netlist against that synthesis, 21,654 to
22,779 points in under 2.2 s, all passing. With the mend's a21oi made an
o21ai, each case failed at ``u_reg_port.request_released`` with the
changed spare as the suspect.

``.ci/run`` ran in a fresh clone of 39496d8 (the flow of 84df50e with the
reroute count's fix) with an empty HOME: 56 passed, 0 failed, in 2,662 s,
beside the sign-off runs.

Not run
-------

- No clean clone of 84df50e was run; the working tree had an empty cache.
- The 1.x flows, which judge layouts made before the mend, were not run.
  No 1.x layout carries the mend.
- The register port reset test runs on the RTL; the mended netlists were
  not simulated with it. Sign-off's gatesim ran the bench on them.
