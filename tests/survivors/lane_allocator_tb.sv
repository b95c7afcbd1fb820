// ----------------------------------------------------------------------------
// lane_allocator_tb.sv
// Frozen lane copies of the lane allocator
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lane_allocator_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  LANES          = 2;
  localparam int  NUM_CHANNELS   = 8;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam int  RESET_CYCLES   = 40;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  ROUNDS         = 64;
  localparam int  MAX_ERRORS     = 20;
  localparam real WATCHDOG_NS    = 1.0e5;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic                          clk_core       = 1'b0;
  logic                          rst_core       = 1'b1;
  logic [1:0]                    core_phase     = 2'd0;
  logic                          event_valid    = 1'b0;
  logic                          event_start    = 1'b0;
  logic [2:0]                    event_channel  = 3'd0;
  logic [23:0]                   event_frame    = 24'd0;
  logic [NUM_CHANNELS-1:0][23:0] cfg_ch_freq;
  logic [NUM_CHANNELS-1:0][1:0]  cfg_ch_width;
  logic [NUM_CHANNELS-1:0][15:0] cfg_ch_confirm;
  logic [LANES-1:0]              lane_busy      = '0;
  logic [LANES-1:0]              lane_release   = '0;
  logic [LANES-1:0]              lane_complete  = '0;
  logic                          eng_queue_pop  = 1'b0;
  wire  [LANES-1:0]              alloc_valid;
  wire  [LANES-1:0][2:0]         lane_channel;
  wire  [LANES-1:0][23:0]        lane_freq;
  wire  [LANES-1:0][1:0]         lane_width;
  wire  [LANES-1:0][15:0]        lane_confirm;
  wire  [LANES-1:0][23:0]        lane_start_frame;
  wire  [LANES-1:0]              end_valid;
  wire  [23:0]                   end_frame;
  wire  [LANES-1:0]              queue_taken;
  wire                           eng_queue_valid;
  wire  [1:0]                    eng_queue_lane;
  wire                           count_dropped;
  wire                           count_start;

  lane_allocator #(
    .LANES        (LANES),
    .NUM_CHANNELS (NUM_CHANNELS)
  ) dut (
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
    .alloc_valid      (alloc_valid),
    .lane_channel     (lane_channel),
    .lane_freq        (lane_freq),
    .lane_width       (lane_width),
    .lane_confirm     (lane_confirm),
    .lane_start_frame (lane_start_frame),
    .end_valid        (end_valid),
    .end_frame        (end_frame),
    .queue_taken      (queue_taken),
    .eng_queue_valid  (eng_queue_valid),
    .eng_queue_lane   (eng_queue_lane),
    .eng_queue_pop    (eng_queue_pop),
    .count_dropped    (count_dropped),
    .count_start      (count_start)
  );

  // --------------------------------------------------------------------------
  // Clock, phase and watchdog
  // --------------------------------------------------------------------------

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core)
    core_phase <= core_phase + 2'd1;

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR at %0.3f ns: watchdog", $realtime);
    $display("BENCH FAIL (stopped)");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Expected lane copies
  // --------------------------------------------------------------------------

  int          errors  = 0;
  int          starts  = 0;
  int          dropped = 0;
  logic [2:0]  expected_channel [LANES];
  logic [23:0] expected_freq    [LANES];
  logic [1:0]  expected_width   [LANES];
  logic [15:0] expected_confirm [LANES];
  logic [23:0] expected_frame   [LANES];

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  always @(posedge clk_core) begin
    if (count_start)
      starts <= starts + 1;
    if (count_dropped)
      dropped <= dropped + 1;
  end

  // A lane is busy from its allocation to its release.
  always @(posedge clk_core)
    lane_busy <= (lane_busy | alloc_valid) & ~lane_release;

  task automatic check_lane(input int l, input string label);
    if (lane_channel[l] !== expected_channel[l])
      fail($sformatf("%s: lane %0d channel %0d, expected %0d", label, l, lane_channel[l], expected_channel[l]));
    if (lane_freq[l] !== expected_freq[l])
      fail($sformatf("%s: lane %0d CH_FREQ %06h, expected %06h", label, l, lane_freq[l], expected_freq[l]));
    if (lane_width[l] !== expected_width[l])
      fail($sformatf("%s: lane %0d width %0d, expected %0d", label, l, lane_width[l], expected_width[l]));
    if (lane_confirm[l] !== expected_confirm[l])
      fail($sformatf("%s: lane %0d confirm %04h, expected %04h", label, l, lane_confirm[l], expected_confirm[l]));
    if (lane_start_frame[l] !== expected_frame[l])
      fail($sformatf("%s: lane %0d start frame %06h, expected %06h", label, l, lane_start_frame[l],
                     expected_frame[l]));
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // New register values for every channel, as a reload would bring them
  task automatic reload_channels();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      cfg_ch_freq[c]    = 24'($urandom);
      cfg_ch_width[c]   = 2'($urandom);
      cfg_ch_confirm[c] = 16'($urandom);
    end
  endtask

  // One event, held for one clk_quarter cycle from a phase 0 edge
  task automatic send_start(input logic [2:0] channel, input logic [23:0] frame);
    do @(negedge clk_core); while (core_phase != 2'd0);
    event_valid   = 1'b1;
    event_start   = 1'b1;
    event_channel = channel;
    event_frame   = frame;
    repeat (4) @(negedge clk_core);
    event_valid   = 1'b0;
    event_start   = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  // The lowest free lane takes the start and copies the channel's values.
  task automatic start_burst(input logic [2:0] channel, input logic [23:0] frame, input int expected_lane);
    send_start(channel, frame);
    if (expected_lane >= 0) begin
      expected_channel[expected_lane] = channel;
      expected_freq[expected_lane]    = cfg_ch_freq[channel];
      expected_width[expected_lane]   = cfg_ch_width[channel];
      expected_confirm[expected_lane] = cfg_ch_confirm[channel];
      expected_frame[expected_lane]   = frame;
    end
  endtask

  task automatic release_lane(input int l);
    @(negedge clk_core);
    lane_release[l] = 1'b1;
    @(negedge clk_core);
    lane_release[l] = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  initial begin : sequencer
    int          expected_starts;
    int          expected_dropped;
    logic [23:0] frame;

    reload_channels();
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    // Lane 0 holds a burst while lane 1 is given out again and again, then
    // the roles swap. Frames differ in every bit, so any bit of one lane's
    // copy that follows the other lane's start frame shows.
    expected_starts  = 0;
    expected_dropped = 0;
    frame            = 24'h07_FFF0;
    start_burst(3'd2, frame, 0);
    expected_starts++;
    check_lane(0, "first start");

    for (int round = 0; round < ROUNDS; round++) begin
      int busy_lane;
      int free_lane;
      busy_lane = (round < ROUNDS / 2) ? 0 : 1;
      free_lane = 1 - busy_lane;
      if (round == ROUNDS / 2) begin
        frame = ~expected_frame[0];
        start_burst(3'(round), frame, 1);
        expected_starts++;
        check_lane(1, "lane 1 given while lane 0 is busy");
        release_lane(0);
      end
      reload_channels();
      frame = (round % 2 == 0) ? ~expected_frame[busy_lane] : 24'($urandom);
      start_burst(3'($urandom), frame, free_lane);
      expected_starts++;
      check_lane(busy_lane, $sformatf("round %0d, busy lane kept", round));
      check_lane(free_lane, $sformatf("round %0d, new start", round));

      // both busy: the start is dropped and no copy changes
      start_burst(3'($urandom), ~frame, -1);
      expected_dropped++;
      check_lane(0, $sformatf("round %0d, dropped start", round));
      check_lane(1, $sformatf("round %0d, dropped start", round));
      release_lane(free_lane);
    end

    if (starts != expected_starts)
      fail($sformatf("%0d start counts, expected %0d", starts, expected_starts));
    if (dropped != expected_dropped)
      fail($sformatf("%0d drop counts, expected %0d", dropped, expected_dropped));

    $display("checked %0d starts and %0d dropped starts", expected_starts, expected_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
