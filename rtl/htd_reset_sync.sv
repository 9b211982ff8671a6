// Reset synchronizer

module htd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic released;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Bypass under test so that the scan clock controls every flop
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
