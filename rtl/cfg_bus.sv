// Context access to the four partitions, one at a time.
// An access waits while the memories are under test, then goes out as one
// request pulse along the chain of cfg_stage registers at the drop points,
// and ends when its acknowledge has come back the same way. The answer is
// registered once more here, so reg_if sees only registers beside it.
module cfg_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_busy,

  // access from the register port
  input  logic        start,
  output logic        done,
  output logic [31:0] rdata,

  // stage chain
  output logic        request,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_PENDING,
    BUS_WAIT
  } bus_state_t;

  bus_state_t state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= BUS_IDLE;
      request <= 1'b0;
    end else begin
      request <= 1'b0;
      case (state_q)
        BUS_IDLE: begin
          if (start) begin
            state_q <= BUS_PENDING;
          end
        end
        BUS_PENDING: begin
          if (!bist_busy) begin
            request <= 1'b1;
            state_q <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (ack) begin
            state_q <= BUS_IDLE;
          end
        end
        default: state_q <= BUS_IDLE;
      endcase
    end
  end

  // Answer registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      rdata <= '0;
    end else begin
      done <= (state_q == BUS_WAIT) && ack;
      rdata <= ack_rdata;
    end
  end

endmodule
