// ----------------------------------------------------------------------------
// status_crossing_tb.sv
// Saturating counter bench of the status crossing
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
  localparam real         WATCHDOG_NS       = 1.0e6;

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

  // hclk is asynchronous, so its edges are kept off the clk_core grid
  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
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
  // Sequencer
  // --------------------------------------------------------------------------

  initial begin : sequencer
    for (int i = 0; i < COUNTERS; i++)
      expected[i] = 16'h0000;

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
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
