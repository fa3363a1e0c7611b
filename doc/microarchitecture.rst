Stroke generator microarchitecture
==================================

These notes fix the units, their ports and handshakes, so that the units
can be built and tested apart. Function and formats are in the
stroke generator specification, and the ports of the block in the stroke
generator interface.

Conventions
-----------

- Every clk_core unit takes ``clk`` (its gated clock) and ``rst`` (the
  synchronous reset of its domain, active high). reg_port takes clk_cfg and
  its own reset. Units with clock gates inside take ``scan_en`` for the
  gates' test enable.
- A stream between units is a valid/ready pair: a word moves in a cycle in
  which both are high. valid never waits for ready, and the data is stable
  while valid is high and ready low.
- ``abort`` is a one-cycle pulse from frame_ctrl that empties every queue
  and pipeline of the drawing path; ``list_start`` is a one-cycle pulse that
  starts a list. They never come in the same cycle.
- Signed fields are declared ``logic signed``. Coefficient and gain sets are
  packed arrays: ``logic [9:0][23:0] coef_x`` (index k as in the register
  map), ``logic [15:0][11:0] gain``.

Clock gates
-----------

The top instantiates one ``clock_gate`` per unit on clk_core:

============  ================================  =====================================
Gate          Clocks                            Enable
============  ================================  =====================================
u_cg_fetch    list_fetch, list SRAMs            run, or a host access to the list
u_cg_xform    transform, font SRAMs             run, or a host access to the font
u_cg_setup    chord_setup, intensity            run
u_cg_step     step_engine, dac_output           run
============  ================================  =====================================

``run`` comes from frame_ctrl: it rises with list_start and falls 4 cycles
after the engine reports the list done (or after an abort), so dac_valid is
low and registered before the gate closes. Every unit gate is also open
while rst is high. scan_en drives the test enable of every gate.

Inside units, rarely loaded banks have their own gate: staging coefficient
and gain banks and the live set (config_regs), the shadow set
(step_engine), and the holding registers (reg_port, reg_bridge). The
holding register gates are not opened by reset.

Units
-----

synchronizer
  ``#(WIDTH = 1)``; ``clk``, ``rst``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``.
  Two flops; rst clears both. The reset synchronizers tie rst to 0 and take
  the inverted reset pin as d.

clock_gate
  ``clk``, ``enable``, ``test_enable``, ``gclk``, around sg13g2_slgcp_1.

sram_512x32
  ``clk``, ``scan_en``, ``request``, ``write``, ``address[8:0]``,
  ``write_data[31:0]``, ``read_data[31:0]``. Registers request, write,
  address and data beside the SRAM; A_MEN = registered request and not
  scan_en, A_REN = not write, A_WEN = write, A_BM all ones, A_DLY 1, BIST
  inputs 0. A read presented in cycle t appears on read_data in cycle t + 3
  and holds until the next read.

reg_port (clk_cfg)
  Block ports reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata.
  To the core: ``request_level``, ``hold_write``, ``hold_address[11:0]``,
  ``hold_wdata[31:0]``. From the core (asynchronous, synchronized inside):
  ``ack_level``, ``core_reset_level``. From the core as qualified data:
  ``read_hold[31:0]`` (sampled only once ack_level is seen high).

reg_bridge (clk_core)
  From the port: ``request_level`` and ``cfg_reset_level`` (synchronized
  inside) and the hold fields (qualified by the synchronized request).
  To the port: ``ack_level``, ``read_hold[31:0]``. Access interface to
  config_regs: ``access_valid`` (one-cycle pulse), ``access_write``,
  ``access_address[11:0]``, ``access_wdata[31:0]``, and back
  ``access_done`` (one-cycle pulse, any later cycle) with
  ``access_rdata[31:0]``.

config_regs
  The access target. Decodes region 0 and 3 itself; forwards region 1 to
  transform and region 2 to list_fetch by a host port (below) and returns
  their done and read data. Holds CONTROL, STATUS, the staging and live
  sets. Outputs ``live_coef_x``, ``live_coef_y``, ``live_gain``,
  ``live_step_shift[2:0]``, ``live_dwell[7:0]``, from release 1.1
  ``live_intensity_limit[11:0]``, ``active_bank``,
  ``commit_pending``, ``list_valid``. Inputs from frame_ctrl: ``take``
  (one-cycle: swap banks, copy staging to live, clear commit_pending, set
  list_valid), ``busy``, and event pulses ``set_overrun``,
  ``set_list_error``, ``set_underrun``.

