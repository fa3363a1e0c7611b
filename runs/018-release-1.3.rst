Run 018: release 1.3
====================

Release 1.3 is the layout of run 017 (the reviewed plan of the host
blanking change) built again from a clean clone, with the four sign-off
configurations and every own check, and then the release run of 1.3.

Clean run
---------

A clean clone of commit 3f702b0, with ``build/`` an empty cache folder,
ran ``make -j3 signoff SIGNOFF_FLAGS=--record``. It took 84 minutes (the
fourth configuration waits for one of the first three) and ended with
status 0::

    SIGNOFF PASS stroke_gen: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_intensity_limit: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_spares: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_blank: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone stood in a cache folder with no locked limits beside it, so the
lock check had nothing to compare there; the release run below stands
beside them and compares them. All 46 own checks passed on the four
layouts (11 each, and the spare check on 1.2 and 1.3)::

    CHECK scan_shift PASS 8 chains of 87 to 989 flops (6920 flops), each pattern out after exactly
          its chain length; 219 flops named spare_g* kept off the chains
    CHECK spare_cells PASS 110 groups, 10 used spares in 2 groups (within 150 um: a21oi_1 misses
          333 cells, worst 188.8 um; ... nand2_1 reaches every cell; nor2_1 misses 154 cells, worst
          185.5 um; sdfrbpq_1 reaches every cell), 1860 others as released, worst distance to a
          whole group 216.0 um (reported), 0 misses

The equivalence jobs of 1.1, 1.2 and 1.3, each in two steps, passed; the
1.3 job's second step::

    compare points 21981 of 21981, differences 0, wall 5.2 s
    equivalence: PASS

In the same clone, ``make blank-equiv-case`` (which later commits run in
make signoff) failed as it must::

    compare points 21981 of 21981, differences 1, wall 8.8 s
    equivalence: FAIL, the netlist differs from the synthesized netlist

The reports of the change::

    start nets 55267, rerouted 16, missing 0
    rerouted clock net clknet_leaf_20_clk_core: clock pin, USE CLOCK
    blank: the rerouted clock nets are those of the plan: clknet_leaf_20_clk_core
    layers differing: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing,
        Metal4.drawing, Via4.drawing, Metal5.drawing
    layers with the same geometry but other shapes or texts: Metal1.drawing (metal, shapes)
    NET blank_enable_a   max slack 2.474 ns     NET blank_q          min slack 0.217 ns
    NET blank_read       max slack 1.420 ns     NET blank_read       min slack 0.259 ns

The rows of 1.0, 1.1 and 1.2 in runs/signoff.csv came out unchanged, and
those of 1.3 were added.

===============================  ==========  ==========  ==========  ==========
Figure                           1.0         1.1         1.2         1.3
===============================  ==========  ==========  ==========  ==========
Setup, functional, slow          +0.955 ns   +0.567 ns   +0.567 ns   +0.561 ns
Hold, functional, fast           +0.078 ns   +0.081 ns   +0.081 ns   +0.081 ns
Setup and hold, shift mode       -           +7.264,     +7.264,     +7.263,
                                             +0.100 ns   +0.100 ns   +0.100 ns
Power at full load, typical      31.93 mW    31.94 mW    31.94 mW    31.95 mW
IR drop, VDD                     0.073 %     0.073 %     0.073 %     0.073 %
Cell area                        900,686     904,696     937,627     937,627
                                 um2         um2         um2         um2
Wire length                      2,503 mm    2,532 mm    2,549 mm    2,551 mm
Cells added, nets rerouted       -           731, 1,612  2,090, 642  0, 29
===============================  ==========  ==========  ==========  ==========

Timing, power and IR of 1.3 are those of 1.2 but for the 6.5 ps that the
worst path lost to the new scan enable wire beside one of its nets (run
017). The change adds 1.9 mm of wire and switch only
on a CONTROL write.

Release run
-----------

A second clone of 3f702b0, beside the locked limits and on the same build
folder, with the record that the clean run wrote, ran ``signoff run
signoff/stroke_gen_blank.toml --release``:

it took 18 minutes and ended with status 0::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 206 s
    PASS  drc          3 of 3 items passed, 884 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stroke_gen_blank: 31 passed; not applicable: rebuilt, levels, faults

The release bars leave out the kit's extra DRC rules, which the clean run
keeps and passed.

The release picture (runs/018-release-1.3-layout.png, from ``make
blank-picture``) draws the ten used spares, enlarged, and the wires of the
27 nets that the change laid in magenta.
