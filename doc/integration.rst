Stroke generator integration notes
==================================

``stroke_gen`` is a flat hard macro on IHP SG13G2 with six 512x32 SRAMs. It
takes a display list from the host through a 32-bit register port on
clk_cfg and draws it as deflection steps on clk_core at 115 MHz, one step a
cycle, towards the deflection DAC formatter at its east edge. The function
is in the stroke generator specification, and every port and register in
the stroke generator interface.

Figures are those of the release run 010 (a clean checkout of the release
commit, which gave the same figures as run 009) unless they name another
run. Release 1.1, an ECO of 1.0, and release 1.2, which adds spare cells to
the 1.1 layout, have sections of their own at the end with the figures of
their release runs. Numbers that no run has measured are marked as targets.

Views
-----

``make views`` writes the hand-off views to ``build/views`` (or to
``VIEWS_DIR``) from the final layout (``build/layout/6_final.*``) and
redoes a view only when the content of its inputs changes.

===================================  =====================================================  ==============  ==========================
View                                 Path                                                   Make target     State
===================================  =====================================================  ==============  ==========================
GDS, cells and SRAMs merged          ``build/views/stroke_gen.gds``                         ``views``       built
LEF abstract                         ``build/views/stroke_gen.lef``                         ``views``       built
Liberty, functional, slow            ``build/views/stroke_gen_slow_1p08V_125C.lib``         ``views``       built
Liberty, functional, fast            ``build/views/stroke_gen_fast_1p32V_m40C.lib``         ``views``       built
Liberty, shift, slow                 ``build/views/stroke_gen_shift_slow_1p08V_125C.lib``   ``views``       built
Liberty, shift, fast                 ``build/views/stroke_gen_shift_fast_1p32V_m40C.lib``   ``views``       built
SPEF, slow corner, max RC            ``build/views/stroke_gen_slow_1p08V_125C.spef``        ``views``       built
SPEF, fast corner, min RC            ``build/views/stroke_gen_fast_1p32V_m40C.spef``        ``views``       built
SPEF, typical corner, nominal RC     ``build/views/stroke_gen_typ_1p20V_25C.spef``          ``views``       built, for the idle ratio
Netlist, final, scan stitched        ``build/views/stroke_gen.v``                           ``views``       built
Netlist with supply pins             ``build/views/stroke_gen_pg.v``                        ``views``       built
SDC, functional, slow and fast       ``build/views/stroke_gen_func_CORNER.sdc``             ``views``       built from ``constraints/``
SDC, shift, slow and fast            ``build/views/stroke_gen_shift_CORNER.sdc``            ``views``       built from ``constraints/``
DEF                                  ``build/layout/6_final.def``                           ``layout``      built
Netlist, synthesized                 ``build/synth/stroke_gen.v``                           ``synth``       built
===================================  =====================================================  ==============  ==========================

The slow corner is 1.08 V and 125 C, the fast one 1.32 V and -40 C, and
CORNER stands for ``slow_1p08V_125C`` or ``fast_1p32V_m40C``. Run numbers
refer to the layout runs table. The synthesized netlist and the RTL have no
scan chains (scan_out is tied low), so only the final netlist matches the
GDS. DRC (the kit's deck, extra rules included) and LVS of the final GDS
ran in every whole sign-off run and were clean in run 010.

The LEF blocks Metal1 to TopMetal1 over the whole die and leaves TopMetal2
to the chip. Its supply pins are the TopMetal1 straps (see Supplies). The
netlist without supply pins leaves out the filler cells, and the one with
supply pins keeps them for LVS.

Each corner's SPEF, SDC and Liberty are written in sessions of their own,
with only that corner's libraries loaded. The kit's calibrated extraction
rules are nominal, so the slow SPEF carries their capacitance times 1.12
(``*C_UNIT 1.12 PF``), the fast one times 0.88 and the typical one times 1.
These factors are the spread of the kit's max and min rule sets, and
sign-off scales by the same. Via resistance is the kit's (20 ohms a cut on
Via1 to Via4).

``make views`` ends with a check of the views and then runs its bad cases.
The check requires:

- every view present and not empty;
- the LEF, both netlists and all four models listing the same pins with
  the same directions, and VDD and VSS on TopMetal1 alone;
- timing arcs on every scan port (scan_en, scan_in, scan_out) in both
  shift models;
- each hand-off SDC running on constraint commands alone (see Hand-off
  constraints).

``make views-check CHECK_LEF=FILE`` or ``CHECK_SDC=FILES`` runs the check
on another LEF or other constraints. The cases in ``tests/cases/views``
remove frame_sync from the LEF and add a ``source`` line to the functional
SDC, and ``make views`` fails unless the check refuses both.

Hand-off constraints
--------------------

The constraints in ``constraints/`` are the block's own, for synthesis,
layout and sign-off. They count the port delays from the mean clock arrival
at the block's registers through the sign-off command's helper
(``at_mean_arrival``), which the chip team does not have. The hand-off SDCs
state the same budgets against the block's clock pins, one file per mode
and corner, and need nothing outside the file.

``flow/views_sdc.tcl`` makes each of them in its own session. It reads the
final layout with the corner's libraries and SPEF and the block's
constraints for the mode, and measures the mean insertion delay of each
clock, midway between early and late arrival at the clock pins of the
tree's registers (SRAMs and clock gates left out). It then copies the
constraints line by line, drops the helper, and writes every input delay
with the insertion delay added and every output delay with it taken off.
Clocks, uncertainty, derates, case analysis, drivers, loads and every
exception stay as in ``constraints/``, so a change there or in the layout
is carried over by the next ``make views``. The files say that they are
generated and must not be edited.

In release 1.0 the insertion delays measured on the final layout (see
Timing models for the run) were the same in both modes:

=========  ===========  ==========
Clock      Slow corner  Fast corner
=========  ===========  ==========
clk_core   1.744 ns     0.732 ns
clk_cfg    1.141 ns     0.476 ns
=========  ===========  ==========

At the slow corner of 1.0, for example, frame_sync's input delay of 3.9 ns
became 5.644 ns, and the display outputs' 3.5 ns and 0 ns became 1.756 ns
and -1.744 ns. The block's own constraints refer each budget to the one
register whose arrival is nearest the mean, and derate that register's
latency by 5 % like any clock path, so they are slightly stricter than the
hand-off files. On the 1.0 final layout at the slow corner, the setup and
hold slacks of six ports (frame_sync, reg_wdata[0], scan_in[1], dac_x[0],
reg_rdata[0], scan_out[1]) were 0.023 to 0.108 ns smaller under the block's
constraints, for example 3.271 against 3.379 ns on frame_sync setup.

The hand-off SDCs of release 2.0 are written with
``VIEW_PORT_ARRIVAL=early_late`` (``make v2-views``). The timer takes the reference register's
late arrival for an input -max and its early one for an input -min, and the
tree has an early to late spread of its own besides the 5 % derate, so a
trial that scaled the mean by 1.05 and 0.95 was still 8 to 21 ps looser on
the inputs of the base layout in ``build/layout``. Each input delay now carries the latest late
(-max) or the earliest early (-min) arrival of the registers at most 1 ps
further from the mean than the nearest one, which covers a timer that picks
another register near the mean. Each output delay has the early (-max) or
the late (-min) arrival taken off. The default, ``mean``, still writes the
files of 1.0 to 1.3 byte for byte. ``make views-ports``
(``flow/views_ports.tcl``) times the six ports above flat in both modes and
corners, with the block's constraints and with the views folder's hand-off
SDCs, and fails where a hand-off slack is more than 1 ps above the block's.
Scratch runs on an earlier 2.0 layout, before its pins were fixed
(database sha256 81e4d3031969…, views in ``build/v2_views_try2_mean`` and
``build/v2_views_try2``), gave these functional slacks in ns, and shift
mode gives the same differences:

=============  ======  =====================  =====================
Port           Check   Slow: block, mean,     Fast: block, mean,
                       early and late         early and late
=============  ======  =====================  =====================
frame_sync     setup   3.059, 3.176, 3.054    3.979, 4.033, 3.973
frame_sync     hold    0.706, 0.824, 0.702    0.203, 0.258, 0.198
reg_wdata[0]   setup   8.352, 8.416, 8.351    9.017, 9.049, 9.017
reg_wdata[0]   hold    0.485, 0.574, 0.484    0.120, 0.159, 0.119
scan_in[1]     setup   6.383, 6.500, 6.378    7.011, 7.066, 7.006
scan_in[1]     hold    0.383, 0.500, 0.378    0.106, 0.161, 0.101
dac_x[0]       setup   4.235, 4.118, 3.996    4.672, 4.617, 4.557
dac_x[0]       hold    0.581, 0.464, 0.342    0.195, 0.140, 0.080
reg_rdata[0]   setup   8.497, 8.433, 8.343    9.044, 9.013, 8.973
reg_rdata[0]   hold    0.733, 0.644, 0.579    0.259, 0.220, 0.188
scan_out[1]    setup   3.028, 2.910, 2.788    4.260, 4.205, 4.145
scan_out[1]    hold    1.537, 1.420, 1.298    0.517, 0.462, 0.402
=============  ======  =====================  =====================

