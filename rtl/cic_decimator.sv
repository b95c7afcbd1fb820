// ----------------------------------------------------------------------------
// cic_decimator.sv
// Slot-interleaved 4-stage CIC, decimation by 8
// ----------------------------------------------------------------------------

module cic_decimator (
  input  logic        clk,
  input  logic        rst,

  // mixer output, one slot per cycle
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [3:0]  in_index,
  input  logic [1:0]  in_lane,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  // eleven cycles later; data holds for items with index 7 and 15
  output logic        out_valid,
  output logic        out_restart,
  output logic [3:0]  out_index,
  output logic [1:0]  out_lane,
  output logic [13:0] out_i,
  output logic [13:0] out_q
);

  localparam int STAGES = 11;

  // Every 26-bit word is kept in three parts, bits 8:0, 17:9 and 25:18. Part
  // p of a stage works p cycles after part 0, with the carry or borrow of the
  // part below, so it uses the tags p stages further on, and no carry chain
  // is longer than nine bits plus the carry in.
  localparam int PARTS      = 3;
  localparam int PART_WIDTH = 9;

  function automatic int part_width(input int part);
    return (part == PARTS - 1) ? 26 - PART_WIDTH * (PARTS - 1) : PART_WIDTH;
  endfunction

  // --------------------------------------------------------------------------
  // Item tags, one register per stage
  // --------------------------------------------------------------------------

  logic [STAGES:1]      tag_valid;
  logic [STAGES:1]      tag_restart;
  logic [STAGES:1][3:0] tag_index;
  logic [STAGES:1][1:0] tag_lane;

  wire  [STAGES:0]      valid_at;
  wire  [STAGES:0]      restart_at;
  wire  [STAGES:0][3:0] index_at;
  wire  [STAGES:0][1:0] lane_at;
  wire  [STAGES:0]      active_at;

  assign valid_at   = {tag_valid, in_valid};
  assign restart_at = {tag_restart, in_restart};
  assign index_at   = {tag_index, in_index};
  assign lane_at    = {tag_lane, in_lane};

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= valid_at[STAGES-1:0];
  end

  always_ff @(posedge clk) begin
    tag_restart <= restart_at[STAGES-1:0];
    tag_index   <= index_at[STAGES-1:0];
    tag_lane    <= lane_at[STAGES-1:0];
  end

  for (genvar s = 0; s <= STAGES; s++) begin : g_active
    assign active_at[s] = valid_at[s] && (index_at[s][2:0] == 3'd7);
  end

  assign out_valid   = valid_at[STAGES];
  assign out_restart = restart_at[STAGES];
  assign out_index   = index_at[STAGES];
  assign out_lane    = lane_at[STAGES];

  // --------------------------------------------------------------------------
  // Datapath, I and Q alike
  // --------------------------------------------------------------------------

  wire [1:0][13:0] in_data;
  wire [1:0][13:0] out_data;

  assign in_data = {in_q, in_i};
  assign out_i   = out_data[0];
  assign out_q   = out_data[1];

  for (genvar c = 0; c < 2; c++) begin : g_component
    wire  [PARTS-1:0][4:0][PART_WIDTH-1:0] integrated;
    wire  [PARTS-1:0][4:0][PART_WIDTH-1:0] combed;
    logic [PARTS-1:0][3:0]                 integrator_carry;
    logic [PARTS-1:0][3:0]                 comb_carry;
    logic [4:0]                            in_upper;
    logic                                  in_sign;

    // input parts, sign-extended, each in its own stage
    always_ff @(posedge clk) begin
      in_upper <= in_data[c][13:9];
      in_sign  <= in_upper[4];
    end

    assign integrated[0][0] = in_data[c][8:0];
    assign integrated[1][0] = {{4{in_upper[4]}}, in_upper};
    assign integrated[2][0] = {PART_WIDTH{in_sign}};

    for (genvar p = 0; p < PARTS; p++) begin : g_part
      localparam int WIDTH = part_width(p);

      // integrators: each part is a ring of one entry per slot
      // An idle item adds zero, so no select follows the adder.
      for (genvar k = 0; k < 4; k++) begin : g_integrator
        logic [3:0][WIDTH-1:0] ring;
        logic [WIDTH-1:0]      previous;
        logic [WIDTH-1:0]      addend;
        logic                  carry_in;
        logic [WIDTH:0]        sum;

        if (p == 0) begin : g_lowest
          assign carry_in = 1'b0;
        end
        else begin : g_upper
          assign carry_in = integrator_carry[p-1][k];
        end

        assign previous = restart_at[k+p] ? '0 : ring[3];
        assign addend   = valid_at[k+p] ? integrated[p][k][WIDTH-1:0] : '0;
        assign sum      = {1'b0, previous} + {1'b0, addend} + (WIDTH+1)'(carry_in);

        assign integrated[p][k+1] = PART_WIDTH'(ring[0]);

        always_ff @(posedge clk) begin
          ring[0]                <= sum[WIDTH-1:0];
          ring[3:1]              <= ring[2:0];
          integrator_carry[p][k] <= sum[WIDTH];
        end
      end

      // combs at the decimated rate
      assign combed[p][0] = integrated[p][4];

      for (genvar m = 0; m < 4; m++) begin : g_comb
        logic [3:0][WIDTH-1:0] ring;
        logic                  carry_in;
        logic [WIDTH:0]        difference;
        logic [WIDTH-1:0]      result;

        // the difference is formed as x + ~y + 1, so a carry is an inverted borrow
        if (p == 0) begin : g_lowest
          assign carry_in = 1'b1;
        end
        else begin : g_upper
          assign carry_in = comb_carry[p-1][m];
        end

        assign difference = {1'b0, combed[p][m][WIDTH-1:0]} + {1'b0, ~ring[3]} + (WIDTH+1)'(carry_in);

        assign combed[p][m+1] = PART_WIDTH'(result);

        always_ff @(posedge clk) begin
          result           <= difference[WIDTH-1:0];
          comb_carry[p][m] <= difference[WIDTH];
        end

        always_ff @(posedge clk) begin
          if (restart_at[4+m+p])
            ring[0] <= '0;
          else if (active_at[4+m+p])
            ring[0] <= combed[p][m][WIDTH-1:0];
          else
            ring[0] <= ring[3];
          ring[3:1] <= ring[2:0];
        end
      end
    end

    // Round off the CIC gain of 8^4 and keep bits 25:12. The rounding 2^11
    // enters the middle part, so the lowest part is not needed.
    logic [PART_WIDTH:0] rounded_middle;
    logic                round_carry;
    logic [5:0]          middle_bits;
    logic [5:0]          result_low;
    logic [7:0]          result_high;

    assign rounded_middle = {1'b0, combed[1][4]} + (PART_WIDTH+1)'(4);
    assign out_data[c]    = {result_high, result_low};

    always_ff @(posedge clk) begin
      round_carry <= rounded_middle[PART_WIDTH];
      middle_bits <= rounded_middle[8:3];
      result_low  <= middle_bits;
      result_high <= combed[2][4][7:0] + 8'(round_carry);
    end
  end

endmodule
