// ----------------------------------------------------------------------------
// classifier_interp_tb.sv
// Interpolator inputs of the classifier, symbol by symbol
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module classifier_interp_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  LANES             = 2;
  localparam int  WORDS             = 256;
  localparam int  SAMPLES           = 4 * WORDS;
  localparam real QUARTER_PERIOD_NS = 4.0;
  localparam int  RESET_CYCLES      = 10;
  localparam int  REPORT_LIMIT      = 4096;
  localparam int  MAX_ERRORS        = 20;
  localparam real WATCHDOG_NS       = 2.0e5;

  // fewer symbols over all bursts means the checks saw too little
  localparam int  MINIMUM_CHECKED   = 1000;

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

  // xorshift32, so the data do not depend on the simulator's generator
  int unsigned random_state = 32'h2545_F491;

  function automatic logic [15:0] random_part(input int amplitude);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return 16'(int'(random_state % (2 * amplitude + 1)) - amplitude);
  endfunction

  // Samples from first to last carry independent random parts, so a sample
  // taken from the wrong place differs from the right one. The rest are zero.
  task automatic fill_lane(input int lane, input int first, input int last, input int amplitude);
    for (int i = 0; i < SAMPLES; i++) begin
      logic [15:0] part_i;
      logic [15:0] part_q;
      part_i = 16'd0;
      part_q = 16'd0;
      if (i >= first && i <= last) begin
        part_i = random_part(amplitude);
        part_q = random_part(amplitude);
      end
      buffer[lane][i / 4][32 * (i % 4) +: 32] = {part_i, part_q};
    end
  endtask

  function automatic int part_i_of(input int lane, input int i);
    return int'($signed(buffer[lane][i / 4][32 * (i % 4) + 16 +: 16]));
  endfunction

  function automatic int part_q_of(input int lane, input int i);
    return int'($signed(buffer[lane][i / 4][32 * (i % 4) +: 16]));
  endfunction

  // floor of the mean power word, (I^2 + Q^2) >> 15, over the capture
  function automatic logic [16:0] mean_of(input int lane, input int length);
    longint sum;
    sum = 0;
    for (int i = 0; i < length; i++) begin
      longint part_i;
      longint part_q;
      part_i = longint'(part_i_of(lane, i));
      part_q = longint'(part_q_of(lane, i));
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
  // Rate and timing phase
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
                                                  input logic [15:0] angle, input int length);
    longint offset;
    longint product;
    longint size;
    longint flip;
    longint total;
    offset  = LINE_Q16[rate] - 65536 * longint'(peak);
    product = offset * (longint'(length) - 1);
    size    = ((product < 0) ? -product : product) + ((offset < 0) ? -offset : offset);
    flip    = (size >= (64'sd1 << 26) && size < (64'sd1 << 27)) ? (64'sd1 << 23) : 64'sd0;
    total   = (product >>> 3) - 256 * longint'(angle) + flip + 32768;
    return 8'(total >>> 16);
  endfunction

  // --------------------------------------------------------------------------
  // Burst envelope
  // --------------------------------------------------------------------------

  function automatic int shift_of(input logic [16:0] mean);
    int bits;
    bits = 0;
    for (int b = 0; b < 17; b++)
      if (mean[b])
        bits = b + 1;
    return (bits + 2) >> 1;
  endfunction

  // rounded, limited to 10 bits
  function automatic int scaled(input int sample, input int shift);
    int value;
    value = (shift == 0) ? sample : ((sample + (1 << (shift - 1))) >>> shift);
    return (value > 511) ? 511 : (value < -512) ? -512 : value;
  endfunction

  // 7-bit magnitude of a scaled part, one's complement below zero
  function automatic int magnitude_power(input int part);
    int magnitude;
    magnitude = ((part < 0) ? ~part : part) >>> 2;
    return magnitude * magnitude;
  endfunction

  // First and last words whose four-word window, ending with the word, lies
  // above (mean << 13) >> 2s. Samples past the length count as zero.
  task automatic envelope_of(input int lane, input int length, input logic [16:0] mean,
                             output logic found, output int first, output int last);
    int shift;
    int threshold;
    int power [WORDS];
    shift     = shift_of(mean);
    threshold = int'((longint'(mean) << 13) >> (2 * shift));
    found     = 1'b0;
    first     = 0;
    last      = 0;
    for (int w = 0; w <= (length - 1) / 4; w++) begin
      int window;
      power[w] = 0;
      for (int k = 0; k < 4; k++)
        if (4 * w + k < length)
          power[w] += magnitude_power(scaled(part_i_of(lane, 4 * w + k), shift))
                    + magnitude_power(scaled(part_q_of(lane, 4 * w + k), shift));
      window = 0;
      for (int back = 0; back < 4; back++)
        if (w - back >= 0)
          window += power[w - back];
      if (window > threshold) begin
        if (!found)
          first = w;
        found = 1'b1;
        last  = w;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Expected symbols
  // --------------------------------------------------------------------------

  // Positions in 1/262,144 sample. Symbol n lies at (t / 256 + n) periods of
  // 3,125 x 2^(5 - c) / 1,024 samples, and is taken when its index lies from
  // 4f + 4 to 4g - 14.
  int expected_index    [$];
  int expected_fraction [$];

  task automatic expect_symbols(input logic [2:0] rate, input logic [7:0] timing_phase,
                                input logic found, input int first, input int last);
    longint base;
    longint position;
    int     lowest;
    int     highest;
    expected_index.delete();
    expected_fraction.delete();
    if (rate == 3'd7 || !found)
      return;
    base     = 64'd3125 << (5 - rate);
    position = base * longint'(timing_phase);
    lowest   = 4 * first + 4;
    highest  = 4 * last - 14;
    while (int'(position >>> 18) <= highest) begin
      if (int'(position >>> 18) >= lowest) begin
        expected_index.push_back(int'(position >>> 18));
        expected_fraction.push_back(int'((position >>> 12) & 63));
      end
      position = position + (base << 8);
    end
  endtask

  // --------------------------------------------------------------------------
  // Interpolator inputs
  // --------------------------------------------------------------------------

  // The classifier's registers change on the rising edge only, so the
  // interpolator's inputs are steady at the falling edge.
  logic       burst_open = 1'b0;
  logic [1:0] open_lane;
  int         next_symbol;
  int         checked = 0;

  always @(negedge clk_quarter) begin
    if (burst_open && dut.u_interpolator.in_valid) begin
      if (next_symbol >= expected_index.size()) begin
        fail($sformatf("symbol %0d given to the interpolator, only %0d expected", next_symbol,
                       expected_index.size()));
      end
      else begin
        int index;
        index = expected_index[next_symbol];
        for (int k = 0; k < 4; k++) begin
          int want_i;
          int want_q;
          want_i = part_i_of(int'(open_lane), index - 1 + k);
          want_q = part_q_of(int'(open_lane), index - 1 + k);
          if (int'($signed(dut.u_interpolator.in_real[k])) != want_i
              || int'($signed(dut.u_interpolator.in_imag[k])) != want_q)
            fail($sformatf("symbol %0d at sample %0d: input %0d is (%0d, %0d), expected sample %0d, (%0d, %0d)",
                           next_symbol, index, k, $signed(dut.u_interpolator.in_real[k]),
                           $signed(dut.u_interpolator.in_imag[k]), index - 1 + k, want_i, want_q));
        end
        if (int'(dut.u_interpolator.fraction) != expected_fraction[next_symbol])
          fail($sformatf("symbol %0d at sample %0d: fraction %0d, expected %0d", next_symbol, index,
                         dut.u_interpolator.fraction, expected_fraction[next_symbol]));
        checked++;
      end
      next_symbol++;
    end
  end

  // --------------------------------------------------------------------------
  // Bursts
  // --------------------------------------------------------------------------

  int reports = 0;

  task automatic run_burst(input string label, input int lane, input logic [1:0] width, input logic [9:0] peak,
                           input logic [15:0] angle, input int length);
    logic [2:0]  rate;
    logic [7:0]  timing_phase;
    logic [16:0] mean;
    logic        found;
    int          first;
    int          last;
    int          waited;

    rate         = rate_of(peak, width);
    timing_phase = timing_phase_of(rate, peak, angle, length);
    mean         = mean_of(lane, length);
    envelope_of(lane, length, mean, found, first, last);
    expect_symbols(rate, timing_phase, found, first, last);

    @(negedge clk_quarter);
    result_valid       = 1'b1;
    result_lane        = 2'(lane);
    result_peak_bin    = peak;
    result_phase       = angle;
    result_mean        = mean;
    result_length      = 11'(length);
    result_channel     = 3'd2;
    result_width       = width;
    result_start_frame = 24'(reports);
    next_symbol        = 0;
    open_lane          = 2'(lane);
    burst_open         = 1'b1;
    do @(negedge clk_quarter); while (!result_accept);
    result_valid = 1'b0;

    waited = 0;
    while (!report_push && waited < REPORT_LIMIT) begin
      @(negedge clk_quarter);
      waited++;
    end
    burst_open = 1'b0;
    if (!report_push) begin
      fail($sformatf("%s: no report within %0d cycles", label, REPORT_LIMIT));
      return;
    end
    reports++;
    if (report_data[58:56] !== rate || report_data[53:46] !== timing_phase)
      fail($sformatf("%s: rate %0d and timing phase %0d reported, expected %0d and %0d", label,
                     report_data[58:56], report_data[53:46], rate, timing_phase));
    if (next_symbol != expected_index.size())
      fail($sformatf("%s: %0d symbols given to the interpolator, expected %0d", label, next_symbol,
                     expected_index.size()));
    $display("%s: rate %0d, timing phase %0d, envelope words %0d to %0d, %0d of %0d symbols", label, rate,
             timing_phase, first, last, next_symbol, expected_index.size());
    repeat (4) @(negedge clk_quarter);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  initial begin : sequencer
    repeat (RESET_CYCLES) @(negedge clk_quarter);
    rst_quarter = 1'b0;
    repeat (4) @(negedge clk_quarter);

    // 5.12 Msym/s puts about three samples between symbols, so neighbouring
    // symbols share words and the consumer often emits without a pop.
    fill_lane(0, 0, SAMPLES - 1, 12000);
    run_burst("full capture at rate 5", 0, 2'd2, 10'd335, 16'h8ACE, 1024);
    fill_lane(1, 150, 849, 12000);
    run_burst("trimmed burst at rate 5", 1, 2'd2, 10'd336, 16'h1F00, 1024);
    fill_lane(0, 0, 699, 3000);
    run_burst("short capture at rate 5", 0, 2'd3, 10'd334, 16'h5A5A, 700);
    fill_lane(1, 0, SAMPLES - 1, 20000);
    run_burst("full capture at rate 4", 1, 2'd1, 10'd167, 16'h1357, 1024);
    fill_lane(0, 40, 1000, 8000);
    run_burst("trimmed burst at rate 3", 0, 2'd0, 10'd84, 16'hC001, 1024);

    $display("checked %0d symbols in %0d reports", checked, reports);
    if (checked < MINIMUM_CHECKED)
      fail($sformatf("only %0d symbols checked, %0d or more needed", checked, MINIMUM_CHECKED));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