host port (config_regs to list_fetch or transform)
  ``host_request`` (one-cycle pulse), ``host_write``,
  ``host_address[9:0]``, ``host_wdata[31:0]``; back ``host_done``
  (one-cycle pulse) with ``host_rdata[31:0]``. config_regs drives
  ``list_host_busy`` and ``font_host_busy`` from the request to done; they
  open the unit's gate, since a gated unit cannot open its own.

frame_ctrl
  ``frame_sync`` (registered here), ``commit_pending``, ``list_valid``,
  ``list_done`` (from step_engine). Outputs ``take``, ``list_start``,
  ``abort``, ``busy``, ``run``, ``set_overrun``.

list_fetch
  ``list_start``, ``abort``, ``active_bank``, ``stop`` (from transform:
  the list has ended, fetch no more). Holds the four list SRAMs
  (u_list0 to u_list3). Entry stream out: ``entry_valid``,
  ``entry_ready``, ``entry_data[63:0]``, ``entry_last`` (entry 511).
  Reads one entry a cycle while the queue has room. Host port to the fill
  bank.

transform
  ``list_start``, ``abort``; entry stream in; font host port; holds the two
  font SRAMs (u_font0, u_font1). Segment stream out: ``segment_valid``,
  ``segment_ready``, ``segment_x0``, ``segment_y0``, ``segment_x1``,
  ``segment_y1`` (signed 16), ``segment_intensity[11:0]``,
  ``segment_blank[15:0]``, ``segment_end`` (the end-of-list marker; other
  fields are then don't care). Outputs ``stop`` and ``set_list_error``.
  Drops zero-length segments and counts blank cycles as the specification
  says. One entry a cycle for entries that give no segment; one stroke word
  a cycle within a glyph.

chord_setup
  ``#(SETUP_MULTIPLIERS)``; ``abort``; segment stream in; ``live_coef_x``,
  ``live_coef_y``, ``live_step_shift``. Chord stream out: ``chord_valid``,
  ``chord_ready``, ``chord_p0_x``, ``chord_d1_x``, ``chord_d2_x``,
  ``chord_d3_x`` and the same for y (signed 48), ``chord_steps[8:0]`` (n,
  1 to 256), ``chord_blank[15:0]``, ``chord_intensity[11:0]`` (the segment
  intensity), ``chord_end``. Initiation interval I cycles per chord, with
  the divider of the next segment and the difference stage of the previous
  chord overlapped.

intensity
  Beside the chord stream, with no register stage of its own for the chord:
  it forms ``chord_lit[11:0]`` and ``chord_dwell[11:0]`` (di) from the
  chord's D1, ``live_gain``, ``live_step_shift`` and ``live_dwell`` in
  registers of its own, and chord_setup offers the chord only once they
  are ready (4 cycles after D1 is final). In release 1.0 ``chord_lit`` is
  ci. In release 1.1 ci is ``chord_lit_limited``, the smaller of
  ``chord_lit`` and ``live_intensity_limit``, taken behind the register,
  and both the step engine and the dwell product read it.

step_engine
  ``#(SETUP_MULTIPLIERS)``; ``abort``; chord stream in (with ci and di)
  into the shadow set. Outputs ``step_valid``, ``step_x[47:0]``,
  ``step_y[47:0]``, ``step_intensity[11:0]``, all registered together;
  ``list_done`` (one-cycle pulse after the last cycle of the list, or after
  the end marker arrives with no chord), ``set_underrun``.

dac_output
  Step signals in; block ports dac_x, dac_y, dac_intensity, dac_valid out,
  one register stage, with rounding and saturation ahead of it.

stroke_gen
  The top: ports, reset synchronizers, the unit gates and the units. No
  logic beyond gate enables and ties; scan_out is tied low until the flow
  stitches the chains.

Release 2.0
-----------

Release 2.0 is a new base with the function, ports, register map and port
timing of release 1.3. Its sources are rtl2/, with the intensity limit and
host blanking written in as plain logic. Two things change inside: the limit
compare gets a stage of its own, and the banks that were clocked in every
cycle of a list but load rarely get gates of their own below the unit gates.

Limited dwell
~~~~~~~~~~~~~

In release 1.3 the dwell term was formed from ``chord_lit_limited``, so the
12-bit limit compare stood in series with the dwell multiplier on the worst
setup path. The chord is offered four cycles after D1 is final and no cycle
can be added, so the limit is applied by a choice instead:

- ``limit_dwell`` holds (``live_intensity_limit`` × ``live_dwell``) >> 8 in
  a register of its own.
- ``chord_dwell`` takes ``limit_dwell`` when ``chord_lit`` is over the
  limit, and (``chord_lit`` × ``live_dwell``) >> 8 otherwise. The compare
  runs beside the multiplier and only a mux follows both.

This is exact, because min(a, l) × d >> 8 equals l × d >> 8 when a > l and
a × d >> 8 otherwise. ``chord_lit_limited`` still goes to the step engine
as before. The live set changes only at a take, between lists, and
``limit_dwell`` is formed again for every chord, which an assertion checks
whenever a chord other than the end marker is offered.

Bank clock gates
~~~~~~~~~~~~~~~~

Every gate below stands under its unit gate. An enable is a register or a
few gates on registers, because a gate sees its enable about 1 ns earlier
than its flops see their data. Where the exact load condition is a long
cone, the gate opens on a short condition of registers that covers every
load, and the data path keeps the exact condition (marked superset). Gates of banks with a synchronous reset
are also open during rst. Flop counts are those of synthesis at
``SETUP_MULTIPLIERS`` = 1, where the multiplier gate stands once.

=============  =====================  ========================================  ======  ====================================
Unit           Gate                   Registers                                 Flops   Enable
=============  =====================  ========================================  ======  ====================================
chord_setup    u_pipeline_gate        multiplier registers, addend code, tag1   1,535   issue_active, tag1_valid or
                                      to tag3 step and index, delay line                tag2_valid
intensity      u_lit_gate             magnitude_x/y, gain_index, chord_lit,     136     chord_forming (difference phases 2
                                      limit_dwell, chord_dwell                          to 5)
list_fetch     g_queue[k].u_cg_place  queue_data and queue_last of place k      4 x 53  push and write_pointer = k
SRAM wrappers  u_cg_request           request_q, write_q, address_q,            6 x 43  request_possible or request_q
                                      write_data_q
transform      u_cg_decode            item1, arc angles, directory_wait,        120     item_load (superset of issue), the
                                      stroke_address, stroke_remaining,                 directory state, or rst
                                      arc_advance
transform      u_cg_item2             item2, arc table values                   138     item1_valid
transform      u_cg_item3             item3, arc products                       122     item2_valid
transform      u_cg_operand           item4 kind, lit and first, delta, arc     75      item3_valid
                                      start
transform      u_cg_matrix            font matrix                               48      rst, list_start or a valid matrix
                                                                                        item
transform      u_cg_final             point, intensity, blank count, base       96      rst, list_start or item4_valid
                                                                                        (superset)
transform      g_queue[k].u_cg_place  segment queue place k                     6 x 61  item4_valid and write_pointer = k
                                                                                        (superset of push)
transform      u_cg_start             segment_x0, segment_y0                    32      rst, list_start or pop
step_engine    u_current_gate         current_lit, current_dwell                24      ahead_first
step_engine    u_blank_count_gate     ahead_blank_seen                          16      rst, abort, a blank cycle, or the
                                                                                        last slot cycle of a chord
=============  =====================  ========================================  ======  ====================================

``item_load`` is true in the entry state with an entry whose opcode is
ATTR, MATRIX, CHAR or ARC, or with a credit, and in the stroke, arc and
tail states with a credit. It avoids the sweep and error decode that
``issue`` waits for.

An SRAM request can come late in the cycle, since a fetch into a full
entry queue waits for the transform to take an entry. Each wrapper
therefore takes ``request_possible`` beside ``request``, which is high in
every cycle with a request:

- List SRAMs of the active bank: ``fetching``, and either room in the
  queue without a pop or an entry that the transform may take
  (``entry_take_possible``, which is ``item_load`` or the last directory
  wait cycle).
- List SRAMs of the fill bank: the host request to that SRAM.
- Font SRAMs: ``item_load`` or a host access waiting for its SRAM.

Assertions in list_fetch and transform check that every request, issue and
entry take falls in a cycle that its enable covers.

With these gates 184 flops are still clocked in every cycle of a list (unit
control, step_intensity and the output register), against 3,350 in release
1.3, and 6,885 of 6,932 flops are behind a gate.

We note three consequences of the gates:

- The multiplier pipeline runs without a break from a chord's first issue
  until its last result is in ``result``, so every fixed-depth read of the
  delay line sees exactly what a free-running clock would give. Between
  chords the delay line keeps values of the last chord. An assertion in
  chord_setup records for each place whether it holds a valid result and
  the parity of the chord that made it, and checks that every read takes a
  result of the chord being issued.
- A register that no longer loads in every cycle holds its last value, or
  its reset-free start value, where release 1.3 held a value of the current
  cycle. Each such value is read only behind a valid flag (item, queue
  place, chord), so the ports are unchanged.
- The SRAM request registers load when a request is possible and in the
  cycle after a request, so ``request_q`` falls again. Between requests
  the macro sees held address and data with A_MEN low.

On the layout the worst enable of the new gates, that of the list SRAM
request gates, reaches its gate with +1.41 ns of slack at the slow corner
(run 020): its cone runs from list_fetch's read pointer through the entry
decode of transform back to the wrappers, so it is more than a few gates.
In synthesis (ideal clocks, before repair) the same enable had 4.59 ns of
slack (the list SRAM request gates,
against 4.38 ns for the sequence gate of chord_setup, which is unchanged),
and 1.57 ns when the list SRAM gates took the request itself. The worst
path into ``chord_dwell`` went from -1.41 ns through the limit compare to
-0.48 ns through the dwell multiplier.

Release 3.0: 150 MHz
--------------------

Release 3.0 runs clk_core at 6.667 ns with the function, ports and
register map of 2.0: the chord switch stays a one-cycle loop with no gap
step, the setup interval stays ``(80 + SETUP_MULTIPLIERS - 1) /
SETUP_MULTIPLIERS`` cycles, and the outputs stay bit-exact and aligned.
The stream of steps is that of 2.0 cycle for cycle once it has started;
a segment's first chord comes 10 cycles later than in 2.0 (the
specification, Latency). Its sources are the modules of rtl3/,
which replace their namesakes of rtl2/, and the rest of rtl2/. The timing
plan in the floorplan notes (Release 3.0: 150 MHz) gives the path classes
that placement cannot close, and each change below answers one of them.

