// Single-port SRAM model that can hold one cell stuck in either half of its word.
module edm_sram_1p_halves_stuck_cell #(
  parameter int P_DATA_WIDTH  = 64,
  parameter int P_ADDR_WIDTH  = 10,
  parameter int STUCK_ADDRESS = 90,
  parameter int STUCK_BIT     = 5,    // within the half
  parameter bit STUCK_VALUE   = 1'b1
) (
  input  wire  [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire  [P_DATA_WIDTH-1:0] A_DIN,
  input  wire  [P_DATA_WIDTH-1:0] A_BM,
  input  wire                     A_MEN,
  input  wire                     A_WEN,
  input  wire                     A_REN,
  input  wire                     A_CLK,
  input  wire                     A_DLY,
  output logic [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                     A_BIST_EN,
  input  wire  [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire  [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire  [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                     A_BIST_MEN,
  input  wire                     A_BIST_WEN,
  input  wire                     A_BIST_REN,
  input  wire                     A_BIST_CLK
);

  localparam int HALF_WIDTH = P_DATA_WIDTH / 2;

  logic [P_DATA_WIDTH-1:0] good_dout;
  logic                    read_stuck;
  bit                      faulty;
  int                      stuck_bit;

  wire                    bist    = (A_BIST_EN == 1'b1);
  wire                    clock   = bist ? A_BIST_CLK : A_CLK;
  wire                    enable  = bist ? A_BIST_MEN : A_MEN;
  wire                    read    = bist ? A_BIST_REN : A_REN;
  wire [P_ADDR_WIDTH-1:0] address = bist ? A_BIST_ADDR : A_ADDR;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (P_DATA_WIDTH),
    .P_ADDR_WIDTH (P_ADDR_WIDTH)
  ) u_good (
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (good_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // FAULT SELECTION
  // One macro holds both halves of release 1.4's pair, so +stuck_macro takes
  // the pair's names: u_meas_b0_lo sticks a bit of bits 31..0 of u_meas_b0,
  // u_meas_b0_hi the same bit of bits 63..32. A name without a half suffix
  // selects the macro itself and the low half.
  initial begin
    string name;
    string path;
    string suffix;
    faulty = 1'b0;
    stuck_bit = STUCK_BIT;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", name)) begin
      suffix = (name.len() > 3) ? name.substr(name.len() - 3, name.len() - 1) : "";
      if (suffix == "_lo" || suffix == "_hi") name = name.substr(0, name.len() - 4);
      if (suffix == "_hi") stuck_bit = HALF_WIDTH + STUCK_BIT;
      name = {name, ".u_macro"};
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) faulty = 1'b1;
      end
    end
    if (faulty) $display("stuck cell at address %0d bit %0d in %s", STUCK_ADDRESS, stuck_bit, path);
  end

  // STUCK CELL
  always @(posedge clock) begin
    if (enable && read) read_stuck <= faulty && (address == STUCK_ADDRESS);
  end

  // Gated by faulty as well, because a random start state can leave
  // read_stuck high before the first read.
  always_comb begin
    A_DOUT = good_dout;
    if (faulty && read_stuck === 1'b1) A_DOUT[stuck_bit] = STUCK_VALUE;
  end

endmodule
