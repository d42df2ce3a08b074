// Memory test of the residual buffer and collection of the partitions' tests.
// March C- runs on all twelve SRAMs in parallel, writing through port B and
// reading through port A. Every bank registers the test controls on their way
// in and its compare result on the way back, so a read is checked four cycles
// after its operation register. The start of the partitions' own tests and
// their combined result travel along the cfg_stage chain, and the result is
// reported once all five tests are done.
module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // test pins
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // core control
  output logic        busy,
  output logic        busy_next,
  output logic        fail_event,

  // residual SRAMs
  output logic        mem_bist_en,
  output logic        mem_read,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic        mem_pattern,
  output logic        mem_expect,
  input  logic [5:0]  mem_error,

  // partitions, all done and any failed
  output logic        part_start,
  input  logic        part_done,
  input  logic        part_fail
);

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_ENTER,
    TEST_RUN,
    TEST_DRAIN,
    TEST_LEAVE,
    TEST_WAIT_PARTS
  } test_state_t;

  test_state_t state_q;
  logic        start_q;
  logic [2:0]  element_q;
  logic [8:0]  addr_q;
  logic        write_phase_q;
  logic [2:0]  drain_q;
  logic        check_q [4];
  logic        expect_q [2];
  logic        error_q;
  logic        expect_op_q;
  logic        part_done_q;
  logic        part_fail_q;

  logic        element_up;
  logic        element_read;
  logic        element_write;
  logic        element_value;
  logic        last_addr;
  logic        op_read;
  logic        op_write;
  logic        step_done;

  // March C-: (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)
  always_comb begin
    element_up    = (element_q != 3'd3) && (element_q != 3'd4);
    element_read  = (element_q != 3'd0);
    element_write = (element_q != 3'd5);
    element_value = (element_q == 3'd2) || (element_q == 3'd4);
  end

  assign last_addr = element_up ? (addr_q == 9'd511) : (addr_q == 9'd0);
  assign op_read   = (state_q == TEST_RUN) && element_read && !write_phase_q;
  assign op_write  = (state_q == TEST_RUN) && element_write && (write_phase_q || !element_read);
  assign step_done = op_write || (op_read && !element_write);

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      part_done_q <= 1'b0;
      part_fail_q <= 1'b0;
    end else begin
      start_q <= bist_start;
      part_done_q <= part_done;
      part_fail_q <= part_fail;
    end
  end

  // Sequencer, with idle cycles around every change of the macro test enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TEST_IDLE;
      element_q <= '0;
      addr_q <= '0;
      write_phase_q <= 1'b0;
      drain_q <= '0;
      mem_bist_en <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      part_start <= 1'b0;
    end else begin
      part_start <= 1'b0;
      case (state_q)
        TEST_IDLE: begin
          if (start_q) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            part_start <= 1'b1;
            element_q <= '0;
            addr_q <= '0;
            write_phase_q <= 1'b0;
            drain_q <= '0;
            state_q <= TEST_ENTER;
          end
        end
        TEST_ENTER: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd2) begin
            mem_bist_en <= 1'b1;
          end
          if (drain_q == 3'd3) begin
            drain_q <= '0;
            state_q <= TEST_RUN;
          end
        end
        TEST_RUN: begin
          if (element_read && element_write && !write_phase_q) begin
            write_phase_q <= 1'b1;
          end else begin
            write_phase_q <= 1'b0;
          end
          if (step_done) begin
            if (last_addr) begin
              if (element_q == 3'd5) begin
                drain_q <= '0;
                state_q <= TEST_DRAIN;
              end else begin
                element_q <= element_q + 3'd1;
                addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
              end
            end else begin
              addr_q <= element_up ? addr_q + 9'd1 : addr_q - 9'd1;
            end
          end
        end
        TEST_DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd4) begin
            mem_bist_en <= 1'b0;
            state_q <= TEST_LEAVE;
          end
        end
        TEST_LEAVE: begin
          state_q <= TEST_WAIT_PARTS;
        end
        TEST_WAIT_PARTS: begin
          if (part_done_q) begin
            bist_done <= 1'b1;
            bist_fail <= error_q || part_fail_q;
            state_q <= TEST_IDLE;
          end
        end
        default: state_q <= TEST_IDLE;
      endcase
    end
  end

  // Operation registers towards the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      mem_pattern <= 1'b0;
      expect_op_q <= 1'b0;
    end else begin
      mem_read <= op_read;
      mem_write <= op_write;
      mem_addr <= addr_q;
      mem_pattern <= element_read ? !element_value : 1'b0;
      expect_op_q <= element_value;
    end
  end

  // Read check: bank control register, macro read, bank read register, bank compare register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q[0] <= 1'b0;
      check_q[1] <= 1'b0;
      check_q[2] <= 1'b0;
      check_q[3] <= 1'b0;
      expect_q[0] <= 1'b0;
      expect_q[1] <= 1'b0;
      error_q <= 1'b0;
    end else begin
      check_q[0] <= mem_read;
      check_q[1] <= check_q[0];
      check_q[2] <= check_q[1];
      check_q[3] <= check_q[2];
      expect_q[0] <= expect_op_q;
      expect_q[1] <= expect_q[0];
      if (start_q && (state_q == TEST_IDLE)) begin
        error_q <= 1'b0;
      end else if (check_q[3] && (|mem_error)) begin
        error_q <= 1'b1;
      end
    end
  end

  assign mem_expect = expect_q[1];

  assign busy       = (state_q != TEST_IDLE);

  // Next busy level, for copies of busy registered near their loads
  always_comb begin
    case (state_q)
      TEST_IDLE:       busy_next = start_q;
      TEST_ENTER:      busy_next = 1'b1;
      TEST_RUN:        busy_next = 1'b1;
      TEST_DRAIN:      busy_next = 1'b1;
      TEST_LEAVE:      busy_next = 1'b1;
      TEST_WAIT_PARTS: busy_next = !part_done_q;
      default:         busy_next = 1'b0;
    endcase
  end
  assign fail_event = (state_q == TEST_WAIT_PARTS) && part_done_q && (error_q || part_fail_q);

endmodule
