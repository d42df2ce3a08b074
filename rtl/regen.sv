// Regeneration of the user despread in the previous pass, one chip per request. Each finger
// rebuilds the pilot, supplemental and fundamental terms from its final estimate, the stored
// decisions and the power-control signs, spreads them with the user's code and scales them
// down, and the fingers of each antenna are summed and saturated to 10 bits. Because a code
// chip is plus or minus (1 + j) or (1 - j), each spread term is plus or minus the sum or the
// difference of its I and Q parts, which the fingers supply once per pass. A finger at an odd
// offset takes its half-0 sample from its previous chip, so the lead computes one priming chip.
module regen #(
  parameter int FINGERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     capture,
  input  logic                     capture_on,
  input  logic                     clear,
  input  logic [2*FINGERS-1:0]     finger_on,
  input  logic [30*2*FINGERS-1:0]  gain_pairs,
  input  logic [6*2*FINGERS-1:0]   offsets,
  input  logic [4:0]               lag_max,
  input  logic [8:0]               delay,
  input  logic [41:0]              mask,
  input  logic                     sign_a,
  input  logic                     sign_b,
  input  logic                     lead_start,
  input  logic                     pass_on,
  input  logic [41:0]              long_start,
  input  logic [14:0]              pn_i_start,
  input  logic [14:0]              pn_q_start,
  output logic                     lead_done,
  output logic                     read_supp,
  output logic                     read_fund,
  input  logic [1:0]               supp_decision,
  input  logic [1:0]               fund_decision,
  input  logic                     request,
  output logic                     answer_valid,
  output logic [79:0]              answer_data
);

  localparam int TAPS = 2 * FINGERS;

  // Control in the free-running clock. The lead and the code copy start one cycle after the
  // pass start, from their own registers, because the pass start fans out across the partition.
  logic [4:0] capture_step;
  logic       running;
  logic       lead_start_q;
  logic       code_start;
  logic       gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | capture | (|capture_step) | clear | lead_start_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // snapshot, with the difference and sum of I and Q for the estimate (E), supplemental (S)
  // and fundamental (F) terms of each finger
  logic               snapshot_on;
  logic [TAPS-1:0]    snapshot_finger;
  logic signed [14:0] e_difference [TAPS];
  logic signed [14:0] e_sum [TAPS];
  logic signed [14:0] s_difference [TAPS];
  logic signed [14:0] s_sum [TAPS];
  logic signed [14:0] f_difference [TAPS];
  logic signed [14:0] f_sum [TAPS];
  logic [4:0]         lag [TAPS];
  logic [TAPS-1:0]    half;
  logic [4:0]         lag_max_q;
  logic [8:0]         delay_q;
  logic [41:0]        mask_q;
  logic               sign_a_q;
  logic               sign_b_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_on <= 1'b0;
      snapshot_finger <= '0;
      half <= '0;
      lag_max_q <= '0;
      delay_q <= '0;
      mask_q <= '0;
      sign_a_q <= 1'b0;
      sign_b_q <= 1'b0;
      for (int f = 0; f < TAPS; f++) begin
        e_difference[f] <= '0;
        e_sum[f] <= '0;
        s_difference[f] <= '0;
        s_sum[f] <= '0;
        f_difference[f] <= '0;
        f_sum[f] <= '0;
        lag[f] <= '0;
      end
    end else begin
      if (clear) begin
        snapshot_on <= 1'b0;
      end else if (capture) begin
        snapshot_on <= capture_on;
      end
      if (capture) begin
        snapshot_finger <= finger_on;
        lag_max_q <= lag_max;
        delay_q <= delay;
        mask_q <= mask;
        for (int f = 0; f < TAPS; f++) begin
          lag[f] <= offsets[6*f+1 +: 5];
          half[f] <= offsets[6*f];
        end
      end
      // the fingers give the S, F and E pairs one, three and five cycles after the capture,
      // and the power-control signs are settled by the last of them
      if (capture_step[4]) begin
        sign_a_q <= sign_a;
        sign_b_q <= sign_b;
      end
      for (int f = 0; f < TAPS; f++) begin
        if (capture_step[0]) begin
          s_difference[f] <= snapshot_finger[f] ? signed'(gain_pairs[30*f +: 15]) : 15'sd0;
          s_sum[f] <= snapshot_finger[f] ? signed'(gain_pairs[30*f+15 +: 15]) : 15'sd0;
        end
        if (capture_step[2]) begin
          f_difference[f] <= snapshot_finger[f] ? signed'(gain_pairs[30*f +: 15]) : 15'sd0;
          f_sum[f] <= snapshot_finger[f] ? signed'(gain_pairs[30*f+15 +: 15]) : 15'sd0;
        end
        if (capture_step[4]) begin
          e_difference[f] <= snapshot_finger[f] ? signed'(gain_pairs[30*f +: 15]) : 15'sd0;
          e_sum[f] <= snapshot_finger[f] ? signed'(gain_pairs[30*f+15 +: 15]) : 15'sd0;
        end
      end
    end
  end

  // code copy of the regenerated user
  logic [5*TAPS-1:0] tap_lags;
  logic [2*TAPS-1:0] codes;
  logic              code_done;
  logic              chip_step;

  always_comb begin
    for (int f = 0; f < TAPS; f++) begin
      tap_lags[5*f +: 5] = lag[f];
    end
  end

  code_gen #(
    .TAPS  (TAPS),
    .EXTRA (1)
  ) u_code_gen (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .lead_start (code_start),
    .long_start (long_start),
    .pn_i_start (pn_i_start),
    .pn_q_start (pn_q_start),
    .mask       (mask_q),
    .delay      (delay_q),
    .offsets    (tap_lags),
    .step       (chip_step),
    .lead_done  (code_done),
    .codes      (codes)
  );

  // lead of the code, the decision windows and the priming chip
  typedef enum logic [2:0] {IDLE, LEAD, PRIME, SETTLE, READY} lead_state_t;
  lead_state_t lead_state;
  logic [3:0]  supp_fill;
  logic [1:0]  fund_fill;
  logic        supp_blank;
  logic        fund_blank;
  logic [2:0]  settle;
  logic [9:0]  lag_total;

  assign lag_total = 10'(delay_q) + 10'(lag_max_q);

  // per-finger chip counters and the counter of the latest finger
  logic [10:0] chip_index [TAPS];
  logic        chip_previous [TAPS];
  logic [10:0] lead_index;

  // decision windows, entry 0 holding the symbol of the latest finger's chip
  logic [1:0] supp_window [9];
  logic [1:0] fund_window [3];
  logic       supp_shift;
  logic       fund_shift;
  logic       supp_load;
  logic       fund_load;
  logic       prime;

  assign supp_load = (lead_state == LEAD) & (supp_fill != 4'd0);
  assign fund_load = (lead_state == LEAD) & (fund_fill != 2'd0);
  assign supp_shift = supp_load | (chip_step & (lead_index[1:0] == 2'd3));
  assign fund_shift = fund_load | (chip_step & (lead_index[3:0] == 4'd15));
  assign read_supp = supp_shift & !(supp_load & supp_blank);
  assign read_fund = fund_shift & !(fund_load & fund_blank);
  assign prime = lead_state == PRIME;
  assign chip_step = prime | (request & running);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_state <= IDLE;
      supp_fill <= '0;
      fund_fill <= '0;
      supp_blank <= 1'b0;
      fund_blank <= 1'b0;
      settle <= '0;
      lead_index <= '0;
      for (int f = 0; f < TAPS; f++) begin
        chip_index[f] <= '0;
        chip_previous[f] <= 1'b0;
      end
      for (int i = 0; i < 9; i++) begin
        supp_window[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        fund_window[i] <= '0;
      end
    end else if (lead_start_q) begin
      lead_state <= lead_state_t'(code_start ? LEAD : IDLE);
      supp_fill <= 4'd9;
      fund_fill <= 2'd3;
      supp_blank <= lag_total[1:0] == 2'd0;
      fund_blank <= lag_total[3:0] == 4'd0;
      lead_index <= 11'd1535 - 11'(lag_total);
      for (int f = 0; f < TAPS; f++) begin
        chip_index[f] <= 11'd1535 - 11'(delay_q) - 11'(lag[f]);
        chip_previous[f] <= 1'b1;
      end
    end else begin
      case (lead_state)
        LEAD: begin
          if (supp_load) begin
            supp_fill <= supp_fill - 4'd1;
            supp_blank <= 1'b0;
          end
          if (fund_load) begin
            fund_fill <= fund_fill - 2'd1;
            fund_blank <= 1'b0;
          end
          if (code_done & (supp_fill == 4'd0) & (fund_fill == 2'd0)) begin
            lead_state <= PRIME;
          end
        end
        PRIME: begin
          lead_state <= SETTLE;
          settle <= 3'd3;
        end
        SETTLE: begin
          settle <= settle - 3'd1;
          if (settle == 3'd1) begin
            lead_state <= READY;
          end
        end
        default: begin
        end
      endcase

      if (supp_shift) begin
        for (int i = 0; i < 8; i++) begin
          supp_window[i] <= supp_window[i+1];
        end
        supp_window[8] <= (supp_load & supp_blank) ? 2'b00 : supp_decision;
      end
      if (fund_shift) begin
        fund_window[0] <= fund_window[1];
        fund_window[1] <= fund_window[2];
        fund_window[2] <= (fund_load & fund_blank) ? 2'b00 : fund_decision;
      end

      if (chip_step) begin
        lead_index <= (lead_index == 11'd1535) ? 11'd0 : lead_index + 11'd1;
        for (int f = 0; f < TAPS; f++) begin
          if (chip_index[f] == 11'd1535) begin
            chip_index[f] <= '0;
            chip_previous[f] <= 1'b0;
          end else begin
            chip_index[f] <= chip_index[f] + 11'd1;
          end
        end
      end
    end
  end

  assign lead_done = (lead_state == READY) | !running;

  // Stage 1 forms the term signs of each finger. With cI and cQ the code signs, the I part of c*X is
  // cI*(X_I - X_Q) when cI = cQ and cI*(X_I + X_Q) otherwise, and the Q part is cI*(X_I + X_Q)
  // or -cI*(X_I - X_Q). The fundamental term is j*F, which swaps the roles of its parts.
  logic [TAPS-1:0] same_sign;
  logic [TAPS-1:0] supp_on;
  logic [TAPS-1:0] fund_on;
  logic [TAPS-1:0] e_i_negative;
  logic [TAPS-1:0] e_q_negative;
  logic [TAPS-1:0] s_i_negative;
  logic [TAPS-1:0] s_q_negative;
  logic [TAPS-1:0] f_i_negative;
  logic [TAPS-1:0] f_q_negative;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      same_sign <= '0;
      supp_on <= '0;
      fund_on <= '0;
      e_i_negative <= '0;
      e_q_negative <= '0;
      s_i_negative <= '0;
      s_q_negative <= '0;
      f_i_negative <= '0;
      f_q_negative <= '0;
    end else if (chip_step) begin
      for (int f = 0; f < TAPS; f++) begin
        logic [4:0] spread;
        logic [1:0] supp_value;
        logic [1:0] fund_value;
        logic       quarter;
        logic       pilot_negative;
        logic       supp_negative;
        logic       fund_negative;
        logic       code_i;
        logic       same;
        logic       q_negative;
        spread = lag_max_q - lag[f];
        supp_value = supp_window[4'((6'(lead_index[1:0]) + 6'(spread)) >> 2)];
        fund_value = fund_window[2'((6'(lead_index[3:0]) + 6'(spread)) >> 4)];
        quarter = chip_index[f][10] & (chip_index[f][8] | chip_index[f][7]);
        pilot_negative = chip_previous[f] ? sign_a_q : (quarter & sign_b_q);
        supp_negative = supp_value[1] ^ chip_index[f][1];
        fund_negative = fund_value[1] ^ chip_index[f][2];
        code_i = codes[2*f];
        same = codes[2*f] == codes[2*f+1];
        q_negative = same ? code_i : !code_i;
        same_sign[f] <= same;
        supp_on[f] <= supp_value[0];
        fund_on[f] <= fund_value[0];
        e_i_negative[f] <= code_i ^ pilot_negative;
        e_q_negative[f] <= q_negative ^ pilot_negative;
        s_i_negative[f] <= code_i ^ supp_negative;
        s_q_negative[f] <= q_negative ^ supp_negative;
        f_i_negative[f] <= !q_negative ^ fund_negative;
        f_q_negative[f] <= code_i ^ fund_negative;
      end
    end
  end

  // stage flags of requests and of every computed chip
  logic stage_2;
  logic stage_3;
  logic stage_4;
  logic stage_5;
  logic live_2;
  logic live_3;
  logic live_4;
  logic live_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_step <= '0;
      running <= 1'b0;
      lead_start_q <= 1'b0;
      code_start <= 1'b0;
      stage_2 <= 1'b0;
      stage_3 <= 1'b0;
      stage_4 <= 1'b0;
      stage_5 <= 1'b0;
      live_2 <= 1'b0;
      live_3 <= 1'b0;
      live_4 <= 1'b0;
      live_5 <= 1'b0;
    end else begin
      capture_step <= {capture_step[3:0], capture};
      lead_start_q <= lead_start;
      code_start <= lead_start & pass_on & snapshot_on;
      if (clear | capture) begin
        running <= 1'b0;
      end else if (lead_start) begin
        running <= pass_on & snapshot_on;
      end
      stage_2 <= request;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      stage_5 <= stage_4;
      live_2 <= chip_step;
      live_3 <= live_2;
      live_4 <= live_3;
      live_5 <= live_4 & running;
    end
  end

  // signed sum of three selected terms, the negations folded into the carry
  function automatic logic signed [16:0] term_sum(
    input logic signed [14:0] e_value, input logic e_negative,
    input logic signed [14:0] s_value, input logic s_negative, input logic s_on,
    input logic signed [14:0] f_value, input logic f_negative, input logic f_on);
    logic [16:0] e_term;
    logic [16:0] s_term;
    logic [16:0] f_term;
    logic [1:0]  carry;
    e_term = 17'(e_value) ^ {17{e_negative}};
    s_term = s_on ? (17'(s_value) ^ {17{s_negative}}) : 17'd0;
    f_term = f_on ? (17'(f_value) ^ {17{f_negative}}) : 17'd0;
    carry = {1'b0, e_negative} + {1'b0, s_on & s_negative} + {1'b0, f_on & f_negative};
    term_sum = signed'(e_term + s_term + f_term + 17'(carry));
  endfunction

  // stage 2, spread terms and scaling, with the previous chip kept for odd offsets
  logic signed [11:0] current_i [TAPS];
  logic signed [11:0] current_q [TAPS];
  logic signed [11:0] previous_i [TAPS];
  logic signed [11:0] previous_q [TAPS];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < TAPS; f++) begin
        current_i[f] <= '0;
        current_q[f] <= '0;
        previous_i[f] <= '0;
        previous_q[f] <= '0;
      end
    end else if (live_2) begin
      for (int f = 0; f < TAPS; f++) begin
        logic signed [16:0] spread_i;
        logic signed [16:0] spread_q;
        spread_i = term_sum(same_sign[f] ? e_difference[f] : e_sum[f], e_i_negative[f],
                            same_sign[f] ? s_difference[f] : s_sum[f], s_i_negative[f], supp_on[f],
                            same_sign[f] ? f_sum[f] : f_difference[f], f_i_negative[f], fund_on[f]);
        spread_q = term_sum(same_sign[f] ? e_sum[f] : e_difference[f], e_q_negative[f],
                            same_sign[f] ? s_sum[f] : s_difference[f], s_q_negative[f], supp_on[f],
                            same_sign[f] ? f_difference[f] : f_sum[f], f_q_negative[f], fund_on[f]);
        current_i[f] <= 12'(spread_i >>> 5);
        current_q[f] <= 12'(spread_q >>> 5);
        previous_i[f] <= current_i[f];
        previous_q[f] <= current_q[f];
      end
    end
  end

  // stages 3 and 4, antenna sums in two halves (sample i is half i/4, antenna (i/2)%2, and
  // I or Q by i%2)
  localparam int SPLIT = (FINGERS + 1) / 2;
  logic signed [14:0] partial_sum [2][8];
  logic signed [14:0] total [8];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        partial_sum[0][i] <= '0;
        partial_sum[1][i] <= '0;
        total[i] <= '0;
      end
    end else begin
      if (live_3) begin
        for (int i = 0; i < 8; i++) begin
          for (int part = 0; part < 2; part++) begin
            logic signed [14:0] sum;
            sum = '0;
            for (int f = 0; f < TAPS; f++) begin
              if (((f / FINGERS) == ((i / 2) % 2)) && (((f % FINGERS) >= SPLIT) == (part == 1))) begin
                if ((i % 2) == 0) begin
                  sum = sum + 15'((i < 4 && half[f]) ? previous_i[f] : current_i[f]);
                end else begin
                  sum = sum + 15'((i < 4 && half[f]) ? previous_q[f] : current_q[f]);
                end
              end
            end
            partial_sum[part][i] <= sum;
          end
        end
      end
      if (live_4) begin
        for (int i = 0; i < 8; i++) begin
          total[i] <= partial_sum[0][i] + partial_sum[1][i];
        end
      end
    end
  end

  // stage 5, saturation into the answer register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_valid <= stage_5;
      for (int i = 0; i < 8; i++) begin
        if (!live_5 | !stage_5) begin
          answer_data[10*i +: 10] <= '0;
        end else if (total[i] > 15'sd511) begin
          answer_data[10*i +: 10] <= 10'sd511;
        end else if (total[i] < -15'sd512) begin
          answer_data[10*i +: 10] <= -10'sd512;
        end else begin
          answer_data[10*i +: 10] <= total[i][9:0];
        end
      end
    end
  end

endmodule
