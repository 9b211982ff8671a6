// Nu exponent hold proof

module htd_nu_hold_proof (
  input logic                clk,
  input logic                rst_n,
  input logic                cfg_run,
  input logic [3:0]          cfg_k,
  input logic                mat_req,
  input logic [9:0]          mat_index,
  input logic                smp_avail,
  input logic                smp_busy,
  input logic [16:0]         hn_m,
  input logic [6:0]          hn_x,
  input logic [3:0][31:0]    lane_rd_data,
  input logic [3:0][15:0]    up_m,
  input logic [3:0][5:0]     up_x,
  input logic [3:0][69:0]    eterm,
  input logic [3:0][15:0]    r_row,
  input logic [3:0][52:0]    w_row,
  input logic [3:0][15:0]    t_row,
  input logic [3:0][31:0]    mag,
  input logic [3:0]          nonpositive,
  input logic                write_en,
  input logic                write_first,
  input logic [3:0][31:0]    write_data,
  input logic                res_tready,
  input logic [15:0]         cfg_rx_thr,
  input logic [127:0]        cfg_tgt_thr,
  input logic                tgt_req,
  input logic                tgt_we,
  input logic [7:0]          tgt_addr,
  input logic [31:0]         tgt_wdata,
  input logic [15:0]         u_m,
  input logic [5:0]          u_x
);

  logic         start;
  logic         pass_start;
  logic         pass_update;
  logic [3:0]   pass_sh;
  logic [23:0]  pass_s_m;
  logic [9:0]   pass_s_x;
  logic [3:0]   score_k;
  logic [23:0]  w_m;
  logic [9:0]   w_x;
  logic         fault;
  logic [23:0]  rx_m;
  logic [9:0]   rx_x;
  logic [23:0]  nu_m;
  logic [9:0]   nu_x;
  logic         tload_start;
  logic [2:0]   tload_q;
  logic         reseed_valid;
  logic [2:0]   reseed_q;
  logic [73:0]  reseed_sum;
  logic         res_busy;

  // Start from a core reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

`ifdef NU_SOURCE
  // Check that nu and w change only at the edge that ends position 2
  // The mantissas are read in the same steps as the exponents, so with this
  // the reload properties cover nu_held_m and w_held_m too.
  logic        started = 1'b0;
  logic        reload_before;
  logic [9:0]  nu_before;
  logic [9:0]  w_before;
  logic [23:0] nu_m_before;
  logic [23:0] w_m_before;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    reload_before <= u_pass.pos == 9'd2;
    nu_before     <= nu_x;
    w_before      <= w_x;
    nu_m_before   <= nu_m;
    w_m_before    <= w_m;
  end

  always_comb begin
    if (started && !reload_before) begin
      assert (nu_x == nu_before && w_x == w_before);
      assert (nu_m == nu_m_before && w_m == w_m_before);
    end
  end

`endif
  // Pass control and detect, joined as in the top
  htd_pass u_pass (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_run      (cfg_run),
    .cfg_k        (cfg_k),
    .mat_req      (mat_req),
    .mat_index    (mat_index),
    .mat_ack      (),
    .mat_data     (),
    .st_running   (),
    .st_busy      (),
    .st_fault     (),
    .start        (start),
    .run          (),
    .k            (),
    .arm          (),
    .window       (),
    .launch       (),
    .take         (),
    .free         (),
    .accept       (),
    .smp_avail    (smp_avail),
    .smp_busy     (smp_busy),
    .hn_m         (hn_m),
    .hn_x         (hn_x),
    .g_m          (),
    .g_x          (),
    .lane_en      (),
    .lane_go      (),
    .lane_init    (),
    .lane_sh      (),
    .mat_rd       (),
    .mat_addr     (),
    .rd_data      (lane_rd_data),
    .up_m         (up_m),
    .up_x         (up_x),
    .eterm        (eterm),
    .r_row        (r_row),
    .w_row        (w_row),
    .t_row        (t_row),
    .mag          (mag),
    .nonpositive  (nonpositive),
    .write_en     (write_en),
    .write_first  (write_first),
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
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .res_tdata    (),
    .res_tvalid   (),
    .res_tready   (res_tready),
    .cfg_rx_thr   (cfg_rx_thr),
    .cfg_tgt_thr  (cfg_tgt_thr),
    .st_valid     (),
    .st_results   (),
    .tgt_req      (tgt_req),
    .tgt_we       (tgt_we),
    .tgt_addr     (tgt_addr),
    .tgt_wdata    (tgt_wdata),
    .tgt_ack      (),
    .tgt_rdata    (),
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
    .tbuf_we      (),
    .tbuf_addr    (),
    .tbuf_data    ()
  );

endmodule

module htd_nu_hold_assert (
  input logic clk,
  input logic begin_update,
  input logic reload,
  input logic read
);

  // Mark a reload of nu since the last update began
  // The mutant's register copies nu_x one edge late and the held register
  // keeps the value it took as the update began, so the two can differ at a
  // read only if nu was reloaded in between.
  logic stale;

  always_ff @(posedge clk) begin
    if (reload) begin
      stale <= 1'b1;
    end else if (begin_update) begin
      stale <= 1'b0;
    end
  end

  // Check every read of the held exponent
`ifndef NU_SOURCE
`ifndef W_RELOAD
  always_comb begin
    if (read) begin
      assert (!stale);
    end
  end
`endif
`endif

endmodule

module htd_w_hold_assert (
  input logic clk,
  input logic begin_update,
  input logic reload,
  input logic read
);

  // Mark a new w in the mutant's register since the last update began
  // Count a reload one edge late, when the mutant's register takes the new
  // w_x. The last read of w can fall in the first cycle of the new w_x, while
  // that register still holds the old one.
  logic reloaded;
  logic stale;

  always_ff @(posedge clk) begin
    reloaded <= reload;
    if (reloaded) begin
      stale <= 1'b1;
    end else if (begin_update) begin
      stale <= 1'b0;
    end
  end

  // Check every read of the held exponent
`ifdef W_RELOAD
  always_comb begin
    if (read) begin
      assert (!stale);
    end
  end
`endif

endmodule

bind htd_det_engine htd_nu_hold_assert u_nu_hold_assert (
  .clk          (clk),
  .begin_update (begin_update),
  .reload       (htd_nu_hold_proof.u_pass.pos == 9'd2),
  .read         (state == C2_DONE && c_positive)
);

bind htd_det_engine htd_w_hold_assert u_w_hold_assert (
  .clk          (clk),
  .begin_update (begin_update),
  .reload       (htd_nu_hold_proof.u_pass.pos == 9'd2),
  .read         (state == RX_NU_DONE || state == T1_DONE)
);

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
endmodule

// Pass the clock through the gate cell
// Only the denominators are on gated clocks, and the proof cuts the selected
// denominator, the one path by which they reach the engine, so the time at
// which they load does not matter.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
