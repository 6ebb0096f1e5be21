// ----------------------------------------------------------------------------
// grk_seq.sv
// Update sequencer, MBIST grant and status counters
// ----------------------------------------------------------------------------

module grk_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        params_pending,
  input  logic        cfg_enable,
  input  logic        cfg_table_valid,
  input  logic        wbank_free,
  input  logic        weights_empty,
  input  logic        mac_done,
  output logic        upd_start,
  output logic        upd_active,
  output logic        params_drop,

  input  logic        mbist_req,
  output logic        mbist_grant,
  output logic        ports_hold,

  input  logic        last_record_accepted,
  input  logic        last_weight_accepted,
  input  logic        clamp_event,
  input  logic        history_short,
  input  logic        despread_error,
  input  logic        record_error,
  input  logic [4:0]  sticky_clear,

  output logic        busy,
  output logic [15:0] clamp_count,
  output logic [15:0] update_count,
  output logic [15:0] update_cycles,
  output logic [4:0]  sticky_status
);

  // Records hold one parameter set, and two weight banks can be full, so at
  // most three updates lie between their last record and their last weight.
  localparam int TIMERS = 3;

  logic                    eligible;
  logic [4:0]              sticky_set;
  logic [4:0]              sticky_clear_q;
  logic [TIMERS-1:0]       timer_valid;
  logic [TIMERS-1:0][15:0] timer_count;
  logic [TIMERS-1:0]       timer_valid_next;
  logic [TIMERS-1:0][15:0] timer_count_next;
  logic [TIMERS-1:0]       youngest;
  logic [TIMERS-1:0]       first_free;

  // ==========================================================================
  // Update start and refusal
  // ==========================================================================

  // A pending MBIST request takes precedence over a waiting parameter set, so
  // that back-to-back updates cannot hold off a test forever.
  assign eligible = params_pending & cfg_enable & wbank_free & ~upd_active &
                    ~params_drop & ~mbist_req & ~mbist_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_start   <= 1'b0;
      params_drop <= 1'b0;
      upd_active  <= 1'b0;
    end else begin
      upd_start   <= eligible & cfg_table_valid;
      params_drop <= eligible & ~cfg_table_valid;
      if (upd_active) begin
        upd_active <= ~mac_done;
      end else begin
        upd_active <= eligible & cfg_table_valid;
      end
    end
  end

  // ==========================================================================
  // MBIST grant
  // ==========================================================================

  // The grant waits for the end of a running update and for the weight banks
  // to drain, so that no weight is lost or withdrawn, and lasts until the
  // controller withdraws its request after the run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_grant <= 1'b0;
    end else begin
      mbist_grant <= mbist_req & (mbist_grant | (~upd_active & ~upd_start & weights_empty));
    end
  end

  assign ports_hold = mbist_grant;

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  assign sticky_set = {history_short, despread_error, record_error, params_drop, clamp_event};

  // A clear lasts two core cycles, one register-port cycle, and acts in its
  // first only, so that an event in its second cycle is kept. A new event wins
  // over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_clear_q <= 5'd0;
      sticky_status  <= 5'd0;
    end else begin
      sticky_clear_q <= sticky_clear;
      sticky_status  <= sticky_set | (sticky_status & ~(sticky_clear & ~sticky_clear_q));
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count  <= 16'd0;
      update_count <= 16'd0;
    end else begin
      if (clamp_event && clamp_count != 16'hFFFF) begin
        clamp_count <= clamp_count + 16'd1;
      end
      if (last_weight_accepted) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Update timers
  // ==========================================================================

  // Timers form a queue, oldest in entry 0, and start at 1 so that the count
  // read at the last weight is the distance between the two acceptances. The
  // last weight retires the oldest, and a refusal cancels the youngest, which
  // is always the refused parameter set.
  always_comb begin
    timer_valid_next = timer_valid;
    timer_count_next = timer_count;

    // Age
    for (int timer = 0; timer < TIMERS; timer++) begin
      if (timer_valid[timer] && timer_count[timer] != 16'hFFFF) begin
        timer_count_next[timer] = timer_count[timer] + 16'd1;
      end
    end

    // Retire the oldest
    if (last_weight_accepted) begin
      for (int timer = 0; timer < TIMERS - 1; timer++) begin
        timer_valid_next[timer] = timer_valid_next[timer + 1];
        timer_count_next[timer] = timer_count_next[timer + 1];
      end
      timer_valid_next[TIMERS-1] = 1'b0;
    end

    // Cancel the youngest
    youngest = timer_valid_next & ~(timer_valid_next >> 1);
    if (params_drop) begin
      timer_valid_next = timer_valid_next & ~youngest;
    end

    // Start the next
    first_free = ~timer_valid_next & ((timer_valid_next << 1) | TIMERS'(1));
    if (last_record_accepted) begin
      for (int timer = 0; timer < TIMERS; timer++) begin
        if (first_free[timer]) begin
          timer_valid_next[timer] = 1'b1;
          timer_count_next[timer] = 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_valid <= '0;
      timer_count <= '0;
    end else begin
      timer_valid <= timer_valid_next;
      timer_count <= timer_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles <= 16'd0;
    end else if (last_weight_accepted && timer_valid[0]) begin
      update_cycles <= timer_count[0];
    end
  end

  assign busy = |timer_valid;

endmodule
