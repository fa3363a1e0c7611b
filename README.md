# Stroke generator (stroke_gen)

The stroke generator is the stroke symbol generator of a head-up display
processor. It reads a display list of vectors, arcs and font characters from
a pair of list SRAMs, warps every stroke through a bivariate cubic, and
drives the deflection DAC formatter with one 16-bit X and Y step, a 12-bit
intensity and a valid bit per 115 MHz clock, or per 150 MHz clock in the
faster grade, release 3.0.1. The host fills the other list
bank, the font and the warp coefficients through a 32-bit request and
acknowledge register port on its own 50 MHz clock. It is one flat hard
macro on IHP SG13G2 with six 512x32 SRAMs.

![Final layout of release 3.0, run 025](runs/025-release-3.0-layout.png)

The picture is the final layout of release 3.0, the 150 MHz grade (run
025), which release 3.0.1 signs off unchanged: the SRAMs, pins, outline
and grid of 2.0, the capture registers of each SRAM in a strip along its
data pins (blue along the list SRAMs, orange beside the font SRAMs), the
units coloured as below and the spare groups in black. The 2.0 layout
follows.

![Final layout of release 2.0, run 022](runs/022-release-2.0-layout.png)

The picture is the final layout of release 2.0 (run 022): the four list
SRAMs (L0 to L3) along the south edge, the two font SRAMs (F0, F1) on the
west edge, the standard cells coloured by unit, the spare groups and their
ties in black, the signal wires as a faint texture and the power grid.
Synthesis flattens the design, so only the registers keep their unit's
name; each gate takes the unit of the named cells nearest to it in the
netlist, and the unit borders are approximate.

## Status

Release 3.0.1 is the block's 150 MHz grade and the release to take for
it: clk_core at 6.667 ns on the 2.0 base, with the same function, register
map, pins, pin order and outline, so that the chip can take either grade in
the same place. It is the layout of release 3.0, signed off with the
testbench's blank tracker corrected. From a clean checkout of 2b24e1b,
`make -j3 signoff` gave SIGNOFF PASS for releases 1.0 to 2.0 with their
rows of runs/signoff.csv unchanged and SIGNOFF PASS for 3.0.1, and the
release run of 3.0.1 passed (run 026). Its views equal those of run 025.
It meets every timing target at 150 MHz (setup +0.257 ns, hold
+0.103 ns), draws 17.74 mW at full load against the limit of 18.9 mW
(118.2 pJ a step, 3.2 % more than 2.0), and passes every bench run at its
own clock, every own check of 2.0 with the clock targets planned for
6.667 ns, every equivalence job and the LEF compare against 2.0.

Release 3.0 as first tagged (v3.0) is not signed off: its release run
failed on the bench, gatesim, coverage and mutants, since six bench runs
failed at 6.667 ns in the bench's blank tracker, a fault of the bench that
3.0.1 corrects (run 025; design review P1).

Release 2.0 is the 115 MHz grade, a new layout of the base with the function,
ports, pins and register map of release 1.3 and 59 % less power at full
load: 13.18 mW against 31.95 mW at the typical corner. Banks that load
rarely now stand behind clock gates of their own, the limit compare runs
beside the dwell multiplier, the clock tree has wider clusters and a
tighter skew bound, the scan chains are balanced again and the spares are
placed with the cells. From a clean checkout with an empty build folder,
`make -j3 signoff` gave SIGNOFF PASS for releases 1.0, 1.1, 1.2, 1.3 and
2.0, with every own check passing on the five layouts and every
equivalence job passing, and the sign-off command's release run of 2.0
gave SIGNOFF PASS (run 022). Nothing of releases 1.0 to 2.0 is pending.

Releases 1.0 to 1.3 still build from their own sources: release 1.0 from
rtl/, 1.1 and 1.3 from the patches in eco/ applied to copies, 1.2 on the
1.1 layout. Release 2.0 builds from rtl2/, plain source files with the
intensity limit and host blanking written in; the testbench and model of
1.3 verify it as they stand. Release 3.0 builds from rtl3/, which holds
the six modules that it changes, and rtl2/ for the rest, with the same
testbench and model.

## Targets and results

Figures are those of release 3.0.1, the 150 MHz grade, from the clean
sign-off of run 026 (the layout of runs 024, attempt 2, and 025), of release
2.0 from its release run (run 022, the same as run 021), and of release
1.3 (run 018); runs/ holds the records and runs/signoff.csv the recorded
figures of all six releases. The Required column gives the bars of 1.0 to
2.0; where 3.0's bar differs, its column names it.

