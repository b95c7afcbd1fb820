// ----------------------------------------------------------------------------
// cic_decimator.sv
// Slot-interleaved 4-stage CIC, decimation by 8
// ----------------------------------------------------------------------------

module cic_decimator (
  input  logic        clk,
  input  logic        rst,

  // mixer output, one slot per cycle
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic [3:0]  in_index,
  input  logic [1:0]  in_lane,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  // nine cycles later; data holds for items with index 7 and 15
  output logic        out_valid,
  output logic        out_restart,
  output logic [3:0]  out_index,
  output logic [1:0]  out_lane,
  output logic [13:0] out_i,
  output logic [13:0] out_q
);

  localparam int STAGES = 9;

  // --------------------------------------------------------------------------
  // Item tags, one register per stage
  // --------------------------------------------------------------------------

  logic [STAGES:1]      tag_valid;
  logic [STAGES:1]      tag_restart;
  logic [STAGES:1][3:0] tag_index;
  logic [STAGES:1][1:0] tag_lane;

  wire  [STAGES:0]      valid_at;
  wire  [STAGES:0]      restart_at;
  wire  [STAGES:0][3:0] index_at;
  wire  [STAGES:0][1:0] lane_at;
  wire  [STAGES:0]      active_at;

  assign valid_at   = {tag_valid, in_valid};
  assign restart_at = {tag_restart, in_restart};
  assign index_at   = {tag_index, in_index};
  assign lane_at    = {tag_lane, in_lane};

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= valid_at[STAGES-1:0];
  end

  always_ff @(posedge clk) begin
    tag_restart <= restart_at[STAGES-1:0];
    tag_index   <= index_at[STAGES-1:0];
    tag_lane    <= lane_at[STAGES-1:0];
  end

  for (genvar s = 0; s <= STAGES; s++) begin : g_active
    assign active_at[s] = valid_at[s] && (index_at[s][2:0] == 3'd7);
  end

  assign out_valid   = valid_at[STAGES];
  assign out_restart = restart_at[STAGES];
  assign out_index   = index_at[STAGES];
  assign out_lane    = lane_at[STAGES];

  // --------------------------------------------------------------------------
  // Datapath, I and Q alike
  // --------------------------------------------------------------------------

  wire [1:0][13:0] in_data;
  wire [1:0][13:0] out_data;

  assign in_data = {in_q, in_i};
  assign out_i   = out_data[0];
  assign out_q   = out_data[1];

  for (genvar c = 0; c < 2; c++) begin : g_component
    wire [4:0][25:0] integrated;
    wire [4:0][25:0] combed;

    assign integrated[0] = 26'(signed'(in_data[c]));

    // integrators: each stage is a ring of one entry per slot
    // An idle item adds zero, so no select follows the adder.
    for (genvar k = 0; k < 4; k++) begin : g_integrator
      logic [3:0][25:0] ring;
      logic [25:0]      previous;
      logic [25:0]      addend;

      assign previous        = restart_at[k] ? 26'd0 : ring[3];
      assign addend          = valid_at[k] ? integrated[k] : 26'd0;
      assign integrated[k+1] = ring[0];

      always_ff @(posedge clk) begin
        ring[0]   <= previous + addend;
        ring[3:1] <= ring[2:0];
      end
    end

    // combs at the decimated rate
    assign combed[0] = integrated[4];

    for (genvar m = 0; m < 4; m++) begin : g_comb
      logic [3:0][25:0] ring;
      logic [25:0]      difference;

      assign combed[m+1] = difference;

      always_ff @(posedge clk) begin
        difference <= combed[m] - ring[3];
        if (restart_at[4+m])
          ring[0] <= 26'd0;
        else if (active_at[4+m])
          ring[0] <= combed[m];
        else
          ring[0] <= ring[3];
        ring[3:1] <= ring[2:0];
      end
    end

    // round off the CIC gain of 8^4
    logic [25:0] rounded;
    logic [13:0] result;

    assign rounded     = combed[4] + 26'd2048;
    assign out_data[c] = result;

    always_ff @(posedge clk) begin
      result <= rounded[25:12];
    end
  end

endmodule
