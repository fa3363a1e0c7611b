// Second top that builds the bench's design with two setup multipliers.
module setup_multipliers_2;
  defparam tb_stroke_gen.dut.SETUP_MULTIPLIERS = 2;
endmodule
