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
                                                       since the port took
                                                       the last request
The bridge presents a region 0 or region 3 access,     4th clk_core edge
and a register written takes its value (the write
edge)
The bridge captures read data and raises the           1st clk_core edge
acknowledge level
reg_ack rises and the request level falls              3rd clk_cfg edge
The bridge drops the acknowledge level                 3rd clk_core edge
The port is ready for the next request                 4th clk_cfg edge
=====================================================  =========================

A fill bank write is captured at the 2nd clk_core edge after the write edge
(the 1st when refused) and a read at the 4th, in every release; a font
access waits for a free cycle of its SRAM. At 115 MHz and 50 MHz a host
that raises each request in the cycle after it dropped the last sees
reg_ack every 8 to 10 clk_cfg cycles, and at 150 MHz (release 3.0) every 8 or 9, since the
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
                            or two cycles after a frame start; set at edge
                            F + 2 of that frame start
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
dac_valid in outputs registered up to edge F + 7 of the aborting frame
start (specification, Frames and commits). This design drives
dac_intensity to zero in every output registered at F + 3 or later, and the
earliest take after the abort acts at F + 4, so in this design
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
Commit whose write edge is F + 1 or later      taken at the next frame start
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
synchronously, but for the port's request_released, which reg_req sampled
low sets and a take clears, so one cycle of internal reset clears every
pipeline.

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
the core domain out of reset. It takes a waiting request at the 4th clk_cfg
edge after rst_cfg_n rises, and at the 3rd clk_cfg edge after the 2nd
clk_core edge after rst_core_n rises. After power-up or scan shift the
port takes a request only once it has sampled reg_req low at a clk_cfg
edge from the 3rd after rst_cfg_n falls; a host held in reset with the
block meets this. A request that the port took at or before the 2nd
clk_cfg edge after rst_cfg_n fell, and that the host holds through the
reset, is not taken again and gets no reg_ack, so the host drops reg_req
before it raises the next one. A request raised while the core domain is in
reset is held and served after the reset. After its own reset the bridge
waits for the request level to fall before it takes a new one, so a
transfer caught by the reset is never performed twice. The first request
after either reset ends is served normally.

Release 4.0: 1024-entry lists
-----------------------------

Release 4.0 has the ports, clocks, port timing and handshake of release
2.0, and the port table above holds for it unchanged. Its outline is larger
(floorplan notes, Release 4.0), with every pin on its 2.0 edge in 2.0's
order. The register map changes in three places, all of them for the list
bank of 1024 entries:

- Region 3, reserved in 2.0, becomes the upper half of the fill bank.
- PARAMS reports the list depth in bits 19:16.
- list_error and write_refused cover the new entries.

Every other register, bit, reset value and rule of this document holds for
4.0.

Register map of 4.0
~~~~~~~~~~~~~~~~~~~

=========  ===============  ==============================================
Region     Addresses        Contents
=========  ===============  ==============================================
0          0x000 - 0x3FF    registers, as in 2.0
1          0x400 - 0x7FF    font memory, word w = reg_addr[9:0]
2          0x800 - 0xBFF    fill bank entries 0 to 511
3          0xC00 - 0xFFF    fill bank entries 512 to 1023
=========  ===============  ==============================================

Over regions 2 and 3 the fill bank is decoded as one: entry reg_addr[10:1],
the high word if reg_addr[0] = 1. Entry e (0 to 1023) therefore has its low
word at 0x800 + 2e and its high word at 0x801 + 2e. reg_addr[10] is 0
throughout region 2, so every address of 2.0 keeps its meaning.

=======  ===============  ====  =====  ============================================
Address  Name             Bits  Reset  Access
=======  ===============  ====  =====  ============================================
0x004    PARAMS           see   const  R: bits 2:0 SETUP_MULTIPLIERS, 15:8 the
                                       setup interval I, 19:16 log2(LIST_DEPTH)
                                       minus 9 (1 in 4.0, 0 in every earlier
                                       release)
=======  ===============  ====  =====  ============================================

