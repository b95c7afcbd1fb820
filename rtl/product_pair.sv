// ----------------------------------------------------------------------------
// product_pair.sv
// Pipelined a0*b0 + a1*b1 in carry-save form
// ----------------------------------------------------------------------------

module product_pair #(
  parameter int A_WIDTH   = 15,
  parameter int B_WIDTH   = 16,
  parameter int SUM_WIDTH = 32,
  parameter int ROUND     = 0
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a0,
  input  logic signed [B_WIDTH-1:0]   b0,
  input  logic signed [A_WIDTH-1:0]   a1,
  input  logic signed [B_WIDTH-1:0]   b1,
  output logic        [SUM_WIDTH-1:0] sum_row,
  output logic        [SUM_WIDTH-1:0] carry_row
);

  // B_WIDTH must be even: b is recoded in radix-4 Booth digits. ROUND enters
  // the tree as one more row, so the result needs no adder of its own.
  localparam int DIGITS      = B_WIDTH / 2;
  localparam int ROWS        = 2 * DIGITS + 3;
  localparam int MIDDLE_ROWS = 6;

  // --------------------------------------------------------------------------
  // Booth partial products
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][SUM_WIDTH-1:0] partial_rows;
  logic [SUM_WIDTH-1:0]           negate_row0;
  logic [SUM_WIDTH-1:0]           negate_row1;
  logic [B_WIDTH:0]               b0_padded;
  logic [B_WIDTH:0]               b1_padded;
  logic [SUM_WIDTH-1:0]           a0_extended;
  logic [SUM_WIDTH-1:0]           a1_extended;

  assign b0_padded   = {b0, 1'b0};
  assign b1_padded   = {b1, 1'b0};
  assign a0_extended = SUM_WIDTH'(a0);
  assign a1_extended = SUM_WIDTH'(a1);

  function automatic logic [SUM_WIDTH-1:0] booth_row(input logic [SUM_WIDTH-1:0] multiplicand,
                                                      input logic [2:0]           code);
    logic                 one;
    logic                 two;
    logic [SUM_WIDTH-1:0] magnitude;
    one       = code[1] ^ code[0];
    two       = (code == 3'b011) || (code == 3'b100);
    magnitude = one ? multiplicand : (two ? {multiplicand[SUM_WIDTH-2:0], 1'b0} : '0);
    return magnitude ^ {SUM_WIDTH{code[2]}};
  endfunction

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [2:0] code0;
    logic [2:0] code1;

    assign code0 = b0_padded[2*d+2:2*d];
    assign code1 = b1_padded[2*d+2:2*d];

    assign partial_rows[2*d]   = booth_row(a0_extended, code0) << (2 * d);
    assign partial_rows[2*d+1] = booth_row(a1_extended, code1) << (2 * d);
    assign negate_row0[2*d]    = code0[2];
    assign negate_row1[2*d]    = code1[2];
    assign negate_row0[2*d+1]  = 1'b0;
    assign negate_row1[2*d+1]  = 1'b0;
  end

  if (SUM_WIDTH > 2 * DIGITS) begin : g_negate_top
    assign negate_row0[SUM_WIDTH-1:2*DIGITS] = '0;
    assign negate_row1[SUM_WIDTH-1:2*DIGITS] = '0;
  end

  assign partial_rows[ROWS-3] = negate_row0;
  assign partial_rows[ROWS-2] = negate_row1;
  assign partial_rows[ROWS-1] = SUM_WIDTH'(ROUND);

  // --------------------------------------------------------------------------
  // First reduction stage
  // --------------------------------------------------------------------------

  logic [MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] middle_rows;
  logic [MIDDLE_ROWS-1:0][SUM_WIDTH-1:0] middle_rows_q;

  carry_save_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (MIDDLE_ROWS)
  ) u_first_tree (
    .rows_in  (partial_rows),
    .rows_out (middle_rows)
  );

  always_ff @(posedge clk) begin
    middle_rows_q <= middle_rows;
  end

  // --------------------------------------------------------------------------
  // Second reduction stage
  // --------------------------------------------------------------------------

  logic [1:0][SUM_WIDTH-1:0] final_rows;

  carry_save_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (MIDDLE_ROWS),
    .ROWS_OUT (2)
  ) u_second_tree (
    .rows_in  (middle_rows_q),
    .rows_out (final_rows)
  );

  always_ff @(posedge clk) begin
    sum_row   <= final_rows[0];
    carry_row <= final_rows[1];
  end

endmodule
