Stroke generator verification
=============================

The stroke generator is checked at its ports against a reference model that
predicts every output cycle of a list. One self-checking testbench
(``tb_stroke_gen``) drives the register port and frame_sync as the host and
the display timing block would, and compares each cycle in which dac_valid
is high with the model's stream. It has twelve runs, which pass in two
simulators and at two setup multiplier counts. Five of them start the
sign-off simulator from a random state before the first reset. Coverage and
mutants come from the sign-off command, and short checks of our own cover
scan shift, reset to known values, clock gating, idle power and the layout
figures.

Figures in this document come from our runs at commits bd8b0dc and
c378ea4, each named where it is given.

Reference model
---------------

The model (class ``stroke_model``) follows the stroke generator
specification step by step: it reads the list into segments (arcs through
the shared sine table, characters through the font matrix, blank cycles
for entries that give no chord), cuts segments into chords of at most 256
steps, evaluates the warp with the nine multiply-adds in the specification's
order, rounds to forward differences, forms the chord and dwell
intensities, and runs the step engine with its blank and dwell cycles. All
arithmetic is on 128-bit integers, so the stream is bit-exact, with one
entry for each cycle from the first step of a list to its last.

Beside the integer path, the model measures its own error against real
arithmetic. At every step it evaluates the warp in double precision at the
ideal point of the segment and keeps the largest difference from the 48-bit
position, in output LSB. It also tells whether a warp lies inside the slope
range of the specification's error analysis. The error bound itself is
stated in the stroke generator specification (Error analysis) and held in
the model as one constant, which both the self-test and the testbench use.

The model self-test (``model_selftest``) holds the model to expectations
worked out apart from it: straight lines under the identity warp in plain
integer arithmetic, dwell to I at SETUP_MULTIPLIERS 1, 2, 3 and 4, blank
cycles of each kind, a rotated glyph whose strokes wrap past font word
1023, full and clockwise arcs, the three ways a list ends in error, output
saturation, half-up rounding, the gain table index and its limit, and a
cubic warp and eight random warps, each inside the analysed slope range and
under the error bound. Our run (``make model-test``) gave 50 checks passed,
none failed, with largest errors of 0.078 LSB (cubic warp) and 0.082 LSB
(random warps).

Testbench
---------

The testbench keeps an image of what the host has written (fill banks,
font, staging and live sets, STATUS) and asks the model for the stream of
each frame before it raises frame_sync. On every run:

- the output monitor compares every valid cycle with the model and fails
  on a step outside a list, a list that ends early or late, and dac_valid
  high more than 8 cycles after an aborting frame start or 3 cycles into a
  core reset;
- concurrent checks require dac_x, dac_y and dac_intensity to be zero
  while dac_valid is low, and no output to be unknown once a reset has
  acted;
- the host side checks that reg_ack lasts one cycle and answers an open
  request, and that reg_rdata holds between acknowledges;
- every STATUS read fails on a set underrun bit;
- the register map, STATUS and read data are compared with the image,
  where the image knows the word;
- every modelled frame whose warp lies in the analysed range fails when the
  model's error against real arithmetic reaches the error bound.

The bench reads SETUP_MULTIPLIERS from the PARAMS register and gives it to
the model, so it runs at the value the RTL is built with (1, I = 80).

The RTL's own assertions (chord_setup, frame_ctrl, list_fetch, step_engine
and transform) run in both simulators. Each starts at the first core reset
that its module samples, through a one-bit flag that only the assertions
read and that synthesis drops (the netlist stayed at 47,027 cells and
6,895 registers).

Runs
----

The runs are named by their test plusarg, and the seeds are their +seed
plusargs. The last column names the design review findings that each run
covers.

=======================  ===================================================  ==============
Run                      What it covers                                       Findings
=======================  ===================================================  ==============
test=workload            A sustained list without dwell (every chord at       R10, R13, R15
                         least I steps), every step against the model; the
                         throughput figure steps_per_kcycle; 4,000 idle
                         cycles with dac_valid low after the gates close;
                         the windows that the power check uses; the same
                         list at the next frame start
test=random              Seeds 1 and 2. Random font, warp, gain table and     R1, R3, S1, S4,
                         step shift, and three random lists of every entry    C7
                         type; the third moves the warp origin up to
                         2^23 - 1 so that vectors run off the field; prints
                         the model's error against real arithmetic
test=review              Directed cases: frame start before any commit and    R1, R3, R6,
                         after a core reset in the middle of a fill, commit   R14, R15, S1,
                         refused while core_reset is set, back-to-back        S3, S4
                         vectors, moves and arcs with their end points,
                         zero-length entries and full circles, steps below
                         one LSB, chords entering from off screen, a vector
                         running off the field, a short chord after a long
                         one, 300 ATTR entries between vectors, blanks
                         around the drawn part, a list without chords, arcs
                         of radius above 32767
test=regport             Reset values and read-back of every register,        R2, R4, S3,
                         unlisted and reserved addresses, font and fill       C4
                         bank read-back, writes dropped while a commit is
                         pending, a commit and a write raised at each of 37
                         offsets from -12 to +24 clk_core cycles around the
                         frame start, the sticky bits set together and
                         cleared one by one, host font accesses while
                         characters are drawn, and 300 region 0 and region
                         3 transfers, mostly back to back, each reg_ack
                         predicted from the recorded clock edges
test=errors              Illegal opcodes 7 to 15, CHAR with bit 7, arc        R7
                         sweeps outside -1024 to +1024, 512 entries without
                         END, glyphs of 63 strokes wrapping past font word
                         1023, a frame start while a list is drawn (with a
                         commit made meanwhile), and a second frame start
                         before the first step
test=corners             Every arc start and chord angle on a circle of       R14, S4
                         radius 32767, warps that put every step of a row
                         and a column on half an LSB (rounding of P0 and
                         D1), 300 full circles of radius 0 (38,400 blank
                         cycles), step lengths one bit from each gain index
                         boundary
test=reset_core          Seeds 4 and 11, random start. Core reset of          R5, S2, S3,
                         minimum length (320 ns) in the middle of a list,     C4
                         then no drawing until the host clears core_reset,
                         reloads and commits; the reset at 30 positions
                         through each of five transfer kinds (150
                         transfers); requests raised during the reset; the
                         first access after every reset
test=reset_cfg           Seed 13, random start. The same for the port         R5, S2, C4
                         reset, while lists are drawn back to back
test=reset_both          Seeds 19 and 24, random start. Both resets           R5, C4
                         together, in the middle of a list and at the same
                         30 positions of each transfer kind
=======================  ===================================================  ==============

Findings R8, R9, R11 and R12 concern area, floorplan and electrical limits,
and are covered by the first-synthesis record, the floorplan check and
sign-off, not by the testbench.

Random-start reset runs
-----------------------

The five reset runs add ``+verilator+rand+reset+2 +verilator+seed+N`` with
N equal to their bench seed, so the sign-off simulator fills every flop,
latch and memory of the design with random values before the bench applies
the first reset at its minimum length. The other seven runs start from
zeros. The sign-off simulator's own start options come before a run's
plusargs, and the run's own are the ones that take effect.

We checked that the start really differs by reading a few registers
inside the design at 0.5 ns, before the first reset acts, in a probe that
is not part of the bench (which never reaches inside the design):

===============  =====  =============  ==============  ==============  ============
Start            run    core reset     chord_setup     chord_setup     chord_setup
                        synchronizer   sequence_valid  interval_count  tags (w, r)
===============  =====  =============  ==============  ==============  ============
zeros            0      00             0               0x00            0, 0
random, seed 4   1      10             1               0x5c            0, 1
random, seed 11  0      11             1               0x23            0, 0
random, seed 13  0      00             0               0x76            1, 1
random, seed 19  1      11             1               0x7a            1, 0
random, seed 24  1      10             1               0x7f            1, 1
===============  =====  =============  ==============  ==============  ============

Before the assertions waited for their reset, seed 3 stopped every reset
test at 4 ns on frame_ctrl's start_or_abort check. With the guard all three
reset tests pass from seeds 1 to 12.

The values that a seed gives depend on the simulated model, so a seed is a
sample and not a fixed state. In the mutant check's netlist one RTL edit
elsewhere changed which seeds expose the unreset setup unit (below).

Setup multipliers
-----------------

The bench runs at SETUP_MULTIPLIERS 1, the value the RTL is built with.
``make bench-sm2`` runs every run again at 2 (interval 40) through a second
top that sets the parameter. Both use the simulator in the tool notes, in
which the random-start plusargs have no effect, so those runs start from
unknown values instead.

=================================  ================  ===================================
Run at commit c378ea4              Result            Figures
=================================  ================  ===================================
``make bench``, SM 1               12 of 12 runs     steps_per_kcycle 1000; largest
                                   passed, 13 s      model error 0.065 LSB (random,
                                                     seed 1); transfer timing 0 of 300
                                                     off
``make bench-sm2``, SM 2           12 of 12 runs     steps_per_kcycle 1000; largest
                                   passed, 17 s      model error 0.083 LSB (random,
                                                     seed 1); transfer timing 0 of 300
                                                     off
Sign-off bench, SM 1               16 of 16 items    steps_per_kcycle 1000; largest
                                   passed, 71 s      model error 0.076 LSB (random,
                                                     seed 2); the twelve runs take
                                                     11.1 s of simulation
=================================  ================  ===================================

The two simulators draw different random numbers from the same seed, so
the random runs and the random positions of the other runs cover different
cases in each.

Coverage and mutants
--------------------

Both come from the sign-off command's coverage and mutant checks, run with
the bench and in CI (``--only lock,design,bench,coverage,mutants``). Our
run at commit c378ea4 took 74 s for coverage and 247 s for mutants on four
threads.

==================  ========  ==========  =================================
Measure             Result    Limit       Not reached or not caught
==================  ========  ==========  =================================
Lines               99.56 %   90 %        911 of 915; four lines of one
                                          step engine branch
Branches            99.24 %   90 %        393 of 396
Mutants, all        100 %     85 %        30 of 30 caught, 1 proved
                                          equivalent and replaced
Mutants, control    95 %      70 %        19 of 20 caught, 1 proved
                                          equivalent, 1 set aside;
                                          number 99 survives (below)
==================  ========  ==========  =================================

The three branches not reached:

- the step engine's branch for a list that ends while the engine waits in
  blank cycles for the next chord, which only an underrun reaches;
- the step engine's limit on its count of blank cycles waited (65535);
- the saturation of the blank count in transform, which no list can reach
  (see below).

Three mutants of the default draw survived every run before these changes.
Each is now caught by a run that drives only the ports:

- The bridge's state machine with the match of its idle state inverted.
  The acknowledge level then falls one clk_core cycle late, in the first
  idle cycle instead of on leaving the release state. Nothing functional
  follows, since the port waits for the low level anyway, but about one
  transfer in three then takes its next request a clk_cfg cycle later.
  The stroke generator interface (Register port handshake) now gives the
  edge count of every step of a transfer, and test=regport predicts each
  reg_ack of 300 transfers from the recorded edges of both clocks. The
  mutant is off the counts at the sixth transfer.
- The port's ``ack_low_before`` with ``!ack_seen`` stuck at 1. The port
  then takes a waiting request after one low sample of the acknowledge
  level instead of two, one clk_cfg cycle early on every back-to-back
  transfer. The same check catches it at the second transfer.
