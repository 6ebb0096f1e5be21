// ----------------------------------------------------------------------------
// grk_pulse.sv
// Pulse vectors and noise entries from the table
// ----------------------------------------------------------------------------

module grk_pulse (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,

  input  logic                        upd_start,
  input  logic                        upd_active,
  input  logic [1:0][27:0]            finger_present,
  input  logic [1:0][27:0]            finger_antenna,
  input  logic [1:0][27:0][9:0]       finger_delay,
  input  logic [1:0][5:0][9:0]        path_delay,
  input  logic [1:0][5:0][1:0][31:0]  path_gain,
  input  logic [1:0][15:0]            noise_scaled,
  output logic                        params_done,

  output logic                        vec_valid,
  output logic                        vec_bank,
  output logic                        vec_carrier,
  output logic [4:0]                  vec_offset,
  input  logic                        vec_release,
  input  logic                        vec_rd_req,
  input  logic                        vec_rd_bank,
  input  logic [5:0]                  vec_rd_addr,
  output logic [63:0]                 vec_rd_data,

  output logic                        noise_valid,
  input  logic                        noise_ready,
  output logic                        noise_carrier,
  output logic [15:0]                 noise_data,

  input  logic                        tbl_wr_req,
  input  logic [7:0]                  tbl_wr_addr,
  input  logic [15:0]                 tbl_wr_data,
  output logic                        tbl_wr_ack,

  input  grk_pkg::mbist_bus_t         mbist,
  output logic [3:0]                  mbist_fail
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    VECTOR_WAIT,
    VECTOR,
    NOISE_ROW,
    NOISE_COLUMN
  } phase_t;

  localparam int NOISE_CREDITS = 8;

  logic                datapath_clk;

  // Schedule
  phase_t              phase;
  logic                carrier;
  logic [4:0]          offset_index;
  logic [4:0]          finger;
  logic [4:0]          row;
  logic [1:0]          pair;
  logic                build_bank;
  logic                vector_start;
  logic                issue_vector;
  logic                issue_row;
  logic                issue_noise;
  logic [4:0]          finger_select;
  logic [9:0]          picked_delay;
  logic                picked_antenna;
  logic                picked_present;
  logic [9:0]          picked_path_delay0;
  logic [9:0]          picked_path_delay1;
  logic signed [4:0]   offset;

  // Vector handover
  logic                present_bank;
  logic [1:0]          bank_owned;
  logic [1:0]          bank_ready;
  logic [1:0]          bank_carrier;
  logic [1:0][4:0]     bank_offset;

  // Stage 1: parameters picked
  logic                stage1_valid;
  logic                stage1_noise;
  logic                stage1_last;
  logic                stage1_carrier;
  logic signed [4:0]   stage1_offset;
  logic [1:0]          stage1_pair;
  logic [4:0]          stage1_finger;
  logic                stage1_first;
  logic                stage1_entry_end;
  logic                stage1_vector_end;
  logic                stage1_bank;
  logic [9:0]          stage1_delay;
  logic                stage1_antenna;
  logic                stage1_present;
  logic [9:0]          stage1_path_delay0;
  logic [9:0]          stage1_path_delay1;
  logic [9:0]          row_delay;
  logic                row_antenna;
  logic                row_present;

  // Stage 2: table addresses
  logic [11:0]         index0;
  logic [11:0]         index1;
  logic                use0;
  logic                stage2_valid;
  logic                stage2_noise;
  logic                stage2_last;
  logic                stage2_carrier;
  logic [1:0]          stage2_pair;
  logic                stage2_antenna;
  logic [4:0]          stage2_finger;
  logic                stage2_first;
  logic                stage2_entry_end;
  logic                stage2_vector_end;
  logic                stage2_bank;
  logic                stage2_read0;
  logic                stage2_read1;
  logic [7:0]          stage2_address0;
  logic [7:0]          stage2_address1;

  // Stage 3: table read, gains picked
  logic                stage3_valid;
  logic                stage3_noise;
  logic                stage3_last;
  logic                stage3_carrier;
  logic [1:0]          stage3_pair;
  logic                stage3_antenna;
  logic [4:0]          stage3_finger;
  logic                stage3_first;
  logic                stage3_entry_end;
  logic                stage3_vector_end;
  logic                stage3_bank;
  logic                stage3_read0;
  logic                stage3_read1;
  logic [31:0]         gain0;
  logic [31:0]         gain1;

  // Stage 4: products
  logic                stage4_valid;
  logic                stage4_noise;
  logic                stage4_carrier;
  logic [4:0]          stage4_finger;
  logic                stage4_first;
  logic                stage4_entry_end;
  logic                stage4_vector_end;
  logic                stage4_bank;
  logic                stage4_read0;
  logic                stage4_read1;
  logic [31:0]         stage4_gain0;
  logic [31:0]         stage4_gain1;
  logic [15:0]         pulse0;
  logic [15:0]         pulse1;

  // Stage 5: sum of products
  logic                stage5_valid;
  logic                stage5_noise;
  logic                stage5_carrier;
  logic [4:0]          stage5_finger;
  logic                stage5_first;
  logic                stage5_entry_end;
  logic                stage5_vector_end;
  logic                stage5_bank;
  logic signed [31:0]  product_real0;
  logic signed [31:0]  product_imag0;
  logic signed [31:0]  product_real1;
  logic signed [31:0]  product_imag1;

  // Stage 6: rounding
  logic                stage6_valid;
  logic                stage6_noise;
  logic                stage6_carrier;
  logic [4:0]          stage6_finger;
  logic                stage6_entry_end;
  logic                stage6_vector_end;
  logic                stage6_bank;
  logic signed [31:0]  sum_real;
  logic signed [31:0]  sum_imag;
  logic [15:0]         entry_real;
  logic [15:0]         entry_imag;
  logic                entry_done;
  logic [31:0]         even_entry;

  // Vector writes
  logic                write_req;
  logic                write_bank;
  logic [3:0]          write_address;
  logic [63:0]         write_data;
  logic                write_vector_end;

  // Noise stream
  logic [NOISE_CREDITS-1:0][16:0] noise_queue;
  logic [3:0]          queue_write;
  logic [3:0]          queue_read;
  logic [3:0]          noise_outstanding;
  logic                noise_push;
  logic                noise_pop;

  // Table
  logic                table_busy;
  logic                table_write;
  logic                table_start;
  logic [7:0]          table_address;
  logic [15:0]         table_data;
  logic [15:0]         table_rdata0;
  logic [15:0]         table_rdata1;

  // Vector banks
  logic [1:0]          vector_write;
  logic [1:0]          vector_req;
  logic [1:0][5:0]     vector_address;
  logic [1:0][63:0]    vector_rdata;
  logic                read_bank;
  logic                read_bank_data;

  // ==========================================================================
  // Datapath clock
  // ==========================================================================

  grk_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (upd_active | upd_start),
    .test_enable (scan_mode),
    .gclk        (datapath_clk)
  );

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Per carrier: 17 vectors of 28 entries at three pair reads an entry, then
  // 28 noise rows, each led by one cycle that latches the row finger.
  assign vector_start = (phase == VECTOR_WAIT) & ~bank_owned[build_bank];
  assign issue_vector = (phase == VECTOR);
  assign issue_row    = (phase == NOISE_ROW);
  assign issue_noise  = (phase == NOISE_COLUMN) & (noise_outstanding != 4'(NOISE_CREDITS));
  assign offset       = 5'(offset_index) - 5'sd8;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      carrier      <= 1'b0;
      offset_index <= '0;
      finger       <= '0;
      row          <= '0;
      pair         <= '0;
      build_bank   <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (upd_start) begin
            phase        <= VECTOR_WAIT;
            carrier      <= 1'b0;
            offset_index <= '0;
            build_bank   <= 1'b0;
          end
        end

        VECTOR_WAIT: begin
          if (vector_start) begin
            phase  <= VECTOR;
            finger <= '0;
            pair   <= '0;
          end
        end

        VECTOR: begin
          if (pair != 2'd2) begin
            pair <= pair + 2'd1;
          end else begin
            pair   <= '0;
            finger <= finger + 5'd1;
            if (finger == 5'd27) begin
              build_bank <= ~build_bank;
              if (offset_index == 5'd16) begin
                phase <= NOISE_ROW;
                row   <= '0;
              end else begin
                phase        <= VECTOR_WAIT;
                offset_index <= offset_index + 5'd1;
              end
            end
          end
        end

        NOISE_ROW: begin
          phase  <= NOISE_COLUMN;
          finger <= '0;
        end

        NOISE_COLUMN: begin
          if (issue_noise) begin
            if (finger != row) begin
              finger <= finger + 5'd1;
            end else if (row != 5'd27) begin
              phase <= NOISE_ROW;
              row   <= row + 5'd1;
            end else if (!carrier) begin
              phase        <= VECTOR_WAIT;
              carrier      <= 1'b1;
              offset_index <= '0;
            end else begin
              phase <= IDLE;
            end
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Vector handover
  // ==========================================================================

  assign vec_valid   = bank_ready[present_bank];
  assign vec_bank    = present_bank;
  assign vec_carrier = bank_carrier[present_bank];
  assign vec_offset  = bank_offset[present_bank];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      present_bank <= 1'b0;
      bank_owned   <= '0;
      bank_ready   <= '0;
      bank_carrier <= '0;
      bank_offset  <= '0;
    end else begin
      if (upd_start) begin
        present_bank <= 1'b0;
      end else if (vec_valid && vec_release) begin
        present_bank <= ~present_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (vector_start && build_bank == 1'(b)) begin
          bank_owned[b]   <= 1'b1;
          bank_carrier[b] <= carrier;
          bank_offset[b]  <= offset;
        end else if (vec_valid && vec_release && present_bank == 1'(b)) begin
          bank_owned[b] <= 1'b0;
        end
        if (write_req && write_vector_end && write_bank == 1'(b)) begin
          bank_ready[b] <= 1'b1;
        end else if (vec_valid && vec_release && present_bank == 1'(b)) begin
          bank_ready[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Stage 1: parameters picked
  // ==========================================================================

  assign finger_select = issue_row ? row : finger;

  always_comb begin
    picked_delay       = '0;
    picked_antenna     = 1'b0;
    picked_present     = 1'b0;
    picked_path_delay0 = '0;
    picked_path_delay1 = '0;
    for (int f = 0; f < 28; f++) begin
      if (finger_select == 5'(f)) begin
        picked_delay   = finger_delay[carrier][f];
        picked_antenna = finger_antenna[carrier][f];
        picked_present = finger_present[carrier][f];
      end
    end
    for (int q = 0; q < 3; q++) begin
      if (pair == 2'(q)) begin
        picked_path_delay0 = path_delay[carrier][2 * q];
        picked_path_delay1 = path_delay[carrier][2 * q + 1];
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid       <= 1'b0;
      stage1_noise       <= 1'b0;
      stage1_last        <= 1'b0;
      stage1_carrier     <= 1'b0;
      stage1_offset      <= '0;
      stage1_pair        <= '0;
      stage1_finger      <= '0;
      stage1_first       <= 1'b0;
      stage1_entry_end   <= 1'b0;
      stage1_vector_end  <= 1'b0;
      stage1_bank        <= 1'b0;
      stage1_delay       <= '0;
      stage1_antenna     <= 1'b0;
      stage1_present     <= 1'b0;
      stage1_path_delay0 <= '0;
      stage1_path_delay1 <= '0;
      row_delay          <= '0;
      row_antenna        <= 1'b0;
      row_present        <= 1'b0;
    end else begin
      stage1_valid       <= issue_vector | issue_noise;
      stage1_noise       <= issue_noise;
      stage1_last        <= issue_noise & carrier & (row == 5'd27) & (finger == 5'd27);
      stage1_carrier     <= carrier;
      stage1_offset      <= offset;
      stage1_pair        <= pair;
      stage1_finger      <= finger;
      stage1_first       <= issue_noise | (pair == 2'd0);
      stage1_entry_end   <= issue_noise | (pair == 2'd2);
      stage1_vector_end  <= issue_vector & (pair == 2'd2) & (finger == 5'd27);
      stage1_bank        <= build_bank;
      stage1_delay       <= picked_delay;
      stage1_antenna     <= picked_antenna;
      stage1_present     <= picked_present;
      stage1_path_delay0 <= picked_path_delay0;
      stage1_path_delay1 <= picked_path_delay1;
      if (issue_row) begin
        row_delay   <= picked_delay;
        row_antenna <= picked_antenna;
        row_present <= picked_present;
      end
    end
  end

  // ==========================================================================
  // Stage 2: table addresses
  // ==========================================================================

  // Vector: d_f - tau_p - 8m + 96; noise: d_i - d_j + 96
  always_comb begin
    if (stage1_noise) begin
      index0 = {2'b00, row_delay} - {2'b00, stage1_delay} + 12'd96;
      use0   = row_present & stage1_present & (row_antenna == stage1_antenna);
    end else begin
      index0 = {2'b00, stage1_delay} - {2'b00, stage1_path_delay0}
             - {{4{stage1_offset[4]}}, stage1_offset, 3'b000} + 12'd96;
      use0   = stage1_present;
    end
    index1 = {2'b00, stage1_delay} - {2'b00, stage1_path_delay1}
           - {{4{stage1_offset[4]}}, stage1_offset, 3'b000} + 12'd96;
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid      <= 1'b0;
      stage2_noise      <= 1'b0;
      stage2_last       <= 1'b0;
      stage2_carrier    <= 1'b0;
      stage2_pair       <= '0;
      stage2_antenna    <= 1'b0;
      stage2_finger     <= '0;
      stage2_first      <= 1'b0;
      stage2_entry_end  <= 1'b0;
      stage2_vector_end <= 1'b0;
      stage2_bank       <= 1'b0;
      stage2_read0      <= 1'b0;
      stage2_read1      <= 1'b0;
      stage2_address0   <= '0;
      stage2_address1   <= '0;
    end else begin
      stage2_valid      <= stage1_valid;
      stage2_read0 <= stage1_valid & use0 & in_table(index0);
      stage2_read1 <= stage1_valid & ~stage1_noise & stage1_present & in_table(index1);
      stage2_noise      <= stage1_noise;
      stage2_last       <= stage1_last;
      stage2_carrier    <= stage1_carrier;
      stage2_pair       <= stage1_pair;
      stage2_antenna    <= stage1_antenna;
      stage2_finger     <= stage1_finger;
      stage2_first      <= stage1_first;
      stage2_entry_end  <= stage1_entry_end;
      stage2_vector_end <= stage1_vector_end;
      stage2_bank       <= stage1_bank;
      stage2_address0   <= index0[7:0];
      stage2_address1   <= index1[7:0];
    end
  end

  // ==========================================================================
  // Stage 3: table read, gains picked
  // ==========================================================================

  always_comb begin
    gain0 = '0;
    gain1 = '0;
    if (stage3_noise) begin
      gain0 = {16'd0, noise_scaled[stage3_carrier]};
    end else begin
      for (int q = 0; q < 3; q++) begin
        if (stage3_pair == 2'(q)) begin
          gain0 = path_gain[stage3_carrier][2 * q][stage3_antenna];
          gain1 = path_gain[stage3_carrier][2 * q + 1][stage3_antenna];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid      <= 1'b0;
      stage3_noise      <= 1'b0;
      stage3_last       <= 1'b0;
      stage3_carrier    <= 1'b0;
      stage3_pair       <= '0;
      stage3_antenna    <= 1'b0;
      stage3_finger     <= '0;
      stage3_first      <= 1'b0;
      stage3_entry_end  <= 1'b0;
      stage3_vector_end <= 1'b0;
      stage3_bank       <= 1'b0;
      stage3_read0      <= 1'b0;
      stage3_read1      <= 1'b0;
      stage4_valid      <= 1'b0;
      stage4_noise      <= 1'b0;
      stage4_carrier    <= 1'b0;
      stage4_finger     <= '0;
      stage4_first      <= 1'b0;
      stage4_entry_end  <= 1'b0;
      stage4_vector_end <= 1'b0;
      stage4_bank       <= 1'b0;
      stage4_read0      <= 1'b0;
      stage4_read1      <= 1'b0;
      stage4_gain0      <= '0;
      stage4_gain1      <= '0;
      params_done       <= 1'b0;
    end else begin
      stage3_valid      <= stage2_valid;
      stage4_valid      <= stage3_valid;
      params_done       <= stage3_valid & stage3_last;
      stage3_noise      <= stage2_noise;
      stage3_last       <= stage2_last;
      stage3_carrier    <= stage2_carrier;
      stage3_pair       <= stage2_pair;
      stage3_antenna    <= stage2_antenna;
      stage3_finger     <= stage2_finger;
      stage3_first      <= stage2_first;
      stage3_entry_end  <= stage2_entry_end;
      stage3_vector_end <= stage2_vector_end;
      stage3_bank       <= stage2_bank;
      stage3_read0      <= stage2_read0;
      stage3_read1      <= stage2_read1;
      stage4_noise      <= stage3_noise;
      stage4_carrier    <= stage3_carrier;
      stage4_finger     <= stage3_finger;
      stage4_first      <= stage3_first;
      stage4_entry_end  <= stage3_entry_end;
      stage4_vector_end <= stage3_vector_end;
      stage4_bank       <= stage3_bank;
      stage4_read0      <= stage3_read0;
      stage4_read1      <= stage3_read1;
      stage4_gain0      <= gain0;
      stage4_gain1      <= gain1;
    end
  end

  // ==========================================================================
  // Stage 4: products
  // ==========================================================================

  // An entry that was not read counts as 0. The copy's read register still
  // holds an older word then, or no word at all after reset.
  assign pulse0 = table_rdata0 & {16{stage4_read0}};
  assign pulse1 = table_rdata1 & {16{stage4_read1}};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid      <= 1'b0;
      stage5_noise      <= 1'b0;
      stage5_carrier    <= 1'b0;
      stage5_finger     <= '0;
      stage5_first      <= 1'b0;
      stage5_entry_end  <= 1'b0;
      stage5_vector_end <= 1'b0;
      stage5_bank       <= 1'b0;
      product_real0     <= '0;
      product_imag0     <= '0;
      product_real1     <= '0;
      product_imag1     <= '0;
    end else begin
      stage5_valid      <= stage4_valid;
      stage5_noise      <= stage4_noise;
      stage5_carrier    <= stage4_carrier;
      stage5_finger     <= stage4_finger;
      stage5_first      <= stage4_first;
      stage5_entry_end  <= stage4_entry_end;
      stage5_vector_end <= stage4_vector_end;
      stage5_bank       <= stage4_bank;
      product_real0     <= $signed(pulse0) * $signed(stage4_gain0[15:0]);
      product_imag0     <= $signed(pulse0) * $signed(stage4_gain0[31:16]);
      product_real1     <= $signed(pulse1) * $signed(stage4_gain1[15:0]);
      product_imag1     <= $signed(pulse1) * $signed(stage4_gain1[31:16]);
    end
  end

  // ==========================================================================
  // Stage 5: sum of products
  // ==========================================================================

  // The block exponent bounds the gain magnitudes of one antenna to a sum of
  // at most 2**14.5, so an entry's sum stays within 2**29.5 and its rounded
  // value within 16 bits. The sum therefore needs 32 bits and no saturation.

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_valid      <= 1'b0;
      stage6_noise      <= 1'b0;
      stage6_carrier    <= 1'b0;
      stage6_finger     <= '0;
      stage6_entry_end  <= 1'b0;
      stage6_vector_end <= 1'b0;
      stage6_bank       <= 1'b0;
      sum_real          <= '0;
      sum_imag          <= '0;
    end else begin
      stage6_valid      <= stage5_valid;
      stage6_noise      <= stage5_noise;
      stage6_carrier    <= stage5_carrier;
      stage6_finger     <= stage5_finger;
      stage6_entry_end  <= stage5_entry_end;
      stage6_vector_end <= stage5_vector_end;
      stage6_bank       <= stage5_bank;
      if (stage5_valid) begin
        sum_real          <= (stage5_first ? 32'sd0 : sum_real) + product_real0 + product_real1;
        sum_imag          <= (stage5_first ? 32'sd0 : sum_imag) + product_imag0 + product_imag1;
      end
    end
  end

  // ==========================================================================
  // Stage 6: rounding
  // ==========================================================================

  assign entry_real = round_half_up(sum_real);
  assign entry_imag = round_half_up(sum_imag);
  assign entry_done = stage6_valid & stage6_entry_end;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_entry       <= '0;
      write_req        <= 1'b0;
      write_bank       <= 1'b0;
      write_address    <= '0;
      write_data       <= '0;
      write_vector_end <= 1'b0;
    end else begin
      write_req <= entry_done & ~stage6_noise & stage6_finger[0];
      if (entry_done && !stage6_noise) begin
        if (!stage6_finger[0]) begin
          even_entry <= {entry_imag, entry_real};
        end else begin
          write_bank       <= stage6_bank;
          write_address    <= stage6_finger[4:1];
          write_data       <= {entry_imag, entry_real, even_entry};
          write_vector_end <= stage6_vector_end;
        end
      end
    end
  end

  // ==========================================================================
  // Noise stream
  // ==========================================================================

  // Every issued noise entry holds a queue place until it is taken, so the
  // pipeline never stalls behind noise_ready.
  assign noise_push    = entry_done & stage6_noise;
  assign noise_pop     = noise_valid & noise_ready;
  assign noise_valid   = (queue_write != queue_read);
  assign noise_carrier = noise_queue[queue_read[2:0]][16];
  assign noise_data    = noise_queue[queue_read[2:0]][15:0];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_queue       <= '0;
      queue_write       <= '0;
      queue_read        <= '0;
      noise_outstanding <= '0;
    end else begin
      if (noise_push) begin
        noise_queue[queue_write[2:0]] <= {stage6_carrier, entry_real};
        queue_write                   <= queue_write + 4'd1;
      end
      if (noise_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      noise_outstanding <= noise_outstanding + 4'(issue_noise) - 4'(noise_pop);
    end
  end

  // ==========================================================================
  // Table writes
  // ==========================================================================

  // The window writes wait while an update reads the table and while MBIST
  // owns the copies, so that no write is lost.
  assign table_start = tbl_wr_req & ~tbl_wr_ack & ~table_write & ~table_busy
                     & ~upd_start & ~mbist.active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy    <= 1'b0;
      table_write   <= 1'b0;
      table_address <= '0;
      table_data    <= '0;
      tbl_wr_ack    <= 1'b0;
    end else begin
      if (upd_start) begin
        table_busy <= 1'b1;
      end else if (params_done) begin
        table_busy <= 1'b0;
      end
      table_write <= table_start;
      if (table_start) begin
        table_address <= tbl_wr_addr;
        table_data    <= tbl_wr_data;
      end
      if (table_write) begin
        tbl_wr_ack <= 1'b1;
      end else if (!tbl_wr_req) begin
        tbl_wr_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Table copies
  // ==========================================================================

  grk_sram_1p_256x16 u_table0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .mbist      (mbist),
    .req        (stage2_read0 | table_write),
    .write      (table_write),
    .addr       (table_write ? table_address : stage2_address0),
    .wdata      (table_data),
    .rdata      (table_rdata0),
    .mbist_fail (mbist_fail[0])
  );

  grk_sram_1p_256x16 u_table1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .mbist      (mbist),
    .req        (stage2_read1 | table_write),
    .write      (table_write),
    .addr       (table_write ? table_address : stage2_address1),
    .wdata      (table_data),
    .rdata      (table_rdata1),
    .mbist_fail (mbist_fail[1])
  );

  // ==========================================================================
  // Vector banks
  // ==========================================================================

  // The array reads only the presented bank and the builder writes only the
  // other one, so the two never meet on one bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      vector_write[b]   = write_req & (write_bank == 1'(b));
      vector_req[b]     = vector_write[b] | (vec_rd_req & (vec_rd_bank == 1'(b)));
      vector_address[b] = vector_write[b] ? {2'b00, write_address} : vec_rd_addr;
    end
  end

  grk_sram_1p_64x64 u_vector0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .mbist      (mbist),
    .req        (vector_req[0]),
    .write      (vector_write[0]),
    .addr       (vector_address[0]),
    .wdata      (write_data),
    .rdata      (vector_rdata[0]),
    .mbist_fail (mbist_fail[2])
  );

  grk_sram_1p_64x64 u_vector1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .mbist      (mbist),
    .req        (vector_req[1]),
    .write      (vector_write[1]),
    .addr       (vector_address[1]),
    .wdata      (write_data),
    .rdata      (vector_rdata[1]),
    .mbist_fail (mbist_fail[3])
  );

  // Read data follow the bank of the last read request
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank      <= 1'b0;
      read_bank_data <= 1'b0;
    end else begin
      if (vec_rd_req) begin
        read_bank <= vec_rd_bank;
      end
      read_bank_data <= read_bank;
    end
  end

  assign vec_rd_data = vector_rdata[read_bank_data];

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic in_table(input logic [11:0] index);
    in_table = ~index[11] & (index[10:0] <= 11'd192);
  endfunction

  function automatic logic [15:0] round_half_up(input logic signed [31:0] value);
    logic signed [31:0] rounded;
    rounded       = (value + 32'sd16384) >>> 15;
    round_half_up = rounded[15:0];
  endfunction

endmodule
