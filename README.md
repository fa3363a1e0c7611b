# Stroke generator (stroke_gen)

The stroke generator is the stroke symbol generator of a head-up display
processor. It reads a display list of vectors, arcs and font characters from
a pair of list SRAMs, warps every stroke through a bivariate cubic, and
drives the deflection DAC formatter with one 16-bit X and Y step, a 12-bit
intensity and a valid bit per clock. The host fills the other list bank,
the font and the warp coefficients through a 32-bit request and acknowledge
register port on its own 50 MHz clock. It is one flat hard macro on IHP
SG13G2 with six 512x32 SRAMs, in a 115 MHz grade (release 2.0.1) and a
150 MHz grade (release 3.0.2) with the same pins and outline. Release
4.0.1 is a 115 MHz derivative whose list banks hold 1024 entries, in four
1024x32 list SRAMs on a larger outline with the same pins in the same
order. Release 5.0, the 2.0 function in less cell area on a smaller
outline, has SIGNOFF PASS, with one own check still open. Each of these
is the layout of its release before (2.0, 3.0.1, 4.0 and 5.0) with the
register port's reset mend in metal.

![Final layout of release 2.0.1, run 034, commit 84df50e](runs/034-release-2.0.1-layout.png)

The picture is the final layout of release 2.0.1 (run 034, commit 84df50e),
which is that of 2.0 with two spare cells wired by the mend:
the four list SRAMs (L0 to L3) along the south edge, the two font SRAMs
(F0, F1) on the west edge, the standard cells coloured by unit, the spare
groups and their ties in black, the signal wires as a faint texture and the
power grid. Synthesis flattens the design, so only the registers keep their
unit's name. Each gate takes the unit of the named cells nearest to it in
the netlist, and the unit borders are approximate.

## Status

A release is signed off only where the sign-off command gave SIGNOFF PASS,
in its sign-off run and in its release run. SIGNOFF OPEN and SIGNOFF FAIL
are not signed off.

- Release 2.0.1 is the 115 MHz grade to take: the layout of 2.0 with the
  register port mended in metal, on an inverter and an a21oi of one spare
  group, with no cell added, removed, resized or moved. Run 034 (commit
  84df50e) gave SIGNOFF PASS and a passing release run.
- Release 3.0.2 is the 150 MHz grade to take: the layout of 3.0.1 with the
  same mend. Run 034 gave SIGNOFF PASS and a passing release run at
  6.667 ns.
- Release 4.0.1 is the 115 MHz derivative with 1024-entry list banks, for
  lists that do not fit 512: the layout of 4.0 with the same mend. Run
  034 gave SIGNOFF PASS and a passing release run. Every 4.0 list must
  end with END, and PARAMS bits 19:16 tell 4.0 from earlier releases.
