// ----------------------------------------------------------------------------
// booth_product_sum.sv
// Pipelined sum of two signed products and an addend
// ----------------------------------------------------------------------------

module booth_product_sum #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter int RESULT_WIDTH       = 34,
  parameter int FIRST_LEVELS       = 2
) (
  input  logic                                 clk,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand_first,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier_first,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand_second,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier_second,
  input  logic        [RESULT_WIDTH-1:0]       addend,
  input  logic                                 round_half,
  output logic        [RESULT_WIDTH-1:0]       result
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS   = 2 * DIGITS + 4;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [RESULT_WIDTH-1:0] tree [LEVELS+1][ROWS];
  logic [RESULT_WIDTH-1:0] sum_row;
  logic [RESULT_WIDTH-1:0] carry_row;

  // --------------------------------------------------------------------------
  // Radix-4 Booth rows
  // --------------------------------------------------------------------------

  // Each row is its multiple with the sign bit inverted, so no row needs sign
  // extension; the -2^(MULTIPLICAND_WIDTH + 2i) that this leaves for every
  // row is summed into one constant row. Negative digits invert their
  // multiple, and the missing +1 of each goes into a separate row at the
  // digit's even position. Bit MULTIPLIER_WIDTH-1 of the first of these rows
  // is free and carries the rounding half.
  function automatic logic [RESULT_WIDTH-1:0] sign_constant();
    logic [RESULT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      total = total - (RESULT_WIDTH'(2) << (MULTIPLICAND_WIDTH + 2 * digit - 1));
    return total;
  endfunction

  logic [MULTIPLIER_WIDTH:0]   extended_first;
  logic [MULTIPLIER_WIDTH:0]   extended_second;
  logic [MULTIPLICAND_WIDTH:0] single_first;
  logic [MULTIPLICAND_WIDTH:0] single_second;
  logic [RESULT_WIDTH-1:0]     negate_first;
  logic [RESULT_WIDTH-1:0]     negate_second;

  assign extended_first  = {multiplier_first, 1'b0};
  assign extended_second = {multiplier_second, 1'b0};
  assign single_first    = {multiplicand_first[MULTIPLICAND_WIDTH-1], multiplicand_first};
  assign single_second   = {multiplicand_second[MULTIPLICAND_WIDTH-1], multiplicand_second};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]                  bits_first;
    logic [2:0]                  bits_second;
    logic                        one_first;
    logic                        two_first;
    logic                        one_second;
    logic                        two_second;
    logic [MULTIPLICAND_WIDTH:0] multiple_first;
    logic [MULTIPLICAND_WIDTH:0] multiple_second;
    logic [MULTIPLICAND_WIDTH:0] signed_first;
    logic [MULTIPLICAND_WIDTH:0] signed_second;

    assign bits_first      = extended_first[2*digit +: 3];
    assign bits_second     = extended_second[2*digit +: 3];
    assign one_first       = bits_first[1] ^ bits_first[0];
    assign two_first       = (bits_first == 3'b100) || (bits_first == 3'b011);
    assign one_second      = bits_second[1] ^ bits_second[0];
    assign two_second      = (bits_second == 3'b100) || (bits_second == 3'b011);
    assign multiple_first  = ({(MULTIPLICAND_WIDTH+1){one_first}} & single_first)
                           | ({(MULTIPLICAND_WIDTH+1){two_first}} & (single_first << 1));
    assign multiple_second = ({(MULTIPLICAND_WIDTH+1){one_second}} & single_second)
                           | ({(MULTIPLICAND_WIDTH+1){two_second}} & (single_second << 1));
    assign signed_first    = multiple_first ^ {(MULTIPLICAND_WIDTH+1){bits_first[2]}};
    assign signed_second   = multiple_second ^ {(MULTIPLICAND_WIDTH+1){bits_second[2]}};

    assign tree[0][digit]          = RESULT_WIDTH'({~signed_first[MULTIPLICAND_WIDTH],
                                                    signed_first[MULTIPLICAND_WIDTH-1:0]}) << (2 * digit);
    assign tree[0][DIGITS + digit] = RESULT_WIDTH'({~signed_second[MULTIPLICAND_WIDTH],
                                                    signed_second[MULTIPLICAND_WIDTH-1:0]}) << (2 * digit);
    assign negate_first[2*digit]   = bits_first[2];
    assign negate_second[2*digit]  = bits_second[2];

    if (2 * digit + 1 != MULTIPLIER_WIDTH - 1) begin : g_gap
      assign negate_first[2*digit+1] = 1'b0;
    end
    assign negate_second[2*digit+1] = 1'b0;
  end

  assign negate_first[MULTIPLIER_WIDTH-1]              = round_half;
  assign negate_first[RESULT_WIDTH-1:MULTIPLIER_WIDTH]  = '0;
  assign negate_second[RESULT_WIDTH-1:MULTIPLIER_WIDTH] = '0;

  assign tree[0][2*DIGITS]     = negate_first;
  assign tree[0][2*DIGITS + 1] = negate_second;
  assign tree[0][2*DIGITS + 2] = addend;
  assign tree[0][2*DIGITS + 3] = sign_constant() + sign_constant();

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  // Levels below FIRST_LEVELS end in the first pipeline register.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [RESULT_WIDTH-1:0] in_a;
      logic [RESULT_WIDTH-1:0] in_b;
      logic [RESULT_WIDTH-1:0] in_c;
      logic [RESULT_WIDTH-1:0] sum;
      logic [RESULT_WIDTH-1:0] carry;

      assign in_a  = tree[level][3*group];
      assign in_b  = tree[level][3*group + 1];
      assign in_c  = tree[level][3*group + 2];
      assign sum   = in_a ^ in_b ^ in_c;
      assign carry = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;

      if (level == FIRST_LEVELS - 1) begin : g_register
        always_ff @(posedge clk) begin
          tree[level+1][2*group]     <= sum;
          tree[level+1][2*group + 1] <= carry;
        end
      end
      else begin : g_wire
        assign tree[level+1][2*group]     = sum;
        assign tree[level+1][2*group + 1] = carry;
      end
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      if (level == FIRST_LEVELS - 1) begin : g_register
        always_ff @(posedge clk) begin
          tree[level+1][2*GROUPS + rest] <= tree[level][3*GROUPS + rest];
        end
      end
      else begin : g_wire
        assign tree[level+1][2*GROUPS + rest] = tree[level][3*GROUPS + rest];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final addition
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sum_row   <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

  always_ff @(posedge clk) begin
    result <= sum_row + carry_row;
  end

endmodule
