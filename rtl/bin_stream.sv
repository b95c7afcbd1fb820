// ----------------------------------------------------------------------------
// bin_stream.sv
// Bin-power pipeline to the east edge and its port
// ----------------------------------------------------------------------------

module bin_stream (
  input  logic        clk_core,
  input  logic        clk_quarter,
  input  logic        rst_core,
  input  logic        rst_quarter,
  input  logic [1:0]  core_phase,
  input  logic        det_valid,
  input  logic [3:0]  det_bin,
  input  logic [15:0] det_power,
  input  logic        det_occupied,
  input  logic [1:0]  wb_align,
  output logic [15:0] bp_power,
  output logic [3:0]  bp_bin,
  output logic        bp_occupied,
  output logic        bp_valid
);

  localparam int STAGES = 2;

  logic        stage_valid    [STAGES];
  logic [3:0]  stage_bin      [STAGES];
  logic [15:0] stage_power    [STAGES];
  logic        stage_occupied [STAGES];
  logic [1:0]  stage_align    [STAGES];
  logic        capture_valid;
  logic [3:0]  capture_bin;
  logic [15:0] capture_power;
  logic        capture_occupied;
  logic [1:0]  capture_align;
  logic        east_load;
  logic        east_take;

  // --------------------------------------------------------------------------
  // clk_quarter pipeline across the die
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_align[s] <= 2'd0;
      end
    end
    else begin
      stage_valid[0] <= det_valid;
      stage_align[0] <= wb_align;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_align[s] <= stage_align[s-1];
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    stage_bin[0]      <= det_bin;
    stage_power[0]    <= det_power;
    stage_occupied[0] <= det_occupied;
    for (int s = 1; s < STAGES; s++) begin
      stage_bin[s]      <= stage_bin[s-1];
      stage_power[s]    <= stage_power[s-1];
      stage_occupied[s] <= stage_occupied[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Crossing to clk_core, taken in phase 0
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      capture_valid <= 1'b0;
      capture_align <= 2'd0;
    end
    else if (core_phase == 2'd0) begin
      capture_valid <= stage_valid[STAGES-1];
      capture_align <= stage_align[STAGES-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_phase == 2'd0) begin
      capture_bin      <= stage_bin[STAGES-1];
      capture_power    <= stage_power[STAGES-1];
      capture_occupied <= stage_occupied[STAGES-1];
    end
  end

  // --------------------------------------------------------------------------
  // Alignment to the fixed clk_core cycle
  // --------------------------------------------------------------------------

  // The port takes each bin at the end of phase (wb_align + 2) mod 4, one to
  // four cycles after the crossing, which cancels the phase of fe_valid. The
  // enable is registered one phase early to keep the compare off the load path.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      east_load <= 1'b0;
    else
      east_load <= (core_phase == capture_align + 2'd1);
  end

  assign east_take = east_load && capture_valid;

  // --------------------------------------------------------------------------
  // East port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bp_valid    <= 1'b0;
      bp_power    <= 16'd0;
      bp_bin      <= 4'd0;
      bp_occupied <= 1'b0;
    end
    else begin
      bp_valid <= east_take;
      if (east_take) begin
        bp_power    <= capture_power;
        bp_bin      <= capture_bin;
        bp_occupied <= capture_occupied;
      end
    end
  end

endmodule
