Stroke generator interface
==========================

This is what the host, the display timing block and the deflection DAC
formatter see of ``stroke_gen``: its ports, the register port handshake, the
register map, the resets, and the outcome wherever two requests meet on one
address or resource. The function behind it is in the stroke generator specification.
Release 2.0 has the ports, register map and port behaviour of release 1.3,
and its LEF has the same pins in the same places.

Ports
-----

=============  ===  =====  ==============  ======  ============================================
Port           Dir  Width  Clock, timing   Edge    Function
=============  ===  =====  ==============  ======  ============================================
clk_core       in   1      115 MHz         north   core clock (150 MHz in release 3.0)
rst_core_n     in   1      asynchronous    north   core domain reset, active low
clk_cfg        in   1      50 MHz          north   register port clock, asynchronous to clk_core
rst_cfg_n      in   1      asynchronous    north   register port reset, active low
reg_req        in   1      clk_cfg, 10 ns  north   request, held until reg_ack
reg_write      in   1      clk_cfg, 10 ns  north   1 write, 0 read
reg_addr       in   12     clk_cfg, 10 ns  north   word address
reg_wdata      in   32     clk_cfg, 10 ns  north   write data
reg_ack        out  1      clk_cfg, 10 ns  north   high for one cycle when a request completes
reg_rdata      out  32     clk_cfg, 10 ns  north   read data, valid with reg_ack
frame_sync     in   1      clk_core, 3.9   north   frame start on its rising edge
dac_x          out  16     clk_core, 3.5   east    X deflection, signed
dac_y          out  16     clk_core, 3.5   east    Y deflection, signed
dac_intensity  out  12     clk_core, 3.5   east    beam intensity, unsigned
dac_valid      out  1      clk_core, 3.5   east    a step of a list is on the other outputs
scan_en        in   1      shift clocks    north   scan shift enable
scan_in        in   8      shift clocks    north   scan chain inputs (chain 0 on clk_cfg)
scan_out       out  8      shift clocks    north   scan chain outputs
=============  ===  =====  ==============  ======  ============================================

All outputs are driven from flops. dac_x, dac_y, dac_intensity and
dac_valid of one step leave the same flop stage in the same cycle. While
dac_valid is low the other three are zero.

Register port handshake
-----------------------

The host raises reg_req with reg_write, reg_addr and reg_wdata, and holds all
four until it sees reg_ack high. reg_ack is high for exactly one clk_cfg
cycle, and for a read reg_rdata is valid in that cycle and holds until the
next reg_ack. A write returns zero on reg_rdata, and rst_cfg_n clears it.
Registers narrower than 32 bits read with zeros above their field
(coefficients are not sign-extended). The host must drop reg_req in the cycle after reg_ack; the
port takes a new request only after it has seen reg_req low.

Inside, the port captures the request into holding registers and raises a
request level to clk_core. The bridge synchronizes the level, performs the
access, captures read data into its own holding register and raises an
acknowledge level. The port synchronizes that, registers reg_rdata, pulses
reg_ack and drops its request level; the bridge then drops the acknowledge
level. The holding registers have no reset and load only when a transfer
starts or is performed.

Each step of a transfer follows the one before it by a fixed count of edges
of the clock named, where the first edge after that step counts as the
first. Between resets the steps are:

=====================================================  =========================
Step                                                   Edge
=====================================================  =========================
The port takes the request and raises the request      first clk_cfg edge that
level                                                  samples reg_req high,
                                                       with the port ready and
                                                       reg_req sampled low
                                                       since the last reg_ack
The bridge presents a region 0 or region 3 access,     4th clk_core edge
and a register written takes its value (the write
edge)
The bridge captures read data and raises the           1st clk_core edge
acknowledge level
reg_ack rises and the request level falls              3rd clk_cfg edge
The bridge drops the acknowledge level                 3rd clk_core edge
The port is ready for the next request                 4th clk_cfg edge
=====================================================  =========================

Font and fill bank accesses can take longer in the second step. At 115 MHz and 50 MHz a host that raises each
request in the cycle after it dropped the last sees reg_ack every 8 to 10
clk_cfg cycles, and at 150 MHz (release 3.0) every 8 or 9, since the
clk_core steps then take fewer clk_cfg cycles.

Register map
------------

reg_addr bits 11:10 select one of four regions of 1024 words.

=========  ===============  ==============================================
Region     Addresses        Contents
=========  ===============  ==============================================
0          0x000 - 0x3FF    registers (below)
1          0x400 - 0x7FF    font memory, word w = reg_addr[9:0]
2          0x800 - 0xBFF    fill bank: entry reg_addr[9:1], high word if
                            reg_addr[0] = 1
3          0xC00 - 0xFFF    reserved: reads zero, writes are ignored
=========  ===============  ==============================================

Registers (unlisted addresses in region 0 read zero and ignore writes, also
while a commit is pending, without setting write_refused):

