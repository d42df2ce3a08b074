// Self-checking testbench of sic_demod, driven by the cases in tests/cases
`timescale 1ns/1ps

module sic_demod_tb;

  localparam int WINDOW_WORDS = 3072;
  localparam logic [31:0] ID_VALUE = 32'h51C0_0001;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_PASS_STATE = 16'h0007;
  localparam logic [15:0] ADDR_PASS_CYCLES_MAX = 16'h0008;
  localparam logic [15:0] ADDR_CONTEXT_PROBE = 16'h1400;

  // Clocks
  real clk_period_ns = 8.4771;
  real reg_clk_period_ns = 20.0;
  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.4771;
    end
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(reg_clk_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports
  logic        rst_n = 1;
  logic        reg_rst_n = 1;
  logic        fe_valid = 0;
  logic        fe_strobe = 0;
  logic [31:0] fe_data = '0;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic [7:0]  dec_tag;
  logic        dec_ready = 0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_start = 0;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  sic_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .fe_valid   (fe_valid),
    .fe_strobe  (fe_strobe),
    .fe_data    (fe_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_tag    (dec_tag),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  longint assertion_checks;
  int assertion_failures;

  sic_demod_port_checks u_checks (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_tag    (dec_tag),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .checks     (assertion_checks),
    .failures   (assertion_failures)
  );

  // Run state and error accounting
  string test_name = "";
  string case_dir = "";
  int bench_errors = 0;
  int word_mismatches = 0;
  int read_mismatches = 0;
  longint words_compared = 0;
  longint symbols_compared = 0;
  int reads_compared = 0;
  int words_dropped = 0;

  // Debug output: more mismatch lines, or every word of one tag (256 for all)
  int print_limit = 20;
  int trace_tag = -1;

  initial begin
    if (!$value$plusargs("print_limit=%d", print_limit)) begin
      print_limit = 20;
    end
    if (!$value$plusargs("trace_tag=%h", trace_tag)) begin
      trace_tag = -1;
    end
  end

  function automatic void bench_error(string text);
    bench_errors++;
    $display("BENCH ERROR at %0t (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  // Watchdog
  longint watchdog_cycles = 2000000;

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 2000000;
    end
  end

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("BENCH ERROR: watchdog expired after %0d cycles", watchdog_cycles);
      finish_run(1);
    end
  end

  // Decoder ready patterns
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_SPELLS, READY_SPARSE} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  logic [31:0] ready_state = 32'h1234_5679;
  int ready_spell = 0;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: begin
        dec_ready <= 1'b1;
      end
      READY_RANDOM: begin
        ready_state = next_random(ready_state);
        dec_ready <= ready_state[16];
      end
      READY_SPARSE: begin
        ready_state = next_random(ready_state);
        dec_ready <= ready_state[19:16] == 4'd0;
      end
      default: begin
        if (ready_spell > 0) begin
          ready_spell = ready_spell - 1;
        end else begin
          ready_state = next_random(ready_state);
          if (dec_ready) begin
            ready_spell = 300 + int'(ready_state % 301);
            dec_ready <= 1'b0;
          end else begin
            ready_spell = 500 + int'(ready_state % 1501);
            dec_ready <= 1'b1;
          end
        end
      end
    endcase
  end

  // Front-end feeder
  logic [31:0] fill_words [WINDOW_WORDS];
  int  fill_seq_count = 0;
  int  fill_seq = -1;
  int  fill_cycles_per_word = 1;
  int  fill_length = WINDOW_WORDS;
  int  fill_index = 0;
  int  fill_gap = 0;
  bit  fill_active = 0;
  bit  fill_busy = 0;
  bit  force_word = 0;
  int  driven_seq = -1;
  int  driven_index = -1;
  int  burst_left = 0;
  bit  driven_burst = 0;
  longint fill_end_cycle [int];

  always @(negedge clk) begin
    fe_valid <= 1'b0;
    fe_strobe <= 1'b0;
    driven_index = -1;
    driven_burst = 0;
    if (burst_left > 0) begin
      // Each strobe of a burst is a one-word window of its own
      fe_valid <= 1'b1;
      fe_strobe <= 1'b1;
      fe_data <= fill_words[0];
      driven_seq = fill_seq_count;
      fill_seq_count++;
      driven_index = 0;
      driven_burst = 1;
      burst_left = burst_left - 1;
    end else if (fill_active) begin
      // A strobe is never pulled forward, because the core takes one only
      // from the third edge after its reset ends.
      if (fill_gap > 0 && !(force_word && fill_index != 0)) begin
        fill_gap = fill_gap - 1;
      end else begin
        fe_valid <= 1'b1;
        fe_strobe <= (fill_index == 0);
        fe_data <= fill_words[fill_index];
        driven_seq = fill_seq;
        driven_index = fill_index;
        fill_index = fill_index + 1;
        fill_gap = fill_cycles_per_word - 1;
        if (fill_index == fill_length) begin
          fill_active = 0;
        end
      end
    end else if (force_word) begin
      // Lone word after a reset
      fe_valid <= 1'b1;
      fe_data <= 32'h5A5A_A5A5;
    end else if (fill_gap > 0) begin
      fill_gap = fill_gap - 1;
    end
    force_word = 0;
  end

  // Windows are counted as the core counts them: complete, opened by a strobe
  // since the last core reset, and fed while CTRL.ENABLE was set.
  bit  ctrl_enable = 0;
  bit  strobe_since_reset = 0;
  int  window_count = 0;
  int  window_count_seq [int];
  int  strobe_count = 0;
  int  fill_window_w [int];
  longint strobe_cycle [int];

  always @(posedge clk) begin
    if (fe_valid && driven_index == 0) begin
      strobe_since_reset = rst_n;
      if (rst_n) begin
        fill_window_w[driven_seq] = strobe_count % 8;
        strobe_cycle[strobe_count] = cycle;
        strobe_count++;
      end
    end
    if (fe_valid && driven_burst) begin
      if (burst_left == 0) begin
        fill_busy = 0;
      end
    end else if (fe_valid && driven_index == fill_length - 1 && fill_length < WINDOW_WORDS) begin
      fill_busy = 0;
    end
    if (fe_valid && driven_index == WINDOW_WORDS - 1) begin
      if (rst_n) begin
        fill_end_cycle[driven_seq] = cycle;
        if (strobe_since_reset && ctrl_enable) begin
          window_count_seq[window_count] = driven_seq;
          window_count++;
        end
      end
      fill_busy = 0;
    end
  end

  task automatic load_window(string file_name, output bit ok);
    int fd;
    int count;
    string line;
    logic [31:0] value;
    ok = 0;
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      bench_error({"cannot open window file ", file_name});
      return;
    end
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (is_blank_or_comment(line)) begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        bench_error({"unparsed line in ", file_name, ": ", line});
        $fclose(fd);
        return;
      end
      if (count < WINDOW_WORDS) begin
        fill_words[count] = value;
      end
      count++;
    end
    $fclose(fd);
    if (count != WINDOW_WORDS) begin
      bench_error($sformatf("%s holds %0d words instead of %0d", file_name, count, WINDOW_WORDS));
      return;
    end
    ok = 1;
  endtask

  task automatic wait_fill_done();
    while (fill_busy) begin
      @(posedge clk);
    end
  endtask

  // A fill of fewer words than a window leaves it short
  task automatic start_fill(string file_name, int cycles_per_word, int words = WINDOW_WORDS);
    bit ok;
    wait_fill_done();
    @(posedge clk);
    load_window(file_name, ok);
    if (!ok) begin
      return;
    end
    fill_seq = fill_seq_count;
    fill_seq_count++;
    fill_cycles_per_word = (cycles_per_word < 1) ? 1 : cycles_per_word;
    fill_length = (words < 1 || words > WINDOW_WORDS) ? WINDOW_WORDS : words;
    fill_index = 0;
    fill_busy = 1;
    fill_active = 1;
  endtask

  task automatic start_strobes(int count);
    wait_fill_done();
    @(posedge clk);
    fill_busy = 1;
    burst_left = count;
  endtask

  // Register port master
  int reg_timeout = 20000;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit start_now = 0);
    if (!start_now) begin
      @(negedge reg_clk);
    end
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;

    wait_reg_ack(addr, rdata);
    end_reg_access(addr);
  endtask

  task automatic wait_reg_ack(logic [15:0] addr, output logic [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout) begin
        bench_error($sformatf("no reg_ack for the access to %04h", addr));
        finish_run(1);
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
  endtask

  task automatic end_reg_access(logic [15:0] addr);
    int waited;
    @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout) begin
        bench_error($sformatf("reg_ack stuck high after the access to %04h", addr));
        finish_run(1);
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic compare_read(logic [15:0] addr, logic [31:0] data, logic [31:0] expected,
                              logic [31:0] mask);
    reads_compared++;
    if ((data & mask) !== expected) begin
      read_mismatches++;
      if (read_mismatches <= print_limit) begin
        $display("MISMATCH read %04h at cycle %0d: got %08h, mask %08h, expected %08h",
                 addr, cycle, data, mask, expected);
      end
    end
  endtask

  // Pass figures
  int pass_cycles_max = 0;

  task automatic read_pass_cycles();
    logic [31:0] data;
    reg_read(ADDR_PASS_CYCLES_MAX, data);
    if (int'(data[15:0]) > pass_cycles_max) begin
      pass_cycles_max = int'(data[15:0]);
    end
    if (int'(data[31:16]) > pass_cycles_max) begin
      pass_cycles_max = int'(data[31:16]);
    end
  endtask

  // Expected words, one queue per tag
  logic [31:0] expect_data [256][$];
  int          expect_seq [256][$];
  int          seq_left [int];
  longint      seq_last_cycle [int];
  bit          seq_truncatable [int];
  bit          seq_stopped [int];

  // Symbol-level state of a tag whose window was stopped
  bit          symbol_mode [256];
  logic [7:0]  symbol_expect [256][$];
  int          symbol_stop_count [256];
  int          symbol_index [256];
  bit          symbol_erasing [256];

  function automatic bit is_blank_or_comment(string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line[i];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        continue;
      end
      if (character == "#") begin
        return 1;
      end
      if (character == "/" && i + 1 < line.len() && line[i + 1] == "/") begin
        return 1;
      end
      return 0;
    end
    return 1;
  endfunction

  // Case files
  task automatic load_expect(string file_name, output bit ok);
    int fd;
    string line;
    logic [31:0] tag;
    logic [31:0] data;
    int seq;
    int total;
    ok = 0;
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      bench_error({"cannot open ", file_name});
      return;
    end
    total = 0;
    while ($fgets(line, fd) != 0) begin
      if (is_blank_or_comment(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h %d", tag, data, seq) != 3 || tag > 255) begin
        bench_error({"unparsed line in ", file_name, ": ", line});
        $fclose(fd);
        return;
      end
      if (expect_seq[tag].size() > 0 && seq < expect_seq[tag][$]) begin
        bench_error({"SEQ goes back within a tag in ", file_name, ": ", line});
        $fclose(fd);
        return;
      end
      expect_data[tag].push_back(data);
      expect_seq[tag].push_back(seq);
      if (!seq_left.exists(seq)) begin
        seq_left[seq] = 0;
      end
      seq_left[seq] = seq_left[seq] + 1;
      total++;
    end
    $fclose(fd);
    $display("BENCH expected words: %0d", total);
    ok = 1;
  endtask

  // Word and symbol comparison
  function automatic void word_mismatch(int tag, int seq, logic [31:0] expected, logic [31:0] data,
                                        string what);
    word_mismatches++;
    if (word_mismatches <= print_limit) begin
      $display("MISMATCH %s tag %02h seq %0d at cycle %0d: got %08h, expected %08h",
               what, tag, seq, cycle, data, expected);
    end
  endfunction

  function automatic void pop_expected(int tag, longint when);
    int seq;
    seq = expect_seq[tag][0];
    void'(expect_data[tag].pop_front());
    void'(expect_seq[tag].pop_front());
    seq_left[seq] = seq_left[seq] - 1;
    if (seq_left[seq] == 0) begin
      seq_last_cycle[seq] = when;
    end
  endfunction

  // Stopped window and the one after it, as one symbol list
  function automatic void enter_symbol_mode(int tag, int stop_seq, longint when);
    logic [31:0] data;
    symbol_expect[tag].delete();
    symbol_stop_count[tag] = 0;
    symbol_index[tag] = 0;
    symbol_erasing[tag] = 0;
    while (expect_seq[tag].size() > 0 &&
           (expect_seq[tag][0] == stop_seq || expect_seq[tag][0] == stop_seq + 1)) begin
      data = expect_data[tag][0];
      for (int i = 0; i < 4; i++) begin
        if (data[8*i +: 8] != 8'h80) begin
          symbol_expect[tag].push_back(data[8*i +: 8]);
          if (expect_seq[tag][0] == stop_seq) begin
            symbol_stop_count[tag]++;
          end
        end
      end
      pop_expected(tag, when);
    end
    symbol_mode[tag] = 1;
  endfunction

  function automatic void compare_symbols(int tag, logic [31:0] data);
    int index;
    logic [7:0] symbol;
    for (int i = 0; i < 4; i++) begin
      symbol = data[8*i +: 8];
      if (symbol == 8'h80) begin
        continue;
      end
      index = symbol_index[tag];
      symbols_compared++;
      if (index >= symbol_expect[tag].size()) begin
        word_mismatch(tag, -1, 32'h0, data, "extra symbol after a stopped window,");
        symbol_mode[tag] = 0;
        return;
      end
      if (index < symbol_stop_count[tag]) begin
        if (!symbol_erasing[tag] && symbol == symbol_expect[tag][index]) begin
          symbol_index[tag]++;
        end else if (symbol == 8'h00) begin
          symbol_erasing[tag] = 1;
          symbol_index[tag]++;
        end else begin
          word_mismatch(tag, -1, {24'h0, symbol_expect[tag][index]}, {24'h0, symbol},
                        $sformatf("symbol %0d of a stopped window,", index));
          symbol_index[tag]++;
        end
      end else begin
        if (symbol != symbol_expect[tag][index]) begin
          word_mismatch(tag, -1, {24'h0, symbol_expect[tag][index]}, {24'h0, symbol},
                        $sformatf("symbol %0d after a stopped window,", index));
        end
        symbol_index[tag]++;
      end
    end
    if (symbol_index[tag] >= symbol_expect[tag].size()) begin
      symbol_mode[tag] = 0;
    end
  endfunction

  function automatic bit head_is_stopped(int tag, output int stop_seq);
    int seq;
    stop_seq = -1;
    if (expect_seq[tag].size() == 0) begin
      return 0;
    end
    seq = expect_seq[tag][0];
    if (seq_stopped.exists(seq)) begin
      stop_seq = seq;
      return 1;
    end
    if (seq_stopped.exists(seq - 1)) begin
      stop_seq = seq - 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_word(int tag, logic [31:0] data, longint when);
    int stop_seq;
    words_compared++;

    if (symbol_mode[tag]) begin
      compare_symbols(tag, data);
      return;
    end

    if (head_is_stopped(tag, stop_seq)) begin
      enter_symbol_mode(tag, stop_seq, when);
      compare_symbols(tag, data);
      return;
    end

    // BIST may cut a window's passes short, so a head that does not match is
    // dropped with the rest of its window for this tag.
    while (expect_data[tag].size() > 0 && seq_truncatable.exists(expect_seq[tag][0]) &&
           expect_data[tag][0] !== data) begin
      stop_seq = expect_seq[tag][0];
      while (expect_seq[tag].size() > 0 && expect_seq[tag][0] == stop_seq) begin
        words_dropped++;
        pop_expected(tag, when);
      end
    end

    if (expect_data[tag].size() == 0) begin
      word_mismatch(tag, -1, 32'h0, data, "unexpected word,");
      return;
    end

    if (expect_data[tag][0] !== data) begin
      word_mismatch(tag, expect_seq[tag][0], expect_data[tag][0], data, "word");
    end
    pop_expected(tag, when);
  endfunction

  // Words of a completion sweep are counted by partition, not compared
  bit sweep_active = 0;
  int sweep_words [4];

  always @(posedge clk) begin
    if (rst_n && dec_valid === 1'b1 && dec_ready) begin
      if (int'(dec_tag) == trace_tag || trace_tag == 256) begin
        $display("TRACE tag %02h data %08h at cycle %0d", dec_tag, dec_data, cycle);
      end
      if (sweep_active) begin
        sweep_words[int'(dec_tag) / 48]++;
      end else begin
        check_word(int'(dec_tag), dec_data, cycle);
      end
    end
  end

  function automatic int words_outstanding(bit count_truncatable);
    int total;
    total = 0;
    for (int tag = 0; tag < 256; tag++) begin
      for (int i = 0; i < expect_seq[tag].size(); i++) begin
        if (count_truncatable || !seq_truncatable.exists(expect_seq[tag][i])) begin
          total++;
        end
      end
      if (symbol_mode[tag]) begin
        total += symbol_expect[tag].size() - symbol_index[tag];
      end
    end
    return total;
  endfunction

  // Windows lost to a core reset
  task automatic drop_fed_windows();
    for (int seq = 0; seq < fill_seq_count; seq++) begin
      if (seq_left.exists(seq) && seq_left[seq] > 0) begin
        seq_truncatable[seq] = 1;
      end
    end
    for (int tag = 0; tag < 256; tag++) begin
      while (expect_seq[tag].size() > 0 && expect_seq[tag][0] < fill_seq_count) begin
        words_dropped++;
        pop_expected(tag, cycle);
      end
      if (symbol_mode[tag]) begin
        words_dropped += (symbol_expect[tag].size() - symbol_index[tag] + 3) / 4;
        symbol_mode[tag] = 0;
      end
    end
  endtask

  // Windows cut short by BIST
  task automatic mark_filled_windows_truncatable();
    foreach (fill_end_cycle[seq]) begin
      if (seq_left.exists(seq) && seq_left[seq] > 0) begin
        seq_truncatable[seq] = 1;
      end
    end
  endtask

  // Resets
  bit held_done = 0;
  bit ignore_overrun = 0;

  task automatic forget_core_state();
    drop_fed_windows();
    ctrl_enable = 0;
    ignore_overrun = 0;
    strobe_since_reset = 0;
    window_count = 0;
    window_count_seq.delete();
    strobe_count = 0;
  endtask

  task automatic apply_core_reset(int cycles);
    logic [31:0] data;
    bit held_access;

    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 0;
    forget_core_state();

    // A register request raised during the reset is held by the master and
    // must complete only after release, so it is started here when the reset
    // lasts long enough and checked against the ID after release.
    held_access = (real'(cycles) * clk_period_ns > 6.0 * reg_clk_period_ns);
    held_done = 0;
    if (held_access) begin
      fork
        begin
          reg_read(ADDR_ID, data);
          if (rst_n !== 1'b1) begin
            bench_error("register access completed while rst_n was low");
          end
          compare_read(ADDR_ID, data, ID_VALUE, 32'hFFFF_FFFF);
          held_done = 1;
        end
      join_none
    end

    repeat (cycles - 1) @(negedge clk);
    @(posedge clk);
    force_word = 1;
    @(negedge clk);
    rst_n = 1;

    if (held_access) begin
      while (!held_done) begin
        @(posedge reg_clk);
      end
    end else begin
      reg_read(ADDR_ID, data);
      compare_read(ADDR_ID, data, ID_VALUE, 32'hFFFF_FFFF);
    end

    // No window can be complete this soon after release, so PASS_STATE still
    // holds its reset value in every field.
    reg_read(ADDR_PASS_STATE, data);
    compare_read(ADDR_PASS_STATE, data, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic apply_reg_reset(int cycles);
    logic [31:0] data;

    // Read in flight, abandoned by the reset. It reads another register than
    // the access after release, so a stale acknowledge shows as wrong data.
    @(negedge reg_clk);
    reg_we = 0;
    reg_addr = ADDR_PASS_STATE;
    reg_req = 1;
    repeat (2) @(negedge reg_clk);
    #(reg_clk_period_ns / 4.0);
    reg_rst_n = 0;
    reg_req = 0;

    repeat (cycles) @(negedge reg_clk);
    // With no fill running, the word after release is a lone one that the
    // core drops after a complete window and flags as OVERRUN, which the case
    // cannot know, so STATUS reads ignore that bit until the next core reset.
    reg_rst_n = 1;
    if (!fill_active) begin
      ignore_overrun = 1;
    end
    fork
      begin
        @(posedge clk);
        force_word = 1;
      end
    join_none
    reg_access(0, ADDR_ID, '0, data, 1);
    compare_read(ADDR_ID, data, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // Core resets at every point of one access. The access is raised, rst_n falls OFFSET clk
  // cycles later for 3 to 22 cycles, and the master then waits for its acknowledge. A read must
  // return the value that is the same before and after the reset, whichever form the core
  // takes: the acknowledge from before the reset, or the access performed again after it.
  task automatic core_reset_sweep(bit write, logic [15:0] addr, logic [31:0] wdata,
                                  logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    real periods [2] = '{20.0, 40.0};
    forget_core_state();
    foreach (periods[index]) begin
      reg_clk_period_ns = periods[index];
      for (int offset = 0; offset < 60; offset++) begin
        @(negedge reg_clk);
        reg_we = write;
        reg_addr = addr;
        reg_wdata = wdata;
        reg_req = 1;
        repeat (offset + 1) @(posedge clk);
        #(clk_period_ns / 4.0);
        rst_n = 0;
        repeat (3 + offset % 20) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        wait_reg_ack(addr, data);
        if (!write) begin
          if ((data & mask) !== expected) begin
            $display("BENCH core reset %0d cycles after the request of %04h, reg_clk %0.1f ns",
                     offset + 1, addr, reg_clk_period_ns);
          end
          compare_read(addr, data, expected, mask);
        end
        end_reg_access(addr);
      end
    end
    reg_clk_period_ns = 20.0;
  endtask

  // Register-side resets while a read of ID crosses. During each reset the master has
  // dropped the request and the bus shows a write of WDATA to ADDR, which was never requested
  // and must not be performed, so a read of ADDR after release still returns EXPECTED.
  task automatic reg_reset_bus_sweep(logic [15:0] addr, logic [31:0] wdata, logic [31:0] expected,
                                     logic [31:0] mask);
    logic [31:0] data;
    real delay_ns;
    reg_clk_period_ns = 21.4;
    for (int attempt = 0; attempt < 48; attempt++) begin
      @(negedge reg_clk);
      reg_we = 0;
      reg_addr = ADDR_ID;
      reg_wdata = '0;
      reg_req = 1;
      delay_ns = 20.0 + 1.25 * attempt;
      #(delay_ns);
      reg_rst_n = 0;
      reg_req = 0;
      reg_we = 1;
      reg_addr = addr;
      reg_wdata = wdata;
      repeat (2 + attempt % 3) @(negedge reg_clk);
      reg_rst_n = 1;
      reg_access(0, addr, '0, data);
      compare_read(addr, data, expected, mask);

      // A performed write is undone, so that every attempt is judged alone
      if ((data & mask) !== expected) begin
        $display("BENCH register reset %0.2f ns after the request, bus write %08h to %04h",
                 delay_ns, wdata, addr);
        reg_write(addr, expected);
      end
    end
    reg_clk_period_ns = 20.0;
  endtask

  // Script commands
  int wait_timeout = 400000;

  task automatic wait_pass_state(int window, int pass, bit idle_only);
    logic [31:0] data;
    int window_w;
    longint start;
    bit reached;
    start = cycle;
    reached = 0;
    while (!reached) begin
      // PASS_STATE carries the window count W of the strobes, which runs ahead
      // of the count of complete windows when a window was fed while disabled
      // or left short. The window may still be filling at the first read.
      window_w = window % 8;
      if (window_count_seq.exists(window) && fill_window_w.exists(window_count_seq[window])) begin
        window_w = fill_window_w[window_count_seq[window]];
      end
      reg_read(ADDR_PASS_STATE, data);
      if (int'(data[31:16]) > window) begin
        reached = 1;
      end else if (!idle_only && data[5] && int'(data[8:6]) == window_w &&
                   int'(data[4:0]) >= pass) begin
        reached = 1;
      end else begin
        if (cycle - start > wait_timeout) begin
          bench_error($sformatf("PASS_STATE %08h never reached window %0d pass %0d", data, window,
                                pass));
          finish_run(1);
        end
        repeat (32) @(posedge clk);
      end
    end
  endtask

  // Completion sweep
  // Window A opens after nine one-word windows, so its passes wait for its chip-0 state,
  // which the time registers reach 9 x 768 cycles after the first strobe. Window B then
  // completes OFFSET cycles from the start of A's passes. B completing earlier drops A and
  // runs. From the start cycle on A runs, a strobe into its row stops it after pass 0, and
  // B must follow. The model has no cycles to place B against that start, so the bench
  // checks these windows itself, from PASS_STATE and from the words of each partition.
  localparam int STEP_CYCLES = 768;
  localparam int SWEEP_STROBES = 9;
  localparam int SWEEP_TIMEOUT = 20000;

  // Measured on the RTL: the passes of A can start 3 cycles after the 9 x 768 steps from
  // the first strobe at the pins, and a word at the pins completes its window one cycle
  // later. A change of either moves A's start off offset 0, and the check of the first
  // passes at offset -1 or 0 then fails, so the sweep cannot miss the collision unseen.
  localparam int START_LATENCY = 3;
  localparam int COMPLETE_LATENCY = 1;

  function automatic void sweep_error(int offset, string text);
    bench_error($sformatf("completion sweep offset %0d: %s", offset, text));
  endfunction

  // Polls until the passes of W (any W if negative) are at PASS or later
  task automatic poll_sweep_state(int window_w, int pass, output logic [31:0] data,
                                  output bit reached);
    longint start;
    start = cycle;
    reached = 0;
    while (cycle - start < SWEEP_TIMEOUT) begin
      reg_read(ADDR_PASS_STATE, data);
      if (data[5] && (window_w < 0 || int'(data[8:6]) == window_w) && int'(data[4:0]) >= pass) begin
        reached = 1;
        return;
      end
      repeat (32) @(posedge clk);
    end
  endtask

  function automatic void check_sweep_words(int offset, string window_name);
    for (int partition = 0; partition < 4; partition++) begin
      if (sweep_words[partition] == 0) begin
        sweep_error(offset, $sformatf("no decoder word of partition %0d in %s", partition,
                                      window_name));
      end
      sweep_words[partition] = 0;
    end
  endfunction

  // The C++ that Verilator 5.046 emits for a return from this task does not compile, so
  // each step runs only while the point holds, and a failed point leaves the rest to the
  // next point's core reset.
  task automatic sweep_point(string file_a, string file_b, int offset);
    logic [31:0] data;
    longint target;
    int seq_b;
    int window_a;
    int window_b;
    bit reached;

    apply_core_reset(20);
    reg_write(ADDR_CTRL, 32'h1);
    ctrl_enable = 1;
    start_strobes(SWEEP_STROBES);
    start_fill(file_a, 1);
    wait_fill_done();
    window_a = SWEEP_STROBES % 8;
    window_b = (SWEEP_STROBES + 1) % 8;

    // B's word 0 goes out WINDOW_WORDS - 1 cycles before its last, one edge after start_fill
    target = strobe_cycle[0] + SWEEP_STROBES * STEP_CYCLES + START_LATENCY - COMPLETE_LATENCY
             + offset;
    reached = cycle < target - WINDOW_WORDS - 1;
    if (!reached) begin
      sweep_error(offset, "window A ended too late for B");
    end else begin
      while (cycle < target - WINDOW_WORDS - 1) begin
        @(posedge clk);
      end
      start_fill(file_b, 1);
      seq_b = fill_seq;
      wait_fill_done();
      reached = fill_end_cycle.exists(seq_b) && fill_end_cycle[seq_b] == target;
      if (!reached) begin
        sweep_error(offset, $sformatf("last word of B not at cycle %0d", target));
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      sweep_words[partition] = 0;
    end

    // First window under passes
    if (reached) begin
      poll_sweep_state(-1, 0, data, reached);
      if (!reached) begin
        sweep_error(offset, "no passes started");
      end
    end
    if (reached) begin
      $display("BENCH completion sweep offset %0d: first passes on W %0d, PASS_STATE %08h", offset,
               data[8:6], data);
      compare_read(ADDR_PASS_STATE, data, 32'h0, 32'hFFFF_0000);
      if (offset < 0 && int'(data[8:6]) != window_b) begin
        sweep_error(offset, $sformatf("passes of W %0d, where B (W %0d) dropped A", data[8:6],
                                      window_b));
        reached = 0;
      end else if (offset >= 0 && int'(data[8:6]) != window_a) begin
        sweep_error(offset, $sformatf("passes of W %0d, where A (W %0d) had started", data[8:6],
                                      window_a));
        reached = 0;
      end
    end

    // A's pass 0, then a strobe into A's row
    if (reached && offset >= 0) begin
      poll_sweep_state(window_a, 1, data, reached);
      if (!reached) begin
        sweep_error(offset, $sformatf("pass 1 of A never started, PASS_STATE %08h", data));
      end
    end
    if (reached && offset >= 0) begin
      repeat (400) @(posedge clk);
      check_sweep_words(offset, "A");
      start_strobes(1);
      wait_fill_done();
      poll_sweep_state(window_b, 0, data, reached);
      if (!reached) begin
        sweep_error(offset, $sformatf("passes of B never started after A's, PASS_STATE %08h",
                                      data));
      end else begin
        compare_read(ADDR_PASS_STATE, data, 32'h0001_0000, 32'hFFFF_0000);
      end
    end

    // B's pass 0
    if (reached) begin
      poll_sweep_state(window_b, 1, data, reached);
      if (!reached) begin
        sweep_error(offset, $sformatf("pass 1 of B never started, PASS_STATE %08h", data));
      end
    end
    if (reached) begin
      repeat (400) @(posedge clk);
      check_sweep_words(offset, "B");
    end
  endtask

  task automatic completion_sweep(string file_a, string file_b, int first, int last);
    longint start;
    if (first >= 0 || last < 0) begin
      bench_error("a completion sweep must hold offsets -1 and 0");
    end

    // Words owed from before go to the model's queues, not to the sweep
    start = cycle;
    while (words_outstanding(0) > 0) begin
      if (cycle - start > SWEEP_TIMEOUT) begin
        bench_error("words still owed before the completion sweep");
        break;
      end
      repeat (100) @(posedge clk);
    end

    sweep_active = 1;
    for (int offset = first; offset <= last; offset++) begin
      sweep_point(file_a, file_b, offset);
    end
    apply_core_reset(20);
    sweep_active = 0;
  endtask

  // Context read abandoned during BIST. The read waits for the end of the
  // test, a register-side reset drops it, and the ID read issued at release
  // must return the ID rather than the context word once the test is over.
  task automatic abandon_context_read();
    logic [31:0] data;
    @(negedge reg_clk);
    reg_we = 0;
    reg_addr = ADDR_CONTEXT_PROBE;
    reg_req = 1;
    repeat (8) @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      bench_error("context read acknowledged while BIST runs");
    end
    #(reg_clk_period_ns / 4.0);
    reg_rst_n = 0;
    reg_req = 0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_access(0, ADDR_ID, '0, data, 1);
    compare_read(ADDR_ID, data, ID_VALUE, 32'hFFFF_FFFF);
  endtask

  task automatic run_bist();
    logic [31:0] data;
    int waited;
    @(negedge clk);
    bist_start = 1;
    mark_filled_windows_truncatable();
    strobe_since_reset = 0;
    strobe_count = 0;
    @(negedge clk);
    bist_start = 0;
    repeat (8) @(posedge clk);
    if (bist_done !== 1'b0) begin
      bench_error("bist_done still high after bist_start");
    end
    abandon_context_read();
    waited = 0;
    while (bist_done !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > wait_timeout) begin
        bench_error("bist_done never rose");
        finish_run(1);
      end
    end
    $display("BENCH BIST done after %0d cycles, fail %0b", waited + 8, bist_fail);

    // Every word of a window that the test cut has come out by now. Its leftovers go, so that
    // erasure words of the next window are not taken as the rest of the cut one.
    for (int tag = 0; tag < 256; tag++) begin
      while (expect_seq[tag].size() > 0 && seq_truncatable.exists(expect_seq[tag][0])) begin
        words_dropped++;
        pop_expected(tag, cycle);
      end
    end

    // A window whose passes the test ended does not count, so the count of complete windows
    // restarts from the core's own, which the case checks against the model right after.
    reg_read(ADDR_PASS_STATE, data);
    for (int window = int'(data[31:16]); window_count_seq.exists(window); window++) begin
      window_count_seq.delete(window);
    end
    window_count = int'(data[31:16]);
  endtask

  task automatic set_ready_mode(string mode, int seed);
    ready_state = 32'h9E37_79B9 ^ seed;
    if (ready_state == 0) begin
      ready_state = 32'h1;
    end
    ready_spell = 0;
    if (mode == "always") begin
      ready_mode = READY_ALWAYS;
    end else if (mode == "random") begin
      ready_mode = READY_RANDOM;
    end else if (mode == "spells") begin
      ready_mode = READY_SPELLS;
    end else if (mode == "sparse") begin
      ready_mode = READY_SPARSE;
    end else begin
      bench_error({"unknown dec_ready mode ", mode});
    end
  endtask

  function automatic string case_path(string file_name);
    for (int i = 0; i < file_name.len(); i++) begin
      if (file_name[i] == "/") begin
        return file_name;
      end
    end
    return {case_dir, "/", file_name};
  endfunction

  function automatic bit parsed(bit ok, int line_number, string line);
    if (!ok) begin
      bench_error($sformatf("line %0d unparsed: %s", line_number, line));
    end
    return ok;
  endfunction

  // Command interpreter
  task automatic run_command(string line, int line_number);
    string command;
    string word;
    string second_file;
    int fields;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] data;
    int number;
    int words;

    fields = $sscanf(line, "%s", command);
    if (command == "reg_write") begin
      fields = $sscanf(line, "%s %h %h", command, first, second);
      if (!parsed(fields == 3, line_number, line)) begin
        return;
      end
      reg_write(first[15:0], second);
      if (first[15:0] == ADDR_CTRL) begin
        ctrl_enable = second[0];
      end
    end else if (command == "reg_read") begin
      fields = $sscanf(line, "%s %h %h %h", command, first, second, third);
      if (!parsed(fields == 4, line_number, line)) begin
        return;
      end
      reg_read(first[15:0], data);
      if (first[15:0] == ADDR_STATUS && ignore_overrun) begin
        third[1] = 1'b0;
        second[1] = 1'b0;
      end
      compare_read(first[15:0], data, second, third);
    end else if (command == "fill") begin
      fields = $sscanf(line, "%s %s %d", command, word, number);
      if (!parsed(fields == 3, line_number, line)) begin
        return;
      end
      if ($sscanf(line, "%s %s %d %d", command, word, number, words) != 4) begin
        words = WINDOW_WORDS;
      end else if (!parsed(words >= 1 && words <= WINDOW_WORDS, line_number, line)) begin
        return;
      end
      start_fill(case_path(word), number, words);
    end else if (command == "strobes") begin
      fields = $sscanf(line, "%s %d", command, number);
      if (!parsed(fields == 2 && number >= 1, line_number, line)) begin
        return;
      end
      start_strobes(number);
    end else if (command == "core_reset_read") begin
      fields = $sscanf(line, "%s %h %h %h", command, first, second, third);
      if (!parsed(fields == 4, line_number, line)) begin
        return;
      end
      core_reset_sweep(0, first[15:0], '0, second, third);
    end else if (command == "core_reset_write") begin
      fields = $sscanf(line, "%s %h %h", command, first, second);
      if (!parsed(fields == 3, line_number, line)) begin
        return;
      end
      core_reset_sweep(1, first[15:0], second, '0, '0);
    end else if (command == "reg_reset_bus") begin
      fields = $sscanf(line, "%s %h %h %h %h", command, first, second, third, data);
      if (!parsed(fields == 5, line_number, line)) begin
        return;
      end
      reg_reset_bus_sweep(first[15:0], second, third, data);
    end else if (command == "wait_fill") begin
      wait_fill_done();
    end else if (command == "fe_word") begin
      // lone word without a strobe once the fill is over
      wait_fill_done();
      @(posedge clk);
      force_word = 1;
      @(posedge clk);
    end else if (command == "wait_pass") begin
      fields = $sscanf(line, "%s %d %d", command, first, second);
      if (!parsed(fields == 3, line_number, line)) begin
        return;
      end
      wait_pass_state(int'(first), int'(second), 0);
      // The pass's context load is over once its lead has passed, which is
      // where the case expects a following register write to land.
      repeat (400) @(posedge clk);
    end else if (command == "wait_idle") begin
      fields = $sscanf(line, "%s %d", command, first);
      if (!parsed(fields == 2, line_number, line)) begin
        return;
      end
      wait_pass_state(int'(first), 0, 1);
      read_pass_cycles();
    end else if (command == "core_reset") begin
      fields = $sscanf(line, "%s %d", command, number);
      if (!parsed(fields == 2 && number >= 1, line_number, line)) begin
        return;
      end
      apply_core_reset(number);
    end else if (command == "reg_reset") begin
      fields = $sscanf(line, "%s %d", command, number);
      if (!parsed(fields == 2 && number >= 1, line_number, line)) begin
        return;
      end
      apply_reg_reset(number);
    end else if (command == "dec_ready") begin
      fields = $sscanf(line, "%s %s %d", command, word, number);
      if (fields == 2) begin
        number = 1;
      end else if (!parsed(fields == 3, line_number, line)) begin
        return;
      end
      set_ready_mode(word, number);
    end else if (command == "bist") begin
      run_bist();
    end else if (command == "bist_expect") begin
      fields = $sscanf(line, "%s %d", command, number);
      if (!parsed(fields == 2, line_number, line)) begin
        return;
      end
      reads_compared++;
      if (bist_done !== 1'b1 || bist_fail !== number[0]) begin
        read_mismatches++;
        $display("MISMATCH bist_done %0b bist_fail %0b, expected done and fail %0d", bist_done,
                 bist_fail, number);
      end
    end else if (command == "idle") begin
      fields = $sscanf(line, "%s %d", command, number);
      if (!parsed(fields == 2, line_number, line)) begin
        return;
      end
      repeat (number) @(posedge clk);
    end else if (command == "completion_sweep") begin
      fields = $sscanf(line, "%s %s %s %d %d", command, word, second_file, number, words);
      if (!parsed(fields == 5, line_number, line)) begin
        return;
      end
      completion_sweep(case_path(word), case_path(second_file), number, words);
    end else if (command == "stop_expected") begin
      fields = $sscanf(line, "%s %d %d", command, first, second);
      if (!parsed(fields == 3, line_number, line)) begin
        return;
      end
      if (!window_count_seq.exists(int'(first))) begin
        bench_error($sformatf("line %0d: window %0d has not been fed", line_number, first));
        return;
      end
      seq_stopped[window_count_seq[int'(first)]] = 1;
    end else if (command == "stop_quiet") begin
      // A stop that cuts no user with symbols, so every word is compared as usual
      fields = $sscanf(line, "%s %d %d", command, first, second);
      if (!parsed(fields == 3, line_number, line)) begin
        return;
      end
      if (!window_count_seq.exists(int'(first))) begin
        bench_error($sformatf("line %0d: window %0d has not been fed", line_number, first));
        return;
      end
    end else begin
      bench_error($sformatf("line %0d: unknown command %s", line_number, command));
    end
  endtask

  task automatic run_script(string file_name);
    int fd;
    string line;
    int line_number;
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      bench_error({"cannot open ", file_name});
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (is_blank_or_comment(line)) begin
        continue;
      end
      run_command(line, line_number);
    end
    $fclose(fd);
  endtask

  // Drain and report
  task automatic drain();
    longint quiet_start;
    longint last_words;
    last_words = words_compared;
    quiet_start = cycle;
    while (words_outstanding(0) > 0 && cycle - quiet_start < 100000) begin
      repeat (100) @(posedge clk);
      if (words_compared != last_words) begin
        last_words = words_compared;
        quiet_start = cycle;
      end
    end
    // Catch trailing words
    repeat (2000) @(posedge clk);
  endtask

  function automatic void report_leftovers();
    int shown;
    int left;
    shown = 0;
    for (int tag = 0; tag < 256; tag++) begin
      for (int i = 0; i < expect_seq[tag].size(); i++) begin
        if (seq_truncatable.exists(expect_seq[tag][i])) begin
          words_dropped++;
          continue;
        end
        word_mismatches++;
        if (shown < print_limit) begin
          $display("MISMATCH missing word tag %02h seq %0d: expected %08h", tag, expect_seq[tag][i],
                   expect_data[tag][i]);
          shown++;
        end
      end
      if (symbol_mode[tag]) begin
        left = symbol_expect[tag].size() - symbol_index[tag];
        word_mismatches += left;
        if (shown < print_limit) begin
          $display("MISMATCH %0d symbols missing for tag %02h after a stopped window", left, tag);
          shown++;
        end
      end
    end
  endfunction

  bit finishing = 0;

  task automatic finish_run(bit aborted);
    longint window_cycles;
    bit failed;
    if (finishing) begin
      return;
    end
    finishing = 1;

    if (!aborted) begin
      report_leftovers();
    end

    window_cycles = -1;
    foreach (seq_last_cycle[seq]) begin
      if (fill_end_cycle.exists(seq) && !seq_truncatable.exists(seq) &&
          !seq_stopped.exists(seq)) begin
        if (seq_last_cycle[seq] - fill_end_cycle[seq] > window_cycles) begin
          window_cycles = seq_last_cycle[seq] - fill_end_cycle[seq];
        end
      end
    end

    $display("CHECK words compared %0d (symbols %0d), mismatched %0d, %s %0d", words_compared,
             symbols_compared, word_mismatches, "dropped after a reset or BIST", words_dropped);
    $display("CHECK reads compared %0d, mismatched %0d", reads_compared, read_mismatches);
    $display("CHECK port assertions evaluated %0d, failed %0d", assertion_checks,
             assertion_failures);
    $display("CHECK bench errors %0d", bench_errors);
    $display("BENCH run length %0d clk cycles", cycle);

    if (test_name == "workload" && !aborted) begin
      if (pass_cycles_max == 0) begin
        bench_error("PASS_CYCLES_MAX read no pass");
      end else begin
        $display("FIGURE pass_cycles %0d", pass_cycles_max);
      end
      if (window_cycles < 0) begin
        bench_error("no window's last decoder word was seen");
      end else begin
        $display("FIGURE window_cycles %0d", window_cycles);
      end
    end else if (window_cycles >= 0) begin
      $display("BENCH window_cycles %0d, pass_cycles %0d", window_cycles, pass_cycles_max);
    end

    failed = aborted || bench_errors > 0 || word_mismatches > 0 || read_mismatches > 0 ||
             assertion_failures > 0;
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Main sequence
  initial begin
    string cases_root;
    bit ok;

    $timeformat(-9, 3, " ns", 12);

    for (int tag = 0; tag < 256; tag++) begin
      symbol_mode[tag] = 0;
      symbol_stop_count[tag] = 0;
      symbol_index[tag] = 0;
      symbol_erasing[tag] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      bench_error("no +test=NAME given");
      finish_run(1);
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    case_dir = {cases_root, "/", test_name};
    $display("BENCH test %s, clk period %0.4f ns, reg_clk period %0.1f ns", test_name,
             clk_period_ns, reg_clk_period_ns);

    load_expect({case_dir, "/expect.txt"}, ok);
    if (!ok) begin
      finish_run(1);
    end

    // Both domains start in reset
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    repeat (16) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (8) @(posedge clk);

    run_script({case_dir, "/script.txt"});
    drain();
    if (test_name == "workload") begin
      read_pass_cycles();
    end
    finish_run(0);
  end

endmodule
