// ----------------------------------------------------------------------------
// grk_netlist_ports.svh
// Signals and instance of grk_top for the testbenches
// ----------------------------------------------------------------------------

// ============================================================================
// Ports
// ============================================================================

logic        clk = 1'b0;
logic        rst_n;
logic        dsp_valid;
logic        dsp_ready;
logic [23:0] dsp_data;
logic [4:0]  dsp_finger;
logic        dsp_carrier;
logic [3:0]  dsp_symbol;
logic        dsp_last;
logic        path_valid;
logic        path_ready;
logic [47:0] path_data;
logic        wgt_valid;
logic        wgt_ready;
logic [31:0] wgt_data;
logic [4:0]  wgt_index;
logic        wgt_carrier;
logic [5:0]  wgt_exponent;
logic        wgt_last;
logic        axi_aclk = 1'b0;
logic        axi_aresetn;
logic        s_axi_awvalid;
logic        s_axi_awready;
logic [11:0] s_axi_awaddr;
logic        s_axi_wvalid;
logic        s_axi_wready;
logic [31:0] s_axi_wdata;
logic [3:0]  s_axi_wstrb;
logic        s_axi_bvalid;
logic        s_axi_bready;
logic [1:0]  s_axi_bresp;
logic        s_axi_arvalid;
logic        s_axi_arready;
logic [11:0] s_axi_araddr;
logic        s_axi_rvalid;
logic        s_axi_rready;
logic [31:0] s_axi_rdata;
logic [1:0]  s_axi_rresp;
logic        tck = 1'b0;
logic        trst_n;
logic        tms;
logic        tdi;
logic        tdo;
logic        scan_en;
logic [7:0]  scan_in;
logic [7:0]  scan_out;

grk_top u_dut (.*);

// ============================================================================
// Inputs at rest
// ============================================================================

// Every reset asserted, every request and stream idle, the weight stream
// accepted and the TAP in Test-Logic-Reset. The clocks are left to the bench.
task automatic inputs_at_rest();
  rst_n         = 1'b0;
  axi_aresetn   = 1'b0;
  trst_n        = 1'b0;
  dsp_valid     = 1'b0;
  dsp_data      = '0;
  dsp_finger    = '0;
  dsp_carrier   = 1'b0;
  dsp_symbol    = '0;
  dsp_last      = 1'b0;
  path_valid    = 1'b0;
  path_data     = '0;
  wgt_ready     = 1'b1;
  s_axi_awvalid = 1'b0;
  s_axi_awaddr  = '0;
  s_axi_wvalid  = 1'b0;
  s_axi_wdata   = '0;
  s_axi_wstrb   = '0;
  s_axi_bready  = 1'b0;
  s_axi_arvalid = 1'b0;
  s_axi_araddr  = '0;
  s_axi_rready  = 1'b0;
  tms           = 1'b1;
  tdi           = 1'b0;
  scan_en       = 1'b0;
  scan_in       = '0;
endtask
