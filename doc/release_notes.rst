Stroke generator release notes
==============================

Each release of the block is named by the commit that its clean sign-off
run was built from.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 18 14 30

   * - Release
     - Tag
     - Commit built from
     - Record commit
     - Runs
     - Verdict (clean run, release run)
   * - 1.0
     - v1.0
     - 0b27fc0
     - 7524233
     - 001 to 010
     - SIGNOFF PASS, release run PASS (run 010)
   * - 1.1
     - v1.1
     - df49769
     - ec29ba1
     - 011, 012
     - SIGNOFF PASS, release run PASS (run 012)
   * - 1.2
     - v1.2
     - aa1133e
     - e3d8447
     - 013 to 015
     - SIGNOFF PASS, release run PASS (run 015)
   * - 1.3
     - v1.3
     - 3f702b0
     - 6f61e02
     - 016 to 018
     - SIGNOFF PASS, release run PASS (run 018)
   * - 2.0
     - v2.0
     - 3ba2c39
     - f34c25f
     - 019 to 022
     - SIGNOFF PASS, release run PASS (run 022)
   * - 3.0
     - v3.0
     - 7bb4376
     - d824ac0
     - 023 to 025
     - SIGNOFF OPEN, release run FAIL (run 025), not signed off
   * - 3.0.1
     - v3.0.1
     - 2b24e1b
     - e5fd34a
     - 026
     - SIGNOFF PASS, release run PASS (run 026)
   * - 4.0
     - none
     - b953826
     - 1e2a8d4
     - 027, 028
     - SIGNOFF PASS, release run PASS (run 028)
   * - 2.0.1
     - none
     - 84df50e
     - f656d3e
     - 034, 035
     - SIGNOFF PASS, release run PASS (runs 034 and 035)
   * - 3.0.2
     - none
     - 84df50e
     - f656d3e
     - 034, 035
     - SIGNOFF PASS, release run PASS (runs 034 and 035)
   * - 4.0.1
     - none
     - 84df50e
     - f656d3e
     - 034, 035
     - SIGNOFF PASS, release run PASS (runs 034 and 035)
   * - 5.0
     - none
     - 84df50e (layout 4 of run 032, 39ae4ba, with the mend)
     - f656d3e
     - 030 to 035
     - SIGNOFF PASS and release run PASS (runs 034 and 035); one own check
       missed and the equivalence case without an answer, OPEN in the summary

The commit built from is the one that a clean clone ran
``make -j3 signoff SIGNOFF_FLAGS=--record`` from (plain ``make signoff``
for 1.0). Run 034 ran it in a working tree at 84df50e with ``build/`` an
empty cache folder. Run 035, a clean clone of c9e64fe with an empty
``build/``, built every view of 2.0.1, 3.0.2, 4.0.1 and 5.0 equal to run
034's and ran ``make -j3 signoff`` to its end with exit 0. The
record commit is the one that added the run's record to runs/, and the
last run of each row is the clean sign-off run. The tags are
not in the repository as delivered, so a release is taken by its commit.

Release 1.1 was first run clean from fdbcbfb, and its release run was made
in that clone. Commit df49769 adds the ECO's recorded figures, a three-hour
budget for the ECO's equivalence job and the ECO's cells marked in the
layout picture, and a second clean run was made from it. Where a release run was made after the
recorded figures were committed, its record section names that commit.

Release 3.0 as first tagged is not signed off: run 025 was SIGNOFF OPEN and
its release run SIGNOFF FAIL. Release 3.0.1 is the same layout signed off
with the corrected bench. Releases 2.0.1, 3.0.2 and 4.0.1 are the layouts
of 2.0, 3.0.1 and 4.0 with the register port mended in metal, and they are
the releases to take: 2.0.1 the 115 MHz grade, 3.0.2 the 150 MHz grade and
4.0.1 the 115 MHz derivative with 1024-entry list banks. Releases 1.0 to
1.3, 2.0, 3.0.1 and 4.0 perform a register request twice when the host
holds it through a clk_cfg reset, and are not to be taken.

Releases 1.0 to 1.3 build from their own sources at commit 7543bd2:
release 1.0 from rtl/, 1.1 and 1.3 from the patches in eco/ applied to
copies, 1.2 on the 1.1 layout. rtl/ now holds the mended port, and their
flows stand outside ``make signoff``. Releases 2.0 to 5.0 are laid out
from a copy of rtl2/ whose register port eco/reg_port/released.patch
turns back into the released one, and mended in metal afterwards.
Release 2.0 builds from rtl2/, plain source files with the
intensity limit and host blanking written in, and the testbench and model
of 1.3 verify it as they stand. Release 3.0 builds from rtl3/, which holds
the six modules that it changes, and rtl2/ for the rest, with the same
testbench and model.
Release 4.0 builds from rtl4/, which holds the three modules that the list
depth reaches and the 1024x32 wrapper, and rtl2/ for the rest, with the
1.3 testbench and model patched for the depth (eco/list1024/).
Release 5.0 builds from rtl5/, which holds the four modules that it
changes, and rtl2/ for the rest, with the 1.3 testbench and model as they
stand.

Releases 2.0.1, 3.0.2 and 4.0.1: register port mend
---------------------------------------------------

Releases 2.0.1, 3.0.2 and 4.0.1 are the layouts of 2.0, 3.0.1 and 4.0
with the register port mended in metal. The port no longer takes a
request again after a clk_cfg reset when the host holds it through the
reset (stroke generator interface, Resets). Release 5.0 takes the same
mend (Release 5.0 below). The function, register map, pins, outline,
grid, clock trees, scan chains and every cell's place are those of the
release before, and so are the sign-off figures, but for two synthesized
cells more and a few micrometres of wire.

What changed
~~~~~~~~~~~~

- RTL: request_released clears when the port takes a request and sets
  whenever reg_req is sampled low, also during the port's reset, in rtl/
  and rtl2/ (interface, Resets, and Register port handshake).
- Layout: the inverter and a21oi of the spare group nearest
  request_released form its next value, !accept & (!reg_req |
  request_released), and the released gate of the old next value keeps
  its output open. No cell is added, removed, resized or moved
  (``flow/mend_connect.tcl``, ``make v2-mend`` to ``make v5-mend``).
- Views: the GDS, both netlists, the SPEF and the Liberty models are new.
  The LEF and the hand-off SDCs are byte for byte those of the release
  before, and the Liberty models have its pins and arcs with new numbers.
- Verification: the register port reset test (verification notes, Requests
  held through a port reset), the mended layout proved against the
  mended RTL with a case that must fail, and sign-off's frozen check of
  the released layout.

Sign-off record
~~~~~~~~~~~~~~~

Run 034 built the four releases as released and mended from commit
84df50e, in a working tree with ``build/`` an empty cache folder, with
``make -j3 signoff SIGNOFF_FLAGS=--record`` (the 4.0 line started by
hand). Each sign-off run gave SIGNOFF PASS with 30 passed, sign-off's
frozen check among them: no cell added, removed, resized or moved against
the released layout, and 7 to 9 nets rerouted against the goal of 40. Each
release run gave SIGNOFF PASS with 31 passed and the record of 20 figures.
The recorded figures are those of the releases before but for two
synthesized cells and up to 180 um of wire. Every own check passed on
2.0.1, 3.0.2 and 4.0.1. The equivalence jobs of the released netlists and
of the mended layouts passed, and their cases failed as they must. The
LEF and SDCs equal those of the releases before, and the 3.0 LEF equals
2.0's. The first two attempts, which laid the releases out again from the
mended RTL, are in the run's record. ``.ci/run`` in a fresh clone of
39496d8 with an empty HOME gave 56 passed, 0 failed.

