Run 029: power of release 4.0 by unit
=====================================

Release 4.0 drew 14.54 mW at full load against the 13.6 mW of its power
plan (floorplan notes, Power plan of release 4.0). This run sets the power
of 4.0 beside that of 2.0 by group, unit and clock branch to find where the
0.94 mW went. No layout was made. Both reports read the signed-off layouts
with sign-off's instance power and activity of the full-load window and the
own idle-power check's instance power, all at the typical corner:

- 4.0: the layout of run 027, whose final DEF equals that of the clean
  rebuild in run 028.
- 2.0: the layout that the clean clone of run 028 rebuilt. Its final DEF
  has the SHA-256 of runs 021 and 022 (64025b12e96efe7a…).

Both ran as ``make power-report`` with the settings of ``make
v4-power-report`` and ``make v2-power-report``, writing to a folder of
their own. The working tree's ``build/v2`` holds only a placement, so the
2.0 report read the build folder of the run 028 clone (``CLEAN`` below)::

    SRAM_MASTERS="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist" \
    make power-report POWER_REPORT_DEF=build/v4/layout/6_final.def \
      POWER_REPORT_SIGNOFF=build/v4/signoff_full POWER_REPORT_CHECKS=build/v4/checks \
      POWER_REPORT=build/v5/docs/power_report_4_0.txt POWER_REPORT_PERIOD=8.7
    make power-report POWER_REPORT_DEF=$CLEAN/v2/layout/6_final.def \
      POWER_REPORT_SIGNOFF=$CLEAN/v2/signoff_full POWER_REPORT_CHECKS=$CLEAN/v2/checks \
      POWER_REPORT=build/v5/docs/power_report_2_0.txt POWER_REPORT_PERIOD=8.7

Each came out line for line as the report that make v4-power-report and
run 028 had written.

By group
--------

Sign-off's full-load window, in mW:

=============================  ========  ========  ========
Group                          2.0       4.0       Change
=============================  ========  ========  ========
Clock network                  4.282     5.644     +1.362
Registers                      7.107     7.092     -0.015
Combinational                  1.537     1.524     -0.013
SRAMs                          0.253     0.282     +0.029
Total                          13.180    14.541    +1.361
Idle, own check                0.880     1.181     +0.301
=============================  ========  ========  ========

The register split of the report is unchanged::

    2.0   6327 flops gated most cycles: 4.178 mW
           157 flops clocked, loads rarely: 0.743 mW
           448 flops clocked, busy: 2.187 mW
    4.0   6331 flops gated most cycles: 4.167 mW
           158 flops clocked, loads rarely: 0.749 mW
           448 flops clocked, busy: 2.176 mW

By unit
-------

Clock cells count to the unit of most of their branch's sinks, and
synthesis names combinational cells without their unit, so they stand under
(top). The SRAMs count to the unit that holds their wrapper.

===================  ========  ========  ========  ====================
Unit                 2.0       4.0       Change    Of it, clock branch
===================  ========  ========  ========  ====================
u_chord_setup        5.619     5.802     +0.183    +0.206
u_step_engine        3.500     4.061     +0.561    +0.569
(top)                1.537     1.524     -0.013
u_list_fetch         0.766     1.030     +0.264    +0.231
u_transform          0.680     0.739     +0.059    +0.059
(clk_core root)      0.505     0.804     +0.299    +0.299
u_dac_output         0.210     0.210     0
u_config_regs        0.146     0.147     +0.001    0
u_frame_ctrl         0.060     0.060     0
(clk_cfg root)       0.054     0.050     -0.004    -0.004
u_reg_bridge         0.043     0.043     0         0
u_intensity          0.027     0.039     +0.012    +0.003
u_reg_port           0.019     0.019     0         0
u_sync_rst_core      0.010     0.010     0
u_sync_rst_cfg       0.004     0.004     0
===================  ========  ========  ========  ====================

The rise is in the clock branches that stay open at full load, and in the
root, which never closes::

    2.0  clk_core: 94 gates, 2141 cells (buf_16 41, buf_4 1639, buf_8 461), 197063 um of wire, 6851 sinks
    4.0  clk_core: 94 gates, 2222 cells (buf_16 397, buf_4 1731, buf_8 94), 205673 um of wire, 6856 sinks
    2.0  clk_core  u_step_engine   5  289  27691  950  1.345  0.002  buf_16 5, buf_4 240, buf_8 44
    4.0  clk_core  u_step_engine   5  347  29839  950  1.914  0.002  buf_16 71, buf_4 269, buf_8 7

