Floorplan and clocking
======================

The floorplan follows the data flow: list SRAMs along the south edge feed
list_fetch above them, the font SRAMs on the west edge feed transform east
of them, chord_setup sits in the centre, and the step engine, intensity and
output stage stand against the east edge, where the display outputs leave.
The host pins are on the north edge. The placer keeps the register port's
write-data holding registers under them and its handshake and read-data
registers, with the bridge, beside config_regs in the middle of the core.

SRAM arrangement
----------------

Each RM_IHPSG13_1P_512x32_c2_bm_bist is 416.64 um wide and 191.34 um high
(79,720 um2), with its pins on one long edge.

- South row: the four list SRAMs, mirrored (MX) so that the pin edge faces
  north, flush with the core's south edge. Bank A (L0 low word, L1 high
  word) in the west half, bank B (L2, L3) in the east half. The row is
  4 x 416.64 = 1,666.6 um plus gaps, so the core must be at least 1,700 um
  wide.
- West column: the two font SRAMs above the row, rotated (R90) so that the
  pin edge faces east. The column is 191.34 um wide and 2 x 416.64 =
  833.3 um high.
- Between the row and the column a channel of at least 40 um lets the pins
  of L0 that lie under the column escape east; the capture flops of L0
  stand east of the column.

The row, the channel and the column need 191.3 + 40 + 833.3 = 1,064.6 um
of core height, so about 1,080 um with the halo.

Outline floor
-------------

Utilization counts cells and macros over the core area. The six SRAMs take
0.478 mm2. At exactly 1.5:1 a core 1,700 um wide is 1,133 um high
(1.927 mm2), so 52% utilization needs 0.524 mm2 of standard cells. Within
"about 1.5:1" we allow 1.45:1 to 1.6:1. At 1.6:1 and 1,700 um the core is
1,062.5 um high, just short of the column, so the floor is set by the
height: 1,700 x 1,080 um (1.57:1, 1.836 mm2) needs 0.477 mm2 of standard
cells at 52%. No logic is added to reach it; if synthesis gives less, the
outline is a listed miss with its figures.

Frozen outline
--------------

At RTL freeze the netlist held 712,551 um2 of standard cells, so with the
SRAMs the block needs 1.191 mm2. At 52% starting utilization and 1.5:1 the
floorplan computes a core of 1,853.76 x 1,236.06 um (2.291 mm2), above the
floor in both directions, with whole sites and rows. The die adds a margin
of 10.08 um at each side and 11.34 um at the top and bottom (whole sites,
rows and tracks): 1,873.92 x 1,258.74 um, 2.359 mm2. The channel between
the south row and the font column comes out at 43.02 um (whole rows), and
the gaps in the south row at 62 um. Scan, the clock tree and repair bring
the final utilization to 59.3% (run 005).

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with the
TopMetal1 straps as the block's supply pins, and TopMetal2 stays with the
chip. The parts are:

- Metal1 followpins (0.44 um) along every row.
- TopMetal1 straps north to south, 4 um wide, a VSS and a VDD strap in
  every 100 um. Stacked vias join them to the followpins wherever they
  cross.
- Metal5 stripes east to west over the standard cells, 2 um wide, a VSS and
  a VDD stripe in every 26 rows (98.28 um), each in the middle of a row.
  TopVia1 joins them to the straps of their net.
- Over the south row, Metal5 stripes 4 um wide every 50 um cross the SRAMs'
  Metal4 pins, and the straps cross the stripes. Over the font column the
  SRAMs' pins run east to west, so the straps join them through stacked
  vias, and the strap offsets put a VDD strap over both supply bands of
  each font SRAM.

The block draws 29.1 mW at full load (run 007), 24 mA at 1.2 V. Spread
over about 270 mm of VDD followpin, that is 0.09 uA per um on average. A
followpin (0.31 ohm per um) has a via stack at most 50 um away, so even
twenty times the average load drops under 1 mV along it. The followpins
therefore need no vias closer together than the straps give.

The Metal5 stripes tie the straps together between the chip's landing
points, so that a strap far from a landing point is fed by its neighbours
as well. Each stripe carries at most the current of one strap (about
1.5 mA) shared among a dozen stripes of its net, 0.12 mA. At 2 um the
current density limit of Metal5 (2 mA per um) leaves a factor of 30, and
100 um of stripe (5 ohm) drops 0.6 mV. The pitch is a whole number of rows,
so that each stripe stays in the middle of a row clear of the followpin
vias, and about the strap pitch, so that the mesh is square. Each stripe
takes 6 of the 234 Metal5 tracks in its 98.28 um, so signals lose 5% of
Metal5. At global route the Metal5 resources fell by 4.1% (597,732 to
573,100 track gcells) and Metal5 demand stayed at 15% with no overflow
(run 008).

The chip's TopMetal2 grid and the landing points that sign-off feeds are
given in the integration notes (Power).

Clocking
--------

clk_core and clk_cfg are asynchronous. Each has one tree. clk_core feeds
four unit clock gates near its root (fetch, transform, setup, step), whose
outputs feed the unit trees, and the bank gates inside config_regs and
step_engine. The SRAM clock pins are balanced with the flops of their unit.
clk_cfg feeds reg_port only. Shift mode runs both clocks at 25 MHz.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The targets hold for the flip-flops and SRAM clock pins of each clock, on
extracted parasitics. The clock gates' own clock pins are not sinks, since
they stand ahead of their registers by design.

- Setup at the slow corner. clk_core has 8.70 ns and a setup uncertainty of
  0.261 ns. The 5% derates act on the clock paths below the last common
  cell, so a path loses up to a tenth of the insertion delay L. The longest
  register-to-register paths take about 7.3 ns at the slow corner, and we
  give the tree 0.52 ns of each cycle, which leaves them 0.6 ns: a skew of
  0.30 ns and 0.1 L of 0.22 ns, so L stays under 2.2 ns.
- Hold at the fast corner. The shortest register-to-register paths take
  about 0.15 ns (clock to output and one gate). With the hold uncertainty
  of 0.05 ns, a skew of 0.12 ns and an insertion under 0.9 ns (0.09 ns of
  derate) leave hold repair to the pairs of registers that are far apart in
  the tree.
- clk_cfg clocks 87 flops of the register port, whose port budgets count
  from their mean arrival. Its skew stays under 0.10 ns (slow) and 0.06 ns
  (fast), and its insertion under 1.5 ns and 0.7 ns.

============  =======  ==============  ===========================
Clock         Corner   Skew at most    Latest insertion at most
============  =======  ==============  ===========================
clk_core      slow     0.30 ns         2.20 ns
clk_core      fast     0.12 ns         0.90 ns
clk_cfg       slow     0.10 ns         1.50 ns
clk_cfg       fast     0.06 ns         0.70 ns
============  =======  ==============  ===========================

The clock-path transition limit is 0.23 ns in both modes. Sign-off holds
the clock pins to 150 ps at the typical corner, and the kit's buffers have
1.54 times the output transition at the slow corner (sg13g2_buf_8, 0.16 ns
against 0.10 ns at 0.19 pF), so 0.23 ns at the slow corner keeps them
there. The tree is built to it at the slow corner, and the own clock-slew
check reads every pin of both trees on the final layout at both corners
and in both modes.

The tree builder reserves about 0.1 ns for what legalizing and routing add
to its own skew, so a bound of 0.15 ns could not be met and was not. The
skew comes from the branches behind the clock gates, which the tree builder
balances against each other only coarsely. The latest sinks are the list
SRAMs' capture flops, behind a second gate under the fetch gate, and the
earliest the SRAM clock pins, which gives the SRAM read paths the
difference as slack. With drive-2 cells at the leaves the skew came out
between 0.24 and 0.30 ns from one layout to the next (run 008), so the tree
is built from sg13g2_buf_4, _8 and _16 in clusters of at most 40 um, with
no skew on purpose. That keeps it near 0.25 ns, at about 1.5 mW more clock
power.

Spare cells
-----------

Release 1.2 adds groups of spare cells to the released 1.1 layout, so that a
fix found after the base layers are made can be done in metal alone. The
fixes that this block is likely to need are small: a wrong or missing term
in a decode, an inverted or gated output, a changed reset value, a mux on a
path, a new state bit or small counter in either clock domain, or a hold
fix. The spares are placed for fixes that cannot be named yet, so every
group holds a little of each kind, and a fix that needs more takes the
cells of a neighbouring group as well.

Group mix
~~~~~~~~~

