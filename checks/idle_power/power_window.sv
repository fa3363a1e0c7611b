// Runs the testbench and dumps the activity of its design in one window of time.
`timescale 1ns / 1ps

module power_window;

  `BENCH_TOP bench ();

  real   from_ns;
  real   to_ns;
  string vcd_file;

  // The dump reaches the pins of every cell (depth 2 below the design),
  // which is where the power tool annotates activity.
  logic dumping = 1'b0;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns)
        && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_vcd=%s", vcd_file)) begin
      #(from_ns * 1ns);
      $dumpfile(vcd_file);
      $dumpvars(2, bench.dut);
      dumping = 1'b1;
      #((to_ns - from_ns) * 1ns);
      $finish;
    end
  end

  // The testbench may end the run in the last step of the window itself.
  final begin
    if (dumping) begin
      $dumpflush;
      if ($realtime >= to_ns - 0.001) begin
        $display("WINDOW %0.3f %0.3f ns dumped", from_ns, to_ns);
      end else begin
        $display("WINDOW cut short at %0.3f ns", $realtime);
      end
    end
  end

endmodule
