// Second top that times the first chord of a segment taken by an empty chord setup.
module first_chord_latency;

  localparam int DAC_DELAY = 4;

  // EXPECTATION
  int base = -1;
  int multipliers = 0;
  int expected = -1;
  bit usable = 1'b0;

  initial begin
    void'($value$plusargs("latency_base=%d", base));
    void'($value$plusargs("latency_multipliers=%d", multipliers));
    if (base < 0 || multipliers < 1)
      $display("LATENCY FAIL: +latency_base and +latency_multipliers must both be given");
    else if (multipliers != tb_stroke_gen.dut.SETUP_MULTIPLIERS)
      $display("LATENCY FAIL: expected for %0d setup multipliers, the design has %0d",
               multipliers, tb_stroke_gen.dut.SETUP_MULTIPLIERS);
    else begin
      expected = base + 9 * ((8 + multipliers - 1) / multipliers);
      usable = 1'b1;
    end
  end

  // STATE OF THE PATH
  // A measurement starts only when nothing is in chord setup or after it, so
  // that no interval count, chord in flight or step can hold the new one back.
  wire setup_empty = tb_stroke_gen.dut.u_chord_setup.in_flight == 2'd0
                  && tb_stroke_gen.dut.u_chord_setup.difference_phase == 3'd0
                  && tb_stroke_gen.dut.u_chord_setup.interval_count == 7'd0
                  && !tb_stroke_gen.dut.u_chord_setup.divider_busy
                  && !tb_stroke_gen.dut.u_chord_setup.end_presented;
  wire output_idle = !tb_stroke_gen.dut.u_step_engine.shadow_full
                  && tb_stroke_gen.dut.u_step_engine.ahead_phase == 2'd0
                  && !tb_stroke_gen.dut.u_step_engine.step_valid
                  && !tb_stroke_gen.dut.dac_valid;

  // Chord setup runs on the clock gated by run, so a take counts only in a
  // cycle in which that clock runs.
  wire take = tb_stroke_gen.dut.run
           && tb_stroke_gen.dut.u_chord_setup.segment_take
           && !tb_stroke_gen.dut.u_chord_setup.segment_end;
  wire offer = tb_stroke_gen.dut.u_chord_setup.chord_valid
            && !tb_stroke_gen.dut.u_chord_setup.chord_end;
  wire stopped = tb_stroke_gen.dut.rst_core || tb_stroke_gen.dut.abort;

  // MEASUREMENT
  // The take is the clk_core edge that samples segment_take high, and the
  // chord is offered at the first later edge that samples chord_valid high.
  // Both counts are clk_core edges, the second up to the edge that first
  // samples dac_valid high.
  typedef enum {WAIT_TAKE, WAIT_CHORD, WAIT_DAC} state_t;

  state_t  state = WAIT_TAKE;
  longint  cycle = 0;
  longint  take_cycle;
  longint  chord_cycle;
  realtime take_time;
  int      checked = 0;
  int      wrong = 0;
  int      chord_low = 0;
  int      chord_high = 0;
  int      dac_low = 0;
  int      dac_high = 0;

  function automatic void record(int chord_latency, int dac_latency);
    if (checked == 0 || chord_latency < chord_low)
      chord_low = chord_latency;
    if (checked == 0 || chord_latency > chord_high)
      chord_high = chord_latency;
    if (checked == 0 || dac_latency < dac_low)
      dac_low = dac_latency;
    if (checked == 0 || dac_latency > dac_high)
      dac_high = dac_latency;
    checked++;
    if (chord_latency != expected || dac_latency != DAC_DELAY) begin
      wrong++;
      $display("LATENCY FAIL: segment taken at %0.3f ns offers its first chord %0d cycles later (expected %0d), dac_valid %0d cycles after that (expected %0d)",
               take_time, chord_latency, expected, dac_latency, DAC_DELAY);
    end
  endfunction

  always @(posedge tb_stroke_gen.dut.clk_core) begin
    cycle++;
    if (stopped || !usable)
      state <= WAIT_TAKE;
    else begin
      case (state)
        WAIT_TAKE:
          if (take && setup_empty && output_idle) begin
            take_cycle <= cycle;
            take_time <= $realtime;
            state <= WAIT_CHORD;
          end
        WAIT_CHORD:
          if (offer) begin
            chord_cycle <= cycle;
            state <= WAIT_DAC;
          end
        default:
          if (tb_stroke_gen.dut.dac_valid) begin
            record(int'(chord_cycle - take_cycle), int'(cycle - chord_cycle));
            state <= WAIT_TAKE;
          end
      endcase
    end
  end

  // SUMMARY
  function automatic string span(int low, int high);
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  final begin
    if (usable && checked == 0)
      $display("LATENCY FAIL: no segment was taken by an empty chord setup");
    else if (usable) begin
      $display("LATENCY checked %0d first chords: take to chord %s cycles (expected %0d), chord to dac_valid %s",
               checked, span(chord_low, chord_high), expected, span(dac_low, dac_high));
      if (wrong != 0)
        $display("LATENCY FAIL: %0d of %0d first chords off", wrong, checked);
      else
        $display("LATENCY PASS");
    end
  end

endmodule
