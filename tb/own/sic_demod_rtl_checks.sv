// Assertions on signals inside the RTL of sic_demod
`timescale 1ns/1ps

// The residual select register in pass_seq takes the OR of the six bank
// words, and a bank gives a word only while its pass_select_q is set. At most
// one bank may be selected in any cycle, and exactly one whenever valid2_q
// loads a chip of a pass into the select register.
module residual_select_check (
  input logic       clk,
  input logic       rst_n,
  input logic       chip_valid,
  input logic [5:0] pass_select
);

  bit checked = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($countones(pass_select) > 1) begin
        $error("ASSERTION residual select: banks %06b selected together", pass_select);
      end
      if (chip_valid === 1'b1) begin
        if ($countones(pass_select) != 1) begin
          $error("ASSERTION residual select: chip loaded with banks %06b selected", pass_select);
        end else if (!checked) begin
          $display("CHECK residual select: first chip at %0t with one bank selected", $realtime);
        end
        checked = 1;
      end
    end
  end

endmodule

// Every region of the core leaves reset in the same cycle, so at every clock
// edge either all region resets are released or none is.
module region_reset_check (
  input logic clk,
  input logic all_released,
  input logic none_released
);

  logic last_released = 0;

  always @(posedge clk) begin
    if (all_released !== 1'b1 && none_released !== 1'b1) begin
      $error("ASSERTION region resets: some regions released and some not");
    end
    if (all_released === 1'b1 && !last_released) begin
      $display("CHECK region resets: all released together at %0t", $realtime);
    end
    last_released <= (all_released === 1'b1);
  end

endmodule

// The sign-off bench may not reach inside the design, so scripts/rtl_checks.py
// builds the same bench with these binds. pass_seq is instantiated once, and
// the banks and the region resets are reached upwards through sic_demod.
bind pass_seq residual_select_check u_residual_select_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .chip_valid  (valid2_q),
  .pass_select ({sic_demod.u_bank_w1_b2.pass_select_q, sic_demod.u_bank_w1_b1.pass_select_q,
                 sic_demod.u_bank_w1_b0.pass_select_q, sic_demod.u_bank_w0_b2.pass_select_q,
                 sic_demod.u_bank_w0_b1.pass_select_q, sic_demod.u_bank_w0_b0.pass_select_q})
);

// The region resets exist once the core reset is retimed per region, and
// scripts/rtl_checks.py --region-resets turns their check on.
`ifdef SIC_DEMOD_REGION_RESETS
bind pass_seq region_reset_check u_region_reset_check (
  .clk           (clk),
  .all_released  (&sic_demod.region_rst_n),
  .none_released (~|sic_demod.region_rst_n)
);
`endif
