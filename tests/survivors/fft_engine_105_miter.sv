// ----------------------------------------------------------------------------
// fft_engine_105_miter.sv
// FFT engine against mutant 105 over shared stores
// ----------------------------------------------------------------------------

// The stores are cut out after elaboration, and both copies then read one
// free word per store and cycle. That stands for the real stores as long as
// both copies make the same accesses, which store_differ checks.
(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module fft_engine_105_miter #(
  parameter int LANES = 2
) (
  input  logic                    clk_core,
  input  logic                    rst_core,
  input  logic [1:0]              core_phase,
  input  logic                    eng_queue_valid,
  input  logic [1:0]              eng_queue_lane,
  input  logic [LANES-1:0][10:0]  lane_length,
  input  logic [LANES-1:0][26:0]  lane_power_sum,
  input  logic [LANES-1:0][2:0]   lane_channel,
  input  logic [LANES-1:0][1:0]   lane_width,
  input  logic [LANES-1:0][23:0]  lane_start_frame,
  input  logic [LANES-1:0][127:0] rd_data,
  input  logic                    result_accept,
  output logic                    differ,
  output logic                    store_differ,
  output logic                    state_differ,
  output logic                    value_differ,
  output logic                    phase_differ,
  output logic                    sequence_differ
);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------

  localparam int WIDTH = 1 + LANES + 8 + LANES + 1 + 2 + 10 + 16 + 17 + 11 + 3 + 2 + 24;

  logic [WIDTH-1:0] frozen_out;
  logic [WIDTH-1:0] mutant_out;

  fft_engine #(
    .LANES (LANES)
  ) u_frozen (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .core_phase         (core_phase),
    .eng_queue_valid    (eng_queue_valid),
    .eng_queue_lane     (eng_queue_lane),
    .eng_queue_pop      (frozen_out[0]),
    .lane_length        (lane_length),
    .lane_power_sum     (lane_power_sum),
    .lane_channel       (lane_channel),
    .lane_width         (lane_width),
    .lane_start_frame   (lane_start_frame),
    .eng_rd_en          (frozen_out[LANES:1]),
    .eng_rd_addr        (frozen_out[LANES+8:LANES+1]),
    .rd_data            (rd_data),
    .eng_read_done      (frozen_out[2*LANES+8:LANES+9]),
    .result_valid       (frozen_out[2*LANES+9]),
    .result_accept      (result_accept),
    .result_lane        (frozen_out[2*LANES+11:2*LANES+10]),
    .result_peak_bin    (frozen_out[2*LANES+21:2*LANES+12]),
    .result_phase       (frozen_out[2*LANES+37:2*LANES+22]),
    .result_mean        (frozen_out[2*LANES+54:2*LANES+38]),
    .result_length      (frozen_out[2*LANES+65:2*LANES+55]),
    .result_channel     (frozen_out[2*LANES+68:2*LANES+66]),
    .result_width       (frozen_out[2*LANES+70:2*LANES+69]),
    .result_start_frame (frozen_out[2*LANES+94:2*LANES+71])
  );

  fft_engine_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .core_phase         (core_phase),
    .eng_queue_valid    (eng_queue_valid),
    .eng_queue_lane     (eng_queue_lane),
    .eng_queue_pop      (mutant_out[0]),
    .lane_length        (lane_length),
    .lane_power_sum     (lane_power_sum),
    .lane_channel       (lane_channel),
    .lane_width         (lane_width),
    .lane_start_frame   (lane_start_frame),
    .eng_rd_en          (mutant_out[LANES:1]),
    .eng_rd_addr        (mutant_out[LANES+8:LANES+1]),
    .rd_data            (rd_data),
    .eng_read_done      (mutant_out[2*LANES+8:LANES+9]),
    .result_valid       (mutant_out[2*LANES+9]),
    .result_accept      (result_accept),
    .result_lane        (mutant_out[2*LANES+11:2*LANES+10]),
    .result_peak_bin    (mutant_out[2*LANES+21:2*LANES+12]),
    .result_phase       (mutant_out[2*LANES+37:2*LANES+22]),
    .result_mean        (mutant_out[2*LANES+54:2*LANES+38]),
    .result_length      (mutant_out[2*LANES+65:2*LANES+55]),
    .result_channel     (mutant_out[2*LANES+68:2*LANES+66]),
    .result_width       (mutant_out[2*LANES+70:2*LANES+69]),
    .result_start_frame (mutant_out[2*LANES+94:2*LANES+71])
  );

  assign differ = (frozen_out !== mutant_out);

  // --------------------------------------------------------------------------
  // Store accesses
  // --------------------------------------------------------------------------

  // An address counts only with its enable, and write data only with a
  // write.
  always_comb begin
    store_differ = (u_frozen.store_ce !== u_mutant.store_ce) || (u_frozen.store_we !== u_mutant.store_we);
    for (int s = 0; s < 4; s++) begin
      if (u_frozen.store_ce[s] && u_frozen.store_addr[s] !== u_mutant.store_addr[s])
        store_differ = 1'b1;
      if (u_frozen.store_we[s] && u_frozen.store_wdata !== u_mutant.store_wdata)
        store_differ = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Every register but best_value and the CORDIC's data
  // --------------------------------------------------------------------------

  // The list of register pairs is made from the engine's flops before the
  // proof, and sets state_differ.
