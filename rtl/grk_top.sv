// ----------------------------------------------------------------------------
// grk_top.sv
// G-RAKE combining-weight solver, top level
// ----------------------------------------------------------------------------

module grk_top
  import grk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dsp_valid,
  output logic        dsp_ready,
  input  logic [23:0] dsp_data,
  input  logic [4:0]  dsp_finger,
  input  logic        dsp_carrier,
  input  logic [3:0]  dsp_symbol,
  input  logic        dsp_last,

  input  logic        path_valid,
  output logic        path_ready,
  input  logic [47:0] path_data,

  output logic        wgt_valid,
  input  logic        wgt_ready,
  output logic [31:0] wgt_data,
  output logic [4:0]  wgt_index,
  output logic        wgt_carrier,
  output logic [5:0]  wgt_exponent,
  output logic        wgt_last,

  input  logic        axi_aclk,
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

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets and test mode
  // ==========================================================================

  logic scan_mode;
  logic core_rst_n;
  logic core_rst_late_n;
  logic axi_rst_n;

  grk_reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n),
    .rst_late_n (core_rst_late_n)
  );

  grk_reset_sync #(
    .LATE_OUTPUT (1'b0)
  ) u_axi_reset (
    .clk        (axi_aclk),
    .rst_in_n   (axi_aresetn),
    .scan_mode  (scan_mode),
    .rst_n      (axi_rst_n),
    .rst_late_n ()
  );

  // Chains and their output gates are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Unit signals
  // ==========================================================================

  logic                                  upd_start;
  logic                                  upd_active;
  logic                                  params_pending;
  logic                                  params_drop;
  logic                                  params_done;
  logic                                  ports_hold;
  logic                                  last_record_accepted;
  logic                                  last_weight_accepted;
  logic                                  record_error;
  logic                                  despread_error;
  logic                                  history_short;

  logic [CARRIERS-1:0][FINGERS-1:0]      finger_present;
  logic [CARRIERS-1:0][FINGERS-1:0]      finger_antenna;
  logic [CARRIERS-1:0][FINGERS-1:0][9:0] finger_delay;
  logic [CARRIERS-1:0][PATHS-1:0][9:0]   path_delay;
  logic [CARRIERS-1:0][PATHS-1:0][1:0][31:0] path_gain;
  logic [CARRIERS-1:0][15:0]             noise_scaled;
  logic [CARRIERS-1:0][4:0]              block_exponent;

  logic                                  vec_valid;
  logic                                  vec_bank;
  logic                                  vec_carrier;
  logic [4:0]                            vec_offset;
  logic                                  vec_release;
  logic                                  vec_rd_req;
  logic                                  vec_rd_bank;
  logic [5:0]                            vec_rd_addr;
  logic [63:0]                           vec_rd_data;

  logic                                  noise_valid;
  logic                                  noise_ready;
  logic                                  noise_carrier;
  logic [15:0]                           noise_data;

  logic                                  resp_valid;
  logic                                  resp_ready;
  logic                                  resp_carrier;
  logic [4:0]                            resp_finger;
  logic [31:0]                           resp_data;

  logic                                  wres_valid;
  logic                                  wres_carrier;
  logic [4:0]                            wres_index;
  logic [31:0]                           wres_data;
  logic [5:0]                            wres_exponent;
  logic                                  mac_done;
  logic                                  clamp_event;
  logic                                  wbank_free;
  logic                                  weights_empty;

  logic                                  cfg_enable;
  logic                                  cfg_table_valid;
  logic [15:0]                           cfg_clamp_floor;
  logic                                  busy;
  logic [15:0]                           clamp_count;
  logic [15:0]                           update_count;
  logic [15:0]                           update_cycles;
  logic [4:0]                            sticky_status;
  logic [4:0]                            sticky_clear;

  logic                                  tbl_wr_req;
  logic [7:0]                            tbl_wr_addr;
  logic [15:0]                           tbl_wr_data;
  logic                                  tbl_wr_ack;

  mbist_bus_t                            mbist;
  logic [MACROS-1:0]                     mbist_fail;
  logic                                  mbist_request;
  logic                                  mbist_req;
  logic                                  mbist_grant;
  logic                                  mbist_active;
  logic                                  mbist_end;
  logic                                  mbist_done;
  logic                                  mbist_pass;
  logic                                  mbist_failed;
  logic [3:0]                            mbist_index;
  logic                                  status_pass;
  logic                                  status_failed;
  logic [3:0]                            status_index;

  // ==========================================================================
  // Datapath, west to east
  // ==========================================================================

  grk_ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_data       (dsp_data),
    .dsp_finger     (dsp_finger),
    .dsp_carrier    (dsp_carrier),
    .dsp_symbol     (dsp_symbol),
    .dsp_last       (dsp_last),
    .ports_hold     (ports_hold),
    .upd_start      (upd_start),
    .mbist_end      (mbist_end),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_carrier   (resp_carrier),
    .resp_finger    (resp_finger),
    .resp_data      (resp_data),
    .history_short  (history_short),
    .despread_error (despread_error),
    .mbist          (mbist),
    .mbist_fail     (mbist_fail[MACRO_I0 +: 4])
  );

  grk_records u_records (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_mode            (scan_mode),
    .path_valid           (path_valid),
    .path_ready           (path_ready),
    .path_data            (path_data),
    .ports_hold           (ports_hold),
    .upd_active           (upd_active),
    .params_pending       (params_pending),
    .upd_start            (upd_start),
    .params_drop          (params_drop),
    .params_done          (params_done),
    .last_record_accepted (last_record_accepted),
    .record_error         (record_error),
    .finger_present       (finger_present),
    .finger_antenna       (finger_antenna),
    .finger_delay         (finger_delay),
    .path_delay           (path_delay),
    .path_gain            (path_gain),
    .noise_scaled         (noise_scaled),
    .block_exponent       (block_exponent)
  );

  grk_pulse u_pulse (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .upd_start      (upd_start),
    .upd_active     (upd_active),
    .finger_present (finger_present),
    .finger_antenna (finger_antenna),
    .finger_delay   (finger_delay),
    .path_delay     (path_delay),
    .path_gain      (path_gain),
    .noise_scaled   (noise_scaled),
    .params_done    (params_done),
    .vec_valid      (vec_valid),
    .vec_bank       (vec_bank),
    .vec_carrier    (vec_carrier),
    .vec_offset     (vec_offset),
    .vec_release    (vec_release),
    .vec_rd_req     (vec_rd_req),
    .vec_rd_bank    (vec_rd_bank),
    .vec_rd_addr    (vec_rd_addr),
    .vec_rd_data    (vec_rd_data),
    .noise_valid    (noise_valid),
    .noise_ready    (noise_ready),
    .noise_carrier  (noise_carrier),
    .noise_data     (noise_data),
    .tbl_wr_req     (tbl_wr_req),
    .tbl_wr_addr    (tbl_wr_addr),
    .tbl_wr_data    (tbl_wr_data),
    .tbl_wr_ack     (tbl_wr_ack),
    .mbist          (mbist),
    .mbist_fail     (mbist_fail[MACRO_P0 +: 4])
  );

  grk_mac_array u_mac_array (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .upd_start       (upd_start),
    .upd_active      (upd_active),
    .finger_present  (finger_present),
    .block_exponent  (block_exponent),
    .cfg_clamp_floor (cfg_clamp_floor),
    .vec_valid       (vec_valid),
    .vec_bank        (vec_bank),
    .vec_carrier     (vec_carrier),
    .vec_offset      (vec_offset),
    .vec_release     (vec_release),
    .vec_rd_req      (vec_rd_req),
    .vec_rd_bank     (vec_rd_bank),
    .vec_rd_addr     (vec_rd_addr),
    .vec_rd_data     (vec_rd_data),
    .noise_valid     (noise_valid),
    .noise_ready     (noise_ready),
    .noise_carrier   (noise_carrier),
    .noise_data      (noise_data),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_carrier    (resp_carrier),
    .resp_finger     (resp_finger),
    .resp_data       (resp_data),
    .wres_valid      (wres_valid),
    .wres_carrier    (wres_carrier),
    .wres_index      (wres_index),
    .wres_data       (wres_data),
    .wres_exponent   (wres_exponent),
    .mac_done        (mac_done),
    .clamp_event     (clamp_event),
    .mbist           (mbist),
    .mbist_fail      (mbist_fail[MACRO_C0 +: 4])
  );

  grk_weights u_weights (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_mode            (scan_mode),
    .wres_valid           (wres_valid),
    .wres_carrier         (wres_carrier),
    .wres_index           (wres_index),
    .wres_data            (wres_data),
    .wres_exponent        (wres_exponent),
    .mac_done             (mac_done),
    .wbank_free           (wbank_free),
    .weights_empty        (weights_empty),
    .wgt_valid            (wgt_valid),
    .wgt_ready            (wgt_ready),
    .wgt_data             (wgt_data),
    .wgt_index            (wgt_index),
    .wgt_carrier          (wgt_carrier),
    .wgt_exponent         (wgt_exponent),
    .wgt_last             (wgt_last),
    .ports_hold           (ports_hold),
    .last_weight_accepted (last_weight_accepted),
    .mbist                (mbist),
    .mbist_fail           (mbist_fail[MACRO_W0 +: 2])
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  grk_seq u_seq (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .params_pending       (params_pending),
    .cfg_enable           (cfg_enable),
    .cfg_table_valid      (cfg_table_valid),
    .wbank_free           (wbank_free),
    .weights_empty        (weights_empty),
    .mac_done             (mac_done),
    .upd_start            (upd_start),
    .upd_active           (upd_active),
    .params_drop          (params_drop),
    .mbist_req            (mbist_req),
    .mbist_grant          (mbist_grant),
    .ports_hold           (ports_hold),
    .last_record_accepted (last_record_accepted),
    .last_weight_accepted (last_weight_accepted),
    .clamp_event          (clamp_event),
    .history_short        (history_short),
    .despread_error       (despread_error),
    .record_error         (record_error),
    .sticky_clear         (sticky_clear),
    .busy                 (busy),
    .clamp_count          (clamp_count),
    .update_count         (update_count),
    .update_cycles        (update_cycles),
    .sticky_status        (sticky_status)
  );

  grk_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_late_n    (core_rst_late_n),
    .mbist_request (mbist_request),
    .mbist_req     (mbist_req),
    .mbist_grant   (mbist_grant),
    .mbist         (mbist),
    .mbist_fail    (mbist_fail),
    .mbist_active  (mbist_active),
    .mbist_end     (mbist_end),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_failed  (mbist_failed),
    .mbist_index   (mbist_index),
    .status_pass   (status_pass),
    .status_failed (status_failed),
    .status_index  (status_index)
  );

  grk_axi_regs u_axi_regs (
    .axi_aclk        (axi_aclk),
    .axi_rst_n       (axi_rst_n),
    .axi_aresetn     (axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg_enable      (cfg_enable),
    .cfg_table_valid (cfg_table_valid),
    .cfg_clamp_floor (cfg_clamp_floor),
    .busy            (busy),
    .core_in_reset   (~core_rst_n),
    .mbist_active    (mbist_active),
    .sticky_status   (sticky_status),
    .sticky_clear    (sticky_clear),
    .clamp_count     (clamp_count),
    .update_count    (update_count),
    .update_cycles   (update_cycles),
    .mbist_done      (mbist_done),
    .mbist_pass      (status_pass),
    .mbist_failed    (status_failed),
    .mbist_index     (status_index),
    .tbl_wr_req      (tbl_wr_req),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_wr_ack      (tbl_wr_ack)
  );

  grk_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_mode     (scan_mode),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_failed  (mbist_failed),
    .mbist_index   (mbist_index)
  );

endmodule
