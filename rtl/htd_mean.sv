// Band mean tracker

module htd_mean (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [3:0]  k,
  input  logic        pix_avail,
  output logic        rd_en,
  output logic [3:0]  rd_word,
  input  logic [31:0] rd_data,
  output logic        pix_pop,
  input  logic        smp_ready,
  output logic        smp_we,
  output logic [3:0]  smp_word,
  output logic [31:0] smp_data,
  output logic        smp_last,
  output logic        active,
  input  logic        run,
  input  logic [2:0]  cfg_dither
);

  logic               busy;
  logic               launch;
  logic               fresh;
  logic               first_pixel;
  logic [2:0]         k_offset;
  logic [2:0]         amplitude;
  logic               read_valid;
  logic [3:0]         read_word;
  logic               stage1_valid;
  logic [3:0]         stage1_word;
  logic               stage2_valid;
  logic [3:0]         stage2_word;
  logic               open;
  logic               pixel_clk;
  logic [15:0][59:0]  means;
  logic [1:0][29:0]   held_mean;
  logic [1:0][24:0]   held_diff;
  logic [1:0][14:0]   partial_low;
  logic [1:0]         partial_carry;
  logic [1:0][14:0]   partial_mean;
  logic [1:0][14:0]   partial_step;
  logic [1:0][29:0]   updated;
  logic [1:0][15:0]   sample;
  logic [31:0]        lfsr;
  logic [31:0]        lfsr_seed;

  // Start a pixel when one waits, a sample array is free and the detector runs
  assign launch = ~busy & pix_avail & smp_ready & run;

  // A start clears the means and the dither for the next pixel to begin,
  // so that a pixel already in flight finishes on the old state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      fresh       <= 1'b1;
      first_pixel <= 1'b1;
      k_offset    <= 3'd0;
      amplitude   <= 3'd0;
    end else begin
      if (launch) begin
        busy        <= 1'b1;
        fresh       <= 1'b0;
        first_pixel <= fresh | start;
        k_offset    <= 3'(k - 4'd6);
        amplitude   <= cfg_dither;
      end else begin
        busy  <= busy & ~smp_last;
        fresh <= fresh | start;
      end
    end
  end

  // Sequence the reads and the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en        <= 1'b0;
      rd_word      <= 4'd0;
      read_valid   <= 1'b0;
      read_word    <= 4'd0;
      stage1_valid <= 1'b0;
      stage1_word  <= 4'd0;
      stage2_valid <= 1'b0;
      stage2_word  <= 4'd0;
      smp_we       <= 1'b0;
      smp_word     <= 4'd0;
      smp_last     <= 1'b0;
      open         <= 1'b0;
    end else begin
      rd_en        <= launch | (rd_en & (rd_word != 4'd15));
      rd_word      <= rd_en ? rd_word + 4'd1 : 4'd0;
      read_valid   <= rd_en;
      read_word    <= rd_word;
      stage1_valid <= read_valid;
      stage1_word  <= read_word;
      stage2_valid <= stage1_valid;
      stage2_word  <= stage1_word;
      smp_we       <= stage2_valid;
      smp_word     <= stage2_word;
      smp_last     <= stage2_valid & (stage2_word == 4'd15);
      open         <= read_valid | stage1_valid | stage2_valid;
    end
  end

  assign pix_pop = smp_last;
  assign active  = busy;

  // Gate the datapath to the three pipeline stages
  // The means rotate once per gated edge through the ring and the two
  // pipeline registers. A pixel opens the gate for exactly 18 edges (16
  // words and two empty positions), which brings word 0 back to the head.
  htd_clock_gate u_gate (
    .clk     (clk),
    .en      (open),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  // Step the dither once per word
  assign lfsr_seed = (first_pixel && stage1_word == 4'd0) ? 32'd1 : lfsr;

  always_ff @(posedge pixel_clk) begin
    if (stage1_valid) begin
      lfsr <= {1'b0, lfsr_seed[31:1]} ^ (lfsr_seed[0] ? 32'h80200003 : 32'h00000000);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_band
    logic [29:0]        scaled;
    logic [29:0]        head;
    logic [7:0]         fraction;
    logic               borrow;
    logic [16:0]        integer_part;
    logic [24:0]        difference;
    logic [29:0]        step;
    logic [15:0]        low_sum;
    logic signed [17:0] whole;
    logic signed [17:0] dither;
    logic signed [17:0] rounded;

    // Subtract the mean
    // The scaled sample has 14 zero fraction bits, so only the integer part
    // needs a full subtraction, with a borrow whenever the mean has a
    // fraction. Bits 5:0 are dropped, since k is at least 6. The first pixel
    // after a start loads its own value as the mean.
    assign scaled       = {rd_data[16*h +: 16], 14'd0};
    assign head         = means[0][30*h +: 30];
    assign fraction     = 8'((14'd0 - head[13:0]) >> 6);
    assign borrow       = |head[13:0];
    assign integer_part = {1'b0, rd_data[16*h +: 16]} + {1'b1, ~head[29:14]} + {16'd0, ~borrow};
    assign difference   = first_pixel ? 25'd0 : {integer_part, fraction};

    always_ff @(posedge pixel_clk) begin
      held_mean[h] <= first_pixel ? scaled : head;
      held_diff[h] <= difference;
    end

    // Update the mean with a gain of 2^-k
    // The 30-bit sum is split over two stages, so that neither stage holds
    // the shift and a full carry chain.
    assign step    = 30'($signed(held_diff[h]) >>> k_offset);
    assign low_sum = {1'b0, held_mean[h][14:0]} + {1'b0, step[14:0]};

    always_ff @(posedge pixel_clk) begin
      partial_low[h]   <= low_sum[14:0];
      partial_carry[h] <= low_sum[15];
      partial_mean[h]  <= held_mean[h][29:15];
      partial_step[h]  <= step[29:15];
    end

    assign updated[h] = {partial_mean[h] + partial_step[h] + {14'd0, partial_carry[h]}, partial_low[h]};

    // Round, dither and saturate the sample
    assign whole   = $signed({held_diff[h][24], held_diff[h][24:8]}) + $signed({17'd0, held_diff[h][7]});
    assign dither  = lfsr[h] ? $signed(18'd1 << amplitude) : -$signed(18'd1 << amplitude);
    assign rounded = whole + dither;

    always_comb begin
      if (rounded > 18'sd32767) begin
        sample[h] = 16'h7fff;
      end else if (rounded < -18'sd32768) begin
        sample[h] = 16'h8000;
      end else begin
        sample[h] = rounded[15:0];
      end
    end
  end

  // Rotate the means and register the samples
  always_ff @(posedge pixel_clk) begin
    means    <= {updated, means[15:1]};
    smp_data <= sample;
  end

endmodule
