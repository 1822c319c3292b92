// ============================================================================
// ingress_counter.sv
// Saturating 16-bit event counter
// ============================================================================

module ingress_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
