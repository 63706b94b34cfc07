// Register file and ring access execution in the core clock domain.
module edm_regs #(
  parameter int GROUP = 0,
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  shift_slot,

  // ring handshake
  input  logic        ring_reset_n,     // ring reset, synchronized
  input  logic        req,
  input  logic        cmd_write,
  input  logic [13:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        ack,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  // configuration
  output logic        cfg_enable,
  output logic [12:0] cfg_shots,
  output logic [15:0] cfg_meas_delay,
  output logic [15:0] cfg_ref_delay,
  output logic [11:0] cfg_meas_offset,
  output logic [11:0] cfg_ref_offset,
  output logic [31:0] cfg_threshold,
  output logic [15:0] cfg_gate,
  output logic [7:0]  cfg_alpha,
  output logic [7:0]  cfg_beta,
  output logic        track_clear,
  output logic        bist_start,

  // status
  input  logic        capture_busy,
  input  logic        frame_open,
  input  logic        processing_busy,
  input  logic        trig_ignored,
  input  logic        overrun,
  input  logic [15:0] frames,
  input  logic [15:0] fit_cycles,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [8:0]  bist_fail,

  // buffer read port
  output logic        rb_req,
  output logic [12:0] rb_addr,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,

  // template memory
  output logic        tmpl_req,
  output logic        tmpl_we,
  output logic [7:0]  tmpl_addr,
  output logic [15:0] tmpl_wdata,
  input  logic        tmpl_ack,
  input  logic [15:0] tmpl_rdata,

  // correlation memory
  output logic        cmem_req,
  output logic [9:0]  cmem_addr,
  input  logic        cmem_ack,
  input  logic [31:0] cmem_rdata,

  // history memory
  output logic        hist_req,
  output logic [8:0]  hist_addr,
  input  logic        hist_ack,
  input  logic [31:0] hist_rdata
);

  localparam logic [31:0] LATENCY = 32'd10240;

  localparam logic [4:0] ADDR_ID           = 5'h00;
  localparam logic [4:0] ADDR_CTRL         = 5'h01;
  localparam logic [4:0] ADDR_STATUS       = 5'h02;
  localparam logic [4:0] ADDR_SHOTS        = 5'h03;
  localparam logic [4:0] ADDR_MEAS_DELAY   = 5'h04;
  localparam logic [4:0] ADDR_REF_DELAY    = 5'h05;
  localparam logic [4:0] ADDR_MEAS_OFFSET  = 5'h06;
  localparam logic [4:0] ADDR_REF_OFFSET   = 5'h07;
  localparam logic [4:0] ADDR_THRESHOLD    = 5'h08;
  localparam logic [4:0] ADDR_GATE         = 5'h09;
  localparam logic [4:0] ADDR_GAINS        = 5'h0A;
  localparam logic [4:0] ADDR_TRIG_IGNORED = 5'h0B;
  localparam logic [4:0] ADDR_OVERRUNS     = 5'h0C;
  localparam logic [4:0] ADDR_FRAMES       = 5'h0D;
  localparam logic [4:0] ADDR_BIST_RESULT  = 5'h0E;
  localparam logic [4:0] ADDR_LATENCY      = 5'h0F;
  localparam logic [4:0] ADDR_FIT_CYCLES   = 5'h10;

  typedef enum logic [1:0] {
    IDLE,       // waiting for a new request
    EXECUTE,    // decoding the accepted access
    MEMORY,     // waiting for a unit to serve a memory window
    ANSWER      // acknowledge high until the request falls
  } state_t;

  logic clk_ctrl;
  logic clk_response;
  logic clk_memory;

  logic        req_sync;
  state_t      state;
  logic        armed;
  logic [15:0] trig_ignored_count;
  logic [15:0] overrun_count;

  logic        execute;
  logic        abort;
  logic        reg_window;
  logic        reg_mapped;
  logic        reg_writable;
  logic        reg_write;
  logic        tmpl_window;
  logic        cmem_window;
  logic        hist_window;
  logic        meas_window;
  logic        ref_window;
  logic        buffers_free;
  logic        memory_start;
  logic        memory_error;
  logic        memory_ack;
  logic [31:0] memory_rdata;
  logic [31:0] reg_rdata;
  logic        ctrl_write;
  logic        units_idle;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP), .OPEN_IN_RESET(1'b0)) u_gate_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (execute | memory_ack),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_response)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (memory_start),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_memory)
  );

  // REQUEST FROM THE RING
  // The synchronizer resets to 1, so after a core reset a request is taken
  // only once it has been seen low. A request raised before the reset has
  // then been ended by the ring with status error and is never carried out.
  edm_sync #(.GROUP(GROUP), .RESET_VALUE(1'b1)) u_sync_req (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .data_in    (req),
    .data_out   (req_sync)
  );

  // ADDRESS DECODE
  assign execute = (state == EXECUTE);
  assign abort   = ~ring_reset_n;

  assign reg_window   = (cmd_addr[13:5] == 9'h000);
  assign reg_mapped   = reg_window & (cmd_addr[4:0] <= ADDR_FIT_CYCLES);
  assign reg_writable = (cmd_addr[4:0] == ADDR_CTRL)
                      | ((cmd_addr[4:0] >= ADDR_SHOTS) & (cmd_addr[4:0] <= ADDR_OVERRUNS));
  assign reg_write    = execute & ~abort & cmd_write & reg_mapped & reg_writable;

  assign tmpl_window = (cmd_addr[13:8] == 6'b00_0100);
  assign cmem_window = (cmd_addr[13:10] == 4'b0010);
  assign hist_window = (cmd_addr[13:9] == 5'b01000);
  assign meas_window = (cmd_addr[13:12] == 2'b10);
  assign ref_window  = (cmd_addr[13:9] == 5'b11000);

  assign buffers_free = ~cfg_enable & ~capture_busy & ~processing_busy;

  always_comb begin
    memory_error = 1'b0;
    if (bist_busy) begin
      memory_error = 1'b1;
    end else if ((cmem_window || hist_window) && cmd_write) begin
      memory_error = 1'b1;
    end else if (meas_window || ref_window) begin
      memory_error = cmd_write | ~buffers_free;
    end
  end

  assign memory_start = execute & ~abort & ~memory_error
                      & (tmpl_window | cmem_window | hist_window | meas_window | ref_window);

  // REGISTER READ
  always_comb begin
    reg_rdata = '0;
    case (cmd_addr[4:0])
      ADDR_ID:           reg_rdata = {24'hED0A01, 8'(LANES)};
      ADDR_CTRL:         reg_rdata = {31'b0, cfg_enable};
      ADDR_STATUS:       reg_rdata = {26'b0, |bist_fail, bist_done, bist_busy, processing_busy, frame_open, capture_busy};
      ADDR_SHOTS:        reg_rdata = {19'b0, cfg_shots};
      ADDR_MEAS_DELAY:   reg_rdata = {16'b0, cfg_meas_delay};
      ADDR_REF_DELAY:    reg_rdata = {16'b0, cfg_ref_delay};
      ADDR_MEAS_OFFSET:  reg_rdata = {20'b0, cfg_meas_offset};
      ADDR_REF_OFFSET:   reg_rdata = {20'b0, cfg_ref_offset};
      ADDR_THRESHOLD:    reg_rdata = cfg_threshold;
      ADDR_GATE:         reg_rdata = {16'b0, cfg_gate};
      ADDR_GAINS:        reg_rdata = {16'b0, cfg_beta, cfg_alpha};
      ADDR_TRIG_IGNORED: reg_rdata = {16'b0, trig_ignored_count};
      ADDR_OVERRUNS:     reg_rdata = {16'b0, overrun_count};
      ADDR_FRAMES:       reg_rdata = {16'b0, frames};
      ADDR_BIST_RESULT:  reg_rdata = {15'b0, bist_done, 7'b0, bist_fail};
      ADDR_LATENCY:      reg_rdata = LATENCY;
      ADDR_FIT_CYCLES:   reg_rdata = {16'b0, fit_cycles};
      default:           reg_rdata = '0;
    endcase
  end

  // MEMORY ANSWERS
  always_comb begin
    memory_ack   = 1'b0;
    memory_rdata = '0;
    if (state == MEMORY) begin
      if (tmpl_req && tmpl_ack) begin
        memory_ack   = 1'b1;
        memory_rdata = tmpl_we ? 32'h0 : {16'b0, tmpl_rdata};
      end else if (cmem_req && cmem_ack) begin
        memory_ack   = 1'b1;
        memory_rdata = cmem_rdata;
      end else if (hist_req && hist_ack) begin
        memory_ack   = 1'b1;
        memory_rdata = hist_rdata;
      end else if (rb_req && rb_ack) begin
        memory_ack   = 1'b1;
        memory_rdata = rb_rdata;
      end
    end
  end

  // ACCESS STATE
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      ack   <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      armed <= armed | ~req_sync;
      ack   <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (req_sync && armed) begin
            state <= EXECUTE;
            armed <= 1'b0;
          end
        end
        EXECUTE: begin
          if (memory_start) begin
            state <= MEMORY;
          end else begin
            state <= ANSWER;
            ack   <= 1'b1;
          end
        end
        MEMORY: begin
          if (memory_ack) begin
            state <= ANSWER;
            ack   <= 1'b1;
          end
        end
        ANSWER: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE
  // No reset here, so a core reset that drops the acknowledge while the ring
  // side is still taking the answer leaves it the value that was read.
  always_ff @(posedge clk_response) begin
    if (memory_ack) begin
      rsp_error <= 1'b0;
      rsp_rdata <= memory_rdata;
    end else if (reg_window) begin
      rsp_error <= ~reg_mapped | (cmd_write & ~reg_writable);
      rsp_rdata <= (cmd_write || !reg_mapped) ? 32'h0 : reg_rdata;
    end else begin
      rsp_error <= ~memory_start;
      rsp_rdata <= '0;
    end
  end

  // MEMORY REQUESTS
  // A request is dropped when a ring reset discards the access. A unit that
  // had already taken it still answers, and that answer is ignored outside
  // the MEMORY state.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_req <= 1'b0;
      cmem_req <= 1'b0;
      hist_req <= 1'b0;
      rb_req   <= 1'b0;
    end else if (abort || memory_ack) begin
      tmpl_req <= 1'b0;
      cmem_req <= 1'b0;
      hist_req <= 1'b0;
      rb_req   <= 1'b0;
    end else if (memory_start) begin
      tmpl_req <= tmpl_window;
      cmem_req <= cmem_window;
      hist_req <= hist_window;
      rb_req   <= meas_window | ref_window;
    end
  end

  always_ff @(posedge clk_memory or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_we    <= 1'b0;
      tmpl_addr  <= '0;
      tmpl_wdata <= '0;
      cmem_addr  <= '0;
      hist_addr  <= '0;
      rb_addr    <= '0;
    end else begin
      tmpl_we    <= cmd_write;
      tmpl_addr  <= cmd_addr[7:0];
      tmpl_wdata <= cmd_wdata[15:0];
      cmem_addr  <= cmd_addr[9:0];
      hist_addr  <= cmd_addr[8:0];
      rb_addr    <= meas_window ? {1'b0, cmd_addr[11:0]} : {1'b1, 3'b000, cmd_addr[8:0]};
    end
  end

  // CONFIGURATION REGISTERS
  // These stay on the ungated clock although they seldom load. Their reset
  // values are not zero, and a two-state simulator that starts with the reset
  // already low applies them only at a clock edge.
  assign ctrl_write = reg_write & (cmd_addr[4:0] == ADDR_CTRL);

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_shots       <= 13'd1;
      cfg_meas_delay  <= '0;
      cfg_ref_delay   <= '0;
      cfg_meas_offset <= '0;
      cfg_ref_offset  <= '0;
      cfg_threshold   <= 32'd1;
      cfg_gate        <= 16'd640;
      cfg_alpha       <= 8'h80;
      cfg_beta        <= 8'h20;
    end else if (reg_write) begin
      case (cmd_addr[4:0])
        ADDR_CTRL:        cfg_enable      <= cmd_wdata[0];
        ADDR_SHOTS:       cfg_shots       <= cmd_wdata[12:0];
        ADDR_MEAS_DELAY:  cfg_meas_delay  <= cmd_wdata[15:0];
        ADDR_REF_DELAY:   cfg_ref_delay   <= cmd_wdata[15:0];
        ADDR_MEAS_OFFSET: cfg_meas_offset <= cmd_wdata[11:0];
        ADDR_REF_OFFSET:  cfg_ref_offset  <= cmd_wdata[11:0];
        ADDR_THRESHOLD:   cfg_threshold   <= cmd_wdata;
        ADDR_GATE:        cfg_gate        <= cmd_wdata[15:0];
        ADDR_GAINS: begin
          cfg_alpha <= cmd_wdata[7:0];
          cfg_beta  <= cmd_wdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMAND PULSES
  assign units_idle = ~capture_busy & ~frame_open & ~processing_busy & ~bist_busy;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      track_clear <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      track_clear <= ctrl_write & cmd_wdata[1];
      bist_start  <= ctrl_write & cmd_wdata[2] & units_idle;
    end
  end

  // EVENT COUNTERS
  // A write clears a counter. An event in the same cycle is counted after
  // the clear, so it is never lost.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      trig_ignored_count <= '0;
      overrun_count      <= '0;
    end else begin
      if (reg_write && cmd_addr[4:0] == ADDR_TRIG_IGNORED) begin
        trig_ignored_count <= {15'b0, trig_ignored};
      end else if (trig_ignored && trig_ignored_count != 16'hFFFF) begin
        trig_ignored_count <= trig_ignored_count + 16'd1;
      end
      if (reg_write && cmd_addr[4:0] == ADDR_OVERRUNS) begin
        overrun_count <= {15'b0, overrun};
      end else if (overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

endmodule
