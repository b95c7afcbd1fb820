// ----------------------------------------------------------------------------
// classifier.sv
// Symbol rate, timing phase and constellation of each burst
// ----------------------------------------------------------------------------

module classifier #(
  parameter int LANES = 2
) (
  input  logic                    clk_quarter,
  input  logic                    rst_quarter,

  // engine result, held by the engine until accepted
  input  logic                    result_valid,
  output logic                    result_accept,
  input  logic [1:0]              result_lane,
  input  logic [9:0]              result_peak_bin,
  input  logic [15:0]             result_phase,
  input  logic [16:0]             result_mean,
  input  logic [10:0]             result_length,
  input  logic [2:0]              result_channel,
  input  logic [1:0]              result_width,
  input  logic [23:0]             result_start_frame,

  // burst buffer read ports and release
  output logic [LANES-1:0]        cls_rd_en,
  output logic [7:0]              cls_rd_addr,
  input  logic [LANES-1:0][127:0] rd_data,
  output logic [LANES-1:0]        cls_release,

  // report queue
  output logic                    report_push,
  output logic [63:0]             report_data,
  input  logic                    report_full
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // A request loaded on clk_quarter edge n is taken into the lane's port
  // register at the end of phase 0 and read on the clk_half edge after it;
  // the word is captured on edge n + 1.
  localparam int READ_LATENCY  = 1;
  localparam int FIFO_DEPTH    = 4;

  localparam logic [2:0] RATE_UNKNOWN   = 3'd7;
  localparam int         DRAIN_CYCLES   = 12;
  localparam int         PRODUCT_BITS   = 26;
  localparam logic [9:0] MINIMUM_SYMBOLS = 10'd64;

  // A symbol's samples run from index - 1 to index + 2, and the last window
  // above threshold starts 12 samples before the end of its last word.
  localparam int         END_MARGIN     = 14;

  // Decision levels of -C42 / C21^2 in Q10: midpoints between the
  // theoretical values scaled by 0.975, the loss to neighboring symbols in
  // the unmatched RRC waveform.
  localparam logic [11:0] METRIC_NOISE = 12'd256;
  localparam logic [11:0] METRIC_QPSK  = 12'd839;
  localparam logic [11:0] METRIC_16QAM = 12'd649;

  typedef enum logic [3:0] {
    IDLE,
    RATE,
    PRODUCT,
    TIMING,
    SCAN,
    SETUP,
    SYMBOLS,
    DRAIN,
    MULTIPLY,
    DIVIDE,
    DECIDE,
    REPORT
  } state_t;

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  state_t              state;
  logic [1:0]          lane;
  logic [9:0]          peak_bin;
  logic [15:0]         phase;
  logic [16:0]         mean;
  logic [10:0]         length;
  logic [2:0]          channel;
  logic [1:0]          width;
  logic [23:0]         start_frame;

  // rate and timing phase
  logic [2:0]          rate_next;
  logic [2:0]          rate;
  logic [2:0]          last_rate;
  logic [24:0]         line_q16;
  logic signed [19:0]  delta;
  logic signed [30:0]  phase_product;
  logic [30:0]         product_magnitude;
  logic [19:0]         delta_magnitude;
  logic [31:0]         phase_magnitude;
  logic                flip;
  logic [23:0]         phase_total;
  logic [7:0]          timing_phase;
  logic [3:0]          sample_shift;
  logic [4:0]          mean_length;
  logic [16:0]         period_base;
  logic [16:0]         step;
  logic [24:0]         start_position;
  logic                reader_inside;
  logic                consumer_inside;
  logic [3:0]          drain_count;

  // burst envelope
  logic [7:0]          last_word;
  logic                scan_pending;
  logic [7:0]          scan_address;
  logic                scan_issue;
  logic                scan_popped;
  logic [7:0]          scan_popped_word;
  logic [3:0][9:0]     scaled_real;
  logic [3:0][9:0]     scaled_imag;
  logic [3:0]          sample_inside;
  logic [16:0]         word_power_next;
  logic                word_power_valid;
  logic [7:0]          word_power_word;
  logic [16:0]         word_power;
  logic [16:0]         power_history [3];
  logic [18:0]         window_power;
  logic [11:0]         threshold;
  logic                scan_last;
  logic                envelope_found;
  logic [7:0]          envelope_first;
  logic [7:0]          envelope_last;
  logic [10:0]         symbol_lowest;
  logic [9:0]          symbol_end;

  // reader
  logic                reader_active;
  logic [29:8]         reader_position;
  logic [10:0]         reader_index;
  logic [7:0]          reader_first;
  logic [7:0]          reader_second;
  logic                reader_any;
  logic [7:0]          reader_last;
  logic [2:0]          outstanding;
  logic                issue;
  logic [7:0]          issue_word;
  logic [READ_LATENCY-1:0] read_valid;
  logic [7:0]          read_word [READ_LATENCY];

  // word queue
  logic [127:0]        fifo_data [FIFO_DEPTH];
  logic [7:0]          fifo_word [FIFO_DEPTH];
  logic [1:0]          fifo_read;
  logic [1:0]          fifo_write;
  logic [2:0]          fifo_count;
  logic                fifo_push;
  logic                fifo_pop;
  logic [127:0]        head_data;
  logic [7:0]          head_word;

  // consumer
  logic                consumer_active;
  logic [29:8]         consumer_position;
  logic [10:0]         consumer_index;
  logic [7:0]          consumer_first;
  logic [7:0]          consumer_second;
  logic                low_valid;
  logic                high_valid;
  logic [7:0]          low_word;
  logic [7:0]          high_word;
  logic [127:0]        low_data;
  logic [127:0]        high_data;
  logic                fits_now;
  logic                fits_popped;
  logic                emit;
  logic [255:0]        window;
  logic [2:0]          offset;
  logic [3:0][15:0]    emit_real;
  logic [3:0][15:0]    emit_imag;

  // symbols and sums
  logic                symbol_valid;
  logic [8:0]          symbol_real;
  logic [8:0]          symbol_imag;
  logic [2:0]          moment_valid;
  logic signed [17:0]  real_real;
  logic signed [17:0]  imag_imag;
  logic signed [17:0]  real_imag;
  logic [17:0]         power;
  logic signed [18:0]  square_real;
  logic signed [17:0]  square_imag;
  logic [35:0]         power_square;
  logic [9:0]          count;
  logic [26:0]         sum_power;
  logic signed [26:0]  sum_square_real;
  logic signed [26:0]  sum_square_imag;
  logic [44:0]         sum_power_square;

  // fourth-order arithmetic
  logic [26:0]         square_real_magnitude;
  logic [26:0]         square_imag_magnitude;
  logic [1:0]          term;
  logic [4:0]          term_bits;
  logic                term_done;
  logic [55:0]         multiplicand;
  logic [PRODUCT_BITS-1:0] multiplier;
  logic [55:0]         accumulator;
  logic signed [57:0]  numerator;
  logic signed [57:0]  numerator_final;
  logic [63:0]         dividend;
  logic [53:0]         power_squared;
  logic                divider_start;
  logic                divider_done;
  logic [11:0]         metric;
  logic [1:0]          constellation;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      state         <= IDLE;
      result_accept <= 1'b0;
      report_push   <= 1'b0;
      cls_release   <= '0;
      drain_count   <= 4'd0;
    end
    else begin
      result_accept <= 1'b0;
      report_push   <= 1'b0;
      cls_release   <= '0;
      case (state)
        IDLE: begin
          if (result_valid && !result_accept) begin
            state         <= RATE;
            result_accept <= 1'b1;
          end
        end

        RATE: begin
          state <= PRODUCT;
        end

        PRODUCT: begin
          state <= TIMING;
        end

        TIMING: begin
          state <= (rate == RATE_UNKNOWN) ? REPORT : SCAN;
        end

        SCAN: begin
          if (scan_last)
            state <= SETUP;
        end

        SETUP: begin
          state <= SYMBOLS;
        end

        SYMBOLS: begin
          if (!consumer_active) begin
            state       <= DRAIN;
            drain_count <= 4'(DRAIN_CYCLES);
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0)
            state <= MULTIPLY;
        end

        MULTIPLY: begin
          if (term_done && term == 2'd3)
            state <= DIVIDE;
        end

        DIVIDE: begin
          if (divider_done)
            state <= DECIDE;
        end

        DECIDE: begin
          state <= REPORT;
        end

        default: begin
          if (!report_full) begin
            state       <= IDLE;
            report_push <= 1'b1;
            for (int l = 0; l < LANES; l++) begin
              if (lane == 2'(l))
                cls_release[l] <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (state == IDLE && result_valid && !result_accept) begin
      lane        <= result_lane;
      peak_bin    <= result_peak_bin;
      phase       <= result_phase;
      mean        <= result_mean;
      length      <= result_length;
      channel     <= result_channel;
      width       <= result_width;
      start_frame <= result_start_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Rate
  // --------------------------------------------------------------------------

  // the rate whose line lies within 2 bins of the peak, if the width allows it
  assign last_rate = (width == 2'd0) ? 3'd3 : (width == 2'd1) ? 3'd4 : 3'd5;

  always_comb begin
    if (peak_bin >= 10'd9 && peak_bin <= 10'd12)
      rate_next = 3'd0;
    else if (peak_bin >= 10'd19 && peak_bin <= 10'd22)
      rate_next = 3'd1;
    else if (peak_bin >= 10'd40 && peak_bin <= 10'd43)
      rate_next = 3'd2;
    else if (peak_bin >= 10'd82 && peak_bin <= 10'd85)
      rate_next = 3'd3;
    else if (peak_bin >= 10'd166 && peak_bin <= 10'd169)
      rate_next = 3'd4;
    else if (peak_bin >= 10'd334 && peak_bin <= 10'd337)
      rate_next = 3'd5;
    else
      rate_next = RATE_UNKNOWN;
  end

  // line position of each rate in 1/65536 bin
  always_comb begin
    case (rate)
      3'd0:    line_q16 = 25'd687195;
      3'd1:    line_q16 = 25'd1374390;
      3'd2:    line_q16 = 25'd2748779;
      3'd3:    line_q16 = 25'd5497558;
      3'd4:    line_q16 = 25'd10995116;
      default: line_q16 = 25'd21990233;
    endcase
  end

  // samples are scaled so that the burst's RMS lies between 45 and 90
  always_comb begin
    mean_length = 5'd0;
    for (int b = 0; b < 17; b++)
      if (mean[b])
        mean_length = 5'(b + 1);
  end

  always_ff @(posedge clk_quarter) begin
    if (state == RATE) begin
      rate         <= (rate_next <= last_rate) ? rate_next : RATE_UNKNOWN;
      sample_shift <= 4'((6'(mean_length) + 6'd2) >> 1);
    end
  end

  // A quarter of a 16-sample window's power at the capture's mean, in the
  // units of the envelope scan: mean x 2^13 >> 2 shift. The shift follows
  // the mean's bit length, so the threshold stays below 4,096.
  always_ff @(posedge clk_quarter) begin
    if (state == PRODUCT)
      threshold <= 12'({mean, 13'd0} >> {sample_shift, 1'b0});
  end

  // --------------------------------------------------------------------------
  // Timing phase
  // --------------------------------------------------------------------------

  // The phase of an off-bin line is biased by pi x offset x (length - 1) /
  // 1024, plus pi where the window's response changes sign.
  always_ff @(posedge clk_quarter) begin
    if (state == PRODUCT) begin
      delta         <= 20'($signed({2'b00, line_q16}) - $signed({1'b0, peak_bin, 16'd0}));
      phase_product <= 31'($signed({2'b00, line_q16}) - $signed({1'b0, peak_bin, 16'd0}))
                     * $signed({20'd0, length - 11'd1});
    end
  end

  assign product_magnitude = phase_product[30] ? -phase_product : phase_product;
  assign delta_magnitude   = delta[19] ? -delta : delta;
  assign phase_magnitude   = 32'(product_magnitude) + 32'(delta_magnitude);
  assign flip            = (phase_magnitude[31:26] == 6'd1);
  assign phase_total     = 24'(phase_product >>> 3) - {phase, 8'd0} + {flip, 23'd0} + 24'h008000;

  always_ff @(posedge clk_quarter) begin
    if (state == TIMING)
      timing_phase <= (rate == RATE_UNKNOWN) ? 8'd0 : phase_total[23:16];
  end

  // --------------------------------------------------------------------------
  // Symbol positions
  // --------------------------------------------------------------------------

  // Positions are kept in 1/262144 sample: one symbol is 3125 x 2^(13 - rate)
  // of them, exactly. The step is a multiple of 256, so nothing carries out of
  // the start's eight lowest bits and they are not kept.
  assign period_base  = 17'd3125 << (3'd5 - rate);

  assign start_position = period_base * timing_phase;

  always_ff @(posedge clk_quarter) begin
    if (state == SETUP)
      step <= period_base;
  end

  assign reader_index    = reader_position[28:18];
  assign reader_first    = 8'((reader_index - 11'd1) >> 2);
  assign reader_second   = 8'((reader_index + 11'd2) >> 2);
  assign consumer_index  = consumer_position[28:18];
  assign consumer_first  = 8'((consumer_index - 11'd1) >> 2);
  assign consumer_second = 8'((consumer_index + 11'd2) >> 2);

  // symbols lie between the first and last windows above threshold
  assign symbol_lowest   = {1'b0, envelope_first, 2'b00} + 11'd4;
  assign symbol_end      = {envelope_last, 2'b00};
  assign reader_inside   = 12'(reader_index) + 12'(END_MARGIN) <= 12'(symbol_end);
  assign consumer_inside = 12'(consumer_index) + 12'(END_MARGIN) <= 12'(symbol_end);

  // --------------------------------------------------------------------------
  // Burst envelope
  // --------------------------------------------------------------------------

  // Every word of the capture passes through the word queue and the
  // interpolator's scaling stage. A sample's power is that of its scaled
  // parts reduced to 7-bit magnitudes (one's complement, so -512 gives 127),
  // and samples past the capture's length count as zero.
  assign last_word  = 8'((length - 11'd1) >> 2);
  assign scan_issue = (state == SCAN) && scan_pending && outstanding < 3'(FIFO_DEPTH);

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      scan_pending     <= 1'b0;
      scan_address     <= 8'd0;
      scan_popped      <= 1'b0;
      word_power_valid <= 1'b0;
    end
    else begin
      if (state == TIMING) begin
        scan_pending <= 1'b1;
        scan_address <= 8'd0;
      end
      else if (scan_issue) begin
        scan_pending <= (scan_address != last_word);
        scan_address <= scan_address + 8'd1;
      end
      scan_popped      <= (state == SCAN) && fifo_pop;
      word_power_valid <= scan_popped;
    end
  end

  always_ff @(posedge clk_quarter) begin
    scan_popped_word <= head_word;
    word_power_word  <= scan_popped_word;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      sample_inside[k] = (scan_popped_word != last_word) || (2'(k) <= 2'(length - 11'd1));
  end

  function automatic logic [13:0] part_power(input logic [9:0] part);
    logic [6:0] magnitude;
    magnitude = 7'((part ^ {10{part[9]}}) >> 2);
    return magnitude * magnitude;
  endfunction

  always_comb begin
    word_power_next = 17'd0;
    for (int k = 0; k < 4; k++)
      if (sample_inside[k])
        word_power_next = word_power_next + 17'(part_power(scaled_real[k])) + 17'(part_power(scaled_imag[k]));
  end

  always_ff @(posedge clk_quarter) begin
    word_power <= word_power_next;
  end

  // window of the newest four words, zero before word 0
  assign window_power = 19'(word_power) + 19'(power_history[0]) + 19'(power_history[1]) + 19'(power_history[2]);
  assign scan_last    = word_power_valid && (word_power_word == last_word);

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || state == TIMING) begin
      power_history  <= '{default: 17'd0};
      envelope_found <= 1'b0;
      envelope_first <= 8'd0;
      envelope_last  <= 8'd0;
    end
    else if (word_power_valid) begin
      power_history[0] <= word_power;
      power_history[1] <= power_history[0];
      power_history[2] <= power_history[1];
      if (window_power > 19'(threshold)) begin
        envelope_found <= 1'b1;
        envelope_last  <= word_power_word;
        if (!envelope_found)
          envelope_first <= word_power_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer reader
  // --------------------------------------------------------------------------

  // Walks the symbols ahead of the consumer and reads each word that a symbol
  // needs once, in order, while the word queue has room for it.
  always_comb begin
    issue      = 1'b0;
    issue_word = reader_first;
    if (scan_issue) begin
      issue      = 1'b1;
      issue_word = scan_address;
    end
    else if (reader_active && outstanding < 3'(FIFO_DEPTH) && reader_inside
             && reader_index >= symbol_lowest) begin
      if (!reader_any || reader_first > reader_last) begin
        issue      = 1'b1;
        issue_word = reader_first;
      end
      else if (reader_second > reader_last) begin
        issue      = 1'b1;
        issue_word = reader_second;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      reader_active <= 1'b0;
      reader_any    <= 1'b0;
      cls_rd_en     <= '0;
      read_valid    <= '0;
    end
    else begin
      cls_rd_en  <= '0;
      read_valid[0] <= issue;
      for (int n = 1; n < READ_LATENCY; n++)
        read_valid[n] <= read_valid[n-1];
      for (int l = 0; l < LANES; l++) begin
        if (issue && lane == 2'(l))
          cls_rd_en[l] <= 1'b1;
      end
      if (state == SETUP) begin
        reader_active <= 1'b1;
        reader_any    <= 1'b0;
      end
      else if (reader_active) begin
        if (!reader_inside)
          reader_active <= 1'b0;
        if (issue) begin
          reader_any  <= 1'b1;
          reader_last <= issue_word;
        end
      end
    end
  end

  // a symbol moves on once both of its words have been requested
  always_ff @(posedge clk_quarter) begin
    if (state == SETUP)
      reader_position <= 22'(start_position[24:8]);
    else if (reader_active && outstanding < 3'(FIFO_DEPTH)
             && (reader_index < symbol_lowest
                 || (issue && issue_word == reader_second)
                 || (!issue && reader_any && reader_second <= reader_last)))
      reader_position <= reader_position + 22'(step);
  end

  always_ff @(posedge clk_quarter) begin
    if (issue)
      cls_rd_addr <= issue_word;
    read_word[0] <= issue_word;
    for (int n = 1; n < READ_LATENCY; n++)
      read_word[n] <= read_word[n-1];
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  assign fifo_push = read_valid[READ_LATENCY-1];
  assign head_data = fifo_data[fifo_read];
  assign head_word = fifo_word[fifo_read];

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || state == TIMING || state == SETUP) begin
      fifo_read   <= 2'd0;
      fifo_write  <= 2'd0;
      fifo_count  <= 3'd0;
      outstanding <= 3'd0;
    end
    else begin
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count  <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      outstanding <= outstanding + 3'(issue) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= rd_data[lane];
      fifo_word[fifo_write] <= read_word[READ_LATENCY-1];
    end
  end

  // --------------------------------------------------------------------------
  // Symbol consumer
  // --------------------------------------------------------------------------

  // The two newest words form an eight-sample window. A symbol is taken from
  // it, or from the window that popping the queue head would give, so one
  // symbol is emitted in most cycles.
  assign fits_now    = high_valid && high_word == consumer_second
                    && (consumer_first == consumer_second || (low_valid && low_word == consumer_first));
  assign fits_popped = fifo_count != 3'd0 && head_word == consumer_second
                    && (consumer_first == consumer_second || (high_valid && high_word == consumer_first));

  always_comb begin
    fifo_pop = 1'b0;
    emit     = 1'b0;
    window   = {high_data, low_data};
    if (state == SCAN) begin
      fifo_pop = (fifo_count != 3'd0);
      window   = {head_data, high_data};
    end
    else if (consumer_active && consumer_inside && consumer_index >= symbol_lowest) begin
      if (fits_now) begin
        emit = 1'b1;
      end
      else if (fifo_count != 3'd0) begin
        fifo_pop = 1'b1;
        emit     = fits_popped;
        window   = {head_data, high_data};
      end
    end
  end

  // four consecutive samples of the window, as real and imaginary parts
  function automatic logic [127:0] symbol_samples(input logic [127:0] words);
    logic [3:0][15:0] real_part;
    logic [3:0][15:0] imag_part;
    for (int k = 0; k < 4; k++) begin
      real_part[k] = words[32*k + 16 +: 16];
      imag_part[k] = words[32*k +: 16];
    end
    return {real_part, imag_part};
  endfunction

  assign offset = (state == SCAN || consumer_first == consumer_second) ? 3'd4
                                                                      : 3'((consumer_index - 11'd1) & 11'd3);

  always_comb begin
    case (offset)
      3'd1:    {emit_real, emit_imag} = symbol_samples(window[159:32]);
      3'd2:    {emit_real, emit_imag} = symbol_samples(window[191:64]);
      3'd3:    {emit_real, emit_imag} = symbol_samples(window[223:96]);
      default: {emit_real, emit_imag} = symbol_samples(window[255:128]);
    endcase
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      consumer_active <= 1'b0;
      low_valid       <= 1'b0;
      high_valid      <= 1'b0;
    end
    else if (state == SETUP) begin
      consumer_active <= 1'b1;
      low_valid       <= 1'b0;
      high_valid      <= 1'b0;
    end
    else begin
      if (consumer_active && !consumer_inside)
        consumer_active <= 1'b0;
      if (fifo_pop) begin
        low_valid  <= high_valid;
        high_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (fifo_pop) begin
      low_data  <= high_data;
      low_word  <= high_word;
      high_data <= head_data;
      high_word <= head_word;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (state == SETUP)
      consumer_position <= 22'(start_position[24:8]);
    else if (consumer_active && (emit || consumer_index < symbol_lowest))
      consumer_position <= consumer_position + 22'(step);
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  symbol_interpolator u_interpolator (
    .clk             (clk_quarter),
    .rst             (rst_quarter),
    .in_valid        (emit),
    .in_real         (emit_real),
    .in_imag         (emit_imag),
    .fraction        (consumer_position[17:12]),
    .shift           (sample_shift),
    .out_valid       (symbol_valid),
    .out_real        (symbol_real),
    .out_imag        (symbol_imag),
    .out_scaled_real (scaled_real),
    .out_scaled_imag (scaled_imag)
  );

  // --------------------------------------------------------------------------
  // Second- and fourth-order sums
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter)
      moment_valid <= 3'd0;
    else
      moment_valid <= {moment_valid[1:0], symbol_valid};
  end

  always_ff @(posedge clk_quarter) begin
    real_real    <= $signed(symbol_real) * $signed(symbol_real);
    imag_imag    <= $signed(symbol_imag) * $signed(symbol_imag);
    real_imag    <= $signed(symbol_real) * $signed(symbol_imag);
    power        <= 18'(real_real + imag_imag);
    square_real  <= 19'(real_real) - 19'(imag_imag);
    square_imag  <= real_imag;
    power_square <= power * power;
  end

  always_ff @(posedge clk_quarter) begin
    if (state == SETUP) begin
      count            <= 10'd0;
      sum_power        <= 27'd0;
      sum_square_real  <= 27'sd0;
      sum_square_imag  <= 27'sd0;
      sum_power_square <= 45'd0;
    end
    else begin
      if (moment_valid[1]) begin
        count           <= count + 10'd1;
        sum_power       <= sum_power + 27'(power);
        sum_square_real <= sum_square_real + 27'(square_real);
        sum_square_imag <= sum_square_imag + 27'(square_imag);
      end
      if (moment_valid[2])
        sum_power_square <= sum_power_square + 45'(power_square);
    end
  end

  // --------------------------------------------------------------------------
  // Normalized C42
  // --------------------------------------------------------------------------

  assign square_real_magnitude = sum_square_real[26] ? -sum_square_real : sum_square_real;
  assign square_imag_magnitude = sum_square_imag[26] ? -sum_square_imag : sum_square_imag;

  // 2 S21^2 + |S20|^2 - N S42, with S20 = sum_square_real + j 2 sum_square_imag,
  // formed by one shift-and-add multiplier over four terms
  always_ff @(posedge clk_quarter) begin
    if (state == DRAIN) begin
      term         <= 2'd0;
      term_bits    <= 5'd0;
      term_done    <= 1'b0;
      multiplicand <= 56'(sum_power);
      multiplier   <= PRODUCT_BITS'(sum_power);
      accumulator  <= 56'd0;
      numerator    <= 58'sd0;
    end
    else if (state == MULTIPLY) begin
      term_done <= (term_bits == 5'(PRODUCT_BITS - 1));
      if (term_done) begin
        term         <= term + 2'd1;
        term_bits    <= 5'd0;
        accumulator  <= 56'd0;
        case (term)
          2'd0: begin
            numerator     <= numerator + 58'(accumulator << 1);
            power_squared <= accumulator[53:0];
            multiplicand  <= 56'(square_real_magnitude);
            multiplier    <= PRODUCT_BITS'(square_real_magnitude);
          end
          2'd1: begin
            numerator    <= numerator + 58'(accumulator);
            multiplicand <= 56'(square_imag_magnitude);
            multiplier   <= PRODUCT_BITS'(square_imag_magnitude);
          end
          2'd2: begin
            numerator    <= numerator + 58'(accumulator << 2);
            multiplicand <= 56'(sum_power_square);
            multiplier   <= PRODUCT_BITS'(count);
          end
          default: begin
            numerator <= numerator - 58'(accumulator);
          end
        endcase
      end
      else begin
        term_bits    <= term_bits + 5'd1;
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
        if (multiplier[0])
          accumulator <= accumulator + multiplicand;
      end
    end
  end

  assign divider_start   = (state == MULTIPLY) && term_done && (term == 2'd3);
  assign numerator_final = numerator - $signed(58'(accumulator));
  assign dividend        = numerator_final[57] ? 64'd0 : {numerator_final[53:0], 10'd0};

  serial_divider #(
    .DIVIDEND_WIDTH (64),
    .DIVISOR_WIDTH  (54),
    .QUOTIENT_WIDTH (12)
  ) u_divider (
    .clk      (clk_quarter),
    .rst      (rst_quarter),
    .start    (divider_start),
    .dividend (dividend),
    .divisor  (power_squared),
    .done     (divider_done),
    .quotient (metric)
  );

  // --------------------------------------------------------------------------
  // Decision and report
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (state == TIMING) begin
      constellation <= 2'd0;
    end
    else if (state == DECIDE) begin
      if (count < MINIMUM_SYMBOLS || sum_power == 27'd0 || metric < METRIC_NOISE)
        constellation <= 2'd0;
      else if (metric >= METRIC_QPSK)
        constellation <= 2'd1;
      else if (metric >= METRIC_16QAM)
        constellation <= 2'd2;
      else
        constellation <= 2'd3;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (state == REPORT && !report_full)
      report_data <= {channel, lane, rate, constellation, timing_phase, length, start_frame, 1'b0, peak_bin};
  end

endmodule