| Target (requirements) | Required | Release 3.0.1 (run 026) | Release 2.0 (run 022) | Release 1.3 (run 018) |
|---|---|---|---|---|
| clk_core at the slow corner (1.08 V, 125 C) | 8.70 ns, 3 % setup uncertainty | 6.667 ns, 0.200 ns uncertainty (150 MHz limits): setup slack +0.257 ns (a list SRAM word into the host read-back) | setup slack +0.880 ns (a list SRAM read) | +0.561 ns (through the limit into the dwell term) |
| clk_cfg, register port | 20 ns, 3 % | met (within the setup slack above) | met (within the setup slack above) | met |
| Shift mode, both clocks | 25 MHz | setup +5.305 ns, hold +0.103 ns | setup +7.447 ns, hold +0.101 ns | setup +7.264 ns, hold +0.100 ns |
| Hold, slow and fast corners | 50 ps uncertainty | +0.297 ns slow, +0.103 ns fast | +0.234 ns slow, +0.070 ns fast | +0.232 ns slow, +0.081 ns fast |
| Port budgets | 10 ns register port, 3.9 ns frame_sync, 3.5 ns display | the 2.0 budgets at 6.667 ns: met; port skew 0.094 ns | met; port skew 0.099 ns | met; port skew 0.074 ns |
| Throughput | one step per cycle | 1000 steps per 1000 cycles at 6.667 ns (6.668 ns simulated), every step checked | 1000 steps per 1000 cycles, every step checked | same |
| Accumulated error, 256-step chord | under 0.5 LSB; the specification holds 0.15 LSB | same (the same arithmetic) | at most 0.082 LSB (model self-test) | same |
| Output alignment | X, Y, intensity in one cycle | same | one flop stage; asserted in the bench | same |
| Outline | about 1.5:1, 52 % at start | the 2.0 outline; 53.1 % at start, 63.2 % final | core 1,853.76 x 1,236.06 um (1.500:1); 52.0 % at start, 61.8 % final with the spares | same outline; 52.1 % at start, 61.8 % final |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | same | signals on Metal2-5, no TopMetal2 shape | same |
| Static IR drop | 3 % per rail | 0.079 % VDD | 0.077 % VDD at the chip's TopMetal2 landing points | 0.073 % VDD, 0.045 % VSS |
| Power at full load (goal of 2.0) | at most 16.0 mW, set from the power plan | at most 18.9 mW at 6.667 ns (limit): 17.74 mW, 118.2 pJ a step against 114.6 in 2.0 | 13.18 mW at the typical corner | 31.95 mW |
| Idle power | at most 15 % of full load | 7.5 % typical, 7.6 % slow | 6.5 % typical, 6.7 % slow, extracted parasitics | 2.6 % typical, 2.7 % slow |
| Clock gating | at least 90 % of flops gated | 99.3 % (7,105 of 7,152 flops) | 99.3 % (6,885 of 6,932 synthesized flops) | 99.3 % (6,873 of 6,920) |
| Size | about 31,000 cells (estimate) | at most 62,000 cells (limit): 48,393 | 46,685 synthesized cells | 47,156 |
| DRC, LVS | clean, no waiver | 0 markers; LVS clean | 0 markers; LVS clean | same |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % | 99.6 %, 99.3 %; 96.7 %, 85 % | 99.6 %, 99.3 %; 100 %, 95 % | same |
| Clock tree (floorplan notes) | clk_core skew 0.30 ns slow, 0.12 ns fast; insertion 2.20 ns slow | registers 0.25 and 0.10 ns skew, 2.20 and 0.90 ns insertion; SRAM clocks at most 1.05 and 0.50 ns: skew 0.216 and 0.079 ns, insertion at most 2.171 ns, SRAM clocks 0.791 to 0.966 ns; 2,287 cells | skew 0.239 and 0.083 ns; insertion at most 2.142 ns; 2,141 cells | skew 0.251 and 0.096 ns; at most 2.066 ns; 2,815 cells |
| Scan (2.0) | balanced chains | 87 (clk_cfg), five of 1,009 and two of 1,010 flops | 87 (clk_cfg), 977 and six of 978 flops | 87, 972 to 989 |
| Spare cells (2.0) | a whole group within 150 um of every cell, 120 um planned | 149 groups placed with the cells, worst 116.5 um | 149 groups placed with the cells, worst 114.6 um | 110 groups after routing, worst 149.6 um before 1.3 used ten spares |

The clock tree targets of the floorplan notes and its transition limit of
0.23 ns are held by the own checks on extracted parasitics at both
corners. The power goal and the setup goal of +0.56 ns (the 1.3 figure)
stand in the 2.0 sign-off configuration; both were set from the power plan
before the first 2.0 run (floorplan notes, Power recovery). The 3.0
configuration includes the locked 150 MHz limits and adds a setup goal of
+0.10 ns, written before the first 3.0 layout run (floorplan notes,
Release 3.0: 150 MHz, Goals); its clock targets are planned branches for
the registers and the SRAM clocks (Clock tree of release 3.0).

## What release 3.0.1 changed

Release 3.0.1 changes no design file: the RTL, constraints, flow and
layout are those of 3.0, and `make v3-release-compare` shows its GDS, LEF,
netlists, Liberty models, SDCs and SPEF equal to those of run 025. What
changed is the testbench and its tests (verification notes, Release 3.0.1):

