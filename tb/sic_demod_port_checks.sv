// Protocol checks on the ports of sic_demod
`timescale 1ns/1ps
module sic_demod_port_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        dec_valid,
  input  logic [31:0] dec_data,
  input  logic [7:0]  dec_tag,
  input  logic        dec_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_fail,
  output longint      checks,
  output int          failures
);

  localparam int PRINT_LIMIT = 20;

  longint core_checks = 0;
  longint reg_checks = 0;
  int core_failures = 0;
  int reg_failures = 0;

  assign checks = core_checks + reg_checks;
  assign failures = core_failures + reg_failures;

  // Outputs are judged only once a reset has acted, because a netlist can
  // start from any state. A reset has acted after two rising edges in reset.
  int core_reset_edges = 0;
  bit core_armed = 0;
  int reg_reset_edges = 0;
  bit reg_armed = 0;

  function automatic bit padding_ok(logic [31:0] data);
    bit seen;
    seen = 0;
    for (int i = 0; i < 4; i++) begin
      if (data[8*i +: 8] == 8'h80) begin
        seen = 1;
      end else if (seen) begin
        return 0;
      end
    end
    return data[7:0] != 8'h80;
  endfunction

  // Decoder link and BIST
  logic        last_done = 0;
  logic        last_fail = 0;
  int          bist_start_age = 1000;
  logic        last_valid = 0;
  logic        last_ready = 0;
  logic        last_rst_n = 0;
  logic [31:0] last_data = '0;
  logic [7:0]  last_tag = '0;

  task automatic core_fail(string text);
    core_failures++;
    if (core_failures <= PRINT_LIMIT) begin
      $display("ASSERTION FAILED at %0t: %s", $realtime, text);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 1) begin
        core_armed <= 1;
      end
    end else begin
      core_reset_edges <= 0;
    end

    if (core_armed) begin
      core_checks++;
      if ($isunknown({dec_valid, bist_done, bist_fail})) begin
        core_fail("unknown value on dec_valid, bist_done or bist_fail");
      end

      if (!rst_n) begin
        core_checks++;
        if (dec_valid !== 1'b0) begin
          core_fail("dec_valid high while rst_n is low");
        end
      end

      if (rst_n && last_rst_n && last_valid && !last_ready) begin
        core_checks++;
        if (dec_valid !== 1'b1) begin
          core_fail($sformatf("dec_valid dropped before dec_ready (tag %02h)", last_tag));
        end else if (dec_data !== last_data || dec_tag !== last_tag) begin
          core_fail($sformatf("dec word changed while stalled: %02h %08h became %02h %08h",
                              last_tag, last_data, dec_tag, dec_data));
        end
      end

      // bist_done may fall only just after bist_start, and bist_fail holds
      // while bist_done is high.
      if (rst_n && last_rst_n && last_done) begin
        core_checks++;
        if (!bist_done && bist_start_age > 8) begin
          core_fail("bist_done fell without bist_start");
        end
        if (bist_done && bist_fail !== last_fail) begin
          core_fail("bist_fail changed while bist_done was high");
        end
      end

      if (rst_n && dec_valid === 1'b1) begin
        core_checks++;
        if ($isunknown({dec_data, dec_tag})) begin
          core_fail("unknown value on dec_data or dec_tag while dec_valid");
        end else begin
          if (!padding_ok(dec_data)) begin
            core_fail($sformatf("-128 outside the trailing padding of a word: tag %02h data %08h",
                                dec_tag, dec_data));
          end
          if (dec_tag[7:1] >= 7'd96) begin
            core_fail($sformatf("tag %02h names a user beyond 95", dec_tag));
          end
        end
      end
    end

    if (bist_start) begin
      bist_start_age <= 0;
    end else if (bist_start_age < 1000) begin
      bist_start_age <= bist_start_age + 1;
    end
    last_done <= bist_done;
    last_fail <= bist_fail;
    last_valid <= dec_valid;
    last_ready <= dec_ready;
    last_rst_n <= rst_n;
    last_data <= dec_data;
    last_tag <= dec_tag;
  end

  // Register port handshake
  logic        last_req = 0;
  logic        last_ack = 0;
  logic        last_we = 0;
  logic        last_reg_rst_n = 0;
  logic [31:0] last_rdata = '0;

  task automatic reg_fail(string text);
    reg_failures++;
    if (reg_failures <= PRINT_LIMIT) begin
      $display("ASSERTION FAILED at %0t: %s", $realtime, text);
    end
  endtask

  // The acknowledge crosses two flops, so one raised just before a core
  // reset may still arrive a few reg_clk edges into it.
  int core_reset_age = 0;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_reset_age <= 0;
    end

    if (!reg_rst_n) begin
      reg_reset_edges <= reg_reset_edges + 1;
      if (reg_reset_edges >= 1) begin
        reg_armed <= 1;
      end
    end else begin
      reg_reset_edges <= 0;
    end

    if (reg_armed) begin
      reg_checks++;
      if ($isunknown(reg_ack)) begin
        reg_fail("unknown value on reg_ack");
      end

      if (!reg_rst_n) begin
        reg_checks++;
        if (reg_ack !== 1'b0) begin
          reg_fail("reg_ack high while reg_rst_n is low");
        end
      end else if (last_reg_rst_n) begin
        if (reg_ack && !last_ack) begin
          reg_checks++;
          if (!last_req) begin
            reg_fail("reg_ack rose without reg_req");
          end
          if (core_reset_age > 4) begin
            reg_fail("reg_ack rose while the core was in reset");
          end
        end
        if (!reg_ack && last_ack) begin
          reg_checks++;
          if (last_req) begin
            reg_fail("reg_ack fell while reg_req was still high");
          end
        end
        if (reg_ack && last_ack && !last_we) begin
          reg_checks++;
          if (reg_rdata !== last_rdata) begin
            reg_fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                               last_rdata, reg_rdata));
          end
        end
      end
    end

    last_req <= reg_req;
    last_ack <= reg_ack;
    last_we <= reg_we;
    last_reg_rst_n <= reg_rst_n;
    last_rdata <= reg_rdata;
  end

endmodule
