// ----------------------------------------------------------------------------
// grk_records.sv
// Path record intake and block exponent
// ----------------------------------------------------------------------------

module grk_records (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,

  input  logic                        path_valid,
  output logic                        path_ready,
  input  logic [47:0]                 path_data,
  input  logic                        ports_hold,
  input  logic                        upd_active,

  output logic                        params_pending,
  input  logic                        upd_start,
  input  logic                        params_drop,
  input  logic                        params_done,
  output logic                        last_record_accepted,
  output logic                        record_error,

  output logic [1:0][27:0]            finger_present,
  output logic [1:0][27:0]            finger_antenna,
  output logic [1:0][27:0][9:0]       finger_delay,
  output logic [1:0][5:0][9:0]        path_delay,
  output logic [1:0][5:0][1:0][31:0]  path_gain,
  output logic [1:0][15:0]            noise_scaled,
  output logic [1:0][4:0]             block_exponent
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [3:0] {
    OPEN,
    CLOSING,
    SUM,
    MAXIMUM,
    SQUARE,
    BOUND,
    SEARCH,
    ROUND,
    NOISE,
    SHIFT,
    PENDING,
    TAKEN,
    CLEAR
  } state_t;

  localparam logic [1:0] KIND_PATH   = 2'd0;
  localparam logic [1:0] KIND_FINGER = 2'd1;
  localparam logic [1:0] KIND_NOISE  = 2'd2;

  state_t             state;
  logic               ready_q;
  logic               accept;
  logic               carrier;
  logic [3:0]         step;
  logic               clear;

  logic               record_valid;
  logic [1:0]         record_kind;
  logic               record_carrier;
  logic [15:0]        record_upper;
  logic [23:0]        record_lower;
  logic [2:0]         record_path;
  logic               record_path_antenna;
  logic [4:0]         record_finger;
  logic               path_write;
  logic               finger_write;
  logic               noise_write;

  logic               scale_enable;
  logic               scale_clk;
  logic               shift_enable;
  logic [1:0][15:0]   noise_floor;

  logic [1:0][31:0]   picked_gain;
  logic [1:0][11:0]   sum_real;
  logic [1:0][11:0]   sum_imag;
  logic               sum_valid;
  logic [1:0][14:0]   magnitude_sum;
  logic [14:0]        maximum;
  logic [15:0]        partial_sum;
  logic [30:0]        square;
  logic [30:0]        bound;
  logic [4:0]         bound_length;
  logic signed [4:0]  exponent;
  logic signed [5:0]  noise_shift;
  logic [16:0]        noise_rounded;
  logic [3:0]         shift_count;

  // ==========================================================================
  // Record port
  // ==========================================================================

  // Records wait while an update runs, so that an update's last record is
  // never accepted long before the update can start.
  assign path_ready = ready_q & ~ports_hold & ~upd_active;
  assign accept     = path_valid & path_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q              <= 1'b0;
      record_valid         <= 1'b0;
      record_kind          <= '0;
      record_carrier       <= 1'b0;
      record_upper         <= '0;
      record_lower         <= '0;
      last_record_accepted <= 1'b0;
    end else begin
      ready_q              <= (state == OPEN) & ~(accept & path_data[44]);
      record_valid         <= accept;
      last_record_accepted <= accept & path_data[44];
      if (accept) begin
        record_kind    <= path_data[47:46];
        record_carrier <= path_data[45];
        record_upper   <= path_data[43:28];
        record_lower   <= path_data[23:0];
      end
    end
  end

  // Record decode, upper field from bit 28
  assign record_path         = record_upper[15:13];
  assign record_path_antenna = record_upper[12];
  assign record_finger       = record_upper[15:11];

  assign path_write   = record_valid & (record_kind == KIND_PATH) & (record_path < 3'd6);
  assign finger_write = record_valid & (record_kind == KIND_FINGER) & (record_finger < 5'd28);
  assign noise_write  = record_valid & (record_kind == KIND_NOISE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_error <= 1'b0;
    end else begin
      record_error <= record_valid & ~path_write & ~finger_write & ~noise_write;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= OPEN;
      carrier <= 1'b0;
      step    <= '0;
    end else begin
      case (state)
        OPEN: begin
          if (accept && path_data[44]) begin
            state <= CLOSING;
          end
        end

        CLOSING: begin
          state   <= SUM;
          carrier <= 1'b0;
          step    <= '0;
        end

        // Six paths, then one cycle for the last addition
        SUM: begin
          step <= step + 4'd1;
          if (step == 4'd6) begin
            state <= MAXIMUM;
          end
        end

        MAXIMUM: begin
          state <= SQUARE;
          step  <= '0;
        end

        SQUARE: begin
          step <= step + 4'd1;
          if (step == 4'd14) begin
            state <= BOUND;
          end
        end

        BOUND: begin
          state <= SEARCH;
        end

        SEARCH: begin
          state <= ROUND;
        end

        ROUND: begin
          state <= NOISE;
        end

        NOISE: begin
          if (exponent != -5'sd4) begin
            state <= SHIFT;
          end else if (carrier) begin
            state <= PENDING;
          end else begin
            state   <= SUM;
            carrier <= 1'b1;
            step    <= '0;
          end
        end

        SHIFT: begin
          if (shift_count != 4'd1) begin
            state <= SHIFT;
          end else if (carrier) begin
            state <= PENDING;
          end else begin
            state   <= SUM;
            carrier <= 1'b1;
            step    <= '0;
          end
        end

        PENDING: begin
          if (upd_start) begin
            state <= TAKEN;
          end else if (params_drop) begin
            state <= CLEAR;
          end
        end

        TAKEN: begin
          if (params_done) begin
            state <= CLEAR;
          end
        end

        default: begin
          state <= OPEN;
        end
      endcase
    end
  end

  assign params_pending = (state == PENDING);
  assign clear          = (state == CLEAR);
  assign shift_enable   = (state == SHIFT);

  // ==========================================================================
  // Parameter store
  // ==========================================================================

  // Each finger, path delay and gain word has its own clock gate, which
  // takes the place of a hold multiplexer on every bit.
  for (genvar c = 0; c < 2; c++) begin : g_carrier

    for (genvar f = 0; f < 28; f++) begin : g_finger
      logic       finger_enable;
      logic       finger_clk;
      logic       present;
      logic       antenna;
      logic [9:0] delay;

      assign finger_enable = clear | (finger_write & (record_carrier == 1'(c))
                                      & (record_finger == 5'(f)));

      grk_clock_gate u_gate (
        .clk         (clk),
        .enable      (finger_enable),
        .test_enable (scan_mode),
        .gclk        (finger_clk)
      );

      // A clear leaves delay and antenna as they are, since no consumer
      // reads them for an absent finger.
      always_ff @(posedge finger_clk or negedge rst_n) begin
        if (!rst_n) begin
          present <= 1'b0;
          antenna <= 1'b0;
          delay   <= '0;
        end else begin
          present <= ~clear;
          antenna <= record_upper[10];
          delay   <= record_upper[9:0];
        end
      end

      assign finger_present[c][f] = present;
      assign finger_antenna[c][f] = antenna;
      assign finger_delay[c][f]   = delay;
    end

    for (genvar p = 0; p < 6; p++) begin : g_path
      logic       path_enable;
      logic       path_clk;
      logic [9:0] delay;

      assign path_enable = path_write & (record_carrier == 1'(c)) & (record_path == 3'(p));

      grk_clock_gate u_gate (
        .clk         (clk),
        .enable      (path_enable),
        .test_enable (scan_mode),
        .gclk        (path_clk)
      );

      always_ff @(posedge path_clk or negedge rst_n) begin
        if (!rst_n) begin
          delay <= '0;
        end else begin
          delay <= record_upper[11:2];
        end
      end

      assign path_delay[c][p] = delay;

      for (genvar a = 0; a < 2; a++) begin : g_antenna
        logic        gain_enable;
        logic        gain_clk;
        logic [31:0] gain;

        assign gain_enable = clear | (shift_enable & (carrier == 1'(c)))
                           | (path_enable & (record_path_antenna == 1'(a)));

        grk_clock_gate u_gate (
          .clk         (clk),
          .enable      (gain_enable),
          .test_enable (scan_mode),
          .gclk        (gain_clk)
        );

        // The exponent bound keeps every scaled gain below 2**14.5, so the
        // doubling cannot overflow and needs no saturation.
        always_ff @(posedge gain_clk or negedge rst_n) begin
          if (!rst_n) begin
            gain <= '0;
          end else if (clear) begin
            gain <= '0;
          end else if (shift_enable) begin
            gain <= {gain[30:16], 1'b0, gain[14:0], 1'b0};
          end else begin
            gain <= {{4{record_lower[23]}}, record_lower[23:12],
                     {4{record_lower[11]}}, record_lower[11:0]};
          end
        end

        assign path_gain[c][p][a] = gain;
      end
    end

  end

  // ==========================================================================
  // Scaling clock
  // ==========================================================================

  assign scale_enable = noise_write | clear
                      | ((state != OPEN) & (state != PENDING) & (state != TAKEN));

  grk_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (scan_mode),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_floor <= '0;
    end else if (clear) begin
      noise_floor <= '0;
    end else if (noise_write) begin
      noise_floor[record_carrier] <= record_lower[15:0];
    end
  end

  // ==========================================================================
  // Gain magnitude sums
  // ==========================================================================

  // Gains still hold their 12-bit record values here
  always_comb begin
    picked_gain = '0;
    for (int p = 0; p < 6; p++) begin
      if (step[2:0] == 3'(p)) begin
        picked_gain = path_gain[carrier][p];
      end
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real      <= '0;
      sum_imag      <= '0;
      sum_valid     <= 1'b0;
      magnitude_sum <= '0;
    end else begin
      sum_valid <= (state == SUM) & (step < 4'd6);
      if (state == SUM && step < 4'd6) begin
        for (int a = 0; a < 2; a++) begin
          sum_real[a] <= picked_gain[a][11:0];
          sum_imag[a] <= picked_gain[a][27:16];
        end
      end
      if (state == CLOSING || state == NOISE || state == SHIFT) begin
        magnitude_sum <= '0;
      end else if (sum_valid) begin
        for (int a = 0; a < 2; a++) begin
          magnitude_sum[a] <= magnitude_sum[a] + 15'(magnitude(sum_real[a]))
                            + 15'(magnitude(sum_imag[a]));
        end
      end
    end
  end

  // ==========================================================================
  // Bound and exponent
  // ==========================================================================

  // Serial squaring, least significant multiplier bit first
  assign partial_sum = square[30:15] + (square[0] ? {1'b0, maximum} : 16'd0);

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum <= '0;
      square  <= '0;
      bound   <= '0;
    end else begin
      if (state == MAXIMUM) begin
        maximum <= (magnitude_sum[0] > magnitude_sum[1]) ? magnitude_sum[0] : magnitude_sum[1];
        square  <= {16'd0, (magnitude_sum[0] > magnitude_sum[1]) ? magnitude_sum[0]
                                                                  : magnitude_sum[1]};
      end
      if (state == SQUARE) begin
        square <= {1'b0, partial_sum, square[14:1]};
      end
      if (state == BOUND) begin
        bound <= {1'b0, square[29:0]} + {9'd0, noise_floor[carrier], 6'd0};
      end
    end
  end

  // Q * 4**k <= 2**21 holds exactly when the bit length of Q - 1 is at most
  // 21 - 2k, so k follows from a leading-one search on Q - 1.
  always_comb begin
    bound_length = '0;
    for (int b = 0; b < 31; b++) begin
      if (((bound - 31'd1) >> b) != 31'd0) begin
        bound_length = 5'(b + 1);
      end
    end
  end

  // The bound on Q keeps the scaled noise floor at or below 2**14, so the
  // clamp to 32767 never acts.
  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent       <= '0;
      noise_shift    <= '0;
      noise_rounded  <= '0;
      block_exponent <= '0;
      noise_scaled   <= '0;
      shift_count    <= '0;
    end else begin
      if (state == SEARCH) begin
        if (bound == 31'd0) begin
          exponent <= 5'sd11;
        end else if (bound_length > 5'd29) begin
          exponent <= -5'sd4;
        end else begin
          exponent <= 5'(($signed({1'b0, 5'd21}) - $signed({1'b0, bound_length})) >>> 1);
        end
      end
      if (state == ROUND) begin
        noise_shift   <= $signed({exponent, 1'b0}) - 6'sd1;
        noise_rounded <= {1'b0, noise_floor[carrier]}
                       + ((exponent <= 5'sd0) ? (17'd1 << 5'(-exponent <<< 1)) : 17'd0);
      end
      if (state == NOISE) begin
        block_exponent[carrier] <= exponent;
        noise_scaled[carrier]   <= (noise_shift >= 0) ? 16'(noise_rounded << noise_shift)
                                                      : 16'(noise_rounded >> (-noise_shift));
        shift_count             <= 4'(exponent + 5'sd4);
      end
      if (state == SHIFT) begin
        shift_count <= shift_count - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic [11:0] magnitude(input logic [11:0] value);
    magnitude = value[11] ? (~value + 12'd1) : value;
  endfunction

endmodule
