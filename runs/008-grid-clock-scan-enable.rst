Grid, IR feed, clock tree and scan enable at the frozen outline
===============================================================

The first signed-off layout (run 007) left four flow items open: no Metal5
over the standard cells, an IR figure fed along every strap, a clock tree
over its skew bound, and a scan_en tree of the repair step's making. We
built both flows from one netlist (synthesis of commit 3c1bb28, 47,027
cells), the flow of commit 5c845fb as "before" and that of commits 3f6cb21,
6096ee8, cb86e94 and 3199ed4 as "after", each through GDS with four
threads. Sign-off's power, ir, slack, clocks and electrical groups ran on
the "after" layout. Extracted figures come from the views' SPEF.

Grid
----

Metal5 stripes (2 um, one pair every 26 rows) now cross the TopMetal1
straps over the standard cells. pdngen at first reported unrepairable
channels (PDN-0179): with the stripes' offset counted from the core edge
to their centre, each stripe lay over a followpin of its own net and took
the place of that rail's stacked vias. Centred in the middle of a row, the
stripes clear the followpin vias, and every one of the 4,801 stacks stays.
Global route:

================  ===========  ===========
Metal5            Before       After
================  ===========  ===========
Resources         597,732      573,100
Demand            87,269       86,162
Usage             14.60 %      15.03 %
Overflow          0            0
================  ===========  ===========

The placed and global-route slacks moved by less than the run-to-run
spread (placement +0.525 and +0.721 ns, global route +0.815 and +0.806 ns,
flow estimates), and detailed routing ended with no violation in both.
The floorplan check passes on the new placed DEF and fails six items on
the old one (``VDD Metal5 stripes east to west over the standard cells
(0 rows, at least 10)`` and five more).

IR drop
-------

Sign-off now feeds each rail at the chip's landing points (integration
notes, Supplies)::

    PASS  ir           2 of 2 items passed, 379 s
            note: static, with ideal supplies: VDD at the 110 points of power.sources; VSS at the 134 points of power.sources
    drop/VDD  0.049583 % (at most 3), 0.595 mV at output6064 (1861.64, 642.284)
    drop/VSS  0.046833 % (at most 3), 0.562 mV at _070448_ (1767.36, 623.993)

The worst points lie at the east edge, between landing points, where the
output buffers sit.

Clock tree
----------

The 0.460 ns of run 007 came from the own check, which read estimated
wires and took its earliest sink at an SRAM clock pin (0.96 ns against
1.42 ns at the flops). On the extracted parasitics of the same layout the
clk_core sinks lay within 0.225 ns. The sinks that set that skew were the
branches behind the clock gates: the means of the 68 gated branches spread
from 1.651 ns (two gain-table gates) to 1.869 ns (the list SRAMs' capture
flops behind the fetch gate), while each branch alone stayed within about
0.05 ns. The tree builder balances gated branches only coarsely and keeps
back about 0.1 ns for routing (CTS-0911), so its bound of 0.15 ns could not
be met.

We tried five settings of the tree on the same placement, each to GDS and
extraction (skew over flops and SRAM clock pins, clock network power from
a vectorless estimate at the typical corner):

==========================  ==============  ==============  ==============  ===========
Tree cells, cluster span    Skew slow (ns)  Skew fast (ns)  Insertion (ns)  Clock power
==========================  ==============  ==============  ==============  ===========
Before: buf_2 to 16, 60 um  0.237           0.095           2.025           4.55 mW
buf_2 to 16, 40 um          0.282           0.127           1.950           4.72 mW
buf_2 to 16, 25 um          0.205           -               2.007           5.58 mW
buf_4 to 16, 60 um          0.241           0.082           1.982           5.13 mW
After: buf_4 to 16, 40 um   0.233           0.081           1.953           5.98 mW
==========================  ==============  ==============  ==============  ===========

The last four have no skew on purpose (-may_skew 0, -useful_skew 0). The
tree of the old flow fails the insertion target (2.025 ns against 2.00 ns)
in the own check. We kept the last, the only one inside both targets of the floorplan notes with
room, although the clock network draws about 1.4 mW more. Its flip-flops
alone lie within 0.171 ns at the slow corner (0.237 ns before). The earliest
sinks are now the list SRAMs' clock pins and the latest the SRAMs' capture
flops, which gives the SRAM read paths the difference. An attempt to delay
early gated branches by buffers ahead of their gates overshot (one buffer
adds more than the spread it mends) and was dropped.

In the sign-off workload the clock power rose from 8.0 to 10.8 mW and the
total from 29.1 to 32.1 mW; the idle ratio is unaffected. Sign-off's own
clock report gives a skew of 0.160 ns and a clock-pin slew of 47 ps at the
typical corner. The own checks on the extracted layout::

    CHECK clock_tree PASS clk_core slow (extracted wires) insertion 1.720 to 1.953 ns (at most 2.00), skew 0.233 ns (at most 0.25), 6820 sinks; clk_cfg slow (extracted wires) insertion 1.174 to 1.234 ns (at most 1.50), skew 0.061 ns (at most 0.10), 87 sinks; clk_core fast (extracted wires) insertion 0.652 to 0.733 ns (at most 0.90), skew 0.081 ns (at most 0.12), 6820 sinks; clk_cfg fast (extracted wires) insertion 0.425 to 0.458 ns (at most 0.70), skew 0.034 ns (at most 0.06), 87 sinks
    CHECK clock_tree_slew PASS func slow clk_core worst 187 ps of 250 at clkbuf_leaf_10__000248_/A (0 of 12420 pins over); ...

That slew run used a limit of 0.25 ns; the constraints now set 0.23 ns,
derived in the floorplan notes, and the final run judges that.

Scan enable
-----------

The placement stage now builds the scan_en tree after the first placement
and marks it dont_touch. Without the mark, the timed placement's repair
took the tree apart and rebuilt it in 29 levels of sg13g2_buf_1 and inv_1.

=====================================  ===========  ===========
scan_en                                Before       After
=====================================  ===========  ===========
Buffers                                1,290        998
Levels (reported by the placement)     29           6
Latest arrival at a scan enable pin    7.36 ns      1.79 ns
Cells, fill, decap and diodes aside    54,354       54,747
=====================================  ===========  ===========

The arrival is at the slow corner in shift mode, with the case analysis on
scan_en taken off and a zero input delay, on extracted parasitics. The
cell count rose although the tree lost 292 buffers, because the new clock
tree and its repairs added more.

Not checked here
----------------

DRC and LVS of the new grid ran only in the whole sign-off of the final
layout (run 009).
