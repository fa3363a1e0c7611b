Run 011: intensity-limit ECO
============================

The intensity limit of release 1.1 was made as an ECO on the routed base
of release 1.0 (``build/layout/6_final.odb``). The patched RTL was
synthesized with the base's script, ``flow/eco_cones.py`` found the changed
registers and copied their cones, and the ECO stages in ``flow/eco.mk``
placed, routed, repaired and filled the change with every base cell held
where it is. The decisions below were taken at global route or from
``signoff run --only slack`` on each candidate layout, about two minutes
each.

Cones
-----

The first comparison of the two synthesized netlists by structure found
3,157 changed endpoints, since synthesis had restructured gates all over
the design. Comparing by simulated values instead (8,192 patterns, buses
often given small values so that address decodes are hit) found exactly the
endpoints of the change:

=======================================  =========
Endpoint                                 Pins
=======================================  =========
new staging and live limit registers     24 D, 24 RESET_B
new clock gate of the staging register   GATE, SCE
u_intensity.chord_dwell                  12
u_step_engine.shadow_lit                 12
u_reg_bridge.read_hold[11:0]             12
u_config_regs.write_refused              1
=======================================  =========

Reusing every base net whose values equal a patched net copied 549 gates
and reused 218 nets. Reusing only register outputs and ports copied 1,747
gates, and their places gave -4.874 ns at global route, so we kept the
first.

Timing of the change
--------------------

The change missed setup until the new cells were placed by the placer
rather than by their neighbours' mean places alone.

=====================================================  ==========================  =============
Attempt                                                Worst path                  Setup (ns)
=====================================================  ==========================  =============
A. limit ahead of the lit register, mean places        gain_index to chord_lit     -0.903 (GR)
B. limit behind the lit register, mean places          chord_lit to chord_dwell    -0.280 (s)
B with repair margins and rounds varied                chord_lit to chord_dwell    -0.025 to -0.373 (s)
C. dwell term of the limit in a register, mean places  live_dwell to dwell_limit   -1.031 (s)
C, new cells spread by the placer                      chord_lit to chord_dwell    +0.397 (s)
B, new cells spread by the placer                      chord_lit to chord_dwell    +0.613 (s)
=====================================================  ==========================  =============

In A the 12-bit compare and select added eight gate levels after the
saturation, on a path with 0.93 ns of slack in the base. B moves the limit
behind the lit register, where the step engine and the dwell product read
it, and leaves the lit register's cone as in the base. Its path from
chord_lit through a ripple compare (eight a221oi and nor2 stages, 1.3 ns),
the select buffers and the 12 x 8 dwell product missed by 0.02 to 0.37 ns
as the repair settings changed. Synthesis built the same netlist from three
other forms of the compare (a subtraction, two products with a final
select, the smaller of two dwell terms), so the RTL form could not move it.

The cause was the placement: each new cell started at the mean place of the
cells it connects to, which piles a cone onto a few spots of a full area,
and the legalizer then moved 21 cells by up to 149 um. With the base cells
locked, an incremental global placement spreads the new cells among them
first, and the legalizer then moves them little. That took B from
-0.025 ns to +0.613 ns at sign-off. The worst path is still the one
through the limit into the dwell term, against +0.955 ns (an SRAM read) in
the base. C, which needs 12 more registers and a second multiplier, gave
less and was dropped.

The repair runs twice, each on a database read afresh: estimates taken in
the session that had just routed the repairs read up to 0.3 ns better than
sign-off, while those of a fresh session were within 0.05 ns (+0.653 ns
against +0.613 ns for the final layout).

Final ECO
---------

The final form (B with the new cells spread) was built from a clean
checkout of fdbcbfb in run 012. Its stages and what the router redid:

- eco_1_patch: 574 cells of the cones (549 gates, 24 flops, one clock
  gate), 38 fanout buffers on base nets that the cones loaded beyond eight,
  4 scan_en buffers and 3 clock buffers; 457 base gates removed as unused.
  The 24 flops went onto chain 3 (16) and chain 4 (8).
- eco_2_route: incremental global route of 683 nets (an overflow of 11
  cleared in its own passes), then detailed route from 311 violations in
  the first pass to 0.
- eco_3_repair and eco_4_repair: 122 setup buffers in, 23 new buffers
  out, 245 resized new cells and 13 hold buffers; 327 and 111 nets rerouted, 87 and 14 violations in
  the first passes, 0 at the end.
- eco_5_antenna: no violation. 6_final: 83,003 base fill cells back, 841
  dropped under new cells.

Sign-off figures of the ECO (run 012) against the base (run 010):

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Setup, functional, slow corner         +0.955 ns           +0.567 ns
Hold, functional, slow corner          +0.232 ns           +0.232 ns
Hold, functional, fast corner          +0.078 ns           +0.081 ns
Setup and hold, shift mode             +7.399, +0.102 ns   +7.264, +0.100 ns
Cells added, removed, resized, moved   -                   731, 457, 0, 0
Nets rerouted                          -                   1,612
Synthesized cells, registers           47,021, 6,895       47,154, 6,919
Utilization, final                     60.2 %              60.4 %
Power at full load, typical            31.93 mW            31.94 mW
IR drop, VDD and VSS                   0.073 %, 0.045 %    0.073 %, 0.045 %
clk_core skew, slow and fast (own)     0.252, 0.097 ns     0.251, 0.096 ns
=====================================  ==================  ==================

The known paths at the slow corner on the sign-off parasitics (make
known-paths on each layout):

=================================================  ==========  ==========
Path                                               1.0         1.1
=================================================  ==========  ==========
end of chord to the switch flags                   +3.267 ns   +3.263 ns
switch flags through the select and the add        +1.184 ns   +1.184 ns
shadow set through the select and the add          +1.458 ns   +1.458 ns
list and font SRAM reads                           +0.955 ns   +0.955 ns
list SRAM read data into the fetch queue           +3.147 ns   +3.105 ns
lit register through the limit into the dwell      -           +0.567 ns
live limit into the dwell term                     -           +0.691 ns
lit register through the limit into the shadow     -           +4.059 ns
gain table and product into the lit register       -           +1.189 ns
=================================================  ==========  ==========

The report names the last four paths only where the limit exists, so the
base has no figure for them.

The own clock-tree check first failed on the ECO (skew 0.490 ns against
0.30): the new clock gate had been hung on the nearest clk_core leaf, which
the tree reaches at 1.07 ns, where the gates of the other small registers
sit on leaves at 1.46 ns, so its flops were clocked at 1.58 ns against 1.82
to 2.07 for the rest. Hanging it on a leaf that feeds those gates brought
its flops to 1.96 ns and the skew back to 0.251 ns.
