// ============================================================================
// sync_reset.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module sync_reset (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the reset straight from its pin
  assign sync_reset_n = scan_mode ? reset_n : second_stage;

endmodule
