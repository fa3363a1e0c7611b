# Stroke generator (stroke_gen)

The stroke generator is the stroke symbol generator of a head-up display
processor. It reads a display list of vectors, arcs and font characters from
a pair of list SRAMs, warps every stroke through a bivariate cubic, and
drives the deflection DAC formatter with one 16-bit X and Y step, a 12-bit
intensity and a valid bit per 115 MHz clock. The host fills the other list
bank, the font and the warp coefficients through a 32-bit request and
acknowledge register port on its own 50 MHz clock. It is one flat hard
macro on IHP SG13G2 with six 512x32 SRAMs.

![Final layout, release run 010](runs/010-release-layout.png)

The picture is the final layout of the release run 010: the four list
SRAMs (L0 to L3) along the south edge, the two font SRAMs (F0, F1) on the
west edge, the standard cells coloured by unit, the signal wires as a faint
texture and the power grid. Synthesis flattens the design, so only the
registers keep their unit's name; each gate takes the unit of the named
cells nearest to it in the netlist, and the unit borders are approximate.

## Status

The block is signed off and released as 1.0 (see Release 1.0 below): from
a clean checkout of commit 0b27fc0 with an empty build folder, `make
signoff` and the sign-off command's release run both gave SIGNOFF PASS
(run 010), every own check passed, and the pending lists (signoff/pending,
tb/pending) are empty. Later commits change documents only.

## Targets and results

Every figure is from the release run 010 unless its row names another
source; runs/ holds the records and runs/signoff.csv the recorded figures.

| Target (requirements) | Required | Result | Where |
|---|---|---|---|
| clk_core at the slow corner (1.08 V, 125 C) | 8.70 ns, 3 % setup uncertainty | setup slack +0.955 ns | run 010, sign-off slack |
| clk_cfg, register port | 20 ns, 3 % | met (setup slack over both clocks +0.955 ns) | run 010 |
| Shift mode, both clocks | 25 MHz | setup +7.399 ns, hold +0.102 ns | run 010 |
| Hold, slow and fast corners | 50 ps uncertainty | +0.232 ns slow, +0.078 ns fast | run 010 |
| Port budgets | 10 ns register port, 3.9 ns frame_sync, 3.5 ns display | met; port skew 0.073 ns | run 010, sdc and clocks |
| Throughput | one step per cycle | 1000 steps per 1000 cycles, every step checked | bench, test=workload |
| Accumulated error, 256-step chord | under 0.5 LSB; the specification holds 0.15 LSB | at most 0.082 LSB | model self-test |
| Output alignment | X, Y, intensity in one cycle | one flop stage; asserted in the bench | bench |
| Outline | about 1.5:1, 52 % at start | core 1,853.76 x 1,236.06 um (1.500:1), die 2,358,778 um2; 52.0 % at start, 60.2 % final | run 010, goals and own check |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | signals on Metal2-5, Metal5 stripes and TopMetal1 straps, no TopMetal2 shape | run 010, routing and own checks |
| Static IR drop | 3 % per rail | 0.073 % VDD, 0.045 % VSS, fed at the chip's TopMetal2 landing points | run 010, ir |
| Idle power | at most 15 % of full load | 2.6 % at the typical corner, 2.7 % slow, extracted parasitics | run 010, own check |
| Clock gating | at least 90 % of flops gated | 99.3 % (6,849 of 6,895) | run 010, own check |
| Size | about 31,000 cells (estimate) | 47,021 cells at SETUP_MULTIPLIERS 1 | run 010; runs/synthesis.rst for SM 1 to 4 |
| DRC, LVS | clean, no waiver | 0 markers, kit's extra rules included; LVS clean | run 010 |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % | 99.6 %, 99.2 %; 100 %, 95 % | run 010 |

Power at full load is 31.9 mW at the typical corner (run 010). The clock
tree targets of the floorplan notes (skew and insertion of both clocks at
both corners) and its transition limit of 0.23 ns are held by the own
checks on extracted parasitics.

## Building

The tools the project needs are the machine's sign-off command `signoff`,
the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst (with their versions and the step each one runs), the
open-source OpenROAD and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, synthesis and placement, strict equivalence of the placed netlist and its failing case, the early sign-off run, the floorplan check and its case, the own checks' bad inputs and the error-bound cases |
| `make synth` | synthesis at the slow corner into build/synth/ |
| `make bench`, `make bench-sm2` | every testbench run in the simulator, at SETUP_MULTIPLIERS 1 and 2 |
| `make layout` | floorplan, scan, power grid, placement, clock tree, routing, fill and GDS into build/layout/ |
| `make views` | hand-off views into build/views/: GDS, LEF, netlists, functional and shift Liberty at the slow and fast corners, SPEF, self-contained SDC per mode and corner |
| `make signoff` | everything above from a clean checkout, the whole sign-off run, the own checks and the report of the known critical paths |
| `make layout-picture-final` | the picture above, from the final layout |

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

## Open items

Nothing is open against a target. These weaknesses are known and listed:

- The block has 47,021 cells against the estimate of about 31,000. The
  exact 53 x 41 warp arithmetic makes each setup multiplier about 10,000
  cells, and the sine tables with the arc products take 10,800; the chosen
  SETUP_MULTIPLIERS of 1 is the smallest setting (runs/synthesis.rst).
- The clock tree is built from cells of drive 4 and up. Its skew came out
  at 0.23 to 0.25 ns, where trees with drive-2 leaves gave anywhere from
  0.21 to 0.30 ns (run 008), at about 2.8 mW more clock power than the
  first layout's tree.
- The sign-off rtl check rests 281 of 21,701 compare points (the high
  partial product of the setup multiplier) on 20,000 random cycles, not on
  a proof.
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
