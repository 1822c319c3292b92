// ============================================================================
// freq_cordic.sv
// Iterative vectoring CORDIC for the estimator angles
// ============================================================================

module freq_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [22:0] start_x,
  input  logic [22:0] start_y,
  output logic        done,
  output logic [17:0] angle
);

  localparam int ITERATIONS = 14;

  // Angles in units of 2**-18 cycle
  function automatic logic [17:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0:    return 18'd32768;
      4'd1:    return 18'd19344;
      4'd2:    return 18'd10221;
      4'd3:    return 18'd5188;
      4'd4:    return 18'd2604;
      4'd5:    return 18'd1303;
      4'd6:    return 18'd652;
      4'd7:    return 18'd326;
      4'd8:    return 18'd163;
      4'd9:    return 18'd81;
      4'd10:   return 18'd41;
      4'd11:   return 18'd20;
      4'd12:   return 18'd10;
      default: return 18'd5;
    endcase
  endfunction

  logic signed [22:0] x;
  logic signed [22:0] y;
  logic [3:0]         step;
  logic               running;

  // ==========================================================================
  // Quadrant pre-rotation
  // ==========================================================================

  logic signed [22:0] load_x;
  logic signed [22:0] load_y;
  logic [17:0]        load_angle;

  always_comb begin
    if (!start_x[22]) begin
      load_x = start_x;
      load_y = start_y;
      load_angle = 18'h00000;
    end else if (!start_y[22]) begin
      load_x = start_y;
      load_y = -start_x;
      load_angle = 18'h10000;
    end else begin
      load_x = -start_y;
      load_y = start_x;
      load_angle = 18'h30000;
    end
  end

  // ==========================================================================
  // Iteration
  // ==========================================================================

  logic signed [22:0] x_shifted;
  logic signed [22:0] y_shifted;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk) begin
    if (start) begin
      x <= load_x;
      y <= load_y;
      angle <= load_angle;
    end else if (running) begin
      if (!y[22]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + arctangent(step);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - arctangent(step);
      end
    end
  end

  // Step count and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && step == 4'(ITERATIONS - 1);
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'(ITERATIONS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

endmodule
