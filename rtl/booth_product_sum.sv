// ----------------------------------------------------------------------------
// booth_product_sum.sv
// Pipelined sum of signed products and addends
// ----------------------------------------------------------------------------

module booth_product_sum #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter int RESULT_WIDTH       = 34,
  parameter int PRODUCTS           = 2,
  parameter int ADDENDS            = 1,
  parameter int FIRST_LEVELS       = 2,
  parameter int FINAL_SEGMENTS     = 1
) (
  input  logic                                        clk,
  input  logic [PRODUCTS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [PRODUCTS-1:0][MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [ADDENDS-1:0][RESULT_WIDTH-1:0]        addend,
  input  logic [PRODUCTS-1:0]                         round_half,
  output logic [RESULT_WIDTH-1:0]                     result
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS   = PRODUCTS * (DIGITS + 1) + ADDENDS + 1;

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
  // multiple, and the missing +1 of each goes into a row of the product's
  // own at the digit's even position. Bit MULTIPLIER_WIDTH-1 of that row is
  // free and carries the product's rounding half.
  function automatic logic [RESULT_WIDTH-1:0] sign_constant();
    logic [RESULT_WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < PRODUCTS; product++)
      for (int digit = 0; digit < DIGITS; digit++)
        total = total - (RESULT_WIDTH'(2) << (MULTIPLICAND_WIDTH + 2 * digit - 1));
    return total;
  endfunction

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [MULTIPLIER_WIDTH:0]   extended;
    logic [MULTIPLICAND_WIDTH:0] single;
    logic [RESULT_WIDTH-1:0]     negate;

    assign extended = {multiplier[product], 1'b0};
    assign single   = {multiplicand[product][MULTIPLICAND_WIDTH-1], multiplicand[product]};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]                  bits;
      logic                        one;
      logic                        two;
      logic [MULTIPLICAND_WIDTH:0] multiple;
      logic [MULTIPLICAND_WIDTH:0] signed_multiple;

      assign bits            = extended[2*digit +: 3];
      assign one             = bits[1] ^ bits[0];
      assign two             = (bits == 3'b100) || (bits == 3'b011);
      assign multiple        = ({(MULTIPLICAND_WIDTH+1){one}} & single)
                             | ({(MULTIPLICAND_WIDTH+1){two}} & (single << 1));
      assign signed_multiple = multiple ^ {(MULTIPLICAND_WIDTH+1){bits[2]}};

      assign tree[0][product*DIGITS + digit] = RESULT_WIDTH'({~signed_multiple[MULTIPLICAND_WIDTH],
                                                              signed_multiple[MULTIPLICAND_WIDTH-1:0]}) << (2 * digit);
      assign negate[2*digit] = bits[2];

      if (2 * digit + 1 != MULTIPLIER_WIDTH - 1) begin : g_gap
        assign negate[2*digit+1] = 1'b0;
      end
    end

    assign negate[MULTIPLIER_WIDTH-1]             = round_half[product];
    assign negate[RESULT_WIDTH-1:MULTIPLIER_WIDTH] = '0;

    assign tree[0][PRODUCTS*DIGITS + product] = negate;
  end

  for (genvar row = 0; row < ADDENDS; row++) begin : g_addend
    assign tree[0][PRODUCTS*(DIGITS+1) + row] = addend[row];
  end

  assign tree[0][ROWS-1] = sign_constant();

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

  // The carry-propagate addition is cut into FINAL_SEGMENTS pieces, one per
  // cycle from the low end, with the carry between them registered.
  localparam int SEGMENT_WIDTH = (RESULT_WIDTH + FINAL_SEGMENTS - 1) / FINAL_SEGMENTS;

  logic [RESULT_WIDTH-1:0] pending_sum   [FINAL_SEGMENTS+1];
  logic [RESULT_WIDTH-1:0] pending_carry [FINAL_SEGMENTS+1];
  logic [RESULT_WIDTH-1:0] resolved      [FINAL_SEGMENTS+1];
  logic                    segment_carry [FINAL_SEGMENTS+1];

  always_ff @(posedge clk) begin
    sum_row   <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

  assign pending_sum[0]   = sum_row;
  assign pending_carry[0] = carry_row;
  assign resolved[0]      = '0;
  assign segment_carry[0] = 1'b0;

  for (genvar segment = 0; segment < FINAL_SEGMENTS; segment++) begin : g_final
    localparam int LOW  = segment * SEGMENT_WIDTH;
    localparam int HIGH = (LOW + SEGMENT_WIDTH < RESULT_WIDTH) ? LOW + SEGMENT_WIDTH : RESULT_WIDTH;

    logic [HIGH-LOW:0] total;

    assign total = {1'b0, pending_sum[segment][HIGH-1:LOW]} + {1'b0, pending_carry[segment][HIGH-1:LOW]}
                 + (HIGH-LOW+1)'(segment_carry[segment]);

    always_ff @(posedge clk) begin
      pending_sum[segment+1]             <= pending_sum[segment];
      pending_carry[segment+1]           <= pending_carry[segment];
      resolved[segment+1]                <= resolved[segment];
      resolved[segment+1][HIGH-1:LOW]    <= total[HIGH-LOW-1:0];
      segment_carry[segment+1]           <= total[HIGH-LOW];
    end
  end

  assign result = resolved[FINAL_SEGMENTS];

endmodule
