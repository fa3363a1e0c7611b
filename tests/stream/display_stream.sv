// Second top that writes the display stream, frame starts and core resets to a file.
module display_stream;

  // RECORDS
  // run test=T seed=S setup_multipliers=N   first line
  // R c                                      rst_core_n falls
  // F c                                      frame start, outside a core reset
  // L c                                      dac_valid rises
  // V c x y i                                every cycle with dac_valid high
  // E c                                      dac_valid falls
  // D c                                      end of the run
  // c counts clk_core cycles from the start of the run.

  string file_name = "";
  string test_name = "";
  string seed_text = "-";
  int    file = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%s", seed_text));
    if (!$value$plusargs("stream_file=%s", file_name)) begin
      $display("STREAM FAIL: no +stream_file given");
    end else begin
      file = $fopen(file_name, "w");
      if (file == 0)
        $display("STREAM FAIL: %s cannot be written", file_name);
      else
        $fdisplay(file, "run test=%s seed=%s setup_multipliers=%0d", test_name, seed_text,
                  tb_stroke_gen.dut.SETUP_MULTIPLIERS);
    end
  end

  // SAMPLING
  // The ports are sampled on the falling edge of clk_core, where the outputs
  // behind their gated clock have settled and the bench's inputs are stable.
  // A core reset shorter than half a cycle is caught by its edge.
  longint cycle = 0;
  longint lists = 0;
  longint steps = 0;
  bit     reset_before = 1'b0;
  bit     reset_fell = 1'b0;
  bit     sync_before = 1'b0;
  bit     valid_before = 1'b0;

  always @(negedge tb_stroke_gen.dut.rst_core_n)
    reset_fell = 1'b1;

  always @(negedge tb_stroke_gen.dut.clk_core) begin
    bit in_reset;
    bit sync;
    bit valid;

    if (file != 0) begin
      cycle++;

      in_reset = tb_stroke_gen.dut.rst_core_n !== 1'b1;
      if (!reset_before && (in_reset || reset_fell))
        $fdisplay(file, "R %0d", cycle);
      reset_fell = 1'b0;
      reset_before = in_reset;

      sync = tb_stroke_gen.dut.frame_sync === 1'b1;
      if (sync && !sync_before && !in_reset)
        $fdisplay(file, "F %0d", cycle);
      sync_before = sync;

      valid = tb_stroke_gen.dut.dac_valid === 1'b1;
      if (valid && !valid_before) begin
        $fdisplay(file, "L %0d", cycle);
        lists++;
      end
      if (valid) begin
        $fdisplay(file, "V %0d %0d %0d %0d", cycle, $signed(tb_stroke_gen.dut.dac_x),
                  $signed(tb_stroke_gen.dut.dac_y), tb_stroke_gen.dut.dac_intensity);
        steps++;
      end
      if (!valid && valid_before)
        $fdisplay(file, "E %0d", cycle);
      valid_before = valid;
    end
  end

  // END OF THE RUN
  final begin
    if (file != 0) begin
      $fdisplay(file, "D %0d", cycle);
      $fclose(file);
      $display("STREAM written to %s: %0d cycles, %0d lists, %0d valid cycles", file_name, cycle, lists,
               steps);
    end
  end

endmodule
