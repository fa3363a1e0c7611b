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
