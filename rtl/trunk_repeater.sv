// Trunk registers at the drop point above one partition
module trunk_repeater (
  input  logic        clk,
  input  logic        rst_n,

  // towards the partition
  input  logic        bc_valid_in,
  input  logic        bc_hdr_in,
  input  logic [63:0] bc_data_in,
  input  logic        bc_rq_in,
  input  logic        pass_start_in,
  input  logic [4:0]  pass_user_in,
  input  logic [4:0]  pass_num_in,
  input  logic        pass_stop_in,
  output logic        bc_valid,
  output logic        bc_hdr,
  output logic [63:0] bc_data,
  output logic        bc_rq,
  output logic        pass_start,
  output logic [4:0]  pass_user,
  output logic [4:0]  pass_num,
  output logic        pass_stop,

  // back from the partition
  input  logic        rg_valid_in,
  input  logic [79:0] rg_data_in,
  output logic        rg_valid,
  output logic [79:0] rg_data,
  input  logic        pw_valid_in,
  input  logic [4:0]  pw_user_in,
  input  logic [15:0] pw_power_in,
  input  logic        pw_est_in,
  output logic        pw_valid,
  output logic [4:0]  pw_user,
  output logic [15:0] pw_power,
  output logic        pw_est
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_hdr <= 1'b0;
      bc_data <= '0;
      bc_rq <= 1'b0;
      pass_start <= 1'b0;
      pass_user <= '0;
      pass_num <= '0;
      pass_stop <= 1'b0;
      rg_valid <= 1'b0;
      rg_data <= '0;
      pw_valid <= 1'b0;
      pw_user <= '0;
      pw_power <= '0;
      pw_est <= 1'b0;
    end else begin
      bc_valid <= bc_valid_in;
      bc_hdr <= bc_hdr_in;
      bc_data <= bc_data_in;
      bc_rq <= bc_rq_in;
      pass_start <= pass_start_in;
      pass_user <= pass_user_in;
      pass_num <= pass_num_in;
      pass_stop <= pass_stop_in;
      rg_valid <= rg_valid_in;
      rg_data <= rg_data_in;
      pw_valid <= pw_valid_in;
      pw_user <= pw_user_in;
      pw_power <= pw_power_in;
      pw_est <= pw_est_in;
    end
  end

endmodule