- Blank tracker: clk_core and clk_cfg edges are taken in time order, so a
  clk_core edge a few picoseconds after a clk_cfg edge no longer counts
  among the edges before it; the handshake table and every check stand.
  Short runs with edges just before, just after and exactly 10 ps after
  (`make blank-edge-order`) pass and give the same log with another
  settle wait, and builds with the write edge or reg_ack one clock late
  fail (`make blank-tracker-cases`).
- Release 3.0 is verified at its own 6.667 ns throughout; the 6.660 ns
  stand-in and its configuration are gone, and tb/pending with them.
- review,blank_list aims its writes from the setup interval in use, so
  every bench run passes at two setup multipliers on 1.3, 2.0 and 3.0
  (`make v2-bench-sm2`, `make v3-bench-sm2`).
- A setup reset test forces chord setup's registers off their reset values
  and requires a core reset alone to clear them, which catches mutant 94
  by construction (`make v3-setup-reset-test`, and for 2.0).
- A latency test checks the specification's first-chord latency of 2.0
  and 3.0 at one and two multipliers (`make latency-test`).
- `make -j3 signoff` now ends with the view compare and the 3.0.1 release
  run.

## What release 3.0 changed

Release 3.0 is a second grade of the 2.0 base: clk_core at 6.667 ns
(150 MHz, 0.200 ns of setup uncertainty), with the function, register map,
pins, pin order, outline, SRAM places and grid of 2.0. Its timing plan,
written before any RTL change, and the review of it are in the floorplan
and microarchitecture notes and the design review (Release 3.0: 150 MHz).

- RTL (rtl3/, beside rtl/ and rtl2/; the units not named here are those of
  rtl2/): the setup multiplier's stage 2 in four 53 x 11 slices with the
  same latency; the divider at two bits a cycle, its signed increments
  registered after it; intensity in five cycles with the chord offered in
  phase 7; each SRAM clocked through a gate of its own on the free-running
  clk_core, open only in an access cycle. The chord switch is unchanged
  and closes in one cycle with +0.56 ns. A segment's first chord comes 10
  cycles later; the step stream is bit-exact to the model as before
  (specification, Latency).
- Clock tree: the register tree as in 2.0 with a buf_16 trunk, and six SRAM
  branches, each a gate at the clk_core port with a buffer chain to A_CLK,
  so each SRAM is clocked about 1 ns ahead of its registers (0.79 to
  0.97 ns against 1.96 to 2.17 ns at the slow corner; floorplan notes,
  Clock tree of release 3.0).
- Placement: each SRAM's 32 capture registers stand at its data pins.
- Checks: the own clock-tree check judges the SRAM clocks as a branch of
  their own; the LEF is compared with 2.0's (make v3-lef-compare); a unit
  test checks the multiplier exactly; the four-state check runs at each
  release's own period.
- Sources and files: design_3_0.json, flow/v3.mk, flow/place_v3.tcl,
  flow/cts_v3.tcl, constraints/stroke_gen_3_0_*.sdc and
  signoff/stroke_gen_3_0.toml, which includes the locked 150 MHz limits
  and adds a setup goal of +0.10 ns.

## What release 2.0 changed

- Power: bank gates below the unit gates for every bank that was clocked
  in each cycle of a list but loads rarely (the queues, stages and chord
  registers of list_fetch, transform, intensity and the step engine, and
  the SRAM request registers), and one gate for the setup multiplier's
  pipeline, open from a chord's first issue to its last result. At full
  load 605 flops take a clock edge in most cycles, against 3,770 in 1.3.
  Registers fell from 18.9 to 7.1 mW and the clock network from 10.6 to
  4.3 mW (run 021).
- Timing: the product of the live limit and dwell is a register of its own,
  so the 12-bit limit compare runs beside the dwell multiplier; that path
  has +1.748 ns where 1.3 had +0.561 ns.
- Clock tree: clusters within 60 um and a skew bound of 0.15 ns (2,141
  cells against 2,815), with the targets of 1.0 (run 020).
- Scan and spares: the chains are stitched anew and balanced; 149 spare
  groups go in at placement, before the tree and routing, with a planned
  reach of 120 um and groups at the register decode and the intensity
  output (floorplan notes, Spares of release 2.0).
- Pins: placed exactly where 1.0 to 1.3 have them, from a file written from
  the 1.0 layout; the LEF keeps its size, pins, shapes and obstructions.
- Hand-off: the SDCs restate the port delays against the late and early
  clock arrivals and are never looser than the block's constraints (make
  views-ports); the Liberty models still leave out the reset bounds
  (integration notes).
- Sources: rtl2/ beside rtl/; design_2_0.json, flow/v2.mk, flow/place_v2.tcl,
  flow/cts_v2.tcl and signoff/stroke_gen_2_0.toml.

## What release 1.3 changed

- Function: BLANK, CONTROL bit 1, darkens every step from the first one
  registered after the write edge (the 4th clk_core edge of the
  handshake); every CONTROL write loads it, commits included, and it reads
  back in bit 1 (specification and interface, Host blanking). With BLANK
  at 0 the step stream is that of 1.1 bit for bit. The handshake table now
  splits the register write (4th clk_core edge) from the acknowledge level
  (5th), which the documents had given as one step.
