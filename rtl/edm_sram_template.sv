// Template memory macro, 256 words of 16 bits, single port.
module edm_sram_template #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  shift_slot,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [9:0]  bist_addr,
  input  logic        bist_bg,
  output logic        bist_fail
);

  localparam int WIDTH = 16;

  logic clk_ctrl;
  logic clk_request;
  logic clk_data;
  logic clk_bist;

  logic             enable_q;
  logic             write_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic             read_done;
  logic [WIDTH-1:0] dout;
  logic [WIDTH-1:0] data_q;

  logic             bist_en_q;
  logic             bist_we_q;
  logic             bist_re_q;
  logic [7:0]       bist_addr_q;
  logic             bist_bg_q;
  logic             bist_in_range;
  logic             bist_read_done;
  logic             bist_expect;
  logic             bist_compare;
  logic             bist_expect_q;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (en),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_request)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_done | bist_read_done),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_data)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bist_en | bist_en_q),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_bist)
  );

  // REQUEST REGISTERS
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable_q  <= en;
      read_done <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= we;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // BIST COLLAR
  // The BIST sweeps 1024 addresses, so this macro takes part only in the lowest 256.
  assign bist_in_range = (bist_addr[9:8] == 2'b00);

  // The BIST enables stay on the ungated clock, so that a simulation that
  // starts in reset with no edge on it still clears them at the first clock.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_we_q <= bist_we & bist_in_range;
      bist_re_q <= bist_re & bist_in_range;
    end
  end

  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr_q <= '0;
      bist_bg_q   <= 1'b0;
    end else begin
      bist_addr_q <= bist_addr[7:0];
      bist_bg_q   <= bist_bg;
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_done <= 1'b0;
      bist_expect    <= 1'b0;
      bist_compare   <= 1'b0;
      bist_expect_q  <= 1'b0;
      bist_fail      <= 1'b0;
    end else begin
      bist_read_done <= bist_re_q;
      bist_expect    <= bist_bg_q;
      bist_compare   <= bist_read_done;
      bist_expect_q  <= bist_expect;
      bist_fail      <= bist_compare & (data_q != {WIDTH{bist_expect_q}});
    end
  end

  // MACRO
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (enable_q & write_q),
    .A_REN       (enable_q & ~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_we_q | bist_re_q),
    .A_BIST_WEN  (bist_we_q),
    .A_BIST_REN  (bist_re_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WIDTH{bist_bg_q}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // READ DATA
  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= dout;
    end
  end

  assign rdata = data_q;

endmodule
