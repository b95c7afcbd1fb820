// ----------------------------------------------------------------------------
// detector.sv
// Per-bin smoothed power and occupancy with hysteresis
// ----------------------------------------------------------------------------

module detector (
  input  logic        clk_quarter,
  input  logic        rst_quarter,
  input  logic        bin_valid,
  input  logic [3:0]  bin_index,
  input  logic [15:0] bin_power,
  input  logic        bin_last,
  input  logic [15:0] cfg_bin_on,
  input  logic [15:0] cfg_bin_off,
  output logic        det_valid,
  output logic [3:0]  det_bin,
  output logic [15:0] det_power,
  output logic        det_occupied,
  output logic        det_last
);

  localparam int SHIFT = 3;
  localparam int LEVEL = 16 + SHIFT;

  logic [15:0]      config_bin_on;
  logic [15:0]      config_bin_off;
  logic [LEVEL-1:0] level_ring    [16];
  logic             occupied_ring [16];
  logic [LEVEL-1:0] level_next;
  logic [15:0]      smoothed;
  logic             occupied_next;

  // --------------------------------------------------------------------------
  // Threshold copy
  // --------------------------------------------------------------------------

  // The thresholds are taken into clk_quarter registers every cycle, so that
  // the clk_core shadow meets only a register here; a new threshold applies
  // one clk_quarter cycle after the shadow changes.
  always_ff @(posedge clk_quarter) begin
    config_bin_on  <= cfg_bin_on;
    config_bin_off <= cfg_bin_off;
  end

  // --------------------------------------------------------------------------
  // One-pole smoothing
  // --------------------------------------------------------------------------

  // Bins arrive in the same order in every frame, so each bin's state is kept
  // in a ring of 16 that turns once per bin; the head is always the arriving
  // bin.
  assign level_next = level_ring[0] - (level_ring[0] >> SHIFT) + LEVEL'(bin_power);
  assign smoothed   = level_next[LEVEL-1:SHIFT];

  // --------------------------------------------------------------------------
  // Hysteresis
  // --------------------------------------------------------------------------

  assign occupied_next = occupied_ring[0] ? (smoothed >= config_bin_off) : (smoothed >= config_bin_on);

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      for (int n = 0; n < 16; n++) begin
        level_ring[n]    <= '0;
        occupied_ring[n] <= 1'b0;
      end
    end
    else if (bin_valid) begin
      for (int n = 0; n < 15; n++) begin
        level_ring[n]    <= level_ring[n+1];
        occupied_ring[n] <= occupied_ring[n+1];
      end
      level_ring[15]    <= level_next;
      occupied_ring[15] <= occupied_next;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      det_valid    <= 1'b0;
      det_bin      <= 4'd0;
      det_power    <= 16'd0;
      det_occupied <= 1'b0;
      det_last     <= 1'b0;
    end
    else begin
      det_valid <= bin_valid;
      det_last  <= bin_valid && bin_last;
      if (bin_valid) begin
        det_bin      <= bin_index;
        det_power    <= bin_power;
        det_occupied <= occupied_next;
      end
    end
  end

endmodule
