// Assisi-HTD top-level testbench

module htd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_RESULTS = 1 << 14;
  localparam int MAX_LINES = 1 << 15;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_ERRORS = 10;

  // Register map
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] K = 10'h001;
  localparam logic [9:0] RX_THRESHOLD = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] DROPS = 10'h004;
  localparam logic [9:0] RESULTS = 10'h005;
  localparam logic [9:0] MATRIX_INDEX = 10'h006;
  localparam logic [9:0] MATRIX_DATA = 10'h007;
  localparam logic [9:0] TARGET_THRESHOLD = 10'h008;
  localparam logic [9:0] DITHER = 10'h010;
  localparam logic [9:0] TARGET = 10'h100;

  // Script triggers and actions
  localparam int ON_BEAT = 0;
  localparam int ON_RESULT = 1;
  localparam int ON_QUIET = 2;
  localparam int DO_WRITE = 0;
  localparam int DO_READ = 1;
  localparam int DO_READM = 2;
  localparam int DO_RESET_CORE = 3;
  localparam int DO_RESET_REG = 4;
  localparam int DO_RESET_BOTH = 5;
  localparam int DO_TREADY = 6;
  localparam int DO_VALID = 7;
  localparam int DO_SEGMENT = 8;
  localparam int DO_END = 9;

  // Silence that marks the detector as drained
  localparam int QUIET_CYCLES = 1200;
  localparam int STALL_CYCLES = 20000;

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
  logic res_tready = 1'b0;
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

  // Run configuration
  string run_name = "";
  string case_dir = "";
  real clk_period = 13.333;
  real reg_period = 50.0;
  real reg_phase = 17.3;
  real reg_stretch = 0.0;
  bit config_done = 1'b0;
  longint watchdog_cycles = 0;

  // Vectors
  logic [32:0] beat_word [MAX_BEATS];
  int beat_count = 0;
  logic [63:0] expect_word [MAX_RESULTS];
  logic [63:0] expect_mask [MAX_RESULTS];
  int expect_count = 0;
  int mask_count = 0;
  int line_number [MAX_LINES];
  int line_trigger [MAX_LINES];
  int line_n [MAX_LINES];
  int line_action [MAX_LINES];
  logic [31:0] line_arg0 [MAX_LINES];
  logic [31:0] line_arg1 [MAX_LINES];
  logic [31:0] line_arg2 [MAX_LINES];
  int line_count = 0;
  int next_stop [MAX_LINES + 1];
  int seg_first [MAX_SEGMENTS];
  int seg_len [MAX_SEGMENTS];
  bit seg_prefix [MAX_SEGMENTS];
  int seg_count = 0;
  int segment_lines = 0;
  int quiet_lines = 0;
  int quiet_beat [MAX_SEGMENTS];
  int quiet_results [MAX_SEGMENTS];
  int quiet_count = -1;
  int quiet_index = 0;
  bit skip_first_segment_line = 1'b0;

  // Errors
  int errors = 0;
  bit finished = 1'b0;

  // Pseudo-random source, independent of the simulator's seed
  logic [31:0] prng = 32'h1234_5678;

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic int random8();
    logic [31:0] value = random32();
    return int'(value[15:8]);
  endfunction

  // Clocks
  initial begin
    wait (config_done);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    real extra;
    wait (config_done);
    #(reg_phase) reg_clk = 1'b1;
    forever begin
      #(reg_period / 2.0) reg_clk = 1'b0;
      extra = reg_stretch;
      reg_stretch = 0.0;
      #(reg_period / 2.0 + extra) reg_clk = 1'b1;
    end
  end

  // Stream state
  longint cycle = 0;
  int beats_sent = 0;
  int offer_index = 0;
  int stream_limit = 0;
  bit stream_enable = 1'b0;
  bit stream_own = 1'b0;
  bit force_offer = 1'b0;
  int valid_p = 256;
  int tready_p = 256;
  int own_sent = 0;
  int own_offer = 0;
  int own_error_plan = 0;
  int own_stop = 1 << 30;
  longint own_take_cycle = 0;

  // Stop race: beats and both legal result orders from stop_race.txt
  localparam int RACE_LEAD = 3;
  localparam int RACE_NEXT = 3;
  localparam int RACE_RESULTS = RACE_LEAD + 1 + RACE_NEXT;
  localparam int RACE_BEATS = 16 * RACE_RESULTS;
  bit own_listed = 1'b0;
  logic [32:0] race_word [1 + RACE_BEATS];
  logic [9:0] race_address [512];
  logic [31:0] race_data [512];
  int race_writes = 0;
  logic [63:0] race_taken [RACE_RESULTS];
  logic [63:0] race_kept [RACE_RESULTS];
  logic [31:0] race_status_taken = 32'h0;
  logic [31:0] race_status_kept = 32'h0;
  bit own_results = 1'b0;
  logic [63:0] own_result [RACE_RESULTS];
  int own_received = 0;

  // Framing as the interface document defines it, for the beats that crossed the port
  int frame_beat = 0;
  bit frame_dropping = 1'b1;
  bit frame_after_reset = 1'b1;
  longint frame_error_cycle = 0;
  int frame_drops = 0;
  int frame_complete = 0;
  int frame_level_1 = 0;
  int frame_level_2 = 0;
  int frame_level_3 = 0;
  int mid_pixel_low = 0;
  bit no_consume = 1'b0;

  // Core reset state seen from the ports
  bit core_reset_seen = 1'b0;
  int core_since_rise = 1000;
  longint core_resets = 0;
  bit ack_in_reset = 1'b0;

  // Results
  int received = 0;
  longint result_cycle [MAX_RESULTS];
  longint last_result_cycle = 0;
  int cur_seg = 0;
  int cur_seg_recv = 0;
  bit results_allowed = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = 64'h0;
  bit have_previous = 1'b0;
  logic [15:0] previous_count = 16'h0;
  bit start_since_result = 1'b0;
  int results_since_start = 0;
  int results_since_reset = 0;
  bit fault_seen = 1'b0;
  longint last_progress = 0;
  longint matrix_epoch = 0;

  // Register port state
  longint reg_edge = 0;
  int reg_since_release = 1000;
  int reg_since_core_rise = 1000;
  bit reg_reset_seen = 1'b0;
  bit ack_previous = 1'b0;
  bit core_low_previous_edge = 1'b0;
  realtime previous_reg_edge_time = 0;
  bit reg_busy = 1'b0;
  bit xfer_pending = 1'b0;
  bit xfer_done = 1'b0;
  bit xfer_abandoned = 1'b0;
  bit xfer_we = 1'b0;
  logic [9:0] xfer_addr = 10'h0;
  logic [31:0] xfer_rdata = 32'h0;
  longint xfer_first_edge = -1;
  bit xfer_core_reset = 1'b0;
  realtime xfer_ack_time = 0;
  longint xfer_raise_cycle = 0;
  longint xfer_ack_cycle = 0;
  int xfer_count = 0;
  int abandoned_count = 0;
  int target_writes = 0;
  int matrix_reads = 0;

  // Register shadows, cleared to unknown by an abandoned write
  bit shadow_run = 1'b0;
  bit shadow_run_known = 1'b1;
  logic [31:0] shadow_k = 32'd6;
  bit shadow_k_known = 1'b1;
  logic [31:0] shadow_rx_threshold = 32'hFFFF;
  bit shadow_rx_known = 1'b1;
  logic [31:0] shadow_target_threshold [8];
  bit shadow_target_threshold_known [8];
  logic [31:0] shadow_matrix_index = 32'h0;
  bit shadow_matrix_index_known = 1'b1;
  logic [31:0] shadow_dither = 32'h0;
  bit shadow_dither_known = 1'b1;
  logic [31:0] shadow_target [256];
  bit shadow_target_known [256];
  bit ever_started = 1'b0;

  // Matrix entries read through MATRIX_DATA
  logic [31:0] matrix_value [1024];
  longint matrix_read_epoch [1024];

  initial begin
    for (int q = 0; q < 8; q++) begin
      shadow_target_threshold[q] = 32'hFFFF;
      shadow_target_threshold_known[q] = 1'b1;
    end
    for (int w = 0; w < 256; w++) begin
      shadow_target[w] = 32'h0;
      shadow_target_known[w] = 1'b0;
    end
    for (int e = 0; e < 1024; e++) begin
      matrix_value[e] = 32'h0;
      matrix_read_epoch[e] = -1;
    end
  end

  // Failure and verdict
  function automatic void summary();
    $display("summary %s: %0d cycles, %0d of %0d beats sent, %0d results received against %0d expected, %0d register transfers (%0d target words written, %0d abandoned by reset), %0d core resets, %0d errors",
             run_name, cycle, beats_sent, beat_count, received, expect_count, xfer_count, target_writes, abandoned_count, core_resets, errors);
  endfunction

  function automatic void finish_fail();
    if (finished)
      return;
    finished = 1'b1;
    summary();
    $display("BENCH FAIL %s: %0d errors", run_name, errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_fail();
  endfunction

  function automatic string field_text(logic [63:0] value);
    return $sformatf("rx_score %0d rx_hit %0d target_hit %02h best_target %0d settled %0d fault %0d best_score %0d pixel_count %0d",
                     value[15:0], value[16], value[24:17], value[27:25], value[28], value[29], value[47:32], value[63:48]);
  endfunction

  function automatic string register_name(logic [9:0] address);
    if (address == CTRL) return "CTRL";
    if (address == K) return "K";
    if (address == RX_THRESHOLD) return "RX_THRESHOLD";
    if (address == STATUS) return "STATUS";
    if (address == DROPS) return "DROPS";
    if (address == RESULTS) return "RESULTS";
    if (address == MATRIX_INDEX) return "MATRIX_INDEX";
    if (address == MATRIX_DATA) return "MATRIX_DATA";
    if (address >= TARGET_THRESHOLD && address < TARGET_THRESHOLD + 8)
      return $sformatf("TARGET_THRESHOLD[%0d]", address - TARGET_THRESHOLD);
    if (address == DITHER) return "DITHER";
    if (address >= TARGET && address < TARGET + 256)
      return $sformatf("TARGET[%0d][%0d]", (address - TARGET) / 32, (address - TARGET) % 32);
    return $sformatf("unmapped 0x%03h", address);
  endfunction

  // Vector files
  function automatic bit is_comment(string line);
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == "#")
        return 1'b1;
      if (c == "/" && i + 1 < line.len() && line[i + 1] == "/")
        return 1'b1;
      if (c != " " && c != "\t" && c != "\n" && c != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int split_words(string line, ref string words [8]);
    int count = 0;
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte c = (i < line.len()) ? line[i] : 8'd32;
      bit space = (c == " " || c == "\t" || c == "\n" || c == "\r");
      if (!space && start < 0)
        start = i;
      if (space && start >= 0) begin
        if (count < 8)
          words[count] = line.substr(start, i - 1);
        count++;
        start = -1;
      end
    end
    return count;
  endfunction

  function automatic int read_hex_file(string name, int width, int limit, ref logic [63:0] values [MAX_RESULTS]);
    int fd = $fopen({case_dir, "/", name}, "r");
    string line;
    int count = 0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s", case_dir, name));
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      logic [67:0] value;
      string words [8];
      if (is_comment(line))
        continue;
      if (split_words(line, words) != 1 || words[0].len() != width / 4 || $sscanf(words[0], "%h", value) != 1) begin
        fail($sformatf("%s line %0d is not %0d hex digits: %s", name, count + 1, width / 4, line));
        break;
      end
      if (count >= limit) begin
        fail($sformatf("%s has more than %0d entries", name, limit));
        break;
      end
      values[count] = value[63:0];
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void read_beats();
    int fd = $fopen({case_dir, "/beats.hex"}, "r");
    string line;
    if (fd == 0) begin
      fail($sformatf("cannot open %s/beats.hex", case_dir));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      logic [35:0] value;
      string words [8];
      if (is_comment(line))
        continue;
      if (split_words(line, words) != 1 || words[0].len() != 9 || $sscanf(words[0], "%h", value) != 1 || value[35:33] != 3'b0) begin
        fail($sformatf("beats.hex line %0d is not a 33-bit beat: %s", beat_count + 1, line));
        break;
      end
      if (beat_count >= MAX_BEATS) begin
        fail("beats.hex is longer than the bench holds");
        break;
      end
      beat_word[beat_count] = value[32:0];
      beat_count++;
    end
    $fclose(fd);
  endfunction

  function automatic bit parse_hex(string word, output logic [31:0] value);
    logic [35:0] wide;
    if (word.len() == 0 || word.len() > 8 || $sscanf(word, "%h", wide) != 1)
      return 1'b0;
    value = wide[31:0];
    return 1'b1;
  endfunction

  function automatic void read_script();
    int fd = $fopen({case_dir, "/script.txt"}, "r");
    string line;
    int number = 0;
    int last_stop = 0;
    bit ended = 1'b0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s/script.txt", case_dir));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      string words [8];
      int count;
      int args;
      int trigger;
      int action;
      int n;
      bit ok = 1'b1;
      number++;
      if (is_comment(line))
        continue;
      count = split_words(line, words);
      if (count < 3 || count > 6 || $sscanf(words[1], "%d", n) != 1 || n < 0) begin
        fail($sformatf("script.txt line %0d cannot be read: %s", number, line));
        break;
      end
      if (words[0] == "beat") trigger = ON_BEAT;
      else if (words[0] == "result") trigger = ON_RESULT;
      else if (words[0] == "quiet") trigger = ON_QUIET;
      else begin
        fail($sformatf("script.txt line %0d has an unknown trigger: %s", number, line));
        break;
      end
      if (words[2] == "write") begin action = DO_WRITE; args = 2; end
      else if (words[2] == "read") begin action = DO_READ; args = 2; end
      else if (words[2] == "readm") begin action = DO_READM; args = 3; end
      else if (words[2] == "reset_core") begin action = DO_RESET_CORE; args = 1; end
      else if (words[2] == "reset_reg") begin action = DO_RESET_REG; args = 1; end
      else if (words[2] == "reset_both") begin action = DO_RESET_BOTH; args = 2; end
      else if (words[2] == "tready") begin action = DO_TREADY; args = 1; end
      else if (words[2] == "valid") begin action = DO_VALID; args = 1; end
      else if (words[2] == "segment") begin action = DO_SEGMENT; args = 0; end
      else if (words[2] == "end") begin action = DO_END; args = 0; end
      else begin
        fail($sformatf("script.txt line %0d has an unknown action: %s", number, line));
        break;
      end
      if (count != 3 + args) begin
        fail($sformatf("script.txt line %0d needs %0d arguments: %s", number, args, line));
        break;
      end
      line_arg0[line_count] = 32'h0;
      line_arg1[line_count] = 32'h0;
      line_arg2[line_count] = 32'h0;
      // Probabilities are on a scale of 256, so they are read as decimal numbers
      if (args > 0 && (action == DO_TREADY || action == DO_VALID))
        ok &= ($sscanf(words[3], "%d", line_arg0[line_count]) == 1);
      else if (args > 0)
        ok &= parse_hex(words[3], line_arg0[line_count]);
      if (args > 1) ok &= parse_hex(words[4], line_arg1[line_count]);
      if (args > 2) ok &= parse_hex(words[5], line_arg2[line_count]);
      if (!ok) begin
        fail($sformatf("script.txt line %0d has an argument that is not hex: %s", number, line));
        break;
      end
      if (trigger != ON_RESULT) begin
        if (n < last_stop || n > beat_count) begin
          fail($sformatf("script.txt line %0d: beat %0d is out of order or past the %0d beats", number, n, beat_count));
          break;
        end
        last_stop = n;
      end
      if (ended) begin
        fail($sformatf("script.txt line %0d follows the end line", number));
        break;
      end
      ended = (action == DO_END);
      if (action == DO_SEGMENT)
        segment_lines++;
      if (trigger == ON_QUIET)
        quiet_lines++;
      if (line_count >= MAX_LINES) begin
        fail("script.txt is longer than the bench holds");
        break;
      end
      line_number[line_count] = number;
      line_trigger[line_count] = trigger;
      line_n[line_count] = n;
      line_action[line_count] = action;
      line_count++;
    end
    $fclose(fd);
    if (!ended)
      fail("script.txt has no end line");
    next_stop[line_count] = beat_count;
    for (int i = line_count - 1; i >= 0; i--)
      next_stop[i] = (line_trigger[i] == ON_RESULT) ? next_stop[i + 1] : line_n[i];
  endfunction

  function automatic void read_segments();
    int fd = $fopen({case_dir, "/segments.txt"}, "r");
    string line;
    int base = 0;
    if (fd == 0) begin
      seg_first[0] = 0;
      seg_len[0] = expect_count;
      seg_prefix[0] = 1'b0;
      seg_count = 1;
      if (segment_lines != 0)
        fail("script.txt has segment lines but there is no segments.txt");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      string words [8];
      int first;
      int count;
      if (is_comment(line))
        continue;
      if (split_words(line, words) != 3 || $sscanf(words[0], "%d", first) != 1 || $sscanf(words[1], "%d", count) != 1 ||
          (words[2] != "exact" && words[2] != "prefix") || seg_count >= MAX_SEGMENTS) begin
        fail($sformatf("segments.txt line cannot be read: %s", line));
        break;
      end
      seg_first[seg_count] = first;
      seg_len[seg_count] = count;
      seg_prefix[seg_count] = (words[2] == "prefix");
      seg_count++;
    end
    $fclose(fd);

    // Accept first lines counted from 0 or from 1, and nothing looser
    if (seg_count > 0 && seg_first[0] == 1)
      base = 1;
    for (int s = 0; s < seg_count; s++) begin
      seg_first[s] -= base;
      if (seg_first[s] != ((s == 0) ? 0 : seg_first[s - 1] + seg_len[s - 1]) || seg_len[s] < 0)
        fail($sformatf("segments.txt segment %0d does not follow the one before", s));
    end
    if (seg_count == 0 || seg_first[seg_count - 1] + seg_len[seg_count - 1] != expect_count)
      fail($sformatf("segments.txt does not cover the %0d expected results", expect_count));
    if (segment_lines == seg_count)
      skip_first_segment_line = 1'b1;
    else if (segment_lines != seg_count - 1)
      fail($sformatf("script.txt has %0d segment lines for %0d segments", segment_lines, seg_count));
  endfunction

  // Results expected at each quiet point, where the generator gives them
  function automatic void read_quiets();
    int fd = $fopen({case_dir, "/quiet.txt"}, "r");
    string line;
    int previous_beat = -1;
    if (fd == 0)
      return;
    quiet_count = 0;
    while ($fgets(line, fd) > 0) begin
      string words [8];
      int beat;
      int count;
      if (is_comment(line))
        continue;
      if (split_words(line, words) != 2 || $sscanf(words[0], "%d", beat) != 1 || $sscanf(words[1], "%d", count) != 1 ||
          quiet_count >= MAX_SEGMENTS || beat < previous_beat || count > expect_count) begin
        fail($sformatf("quiet.txt line cannot be read: %s", line));
        break;
      end
      quiet_beat[quiet_count] = beat;
      quiet_results[quiet_count] = count;
      previous_beat = beat;
      quiet_count++;
    end
    $fclose(fd);
    if (quiet_count != quiet_lines)
      fail($sformatf("quiet.txt has %0d lines for %0d quiet triggers", quiet_count, quiet_lines));
  endfunction

  // Core domain monitor, sampling the values that each rising edge acts on
  always @(posedge clk) begin
    bit in_window;
    bit taken;
    int waiting;
    cycle++;

    if (!rst_n) begin
      core_reset_seen = 1'b1;
      core_since_rise = 0;
    end else if (core_since_rise < 1000) begin
      core_since_rise++;
    end
    in_window = core_reset_seen && core_since_rise <= 3;

    if (core_reset_seen) begin
      // Outputs after reset
      if ($isunknown(pix_tready) || $isunknown(res_tvalid) || (res_tvalid === 1'b1 && $isunknown(res_tdata)))
        fail("an output of the core domain is unknown after reset");

      // Ports during and right after a core reset
      if (in_window && pix_tready)
        fail($sformatf("pix_tready is high %s", rst_n ? $sformatf("at edge %0d after rst_n rose", core_since_rise) : "while rst_n is low"));
      if (in_window && res_tvalid)
        fail("res_tvalid is high during a core reset");
      if (core_since_rise == 4 && !pix_tready)
        fail("pix_tready did not rise at the third edge after rst_n rose");

      // A core reset holds reg_ack low, so no transfer can end inside it
      if (!rst_n && reg_ack === 1'b1 && !ack_in_reset)
        fail("reg_ack is high while rst_n is low");
      ack_in_reset = !rst_n && reg_ack === 1'b1;

      // Dropping after a reset or a missing pix_tlast
      if (!in_window && frame_dropping && !pix_tready && (frame_after_reset || cycle - frame_error_cycle > 3))
        fail("pix_tready is low while beats are dropped");

      // A started pixel always has room
      if (!in_window && !frame_dropping && frame_beat >= 3 && !pix_tready)
        mid_pixel_low++;
      else
        mid_pixel_low = 0;
      if (mid_pixel_low == 3)
        fail($sformatf("pix_tready stays low in the middle of a pixel (beat %0d)", frame_beat));

      // Every pixel leaves the FIFO to produce a result, so this bounds the fill level
      waiting = frame_complete - results_since_reset;
      if (!in_window && (waiting <= 30 || (waiting == 31 && frame_beat == 0 && !frame_dropping)) && !pix_tready)
        fail($sformatf("pix_tready is low with at most %0d complete pixels waiting", waiting));

      // Fill level while the detector takes nothing
      if (!in_window && no_consume) begin
        if (frame_level_3 >= 32 && pix_tready)
          fail("pix_tready is still high three edges after the FIFO held 32 pixels");
        if (frame_complete > 32)
          fail("the FIFO took a 33rd pixel");
      end
    end
    frame_level_3 = frame_level_2;
    frame_level_2 = frame_level_1;
    frame_level_1 = frame_complete;

    // Pixel beats
    taken = pix_tvalid && pix_tready;
    if (taken && core_reset_seen) begin
      if (in_window)
        fail("a pixel beat was taken during a core reset");
      if (stream_own) begin
        own_sent++;
        own_take_cycle = cycle;
      end else
        beats_sent = offer_index + 1;
      matrix_epoch++;
      last_progress = cycle;
      track_beat(pix_tlast);
    end

    // Result stream
    if (core_reset_seen) begin
      if (hold_pending && rst_n) begin
        if (!res_tvalid)
          fail("res_tvalid fell before the beat was taken");
        else if (res_tdata != hold_data)
          fail($sformatf("res_tdata changed from %016h to %016h before the beat was taken", hold_data, res_tdata));
      end
      if (res_tvalid && !in_window) begin
        if (!results_allowed)
          fail("res_tvalid is high although the detector was not started since the last core reset");
        if (res_tdata[31:30] != 2'b0)
          fail($sformatf("result bits 31:30 are not zero: %016h", res_tdata));
        if (!res_tdata[28] && res_tdata[24:16] != 9'h0)
          fail($sformatf("a result that is not settled has hit bits: %016h", res_tdata));
      end
      hold_pending = res_tvalid && !res_tready && rst_n;
      hold_data = res_tdata;
      if (res_tvalid && res_tready && rst_n && !in_window)
        receive(res_tdata);
    end

    // Watchdogs
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run took more than %0d cycles", watchdog_cycles));
      finish_fail();
    end
    if (stream_enable && cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no beat, result or register transfer for %0d cycles (beats %0d of %0d, results %0d of %0d)",
                     STALL_CYCLES, beats_sent, beat_count, received, expect_count));
      finish_fail();
    end
  end

  function automatic void track_beat(logic last);
    if (frame_dropping) begin
      if (last) begin
        frame_dropping = 1'b0;
        frame_beat = 0;
      end
    end else if (last && frame_beat < 15) begin
      frame_drops++;
      frame_beat = 0;
    end else if (frame_beat == 15 && !last) begin
      frame_drops++;
      frame_dropping = 1'b1;
      frame_after_reset = 1'b0;
      frame_error_cycle = cycle;
      frame_beat = 0;
    end else if (frame_beat == 15) begin
      frame_complete++;
      frame_beat = 0;
    end else begin
      frame_beat++;
    end
  endfunction

  function automatic void receive(logic [63:0] value);
    int line;
    logic [63:0] expected;
    logic [63:0] mask;
    bit started = start_since_result;
    if (received < MAX_RESULTS)
      result_cycle[received] = cycle;
    received++;
    results_since_reset++;
    last_result_cycle = cycle;
    last_progress = cycle;
    matrix_epoch++;

    // Sequence numbers
    if (start_since_result) begin
      if (value[63:48] == 16'h0) begin
        start_since_result = 1'b0;
        results_since_start = 0;
      end else if (!have_previous || value[63:48] != previous_count + 16'h1) begin
        fail($sformatf("result %0d: pixel_count %0d follows %0d", received - 1, value[63:48], previous_count));
      end
    end else if (!have_previous || value[63:48] != previous_count + 16'h1) begin
      fail($sformatf("result %0d: pixel_count %0d follows %0d", received - 1, value[63:48], previous_count));
    end
    have_previous = 1'b1;
    previous_count = value[63:48];
    results_since_start++;

    // The fault flag holds until the next start or core reset
    if (fault_seen && !started && !value[29])
      fail($sformatf("result %0d clears the fault bit without a start", received - 1));
    fault_seen = value[29];

    // Results of the bench's own trials are judged by the trial
    if (own_results) begin
      if (own_received < RACE_RESULTS)
        own_result[own_received] = value;
      own_received++;
      return;
    end

    // Expected values
    if (cur_seg >= seg_count || cur_seg_recv >= seg_len[cur_seg]) begin
      fail($sformatf("result %0d arrived beyond the expected ones: %016h (%s)", received - 1, value, field_text(value)));
      return;
    end
    line = seg_first[cur_seg] + cur_seg_recv;
    cur_seg_recv++;
    expected = expect_word[line];
    mask = expect_mask[line];
    if (((value ^ expected) & mask) != 64'h0) begin
      fail($sformatf("result %0d (expect line %0d): got %016h, expected %016h under mask %016h", received - 1, line, value, expected, mask));
      $display("  got      %s", field_text(value));
      $display("  expected %s", field_text(expected));
    end
    if (received % 64 == 0)
      $display("progress: %0d results checked, %0d beats sent, cycle %0d", received, beats_sent, cycle);
  endfunction

  // Register domain monitor
  always @(posedge reg_clk) begin
    bit ack;
    logic [31:0] data;
    reg_edge++;
    ack = reg_ack;
    data = reg_rdata;

    if (!reg_rst_n) begin
      reg_reset_seen = 1'b1;
      reg_since_release = 0;
    end else if (reg_since_release < 1000) begin
      reg_since_release++;
    end
    if (!rst_n)
      reg_since_core_rise = 0;
    else if (reg_since_core_rise < 1000)
      reg_since_core_rise++;

    if (reg_reset_seen) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata))
        fail("an output of the register port is unknown after reset");
      if (!reg_rst_n) begin
        if (ack || data != 32'h0)
          fail("reg_ack or reg_rdata is not zero during a register-port reset");
      end else if (ack) begin
        if (ack_previous)
          fail("reg_ack is high for more than one cycle");
        if (core_low_previous_edge)
          fail("reg_ack rose while rst_n was low: the acknowledge must wait until the core is out of reset");
        if (!rst_n)
          fail($sformatf("reg_ack of %s is sampled high while rst_n is low, so the host ends a transfer that the core cannot make",
                         register_name(xfer_addr)));
        if (!xfer_pending) begin
          fail("reg_ack without a request");
        end else begin
          check_latency();
          if (xfer_we && data != 32'h0)
            fail($sformatf("reg_rdata is %08h in the acknowledge of a write", data));
          xfer_rdata = data;
          xfer_ack_time = $realtime;
          xfer_ack_cycle = cycle;
          xfer_pending = 1'b0;
          xfer_done = 1'b1;
          last_progress = cycle;
        end
      end else if (data != 32'h0) begin
        fail($sformatf("reg_rdata is %08h outside an acknowledge cycle", data));
      end
    end
    ack_previous = ack && reg_rst_n;
    core_low_previous_edge = !rst_n;
    previous_reg_edge_time = $realtime;

    // First edge that may sample the request
    if (xfer_pending && xfer_first_edge < 0 && reg_req && reg_rst_n && reg_since_release >= 3)
      xfer_first_edge = reg_edge;
  end

  function automatic void check_latency();
    longint rise = reg_edge - xfer_first_edge;
    longint most = 7;
    if (xfer_addr == MATRIX_DATA)
      most += longint'($ceil(290.0 * clk_period / reg_period));
    else if (xfer_addr >= TARGET && xfer_addr < TARGET + 256)
      most += longint'($ceil(32.0 * clk_period / reg_period));
    if (xfer_first_edge < 0 || rise < 3) begin
      fail($sformatf("%s acknowledged at edge %0d of the transfer, before the crossing can have made it", register_name(xfer_addr), rise));
    end else if (xfer_core_reset) begin
      // Allow one edge for the core's release and three for the port's own
      if (reg_since_core_rise > most + 5)
        fail($sformatf("%s acknowledged %0d reg_clk edges after the core reset ended", register_name(xfer_addr), reg_since_core_rise));
    end else if (rise > most) begin
      fail($sformatf("%s acknowledged at edge %0d of the transfer, outside 3 to %0d (a transfer takes 4 to 8 cycles)",
                     register_name(xfer_addr), rise, most));
    end
  endfunction

  // Stream driver
  always @(negedge clk) begin
    if (pix_tvalid && ((stream_own && own_sent > own_offer) || (!stream_own && beats_sent > offer_index)))
      pix_tvalid = 1'b0;
    if (!pix_tvalid) begin
      logic [31:0] noise = random32();
      pix_tdata = noise;
      pix_tlast = noise[7];
      if (stream_enable && stream_own && own_sent < own_stop && (force_offer || random8() < valid_p)) begin
        own_offer = own_sent;
        {pix_tlast, pix_tdata} = own_beat(own_offer);
        pix_tvalid = 1'b1;
        force_offer = 1'b0;
      end else if (stream_enable && !stream_own && beats_sent < stream_limit && beats_sent < beat_count &&
                   (force_offer || random8() < valid_p)) begin
        offer_index = beats_sent;
        {pix_tlast, pix_tdata} = beat_word[offer_index];
        pix_tvalid = 1'b1;
        force_offer = 1'b0;
      end
    end
    res_tready = random8() < tready_p;
  end

  // Own beats for the reset checks, with two framing errors when asked for
  function automatic logic [32:0] own_beat(int index);
    int pixel = index / 16;
    int word = index % 16;
    logic last = (word == 15);
    if (own_listed)
      return race_word[index == 0 ? 0 : 1 + (index - 1) % RACE_BEATS];
    if (own_error_plan > 0 && pixel == own_error_plan + 1 && word == 5)
      last = 1'b1;
    if (own_error_plan > 0 && pixel == own_error_plan + 3 && word == 15)
      last = 1'b0;
    return {last, 16'(1000 + 37 * pixel + 2 * word + 1), 16'(1000 + 37 * pixel + 2 * word)};
  endfunction

  // Register transfer, holding the request until the end of the acknowledge cycle
  task automatic reg_access(input bit we, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked, input bit immediate = 1'b0);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1'b1;
    if (!immediate) begin
      @(negedge reg_clk);
      if (random8() < 48) begin
        reg_req = 1'b0;
        @(negedge reg_clk);
      end
    end
    reg_we = we;
    reg_addr = address;
    reg_wdata = we ? data : random32();
    reg_req = 1'b1;
    xfer_we = we;
    xfer_addr = address;
    xfer_first_edge = -1;
    xfer_core_reset = !rst_n || core_since_rise <= 3;
    xfer_raise_cycle = cycle;
    xfer_done = 1'b0;
    xfer_abandoned = 1'b0;
    xfer_pending = 1'b1;
    xfer_count++;
    if (we && address == CTRL && data[0])
      note_start_request();
    wait (xfer_done || xfer_abandoned);
    rdata = xfer_rdata;
    acked = xfer_done;
    if (acked && we)
      note_write(address, data);
    if (acked && !we && address == MATRIX_DATA)
      note_matrix_read(rdata);
    if (!acked && we)
      forget_write(address);
    reg_busy = 1'b0;
  endtask

  always @(negedge reg_clk) begin
    if (!reg_busy && !xfer_pending && reg_req) begin
      logic [31:0] noise = random32();
      reg_req = 1'b0;
      reg_we = noise[0];
      reg_addr = noise[12:3];
      reg_wdata = random32();
    end
  end

  function automatic void note_start_request();
    // The detector may start taking pixels from here on
    no_consume = 1'b0;
    results_allowed = 1'b1;
  endfunction

  function automatic void note_write(logic [9:0] address, logic [31:0] data);
    if (address == CTRL) begin
      if (data[0] && !shadow_run) begin
        start_since_result = 1'b1;
        ever_started = 1'b1;
      end
      shadow_run = data[0];
      shadow_run_known = 1'b1;
      matrix_epoch++;
    end else if (address == K) begin
      shadow_k = (data[3:0] < 4'd6) ? 32'd6 : (data[3:0] > 4'd12) ? 32'd12 : {28'h0, data[3:0]};
      shadow_k_known = 1'b1;
    end else if (address == RX_THRESHOLD) begin
      shadow_rx_threshold = {16'h0, data[15:0]};
      shadow_rx_known = 1'b1;
    end else if (address >= TARGET_THRESHOLD && address < TARGET_THRESHOLD + 8) begin
      shadow_target_threshold[address - TARGET_THRESHOLD] = {16'h0, data[15:0]};
      shadow_target_threshold_known[address - TARGET_THRESHOLD] = 1'b1;
    end else if (address == MATRIX_INDEX) begin
      shadow_matrix_index = {22'h0, data[9:0]};
      shadow_matrix_index_known = 1'b1;
    end else if (address == DITHER) begin
      shadow_dither = {29'h0, data[2:0]};
      shadow_dither_known = 1'b1;
    end else if (address >= TARGET && address < TARGET + 256) begin
      shadow_target[address - TARGET] = data;
      shadow_target_known[address - TARGET] = 1'b1;
      target_writes++;
    end
  endfunction

  function automatic void forget_write(logic [9:0] address);
    if (address == CTRL) shadow_run_known = 1'b0;
    else if (address == K) shadow_k_known = 1'b0;
    else if (address == RX_THRESHOLD) shadow_rx_known = 1'b0;
    else if (address >= TARGET_THRESHOLD && address < TARGET_THRESHOLD + 8) shadow_target_threshold_known[address - TARGET_THRESHOLD] = 1'b0;
    else if (address == MATRIX_INDEX) shadow_matrix_index_known = 1'b0;
    else if (address == DITHER) shadow_dither_known = 1'b0;
    else if (address >= TARGET && address < TARGET + 256) shadow_target_known[address - TARGET] = 1'b0;
  endfunction

  function automatic void note_matrix_read(logic [31:0] value);
    int index = int'(shadow_matrix_index[9:0]);
    matrix_reads++;
    if (!shadow_matrix_index_known)
      return;
    matrix_value[index] = value;
    matrix_read_epoch[index] = matrix_epoch;
  endfunction

  function automatic void core_reset_shadows();
    shadow_run = 1'b0;
    shadow_run_known = 1'b1;
    shadow_k = 32'd6;
    shadow_k_known = 1'b1;
    shadow_rx_threshold = 32'hFFFF;
    shadow_rx_known = 1'b1;
    for (int q = 0; q < 8; q++) begin
      shadow_target_threshold[q] = 32'hFFFF;
      shadow_target_threshold_known[q] = 1'b1;
    end
    shadow_matrix_index = 32'h0;
    shadow_matrix_index_known = 1'b1;
    shadow_dither = 32'h0;
    shadow_dither_known = 1'b1;
  endfunction

  // Checked reads
  task automatic read_check(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string what, input bit immediate = 1'b0);
    logic [31:0] value;
    bit acked;
    reg_access(1'b0, address, 32'h0, value, acked, immediate);
    if (!acked)
      fail($sformatf("%s: read of %s got no acknowledge", what, register_name(address)));
    else if (((value ^ expected) & mask) != 32'h0)
      fail($sformatf("%s: %s reads %08h, expected %08h under mask %08h", what, register_name(address), value, expected, mask));
  endtask

  task automatic write_checked(logic [9:0] address, logic [31:0] data, string what);
    logic [31:0] value;
    bit acked;
    reg_access(1'b1, address, data, value, acked);
    if (!acked)
      fail($sformatf("%s: write of %s got no acknowledge", what, register_name(address)));
  endtask

  // Resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_resets++;
    if (xfer_pending)
      xfer_core_reset = 1'b1;
    frame_dropping = 1'b1;
    frame_after_reset = 1'b1;
    frame_beat = 0;
    frame_drops = 0;
    frame_complete = 0;
    no_consume = 1'b1;
    results_allowed = 1'b0;
    hold_pending = 1'b0;
    have_previous = 1'b0;
    start_since_result = 1'b1;
    results_since_start = 0;
    results_since_reset = 0;
    matrix_epoch++;
    core_reset_shadows();
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    if (xfer_pending) begin
      xfer_pending = 1'b0;
      xfer_abandoned = 1'b1;
      abandoned_count++;
    end
  endtask

  task automatic hold_core_reset(int length, int release_line);
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    force_offer = 1'b1;
    if (release_line >= 0)
      release_stream(release_line);
  endtask

  task automatic hold_reg_reset(int length);
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic release_stream(int line);
    stream_limit = next_stop[line + 1];
  endtask

  // Script actions
  task automatic do_write(logic [9:0] address, logic [31:0] data);
    write_checked(address, data, "script");
    if (address != MATRIX_INDEX && !(address >= TARGET && address < TARGET + 256))
      $display("config: %s = 0x%0h at cycle %0d", register_name(address), data, cycle);
  endtask

  task automatic do_reset_core(int length, int line);
    @(negedge clk);
    $display("reset: rst_n low for %0d cycles at cycle %0d", length, cycle);
    assert_core_reset();
    fork
      hold_core_reset(length, line);
      begin
        // Read during the reset, and again once it ends
        read_check(K, 32'd6, 32'hFFFF_FFFF, "read of K across a core reset");
        read_check(CTRL, 32'h0, 32'hFFFF_FFFF, "read of CTRL after a core reset");
      end
    join
  endtask

  task automatic do_reset_reg(int length);
    @(negedge reg_clk);
    $display("reset: reg_rst_n low for %0d reg_clk cycles at cycle %0d", length, cycle);
    assert_reg_reset();
    hold_reg_reset(length);
    read_check(K, shadow_k, shadow_k_known ? 32'hFFFF_FFFF : 32'h0, "read of K in the first cycle after a register-port reset", 1'b1);
  endtask

  task automatic do_reset_both(int core_length, int reg_length, int line);
    @(negedge clk);
    $display("reset: rst_n low for %0d cycles and reg_rst_n for %0d reg_clk cycles at cycle %0d", core_length, reg_length, cycle);
    assert_core_reset();
    assert_reg_reset();
    fork
      hold_core_reset(core_length, line);
      begin
        hold_reg_reset(reg_length);
        read_check(K, 32'd6, 32'hFFFF_FFFF, "read of K in the first cycle after both resets", 1'b1);
      end
    join
  endtask

  task automatic wait_quiet();
    longint since = cycle;
    while (cycle - ((last_result_cycle > since) ? last_result_cycle : since) < QUIET_CYCLES)
      @(posedge clk);
  endtask

  // Wait for every result expected so far, then for the silence of a drained detector
  task automatic quiet_point(int beat);
    int expected = -1;
    int index = quiet_index;
    quiet_index++;
    if (quiet_count >= 0 && index < quiet_count) begin
      if (quiet_beat[index] != beat)
        fail($sformatf("quiet.txt line %0d is for beat %0d, the script stops at beat %0d", index + 1, quiet_beat[index], beat));
      expected = quiet_results[index];
    end
    if (expected >= 0 && cur_seg < seg_count && !seg_prefix[cur_seg]) begin
      while (seg_first[cur_seg] + cur_seg_recv < expected && cur_seg_recv < seg_len[cur_seg])
        @(posedge clk);
      wait_quiet();
      if (seg_first[cur_seg] + cur_seg_recv != expected)
        fail($sformatf("quiet point before beat %0d: %0d results of the run's expected ones have arrived instead of %0d",
                       beat, seg_first[cur_seg] + cur_seg_recv, expected));
    end else begin
      wait_quiet();
    end
  endtask

  // Idle detector: nothing in flight and, when running, nothing waiting
  task automatic check_idle(string what);
    logic [31:0] mask = 32'hFF00_C0FA;
    logic [31:0] expected = 32'h0;
    if (tready_p == 0)
      return;
    if (shadow_run_known) begin
      mask |= 32'h1;
      expected |= {31'h0, shadow_run};
      if (shadow_run)
        mask |= 32'h3F00;
    end
    read_check(STATUS, expected, mask, what);
  endtask

  task automatic close_segment();
    if (cur_seg < seg_count && !seg_prefix[cur_seg]) begin
      while (cur_seg_recv < seg_len[cur_seg])
        @(posedge clk);
    end
    if (cur_seg < seg_count)
      $display("segment %0d: %0d of %0d results checked (%0s)", cur_seg, cur_seg_recv, seg_len[cur_seg], seg_prefix[cur_seg] ? "prefix" : "exact");
    cur_seg++;
    cur_seg_recv = 0;
  endtask

  task automatic run_script();
    bit first_segment = 1'b1;
    stream_limit = next_stop[0];
    for (int i = 0; i < line_count; i++) begin
      int n = line_n[i];
      int action = line_action[i];

      // Trigger
      if (line_trigger[i] == ON_BEAT) begin
        while (beats_sent < n)
          @(posedge clk);
      end else if (line_trigger[i] == ON_RESULT) begin
        // Results count as lines of expect.hex, so lines that a reset cut from an earlier segment count as passed
        while (cur_seg < seg_count && seg_first[cur_seg] + cur_seg_recv <= n)
          @(posedge clk);
      end else begin
        while (beats_sent < n)
          @(posedge clk);
        $display("quiet: stream stopped before beat %0d at cycle %0d, waiting for the detector to drain", n, cycle);
        quiet_point(n);
        check_idle("STATUS at a quiet point");
      end
      last_progress = cycle;

      // Action
      case (action)
        DO_WRITE: do_write(line_arg0[i][9:0], line_arg1[i]);
        DO_READ: read_check(line_arg0[i][9:0], line_arg1[i], 32'hFFFF_FFFF, $sformatf("script.txt line %0d", line_number[i]));
        DO_READM: read_check(line_arg0[i][9:0], line_arg1[i], line_arg2[i], $sformatf("script.txt line %0d", line_number[i]));
        DO_RESET_CORE: do_reset_core(int'(line_arg0[i]), i);
        DO_RESET_REG: do_reset_reg(int'(line_arg0[i]));
        DO_RESET_BOTH: do_reset_both(int'(line_arg0[i]), int'(line_arg1[i]), i);
        DO_TREADY: begin
          tready_p = int'(line_arg0[i]);
          $display("config: res_tready probability %0d/256 from cycle %0d", tready_p, cycle);
        end
        DO_VALID: begin
          valid_p = int'(line_arg0[i]);
          $display("config: pix_tvalid probability %0d/256 from cycle %0d", valid_p, cycle);
        end
        DO_SEGMENT: begin
          if (first_segment && skip_first_segment_line)
            $display("segment 0 begins at cycle %0d", cycle);
          else
            close_segment();
          first_segment = 1'b0;
        end
        DO_END: begin
          release_stream(i);
          while (beats_sent < beat_count)
            @(posedge clk);
          $display("end: all %0d beats sent at cycle %0d", beat_count, cycle);
          if (cur_seg < seg_count && !seg_prefix[cur_seg]) begin
            while (cur_seg_recv < seg_len[cur_seg])
              @(posedge clk);
          end
          wait_quiet();
          close_segment();
          return;
        end
        default: ;
      endcase
      release_stream(i);
    end
  endtask

  // Register contents at the end of a run
  task automatic register_sweep();
    logic [31:0] mask;
    logic [31:0] expected;
    int written = 0;
    $display("sweep: register read-back at cycle %0d", cycle);
    read_check(CTRL, {31'h0, shadow_run}, shadow_run_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFE, "sweep");
    read_check(K, shadow_k, shadow_k_known ? 32'hFFFF_FFFF : 32'hFFFF_FFF0, "sweep");
    read_check(RX_THRESHOLD, shadow_rx_threshold, shadow_rx_known ? 32'hFFFF_FFFF : 32'hFFFF_0000, "sweep");
    for (int q = 0; q < 8; q++)
      read_check(TARGET_THRESHOLD + 10'(q), shadow_target_threshold[q], shadow_target_threshold_known[q] ? 32'hFFFF_FFFF : 32'hFFFF_0000, "sweep");
    read_check(MATRIX_INDEX, shadow_matrix_index, shadow_matrix_index_known ? 32'hFFFF_FFFF : 32'hFFFF_FC00, "sweep");
    read_check(DITHER, shadow_dither, shadow_dither_known ? 32'hFFFF_FFFF : 32'hFFFF_FFF8, "sweep");
    read_check(DROPS, 32'(frame_drops > 65535 ? 65535 : frame_drops), 32'hFFFF_FFFF, "sweep, against the bench's own framing count");
    read_check(RESULTS, start_since_result ? 32'h0 : 32'(results_since_start), 32'hFFFF_FFFF, "sweep, against the results received since the start");

    // Status bits that the bench knows
    mask = 32'hFF00_C0FA;
    expected = 32'h0;
    if (no_consume && start_since_result && !results_allowed) begin
      mask |= 32'h4;
    end else if (fault_seen && !start_since_result) begin
      mask |= 32'h4;
      expected |= 32'h4;
    end
    if (shadow_run_known) begin
      mask |= 32'h1;
      expected |= {31'h0, shadow_run};
    end
    if (no_consume) begin
      mask |= 32'h3F00;
      expected |= 32'(frame_complete) << 8;
    end else if (shadow_run_known && shadow_run) begin
      mask |= 32'h3F00;
    end
    read_check(STATUS, expected, mask, "sweep");

    // Target words written in this run
    for (int w = 0; w < 256; w++) begin
      if (shadow_target_known[w]) begin
        read_check(TARGET + 10'(w), shadow_target[w], 32'hFFFF_FFFF, "sweep");
        written++;
      end
    end

    // Field widths and the clamp of k
    write_checked(K, 32'h0, "sweep");
    read_check(K, 32'd6, 32'hFFFF_FFFF, "sweep after K = 0");
    write_checked(K, 32'd5, "sweep");
    read_check(K, 32'd6, 32'hFFFF_FFFF, "sweep after K = 5");
    write_checked(K, 32'd13, "sweep");
    read_check(K, 32'd12, 32'hFFFF_FFFF, "sweep after K = 13");
    write_checked(K, 32'd15, "sweep");
    read_check(K, 32'd12, 32'hFFFF_FFFF, "sweep after K = 15");
    write_checked(K, 32'd7, "sweep");
    read_check(K, 32'd7, 32'hFFFF_FFFF, "sweep after K = 7");
    write_checked(RX_THRESHOLD, 32'hFFFF_A5A5, "sweep");
    read_check(RX_THRESHOLD, 32'h0000_A5A5, 32'hFFFF_FFFF, "sweep");
    write_checked(TARGET_THRESHOLD + 10'd7, 32'h1234_5678, "sweep");
    read_check(TARGET_THRESHOLD + 10'd7, 32'h0000_5678, 32'hFFFF_FFFF, "sweep");
    write_checked(MATRIX_INDEX, 32'hFFFF_FFFF, "sweep");
    read_check(MATRIX_INDEX, 32'h0000_03FF, 32'hFFFF_FFFF, "sweep");
    write_checked(DITHER, 32'hFFFF_FFFD, "sweep");
    read_check(DITHER, 32'h0000_0005, 32'hFFFF_FFFF, "sweep");

    // Unmapped addresses, read-only registers and aliases
    read_check(10'h011, 32'h0, 32'hFFFF_FFFF, "sweep");
    read_check(10'h0FF, 32'h0, 32'hFFFF_FFFF, "sweep");
    read_check(10'h200, 32'h0, 32'hFFFF_FFFF, "sweep");
    read_check(10'h3FF, 32'h0, 32'hFFFF_FFFF, "sweep");
    write_checked(10'h201, 32'h0000_0009, "sweep");
    write_checked(10'h208, 32'h0000_1234, "sweep");
    write_checked(10'h0F0, 32'hFFFF_FFFF, "sweep");
    write_checked(DROPS, 32'h0000_5A5A, "sweep");
    write_checked(RESULTS, 32'h0000_A5A5, "sweep");
    read_check(10'h201, 32'h0, 32'hFFFF_FFFF, "sweep");
    read_check(10'h0F0, 32'h0, 32'hFFFF_FFFF, "sweep");
    read_check(K, shadow_k, shadow_k_known ? 32'hFFFF_FFFF : 32'hFFFF_FFF0, "sweep after a write to 0x201");
    read_check(TARGET_THRESHOLD, shadow_target_threshold[0], shadow_target_threshold_known[0] ? 32'hFFFF_FFFF : 32'hFFFF_0000, "sweep after a write to 0x208");
    read_check(DROPS, 32'(frame_drops > 65535 ? 65535 : frame_drops), 32'hFFFF_FFFF, "sweep after a write to DROPS");
    read_check(RESULTS, start_since_result ? 32'h0 : 32'(results_since_start), 32'hFFFF_FFFF, "sweep after a write to RESULTS");
    write_checked(TARGET + 10'd1, 32'hC3A5_0F1E, "sweep");
    write_checked(10'h301, 32'h1E0F_A5C3, "sweep");
    read_check(TARGET + 10'd1, 32'hC3A5_0F1E, 32'hFFFF_FFFF, "sweep after a write to 0x301");
    read_check(10'h301, 32'h0, 32'hFFFF_FFFF, "sweep");
    $display("sweep: registers, field widths, unmapped addresses and %0d target words read back", written);
  endtask

  // Symmetry and the diagonal of every matrix read in one sitting
  function automatic void check_matrix();
    int pairs = 0;
    int diagonal = 0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        int a = 32 * i + j;
        int b = 32 * j + i;
        if (matrix_read_epoch[a] < 0)
          continue;
        if (i == j) begin
          diagonal++;
          if (ever_started && $signed(matrix_value[a]) <= 0)
            fail($sformatf("matrix entry (%0d,%0d) on the diagonal is %0d", i, i, $signed(matrix_value[a])));
        end else if (j > i && matrix_read_epoch[b] == matrix_read_epoch[a]) begin
          pairs++;
          if (matrix_value[a] != matrix_value[b])
            fail($sformatf("matrix entries (%0d,%0d) = %08h and (%0d,%0d) = %08h differ", i, j, matrix_value[a], j, i, matrix_value[b]));
        end
      end
    end
    if (matrix_reads > 0)
      $display("matrix: %0d entries read, %0d symmetric pairs and %0d diagonal entries checked", matrix_reads, pairs, diagonal);
  endfunction

  // Throughput of the sustained workload
  function automatic void workload_figures();
    int first = 8;
    int last = received - 2;
    longint longest = 0;
    longint shortest = 1 << 30;
    longint span;
    if (received > MAX_RESULTS || last - first < 64) begin
      fail($sformatf("workload: %0d results leave fewer than 64 steady intervals", received));
      return;
    end
    for (int i = first + 1; i <= last; i++) begin
      longint interval = result_cycle[i] - result_cycle[i - 1];
      if (interval > longest)
        longest = interval;
      if (interval < shortest)
        shortest = interval;
    end
    span = result_cycle[last] - result_cycle[first];
    $display("workload: results %0d to %0d, intervals %0d to %0d cycles", first, last, shortest, longest);
    $display("FIGURE cycles_per_pixel %0.3f", real'(span) / real'(last - first));
    // The ports show no pass boundary, so the turnaround is taken as the longest
    // steady interval beyond the 256 streaming cycles of a pass.
    $display("FIGURE turnaround_cycles %0d", longest - 256);
    if (shortest < 256 || longest > 270)
      fail($sformatf("workload: a steady pixel took %0d to %0d cycles, outside 256 to 270", shortest, longest));
  endfunction

  // Resets across a register transfer, at every cycle offset
  task automatic reset_checks();
    real shifts [3] = '{0.0, 4.1, 7.7};
    logic [31:0] value;
    bit acked;
    longint start;
    int span;

    // Stop the detector before the bench's own beats start
    $display("resets: own checks begin at cycle %0d", cycle);
    @(negedge clk);
    assert_core_reset();
    stream_own = 1'b1;
    own_sent = 0;
    own_offer = 0;
    valid_p = 256;
    tready_p = 256;
    hold_core_reset(4, -1);

    // Length of an undisturbed write
    write_checked(K, 32'd8, "undisturbed write");
    span = int'(xfer_ack_cycle - xfer_raise_cycle) + 4;
    $display("resets: a write of K takes about %0d clk cycles, so reset starts span 0 to %0d", span - 4, span);

    for (int phase = 0; phase < 3; phase++) begin
      reg_stretch = shifts[phase];
      @(posedge reg_clk);
      @(posedge reg_clk);
      $display("resets: reg_clk phase moved by %0.1f ns", shifts[phase]);

      for (int offset = 0; offset <= span; offset++)
        core_reset_in_write(offset, K, 32'd7 + 32'(offset % 5), 1'b1);
      for (int offset = 0; offset <= span; offset++)
        core_reset_in_write(offset, TARGET + 10'd255, random32(), 1'b0);
      $display("resets: core reset at %0d offsets of a write, twice, checked", span + 1);

      // Core reset against the acknowledge, one clk cycle at a time
      for (int offset = 0; offset <= span; offset++)
        core_reset_in_write(offset, RX_THRESHOLD, 32'h1000 + 32'(random32() & 32'hFFF), 1'b1);
      for (int offset = 0; offset <= span; offset++)
        core_reset_in_write(offset, TARGET_THRESHOLD + 10'd5, 32'h2000 + 32'(random32() & 32'hFFF), 1'b1);
      for (int offset = 0; offset <= span; offset++)
        core_reset_in_read(offset, RX_THRESHOLD, 32'h3000 + 32'(random32() & 32'hFFF));
      $display("resets: core reset at %0d offsets of RX_THRESHOLD and TARGET_THRESHOLD[5] writes and an RX_THRESHOLD read checked", span + 1);

      for (int offset = 0; offset <= span; offset++)
        reg_reset_in_write(offset, RX_THRESHOLD, {16'h0, random32() >> 16});
      for (int offset = 0; offset <= span; offset++)
        reg_reset_in_write(offset, TARGET + 10'd254, random32());
      $display("resets: register-port reset at %0d offsets of a write, twice, checked", span + 1);

      // The FIFO fills while the detector is stopped
      start = cycle;
      while (frame_complete < 32 && cycle - start < 4000)
        @(posedge clk);
      repeat (64) @(posedge clk);
      if (frame_complete != 32)
        fail($sformatf("resets: the stopped detector's FIFO took %0d pixels instead of 32", frame_complete));
      read_check(STATUS, 32'(frame_complete) << 8, 32'hFFFF_FFFF, "full FIFO while stopped");
      read_check(DROPS, 32'(frame_drops), 32'hFFFF_FFFF, "full FIFO while stopped");
      read_check(RESULTS, 32'h0, 32'hFFFF_FFFF, "full FIFO while stopped");
      $display("resets: FIFO full with %0d pixels and pix_tready low", frame_complete);

      for (int offset = 0; offset <= span; offset += 2)
        both_resets_in_write(offset, K, 32'd9 + 32'(offset % 3));
      $display("resets: both resets at %0d offsets of a write checked", span / 2 + 1);
    end
    reg_stretch = 0.0;

    // Framing errors counted from a clean start
    own_error_plan = own_sent / 16 + 2;
    own_stop = 16 * (own_error_plan + 6);
    @(negedge clk);
    assert_core_reset();
    hold_core_reset(4, -1);
    start = cycle;
    while (own_sent < own_stop && cycle - start < 2000)
      @(posedge clk);
    repeat (8) @(posedge clk);
    read_check(DROPS, 32'(frame_drops), 32'hFFFF_FFFF, "drop count of an early pix_tlast, a short pixel and a missing pix_tlast");
    read_check(STATUS, 32'(frame_complete) << 8, 32'hFFFF_FFFF, "pixels kept around two framing errors");
    // An early pix_tlast leaves a short pixel behind it, so the plan makes three drops
    if (frame_drops != 3)
      fail($sformatf("resets: the own stream made %0d framing errors instead of 3", frame_drops));
    $display("resets: %0d drops and %0d kept pixels read back", frame_drops, frame_complete);
    own_error_plan = 0;
  endtask

  function automatic logic [31:0] reset_value(logic [9:0] address);
    if (address == K)
      return 32'd6;
    if (address == RX_THRESHOLD || (address >= TARGET_THRESHOLD && address < TARGET_THRESHOLD + 8))
      return 32'hFFFF;
    return 32'h0;
  endfunction

  // Transfer with rst_n falling offset clk cycles after reg_req rose
  task automatic transfer_with_core_reset(int offset, bit we, logic [9:0] address, logic [31:0] data,
                                          output logic [31:0] value, output bit acked, output string timeline,
                                          output bit reset_first);
    realtime fell = 0;
    longint raised = 0;
    longint reset_cycle = 0;
    string kind = "write";
    if (!we)
      kind = "read";
    fork
      reg_access(we, address, data, value, acked);
      begin
        wait (xfer_pending);
        raised = cycle;
        repeat (offset + 1) @(negedge clk);
        fell = $realtime;
        reset_cycle = cycle;
        assert_core_reset();
        hold_core_reset(4, -1);
      end
    join
    timeline = $sformatf("core reset at offset %0d (%s raised at cycle %0d, rst_n low from cycle %0d for 4 cycles, reg_ack sampled at cycle %0d)",
                         offset, kind, raised, reset_cycle, xfer_ack_cycle);
    if (!acked)
      fail($sformatf("%s: the %s of %s was never acknowledged", timeline, kind, register_name(address)));

    // The host's sampling of reg_ack decides, not the rise of reg_ack
    reset_first = !(xfer_ack_time < fell);
  endtask

  task automatic core_reset_in_write(int offset, logic [9:0] address, logic [31:0] data, bit cleared);
    logic [31:0] value;
    bit acked;
    bit reset_first;
    string timeline;
    transfer_with_core_reset(offset, 1'b1, address, data, value, acked, timeline, reset_first);
    if (cleared && !reset_first)
      read_check(address, reset_value(address), 32'hFFFF_FFFF, {"write acknowledged before the reset, ", timeline});
    else
      read_check(address, data, 32'hFFFF_FFFF, {"write acknowledged after the reset, ", timeline});
  endtask

  task automatic core_reset_in_read(int offset, logic [9:0] address, logic [31:0] data);
    logic [31:0] value;
    bit acked;
    bit reset_first;
    string timeline;
    write_checked(address, data, $sformatf("setup of a read cut at offset %0d", offset));
    transfer_with_core_reset(offset, 1'b0, address, 32'h0, value, acked, timeline, reset_first);
    if (!acked)
      return;
    if (reset_first && value != reset_value(address))
      fail($sformatf("%s: %s reads %08h, expected %08h, its value after the reset", timeline, register_name(address), value, reset_value(address)));
    if (!reset_first && value != data)
      fail($sformatf("%s: %s reads %08h, expected %08h, the value written before the reset", timeline, register_name(address), value, data));
  endtask

  task automatic reg_reset_in_write(int offset, logic [9:0] address, logic [31:0] data);
    logic [31:0] value;
    logic [31:0] earlier;
    bit written;
    bit acked;
    bit known;
    if (address == RX_THRESHOLD) begin
      earlier = shadow_rx_threshold;
      known = shadow_rx_known;
    end else begin
      earlier = shadow_target[address - TARGET];
      known = shadow_target_known[address - TARGET];
    end
    fork
      reg_access(1'b1, address, data, value, written);
      begin
        wait (xfer_pending);
        repeat (offset + 1) @(negedge clk);
        #0.5;
        assert_reg_reset();
        hold_reg_reset(4);
      end
    join

    // The order is free for a write that the reset abandoned
    reg_access(1'b0, address, 32'h0, value, acked, 1'b1);
    if (!acked)
      fail($sformatf("register-port reset at offset %0d: the read in the first cycle after it got no acknowledge", offset));
    else if (written && value != data)
      fail($sformatf("register-port reset at offset %0d: %s reads %08h after its write of %08h was acknowledged",
                     offset, register_name(address), value, data));
    else if (!written && known && value != data && value != earlier)
      fail($sformatf("register-port reset at offset %0d: %s reads %08h, neither the new %08h nor the old %08h",
                     offset, register_name(address), value, data, earlier));
    if (acked)
      note_write(address, value);
  endtask

  task automatic both_resets_in_write(int offset, logic [9:0] address, logic [31:0] data);
    logic [31:0] value;
    bit acked;
    fork
      reg_access(1'b1, address, data, value, acked);
      begin
        wait (xfer_pending);
        repeat (offset + 1) @(negedge clk);
        assert_core_reset();
        assert_reg_reset();
        fork
          hold_core_reset(4, -1);
          hold_reg_reset(4);
        join
      end
    join
    read_check(address, 32'd6, 32'hFFFF_FFFF, $sformatf("write cut by both resets at offset %0d", offset), 1'b1);
    note_write(address, 32'd6);
  endtask

  // Stop race on an idle detector
  function automatic bit read_stop_race();
    int fd = $fopen({case_dir, "/stop_race.txt"}, "r");
    string line;
    int beats = 0;
    int taken = 0;
    int kept = 0;
    bit ok = 1'b1;
    if (fd == 0) begin
      fail($sformatf("cannot open %s/stop_race.txt", case_dir));
      return 1'b0;
    end
    race_writes = 0;
    while ($fgets(line, fd) > 0) begin
      string words [8];
      logic [67:0] value;
      logic [31:0] address;
      if (is_comment(line))
        continue;
      if (split_words(line, words) != 3) begin
        ok = 1'b0;
      end else if (words[0] == "write" && race_writes < 512 && parse_hex(words[1], address) && parse_hex(words[2], race_data[race_writes])) begin
        race_address[race_writes] = address[9:0];
        race_writes++;
      end else if (words[0] == "beat" && beats <= RACE_BEATS && $sscanf(words[2], "%h", value) == 1) begin
        race_word[beats] = value[32:0];
        beats++;
      end else if (words[0] == "result" && words[1] == "taken" && taken < RACE_RESULTS && $sscanf(words[2], "%h", value) == 1) begin
        race_taken[taken] = value[63:0];
        taken++;
      end else if (words[0] == "result" && words[1] == "kept" && kept < RACE_RESULTS && $sscanf(words[2], "%h", value) == 1) begin
        race_kept[kept] = value[63:0];
        kept++;
      end else if (words[0] == "status" && words[1] == "taken") begin
        ok &= parse_hex(words[2], race_status_taken);
      end else if (words[0] == "status" && words[1] == "kept") begin
        ok &= parse_hex(words[2], race_status_kept);
      end else begin
        ok = 1'b0;
      end
      if (!ok) begin
        fail($sformatf("stop_race.txt line cannot be read: %s", line));
        break;
      end
    end
    $fclose(fd);
    if (ok && (beats != 1 + RACE_BEATS || taken != RACE_RESULTS || kept != RACE_RESULTS)) begin
      fail($sformatf("stop_race.txt has %0d beats and %0d and %0d results", beats, taken, kept));
      ok = 1'b0;
    end
    return ok;
  endfunction

  task automatic stop_race_checks();
    realtime first_edge;
    realtime period;
    int accepted [2];
    if (!read_stop_race())
      return;
    $display("stop race: own checks begin at cycle %0d", cycle);

    // Empty the FIFO with a core reset, then load the configuration and the targets
    @(negedge clk);
    assert_core_reset();
    stream_own = 1'b1;
    own_listed = 1'b1;
    own_sent = 0;
    own_offer = 0;
    own_stop = 0;
    valid_p = 256;
    tready_p = 256;
    hold_core_reset(4, -1);
    for (int w = 0; w < race_writes; w++)
      write_checked(race_address[w], race_data[w], "stop race setup");
    own_stop = 1;
    while (own_sent < 1)
      @(posedge clk);

    // Clock phase, for the plan of each race
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    period = $realtime - first_edge;

    accepted = '{0, 0};
    own_results = 1'b1;
    for (int offset = 6; offset <= 14; offset++)
      stop_race_trial(offset, first_edge, period, accepted);

    // A pixel completed after the acknowledge of RUN = 0 must wait for the start
    stop_race_trial(32, first_edge, period, accepted);
    own_results = 1'b0;
    own_listed = 1'b0;
    stream_own = 1'b0;
    $display("stop race: %0d trials with the race pixel processed by the stop, %0d with it kept for the start",
             accepted[0], accepted[1]);
  endtask

  function automatic realtime clk_edge_distance(realtime moment, realtime first_edge, realtime period);
    realtime earlier = first_edge + $floor((moment - first_edge) / period) * period;
    return (moment - earlier < earlier + period - moment) ? moment - earlier : earlier + period - moment;
  endfunction

  task automatic stop_race_trial(int offset, realtime first_edge, realtime period, ref int accepted [2]);
    int base = own_sent;
    longint start;
    realtime picked;
    realtime raised;
    int edges;
    logic [31:0] value;
    bit acked;
    bit taken = 1'b1;
    bit kept = 1'b1;
    int after_ack;
    int measured;
    string order;

    // Start from the initial state and let the lead pixels drain
    own_received = 0;
    write_checked(CTRL, 32'h0, "stop race");
    write_checked(CTRL, 32'h1, "stop race");
    own_stop = base + 16 * RACE_LEAD;
    start = cycle;
    while (own_received < RACE_LEAD && cycle - start < 4000)
      @(posedge clk);
    repeat (100) @(posedge clk);
    read_check(STATUS, 32'h1, 32'h0000_3F03, $sformatf("stop race at offset %0d, idle after the lead pixels", offset));

    // Pick a reg_clk edge that, like the one four cycles on, lies clear of every clk edge
    do begin
      @(negedge reg_clk);
      picked = $realtime;
      raised = picked + 4.0 * reg_period;
      edges = int'($floor((raised - first_edge) / period)) - int'($floor((picked - first_edge) / period));
    end while (clk_edge_distance(picked, first_edge, period) < 1.0 || clk_edge_distance(raised, first_edge, period) < 1.0);

    // Raise reg_req for RUN = 0 and time the race pixel so that its beat 15 is taken offset cycles later
    fork
      begin
        repeat (4) @(negedge reg_clk);
        reg_access(1'b1, CTRL, 32'h0, value, acked, 1'b1);
      end
      begin
        repeat (edges + offset - 16) @(posedge clk);
        own_stop = base + 16 * (RACE_LEAD + 1);
      end
    join
    while (own_sent < base + 16 * (RACE_LEAD + 1))
      @(posedge clk);
    if (!acked)
      fail($sformatf("stop race at offset %0d: the write of CTRL = 0 was never acknowledged", offset));
    measured = int'(own_take_cycle - xfer_raise_cycle);
    after_ack = int'(own_take_cycle - xfer_ack_cycle);
    if (measured != offset)
      fail($sformatf("stop race: beat 15 of the race pixel was taken %0d cycles after reg_req rose instead of %0d", measured, offset));

    // Start again on the next pixels
    repeat (1500) @(posedge clk);
    write_checked(CTRL, 32'h1, "stop race");
    own_stop = base + RACE_BEATS;
    start = cycle;
    while (own_received < RACE_RESULTS && cycle - start < 6000)
      @(posedge clk);
    repeat (300) @(posedge clk);

    // Either legal order, never a mix
    for (int r = 0; r < RACE_RESULTS; r++) begin
      taken &= (own_received == RACE_RESULTS && own_result[r] == race_taken[r]);
      kept &= (own_received == RACE_RESULTS && own_result[r] == race_kept[r]);
    end
    if (taken && after_ack > 0) begin
      order = "the stop processed a pixel completed after reg_ack";
      fail($sformatf("stop race at offset %0d: the race pixel completed %0d cycles after reg_ack of RUN = 0 was sampled and still gave a result before the start",
                     offset, after_ack));
    end else if (taken) begin
      order = "the stop processed the race pixel";
      accepted[0]++;
      read_check(RESULTS, RACE_NEXT, 32'hFFFF_FFFF, $sformatf("stop race at offset %0d, %s", offset, order));
      read_check(STATUS, race_status_taken, 32'h00FF_3F07, $sformatf("stop race at offset %0d, %s", offset, order));
    end else if (kept) begin
      order = "the race pixel waited for the start";
      accepted[1]++;
      read_check(RESULTS, RACE_NEXT + 1, 32'hFFFF_FFFF, $sformatf("stop race at offset %0d, %s", offset, order));
      read_check(STATUS, race_status_kept, 32'h00FF_3F07, $sformatf("stop race at offset %0d, %s", offset, order));
    end else begin
      order = "neither legal order";
      fail($sformatf("stop race at offset %0d: %0d results match neither the race pixel processed by the stop nor kept for the start",
                     offset, own_received));
      for (int r = 0; r < RACE_RESULTS && r < own_received; r++) begin
        if (own_result[r] == race_taken[r] && own_result[r] == race_kept[r])
          continue;
        $display("  result %0d  got   %s", r, field_text(own_result[r]));
        $display("            taken %s", field_text(race_taken[r]));
        $display("            kept  %s", field_text(race_kept[r]));
      end
    end
    $display("stop race: beat 15 taken %0d cycles after reg_req rose, %0d results, %s", measured, own_received, order);
  endtask

  // Main sequence
  initial begin
    int core_length;
    int reg_length;
    if (!$value$plusargs("run=%s", run_name))
      run_name = "";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 13.333;
    case_dir = {case_dir, "/", run_name};
    if (run_name == "")
      fail("no +run=<name> given");

    read_beats();
    expect_count = read_hex_file("expect.hex", 64, MAX_RESULTS, expect_word);
    mask_count = read_hex_file("mask.hex", 64, MAX_RESULTS, expect_mask);
    if (mask_count != expect_count)
      fail($sformatf("mask.hex has %0d lines for %0d expected results", mask_count, expect_count));
    read_script();
    read_segments();
    read_quiets();
    watchdog_cycles = 200000 + 40 * longint'(beat_count) + 400 * longint'(expect_count) + 200 * longint'(line_count);
    if (run_name == "resets")
      watchdog_cycles += 400000;
    $display("run %s: %0d beats, %0d results to check in %0d segments, %0d script lines, clk %0.3f ns, reg_clk %0.1f ns, watchdog %0d cycles",
             run_name, beat_count, expect_count, seg_count, line_count, clk_period, reg_period, watchdog_cycles);
    if (errors > 0)
      finish_fail();
    config_done = 1'b1;

    // Both resets from the start, at their minimum length in the resets run
    core_length = (run_name == "resets") ? 4 : 8;
    reg_length = (run_name == "resets") ? 4 : 6;
    @(negedge clk);
    assert_core_reset();
    assert_reg_reset();
    fork
      hold_core_reset(core_length, -1);
      hold_reg_reset(reg_length);
    join
    repeat (4) @(posedge clk);
    last_progress = cycle;
    stream_enable = 1'b1;

    run_script();
    register_sweep();
    check_matrix();
    if (run_name == "workload")
      workload_figures();
    if (run_name == "resets")
      reset_checks();
    if (run_name == "limits")
      stop_race_checks();

    if (errors > 0) begin
      finish_fail();
    end else begin
      finished = 1'b1;
      summary();
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
