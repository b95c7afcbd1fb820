// ----------------------------------------------------------------------------
// fe_port.sv
// West sample port and hand-off to clk_quarter
// ----------------------------------------------------------------------------

module fe_port (
  input  logic        clk_core,
  input  logic        clk_quarter,
  input  logic        rst_core,
  input  logic        rst_quarter,
  input  logic [1:0]  core_phase,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,
  output logic        wb_valid,
  output logic [11:0] wb_i,
  output logic [11:0] wb_q,
  output logic [1:0]  wb_align
);

  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        direct;
  logic        deferred;
  logic [11:0] deferred_i;
  logic [11:0] deferred_q;
  logic        hold_toggle;
  logic [11:0] hold_i;
  logic [11:0] hold_q;
  logic [1:0]  hold_align;
  logic        wb_toggle;
  logic        wb_new;

  // --------------------------------------------------------------------------
  // West port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    port_i <= fe_i;
    port_q <= fe_q;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      port_valid <= 1'b0;
    else
      port_valid <= fe_valid;
  end

  // --------------------------------------------------------------------------
  // Hand-off register and phase measurement
  // --------------------------------------------------------------------------

  // The hand-off register never changes on a clk_quarter edge, so that every
  // clk_quarter register sees one stable value in simulation and silicon alike.
  // A sample taken in phase 3 is therefore moved one cycle later.
  assign direct = port_valid && (core_phase != 2'd3);

  always_ff @(posedge clk_core) begin
    if (rst_core)
      deferred <= 1'b0;
    else
      deferred <= port_valid && (core_phase == 2'd3);
  end

  always_ff @(posedge clk_core) begin
    if (port_valid) begin
      deferred_i <= port_i;
      deferred_q <= port_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (direct) begin
      hold_i <= port_i;
      hold_q <= port_q;
    end
    else if (deferred) begin
      hold_i <= deferred_i;
      hold_q <= deferred_q;
    end
  end

  // one toggle per sample; the phase of fe_valid travels with it
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      hold_toggle <= 1'b0;
      hold_align  <= 2'd0;
    end
    else if (direct) begin
      hold_toggle <= !hold_toggle;
      hold_align  <= core_phase;
    end
    else if (deferred) begin
      hold_toggle <= !hold_toggle;
      hold_align  <= 2'd3;
    end
  end

  // --------------------------------------------------------------------------
  // clk_quarter registers
  // --------------------------------------------------------------------------

  assign wb_new = (hold_toggle != wb_toggle);

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      wb_toggle <= 1'b0;
      wb_valid  <= 1'b0;
      wb_i      <= 12'd0;
      wb_q      <= 12'd0;
      wb_align  <= 2'd0;
    end
    else begin
      wb_toggle <= hold_toggle;
      wb_valid  <= wb_new;
      wb_align  <= hold_align;
      if (wb_new) begin
        wb_i <= hold_i;
        wb_q <= hold_q;
      end
    end
  end

endmodule
