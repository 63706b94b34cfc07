// Register ring shift register, command strobe and request side of the core handshake.
module edm_ring #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  shift_slot,
  input  logic        ring_load,
  input  logic        ring_din,
  output logic        ring_dout,
  input  logic        core_ready,
  output logic        req,
  output logic        cmd_write,
  output logic [13:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        ack,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] STATUS_DONE    = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_ERROR   = 2'b11;

  typedef enum logic [1:0] {
    IDLE,      // no access pending
    WAIT,      // accepted, core not yet seen out of reset
    REQUEST,   // request raised, waiting for acknowledge
    DRAIN      // answered, waiting for acknowledge to fall
  } state_t;

  logic clk_ctrl;
  logic clk_command;
  logic clk_result;

  logic [47:0] shift;
  state_t      state;
  logic [1:0]  wait_count;
  logic        result_valid;
  logic [1:0]  result_status;
  logic [31:0] result_data;
  logic        ack_sync;

  logic        strobe;
  logic        ring_idle;
  logic [1:0]  operation;
  logic        accept;
  logic        answer;
  logic        core_lost;
  logic        wait_expired;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP), .OPEN_IN_RESET(1'b0)) u_gate_command (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (accept),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_command)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (answer | core_lost | wait_expired),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_result)
  );

  // ACKNOWLEDGE FROM THE CORE
  // The synchronizer resets to 0. A ring reset lasts long enough for the core
  // to see it and drop its acknowledge, so the acknowledge is low by the time
  // the ring leaves reset.
  edm_sync #(.GROUP(GROUP)) u_sync_ack (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .data_in    (ack),
    .data_out   (ack_sync)
  );

  // STROBE DECODE
  assign strobe       = ring_load;
  assign operation    = shift[47:46];
  assign ring_idle    = (state == IDLE) & ~ack_sync;
  assign accept       = strobe & ring_idle & (operation == 2'b01 || operation == 2'b10);
  assign answer       = (state == REQUEST) & core_ready & ack_sync;
  assign core_lost    = (state == REQUEST) & ~core_ready;
  assign wait_expired = (state == WAIT) & ~core_ready & (wait_count == 2'd3);

  // SHIFT REGISTER
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (!strobe) begin
      shift <= {shift[46:0], ring_din};
    end else if (!ring_idle) begin
      shift <= {STATUS_REFUSED, cmd_addr, 32'h0};
    end else if (result_valid) begin
      shift <= {result_status, cmd_addr, result_data};
    end else begin
      shift <= '0;
    end
  end

  assign ring_dout = shift[47];

  // ACCESS STATE
  // A request is raised only once the core is seen out of reset. An access
  // that waits longer than the synchronizer needs to show a released core
  // was accepted during a core reset and ends with status error.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      req          <= 1'b0;
      wait_count   <= 2'd0;
      result_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (strobe && ring_idle) begin
            result_valid <= 1'b0;
          end
          if (accept) begin
            wait_count <= 2'd0;
            if (core_ready) begin
              state <= REQUEST;
              req   <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (core_ready) begin
            state <= REQUEST;
            req   <= 1'b1;
          end else if (wait_expired) begin
            state        <= IDLE;
            result_valid <= 1'b1;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end
        REQUEST: begin
          if (core_lost || answer) begin
            state <= DRAIN;
            req   <= 1'b0;
          end
        end
        DRAIN: begin
          if (!ack_sync) begin
            state        <= IDLE;
            result_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result_status <= 2'b00;
      result_data   <= '0;
    end else if (answer && !rsp_error) begin
      result_status <= STATUS_DONE;
      result_data   <= rsp_rdata;
    end else begin
      result_status <= STATUS_ERROR;
      result_data   <= '0;
    end
  end

  // COMMAND
  // These registers have no reset, so neither reset can change them while
  // the core samples them. They load only while the handshake is idle.
  always_ff @(posedge clk_command) begin
    cmd_write <= (operation == 2'b10);
    cmd_addr  <= shift[45:32];
    cmd_wdata <= shift[31:0];
  end

endmodule
