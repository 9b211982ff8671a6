// Carry-save reduction tree

module htd_csa_tree #(
  parameter int ROWS = 3,
  parameter int W    = 8
) (
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [W-1:0]           sum,
  output logic [W-1:0]           carry
);

  if (ROWS == 1) begin : g_one
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT   = 2 * GROUPS + ROWS % 3;

    logic [NEXT-1:0][W-1:0] reduced;

    // Compress each group of three rows into two
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;
      logic [W-2:0] majority;

      assign x                = rows[3*g];
      assign y                = rows[3*g+1];
      assign z                = rows[3*g+2];
      assign majority         = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);
      assign reduced[2*g]     = x ^ y ^ z;
      assign reduced[2*g+1]   = {majority, 1'b0};
    end

    // Carry the leftover rows, late arrivals included, to the next level
    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    htd_csa_tree #(
      .ROWS (NEXT),
      .W    (W)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
