// Sub-bin fraction of a peak from its two neighbours, by restoring division.
module edm_frac_div #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  shift_slot,

  input  logic        start,
  input  logic        force_zero,
  input  logic [31:0] y_minus,
  input  logic [31:0] y_zero,
  input  logic [31:0] y_plus,

  output logic        busy,
  output logic        done,
  output logic [6:0]  frac
);

  typedef enum logic [2:0] {
    IDLE,
    NUMERATOR,
    DENOMINATOR,
    COMPARE,
    DIVIDE,
    RESULT
  } state_t;

  logic clk_ctrl;
  logic clk_data;

  state_t      state;
  logic [2:0]  step;
  logic        zero_result;
  logic        negative;
  logic [34:0] remainder;      // y_minus - y_plus, then its magnitude
  logic [33:0] divisor;        // y_minus - 2 y_zero + y_plus, then its magnitude
  logic [4:0]  quotient;

  logic [32:0] diff;
  logic [33:0] sum;
  logic [35:0] operand_a;
  logic [35:0] operand_b;
  logic [35:0] difference;
  logic        not_less;

  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start | busy),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_data)
  );

  // DIFFERENCES
  assign diff = {y_minus[31], y_minus} - {y_plus[31], y_plus};
  assign sum  = {{2{y_minus[31]}}, y_minus} + {{2{y_plus[31]}}, y_plus};

  // SHARED SUBTRACTOR
  // One subtractor takes both magnitudes, the first compare and every division step.
  always_comb begin
    case (state)
      NUMERATOR: begin
        operand_a = '0;
        operand_b = {remainder[34], remainder};
      end
      DENOMINATOR: begin
        operand_a = '0;
        operand_b = {{2{divisor[33]}}, divisor};
      end
      DIVIDE: begin
        operand_a = {remainder, 1'b0};
        operand_b = {2'b00, divisor};
      end
      default: begin
        operand_a = {1'b0, remainder};
        operand_b = {2'b00, divisor};
      end
    endcase
  end

  assign difference = operand_a - operand_b;
  assign not_less   = ~difference[35];

  // CONTROL
  assign busy = (state != IDLE);

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NUMERATOR;
          end
        end
        NUMERATOR: begin
          state <= DENOMINATOR;
        end
        DENOMINATOR: begin
          state <= COMPARE;
        end
        COMPARE: begin
          step <= 3'd0;
          if (zero_result || not_less) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= RESULT;
          end
        end
        default: begin
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      zero_result <= 1'b0;
      negative    <= 1'b0;
      remainder   <= '0;
      divisor     <= '0;
      quotient    <= '0;
      frac        <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            zero_result <= force_zero;
            remainder   <= {{2{diff[32]}}, diff};
            divisor     <= sum - {y_zero[31], y_zero, 1'b0};
          end
        end
        NUMERATOR: begin
          negative    <= remainder[34] ^ divisor[33];
          zero_result <= zero_result | (divisor == '0);
          quotient    <= '0;
          if (remainder[34]) begin
            remainder <= difference[34:0];
          end
        end
        DENOMINATOR: begin
          if (divisor[33]) begin
            divisor <= difference[33:0];
          end
        end
        COMPARE: begin
          // A quotient of 32 or more is clamped, so five quotient bits are enough.
          if (zero_result) begin
            frac <= 7'd0;
          end else if (not_less) begin
            frac <= negative ? -7'sd32 : 7'sd32;
          end
        end
        DIVIDE: begin
          quotient <= {quotient[3:0], not_less};
          if (not_less) begin
            remainder <= difference[34:0];
          end else begin
            remainder <= {remainder[33:0], 1'b0};
          end
        end
        default: begin
          frac <= negative ? -{2'b00, quotient} : {2'b00, quotient};
        end
      endcase
    end
  end

endmodule
