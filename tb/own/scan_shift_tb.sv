// Scan shift test of every chain at once, on a gate netlist of either level
`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clock, 25 MHz on both clocks
  localparam real HALF_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 2.0;

  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // Ports
  // scan_chains.svh is written by scripts/scan_shift.py from the flow's chain
  // reports. It gives PORTS, LENGTH (flops of each chain, latches left out) and
  // cell_q[k][j], the Q of the flop at position PROBE_OFFSET + j + 1 of chain k,
  // for PROBES flops. At the top only the top's own flops are probed.
  localparam int MAX_PORTS = 5;

  logic [MAX_PORTS-1:0] scan_in = '0;
  wire  [MAX_PORTS-1:0] scan_out;

`ifdef SCAN_TOP_LEVEL
  sic_demod dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .fe_valid   (1'b0),
    .fe_strobe  (1'b0),
    .fe_data    (32'd0),
    .dec_valid  (),
    .dec_data   (),
    .dec_tag    (),
    .dec_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0])
  );
`else
  user_demod dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .bc_valid   (1'b0),
    .bc_hdr     (1'b0),
    .bc_data    (64'd0),
    .bc_rq      (1'b0),
    .rg_valid   (),
    .rg_data    (),
    .pass_start (1'b0),
    .pass_user  (5'd0),
    .pass_num   (5'd0),
    .pass_stop  (1'b0),
    .pass_ready (),
    .pass_done  (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (9'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .pw_valid   (),
    .pw_user    (),
    .pw_power   (),
    .pw_est     (),
    .sym_valid  (),
    .sym_data   (),
    .sym_user   (),
    .sym_chan   (),
    .sym_ready  (1'b0),
    .sym_hold   (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  assign scan_out[4] = 1'b0;
`endif

  `include "scan_chains.svh"

  // Patterns
  // Each chain gets a single one followed by LENGTH + 63 zeros, so the one
  // walks through every flop alone, and then LENGTH + 64 pseudo-random bits.
  localparam int LEAD_ZEROS = 63;
  localparam int TAIL_BITS = 64;
  localparam int MAX_BITS = 2 * MAX_LENGTH + LEAD_ZEROS + TAIL_BITS + 1;

  int length [PORTS];
  int probe_offset [PORTS];
  int probes [PORTS];
  bit pattern [PORTS][MAX_BITS];
  int pattern_bits [PORTS];
  bit observed [PORTS][MAX_BITS + MAX_LENGTH + 2];

  function automatic void make_patterns();
    logic [30:0] lfsr;
    for (int k = 0; k < PORTS; k++) begin
      length[k] = LENGTH[k];
      probe_offset[k] = PROBE_OFFSET[k];
      probes[k] = PROBES[k];
      pattern_bits[k] = 2 * length[k] + LEAD_ZEROS + TAIL_BITS + 1;
      lfsr = 31'h1234_5677 + 31'(k * 7919);
      for (int n = 0; n < MAX_BITS; n++) begin
        pattern[k][n] = 1'b0;
      end
      pattern[k][0] = 1'b1;
      for (int n = length[k] + LEAD_ZEROS + 1; n < pattern_bits[k]; n++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[k][n] = lfsr[0];
      end
    end
  endfunction

  // Checks
  int errors [PORTS];
  int output_checks [PORTS];
  int cell_checks [PORTS];

  task automatic fail(int k, string message);
    errors[k]++;
    if (errors[k] <= 10) begin
      $display("ERROR chain %0d: %s", k, message);
    end
  endtask

  // The one sits in the flop at position n just before edge n
  task automatic check_walking_one(int k, int n);
    logic value;
    if (n <= probe_offset[k] || n > probe_offset[k] + probes[k]) begin
      return;
    end
    value = cell_q[k][n-1-probe_offset[k]];
    cell_checks[k]++;
    if (value !== 1'b1) begin
      fail(k, $sformatf("cycle %0d: flop %0d of the report holds %b, not the walking one",
                        n, n, value));
    end
  endtask

  // Every flop holds pseudo-random bits here, flop j the bit shifted in j cycles ago
  task automatic check_snapshot(int k, int n);
    logic value;
    for (int j = probe_offset[k] + 1; j <= probe_offset[k] + probes[k]; j++) begin
      value = cell_q[k][j-1-probe_offset[k]];
      cell_checks[k]++;
      if (value !== pattern[k][n-j]) begin
        fail(k, $sformatf("cycle %0d: flop %0d of the report holds %b, expected %b",
                          n, j, value, pattern[k][n-j]));
      end
    end
  endtask

  // Length seen at scan_out: the cycle of the one that is followed by
  // LENGTH + 63 zeros. Unknown start values can hold a one with a shorter run
  // of zeros behind it, but not this one.
  function automatic int measured_length(int k, int cycles);
    int last;
    last = length[k] + LEAD_ZEROS;
    for (int n = 0; n + last < cycles; n++) begin
      if (observed[k][n]) begin
        int zeros;
        zeros = 0;
        for (int m = n + 1; m <= n + last && !observed[k][m]; m++) begin
          zeros++;
        end
        if (zeros == last) begin
          return n;
        end
      end
    end
    return -1;
  endfunction

  // Shift
  int cycles;
  int total_errors;
  int seen;

  initial begin
    logic [MAX_PORTS-1:0] sample;
    make_patterns();
    cycles = 0;
    for (int k = 0; k < PORTS; k++) begin
      errors[k] = 0;
      output_checks[k] = 0;
      cell_checks[k] = 0;
      if (pattern_bits[k] + length[k] + 1 > cycles) begin
        cycles = pattern_bits[k] + length[k] + 1;
      end
      $display("chain %0d: %0d flops in the report, %0d bits shifted", k, length[k], pattern_bits[k]);
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < PORTS; k++) begin
        scan_in[k] = (n < pattern_bits[k]) ? pattern[k][n] : 1'b0;
      end

      #(HALF_PERIOD - SAMPLE_LEAD);
      sample = scan_out;
      for (int k = 0; k < PORTS; k++) begin
        observed[k][n] = sample[k] === 1'b1;
        if (n >= 1 && n <= length[k]) begin
          check_walking_one(k, n);
        end
        if (n == 2 * length[k] + LEAD_ZEROS + 1 || n == 2 * length[k] + LEAD_ZEROS + 33 ||
            n == 2 * length[k] + LEAD_ZEROS + TAIL_BITS) begin
          check_snapshot(k, n);
        end
        if (n >= length[k] && n - length[k] < pattern_bits[k]) begin
          output_checks[k]++;
          if (sample[k] !== pattern[k][n-length[k]]) begin
            fail(k, $sformatf("cycle %0d: scan_out[%0d] is %b, expected %b (bit %0d)",
                              n, k, sample[k], pattern[k][n-length[k]], n - length[k]));
          end
        end
      end
    end

    total_errors = 0;
    for (int k = 0; k < PORTS; k++) begin
      seen = measured_length(k, cycles);
      $display("chain %0d: length %0d in the report, %0d at scan_out, %0d output bits and %0d flop states checked, %0d errors",
               k, length[k], seen, output_checks[k], cell_checks[k], errors[k]);
      if (seen != length[k]) begin
        fail(k, $sformatf("the walking one needs %0d cycles, the report gives %0d", seen, length[k]));
      end
      if (output_checks[k] < 2 * length[k]) begin
        fail(k, "fewer output bits checked than twice the length");
      end
      total_errors += errors[k];
    end

    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", total_errors);
    end
    $finish;
  end

endmodule
