// Symbol decisions of the user being despread and of the user being regenerated
module decision_buf (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_start,
  input  logic       write,
  input  logic       write_supp,
  input  logic       write_negative,
  input  logic       write_erased,
  input  logic       handover,
  input  logic       read_start,
  input  logic       read_supp,
  input  logic       read_fund,
  output logic [1:0] supp_decision,
  output logic [1:0] fund_decision
);

  // Both users share one ring per channel. The despread user's decisions are written at the
  // rate at which the regenerated user's are read, so a ring of about 1.3 windows never
  // overtakes itself. Erasures are always a leading run, so only their count is kept.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // storage (no reset, every entry is written before it is read)
  logic supp_ring [512];
  logic fund_ring [128];

  logic [8:0] supp_write;
  logic [6:0] fund_write;

  always_ff @(posedge gated_clk) begin
    if (write_supp) begin
      supp_ring[supp_write] <= write_negative;
    end else begin
      fund_ring[fund_write] <= write_negative;
    end
  end

  // write side
  logic [8:0] supp_base;
  logic [6:0] fund_base;
  logic [8:0] supp_erased;
  logic [6:0] fund_erased;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      supp_write <= '0;
      fund_write <= '0;
      supp_base <= '0;
      fund_base <= '0;
      supp_erased <= '0;
      fund_erased <= '0;
    end else begin
      if (write_start) begin
        supp_base <= supp_write;
        fund_base <= fund_write;
        supp_erased <= '0;
        fund_erased <= '0;
      end else if (write) begin
        if (write_supp) begin
          supp_write <= supp_write + 9'd1;
          supp_erased <= supp_erased + 9'(write_erased);
        end else begin
          fund_write <= fund_write + 7'd1;
          fund_erased <= fund_erased + 7'(write_erased);
        end
      end
    end
  end

  // read side
  logic [8:0] supp_read;
  logic [6:0] fund_read;
  logic [8:0] supp_read_base;
  logic [6:0] fund_read_base;
  logic [8:0] supp_read_erased;
  logic [6:0] fund_read_erased;
  logic [8:0] supp_count;
  logic [6:0] fund_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      supp_read <= '0;
      fund_read <= '0;
      supp_read_base <= '0;
      fund_read_base <= '0;
      supp_read_erased <= '0;
      fund_read_erased <= '0;
      supp_count <= '0;
      fund_count <= '0;
    end else begin
      if (handover) begin
        supp_read_base <= supp_base;
        fund_read_base <= fund_base;
        supp_read_erased <= supp_erased;
        fund_read_erased <= fund_erased;
      end
      if (read_start) begin
        supp_read <= supp_read_base;
        fund_read <= fund_read_base;
        supp_count <= '0;
        fund_count <= '0;
      end else begin
        if (read_supp) begin
          supp_read <= supp_read + 9'd1;
          supp_count <= supp_count + 9'd1;
        end
        if (read_fund) begin
          fund_read <= fund_read + 7'd1;
          fund_count <= fund_count + 7'd1;
        end
      end
    end
  end

  assign supp_decision = {supp_ring[supp_read], supp_count >= supp_read_erased};
  assign fund_decision = {fund_ring[fund_read], fund_count >= fund_read_erased};

endmodule
