// Delay countdown and bin counter of one capture window.
module edm_window #(
  parameter int GROUP = 0,
  parameter int BIN_BITS = 11
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          shift_slot,

  input  logic                start,
  input  logic [15:0]         delay,

  output logic                open,      // bin is valid in this cycle
  output logic [BIN_BITS-1:0] bin,
  output logic                hold       // still waiting or open in the next cycle
);

  logic        clk_window;
  logic        last;
  logic        waiting;
  logic [15:0] count;

  edm_clock_gate #(.GROUP(GROUP)) u_gate_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start | waiting | open),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_window)
  );

  // COUNTER
  assign bin  = count[BIN_BITS-1:0];
  assign last = open & (&bin);
  assign hold = waiting | (open & ~last);

  // The count runs down through the delay and stays at 0 for bin 0, so the
  // window opens exactly delay + 1 cycles after start.
  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      open    <= 1'b0;
      count   <= '0;
    end else if (start) begin
      waiting <= 1'b1;
      open    <= 1'b0;
      count   <= delay;
    end else if (waiting) begin
      if (count == 16'd0) begin
        waiting <= 1'b0;
        open    <= 1'b1;
      end else begin
        count <= count - 16'd1;
      end
    end else if (open) begin
      open  <= ~last;
      count <= last ? 16'd0 : count + 16'd1;
    end
  end

endmodule
