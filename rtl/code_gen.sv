// User code from system time, with a delay line tapped at each finger's offset.
// At the pass lead the window's chip-0 states are stepped back by the reference delay plus the
// line length, four chips per cycle, and then run forward one chip per cycle to fill the line.
// After the lead every tap holds the code of its finger's first chip, and each step moves all
// taps on by one chip.
module code_gen #(
  parameter int TAPS = 8,
  parameter int EXTRA = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lead_start,
  input  logic [41:0]       long_start,
  input  logic [14:0]       pn_i_start,
  input  logic [14:0]       pn_q_start,
  input  logic [41:0]       mask,
  input  logic [8:0]        delay,
  input  logic [5*TAPS-1:0] offsets,
  input  logic              step,
  output logic              lead_done,
  output logic [2*TAPS-1:0] codes
);

  localparam logic [41:0] LONG_TAPS = 42'h0A8E6F04EF;
  localparam logic [14:0] PN_I_TAPS = 15'h23A1;
  localparam logic [14:0] PN_Q_TAPS = 15'h1C79;
  localparam int BACK_STEPS = 4;

  function automatic logic [41:0] long_back(input logic [41:0] state);
    long_back = {state[0], state[41:1] ^ (state[0] ? LONG_TAPS[41:1] : 41'd0)};
  endfunction

  function automatic logic [14:0] pn_back(input logic [14:0] state, input logic [13:0] feedback);
    pn_back = {state[0], state[14:1] ^ (state[0] ? feedback : 14'd0)};
  endfunction

  logic [41:0] long_state;
  logic [14:0] pn_i_state;
  logic [14:0] pn_q_state;
  logic [30:0] line_a;
  logic [30:0] line_b;

  // lead sequence
  typedef enum logic [1:0] {IDLE, BACK, FILL, DONE} lead_state_t;
  lead_state_t lead_state;
  logic [9:0]  back_left;
  logic [5:0]  fill_left;

  // backward steps, four per cycle and single steps for the rest
  logic [41:0] long_chain [BACK_STEPS+1];
  logic [14:0] pn_i_chain [BACK_STEPS+1];
  logic [14:0] pn_q_chain [BACK_STEPS+1];
  logic        back_four;

  always_comb begin
    long_chain[0] = long_state;
    pn_i_chain[0] = pn_i_state;
    pn_q_chain[0] = pn_q_state;
    for (int i = 1; i <= BACK_STEPS; i++) begin
      long_chain[i] = long_back(long_chain[i-1]);
      pn_i_chain[i] = pn_back(pn_i_chain[i-1], PN_I_TAPS[14:1]);
      pn_q_chain[i] = pn_back(pn_q_chain[i-1], PN_Q_TAPS[14:1]);
    end
  end

  assign back_four = back_left >= 10'(BACK_STEPS);

  // code of the leading chip
  logic       long_bit;
  logic [1:0] lead_code;
  logic       advance;

  assign long_bit = ^(long_state & mask);
  assign lead_code = {long_bit ^ pn_q_state[14], long_bit ^ pn_i_state[14]};
  assign advance = step | (lead_state == FILL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_state <= IDLE;
      back_left <= '0;
      fill_left <= '0;
      long_state <= 42'd1;
      pn_i_state <= 15'd1;
      pn_q_state <= 15'd1;
    end else if (lead_start) begin
      lead_state <= BACK;
      back_left <= 10'(delay) + 10'd31 + 10'(EXTRA);
      fill_left <= 6'd32;
      long_state <= long_start;
      pn_i_state <= pn_i_start;
      pn_q_state <= pn_q_start;
    end else begin
      case (lead_state)
        BACK: begin
          long_state <= back_four ? long_chain[BACK_STEPS] : long_chain[1];
          pn_i_state <= back_four ? pn_i_chain[BACK_STEPS] : pn_i_chain[1];
          pn_q_state <= back_four ? pn_q_chain[BACK_STEPS] : pn_q_chain[1];
          back_left <= back_left - (back_four ? 10'(BACK_STEPS) : 10'd1);
          if ((back_left == 10'(BACK_STEPS)) | (back_left == 10'd1)) begin
            lead_state <= FILL;
          end
        end
        FILL: begin
          fill_left <= fill_left - 6'd1;
          if (fill_left == 6'd1) begin
            lead_state <= DONE;
          end
        end
        default: begin
        end
      endcase
      if (advance) begin
        long_state <= {long_state[40:0], 1'b0} ^ (long_state[41] ? LONG_TAPS : 42'd0);
        pn_i_state <= {pn_i_state[13:0], 1'b0} ^ (pn_i_state[14] ? PN_I_TAPS : 15'd0);
        pn_q_state <= {pn_q_state[13:0], 1'b0} ^ (pn_q_state[14] ? PN_Q_TAPS : 15'd0);
      end
    end
  end

  assign lead_done = lead_state == DONE;

  // delay line and finger taps
  logic [31:0] next_a;
  logic [31:0] next_b;

  assign next_a = {line_a, lead_code[0]};
  assign next_b = {line_b, lead_code[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_a <= '0;
      line_b <= '0;
      codes <= '0;
    end else if (advance) begin
      line_a <= next_a[30:0];
      line_b <= next_b[30:0];
      for (int f = 0; f < TAPS; f++) begin
        codes[2*f] <= next_a[offsets[5*f +: 5]];
        codes[2*f+1] <= next_b[offsets[5*f +: 5]];
      end
    end
  end

endmodule
