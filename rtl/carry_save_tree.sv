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

  // --------------------------------------------------------------------------
  // Counter levels
  // --------------------------------------------------------------------------

  // One procedure with a row array per level, so a simulator evaluates the
  // tree in a single pass.
  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS_IN];

  always_comb begin
    for (int r = 0; r < ROWS_IN; r++) begin
      level_rows[0][r] = rows_in[r];
    end

    for (int l = 0; l < LEVELS; l++) begin
      for (int r = 0; r < ROWS_IN; r++) begin
        level_rows[l+1][r] = '0;
      end

      for (int g = 0; g < rows_at(l) / 3; g++) begin
        level_rows[l+1][2*g]   = level_rows[l][3*g] ^ level_rows[l][3*g+1] ^ level_rows[l][3*g+2];
        level_rows[l+1][2*g+1] = ((level_rows[l][3*g] & level_rows[l][3*g+1])
                                | (level_rows[l][3*g] & level_rows[l][3*g+2])
                                | (level_rows[l][3*g+1] & level_rows[l][3*g+2])) << 1;
      end

      for (int r = 3 * (rows_at(l) / 3); r < rows_at(l); r++) begin
        level_rows[l+1][r-rows_at(l)/3] = level_rows[l][r];
      end
    end

    for (int r = 0; r < ROWS_OUT; r++) begin
      rows_out[r] = (r < rows_at(LEVELS)) ? level_rows[LEVELS][r] : '0;
    end
  end

endmodule
