// ----------------------------------------------------------------------------
// channelizer.sv
// Windowed 16-point SDF FFT and bin power
// ----------------------------------------------------------------------------

module channelizer (
  input  logic        clk_quarter,
  input  logic        rst_quarter,
  input  logic        wb_valid,
  input  logic [11:0] wb_i,
  input  logic [11:0] wb_q,
  output logic        bin_valid,
  output logic [3:0]  bin_index,
  output logic [15:0] bin_re,
  output logic [15:0] bin_im,
  output logic [15:0] bin_power,
  output logic        bin_last,
  output logic [23:0] bin_frame
);

  localparam logic signed [23:0] WINDOW_HALF = 24'sd128;
  localparam logic signed [18:0] OUTPUT_HALF = 19'sd2;

  // window
  logic [3:0]         sample_position;
  logic [10:0]        window_coef;
  logic signed [23:0] window_re;
  logic signed [23:0] window_im;
  logic               windowed_valid;
  logic [3:0]         windowed_position;
  logic [13:0]        windowed_re;
  logic [13:0]        windowed_im;

  // FFT stages
  logic               first_valid;
  logic [3:0]         first_position;
  logic [14:0]        first_re;
  logic [14:0]        first_im;
  logic               second_valid;
  logic [3:0]         second_position;
  logic [15:0]        second_re;
  logic [15:0]        second_im;
  logic               twiddled_valid;
  logic [3:0]         twiddled_position;
  logic [16:0]        twiddled_re;
  logic [16:0]        twiddled_im;
  logic               third_valid;
  logic [3:0]         third_position;
  logic [17:0]        third_re;
  logic [17:0]        third_im;
  logic               fourth_valid;
  logic [3:0]         fourth_position;
  logic [18:0]        fourth_re;
  logic [18:0]        fourth_im;

  // bin word and power
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;
  logic signed [15:0] limited_re;
  logic signed [15:0] limited_im;
  logic [14:0]        size_re;
  logic [14:0]        size_im;
  logic [29:0]        square_re;
  logic [29:0]        square_im;
  logic [30:0]        magnitude;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // periodic Hann, 0.5 - 0.5 cos(2 pi n / 16), unsigned with 1024 = 1.0
  always_comb begin
    case (sample_position)
      4'd0:    window_coef = 11'd0;
      4'd1:    window_coef = 11'd39;
      4'd2:    window_coef = 11'd150;
      4'd3:    window_coef = 11'd316;
      4'd4:    window_coef = 11'd512;
      4'd5:    window_coef = 11'd708;
      4'd6:    window_coef = 11'd874;
      4'd7:    window_coef = 11'd985;
      4'd8:    window_coef = 11'd1024;
      4'd9:    window_coef = 11'd985;
      4'd10:   window_coef = 11'd874;
      4'd11:   window_coef = 11'd708;
      4'd12:   window_coef = 11'd512;
      4'd13:   window_coef = 11'd316;
      4'd14:   window_coef = 11'd150;
      default: window_coef = 11'd39;
    endcase
  end

  // 2 fraction bits are kept, 14 bits in all
  assign window_re = $signed(wb_i) * $signed({1'b0, window_coef}) + WINDOW_HALF;
  assign window_im = $signed(wb_q) * $signed({1'b0, window_coef}) + WINDOW_HALF;

  always_ff @(posedge clk_quarter) begin
    if (wb_valid) begin
      windowed_re <= window_re[21:8];
      windowed_im <= window_im[21:8];
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      sample_position   <= 4'd0;
      windowed_valid    <= 1'b0;
      windowed_position <= 4'd0;
    end
    else begin
      windowed_valid <= wb_valid;
      if (wb_valid) begin
        windowed_position <= sample_position;
        sample_position   <= sample_position + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Radix-2^2 single-path delay feedback FFT
  // --------------------------------------------------------------------------

  fft_sdf_stage #(
    .SPAN   (8),
    .WIDTH  (14),
    .ROTATE (1'b0)
  ) u_first (
    .clk          (clk_quarter),
    .rst          (rst_quarter),
    .in_valid     (windowed_valid),
    .in_position  (windowed_position),
    .in_re        (windowed_re),
    .in_im        (windowed_im),
    .out_valid    (first_valid),
    .out_position (first_position),
    .out_re       (first_re),
    .out_im       (first_im)
  );

  fft_sdf_stage #(
    .SPAN   (4),
    .WIDTH  (15),
    .ROTATE (1'b1)
  ) u_second (
    .clk          (clk_quarter),
    .rst          (rst_quarter),
    .in_valid     (first_valid),
    .in_position  (first_position),
    .in_re        (first_re),
    .in_im        (first_im),
    .out_valid    (second_valid),
    .out_position (second_position),
    .out_re       (second_re),
    .out_im       (second_im)
  );

  fft_twiddle u_twiddle (
    .clk          (clk_quarter),
    .rst          (rst_quarter),
    .in_valid     (second_valid),
    .in_position  (second_position),
    .in_re        (second_re),
    .in_im        (second_im),
    .out_valid    (twiddled_valid),
    .out_position (twiddled_position),
    .out_re       (twiddled_re),
    .out_im       (twiddled_im)
  );

  fft_sdf_stage #(
    .SPAN   (2),
    .WIDTH  (17),
    .ROTATE (1'b0)
  ) u_third (
    .clk          (clk_quarter),
    .rst          (rst_quarter),
    .in_valid     (twiddled_valid),
    .in_position  (twiddled_position),
    .in_re        (twiddled_re),
    .in_im        (twiddled_im),
    .out_valid    (third_valid),
    .out_position (third_position),
    .out_re       (third_re),
    .out_im       (third_im)
  );

  fft_sdf_stage #(
    .SPAN   (1),
    .WIDTH  (18),
    .ROTATE (1'b1)
  ) u_fourth (
    .clk          (clk_quarter),
    .rst          (rst_quarter),
    .in_valid     (third_valid),
    .in_position  (third_position),
    .in_re        (third_re),
    .in_im        (third_im),
    .out_valid    (fourth_valid),
    .out_position (fourth_position),
    .out_re       (fourth_re),
    .out_im       (fourth_im)
  );

  // --------------------------------------------------------------------------
  // Bin word and power
  // --------------------------------------------------------------------------

  assign rounded_re = ($signed(fourth_re) + OUTPUT_HALF) >>> 2;
  assign rounded_im = ($signed(fourth_im) + OUTPUT_HALF) >>> 2;

  assign limited_re = (rounded_re > 19'sd32767)  ? 16'sd32767  :
                      (rounded_re < -19'sd32767) ? -16'sd32767 : rounded_re[15:0];
  assign limited_im = (rounded_im > 19'sd32767)  ? 16'sd32767  :
                      (rounded_im < -19'sd32767) ? -16'sd32767 : rounded_im[15:0];

  // The saturation is symmetric, so both magnitudes fit 15 bits unsigned.
  assign size_re = limited_re[15] ? 15'(-limited_re) : limited_re[14:0];
  assign size_im = limited_im[15] ? 15'(-limited_im) : limited_im[14:0];

  assign square_re = size_re * size_re;
  assign square_im = size_im * size_im;
  assign magnitude = 31'(square_re) + 31'(square_im);

  always_ff @(posedge clk_quarter) begin
    if (fourth_valid) begin
      bin_re    <= limited_re;
      bin_im    <= limited_im;
      bin_power <= (magnitude[30:28] != 3'd0) ? 16'hFFFF : magnitude[27:12];
    end
  end

  // --------------------------------------------------------------------------
  // Bin index and frame count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      bin_valid <= 1'b0;
      bin_index <= 4'd0;
      bin_last  <= 1'b0;
      bin_frame <= 24'd0;
    end
    else begin
      bin_valid <= fourth_valid;
      bin_last  <= fourth_valid && (fourth_position == 4'd15);
      if (fourth_valid)
        bin_index <= {fourth_position[0], fourth_position[1], fourth_position[2], fourth_position[3]};
      if (bin_valid && bin_last)
        bin_frame <= bin_frame + 24'd1;
    end
  end

endmodule
