// Maximal-ratio combining of the finger values of each symbol, with the soft values, the
// decisions and the packing of soft symbols four to a word. A lead counter that follows the
// latest enabled finger marks every symbol end, and a fixed number of cycles later one adder
// tree sums the weighted values that all fingers have pushed by then. The symbol index only
// advances by one, so a symbol is sent when its index is the next one and skipped when it was
// already sent. After the last chip the drain runs virtual chips to form the partial symbols.
module combiner #(
  parameter int FINGERS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      stop,
  input  logic                      clear,
  input  logic [8:0]                delay,
  input  logic [4:0]                lag_max,
  input  logic [4:0]                spread,
  input  logic [2:0]                window,
  input  logic                      fund_enable,
  input  logic                      supp_enable,
  input  logic                      fund_index_valid,
  input  logic                      supp_index_valid,
  input  logic [9:0]                fund_index_in,
  input  logic [11:0]               supp_index_in,
  input  logic                      partial_valid_in,
  input  logic                      load_valid,
  input  logic [3:0]                load_index,
  input  logic [63:0]               rd_q,
  input  logic                      chip_enable,
  input  logic                      any_valid,
  input  logic [28*2*FINGERS-1:0]   tap_values,
  output logic                      read_fund,
  output logic                      drain,
  output logic                      finish,
  output logic                      erasures_pending,
  output logic                      word_push,
  output logic [32:0]               word_data,
  input  logic [4:0]                fifo_count,
  output logic                      decision_write,
  output logic                      decision_channel,
  output logic                      decision_sign,
  output logic                      decision_erased,
  output logic [9:0]                fund_index_out,
  output logic [11:0]               supp_index_out,
  output logic [12*12-1:0]          partial_out,
  output logic                      sign_a,
  output logic                      sign_b,
  output logic [15:0]               pilot_power,
  output logic                      capture,
  output logic                      done
);

  localparam int TREE_INPUTS = 16;

  // first completed symbol of each channel
  logic [9:0]  lag_total;
  logic        first_previous;
  logic [10:0] first_index;
  logic [2:0]  first_group;
  logic [11:0] supp_first;
  logic [9:0]  fund_first;

  assign lag_total = 10'(delay) + 10'(lag_max);
  assign first_previous = lag_total != 10'd0;
  assign first_index = first_previous ? 11'd1536 - 11'(lag_total) : 11'd0;
  assign first_group = first_previous ? window - 3'd1 : window;
  assign supp_first = {first_group, 9'd0} - {2'd0, first_group, 7'd0} + 12'(first_index[10:2]);
  assign fund_first = {first_group, 7'd0} - {2'd0, first_group, 5'd0} + 10'(first_index[10:4]);

  // index arithmetic modulo 3072 and 768
  function automatic logic [11:0] supp_distance(input logic [11:0] to, input logic [11:0] from);
    logic [12:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    supp_distance = difference[12] ? 12'(difference + 13'd3072) : difference[11:0];
  endfunction

  function automatic logic [9:0] fund_distance(input logic [9:0] to, input logic [9:0] from);
    logic [10:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    fund_distance = difference[10] ? 10'(difference + 11'd768) : difference[9:0];
  endfunction

  function automatic logic [11:0] supp_increment(input logic [11:0] index);
    supp_increment = (index == 12'd3071) ? 12'd0 : index + 12'd1;
  endfunction

  function automatic logic [9:0] fund_increment(input logic [9:0] index);
    fund_increment = (index == 10'd767) ? 10'd0 : index + 10'd1;
  endfunction

  // pass state
  typedef enum logic [2:0] {IDLE, ERASE, RUN, DRAIN, FLUSH, PAD, FINAL, FINISHED} phase_t;
  phase_t phase;
  logic   stopped;
  logic   stop_now;
  logic   owed_step;

  assign stop_now = stop & !stopped & (phase != IDLE) & (phase != FINISHED);

  logic [11:0] supp_next;
  logic [9:0]  fund_next;
  logic [11:0] supp_loaded;
  logic [9:0]  fund_loaded;
  logic [11:0] supp_symbol;
  logic [9:0]  fund_symbol;
  logic [10:0] supp_erasures;
  logic [8:0]  fund_erasures;
  logic        fund_on;
  logic        supp_on;
  logic        fund_partials_usable;
  logic        supp_partials_usable;
  logic [4:0]  spread_q;
  logic [11:0] partial_old [12];
  logic [11:0] partial_new [12];
  logic [11:0] partial_written;

  // lead counter of the latest finger
  logic [10:0] lead_index;
  logic [11:0] chip_count;
  logic        lead_supp_end;
  logic        lead_fund_end;
  logic        in_drain;

  assign lead_supp_end = chip_enable & (lead_index[1:0] == 2'd3);
  assign lead_fund_end = chip_enable & (lead_index[3:0] == 4'd15);
  assign in_drain = chip_count[11] | (chip_count[10:9] == 2'b11);

  // Symbol-end pipelines, with the bits partial, has chips and erased. The fingers end their
  // symbols one cycle after the lead, and the erased bit is taken three cycles after the lead's
  // end, when a refresh at that same chip has reached the estimate flags.
  localparam int SUPP_DEPTH = 15;
  localparam int FUND_DEPTH = 17;
  logic [SUPP_DEPTH-1:0] supp_live;
  logic [FUND_DEPTH-1:0] fund_live;
  logic [2:0] supp_meta [SUPP_DEPTH];
  logic [2:0] fund_meta [FUND_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      supp_live <= '0;
      fund_live <= '0;
      for (int i = 0; i < SUPP_DEPTH; i++) begin
        supp_meta[i] <= '0;
      end
      for (int i = 0; i < FUND_DEPTH; i++) begin
        fund_meta[i] <= '0;
      end
    end else if (start | stop | clear) begin
      supp_live <= '0;
      fund_live <= '0;
    end else begin
      supp_live <= {supp_live[SUPP_DEPTH-2:0], lead_supp_end};
      fund_live <= {fund_live[FUND_DEPTH-2:0], lead_fund_end};
      supp_meta[0] <= {in_drain, chip_count <= 12'd1538 + 12'(spread_q), 1'b0};
      fund_meta[0] <= {in_drain, chip_count <= 12'd1550 + 12'(spread_q), 1'b0};
      for (int i = 1; i < SUPP_DEPTH; i++) begin
        supp_meta[i] <= supp_meta[i-1];
      end
      for (int i = 1; i < FUND_DEPTH; i++) begin
        fund_meta[i] <= fund_meta[i-1];
      end
      supp_meta[3][0] <= !any_valid;
      fund_meta[3][0] <= !any_valid;
    end
  end

  // Finger values are selected nine (supplemental) or eleven (fundamental) cycles after the
  // lead's end and reach the tree input register two cycles later.
  assign read_fund = fund_live[10];

  // Adder tree, one level per stage. The input register takes the long wires from the fingers,
  // and every level is one bit wider than its inputs, which cannot overflow.
  logic signed [27:0] tree_in [TREE_INPUTS];
  logic signed [28:0] tree_first [8];
  logic signed [29:0] tree_second [4];
  logic signed [30:0] tree_third [2];
  logic signed [31:0] tree_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TREE_INPUTS; i++) begin
        tree_in[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        tree_first[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        tree_second[i] <= '0;
      end
      tree_third[0] <= '0;
      tree_third[1] <= '0;
      tree_sum <= '0;
    end else begin
      for (int f = 0; f < TREE_INPUTS; f++) begin
        tree_in[f] <= (f < 2*FINGERS) ? signed'(tap_values[28*(f % (2*FINGERS)) +: 28]) : 28'sd0;
      end
      for (int i = 0; i < 8; i++) begin
        tree_first[i] <= 29'(tree_in[2*i]) + 29'(tree_in[2*i+1]);
      end
      for (int i = 0; i < 4; i++) begin
        tree_second[i] <= 30'(tree_first[2*i]) + 30'(tree_first[2*i+1]);
      end
      tree_third[0] <= 31'(tree_second[0]) + 31'(tree_second[1]);
      tree_third[1] <= 31'(tree_second[2]) + 31'(tree_second[3]);
      tree_sum <= 32'(tree_third[0]) + 32'(tree_third[1]);
    end
  end

  // soft value from the stored partial and the scaled sum
  logic               value_fund;
  logic               value_supp;
  logic               value_fund_ahead;
  logic [2:0]         value_meta;
  logic signed [20:0] scaled;
  logic [11:0]        old_supp_slot;
  logic [9:0]         old_fund_slot;
  logic signed [11:0] stored_partial;

  assign value_supp = supp_live[SUPP_DEPTH-1];
  assign value_fund = fund_live[FUND_DEPTH-1];
  assign value_fund_ahead = fund_live[FUND_DEPTH-2];
  assign value_meta = value_fund ? fund_meta[FUND_DEPTH-1] : supp_meta[SUPP_DEPTH-1];
  assign scaled = value_fund ? 21'(tree_sum >>> 13) : 21'(tree_sum >>> 11);
  assign old_supp_slot = supp_distance(supp_symbol, supp_loaded);
  assign old_fund_slot = fund_distance(fund_symbol, fund_loaded);

  // The stored partial is looked up one cycle ahead of its sum. The symbol index of the
  // channel does not move in that cycle, because its previous symbol left at least three
  // cycles before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_partial <= '0;
    end else begin
      stored_partial <= '0;
      if (value_fund_ahead) begin
        if (fund_partials_usable & (old_fund_slot < 10'd3)) begin
          stored_partial <= partial_old[4'(old_fund_slot[1:0])];
        end
      end else if (supp_partials_usable & (old_supp_slot < 12'd9)) begin
        stored_partial <= partial_old[3 + 32'(old_supp_slot[3:0])];
      end
    end
  end

  logic               sum_live;
  logic               sum_fund;
  logic [2:0]         sum_meta;
  logic signed [21:0] sum_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_live <= 1'b0;
      sum_fund <= 1'b0;
      sum_meta <= '0;
      sum_value <= '0;
    end else begin
      sum_live <= (value_fund | value_supp) & !stop & !clear;
      sum_fund <= value_fund;
      sum_meta <= value_meta;
      sum_value <= 22'(scaled) + 22'(stored_partial);
    end
  end

  // clamps and decision
  logic signed [7:0]  soft_value;
  logic signed [11:0] partial_value;
  logic               sum_erased;
  logic               sum_partial;
  logic               sum_has_chips;

  assign sum_partial = sum_meta[2];
  assign sum_has_chips = sum_meta[1];
  assign sum_erased = sum_meta[0];

  always_comb begin
    if (sum_erased) begin
      soft_value = '0;
    end else if (sum_value > 22'sd127) begin
      soft_value = 8'sd127;
    end else if (sum_value < -22'sd127) begin
      soft_value = -8'sd127;
    end else begin
      soft_value = sum_value[7:0];
    end
    if (sum_erased) begin
      partial_value = '0;
    end else if (sum_value > 22'sd2047) begin
      partial_value = 12'sd2047;
    end else if (sum_value < -22'sd2047) begin
      partial_value = -12'sd2047;
    end else begin
      partial_value = sum_value[11:0];
    end
  end

  // send rule and partial slots
  logic [11:0] supp_gap;
  logic [9:0]  fund_gap;
  logic        send_now;
  logic        erase_now;
  logic        pad_now;
  logic        emit;
  logic        emit_fund;
  logic [7:0]  emit_symbol;

  assign supp_gap = supp_distance(supp_symbol, supp_next);
  assign fund_gap = fund_distance(fund_symbol, fund_next);

  // The send test is registered a cycle early, like the stored partial, because both indices
  // of the channel stand still in that cycle.
  logic fund_sendable;
  logic supp_sendable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fund_sendable <= 1'b0;
      supp_sendable <= 1'b0;
    end else begin
      fund_sendable <= fund_on & (fund_gap < 10'd384);
      supp_sendable <= supp_on & (supp_gap < 12'd1536);
    end
  end

  assign send_now = sum_live & !stop_now & !sum_partial & (sum_fund ? fund_sendable : supp_sendable);

  // packers
  logic [23:0] fund_word;
  logic [23:0] supp_word;
  logic [1:0]  fund_count;
  logic [1:0]  supp_count;
  logic        fifo_room;

  assign fifo_room = fifo_count < 5'd14;
  assign erase_now = (phase == ERASE) & !owed_step & !stop_now & fifo_room & ((fund_erasures != 9'd0) | (supp_erasures != 11'd0));
  assign pad_now = (phase == PAD) & fifo_room & ((fund_count != 2'd0) | (supp_count != 2'd0));
  assign emit = send_now | erase_now | pad_now;
  assign emit_fund = send_now ? sum_fund
                   : erase_now ? (fund_erasures != 9'd0)
                   : (fund_count != 2'd0);
  assign emit_symbol = send_now ? soft_value : erase_now ? 8'h00 : 8'h80;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fund_word <= '0;
      supp_word <= '0;
      fund_count <= '0;
      supp_count <= '0;
      word_push <= 1'b0;
      word_data <= '0;
    end else begin
      word_push <= 1'b0;
      if (start) begin
        fund_count <= '0;
        supp_count <= '0;
      end else if (emit & !clear) begin
        if (emit_fund) begin
          fund_word <= {emit_symbol, fund_word[23:8]};
          fund_count <= fund_count + 2'd1;
          if (fund_count == 2'd3) begin
            word_push <= 1'b1;
            word_data <= {1'b0, emit_symbol, fund_word};
          end
        end else begin
          supp_word <= {emit_symbol, supp_word[23:8]};
          supp_count <= supp_count + 2'd1;
          if (supp_count == 2'd3) begin
            word_push <= 1'b1;
            word_data <= {1'b1, emit_symbol, supp_word};
          end
        end
      end
    end
  end

  // pass sequence
  logic [5:0] final_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      lead_index <= '0;
      chip_count <= '0;
      supp_loaded <= '0;
      fund_loaded <= '0;
      supp_symbol <= '0;
      fund_symbol <= '0;
      supp_erasures <= '0;
      fund_erasures <= '0;
      fund_on <= 1'b0;
      supp_on <= 1'b0;
      fund_partials_usable <= 1'b0;
      supp_partials_usable <= 1'b0;
      spread_q <= '0;
      final_count <= '0;
      sign_a <= 1'b0;
      sign_b <= 1'b0;
      for (int i = 0; i < 12; i++) begin
        partial_old[i] <= '0;
      end
    end else if (clear) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= ERASE;
      lead_index <= first_index;
      chip_count <= '0;
      fund_on <= fund_enable;
      supp_on <= supp_enable;
      // stored partials count only with their channel's next index
      fund_partials_usable <= partial_valid_in & fund_index_valid;
      supp_partials_usable <= partial_valid_in & supp_index_valid;
      spread_q <= spread;
      fund_loaded <= fund_index_in;
      supp_loaded <= supp_index_in;
      fund_symbol <= fund_first;
      supp_symbol <= supp_first;
      sign_a <= 1'b0;
      sign_b <= 1'b0;
      fund_erasures <= '0;
      supp_erasures <= '0;
    end else if (load_valid) begin
      // stored partials straight from the context read register
      if ((load_index >= 4'd3) & (load_index <= 4'd7)) begin
        partial_old[load_index - 4'd3] <= rd_q[63:52];
      end else if (load_index == 4'd8) begin
        for (int i = 0; i < 5; i++) begin
          partial_old[5 + i] <= rd_q[12*i +: 12];
        end
      end else if (load_index == 4'd9) begin
        partial_old[10] <= rd_q[11:0];
        partial_old[11] <= rd_q[23:12];
      end
    end else if (stop_now) begin
      phase <= PAD;
    end else begin
      // erasures owed ahead of the first completed symbol
      if (owed_step) begin
        fund_erasures <= (fund_on & (fund_gap < 10'd384)) ? 9'(fund_gap) : 9'd0;
        supp_erasures <= (supp_on & (supp_gap < 12'd1536)) ? 11'(supp_gap) : 11'd0;
      end

      // lead counter
      if (chip_enable) begin
        lead_index <= (lead_index == 11'd1535) ? 11'd0 : lead_index + 11'd1;
        chip_count <= chip_count + 12'd1;
      end

      // erasures go out before the first chip
      if (erase_now) begin
        if (fund_erasures != 9'd0) begin
          fund_erasures <= fund_erasures - 9'd1;
        end else begin
          supp_erasures <= supp_erasures - 11'd1;
        end
      end

      // one symbol leaves the pipeline
      if (sum_live) begin
        if (sum_fund) begin
          fund_symbol <= fund_increment(fund_symbol);
        end else begin
          supp_symbol <= supp_increment(supp_symbol);
        end
      end

      case (phase)
        ERASE: begin
          if (!owed_step & (fund_erasures == 9'd0) & (supp_erasures == 11'd0)) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (chip_count == 12'd1536) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (chip_count == 12'd1551 + 12'(spread_q)) begin
            phase <= FLUSH;
            final_count <= '0;
          end
        end
        FLUSH: begin
          final_count <= final_count + 6'd1;
          if (final_count == 6'd22) begin
            phase <= PAD;
          end
        end
        PAD: begin
          if (!pad_now & (fund_count == 2'd0) & (supp_count == 2'd0)) begin
            phase <= FINAL;
            final_count <= '0;
          end
        end
        FINAL: begin
          final_count <= final_count + 6'd1;
          if (stopped) begin
            phase <= FINISHED;
          end
          // With finish at count 0, the tree gives power-control sum A at 13, B at 15 and the
          // pilot power at 17, and the regeneration pairs leave the fingers at 12, 14 and 16.
          if (final_count == 6'd13) begin
            sign_a <= tree_sum[31];
          end
          if (final_count == 6'd15) begin
            sign_b <= tree_sum[31];
          end
          if (final_count == 6'd19) begin
            phase <= FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The next indices, the written partials and the pilot power reach the context SRAM's write
  // data, so their reset is synchronous and a reset during a store never moves those pins
  // between clock edges. The partial values have no reset, because only written ones count.
  logic pass_update;

  assign pass_update = !clear & !start & !load_valid & !stop_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fund_next <= '0;
      supp_next <= '0;
      partial_written <= '0;
      pilot_power <= '0;
    end else if (!clear & start) begin
      partial_written <= '0;
      pilot_power <= '0;
      // next indices now, and the erasures owed from them in the next cycle
      fund_next <= fund_index_valid ? fund_index_in : {window, 7'd0} - {2'd0, window, 5'd0};
      supp_next <= supp_index_valid ? supp_index_in : {window, 9'd0} - {2'd0, window, 7'd0};
    end else if (pass_update) begin
      // the next index follows each erasure, so that a stop in the middle keeps the count exact
      if (erase_now) begin
        if (fund_erasures != 9'd0) begin
          fund_next <= fund_increment(fund_next);
        end else begin
          supp_next <= supp_increment(supp_next);
        end
      end
      if (sum_live) begin
        if (sum_fund) begin
          if (send_now) begin
            fund_next <= fund_increment(fund_symbol);
          end
          if (sum_partial & sum_has_chips & (fund_gap < 10'd3)) begin
            partial_written[4'(fund_gap[1:0])] <= 1'b1;
          end
        end else begin
          if (send_now) begin
            supp_next <= supp_increment(supp_symbol);
          end
          if (sum_partial & sum_has_chips & (supp_gap < 12'd9)) begin
            partial_written[3 + 32'(supp_gap[3:0])] <= 1'b1;
          end
        end
      end
      if ((phase == FINAL) & (final_count == 6'd17)) begin
        pilot_power <= (tree_sum[31:8] > 24'd65535) ? 16'hffff : tree_sum[23:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_update & sum_live & sum_partial & sum_has_chips) begin
      if (sum_fund) begin
        if (fund_gap < 10'd3) begin
          partial_new[4'(fund_gap[1:0])] <= partial_value;
        end
      end else if (supp_gap < 12'd9) begin
        partial_new[3 + 32'(supp_gap[3:0])] <= partial_value;
      end
    end
  end

  // A stop sends the partial words in the pad phase and ends the pass without end products.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else if (start) begin
      stopped <= 1'b0;
    end else if (stop_now) begin
      stopped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_step <= 1'b0;
    end else begin
      owed_step <= start;
    end
  end

  assign drain = phase == DRAIN;
  assign finish = (phase == FINAL) & (final_count == 6'd0) & !stopped;
  assign erasures_pending = phase == ERASE;
  assign capture = (phase == FINAL) & (final_count == 6'd11) & !stopped;
  assign done = (phase == FINAL) & (stopped | (final_count == 6'd19));
  assign fund_index_out = fund_next;
  assign supp_index_out = supp_next;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      partial_out[12*i +: 12] = partial_written[i] ? partial_new[i] : 12'd0;
    end
  end

  // decisions of every symbol with chips in the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write <= 1'b0;
      decision_channel <= 1'b0;
      decision_sign <= 1'b0;
      decision_erased <= 1'b0;
    end else begin
      decision_write <= sum_live & sum_has_chips & !stop;
      decision_channel <= !sum_fund;
      decision_sign <= sum_value[21];
      decision_erased <= sum_erased;
    end
  end

endmodule
