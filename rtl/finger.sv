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
    end else if (chip_enable) begin
      if (chip_index == 11'd1535) begin
        chip_index <= '0;
        segment_previous <= 1'b0;
        segment_current <= segment_previous;
      end else begin
        chip_index <= chip_index + 11'd1;
      end
    end
  end

  // half-chip select and descrambling
  logic signed [9:0] sample_i;
  logic signed [9:0] sample_q;
  logic signed [9:0] despread_i;
  logic signed [9:0] despread_q;

  assign sample_i = 10'(signed'(chip_data[32*half_q + 16*ANTENNA +: 8]));
  assign sample_q = 10'(signed'(chip_data[32*half_q + 16*ANTENNA + 8 +: 8]));
  assign despread_i = (code_in[0] ? -sample_i : sample_i) + (code_in[1] ? -sample_q : sample_q);
  assign despread_q = (code_in[0] ? -sample_q : sample_q) - (code_in[1] ? -sample_i : sample_i);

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
    .chip_enable       (chip_enable),
    .drain             (drain),
    .despread_i        (despread_i),
    .despread_q        (despread_q),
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

  assign supp_next_i = supp_i + (chip_index[1] ? -12'(despread_i) : 12'(despread_i));
  assign supp_next_q = supp_q + (chip_index[1] ? -12'(despread_q) : 12'(despread_q));
  assign fund_next_i = fund_i + (chip_index[2] ? -14'(despread_i) : 14'(despread_i));
  assign fund_next_q = fund_q + (chip_index[2] ? -14'(despread_q) : 14'(despread_q));
  assign supp_end = chip_enable & (chip_index[1:0] == 2'd3);
  assign fund_end = chip_enable & (chip_index[3:0] == 4'd15);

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
    end else if (chip_enable) begin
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
  // same chip, then form the supplemental products at t+2 and t+3 and the fundamental ones at
  // t+4 and t+5.
  // The next symbol end is at least four cycles later, so the slots never overlap.
  logic [3:0]  supp_step;
  logic [5:0]  fund_step;
  logic [11:0] final_step;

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
      supp_step <= {supp_step[2:0], supp_end};
      fund_step <= {fund_step[4:0], fund_end};
      final_step <= {final_step[10:0], finish};
    end
  end

  // Multiplier operands. The end products are the power-control sums, the pilot power, the
  // regeneration gains and the estimate itself (times one), taken in I and Q pairs.
  logic signed [12:0] multiplier_a;
  logic signed [13:0] multiplier_b;
  logic signed [26:0] product;
  logic signed [26:0] product_q;
  logic signed [26:0] first_q;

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

  assign product = multiplier_a * multiplier_b;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      first_q <= '0;
    end else begin
      product_q <= product;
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

  assign scaled = final_step[8] | final_step[10];
  assign pair_first = scaled ? 28'(first_q >>> 7) : 28'(first_q);
  assign pair_second = scaled ? 28'(product_q >>> 7) : 28'(product_q);
  assign pair_sum = pair_first + pair_second;
  assign pair_difference = pair_first - pair_second;
  assign gain_pair = {pair_sum[14:0], pair_difference[14:0]};

  // weighted symbol values and end-of-pass sums
  logic               weight_valid;
  logic signed [27:0] final_value;

  assign weight_valid = enable_q & estimate_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_value <= '0;
    end else if (start) begin
      final_value <= '0;
    end else if (final_step[2] | final_step[4] | final_step[6]) begin
      final_value <= weight_valid ? pair_sum : 28'sd0;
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
    if (supp_step[3]) begin
      supp_history[0] <= weight_valid ? 26'(pair_sum) : 26'sd0;
      for (int i = 1; i < 8; i++) begin
        supp_history[i] <= supp_history[i-1];
      end
    end
    if (fund_step[5]) begin
      fund_history[0] <= weight_valid ? pair_difference : 28'sd0;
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
      if (supp_step[3] & !supp_count[3]) begin
        supp_count <= supp_count + 4'd1;
      end
      if (fund_step[5] & !fund_count[1]) begin
        fund_count <= fund_count + 2'd1;
      end
    end
  end

  always_comb begin
    if (final_step[3] | final_step[5] | final_step[7]) begin
      tap_value = final_value;
    end else if (read_fund) begin
      tap_value = (2'(fund_tap_q) < fund_count) ? fund_history[fund_tap_q] : 28'sd0;
    end else begin
      tap_value = ({1'b0, supp_tap_q} < supp_count) ? 28'(supp_history[supp_tap_q]) : 28'sd0;
    end
  end

endmodule
