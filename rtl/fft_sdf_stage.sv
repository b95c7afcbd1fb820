// ----------------------------------------------------------------------------
// fft_sdf_stage.sv
// Radix-2 delay feedback butterfly stage with drain
// ----------------------------------------------------------------------------

module fft_sdf_stage #(
  parameter int SPAN   = 8,
  parameter int WIDTH  = 14,
  parameter bit ROTATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [3:0]       in_position,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  output logic             out_valid,
  output logic [3:0]       out_position,
  output logic [WIDTH:0]   out_re,
  output logic [WIDTH:0]   out_im
);

  localparam int         SLOT_BITS = (SPAN > 1) ? $clog2(SPAN) : 1;
  localparam logic [3:0] SLOT_MASK = 4'(SPAN - 1);
  localparam logic [3:0] HALF_BIT  = 4'(SPAN);
  localparam logic [4:0] GROUP_BIT = 5'(2 * SPAN);

  logic [WIDTH:0]         store_re [SPAN];
  logic [WIDTH:0]         store_im [SPAN];
  logic [SLOT_BITS-1:0]   in_slot;
  logic                   second_half;
  logic                   rotate_input;
  logic                   last_slot;
  logic [WIDTH:0]         wide_re;
  logic [WIDTH:0]         wide_im;
  logic [WIDTH:0]         rotated_re;
  logic [WIDTH:0]         rotated_im;
  logic [WIDTH:0]         held_re;
  logic [WIDTH:0]         held_im;
  logic [WIDTH:0]         sum_re;
  logic [WIDTH:0]         sum_im;
  logic [WIDTH:0]         diff_re;
  logic [WIDTH:0]         diff_im;
  logic                   drain_active;
  logic [SLOT_BITS-1:0]   drain_slot;
  logic                   emit_sum;
  logic                   emit;
  logic [3:0]             emit_count;

  // --------------------------------------------------------------------------
  // Input slot and trivial rotation
  // --------------------------------------------------------------------------

  assign in_slot      = in_position[SLOT_BITS-1:0] & SLOT_MASK[SLOT_BITS-1:0];
  assign second_half  = (in_position & HALF_BIT) != 4'd0;
  assign last_slot    = (in_position & SLOT_MASK) == SLOT_MASK;
  assign rotate_input = ROTATE && second_half && (({1'b0, in_position} & GROUP_BIT) != 5'd0);

  assign wide_re = {in_re[WIDTH-1], in_re};
  assign wide_im = {in_im[WIDTH-1], in_im};

  // multiply by -j
  assign rotated_re = rotate_input ? wide_im : wide_re;
  assign rotated_im = rotate_input ? -wide_re : wide_im;

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  assign held_re = store_re[in_slot];
  assign held_im = store_im[in_slot];

  assign sum_re  = held_re + rotated_re;
  assign sum_im  = held_im + rotated_im;
  assign diff_re = held_re - rotated_re;
  assign diff_im = held_im - rotated_im;

  // --------------------------------------------------------------------------
  // Feedback store
  // --------------------------------------------------------------------------

  // The first half of each group waits here; the second half leaves its
  // difference in the same slot, to be drained after the group's last input.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (second_half) begin
        store_re[in_slot] <= diff_re;
        store_im[in_slot] <= diff_im;
      end
      else begin
        store_re[in_slot] <= wide_re;
        store_im[in_slot] <= wide_im;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain of the differences
  // --------------------------------------------------------------------------

  // The drain runs on every cycle after a group's last input, whatever the
  // input does, so a frame leaves at a fixed time after its last sample. It
  // reads slot n no later than the next group can write it, and it ends
  // before that group's second half can emit a sum.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_slot   <= '0;
    end
    else if (in_valid && second_half && last_slot) begin
      drain_active <= 1'b1;
      drain_slot   <= '0;
    end
    else if (drain_active) begin
      drain_active <= drain_slot != SLOT_MASK[SLOT_BITS-1:0];
      drain_slot   <= (drain_slot + 1'b1) & SLOT_MASK[SLOT_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  assign emit_sum = in_valid && second_half;
  assign emit     = emit_sum || drain_active;

  always_ff @(posedge clk) begin
    if (emit_sum) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end
    else if (drain_active) begin
      out_re <= store_re[drain_slot];
      out_im <= store_im[drain_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_position <= 4'd0;
      emit_count   <= 4'd0;
    end
    else begin
      out_valid <= emit;
      if (emit) begin
        out_position <= emit_count;
        emit_count   <= emit_count + 4'd1;
      end
    end
  end

endmodule