Run 035 ran plain ``make -j3 signoff`` in a clean clone of c9e64fe, whose
make runs every step whatever failed before it and ends with a summary
against signoff/pending. It took 140 minutes and exited 0: 2.0.1, 3.0.2
and 4.0.1 PASS, 5.0 OPEN on its two pending rows (the tree insertion and
the equivalence case), and the 3.0 LEF compare and its case as they must.
Every view equals run 034's digests, so the figures above stand. The
clone stood outside the project's folder, so its sign-off runs marked the
lock not applicable, and a lock run of each configuration passed beside
the project.

Release 5.0
-----------

Release 5.0 is the area recovery of 2.0: the 2.0 function, register map,
ports, pins, clocks, modes, resets, scan and SRAMs in less standard-cell
area, on the outline that the 52 % rule gives for its frozen netlist
(1,835.04 x 1,232.28 um, 4.1 % under 2.0's die). Its layout is layout 4
of run 032 with the register port mend of 2.0.1 (run 034), which gave
SIGNOFF PASS and a passing release run: setup +0.733 ns, hold +0.090 ns,
13.156 mW at full load against 2.0's 13.18 mW. It is not yet a release to
take: the own clock tree check misses its slow-corner insertion target
(2.311 ns against 2.20 ns). Its synthesized area is 7.0 % under 2.0's,
against a target of 10 %.

What changed
~~~~~~~~~~~~

- RTL: the arc offsets evaluate one angle a cycle, and an arc of nonzero
  radius takes a start cycle of its own, with the start offsets held behind
  a new gate; an arc of radius 0 goes as one null item. The setup
  multiplier forms one 53 x 41 product and registers 53 bits of it. The
  step engine's difference and shadow step and blank registers have no
  reset (microarchitecture notes, Release 5.0).
- Function: a run of 80 or more arcs of nonzero radius whose chords all
  drop, after a short vector, makes the step engine run dry and sets the
  underrun bit, where 2.0 draws it (specification, Release 5.0, Arc start).
  The times that the specification leaves free move with the arcs.
- Floorplan: the outline by the rule at RTL freeze, the 2.0 pins scaled
  along their edges, the 2.0 tree with the unit gates at their loads'
  centre and leaf clusters of up to 150 um (flow/cts_v5.tcl), the capture
  registers left as in 2.0, and global routing that must end with no edge
  over capacity, at a Metal2 reduction of 0.50.
- Verification: the display stream compare against 2.0, unit tests of the
  two changed arithmetic units, arc lists, cuts in an arc's first cycles,
  the latency and setup reset tests, each with a failing case (verification
  notes, Release 5.0).

Sign-off record
~~~~~~~~~~~~~~~

Run 030 measured the area map of 2.0 and the candidates, and run 031 the
RTL freeze after three attempts. Run 032 laid out the frozen netlist and
signed off two layouts with ``make v5-signoff SIGNOFF_FLAGS=--record``.
Layout 3 (a836bbf) was SIGNOFF FAIL on the power and cell area goals.
Layout 4 (39ae4ba, recorded in 5d07f0e) gave SIGNOFF PASS with 29 passed,
its release run SIGNOFF PASS with 30 passed (record 20 of 20), and 12 of
its 13 own checks passed, the clock tree's slow-corner insertion
failing. The 4.0 views built again with the changed floorplan,
placement and route scripts of this work equalled run 028's (15 of 15).
A clean clone of 1b53bef built 5.0 again (run 033): SIGNOFF PASS and a
passing release run (record 20 of 20), runs/signoff.csv unchanged, the 15
views equal to run 032's, the same own check results, and the equivalence
jobs passed with their case giving no answer. ``.ci/run`` in fresh clones of
a836bbf and 1b53bef with an empty HOME gave 54 passed, 0 failed each. A
clean ``make -j3 signoff`` of all releases with 5.0 has not been run.
Run 034 mended layout 4 in metal and signed it off again (Releases 2.0.1,
3.0.2 and 4.0.1 above).

Release 4.0
-----------

Release 4.0 is the derivative of 2.0 with list banks of 1024 entries, for
frames whose lists do not fit 512. It runs at 115 MHz with the ports,
clocks, port budgets, handshake, font SRAMs and scan of 2.0, four
RM_IHPSG13_1P_1024x32_c2_bm_bist list SRAMs and an outline computed from
its own frozen netlist by the 52 % rule (2,056.80 x 1,383.48 um). It meets
every timing target (setup +0.410 ns, hold +0.087 ns) and draws 14.54 mW
at full load against its goal of 15.0 mW. These are the figures of run
027, which run 028 repeated from a clean clone.

What changed
~~~~~~~~~~~~

- RTL: ``LIST_DEPTH`` (1024) on config_regs, list_fetch and the new list
  SRAM wrapper. The fill bank is decoded over regions 2 and 3, both
  regions are refused while a commit is pending, the host address to the
  fetcher has 11 bits, the list ends after entry 1023, and PARAMS bits
  19:16 read 1 (microarchitecture notes, Release 4.0).
- Interface: region 3 is the upper half of the fill bank, at the fill
  bank's handshake timing. Every 4.0 list must end with END (stroke
  generator interface and specification, Release 4.0).
- Floorplan: the outline by the 52 % rule at RTL freeze, the south row of
  four 1024x32 SRAMs, the font column over a 41.54 um channel, the 2.0
  pins scaled along their edges, and the row's Metal5 stripes derived
  again from the 1024x32's supply bands. The floorplan, grid and
  placement scripts take each SRAM master by query.
- Clock tree: sg13g2_buf_16 above the leaf clusters, and the trees evened
  out after building (floorplan notes, Release 4.0 as built).
- Route: loads beyond the fanout limit of 8 move behind a buffer before
  detailed routing.
- Testbench and model: eco/list1024/ patches the 1.3 copies for the depth
  and adds six tests, each seen to fail on the 2.0 RTL, and the reset runs
  on the new addresses (verification notes, Release 4.0).
- The scripts outside the layout stages (own checks, GDS merge, pictures,
  path and power reports) read every SRAM master from SRAM_MASTERS, with
  the 512x32 alone by default, and the 3.0.1 views still equal run 025's.

Sign-off record
~~~~~~~~~~~~~~~

