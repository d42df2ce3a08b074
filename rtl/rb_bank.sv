// One residual bank of one window: even and odd SRAM with their read registers,
// and one link of the residual select chain towards pass_seq
module rb_bank #(
  parameter logic       ROW  = 1'b0,
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // pass read, cycle 0 of the chip path
  input  logic        read_valid,
  input  logic        read_row,
  input  logic [1:0]  read_bank,
  input  logic [8:0]  read_addr,

  // residual select chain, cycle 2 to 3
  input  logic [63:0] chain_in,
  output logic [63:0] chain_out,

  // front-end fill
  input  logic        fill_valid,
  input  logic        fill_row,
  input  logic [1:0]  fill_bank,
  input  logic        fill_half,
  input  logic [8:0]  fill_addr,
  input  logic [31:0] fill_data,

  // pass write-back
  input  logic        wb_valid,
  input  logic        wb_row,
  input  logic [1:0]  wb_bank,
  input  logic [8:0]  wb_addr,
  input  logic [63:0] wb_data,

  // memory test
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        bist_en_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [8:0]  bist_addr_q;
  logic        bist_pattern_q;
  logic        bist_expect_q;

  logic        read_select;
  logic        fill_select;
  logic        wb_select;
  logic        even_write;
  logic        odd_write;
  logic [8:0]  even_addr;
  logic [8:0]  odd_addr;
  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic [31:0] even_dout;
  logic [31:0] odd_dout;
  logic        load_q;
  logic        read_hit_q;
  logic        pass_select_q;
  logic [31:0] rd_even_q;
  logic [31:0] rd_odd_q;

  assign read_select = read_valid && (read_row == ROW) && (read_bank == BANK);
  assign fill_select = fill_valid && (fill_row == ROW) && (fill_bank == BANK);
  assign wb_select   = wb_valid && (wb_row == ROW) && (wb_bank == BANK);

  // Port B: the fill wins over a write-back still in flight after a stop
  assign even_write = (fill_select && !fill_half) || wb_select;
  assign odd_write  = (fill_select && fill_half) || wb_select;
  assign even_addr  = (fill_select && !fill_half) ? fill_addr : wb_addr;
  assign odd_addr   = (fill_select && fill_half) ? fill_addr : wb_addr;
  assign even_data  = (fill_select && !fill_half) ? fill_data : wb_data[31:0];
  assign odd_data   = (fill_select && fill_half) ? fill_data : wb_data[63:32];

  // Test controls, registered here because the controller sits at the far end of the strip
  // They drive the SRAM pins, so their reset is synchronous and a core reset
  // never moves a pin between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_pattern_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_expect_q <= 1'b0;
    end else begin
      bist_expect_q <= bist_expect;
    end
  end

  sram_2p_512x32 u_sram_even (
    .clk        (clk),
    .read_en    (read_select),
    .read_addr  (read_addr),
    .read_data  (even_dout),
    .write_en   (even_write),
    .write_addr (even_addr),
    .write_data (even_data),
    .bist_en    (bist_en_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  ({32{bist_pattern_q}})
  );

  sram_2p_512x32 u_sram_odd (
    .clk        (clk),
    .read_en    (read_select),
    .read_addr  (read_addr),
    .read_data  (odd_dout),
    .write_en   (odd_write),
    .write_addr (odd_addr),
    .write_data (odd_data),
    .bist_en    (bist_en_q),
    .bist_read  (bist_read_q),
    .bist_write (bist_write_q),
    .bist_addr  (bist_addr_q),
    .bist_data  ({32{bist_pattern_q}})
  );

  // Read registers, loaded only after a read of this bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= read_select || bist_read_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_even_q <= '0;
      rd_odd_q <= '0;
    end else if (load_q) begin
      rd_even_q <= even_dout;
      rd_odd_q <= odd_dout;
    end
  end

  // Select chain link
  // The word is zero unless this bank was read for the chip, so every link is
  // an AND-OR gate on the way to the select register in pass_seq. The chain
  // has no register, so every pair reaches that register in the same cycle
  // and a bank switch neither drops nor doubles a chip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hit_q <= 1'b0;
      pass_select_q <= 1'b0;
    end else begin
      read_hit_q <= read_select;
      pass_select_q <= read_hit_q;
    end
  end

  assign chain_out = ({rd_odd_q, rd_even_q} & {64{pass_select_q}}) | chain_in;

  // Test compare against the solid background, registered for the way back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= (rd_even_q != {32{bist_expect_q}}) || (rd_odd_q != {32{bist_expect_q}});
    end
  end

endmodule
