// ----------------------------------------------------------------------------
// bin_stream_miter.sv
// Bin stream against its mutated copy, clocked by clkgen
// ----------------------------------------------------------------------------

module bin_stream_miter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        det_valid,
  input  logic [3:0]  det_bin,
  input  logic [15:0] det_power,
  input  logic        det_occupied,
  input  logic [1:0]  wb_align,
  output logic        differ
);

  logic        clk_core_tree;
  logic        clk_half_tree;
  logic        clk_quarter_tree;
  logic        hclk_tree;
  logic        rst_core;
  logic        rst_half;
  logic        rst_quarter;
  logic [1:0]  core_phase;
  logic [15:0] frozen_power;
  logic [3:0]  frozen_bin;
  logic        frozen_occupied;
  logic        frozen_valid;
  logic [15:0] mutant_power;
  logic [3:0]  mutant_bin;
  logic        mutant_occupied;
  logic        mutant_valid;

  // functional mode: scan_mode is 0 and hclk plays no part
  clkgen u_clkgen (
    .clk_core         (clk_core),
    .hclk             (1'b0),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .rst_core_n       (rst_core_n),
    .clk_core_tree    (clk_core_tree),
    .clk_half_tree    (clk_half_tree),
    .clk_quarter_tree (clk_quarter_tree),
    .hclk_tree        (hclk_tree),
    .rst_core         (rst_core),
    .rst_half         (rst_half),
    .rst_quarter      (rst_quarter),
    .core_phase       (core_phase)
  );

  bin_stream u_frozen (
    .clk_core     (clk_core_tree),
    .clk_quarter  (clk_quarter_tree),
    .rst_core     (rst_core),
    .rst_quarter  (rst_quarter),
    .core_phase   (core_phase),
    .det_valid    (det_valid),
    .det_bin      (det_bin),
    .det_power    (det_power),
    .det_occupied (det_occupied),
    .wb_align     (wb_align),
    .bp_power     (frozen_power),
    .bp_bin       (frozen_bin),
    .bp_occupied  (frozen_occupied),
    .bp_valid     (frozen_valid)
  );

  bin_stream_mutant u_mutant (
    .clk_core     (clk_core_tree),
    .clk_quarter  (clk_quarter_tree),
    .rst_core     (rst_core),
    .rst_quarter  (rst_quarter),
    .core_phase   (core_phase),
    .det_valid    (det_valid),
    .det_bin      (det_bin),
    .det_power    (det_power),
    .det_occupied (det_occupied),
    .wb_align     (wb_align),
    .bp_power     (mutant_power),
    .bp_bin       (mutant_bin),
    .bp_occupied  (mutant_occupied),
    .bp_valid     (mutant_valid)
  );

  assign differ = {frozen_power, frozen_bin, frozen_occupied, frozen_valid}
              !== {mutant_power, mutant_bin, mutant_occupied, mutant_valid};

endmodule
