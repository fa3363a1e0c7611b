Run 030: area map of 2.0 and the 5.0 candidates
===============================================

This run measured where the standard-cell area of release 2.0 lies, and
what each candidate of release 5.0 saves on its unit alone, before any 5.0
RTL was taken. No layout was made. The reference is 2.0's frozen netlist,
46,685 cells and 713,148 um2 of standard cells (1,191,468 um2 with the six
SRAMs), synthesized at the slow corner at one setup multiplier.

Cell map
--------

The map comes from the synthesis script with every module border kept
(``make v2-unit-map``, tools/synth_units.tcl), whose cells each unit holds
with everything below it (scripts/unit_map.py). Keeping the borders costs
3.4 % (737,104 um2 against 713,148), so the shares are what the map is for::

    unit                   places     cells    area_um2  flops    share_%
    chord_setup                 1     20345      295089   2535       40.0
    transform                   1     16543      196384   1175       26.6
    config_regs                 1      3383       87970   1405       11.9
    step_engine                 1      3908       72197    905        9.8
    list_fetch                  1      1336       35987    593        4.9
    intensity                   1      3191       34857    136        4.7
      setup_multiplier          1      9867      104804    271       14.2
      arc_offsets               1     10686      103244    188       14.0
      setup_divider             1      1352       16827    100        2.3
    all standard cells                49280      737104   6980      100.0
    flop area 342129 um2 (46.4 %), macros 6 with 478319 um2

Flops are 46 % of the area. Most of them hold what the specification
names: the staging and live coefficient sets in config_regs, the eight
48-bit difference registers and their shadow set in the step engine, and
the setup pipeline and its delay line in chord_setup.

Candidates
----------

Each candidate was synthesized alone with the same cell set and register
policy (tools/synth_unit.tcl: one clock at 8.70 ns, inputs and outputs at
a third of the period), against its 2.0 module alone.

====================================  ==============  ==============  =========  ============
Candidate                             Cells           Area, um2       Flops      Worst slack
====================================  ==============  ==============  =========  ============
arc_offsets, one angle a cycle        6,840 / 3,487   71,571 / 36,950  188 / 110  -0.64 / -0.38
setup_multiplier (a), recoded rows    8,925 / 8,956   97,078 / 98,818  271 / 200  -0.46 / -0.64
and carry-save tree in RTL
setup_multiplier (b), one product,    8,925 / 9,063   97,078 / 95,136  271 / 200  -0.46 / -0.42
53 bits registered
setup_multiplier (c), the 2.0 split   8,925 / 8,867   97,078 / 95,731  271 / 236  -0.46 / -0.57
with 89 bits registered
step_engine, resets of the            3,792 / 3,475   71,128 / 68,247  905 / 905  -0.94 / -0.85
difference and shadow registers
list_fetch, queue bits 59:48          1,286 / 1,187   35,575 / 32,674  593 / 545  -
====================================  ==============  ==============  =========  ============

The synthesis of one small unit moves by about 2 % with the seed. Over
seeds 0 to 4 the multiplier (b) lay 2.8 % under 2.0 on average and under
it at every seed, (a) lay over it at every seed, so (b) was taken. The
tool already builds a product as recoded or plain rows into one adder
tree, and the saving of (b) is the 71 flops between its stages. The list
fetch area leaves out its four SRAMs. The other flops of the map had no
reset term to lose: chord_setup, the divider, intensity and the SRAM
wrappers have none on their datapath registers, and config_regs,
frame_ctrl, dac_output and the register port keep the resets that the
interface specification names. The only registers that nothing read were
the queue's bits 59:48.

The measured savings sum to 42,346 um2 and 3,631 cells, 5.9 % of 2.0's
frozen netlist. The goals of 5.0 in its sign-off configuration are set
from that sum before the first layout run. The target of the release, 10 %,
is not reached by the sum.

Not measured here: the transform's own change (the held start offsets and
the start item's decode) alone, and the candidates inside the whole design,
which the 5.0 synthesis record gives.
