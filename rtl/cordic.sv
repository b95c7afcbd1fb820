// ----------------------------------------------------------------------------
// cordic.sv
// Iterative vectoring CORDIC giving the phase of a vector
// ----------------------------------------------------------------------------

module cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [17:0] x_in,
  input  logic [17:0] y_in,
  output logic        done,
  output logic [15:0] phase
);

  // Two guard bits below the input and the CORDIC gain of 1.647 above it fit
  // in 22 bits for any 18-bit input vector.
  localparam int WIDTH = 22;
  localparam int STEPS = 16;

  typedef enum logic [1:0] {
    IDLE,
    SHIFT,
    ROTATE
  } state_t;

  state_t                   state;
  logic [3:0]               step;
  logic signed [WIDTH-1:0]  x;
  logic signed [WIDTH-1:0]  y;
  logic signed [WIDTH-1:0]  x_shifted;
  logic signed [WIDTH-1:0]  y_shifted;
  logic [WIDTH-1:0]         x_term;
  logic [WIDTH-1:0]         y_term;
  logic [15:0]              angle_term;
  logic                     subtract;
  logic [WIDTH:0]           x_sum;
  logic [WIDTH:0]           y_sum;
  logic [16:0]              angle_sum;
  logic [15:0]              angle;
  logic [15:0]              step_angle;
  logic signed [WIDTH-1:0]  x_start;
  logic signed [WIDTH-1:0]  y_start;
  logic signed [WIDTH-1:0]  x_negated;
  logic signed [WIDTH-1:0]  y_negated;

  // --------------------------------------------------------------------------
  // Angle table
  // --------------------------------------------------------------------------

  // atan(2^-i) in 1/65536 of a turn
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Start and left-half rotation
  // --------------------------------------------------------------------------

  assign x_start   = WIDTH'($signed(x_in)) <<< 2;
  assign y_start   = WIDTH'($signed(y_in)) <<< 2;
  assign x_negated = -x_start;
  assign y_negated = -y_start;

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------

  // Each step takes two cycles, a barrel shift and then the additions, to
  // keep the shifter out of the adder path. Subtraction is an inverted term
  // plus a carry, which enters below an extra low bit of each adder.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= 4'd0;
      done  <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SHIFT;
            step  <= 4'd0;
          end
        end
        SHIFT: begin
          state <= ROTATE;
        end
        default: begin
          step <= step + 4'd1;
          if (step == 4'(STEPS - 1)) begin
            state <= IDLE;
            done  <= 1'b1;
          end
          else begin
            state <= SHIFT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      if (!x_start[WIDTH-1]) begin
        x     <= x_start;
        y     <= y_start;
        angle <= 16'd0;
      end
      else if (!y_start[WIDTH-1]) begin
        x     <= y_start;
        y     <= x_negated;
        angle <= 16'h4000;
      end
      else begin
        x     <= y_negated;
        y     <= x_start;
        angle <= 16'hC000;
      end
    end
    else if (state == SHIFT) begin
      subtract   <= y[WIDTH-1];
      x_term     <= y_shifted ^ {WIDTH{y[WIDTH-1]}};
      y_term     <= x_shifted ^ {WIDTH{!y[WIDTH-1]}};
      angle_term <= step_angle ^ {16{y[WIDTH-1]}};
    end
    else if (state == ROTATE) begin
      x     <= x_sum[WIDTH:1];
      y     <= y_sum[WIDTH:1];
      angle <= angle_sum[16:1];
    end
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign x_sum     = {x, 1'b1} + {x_term, subtract};
  assign y_sum     = {y, 1'b1} + {y_term, !subtract};
  assign angle_sum = {angle, 1'b1} + {angle_term, subtract};

  assign phase = angle;

endmodule
