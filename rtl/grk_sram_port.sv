// ----------------------------------------------------------------------------
// grk_sram_port.sv
// Clock gate, read register and collar of one macro port
// ----------------------------------------------------------------------------

module grk_sram_port #(
  parameter int   WIDTH  = 32,
  parameter int   DEPTH  = 256,
  parameter logic PORT_B = 1'b0,
  localparam int  ABITS  = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  grk_pkg::mbist_bus_t mbist,

  input  logic                req,
  input  logic                write,
  input  logic [ABITS-1:0]    addr,
  input  logic [WIDTH-1:0]    wdata,
  output logic [WIDTH-1:0]    rdata,
  output logic                fail,

  output logic                macro_clk,
  output logic                macro_men,
  output logic                macro_wen,
  output logic                macro_ren,
  output logic [ABITS-1:0]    macro_addr,
  output logic [WIDTH-1:0]    macro_din,
  input  logic [WIDTH-1:0]    macro_dout,
  output logic                macro_bist_en,
  output logic                macro_bist_men,
  output logic                macro_bist_wen,
  output logic                macro_bist_ren,
  output logic [ABITS-1:0]    macro_bist_addr,
  output logic [WIDTH-1:0]    macro_bist_din
);

  logic req_q;
  logic active_q;
  logic rst_delay_n;
  logic rst_late_n;
  logic bist_en_q;
  logic gate_enable;
  logic gclk;

  // ==========================================================================
  // Port clock gate
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q    <= 1'b0;
      active_q <= 1'b0;
    end else begin
      req_q    <= req;
      active_q <= mbist.active;
    end
  end

  always_ff @(posedge clk) begin
    bist_en_q <= macro_bist_en;
  end

  // The gate stays open for a cycle after MBIST lets go and after BIST_EN
  // falls, so that the collar sees the bus return to idle and the macro gets
  // an idle edge after every BIST_EN change, a reset abort included.
  assign gate_enable = req | req_q | mbist.active | active_q | macro_bist_en | bist_en_q;

  grk_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

  assign macro_clk = gclk;

  // A reset that aborts MBIST clears BIST_MEN one cycle before BIST_EN, as
  // the macro requires for every change of BIST_EN.
  always_ff @(posedge clk) begin
    rst_delay_n <= rst_n;
  end

  assign rst_late_n = scan_mode ? rst_n : rst_delay_n;

  // ==========================================================================
  // Functional access
  // ==========================================================================

  assign macro_men  = req & ~mbist.active & ~scan_mode;
  assign macro_wen  = write;
  assign macro_ren  = ~write;
  assign macro_addr = addr;
  assign macro_din  = wdata;

  // Read data register at the macro pins
  always_ff @(posedge gclk) begin
    rdata <= macro_dout;
  end

  // ==========================================================================
  // MBIST collar
  // ==========================================================================

  grk_mbist_collar #(
    .WIDTH  (WIDTH),
    .DEPTH  (DEPTH),
    .PORT_B (PORT_B)
  ) u_collar (
    .clk       (gclk),
    .rst_n      (rst_n),
    .rst_late_n (rst_late_n),
    .scan_mode  (scan_mode),
    .mbist     (mbist),
    .rdata     (rdata),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (macro_bist_din),
    .fail      (fail)
  );

endmodule
