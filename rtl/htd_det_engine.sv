// Detect scalar engine

module htd_det_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         pass_start,
  input  logic         pass_update,
  input  logic [3:0]   pass_sh,
  input  logic [23:0]  pass_s_m,
  input  logic [9:0]   pass_s_x,
  input  logic [3:0]   score_k,
  input  logic [23:0]  w_m,
  input  logic [9:0]   w_x,
  input  logic         fault,
  input  logic [23:0]  rx_m,
  input  logic [9:0]   rx_x,
  input  logic [23:0]  nu_m,
  input  logic [9:0]   nu_x,
  input  logic [15:0]  cfg_rx_thr,
  input  logic [127:0] cfg_tgt_thr,
  input  logic [7:0]   target_valid,
  input  logic         cf_full,
  input  logic [23:0]  cf_m,
  input  logic [9:0]   cf_x,
  input  logic         cf_negative,
  output logic         cf_take,
  input  logic         rs_full,
  input  logic [2:0]   rs_q,
  input  logic [23:0]  rs_m,
  input  logic [9:0]   rs_x,
  output logic         rs_take,
  output logic         clear_valid,
  output logic         result_full,
  output logic [63:0]  result_beat,
  input  logic         result_take,
  output logic         result_owed,
  output logic [31:0]  results
);

  typedef enum logic [4:0] {
    IDLE,
    PRIME,
    MULTIPLY,
    RX_NU_DONE,
    RX_DONE,
    TARGET,
    SEED,
    RECIP_H,
    RECIP_DONE,
    WAIT_CF,
    C2_DONE,
    T1_DONE,
    TW_DONE,
    T2_DONE,
    P_DONE,
    SUBTRACT,
    NORMALIZE,
    FINISH,
    HIT_TEST
  } state_t;

  state_t       state;
  state_t       mul_return;
  state_t       load_return;

  logic         pending_pass;
  logic         pending_update;
  logic         pending_start;
  logic         owe_reseed;
  logic         job_update;
  logic         begin_update;
  logic         begin_prime;
  logic         apply_reseed;
  logic [2:0]   target;
  logic [2:0]   target_next;

  logic [23:0]  s_m;
  logic [9:0]   s_x;
  logic [9:0]   sh;
  logic [23:0]  nu_held_m;
  logic [9:0]   nu_held_x;
  logic [23:0]  w_held_m;
  logic [9:0]   w_held_x;
  logic         settled;
  logic         settled_now;
  logic         fault_held;
  logic         c_positive;
  logic [15:0]  sequence_number;

  logic [23:0]  mul_a;
  logic [47:0]  mul_b;
  logic [56:0]  accumulator;
  logic [8:0][56:0] partial_rows;
  logic [56:0]  partial_sum;
  logic [56:0]  partial_carry;
  logic [9:0]   mul_x;
  logic         mul_zero;
  logic [1:0]   mul_left;
  logic         mul_load;
  logic [23:0]  load_a;
  logic [47:0]  load_b;
  logic [9:0]   load_x;
  logic         load_zero;
  logic [1:0]   load_left;
  logic [23:0]  product_m;
  logic [9:0]   product_x;
  logic         product_zero;

  logic [16:0]  seed_table [256];
  logic [16:0]  seed;
  logic [40:0]  recip_h;
  logic [23:0]  recip_y;
  logic [23:0]  recip_m;
  logic [9:0]   recip_x;
  logic         den_zero;

  logic [23:0]  c2_m;
  logic [9:0]   c2_x;
  logic [23:0]  work_m;
  logic [9:0]   work_x;

  logic [33:0]  denominator [8];
  logic [33:0]  den_selected;
  logic [23:0]  den_m;
  logic [9:0]   den_x;
  logic [33:0]  den_new;
  logic [7:0]   den_write;
  logic         den_load;
  logic [33:0]  den_value;

  logic         p_zero;
  logic         p_not_less;
  logic [10:0]  exponent_gap;
  logic [23:0]  p_aligned;
  logic [23:0]  difference_m;
  logic [9:0]   difference_x;
  logic         difference_zero;
  logic [4:0]   lead;
  logic [23:0]  normalized_m;

  logic         score_go;
  logic         score_rx;
  logic         score_zero;
  logic         score_a_go;
  logic         score_a_rx;
  logic         score_a_zero;
  logic [2:0]   score_a_target;
  logic [10:0]  score_exponent;
  logic [15:0]  score_shifted;
  logic [15:0]  score_value;
  logic         score_b_go;
  logic         score_b_rx;
  logic [2:0]   score_b_target;
  logic [15:0]  score_b_value;
  logic [15:0]  score_store [8];
  logic [15:0]  stored_score;
  logic [7:0]   target_above;
  logic         target_candidate;

  logic [15:0]  rx_score;
  logic         rx_hit;
  logic [7:0]   hits;
  logic [2:0]   best_target;
  logic [15:0]  best_score;
  logic         found;
  logic [4:0]   release_wait;
  logic         job_done;

  // Seed table of the reciprocal, floor(2^26 / (513 + 2i))
  for (genvar i = 0; i < 256; i++) begin : g_seed
    assign seed_table[i] = 17'((27'd1 << 26) / (27'd513 + 27'(2 * i)));
  end

  // Denominators, each on its own gated clock
  for (genvar t = 0; t < 8; t++) begin : g_den
    logic        gated_clk;
    logic [33:0] value;

    htd_clock_gate u_gate (
      .clk     (clk),
      .en      (den_write[t]),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    // Clear at reset, because the engine branches on the denominator of
    // every target, valid or not, and an unwritten one would steer it.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 34'd0;
      end else begin
        value <= den_new;
      end
    end

    assign denominator[t] = value;
  end

  // Register the denominator of the next target
  // The copy is taken from the target's next value and bypasses a write
  // landing in the same edge, so it always equals denominator[target]. It
  // keeps the eight-way selection out of the seed and subtraction paths.
  always_ff @(posedge clk) begin
    den_selected <= den_write[target_next] ? den_new : denominator[target_next];
  end

  assign den_m    = den_selected[33:10];
  assign den_x    = den_selected[9:0];
  assign den_zero = !den_m[23];

  // Queue pass and start events behind the job in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_pass   <= 1'b0;
      pending_update <= 1'b0;
      pending_start  <= 1'b0;
    end else begin
      if (pass_start) begin
        pending_pass   <= 1'b1;
        pending_update <= pass_update;
      end else if (begin_update || begin_prime) begin
        pending_pass <= 1'b0;
      end
      if (start) begin
        pending_start <= 1'b1;
      end else if (clear_valid) begin
        pending_start <= 1'b0;
      end
    end
  end

  // Choose the next job. A reseed owed by the last update job goes first,
  // because the next job reads the denominator that it replaces.
  assign apply_reseed = state == IDLE && owe_reseed && rs_full;
  assign clear_valid  = state == IDLE && !owe_reseed && pending_start;
  assign begin_prime  = state == IDLE && !owe_reseed && !pending_start && pending_pass && !pending_update;
  assign begin_update = state == IDLE && !owe_reseed && !pending_start && pending_pass && pending_update && !result_full;
  assign rs_take      = apply_reseed;
  assign result_owed  = job_update || (pending_pass && pending_update) || result_full;

  // Operands of the shared multiplier
  always_comb begin
    mul_load    = 1'b0;
    load_a      = 24'd0;
    load_b      = 48'd0;
    load_x      = 10'd0;
    load_zero   = 1'b0;
    load_left   = 2'd1;
    load_return = IDLE;
    cf_take     = 1'b0;
    case (state)
      IDLE: begin
        mul_load    = begin_update;
        load_a      = rx_m;
        load_b      = {nu_m, 24'd0};
        load_x      = rx_x + nu_x;
        load_zero   = !rx_m[23] || !nu_m[23];
        load_return = RX_NU_DONE;
      end
      RX_NU_DONE: begin
        mul_load    = 1'b1;
        load_a      = product_m;
        load_b      = {w_held_m, 24'd0};
        load_x      = product_x + w_held_x;
        load_zero   = product_zero || !w_held_m[23];
        load_return = RX_DONE;
      end
      SEED: begin
        mul_load    = 1'b1;
        load_a      = den_m;
        load_b      = {7'd0, seed_table[den_m[22:15]], 24'd0};
        load_return = RECIP_H;
      end
      RECIP_H: begin
        mul_load    = 1'b1;
        load_a      = {7'd0, seed};
        load_b      = {7'd0, recip_h};
        load_left   = 2'd3;
        load_return = RECIP_DONE;
      end
      WAIT_CF: begin
        cf_take     = cf_full;
        mul_load    = cf_full && !den_zero;
        load_a      = cf_m;
        load_b      = {cf_m, 24'd0};
        load_x      = cf_x + cf_x;
        load_zero   = !cf_m[23];
        load_return = C2_DONE;
      end
      C2_DONE: begin
        mul_load = 1'b1;
        if (c_positive) begin
          load_a      = product_m;
          load_b      = {nu_held_m, 24'd0};
          load_x      = product_x + nu_held_x;
          load_zero   = product_zero || !nu_held_m[23];
          load_return = T1_DONE;
        end else begin
          load_a      = s_m;
          load_b      = {product_m, 24'd0};
          load_x      = s_x + product_x;
          load_zero   = !s_m[23] || product_zero;
          load_return = P_DONE;
        end
      end
      T1_DONE: begin
        mul_load    = 1'b1;
        load_a      = product_m;
        load_b      = {w_held_m, 24'd0};
        load_x      = product_x + w_held_x;
        load_zero   = product_zero || !w_held_m[23];
        load_return = TW_DONE;
      end
      TW_DONE: begin
        mul_load    = 1'b1;
        load_a      = product_m;
        load_b      = {recip_m, 24'd0};
        load_x      = product_x + recip_x;
        load_zero   = product_zero;
        load_return = T2_DONE;
      end
      T2_DONE: begin
        mul_load    = 1'b1;
        load_a      = s_m;
        load_b      = {c2_m, 24'd0};
        load_x      = s_x + c2_x;
        load_zero   = !s_m[23] || !c2_m[23];
        load_return = P_DONE;
      end
      default: begin
      end
    endcase
  end

  // Multiply 24 bits by 12 bits a cycle, top chunk of b first
  // The shifted accumulator joins the partial products as one more row. The
  // mantissa gets a zero sign bit, since the recoder takes a as signed.
  htd_booth #(
    .WA       (25),
    .WB       (12),
    .SIGNED_B (1'b0),
    .W        (57)
  ) u_booth (
    .a      ({1'b0, mul_a}),
    .b      (mul_b[47:36]),
    .negate (1'b0),
    .rows   (partial_rows[7:0])
  );

  assign partial_rows[8] = {accumulator[44:0], 12'd0};

  htd_csa_tree #(
    .ROWS (9),
    .W    (57)
  ) u_tree (
    .rows  (partial_rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  always_ff @(posedge clk) begin
    if (mul_load) begin
      mul_a       <= load_a;
      mul_b       <= load_b;
      mul_x       <= load_x;
      mul_zero    <= load_zero;
      accumulator <= 57'd0;
    end else if (state == MULTIPLY) begin
      mul_b       <= {mul_b[35:0], 12'd0};
      accumulator <= partial_sum + partial_carry;
    end
  end

  // Truncate the product to 24 bits
  assign product_zero = mul_zero;
  assign product_m    = mul_zero ? 24'd0 : (accumulator[47] ? accumulator[47:24] : accumulator[46:23]);
  assign product_x    = mul_zero ? 10'd0 : mul_x + (accumulator[47] ? 10'd24 : 10'd23);

  // Refine the seed by one Newton step
  assign recip_h = 41'((42'd1 << 41) - {1'b0, accumulator[40:0]});
  assign recip_y = accumulator[56:33];

  // Step the target
  always_comb begin
    target_next = target;
    if (begin_update || begin_prime) begin
      target_next = 3'd0;
    end else if (!mul_load && (state == PRIME || state == NORMALIZE || state == HIT_TEST || (state == WAIT_CF && cf_full))) begin
      target_next = target + 3'd1;
    end
  end

  // Sequence the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      mul_return <= IDLE;
      mul_left   <= 2'd0;
      target     <= 3'd0;
      owe_reseed <= 1'b0;
      job_update <= 1'b0;
    end else begin
      target <= target_next;
      if (mul_load) begin
        state      <= MULTIPLY;
        mul_return <= load_return;
        mul_left   <= load_left;
      end else begin
        case (state)
          IDLE: begin
            if (apply_reseed) begin
              owe_reseed <= 1'b0;
            end else if (begin_prime) begin
              state <= PRIME;
            end
          end
          PRIME: begin
            if (target == 3'd7) begin
              state <= IDLE;
            end
          end
          MULTIPLY: begin
            mul_left <= mul_left - 2'd1;
            if (mul_left == 2'd0) begin
              state <= mul_return;
            end
          end
          RX_DONE: begin
            state <= TARGET;
          end
          TARGET: begin
            if (den_zero) begin
              state <= WAIT_CF;
            end else begin
              state <= SEED;
            end
          end
          RECIP_DONE: begin
            state <= WAIT_CF;
          end
          WAIT_CF: begin
            if (cf_full) begin
              state <= TARGET;
              if (target == 3'd7) begin
                state <= FINISH;
              end
            end
          end
          P_DONE: begin
            state <= SUBTRACT;
          end
          SUBTRACT: begin
            state <= NORMALIZE;
          end
          NORMALIZE: begin
            state <= TARGET;
            if (target == 3'd7) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            if (job_done) begin
              state <= HIT_TEST;
            end
          end
          HIT_TEST: begin
            if (target == 3'd7) begin
              state      <= IDLE;
              job_update <= 1'b0;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
      if (begin_update) begin
        owe_reseed <= 1'b1;
        job_update <= 1'b1;
      end
    end
  end

  // Hits wait until the weight W reaches 2^(k-1)
  assign settled_now = w_m[23] && $signed({w_x[9], w_x}) + 11'sd24 >= $signed({7'd0, score_k});

  // Latch the pass parameters, which change at the next pass start
  always_ff @(posedge clk) begin
    if (begin_update) begin
      s_m        <= pass_s_m;
      s_x        <= pass_s_x;
      nu_held_m  <= nu_m;
      nu_held_x  <= nu_x;
      w_held_m   <= w_m;
      w_held_x   <= w_x;
      settled    <= settled_now;
      fault_held <= fault;
    end
    if (begin_update || begin_prime) begin
      sh <= {{6{pass_sh[3]}}, pass_sh};
    end
  end

  // Reciprocal of the denominator
  always_ff @(posedge clk) begin
    if (state == SEED) begin
      seed <= seed_table[den_m[22:15]];
    end
    if (state == RECIP_DONE) begin
      recip_m <= recip_y[23] ? recip_y : {recip_y[22:0], 1'b0};
      recip_x <= (recip_y[23] ? -10'd47 : -10'd48) - den_x;
    end
  end

  // Keep c2 for the recursion and the product for scores and sub0
  always_ff @(posedge clk) begin
    if (state == WAIT_CF) begin
      c_positive <= !cf_negative && cf_m[23];
    end
    if (state == C2_DONE) begin
      c2_m <= product_m;
      c2_x <= product_x;
    end
    if (state == RX_DONE || state == T2_DONE || state == P_DONE) begin
      work_m <= product_m;
      work_x <= product_x;
    end
  end

  // Subtract the aligned s c2 from the denominator, or clamp at zero
  assign p_zero       = !work_m[23];
  assign p_not_less   = !p_zero && ($signed(work_x) > $signed(den_x) || (work_x == den_x && work_m >= den_m));
  assign exponent_gap = {den_x[9], den_x} - {work_x[9], work_x};
  assign p_aligned    = (exponent_gap[10] || exponent_gap >= 11'd24) ? 24'd0 : work_m >> exponent_gap[4:0];

  always_ff @(posedge clk) begin
    if (state == SUBTRACT) begin
      difference_m    <= den_m - p_aligned;
      difference_x    <= den_x;
      difference_zero <= p_not_less;
    end
  end

  always_comb begin
    lead = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (difference_m[b]) begin
        lead = 5'(23 - b);
      end
    end
  end

  assign normalized_m = difference_m << lead;

  // Write one denominator a cycle through the staging register
  assign den_load = state == PRIME || state == NORMALIZE || apply_reseed;

  always_comb begin
    if (apply_reseed) begin
      den_value = {rs_m, rs_x};
    end else if (state == PRIME) begin
      den_value = den_zero ? 34'd0 : {den_m, den_x + sh};
    end else begin
      den_value = difference_zero ? 34'd0 : {normalized_m, difference_x - 10'(lead) + sh};
    end
  end

  always_ff @(posedge clk) begin
    if (den_load) begin
      den_new <= den_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      den_write <= 8'd0;
    end else begin
      den_write <= den_load ? 8'd1 << (apply_reseed ? rs_q : target) : 8'd0;
    end
  end

  // Score pipeline, shared by the RX score and the target scores
  assign score_go   = state == RX_DONE || state == T2_DONE || (state == WAIT_CF && cf_full && den_zero) || (state == C2_DONE && !c_positive);
  assign score_rx   = state == RX_DONE;
  assign score_zero = state == WAIT_CF || state == C2_DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_a_go <= 1'b0;
      score_b_go <= 1'b0;
    end else begin
      score_a_go <= score_go;
      score_b_go <= score_a_go;
    end
  end

  always_ff @(posedge clk) begin
    score_a_rx     <= score_rx;
    score_a_zero   <= score_zero;
    score_a_target <= target;
  end

  assign score_exponent = {work_x[9], work_x} + 11'd4;
  assign score_shifted  = 16'(work_m >> (5'd0 - score_exponent[4:0]));

  always_comb begin
    if (score_a_zero || !work_m[23] || $signed(score_exponent) <= -11'sd24) begin
      score_value = 16'd0;
    end else if ($signed(score_exponent) >= -11'sd7) begin
      score_value = 16'hffff;
    end else begin
      score_value = score_shifted;
    end
  end

  always_ff @(posedge clk) begin
    score_b_rx     <= score_a_rx;
    score_b_target <= score_a_target;
    score_b_value  <= score_value;
  end

  // Hit tests and the best target
  // The tests run when the result is finished, one target a cycle, so that a
  // target write acknowledged before the result leaves marks it invalid there.
  always_ff @(posedge clk) begin
    if (score_b_go && score_b_rx) begin
      rx_score <= score_b_value;
    end else if (score_b_go) begin
      score_store[score_b_target] <= score_b_value;
    end
  end

  assign stored_score     = score_store[target];
  assign target_candidate = target_valid[target] && (!found || stored_score > best_score);

  // Compare every target with its threshold in parallel
  // Only the enable depends on the target, so the score selection stays out
  // of the hit path.
  for (genvar q = 0; q < 8; q++) begin : g_hit
    assign target_above[q] = score_store[q] > cfg_tgt_thr[16 * q +: 16];
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (!job_done && state == HIT_TEST && target == 3'(q)) begin
        hits[q] <= settled && target_valid[q] && target_above[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      best_target <= 3'd0;
      best_score  <= 16'd0;
      found       <= 1'b0;
      rx_hit      <= settled && rx_score > cfg_rx_thr;
    end else if (state == HIT_TEST) begin
      if (target_candidate) begin
        best_target <= target;
        best_score  <= stored_score;
        found       <= 1'b1;
      end
    end
  end

  // Release each result a fixed time after the last correlation arrives
  // The work on the last target is shorter when its score is zero, and the
  // receiver must see one result every pass without that jitter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wait <= 5'd0;
    end else if (cf_take && target == 3'd7) begin
      release_wait <= 5'd18;
    end else if (release_wait != 5'd0) begin
      release_wait <= release_wait - 5'd1;
    end
  end

  assign job_done = state == FINISH && !score_a_go && !score_b_go && release_wait == 5'd0;

  // Count results and hold the finished beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results     <= 32'd0;
      result_full <= 1'b0;
    end else begin
      if (clear_valid) begin
        results <= 32'd0;
      end else if (begin_update) begin
        results <= results + 32'd1;
      end
      if (state == HIT_TEST && target == 3'd7) begin
        result_full <= 1'b1;
      end else if (result_take) begin
        result_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_update) begin
      sequence_number <= results[15:0];
    end
  end

  assign result_beat = {sequence_number, best_score, 2'd0, fault_held, settled, best_target, hits, rx_hit, rx_score};

endmodule
