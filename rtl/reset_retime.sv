// Reset retiming flop: asynchronous assertion, release one clock edge after its input
module reset_retime (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic release_q;

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      release_q <= 1'b0;
    end else begin
      release_q <= rst_n_in;
    end
  end

  // scan_mode hands the reset straight to the flops so that ATPG controls it
  assign rst_n_out = scan_mode ? rst_n_raw : release_q;

endmodule
