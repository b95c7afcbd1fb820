// ----------------------------------------------------------------------------
// halfband_decimator.sv
// Slot-interleaved 11-tap half-band, decimation by 2
// ----------------------------------------------------------------------------

module halfband_decimator (
  input  logic        clk,
  input  logic        rst,

  // CIC output, data held for items with index 7 and 15
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [3:0]  in_index,
  input  logic [1:0]  in_lane,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  // four cycles later; data holds for items with index 15
  output logic        out_valid,
  output logic        out_restart,
  output logic [3:0]  out_index,
  output logic [1:0]  out_lane,
  output logic [13:0] out_i,
  output logic [13:0] out_q
);

  localparam int STAGES = 4;

  // --------------------------------------------------------------------------
  // Item tags
  // --------------------------------------------------------------------------

  logic [STAGES:1]      tag_valid;
  logic [STAGES:1]      tag_restart;
  logic [STAGES:1][3:0] tag_index;
  logic [STAGES:1][1:0] tag_lane;

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[STAGES-1:1], in_valid};
  end

  always_ff @(posedge clk) begin
    tag_restart <= {tag_restart[STAGES-1:1], in_restart};
    tag_index   <= {tag_index[STAGES-1:1], in_index};
    tag_lane    <= {tag_lane[STAGES-1:1], in_lane};
  end

  assign out_valid   = tag_valid[STAGES];
  assign out_restart = tag_restart[STAGES];
  assign out_index   = tag_index[STAGES];
  assign out_lane    = tag_lane[STAGES];

  // Samples at index 7 feed only the center tap and those at index 15 the
  // outer taps, so the two phases keep separate delay lines.
  logic early_sample;
  logic late_sample;

  assign early_sample = in_valid && (in_index == 4'd7);
  assign late_sample  = in_valid && (in_index == 4'd15);

  // --------------------------------------------------------------------------
  // Datapath, I and Q alike
  // --------------------------------------------------------------------------

  wire [1:0][13:0] in_data;
  wire [1:0][13:0] out_data;

  assign in_data = {in_q, in_i};
  assign out_i   = out_data[0];
  assign out_q   = out_data[1];

  for (genvar c = 0; c < 2; c++) begin : g_component

    // delay lines, one ring per tap and one ring entry per slot
    wire [3:0][13:0] early_tap;
    wire [5:0][13:0] late_tap;

    assign early_tap[0] = in_data[c];
    assign late_tap[0]  = in_data[c];

    for (genvar k = 0; k < 3; k++) begin : g_early
      logic [3:0][13:0] ring;

      assign early_tap[k+1] = ring[3];

      always_ff @(posedge clk) begin
        if (in_restart)
          ring[0] <= 14'd0;
        else if (early_sample)
          ring[0] <= early_tap[k];
        else
          ring[0] <= ring[3];
        ring[3:1] <= ring[2:0];
      end
    end

    for (genvar k = 0; k < 5; k++) begin : g_late
      logic [3:0][13:0] ring;

      assign late_tap[k+1] = ring[3];

      always_ff @(posedge clk) begin
        if (in_restart)
          ring[0] <= 14'd0;
        else if (late_sample)
          ring[0] <= late_tap[k];
        else
          ring[0] <= ring[3];
        ring[3:1] <= ring[2:0];
      end
    end

    // symmetric pairs: x[n] is the new sample, the late taps hold
    // x[n-2] to x[n-10] and the third early tap x[n-5]
    logic signed [14:0] pair_1;
    logic signed [14:0] pair_3;
    logic signed [14:0] pair_5;
    logic signed [13:0] center;

    always_ff @(posedge clk) begin
      pair_1 <= 15'(signed'(late_tap[2])) + 15'(signed'(late_tap[3]));
      pair_3 <= 15'(signed'(late_tap[1])) + 15'(signed'(late_tap[4]));
      pair_5 <= 15'(signed'(late_tap[0])) + 15'(signed'(late_tap[5]));
      center <= early_tap[3];
    end

    // Taps over 4096 are 2048 at the center and 1226, -246 and 44 at 1, 3 and
    // 5 samples from it, formed from shifted terms:
    // 1226 = 1024 + 256 - 64 + 8 + 2, 246 = 256 - 8 - 2, 44 = 32 + 8 + 4.
    // The two subtracted terms enter inverted, and their two ones join the
    // rounding 2^11 in a constant row. The tree leaves a sum and a carry row.
    logic [12:0][26:0] term_rows;
    logic [1:0][26:0]  tree_rows;
    logic [1:0][26:0]  total_rows;

    assign term_rows[0]  = 27'(pair_1) << 10;
    assign term_rows[1]  = 27'(pair_1) << 8;
    assign term_rows[2]  = ~(27'(pair_1) << 6);
    assign term_rows[3]  = 27'(pair_1) << 3;
    assign term_rows[4]  = 27'(pair_1) << 1;
    assign term_rows[5]  = ~(27'(pair_3) << 8);
    assign term_rows[6]  = 27'(pair_3) << 3;
    assign term_rows[7]  = 27'(pair_3) << 1;
    assign term_rows[8]  = 27'(pair_5) << 5;
    assign term_rows[9]  = 27'(pair_5) << 3;
    assign term_rows[10] = 27'(pair_5) << 2;
    assign term_rows[11] = 27'(center) << 11;
    assign term_rows[12] = 27'd2050;

    carry_save_tree #(
      .WIDTH    (27),
      .ROWS_IN  (13),
      .ROWS_OUT (2)
    ) u_tree (
      .rows_in  (term_rows),
      .rows_out (tree_rows)
    );

    always_ff @(posedge clk) begin
      total_rows <= tree_rows;
    end

    // add the rows in two halves and take bits 25:12
    logic [13:0] low_sum;
    logic        low_carry;
    logic        low_bit;
    logic        result_bit;
    logic [12:0] high_sum;
    logic [12:0] high_carry_row;
    logic [12:0] result_high;

    assign low_sum     = {1'b0, total_rows[0][12:0]} + {1'b0, total_rows[1][12:0]};
    assign out_data[c] = {result_high, result_bit};

    always_ff @(posedge clk) begin
      low_carry      <= low_sum[13];
      low_bit        <= low_sum[12];
      result_bit     <= low_bit;
      high_sum       <= total_rows[0][25:13];
      high_carry_row <= total_rows[1][25:13];
      result_high    <= high_sum + high_carry_row + 13'(low_carry);
    end
  end

endmodule