=======  ===============  ====  =====  ============================================
Address  Name             Bits  Reset  Access
=======  ===============  ====  =====  ============================================
0x000    CONTROL          1:0   0      W: bit 0 = 1 commits, bit 1 loads BLANK
                                       (release 1.3); R: BLANK in bit 1
0x001    STATUS           see   see    R; sticky bits clear when written with 1
0x002    STEP_SHIFT       2:0   0      RW, staging set
0x003    DWELL            7:0   0      RW, staging set
0x004    PARAMS           see   const  R: bits 2:0 SETUP_MULTIPLIERS, 15:8 the
                                       setup interval I
0x005    INTENSITY_LIMIT  11:0  0xFFF  RW, staging set (release 1.1)
0x010+k  GAIN[k]          11:0  0      RW, staging set, k = 0 to 15
0x020+k  COEF_X[k]        23:0  ident  RW, staging set, k = 0 to 9, in the order
                                       a00, a10, a01, a20, a11, a02, a30, a21,
                                       a12, a03
0x030+k  COEF_Y[k]        23:0  ident  RW, staging set, same order
=======  ===============  ====  =====  ============================================

The identity resets COEF_X[1] (a10) and COEF_Y[2] (a01) to 0x400000 and the
other coefficients to zero, in the staging and the live set alike. The live
gain table resets to zero, so nothing lit is drawn before the first commit.
INTENSITY_LIMIT resets to 0xFFF in both sets, which limits nothing.

INTENSITY_LIMIT is the change of release 1.1. Release 1.0 has no register at
0x005, so there it reads zero and ignores writes.

STATUS:

===  ==============  =====  ==================================================
Bit  Name            Reset  Meaning
===  ==============  =====  ==================================================
0    commit_pending  0      a commit waits for a frame start
1    list_valid      0      a committed list exists; set by the frame start
                            that takes a commit
2    busy            0      a list is being drawn
3    active_bank     0      0: bank A (L0, L1) is drawn and bank B filled
8    core_reset      1      sticky: the clk_core domain was reset
9    overrun         0      sticky: a frame start came while a list was drawn
10   list_error      0      sticky: a list ended at an illegal entry, an
                            illegal CHAR or ARC, or after entry 511
11   write_refused   0      sticky: a write to the fill bank or the staging
                            set was dropped while a commit was pending
12   commit_refused  0      sticky: a commit was refused while core_reset was
                            set
13   underrun        0      sticky: the step engine waited for a chord
===  ==============  =====  ==================================================

Writing STATUS with a bit set clears that sticky bit; the other bits ignore
writes.

Commit and the fill bank
------------------------

A write of 1 to CONTROL bit 0 commits. It sets commit_pending, unless
core_reset is set: the commit is then refused, commit_refused is set and
nothing else changes. After a clk_core reset the host must clear core_reset,
reload the fill bank and the whole staging set, and commit again.

While commit_pending is set, writes to the fill bank (region 2) and to the
staging set (STEP_SHIFT, DWELL, INTENSITY_LIMIT, GAIN, COEF) are dropped,
acknowledged, and set write_refused. Reads are always served, and a read of
the staging set returns the staging value. The frame start that takes the commit swaps the banks and
copies the staging set into the live set.

Intensity limit
---------------

Every step of a list is drawn at or below the INTENSITY_LIMIT that was
committed for that list, whatever the display list, the gain table and DWELL
ask for. The limit caps the chord
intensity, and the dwell intensity is then taken from the capped value (the
intensity section of the specification has the formula), so lit steps and
dwell steps are both at or below it. A limit of zero draws every list dark
with its positions unchanged.

The live limit changes only at a frame start that takes a commit, and such
a frame start never falls inside a list. Every chord of a list is therefore
drawn with the limit that was live when the list started, and a new limit
applies from the first chord of the first list started after its take (a
second frame start in the cycles between a take and its list start keeps the
take but starts no list). The specification lets an aborted list drive
dac_valid for up to 8 cycles after the aborting frame start. This design
drives dac_intensity to zero from the third cycle, and the earliest take
after the abort changes the live limit in the fourth, so in this design
dac_intensity never exceeds the live limit, which the testbench asserts in
every cycle. With the limit at 0xFFF the step stream is that of release 1.0,
bit for bit.

A host can tell the releases apart by reading 0x005 after a core reset:
release 1.0 returns zero and later releases 0xFFF. Release 1.3 reads
CONTROL bit 1 back as written, where earlier releases read zero.

Host blanking
-------------

BLANK (CONTROL bit 1, release 1.3) darkens the beam at once. Every write
to CONTROL loads BLANK from bit 1 and treats bit 0 as before, so a write of
0x3 commits and blanks, and a write of 0x1 commits and lights. A read of
CONTROL returns BLANK in bit 1 and zero in the other bits.

