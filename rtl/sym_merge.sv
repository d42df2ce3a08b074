// Soft-symbol merge of the four partitions onto the decoder link.
// Each partition hands its words into its own slot, and a round-robin loads
// a slot into the output register whenever that register is empty or its word
// is being taken. The word on the link is held until dec_ready takes it.
// sym_ready stays low for three cycles after each transfer, because the
// partition sees it through its pin register and withdraws a taken word late.
module sym_merge (
  input  logic        clk,
  input  logic        rst_n,

  // partitions
  input  logic [3:0]  sym_valid,
  input  logic [31:0] sym_data [4],
  input  logic [4:0]  sym_user [4],
  input  logic [3:0]  sym_chan,
  output logic [3:0]  sym_ready,

  // decoder link
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic [7:0]  dec_tag,
  input  logic        dec_ready
);

  logic [3:0]  last_q;
  logic [3:0]  slot_full_q;
  logic [31:0] slot_data_q [4];
  logic [6:0]  slot_user_q [4];
  logic [3:0]  slot_chan_q;
  logic [1:0]  cool_q [4];

  logic        out_free;
  logic [3:0]  slot_taken;
  logic [3:0]  slot_load;
  logic        pick_valid;
  logic [3:0]  pick;

  // Output register free
  assign out_free = !dec_valid || dec_ready;

  // Round robin, starting after the last slot sent
  // The last slot and the pick are one-hot, so the pick is two gate levels and
  // the output multiplexer a plain AND-OR.
  assign pick_valid = |slot_full_q;

  // Neighbours of each slot in round-robin order, as rotations
  logic [3:0] last_before1;
  logic [3:0] last_before2;
  logic [3:0] last_before3;
  logic [3:0] full_after1;
  logic [3:0] full_after2;
  logic [3:0] full_after3;

  assign last_before1 = {last_q[2:0], last_q[3]};
  assign last_before2 = {last_q[1:0], last_q[3:2]};
  assign last_before3 = {last_q[0], last_q[3:1]};
  assign full_after1 = {slot_full_q[0], slot_full_q[3:1]};
  assign full_after2 = {slot_full_q[1:0], slot_full_q[3:2]};
  assign full_after3 = {slot_full_q[2:0], slot_full_q[3]};

  assign pick = slot_full_q
                & (last_before1
                   | (last_before2 & ~full_after3)
                   | (last_before3 & ~full_after2 & ~full_after3)
                   | (last_q & ~full_after1 & ~full_after2 & ~full_after3));

  // Slot bookkeeping
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_taken[p] = out_free && pick[p];
      slot_load[p]  = sym_valid[p] && sym_ready[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full_q <= '0;
      slot_chan_q <= '0;
      sym_ready <= '0;
      for (int p = 0; p < 4; p++) begin
        slot_data_q[p] <= '0;
        slot_user_q[p] <= '0;
        cool_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (slot_load[p]) begin
          slot_full_q[p] <= 1'b1;
          slot_data_q[p] <= sym_data[p];
          slot_user_q[p] <= 7'(24 * p) + {2'd0, sym_user[p]};
          slot_chan_q[p] <= sym_chan[p];
          cool_q[p] <= 2'd3;
        end else begin
          if (slot_taken[p]) begin
            slot_full_q[p] <= 1'b0;
          end
          if (cool_q[p] != 2'd0) begin
            cool_q[p] <= cool_q[p] - 2'd1;
          end
        end
        sym_ready[p] <= !slot_load[p]
                        && (cool_q[p] <= 2'd1)
                        && (!slot_full_q[p] || slot_taken[p]);
      end
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_tag <= '0;
      last_q <= 4'b0001;
    end else if (out_free) begin
      dec_valid <= pick_valid;
      if (pick_valid) begin
        dec_data <= (slot_data_q[0] & {32{pick[0]}}) | (slot_data_q[1] & {32{pick[1]}})
                    | (slot_data_q[2] & {32{pick[2]}}) | (slot_data_q[3] & {32{pick[3]}});
        dec_tag <= {(slot_user_q[0] & {7{pick[0]}}) | (slot_user_q[1] & {7{pick[1]}})
                    | (slot_user_q[2] & {7{pick[2]}}) | (slot_user_q[3] & {7{pick[3]}}),
                    |(slot_chan_q & pick)};
        last_q <= pick;
      end
    end
  end

endmodule