- Release 5.0 is the area recovery of 2.0: 41,749 synthesized cells (and
  the mend's two) and 7.0 % less standard-cell area against a target of
  10 %, on a die 4.1 % smaller, laid out in run 032 (layout 4) and
  mended as the others in run 034, which gave SIGNOFF PASS and a passing
  release run with 13.156 mW at full load. Its own clock tree check misses the slow-corner insertion
  target (2.311 ns against 2.20 ns), so it is not yet a release to take.
  A run of 80 or more arcs whose chords all drop makes its step engine
  run dry where 2.0's does not.
- Releases 1.0 to 1.3, 2.0, 3.0.1 and 4.0 are not to be taken. Their port
  takes a register request again after a clk_cfg reset when the host
  holds it through the reset, so a commit or a STATUS write is performed
  twice (stroke generator interface, Resets). rtl/ and rtl2/ hold the
  mended port, and no 1.x layout carries it. The 1.x flows
  (``signoff-base``, ``signoff-eco``, ``signoff-spares``,
  ``signoff-blank``) and the compare of the 3.0.1 views with run 025
  (``v3-release-compare``) stay in the tree outside ``make signoff`` and
  CI, and run at commit 7543bd2, the last before the mend.

The release notes in doc/ name each release by its commit and give what it
changed, its sign-off record and the full list of open items.

## Targets and results

Figures of releases 2.0.1, 3.0.2, 4.0.1 and 5.0 come from the sign-off and
release runs of run 034 (commit 84df50e). Each is the layout of 2.0 (run
022), 3.0.1 (runs 025 and 026), 4.0 (run 028) or 5.0 (run 032, layout 4)
with the mend, and every timing, power, area and own-check figure is that
release's, but for the synthesized cells (two more) and the spare cells.
The Required column gives the bars of 2.0, and where a release's bar
differs, its column names it.
runs/signoff.csv holds the recorded figures of every release, and the
release notes give those of 1.3.

| Target (requirements) | Required | Release 2.0.1 (run 034, 84df50e) | Release 3.0.2 (run 034, 84df50e) | Release 4.0.1 (run 034, 84df50e) | Release 5.0 (run 034, 84df50e) |
|---|---|---|---|---|---|
| clk_core at the slow corner (1.08 V, 125 C) | 8.70 ns, 3 % setup uncertainty | setup slack +0.880 ns (a list SRAM read) | 6.667 ns, 0.200 ns uncertainty (150 MHz limits): setup slack +0.257 ns (a list SRAM word into the host read-back) | setup slack +0.410 ns (a read of list SRAM L1) | setup slack +0.733 ns (goal +0.56) |
| clk_cfg, register port | 20 ns, 3 % | met (within the setup slack above) | met (within the setup slack above) | met (within the setup slack above) | met (within the setup slack above) |
| Shift mode, both clocks | 25 MHz | setup +7.447 ns, hold +0.101 ns | setup +5.305 ns, hold +0.103 ns | setup +7.049 ns, hold +0.095 ns | setup +7.508 ns, hold +0.092 ns |
| Hold, slow and fast corners | 50 ps uncertainty | +0.234 ns slow, +0.070 ns fast | +0.297 ns slow, +0.103 ns fast | +0.251 ns slow, +0.087 ns fast | +0.247 ns slow, +0.090 ns fast |
| Port budgets | 10 ns register port, 3.9 ns frame_sync, 3.5 ns display | met, port skew 0.099 ns | the 2.0 budgets at 6.667 ns: met, port skew 0.094 ns | met, port skew 0.105 ns | met, port skew 0.036 ns |
| Throughput | one step per cycle | 1000 steps per 1000 cycles, every step checked | 1000 steps per 1000 cycles at 6.667 ns (6.668 ns simulated), every step checked | 1000 steps per 1000 cycles, every step checked | 1000 steps per 1000 cycles, every step checked; a run of 80 or more fully dropped arcs underruns (listed) |
| Accumulated error, 256-step chord | under 0.5 LSB (the specification holds 0.15 LSB) | at most 0.082 LSB (model self-test) | the same arithmetic as 2.0 | the same arithmetic as 2.0 | the same arithmetic as 2.0 |
| Output alignment | X, Y, intensity in one cycle | one flop stage, asserted in the bench | one flop stage, asserted in the bench | one flop stage, asserted in the bench | one flop stage, asserted in the bench |
| Outline | about 1.5:1, 52 % at start | core 1,853.76 x 1,236.06 um (1.500:1), 52.0 % at start, 61.8 % final with the spares | the 2.0 outline, 53.1 % at start, 63.2 % final | by the rule at RTL freeze: core 2,036.64 x 1,360.80 um (1.497:1), 51.9 % at start, 60.3 % final with the spares | by the rule at RTL freeze: core 1,814.88 x 1,209.60 um (1.500:1), 52.0 % at start, 62.0 % final with the spares |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1, no TopMetal2 | signals on Metal2-5, no TopMetal2 shape | signals on Metal2-5, no TopMetal2 shape | signals on Metal2-5, no TopMetal2 shape | signals on Metal2-5, no TopMetal2 shape |
| Static IR drop | 3 % per rail | 0.077 % VDD at the chip's TopMetal2 landing points | 0.079 % VDD | 0.097 % VDD | 0.043 % VDD |
| Power at full load (goal of 2.0) | at most 16.0 mW, set from the power plan | 13.18 mW at the typical corner | at most 18.9 mW at 6.667 ns (limit): 17.74 mW, 118.2 pJ a step against 114.6 in 2.0 | at most 15.0 mW (goal of 4.0): 14.54 mW | at most 13.18 mW (goal of 5.0): 13.156 mW |
| Idle power | at most 15 % of full load | 6.5 % typical, 6.7 % slow, extracted parasitics | 7.5 % typical, 7.6 % slow | 7.9 % typical, 8.1 % slow | 9.0 % typical, 9.1 % slow |
| Clock gating | at least 90 % of flops gated | 99.3 % (6,885 of 6,932 synthesized flops) | 99.3 % (7,105 of 7,152 flops) | 99.3 % (6,890 of 6,937 flops) | 99.3 % (6,736 of 6,783 flops) |
| Size | about 31,000 cells (estimate) | 46,687 synthesized cells (46,685 and the mend's two) | at most 62,000 cells (limit): 48,395 | at most 62,000 cells (limit): 46,927 | 41,751 cells (goal 41,751 with the mend); synthesis 663,059 um2, 7.0 % under 2.0 against the 10 % target (missed); cell area 882,629 um2 (goal 885,000) |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Coverage, mutants | 90 % lines and branches, 85 % and 70 % | 99.6 %, 99.3 %, 100 %, 95 % | 99.6 %, 99.3 %, 96.7 %, 85 % | 99.6 %, 99.5 %, 100 %, 95 % | 99.6 %, 99.3 %, 100 %, 95 % |
| Clock tree (floorplan notes) | clk_core skew 0.30 ns slow, 0.12 ns fast, insertion 2.20 ns slow | skew 0.239 and 0.083 ns, insertion at most 2.142 ns, 2,141 cells | registers 0.25 and 0.10 ns skew, 2.20 and 0.90 ns insertion, SRAM clocks at most 1.05 and 0.50 ns: skew 0.216 and 0.079 ns, insertion at most 2.171 ns, SRAM clocks 0.791 to 0.966 ns, 2,287 cells | the 2.0 register targets, SRAM clocks at most 2.00 and 0.90 ns: skew 0.219 and 0.091 ns, insertion at most 1.995 ns, SRAM clocks 1.816 to 1.896 ns, 2,222 cells | the 2.0 targets: skew 0.193 and 0.071 ns, insertion at most 2.311 ns slow (target 2.20 ns, missed) and 0.881 ns fast, 1,478 cells |
| Scan (2.0) | balanced chains | 87 (clk_cfg), 977 and six of 978 flops | 87 (clk_cfg), five of 1,009 and two of 1,010 flops | 87 (clk_cfg), four of 979 and three of 978 flops | 87 (clk_cfg), three of 956 and four of 957 flops |
| Spare cells (2.0) | a whole group within 150 um of every cell, 120 um planned | 149 groups placed with the cells, worst 114.6 um as released; after the mend one group is not whole and the worst distance to a whole group is 171.6 um (reported, not judged) | 149 groups, worst 116.5 um as released; 180.0 um after the mend | 160 groups, worst 116.0 um as released; 182.2 um after the mend | 150 groups, worst 114.3 um as released; 177.7 um after the mend |
| Register port mend | a held request performed once or not at all (interface, Resets) | an inverter and an a21oi of spare_g070; no cell added, removed, resized or moved; 7 nets rerouted | spare_g089; 8 nets rerouted | spare_g088; 9 nets rerouted | spare_g089; 7 nets rerouted |

The own checks hold the clock tree targets of the floorplan notes and its
transition limit of 0.23 ns on extracted parasitics at both corners. The
2.0 sign-off configuration holds a power goal and a setup goal of
+0.56 ns (the 1.3 figure, run 018, 3f702b0), both set from the power plan
before the first 2.0 run (floorplan notes, Power recovery). The 3.0 configuration includes the
locked 150 MHz limits and adds a setup goal of +0.10 ns, written before
the first 3.0 layout run (floorplan notes, Release 3.0: 150 MHz). Its clock
targets are planned branches for the registers and the SRAM clocks.

## Building

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
tools/README.rst (with their versions and the step each one runs), the
open-source OpenROAD and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`build/` may be a link to a cache folder, since every result is rebuilt
from the committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of 1.0, 2.0, 3.0, 4.0 and 5.0 with the release tests and their failing cases, synthesis, placement, equivalence, early sign-off and floorplan checks, and the sign-off summary's cases |
| `make v2-layout` to `make v5-layout` | the released layout of 2.0, 3.0.1 (at 6.667 ns), 4.0 or 5.0 in build/vN/layout/, from the register port as released |
| `make v2-mend` to `make v5-mend` | the register port mend in metal on that layout, in build/vN/mend/: release 2.0.1, 3.0.2, 4.0.1 or 5.0 |
| `make v2-views` to `make v5-views` | the hand-off views of the mended layout in build/vN/views/ |
| `make v2-signoff` to `make v5-signoff` | the sign-off run of one release with its own checks, port check, known paths and power report |
| `make v2-equiv-mend`, `make v2-equiv-mend-case` (and v3 to v5) | the mended layout against the mended RTL, and its case that must fail |
| `make v2-mend-compare` (and v3 to v5) | the nets rerouted and the mask layers changed by the mend |
| `make reg-reset-test`, `make reg-reset-test-case` | a register request held through a clk_cfg reset, on the RTL of every release, and its failing case |
| `make v5-tests`, `make v5-test-cases` | the 5.0 tests beside the bench (display stream against 2.0, unit tests, arc lists, cuts, latency, setup reset) and their failing cases |
| `make -j3 signoff` | 2.0.1, 3.0.2, 4.0.1 and 5.0 from a clean checkout, with their equivalence jobs and cases and every release run, then the 3.0 LEF compare against 2.0, and a summary of every step |

Every step of `make signoff` runs whatever failed before it, and keeps its
output and exit status in build/vN/signoff_steps/. The summary at the end
gives each release PASS, OPEN or FAIL, and only PASS is signed off. A failed step counts as OPEN only
where a row of signoff/pending names it and the step printed the row's
quoted figure, and a row whose step passed or whose figure was not printed
fails. The make ends with an error on any FAIL. signoff/pending holds the
two misses of 5.0. Run 035, a clean clone of c9e64fe, gave 2.0.1, 3.0.2
and 4.0.1 PASS and 5.0 OPEN, with every view equal to run 034's, and make
exited 0 after 140 minutes.

The hand-off views are GDS, LEF, the netlists, functional and shift
Liberty at the slow and fast corners, SPEF, and self-contained SDC per mode
and corner. The release notes list the make targets of every release.

## Open items

Releases 2.0.1, 3.0.2 and 4.0.1 have nothing open against a target, and
no bench item is pending. Release 5.0 is open. Releases 1.0 to 1.3, 2.0,
3.0.1 and 4.0 are withdrawn (Status). The known weaknesses are
listed below in a line each, and in full, with those of 1.0 to 1.3, in the
release notes (Open items).

- 5.0 misses its area target (7.0 % under 2.0 against 10 %, run 031) and its slow-corner tree insertion target (2.311 against 2.20 ns, run 032, 39ae4ba, a row of signoff/pending); its power (13.156 mW) leaves 0.2 % of the 13.18 mW goal.
- 5.0 underruns on a run of 80 or more arcs whose chords all drop (make v5-dropped-arcs-miss), and its equivalence case gives no answer (exit 2, a row of signoff/pending).
- No 1.x layout carries the mend, and the sign-off runs of run 035 did not compare the lock, since its clone stood outside the project's folder (a separate lock run passed).
- The mend's frozen check does not count the released gate whose output it leaves open; the stage's own checks and the equivalence jobs cover it.
- The register port reset test runs on the RTL; the mended netlists are proved equal to the mended RTL, not simulated with the test.
- After the mend, one spare group in each release is not whole, and the spare check then reports the reach without judging it.

- Sign-off's DRC does not check metal density in any release, and the block has no metal fill of its own.
- 4.0 holds into the list SRAMs by +0.087 ns at the fast corner, and its full-load power leaves 3 % of the 15.0 mW goal (run 028, b953826).
- The 4.0 tree stage's buffers were chosen by trials at the tree stage, with 0.205 ns of insertion in hand.
- No 4.0 run draws a list that lasts longer than a frame, and the reset cut above entry 511 rests on one probe.

- Mutants 90 and 98 of the 3.0 draw survive. 94 is caught only by the setup reset test, 15 only by the multiplier's unit test.
- The bench runs 6.667 ns as 6.668 ns, so the 3.0.1 bench, power and idle figures are from 149.98 MHz (run 026, 2b24e1b).
- The tracker's edge-order runs reach only the clock offsets that their periods and seeds give.
- The worst 3.0.1 path (+0.257 ns, run 026, 2b24e1b) is a list SRAM read-back, and a metal-only change near an SRAM must time it again.
- The SRAM clock branches are built after the tree, and a later tree stage must keep them.
- Idle power is 7.5 % of full load in 3.0.1 (run 026, 2b24e1b) against 6.5 % in 2.0 (run 022, 3ba2c39).
- 2.0 has 46,685 cells (run 022, 3ba2c39) and 3.0.1 48,393 (run 026, 2b24e1b) against the estimate of about 31,000.
- Review row M7 (the arc credit wait) stands for both grades, and K1 and K3 for the next metal-only change.
- The 2.0 power figure rests on the workload run alone, whose arcs are few.
- The 2.0 spares keep reach margin against movement, not against use.
- The 2.0 clock tree figures move by tens of picoseconds between settings of the tree stage.
- The hand-off Liberty models leave out the reset inputs' set_max_delay bounds, so the chip must bound them.
- An assertion alone shows that no read sees the 2.0 multiplier's delay line between chords.
- The random-start reset runs of 2.0 use seeds chosen for the 1.0 RTL.
- Mutant 98 of the 2.0 draw survives, and the sign-off rtl check alone rests 276 compare points on random cycles (run 021, 5d3859e).

## Documents

doc/ holds the specification (function, number formats, chord setup
arithmetic, step stream timing, error analysis), the interface (ports,
handshake, register map, resets, collisions), the microarchitecture notes,
the floorplan and clocking notes, the design review, the verification and
integration notes, and the release notes. runs/ holds the table of layout
runs and a record of each run that decided something. tools/README.rst
names the tools, their versions and the step each one runs.
