// Second top that narrows the model self-test's error bound below the error that it measures.
module error_bound_narrow_model;
  defparam model_selftest.ERROR_BOUND = 0.01;
endmodule
