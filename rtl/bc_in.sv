// Broadcast pin registers and header decode
module bc_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic        bc_hdr,
  input  logic [63:0] bc_data,
  input  logic        bc_rq,
  output logic        chip_valid,
  output logic [63:0] chip_data,
  output logic        request,
  output logic        header_done,
  output logic [41:0] long_start,
  output logic [14:0] pn_i_start,
  output logic [14:0] pn_q_start,
  output logic [2:0]  window
);

  logic header_q;
  logic header_last;

  // pin registers; the data register is zero outside chips and headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      header_q <= 1'b0;
      chip_data <= '0;
      request <= 1'b0;
    end else begin
      chip_valid <= bc_valid;
      header_q <= bc_hdr;
      chip_data <= (bc_valid | bc_hdr) ? bc_data : 64'd0;
      request <= bc_rq;
    end
  end

  // header 0 then header 1 on consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_last <= 1'b0;
      header_done <= 1'b0;
      long_start <= 42'd1;
      pn_i_start <= 15'd1;
      pn_q_start <= 15'd1;
      window <= '0;
    end else begin
      header_last <= header_q;
      header_done <= header_q & header_last;
      if (header_q & !header_last) begin
        long_start <= chip_data[41:0];
        window <= chip_data[44:42];
      end
      if (header_q & header_last) begin
        pn_i_start <= chip_data[14:0];
        pn_q_start <= chip_data[30:16];
      end
    end
  end

endmodule
