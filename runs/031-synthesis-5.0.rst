Run 031: synthesis and RTL freeze of release 5.0
================================================

This run synthesized the 5.0 RTL flat with the synthesis script of every
release (``make v5-synth``, slow corner, one setup multiplier) and set it
against 2.0's frozen netlist with ``make v5-area``. No layout was made
before the freeze. Three different attempts were measured in the whole
design:

==========================================  =======  ========  ========  ===========
Attempt                                     Cells    Std-cell  Under     Flops
                                                     um2       2.0
==========================================  =======  ========  ========  ===========
2.0, frozen netlist                         46,685   713,148   -         6,932
1: the plan's candidates (one arc angle a   41,749   663,059   7.0 %     6,783
cycle, the multiplier's one product, the
step engine's resets)
2: as 1 with a narrow start path beside     45,668   702,055   1.6 %     -
the arc offsets for radii under 256
3: as 1 without the reset of three          41,899   666,138   6.6 %     6,783
decode counters of the transform
==========================================  =======  ========  ========  ===========

Attempt 2 was the one way found to give a small arc its start offsets in
the cycle of its first chord, as 2.0 does, so that a run of arcs whose
chords are all dropped costs no cycle more than on 2.0 (the specification,
Release 5.0, Arc start). Its start tables cost 39,000 um2 in the design,
nearly all that the one-angle path saves, because the quadrant tables and
not the products hold most of the arc offsets' area. It passed the 2.0
bench and the arc lists and was not taken. Attempt 3 removes the reset of
stroke_address, stroke_remaining and arc_advance, which are written before
they are read. Its 1,849 um2 more lie within the draw of the synthesis and
it was not taken. A fourth look, at the delay line's freshness registers
in chord_setup, which only the checks read, found that synthesis already
drops them.

The list fetch's queue bits 59:48, which run 030 measured with borders
kept, are already dropped by the flat synthesis of 2.0, so list_fetch
stays as in 2.0.

Attempt 1 is the RTL freeze: 41,749 cells and 663,059 um2, 7.0 % under
2.0. The target of 10 % (641,833 um2) is missed by 21,226 um2, and ``make
v5-area`` fails with::

    CHECK synth_area FAIL 41749 cells 663059 um2 against 46685 cells 713148 um2:
      7.0 % under, bound 641833 um2 (10.0 % under)

What limits it: flops are half of the cell area, and most of them hold what
the specification names, the staging and live coefficient sets and gain
tables (1,344 flops), the step engine's eight difference registers and
their shadow set (768), and the setup pipeline's delay line (1,219 at one
multiplier). The plan excludes sharing the stroke and arc products and
repair cells.

The worst path of the synthesis estimate is -0.99 ns (ideal clocks,
before repair), against -1.34 ns for 2.0. No path through the setup
multiplier's single product is among the 20 worst. The floorplan then
computed the outline of the frozen netlist, a core of 1,814.88 x
1,209.60 um and a die of 2,261,283 um2, frozen in flow/outline_v5.tcl.
