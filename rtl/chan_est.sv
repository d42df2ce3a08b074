// Pilot accumulation and channel estimate of one finger
module chan_est (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               estimate_load,
  input  logic               estimate_valid_in,
  input  logic signed [12:0] estimate_i_in,
  input  logic signed [12:0] estimate_q_in,
  input  logic               chip_enable,
  input  logic               drain,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic [1:0]         code,
  input  logic [10:0]        chip_index,
  input  logic               segment_previous,
  input  logic               segment_current,
  output logic signed [12:0] estimate_i,
  output logic signed [12:0] estimate_q,
  output logic               estimate_valid,
  output logic signed [13:0] pc_a_i,
  output logic signed [13:0] pc_a_q,
  output logic signed [13:0] pc_b_i,
  output logic signed [13:0] pc_b_q
);

  // One sum serves in turn the power-control pilot of the previous group (A), the pilot of
  // the current group and its power-control pilot (B). A is kept scaled once its group ends.
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic               refresh_pending;
  logic               refresh_final;

  // chip classes
  logic pc_quarter;
  logic any_chip;
  logic pilot_chip;
  logic a_end;
  logic refresh_chip;

  assign pc_quarter = chip_index[10] & (chip_index[8] | chip_index[7]);
  assign any_chip = chip_enable & !drain & (segment_previous | segment_current);
  assign pilot_chip = chip_enable & !drain & segment_current & !pc_quarter;
  assign a_end = segment_previous & (chip_index == 11'd1535);
  assign refresh_chip = (chip_index[7:0] == 8'hff) | (chip_index == 11'd1151);

  // despread chip added with the negations folded into the carries
  function automatic logic signed [17:0] folded_sum(
    input logic signed [17:0] base,
    input logic signed [9:0]  first,
    input logic               first_negative,
    input logic signed [9:0]  second,
    input logic               second_negative);
    folded_sum = base + (18'(first) ^ {18{first_negative}}) + (18'(second) ^ {18{second_negative}})
                 + 18'(first_negative) + 18'(second_negative);
  endfunction

  logic signed [17:0] sum_base_i;
  logic signed [17:0] sum_base_q;
  logic signed [17:0] sum_next_i;
  logic signed [17:0] sum_next_q;

  assign sum_base_i = refresh_pending ? 18'sd0 : sum_i;
  assign sum_base_q = refresh_pending ? 18'sd0 : sum_q;
  assign sum_next_i = folded_sum(sum_base_i, sample_i, code[0], sample_q, code[1]);
  assign sum_next_q = folded_sum(sum_base_q, sample_q, code[0], sample_i, !code[1]);

  // estimate with a 13-bit saturation
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign scaled_i = refresh_final ? (sum_i >>> 3) : (sum_i >>> 4);
  assign scaled_q = refresh_final ? (sum_q >>> 3) : (sum_q >>> 4);

  function automatic logic signed [12:0] saturate13(input logic signed [17:0] value);
    if (value > 18'sd4095) begin
      saturate13 = 13'sd4095;
    end else if (value < -18'sd4096) begin
      saturate13 = -13'sd4096;
    end else begin
      saturate13 = value[12:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      pc_a_i <= '0;
      pc_a_q <= '0;
      refresh_pending <= 1'b0;
      refresh_final <= 1'b0;
      estimate_valid <= 1'b0;
    end else if (start & !estimate_load) begin
      sum_i <= '0;
      sum_q <= '0;
      pc_a_i <= '0;
      pc_a_q <= '0;
      refresh_pending <= 1'b0;
      refresh_final <= 1'b0;
      estimate_valid <= estimate_valid_in;
    end else if (!estimate_load) begin
      if (any_chip & a_end) begin
        pc_a_i <= 14'(sum_next_i >>> 4);
        pc_a_q <= 14'(sum_next_q >>> 4);
        sum_i <= '0;
        sum_q <= '0;
      end else if (any_chip) begin
        sum_i <= sum_next_i;
        sum_q <= sum_next_q;
      end else if (refresh_pending) begin
        sum_i <= '0;
        sum_q <= '0;
      end

      // the estimate follows its refresh chip by one cycle
      refresh_pending <= pilot_chip & refresh_chip;
      refresh_final <= chip_index == 11'd1151;
      if (refresh_pending) begin
        estimate_valid <= 1'b1;
      end
    end
  end

  // The estimate reaches the context SRAM's write data, so a reset must not change it between
  // clock edges. It has no reset, because every pass loads it before it is used or stored.
  always_ff @(posedge clk) begin
    if (estimate_load) begin
      estimate_i <= estimate_i_in;
      estimate_q <= estimate_q_in;
    end else if (!start & refresh_pending) begin
      estimate_i <= saturate13(scaled_i);
      estimate_q <= saturate13(scaled_q);
    end
  end

  assign pc_b_i = 14'(sum_i >>> 4);
  assign pc_b_q = 14'(sum_q >>> 4);

endmodule
