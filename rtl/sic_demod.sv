// Top level of the SIC demodulator: residual buffer, pass sequencer, four partitions
module sic_demod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // front end
  input  logic        fe_valid,
  input  logic        fe_strobe,
  input  logic [31:0] fe_data,

  // decoder link
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic [7:0]  dec_tag,
  input  logic        dec_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // memory test
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  // Resets
  // One synchronizer releases the core reset. The release then passes a root
  // retiming flop at the centre and one retiming flop in each region, so every
  // region leaves reset in the same cycle and each segment has a whole period.
  // rst_n asserts every retiming flop at once, and scan_mode bypasses them.
  localparam int CONTROL_REGION   = 0;
  localparam int FILL_REGION      = 1;
  localparam int BANK_REGION      = 2;
  localparam int SEQUENCER_REGION = 8;
  localparam int RANK_REGION      = 9;
  localparam int MERGE_REGION     = 10;
  localparam int DROP_REGION      = 11;
  localparam int REGIONS          = 15;

  logic core_rst_n;
  logic root_rst_n;
  logic [REGIONS-1:0] region_rst_n;
  logic reg_side_rst_n;

  reset_sync u_clk_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_retime u_root_rst_retime (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (root_rst_n)
  );

  // Regions: west control, fill, the six banks in their order along the row,
  // sequencer, rank, merge, and the four drop points with their partitions
  for (genvar region = 0; region < REGIONS; region++) begin : g_region_rst
    reset_retime u_region_rst_retime (
      .clk       (clk),
      .rst_n_raw (rst_n),
      .rst_n_in  (root_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (region_rst_n[region])
    );
  end

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_side_rst_n)
  );

  // Partition chains are chained west to east here, and the top's own flops
  // and the scan outputs are connected at scan insertion
  assign scan_out = '0;

  // Core control
  logic        bist_busy;
  logic        bist_busy_next;
  logic        bist_fail_event;
  logic        enable;
  logic [41:0] time_lc;
  logic [14:0] time_pni;
  logic [14:0] time_pnq;
  logic        time_load_arm;
  logic        time_load_done;

  // Fill
  logic        fill_valid;
  logic        fill_row;
  logic [1:0]  fill_bank;
  logic        fill_half;
  logic [8:0]  fill_addr;
  logic [31:0] fill_data;
  logic        fill_row_current;
  logic        open_event;
  logic        open_row;
  logic        complete_event;
  logic        overrun;
  logic        short_window;
  logic        hdr_row;
  logic [41:0] hdr_lc;
  logic [14:0] hdr_pni;
  logic [14:0] hdr_pnq;
  logic [2:0]  hdr_w;
  logic [1:0]  hdr_ready;

  // Residual read and write-back
  logic        read_valid;
  logic        read_row;
  logic [1:0]  read_bank;
  logic [8:0]  read_addr;
  logic [63:0] chain_west [3];
  logic [63:0] chain_east [3];
  logic        wb_valid;
  logic        wb_row;
  logic [1:0]  wb_bank;
  logic [8:0]  wb_addr;

  // Memory test of the banks
  logic        mem_bist_en;
  logic        mem_read;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic        mem_pattern;
  logic        mem_expect;
  logic [5:0]  mem_error;

  // Broadcast root
  logic        root_bc_valid;
  logic        root_bc_hdr;
  logic [63:0] root_bc_data;
  logic        root_bc_rq;
  logic        root_pass_start;
  logic [4:0]  root_pass_num;
  logic        root_pass_stop;

  // Rank
  logic        rank_start;
  logic        reports_valid;
  logic        rank_busy;
  logic        rank_next;
  logic [4:0]  rank_user [4];

  // Pass status
  logic        stopped;
  logic [4:0]  pass_current;
  logic        pass_busy;
  logic [2:0]  pass_window;
  logic [15:0] windows_completed;
  logic [15:0] cycles_last;
  logic [15:0] cycles_before;

  // Register access
  logic [15:0] access_addr;
  logic        access_we;
  logic [31:0] access_wdata;
  logic        csr_write;
  logic [31:0] csr_rdata;
  logic        context_start;
  logic        context_done;
  logic [31:0] context_rdata;

  // Partition side, one entry per partition
  logic        part_bc_valid [4];
  logic        part_bc_hdr [4];
  logic [63:0] part_bc_data [4];
  logic        part_bc_rq [4];
  logic        part_pass_start [4];
  logic [4:0]  part_pass_user [4];
  logic [4:0]  part_pass_num [4];
  logic        part_pass_stop [4];
  logic        part_rg_valid [4];
  logic [79:0] part_rg_data [4];
  logic [3:0]  rg_valid;
  logic [79:0] rg_data [4];
  logic [3:0]  pass_ready;
  logic [3:0]  pass_done;
  logic [3:0]  cfg_req;
  logic [3:0]  cfg_we;
  logic [8:0]  cfg_addr [4];
  logic [31:0] cfg_wdata [4];
  logic [3:0]  cfg_ack;
  logic [31:0] cfg_rdata [4];
  logic        part_pw_valid [4];
  logic [4:0]  part_pw_user [4];
  logic [15:0] part_pw_power [4];
  logic        part_pw_est [4];
  logic [3:0]  pw_valid;
  logic [4:0]  pw_user [4];
  logic [15:0] pw_power [4];
  logic [3:0]  pw_est;
  logic [3:0]  sym_valid;
  logic [31:0] sym_data [4];
  logic [4:0]  sym_user [4];
  logic [3:0]  sym_chan;
  logic [3:0]  sym_ready;
  logic [3:0]  sym_hold;
  logic [3:0]  part_bist_start;
  logic [3:0]  part_bist_done;
  logic [3:0]  part_bist_fail;
  logic [3:0]  part_scan_out [4];

  // Control chain through the drop points, entry k on the west side of stage k
  logic        stage_request [5];
  logic [1:0]  stage_target [5];
  logic        stage_we [5];
  logic [8:0]  stage_addr [5];
  logic [31:0] stage_wdata [5];
  logic        stage_ack [5];
  logic [31:0] stage_rdata [5];
  logic        stage_bist_start [5];
  logic        stage_bist_done [5];
  logic        stage_bist_fail [5];

  // Register port and core registers
  reg_if u_reg_if (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_side_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (region_rst_n[CONTROL_REGION]),
    .access_addr   (access_addr),
    .access_we     (access_we),
    .access_wdata  (access_wdata),
    .csr_write     (csr_write),
    .csr_rdata     (csr_rdata),
    .context_start (context_start),
    .context_done  (context_done),
    .context_rdata (context_rdata)
  );

  csr u_csr (
    .clk                (clk),
    .rst_n              (region_rst_n[CONTROL_REGION]),
    .write              (csr_write),
    .addr               (access_addr),
    .wdata              (access_wdata),
    .rdata              (csr_rdata),
    .enable             (enable),
    .time_lc            (time_lc),
    .time_pni           (time_pni),
    .time_pnq           (time_pnq),
    .time_load_arm      (time_load_arm),
    .time_load_done     (time_load_done),
    .stopped_set        (stopped),
    .overrun_set        (overrun),
    .short_set          (short_window),
    .bist_fail_set      (bist_fail_event),
    .pass_current       (pass_current),
    .pass_busy          (pass_busy),
    .pass_window        (pass_window),
    .windows_completed  (windows_completed),
    .pass_cycles_last   (cycles_last),
    .pass_cycles_before (cycles_before)
  );

  cfg_bus u_cfg_bus (
    .clk       (clk),
    .rst_n     (region_rst_n[CONTROL_REGION]),
    .bist_busy (bist_busy),
    .start     (context_start),
    .done      (context_done),
    .rdata     (context_rdata),
    .request   (stage_request[0]),
    .ack       (stage_ack[0]),
    .ack_rdata (stage_rdata[0])
  );

  assign stage_target[0] = access_addr[11:10];
  assign stage_we[0]     = access_we;
  assign stage_addr[0]   = access_addr[8:0];
  assign stage_wdata[0]  = access_wdata;

  // Memory test
  bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (region_rst_n[CONTROL_REGION]),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .busy        (bist_busy),
    .busy_next   (bist_busy_next),
    .fail_event  (bist_fail_event),
    .mem_bist_en (mem_bist_en),
    .mem_read    (mem_read),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_pattern (mem_pattern),
    .mem_expect  (mem_expect),
    .mem_error   (mem_error),
    .part_start  (stage_bist_start[0]),
    .part_done   (stage_bist_done[0]),
    .part_fail   (stage_bist_fail[0])
  );

  // Fill and system time
  fe_in u_fe_in (
    .clk              (clk),
    .rst_n            (region_rst_n[FILL_REGION]),
    .bist_busy_next   (bist_busy_next),
    .fe_valid         (fe_valid),
    .fe_strobe        (fe_strobe),
    .fe_data          (fe_data),
    .time_load_arm    (time_load_arm),
    .time_lc          (time_lc),
    .time_pni         (time_pni),
    .time_pnq         (time_pnq),
    .time_load_done   (time_load_done),
    .fill_valid       (fill_valid),
    .fill_row         (fill_row),
    .fill_bank        (fill_bank),
    .fill_half        (fill_half),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_row_current (fill_row_current),
    .open_event       (open_event),
    .open_row         (open_row),
    .complete_event   (complete_event),
    .overrun          (overrun),
    .short_window     (short_window),
    .hdr_row          (hdr_row),
    .hdr_lc           (hdr_lc),
    .hdr_pni          (hdr_pni),
    .hdr_pnq          (hdr_pnq),
    .hdr_w            (hdr_w),
    .hdr_ready        (hdr_ready)
  );

  // Residual buffer, window row w and bank b, in their order along the row
  // The select chain runs from each end of the row towards pass_seq at the
  // centre.
  rb_bank #(.ROW(1'b0), .BANK(2'd0)) u_bank_w0_b0 (
    .clk          (clk),
    .rst_n        (region_rst_n[BANK_REGION + 0]),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .chain_in     (64'd0),
    .chain_out    (chain_west[0]),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_bank    (fill_bank),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .wb_valid     (wb_valid),
    .wb_row       (wb_row),
    .wb_bank      (wb_bank),
    .wb_addr      (wb_addr),
    .wb_data      (root_bc_data),
    .bist_en      (mem_bist_en),
    .bist_read    (mem_read),
    .bist_write   (mem_write),
    .bist_addr    (mem_addr),
    .bist_pattern (mem_pattern),
    .bist_expect  (mem_expect),
    .bist_error   (mem_error[0])
  );

  rb_bank #(.ROW(1'b1), .BANK(2'd0)) u_bank_w1_b0 (
    .clk          (clk),
    .rst_n        (region_rst_n[BANK_REGION + 1]),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .chain_in     (chain_west[0]),
    .chain_out    (chain_west[1]),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_bank    (fill_bank),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .wb_valid     (wb_valid),
    .wb_row       (wb_row),
    .wb_bank      (wb_bank),
    .wb_addr      (wb_addr),
    .wb_data      (root_bc_data),
    .bist_en      (mem_bist_en),
    .bist_read    (mem_read),
    .bist_write   (mem_write),
    .bist_addr    (mem_addr),
    .bist_pattern (mem_pattern),
    .bist_expect  (mem_expect),
    .bist_error   (mem_error[3])
  );

  rb_bank #(.ROW(1'b0), .BANK(2'd1)) u_bank_w0_b1 (
    .clk          (clk),
    .rst_n        (region_rst_n[BANK_REGION + 2]),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .chain_in     (chain_west[1]),
    .chain_out    (chain_west[2]),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_bank    (fill_bank),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .wb_valid     (wb_valid),
    .wb_row       (wb_row),
    .wb_bank      (wb_bank),
    .wb_addr      (wb_addr),
    .wb_data      (root_bc_data),
    .bist_en      (mem_bist_en),
    .bist_read    (mem_read),
    .bist_write   (mem_write),
    .bist_addr    (mem_addr),
    .bist_pattern (mem_pattern),
    .bist_expect  (mem_expect),
    .bist_error   (mem_error[1])
  );

  rb_bank #(.ROW(1'b1), .BANK(2'd1)) u_bank_w1_b1 (
    .clk          (clk),
    .rst_n        (region_rst_n[BANK_REGION + 3]),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .chain_in     (chain_east[1]),
    .chain_out    (chain_east[2]),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_bank    (fill_bank),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .wb_valid     (wb_valid),
    .wb_row       (wb_row),
    .wb_bank      (wb_bank),
    .wb_addr      (wb_addr),
    .wb_data      (root_bc_data),
    .bist_en      (mem_bist_en),
    .bist_read    (mem_read),
    .bist_write   (mem_write),
    .bist_addr    (mem_addr),
    .bist_pattern (mem_pattern),
    .bist_expect  (mem_expect),
    .bist_error   (mem_error[4])
  );

  rb_bank #(.ROW(1'b0), .BANK(2'd2)) u_bank_w0_b2 (
    .clk          (clk),
    .rst_n        (region_rst_n[BANK_REGION + 4]),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .chain_in     (chain_east[0]),
    .chain_out    (chain_east[1]),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_bank    (fill_bank),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .wb_valid     (wb_valid),
    .wb_row       (wb_row),
    .wb_bank      (wb_bank),
    .wb_addr      (wb_addr),
    .wb_data      (root_bc_data),
    .bist_en      (mem_bist_en),
    .bist_read    (mem_read),
    .bist_write   (mem_write),
    .bist_addr    (mem_addr),
    .bist_pattern (mem_pattern),
    .bist_expect  (mem_expect),
    .bist_error   (mem_error[2])
  );

  rb_bank #(.ROW(1'b1), .BANK(2'd2)) u_bank_w1_b2 (
    .clk          (clk),
    .rst_n        (region_rst_n[BANK_REGION + 5]),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .chain_in     (64'd0),
    .chain_out    (chain_east[0]),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_bank    (fill_bank),
    .fill_half    (fill_half),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .wb_valid     (wb_valid),
    .wb_row       (wb_row),
    .wb_bank      (wb_bank),
    .wb_addr      (wb_addr),
    .wb_data      (root_bc_data),
    .bist_en      (mem_bist_en),
    .bist_read    (mem_read),
    .bist_write   (mem_write),
    .bist_addr    (mem_addr),
    .bist_pattern (mem_pattern),
    .bist_expect  (mem_expect),
    .bist_error   (mem_error[5])
  );

  // Pass sequencer and rank
  pass_seq u_pass_seq (
    .clk               (clk),
    .rst_n             (region_rst_n[SEQUENCER_REGION]),
    .bist_busy_next    (bist_busy_next),
    .enable            (enable),
    .fill_row_current  (fill_row_current),
    .open_event        (open_event),
    .open_row          (open_row),
    .complete_event    (complete_event),
    .hdr_row           (hdr_row),
    .hdr_lc            (hdr_lc),
    .hdr_pni           (hdr_pni),
    .hdr_pnq           (hdr_pnq),
    .hdr_w             (hdr_w),
    .hdr_ready         (hdr_ready),
    .rank_start        (rank_start),
    .reports_valid     (reports_valid),
    .rank_busy         (rank_busy),
    .rank_next         (rank_next),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_bank         (read_bank),
    .read_addr         (read_addr),
    .chain_west        (chain_west[2]),
    .chain_east        (chain_east[2]),
    .wb_valid          (wb_valid),
    .wb_row            (wb_row),
    .wb_bank           (wb_bank),
    .wb_addr           (wb_addr),
    .bc_valid          (root_bc_valid),
    .bc_hdr            (root_bc_hdr),
    .bc_data           (root_bc_data),
    .bc_rq             (root_bc_rq),
    .pass_start        (root_pass_start),
    .pass_num          (root_pass_num),
    .pass_stop         (root_pass_stop),
    .rg_valid          (rg_valid),
    .rg_data           (rg_data),
    .sym_hold          (sym_hold),
    .pass_ready        (pass_ready),
    .pass_done         (pass_done),
    .stopped           (stopped),
    .pass_current      (pass_current),
    .busy              (pass_busy),
    .pass_window       (pass_window),
    .windows_completed (windows_completed),
    .cycles_last       (cycles_last),
    .cycles_before     (cycles_before)
  );

  rank u_rank (
    .clk           (clk),
    .rst_n         (region_rst_n[RANK_REGION]),
    .scan_en       (scan_en),
    .clear_next    (bist_busy_next),
    .start         (rank_start),
    .reports_valid (reports_valid),
    .busy          (rank_busy),
    .next          (rank_next),
    .user          (rank_user),
    .pw_valid      (pw_valid),
    .pw_user       (pw_user),
    .pw_power      (pw_power),
    .pw_est        (pw_est)
  );

  // Soft-symbol merge
  sym_merge u_sym_merge (
    .clk       (clk),
    .rst_n     (region_rst_n[MERGE_REGION]),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_user  (sym_user),
    .sym_chan  (sym_chan),
    .sym_ready (sym_ready),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_tag   (dec_tag),
    .dec_ready (dec_ready)
  );

  // The control chain ends east of partition 3 with no answer, every test
  // done and none failed
  assign stage_ack[4]        = 1'b0;
  assign stage_rdata[4]      = '0;
  assign stage_bist_done[4]  = 1'b1;
  assign stage_bist_fail[4]  = 1'b0;

  // Drop points and partitions, west to east
  trunk_repeater u_rep0 (
    .clk           (clk),
    .rst_n         (region_rst_n[DROP_REGION + 0]),
    .bc_valid_in   (root_bc_valid),
    .bc_hdr_in     (root_bc_hdr),
    .bc_data_in    (root_bc_data),
    .bc_rq_in      (root_bc_rq),
    .pass_start_in (root_pass_start),
    .pass_user_in  (rank_user[0]),
    .pass_num_in   (root_pass_num),
    .pass_stop_in  (root_pass_stop),
    .bc_valid      (part_bc_valid[0]),
    .bc_hdr        (part_bc_hdr[0]),
    .bc_data       (part_bc_data[0]),
    .bc_rq         (part_bc_rq[0]),
    .pass_start    (part_pass_start[0]),
    .pass_user     (part_pass_user[0]),
    .pass_num      (part_pass_num[0]),
    .pass_stop     (part_pass_stop[0]),
    .rg_valid_in   (part_rg_valid[0]),
    .rg_data_in    (part_rg_data[0]),
    .rg_valid      (rg_valid[0]),
    .rg_data       (rg_data[0]),
    .pw_valid_in   (part_pw_valid[0]),
    .pw_user_in    (part_pw_user[0]),
    .pw_power_in   (part_pw_power[0]),
    .pw_est_in     (part_pw_est[0]),
    .pw_valid      (pw_valid[0]),
    .pw_user       (pw_user[0]),
    .pw_power      (pw_power[0]),
    .pw_est        (pw_est[0])
  );

  cfg_stage #(.INDEX(2'd0)) u_cfg_stage0 (
    .clk            (clk),
    .rst_n          (region_rst_n[DROP_REGION + 0]),
    .request_in     (stage_request[0]),
    .target_in      (stage_target[0]),
    .we_in          (stage_we[0]),
    .addr_in        (stage_addr[0]),
    .wdata_in       (stage_wdata[0]),
    .request_out    (stage_request[1]),
    .target_out     (stage_target[1]),
    .we_out         (stage_we[1]),
    .addr_out       (stage_addr[1]),
    .wdata_out      (stage_wdata[1]),
    .ack_in         (stage_ack[1]),
    .rdata_in       (stage_rdata[1]),
    .ack_out        (stage_ack[0]),
    .rdata_out      (stage_rdata[0]),
    .bist_start_in  (stage_bist_start[0]),
    .bist_start_out (stage_bist_start[1]),
    .bist_done_in   (stage_bist_done[1]),
    .bist_fail_in   (stage_bist_fail[1]),
    .bist_done_out  (stage_bist_done[0]),
    .bist_fail_out  (stage_bist_fail[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_we         (cfg_we[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .bist_start     (part_bist_start[0]),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[0])
  );

  user_demod u_demod0 (
    .clk        (clk),
    .rst_n      (region_rst_n[DROP_REGION + 0]),
    .bc_valid   (part_bc_valid[0]),
    .bc_hdr     (part_bc_hdr[0]),
    .bc_data    (part_bc_data[0]),
    .bc_rq      (part_bc_rq[0]),
    .rg_valid   (part_rg_valid[0]),
    .rg_data    (part_rg_data[0]),
    .pass_start (part_pass_start[0]),
    .pass_user  (part_pass_user[0]),
    .pass_num   (part_pass_num[0]),
    .pass_stop  (part_pass_stop[0]),
    .pass_ready (pass_ready[0]),
    .pass_done  (pass_done[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .pw_valid   (part_pw_valid[0]),
    .pw_user    (part_pw_user[0]),
    .pw_power   (part_pw_power[0]),
    .pw_est     (part_pw_est[0]),
    .sym_valid  (sym_valid[0]),
    .sym_data   (sym_data[0]),
    .sym_user   (sym_user[0]),
    .sym_chan   (sym_chan[0]),
    .sym_ready  (sym_ready[0]),
    .sym_hold   (sym_hold[0]),
    .bist_start (part_bist_start[0]),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (part_scan_out[0])
  );

  trunk_repeater u_rep1 (
    .clk           (clk),
    .rst_n         (region_rst_n[DROP_REGION + 1]),
    .bc_valid_in   (root_bc_valid),
    .bc_hdr_in     (root_bc_hdr),
    .bc_data_in    (root_bc_data),
    .bc_rq_in      (root_bc_rq),
    .pass_start_in (root_pass_start),
    .pass_user_in  (rank_user[1]),
    .pass_num_in   (root_pass_num),
    .pass_stop_in  (root_pass_stop),
    .bc_valid      (part_bc_valid[1]),
    .bc_hdr        (part_bc_hdr[1]),
    .bc_data       (part_bc_data[1]),
    .bc_rq         (part_bc_rq[1]),
    .pass_start    (part_pass_start[1]),
    .pass_user     (part_pass_user[1]),
    .pass_num      (part_pass_num[1]),
    .pass_stop     (part_pass_stop[1]),
    .rg_valid_in   (part_rg_valid[1]),
    .rg_data_in    (part_rg_data[1]),
    .rg_valid      (rg_valid[1]),
    .rg_data       (rg_data[1]),
    .pw_valid_in   (part_pw_valid[1]),
    .pw_user_in    (part_pw_user[1]),
    .pw_power_in   (part_pw_power[1]),
    .pw_est_in     (part_pw_est[1]),
    .pw_valid      (pw_valid[1]),
    .pw_user       (pw_user[1]),
    .pw_power      (pw_power[1]),
    .pw_est        (pw_est[1])
  );

  cfg_stage #(.INDEX(2'd1)) u_cfg_stage1 (
    .clk            (clk),
    .rst_n          (region_rst_n[DROP_REGION + 1]),
    .request_in     (stage_request[1]),
    .target_in      (stage_target[1]),
    .we_in          (stage_we[1]),
    .addr_in        (stage_addr[1]),
    .wdata_in       (stage_wdata[1]),
    .request_out    (stage_request[2]),
    .target_out     (stage_target[2]),
    .we_out         (stage_we[2]),
    .addr_out       (stage_addr[2]),
    .wdata_out      (stage_wdata[2]),
    .ack_in         (stage_ack[2]),
    .rdata_in       (stage_rdata[2]),
    .ack_out        (stage_ack[1]),
    .rdata_out      (stage_rdata[1]),
    .bist_start_in  (stage_bist_start[1]),
    .bist_start_out (stage_bist_start[2]),
    .bist_done_in   (stage_bist_done[2]),
    .bist_fail_in   (stage_bist_fail[2]),
    .bist_done_out  (stage_bist_done[1]),
    .bist_fail_out  (stage_bist_fail[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_we         (cfg_we[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .bist_start     (part_bist_start[1]),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[1])
  );

  user_demod u_demod1 (
    .clk        (clk),
    .rst_n      (region_rst_n[DROP_REGION + 1]),
    .bc_valid   (part_bc_valid[1]),
    .bc_hdr     (part_bc_hdr[1]),
    .bc_data    (part_bc_data[1]),
    .bc_rq      (part_bc_rq[1]),
    .rg_valid   (part_rg_valid[1]),
    .rg_data    (part_rg_data[1]),
    .pass_start (part_pass_start[1]),
    .pass_user  (part_pass_user[1]),
    .pass_num   (part_pass_num[1]),
    .pass_stop  (part_pass_stop[1]),
    .pass_ready (pass_ready[1]),
    .pass_done  (pass_done[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .pw_valid   (part_pw_valid[1]),
    .pw_user    (part_pw_user[1]),
    .pw_power   (part_pw_power[1]),
    .pw_est     (part_pw_est[1]),
    .sym_valid  (sym_valid[1]),
    .sym_data   (sym_data[1]),
    .sym_user   (sym_user[1]),
    .sym_chan   (sym_chan[1]),
    .sym_ready  (sym_ready[1]),
    .sym_hold   (sym_hold[1]),
    .bist_start (part_bist_start[1]),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (part_scan_out[0]),
    .scan_out   (part_scan_out[1])
  );

  trunk_repeater u_rep2 (
    .clk           (clk),
    .rst_n         (region_rst_n[DROP_REGION + 2]),
    .bc_valid_in   (root_bc_valid),
    .bc_hdr_in     (root_bc_hdr),
    .bc_data_in    (root_bc_data),
    .bc_rq_in      (root_bc_rq),
    .pass_start_in (root_pass_start),
    .pass_user_in  (rank_user[2]),
    .pass_num_in   (root_pass_num),
    .pass_stop_in  (root_pass_stop),
    .bc_valid      (part_bc_valid[2]),
    .bc_hdr        (part_bc_hdr[2]),
    .bc_data       (part_bc_data[2]),
    .bc_rq         (part_bc_rq[2]),
    .pass_start    (part_pass_start[2]),
    .pass_user     (part_pass_user[2]),
    .pass_num      (part_pass_num[2]),
    .pass_stop     (part_pass_stop[2]),
    .rg_valid_in   (part_rg_valid[2]),
    .rg_data_in    (part_rg_data[2]),
    .rg_valid      (rg_valid[2]),
    .rg_data       (rg_data[2]),
    .pw_valid_in   (part_pw_valid[2]),
    .pw_user_in    (part_pw_user[2]),
    .pw_power_in   (part_pw_power[2]),
    .pw_est_in     (part_pw_est[2]),
    .pw_valid      (pw_valid[2]),
    .pw_user       (pw_user[2]),
    .pw_power      (pw_power[2]),
    .pw_est        (pw_est[2])
  );

  cfg_stage #(.INDEX(2'd2)) u_cfg_stage2 (
    .clk            (clk),
    .rst_n          (region_rst_n[DROP_REGION + 2]),
    .request_in     (stage_request[2]),
    .target_in      (stage_target[2]),
    .we_in          (stage_we[2]),
    .addr_in        (stage_addr[2]),
    .wdata_in       (stage_wdata[2]),
    .request_out    (stage_request[3]),
    .target_out     (stage_target[3]),
    .we_out         (stage_we[3]),
    .addr_out       (stage_addr[3]),
    .wdata_out      (stage_wdata[3]),
    .ack_in         (stage_ack[3]),
    .rdata_in       (stage_rdata[3]),
    .ack_out        (stage_ack[2]),
    .rdata_out      (stage_rdata[2]),
    .bist_start_in  (stage_bist_start[2]),
    .bist_start_out (stage_bist_start[3]),
    .bist_done_in   (stage_bist_done[3]),
    .bist_fail_in   (stage_bist_fail[3]),
    .bist_done_out  (stage_bist_done[2]),
    .bist_fail_out  (stage_bist_fail[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_we         (cfg_we[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .bist_start     (part_bist_start[2]),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[2])
  );

  user_demod u_demod2 (
    .clk        (clk),
    .rst_n      (region_rst_n[DROP_REGION + 2]),
    .bc_valid   (part_bc_valid[2]),
    .bc_hdr     (part_bc_hdr[2]),
    .bc_data    (part_bc_data[2]),
    .bc_rq      (part_bc_rq[2]),
    .rg_valid   (part_rg_valid[2]),
    .rg_data    (part_rg_data[2]),
    .pass_start (part_pass_start[2]),
    .pass_user  (part_pass_user[2]),
    .pass_num   (part_pass_num[2]),
    .pass_stop  (part_pass_stop[2]),
    .pass_ready (pass_ready[2]),
    .pass_done  (pass_done[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .pw_valid   (part_pw_valid[2]),
    .pw_user    (part_pw_user[2]),
    .pw_power   (part_pw_power[2]),
    .pw_est     (part_pw_est[2]),
    .sym_valid  (sym_valid[2]),
    .sym_data   (sym_data[2]),
    .sym_user   (sym_user[2]),
    .sym_chan   (sym_chan[2]),
    .sym_ready  (sym_ready[2]),
    .sym_hold   (sym_hold[2]),
    .bist_start (part_bist_start[2]),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (part_scan_out[1]),
    .scan_out   (part_scan_out[2])
  );

  trunk_repeater u_rep3 (
    .clk           (clk),
    .rst_n         (region_rst_n[DROP_REGION + 3]),
    .bc_valid_in   (root_bc_valid),
    .bc_hdr_in     (root_bc_hdr),
    .bc_data_in    (root_bc_data),
    .bc_rq_in      (root_bc_rq),
    .pass_start_in (root_pass_start),
    .pass_user_in  (rank_user[3]),
    .pass_num_in   (root_pass_num),
    .pass_stop_in  (root_pass_stop),
    .bc_valid      (part_bc_valid[3]),
    .bc_hdr        (part_bc_hdr[3]),
    .bc_data       (part_bc_data[3]),
    .bc_rq         (part_bc_rq[3]),
    .pass_start    (part_pass_start[3]),
    .pass_user     (part_pass_user[3]),
    .pass_num      (part_pass_num[3]),
    .pass_stop     (part_pass_stop[3]),
    .rg_valid_in   (part_rg_valid[3]),
    .rg_data_in    (part_rg_data[3]),
    .rg_valid      (rg_valid[3]),
    .rg_data       (rg_data[3]),
    .pw_valid_in   (part_pw_valid[3]),
    .pw_user_in    (part_pw_user[3]),
    .pw_power_in   (part_pw_power[3]),
    .pw_est_in     (part_pw_est[3]),
    .pw_valid      (pw_valid[3]),
    .pw_user       (pw_user[3]),
    .pw_power      (pw_power[3]),
    .pw_est        (pw_est[3])
  );

  cfg_stage #(.INDEX(2'd3)) u_cfg_stage3 (
    .clk            (clk),
    .rst_n          (region_rst_n[DROP_REGION + 3]),
    .request_in     (stage_request[3]),
    .target_in      (stage_target[3]),
    .we_in          (stage_we[3]),
    .addr_in        (stage_addr[3]),
    .wdata_in       (stage_wdata[3]),
    .request_out    (stage_request[4]),
    .target_out     (stage_target[4]),
    .we_out         (stage_we[4]),
    .addr_out       (stage_addr[4]),
    .wdata_out      (stage_wdata[4]),
    .ack_in         (stage_ack[4]),
    .rdata_in       (stage_rdata[4]),
    .ack_out        (stage_ack[3]),
    .rdata_out      (stage_rdata[3]),
    .bist_start_in  (stage_bist_start[3]),
    .bist_start_out (stage_bist_start[4]),
    .bist_done_in   (stage_bist_done[4]),
    .bist_fail_in   (stage_bist_fail[4]),
    .bist_done_out  (stage_bist_done[3]),
    .bist_fail_out  (stage_bist_fail[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_we         (cfg_we[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .bist_start     (part_bist_start[3]),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[3])
  );

  user_demod u_demod3 (
    .clk        (clk),
    .rst_n      (region_rst_n[DROP_REGION + 3]),
    .bc_valid   (part_bc_valid[3]),
    .bc_hdr     (part_bc_hdr[3]),
    .bc_data    (part_bc_data[3]),
    .bc_rq      (part_bc_rq[3]),
    .rg_valid   (part_rg_valid[3]),
    .rg_data    (part_rg_data[3]),
    .pass_start (part_pass_start[3]),
    .pass_user  (part_pass_user[3]),
    .pass_num   (part_pass_num[3]),
    .pass_stop  (part_pass_stop[3]),
    .pass_ready (pass_ready[3]),
    .pass_done  (pass_done[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .pw_valid   (part_pw_valid[3]),
    .pw_user    (part_pw_user[3]),
    .pw_power   (part_pw_power[3]),
    .pw_est     (part_pw_est[3]),
    .sym_valid  (sym_valid[3]),
    .sym_data   (sym_data[3]),
    .sym_user   (sym_user[3]),
    .sym_chan   (sym_chan[3]),
    .sym_ready  (sym_ready[3]),
    .sym_hold   (sym_hold[3]),
    .bist_start (part_bist_start[3]),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (part_scan_out[2]),
    .scan_out   (part_scan_out[3])
  );

endmodule
