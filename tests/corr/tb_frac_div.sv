module tb_frac_div;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        force_zero = 1'b0;
  logic [31:0] y_minus = '0;
  logic [31:0] y_zero = '0;
  logic [31:0] y_plus = '0;
  logic        busy;
  logic        done;
  logic [6:0]  frac;

  int errors = 0;
  int checks = 0;
  int longest = 0;

  always #5 clk = ~clk;

  edm_frac_div #(.GROUP(1)) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .shift_slot (4'b0000),
    .start      (start),
    .force_zero (force_zero),
    .y_minus    (y_minus),
    .y_zero     (y_zero),
    .y_plus     (y_plus),
    .busy       (busy),
    .done       (done),
    .frac       (frac)
  );

  function automatic int expected(input logic zero, input int ym, input int y0, input int yp);
    longint d;
    longint n;
    longint q;
    d = longint'(ym) - 2 * longint'(y0) + longint'(yp);
    if (zero || d == 0) begin
      return 0;
    end
    n = 32 * (longint'(ym) - longint'(yp));
    q = n / d;
    if (q > 32) q = 32;
    if (q < -32) q = -32;
    return int'(q);
  endfunction

  task automatic run(input logic zero, input int ym, input int y0, input int yp);
    int cycles;
    int want;
    @(negedge clk);
    force_zero = zero;
    y_minus    = ym;
    y_zero     = y0;
    y_plus     = yp;
    start      = 1'b1;
    @(negedge clk);
    start      = 1'b0;
    y_minus    = 'x;
    y_zero     = 'x;
    y_plus     = 'x;
    cycles     = 1;
    while (done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 48) begin
        $error("no done within 48 cycles for %0d %0d %0d", ym, y0, yp);
        errors++;
        return;
      end
    end
    if (cycles > longest) longest = cycles;
    want = expected(zero, ym, y0, yp);
    checks++;
    if (int'($signed(frac)) !== want) begin
      $error("frac %0d, expected %0d for y %0d %0d %0d zero %0b", $signed(frac), want, ym, y0, yp, zero);
      errors++;
    end
    @(negedge clk);
    if (done !== 1'b0 || busy !== 1'b0 || int'($signed(frac)) !== want) begin
      $error("done not a pulse or frac not held");
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // SHAPES
    run(1'b0, 100, 200, 100);
    run(1'b0, 150, 200, 100);
    run(1'b0, 100, 200, 150);
    run(1'b0, 0, 100, 99);
    run(1'b0, 99, 100, 0);
    run(1'b0, 7, 9, 8);
    run(1'b0, -5, 3, -4);

    // CLAMP, ZERO CURVATURE AND FORCE
    run(1'b0, 1000, 10, 0);
    run(1'b0, 0, 10, 1000);
    run(1'b0, 5, 5, 5);
    run(1'b0, 10, 20, 30);
    run(1'b1, 150, 200, 100);
    run(1'b0, 32'h7fffffff, 32'h7fffffff, 32'h7ffffffe);
    run(1'b0, 32'h80000000, 32'h7fffffff, 32'h80000000);
    run(1'b0, 32'h7fffffff, 32'h80000000, 32'h80000001);
    run(1'b0, 32'h80000000, 32'h7fffffff, 32'h7fffffff);

    // RANDOM
    for (int i = 0; i < 2000; i++) begin
      int ym;
      int y0;
      int yp;
      int scale;
      scale = $urandom_range(30, 0);
      ym = $signed($urandom) >>> scale;
      y0 = $signed($urandom) >>> scale;
      yp = $signed($urandom) >>> scale;
      if (i % 3 == 0) y0 = (ym > yp ? ym : yp) + ($urandom_range(1000, 0) >> (scale % 8));
      run(1'b0, ym, y0, yp);
    end

    $display("frac_div: %0d checks, longest %0d cycles", checks, longest);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $error("%0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
