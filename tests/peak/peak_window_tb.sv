// Peak search alone on frames read from a file, with its results written out for the window rule check.
module peak_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int READ_DELAY = 4;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              frame_end = 1'b0;
  logic [31:0]       threshold;
  logic              meas_en;
  logic [9:0]        meas_addr;
  logic [31:0]       meas_even;
  logic [31:0]       meas_odd;
  logic              ref_en;
  logic [7:0]        ref_addr;
  logic [31:0]       ref_data;
  logic              peak_done;
  logic [7:0]        cand_valid;
  logic [8*11-1:0]   cand_bin;
  logic [8*32-1:0]   cand_peak;
  logic [8*6-1:0]    cand_left;
  logic [8*6-1:0]    cand_right;

  logic [31:0]       meas [2048];
  logic [31:0]       reference [256];
  logic [READ_DELAY:1] meas_stage;
  logic [READ_DELAY:1] ref_stage;
  logic [9:0]        meas_stage_addr [READ_DELAY:1];
  logic [7:0]        ref_stage_addr [READ_DELAY:1];

  always #5 clk = ~clk;

  edm_peak u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .shift_slot    (4'd0),
    .frame_end     (frame_end),
    .cfg_threshold (threshold),
    .pr_meas_en    (meas_en),
    .pr_meas_addr  (meas_addr),
    .pr_meas_even  (meas_even),
    .pr_meas_odd   (meas_odd),
    .pr_ref_en     (ref_en),
    .pr_ref_addr   (ref_addr),
    .pr_ref_data   (ref_data),
    .peak_done     (peak_done),
    .cand_valid    (cand_valid),
    .cand_bin      (cand_bin),
    .cand_peak     (cand_peak),
    .cand_left     (cand_left),
    .cand_right    (cand_right),
    .ref_pos       (),
    .busy          ()
  );

  // BUFFER READ PORTS
  // Data of a request is on the port READ_DELAY cycles after it, as from the
  // macros, and unknown in every other cycle.
  always_ff @(posedge clk) begin
    meas_stage <= {meas_stage[READ_DELAY-1:1], meas_en};
    ref_stage  <= {ref_stage[READ_DELAY-1:1], ref_en};
    meas_stage_addr[1] <= meas_addr;
    ref_stage_addr[1]  <= ref_addr;
    for (int s = 2; s <= READ_DELAY; s++) begin
      meas_stage_addr[s] <= meas_stage_addr[s-1];
      ref_stage_addr[s]  <= ref_stage_addr[s-1];
    end
  end

  assign meas_even = meas_stage[READ_DELAY] ? meas[{meas_stage_addr[READ_DELAY], 1'b0}] : 'x;
  assign meas_odd  = meas_stage[READ_DELAY] ? meas[{meas_stage_addr[READ_DELAY], 1'b1}] : 'x;
  assign ref_data  = ref_stage[READ_DELAY] ? reference[ref_stage_addr[READ_DELAY]] : 'x;

  // FRAMES
  initial begin
    string frames_path;
    string results_path;
    int    frames_file;
    int    results_file;
    int    frames;
    int    cycles;
    int    items;

    if (!$value$plusargs("frames=%s", frames_path)) $fatal(1, "no +frames=FILE given");
    if (!$value$plusargs("results=%s", results_path)) $fatal(1, "no +results=FILE given");
    frames_file = $fopen(frames_path, "r");
    results_file = $fopen(results_path, "w");
    if (frames_file == 0 || results_file == 0) $fatal(1, "cannot open %s or %s", frames_path, results_path);
    meas_stage = '0;
    ref_stage = '0;
    for (int k = 0; k < 256; k++) reference[k] = (k == 100) ? 32'd1000 : 32'd0;
    items = $fscanf(frames_file, "%d", frames);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int f = 0; f < frames; f++) begin
      items = $fscanf(frames_file, "%d", threshold);
      for (int k = 0; k < 2048; k++) items = $fscanf(frames_file, "%d", meas[k]);
      if (items != 1) $fatal(1, "frame %0d is cut short", f);
      frame_end = 1'b1;
      @(negedge clk);
      frame_end = 1'b0;
      cycles = 1;
      while (!peak_done && cycles < 4000) begin
        @(negedge clk);
        cycles++;
      end
      $fwrite(results_file, "frame %0d done %0d\n", f, cycles);
      for (int c = 0; c < 8; c++)
        $fwrite(results_file, "%0d %0d %0d %0d %0d\n", cand_valid[c], cand_bin[11*c +: 11],
                $signed(cand_peak[32*c +: 32]), cand_left[6*c +: 6], cand_right[6*c +: 6]);
      repeat (20) @(negedge clk);
    end
    $fclose(results_file);
    $display("PEAK WINDOW RUN DONE");
    $finish;
  end

endmodule
