// ----------------------------------------------------------------------------
// channelizer_miter.sv
// Channelizer against its mutated copy, with range invariants
// ----------------------------------------------------------------------------

module channelizer_miter (
  input  logic        clk_quarter,
  input  logic        rst_quarter,
  input  logic        wb_valid,
  input  logic [11:0] wb_i,
  input  logic [11:0] wb_q,
  output logic        differ,
  output logic        state_differ,
  output logic        limit_differ,
  output logic        order_fault,
  output logic        range_fault
);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------

  logic [77:0] frozen_out;
  logic [77:0] mutant_out;

  channelizer u_frozen (
    .clk_quarter (clk_quarter),
    .rst_quarter (rst_quarter),
    .wb_valid    (wb_valid),
    .wb_i        (wb_i),
    .wb_q        (wb_q),
    .bin_valid   (frozen_out[0]),
    .bin_index   (frozen_out[4:1]),
    .bin_re      (frozen_out[20:5]),
    .bin_im      (frozen_out[36:21]),
    .bin_power   (frozen_out[52:37]),
    .bin_last    (frozen_out[53]),
    .bin_frame   (frozen_out[77:54])
  );

  channelizer_mutant u_mutant (
    .clk_quarter (clk_quarter),
    .rst_quarter (rst_quarter),
    .wb_valid    (wb_valid),
    .wb_i        (wb_i),
    .wb_q        (wb_q),
    .bin_valid   (mutant_out[0]),
    .bin_index   (mutant_out[4:1]),
    .bin_re      (mutant_out[20:5]),
    .bin_im      (mutant_out[36:21]),
    .bin_power   (mutant_out[52:37]),
    .bin_last    (mutant_out[53]),
    .bin_frame   (mutant_out[77:54])
  );

  assign differ = (frozen_out !== mutant_out);

  // The proof gives the mutant the frozen copy's twiddle products and bin
  // squares, because SAT does not find two copies of them equal in useful
  // time. That stands for the mutant's own logic while the inputs agree,
  // which state_differ checks for the twiddles and limit_differ for the
  // squares.
  assign limit_differ = {u_frozen.limited_re, u_frozen.limited_im} !== {u_mutant.limited_re, u_mutant.limited_im};

  // --------------------------------------------------------------------------
  // Register pairs
  // --------------------------------------------------------------------------

  always_comb begin
    state_differ = {u_frozen.windowed_re, u_frozen.windowed_im, u_frozen.windowed_valid,
                    u_frozen.windowed_position, u_frozen.sample_position}
               !== {u_mutant.windowed_re, u_mutant.windowed_im, u_mutant.windowed_valid,
                    u_mutant.windowed_position, u_mutant.sample_position};

    if ({u_frozen.u_first.out_re, u_frozen.u_first.out_im, u_frozen.u_first.out_valid,
         u_frozen.u_first.out_position, u_frozen.u_first.emit_count,
         u_frozen.u_first.drain_active, u_frozen.u_first.drain_slot}
        !== {u_mutant.u_first.out_re, u_mutant.u_first.out_im, u_mutant.u_first.out_valid,
             u_mutant.u_first.out_position, u_mutant.u_first.emit_count,
             u_mutant.u_first.drain_active, u_mutant.u_first.drain_slot})
      state_differ = 1'b1;
    for (int s = 0; s < 8; s++)
      if (u_frozen.u_first.store_re[s] !== u_mutant.u_first.store_re[s] ||
          u_frozen.u_first.store_im[s] !== u_mutant.u_first.store_im[s])
        state_differ = 1'b1;

    if ({u_frozen.u_second.out_re, u_frozen.u_second.out_im, u_frozen.u_second.out_valid,
         u_frozen.u_second.out_position, u_frozen.u_second.emit_count,
         u_frozen.u_second.drain_active, u_frozen.u_second.drain_slot}
        !== {u_mutant.u_second.out_re, u_mutant.u_second.out_im, u_mutant.u_second.out_valid,
             u_mutant.u_second.out_position, u_mutant.u_second.emit_count,
             u_mutant.u_second.drain_active, u_mutant.u_second.drain_slot})
      state_differ = 1'b1;
    for (int s = 0; s < 4; s++)
      if (u_frozen.u_second.store_re[s] !== u_mutant.u_second.store_re[s] ||
          u_frozen.u_second.store_im[s] !== u_mutant.u_second.store_im[s])
        state_differ = 1'b1;

    if ({u_frozen.u_twiddle.out_re, u_frozen.u_twiddle.out_im, u_frozen.u_twiddle.out_valid,
         u_frozen.u_twiddle.out_position}
        !== {u_mutant.u_twiddle.out_re, u_mutant.u_twiddle.out_im, u_mutant.u_twiddle.out_valid,
             u_mutant.u_twiddle.out_position})
      state_differ = 1'b1;

    if ({u_frozen.u_third.out_re, u_frozen.u_third.out_im, u_frozen.u_third.out_valid,
         u_frozen.u_third.out_position, u_frozen.u_third.emit_count,
         u_frozen.u_third.drain_active, u_frozen.u_third.drain_slot}
        !== {u_mutant.u_third.out_re, u_mutant.u_third.out_im, u_mutant.u_third.out_valid,
             u_mutant.u_third.out_position, u_mutant.u_third.emit_count,
             u_mutant.u_third.drain_active, u_mutant.u_third.drain_slot})
      state_differ = 1'b1;
    for (int s = 0; s < 2; s++)
      if (u_frozen.u_third.store_re[s] !== u_mutant.u_third.store_re[s] ||
          u_frozen.u_third.store_im[s] !== u_mutant.u_third.store_im[s])
        state_differ = 1'b1;

    if ({u_frozen.u_fourth.out_re, u_frozen.u_fourth.out_im, u_frozen.u_fourth.out_valid,
         u_frozen.u_fourth.out_position, u_frozen.u_fourth.emit_count,
         u_frozen.u_fourth.drain_active, u_frozen.u_fourth.drain_slot,
         u_frozen.u_fourth.store_re[0], u_frozen.u_fourth.store_im[0]}
        !== {u_mutant.u_fourth.out_re, u_mutant.u_fourth.out_im, u_mutant.u_fourth.out_valid,
             u_mutant.u_fourth.out_position, u_mutant.u_fourth.emit_count,
             u_mutant.u_fourth.drain_active, u_mutant.u_fourth.drain_slot,
             u_mutant.u_fourth.store_re[0], u_mutant.u_fourth.store_im[0]})
      state_differ = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Position order
  // --------------------------------------------------------------------------

  // Each stage takes positions 0 to 15 in turn from a reset on. The next
  // position that a stage takes is its input's while that is valid, and
  // otherwise the count of the stage before it.
  logic [3:0] first_next;
  logic [3:0] second_next;
  logic [3:0] third_next;
  logic [3:0] fourth_next;
  logic [3:0] twiddle_next;

  assign first_next   = u_frozen.windowed_valid ? u_frozen.windowed_position : u_frozen.sample_position;
  assign second_next  = u_frozen.first_valid ? u_frozen.first_position : u_frozen.u_first.emit_count;
  assign twiddle_next = u_frozen.second_valid ? u_frozen.second_position : u_frozen.u_second.emit_count;
  assign third_next   = u_frozen.twiddled_valid ? u_frozen.twiddled_position : twiddle_next;
  assign fourth_next  = u_frozen.third_valid ? u_frozen.third_position : u_frozen.u_third.emit_count;

  assign order_fault = (u_frozen.windowed_valid && u_frozen.sample_position != u_frozen.windowed_position + 4'd1)
                    || (u_frozen.first_valid && u_frozen.u_first.emit_count != u_frozen.first_position + 4'd1)
                    || (u_frozen.second_valid && u_frozen.u_second.emit_count != u_frozen.second_position + 4'd1)
                    || (u_frozen.twiddled_valid && twiddle_next != u_frozen.twiddled_position + 4'd1)
                    || (u_frozen.third_valid && u_frozen.u_third.emit_count != u_frozen.third_position + 4'd1)
                    || (u_frozen.fourth_valid && u_frozen.u_fourth.emit_count != u_frozen.fourth_position + 4'd1);

  // --------------------------------------------------------------------------
  // Ranges
  // --------------------------------------------------------------------------

  // A windowed 12-bit sample lies within 8 times its Hann coefficient, and
  // the coefficients of positions n and n + 8 sum to 1,024, which bounds the
  // first stage at 8,192. Each later stage at most doubles the bound, and the
  // twiddles raise it by 2^(1/2) at most.
  localparam int WINDOW_BOUND [16] = '{0, 312, 1200, 2528, 4096, 5664, 6992, 7880,
                                       8192, 7880, 6992, 5664, 4096, 2528, 1200, 312};
  localparam int FIRST_BOUND   = 8192;
  localparam int SECOND_BOUND  = 16384;
  localparam int TWIDDLE_BOUND = 23168;
  localparam int THIRD_BOUND   = 46336;
  localparam int FOURTH_BOUND  = 92672;

  function automatic logic outside(input logic signed [19:0] value, input int bound);
    return (value > bound) || (value < -bound);
  endfunction

  // A slot holds the first half of a group from its write until the second
  // half takes it. Every other slot may hold a difference.
  function automatic logic held(input int slot, input int span, input logic [3:0] next);
    int place;
    place = int'(next) % (2 * span);
    return (place < span) ? (slot < place) : (slot >= place - span);
  endfunction

  always_comb begin
    range_fault = 1'b0;

    if (u_frozen.windowed_valid &&
        (outside($signed(u_frozen.windowed_re), WINDOW_BOUND[u_frozen.windowed_position]) ||
         outside($signed(u_frozen.windowed_im), WINDOW_BOUND[u_frozen.windowed_position])))
      range_fault = 1'b1;

    for (int s = 0; s < 8; s++)
      if (outside($signed(u_frozen.u_first.store_re[s]), held(s, 8, first_next) ? WINDOW_BOUND[s] : FIRST_BOUND) ||
          outside($signed(u_frozen.u_first.store_im[s]), held(s, 8, first_next) ? WINDOW_BOUND[s] : FIRST_BOUND))
        range_fault = 1'b1;
    if (outside($signed(u_frozen.first_re), FIRST_BOUND) || outside($signed(u_frozen.first_im), FIRST_BOUND))
      range_fault = 1'b1;

    for (int s = 0; s < 4; s++)
      if (outside($signed(u_frozen.u_second.store_re[s]), held(s, 4, second_next) ? FIRST_BOUND : SECOND_BOUND) ||
          outside($signed(u_frozen.u_second.store_im[s]), held(s, 4, second_next) ? FIRST_BOUND : SECOND_BOUND))
        range_fault = 1'b1;
    if (outside($signed(u_frozen.second_re), SECOND_BOUND) || outside($signed(u_frozen.second_im), SECOND_BOUND))
      range_fault = 1'b1;

    if (outside($signed(u_frozen.twiddled_re), TWIDDLE_BOUND) || outside($signed(u_frozen.twiddled_im), TWIDDLE_BOUND))
      range_fault = 1'b1;

    for (int s = 0; s < 2; s++)
      if (outside($signed(u_frozen.u_third.store_re[s]), held(s, 2, third_next) ? TWIDDLE_BOUND : THIRD_BOUND) ||
          outside($signed(u_frozen.u_third.store_im[s]), held(s, 2, third_next) ? TWIDDLE_BOUND : THIRD_BOUND))
        range_fault = 1'b1;
    if (outside($signed(u_frozen.third_re), THIRD_BOUND) || outside($signed(u_frozen.third_im), THIRD_BOUND))
      range_fault = 1'b1;

    if (outside($signed(u_frozen.u_fourth.store_re[0]), held(0, 1, fourth_next) ? THIRD_BOUND : FOURTH_BOUND) ||
        outside($signed(u_frozen.u_fourth.store_im[0]), held(0, 1, fourth_next) ? THIRD_BOUND : FOURTH_BOUND))
      range_fault = 1'b1;
    if (outside($signed(u_frozen.fourth_re), FOURTH_BOUND) || outside($signed(u_frozen.fourth_im), FOURTH_BOUND))
      range_fault = 1'b1;
  end

endmodule
