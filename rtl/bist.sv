// March C- test of the context SRAM through the macro's BIST port.
// The test runs the six elements {up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0}
// {up r0} with all-zero and all-one words. Read data is compared from the context read
// register two cycles after the read. The BIST enable changes only with an idle cycle on
// either side, as the macro requires.
module bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] read_data,
  output logic        bist_enable,
  output logic        memory_enable,
  output logic        write,
  output logic        read,
  output logic [7:0]  address,
  output logic [63:0] write_data,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic        finished
);

  typedef enum logic [2:0] {IDLE, ENTER, MARCH, CHECK, LEAVE, EXIT} state_t;
  state_t state;

  logic [2:0] element;
  logic       second;
  logic [7:0] word;
  logic [1:0] check_wait;

  // operation of the current element and step
  logic op_read;
  logic op_value;
  logic down;
  logic last_op;

  always_comb begin
    op_read = 1'b0;
    op_value = 1'b0;
    last_op = 1'b1;
    down = (element == 3'd3) | (element == 3'd4);
    case (element)
      3'd0: begin
        op_value = 1'b0;
      end
      3'd1: begin
        op_read = !second;
        op_value = second;
        last_op = second;
      end
      3'd2: begin
        op_read = !second;
        op_value = !second;
        last_op = second;
      end
      3'd3: begin
        op_read = !second;
        op_value = second;
        last_op = second;
      end
      3'd4: begin
        op_read = !second;
        op_value = !second;
        last_op = second;
      end
      default: begin
        op_read = 1'b1;
        op_value = 1'b0;
      end
    endcase
  end

  logic last_word;

  assign last_word = down ? (word == 8'd0) : (word == 8'd255);

  // The sequence drives the macro's BIST pins, so its reset is synchronous and a reset never
  // moves those pins between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      word <= '0;
      check_wait <= '0;
      bist_enable <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            bist_enable <= 1'b1;
            done <= 1'b0;
          end
        end
        ENTER: begin
          state <= MARCH;
          element <= '0;
          second <= 1'b0;
          word <= '0;
        end
        MARCH: begin
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_word) begin
              word <= down ? word - 8'd1 : word + 8'd1;
            end else if (element == 3'd5) begin
              state <= CHECK;
              check_wait <= 2'd2;
            end else begin
              element <= element + 3'd1;
              word <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end
        end
        CHECK: begin
          check_wait <= check_wait - 2'd1;
          if (check_wait == 2'd0) begin
            state <= LEAVE;
            bist_enable <= 1'b0;
          end
        end
        LEAVE: begin
          state <= EXIT;
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
          finished <= 1'b1;
        end
      endcase
    end
  end

  assign memory_enable = state == MARCH;
  assign write = (state == MARCH) & !op_read;
  assign read = (state == MARCH) & op_read;
  assign address = word;
  assign write_data = {64{op_value}};
  assign busy = state != IDLE;

  // compare two cycles after each read
  logic [1:0] compare_live;
  logic [1:0] compare_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_live <= '0;
      compare_value <= '0;
      fail <= 1'b0;
    end else begin
      compare_live <= {compare_live[0], read};
      compare_value <= {compare_value[0], op_value};
      if (start & (state == IDLE)) begin
        fail <= 1'b0;
      end else if (compare_live[1] & (read_data != {64{compare_value[1]}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
