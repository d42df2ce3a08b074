// Front-end fill and system time.
// Words are written into the fill window in arrival order, and a strobe opens
// the other window. The long-code and PN states run two chips per cycle
// towards the next window's chip 0, and each row takes its window's chip-0
// states when the running states pass them, so a burst of strobes only
// lengthens the steps owed.
module fe_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_busy_next,

  // front-end pins
  input  logic        fe_valid,
  input  logic        fe_strobe,
  input  logic [31:0] fe_data,

  // time load from the registers
  input  logic        time_load_arm,
  input  logic [41:0] time_lc,
  input  logic [14:0] time_pni,
  input  logic [14:0] time_pnq,
  output logic        time_load_done,

  // SRAM fill
  output logic        fill_valid,
  output logic        fill_row,
  output logic [1:0]  fill_bank,
  output logic        fill_half,
  output logic [8:0]  fill_addr,
  output logic [31:0] fill_data,

  // window events
  output logic        fill_row_current,
  output logic        open_event,
  output logic        open_row,
  output logic        complete_event,
  output logic        overrun,
  output logic        short_window,

  // chip-0 states of one row for the pass headers
  input  logic        hdr_row,
  output logic [41:0] hdr_lc,
  output logic [14:0] hdr_pni,
  output logic [14:0] hdr_pnq,
  output logic [2:0]  hdr_w,
  output logic [1:0]  hdr_ready
);

  localparam logic [41:0] LC_TAPS  = 42'h0A8E6F04EF;
  localparam logic [14:0] PNI_TAPS = 15'h23A1;
  localparam logic [14:0] PNQ_TAPS = 15'h1C79;
  localparam logic [11:0] WORDS    = 12'd3072;

  // The double steps owed are windows_q * 768 + steps_q. steps_q runs down
  // the current window from 768 to 1 and is 0 only when nothing is owed, and
  // windows_q counts the whole windows behind it. windows_q wraps at
  // WINDOW_PERIOD, lcm(2^42 - 1, 2^15 - 1) / 3, since that many windows are
  // 256 whole periods of all three registers, so no burst of strobes loses
  // time.
  localparam logic [9:0]  WINDOW_STEPS  = 10'd768;
  localparam int          WINDOW_BITS   = 53;
  localparam logic [WINDOW_BITS-1:0] WINDOW_PERIOD = 53'h18_6155_5555_4F3D;

  function automatic logic [41:0] lc_step(input logic [41:0] state);
    lc_step = {state[40:0], 1'b0} ^ (state[41] ? LC_TAPS : 42'd0);
  endfunction

  function automatic logic [14:0] pn_step(input logic [14:0] state, input logic [14:0] taps);
    pn_step = {state[13:0], 1'b0} ^ (state[14] ? taps : 15'd0);
  endfunction

  logic        bist_busy_q;
  logic        valid_q;
  logic        strobe_q;
  logic [31:0] data_q;
  logic        open_q;
  logic [11:0] count_q;
  logic        row_q;
  logic [2:0]  w_q;

  logic [41:0] lc_q;
  logic [14:0] pni_q;
  logic [14:0] pnq_q;
  logic [9:0]  steps_q;
  logic [WINDOW_BITS-1:0] windows_q;
  logic        stepping_q;
  logic        windows_owed_q;
  logic        load_waiting_q;

  logic [41:0] chip0_lc_q  [2];
  logic [14:0] chip0_pni_q [2];
  logic [14:0] chip0_pnq_q [2];
  logic [2:0]  chip0_w_q   [2];
  logic [1:0]  chip0_ready_q;

  logic        strobe_event_q;
  logic        strobe_event;
  logic        word_accept;
  logic [11:0] word_index;
  logic        stepping;
  logic        newest_due;
  logic        previous_due;
  logic        newest_pending;
  logic        window_end;
  logic        windows_one;
  logic        windows_wrap;
  logic [WINDOW_BITS-1:0] windows_up;
  logic [WINDOW_BITS-1:0] windows_down;

  // Pin registers and the local copy of the test busy level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy_q <= 1'b0;
      strobe_event_q <= 1'b0;
      valid_q <= 1'b0;
      strobe_q <= 1'b0;
      data_q <= '0;
    end else begin
      bist_busy_q <= bist_busy_next;
      strobe_event_q <= fe_valid && fe_strobe && !bist_busy_next;
      valid_q <= fe_valid;
      strobe_q <= fe_strobe;
      data_q <= fe_data;
    end
  end

  // Fill addressing
  // strobe_event_q equals valid_q && strobe_q && !bist_busy_q, but leaves a flop
  assign strobe_event = strobe_event_q;
  assign word_accept  = strobe_event || (valid_q && !strobe_q && open_q && (count_q < WORDS) && !bist_busy_q);
  assign word_index   = strobe_event ? 12'd0 : count_q;

  // Fill registers
  // The write lands one cycle after the word is accepted, so that the banks at
  // the far end of the strip see a register and not the accept decode. They
  // drive the SRAM pins through the bank decode, so their reset is synchronous
  // and a core reset never moves a pin between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_row <= 1'b0;
      fill_bank <= '0;
      fill_half <= 1'b0;
      fill_addr <= '0;
      fill_data <= '0;
    end else begin
      fill_valid <= word_accept;
      fill_row <= strobe_event ? !row_q : row_q;
      fill_bank <= word_index[11:10];
      fill_half <= word_index[0];
      fill_addr <= word_index[9:1];
      fill_data <= data_q;
    end
  end

  assign fill_row_current = row_q;
  assign open_event       = strobe_event;
  assign open_row         = !row_q;
  assign complete_event   = word_accept && !strobe_event && (count_q == WORDS - 12'd1);
  assign overrun          = valid_q && !strobe_q && open_q && (count_q == WORDS) && !bist_busy_q;
  assign short_window     = strobe_event && open_q && (count_q < WORDS);

  // The first strobe after reset opens row 0 with W = 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      count_q <= '0;
      row_q <= 1'b1;
      w_q <= 3'd7;
    end else if (bist_busy_q) begin
      open_q <= 1'b0;
      count_q <= '0;
      row_q <= 1'b1;
      w_q <= 3'd7;
    end else if (strobe_event) begin
      open_q <= 1'b1;
      count_q <= 12'd1;
      row_q <= !row_q;
      w_q <= w_q + 3'd1;
    end else if (word_accept) begin
      count_q <= count_q + 12'd1;
    end
  end

  // System time
  // The owed steps run from the running states to chip 0 of the next window
  // to open. The newest window, in row_q, reaches its chip 0 at 768 owed
  // steps (no window behind) and the window before it, in the other row, at
  // 1,536 (one window behind).
  //
  // stepping_q and windows_owed_q always equal steps_q != 0 and
  // windows_q != 0. They are flops so that the enables of the 72 time flops
  // and the TIME_LOAD select come straight from a register, not from a wide
  // OR behind the counters.
  assign stepping       = stepping_q;
  assign window_end     = (steps_q[9:1] == '0);
  assign windows_one    = (windows_q == WINDOW_BITS'(1));
  assign windows_wrap   = (windows_q == WINDOW_PERIOD - WINDOW_BITS'(1));
  assign newest_due     = !windows_owed_q && (steps_q == WINDOW_STEPS) && !load_waiting_q;
  assign previous_due   = windows_one && (steps_q == WINDOW_STEPS);
  assign newest_pending = windows_owed_q && !load_waiting_q;

  // Window count
  // Both neighbours are built apart and only then selected, so that the
  // increment, its wrap and the decrement stay short parallel carry chains.
  assign windows_up   = windows_wrap ? '0 : windows_q + WINDOW_BITS'(1);
  assign windows_down = windows_q - WINDOW_BITS'(1);

  // A TIME_LOAD strobe while the newest window still waits for its chip 0
  // keeps the old time running until that window is captured
  // (load_waiting_q), and only then restarts from the loaded window's stored
  // chip-0 states. A strobe that reopens the waiting window's row restarts
  // at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_q <= 42'd1;
      pni_q <= 15'd1;
      pnq_q <= 15'd1;
      steps_q <= '0;
      windows_q <= '0;
      stepping_q <= 1'b0;
      windows_owed_q <= 1'b0;
      load_waiting_q <= 1'b0;
    end else if (bist_busy_q) begin
      lc_q <= 42'd1;
      pni_q <= 15'd1;
      pnq_q <= 15'd1;
      steps_q <= '0;
      windows_q <= '0;
      stepping_q <= 1'b0;
      windows_owed_q <= 1'b0;
      load_waiting_q <= 1'b0;
    end else if (strobe_event && time_load_arm && !newest_pending) begin
      lc_q <= time_lc;
      pni_q <= time_pni;
      pnq_q <= time_pnq;
      steps_q <= WINDOW_STEPS;
      windows_q <= '0;
      stepping_q <= 1'b1;
      windows_owed_q <= 1'b0;
      load_waiting_q <= 1'b0;
    end else if (load_waiting_q && (strobe_event || previous_due)) begin
      lc_q <= chip0_lc_q[row_q];
      pni_q <= chip0_pni_q[row_q];
      pnq_q <= chip0_pnq_q[row_q];
      steps_q <= WINDOW_STEPS;
      windows_q <= strobe_event ? WINDOW_BITS'(1) : '0;
      stepping_q <= 1'b1;
      windows_owed_q <= strobe_event;
      load_waiting_q <= 1'b0;
    end else begin
      if (stepping) begin
        lc_q <= lc_step(lc_step(lc_q));
        pni_q <= pn_step(pn_step(pni_q, PNI_TAPS), PNI_TAPS);
        pnq_q <= pn_step(pn_step(pnq_q, PNQ_TAPS), PNQ_TAPS);
      end

      // A strobe adds one window. At the end of a window the next one owed,
      // or the strobe's, reloads the steps.
      if (window_end) begin
        steps_q <= (strobe_event || windows_owed_q) ? WINDOW_STEPS : '0;
        stepping_q <= strobe_event || windows_owed_q;
      end else begin
        steps_q <= steps_q - 10'd1;
      end
      if (strobe_event && !window_end) begin
        windows_q <= windows_up;
        windows_owed_q <= !windows_wrap;
      end else if (!strobe_event && window_end && windows_owed_q) begin
        windows_q <= windows_down;
        windows_owed_q <= !windows_one;
      end

      if (strobe_event && time_load_arm) begin
        load_waiting_q <= 1'b1;
      end
    end
  end

  assign time_load_done = strobe_event && time_load_arm;

  // Chip-0 states per window row
  // A strobe writes the row it opens. The running states are taken into the
  // newest row and the row before it when they reach their chip 0, so a
  // complete window that waits keeps its own states while the next one fills.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 2; row++) begin
        chip0_lc_q[row] <= '0;
        chip0_pni_q[row] <= '0;
        chip0_pnq_q[row] <= '0;
        chip0_w_q[row] <= '0;
      end
      chip0_ready_q <= '0;
    end else if (bist_busy_q) begin
      chip0_ready_q <= '0;
    end else begin
      if (newest_due) begin
        chip0_lc_q[row_q] <= lc_q;
        chip0_pni_q[row_q] <= pni_q;
        chip0_pnq_q[row_q] <= pnq_q;
        chip0_ready_q[row_q] <= 1'b1;
      end

      if (strobe_event) begin
        chip0_w_q[!row_q] <= w_q + 3'd1;
        if (time_load_arm) begin
          chip0_lc_q[!row_q] <= time_lc;
          chip0_pni_q[!row_q] <= time_pni;
          chip0_pnq_q[!row_q] <= time_pnq;
          chip0_ready_q[!row_q] <= 1'b1;
        end else begin
          chip0_lc_q[!row_q] <= lc_q;
          chip0_pni_q[!row_q] <= pni_q;
          chip0_pnq_q[!row_q] <= pnq_q;
          chip0_ready_q[!row_q] <= !stepping && !load_waiting_q;
        end
      end else if (previous_due) begin
        chip0_lc_q[!row_q] <= lc_q;
        chip0_pni_q[!row_q] <= pni_q;
        chip0_pnq_q[!row_q] <= pnq_q;
        chip0_ready_q[!row_q] <= 1'b1;
      end
    end
  end

  assign hdr_lc    = chip0_lc_q[hdr_row];
  assign hdr_pni   = chip0_pni_q[hdr_row];
  assign hdr_pnq   = chip0_pnq_q[hdr_row];
  assign hdr_w     = chip0_w_q[hdr_row];
  assign hdr_ready = chip0_ready_q;

endmodule
