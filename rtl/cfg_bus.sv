// Context access to the four partitions, one at a time
module cfg_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_busy,

  // access from the register port
  input  logic        start,
  input  logic [1:0]  target,
  output logic        done,
  output logic [31:0] rdata,

  // partition side
  output logic [3:0]  cfg_req,
  input  logic [3:0]  cfg_ack,
  input  logic [31:0] cfg_rdata [4]
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_PENDING,
    BUS_WAIT
  } bus_state_t;

  bus_state_t state_q;
  logic [3:0]  target_q;

  // Accesses wait while the memories are under test
  // The target is held one-hot from the start, because the read data of a far
  // partition has no time left for a decode of the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= BUS_IDLE;
      target_q <= '0;
      cfg_req <= '0;
    end else begin
      cfg_req <= '0;
      case (state_q)
        BUS_IDLE: begin
          if (start) begin
            target_q <= 4'(1) << target;
            state_q <= BUS_PENDING;
          end
        end
        BUS_PENDING: begin
          if (!bist_busy) begin
            cfg_req <= target_q;
            state_q <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (|(cfg_ack & target_q)) begin
            state_q <= BUS_IDLE;
          end
        end
        default: state_q <= BUS_IDLE;
      endcase
    end
  end

  assign done  = (state_q == BUS_WAIT) && (|(cfg_ack & target_q));
  assign rdata = (cfg_rdata[0] & {32{target_q[0]}}) | (cfg_rdata[1] & {32{target_q[1]}})
                 | (cfg_rdata[2] & {32{target_q[2]}}) | (cfg_rdata[3] & {32{target_q[3]}});

endmodule