Every register of the block has its reset pin tied high and a synchronous
reset in its data logic (an and2 or nor2 with the unit's reset net), so
the spares follow the same scheme.

=======================  =====  ===================================================
Cell                     Count  Serves
=======================  =====  ===================================================
sg13g2_inv_1             1      an inverted output; with a nand2, a reset value
                                changed from 0 to 1 (D = nand2(inv(D), reset_n))
sg13g2_inv_4             1      inverting a signal with a long wire or many loads
sg13g2_buf_1             1      isolation of a new load
sg13g2_buf_4             1      driving a rerouted long net
sg13g2_dlygate4sd3_1     1      a hold fix of about 0.27 ns at the fast corner
                                (the delay cell that the hold repair uses most)
sg13g2_nand2_1           2      a missing or wrong term of a decode, a reset
                                value of 1
sg13g2_nor2_1            2      the same terms in the other polarity, the reset
                                of a new state bit (nor2 with the unit's reset)
sg13g2_and2_1            1      gating an output with an enable
sg13g2_a21oi_1           1      a term added to a sum of products, or the hold
                                path of a new enable
sg13g2_o21ai_1           1      the same in the product-of-sums form
sg13g2_mux2_1            1      a mux on a data path, a bypass
sg13g2_xor2_1            1      an inverted bit under control, a counter's sum
sg13g2_xnor2_1           1      a compare bit, a counter's sum in the other
                                polarity
sg13g2_sdfrbpq_1         2      a new state bit, or a counter of two bits (the
                                flops, the xor2, the xnor2, a nand2 for the
                                carry and the two nor2 for the reset)
sg13g2_tielo             1      ties of the flops and about half the other inputs
sg13g2_tiehi             1      ties of the other inputs; the high level for a
                                used flop's reset pin
=======================  =====  ===================================================

A group has 17 spares and 2 tie cells, 299.4 um2. The two flops are the
scan flops with reset that every register of the block uses. A group's
counter of two bits with an enable takes 2 flops, the xor2, the xnor2, a
nand2, the two nor2 and the inv_1, so it fits one group. A hold fix of
more than one delay cell takes the buffers too (about 0.2 ns at the fast
corner for buf_1, buf_4 and an inverter pair) or the next group's delay
cell.

Every input of a spare is on one of the group's two tie cells, never
straight to a rail, so that a metal-only change frees a pin by cutting its
branch of the tie net's wire. The flops' pins all go on the low tie, so a
spare flop stays in reset with a constant output and takes no clock edge,
and costs no clock power; the other members, west to east, fill the low tie
to half the group's 38 inputs and the high tie takes the rest. A tie net
never switches, so it has no slew or fanout to meet (the timer skips
constant nets, as it did for a released tie net with 24 loads). Outputs stay
open. The spare flops stay off the scan chains, since joining them would
rewire released chain nets; a change that uses one stitches it in (see the
integration notes).

Names carry the group and the kind, so that a script finds a spare by
query: spare_g007_03_xor2_1 is cell 03 of group 7, an sg13g2_xor2_1. The
ties are spare_g007_t0_tielo and spare_g007_t1_tiehi and their nets
spare_g007_t0_net and spare_g007_t1_net, so the pattern ``spare_*`` covers
the spares, their ties and the tie nets.

Grid
~~~~

Every standard cell of the block must have a whole group within 150 um
(Manhattan, centre to centre, for each member of the group). The points
lie on staggered rows over the core: 200 um apart along a row, rows 100 um
apart, every other row offset by 100 um. Every point of the core then lies
within 100 um of a grid point, and the remaining 50 um are for the spread
of a group around its point. A group's cells take the free sites nearest its
point. The sites of the fill cells are free. The sites under the TopMetal1
straps' via stacks are left out, and so are the sites under a clock wire on
Metal2 (with a site on each side), so that no spare's pin access makes the
router move a clock net. At 60% utilization a free gap of 16.8 um for a
flop is often 10 to 30 um away, so a group spreads over 20 to 115 um, the
widest in the dense datapath.

The grid is centred on the core: 13 rows of 13 candidate points, the outer
ones beyond the core's edges. Points without a standard cell within 100 um
are left out: 60 of the 169, inside the SRAM column and row and beyond the
core's edges. A point inside an SRAM whose circle still holds standard
cells keeps its group, which then lands at the SRAM's edge: the points of
the first row, inside the south SRAM row, put their groups 90 to 130 um
away, just above the row or in the gaps between the SRAMs. There the
derivation of 100 and 50 um does not hold, and the reach is held by the
groups of the second row and by the check on the layout.

The clk_cfg logic changes the grid too. A spare flop in the clk_cfg domain
must hang on a clk_cfg leaf, and those leaves lie only among the register
port's 87 flops. 65 of them (the handshake, the read data, the two
synchronizers) stand beside config_regs at 660 to 750 um, and 21 holding
registers with their clock gate under the north edge. One more group stands
at the centre of the 65, at (753.4, 711.2) um, so that a change to the
host handshake finds flops among its leaves. Every clk_cfg register then
has a spare flop within 104.6 um (median 44.5 um).

The plan, computed by flow/spare_plan.py on the 1.1 final layout:

=============================================  ==========================
Figure                                         Plan
=============================================  ==========================
Groups                                         110 (109 on the grid, 1 for
                                               clk_cfg)
Spare cells                                    1,870
Tie cells and tie nets                         220
Cells added                                    2,090
Area of the spares and ties                    32,931 um2 (1.4% of the
                                               core)
Utilization                                    60.4% before, 61.8% after
Worst distance of a cell to a whole group      149.6 um (limit 150)
=============================================  ==========================

The counts and the reach were stated before the first spare run, with two
inverters where the delay cell now is, two low ties and no clock-wire
keep-out, and a worst distance of 144.6 um. The review of the plan (design
review, Release 1.2) moved the clk_cfg group, gave each group a high tie
and the delay cell, and kept the counts. The clock-wire keep-out came after
the first layouts rerouted 25 and 29 clock nets; it pushes some flops
further from their points, and the worst distance rose to 149.6 um
(``_045855_``, 149.6 um from group 11, whose second flop found its gap
56 um west of the point).

Routing
~~~~~~~

Only the tie nets are new wires. A released net is rerouted only where its
wire passes over a spare's pins and blocks their access. The trial stage
run on the first form of the plan (before any sign-off run of release 1.2)
rerouted 420 released nets, each with a changed segment or via on or
within 1.7 um of a spare cell, 25 of them clock nets (21 leaves and 4
trunks, none with a non-default rule). The sign-off goal for rerouted nets
is 700: the 220 tie nets and the 420, with room for another router run.
The reviewed plan's layout rerouted 428 released nets, 29 of them clock
nets (23 leaves and 6 trunks). With the clock-wire keep-out (run 015) the
stage reroutes 422 released nets and no clock net, every change within 1.3
um of a spare cell, and sign-off counts 642 with the tie nets.

Both the keep-out and the first form of the rerouted nets' report took a
clock net by its clknet name prefix, which misses the clock ports, the
clock gates' outputs and the 1.1 change's own leaves (74 nets of 2,930).
The report now takes a net as a clock net where it reaches a clock pin (the
flops' and clock gates' CLK, the latches' gates, the SRAMs' A_CLK and
B_CLK) or a clock port, or where the DEF marks it USE CLOCK; a tie net is
never one. Restated with it, the 1.2 layout reroutes 422 released nets and
still no clock net by either mark. The keep-out stays as it was, since the
1.2 layout is frozen; it missed the 74 nets, none of which was rerouted.

Power recovery
--------------

Release 2.0 is a new layout of the base with the function of release 1.3.
Its outline, pins, SRAM places, grid and power feed are those of 1.0, so
this section gives only what changes: where the power of 1.3 goes, the
fixes, what each should recover, and the clock tree, scan and spare plans
that follow. The figures come from make power-report on the 1.3 layout
(run 019), which reads sign-off's instance power and activity of the
full-load window and the own idle-power check's instance power in both
windows, all at the typical corner.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

====================  ===================  ============
Group                 Full load (mW)       Idle (mW)
====================  ===================  ============
Clock network         10.63                0.64
Registers             18.91                0.21
Combinational         2.11                 0.01
SRAMs                 0.30                 0.00
Total                 31.95                0.86
====================  ===================  ============

Nearly all of it is clock power. A flop clocked in every cycle draws 4 to
5.5 uW whether its data changes or not, and one behind a closed gate draws
almost nothing. At full load the 6,919 scan flops fall into three kinds:

- 3,149 behind gates that are closed most of the time (the coefficient
  banks of config_regs, the chord values, the step engine's shadow set),
  0.18 mW.
- 1,983 clocked and busy, 10.63 mW: the setup multiplier's pipeline
  (1,542 flops, 8.48 mW) and the step engine's accumulators (384 flops,
  1.87 mW), which add in every step.
- 1,787 clocked in every cycle but loading in fewer than 5 % of them,
  8.09 mW. The unit gates are open for the whole list, so every bank of
  transform, list_fetch, the SRAM wrappers and intensity is clocked while
  it waits for the next segment, item or chord.

=================================================  =====  =====  =======  =======
Bank                                               Flops  mW     Clocked  Changes
=================================================  =====  =====  =======  =======
chord_setup multiplier delay line (stored)         1,219  6.70   1.000    0.352
step_engine accumulators (difference)              384    1.87   1.000    0.676
list_fetch queue_data                              208    0.89   1.000    0.001
transform queue_blank, x, y, intensity             360    1.60   1.000    0.001
chord_setup multiplier stages and addend           323    1.78   1.000    0.35
transform item1 to item3                           162    0.69   1.000    0.002
SRAM request registers (six wrappers)              258    1.2    1.000    0.000
intensity magnitude_x, magnitude_y                 96     0.42   1.000    0.010
=================================================  =====  =====  =======  =======

Clocked is the share of cycles with a clock edge at the bank, changes the
share of cycles in which its busiest bit changes, which is a lower bound of
how often it loads. The multiplier issues in 37 % of the cycles (its
issue_active flag), one chord every 195 cycles on average at full load.

The clock tree of clk_core has 2,815 buffers (2,568 sg13g2_buf_4, 221
_buf_8, 26 _buf_16), 185 mm of wire and 67 gates for 6,839 sinks. Its power
sits in the branches that stay open at full load:

=====================  =====  =======  ======  ============
Branches of            Cells  Wire um  Sinks   Full load mW
=====================  =====  =======  ======  ============
clk_core root          33     8,249    37      0.47
chord_setup            998    61,696   2,659   4.45
transform              387    25,138   1,177   2.83
step_engine            411    27,907   950     1.64
list_fetch             191    12,958   549     1.11
config_regs            750    45,508   1,390   0.07
=====================  =====  =======  ======  ============

config_regs has the most gates and a quarter of the buffers, but its banks
load only on host writes, so its branch costs nothing at full load.

Fixes
~~~~~

=====  ==================================================  ===========
Fix    What and why                                        Recovers
=====  ==================================================  ===========
P1     A gate for each rarely loading bank below the unit  7.8 mW of
       gates, with the bank's own load condition as the    registers,
       enable: the queues of transform and list_fetch per  3.3 mW of
       entry, transform's segment, item, arc and matrix    tree
       registers, the SRAM wrappers' request registers,
       the chord registers of intensity and step_engine.
       The 1,787 flops then take a clock edge only when
       they load. The leaf buffers behind the new gates
       go quiet with them, which takes most of the
       transform and list_fetch branches (3.9 mW).
P2     One gate for the multiplier pipeline of             5.1 mW of
       chord_setup (delay line, stages, addend, tags),     registers,
       open from the first issue of a chord until its      2.4 mW of
       last result is read, 40 % of the cycles against     tree
       100 %. The setup branch's leaves mostly serve
       these flops.
P3     Clusters of at most 8 sinks within 60 um in place   0.5 mW
       of 40 um, with the same drives. On the 1.0
       placement the tree builder made 2,010 buffers in
       place of 2,812 at the same skew (0.162 ns at
       placement, slow corner); about a fifth of the
       remaining busy tree power is the leaves' own.
P4     The limit compare beside the dwell multiplier (the  none
       review's F2): the product of limit and dwell, both
       taken at list start, in a register of its own, and
       a select behind the multiplier.
=====  ==================================================  ===========

About 100 new gates, each drawing about 2 uW with its clock pin toggling,
and their enable logic cost about 0.3 mW. The plan therefore expects
31.95 - 7.8 - 3.3 - 5.1 - 2.4 - 0.5 + 0.3 = 13.2 mW at full load. The
loading rates are lower bounds and some leaf buffers serve both gated and
free flops, so the goal is set at 16.0 mW, with setup slack of at least
+0.56 ns, the figure of release 1.3, so that the compare stage pays for the
enable paths that the gates add. Both stand in the 2.0 sign-off
configuration. The idle power stays at about 0.86 mW (the clk_core root
and the config_regs gates), which is about 7 % of the expected full load,
under the 15 % limit, and more than 99 % of the flops stay behind gates.

A gate's enable is due at the gate, which stands up to about 1 ns ahead of
its flops in the tree at the slow corner, so each enable comes from
registers or a few gates. Registers with a synchronous reset keep their
gate open in reset, as the 1.0 gates do.

Clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The targets of the clock tree stay those of Clock tree targets, for the
same budget: 0.52 ns of the clk_core cycle for the tree at the slow
corner, 0.12 ns of skew and 0.90 ns of insertion at the fast one, and the
clk_cfg figures. The fixes add gates but no depth to the tree, and the
clusters of 60 um gave a shorter insertion at placement (1.78 to 1.94 ns
against 1.90 to 2.07 ns). The drives stay sg13g2_buf_4, _8 and _16, since
drive-2 leaves spread the skew over 0.24 to 0.30 ns (run 008). The own
clock-tree and clock-slew checks judge the 2.0 layout at both corners, and
the clock-slew check in both modes, on extracted parasitics.

Scan of release 2.0
~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after the first placement, as in 1.0,
with clk_cfg's flops on a chain of their own and the clk_core flops shared
evenly among the other seven, so the clk_core chains differ by at most one
flop (F3 of the review). The spare flops are placed after stitching and
stay off the chains.

Spares of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 places its spares with the cells, after the timed placement and
the scan stitching and before the clock tree, so that no spare flop joins a
chain and routing never has to move a wire off a spare. The group mix,
names, ties and unclocked flops are those of 1.2 (Spare cells above).

Every standard cell must have a whole group within 120 um, which leaves
30 um under the 150 um rule for later movement. The grid points lie on
staggered rows, 2r apart along a row and r apart between rows, so every
point of the core is within r of a grid point. A group packs into four
rows of about 20 um and its members lie within 17.3 um of each other; with
5 um for legalization and about 12 um for groups whose point falls on an
SRAM or the core's edge, 35 um of the reach goes to the group itself, so
r = 120 - 35 = 85 um. The plan script computes the reach of every cell
and places a further group where a cell is still beyond 115 um, holding
the 5 um of legalization back.

Five more groups stand where a later change is most likely, each at the
centre of the registers that it serves:

========================  ===========================================  =================
Group                     Registers                                    Point (um)
========================  ===========================================  =================
register decode           config_regs outside the coefficient and      856.3, 293.9
                          gain banks
register bridge           reg_bridge                                   723.0, 506.5
clk_cfg                   the register port's handshake, read data     870.3, 722.9
                          and synchronizers
intensity unit            intensity                                    1,469.0, 505.7
intensity output          dac_intensity and the step engine's          1,123.4, 277.5
                          intensity registers
========================  ===========================================  =================

=============================================  =============================
Figure (plan on the released placement)        Value
=============================================  =============================
Groups                                         149 (144 on the grid, 5 where
                                               changes are expected)
Spare cells and ties                           2,533 and 298
Area                                           44,607 um2 (1.9 % of the core)
Worst reach, planned                           113.9 um
Worst reach, final layout                      114.6 um
clk_cfg registers to the nearest spare flop    at most 79.3 um
=============================================  =============================

The margin of 30 um covers movement of cells and spares, not the use of a
group. A group has one cell of most kinds, so a change that uses them
leaves the cells around that group to the next group, which on this layout
is up to 191 um away (7,305 cells beyond 150 um). Two whole groups within 150 um of every cell would
take about 1.6 times the spare area, and was not taken.

Power of the first layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first 2.0 layouts drew 13.7 to 14.7 mW at full load in the own
idle-power check's window, against the 13.2 mW of the plan (run 020). The
clock network recovered what the plan expected (6.2 mW), but the
registers recovered about 2 mW less: about 1 uW of a busy flop's power
follows its data and not its clock, and the gates cover 1,631 of the 1,787
rarely loading flops. The RTL added 27 gates (96 in all), not the 100 that
the plan allowed for. Restated on that basis, the plan expects about
14.5 mW. The goal stays at 16.0 mW. The idle power is about 0.8 to 1.0 mW,
since the tree's root grew with the new gate level, which is 6 to 7 % of
full load.

The first trees missed their targets (design review, M1). The skew bound
of the tree builder is 0.15 ns in release 2.0, against 0.20 ns in 1.0, so
that the SRAM wrappers' request registers, which stand behind a second
gate, are balanced against the rest of the tree (run 020).

Release 3.0: 150 MHz
--------------------

Release 3.0 is the 150 MHz grade of the block: clk_core at 6.667 ns with a
setup uncertainty of 0.200 ns, and the function, pins, outline, SRAM
places, grid and power feed of 2.0. This section is the timing plan. It was
written before any RTL change of 3.0, from two readings at 6.667 ns with
the 3.0 constraints, both read by scripts/endpoint_slack.tcl
and scripts/path_classes.py:

- The 2.0 sign-off database with its extracted slow-corner parasitics.
- The 2.0 RTL synthesized and laid out again with the 3.0 constraints
  (the trial of run 023), read with placement parasitics.

Of 14,322 endpoints, 900 miss in the first reading and 256 in the second.

Path classes
~~~~~~~~~~~~

==============================  ========  ========  =====================================  ===================================  ==========
Class                           2.0 (ns)  Trial     Cause                                  Fix                                  Expected
==============================  ========  ========  =====================================  ===================================  ==========
List SRAM read                  -1.09     -0.77     A_CLK 1.99 ns deep in the unit         Capture flops at the A_DOUT pins,    +0.2
                                                    subtree, 25 fF on A_DOUT, a max-cap    the macro on an early clock branch
                                                    buffer with 0.33 ns slew at the flop
Font SRAM read                  -0.94     -0.64     The same                               The same                             +0.2
Setup multiplier                -1.01     -0.23     53 x 22 and 53 x 20 products in one    Four 53 x 11 slices in stage 2,      +1.5
                                                    stage                                  their sums in stage 3
Arc unit                        -0.93     +0.21     Synthesized for 8.70 ns                Synthesis and repair at 6.667 ns     +0.2
Divider                         -0.90     -0.28     Four restoring steps a cycle, a        Two steps a cycle, 16 cycles         +1.5
                                                    chain of 16-bit compares
Gain index into chord_lit       -0.89     -0.25     Compare, choice, add, shift and        A length register and a gain         +1.0
                                                    saturation in one stage                register, five cycles in all
Chord switch                    -0.86     +0.59     Synthesized for 8.70 ns                Synthesis and repair                 +0.5
Divider results                 -0.85     +0.06     Quotient negated into a 41-bit add     The signed increments registered     +0.8
                                                                                           after the division (review N8)
Steps into chord_setup          -0.83     +0.16     transform's read pointer into          Synthesis and repair, watched        +0.15
                                                    steps_left
Difference stage                -0.80     +0.14     Three 53-bit subtractions in turn      Synthesis and repair, watched        +0.15
Transform decode                -0.60     +0.37     Synthesized for 8.70 ns                Synthesis and repair                 +0.35
Register bridge                 -0.67     +1.25     The same                               The same                             +1.2
==============================  ========  ========  =====================================  ===================================  ==========

Every other class has at least +0.5 ns in the trial. The chord switch, the
one-cycle loop of the requirements, closes by synthesis at 6.667 ns with
+0.59 ns, so it is not redesigned. The trial timed every class with its
built clock tree, the 5 % derates and the reconvergence credit, so its
figures already carry the tree's share of each path. The two classes marked
watched have +0.14 and +0.16 ns there. The placement estimate read 0.23 ns
worse than sign-off in 2.0 (0.650 against 0.880 ns on the same path), so
they get no RTL stage in the first attempt. If sign-off finds them under
the goal, a stage of their own is the next attempt: a register slice on the
segment stream for steps_left, and the rounding constant of the difference
passes taken out of the subtraction.

SRAM paths
~~~~~~~~~~

The figures are those of the kit's Liberty of the 512x32 macro, in ns.

========================  ===============  ===============
Arc                       Slow corner      Fast corner
========================  ===============  ===============
A_CLK to A_DOUT           6.27 to 6.69     2.30 to 2.46
Setup of A_ADDR           -1.27 to -0.07   -0.54 to 0.12
Setup of A_MEN, A_WEN     -0.22 to 0.97    -0.17 to 0.51
Setup of A_DIN            -0.96 to -0.22   -0.32 to 0.06
Hold of A_ADDR            0.17 to 1.38     -0.01 to 0.64
Hold of A_MEN, A_WEN      -0.17 to 0.91    -0.14 to 0.48
Hold of A_DIN             0.33 to 1.08     0.04 to 0.43
========================  ===============  ===============

The access grows with the slew at A_CLK and the load on A_DOUT: 6.45 ns
rising at 0.1 ns and 10 fF, 6.60 ns at 0.35 ns and 64 fF. No logic change
shortens it, so the read path is closed by the clock and by placement.

The read path runs from A_CLK, at arrival T_m, through the access into the
capture register read_data, at arrival T_c. With the 5 % late derate on
the macro's clock and access and the early derate on the capture clock,
its slack at the slow corner is

  0.95 T_c + 6.667 - 0.200 - t_setup - 1.05 (T_m + t_access) - t_wire.

With T_c = 2.0 ns, t_access = 6.45 ns, t_setup = 0.31 ns (the D setup of
the scan flop sg13g2_sdfrbpq_1 at a sharp slew) and t_wire = 0.02 ns this
is 1.26 - 1.05 T_m. We plan:

- The 32 capture flops of each SRAM stand at its A_DOUT pins, placed there
  by script after global placement, so A_DOUT drives under 10 fF and needs
  no buffer.
- Each SRAM has a clock gate of its own on the free-running clk_core,
  open only in an access cycle (microarchitecture notes, Release 3.0). The
  gate takes its clock from the ungated part of the clk_core tree where
  that is earliest and stands there, and a chain of buffers built by
  script after the tree carries the gated clock to A_CLK, so the long wire
  toggles only for an access (review N7). A_CLK arrives at 1.05 ns at the
  latest at the slow corner, and the read has +0.16 ns.
- The capture registers stay among the latest sinks of the register tree,
  as in 2.0, behind the unit gate and the wrapper's capture gate; the
  budget takes T_c of at least 1.95 ns, which still leaves +0.11 ns.
- The list SRAM L0 lies under the font column, and 15 of its A_DOUT pins
  open into the channel, where no cell stands. Their capture flops stand
  east of the column, up to 190 um away: about 40 fF, an access of 6.52 ns
  and a setup of 0.33 ns, so L0 needs T_m of 0.95 ns for the same margin
  (review N6). Where the layout cannot reach it, L0's capture gate gets a
  delay on its output, spent from the fetch queue's margin behind
  read_data.

The input side gains from the early clock. The request registers launch at
about 2.0 ns, so A_ADDR, A_MEN, A_WEN and A_DIN have 6.667 - 0.2 - 0.97
(the worst setup) - 1.05 (2.0 + 0.45 + 0.3) + 0.95 T_m, or about +3.5 ns.
The macro gate's enable, request_q, runs from the wrapper to the gate at
the start of the branch and arrives at about 3.6 ns against about 6.4 ns
required.
For hold the data leave their registers about 0.8 ns after the macro's
edge at the slow corner and 0.4 ns at the fast one, against holds of at
most 0.85 ns and 0.64 ns at the slews that the placement gives, so hold
repair may add a few delay cells at the fast corner, as in 2.0. The
capture register's hold has the fast access of 2.30 ns against it and
holds by over 1 ns.

Clock tree of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree has two planned branches on clk_core: the register tree, built by
the tree builder as in 2.0, and the six SRAM branches above. Their targets
are derived from the 6.667 ns budget, not from what a layout gave.

- Registers, slow corner. The cycle leaves 6.467 ns after the setup
  uncertainty. We give the tree 0.47 ns of it: a skew of 0.25 ns and the
  derate on an insertion L of at most 2.2 ns (0.1 L), so a path between
  the earliest and the latest register keeps 6.0 ns of logic. The paths
  of one class lie within one unit's subtree, where the trial timed them
  with the tree they had (Path classes).
- Registers, fast corner. Hold as in 2.0: a skew of 0.10 ns and an
  insertion under 0.90 ns.
- SRAM branches. Latest A_CLK arrival 1.05 ns (slow) and 0.50 ns (fast),
  from the read budget above. The six arrivals lie within 0.30 ns (slow)
  and 0.15 ns (fast) of each other, since the SRAMs lie up to 1,800 um
  apart along the south and west edges. The own clock-tree check judges
  them apart from the registers and reports their lead on the registers.
- clk_cfg keeps the targets of 2.0.

============  ===========  =======  ==============  ===========================
Clock         Branch       Corner   Skew at most    Latest insertion at most
============  ===========  =======  ==============  ===========================
clk_core      registers    slow     0.25 ns         2.20 ns
clk_core      registers    fast     0.10 ns         0.90 ns
clk_core      SRAMs        slow     0.30 ns         1.05 ns
clk_core      SRAMs        fast     0.15 ns         0.50 ns
clk_cfg       registers    slow     0.10 ns         1.50 ns
clk_cfg       registers    fast     0.06 ns         0.70 ns
============  ===========  =======  ==============  ===========================

The clock-path transition limit stays 0.23 ns, and A_CLK's slew is kept
under 0.15 ns, since the access grows with it.

Port budgets of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the specification's, counted from the mean clock arrival,
so the tree's insertion does not enter them. The register port and the
scan ports in shift mode are unchanged, since their clocks are.

==========================  ==========  =================  =================
Port                        Outside     Inside at 6.667    Inside at 8.70
==========================  ==========  =================  =================
frame_sync (input)          3.9 ns      2.57 ns            4.54 ns
dac_* (outputs)             3.5 ns      2.97 ns            4.94 ns
scan_in[1:7] (func)         1.0 ns      5.47 ns            7.44 ns
scan_out[1:7] (func)        3.5 ns      2.97 ns            4.94 ns
reg_* (clk_cfg)             10.0 ns     9.40 ns            9.40 ns
==========================  ==========  =================  =================

Inside is the period less the outside delay and the setup uncertainty. The
port paths had +1.09 ns in the 2.0 database at 6.667 ns (a register
straight at each port), so they need no change.

Power at 150 MHz
~~~~~~~~~~~~~~~~

The energy per cycle of 2.0 (make v2-power-report, run 021) carries over,
so the 13.18 mW of 2.0 at 115 MHz become 17.19 mW at 150 MHz before any
change. The changes cost:

==============================================  ==========  ==============================
Change                                          mW          From
==============================================  ==========  ==============================
Multiplier stage 2: 253 flops for 124           +0.44       2.64 uW a flop of the bank at
                                                            115 MHz, clocked 38 %
Intensity: length and gain registers (+36)      +0.01       clocked 5 cycles a chord
Divider: 16 cycles a segment for 8              +0.03       96 datapath flops
SRAM gates open only for an access              -0.10       the SRAMs' 0.33 mW at 150 MHz
SRAM branches, gated at their start             +0.10       six chains of about 1,500 um,
                                                            0.25 mW each when clocked in
                                                            every cycle, clocked only for
                                                            an access (review N7)
Repair at 6.667 ns (larger cells, buffers)      +0.5        an estimate: 5 % of the cell
                                                            power
Total                                           about 18.2
==============================================  ==========  ==============================

The limit is 18.9 mW, which allows 10 % more energy per step than 2.0. The
plan keeps 0.8 mW in hand. Idle power stays a matter of the unit gates and
the clk_core root, and the SRAM branches are gated at their start, so the
idle ratio stays near 2.0's 6.5 %.

Goals
~~~~~

signoff/stroke_gen_3_0.toml adds one goal to the limits of the 150 MHz
grade, written before the first layout run of 3.0: setup slack of at least
+0.10 ns at the slow corner, the margin that the read budget keeps with
T_m at 1.05 ns and T_c at 1.95 ns. The power goal is the limit itself.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The first sign-off layout missed the register insertion target by 42 ps
(2.242 ns at the slow corner, run 024): the six SRAM gates on the port net
load the port's weak driver, and the tree builder's trunk buffer drove the
unit gates' branches, 0.19 pF, as a buf_8. The target stays 2.20 ns. The
tree script now makes every buffer of the trunk, from the port to the first
buffer that fans out, a buf_16, except the first, which loads the port.
Every register moves alike, so the skew stays, and the SRAM branches do not
pass the trunk:

============  =======  ===================  ==============  ===============
Branch        Corner   Arrival (ns)         Skew (ns)       Target (ns)
============  =======  ===================  ==============  ===============
Registers     slow     1.955 to 2.171       0.216           2.20, 0.25
Registers     fast     0.711 to 0.790       0.079           0.90, 0.10
SRAM clocks   slow     0.791 to 0.966       0.176           1.05, 0.30
SRAM clocks   fast     0.290 to 0.361       0.071           0.50, 0.15
============  =======  ===================  ==============  ===============

The figures are the own clock-tree check's on extracted wires (run 024,
attempt 2). The earliest register is clocked 0.989 ns after the latest
SRAM at the slow corner. The latest clock-path transition is 201 ps against
230. The clk_core tree has 2,287 buffers, 58 of them buf_16 (2,141 and 41
in 2.0), 101 gates and 222,812 um of wire (197,063 um in 2.0).

Scan and spares of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan and spares follow 2.0 (Scan of release 2.0, Spares of release 2.0):
the chains are stitched by location after the first placement, clk_cfg's
87 flops on chain 0 and the 7,065 clk_core flops on chains 1 to 7 (1,009
or 1,010 each); the 149 spare groups, the five of them where changes are
expected among them, are placed with the cells before the tree, and the
worst reach to a whole group is 116.5 um against the planned 120 um
(run 024). The 298 spare flops stay off the chains.

Release 4.0: 1024-entry lists
-----------------------------

Release 4.0 is a new layout of the 2.0 base at 115 MHz with four
RM_IHPSG13_1P_1024x32_c2_bm_bist list SRAMs in place of the 512x32 ones,
and the font SRAMs, clocks, modes, pins by edge and order, layers and IR
target of 2.0. The list SRAMs are 145 um taller, and their access is
0.87 ns longer, so the outline, the south row, the grid over it and the
SRAM read budget are derived again here. This section is the plan of 4.0,
written from the kit's views and the 2.0 records before the first layout
run.

SRAMs and outline of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x32 is 416.64 um wide and 336.46 um high (140,183 um2). Its signal
pins lie on one long edge at the places of the 512x32's, with one more
address pin.

- South row: the four list SRAMs, mirrored (MX) so that the pin edge faces
  north, flush with the core's south edge. Bank A (L0, L1) in the west
  half and bank B (L2, L3) in the east half. The row holds 1,666.56 um of
  macros, and with three gaps of at least 40 um the core must be at least
  1,786.56 um wide.
- Font column: the two 512x32 font SRAMs of 2.0, rotated (R90), on the
  west edge above the row. The column starts at the row's height plus
  40 um rounded up to whole rows, 378.00 um (100 rows) above the core's
  south edge, so the channel under it is 41.54 um. The pins of L0 that lie
  under the column (DOUT, DIN and BM bits 15 to 0) escape east through the
  channel, which stays free of cells.
- The row and the column now hold different masters. The floorplan and
  grid scripts take the row's master from the four list SRAM instances and
  the column's from the two font instances, by query, and stop if either
  set holds two masters (design review, Release 4.0: long lists, T6).

The height floor is the column's start, the column (833.28 um) and 20 um
of clearance for the scan pins' wires above it, 1,231.28 um.

The outline follows the rule of 2.0. Utilization counts standard cells and
macros over the core, and the core is sized for 52 % at 1.5:1, in whole
sites (0.48 um) and rows (3.78 um), never below the floors. The die adds
10.08 um east and west and 11.34 um north and south. The estimate:

=======================================  ===============================
Item                                     Estimate
=======================================  ===============================
SRAMs (four 1024x32, two 512x32)         720,171 um2
Standard cells (2.0 at RTL freeze, the   712,551 um2
five flops of 4.0 left out)
Core at 52 %                             2,033.28 x 1,357.02 um,
                                         2.759 mm2, 1.498:1
Die                                      2,053.44 x 1,379.70 um,
                                         2.833 mm2
Gaps in the south row                    121.92 um, 122.88 um between
                                         the banks
Core above the font column               145.74 um
=======================================  ===============================

The outline is computed from the frozen 4.0 netlist at RTL freeze and then
fixed. Its die area is written as the die_area_um2 goal of
signoff/stroke_gen_4_0.toml and in Frozen outline of release 4.0 below.

Pins of release 4.0
~~~~~~~~~~~~~~~~~~~

Every signal pin stays on its 2.0 edge and in 2.0's order, on its 2.0
layer. Its position along the edge scales with the edge's length, so each
pin keeps the fraction of the edge that the integration notes give
(Outline and pins), snapped to its layer's track. The floorplan stops on a
port without a 2.0 place.

Power grid of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has the layers and parts of 2.0 (Power grid above). TopMetal1
straps 4 um wide run north to south with a VSS and a VDD strap in every
100 um at the 2.0 offsets, and are the block's supply pins. Metal5 stripes
cross them over the standard cells every 26 rows. Nothing lies on
TopMetal2. The font column keeps its 2.0 grid, since its master, its place
against the west edge and the strap offsets are unchanged, so a VDD strap
still lies over both supply bands of each font SRAM.

The stripes over the south row are derived again (design review, Release
4.0: long lists, T5). The 1024x32's supply pins are Metal4 bars running north to
south. As placed (MX) they form these bands, measured from the macro's
south edge:

=========  =====================  ===================================================
Net        Band (um)              Pins
=========  =====================  ===================================================
VDDARRAY!  0 to 291.00            32 bars, 2.81 um wide, across the width
VDD!       297.64 to 336.46       32 bars along the pin edge, and four bars over the
                                  whole height at 194.04 to 222.60 um from the west
                                  side
VSS!       0 to 336.46            36 bars over the whole height
=========  =====================  ===================================================

The 2.0 pattern (4 um stripes, one every 25 um, VSS first at 8 um) was
made for the 191.34 um macro. On the 336.46 um macro it puts its top VDD
stripe at 333 to 337 um, 3.46 um on the VDD! band and 0.54 um off the
macro. The 4.0 row grid keeps the 4 um stripes 25 um apart, VDD and VSS
alternating, but starts with VDD at 15 um:

- VDD stripes at 15, 65, 115, 165, 215, 265 and 315 um (lower edges). The
  one at 315 to 319 um lies in the middle of the VDD! band, 17.4 um from
  its lower end and 17.5 um from the macro's edge. The other six lie on the
  VDDARRAY! band.
- VSS stripes at 40, 90, 140, 190, 240 and 290 um, each crossing every
  VSS! bar.

That is 13 stripes a macro, against 8 on the 512x32. The grid script takes
the bands from the row master's pin shapes and stops if a band lacks a
whole stripe of its net. The TopMetal1 straps cross the stripes as in 2.0.

The chip's TopMetal2 grid lands as in 2.0, each net at a pitch of 200 um,
VDD at 150 um and VSS at 50 um above the die's south edge, so 7 lines of
each net cross a die 1,379.70 um high. With about 20 VDD and 21 VSS straps
across the core this gives about 140 VDD and 147 VSS landing points,
against 110 and 134 in 2.0. The IR target is 3 % per rail, and 2.0 read
0.077 % on VDD.

Timing plan of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything but the list SRAM reads keeps the 2.0 budget, since the clocks,
port delays and logic of 2.0 stand. The reads lose the longer access. The
figures are those of the kit's Liberty of the two macros, in ns:

===================================  ==============  ==============  ==============  ==============
Arc                                  1024x32, slow   512x32, slow    1024x32, fast   512x32, fast
===================================  ==============  ==============  ==============  ==============
A_CLK to A_DOUT, whole table         7.14 to 7.55    6.27 to 6.69    2.63 to 2.79    2.30 to 2.46
Rising, sharpest A_CLK, 1 to 64 fF   7.25 to 7.39    6.38 to 6.52    2.66 to 2.72    2.34 to 2.39
At 0.10 ns and 10 fF                 7.32            6.44            2.70            2.37
At 0.10 ns and 40 fF                 7.38            6.51            2.72            2.40
===================================  ==============  ==============  ==============  ==============

The sharpest slew at A_CLK is 8 ps in the slow tables and 4 ps in the
fast ones. The access is 0.87 ns longer at the slow corner. The setup,
hold and pulse-width tables of the two macros are the same, to 4 ps in one
entry.

The read runs from A_CLK at T_m through the access into the capture
register read_data, clocked at T_c. With the 5 % late derate on the
macro's clock and access and the early derate on the capture clock, its
slack at the slow corner is

  0.95 T_c + 8.70 - 0.261 - t_setup - 1.05 (T_m + t_access) - t_wire.

We take t_access at 0.10 ns of slew at A_CLK, t_setup of 0.32 ns (the
scan flop sg13g2_sdfrbpq_1 at a sharp slew) and t_wire of 0.02 ns. The
capture registers of every SRAM stand at its A_DOUT pins, moved there by
script after global placement as in 3.0 (SRAM paths), so A_DOUT drives
about 10 fF. L0's bits 15 to 0 open into the channel, so their registers
stand east of the column, up to 190 um away, where A_DOUT drives about
40 fF and the setup is 0.33 ns. Without the move, the 2.0 read of +0.880 ns
(a buffer and 25 fF on A_DOUT) would lose 0.92 ns with the 1024x32, so
the move is part of the plan and not a repair.

Two ways to clock the list SRAMs were weighed (design review, Release
4.0: long lists, T4):

- Case a, the 2.0 tree. A_CLK stays on the fetch unit's clock, balanced
  with the registers by the tree builder, with no early branch and no
  macro gate.
- Case b, an early branch of its own, as in 3.0. A_CLK arrives at 1.05 ns
  at the latest. This needs the macro gate of the 3.0 wrapper on the
  free-running clock, an RTL change, and loads the clk_core port net with
  the gates. In 3.0 that load put the latest register at 2.242 ns against
  2.20 until the trunk was made of buf_16. The trunk and gates, which
  clock in every cycle, took the clocked root's idle power from 0.52 mW
  in 2.0 to 0.96 mW in 3.0 (at 150 MHz).

======================================  =====  =====  ===========  ==========
Case (ns)                               T_m    T_c    L1 to L3     L0
======================================  =====  =====  ===========  ==========
Case a, SRAM at register insertion      2.20   2.20   +0.19        +0.12
Case a, at the clock targets below      2.00   1.95   +0.17        +0.09
Case b, early branch                    1.05   1.95   +1.16        +1.09
======================================  =====  =====  ===========  ==========

The font reads keep +1.12 ns in case a. T_c of at least 1.95 ns holds
when the capture registers stay among the latest sinks, behind the unit
gate and the wrapper's capture gate, as in 2.0 and 3.0. At the clock-path
transition limit of 0.23 ns instead of 0.10 ns the access grows by 0.03 ns.

We take case a. It closes the read by about 0.1 ns at L0 and 0.2 ns at the
others, with no RTL change, no clock power and no new load on the port
net. If the first layout's read misses at sign-off (slow corner, extracted
parasitics) or its SRAM clock pins miss the targets below, the second
attempt is an early branch that the tree stage builds alone from the fetch
unit's clock gate, with A_CLK near 1.50 ns. It gives about +0.58 ns at L0
and +0.67 ns at L1 to L3 with no RTL change (design review, Release 4.0:
long lists, T9). Case b, which needs the macro gate of the 3.0 wrapper,
comes only after that.

