// ----------------------------------------------------------------------------
// grk_mbist.sv
// March C- controller for all macros
// ----------------------------------------------------------------------------

module grk_mbist (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_late_n,

  input  logic                       mbist_request,
  output logic                       mbist_req,
  input  logic                       mbist_grant,

  output grk_pkg::mbist_bus_t        mbist,
  input  logic [grk_pkg::MACROS-1:0] mbist_fail,
  output logic                       mbist_active,
  output logic                       mbist_end,

  output logic                       mbist_done,
  output logic                       mbist_pass,
  output logic                       mbist_failed,
  output logic [3:0]                 mbist_index,

  output logic                       status_pass,
  output logic                       status_failed,
  output logic [3:0]                 status_index
);

  // ==========================================================================
  // Run states
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    PENDING,
    HOLD,
    OPEN,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    CLOSE
  } state_t;

  localparam logic [2:0] HOLD_CYCLES    = 3'd4;
  localparam logic [2:0] OPEN_CYCLES    = 3'd2;
  localparam logic [2:0] ENABLE_CYCLES  = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES   = 3'd2;
  localparam logic [2:0] DISABLE_CYCLES = 3'd4;

  state_t     state;
  state_t     state_next;
  logic [2:0] wait_count;
  logic [2:0] wait_next;
  logic       wait_over;

  logic       request;
  logic       request_low;
  logic       finished;
  logic       aborted;

  logic       port_b;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       op_read;
  logic       op_data;
  logic       element_down;
  logic       element_last_op;
  logic       element_end;
  logic       next_down;

  logic       active_q;
  logic       en_q;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic       port_b_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       clear_q;
  logic       result_valid;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  grk_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_request),
    .q     (request)
  );

  assign request_low = ~request;

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  assign wait_over = (wait_count == 3'd0);

  always_comb begin
    state_next = state;
    wait_next  = wait_over ? 3'd0 : wait_count - 3'd1;

    case (state)
      IDLE: begin
        if (request && !finished) begin
          state_next = PENDING;
        end
      end

      PENDING: begin
        if (request_low) begin
          state_next = IDLE;
        end else if (mbist_grant) begin
          state_next = HOLD;
          wait_next  = HOLD_CYCLES - 3'd1;
        end
      end

      HOLD: begin
        if (request_low) begin
          state_next = CLOSE;
        end else if (wait_over) begin
          state_next = OPEN;
          wait_next  = OPEN_CYCLES - 3'd1;
        end
      end

      OPEN: begin
        if (request_low) begin
          state_next = DISABLE;
          wait_next  = DISABLE_CYCLES - 3'd1;
        end else if (wait_over) begin
          state_next = ENABLE;
          wait_next  = ENABLE_CYCLES - 3'd1;
        end
      end

      ENABLE: begin
        if (request_low) begin
          state_next = DRAIN;
          wait_next  = DRAIN_CYCLES - 3'd1;
        end else if (wait_over) begin
          state_next = MARCH;
        end
      end

      MARCH: begin
        if (request_low || (element_end && port_b && element == 3'd5)) begin
          state_next = DRAIN;
          wait_next  = DRAIN_CYCLES - 3'd1;
        end
      end

      DRAIN: begin
        if (wait_over) begin
          state_next = DISABLE;
          wait_next  = DISABLE_CYCLES - 3'd1;
        end
      end

      DISABLE: begin
        if (wait_over) begin
          state_next = CLOSE;
        end
      end

      CLOSE: begin
        state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 3'd0;
    end else begin
      state      <= state_next;
      wait_count <= wait_next;
    end
  end

  // A request that falls at any time after the grant aborts the run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (state == PENDING) begin
      aborted <= 1'b0;
    end else if (request_low) begin
      aborted <= 1'b1;
    end
  end

  // A finished run is not repeated until the request has been withdrawn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else if (request_low) begin
      finished <= 1'b0;
    end else if (state == CLOSE && !aborted) begin
      finished <= 1'b1;
    end
  end

  // ==========================================================================
  // March C- element and address
  // ==========================================================================

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_down    = (element == 3'd3) || (element == 3'd4);
  assign element_last_op = (element == 3'd0) || (element == 3'd5) || second_op;
  assign element_end     = element_last_op && (address == (element_down ? 8'd0 : 8'd255));
  assign next_down       = (element == 3'd2) || (element == 3'd3);

  assign op_read = (element != 3'd0) && !second_op;
  assign op_data = ((element == 3'd2) || (element == 3'd4)) ^ second_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b    <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 8'd0;
    end else if (state != MARCH) begin
      port_b    <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 8'd0;
    end else if (!element_last_op) begin
      second_op <= 1'b1;
    end else if (!element_end) begin
      second_op <= 1'b0;
      address   <= element_down ? address - 8'd1 : address + 8'd1;
    end else if (element == 3'd5) begin
      port_b    <= 1'b1;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 8'd0;
    end else begin
      element   <= element + 3'd1;
      second_op <= 1'b0;
      address   <= next_down ? 8'd255 : 8'd0;
    end
  end

  // ==========================================================================
  // Bus register
  // ==========================================================================

  // BIST_EN takes the late reset, so that on a reset abort BIST_MEN has been
  // 0 for one cycle when BIST_EN falls.
  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= (state == ENABLE) || (state == MARCH) || (state == DRAIN);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      men_q    <= 1'b0;
      wen_q    <= 1'b0;
      ren_q    <= 1'b0;
      port_b_q <= 1'b0;
      addr_q   <= 8'd0;
      data_q   <= 1'b0;
      clear_q  <= 1'b0;
    end else begin
      active_q <= (state == OPEN) || (state == ENABLE) || (state == MARCH) ||
                  (state == DRAIN) || (state == DISABLE);
      men_q    <= (state == MARCH) && request;
      wen_q    <= !op_read;
      ren_q    <= op_read;
      port_b_q <= port_b;
      addr_q   <= address;
      data_q   <= op_data;
      clear_q  <= (state == OPEN);
    end
  end

  always_comb begin
    mbist        = '0;
    mbist.active = active_q;
    mbist.en     = en_q;
    mbist.men    = men_q;
    mbist.wen    = wen_q;
    mbist.ren    = ren_q;
    mbist.port_b = port_b_q;
    mbist.addr   = addr_q;
    mbist.data   = data_q;
    mbist.clear  = clear_q;
  end

  // ==========================================================================
  // Handshake with the sequencer
  // ==========================================================================

  // The status flag rises on the grant, ten cycles ahead of the first macro
  // access, so the register file sees it before any table word changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_req    <= 1'b0;
      mbist_active <= 1'b0;
      mbist_end    <= 1'b0;
    end else begin
      mbist_req    <= (state_next != IDLE);
      mbist_active <= (state_next != IDLE) && (state_next != PENDING);
      mbist_end    <= (state == CLOSE);
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // The result registers change only at the end of a passed or failed run,
  // one cycle before done rises. Neither a core reset nor the start of a run
  // changes them, so that the TAP, whose copy of done falls two tck edges
  // after done, never captures them under that copy while they change. They
  // have no reset: done qualifies them.
  always_ff @(posedge clk) begin
    if (state == CLOSE && !aborted) begin
      mbist_pass   <= (mbist_fail == '0);
      mbist_failed <= (mbist_fail != '0);
      mbist_index  <= 4'd0;
      for (int macro = grk_pkg::MACROS - 1; macro >= 0; macro--) begin
        if (mbist_fail[macro]) begin
          mbist_index <= 4'(macro);
        end
      end
    end
  end

  // The register file reads the result from the end of the run until a core
  // reset or the start of the next run, and 0 otherwise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (state == HOLD) begin
      result_valid <= 1'b0;
    end else if (state == CLOSE && !aborted) begin
      result_valid <= 1'b1;
    end
  end

  assign status_pass   = mbist_pass & result_valid;
  assign status_failed = mbist_failed & result_valid;
  assign status_index  = mbist_index & {4{result_valid}};

  // Done leaves from a register, since the TAP synchronizes it into tck.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= finished & request;
    end
  end

endmodule