- Sources: three patches in eco/blank/ on the 1.1 sources (RTL, model,
  testbench), which make applies to a copy under build/blank/.
- Layout: a metal-only change on the 1.2 database (flow/blank.mk,
  flow/blank_*.tcl): ten spares of groups 40 and 43 (a nor2, nand2,
  mux2, and2, scan flop, buf_4, a21oi and inverter, and two nor2), 44 pins
  moved, 27 nets laid anew. The BLANK register is on an ungated clk_core
  leaf and in scan chain 3 (989 flops). Masks: Via1 to Via4 and Metal2 to
  Metal5 (integration notes, Release 1.3).
- Checks: the rerouted nets' report takes clock nets by connectivity and
  USE CLOCK, the spare check reports used spares apart with the reach of
  the rest, and a layer-by-layer GDS comparison gives the mask cost.

## What release 1.2 changed

- Layout: 110 spare groups, each of 17 spares (inverters and buffers of
  two drives, a delay cell, nand2, nor2, and2, a21oi, o21ai, mux2, xor2,
  xnor2 and two scan flops with reset) and a low and a high tie, 2,090
  cells and 32,931 um2 in the sites of the 1.1 fill (floorplan notes,
  Spare cells; flow/spares.mk). No released cell moved; 422 released nets
  and no clock net were rerouted where a spare's pins needed their tracks
  (runs 013 and 015).
- Views: the LEF and the SDCs are those of 1.1, the Liberty models keep
  their arcs, and the integration notes list the groups and what a
  metal-only change may touch (integration notes, Release 1.2).
- Checks: an own spare check on the final layout; the equivalence job
  proves the 1.1 and 1.2 netlists in under a minute each, in two steps, and
  is back in make signoff.

## What release 1.1 changed

- Function: INTENSITY_LIMIT (0x005, 12 bits, reset 0xFFF, staging set)
  caps every lit and dwell intensity; at 0xFFF the step stream is that of
  release 1.0 bit for bit (specification, Intensity).
- Sources: rtl/, model/, tb/ and the constraints are those of release 1.0;
  the change is three patches in eco/intensity_limit/, which make applies
  to a copy under build/.
- Layout: an all-layer ECO on the 1.0 database (flow/eco.mk and
  flow/eco_*.tcl): 731 cells added, 457 removed, none moved or resized,
  24 flops added to scan chains 3 and 4. Ports, pins, outline, grid and
  SDC are unchanged; the Liberty models keep their arcs with new delays
  (integration notes, Release 1.1).

## Building

