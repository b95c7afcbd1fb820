// ----------------------------------------------------------------------------
// delay_line.sv
// 512-sample wideband delay through one SRAM macro
// ----------------------------------------------------------------------------

module delay_line (
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        wb_valid,
  input  logic [11:0] wb_i,
  input  logic [11:0] wb_q,
  output logic        dl_valid,
  output logic [11:0] dl_i,
  output logic [11:0] dl_q,
  output logic [23:0] dl_frame,
  output logic        dl_first
);

  // output sample count starts 512 samples (32 frames) behind the input
  localparam logic [27:0] OUT_COUNT_START = 28'hFFFFE00;

  logic        second_half;
  logic        capture;
  logic [8:0]  write_count;
  logic        lap_done;
  logic [23:0] pair_low;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [47:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        read_pending;
  logic [47:0] read_word;
  logic        capture_odd;
  logic        capture_primed;
  logic        middle_valid;
  logic        middle_odd;
  logic        middle_primed;
  logic        late_valid;
  logic        late_odd;
  logic        late_primed;
  logic [23:0] late_sample;
  logic [27:0] out_count;

  // --------------------------------------------------------------------------
  // clk_half phase within the clk_quarter cycle
  // --------------------------------------------------------------------------

  // High in the second clk_half cycle of each clk_quarter cycle. Counted
  // here rather than decoded from core_phase, which changes on every clk_half
  // edge; the domain resets are released on a clk_quarter edge.
  always_ff @(posedge clk_half) begin
    if (rst_half)
      second_half <= 1'b0;
    else
      second_half <= !second_half;
  end

  assign capture = !second_half && wb_valid;

  // --------------------------------------------------------------------------
  // Write side and access schedule
  // --------------------------------------------------------------------------

  // An even sample reads the word that holds the pair from 512 samples ago;
  // the odd sample that follows writes the new pair to the same word. With one
  // sample per clk_quarter cycle this gives read, idle, write, idle.
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      write_count <= 9'd0;
      lap_done    <= 1'b0;
      ram_ce      <= 1'b0;
      ram_we      <= 1'b0;
    end
    else begin
      ram_ce <= capture;
      if (capture) begin
        ram_we      <= write_count[0];
        write_count <= write_count + 9'd1;
        if (write_count == 9'd511)
          lap_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (capture) begin
      ram_addr  <= write_count[8:1];
      ram_wdata <= {wb_i, wb_q, pair_low};
      if (!write_count[0])
        pair_low <= {wb_i, wb_q};
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  sram_256x64 u_ram (
    .clk   (clk_half),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({16'd0, ram_wdata}),
    .rdata (ram_rdata)
  );

  // read data is valid only in the cycle after the read
  always_ff @(posedge clk_half) begin
    if (rst_half)
      read_pending <= 1'b0;
    else
      read_pending <= ram_ce && !ram_we;
  end

  always_ff @(posedge clk_half) begin
    if (read_pending)
      read_word <= ram_rdata[47:0];
  end

  // --------------------------------------------------------------------------
  // Sample pipeline to the output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      middle_valid <= 1'b0;
      late_valid   <= 1'b0;
    end
    else begin
      middle_valid <= ram_ce;
      late_valid   <= middle_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    capture_odd    <= write_count[0];
    capture_primed <= lap_done;
    middle_odd     <= capture_odd;
    middle_primed  <= capture_primed;
    late_odd       <= middle_odd;
    late_primed    <= middle_primed;
  end

  // zero until 512 samples have been written
  always_comb begin
    if (!late_primed)
      late_sample = 24'd0;
    else if (late_odd)
      late_sample = read_word[47:24];
    else
      late_sample = read_word[23:0];
  end

  // --------------------------------------------------------------------------
  // Outputs, launched at the clk_quarter edge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      out_count <= OUT_COUNT_START;
      dl_valid  <= 1'b0;
      dl_i      <= 12'd0;
      dl_q      <= 12'd0;
      dl_frame  <= 24'd0;
      dl_first  <= 1'b0;
    end
    else if (second_half) begin
      dl_valid <= late_valid;
      if (late_valid) begin
        out_count <= out_count + 28'd1;
        dl_i      <= late_sample[23:12];
        dl_q      <= late_sample[11:0];
        dl_frame  <= out_count[27:4];
        dl_first  <= (out_count[3:0] == 4'd0);
      end
    end
  end

endmodule
