// ----------------------------------------------------------------------------
// ddc.sv
// Time-shared digital down-converter for the capture lanes
// ----------------------------------------------------------------------------

module ddc #(
  parameter int LANES = 2
) (
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic [1:0]             core_phase,

  // delayed wideband stream, launched by clk_half at the clk_quarter edge
  input  logic                   dl_valid,
  input  logic [11:0]            dl_i,
  input  logic [11:0]            dl_q,
  input  logic [23:0]            dl_frame,
  input  logic                   dl_first,

  // frozen lane configuration and slot clear
  input  logic [LANES-1:0][23:0] lane_freq,
  input  logic [LANES-1:0][1:0]  lane_width,
  input  logic [LANES-1:0][23:0] lane_start_frame,
  input  logic [LANES-1:0]       lane_clear,
  input  logic [LANES-1:0]       lane_settled,

  // one baseband sample per lane and frame; data shared by the lanes
  output logic [LANES-1:0]       out_valid,
  output logic [15:0]            out_i,
  output logic [15:0]            out_q,
  output logic [23:0]            out_frame
);

  // Group delay of CIC, half-band and channel filter is 34 frames, and the sum
  // that completes in frame G ends with the half-band sample of frame G - 1.
  localparam logic [23:0] OUTPUT_FRAME_OFFSET = 24'd35;

  // A cleared slot restarts with delayed frame Fs - 24, the first frame its
  // lane stores, so the restart does not depend on the event latency. The
  // decision is taken on the sample before a frame's first one, which belongs
  // to the frame before, hence one frame more.
  localparam logic [23:0] RESTART_LEAD  = 24'd24;
  localparam logic [23:0] RESTART_AHEAD = RESTART_LEAD + 24'd1;

  // --------------------------------------------------------------------------
  // Delayed sample, taken once per clk_quarter cycle
  // --------------------------------------------------------------------------

  logic        sample_valid;
  logic [3:0]  sample_index;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [23:0] sample_frame;
  logic [23:0] newest_frame;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sample_valid <= 1'b0;
      sample_index <= 4'd0;
    end
    else if (core_phase == 2'd0) begin
      sample_valid <= dl_valid;
      if (dl_valid)
        sample_index <= dl_first ? 4'd0 : sample_index + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_phase == 2'd0 && dl_valid) begin
      sample_i     <= dl_i;
      sample_q     <= dl_q;
      sample_frame <= dl_frame;
    end
  end

  // frame of the newest sample with index 15
  always_ff @(posedge clk_core) begin
    if (rst_core)
      newest_frame <= 24'd0;
    else if (core_phase == 2'd0 && dl_valid && !dl_first && sample_index == 4'd14)
      newest_frame <= dl_frame;
  end

  // --------------------------------------------------------------------------
  // Lane configuration, registered next to the slot logic
  // --------------------------------------------------------------------------

  // Kept apart from the lanes' equal copies of the start frame, which
  // synthesis would otherwise merge with these.
  logic [LANES-1:0][23:0] slot_freq;
  logic [LANES-1:0][1:0]  slot_width;
  logic [LANES-1:0][23:0] slot_start_frame;

  (* keep *)
  always_ff @(posedge clk_core) begin
    slot_freq        <= lane_freq;
    slot_width       <= lane_width;
    slot_start_frame <= lane_start_frame;
  end

  // --------------------------------------------------------------------------
  // Slot restart
  // --------------------------------------------------------------------------

  // A slot restarts on the first sample of a frame F at or after Fs - 24,
  // where F - (Fs - 24) = (previous frame + 25) - Fs as 24-bit differences.
  // The sum and the difference are split at bit 12 over four registers, so
  // in the issue cycles of a sample every flag still reflects the sample
  // before it. The sample before a frame's first sample belongs to the
  // previous frame while the stream runs, which it does from reset on.
  logic [12:0]            ahead_low;
  logic [11:0]            ahead_high;
  logic [23:0]            ahead_frame;
  logic [LANES-1:0]       distance_carry;
  logic [11:0]            distance_ahead;
  logic [LANES-1:0][11:0] distance_start;
  logic [LANES-1:0]       restart_due;

  always_ff @(posedge clk_core) begin
    ahead_low      <= {1'b0, sample_frame[11:0]} + {1'b0, RESTART_AHEAD[11:0]};
    ahead_high     <= sample_frame[23:12];
    ahead_frame    <= {ahead_high + RESTART_AHEAD[23:12] + 12'(ahead_low[12]), ahead_low[11:0]};
    distance_ahead <= ahead_frame[23:12];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_restart
    logic [12:0] low_difference;
    logic [11:0] high_difference;

    // differences are formed as x + ~y + 1, so the carry is the inverted borrow
    assign low_difference  = {1'b0, ahead_frame[11:0]} + {1'b0, ~slot_start_frame[l][11:0]} + 13'd1;
    assign high_difference = distance_ahead + ~distance_start[l] + 12'(distance_carry[l]);

    always_ff @(posedge clk_core) begin
      distance_carry[l] <= low_difference[12];
      distance_start[l] <= slot_start_frame[l][23:12];
      restart_due[l]    <= !high_difference[11];
    end
  end

  // --------------------------------------------------------------------------
  // Slot issue: lane n in the cycle with core_phase n + 1
  // --------------------------------------------------------------------------

  logic [1:0]             issue_lane;
  logic                   issue_valid;
  logic                   issue_restart;
  logic [23:0]            issue_freq;
  logic [LANES-1:0]       clear_pending;

  assign issue_lane  = core_phase - 2'd1;
  assign issue_valid = sample_valid && (core_phase != 2'd0) && (32'(issue_lane) < LANES);

  always_comb begin
    issue_restart = 1'b0;
    issue_freq    = 24'd0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_lane == 2'(l)) begin
        issue_restart = issue_valid && (sample_index == 4'd0) && clear_pending[l] && restart_due[l];
        issue_freq    = slot_freq[l];
      end
    end
  end

  // A clear waits for the first sample of its restart frame, so every slot
  // state starts on a frame boundary. It is armed three cycles after the
  // clear, once the restart flag has seen the new start frame. The lane keeps
  // the same two-cycle history of its allocation, so its copy arms the clear.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      clear_pending <= '0;
    else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_clear[l])
          clear_pending[l] <= 1'b0;
        else if (lane_settled[l])
          clear_pending[l] <= 1'b1;
        else if (issue_restart && issue_lane == 2'(l))
          clear_pending[l] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Item tags through oscillator and mixer
  // --------------------------------------------------------------------------

  localparam int MIX_STAGES = 7;

  logic [MIX_STAGES-1:0]      tag_valid;
  logic [MIX_STAGES-1:0]      tag_restart;
  logic [MIX_STAGES-1:0][3:0] tag_index;
  logic [MIX_STAGES-1:0][1:0] tag_lane;
  logic [23:0]                item_freq;
  logic [2:0][11:0]           item_i;
  logic [2:0][11:0]           item_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      tag_valid <= '0;
    end
    else begin
      tag_valid <= {tag_valid[MIX_STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_restart <= {tag_restart[MIX_STAGES-2:0], issue_restart};
    tag_index   <= {tag_index[MIX_STAGES-2:0], sample_index};
    tag_lane    <= {tag_lane[MIX_STAGES-2:0], issue_lane};
    item_freq   <= issue_freq;
    item_i      <= {item_i[1:0], sample_i};
    item_q      <= {item_q[1:0], sample_q};
  end

  // --------------------------------------------------------------------------
  // Oscillator
  // --------------------------------------------------------------------------

  logic [12:0] cosine;
  logic [12:0] sine;
  logic [12:0] sine_negated;

  nco u_nco (
    .clk          (clk_core),
    .item_valid   (tag_valid[0]),
    .item_restart (tag_restart[0]),
    .item_freq    (item_freq),
    .cosine       (cosine),
    .sine         (sine)
  );

  // The odd form 2u + 1 negates by inverting u.
  assign sine_negated = {~sine[12:1], sine[0]};

  // --------------------------------------------------------------------------
  // Complex mixer, multiplied by cos - j sin
  // --------------------------------------------------------------------------

  // The products carry the rounding 2^10 for the shift by 11.
  logic [25:0] mix_i_sum;
  logic [25:0] mix_i_carry;
  logic [25:0] mix_q_sum;
  logic [25:0] mix_q_carry;
  logic [13:0] mixed_i;
  logic [13:0] mixed_q;

  product_pair #(
    .A_WIDTH   (12),
    .B_WIDTH   (14),
    .SUM_WIDTH (26),
    .ROUND     (1024)
  ) u_mix_i (
    .clk       (clk_core),
    .a0        (item_i[2]),
    .b0        (14'(signed'(cosine))),
    .a1        (item_q[2]),
    .b1        (14'(signed'(sine))),
    .sum_row   (mix_i_sum),
    .carry_row (mix_i_carry)
  );

  product_pair #(
    .A_WIDTH   (12),
    .B_WIDTH   (14),
    .SUM_WIDTH (26),
    .ROUND     (1024)
  ) u_mix_q (
    .clk       (clk_core),
    .a0        (item_q[2]),
    .b0        (14'(signed'(cosine))),
    .a1        (item_i[2]),
    .b1        (14'(signed'(sine_negated))),
    .sum_row   (mix_q_sum),
    .carry_row (mix_q_carry)
  );

  // add the rows in two halves and take bits 24:11
  wire [1:0][25:0] mix_sum;
  wire [1:0][25:0] mix_carry;
  wire [1:0][13:0] mixed;

  assign mix_sum   = {mix_q_sum, mix_i_sum};
  assign mix_carry = {mix_q_carry, mix_i_carry};
  assign mixed_i   = mixed[0];
  assign mixed_q   = mixed[1];

  for (genvar c = 0; c < 2; c++) begin : g_mix_add
    logic [13:0] low_sum;
    logic        low_carry;
    logic [1:0]  low_bits;
    logic [11:0] high_sum;
    logic [11:0] high_carry_row;
    logic [11:0] high_result;
    logic [1:0]  result_low;

    assign low_sum  = {1'b0, mix_sum[c][12:0]} + {1'b0, mix_carry[c][12:0]};
    assign mixed[c] = {high_result, result_low};

    always_ff @(posedge clk_core) begin
      low_carry      <= low_sum[13];
      low_bits       <= low_sum[12:11];
      high_sum       <= mix_sum[c][24:13];
      high_carry_row <= mix_carry[c][24:13];
      high_result    <= high_sum + high_carry_row + 12'(low_carry);
      result_low     <= low_bits;
    end
  end

  // --------------------------------------------------------------------------
  // CIC, half-band and channel filter
  // --------------------------------------------------------------------------

  logic        cic_valid;
  logic        cic_restart;
  logic [3:0]  cic_index;
  logic [1:0]  cic_lane;
  logic [13:0] cic_i;
  logic [13:0] cic_q;
  logic        halfband_valid;
  logic        halfband_restart;
  logic [3:0]  halfband_index;
  logic [1:0]  halfband_lane;
  logic [13:0] halfband_i;
  logic [13:0] halfband_q;

  cic_decimator u_cic (
    .clk         (clk_core),
    .rst         (rst_core),
    .in_valid    (tag_valid[MIX_STAGES-1]),
    .in_restart  (tag_restart[MIX_STAGES-1]),
    .in_index    (tag_index[MIX_STAGES-1]),
    .in_lane     (tag_lane[MIX_STAGES-1]),
    .in_i        (mixed_i),
    .in_q        (mixed_q),
    .out_valid   (cic_valid),
    .out_restart (cic_restart),
    .out_index   (cic_index),
    .out_lane    (cic_lane),
    .out_i       (cic_i),
    .out_q       (cic_q)
  );

  halfband_decimator u_halfband (
    .clk         (clk_core),
    .rst         (rst_core),
    .in_valid    (cic_valid),
    .in_restart  (cic_restart),
    .in_index    (cic_index),
    .in_lane     (cic_lane),
    .in_i        (cic_i),
    .in_q        (cic_q),
    .out_valid   (halfband_valid),
    .out_restart (halfband_restart),
    .out_index   (halfband_index),
    .out_lane    (halfband_lane),
    .out_i       (halfband_i),
    .out_q       (halfband_q)
  );

  channel_filter #(
    .LANES (LANES)
  ) u_channel_filter (
    .clk        (clk_core),
    .rst        (rst_core),
    .in_valid   (halfband_valid),
    .in_restart (halfband_restart),
    .in_index   (halfband_index),
    .in_lane    (halfband_lane),
    .in_i       (halfband_i),
    .in_q       (halfband_q),
    .lane_width (slot_width),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  // --------------------------------------------------------------------------
  // Output label
  // --------------------------------------------------------------------------

  // The label changes some thirty cycles ahead of the lanes' samples, so its
  // subtraction takes two registers.
  logic [12:0] label_low;
  logic [11:0] label_high;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      label_low  <= 13'd0;
      label_high <= 12'd0;
      out_frame  <= 24'd0;
    end
    else begin
      label_low  <= {1'b0, newest_frame[11:0]} + {1'b0, ~OUTPUT_FRAME_OFFSET[11:0]} + 13'd1;
      label_high <= newest_frame[23:12];
      out_frame  <= {label_high + ~OUTPUT_FRAME_OFFSET[23:12] + 12'(label_low[12]), label_low[11:0]};
    end
  end

endmodule