Setup multiplier
~~~~~~~~~~~~~~~~

The multiplier keeps its three stages and its latency, so the issue order,
the delay line and every read position of chord_setup stay as they are.
Stage 2 held a 53 x 22 and a 53 x 20 product. It now holds four products
of the multiplicand with slices of the point: bits 10:0, 20:11 and 30:21
unsigned, and bits 40:31 signed. Stage 3 forms the low product (the first
two slices) and the high product (the other two) and adds them to the
addend as before. The low product is complete before its bits below 21 are
dropped, so the result is exactly that of 2.0. Stage 2 grows from 124 to
253 flops.

Divider
~~~~~~~

chord_setup sets the divider's ``BITS_PER_CYCLE`` to 2, so a division takes
16 cycles. The signed increments are then registered (``increment_x``,
``increment_y``, behind a gate of their own), so the origin and point adds
start from a register, and ``increment_ready`` lets the segment launch. The
last launch of a segment starts the interval count, the next segment is
taken one cycle later, its division runs for 16 cycles and its increments
load in the next, so its first launch can come 19 cycles after the last
one. That is within the shortest setup interval, 20 cycles at
SETUP_MULTIPLIERS = 4, so the interval is unchanged.

Intensity in five cycles
~~~~~~~~~~~~~~~~~~~~~~~~

