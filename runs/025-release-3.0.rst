Run 025: release 3.0
====================

Release 3.0, the 150 MHz grade, is the layout of commit 7bb4376 (the tree
of run 024, attempt 2, with make signoff running each release's
equivalence jobs after its sign-off). A clean clone of 7bb4376 beside the
locked limits, with ``build/`` an empty cache folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--record``: it took 129 minutes and
ended with exit status 0. Its 3.0 layout is
byte for byte that of run 024, attempt 2 (the same final DEF).

::

    SIGNOFF PASS stroke_gen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_intensity_limit: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_blank: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS stroke_gen_2_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN stroke_gen_3_0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, rebuilt, levels, faults, record
    lef_compare: PASS size, 148 pins and obstructions are those of build/v2/views/stroke_gen.lef

All 72 own checks passed on the six layouts (the 3.0 ones with the clock
targets of the floorplan notes, Clock tree of release 3.0), the port
checks of the 2.0 and 3.0 hand-off SDCs passed, the pins of 2.0 and 3.0
are those of flow/pin_places.tcl, the equivalence jobs of 1.1, 1.2 and 1.3
and of the synthesized and placed netlists of 2.0 and 3.0 passed, and the cases of 1.3, 2.0 and 3.0 with one gate changed failed as
they must, as did the LEF with one pin moved.

The record wrote the 3.0 rows of runs/signoff.csv and left those of 1.0 to
2.0 as they were. Release 3.0 is SIGNOFF OPEN, not PASS: everything that
fails is on the pending list (tb/pending), six bench runs at 6.667 ns in
the bench's blank tracker, the same runs on both netlists, and coverage
and mutants, which cannot start while a bench run fails (verification
notes, Release 3.0). Every other check passed, the goals among them:

==================  ================  ============  =====================
Figure              Bound             Release 3.0   Release 2.0 (run 022)
==================  ================  ============  =====================
period_ns           6.667 (8.70)      6.667         8.70
setup_slack_ns      at least 0.10     +0.257        +0.880 (goal 0.56)
hold_slack_ns       at least 0        +0.103        +0.070
power_mw            at most 18.9      17.74         13.18 (goal 16.0)
ir_drop_pct         at most 3         0.079         0.077
synth_cells         at most 62,000    48,393        46,685
==================  ================  ============  =====================

Release run
-----------

``signoff run signoff/stroke_gen_3_0.toml --release``, in the same clone at
commit 7e9fb5e, which adds only the 3.0 rows of runs/signoff.csv, took 24
minutes. The release bars take no pending list, so what is open fails
there::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  bench        10 of 16 items passed
    ERROR coverage     1 of 2 items passed
            error run: run test=review,blank_list of tb_stroke_gen does not pass: ... blank: reg_ack
            rose at clk_cfg edge 12272, the handshake table gives 12273
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      12 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL stroke_gen_3_0 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
      not applicable: frozen, rebuilt, levels, faults

Release 3.0 is therefore not signed off by the release bars. Every check
but the four that rest on the bench passed, and the record compared all
20 figures with the committed rows. The four fail on the six bench runs of
tb/pending alone, which fail in the locked bench's blank tracker at its own
period of 6.667 ns (design review N9).

Power at full load, 2.0 at 115 MHz beside 3.0 at 150 MHz
---------------------------------------------------------

Sign-off's instance power at full load (typical corner, sign-off's window
of the workload run, in which one step leaves every cycle), grouped by
``make v3-power-report`` and ``make v2-power-report``. Energy per step is
the power divided by the clock.

====================  ===========  ===========  ===========  ===========
Group                 2.0 (mW)     2.0 (pJ a    3.0 (mW)     3.0 (pJ a
                                   step)                     step)
====================  ===========  ===========  ===========  ===========
Clock network         4.282        37.2         5.865        39.1
Registers             7.107        61.8         9.669        64.5
Combinational         1.537        13.4         2.199        14.7
SRAMs                 0.253        2.2          0.002        0.0
Total                 13.180       114.6        17.735       118.2
====================  ===========  ===========  ===========  ===========

====================  ===========  ===========  ===========  ===========
Unit                  2.0 (mW)     2.0 (pJ a    3.0 (mW)     3.0 (pJ a
                                   step)                     step)
====================  ===========  ===========  ===========  ===========
chord_setup           5.619        48.9         7.968        53.1
step_engine           3.500        30.4         4.491        29.9
(top, no unit)        1.537        13.4         2.199        14.7
clk_core root         0.505        4.4          0.933        6.2
list_fetch            0.766        6.7          0.716        4.8
transform             0.680        5.9          0.701        4.7
dac_output            0.210        1.8          0.274        1.8
config_regs           0.146        1.3          0.191        1.3
frame_ctrl            0.060        0.5          0.078        0.5
reg_bridge            0.043        0.4          0.059        0.4
intensity             0.027        0.2          0.049        0.3
clk_cfg root          0.054        0.5          0.040        0.3
reg_port              0.019        0.2          0.019        0.1
sync_rst_core         0.010        0.1          0.013        0.1
sync_rst_cfg          0.004        0.0          0.004        0.0
====================  ===========  ===========  ===========  ===========

A step costs 3.2 % more energy in 3.0; the limit allows 10 %. The plan
expected about 18.2 mW (floorplan notes, Power at 150 MHz). Against it:

- chord_setup grew 4.2 pJ a step, most of it the setup multiplier's
  second stage (253 flops for 124), as planned.
- The SRAMs now draw only for an access, since their gates open only
  then: 0.25 mW in 2.0, 0.002 mW in 3.0. The plan had counted 0.10 mW
  saved.
- The clk_core root grew 1.8 pJ a step: the buf_16 trunk and the six SRAM
  gates at the port, which are clocked in every cycle.
- The idle ratio is 7.5 % at the typical corner (6.5 % in 2.0). Idle power
  grew from 0.88 to 1.40 mW (own check), more than the clock's 30 %, since
  the clocked root grew (0.52 to 0.96 mW idle): the buf_16 trunk and the
  six SRAM gates on the port net.

Clock tree, 2.0 beside 3.0
--------------------------

==================================  ===================  ===================
Figure                              Release 2.0          Release 3.0
==================================  ===================  ===================
clk_core buffers                    2,141 (41 buf_16)    2,287 (58 buf_16)
clk_core gates                      94                   101
clk_core wire                       197,063 um           222,812 um
clk_core sinks                      6,851                7,071
Registers, slow, insertion          1.903 to 2.142 ns    1.955 to 2.171 ns
Registers, slow, skew               0.239 ns             0.216 ns
Registers, fast, insertion          0.692 to 0.775 ns    0.711 to 0.790 ns
Registers, fast, skew               0.083 ns             0.079 ns
SRAM clock pins, slow               with the registers   0.791 to 0.966 ns
SRAM clock pins, fast               with the registers   0.290 to 0.361 ns
Worst clock-path transition, slow   0.208 ns             0.201 ns
clk_cfg insertion, slow             1.077 to 1.125 ns    0.817 to 0.855 ns
==================================  ===================  ===================

Buffers, gates, wire and sinks come from the power reports; the
insertion, skew and transition from the own clock-tree checks on
extracted wires at both corners. Both sink counts include the six SRAM
clock pins.

Picture
-------

``runs/025-release-3.0-layout.png`` is ``make v3-picture`` of this layout:
the SRAMs, pins and grid of 2.0, the capture registers of each SRAM in a
strip along its data pins, the multiplier and setup unit in the north-east,
the transform unit beside the font SRAMs.
