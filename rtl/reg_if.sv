// Register port and its four-phase crossing into the core clock.
// The reg_clk side holds the address and data of one access and raises a
// request level that is synchronized into clk. The core takes its own copy of
// the access, runs it against csr or cfg_bus, captures the read data and only
// then raises its acknowledge, which is synchronized back into reg_clk.
module reg_if (
  // register port side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] access_addr,
  output logic        access_we,
  output logic [31:0] access_wdata,
  output logic        csr_write,
  input  logic [31:0] csr_rdata,
  output logic        context_start,
  input  logic        context_done,
  input  logic [31:0] context_rdata
);

  // reg_clk side
  logic        req_q;
  logic        held_we_q;
  logic [15:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        armed_q;
  logic        xfer_q;
  logic        core_ack_seen;
  logic        running_q;
  logic        request_out_q;
  logic        reg_idle;

  // core side
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_CONTEXT,
    CORE_DATA,
    CORE_ACK
  } core_state_t;

  core_state_t state_q;
  logic        xfer_seen;
  logic        abandoned_q;
  logic        core_ack_q;
  logic [31:0] rdata_q;
  logic        is_context;

  // Request side in reg_clk
  // The held access loads only while the handshake is idle on both sides.
  // request_out_q has no reset, so a register reset cannot unfreeze the held
  // access in the edge it clears the request level. running_q keeps it frozen
  // through the reset, which lasts at least two reg_clk edges, longer than the
  // core needs to see the request fall and stop taking it.
  assign reg_idle = !armed_q && !xfer_q && !core_ack_seen && !reg_ack && !request_out_q && running_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      running_q <= 1'b0;
    end else begin
      req_q <= reg_req;
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    request_out_q <= armed_q || xfer_q;
  end

  // Held access: no reset, loaded only while the handshake is idle and
  // frozen one cycle before the request level rises
  always_ff @(posedge reg_clk) begin
    if (reg_idle) begin
      held_we_q <= reg_we;
      held_addr_q <= reg_addr;
      held_wdata_q <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      armed_q <= 1'b0;
      xfer_q <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      armed_q <= req_q && reg_idle;
      if (armed_q) begin
        xfer_q <= 1'b1;
      end else if (xfer_q && core_ack_seen) begin
        xfer_q <= 1'b0;
      end

      if (xfer_q && core_ack_seen) begin
        reg_ack <= 1'b1;
        reg_rdata <= rdata_q;
      end else if (!req_q) begin
        reg_ack <= 1'b0;
      end
    end
  end

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack_q),
    .q     (core_ack_seen)
  );

  // Core side in clk
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_q),
    .q     (xfer_seen)
  );

  assign is_context    = (access_addr[15:12] == 4'h1) && !access_addr[9];
  assign csr_write     = (state_q == CORE_DECODE) && !is_context && access_we;
  assign context_start = (state_q == CORE_DECODE) && is_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CORE_IDLE;
      abandoned_q <= 1'b0;
      core_ack_q <= 1'b0;
      access_addr <= '0;
      access_we <= 1'b0;
      access_wdata <= '0;
    end else begin
      case (state_q)
        CORE_IDLE: begin
          abandoned_q <= 1'b0;
          if (xfer_seen) begin
            access_addr <= held_addr_q;
            access_we <= held_we_q;
            access_wdata <= held_wdata_q;
            state_q <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (is_context) begin
            state_q <= CORE_CONTEXT;
          end else begin
            state_q <= CORE_DATA;
          end
        end
        CORE_CONTEXT: begin
          if (context_done) begin
            state_q <= CORE_DATA;
          end
        end
        CORE_DATA: begin
          // Read data is stable one cycle before the acknowledge rises
          if (abandoned_q || !xfer_seen) begin
            state_q <= CORE_IDLE;
          end else begin
            core_ack_q <= 1'b1;
            state_q <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!xfer_seen) begin
            core_ack_q <= 1'b0;
            state_q <= CORE_IDLE;
          end
        end
        default: state_q <= CORE_IDLE;
      endcase

      // A request dropped by a register-side reset is finished without acknowledge
      if ((state_q == CORE_DECODE || state_q == CORE_CONTEXT) && !xfer_seen) begin
        abandoned_q <= 1'b1;
      end
    end
  end

  // Read data: no reset, so a core reset never changes the word that the
  // register side may be taking with an acknowledge from before the reset
  always_ff @(posedge clk) begin
    if (state_q == CORE_DECODE && !is_context) begin
      rdata_q <= access_we ? 32'd0 : csr_rdata;
    end else if (state_q == CORE_CONTEXT && context_done) begin
      rdata_q <= access_we ? 32'd0 : context_rdata;
    end
  end

endmodule
