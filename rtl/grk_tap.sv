// ----------------------------------------------------------------------------
// grk_tap.sv
// IEEE 1149.1 test access port
// ----------------------------------------------------------------------------

module grk_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       scan_mode,
  output logic       mbist_request,
  input  logic       mbist_done,
  input  logic       mbist_pass,
  input  logic       mbist_failed,
  input  logic [3:0] mbist_index
);

  // ==========================================================================
  // Controller states and instructions
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_SCAN_MODE    = 4'b1001;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;

  localparam logic [31:0] IDCODE_VALUE    = 32'h16B4B001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic        select_idcode;
  logic        select_start;
  logic        select_scan;
  logic        select_status;
  logic        start_write;
  logic        done_sync;
  logic        done_blocked;
  logic        done_seen;

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The reset is asynchronous and unsynchronized, so that the first TMS edge
  // after its release is already taken.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= IR_CAPTURE;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_start  = (instruction == IR_MBIST_START);
  assign select_scan   = (instruction == IR_SCAN_MODE);
  assign select_status = (instruction == IR_MBIST_STATUS);

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Status bits other than done are held data, read only while done is seen.
  always_comb begin
    dr_capture = 32'd0;
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_start) begin
      dr_capture[0] = mbist_request;
    end else if (select_scan) begin
      dr_capture[0] = scan_mode;
    end else if (select_status) begin
      dr_capture[7:0] = done_seen ? {1'b0, mbist_index, mbist_failed, mbist_pass, 1'b1} : 8'd0;
    end
  end

  // One shift register serves every length: TDI enters at bit 31, 7 or 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[31:1]};
      if (select_status) begin
        dr_shift[7] <= tdi;
      end else if (!select_idcode) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // ==========================================================================
  // Private registers
  // ==========================================================================

  assign start_write = (state == UPDATE_DR) & select_start;

  // Both clear at the edge that enters Test-Logic-Reset through TMS, as
  // trst_n clears them, so that a tck stopped in that state leaves them 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
      scan_mode     <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      mbist_request <= 1'b0;
      scan_mode     <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_start) begin
        mbist_request <= dr_shift[0];
      end
      if (select_scan) begin
        scan_mode <= dr_shift[0];
      end
    end
  end

  // ==========================================================================
  // MBIST done
  // ==========================================================================

  grk_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // A new request hides done until the previous run's done has been seen
  // low, so that a second run never reports the first run's flag.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_blocked <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      done_blocked <= 1'b0;
    end else if (start_write && dr_shift[0] && !mbist_request) begin
      done_blocked <= 1'b1;
    end else if (!done_sync) begin
      done_blocked <= 1'b0;
    end
  end

  assign done_seen = done_sync & ~done_blocked;

  // ==========================================================================
  // Test data output
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
