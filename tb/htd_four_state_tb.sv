// Four-state reset testbench
`timescale 1ns / 1ps

module htd_four_state_tb;

  localparam real CLK_HALF = 6.6665;
  localparam real REG_CLK_HALF = 25.0;
  localparam int ACK_TIMEOUT = 200;
  localparam int RESULT_TIMEOUT = 4000;
  localparam int READY_TIMEOUT = 100;
  localparam int WATCHDOG_NS = 400_000;
  localparam int PIXELS = 3;
  localparam int RESULTS_EXPECTED = PIXELS - 1;
  localparam int MAX_REPORTS = 10;

  // Register map
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] K = 10'h001;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] DROPS = 10'h004;
  localparam logic [9:0] RESULTS = 10'h005;
  localparam logic [9:0] TARGET = 10'h100;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic [31:0] pix_tdata = 32'h0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tready;
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = 10'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  htd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tready (pix_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Quiet the SRAM models
`ifdef NETLIST
  defparam dut.\u_fifo.u_ram.u_sram .VERBOSE = 0;
  defparam dut.\u_detect.u_target_ram.u_sram .VERBOSE = 0;
  defparam dut.\u_lane0.u_bank.u_sram .VERBOSE = 0;
  defparam dut.\u_lane1.u_bank.u_sram .VERBOSE = 0;
  defparam dut.\u_lane2.u_bank.u_sram .VERBOSE = 0;
  defparam dut.\u_lane3.u_bank.u_sram .VERBOSE = 0;
`else
  defparam dut.u_fifo.u_ram.u_sram.VERBOSE = 0;
  defparam dut.u_detect.u_target_ram.u_sram.VERBOSE = 0;
  defparam dut.u_lane0.u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_lane1.u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_lane2.u_bank.u_sram.VERBOSE = 0;
  defparam dut.u_lane3.u_bank.u_sram.VERBOSE = 0;
`endif

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // Check state
  int errors = 0;
  int core_checks = 0;
  int port_checks = 0;
  int data_checks = 0;
  int idle_unknown = 0;
  int results_seen = 0;
  bit core_checking = 1'b0;
  bit port_checking = 1'b0;
  bit core_in_reset = 1'b0;
  bit port_in_reset = 1'b0;

  task automatic report(string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%t  ERROR %s", $time, what);
  endtask

  // Check the core outputs once per clk cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(pix_tready))
        report($sformatf("pix_tready is %b", pix_tready));
      if ($isunknown(res_tvalid))
        report($sformatf("res_tvalid is %b", res_tvalid));
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %b", scan_out));
      if (core_in_reset && (pix_tready !== 1'b0 || res_tvalid !== 1'b0))
        report($sformatf("in core reset pix_tready %b res_tvalid %b", pix_tready, res_tvalid));
      if (res_tvalid === 1'b1) begin
        data_checks++;
        if ($isunknown(res_tdata))
          report($sformatf("res_tdata is %h with res_tvalid high", res_tdata));
      end else if ($isunknown(res_tdata)) begin
        idle_unknown++;
      end
    end
  end

  // Count the results taken
  always @(posedge clk) begin
    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      results_seen++;
      $display("%t  result %0d: %h", $time, results_seen, res_tdata);
    end
  end

  // Check the register outputs once per reg_clk cycle
  always @(negedge reg_clk) begin
    if (port_checking) begin
      port_checks++;
      if ($isunknown(reg_ack))
        report($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(reg_rdata))
        report($sformatf("reg_rdata is %h", reg_rdata));
      if (port_in_reset && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
        report($sformatf("in port reset reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("FAIL four-state: still running after %0d ns, %0d errors", WATCHDOG_NS, errors);
    $fatal(1);
  end

  // Make one register transfer
  task automatic reg_access(input bit we, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = address;
    reg_wdata = we ? data : 32'd0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      report($sformatf("no reg_ack for address %h in %0d cycles", address, ACK_TIMEOUT));
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_write(logic [9:0] address, logic [31:0] data, bit quiet = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (!quiet)
      $display("%t  write %h = %h", $time, address, data);
  endtask

  task automatic reg_read(logic [9:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    $display("%t  read %h = %h", $time, address, value);
    if ((value & mask) !== (expected & mask))
      report($sformatf("read %h gave %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // Send one pixel of 16 beats
  task automatic send_pixel(int pixel);
    int beat;
    int waited;
    beat = 0;
    waited = 0;
    while (beat < 16 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      pix_tvalid = 1'b1;
      pix_tdata = {16'(2000 + 53 * pixel + 2 * beat + 1), 16'(2000 + 53 * pixel + 2 * beat)};
      pix_tlast = (beat == 15);
      @(posedge clk);
      if (pix_tready === 1'b1)
        beat++;
      else
        waited++;
    end
    if (beat < 16)
      report($sformatf("pixel %0d stalled at beat %0d without pix_tready", pixel, beat));
    @(negedge clk);
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tdata = 32'h0;
  endtask

  initial begin
    int waited;

    $timeformat(-9, 1, " ns", 12);

    // Run a few cycles with every flop unknown
    $display("%t  clocks running, resets not yet asserted", $time);
    repeat (3) @(posedge clk);

    // Assert both resets
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("%t  rst_n and reg_rst_n asserted", $time);
    #1;
    core_in_reset = 1'b1;
    port_in_reset = 1'b1;
    core_checking = 1'b1;
    port_checking = 1'b1;

    // Hold each reset for six cycles of its clock
    fork
      begin
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("%t  rst_n released", $time);
        repeat (3) @(posedge clk);
        core_in_reset = 1'b0;
      end
      begin
        repeat (6) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("%t  reg_rst_n released", $time);
        repeat (3) @(posedge reg_clk);
        port_in_reset = 1'b0;
      end
    join

    // Read and write registers
    reg_read(K, 32'd6, 32'h0000000f);
    reg_write(K, 32'd8);
    reg_read(K, 32'd8, 32'h0000000f);
    reg_read(DROPS, 32'd0, 32'h0000ffff);

    // Load every target word
    // The target RAM is not reset, and the detector reads every target in
    // each pass, so words left unwritten would be unknown by design.
    for (int word = 0; word < 256; word++)
      reg_write(TARGET + 10'(word), {16'h0, 16'(word % 32 + 1) - 16'(8 * (word / 32))}, 1'b1);
    $display("%t  wrote 8 targets of 32 words", $time);
    reg_read(TARGET + 10'd33, 32'h0000_fffa, 32'hffffffff);

    // Start the detector and send pixels
    // The first pixel after a core reset is dropped, so it produces no result.
    reg_write(CTRL, 32'd1);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      send_pixel(pixel);
      $display("%t  pixel %0d sent", $time, pixel);
    end

    // Wait for the results
    waited = 0;
    while (results_seen < RESULTS_EXPECTED && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    reg_read(RESULTS, RESULTS_EXPECTED, 32'hffffffff);
    reg_read(DROPS, 32'd0, 32'h0000ffff);
    reg_read(STATUS, 32'd1, 32'h00003f07);

    // Report
    $display("checked %0d clk cycles and %0d reg_clk cycles, res_tdata in %0d valid cycles",
             core_checks, port_checks, data_checks);
    $display("res_tdata had unknown bits in %0d cycles without res_tvalid (not checked)", idle_unknown);
    if (results_seen != RESULTS_EXPECTED)
      report($sformatf("%0d results seen, expected %0d", results_seen, RESULTS_EXPECTED));
    if (errors == 0) begin
      $display("PASS four-state: no unknown control output after reset");
      $finish(0);
    end else begin
      $display("FAIL four-state: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
