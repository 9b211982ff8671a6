// Assisi-HTD top

module htd #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  output logic        pix_tready,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The bank map, pass length and turnaround are built for four lanes
  if (LANES != 4) begin : g_lanes
    $error("htd supports LANES = 4 only");
  end

  // Resets
  logic                core_rst_n;
  logic                port_rst_n;

  // FIFO and mean tracker
  logic                pix_avail;
  logic                rd_en;
  logic [3:0]          rd_word;
  logic [31:0]         rd_data;
  logic                pix_pop;
  logic [5:0]          st_level;
  logic [15:0]         st_drops;
  logic                start;
  logic [3:0]          k;
  logic                smp_ready;
  logic                smp_we;
  logic [3:0]          smp_word;
  logic [31:0]         smp_data;
  logic                smp_last;

  // Register port
  logic                cfg_run;
  logic [3:0]          cfg_k;
  logic [15:0]         cfg_rx_thr;
  logic [127:0]        cfg_tgt_thr;
  logic                mat_req;
  logic [9:0]          mat_index;
  logic                mat_ack;
  logic [31:0]         mat_data;
  logic                st_running;
  logic                st_busy;
  logic [7:0]          st_valid;
  logic [31:0]         st_results;
  logic                tgt_req;
  logic                tgt_we;
  logic [7:0]          tgt_addr;
  logic [31:0]         tgt_wdata;
  logic                tgt_ack;
  logic [31:0]         tgt_rdata;

  // Arrays and pass control
  logic                arrays_en;
  logic                arrays_clk;
  logic                arm;
  logic                window;
  logic                launch;
  logic                take;
  logic                free;
  logic                accept;
  logic                smp_avail;
  logic                smp_busy;
  logic                smp_filling;
  logic                mean_active;
  logic [16:0]         hn_m;
  logic [6:0]          hn_x;
  logic [15:0]         g_m;
  logic [7:0]          g_x;
  logic [15:0]         bc_u_m;
  logic [5:0]          bc_u_x;
  logic [15:0]         bc_r;
  logic [15:0]         bc_t;
  logic [3:0][15:0]    own_u_m;
  logic [3:0][5:0]     own_u_x;

  // Lanes
  logic                lane_en;
  logic [3:0]          lane_clk;
  logic                lane_go;
  logic                lane_init;
  logic signed [3:0]   lane_sh;
  logic                mat_rd;
  logic [7:0]          mat_addr;
  logic [3:0][31:0]    lane_rd_data;
  logic [3:0]          up_we;
  logic [3:0][2:0]     up_row;
  logic [3:0][15:0]    up_m;
  logic [3:0][5:0]     up_x;
  logic [3:0][69:0]    eterm;
  logic [3:0][15:0]    r_row;
  logic [3:0][52:0]    w_row;
  logic [3:0][15:0]    t_row;
  logic [3:0][31:0]    mag;
  logic [3:0]          nonpositive;
  logic [3:0]          write_en;
  logic [3:0]          write_first;
  logic [3:0][31:0]    write_data;

  // Detect
  logic                pass_start;
  logic                pass_update;
  logic [3:0]          pass_sh;
  logic [23:0]         pass_s_m;
  logic [9:0]          pass_s_x;
  logic [3:0]          score_k;
  logic [23:0]         w_m;
  logic [9:0]          w_x;
  logic                fault;
  logic                st_fault;
  logic                run;
  logic [2:0]          cfg_dither;
  logic [23:0]         rx_m;
  logic [9:0]          rx_x;
  logic [23:0]         nu_m;
  logic [9:0]          nu_x;
  logic                tload_start;
  logic [2:0]          tload_q;
  logic                reseed_valid;
  logic [2:0]          reseed_q;
  logic [73:0]         reseed_sum;
  logic                res_busy;
  logic [15:0]         u_m;
  logic [5:0]          u_x;
  logic                tbuf_we;
  logic [4:0]          tbuf_addr;
  logic [15:0]         tbuf_data;

  // Synchronize the reset releases
  htd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  htd_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  htd_fifo u_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tready (pix_tready),
    .pix_avail  (pix_avail),
    .rd_en      (rd_en),
    .rd_word    (rd_word),
    .rd_data    (rd_data),
    .pix_pop    (pix_pop),
    .level      (st_level),
    .drops      (st_drops)
  );

  htd_mean u_mean (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .k         (k),
    .pix_avail (pix_avail),
    .rd_en     (rd_en),
    .rd_word   (rd_word),
    .rd_data   (rd_data),
    .pix_pop   (pix_pop),
    .smp_ready (smp_ready),
    .smp_we    (smp_we),
    .smp_word  (smp_word),
    .smp_data  (smp_data),
    .smp_last  (smp_last),
    .active    (mean_active),
    .run        (run),
    .cfg_dither (cfg_dither)
  );

  htd_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (port_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cfg_run     (cfg_run),
    .cfg_k       (cfg_k),
    .cfg_rx_thr  (cfg_rx_thr),
    .cfg_tgt_thr (cfg_tgt_thr),
    .mat_req     (mat_req),
    .mat_index   (mat_index),
    .mat_ack     (mat_ack),
    .mat_data    (mat_data),
    .st_running  (st_running),
    .st_busy     (st_busy),
    .st_valid    (st_valid),
    .st_results  (st_results),
    .st_level    (st_level),
    .st_drops    (st_drops),
    .tgt_req     (tgt_req),
    .tgt_we      (tgt_we),
    .tgt_addr    (tgt_addr),
    .tgt_wdata   (tgt_wdata),
    .tgt_ack     (tgt_ack),
    .tgt_rdata   (tgt_rdata),
    .cfg_dither  (cfg_dither),
    .st_fault    (st_fault)
  );

  // Gate the arrays and each lane between passes
  htd_clock_gate u_arrays_gate (
    .clk     (clk),
    .en      (arrays_en),
    .test_en (scan_en),
    .gclk    (arrays_clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane_gate
    htd_clock_gate u_gate (
      .clk       (clk),
      .en        (lane_en),
      .test_en   (scan_en),
      .gclk      (lane_clk[l])
    );
  end

  // Count a pixel from its launch in the mean tracker until its samples are ready
  assign smp_busy = smp_filling | mean_active;

  htd_arrays u_arrays (
    .clk       (clk),
    .gclk      (arrays_clk),
    .rst_n     (core_rst_n),
    .gate_en   (arrays_en),
    .arm       (arm),
    .window    (window),
    .launch    (launch),
    .take      (take),
    .free      (free),
    .accept    (accept),
    .smp_avail (smp_avail),
    .smp_busy  (smp_filling),
    .hn_m      (hn_m),
    .hn_x      (hn_x),
    .smp_we    (smp_we),
    .smp_word  (smp_word),
    .smp_data  (smp_data),
    .smp_last  (smp_last),
    .smp_ready (smp_ready),
    .up_we     (up_we),
    .up_row    (up_row),
    .up_m      (up_m),
    .up_x      (up_x),
    .bc_u_m    (bc_u_m),
    .bc_u_x    (bc_u_x),
    .bc_r      (bc_r),
    .bc_t      (bc_t),
    .own_u_m   (own_u_m),
    .own_u_x   (own_u_x),
    .u_m       (u_m),
    .u_x       (u_x),
    .tbuf_we   (tbuf_we),
    .tbuf_addr (tbuf_addr),
    .tbuf_data (tbuf_data)
  );

  htd_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk         (lane_clk[0]),
    .rst_n       (core_rst_n),
    .go          (lane_go),
    .init        (lane_init),
    .sh          (lane_sh),
    .mat_rd      (mat_rd),
    .mat_addr    (mat_addr),
    .rd_data     (lane_rd_data[0]),
    .h_m         (g_m),
    .h_x         (g_x),
    .bc_u_m      (bc_u_m),
    .bc_u_x      (bc_u_x),
    .bc_r        (bc_r),
    .bc_t        (bc_t),
    .own_u_m     (own_u_m[0]),
    .own_u_x     (own_u_x[0]),
    .up_we       (up_we[0]),
    .up_row      (up_row[0]),
    .up_m        (up_m[0]),
    .up_x        (up_x[0]),
    .eterm       (eterm[0]),
    .r_row       (r_row[0]),
    .w_row       (w_row[0]),
    .t_row       (t_row[0]),
    .mag         (mag[0]),
    .nonpositive (nonpositive[0]),
    .write_en    (write_en[0]),
    .write_first (write_first[0]),
    .write_data  (write_data[0])
  );

  htd_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk         (lane_clk[1]),
    .rst_n       (core_rst_n),
    .go          (lane_go),
    .init        (lane_init),
    .sh          (lane_sh),
    .mat_rd      (mat_rd),
    .mat_addr    (mat_addr),
    .rd_data     (lane_rd_data[1]),
    .h_m         (g_m),
    .h_x         (g_x),
    .bc_u_m      (bc_u_m),
    .bc_u_x      (bc_u_x),
    .bc_r        (bc_r),
    .bc_t        (bc_t),
    .own_u_m     (own_u_m[1]),
    .own_u_x     (own_u_x[1]),
    .up_we       (up_we[1]),
    .up_row      (up_row[1]),
    .up_m        (up_m[1]),
    .up_x        (up_x[1]),
    .eterm       (eterm[1]),
    .r_row       (r_row[1]),
    .w_row       (w_row[1]),
    .t_row       (t_row[1]),
    .mag         (mag[1]),
    .nonpositive (nonpositive[1]),
    .write_en    (write_en[1]),
    .write_first (write_first[1]),
    .write_data  (write_data[1])
  );

  htd_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk         (lane_clk[2]),
    .rst_n       (core_rst_n),
    .go          (lane_go),
    .init        (lane_init),
    .sh          (lane_sh),
    .mat_rd      (mat_rd),
    .mat_addr    (mat_addr),
    .rd_data     (lane_rd_data[2]),
    .h_m         (g_m),
    .h_x         (g_x),
    .bc_u_m      (bc_u_m),
    .bc_u_x      (bc_u_x),
    .bc_r        (bc_r),
    .bc_t        (bc_t),
    .own_u_m     (own_u_m[2]),
    .own_u_x     (own_u_x[2]),
    .up_we       (up_we[2]),
    .up_row      (up_row[2]),
    .up_m        (up_m[2]),
    .up_x        (up_x[2]),
    .eterm       (eterm[2]),
    .r_row       (r_row[2]),
    .w_row       (w_row[2]),
    .t_row       (t_row[2]),
    .mag         (mag[2]),
    .nonpositive (nonpositive[2]),
    .write_en    (write_en[2]),
    .write_first (write_first[2]),
    .write_data  (write_data[2])
  );

  htd_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk         (lane_clk[3]),
    .rst_n       (core_rst_n),
    .go          (lane_go),
    .init        (lane_init),
    .sh          (lane_sh),
    .mat_rd      (mat_rd),
    .mat_addr    (mat_addr),
    .rd_data     (lane_rd_data[3]),
    .h_m         (g_m),
    .h_x         (g_x),
    .bc_u_m      (bc_u_m),
    .bc_u_x      (bc_u_x),
    .bc_r        (bc_r),
    .bc_t        (bc_t),
    .own_u_m     (own_u_m[3]),
    .own_u_x     (own_u_x[3]),
    .up_we       (up_we[3]),
    .up_row      (up_row[3]),
    .up_m        (up_m[3]),
    .up_x        (up_x[3]),
    .eterm       (eterm[3]),
    .r_row       (r_row[3]),
    .w_row       (w_row[3]),
    .t_row       (t_row[3]),
    .mag         (mag[3]),
    .nonpositive (nonpositive[3]),
    .write_en    (write_en[3]),
    .write_first (write_first[3]),
    .write_data  (write_data[3])
  );

  htd_pass u_pass (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_run      (cfg_run),
    .cfg_k        (cfg_k),
    .mat_req      (mat_req),
    .mat_index    (mat_index),
    .mat_ack      (mat_ack),
    .mat_data     (mat_data),
    .st_running   (st_running),
    .st_busy      (st_busy),
    .st_fault     (st_fault),
    .start        (start),
    .run          (run),
    .k            (k),
    .arm          (arm),
    .window       (window),
    .launch       (launch),
    .take         (take),
    .free         (free),
    .accept       (accept),
    .smp_avail    (smp_avail),
    .smp_busy     (smp_busy),
    .hn_m         (hn_m),
    .hn_x         (hn_x),
    .g_m          (g_m),
    .g_x          (g_x),
    .lane_en      (lane_en),
    .lane_go      (lane_go),
    .lane_init    (lane_init),
    .lane_sh      (lane_sh),
    .mat_rd       (mat_rd),
    .mat_addr     (mat_addr),
    .rd_data      (lane_rd_data),
    .up_m         (up_m),
    .up_x         (up_x),
    .eterm        (eterm),
    .r_row        (r_row),
    .w_row        (w_row),
    .t_row        (t_row),
    .mag          (mag),
    .nonpositive  (nonpositive),
    .write_en     (write_en[0]),
    .write_first  (write_first[0]),
    .write_data   (write_data),
    .pass_start   (pass_start),
    .pass_update  (pass_update),
    .pass_sh      (pass_sh),
    .pass_s_m     (pass_s_m),
    .pass_s_x     (pass_s_x),
    .score_k      (score_k),
    .w_m          (w_m),
    .w_x          (w_x),
    .fault        (fault),
    .rx_m         (rx_m),
    .rx_x         (rx_x),
    .nu_m         (nu_m),
    .nu_x         (nu_x),
    .tload_start  (tload_start),
    .tload_q      (tload_q),
    .reseed_valid (reseed_valid),
    .reseed_q     (reseed_q),
    .reseed_sum   (reseed_sum),
    .res_busy     (res_busy)
  );

  htd_detect u_detect (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .cfg_rx_thr   (cfg_rx_thr),
    .cfg_tgt_thr  (cfg_tgt_thr),
    .st_valid     (st_valid),
    .st_results   (st_results),
    .tgt_req      (tgt_req),
    .tgt_we       (tgt_we),
    .tgt_addr     (tgt_addr),
    .tgt_wdata    (tgt_wdata),
    .tgt_ack      (tgt_ack),
    .tgt_rdata    (tgt_rdata),
    .start        (start),
    .pass_start   (pass_start),
    .pass_update  (pass_update),
    .pass_sh      (pass_sh),
    .pass_s_m     (pass_s_m),
    .pass_s_x     (pass_s_x),
    .score_k      (score_k),
    .w_m          (w_m),
    .w_x          (w_x),
    .fault        (fault),
    .rx_m         (rx_m),
    .rx_x         (rx_x),
    .nu_m         (nu_m),
    .nu_x         (nu_x),
    .tload_start  (tload_start),
    .tload_q      (tload_q),
    .reseed_valid (reseed_valid),
    .reseed_q     (reseed_q),
    .reseed_sum   (reseed_sum),
    .res_busy     (res_busy),
    .u_m          (u_m),
    .u_x          (u_x),
    .tbuf_we      (tbuf_we),
    .tbuf_addr    (tbuf_addr),
    .tbuf_data    (tbuf_data)
  );

endmodule
