// Pixel input FIFO

module htd_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  output logic        pix_tready,
  output logic        pix_avail,
  input  logic        rd_en,
  input  logic [3:0]  rd_word,
  output logic [31:0] rd_data,
  input  logic        pix_pop,
  output logic [5:0]  level,
  output logic [15:0] drops
);

  logic [31:0] beat_data;
  logic        beat_valid;
  logic        beat_last;
  logic        ready_seen;
  logic        beat;
  logic [3:0]  beat_count;
  logic [3:0]  beat_count_next;
  logic        dropping;
  logic        dropping_next;
  logic        at_end;
  logic        complete;
  logic        framing_error;
  logic        drop_seen;
  logic        drops_clk;
  logic [4:0]  write_slot;
  logic [4:0]  read_slot;
  logic [5:0]  level_next;
  logic        end_possible;
  logic        ready_next;

  // Register the pins
  always_ff @(posedge clk) begin
    beat_data <= pix_tdata;
    beat_last <= pix_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      beat_valid <= pix_tvalid;
      ready_seen <= pix_tready;
    end
  end

  assign beat = beat_valid & ready_seen;

  // Frame the beats
  assign at_end        = (beat_count == 4'd15);
  assign complete      = beat & ~dropping & beat_last & at_end;
  assign framing_error = beat & ~dropping & (beat_last ^ at_end);

  always_comb begin
    beat_count_next = beat_count;
    dropping_next   = dropping;
    if (beat) begin
      if (dropping) begin
        dropping_next = ~beat_last;
      end else if (beat_last | at_end) begin
        beat_count_next = 4'd0;
        dropping_next   = ~beat_last;
      end else begin
        beat_count_next = beat_count + 4'd1;
      end
    end
  end

  // A reset leaves the FIFO dropping up to the next pix_tlast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
      dropping   <= 1'b1;
      write_slot <= 5'd0;
      read_slot  <= 5'd0;
      level      <= 6'd0;
      pix_tready <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      dropping   <= dropping_next;
      write_slot <= write_slot + {4'd0, complete};
      read_slot  <= read_slot + {4'd0, pix_pop};
      level      <= level_next;
      pix_tready <= ready_next;
    end
  end

  // Count complete pixels
  assign level_next = level + {5'd0, complete} - {5'd0, pix_pop};
  assign pix_avail  = (level != 6'd0);

  // Offer ready while a slot is free
  // The pins may not feed ready, so the beat that the next edge can take is
  // counted as a complete pixel whenever it would be beat 15 of a kept pixel.
  // With 31 pixels waiting, ready then falls for a cycle at a time until
  // beat 15 is taken.
  assign end_possible = pix_tready & ~dropping_next & (beat_count_next == 4'd15);
  assign ready_next   = (level_next < 6'd31) | ((level_next == 6'd31) & ~end_possible);

  // Count dropped pixels on a gated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= framing_error;
    end
  end

  htd_clock_gate u_drops_gate (
    .clk     (clk),
    .en      (drop_seen),
    .test_en (scan_en),
    .gclk    (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 16'd0;
    end else begin
      drops <= drops + {15'd0, ~&drops};
    end
  end

  // Store beats and read the oldest pixel
  // Every kept beat is written, since a discarded pixel only ever fills
  // the slot that is still being assembled.
  htd_sram_512x32 u_ram (
    .clk      (clk),
    .p0_en    (beat & ~dropping),
    .p0_we    (1'b1),
    .p0_addr  ({write_slot, beat_count}),
    .p0_wdata (beat_data),
    .p1_en    (rd_en),
    .p1_addr  ({read_slot, rd_word}),
    .p1_rdata (rd_data)
  );

endmodule
