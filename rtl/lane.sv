// ----------------------------------------------------------------------------
// lane.sv
// Capture lane: control, power sum and burst buffer
// ----------------------------------------------------------------------------

module lane (
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_core,
  input  logic [1:0]   core_phase,

  // allocation and frozen configuration
  input  logic         alloc_valid,
  input  logic [2:0]   lane_channel,
  input  logic [1:0]   lane_width,
  input  logic [15:0]  lane_confirm,
  input  logic [23:0]  lane_start_frame,
  input  logic         end_valid,
  input  logic [23:0]  end_frame,
  input  logic         queue_taken,

  // DDC output, valid for this lane
  input  logic         ddc_valid,
  input  logic [15:0]  ddc_i,
  input  logic [15:0]  ddc_q,
  input  logic [23:0]  ddc_frame,

  // engine read port, clk_core
  input  logic         eng_rd_en,
  input  logic [7:0]   eng_rd_addr,
  input  logic         eng_read_done,

  // classifier read port and release, clk_quarter
  input  logic         cls_rd_en,
  input  logic [7:0]   cls_rd_addr,
  input  logic         cls_release,

  output logic [127:0] rd_data,

  // status and descriptor
  output logic         busy,
  output logic         complete,
  output logic         unconfirmed,
  output logic         done,
  output logic [10:0]  length,
  output logic [26:0]  power_sum,
  output logic [2:0]   channel,
  output logic [1:0]   width,
  output logic [23:0]  start_frame
);

  typedef enum logic [2:0] {
    IDLE,
    WAITING,
    CAPTURING,
    FINISHING,
    READY,
    ENGINE_READ,
    CLASSIFIER_READ
  } state_t;

  localparam logic [23:0] LEAD_FRAMES   = 24'd24;
  localparam logic [23:0] TRAIL_FRAMES  = 24'd8;
  localparam logic [10:0] MAX_LENGTH    = 11'd1024;
  localparam logic [10:0] CONFIRM_FIRST = 11'd24;
  localparam logic [10:0] CONFIRM_LAST  = 11'd87;

  state_t state;

  assign busy        = (state != IDLE);
  assign done        = (state == READY) || (state == ENGINE_READ) || (state == CLASSIFIER_READ);
  assign channel     = lane_channel;
  assign width       = lane_width;
  assign start_frame = lane_start_frame;

  // --------------------------------------------------------------------------
  // Capture window
  // --------------------------------------------------------------------------

  logic [23:0] first_frame;
  logic [23:0] from_first;
  logic [23:0] last_frame;
  logic [23:0] from_last;
  logic        end_seen;
  logic        first_reached;
  logic        last_reached;
  logic        accept;
  logic        last_sample;

  // Frames compare as 24-bit differences, so the window survives the wrap.
  // The compares are registered: the DDC label changes some 25 cycles before
  // the lane's sample, and a new allocation clears both results.
  assign from_first = ddc_frame - first_frame;
  assign from_last  = ddc_frame - last_frame;

  always_ff @(posedge clk_core) begin
    first_frame <= lane_start_frame - LEAD_FRAMES;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || alloc_valid) begin
      first_reached <= 1'b0;
      last_reached  <= 1'b0;
    end
    else begin
      first_reached <= !from_first[23];
      last_reached  <= end_seen && !from_last[23];
    end
  end

  assign accept      = ddc_valid && ((state == CAPTURING) || ((state == WAITING) && first_reached));
  assign last_sample = (length == MAX_LENGTH - 11'd1) || last_reached;

  // --------------------------------------------------------------------------
  // Power words, one bit of I and Q per cycle
  // --------------------------------------------------------------------------

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] square_i;
  logic [15:0] square_q;
  logic [15:0] bits_i;
  logic [15:0] bits_q;
  logic [31:0] square_sum;
  logic [4:0]  square_count;
  logic [10:0] square_index;
  logic        square_done;
  logic [16:0] power_word;
  logic [10:0] power_index;
  logic        power_valid;
  logic [22:0] confirm_sum;

  assign magnitude_i = ddc_i[15] ? 16'(-ddc_i) : ddc_i;
  assign magnitude_q = ddc_q[15] ? 16'(-ddc_q) : ddc_q;
  assign power_word  = square_sum[31:15];

  always_ff @(posedge clk_core) begin
    if (accept) begin
      square_i     <= magnitude_i;
      square_q     <= magnitude_q;
      bits_i       <= magnitude_i;
      bits_q       <= magnitude_q;
      square_sum   <= 32'd0;
      square_index <= length;
    end
    else if (square_count != 5'd0) begin
      square_sum <= {square_sum[30:0], 1'b0}
                    + (bits_i[15] ? {16'd0, square_i} : 32'd0)
                    + (bits_q[15] ? {16'd0, square_q} : 32'd0);
      bits_i     <= {bits_i[14:0], 1'b0};
      bits_q     <= {bits_q[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      square_count <= 5'd0;
      square_done  <= 1'b0;
    end
    else begin
      if (accept)
        square_count <= 5'd16;
      else if (square_count != 5'd0)
        square_count <= square_count - 5'd1;
      square_done <= (square_count == 5'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Power sum and confirmation window
  // --------------------------------------------------------------------------

  logic window_check;
  logic confirmed;
  logic power_complete;
  logic window_low;

  assign window_low = (confirm_sum[22:6] < {1'b0, lane_confirm});

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      power_valid <= 1'b0;
    end
    else begin
      power_valid <= square_done;
    end
  end

  always_ff @(posedge clk_core) begin
    if (square_done) begin
      power_index <= square_index;
    end
  end

  always_ff @(posedge clk_core) begin
    if (alloc_valid) begin
      power_sum   <= 27'd0;
      confirm_sum <= 23'd0;
    end
    else if (power_valid) begin
      power_sum <= power_sum + 27'(power_word);
      if (power_index >= CONFIRM_FIRST && power_index <= CONFIRM_LAST)
        confirm_sum <= confirm_sum + 23'(power_word);
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // Sample j of a word sits in bits [32j+31:32j], I above Q. The first sample
  // of a word clears the others, so a short last word is padded with zeros.
  logic [3:0][31:0] assembly;
  logic             write_pending;
  logic [7:0]       write_address;

  always_ff @(posedge clk_core) begin
    if (accept) begin
      for (int j = 0; j < 4; j++) begin
        if (length[1:0] == 2'(j))
          assembly[j] <= {ddc_i, ddc_q};
        else if (length[1:0] == 2'd0)
          assembly[j] <= 32'd0;
      end
      write_address <= length[9:2];
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic capturing;
  logic port_phase;
  logic port_write;

  assign capturing  = (state == WAITING) || (state == CAPTURING) || (state == FINISHING);
  assign port_phase = !core_phase[0];
  assign port_write = port_phase && write_pending && capturing;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state          <= IDLE;
      length         <= 11'd0;
      end_seen       <= 1'b0;
      last_frame     <= 24'd0;
      write_pending  <= 1'b0;
      window_check   <= 1'b0;
      confirmed      <= 1'b0;
      power_complete <= 1'b0;
      complete       <= 1'b0;
      unconfirmed    <= 1'b0;
    end
    else begin
      complete    <= 1'b0;
      unconfirmed <= 1'b0;

      if (accept)
        length <= length + 11'd1;

      if (accept && (length[1:0] == 2'd3 || last_sample))
        write_pending <= 1'b1;
      else if (port_write)
        write_pending <= 1'b0;

      if ((state == WAITING || state == CAPTURING) && end_valid) begin
        end_seen   <= 1'b1;
        last_frame <= end_frame + TRAIL_FRAMES;
      end

      // The window closes with the power word of sample 87, or with the last
      // one of a shorter capture; the sum is compared in the cycle after.
      window_check <= power_valid && ((power_index == CONFIRM_LAST)
                      || (state == FINISHING && power_index == length - 11'd1 && power_index < CONFIRM_LAST));

      if (window_check && !window_low)
        confirmed <= 1'b1;

      if (power_valid && state == FINISHING && power_index == length - 11'd1)
        power_complete <= 1'b1;

      case (state)
        IDLE: begin
          if (alloc_valid) begin
            state          <= WAITING;
            length         <= 11'd0;
            end_seen       <= 1'b0;
            write_pending  <= 1'b0;
            confirmed      <= 1'b0;
            power_complete <= 1'b0;
          end
        end

        WAITING: begin
          if (accept && last_sample)
            state <= FINISHING;
          else if (accept)
            state <= CAPTURING;
        end

        // A low window releases the lane at once, even while samples arrive.
        CAPTURING: begin
          if (window_check && window_low) begin
            state       <= IDLE;
            unconfirmed <= 1'b1;
          end
          else if (accept && last_sample) begin
            state <= FINISHING;
          end
        end

        FINISHING: begin
          if (window_check && window_low) begin
            state       <= IDLE;
            unconfirmed <= 1'b1;
          end
          else if (confirmed && power_complete && !write_pending) begin
            state    <= READY;
            complete <= 1'b1;
          end
        end

        READY: begin
          if (queue_taken)
            state <= ENGINE_READ;
        end

        ENGINE_READ: begin
          if (eng_read_done)
            state <= CLASSIFIER_READ;
        end

        CLASSIFIER_READ: begin
          if (cls_release && core_phase == 2'd0)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Buffer port
  // --------------------------------------------------------------------------

  // The port registers change only on edges that end phase 0 or 2, so they
  // hold steady through every clk_half edge. The engine's request, launched
  // at the end of phase 0 or 2, is taken one clk_half cycle later; the
  // classifier's, launched at the clk_quarter edge, at the end of phase 0.
  logic       port_enable;
  logic       port_write_enable;
  logic [7:0] port_address;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      port_enable       <= 1'b0;
      port_write_enable <= 1'b0;
      port_address      <= 8'd0;
    end
    else if (port_phase) begin
      case (state)
        WAITING, CAPTURING, FINISHING: begin
          port_enable       <= write_pending;
          port_write_enable <= write_pending;
          port_address      <= write_address;
        end
        ENGINE_READ: begin
          port_enable       <= eng_rd_en;
          port_write_enable <= 1'b0;
          port_address      <= eng_rd_addr;
        end
        CLASSIFIER_READ: begin
          port_enable       <= cls_rd_en && (core_phase == 2'd0);
          port_write_enable <= 1'b0;
          port_address      <= cls_rd_addr;
        end
        default: begin
          port_enable       <= 1'b0;
          port_write_enable <= 1'b0;
        end
      endcase
    end
  end

  sram_256x128 u_buffer (
    .clk   (clk_half),
    .ce    (port_enable),
    .we    (port_write_enable),
    .addr  (port_address),
    .wdata (assembly),
    .rdata (rd_data)
  );

endmodule
