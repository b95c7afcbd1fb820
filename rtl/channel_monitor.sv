// ----------------------------------------------------------------------------
// channel_monitor.sv
// Per-channel filtered power and burst start and end events
// ----------------------------------------------------------------------------

module channel_monitor #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                           clk_quarter,
  input  logic                           rst_quarter,
  input  logic                           bin_valid,
  input  logic [3:0]                     bin_index,
  input  logic [15:0]                    bin_re,
  input  logic [15:0]                    bin_im,
  input  logic                           bin_last,
  input  logic [23:0]                    bin_frame,
  input  logic                           cfg_enable,
  input  logic [NUM_CHANNELS-1:0]        cfg_ch_enable,
  input  logic [NUM_CHANNELS-1:0][1:0]   cfg_ch_width,
  input  logic [NUM_CHANNELS-1:0][23:0]  cfg_ch_freq,
  input  logic [NUM_CHANNELS-1:0][15:0]  cfg_ch_thresh,
  output logic                           event_valid,
  output logic                           event_start,
  output logic [2:0]                     event_channel,
  output logic [23:0]                    event_frame
);

  localparam int CHANNEL_BITS = 3;
  localparam int LAST         = NUM_CHANNELS - 1;
  localparam int PARTS        = 2 * NUM_CHANNELS;
  localparam int FILTER       = 19;
  localparam int AVERAGE      = 21;

  localparam logic signed [22:0] MIX_HALF = 23'sd64;

  // configuration copy
  logic                           config_enable;
  logic [NUM_CHANNELS-1:0]        config_ch_enable;
  logic [NUM_CHANNELS-1:0][1:0]   config_ch_width;
  logic [NUM_CHANNELS-1:0][23:0]  config_ch_freq;
  logic [NUM_CHANNELS-1:0][15:0]  config_ch_thresh;

  // frame capture
  logic                     frame_end;
  logic [3:0]               channel_bin [NUM_CHANNELS];
  logic                     channel_hit [NUM_CHANNELS];
  logic [13:0]              slot_re     [NUM_CHANNELS];
  logic [13:0]              slot_im     [NUM_CHANNELS];
  logic [13:0]              serve_re    [NUM_CHANNELS];
  logic [13:0]              serve_im    [NUM_CHANNELS];
  logic [23:0]              serve_frame;
  logic [23:0]              monitor_frame;

  // offset mixer
  logic                     mix_active;
  logic                     mix_half;
  logic [CHANNEL_BITS-1:0]  mix_channel;
  logic                     mix_active_next;
  logic                     mix_half_next;
  logic [CHANNEL_BITS-1:0]  mix_channel_next;
  logic [1:0]               mix_width;
  logic [19:0]              mix_offset;
  logic [19:0]              phase_ring [NUM_CHANNELS];
  logic [5:0]               phase_head;
  logic [19:0]              phase_next;
  logic [3:0]               table_step;
  logic [1:0]               table_quadrant;
  logic [7:0]               quarter_cos;
  logic [7:0]               quarter_sin;
  logic signed [8:0]        table_cos;
  logic signed [8:0]        table_sin;
  logic signed [8:0]        mix_cos;
  logic signed [8:0]        mix_sin;
  logic signed [22:0]       cos_product;
  logic signed [22:0]       sin_product;
  logic signed [22:0]       mix_sum;

  // channel filters
  logic                     filter_active;
  logic                     filter_half;
  logic [CHANNEL_BITS-1:0]  filter_channel;
  logic [1:0]               filter_width;
  logic signed [14:0]       mixed;
  logic signed [FILTER-1:0] first_ring  [PARTS];
  logic signed [FILTER-1:0] second_ring [PARTS];
  logic signed [FILTER-1:0] first_head;
  logic signed [FILTER-1:0] second_head;
  logic signed [FILTER-1:0] first_decay;
  logic signed [FILTER-1:0] second_decay;
  logic signed [FILTER-1:0] first_next;
  logic signed [FILTER-1:0] second_next;
  logic signed [FILTER-1:0] second_out;

  // power
  logic                     square_active;
  logic                     square_half;
  logic [CHANNEL_BITS-1:0]  square_channel;
  logic                     sum_active;
  logic [CHANNEL_BITS-1:0]  sum_channel;
  logic signed [14:0]       filtered;
  logic [27:0]              square;
  logic [27:0]              square_re;
  logic [27:0]              square_im;
  logic [28:0]              magnitude;

  // average and hysteresis
  logic                     average_active;
  logic [CHANNEL_BITS-1:0]  average_channel;
  logic [1:0]               average_width;
  logic [15:0]              average_thresh;
  logic                     average_allowed;
  logic                     average_enabled;
  logic [15:0]              power;
  logic [AVERAGE-1:0]       average_ring [NUM_CHANNELS];
  logic                     burst_ring   [NUM_CHANNELS];
  logic [AVERAGE-1:0]       average_next;
  logic [15:0]              level;
  logic                     raise_start;
  logic                     raise_end;

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  // The shadow is taken into clk_quarter registers every cycle, so that no
  // path from a clk_core register crosses logic before its clk_quarter
  // register; those paths are timed over one clk_core period. A new setting
  // reaches the datapath one clk_quarter cycle after the shadow changes.
  always_ff @(posedge clk_quarter) begin
    config_enable    <= cfg_enable;
    config_ch_enable <= cfg_ch_enable;
    config_ch_width  <= cfg_ch_width;
    config_ch_freq   <= cfg_ch_freq;
    config_ch_thresh <= cfg_ch_thresh;
  end

  // --------------------------------------------------------------------------
  // Frame capture
  // --------------------------------------------------------------------------

  // Each channel keeps the bin nearest its center as the frame streams past,
  // without its two lowest bits. The slots are copied to the serve registers
  // when the frame's last bin arrives, and that bin goes to them directly, so
  // that mixing starts in the next cycle. The head swaps its parts between a
  // channel's two cycles, so the mixer reads fixed operands.
  assign frame_end = bin_valid && bin_last;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel_bin
    assign channel_bin[c] = config_ch_freq[c][23:20] + {3'd0, config_ch_freq[c][19]};
    assign channel_hit[c] = bin_index == channel_bin[c];
  end

  always_ff @(posedge clk_quarter) begin
    if (bin_valid) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (channel_hit[c]) begin
          slot_re[c] <= bin_re[15:2];
          slot_im[c] <= bin_im[15:2];
        end
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (frame_end) begin
      serve_frame <= bin_frame;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        serve_re[c] <= channel_hit[c] ? bin_re[15:2] : slot_re[c];
        serve_im[c] <= channel_hit[c] ? bin_im[15:2] : slot_im[c];
      end
    end
    else if (mix_active && mix_half) begin
      for (int c = 0; c < LAST; c++) begin
        serve_re[c] <= serve_re[c+1];
        serve_im[c] <= serve_im[c+1];
      end
    end
    else if (mix_active) begin
      serve_re[0] <= serve_im[0];
      serve_im[0] <= serve_re[0];
    end
  end

  // --------------------------------------------------------------------------
  // Channel schedule
  // --------------------------------------------------------------------------

  // Each channel takes two cycles, real part then imaginary part, so the 8
  // channels fill the 16 cycles of a frame and share one mixer and one
  // squarer. The next frame can end in the last of these cycles; its load
  // takes effect after that cycle's read. Every state below is a ring that
  // turns once per part or per channel, so its head always belongs to the
  // channel in that stage.
  always_comb begin
    mix_active_next  = mix_active;
    mix_half_next    = mix_half;
    mix_channel_next = mix_channel;
    if (frame_end) begin
      mix_active_next  = 1'b1;
      mix_half_next    = 1'b0;
      mix_channel_next = '0;
    end
    else if (mix_active) begin
      mix_half_next = !mix_half;
      if (mix_half) begin
        mix_active_next  = mix_channel != CHANNEL_BITS'(LAST);
        mix_channel_next = mix_channel + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      mix_active      <= 1'b0;
      mix_half        <= 1'b0;
      mix_channel     <= '0;
      filter_active   <= 1'b0;
      filter_half     <= 1'b0;
      filter_channel  <= '0;
      square_active   <= 1'b0;
      square_half     <= 1'b0;
      square_channel  <= '0;
      sum_active      <= 1'b0;
      sum_channel     <= '0;
      average_active  <= 1'b0;
      average_channel <= '0;
    end
    else begin
      mix_active      <= mix_active_next;
      mix_half        <= mix_half_next;
      mix_channel     <= mix_channel_next;
      filter_active   <= mix_active;
      filter_half     <= mix_half;
      filter_channel  <= mix_channel;
      square_active   <= filter_active;
      square_half     <= filter_half;
      square_channel  <= filter_channel;
      sum_active      <= square_active && square_half;
      sum_channel     <= square_channel;
      average_active  <= sum_active;
      average_channel <= sum_channel;
    end
  end

  // --------------------------------------------------------------------------
  // Offset mixer
  // --------------------------------------------------------------------------

  // settings of the channel in the mix stage, selected a cycle ahead
  always_ff @(posedge clk_quarter) begin
    mix_width  <= config_ch_width[mix_channel_next];
    mix_offset <= config_ch_freq[mix_channel_next][19:0];
  end

  // phase advance per frame is the channel's offset from its bin center
  assign phase_next = phase_ring[0] + mix_offset;

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      for (int c = 0; c < NUM_CHANNELS; c++)
        phase_ring[c] <= 20'd0;
    end
    else if (mix_active && mix_half) begin
      for (int c = 0; c < LAST; c++)
        phase_ring[c] <= phase_ring[c+1];
      phase_ring[LAST] <= phase_next;
    end
  end

  // The table is read one cycle ahead, for the phase that heads the ring in
  // the next cycle, and the sine is negated there for an imaginary part.
  assign phase_head     = (mix_active && mix_half) ? phase_ring[1][19:14] : phase_ring[0][19:14];
  assign table_step     = phase_head[3:0];
  assign table_quadrant = phase_head[5:4];

  // first quadrant of 128 cos(2 pi n / 64)
  always_comb begin
    case (table_step)
      4'd0:    quarter_cos = 8'd128;
      4'd1:    quarter_cos = 8'd127;
      4'd2:    quarter_cos = 8'd126;
      4'd3:    quarter_cos = 8'd122;
      4'd4:    quarter_cos = 8'd118;
      4'd5:    quarter_cos = 8'd113;
      4'd6:    quarter_cos = 8'd106;
      4'd7:    quarter_cos = 8'd99;
      4'd8:    quarter_cos = 8'd91;
      4'd9:    quarter_cos = 8'd81;
      4'd10:   quarter_cos = 8'd71;
      4'd11:   quarter_cos = 8'd60;
      4'd12:   quarter_cos = 8'd49;
      4'd13:   quarter_cos = 8'd37;
      4'd14:   quarter_cos = 8'd25;
      default: quarter_cos = 8'd13;
    endcase
  end

  // first quadrant of 128 sin(2 pi n / 64)
  always_comb begin
    case (table_step)
      4'd0:    quarter_sin = 8'd0;
      4'd1:    quarter_sin = 8'd13;
      4'd2:    quarter_sin = 8'd25;
      4'd3:    quarter_sin = 8'd37;
      4'd4:    quarter_sin = 8'd49;
      4'd5:    quarter_sin = 8'd60;
      4'd6:    quarter_sin = 8'd71;
      4'd7:    quarter_sin = 8'd81;
      4'd8:    quarter_sin = 8'd91;
      4'd9:    quarter_sin = 8'd99;
      4'd10:   quarter_sin = 8'd106;
      4'd11:   quarter_sin = 8'd113;
      4'd12:   quarter_sin = 8'd118;
      4'd13:   quarter_sin = 8'd122;
      4'd14:   quarter_sin = 8'd126;
      default: quarter_sin = 8'd127;
    endcase
  end

  // quadrant by symmetry
  always_comb begin
    case (table_quadrant)
      2'd0: begin
        table_cos = $signed({1'b0, quarter_cos});
        table_sin = $signed({1'b0, quarter_sin});
      end
      2'd1: begin
        table_cos = -$signed({1'b0, quarter_sin});
        table_sin = $signed({1'b0, quarter_cos});
      end
      2'd2: begin
        table_cos = -$signed({1'b0, quarter_cos});
        table_sin = -$signed({1'b0, quarter_sin});
      end
      default: begin
        table_cos = $signed({1'b0, quarter_sin});
        table_sin = -$signed({1'b0, quarter_cos});
      end
    endcase
  end

  always_ff @(posedge clk_quarter) begin
    mix_cos <= table_cos;
    mix_sin <= mix_half_next ? -table_sin : table_sin;
  end

  // (re + j im)(cos - j sin): re cos + im sin, then im cos - re sin from the
  // swapped head and the negated sine
  assign cos_product = $signed(serve_re[0]) * mix_cos;
  assign sin_product = $signed(serve_im[0]) * mix_sin;
  assign mix_sum     = cos_product + sin_product + MIX_HALF;

  always_ff @(posedge clk_quarter) begin
    if (mix_active)
      mixed <= mix_sum[21:7];
  end

  // --------------------------------------------------------------------------
  // Channel filters
  // --------------------------------------------------------------------------

  // width 0 (1.6 MHz) -> shift 4, 1 (3.2 MHz) -> 3, 2 and 3 (6.4 MHz) -> 2
  function automatic logic signed [FILTER-1:0] filter_scale(input logic signed [FILTER-1:0] value,
                                                            input logic [1:0]               width);
    case (width)
      2'd0:    return value >>> 4;
      2'd1:    return value >>> 3;
      default: return value >>> 2;
    endcase
  endfunction

  // The decay of the part that heads the rings in the next cycle is formed a
  // cycle ahead, with that channel's width, so that only the input sums
  // remain in the filter cycle.
  assign first_head  = filter_active ? first_ring[1] : first_ring[0];
  assign second_head = filter_active ? second_ring[1] : second_ring[0];

  always_ff @(posedge clk_quarter) begin
    filter_width <= mix_width;
    first_decay  <= first_head - filter_scale(first_head, mix_width);
    second_decay <= second_head - filter_scale(second_head, mix_width);
  end

  assign first_next  = first_decay + FILTER'(mixed);
  assign second_next = second_decay + filter_scale(first_next, filter_width);
  assign second_out  = filter_scale(second_next, filter_width);

  always_ff @(posedge clk_quarter) begin
    if (filter_active)
      filtered <= second_out[14:0];
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      for (int n = 0; n < PARTS; n++) begin
        first_ring[n]  <= '0;
        second_ring[n] <= '0;
      end
    end
    else if (filter_active) begin
      for (int n = 0; n < PARTS - 1; n++) begin
        first_ring[n]  <= first_ring[n+1];
        second_ring[n] <= second_ring[n+1];
      end
      first_ring[PARTS-1]  <= first_next;
      second_ring[PARTS-1] <= second_next;
    end
  end

  // --------------------------------------------------------------------------
  // Power
  // --------------------------------------------------------------------------

  // The filter output stays within +-11,650, so its square fits 28 bits. Each
  // part is squared in its own cycle and the two squares are added in the
  // cycle after the imaginary part.
  assign square    = filtered * filtered;
  assign magnitude = 29'(square_re) + 29'(square_im);

  always_ff @(posedge clk_quarter) begin
    if (square_active && !square_half)
      square_re <= square;
  end

  always_ff @(posedge clk_quarter) begin
    if (square_active && square_half)
      square_im <= square;
  end

  always_ff @(posedge clk_quarter) begin
    if (sum_active)
      power <= (magnitude[28:21] != 8'd0) ? 16'hFFFF : magnitude[20:5];
  end

  // frame number held for the whole frame's events
  always_ff @(posedge clk_quarter) begin
    if (sum_active && (sum_channel == '0))
      monitor_frame <= serve_frame;
  end

  // --------------------------------------------------------------------------
  // Power average and hysteresis
  // --------------------------------------------------------------------------

  // settings of the channel that enters the average in the next cycle
  always_ff @(posedge clk_quarter) begin
    average_width   <= config_ch_width[sum_channel];
    average_thresh  <= config_ch_thresh[sum_channel];
    average_enabled <= config_ch_enable[sum_channel];
    average_allowed <= config_enable && config_ch_enable[sum_channel];
  end

  // width 0 -> shift 5, 1 -> 4, 2 and 3 -> 3
  function automatic logic [AVERAGE-1:0] average_scale(input logic [AVERAGE-1:0] value,
                                                       input logic [1:0]         width);
    case (width)
      2'd0:    return value >> 5;
      2'd1:    return value >> 4;
      default: return value >> 3;
    endcase
  endfunction

  assign average_next = average_ring[0] - average_scale(average_ring[0], average_width) + AVERAGE'(power);
  assign level        = 16'(average_scale(average_next, average_width));

  // Disabling a channel in a burst raises its end event at once. A change of
  // frequency or width keeps the state, and the burst ends on its power.
  assign raise_start = !burst_ring[0] && average_allowed && (level >= average_thresh);
  assign raise_end   = burst_ring[0] && (!average_enabled || (level < (average_thresh >> 1)));

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        average_ring[c] <= '0;
        burst_ring[c]   <= 1'b0;
      end
    end
    else if (average_active) begin
      for (int c = 0; c < LAST; c++) begin
        average_ring[c] <= average_ring[c+1];
        burst_ring[c]   <= burst_ring[c+1];
      end
      average_ring[LAST] <= average_next;
      burst_ring[LAST]   <= (burst_ring[0] || raise_start) && !raise_end;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // The payload follows every channel's decision, and only event_valid marks
  // an event, so the comparison does not drive the payload enables.
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      event_valid   <= 1'b0;
      event_start   <= 1'b0;
      event_channel <= 3'd0;
      event_frame   <= 24'd0;
    end
    else begin
      event_valid <= average_active && (raise_start || raise_end);
      if (average_active) begin
        event_start   <= raise_start;
        event_channel <= average_channel;
        event_frame   <= monitor_frame;
      end
    end
  end

endmodule
