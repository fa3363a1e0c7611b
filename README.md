# Stroke generator (stroke_gen)

The stroke generator is the stroke symbol generator of a head-up display
processor. It reads a display list of vectors, arcs and font characters from
a pair of list SRAMs, warps every stroke through a bivariate cubic, and
drives the deflection DAC formatter with one 16-bit X and Y step, a 12-bit
intensity and a valid bit per 115 MHz clock. The host fills the other list
bank, the font and the warp coefficients through a 32-bit request and
acknowledge register port on its own 50 MHz clock. It is one flat hard
macro on IHP SG13G2 with six 512x32 SRAMs.

![Final layout, runs 005 and 006](runs/005-first-signoff.png)

The picture shows the final layout of runs 005 and 006: the four list
SRAMs along the south edge, the two font SRAMs on the west edge, the
standard cells and the TopMetal1 supply straps.

## Status

The block is signed off. `make signoff` from a clean checkout of commit
08de1ef (run 007) rebuilt synthesis, layout and the hand-off views, and the
sign-off command gave SIGNOFF PASS, with every own check passing. Later
commits change documents and make target names only. The pending lists
(signoff/pending, tb/pending) are empty.

## Targets and results

Figures are from the whole sign-off run 006 (commit 4b75a4a, the frozen
RTL of 5e8a227) unless the row names another source; runs/ holds the
records.

| Target (requirements) | Required | Result | Where |
|---|---|---|---|
| clk_core at the slow corner (1.08 V, 125 C) | 8.70 ns, 3 % setup uncertainty | setup slack +0.952 ns | run 006, sign-off slack |
| clk_cfg, register port | 20 ns, 3 % | met (setup slack over both clocks +0.952 ns) | run 006 |
| Shift mode, both clocks | 25 MHz | setup +7.194 ns, hold +0.100 ns | run 006 |
| Hold, slow and fast corners | 50 ps uncertainty | +0.231 ns slow, +0.075 ns fast | run 006 |
| Port budgets | 10 ns register port, 3.9 ns frame_sync, 3.5 ns display | met; port skew 0.067 ns | run 006, sdc and clocks |
| Throughput | one step per cycle | 1000 steps per 1000 cycles, every step checked | bench, test=workload |
| Accumulated error, 256-step chord | under 0.5 LSB | at most 0.082 LSB | model self-test |
| Output alignment | X, Y, intensity in one cycle | one flop stage; asserted in the bench | bench |
| Outline | about 1.5:1, 52 % at start | core 1,853.76 x 1,236.06 um (1.500:1), 52.0 % at start, 59.3 % final | run 006, own check |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | signals on Metal2-5, supply pins on TopMetal1, no TopMetal2 shape | run 006, routing and own check |
| Static IR drop | 3 % per rail | 0.07 % (straps fed along their length) | run 006, ir |
| Idle power | at most 15 % of full load | 2.7 % (0.753 of 27.955 mW, standard cells) | run 006, own check |
| Clock gating | at least 90 % of flops gated | 99.3 % (6,849 of 6,895) | run 006, own check |
| Size | about 31,000 cells (estimate) | 46,719 cells at SETUP_MULTIPLIERS 1 | run 006; runs/synthesis.rst for SM 1 to 4 |
| DRC, LVS | clean, no waiver | 0 markers; LVS clean | run 006 |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % | 99.6 %, 99.2 %; 93.3 %, 95.0 % | run 006 |

Placement of the same layout (slow corner, estimated wires, before the
clock tree) reads WNS +0.096 ns and TNS 0; the placement picture is
runs/001-first-layout-place.png. Power at full load is 29.1 mW at the
typical corner (run 006).

## Building

The tools the project needs are the machine's sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst (with their versions and the step each one runs), the
open-source OpenROAD and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, synthesis and placement, equivalence of the placed netlist, the early sign-off run, the floorplan check and the own checks' bad inputs |
| `make synth` | synthesis at the slow corner into build/synth/ |
| `make bench`, `make bench-sm2` | every testbench run in the simulator, at SETUP_MULTIPLIERS 1 and 2 |
| `make layout` | floorplan, scan, power grid, placement, clock tree, routing, fill and GDS into build/layout/ |
| `make views` | hand-off views into build/views/: GDS, LEF, netlists, slow and fast Liberty, SPEF, SDC |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the own checks |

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
and is fixed in flow/outline.tcl: core 1,853.76 x 1,236.06 um (2.291 mm2),
die 1,873.92 x 1,258.74 um (2.359 mm2). Later RTL changes need a reason
from a report, a review or a failing test.

## Open items

Nothing is open against a target. These weaknesses are known and listed:

- The block has 46,719 cells against the estimate of about 31,000. The
  exact 53 x 41 warp arithmetic makes each setup multiplier about 10,000
  cells, and the sine tables with the arc products take 10,800; the chosen
  SETUP_MULTIPLIERS of 1 is the smallest setting (runs/synthesis.rst).
- The IR-drop figure feeds each TopMetal1 strap along its whole length, as
  a chip grid crossing every strap would. The chip's own drop adds to the
  block's 0.07 %.
- The sign-off rtl check rests 333 of 21,701 compare points (the high
  partial product of the setup multiplier) on 20,000 random cycles, not on
  a proof.
- The equivalence job lets an unknown value of the RTL match any value,
  because the transform's six-entry segment queue reads an unknown entry in
  pointer states (6 and 7) that the design never reaches.
- Three mutants of the default draw survive; each changes the handshake
  latency within what the interface allows, or only the clock gating of an
  empty unit (doc/verification.rst).
- The RTL's own assertions fire in the sign-off simulator from a random
  two-state start before reset has acted, so random-start RTL runs use the
  other simulator.
- The idle-power ratio comes from the typical corner with wires estimated
  from the layout, not extracted.
- The Liberty models are written in functional mode; scan_en has no arcs
  in them, and there is no shift-mode model.
- The locked limits do not carry the frozen outline yet; it stands in
  flow/outline.tcl and the floorplan notes.
