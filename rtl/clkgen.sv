// ----------------------------------------------------------------------------
// clkgen.sv
// Clock dividers, scan clock selection and reset sequencing
// ----------------------------------------------------------------------------

module clkgen (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  output logic       clk_core_tree,
  output logic       clk_half_tree,
  output logic       clk_quarter_tree,
  output logic       hclk_tree,
  output logic       rst_core,
  output logic       rst_half,
  output logic       rst_quarter,
  output logic [1:0] core_phase
);

  localparam logic [3:0] HOLD_QUARTER_CYCLES = 4'd8;

  logic       clk_core_muxed;
  logic       clk_half_muxed;
  logic       clk_quarter_muxed;
  logic       hclk_muxed;
  logic       reset_n_sync;
  logic       reset_sync;
  logic       divider_clear;
  logic       half;
  logic       quarter;
  logic       half_next;
  logic       quarter_next;
  logic [3:0] hold_count;
  logic       hold_done;
  logic       reset_hold;

  // --------------------------------------------------------------------------
  // Core clock, matched stage
  // --------------------------------------------------------------------------

  clock_mux u_core_mux (
    .clk_functional (clk_core),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clk_core_muxed)
  );

  clock_buffer u_core_buffer (
    .clk_in  (clk_core_muxed),
    .clk_out (clk_core_tree)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizer and divider clear
  // --------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (clk_core_tree),
    .d   (rst_core_n),
    .q   (reset_n_sync)
  );

  assign reset_sync = !reset_n_sync;

  // The divider is held clear for the whole synchronized reset, because no
  // shorter window can be decoded from an unknown power-up state.
  assign divider_clear = reset_sync;

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // The divider flops take the clock between the scan multiplexer and the
  // matched buffer, so scan_clk shifts them with every other flop and the
  // divided paths differ from clk_core by the flop and its multiplexer only.
  assign half_next    = !divider_clear && !half;
  assign quarter_next = !divider_clear && (quarter ^ !half);

  always_ff @(posedge clk_core_muxed) begin
    half    <= half_next;
    quarter <= quarter_next;
  end

  // Phase is decoded from the divider's next state rather than counted, so it
  // agrees with the divided clocks from any start state.
  always_ff @(posedge clk_core_tree) begin
    core_phase <= {!quarter_next, !half_next};
  end

  // --------------------------------------------------------------------------
  // Divided clocks and hclk
  // --------------------------------------------------------------------------

  clock_mux u_half_mux (
    .clk_functional (half),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clk_half_muxed)
  );

  clock_buffer u_half_buffer (
    .clk_in  (clk_half_muxed),
    .clk_out (clk_half_tree)
  );

  clock_mux u_quarter_mux (
    .clk_functional (quarter),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (clk_quarter_muxed)
  );

  clock_buffer u_quarter_buffer (
    .clk_in  (clk_quarter_muxed),
    .clk_out (clk_quarter_tree)
  );

  clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (scan_clk),
    .select         (scan_mode),
    .clk_out        (hclk_muxed)
  );

  clock_buffer u_hclk_buffer (
    .clk_in  (hclk_muxed),
    .clk_out (hclk_tree)
  );

  // --------------------------------------------------------------------------
  // Domain reset stretch and common release
  // --------------------------------------------------------------------------

  // The stretch counts clk_quarter cycles from the end of the synchronized
  // reset, where the divider restarts, so the divided domains see eight live
  // edges of reset even from an unknown start state.
  always_ff @(posedge clk_core_tree) begin
    if (reset_sync)
      hold_count <= 4'd0;
    else if (core_phase == 2'd3 && !hold_done)
      hold_count <= hold_count + 4'd1;
  end

  assign hold_done = (hold_count == HOLD_QUARTER_CYCLES);

  // released only in phase 3, so all three domain resets fall at the next
  // clk_quarter edge
  always_ff @(posedge clk_core_tree) begin
    if (reset_sync)
      reset_hold <= 1'b1;
    else if (core_phase == 2'd2 && hold_done)
      reset_hold <= 1'b0;
  end

  always_ff @(posedge clk_core_tree) begin
    rst_core <= reset_hold;
  end

  always_ff @(posedge clk_half_tree) begin
    rst_half <= reset_hold;
  end

  always_ff @(posedge clk_quarter_tree) begin
    rst_quarter <= reset_hold;
  end

endmodule
