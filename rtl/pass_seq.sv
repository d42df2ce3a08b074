// Pass sequencer of the residual window.
// For each complete window it runs 24 passes: the rank order is rebuilt,
// then every pass sends pass_start, two header cycles, waits for the
// partitions, and streams chips 0..1535 through read, bank select with the
// regeneration sum, and subtract-and-saturate into the broadcast root and the
// write-back. Regeneration requests run ahead of the chips, and their answers
// are summed in two steps into a small fifo that the chip stream consumes.
module pass_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_busy_next,
  input  logic        enable,

  // fill side
  input  logic        fill_row_current,
  input  logic        open_event,
  input  logic        open_row,
  input  logic        complete_event,
  output logic        hdr_row,
  input  logic [41:0] hdr_lc,
  input  logic [14:0] hdr_pni,
  input  logic [14:0] hdr_pnq,
  input  logic [2:0]  hdr_w,
  input  logic [1:0]  hdr_ready,

  // rank
  output logic        rank_start,
  output logic        reports_valid,
  input  logic        rank_busy,
  output logic        rank_next,

  // residual read, cycle 0
  output logic        read_valid,
  output logic        read_row,
  output logic [1:0]  read_bank,
  output logic [8:0]  read_addr,
  input  logic [63:0] chain_west,
  input  logic [63:0] chain_east,

  // write-back from the broadcast root
  output logic        wb_valid,
  output logic        wb_row,
  output logic [1:0]  wb_bank,
  output logic [8:0]  wb_addr,

  // broadcast root towards the trunk repeaters
  output logic        bc_valid,
  output logic        bc_hdr,
  output logic [63:0] bc_data,
  output logic        bc_rq,
  output logic        pass_start,
  output logic [4:0]  pass_num,
  output logic        pass_stop,

  // partitions, regeneration through the repeaters
  input  logic [3:0]  rg_valid,
  input  logic [79:0] rg_data [4],
  input  logic [3:0]  sym_hold,
  input  logic [3:0]  pass_ready,
  input  logic [3:0]  pass_done,

  // status
  output logic        stopped,
  output logic [4:0]  pass_current,
  output logic        busy,
  output logic [2:0]  pass_window,
  output logic [15:0] windows_completed,
  output logic [15:0] cycles_last,
  output logic [15:0] cycles_before
);

  localparam logic [10:0] CHIPS = 11'd1536;
  localparam int          DEPTH = 12;
  localparam logic [3:0]  GUARD = 4'd8;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SORT,
    S_START,
    S_HDR0,
    S_HDR1,
    S_LEAD,
    S_STREAM,
    S_DONE,
    S_STOP
  } state_t;

  state_t      state_q;
  logic        due_q;
  logic        due_row_q;
  logic        pass_row_q;
  logic [4:0]  pass_k_q;
  logic [2:0]  pass_w_q;
  logic        reports_q;

  logic        bist_busy;
  logic        hold_q;
  logic        ready_q;
  logic [3:0]  done_seen_q;
  logic [3:0]  guard_q;

  logic [10:0] rq_count_q;
  logic [10:0] chip_count_q;
  logic [3:0]  outstanding_q;
  logic [3:0]  credit_q;
  logic [6:0]  rq_delay_q;

  logic [87:0] rg_pair_q [2];
  logic        rg_pair_valid_q;
  logic [95:0] rg_total_q;
  logic        rg_total_valid_q;
  logic [71:0] fifo_q [DEPTH];
  logic [3:0]  wr_ptr_q;
  logic [DEPTH-1:0] rd_select_q;

  logic [10:0] chip1_q;
  logic [10:0] chip2_q;
  logic [10:0] chip3_q;
  logic [10:0] wb_chip_q;
  logic        valid1_q;
  logic        valid2_q;
  logic        valid3_q;
  logic [63:0] chip_word_q;
  logic [71:0] sum_q;

  logic [15:0] cycle_count_q;
  logic [15:0] window_max_q;

  logic        start_window;
  logic        stop_event;
  logic        pass_active;
  logic        done_all;
  logic        issue_rq;
  logic        issue_chip;
  logic        pop;
  logic        rg_write;
  logic        kill;
  logic        window_end;
  logic [15:0] pass_max;
  logic [87:0] rg_pair [2];
  logic [71:0] rg_sum;
  logic [71:0] fifo_word;
  logic [63:0] bank_word;
  logic [63:0] residual;
  logic [63:0] header0;
  logic [63:0] header1;

  // Partition status registers and the local copy of the test busy level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      hold_q <= 1'b0;
      ready_q <= 1'b0;
      done_seen_q <= '0;
    end else begin
      bist_busy <= bist_busy_next;
      hold_q <= |sym_hold;
      ready_q <= &pass_ready;
      if (state_q == S_START) begin
        done_seen_q <= '0;
      end else begin
        done_seen_q <= done_seen_q | pass_done;
      end
    end
  end

  assign done_all = &done_seen_q;

  // Window scheduling
  // In S_IDLE busy is low, so hdr_row is due_row_q, and the ready bit is picked
  // here rather than through hdr_row, which would be a round trip to fe_in.
  assign start_window  = (state_q == S_IDLE) && due_q && hdr_ready[due_row_q] && !open_event;
  assign reports_valid = reports_q;
  assign rank_start    = start_window;
  assign hdr_row       = busy ? pass_row_q : due_row_q;

  // A strobe that reopens the row under passes stops them
  assign pass_active = (state_q == S_HDR0) || (state_q == S_HDR1) || (state_q == S_LEAD)
                       || (state_q == S_STREAM) || (state_q == S_DONE);
  assign stop_event  = busy && open_event && (open_row == pass_row_q) && !bist_busy;
  assign kill        = stop_event || bist_busy;
  assign pass_max    = (cycle_count_q > window_max_q) ? cycle_count_q : window_max_q;
  assign window_end  = ((state_q == S_DONE) && done_all && (pass_k_q == 5'd23) && !stop_event)
                       || ((state_q == S_STOP) && done_all)
                       || (stop_event && !(pass_active && !((state_q == S_DONE) && done_all)));
  assign rank_next   = (state_q == S_DONE) && done_all && !stop_event;
  assign stopped     = stop_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      due_q <= 1'b0;
      due_row_q <= 1'b0;
      pass_k_q <= '0;
      pass_w_q <= '0;
      busy <= 1'b0;
      reports_q <= 1'b0;
      guard_q <= '0;
    end else if (bist_busy) begin
      state_q <= S_IDLE;
      due_q <= 1'b0;
      busy <= 1'b0;
      reports_q <= 1'b0;
    end else begin
      // The newest complete window is due until its row reopens. CTRL.ENABLE counts only at
      // completion, so clearing it later lets the window's passes finish.
      if (complete_event) begin
        due_q <= enable;
        due_row_q <= fill_row_current;
      end else if (open_event && (open_row == due_row_q)) begin
        due_q <= 1'b0;
      end

      // The reports collected from here on are those of the last window whose
      // passes ran. Dropped windows leave them for the next sort.
      if (start_window) begin
        reports_q <= 1'b1;
      end

      if (guard_q != GUARD) begin
        guard_q <= guard_q + 4'd1;
      end

      case (state_q)
        S_IDLE: begin
          if (start_window) begin
            // A window that completes in this cycle stays due behind this one
            if (!complete_event) begin
              due_q <= 1'b0;
            end
            busy <= 1'b1;
            pass_w_q <= hdr_w;
            pass_k_q <= '0;
            state_q <= S_SORT;
          end
        end
        S_SORT: begin
          if (!rank_busy) begin
            state_q <= S_START;
          end
        end
        S_START: begin
          guard_q <= '0;
          state_q <= S_HDR0;
        end
        S_HDR0: state_q <= S_HDR1;
        S_HDR1: state_q <= S_LEAD;
        S_LEAD: begin
          // pass_ready is trusted only once the partitions have seen pass_start
          if ((guard_q == GUARD) && ready_q) begin
            state_q <= S_STREAM;
          end
        end
        S_STREAM: begin
          if (issue_chip && (chip_count_q == CHIPS - 11'd1)) begin
            state_q <= S_DONE;
          end
        end
        S_DONE: begin
          if (done_all) begin
            if (pass_k_q == 5'd23) begin
              state_q <= S_IDLE;
            end else begin
              pass_k_q <= pass_k_q + 5'd1;
              state_q <= S_START;
            end
          end
        end
        S_STOP: begin
          if (done_all) begin
            state_q <= S_IDLE;
          end
        end
        default: state_q <= S_IDLE;
      endcase

      if (stop_event) begin
        if (pass_active && !((state_q == S_DONE) && done_all)) begin
          state_q <= S_STOP;
        end else begin
          state_q <= S_IDLE;
        end
      end

      if (window_end) begin
        busy <= 1'b0;
      end
    end
  end

  // Row under passes
  // It selects the SRAMs' read enable and write-back, so its reset is
  // synchronous and a core reset never moves a pin between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_row_q <= 1'b0;
    end else if (start_window && !bist_busy) begin
      pass_row_q <= due_row_q;
    end
  end

  // Pass cycle figures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q <= '0;
      window_max_q <= '0;
      cycles_last <= '0;
      cycles_before <= '0;
      windows_completed <= '0;
    end else begin
      if (state_q == S_HDR0) begin
        cycle_count_q <= '0;
      end else if (cycle_count_q != 16'hFFFF) begin
        cycle_count_q <= cycle_count_q + 16'd1;
      end

      if (start_window) begin
        window_max_q <= '0;
      end else if ((state_q == S_DONE || state_q == S_STOP) && done_all) begin
        window_max_q <= pass_max;
      end

      if (window_end && !bist_busy) begin
        cycles_before <= cycles_last;
        cycles_last <= ((state_q == S_DONE || state_q == S_STOP) && done_all) ? pass_max : window_max_q;
        windows_completed <= windows_completed + 16'd1;
      end
    end
  end

  assign pass_current = pass_k_q;
  assign pass_window  = pass_w_q;

  // Request and chip issue
  assign pop        = valid2_q;
  assign issue_rq   = (state_q == S_STREAM) && !hold_q && (rq_count_q != CHIPS)
                      && ((outstanding_q != 4'(DEPTH)) || pop) && !kill;
  assign issue_chip = (state_q == S_STREAM) && !hold_q && (chip_count_q != CHIPS)
                      && (credit_q != 4'd0) && !kill;

  // An answer is in the fifo 11 cycles after its request leaves the root and is
  // read into the sum 12 cycles after, so a chip may follow its request by 9.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_count_q <= '0;
      chip_count_q <= '0;
      outstanding_q <= '0;
      credit_q <= '0;
      rq_delay_q <= '0;
    end else if (state_q == S_START || kill) begin
      rq_count_q <= '0;
      chip_count_q <= '0;
      outstanding_q <= '0;
      credit_q <= '0;
      rq_delay_q <= '0;
    end else begin
      if (issue_rq) begin
        rq_count_q <= rq_count_q + 11'd1;
      end
      if (issue_chip) begin
        chip_count_q <= chip_count_q + 11'd1;
      end
      outstanding_q <= outstanding_q + {3'd0, issue_rq} - {3'd0, pop};
      credit_q <= credit_q + {3'd0, rq_delay_q[6]} - {3'd0, issue_chip};
      rq_delay_q <= {rq_delay_q[5:0], bc_rq};
    end
  end

  // Regeneration sum of the four partitions
  // The answers are added in pairs on arrival, the pairs one cycle later, and
  // the total is clamped on its way into the fifo, because the repeaters sit up
  // to half the strip away. A sum outside -256..255 saturates every residual
  // whatever the chip, so the fifo keeps it clamped to 9 bits. A pass start or
  // a kill drops an answer still in these stages, as it empties the fifo.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int sample = 0; sample < 8; sample++) begin
        rg_pair[pair][11*sample +: 11] = 11'($signed(rg_data[2*pair][10*sample +: 10]))
                                       + 11'($signed(rg_data[2*pair+1][10*sample +: 10]));
      end
    end
  end

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      logic signed [11:0] total;
      total = rg_total_q[12*sample +: 12];
      if (total > 12'sd255) begin
        rg_sum[9*sample +: 9] = 9'h0FF;
      end else if (total < -12'sd256) begin
        rg_sum[9*sample +: 9] = 9'h100;
      end else begin
        rg_sum[9*sample +: 9] = total[8:0];
      end
    end
  end

  assign rg_write = (&rg_valid) && ((state_q == S_STREAM) || (state_q == S_DONE)) && !kill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_pair_q[0] <= '0;
      rg_pair_q[1] <= '0;
      rg_pair_valid_q <= 1'b0;
      rg_total_q <= '0;
      rg_total_valid_q <= 1'b0;
    end else begin
      rg_pair_q[0] <= rg_pair[0];
      rg_pair_q[1] <= rg_pair[1];
      rg_pair_valid_q <= rg_write;
      for (int sample = 0; sample < 8; sample++) begin
        rg_total_q[12*sample +: 12] <= 12'($signed(rg_pair_q[0][11*sample +: 11]))
                                     + 12'($signed(rg_pair_q[1][11*sample +: 11]));
      end
      rg_total_valid_q <= rg_pair_valid_q && (state_q != S_START) && !kill;
    end
  end

  // Fifo, read through a one-hot pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_select_q <= DEPTH'(1);
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo_q[entry] <= '0;
      end
    end else begin
      if (state_q == S_START || kill) begin
        wr_ptr_q <= '0;
        rd_select_q <= DEPTH'(1);
      end else begin
        if (rg_total_valid_q) begin
          wr_ptr_q <= (wr_ptr_q == 4'(DEPTH - 1)) ? 4'd0 : wr_ptr_q + 4'd1;
        end
        if (pop) begin
          rd_select_q <= {rd_select_q[DEPTH-2:0], rd_select_q[DEPTH-1]};
        end
      end
      if (rg_total_valid_q) begin
        fifo_q[wr_ptr_q] <= rg_sum;
      end
    end
  end

  always_comb begin
    fifo_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fifo_word = fifo_word | (fifo_q[entry] & {72{rd_select_q[entry]}});
    end
  end

  // Chip path cycles 0 to 3
  // The banks OR their words along a chain from each end of the row, and only
  // the bank read for this chip gives a word that is not zero.
  assign bank_word = chain_west | chain_east;

  // The read address drives the SRAM pins through the bank decode, so its
  // reset is synchronous, as is that of the write-back below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
      read_bank <= '0;
    end else begin
      read_valid <= issue_chip;
      read_bank <= chip_count_q[10:9];
      read_addr <= chip_count_q[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      chip1_q <= '0;
      chip2_q <= '0;
      chip3_q <= '0;
      chip_word_q <= '0;
      sum_q <= '0;
    end else begin
      valid1_q <= read_valid && !kill;
      valid2_q <= valid1_q && !kill;
      valid3_q <= valid2_q && !kill;
      chip1_q <= {read_bank, read_addr};
      chip2_q <= chip1_q;
      chip3_q <= chip2_q;
      if (valid2_q) begin
        chip_word_q <= bank_word;
        sum_q <= fifo_word;
      end
    end
  end

  assign read_row = pass_row_q;

  // Subtract and saturate, cycle 4
  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      logic signed [9:0] difference;
      difference = 10'($signed(chip_word_q[8*sample +: 8])) - 10'($signed(sum_q[9*sample +: 9]));
      if (difference > 10'sd127) begin
        residual[8*sample +: 8] = 8'h7F;
      end else if (difference < -10'sd128) begin
        residual[8*sample +: 8] = 8'h80;
      end else begin
        residual[8*sample +: 8] = difference[7:0];
      end
    end
  end

  assign header0 = {19'd0, pass_w_q, hdr_lc};
  assign header1 = {33'd0, hdr_pnq, 1'b0, hdr_pni};

  // Broadcast root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_hdr <= 1'b0;
      bc_rq <= 1'b0;
      pass_start <= 1'b0;
      pass_num <= '0;
      pass_stop <= 1'b0;
    end else begin
      bc_valid <= valid3_q && !kill;
      bc_hdr <= (state_q == S_HDR0 || state_q == S_HDR1) && !kill;
      bc_rq <= issue_rq;
      pass_start <= (state_q == S_START) && !kill;
      pass_num <= pass_k_q;
      pass_stop <= stop_event;
    end
  end

  // Write-back, with bc_data as its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_data <= '0;
      wb_valid <= 1'b0;
      wb_chip_q <= '0;
    end else begin
      if (state_q == S_HDR0) begin
        bc_data <= header0;
      end else if (state_q == S_HDR1) begin
        bc_data <= header1;
      end else if (valid3_q) begin
        bc_data <= residual;
      end
      // A stop empties the chip path in the strobe's own cycle, so no write-back
      // reaches the reopened row.
      wb_valid <= valid3_q && !kill;
      wb_chip_q <= chip3_q;
    end
  end

  assign wb_row  = pass_row_q;
  assign wb_bank = wb_chip_q[10:9];
  assign wb_addr = wb_chip_q[8:0];

endmodule
