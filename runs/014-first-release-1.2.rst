Run 014: first release run of 1.2
=================================

This layout passed every bar of release 1.2 but was not kept as the
release: its spare stage rerouted 29 clock nets, and run 015 repeats the
release with the spares kept off the sites under Metal2 clock wires.

A clean clone of commit 9b1049c, with ``build/`` an empty cache folder,
ran::

    make -j3 signoff SIGNOFF_FLAGS=--record

It built releases 1.0, 1.1 and 1.2 from the committed files (synthesis,
layout, the ECO's stages on the base's database and the spare stages on the
ECO's), ran the three sign-off configurations side by side, the own checks
and the known paths on the three layouts, and the equivalence jobs of 1.1
and 1.2. It took 37 minutes and ended with status 0::

    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_intensity_limit: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_spares: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The base and
ECO rows of runs/signoff.csv came out unchanged, and the rows of
stroke_gen_spares are new.

Every own check passed on the three layouts. Those of release 1.2::

    CHECK scan_shift PASS 8 chains of 87 to 988 flops (6919 flops), each pattern out after exactly
          its chain length; 220 flops named spare_g* kept off the chains
    CHECK idle_power_ratio PASS 0.026 of full load (at most 0.15)
    CHECK clock_tree PASS clk_core slow (extracted wires) insertion 1.816 to 2.067 ns (at most
          2.20), skew 0.251 ns (at most 0.30)
    CHECK utilization PASS starting 52.1 % (target 52 +- 2) ... placed 61.8 %
    CHECK spare_cells PASS 110 groups of 17 spares and 2 ties, worst distance to a whole group
          144.6 um (at most 150), 0 misses

The equivalence jobs, each in two steps (synthesis against the RTL, then
the routed netlist against the synthesis register by register)::

    release 1.1: compare points 1221 of 1221, differences 0, wall 14.5 s
                 compare points 21978 of 21978, differences 0, wall 1.8 s
    release 1.2: compare points 1221 of 1221, differences 0, wall 14.7 s
                 compare points 21978 of 21978, differences 0, wall 2.7 s

The rerouted nets of the spare stage, as in run 013::

    start nets 55267, rerouted 428, missing 0
    rerouted clock nets 29
    change nearest to a new cell: within 0 um 412, within 2 um 428, farthest 1.26 um

Figures
-------

===============================  =============  =============  =============
Figure                           Release 1.0    Release 1.1    Release 1.2
===============================  =============  =============  =============
Setup, functional, slow          +0.955 ns      +0.567 ns      +0.567 ns
Hold, functional, fast           +0.078 ns      +0.081 ns      +0.081 ns
Power at full load, typical      31.93 mW       31.94 mW       31.94 mW
IR drop, VDD                     0.073 %        0.073 %        0.073 %
Cell area                        900,686 um2    904,696 um2    937,627 um2
Utilization                      60.2 %         60.4 %         61.8 %
Cells added, nets rerouted       -              731, 1,612     2,090, 648
===============================  =============  =============  =============

The known paths at the slow corner are those of 1.1 within 4 ps (the lit
register through the limit into the dwell term at +0.567 ns, the SRAM
reads at +0.955 ns).

The nearest spares to a handshake register of the register port, from
``make spares-nearest AT='u_reg_port.request_level$_DFFE_PP_'`` (3 of 39
lines)::

    nand2_1      spare_g056  spare_g056_11_nand2_1        741.60   712.53         51.2  spare_g056_t0_net / open
    sdfrbpq_1    spare_g056  spare_g056_00_sdfrbpq_1      753.36   712.53         62.9  spare_g056_t0_net / open
    sdfrbpq_1    spare_g049  spare_g049_00_sdfrbpq_1      738.96   629.37         78.8  spare_g049_t0_net / open

Release run
-----------

In the same clone, with the record that the first run wrote::

    signoff run signoff/stroke_gen_spares.toml -j 4 --release

took 14 minutes and gave::

    PASS  frozen       8 of 8 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stroke_gen_spares: 31 passed; not applicable: rebuilt, levels, faults

The rows of runs/signoff.csv that it compared were committed with this
record. CI (``make
ci`` from ``.ci/run`` in a fresh clone of 4b396d8, whose sources equal
9b1049c's) gave 11 passed, 0 failed in 415 s, the spare check's bad input
among the own checks' cases.
