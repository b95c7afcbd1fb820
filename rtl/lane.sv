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
  output logic         alloc_settled,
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
  // Inputs, registered next to the lane
  // --------------------------------------------------------------------------

  // The DDC output and the allocation payload come from across the die, so
  // they are registered before any logic uses them. The copies are kept:
  // synthesis would otherwise merge them with the equal registers of the
  // other lanes and of the DDC, and one register would serve all of them.
  logic        received_valid;
  logic [15:0] received_i;
  logic [15:0] received_q;
  logic [23:0] received_frame;
  logic [23:0] window_start;
  logic [23:0] window_end;
  logic [15:0] confirm_threshold;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      received_valid <= 1'b0;
    else
      received_valid <= ddc_valid;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    received_i        <= ddc_i;
    received_q        <= ddc_q;
    received_frame    <= ddc_frame;
    window_start      <= lane_start_frame;
    window_end        <= end_frame;
    confirm_threshold <= lane_confirm;
  end

  // --------------------------------------------------------------------------
  // Capture window
  // --------------------------------------------------------------------------

  // Frames compare as 24-bit differences, so the window survives the wrap.
  // Each offset and each difference is split at bit 12 over two registers;
  // differences are formed as x + ~y + 1, so a carry is an inverted borrow.
  // The label changes some thirty cycles ahead of the lane's sample.
  logic [12:0] first_low;
  logic [11:0] first_high;
  logic [23:0] first_frame;
  logic        first_carry;
  logic [11:0] distance_frame;
  logic [11:0] first_distance_bound;
  logic [2:0]  alloc_history;
  logic        first_settling;
  logic        first_reached;
  logic [12:0] first_low_distance;
  logic [11:0] first_distance;

  assign first_settling     = alloc_valid || (alloc_history != 3'd0);
  assign alloc_settled      = alloc_history[1];
  assign first_low_distance = {1'b0, received_frame[11:0]} + {1'b0, ~first_frame[11:0]} + 13'd1;
  assign first_distance     = distance_frame + ~first_distance_bound + 12'(first_carry);

  always_ff @(posedge clk_core) begin
    first_low            <= {1'b0, window_start[11:0]} + {1'b0, ~LEAD_FRAMES[11:0]} + 13'd1;
    first_high           <= window_start[23:12];
    first_frame          <= {first_high + ~LEAD_FRAMES[23:12] + 12'(first_low[12]), first_low[11:0]};
    first_carry          <= first_low_distance[12];
    distance_frame       <= received_frame[23:12];
    first_distance_bound <= first_frame[23:12];
  end

  // A new allocation clears the result until its start frame has passed
  // through the four registers above.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      alloc_history <= 3'd0;
      first_reached <= 1'b0;
    end
    else begin
      alloc_history <= {alloc_history[1:0], alloc_valid};
      first_reached <= !first_settling && !first_distance[11];
    end
  end

  // An end event is taken while the lane captures, and its frame is offset
  // in the two cycles that follow.
  logic        end_take;
  logic        end_apply;
  logic [12:0] last_low;
  logic [11:0] last_high;
  logic [23:0] last_frame;
  logic        end_seen;
  logic        last_carry;
  logic [11:0] last_distance_bound;
  logic        last_armed;
  logic        last_reached;
  logic [12:0] last_low_distance;
  logic [11:0] last_distance;

  assign last_low_distance = {1'b0, received_frame[11:0]} + {1'b0, ~last_frame[11:0]} + 13'd1;
  assign last_distance     = distance_frame + ~last_distance_bound + 12'(last_carry);

  always_ff @(posedge clk_core) begin
    if (rst_core || alloc_valid) begin
      end_take     <= 1'b0;
      end_apply    <= 1'b0;
      last_armed   <= 1'b0;
      last_reached <= 1'b0;
    end
    else begin
      end_take     <= end_valid && ((state == WAITING) || (state == CAPTURING));
      end_apply    <= end_take;
      last_armed   <= end_seen;
      last_reached <= last_armed && !last_distance[11];
    end
  end

  always_ff @(posedge clk_core) begin
    if (end_take) begin
      last_low  <= {1'b0, window_end[11:0]} + {1'b0, TRAIL_FRAMES[11:0]};
      last_high <= window_end[23:12];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      last_frame <= 24'd0;
    else if (end_apply)
      last_frame <= {last_high + TRAIL_FRAMES[23:12] + 12'(last_low[12]), last_low[11:0]};
  end

  always_ff @(posedge clk_core) begin
    last_carry          <= last_low_distance[12];
    last_distance_bound <= last_frame[23:12];
  end

  logic accept;
  logic last_sample;

  assign accept      = received_valid && ((state == CAPTURING) || ((state == WAITING) && first_reached));
  assign last_sample = (length == MAX_LENGTH - 11'd1) || last_reached;

  // --------------------------------------------------------------------------
  // Power words, one bit of I and Q per cycle
  // --------------------------------------------------------------------------

  // The square sum stays in carry-save form through the sixteen steps and is
  // resolved in three parts (bits 10:0, 21:11 and 31:22) in the cycles after.
  logic [15:0]      magnitude_i;
  logic [15:0]      magnitude_q;
  logic [15:0]      square_i;
  logic [15:0]      square_q;
  logic [15:0]      bits_i;
  logic [15:0]      bits_q;
  logic [1:0][31:0] square_rows;
  logic [3:0][31:0] step_rows;
  logic [1:0][31:0] stepped_rows;
  logic [4:0]       square_count;
  logic [10:0]      square_index;
  logic             square_last;
  logic             square_done;
  logic [2:0]       resolve_stage;
  logic [11:0]      resolve_low;
  logic             resolve_low_carry;
  logic [11:0]      resolve_middle;
  logic [10:0]      resolved_middle;
  logic             resolved_middle_carry;
  logic [9:0]       resolved_top;
  logic [16:0]      power_word;
  logic [10:0]      power_index;
  logic             power_last;
  logic             power_valid;

  assign magnitude_i = received_i[15] ? 16'(-received_i) : received_i;
  assign magnitude_q = received_q[15] ? 16'(-received_q) : received_q;

  assign step_rows[0] = {square_rows[0][30:0], 1'b0};
  assign step_rows[1] = {square_rows[1][30:0], 1'b0};
  assign step_rows[2] = bits_i[15] ? {16'd0, square_i} : 32'd0;
  assign step_rows[3] = bits_q[15] ? {16'd0, square_q} : 32'd0;

  carry_save_tree #(
    .WIDTH    (32),
    .ROWS_IN  (4),
    .ROWS_OUT (2)
  ) u_square_step (
    .rows_in  (step_rows),
    .rows_out (stepped_rows)
  );

  always_ff @(posedge clk_core) begin
    if (accept) begin
      square_i     <= magnitude_i;
      square_q     <= magnitude_q;
      bits_i       <= magnitude_i;
      bits_q       <= magnitude_q;
      square_rows  <= '0;
      square_index <= length;
      square_last  <= last_sample;
    end
    else if (square_count != 5'd0) begin
      square_rows <= stepped_rows;
      bits_i      <= {bits_i[14:0], 1'b0};
      bits_q      <= {bits_q[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      square_count  <= 5'd0;
      square_done   <= 1'b0;
      resolve_stage <= 3'd0;
    end
    else begin
      if (accept)
        square_count <= 5'd16;
      else if (square_count != 5'd0)
        square_count <= square_count - 5'd1;
      square_done   <= (square_count == 5'd1);
      resolve_stage <= {resolve_stage[1:0], square_done};
    end
  end

  assign resolve_low    = {1'b0, square_rows[0][10:0]} + {1'b0, square_rows[1][10:0]};
  assign resolve_middle = {1'b0, square_rows[0][21:11]} + {1'b0, square_rows[1][21:11]} + 12'(resolve_low_carry);
  assign power_word     = {resolved_top, resolved_middle[10:4]};
  assign power_valid    = resolve_stage[2];

  always_ff @(posedge clk_core) begin
    if (square_done) begin
      resolve_low_carry <= resolve_low[11];
      power_index       <= square_index;
      power_last        <= square_last;
    end
    if (resolve_stage[0]) begin
      resolved_middle       <= resolve_middle[10:0];
      resolved_middle_carry <= resolve_middle[11];
    end
    if (resolve_stage[1]) begin
      resolved_top <= square_rows[0][31:22] + square_rows[1][31:22] + 10'(resolved_middle_carry);
    end
  end

  // --------------------------------------------------------------------------
  // Power sum and confirmation window
  // --------------------------------------------------------------------------

  // Both sums add a word in two parts: bits 11:0 when the word arrives and
  // the rest one cycle later. The window is compared in the cycle after that,
  // and the last word completes the capture in the same cycle, so a release
  // and a completion come equally late after their sample.
  logic [12:0] power_low_sum;
  logic [12:0] confirm_low_sum;
  logic        power_carry;
  logic        confirm_carry;
  logic [4:0]  word_high;
  logic        sum_step;
  logic        confirm_step;
  logic        sum_last;
  logic        sum_finish;
  logic [22:0] confirm_sum;
  logic [1:0]  close_stage;
  logic        window_check;
  logic        window_low;
  logic        confirmed;
  logic        power_complete;
  logic        in_window;

  assign in_window       = (power_index >= CONFIRM_FIRST) && (power_index <= CONFIRM_LAST);
  assign power_low_sum   = {1'b0, power_sum[11:0]} + {1'b0, power_word[11:0]};
  assign confirm_low_sum = {1'b0, confirm_sum[11:0]} + {1'b0, power_word[11:0]};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sum_step     <= 1'b0;
      sum_finish   <= 1'b0;
      close_stage  <= 2'd0;
      window_check <= 1'b0;
    end
    else begin
      sum_step     <= power_valid;
      sum_finish   <= sum_step && sum_last;
      // the window closes with the power word of sample 87, or with the
      // last one of a shorter capture
      close_stage  <= {close_stage[0],
                       power_valid && ((power_index == CONFIRM_LAST) || (power_last && power_index < CONFIRM_LAST))};
      window_check <= close_stage[1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (power_valid) begin
      word_high    <= power_word[16:12];
      confirm_step <= in_window;
      sum_last     <= power_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (alloc_valid) begin
      power_sum   <= 27'd0;
      confirm_sum <= 23'd0;
    end
    else begin
      if (power_valid) begin
        power_sum[11:0] <= power_low_sum[11:0];
        power_carry     <= power_low_sum[12];
        if (in_window) begin
          confirm_sum[11:0] <= confirm_low_sum[11:0];
          confirm_carry     <= confirm_low_sum[12];
        end
      end
      if (sum_step) begin
        power_sum[26:12] <= power_sum[26:12] + 15'(word_high) + 15'(power_carry);
        if (confirm_step)
          confirm_sum[22:12] <= confirm_sum[22:12] + 11'(word_high) + 11'(confirm_carry);
      end
    end
  end

  // The sum is compared in halves against the threshold: bits 22:14 against
  // its bits 15:8, bits 13:6 against its bits 7:0.
  logic threshold_high_less;
  logic threshold_high_equal;
  logic threshold_low_less;

  assign threshold_high_less  = confirm_sum[22:14] < {1'b0, confirm_threshold[15:8]};
  assign threshold_high_equal = confirm_sum[22:14] == {1'b0, confirm_threshold[15:8]};
  assign threshold_low_less   = confirm_sum[13:6] < confirm_threshold[7:0];

  always_ff @(posedge clk_core) begin
    window_low <= threshold_high_less || (threshold_high_equal && threshold_low_less);
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // Sample j of a word sits in bits [32j+31:32j], I above Q. The first sample
  // of a word clears the others, so a short last word is padded with zeros.
  logic [3:0][31:0] assembly;
  logic             write_pending;

  always_ff @(posedge clk_core) begin
    if (accept) begin
      for (int j = 0; j < 4; j++) begin
        if (length[1:0] == 2'(j))
          assembly[j] <= {received_i, received_q};
        else if (length[1:0] == 2'd0)
          assembly[j] <= 32'd0;
      end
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
      write_pending  <= 1'b0;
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

      if (end_apply)
        end_seen <= 1'b1;

      if (window_check && !window_low)
        confirmed <= 1'b1;

      if (sum_finish && state == FINISHING)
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
          port_address      <= square_index[9:2];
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
