Run 019: power report of release 1.3
====================================

This run measured where release 1.3 spends its power, as the base of the
power plan of release 2.0 (floorplan notes, Power recovery). No layout was
made. The own idle-power check ran again on the 1.3 layout with its
instance power written, and make power-report read it with sign-off's
instance power and activity of the 1.3 run (full-load window, typical
corner)::

    make own-idle-power VIEWS_DIR=build/blank/views VIEWS_LAYOUT_DIR=build/blank/layout \
      VIEWS_GDS=build/blank/layout/6_final.gds OWN_DIR=build/v2_plan/checks13 \
      OWN_DESIGN_JSON=eco/blank/design.json OWN_POWER_DEF=build/blank/layout/6_final.def
    make power-report POWER_REPORT_DEF=build/blank/layout/6_final.def \
      POWER_REPORT_SIGNOFF=build/blank/signoff_full POWER_REPORT_CHECKS=build/v2_plan/checks13 \
      POWER_REPORT=build/v2_plan/power_report_1_3.txt

The idle check passed again (idle 0.856 mW, 0.027 of full load). Lines of
the report::

    group                     full load (sign-off)   full load (own check)        idle (own check)
    clock network                           10.634                  11.036                   0.637
    registers                               18.905                  18.909                   0.213
    combinational                            2.105                   2.282                   0.006
    SRAMs                                    0.303                   0.293                   0.001
    total                                   31.946                  32.520                   0.856

    unit                      full load (sign-off)   full load (own check)        idle (own check)
    u_chord_setup                           13.133                  13.268                   0.004
    u_transform                              7.899                   7.927                   0.003
    u_step_engine                            3.995                   4.127                   0.003
    u_list_fetch                             3.236                   3.306                   0.003
    (top)                                    2.111                   2.287                   0.011
    u_intensity                              0.548                   0.556                   0.000
    (clk_core root)                          0.467                   0.483                   0.483

              3149 flops gated most cycles: 0.175 mW
              1787 flops clocked, loads rarely: 8.093 mW
              1983 flops clocked, busy: 10.632 mW

    clk_core: 67 gates, 2815 cells (buf_16 26, buf_4 2568, buf_8 221), 185204 um of wire, 6839 sinks

The unit of a clock buffer is that of most of its branch's sinks. Synthesis
names combinational cells without their unit, so they stand under (top)
with the repair buffers. The two full-load columns differ by 0.6 mW,
since their windows differ: sign-off's runs from 32,499 to 173,213 ns of
the workload run, the own check's from 30,898 to 195,676 ns.

Trial of the cluster size
-------------------------

The tree stage ran on the 1.0 placed database with the cluster diameter at
40, 60 and 80 um and nothing else changed (scratch folder, not kept):

========  ==============  ============  =========================
Diameter  Clock buffers   Leaf buffers  clk_core at placement, slow
========  ==============  ============  =========================
40 um     2,812           2,366         1.900 to 2.068 ns
60 um     2,010           1,621         1.778 to 1.940 ns
80 um     1,538           1,249         1.754 to 1.955 ns
========  ==============  ============  =========================

At 80 um the spread grew to 0.20 ns, so the plan takes 60 um. The power of
the trees was not measured in this trial: its report stopped on a timer
setting (two corners loaded and none named).