- The setup unit's clock gate enable with the core reset inverted, which
  closes the gate during a core reset while run is low. A reset in the
  middle of a list still clears the unit, because run is high in the first
  cycle of the reset and the gate is open for it, and no run showed a
  difference after a reset of an idle unit. The reset at power-up leaves
  the unit as it started, so a random start shows the mutant. In about one
  start in three (8 of 30 seeds at commit bd8b0dc), the first list then
  hangs or draws wrong steps. The five random-start reset runs use seeds
  that do so at that commit, and all five catch it. The chance that all
  five miss after the start values have been drawn anew is about
  (2/3)^5, or 13 %. After the rewrite of the setup unit's interval
  counter we ran each of the five alone against this mutant (number 95)
  again, at commit c378ea4 on the mutant check's own build. Each still
  fails it, so the seeds stay. Both reset_core runs and reset_cfg find
  their first list unfinished, and both reset_both runs see a step that
  differs from the model.

Survivor 99
~~~~~~~~~~~

One control mutant survives: the reload of the setup unit's interval
counter with bit 1 inverted, so that chords are launched every 78 cycles
instead of 80 at SETUP_MULTIPLIERS 1 (38 instead of 40 at 2). The draw
picked it once the rewrite of that counter under one enable put the
constant into an expression of its own. The bench compares every cycle of
a list with the model, dwell cycles included, and every chord of every run
is launched through this counter. So neither a missing check nor an
unreached case lets it through. It changes no behaviour that the
specification fixes:

- The step engine holds each chord for max(n, I) cycles with its own
  count, and takes the next chord from the shadow set only when that count
  and the chord's blank cycles have run out. The setup unit's counter only
  spaces the launches of its multiplier schedule, which needs
  9 ceil(8 / SM) issue cycles (72 at SM 1).
- With the reload at 77 a chord is launched two cycles sooner and then
  waits, finished, in the setup unit or in the shadow set. The rule that
  allows at most one chord in the setup unit beyond a full shadow set is
  unchanged, so the unit runs at most about one chord ahead of the design
  and never behind it. In test=review 47 launches came 78 cycles after the
  one before and 260 came after 80, held back by a full shadow set. The
  chords and their order are the same, each reaches the shadow set no later
  than before, and the engine takes each in the same cycle.
- What moves is the work upstream. The transform and the list fetcher take
  their entries up to one chord earlier, so list_error is set earlier and
  the transform's font reads move, which can change how long a host font
  access waits. The specification fixes neither cycle. list_error is set
  when the transform reaches the ending entry, at a time that it leaves
  open, and a font access can take longer than the table of transfer steps.
  A test that judged either would test this implementation and not the
  specification.

Because a port does change, the sign-off proof cannot replace the mutant,
and it stays listed as a survivor. The second point is an argument and not
a proof, since it assumes that an earlier take never delays the transform
or the fetcher, which wait only on their ready signals. We checked it in
probes outside the bench, with the mutant in a copy of the RTL, printing
every valid output cycle and every reg_ack with its read data by cycle:

==========================================  ==============================================
Probe at commit c378ea4                     Result
==========================================  ==============================================
The twelve runs, at SM 1 and at SM 2        the same port trace as the design in all 24
Random 3 to 10, regport and errors 5 to 7   the same port trace in all 14, at SM 1
200 ten-step vectors, illegal opcode last   the same 15,920 list cycles; with STATUS read
                                            back to back, list_error first read set at
                                            list cycle 15,217 instead of 15,309
Reload 75 or 71 (interval 76 or 72)         review, workload and random seed 1 pass
Reload 70 (interval 71)                     the same three runs fail at the first step
                                            of their first drawn list
==========================================  ==============================================

By the same argument every reload from 71 to 79 draws the same steps, of
which we simulated 71, 75 and 77. The counter is needed, but its last eight
cycles only match the setup unit's pace to the engine's, and that is not
seen in the step stream.

Own checks
----------

Each prints one line ``CHECK name PASS|FAIL figure`` and runs from ``make
own-checks``, which ``make signoff`` calls. ``make own-checks-cases`` gives
each check a small broken input and requires it to fail with a measured
figure.

======================================  ================  =============================================
Check (make target)                     View              What it measures
======================================  ================  =============================================
Scan shift (own-scan-shift)             placed DEF        Traces the eight chains from scan_in to
                                                          scan_out, requires each to end at its own
                                                          output, stay on one clock and leave no flop
                                                          out but those named to stay off (the spare
                                                          flops of 1.2); then shifts a 96-bit pattern per chain
                                                          at 25 MHz in the simulator and requires each
                                                          bit out after exactly the chain length
Four-state reset, RTL and netlist       RTL, synthesized  Holds both resets for 16 clk_cfg cycles from
(own-four-state-rtl,                    netlist           an unknown start and releases them apart;
own-four-state-synth)                                     over 400 clk_core and 170 clk_cfg cycles no
                                                          control output is unknown and the display
                                                          data are zero while dac_valid is low
Clock-gate fraction (own-clock-gates)   synthesized       Follows each flop's clock to its root and
                                        netlist           counts the flops behind at least one gate;
                                                          at least 0.90
Idle power (own-idle-power)             final DEF,        Runs test=workload on the layout's netlist,
                                        extracted         dumps activity in its full-load and idle
                                        parasitics        windows, and compares standard-cell power;
                                                          idle at most 0.15 of full load
Utilization (own-utilization)           placed DEF,       Starting utilization from the synthesized
                                        netlist           cells and SRAMs, 52 % within 2 points
Outline (own-outline)                   final DEF         Die and core aspect between 1.45 and 1.6
Supply pins (own-supply-pins)           final DEF         VDD and VSS pins on TopMetal1 only
TopMetal2 (own-topmetal2)               final GDS         No shape on TopMetal2 or TopVia2
Clock tree (own-clock-tree)             final DEF         Insertion delay and skew of each clock at
                                                          both corners
Clock slew (own-clock-slew)             final DEF         Slew at every clock tree pin, in each mode
                                                          and corner, against the clock-path limit of
                                                          the SDC
Spare cells (own-spares), release 1.2   final DEF         Every standard cell has a whole spare group
                                                          within 150 um; each group has the planned
                                                          mix and ties; every spare input is on a tie
                                                          net of its group and every output open
======================================  ================  =============================================

The own checks were not run for this document.

Continuous integration
----------------------

CI runs ``make ci``, which runs each of these targets even after another
has failed and ends with a count of those passed and failed:

- ``model-test``, the model self-test;
- ``ci-bench``, the sign-off command's lock, design, bench, coverage and
  mutant checks;
- ``equiv-place`` and ``equiv-case``, equivalence of the placed design
  with the RTL, and a netlist with one gate changed that it must find
  unequal;
- ``ci-early``, the sign-off command's early checks on the placed design;
- ``check-floorplan`` and ``check-floorplan-case``, the floorplan and scan
  targets on the placed design, and a grid without its Metal5 stripes
  that the check must fail;
- ``own-checks-cases``, every own check on its broken input;
- ``error-bound-cases``, the model self-test and ``make bench`` with the
  error bound narrowed to 0.01 LSB through a second top (the two cases in
  tests/cases), each of which must fail on the bound alone.

``make bench``, ``make bench-sm2`` and the own checks on the real layout
run outside CI, the latter in ``make signoff``.

Release 1.1: intensity limit
----------------------------

The intensity limit (INTENSITY_LIMIT, the change of release 1.1) is made as
an ECO, so rtl/, model/ and tb/ stay as released and the change stands as
three patches in ``eco/intensity_limit/``. ``make eco-source`` applies them
to a copy under ``build/eco/intensity_limit/src``, and the ECO's design
file (``eco/intensity_limit/design.json``) points the bench and the sign-off
configuration ``signoff/stroke_gen_intensity_limit.toml`` at that copy. The
model and bench patches were written from the interface and specification
notes, not from the RTL patch, and by another author.

The model patch adds the live limit (reset 0xFFF) and caps ci before the
dwell term, as the specification's intensity section gives it. The self-test
gains four checks (limit reset value, cap with the dwell term taken from the
capped value, limit equal to ci, limit 0), and ``make eco-model-test`` gives
54 passed, 0 failed.

The bench patch adds the register to the host image (staging and live, reset
0xFFF, copied at the take, refused while a commit is pending) and three
checks that hold in every run:

- the assertion ``a_intensity_within_limit`` in the interface: dac_intensity
  is never above the live limit, whose image the bench moves two cycles
  after the frame start that takes the commit, as the RTL's live set does;
- a second model with the release 1.0 formula: every prediction made with
  the limit at 0xFFF must equal it bit for bit;
- the step stream against the patched model, as before.

Sign-off allows twelve runs and the bench already had twelve, so the new
cases are phases of existing runs:

============  ==================================================================
Run           Intensity limit cases
============  ==================================================================
regport       reset value 0xFFF, read-back with bits 31:12 reading zero, a write
              while a commit is pending (dropped, write_refused set, value kept),
              read after a core reset, the write and commit sweeps with the limit
              alternating between 1200 and 0xFFF, and the one-bit neighbours of
              0x005 (0x00D, 0x045, 0x085, 0x105, 0x205, 0x305) reading zero and
              leaving write_refused clear when written during a pending commit
errors        a new limit written and committed while a list is drawn (3000 to
              700, 700 to 0xFFF, and 1200 to 0 across an aborting frame start):
              the old list keeps its limit to its last step and the next list
              has the new one from its first; an abort followed by the earliest
              take (0xFFF to 100, frame_sync low for one sample between)
corners       one list under 20 limits: 0, 1, 0xFFE, 0xFFF and each chord's ci
              and di with one more and one less; then 0xFFF over a live 0 on a
              workload-like list, against release 1.0
random (two)  a fourth frame with a random limit from 0 to 3000
workload      the limit never written: the stream at the reset value is release
              1.0's
============  ==================================================================

Each new check was seen to fail once. With the model and bench patches on
the release 1.0 RTL, five of the twelve runs fail (regport: ``read 0x005
gave 0x00000000, expected 0x00000fff``; errors: ``a_intensity_within_limit:
intensity 3600 above the live limit 3000``; corners: ``intensity 4095 above
the live limit 4094``; both random runs on the assertion). The comparison
with release 1.0 passes on the 1.0 RTL by nature, so it was seen to fail
with a model that caps at m - 1 on the patched RTL (workload, corners and
random seed 1 fail). These were probes, and none stands as a test.

Coverage and mutants of the patched RTL come from the ECO's sign-off run
(figures in the release record of 1.1). In the default draw no mutant fell
in the lines that the RTL patch changes, and the one survivor is mutant 99
of the base. Seeds 2 and 3 of the draw were run as probes on the final
patches to put mutants into the change:

=======  ==========  ========  ==============  =============================================
Draw     All logic   Control   In the change   Survivors
=======  ==========  ========  ==============  =============================================
default  30 of 30    19 of 20  none drawn      chord_setup.sv:173 (mutant 99)
seed 2   27 of 30    20 of 20  1, caught       reg_bridge.sv:56, stroke_gen.sv:208,
                                               arc_offsets.sv:56
seed 3   27 of 30    18 of 20  none drawn      intensity.sv:74, reg_port.sv:54,
                                               chord_setup.sv:127, list_fetch.sv:140,
                                               list_fetch.sv:40
=======  ==========  ========  ==============  =============================================

Every survivor lies outside the changed lines (intensity.sv:74 is a line of
release 1.0 in a file that the patch touches). They are weaknesses of the
release 1.0 bench, which the ECO may not change outside its patch.

