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
  localparam int WIDTH      = 22;
  localparam int STEPS      = 16;
  localparam int MIDDLE     = 8;
  localparam int HIGH       = 15;
  localparam int ANGLE_HIGH = 8;

  typedef enum logic [2:0] {
    IDLE,
    SHIFT,
    ROTATE_LOW,
    ROTATE_MIDDLE,
    ROTATE_HIGH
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
  logic [MIDDLE:0]          x_low;
  logic [MIDDLE:0]          y_low;
  logic [HIGH-MIDDLE:0]     x_middle;
  logic [HIGH-MIDDLE:0]     y_middle;
  logic [WIDTH-HIGH-1:0]    x_high;
  logic [WIDTH-HIGH-1:0]    y_high;
  logic [ANGLE_HIGH:0]      angle_low;
  logic [15-ANGLE_HIGH:0]   angle_high;
  logic                     x_carry;
  logic                     y_carry;
  logic                     angle_carry;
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

  // Each step takes four cycles: a barrel shift, then the additions in three
  // segments from the low end with the carries registered between them, to
  // keep the shifter and the full carry chains out of one cycle. Subtraction
  // is an inverted term plus a carry into the low segment.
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
          state <= ROTATE_LOW;
        end
        ROTATE_LOW: begin
          state <= ROTATE_MIDDLE;
        end
        ROTATE_MIDDLE: begin
          state <= ROTATE_HIGH;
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
    else if (state == ROTATE_LOW) begin
      x[MIDDLE-1:0]         <= x_low[MIDDLE-1:0];
      y[MIDDLE-1:0]         <= y_low[MIDDLE-1:0];
      angle[ANGLE_HIGH-1:0] <= angle_low[ANGLE_HIGH-1:0];
      x_carry               <= x_low[MIDDLE];
      y_carry               <= y_low[MIDDLE];
      angle_carry           <= angle_low[ANGLE_HIGH];
    end
    else if (state == ROTATE_MIDDLE) begin
      x[HIGH-1:MIDDLE]      <= x_middle[HIGH-MIDDLE-1:0];
      y[HIGH-1:MIDDLE]      <= y_middle[HIGH-MIDDLE-1:0];
      angle[15:ANGLE_HIGH]  <= angle_high;
      x_carry               <= x_middle[HIGH-MIDDLE];
      y_carry               <= y_middle[HIGH-MIDDLE];
    end
    else if (state == ROTATE_HIGH) begin
      x[WIDTH-1:HIGH]       <= x_high;
      y[WIDTH-1:HIGH]       <= y_high;
    end
  end

  assign x_shifted  = x >>> step;
  assign y_shifted  = y >>> step;
  assign x_low      = {1'b0, x[MIDDLE-1:0]} + {1'b0, x_term[MIDDLE-1:0]} + (MIDDLE+1)'(subtract);
  assign y_low      = {1'b0, y[MIDDLE-1:0]} + {1'b0, y_term[MIDDLE-1:0]} + (MIDDLE+1)'(!subtract);
  assign x_middle   = {1'b0, x[HIGH-1:MIDDLE]} + {1'b0, x_term[HIGH-1:MIDDLE]} + (HIGH-MIDDLE+1)'(x_carry);
  assign y_middle   = {1'b0, y[HIGH-1:MIDDLE]} + {1'b0, y_term[HIGH-1:MIDDLE]} + (HIGH-MIDDLE+1)'(y_carry);
  assign x_high     = x[WIDTH-1:HIGH] + x_term[WIDTH-1:HIGH] + (WIDTH-HIGH)'(x_carry);
  assign y_high     = y[WIDTH-1:HIGH] + y_term[WIDTH-1:HIGH] + (WIDTH-HIGH)'(y_carry);
  assign angle_low  = {1'b0, angle[ANGLE_HIGH-1:0]} + {1'b0, angle_term[ANGLE_HIGH-1:0]} + (ANGLE_HIGH+1)'(subtract);
  assign angle_high = angle[15:ANGLE_HIGH] + angle_term[15:ANGLE_HIGH] + (16-ANGLE_HIGH)'(angle_carry);

  assign phase = angle;

endmodule
