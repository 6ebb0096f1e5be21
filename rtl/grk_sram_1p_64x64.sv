// ----------------------------------------------------------------------------
// grk_sram_1p_64x64.sv
// Wrapper of the 64 x 64 single-port SRAM
// ----------------------------------------------------------------------------

module grk_sram_1p_64x64 (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  grk_pkg::mbist_bus_t  mbist,

  input  logic                 req,
  input  logic                 write,
  input  logic [5:0]           addr,
  input  logic [63:0]          wdata,
  output logic [63:0]          rdata,
  output logic                 mbist_fail
);

  logic         macro_clk;
  logic         macro_men;
  logic         macro_wen;
  logic         macro_ren;
  logic [5:0]   macro_addr;
  logic [63:0]  macro_din;
  logic [63:0]  macro_dout;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [5:0]   bist_addr;
  logic [63:0]  bist_din;

  grk_sram_port #(
    .WIDTH  (64),
    .DEPTH  (64),
    .PORT_B (1'b0)
  ) u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .mbist           (mbist),
    .req             (req),
    .write           (write),
    .addr            (addr),
    .wdata           (wdata),
    .rdata           (rdata),
    .fail            (mbist_fail),
    .macro_clk       (macro_clk),
    .macro_men       (macro_men),
    .macro_wen       (macro_wen),
    .macro_ren       (macro_ren),
    .macro_addr      (macro_addr),
    .macro_din       (macro_din),
    .macro_dout      (macro_dout),
    .macro_bist_en   (bist_en),
    .macro_bist_men  (bist_men),
    .macro_bist_wen  (bist_wen),
    .macro_bist_ren  (bist_ren),
    .macro_bist_addr (bist_addr),
    .macro_bist_din  (bist_din)
  );

  // Bit masks are not used, and the datasheet requires A_DLY at 1
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