The step length and the gain lookup get a register each:

=====  ==========================================  ===============================
Cycle  Register                                    From
=====  ==========================================  ===============================
1      magnitude_x, magnitude_y                    D1, final
2      length_high (bits 48:21 of the length)      the larger magnitude plus half
                                                   the smaller
3      gain                                        live_gain at the saturated
                                                   index length_high >> step_shift
4      chord_lit                                   the segment intensity times
                                                   the gain
5      chord_dwell, limit_dwell                    chord_lit and the live set
=====  ==========================================  ===============================

chord_setup therefore offers a chord in difference phase 7 instead of 6,
and ``chord_forming`` covers phases 2 to 6. A chord reaches the step engine
one cycle later than in 2.0. The launch of the next chord does not wait
for it, because up to two chords are between launch and the chord stream,
so the interval is unchanged. The assertion that no value is written while
a chord waits checks this in every run of the testbench.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper takes ``clk_free``, the core clock ahead of the unit
gates, and clocks the macro through a gate of its own, ``u_cg_macro``,
with ``request_q`` as enable and scan_en as test enable. The macro sees a
clock edge only in an access cycle. A_MEN is still ``request_q`` and not
scan_en, so the macro behaves as in 2.0, and in shift mode it is clocked
with A_MEN low. The layout gives this gate an early clock branch, so that
the access fits the cycle.

