// ----------------------------------------------------------------------------
// fft_engine.sv
// Squared-envelope FFT, peak search and phase of each burst
// ----------------------------------------------------------------------------

module fft_engine #(
  parameter int LANES = 2
) (
  input  logic                    clk_core,
  input  logic                    rst_core,
  input  logic [1:0]              core_phase,

  // completion-order queue of the lane allocator
  input  logic                    eng_queue_valid,
  input  logic [1:0]              eng_queue_lane,
  output logic                    eng_queue_pop,

  // lane descriptors
  input  logic [LANES-1:0][10:0]  lane_length,
  input  logic [LANES-1:0][26:0]  lane_power_sum,
  input  logic [LANES-1:0][2:0]   lane_channel,
  input  logic [LANES-1:0][1:0]   lane_width,
  input  logic [LANES-1:0][23:0]  lane_start_frame,

  // burst buffer read ports
  output logic [LANES-1:0]        eng_rd_en,
  output logic [7:0]              eng_rd_addr,
  input  logic [LANES-1:0][127:0] rd_data,
  output logic [LANES-1:0]        eng_read_done,

  // result to the classifier, held until accepted
  output logic                    result_valid,
  input  logic                    result_accept,
  output logic [1:0]              result_lane,
  output logic [9:0]              result_peak_bin,
  output logic [15:0]             result_phase,
  output logic [16:0]             result_mean,
  output logic [10:0]             result_length,
  output logic [2:0]              result_channel,
  output logic [1:0]              result_width,
  output logic [23:0]             result_start_frame
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // A read request is loaded on the edge that ends phase 0 or 2 and held for
  // two cycles. The buffer samples it on the next clk_half edge, the lane
  // registers the word on the clk_half edge after that, and the word is
  // captured here on the following clk_core edge.
  localparam int READ_LATENCY = 4;

  // pipeline stages after issue, and sequence limits
  localparam int WRITE_STAGE  = 7;
  localparam int POWER_STAGE  = 13;
  localparam int SQUARE_DELAY = 6;
  localparam int DRAIN_SLOTS  = WRITE_STAGE + 2;
  localparam int LAST_PASS    = 8;
  localparam int LAST_SLOT    = 11;
  localparam int LINE_SLOTS   = 4;

  // load stages after the envelope operands: square, then the mean removed
  // in two halves
  localparam int LOAD_STAGES  = 8;
  localparam int CENTRE_STAGE = LOAD_STAGES - 1;

  // floor sum and line compare in carry-registered segments
  localparam int SUM_SEGMENTS      = 4;
  localparam int SUM_SEGMENT_WIDTH = 10;
  localparam int SUM_WIDTH         = SUM_SEGMENTS * SUM_SEGMENT_WIDTH;
  localparam int COMPARE_SEGMENTS  = 4;
  localparam int COMPARE_WIDTH     = 9;

  // A window's score is divided while the next window is searched. The
  // search waits between windows so that each window completes only after
  // the divider has finished the one before it.
  localparam int DIVIDER_SEGMENTS = 4;
  localparam int DIVIDE_CYCLES    = 18 * DIVIDER_SEGMENTS + 1;
  localparam int WINDOW_CYCLES    = 2 * (LAST_SLOT + 1);
  localparam int WINDOW_GAP       = DIVIDE_CYCLES + 2 - WINDOW_CYCLES;
  localparam int WINDOW_WAIT      = (WINDOW_GAP > 6) ? WINDOW_GAP : 6;

  typedef enum logic [3:0] {
    IDLE,
    TAKE,
    DESCRIBE,
    DIVIDE,
    LOAD,
    LOAD_DRAIN,
    PASS,
    PASS_DRAIN,
    SEARCH,
    SEARCH_DRAIN,
    PHASE,
    HANDOFF
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       load_first;
    logic       read_bank;
    logic       first_half;
    logic       second_half;
    logic       first_lane;
    logic       second_lane;
    logic       split;
    logic       dest_bank;
    logic [7:0] index;
    logic [2:0] window;
    logic [3:0] slot;
    logic [9:0] bin;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       second;
    logic [7:0] word;
    logic [1:0] present;
  } load_tag_t;

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  state_t             state;
  logic [1:0]         lane;
  logic [10:0]        length;
  logic [26:0]        power_sum;
  logic [2:0]         channel;
  logic [1:0]         width;
  logic [23:0]        start_frame;
  logic [2:0]         last_window;
  logic [16:0]        mean;
  logic [3:0]         pass_index;
  logic [7:0]         butterfly;
  logic [3:0]         drain_count;

  // load
  logic               load_issue;
  logic [8:0]         load_slot;
  logic [8:0]         load_words;
  logic [READ_LATENCY-1:0] load_request;
  logic [READ_LATENCY-1:0] load_request_read;
  logic [7:0]         load_request_word [READ_LATENCY];
  logic               capture_valid;
  logic [7:0]         capture_word;
  logic [127:0]       capture_data;
  logic [3:0]         capture_present;
  load_tag_t          load_tag [LOAD_STAGES];
  logic [15:0]        envelope_i [2];
  logic [15:0]        envelope_q [2];
  logic [33:0]        envelope_total [2];
  logic [15:0]        envelope_value [2];
  logic [31:0]        point_low;
  logic               load_written;

  // issue
  tag_t               issue;
  logic [3:0]         issue_read_mask;
  logic [6:0]         issue_read_address;
  logic [9:0]         issue_twiddle;
  tag_t               tag_pipe [POWER_STAGE + 1];

  // stores
  logic [3:0]         store_ce;
  logic [3:0]         store_we;
  logic [6:0]         store_addr [4];
  logic [63:0]        store_wdata;
  logic [63:0]        store_rdata [4];
  logic [3:0]         write_mask;
  logic [6:0]         write_address;
  logic [63:0]        write_data;
  logic [63:0]        first_word;
  logic [63:0]        second_word;
  logic [31:0]        capture_first;
  logic [31:0]        capture_second;

  // butterfly
  logic [15:0]        twiddle_real;
  logic [15:0]        twiddle_imag;
  logic [15:0]        twiddle_real_negated;
  logic [15:0]        twiddle_imag_negated;
  logic [15:0]        conjugate_real;
  logic [15:0]        conjugate_imag;
  logic [63:0]        result_word;
  logic [17:0]        bin_real;
  logic [17:0]        bin_imag;

  // search
  logic               search_active;
  logic               search_half;
  logic [2:0]         search_window;
  logic [3:0]         search_slot;
  logic [6:0]         search_wait;
  logic [9:0]         search_bin;
  logic               bin_stage_valid;
  logic               bin_stage_half;
  logic [2:0]         bin_stage_window;
  logic [3:0]         bin_stage_slot;
  logic [9:0]         bin_stage_bin;
  logic               position_valid;
  logic               position_half;
  logic [2:0]         position_window;
  logic [3:0]         position_slot;
  logic [9:0]         position_bin;
  logic [8:0]         position_first;
  logic [8:0]         position_second;
  logic [9:0]         position_twiddle;
  logic [17:0]        square_real [SQUARE_DELAY];
  logic [17:0]        square_imag [SQUARE_DELAY];
  logic [35:0]        power;
  tag_t               power_tag;
  logic [35:0]        power_hold;
  logic [35:0]        power_value;
  logic [COMPARE_SEGMENTS-1:0] segment_larger;
  logic [COMPARE_SEGMENTS-1:0] segment_equal;
  logic               power_larger;
  logic [35:0]        line_power;
  logic [9:0]         line_bin;
  logic [35:0]        line_value;
  logic               window_last;
  logic               floor_add [SUM_SEGMENTS];
  logic [35:0]        floor_power [SUM_SEGMENTS];
  logic               floor_carry [SUM_SEGMENTS+1];
  logic [SUM_WIDTH-1:0] reference_sum;
  logic [SUM_SEGMENTS-2:0] complete_delay;
  logic               window_complete;
  logic [2:0]         window_done;
  logic [9:0]         candidate_bin;
  logic [35:0]        candidate_value;
  logic [2:0]         candidate_window;
  logic               candidate_pending;
  logic [15:0]        best_score;
  logic [9:0]         best_bin;
  logic [35:0]        best_value;

  // divider and CORDIC
  logic               divider_start;
  logic [38:0]        divider_dividend;
  logic [38:0]        divider_divisor;
  logic               divider_done;
  logic [16:0]        quotient;
  logic [15:0]        score;
  logic [15:0]        score_hold;
  logic               score_ready;
  logic               score_larger;
  logic               cordic_start;
  logic               cordic_done;
  logic [15:0]        phase;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state         <= IDLE;
      eng_queue_pop <= 1'b0;
      lane          <= 2'd0;
      pass_index    <= 4'd0;
      butterfly     <= 8'd0;
      drain_count   <= 4'd0;
      load_slot     <= 9'd0;
      search_active <= 1'b0;
      search_half   <= 1'b0;
      search_window <= 3'd0;
      search_slot   <= 4'd0;
      search_wait   <= 7'd0;
    end
    else begin
      eng_queue_pop <= 1'b0;
      case (state)
        IDLE: begin
          if (eng_queue_valid) begin
            state         <= TAKE;
            lane          <= eng_queue_lane;
            eng_queue_pop <= 1'b1;
          end
        end

        TAKE: begin
          state <= DESCRIBE;
        end

        DESCRIBE: begin
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (divider_done) begin
            state     <= LOAD;
            load_slot <= 9'd0;
          end
        end

        LOAD: begin
          if (load_issue) begin
            load_slot <= load_slot + 9'd1;
            if (load_slot == 9'd255)
              state <= LOAD_DRAIN;
          end
        end

        LOAD_DRAIN: begin
          if (load_written) begin
            state      <= PASS;
            pass_index <= 4'd0;
            butterfly  <= 8'd0;
          end
        end

        PASS: begin
          butterfly <= butterfly + 8'd1;
          if (butterfly == 8'd255) begin
            state       <= PASS_DRAIN;
            drain_count <= 4'(DRAIN_SLOTS - 1);
          end
        end

        PASS_DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            if (pass_index == 4'(LAST_PASS)) begin
              state         <= SEARCH;
              search_active <= 1'b1;
              search_half   <= 1'b0;
              search_window <= 3'd0;
              search_slot   <= 4'd0;
              search_wait   <= 7'd0;
            end
            else begin
              state      <= PASS;
              pass_index <= pass_index + 4'd1;
            end
          end
        end

        SEARCH: begin
          if (search_wait != 7'd0) begin
            search_wait <= search_wait - 7'd1;
            if (search_wait == 7'd1)
              search_active <= 1'b1;
          end
          else begin
            search_half <= !search_half;
            if (search_half) begin
              if (search_slot == 4'(LAST_SLOT)) begin
                search_slot   <= 4'd0;
                search_active <= 1'b0;
                if (search_window == last_window) begin
                  state <= SEARCH_DRAIN;
                end
                else begin
                  search_window <= search_window + 3'd1;
                  search_wait   <= 7'(WINDOW_WAIT);
                end
              end
              else begin
                search_slot <= search_slot + 4'd1;
              end
            end
          end
        end

        SEARCH_DRAIN: begin
          if (score_ready && candidate_window == last_window)
            state <= PHASE;
        end

        PHASE: begin
          if (cordic_done)
            state <= HANDOFF;
        end

        default: begin
          if (!result_valid && core_phase == 2'd2)
            state <= IDLE;
        end
      endcase
    end
  end

  // descriptor of the lane being served
  always_ff @(posedge clk_core) begin
    if (state == TAKE) begin
      length      <= lane_length[lane];
      power_sum   <= lane_power_sum[lane];
      channel     <= lane_channel[lane];
      width       <= lane_width[lane];
      start_frame <= lane_start_frame[lane];
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DESCRIBE)
      load_words <= 9'((12'(length) + 12'd3) >> 2);
  end

  assign last_window = (width == 2'd0) ? 3'd3 : (width == 2'd1) ? 3'd4 : 3'd5;

  // --------------------------------------------------------------------------
  // Buffer reads
  // --------------------------------------------------------------------------

  // One word per clk_half cycle, requested on the edges that end phase 0 and
  // phase 2 and held for two clk_core cycles. Words past the burst are not
  // read; their samples load as zero.
  assign load_issue = (state == LOAD) && !core_phase[0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      eng_rd_en         <= '0;
      eng_rd_addr       <= 8'd0;
      load_request      <= '0;
      load_request_read <= '0;
      eng_read_done     <= '0;
    end
    else begin
      if (!core_phase[0]) begin
        eng_rd_en <= '0;
        for (int l = 0; l < LANES; l++) begin
          if (load_issue && load_slot < load_words && lane == 2'(l))
            eng_rd_en[l] <= 1'b1;
        end
        eng_rd_addr <= load_slot[7:0];
      end
      load_request      <= {load_request[READ_LATENCY-2:0], load_issue};
      load_request_read <= {load_request_read[READ_LATENCY-2:0], load_issue && (load_slot < load_words)};
      eng_read_done     <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (load_request[READ_LATENCY-1] && load_request_word[READ_LATENCY-1] == 8'd255 && lane == 2'(l))
          eng_read_done[l] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    load_request_word[0] <= load_slot[7:0];
    for (int n = 1; n < READ_LATENCY; n++)
      load_request_word[n] <= load_request_word[n-1];
  end

  // --------------------------------------------------------------------------
  // Squared envelope and mean removal
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core)
      capture_valid <= 1'b0;
    else
      capture_valid <= load_request[READ_LATENCY-1];
  end

  always_ff @(posedge clk_core) begin
    if (load_request[READ_LATENCY-1]) begin
      capture_word <= load_request_word[READ_LATENCY-1];
      capture_data <= load_request_read[READ_LATENCY-1] ? rd_data[lane] : 128'd0;
      for (int j = 0; j < 4; j++)
        capture_present[j] <= (11'({load_request_word[READ_LATENCY-1], 2'(j)}) < length);
    end
  end

  // two samples a cycle: samples 0 and 1 of a word, then 2 and 3
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      load_tag[0] <= '0;
    end
    else begin
      load_tag[0].valid  <= capture_valid || (load_tag[0].valid && !load_tag[0].second);
      load_tag[0].second <= !capture_valid;
      load_tag[0].word   <= capture_word;
      load_tag[0].present <= capture_valid ? capture_present[1:0] : capture_present[3:2];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < 2; j++) begin
      envelope_i[j] <= capture_valid ? capture_data[32*j+16 +: 16] : capture_data[32*(j+2)+16 +: 16];
      envelope_q[j] <= capture_valid ? capture_data[32*j +: 16]    : capture_data[32*(j+2) +: 16];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_envelope
    booth_product_sum #(
      .MULTIPLICAND_WIDTH (17),
      .MULTIPLIER_WIDTH   (16),
      .RESULT_WIDTH       (34),
      .FINAL_SEGMENTS     (3)
    ) u_square (
      .clk          (clk_core),
      .multiplicand ({17'($signed(envelope_q[j])), 17'($signed(envelope_i[j]))}),
      .multiplier   ({envelope_q[j], envelope_i[j]}),
      .addend       (34'd0),
      .round_half   (2'b00),
      .result       (envelope_total[j])
    );

    logic [9:0]  low_difference;
    logic [7:0]  high_power;
    logic [17:0] centred;

    // power minus mean, low half first with its borrow registered
    always_ff @(posedge clk_core) begin
      low_difference <= {1'b0, envelope_total[j][23:15]} - {1'b0, mean[8:0]};
      high_power     <= envelope_total[j][31:24];
      centred[8:0]   <= low_difference[8:0];
      centred[17:9]  <= {1'b0, high_power} - {1'b0, mean[16:9]} - 9'(low_difference[9]);
    end

    assign envelope_value[j] = load_tag[CENTRE_STAGE].present[j] ? centred[17:2] : 16'd0;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int n = 1; n < LOAD_STAGES; n++)
        load_tag[n] <= '0;
    end
    else begin
      for (int n = 1; n < LOAD_STAGES; n++)
        load_tag[n] <= load_tag[n-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_tag[CENTRE_STAGE].valid && !load_tag[CENTRE_STAGE].second)
      point_low <= {envelope_value[0], envelope_value[1]};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      load_written <= 1'b0;
    else
      load_written <= load_tag[CENTRE_STAGE].valid && load_tag[CENTRE_STAGE].second
                   && (load_tag[CENTRE_STAGE].word == 8'd255);
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // Constant-geometry passes: butterfly k takes points k and k + 256, which
  // sit at one address in the two stores of the source bank, and writes
  // points 2k and 2k + 1 as one word. Each butterfly reads its own pair, so
  // an odd butterfly reads the word its even neighbour read, and every
  // butterfly is written back the same number of cycles after its read.
  always_comb begin
    issue              = '0;
    issue_read_mask    = 4'd0;
    issue_read_address = 7'd0;
    issue_twiddle      = 10'd0;
    if (state == PASS) begin
      issue.valid        = 1'b1;
      issue.load_first   = 1'b1;
      issue.read_bank    = pass_index[0];
      issue.first_half   = 1'b0;
      issue.second_half  = 1'b1;
      issue.first_lane   = butterfly[0];
      issue.second_lane  = butterfly[0];
      issue.dest_bank    = !pass_index[0];
      issue.index        = butterfly;
      issue_read_mask    = pass_index[0] ? 4'b1100 : 4'b0011;
      issue_read_address = butterfly[7:1];
      issue_twiddle      = {1'b0, butterfly & (8'hFF << pass_index), 1'b0};
    end
    else if (position_valid) begin
      issue.valid        = position_half;
      issue.load_first   = !position_half;
      issue.read_bank    = 1'b1;
      issue.first_half   = position_first[8];
      issue.second_half  = position_second[8];
      issue.first_lane   = position_first[0];
      issue.second_lane  = position_second[0];
      issue.split        = 1'b1;
      issue.window       = position_window;
      issue.slot         = position_slot;
      issue.bin          = position_bin;
      issue_read_mask    = 4'b0100 << (position_half ? position_second[8] : position_first[8]);
      issue_read_address = position_half ? position_second[7:1] : position_first[7:1];
      issue_twiddle      = position_twiddle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int n = 0; n <= POWER_STAGE; n++)
        tag_pipe[n] <= '0;
    end
    else begin
      tag_pipe[0] <= issue;
      for (int n = 1; n <= POWER_STAGE; n++)
        tag_pipe[n] <= tag_pipe[n-1];
    end
  end

  // --------------------------------------------------------------------------
  // Ping-pong stores
  // --------------------------------------------------------------------------

  // Each store has one port. Reads use the source bank and writes the other,
  // and a pass starts only after the previous one has drained.
  always_comb begin
    write_mask    = 4'd0;
    write_address = 7'd0;
    write_data    = result_word;
    if (tag_pipe[WRITE_STAGE].valid && !tag_pipe[WRITE_STAGE].split) begin
      write_mask[{tag_pipe[WRITE_STAGE].dest_bank, tag_pipe[WRITE_STAGE].index[7]}] = 1'b1;
      write_address = tag_pipe[WRITE_STAGE].index[6:0];
    end
    else if (load_tag[CENTRE_STAGE].valid && load_tag[CENTRE_STAGE].second) begin
      write_mask[{1'b0, load_tag[CENTRE_STAGE].word[7]}] = 1'b1;
      write_address = load_tag[CENTRE_STAGE].word[6:0];
      write_data    = {envelope_value[0], envelope_value[1], point_low};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      store_ce <= 4'd0;
      store_we <= 4'd0;
    end
    else begin
      store_ce <= issue_read_mask | write_mask;
      store_we <= write_mask;
    end
  end

  // Only the lower 128 words of each store are used: a bank's two stores
  // together hold the 512 points, and the two halves must be readable at once.
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++)
      store_addr[s] <= write_mask[s] ? write_address : issue_read_address;
    store_wdata <= write_data;
  end

  for (genvar s = 0; s < 4; s++) begin : u_store
    sram_256x64 u_store (
      .clk   (clk_core),
      .ce    (store_ce[s]),
      .we    (store_we[s]),
      .addr  ({1'b0, store_addr[s]}),
      .wdata (store_wdata),
      .rdata (store_rdata[s])
    );
  end

  // The half of each word is chosen on capture. Every valid item reads its
  // second point in its own cycle, so valid also loads the second capture.
  assign first_word  = store_rdata[{tag_pipe[1].read_bank, tag_pipe[1].first_half}];
  assign second_word = store_rdata[{tag_pipe[1].read_bank, tag_pipe[1].second_half}];

  always_ff @(posedge clk_core) begin
    if (tag_pipe[1].load_first)
      capture_first <= tag_pipe[1].first_lane ? first_word[63:32] : first_word[31:0];
    if (tag_pipe[1].valid)
      capture_second <= tag_pipe[1].second_lane ? second_word[63:32] : second_word[31:0];
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // The table takes the index in the issue cycle, so its weights are
  // registered with the captured operands.
  twiddle_rom u_twiddle_rom (
    .clk                  (clk_core),
    .index                (issue_twiddle),
    .conjugate            (tag_pipe[1].split),
    .twiddle_real         (twiddle_real),
    .twiddle_imag         (twiddle_imag),
    .twiddle_real_negated (twiddle_real_negated),
    .twiddle_imag_negated (twiddle_imag_negated),
    .conjugate_real       (conjugate_real),
    .conjugate_imag       (conjugate_imag)
  );

  butterfly u_butterfly (
    .clk                  (clk_core),
    .first_operand        (capture_first),
    .second_operand       (capture_second),
    .split                (tag_pipe[2].split),
    .twiddle_real         (twiddle_real),
    .twiddle_imag         (twiddle_imag),
    .twiddle_real_negated (twiddle_real_negated),
    .twiddle_imag_negated (twiddle_imag_negated),
    .conjugate_real       (conjugate_real),
    .conjugate_imag       (conjugate_imag),
    .result_word          (result_word),
    .bin_real             (bin_real),
    .bin_imag             (bin_imag)
  );

  // --------------------------------------------------------------------------
  // Search addresses
  // --------------------------------------------------------------------------

  // line bins (slots 0 to 3) then floor bins (slots 4 to 11) of each window
  always_comb begin
    case ({search_window, search_slot})
      {3'd0, 4'd0}:   search_bin = 10'd9;
      {3'd0, 4'd1}:   search_bin = 10'd10;
      {3'd0, 4'd2}:   search_bin = 10'd11;
      {3'd0, 4'd3}:   search_bin = 10'd12;
      {3'd0, 4'd4}:   search_bin = 10'd6;
      {3'd0, 4'd5}:   search_bin = 10'd5;
      {3'd0, 4'd6}:   search_bin = 10'd4;
      {3'd0, 4'd7}:   search_bin = 10'd3;
      {3'd0, 4'd8}:   search_bin = 10'd14;
      {3'd0, 4'd9}:   search_bin = 10'd15;
      {3'd0, 4'd10}:  search_bin = 10'd16;
      {3'd0, 4'd11}:  search_bin = 10'd17;
      {3'd1, 4'd0}:   search_bin = 10'd19;
      {3'd1, 4'd1}:   search_bin = 10'd20;
      {3'd1, 4'd2}:   search_bin = 10'd21;
      {3'd1, 4'd3}:   search_bin = 10'd22;
      {3'd1, 4'd4}:   search_bin = 10'd17;
      {3'd1, 4'd5}:   search_bin = 10'd16;
      {3'd1, 4'd6}:   search_bin = 10'd15;
      {3'd1, 4'd7}:   search_bin = 10'd14;
      {3'd1, 4'd8}:   search_bin = 10'd25;
      {3'd1, 4'd9}:   search_bin = 10'd26;
      {3'd1, 4'd10}:  search_bin = 10'd27;
      {3'd1, 4'd11}:  search_bin = 10'd28;
      {3'd2, 4'd0}:   search_bin = 10'd40;
      {3'd2, 4'd1}:   search_bin = 10'd41;
      {3'd2, 4'd2}:   search_bin = 10'd42;
      {3'd2, 4'd3}:   search_bin = 10'd43;
      {3'd2, 4'd4}:   search_bin = 10'd38;
      {3'd2, 4'd5}:   search_bin = 10'd37;
      {3'd2, 4'd6}:   search_bin = 10'd36;
      {3'd2, 4'd7}:   search_bin = 10'd35;
      {3'd2, 4'd8}:   search_bin = 10'd46;
      {3'd2, 4'd9}:   search_bin = 10'd47;
      {3'd2, 4'd10}:  search_bin = 10'd48;
      {3'd2, 4'd11}:  search_bin = 10'd49;
      {3'd3, 4'd0}:   search_bin = 10'd82;
      {3'd3, 4'd1}:   search_bin = 10'd83;
      {3'd3, 4'd2}:   search_bin = 10'd84;
      {3'd3, 4'd3}:   search_bin = 10'd85;
      {3'd3, 4'd4}:   search_bin = 10'd80;
      {3'd3, 4'd5}:   search_bin = 10'd79;
      {3'd3, 4'd6}:   search_bin = 10'd78;
      {3'd3, 4'd7}:   search_bin = 10'd77;
      {3'd3, 4'd8}:   search_bin = 10'd88;
      {3'd3, 4'd9}:   search_bin = 10'd89;
      {3'd3, 4'd10}:  search_bin = 10'd90;
      {3'd3, 4'd11}:  search_bin = 10'd91;
      {3'd4, 4'd0}:   search_bin = 10'd166;
      {3'd4, 4'd1}:   search_bin = 10'd167;
      {3'd4, 4'd2}:   search_bin = 10'd168;
      {3'd4, 4'd3}:   search_bin = 10'd169;
      {3'd4, 4'd4}:   search_bin = 10'd164;
      {3'd4, 4'd5}:   search_bin = 10'd163;
      {3'd4, 4'd6}:   search_bin = 10'd162;
      {3'd4, 4'd7}:   search_bin = 10'd161;
      {3'd4, 4'd8}:   search_bin = 10'd172;
      {3'd4, 4'd9}:   search_bin = 10'd173;
      {3'd4, 4'd10}:  search_bin = 10'd174;
      {3'd4, 4'd11}:  search_bin = 10'd175;
      {3'd5, 4'd0}:   search_bin = 10'd334;
      {3'd5, 4'd1}:   search_bin = 10'd335;
      {3'd5, 4'd2}:   search_bin = 10'd336;
      {3'd5, 4'd3}:   search_bin = 10'd337;
      {3'd5, 4'd4}:   search_bin = 10'd332;
      {3'd5, 4'd5}:   search_bin = 10'd331;
      {3'd5, 4'd6}:   search_bin = 10'd330;
      {3'd5, 4'd7}:   search_bin = 10'd329;
      {3'd5, 4'd8}:   search_bin = 10'd340;
      {3'd5, 4'd9}:   search_bin = 10'd341;
      {3'd5, 4'd10}:  search_bin = 10'd342;
      {3'd5, 4'd11}:  search_bin = 10'd343;
      default:         search_bin = 10'd0;
    endcase
  end

  // Each bin takes two reads, X[k] and then X[512 - k], whose positions in
  // the final bank are bit-reversed.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bin_stage_valid <= 1'b0;
      position_valid  <= 1'b0;
    end
    else begin
      bin_stage_valid <= search_active;
      position_valid  <= bin_stage_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    bin_stage_half   <= search_half;
    bin_stage_window <= search_window;
    bin_stage_slot   <= search_slot;
    bin_stage_bin    <= search_bin;
    position_half    <= bin_stage_half;
    position_window  <= bin_stage_window;
    position_slot    <= bin_stage_slot;
    position_bin     <= bin_stage_bin;
    position_second  <= {<<{9'(10'd512 - bin_stage_bin)}};
  end

  // first point and twiddle from the bin
  assign position_first   = {<<{position_bin[8:0]}};
  assign position_twiddle = position_bin + 10'd256;

  // --------------------------------------------------------------------------
  // Bin power and window score
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    square_real[0] <= bin_real;
    square_imag[0] <= bin_imag;
    for (int n = 1; n < SQUARE_DELAY; n++) begin
      square_real[n] <= square_real[n-1];
      square_imag[n] <= square_imag[n-1];
    end
  end

  booth_product_sum #(
    .MULTIPLICAND_WIDTH (18),
    .MULTIPLIER_WIDTH   (18),
    .RESULT_WIDTH       (36),
    .FINAL_SEGMENTS     (3)
  ) u_power (
    .clk          (clk_core),
    .multiplicand ({square_imag[0], square_real[0]}),
    .multiplier   ({square_imag[0], square_real[0]}),
    .addend       (36'd0),
    .round_half   (2'b00),
    .result       (power)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core)
      power_tag <= '0;
    else
      power_tag <= tag_pipe[POWER_STAGE];
  end

  // Bins arrive every other cycle, so the compare with the line maximum is
  // made in segments and finished in the cycle of the update.
  always_ff @(posedge clk_core) begin
    power_hold  <= power;
    power_value <= {square_real[SQUARE_DELAY-1], square_imag[SQUARE_DELAY-1]};
    for (int k = 0; k < COMPARE_SEGMENTS; k++) begin
      segment_larger[k] <= power[COMPARE_WIDTH*k +: COMPARE_WIDTH] > line_power[COMPARE_WIDTH*k +: COMPARE_WIDTH];
      segment_equal[k]  <= power[COMPARE_WIDTH*k +: COMPARE_WIDTH] == line_power[COMPARE_WIDTH*k +: COMPARE_WIDTH];
    end
  end

  always_comb begin
    power_larger = 1'b0;
    for (int k = 0; k < COMPARE_SEGMENTS; k++)
      power_larger = segment_larger[k] || (segment_equal[k] && power_larger);
  end

  // Floor bins are summed one segment a cycle, each segment taking the
  // carry that the one below registered in the cycle before. The window is
  // complete once the last floor bin has reached the top segment.
  assign window_last  = power_tag.valid && power_tag.split && (power_tag.slot == 4'(LAST_SLOT));
  assign floor_add[0] = power_tag.valid && power_tag.split && (power_tag.slot >= 4'(LINE_SLOTS));
  assign floor_power[0] = power_hold;
  assign floor_carry[0] = 1'b0;

  always_ff @(posedge clk_core) begin
    for (int k = 1; k < SUM_SEGMENTS; k++) begin
      if (rst_core)
        floor_add[k] <= 1'b0;
      else
        floor_add[k] <= floor_add[k-1];
      floor_power[k] <= floor_power[k-1];
    end
  end

  // The floor sum starts at one, so a silent floor still divides.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      complete_delay  <= '0;
      window_complete <= 1'b0;
      window_done     <= 3'd0;
      line_power      <= 36'd0;
      reference_sum   <= SUM_WIDTH'(1);
      for (int k = 1; k <= SUM_SEGMENTS; k++)
        floor_carry[k] <= 1'b0;
    end
    else begin
      complete_delay  <= {complete_delay[SUM_SEGMENTS-3:0], window_last};
      window_complete <= complete_delay[SUM_SEGMENTS-2];
      if (window_last)
        window_done <= power_tag.window;
      if (window_complete) begin
        line_power    <= 36'd0;
        reference_sum <= SUM_WIDTH'(1);
        for (int k = 1; k <= SUM_SEGMENTS; k++)
          floor_carry[k] <= 1'b0;
      end
      else begin
        if (power_tag.valid && power_tag.split && power_tag.slot < 4'(LINE_SLOTS) && power_larger)
          line_power <= power_hold;
        for (int k = 0; k < SUM_SEGMENTS; k++) begin
          if (floor_add[k])
            {floor_carry[k+1], reference_sum[SUM_SEGMENT_WIDTH*k +: SUM_SEGMENT_WIDTH]} <=
                (SUM_SEGMENT_WIDTH+1)'(reference_sum[SUM_SEGMENT_WIDTH*k +: SUM_SEGMENT_WIDTH])
              + {1'b0, SUM_SEGMENT_WIDTH'(SUM_WIDTH'(floor_power[k]) >> (SUM_SEGMENT_WIDTH*k))}
              + (SUM_SEGMENT_WIDTH+1)'(floor_carry[k]);
          else
            floor_carry[k+1] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (power_tag.valid && power_tag.split && power_tag.slot < 4'(LINE_SLOTS) && power_larger) begin
      line_bin   <= power_tag.bin;
      line_value <= power_value;
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_complete) begin
      candidate_bin    <= line_bin;
      candidate_value  <= line_value;
      candidate_window <= window_done;
    end
  end

  assign score = quotient[16] ? 16'hFFFF : quotient[15:0];

  always_ff @(posedge clk_core) begin
    score_hold   <= score;
    score_larger <= score > best_score;
  end

  // A window replaces the best only with a strictly higher score, so ties go
  // to the lower rate and an all-zero spectrum reports bin 0.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      candidate_pending <= 1'b0;
      score_ready       <= 1'b0;
      best_score        <= 16'd0;
      best_bin          <= 10'd0;
      best_value        <= 36'd0;
    end
    else begin
      if (state == DIVIDE) begin
        best_score <= 16'd0;
        best_bin   <= 10'd0;
        best_value <= 36'd0;
      end
      score_ready <= divider_done && candidate_pending;
      if (window_complete)
        candidate_pending <= 1'b1;
      else if (divider_done)
        candidate_pending <= 1'b0;
      if (score_ready && score_larger) begin
        best_score <= score_hold;
        best_bin   <= candidate_bin;
        best_value <= candidate_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divider: burst mean, then window scores
  // --------------------------------------------------------------------------

  assign divider_start    = (state == DESCRIBE) || window_complete;
  assign divider_dividend = (state == DESCRIBE) ? 39'(power_sum) : {line_power, 3'd0};
  assign divider_divisor  = (state == DESCRIBE) ? 39'(length) : reference_sum[38:0];

  serial_divider #(
    .DIVIDEND_WIDTH (39),
    .DIVISOR_WIDTH  (39),
    .QUOTIENT_WIDTH (17),
    .SEGMENTS       (DIVIDER_SEGMENTS)
  ) u_divider (
    .clk      (clk_core),
    .rst      (rst_core),
    .start    (divider_start),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .done     (divider_done),
    .quotient (quotient)
  );

  always_ff @(posedge clk_core) begin
    if (state == DIVIDE && divider_done)
      mean <= quotient;
  end

  // --------------------------------------------------------------------------
  // Phase of the peak
  // --------------------------------------------------------------------------

  // started one cycle after the last score, once the best registers hold it
  always_ff @(posedge clk_core) begin
    if (rst_core)
      cordic_start <= 1'b0;
    else
      cordic_start <= (state == SEARCH_DRAIN) && score_ready && (candidate_window == last_window);
  end

  cordic u_cordic (
    .clk   (clk_core),
    .rst   (rst_core),
    .start (cordic_start),
    .x_in  (best_value[35:18]),
    .y_in  (best_value[17:0]),
    .done  (cordic_done),
    .phase (phase)
  );

  // --------------------------------------------------------------------------
  // Result hand-off
  // --------------------------------------------------------------------------

  // Loaded on a phase 2 edge and held, so the classifier sees one value for
  // its whole clk_quarter cycle; the accept is taken in phase 0.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      result_valid <= 1'b0;
    end
    else begin
      if (state == HANDOFF && !result_valid && core_phase == 2'd2)
        result_valid <= 1'b1;
      else if (result_accept && core_phase == 2'd0)
        result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == HANDOFF && !result_valid && core_phase == 2'd2) begin
      result_lane        <= lane;
      result_peak_bin    <= best_bin;
      result_phase       <= (best_score == 16'd0) ? 16'd0 : phase;
      result_mean        <= mean;
      result_length      <= length;
      result_channel     <= channel;
      result_width       <= width;
      result_start_frame <= start_frame;
    end
  end

endmodule
