// Output register to the deflection DAC formatter, with rounding and saturation.
module dac_output (
  input  logic               clk,
  input  logic               rst,

  // STEPS
  input  logic               step_valid,
  input  logic signed [47:0] step_x,
  input  logic signed [47:0] step_y,
  input  logic [11:0]        step_intensity,
  input  logic               blank,

  // DAC PORTS
  output logic signed [15:0] dac_x,
  output logic signed [15:0] dac_y,
  output logic [11:0]        dac_intensity,
  output logic               dac_valid
);

  // (P + 2^23) >> 24, saturated to 16 bits
  function automatic logic signed [15:0] deflection(logic signed [47:0] position);
    logic signed [24:0] rounded;
    rounded = 25'(position >>> 24) + 25'(position[23]);
    if (rounded > 25'sd32767)
      return 16'sh7fff;
    if (rounded < -25'sd32768)
      return 16'sh8000;
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst || !step_valid) begin
      dac_x <= '0;
      dac_y <= '0;
    end else begin
      dac_x <= deflection(step_x);
      dac_y <= deflection(step_y);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !step_valid || blank)
      dac_intensity <= '0;
    else
      dac_intensity <= step_intensity;
  end

  always_ff @(posedge clk) begin
    if (rst)
      dac_valid <= 1'b0;
    else
      dac_valid <= step_valid;
  end

endmodule