Since the gate runs on clk_core, an access must fall in a cycle in which
the unit's gate is open too: the request register then clears behind it,
and the macro never takes a held request twice. The unit gates of
list_fetch and transform are open from a host request to its done and
while the list runs, so this holds by design. Two assertions in stroke_gen
check it for the list SRAMs and the font SRAMs.

Release 4.0: 1024-entry lists
-----------------------------

Release 4.0 holds lists of 1024 entries with the units, pipeline, clock
gates and function of release 2.0. Its sources are the modules of rtl4/
that the list depth reaches and the rest of rtl2/, as 3.0 did with rtl3/.
``LIST_DEPTH`` (1024) is a parameter of the top, which passes it to
config_regs, list_fetch and the list SRAM wrapper, so no module keeps a
depth of its own. The region decode, the refusal and the host address lie
in config_regs, so config_regs takes the parameter first (design review,
Release 4.0: long lists, T1).

==============  ============================================  ==========================================
Module          Change                                        Reason
==============  ============================================  ==========================================
stroke_gen      ``LIST_DEPTH``; an 11-bit host address to     the list host port widens, the font keeps
                list_fetch, its bits 9:0 to transform         1024 words
config_regs     fill bank decode over regions 2 and 3,        entries 512 to 1023 are reached through
                refusal on both, region 3 completion through  region 3, and PARAMS tells the host the
                the list host port, 11-bit host address,      depth
                PARAMS bits 19:16
list_fetch      fetch address of log2(LIST_DEPTH) bits, last  the bank holds 1024 entries
                entry LIST_DEPTH - 1, fill bank SRAM address
                host_address[10:1]
sram_1024x32    new wrapper of the 1024x32 macro with a       the list SRAMs are 1024x32
                10-bit address
==============  ============================================  ==========================================

reg_port and reg_bridge already carry the 12-bit reg_addr, and frame_ctrl,
transform, chord_setup, intensity, step_engine, dac_output, clock_gate,
synchronizer and sram_512x32 (the font SRAMs) do not count list entries.
They come unchanged from rtl2/.

config_regs
~~~~~~~~~~~

The fill bank decode is reg_addr[11] = 1 with the word offset reg_addr[10:0]
below 2 x ``LIST_DEPTH``, which at 1024 is all of regions 2 and 3. Region 3
therefore no longer decodes as reserved. A fill bank access, region 3
included, raises ``list_host_request`` and ``list_host_busy`` and completes
with ``list_host_done``, so it opens the fetch unit's gate and takes the
fill bank's timing.

A write to the fill bank while ``commit_pending`` is set is refused, sets
write_refused and completes on the register path in the next cycle,
without a request to list_fetch. This covers both regions with one term.

``host_address`` is ``access_address[$clog2(LIST_DEPTH):0]``, 11 bits. The
list host port takes all of them and transform bits 9:0, as before. PARAMS
returns ``$clog2(LIST_DEPTH) - 9`` in bits 19:16.

list_fetch
~~~~~~~~~~

``fetch_address`` has ``$clog2(LIST_DEPTH)`` bits, 10 in 4.0. Fetching
stops after entry ``LIST_DEPTH - 1``, and ``entry_last`` marks that entry,
so the transform ends a list there with list_error unless the entry is END.
The fill bank SRAMs take ``host_address[10:1]`` as their address and
``host_address[0]`` selects the word. The host path is that of 2.0: done
one cycle after a write request and three after a read request, with the
SRAM of a read remembered across a bank swap.

sram_1024x32
~~~~~~~~~~~~

The wrapper has the ports of ``sram_512x32`` with ``address[9:0]`` and a
``LIST_DEPTH`` parameter, and elaboration stops with an error for any depth
but 1024, since the macro is fixed. Its structure is that of the 2.0
wrapper. The request registers stand behind ``u_cg_request`` with the 2.0
enable, the capture register takes A_DOUT with nothing ahead of it behind
``u_cg_capture``, and A_CLK is the wrapper's clock, the fetch unit's gated
clock. The macro gate of 3.0 (``u_cg_macro``) is not taken, because the read
closes with the SRAM clocked with the registers (floorplan notes, Release
4.0).

Registers and gates
~~~~~~~~~~~~~~~~~~~

The depth adds five flops to the 6,932 of 2.0: one address bit in each of
the four list SRAM wrappers' request registers and one in
``fetch_address``. All five stand behind gates, so 6,890 of 6,937 flops are
gated. No clock gate is added or removed.

