// ----------------------------------------------------------------------------
// grk_mac_array.sv
// Covariance, LDL^H factorization and weight solver
// ----------------------------------------------------------------------------

module grk_mac_array
  import grk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // Update control
  input  logic                upd_start,
  input  logic                upd_active,
  input  logic [1:0][27:0]    finger_present,
  input  logic [1:0][4:0]     block_exponent,
  input  logic [15:0]         cfg_clamp_floor,

  // Vectors
  input  logic                vec_valid,
  input  logic                vec_bank,
  input  logic                vec_carrier,
  input  logic [4:0]          vec_offset,
  output logic                vec_release,
  output logic                vec_rd_req,
  output logic                vec_rd_bank,
  output logic [5:0]          vec_rd_addr,
  input  logic [63:0]         vec_rd_data,

  // Noise entries
  input  logic                noise_valid,
  output logic                noise_ready,
  input  logic                noise_carrier,
  input  logic [15:0]         noise_data,

  // Net responses
  input  logic                resp_valid,
  output logic                resp_ready,
  input  logic                resp_carrier,
  input  logic [4:0]          resp_finger,
  input  logic [31:0]         resp_data,

  // Weight results
  output logic                wres_valid,
  output logic                wres_carrier,
  output logic [4:0]          wres_index,
  output logic [31:0]         wres_data,
  output logic [5:0]          wres_exponent,
  output logic                mac_done,
  output logic                clamp_event,

  // MBIST
  input  mbist_bus_t          mbist,
  output logic [3:0]          mbist_fail
);

  localparam int BANKS      = 4;
  localparam int STAGES     = 9;
  localparam int VECTOR_MAX = OFFSETS - 1;

  // ==========================================================================
  // Element of the issue pipeline
  // ==========================================================================

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_VECTOR,
    KIND_NOISE,
    KIND_COLUMN,
    KIND_SOLUTION,
    KIND_FETCH,
    KIND_FLUSH
  } kind_t;

  typedef struct packed {
    logic                   valid;
    kind_t                  kind;
    logic                   carrier;
    logic [4:0]             index;
    logic [15:0]            noise;
    logic                   group_start;
    logic                   fresh;
    logic [LANES-1:0]       operate;
    logic [LANES-1:0]       first;
    logic [LANES-1:0]       flush;
    logic [LANES-1:0]       capture;
    logic [LANES-1:0]       normalize;
    logic [LANES-1:0][4:0]  row;
    logic [LANES-1:0][1:0]  bank;
    logic [LANES-1:0][7:0]  address;
    logic                   pivot;
    logic [1:0]             fetch;
    logic [1:0][4:0]        fetch_index;
    logic [1:0][1:0]        fetch_bank;
    logic [1:0][7:0]        fetch_address;
    logic                   finish;
    logic [4:0]             finish_row;
  } element_t;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_VECTOR_WAIT,
    STATE_PRELOAD,
    STATE_OUTER,
    STATE_NOISE_LOAD,
    STATE_NOISE,
    STATE_NOISE_END,
    STATE_STEP_WAIT,
    STATE_FETCH,
    STATE_GROUP,
    STATE_SOLVE_WAIT,
    STATE_COMMON,
    STATE_SERIAL,
    STATE_PASS_END,
    STATE_WEIGHTS
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t                  state_q;
  element_t                issue;
  element_t [STAGES-1:0]   element_q;

  logic [1:0][27:0]        present_q;
  logic [1:0][4:0]         block_exponent_q;
  logic [14:0]             floor_q;

  logic                    carrier_q;
  logic [4:0]              vector_count_q;
  logic                    vector_bank_q;
  logic signed [6:0]       base_q;
  logic [4:0]              index_q;
  logic [4:0]              step_q;
  logic [1:0]              lane_q;
  logic                    back_q;
  logic                    term_q;
  logic [4:0]              noise_row_q;
  logic [4:0]              noise_column_q;
  logic [8:0]              drain_q;
  logic                    release_q;

  logic [1:0][3:0]         norm_shift_q;
  logic [1:0][14:0]        largest_q;
  logic [1:0][15:0]        corner_q;

  logic [1:0]              recip_ready_q;
  logic [1:0][18:0]        recip_next_q;
  logic [1:0][3:0]         quiet_q;

  logic [27:0][37:0]       solution_q;
  logic [27:0]             solution_valid_q;
  logic signed [5:0]       run_exponent_q;

  // Row views padded to 32 rows, so that a row index past 27 reads 0 in
  // simulation and netlist alike.
  logic [31:0][37:0]       solution_all;
  logic [31:0]             solution_valid_all;
  logic [1:0][31:0]        present_all;

  assign solution_all       = (32 * 38)'(solution_q);
  assign solution_valid_all = 32'(solution_valid_q);
  assign present_all[0]     = 32'(present_q[0]);
  assign present_all[1]     = 32'(present_q[1]);

  logic [3:0]              load_group_q;
  logic [1:0]              load_lane_q;
  logic [3:0]              fired_group_q;
  logic [1:0]              fired_lane_q;
  logic                    scale_held_q;
  logic [3:0]              issued_group_q;
  logic [3:0]              group_q;

  logic                    hold_valid_q;
  logic [1:0]              hold_bank_q;
  logic [7:0]              hold_address_q;
  logic [31:0]             hold_data_q;
  logic [5:0]              response_count_q;
  logic                    recip_write_q;
  logic [1:0]              recip_bank_q;
  logic [7:0]              recip_address_q;
  logic [18:0]             recip_data_q;

  logic signed [6:0]       top_exponent_q;
  logic                    nonzero_q;
  logic                    done_q;
  logic                    pass_begin;
  logic                    start_q;
  logic                    step_begin;
  logic                    recip_take;
  logic                    recip_taken_q;
  logic                    recip_arrival;
  logic [15:0]             corner_pivot_q;
  logic [6:0]              load_base_q;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic logic [6:0] row_base(input logic [4:0] row);
    logic [2:0] quarter;
    logic [1:0] rest;
    quarter = row[4:2];
    rest    = row[1:0];
    return 7'(7'd2 * 7'(quarter) * (7'(quarter) + 7'd1) + 7'(rest) * (7'(quarter) + 7'd1));
  endfunction

  function automatic logic [7:0] entry_address(input logic carrier, input logic [4:0] row,
                                               input logic [4:0] column);
    return (carrier ? 8'd112 : 8'd0) + 8'(row_base(row)) + 8'(column[4:2]);
  endfunction

  function automatic logic [1:0] entry_bank(input logic [4:0] row, input logic [4:0] column);
    return 2'(row + column);
  endfunction

  function automatic logic [7:0] response_address(input logic carrier, input logic [4:0] row);
    return 8'd224 + (carrier ? 8'd7 : 8'd0) + 8'(row[4:2]);
  endfunction

  function automatic logic [7:0] recip_address(input logic carrier, input logic [4:0] row);
    return 8'd238 + (carrier ? 8'd7 : 8'd0) + 8'(row[4:2]);
  endfunction

  function automatic logic [15:0] shift_saturate(input logic [15:0] value, input logic [3:0] amount);
    logic signed [31:0] wide;
    wide = 32'($signed(value)) <<< amount;
    if (wide > 32'sd32767) begin
      return 16'h7FFF;
    end
    if (wide < -32'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  // ==========================================================================
  // Update parameters, sampled at the update start
  // ==========================================================================

  // The lanes are cleared one cycle after the start, when their clock gate
  // is surely open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= upd_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q        <= '0;
      block_exponent_q <= '0;
      floor_q          <= 15'd1;
    end else if (upd_start) begin
      present_q        <= finger_present;
      block_exponent_q <= block_exponent;
      if (cfg_clamp_floor == 16'd0) begin
        floor_q <= 15'd1;
      end else if (cfg_clamp_floor[15]) begin
        floor_q <= 15'h7FFF;
      end else begin
        floor_q <= cfg_clamp_floor[14:0];
      end
    end
  end

  // ==========================================================================
  // Issue of the next element
  // ==========================================================================

  logic [4:0]              step_next;
  logic [LANES-1:0][4:0]   lane_row;
  logic [LANES-1:0]        lane_in_range;
  logic [4:0]              group_last;
  logic                    solution_ready;
  logic                    serial_term;
  logic                    group_ready;
  logic                    noise_last;
  logic                    common_empty;
  logic [3:0]              corner_shift;

  // Lane views padded to four lanes, so that an index past the last lane
  // reads 0 in simulation and netlist alike.
  logic [3:0][4:0]         lane_row_all;
  logic [3:0]              lane_in_range_all;

  assign lane_row_all      = (4 * 5)'(lane_row);
  assign lane_in_range_all = 4'(lane_in_range);

  assign step_next = step_q + 5'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (back_q && (state_q == STATE_COMMON || state_q == STATE_SERIAL)) begin
        lane_row[lane]      = 5'(base_q - 7'(lane));
        lane_in_range[lane] = (base_q - 7'(lane)) >= 7'sd0;
      end else begin
        lane_row[lane]      = 5'(base_q + 7'(lane));
        lane_in_range[lane] = (base_q + 7'(lane)) >= 7'sd0 && (base_q + 7'(lane)) <= 7'sd27;
      end
    end
  end

  assign group_last     = (base_q + 7'(LANES) - 7'sd1 > 7'sd27) ? 5'd27 : 5'(base_q + 7'(LANES) - 7'sd1);
  assign noise_last     = (noise_row_q == 5'd27) && (noise_column_q == 5'd27);
  assign common_empty   = back_q ? (base_q == 7'sd27) : (base_q == 7'sd0);
  assign solution_ready = solution_valid_all[index_q];
  assign serial_term    = (32'(lane_q) + 1 < LANES) && lane_in_range_all[lane_q + 2'd1];

  always_comb begin
    issue = '0;
    issue.carrier = carrier_q;
    issue.index   = index_q;
    for (int lane = 0; lane < LANES; lane++) begin
      issue.row[lane] = lane_row[lane];
    end
    unique case (state_q)
      STATE_PRELOAD: begin
        issue.valid           = 1'b1;
        issue.kind            = KIND_VECTOR;
        issue.index           = 5'(base_q + 7'(lane_q));
        issue.capture[lane_q] = 1'b1;
      end
      STATE_OUTER: begin
        issue.valid = 1'b1;
        issue.kind  = KIND_VECTOR;
        issue.fresh = vector_count_q == 5'd0;
        for (int lane = 0; lane < LANES; lane++) begin
          issue.operate[lane] = lane_in_range[lane] && index_q <= lane_row[lane];
          issue.first[lane]   = index_q == 5'd0;
          issue.capture[lane] = (base_q - 7'(LANES) + 7'(lane)) >= 7'sd0
                             && 7'(index_q) == base_q - 7'(LANES) + 7'(lane);
          issue.bank[lane]    = entry_bank(lane_row[lane], index_q);
          issue.address[lane] = entry_address(carrier_q, lane_row[lane], index_q);
        end
      end
      STATE_NOISE: begin
        issue.valid      = noise_valid;
        issue.kind       = KIND_NOISE;
        issue.index      = noise_column_q;
        issue.noise      = noise_data;
        issue.operate[0] = 1'b1;
        issue.first[0]   = (noise_row_q == 5'd0) && (noise_column_q == 5'd0);
        issue.row[0]     = noise_row_q;
        issue.bank[0]    = entry_bank(noise_row_q, noise_column_q);
        issue.address[0] = entry_address(carrier_q, noise_row_q, noise_column_q);
      end
      STATE_FETCH: begin
        issue.valid            = 1'b1;
        issue.kind             = KIND_FETCH;
        issue.normalize[0]     = step_q == 5'd0;
        issue.fetch[0]         = 1'b1;
        issue.fetch[1]         = index_q != 5'd27;
        issue.fetch_index[0]   = index_q;
        issue.fetch_index[1]   = index_q + 5'd1;
        issue.fetch_bank[0]    = entry_bank(index_q, step_q);
        issue.fetch_bank[1]    = entry_bank(index_q + 5'd1, step_q);
        issue.fetch_address[0] = entry_address(carrier_q, index_q, step_q);
        issue.fetch_address[1] = entry_address(carrier_q, index_q + 5'd1, step_q);
      end
      STATE_GROUP: begin
        issue.valid = group_ready;
        issue.kind  = KIND_COLUMN;
        issue.pivot = (group_q == 4'd0) && (index_q == step_next);
        for (int lane = 0; lane < LANES; lane++) begin
          issue.operate[lane]   = lane_in_range[lane] && index_q <= lane_row[lane];
          issue.first[lane]     = index_q == step_next;
          issue.normalize[lane] = step_q == 5'd0;
          issue.bank[lane]      = entry_bank(lane_row[lane], index_q);
          issue.address[lane]   = entry_address(carrier_q, lane_row[lane], index_q);
        end
      end
      STATE_COMMON: begin
        issue.valid       = solution_ready && !common_empty;
        issue.kind        = KIND_SOLUTION;
        issue.group_start = back_q ? (index_q == 5'd27) : (index_q == 5'd0);
        for (int lane = 0; lane < LANES; lane++) begin
          issue.operate[lane] = lane_in_range[lane];
          if (back_q) begin
            issue.normalize[lane] = lane_row[lane] == 5'd0;
            issue.bank[lane]      = entry_bank(index_q, lane_row[lane]);
            issue.address[lane]   = entry_address(carrier_q, index_q, lane_row[lane]);
          end else begin
            issue.normalize[lane] = index_q == 5'd0;
            issue.bank[lane]      = entry_bank(lane_row[lane], index_q);
            issue.address[lane]   = entry_address(carrier_q, lane_row[lane], index_q);
          end
        end
      end
      STATE_SERIAL: begin
        if (term_q) begin
          issue.valid = solution_valid_all[lane_row_all[lane_q]];
          issue.kind  = KIND_SOLUTION;
          issue.index = lane_row_all[lane_q];
          for (int lane = 0; lane < LANES; lane++) begin
            issue.operate[lane] = (32'(lane) > 32'(lane_q)) && lane_in_range[lane];
            if (back_q) begin
              issue.normalize[lane] = lane_row[lane] == 5'd0;
              issue.bank[lane]      = entry_bank(lane_row_all[lane_q], lane_row[lane]);
              issue.address[lane]   = entry_address(carrier_q, lane_row_all[lane_q], lane_row[lane]);
            end else begin
              issue.normalize[lane] = lane_row_all[lane_q] == 5'd0;
              issue.bank[lane]      = entry_bank(lane_row[lane], lane_row_all[lane_q]);
              issue.address[lane]   = entry_address(carrier_q, lane_row[lane], lane_row_all[lane_q]);
            end
          end
        end else begin
          issue.valid         = 1'b1;
          issue.kind          = KIND_FLUSH;
          issue.group_start   = common_empty && (lane_q == 2'd0);
          issue.flush[lane_q] = 1'b1;
          issue.finish        = 1'b1;
          issue.finish_row    = lane_row_all[lane_q];
        end
      end
      default: begin
        issue.valid = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= STATE_IDLE;
      carrier_q        <= 1'b0;
      vector_count_q   <= '0;
      vector_bank_q    <= 1'b0;
      base_q           <= '0;
      index_q          <= '0;
      step_q           <= '0;
      lane_q           <= '0;
      term_q           <= 1'b0;
      back_q           <= 1'b0;
      noise_row_q      <= '0;
      noise_column_q   <= '0;
      drain_q          <= '0;
      release_q        <= 1'b0;
      group_q          <= '0;
      issued_group_q   <= '0;
      done_q           <= 1'b0;
    end else begin
      release_q <= 1'b0;
      done_q    <= 1'b0;
      if (drain_q != '0) begin
        drain_q <= drain_q - 9'd1;
      end
      unique case (state_q)
        STATE_IDLE: begin
          if (upd_start) begin
            state_q        <= STATE_VECTOR_WAIT;
            carrier_q      <= 1'b0;
            vector_count_q <= '0;
          end
        end
        STATE_VECTOR_WAIT: begin
          // The pulse builder still shows the released vector in the cycle
          // of the release.
          if (vec_valid && !release_q) begin
            state_q       <= STATE_PRELOAD;
            vector_bank_q <= vec_bank;
            base_q        <= 7'(FINGERS - LANES);
            lane_q        <= '0;
          end
        end
        STATE_PRELOAD: begin
          lane_q <= lane_q + 2'd1;
          if (32'(lane_q) == LANES - 1) begin
            state_q <= STATE_OUTER;
            index_q <= '0;
          end
        end
        STATE_OUTER: begin
          index_q <= index_q + 5'd1;
          if (7'(index_q) == base_q + 7'(LANES) - 7'sd1) begin
            index_q <= '0;
            base_q  <= base_q - 7'(LANES);
            if (base_q <= 7'sd0) begin
              release_q      <= 1'b1;
              vector_count_q <= vector_count_q + 5'd1;
              state_q        <= (vector_count_q == 5'(VECTOR_MAX)) ? STATE_NOISE_LOAD : STATE_VECTOR_WAIT;
              drain_q        <= 9'd4;
            end
          end
        end
        // The noise pass starts with the entry that the last vector updated
        // last, so it waits for that write.
        STATE_NOISE_LOAD: begin
          if (drain_q == '0) begin
            state_q        <= STATE_NOISE;
            noise_row_q    <= '0;
            noise_column_q <= '0;
          end
        end
        STATE_NOISE: begin
          if (noise_valid) begin
            noise_column_q <= noise_column_q + 5'd1;
            if (noise_column_q == noise_row_q) begin
              noise_column_q <= '0;
              noise_row_q    <= noise_row_q + 5'd1;
            end
            if (noise_last) begin
              state_q <= STATE_NOISE_END;
              drain_q <= 9'd10;
            end
          end
        end
        STATE_NOISE_END: begin
          if (drain_q == '0) begin
            if (!carrier_q) begin
              state_q        <= STATE_VECTOR_WAIT;
              carrier_q      <= 1'b1;
              vector_count_q <= '0;
            end else begin
              state_q   <= STATE_STEP_WAIT;
              carrier_q <= 1'b0;
              step_q    <= '0;
            end
          end
        end
        STATE_STEP_WAIT: begin
          if (step_begin) begin
            state_q        <= STATE_FETCH;
            index_q        <= step_next;
            base_q         <= 7'(step_next);
            group_q        <= '0;
            issued_group_q <= '0;
          end
        end
        STATE_FETCH: begin
          index_q <= index_q + 5'd2;
          if (index_q >= 5'd26) begin
            state_q <= STATE_GROUP;
            index_q <= step_next;
          end
        end
        STATE_GROUP: begin
          if (group_ready) begin
            index_q <= index_q + 5'd1;
            if (index_q == step_next) begin
              issued_group_q <= group_q + 4'd1;
            end
            if (index_q == group_last) begin
              index_q <= step_next;
              if (base_q + 7'(LANES) <= 7'sd27) begin
                base_q  <= base_q + 7'(LANES);
                group_q <= group_q + 4'd1;
              end else if (carrier_q == 1'b0) begin
                state_q   <= STATE_STEP_WAIT;
                carrier_q <= 1'b1;
              end else if (step_q == 5'd26) begin
                state_q   <= STATE_SOLVE_WAIT;
                carrier_q <= 1'b0;
                drain_q   <= 9'd20;
              end else begin
                state_q   <= STATE_STEP_WAIT;
                carrier_q <= 1'b0;
                step_q    <= step_next;
              end
            end
          end
        end
        STATE_SOLVE_WAIT: begin
          if (pass_begin) begin
            state_q <= STATE_COMMON;
            back_q  <= 1'b0;
            base_q  <= '0;
            index_q <= '0;
          end
        end
        STATE_COMMON: begin
          lane_q <= '0;
          term_q <= 1'b0;
          if (common_empty) begin
            state_q <= STATE_SERIAL;
          end else if (solution_ready) begin
            index_q <= back_q ? index_q - 5'd1 : index_q + 5'd1;
            if (back_q ? (7'(index_q) == base_q + 7'sd1) : (7'(index_q) == base_q - 7'sd1)) begin
              state_q <= STATE_SERIAL;
            end
          end
        end
        STATE_SERIAL: begin
          if (term_q) begin
            if (solution_valid_all[lane_row_all[lane_q]]) begin
              term_q <= 1'b0;
              lane_q <= lane_q + 2'd1;
            end
          end else if (serial_term) begin
            term_q <= 1'b1;
          end else if (back_q) begin
            base_q  <= base_q - 7'(LANES);
            index_q <= 5'd27;
            state_q <= (base_q - 7'(LANES) < 7'sd0) ? STATE_PASS_END : STATE_COMMON;
          end else begin
            base_q  <= base_q + 7'(LANES);
            index_q <= '0;
            state_q <= (base_q + 7'(LANES) > 7'sd27) ? STATE_PASS_END : STATE_COMMON;
          end
        end
        STATE_PASS_END: begin
          if (solution_valid_q == '1) begin
            if (!back_q) begin
              state_q <= STATE_COMMON;
              back_q  <= 1'b1;
              base_q  <= 7'sd27;
              index_q <= 5'd27;
            end else begin
              state_q <= STATE_WEIGHTS;
              index_q <= '0;
            end
          end
        end
        STATE_WEIGHTS: begin
          index_q <= index_q + 5'd1;
          if (index_q == 5'd27) begin
            if (!carrier_q) begin
              state_q   <= STATE_COMMON;
              carrier_q <= 1'b1;
              back_q    <= 1'b0;
              base_q    <= '0;
              index_q   <= '0;
            end else begin
              state_q <= STATE_IDLE;
              done_q  <= 1'b1;
            end
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign noise_ready = state_q == STATE_NOISE;
  assign vec_release = release_q;

  // ==========================================================================
  // Element pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= '0;
    end else begin
      element_q <= {element_q[STAGES-2:0], issue};
    end
  end

  assign vec_rd_req  = element_q[0].valid && element_q[0].kind == KIND_VECTOR;
  assign vec_rd_bank = vector_bank_q;
  assign vec_rd_addr = {2'b00, element_q[0].index[4:1]};

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic [LANES-1:0] lane_clk;
  logic             pivot_clk;
  logic             solve_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    grk_clock_gate u_gate (
      .clk         (clk),
      .enable      (upd_active),
      .test_enable (scan_mode),
      .gclk        (lane_clk[lane])
    );
  end

  grk_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (upd_active),
    .test_enable (scan_mode),
    .gclk        (pivot_clk)
  );

  grk_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (upd_active),
    .test_enable (scan_mode),
    .gclk        (solve_clk)
  );

  // ==========================================================================
  // Covariance banks
  // ==========================================================================

  logic [BANKS-1:0]        a_req;
  logic [BANKS-1:0][7:0]   a_addr;
  logic [BANKS-1:0][31:0]  a_rdata;
  logic [BANKS-1:0]        b_req;
  logic [BANKS-1:0]        b_write;
  logic [BANKS-1:0][7:0]   b_addr;
  logic [BANKS-1:0][31:0]  b_wdata;
  logic [BANKS-1:0][31:0]  b_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    grk_sram_2p_256x32 u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .mbist      (mbist),
      .a_req      (a_req[bank]),
      .a_write    (1'b0),
      .a_addr     (a_addr[bank]),
      .a_wdata    (32'd0),
      .a_rdata    (a_rdata[bank]),
      .b_req      (b_req[bank]),
      .b_write    (b_write[bank]),
      .b_addr     (b_addr[bank]),
      .b_wdata    (b_wdata[bank]),
      .b_rdata    (b_rdata[bank]),
      .mbist_fail (mbist_fail[bank])
    );
  end

  // ==========================================================================
  // Port A: lane and pivot column reads
  // ==========================================================================

  element_t          lane_read;
  element_t          fetch_read;
  logic              lane_read_early;
  logic              lane_read_rmw;

  // Column and solution elements read three stages earlier than vector and
  // noise elements, and are not read again when they pass the later stage.
  assign lane_read_early = element_q[1].kind inside {KIND_SOLUTION, KIND_COLUMN};
  assign lane_read_rmw   = element_q[4].kind inside {KIND_VECTOR, KIND_NOISE};
  assign lane_read       = lane_read_early ? element_q[1] : element_q[4];
  assign fetch_read    = element_q[1];

  always_comb begin
    a_req  = '0;
    a_addr = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_read.valid && lane_read.operate[lane] && lane_read.bank[lane] == 2'(bank)
            && (lane_read_early || lane_read_rmw)) begin
          a_req[bank]  = 1'b1;
          a_addr[bank] = a_addr[bank] | lane_read.address[lane];
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (fetch_read.valid && fetch_read.kind == KIND_FETCH && fetch_read.fetch[slot]
            && fetch_read.fetch_bank[slot] == 2'(bank)) begin
          a_req[bank]  = 1'b1;
          a_addr[bank] = a_addr[bank] | fetch_read.fetch_address[slot];
        end
      end
    end
  end

  // ==========================================================================
  // Port B: lane writes, row reads and posted writes
  // ==========================================================================

  element_t          lane_write;
  element_t          row_read;
  logic [BANKS-1:0]  lane_write_busy;
  logic [LANES-1:0][31:0] lane_write_data;
  logic              recip_go;
  logic              hold_go;

  always_comb begin
    if (element_q[5].kind == KIND_COLUMN) begin
      lane_write = element_q[5];
    end else begin
      lane_write       = element_q[8];
      lane_write.valid = element_q[8].valid && element_q[8].kind != KIND_COLUMN;
    end
  end
  assign row_read   = element_q[4];

  always_comb begin
    lane_write_busy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_write.valid && lane_write.operate[lane]
          && lane_write.kind inside {KIND_VECTOR, KIND_NOISE, KIND_COLUMN}) begin
        lane_write_busy[lane_write.bank[lane]] = 1'b1;
      end
    end
  end

  assign recip_go = recip_write_q && !lane_write_busy[recip_bank_q];
  assign hold_go  = hold_valid_q && !lane_write_busy[hold_bank_q]
                 && !(recip_go && recip_bank_q == hold_bank_q);

  always_comb begin
    b_req   = '0;
    b_write = '0;
    b_addr  = '0;
    b_wdata = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_write.valid && lane_write.operate[lane] && lane_write.bank[lane] == 2'(bank)
            && lane_write.kind inside {KIND_VECTOR, KIND_NOISE, KIND_COLUMN}) begin
          b_req[bank]   = 1'b1;
          b_write[bank] = 1'b1;
          b_addr[bank]  = b_addr[bank] | lane_write.address[lane];
          b_wdata[bank] = b_wdata[bank] | lane_write_data[lane];
        end
      end
      if (row_read.valid && row_read.kind == KIND_FLUSH) begin
        if (2'(row_read.finish_row) == 2'(bank)) begin
          b_req[bank]  = 1'b1;
          b_addr[bank] = response_address(row_read.carrier, row_read.finish_row);
        end
        if (2'(row_read.finish_row + 5'd2) == 2'(bank)) begin
          b_req[bank]  = 1'b1;
          b_addr[bank] = recip_address(row_read.carrier, row_read.finish_row);
        end
      end
      if (recip_go && recip_bank_q == 2'(bank)) begin
        b_req[bank]   = 1'b1;
        b_write[bank] = 1'b1;
        b_addr[bank]  = recip_address_q;
        b_wdata[bank] = 32'(recip_data_q);
      end
      if (hold_go && hold_bank_q == 2'(bank)) begin
        b_req[bank]   = 1'b1;
        b_write[bank] = 1'b1;
        b_addr[bank]  = hold_address_q;
        b_wdata[bank] = hold_data_q;
      end
    end
  end

  // ==========================================================================
  // Net responses
  // ==========================================================================

  assign resp_ready = (state_q != STATE_IDLE) && !hold_valid_q && (response_count_q != 6'd56);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q     <= 1'b0;
      response_count_q <= '0;
    end else begin
      if (upd_start) begin
        response_count_q <= '0;
      end else if (resp_valid && resp_ready) begin
        response_count_q <= response_count_q + 6'd1;
      end
      if (resp_valid && resp_ready) begin
        hold_valid_q <= 1'b1;
      end else if (hold_go) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resp_valid && resp_ready) begin
      hold_bank_q    <= resp_finger[1:0];
      hold_address_q <= response_address(resp_carrier, resp_finger);
      hold_data_q    <= present_all[resp_carrier][resp_finger] ? resp_data : 32'd0;
    end
  end

  // ==========================================================================
  // Pivot unit
  // ==========================================================================

  logic               pivot_in_valid;
  logic signed [15:0] pivot_in_value;
  logic               pivot_in_present;
  logic [5:0]         pivot_in_tag;
  logic               pivot_out_valid;
  logic [14:0]        pivot_out_mantissa;
  logic [3:0]         pivot_out_shift;
  logic [5:0]         pivot_out_tag;
  logic               noise_pivot;
  logic [3:0]         largest_shift;

  always_comb begin
    largest_shift = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (largest_q[carrier_q][bit_index]) begin
        largest_shift = 4'(14 - bit_index);
      end
    end
  end

  assign corner_shift = largest_shift;
  assign noise_pivot  = (state_q == STATE_NOISE_END) && (drain_q == '0);

  always_comb begin
    if (noise_pivot) begin
      pivot_in_valid   = 1'b1;
      pivot_in_value   = corner_pivot_q;
      pivot_in_present = present_q[carrier_q][0];
      pivot_in_tag     = {carrier_q, 5'd0};
    end else begin
      pivot_in_valid   = lane_write.valid && lane_write.pivot;
      pivot_in_value   = lane_write_data[0][15:0];
      pivot_in_present = present_all[lane_write.carrier][lane_write.row[0]];
      pivot_in_tag     = {lane_write.carrier, lane_write.row[0]};
    end
  end

  grk_pivot_recip #(
    .TAG_WIDTH (6)
  ) u_pivot (
    .clk          (pivot_clk),
    .rst_n        (rst_n),
    .in_valid     (pivot_in_valid),
    .in_pivot     (pivot_in_value),
    .in_present   (pivot_in_present),
    .in_count     (1'b1),
    .in_tag       (pivot_in_tag),
    .floor_limit  (floor_q),
    .out_valid    (pivot_out_valid),
    .out_mantissa (pivot_out_mantissa),
    .out_shift    (pivot_out_shift),
    .out_tag      (pivot_out_tag),
    .clamp_event  (clamp_event)
  );

  // ==========================================================================
  // Normalising shift, largest diagonal and corner entry
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest_q    <= '0;
      corner_q     <= '0;
      norm_shift_q <= '0;
    end else begin
      if (upd_start) begin
        largest_q <= '0;
      end else if (lane_write.valid && lane_write.kind == KIND_NOISE
                   && lane_write.row[0] == lane_write.index
                   && present_all[lane_write.carrier][lane_write.row[0]]
                   && !lane_write_data[0][15]
                   && lane_write_data[0][14:0] > largest_q[lane_write.carrier]) begin
        largest_q[lane_write.carrier] <= lane_write_data[0][14:0];
      end
      if (lane_write.valid && lane_write.kind == KIND_NOISE && lane_write.row[0] == 5'd0) begin
        corner_q[lane_write.carrier] <= lane_write_data[0][15:0];
      end
      if (noise_pivot) begin
        norm_shift_q[carrier_q] <= corner_shift;
      end
    end
  end

  // The shifted corner entry is registered ahead of the pivot unit, whose
  // first stage holds the clamp and the normalizing shift.
  always_ff @(posedge clk) begin
    corner_pivot_q <= shift_saturate(corner_q[carrier_q], corner_shift);
  end

  // ==========================================================================
  // Reciprocals of the pivots
  // ==========================================================================

  // The pivot column is fetched before the reciprocal is known, which only
  // the row multipliers need.
  assign step_begin = (state_q == STATE_STEP_WAIT) && (quiet_q[carrier_q] == '0);
  // A reciprocal that the waiting step needs is taken as it leaves the
  // pivot unit.
  assign recip_arrival = pivot_out_valid && pivot_out_tag[5] == carrier_q;
  assign recip_take    = (state_q == STATE_FETCH || state_q == STATE_GROUP) && !recip_taken_q
                      && (recip_ready_q[carrier_q] || recip_arrival);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_ready_q <= '0;
      recip_taken_q <= 1'b0;
      recip_write_q <= 1'b0;
      quiet_q       <= '0;
    end else begin
      if (step_begin) begin
        recip_taken_q <= 1'b0;
      end else if (recip_take) begin
        recip_taken_q <= 1'b1;
      end
      for (int carrier = 0; carrier < 2; carrier++) begin
        if (issue.valid && issue.carrier == 1'(carrier) && issue.kind == KIND_COLUMN) begin
          quiet_q[carrier] <= 4'd3;
        end else if (quiet_q[carrier] != '0) begin
          quiet_q[carrier] <= quiet_q[carrier] - 4'd1;
        end
      end
      for (int carrier = 0; carrier < 2; carrier++) begin
        if (upd_start) begin
          recip_ready_q[carrier] <= 1'b0;
        end else if (recip_take && carrier_q == 1'(carrier)) begin
          recip_ready_q[carrier] <= 1'b0;
        end else if (pivot_out_valid && pivot_out_tag[5] == 1'(carrier)) begin
          recip_ready_q[carrier] <= 1'b1;
        end
      end
      if (pivot_out_valid) begin
        recip_write_q <= 1'b1;
      end else if (recip_go) begin
        recip_write_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_out_valid) begin
      recip_next_q[pivot_out_tag[5]] <= {pivot_out_shift, pivot_out_mantissa};
      recip_bank_q                   <= 2'(pivot_out_tag[4:0] + 5'd2);
      recip_address_q                <= recip_address(pivot_out_tag[5], pivot_out_tag[4:0]);
      recip_data_q                   <= {pivot_out_shift, pivot_out_mantissa};
    end
  end

  // ==========================================================================
  // Row multipliers of the factorization
  // ==========================================================================

  logic [6:0]  load_row;
  logic        load_issue;
  logic        scale_fire;
  logic [6:0]  fired_first;
  logic [6:0]  fired_size;
  logic        fire_completes;
  logic        scale_out_valid;
  logic [1:0]  scale_out_lane;
  logic [31:0] scale_out_data;
  logic [5:0]  scale_out_shift;

  // Entries are loaded into the scaler before the reciprocal is known, and
  // each one is multiplied as soon as the reciprocal of its step is taken. A
  // group issues in the cycle in which the multiplier of its last lane is
  // formed, and that multiplier meets its first element in the lane.
  assign load_row       = load_base_q + 7'(load_lane_q);
  assign scale_fire     = scale_held_q && recip_taken_q;
  assign load_issue     = (state_q == STATE_FETCH || state_q == STATE_GROUP)
                       && load_row <= 7'd27 && load_group_q <= issued_group_q + 4'd1
                       && solution_valid_all[5'(load_row)] && (!scale_held_q || scale_fire);
  assign fired_first    = 7'(step_next) + 7'(fired_group_q) * 7'(LANES);
  assign fired_size     = (7'd28 - fired_first < 7'(LANES)) ? 7'd28 - fired_first : 7'(LANES);
  assign fire_completes = scale_fire && 7'(fired_lane_q) + 7'd1 == fired_size;
  assign group_ready    = (fired_group_q > group_q) || (fire_completes && fired_group_q == group_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_group_q  <= '0;
      load_base_q   <= '0;
      load_lane_q   <= '0;
      fired_group_q <= '0;
      fired_lane_q  <= '0;
      scale_held_q  <= 1'b0;
    end else if (step_begin) begin
      load_group_q  <= '0;
      load_base_q   <= 7'(step_next);
      load_lane_q   <= '0;
      fired_group_q <= '0;
      fired_lane_q  <= '0;
      scale_held_q  <= 1'b0;
    end else begin
      if (load_issue) begin
        load_lane_q <= load_lane_q + 2'd1;
        if (32'(load_lane_q) == LANES - 1 || load_row == 7'd27) begin
          load_lane_q  <= '0;
          load_group_q <= load_group_q + 4'd1;
          load_base_q  <= load_base_q + 7'(LANES);
        end
      end
      if (load_issue) begin
        scale_held_q <= 1'b1;
      end else if (scale_fire) begin
        scale_held_q <= 1'b0;
      end
      if (scale_fire) begin
        fired_lane_q <= fired_lane_q + 2'd1;
        if (fire_completes) begin
          fired_lane_q  <= '0;
          fired_group_q <= fired_group_q + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Solution register
  // ==========================================================================

  logic [4:0]  solution_address;
  logic [37:0] solution_word;
  logic [4:0]  solution_row;
  logic        result_valid;
  logic [4:0]  result_row;
  logic [37:0] result_data;
  element_t    fetch_data;

  assign pass_begin = (state_q == STATE_SOLVE_WAIT && drain_q == '0 && recip_ready_q == 2'b11
                       && !recip_write_q && !hold_valid_q && response_count_q == 6'd56)
                   || (state_q == STATE_PASS_END && solution_valid_q == '1 && !back_q)
                   || (state_q == STATE_WEIGHTS && index_q == 5'd27 && !carrier_q);

  always_comb begin
    if (state_q == STATE_WEIGHTS) begin
      solution_address = index_q;
    end else if (state_q == STATE_FETCH || state_q == STATE_GROUP) begin
      solution_address = 5'(load_row);
    end else begin
      solution_address = solution_row;
    end
  end

  assign solution_word = solution_all[solution_address];
  assign fetch_data    = element_q[3];

  always_ff @(posedge solve_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fetch_data.valid && fetch_data.kind == KIND_FETCH && fetch_data.fetch[slot]) begin
        if (fetch_data.normalize[0]) begin
          solution_q[fetch_data.fetch_index[slot]] <= {
            6'd0,
            shift_saturate(a_rdata[fetch_data.fetch_bank[slot]][31:16], norm_shift_q[fetch_data.carrier]),
            shift_saturate(a_rdata[fetch_data.fetch_bank[slot]][15:0], norm_shift_q[fetch_data.carrier])
          };
        end else begin
          solution_q[fetch_data.fetch_index[slot]] <= {6'd0, a_rdata[fetch_data.fetch_bank[slot]]};
        end
      end
    end
    if (result_valid) begin
      solution_q[result_row] <= result_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solution_valid_q <= '0;
    end else if (step_begin || pass_begin) begin
      solution_valid_q <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fetch_data.valid && fetch_data.kind == KIND_FETCH && fetch_data.fetch[slot]) begin
          solution_valid_q[fetch_data.fetch_index[slot]] <= 1'b1;
        end
      end
      if (result_valid) begin
        solution_valid_q[result_row] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  element_t           source;
  logic [31:0]        source_data;
  logic [37:0]        source_word;
  logic signed [5:0]  source_base;
  logic signed [5:0]  source_exponent;
  logic signed [5:0]  source_top;

  logic                    bus_valid_q;
  logic [LANES-1:0]        bus_operate_q;
  logic [LANES-1:0]        bus_first_q;
  logic [LANES-1:0]        bus_flush_q;
  logic [LANES-1:0]        bus_capture_q;
  logic                    bus_accumulate_q;
  logic                    bus_subtract_q;
  logic [31:0]             bus_data_q;
  logic signed [5:0]       bus_exponent_q;
  logic [5:0]              bus_term_shift_q;
  logic [5:0]              bus_align_shift_q;

  // Column elements skip the first three stages, which only the vector
  // reads need, so that the pivot loop stays short.
  always_comb begin
    if (issue.valid && issue.kind == KIND_COLUMN) begin
      source = issue;
    end else if (element_q[2].kind == KIND_COLUMN) begin
      source = '0;
    end else begin
      source = element_q[2];
    end
  end
  assign source_word     = solution_all[source.index];
  assign source_base     = source.group_start ? (back_q ? -6'sd32 : 6'sd0) : run_exponent_q;
  assign source_exponent = source_word[37:32];
  assign source_top      = (source_exponent > source_base) ? source_exponent : source_base;

  always_comb begin
    unique case (source.kind)
      KIND_VECTOR: source_data = source.index[0] ? vec_rd_data[63:32] : vec_rd_data[31:0];
      KIND_NOISE:  source_data = {16'd0, source.noise};
      default:     source_data = source_word[31:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid_q    <= 1'b0;
      run_exponent_q <= '0;
    end else begin
      bus_valid_q <= source.valid && source.kind != KIND_FETCH;
      if (source.valid && source.kind == KIND_SOLUTION) begin
        run_exponent_q <= source_top;
      end else if (source.valid && source.group_start) begin
        run_exponent_q <= source_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_operate_q     <= source.operate;
    bus_first_q       <= source.first;
    bus_flush_q       <= source.flush;
    bus_capture_q     <= source.capture;
    bus_accumulate_q  <= source.kind == KIND_SOLUTION;
    bus_subtract_q    <= source.kind == KIND_COLUMN;
    bus_data_q        <= source_data;
    bus_exponent_q    <= source_top;
    bus_term_shift_q  <= 6'(source_top - source_exponent);
    bus_align_shift_q <= 6'(source_top - source_base);
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [5:0]           start_exponent;
  logic                        noise_load;
  element_t                    lane_data;
  logic [LANES-1:0]            lane_load;
  logic [LANES-1:0][37:0]      lane_total_re;
  logic [LANES-1:0][37:0]      lane_total_im;
  logic [LANES-1:0][5:0]       lane_total_exponent;

  logic [3:0][37:0]            lane_total_re_all;
  logic [3:0][37:0]            lane_total_im_all;
  logic [3:0][5:0]             lane_total_exponent_all;

  assign lane_total_re_all       = (4 * 38)'(lane_total_re);
  assign lane_total_im_all       = (4 * 38)'(lane_total_im);
  assign lane_total_exponent_all = (4 * 6)'(lane_total_exponent);

  // A pass begins in the last cycle of the previous one, so the cleared
  // accumulators take the start exponent of the pass that follows.
  assign start_exponent  = (pass_begin ? (state_q == STATE_PASS_END) : back_q) ? -6'sd32 : 6'sd0;
  assign lane_data       = (element_q[3].kind inside {KIND_SOLUTION, KIND_COLUMN}) ? element_q[3] : element_q[6];

  // The noise multiplier is loaded once the last vector group has taken its
  // own multipliers.
  assign noise_load      = (state_q == STATE_NOISE_LOAD) && (drain_q == '0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_load[lane] = (scale_out_valid && scale_out_lane == 2'(lane))
                          || (noise_load && lane == 0);

    grk_mac_lane u_lane (
      .clk               (lane_clk[lane]),
      .back              (back_q),
      .start_exponent    (start_exponent),
      .clear             (start_q || pass_begin || step_begin),
      .load_valid        (lane_load[lane]),
      .load_data         (noise_load ? 32'd1 : scale_out_data),
      .load_shift        (noise_load ? 6'd0 : scale_out_shift),
      .bus_valid         (bus_valid_q),
      .bus_operate       (bus_operate_q[lane]),
      .bus_first         (bus_first_q[lane]),
      .bus_flush         (bus_flush_q[lane]),
      .bus_capture       (bus_capture_q[lane]),
      .bus_accumulate    (bus_accumulate_q),
      .bus_subtract      (bus_subtract_q),
      .bus_data          (bus_data_q),
      .bus_exponent      (bus_exponent_q),
      .bus_term_shift    (bus_term_shift_q),
      .bus_align_shift   (bus_align_shift_q),
      .read_data         (a_rdata[lane_data.bank[lane]]),
      .read_clear        (lane_data.fresh),
      .read_normalize    (lane_data.normalize[lane]),
      .normalize_shift   (norm_shift_q[lane_data.carrier]),
      .write_data        (lane_write_data[lane]),
      .total_re          (lane_total_re[lane]),
      .total_im          (lane_total_im[lane]),
      .total_exponent    (lane_total_exponent[lane])
    );
  end

  // ==========================================================================
  // Row results
  // ==========================================================================

  element_t           flush_row;
  logic [1:0]         flush_lane_q;
  logic [31:0]        recip_word;

  logic [1:0]         response_bank_q;

  assign flush_row  = element_q[7];
  assign recip_word = b_rdata[response_bank_q + 2'd2];

  // The lane and the bank of the flushing row are decoded a stage ahead, so
  // that the selects of its total and response come straight from registers.
  always_ff @(posedge clk) begin
    response_bank_q <= element_q[6].finish_row[1:0];
    flush_lane_q    <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (element_q[6].flush[lane]) begin
        flush_lane_q <= 2'(lane);
      end
    end
  end

  grk_mac_finish u_finish (
    .clk             (solve_clk),
    .rst_n           (rst_n),
    .recip_load      (recip_take),
    .recip_value     (recip_ready_q[carrier_q] ? recip_next_q[carrier_q] : {pivot_out_shift, pivot_out_mantissa}),
    .scale_load      (load_issue),
    .scale_data      (solution_word[31:0]),
    .scale_lane      (load_lane_q),
    .scale_fire      (scale_fire),
    .scale_out_valid (scale_out_valid),
    .scale_out_lane  (scale_out_lane),
    .scale_out_data  (scale_out_data),
    .scale_out_shift (scale_out_shift),
    .finish_valid    (flush_row.valid && flush_row.kind == KIND_FLUSH),
    .finish_back     (back_q),
    .finish_row      (flush_row.finish_row),
    .total_re        (lane_total_re_all[flush_lane_q]),
    .total_im        (lane_total_im_all[flush_lane_q]),
    .total_exponent  (lane_total_exponent_all[flush_lane_q]),
    .response        (b_rdata[response_bank_q]),
    .row_mantissa    (recip_word[14:0]),
    .row_shift       (recip_word[18:15]),
    .solution_row    (solution_row),
    .solution_data   (solution_word),
    .result_valid    (result_valid),
    .result_row      (result_row),
    .result_data     (result_data)
  );

  // ==========================================================================
  // Weight exponent of the carrier
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_exponent_q <= '0;
      nonzero_q      <= 1'b0;
    end else if (pass_begin) begin
      top_exponent_q <= -7'sd32;
      nonzero_q      <= 1'b0;
    end else if (result_valid && back_q && result_data[31:0] != '0) begin
      nonzero_q <= 1'b1;
      if (7'($signed(result_data[37:32])) > top_exponent_q) begin
        top_exponent_q <= 7'($signed(result_data[37:32]));
      end
    end
  end

  logic signed [7:0] weight_full;
  logic signed [7:0] weight_exponent;
  logic signed [7:0] weight_excess;

  assign weight_full = 8'(top_exponent_q) + 8'($signed(block_exponent_q[carrier_q]))
                     + 8'($signed(block_exponent_q[carrier_q])) + 8'(norm_shift_q[carrier_q]);

  always_comb begin
    weight_exponent = weight_full;
    weight_excess   = '0;
    if (weight_full > 8'sd31) begin
      weight_excess = weight_full - 8'sd31;
    end else if (weight_full < -8'sd32) begin
      weight_excess = weight_full + 8'sd32;
    end
  end

  // ==========================================================================
  // Weight results
  // ==========================================================================

  function automatic logic [15:0] weight_component(input logic signed [15:0] value,
                                                   input logic signed [7:0]  amount);
    logic signed [31:0] wide;
    logic [4:0]         limited;
    if (amount > 8'sd0) begin
      limited = (amount > 8'sd16) ? 5'd16 : 5'(amount);
      wide    = ((32'(value) >>> (limited - 5'd1)) + 32'sd1) >>> 1;
    end else if (amount < -8'sd15) begin
      wide = (value == '0) ? 32'sd0 : (value[15] ? -32'sd65536 : 32'sd65536);
    end else begin
      wide = 32'(value) <<< 4'(-amount);
    end
    if (wide > 32'sd32767) begin
      return 16'h7FFF;
    end
    if (wide < -32'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  // The exponent and offset of the carrier are registered ahead of the
  // weight reads. They settle one cycle after the last row result, a cycle
  // before the weights state begins.
  logic signed [7:0] weight_offset_q;
  logic [5:0]        weight_final_q;
  logic signed [7:0] weight_shift;

  always_ff @(posedge clk) begin
    weight_offset_q <= 8'(top_exponent_q) - weight_excess;
    weight_final_q  <= 6'(weight_exponent - weight_excess);
  end

  assign weight_shift = weight_offset_q - 8'($signed(solution_word[37:32]));

  // The word and its shift are registered before the rounding shift, which
  // keeps the solution register read apart from the output register.
  logic              weight_valid_q;
  logic              weight_done_q;
  logic              weight_carrier_q;
  logic [4:0]        weight_index_q;
  logic [31:0]       weight_word_q;
  logic signed [7:0] weight_shift_q;
  logic [5:0]        weight_exponent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid_q <= 1'b0;
      weight_done_q  <= 1'b0;
      wres_valid     <= 1'b0;
      mac_done       <= 1'b0;
    end else begin
      weight_valid_q <= state_q == STATE_WEIGHTS;
      weight_done_q  <= done_q;
      wres_valid     <= weight_valid_q;
      mac_done       <= weight_done_q;
    end
  end

  always_ff @(posedge clk) begin
    weight_carrier_q <= carrier_q;
    weight_index_q   <= index_q;
    if (nonzero_q) begin
      weight_word_q     <= solution_word[31:0];
      weight_shift_q    <= weight_shift;
      weight_exponent_q <= weight_final_q;
    end else begin
      weight_word_q     <= '0;
      weight_shift_q    <= '0;
      weight_exponent_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    wres_carrier  <= weight_carrier_q;
    wres_index    <= weight_index_q;
    wres_data     <= {weight_component(weight_word_q[31:16], weight_shift_q),
                      weight_component(weight_word_q[15:0], weight_shift_q)};
    wres_exponent <= weight_exponent_q;
  end

endmodule
