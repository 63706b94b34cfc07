// Directed test of the register ring, both resets in mid-access, and memory BIST.
`timescale 1ns/1ps
module ring_tb;

  localparam logic [1:0] OP_NONE  = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam logic [1:0] ST_NONE    = 2'b00;
  localparam logic [1:0] ST_DONE    = 2'b01;
  localparam logic [1:0] ST_REFUSED = 2'b10;
  localparam logic [1:0] ST_ERROR   = 2'b11;

  localparam logic [47:0] NOP = 48'h0;

  // PINS
  logic        adc_clk    = 1'b0;
  logic [11:0] adc_meas   = '0;
  logic [11:0] adc_ref    = '0;
  logic        host_clk;
  logic        host_valid;
  logic [15:0] host_data;
  logic        ring_clk   = 1'b0;
  logic        ring_load  = 1'b0;
  logic        ring_din   = 1'b0;
  logic        ring_dout;
  logic        ring_rst_n = 1'b1;
  logic        laser_trig = 1'b0;
  logic        rst_n      = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        bist_mode  = 1'b0;

  int passed = 0;
  int failed = 0;
  int answered_done = 0;
  int answered_error = 0;
  int write_kept = 0;
  int write_discarded = 0;

  edm_chip dut (.*);

  // CLOCKS
  // The ring clock is a little slower than 20 MHz so that its edges walk
  // through every phase of the core clock.
  always #5.0 adc_clk = ~adc_clk;
  always #25.5 ring_clk = ~ring_clk;

  initial begin
    #3ms;
    $error("watchdog expired");
    $finish;
  end

  // RING TRANSFERS
  task automatic ring_shift(input logic [47:0] word, output logic [47:0] out);
    for (int i = 47; i >= 0; i--) begin
      @(negedge ring_clk);
      out[i]    = ring_dout;
      ring_din  = word[i];
      ring_load = 1'b0;
    end
  endtask

  task automatic ring_strobe();
    @(negedge ring_clk);
    ring_load = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_load = 1'b0;
  endtask

  // Shifts a command in while the last response comes out, then strobes it.
  task automatic transfer(input logic [47:0] word, output logic [47:0] previous);
    ring_shift(word, previous);
    ring_strobe();
  endtask

  function automatic logic [47:0] command(input logic [1:0] op, input logic [13:0] addr, input logic [31:0] data);
    return {op, addr, data};
  endfunction

  task automatic check(input string what, input logic [47:0] got, input logic [1:0] status,
                       input logic [13:0] addr, input logic [31:0] data, input bit data_known = 1'b1);
    if (got[47:46] === status && got[45:32] === addr && (!data_known || got[31:0] === data)) begin
      passed++;
    end else begin
      failed++;
      $error("%s: response %b %h %h, expected %b %h %h", what, got[47:46], got[45:32], got[31:0], status, addr, data);
    end
  endtask

  // One access: command, then a strobe that collects its result, then the result shifted out.
  task automatic access(input logic [1:0] op, input logic [13:0] addr, input logic [31:0] data,
                        output logic [47:0] result);
    logic [47:0] ignored;
    transfer(command(op, addr, data), ignored);
    transfer(NOP, ignored);
    ring_shift(NOP, result);
  endtask

  task automatic read_check(input string what, input logic [13:0] addr, input logic [31:0] data);
    logic [47:0] result;
    access(OP_READ, addr, 32'h0, result);
    check(what, result, ST_DONE, addr, data);
  endtask

  task automatic write_check(input string what, input logic [13:0] addr, input logic [31:0] data,
                             input logic [1:0] status);
    logic [47:0] result;
    access(OP_WRITE, addr, data, result);
    check(what, result, status, addr, 32'h0);
  endtask

  task automatic wait_bist_done(input int polls);
    logic [47:0] result;
    for (int i = 0; i < polls; i++) begin
      access(OP_READ, 14'h0002, 32'h0, result);
      if (result[47:46] == ST_DONE && result[4]) begin
        return;
      end
    end
    failed++;
    $error("BIST did not finish");
  endtask

  // SEQUENCE
  initial begin
    logic [47:0] result;
    logic [47:0] ignored;
    realtime start_time;

    // Both resets fall after time 0, so that registers behind a closed
    // clock gate see the asynchronous edge in a two-state simulator too.
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #300;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // REGISTERS AFTER RESET
    if (!$isunknown({host_valid, host_data, ring_dout})) passed++;
    else begin
      failed++;
      $error("unknown outputs after reset: %b %h %b", host_valid, host_data, ring_dout);
    end
    ring_shift(NOP, result);
    check("ring after reset", result, ST_NONE, 14'h0, 32'h0);
    read_check("ID", 14'h0000, 32'hED0A0108);
    read_check("LATENCY", 14'h000F, 32'd10240);
    read_check("SHOTS reset", 14'h0003, 32'd1);
    read_check("THRESHOLD reset", 14'h0008, 32'd1);
    read_check("GATE reset", 14'h0009, 32'd640);
    read_check("GAINS reset", 14'h000A, 32'h2080);
    read_check("STATUS reset", 14'h0002, 32'h0);
    read_check("BIST_RESULT reset", 14'h000E, 32'h0);

    // WRITES AND ERRORS
    write_check("SHOTS write", 14'h0003, 32'h0001_2345, ST_DONE);
    read_check("SHOTS width", 14'h0003, 32'h0000_0345);
    write_check("GAINS write", 14'h000A, 32'hFFFF_1234, ST_DONE);
    read_check("GAINS width", 14'h000A, 32'h0000_1234);
    write_check("CTRL pulses read 0", 14'h0001, 32'h0000_0002, ST_DONE);
    read_check("CTRL", 14'h0001, 32'h0);
    write_check("ID is read-only", 14'h0000, 32'h1, ST_ERROR);
    write_check("FRAMES is read-only", 14'h000D, 32'h1, ST_ERROR);
    write_check("TRIG_IGNORED write clears", 14'h000B, 32'h1, ST_DONE);
    access(OP_READ, 14'h0011, 32'h0, result);
    check("unmapped register", result, ST_ERROR, 14'h0011, 32'h0);
    access(OP_READ, 14'h3FFF, 32'h0, result);
    check("unmapped top", result, ST_ERROR, 14'h3FFF, 32'h0);

    // REFUSED STROBE
    // The second strobe follows at once, so the access of the first is still pending.
    transfer(command(OP_READ, 14'h0009, 32'h0), ignored);
    ring_strobe();
    ring_shift(NOP, result);
    check("strobe while pending", result, ST_REFUSED, 14'h0009, 32'h0);
    transfer(NOP, ignored);
    ring_shift(NOP, result);
    check("refused strobe keeps the access", result, ST_DONE, 14'h0009, 32'd640);

    // MEMORY WINDOWS
    write_check("template write", 14'h0405, 32'hFFFF_BEEF, ST_DONE);
    read_check("template read", 14'h0405, 32'h0000_BEEF);
    write_check("correlation is read-only", 14'h0800, 32'h1, ST_ERROR);
    write_check("history is read-only", 14'h1000, 32'h1, ST_ERROR);
    access(OP_READ, 14'h1001, 32'h0, result);
    check("history read", result, ST_DONE, 14'h1001, 32'h0, 1'b0);
    access(OP_READ, 14'h0BFF, 32'h0, result);
    check("correlation read", result, ST_DONE, 14'h0BFF, 32'h0, 1'b0);
    access(OP_READ, 14'h2FFF, 32'h0, result);
    check("measurement buffer read", result, ST_DONE, 14'h2FFF, 32'h0, 1'b0);
    access(OP_READ, 14'h3100, 32'h0, result);
    check("reference buffer read", result, ST_DONE, 14'h3100, 32'h0, 1'b0);
    access(OP_READ, 14'h3200, 32'h0, result);
    check("past the reference buffers", result, ST_ERROR, 14'h3200, 32'h0);
    write_check("buffer is read-only", 14'h2000, 32'h1, ST_ERROR);
    write_check("enable", 14'h0001, 32'h1, ST_DONE);
    access(OP_READ, 14'h2000, 32'h0, result);
    check("buffer read while enabled", result, ST_ERROR, 14'h2000, 32'h0);
    write_check("disable", 14'h0001, 32'h0, ST_DONE);

    // CORE RESET DURING A COMMAND
    // The write is strobed while the core is in reset. The read after it is
    // strobed in the first ring cycle after rst_n rises.
    ring_shift(command(OP_WRITE, 14'h0003, 32'd77), ignored);
    @(negedge ring_clk);
    rst_n     = 1'b0;
    ring_load = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_load = 1'b0;
    transfer(NOP, result);
    check("no result before the write", result, ST_NONE, 14'h0, 32'h0);
    ring_shift(command(OP_READ, 14'h0003, 32'h0), result);
    check("write during core reset", result, ST_ERROR, 14'h0003, 32'h0);
    @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_load = 1'b0;
    transfer(NOP, result);
    check("read in the first ring cycle after core reset", result, ST_NONE, 14'h0, 32'h0);
    ring_shift(NOP, result);
    check("read after core reset", result, ST_DONE, 14'h0003, 32'd1);

    // CORE RESET IN EVERY PHASE OF AN ACCESS
    // Whatever phase the reset meets, the access ends with done or error, and
    // the next access is answered with its own result.
    for (int offset = 0; offset < 160; offset += 7) begin
      ring_shift(command(OP_WRITE, 14'h0004, 32'(offset + 1)), ignored);
      ring_strobe();
      fork
        begin
          #(offset);
          rst_n = 1'b0;
          #200;
          rst_n = 1'b1;
        end
      join_none
      transfer(NOP, result);
      ring_shift(NOP, result);
      if (result[47:46] inside {ST_DONE, ST_ERROR} && result[45:32] == 14'h0004) begin
        passed++;
        if (result[47:46] == ST_DONE) answered_done++;
        else answered_error++;
      end else begin
        failed++;
        $error("core reset at %0d ns: response %h", offset, result);
      end
      read_check("MEAS_DELAY after core reset", 14'h0004, 32'h0);
    end

    // RING RESET IN EVERY PHASE OF AN ACCESS
    // The write may or may not be carried out, but no later strobe reports it.
    for (int offset = 0; offset < 160; offset += 7) begin
      ring_shift(command(OP_WRITE, 14'h0005, 32'(offset + 1)), ignored);
      ring_strobe();
      #(offset);
      ring_rst_n = 1'b0;
      #204;
      ring_rst_n = 1'b1;
      ring_strobe();
      ring_shift(NOP, result);
      check("first strobe after ring reset", result, ST_NONE, 14'h0, 32'h0);
      access(OP_READ, 14'h0005, 32'h0, result);
      if (result[47:46] == ST_DONE && result[45:32] == 14'h0005
          && (result[31:0] == 32'h0 || result[31:0] == 32'(offset + 1))) begin
        passed++;
        if (result[31:0] == 32'h0) write_discarded++;
        else write_kept++;
      end else begin
        failed++;
        $error("ring reset at %0d ns: read gave %h", offset, result);
      end
      write_check("REF_DELAY clear", 14'h0005, 32'h0, ST_DONE);
    end

    $display("core reset in mid-access: %0d answered done, %0d error", answered_done, answered_error);
    $display("ring reset in mid-access: %0d writes carried out, %0d discarded", write_kept, write_discarded);

    // BOTH RESETS TOGETHER
    write_check("GATE write", 14'h0009, 32'd99, ST_DONE);
    ring_shift(command(OP_WRITE, 14'h0009, 32'd55), ignored);
    ring_strobe();
    #20;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #204;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_strobe();
    ring_shift(NOP, result);
    check("first strobe after both resets", result, ST_NONE, 14'h0, 32'h0);
    read_check("GATE after both resets", 14'h0009, 32'd640);

    start_time = $realtime;
    write_check("bist_start", 14'h0001, 32'h4, ST_DONE);
    access(OP_READ, 14'h0405, 32'h0, result);
    check("memory access during BIST", result, ST_ERROR, 14'h0405, 32'h0);
    read_check("STATUS during BIST", 14'h0002, 32'h0000_0008);
    wait_bist_done(40);
    $display("BIST run took about %0d core cycles", int'(($realtime - start_time) / 10.0));
    read_check("BIST_RESULT", 14'h000E, 32'h0001_0000);
    read_check("STATUS after BIST", 14'h0002, 32'h0000_0010);
    read_check("template after BIST", 14'h0405, 32'h0);

    // BIST FROM THE PIN, WITH A FAULT
    // A bit of template word 5 is flipped after the first march element has
    // written zeros, so the next element reads a one where it expects zero.
    bist_mode = 1'b1;
    wait (dut.u_core.u_bist.element == 3'd1);
    dut.u_core.u_corr.u_template.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5] = 16'h0001;
    @(posedge adc_clk);
    #1;
    if (host_data[15] === 1'b1 && host_valid === 1'b0) passed++;
    else begin
      failed++;
      $error("host pins during BIST: valid %b data %h", host_valid, host_data);
    end
    wait (host_valid === 1'b1);
    #1;
    if (host_data === 16'h0040) passed++;
    else begin
      failed++;
      $error("host pins after BIST: data %h", host_data);
    end
    read_check("BIST_RESULT with fault", 14'h000E, 32'h0001_0040);
    read_check("STATUS with fault", 14'h0002, 32'h0000_0030);
    bist_mode = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ring_tb failed");
    end
    $finish;
  end

endmodule
