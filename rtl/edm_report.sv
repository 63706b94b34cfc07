// Frame report stream at the fixed release cycle, and the fit history memory.
module edm_report #(
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       shift_slot,

  input  logic             frame_end,
  input  logic             overrun,
  input  logic [15:0]      fit_cycles,
  input  logic [7:0]       res_valid,
  input  logic [8*2-1:0]   res_class,
  input  logic [8*5-1:0]   res_exp,
  input  logic [8*6-1:0]   res_lag,
  input  logic [8*32-1:0]  res_score,
  input  logic [8*11-1:0]  cand_bin,
  input  logic [15:0]      ref_pos,
  input  logic             track_done,
  input  logic [15:0]      trk_valid,
  input  logic [16*4-1:0]  trk_score,
  input  logic [16*32-1:0] trk_range,
  input  logic [16*16-1:0] trk_rate,
  input  logic [8*32-1:0]  cand_range,
  input  logic             bist_mode_active,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [8:0]       bist_fail,

  output logic             host_valid,
  output logic [15:0]      host_data,
  output logic [15:0]      frames,
  output logic             busy,

  input  logic             hist_req,
  input  logic [8:0]       hist_addr,
  output logic             hist_ack,
  output logic [31:0]      hist_rdata,

  input  logic             bist_en,
  input  logic             bist_we,
  input  logic             bist_re,
  input  logic [9:0]       bist_addr,
  input  logic             bist_bg,
  output logic             bist_fail_history
);

  // frame_end is registered at edge F+2, and the word passes two stages
  // before the output register, so the sequence starts at edge F+R-3.
  localparam logic [13:0] RELEASE_WAIT = 14'd10240 - 14'd6;
  localparam logic [15:0] REPORT_MARK  = 16'hED5A;
  localparam logic [15:0] FIT_START    = 16'd1088;

  localparam logic [1:0] HEADER    = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] TRACK     = 2'd2;

  logic clk_ctrl;
  logic clk_host;
  logic clk_snapshot;
  logic clk_word;
  logic clk_read;

  // Release timing
  logic        waiting;
  logic [13:0] wait_count;

  // Word sequence
  logic        sequence_active;
  logic [1:0]  section;
  logic [3:0]  record;
  logic [2:0]  field;
  logic        sequence_last;

  // Frame snapshot, taken at track_done
  logic [10:0]        held_bin [8];
  logic [15:0]        held_ref_pos;
  logic [3:0]         held_cand_count;
  logic [4:0]         held_track_count;
  logic [3:0]         cand_count;
  logic [4:0]         track_count;

  // Word pipeline
  logic        stage1_valid;
  logic        stage1_last;
  logic [1:0]  stage1_section;
  logic        stage1_flags;       // header word 2
  logic [15:0] header_word;
  logic [15:0] cand_word;
  logic [15:0] track_word;
  logic [15:0] header_next;
  logic [15:0] cand_next;
  logic [15:0] track_next;
  logic        stage2_valid;
  logic        stage2_last;
  logic [15:0] report_word;
  logic        overrun_pending;

  // History port
  logic        write_pending;
  logic        writing;
  logic [2:0]  write_item;
  logic        read_start;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_busy;
  logic        read_half;
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_entry;
  logic [63:0] history_wdata;
  logic [63:0] history_rdata;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_host (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_host)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_snapshot (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (track_done),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_snapshot)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_word (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sequence_active | stage1_valid | stage2_valid),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_word)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_start),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_read)
  );

  // RELEASE TIMING
  assign busy = waiting | sequence_active | stage1_valid | stage2_valid;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
    end else begin
      if (frame_end) begin
        waiting    <= 1'b1;
        wait_count <= RELEASE_WAIT;
      end else if (waiting) begin
        wait_count <= wait_count - 14'd1;
        if (wait_count == 14'd0) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  // WORD SEQUENCE
  // Header words 0 to 5, eight candidate records of six words, sixteen
  // track records of four words.
  assign sequence_last = (section == TRACK) & (record == 4'd15) & (field == 3'd3);

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      section         <= HEADER;
      record          <= '0;
      field           <= '0;
    end else begin
      if (waiting && wait_count == 14'd0) begin
        sequence_active <= 1'b1;
        section         <= HEADER;
        record          <= '0;
        field           <= '0;
      end else if (sequence_active) begin
        case (section)
          HEADER: begin
            field <= field + 3'd1;
            if (field == 3'd5) begin
              section <= CANDIDATE;
              field   <= '0;
            end
          end

          CANDIDATE: begin
            field <= field + 3'd1;
            if (field == 3'd5) begin
              field  <= '0;
              record <= record + 4'd1;
              if (record == 4'd7) begin
                section <= TRACK;
                record  <= '0;
              end
            end
          end

          default: begin
            field <= field + 3'd1;
            if (field == 3'd3) begin
              field  <= '0;
              record <= record + 4'd1;
              if (record == 4'd15) begin
                sequence_active <= 1'b0;
                section         <= HEADER;
              end
            end
          end
        endcase
      end
    end
  end

  // FRAME SNAPSHOT
  // The peak search of the next frame may change cand_bin and ref_pos while
  // this report is still going out, so both are held here.
  always_comb begin
    cand_count  = '0;
    track_count = '0;
    for (int c = 0; c < 8; c++) begin
      cand_count = cand_count + 4'(res_valid[c]);
    end
    for (int s = 0; s < 16; s++) begin
      track_count = track_count + 5'(trk_valid[s]);
    end
  end

  always_ff @(posedge clk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        held_bin[c] <= '0;
      end
      held_ref_pos     <= '0;
      held_cand_count  <= '0;
      held_track_count <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        held_bin[c] <= cand_bin[11*c +: 11];
      end
      held_ref_pos     <= ref_pos;
      held_cand_count  <= cand_count;
      held_track_count <= track_count;
    end
  end

  // WORD SELECT
  always_comb begin
    case (field)
      3'd0:    header_next = REPORT_MARK;
      3'd1:    header_next = frames;
      3'd2:    header_next = {4'd0, held_cand_count, 3'd0, held_track_count};
      3'd3:    header_next = FIT_START;
      3'd4:    header_next = fit_cycles;
      default: header_next = held_ref_pos;
    endcase
  end

  always_comb begin
    case (field)
      3'd0:    cand_next = {1'b1, res_class[2*record[2:0] +: 2], res_exp[5*record[2:0] +: 5],
                            {2{res_lag[6*record[2:0]+5]}}, res_lag[6*record[2:0] +: 6]};
      3'd1:    cand_next = {5'd0, held_bin[record[2:0]]};
      3'd2:    cand_next = res_score[32*record[2:0]+16 +: 16];
      3'd3:    cand_next = res_score[32*record[2:0] +: 16];
      3'd4:    cand_next = cand_range[32*record[2:0]+16 +: 16];
      default: cand_next = cand_range[32*record[2:0] +: 16];
    endcase
    if (!res_valid[record[2:0]]) begin
      cand_next = '0;
    end
  end

  // A free slot holds all zeros in the tracker, so no mask is needed here.
  always_comb begin
    case (field[1:0])
      2'd0:    track_next = {trk_valid[record], 11'd0, trk_score[4*record +: 4]};
      2'd1:    track_next = trk_range[32*record+16 +: 16];
      2'd2:    track_next = trk_range[32*record +: 16];
      default: track_next = trk_rate[16*record +: 16];
    endcase
  end

  // WORD PIPELINE
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage1_valid <= sequence_active;
      stage1_last  <= sequence_active & sequence_last;
      stage2_valid <= stage1_valid;
      stage2_last  <= stage1_last;
    end
  end

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      stage1_section <= HEADER;
      stage1_flags   <= 1'b0;
      header_word    <= '0;
      cand_word      <= '0;
      track_word     <= '0;
      report_word    <= '0;
    end else begin
      stage1_section <= section;
      stage1_flags   <= (section == HEADER) & (field == 3'd2);
      header_word    <= header_next;
      cand_word      <= cand_next;
      track_word     <= track_next;

      if (!stage1_valid) begin
        report_word <= '0;
      end else if (stage1_section == HEADER) begin
        report_word <= {header_word[15] | (stage1_flags & (overrun_pending | overrun)), header_word[14:0]};
      end else if (stage1_section == CANDIDATE) begin
        report_word <= cand_word;
      end else begin
        report_word <= track_word;
      end
    end
  end

  // Overrun flag
  // Word 2 takes the flag at edge F+R+1, so an overrun pulse up to cycle F+R
  // lands in this report and a later one in the next.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pending <= 1'b0;
      frames          <= '0;
    end else begin
      if (stage1_valid && stage1_flags) begin
        overrun_pending <= 1'b0;
      end else if (overrun) begin
        overrun_pending <= 1'b1;
      end

      if (stage2_last) begin
        frames <= frames + 16'd1;
      end
    end
  end

  // HOST OUTPUT
  // No asynchronous reset here, so a core reset clears the pins only at a
  // clock edge and never inside the host's sampling window.
  always_ff @(posedge clk_host) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
      host_data  <= '0;
    end else if (bist_mode_active) begin
      host_valid <= bist_done;
      host_data  <= {bist_busy, 6'd0, bist_fail};
    end else begin
      host_valid <= stage2_valid;
      host_data  <= report_word;
    end
  end

  // HISTORY WRITE
  // Entries 8 (n mod 32) + c, where n equals the reports sent so far.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      writing       <= 1'b0;
      write_item    <= '0;
    end else begin
      if (track_done) begin
        write_pending <= 1'b1;
      end else if (write_pending && !read_busy) begin
        write_pending <= 1'b0;
        writing       <= 1'b1;
        write_item    <= '0;
      end else if (writing) begin
        write_item <= write_item + 3'd1;
        if (write_item == 3'd7) begin
          writing <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    history_wdata = {1'b1,
                     res_class[2*write_item +: 2],
                     res_exp[5*write_item +: 5],
                     held_bin[write_item],
                     cand_range[32*write_item +: 24],
                     res_score[32*write_item+11 +: 21]};
    if (!res_valid[write_item]) begin
      history_wdata = '0;
    end
  end

  // HISTORY READ
  // A ring read waits while the history write is pending or running. The
  // data is on the wrapper output three cycles after the request.
  assign read_busy  = read_stage1 | read_stage2 | hist_ack;
  assign read_start = hist_req & ~read_busy & ~write_pending & ~writing;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      hist_ack    <= 1'b0;
    end else begin
      read_stage1 <= read_start;
      read_stage2 <= read_stage1;
      hist_ack    <= read_stage2;
    end
  end

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else begin
      read_half <= hist_addr[0];
    end
  end

  assign hist_rdata = read_half ? history_rdata[63:32] : history_rdata[31:0];

  // HISTORY MEMORY
  assign history_enable = writing | read_start;
  assign history_write  = writing;
  assign history_entry  = writing ? {frames[4:0], write_item} : hist_addr[8:1];

  edm_sram_history #(.GROUP(GROUP)) u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .en         (history_enable),
    .we         (history_write),
    .addr       (history_entry),
    .wdata      (history_wdata),
    .rdata      (history_rdata),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_history)
  );

endmodule