The capture flop's setup above is taken at a sharp data slew. At the
1024x32's own output slew sg13g2_sdfrbpq_1 needs 0.32 to 0.34 ns at 10 fF
and 0.35 to 0.37 ns at 40 fF, so L0's margin at the clock targets is
+0.05 to +0.07 ns rather than +0.09 ns (T8). Sign-off judges each
read_data endpoint against its own SRAM's clock and each SRAM input
against its request register, at both corners, which the group targets
of the own clock-tree check below do not (T7).

Clock tree of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is that of 2.0 (Clock tree of release 2.0): one tree per clock,
the unit gates near the clk_core root, drives of sg13g2_buf_4, _8 and _16,
and the 2.0 budget of 0.52 ns of the clk_core cycle. The own clock-tree
check judges the six SRAM clock pins apart from the registers, with targets
from the read budget above, so the read's margin does not rest on where
the tree builder happens to put them.

============  ================  =======  ==============  ===========================
Clock         Sinks             Corner   Skew at most    Latest insertion at most
============  ================  =======  ==============  ===========================
clk_core      registers         slow     0.30 ns         2.20 ns
clk_core      registers         fast     0.12 ns         0.90 ns
clk_core      SRAM clock pins   slow     0.30 ns         2.00 ns
clk_core      SRAM clock pins   fast     0.12 ns         0.90 ns
clk_cfg       registers         slow     0.10 ns         1.50 ns
clk_cfg       registers         fast     0.06 ns         0.70 ns
============  ================  =======  ==============  ===========================

