// ============================================================================
// layout_revision.sv
// Layout revision held by metal-programmable tie cells
// ============================================================================

module layout_revision #(
  parameter logic [15:0] VALUE = 16'h0001
) (
  output logic [15:0] revision
);

  // Each bit has a tie cell of either value beside it, both kept through
  // synthesis, so that a change of the metal layers alone can move the bit
  for (genvar b = 0; b < 16; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
