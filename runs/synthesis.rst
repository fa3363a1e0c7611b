First full synthesis
====================

The first synthesis of the whole RTL was run at each value of
``SETUP_MULTIPLIERS`` that the specification accepts, to choose the value
that comes nearest the planned size of about 31,000 cells and to check the
standard-cell area against the outline floor of the floorplan notes. All
runs are from commit 7457550, at the slow corner (1.08 V, 125 C), with the
functional constraints and the synthesis settings of ``tools/``::

    make synth SETUP_MULTIPLIERS=N SYNTH_DIR=build/synth_smN

Results
-------

Cells count every instance, SRAMs included. Logic cells leave out buffers
and tie cells, as the sign-off size check does. Area is the standard-cell
area alone; the six SRAMs add 0.478 mm2. Two slacks are given: the
estimate of the layout that synthesis builds for (wires, clock tree, port
buffers and repair), and the worst path before any sizing or repair, with
ideal clocks and fan-out wires.

===  =======  ======  ===========  =========  =====  ==================  ======================
SM   Commit   Cells   Logic cells  Flops      Area   Slack, estimate     Slack, before repair
                                                     (ns)                (ns, TNS)
===  =======  ======  ===========  =========  =====  ==================  ======================
1    7457550  46,725  45,659       6,895      0.712  +0.02               -1.31 (-233)
2    7457550  57,593  56,196       7,169      0.825  +0.008              -1.39 (-272)
3    7457550  68,947  67,300       7,443      0.946  +0.005              -1.45 (-290)
4    7457550  79,054  77,096       7,717      1.052  +0.04               -1.29 (-379)
===  =======  ======  ===========  =========  =====  ==================  ======================

Area is in mm2. Each run takes about 15 s on four threads.

Every value lies far above the plan's 31,000 cells. The nearest is
SM = 1, at 46,725 cells (1.51 times the plan). The sign-off size check
allows 1.5 times its planned 62,000 cells, 93,000, so every value passes it.

Where the cells go
------------------

A run with the module borders kept (SM = 2, the same commit) shows what
sets the size::

    setup_multiplier   9,971 + 9,948   two multipliers, about 10,000 cells each
    arc_offsets       10,758           sine tables and radius products
    chord_setup        9,721           schedule, result and difference registers
    transform          5,693
    step_engine        3,907
    config_regs        3,178
    intensity          2,314
    setup_divider      1,357
    list_fetch         1,292           without its four SRAM wrappers

Each multiplier adds about 10,000 cells, and the arc offsets (two quadrants
of the sine table, looked up at two angles, and four products with the
radius) alone take a third of the planned size. These are the places to look
if the size is to come down; no logic was added or removed for this record.

Outline floor
-------------

The floorplan notes set a floor of 0.477 mm2 of standard cells (a core of
1,700 by 1,080 um at 52%) and 0.524 mm2 at exactly 1.5:1. Every run lies
above it, so the finding of the design review on a core narrower than the
SRAM row does not arise. The core is then set by utilization, not by the
SRAM arrangement:

===  ============  ===============  ====================
SM   Cells + SRAM  Core at 52%      At 1.5:1
===  ============  ===============  ====================
1    1.190 mm2     2.29 mm2         1,853 x 1,235 um
2    1.303 mm2     2.51 mm2         1,940 x 1,293 um
===  ============  ===============  ====================

Both outlines hold the south row (1,700 um) and the row, channel and font
column (1,080 um) with room to spare.

Timing
------

The latest paths before repair lie in the difference stage of chord_setup,
where the 53-bit forward differences are summed in one cycle::

    Startpoint u_chord_setup.g_difference[1].value_d2[1]$_DFF_P_/CLK
    Endpoint   u_chord_setup.g_difference[1].value_d2[39]$_DFF_P_/D, slack -1.3878

The estimate after repair meets the clock at every value, with 5 to 40 ps to
spare, so the margin is thin. At SM = 2 its latest path runs through the arc
point table (``u_transform.u_arc.chord_angle_q`` to
``u_transform.u_arc.chord_cos_table``).

Not checked
-----------

- The SETUP_MULTIPLIERS value that sign-off sees is the RTL's default, since
  the sign-off bench and the netlist comparison take no parameter, so the
  value is set in the RTL and in make alike. Both now hold 1, the value
  nearest the plan.
- The RTL was still changing while these runs were made; later commits move
  the figures.
- No layout was made from these netlists for this record.