The tools the project needs are the machine's sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst (with their versions and the step each one runs), the
open-source OpenROAD and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants for 1.0, 2.0 and 3.0, the patched model self-tests and sign-off benches of releases 1.1 and 1.3, the 3.0 multiplier's unit test, the setup reset tests of 2.0 and 3.0, the latency test and the tracker's edge-order runs, each with its case, the benches of 2.0 and 3.0 at two multipliers, synthesis and placement of 1.0, 2.0 and 3.0, strict equivalence of the three placed netlists and the failing cases, the early sign-off runs, the floorplan checks and their case, the own checks' bad inputs and the error-bound cases |
| `make synth` | synthesis at the slow corner into build/synth/ |
| `make bench`, `make bench-sm2` | every testbench run in the simulator, at SETUP_MULTIPLIERS 1 and 2 |
| `make layout` | floorplan, scan, power grid, placement, clock tree, routing, fill and GDS into build/layout/ |
| `make views` | hand-off views into build/views/: GDS, LEF, netlists, functional and shift Liberty at the slow and fast corners, SPEF, self-contained SDC per mode and corner |
| `make -j3 signoff` | everything above and below from a clean checkout: the whole sign-off runs of releases 1.0 to 1.3, 2.0 and 3.0, the own checks and the known critical paths on the six layouts, the rerouted nets, mask layers and new paths of 1.3, the power reports of 1.3, 2.0 and 3.0, the equivalence jobs of 1.1 to 1.3, 2.0 and 3.0, the LEF compare of 3.0 against 2.0, the 3.0 views against run 025's and, last, the 3.0.1 release run (plain `make signoff` runs the parts one after another) |
| `make eco-layout`, `make eco-views` | release 1.1: the ECO's patched copy, synthesis, cones and stages on the base's final database, and its hand-off views, in build/eco/intensity_limit/ |
| `make eco-equiv` | the equivalence job on the ECO's routed netlist against the patched RTL |
| `make spares-layout`, `make spares-views` | release 1.2: the spare plan and stages on the 1.1 final database, and its hand-off views, in build/spares/ |
| `make spares-equiv`, `make spares-equiv-case` | the equivalence job on the 1.2 netlist, and on that netlist with one gate changed, which must fail |
| `make spares-nearest AT="X Y"` | the nearest spares of each kind to a point (um) or a cell, for a later metal-only change |
| `make blank-layout`, `make blank-views` | release 1.3: the patched copy, its synthesis, the metal-only stages on the 1.2 final database (flow/blank_edits.tcl holds every moved pin), and its hand-off views, in build/blank/ |
| `make blank-equiv`, `make blank-equiv-case` | the equivalence job on the 1.3 netlist, and on that netlist with one gate changed, which must fail |
| `make blank-reroutes`, `make blank-gds-compare`, `make blank-paths` | the nets that 1.3 rerouted against 1.2 (failing on an unplanned clock net), the mask layers that differ, and the new paths at both corners |
| `make v2-layout`, `make v2-views`, `make v2-own-checks` | release 2.0: synthesis of rtl2/, the base's stages with the 2.0 placement (pins, spares) and tree scripts, the hand-off views and the own checks, in build/v2/ |
| `make v2-signoff`, `make v2-equiv`, `make v2-equiv-case` | the 2.0 sign-off run with its own checks, port check, known paths and power report; the equivalence job on the synthesized and placed 2.0 netlists, and on a netlist with one gate changed, which must fail |
| `make power-report`, `make blank-power-report`, `make v2-power-report`, `make v3-power-report` | power by group, unit, register bank and clock branch of a signed-off layout |
| `make v3-layout`, `make v3-views`, `make v3-own-checks` | release 3.0: synthesis of rtl3/ and rtl2/ at 6.667 ns, the 2.0 stages with the 3.0 placement and tree scripts, the hand-off views and the own checks, in build/v3/ |
| `make v3-signoff`, `make v3-equiv`, `make v3-equiv-case` | the 3.0 sign-off run with its own checks, port check, known paths and power report; the equivalence jobs of 3.0 and their failing case |
| `make v3-lef-compare`, `make v3-lef-compare-case` | the 3.0 LEF against 2.0's (size, pins, shapes, obstructions), and a 2.0 LEF with one pin moved, which must fail |
| `make v3-path-classes` | setup slack by path class at 6.667 ns on the 2.0 and 3.0 sign-off databases |
| `make v3-multiplier-test`, `make v3-setup-reset-test`, `make v2-setup-reset-test` | the unit test of the 3.0 multiplier; the setup unit's registers through a core reset at idle |
| `make latency-test` | the first-chord latency of 2.0 and 3.0 at one and two setup multipliers |
| `make blank-edge-order`, `make blank-tracker-cases` | the blank tracker with clk_core edges close to clk_cfg edges and with another settle wait; its builds that must fail |
| `make v2-bench-sm2`, `make v3-bench-sm2` | the 2.0 and 3.0 bench runs at two setup multipliers |
| `make v3-release-compare`, `make v3-release-compare-case`, `make v3-release-run` | the 3.0 views against the digests of run 025's (runs/), a GDS with a point moved, which must fail; the 3.0.1 release run |
| `make layout-picture-final`, `make eco-picture`, `make spares-picture`, `make blank-picture`, `make v2-picture`, `make v3-picture` | the final layout pictures of the six releases |

## Documents

The documents in doc/ are the stroke generator specification (function,
number formats, chord setup arithmetic, step stream timing, error
analysis), the stroke generator interface (ports, handshake, register map,
resets, collisions), the microarchitecture notes (units and their ports),
the floorplan and clocking notes, the design review, the verification
notes and the integration notes. runs/ holds the table of layout runs and a
record of each run that decided something.

## RTL freeze

The RTL was frozen at commit 5e8a227, with SETUP_MULTIPLIERS = 1. The core
outline was derived from that netlist (52 % starting utilization, 1.5:1)
and is fixed in flow/outline.tcl and by the specification's die area limit:
core 1,853.76 x 1,236.06 um (2.291 mm2), die 1,873.92 x 1,258.74 um
(2.359 mm2). Since the freeze the RTL changed only where the strict
equivalence job found open values (the segment queue read and five else-if
chains), and the assertions were guarded to start at each unit's reset.
Release 2.0 keeps that outline. Its sources, rtl2/, start from the 1.3
function; each change from it has its reason from the 1.3 power report or
the review (microarchitecture notes, Release 2.0). Release 3.0 keeps the
outline too. Its sources are rtl3/ for the six units that it changes and
rtl2/ for the rest; each change has its reason from the timing plan's
readings (microarchitecture notes, Release 3.0: 150 MHz).

## Open items

Releases 1.0 to 2.0 and 3.0.1 have nothing open against a target, and no
bench item is pending. These weaknesses of 3.0.1 are known and listed:

