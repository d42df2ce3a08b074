// Context SRAM with the pass load and store bursts, software access and the BIST hand-over.
// Every read goes into the 64-bit read register first, and all consumers take data from it.
// A software write to W0, W1 or W2 is a read-modify-write, so that the old word is at hand to
// decide which valid flags the write clears.
module ctx #(
  parameter int FINGERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  // register access pins
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  // pass bursts
  input  logic        load_start,
  input  logic        store_start,
  input  logic [4:0]  burst_user,
  output logic        burst_busy,
  output logic        load_valid,
  output logic [3:0]  load_index,
  output logic [2:0]  store_index,
  input  logic [63:0] store_data,
  input  logic [63:0] store_mask,
  output logic [63:0] rd_q,
  output logic [7:0]  supp_gain_q,
  // valid flag clears from software writes
  output logic        clear_valid,
  output logic [4:0]  clear_user,
  output logic [2*FINGERS-1:0] clear_estimates,
  output logic        clear_partials,
  output logic [1:0]  clear_indices,
  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_finished
);

  // Register access pins and the held request. Every flop whose output reaches a pin of the
  // macro has a synchronous reset, so that a reset during a write cannot move the macro's
  // controls, address or data between clock edges.
  logic        request_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [31:0] data_q;
  logic        pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
    end else begin
      request_q <= cfg_req;
      if (cfg_req) begin
        write_q <= cfg_we;
        address_q <= cfg_addr;
        data_q <= cfg_wdata;
      end
    end
  end

  // word decode
  logic [7:0] word;
  logic       high_half;
  logic [4:0] word_user;
  logic [3:0] word_slot;
  logic       user_word;

  assign word = address_q[8:1];
  assign high_half = address_q[0];
  assign user_word = word < 8'd240;

  always_comb begin
    word_user = '0;
    for (int i = 1; i < 24; i++) begin
      if (word >= 8'(10 * i)) begin
        word_user = 5'(i);
      end
    end
    word_slot = 4'(word - 8'(10 * word_user));
  end

  // BIST
  logic        bist_pending;
  logic        bist_busy;
  logic        bist_go;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;

  bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_go),
    .read_data     (rd_q),
    .bist_enable   (bist_enable),
    .memory_enable (bist_memory_enable),
    .write         (bist_write),
    .read          (bist_read),
    .address       (bist_address),
    .write_data    (bist_write_data),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .finished      (bist_finished)
  );

  // access sequence
  typedef enum logic [2:0] {IDLE, LOAD, STORE, ISSUE, WAIT, MODIFY} state_t;
  state_t state;

  logic       load_pending;
  logic       store_pending;
  logic [3:0] step;
  logic [7:0] user_base;

  assign user_base = {burst_user, 3'd0} + {2'd0, burst_user, 1'b0};
  assign bist_go = bist_pending & (state == IDLE) & !bist_busy;

  // macro port
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [63:0] sram_data;
  logic [63:0] sram_mask;
  logic [63:0] read_data;
  logic [63:0] merged;
  logic [63:0] half_mask;

  assign half_mask = high_half ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
  assign merged = (rd_q & ~half_mask) | ({data_q, data_q} & half_mask);

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_read = 1'b0;
    sram_address = word;
    sram_data = {data_q, data_q};
    sram_mask = half_mask;
    case (state)
      LOAD: begin
        sram_enable = 1'b1;
        sram_read = 1'b1;
        sram_address = user_base + 8'(step);
      end
      STORE: begin
        sram_enable = 1'b1;
        sram_write = 1'b1;
        sram_address = user_base + 8'd3 + 8'(step);
        sram_data = store_data;
        sram_mask = store_mask;
      end
      ISSUE: begin
        // plain storage words are written at once, all else is read first
        sram_enable = !(write_q & user_word & (word_slot >= 4'd3));
        sram_write = write_q & !user_word;
        sram_read = !write_q | user_word;
      end
      MODIFY: begin
        sram_enable = write_q;
        sram_write = write_q;
      end
      default: begin
      end
    endcase
  end

  sram_1p_256x64 u_sram (
    .clk                (clk),
    .enable             (sram_enable),
    .write              (sram_write),
    .read               (sram_read),
    .address            (sram_address),
    .write_data         (sram_data),
    .write_mask         (sram_mask),
    .read_data          (read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_write_mask    ('1)
  );

  // read register, loaded the cycle after every read
  logic read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      rd_q <= '0;
    end else begin
      read_last <= (sram_enable & sram_read) | bist_read;
      if (read_last) begin
        rd_q <= read_data;
      end
    end
  end

  // load data follows its read by two cycles
  logic [1:0] load_live;
  logic [3:0] load_step [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_live <= '0;
      load_step[0] <= '0;
      load_step[1] <= '0;
      supp_gain_q <= '0;
    end else begin
      load_live <= {load_live[0], state == LOAD};
      load_step[0] <= step;
      load_step[1] <= load_step[0];
      if (load_valid & (load_index == 4'd1)) begin
        supp_gain_q <= rd_q[47:40];
      end
    end
  end

  assign load_valid = load_live[1];
  assign load_index = load_step[1];
  assign store_index = step[2:0];

  // clear flags of a software write
  logic [2*FINGERS-1:0] moved;
  logic [8:0] delay_old;
  logic [8:0] delay_new;
  logic [9:0] delay_step;

  always_comb begin
    delay_old = (rd_q[8:0] > 9'd351) ? 9'd351 : rd_q[8:0];
    delay_new = (merged[8:0] > 9'd351) ? 9'd351 : merged[8:0];
    delay_step = (delay_new > delay_old) ? 10'(delay_new - delay_old) : 10'(delay_old - delay_new);
    moved = '0;
    for (int f = 0; f < 2 * FINGERS; f++) begin
      logic [5:0] offset_old;
      logic [5:0] offset_new;
      offset_old = rd_q[6*f +: 6];
      offset_new = merged[6*f +: 6];
      if (word_slot == 4'd1) begin
        moved[f] = (delay_step > 10'd1) | (rd_q[16+f] != merged[16+f]);
      end else if (word_slot == 4'd2) begin
        moved[f] = (offset_new > offset_old) ? (offset_new - offset_old > 6'd2) : (offset_old - offset_new > 6'd2);
      end
    end
  end

  logic mask_changed;
  logic user_off;
  logic fund_off;
  logic supp_off;

  assign mask_changed = rd_q[41:0] != merged[41:0];
  assign user_off = rd_q[42] & !merged[42];
  assign fund_off = rd_q[43] & !merged[43];
  assign supp_off = rd_q[44] & !merged[44];

  // burst and access starts
  logic start_free;
  logic take_load;
  logic take_store;
  logic take_access;
  logic write_direct;

  assign start_free = (state == IDLE) & !bist_pending & !bist_busy;
  assign take_load = start_free & load_pending;
  assign take_store = start_free & !load_pending & store_pending;
  assign take_access = start_free & !load_pending & !store_pending & pending;
  assign write_direct = write_q & (!user_word | (word_slot >= 4'd3));

  // sequence state and burst step, which drive the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (take_load) begin
            state <= LOAD;
          end else if (take_store) begin
            state <= STORE;
          end else if (take_access) begin
            state <= ISSUE;
          end
        end
        LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= IDLE;
          end
        end
        STORE: begin
          step <= step + 4'd1;
          if (step == 4'd6) begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          state <= state_t'(write_direct ? IDLE : WAIT);
        end
        WAIT: begin
          state <= MODIFY;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // requests, acknowledge and clear flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      store_pending <= 1'b0;
      bist_pending <= 1'b0;
      pending <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      clear_valid <= 1'b0;
      clear_user <= '0;
      clear_estimates <= '0;
      clear_partials <= 1'b0;
      clear_indices <= '0;
    end else begin
      cfg_ack <= 1'b0;
      clear_valid <= 1'b0;
      if (load_start) begin
        load_pending <= 1'b1;
      end
      if (store_start) begin
        store_pending <= 1'b1;
      end
      if (take_load) begin
        load_pending <= 1'b0;
      end
      if (take_store) begin
        store_pending <= 1'b0;
      end
      if (request_q) begin
        pending <= 1'b1;
      end

      // A start during a running test is ignored. An accepted start ends the pass, so the
      // bursts that it has not begun yet are dropped, as a reset drops them.
      if (bist_start & !bist_busy) begin
        bist_pending <= 1'b1;
        load_pending <= 1'b0;
        store_pending <= 1'b0;
      end else if (bist_go) begin
        bist_pending <= 1'b0;
      end

      case (state)
        IDLE, LOAD, STORE, WAIT: begin
        end
        ISSUE: begin
          if (write_direct) begin
            pending <= 1'b0;
            cfg_ack <= 1'b1;
          end
        end
        default: begin
          pending <= 1'b0;
          cfg_ack <= 1'b1;
          if (!write_q) begin
            cfg_rdata <= high_half ? rd_q[63:32] : rd_q[31:0];
          end else begin
            clear_valid <= 1'b1;
            clear_user <= word_user;
            clear_partials <= 1'b0;
            clear_indices <= '0;
            clear_estimates <= moved;
            if (word_slot == 4'd0) begin
              if (mask_changed | user_off | fund_off | supp_off) begin
                clear_estimates <= '1;
                clear_partials <= 1'b1;
              end
              clear_indices <= {supp_off | user_off, fund_off | user_off};
            end
          end
        end
      endcase
    end
  end

  assign burst_busy = load_pending | store_pending | (state == LOAD) | (state == STORE);

endmodule
