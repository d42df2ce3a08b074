// Core registers of the register port
module csr (
  input  logic        clk,
  input  logic        rst_n,

  // access from the register port
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // control
  output logic        enable,
  output logic [41:0] time_lc,
  output logic [14:0] time_pni,
  output logic [14:0] time_pnq,
  output logic        time_load_arm,
  input  logic        time_load_done,

  // sticky status events
  input  logic        stopped_set,
  input  logic        overrun_set,
  input  logic        short_set,
  input  logic        bist_fail_set,

  // pass state
  input  logic [4:0]  pass_current,
  input  logic        pass_busy,
  input  logic [2:0]  pass_window,
  input  logic [15:0] windows_completed,
  input  logic [15:0] pass_cycles_last,
  input  logic [15:0] pass_cycles_before
);

  localparam logic [31:0] ID_VALUE = 32'h51C0_0001;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_TIME_LC_LO  = 16'h0003;
  localparam logic [15:0] ADDR_TIME_LC_HI  = 16'h0004;
  localparam logic [15:0] ADDR_TIME_PN     = 16'h0005;
  localparam logic [15:0] ADDR_TIME_LOAD   = 16'h0006;
  localparam logic [15:0] ADDR_PASS_STATE  = 16'h0007;
  localparam logic [15:0] ADDR_PASS_CYCLES = 16'h0008;

  logic [3:0] status_q;
  logic [3:0] status_set;

  assign status_set = {bist_fail_set, short_set, overrun_set, stopped_set};

  // Writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      time_lc <= '0;
      time_pni <= '0;
      time_pnq <= '0;
    end else if (write) begin
      case (addr)
        ADDR_CTRL:       enable <= wdata[0];
        ADDR_TIME_LC_LO: time_lc[31:0] <= wdata;
        ADDR_TIME_LC_HI: time_lc[41:32] <= wdata[9:0];
        ADDR_TIME_PN: begin
          time_pni <= wdata[14:0];
          time_pnq <= wdata[30:16];
        end
        default: ;
      endcase
    end
  end

  // A write of 1 in the cycle that the arm is used keeps it armed for the next window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load_arm <= 1'b0;
    end else if (write && (addr == ADDR_TIME_LOAD)) begin
      time_load_arm <= wdata[0];
    end else if (time_load_done) begin
      time_load_arm <= 1'b0;
    end
  end

  // Sticky status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else if (write && (addr == ADDR_STATUS)) begin
      status_q <= (status_q & ~wdata[3:0]) | status_set;
    end else begin
      status_q <= status_q | status_set;
    end
  end

  // Read data
  always_comb begin
    case (addr)
      ADDR_ID:          rdata = ID_VALUE;
      ADDR_CTRL:        rdata = {31'd0, enable};
      ADDR_STATUS:      rdata = {28'd0, status_q};
      ADDR_TIME_LC_LO:  rdata = time_lc[31:0];
      ADDR_TIME_LC_HI:  rdata = {22'd0, time_lc[41:32]};
      ADDR_TIME_PN:     rdata = {1'b0, time_pnq, 1'b0, time_pni};
      ADDR_TIME_LOAD:   rdata = {31'd0, time_load_arm};
      ADDR_PASS_STATE:  rdata = {windows_completed, 7'd0, pass_window, pass_busy, pass_current};
      ADDR_PASS_CYCLES: rdata = {pass_cycles_before, pass_cycles_last};
      default:          rdata = 32'd0;
    endcase
  end

endmodule
