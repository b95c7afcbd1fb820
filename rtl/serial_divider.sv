// ----------------------------------------------------------------------------
// serial_divider.sv
// Non-restoring divider in carry-registered segments, saturating
// ----------------------------------------------------------------------------

module serial_divider #(
  parameter int DIVIDEND_WIDTH = 39,
  parameter int DIVISOR_WIDTH  = 39,
  parameter int QUOTIENT_WIDTH = 17,
  parameter int SEGMENTS       = 1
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
  // While the shifted divisor still has bits above the dividend, the step
  // gives a zero bit and leaves the remainder alone; after that every step
  // adds or subtracts, so the remainder stays within one sign bit of the
  // dividend width.
  localparam int SHIFTED_WIDTH   = DIVISOR_WIDTH + QUOTIENT_WIDTH;
  localparam int STEPS           = QUOTIENT_WIDTH + 1;
  localparam int SEGMENT_WIDTH   = (DIVIDEND_WIDTH + SEGMENTS) / SEGMENTS;
  localparam int REMAINDER_WIDTH = SEGMENT_WIDTH * SEGMENTS;
  localparam int STEP_BITS       = $clog2(STEPS + 1);
  localparam int PHASE_BITS      = (SEGMENTS > 1) ? $clog2(SEGMENTS) : 1;

  logic                       busy;
  logic [STEP_BITS-1:0]       steps_left;
  logic [PHASE_BITS-1:0]      phase;
  logic                       last_phase;
  logic [SHIFTED_WIDTH-1:0]   loaded;
  logic [SHIFTED_WIDTH-1:0]   shifted;
  logic                       shifted_high;
  logic [SHIFTED_WIDTH-1:0]   shifted_next;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [REMAINDER_WIDTH-1:0] operand;
  logic                       negative;
  logic                       carry;
  logic [SEGMENT_WIDTH-1:0]   term;
  logic [SEGMENT_WIDTH:0]     segment_sum;
  logic                       active;
  logic [QUOTIENT_WIDTH:0]    bits;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= '0;
      phase      <= '0;
      last_phase <= 1'b0;
    end
    else begin
      done <= busy && last_phase && (steps_left == STEP_BITS'(1));
      if (start) begin
        busy       <= 1'b1;
        steps_left <= STEP_BITS'(STEPS);
        phase      <= '0;
        last_phase <= (SEGMENTS == 1);
      end
      else if (busy) begin
        phase      <= last_phase ? '0 : phase + PHASE_BITS'(1);
        last_phase <= (SEGMENTS == 1) || (phase == PHASE_BITS'(SEGMENTS - 2));
        if (last_phase) begin
          busy       <= (steps_left != STEP_BITS'(1));
          steps_left <= steps_left - STEP_BITS'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segment step
  // --------------------------------------------------------------------------

  // The remainder and the divisor operand rotate by one segment a cycle, so
  // the adder always works on their lowest segments and the carry between
  // segments passes through a register. The last segment of a step loads the
  // carry with the next step's own carry input, one to subtract.
  assign active      = busy && !shifted_high;
  assign term        = operand[SEGMENT_WIDTH-1:0] ^ {SEGMENT_WIDTH{!negative}};
  assign segment_sum = {1'b0, remainder[SEGMENT_WIDTH-1:0]} + {1'b0, term} + (SEGMENT_WIDTH+1)'(carry);
  assign loaded       = SHIFTED_WIDTH'(divisor) << QUOTIENT_WIDTH;
  assign shifted_next = shifted >> 1;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= REMAINDER_WIDTH'(dividend);
      negative  <= 1'b0;
      carry     <= 1'b1;
    end
    else if (active) begin
      remainder <= REMAINDER_WIDTH'({segment_sum[SEGMENT_WIDTH-1:0], remainder} >> SEGMENT_WIDTH);
      if (last_phase) begin
        negative <= segment_sum[SEGMENT_WIDTH-1];
        carry    <= !segment_sum[SEGMENT_WIDTH-1];
      end
      else begin
        carry <= segment_sum[SEGMENT_WIDTH];
      end
    end
  end

  // the high flag is registered so the step sees only the low bits
  always_ff @(posedge clk) begin
    if (start) begin
      shifted      <= loaded;
      shifted_high <= |(loaded >> DIVIDEND_WIDTH);
      bits         <= '0;
    end
    else if (busy && last_phase) begin
      shifted      <= shifted_next;
      shifted_high <= |(shifted_next >> DIVIDEND_WIDTH);
      bits         <= {bits[QUOTIENT_WIDTH-1:0], active && !segment_sum[SEGMENT_WIDTH-1]};
    end
  end

  // With one segment the operand never rotates and is the low part of the
  // shifted divisor itself, so it gets no register of its own.
  if (SEGMENTS == 1) begin : g_whole
    assign operand = REMAINDER_WIDTH'(shifted[DIVIDEND_WIDTH-1:0]);
  end
  else begin : g_segmented
    always_ff @(posedge clk) begin
      if (start)
        operand <= REMAINDER_WIDTH'(loaded[DIVIDEND_WIDTH-1:0]);
      else if (busy && last_phase)
        operand <= REMAINDER_WIDTH'(shifted_next[DIVIDEND_WIDTH-1:0]);
      else if (busy)
        operand <= REMAINDER_WIDTH'({operand, operand} >> SEGMENT_WIDTH);
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  assign quotient = bits[QUOTIENT_WIDTH] ? {QUOTIENT_WIDTH{1'b1}} : bits[QUOTIENT_WIDTH-1:0];

endmodule