===  ==============  =====  ==================================================
Bit  Name            Reset  Meaning in 4.0
===  ==============  =====  ==================================================
10   list_error      0      sticky: a list ended at an illegal entry, an
                            illegal CHAR or ARC, or after entry 1023
11   write_refused   0      sticky: a write to the fill bank (region 2 or 3)
                            or the staging set was dropped while a commit
                            was pending
===  ==============  =====  ==================================================

A host tells 4.0 from earlier releases by PARAMS bits 19:16. A read of
region 3 is no test, since a list word may be zero.

Every 4.0 list must end with END (specification, Release 4.0). A 2.0 host
that fills 512 entries without END would have 4.0 draw on into stale
entries 512 to 1023.

Fill bank timing
~~~~~~~~~~~~~~~~

A region 3 access takes the fill bank's timing, the same as a region 2
access, and no longer the one-cycle completion of a reserved region. The
table counts clk_core edges from the 4th clk_core edge of the handshake
table (the edge at which the bridge presents the access) to the edge at
which the bridge captures read data and raises the acknowledge level:

===============================================  ==============
Access                                           Edge
===============================================  ==============
Register, or unlisted address in region 0        1st
Fill bank write (region 2 or 3)                  2nd
Fill bank read (region 2 or 3)                   4th
Fill bank write refused, a commit pending        1st
===============================================  ==============

A fill bank write therefore takes at most one clk_cfg cycle more than a
register write, and a read one or two more. Font accesses are timed as in
2.0.

Commit and the fill bank in 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While commit_pending is set, writes to regions 2 and 3 alike are dropped,
acknowledged and flagged in write_refused, together with writes to the
staging set. Reads of both regions are always served and return the fill
bank's word.

=============================================  ======================================================
Case in 4.0                                    Outcome
=============================================  ======================================================
Write to region 3 while a commit is pending    dropped, acknowledged, write_refused set
Region 3 write in the cycle of the swap        cannot meet it, since a swap needs a pending commit
                                               and fill bank writes are then dropped
Region 3 read at the swap                      returns the word of the bank that was the fill bank
                                               when the request reached list_fetch
Fill bank access while the active list is      no collision: the fetcher reads only the active bank
drawn, any entry                               and the host reaches only the fill bank
List without END through entry 1023            the list ends after entry 1023, which is executed,
                                               and list_error is set
=============================================  ======================================================

Resets in 4.0
~~~~~~~~~~~~~

The resets of 4.0 are those of 2.0 (Resets above). The table restates each
reset rule of the requirements for the addresses that 4.0 adds.

==========================================  ====================================================
Rule                                        How it holds for the fill bank of 4.0
==========================================  ====================================================
A reset of one domain alone                 rst_core_n stops the list, returns the fetch address
                                            to entry 0, makes bank A active (bank B is then the
                                            fill bank) and clears commit_pending and list_valid.
                                            The four list SRAMs keep all 1024 entries of both
                                            banks. rst_cfg_n leaves the core drawing and the
                                            banks as they are.
No transfer while the logic behind the      a region 3 request raised while the core domain is
port is in reset                            in reset is held by the port and served after it,
                                            as every other request
A transfer caught by a reset                a region 3 transfer follows the phase table above,
                                            as a region 2 transfer does. A fill bank access in
                                            flight (at most four clk_core cycles from its
                                            presentation) is the row "access started by the
                                            bridge, not finished"
Minimum reset length                        16 clk_cfg cycles, as in 2.0. Every control flop of
                                            the fill bank path (the host request and busy
                                            flags of config_regs, the read pending flags of
                                            list_fetch, the request flag of each list SRAM
                                            wrapper) resets synchronously with its
                                            clock gate open, so one cycle of internal reset
                                            clears it
Access in the first cycle after a reset     a region 2 or 3 access is served normally, with the
                                            fill bank timing above
==========================================  ====================================================

After a core reset the host must clear core_reset, reload the fill bank
with a list that ends with END, reload the staging set and commit, as in
2.0.
