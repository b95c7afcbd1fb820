// ----------------------------------------------------------------------------
// fft_twiddle.sv
// Twiddle multiplier between the FFT stage pairs
// ----------------------------------------------------------------------------

module fft_twiddle (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [3:0]  in_position,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [3:0]  out_position,
  output logic [16:0] out_re,
  output logic [16:0] out_im
);

  // cos(pi/4), cos(pi/8) and sin(pi/8) at 1024 = 1.0
  localparam logic signed [11:0] COS_QUARTER = 12'sd724;
  localparam logic signed [11:0] COS_EIGHTH  = 12'sd946;
  localparam logic signed [11:0] SIN_EIGHTH  = 12'sd392;
  localparam logic signed [28:0] HALF        = 29'sd512;

  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [16:0] x_plus_y;
  logic signed [16:0] y_minus_x;
  logic signed [28:0] quarter_sum;
  logic signed [28:0] quarter_diff;
  logic signed [28:0] cos_x;
  logic signed [28:0] cos_y;
  logic signed [28:0] sin_x;
  logic signed [28:0] sin_y;
  logic signed [28:0] unit_x;
  logic signed [28:0] unit_y;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic signed [28:0] rounded_re;
  logic signed [28:0] rounded_im;

  // --------------------------------------------------------------------------
  // Constant products
  // --------------------------------------------------------------------------

  // Only W16^1, 2, 3, 4, 6 and 9 occur, so six constant products and their
  // sums cover every position without a general multiplier.
  assign x         = $signed(in_re);
  assign y         = $signed(in_im);
  assign x_plus_y  = 17'(x) + 17'(y);
  assign y_minus_x = 17'(y) - 17'(x);

  assign quarter_sum  = x_plus_y * COS_QUARTER;
  assign quarter_diff = y_minus_x * COS_QUARTER;
  assign cos_x        = x * COS_EIGHTH;
  assign cos_y        = y * COS_EIGHTH;
  assign sin_x        = x * SIN_EIGHTH;
  assign sin_y        = y * SIN_EIGHTH;
  assign unit_x       = 29'(x) <<< 10;
  assign unit_y       = 29'(y) <<< 10;

  // --------------------------------------------------------------------------
  // Selection by position
  // --------------------------------------------------------------------------

  // position 8 k1 + 4 k2 + n3 takes W16^(n3 (k1 + 2 k2)) = cos - j sin
  always_comb begin
    case (in_position)
      4'd5, 4'd10: begin
        product_re = quarter_sum;
        product_im = quarter_diff;
      end
      4'd7, 4'd14: begin
        product_re = quarter_diff;
        product_im = -quarter_sum;
      end
      4'd6: begin
        product_re = unit_y;
        product_im = -unit_x;
      end
      4'd9: begin
        product_re = cos_x + sin_y;
        product_im = cos_y - sin_x;
      end
      4'd11, 4'd13: begin
        product_re = sin_x + cos_y;
        product_im = sin_y - cos_x;
      end
      4'd15: begin
        product_re = -(cos_x + sin_y);
        product_im = sin_x - cos_y;
      end
      default: begin
        product_re = unit_x;
        product_im = unit_y;
      end
    endcase
  end

  assign rounded_re = product_re + HALF;
  assign rounded_im = product_im + HALF;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_re <= rounded_re[26:10];
    out_im <= rounded_im[26:10];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_position <= 4'd0;
    end
    else begin
      out_valid    <= in_valid;
      out_position <= in_position;
    end
  end

endmodule