- Mutant 94 of the 3.0 draw (the setup unit's clock gate closed in reset)
  survives the bench, since no bench run reaches a core reset with run low
  and the unit's registers away from their reset values; the setup reset
  test catches it. Mutants 90 (the macro's read enable in write cycles,
  which no register sees) and 98 (the setup interval reload) survive.
  Mutant 15 (a multiplier product bit) survives the bench and is caught by
  the multiplier's unit test (verification notes, Release 3.0).
- The bench simulates `+period_ns=6.667` at 6.668 ns (its half period
  rounded to 1 ps), so the bench, power and idle figures of 3.0.1 are from
  149.98 MHz (verification notes, Release 3.0.1).
- The tracker's edge-order runs reach clk_core edges close to clk_cfg
  edges only where a period and seed give that offset; no run sweeps every
  offset against every step of a transfer.
- The worst setup path of 3.0, +0.257 ns, is the host's read-back of a list
  SRAM word from its capture register; the SRAM reads themselves have
  +0.29 to +0.32 ns. A metal-only change near an SRAM must time them again
  (integration notes, Release 3.0).
- The SRAM clock branches are built by the tree script after the tree;
  a later change of the tree stage must keep them (floorplan notes, Clock
  tree as built).
- Idle power of 3.0 is 7.5 % of full load against 6.5 % in 2.0: the buf_16
  trunk and the six SRAM gates on the port net are clocked in every cycle
  (design review P6). It is within the 15 % target.
- Release 3.0 has 48,393 synthesized cells (46,685 in 2.0) against the
  estimate of about 31,000.
- M7 (the arc credit wait) stands for 3.0 as for 2.0, and K1 and K3 for the
  next metal-only change.

These weaknesses of 2.0 are known and listed:

- Release 2.0 passes the 1.3 testbench, whose runs have few arcs. While an
  arc entry waits for a credit, its decode gate and the font and list
  request gates stay open (about 290 flops, 1.3 mW for the wait), and the
  power figure rests on the workload run alone (design review, M7).
- The 2.0 spares keep 30 um of reach margin against movement, not against
  use: a change that takes a group's single cells leaves the cells around
  it to the next group, up to 191 um away (floorplan notes, Spares of
  release 2.0).
- The 2.0 clock tree's figures move by tens of picoseconds between
  settings of the tree stage (run 020); the targets hold with 61 ps of
  skew and 58 ps of insertion in hand at the slow corner.
- The hand-off Liberty models leave out the reset inputs' set_max_delay
  bounds, which the model writer cannot carry; the chip must bound the
  reset nets itself or time the block flat (integration notes, Timing
  models). The 2.0 hand-off SDCs' outputs are stricter than the block's
  own constraints by up to 0.245 ns.
- The multiplier's delay line in 2.0 keeps the last chord's values between
  chords; only an assertion shows that no read sees them.
- The random-start reset runs of 2.0 use the seeds chosen for the 1.0 RTL;
  the setup reset test checks the setup unit's reset by construction.
- Mutant 98 of the 2.0 draw (99 of 1.0's, the setup interval reload)
  survives: the step engine times each chord itself, so only the cycle at
  which list_error is set and a font access's wait change, which the
  specification leaves free (verification notes).
- The sign-off rtl check alone rests 276 compare points of the multiplier
  on random cycles in 2.0 (280 in 1.3); the equivalence job proves them.
- The block has 46,685 cells in 2.0 (47,156 in 1.3) against the estimate
  of about 31,000. The exact 53 x 41 warp arithmetic makes each setup
  multiplier about 10,000 cells, and the sine tables with the arc products
  take 10,800; SETUP_MULTIPLIERS = 1 is the smallest setting
  (runs/synthesis.rst).

The weaknesses listed for releases 1.0 to 1.3 stand for those releases,
which are built and signed off as before:

- The release 1.1 change moved the worst setup path from an SRAM read
  (+0.955 ns) to the limit compare ahead of the dwell product (+0.567 ns):
  synthesis builds the 12-bit compare as a ripple of eight stages, whatever
  form the RTL gives it (run 011).
- The ECO's [frozen] clock_tree check excepts, besides the added sinks,
  the three buffers of the new clock gate's branch, since one gate cannot
  drive its twelve flops within the fanout limit of eight.
- The 24 new flops of 1.1 lengthen scan chains 3 and 4 to 988 and 981
  flops, against 972 and 973 on the other core chains, and the BLANK
  register of 1.3 lengthens chain 3 to 989.
- The ECO's cones are found by simulated values, which is evidence only;
  the sign-off equiv check proves the ECO's final netlist equal to the
  synthesized patched RTL, and the equivalence job proves that synthesis
  against the patched RTL and the routed netlist against that synthesis
  register by register (tools/README.rst). The sign-off rtl check alone
  still rests 281 compare points on random cycles (280 in 1.3).
- The spare stage reroutes 422 released signal nets, each where a spare's
  pins needed its track; spares stay off the sites under Metal2 clock
  wires, so no clock net is rerouted (run 015).
- The frozen check counts the 220 spare flops as clock-tree changes,
  although no clock reaches them, so the spare pattern of its except list
  covers them under clock_tree too; no released cell, sink or connection
  is excepted.
- Release 1.3 is the first metal-only change on the spares; the rules as
  they held in it, with their corrections, are in the integration notes.
  The 219 unused spare flops stay off the scan chains.
- Every CONTROL write loads BLANK, commits included, so host software must
  write bit 1 with the blanking it wants in every CONTROL write; software
  written for 1.2 or earlier commits with 0x1 and so never blanks, and
  lights a beam that another task has blanked (interface, Host blanking;
  design review J2). The change request defines the bit so.
- The intensity register's enable paths lost 1.07 ns of setup slack in
  1.3 (+2.474 ns left), where the plan expected 0.35 ns, since bits 1 to 3
  and 8 pass the new nor2 and two released gates in turn.
- The [frozen] check of 1.3 names the cells whose pins changed, so its
  except list names the ten spares and eleven released cells; the tie
  nets and released nets appear in its reason only.
- The reach of the spare groups is 149.6 um at worst against 150, with
  0.4 um to spare, since the clock-wire keep-out pushes some flops away
  from their points; the first grid row's groups land 90 to 130 um from
  their points, beside the south SRAM row. After 1.3, six of the eight
  kinds it used no longer reach every cell within 150 um (inv_1 at 201.8
  um, 456 cells beyond); nand2 and the scan flop still do.
- The survivors of two extra mutant draws on the patched RTL lie outside
  the change and have no better tests (verification notes).
- The 1.3 bench places the first CONTROL write after a reset in a window
  of up to three edges, since the interface gives no edge count for it;
  the list start is not seen at the ports; a CONTROL write cut by a core
  reset is checked by its read-back; and the default mutant draw puts no
  mutant in the lines of the change, so nine were made by hand
  (verification notes, Release 1.3).
- The block has 47,021 cells (47,154 in release 1.1) against the estimate of about 31,000. The
  exact 53 x 41 warp arithmetic makes each setup multiplier about 10,000
  cells, and the sine tables with the arc products take 10,800; the chosen
  SETUP_MULTIPLIERS of 1 is the smallest setting (runs/synthesis.rst).
- The clock tree is built from cells of drive 4 and up. Its skew came out
  at 0.23 to 0.25 ns, where trees with drive-2 leaves gave anywhere from
  0.21 to 0.30 ns (run 008), at about 2.8 mW more clock power than the
  first layout's tree.
- Mutant 99 of the default draw (the setup interval reload 79 made 77)
  survives: the step engine times each chord itself, so only the cycle at
  which list_error is set and a font access's wait change, which the
  specification leaves free (doc/verification.rst).
- The random-start reset runs catch the mutant that closes the setup gate
  during reset only from some start values; their seeds were chosen for
  the present RTL and may need choosing again after an RTL change.
- The hand-off Liberty models leave out the block's set_max_delay bounds,
  and the hand-off SDCs are 0.02 to 0.11 ns looser at the ports than the
  block's own constraints (integration notes).

## Release 3.0.1

Release 3.0.1 is the 150 MHz grade to take: the layout of 3.0 (commit
7bb4376, run 025), signed off from commit 2b24e1b with the corrected bench
and tagged v3.0.1 with its record and notes (runs/026-release-3.0.1.rst).
From a clean clone of 2b24e1b beside the locked limits, with `build/` an
empty cache folder, `make -j3 signoff SIGNOFF_FLAGS=--record` took 167
minutes and ended with exit status 0. It gave SIGNOFF PASS for release
1.0 (29 passed), 1.1 (30), 1.2 (30), 1.3 (30), 2.0 (29) and 3.0.1 (29),
every own check passing on the six layouts (72), every equivalence job
passing with its changed-gate case failing, the 3.0 LEF equal to 2.0's
and all 15 views of 3.0.1 equal to those of run 025. Its last step,
`signoff run signoff/stroke_gen_3_0.toml --release`, gave SIGNOFF PASS in
28 minutes (30 passed, the record of 20 figures among them). The record
left runs/signoff.csv unchanged. `.ci/run` in a fresh clone of 2b24e1b
with an empty HOME gave 35 passed, 0 failed.

## Release 3.0

Release 3.0, not signed off, is the 150 MHz grade built from commit 7bb4376, with its
record, picture and notes committed after it (tag v3.0;
runs/025-release-3.0.rst). From a clean clone of 7bb4376 beside the
locked limits, with `build/` an empty cache folder,
`make -j3 signoff SIGNOFF_FLAGS=--record` took 129 minutes and gave
SIGNOFF PASS for release 1.0 (29 passed), 1.1 (30), 1.2 (30), 1.3 (30)
and 2.0 (29), and SIGNOFF OPEN for 3.0 (25 passed; bench, gatesim,
coverage and mutants open, each on the pending list), every own check
passing on the six layouts (72), the port checks of the 2.0 and 3.0
hand-off SDCs and the 3.0 LEF compare passing, and every equivalence job
passing. It wrote the 3.0 rows of runs/signoff.csv (commit 7e9fb5e) and
left those of 1.0 to 2.0 unchanged. `signoff run signoff/stroke_gen_3_0.toml --release` in the same
clone at commit 7e9fb5e then gave SIGNOFF FAIL in 24 minutes: 26 passed,
the record among them, and bench, gatesim, coverage and mutants failed,
since the release bars take no pending list; they fail on the six bench
runs of Open items alone.
The timing plan, its review and the first sign-off runs are runs 023 and
024, the floorplan and microarchitecture notes and the design review
(Release 3.0: 150 MHz); the 3.0 views come from `make v3-views` and the
integration notes (Release 3.0) say what the chip sees differently.

## Release 2.0

Release 2.0 is the new base built from commit 3ba2c39, with its record,
picture and notes committed after it (tag v2.0; runs/022-release-2.0.rst).
From a clean clone of 3ba2c39 beside the locked limits, with `build/` an
empty cache folder, `make -j3 signoff SIGNOFF_FLAGS=--record` took 94
minutes and gave SIGNOFF PASS for release 1.0 (29 passed), 1.1 (30), 1.2
(30), 1.3 (30) and 2.0 (29), every own check passing on the five layouts
(59), the port check of the 2.0 hand-off SDCs passing, and the equivalence
jobs of 1.1, 1.2, 1.3 and 2.0 passing. It wrote the 2.0 rows of
runs/signoff.csv and left those of 1.0 to 1.3 unchanged. `signoff run signoff/stroke_gen_2_0.toml --release`
in the same clone at commit b510ae8, which adds only those rows and
documents, then gave SIGNOFF PASS (30 passed, the lock and the record
among them) in 12 minutes.
The power plan, the first layouts and the review are runs 019 to 021, the
floorplan notes (Power recovery) and the design review (Release 2.0); the
2.0 views come from `make v2-views`.

## Release 1.3

Release 1.3 is the host blanking change built from commit 3f702b0, with
its record, picture and notes committed after it (tag v1.3;
runs/018-release-1.3.rst). From a clean clone of 3f702b0 with `build/` an
empty cache folder, `make -j3 signoff SIGNOFF_FLAGS=--record` took 84
minutes and gave SIGNOFF PASS for release 1.0 (28 passed), 1.1 (29), 1.2
(29) and 1.3 (29), every own check passing on the four layouts (46), and
the equivalence jobs of 1.1, 1.2 and 1.3 passing; the clone stood where no
locked limits lie beside it, so its lock check had nothing to compare.
`signoff run signoff/stroke_gen_blank.toml --release`, from a clone of the
same commit beside the locked limits, then gave SIGNOFF PASS (31 passed,
the lock and the record among them) in 18 minutes. The plan
of the change, its review and the first layout are runs 016 and 017 and
the integration notes (Release 1.3); the 1.3 views come from
`make blank-views`.

## Release 1.2

Release 1.2 is the spare layout built from commit aa1133e, with its
record, picture and notes committed after it (tag v1.2;
runs/015-release-1.2.rst). From a clean clone of aa1133e with `build/` an
empty cache folder, `make -j3 signoff SIGNOFF_FLAGS=--record` took 36
minutes and gave SIGNOFF PASS for release 1.0 (29 passed), 1.1 (30) and
1.2 (30), every own check passing on the three layouts, and the
equivalence jobs of 1.1 and 1.2 passing (about 17 s each). `signoff run
signoff/stroke_gen_spares.toml --release` then gave SIGNOFF PASS (31
passed, the record among them) in 15 minutes.
The 1.2 views come from `make spares-views`, and the integration notes
(Release 1.2) list the spare groups and the rules of a metal-only change.
An earlier release run of the same plan without the clock-wire keep-out
(run 014, commit 9b1049c) also passed every bar, but its spares moved 29
clock nets.

## Release 1.1

Release 1.1 is the ECO's layout at commit df49769 (tag v1.1; runs/012-release-1.1.rst); later commits change notes and take the equivalence job out of make signoff, and release 1.2 brings it back. From a
clean checkout of fdbcbfb with `build/` an empty cache folder, `make -j3
signoff SIGNOFF_FLAGS=--record` took 52 minutes and gave SIGNOFF PASS for
the base (29 passed) and for the ECO (30 passed), with every own check
passing on both layouts; its ECO equivalence job ran out of its 30-minute
budget beside the two sign-off runs, undecided. The ECO figures that it
recorded are committed in runs/signoff.csv (df49769). `signoff run
signoff/stroke_gen_intensity_limit.toml --release` then gave SIGNOFF PASS
(31 passed, the record among them). A second clean checkout, of df49769,
ran `make -j3 signoff` with the equivalence job's budget at three hours:
SIGNOFF PASS for the base (30 passed) and the ECO (31 passed), both with
the record compared, and every own check passing on both layouts; the
equivalence job had not decided after 80 minutes, so it stood outside
make signoff until its two-step form of release 1.2. The 1.1 views come
from `make eco-views`.

## Release 1.0

Release 1.0 is commit 0b27fc0 (tag v1.0). From a clean checkout of it, with
`build/` an empty cache folder, `make signoff SIGNOFF_FLAGS=--record` took
34 minutes and gave SIGNOFF PASS (29 checks passed, 5 not applicable), with
every own check passing and a runs/signoff.csv equal to the committed one.
`signoff run signoff/stroke_gen.toml --release` then took 16 minutes
and gave SIGNOFF PASS (30 checks passed, the record among them; the kit's
extra DRC rules, which the first run keeps, are left out by the release
bars). The record is runs/010-release.rst. Integration takes the views
from `make views`: GDS, LEF, the final netlist with and without supply pins, SPEF at
the slow, fast and typical corners, functional and shift Liberty at the
slow and fast corners, and self-contained SDCs for each mode and corner,
with the integration notes.
