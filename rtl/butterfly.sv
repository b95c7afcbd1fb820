// ----------------------------------------------------------------------------
// butterfly.sv
// Pipelined radix-2 DIF butterfly with real-split mode
// ----------------------------------------------------------------------------

module butterfly (
  input  logic        clk,

  // operands: two stored words, the half of each to use, mode
  input  logic [63:0] first_word,
  input  logic [63:0] second_word,
  input  logic        first_lane,
  input  logic        second_lane,
  input  logic        split,

  // twiddle, registered on the same edge as the sum and difference
  input  logic [15:0] twiddle_real,
  input  logic [15:0] twiddle_imag,
  input  logic [15:0] twiddle_imag_negated,

  // three cycles after the sum and difference register
  output logic [63:0] result_word,
  output logic [17:0] bin_real,
  output logic [17:0] bin_imag
);

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] diff_real;
  logic signed [16:0] diff_imag;

  logic signed [16:0] half_real;
  logic signed [16:0] half_imag;
  logic signed [16:0] product_real;
  logic signed [16:0] product_imag;
  logic               split_stage;

  logic [33:0]        addend_real;
  logic [33:0]        addend_imag;
  logic [33:0]        total_real;
  logic [33:0]        total_imag;

  logic [16:0]        upper_real;
  logic [16:0]        upper_imag;
  logic [31:0]        upper_delay [2];

  // --------------------------------------------------------------------------
  // Sum and difference
  // --------------------------------------------------------------------------

  assign a_real = first_lane  ? first_word[63:48]  : first_word[31:16];
  assign a_imag = first_lane  ? first_word[47:32]  : first_word[15:0];
  assign b_real = second_lane ? second_word[63:48] : second_word[31:16];
  assign b_imag = second_lane ? second_word[47:32] : second_word[15:0];

  assign sum_real  = 17'(a_real) + 17'(b_real);
  assign sum_imag  = 17'(a_imag) + 17'(b_imag);
  assign diff_real = 17'(a_real) - 17'(b_real);
  assign diff_imag = 17'(a_imag) - 17'(b_imag);

  // In split mode the second operand is used conjugated, so the imaginary
  // sum and difference trade places.
  always_ff @(posedge clk) begin
    split_stage  <= split;
    half_real    <= sum_real;
    half_imag    <= split ? diff_imag : sum_imag;
    product_real <= diff_real;
    product_imag <= split ? sum_imag : diff_imag;
  end

  // --------------------------------------------------------------------------
  // Twiddle products
  // --------------------------------------------------------------------------

  assign addend_real = split_stage ? (34'(half_real) << 15) : 34'd0;
  assign addend_imag = split_stage ? (34'(half_imag) << 15) : 34'd0;

  booth_product_sum #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (16),
    .RESULT_WIDTH       (34)
  ) u_product_real (
    .clk                 (clk),
    .multiplicand_first  (product_real),
    .multiplier_first    (twiddle_real),
    .multiplicand_second (product_imag),
    .multiplier_second   (twiddle_imag_negated),
    .addend              (addend_real),
    .round_half          (1'b1),
    .result              (total_real)
  );

  booth_product_sum #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (16),
    .RESULT_WIDTH       (34)
  ) u_product_imag (
    .clk                 (clk),
    .multiplicand_first  (product_real),
    .multiplier_first    (twiddle_imag),
    .multiplicand_second (product_imag),
    .multiplier_second   (twiddle_real),
    .addend              (addend_imag),
    .round_half          (1'b1),
    .result              (total_imag)
  );

  // --------------------------------------------------------------------------
  // Halved sum, delayed to meet the products
  // --------------------------------------------------------------------------

  assign upper_real = half_real + 17'd1;
  assign upper_imag = half_imag + 17'd1;

  always_ff @(posedge clk) begin
    upper_delay[0] <= {upper_real[16:1], upper_imag[16:1]};
    upper_delay[1] <= upper_delay[0];
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    result_word[31:0] <= upper_delay[1];
  end

  assign result_word[63:48] = total_real[31:16];
  assign result_word[47:32] = total_imag[31:16];
  assign bin_real           = total_real[33:16];
  assign bin_imag           = total_imag[33:16];

endmodule
