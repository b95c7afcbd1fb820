// ----------------------------------------------------------------------------
// lane_allocator_miter.sv
// Lane allocator against its mutated copy, given lanes only
// ----------------------------------------------------------------------------

module lane_allocator_miter #(
  parameter int LANES        = 2,
  parameter int NUM_CHANNELS = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic [1:0]                    core_phase,
  input  logic                          event_valid,
  input  logic                          event_start,
  input  logic [2:0]                    event_channel,
  input  logic [23:0]                   event_frame,
  input  logic [NUM_CHANNELS-1:0][23:0] cfg_ch_freq,
  input  logic [NUM_CHANNELS-1:0][1:0]  cfg_ch_width,
  input  logic [NUM_CHANNELS-1:0][15:0] cfg_ch_confirm,
  input  logic [LANES-1:0]              lane_busy,
  input  logic [LANES-1:0]              lane_complete,
  input  logic                          eng_queue_pop,
  output logic                          differ
);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------

  localparam int WIDTH = LANES * (1 + 3 + 24 + 2 + 16 + 1 + 1) + 24 + 1 + 2 + 2;

  logic [LANES-1:0][23:0] frozen_frame;
  logic [LANES-1:0][23:0] mutant_frame;
  logic [LANES-1:0]       frozen_given;
  logic [WIDTH-1:0]       frozen_rest;
  logic [WIDTH-1:0]       mutant_rest;

  lane_allocator #(
    .LANES        (LANES),
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_frozen (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .core_phase       (core_phase),
    .event_valid      (event_valid),
    .event_start      (event_start),
    .event_channel    (event_channel),
    .event_frame      (event_frame),
    .cfg_ch_freq      (cfg_ch_freq),
    .cfg_ch_width     (cfg_ch_width),
    .cfg_ch_confirm   (cfg_ch_confirm),
    .lane_busy        (lane_busy),
    .lane_complete    (lane_complete),
    .alloc_valid      (frozen_given),
    .lane_channel     (frozen_rest[LANES*3-1:0]),
    .lane_freq        (frozen_rest[LANES*27-1:LANES*3]),
    .lane_width       (frozen_rest[LANES*29-1:LANES*27]),
    .lane_confirm     (frozen_rest[LANES*45-1:LANES*29]),
    .lane_start_frame (frozen_frame),
    .end_valid        (frozen_rest[LANES*46-1:LANES*45]),
    .end_frame        (frozen_rest[LANES*46+23:LANES*46]),
    .queue_taken      (frozen_rest[LANES*47+23:LANES*46+24]),
    .eng_queue_valid  (frozen_rest[LANES*47+24]),
    .eng_queue_lane   (frozen_rest[LANES*47+26:LANES*47+25]),
    .eng_queue_pop    (eng_queue_pop),
    .count_dropped    (frozen_rest[LANES*47+27]),
    .count_start      (frozen_rest[LANES*47+28])
  );

  lane_allocator_mutant #(
    .LANES        (LANES),
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_mutant (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .core_phase       (core_phase),
    .event_valid      (event_valid),
    .event_start      (event_start),
    .event_channel    (event_channel),
    .event_frame      (event_frame),
    .cfg_ch_freq      (cfg_ch_freq),
    .cfg_ch_width     (cfg_ch_width),
    .cfg_ch_confirm   (cfg_ch_confirm),
    .lane_busy        (lane_busy),
    .lane_complete    (lane_complete),
    .alloc_valid      (mutant_rest[WIDTH-1:WIDTH-LANES]),
    .lane_channel     (mutant_rest[LANES*3-1:0]),
    .lane_freq        (mutant_rest[LANES*27-1:LANES*3]),
    .lane_width       (mutant_rest[LANES*29-1:LANES*27]),
    .lane_confirm     (mutant_rest[LANES*45-1:LANES*29]),
    .lane_start_frame (mutant_frame),
    .end_valid        (mutant_rest[LANES*46-1:LANES*45]),
    .end_frame        (mutant_rest[LANES*46+23:LANES*46]),
    .queue_taken      (mutant_rest[LANES*47+23:LANES*46+24]),
    .eng_queue_valid  (mutant_rest[LANES*47+24]),
    .eng_queue_lane   (mutant_rest[LANES*47+26:LANES*47+25]),
    .eng_queue_pop    (eng_queue_pop),
    .count_dropped    (mutant_rest[LANES*47+27]),
    .count_start      (mutant_rest[LANES*47+28])
  );

  assign frozen_rest[WIDTH-1:WIDTH-LANES] = frozen_given;

  // --------------------------------------------------------------------------
  // Lanes given since the last reset
  // --------------------------------------------------------------------------

  // A lane's start frame is compared from the cycle of its first allocation
  // on. Before it, no user of the lane reads the copy.
  logic [LANES-1:0] given;
  logic [LANES-1:0] compared;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      given <= '0;
    else
      given <= compared;
  end

  assign compared = given | frozen_given;

  always_comb begin
    differ = (frozen_rest !== mutant_rest);
    for (int l = 0; l < LANES; l++)
      if (compared[l] && frozen_frame[l] !== mutant_frame[l])
        differ = 1'b1;
  end

endmodule
