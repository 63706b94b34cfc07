// Reference buffer macro, 256 words of 32 bits, read on port A and written on port B.
module edm_sram_ref #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  shift_slot,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [9:0]  bist_addr,
  input  logic        bist_bg,
  output logic        bist_fail
);

  localparam int WIDTH = 32;

  logic clk_ctrl;
  logic clk_read;
  logic clk_write;
  logic clk_data;
  logic clk_bist;

  logic             read_q;
  logic [7:0]       read_addr_q;
  logic             write_q;
  logic [7:0]       write_addr_q;
  logic [WIDTH-1:0] write_data_q;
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

  edm_clock_gate #(.GROUP(GROUP)) u_gate_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (rd_en),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_read)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_write (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (wr_en),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_write)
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
      read_q    <= 1'b0;
      write_q   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_q    <= rd_en;
      write_q   <= wr_en;
      read_done <= read_q;
    end
  end

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= '0;
    end else begin
      read_addr_q <= rd_addr;
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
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
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_q),
    .A_WEN       (1'b0),
    .A_REN       (read_q),
    .A_ADDR      (read_addr_q),
    .A_DIN       ({WIDTH{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_re_q),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_re_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WIDTH{1'b0}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_q),
    .B_WEN       (write_q),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_we_q),
    .B_BIST_WEN  (bist_we_q),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({WIDTH{bist_bg_q}}),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // READ DATA
  always_ff @(posedge clk_data or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= dout;
    end
  end

  assign rd_data = data_q;

endmodule