The mean files fail the check on every input, by up to 118 ps, and the
early and late files pass it at 0 to 6 ps below the block's slack. The base
layout (database sha256 4a0d236650dc…, scratch folders
``build/v2_views_try0`` and ``build/v2_views_try``) gives the same picture,
up to 112 ps above and 0 to 5 ps below. On the released 2.0 layout
(run 021, ``make views-ports`` in ``make v2-signoff``) the check passes,
with the inputs 1 to 7 ps and the outputs 63 to 245 ps below the block's
slack. The following stays open:

- The outputs are stricter than the block's constraints by the early to
  late spread (up to 0.24 ns on clk_core at the slow corner). The timer
  takes the late arrival for an output -max in the block's constraints,
  which is the optimistic edge, and the hand-off files keep the safe one.
  dac_x[0] keeps 0.080 ns of hold at the fast corner.
- The check covers six ports, one of each interface and direction.

The views check runs each hand-off SDC in a safe Tcl interpreter that knows
only the constraint commands. A file that sources, opens or reads a file,
or calls a command that it does not define (such as ``at_mean_arrival``), is
refused, and so is a port delay without ``-clock`` or with a reference pin
inside the block.

The exceptions between the clocks name cells inside the block, so they
serve flat timing with the netlist and SPEF. Read with the Liberty models,
they match nothing and the timer warns about each (24 warnings in
OpenSTA), which is expected.

Timing models
-------------

The functional models are written from the functional hand-off SDC, where
scan_en is held at 0 and has no arcs. The shift models are written from the
shift hand-off SDC, with both clocks at 25 MHz (40 ns), and leave scan_en
free so that it keeps setup and hold arcs to both clocks, through the scan
flops and the clock gates' SCE pins. Every model is written from a copy
without ``set_driving_cell``, which make filters at build time, so that no
input driver counts into the arcs. The clock insertion delay stands as the
clock pins' clock tree paths. The exceptions between the clocks start and
end inside the block, so the models do not need them.

The delay arcs of the models carry no derate, so the chip's timing applies
its own 5 % to them, as the block's constraints do. Setup and hold arcs at
the inputs already include the block's derates.

``make views-compare`` (``flow/views_compare.tcl``) checks four port arcs
of each model against the layout, and scan_en in the shift models. It times
the final netlist with the corner's SPEF, and the model in a wrapper with
the block's ports, with the same hand-off SDC, and prints the worst slack of
each port in each. Both sessions run in OpenSTA. Paths bounded by
``set_max_delay`` are left out of the comparison, because the models do not
carry those bounds. scan_en is timed free in both, with its case analysis
removed and a zero input delay on clk_core. The figures below come from
the scripts of commit a76e884, run on the final layout rebuilt after commit
cb86e94 (database sha256 3c69753f09ad…), in ns, layout slack first and
model slack second:

=============  ======  =================  =================  =================  =================
Port           Check   Functional, slow   Shift, slow        Functional, fast   Shift, fast
=============  ======  =================  =================  =================  =================
reg_wdata[0]   setup   8.413 / 8.413      27.813 / 27.813    9.053 / 9.054      28.453 / 28.454
reg_wdata[0]   hold    0.581 / 0.579      0.581 / 0.579      0.158 / 0.156      0.158 / 0.156
dac_x[0]       setup   3.840 / 3.836      34.201 / 34.197    4.497 / 4.495      34.858 / 34.856
dac_x[0]       hold    0.708 / 0.710      0.708 / 0.710      0.251 / 0.252      0.251 / 0.252
scan_in[1]     setup   6.604 / 6.604      27.965 / 27.965    7.105 / 7.105      28.466 / 28.466
scan_in[1]     hold    0.409 / 0.408      0.409 / 0.408      0.127 / 0.126      0.127 / 0.126
scan_out[1]    setup   2.902 / 2.900      26.763 / 26.761    4.185 / 4.184      28.046 / 28.045
scan_out[1]    hold    1.422 / 1.422      1.422 / 1.422      0.474 / 0.474      0.474 / 0.474
scan_en        setup   no arc             36.381 / 36.360    no arc             37.970 / 37.956
scan_en        hold    no arc             -0.657 / -0.642    no arc             -0.338 / -0.327
=============  ======  =================  =================  =================  =================

Every model is within 21 ps of the layout, and within 4 ps at the four
data ports. The largest gaps are on scan_en, whose setup arc is 14 to 21 ps
pessimistic and whose hold arc is 11 to 15 ps optimistic. Its hold slack is
negative only because of the zero input delay: the chip must hold scan_en
for 0.66 ns (slow corner, from the layout) after the clock edge at the
block's pins.
The script fails only where an arc is timed on one side and not on the
other.

The set_max_delay lines of the block's constraints bound two kinds of
paths: rst_core_n and rst_cfg_n to the first stage of their synchronizers
(8.70 and 20.0 ns), and the six crossings between the clocks, which start
and end inside the block. The model writer takes no exceptions among its
options. In a scratch run on the base layout at the slow corner
(``build/v2_views_try/work/liberty``), the functional models written with
the bounds, without them, with every bound at 1.0 ns and from the early and
late hand-off SDC were byte for byte the same, so none of the bounds can be
carried, and the port delays of the SDC do not enter the arcs either. The
crossings are closed at the block's sign-off and need nothing at the chip.
Each reset input keeps only a setup arc to its own clock and no hold arc,
which times it as a clocked input and does not hold its wire to the bound.
The chip must bound each reset net itself, with ``set_max_delay
-ignore_clock_latency`` from the reset's source to the block pin and
``set_false_path -hold``, or time the block flat with the netlist, SPEF
and hand-off SDC, which keep the bounds. The block's own part, from the pin
through the first stage's setup, leaves the chip these bounds (flat timing
with the hand-off SDC of the scratch views):

==========  ========  ====================  ====================
Port        Bound     Base layout, slow     Release 2.0, slow
==========  ========  ====================  ====================
rst_core_n  8.70 ns   7.738 ns              7.910 ns
rst_cfg_n   20.0 ns   18.720 ns             18.914 ns
==========  ========  ====================  ====================

At the fast corner of 2.0 they are 8.414 and 19.624 ns, so the slow corner
binds.

Outline and pins
----------------

The outline was computed from the synthesized netlist at RTL freeze (52%
starting utilization, 1.5:1) and is frozen: a core of 1,853.76 x
1,236.06 um, held by ``flow/outline.tcl`` and by the specification's die
area limit. The floorplan adds 10.08 um east
and west and 11.34 um north and south, so the die is 1,873.92 x 1,258.74 um.
The derivation and the floor (1,700 x 1,080 um) are in the floorplan
notes, section Outline floor.

The four list SRAMs form a row along the south edge and the two font SRAMs
a column on the west edge. Signal pins are placed as follows, in fractions
of the core's width (north) or height (east), measured from its west or
south end:

=======  ==============  ======  =========================================
Edge     Span            Layer   Pins
=======  ==============  ======  =========================================
north    0.02 to 0.09    Metal4  scan_en, scan_in[7:0], scan_out[7:0]
north    0.14 to 0.15    Metal4  clk_cfg, rst_cfg_n
north    0.16 to 0.46    Metal4  reg_req, reg_write, reg_addr, reg_wdata,
                                 reg_ack, reg_rdata
north    0.499 to 0.501  Metal4  clk_core
north    0.52 to 0.55    Metal4  rst_core_n, frame_sync
east     0.40 to 0.70    Metal3  dac_x, dac_y, dac_intensity, dac_valid
=======  ==============  ======  =========================================

Signals inside the block use Metal2 to Metal5, and Metal1 only within the
cells.

Supplies
--------

VDD and VSS are the block's only supply nets. Their pins are the TopMetal1
straps of the grid: 4 um wide, running north to south over the whole core
and extended to the block's edge, with one VSS and one VDD strap in every
100 um. The chip's grid lands on them through TopVia2. Nothing of the block
lies on TopMetal2 or TopVia2 (floorplan check, run 002), so the chip may
route TopMetal2 over the block, and the kit's TopMetal2 spacing rule
(TM2.bR) over the block is the chip's to meet.

The chip's grid is expected on TopMetal2 as straps running east to west
over the block, VDD and VSS alternating, each net at a pitch of 200 um:
VSS straps 50, 250, 450 ... um and VDD straps 150, 350, 550 ... um above
the die's south edge, each at least 4 um wide and landing through TopVia2
on every TopMetal1 strap of its net that it crosses. That gives 110 VDD and
134 VSS landing points. A chip grid of a finer pitch, or wider straps,
only lowers the drop.

The specification's limit is 3% static IR drop per rail, and we take all
of it as the block's share. The chip's own drop up to the landing points
adds to the block's and must fit in the rest of the chip's limit. Sign-off
feeds each rail at exactly those landing points (``power.sources``,
written into ``signoff/stroke_gen.sources.toml`` from the final DEF by
``make power-sources``; ``make signoff`` fails if that file is stale) and
reads, at the workload's power:

=====  ==================  ===============
Rail   Drop                Feed
=====  ==================  ===============
VDD    0.073 % (0.88 mV)   110 points
VSS    0.045 % (0.54 mV)   134 points
=====  ==================  ===============

These are the figures of the release run 010; the worst points lie near
the east edge, between landing points. Before, each strap was fed along
its whole length (0.07 %, run 006), which no chip grid does.

Metal fill
----------

The block carries no fill. The flow inserts none, so no layer of the 2.0
or 4.0 GDS has a shape on the filler datatype, and sign-off's DRC runs no
density rule (its DRC notes say that density was not checked). The kit
requires fill on every layer that has a density rule before tape-out
(SG13G2 Layout Rules, Rev. 0.4, sections 5.6, 5.9, 5.18, 5.23 and 5.26),
so the chip's fill must cover the block.

The block draws on Activ and GatPoly (standard cells and SRAMs), Metal1 to
Metal5 and TopMetal1. Nothing lies on TopVia2 or TopMetal2, which the chip
owns over the block. The block's LEF obstructs Metal1 to TopMetal1 over
the whole outline, so a fill step that reads the LEF view leaves the block
empty. The chip's fill must run on the merged GDS and cover the block's
whole die area on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2. That area includes the SRAMs, the channels between the banks of
the south row and under the font column, and the margin between core and
die edge. Fill inside the block keeps the kit's filler spacings to the
block's shapes (for example 0.42 um to Metal1 to Metal5 and 3 um to
TopMetal1).

The kit's limits (SG13G2 Layout Rules, sections 5.6, 5.9, 5.16 to 5.18,
5.22 and 5.25), with the block's own density. The global figures are
merged layer area over die area, and the 4.0 windows come from the kit's
KLayout density deck run on the 4.0 GDS of runs 027 and 028 (run 029, 15
windows of 800 x 800 um, stepped by 400 um):

==========  ===================  ========================  ==========  ==========  ================
Layer       Global (rule)        Any 800 x 800 um (rule)   2.0 global  4.0 global  4.0 windows
==========  ===================  ========================  ==========  ==========  ================
Activ       35 to 55 %           25 to 65 %                34.2 %      33.5 %      within limits
            (AFil.g, AFil.g1)    (AFil.g2, AFil.g3)
GatPoly     at least 15 %        no nofill area over       22.6 %      23.3 %      -
            (GFil.g)             400 x 400 um (GFil.i)
Metal1      35 to 60 %           25 to 75 % with fill      28.5 %      27.9 %      within limits
            (M1.j, M1.k)         (MFil.h, MFil.k)
Metal2      35 to 60 %           25 to 75 % with fill      13.5 %      14.7 %      7.0 to 21.6 %
            (Mn.j, Mn.k)         (MFil.h, MFil.k)
Metal3      as Metal2            as Metal2                 15.8 %      16.8 %      7.8 to 24.5 %
Metal4      as Metal2            as Metal2                 15.5 %      16.9 %      5.0 to 20.0 %
Metal5      as Metal2            as Metal2                 9.6 %       9.7 %       7.2 to 12.5 %
TopMetal1   25 to 70 %           none                      8.0 %       8.0 %       -
            (TM1.c, TM1.d)
TopMetal2   25 to 70 %           none                      0           0           -
            (TM2.c, TM2.d)
==========  ===================  ========================  ==========  ==========  ================

Every 800 um window on the 4.0 block misses the 25 % of MFil.h on Metal2,
Metal3 and Metal5, and 14 of the 15 do on Metal4. The densest windows hold
the SRAMs (the south row and the font column). The windows of the north
half, over the standard cells, reach only 5 to 10 % on Metal2 to Metal5,
so that area needs the most fill.

Over the SRAMs the kit sets no rule of its own. Its layout rules leave
section 8.3 (SRAM Layer) as work in progress, the SRAM layouts carry no
nofill or NoMetFiller shapes, and the kit's KLayout filler macros read the
SRAM layer but exclude nothing by it. The general filler rules therefore
hold over the macros:

- The SRAM LEF (1024x32 and 512x32 alike) obstructs Metal1, Metal2 and
  Metal3 over the whole macro and Metal4 over 43 % of it (supply bars and
  pins). The pins lie on Metal2 to Metal4, and the kit's SRAM datasheet
  (section Physical Layout) gives metal use up to Metal4.
- Inside, the macro draws about 35 % Activ, 20 % GatPoly, 38 % Metal1,
  38 % Metal2, 41 % Metal3 and 48 % Metal4. Fill can go there only where
  the filler spacings to those shapes leave room.
- Metal5, TopMetal1 and TopMetal2 are free above the macros except for the
  block's own Metal5 stripes and TopMetal1 straps, and take fill as over
  the standard cells.

The hand-off SPEF and the sign-off timing have no fill in them. The chip's
timing must be extracted again with its fill in place.

Clocks
------

=========  =======  ======  ==============================
Clock      Period   Shift   Domain
=========  =======  ======  ==============================
clk_core   8.70 ns  40 ns   everything but the port
clk_cfg    20.0 ns  40 ns   reg_port (the register port)
=========  =======  ======  ==============================

Insertion delay from the clock pin to the flip-flops and SRAM clock pins,
on extracted parasitics (run 010, own clock-tree check):

=========  =================  =================  ===========
Clock      Slow corner        Fast corner        Skew (slow)
=========  =================  =================  ===========
clk_core   1.813 to 2.065 ns  0.658 to 0.755 ns  0.252 ns
clk_cfg    1.178 to 1.203 ns  0.426 to 0.442 ns  0.025 ns
=========  =================  =================  ===========

Both trees are built to a clock-path transition limit of 0.23 ns
(``set_max_transition -clock_path`` in both modes' constraints); the worst
pin of either tree reads 186 ps at the slow corner. The targets of the
trees are derived in the floorplan and clocking notes.

The two clocks are asynchronous in both modes. The only paths between them
are the request and acknowledge levels, the two reset indications and the
held request fields and read data of the register port, each bounded to
one clk_core period (8.70 ns) with no hold check. The chip's constraints
must declare the clocks asynchronous, or take the block's exceptions over.
Setup uncertainty is 3% of each period (0.261 ns and 0.6 ns, 1.2 ns in
shift mode), hold uncertainty 50 ps, and on-chip variation a 5% derate.

Port budgets
------------

Port delays count from the clock as it arrives at the block's registers
(the mean insertion delay of the built tree), not from the clock pin. The
top must therefore balance its own clock arrival at the host and at the
formatter against the block's insertion delay. Every input is driven by
``sg13g2_buf_4`` in the constraints.

===========================================  ========  ============  =============  ======
Ports                                        Clock     Input delay   Output delay   Load
===========================================  ========  ============  =============  ======
reg_req, reg_write, reg_addr, reg_wdata      clk_cfg   0 to 10.0 ns
reg_ack, reg_rdata                           clk_cfg                 0 to 10.0 ns   20 fF
frame_sync                                   clk_core  0 to 3.9 ns
dac_x, dac_y, dac_intensity, dac_valid       clk_core                0 to 3.5 ns    10 fF
scan_in[0], scan_out[0], shift mode          clk_cfg   0 to 10.0 ns  0 to 10.0 ns   10 fF
scan_in[7:1], scan_out[7:1], shift mode      clk_core  0 to 10.0 ns  0 to 10.0 ns   10 fF
===========================================  ========  ============  =============  ======

The register port budget leaves the host the other half of the clk_cfg
period for its trip across the die. frame_sync comes from the display
timing block as a synchronous clk_core input, and a frame starts on its
rising edge. The display outputs all leave one flop stage, so X, Y,
intensity and valid of a step change in the same cycle, and the three data
outputs are zero while dac_valid is low. The register port budgets also
hold in shift mode. In functional mode the scan data pins are timed too,
with the budgets given in the functional constraints.

Timing status (release run 010): the sign-off slack, electrical and clock checks
passed in both modes at the slow, typical and fast corners, with a setup
slack of +0.955 ns (slow corner, an SRAM read) and a hold slack of
+0.078 ns (fast corner) on extracted parasitics. Shift mode has +7.399 ns
of setup and +0.102 ns of hold.

Resets
------

rst_core_n and rst_cfg_n are active low and may be asserted and released
at any time. Each enters a two-flop synchronizer in its own domain and
resets that domain synchronously. Each must be held low for at least 16
clk_cfg cycles (320 ns in function, 640 ns in shift mode) with both clocks
running. The wire from each pin to its synchronizer is bounded to one
period of its clock (8.70 ns and 20.0 ns).

Either domain can be reset alone. A core reset stops the list, keeps the
SRAM contents and sets the sticky core_reset bit; the host must then clear
it, reload the fill bank and the staging set, and commit again. The
outcome of a reset in each phase of a register transfer is in the stroke
generator interface, section Resets.

Register port
-------------

The host raises reg_req with reg_write, reg_addr and reg_wdata and holds
all four until it sees reg_ack, which is high for one clk_cfg cycle. Read
data are valid on reg_rdata in that cycle and hold until the next reg_ack.
The host drops reg_req in the cycle after reg_ack, and the port takes a new
request only after it has seen reg_req low. Each step of a transfer takes a
fixed count of edges of its clock; at 115 MHz and 50 MHz a host that raises
each request in the cycle after it dropped the last sees reg_ack every 8 to
10 clk_cfg cycles. The handshake, the register map and the
outcome where requests meet are in the stroke generator interface,
sections Register port handshake, Register map and Where requests meet.

Scan
----

The block has full scan in eight chains, stitched after placement. Chain 0
holds the clk_cfg flops and chains 1 to 7 the clk_core flops. In run 010
chain 0 held 87 flops and chains 1 to 7 held 972 or 973 each (6,895 in
all). No chain mixes the clocks, so there are no lockup latches, and no
synchronizer's first stage drives a scan output.

Shift mode runs both clocks at 25 MHz with scan_en high. scan_en opens
every clock gate, holds every SRAM disabled and makes every flop take its
scan input. Its 6,969 loads hang on a buffer tree of 998 buffers in five
levels below a single buffer at the port, eight loads a buffer; at the
slow corner the latest scan enable pin is reached 1.79 ns after the port
(run 008). scan_en must be low in functional mode, where the functional
constraints hold it at 0.

Power
-----

The targets are standard-cell power at idle of no more than 15% of full
load, measured during the wait for frame sync in the testbench's workload
run against its sustained full list, and at least 90% of flops behind
clock gates. The release run 010 measured both on the final layout:

- workload power 31.9 mW at the typical corner (sign-off, extracted
  parasitics), 10.6 mW of it in the clock network and 0.30 mW in the
  SRAMs;
- an idle ratio of 2.6 % at the typical corner and 2.7 % at the slow one,
  on extracted parasitics (see Idle ratio);
- 99.3 % of flops (6,849 of 6,895) behind clock gates.

Run 003 read 0.169 W (slow corner) and 0.205 W (typical corner) with a
vectorless activity of 0.2 on every input, which is not a workload figure.

Idle ratio
----------

The own check ``make own-idle-power`` measures the ratio on the final
netlist (written from ``build/layout/6_final.def``) with the extracted
parasitics of the views, and judges the specification's 15 % limit on the
typical corner. It runs the testbench's workload run (test=workload) on the
netlist, takes the full-load and idle windows from the FIGURE lines that the
testbench prints, dumps each window in a run of its own, and reads each dump
in a power session at each corner. The typical SPEF is judged and the slow
SPEF gives a second figure. The check fails when a SPEF is missing or leaves
a driver unannotated, as a SPEF of another layout does, so ``make views``
must have run on the same layout first. SRAM power is kept apart.

The figures below come from the check in the release run 010, with the
full-load window from 31,298 to 173,917 ns and the idle window from
174,944 to 209,744 ns of the workload run.

=========  ==========  =========  =====
Corner     Full load   Idle       Ratio
=========  ==========  =========  =====
typical    32.422 mW   0.844 mW   2.6 %
slow       26.453 mW   0.724 mW   2.7 %
=========  ==========  =========  =====

The check's result line was::

  CHECK idle_power_ratio PASS 0.026 of full load (at most 0.15): standard cells 0.844 mW idle (174944 to 209744 ns), 32.422 mW full load (31298 to 173917 ns), typical corner; slow corner 0.027 (0.724 and 26.453 mW); SRAMs apart 0.001 and 0.296 mW; 6_final.def with extracted wires

The SRAMs drew 0.296 mW at full load and 0.001 mW at idle. With wires
estimated from placement, run 006 had given 2.7 % on an earlier layout. The
bad case in ``tests/cases/checks/idle_power`` (four flops on the ungated
clock, with a small SPEF of its own) must still fail, at a ratio of 1.000.

Release 1.1
-----------

Release 1.1 adds the host intensity limit (INTENSITY_LIMIT at 0x005, the
stroke generator interface, Intensity limit). It was made as an ECO on the
routed layout of release 1.0, so the outline, the pins and their order, the
supply grid, the macros and every base cell's place are those of 1.0, and
``make layout`` still rebuilds 1.0. For the chip:

================================  ===============================================
View                              Change from release 1.0
================================  ===============================================
Register map                      INTENSITY_LIMIT at 0x005, reset 0xFFF, staging
                                  set; 1.0 reads zero there
Ports, LEF, pins                  none: the LEF is byte for byte that of 1.0
                                  (frozen ports, pins, pin order, outline)
Supply pins, grid, feed points    none (the same TopMetal2 landing points)
GDS, netlists, SPEF               new: cells added and removed inside the core
Liberty                           same pins and arcs (346 and 343 arcs in the
                                  functional models, 352 and 349 in the shift
                                  ones), delays from the new layout
SDC                               same commands; the port delays, which count
                                  from the mean clock arrival, move by 1 to 4 ps
                                  (clk_core arrivals 4 ps later)
Scan                              24 flops more: 16 on chain 3 (988 flops) and 8
                                  on chain 4 (981), against 972 and 973 on the
                                  other core chains
================================  ===============================================

Run 012 signed off release 1.1 with these figures, against run 010 for 1.0:

==================================  ===================  ===================
Figure                              Release 1.1          Release 1.0
==================================  ===================  ===================
Setup, functional, slow corner      +0.567 ns            +0.955 ns
Hold, functional, fast corner       +0.081 ns            +0.078 ns
Setup and hold, shift mode          +7.264, +0.100 ns    +7.399, +0.102 ns
Power at full load, typical         31.94 mW             31.93 mW
IR drop, VDD and VSS                0.073 %, 0.045 %     0.073 %, 0.045 %
Idle ratio, typical and slow        2.6 %, 2.7 %         2.6 %, 2.7 %
clk_core skew, slow and fast        0.251, 0.096 ns      0.252, 0.097 ns
==================================  ===================  ===================

The worst setup path of 1.1 runs from the lit register through the limit
compare into the dwell product (run 011).

The 1.1 views come from ``make eco-views`` into
``build/eco/intensity_limit/views`` with the same names as those of 1.0. The
ECO's layout is ``build/eco/intensity_limit/layout/6_final.*``.

Engineering changes
~~~~~~~~~~~~~~~~~~~

An ECO leaves rtl/, model/, tb/, the constraints and the base flow as
released. Its RTL, model and testbench changes are patches in
``eco/NAME/``, which ``make eco-source`` applies to a copy under ``build/``,
and it has its own design file and sign-off configuration. The stages of
``flow/eco.mk`` start from the base's final database:

1. ``eco-synth`` synthesizes the patched copy with the base's script.
2. ``flow/eco_cones.py`` simulates the base and the patched netlists on the
   same patterns and lists the registers whose inputs changed or are new.
   Their fan-in cones are copied from the patched netlist up to the first
   nets that the base also has; register outputs are taken by name.
3. ``eco_1_patch`` removes the fill, copies the cones (register and clock
   gate names as synthesized, gates named ``eco_gate_N``), removes the base
   gates that drive nothing afterwards, buffers base nets that the cones
   load beyond a fanout of eight, swaps the new flops for scan flops and
   stitches each behind its nearest flop of a clk_core chain, hangs their
   scan enables on the scan_en tree behind new buffers, and puts their
   clocks on the tree: the new clock gate on the nearest clk_core leaf with
   room, its flops below a root buffer and two leaf buffers, the new live
   flops on the live-set gate's leaves. With every base cell locked, the
   placer spreads the new cells and the legalizer fits them into free sites.
4. ``eco_2_route`` routes the nets without wires, globally and in detail.
5. ``eco_3_repair`` and ``eco_4_repair`` repair setup and hold, each from a
   database read afresh, with base cells dont_touch, and reroute what they
   changed.
6. ``eco_5_antenna`` checks antennas and repairs them with diodes if any.
7. ``6_final`` puts back every base fill cell whose sites are still free,
   fills the rest, and writes the DEF and netlists; the GDS follows.

Each stage saves its database, and a stage is redone when the content of
its inputs changes. ``make eco-frozen`` writes the ``[frozen]`` table of the
sign-off configuration from the stage's records (removed gates, added clock
sinks and branch buffers), and ``make signoff`` fails where the committed
table is stale.

This change is an all-layer ECO: the 1.0 layout has no spare cells, so the
new cells took free sites and every layer was rerouted where it had to be.
Release 1.2 puts spare groups into the 1.1 layout (see Release 1.2 below),
so that a later change can connect spares in metal alone, and its sign-off
can freeze base_layers as well as placement.

ECO targets
~~~~~~~~~~~

The ECO's own goals were set from the size of the patch before its first
whole sign-off run, in ``signoff/stroke_gen_intensity_limit.toml``:

==================  =====  ==================================================
Figure              Limit  Derivation
==================  =====  ==================================================
cells_added         900    574 cells of the cones and registers, 7 tree and
                           scan_en buffers, and half as much again for repair
cells_removed       500    the old cones' gates (434 in the first patch), with
                           room
cells_resized       0      base cells are never resized
cells_moved         0      base cells are never moved
nets_rerouted       2000   the nets of the cones and their neighbours
==================  =====  ==================================================

Release 1.2: spare cells
------------------------

Release 1.2 is the layout of release 1.1 with 110 groups of spare cells in
the sites that its fill held. The function, the netlist of every released
cell, the pins, the clock trees and every released cell's place are those
of 1.1. The plan (mix, grid, reach) is derived in the floorplan notes
(Spare cells).

Spare groups
~~~~~~~~~~~~

=======================  ==============================================================
Item                     Release 1.2
=======================  ==============================================================
Groups                   110: 109 on a staggered grid (points 200 um apart along rows
                         100 um apart, every other row offset by 100 um), 1 among the
                         clk_cfg handshake registers (spare_g056)
Mix of a group           1 inv_1, 1 inv_4, 1 buf_1, 1 buf_4, 1 dlygate4sd3_1,
                         2 nand2_1, 2 nor2_1, 1 and2_1, 1 a21oi_1, 1 o21ai_1,
                         1 mux2_1, 1 xor2_1, 1 xnor2_1, 2 sdfrbpq_1 (17 spares), and
                         1 tielo and 1 tiehi
Cells                    1,870 spares and 220 tie cells, 32,931 um2
Reach                    every standard cell has a whole group within 150 um
                         (Manhattan, centre to centre); the worst is 149.6 um
Names                    spare_gNNN_KK_KIND (group, index, kind without the kit's
                         prefix), ties spare_gNNN_t0_tielo and spare_gNNN_t1_tiehi,
                         tie nets spare_gNNN_t0_net and spare_gNNN_t1_net
Inputs                   every input on one of the group's tie nets; outputs open
Flops                    clock, data, scan and reset pins on the low tie: held in
                         reset, output constant, no clock edge; not on a scan chain
=======================  ==============================================================

``make spares-nearest AT="X Y"`` (um) or ``AT=CELL`` lists the nearest
spares of each kind to a point or a cell, with their distance and the tie
net that their inputs are on. ``build/spares/layout/spare_plan.txt`` lists
every group with its grid point and spread.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on the spares keeps every cell and its place, fill included: the
base layers (Activ, GatPoly, the implants, Cont) stay, so its sign-off
freezes base_layers. It may touch Metal1 to Metal5 and Via1 to Via4 (signals
use Metal2 to Metal5, and Metal1 only inside the cells), within these
rules:

- A spare input is freed by cutting its branch of the tie net's wire and
  connected to its new driver. The tie net keeps the other inputs, and a
  tie may drive any number of them, since its net never switches. An input
  that must be high moves to the group's high tie.
- A spare output is open, so it is connected with new wires only.
- Every register of the block has its reset pin tied high and a
  synchronous reset in its data logic. A used spare flop therefore moves
  its reset pin from the low tie to the high tie, and takes its reset as a
  nor2 or and2 with the unit's synchronous reset net ahead of its data
  pin. A reset value changes from 0 to 1 as D = nand2(inv(D), reset_n),
  with the same net.
- A used spare flop joins its clock by a new wire from a leaf of that
  clock's tree with room under the fanout limit of 8. The plan names the
  chain of buffers and clock gates behind the chosen leaf. Behind a clock
  gate, the gate's enable must be high in every cycle in which the flop
  loads or is reset; otherwise the leaf must lie on an ungated branch, fed
  from the clock port through buffers alone. The tree's skew grows by the
  new load, which the change's sign-off judges.
- A used spare flop joins a scan chain of its clock, so that the block
  stays full scan: the link from flop A to its successor B is cut, and A's
  output goes to the spare's scan data pin, the spare's output to B's, and
  the spare's scan enable to the nearest scan_en buffer with room. The own
  scan-shift check then sees the new chain length.
- A flop in the clk_cfg domain takes the spares of group 56, among the
  handshake registers, or of the groups next to it.
- Fill cells, the power grid on Metal5 and TopMetal1, the pins and the
  TopMetal1 supply pins stay as they are. TopMetal2 stays empty.
- Released nets may be rerouted only where a new wire needs their tracks;
  the change's own sign-off configuration counts them (nets_rerouted).

What a metal-only change cannot do: add a cell where no spare of its kind
lies within reach (a fix that needs more than a group's cells takes those
of the neighbouring groups, 100 to 200 um away), add a clock gate, a
delay of more than about 0.5 ns from one group, a spare of a drive larger
than 4, or change the outline, the pins or the grid.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, the register map and the function are those of 1.1.

================================  ===============================================
View                              Release 1.2 against 1.1
================================  ===============================================
LEF                               byte for byte the same
Liberty                           the same arcs; the fast models' numbers move by
                                  at most 2.2 ps, and the slow models number
                                  their table templates one apart
SDC                               the same, line for line
Netlist                           1.1's, with the 2,090 spare and tie cells and
                                  the 220 tie nets
Scan                              the chains of 1.1; the spare flops are on none
================================  ===============================================

Run 015 signed off release 1.2 with these figures, against run 012 for
1.1:

==================================  ===================  ===================
Figure                              Release 1.2          Release 1.1
==================================  ===================  ===================
Setup, functional, slow corner      +0.567 ns            +0.567 ns
Hold, functional, fast corner       +0.081 ns            +0.081 ns
Setup and hold, shift mode          +7.264, +0.100 ns    +7.264, +0.100 ns
Power at full load, typical         31.94 mW             31.94 mW
IR drop, VDD and VSS                0.073 %, 0.045 %     0.073 %, 0.045 %
clk_core skew, slow and fast        0.251, 0.096 ns      0.251, 0.096 ns
Cell area, utilization              937,627 um2, 61.8 %  904,696 um2, 60.4 %
==================================  ===================  ===================

The 1.2 views come from ``make spares-views`` into ``build/spares/views``
with the same names as those of 1.0. The layout is
``build/spares/layout/6_final.*``.

Release 1.3: host blanking
--------------------------

Release 1.3 adds BLANK, CONTROL bit 1, which darkens every step at once
(the specification, Host blanking, and the interface, Host blanking). It
is made in metal alone on the spares of release 1.2: every cell, its place
and the fill stay, and only wires and vias change.

Plan of the change
~~~~~~~~~~~~~~~~~~

The plan was written from the 1.2 netlist before the first layout run. The
function maps onto ten spares of two groups, found with
``make spares-nearest``: group 40 lies 55 to 75 um from the register
decode gates (50 to 100 um), the status registers and the bridge's read
data register (30 um), and group 43 lies 25 to 50 um from the intensity
output register's enable gates. The two groups are about 620 um apart, so
blank_drive, from the buf_4 of group 40 to the two nor2 of group 43, is the
longest new net.

==================  ===========================  ==========================================
Function            Spare                        Inputs (net in release 1.2)
==================  ===========================  ==========================================
address is 0x000    spare_g040_13_nor2_1         _000886_ (not address 3:0 = 0),
                                                 _000948_ (not address 11:4 = 0)
CONTROL write, low  spare_g040_11_nand2_1        blank_control, eco_net_78 (access valid
                                                 and write)
load or hold        spare_g040_02_mux2_1         S blank_write_n, A0 access_wdata[1],
                                                 A1 blank_q
synchronous reset   spare_g040_10_and2_1         blank_hold, net7678 (core reset, low
                                                 active, a leaf of its buffer tree)
BLANK register      spare_g040_00_sdfrbpq_1      D blank_next, CLK clknet_leaf_20_clk_core,
                                                 RESET_B high tie, SCE eco_scan_en_net_3,
                                                 SCD u_config_regs.commit_refused
drive to group 43   spare_g040_05_buf_4          blank_q
read-back, low      spare_g040_08_a21oi_1        blank_control, blank_q, eco_net_632 (read
                                                 data bit 1)
read-back           spare_g040_16_inv_1          blank_read_n
enable, bits 4-6    spare_g043_13_nor2_1         _006200_ (step valid and not reset, low),
and 1-3, 8                                       blank_drive
enable, bits 7,     spare_g043_14_nor2_1         _006200_, blank_drive
9-11
==================  ===========================  ==========================================

The 1.2 netlist has no net for address 0x000 alone, since synthesis folded
the commit decode with write data bit 0 into one nor4, so the change forms
it from the two address terms of that nor4. The intensity register's
enable (step valid and not in reset) reaches its twelve and2 and nor2b
gates on five nets that also reach the X, Y and valid registers, so the
change cuts the twelve intensity pins (nine connections, since one
inverter feeds bits 1 to 3 and 8) and hangs them on two new enables that
are low while BLANK is set:

=======================================  ==================  ==================
Pin cut                                  From                To
=======================================  ==================  ==================
rebuffer2752/A (bits 1-3, and 8 behind   _006199_            blank_enable_a
rebuffer7450)
_077774_/A (bit 0, nor2b)                _006200_            net2753
_077778_/A, _077779_/A, _077780_/A       net2751, _006198_,  blank_enable_a
(bits 4-6)                               _006199_
_077781_/A, _077783_/A, _077785_/A,      _006199_, net2751   blank_enable_b
_077784_/A (bits 7, 9, 11, 10)
u_reg_bridge.read_hold[1]/D              eco_net_632         blank_read
u_frame_ctrl.launch_check/SCD            commit_refused      blank_q
=======================================  ==================  ==================

Bit 0 moves to net2753, the output of rebuffer2752, which is the inverted
new enable. No released cell is left without a load.

The BLANK register follows the metal-only rules as follows:

- Clock: clknet_leaf_20_clk_core, whose buffer stands 28 um from the
  register, and which clocks commit_pending,
  commit_refused and launch_check (3 of 8 loads). Its buffer chain runs
  from the clk_core port through clock buffers alone, so the branch is
  ungated and the register sees every edge, which covers every cycle in
  which it loads and its reset.
- Reset: the reset pin goes to the group's high tie, and the data path
  takes the core reset through the and2, as for every register of the
  block.
- Scan: the register joins the clk_core chain between commit_refused and
  launch_check, all three on the same leaf, so the shift hold of both
  links is that of today's link. Every leaf buffer of the scan_en tree
  drives its limit of eight. The nearest buffer with room is
  eco_scan_en_buf_3, a branch that the 1.1 change added for one register,
  about 210 um away, and it takes the scan enable as its second load. (The
  plan as first written took the root net, scan_en_net_4_0, and said that
  every buffer was full; the review of the plan, J3, found the branch.)

Every touched net keeps eight loads or fewer: _006200_ goes to 6,
clknet_leaf_20_clk_core to 4, eco_scan_en_net_3 to 2, net7678 to 7 and
net2753 to 5. The stage checks this.

Expected slack of the new paths, from the 1.2 sign-off parasitics at the
endpoints and the added gates and wires:

=====================================  =================  ================
Path                                   Setup, slow        Hold, fast
=====================================  =================  ================
register decode into BLANK             about 4.5 ns       about 0.2 ns
                                       (commit_pending:
                                       5.00 ns)
BLANK into the intensity register      about 7 ns         about 0.5 ns
step valid through the new enables     about 3.2 ns       0.22 ns or more
                                       (today 3.54 ns)    (today 0.22 ns)
read data into read_hold[1]            about 1.2 ns       0.36 ns or more
                                       (today 1.58 ns)    (today 0.36 ns)
scan: BLANK into launch_check          n/a                about 0.25 ns
                                                          (today 0.25 ns)
=====================================  =================  ================

Nets to be rerouted: the ten new nets (blank_*), the 14 released nets
whose pins change (_000886_, _000948_, eco_net_78, access_wdata[1],
net7678, clknet_leaf_20_clk_core, eco_scan_en_net_3, commit_refused,
eco_net_632, _006200_, _006199_, _006198_, net2751, net2753) and the three
tie nets that lose pins (spare_g040_t0_net, spare_g040_t1_net,
spare_g043_t1_net), 27 in all, with their old wires taken off. Released
nets beside them move only where a new wire needs the track. The sign-off
goal is set at 100 rerouted nets: the 27 and room for 73 such moves. One
clock net, the leaf that gains the register, is among them.

Mask layers: Metal2 to Metal5 and Via1 to Via4 are expected to change.
Metal1 holds only the cells' own shapes and the pins, so it should not.

``make blank-layout`` makes the change in three stages from release 1.2's
final database: blank_1_connect (the netlist edits of
``flow/blank_edits.tcl``, the old wires off, incremental global route),
blank_2_route (incremental detailed route, antenna check) and 6_final.

The change as made
~~~~~~~~~~~~~~~~~~

The stages take under 10 s together. The router needed two passes for
the new wires and left no DRC marker and no antenna violation; the longest
new net, blank_drive, runs about 620 um on Metal3 to Metal5 from the buf_4
of group 40 to group 43. Sign-off counts 29 rerouted nets against the
goal of 100: the 27 planned and two released nets (_023337_, _030669_)
moved within 1.8 um of a used spare. The one rerouted clock net is the
planned leaf, clknet_leaf_20_clk_core, found by its clock pins and by USE
CLOCK (``make blank-reroutes``).

New paths on the sign-off parasitics (``make blank-paths``, one corner a
session), against the plan:

=======================================  ===================  ===================
Path                                     Setup, slow          Hold, fast
=======================================  ===================  ===================
register decode into BLANK               +4.645 ns (plan      +0.538 ns (plan
                                         about 4.5)           about 0.2)
BLANK into itself (mux2, and2)           -                    +0.348 ns
BLANK into the intensity register        +6.024 ns (plan      +0.411 ns (plan
                                         about 7)             about 0.5)
core reset and step valid through the    +2.474 ns (plan      +0.411 ns or more
new enables                              about 3.2)           (plan 0.22 or more)
register decode into read_hold[1]        +1.420 ns (plan      +0.259 ns, from
                                         about 1.2)           BLANK (plan 0.36 or
                                                              more)
BLANK into launch_check (scan link)      -                    +0.217 ns (plan
                                                              about 0.25)
=======================================  ===================  ===================

The enable paths lost 1.07 ns against their 3.54 ns in 1.2, more than the
plan's 0.35 ns: the worst now starts at the core reset synchronizer and
passes the released and2 and inverter, the new nor2, the released
inverter of bits 1 to 3 and 8 and the nor2b in turn, with about 40 um of
new wire. The read path gained 0.16 ns, because the read data no longer
drives the long eco_net_632 wire to the read register but only the a21oi
beside group 40; its hold is now set by BLANK through the a21oi and the
inverter, 0.1 ns under the plan's figure. Every new path meets its check
by 0.2 ns or more.

Mask layers
~~~~~~~~~~~

``make blank-gds-compare`` compares the 1.2 and 1.3 GDS layer by layer,
flattened, by XOR of the merged shapes:

==========================  =============================================
Layers                      Release 1.3 against 1.2
==========================  =============================================
Metal2 to Metal5            changed (XOR 79, 250, 286 and 671 um2)
Via1 to Via4                changed (XOR 1.1, 4.9, 2.9 and 2.6 um2)
Metal1                      10 more shapes, all inside the existing
                            Metal1 (via landings on the pins): the same
                            geometry, so the same mask
Every base layer            the same (Activ, GatPoly, Cont, pSD, NWell)
TopVia1, TopMetal1,         the same; [frozen] holds them
TopVia2, TopMetal2
Pins, texts, markers        the same
==========================  =============================================

The change costs eight masks: Via1 to Via4 and Metal2 to Metal5.

Metal-only rules in use
~~~~~~~~~~~~~~~~~~~~~~~

The rules of release 1.2 held, with these corrections:

- Every net whose pins change loses its whole wire before routing, since
  an old wire would still reach a pin that moved to another net. Such nets
  count as rerouted, clock nets included, so the plan lists them.
- The sign-off [frozen] check names the cells whose pins changed, not the
  nets: the except list names the used spares and the released cells whose
  inputs move, and the reason names the nets.
- The clock leaf rule now names the gate behind the leaf (H2). A register
  that loads on host writes, as BLANK does, is simplest on an ungated leaf.
- Every leaf buffer of the scan_en tree drives eight loads. A used spare
  flop takes its scan enable from a branch with room (here the 1.1
  change's eco_scan_en_buf_3) or, failing that, from the root net.
- The router lands its Via1 on the spares' Metal1 pins with shapes of its
  own, so Metal1 gains shapes but keeps its geometry; the mask comparison
  judges that layer by XOR.
- Two groups 620 um apart served one change, with a buf_4 of the first
  driving the long net. The used kinds of those groups no longer reach
  every cell within 150 um: the spare check on 1.3 reports six of the
  eight used kinds short (for example inv_1 at 201.8 um worst, 456 cells
  beyond), while nand2 and the scan flop still reach every cell.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Item                              Release 1.3 against 1.2
================================  ===============================================
Register map                      CONTROL bit 1 is BLANK: written by every
                                  CONTROL write, read back in bit 1 (the
                                  interface, Host blanking)
Telling releases apart            write 0x2 to CONTROL and read it: 1.3 returns
                                  0x2, 1.2 and earlier zero
Ports, pins, outline, grid        the same
Scan                              chain 3 has 989 flops (988 in 1.2): the BLANK
                                  register (spare_g040_00_sdfrbpq_1) stands
                                  between u_config_regs.commit_refused and
                                  u_frame_ctrl.launch_check; the other chains
                                  are those of 1.2
Netlist                           1.2's, with 44 pins moved (10 spares used,
                                  11 released cells' inputs moved)
LEF                               byte for byte that of 1.2
SDC                               the fast-corner files the same; the slow
                                  ones give clk_core's latency as 1.825 ns
                                  for 1.826, and frame_sync's input delays
                                  move by the same 1 ps
Liberty                           the same pins and arcs, with new numbers
                                  and table templates
Masks                             Via1 to Via4 and Metal2 to Metal5
Spares left                       1,860 of 1,870: 108 groups whole, group 40
                                  with 9 spares and group 43 with 15; nand2
                                  and the scan flop still within 150 um of
                                  every cell, the other used kinds up to 202 um
================================  ===============================================

Run 018 signed off release 1.3 with these figures, against run 015 for
1.2:

==================================  ===================  ===================
Figure                              Release 1.3          Release 1.2
==================================  ===================  ===================
Setup, functional, slow corner      +0.561 ns            +0.567 ns
Hold, functional, fast corner       +0.081 ns            +0.081 ns
Setup and hold, shift mode          +7.263, +0.100 ns    +7.264, +0.100 ns
Power at full load, typical         31.95 mW             31.94 mW
IR drop, VDD and VSS                0.073 %, 0.045 %     0.073 %, 0.045 %
clk_core skew, slow and fast        0.251, 0.096 ns      0.251, 0.096 ns
Cell area, utilization              937,627 um2, 61.8 %  937,627 um2, 61.8 %
==================================  ===================  ===================

The 1.3 views come from ``make blank-views`` into ``build/blank/views``
with the names of those of 1.0, and the layout is
``build/blank/layout/6_final.*``.

Release 2.0: a new base
-----------------------

Release 2.0 is a new layout of the block from new sources (rtl2/), with
the function of release 1.3, for less power: the queues, stages and chord
registers of the units, the SRAM request registers and the setup
multiplier's pipeline stand behind clock gates of their own, the limit
compare runs beside the dwell multiplier, and the spares are placed with
the cells (floorplan notes, Power recovery; microarchitecture notes,
Release 2.0). Every mask is new. Releases 1.0 to 1.3 still build from
their own sources, rtl/ and the patches in eco/.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Item                              Release 2.0 against 1.3
================================  ===============================================
Register map, function            the same, cycle for cycle at the ports; no
                                  register tells 2.0 from 1.3
Ports, pins, outline, grid        the same; every signal pin stands where 1.0
                                  to 1.3 have it (``flow/pin_places.tcl``,
                                  checked on the final DEF by make v2-signoff)
LEF                               the same size, pins, shapes and obstructions;
                                  the antenna areas of the pins are new
Scan                              eight chains, stitched anew: chain 0 holds
                                  the 87 clk_cfg flops, chain 1 977 clk_core
                                  flops and chains 2 to 7 978 each (6,932);
                                  the 298 spare flops are on none. A load
                                  of the chains takes 978 shift cycles,
                                  39.1 us at 25 MHz (1.3: 989, 39.6 us), with
                                  shift-mode setup +7.447 ns and hold
                                  +0.101 ns
Netlist                           new: 46,685 synthesized cells, 6,932
                                  registers, 96 clock gates; 2,831 spare and
                                  tie cells in 149 groups
SDC                               port delays against the late and early clock
                                  arrivals (Hand-off constraints above)
Liberty                           the same pins, new arcs
Masks                             all
Power at full load, typical       13.18 mW, against 31.95 mW
================================  ===============================================

Run 021 signed off release 2.0 with these figures, against run 018 for
1.3:

==================================  ===================  ===================
Figure                              Release 2.0          Release 1.3
==================================  ===================  ===================
Setup, functional, slow corner      +0.880 ns            +0.561 ns
Hold, functional, fast corner       +0.070 ns            +0.081 ns
Setup and hold, shift mode          +7.447, +0.101 ns    +7.263, +0.100 ns
Power at full load, typical         13.18 mW             31.95 mW
Idle ratio, typical                 6.5 %                2.7 %
IR drop, VDD                        0.077 %              0.073 %
clk_core skew, slow and fast        0.239, 0.083 ns      0.251, 0.096 ns
clk_core insertion, slow            1.903 to 2.142 ns    1.815 to 2.066 ns
Clock tree cells, clk_core          2,141                2,815
Cell area, utilization              938,455 um2, 61.8 %  937,627 um2, 61.8 %
==================================  ===================  ===================

The worst setup path is now a list SRAM read (+0.880 ns), as in 1.0; the
path through the limit into the dwell term has +1.748 ns (make
known-paths). The idle power is 0.88 mW, about that of 1.3, so its ratio
to the full load rose with the smaller full load. The 2.0 views come from
``make v2-views`` into ``build/v2/views`` with the names of those of 1.0,
and the layout is ``build/v2/layout/6_final.*``.

Metal-only changes on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of Metal-only changes above hold for the 2.0 layout, with these
differences:

- The spares were placed before the clock tree and routing, so no released
  wire was moved for them, and a group's cells stand within four rows.
  Group and cell names follow the same pattern, and make spares-nearest
  finds them with ``SPARES_LAYOUT_DIR=build/v2/layout``.
- A flop in the clk_cfg domain takes the spares of group 78, among the
  register port's handshake registers (at most 79.3 um from any clk_cfg
  register), or of the groups next to it.
- A change to the register decode or the intensity output takes first the
  groups placed there: 22 (register decode), 56 (register bridge), 55
  (intensity unit) and 21 (intensity output).
- The leaves of clk_core below the new bank gates load only with their
  bank. A used spare flop must take a leaf whose gates' enables cover its
  loads and resets, or an ungated leaf; the step engine's and output
  stage's leaves are ungated.
- A change plan times its new paths on the connected database, with
  global-route parasitics, before detailed routing (design review, K3).

Release 3.0: 150 MHz
--------------------

Release 3.0 is a second grade of the block on the 2.0 base: clk_core at
6.667 ns (150 MHz) with 0.200 ns of setup uncertainty, the function,
register map, ports, pins, pin order, outline, SRAM places and grid of 2.0,
and a layout of its own from rtl3/ beside rtl2/ (microarchitecture notes
and floorplan notes, Release 3.0: 150 MHz). The chip can take either grade
in the same place. Releases 1.0 to 2.0 still build from their own sources.

Take release 3.0.1 (commit 2b24e1b) for the 150 MHz grade. Release 3.0
as first tagged (commit 7bb4376) is not signed off: its release run failed
on the bench, gatesim, coverage and mutants, because of a fault in the
bench's blank tracker. Release 3.0.1 is the same layout signed off with the
corrected bench (run 026); its GDS, LEF, netlists, Liberty models, SDCs
and SPEF equal those of release 3.0 (``make v3-release-compare``), so a
chip that has taken release 3.0 changes nothing but the release it names.
For 115 MHz take release 2.0 (commit 3ba2c39). The release notes name
every release by its commit.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Item                              Release 3.0 against 2.0
================================  ===============================================
clk_core                          6.667 ns, 0.200 ns setup and 0.05 ns hold
                                  uncertainty; clk_cfg and shift mode as in 2.0
Register map, function            the same; the step stream of a list is that of
                                  2.0 step for step, but a segment's first chord
                                  comes 10 cycles later after the divider, and
                                  the register port's cycle counts per transfer
                                  are those of 2.0 (specification, Latency;
                                  interface, Register port handshake)
Ports, pins, outline, grid        the same; pins at the places of 1.0 to 2.0,
                                  checked on the final DEF by make v3-signoff
LEF                               the size, pins, shapes and obstructions of
                                  2.0's LEF (``make v3-lef-compare``, which
                                  fails on a LEF with one pin moved); the
                                  antenna areas of the pins are new
Netlist                           new: 48,393 synthesized cells, 7,152
                                  registers; 2,831 spare and tie cells in 149
                                  groups
Scan                              eight chains: chain 0 the 87 clk_cfg flops,
                                  chains 1 to 7 1,009 or 1,010 clk_core flops
                                  (7,152); the 298 spare flops on none. A load
                                  takes 1,010 shift cycles, 40.4 us at 25 MHz
SDC                               the 3.0 constraints: the 2.0 budgets at the
                                  ports, the crossings and the core reset
                                  bounded to 6.667 ns
Liberty                           the same pins, new arcs
Masks                             all
================================  ===============================================

The views come from ``make v3-views`` into ``build/v3/views``, with the
names of those of 1.0, and the layout is ``build/v3/layout/6_final.*``.

Timing at 150 MHz
~~~~~~~~~~~~~~~~~

Figures of the 3.0 sign-off layout (run 024, attempt 2, and the release
run 025), against 2.0 (run 021):

==================================  ====================  ====================
Figure                              Release 3.0           Release 2.0
==================================  ====================  ====================
clk_core period                     6.667 ns              8.70 ns
Setup, functional, slow corner      +0.257 ns             +0.880 ns
Hold, functional, fast corner       +0.103 ns             +0.070 ns
Setup and hold, shift mode          +5.305, +0.103 ns     +7.447, +0.101 ns
clk_core registers, slow            1.955 to 2.171 ns     1.903 to 2.142 ns
clk_core registers, fast            0.711 to 0.790 ns     0.692 to 0.775 ns
SRAM clock pins, slow               0.791 to 0.966 ns     with the registers
SRAM clock pins, fast               0.290 to 0.361 ns     with the registers
Port skew (sign-off)                0.094 ns              0.099 ns
==================================  ====================  ====================

The SRAMs are clocked from gates at the clk_core port, about 1 ns ahead of
the registers (floorplan notes, SRAM paths), so the timing models show
their clock pins' early arrival inside the block only; nothing at the
block's pins depends on it.

The port budgets are those of 2.0, counted from the mean clock arrival at
the registers, so a port has the period less its budget inside the block:

==========================  ==========  =================  =================
Port                        Outside     Inside at 6.667    Block's slack,
                                        ns                 3.0, slow
==========================  ==========  =================  =================
frame_sync (input)          3.9 ns      2.57 ns            +1.258 ns
dac_* (outputs)             3.5 ns      2.97 ns            +2.016 ns
scan_out[1:7] (func)        3.5 ns      2.97 ns            +1.937 ns
reg_wdata (clk_cfg)         10.0 ns     9.40 ns            +8.654 ns
reg_rdata (clk_cfg)         10.0 ns     9.40 ns            +8.491 ns
==========================  ==========  =================  =================

The figures are the block's own constraints on the final layout (make
views-ports, slow corner). The hand-off SDCs are stricter than the block's
at the outputs by up to 0.265 ns (0.245 ns in 2.0), since they count from
the late and early clock arrivals, and pass every port. The reset bounds
of the Liberty models are as in 2.0 (Timing models): the models leave out
the set_max_delay bounds, now 6.667 ns on rst_core_n and 20.0 ns on
rst_cfg_n, which the chip must hold itself or time flat.

Power at 150 MHz
~~~~~~~~~~~~~~~~

Sign-off's power at full load (typical corner, the workload run simulated
at 6.667 ns) is 17.74 mW against the limit of 18.9 mW: 118.2 pJ a step,
3.2 % more than 2.0's 114.6 pJ (13.18 mW at 115 MHz). The idle ratio is
7.5 % (own check, typical corner; 6.5 % in 2.0), and 99.3 % of the flops
are gated. Static IR drop is 0.079 % of VDD. The chip's supply for the
block grows with the clock: plan on 17.7 mW at full load and 1.4 mW idle.
The table by group and unit is in run 025.