Release 4.0 was laid out and signed off first from the working tree (run
027): the layout of the flow of commit a593e0b gave SIGNOFF PASS, and its
figures were recorded in 1039af2. From a clean clone of b953826 beside the
locked limits, with ``build/`` an empty cache folder,
``make -j3 signoff SIGNOFF_FLAGS=--record`` took 155 minutes and ended
with exit status 0 (run 028, recorded in 1e2a8d4). It gave SIGNOFF PASS
for release 1.0 (29 passed), 1.1 (30), 1.2 (30), 1.3 (30), 2.0 (29), 3.0.1
(29) and 4.0 (29). Every own check passed on the seven layouts (85), every
equivalence job passed with its changed-gate case failing, the 3.0 LEF
equalled 2.0's, and the 3.0.1 views equalled run 025's. The record left
runs/signoff.csv unchanged, so the 4.0 figures of run 027 were built again
exactly, and the 15 views of 4.0 equalled run 027's. The 3.0.1 and 4.0
release runs (``signoff run signoff/stroke_gen_4_0.toml --release`` for
4.0) gave SIGNOFF PASS with 30 passed, the record of 20 figures among
them. ``.ci/run`` in a fresh clone of 0966069 with an empty HOME gave 46
passed, 0 failed.

Release 3.0.1
-------------

Release 3.0.1 is the block's 150 MHz grade and the release to take for it.
It runs clk_core at 6.667 ns on the 2.0 base, with the same function,
register map, pins, pin order and outline, so that the chip can take either
grade in the same place. It is the layout of release 3.0, signed off with
the testbench's blank tracker corrected.

It meets every timing target at 150 MHz (setup +0.257 ns, hold +0.103 ns)
and draws 17.74 mW at full load against the limit of 18.9 mW (118.2 pJ a
step, 3.2 % more than 2.0). It passes every bench run at its own clock,
every own check of 2.0 with the clock targets planned for 6.667 ns, every
equivalence job and the LEF compare against 2.0. These are the figures of
run 026.

What changed
~~~~~~~~~~~~

Release 3.0.1 changes no design file. The RTL, constraints, flow and layout
are those of 3.0, and ``make v3-release-compare`` shows its GDS, LEF,
netlists, Liberty models, SDCs and SPEF equal to those of run 025. What
changed is the testbench and its tests (verification notes, Release
3.0.1):

- Blank tracker: clk_core and clk_cfg edges are taken in time order, so a
  clk_core edge a few picoseconds after a clk_cfg edge no longer counts
  among the edges before it. The handshake table and every check stand.
  Short runs with edges just before, just after and exactly 10 ps after
  (``make blank-edge-order``) pass and give the same log with another
  settle wait, and builds with the write edge or reg_ack one clock late
  fail (``make blank-tracker-cases``).
- Release 3.0 is verified at its own 6.667 ns throughout. The 6.660 ns
  stand-in and its configuration are gone, and tb/pending with them.
- review,blank_list aims its writes from the setup interval in use, so
  every bench run passes at two setup multipliers on 1.3, 2.0 and 3.0
  (``make v2-bench-sm2``, ``make v3-bench-sm2``).
- A setup reset test forces chord setup's registers off their reset values
  and requires a core reset alone to clear them, which catches mutant 94
  by construction (``make v3-setup-reset-test``, and for 2.0).
- A latency test checks the specification's first-chord latency of 2.0
  and 3.0 at one and two multipliers (``make latency-test``).
- ``make -j3 signoff`` now ends with the view compare and the 3.0.1
  release run.

Sign-off record
~~~~~~~~~~~~~~~

Release 3.0.1 is the layout of 3.0 (commit 7bb4376, run 025), signed off
from commit 2b24e1b with the corrected bench. Its record and notes were
committed in e5fd34a (run 026). From a clean clone of 2b24e1b beside the
locked limits, with ``build/`` an empty cache folder,
``make -j3 signoff SIGNOFF_FLAGS=--record`` took 167 minutes and ended with
exit status 0. It gave SIGNOFF PASS for release 1.0 (29 passed), 1.1 (30),
1.2 (30), 1.3 (30), 2.0 (29) and 3.0.1 (29). Every own check passed on the
six layouts (72), every equivalence job passed with its changed-gate case
failing, the 3.0 LEF equalled 2.0's, and all 15 views of 3.0.1 equalled
those of run 025. Its last step,
``signoff run signoff/stroke_gen_3_0.toml --release``, gave SIGNOFF PASS
in 28 minutes (30 passed, the record of 20 figures among them). The record
left runs/signoff.csv unchanged. ``.ci/run`` in a fresh clone of 2b24e1b
with an empty HOME gave 35 passed, 0 failed.

Release 3.0
-----------

Release 3.0 as first tagged is not signed off. Its release run failed on
the bench, gatesim, coverage and mutants, since six bench runs failed at
6.667 ns in the bench's blank tracker, a fault of the bench that 3.0.1
corrects (run 025, design review P1). Take 3.0.1, whose views equal those
of 3.0.

The final layout of release 3.0, the 150 MHz grade, is pictured in run 025
(``make v3-picture``), and release 3.0.1 signs it off unchanged. It has the
SRAMs, pins, outline and grid of 2.0, and the capture registers of each
SRAM stand in a strip along its data pins (blue along the list SRAMs,
orange beside the font SRAMs). The units are coloured as in the 2.0
picture and the spare groups are drawn in black.

What changed
~~~~~~~~~~~~

Release 3.0 is a second grade of the 2.0 base. It runs clk_core at
6.667 ns (150 MHz, 0.200 ns of setup uncertainty), with the function,
register map, pins, pin order, outline, SRAM places and grid of 2.0. Its
timing plan, written before any RTL change, and the review of it are in the
floorplan and microarchitecture notes and the design review (Release 3.0:
150 MHz).

- RTL (rtl3/, beside rtl/ and rtl2/, and the units not named here are
  those of rtl2/): the setup multiplier's stage 2 in four 53 x 11 slices
  with the same latency, the divider at two bits a cycle with its signed
  increments registered after it, intensity in five cycles with the chord
  offered in phase 7, and each SRAM clocked through a gate of its own on
  the free-running clk_core, open only in an access cycle. The chord
  switch is unchanged and closes in one cycle with +0.56 ns. A segment's
  first chord comes 10 cycles later, and the step stream is bit-exact to
  the model as before (specification, Latency).
- Clock tree: the register tree as in 2.0 with a buf_16 trunk, and six
  SRAM branches, each a gate at the clk_core port with a buffer chain to
  A_CLK. Each SRAM is clocked about 1 ns ahead of its registers (0.79 to
  0.97 ns against 1.96 to 2.17 ns at the slow corner; floorplan notes,
  Clock tree of release 3.0).
- Placement: each SRAM's 32 capture registers stand at its data pins.
- Checks: the own clock-tree check judges the SRAM clocks as a branch of
  their own, the LEF is compared with 2.0's (``make v3-lef-compare``), a
  unit test checks the multiplier exactly, and the four-state check runs
  at each release's own period.
- Sources and files: design_3_0.json, flow/v3.mk, flow/place_v3.tcl,
  flow/cts_v3.tcl, constraints/stroke_gen_3_0_*.sdc and
  signoff/stroke_gen_3_0.toml, which includes the locked 150 MHz limits
  and adds a setup goal of +0.10 ns.

Sign-off record
~~~~~~~~~~~~~~~