The SRAM pins' latest 2.00 ns at the slow corner is the T_m of the budget.
The tree builder has put them among the earliest sinks before (Clock tree
targets), since the request and capture registers stand behind a second
gate. At the fast corner they take the register figures, on which the hold
budget below rests.
If case b is taken, the SRAM targets become those of 3.0 (0.30 and 1.05 ns
slow, 0.15 and 0.50 ns fast).

The 2.0 tree reached 2.142 ns at the slow corner, and the 4.0 core is
180 um wider and 121 um taller, so the latest register is the target most
at risk. If the first tree misses 2.20 ns, the first mend is the buf_16
trunk of 3.0 (Clock tree as built), with the target kept.

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

In case a the request registers and A_CLK are clocked within 0.12 ns of
each other at the fast corner, and the data leave the registers about
0.16 ns after their clock. At clock and data slews of 0.03 to 0.11 ns the
kit's fast-corner holds are up to 0.42 ns at A_ADDR, 0.37 ns at A_DIN and
0.27 ns at A_MEN, A_WEN and A_REN. With the hold uncertainty of 0.05 ns
and the repair's hold margin of 0.1 ns, an input needs up to 0.53 ns of
delay, one or two delay cells of about 0.27 ns. The four list SRAMs have
180 such inputs, one address bit each more than in 2.0, so hold repair
adds up to about 360 cells (6,000 um2), which the cell estimate absorbs.
The capture registers hold by over 2 ns against the fast access. The slow
corner is repaired and checked as in 2.0.

