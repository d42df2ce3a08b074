// Order of each partition's users for the passes of one window.
// During the passes every report with a valid estimate is shifted into a
// per-partition list. At the start of the next window the list is rotated
// once per rank to select the strongest unused user (pilot power, then lower
// index), and the users without such a report follow in index order. The
// head of each order register is the user of the current pass.
module rank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_next,

  // sequencer
  input  logic        start,
  input  logic        reports_valid,
  output logic        busy,
  input  logic        next,
  output logic [4:0]  user [4],

  // pilot power reports
  input  logic [3:0]  pw_valid,
  input  logic [4:0]  pw_user [4],
  input  logic [15:0] pw_power [4],
  input  logic [3:0]  pw_est
);

  localparam int USERS = 24;

  typedef enum logic [1:0] {
    SORT_IDLE,
    SORT_SELECT,
    SORT_FILL
  } sort_phase_t;

  logic        gated_clk;
  logic        active;
  logic        clear;

  sort_phase_t phase_q;
  logic [4:0]  step_q;
  logic [4:0]  round_q;
  logic [USERS-1:0] round_select_q;
  logic        use_reports_q;

  logic [15:0] power_q   [4][USERS];
  logic [4:0]  report_q  [4][USERS];
  logic [4:0]  count_q   [4];
  logic [4:0]  order_q   [4][USERS];
  logic [USERS-1:0] used_q [4];
  logic [3:0]  best_found_q;
  logic [15:0] best_power_q [4];
  logic [4:0]  best_user_q  [4];

  logic [3:0]  report_in;
  logic [3:0]  candidate;
  logic [3:0]  better;
  logic [3:0]  fill_take;
  logic [4:0]  valid_from [4];

  // Test busy level
  // It enables the clock gate, so it is registered here from its next value
  // rather than taken from bist_ctrl at the west end of the strip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= clear_next;
    end
  end

  assign busy   = (phase_q != SORT_IDLE);
  assign active = start || busy || next || (|pw_valid) || clear;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      user[lane] = order_q[lane][0];
      report_in[lane] = pw_valid[lane] && pw_est[lane] && (phase_q == SORT_IDLE);
      valid_from[lane] = use_reports_q ? 5'(USERS) - count_q[lane] : 5'(USERS);
      candidate[lane] = (step_q >= valid_from[lane])
                        && (report_q[lane][0] < 5'(USERS))
                        && !used_q[lane][report_q[lane][0]];
      better[lane] = !best_found_q[lane]
                     || (power_q[lane][0] > best_power_q[lane])
                     || ((power_q[lane][0] == best_power_q[lane]) && (report_q[lane][0] < best_user_q[lane]));
      fill_take[lane] = |(~used_q[lane] & round_select_q);
    end
  end

  // Sort control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= SORT_IDLE;
      step_q <= '0;
      round_q <= '0;
      round_select_q <= USERS'(1);
      use_reports_q <= 1'b0;
    end else if (clear) begin
      phase_q <= SORT_IDLE;
    end else begin
      // one-hot copy of round_q for the fill, which always follows a select phase
      round_select_q <= (phase_q == SORT_FILL) ? round_select_q << 1 : USERS'(1);

      case (phase_q)
        SORT_IDLE: begin
          if (start) begin
            use_reports_q <= reports_valid;
            step_q <= '0;
            round_q <= '0;
            phase_q <= SORT_SELECT;
          end
        end
        SORT_SELECT: begin
          if (step_q == 5'(USERS)) begin
            step_q <= '0;
            round_q <= round_q + 5'd1;
            if (!(|best_found_q) || (round_q == 5'(USERS - 1))) begin
              round_q <= '0;
              phase_q <= SORT_FILL;
            end
          end else begin
            step_q <= step_q + 5'd1;
          end
        end
        SORT_FILL: begin
          round_q <= round_q + 5'd1;
          if (round_q == 5'(USERS - 1)) begin
            phase_q <= SORT_IDLE;
          end
        end
        default: phase_q <= SORT_IDLE;
      endcase
    end
  end

  // Report lists, selection and order registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int slot = 0; slot < USERS; slot++) begin
          power_q[lane][slot] <= '0;
          report_q[lane][slot] <= '0;
          order_q[lane][slot] <= 5'(slot);
        end
        count_q[lane] <= '0;
        used_q[lane] <= '0;
        best_power_q[lane] <= '0;
        best_user_q[lane] <= '0;
      end
      best_found_q <= '0;
    end else if (clear) begin
      for (int lane = 0; lane < 4; lane++) begin
        count_q[lane] <= '0;
      end
      best_found_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        case (phase_q)
          SORT_IDLE: begin
            if (start) begin
              used_q[lane] <= '0;
              best_found_q[lane] <= 1'b0;
            end else if (report_in[lane]) begin
              for (int slot = 0; slot < USERS - 1; slot++) begin
                power_q[lane][slot] <= power_q[lane][slot + 1];
                report_q[lane][slot] <= report_q[lane][slot + 1];
              end
              power_q[lane][USERS - 1] <= pw_power[lane];
              report_q[lane][USERS - 1] <= pw_user[lane];
              if (count_q[lane] != 5'(USERS)) begin
                count_q[lane] <= count_q[lane] + 5'd1;
              end
            end
            if (next) begin
              for (int slot = 0; slot < USERS - 1; slot++) begin
                order_q[lane][slot] <= order_q[lane][slot + 1];
              end
              order_q[lane][USERS - 1] <= order_q[lane][0];
            end
          end
          SORT_SELECT: begin
            if (step_q == 5'(USERS)) begin
              if (best_found_q[lane]) begin
                for (int slot = 0; slot < USERS - 1; slot++) begin
                  order_q[lane][slot] <= order_q[lane][slot + 1];
                end
                order_q[lane][USERS - 1] <= best_user_q[lane];
                used_q[lane][best_user_q[lane]] <= 1'b1;
              end
              best_found_q[lane] <= 1'b0;
            end else begin
              // one rotation per step brings every list entry to the head once
              for (int slot = 0; slot < USERS - 1; slot++) begin
                power_q[lane][slot] <= power_q[lane][slot + 1];
                report_q[lane][slot] <= report_q[lane][slot + 1];
              end
              power_q[lane][USERS - 1] <= power_q[lane][0];
              report_q[lane][USERS - 1] <= report_q[lane][0];
              if (candidate[lane] && better[lane]) begin
                best_found_q[lane] <= 1'b1;
                best_power_q[lane] <= power_q[lane][0];
                best_user_q[lane] <= report_q[lane][0];
              end
            end
          end
          SORT_FILL: begin
            if (fill_take[lane]) begin
              for (int slot = 0; slot < USERS - 1; slot++) begin
                order_q[lane][slot] <= order_q[lane][slot + 1];
              end
              order_q[lane][USERS - 1] <= round_q;
            end
            if (round_q == 5'(USERS - 1)) begin
              count_q[lane] <= '0;
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule
