// Read sequence of consecutive bins and their delivery to a delay line, one sample a cycle.
module edm_corr_stream #(
  parameter int GROUP = 0,
  parameter int DELIVER_DELAY = 10   // start to the last cycle before the first sample
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        shift_slot,

  input  logic              start,
  input  logic signed [12:0] start_bin,
  input  logic [6:0]        count,
  input  logic [4:0]        exponent,
  input  logic              zero,

  output logic              rd_valid,
  output logic              rd_en,
  output logic [9:0]        rd_addr,
  output logic              rd_zero,
  output logic [4:0]        rd_exponent,

  input  logic              pair_strobe,
  input  logic signed [9:0] pair_even,
  input  logic signed [9:0] pair_odd,

  output logic              sample_valid,
  output logic signed [9:0] sample
);

  logic clk_ctrl;
  logic clk_read;
  logic clk_pair;

  logic signed [11:0] pair_index;
  logic [5:0]         reads_left;
  logic               gap;
  logic               zero_q;
  logic [4:0]         exponent_q;
  logic               issue;
  logic               in_range;

  logic [3:0]         wait_count;
  logic               odd_pending;
  logic [6:0]         count_pending;
  logic               odd;
  logic [6:0]         deliver_left;
  logic               second;        // odd-numbered sample of the stream

  logic signed [9:0]  cur_even;
  logic signed [9:0]  cur_odd;
  logic signed [9:0]  prev_odd;

  logic [5:0]         pair_count;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start | (reads_left != 6'd0)),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_read)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_pair (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (pair_strobe),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_pair)
  );

  // READ SEQUENCE
  // Reads go out every other cycle, so the other stream can take the cycles between.
  assign pair_count = count[6:1] + {5'd0, count[0] | start_bin[0]};
  assign issue      = (reads_left != 6'd0) & ~gap;
  assign in_range   = (pair_index[11:10] == 2'b00);

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
      reads_left <= '0;
      gap        <= 1'b0;
      zero_q     <= 1'b0;
      exponent_q <= '0;
    end else if (start) begin
      pair_index <= start_bin[12:1];
      reads_left <= pair_count;
      gap        <= 1'b0;
      zero_q     <= zero;
      exponent_q <= exponent;
    end else begin
      gap <= ~gap;
      if (issue) begin
        pair_index <= pair_index + 12'sd1;
        reads_left <= reads_left - 6'd1;
      end
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid    <= 1'b0;
      rd_en       <= 1'b0;
      rd_addr     <= '0;
      rd_zero     <= 1'b0;
      rd_exponent <= '0;
    end else begin
      rd_valid    <= issue;
      rd_en       <= issue & in_range & ~zero_q;
      rd_addr     <= (issue & in_range & ~zero_q) ? pair_index[9:0] : 10'd0;
      rd_zero     <= issue & (zero_q | ~in_range);
      rd_exponent <= issue ? exponent_q : 5'd0;
    end
  end

  // PAIR REGISTERS
  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      cur_even <= '0;
      cur_odd  <= '0;
      prev_odd <= '0;
    end else begin
      cur_even <= pair_even;
      cur_odd  <= pair_odd;
      prev_odd <= cur_odd;
    end
  end

  // DELIVERY
  // The delivery count waits in its own register until the first pair is due,
  // because the next start can come while the previous stream still delivers.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      wait_count    <= '0;
      odd_pending   <= 1'b0;
      count_pending <= '0;
      odd           <= 1'b0;
      deliver_left  <= '0;
      second        <= 1'b0;
    end else begin
      if (start) begin
        wait_count    <= 4'(DELIVER_DELAY);
        odd_pending   <= start_bin[0];
        count_pending <= count;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      if (wait_count == 4'd1) begin
        odd          <= odd_pending;
        deliver_left <= count_pending;
        second       <= 1'b0;
      end else if (deliver_left != 7'd0) begin
        deliver_left <= deliver_left - 7'd1;
        second       <= ~second;
      end
    end
  end

  assign sample_valid = (deliver_left != 7'd0);

  always_comb begin
    case ({second, odd})
      2'b00:   sample = cur_even;
      2'b01:   sample = cur_odd;
      2'b10:   sample = prev_odd;
      default: sample = cur_even;
    endcase
  end

endmodule
