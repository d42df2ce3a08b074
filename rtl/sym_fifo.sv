// Soft-symbol word buffer of 16 entries and the sym_ output port
module sym_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic [37:0] push_data,
  output logic [4:0]  count,
  input  logic        sym_ready,
  output logic        sym_valid,
  output logic [37:0] sym_word
);

  // storage (no reset, read only below the count)
  logic [37:0] storage [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    storage[write_pointer] <= push_data;
  end

  // The ready pin is registered, so the port learns of a transfer one cycle late and takes
  // the word down then. The merge keeps sym_ready low for the cycles after a transfer, so the
  // word that is still shown in that cycle is not taken twice.
  logic       ready_q;
  logic       shown_q;
  logic       accepted;
  logic [4:0] remaining;

  assign accepted = ready_q & shown_q;
  assign remaining = count - 5'(accepted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
      sym_valid <= 1'b0;
      sym_word <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      ready_q <= sym_ready;
      shown_q <= sym_valid;
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (accepted) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= remaining + 5'(push);
      sym_valid <= remaining != 5'd0;
      if (remaining != 5'd0) begin
        sym_word <= storage[read_pointer + 4'(accepted)];
      end

      // buffered words are dropped as in a reset
      if (clear) begin
        shown_q <= 1'b0;
        sym_valid <= 1'b0;
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end
    end
  end

endmodule