While BLANK is set, every step leaves with dac_intensity 0, and dac_x,
dac_y and dac_valid are those that the step has without it. The write edge
is the clk_core edge at which CONTROL takes the write (the 4th clk_core
edge of the handshake table, one edge before the acknowledge level
rises). The step registered at the next
clk_core edge is the first dark one after a write of 1 and the first lit
one after a write of 0; steps registered at or before the write edge keep
their intensity. The specification (Host blanking) gives the rule with the
frame, list start and list end cases.

Every CONTROL write loads BLANK, a commit included, so host software
keeps one copy of the blanking that it wants and writes it into bit 1 of
every CONTROL write: 0x3 commits while blanked, 0x1 commits and lights. A
display task that commits with 0x1 lights a beam that a monitor task has
blanked, and software written for release 1.2 or earlier, which commits
with 0x1, never blanks. Bits 31:2 are ignored, so a write of all ones
commits and blanks.

A blank is never refused. BLANK is loaded whatever core_reset and
commit_pending are, and a CONTROL write sets neither write_refused nor
commit_refused on its bit 1 (a commit on bit 0 is refused as before while
core_reset is set). BLANK is in the clk_core domain and resets to 0 with
rst_core_n only.

Where requests meet
-------------------

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
Commit in the cycle of a frame start           taken at the next frame start
CONTROL write of BLANK in the cycle of a       BLANK takes effect at the next edge; the frame
frame start, list start or list end            start, list start or list end is not changed
CONTROL write of BLANK while a commit is       BLANK loaded, no flag set; the commit on bit 0
pending or while core_reset is set             follows its own rules
Commit while a commit is pending               no change
Write to the fill bank or staging set while    dropped, acknowledged, write_refused set
a commit is pending
Fill bank write in the cycle of the swap       cannot meet it: a swap needs a pending commit,
                                               and fill bank writes are then dropped
Frame start while a list is drawn              list aborted, overrun set, no commit taken, no new
                                               list started at this frame start
Host font access while the transform reads     the host access waits for a free cycle; both
the same font SRAM                             complete, the transform never sees a stale word
Host read of a register that the core          the value of the cycle in which the bridge
updates in the same cycle                      performs the read; the order is free
Write of a STATUS bit in the cycle in which    the bit stays set (setting wins)
the core sets it
Host read of the fill bank at the swap         returns the word of the bank that was the fill
                                               bank when the request reached list_fetch
=============================================  ======================================================

Resets
------

rst_core_n and rst_cfg_n are asynchronous inputs, each passed through a
two-flop synchronizer in its own domain and used as a synchronous reset.
Each reset must be held low for at least 16 clk_cfg cycles (320 ns in
function, 640 ns in shift mode). That covers both synchronizers and the
other domain's view of the reset (two more flops). Every clock gate of the
domain is open during its reset and every control flop resets
synchronously, so one cycle of internal reset clears every pipeline.

A reset of one domain alone:

- rst_core_n: every clk_core register returns to its reset value (list
  stopped, dac_valid low, banks A active, live and staging sets at the
  identity with zero gain and the intensity limit at 0xFFF, commit_pending,
  list_valid, BLANK and the sticky bits clear, core_reset set). The font and list SRAMs keep their contents. The
  port sees the reset through a synchronizer and accepts no request while
  it lasts.
- rst_cfg_n: the port's handshake state and reg_ack return to idle. The
  bridge sees the reset through a synchronizer and starts no access while
  it lasts. The core goes on drawing, and BLANK keeps its value.

A transfer caught by a reset completes once or not at all:

================================  ===================================  =======================================
Phase when the reset arrives      rst_core_n alone                     rst_cfg_n alone
================================  ===================================  =======================================
request taken, level not yet      not performed; the port ends the     not performed if the bridge had not
seen by the bridge                transfer with reg_ack and reg_rdata  seen the level; otherwise performed
                                  zero once the core reset is seen     once. No reg_ack.
access started by the bridge,     performed once or not at all; the    performed once; the bridge raises its
not finished (font wait)          port ends the transfer as above      acknowledge at once and the port, out
                                                                       of reset, waits for it to fall
access performed, acknowledge     performed once; the port ends the    performed once. No reg_ack.
level not yet seen by the port    transfer with reg_ack, reg_rdata
                                  zero
acknowledge seen, reg_ack given   completed normally                   completed (the host is in reset)
================================  ===================================  =======================================

The request fields and read data sit in holding registers with no reset,
whose clock gates are not forced open by reset, so a reset of either domain
never changes them under a transfer. After its own reset the port takes a
request only once it has seen the acknowledge level low for two cycles and
the core domain out of reset. A request raised while the core domain is in
reset is held and served after the reset. After its own reset the bridge
waits for the request level to fall before it takes a new one, so a
transfer caught by the reset is never performed twice. The first request
after either reset ends is served normally.
