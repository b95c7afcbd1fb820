// ----------------------------------------------------------------------------
// status_crossing_tb.sv
// Counter and snapshot bench of the status crossing
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module status_crossing_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          LANES             = 2;
  localparam int          COUNTERS          = 4;
  localparam real         CORE_PERIOD_NS    = 1.0;
  localparam real         HCLK_PERIOD_NS    = 5.0;
  localparam real         HCLK_OFFSET_NS    = 1.37;
  localparam int          CORE_RESET_CYCLES = 32;
  localparam int          AHB_RESET_CYCLES  = 4;
  localparam int          SNAPSHOT_LIMIT    = 40;
  localparam int          SNAPSHOT_PERIOD   = 6;
  localparam logic [15:0] COUNT_BELOW_MAX   = 16'hFFFE;
  localparam logic [15:0] COUNT_MAX         = 16'hFFFF;
  localparam int          EVENTS_AT_MAX     = 3;
  localparam int          MAX_ERRORS        = 20;
  localparam real         WATCHDOG_NS       = 2.0e6;

  // snapshot over a core reset
  localparam int          RESET_OFFSETS     = 40;
  localparam int          RESET_LENGTHS     = 3;
  localparam int          HCLK_PHASES       = 4;
  localparam real         HCLK_PHASE_STEP   = 0.25;
  localparam int          RELEASE_LIMIT     = 20;
  localparam int          WATCH_AFTER_NEW   = 12;
  localparam int          FAULTS_SHOWN      = 8;
  localparam int          RESET_LENGTH      [0:RESET_LENGTHS-1] = '{39, 44, 60};
  localparam logic [15:0] HELD_COUNT        [0:COUNTERS-1]      = '{16'd6, 16'd5, 16'd3, 16'd2};

  // counter order on event_strobe and in the tables
  localparam int DROPPED     = 0;
  localparam int UNCONFIRMED = 1;
  localparam int REPORT      = 2;
  localparam int START       = 3;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic             clk_core      = 1'b0;
  logic             rst_core      = 1'b1;
  logic             hclk          = 1'b0;
  logic             hresetn       = 1'b0;
  logic [3:0]       event_strobe  = 4'b0000;
  logic [LANES-1:0] lane_busy     = '0;
  logic [2:0]       report_level  = 3'd0;
  wire  [15:0]      dropped_value;
  wire  [15:0]      unconfirmed_value;
  wire  [15:0]      report_value;
  wire  [15:0]      start_value;
  wire  [LANES-1:0] lane_busy_value;
  wire  [2:0]       report_level_value;

  status_crossing #(
    .LANES (LANES)
  ) dut (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .count_dropped      (event_strobe[DROPPED]),
    .count_unconfirmed  (event_strobe[UNCONFIRMED]),
    .count_report       (event_strobe[REPORT]),
    .count_start        (event_strobe[START]),
    .lane_busy          (lane_busy),
    .report_level       (report_level),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .dropped_value      (dropped_value),
    .unconfirmed_value  (unconfirmed_value),
    .report_value       (report_value),
    .start_value        (start_value),
    .lane_busy_value    (lane_busy_value),
    .report_level_value (report_level_value)
  );

  // --------------------------------------------------------------------------
  // Clocks and watchdog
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

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog: run passed its expected end");
  end

  // --------------------------------------------------------------------------
  // State and messages
  // --------------------------------------------------------------------------

  int          errors   = 0;
  int          reads    = 0;
  int          marker   = 0;
  logic [15:0] expected [0:COUNTERS-1];
  string       names    [0:COUNTERS-1] = '{"COUNT_DROPPED", "COUNT_UNCONFIRMED", "COUNT_REPORTS", "COUNT_STARTS"};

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

  // --------------------------------------------------------------------------
  // Stimulus and reads
  // --------------------------------------------------------------------------

  // number events back to back, one per clk_core cycle
  task automatic send_events(input int counter, input int number);
    @(negedge clk_core);
    event_strobe[counter] = 1'b1;
    repeat (number) @(negedge clk_core);
    event_strobe[counter] = 1'b0;
  endtask

  // A new lane_busy and report_level pattern is set after the events. Once
  // it is seen in hclk, a snapshot taken after the last event has arrived.
  // One more snapshot period is waited in case the counters lag the status
  // by a stage.
  task automatic await_snapshot();
    int waited;
    marker = marker + 1;
    @(negedge clk_core);
    lane_busy    = LANES'(marker % 4);
    report_level = 3'(marker % 5);
    waited       = 0;
    @(negedge hclk);
    while ((lane_busy_value !== lane_busy || report_level_value !== report_level) && waited < SNAPSHOT_LIMIT) begin
      @(negedge hclk);
      waited = waited + 1;
    end
    if (waited >= SNAPSHOT_LIMIT)
      fail($sformatf("no snapshot of lane_busy %b and report_level %0d within %0d hclk cycles", lane_busy,
                     report_level, SNAPSHOT_LIMIT));
    repeat (SNAPSHOT_PERIOD) @(negedge hclk);
  endtask

  function automatic logic [15:0] value_of(input int counter);
    case (counter)
      DROPPED:     value_of = dropped_value;
      UNCONFIRMED: value_of = unconfirmed_value;
      REPORT:      value_of = report_value;
      default:     value_of = start_value;
    endcase
  endfunction

  // A counter that reads wrong is followed from its new value, so that one
  // fault is reported once.
  task automatic check_counters(input string label);
    await_snapshot();
    for (int i = 0; i < COUNTERS; i++)
      if (value_of(i) !== expected[i]) begin
        fail($sformatf("%s %s: read %04h, expected %04h", names[i], label, value_of(i), expected[i]));
        expected[i] = value_of(i);
      end
    reads = reads + 1;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_core_reset();
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core = 1'b0;
  endtask

  task automatic pulse_ahb_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Snapshot over a core reset
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0]      dropped;
    logic [15:0]      unconfirmed;
    logic [15:0]      report;
    logic [15:0]      start;
    logic [LANES-1:0] lane_busy;
    logic [2:0]       report_level;
  } snapshot_t;

  int  resets_run     = 0;
  int  resets_faulty  = 0;
  bit  run_faulty     = 0;
  bit  reset_released = 0;
  real hclk_moved_ns  = 0.0;

  function automatic snapshot_t read_snapshot();
    read_snapshot = '{dropped_value, unconfirmed_value, report_value, start_value, lane_busy_value,
                      report_level_value};
  endfunction

  function automatic string describe(input snapshot_t value);
    describe = $sformatf("counters %04h %04h %04h %04h, lanes %b, level %0d", value.dropped, value.unconfirmed,
                         value.report, value.start, value.lane_busy, value.report_level);
  endfunction

  // The first faults are shown in full and the rest only counted.
  task automatic reset_fault(input string message, input int length, input int offset);
    if (!run_faulty)
      resets_faulty = resets_faulty + 1;
    run_faulty = 1;
    if (resets_faulty <= FAULTS_SHOWN)
      fail($sformatf("%s (rst_core %0d cycles from clk_core offset %0d, hclk moved %0.2f ns)", message, length,
                     offset, hclk_moved_ns));
    else
      errors = errors + 1;
  endtask

  // Counters and status are set to distinct values and their snapshot is
  // awaited. rst_core then rises offset clk_core cycles after the hclk edge
  // that first reads them, and the status inputs clear one cycle later as
  // the core's registers do. They take a third value at the release, so the
  // first snapshot after it is told from one taken in the reset. Every hclk
  // edge is read until well after that snapshot.
  task automatic snapshot_reset_run(input int length, input int offset);
    snapshot_t held;
    snapshot_t fresh;
    snapshot_t value;
    int        waited;
    int        after_release;
    int        after_fresh;
    bit        fresh_seen;

    held.dropped       = HELD_COUNT[DROPPED];
    held.unconfirmed   = HELD_COUNT[UNCONFIRMED];
    held.report        = HELD_COUNT[REPORT];
    held.start         = HELD_COUNT[START];
    held.lane_busy     = LANES'(2'b11 - (offset % 2));
    held.report_level  = 3'(3 + length % 2);
    fresh              = '0;
    fresh.lane_busy    = LANES'(1);
    fresh.report_level = 3'd1;
    run_faulty         = 0;
    reset_released     = 0;

    for (int counter = 0; counter < COUNTERS; counter++)
      send_events(counter, int'(HELD_COUNT[counter]));
    @(negedge clk_core);
    lane_busy    = held.lane_busy;
    report_level = held.report_level;
    waited       = 0;
    @(negedge hclk);
    while (read_snapshot() !== held && waited < SNAPSHOT_LIMIT) begin
      @(negedge hclk);
      waited = waited + 1;
    end
    if (waited >= SNAPSHOT_LIMIT) begin
      fail($sformatf("no snapshot of %s within %0d hclk cycles", describe(held), SNAPSHOT_LIMIT));
      return;
    end

    fork
      begin
        repeat (offset + 1) @(negedge clk_core);
        rst_core = 1'b1;
        @(negedge clk_core);
        lane_busy    = '0;
        report_level = 3'd0;
        repeat (length - 1) @(negedge clk_core);
        rst_core       = 1'b0;
        lane_busy      = fresh.lane_busy;
        report_level   = fresh.report_level;
        reset_released = 1;
      end
      begin
        after_release = -1;
        after_fresh   = 0;
        fresh_seen    = 0;
        while (!run_faulty && !(fresh_seen && after_fresh >= WATCH_AFTER_NEW)) begin
          @(negedge hclk);
          value = read_snapshot();
          if (after_release < 0 && reset_released)
            after_release = 0;
          if (after_release < 0) begin
            if (value !== held)
              reset_fault($sformatf("read during a core reset, not the last snapshot: %s, expected %s",
                                    describe(value), describe(held)), length, offset);
          end else begin
            after_release = after_release + 1;
            if (value === fresh)
              fresh_seen = 1;
            else if (value !== held)
              reset_fault($sformatf("read after a core reset, neither the last snapshot nor a new one: %s",
                                    describe(value)), length, offset);
            else if (fresh_seen)
              reset_fault("read after a core reset: the last snapshot came back after a new one", length, offset);
            if (fresh_seen)
              after_fresh = after_fresh + 1;
            else if (after_release > RELEASE_LIMIT)
              reset_fault($sformatf("no snapshot within %0d hclk cycles of a core reset's release", RELEASE_LIMIT),
                          length, offset);
          end
        end
      end
    join
    resets_run = resets_run + 1;
  endtask

  task automatic run_snapshot_reset();
    for (int phase = 0; phase < HCLK_PHASES; phase++) begin
      if (phase > 0) begin
        @(posedge hclk);
        hclk_shift    = 1;
        hclk_moved_ns = hclk_moved_ns + HCLK_PHASE_STEP;
      end
      for (int length_index = 0; length_index < RESET_LENGTHS; length_index++)
        for (int offset = 0; offset < RESET_OFFSETS; offset++)
          snapshot_reset_run(RESET_LENGTH[length_index], offset);
    end
    $display("core resets over the snapshot: %0d run, %0d read a value other than the last snapshot or a new one",
             resets_run, resets_faulty);
  endtask

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  task automatic run_saturate();
    // both resets
    fork
      pulse_core_reset();
      pulse_ahb_reset();
    join
    check_counters("after both resets");

    // each counter to one below the limit, then three more events
    for (int counter = 0; counter < COUNTERS; counter++) begin
      send_events(counter, int'(COUNT_BELOW_MAX));
      expected[counter] = COUNT_BELOW_MAX;
      check_counters($sformatf("with %s one below the limit", names[counter]));
      for (int event_index = 1; event_index <= EVENTS_AT_MAX; event_index++) begin
        send_events(counter, 1);
        expected[counter] = COUNT_MAX;
        check_counters($sformatf("after event %0d of %0d on %s at the limit", event_index, EVENTS_AT_MAX,
                                 names[counter]));
      end
    end

    // hresetn alone keeps the counts, and the core reset clears them
    pulse_ahb_reset();
    check_counters("after hresetn");
    pulse_core_reset();
    for (int i = 0; i < COUNTERS; i++)
      expected[i] = 16'h0000;
    check_counters("after the core reset");

    $display("checked %0d snapshots, %0d events per counter", reads, int'(COUNT_BELOW_MAX) + EVENTS_AT_MAX);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  initial begin : sequencer
    string test_name;
    for (int i = 0; i < COUNTERS; i++)
      expected[i] = 16'h0000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    if (test_name != "saturate" && test_name != "snapshot_reset" && test_name != "all")
      abort($sformatf("unknown test %s", test_name));

    if (test_name == "saturate" || test_name == "all")
      run_saturate();
    if (test_name == "snapshot_reset") begin
      fork
        pulse_core_reset();
        pulse_ahb_reset();
      join
    end
    if (test_name == "snapshot_reset" || test_name == "all")
      run_snapshot_reset();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
