// Register port

module htd_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         cfg_run,
  output logic [3:0]   cfg_k,
  output logic [15:0]  cfg_rx_thr,
  output logic [127:0] cfg_tgt_thr,
  output logic         mat_req,
  output logic [9:0]   mat_index,
  input  logic         mat_ack,
  input  logic [31:0]  mat_data,
  input  logic         st_running,
  input  logic         st_busy,
  input  logic [7:0]   st_valid,
  input  logic [31:0]  st_results,
  input  logic [5:0]   st_level,
  input  logic [15:0]  st_drops,
  output logic         tgt_req,
  output logic         tgt_we,
  output logic [7:0]   tgt_addr,
  output logic [31:0]  tgt_wdata,
  input  logic         tgt_ack,
  input  logic [31:0]  tgt_rdata,
  output logic [2:0]   cfg_dither,
  input  logic         st_fault
);

  localparam logic [9:0] ADDR_CTRL         = 10'h000;
  localparam logic [9:0] ADDR_K            = 10'h001;
  localparam logic [9:0] ADDR_RX_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_DROPS        = 10'h004;
  localparam logic [9:0] ADDR_RESULTS      = 10'h005;
  localparam logic [9:0] ADDR_MATRIX_INDEX = 10'h006;
  localparam logic [9:0] ADDR_MATRIX_DATA  = 10'h007;
  localparam logic [9:0] ADDR_DITHER       = 10'h010;

  logic        host_req;
  logic        host_we;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  logic        request;
  logic        ack_seen;
  logic        port_idle;
  logic        acked;
  logic        answered;
  logic        port_start;
  logic        port_finish;
  logic        core_reset_n;
  logic        answer_rst_n;

  logic        request_seen;
  logic        acknowledge;
  logic        abandoned;
  logic        capture;
  logic        decoding;
  logic        confirm;
  logic        proceed;
  logic        core_idle;
  logic        command_clk;
  logic        command_we;
  logic [9:0]  command_addr;
  logic [31:0] command_wdata;
  logic        is_target;
  logic        is_matrix_read;
  logic        is_threshold;
  logic        is_control;
  logic        register_access;
  logic        in_flight;
  logic        done;
  logic [31:0] read_value;
  logic [31:0] core_rdata;
  logic [3:0]  k_clamped;

  logic        write_ctrl;
  logic        write_rx;
  logic        write_index;
  logic [7:0]  write_threshold;
  logic        ctrl_clk;
  logic        rx_clk;
  logic        index_clk;
  logic [7:0]  threshold_clk;

  // Register the host pins
  // The fields are held while the request is up, so the core side can
  // take them at any edge of its own clock.
  assign port_idle   = ~request & ~ack_seen & ~acked & ~answered;
  assign port_start  = port_idle & host_req;
  assign port_finish = request & ack_seen & ~acked;

  always_ff @(posedge reg_clk) begin
    if (~request & ~port_start) begin
      host_we    <= reg_we;
      host_addr  <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // Bring the core reset to the port clock
  htd_reset_sync u_core_reset_sync (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  assign answer_rst_n = reg_rst_n & core_reset_n;

  // Track the transfer on the port reset
  // A new request waits for the acknowledge level to fall, and is blanked in
  // the two cycles after an acknowledge, because the pin register still holds
  // the old reg_req then. The core reset does not clear this record, so a
  // transfer whose reg_ack it cut is started again only with a fresh reg_req.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_req <= 1'b0;
      acked    <= 1'b0;
      answered <= 1'b0;
    end else begin
      host_req <= reg_req;
      acked    <= port_finish;
      answered <= acked;
    end
  end

  // Drop the request and the answer at once in a core reset
  // A request that the reset cuts is raised again with the held fields once
  // the core is out of reset, and reg_ack and reg_rdata stay low until then.
  always_ff @(posedge reg_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      request   <= port_start | (request & ~port_finish);
      reg_ack   <= port_finish;
      reg_rdata <= (port_finish & ~host_we) ? core_rdata : 32'd0;
    end
  end

  htd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  htd_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (core_reset_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // Take the command into the core domain
  assign core_idle = ~capture & ~decoding & ~confirm & ~tgt_req & ~mat_req & ~acknowledge;

  htd_clock_gate u_command_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we    <= host_we;
    command_addr  <= host_addr;
    command_wdata <= host_wdata;
  end

  // Decode the command
  assign is_target      = (command_addr[9:8] == 2'b01);
  assign is_matrix_read = (command_addr == ADDR_MATRIX_DATA) & ~command_we;
  assign is_threshold   = (command_addr[9:3] == 7'd1);
  assign is_control     = (command_addr == ADDR_CTRL) | (command_addr == ADDR_K) | (command_addr == ADDR_DITHER);

  always_comb begin
    read_value = 32'd0;
    case (command_addr)
      ADDR_CTRL:         read_value[0]     = cfg_run;
      ADDR_K:            read_value[3:0]   = cfg_k;
      ADDR_RX_THRESHOLD: read_value[15:0]  = cfg_rx_thr;
      ADDR_STATUS:       read_value[23:0]  = {st_valid, 2'd0, st_level, 5'd0, st_fault, st_busy, st_running};
      ADDR_DROPS:        read_value[15:0]  = st_drops;
      ADDR_RESULTS:      read_value        = st_results;
      ADDR_MATRIX_INDEX: read_value[9:0]   = mat_index;
      ADDR_DITHER:       read_value[2:0]   = cfg_dither;
      default:           read_value[15:0]  = is_threshold ? cfg_tgt_thr[16*command_addr[2:0] +: 16] : 16'd0;
    endcase
  end

  // Make the access once the request is known to have been up at capture
  // The synchronizer shows the request level of the capture edge two edges
  // later. A request that has fallen by then, or at any point before its
  // access ends, was abandoned by a reset of the register port. It gets no
  // access if still possible, and no acknowledge.
  assign proceed         = confirm & request_seen & ~abandoned;
  assign register_access = proceed & ~is_target & ~is_matrix_read;
  assign in_flight       = capture | decoding | confirm | tgt_req | mat_req;
  assign done            = register_access | (tgt_req & tgt_ack) | (mat_req & mat_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture         <= 1'b0;
      decoding        <= 1'b0;
      confirm         <= 1'b0;
      tgt_req         <= 1'b0;
      mat_req         <= 1'b0;
      abandoned       <= 1'b0;
      acknowledge     <= 1'b0;
      write_ctrl      <= 1'b0;
      write_rx        <= 1'b0;
      write_index     <= 1'b0;
      write_threshold <= 8'd0;
    end else begin
      capture         <= core_idle & request_seen;
      decoding        <= capture;
      confirm         <= decoding;
      tgt_req         <= (proceed & is_target) | (tgt_req & ~tgt_ack);
      mat_req         <= (proceed & is_matrix_read) | (mat_req & ~mat_ack);
      abandoned       <= in_flight & (abandoned | ~request_seen);
      acknowledge     <= (done & request_seen & ~abandoned) | (acknowledge & request_seen);
      write_ctrl      <= register_access & command_we & is_control;
      write_rx        <= register_access & command_we & (command_addr == ADDR_RX_THRESHOLD);
      write_index     <= register_access & command_we & (command_addr == ADDR_MATRIX_INDEX);
      write_threshold <= (register_access & command_we & is_threshold) ? 8'd1 << command_addr[2:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      core_rdata <= read_value;
    end else if (tgt_req & tgt_ack) begin
      core_rdata <= tgt_rdata;
    end else if (mat_req & mat_ack) begin
      core_rdata <= mat_data;
    end
  end

  assign tgt_we    = command_we;
  assign tgt_addr  = command_addr[7:0];
  assign tgt_wdata = command_wdata;

  // Write the configuration on gated clocks
  always_comb begin
    if (command_wdata[3:0] < 4'd6) begin
      k_clamped = 4'd6;
    end else if (command_wdata[3:0] > 4'd12) begin
      k_clamped = 4'd12;
    end else begin
      k_clamped = command_wdata[3:0];
    end
  end

  htd_clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      (write_ctrl),
    .test_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run    <= 1'b0;
      cfg_k      <= 4'd6;
      cfg_dither <= 3'd0;
    end else if (command_addr[4]) begin
      cfg_dither <= command_wdata[2:0];
    end else if (command_addr[0]) begin
      cfg_k <= k_clamped;
    end else begin
      cfg_run <= command_wdata[0];
    end
  end

  htd_clock_gate u_rx_gate (
    .clk     (clk),
    .en      (write_rx),
    .test_en (scan_en),
    .gclk    (rx_clk)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rx_thr <= 16'hffff;
    end else begin
      cfg_rx_thr <= command_wdata[15:0];
    end
  end

  htd_clock_gate u_index_gate (
    .clk     (clk),
    .en      (write_index),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      mat_index <= 10'd0;
    end else begin
      mat_index <= command_wdata[9:0];
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_threshold
    htd_clock_gate u_gate (
      .clk     (clk),
      .en      (write_threshold[q]),
      .test_en (scan_en),
      .gclk    (threshold_clk[q])
    );

    logic [15:0] threshold;

    always_ff @(posedge threshold_clk[q] or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= 16'hffff;
      end else begin
        threshold <= command_wdata[15:0];
      end
    end

    assign cfg_tgt_thr[16*q +: 16] = threshold;
  end

endmodule
