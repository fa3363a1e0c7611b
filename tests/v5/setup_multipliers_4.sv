// Second top that builds the testbench's design with four setup multipliers.
module setup_multipliers_4;
  defparam tb_stroke_gen.dut.SETUP_MULTIPLIERS = 4;
endmodule