The abort-then-take phase and the neighbour addresses were each seen to
fail once on a bad input: with the bench's limit image moved before the
frame start, the new phase fails on ``a_intensity_within_limit: intensity
4000 above the live limit 100``; with the monitor that does not close the
aborted list's tail, it fails with 835 monitor errors; and an RTL that
decodes 0x005 from the low address byte alone fails test=regport (0x105,
0x205 and 0x305 read 0xFFF, and a pending-commit write to an alias sets
write_refused).

CI applies the patches and runs the patched model self-test
(``eco-model-test``) and the ECO's sign-off bench (``eco-bench``: lock,
design, bench).

Release 1.2: spare cells
------------------------

Release 1.2 changes no RTL, model or bench: the spares drive nothing. The
sign-off bench, gate-level runs, equiv and rtl checks run on the 1.2
netlist with the 1.1 design and synthesis, and pass as for 1.1 (run 013).

The own spare check (``make own-spares``, ``checks/layout/spares.py``)
reads the final DEF and the kit's LEFs and the planned mix and ties from
the plan script, where they are written once. It passes only if every
standard cell (fill and decap aside) has a whole group within 150 um, each
group has exactly the planned spares and ties, every spare input is on a
tie net of its own group, no spare output is connected, and each tie net
carries its own tie's output and nothing outside its group. A group that
is off its mix does not count as whole. On the 1.2 layout it reports 110
whole groups, a worst distance of 149.6 um and 0 misses, in under 3 s. Its
bad input (``tests/cases/checks/spares_group_short.def``, cut from the 1.2
layout by ``spares_cut.py`` with one group missing its xor2) fails with 9
misses, 8 cells beyond reach and 1 in the group's mix. Removing a whole
group from the full layout gave 246 cells beyond reach (181.8 um at
worst), and wrong wiring (an output tied in, an input left open, a wrong
master, another group's tie) gave 8 misses.

The scan-shift check now takes a name pattern of flops kept off the chains.
On the 1.2 layout the 220 spare flops match ``spare_g*`` and are counted
apart in its figure; every other flop must still be on a chain. The idle
power check skips an output pin on no net when it counts drivers without
extracted parasitics; every other such driver still stops it.

Equivalence
~~~~~~~~~~~

The sign-off rtl check rests 281 compare points (the high partial product
of the setup multiplier) on random cycles. The equivalence job now proves
a routed ECO layout in two steps: the patched synthesis against the
patched RTL in replace mode with the synthesis' hints, which proves the
products, and the routed netlist against that synthesis register by
register. On the 1.1 and the 1.2 netlists both steps pass in about 20 s.
Before it, the routed 1.1 netlist was tried against the RTL in one step
with the tool's suggested resets, in one step with the synthesized netlist
as a hint, and cone by cone with the open tools:

=========================================================  =========  ============================
Attempt                                                    Wall time  Result
=========================================================  =========  ============================
One step, the tool's suggested resets, both hint folders   1,792 s    no answer, 118 points open
One step, the synthesized netlist as last hint stage       1,551 s    pass, from the search alone
Open tools, cone by cone against the formula               315 s,     dwell product proved;
                                                           900 s      arc cosine product open
Two steps (synthesis, then register by register)           22 s       pass
=========================================================  =========  ============================

The two steps pass on the 1.2 netlist too (``make spares-equiv``). The 1.2
netlist with its first and2 made an or2 fails the second step with two
differences (``make spares-equiv-case``), one NAND of the dwell product
made a NOR failed it at the dwell register, a wrong synthesized netlist
fails the first step, and a budget of 5 s ends with no answer (exit 2).
The second step pairs registers one to one, by name where the names
agree and by function where a register was renamed, and lists the unused
spare flops as unpaired in the candidate.

Release 1.3: host blanking
--------------------------

Host blanking (BLANK on CONTROL bit 1) is made on the spares of release 1.2,
so its RTL, model and testbench changes stand as patches in ``eco/blank/``,
applied by ``make blank-source`` to a copy of the 1.1 sources. The model and
testbench patches were written from the specification and the interface,
not from the RTL patch, and by another author.

Model
~~~~~

The model keeps BLANK by clk_core edge (class ``blank_register``). A write
at edge W leaves every step registered up to W as it was and darkens or
lights those registered from W + 1 on. The model counts from the write edge
itself, so where that edge lies in the handshake is left to the testbench.
The stream of a list without writes is the 1.1 stream. The self-test has
twelve checks of blanking (positions kept, set on a lit step, cleared in a
dwell, a write before the first step, a write at and one edge before the
last step, old writes folded), and ``make blank-model-test`` gives 66
passed, 0 failed. A model that applies a write to the step registered at
its own edge fails 7 of them.

Finding the write edge
~~~~~~~~~~~~~~~~~~~~~~

The testbench never reaches inside the design. An image of BLANK follows
every transfer at reg_req, reg_ack and both clocks, with the edge counts of
the interface's handshake table:

- the take is the first clk_cfg edge that samples reg_req high with the
  port ready and reg_req seen low since the last reg_ack;
- the write edge is the 4th clk_core edge after the take;
- the acknowledge level rises at the 5th, and reg_ack at the 3rd clk_cfg
  edge after that;
- the port is ready at the 4th clk_cfg edge after the 3rd clk_core edge
  after reg_ack rises.

Every region 0 and region 3 transfer between resets must show reg_ack at
that clk_cfg edge, in every run, so the image is held to the ports all the
time. A clk_core edge at the time of a clk_cfg edge counts as before it.
From release 3.0.1 every other clk_core edge is ordered against the
clk_cfg edges by its time (Release 3.0.1, Edge order).

The handshake table does not cover the first request after a reset, and
the image does not use the take edge that the interface gives for it
(Resets). That write edge is placed in a window bounded below by the
request and above by reg_ack, one edge earlier than the acknowledge level
(up to 3 edges wide).
The steps in the window may be lit or dark, and once reg_ack bounds it, one
write edge in the window must explain every step drawn meanwhile.

Resets are followed as the interface states them:

- a clk_core reset clears BLANK within 3 edges, when dac_valid is low as
  well;
- in a clk_core reset alone the host holds its request until the port ends
  the transfer with reg_ack, and the image does not take that request
  again;
- a CONTROL write whose edge came before the clk_core reset was sampled is
  performed, and any other write in flight leaves BLANK unknown until the
  reset has acted;
- a clk_cfg reset that cuts a CONTROL write leaves BLANK unknown until
  CONTROL is read back.

The write edge is a define of the testbench (``BLANK_WRITE_EDGE``, 4 by
default), so that a build with the 5th edge, where the acknowledge level
rises, can be shown to fail (below).

Checks
~~~~~~

- The output monitor and ``a_steps_match_model`` compare every step with
  the model under BLANK. X, Y and valid never change with BLANK.
- ``a_blank_dark``: while BLANK is known to be set, dac_intensity is 0 in
  every cycle, valid or not, also in a cut list.
- With BLANK at 0 the stream is the model's 1.1 stream bit for bit.
- CONTROL reads BLANK in bit 1 and zero elsewhere.

Runs
~~~~

Sign-off allows twelve runs and 1.1 already has twelve, so a run can hold
several tests, separated by commas, which run in that order in one
simulation. Each new test also runs alone (``+test=blank_list``). The 1.1
tests come first and are unchanged.

=============================  ===============================================================
Run                            Host blanking cases
=============================  ===============================================================
review,blank_list              set on a lit step and cleared in a dwell, set in a dwell and
                               cleared on a lit step, each write edge checked to fall on that
                               kind of cycle and the step after it checked to be the first
                               changed; set and cleared in the idle wait (the next list all dark,
                               then as the model); the write edge one edge before, at and after
                               the edge of the last step, for a list ending on a lit step and one
                               ending in a dwell, both values; the write edge at each offset from
                               2 edges before to 5 after the edge that samples frame_sync, with a
                               commit pending, which passes the take (1 after) and the list start
                               (3 after): the take and the list as without the write, the whole
                               list dark or lit; read-back after each
regport,blank_commit           0x3 commits and blanks (the list drawn dark), 0x0 and 0x2 while
                               the commit waits (no write_refused), 0x1 commits and lights, a
                               commit while one is pending; while core_reset is set 0x2 loads
                               BLANK with no flag, 0x3 and 0x1 load it and set commit_refused;
                               BLANK kept through the reload and commit; in a list with BLANK
                               set, 0x1 lights from the step after its write edge and the next
                               frame takes the commit, lit; in a list with BLANK clear,
                               0xFFFFFFFF darkens from the step after its write edge, sets
                               commit_pending alone, reads back 0x2, and the committed list is
                               drawn dark
reset_cfg,blank_resets         in the middle of a list, at the minimum length: clk_core reset
(seed 13, random start)        alone (BLANK cleared, first request a CONTROL read of 0, or a
                               write of 1 that reads back), clk_cfg reset alone (the list goes
                               on dark, first request a read of 0x2, or a write of 0 or 1 that
                               changes the list within its window), both resets together
                               (cleared; read, or write of 1); the first request raised in the
                               first clk_cfg cycle after the reset ends; a CONTROL write of 1
                               cut by a clk_core reset first sampled 2 and 1 edges before, at
                               and 1 edge after its write edge, each read back as 0
=============================  ===============================================================

For the frame start offsets, frame_sync must rise before the take once the
write edge is 4 or more edges after the frame start. The testbench
therefore predicts the write edge when reg_req rises, from the clock
periods and the port being ready, raises frame_sync to suit, and then
requires the take to give that same edge. In the sign-off run the eight
write edges fell exactly at offsets -2 to 5. The specification puts the
list start 3 edges after the frame start, so offsets 2, 3 and 4 are one
edge before, at and one edge after it. Offsets 3, 4 and 5 cover the same
for a list start 3 edges after the take.

In the cut writes, the write was performed when the reset was sampled at or
after its write edge (1 and 2 steps dark before the reset acted, as
required), and the first read after the reset gave 0 in all four.

Each run reports its CONTROL writes, commits of the 1.1 test included:
64 in review,blank_list and 138 in regport,blank_commit, all at the
table's edge, and 21 in reset_cfg,blank_resets, of which 4 fell in windows
of at most 3 edges.

Results
~~~~~~~

====================================  ==============  ====================================
Check                                 Result          Figures
====================================  ==============  ====================================
``make blank-model-test``             pass            66 passed, 0 failed
``make bench``, blank design file     12 of 12 runs   13.6 s
Sign-off bench                        16 of 16 items  9.2 s of simulation in twelve runs
Lines                                 99.57 %         928 of 932, limit 90 %
Branches                              99.26 %         404 of 407, limit 90 %
Mutants, all                          100 %           30 of 30, 1 proved equivalent,
                                                      limit 85 %
Mutants, control                      95 %            19 of 20, 1 equivalent, 1 set aside,
                                                      limit 70 %
====================================  ==============  ====================================

The four lines and three branches not reached are those of release 1.1
(``step_engine.sv`` lines 165 to 169 and ``transform.sv`` line 581). The
survivor in the control draw is number 99, the one described above
(Survivor 99): the reload of the setup interval count at
``chord_setup.sv`` line 173 falls from 79 to 77, so chords are launched two
cycles sooner and wait in the setup unit or the shadow set, while the step
engine keeps its own count. It lies outside the lines of this release.

The default draw has no mutant in the lines of the change. Nine mutants
made by hand in them were run against blank_list, blank_commit and
blank_resets alone, and each was caught:

=================================================  ========================================
Mutant                                             Tests that fail
=================================================  ========================================
BLANK not loaded by a write that commits           blank_list, blank_commit, blank_resets
BLANK loaded one edge late (the 5th edge)          blank_list, blank_commit, blank_resets
BLANK set only while bits 31:2 are zero            blank_commit (the write of 0xFFFFFFFF)
BLANK not cleared by the core reset                blank_list, blank_commit, blank_resets
BLANK loaded by a write to any register            blank_commit
BLANK loaded from bit 0                            blank_list, blank_commit, blank_resets
BLANK read back at every register address          blank_commit, blank_resets
BLANK not read back                                blank_list, blank_commit, blank_resets
dac_output without BLANK                           blank_list, blank_commit, blank_resets
=================================================  ========================================

Failing on purpose
~~~~~~~~~~~~~~~~~~

A testbench built with the write edge on the 5th clk_core edge, which the
interface named before its correction, must fail on the release 1.3 RTL::

   make bench DESIGN_JSON=eco/blank/design.json BENCH_DIR=build/sim_blank_edge5 \
     BENCH_EXTRA_FILES=+define+BLANK_WRITE_EDGE=5

It fails three runs and passes the other nine:

================================  ============================================================
Run                               First message
================================  ============================================================
review,blank_list                 step (101, 0, 0) ..., model (101, 0, 3000)
regport,blank_commit              step (101, 0, 3000) ..., model (101, 0, 0), then intensity
                                  3000 while BLANK is set
reset_cfg,blank_resets            the steps drawn around a CONTROL write of 0 fit no single
                                  write edge from 85140 to 85141
================================  ============================================================


Equivalence and own checks of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off equiv check proves the routed 1.3 netlist against the
synthesis of the patched RTL, and the rtl check against the patched RTL
(280 compare points of the multiplier rest on random cycles there, as in
1.1). The project's two-step job (``make blank-equiv``) passes both steps
in about 18 s; the second step pairs the BLANK register of the RTL
(``u_config_regs.blank``) with the spare flop ``spare_g040_00_sdfrbpq_1``
as a renamed register and leaves the 219 unused spare flops unpaired. Its
changed-gate case (``make blank-equiv-case``) fails with a difference, as
it must.

On 1.3 the own checks run on the 1.3 layout and the patched design
(``make blank-own-checks``). The scan-shift check sees chain 3 at 989
flops, one more than in 1.2, and 219 spare flops off the chains. The spare
check takes the spares that the stage used (``blank_spares_used.txt``),
lists them apart with their pins, holds every other spare to its release
1.2 state, and reports the reach of each kind's unused spares without
judging it. Its bad input for this mode
(``tests/cases/checks/spares_used_moved.def``, from
``spares_used_cut.py``: an unlisted nor2 with an input moved to a released
net) fails with one miss. ``make blank-reroutes`` fails when a clock net
other than the planned leaf is rerouted; with an empty plan list it fails
on that leaf.

Release 2.0: the new base
-------------------------

Release 2.0 is verified with the 1.3 testbench and model as they stand,
built as 1.3 builds them (the 1.1 and 1.3 patches applied to copies by
``make blank-source``); ``design_2_0.json`` points that bench at rtl2/.
Nothing in the testbench or the model changed, and no bench item is
pending.

==================================  =========================================
Check (sign-off run 021)            Result
==================================  =========================================
bench, twelve runs on the RTL       16 of 16 items; 1,000 steps per 1,000
                                    cycles
gatesim                             24 of 24 items, synthesized and final
                                    netlists
coverage                            99.59 % lines, 99.30 % branches
mutants                             30 of 30, and 19 of 20 in control logic
equiv, rtl                          pass; 276 of 21,812 compare points of
                                    the multiplier rest on random cycles
                                    in the rtl check
==================================  =========================================

The control draw's survivor, number 98, is the setup interval reload of
chord_setup (the 1.0 draw's mutant 99, on the same line), which the
specification leaves free as before. The equivalence job proves the
synthesized and the placed 2.0 netlists against rtl2/ (``make v2-equiv``)
and fails on the synthesized netlist with one gate changed
(``make v2-equiv-case``).

The gates hold values that 1.3 reloaded in every cycle, so three new
assertions in rtl2/ check what the ports cannot see at once: every read of
the multiplier's delay line takes a result of the chord being issued,
``limit_dwell`` equals the product of the live limit and dwell whenever a
chord is offered, and every SRAM request, issue and entry take falls in a
cycle that its gate's enable covers. Each was seen to fire on a copy of
the RTL with its condition broken. The own checks of 1.0 run on the 2.0
layout (``make v2-own-checks``), with the spare check at the rule's 150 um
and at the planned 120 um; the floorplan check of CI takes the spare
flops off its chain count.

Release 3.0: 150 MHz
--------------------

Release 3.0 is verified with the 1.3 testbench and model as they stand
(``design_3_0.json`` points them at rtl3/ and rtl2/), at the bench's own
``+period_ns=6.667`` in every run. Nothing in the testbench or the model
changed. This section keeps the state of 3.0 as first tagged; the bench
was corrected for release 3.0.1, which signs off the same layout
(Release 3.0.1, below).

==================================  =============================================
Check                               Result (run 024, attempt 2)
==================================  =============================================
bench at 6.667 ns                   10 of 16 items; the six runs that fail are
                                    listed in tb/pending (below); 1,000 steps
                                    per 1,000 cycles
gatesim at 6.667 ns                 12 of 24 items, synthesized and final
                                    netlists; the same six runs fail the same
                                    way on both, listed in tb/pending
bench at 6.660 ns (stand-in)        16 of 16 items
coverage at 6.660 ns (stand-in)     99.60 % lines (986 of 990), 99.31 %
                                    branches (429 of 432)
mutants at 6.660 ns (stand-in)      29 of 30, and 17 of 20 in control logic
equiv, rtl                          pass; 394 of 22,476 compare points of the
                                    multiplier rest on random cycles in the
                                    rtl check
``make v3-equiv``                   the synthesized and placed netlists proved
                                    against the RTL (1,323 compare points each);
                                    ``make v3-equiv-case`` fails as it must
``make v3-multiplier-test``         20,000 of 20,000 results exact; the case
                                    with mutant 15 fails (50 wrong)
Own checks                          all pass on the 3.0 layout, the four-state
                                    reset check at 6.667 ns
==================================  =============================================

The six runs that fail at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

review,blank_list, regport,blank_commit, corners and the random-start runs
reset_core (seed 4), reset_cfg,blank_resets (seed 13) and reset_both
(seed 19) fail in the bench's blank tracker, which follows the register
port's handshake by edge counts (Release 1.3, Finding the write edge). At
``+period_ns=6.667`` the bench's clk_core period is 6.668 ns, its half
period rounded to 1 ps, nearly three times clk_cfg's 20 ns, so for several
cycles at a time a clk_core edge falls a few picoseconds after a clk_cfg
edge. The tracker counts a clk_core edge at the time of a clk_cfg edge as
before it, and then expects reg_ack or the write edge one clock off, for
example "reg_ack rose at clk_cfg edge 12272, the handshake table gives
12273" (design review N9). The 2.0 RTL fails four runs at the same period
in the same way. Every run passes on the 3.0 RTL at 6.660 ns and at
8.70 ns. The bench was locked, so the runs stood as listed misses;
coverage and mutants, which cannot start while a bench run fails, were
measured at 6.660 ns by a stand-in configuration with the design file's
period changed, which release 3.0.1 retired.

Survivors at 6.660 ns
~~~~~~~~~~~~~~~~~~~~~

==========  =================================================  ==============================================
Mutant      Change                                             Why it survives, and what stands
==========  =================================================  ==============================================
15 (all)    bit 11 of the multiplier's third slice product     the bit weighs 2^-7 of the result's lowest
            stuck at 1 (setup_multiplier.sv line 37)           bit, so it changes a warp value by one LSB in
                                                               about 1 result of 400, below what the steps
                                                               show. ``make v3-multiplier-test`` catches it
                                                               (50 of 20,000 results wrong)
90          the macro's read enable held at 1 in write cycles  the capture register takes A_DOUT only after
            (sram_512x32.sv line 65, list SRAM 2)              a read, so no register sees it; the sign-off
                                                               draw set the same mutant aside by rule in 2.0
94          the setup unit's gate closed in reset instead of   the unit's registers then keep their start
            open (stroke_gen.sv line 217)                      values through a reset; only a random start
                                                               shows it, and the random-start seeds of the
                                                               design file were chosen for the 1.0 RTL. No
                                                               test catches it in 3.0
98          the setup interval reload 79 made 77               as in 1.0 and 2.0 (Survivor 99): the
            (chord_setup.sv line 208)                          specification leaves the effects free
==========  =================================================  ==============================================

Assertions of 3.0
~~~~~~~~~~~~~~~~~

Each SRAM now has a clock gate of its own, open in the cycle after its
request, so two new assertions in rtl3/stroke_gen.sv, list_access_clocked
and font_access_clocked, require every access of a list or font SRAM to
fall in a cycle in which its macro gate is open. Both were seen to fire on
a copy of the RTL whose request register stayed set. The assertions of
2.0 (the delay line, limit_dwell, the gate enables) stand in rtl3/.

Release 3.0.1: the corrected bench
----------------------------------

Release 3.0.1 is the layout of 3.0 signed off with the blank tracker
corrected (design review P1 to P5). The RTL, constraints, flow and layout
are those of 3.0, and every hand-off view equals that of run 025
(``make v3-release-compare``). The model and the bench files other than
the tracker and the blank tests are unchanged.

The period simulated
~~~~~~~~~~~~~~~~~~~~

The bench makes clk_core from half periods of ``+period_ns`` / 2, rounded
to the simulation's 1 ps. At ``+period_ns=6.667`` the half period is
3.334 ns, so clk_core runs at 6.668 ns (149.98 MHz) in every 3.0 run:
bench, gatesim, coverage, mutants, the power and idle activity, and the
own tests below. Three clk_core periods are then 20.004 ns, so against
clk_cfg the clk_core edges move 4 ps in each clk_cfg period and pass
through every offset in turn. The 0.015 % to 150 MHz is below the
precision of every 3.0 figure. At 8.70 ns the half period is exact.

Edge order
~~~~~~~~~~

The tracker of 3.0 took a clk_cfg edge's counts after a 10 ps settle wait,
and took only a clk_core edge at exactly the same time as coincident. A
clk_core edge 1 to 10 ps after the clk_cfg edge was therefore counted
among the edges before it, while the RTL samples it after the clk_cfg
edge, and the tracker expected reg_ack or a write edge one clock off. At
6.668 ns that happens for a few clk_cfg cycles in every 1,667, which six
runs met. The correction takes the edges of both clocks in time order:

- At a clk_cfg edge the tracker samples the ports as before and holds the
  sample as a pending edge (``sample_cfg``).
- The pending edge is counted (``cfg_edge``) at the first clk_core edge
  later than it, before that edge is counted, or at the end of the settle
  wait if that comes first. Its counts are thus those of the clk_core
  edges at or before its time, whatever the wait.
- A clk_core edge at the same time as a clk_cfg edge is ordered as before:
  it is not among the edges before the clk_cfg edge (what the clk_cfg side
  has seen) and is among those at it (what the clk_core side counts from
  the take). This is the order in which the RTL's registers see them, since
  at one time step each side samples the other's registers as they were
  before it.
- A port reset compares the write edge with the clk_core count at its
  clk_cfg edge, and the core reset edges are those up to that edge.
- ``core_at_time``, which predicts the count at a coming clk_cfg edge for
  the frame-start offsets, takes clk_core edges up to 0.5 ps after it (the
  simulation's precision) where it took 5 ps.
- Unchanged: the handshake table, the windows of the first request after
  a reset, the reset rules and every check and message.
- The clk_cfg edges from the acknowledge level to reg_ack (3) and the
  settle wait (10 ps) are defines, ``BLANK_ACK_EDGES`` and
  ``BLANK_SETTLE_NS``, for the failing case and the runs with another
  wait. Each run prints the clk_core edges that fell within 10 ps before,
  at, within 10 ps after and exactly 10 ps after a clk_cfg edge.

``make blank-edge-order`` runs regport,blank_commit (138 CONTROL writes,
each held to the table) where the clk_cfg phase of the seed puts the edges
close together. Each run must pass with edges of its kind:

=========================  ============================================  ==========
Run                        clk_core edges near a clk_cfg edge            Result
                           (before, at, after, exactly 10 ps after)
=========================  ============================================  ==========
3.0 at 6.667 ns, seed 1    102, 51, 102, 0 (drifting 4 ps a period)      pass
3.0 at 6.650 ns, seed 4    636, 0, 0, 0 (always 5 ps before)             pass
2.0 at 8.70 ns, seed 2     0, 0, 1,197, 1,197 (exactly 10 ps after)      pass
the first, wait 1 ns       the same log as the first                     pass
the third, wait 1 ps       the same log as the third                     pass
=========================  ============================================  ==========

With the tracker of 3.0 the first run fails ("reg_ack rose at clk_cfg edge
35609, the handshake table gives 35608"), and the third fails with a
settle wait of 11 ps instead of 10 (306 errors, the first "reg_ack rose
at clk_cfg edge 162, the handshake table gives 163"): the old counts
followed the wait, the new ones do not. Both were run on a scratch copy
of the old tracker and are not in make.

``make blank-tracker-cases`` builds the tracker wrong on purpose, and each
build must fail for its own reason:

=====================================  =======================================================
Build and run                          First failure
=====================================  =======================================================
write edge on the 5th clk_core edge,   a lit step drawn dark: step (101, 0, 0), model
2.0 RTL at 8.70 ns, review,blank_list  (101, 0, 3000)
the same, 3.0 RTL at 6.667 ns          step (102, 0, 0), model (102, 0, 3000)
reg_ack at the 4th clk_cfg edge after  "reg_ack rose at clk_cfg edge 32, the handshake table
the level, 3.0 RTL at 6.667 ns         gives 33"
=====================================  =======================================================

Two setup multipliers
~~~~~~~~~~~~~~~~~~~~~

review,blank_list aimed its CONTROL writes at list cycles chosen for the
80-cycle interval of one multiplier (100 and 318, 375 and 520 in the first
list, 1000, 1200 and 1450 in the second), so at two multipliers, where the
list is 1,360 cycles with other lit and dwell runs, four writes missed
their kind of cycle and one the list (design review N4). The targets now
follow the interval in use: each is scaled from interval 80 and moved on
to the first cycle with three cycles of the wanted kind on either side,
at least 50 cycles after the target before it. At one multiplier every
target stays where it was, so those runs are unchanged. At two the
targets are 50, 309, 649 and 699, and 500, 649 and 725, and each write
edge landed within one cycle of them.

``make v2-bench-sm2`` and ``make v3-bench-sm2`` (in CI) pass all twelve
runs on the 2.0 RTL at 8.70 ns and the 3.0 RTL at 6.667 ns. The 1.3 RTL
passes them too (``make bench-sm2 DESIGN_JSON=eco/blank/design.json``,
run by hand). Sign-off still runs one multiplier.

Setup unit reset (mutant 94)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup unit's clock gate is opened by the core reset, so that its
synchronous resets act while run is low. Mutant 94 inverts that reset in
the enable, so a reset that meets run low keeps the unit's registers. The
bench's resets never show it by construction: a reset in a list meets run
high at its first edge, which resets the unit anyway, and at idle the
drain cycles have already cleared the registers. A four-state simulation
does not show it either, since the unknown run of the first reset cycles
gives an unknown enable whose clock edges still reset the unit.

``make v3-setup-reset-test`` (and ``v2-setup-reset-test``) starts from
idle with run low, forces every register that chord setup and its divider
clear in reset away from its reset value (39 registers in 3.0, 38 in 2.0),
applies a core reset alone at its minimum length and requires each to
hold its reset value. It rests on no random start. Its case applies mutant
94 to a copy of the top and fails with 31 registers kept in 3.0 (32 in
2.0). The sign-off mutants check runs the bench alone, so it still lists
94 as a survivor.

First-chord latency
~~~~~~~~~~~~~~~~~~~

``make latency-test`` runs a monitor beside one bench run (random, seed 2)
of each release. For the first segment that an empty chord setup takes,
it counts the clk_core edges from the edge that samples segment_take to
the first that samples chord_valid, and on to dac_valid, against the
specification (Latency). The case, 3.0's figure on the 2.0 RTL, must fail
on 90 cycles against 100.

=====================  ==========================  ===============  ==========
Release and SM         Take to first chord         Chord to         Chords
                       (specification)             dac_valid        checked
=====================  ==========================  ===============  ==========
2.0, SM = 1, 8.70 ns   90 (18 + 9 ceil(8 / 1))     4                5
2.0, SM = 2            54                          4                5
3.0, SM = 1, 6.667 ns  100 (28 + 9 ceil(8 / 1))    4                5
3.0, SM = 2            64                          4                5
=====================  ==========================  ===============  ==========

Results of 3.0.1
~~~~~~~~~~~~~~~~

==================================  =============================================
Check                               Result (run 026)
==================================  =============================================
bench at 6.667 ns                   16 of 16 items; 1,000 steps per 1,000 cycles
gatesim at 6.667 ns                 24 of 24 items, synthesized and final
                                    netlists
coverage at 6.667 ns                99.60 % lines (986 of 990), 99.31 %
                                    branches (429 of 432)
mutants at 6.667 ns                 29 of 30, and 17 of 20 in control logic;
                                    survivors 15, 90, 94 and 98
release run                         SIGNOFF PASS, 30 passed, the record among
                                    them
==================================  =============================================

The survivors are those of 3.0 at 6.660 ns. Mutant 15 is caught by the
multiplier's unit test and mutant 94 by the setup reset test; 90 and 98
keep their reasons (Survivors at 6.660 ns, above). The bench, gatesim,
coverage and mutants of 1.3 and 2.0 pass with the corrected bench, with
the same coverage and mutant figures as before.

Release 4.0: long lists
-----------------------

Release 4.0 is the 2.0 RTL with list banks of 1024 entries (stroke
generator specification, Release 4.0: 1024-entry lists). Its model and
testbench are those of 2.0, the 1.3 copies that ``make blank-source``
builds, with two more patches in ``eco/list1024/``. ``make
list1024-source`` applies them to copies under ``build/list1024/src``,
and ``design_4_0.json`` points the bench, the model and the 4.0 sign-off
configuration at those copies. The locked model and testbench and the 1.1
and 1.3 patches stay as they are. The patches change what the depth
changes and nothing else, so every check of the 2.0 bench still runs, and
the new tests join the twelve runs as further tests of a run.

Model
~~~~~

===================  ==============================================  ==========================================
File                 Change                                          Reason
===================  ==============================================  ==========================================
stroke_model.sv      ``LIST_ENTRIES`` from 512 to 1024               the bank depth. Loading a list and the
                                                                     end after the last entry follow it
stroke_model.sv      the comment on the end after entry 511 names    the end is no longer at entry 511
                     the last entry
model_selftest.sv    the list without END has 1023 attribute         the end moves to entry 1023
                     entries and a vector at entry 1023, which is
                     drawn before list_error, and END is moved to
                     entry 1023
model_selftest.sv    a new check draws vectors at entries 511 and    entry 511 is an ordinary entry in 4.0
                     512 of a list ended by END at entry 1023
model_selftest.sv    a new task, blank_limit: 520 circles of         the saturation of the blank count can
                     radius 0 (128 blank cycles each) between two    now be reached, which 512 entries could
                     vectors give a blank count of 65535 and         not
                     exactly 65535 dark cycles between the chords
===================  ==============================================  ==========================================

``make list1024-model-test`` gives 69 passed, 0 failed (66 in 1.3).

Testbench
~~~~~~~~~

=====================  ==============================================  ======================================
File                   Change                                          Reason
=====================  ==============================================  ======================================
tb_stroke_pkg.sv       ``ADDR_REGION3`` (0xC00) and                    names for the new region and for
                       ``LIST_DEPTH_CODE`` (log2 of the depth minus    PARAMS bits 19:16
                       9, so 1)
tb_stroke_pkg.sv       the image decodes the fill bank over regions    region 3 holds entries 512 to 1023
                       2 and 3 (entry address[10:1]) for writes,       of the fill bank (stroke generator
                       reads and known words, and refuses writes to    interface, Release 4.0)
                       both while a commit is pending. Region 3 read
                       0 and dropped writes before
tb_stroke_pkg.sv       the image's PARAMS reads 1 in bits 19:16        the same
tb_stroke_bench.svh    the PARAMS check at the start of every run      every run checks the depth
                       requires bits 19:16 at 1 and 31:20 at 0
                       (31:16 at 0 before)
tb_stroke_bench.svh    six new tests in the test list                  the new runs below
tb_blank_tracker.svh   only region 0 transfers are held to the         a region 3 access takes the fill
                       reg_ack edge of the handshake table, where      bank's timing, not the one-cycle
                       region 3 transfers were held as well            completion of a reserved region
tb_test_errors.svh     the list without END has 1024 entries and       the end after entry 1023
                       entry 1023 is drawn
tb_test_regport.svh    the transfer timing writes to unlisted region   these writes needed an address that
                       0 addresses instead of 0xC00 to 0xFFF           completes in one cycle, which region
                                                                       3 no longer is
tb_test_regport.svh    the fill bank read-back takes words from all    the same
                       2048, and the reserved region check becomes
                       one of region 3: each word is written beside
                       its region 2 alias and both are read back
tb_test_regport.svh    the write sweep takes its fill bank word as     so that region3_refused sweeps a region
                       an argument (0x8C8 by default, as before)       3 word
tb_test_resets.svh     region 3 writes and reads among the cut         the reset items on the new addresses
                       transfers, region 3 words in the first access   (below)
                       and in requests raised during a core reset,
                       the vector cut by a core reset at entry 640,
                       and region 3 traffic before each reset in a
                       list
tb_test_lists.svh      new: the tests list_full, list_unended,         the new runs below
                       fill_read_back, region3_refused, region3_swap
                       and params
=====================  ==============================================  ======================================

New tests
~~~~~~~~~

Each new test runs as part of one of the twelve runs, and can run alone
(``+test=list_full``). ``make list1024-cases`` runs each alone with the 4.0
bench on the 2.0 RTL (``design_2_0.json``) and passes when the run fails
with its own message, from ``build/list1024/cases``:

===================  ==============================================  ============================================
Test (run)           What it checks                                  Message on the 2.0 RTL
===================  ==============================================  ============================================
list_full            a list of 1024 entries ending in END at entry   full list in bank B: 2858 of 4774 cycles
(random, seed 1)     1023 in each bank. Vectors at entries 1 to 3,   drawn
                     255, 256, 510 to 513, 767, 768 and 1020 to
                     1022 each go to a point of their own, so an
                     entry read twice, skipped or taken from the
                     other half moves a step. In the second list
                     520 circles of radius 0 saturate the blank
                     count before the next vector
list_unended         a list of 1024 entries without END in each      list without END in bank B, an arc at
(random, seed 2)     bank, with an arc or a character at entry       entry 1023: 2858 of 5734 cycles drawn
                     1023. It is drawn, and list_error is set
fill_read_back       both words of entries 0, 511, 512 and 1023      fill read-back, bank B: entry 512 low word
(reset_core,         written and read back in each bank, and again   (0xc00) read 0x00000000, expected
seed 4)              after that bank was drawn and became the fill   0x3e087cc5
                     bank again. Then 64 fill bank transfers, a
                     quarter each of region 2 and region 3 reads
                     and writes, whose clk_core edges from the take
                     to the acknowledge level must match between
                     the regions
region3_refused      region 3 writes while a commit is pending are   region 3 writes while a commit is pending:
(reset_core,         dropped, acknowledged and flag write_refused,   STATUS 0x0000000b, expected 0x0000080b in
seed 11)             reads are served, and writes land after the     bits 0x00003f0f
                     take. Then a region 3 write (0xE11) at every
                     offset from -12 to 24 clk_core cycles from the
                     frame start that takes a commit
region3_swap         a read at each of the same offsets,             region 3 read at the swap -12: read
(reset_both,         alternately of 0xE11 and its region 2 alias     0x00000000, neither the old fill bank's
seed 19)             0xA11, returns the old or the new fill bank's   0x33000002 nor the new one's 0x33000001
                     word as the interface allows, and both
                     outcomes occur in both regions
params               PARAMS bits 19:16 read 1, with the setup        PARAMS: PARAMS 0x00005001, bits 19:16 give
(review)             multipliers and interval, after writes of all   0, expected 1 for 1024 entries
                     ones and of zero and after each reset alone
===================  ==============================================  ============================================

Every one of these runs also fails at its start on the PARAMS check that
every run makes (``PARAMS 0x00005001 is not a setup multiplier count, its
interval and the list depth``). The case requires its own message as well.
The three reset tests are cases too, and each fails on its region 3
traffic. Their first region 3 messages are ``core reset in the middle of
a list: first access after the reset read 0x00000000 from 0xfff``
(reset_core, seed 4), ``both resets in the middle of a list`` with the
same read (reset_both, seed 19) and ``cfg reset in the middle of a list:
first access after the reset read 0x00000000 from 0xc9f`` (reset_cfg,
seed 13). The case rule matches the read of 0xFFF, which all three give.

In the sign-off bench the full lists took 4,774 and 69,544 cycles, the
second with one chord after 65,535 dark cycles, and the lists without END
5,734 and 5,188 cycles. Fill bank writes of both regions took 6 clk_core
edges from the take to the acknowledge level, and reads 8 or 9, which the
transfers at the nominal clocks do not tell apart. At the swap, 11 region 3
reads returned the old fill bank's word and 8 the new one's (region 2: 11
and 7). These cover design review rows T1, T2 and T3 of Release 4.0. The
longest list (69,544 cycles) lies far inside a frame of 1,916,667 cycles,
but the bench raises frame_sync when a list has ended, so it does not show
an overrun of a full frame (row T10).

Resets on the new addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset runs are reset_core (seeds 4 and 11), reset_cfg (seed 13) and
reset_both (seeds 19 and 24), each from a random start in the sign-off
simulator and each reset at its minimum length of 16 clk_cfg cycles
(320 ns).

==================================  ================================================================
Reset item                          Where the runs meet region 3 and entries 512 to 1023
==================================  ================================================================
each reset alone, in mid-traffic    a core reset, alone and with the port reset, cuts a list whose
                                    vector of 118 chords stands at entry 640 with eight short
                                    vectors behind it, after six region 3 writes and a write of
                                    0xFFF to the fill bank while the list is fetched. The list
                                    after the reset is drawn from entry 0. A port reset alone
                                    comes four times while lists are drawn, each after a region 3
                                    write. In each run, region 3 writes and reads are among the
                                    transfers cut at 30 positions
an access in the first cycle        after every cut region 3 transfer the first access reads 0xFFF
after each reset                    (entry 1023, high word), as it does after the core reset in a
                                    list and after the 2nd and 4th port reset in a list, which
                                    read the region 3 word written before them. In reset_core,
                                    ten region 3 requests (five reads, five writes) raised 4 to 13
                                    clk_cfg cycles into the reset wait for its end and are then
                                    served, and the reads return the words kept through it
the minimum length, alone and       all five runs, from a random start, alone (core, port) and
together, from a random start       together (both)
in each cycle of a transfer         region 3 writes and reads cut at 30 positions from 0.1 to
between clocks                      194.4 ns after the request, 6.7 ns apart, which is shorter than
                                    either period, so a reset falls in every clk_cfg and clk_core
                                    cycle from the request to reg_ack. Each run cuts 210 transfers,
                                    60 of them in region 3
==================================  ================================================================

Before this change the vector that a core reset cuts stood at entry 1, and
a probe of list_fetch found the fetch address at 0 when the reset came,
since the transform had already taken END. With short vectors behind the
cut vector, the same probe (reset_core, seed 4, simulator of ``make
bench``) saw the fetch address at entry 651 with a full queue of four
entries. That is not seen at the ports, and no run checks it.

Results of 4.0
~~~~~~~~~~~~~~

Coverage and mutants come from ``make v4-ci-bench`` (lock, design, bench,
coverage and mutants of the 4.0 sign-off configuration), run folder
``build/v4/ci_bench``. The whole 4.0 sign-off run of run 027 gave the same
coverage and mutant figures, and its gate-level runs (gatesim) passed 24 of
24 items, each bench run on the synthesized and the final netlist from
three random starts and from all ones.

==================================  =============================================
Check                               Result
==================================  =============================================
``make list1024-model-test``        69 passed, 0 failed
``make list1024-cases``             9 of 9 cases fail as they must on the 2.0
                                    RTL
lock and design stages              2 of 2 and 14 of 14 items
sign-off bench, twelve runs         16 of 16 items; 1,000 steps per 1,000
                                    cycles, 30.4 s of simulation
coverage                            99.59 % lines (981 of 985), 99.53 %
                                    branches (425 of 427), limit 90 %
mutants, all                        30 of 30 (100 %), 1 proved equivalent,
                                    limit 85 %
mutants, control                    19 of 20 (95 %), 1 equivalent, 1 set
                                    aside, limit 70 %; survivor 98
``make v4-bench-sm2``               12 of 12 runs at two setup multipliers
``make latency-test-v4``            pass at SM = 1 and SM = 2
``make v4-setup-reset-test``        pass, 38 registers checked
``make v4-setup-reset-test-case``   fails as it must, 32 registers kept their
                                    forced values
==================================  =============================================

The four lines and two branches not reached are in step_engine.sv (lines
165 to 168, and the branches at 165 and 169), the lines that 1.3 left
unreached as well. They are taken only when the end of a list reaches the
engine in its blank cycles, which sets underrun, or when a wait for the
next chord outlasts 65,535 blank cycles. No run gives either.

=========  ==================================================  ==============================================
Mutant     Change                                              Why it is not caught
=========  ==================================================  ==============================================
1 (all)    the start of the next chord never taken in the      proved equivalent by the sign-off command
           default phase (step_engine.sv line 162)
97         the case match for IDLE inverted in the logic of    proved equivalent by the sign-off command
           finish (step_engine.sv line 142)
90         the read enable of list SRAM 2 held at 1 in write   set aside by the command's rule: it changes
           cycles (sram_1024x32.sv line 53)                    only idle pins of a RAM. The capture register
                                                               takes A_DOUT only after a read, as in 3.0
98         the setup interval reload 79 made 77                survives, as in 1.0 and 2.0 (Survivor 99): the
           (chord_setup.sv line 174)                           specification leaves its effects free
=========  ==================================================  ==============================================

Mutant 94 of the control draw (the setup unit's gate closed in reset,
stroke_gen.sv line 219) is caught in 4.0 by reset_core,fill_read_back
(seed 4) from its random start. The setup reset test catches it by
construction (``make v4-setup-reset-test-case``).

The default draw puts mutants in rtl4/ (fetch address at the list start,
the 1024x32 wrapper's read_done, gates and reads of config_regs), and all
are caught, but none on the lines that the depth changed. We made nine
mutants by hand on those lines, in copies of rtl4/, and ran the twelve
runs on each with the simulator of ``make bench``:

=================================================  ==================================================
Mutant                                             Runs that fail
=================================================  ==================================================
region 3 writes not refused while a commit is      reset_core,region3_refused
pending (config_regs.sv line 101)
host address bit 10 dropped, so region 3 writes    random (both), regport,blank_commit, errors and
entries 0 to 511 (config_regs.sv line 309)         every reset run
region 3 outside the fill bank, the 2.0 decode     random (both), regport,blank_commit, errors and
(config_regs.sv line 79)                           every reset run
PARAMS bits 19:16 read 0 (config_regs.sv           all twelve
line 375)
last entry 511 (list_fetch.sv line 34)             random (both), errors, reset_core (both),
                                                   reset_both (both)
entry 511 marked last, fetching goes on            random (both), errors, reset_core (both),
(list_fetch.sv line 148)                           reset_both (both)
host entry from address bits 9:0                   all twelve
(list_fetch.sv line 76)
SRAM address bit 9 tied low                        random (both), regport,blank_commit, errors and
(sram_1024x32.sv line 54)                          every reset run
fetching never stops after entry 1023              none
(list_fetch.sv line 53)
=================================================  ==================================================

The last one survives. The fetcher then reads on from entry 0 of the
active bank after entry 1023 (eight reads in random,list_unended, seed 2,
seen in a probe), but read_last still marks entry 1023 as the end, and
the transform's stop flushes the queue with the extra entries in it. Only
the active bank's SRAMs see the reads, and the host reaches only the fill
bank, so nothing at the ports changes. It costs SRAM reads at the end of
a list without END, and the bench does not measure power.

``make latency-test-v4`` runs the first-chord monitor beside random,
seed 2, with 2.0's figures, since 4.0 fetches and sets up chords as 2.0
does:

=====================  ==========================  ===============  ==========
Release and SM         Take to first chord         Chord to         Chords
                       (specification)             dac_valid        checked
=====================  ==========================  ===============  ==========
4.0, SM = 1, 8.70 ns   90 (18 + 9 ceil(8 / 1))     4                5
4.0, SM = 2            54                          4                5
=====================  ==========================  ===============  ==========

No netlist was simulated at two setup multipliers. ``make
v4-bench-sm2`` runs on the RTL with the simulator of ``make bench``, in
which the random-start plusargs have no effect, so its reset runs start
from unknown values.

Release 5.0: area recovery
--------------------------

Release 5.0 is the 2.0 function in less standard-cell area (stroke
generator specification, Release 5.0: area recovery). ``design_5_0.json``
takes the arc offsets, transform, setup multiplier and step engine from
rtl5/ and every other module from rtl2/. The model and testbench are those
of 2.0 (the 1.3 copies that ``make blank-source`` builds), unchanged,
because every list draws the same steps as on 2.0. The one change of
function, a run of arcs whose chords all drop, is held as a listed miss
(below).

Beside the bench, directed tests aim at what the changed units can break:
the arc path at one angle a cycle with its start item, the one-product
multiplier, and the resets that the step engine's registers no longer
have. They stand in ``tests/v5/tests.mk``, which also includes the display
stream compare of ``tests/stream/stream.mk``. ``make -f Makefile -f
tests/v5/tests.mk v5-tests`` runs every test (2 min 31 s), and
``v5-test-cases`` runs every failing case and passes when each fails for
its own reason (1 min 41 s). Figures below come from these runs on the
frozen RTL of commit 8ae5077.

Tests
~~~~~

==================================  ====================================  ==============================  ====================================
Test (make target)                  What it checks                        Result                          Failing case
==================================  ====================================  ==============================  ====================================
``make bench`` with                 the twelve runs of the 2.0 bench at   12 of 12 at each count, and     the changed arc chord of
``DESIGN_JSON=design_5_0.json``     one setup multiplier, and at two      1,000 steps per 1,000 cycles    ``stream-test-case`` also fails the
and ``make v5-bench-sm2``           through a second top                  in workload                     bench's errors run
``stream-test``                     every bench run at one and two        24 of 24 runs pass their bench  ``stream-test-case``: a second 2.0
                                    multipliers with a monitor that       and equal 2.0's stream, with 2  run equals the first, and a
                                    records the display stream, frame     to 143 lists a run              transform that adds one unit to the
                                    starts and core resets. Each list's                                   X end of every arc chord ending at
                                    stream must equal 2.0's from its                                      angle 0 fails the compare in 1 of 12
                                    first step                                                            runs (errors, two lists with 78 of
                                                                                                          10,320 cycles different)
``v5-arc-offsets-test``             the one-angle unit, as chord and as   160,962 results, none wrong     one sine table entry one LSB high
                                    start unit, against the two-angle                                     (angle 77): 155 results wrong at 4
                                    unit of 2.0, over every angle for 64                                  angles
                                    radii (0, 1, 0x7FFF, 0x8000, 0xFFFF
                                    and 59 random) and 20,000
                                    vectors with gaps between the stage
                                    clocks
``v5-multiplier-test``              the one-product multiplier against    20,252 results, none wrong or   the product divided by 2^39, which
                                    the two-slice multiplier of 2.0,      unknown                         rounds toward zero, in place of its
                                    over 252 pairs of operand extremes                                    upper bits: 9,111 results wrong
                                    and slice boundaries and 20,000
                                    random sets, one issued every cycle
``v5-arc-stream-test``              14 lists at one and four multipliers  14 of 14 at each count          each arc chord after an arc's first
                                    (below), each against the model,                                      issued a cycle late: on 5.0 the list
                                    with STATUS underrun read clear                                       of 12 arcs of radius 1 underruns at
                                    after every list                                                      both counts. On the arc path of 2.0
                                                                                                          slowed the same way, it and the four
                                                                                                          lists with radius 0 arcs underrun
``v5-dropped-arcs-miss``            the listed miss (below)               5.0 underruns as specified,     the arc path of 2.0 in place of
                                                                          and the arc path of 2.0 draws   5.0's fails it at both counts
                                                                          the list
``v5-dropped-arcs-threshold``       the least count of dropped arcs that  80, 40 and 20 (below)           the arc path of 2.0, held to 20 at
                                    underruns, at one, two and four                                       four multipliers, fails with no
                                    multipliers                                                           count that underruns
``v5-arc-cut-test``                 an abort and a core reset of minimum  48 lists at each count, none    item stages that keep their items
                                    length (320 ns) in each of the first  failed, and every cycle 0 to    across an abort: 17 of 48 lists fail
                                    12 cycles after an arc reaches the    11 hit in all four sweeps       at each count, all after aborts
                                    transform, the arc first in its list
                                    or behind a vector, each followed by
                                    a list that opens with an arc of
                                    another radius and start angle, at
                                    one and four multipliers
``v5-latency-test``                 the first-chord monitor beside        take to chord 90, 54 and 36     3.0's base of 28: 90 cycles against
                                    random, seed 2, with 2.0's base of    cycles, chord to dac_valid 4,   the expected 100 (54 against 64, 36
                                    18 cycles, at one, two and four       5 chords each                   against 46)
                                    multipliers
``v5-setup-reset-test``             the setup reset test with its         39 registers reset              the setup unit's gate closed in a
                                    register table read from the design                                   core reset (mutant 94): 37 of 39 not
                                    (below)                                                               reset, 33 kept their forced values
==================================  ====================================  ==============================  ====================================

The arc stream test draws full circles of radius 0 in both directions, full
circles of radius 1, 2, 3 and 6, twelve arcs of radius 1 that drop ten
chords each, two arcs of radius 0 in a row, an arc of radius 0 and one of
radius 1, two full circles of radius 2 and 1, arcs of radius 900 and 4000,
and two circles of radius 1 at the corner of the field behind a long move.
Each of these opens with a 20-step vector, which leaves the transform no
lead. Two more lists open with an arc, of radius 0 and of radius 700. The
lists of full circles of radius 1 to 6 and of large radius fail on neither
slowed transform, because their chords draw steps and chord setup sets the
pace. They check the steps alone. The radius 0 lists fail only on the
slowed 2.0 path, since 5.0 charges a radius 0 arc in one cycle whatever
pace its chords would have.

The cut test places each cut from the measured cycle in which the arc
reaches the transform, and corrects its aim by the latency that each hit
shows (3 cycles for both). The lists after the cuts pass at both counts.
The bench's reset runs start from unknown values in the simulator of
``make bench``, so the step engine's difference, shadow step and blank
registers, which have no reset in 5.0, start unknown. No output is unknown
after a reset in any of them.

The listed miss
~~~~~~~~~~~~~~~

An arc of nonzero radius takes one start cycle in 5.0 before its first
chord. When every chord of such an arc drops, the arc adds one blank cycle
to the stream and costs two transform cycles. After a short vector, a run
of such arcs therefore brings the next vector to chord setup later than
the blank cycles allow, and the step engine runs dry and sets the underrun
bit. The specification states this as the one change of function of 5.0
(Release 5.0, Arc start), and design review row W1 of Release 5.0 keeps it
open.

``v5-dropped-arcs-miss`` draws a 20-step vector, 100 ARC entries of radius
1, start angle 944 and sweep 8 (one dropped chord each), and a vector. It
passes while the miss stands as stated: 5.0 must fail the list with the
underrun bit set at one and four multipliers (87 and 126 errors), and the
same design with the transform and arc offsets of 2.0 must draw it. The
list is the one that the arc stream test drew before, unchanged.

``v5-dropped-arcs-threshold`` draws lists of 1 to 160 such arcs after the
same vector, each from idle, and finds the least count that underruns:

=================  ==============  ==========================  ==========  ===================
Setup multipliers  Interval (I)    Specification               Measured    Arc path of 2.0
=================  ==============  ==========================  ==========  ===================
1                  80              80                          80          none of 1 to 160
2                  40              40                          40          none of 1 to 160
4                  20              20                          20          none of 1 to 160
=================  ==============  ==========================  ==========  ===================

The least count equals the setup interval at each count, and every longer
list up to 160 underruns as well. No list failed without the underrun bit.
The target fails if a least count moves either way.

Setup reset test
~~~~~~~~~~~~~~~~

The setup reset test listed its registers by hand, so a register that a
later release added to chord setup would have fallen outside it with
nothing failing (review row Q3 of release 3.0.1). For 5.0 the table
is read from the design. ``tests/v5/setup_reset_table.py`` takes chord
setup and every module below it from the design file, expands the
generate loops at one multiplier, and lists each register that a ``rst``
or ``rst || abort`` branch sets, with the value that the branch gives it.
It writes a copy of the test with that table in place of its own and
names the differences. It stops on a reset branch of any other form, a
reset inside an expression, or an instance with parameters, which it does
not read, so no register is left out in silence.

The 5.0 multiplier registers its product in ``product_part`` where 2.0 had
``low_part`` and ``high_part``, and none of them has a reset, as before.
The table read from 5.0 is therefore 2.0's 38 registers and
``reset_seen``, the assertions' flag, which a reset sets. All 39 reach
their reset values. Besides mutant 94, the case runs the reader on a copy
of chord setup that also resets ``tag1_parity``, and requires that register
in the table, and on a copy whose reset condition reads ``rst || abort ||
scan_en``, which the reader must refuse.

Gate level, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs of 5.0 (run 032, layouts 3 and 4, the flows of commits
a836bbf and 39ae4ba) each ran the 24 gate-level runs on the synthesized and final netlists and
passed all of them. Line and branch coverage were 99.6 % and 99.3 %, and
the mutants 100 % and 95 % of the control mutants, the figures of 2.0.
The equivalence jobs of the synthesized and placed 5.0 netlists passed.
Their failing case gives no answer on 5.0 (exit 2, no relation found
between the registers), both with the and-to-or case of the earlier
releases and with a nand of the step engine's datapath turned into a nor,
and also with the resets named in the job. So no changed netlist has been
seen to fail the 5.0 jobs with a difference, which the release notes list.

Not covered in 5.0
~~~~~~~~~~~~~~~~~~

- No test reads STATUS busy or overrun, or list_error, with arcs of radius
  0 at a list's end, where 5.0 ends the list up to ``ceil(|sweep| / 8) - 1``
  cycles an arc earlier than 2.0 (specification, Timing that moves). The
  stream compare starts each list at its first step and does not see
  these times.
- The arc testbench, the stream monitor and the unit test tops run only in
  the simulator of ``make bench``, not in the sign-off simulator, and no
  5.0 test runs on a netlist.
- The threshold is measured for lists that start from idle with the
  20-step vector at their head, with one dropped chord per arc. A run of
  such arcs later in a list, after a longer vector or behind a full queue,
  is not measured.
- The listed miss shows that the underrun bit is set. What the outputs do
  during the underrun is not checked against the specification, only that
  the list fails against the model.
- The arc offsets are compared over every angle for 64 of the 65,536 radii,
  and the multiplier over 20,252 operand sets. Neither unit is proved equal
  to its 2.0 module.
- The setup reset test runs at one setup multiplier, since its top fixes
  the count. The reader expands two multipliers too (45 registers), but no
  run uses that table.
- The cut test runs at one seed in the simulator of ``make bench``. Its
  cuts reach 12 cycles from an arc's head, which covers the start item and
  the first chords of an arc but not a later chord of a long arc.

Requests held through a port reset
----------------------------------

A request that the port took at or before the 2nd clk_cfg edge after
rst_cfg_n fell, and that the host holds through the reset, must not be
taken again after it (interface, Resets). A port that takes it again
makes the bridge perform it twice: a held commit then reads STATUS
0x0000000B where 0x0000000A is right. The
bench host drops reg_req as rst_cfg_n falls, so no bench run holds a
request through the reset. The directed test in ``tests/reg_reset/`` does,
with a testbench of its own around ``stroke_gen``.

Each run restarts both clocks with clk_core at a set offset from clk_cfg,
resets both domains for 16 clk_cfg cycles and sets up one transfer. A
first run without a reset gives the edge of its reg_ack. The runs after it
cut the same transfer with rst_cfg_n alone at every clk_cfg edge from three
before the request to three after that reg_ack, hold it low for 16 to 21
cycles and raise frame_sync 20 clk_core cycles after the fall. rst_core_n
stays high. Six offsets are swept, from 0.05 to 0.88 of the clk_core
period. At each cut the host behaves in one of three ways:

- it holds reg_req through the reset and for 24 cycles after it, whatever
  reg_ack it saw, and then raises a read
- it drops reg_req after a reg_ack seen before rst_cfg_n fell, for the cuts
  at and after reg_ack
- it drops reg_req as rst_cfg_n rises, or three cycles before, and raises
  a read in the first clk_cfg cycle after the rise, while the port's
  synchronized reset still acts

The transfers are chosen so that a second performance shows at the ports:

=============================  ==========================================  ==================================
Transfer                       Set up before it                            Read after the run
=============================  ==========================================  ==================================
commit (CONTROL = 1)           END in fill bank entry 0                    STATUS: 0x0A once, 0x0B twice
STATUS write of 0xC00          list_error and write_refused set, and a     STATUS: 0x402 once, 0x002 twice
                               pending commit of a list that sets
                               list_error again at the frame start
fill bank write, refused       a commit pending                            write_refused, and the word in
                                                                           bank A, which is written only by
                                                                           a second performance after the swap
fill bank write                none                                        the word
font write                     four characters of 24 null strokes drawn,   the word
                               so that the access waits for the font
font read                      the same                                    reg_ack and its data alone
=============================  ==========================================  ==================================

The phase of each cut is taken at the first clk_cfg edge at which the
port's synchronized reset acts, from the request level, the bridge's
access_valid and access_done, and reg_ack. That is all the test reads
inside the design. Everything it checks is seen at the ports:

- The transfer is performed once or not at all, as the phase table of the
  stroke generator interface (Resets) gives for that phase. A request not
  yet taken counts as one raised during the reset, which is served once
  after it when held and never when dropped in it.
- No reg_ack answers a held request after the reset, except one raised
  during the reset, and no request gets two.
- A read answered by reg_ack returns the word.
- The read after the drop, in the first cycle after the reset or later, is
  answered with the value that the run wrote into COEF_X[3].
- A request waiting when rst_cfg_n rises is taken at the 4th clk_cfg edge
  after the rise (interface, Resets).

``make -f Makefile -f tests/reg_reset/reg_reset.mk reg-reset-test`` runs
every release's file list at its own clk_core period and passes when each
prints ``REG RESET PASS`` and no failure. Results of run 034:

=====================  ========  =====  ============================  =======  ======  ====
Release (design file)  clk_core  Runs   Runs by phase: not taken,     Font     Result  Time
                       (ns)             taken, started, performed,    access
                                        acknowledged                  waiting
=====================  ========  =====  ============================  =======  ======  ====
1.x (design.json)      8.70      1,362  144, 72, 282, 216, 648        216      pass    4 s
2.0 (design_2_0.json)  8.70      1,362  144, 72, 282, 216, 648        216      pass    6 s
3.0 (design_3_0.json)  6.667     1,226  144, 72, 146, 216, 648        124      pass    5 s
4.0 (design_4_0.json)  8.70      1,362  144, 72, 282, 216, 648        216      pass    5 s
5.0 (design_5_0.json)  8.70      1,362  144, 72, 282, 216, 648        216      pass    6 s
=====================  ========  =====  ============================  =======  ======  ====

The whole target took 27 s. Every waiting request was taken at the 4th
edge (681 runs a release, 613 in 3.0). We found no behaviour of the
mended RTL that disagrees with the phase table or the handshake rules, and
three points are worth knowing:

- In the taken phase the bridge never performed the request. The request
  level and the port's synchronized reset rise at the same clk_cfg edge
  there, and the bridge samples both through synchronizers of equal depth,
  so it sees the reset no later than the level. A synchronizer that
  resolves a cycle late in silicon would let the access through once,
  which the table allows.
- In 3.0 no register access was still in flight at the port's reset edge
  in any run, so its started phase is reached by font accesses alone.
- The bridge's synchronizer passes rst_cfg on within two clk_core cycles,
  which can be before the next clk_cfg edge, at which the port's flops act
  on it, and the bridge raises its acknowledge level at once during a
  waiting font access. At the port's reset edge that level was already high in 68 of
  the 216 runs with a font access waiting at 8.70 ns, and in all 124 at
  6.667 ns. The port is in reset before the level has crossed back, so no
  reg_ack results. The test therefore takes an access as performed at
  access_done, not at the acknowledge level.

``reg-reset-test-case`` makes a copy of ``rtl2/reg_port.sv`` in which
request_released is set in the port's reset and cleared at reg_ack
(``tests/reg_reset/request_released_at_finish.sed``), checks that the copy
changed, and runs the 2.0 file list with it. It passes when that run fails with
transfers performed twice and with no failure that a held request taken
again does not explain. In run 034 it took 6 s and gave 759 failure lines in 537
runs. All are held runs, and the other 72 held runs are those whose
request was not yet taken, which the old port also serves once:

================================  =====  ===========================================================
Failure                           Lines  Where
================================  =====  ===========================================================
performed twice                   192    commit (STATUS 0x0B), STATUS clear and refused fill bank
                                         write, in the started, performed and acknowledged phases
second reg_ack                    252    held requests answered before the reset and again after it
reg_ack after the reset           285    held requests taken again and answered after the reset
performed after the reset         30     the taken phase, where the bridge never saw the request
================================  =====  ===========================================================

In a probe, a port that loads request_released from !reg_req during its
reset, and clears it at reg_ack, failed the test at its first read, which
is raised in the first cycle after the start reset and was never answered.
That was a probe and does not stand as a case.

The releases take the mend in metal on their released layouts (release
notes, Releases 2.0.1, 3.0.2 and 4.0.1), so the test does not run on
their netlists. ``make v2-equiv-mend`` to ``make v5-equiv-mend`` prove
each mended layout against the mended RTL, through a synthesis of that
RTL, and ``make v2-equiv-mend-case`` (and for 3.0 to 5.0) must find the
routed netlist with the mend's a21oi made an o21ai different, at
request_released. In run 034 all four jobs passed and all four cases
failed as they must.

The test runs on the RTL alone, in the simulator of ``make bench`` and from
the reset of both domains, not from a random start. The reset edges fall
2 ns after a clk_cfg edge, so only the clk_core offset is swept. A held
request across a core reset, or across both resets, is not part of it.

Not verified, or weak
---------------------

- In the bench, the kill of the unreset setup unit rests on random start
  values, so an RTL change can leave it uncaught until the seeds are
  chosen again. The setup reset test of 2.0 and 3.0 catches it by
  construction, but for chord setup and its divider alone and on the RTL
  alone.
- Mutant 99 (setup interval reload 77) survives. The only port effects
  that we know of are the cycle at which list_error is set, seen in a
  probe, and the wait of a host font access. The specification leaves
  both free.
- The random-start runs pin the start that the sign-off gate-level runs
  would otherwise vary for them (three random starts and all ones), so
  those five runs repeat one start on the netlists.
- ``make bench`` and ``make bench-sm2`` run the random-start runs from
  unknown values, not from a random two-state start.
- The transfer timing is checked for region 0 and region 3 accesses at the
  nominal clocks, outside resets. Font and fill bank accesses are checked
  for their outcome only. In 4.0 region 3 is part of the fill bank, whose
  reads and writes are only required to take the same count of clk_core
  edges in both regions, and reads fit 8 as well as 9.
- The blank count saturates at 65535, but a list holds 512 entries and one
  entry adds at most 71 blank cycles (a CHAR of 63 dropped strokes), so
  the saturation cannot be reached and is not tested before 4.0, whose
  list_full reaches it.
- No run has an underrun, so the engine's blanked hold and the underrun
  bit are seen only to stay clear.
- A STATUS write that clears a sticky bit in the cycle in which the core
  sets it cannot be placed from the pins, so the rule that setting wins is
  not tested. No read of the fill bank is raised across a bank swap either,
  before the region3_swap test of 4.0.
- The sign-off gate-level runs (synthesized and final netlists) have no
  run record.
- The error bound is checked only for warps inside the analysed slope
  range. Outside it the drawing is held to the model alone.
- The RTL is simulated at SETUP_MULTIPLIERS 1 and 2 only. The model
  self-test covers 3 and 4 in the model alone.
- The model and the testbench were checked against one reading of the
  specification. A misreading that the RTL shares would pass.
- Scan is checked for shift only. No capture or pattern run is made.
- The live limit after a core reset cannot be seen at the ports, since any
  list needs a commit, which copies the staging value. Only the staging
  reset value is checked.
- The survivors of the probe draws (seeds 2 and 3) lie outside the change
  and have no better tests yet; the default draw's survivor is mutant 99.
- The first request after a reset is placed in a window and not at the
  take edge that the interface gives for it (Resets). The register port
  reset test checks that edge after rst_cfg_n alone, and no test after
  rst_core_n.
- The list start is not seen at the ports. The offsets around it are
  counted from the edge that samples frame_sync, and each check is that the
  whole list has the new value and the take is unchanged, which holds for
  any write edge more than 90 cycles before the first step.
- A CONTROL write cut by a clk_core reset is checked by its read-back and,
  when its write edge came first, by the steps that it darkens. No mutant
  was found that only these cases catch. The earliest cut reached is 2
  edges before the write edge, since the reset is placed after the take has
  fixed that edge.
- The placement of frame_sync for the later offsets rests on the clock
  periods and on the port being ready at the next clk_cfg edge. A failed
  prediction is reported as a failure, not skipped.
- The blank tests run after a 1.1 test in the same simulation, and the
  reset test starts from a random state only for the 1.1 part before it.
- Hand mutants were run at one seed and with the make bench simulator
  alone.
- Release 2.0 is held to the 1.3 bench, whose runs have few arcs. The
  gates that an arc entry holds open while it waits for a credit (review
  M7) are not measured, and the power goal rests on the workload run
  alone.
- The random-start reset runs of 2.0 use the seeds chosen for the 1.0 RTL;
  whether they still catch the unreset setup gate on rtl2/ was not probed.
- Sign-off runs one setup multiplier. Two are run by ``make v2-bench-sm2``
  and ``make v3-bench-sm2`` on the RTL only, with no netlist, coverage or
  mutants.
- The multiplier's delay line keeps the last chord's values between
  chords. Only the assertion shows that no read sees them.
- Mutant 94 of the 3.0 draw (the setup unit's gate closed in reset)
  survives the bench; only the setup reset test, outside sign-off,
  catches it.
- The edge-order runs place clk_core edges close to clk_cfg edges only
  where a period and seed give that offset; no run sweeps every offset
  against every step of a transfer.
- The 3.0 multiplier is checked exactly only by its unit test; the bench
  sees it through the warped steps.
- The latency test reads chord setup's take and chord_valid inside the
  design, on the RTL; the netlists are not timed.
- The 4.0 RTL runs at two setup multipliers start from unknown values, not
  from a random start, and no 4.0 netlist runs at two multipliers.
- In 4.0, a fetcher that reads on past entry 1023 survives the bench (hand
  mutant, Results of 4.0), since only SRAM reads of the active bank
  change.
- The fetch address in the upper half of the bank at the core reset in a
  list was seen in a probe for one seed. No check of the bench holds it
  there.
- No 4.0 run draws a list that outlasts a frame, so the abort of a full
  bank at the next frame start is not tested with 1024 entries.
