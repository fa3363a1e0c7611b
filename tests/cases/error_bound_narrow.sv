// Second top that narrows the bench's error bound below the error that the random runs measure.
module error_bound_narrow;
  defparam tb_stroke_gen.ERROR_BOUND = 0.01;
endmodule
