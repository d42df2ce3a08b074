// Demodulator partition, which despreads one user per pass and regenerates the user of the previous pass.
// The broadcast chip stream feeds 2 x FINGERS fingers (the first FINGERS on antenna 0), whose
// weighted symbol values are combined, decided and packed into the soft-symbol buffer. Each pass
// loads and stores the user's context in the partition's own SRAM, and regeneration requests
// are answered a fixed RG_LAT = 5 cycles after they reach the input register.
module user_demod #(
  parameter int FINGERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic        bc_hdr,
  input  logic [63:0] bc_data,
  input  logic        bc_rq,
  output logic        rg_valid,
  output logic [79:0] rg_data,
  input  logic        pass_start,
  input  logic [4:0]  pass_user,
  input  logic [4:0]  pass_num,
  input  logic        pass_stop,
  output logic        pass_ready,
  output logic        pass_done,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        pw_valid,
  output logic [4:0]  pw_user,
  output logic [15:0] pw_power,
  output logic        pw_est,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic [4:0]  sym_user,
  output logic        sym_chan,
  input  logic        sym_ready,
  output logic        sym_hold,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        scan_en,
  // the chains are stitched at scan insertion
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int TAPS = 2 * FINGERS;
  localparam int READ_WIDTH = (6 * TAPS > 46) ? 6 * TAPS : 46;

  // High-water mark of the 16-word buffer. Once sym_hold is registered, the sequencer takes
  // about 3 cycles to see it and up to 7 chips are already in the chip path, so about 10 more
  // chips arrive. A chip needs about 20 cycles from our input register to the buffer, so at
  // most 30 chips are still to finish. They end at most 8 supplemental and 2 fundamental
  // symbols, which with 3 symbols already packed per channel fill at most 2 and 1 words. A hold from 10 words
  // leaves 6 free, twice that. The pads at the end of a pass wait for room on their own.
  localparam logic [4:0] HIGH_WATER = 5'd10;

  assign scan_out = '0;

  // The top's reset reaches four partitions across the strip, so we release it
  // again in our own clock here and give the reset tree a whole period. The flops that drive
  // the context SRAM take it as a synchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // pin registers
  logic       pass_start_q;
  logic [4:0] pass_user_q;
  logic [4:0] pass_num_q;
  logic       pass_stop_q;
  logic       bist_start_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_start_q <= 1'b0;
      pass_user_q <= '0;
      pass_num_q <= '0;
      pass_stop_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      pass_user_q <= pass_user;
      pass_num_q <= pass_num;
      pass_stop_q <= pass_stop;
      bist_start_q <= bist_start;
    end
  end

  // A BIST start ends a pass as a core reset does. The pass sequence, the combiner and the
  // regeneration snapshot are cleared at once, and the soft-symbol buffer drops its words when
  // a pass was in progress.
  logic pass_busy;
  logic pass_clear;
  logic buffer_clear;

  assign pass_clear = bist_start_q;
  assign buffer_clear = bist_start_q & pass_busy;

  // broadcast input
  logic        chip_valid;
  logic [63:0] chip_data;
  logic        request;
  logic        header_done;
  logic [41:0] long_start;
  logic [14:0] pn_i_start;
  logic [14:0] pn_q_start;
  logic [2:0]  window;

  bc_in u_bc_in (
    .clk         (clk),
    .rst_n            (core_rst_n),
    .bc_valid    (bc_valid),
    .bc_hdr      (bc_hdr),
    .bc_data     (bc_data),
    .bc_rq       (bc_rq),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .request     (request),
    .header_done (header_done),
    .long_start  (long_start),
    .pn_i_start  (pn_i_start),
    .pn_q_start  (pn_q_start),
    .window      (window)
  );

  // context
  logic        load_start;
  logic        store_start;
  logic [4:0]  burst_user;
  logic        burst_busy;
  logic        load_valid;
  logic [3:0]  load_index;
  logic [2:0]  store_index;
  logic [63:0] store_data;
  logic [63:0] store_mask;
  logic [63:0] rd_q;
  logic [7:0]  supp_gain_q;
  logic        clear_valid;
  logic [4:0]  clear_user;
  logic [TAPS-1:0] clear_estimates;
  logic        clear_partials;
  logic [1:0]  clear_indices;
  logic        bist_finished;

  ctx #(
    .FINGERS (FINGERS)
  ) u_ctx (
    .clk             (clk),
    .rst_n                (core_rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .load_start      (load_start),
    .store_start     (store_start),
    .burst_user      (burst_user),
    .burst_busy      (burst_busy),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .store_index     (store_index),
    .store_data      (store_data),
    .store_mask      (store_mask),
    .rd_q            (rd_q),
    .supp_gain_q     (supp_gain_q),
    .clear_valid     (clear_valid),
    .clear_user      (clear_user),
    .clear_estimates (clear_estimates),
    .clear_partials  (clear_partials),
    .clear_indices   (clear_indices),
    .bist_start      (bist_start_q),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_finished   (bist_finished)
  );

  // pass sequence
  logic [41:0]           mask;
  logic [8:0]            delay;
  logic [TAPS-1:0]       finger_enable;
  logic [6*TAPS-1:0]     offsets;
  logic [4:0]            lag_max;
  logic [4:0]            spread;
  logic [TAPS-1:0]       estimate_valid_loaded;
  logic [7:0]            fund_gain;
  logic                  fund_enable;
  logic                  supp_enable;
  logic                  fund_index_valid;
  logic                  supp_index_valid;
  logic [9:0]            fund_index;
  logic [11:0]           supp_index;
  logic                  partial_valid;
  logic                  active;
  logic                  start;
  logic                  stop;
  logic                  running;
  logic                  regen_on;
  logic                  code_done;
  logic                  regen_done;
  logic                  erasures_pending;
  logic                  combiner_done;
  logic [9:0]            fund_index_final;
  logic [11:0]           supp_index_final;
  logic [12*12-1:0]      partials_final;
  logic [26*TAPS-1:0]    estimates_final;
  logic [TAPS-1:0]       valid_final;
  logic [15:0]           pilot_power;

  pass_ctrl #(
    .FINGERS    (FINGERS),
    .READ_WIDTH (READ_WIDTH)
  ) u_pass_ctrl (
    .clk              (clk),
    .rst_n                 (core_rst_n),
    .pass_start       (pass_start_q),
    .pass_user        (pass_user_q),
    .pass_num         (pass_num_q),
    .pass_stop        (pass_stop_q),
    .clear            (pass_clear),
    .busy             (pass_busy),
    .pass_ready       (pass_ready),
    .pass_done        (pass_done),
    .pw_valid         (pw_valid),
    .pw_user          (pw_user),
    .pw_power         (pw_power),
    .pw_est           (pw_est),
    .header_done      (header_done),
    .load_start       (load_start),
    .store_start      (store_start),
    .burst_user       (burst_user),
    .burst_busy       (burst_busy),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .store_index      (store_index),
    .store_data       (store_data),
    .store_mask       (store_mask),
    .read_word        (rd_q[READ_WIDTH-1:0]),
    .clear_valid      (clear_valid),
    .clear_user       (clear_user),
    .clear_estimates  (clear_estimates),
    .clear_partials   (clear_partials),
    .clear_indices    (clear_indices),
    .bist_finished    (bist_finished),
    .mask             (mask),
    .delay            (delay),
    .finger_enable    (finger_enable),
    .offsets          (offsets),
    .lag_max          (lag_max),
    .spread           (spread),
    .estimate_valid   (estimate_valid_loaded),
    .fund_gain        (fund_gain),
    .fund_enable      (fund_enable),
    .supp_enable      (supp_enable),
    .fund_index_valid (fund_index_valid),
    .supp_index_valid (supp_index_valid),
    .fund_index       (fund_index),
    .supp_index       (supp_index),
    .partial_valid    (partial_valid),
    .active           (active),
    .start            (start),
    .stop             (stop),
    .running          (running),
    .regen_on         (regen_on),
    .code_done        (code_done),
    .regen_done       (regen_done),
    .erasures_pending (erasures_pending),
    .combiner_done    (combiner_done),
    .fund_index_final (fund_index_final),
    .supp_index_final (supp_index_final),
    .partials_final   (partials_final),
    .estimates_final  (estimates_final),
    .valid_final      (valid_final),
    .pilot_power      (pilot_power)
  );

  // despread code
  logic [5*TAPS-1:0] lags;
  logic [2*TAPS-1:0] codes;
  logic              chip_enable;
  logic              drain;

  always_comb begin
    for (int f = 0; f < TAPS; f++) begin
      lags[5*f +: 5] = offsets[6*f+1 +: 5];
    end
  end

  assign chip_enable = (chip_valid & running) | drain;

  code_gen #(
    .TAPS  (TAPS),
    .EXTRA (0)
  ) u_code_gen (
    .clk        (clk),
    .rst_n           (core_rst_n),
    .lead_start (start),
    .long_start (long_start),
    .pn_i_start (pn_i_start),
    .pn_q_start (pn_q_start),
    .mask       (mask),
    .delay      (delay),
    .offsets    (lags),
    .step       (chip_enable),
    .lead_done  (code_done),
    .codes      (codes)
  );

  // fingers
  logic [28*TAPS-1:0] tap_values;
  logic [30*TAPS-1:0] gain_pairs;
  logic               read_fund;
  logic               finish;
  logic [7:0]         supp_gain;
  logic [7:0]         fund_gain_used;

  assign supp_gain = supp_enable ? supp_gain_q : 8'd0;
  assign fund_gain_used = fund_enable ? fund_gain : 8'd0;

  for (genvar f = 0; f < TAPS; f++) begin : g_finger
    logic [2:0]         spread_finger;
    logic signed [27:0] tap_value;
    logic [29:0]        gain_pair;
    logic signed [12:0] estimate_i;
    logic signed [12:0] estimate_q;
    logic               estimate_valid;

    finger #(
      .ANTENNA ((f < FINGERS) ? 0 : 1)
    ) u_finger (
      .clk               (clk),
      .rst_n                  (core_rst_n),
      .scan_en           (scan_en),
      .active            (active),
      .start             (start),
      .enable_in         (finger_enable[f]),
      .offset_in         (offsets[6*f +: 6]),
      .spread_in         (spread_finger),
      .delay_in          (delay),
      .estimate_load     (load_valid & (load_index == 4'(3 + f / 2))),
      .estimate_valid_in (estimate_valid_loaded[f]),
      .estimate_i_in     (rd_q[26*(f%2) +: 13]),
      .estimate_q_in     (rd_q[26*(f%2)+13 +: 13]),
      .chip_enable       (chip_enable),
      .drain             (drain),
      .chip_data         (chip_data),
      .code_in           (codes[2*f +: 2]),
      .finish            (finish),
      .supp_gain         (supp_gain),
      .fund_gain         (fund_gain_used),
      .read_fund         (read_fund),
      .tap_value         (tap_value),
      .gain_pair         (gain_pair),
      .estimate_i        (estimate_i),
      .estimate_q        (estimate_q),
      .estimate_valid    (estimate_valid)
    );

    assign spread_finger = 3'((lag_max - offsets[6*f+1 +: 5]) >> 2);
    assign tap_values[28*f +: 28] = tap_value;
    assign gain_pairs[30*f +: 30] = gain_pair;
    assign estimates_final[26*f +: 26] = {estimate_q, estimate_i};
    assign valid_final[f] = estimate_valid & finger_enable[f];
  end

  // combining
  logic        word_push;
  logic [32:0] word_data;
  logic [4:0]  fifo_count;
  logic        decision_write;
  logic        decision_channel;
  logic        decision_sign;
  logic        decision_erased;
  logic        sign_a;
  logic        sign_b;
  logic        capture;

  combiner #(
    .FINGERS (FINGERS)
  ) u_combiner (
    .clk              (clk),
    .rst_n                 (core_rst_n),
    .start            (start),
    .stop             (stop),
    .clear            (pass_clear),
    .delay            (delay),
    .lag_max          (lag_max),
    .spread           (spread),
    .window           (window),
    .fund_enable      (fund_enable),
    .supp_enable      (supp_enable),
    .fund_index_valid (fund_index_valid),
    .supp_index_valid (supp_index_valid),
    .fund_index_in    (fund_index),
    .supp_index_in    (supp_index),
    .partial_valid_in (partial_valid),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .rd_q             (rd_q),
    .chip_enable      (chip_enable),
    .any_valid        (valid_final != '0),
    .tap_values       (tap_values),
    .read_fund        (read_fund),
    .drain            (drain),
    .finish           (finish),
    .erasures_pending (erasures_pending),
    .word_push        (word_push),
    .word_data        (word_data),
    .fifo_count       (fifo_count),
    .decision_write   (decision_write),
    .decision_channel (decision_channel),
    .decision_sign    (decision_sign),
    .decision_erased  (decision_erased),
    .fund_index_out   (fund_index_final),
    .supp_index_out   (supp_index_final),
    .partial_out      (partials_final),
    .sign_a           (sign_a),
    .sign_b           (sign_b),
    .pilot_power      (pilot_power),
    .capture          (capture),
    .done             (combiner_done)
  );

  // decisions
  logic       read_supp_decision;
  logic       read_fund_decision;
  logic [1:0] supp_decision;
  logic [1:0] fund_decision;

  decision_buf u_decision_buf (
    .clk            (clk),
    .rst_n               (core_rst_n),
    .scan_en        (scan_en),
    .write_start    (start),
    .write          (decision_write),
    .write_supp     (decision_channel),
    .write_negative (decision_sign),
    .write_erased   (decision_erased),
    .handover       (capture),
    .read_start     (start),
    .read_supp      (read_supp_decision),
    .read_fund      (read_fund_decision),
    .supp_decision  (supp_decision),
    .fund_decision  (fund_decision)
  );

  // regeneration
  regen #(
    .FINGERS (FINGERS)
  ) u_regen (
    .clk           (clk),
    .rst_n              (core_rst_n),
    .scan_en       (scan_en),
    .capture       (capture),
    .capture_on    (valid_final != '0),
    .clear         (pass_stop_q | pass_clear),
    .finger_on     (valid_final),
    .gain_pairs    (gain_pairs),
    .offsets       (offsets),
    .lag_max       (lag_max),
    .delay         (delay),
    .mask          (mask),
    .sign_a        (sign_a),
    .sign_b        (sign_b),
    .lead_start    (start),
    .pass_on       (regen_on),
    .long_start    (long_start),
    .pn_i_start    (pn_i_start),
    .pn_q_start    (pn_q_start),
    .lead_done     (regen_done),
    .read_supp     (read_supp_decision),
    .read_fund     (read_fund_decision),
    .supp_decision (supp_decision),
    .fund_decision (fund_decision),
    .request       (request),
    .answer_valid  (rg_valid),
    .answer_data   (rg_data)
  );

  // soft-symbol buffer
  logic [37:0] sym_word;

  sym_fifo u_sym_fifo (
    .clk       (clk),
    .rst_n          (core_rst_n),
    .scan_en   (scan_en),
    .clear     (buffer_clear),
    .push      (word_push),
    .push_data ({burst_user, word_data}),
    .count     (fifo_count),
    .sym_ready (sym_ready),
    .sym_valid (sym_valid),
    .sym_word  (sym_word)
  );

  assign sym_user = sym_word[37:33];
  assign sym_chan = sym_word[32];
  assign sym_data = sym_word[31:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sym_hold <= 1'b0;
    end else begin
      sym_hold <= (fifo_count >= HIGH_WATER) | erasures_pending;
    end
  end

endmodule
