// Best lag of each template and the class of each candidate, from values in lag order.
module edm_corr_pick #(
  parameter int GROUP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         shift_slot,

  input  logic               clear,
  input  logic               in_valid,
  input  logic [4:0]         in_index,       // lag + 16
  input  logic signed [31:0] in_value,

  output logic               out_valid,
  output logic [2:0]         out_candidate,
  output logic [1:0]         out_class,
  output logic signed [5:0]  out_lag,
  output logic [4:0]         out_index,
  output logic signed [31:0] out_score,
  output logic               out_edge        // best lag is -16 or 15
);

  logic clk_ctrl;
  logic clk_window;
  logic clk_found;
  logic clk_best;
  logic clk_class;

  // Window of the last two values
  logic               flush;
  logic               have_value;
  logic [4:0]         cur_index;
  logic signed [31:0] cur_value;
  logic               cur_rise;
  logic               not_below;

  // Local maximum found
  logic               found_valid;
  logic               found_end;
  logic [4:0]         found_index;
  logic [4:0]         found_distance;
  logic signed [31:0] found_value;
  logic               emit;

  // Nearest maximum of the template
  logic               best_valid;
  logic [4:0]         best_index;
  logic [4:0]         best_distance;
  logic signed [31:0] best_value;
  logic               take;
  logic [4:0]         next_index;
  logic signed [31:0] next_value;

  // Template result
  logic               template_valid;
  logic [4:0]         template_index;
  logic signed [31:0] template_value;

  // Class of the candidate
  logic [1:0]         template_count;
  logic [2:0]         candidate_count;
  logic               class_take;
  logic [1:0]         class_template;
  logic [4:0]         class_index;
  logic signed [31:0] class_value;
  logic               class_eligible;
  logic               template_eligible;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (in_valid),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_window)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_found (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (emit),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_found)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_best (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (found_valid | found_end),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_best)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_class (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (template_valid),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_class)
  );

  // LOCAL MAXIMA
  // A value is checked against its right neighbour when that arrives, and lag 15 in
  // the cycle after, which is always free because a fit never shares a pass.
  assign not_below = (cur_value >= in_value);
  assign emit      = (in_valid & have_value) | flush;

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      cur_index  <= '0;
      cur_value  <= '0;
      cur_rise   <= 1'b0;
    end else begin
      cur_index  <= in_index;
      cur_value  <= in_value;
      cur_rise   <= (in_index == 5'd0) | ~not_below;
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      flush      <= 1'b0;
      have_value <= 1'b0;
    end else begin
      flush <= in_valid & (in_index == 5'd31);
      if (clear) begin
        have_value <= 1'b0;
      end else if (in_valid) begin
        have_value <= (in_index != 5'd31);
      end
    end
  end

  always_ff @(posedge clk_found or negedge rst_n) begin
    if (!rst_n) begin
      found_index    <= '0;
      found_distance <= '0;
      found_value    <= '0;
    end else begin
      found_index    <= cur_index;
      found_distance <= cur_index[4] ? {1'b0, cur_index[3:0]} : 5'd16 - cur_index;
      found_value    <= cur_value;
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_end   <= 1'b0;
    end else begin
      found_valid <= ~clear & emit & cur_rise & (flush | not_below);
      found_end   <= ~clear & flush;
    end
  end

  // NEAREST MAXIMUM
  // Values arrive in lag order, so of two maxima at one distance the negative lag
  // is already held and only a strictly larger value replaces it.
  assign take = found_valid & (~best_valid
                               | (found_distance < best_distance)
                               | ((found_distance == best_distance) & (found_value > best_value)));

  assign next_index = take ? found_index : best_index;
  assign next_value = take ? found_value : best_value;

  always_ff @(posedge clk_best or negedge rst_n) begin
    if (!rst_n) begin
      best_valid     <= 1'b0;
      best_index     <= '0;
      best_distance  <= '0;
      best_value     <= '0;
      template_index <= '0;
      template_value <= '0;
    end else begin
      if (found_end) begin
        best_valid     <= 1'b0;
        template_index <= next_index;
        template_value <= next_value;
      end else if (take) begin
        best_valid    <= 1'b1;
        best_distance <= found_distance;
      end
      if (take) begin
        best_index <= found_index;
        best_value <= found_value;
      end
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
    end else begin
      template_valid <= ~clear & found_end;
    end
  end

  // CLASS
  // A template whose best lag is within two bins of the candidate beats one
  // whose maximum lies further out, whatever their scores.
  assign template_eligible = (template_index >= 5'd14) & (template_index <= 5'd18);
  assign class_take = (template_count == 2'd0)
                    | (template_eligible & ~class_eligible)
                    | ((template_eligible == class_eligible) & (template_value > class_value));

  always_ff @(posedge clk_class or negedge rst_n) begin
    if (!rst_n) begin
      class_template <= '0;
      class_index    <= '0;
      class_value    <= '0;
      class_eligible <= 1'b0;
    end else if (class_take) begin
      class_template <= template_count;
      class_index    <= template_index;
      class_value    <= template_value;
      class_eligible <= template_eligible;
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      template_count  <= '0;
      candidate_count <= '0;
      out_valid       <= 1'b0;
      out_candidate   <= '0;
    end else begin
      out_valid <= 1'b0;
      if (clear) begin
        template_count  <= '0;
        candidate_count <= '0;
      end else if (template_valid) begin
        if (template_count == 2'd2) begin
          template_count  <= '0;
          candidate_count <= candidate_count + 3'd1;
          out_valid       <= 1'b1;
          out_candidate   <= candidate_count;
        end else begin
          template_count <= template_count + 2'd1;
        end
      end
    end
  end

  // RESULT
  assign out_class = class_template;
  assign out_index = class_index;
  assign out_lag   = $signed({1'b0, class_index}) - 6'sd16;
  assign out_score = class_value;
  assign out_edge  = (class_index == 5'd0) | (class_index == 5'd31);

endmodule
