Scan enable left untimed in the flow
====================================

From a clean export of commit 58baa8b, with the functional constraints as
committed, ``make layout`` reached GDS but the flow's timing was wrong from
placement on. The flow set ``::scan_en_free``, under which the constraints
give scan_en input delays on both clocks with no exception between them. A
scan_en edge launched by clk_cfg then reaches clk_core registers 0.1 ns
later in the worst alignment of the two periods::

    Startpoint: scan_en (input port clocked by clk_cfg)
    Endpoint: u_list_fetch.u_list3.u_sram (... clocked by clk_core)
                   0.000  200.000  200.000   clock clk_cfg (rise edge)
                           10.000  210.000 ^ input external delay
                   0.000  200.100  200.100   clock clk_core (rise edge)

Every repair worked against these paths. Hold repair could not pad paths
that shared cells with them, and the routed hold slack fell to +0.022 ns
against the flow's margin of 0.1 ns.

Commit 0eb6987 reads the constraints as sign-off does and lifts only the
case analysis on scan_en. scan_en then has no input delay, so the flow
neither times it nor spends repair on it. The shift paths into the scan
inputs are still timed for hold, and repair_design still buffers scan_en to
the fanout limit. The endpoint check at placement holds scan_en at 0 while
it looks for unconstrained endpoints.

=========================  ===============  ===============
Figure                     58baa8b          0eb6987
=========================  ===============  ===============
Placement WNS, flow (ns)   -13.017          -0.155
Placement TNS, flow (ns)   -86,429          -0.155
Final WNS, flow (ns)       -12.098          +0.753
Final hold, flow (ns)      +0.022           +0.096
Setup WNS, sign-off (ns)   not run          +1.020
Hold, sign-off (ns)        not run          +0.083
Cell and SRAM area (um2)   not kept         1,356,478
=========================  ===============  ===============

The one placed miss (-0.155 ns, ``u_intensity.gain_index[2]``, ideal
clocks) is repaired after the clock tree. Sign-off's slack, electrical,
clock, placement, macro, grid, routing and antenna checks all pass on the
final DEF. The scan_en tree has 1,285 buffers and reaches its 6,969 pins
within 3.1 ns at the slow corner; its depth counted in cells is 29, most of
them inverter pairs.

The stage times were 0, 1, 11, 12, 14 and 2 s, with 8 s for the GDS merge.
DRC, LVS and the power checks were not run again for this commit.