Release 5.0: area recovery
--------------------------

Release 5.0 has the function, ports, register map and pipeline of 2.0 in
less standard-cell area, with one clock gate more. Its sources are the modules of
rtl5/ that change and the rest of rtl2/. The cell map of 2.0 at one setup
multiplier with module borders kept (run 030) showed where the area is,
and each change below was measured on its unit alone before its RTL was
taken. Flop and area figures are those of synthesis at the slow corner.

================  ===============================================  ========================
Module            Change                                           Unit alone, um2
================  ===============================================  ========================
arc_offsets       one angle a cycle, two table lookups and two     see Arc path below
                  17 x 17 products in place of four
transform         an arc's start item, the held start offsets,     see Arc path below
                  a radius 0 arc charged as one null item
setup_multiplier  one 53 x 41 product, 53 bits registered after    97,078 to 95,136
                  it in place of 124
step_engine       no reset on the difference and shadow step and   71,128 to 68,247
                  blank registers
================  ===============================================  ========================

Every reset statement of the specification and the interface
specification stands. A register loses its reset only where, after a reset
or an abort, it is written before it is read: the step engine's eight
difference registers are loaded from the shadow set by the first chord
switch, before which dac_output shows zero, and the shadow step and blank
counts are read only while ``shadow_full`` is set, which keeps its reset.
The list fetch's queue bits 59:48, which no entry uses, were a candidate
too (2,902 um2 alone), but the flat synthesis of 2.0 already drops them, so
list_fetch stays as in 2.0.

Arc path
~~~~~~~~

arc_offsets takes ``angle[9:0]`` and gives ``cosine`` and ``sine``
(signed, 17 bits) three cycles later through the angle, table and product
stages of 2.0, clocked as before by the transform's decode, item2 and item3
gates. For every angle and radius the outputs equal 2.0's chord and start
outputs for that angle bit for bit, since the table and rounding are the
same.

An ARC entry with a nonzero radius and a legal, nonzero sweep is taken in
the cycles below. The chord angle is the start angle plus or minus the
chord's travel, and the travel is zero in the entry state, so the start
angle enters the arc offsets without a multiplexer of its own.

=====  ===============================================  =======================================
Cycle  Decode                                           Arc offsets and operand stage
=====  ===============================================  =======================================
d      start item (ITEM_NULL with ``first`` set, no     start angle into the angle stage
       blank) issued without a credit; arc_advance
       set to 8; the entry stays; DECODE_ARC next
d+1    first chord (``first`` set) with a credit,       first chord angle into the angle stage
       then one chord a cycle with a credit; the
       entry is taken with the last chord
d+3                                                     start item in item3: ``u_cg_arc_start``
                                                        loads arc_start_x and arc_start_y from
                                                        the products
d+4                                                     first chord in item3: delta is its
                                                        offset less the held start offset
=====  ===============================================  =======================================

The start item needs no place in the segment queue and adds no blank
cycle. An arc that waits for a place waits at its first chord in the arc
state, where ``item_load`` is the credit, so no gate is held open while it
waits (design review rows M7 and N3). The held start offsets need no reset,
because every arc's start item loads them before its first chord reads
them, and an abort or reset that cuts an arc leaves them to the next arc's
start item.

An arc of radius 0 drops every chord, so the transform charges it at once
as one null item whose payload carries ceil(|sweep| / 8) blank cycles,
without a start item. It takes one decode cycle where 2.0 took one a
chord, and the step stream is the same.

Each other arc takes one decode cycle more than in 2.0. Where the chords
draw steps, chord setup sets the pace and the cycle is hidden. Where every
chord of a run of arcs is dropped, the run costs one cycle an arc more
than the blank cycles it adds to the stream, and the step engine can run
dry (the specification, Release 5.0, Arc start).

Registers and gates
~~~~~~~~~~~~~~~~~~~

The flat synthesis of 5.0 holds 6,783 flops against 2.0's 6,932: 78 fewer
in the transform and 71 fewer in the setup multiplier. Every one of them
stands behind a gate as in 2.0. The held start offsets (34 flops) have a
gate of their own, ``u_cg_arc_start``, whose enable is a valid start item
in item3.

=========  ==============  =========  =========
Unit       Gate            2.0 flops  5.0 flops
=========  ==============  =========  =========
transform  u_cg_decode     120        110
transform  u_cg_item2      138        104
transform  u_cg_item3      122        88
transform  u_cg_operand    75         41
transform  u_cg_arc_start  none       34
=========  ==============  =========  =========
