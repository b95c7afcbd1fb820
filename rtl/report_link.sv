// ----------------------------------------------------------------------------
// report_link.sv
// Four-entry report queue and east valid/ready port
// ----------------------------------------------------------------------------

module report_link (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [1:0]  core_phase,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        push_full,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        count_report,
  output logic [2:0]  report_level
);

  // the port register is the head entry; three more wait behind it
  localparam logic [1:0] STORE_DEPTH = 2'd3;

  logic [63:0] store [3];
  logic [1:0]  store_read;
  logic [1:0]  store_write;
  logic [1:0]  store_count;
  logic [1:0]  store_count_next;
  logic        take;
  logic        pop;
  logic        head_free;
  logic        head_from_store;
  logic        head_from_push;
  logic        store_push;
  logic        head_valid_next;

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------

  // the clk_quarter push is taken once, in phase 0
  assign take             = push_valid && (core_phase == 2'd0);
  assign pop              = rpt_valid && rpt_ready;
  assign head_free        = !rpt_valid || pop;
  assign head_from_store  = head_free && (store_count != 2'd0);
  assign head_from_push   = head_free && (store_count == 2'd0) && take;
  assign store_push       = take && !head_from_push;
  assign head_valid_next  = head_free ? (head_from_store || head_from_push) : 1'b1;
  assign store_count_next = store_count + {1'b0, store_push} - {1'b0, head_from_store};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      rpt_valid    <= 1'b0;
      store_read   <= 2'd0;
      store_write  <= 2'd0;
      store_count  <= 2'd0;
      report_level <= 3'd0;
      count_report <= 1'b0;
    end
    else begin
      rpt_valid    <= head_valid_next;
      store_count  <= store_count_next;
      report_level <= {2'd0, head_valid_next} + {1'b0, store_count_next};
      count_report <= pop;
      if (head_from_store)
        store_read <= (store_read == STORE_DEPTH - 2'd1) ? 2'd0 : store_read + 2'd1;
      if (store_push)
        store_write <= (store_write == STORE_DEPTH - 2'd1) ? 2'd0 : store_write + 2'd1;
    end
  end

  // Full is written in phase 2 and held, so the classifier sees one value for
  // its whole clk_quarter cycle. Pops after that edge only make it pessimistic.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      push_full <= 1'b0;
    else if (core_phase == 2'd2)
      push_full <= (report_level == 3'd4);
  end

  // --------------------------------------------------------------------------
  // Storage and port register
  // --------------------------------------------------------------------------

  // Every push is written at the write pointer, which moves only when the entry
  // is kept; this keeps rpt_ready off the storage enables.
  always_ff @(posedge clk_core) begin
    if (take)
      store[store_write] <= push_data;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      rpt_data <= 64'd0;
    else if (head_from_store)
      rpt_data <= store[store_read];
    else if (head_from_push)
      rpt_data <= push_data;
  end

endmodule
