// ----------------------------------------------------------------------------
// grk_mbist_tb.sv
// MBIST run through the TAP of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Stuck bit in the kit's SRAM model
// ============================================================================

// Bound into every core of the kit's behavioural SRAM model. The instance
// named by +mbist_fault holds one bit of its storage at a fixed value. The bit
// is set again on every falling clock edge, after the write of the rising
// edge has landed, so every read sees the stuck value.
module grk_mbist_stuck_bit #(
  parameter int WIDTH        = 8,
  parameter int ADDRESS_BITS = 8
) (
  input logic clock_a,
  input logic clock_b,
  ref   logic [WIDTH-1:0] storage [0:2**ADDRESS_BITS-1]
);

  string macro;
  string target;
  int    address;
  int    position;
  int    value;
  bit    armed = 1'b0;

  initial begin
    macro = $sformatf("%m");
    for (int dots = 0; dots < 2; dots++) begin
      int cut;
      cut = 0;
      for (int i = 0; i < macro.len(); i++) begin
        cut = (macro[i] == ".") ? i : cut;
      end
      macro = macro.substr(0, cut - 1);
    end

    if ($value$plusargs("mbist_fault=%s", target) && macro == {"grk_mbist_tb.u_dut.", target}) begin
      address  = 0;
      position = 0;
      value    = 1;
      void'($value$plusargs("mbist_fault_address=%d", address));
      void'($value$plusargs("mbist_fault_bit=%d", position));
      void'($value$plusargs("mbist_fault_value=%d", value));
      if (address < 0 || address >= 2**ADDRESS_BITS || position < 0 || position >= WIDTH) begin
        $error("mbist-sim: %0s has %0d words of %0d bits, no bit %0d at address %0d", target,
               2**ADDRESS_BITS, WIDTH, position, address);
      end else begin
        armed = 1'b1;
        grk_mbist_tb.faults_armed++;
        storage[address][position] = value[0];
        $display("mbist-sim: bit %0d of address %0d in %0s stuck at %0d", position, address, target,
                 value[0]);
      end
    end
  end

  always @(negedge clock_a or negedge clock_b) begin
    if (armed) begin
      storage[address][position] = value[0];
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist grk_mbist_stuck_bit #(
  .WIDTH        (P_DATA_WIDTH),
  .ADDRESS_BITS (P_ADDR_WIDTH)
) u_stuck_bit (
  .clock_a (CLK_MUX),
  .clock_b (1'b0),
  .storage (memory)
);

bind SRAM_2P_behavioral_bm_bist grk_mbist_stuck_bit #(
  .WIDTH        (P_DATA_WIDTH),
  .ADDRESS_BITS (P_ADDR_WIDTH)
) u_stuck_bit (
  .clock_a (A_CLK_MUX),
  .clock_b (B_CLK_MUX),
  .storage (mem_arr)
);

// ============================================================================
// Testbench
// ============================================================================

