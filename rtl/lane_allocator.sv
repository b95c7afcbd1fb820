// ----------------------------------------------------------------------------
// lane_allocator.sv
// Lane assignment, frozen lane configuration and engine queue
// ----------------------------------------------------------------------------

module lane_allocator #(
  parameter int LANES        = 2,
  parameter int NUM_CHANNELS = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic [1:0]                    core_phase,

  // channel events, clk_quarter
  input  logic                          event_valid,
  input  logic                          event_start,
  input  logic [2:0]                    event_channel,
  input  logic [23:0]                   event_frame,

  // configuration shadow
  input  logic [NUM_CHANNELS-1:0][23:0] cfg_ch_freq,
  input  logic [NUM_CHANNELS-1:0][1:0]  cfg_ch_width,
  input  logic [NUM_CHANNELS-1:0][15:0] cfg_ch_confirm,

  // lanes
  input  logic [LANES-1:0]              lane_busy,
  input  logic [LANES-1:0]              lane_complete,
  output logic [LANES-1:0]              alloc_valid,
  output logic [LANES-1:0][2:0]         lane_channel,
  output logic [LANES-1:0][23:0]        lane_freq,
  output logic [LANES-1:0][1:0]         lane_width,
  output logic [LANES-1:0][15:0]        lane_confirm,
  output logic [LANES-1:0][23:0]        lane_start_frame,
  output logic [LANES-1:0]              end_valid,
  output logic [23:0]                   end_frame,
  output logic [LANES-1:0]              queue_taken,

  // engine queue
  output logic                          eng_queue_valid,
  output logic [1:0]                    eng_queue_lane,
  input  logic                          eng_queue_pop,

  // counter pulses
  output logic                          count_dropped,
  output logic                          count_start
);

  // --------------------------------------------------------------------------
  // Event capture, once per clk_quarter cycle
  // --------------------------------------------------------------------------

  logic        event_taken;
  logic        taken_start;
  logic [2:0]  taken_channel;
  logic [23:0] taken_frame;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      event_taken <= 1'b0;
    else
      event_taken <= (core_phase == 2'd0) && event_valid;
  end

  always_ff @(posedge clk_core) begin
    if (core_phase == 2'd0) begin
      taken_start   <= event_start;
      taken_channel <= event_channel;
      taken_frame   <= event_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Lowest free lane
  // --------------------------------------------------------------------------

  logic             lane_found;
  logic [1:0]       free_lane;

  always_comb begin
    lane_found = 1'b0;
    free_lane  = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!lane_busy[l]) begin
        lane_found = 1'b1;
        free_lane  = 2'(l);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Starts, ends and channel bursts
  // --------------------------------------------------------------------------

  // A channel is in a burst from its start to its end, in undelayed frames.
  // channel_lane remembers the lane of its latest burst, for the end event.
  logic [NUM_CHANNELS-1:0]      channel_held;
  logic [NUM_CHANNELS-1:0][1:0] channel_lane;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      channel_held  <= '0;
      alloc_valid   <= '0;
      end_valid     <= '0;
      count_dropped <= 1'b0;
      count_start   <= 1'b0;
    end
    else begin
      alloc_valid   <= '0;
      end_valid     <= '0;
      count_dropped <= 1'b0;
      count_start   <= 1'b0;

      if (event_taken && taken_start) begin
        if (lane_found) begin
          for (int l = 0; l < LANES; l++) begin
            if (free_lane == 2'(l))
              alloc_valid[l] <= 1'b1;
          end
          count_start <= 1'b1;
          // A lane given to a new burst ends any older association.
          for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (channel_lane[c] == free_lane)
              channel_held[c] <= 1'b0;
          end
          channel_held[taken_channel] <= 1'b1;
          channel_lane[taken_channel] <= free_lane;
        end
        else begin
          count_dropped               <= 1'b1;
          channel_held[taken_channel] <= 1'b0;
        end
      end

      if (event_taken && !taken_start) begin
        for (int l = 0; l < LANES; l++) begin
          if (channel_held[taken_channel] && channel_lane[taken_channel] == 2'(l))
            end_valid[l] <= 1'b1;
        end
        channel_held[taken_channel] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (event_taken && !taken_start)
      end_frame <= taken_frame;
  end

  // --------------------------------------------------------------------------
  // Frozen lane configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      lane_channel     <= '0;
      lane_freq        <= '0;
      lane_width       <= '0;
      lane_confirm     <= '0;
      lane_start_frame <= '0;
    end
    else if (event_taken && taken_start && lane_found) begin
      lane_channel[free_lane]     <= taken_channel;
      lane_freq[free_lane]        <= cfg_ch_freq[taken_channel];
      lane_width[free_lane]       <= cfg_ch_width[taken_channel];
      lane_confirm[free_lane]     <= cfg_ch_confirm[taken_channel];
      lane_start_frame[free_lane] <= taken_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Engine queue in order of capture completion
  // --------------------------------------------------------------------------

  // Completions wait in one flag per lane and enter the queue one per cycle,
  // lowest lane first, so two in one cycle keep lane order.
  logic [LANES-1:0]       push_waiting;
  logic                   push;
  logic [1:0]             push_lane;
  logic [LANES-1:0][1:0]  queue_lane;
  logic [2:0]             queue_count;
  logic                   pop;

  always_comb begin
    push      = 1'b0;
    push_lane = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (push_waiting[l]) begin
        push      = 1'b1;
        push_lane = 2'(l);
      end
    end
  end

  assign pop             = eng_queue_pop && (queue_count != 3'd0);
  assign eng_queue_valid = (queue_count != 3'd0);
  assign eng_queue_lane  = queue_lane[0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      push_waiting <= '0;
      queue_count  <= 3'd0;
      queue_lane   <= '0;
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_complete[l])
          push_waiting[l] <= 1'b1;
        else if (push && push_lane == 2'(l))
          push_waiting[l] <= 1'b0;
      end

      for (int n = 0; n < LANES; n++) begin
        if (pop)
          queue_lane[n] <= (n + 1 < LANES) ? queue_lane[(n+1)%LANES] : 2'd0;
      end
      if (push)
        queue_lane[3'(queue_count) - 3'(pop)] <= push_lane;

      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      queue_taken[l] = pop && (queue_lane[0] == 2'(l));
    end
  end

endmodule
