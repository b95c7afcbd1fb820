// ----------------------------------------------------------------------------
// synchronizer.sv
// Two-flop synchronizer, one chain per bit
// ----------------------------------------------------------------------------

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The chain has no reset of its own, so nothing but the foreign signal
  // reaches the first stage; it settles within two cycles of any reset.
  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_last  <= stage_first;
  end

  assign q = stage_last;

endmodule