module grk_mbist_tb;

  localparam real CLK_PERIOD   = 7.14;
  localparam real AXI_PERIOD   = 2.0 * CLK_PERIOD;
  localparam real TCK_PERIOD   = 50.0;
  localparam int  MBIST_LIMIT  = 20000;
  localparam int  POLL_LIMIT   = 2 * MBIST_LIMIT;
  localparam int  WAIT_LIMIT   = 64;
  localparam int  MACROS       = 14;

  localparam logic [31:0] AXI_ID = 32'h47524B01;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h01C;

  localparam int CTRL_TABLE_VALID   = 1;
  localparam int STATUS_MBIST       = 2;
  localparam int STATUS_CORE_RESET  = 1;

  `include "grk_netlist_ports.svh"
  `include "grk_tap_driver.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both core clocks change in one step, so the register file and the core
  // see their common rising edges in the same time slot.
  always begin
    #(CLK_PERIOD / 2.0);
    clk = ~clk;
    if (clk) begin
      axi_aclk = ~axi_aclk;
    end
  end

  // The phase of tck against clk is drawn from the seed
  real tck_phase;

  initial begin
    tck_phase = $urandom_range(0, 49999) / 1000.0;
    $display("mbist-sim: tck starts after %0.3f ns", tck_phase);
    #(tck_phase);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checks       = 0;
  int failures     = 0;
  int faults_armed = 0;

  task automatic fail(input string message);
    failures++;
    $display("mbist-sim: check failed at %t: %0s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  // update_cycle is the clk cycle count at the falling edge of tck in Update.
  // One more Run-Test/Idle cycle follows every scan, with TDO checked at 0.
  longint fall_cycle;

  always @(negedge tck) begin
    fall_cycle = cycle;
  end

  task automatic tap_scan_idle(input bit instruction, input int length, input logic [31:0] data_in,
                               output logic [31:0] data_out, output longint update_cycle);
    tap_scan(instruction, length, data_in, data_out);
    update_cycle = fall_cycle;
    tap_step(1'b0, 1'b0);
    tap_tdo_active += (tap_tdo !== 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    longint      update_cycle;
    tap_scan_idle(1'b1, 4, {28'b0, code}, captured, update_cycle);
    check(captured[3:0] === IR_CAPTURE,
          $sformatf("IR captures %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                          output longint update_cycle);
    tap_scan_idle(1'b0, length, data_in, data_out, update_cycle);
  endtask

  task automatic tap_idcode(input string when);
    logic [31:0] captured;
    longint      update_cycle;
    tap_data(32, 32'h0, captured, update_cycle);
    check(captured === IDCODE, $sformatf("IDCODE %0s reads %h, expected %h", when, captured, IDCODE));
  endtask

  // A bypass register delays TDI by one bit and captures 0
  task automatic tap_bypass(input logic [3:0] code);
    logic [31:0] pattern;
    logic [31:0] captured;
    longint      update_cycle;
    pattern = 32'hC5A3_96E1;
    tap_instruction(code);
    tap_data(24, pattern, captured, update_cycle);
    check(captured[23:0] === {pattern[22:0], 1'b0},
          $sformatf("instruction %b shifts %h out for %h in, expected a one-bit bypass", code,
                    captured[23:0], pattern[23:0]));
  endtask

  task automatic tap_mbist_status(output logic [7:0] status);
    logic [31:0] captured;
    longint      update_cycle;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(8, 32'h0, captured, update_cycle);
    status = captured[7:0];
  endtask

  task automatic tap_mbist_request(input logic level, output logic previous, output longint update_cycle);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_START);
    tap_data(1, {31'b0, level}, captured, update_cycle);
    previous = captured[0];
  endtask

  // ==========================================================================
  // AXI4-Lite access
  // ==========================================================================

  // Inputs change at 60% of an axi_aclk period and outputs are sampled 1 ns
  // later, away from every clk and axi_aclk edge.
  task automatic axi_point();
    @(posedge axi_aclk);
    #(0.6 * AXI_PERIOD);
  endtask

  typedef enum {ARREADY, RVALID, BVALID} handshake_t;

  function automatic logic handshake_level(input handshake_t handshake);
    case (handshake)
      ARREADY: return s_axi_arready;
      RVALID:  return s_axi_rvalid;
      default: return s_axi_bvalid;
    endcase
  endfunction

  task automatic axi_wait(input handshake_t handshake);
    int waited;
    waited = 0;
    #1;
    while (handshake_level(handshake) !== 1'b1 && waited < WAIT_LIMIT) begin
      axi_point();
      #1;
      waited++;
    end
    if (handshake_level(handshake) !== 1'b1) begin
      fail($sformatf("no %0s within %0d register-port cycles", handshake.name(), WAIT_LIMIT));
    end
  endtask

  // handshake_cycle is the clk cycle count at the edge that takes the read data
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output longint handshake_cycle);
    axi_point();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    axi_wait(ARREADY);
    axi_point();
    s_axi_arvalid = 1'b0;
    axi_wait(RVALID);
    data            = s_axi_rdata;
    handshake_cycle = cycle + 1;
    if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of %h responds %b, expected OKAY", address, s_axi_rresp));
    end
    axi_point();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    axi_point();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    waited        = 0;
    while (!(address_taken && data_taken) && waited < WAIT_LIMIT) begin
      #1;
      address_taken |= (s_axi_awvalid && s_axi_awready === 1'b1);
      data_taken    |= (s_axi_wvalid && s_axi_wready === 1'b1);
      axi_point();
      s_axi_awvalid = s_axi_awvalid && !address_taken;
      s_axi_wvalid  = s_axi_wvalid && !data_taken;
      waited++;
    end
    if (!(address_taken && data_taken)) begin
      fail($sformatf("write of %h not taken within %0d register-port cycles", address, WAIT_LIMIT));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    axi_wait(BVALID);
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of %h responds %b, expected OKAY", address, s_axi_bresp));
    end
    axi_point();
    s_axi_bready = 1'b0;
  endtask

  // ==========================================================================
  // Expected result
  // ==========================================================================

  string macro_names [MACROS] = '{"I0", "I1", "I2", "I3", "P0", "P1", "V0", "V1",
                                  "C0", "C1", "C2", "C3", "W0", "W1"};
  string expected_name;
  bit    expect_fail;
  int    expected_macro;

  task automatic check_result(input string port, input logic done, input logic passed, input logic failed,
                              input logic [3:0] macro);
    string macro_name;
    macro_name = (macro < MACROS) ? macro_names[macro] : "none";
    $display("mbist-sim: %0s status done %b pass %b fail %b macro %0d (%0s)", port, done, passed, failed,
             macro, macro_name);
    check(done === 1'b1, {port, " MBIST status done is not 1"});
    if (expect_fail) begin
      check(passed === 1'b0 && failed === 1'b1,
            $sformatf("%0s MBIST status pass %b fail %b, expected a fail", port, passed, failed));
      check(macro === 4'(expected_macro),
            $sformatf("%0s MBIST status names macro %0d, expected %0d (%0s)", port, macro,
                      expected_macro, expected_name));
    end else begin
      check(passed === 1'b1 && failed === 1'b0,
            $sformatf("%0s MBIST status pass %b fail %b, expected a pass", port, passed, failed));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  logic [31:0] axi_status;
  logic [7:0]  tap_status;
  logic        request;
  longint      start_cycle;
  longint      done_cycle;
  longint      read_cycle;
  longint      mbist_cycles;
  int          polls;

  initial begin
    $timeformat(-9, 2, " ns", 12);
    inputs_at_rest();

    // Expected outcome
    expect_fail    = 1'b0;
    expected_macro = -1;
    if (!$value$plusargs("mbist_expect=%s", expected_name)) begin
      expected_name = "pass";
    end
    if (expected_name != "pass") begin
      expect_fail = 1'b1;
      for (int m = 0; m < MACROS; m++) begin
        expected_macro = (macro_names[m] == expected_name) ? m : expected_macro;
      end
      if (expected_macro < 0) begin
        $error("mbist-sim: +mbist_expect=%0s names no macro (I0 to W1) and is not pass", expected_name);
        $finish;
      end
    end
    $display("mbist-sim: expecting %0s", expect_fail ? {"a fail of ", expected_name} : "a pass");

    // Resets, all three clocks running
    repeat (3) @(posedge tck);
    check(tdo === 1'b0, $sformatf("tdo is %b in TAP reset", tdo));
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge axi_aclk);
    axi_aresetn = 1'b1;
    repeat (8) @(posedge axi_aclk);

    // IDCODE after Test-Logic-Reset, then the instruction codes
    tap_step(1'b0, 1'b0);
    tap_idcode("after trst_n");
    tap_bypass(IR_BYPASS);
    tap_bypass(4'b0000);
    tap_bypass(4'b0110);
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_idcode("after five TMS ones");
    tap_instruction(IR_IDCODE);
    tap_idcode("by its code");

    // Register port before the run
    axi_read(REG_ID, value, read_cycle);
    check(value === AXI_ID, $sformatf("ID reads %h, expected %h", value, AXI_ID));
    axi_read(REG_STATUS, value, read_cycle);
    check(value[STATUS_MBIST] === 1'b0 && value[STATUS_CORE_RESET] === 1'b0,
          $sformatf("STATUS reads %h before the run", value));
    axi_read(REG_MBIST_STATUS, value, read_cycle);
    check(value[0] === 1'b0, $sformatf("MBIST_STATUS reads %h before the run, done set", value));
    axi_write(REG_CTRL, 32'h1 << CTRL_TABLE_VALID);
    axi_read(REG_CTRL, value, read_cycle);
    check(value === (32'h1 << CTRL_TABLE_VALID), $sformatf("CTRL reads %h after a write of 2", value));
    tap_mbist_status(tap_status);
    check(tap_status[0] === 1'b0, $sformatf("TAP MBIST_STATUS reads %b before the run, done set",
                                            tap_status));

    // Start
    tap_mbist_request(1'b1, request, start_cycle);
    check(request === 1'b0, $sformatf("MBIST_START reads %b before the run", request));

    // Active: ports held and the table invalid
    polls = 0;
    do begin
      axi_read(REG_STATUS, value, read_cycle);
      polls++;
    end while (value[STATUS_MBIST] !== 1'b1 && polls < WAIT_LIMIT);
    check(value[STATUS_MBIST] === 1'b1, "STATUS.mbist_active never seen after the start");
    check(dsp_ready === 1'b0 && path_ready === 1'b0 && wgt_valid === 1'b0,
          $sformatf("dsp_ready %b path_ready %b wgt_valid %b while MBIST is active", dsp_ready,
                    path_ready, wgt_valid));
    axi_read(REG_CTRL, value, read_cycle);
    check(value[CTRL_TABLE_VALID] === 1'b0, "CTRL.table_valid still set while MBIST is active");

    // Done, polled over the register port
    done_cycle = -1;
    do begin
      axi_read(REG_MBIST_STATUS, axi_status, read_cycle);
      done_cycle = (axi_status[0] === 1'b1) ? read_cycle : -1;
    end while (done_cycle < 0 && cycle - start_cycle < POLL_LIMIT);
    mbist_cycles = (done_cycle < 0) ? cycle - start_cycle : done_cycle - start_cycle;
    $display("mbist-sim: mbist_cycles %0d, from the MBIST_START update to the first read showing done",
             mbist_cycles);
    check(done_cycle >= 0, $sformatf("MBIST not done after %0d cycles", POLL_LIMIT));
    check(mbist_cycles < MBIST_LIMIT,
          $sformatf("MBIST took %0d cycles, limit %0d", mbist_cycles, MBIST_LIMIT));

    // Result over the register port
    check_result("AXI", axi_status[0], axi_status[1], axi_status[2], axi_status[7:4]);
    axi_read(REG_STATUS, value, read_cycle);
    check(value[STATUS_MBIST] === 1'b0, $sformatf("STATUS reads %h after the run, mbist_active set",
                                                  value));
    axi_read(REG_CTRL, value, read_cycle);
    check(value[CTRL_TABLE_VALID] === 1'b0, "CTRL.table_valid set after the run");

    // Result through the TAP, which must agree
    tap_mbist_status(tap_status);
    check_result("TAP", tap_status[0], tap_status[1], tap_status[2], tap_status[6:3]);
    check(tap_status[6:0] === {axi_status[7:4], axi_status[2:0]},
          $sformatf("TAP status %b and AXI status %h differ", tap_status, axi_status));

    // Request read back, and a second write of 1 leaves done as it is
    tap_mbist_request(1'b1, request, read_cycle);
    check(request === 1'b1, $sformatf("MBIST_START reads %b after the run", request));
    tap_mbist_status(tap_status);
    check(tap_status[0] === 1'b1, "TAP done cleared by a second write of 1 to MBIST_START");
    axi_read(REG_MBIST_STATUS, value, read_cycle);
    check(value[2:0] === axi_status[2:0],
          $sformatf("MBIST_STATUS reads %h after a second write of 1, was %h", value, axi_status));

    check(tap_tdo_active == 0, $sformatf("tdo not 0 outside Shift-IR and Shift-DR %0d times",
                                         tap_tdo_active));
    if ($test$plusargs("mbist_fault=")) begin
      check(faults_armed == 1, $sformatf("%0d macros matched +mbist_fault", faults_armed));
    end

    if (failures == 0) begin
      $display("mbist-sim: PASS, %0s, %0d checks, MBIST in %0d cycles", expect_fail ?
               {"fail of ", expected_name, " seen"} : "all macros pass", checks, mbist_cycles);
    end else begin
      $error("mbist-sim: FAIL, %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4.0 * POLL_LIMIT * CLK_PERIOD);
    $error("mbist-sim: FAIL, no end after %0.0f ns", $realtime);
    $finish;
  end

endmodule
