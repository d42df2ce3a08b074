// Despread finger of one path, with half-chip select, descrambling, Walsh decover and symbol sums.
// Each finished symbol sum is weighted by the finger's own channel estimate on the finger's one
// multiplier, and the weighted values are kept in a short history so that the combiner can read
// every finger's value of a symbol once the latest finger has finished it. At the end of the pass
// the same multiplier forms the power-control, pilot-power and regeneration products.
module finger #(
  parameter int ANTENNA = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  input  logic               start,
  input  logic               enable_in,
  input  logic [5:0]         offset_in,
  input  logic [2:0]         spread_in,
  input  logic [8:0]         delay_in,
  input  logic               estimate_load,
  input  logic               estimate_valid_in,
  input  logic signed [12:0] estimate_i_in,
  input  logic signed [12:0] estimate_q_in,
  input  logic               chip_enable,
  input  logic               drain,
  input  logic [63:0]        chip_data,
  input  logic [1:0]         code_in,
  input  logic               finish,
  input  logic [7:0]         supp_gain,
  input  logic [7:0]         fund_gain,
  input  logic               read_fund,
  output logic signed [27:0] tap_value,
  output logic [29:0]        gain_pair,
  output logic signed [12:0] estimate_i,
  output logic signed [12:0] estimate_q,
  output logic               estimate_valid
);

  logic gated_clk;
  logic enable_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | estimate_load | (active & enable_q)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // pass settings
  logic       half_q;
  logic [2:0] supp_tap_q;
  logic       fund_tap_q;

  // Chip input registers with the half-chip select. They keep the broadcast and code wires out
  // of the accumulator paths and put the whole finger one cycle behind the chip stream.
  logic              chip_enable_q;
  logic              drain_q;
  logic [1:0]        code_q;
  logic signed [9:0] sample_i;
  logic signed [9:0] sample_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_enable_q <= 1'b0;
      drain_q <= 1'b0;
      code_q <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      chip_enable_q <= chip_enable;
      drain_q <= drain;
      code_q <= code_in;
      sample_i <= 10'(signed'(chip_data[32*half_q + 16*ANTENNA +: 8]));
      sample_q <= 10'(signed'(chip_data[32*half_q + 16*ANTENNA + 8 +: 8]));
    end
  end

  // user chip counter (k mod 1536) and its power-control group
  logic [10:0] chip_index;
  logic        segment_previous;
  logic        segment_current;
  logic [9:0]  lag;

  assign lag = 10'(delay_in) + 10'(offset_in[5:1]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      half_q <= 1'b0;
      supp_tap_q <= '0;
      fund_tap_q <= 1'b0;
      chip_index <= '0;
      segment_previous <= 1'b0;
      segment_current <= 1'b0;
    end else if (start) begin
      enable_q <= enable_in;
      half_q <= offset_in[0];
      supp_tap_q <= spread_in;
      fund_tap_q <= spread_in[2];
      chip_index <= (lag == 10'd0) ? 11'd0 : 11'd1536 - 11'(lag);
      segment_previous <= lag != 10'd0;
      segment_current <= lag == 10'd0;
    end else if (chip_enable_q) begin
      if (chip_index == 11'd1535) begin
        chip_index <= '0;
        segment_previous <= 1'b0;
        segment_current <= segment_previous;
      end else begin
        chip_index <= chip_index + 11'd1;
      end
    end
  end

  // Descrambling and the Walsh sign go into each accumulator as two signed sample terms.
  // A negative term is inverted and its +1 enters as a carry, so the sum needs one adder
  // instead of a chain of negations.
  function automatic logic signed [17:0] folded_sum(
    input logic signed [17:0] base,
    input logic signed [9:0]  first,
    input logic               first_negative,
    input logic signed [9:0]  second,
    input logic               second_negative);
    folded_sum = base + (18'(first) ^ {18{first_negative}}) + (18'(second) ^ {18{second_negative}})
                 + 18'(first_negative) + 18'(second_negative);
  endfunction

  // channel estimate
  logic signed [13:0] pc_a_i;
  logic signed [13:0] pc_a_q;
  logic signed [13:0] pc_b_i;
  logic signed [13:0] pc_b_q;

  chan_est u_chan_est (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .start             (start),
    .estimate_load     (estimate_load),
    .estimate_valid_in (estimate_valid_in & enable_in),
    .estimate_i_in     (estimate_i_in),
    .estimate_q_in     (estimate_q_in),
    .chip_enable       (chip_enable_q),
    .drain             (drain_q),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .code              (code_q),
    .chip_index        (chip_index),
    .segment_previous  (segment_previous),
    .segment_current   (segment_current),
    .estimate_i        (estimate_i),
    .estimate_q        (estimate_q),
    .estimate_valid    (estimate_valid),
    .pc_a_i            (pc_a_i),
    .pc_a_q            (pc_a_q),
    .pc_b_i            (pc_b_i),
    .pc_b_q            (pc_b_q)
  );

  // Walsh decover into the symbol sums
  logic signed [11:0] supp_i;
  logic signed [11:0] supp_q;
  logic signed [13:0] fund_i;
  logic signed [13:0] fund_q;
  logic signed [11:0] supp_next_i;
  logic signed [11:0] supp_next_q;
  logic signed [13:0] fund_next_i;
  logic signed [13:0] fund_next_q;
  logic signed [11:0] supp_hold_i;
  logic signed [11:0] supp_hold_q;
  logic signed [13:0] fund_hold_i;
  logic signed [13:0] fund_hold_q;
  logic               supp_end;
  logic               fund_end;

  // d_I = cI*rI + cQ*rQ and d_Q = cI*rQ - cQ*rI, times the Walsh sign of the channel
  assign supp_next_i = 12'(folded_sum(18'(supp_i), sample_i, code_q[0] ^ chip_index[1],
                                      sample_q, code_q[1] ^ chip_index[1]));
  assign supp_next_q = 12'(folded_sum(18'(supp_q), sample_q, code_q[0] ^ chip_index[1],
                                      sample_i, !code_q[1] ^ chip_index[1]));
  assign fund_next_i = 14'(folded_sum(18'(fund_i), sample_i, code_q[0] ^ chip_index[2],
                                      sample_q, code_q[1] ^ chip_index[2]));
  assign fund_next_q = 14'(folded_sum(18'(fund_q), sample_q, code_q[0] ^ chip_index[2],
                                      sample_i, !code_q[1] ^ chip_index[2]));
  assign supp_end = chip_enable_q & (chip_index[1:0] == 2'd3);
  assign fund_end = chip_enable_q & (chip_index[3:0] == 4'd15);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      supp_i <= '0;
      supp_q <= '0;
      fund_i <= '0;
      fund_q <= '0;
      supp_hold_i <= '0;
      supp_hold_q <= '0;
      fund_hold_i <= '0;
      fund_hold_q <= '0;
    end else if (start) begin
      supp_i <= '0;
      supp_q <= '0;
      fund_i <= '0;
      fund_q <= '0;
    end else if (chip_enable_q) begin
      supp_i <= supp_end ? 12'sd0 : supp_next_i;
      supp_q <= supp_end ? 12'sd0 : supp_next_q;
      fund_i <= fund_end ? 14'sd0 : fund_next_i;
      fund_q <= fund_end ? 14'sd0 : fund_next_q;
      if (supp_end) begin
        supp_hold_i <= supp_next_i;
        supp_hold_q <= supp_next_q;
      end
      if (fund_end) begin
        fund_hold_i <= fund_next_i;
        fund_hold_q <= fund_next_q;
      end
    end
  end

  // Multiplier schedule after a symbol end at cycle t. We wait one cycle for a refresh at the
  // same chip, then select the supplemental operands at t+2 and t+3 and the fundamental ones at
  // t+4 and t+5. Each product takes three stages (operands, half products, product) and the
  // pair a fourth, so the supplemental value is written at t+7 and the fundamental one at t+9.
  // The next symbol end is at least four cycles later, so the slots never overlap.
  logic [6:0]  supp_step;
  logic [8:0]  fund_step;
  logic [12:0] final_step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      supp_step <= '0;
      fund_step <= '0;
      final_step <= '0;
    end else if (start) begin
      supp_step <= '0;
      fund_step <= '0;
      final_step <= '0;
    end else begin
      supp_step <= {supp_step[5:0], supp_end};
      fund_step <= {fund_step[7:0], fund_end};
      final_step <= {final_step[11:0], finish};
    end
  end

  // Multiplier operands. The end products are the power-control sums, the pilot power, the
  // regeneration gains and the estimate itself (times one), taken in I and Q pairs.
  logic signed [12:0] multiplier_a;
  logic signed [13:0] multiplier_b;
  logic               weight_valid;

  assign weight_valid = enable_q & estimate_valid;

  assign multiplier_a = (supp_step[2] | fund_step[4] | final_step[1] | final_step[3] | final_step[5]
                         | final_step[7] | final_step[9] | final_step[11]) ? estimate_q : estimate_i;

  always_comb begin
    multiplier_b = 14'(supp_hold_i);
    if (supp_step[2]) begin
      multiplier_b = 14'(supp_hold_q);
    end else if (fund_step[3]) begin
      multiplier_b = fund_hold_q;
    end else if (fund_step[4]) begin
      multiplier_b = fund_hold_i;
    end else if (final_step[0]) begin
      multiplier_b = pc_a_i;
    end else if (final_step[1]) begin
      multiplier_b = pc_a_q;
    end else if (final_step[2]) begin
      multiplier_b = pc_b_i;
    end else if (final_step[3]) begin
      multiplier_b = pc_b_q;
    end else if (final_step[4]) begin
      multiplier_b = 14'(estimate_i);
    end else if (final_step[5]) begin
      multiplier_b = 14'(estimate_q);
    end else if (final_step[6] | final_step[7]) begin
      multiplier_b = 14'({1'b0, supp_gain});
    end else if (final_step[8] | final_step[9]) begin
      multiplier_b = 14'({1'b0, fund_gain});
    end else if (final_step[10] | final_step[11]) begin
      multiplier_b = 14'sd1;
    end
  end

  // Operand registers. A finger without a valid weight multiplies by zero, which gives the
  // zero value that it must contribute. The flag holds from a symbol end until both operands
  // are taken, because the next refresh is at least four chips later.
  logic signed [12:0] operand_a;
  logic signed [13:0] operand_b;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= multiplier_a;
      operand_b <= weight_valid ? multiplier_b : 14'sd0;
    end
  end

  // half products on the low and high bits of the second operand
  logic signed [20:0] product_low;
  logic signed [19:0] product_high;
  logic signed [26:0] product_q;
  logic signed [26:0] first_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_q <= '0;
      first_q <= '0;
    end else begin
      product_low <= operand_a * signed'({1'b0, operand_b[6:0]});
      product_high <= operand_a * signed'(operand_b[13:7]);
      product_q <= (27'(product_high) <<< 7) + 27'(product_low);
      first_q <= product_q;
    end
  end

  // Pair sum and difference of the last two products. The gain products are scaled down
  // before the pair is formed, because the regeneration works on the scaled I and Q values.
  logic               scaled;
  logic signed [27:0] pair_first;
  logic signed [27:0] pair_second;
  logic signed [27:0] pair_sum;
  logic signed [27:0] pair_difference;

  assign scaled = final_step[10] | final_step[12];
  assign pair_first = scaled ? 28'(first_q >>> 7) : 28'(first_q);
  assign pair_second = scaled ? 28'(product_q >>> 7) : 28'(product_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      pair_difference <= '0;
    end else begin
      pair_sum <= pair_first + pair_second;
      pair_difference <= pair_first - pair_second;
    end
  end

  assign gain_pair = {pair_sum[14:0], pair_difference[14:0]};

  // end-of-pass sums
  logic signed [27:0] final_value;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_value <= '0;
    end else if (start) begin
      final_value <= '0;
    end else if (final_step[5] | final_step[7] | final_step[9]) begin
      final_value <= pair_sum;
    end
  end

  // Histories (no reset). Entry 0 is the latest symbol, and entries not yet written in this
  // pass read as zero. The combiner reads entry (spread / 4) for the supplemental and
  // (spread / 16) for the fundamental channel, where spread is the latest finger's offset
  // minus this one's in whole chips (spread_in carries spread / 4).
  logic signed [25:0] supp_history [8];
  logic signed [27:0] fund_history [2];
  logic [3:0]         supp_count;
  logic [1:0]         fund_count;

  always_ff @(posedge gated_clk) begin
    if (supp_step[6]) begin
      supp_history[0] <= 26'(pair_sum);
      for (int i = 1; i < 8; i++) begin
        supp_history[i] <= supp_history[i-1];
      end
    end
    if (fund_step[8]) begin
      fund_history[0] <= pair_difference;
      fund_history[1] <= fund_history[0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      supp_count <= '0;
      fund_count <= '0;
    end else if (start) begin
      supp_count <= '0;
      fund_count <= '0;
    end else begin
      if (supp_step[6] & !supp_count[3]) begin
        supp_count <= supp_count + 4'd1;
      end
      if (fund_step[8] & !fund_count[1]) begin
        fund_count <= fund_count + 2'd1;
      end
    end
  end

  // tap register toward the combiner
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_value <= '0;
    end else if (start) begin
      tap_value <= '0;
    end else if (final_step[6] | final_step[8] | final_step[10]) begin
      tap_value <= final_value;
    end else if (read_fund) begin
      tap_value <= (2'(fund_tap_q) < fund_count) ? fund_history[fund_tap_q] : 28'sd0;
    end else begin
      tap_value <= ({1'b0, supp_tap_q} < supp_count) ? 28'(supp_history[supp_tap_q]) : 28'sd0;
    end
  end

endmodule
