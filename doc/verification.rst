Stroke generator verification
=============================

The stroke generator is checked at its ports against a reference model that
predicts every output cycle of a list. One self-checking testbench
(``tb_stroke_gen``) drives the register port and frame_sync as the host and
the display timing block would, and compares each cycle in which dac_valid
is high with the model's stream. It has ten runs, which pass in two
simulators. Coverage and mutants come from the sign-off command, and short
checks of our own cover scan shift, reset to known values, clock gating,
idle power and the layout figures.

Figures in this document come from our runs at commit 5e8a227, each named
where it is given. The block is signed off by the whole sign-off run
from a clean checkout (run 007).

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
position, in output LSB. The specification's bound is 0.15 LSB.

The model self-test (``model_selftest``) holds the model to expectations
worked out apart from it: straight lines under the identity warp in plain
integer arithmetic, dwell to I at SETUP_MULTIPLIERS 1, 2, 3 and 4, blank
cycles of each kind, a rotated glyph whose strokes wrap past font word
1023, full and clockwise arcs, the three ways a list ends in error, output
saturation, half-up rounding, the gain table index and its limit, and a
cubic warp and eight random warps within 0.5 LSB of real arithmetic. Our
run in the simulator gave 41 checks passed, none failed, with largest
errors of 0.078 LSB (cubic warp) and 0.082 LSB (random warps).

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
  where the image knows the word.

The bench reads SETUP_MULTIPLIERS from the PARAMS register and gives it to
the model, so it runs at the value the RTL is built with (1, I = 80).

Runs
----

The run names are the plusargs of the sign-off configuration. The last
column names the design review findings that each run covers.

=====================  ===================================================  ==============
Run                    What it covers                                       Findings
=====================  ===================================================  ==============
test=workload          A sustained list without dwell (every chord at       R10, R13, R15
                       least I steps), every step against the model; the
                       throughput figure steps_per_kcycle; 4,000 idle
                       cycles with dac_valid low after the gates close;
                       the windows that the power check uses; the same
                       list at the next frame start
test=random +seed=1    Random font, warp, gain table and step shift, and    R1, R3, S1, S4
test=random +seed=2    three random lists of every entry type; the third
                       moves the warp origin up to 2^23 - 1 so that
                       vectors run off the field; prints the model's
                       error against real arithmetic
test=review            Directed cases: frame start before any commit and    R1, R3, R6,
                       after a core reset in the middle of a fill, commit   R14, R15, S1,
                       refused while core_reset is set, back-to-back        S3, S4
                       vectors, moves and arcs with their end points,
                       zero-length entries and full circles, steps below
                       one LSB, chords entering from off screen, a vector
                       running off the field, a short chord after a long
                       one, 300 ATTR entries between vectors, blanks
                       around the drawn part, a list without chords, arcs
                       of radius above 32767
test=regport           Reset values and read-back of every register,        R2, R4, S3
                       unlisted and reserved addresses, font and fill
                       bank read-back, writes dropped while a commit is
                       pending, a commit and a write raised at each of 37
                       offsets from -12 to +24 clk_core cycles around the
                       frame start, the sticky bits set together and
                       cleared one by one, host font accesses while
                       characters are drawn
test=reset_core        Core reset of minimum length (320 ns) in the middle  R5, S2, S3
                       of a list, then no drawing until the host clears
                       core_reset, reloads and commits; the reset at 30
                       positions through each of five transfer kinds (150
                       transfers); requests raised during the reset; the
                       first access after every reset
test=reset_cfg         The same for the port reset, while lists are drawn   R5, S2
                       back to back
test=reset_both        Both resets together, in the middle of a list and    R5
                       at the same 30 positions of each transfer kind
test=errors            Illegal opcodes 7 to 15, CHAR with bit 7, arc        R7
                       sweeps outside -1024 to +1024, 512 entries without
                       END, glyphs of 63 strokes wrapping past font word
                       1023, a frame start while a list is drawn (with a
                       commit made meanwhile), and a second frame start
                       before the first step
test=corners           Every arc start and chord angle on a circle of       R14, S4
                       radius 32767, warps that put every step of a row
                       and a column on half an LSB (rounding of P0 and
                       D1), 300 full circles of radius 0 (38,400 blank
                       cycles), step lengths one bit from each gain index
                       boundary
=====================  ===================================================  ==============

Findings R8, R9, R11 and R12 concern area, floorplan and electrical limits,
and are covered by the first-synthesis record, the floorplan check and
sign-off, not by the testbench.

The bench runs at SETUP_MULTIPLIERS 1, the value the RTL is built with.
``make bench-sm2`` runs every run again at 2 (interval 40) through a
second top that sets the parameter; all ten passed at commit a4c4a70.

Simulators
----------

The same nine runs are made in two simulators, both named in the tool
notes. The simulator runs them through ``make bench`` and also runs our own
four-state and netlist checks. The sign-off simulator runs them in the
sign-off command's bench, coverage and mutant checks, and in CI. The two
draw different random numbers from the same seed, so the random runs and
the random positions of the other runs cover different cases in each.