`include "fft_engine_105_registers.svh"

  // --------------------------------------------------------------------------
  // Best value and the CORDIC's data
  // --------------------------------------------------------------------------

  // codes of the engine's and the CORDIC's states
  localparam logic [3:0] DIVIDE       = 4'd3;
  localparam logic [3:0] SEARCH       = 4'd8;
  localparam logic [3:0] SEARCH_DRAIN = 4'd9;
  localparam logic [3:0] PHASE        = 4'd10;
  localparam logic [3:0] HANDOFF      = 4'd11;

  localparam logic [2:0] CORDIC_IDLE   = 3'd0;
  localparam logic [2:0] ROTATE_LOW    = 3'd2;
  localparam logic [2:0] ROTATE_MIDDLE = 3'd3;
  localparam logic [2:0] ROTATE_HIGH   = 3'd4;

  logic [3:0] state;
  logic [2:0] cordic_state;
  logic       scored;

  assign state        = u_frozen.state;
  assign cordic_state = u_frozen.u_cordic.state;
  assign scored       = (u_frozen.best_score != 16'd0);

  // A non-zero best_score was loaded together with best_value, in both
  // copies alike.
  assign value_differ = scored && (u_frozen.best_value != u_mutant.best_value);

  // The CORDIC's data may differ only while best_score is 0, which masks
  // result_phase. Each step's terms and carries count only from the cycle
  // in which they are loaded.
  always_comb begin
    phase_differ = 1'b0;
    if (state == PHASE && scored && !u_frozen.cordic_start) begin
      if (u_frozen.u_cordic.x != u_mutant.u_cordic.x || u_frozen.u_cordic.y != u_mutant.u_cordic.y
          || u_frozen.u_cordic.angle != u_mutant.u_cordic.angle)
        phase_differ = 1'b1;
      if (cordic_state inside {ROTATE_LOW, ROTATE_MIDDLE, ROTATE_HIGH}
          && (u_frozen.u_cordic.subtract != u_mutant.u_cordic.subtract
              || u_frozen.u_cordic.x_term != u_mutant.u_cordic.x_term
              || u_frozen.u_cordic.y_term != u_mutant.u_cordic.y_term
              || u_frozen.u_cordic.angle_term != u_mutant.u_cordic.angle_term))
        phase_differ = 1'b1;
      if (cordic_state inside {ROTATE_MIDDLE, ROTATE_HIGH}
          && (u_frozen.u_cordic.x_carry != u_mutant.u_cordic.x_carry
              || u_frozen.u_cordic.y_carry != u_mutant.u_cordic.y_carry))
        phase_differ = 1'b1;
      if (cordic_state == ROTATE_MIDDLE && u_frozen.u_cordic.angle_carry != u_mutant.u_cordic.angle_carry)
        phase_differ = 1'b1;
    end
    if (state == HANDOFF && scored && u_frozen.u_cordic.angle != u_mutant.u_cordic.angle)
      phase_differ = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sequencer of the frozen copy
  // --------------------------------------------------------------------------

  // The relations above hold only if best_score stays put from the
  // CORDIC's start to the hand-off, so no score may arrive after the last
  // window's. Both copies share these registers, so the frozen copy alone
  // is checked.

  // Search stages from the bin address to window_complete: bin stage,
  // position, the 14 tag stages, the power tag and the three complete
  // delays.
  localparam int STAGES       = 21;
  localparam int LAST_SLOT    = 11;
  localparam int WINDOW_WAIT  = 51;
  localparam int WINDOW_ITEMS = 2 * (LAST_SLOT + 1);
  localparam int DIVIDE_STEPS = 18;

  logic [STAGES:1] item;
  logic [STAGES:1] last_bin;
  logic [2:0]      item_window [1:17];

  always_comb begin
    item[1]         = u_frozen.bin_stage_valid;
    last_bin[1]     = u_frozen.bin_stage_valid && u_frozen.bin_stage_half
                   && u_frozen.bin_stage_slot == 4'(LAST_SLOT);
    item_window[1]  = u_frozen.bin_stage_window;
    item[2]         = u_frozen.position_valid;
    last_bin[2]     = u_frozen.position_valid && u_frozen.position_half
                   && u_frozen.position_slot == 4'(LAST_SLOT);
    item_window[2]  = u_frozen.position_window;
    for (int n = 0; n < 14; n++) begin
      item[n+3]        = u_frozen.tag_pipe[n].valid;
      last_bin[n+3]    = u_frozen.tag_pipe[n].valid && u_frozen.tag_pipe[n].split
                      && u_frozen.tag_pipe[n].slot == 4'(LAST_SLOT);
      item_window[n+3] = u_frozen.tag_pipe[n].window;
    end
    item[17]        = u_frozen.power_tag.valid;
    last_bin[17]    = u_frozen.power_tag.valid && u_frozen.power_tag.split
                   && u_frozen.power_tag.slot == 4'(LAST_SLOT);
    item_window[17] = u_frozen.power_tag.window;
    for (int n = 0; n < 3; n++) begin
      item[n+18]     = u_frozen.complete_delay[n];
      last_bin[n+18] = u_frozen.complete_delay[n];
    end
    item[21]        = u_frozen.window_complete;
    last_bin[21]    = u_frozen.window_complete;
  end

  // A window's last bin travels alone through the stages, one a cycle,
  // and completes the window at stage 21. The next window's last bin
  // follows after the wait and 24 search cycles.
  logic [7:0] next_complete;
  logic [7:0] divider_left;

  always_comb begin
    next_complete = 8'd255;
    for (int k = 1; k <= STAGES; k++)
      if (last_bin[k])
        next_complete = 8'(STAGES - k);
    if (state == SEARCH && last_bin == '0)
      next_complete = (u_frozen.search_wait == 7'd0)
                    ? 8'(WINDOW_ITEMS - 1 + STAGES) - 8'({u_frozen.search_slot, u_frozen.search_half})
                    : 8'(WINDOW_ITEMS - 1 + STAGES) + 8'(u_frozen.search_wait);
  end

  // cycles until the divider's done, while it is busy
  assign divider_left = 8'({u_frozen.u_divider.steps_left, 2'b00}) - 8'(u_frozen.u_divider.phase);

  always_comb begin
    sequence_differ = 1'b0;

    // legal codes and counters
    if (state > HANDOFF || cordic_state > ROTATE_HIGH)
      sequence_differ = 1'b1;
    if (u_frozen.search_active && state != SEARCH)
      sequence_differ = 1'b1;
    if (u_frozen.u_divider.busy
        && (u_frozen.u_divider.done || u_frozen.u_divider.steps_left == 5'd0
            || u_frozen.u_divider.steps_left > 5'(DIVIDE_STEPS)
            || u_frozen.u_divider.last_phase != (u_frozen.u_divider.phase == 2'd3)))
      sequence_differ = 1'b1;

    // CORDIC runs inside PHASE alone
    if (u_frozen.cordic_start && (state != PHASE || cordic_state != CORDIC_IDLE || u_frozen.u_cordic.done))
      sequence_differ = 1'b1;
    if (cordic_state != CORDIC_IDLE && (state != PHASE || u_frozen.u_cordic.done))
      sequence_differ = 1'b1;
    if (u_frozen.u_cordic.done && state != PHASE)
      sequence_differ = 1'b1;

    case (state)
      DIVIDE: begin
        if (last_bin != '0 || u_frozen.u_divider.busy == u_frozen.u_divider.done)
          sequence_differ = 1'b1;
      end

      SEARCH: begin
        if (u_frozen.search_active != (u_frozen.search_wait == 7'd0) || u_frozen.search_slot > 4'(LAST_SLOT))
          sequence_differ = 1'b1;
        if (u_frozen.search_wait != 7'd0 && {u_frozen.search_slot, u_frozen.search_half} != 5'd0)
          sequence_differ = 1'b1;
        for (int k = 1; k <= STAGES; k++)
          if (last_bin[k] && u_frozen.search_wait != 7'(WINDOW_WAIT + 1 - k))
            sequence_differ = 1'b1;
        for (int k = 1; k <= 17; k++)
          if (last_bin[k] && item_window[k] != u_frozen.search_window - 3'd1)
            sequence_differ = 1'b1;
        if (last_bin[STAGES:18] != '0 && u_frozen.window_done != u_frozen.search_window - 3'd1)
          sequence_differ = 1'b1;
        if (last_bin == '0 && u_frozen.search_window != 3'd0
            && u_frozen.candidate_window != u_frozen.search_window - 3'd1)
          sequence_differ = 1'b1;
      end

      SEARCH_DRAIN: begin
        for (int k = 2; k <= STAGES; k++)
          for (int j = 1; j < k; j++)
            if (last_bin[k] && item[j])
              sequence_differ = 1'b1;
        if (last_bin != '0 && u_frozen.candidate_window == u_frozen.last_window)
          sequence_differ = 1'b1;
        if (last_bin == '0
            && (item != '0 || u_frozen.candidate_pending != (u_frozen.u_divider.busy || u_frozen.u_divider.done)
                || (u_frozen.score_ready && u_frozen.candidate_pending)))
          sequence_differ = 1'b1;
      end

      PHASE, HANDOFF: begin
        if (item != '0 || u_frozen.candidate_pending || u_frozen.score_ready
            || u_frozen.u_divider.busy || u_frozen.u_divider.done)
          sequence_differ = 1'b1;
      end

      default: begin
        if (last_bin != '0 || u_frozen.u_divider.busy || u_frozen.u_divider.done)
          sequence_differ = 1'b1;
      end
    endcase

    // A window's divide ends at least two cycles before the next window
    // completes, so its score is taken before the candidate is replaced.
    if (state inside {SEARCH, SEARCH_DRAIN}) begin
      if (u_frozen.u_divider.busy && divider_left + 8'd2 > next_complete)
        sequence_differ = 1'b1;
      if (u_frozen.u_divider.done && next_complete < 8'd2)
        sequence_differ = 1'b1;
      if (u_frozen.score_ready && next_complete < 8'd1)
        sequence_differ = 1'b1;
    end
  end

endmodule
