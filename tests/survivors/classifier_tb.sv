// ----------------------------------------------------------------------------
// classifier_tb.sv
// Buffer reads and reports of the classifier
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module classifier_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  LANES             = 2;
  localparam int  WORDS             = 256;
  localparam real QUARTER_PERIOD_NS = 4.0;
  localparam int  RESET_CYCLES      = 10;
  localparam int  REPORT_LIMIT      = 4096;
  localparam int  MAX_ERRORS        = 20;
  localparam real WATCHDOG_NS       = 2.0e5;
  localparam real TWO_PI            = 6.283185307179586;

  // tone of equal modulus: 16,384 gives power words of 8,192 and an RMS of
  // 64 after the classifier's scaling
  localparam real TONE_AMPLITUDE    = 16384.0;

  // line position of each rate code in 1/65,536 bin
  localparam longint LINE_Q16 [6] = '{687195, 1374390, 2748779, 5497558, 10995116, 21990233};

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic                    clk_quarter        = 1'b0;
  logic                    rst_quarter        = 1'b1;
  logic                    result_valid       = 1'b0;
  logic [1:0]              result_lane        = 2'd0;
  logic [9:0]              result_peak_bin    = 10'd0;
  logic [15:0]             result_phase       = 16'd0;
  logic [16:0]             result_mean        = 17'd0;
  logic [10:0]             result_length      = 11'd0;
  logic [2:0]              result_channel     = 3'd0;
  logic [1:0]              result_width       = 2'd0;
  logic [23:0]             result_start_frame = 24'd0;
  logic [LANES-1:0][127:0] rd_data;
  logic                    report_full        = 1'b0;
  wire                     result_accept;
  wire  [LANES-1:0]        cls_rd_en;
  wire  [7:0]              cls_rd_addr;
  wire  [LANES-1:0]        cls_release;
  wire                     report_push;
  wire  [63:0]             report_data;

  classifier #(
    .LANES (LANES)
  ) dut (
    .clk_quarter        (clk_quarter),
    .rst_quarter        (rst_quarter),
    .result_valid       (result_valid),
    .result_accept      (result_accept),
    .result_lane        (result_lane),
    .result_peak_bin    (result_peak_bin),
    .result_phase       (result_phase),
    .result_mean        (result_mean),
    .result_length      (result_length),
    .result_channel     (result_channel),
    .result_width       (result_width),
    .result_start_frame (result_start_frame),
    .cls_rd_en          (cls_rd_en),
    .cls_rd_addr        (cls_rd_addr),
    .rd_data            (rd_data),
    .cls_release        (cls_release),
    .report_push        (report_push),
    .report_data        (report_data),
    .report_full        (report_full)
  );

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------

  initial forever #(QUARTER_PERIOD_NS / 2.0) clk_quarter = ~clk_quarter;

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR at %0.3f ns: watchdog, classifier still busy", $realtime);
    $display("BENCH FAIL (stopped)");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Messages
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Burst buffers
  // --------------------------------------------------------------------------

  // Sample i is in word i/4 at position i mod 4, I above Q.
  logic [127:0] buffer [LANES][WORDS];

  function automatic logic [15:0] sample_part(input real value);
    return 16'($rtoi(value + ((value < 0.0) ? -0.5 : 0.5)));
  endfunction

  // samples from 0 to active - 1 carry the tone, the rest are zero
  task automatic fill_lane(input int lane, input int active, input real cycles_per_sample, input real start_angle);
    for (int i = 0; i < 4 * WORDS; i++) begin
      logic [15:0] part_i;
      logic [15:0] part_q;
      real         angle;
      angle  = start_angle + TWO_PI * cycles_per_sample * i;
      part_i = (i < active) ? sample_part(TONE_AMPLITUDE * $cos(angle)) : 16'd0;
      part_q = (i < active) ? sample_part(TONE_AMPLITUDE * $sin(angle)) : 16'd0;
      buffer[lane][i / 4][32 * (i % 4) +: 32] = {part_i, part_q};
    end
  endtask

  // floor of the mean power word, (I^2 + Q^2) >> 15, over the capture
  function automatic logic [16:0] mean_of(input int lane, input int length);
    longint sum;
    sum = 0;
    for (int i = 0; i < length; i++) begin
      longint part_i;
      longint part_q;
      part_i = longint'($signed(buffer[lane][i / 4][32 * (i % 4) + 16 +: 16]));
      part_q = longint'($signed(buffer[lane][i / 4][32 * (i % 4) +: 16]));
      sum    = sum + ((part_i * part_i + part_q * part_q) >> 15);
    end
    return 17'(sum / length);
  endfunction

  // A request loaded on one edge is answered before the next. Outside that
  // cycle the port shows unrelated data.
  always @(negedge clk_quarter)
    for (int l = 0; l < LANES; l++)
      rd_data[l] = cls_rd_en[l] ? buffer[l][cls_rd_addr] : {4{$urandom}};

  // --------------------------------------------------------------------------
  // Read checks
  // --------------------------------------------------------------------------

  // Every word of the capture is read once by the envelope scan, and then
  // each word once at most by the symbol pass. Only the burst's own lane is
  // read, and only between the accept and the report.
  logic       burst_open = 1'b0;
  int         scan_reads;
  int         symbol_reads;
  int         last_word;
  logic [1:0] open_lane;
  logic       scan_seen   [WORDS];
  logic       symbol_seen [WORDS];
  logic       needed      [WORDS];

  always @(posedge clk_quarter) begin
    if (result_accept) begin
      burst_open   <= 1'b1;
      open_lane    <= result_lane;
      scan_reads   <= 0;
      symbol_reads <= 0;
      last_word    <= (int'(result_length) - 1) / 4;
      for (int w = 0; w < WORDS; w++) begin
        scan_seen[w]   <= 1'b0;
        symbol_seen[w] <= 1'b0;
      end
    end
    if (report_push)
      burst_open <= 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (cls_rd_en[l]) begin
        if (!burst_open)
          fail($sformatf("lane %0d word %0d read outside a burst", l, cls_rd_addr));
        else if (l != int'(open_lane))
          fail($sformatf("lane %0d word %0d read during a burst of lane %0d", l, cls_rd_addr, open_lane));
        else if (int'(cls_rd_addr) > last_word)
          fail($sformatf("word %0d read, beyond the capture's last word %0d", cls_rd_addr, last_word));
        else if (scan_reads <= last_word) begin
          if (scan_seen[cls_rd_addr])
            fail($sformatf("word %0d read twice by the envelope scan", cls_rd_addr));
          scan_seen[cls_rd_addr] <= 1'b1;
          scan_reads             <= scan_reads + 1;
        end
        else begin
          if (symbol_seen[cls_rd_addr])
            fail($sformatf("word %0d read twice by the symbol pass", cls_rd_addr));
          if (!needed[cls_rd_addr])
            fail($sformatf("word %0d read by the symbol pass, but no symbol needs it", cls_rd_addr));
          symbol_seen[cls_rd_addr] <= 1'b1;
          symbol_reads             <= symbol_reads + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expected report
  // --------------------------------------------------------------------------

  function automatic logic [2:0] rate_of(input logic [9:0] peak, input logic [1:0] width);
    logic [2:0] last_rate;
    logic [2:0] rate;
    last_rate = (width == 2'd0) ? 3'd3 : (width == 2'd1) ? 3'd4 : 3'd5;
    if (peak >= 9 && peak <= 12)
      rate = 3'd0;
    else if (peak >= 19 && peak <= 22)
      rate = 3'd1;
    else if (peak >= 40 && peak <= 43)
      rate = 3'd2;
    else if (peak >= 82 && peak <= 85)
      rate = 3'd3;
    else if (peak >= 166 && peak <= 169)
      rate = 3'd4;
    else if (peak >= 334 && peak <= 337)
      rate = 3'd5;
    else
      rate = 3'd7;
    return (rate <= last_rate) ? rate : 3'd7;
  endfunction

  // t = ((floor(P / 8) - 256 A + F + 32,768) >> 16) mod 256
  function automatic logic [7:0] timing_phase_of(input logic [2:0] rate, input logic [9:0] peak,
                                                  input logic [15:0] angle, input logic [10:0] length);
    longint offset;
    longint product;
    longint size;
    longint flip;
    longint total;
    if (rate == 3'd7)
      return 8'd0;
    offset  = LINE_Q16[rate] - 65536 * longint'(peak);
    product = offset * (longint'(length) - 1);
    size    = ((product < 0) ? -product : product) + ((offset < 0) ? -offset : offset);
    flip    = (size >= (64'sd1 << 26) && size < (64'sd1 << 27)) ? (64'sd1 << 23) : 64'sd0;
    total   = (product >>> 3) - 256 * longint'(angle) + flip + 32768;
    return 8'(total >>> 16);
  endfunction

  // Symbol n lies at (t / 256 + n) periods, and takes samples index - 1 to
  // index + 2. One sample more on each side allows for the rounding of the
  // position.
  task automatic mark_needed(input logic [2:0] rate, input logic [7:0] timing_phase, input int length);
    real period;
    real position;
    for (int w = 0; w < WORDS; w++)
      needed[w] = 1'b0;
    if (rate == 3'd7)
      return;
    period   = 3125.0 * real'(32 >> rate) / 1024.0;
    position = real'(timing_phase) / 256.0 * period;
    while (position < real'(length)) begin
      int index;
      index = $floor(position);
      for (int i = index - 2; i <= index + 3; i++)
        if (i >= 0 && i < length)
          needed[i / 4] = 1'b1;
      position = position + period;
    end
  endtask

  // --------------------------------------------------------------------------
  // Bursts
  // --------------------------------------------------------------------------

  int reports = 0;

  task automatic run_burst(input string label, input int lane, input logic [2:0] channel,
                           input logic [1:0] width, input logic [9:0] peak, input logic [15:0] angle,
                           input int length, input logic [23:0] start_frame, input logic [1:0] constellation);
    logic [2:0]  rate;
    logic [63:0] expected;
    int          waited;

    rate     = rate_of(peak, width);
    expected = {channel, 2'(lane), rate, constellation, timing_phase_of(rate, peak, angle, 11'(length)),
                11'(length), start_frame, 1'b0, peak};
    mark_needed(rate, timing_phase_of(rate, peak, angle, 11'(length)), length);

    @(negedge clk_quarter);
    result_valid       = 1'b1;
    result_lane        = 2'(lane);
    result_peak_bin    = peak;
    result_phase       = angle;
    result_mean        = mean_of(lane, length);
    result_length      = 11'(length);
    result_channel     = channel;
    result_width       = width;
    result_start_frame = start_frame;
    do @(negedge clk_quarter); while (!result_accept);
    result_valid = 1'b0;

    waited = 0;
    while (!report_push && waited < REPORT_LIMIT) begin
      @(negedge clk_quarter);
      waited++;
    end
    if (!report_push) begin
      fail($sformatf("%s: no report within %0d cycles", label, REPORT_LIMIT));
      return;
    end
    reports++;
    if (report_data !== expected)
      fail($sformatf("%s: report %016h, expected %016h", label, report_data, expected));
    if (cls_release !== LANES'(1 << lane))
      fail($sformatf("%s: release %b with the report, expected lane %0d", label, cls_release, lane));
    $display("%s: report %016h, %0d symbol reads", label, report_data, symbol_reads);
    repeat (4) @(negedge clk_quarter);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  initial begin : sequencer
    repeat (RESET_CYCLES) @(negedge clk_quarter);
    rst_quarter = 1'b0;
    repeat (4) @(negedge clk_quarter);

    // A short burst at 0.16 Msym/s, then a full one with the same line and
    // phase, so both walk the same symbol positions. At 0.64 Msym/s and
    // below no constellation is reported.
    fill_lane(0, 64, 0.0441, 0.3);
    run_burst("short burst at rate 0", 0, 3'd1, 2'd0, 10'd10, 16'h2345, 1024, 24'h12_3456, 2'd0);
    fill_lane(1, 1024, 0.0441, 1.1);
    run_burst("full burst at rate 0", 1, 3'd6, 2'd0, 10'd10, 16'h2345, 1024, 24'hF0_0001, 2'd0);

    // Every sample of a tone has one modulus, so every symbol does too, and
    // the metric is 1.0 or more: QPSK. At 5.12 and 2.56 Msym/s symbols share
    // buffer words. The tone turns by half a cycle per word, so a sample
    // taken from a neighbouring word has the opposite sign.
    fill_lane(0, 1024, 0.125, 2.0);
    run_burst("tone at rate 5", 0, 3'd3, 2'd2, 10'd335, 16'h8ACE, 1024, 24'h00_0100, 2'd1);
    fill_lane(1, 1024, 0.125, 0.7);
    run_burst("tone at rate 4", 1, 3'd4, 2'd1, 10'd167, 16'h1357, 1024, 24'h80_0000, 2'd1);
    fill_lane(0, 1024, 0.125, 2.5);
    run_burst("tone at rate 5, short", 0, 3'd7, 2'd3, 10'd336, 16'hFEDC, 700, 24'h7F_FFFF, 2'd1);

    // no line bin: rate 7, and nothing is read
    run_burst("peak outside every window", 1, 3'd5, 2'd2, 10'd200, 16'h4000, 1024, 24'h00_0002, 2'd0);

    $display("checked %0d reports", reports);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