=====================  ================  ==========================================
Run of commit 5e8a227  Result            Figures
=====================  ================  ==========================================
Sign-off bench         13 of 13 items    steps_per_kcycle 1000 (16,175 steps in
(sign-off simulator)   passed, 25 s      84 chords); largest model error 0.076 LSB
                                         (random, seed 2); commit sweep 21 taken
                                         at the frame start and 16 at the next
``make bench``         9 of 9 runs       steps_per_kcycle 1000 (16,394 steps in
(the simulator)        passed, 14 s      87 chords); largest model error 0.065 LSB
                                         (random, seed 1)
=====================  ================  ==========================================

Coverage and mutants
--------------------

Both come from the sign-off command's coverage and mutant checks, which we
ran at commit 5e8a227 (``--only coverage,mutants``, 32 s and 202 s on four
threads).

==================  ========  ==========  =================================
Measure             Result    Limit       Not reached or not caught
==================  ========  ==========  =================================
Lines               99.55 %   90 %        892 of 896; four lines of one
                                          step engine branch
Branches            99.21 %   90 %        375 of 378
Mutants, all        93.3 %    85 %        28 of 30 caught, 1 proved
                                          equivalent and replaced
Mutants, control    95 %      70 %        19 of 20 caught, 1 proved
                                          equivalent, 1 set aside
==================  ========  ==========  =================================

The three branches not reached:

- the step engine's branch for a list that ends while the engine waits in
  blank cycles for the next chord, which only an underrun reaches;
- the step engine's limit on its count of blank cycles waited (65535);
- the saturation of the blank count in transform, which no list can reach
  (see below).

The three survivors:

- the bridge's state machine with the match of its idle state inverted,
  which changes ack_level;
- the port's ``ack_low_before`` with ``!ack_seen`` stuck at 1, so the wait
  for a low acknowledge level after a port reset is never exercised;
- the enable of the setup unit's clock gate with the core reset inverted,
  which closes the gate during a reset; no run sees a difference.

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
                                                          out; then shifts a 96-bit pattern per chain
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
Idle power (own-idle-power)             final DEF         Runs test=workload on the layout's netlist,
                                                          dumps activity in its full-load and idle
                                                          windows, and compares standard-cell power at
                                                          the typical corner; idle at most 0.15 of
                                                          full load
Utilization (own-utilization)           placed DEF,       Starting utilization from the synthesized
                                        netlist           cells and SRAMs, 52 % within 2 points
Outline (own-outline)                   final DEF         Die and core aspect between 1.45 and 1.6
Supply pins (own-supply-pins)           final DEF         VDD and VSS pins on TopMetal1 only
TopMetal2 (own-topmetal2)               final GDS         No shape on TopMetal2 or TopVia2
Clock tree (own-clock-tree)             final DEF         Insertion delay and skew of each clock at
                                                          both corners, reported only
Clock slew (own-clock-slew)             final DEF         Slew at every clock tree pin, in each mode
                                                          and corner, against any clock-path limit of
                                                          the SDC; none is set at present
======================================  ================  =============================================

Our run at commit 5e8a227, on a netlist that we synthesized from it:

- four-state reset passed on the RTL and on the synthesized netlist;
- the clock-gate fraction is 0.993 (6,849 of 6,895 flops); the ungated
  flops are in config_regs (14), frame_ctrl (12), reg_bridge (8), reg_port
  (8) and the two reset synchronizers (2 each).

The checks on placed and final layouts were not run for this document.
The floorplan check of CI, which holds the placed design to the floorplan
and scan targets, was shown to fail on a moved SRAM in run 002.

Not verified, or weak
---------------------

- The blank count saturates at 65535, but a list holds 512 entries and one
  entry adds at most 71 blank cycles (a CHAR of 63 dropped strokes), so
  the saturation cannot be reached and is not tested.
- No run has an underrun, so the engine's blanked hold and the underrun
  bit are seen only to stay clear.
- A STATUS write that clears a sticky bit in the cycle in which the core
  sets it cannot be placed from the pins, so the rule that setting wins is
  not tested. No read of the fill bank is raised across a bank swap either.
- The RTL's own assertions fire from a random two-state start in the
  sign-off simulator before reset acts (we saw it within the first 4 ns
  of test=errors, for two of three seeds). Random-start RTL runs
  therefore belong in the simulator, and none is kept in make yet.
- The sign-off gate-level runs (synthesized and final netlists, random
  starts and all ones) have no run record.
- The bench prints the model's error against real arithmetic but does not
  fail on it; only the model self-test does, and at 0.5 LSB rather than the
  specification's 0.15 LSB. The largest error in any of our runs was
  0.082 LSB.
- The RTL is simulated only at SETUP_MULTIPLIERS 1. The model self-test
  covers the other values in the model alone.
- The model and the testbench were checked against one reading of the
  specification. A misreading that the RTL shares would pass.
- The model self-test and the own checks are not part of CI. CI runs the
  sign-off bench alone, and coverage and mutants run in ``make signoff``.
- Scan is checked for shift only. No capture or pattern run is made.
