// ----------------------------------------------------------------------------
// channel_filter.sv
// Time-shared 63-tap channel filter, one coefficient set per width
// ----------------------------------------------------------------------------

module channel_filter #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // half-band output, data held for items with index 15
  input  logic                  in_valid,
  input  logic                  in_restart,
  input  logic [3:0]            in_index,
  input  logic [1:0]            in_lane,
  input  logic [13:0]           in_i,
  input  logic [13:0]           in_q,

  input  logic [LANES-1:0][1:0] lane_width,

  // one sample per lane and frame, eight cycles after the item of index 15
  output logic [LANES-1:0]      out_valid,
  output logic [15:0]           out_i,
  output logic [15:0]           out_q
);

  localparam int STAGES = 8;

  // Taps 2s and 2s+1 of the 63 (31 is the center) over 8192, by width code
  // and visit s: 1.6 MHz, 3.2 MHz, then 6.4 MHz for codes 2 and 3.
  function automatic logic [31:0] tap_pair(input logic [1:0] set, input logic [3:0] visit);
    case ({set, visit})
      {2'd0, 4'd0}:                 tap_pair = {  -16'sd128,    -16'sd93};
      {2'd0, 4'd1}:                 tap_pair = {   -16'sd32,     16'sd51};
      {2'd0, 4'd2}:                 tap_pair = {   16'sd150,    16'sd254};
      {2'd0, 4'd3}:                 tap_pair = {   16'sd349,    16'sd419};
      {2'd0, 4'd4}:                 tap_pair = {   16'sd449,    16'sd426};
      {2'd0, 4'd5}:                 tap_pair = {   16'sd341,    16'sd192};
      {2'd0, 4'd6}:                 tap_pair = {   -16'sd14,   -16'sd263};
      {2'd0, 4'd7}:                 tap_pair = {  -16'sd531,   -16'sd790};
      {2'd0, 4'd8}:                 tap_pair = { -16'sd1003,  -16'sd1136};
      {2'd0, 4'd9}:                 tap_pair = { -16'sd1153,  -16'sd1026};
      {2'd0, 4'd10}:                tap_pair = {  -16'sd736,   -16'sd277};
      {2'd0, 4'd11}:                tap_pair = {   16'sd344,   16'sd1104};
      {2'd0, 4'd12}:                tap_pair = {  16'sd1968,   16'sd2887};
      {2'd0, 4'd13}:                tap_pair = {  16'sd3805,   16'sd4664};
      {2'd0, 4'd14}:                tap_pair = {  16'sd5404,   16'sd5974};
      {2'd0, 4'd15}:                tap_pair = {  16'sd6334,   16'sd6457};
      {2'd1, 4'd0}:                 tap_pair = {   16'sd213,    16'sd129};
      {2'd1, 4'd1}:                 tap_pair = {   -16'sd38,   -16'sd226};
      {2'd1, 4'd2}:                 tap_pair = {  -16'sd354,   -16'sd346};
      {2'd1, 4'd3}:                 tap_pair = {  -16'sd178,    16'sd106};
      {2'd1, 4'd4}:                 tap_pair = {   16'sd401,    16'sd574};
      {2'd1, 4'd5}:                 tap_pair = {   16'sd523,    16'sd227};
      {2'd1, 4'd6}:                 tap_pair = {  -16'sd230,   -16'sd673};
      {2'd1, 4'd7}:                 tap_pair = {  -16'sd903,   -16'sd773};
      {2'd1, 4'd8}:                 tap_pair = {  -16'sd270,    16'sd459};
      {2'd1, 4'd9}:                 tap_pair = {  16'sd1137,   16'sd1453};
      {2'd1, 4'd10}:                tap_pair = {  16'sd1184,    16'sd308};
      {2'd1, 4'd11}:                tap_pair = {  -16'sd942,  -16'sd2117};
      {2'd1, 4'd12}:                tap_pair = { -16'sd2675,  -16'sd2157};
      {2'd1, 4'd13}:                tap_pair = {  -16'sd363,   16'sd2548};
      {2'd1, 4'd14}:                tap_pair = {  16'sd6056,   16'sd9407};
      {2'd1, 4'd15}:                tap_pair = { 16'sd11815,  16'sd12690};
      {2'd2, 4'd0}, {2'd3, 4'd0}:   tap_pair = {    16'sd53,     16'sd14};
      {2'd2, 4'd1}, {2'd3, 4'd1}:   tap_pair = {  -16'sd130,   -16'sd196};
      {2'd2, 4'd2}, {2'd3, 4'd2}:   tap_pair = {   -16'sd11,    16'sd257};
      {2'd2, 4'd3}, {2'd3, 4'd3}:   tap_pair = {   16'sd216,   -16'sd175};
      {2'd2, 4'd4}, {2'd3, 4'd4}:   tap_pair = {  -16'sd403,    -16'sd52};
      {2'd2, 4'd5}, {2'd3, 4'd5}:   tap_pair = {   16'sd477,    16'sd380};
      {2'd2, 4'd6}, {2'd3, 4'd6}:   tap_pair = {  -16'sd354,   -16'sd702};
      {2'd2, 4'd7}, {2'd3, 4'd7}:   tap_pair = {    -16'sd3,    16'sd874};
      {2'd2, 4'd8}, {2'd3, 4'd8}:   tap_pair = {   16'sd550,   -16'sd749};
      {2'd2, 4'd9}, {2'd3, 4'd9}:   tap_pair = { -16'sd1154,    16'sd225};
      {2'd2, 4'd10}, {2'd3, 4'd10}: tap_pair = {  16'sd1600,    16'sd710};
      {2'd2, 4'd11}, {2'd3, 4'd11}: tap_pair = { -16'sd1621,  -16'sd1956};
      {2'd2, 4'd12}, {2'd3, 4'd12}: tap_pair = {   16'sd926,   16'sd3308};
      {2'd2, 4'd13}, {2'd3, 4'd13}: tap_pair = {   16'sd869,  -16'sd4486};
      {2'd2, 4'd14}, {2'd3, 4'd14}: tap_pair = { -16'sd4822,   16'sd4877};
      {2'd2, 4'd15}, {2'd3, 4'd15}: tap_pair = { 16'sd19137,  16'sd25968};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Item tags
  // --------------------------------------------------------------------------

  logic [STAGES:1]      tag_valid;
  logic [STAGES:1][3:0] tag_index;
  logic [STAGES:1][1:0] tag_lane;
  logic [STAGES:1]      tag_complete;
  logic                 in_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid    <= '0;
      tag_complete <= '0;
    end
    else begin
      tag_valid    <= {tag_valid[STAGES-1:1], in_valid};
      tag_complete <= {tag_complete[STAGES-1:1], in_complete};
    end
  end

  always_ff @(posedge clk) begin
    tag_index <= {tag_index[STAGES-1:1], in_index};
    tag_lane  <= {tag_lane[STAGES-1:1], in_lane};
  end

  // --------------------------------------------------------------------------
  // Sample store, per lane
  // --------------------------------------------------------------------------

  // Each lane keeps x[0..31] in ring A and x[62..32] (then a zero) in ring B.
  // A visit reads positions 0 and 1 of both rings, which hold the symmetric
  // pairs 2s and 2s+1 at visit s. Visits 0 to 14 rotate the rings by two;
  // visit 15 rotates by one and inserts the new half-band sample, so that the
  // next frame starts again at pairs 0 and 1. The update is applied one cycle
  // after the read from registered controls, well before the lane's next visit
  // four cycles later, to keep the decode off the store's wide fanout.
  wire [LANES-1:0][1:0][1:0][13:0] a_taps;
  wire [LANES-1:0][1:0][1:0][13:0] b_taps;
  logic [1:0][13:0]                new_sample;
  logic [LANES-1:0]                restart_lane;
  logic [LANES-1:0]                insert_lane;
  logic [LANES-1:0]                rotate_lane;

  always_ff @(posedge clk) begin
    new_sample <= {in_q, in_i};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_lane <= '0;
      insert_lane  <= '0;
      rotate_lane  <= '0;
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        restart_lane[l] <= in_valid && (in_lane == 2'(l)) && in_restart;
        insert_lane[l]  <= in_valid && (in_lane == 2'(l)) && !in_restart && (in_index == 4'd15);
        rotate_lane[l]  <= in_valid && (in_lane == 2'(l)) && !in_restart && (in_index != 4'd15);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [31:0][13:0] ring_a;
      logic [31:0][13:0] ring_b;

      assign a_taps[l][c] = ring_a[1:0];
      assign b_taps[l][c] = ring_b[1:0];

      always_ff @(posedge clk) begin
        if (restart_lane[l]) begin
          ring_a <= '0;
          ring_b <= '0;
        end
        else if (rotate_lane[l]) begin
          ring_a <= {ring_a[1:0], ring_a[31:2]};
          ring_b <= {ring_b[1:0], ring_b[31:2]};
        end
        else if (insert_lane[l]) begin
          ring_a <= {ring_a[0], ring_a[31:2], new_sample[c]};
          ring_b <= {14'd0, ring_a[1], ring_b[0], ring_b[31:3]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Taps of the visiting lane, then pairs and coefficients
  // --------------------------------------------------------------------------

  logic [1:0]              width_code;
  logic [1:0][1:0][13:0]   a_tap;
  logic [1:0][1:0][13:0]   b_tap;
  logic [1:0]              width_code_q;
  logic [1:0][1:0][13:0]   a_tap_q;
  logic [1:0][1:0][13:0]   b_tap_q;
  logic [31:0]             tap_word;
  logic signed [14:0]      pair_i0;
  logic signed [14:0]      pair_i1;
  logic signed [14:0]      pair_q0;
  logic signed [14:0]      pair_q1;
  logic signed [15:0]      coefficient_0;
  logic signed [15:0]      coefficient_1;

  always_comb begin
    width_code = 2'd0;
    a_tap      = '0;
    b_tap      = '0;
    for (int l = 0; l < LANES; l++) begin
      if (in_lane == 2'(l)) begin
        width_code = lane_width[l];
        a_tap      = a_taps[l];
        b_tap      = b_taps[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    width_code_q <= width_code;
    a_tap_q      <= a_tap;
    b_tap_q      <= b_tap;
  end

  assign tap_word = tap_pair(width_code_q, tag_index[1]);

  always_ff @(posedge clk) begin
    coefficient_0 <= tap_word[31:16];
    coefficient_1 <= tap_word[15:0];
    pair_i0       <= 15'(signed'(a_tap_q[0][0])) + 15'(signed'(b_tap_q[0][0]));
    pair_i1       <= 15'(signed'(a_tap_q[0][1])) + 15'(signed'(b_tap_q[0][1]));
    pair_q0       <= 15'(signed'(a_tap_q[1][0])) + 15'(signed'(b_tap_q[1][0]));
    pair_q1       <= 15'(signed'(a_tap_q[1][1])) + 15'(signed'(b_tap_q[1][1]));
  end

  // --------------------------------------------------------------------------
  // Multiplier pairs and accumulators
  // --------------------------------------------------------------------------

  // Visit 0 starts a new sum and an idle item adds zero, so the accumulator
  // has only gates ahead of its counters. The gates are decoded a stage early.
  logic sum_keep;
  logic sum_add;

  always_ff @(posedge clk) begin
    sum_keep <= !(tag_valid[3] && tag_index[3] == 4'd0);
    sum_add  <= tag_valid[3];
  end

  wire [1:0][14:0] pair_0;
  wire [1:0][14:0] pair_1;
  wire [1:0][15:0] filtered;

  assign pair_0 = {pair_q0, pair_i0};
  assign pair_1 = {pair_q1, pair_i1};
  assign out_i  = filtered[0];
  assign out_q  = filtered[1];

  for (genvar c = 0; c < 2; c++) begin : g_multiply
    logic [31:0]      sum_row;
    logic [31:0]      carry_row;
    logic [3:0][31:0] accumulator_sum;
    logic [3:0][31:0] accumulator_carry;
    logic [3:0][31:0] next_rows;
    logic [1:0][31:0] reduced_rows;

    product_pair #(
      .A_WIDTH   (15),
      .B_WIDTH   (16),
      .SUM_WIDTH (32)
    ) u_product (
      .clk       (clk),
      .a0        (pair_0[c]),
      .b0        (coefficient_0),
      .a1        (pair_1[c]),
      .b1        (coefficient_1),
      .sum_row   (sum_row),
      .carry_row (carry_row)
    );

    // One entry per slot, held as a sum and a carry row. A new sum starts
    // from the rounding 2^12, so the result needs no adder before its shift.
    assign next_rows[0] = sum_keep ? accumulator_sum[3] : 32'd4096;
    assign next_rows[1] = sum_keep ? accumulator_carry[3] : 32'd0;
    assign next_rows[2] = sum_add ? sum_row : 32'd0;
    assign next_rows[3] = sum_add ? carry_row : 32'd0;

    carry_save_tree #(
      .WIDTH    (32),
      .ROWS_IN  (4),
      .ROWS_OUT (2)
    ) u_accumulate (
      .rows_in  (next_rows),
      .rows_out (reduced_rows)
    );

    always_ff @(posedge clk) begin
      accumulator_sum[0]     <= reduced_rows[0];
      accumulator_carry[0]   <= reduced_rows[1];
      accumulator_sum[3:1]   <= accumulator_sum[2:0];
      accumulator_carry[3:1] <= accumulator_carry[2:0];
    end

    // Add the rows in three parts: the carry out of bits 12:0, then bits
    // 24:13, then bits 31:25 with the saturation to 16 bits. The ring moves
    // unconditionally, so its next two entries hold the same rows one and two
    // cycles later and serve as the pipeline registers of the upper parts.
    logic [13:0] low_sum;
    logic        low_carry;
    logic [18:0] upper_sum;
    logic [18:0] upper_carry_row;
    logic [12:0] middle_sum;
    logic        middle_carry;
    logic [11:0] middle_result;
    logic [6:0]  top_sum;
    logic [6:0]  top_carry_row;
    logic [6:0]  top_result;
    logic [18:0] rounded;
    logic [15:0] result;

    assign upper_sum       = accumulator_sum[1][31:13];
    assign upper_carry_row = accumulator_carry[1][31:13];
    assign top_sum         = accumulator_sum[2][31:25];
    assign top_carry_row   = accumulator_carry[2][31:25];

    assign low_sum    = {1'b0, accumulator_sum[0][12:0]} + {1'b0, accumulator_carry[0][12:0]};
    assign middle_sum = {1'b0, upper_sum[11:0]} + {1'b0, upper_carry_row[11:0]} + 13'(low_carry);
    assign top_result = top_sum + top_carry_row + 7'(middle_carry);
    assign rounded    = {top_result, middle_result};

    always_ff @(posedge clk) begin
      low_carry     <= low_sum[13];
      middle_carry  <= middle_sum[12];
      middle_result <= middle_sum[11:0];
    end

    assign filtered[c] = result;

    always_ff @(posedge clk) begin
      if (rounded[18:15] == 4'b0000 || rounded[18:15] == 4'b1111)
        result <= rounded[15:0];
      else if (rounded[18])
        result <= 16'h8000;
      else
        result <= 16'h7fff;
    end
  end

  // --------------------------------------------------------------------------
  // Output valid
  // --------------------------------------------------------------------------

  // A sum is valid when every tap it reads was written after the restart:
  // the restart clears the store at visit 0, and the first insert at visit
  // 15 of the same frame fills it for the sums of later frames. The flag
  // travels with the item of visit 15 because the next frame's visit 0
  // updates it before that item leaves.
  logic [LANES-1:0] lane_filled;
  logic [LANES-1:0] sum_valid;
  logic             current_sum_valid;

  always_comb begin
    current_sum_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (in_lane == 2'(l))
        current_sum_valid = sum_valid[l];
    end
  end

  assign in_complete = in_valid && (in_index == 4'd15) && current_sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_filled <= '0;
      sum_valid   <= '0;
      out_valid   <= '0;
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        if (in_valid && in_lane == 2'(l)) begin
          if (in_restart) begin
            lane_filled[l] <= 1'b0;
            sum_valid[l]   <= 1'b0;
          end
          else begin
            if (in_index == 4'd15)
              lane_filled[l] <= 1'b1;
            if (in_index == 4'd0)
              sum_valid[l] <= lane_filled[l];
          end
        end
        out_valid[l] <= tag_complete[STAGES-1] && (tag_lane[STAGES-1] == 2'(l));
      end
    end
  end

endmodule
