// ----------------------------------------------------------------------------
// grk_sram_2p_256x32.sv
// Wrapper of the 256 x 32 two-port SRAM
// ----------------------------------------------------------------------------

module grk_sram_2p_256x32 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  grk_pkg::mbist_bus_t mbist,

  input  logic                a_req,
  input  logic                a_write,
  input  logic [7:0]          a_addr,
  input  logic [31:0]         a_wdata,
  output logic [31:0]         a_rdata,

  input  logic                b_req,
  input  logic                b_write,
  input  logic [7:0]          b_addr,
  input  logic [31:0]         b_wdata,
  output logic [31:0]         b_rdata,

  output logic                mbist_fail
);

  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_macro_addr;
  logic [31:0] a_din;
  logic [31:0] a_dout;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic        a_fail;

  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_macro_addr;
  logic [31:0] b_din;
  logic [31:0] b_dout;
  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic [31:0] b_bist_din;
  logic        b_fail;

  // ==========================================================================
  // Port A
  // ==========================================================================

  grk_sram_port #(
    .WIDTH  (32),
    .DEPTH  (256),
    .PORT_B (1'b0)
  ) u_port_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .mbist           (mbist),
    .req             (a_req),
    .write           (a_write),
    .addr            (a_addr),
    .wdata           (a_wdata),
    .rdata           (a_rdata),
    .fail            (a_fail),
    .macro_clk       (a_clk),
    .macro_men       (a_men),
    .macro_wen       (a_wen),
    .macro_ren       (a_ren),
    .macro_addr      (a_macro_addr),
    .macro_din       (a_din),
    .macro_dout      (a_dout),
    .macro_bist_en   (a_bist_en),
    .macro_bist_men  (a_bist_men),
    .macro_bist_wen  (a_bist_wen),
    .macro_bist_ren  (a_bist_ren),
    .macro_bist_addr (a_bist_addr),
    .macro_bist_din  (a_bist_din)
  );

  // ==========================================================================
  // Port B
  // ==========================================================================

  grk_sram_port #(
    .WIDTH  (32),
    .DEPTH  (256),
    .PORT_B (1'b1)
  ) u_port_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .mbist           (mbist),
    .req             (b_req),
    .write           (b_write),
    .addr            (b_addr),
    .wdata           (b_wdata),
    .rdata           (b_rdata),
    .fail            (b_fail),
    .macro_clk       (b_clk),
    .macro_men       (b_men),
    .macro_wen       (b_wen),
    .macro_ren       (b_ren),
    .macro_addr      (b_macro_addr),
    .macro_din       (b_din),
    .macro_dout      (b_dout),
    .macro_bist_en   (b_bist_en),
    .macro_bist_men  (b_bist_men),
    .macro_bist_wen  (b_bist_wen),
    .macro_bist_ren  (b_bist_ren),
    .macro_bist_addr (b_bist_addr),
    .macro_bist_din  (b_bist_din)
  );

  assign mbist_fail = a_fail | b_fail;

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Bit masks are not used, and the datasheet requires A_DLY and B_DLY at 1
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_macro_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_macro_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