Scan shift at 40 ns has no path near its period. A_MEN is low while
scan_en is high, so the SRAMs take no access in shift. The chain hops are
stitched by location and repaired for hold with the same margin, and the
scan_en tree, which reached its last pin 1.79 ns after the port in 2.0,
grows with the core by about a tenth.

Power plan of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The list SRAMs cost more for each access. From the kit's typical Liberty
of both macros:

==========================================  ==========  ==========
Figure (typical corner)                     512x32      1024x32
==========================================  ==========  ==========
Read (A_MEN and A_REN high)                 36.01 pJ    48.27 pJ
Write (A_MEN and A_WEN high)                42.32 pJ    58.92 pJ
Clock edge with A_MEN low                   0.32 pJ     0.36 pJ
Leakage                                     0.198 uW    0.396 uW
==========================================  ==========  ==========

The workload list of the testbench is unchanged, so 4.0 draws the same
steps and reads the same entries as 2.0. Starting from sign-off's 2.0
figure:

==============================================  ==========  =============================================
Item                                            mW          From
==============================================  ==========  =============================================
Release 2.0 at full load                        13.18       sign-off, run 022 (typical corner)
List SRAMs                                      +0.09       2.0's whole SRAM group (0.253 mW, run 021)
                                                            scaled by the read ratio 1.34, an upper bound
