// Four-state reset check of sic_demod for Icarus, on the RTL or a gate netlist
`timescale 1ns/1ps

module fourstate_tb;

  // Control outputs checked after reset (interface, Top ports and Partition ports)
  //   top:        dec_valid, reg_ack, bist_done, bist_fail
  //   partitions: rg_valid, pass_ready, pass_done, cfg_ack, pw_valid, sym_valid,
  //               sym_hold, bist_done, bist_fail of u_demod0 to u_demod3
  localparam int TOP_CONTROLS = 4;
  localparam int PARTITION_CONTROLS = 9;
  localparam logic [31:0] ID_VALUE = 32'h51C0_0001;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #4.2385 clk = ~clk;

  initial begin
    #3.1;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // Ports
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        fe_valid = 1'b0;
  logic        fe_strobe = 1'b0;
  logic [31:0] fe_data = '0;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic [7:0]  dec_tag;
  logic        dec_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  sic_demod dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .fe_valid   (fe_valid),
    .fe_strobe  (fe_strobe),
    .fe_data    (fe_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_tag    (dec_tag),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Observed controls, top first
  localparam int CONTROLS = TOP_CONTROLS + 4 * PARTITION_CONTROLS;

  wire [CONTROLS-1:0] controls = {
    dec_valid, reg_ack, bist_done, bist_fail,
    dut.u_demod0.rg_valid, dut.u_demod0.pass_ready, dut.u_demod0.pass_done, dut.u_demod0.cfg_ack,
    dut.u_demod0.pw_valid, dut.u_demod0.sym_valid, dut.u_demod0.sym_hold, dut.u_demod0.bist_done,
    dut.u_demod0.bist_fail,
    dut.u_demod1.rg_valid, dut.u_demod1.pass_ready, dut.u_demod1.pass_done, dut.u_demod1.cfg_ack,
    dut.u_demod1.pw_valid, dut.u_demod1.sym_valid, dut.u_demod1.sym_hold, dut.u_demod1.bist_done,
    dut.u_demod1.bist_fail,
    dut.u_demod2.rg_valid, dut.u_demod2.pass_ready, dut.u_demod2.pass_done, dut.u_demod2.cfg_ack,
    dut.u_demod2.pw_valid, dut.u_demod2.sym_valid, dut.u_demod2.sym_hold, dut.u_demod2.bist_done,
    dut.u_demod2.bist_fail,
    dut.u_demod3.rg_valid, dut.u_demod3.pass_ready, dut.u_demod3.pass_done, dut.u_demod3.cfg_ack,
    dut.u_demod3.pw_valid, dut.u_demod3.sym_valid, dut.u_demod3.sym_hold, dut.u_demod3.bist_done,
    dut.u_demod3.bist_fail
  };

  string top_names [TOP_CONTROLS] = '{"dec_valid", "reg_ack", "bist_done", "bist_fail"};
  string partition_names [PARTITION_CONTROLS] = '{"rg_valid", "pass_ready", "pass_done", "cfg_ack",
                                                 "pw_valid", "sym_valid", "sym_hold", "bist_done",
                                                 "bist_fail"};

  function automatic string control_name(int index);
    int partition;
    if (index < TOP_CONTROLS) begin
      return top_names[index];
    end
    partition = (index - TOP_CONTROLS) / PARTITION_CONTROLS;
    return $sformatf("u_demod%0d.%s", partition,
                     partition_names[(index - TOP_CONTROLS) % PARTITION_CONTROLS]);
  endfunction

  // Checking
  bit checking = 1'b0;
  int errors = 0;
  int clk_checks = 0;
  int reg_clk_checks = 0;

  task automatic report_unknown(string name, logic value);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s is %b after reset", $time / 1000.0, name, value);
    end
  endtask

  always @(negedge clk) begin
    logic [CONTROLS-1:0] sample;
    logic value;
    if (checking) begin
      clk_checks++;
      sample = controls;
      for (int index = 0; index < CONTROLS; index++) begin
        value = sample[CONTROLS-1-index];
        if (value !== 1'b0 && value !== 1'b1) begin
          report_unknown(control_name(index), value);
        end
      end
    end
  end

  // reg_ack is in reg_clk, so it is sampled there
  always @(negedge reg_clk) begin
    if (checking) begin
      reg_clk_checks++;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        report_unknown("reg_ack", reg_ack);
      end
    end
  end

  // Register port
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("ERROR %0t ns: no reg_ack for address 0x%04h", $time / 1000.0, addr);
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("ERROR %0t ns: reg_ack stays high after address 0x%04h", $time / 1000.0, addr);
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    if (value !== expected) begin
      errors++;
      $display("ERROR %0t ns: read 0x%04h gives %h, expected %h", $time / 1000.0, addr, value, expected);
    end else begin
      $display("read 0x%04h = %h", addr, value);
    end
  endtask

  // Sequence
  bit core_reset = 1'b1;
  bit reg_reset = 1'b1;
  int idle_cycles = 300;
  logic [31:0] unused;

  initial begin
    if ($test$plusargs("no_core_reset")) begin
      core_reset = 1'b0;
    end
    if ($test$plusargs("no_reg_reset")) begin
      reg_reset = 1'b0;
    end
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("resets applied: rst_n %s, reg_rst_n %s", core_reset ? "yes" : "no", reg_reset ? "yes" : "no");

    // Both resets with clocks running
    #1;
    rst_n = !core_reset;
    reg_rst_n = !reg_reset;
    repeat (20) @(negedge clk);
    repeat (2) @(negedge reg_clk);

    // Release, each in its own clock
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Checks start once both synchronizers have released
    repeat (8) @(negedge clk);
    repeat (4) @(negedge reg_clk);
    checking = 1'b1;
    $display("checking from %0t ns", $time / 1000.0);

    // A few register accesses
    expect_read(16'h0000, ID_VALUE);
    expect_read(16'h0002, 32'h0000_0000);
    reg_access(1'b1, 16'h0003, 32'h1234_5678, unused);
    expect_read(16'h0003, 32'h1234_5678);

    // Idle inputs
    repeat (idle_cycles) @(negedge clk);

    checking = 1'b0;
    $display("checked %0d clk and %0d reg_clk edges", clk_checks, reg_clk_checks);
    if (errors == 0 && clk_checks > 0 && reg_clk_checks > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
