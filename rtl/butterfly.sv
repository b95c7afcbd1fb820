// ----------------------------------------------------------------------------
// butterfly.sv
// Pipelined radix-2 DIF butterfly with real-split mode
// ----------------------------------------------------------------------------

module butterfly (
  input  logic        clk,

  // operands as {real, imag}, and the mode, all registered together
  input  logic [31:0] first_operand,
  input  logic [31:0] second_operand,
  input  logic        split,

  // twiddle weights, registered on the same edge as the operands
  input  logic [15:0] twiddle_real,
  input  logic [15:0] twiddle_imag,
  input  logic [15:0] twiddle_real_negated,
  input  logic [15:0] twiddle_imag_negated,
  input  logic [15:0] conjugate_real,
  input  logic [15:0] conjugate_imag,

  // five cycles after the operands register
  output logic [63:0] result_word,
  output logic [17:0] bin_real,
  output logic [17:0] bin_imag
);

  localparam int UPPER_DELAY = 3;

  logic [15:0]        a_real;
  logic [15:0]        a_imag;
  logic [15:0]        b_real;
  logic [15:0]        b_imag;

  logic [1:0][33:0]   addend_real;
  logic [1:0][33:0]   addend_imag;
  logic [33:0]        total_real;
  logic [33:0]        total_imag;

  logic [8:0]         upper_real_low;
  logic [8:0]         upper_imag_low;
  logic [8:0]         upper_real_high;
  logic [8:0]         upper_imag_high;
  logic [31:0]        upper_delay [UPPER_DELAY];

  assign a_real = first_operand[31:16];
  assign a_imag = first_operand[15:0];
  assign b_real = second_operand[31:16];
  assign b_imag = second_operand[15:0];

  // --------------------------------------------------------------------------
  // Twiddle products
  // --------------------------------------------------------------------------

  // The difference a - b is never formed: each output sums a times the
  // twiddle weight and b times the negated weight in one carry-save tree, so
  // no carry chain precedes the multiplier. In split mode b is used
  // conjugated, which flips the sign of its imaginary weight, and the halved
  // sum a + conj(b) enters as two addend rows; -b_imag is its inverse plus
  // the rounding half of the third product.
  assign addend_real[0] = split ? (34'($signed(a_real)) << 15) : 34'd0;
  assign addend_real[1] = split ? (34'($signed(b_real)) << 15) : 34'd0;
  assign addend_imag[0] = split ? (34'($signed(a_imag)) << 15) : 34'd0;
  assign addend_imag[1] = split ? (34'($signed(~b_imag)) << 15) : 34'd0;

  booth_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .RESULT_WIDTH       (34),
    .PRODUCTS           (4),
    .ADDENDS            (2),
    .FIRST_LEVELS       (3),
    .FINAL_SEGMENTS     (3)
  ) u_product_real (
    .clk          (clk),
    .multiplicand ({b_imag, a_imag, b_real, a_real}),
    .multiplier   ({conjugate_imag, twiddle_imag_negated, twiddle_real_negated, twiddle_real}),
    .addend       (addend_real),
    .round_half   (4'b0001),
    .result       (total_real)
  );

  booth_product_sum #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (16),
    .RESULT_WIDTH       (34),
    .PRODUCTS           (4),
    .ADDENDS            (2),
    .FIRST_LEVELS       (3),
    .FINAL_SEGMENTS     (3)
  ) u_product_imag (
    .clk          (clk),
    .multiplicand ({b_imag, a_imag, b_real, a_real}),
    .multiplier   ({conjugate_real, twiddle_real, twiddle_imag_negated, twiddle_imag}),
    .addend       (addend_imag),
    .round_half   ({1'b0, split, 2'b01}),
    .result       (total_imag)
  );

  // --------------------------------------------------------------------------
  // Halved sum, delayed to meet the products
  // --------------------------------------------------------------------------

  // (a + b + 1) / 2 in two cycles: the bytes are added apart, and the low
  // byte's carry is added to the high one in the second cycle
  always_ff @(posedge clk) begin
    upper_real_low  <= {1'b0, a_real[7:0]} + {1'b0, b_real[7:0]} + 9'd1;
    upper_imag_low  <= {1'b0, a_imag[7:0]} + {1'b0, b_imag[7:0]} + 9'd1;
    upper_real_high <= 9'($signed(a_real[15:8])) + 9'($signed(b_real[15:8]));
    upper_imag_high <= 9'($signed(a_imag[15:8])) + 9'($signed(b_imag[15:8]));
  end

  always_ff @(posedge clk) begin
    upper_delay[0] <= {upper_real_high + 9'(upper_real_low[8]), upper_real_low[7:1],
                       upper_imag_high + 9'(upper_imag_low[8]), upper_imag_low[7:1]};
    for (int n = 1; n < UPPER_DELAY; n++)
      upper_delay[n] <= upper_delay[n-1];
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    result_word[31:0] <= upper_delay[UPPER_DELAY-1];
  end

  assign result_word[63:48] = total_real[31:16];
  assign result_word[47:32] = total_imag[31:16];
  assign bin_real           = total_real[33:16];
  assign bin_imag           = total_imag[33:16];

endmodule
