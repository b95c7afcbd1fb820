// ----------------------------------------------------------------------------
// fft_engine_miter.sv
// FFT engine against its mutated copy over shared stores
// ----------------------------------------------------------------------------

// The stores are cut out after elaboration, and both copies then read one
// free word per store and cycle. That stands for the real stores as long as
// both copies make the same accesses, which store_differ checks.
(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module fft_engine_miter #(
  parameter int LANES = 2
) (
  input  logic                    clk_core,
  input  logic                    rst_request,
  input  logic [1:0]              core_phase,
  input  logic                    eng_queue_valid,
  input  logic [1:0]              eng_queue_lane,
  input  logic [LANES-1:0][10:0]  lane_length,
  input  logic [LANES-1:0][26:0]  lane_power_sum,
  input  logic [LANES-1:0][2:0]   lane_channel,
  input  logic [LANES-1:0][1:0]   lane_width,
  input  logic [LANES-1:0][23:0]  lane_start_frame,
  input  logic [LANES-1:0][127:0] rd_data,
  input  logic                    result_accept,
  output logic                    differ,
  output logic                    store_differ,
  output logic                    tag_differ,
  output logic                    state_differ,
  output logic                    reset_differ
);

  // --------------------------------------------------------------------------
  // Reset of at least two cycles
  // --------------------------------------------------------------------------

  // rst_core is held for at least 39 clk_core cycles. Any reset of two
  // cycles or more is allowed here.
  logic rst_core;
  logic reset_previous;
  logic reset_before;

  assign rst_core = rst_request || (reset_previous && !reset_before);

  always_ff @(posedge clk_core) begin
    reset_previous <= rst_core;
    reset_before   <= reset_previous;
  end

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------

  localparam int WIDTH = 1 + LANES + 8 + LANES + 1 + 2 + 10 + 16 + 17 + 11 + 3 + 2 + 24;

  logic [WIDTH-1:0] frozen_out;
  logic [WIDTH-1:0] mutant_out;

  fft_engine #(
    .LANES (LANES)
  ) u_frozen (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .core_phase         (core_phase),
    .eng_queue_valid    (eng_queue_valid),
    .eng_queue_lane     (eng_queue_lane),
    .eng_queue_pop      (frozen_out[0]),
    .lane_length        (lane_length),
    .lane_power_sum     (lane_power_sum),
    .lane_channel       (lane_channel),
    .lane_width         (lane_width),
    .lane_start_frame   (lane_start_frame),
    .eng_rd_en          (frozen_out[LANES:1]),
    .eng_rd_addr        (frozen_out[LANES+8:LANES+1]),
    .rd_data            (rd_data),
    .eng_read_done      (frozen_out[2*LANES+8:LANES+9]),
    .result_valid       (frozen_out[2*LANES+9]),
    .result_accept      (result_accept),
    .result_lane        (frozen_out[2*LANES+11:2*LANES+10]),
    .result_peak_bin    (frozen_out[2*LANES+21:2*LANES+12]),
    .result_phase       (frozen_out[2*LANES+37:2*LANES+22]),
    .result_mean        (frozen_out[2*LANES+54:2*LANES+38]),
    .result_length      (frozen_out[2*LANES+65:2*LANES+55]),
    .result_channel     (frozen_out[2*LANES+68:2*LANES+66]),
    .result_width       (frozen_out[2*LANES+70:2*LANES+69]),
    .result_start_frame (frozen_out[2*LANES+94:2*LANES+71])
  );

  fft_engine_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .core_phase         (core_phase),
    .eng_queue_valid    (eng_queue_valid),
    .eng_queue_lane     (eng_queue_lane),
    .eng_queue_pop      (mutant_out[0]),
    .lane_length        (lane_length),
    .lane_power_sum     (lane_power_sum),
    .lane_channel       (lane_channel),
    .lane_width         (lane_width),
    .lane_start_frame   (lane_start_frame),
    .eng_rd_en          (mutant_out[LANES:1]),
    .eng_rd_addr        (mutant_out[LANES+8:LANES+1]),
    .rd_data            (rd_data),
    .eng_read_done      (mutant_out[2*LANES+8:LANES+9]),
    .result_valid       (mutant_out[2*LANES+9]),
    .result_accept      (result_accept),
    .result_lane        (mutant_out[2*LANES+11:2*LANES+10]),
    .result_peak_bin    (mutant_out[2*LANES+21:2*LANES+12]),
    .result_phase       (mutant_out[2*LANES+37:2*LANES+22]),
    .result_mean        (mutant_out[2*LANES+54:2*LANES+38]),
    .result_length      (mutant_out[2*LANES+65:2*LANES+55]),
    .result_channel     (mutant_out[2*LANES+68:2*LANES+66]),
    .result_width       (mutant_out[2*LANES+70:2*LANES+69]),
    .result_start_frame (mutant_out[2*LANES+94:2*LANES+71])
  );

  assign differ = (frozen_out !== mutant_out);

  // --------------------------------------------------------------------------
  // Store accesses and the write stage
  // --------------------------------------------------------------------------

  // An address counts only with its enable, and write data only with a
  // write.
  always_comb begin
    store_differ = (u_frozen.store_ce !== u_mutant.store_ce) || (u_frozen.store_we !== u_mutant.store_we);
    for (int s = 0; s < 4; s++) begin
      if (u_frozen.store_ce[s] && u_frozen.store_addr[s] !== u_mutant.store_addr[s])
        store_differ = 1'b1;
      if (u_frozen.store_we[s] && u_frozen.store_wdata !== u_mutant.store_wdata)
        store_differ = 1'b1;
    end
  end

  // The write stage may differ after the first edge of a reset, and the
  // store address and data that it loads after the later ones.
  assign tag_differ = (u_frozen.tag_pipe[7] != u_mutant.tag_pipe[7] && !(reset_previous && !reset_before))
                   || ((u_frozen.store_addr != u_mutant.store_addr || u_frozen.store_wdata != u_mutant.store_wdata)
                       && !(reset_previous && reset_before));

  // after a reset edge the store enables and the other tag stages are clear
  always_comb begin
    reset_differ = 1'b0;
    if (reset_previous) begin
      if (u_frozen.store_ce != 4'd0 || u_frozen.store_we != 4'd0)
        reset_differ = 1'b1;
      for (int n = 0; n < 14; n++)
        if (n != 7 && u_frozen.tag_pipe[n] != '0)
          reset_differ = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Every other register
  // --------------------------------------------------------------------------

  // The list of register pairs is made from the engine's flops before the
  // proof, and sets state_differ.
`include "fft_engine_registers.svh"

endmodule
