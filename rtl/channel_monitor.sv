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

  // frame capture
  logic [3:0]               channel_bin [NUM_CHANNELS];
  logic [13:0]              slot_re     [NUM_CHANNELS];
  logic [13:0]              slot_im     [NUM_CHANNELS];
  logic [13:0]              serve_re    [NUM_CHANNELS];
  logic [13:0]              serve_im    [NUM_CHANNELS];
  logic [23:0]              last_frame;
  logic [23:0]              serve_frame;
  logic [23:0]              monitor_frame;
  logic                     frame_ready;

  // offset mixer
  logic                     mix_active;
  logic                     mix_half;
  logic [CHANNEL_BITS-1:0]  mix_channel;
  logic [19:0]              phase_ring [NUM_CHANNELS];
  logic [23:0]              mix_freq;
  logic [19:0]              phase_next;
  logic [3:0]               table_step;
  logic [1:0]               table_quadrant;
  logic [7:0]               quarter_cos;
  logic [7:0]               quarter_sin;
  logic signed [8:0]        mix_cos;
  logic signed [8:0]        mix_sin;
  logic signed [13:0]       cos_operand;
  logic signed [13:0]       sin_operand;
  logic signed [22:0]       cos_product;
  logic signed [22:0]       sin_product;
  logic signed [22:0]       mix_sum;

  // channel filters
  logic                     filter_active;
  logic                     filter_half;
  logic [CHANNEL_BITS-1:0]  filter_channel;
  logic signed [14:0]       mixed;
  logic [2:0]               filter_shift;
  logic signed [FILTER-1:0] first_ring  [PARTS];
  logic signed [FILTER-1:0] second_ring [PARTS];
  logic signed [FILTER-1:0] first_next;
  logic signed [FILTER-1:0] second_next;
  logic signed [FILTER-1:0] second_out;

  // power
  logic                     power_active;
  logic                     power_half;
  logic [CHANNEL_BITS-1:0]  power_channel;
  logic signed [14:0]       filtered;
  logic [13:0]              filtered_size;
  logic [27:0]              square;
  logic [27:0]              square_re;
  logic [28:0]              magnitude;

  // average and hysteresis
  logic                     average_active;
  logic [CHANNEL_BITS-1:0]  average_channel;
  logic [15:0]              power;
  logic [2:0]               average_shift;
  logic [AVERAGE-1:0]       average_ring [NUM_CHANNELS];
  logic                     burst_ring   [NUM_CHANNELS];
  logic [AVERAGE-1:0]       average_next;
  logic [15:0]              level;
  logic [15:0]              thresh;
  logic                     raise_start;
  logic                     raise_end;

  // --------------------------------------------------------------------------
  // Frame capture
  // --------------------------------------------------------------------------

  // Each channel keeps the bin nearest its center as the frame streams past,
  // without its two lowest bits. The slots are copied to the serve registers
  // once the frame is complete, because the next frame's bins start to
  // overwrite them at once.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel_bin
    assign channel_bin[c] = cfg_ch_freq[c][23:20] + {3'd0, cfg_ch_freq[c][19]};
  end

  always_ff @(posedge clk_quarter) begin
    if (bin_valid) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (bin_index == channel_bin[c]) begin
          slot_re[c] <= bin_re[15:2];
          slot_im[c] <= bin_im[15:2];
        end
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (bin_valid && bin_last)
      last_frame <= bin_frame;
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter)
      frame_ready <= 1'b0;
    else
      frame_ready <= bin_valid && bin_last;
  end

  always_ff @(posedge clk_quarter) begin
    if (frame_ready) begin
      serve_frame <= last_frame;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        serve_re[c] <= slot_re[c];
        serve_im[c] <= slot_im[c];
      end
    end
    else if (mix_active && mix_half) begin
      for (int c = 0; c < LAST; c++) begin
        serve_re[c] <= serve_re[c+1];
        serve_im[c] <= serve_im[c+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel schedule
  // --------------------------------------------------------------------------

  // Each channel takes two cycles, real part then imaginary part, so the 8
  // channels fill the 16 cycles of a frame and share one mixer and one
  // squarer. The next frame can be ready in the last of these cycles; its load
  // takes effect after that cycle's read. Every state below is a ring that
  // turns once per part or per channel, so its head always belongs to the
  // channel in that stage.
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      mix_active      <= 1'b0;
      mix_half        <= 1'b0;
      mix_channel     <= '0;
      filter_active   <= 1'b0;
      filter_half     <= 1'b0;
      filter_channel  <= '0;
      power_active    <= 1'b0;
      power_half      <= 1'b0;
      power_channel   <= '0;
      average_active  <= 1'b0;
      average_channel <= '0;
    end
    else begin
      if (frame_ready) begin
        mix_active  <= 1'b1;
        mix_half    <= 1'b0;
        mix_channel <= '0;
      end
      else if (mix_active) begin
        mix_half <= !mix_half;
        if (mix_half) begin
          mix_active  <= mix_channel != CHANNEL_BITS'(LAST);
          mix_channel <= mix_channel + 1'b1;
        end
      end
      filter_active   <= mix_active;
      filter_half     <= mix_half;
      filter_channel  <= mix_channel;
      power_active    <= filter_active;
      power_half      <= filter_half;
      power_channel   <= filter_channel;
      average_active  <= power_active && power_half;
      average_channel <= power_channel;
    end
  end

  // --------------------------------------------------------------------------
  // Offset mixer
  // --------------------------------------------------------------------------

  // phase advance per frame is the channel's offset from its bin center
  assign mix_freq   = cfg_ch_freq[mix_channel];
  assign phase_next = phase_ring[0] + mix_freq[19:0];
  assign table_step     = phase_ring[0][17:14];
  assign table_quadrant = phase_ring[0][19:18];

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
        mix_cos = $signed({1'b0, quarter_cos});
        mix_sin = $signed({1'b0, quarter_sin});
      end
      2'd1: begin
        mix_cos = -$signed({1'b0, quarter_sin});
        mix_sin = $signed({1'b0, quarter_cos});
      end
      2'd2: begin
        mix_cos = -$signed({1'b0, quarter_cos});
        mix_sin = -$signed({1'b0, quarter_sin});
      end
      default: begin
        mix_cos = $signed({1'b0, quarter_sin});
        mix_sin = -$signed({1'b0, quarter_cos});
      end
    endcase
  end

  // (re + j im)(cos - j sin): re cos + im sin, then im cos - re sin
  assign cos_operand = mix_half ? $signed(serve_im[0]) : $signed(serve_re[0]);
  assign sin_operand = mix_half ? $signed(serve_re[0]) : $signed(serve_im[0]);
  assign cos_product = cos_operand * mix_cos;
  assign sin_product = sin_operand * mix_sin;
  assign mix_sum     = (mix_half ? cos_product - sin_product : cos_product + sin_product) + MIX_HALF;

  always_ff @(posedge clk_quarter) begin
    if (mix_active)
      mixed <= mix_sum[21:7];
  end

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

  // --------------------------------------------------------------------------
  // Channel filters
  // --------------------------------------------------------------------------

  // width 0 (1.6 MHz) -> 4, 1 (3.2 MHz) -> 3, 2 and 3 (6.4 MHz) -> 2
  always_comb begin
    case (cfg_ch_width[filter_channel])
      2'd0:    filter_shift = 3'd4;
      2'd1:    filter_shift = 3'd3;
      default: filter_shift = 3'd2;
    endcase
  end

  assign first_next  = first_ring[0] - (first_ring[0] >>> filter_shift) + FILTER'(mixed);
  assign second_next = second_ring[0] - (second_ring[0] >>> filter_shift) + (first_next >>> filter_shift);
  assign second_out  = second_next >>> filter_shift;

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

  // the filter output stays within +-11,650, so its size fits 14 bits
  assign filtered_size = filtered[14] ? 14'(-filtered) : filtered[13:0];
  assign square        = filtered_size * filtered_size;
  assign magnitude     = 29'(square_re) + 29'(square);

  always_ff @(posedge clk_quarter) begin
    if (power_active && !power_half)
      square_re <= square;
  end

  always_ff @(posedge clk_quarter) begin
    if (power_active && power_half)
      power <= (magnitude[28:21] != 8'd0) ? 16'hFFFF : magnitude[20:5];
  end

  // frame number held for the whole frame's events
  always_ff @(posedge clk_quarter) begin
    if (power_active && power_half && (power_channel == '0))
      monitor_frame <= serve_frame;
  end

  // --------------------------------------------------------------------------
  // Power average and hysteresis
  // --------------------------------------------------------------------------

  assign average_shift = (cfg_ch_width[average_channel] == 2'd0) ? 3'd5 :
                         (cfg_ch_width[average_channel] == 2'd1) ? 3'd4 : 3'd3;

  assign average_next = average_ring[0] - (average_ring[0] >> average_shift) + AVERAGE'(power);
  assign level        = 16'(average_next >> average_shift);
  assign thresh       = cfg_ch_thresh[average_channel];

  // Disabling a channel in a burst raises its end event at once. A change of
  // frequency or width keeps the state, and the burst ends on its power.
  assign raise_start = !burst_ring[0] && cfg_enable && cfg_ch_enable[average_channel] && (level >= thresh);
  assign raise_end   = burst_ring[0] && (!cfg_ch_enable[average_channel] || (level < (thresh >> 1)));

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

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      event_valid   <= 1'b0;
      event_start   <= 1'b0;
      event_channel <= 3'd0;
      event_frame   <= 24'd0;
    end
    else begin
      event_valid <= average_active && (raise_start || raise_end);
      if (average_active && (raise_start || raise_end)) begin
        event_start   <= raise_start;
        event_channel <= average_channel;
        event_frame   <= monitor_frame;
      end
    end
  end

endmodule
