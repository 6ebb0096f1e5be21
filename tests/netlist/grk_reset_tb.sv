// ----------------------------------------------------------------------------
// grk_reset_tb.sv
// Four-state reset check of the control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module grk_reset_tb;

  localparam real CLK_PERIOD   = 7.14;
  localparam real TCK_PERIOD   = 50.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_START  = 8;
  localparam int  IDLE_CYCLES  = 64;

  `include "grk_netlist_ports.svh"
  `include "grk_tap_driver.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_aclk is clk divided by 2 with rising edges aligned; tck is unrelated.
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always @(posedge clk) axi_aclk <= ~axi_aclk;

  initial begin
    #(TCK_PERIOD / 3.0);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic checking = 1'b0;
  int   failures = 0;
  int   samples  = 0;

  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("%t reset-sim: %s is unknown (%b)", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_known("dsp_ready", dsp_ready);
      check_known("path_ready", path_ready);
      check_known("wgt_valid", wgt_valid);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("scan_out", scan_out);
      if (s_axi_bvalid === 1'b1) begin
        check_known("s_axi_bresp", s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1) begin
        check_known("s_axi_rresp", s_axi_rresp);
      end
      if (wgt_valid === 1'b1) begin
        check_known("wgt_last", wgt_last);
      end
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      check_known("tdo", tdo);
    end
  end

  // ==========================================================================
  // Inputs at rest
  // ==========================================================================

  // +x_input=NAME leaves one reset or valid input unknown, to show that the
  // check catches what follows from it.
  string x_input;

  initial begin
    if (!$value$plusargs("x_input=%s", x_input)) begin
      x_input = "";
    end

    inputs_at_rest();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    case (x_input)
      "":            ;
      "rst_n":       rst_n = 1'bx;
      "axi_aresetn": axi_aresetn = 1'bx;
      "trst_n":      trst_n = 1'bx;
      "dsp_valid":   dsp_valid = 1'bx;
      "path_valid":  path_valid = 1'bx;
      "s_axi_arvalid": s_axi_arvalid = 1'bx;
      default: begin
        $error("reset-sim: +x_input=%s names no input of this bench", x_input);
        $finish;
      end
    endcase
  end

  // ==========================================================================
  // Register port and TAP accesses
  // ==========================================================================

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axi_aclk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_aclk); while (s_axi_arready !== 1'b1);
    @(negedge axi_aclk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge axi_aclk);
    data = s_axi_rdata;
    @(posedge axi_aclk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_aclk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    fork
      begin
        do @(posedge axi_aclk); while (s_axi_awready !== 1'b1);
        @(negedge axi_aclk);
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge axi_aclk); while (s_axi_wready !== 1'b1);
        @(negedge axi_aclk);
        s_axi_wvalid = 1'b0;
      end
    join
    while (s_axi_bvalid !== 1'b1) @(posedge axi_aclk);
    @(posedge axi_aclk);
  endtask

  task automatic tap_idcode(output logic [31:0] code);
    tap_step(1'b0, 1'b0);
    tap_scan(1'b0, 32, '0, code);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] id;
  logic [31:0] idcode;

  initial begin
    repeat (CHECK_START) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_START) @(posedge clk);

    @(negedge clk);
    if (x_input != "rst_n") rst_n = 1'b1;
    if (x_input != "axi_aresetn") axi_aresetn = 1'b1;
    if (x_input != "trst_n") trst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    fork
      begin
        axi_read(12'h000, id);
        axi_write(12'h004, 32'h0);
      end
      tap_idcode(idcode);
    join
    repeat (IDLE_CYCLES) @(posedge clk);

    if (id !== 32'h47524B01) begin
      failures++;
      $display("reset-sim: ID reads %h", id);
    end
    if (idcode !== IDCODE) begin
      failures++;
      $display("reset-sim: IDCODE reads %h", idcode);
    end

    if (failures == 0) begin
      $display("reset-sim: PASS, no control output unknown in %0d cycles from cycle %0d of reset on",
               samples, CHECK_START);
    end else begin
      $error("reset-sim: FAIL, %0d unknown control outputs or wrong values", failures);
    end
    $finish;
  end

  // Time-out, for a handshake that never completes
  initial begin
    #100us;
    $error("reset-sim: FAIL, time-out with %0d unknown control outputs", failures);
    $finish;
  end

endmodule
