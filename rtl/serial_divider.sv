// ----------------------------------------------------------------------------
// serial_divider.sv
// Restoring divider, one quotient bit per cycle, saturating
// ----------------------------------------------------------------------------

module serial_divider #(
  parameter int DIVIDEND_WIDTH = 39,
  parameter int DIVISOR_WIDTH  = 39,
  parameter int QUOTIENT_WIDTH = 17
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // The divisor starts shifted by QUOTIENT_WIDTH, one place above the largest
  // quotient bit, so the first step finds whether the quotient saturates.
  localparam int SHIFTED_WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH;
  localparam int STEPS         = QUOTIENT_WIDTH + 1;
  localparam int COUNT_WIDTH   = $clog2(STEPS + 1);
  localparam int LOW_WIDTH     = DIVIDEND_WIDTH / 2;
  localparam int HIGH_WIDTH    = DIVIDEND_WIDTH - LOW_WIDTH;

  logic                      busy;
  logic [COUNT_WIDTH-1:0]    count;
  logic [DIVIDEND_WIDTH-1:0] remainder;
  logic [SHIFTED_WIDTH-1:0]  shifted;
  logic                      shifted_high;
  logic [SHIFTED_WIDTH-1:0]  shifted_next;
  logic [LOW_WIDTH:0]        low_difference;
  logic [HIGH_WIDTH:0]       high_difference;
  logic [HIGH_WIDTH:0]       high_borrowed;
  logic                      take_borrowed;
  logic                      take_direct;
  logic                      take;
  logic [DIVIDEND_WIDTH-1:0] next_borrowed;
  logic [DIVIDEND_WIDTH-1:0] next_direct;
  logic [DIVIDEND_WIDTH-1:0] remainder_next;
  logic [QUOTIENT_WIDTH:0]   bits;

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------

  // Carry-select subtraction: the upper half is formed for both borrows and
  // the new remainder is chosen for each before the low borrow arrives.
  assign low_difference  = {1'b0, remainder[LOW_WIDTH-1:0]} - {1'b0, shifted[LOW_WIDTH-1:0]};
  assign high_difference = {1'b0, remainder[DIVIDEND_WIDTH-1:LOW_WIDTH]}
                         - {1'b0, shifted[DIVIDEND_WIDTH-1:LOW_WIDTH]};
  assign high_borrowed   = {1'b0, remainder[DIVIDEND_WIDTH-1:LOW_WIDTH]}
                         + ~{1'b0, shifted[DIVIDEND_WIDTH-1:LOW_WIDTH]};
  assign take_borrowed   = busy && !shifted_high && !high_borrowed[HIGH_WIDTH];
  assign take_direct     = busy && !shifted_high && !high_difference[HIGH_WIDTH];
  assign next_borrowed   = take_borrowed ? {high_borrowed[HIGH_WIDTH-1:0], low_difference[LOW_WIDTH-1:0]}
                                         : remainder;
  assign next_direct     = take_direct ? {high_difference[HIGH_WIDTH-1:0], low_difference[LOW_WIDTH-1:0]}
                                       : remainder;
  assign take            = low_difference[LOW_WIDTH] ? take_borrowed : take_direct;
  assign remainder_next  = low_difference[LOW_WIDTH] ? next_borrowed : next_direct;
  assign shifted_next    = shifted >> 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end
    else begin
      done <= busy && (count == COUNT_WIDTH'(1));
      if (start) begin
        busy  <= 1'b1;
        count <= COUNT_WIDTH'(STEPS);
      end
      else if (busy) begin
        busy  <= (count != COUNT_WIDTH'(1));
        count <= count - COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    remainder <= start ? dividend : remainder_next;
  end

  // the high flag is registered so the compare sees only the low bits
  always_ff @(posedge clk) begin
    if (start) begin
      shifted      <= SHIFTED_WIDTH'(divisor) << QUOTIENT_WIDTH;
      shifted_high <= |((SHIFTED_WIDTH'(divisor) << QUOTIENT_WIDTH) >> DIVIDEND_WIDTH);
      bits         <= '0;
    end
    else if (busy) begin
      shifted      <= shifted_next;
      shifted_high <= |(shifted_next >> DIVIDEND_WIDTH);
      bits         <= {bits[QUOTIENT_WIDTH-1:0], take};
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  assign quotient = bits[QUOTIENT_WIDTH] ? {QUOTIENT_WIDTH{1'b1}} : bits[QUOTIENT_WIDTH-1:0];

endmodule