Release 3.0, not signed off, is the 150 MHz grade built from commit
7bb4376, with its record, picture and notes committed after it in d824ac0
(run 025). From a clean clone of 7bb4376 beside the locked limits, with
``build/`` an empty cache folder, ``make -j3 signoff SIGNOFF_FLAGS=--record``
took 129 minutes. It gave SIGNOFF PASS for release 1.0 (29 passed), 1.1
(30), 1.2 (30), 1.3 (30) and 2.0 (29), and SIGNOFF OPEN for 3.0 (25
passed, with bench, gatesim, coverage and mutants open, each on the pending
list). Every own check passed on the six layouts (72), the port checks of
the 2.0 and 3.0 hand-off SDCs and the 3.0 LEF compare passed, and every
equivalence job passed. It wrote the 3.0 rows of runs/signoff.csv (commit
7e9fb5e) and left those of 1.0 to 2.0 unchanged.

``signoff run signoff/stroke_gen_3_0.toml --release`` in the same clone at
commit 7e9fb5e then gave SIGNOFF FAIL in 24 minutes. It passed 26 checks,
the record among them, and failed bench, gatesim, coverage and mutants,
since the release bars take no pending list. They failed on the six bench
runs alone.

The timing plan, its review and the first sign-off runs are runs 023 and
024, the floorplan and microarchitecture notes and the design review
(Release 3.0: 150 MHz). The 3.0 views come from ``make v3-views``, and the
integration notes (Release 3.0) say what the chip sees differently.

Release 2.0
-----------

Release 2.0 is the 115 MHz grade, a new layout of the base with the
function, ports, pins and register map of release 1.3 and 59 % less power
at full load: 13.18 mW against 31.95 mW at the typical corner. Banks that
load rarely now stand behind clock gates of their own, the limit compare
runs beside the dwell multiplier, the clock tree has wider clusters and a
tighter skew bound, the scan chains are balanced again and the spares are
placed with the cells. Nothing of releases 1.0 to 2.0 is pending.

What changed
~~~~~~~~~~~~

- Power: bank gates below the unit gates for every bank that was clocked
  in each cycle of a list but loads rarely (the queues, stages and chord
  registers of list_fetch, transform, intensity and the step engine, and
  the SRAM request registers), and one gate for the setup multiplier's
  pipeline, open from a chord's first issue to its last result. At full
  load 605 flops take a clock edge in most cycles, against 3,770 in 1.3.
  Registers fell from 18.9 to 7.1 mW and the clock network from 10.6 to
  4.3 mW (run 021).
- Timing: the product of the live limit and dwell is a register of its
  own, so the 12-bit limit compare runs beside the dwell multiplier. That
  path has +1.748 ns where 1.3 had +0.561 ns.
- Clock tree: clusters within 60 um and a skew bound of 0.15 ns (2,141
  cells against 2,815), with the targets of 1.0 (run 020).
- Scan and spares: the chains are stitched anew and balanced. 149 spare
  groups go in at placement, before the tree and routing, with a planned
  reach of 120 um and groups at the register decode and the intensity
  output (floorplan notes, Spares of release 2.0).
- Pins: placed exactly where 1.0 to 1.3 have them, from a file written
  from the 1.0 layout. The LEF keeps its size, pins, shapes and
  obstructions.
- Hand-off: the SDCs restate the port delays against the late and early
  clock arrivals and are never looser than the block's constraints
  (``make views-ports``). The Liberty models still leave out the reset
  bounds (integration notes).
- Sources: rtl2/ beside rtl/, design_2_0.json, flow/v2.mk,
  flow/place_v2.tcl, flow/cts_v2.tcl and signoff/stroke_gen_2_0.toml.

Sign-off record
~~~~~~~~~~~~~~~

Release 2.0 is the new base built from commit 3ba2c39, with its record,
picture and notes committed after it in f34c25f (run 022). From a clean
clone of 3ba2c39 beside the locked limits, with ``build/`` an empty cache
folder, ``make -j3 signoff SIGNOFF_FLAGS=--record`` took 94 minutes. It
gave SIGNOFF PASS for release 1.0 (29 passed), 1.1 (30), 1.2 (30), 1.3
(30) and 2.0 (29), with every own check passing on the five layouts (59),
the port check of the 2.0 hand-off SDCs passing, and the equivalence jobs
of 1.1, 1.2, 1.3 and 2.0 passing. It wrote the 2.0 rows of
runs/signoff.csv and left those of 1.0 to 1.3 unchanged.
``signoff run signoff/stroke_gen_2_0.toml --release`` in the same clone at
commit b510ae8, which adds only those rows and documents, then gave
SIGNOFF PASS (30 passed, the lock and the record among them) in 12
minutes.

The power plan, the first layouts and the review are runs 019 to 021, the
floorplan notes (Power recovery) and the design review (Release 2.0). The
2.0 views come from ``make v2-views``.

Release 1.3
-----------

What changed
~~~~~~~~~~~~

- Function: BLANK, CONTROL bit 1, darkens every step from the first one
  registered after the write edge (the 4th clk_core edge of the
  handshake). Every CONTROL write loads it, commits included, and it reads
  back in bit 1 (specification and interface, Host blanking). With BLANK
  at 0 the step stream is that of 1.1 bit for bit. The handshake table now
  splits the register write (4th clk_core edge) from the acknowledge level
  (5th), which the documents had given as one step.
- Sources: three patches in eco/blank/ on the 1.1 sources (RTL, model,
  testbench), which make applies to a copy under build/blank/.
- Layout: a metal-only change on the 1.2 database (flow/blank.mk,
  flow/blank_*.tcl). Ten spares of groups 40 and 43 are used (a nor2,
  nand2, mux2, and2, scan flop, buf_4, a21oi and inverter, and two nor2),
  44 pins moved and 27 nets laid anew. The BLANK register is on an ungated
  clk_core leaf and in scan chain 3 (989 flops). Masks: Via1 to Via4 and
  Metal2 to Metal5 (integration notes, Release 1.3).
- Checks: the rerouted nets' report takes clock nets by connectivity and
  USE CLOCK, the spare check reports used spares apart with the reach of
  the rest, and a layer-by-layer GDS comparison gives the mask cost.

Sign-off record
~~~~~~~~~~~~~~~

Release 1.3 is the host blanking change built from commit 3f702b0, with
its record, picture and notes committed after it in 6f61e02 (run 018).
From a clean clone of 3f702b0 with ``build/`` an empty cache folder,
``make -j3 signoff SIGNOFF_FLAGS=--record`` took 84 minutes. It gave
SIGNOFF PASS for release 1.0 (28 passed), 1.1 (29), 1.2 (29) and 1.3 (29),
with every own check passing on the four layouts (46) and the equivalence
jobs of 1.1, 1.2 and 1.3 passing. The clone stood where no locked limits
lie beside it, so its lock check had nothing to compare.
``signoff run signoff/stroke_gen_blank.toml --release``, from a clone of
the same commit beside the locked limits, then gave SIGNOFF PASS (31
passed, the lock and the record among them) in 18 minutes. The plan of the
change, its review and the first layout are runs 016 and 017 and the
integration notes (Release 1.3). The 1.3 views come from
``make blank-views``.

Figures
~~~~~~~

