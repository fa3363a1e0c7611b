Release 1.0
===========

Commit 0b27fc0 was cloned into a fresh folder, with ``build/`` a link to an
empty cache folder, and run twice with four jobs:

=====================================================  ========  ==========  ==============
Command                                                Start     Minutes     Verdict
=====================================================  ========  ==========  ==============
``make signoff SIGNOFF_FLAGS=--record``                23:22:20  34.4        SIGNOFF PASS
``signoff run signoff/stroke_gen.toml --release``      23:56:46  15.8        SIGNOFF PASS
=====================================================  ========  ==========  ==============

The first rebuilt synthesis, the layout and the views from the committed
files, ran the whole sign-off (the kit's extra DRC rules included), the own
checks and the path report. It wrote a runs/signoff.csv equal to the
committed one. Its summary::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run applied the release bars, compared the figures with the
record, and left out the kit's extra DRC rules, as it does above 10,000
cells::

    PASS  drc          3 of 3 items passed, 726 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stroke_gen: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

========================================  ==================================
Figure                                    Value
========================================  ==================================
Setup slack, slow corner, functional      +0.955 ns (an SRAM read)
Hold slack, fast corner, functional       +0.078 ns
Setup and hold slack, shift mode          +7.399 ns, +0.102 ns
Port skew                                 0.073 ns
Power at full load, typical corner        31.9 mW (10.6 mW clock network)
IR drop at the chip's landing points      0.073 % VDD, 0.045 % VSS
Synthesized cells                         47,021
Utilization, final                        60.2 %
DRC markers, LVS                          0, clean
Coverage, lines and branches              99.6 %, 99.2 %
Mutants caught, all and control           30 of 30, 19 of 20
========================================  ==================================

Own checks
----------

Every own check passed::

    CHECK clock_gate_fraction PASS 0.993 of flops gated (6849 of 6895, at least 0.90); ...
    CHECK clock_tree PASS clk_core slow (extracted wires) insertion 1.813 to 2.065 ns (at most 2.20), skew 0.252 ns (at most 0.30), 6814 sinks; clk_cfg slow (extracted wires) insertion 1.178 to 1.203 ns (at most 1.50), skew 0.025 ns (at most 0.10), 87 sinks; clk_core fast (extracted wires) insertion 0.658 to 0.755 ns (at most 0.90), skew 0.097 ns (at most 0.12), 6814 sinks; clk_cfg fast (extracted wires) insertion 0.426 to 0.442 ns (at most 0.70), skew 0.016 ns (at most 0.06), 87 sinks
    CHECK clock_tree_slew PASS func slow clk_core worst 186 ps of 230 at clkbuf_0__000245_/A (0 of 12570 pins over); ...
    CHECK four_state_reset_rtl PASS RTL: no unknown on dac_valid, dac_x, dac_y, dac_intensity, reg_ack, scan_out over 400 clk_core and 170 clk_cfg cycles after both resets, ...
    CHECK four_state_reset_synth PASS stroke_gen.v: no unknown on dac_valid, dac_x, dac_y, dac_intensity, reg_ack, scan_out ...
    CHECK idle_power_ratio PASS 0.026 of full load (at most 0.15): standard cells 0.844 mW idle (174944 to 209744 ns), 32.422 mW full load (31298 to 173917 ns), typical corner; slow corner 0.027 (0.724 and 26.453 mW); ...
    CHECK outline_aspect PASS die 1873.92 x 1258.74 um, 1.489:1; core 1853.76 x 1236.06 um, 1.500:1 (1.45 to 1.60)
    CHECK scan_shift PASS 8 chains of 87 to 973 flops (6895 flops), each pattern out after exactly its chain length
    CHECK supply_pins_topmetal1 PASS supply pins on TopMetal1 only, shapes per net: VDD 56, VSS 58
    CHECK topmetal2_empty PASS no shape on TopMetal2 (134) or TopVia2 (133) in 6_final.gds (stroke_gen), ...
    CHECK utilization PASS starting 52.0 % (target 52 +- 2): ...; placed 58.0 % with 850473 um2 of cells in 3_place.def

The path report gave the same slacks as run 009 (SRAM reads 0.955 ns, the
chord switch 1.184 ns), and the figures equal run 009's, so the flow
repeats exactly from the committed files.

Not checked here
----------------

CI (``make ci``, nine checks in 305 s in a fresh clone of 0b27fc0 with an
empty HOME) passed separately. The kit's extra DRC rules ran in the first
run, not in the release run. The five random-start reset runs were not
rechecked against the mutant they are there to catch; that was last done
at commit c378ea4, and the RTL has not changed since.
