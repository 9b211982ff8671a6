// 256 x 32 SRAM wrapper

module htd_sram_256x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // Capture read data at the pins
  // The macro drives dout after the falling edge, so these flops take it
  // at the next rising edge with no logic in between.
  always_ff @(posedge clk) begin
    p0_rdata <= dout0;
    p1_rdata <= dout1;
  end

endmodule
