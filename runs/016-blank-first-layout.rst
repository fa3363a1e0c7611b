Run 016: first layout of release 1.3
====================================

Release 1.3 adds BLANK (CONTROL bit 1) in metal alone, on the spares of
release 1.2. The plan (integration notes, Release 1.3: host blanking) and
the goals of ``signoff/stroke_gen_blank.toml`` were committed at 0cd0f40
before this run. ``make blank-layout`` then ran its three stages from the
1.2 final database.

Stages
------

============================  ======  ===========================================
Stage                         Time    Result
============================  ======  ===========================================
blank_1_connect               3 s     44 pins moved as planned, every "from" net
                                      as expected; 27 nets lose their wires
blank_2_route                 2 s     1 violation after the first pass, 0 after
                                      the second; 0 antenna violations
6_final                       2 s     placement legal, grid connected
GDS merge                     4 s
============================  ======  ===========================================

The stage's load report gave every touched net one driver and at most
eight loads (_006200_ 6, net7678 7, clknet_leaf_20_clk_core 4, scan_en_net_4_0
5). The router wrote 34 um of the two non-default-rule nets (the clock leaf
and the scan enable root) as taper next to pins.

Frozen check
------------

The first ``--only frozen`` run failed on its except list, not on the
layout::

    FAIL  frozen       7 of 9 items passed, 50 s
      fail netlist: 11 changes: _077774_ (was sg13g2_nor2b_1 A=_046250_.Y ...,
           is sg13g2_nor2b_1 A=rebuffer2752.Y ...), _077778_ ... and 6 more
      fail listed: 17 frozen.except names that match no change:
           spare_g040_t0_net, spare_g040_t1_net, spare_g043_t1_net, _000886_ ...

The check names the cells whose pins changed, not the nets, so the 17 net
names matched nothing and the eleven released cells whose inputs moved
were not listed. The except list now names the ten used spares and those
eleven cells, as the failure prints them, and the reason names the nets.
With it the check passed (9 of 9), with ports, pins, pin order, outline,
placement, base layers and clock tree at 0 changes, and nets_rerouted 29
against the goal of 100: the 27 planned nets and two released nets
(_023337_, _030669_) moved within 1.8 um of a used spare.

Equivalence
-----------

``make blank-equiv`` passed both steps in 18 s: 1,221 of 1,221 points of
the patched synthesis against the patched RTL, and 21,981 of 21,981 of the
routed netlist against that synthesis, register by register, with the
spare flop paired to ``u_config_regs.blank`` as a renamed register. The
netlist with one and2 made an or2 failed the second step with a difference.
Sign-off's equiv, rtl, structure and frozen checks passed on this layout
(``--only``; rtl with 280 points on random cycles, as in 1.1).

Picture and checks
------------------

The first picture showed the used spares and the wires of the 27 nets in
magenta; its legend caption ran into the next column and was shortened.
``make blank-own-checks`` passed every own check: chain 3 at 989 flops,
clock-gate fraction 0.993 (the BLANK register is one of 47 ungated flops),
idle ratio 0.027, and the spare check with 10 used spares in 2 groups.

What followed
-------------

A whole sign-off run was started on this layout and stopped after 20
minutes, since the review of the plan (design review, Release 1.3, J3)
moved the scan enable to eco_scan_en_net_3 and the layout was rebuilt under
the run; none of its results is counted. The review also moved the write
edge of the documents to the 4th clk_core edge (J1), which the first bench
had found as two failing runs. Run 017 is the reviewed plan's layout.
