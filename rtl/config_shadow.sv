// ----------------------------------------------------------------------------
// config_shadow.sv
// clk_core copy of the register file, loaded on request
// ----------------------------------------------------------------------------

module config_shadow (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic [1:0]       core_phase,
  input  logic             reload_request,
  output logic             reload_acknowledge,
  input  logic             reg_enable,
  input  logic [15:0]      reg_bin_on,
  input  logic [15:0]      reg_bin_off,
  input  logic [7:0]       reg_ch_enable,
  input  logic [7:0][1:0]  reg_ch_width,
  input  logic [7:0][23:0] reg_ch_freq,
  input  logic [7:0][15:0] reg_ch_thresh,
  input  logic [7:0][15:0] reg_ch_confirm,
  output logic             cfg_enable,
  output logic [15:0]      cfg_bin_on,
  output logic [15:0]      cfg_bin_off,
  output logic [7:0]       cfg_ch_enable,
  output logic [7:0][1:0]  cfg_ch_width,
  output logic [7:0][23:0] cfg_ch_freq,
  output logic [7:0][15:0] cfg_ch_thresh,
  output logic [7:0][15:0] cfg_ch_confirm
);

  logic request_sync;
  logic load;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_core),
    .d   (reload_request),
    .q   (request_sync)
  );

  // The register file holds still from the request until the acknowledge is
  // seen in hclk, so every bit is taken from one stable image. The load skips
  // the edge that ends phase 3, where clk_quarter copies would take the new
  // value in zero-delay simulation one clk_quarter cycle before the silicon.
  assign load = request_sync && !reload_acknowledge && core_phase != 2'd3;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      reload_acknowledge <= 1'b0;
    else if (!request_sync)
      reload_acknowledge <= 1'b0;
    else if (load)
      reload_acknowledge <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Shadow registers, defaults as the register file
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_enable  <= 1'b0;
      cfg_bin_on  <= 16'h0400;
      cfg_bin_off <= 16'h0200;
      for (int n = 0; n < 8; n++) begin
        cfg_ch_enable[n]  <= 1'b0;
        cfg_ch_width[n]   <= 2'd0;
        cfg_ch_freq[n]    <= 24'd0;
        cfg_ch_thresh[n]  <= 16'h0100;
        cfg_ch_confirm[n] <= 16'h0040;
      end
    end
    else if (load) begin
      cfg_enable     <= reg_enable;
      cfg_bin_on     <= reg_bin_on;
      cfg_bin_off    <= reg_bin_off;
      cfg_ch_enable  <= reg_ch_enable;
      cfg_ch_width   <= reg_ch_width;
      cfg_ch_freq    <= reg_ch_freq;
      cfg_ch_thresh  <= reg_ch_thresh;
      cfg_ch_confirm <= reg_ch_confirm;
    end
  end

endmodule
