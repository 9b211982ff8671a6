// Pass control

module htd_pass (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                cfg_run,
  input  logic [3:0]          cfg_k,
  input  logic                mat_req,
  input  logic [9:0]          mat_index,
  output logic                mat_ack,
  output logic [31:0]         mat_data,
  output logic                st_running,
  output logic                st_busy,
  output logic                st_fault,

  output logic                start,
  output logic                run,
  output logic [3:0]          k,

  output logic                arm,
  output logic                window,
  output logic                launch,
  output logic                take,
  output logic                free,
  output logic                accept,
  input  logic                smp_avail,
  input  logic                smp_busy,
  input  logic [16:0]         hn_m,
  input  logic [6:0]          hn_x,
  output logic [15:0]         g_m,
  output logic [7:0]          g_x,

  output logic                lane_en,
  output logic                lane_go,
  output logic                lane_init,
  output logic signed [3:0]   lane_sh,
  output logic                mat_rd,
  output logic [7:0]          mat_addr,
  input  logic [3:0][31:0]    rd_data,
  input  logic [3:0][15:0]    up_m,
  input  logic [3:0][5:0]     up_x,
  input  logic [3:0][69:0]    eterm,
  input  logic [3:0][15:0]    r_row,
  input  logic [3:0][52:0]    w_row,
  input  logic [3:0][15:0]    t_row,
  input  logic [3:0][31:0]    mag,
  input  logic [3:0]          nonpositive,
  input  logic                write_en,
  input  logic                write_first,
  input  logic [3:0][31:0]    write_data,

  output logic                pass_start,
  output logic                pass_update,
  output logic [3:0]          pass_sh,
  output logic [23:0]         pass_s_m,
  output logic [9:0]          pass_s_x,
  output logic [3:0]          score_k,
  output logic [23:0]         w_m,
  output logic [9:0]          w_x,
  output logic                fault,
  output logic [23:0]         rx_m,
  output logic [9:0]          rx_x,
  output logic [23:0]         nu_m,
  output logic [9:0]          nu_x,
  output logic                tload_start,
  output logic [2:0]          tload_q,
  output logic                reseed_valid,
  output logic [2:0]          reseed_q,
  output logic [73:0]         reseed_sum,
  input  logic                res_busy
);

  // Turnaround between update passes, by pos of the ending pass
  //
  //   pos  unit    step
  //   261  lanes   last write, product times r'(31) into carry-save v
  //   262  lanes   resolve v(i), bit length
  //   263  lanes   norm16, u'(i) out
  //   264  lanes   r'(i) m_u(i) in the v accumulator
  //   265  lanes   resolve, shift by x_u(i)
  //   266  pass    sum of four lanes into e
  //   267  pass    to_F(e), compare with tau
  //   268  pass    max, add, normalize
  //   269  pass    seed table, operands
  //   270  pass    y0 2^41 - den y0^2 carry-save   (next pass pos 0)
  //   271  pass    resolve, s                      (next pass pos 1)
  //   272  pass    s m_u(0) carry-save             (next pass pos 2)
  //   273  pass    norm16, g(0) into every lane    (next pass pos 3)
  //   274  lanes   g(0) u(0) carry-save, resolve   (next pass pos 4)
  //   275  lanes   mask, shift, subtract, saturate (next pass pos 5)
  //   276  lanes   first write                     (next pass pos 6)
  //
  // The banks see no write in the 14 cycles from pos 262 to 275, so back to
  // back passes start 270 cycles apart.

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN  = 2'd1;
  localparam logic [1:0] STOP = 2'd2;

  localparam logic [1:0] INIT   = 2'd0;
  localparam logic [1:0] PRIME  = 2'd1;
  localparam logic [1:0] UPDATE = 2'd2;
  localparam logic [1:0] DRAIN  = 2'd3;

  localparam logic [8:0] LAST = 9'd270;

  localparam logic [1:0] G_RECIP = 2'd0;
  localparam logic [1:0] G_TAU   = 2'd1;
  localparam logic [1:0] G_NU    = 2'd2;
  localparam logic [1:0] G_W     = 2'd3;

  typedef logic [255:0][16:0] seed_table_t;
  typedef logic [255:0][33:0] square_table_t;

  // Build the reciprocal seed y0 = floor(2^26 / (513 + 2i)) and its square
  function automatic seed_table_t seed_table();
    for (int i = 0; i < 256; i++) begin
      seed_table[i] = 17'((64'd1 << 26) / (64'd513 + 64'(2 * i)));
    end
  endfunction

  function automatic square_table_t square_table();
    logic [63:0] seed;
    for (int i = 0; i < 256; i++) begin
      seed            = (64'd1 << 26) / (64'd513 + 64'(2 * i));
      square_table[i] = 34'(seed * seed);
    end
  endfunction

  localparam seed_table_t   SEED   = seed_table();
  localparam square_table_t SQUARE = square_table();

  // Sequencer
  logic [1:0]         state;
  logic [1:0]         kind;
  logic [8:0]         pos;
  logic [8:0]         pos_next;
  logic               held;
  logic               restart;
  logic [8:0]         idle_count;
  logic               can;
  logic               stopping;
  logic               want_update;
  logic               want_prime;
  logic               want_drain;
  logic               go;
  logic [1:0]         go_kind;
  logic [2:0]         count_ud;
  logic [3:0]         k_cur;
  logic [3:0]         k_prev;
  logic               skip_cur;
  logic signed [3:0]  sh_cur;
  logic signed [3:0]  sh_next;
  logic               is_ud;

  // Scalars
  logic [23:0]        tau_m;
  logic signed [9:0]  tau_x;
  logic [23:0]        nu_m_q;
  logic signed [9:0]  nu_x_q;
  logic [23:0]        w_m_q;
  logic signed [9:0]  w_x_q;
  logic               w_add;
  logic [23:0]        w_base_m;
  logic signed [9:0]  w_base_x;
  logic               w_base_first;
  logic [4:0]         w_gap;
  logic [24:0]        w_sum;
  logic signed [9:0]  w_sum_x;
  logic [23:0]        s_m;
  logic signed [9:0]  s_x;
  logic [23:0]        ef_m;
  logic signed [9:0]  ef_x;
  logic               skip_held;
  logic [23:0]        lam_m;
  logic [23:0]        lam_start;
  logic [23:0]        linv_m;

  // Matrix reads
  logic [2:0]         mat_step;
  logic               mat_issue;

  // Sums of the lane terms
  logic               q_run;
  logic [1:0]         q_lane;
  logic               q_first;
  logic [8:0][31:0]   q_rows;
  logic [31:0]        q_sum;
  logic [31:0]        q_carry;
  logic               ep_valid;
  logic               ep_first;
  logic [31:0]        ep_product;
  logic [5:0]         ep_x;
  logic [73:0]        e_part;
  logic [73:0]        e_part_acc;
  logic [4:0][73:0]   e_rows;
  logic [73:0]        e_sum;
  logic [73:0]        e_carry;
  logic [73:0]        e_acc;
  logic               r_run;
  logic [3:0]         r_step;
  logic [3:0]         r_step_next;
  logic               r_begin;
  logic [2:0]         r_group;
  logic [1:0]         r_lane;
  logic [1:0]         r_chunk;
  logic [1:0]         r_chunk_next;
  logic [52:0]        r_w;
  logic [14:0]        r_part;
  logic [15:0]        r_t;
  logic [8:0][30:0]   r_rows;
  logic [30:0]        r_sum;
  logic [30:0]        r_carry;
  logic [30:0]        r_product;
  logic               a_valid;
  logic               a_first;
  logic               a_last;
  logic [1:0]         a_chunk;
  logic               reseed_ud;
  logic [2:0]         pass_q;

  // Matrix sum
  logic [4:0][41:0]   sum_rows;
  logic [41:0]        sum_next;
  logic [41:0]        sum_carry;
  logic [41:0]        matrix_sum;
  logic               sum_nonpositive;

  // Block scale
  logic [31:0]        mag_all;
  logic               mag_any;
  logic [4:0]         mag_top;
  logic [5:0]         mag_length;

  // e to den
  logic [72:0]        e_clamped;
  logic               e_any;
  logic [6:0]         e_top;
  logic signed [9:0]  e_exp;
  logic [23:0]        e_mant;
  logic [6:0]         tau_shift;
  logic [23:0]        e_scaled;
  logic signed [10:0] e_less;
  logic signed [10:0] e_more;
  logic signed [10:0] e_gap;

  logic               f_any;
  logic [23:0]        f_m;
  logic signed [9:0]  f_x;
  logic [23:0]        f_scaled;
  logic               f_above;
  logic               f_level;
  logic               f_tau_first;
  logic [4:0]         f_gap;
  logic               f_skip_below;
  logic               f_skip_level;
  logic               f_cap;
  logic [24:0]        den_sum;
  logic signed [9:0]  den_sum_x;
  logic [24:0]        den_raw;
  logic signed [9:0]  den_raw_x;
  logic [23:0]        den_m;
  logic signed [9:0]  den_x;

  // Shared multiplier: y0 2^41 - den y0^2, or tau and nu times lambda^(+-1)
  logic               g1_valid;
  logic [1:0]         g1_mode;
  logic [23:0]        g1_a;
  logic [33:0]        g1_y;
  logic [16:0]        g1_r;
  logic               g1_neg;
  logic signed [9:0]  g1_x;
  logic [13:0][57:0]  g2_rows;
  logic [57:0]        g2_next_sum;
  logic [57:0]        g2_next_carry;
  logic               g2_valid;
  logic [1:0]         g2_mode;
  logic [57:0]        g2_sum;
  logic [57:0]        g2_carry;
  logic signed [9:0]  g2_x;
  logic [33:0]        g3_total;
  logic [23:0]        recip_y;
  logic [23:0]        mul_m;
  logic signed [9:0]  mul_x;

  // g multiplier
  logic [16:0]        h_mult;
  logic [9:0][41:0]   h_rows;
  logic [41:0]        h_next_sum;
  logic [41:0]        h_next_carry;
  logic [41:0]        h1_sum;
  logic [41:0]        h1_carry;
  logic signed [9:0]  h_sum_x;
  logic [7:0]         h1_x24;
  logic [7:0]         h1_x25;
  logic [41:0]        h_product;
  logic               h_big;
  logic [16:0]        h_round24;
  logic [16:0]        h_round25;
  logic [16:0]        h_mant;

  // Decide the next pass
  // A decision is taken in the last cycle of a pass or while idle, so that
  // back to back passes start 270 cycles apart. A stop finishes every pixel
  // that the mean tracker has taken, the one it is filling included, before
  // the detector goes idle.
  assign can         = pos >= 9'd269;
  assign stopping    = (state == STOP) | ~cfg_run;
  assign want_update = held & smp_avail & ~res_busy;
  assign want_prime  = ~held & smp_avail;
  assign want_drain  = held & ~smp_avail & ((stopping & ~smp_busy) | (idle_count == 9'd511)) & ~res_busy;

  always_comb begin
    go      = 1'b0;
    go_kind = INIT;
    if (can) begin
      if (state == IDLE) begin
        go = cfg_run | restart;
      end else if (want_update) begin
        go      = 1'b1;
        go_kind = UPDATE;
      end else if (want_prime) begin
        go      = 1'b1;
        go_kind = PRIME;
      end else if (want_drain) begin
        go      = 1'b1;
        go_kind = DRAIN;
      end
    end
  end

  assign pos_next = go ? 9'd0 : ((pos == LAST) ? LAST : pos + 9'd1);
  assign arm      = go;
  assign is_ud    = kind[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      kind       <= INIT;
      pos        <= LAST;
      held       <= 1'b0;
      restart    <= 1'b0;
      idle_count <= 9'd0;
      count_ud   <= 3'd0;
      k_cur      <= 4'd6;
      k_prev     <= 4'd6;
      skip_cur   <= 1'b1;
      sh_cur     <= 4'sd0;
      launch     <= 1'b0;
      start      <= 1'b0;
    end else begin
      pos    <= pos_next;
      launch <= go;
      start  <= go & (state == IDLE);

      // Run, stop and finish the stop
      if (state == IDLE && go) begin
        state <= RUN;
      end else if (state == RUN && !cfg_run) begin
        state <= STOP;
      end else if (state == STOP && can && !held && !smp_avail && !smp_busy && !go) begin
        state <= IDLE;
      end

      // Keep a start written during a stop
      // RUN can be set and cleared again before the stop ends, and the start
      // must still run its initialization pass once the stop completes.
      restart <= (restart | ((state == STOP) & cfg_run)) & (state != IDLE);

      // Count the wait for a pixel
      if (go || smp_avail || !held) begin
        idle_count <= 9'd0;
      end else if (pos == LAST && idle_count != 9'd511) begin
        idle_count <= idle_count + 9'd1;
      end

      // Take the pass's settings at its launch
      if (go) begin
        kind   <= go_kind;
        k_prev <= k_cur;
        k_cur  <= cfg_k;
        held   <= (go_kind == PRIME) | (go_kind == UPDATE);
        if (go_kind == INIT) begin
          count_ud <= 3'd0;
          sh_cur   <= 4'sd0;
          skip_cur <= 1'b1;
        end else begin
          count_ud <= count_ud + {2'd0, go_kind[1]};
          sh_cur   <= sh_next;
          skip_cur <= (go_kind == PRIME) | skip_held;
        end
      end
    end
  end

  assign st_running = state != IDLE;
  assign st_busy    = (pos != LAST) | held;
  assign accept     = (state == RUN) & cfg_run;
  assign run        = accept;
  assign k          = cfg_k;

  // Drive the arrays and lanes from the pass position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= 1'b0;
      free        <= 1'b0;
      lane_en     <= 1'b0;
      lane_go     <= 1'b0;
      lane_init   <= 1'b0;
      tload_start <= 1'b0;
      tload_q     <= 3'd0;
      pass_q      <= 3'd0;
      pass_start  <= 1'b0;
    end else begin
      window      <= go | (window & (pos != 9'd263));
      free        <= pos == 9'd261;
      lane_en     <= ((pos_next >= 9'd2) & (pos_next <= 9'd268)) | mat_issue | (mat_step == 3'd1) | (mat_step == 3'd2);
      lane_go     <= pos_next == 9'd2;
      tload_start <= launch & (kind != INIT);
      tload_q     <= count_ud;
      pass_start  <= (pos == 9'd2) & (kind != INIT);
      if (go) begin
        lane_init <= go_kind == INIT;
        pass_q    <= count_ud;
      end
    end
  end

  assign take    = (kind == PRIME) | (kind == UPDATE);
  assign lane_sh = sh_cur;

  // Hold the pass values for detect from its pass_start
  always_ff @(posedge clk) begin
    if (pos == 9'd2) begin
      pass_update <= is_ud;
      pass_sh     <= sh_cur;
      pass_s_m    <= (kind == PRIME) ? 24'd0 : s_m;
      pass_s_x    <= (kind == PRIME) ? 10'd0 : s_x;
      score_k     <= k_prev;
      w_m         <= w_m_q;
      w_x         <= w_x_q;
      fault       <= st_fault;
      rx_m        <= ef_m;
      rx_x        <= ef_x;
      nu_m        <= nu_m_q;
      nu_x        <= nu_x_q;
    end
  end

  // Read a matrix entry between passes
  // The read waits until the pass's last write has reached the bank, and
  // the lane drives it on the read port that the stream has left.
  assign mat_issue = (mat_step == 3'd0) & mat_req & ~mat_ack & (pos >= 9'd262);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mat_step <= 3'd0;
      mat_rd   <= 1'b0;
      mat_ack  <= 1'b0;
    end else begin
      mat_rd  <= mat_issue;
      mat_ack <= mat_step == 3'd4;
      if (mat_issue) begin
        mat_step <= 3'd1;
      end else if (mat_step == 3'd4) begin
        mat_step <= 3'd0;
      end else if (mat_step != 3'd0) begin
        mat_step <= mat_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mat_issue) begin
      mat_addr <= {mat_index[9:7], mat_index[4:0]};
    end
    if (mat_step == 3'd4) begin
      mat_data <= rd_data[mat_index[6:5]];
    end
  end

  // Form r'(i) m_u(i) 2^x_u(i) of row groups 0 to 6, one row per cycle
  // The lanes form the last group's terms themselves, since those are on
  // the turnaround path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_run    <= 1'b0;
      q_lane   <= 2'd0;
      q_first  <= 1'b0;
      ep_valid <= 1'b0;
      ep_first <= 1'b0;
    end else begin
      if (pos[4:0] == 5'd8 && pos >= 9'd40 && pos <= 9'd232) begin
        q_run   <= 1'b1;
        q_lane  <= 2'd0;
        q_first <= pos == 9'd40;
      end else if (q_run) begin
        q_run   <= q_lane != 2'd3;
        q_lane  <= q_lane + 2'd1;
        q_first <= 1'b0;
      end
      ep_valid <= q_run;
      ep_first <= q_run & q_first;
    end
  end

  htd_booth #(
    .WA       (16),
    .WB       (16),
    .SIGNED_B (1'b1),
    .W        (32)
  ) u_q_booth (
    .a      (up_m[q_lane]),
    .b      (r_row[q_lane]),
    .negate (1'b0),
    .rows   (q_rows)
  );

  htd_csa_tree #(
    .ROWS (9),
    .W    (32)
  ) u_q_tree (
    .rows  (q_rows),
    .sum   (q_sum),
    .carry (q_carry)
  );

  always_ff @(posedge clk) begin
    if (q_run) begin
      ep_product <= q_sum + q_carry;
      ep_x       <= up_x[q_lane];
    end
  end

  assign e_part = 74'($signed(ep_product)) << ep_x;

  always_ff @(posedge clk) begin
    if (ep_valid) begin
      e_part_acc <= (ep_first ? 74'd0 : e_part_acc) + e_part;
    end
  end

  // Add the last group's four terms into e
  for (genvar l = 0; l < 4; l++) begin : g_terms
    assign e_rows[l] = 74'($signed(eterm[l]));
  end

  assign e_rows[4] = e_part_acc;

  htd_csa_tree #(
    .ROWS (5),
    .W    (74)
  ) u_e_tree (
    .rows  (e_rows),
    .sum   (e_sum),
    .carry (e_carry)
  );

  always_ff @(posedge clk) begin
    if (pos == 9'd266) begin
      e_acc <= e_sum + e_carry;
    end
  end

  // Form the reseed sum t(i) w(i) from the lanes' rows, 14 bits of w per cycle
  // Each row group's four rows take 16 steps, which end before the next
  // group's rows are ready. The last group runs on into the next pass, so
  // it carries its own target number and pass kind.
  assign r_begin     = pos[4:0] == 5'd7 && pos >= 9'd39 && pos <= 9'd263;
  assign r_step_next = r_begin ? 4'd0 : (r_run ? r_step + 4'd1 : r_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_run        <= 1'b0;
      r_step       <= 4'd0;
      r_group      <= 3'd0;
      a_valid      <= 1'b0;
      a_first      <= 1'b0;
      a_last       <= 1'b0;
      reseed_ud    <= 1'b0;
      reseed_valid <= 1'b0;
    end else begin
      r_step <= r_step_next;
      if (r_begin) begin
        r_run   <= 1'b1;
        r_group <= 3'(pos[7:5] - 3'd1);
      end else if (r_run) begin
        r_run <= r_step != 4'd15;
      end
      if (pos == 9'd263) begin
        reseed_ud <= is_ud;
      end
      a_valid      <= r_run;
      a_first      <= r_run & (r_group == 3'd0) & (r_step == 4'd0);
      a_last       <= r_run & (r_group == 3'd7) & (r_step == 4'd15);
      reseed_valid <= a_last & reseed_ud;
    end
  end

  // Select the operands of the next step a cycle ahead
  // A lane's rows are loaded before its group's first step and stay until
  // the next group's rows arrive after its last step, so the registered
  // operands equal the rows seen at the step itself.
  assign r_chunk      = ~r_step[1:0];
  assign r_chunk_next = ~r_step_next[1:0];
  assign r_lane       = r_step_next[3:2];
  assign r_w          = w_row[r_lane];

  always_ff @(posedge clk) begin
    r_t <= t_row[r_lane];
    case (r_chunk_next)
      2'd3:    r_part <= {{4{r_w[52]}}, r_w[52:42]};
      2'd2:    r_part <= {1'b0, r_w[41:28]};
      2'd1:    r_part <= {1'b0, r_w[27:14]};
      default: r_part <= {1'b0, r_w[13:0]};
    endcase
  end

  htd_booth #(
    .WA       (16),
    .WB       (15),
    .SIGNED_B (1'b1),
    .W        (31)
  ) u_r_booth (
    .a      (r_t),
    .b      (r_part),
    .negate (1'b0),
    .rows   (r_rows)
  );

  htd_csa_tree #(
    .ROWS (9),
    .W    (31)
  ) u_r_tree (
    .rows  (r_rows),
    .sum   (r_sum),
    .carry (r_carry)
  );

  always_ff @(posedge clk) begin
    if (r_run) begin
      r_product <= r_sum + r_carry;
      a_chunk   <= r_chunk;
    end
    if (a_valid) begin
      reseed_sum <= (a_first ? 74'd0 : reseed_sum) + (74'($signed(r_product)) << (7'd14 * a_chunk));
    end
    if (pos == 9'd263) begin
      reseed_q <= pass_q;
    end
  end

  // Choose the next block scale step from the largest magnitude
  assign mag_all = mag[0] | mag[1] | mag[2] | mag[3];

  htd_bitlen #(
    .W (32)
  ) u_mag_length (
    .value (mag_all),
    .any   (mag_any),
    .top   (mag_top)
  );

  assign mag_length = {1'b0, mag_top} + 6'd1;

  always_ff @(posedge clk) begin
    if (pos == 9'd263) begin
      if (!mag_any) begin
        sh_next <= 4'sd0;
      end else if (mag_length >= 6'd31) begin
        sh_next <= -4'sd1;
      end else if (mag_length <= 6'd23) begin
        sh_next <= 4'sd7;
      end else begin
        sh_next <= 4'(6'd30 - mag_length);
      end
    end
  end

  // Convert e and line it up with tau
  assign e_clamped = e_acc[73] ? 73'd0 : e_acc[72:0];

  htd_bitlen #(
    .W (128)
  ) u_e_length (
    .value ({55'd0, e_clamped}),
    .any   (e_any),
    .top   (e_top)
  );

  assign e_exp  = e_any ? (10'(e_top) - 10'sd23) : 10'sd0;
  assign e_mant = 24'({e_clamped, 23'd0} >> e_top);

  always_comb begin
    if (tau_x < -10'sd24) begin
      tau_shift = 7'd0;
    end else if (tau_x > 10'sd73) begin
      tau_shift = 7'd97;
    end else begin
      tau_shift = 7'(tau_x + 10'sd24);
    end
  end

  assign e_scaled = 24'({e_clamped, 24'd0} >> tau_shift);
  assign e_less   = 11'(e_exp) - 11'sd10;
  assign e_more   = 11'(e_exp) + 11'sd16;
  assign e_gap    = 11'(e_exp) - 11'(tau_x);

  always_ff @(posedge clk) begin
    if (pos == 9'd267) begin
      f_any        <= e_any;
      f_m          <= e_mant;
      f_x          <= e_exp;
      f_scaled     <= e_scaled;
      f_above      <= e_any & (e_less > 11'(tau_x));
      f_level      <= e_any & (e_less == 11'(tau_x));
      f_tau_first  <= ~e_any | (tau_x >= e_exp);
      f_gap        <= (e_gap > 11'sd31) ? 5'd31 : 5'(e_gap);
      f_skip_below <= e_more < 11'(tau_x);
      f_skip_level <= e_more == 11'(tau_x);
    end
  end

  // Form den = max(tau, ef/1024) + ef
  assign f_cap = f_above | (f_level & (f_m > tau_m));

  always_comb begin
    if (f_cap) begin
      den_sum   = {1'b0, f_m} + {11'd0, f_m[23:10]};
      den_sum_x = f_x;
    end else if (f_tau_first) begin
      den_sum   = {1'b0, tau_m} + {1'b0, f_scaled};
      den_sum_x = tau_x;
    end else begin
      den_sum   = {1'b0, f_m} + {1'b0, tau_m >> f_gap};
      den_sum_x = f_x;
    end
  end

  always_ff @(posedge clk) begin
    if (pos == 9'd268) begin
      den_raw   <= den_sum;
      den_raw_x <= den_sum_x;
      ef_m      <= f_m;
      ef_x      <= f_x;
      skip_held <= ~f_any | f_skip_below | (f_skip_level & (f_m < tau_m));
    end
  end

  // Normalize den as the shared multiplier loads it
  // The sum is kept raw, so that its carry out does not also select the
  // mantissa in the cycle of the add.
  assign den_m = den_raw[24] ? den_raw[24:1] : den_raw[23:0];
  assign den_x = den_raw_x + {9'd0, den_raw[24]};

  // Look up lambda and 1/lambda
  function automatic logic [23:0] lambda_of(input logic [3:0] exponent);
    case (exponent)
      4'd7:    lambda_of = 24'd16646144;
      4'd8:    lambda_of = 24'd16711680;
      4'd9:    lambda_of = 24'd16744448;
      4'd10:   lambda_of = 24'd16760832;
      4'd11:   lambda_of = 24'd16769024;
      4'd12:   lambda_of = 24'd16773120;
      default: lambda_of = 24'd16515072;
    endcase
  endfunction

  assign lam_m     = lambda_of(k_cur);
  assign lam_start = lambda_of(cfg_k);

  always_comb begin
    case (k_cur)
      4'd7:    linv_m = 24'd8454660;
      4'd8:    linv_m = 24'd8421504;
      4'd9:    linv_m = 24'd8405024;
      4'd10:   linv_m = 24'd8396808;
      4'd11:   linv_m = 24'd8392706;
      4'd12:   linv_m = 24'd8390656;
      default: linv_m = 24'd8521760;
    endcase
  end

  // Load the shared multiplier
  // The reciprocal of den uses it at the end of a pass, and the forgetting
  // of tau and nu early in the next, so the two never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
    end else begin
      g1_valid <= (pos == 9'd269) | (((pos == 9'd8) | (pos == 9'd9)) & (kind != INIT)) | ((pos == 9'd10) & is_ud);
      g2_valid <= g1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pos == 9'd269) begin
      g1_mode <= G_RECIP;
      g1_a    <= den_m;
      g1_y    <= SQUARE[den_m[22:15]];
      g1_r    <= SEED[den_m[22:15]];
      g1_neg  <= 1'b1;
      g1_x    <= den_x;
    end else if (pos == 9'd8) begin
      g1_mode <= G_TAU;
      g1_a    <= tau_m;
      g1_y    <= {10'd0, lam_m};
      g1_r    <= 17'd0;
      g1_neg  <= 1'b0;
      g1_x    <= tau_x - 10'sd24;
    end else if (pos == 9'd9) begin
      g1_mode <= G_NU;
      g1_a    <= nu_m_q;
      g1_y    <= {10'd0, linv_m};
      g1_r    <= 17'd0;
      g1_neg  <= 1'b0;
      g1_x    <= nu_x_q - 10'sd23;
    end else if (pos == 9'd10) begin
      g1_mode <= G_W;
      g1_a    <= w_m_q;
      g1_y    <= {10'd0, lam_m};
      g1_r    <= 17'd0;
      g1_neg  <= 1'b0;
      g1_x    <= w_x_q - 10'sd24;
    end
  end

  htd_booth #(
    .WA       (35),
    .WB       (24),
    .SIGNED_B (1'b0),
    .W        (58)
  ) u_g_booth (
    .a      ({1'b0, g1_y}),
    .b      (g1_a),
    .negate (g1_neg),
    .rows   (g2_rows)
  );

  htd_csa_tree #(
    .ROWS (15),
    .W    (58)
  ) u_g_tree (
    .rows  ({{g1_r, 41'd0}, g2_rows}),
    .sum   (g2_next_sum),
    .carry (g2_next_carry)
  );

  always_ff @(posedge clk) begin
    if (g1_valid) begin
      g2_mode  <= g1_mode;
      g2_sum   <= g2_next_sum;
      g2_carry <= g2_next_carry;
      g2_x     <= g1_x;
    end
  end

  // Resolve the product
  assign g3_total = 34'((g2_sum + g2_carry) >> 23);
  assign recip_y  = g3_total[33:10];
  assign mul_m    = g3_total[24] ? g3_total[24:1] : g3_total[23:0];
  assign mul_x    = g2_x + (g3_total[24] ? 10'sd24 : 10'sd23);

  always_ff @(posedge clk) begin
    if (g2_valid && g2_mode == G_RECIP) begin
      s_m <= recip_y[23] ? recip_y[23:0] : {recip_y[22:0], 1'b0};
      s_x <= (recip_y[23] ? -10'sd47 : -10'sd48) - g2_x;
    end
  end

  // Keep tau and nu, with the forgetting and the block scale of the pass
  // A start takes mu = 2^45, so that Q = 2^29 I stands for the prior 2^-16 I.
  always_ff @(posedge clk) begin
    if (go && go_kind == INIT) begin
      tau_m <= lam_start;
      tau_x <= 10'sd21;
    end else if (g2_valid && g2_mode == G_TAU) begin
      tau_m <= skip_cur ? tau_m : mul_m;
      tau_x <= (skip_cur ? tau_x : mul_x) + 10'(sh_cur);
    end
    if (go && go_kind == INIT) begin
      nu_m_q <= 24'h80_0000;
      nu_x_q <= -10'sd68;
    end else if (g2_valid && g2_mode == G_NU) begin
      nu_m_q <= skip_cur ? nu_m_q : mul_m;
      nu_x_q <= (skip_cur ? nu_x_q : mul_x) - 10'(sh_cur);
    end
  end

  // Keep the weight W of the estimate
  // An update or drain pass forgets W like tau unless it skips, then adds
  // one. The sum with one takes a cycle of its own after the product.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_add <= 1'b0;
    end else begin
      w_add <= g2_valid & (g2_mode == G_W);
    end
  end

  always_ff @(posedge clk) begin
    if (g2_valid && g2_mode == G_W) begin
      w_base_m <= (skip_cur || w_m_q == 24'd0) ? w_m_q : mul_m;
      w_base_x <= (skip_cur || w_m_q == 24'd0) ? w_x_q : mul_x;
    end
  end

  assign w_base_first = w_base_x >= -10'sd23;

  always_comb begin
    if (w_base_first) begin
      w_gap   = (w_base_x + 10'sd23 > 10'sd24) ? 5'd24 : 5'(w_base_x + 10'sd23);
      w_sum   = {1'b0, w_base_m} + ({1'b0, 24'h80_0000} >> w_gap);
      w_sum_x = w_base_x;
    end else begin
      w_gap   = (-10'sd23 - w_base_x > 10'sd24) ? 5'd24 : 5'(-10'sd23 - w_base_x);
      w_sum   = {1'b0, 24'h80_0000} + ({1'b0, w_base_m} >> w_gap);
      w_sum_x = -10'sd23;
    end
  end

  always_ff @(posedge clk) begin
    if (go && go_kind == INIT) begin
      w_m_q <= 24'd0;
      w_x_q <= 10'sd0;
    end else if (w_add && w_base_m == 24'd0) begin
      w_m_q <= 24'h80_0000;
      w_x_q <= -10'sd23;
    end else if (w_add) begin
      w_m_q <= w_sum[24] ? w_sum[24:1] : w_sum[23:0];
      w_x_q <= w_sum_x + {9'd0, w_sum[24]};
    end
  end

  // Sum the entries that the lanes write, four per cycle
  // The lanes write in the same cycles, so lane 0's write enable stands for
  // all four. Its 42 bits hold the exact sum of 1,024 entries of 32 bits.
  for (genvar l = 0; l < 4; l++) begin : g_entries
    assign sum_rows[l] = 42'($signed(write_data[l]));
  end

  assign sum_rows[4] = write_first ? 42'd0 : matrix_sum;

  htd_csa_tree #(
    .ROWS (5),
    .W    (42)
  ) u_sum_tree (
    .rows  (sum_rows),
    .sum   (sum_next),
    .carry (sum_carry)
  );

  always_ff @(posedge clk) begin
    if (write_en) begin
      matrix_sum <= sum_next + sum_carry;
    end
  end

  // Set the fault flag on a diagonal entry or a matrix sum of zero or less, or a negative e
  // Both sums are quadratic forms of Q, so either can show a lost direction
  // long before a diagonal entry does.
  assign sum_nonpositive = matrix_sum[41] | (matrix_sum == 42'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_fault <= 1'b0;
    end else if (go && go_kind == INIT) begin
      st_fault <= 1'b0;
    end else if (pos == 9'd263 && kind != INIT) begin
      st_fault <= st_fault | (|nonpositive) | sum_nonpositive;
    end else if (pos == 9'd267 && take) begin
      st_fault <= st_fault | e_acc[73];
    end
  end

  // Form g(j) = norm16(s m_u(j)) for every column of the pass
  // The operand from the arrays is normalized, so the product has one of
  // two lengths and norm16 needs only a two-way choice.
  assign h_mult = (kind == PRIME) ? 17'd0 : hn_m;

  htd_booth #(
    .WA       (25),
    .WB       (17),
    .SIGNED_B (1'b1),
    .W        (42)
  ) u_h_booth (
    .a      ({1'b0, s_m}),
    .b      (h_mult),
    .negate (1'b0),
    .rows   (h_rows)
  );

  htd_csa_tree #(
    .ROWS (10),
    .W    (42)
  ) u_h_tree (
    .rows  (h_rows),
    .sum   (h_next_sum),
    .carry (h_next_carry)
  );

  // Clamp the exponent to the range that can change a clamped sum
  // Both candidates are clamped ahead of the product, which only picks one.
  function automatic logic [7:0] g_exponent(input logic signed [9:0] exponent);
    if (exponent < -10'sd96) begin
      return -8'sd96;
    end else if (exponent > 10'sd5) begin
      return 8'sd5;
    end else begin
      return 8'(exponent);
    end
  endfunction

  assign h_sum_x = s_x + 10'($signed(hn_x));

  always_ff @(posedge clk) begin
    h1_sum   <= h_next_sum;
    h1_carry <= h_next_carry;
    h1_x24   <= g_exponent(h_sum_x + 10'sd24);
    h1_x25   <= g_exponent(h_sum_x + 10'sd25);
  end

  assign h_product = h1_sum + h1_carry;
  assign h_big     = h_product[41] ? (~h_product[39] | (h_product[38:0] == 39'd0)) : h_product[39];
  assign h_round24 = h_product[40:24] + {16'd0, h_product[23]};
  assign h_round25 = h_product[41:25] + {16'd0, h_product[24]};
  assign h_mant    = h_big ? h_round25 : h_round24;

  assign g_m = ($signed(h_mant) > 17'sd32767) ? 16'h7fff : h_mant[15:0];
  assign g_x = h_big ? h1_x25 : h1_x24;

endmodule
