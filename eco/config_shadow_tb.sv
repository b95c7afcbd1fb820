// ----------------------------------------------------------------------------
// config_shadow_tb.sv
// Reload handshake bench of the configuration shadow
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module config_shadow_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  CHANNELS          = 8;
  localparam real CORE_PERIOD_NS    = 1.0;
  localparam real HCLK_PERIOD_NS    = 5.0;
  localparam real HCLK_OFFSET_NS    = 1.37;
  localparam int  ROUND_TRIP_CYCLES = 4;
  localparam int  HANDSHAKE_LIMIT   = 200;
  localparam int  RELEASE_EDGES     = 32;
  localparam int  LAUNCH_CYCLES     = 4;
  localparam int  FIRST_OFFSET      = -15;
  localparam int  LAST_OFFSET       = 24;
  localparam int  RESET_LENGTHS     = 3;
  localparam int  HCLK_PHASES       = 4;
  localparam real HCLK_PHASE_STEP   = 0.25;
  localparam int  FAULTS_SHOWN      = 3;
  localparam int  MAX_ERRORS        = 20;
  localparam real WATCHDOG_NS       = 1.0e6;

  // rst_core_n edges sampled low, giving rst_core 39, 47 and 60 cycles long
  localparam int  PIN_LOW_EDGES     [0:RESET_LENGTHS-1] = '{8, 16, 29};

  // kinds of fault
  localparam int  LATE_ACKNOWLEDGE  = 0;
  localparam int  LATE_RELEASE      = 1;
  localparam int  LEFT_DEFAULTS     = 2;
  localparam int  WRONG_IMAGE       = 3;
  localparam int  KINDS             = 4;

  // --------------------------------------------------------------------------
  // Register image
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                       enable;
    logic [15:0]                bin_on;
    logic [15:0]                bin_off;
    logic [CHANNELS-1:0]        ch_enable;
    logic [CHANNELS-1:0][1:0]   ch_width;
    logic [CHANNELS-1:0][23:0]  ch_freq;
    logic [CHANNELS-1:0][15:0]  ch_thresh;
    logic [CHANNELS-1:0][15:0]  ch_confirm;
  } image_t;

  // register reset values, which the shadow holds in a core reset
  function automatic image_t default_image();
    image_t value;
    value.enable    = 1'b0;
    value.bin_on    = 16'h0400;
    value.bin_off   = 16'h0200;
    value.ch_enable = '0;
    value.ch_width  = '0;
    value.ch_freq   = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      value.ch_thresh[n]  = 16'h0100;
      value.ch_confirm[n] = 16'h0040;
    end
    default_image = value;
  endfunction

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic       clk_core           = 1'b0;
  logic       rst_core           = 1'b1;
  logic       divider_clear      = 1'b1;
  logic [1:0] core_phase         = 2'd3;
  logic       hclk               = 1'b0;
  logic       reload_request     = 1'b0;
  wire        reload_acknowledge;
  image_t     image              = '0;
  image_t     shadow;

  config_shadow dut (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .core_phase         (core_phase),
    .reload_request     (reload_request),
    .reload_acknowledge (reload_acknowledge),
    .reg_enable         (image.enable),
    .reg_bin_on         (image.bin_on),
    .reg_bin_off        (image.bin_off),
    .reg_ch_enable      (image.ch_enable),
    .reg_ch_width       (image.ch_width),
    .reg_ch_freq        (image.ch_freq),
    .reg_ch_thresh      (image.ch_thresh),
    .reg_ch_confirm     (image.ch_confirm),
    .cfg_enable         (shadow.enable),
    .cfg_bin_on         (shadow.bin_on),
    .cfg_bin_off        (shadow.bin_off),
    .cfg_ch_enable      (shadow.ch_enable),
    .cfg_ch_width       (shadow.ch_width),
    .cfg_ch_freq        (shadow.ch_freq),
    .cfg_ch_thresh      (shadow.ch_thresh),
    .cfg_ch_confirm     (shadow.ch_confirm)
  );

  // --------------------------------------------------------------------------
  // Clocks, phase and watchdog
  // --------------------------------------------------------------------------

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // hclk is asynchronous, so its edges are kept off the clk_core grid. A
  // test moves them by one phase step by setting hclk_shift, which
  // stretches one low phase.
  bit hclk_shift = 0;

  initial begin
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      if (hclk_shift) begin
        #(HCLK_PHASE_STEP);
        hclk_shift = 0;
      end
    end
  end

  // core_phase as the clock generator gives it: 3 while the divider is held
  // clear, then 0 from its restart
  always @(posedge clk_core)
    core_phase <= divider_clear ? 2'd3 : core_phase + 2'd1;

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog: run passed its expected end");
  end

  // --------------------------------------------------------------------------
  // hclk side
  // --------------------------------------------------------------------------

  // two-stage synchronizers of the acknowledge and of rst_core
  logic acknowledge_first  = 1'b0;
  logic acknowledge_synced = 1'b0;
  logic reset_first        = 1'b1;
  logic reset_synced       = 1'b1;

  always @(posedge hclk) begin
    acknowledge_first  <= reload_acknowledge;
    acknowledge_synced <= acknowledge_first;
    reset_first        <= rst_core;
    reset_synced       <= reset_first;
  end

  // --------------------------------------------------------------------------
  // State and messages
  // --------------------------------------------------------------------------

  int          errors          = 0;
  int          reloads         = 0;
  int          resets_run      = 0;
  int          resets_faulty   = 0;
  int          round_trip_most = 0;
  int          kind_runs       [0:KINDS-1];
  bit          kind_in_run     [0:KINDS-1];
  bit          run_faulty      = 0;
  bit          reset_edge_seen = 0;
  bit          fresh_launched  = 0;
  bit          watching        = 0;
  real         hclk_moved_ns   = 0.0;
  string       run_label       = "";
  logic [31:0] random_state    = 32'h3A5C_96E1;

  task automatic abort(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL (stopped)");
    $finish;
    forever @(posedge clk_core);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      abort("too many errors");
  endtask

  // In the reset sweep each kind of fault is taken once a run, and the first
  // few of each kind are shown in full.
  task automatic fault(input int kind, input string message);
    if (!watching) begin
      fail(message);
      return;
    end
    if (kind_in_run[kind])
      return;
    kind_in_run[kind] = 1;
    kind_runs[kind]   = kind_runs[kind] + 1;
    if (!run_faulty)
      resets_faulty = resets_faulty + 1;
    run_faulty = 1;
    if (kind_runs[kind] <= FAULTS_SHOWN)
      fail({message, " (", run_label, ")"});
    else
      errors = errors + 1;
  endtask

  function automatic string describe_difference(input image_t value, input image_t want);
    string text;
    text = "";
    if (value.enable !== want.enable)
      text = $sformatf("enable %b, expected %b", value.enable, want.enable);
    else if (value.bin_on !== want.bin_on || value.bin_off !== want.bin_off)
      text = $sformatf("bin on %04h off %04h, expected %04h %04h", value.bin_on, value.bin_off, want.bin_on,
                       want.bin_off);
    else
      for (int n = 0; n < CHANNELS && text == ""; n++)
        if (value.ch_enable[n] !== want.ch_enable[n] || value.ch_width[n] !== want.ch_width[n]
            || value.ch_freq[n] !== want.ch_freq[n] || value.ch_thresh[n] !== want.ch_thresh[n]
            || value.ch_confirm[n] !== want.ch_confirm[n])
          text = $sformatf("channel %0d enable %b width %0d freq %06h thresh %04h confirm %04h, expected %b %0d %06h %04h %04h",
                           n, value.ch_enable[n], value.ch_width[n], value.ch_freq[n], value.ch_thresh[n],
                           value.ch_confirm[n], want.ch_enable[n], want.ch_width[n], want.ch_freq[n],
                           want.ch_thresh[n], want.ch_confirm[n]);
    describe_difference = text;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    next_random = {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  task automatic random_image(output image_t value);
    logic [$bits(image_t)+31:0] bits;
    for (int word = 0; word * 32 < $bits(image_t); word++) begin
      random_state           = next_random(random_state);
      bits[word * 32 +: 32] = random_state;
    end
    value = image_t'(bits[$bits(image_t)-1:0]);
  endtask

  // --------------------------------------------------------------------------
  // Shadow in a core reset
  // --------------------------------------------------------------------------

  // From the first clk_core edge that samples rst_core high until the hclk
  // side launches its reload after the release, the shadow holds the
  // defaults.
  always @(posedge clk_core)
    if (rst_core === 1'b1)
      reset_edge_seen <= 1;

  always @(negedge clk_core)
    if (reset_edge_seen && !fresh_launched && shadow !== default_image())
      fault(LEFT_DEFAULTS, $sformatf("shadow left its defaults in a core reset or before the reload after it: %s",
                                     describe_difference(shadow, default_image())));

  // --------------------------------------------------------------------------
  // Requester
  // --------------------------------------------------------------------------

  // Four-phase reload as the register side runs it: the image is set up
  // while the handshake is idle, the request rises at an hclk edge, the
  // acknowledge passes two stages, and the edge that sees it drops the
  // request. round_trip is the number of hclk cycles from the launch to that
  // edge. A reload that may load ends the watch on the defaults.
  task automatic reload(input image_t value, input bit may_load, output int round_trip);
    int waited;
    @(negedge hclk);
    image = value;
    @(posedge hclk);
    reload_request = 1'b1;
    if (may_load)
      fresh_launched = 1;
    round_trip = 0;
    do begin
      @(posedge hclk);
      round_trip = round_trip + 1;
    end while (acknowledge_synced !== 1'b1 && round_trip < HANDSHAKE_LIMIT);
    if (acknowledge_synced !== 1'b1)
      abort($sformatf("no reload acknowledge within %0d hclk cycles", HANDSHAKE_LIMIT));
    reload_request = 1'b0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited = waited + 1;
    end while (acknowledge_synced !== 1'b0 && waited < HANDSHAKE_LIMIT);
    if (acknowledge_synced !== 1'b0)
      abort($sformatf("reload acknowledge still high %0d hclk cycles after the request fell", HANDSHAKE_LIMIT));
    if (waited > ROUND_TRIP_CYCLES)
      fault(LATE_RELEASE, $sformatf("reload acknowledge fell %0d hclk cycles after the request, at most %0d expected",
                                    waited, ROUND_TRIP_CYCLES));
    if (round_trip > round_trip_most)
      round_trip_most = round_trip;
    reloads = reloads + 1;
  endtask

  // A reload out of reset loads exactly the image presented.
  task automatic reload_and_check(input string label);
    image_t value;
    int     round_trip;
    random_image(value);
    reload(value, 1, round_trip);
    if (round_trip > ROUND_TRIP_CYCLES)
      fault(LATE_ACKNOWLEDGE, $sformatf("%s: reload acknowledge not seen within one round trip (%0d hclk cycles, at most %0d)",
                                        label, round_trip, ROUND_TRIP_CYCLES));
    if (shadow !== value)
      fault(WRONG_IMAGE, $sformatf("%s: reload loaded %s", label, describe_difference(shadow, value)));
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // Timed as the clock generator times it for a pin held low for low_edges
  // clk_core edges: the divider clear first, rst_core seen one edge later
  // and for low_edges + 31 edges in all, released in the cycle before phase 0.
  task automatic core_reset(input int low_edges);
    @(negedge clk_core);
    divider_clear = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (low_edges - 2) @(negedge clk_core);
    divider_clear = 1'b0;
    repeat (RELEASE_EDGES + 1) @(negedge clk_core);
    rst_core = 1'b0;
  endtask

  // The reload launches LAUNCH_CYCLES hclk cycles after a reference edge,
  // and the first clk_core edge that samples rst_core high falls offset
  // clk_core cycles from the launch (up to one cycle later). After the
  // release the register side sees the reset end and reloads in full.
  task automatic reset_run(input int low_edges, input int offset);
    image_t in_flight;
    int     round_trip;
    int     waited;
    run_label       = $sformatf("rst_core %0d cycles from clk_core offset %0d, hclk moved %0.2f ns",
                                low_edges + RELEASE_EDGES - 1, offset, hclk_moved_ns);
    run_faulty      = 0;
    reset_edge_seen = 0;
    for (int kind = 0; kind < KINDS; kind++)
      kind_in_run[kind] = 0;

    reload_and_check("reload before the reset");
    fresh_launched = 0;
    random_image(in_flight);
    @(posedge hclk);
    fork
      begin
        repeat (LAUNCH_CYCLES * int'(HCLK_PERIOD_NS / CORE_PERIOD_NS) + offset - 3) @(negedge clk_core);
        core_reset(low_edges);
      end
      begin
        repeat (LAUNCH_CYCLES - 1) @(posedge hclk);
        reload(in_flight, 0, round_trip);
        if (round_trip > ROUND_TRIP_CYCLES)
          fault(LATE_ACKNOWLEDGE, $sformatf("reload acknowledge not seen within one round trip (%0d hclk cycles, at most %0d)",
                                            round_trip, ROUND_TRIP_CYCLES));
      end
    join

    // the register side's own view of the reset, then the full reload
    waited = 0;
    while (reset_synced !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(posedge hclk);
      waited = waited + 1;
    end
    reload_and_check("reload after the release");
    resets_run = resets_run + 1;
  endtask

  task automatic run_reset_sweep();
    for (int kind = 0; kind < KINDS; kind++)
      kind_runs[kind] = 0;
    watching = 1;
    for (int phase = 0; phase < HCLK_PHASES; phase++) begin
      if (phase > 0) begin
        @(posedge hclk);
        hclk_shift    = 1;
        hclk_moved_ns = hclk_moved_ns + HCLK_PHASE_STEP;
      end
      for (int length_index = 0; length_index < RESET_LENGTHS; length_index++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
          reset_run(PIN_LOW_EDGES[length_index], offset);
    end
    watching = 0;
    $display("core resets around a reload: %0d run, %0d faulty (late acknowledge %0d, late fall %0d, not at the defaults %0d, wrong image %0d)",
             resets_run, resets_faulty, kind_runs[LATE_ACKNOWLEDGE], kind_runs[LATE_RELEASE],
             kind_runs[LEFT_DEFAULTS], kind_runs[WRONG_IMAGE]);
    $display("%0d reloads, longest round trip %0d hclk cycles", reloads, round_trip_most);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  initial begin : sequencer
    rst_core      = 1'b1;
    divider_clear = 1'b1;
    core_reset(PIN_LOW_EDGES[0]);
    repeat (4) @(posedge hclk);

    // plain reloads
    for (int i = 0; i < 8; i++)
      reload_and_check($sformatf("reload %0d out of reset", i));

    run_reset_sweep();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