Metal-only changes on release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of 2.0 hold, with one more: a change that touches an SRAM's read
data, request registers or clock gate must keep the SRAM's clock branch
(its gate at the clk_core port and the buffer chain to A_CLK) as it is, and
time the read path again, since it has +0.26 to +0.32 ns at 150 MHz.

Release 4.0: long lists
-----------------------

Release 4.0 is a derivative of release 2.0 at 115 MHz whose list banks hold
1024 entries each, in four RM_IHPSG13_1P_1024x32_c2_bm_bist SRAMs (L0 to
L3). The font SRAMs, ports, clocks, port budgets and handshake are those of
2.0 (stroke generator interface, Release 4.0). It is built from rtl4/ for
the modules that the depth reaches and rtl2/ for the rest, on an outline of
its own (floorplan notes, Release 4.0). Releases 1.0 to 3.0.1 still build
from their own sources, and a chip that needs no list over 512 entries can
keep 2.0.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Item                              Release 4.0 against 2.0
================================  ===============================================
Outline                           die 2,056.80 x 1,383.48 um (2,845,540 um2),
                                  core 2,036.64 x 1,360.80 um; 2.0's die is
                                  1,873.92 x 1,258.74 um
Pins                              the 2.0 pins on the same edges in the same
                                  order, their places scaled with the edge
                                  (clk_core at x 1,027.20 um on the north
                                  edge, 936.00 um in 2.0); the LEF gives every
                                  place
Register map                      region 3 (0xC00 to 0xFFF) is the upper half
                                  of the fill bank, at the fill bank's
                                  handshake timing; every 2.0 address keeps its
                                  meaning
PARAMS                            bits 19:16 read 1 (log2 of the depth less 9);
                                  0 in every earlier release
Lists                             up to 1024 entries a bank, ending after entry
                                  1023; every 4.0 list must end with END, since
                                  a 2.0 list without END draws on into stale
                                  entries
Scan                              eight chains: chain 0 the 87 clk_cfg flops,
                                  chains 1 to 7 978 or 979 clk_core flops
                                  (6,937); the 320 spare flops on none. A load
                                  takes 979 shift cycles, 39.2 us at 25 MHz
Netlist                           new: 46,925 synthesized cells, 6,937
                                  registers; 3,040 spare and tie cells in 160
                                  groups
SDC                               the 2.0 constraints, port delays against the
                                  late and early clock arrivals
Liberty                           the same pins, new arcs
Masks                             all
================================  ===============================================

The views come from ``make v4-views`` into ``build/v4/views``, with the
names of those of 1.0, and the layout is ``build/v4/layout/6_final.*``.

Timing, power and idle
~~~~~~~~~~~~~~~~~~~~~~

Figures of the 4.0 sign-off (run 027, the layout of commit a593e0b),
against 2.0 (run 021):

==================================  ====================  ====================
Figure                              Release 4.0           Release 2.0
==================================  ====================  ====================
Setup, functional, slow corner      +0.410 ns             +0.880 ns
Hold, functional, fast corner       +0.087 ns             +0.070 ns
Setup and hold, shift mode          +7.049, +0.095 ns     +7.447, +0.101 ns
clk_core registers, slow            1.776 to 1.995 ns     1.903 to 2.142 ns
clk_core registers, fast            0.674 to 0.765 ns     0.692 to 0.775 ns
Port skew, clk_core (sign-off)      0.105 ns              0.099 ns
Power at full load, typical         14.54 mW              13.18 mW
Idle ratio, typical                 7.9 %                 6.5 %
IR drop, VDD                        0.097 %               0.077 %
Cell area, utilization              949,891 um2, 60.3 %   938,455 um2, 61.8 %
==================================  ====================  ====================

The worst setup path is a read of L1 into its capture register (+0.410 ns),
since the 1024x32's clock to A_DOUT is 7.25 to 7.39 ns at the slow corner,
0.87 ns more than the 512x32's. The worst hold path is a write data input
of L0 (+0.087 ns). The port budgets and the block's slacks at the ports are
those of 2.0 within a few picoseconds (make views-ports), and the hand-off
SDCs are stricter than the block's at the outputs by up to 0.233 ns.

The chip's supply for the block should plan on 14.5 mW at full load and
1.2 mW idle (own check, typical corner). The larger SRAMs take 0.28 mW of
it, and the rest of the rise over 2.0 is the clock tree's drive, the
buf_16 tree buffers above the leaf clusters (run 029), while the longer
wires of the larger outline add only about 0.03 mW. make v4-power-report gives the table by group, unit
and clock branch.

Metal-only changes on release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of 2.0 hold. The spare groups follow the 2.0 pattern on the 4.0
placement, 160 of them with every cell within 116.0 um of a whole group
(own check, run 027). A change near a list SRAM's read data must time the
read again, since the worst of them has +0.410 ns.

Release 5.0: area recovery
--------------------------

Release 5.0 has the function, ports, register map, clocks, port budgets,
handshake, SRAMs and scan of 2.0 in less standard-cell area, on an outline
of its own. It has SIGNOFF PASS, but its own clock tree check and its
equivalence case stay open (release notes, Release 5.0), and a chip should
take 2.0.1 until 5.0 is released. What follows is what the chip would see.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Item                              Release 5.0 against 2.0
================================  ===============================================
Outline                           die 1,835.04 x 1,232.28 um (2,261,283 um2),
                                  core 1,814.88 x 1,209.60 um; 2.0's die is
                                  1,873.92 x 1,258.74 um
Pins                              the 2.0 pins on the same edges in the same
                                  order, their places scaled with the edge
                                  (clk_core at x 916.80 um on the north edge,
                                  936.00 um in 2.0); the LEF gives every place
Function                          that of 2.0, but for a run of 80 or more
                                  arcs whose chords all drop after a short
                                  vector, which sets the underrun bit
                                  (specification, Release 5.0)
Timing left free                  a list's first step, list_error and list end
                                  move by the arcs' start cycles and by radius
                                  0 arcs, which take one cycle
Scan                              eight chains: chain 0 the 87 clk_cfg flops,
                                  chains 1 to 7 956 or 957 clk_core flops
                                  (6,783); the 300 spare flops on none
Netlist                           new: 41,749 synthesized cells, 6,783
                                  registers; 2,850 spare and tie cells in 150
                                  groups
Masks                             all
================================  ===============================================

The views come from ``make v5-views`` into ``build/v5/views``, with the
names of those of 1.0.

Timing, power and idle
~~~~~~~~~~~~~~~~~~~~~~

Figures of the 5.0 sign-off (run 032, layout 4), against 2.0 (run 022):

==================================  ====================  ====================
Figure                              Release 5.0           Release 2.0
==================================  ====================  ====================
Setup, functional, slow corner      +0.733 ns             +0.880 ns
Hold, functional, fast corner       +0.090 ns             +0.070 ns
Setup and hold, shift mode          +7.508, +0.092 ns     +7.447, +0.101 ns
clk_core registers, slow            2.118 to 2.311 ns     1.903 to 2.142 ns
clk_core registers, fast            0.810 to 0.881 ns     0.692 to 0.775 ns
Port skew, clk_core (sign-off)      0.036 ns              0.099 ns
Power at full load, typical         13.16 mW              13.18 mW
Idle ratio, typical                 9.0 %                 6.5 %
IR drop, VDD                        0.043 %               0.077 %
==================================  ====================  ====================

The port budgets hold as in 2.0 (make views-ports), and the hand-off SDCs
are stricter than the block's at the outputs by up to 0.233 ns. The
chip's supply should plan on 13.5 mW at full load and 1.2 mW idle (own
check, typical corner). The clock tree's latest register arrives 0.17 ns
later than in 2.0 at the slow corner, which the port budgets already
count, since they are timed from the built tree. The block
carries no metal fill, as in every release (Metal fill above).

Register port mend: 2.0.1, 3.0.2 and 4.0.1
------------------------------------------

Releases 2.0.1, 3.0.2 and 4.0.1 replace 2.0, 3.0.1 and 4.0 in the same
place. The mend is in metal on the released layouts (release notes,
Releases 2.0.1, 3.0.2 and 4.0.1), and 5.0 carries it too. A chip that took
a release before it changes its views, and its floorplan, supply
connections and pin routing stand.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Item                              Releases 2.0.1, 3.0.2 and 4.0.1 against 2.0,
                                  3.0.1 and 4.0
================================  ===============================================
Register port                     a request that the port took at or
                                  before the 2nd clk_cfg edge after
                                  rst_cfg_n fell, and that the host holds
                                  through the reset, is not taken again and
                                  gets no reg_ack (interface, Resets)
Ports, pins, outline, grid        the same
LEF, hand-off SDCs                byte for byte the same
Scan                              the same chains
Netlist                           the release's, with seven pins moved onto
                                  other nets (six of two spares of one group,
                                  and the flag's D pin), and the output of the
                                  released gate of the flag's old next value
                                  left open
Liberty                           the same pins and arcs, with new numbers
Masks                             Via1 to Via4 and Metal2 to Metal5
Spares left                       all groups but one whole; that group keeps
                                  15 of its 17 spares
================================  ===============================================

Host software that holds reg_req through a reset of the port alone must
drop it, when no reg_ack comes, before it raises the next request. A host
reset together with the port meets that by itself. After power-up the port
takes no request until it has sampled reg_req low at a clk_cfg edge from
the 3rd after rst_cfg_n falls (interface, Resets), which a host held in
reset with the block meets too.

