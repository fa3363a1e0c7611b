Static IR drop of the power grid, estimated
===========================================

The grid feeds the Metal1 rails from TopMetal1 straps, one VDD and one VSS
strap every 100 um, through stacked vias. Before the power run of sign-off
(which needs the workload on the final netlist) we estimated the static
drop on the final DEF of run 001 (commit 41f37ff), with a vectorless
activity of 0.2 on every input in place of the workload.

Two estimates disagreed by a factor of about eight. The layout tool, in the
finishing session at the slow corner, read 4.67 % on VDD::

    Total power      : 1.69e-01 W
    Worstcase IR drop: 5.04e-02 V
    Percentage drop  : 4.67 %

The worst node lay in the middle of a 100 um rail span inside the setup
multiplier (1,428 um, 960 um), with a parabola of 50 mV between the VDD
straps at 1,378 um and 1,478 um. That session carries the flow's
``set_layer_rc`` values, which are fitted to signal wires of minimum width
and give the 0.44 um rail several times the kit's resistance. Sign-off
takes the resistances of the kit's LEF (Metal1 0.135 ohm a square, 20 ohm a
cut for Via1 to Via4). The same DEF read by OpenROAD with the kit's LEF
alone, at the typical corner (1.2 V, 25 C) with the same activity, gave::

    Net VDD   Total power 2.05e-01 W   Worstcase IR drop 6.47e-03 V   0.54 %
    Net VSS   Total power 2.05e-01 W   Worstcase IR drop 7.86e-03 V   0.65 %

=====  =================  ===========================
Rail   Flow's RC, slow    Kit's LEF, typical (limit 3 %)
=====  =================  ===========================
VDD    4.67 %             0.54 %
VSS    4.06 %             0.65 %
=====  =================  ===========================

We keep the 100 um strap pitch. The figure that counts is sign-off's, at
the workload's power, which has not run yet; until then these figures are
estimates. The block's share of a chip-level limit is not known here.
