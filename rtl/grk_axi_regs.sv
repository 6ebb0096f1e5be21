// ----------------------------------------------------------------------------
// grk_axi_regs.sv
// AXI4-Lite register file and pulse table window
// ----------------------------------------------------------------------------

module grk_axi_regs (
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        axi_aresetn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cfg_enable,
  output logic        cfg_table_valid,
  output logic [15:0] cfg_clamp_floor,

  input  logic        busy,
  input  logic        core_in_reset,
  input  logic        mbist_active,
  input  logic [4:0]  sticky_status,
  output logic [4:0]  sticky_clear,
  input  logic [15:0] clamp_count,
  input  logic [15:0] update_count,
  input  logic [15:0] update_cycles,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_failed,
  input  logic [3:0]  mbist_index,

  output logic        tbl_wr_req,
  output logic [7:0]  tbl_wr_addr,
  output logic [15:0] tbl_wr_data,
  input  logic        tbl_wr_ack
);

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================

  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  // The synchronized reset reaches the registers two cycles after the pin, so
  // the handshake outputs also follow the pin, as the protocol requires them
  // low from the first cycle of reset.
  assign s_axi_awready = awready_q & axi_aresetn;
  assign s_axi_wready  = wready_q  & axi_aresetn;
  assign s_axi_bvalid  = bvalid_q  & axi_aresetn;
  assign s_axi_arready = arready_q & axi_aresetn;
  assign s_axi_rvalid  = rvalid_q  & axi_aresetn;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_CLAMP_FLOOR   = 12'h00C;
  localparam logic [11:0] ADDR_CLAMP_COUNT   = 12'h010;
  localparam logic [11:0] ADDR_UPDATE_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_MBIST_STATUS  = 12'h01C;

  localparam logic [31:0] ID_VALUE           = 32'h47524B01;
  localparam logic [15:0] CLAMP_FLOOR_RESET  = 16'h0010;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  logic        aw_full;
  logic        aw_full_next;
  logic [11:0] awaddr_q;
  logic        w_full;
  logic        w_full_next;
  logic [15:0] wdata_q;
  logic        wstrb_any_q;
  logic        write_done;
  logic        write_start;
  logic        write_table;
  logic        write_ctrl;
  logic        write_status;
  logic        write_clamp_floor;
  logic        write_error;

  logic        ar_full;
  logic        ar_full_next;
  logic [11:0] araddr_q;
  logic        read_done;
  logic        read_start;
  logic [31:0] read_value;
  logic        read_error;

  // ==========================================================================
  // Write address and data
  // ==========================================================================

  // Ready is registered and low in reset, so it rises one cycle after the
  // previous response has been taken.
  assign write_done   = bvalid_q & s_axi_bready;
  assign aw_full_next = aw_full ? ~write_done : (s_axi_awvalid & awready_q);
  assign w_full_next  = w_full ? ~write_done : (s_axi_wvalid & wready_q);

  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      awready_q <= ~aw_full_next;
      wready_q  <= ~w_full_next;
    end
  end

  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      awaddr_q    <= 12'd0;
      wdata_q     <= 16'd0;
      wstrb_any_q <= 1'b0;
    end else begin
      if (s_axi_awvalid && awready_q) begin
        awaddr_q <= s_axi_awaddr;
      end
      if (s_axi_wvalid && wready_q) begin
        wdata_q     <= s_axi_wdata[15:0];
        wstrb_any_q <= (s_axi_wstrb != 4'd0);
      end
    end
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // A write with no byte strobe is taken as a no-op that still answers OKAY.
  assign write_start       = aw_full & w_full & ~bvalid_q & ~tbl_wr_req;
  assign write_table       = wstrb_any_q & (awaddr_q[11:10] == 2'b10) & (awaddr_q[1:0] == 2'b00);
  assign write_ctrl        = wstrb_any_q & (awaddr_q == ADDR_CTRL);
  assign write_status      = wstrb_any_q & (awaddr_q == ADDR_STATUS);
  assign write_clamp_floor = wstrb_any_q & (awaddr_q == ADDR_CLAMP_FLOOR);
  assign write_error       = wstrb_any_q & ~write_table & ~write_ctrl & ~write_status &
                             ~write_clamp_floor;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // MBIST leaves its last background in the pulse table, so the table is
  // marked invalid for as long as MBIST is active.
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_table_valid <= 1'b0;
      cfg_clamp_floor <= CLAMP_FLOOR_RESET;
      sticky_clear    <= 5'd0;
    end else begin
      if (write_start && write_ctrl) begin
        cfg_enable <= wdata_q[0];
      end
      if (mbist_active) begin
        cfg_table_valid <= 1'b0;
      end else if (write_start && write_ctrl) begin
        cfg_table_valid <= wdata_q[1];
      end
      if (write_start && write_clamp_floor) begin
        cfg_clamp_floor <= wdata_q;
      end
      sticky_clear <= (write_start && write_status) ? wdata_q[7:3] : 5'd0;
    end
  end

  // ==========================================================================
  // Table window handshake
  // ==========================================================================

  // The request rises only after the core has dropped the previous
  // acknowledge, and the response waits for the acknowledge, so a write
  // during a core reset or an update waits.
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      tbl_wr_req <= 1'b0;
    end else if (tbl_wr_req) begin
      tbl_wr_req <= ~tbl_wr_ack;
    end else begin
      tbl_wr_req <= write_start & write_table & ~tbl_wr_ack;
    end
  end

  assign tbl_wr_addr = awaddr_q[9:2];
  assign tbl_wr_data = wdata_q;

  // ==========================================================================
  // Write response
  // ==========================================================================

  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (bvalid_q) begin
      bvalid_q <= ~s_axi_bready;
    end else if (tbl_wr_req && tbl_wr_ack) begin
      bvalid_q <= 1'b1;
      s_axi_bresp  <= RESP_OKAY;
    end else if (write_start && !write_table) begin
      bvalid_q <= 1'b1;
      s_axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  assign read_done    = rvalid_q & s_axi_rready;
  assign ar_full_next = ar_full ? ~read_done : (s_axi_arvalid & arready_q);

  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_full       <= 1'b0;
      arready_q <= 1'b0;
      araddr_q      <= 12'd0;
    end else begin
      ar_full       <= ar_full_next;
      arready_q <= ~ar_full_next;
      if (s_axi_arvalid && arready_q) begin
        araddr_q <= s_axi_araddr;
      end
    end
  end

  // ==========================================================================
  // Read decode
  // ==========================================================================

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (araddr_q)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {30'd0, cfg_table_valid, cfg_enable};
      ADDR_STATUS:        read_value = {24'd0, sticky_status, mbist_active, core_in_reset, busy};
      ADDR_CLAMP_FLOOR:   read_value = {16'd0, cfg_clamp_floor};
      ADDR_CLAMP_COUNT:   read_value = {16'd0, clamp_count};
      ADDR_UPDATE_COUNT:  read_value = {16'd0, update_count};
      ADDR_UPDATE_CYCLES: read_value = {16'd0, update_cycles};
      ADDR_MBIST_STATUS:  read_value = {24'd0, mbist_index, 1'b0, mbist_failed, mbist_pass, mbist_done};
      default:            read_error = 1'b1;
    endcase
  end

  // A read completing with a write to the same register returns the value
  // from before the write.
  assign read_start = ar_full & ~rvalid_q;

  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
      s_axi_rdata  <= 32'd0;
      s_axi_rresp  <= RESP_OKAY;
    end else if (rvalid_q) begin
      rvalid_q <= ~s_axi_rready;
    end else if (read_start) begin
      rvalid_q <= 1'b1;
      s_axi_rdata  <= read_value;
      s_axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
