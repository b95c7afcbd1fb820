// ----------------------------------------------------------------------------
// symbol_interpolator.sv
// Sample scaling and cubic Farrow interpolation of one symbol
// ----------------------------------------------------------------------------

module symbol_interpolator (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  // four samples around the symbol: one before its left neighbor, the
  // neighbor and the two after it
  input  logic [3:0][15:0]  in_real,
  input  logic [3:0][15:0]  in_imag,
  input  logic [5:0]        fraction,
  input  logic [3:0]        shift,
  output logic              out_valid,
  output logic [8:0]        out_real,
  output logic [8:0]        out_imag,
  // the four input samples after scaling, one cycle after the input
  output logic [3:0][9:0]   out_scaled_real,
  output logic [3:0][9:0]   out_scaled_imag
);

  logic [4:0]               valid;
  logic signed [9:0]        scaled_real [4];
  logic signed [9:0]        scaled_imag [4];
  logic [5:0]               fraction_stage [4];

  // index 0 real, 1 imaginary
  logic signed [9:0]        current [2];
  logic signed [10:0]       c1 [2];
  logic signed [13:0]       c2 [2];
  logic signed [13:0]       c3 [2];
  logic signed [9:0]        current_t2 [2];
  logic signed [10:0]       c1_t2 [2];
  logic signed [14:0]       t2 [2];
  logic signed [9:0]        current_t1 [2];
  logic signed [14:0]       t1 [2];

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------

  function automatic logic signed [9:0] scale(input logic signed [15:0] sample, input logic [3:0] amount);
    logic signed [16:0] rounded;
    logic signed [16:0] shifted;
    rounded = 17'(sample) + ((amount == 4'd0) ? 17'sd0 : (17'sd1 <<< (amount - 4'd1)));
    shifted = rounded >>> amount;
    if (shifted > 17'sd511)
      return 10'sd511;
    else if (shifted < -17'sd512)
      return -10'sd512;
    else
      return shifted[9:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      scaled_real[k] <= scale(in_real[k], shift);
      scaled_imag[k] <= scale(in_imag[k], shift);
    end
    fraction_stage[0] <= fraction;
    for (int n = 1; n < 4; n++)
      fraction_stage[n] <= fraction_stage[n-1];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_scaled_real[k] = scaled_real[k];
      out_scaled_imag[k] = scaled_imag[k];
    end
  end

  // --------------------------------------------------------------------------
  // Farrow coefficients (Catmull-Rom, doubled)
  // --------------------------------------------------------------------------

  function automatic logic signed [13:0] second_order(input logic signed [9:0] earlier, input logic signed [9:0] at,
                                                      input logic signed [9:0] next, input logic signed [9:0] later);
    return (14'(earlier) <<< 1) - 14'(at) * 14'sd5 + (14'(next) <<< 2) - 14'(later);
  endfunction

  function automatic logic signed [13:0] third_order(input logic signed [9:0] earlier, input logic signed [9:0] at,
                                                     input logic signed [9:0] next, input logic signed [9:0] later);
    return -14'(earlier) + 14'(at) * 14'sd3 - 14'(next) * 14'sd3 + 14'(later);
  endfunction

  always_ff @(posedge clk) begin
    current[0] <= scaled_real[1];
    current[1] <= scaled_imag[1];
    c1[0]      <= 11'(scaled_real[2]) - 11'(scaled_real[0]);
    c1[1]      <= 11'(scaled_imag[2]) - 11'(scaled_imag[0]);
    c2[0]      <= second_order(scaled_real[0], scaled_real[1], scaled_real[2], scaled_real[3]);
    c2[1]      <= second_order(scaled_imag[0], scaled_imag[1], scaled_imag[2], scaled_imag[3]);
    c3[0]      <= third_order(scaled_real[0], scaled_real[1], scaled_real[2], scaled_real[3]);
    c3[1]      <= third_order(scaled_imag[0], scaled_imag[1], scaled_imag[2], scaled_imag[3]);
  end

  // --------------------------------------------------------------------------
  // Horner steps in the fraction
  // --------------------------------------------------------------------------

  function automatic logic signed [14:0] horner(input logic signed [14:0] high, input logic [5:0] step,
                                                input logic signed [14:0] low);
    logic signed [21:0] weighted;
    weighted = 22'(high) * $signed({16'd0, step});
    return low + 15'((weighted + 22'sd32) >>> 6);
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      current_t2[j] <= current[j];
      c1_t2[j]      <= c1[j];
      t2[j]         <= horner(15'(c3[j]), fraction_stage[1], 15'(c2[j]));
      current_t1[j] <= current_t2[j];
      t1[j]         <= horner(t2[j], fraction_stage[2], 15'(c1_t2[j]));
    end
  end

  // --------------------------------------------------------------------------
  // Symbol value
  // --------------------------------------------------------------------------

  function automatic logic [8:0] finish(input logic signed [14:0] slope, input logic [5:0] step,
                                        input logic signed [9:0] base);
    logic signed [21:0] weighted;
    logic signed [15:0] value;
    weighted = 22'(slope) * $signed({16'd0, step});
    value   = 16'(base) + 16'((weighted + 22'sd64) >>> 7);
    if (value > 16'sd255)
      return 9'h0FF;
    else if (value < -16'sd256)
      return 9'h100;
    else
      return value[8:0];
  endfunction

  always_ff @(posedge clk) begin
    out_real <= finish(t1[0], fraction_stage[3], current_t1[0]);
    out_imag <= finish(t1[1], fraction_stage[3], current_t1[1]);
  end

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[3:0], in_valid};
  end

  assign out_valid = valid[4];

endmodule