The figures of release 1.3 against the targets come from run 018 (commit
3f702b0). Those of 1.0 to 1.2 are in runs 010, 012 and 015, and every
release's recorded figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target (requirements)
     - Required
     - Release 1.3 (run 018, 3f702b0)
   * - clk_core at the slow corner (1.08 V, 125 C)
     - 8.70 ns, 3 % setup uncertainty
     - +0.561 ns (through the limit into the dwell term)
   * - clk_cfg, register port
     - 20 ns, 3 %
     - met
   * - Shift mode, both clocks
     - 25 MHz
     - setup +7.264 ns, hold +0.100 ns
   * - Hold, slow and fast corners
     - 50 ps uncertainty
     - +0.232 ns slow, +0.081 ns fast
   * - Port budgets
     - 10 ns register port, 3.9 ns frame_sync, 3.5 ns display
     - met, port skew 0.074 ns
   * - Throughput
     - one step per cycle
     - 1000 steps per 1000 cycles, every step checked
   * - Accumulated error, 256-step chord
     - under 0.5 LSB (the specification holds 0.15 LSB)
     - at most 0.082 LSB (model self-test)
   * - Output alignment
     - X, Y, intensity in one cycle
     - one flop stage, asserted in the bench
   * - Outline
     - about 1.5:1, 52 % at start
     - core 1,853.76 x 1,236.06 um (1.500:1), 52.1 % at start, 61.8 %
       final
   * - Layers
     - signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2
     - signals on Metal2-5, no TopMetal2 shape
   * - Static IR drop
     - 3 % per rail
     - 0.073 % VDD, 0.045 % VSS
   * - Power at full load
     - no goal before 2.0 (at most 16.0 mW from 2.0 on)
     - 31.95 mW
   * - Idle power
     - at most 15 % of full load
     - 2.6 % typical, 2.7 % slow
   * - Clock gating
     - at least 90 % of flops gated
     - 99.3 % (6,873 of 6,920)
   * - Size
     - about 31,000 cells (estimate)
     - 47,156
   * - DRC, LVS
     - clean, no waiver
     - 0 markers, LVS clean
   * - Coverage, mutants
     - 90 % lines and branches, 85 % and 70 %
     - 99.6 % lines, 99.3 % branches, mutants 100 % (all) and 95 %
       (control logic)
   * - Clock tree (floorplan notes)
     - clk_core skew 0.30 ns slow, 0.12 ns fast, insertion 2.20 ns slow
     - skew 0.251 and 0.096 ns, at most 2.066 ns, 2,815 cells
   * - Scan
     - balanced chains (from 2.0)
     - 87, 972 to 989
   * - Spare cells
     - a whole group within 150 um of every cell (from 2.0)
     - 110 groups after routing, worst 149.6 um before 1.3 used ten spares

Release 1.2
-----------

What changed
~~~~~~~~~~~~

- Layout: 110 spare groups, each of 17 spares (inverters and buffers of
  two drives, a delay cell, nand2, nor2, and2, a21oi, o21ai, mux2, xor2,
  xnor2 and two scan flops with reset) and a low and a high tie, 2,090
  cells and 32,931 um2 in the sites of the 1.1 fill (floorplan notes,
  Spare cells, and flow/spares.mk). No released cell moved. 422 released
  nets and no clock net were rerouted where a spare's pins needed their
  tracks (runs 013 and 015).
- Views: the LEF and the SDCs are those of 1.1, the Liberty models keep
  their arcs, and the integration notes list the groups and what a
  metal-only change may touch (integration notes, Release 1.2).
- Checks: an own spare check on the final layout. The equivalence job
  proves the 1.1 and 1.2 netlists in under a minute each, in two steps,
  and is back in make signoff.

Sign-off record
~~~~~~~~~~~~~~~

Release 1.2 is the spare layout built from commit aa1133e, with its
record, picture and notes committed after it in e3d8447 (run 015). From a
clean clone of aa1133e with ``build/`` an empty cache folder,
``make -j3 signoff SIGNOFF_FLAGS=--record`` took 36 minutes. It gave
SIGNOFF PASS for release 1.0 (29 passed), 1.1 (30) and 1.2 (30), with
every own check passing on the three layouts and the equivalence jobs of
1.1 and 1.2 passing (about 17 s each).
``signoff run signoff/stroke_gen_spares.toml --release`` then gave SIGNOFF
PASS (31 passed, the record among them) in 15 minutes. The 1.2 views come
from ``make spares-views``, and the integration notes (Release 1.2) list
the spare groups and the rules of a metal-only change. An earlier release
run of the same plan without the clock-wire keep-out (run 014, commit
9b1049c, record 0857813) also passed every bar, but its spares moved 29
clock nets.

Release 1.1
-----------

What changed
~~~~~~~~~~~~

- Function: INTENSITY_LIMIT (0x005, 12 bits, reset 0xFFF, staging set)
  caps every lit and dwell intensity. At 0xFFF the step stream is that of
  release 1.0 bit for bit (specification, Intensity).
- Sources: rtl/, model/, tb/ and the constraints are those of release 1.0.
  The change is three patches in eco/intensity_limit/, which make applies
  to a copy under build/.
- Layout: an all-layer ECO on the 1.0 database (flow/eco.mk and
  flow/eco_*.tcl). 731 cells were added and 457 removed, none moved or
  resized, and 24 flops added to scan chains 3 and 4. Ports, pins,
  outline, grid and SDC are unchanged, and the Liberty models keep their
  arcs with new delays (integration notes, Release 1.1).

Sign-off record
~~~~~~~~~~~~~~~

Release 1.1 is the ECO's layout at commit df49769, with its record in
ec29ba1 (run 012). Later commits change notes and take the equivalence job
out of make signoff, and release 1.2 brings it back. From a clean checkout
of fdbcbfb with ``build/`` an empty cache folder,
``make -j3 signoff SIGNOFF_FLAGS=--record`` took 52 minutes and gave
SIGNOFF PASS for the base (29 passed) and for the ECO (30 passed), with
every own check passing on both layouts. Its ECO equivalence job ran out
of its 30-minute budget beside the two sign-off runs, undecided. The ECO
figures that it recorded are committed in runs/signoff.csv (df49769).
``signoff run signoff/stroke_gen_intensity_limit.toml --release`` then
gave SIGNOFF PASS (31 passed, the record among them).

A second clean checkout, of df49769, ran ``make -j3 signoff`` with the
equivalence job's budget at three hours. It gave SIGNOFF PASS for the base
(30 passed) and the ECO (31 passed), both with the record compared, and
every own check passed on both layouts. The equivalence job had not
decided after 80 minutes, so it stood outside make signoff until its
two-step form of release 1.2. The 1.1 views come from ``make eco-views``.

Release 1.0
-----------

Sign-off record
~~~~~~~~~~~~~~~

Release 1.0 is commit 0b27fc0, with its record in 7524233 (run 010). From
a clean checkout of it, with ``build/`` an empty cache folder,
``make signoff SIGNOFF_FLAGS=--record`` took 34 minutes and gave SIGNOFF
PASS (29 checks passed, 5 not applicable), with every own check passing
and a runs/signoff.csv equal to the committed one.
``signoff run signoff/stroke_gen.toml --release`` then took 16 minutes and
gave SIGNOFF PASS (30 checks passed, the record among them). The kit's
extra DRC rules, which the first run keeps, are left out by the release
bars.

