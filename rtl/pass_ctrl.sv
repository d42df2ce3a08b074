// Pass sequence of the partition, the user's pass settings and the valid flags.
// A pass loads the user's context, starts the fingers, the combiner and both code leads once
// the header is in, raises pass_ready when the leads and the owed erasures are done, and after
// the combiner has finished stores the context, reports the pilot power and raises pass_done.
// The valid flags of all 24 users are kept here, with the clears of software writes recorded
// for the user under despread.
module pass_ctrl #(
  parameter int FINGERS = 4,
  parameter int READ_WIDTH = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  // pass command pins (registered by the caller)
  input  logic                     pass_start,
  input  logic [4:0]               pass_user,
  input  logic [4:0]               pass_num,
  input  logic                     pass_stop,
  input  logic                     clear,
  output logic                     busy,
  output logic                     pass_ready,
  output logic                     pass_done,
  output logic                     pw_valid,
  output logic [4:0]               pw_user,
  output logic [15:0]              pw_power,
  output logic                     pw_est,
  input  logic                     header_done,
  // context
  output logic                     load_start,
  output logic                     store_start,
  output logic [4:0]               burst_user,
  input  logic                     burst_busy,
  input  logic                     load_valid,
  input  logic [3:0]               load_index,
  input  logic [2:0]               store_index,
  output logic [63:0]              store_data,
  output logic [63:0]              store_mask,
  input  logic [READ_WIDTH-1:0]    read_word,
  input  logic                     clear_valid,
  input  logic [4:0]               clear_user,
  input  logic [2*FINGERS-1:0]     clear_estimates,
  input  logic                     clear_partials,
  input  logic [1:0]               clear_indices,
  input  logic                     bist_finished,
  // pass settings
  output logic [41:0]              mask,
  output logic [8:0]               delay,
  output logic [2*FINGERS-1:0]     finger_enable,
  output logic [6*2*FINGERS-1:0]   offsets,
  output logic [4:0]               lag_max,
  output logic [4:0]               spread,
  output logic [2*FINGERS-1:0]     estimate_valid,
  output logic [7:0]               fund_gain,
  output logic                     fund_enable,
  output logic                     supp_enable,
  output logic                     fund_index_valid,
  output logic                     supp_index_valid,
  output logic [9:0]               fund_index,
  output logic [11:0]              supp_index,
  output logic                     partial_valid,
  // unit control
  output logic                     active,
  output logic                     start,
  output logic                     stop,
  output logic                     running,
  output logic                     regen_on,
  input  logic                     code_done,
  input  logic                     regen_done,
  input  logic                     erasures_pending,
  input  logic                     combiner_done,
  input  logic [9:0]               fund_index_final,
  input  logic [11:0]              supp_index_final,
  input  logic [12*12-1:0]         partials_final,
  input  logic [26*2*FINGERS-1:0]  estimates_final,
  input  logic [2*FINGERS-1:0]     valid_final,
  input  logic [15:0]              pilot_power
);

  localparam int TAPS = 2 * FINGERS;

  typedef enum logic [2:0] {IDLE, LOAD, SETUP, LEAD, RUN, FINISH, STORE, REPORT} state_t;
  state_t state;

  logic [4:0]  user;
  logic [23:0] user_select;
  logic        header_seen;
  logic        load_seen;
  logic        stopped;
  logic        started;
  logic        recording;
  logic        user_enable;
  logic [1:0]  lead_wait;

  // valid flags
  logic [TAPS-1:0] estimate_flag [24];
  logic [23:0]     partial_flag;
  logic [1:0]      index_flag [24];
  logic [23:0]     reached;
  logic [TAPS-1:0] recorded_estimates;
  logic            recorded_partials;
  logic [1:0]      recorded_indices;

  // Latest and earliest enabled finger, registered because the offsets are loaded at least
  // seven cycles before the setup uses them.
  logic [4:0] lag_high;
  logic [4:0] lag_low;
  logic [4:0] lag_high_q;
  logic [4:0] lag_low_q;

  always_comb begin
    lag_high = '0;
    lag_low = 5'd31;
    for (int f = 0; f < TAPS; f++) begin
      if (finger_enable[f]) begin
        if (offsets[6*f+1 +: 5] > lag_high) begin
          lag_high = offsets[6*f+1 +: 5];
        end
        if (offsets[6*f+1 +: 5] < lag_low) begin
          lag_low = offsets[6*f+1 +: 5];
        end
      end
    end
    if (finger_enable == '0) begin
      lag_low = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_high_q <= '0;
      lag_low_q <= '0;
    end else begin
      lag_high_q <= lag_high;
      lag_low_q <= lag_low;
    end
  end

  // context load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      fund_enable <= 1'b0;
      supp_enable <= 1'b0;
      delay <= '0;
      finger_enable <= '0;
      fund_gain <= '0;
      offsets <= '0;
    end else if (load_valid) begin
      case (load_index)
        4'd0: begin
          mask <= read_word[41:0];
          fund_enable <= read_word[42] & read_word[43];
          supp_enable <= read_word[42] & read_word[44];
        end
        4'd1: begin
          delay <= (read_word[8:0] > 9'd351) ? 9'd351 : read_word[8:0];
          finger_enable <= read_word[16 +: TAPS] & {TAPS{user_enable}};
          fund_gain <= read_word[39:32];
        end
        4'd2: begin
          offsets <= read_word[6*TAPS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The loaded values, user and flags that reach the context store data have a synchronous
  // reset, so that a reset during a store never moves the SRAM's pins between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_enable <= 1'b0;
      fund_index <= '0;
      supp_index <= '0;
    end else if (load_valid & (load_index == 4'd0)) begin
      user_enable <= read_word[42];
    end else if (load_valid & (load_index == 4'd9)) begin
      fund_index <= read_word[33:24];
      supp_index <= read_word[45:34];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user <= '0;
      started <= 1'b0;
      stopped <= 1'b0;
    end else begin
      if (pass_stop & (state != IDLE)) begin
        stopped <= 1'b1;
      end
      if ((state == IDLE) & pass_start) begin
        user <= pass_user;
        stopped <= 1'b0;
        started <= 1'b0;
      end
      if ((state == SETUP) & !stopped) begin
        started <= 1'b1;
      end
    end
  end

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      user_select <= '0;
      header_seen <= 1'b0;
      load_seen <= 1'b0;
      recording <= 1'b0;
      lead_wait <= '0;
      regen_on <= 1'b0;
      lag_max <= '0;
      spread <= '0;
      estimate_valid <= '0;
      partial_valid <= 1'b0;
      fund_index_valid <= 1'b0;
      supp_index_valid <= 1'b0;
      pass_ready <= 1'b0;
      pass_done <= 1'b0;
      pw_valid <= 1'b0;
      pw_user <= '0;
      pw_power <= '0;
      pw_est <= 1'b0;
      load_start <= 1'b0;
      store_start <= 1'b0;
      start <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      pw_valid <= 1'b0;
      load_start <= 1'b0;
      store_start <= 1'b0;
      start <= 1'b0;
      if (header_done) begin
        header_seen <= 1'b1;
      end
      if (load_valid & (load_index == 4'd9)) begin
        load_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (pass_start) begin
            state <= LOAD;
            user_select <= 24'd1 << pass_user;
            regen_on <= pass_num != 5'd0;
            header_seen <= header_done;
            load_seen <= 1'b0;
            recording <= 1'b0;
            load_start <= 1'b1;
          end
        end
        LOAD: begin
          // The flags are taken when the load burst reads W0. A software write served before
          // that counts for this pass, and one served after it is recorded for the store.
          if (load_valid & (load_index == 4'd0)) begin
            recording <= 1'b1;
            estimate_valid <= estimate_flag[user];
            partial_valid <= partial_flag[user];
            fund_index_valid <= index_flag[user][0];
            supp_index_valid <= index_flag[user][1];
          end
          if (load_seen & (header_seen | stopped)) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          lag_max <= lag_high_q;
          spread <= lag_high_q - lag_low_q;
          if (stopped) begin
            state <= STORE;
            store_start <= 1'b1;
          end else begin
            state <= LEAD;
            start <= 1'b1;
            lead_wait <= 2'd3;
          end
        end
        LEAD: begin
          if (lead_wait != 2'd0) begin
            lead_wait <= lead_wait - 2'd1;
          end else if (code_done & regen_done & !erasures_pending) begin
            state <= RUN;
            pass_ready <= 1'b1;
          end
          if (stopped) begin
            state <= FINISH;
          end
        end
        RUN: begin
          if (combiner_done) begin
            state <= STORE;
            store_start <= 1'b1;
          end else if (stopped) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (combiner_done) begin
            state <= STORE;
            store_start <= 1'b1;
          end
        end
        STORE: begin
          if (!store_start & !burst_busy) begin
            state <= REPORT;
          end
        end
        default: begin
          state <= IDLE;
          recording <= 1'b0;
          pass_ready <= 1'b0;
          pass_done <= 1'b1;
          pw_valid <= 1'b1;
          pw_user <= user;
          pw_power <= (stopped | !user_enable) ? 16'd0 : pilot_power;
          pw_est <= !stopped & user_enable & (valid_final != '0);
        end
      endcase

      // A BIST start ends the pass as a reset does, with no report. A context burst already
      // running completes on its own, so the user stays for its address.
      if (clear) begin
        state <= IDLE;
        recording <= 1'b0;
        regen_on <= 1'b0;
        pass_ready <= 1'b0;
        pass_done <= 1'b0;
        pw_valid <= 1'b0;
        load_start <= 1'b0;
        store_start <= 1'b0;
        start <= 1'b0;
      end
    end
  end

  assign busy = state != IDLE;
  assign active = (state == LEAD) | (state == RUN) | (state == FINISH) | start;
  assign running = state == RUN;
  assign stop = (pass_stop | stopped) & ((state == LEAD) | (state == RUN) | (state == FINISH));
  assign burst_user = user;

  // Context store. A disabled user only gets its pilot power cleared, and its other words and
  // flags stay as they are.
  assign store_mask = user_enable ? '1 : ((store_index == 3'd6) ? {16'hffff, 48'd0} : 64'd0);

  logic [9:0]  fund_store;
  logic [11:0] supp_store;
  logic [15:0] power_store;

  assign fund_store = started ? fund_index_final : fund_index;
  assign supp_store = started ? supp_index_final : supp_index;
  assign power_store = (stopped | !user_enable) ? 16'd0 : pilot_power;

  always_comb begin
    store_data = '0;
    case (store_index)
      3'd5: begin
        for (int i = 0; i < 5; i++) begin
          store_data[12*i +: 12] = started ? partials_final[12*(5+i) +: 12] : 12'd0;
        end
      end
      3'd6: begin
        store_data[11:0] = started ? partials_final[12*10 +: 12] : 12'd0;
        store_data[23:12] = started ? partials_final[12*11 +: 12] : 12'd0;
        store_data[33:24] = fund_store;
        store_data[45:34] = supp_store;
        store_data[63:48] = power_store;
      end
      default: begin
        for (int f = 0; f < TAPS; f++) begin
          if ((f / 2) == 32'(store_index)) begin
            store_data[26*(f%2) +: 26] = estimates_final[26*f +: 26];
          end
        end
        store_data[63:52] = started ? partials_final[12*32'(store_index) +: 12] : 12'd0;
      end
    endcase
  end

  // Valid flags. A clear in the cycle of the store is matched against each entry rather than
  // against the user, so the store only waits for the decoded clear address.
  logic        store_flags;
  logic [23:0] clear_own;

  assign store_flags = (state == REPORT);

  always_comb begin
    for (int u = 0; u < 24; u++) begin
      clear_own[u] = clear_valid & recording & (clear_user == 5'(u));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 24; u++) begin
        estimate_flag[u] <= '0;
        index_flag[u] <= '0;
      end
      partial_flag <= '0;
      reached <= '0;
      recorded_estimates <= '0;
      recorded_partials <= 1'b0;
      recorded_indices <= '0;
    end else if (bist_finished) begin
      for (int u = 0; u < 24; u++) begin
        estimate_flag[u] <= '0;
        index_flag[u] <= '0;
      end
      partial_flag <= '0;
    end else begin
      if ((state == IDLE) & pass_start) begin
        recorded_estimates <= '0;
        recorded_partials <= 1'b0;
        recorded_indices <= '0;
        if (pass_num == 5'd0) begin
          reached <= 24'd1 << pass_user;
        end else begin
          reached[pass_user] <= 1'b1;
        end
      end

      // software clears, recorded while the user is under pass
      if (clear_valid) begin
        estimate_flag[clear_user] <= estimate_flag[clear_user] & ~clear_estimates;
        if (clear_partials) begin
          partial_flag[clear_user] <= 1'b0;
        end
        index_flag[clear_user] <= index_flag[clear_user] & ~clear_indices;
        if (recording & (clear_user == user)) begin
          recorded_estimates <= recorded_estimates | clear_estimates;
          recorded_partials <= recorded_partials | clear_partials;
          recorded_indices <= recorded_indices | clear_indices;
        end
      end

      // A stop clears the estimates and partials of the users not reached in this window, and
      // of all users when no pass is active (a short window reached nobody).
      if (pass_stop) begin
        for (int u = 0; u < 24; u++) begin
          if (!reached[u] | (state == IDLE)) begin
            estimate_flag[u] <= '0;
            partial_flag[u] <= 1'b0;
          end
        end
      end

      // store through the decoded user
      for (int u = 0; u < 24; u++) begin
        if (store_flags & user_enable & user_select[u]) begin
          if (stopped) begin
            estimate_flag[u] <= '0;
            partial_flag[u] <= 1'b0;
          end else begin
            estimate_flag[u] <= valid_final & finger_enable
                                & ~(recorded_estimates | (clear_own[u] ? clear_estimates : '0));
            partial_flag[u] <= !(recorded_partials | (clear_own[u] & clear_partials));
          end
          // a pass stopped before its start keeps the loaded indices, so their flags stay too
          if (started) begin
            index_flag[u] <= {supp_enable, fund_enable}
                             & ~(recorded_indices | (clear_own[u] ? clear_indices : 2'b00));
          end else begin
            index_flag[u] <= index_flag[u] & {supp_enable, fund_enable}
                             & ~(recorded_indices | (clear_own[u] ? clear_indices : 2'b00));
          end
        end
      end
    end
  end

endmodule
