// March C- memory BIST of all nine macros at once through their BIST ports.
module edm_bist #(
  parameter int GROUP = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] shift_slot,
  input  logic       start,
  input  logic       bist_mode,      // synchronized pin
  output logic       bist_en,
  output logic       bist_we,
  output logic       bist_re,
  output logic [9:0] bist_addr,
  output logic       bist_bg,
  input  logic [8:0] bist_fail,
  output logic       busy,
  output logic       done,
  output logic [8:0] fail
);

  // Cycles from the last read to its compare result, with margin
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,      // not running
    QUIET,     // units stopped, BIST ports not yet selected
    ENTER,     // BIST ports selected, enables still low
    MARCH,     // march elements
    LEAVE,     // enables low, BIST ports still selected
    DRAIN      // BIST ports released, last compares arriving
  } state_t;

  logic clk_ctrl;

  state_t     state;
  logic [2:0] element;     // 0 w0 up, 1 r0w1 up, 2 r1w0 up, 3 r0w1 down, 4 r1w0 down, 5 r0 down
  logic       write_phase;
  logic [9:0] address;
  logic [3:0] count;
  logic       bist_mode_q;

  logic       run;
  logic       descending;
  logic       read_value;
  logic       has_read;
  logic       has_write;
  logic       last_address;
  logic       step_done;

  // CLOCK GATE
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  // START
  assign run = (start | (bist_mode & ~bist_mode_q)) & (state == IDLE);

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
    end
  end

  // MARCH ELEMENTS
  assign descending   = (element >= 3'd3);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign has_read     = (element != 3'd0);
  assign has_write    = (element != 3'd5);
  assign last_address = descending ? (address == 10'd0) : (address == 10'd1023);
  assign step_done    = ~has_read | ~has_write | write_phase;

  // SEQUENCER
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      write_phase <= 1'b0;
      address     <= '0;
      count       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= QUIET;
            count <= 4'd0;
          end
        end
        QUIET: begin
          count <= count + 4'd1;
          if (count == 4'd1) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          state       <= MARCH;
          element     <= 3'd0;
          write_phase <= 1'b0;
          address     <= 10'd0;
        end
        MARCH: begin
          if (!step_done) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
            end else begin
              element <= element + 3'd1;
              address <= (element >= 3'd2) ? 10'd1023 : 10'd0;
            end
          end
        end
        LEAVE: begin
          state <= DRAIN;
          count <= 4'd0;
        end
        DRAIN: begin
          count <= count + 4'd1;
          if (count == DRAIN_CYCLES) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BIST BUS
  // The memory enables are low for a cycle on either side of every change
  // of bist_en (ENTER and LEAVE), as the macros require.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_we   <= 1'b0;
      bist_re   <= 1'b0;
      bist_addr <= '0;
      bist_bg   <= 1'b0;
    end else begin
      bist_en   <= (state == ENTER) | (state == MARCH) | (state == LEAVE);
      bist_we   <= (state == MARCH) & has_write & (~has_read | write_phase);
      bist_re   <= (state == MARCH) & has_read & ~write_phase;
      bist_addr <= address;
      bist_bg   <= (write_phase | ~has_read) ? (~read_value & (element != 3'd0)) : read_value;
    end
  end

  // RESULT
  // The flags stay on the ungated clock, so that a simulation that starts in
  // reset with no edge on it still clears them at the first clock.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (run) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      fail <= fail | bist_fail;
      if (state == DRAIN && count == DRAIN_CYCLES) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
