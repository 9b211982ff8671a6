// Leading one detector

module htd_bitlen #(
  parameter int W = 64,
  parameter int B = $clog2(W)
) (
  input  logic [W-1:0] value,
  output logic         any,
  output logic [B-1:0] top
);

  if (W == 2) begin : g_leaf
    assign any = value[1] | value[0];
    assign top = value[1];
  end else begin : g_split
    logic         any_high;
    logic         any_low;
    logic [B-2:0] top_high;
    logic [B-2:0] top_low;

    htd_bitlen #(
      .W (W / 2)
    ) u_high (
      .value (value[W-1:W/2]),
      .any   (any_high),
      .top   (top_high)
    );

    htd_bitlen #(
      .W (W / 2)
    ) u_low (
      .value (value[W/2-1:0]),
      .any   (any_low),
      .top   (top_low)
    );

    assign any = any_high | any_low;
    assign top = any_high ? {1'b1, top_high} : {1'b0, top_low};
  end

endmodule
