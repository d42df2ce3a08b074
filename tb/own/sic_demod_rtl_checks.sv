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

// An SRAM macro samples its pins at clk edges, so every pin may change only in the time step
// of a clk edge. A change between edges can only come from an asynchronous reset of the flops
// that drive the pin, and it may fall in the macro's setup window and write a word. Enables
// are the memory, write, read and test enables, and the other pins are address, data and mask.
module sram_pin_check #(
  parameter int ENABLES = 7,
  parameter int OPERANDS = 8
) (
  input logic                clk,
  input logic                rst_n,
  input logic [ENABLES-1:0]  enables,
  input logic [OPERANDS-1:0] operands
);

  realtime edge_time = -1.0;
  bit armed = 0;
  logic [ENABLES-1:0] last_enables;
  logic [OPERANDS-1:0] last_operands;
  int changes = 0;
  int between = 0;
  int resets_in_access = 0;

  always @(posedge clk) begin
    edge_time = $realtime;
    armed = 1;
  end

  always @(negedge rst_n) begin
    if (armed && enables != '0) begin
      resets_in_access++;
    end
  end

  always @(enables or operands) begin
    if (armed) begin
      changes++;
      if ($realtime != edge_time) begin
        between++;
        $error("ASSERTION sram pins: %m changed between clk edges at %0t, enables %b to %b, %0d other pins",
               $realtime, last_enables, enables, $countones(last_operands ^ operands));
      end
    end
    last_enables = enables;
    last_operands = operands;
  end

  final begin
    if (between == 0) begin
      $display("CHECK sram pins: %m, %0d changes, all at clk edges, %0d core resets during an access",
               changes, resets_in_access);
    end
  end

endmodule

// The macros of the residual buffer and of every partition's context, at their own pins
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_pin_check #(.ENABLES(7), .OPERANDS(8 + 64 + 64 + 8 + 64 + 64))
  u_sram_pin_check (
  .clk      (sic_demod.clk),
  .rst_n    (sic_demod.rst_n),
  .enables  ({A_BIST_EN, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}),
  .operands ({A_ADDR, A_DIN, A_BM, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_pin_check #(.ENABLES(14), .OPERANDS(2 * (9 + 32 + 32 + 9 + 32 + 32)))
  u_sram_pin_check (
  .clk      (sic_demod.clk),
  .rst_n    (sic_demod.rst_n),
  .enables  ({A_BIST_EN, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
              B_BIST_EN, B_MEN, B_WEN, B_REN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN}),
  .operands ({A_ADDR, A_DIN, A_BM, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
              B_ADDR, B_DIN, B_BM, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM})
);
