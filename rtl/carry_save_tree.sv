// ----------------------------------------------------------------------------
// carry_save_tree.sv
// Row reduction with 3:2 counters, modulo 2^WIDTH
// ----------------------------------------------------------------------------

module carry_save_tree #(
  parameter int WIDTH    = 32,
  parameter int ROWS_IN  = 18,
  parameter int ROWS_OUT = 6
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // --------------------------------------------------------------------------
  // Level plan
  // --------------------------------------------------------------------------

  function automatic int rows_at(input int level);
    int count;
    count = ROWS_IN;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > ROWS_OUT) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS_IN];

  for (genvar r = 0; r < ROWS_IN; r++) begin : g_input
    assign level_rows[0][r] = rows_in[r];
  end

  // --------------------------------------------------------------------------
  // Counter levels
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a        = level_rows[l][3*g];
      assign b        = level_rows[l][3*g+1];
      assign c        = level_rows[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign level_rows[l+1][2*g]   = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[l+1][r-GROUPS] = level_rows[l][r];
    end

    for (genvar r = COUNT - GROUPS; r < ROWS_IN; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < ROWS_OUT; r++) begin : g_output
    if (r < rows_at(LEVELS)) begin : g_row
      assign rows_out[r] = level_rows[LEVELS][r];
    end else begin : g_zero
      assign rows_out[r] = '0;
    end
  end

endmodule
