// ----------------------------------------------------------------------------
// grk_weights.sv
// Ping-pong weight banks and the weight stream
// ----------------------------------------------------------------------------

module grk_weights (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  input  logic                wres_valid,
  input  logic                wres_carrier,
  input  logic [4:0]          wres_index,
  input  logic [31:0]         wres_data,
  input  logic [5:0]          wres_exponent,
  input  logic                mac_done,
  output logic                wbank_free,
  output logic                weights_empty,

  output logic                wgt_valid,
  input  logic                wgt_ready,
  output logic [31:0]         wgt_data,
  output logic [4:0]          wgt_index,
  output logic                wgt_carrier,
  output logic [5:0]          wgt_exponent,
  output logic                wgt_last,

  input  logic                ports_hold,
  output logic                last_weight_accepted,

  input  grk_pkg::mbist_bus_t mbist,
  output logic [1:0]          mbist_fail
);

  localparam logic [4:0] LAST_INDEX  = 5'd27;
  localparam logic [2:0] CREDITS     = 3'd4;
  localparam int         BUFFER_SIZE = 3;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Bank state
  logic        write_bank;
  logic        read_bank;
  logic [1:0]  bank_full;
  logic [5:0]  bank_exponent [2][2];

  // Bank reads
  logic        read_carrier;
  logic [4:0]  read_index;
  logic        read_issue;
  logic        read_final;
  logic [1:0]  flight_valid;
  logic        flight_bank [2];
  logic [5:0]  flight_exponent [2];
  logic [31:0] capture_data;
  logic [2:0]  credits_used;

  // Read data buffer
  logic [31:0] buffer_data [BUFFER_SIZE];
  logic [5:0]  buffer_exponent [BUFFER_SIZE];
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;

  // Stream position
  logic        stream_carrier;
  logic [4:0]  stream_index;
  logic        stream_load;

  // Banks
  logic [1:0]  sram_req;
  logic [1:0]  sram_write;
  logic [7:0]  sram_addr [2];
  logic [31:0] sram_rdata [2];

  // ==========================================================================
  // Weight exponents
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (wres_valid) begin
      bank_exponent[write_bank][wres_carrier] <= wres_exponent;
    end
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================

  assign wbank_free = ~bank_full[write_bank];
  assign read_final = read_carrier & (read_index == LAST_INDEX);

  // MBIST overwrites both banks, so the sequencer grants it only while no
  // weight is left in a bank, in flight or on the port.
  assign weights_empty = (bank_full == 2'b00) & (flight_valid == 2'b00) &
                         (buffer_count == 2'd0) & ~wgt_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank   <= 1'b0;
      read_bank    <= 1'b0;
      bank_full    <= 2'b00;
      read_carrier <= 1'b0;
      read_index   <= 5'd0;
    end else begin
      if (mac_done) begin
        bank_full[write_bank] <= 1'b1;
        write_bank            <= ~write_bank;
      end
      if (read_issue) begin
        if (read_index == LAST_INDEX) begin
          read_index   <= 5'd0;
          read_carrier <= ~read_carrier;
        end else begin
          read_index <= read_index + 5'd1;
        end
        if (read_final) begin
          bank_full[read_bank] <= 1'b0;
          read_bank            <= ~read_bank;
        end
      end
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // Four credits cover the output register and the two cycles of read
  // latency, so a bank streams one weight a cycle while the port takes them.
  assign credits_used = {2'b00, wgt_valid} + {1'b0, buffer_count} +
                        {2'b00, flight_valid[0]} + {2'b00, flight_valid[1]};

  assign read_issue = bank_full[read_bank] & ~ports_hold & (credits_used < CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank[0]     <= read_bank;
    flight_bank[1]     <= flight_bank[0];
    flight_exponent[0] <= bank_exponent[read_bank][read_carrier];
    flight_exponent[1] <= flight_exponent[0];
  end

  assign capture_data = sram_rdata[flight_bank[1]];

  // ==========================================================================
  // Read data buffer
  // ==========================================================================

  assign stream_load = (~wgt_valid | wgt_ready) & ~ports_hold &
                       ((buffer_count != 2'd0) | flight_valid[1]);
  assign buffer_pop  = stream_load & (buffer_count != 2'd0);
  assign buffer_push = flight_valid[1] & ~(stream_load & (buffer_count == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_SIZE; slot++) begin
      if (buffer_push & (slot == int'(buffer_count) - int'(buffer_pop))) begin
        buffer_data[slot]     <= capture_data;
        buffer_exponent[slot] <= flight_exponent[1];
      end else if (buffer_pop & (slot < BUFFER_SIZE - 1)) begin
        buffer_data[slot]     <= buffer_data[slot + 1];
        buffer_exponent[slot] <= buffer_exponent[slot + 1];
      end
    end
  end

  // ==========================================================================
  // Weight stream
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid            <= 1'b0;
      stream_carrier       <= 1'b0;
      stream_index         <= 5'd0;
      last_weight_accepted <= 1'b0;
    end else begin
      last_weight_accepted <= wgt_valid & wgt_ready & wgt_last;
      if (stream_load) begin
        wgt_valid <= 1'b1;
      end else if (wgt_ready) begin
        wgt_valid <= 1'b0;
      end
      if (stream_load) begin
        if (stream_index == LAST_INDEX) begin
          stream_index   <= 5'd0;
          stream_carrier <= ~stream_carrier;
        end else begin
          stream_index <= stream_index + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_load) begin
      wgt_data     <= (buffer_count != 2'd0) ? buffer_data[0] : capture_data;
      wgt_exponent <= (buffer_count != 2'd0) ? buffer_exponent[0] : flight_exponent[1];
      wgt_index    <= stream_index;
      wgt_carrier  <= stream_carrier;
      wgt_last     <= stream_carrier & (stream_index == LAST_INDEX);
    end
  end

  // ==========================================================================
  // Weight banks
  // ==========================================================================

  // Writes go to the bank being filled and reads to a full one, so the two
  // never meet in one bank and writes need no arbitration.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign sram_req[bank]   = (wres_valid & (write_bank == bank)) | (read_issue & (read_bank == bank));
    assign sram_write[bank] = wres_valid & (write_bank == bank);
    assign sram_addr[bank]  = sram_write[bank] ? {2'b00, wres_carrier, wres_index} :
                                                 {2'b00, read_carrier, read_index};

    grk_sram_1p_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .mbist      (mbist),
      .req        (sram_req[bank]),
      .write      (sram_write[bank]),
      .addr       (sram_addr[bank]),
      .wdata      (wres_data),
      .rdata      (sram_rdata[bank]),
      .mbist_fail (mbist_fail[bank])
    );
  end

endmodule