Integration takes the views from ``make views``: GDS, LEF, the final
netlist with and without supply pins, SPEF at the slow, fast and typical
corners, functional and shift Liberty at the slow and fast corners, and
self-contained SDCs for each mode and corner, with the integration notes.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 5e8a227, with SETUP_MULTIPLIERS = 1. The core
outline was derived from that netlist (52 % starting utilization, 1.5:1)
and is fixed in flow/outline.tcl and by the specification's die area
limit: core 1,853.76 x 1,236.06 um (2.291 mm2), die 1,873.92 x 1,258.74 um
(2.359 mm2). Since the freeze the RTL changed only where the strict
equivalence job found open values (the segment queue read and five else-if
chains), and the assertions were guarded to start at each unit's reset.

Release 2.0 keeps that outline. Its sources, rtl2/, start from the 1.3
function, and each change from it has its reason from the 1.3 power report
or the review (microarchitecture notes, Release 2.0). Release 3.0 keeps
the outline too. Its sources are rtl3/ for the six units that it changes
and rtl2/ for the rest, and each change has its reason from the timing
plan's readings (microarchitecture notes, Release 3.0: 150 MHz).

Open items
----------

Releases 2.0.1, 3.0.2 and 4.0.1 have nothing open against a target, and
no bench item is pending. Release 5.0 is open. Releases 1.0 to 1.3, 2.0,
3.0.1 and 4.0 are withdrawn: they perform a register request twice when
the host holds it through a clk_cfg reset. The weaknesses below are known
and listed.

Releases 2.0.1, 3.0.2 and 4.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The mend uses the inverter and a21oi of one spare group, which is then
  not whole. The spare check reports the reach without judging it: the
  worst distance to a whole group is 171.6 um in 2.0.1, 180.0 um in 3.0.2
  and 182.2 um in 4.0.1 (and 177.7 um in 5.0), against the 150 um of the
  spare rule as released, and the nearest unused a21oi or inverter lies
  more than 150 um from up to 47 cells (4.0.1).
- Sign-off's frozen check does not count the released gate whose output
  the mend leaves open. The stage checks every cell's place, and the
  equivalence jobs cover the function.
- The register port reset test runs on the RTL of every release, not on
  the mended netlists, which are proved equal to the mended RTL. It covers
  a reset of the port alone: a request held through a core reset, or both
  resets, is not tested, and the reset edges stand 2 ns after a clk_cfg
  edge.
- The sign-off runs of run 035 did not compare the lock, since its clone
  stood outside the project's folder. A separate lock run of each
  configuration passed.
- No 1.x layout carries the mend. The 1.x flows and the view compare of
  3.0.1 against run 025 run at 7543bd2 and stand outside ``make signoff``
  and CI.

Release 5.0
~~~~~~~~~~~

- The own clock tree check fails at the slow corner: insertion 2.118 to
  2.311 ns against 2.20 ns, since the leaf clusters of 150 um that brought
  the power under its goal lengthen the leaf stage. The fast corner and
  every timing check of sign-off pass.
- Full-load power is 13.156 mW against the goal of 13.18 mW, 0.2 % in
  hand, and the layouts of run 032 drew 13.16 to 14.37 mW, so the tree and
  repair move with the placement by more than the margin. Idle is 9.0 % of
  full load, against 6.5 % in 2.0.
- The synthesized area is 7.0 % under 2.0's (663,059 um2) against the
  target of 10 %, after three measured attempts (run 031). Flops are half
  the cell area, and most of them hold what the specification names.
- A run of 80 or more arcs whose chords all drop after a short vector
  underruns (40 at two multipliers, 20 at four), where 2.0 does not
  (design review W1). ``make v5-dropped-arcs-miss`` holds it.
- The equivalence case of 5.0 gives no answer, so no changed 5.0 netlist
  has been seen to fail the 5.0 equivalence jobs with a difference. This
  and the tree insertion above are the two rows of signoff/pending.
- ``make v5-area`` fails, as the target is missed.
- In ``make signoff`` the two misses above stand in signoff/pending, so
  the summary gives 5.0 OPEN (run 035).
- K1, K3, P6 and U5 stand as listed for 4.0, and N3 and Q3 where their
  units do not change.

Release 4.0
~~~~~~~~~~~

- Sign-off's DRC notes that it does not check metal density, in 4.0 as in
  every release, and the block has no metal fill of its own. The chip's
  fill and density check must cover the block.
- Hold into the list SRAMs is +0.087 ns at the fast corner with extracted
  wires, less than the repair's margin of 0.1 ns on estimated wires.
- The clock tree stage's buffers were chosen by trials at the tree stage
  against the 2.20 ns target (floorplan notes, Release 4.0 as built). The
  targets hold with 0.205 ns of insertion and 0.081 ns of skew in hand at
  the slow corner.
- The full-load power of 14.54 mW leaves 3 % of the 15.0 mW goal, and it
  rests on the workload run alone, whose arcs are few (review N3 of 2.0).
- No run draws a 1024-entry list that lasts longer than a frame (design
  review, Release 4.0: long lists, T10).
- The bench cannot tell fill bank reads that take 8 clk_cfg edges from
  those that take 9, since both fit the handshake.
- That the fetch address stands above entry 511 when the core reset cuts
  a list rests on one probe. No check in the bench holds it there.
- A hand mutant with the fetcher reading on past entry 1023 survives: it
  makes 8 reads that are flushed, and nothing changes at the ports. Mutant
  98 (the setup interval reload) survives as in 2.0, and 90 was set aside
  by sign-off's rule.
- The bench at two multipliers runs on the RTL only, from unknown values
  and not from a random start.
- The block has 46,925 synthesized cells in 4.0 against the estimate of
  about 31,000.
- K1 and K3 stand for the next metal-only change, N3 (the arc credit wait)
  and P6 (idle power of the 150 MHz grade) stay listed, and the setup reset
  test still lists its registers by hand (Q3 of 3.0.1).

Release 3.0.1
~~~~~~~~~~~~~

