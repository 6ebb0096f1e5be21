// ----------------------------------------------------------------------------
// grk_mbist_collar.sv
// MBIST collar of one macro port
// ----------------------------------------------------------------------------

module grk_mbist_collar #(
  parameter int   WIDTH  = 32,
  parameter int   DEPTH  = 256,
  parameter logic PORT_B = 1'b0,
  localparam int  ABITS  = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_late_n,
  input  logic                scan_mode,
  input  grk_pkg::mbist_bus_t mbist,
  input  logic [WIDTH-1:0]    rdata,

  output logic                bist_en,
  output logic                bist_men,
  output logic                bist_wen,
  output logic                bist_ren,
  output logic [ABITS-1:0]    bist_addr,
  output logic [WIDTH-1:0]    bist_din,
  output logic                fail
);

  logic             selected;
  logic             in_range;
  logic             en_q;
  logic             men_q;
  logic             wen_q;
  logic             ren_q;
  logic [ABITS-1:0] addr_q;
  logic             data_q;
  logic             clear_q;
  logic             read_d1;
  logic             read_d2;
  logic             expect_d1;
  logic             expect_d2;
  logic             mismatch;

  // ==========================================================================
  // Bus register
  // ==========================================================================

  assign selected = (mbist.port_b == PORT_B);
  assign in_range = (32'(mbist.addr) < DEPTH);

  // The enable copy takes the late reset, so that on a reset abort BIST_MEN
  // is already 0 for one cycle when BIST_EN falls.
  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= mbist.en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q   <= 1'b0;
      wen_q   <= 1'b0;
      ren_q   <= 1'b0;
      addr_q  <= '0;
      data_q  <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      men_q   <= mbist.men & selected & in_range;
      wen_q   <= mbist.wen;
      ren_q   <= mbist.ren;
      addr_q  <= mbist.addr[ABITS-1:0];
      data_q  <= mbist.data;
      clear_q <= mbist.clear;
    end
  end

  // ==========================================================================
  // Macro BIST pins
  // ==========================================================================

  assign bist_en   = en_q & ~scan_mode;
  assign bist_men  = men_q & ~scan_mode;
  assign bist_wen  = wen_q & ~scan_mode;
  assign bist_ren  = ren_q & ~scan_mode;
  assign bist_addr = addr_q & {ABITS{~scan_mode}};
  assign bist_din  = {WIDTH{data_q & ~scan_mode}};

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // Read data of the operation presented in cycle t sit in the read register
  // in cycle t + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1   <= 1'b0;
      read_d2   <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
    end else begin
      read_d1   <= bist_men & bist_ren & ~bist_wen;
      read_d2   <= read_d1;
      expect_d1 <= data_q;
      expect_d2 <= expect_d1;
    end
  end

  assign mismatch = read_d2 & (rdata != {WIDTH{expect_d2}});

  // Sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_q) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
