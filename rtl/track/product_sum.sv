// ============================================================================
// product_sum.sv
// Booth partial products of a signed sum of products
// ============================================================================

module product_sum #(
  parameter int COUNT             = 2,
  parameter int MULTIPLICAND_BITS = 10,
  parameter int MULTIPLIER_BITS   = 8,
  parameter int WIDTH             = 19
) (
  input  logic [COUNT-1:0][MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [COUNT-1:0][MULTIPLIER_BITS-1:0]   multiplier,
  input  logic [COUNT-1:0]                        subtract,
  input  logic [WIDTH-1:0]                        addend,
  output logic [WIDTH-1:0]                        sum,
  output logic [WIDTH-1:0]                        carry
);

  localparam int DIGITS = MULTIPLIER_BITS / 2;
  localparam int ROWS   = COUNT * (DIGITS + 1) + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // Radix-4 Booth rows, one product after the other
  for (genvar p = 0; p < COUNT; p++) begin : g_product
    logic [MULTIPLIER_BITS:0] padded;
    logic [WIDTH-1:0]         single;
    logic [WIDTH-1:0]         double;
    logic [DIGITS-1:0]        negative;

    assign padded = {multiplier[p], 1'b0};
    assign single = WIDTH'($signed(multiplicand[p]));
    assign double = {single[WIDTH-2:0], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0]       triple;
      logic             one;
      logic             two;
      logic [WIDTH-1:0] magnitude;
      logic [WIDTH-1:0] row;

      assign triple      = padded[2*j+2:2*j];
      assign one         = triple[1] ^ triple[0];
      assign two         = (triple == 3'b011) || (triple == 3'b100);
      assign negative[j] = triple[2] ^ subtract[p];
      assign magnitude   = one ? single : (two ? double : '0);
      assign row         = negative[j] ? ~magnitude : magnitude;

      // The +1 of a negated row rides in the free low bits of the next row
      if (j == 0) begin : g_first
        assign rows[p*(DIGITS+1)] = row;
      end else begin : g_later
        assign rows[p*(DIGITS+1)+j] = (row << (2 * j)) | (WIDTH'(negative[j-1]) << (2 * j - 2));
      end
    end

    assign rows[p*(DIGITS+1)+DIGITS] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign rows[ROWS-1] = addend;

  carry_save_reducer #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
