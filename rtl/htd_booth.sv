// Radix-4 Booth partial products

module htd_booth #(
  parameter int WA       = 16,
  parameter int WB       = 16,
  parameter bit SIGNED_B = 1'b1,
  parameter int W        = 32,
  parameter int DIGITS   = SIGNED_B ? (WB + 1) / 2 : (WB + 2) / 2
) (
  input  logic [WA-1:0]          a,
  input  logic [WB-1:0]          b,
  input  logic                   negate,
  output logic [DIGITS:0][W-1:0] rows
);

  localparam int WE = 2 * DIGITS;

  // Compute the constant that stands for every row's sign extension
  // Each row carries its sign bit inverted, which is its value plus 2^WA,
  // so the sum of -2^(WA + 2d) over the rows makes up the difference.
  function automatic logic [W-1:0] extension();
    logic [W-1:0] total;
    total = '0;
    for (int d = 0; d < DIGITS; d++) begin
      total = total - (W'(1) << (WA + 2 * d));
    end
    return total;
  endfunction

  localparam logic [W-1:0] EXTENSION = extension();

  // The negation bits sit below bit WA, so they share a row with the constant
  if (WE > WA + 1) begin : g_overlap
    $error("htd_booth needs WA of at least 2 * DIGITS - 1");
  end

  logic [WE:0]   multiplier;
  logic [W-1:0]  negation;

  // Extend the multiplier and append the implicit zero below bit 0
  if (SIGNED_B) begin : g_signed
    assign multiplier = {{(WE - WB){b[WB-1]}}, b, 1'b0};
  end else begin : g_unsigned
    assign multiplier = {{(WE - WB){1'b0}}, b, 1'b0};
  end

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        minus;
    logic [WA:0] magnitude;
    logic [WA:0] product;
    logic [W-1:0] placed;

    // Decode the digit
    assign triplet = multiplier[2*d +: 3];
    assign one     = triplet[1] ^ triplet[0];
    assign two     = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign minus   = triplet[2] ^ negate;

    // Select and complement the multiple
    // A negative multiple is the complement here, and the +1 goes into
    // the negation row at the digit's weight.
    always_comb begin
      if (one) begin
        magnitude = {a[WA-1], a};
      end else if (two) begin
        magnitude = {a, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign product = minus ? ~magnitude : magnitude;
    assign placed  = W'({~product[WA], product[WA-1:0]});
    assign rows[d] = placed << (2 * d);
    assign negation[2*d]   = minus;
    assign negation[2*d+1] = 1'b0;
  end

  for (genvar z = WE; z < W; z++) begin : g_clear
    assign negation[z] = 1'b0;
  end

  assign rows[DIGITS] = negation | EXTENSION;

endmodule