SRAM leakage                                    +0.001      four macros, 0.198 uW each
Longer wires                                    +0.35       the clock network (4.28 mW) and the
                                                            combinational cells (1.54 mW) of 2.0 grown
                                                            by 6 %, the square root of the area the
                                                            cells spread over (1.81 to 2.04 mm2)
Expected at full load                           about 13.6
==============================================  ==========  =============================================

We set the goal at 15.0 mW, 1.4 mW (about 10 %) above the estimate, to
cover the spread between layouts and the repair that the longer wires
bring. The wire term is an upper bound, since only part of the clock and
net power is wire.

Idle power was 0.88 mW in 2.0 (6.5 % of full load), from the clk_core root
and the config_regs gates. The root's wire grows with the core, so we
expect about 0.95 mW, 7 % of the expected full load, under the limit of
15 %. The five new flops are gated, so 99.3 % of the flops stay behind
gates against the target of 90 %.

The signed-off layout drew 14.54 mW at full load (run 027, the same in the
clean rebuild of run 028), 0.94 mW over the estimate, and 1.18 mW idle.
Set beside 2.0's layout of run 022 by group, unit and clock branch (run
029), the registers, combinational cells and SRAMs drew within 0.03 mW of
2.0's, and the clock network drew 1.36 mW more (4.28 to 5.64 mW). That
rise is the tree's drive and not its wire. The 4.0 tree stage uses
sg13g2_buf_16 for every buffer above the leaf clusters (Release 4.0 as
built), so the block has 401 buf_16 against 46 in 2.0, while the clk_core
wire grew by 4.4 % (197,063 to 205,673 um). The estimate had taken 2.0's
tree.

