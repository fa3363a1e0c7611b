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

We tried several settings of the tree on the same placement, each to GDS
and extraction: the cells, the largest cluster span, the tree's skew bound
and the clock-path transition limit of the constraints. Skew is over the
flops and SRAM clock pins, as the own check reads it, and the clock network
power a vectorless estimate at the typical corner:

=============================================  =====  ==============  ==============  ==============  ===========
Tree cells, cluster span, bound                Limit  Skew slow (ns)  Skew fast (ns)  Insertion (ns)  Clock power
=============================================  =====  ==============  ==============  ==============  ===========
Before: buf_2 to 16, 60 um, 0.15               none   0.237           0.095           2.025           4.55 mW
buf_2 to 16, 40 um, 0.20                       0.25   0.282           0.127           1.950           4.72 mW
buf_2 to 16, 25 um, 0.20                       0.25   0.205           -               2.007           5.58 mW
buf_4 to 16, 60 um, 0.20                       0.25   0.241           0.082           1.982           5.13 mW
buf_4 to 16, 40 um, 0.20                       0.25   0.233           0.081           1.953           5.98 mW
buf_2 to 16, 60 um, 0.15                       0.23   0.295           0.103           1.981           4.11 mW
buf_2 to 16, 60 um, 0.30                       0.23   0.379           0.153           2.024           4.07 mW
buf_4 to 16, 40 um, 0.20, rules on all levels  0.23   0.242           0.100           2.049           -
After: buf_4 to 16, 40 um, 0.20                0.23   0.252           0.097           2.065           5.84 mW
=============================================  =====  ==============  ==============  ==============  ===========

All but the first and the two with a bound of 0.15 or 0.30 ns have no skew
on purpose (-may_skew 0, -useful_skew 0). A looser bound lets the tree
builder spend it. With drive-2 cells the skew came out anywhere from 0.205
to 0.295 ns; with drive-4 cells and up between 0.233 and 0.252 ns, at 1.3
to 1.9 mW more clock power. We kept the last, whose skew stays 0.05 ns
inside the target of the floorplan notes. Its flip-flops alone lay within
0.171 ns in the run with the 0.25 ns limit (0.237 ns before). The earliest
sinks are the SRAMs' clock pins and the latest the list SRAMs' capture
flops, which gives the SRAM read paths the difference. An attempt to delay
early gated branches by buffers ahead of their gates overshot (one buffer
adds more than the spread it mends) and was dropped. The targets were
first set at 0.25 ns and 2.0 ns, on an allowance of 0.45 ns of the cycle;
the tree with the 0.23 ns limit missed both by a little, and the floorplan
notes now give the tree 0.52 ns, which the longest paths still leave.

In the sign-off workload the clock power rose from 8.0 to 10.8 mW and the
total from 29.1 to 32.1 mW; the idle ratio is unaffected. Sign-off's own
clock report gives a skew of 0.160 ns and a clock-pin slew of 47 ps at the
typical corner. The own checks on the extracted layout::

    CHECK clock_tree PASS clk_core slow (extracted wires) insertion 1.720 to 1.953 ns (at most 2.00), skew 0.233 ns (at most 0.25), 6820 sinks; ...
    CHECK clock_tree_slew PASS func slow clk_core worst 187 ps of 250 at clkbuf_leaf_10__000248_/A (0 of 12420 pins over); ...

These two ran with the first targets and a limit of 0.25 ns, and counted
each SRAM clock pin twice (6,820 sinks for 6,814). The constraints now set
0.23 ns, derived in the floorplan notes, and the final run judges that.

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
