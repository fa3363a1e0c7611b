Run 023: the readings behind the 3.0 timing plan
================================================

Two readings at 6.667 ns decided the timing plan of release 3.0 (floorplan
notes, Release 3.0: 150 MHz). Both were read with the 3.0 constraints
(clk_core at 6.667 ns, 0.200 ns of setup uncertainty, the 5 % derates of
2.0) by scripts/endpoint_slack.tcl, which writes the setup slack of every
endpoint, and scripts/path_classes.py, which sorts the endpoints into path
classes by the names of their start and end registers (commit 5281539).

The 2.0 sign-off database
-------------------------

The final 2.0 layout with its extracted slow-corner parasitics from the
2.0 sign-off run, timed with the 3.0 constraints (``make v3-path-classes``
reads it the same way). 900 of 14,322 endpoints miss. The worst of each
class:

==============================  ========
Class                           Slack
==============================  ========
List SRAM read                  -1.09 ns
Setup multiplier                -1.01 ns
Font SRAM read                  -0.94 ns
Arc unit                        -0.93 ns
Divider                         -0.90 ns
Gain index into chord_lit       -0.89 ns
Chord switch                    -0.86 ns
Divider results                 -0.85 ns
Steps into chord_setup          -0.83 ns
Difference stage                -0.80 ns
Register bridge                 -0.67 ns
Transform decode                -0.60 ns
==============================  ========

This reading keeps 2.0's tree and sizing, made for 8.70 ns, so it tells
which classes are long, not which ones synthesis and repair at 6.667 ns
can close.

The trial: 2.0 RTL relaid at 6.667 ns
-------------------------------------

The 2.0 RTL went through synthesis and the 2.0 layout flow with the 3.0
constraints and nothing else changed (no commit of its own: the 2.0 flow
with the SDCs of commit be944a7), read with placement parasitics after
the tree. 256 endpoints miss; the worst setup slack is -0.77 ns (a list
SRAM read) and -0.83 ns on the estimate after routing. By class: list SRAM
read -0.77 ns, font SRAM read -0.64 ns, divider -0.28 ns, gain index into
chord_lit -0.25 ns, setup multiplier -0.23 ns, then the arc unit +0.21,
divider results +0.06, difference stage +0.14, steps into chord_setup
+0.16, transform decode +0.37, chord switch +0.59 and register bridge
+1.25 ns. Every other class had at least +0.5 ns.

What it decided
---------------

- The SRAM reads cannot close by logic: A_CLK sat 1.99 ns deep in the
  unit subtree, and A_DOUT drove 25 fF through a buffer at the capture
  flops. They get an early clock branch of their own and capture flops at
  the A_DOUT pins (floorplan notes, SRAM paths).
- The setup multiplier, divider and gain index get RTL stages (rtl3/,
  microarchitecture notes, Release 3.0).
- The chord switch, the one-cycle loop, closes by synthesis at 6.667 ns
  with +0.59 ns and is not redesigned.
- The two classes at +0.14 and +0.16 ns are watched, with a stage of their
  own as the next attempt if sign-off finds them under the goal of
  +0.10 ns.

The trial's build folder was not kept; its figures are those written into
the floorplan notes at the time.
