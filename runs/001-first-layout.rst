First layout of the whole RTL
=============================

The first pass of the layout flow over the whole design, from a clean
export of commit b0575e3 (RTL of ab6a3ce, ``SETUP_MULTIPLIERS`` = 1), to GDS,
followed by the sign-off slack, electrical and clock checks on the final
DEF::

    make layout
    signoff run signoff/stroke_gen.toml --only slack,electrical,clocks

The functional constraints at that commit time scan_en against both clocks
when the flow leaves it free. With no exception between the clocks, a
scan_en edge launched by clk_cfg reaches clk_core registers 0.1 ns later in
the worst alignment, and placement read -12.66 ns (TNS -88,238 ns). For this
run the flow read a local copy with two false paths from each clock through
scan_en to the other clock. Sign-off reads the constraints as committed,
where scan_en is held by case analysis.

Outline
-------

The floorplan computes the outline from the netlist::

    OUTLINE standard cells 712551 um2, SRAMs 478319 um2
    OUTLINE computed core 1853.76 x 1236.06 um, 2.291 mm2, aspect 1.500, utilization 52.0 %
    CHANNEL 43.02 um between the south row and the font column

The core is set by utilization, not by the SRAM floor (1,700 um wide,
1,088.6 um high for the row, the channel of whole rows and the column with
20 um above it). The gaps in the south row come out at 62 um.

Stages
------

=============  ======  =================================================
Stage          Time    Result
=============  ======  =================================================
Floorplan      0 s     6,895 flops replaced by scan flops
Power grid     1 s     VDD and VSS connected, every SRAM supply pin reached
Placement      10 s    8 chains (87, then 972 or 973), scan_en tree of
                       1,546 buffers in 15 levels, at most 8 loads a net
Clock tree     12 s    clk_core flops 1.72 to 1.86 ns, SRAMs 1.72 to 1.75 ns
                       (slow corner)
Routing        13 s    no global-route overflow, 0 router violations,
                       0 antenna violations
Finish         2 s     DEF, netlists, GDS merged (62 MB)
=============  ======  =================================================

Times are wall-clock on four threads.

What failed
-----------

Sign-off failed setup at the slow corner on eight endpoints, every one the
first flop of a scan chain::

    fail setup/func/slow_1p08V_125C: -0.28958 ns (at least 0), scan_in[6] to
    u_chord_setup.g_multiplier[0].stored[18][8]$_DFF_P_/SCD; 8 of 14103 endpoints miss, by 1.403 ns in all

The path ran through five delay cells (4.3 ns) behind the input buffer.
Routing and finishing read the constraints without ``::clock_tree_built``,
so their port budgets counted from the ideal clock while the registers saw
1.7 ns of tree. Hold repair at global route then saw -1.4 ns at the scan
inputs and padded them. Commit 41f37ff sets the switch in both stages. Hold
before repair at global route then read +0.008 ns, and the routing and
finishing stages were run again from the same clock tree.

Figures
-------

Flow figures are at the slow corner for setup and the fast corner for hold,
on estimated wires (placement) or global routes. Sign-off figures are on
extracted parasitics.

========================  ==========  ==============  ==============
Figure                    Placement   Final, b0575e3  Final, 41f37ff
========================  ==========  ==============  ==============
Setup WNS, flow (ns)      +0.655      +0.770          +0.769
Setup TNS, flow (ns)      0           0               0
Hold, flow (ns)           -0.569      +0.101          +0.101
Setup WNS, sign-off (ns)                  -0.290          +0.886
Hold, sign-off (ns)                       met             +0.062
Cell and SRAM area (um2)  1,326,700   1,364,131       1,360,651
========================  ==========  ==============  ==============

After the fix the slack, electrical and clock checks pass in both modes at
the slow, typical and fast corners. The worst setup path is the read of
L3 (SRAM clock to DOUT into its capture flop), as the floorplan notes
expect, and the worst hold path is an input of the font SRAM F1.

Sign-off's layout checks on the same DEF (``--only
placement,macros,grid,routing,antenna``) pass as well: every SRAM supply
pin reaches the grid, both supply nets pass the grid check with pins on
TopMetal1, and the router's checker, the trace for opens and shorts and the
antenna check find nothing (2.41 m of signal wire).

Sign-off's DRC and LVS of the merged GDS (``--only drc,lvs``) pass too, in
34 and 15 minutes on four threads. The SRAMs are black boxes there, and
layer density was not checked.

Not checked here: the power and IR-drop checks, which need the workload on
the final netlist (run 003 estimates the drop).

The placement picture (``runs/001-first-layout-place.png``) is ``make
layout-picture`` at 640 pixels, reduced to 16 colours.
