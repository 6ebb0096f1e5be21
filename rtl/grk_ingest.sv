// ----------------------------------------------------------------------------
// grk_ingest.sv
// Despread slot history and net response
// ----------------------------------------------------------------------------

module grk_ingest (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  input  logic                dsp_valid,
  output logic                dsp_ready,
  input  logic [23:0]         dsp_data,
  input  logic [4:0]          dsp_finger,
  input  logic                dsp_carrier,
  input  logic [3:0]          dsp_symbol,
  input  logic                dsp_last,

  input  logic                ports_hold,
  input  logic                upd_start,
  input  logic                mbist_end,

  output logic                resp_valid,
  input  logic                resp_ready,
  output logic                resp_carrier,
  output logic [4:0]          resp_finger,
  output logic [31:0]         resp_data,

  output logic                history_short,
  output logic                despread_error,

  input  grk_pkg::mbist_bus_t mbist,
  output logic [3:0]          mbist_fail
);

  localparam int         BANKS       = 4;
  localparam logic [5:0] SLOT_ROWS   = 6'd35;
  localparam logic [4:0] LAST_FINGER = 5'd27;

  typedef struct packed {
    logic [23:0] data;
    logic        carrier;
    logic        last;
    logic        error;
    logic        half;
    logic [1:0]  bank;
    logic [5:0]  row;
  } despread_t;

  typedef struct packed {
    logic        carrier;
    logic [1:0]  bank;
    logic [5:0]  row;
    logic [7:0]  addr;
    logic        half;
    logic [23:0] data;
  } inflight_t;

  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  addr;
    logic        half;
    logic [23:0] data;
  } merge_t;

  typedef enum logic [2:0] {
    AVERAGE_IDLE,
    AVERAGE_WAIT,
    AVERAGE_SETTLE,
    AVERAGE_READ,
    AVERAGE_DRAIN
  } average_state_t;

  // ==========================================================================
  // Slot geometry
  // ==========================================================================

  // Slot s (0 to 2) of carrier c owns rows 35 * (3 * c + s) to that plus 34
  // in every bank. Word w = 5 * finger + symbol / 2 of a slot sits in bank
  // w % 4 at row w / 4 of the slot, with the even symbol in bits 23:0 and the
  // odd symbol in bits 47:24. The 840 words used are rows 0 to 209 of each
  // bank.
  function automatic logic [7:0] slot_base(input logic carrier, input logic [1:0] slot);
    case ({carrier, slot})
      3'b000:  return 8'd0;
      3'b001:  return 8'd35;
      3'b010:  return 8'd70;
      3'b100:  return 8'd105;
      3'b101:  return 8'd140;
      default: return 8'd175;
    endcase
  endfunction

  function automatic logic [1:0] slot_next(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] slot_previous(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Input queue
  despread_t      queue [2];
  logic [1:0]     queue_count;
  logic [1:0]     queue_count_next;
  logic           queue_write_index;
  logic           queue_read_index;
  logic           push;
  logic           pop;
  despread_t      incoming;
  logic [7:0]     incoming_word;
  despread_t      head;
  logic           head_valid;
  logic [7:0]     head_addr;
  logic           head_blocked;
  logic           head_interlock;
  logic           read_claim;

  // Slot history
  logic [1:0]     write_slot [2];
  logic [1:0]     completed [2];
  logic           dirty [2];
  logic           locked [2];

  // Snapshot of the completed slots at update start
  logic [1:0]     snapshot_count [2];
  logic [1:0]     snapshot_newest [2];
  logic [1:0]     snapshot_older [2];
  logic           snapshot_lock [2];

  // Read-modify-write pipeline
  logic           stage1_valid;
  logic           stage2_valid;
  logic           stage3_valid;
  inflight_t      stage1;
  inflight_t      stage2;
  merge_t         stage3;
  logic [47:0]    stage3_word;
  logic [47:0]    merged_word;

  // Slot clear
  logic           clear_active;
  logic           clear_carrier;
  logic [5:0]     clear_row [BANKS];
  logic           clear_done;
  logic           clear_start;
  logic           clear_start_carrier;
  logic [7:0]     clear_base;

  // Averaging
  average_state_t average_state;
  logic [1:0]     average_wait;
  logic           average_carrier;
  logic [4:0]     average_finger;
  logic [7:0]     average_finger_word;
  logic           average_pass;
  logic [2:0]     average_pair;
  logic [7:0]     average_word;
  logic [1:0]     average_bank;
  logic [7:0]     average_addr;
  logic [1:0]     average_slot;
  logic           average_want;
  logic           average_claim;
  logic           average_last_read;
  logic           average_idle_reads;
  logic           average_result_load;
  logic [2:0]     average_flight;
  logic [1:0]     average_flight_bank [3];
  logic [47:0]    average_word_data;
  logic [16:0]    sum_real;
  logic [16:0]    sum_imag;
  logic [16:0]    sum_real_rounded;
  logic [16:0]    sum_imag_rounded;

  // Bank ports
  logic [BANKS-1:0] writeback_hit;
  logic [BANKS-1:0] read_hit;
  logic [BANKS-1:0] clear_want;
  logic [BANKS-1:0] clear_hit;
  logic [BANKS-1:0] average_hit;
  logic [BANKS-1:0] bank_req;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_zero;
  logic [7:0]       bank_addr [BANKS];
  logic [47:0]      bank_wdata;
  logic [47:0]      bank_rdata [BANKS];

  // ==========================================================================
  // Input queue
  // ==========================================================================

  assign incoming_word = {dsp_finger, 2'b00} + {3'b000, dsp_finger} + {5'b00000, dsp_symbol[3:1]};

  assign incoming.data    = dsp_data;
  assign incoming.carrier = dsp_carrier;
  assign incoming.last    = dsp_last;
  assign incoming.error   = (dsp_finger > LAST_FINGER) | (dsp_symbol > 4'd9);
  assign incoming.half    = dsp_symbol[0];
  assign incoming.bank    = incoming_word[1:0];
  assign incoming.row     = incoming_word[7:2];

  assign push             = dsp_valid & dsp_ready;
  assign head             = queue[queue_read_index];
  assign head_valid       = (queue_count != 2'd0);
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write_index] <= incoming;
    end
  end

  // The ready flop looks one cycle ahead, so a full queue never drops a push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count       <= 2'd0;
      queue_write_index <= 1'b0;
      queue_read_index  <= 1'b0;
      dsp_ready         <= 1'b0;
      despread_error    <= 1'b0;
    end else begin
      queue_count    <= queue_count_next;
      dsp_ready      <= ~ports_hold & (queue_count_next != 2'd2);
      despread_error <= push & incoming.error;
      if (push) begin
        queue_write_index <= ~queue_write_index;
      end
      if (pop) begin
        queue_read_index <= ~queue_read_index;
      end
    end
  end

  // ==========================================================================
  // Issue of the queue head
  // ==========================================================================

  assign head_addr = slot_base(head.carrier, write_slot[head.carrier]) + {2'b00, head.row};

  // A write slot that steps into a slot still being averaged stays dirty
  // until the averaging lets go, so the dirty flag alone guards both cases.
  assign head_blocked = dirty[head.carrier];

  // A word still on its way through read and merge must not be read again,
  // or the later despread would merge into stale data. Matching the slot
  // row rather than the address keeps the adder out of this compare.
  assign head_interlock = (stage1_valid & (stage1.carrier == head.carrier) &
                           (stage1.bank == head.bank) & (stage1.row == head.row)) |
                          (stage2_valid & (stage2.carrier == head.carrier) &
                           (stage2.bank == head.bank) & (stage2.row == head.row));

  assign pop = head_valid & ~head_blocked &
               (head.error | (~writeback_hit[head.bank] & ~head_interlock));

  assign read_claim = pop & ~head.error;

  // ==========================================================================
  // Slot history
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        write_slot[carrier] <= 2'd0;
        completed[carrier]  <= 2'd0;
        dirty[carrier]      <= 1'b1;
      end
    end else begin
      if (pop & head.last) begin
        write_slot[head.carrier] <= slot_next(write_slot[head.carrier]);
        completed[head.carrier]  <= (completed[head.carrier] == 2'd2) ? 2'd2 : completed[head.carrier] + 2'd1;
        dirty[head.carrier]      <= 1'b1;
      end
      if (clear_done) begin
        dirty[clear_carrier] <= 1'b0;
      end
      if (mbist_end) begin
        for (int carrier = 0; carrier < 2; carrier++) begin
          completed[carrier] <= 2'd0;
          dirty[carrier]     <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= read_claim;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_claim) begin
      stage1.carrier <= head.carrier;
      stage1.bank    <= head.bank;
      stage1.row     <= head.row;
      stage1.addr    <= head_addr;
      stage1.half    <= head.half;
      stage1.data    <= head.data;
    end
    stage2      <= stage1;
    stage3.bank <= stage2.bank;
    stage3.addr <= stage2.addr;
    stage3.half <= stage2.half;
    stage3.data <= stage2.data;
  end

  assign stage3_word = bank_rdata[stage3.bank];
  assign merged_word = stage3.half ? {stage3.data, stage3_word[23:0]} : {stage3_word[47:24], stage3.data};

  // ==========================================================================
  // Slot clear
  // ==========================================================================

  // A slot is zeroed before it takes despreads, so a finger or symbol that
  // never arrives reads as 0. Each bank steps through its 35 rows whenever
  // no write-back or despread read needs it. A write slot that has stepped
  // onto a slot still being averaged waits until the averaging lets go.
  assign locked[0] = snapshot_lock[0] & ((write_slot[0] == snapshot_newest[0]) |
                                         (write_slot[0] == snapshot_older[0]));
  assign locked[1] = snapshot_lock[1] & ((write_slot[1] == snapshot_newest[1]) |
                                         (write_slot[1] == snapshot_older[1]));

  assign clear_start_carrier = ~(dirty[0] & ~locked[0]);
  assign clear_start         = ~clear_active & ((dirty[0] & ~locked[0]) | (dirty[1] & ~locked[1]));
  assign clear_base          = slot_base(clear_carrier, write_slot[clear_carrier]);
  assign clear_done          = clear_active & (clear_row[0] == SLOT_ROWS) & (clear_row[1] == SLOT_ROWS) &
                               (clear_row[2] == SLOT_ROWS) & (clear_row[3] == SLOT_ROWS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active  <= 1'b0;
      clear_carrier <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        clear_row[bank] <= 6'd0;
      end
    end else begin
      if (mbist_end | clear_done) begin
        clear_active <= 1'b0;
      end else if (clear_start) begin
        clear_active  <= 1'b1;
        clear_carrier <= clear_start_carrier;
        for (int bank = 0; bank < BANKS; bank++) begin
          clear_row[bank] <= 6'd0;
        end
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (clear_hit[bank]) begin
            clear_row[bank] <= clear_row[bank] + 6'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Averaging control
  // ==========================================================================

  // Despreads accepted before the update start still count. The snapshot
  // waits until they have left the queue, and reads start two cycles later,
  // when their write-backs win any bank they share.
  assign average_word  = average_finger_word + {5'b00000, average_pair};
  assign average_bank  = average_word[1:0];
  assign average_slot  = average_pass ? snapshot_older[average_carrier] : snapshot_newest[average_carrier];
  assign average_addr  = slot_base(average_carrier, average_slot) + {2'b00, average_word[7:2]};
  assign average_want  = (average_state == AVERAGE_READ) & (snapshot_count[average_carrier] != 2'd0);
  assign average_claim = |average_hit;

  assign average_last_read   = (average_pair == 3'd4) & (average_pass == snapshot_count[average_carrier][1]);
  assign average_idle_reads  = (average_state == AVERAGE_READ) & (snapshot_count[average_carrier] == 2'd0);
  assign average_result_load = (average_state == AVERAGE_DRAIN) & (average_flight == 3'b000) &
                               (~resp_valid | resp_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_state       <= AVERAGE_IDLE;
      average_wait        <= 2'd0;
      average_carrier     <= 1'b0;
      average_finger      <= 5'd0;
      average_finger_word <= 8'd0;
      average_pass        <= 1'b0;
      average_pair        <= 3'd0;
      history_short       <= 1'b0;
      for (int carrier = 0; carrier < 2; carrier++) begin
        snapshot_count[carrier]  <= 2'd0;
        snapshot_newest[carrier] <= 2'd0;
        snapshot_older[carrier]  <= 2'd0;
        snapshot_lock[carrier]   <= 1'b0;
      end
    end else begin
      history_short <= 1'b0;

      case (average_state)
        AVERAGE_IDLE: begin
          if (upd_start) begin
            average_state <= AVERAGE_WAIT;
            average_wait  <= queue_count - {1'b0, pop};
          end
        end

        AVERAGE_WAIT: begin
          if (average_wait == 2'd0) begin
            average_state <= AVERAGE_SETTLE;
            history_short <= (completed[0] != 2'd2) | (completed[1] != 2'd2);
            for (int carrier = 0; carrier < 2; carrier++) begin
              snapshot_count[carrier]  <= completed[carrier];
              snapshot_newest[carrier] <= slot_previous(write_slot[carrier]);
              snapshot_older[carrier]  <= (completed[carrier] == 2'd2) ?
                                          slot_previous(slot_previous(write_slot[carrier])) :
                                          slot_previous(write_slot[carrier]);
              snapshot_lock[carrier]   <= (completed[carrier] != 2'd0);
            end
          end else if (pop) begin
            average_wait <= average_wait - 2'd1;
          end
        end

        AVERAGE_SETTLE: begin
          average_state       <= AVERAGE_READ;
          average_carrier     <= 1'b0;
          average_finger      <= 5'd0;
          average_finger_word <= 8'd0;
          average_pass        <= 1'b0;
          average_pair        <= 3'd0;
        end

        AVERAGE_READ: begin
          if (average_idle_reads) begin
            average_state <= AVERAGE_DRAIN;
          end else if (average_claim) begin
            if (average_pair == 3'd4) begin
              average_pair <= 3'd0;
              average_pass <= ~average_pass;
            end else begin
              average_pair <= average_pair + 3'd1;
            end
            if (average_last_read) begin
              average_state <= AVERAGE_DRAIN;
            end
          end
        end

        AVERAGE_DRAIN: begin
          if (average_result_load) begin
            average_pass <= 1'b0;
            average_pair <= 3'd0;
            if (average_finger == LAST_FINGER) begin
              average_finger                 <= 5'd0;
              average_finger_word            <= 8'd0;
              average_carrier                <= 1'b1;
              snapshot_lock[average_carrier] <= 1'b0;
              average_state                  <= average_carrier ? AVERAGE_IDLE : AVERAGE_READ;
            end else begin
              average_finger      <= average_finger + 5'd1;
              average_finger_word <= average_finger_word + 8'd5;
              average_state       <= AVERAGE_READ;
            end
          end
        end

        default: begin
          average_state <= AVERAGE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Averaging datapath
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_flight <= 3'b000;
    end else begin
      average_flight <= {average_flight[1:0], average_claim};
    end
  end

  always_ff @(posedge clk) begin
    average_flight_bank[0] <= average_bank;
    average_flight_bank[1] <= average_flight_bank[0];
    average_flight_bank[2] <= average_flight_bank[1];
  end

  assign average_word_data = bank_rdata[average_flight_bank[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real <= 17'd0;
      sum_imag <= 17'd0;
    end else if (average_result_load) begin
      sum_real <= 17'd0;
      sum_imag <= 17'd0;
    end else if (average_flight[2]) begin
      sum_real <= sum_real + {{5{average_word_data[11]}}, average_word_data[11:0]}
                           + {{5{average_word_data[35]}}, average_word_data[35:24]};
      sum_imag <= sum_imag + {{5{average_word_data[23]}}, average_word_data[23:12]}
                           + {{5{average_word_data[47]}}, average_word_data[47:36]};
    end
  end

  // Twenty 12-bit despreads sum to at most 17 bits, and half of that always
  // fits 16 bits, so the rounded response needs no saturation.
  assign sum_real_rounded = sum_real + 17'd1;
  assign sum_imag_rounded = sum_imag + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else if (average_result_load) begin
      resp_valid <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (average_result_load) begin
      resp_carrier <= average_carrier;
      resp_finger  <= average_finger;
      resp_data    <= {sum_imag_rounded[16:1], sum_real_rounded[16:1]};
    end
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // Write-backs come first, then the despread read, then the slot clear, and
  // the averaging read takes what is left.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    assign writeback_hit[bank] = stage3_valid & (stage3.bank == 2'(bank));
    assign read_hit[bank]      = read_claim & (head.bank == 2'(bank));
    assign clear_want[bank]    = clear_active & (clear_row[bank] != SLOT_ROWS);
    assign clear_hit[bank]     = clear_want[bank] & ~writeback_hit[bank] & ~read_hit[bank];
    assign average_hit[bank]   = average_want & (average_bank == 2'(bank)) & ~writeback_hit[bank] &
                                 ~read_hit[bank] & ~clear_want[bank];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req   <= '0;
      bank_write <= '0;
      bank_zero  <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_addr[bank] <= 8'd0;
      end
    end else begin
      bank_req   <= writeback_hit | read_hit | clear_hit | average_hit;
      bank_write <= writeback_hit | clear_hit;
      bank_zero  <= clear_hit;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (writeback_hit[bank]) begin
          bank_addr[bank] <= stage3.addr;
        end else if (read_hit[bank]) begin
          bank_addr[bank] <= head_addr;
        end else if (clear_hit[bank]) begin
          bank_addr[bank] <= clear_base + {2'b00, clear_row[bank]};
        end else if (average_hit[bank]) begin
          bank_addr[bank] <= average_addr;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      bank_wdata <= merged_word;
    end
  end

  // ==========================================================================
  // Despread banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    grk_sram_1p_256x48 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .mbist      (mbist),
      .req        (bank_req[bank]),
      .write      (bank_write[bank]),
      .addr       (bank_addr[bank]),
      .wdata      (bank_zero[bank] ? 48'd0 : bank_wdata),
      .rdata      (bank_rdata[bank]),
      .mbist_fail (mbist_fail[bank])
    );
  end

endmodule
