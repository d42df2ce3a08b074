// Stage of the partition control chain at one partition's drop point.
// Context accesses from cfg_bus move east one stage per cycle until the stage
// of the target partition hands them to it, and the answer moves back west
// the same way. The memory-test start follows the requests east, and the test
// results of this partition and those east of it are combined on the way west.
module cfg_stage #(
  parameter logic [1:0] INDEX = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // requests from the west
  input  logic        request_in,
  input  logic [1:0]  target_in,
  input  logic        we_in,
  input  logic [8:0]  addr_in,
  input  logic [31:0] wdata_in,

  // requests to the east
  output logic        request_out,
  output logic [1:0]  target_out,
  output logic        we_out,
  output logic [8:0]  addr_out,
  output logic [31:0] wdata_out,

  // answers from the east, and to the west
  input  logic        ack_in,
  input  logic [31:0] rdata_in,
  output logic        ack_out,
  output logic [31:0] rdata_out,

  // memory test
  input  logic        bist_start_in,
  output logic        bist_start_out,
  input  logic        bist_done_in,
  input  logic        bist_fail_in,
  output logic        bist_done_out,
  output logic        bist_fail_out,

  // partition pins
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_fail
);

  logic hit;

  assign hit = request_in && (target_in == INDEX);

  // Requests
  // The access fields are copied every cycle and travel beside the request,
  // so they reach each stage no later than it. reg_if holds them from before
  // the request until after the answer, so the copies stay stable meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_out <= 1'b0;
      cfg_req <= 1'b0;
      target_out <= '0;
      we_out <= 1'b0;
      addr_out <= '0;
      wdata_out <= '0;
    end else begin
      request_out <= request_in && !hit;
      cfg_req <= hit;
      target_out <= target_in;
      we_out <= we_in;
      addr_out <= addr_in;
      wdata_out <= wdata_in;
    end
  end

  assign cfg_we    = we_out;
  assign cfg_addr  = addr_out;
  assign cfg_wdata = wdata_out;

  // Answers
  // Only the target partition acknowledges, and one access runs at a time,
  // so the read data is zero along the chain except beside its acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_out <= 1'b0;
      rdata_out <= '0;
    end else begin
      ack_out <= cfg_ack || ack_in;
      rdata_out <= cfg_ack ? cfg_rdata : rdata_in;
    end
  end

  // Memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_out <= 1'b0;
      bist_done_out <= 1'b0;
      bist_fail_out <= 1'b0;
    end else begin
      bist_start_out <= bist_start_in;
      bist_done_out <= bist_done && bist_done_in;
      bist_fail_out <= bist_fail || bist_fail_in;
    end
  end

  assign bist_start = bist_start_out;

endmodule