=============================  ==========  ==========
Item (mW)                      Plan        Measured
=============================  ==========  ==========
Release 2.0 at full load       13.18       13.18
List SRAMs and their leakage   +0.09       +0.03
Longer wires                   +0.35       +0.03
Clock tree drive               none        +1.30
Other cell power               none        0.00
Full load                      about 13.6  14.54
=============================  ==========  ==========

The wire term of the plan scaled the whole clock and combinational power
of 2.0 by the growth of the outline. Most of that power is the cells' own
and the load of their input pins, which do not grow with the outline. We
split each driver's switching power by the ratio of its nets' wire
capacitance (sign-off's typical SPEF) to wire and pin capacitance, which
gives the wire's own power (run 029):

- 2.0 (run 022): 1.39 mW of the 13.18 mW, 0.87 mW on the clock nets and
  0.52 mW on signal nets.
- 4.0 (runs 027 and 028): 1.42 mW, 0.93 mW on the clock nets and
  0.49 mW on signal nets.

The corrected wire term is therefore +0.03 mW: the clock nets' wire power
grew by 7 % (0.06 mW), a little more than their wire, and the signal nets'
wire power fell by 0.03 mW, although their capacitance grew by 4.3 %. For
the next outline the wire term is 2.0's clock wire power (0.87 mW) grown
with the clock wire, and the signal nets count only where units move apart.
The tree's drive is a term of its own, taken from the tree that the plan
sets. On 4.0 it is 1.30 mW: 1.10 mW more internal power in the clock cells
and 0.20 mW more pin load, since a buf_16 input (17.0 fF) loads its driver
like four and a half buf_4 inputs.

The clk_core root, which is never gated, accounts for 0.30 mW of the tree
term, at full load and at idle alike (28 of its 40 buffers are buf_16).
That takes the idle power to 1.18 mW (own check) against the expected
0.95 mW, 7.9 % of full load, still well under the limit of 15 %.

Scan and spares of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan follows 2.0 (Scan of release 2.0). The chains are stitched by
location after the first placement, the 87 clk_cfg flops on chain 0 and the
6,850 clk_core flops on chains 1 to 7 with 978 or 979 each. A load takes
979 shift cycles, 39.2 us at 25 MHz, and the spare flops stay off the
chains.

Spares follow 2.0 (Spares of release 2.0). The group mix, names and ties
are those of 1.2, and the groups are placed with the cells after the timed
placement and the stitching, before the tree. Every standard cell must have
a whole group within 120 um, with the grid radius of 85 um. The cells
spread over 2.04 mm2 against 1.81 mm2 in 2.0, so we expect about 160 grid
groups against 144, and the plan script sets the count on the 4.0
placement. The five groups where changes are expected (register decode,
register bridge, clk_cfg, intensity unit, intensity output) stand at the
centres of their registers on that placement.

Goals of release 4.0
~~~~~~~~~~~~~~~~~~~~

signoff/stroke_gen_4_0.toml adds these goals to the locked limits of the
derivative:

==============  ============================  =======================================
Figure          Bound                         From
==============  ============================  =======================================
power_mw        at most 15.0                  Power plan of release 4.0
die_area_um2    at most the frozen die area   the outline at RTL freeze
==============  ============================  =======================================

There is no setup goal above the limit of zero. The read's own margin is
about 0.1 ns, so the 2.0 goal of +0.56 ns cannot hold with a 0.87 ns
longer access.

Frozen outline of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 4.0 RTL was frozen with 46,931 cells and 6,937 registers after
synthesis at the slow corner. From that netlist the floorplan computes:

=======================================  ===============================
Item                                     At RTL freeze
=======================================  ===============================
Standard cells                           717,425 um2
SRAMs                                    720,171 um2
Core at 52 %                             2,036.64 x 1,360.80 um,
                                         2.771 mm2, 1.497:1, 51.9 %
Die                                      2,056.80 x 1,383.48 um,
                                         2,845,543 um2
Gaps in the south row                    122.88 um, 124.32 um between
                                         the banks
Channel under the font column            41.54 um
=======================================  ===============================

The core is frozen in flow/outline_v4.tcl, and the die area, rounded up to
2,845,600 um2, is the die_area_um2 goal of signoff/stroke_gen_4_0.toml.
The computed core is 3.36 um wider and 3.78 um taller than the estimate
above, since the synthesized cells are 4,874 um2 more than 2.0's.

Release 4.0 as built
~~~~~~~~~~~~~~~~~~~~

The first 4.0 layout routed clean with setup +0.27 ns, but its clock tree
missed every insertion target. The tree builder had put two levels of gates
behind the port with its own choice of buffers and reached 18 levels, and
the registers of clk_core arrived at 2.55 to 2.67 ns at the slow corner
(placement estimate). The latest branch ran from the port through the step
engine's unit gate, across the 1,200 um that the step engine and the chord
setup spread over, and through a second gate. Every other branch was
padded to it with chains of single buffers, up to seven stacked in one
place. The plan's first mend, the buf_16 trunk of 3.0, did not apply,
because the buffer at the port already fans out.

The tree stage of 4.0 (flow/cts_v4.tcl) gives the tree builder sg13g2_buf_16
for every buffer above the leaf clusters, with the clusters and skew bound
of 2.0. That takes longer stages and leaves 11 levels. The same buffers
left the 87-register clk_cfg tree with 0.18 ns of skew, so the stage then
evens out both trees, which moves only clk_cfg. A stronger root buffer
alone, a copy of the clock gates where they help, longer buffer distances
and tighter skew bounds were tried at the tree stage and gave nothing or
less.

The own clock-tree check on the final layout, with extracted wires:

============  ================  =======  ================  ====================
Clock         Sinks             Corner   Skew (target)     Insertion (target)
============  ================  =======  ================  ====================
clk_core      registers         slow     0.219 (0.30) ns   1.776 to 1.995 ns
                                                           (2.20)
clk_core      registers         fast     0.091 (0.12) ns   0.674 to 0.765 ns
                                                           (0.90)
clk_core      SRAM clock pins   slow     0.079 (0.30) ns   1.816 to 1.896 ns
                                                           (2.00)
clk_core      SRAM clock pins   fast     0.038 (0.12) ns   0.684 to 0.722 ns
                                                           (0.90)
clk_cfg       registers         slow     0.032 (0.10) ns   1.048 to 1.080 ns
                                                           (1.50)
clk_cfg       registers         fast     0.017 (0.06) ns   0.366 to 0.384 ns
                                                           (0.70)
============  ================  =======  ================  ====================

The clk_core tree has 2,222 buffers (2,141 in 2.0). The SRAM clock pins
stay among the earliest sinks, as planned for case a, so case a stands and
neither the early branch nor case b was needed. The read closes with
+0.410 ns at L1, the worst setup path of the block, more than the plan's
+0.05 to +0.12 ns, which took the clock targets as the arrivals. Hold into the SRAMs is +0.087 ns at the fast corner (A_DIN of L0),
the worst hold path, within the repair's margin of 0.1 ns less the
extraction's spread.

The setup repair of the tree stage left one net with 9 loads against the
kit's fanout limit of 8, which sign-off checks in both modes. The route
stage of 4.0 (flow/route_v4.tcl) moves the loads beyond the limit farthest
from the driver behind a buffer before detailed routing. The limit set with
set_max_fanout before the repair did not stop it, and repair_design added
892 buffers where one was needed.

Scan and spares came out as planned, and power rose over the plan (run 029 finds the cause in the tree stage's buffers): eight chains of 87 (clk_cfg)
and 978 or 979 clk_core flops, 160 spare groups with the worst cell
116.0 um from a whole group (planned reach 120 um), 99.3 % of the flops
gated, 14.54 mW at full load against the goal of 15.0 mW and the estimate
of 13.6 mW, and an idle ratio of 7.9 %. Static IR drop is 0.097 % on VDD
and 0.049 % on VSS. The figures are those of run 027.

Release 5.0: area recovery
--------------------------

Release 5.0 lays out the 2.0 function with less standard-cell area, on
the outline that the rule of 4.0 gives for its netlist. The six 512x32
SRAMs, the pins by edge and order, the grid's layers and landing pitch,
scan, spares and the targets are those of 2.0.

Outline of release 5.0
~~~~~~~~~~~~~~~~~~~~~~

The floorplan script of 4.0 computed the outline from the frozen 5.0
netlist (663,218 um2 of cells and 478,319 um2 of SRAMs at 52 %, 1.5:1, in
whole sites and rows), and flow/outline_v5.tcl freezes it:

==============  ==============================  ==============================
Figure          2.0                             5.0
==============  ==============================  ==============================
core            1,853.76 x 1,236.06 um          1,814.88 x 1,209.60 um
die             2,358,780 um2                   1,835.04 x 1,232.28 um,
                                                2,261,283 um2
==============  ==============================  ==============================

The die is 4.1 % smaller than 2.0's, less than the 6 % that the
architecture expected at 10 % less cell area, because the cell area fell by
7.0 %. The least core that the south row and the font column allow is
1,786.56 x 1,087.64 um, so the rule sets both sides. The die area is the
die_area_um2 goal of the 5.0 configuration. The pins keep 2.0's edges and
order, scaled to the new edges by the floorplan script of 4.0. The south
row's Metal5 stripes fall on the 512x32's VDD! band as in 2.0 (169.93 to
173.93 um on the 152.5 to 191.3 um band).

Clock tree plan of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both spans of the 5.0 core are 2.1 % shorter than 2.0's, the units keep
their places relative to the SRAMs, and the flops are 149 fewer, so the
tree is planned as 2.0's (Clock tree of release 2.0): the 2.0 tree script
with clusters of at most 8 sinks, the 0.15 ns skew bound, drives of
sg13g2_buf_4, _8 and _16 chosen by the tree builder, the unit gates near
the clk_core root and no buf_16 trunk. The 4.0 tree stage, whose buf_16
tree buffers cost 1.30 mW (run 029), is not taken. The expected insertion
at the slow corner is that of 2.0, 1.90 to 2.14 ns routed against the 2.20
ns target, a little less for the shorter spans, and the SRAM clock pins
are judged with the registers as in 2.0. The placement script is 4.0's,
which places the pins that the floorplan scaled and stands each SRAM's
capture registers at its A_DOUT pins. If the first tree misses 2.20 ns,
the first mend is 2.0's own, the buf_16 trunk of 3.0, with the target kept.

Power plan of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan starts from 2.0's 13.18 mW at full load (run 022, typical corner)
with the wire term of run 029, which is small.

====================================  ========  ======================================
Term                                  mW        Basis
====================================  ========  ======================================
2.0 at full load                      13.18     sign-off, run 022
multiplier stage registers            -0.15     71 flops fewer, clocked 38 % of cycles
arc path                              -0.05     78 flops and two products fewer, arcs
                                                are few in the workload
held start offsets                    +0.01     34 flops behind their own gate
wires of the smaller core             -0.02     2 % shorter spans, run 029's term
estimate                              12.97
====================================  ========  ======================================

The goal is 2.0's 13.18 mW, so the margin is about 1.6 %, smaller than the
spread between layouts seen before (4.0 came in 0.94 mW over its plan, in
the tree's drive). The tree of 2.0 is kept for that reason.

Routing plan of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing must end with no gcell edge over its adjusted capacity
before detailed routing starts (review of release 4.0, U3). The route
stage of 5.0 stops otherwise (ROUTE_NO_OVERFLOW), so the cause is read
from the congestion report and mended in placement before the stage runs
again. 2.0 ended with one such edge and 4.0 with four beside the font
column.

Release 5.0 as built
~~~~~~~~~~~~~~~~~~~~

Run 032 gives the layouts. The first tree, 2.0's script on 4.0's
placement, drew 4.58 mW in the clock network against 2.0's 4.28 mW, with
143 more buffers above the leaves, and 13.52 mW in all. With the capture
registers left to the timed placement the tree took 15 levels, with the
step engine's unit gate about 560 um from its loads. The tree stage of 5.0
(flow/cts_v5.tcl) therefore places each unit gate at the centre of its
gated clock's loads first, which gave 9 to 11 levels, and lets a leaf
cluster span 150 um, since at 60 um the leaf buffers drove 3.9 sinks each
of the 8 allowed and drew most of the clock power. The tree then has 1,055
leaf buffers and 1,478 cells in all, and the clock network draws 4.24 mW,
2.0's figure, for 13.156 mW at full load against the plan's 12.97 mW. The
wider clusters lengthen the leaf stage: the slow-corner insertion is
2.118 to 2.311 ns, over the 2.20 ns target, while the fast corner (0.881
of 0.90 ns), the skew and every sign-off timing check hold. The trunk of
3.0 was no mend here, since the tree fans out after its first buffer.
Global routing ends with no edge over capacity at a Metal2 reduction of
0.50.