Cause
-----

The clock tree of 4.0 is not 2.0's tree on a larger outline. The 4.0 tree
stage gives the tree builder sg13g2_buf_16 for every buffer above the leaf
clusters (run 027), so the block has 401 buf_16 against 46 in 2.0, and
most of the buf_8 are gone. The wire grew by 4.4 %. Sign-off's instance
power of the clock cells, split into the cells' internal power and the
switching power of the nets they drive:

===================  ==============  ==============  ==============
Clock cells (mW)     2.0             4.0             Change
===================  ==============  ==============  ==============
buf_16               0.544 (46)      3.376 (401)     +2.832
buf_8                0.987 (490)     0.071 (121)     -0.916
buf_4                2.562 (1,642)   2.010 (1,739)   -0.552
Clock gates          0.190 (96)      0.188 (96)      -0.002
Internal             2.390           3.495           +1.105
Switching            1.891           2.148           +0.257
===================  ==============  ==============  ==============

To see how much of the switching power is wire, each driver's switching
power was split by the ratio of its nets' wire capacitance (sign-off's
typical SPEF, which holds wire capacitance alone) to the wire and pin
capacitance (pins from the typical Liberty of the cells and SRAMs):

=======================  ================  ================
Switching power (mW)     2.0, wire / pins  4.0, wire / pins
=======================  ================  ================
Clock network            0.870 / 1.021     0.932 / 1.216
Registers' outputs       0.158 / 0.138     0.142 / 0.134
Combinational outputs    0.360 / 0.637     0.344 / 0.634
Wire capacitance, clock  22.7 pF           23.4 pF
Wire capacitance, other  331.5 pF          345.8 pF
=======================  ================  ================

So the wire drew 1.39 mW in 2.0 and 1.42 mW in 4.0. The clock's wire added
0.06 mW. The signal wires' capacitance grew by 4.3 % in all, but their
switching power fell by 0.03 mW, so the new wire lies on nets that rarely
switch at full load. The buf_16 cells took the rest: 1.10 mW more
internal power in the clock cells and 0.20 mW more pin load, since a
buf_16 input (17.0 fF) loads its driver like two buf_8 (8.6 fF) or four
and a half buf_4 (3.7 fF). The root alone rose by 0.30 mW at full load and at idle (28 of
its 40 buffers are buf_16), which moved the idle ratio from 6.5 % to 7.9 %.

Against the plan's items:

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

The corrected wire term and the tree term stand in the floorplan notes
(Power plan of release 4.0).

Density of the 4.0 GDS
----------------------

The block has no metal fill, and sign-off's DRC notes that density was not
checked. The kit's KLayout density deck ran on the 4.0 hand-off GDS alone
(``DECKS`` is the kit's KLayout DRC rule decks folder), in 9 minutes::

    klayout -b -r $DECKS/density.drc -rd input=build/v4/views/stroke_gen.gds \
      -rd topcell=stroke_gen -rd report=build/v5/docs/density_4_0.lyrdb \
      -rd log=build/v5/docs/density_4_0.log -rd threads=4

Lines of its log, and the markers of its report by rule (15 windows of
800 x 800 um on the block)::

    Activ      Density % = 33.48%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 27.86%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.69%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  9.69%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  7.97%  [Min = 25.00%,  Max = 70.00%]
    M2Fil.h  15 windows, 7.0 to 21.6 %
    M3Fil.h  15 windows, 7.8 to 24.5 %
    M4Fil.h  14 windows, 5.0 to 20.0 %
    M5Fil.h  15 windows, 7.2 to 12.5 %

No maximum was exceeded, and Activ and Metal1 met their window limits.
The integration notes (Metal fill) give the whole table with the kit's
rules.

Not checked
-----------

The wire split comes from a short script run in the build folder, not kept
in the repository, and it judges each driver's switching power by its
nets' lumped capacitance, so a net's resistance and the slew at its pins
are not taken into account. The SRAM pins' capacitance was read at the bus
level where the SRAM Liberty gives no figure per bit. No other corner was
split. The density deck ran on the block alone, so its global figures are
not the chip's, and it was not run on 2.0, whose global densities were read
as merged layer area over die area.
