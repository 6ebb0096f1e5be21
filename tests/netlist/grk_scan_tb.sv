// ----------------------------------------------------------------------------
// grk_scan_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module grk_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real CORE_PERIOD  = 7.14;
  localparam real TCK_PERIOD   = 50.0;
  localparam int  CHAINS       = 8;
  localparam int  RESET_CYCLES = 4;
  localparam int  MULTICYCLE   = 5;

  `include "grk_netlist_ports.svh"
  `include "grk_tap_driver.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // In shift both core clocks run at the shift period with the same edges.
  // They stop while the TAP writes the scan-mode register. The capture test
  // drives them itself.
  logic core_clocks_on = 1'b0;
  logic tck_on         = 1'b0;
  logic tester_clocks  = 1'b0;

  always begin
    #(SHIFT_PERIOD / 2.0);
    if (!tester_clocks && (core_clocks_on || clk)) begin
      clk      = ~clk;
      axi_aclk = clk;
    end
  end

  always begin
    #(TCK_PERIOD / 2.0);
    if (tck_on || tck) begin
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), lengths[c])) begin
        $error("scan-sim: +chain%0d=LENGTH is missing", c);
        $finish;
      end
      longest = (lengths[c] > longest) ? lengths[c] : longest;
    end
  end

  // ==========================================================================
  // TAP access
  // ==========================================================================

  task automatic tap_write_scan_mode(input logic value);
    logic [31:0] ignored;
    tap_scan(1'b1, 4, {28'b0, IR_SCAN_MODE}, ignored);
    tap_scan(1'b0, 1, {31'b0, value}, ignored);
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Each chain gets its own pseudo-random stream, and every shift edge keeps
  // the bits it took in. The bit taken in at edge k by a chain of n registers
  // leaves it after edge k + n - 1. Bits taken in before a reset pulse ended
  // are not compared, because the pulse clears the core registers.
  logic [CHAINS-1:0] history [$];
  logic [31:0]       lfsr [CHAINS];
  logic              comparing  = 1'b0;
  int                valid_from = 0;
  int                edges      = 0;
  int                compared   = 0;
  int                mismatches = 0;

  always @(negedge clk) begin
    if (scan_en) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c]    = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
      end
    end
  end

  always @(posedge clk) begin
    if (scan_en) begin
      history.push_back(scan_in);
      edges++;
    end
  end

  always @(negedge clk) begin
    if (comparing) begin
      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        entered = edges - lengths[c];
        if (entered >= valid_from) begin
          compared++;
          if (scan_out[c] !== history[entered][c]) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("%t scan-sim: chain %0d bit %0d reads %b, %b went in", $realtime, c,
                       entered, scan_out[c], history[entered][c]);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Capture timing
  // ==========================================================================

  // A capture edge is a rising edge of either core clock in scan mode with
  // scan_en low. Every strobe of scan_out must come at least MULTICYCLE core
  // periods after the last one, which is what the multicycle path on the scan
  // outputs in capture assumes.
  logic    scan_mode     = 1'b0;
  logic    captured      = 1'b0;
  realtime last_capture  = 0.0;
  int      capture_edges = 0;
  int      strobes       = 0;
  int      early_strobes = 0;

  always @(posedge clk or posedge axi_aclk) begin
    if (scan_mode && !scan_en && !(captured && $realtime == last_capture)) begin
      captured     = 1'b1;
      last_capture = $realtime;
      capture_edges++;
    end
  end

  function automatic void check_strobe_time();
    strobes++;
    if (captured && $realtime - last_capture < MULTICYCLE * CORE_PERIOD) begin
      early_strobes++;
      if (early_strobes <= 10) begin
        $display("%t scan-sim: scan_out strobed %.2f ns after the capture edge, under %0d core periods",
                 $realtime, $realtime - last_capture, MULTICYCLE);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (comparing) begin
      check_strobe_time();
    end
  end

  // ==========================================================================
  // Capture and unload
  // ==========================================================================

  // The last register of each chain is read by its netlist name, taken from
  // the chain definition, so scan_out at the strobe is compared with the
  // register itself and not with an earlier sample of scan_out. read_end
  // marks the chains whose last register sits at an SRAM read pin.
  logic [CHAINS-1:0] chain_end;
  logic [CHAINS-1:0] read_end;
  logic [CHAINS-1:0] prior_end;
  logic [CHAINS-1:0] held;
  logic [CHAINS-1:0] changed;
  logic [CHAINS-1:0] seen_out;
  logic [CHAINS-1:0] seen_end;
  logic [CHAINS-1:0] first_strobe;
  logic              watching     = 1'b0;
  realtime           watch_from   = 0.0;
  realtime           first_delay  = 0.0;
  real               strobe_delay = SHIFT_PERIOD;
  int                capture_errors;
  int                exit_errors = 0;

  grk_scan_ends u_ends (.last_q(chain_end), .read_end(read_end));

  // Changes in the time step of the capture edge are the capture itself
  always @(scan_out or chain_end) begin
    if (watching) begin
      for (int c = 0; c < CHAINS; c++) begin
        if ($realtime > watch_from && (scan_out[c] !== seen_out[c] || chain_end[c] !== seen_end[c])) begin
          changed[c] = 1'b1;
        end
      end
      seen_out = scan_out;
      seen_end = chain_end;
    end
  end

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic strobe(input int cycle);
    check_strobe_time();
    if (cycle == 0) begin
      watching     = 1'b0;
      first_strobe = scan_out;
      first_delay  = $realtime - last_capture;
    end
  endtask

  // One pattern as the tester applies it. Cycles of the unload start at the
  // capture edge, scan_en rises and scan_in changes at the falling edge, and
  // scan_out is strobed strobe_delay into the cycle, by default at its end
  // just ahead of the next shift edge.
  task automatic capture_test();
    realtime start;
    int      toggled;
    int      unknown_ends;

    if ($value$plusargs("capture_strobe_ns=%f", strobe_delay)) begin
      $display("scan-sim: capture strobe %.2f ns into each shift cycle", strobe_delay);
    end
    if (strobe_delay <= CORE_PERIOD / 2.0 || strobe_delay > SHIFT_PERIOD) begin
      capture_errors++;
      $error("scan-sim: capture strobe of %.2f ns lies outside the shift cycle", strobe_delay);
      return;
    end
    tester_clocks = 1'b1;
    clk           = 1'b0;
    axi_aclk      = 1'b0;
    changed       = '0;

    // Load
    scan_en = 1'b1;
    repeat (longest) begin
      clk      = 1'b1;
      axi_aclk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk      = 1'b0;
      axi_aclk = 1'b0;
      #(SHIFT_PERIOD / 2.0);
    end

    // Launch and capture, axi_aclk at half rate
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    clk      = 1'b1;
    axi_aclk = 1'b1;
    #(CORE_PERIOD / 2.0);
    clk = 1'b0;
    #(CORE_PERIOD / 2.0);
    watch_from = $realtime;
    prior_end  = chain_end;
    seen_out   = scan_out;
    seen_end   = chain_end;
    watching   = 1'b1;
    clk        = 1'b1;
    axi_aclk   = 1'b0;
    #(CORE_PERIOD / 2.0);
    clk  = 1'b0;
    held = chain_end;

    // Unload
    for (int cycle = 0; cycle < longest; cycle++) begin
      start = watch_from + cycle * SHIFT_PERIOD;
      if (strobe_delay < SHIFT_PERIOD / 2.0) begin
        wait_until(start + strobe_delay);
        strobe(cycle);
      end
      wait_until(start + SHIFT_PERIOD / 2.0);
      clk      = 1'b0;
      axi_aclk = 1'b0;
      scan_en  = 1'b1;
      if (strobe_delay >= SHIFT_PERIOD / 2.0) begin
        wait_until(start + strobe_delay);
        strobe(cycle);
      end
      wait_until(start + SHIFT_PERIOD);
      clk      = 1'b1;
      axi_aclk = 1'b1;
    end
    #(SHIFT_PERIOD / 2.0);
    clk      = 1'b0;
    axi_aclk = 1'b0;

    // Checks
    if (early_strobes > 0) begin
      capture_errors++;
      $error("scan-sim: capture FAIL, %0d of %0d strobes within %0d core periods of a capture edge",
             early_strobes, strobes, MULTICYCLE);
    end
    toggled      = 0;
    unknown_ends = 0;
    for (int c = 0; c < CHAINS; c++) begin
      toggled += (held[c] !== prior_end[c]);
      // A register at an SRAM read pin captures the held output of a disabled
      // macro, which is unknown after power-up, so only such a chain may end
      // unknown. It must then be strobed as unknown.
      if (held[c] !== 1'b0 && held[c] !== 1'b1) begin
        unknown_ends++;
        if (!read_end[c]) begin
          capture_errors++;
          $error("scan-sim: capture FAIL, chain %0d ends in %b after capture, and its last register is not at an SRAM read pin",
                 c, held[c]);
        end
      end
      if (first_strobe[c] !== held[c]) begin
        capture_errors++;
        $error("scan-sim: capture FAIL, chain %0d strobes %b first, its last register held %b after capture",
               c, first_strobe[c], held[c]);
      end
      if (changed[c]) begin
        capture_errors++;
        $error("scan-sim: capture FAIL, chain %0d changed its end or scan_out between the capture edge and the first strobe",
               c);
      end
    end
    if (unknown_ends == CHAINS) begin
      capture_errors++;
      $error("scan-sim: capture FAIL, every chain ends in an unknown value after capture");
    end
    if (capture_edges != 2) begin
      capture_errors++;
      $error("scan-sim: capture FAIL, %0d capture edges seen, 2 given", capture_edges);
    end
    if (capture_errors == 0) begin
      $display("scan-sim: capture PASS, %0d chains, first strobe %.2f ns (%.2f core periods) after capture, %0d strobes checked, %0d chain ends changed by the capture edge, %0d unknown at SRAM read pins",
               CHAINS, first_delay, first_delay / CORE_PERIOD, strobes, toggled, unknown_ends);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    inputs_at_rest();
    wgt_ready = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9E3779B9 ^ (32'h01000193 * (c + 1));
    end

    // Functional reset, then the clocks stop
    core_clocks_on = 1'b1;
    tck_on         = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    trst_n      = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    core_clocks_on = 1'b0;
    if (scan_out !== 8'h00) begin
      mismatches++;
      $display("scan-sim: scan_out is %b outside scan mode", scan_out);
    end

    // Scan mode through the TAP
    tap_step(1'b0, 1'b0);
    tap_write_scan_mode(1'b1);
    scan_mode = 1'b1;
    tck_on    = 1'b0;
    #(SHIFT_PERIOD);

    // Load and unload every chain
    scan_en        = 1'b1;
    comparing      = 1'b1;
    core_clocks_on = 1'b1;
    repeat (longest * 2 + 8) @(posedge clk);

    // Core reset pulse in mid-shift; scan mode must survive it
    @(negedge clk);
    rst_n     = 1'b0;
    comparing = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    valid_from = edges;
    comparing  = 1'b1;
    repeat (longest * 2 + 8) @(posedge clk);
    @(negedge clk);

    core_clocks_on = 1'b0;
    #(SHIFT_PERIOD);
    comparing = 1'b0;
    if (mismatches != 0 || compared == 0) begin
      $error("scan-sim: FAIL, %0d of %0d bits differ", mismatches, compared);
    end

    // Capture after the shift test, in scan mode still
    capture_errors = 0;
    capture_test();

    // Scan mode left through the TAP. The scan-mode register must read back
    // 0, and scan_out must fall to 0 with it.
    begin
      logic [31:0] readback;
      scan_en = 1'b0;
      tck_on  = 1'b1;
      tap_write_scan_mode(1'b0);
      scan_mode = 1'b0;
      tap_scan(1'b0, 1, 32'b0, readback);
      #(SHIFT_PERIOD);
      if (readback[0] !== 1'b0 || scan_out !== 8'h00) begin
        exit_errors++;
        $error("scan-sim: exit FAIL, scan mode reads back %b and scan_out is %b after writing 0",
               readback[0], scan_out);
      end else begin
        $display("scan-sim: exit PASS, scan mode reads back 0 and scan_out is 0");
      end
    end

    if (mismatches == 0 && compared > 0 && capture_errors == 0 && exit_errors == 0) begin
      string summary;
      summary = "";
      for (int c = 0; c < CHAINS; c++) begin
        summary = {summary, $sformatf("%0s%0d", (c == 0) ? "" : "/", lengths[c])};
      end
      $display("scan-sim: PASS, chains of %0s registers, %0d bits compared, rst_n pulsed in mid-test",
               summary, compared);
    end
    $finish;
  end

endmodule
