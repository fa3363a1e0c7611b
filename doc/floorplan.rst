Floorplan and clocking
======================

The floorplan follows the data flow: list SRAMs along the south edge feed
list_fetch above them, the font SRAMs on the west edge feed transform east
of them, chord_setup sits in the centre, and the step engine, intensity and
output stage stand against the east edge, where the display outputs leave.
The register port and bridge sit under the north edge with the host pins.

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
TopMetal1 straps as the block's supply pins; TopMetal2 stays with the chip.
The SRAMs' supply pins run on Metal4, north-south in the south row and
east-west in the rotated column. Over the south row, Metal5 stripes cross
the pins. Over the column, Metal5 runs east-west like the pins, so the
TopMetal1 straps cross them with stacked vias through Metal5, and the strap
offsets put a VDD strap over both supply bands of each font SRAM. Signals
route on Metal2 to Metal5, with Metal1 inside the cells.

Clocking
--------

clk_core and clk_cfg are asynchronous. Each has one tree. clk_core feeds
four unit clock gates near its root (fetch, transform, setup, step), whose
outputs feed the unit trees, and the bank gates inside config_regs and
step_engine. The SRAM clock pins are balanced with the flops of their unit.
clk_cfg feeds reg_port only. Shift mode runs both clocks at 25 MHz.
