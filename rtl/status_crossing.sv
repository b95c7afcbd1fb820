// ----------------------------------------------------------------------------
// status_crossing.sv
// Event counters and their snapshot into hclk
// ----------------------------------------------------------------------------

module status_crossing #(
  parameter int LANES = 2
) (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             count_dropped,
  input  logic             count_unconfirmed,
  input  logic             count_report,
  input  logic             count_start,
  input  logic [LANES-1:0] lane_busy,
  input  logic [2:0]       report_level,
  input  logic             hclk,
  input  logic             hresetn,
  output logic [15:0]      dropped_value,
  output logic [15:0]      unconfirmed_value,
  output logic [15:0]      report_value,
  output logic [15:0]      start_value,
  output logic [LANES-1:0] lane_busy_value,
  output logic [2:0]       report_level_value
);

  localparam int SNAPSHOT_BITS = 64 + LANES + 3;

  logic [15:0]              dropped_count;
  logic [15:0]              unconfirmed_count;
  logic [15:0]              report_count;
  logic [15:0]              start_count;
  logic                     snapshot_request;
  logic                     snapshot_request_sync;
  logic                     snapshot_acknowledge;
  logic                     snapshot_acknowledge_sync;
  logic                     snapshot_take;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic [SNAPSHOT_BITS-1:0] snapshot_copy;

  // --------------------------------------------------------------------------
  // Counters, cleared by the core reset only
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      dropped_count     <= 16'd0;
      unconfirmed_count <= 16'd0;
      report_count      <= 16'd0;
      start_count       <= 16'd0;
    end
    else begin
      if (count_dropped)
        dropped_count <= dropped_count + 16'd1;
      if (count_unconfirmed)
        unconfirmed_count <= unconfirmed_count + 16'd1;
      if (count_report)
        report_count <= report_count + 16'd1;
      if (count_start)
        start_count <= start_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot, clk_core side
  // --------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (1)
  ) u_snapshot_request_sync (
    .clk (clk_core),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core)
      snapshot_acknowledge <= 1'b0;
    else
      snapshot_acknowledge <= snapshot_request_sync;
  end

  // The snapshot has no reset, so a core reset never changes it while hclk
  // may be copying it; a fresh snapshot follows within a few hclk cycles.
  always_ff @(posedge clk_core) begin
    if (snapshot_request_sync && !snapshot_acknowledge)
      snapshot <= {dropped_count, unconfirmed_count, report_count, start_count,
                   lane_busy, report_level};
  end

  // --------------------------------------------------------------------------
  // Snapshot, hclk side
  // --------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (1)
  ) u_snapshot_acknowledge_sync (
    .clk (hclk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // request, copy on acknowledge, withdraw, repeat
  assign snapshot_take = snapshot_request && snapshot_acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      snapshot_request <= 1'b0;
    else if (snapshot_take)
      snapshot_request <= 1'b0;
    else if (!snapshot_acknowledge_sync)
      snapshot_request <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (snapshot_take)
      snapshot_copy <= snapshot;
  end

  assign {dropped_value, unconfirmed_value, report_value, start_value,
          lane_busy_value, report_level_value} = snapshot_copy;

endmodule