- Mutant 94 of the 3.0 draw (the setup unit's clock gate closed in reset)
  survives the bench, since no bench run reaches a core reset with run low
  and the unit's registers away from their reset values. The setup reset
  test catches it. Mutants 90 (the macro's read enable in write cycles,
  which no register sees) and 98 (the setup interval reload) survive.
  Mutant 15 (a multiplier product bit) survives the bench and is caught by
  the multiplier's unit test (verification notes, Release 3.0).
- The bench simulates ``+period_ns=6.667`` at 6.668 ns (its half period
  rounded to 1 ps), so the bench, power and idle figures of 3.0.1 are from
  149.98 MHz (verification notes, Release 3.0.1).
- The tracker's edge-order runs reach clk_core edges close to clk_cfg
  edges only where a period and seed give that offset. No run sweeps every
  offset against every step of a transfer.
- The worst setup path of 3.0, +0.257 ns, is the host's read-back of a
  list SRAM word from its capture register. The SRAM reads themselves have
  +0.29 to +0.32 ns. A metal-only change near an SRAM must time them again
  (integration notes, Release 3.0).
- The SRAM clock branches are built by the tree script after the tree, so
  a later change of the tree stage must keep them (floorplan notes, Clock
  tree as built).
- Idle power of 3.0 is 7.5 % of full load against 6.5 % in 2.0, because
  the buf_16 trunk and the six SRAM gates on the port net are clocked in
  every cycle (design review P6). It is within the 15 % target.
- Release 3.0 has 48,393 synthesized cells (46,685 in 2.0) against the
  estimate of about 31,000.
- M7 (the arc credit wait) stands for 3.0 as for 2.0, and K1 and K3 for
  the next metal-only change.

Release 2.0
~~~~~~~~~~~

- Release 2.0 passes the 1.3 testbench, whose runs have few arcs. While an
  arc entry waits for a credit, its decode gate and the font and list
  request gates stay open (about 290 flops, 1.3 mW for the wait), and the
  power figure rests on the workload run alone (design review, M7).
- The 2.0 spares keep 30 um of reach margin against movement, not against
  use. A change that takes a group's single cells leaves the cells around
  it to the next group, up to 191 um away (floorplan notes, Spares of
  release 2.0).
- The 2.0 clock tree's figures move by tens of picoseconds between
  settings of the tree stage (run 020). The targets hold with 61 ps of
  skew and 58 ps of insertion in hand at the slow corner.
- The hand-off Liberty models leave out the reset inputs' set_max_delay
  bounds, which the model writer cannot carry. The chip must bound the
  reset nets itself or time the block flat (integration notes, Timing
  models). The 2.0 hand-off SDCs' outputs are stricter than the block's
  own constraints by up to 0.245 ns.
- The multiplier's delay line in 2.0 keeps the last chord's values between
  chords, and only an assertion shows that no read sees them.
- The random-start reset runs of 2.0 use the seeds chosen for the 1.0 RTL.
  The setup reset test checks the setup unit's reset by construction.
- Mutant 98 of the 2.0 draw (99 of 1.0's, the setup interval reload)
  survives: the step engine times each chord itself, so only the cycle at
  which list_error is set and a font access's wait change, which the
  specification leaves free (verification notes).
- The sign-off rtl check alone rests 276 compare points of the multiplier
  on random cycles in 2.0 (280 in 1.3). The equivalence job proves them.
- The block has 46,685 cells in 2.0 (47,156 in 1.3) against the estimate
  of about 31,000. The exact 53 x 41 warp arithmetic makes each setup
  multiplier about 10,000 cells, and the sine tables with the arc products
  take 10,800. SETUP_MULTIPLIERS = 1 is the smallest setting (first full
  synthesis record).

Releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~

These weaknesses stand for releases 1.0 to 1.3, which are built and signed
off as before:

- The release 1.1 change moved the worst setup path from an SRAM read
  (+0.955 ns) to the limit compare ahead of the dwell product
  (+0.567 ns). Synthesis builds the 12-bit compare as a ripple of eight
  stages, whatever form the RTL gives it (run 011).
- The ECO's [frozen] clock_tree check excepts, besides the added sinks,
  the three buffers of the new clock gate's branch, since one gate cannot
  drive its twelve flops within the fanout limit of eight.
- The 24 new flops of 1.1 lengthen scan chains 3 and 4 to 988 and 981
  flops, against 972 and 973 on the other core chains, and the BLANK
  register of 1.3 lengthens chain 3 to 989.
- The ECO's cones are found by simulated values, which is evidence only.
  The sign-off equiv check proves the ECO's final netlist equal to the
  synthesized patched RTL, and the equivalence job proves that synthesis
  against the patched RTL and the routed netlist against that synthesis
  register by register (design tools notes). The sign-off rtl check alone
  still rests 281 compare points on random cycles (280 in 1.3).
- The spare stage reroutes 422 released signal nets, each where a spare's
  pins needed its track. Spares stay off the sites under Metal2 clock
  wires, so no clock net is rerouted (run 015).
- The frozen check counts the 220 spare flops as clock-tree changes,
  although no clock reaches them, so the spare pattern of its except list
  covers them under clock_tree too. No released cell, sink or connection
  is excepted.
- Release 1.3 is the first metal-only change on the spares. The rules as
  they held in it, with their corrections, are in the integration notes.
  The 219 unused spare flops stay off the scan chains.
- Every CONTROL write loads BLANK, commits included, so host software must
  write bit 1 with the blanking it wants in every CONTROL write. Software
  written for 1.2 or earlier commits with 0x1 and so never blanks, and
  lights a beam that another task has blanked (interface, Host blanking,
  and design review J2). The change request defines the bit so.
- The intensity register's enable paths lost 1.07 ns of setup slack in 1.3
  (+2.474 ns left), where the plan expected 0.35 ns, since bits 1 to 3 and
  8 pass the new nor2 and two released gates in turn.
- The [frozen] check of 1.3 names the cells whose pins changed, so its
  except list names the ten spares and eleven released cells. The tie nets
  and released nets appear in its reason only.
- The reach of the spare groups is 149.6 um at worst against 150, with
  0.4 um to spare, since the clock-wire keep-out pushes some flops away
  from their points. The first grid row's groups land 90 to 130 um from
  their points, beside the south SRAM row. After 1.3, six of the eight
  kinds it used no longer reach every cell within 150 um (inv_1 at
  201.8 um, 456 cells beyond), while nand2 and the scan flop still do.
- The survivors of two extra mutant draws on the patched RTL lie outside
  the change and have no better tests (verification notes).
- The 1.3 bench places the first CONTROL write after a reset in a window
  of up to three edges, since the interface gives no edge count for it.
  The list start is not seen at the ports, a CONTROL write cut by a core
  reset is checked by its read-back, and the default mutant draw puts no
  mutant in the lines of the change, so nine were made by hand
  (verification notes, Release 1.3).
- The block has 47,021 cells (47,154 in release 1.1) against the estimate
  of about 31,000. The exact 53 x 41 warp arithmetic makes each setup
  multiplier about 10,000 cells, and the sine tables with the arc products
  take 10,800. The chosen SETUP_MULTIPLIERS of 1 is the smallest setting
  (first full synthesis record).
- The clock tree is built from cells of drive 4 and up. Its skew came out
  at 0.23 to 0.25 ns, where trees with drive-2 leaves gave anywhere from
  0.21 to 0.30 ns (run 008), at about 2.8 mW more clock power than the
  first layout's tree.
- Mutant 99 of the default draw (the setup interval reload 79 made 77)
  survives: the step engine times each chord itself, so only the cycle at
  which list_error is set and a font access's wait change, which the
  specification leaves free (verification notes).
- The random-start reset runs catch the mutant that closes the setup gate
  during reset only from some start values. Their seeds were chosen for
  the present RTL and may need choosing again after an RTL change.
- The hand-off Liberty models leave out the block's set_max_delay bounds,
  and the hand-off SDCs are 0.02 to 0.11 ns looser at the ports than the
  block's own constraints (integration notes).

Make targets
------------

Every target below rebuilds from the committed files. The README lists the
few that build and sign off the grades to take.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make ci``
     - The test command: the model self-test, lock, design, bench, coverage
       and mutants of 1.0, 2.0, 3.0, 4.0 and 5.0, the patched model self-tests and benches of
       1.1 and 1.3, the 4.0 model self-test and its cases, the release
       tests of 3.0, 4.0 and 5.0 (unit tests, setup reset, latency, the
       tracker's edge-order runs, the register port reset test) with their
       cases, the benches at two multipliers, synthesis and placement with
       the equivalence jobs and their cases, the early sign-off runs, the
       floorplan checks, the own checks' bad inputs, the error-bound cases
       and the sign-off summary's cases.
   * - ``make synth``
     - Synthesis at the slow corner into build/synth/.
   * - ``make bench``, ``make bench-sm2``
     - Every testbench run in the simulator, at SETUP_MULTIPLIERS 1 and 2.
   * - ``make layout``
     - Floorplan, scan, power grid, placement, clock tree, routing, fill
       and GDS into build/layout/.
   * - ``make views``
     - Hand-off views into build/views/: GDS, LEF, netlists, functional
       and shift Liberty at the slow and fast corners, SPEF, self-contained
       SDC per mode and corner.
   * - ``make -j3 signoff``
     - Releases 2.0.1, 3.0.2, 4.0.1 and 5.0 from a clean checkout, three
       side by side: each release's sign-off run, own checks, port check,
       known paths and power report, its equivalence jobs (released
       netlists, mended layout) with their cases, and its release run; then
       the 3.0 LEF against 2.0's. Every step runs whatever failed before it
       and keeps its output and exit status in build/vN/signoff_steps/.
       The summary gives each release PASS, OPEN (only steps that
       signoff/pending names, with the figure that they printed) or FAIL,
       and the make fails on a FAIL. Plain ``make signoff`` runs the
       releases one after another.
   * - ``make signoff-summary-cases``
     - The summary on made-up step folders: a pending miss must give OPEN,
       and a miss with no row, a row whose step passed, a changed figure, a
       step that did not run, a failure outside the recorded steps and a
       row for no release must each fail.
   * - ``make v4-layout``, ``make v4-views``
     - Release 4.0: synthesis of rtl4/ and rtl2/, the layout stages with
       the 4.0 floorplan, grid, placement, tree and route scripts, and the
       hand-off views, in build/v4/.
   * - ``make v4-signoff``, ``make v4-release-run``
     - The 4.0 sign-off run with its own checks, port check, known paths
       and power report, and its release run.
   * - ``make v4-equiv``, ``make v4-equiv-case``
     - The 4.0 equivalence jobs, and the case with one gate changed.
   * - ``make list1024-model-test``, ``make list1024-cases``
     - The 4.0 model self-test, and each new test on the 2.0 RTL, which
       must fail with its own message.
   * - ``make v4-bench-sm2``, ``make latency-test-v4``,
       ``make v4-setup-reset-test``
     - The 4.0 bench at two multipliers, the first-chord latency test and
       the setup reset test with its case.
   * - ``make v5-layout``, ``make v5-views``, ``make v5-signoff``
     - Release 5.0: synthesis of rtl5/ and rtl2/, the layout stages with
       the 4.0 floorplan, grid, placement and route scripts and the 5.0
       tree script, the hand-off views and the sign-off run, in build/v5/.
   * - ``make v2-unit-map``, ``make v5-unit-map``, ``make v5-area``
     - The cell map by unit with module borders kept, and the 5.0
       synthesized area against 2.0's (which fails, as listed).
   * - ``make v5-tests``, ``make v5-test-cases``
     - The 5.0 tests beside the bench and their failing cases.
   * - ``make eco-layout``, ``make eco-views``
     - Release 1.1: the ECO's patched copy, synthesis, cones and stages on
       the base's final database, and its hand-off views, in
       build/eco/intensity_limit/.
   * - ``make eco-equiv``
     - The equivalence job on the ECO's routed netlist against the patched
       RTL.
   * - ``make spares-layout``, ``make spares-views``
     - Release 1.2: the spare plan and stages on the 1.1 final database,
       and its hand-off views, in build/spares/.
   * - ``make spares-equiv``, ``make spares-equiv-case``
     - The equivalence job on the 1.2 netlist, and on that netlist with one
       gate changed, which must fail.
   * - ``make spares-nearest AT="X Y"``
     - The nearest spares of each kind to a point (um) or a cell, for a
       later metal-only change.
   * - ``make blank-layout``, ``make blank-views``
     - Release 1.3: the patched copy, its synthesis, the metal-only stages
       on the 1.2 final database (flow/blank_edits.tcl holds every moved
       pin), and its hand-off views, in build/blank/.
   * - ``make blank-equiv``, ``make blank-equiv-case``
     - The equivalence job on the 1.3 netlist, and on that netlist with one
       gate changed, which must fail.
   * - ``make blank-reroutes``, ``make blank-gds-compare``,
       ``make blank-paths``
     - The nets that 1.3 rerouted against 1.2 (failing on an unplanned
       clock net), the mask layers that differ, and the new paths at both
       corners.
   * - ``make v2-layout``, ``make v2-views``, ``make v2-own-checks``
     - Release 2.0: synthesis of rtl2/, the base's stages with the 2.0
       placement (pins, spares) and tree scripts, the hand-off views and
       the own checks, in build/v2/.
   * - ``make v2-signoff``, ``make v2-equiv``, ``make v2-equiv-case``
     - The 2.0 sign-off run with its own checks, port check, known paths
       and power report. The equivalence job on the synthesized and placed
       2.0 netlists, and on a netlist with one gate changed, which must
       fail.
   * - ``make power-report``, ``make blank-power-report``,
       ``make v2-power-report``, ``make v3-power-report``
     - Power by group, unit, register bank and clock branch of a signed-off
       layout.
   * - ``make v3-layout``, ``make v3-views``, ``make v3-own-checks``
     - Release 3.0: synthesis of rtl3/ and rtl2/ at 6.667 ns, the 2.0
       stages with the 3.0 placement and tree scripts, the hand-off views
       and the own checks, in build/v3/.
   * - ``make v3-signoff``, ``make v3-equiv``, ``make v3-equiv-case``
     - The 3.0 sign-off run with its own checks, port check, known paths
       and power report. The equivalence jobs of 3.0 and their failing
       case.
   * - ``make v3-lef-compare``, ``make v3-lef-compare-case``
     - The 3.0 LEF against 2.0's (size, pins, shapes, obstructions), and a
       2.0 LEF with one pin moved, which must fail.
   * - ``make v3-path-classes``
     - Setup slack by path class at 6.667 ns on the 2.0 and 3.0 sign-off
       databases.
   * - ``make v3-multiplier-test``, ``make v3-setup-reset-test``,
       ``make v2-setup-reset-test``
     - The unit test of the 3.0 multiplier. The setup unit's registers
       through a core reset at idle.
   * - ``make latency-test``
     - The first-chord latency of 2.0 and 3.0 at one and two setup
       multipliers.
   * - ``make blank-edge-order``, ``make blank-tracker-cases``
     - The blank tracker with clk_core edges close to clk_cfg edges and
       with another settle wait. Its builds that must fail.
   * - ``make v2-bench-sm2``, ``make v3-bench-sm2``
     - The 2.0 and 3.0 bench runs at two setup multipliers.
   * - ``make v3-release-compare``, ``make v3-release-compare-case``,
       ``make v3-release-run``
     - The 3.0 views against the digests of run 025's (runs/), a GDS with
       a point moved, which must fail, and the 3.0.1 release run.
   * - ``make layout-picture-final``, ``make eco-picture``,
       ``make spares-picture``, ``make blank-picture``, ``make v2-picture``,
       ``make v3-picture``
     - The final layout pictures of the six releases.
