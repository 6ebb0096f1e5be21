// ----------------------------------------------------------------------------
// grk_mac_finish.sv
// Row multipliers and substitution row results
// ----------------------------------------------------------------------------

module grk_mac_finish (
  input  logic               clk,
  input  logic               rst_n,

  // Reciprocal of the current pivot
  input  logic               recip_load,
  input  logic [18:0]        recip_value,

  // Row multiplier: entry load, then product once the reciprocal is known
  input  logic               scale_load,
  input  logic [31:0]        scale_data,
  input  logic [1:0]         scale_lane,
  input  logic               scale_fire,

  output logic               scale_out_valid,
  output logic [1:0]         scale_out_lane,
  output logic [31:0]        scale_out_data,
  output logic [5:0]         scale_out_shift,

  // Substitution row
  input  logic               finish_valid,
  input  logic               finish_back,
  input  logic [4:0]         finish_row,
  input  logic signed [37:0] total_re,
  input  logic signed [37:0] total_im,
  input  logic signed [5:0]  total_exponent,
  input  logic [31:0]        response,
  input  logic [14:0]        row_mantissa,
  input  logic [3:0]         row_shift,

  output logic [4:0]         solution_row,
  input  logic [37:0]        solution_data,

  output logic               result_valid,
  output logic [4:0]         result_row,
  output logic [37:0]        result_data
);

  logic               valid_q;
  logic [1:0]         back_q;
  logic [1:0][4:0]    row_q;
  logic signed [38:0] difference_re_q;
  logic signed [38:0] difference_im_q;
  logic signed [7:0]  difference_scale_q;

  logic               product_valid_q;
  logic               product_back_q;
  logic [4:0]         product_row_q;
  logic [1:0]         product_lane_q;
  logic signed [31:0] product_re_q;
  logic signed [31:0] product_im_q;
  logic signed [7:0]  product_scale_q;

  logic [1:0]         scaled_valid_q;
  logic [1:0]         scaled_back_q;
  logic [1:0][4:0]    scaled_row_q;

  logic               sum_valid_q;
  logic [4:0]         sum_row_q;
  logic signed [33:0] sum_re_q;
  logic signed [33:0] sum_im_q;
  logic signed [7:0]  sum_scale_q;

  logic [1:0]         added_valid_q;
  logic [1:0][4:0]    added_row_q;

  logic signed [32:0] base_re;
  logic signed [32:0] base_im;
  logic signed [5:0]  difference_exponent;
  logic signed [38:0] norm_re;
  logic signed [38:0] norm_im;
  logic signed [7:0]  norm_scale;
  logic signed [15:0] norm_m_re;
  logic signed [15:0] norm_m_im;
  logic signed [5:0]  norm_exponent;
  logic signed [5:0]  norm_exponent_next;
  logic signed [15:0] norm_m_re_next;
  logic signed [15:0] norm_m_im_next;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [7:0]  factor_scale;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic signed [5:0]  scaled_exponent;
  logic signed [5:0]  solution_exponent;
  logic signed [5:0]  top_exponent;
  logic signed [15:0] added_re;
  logic signed [15:0] added_im;
  logic signed [5:0]  added_exponent;

  // ==========================================================================
  // Response minus the row total
  // ==========================================================================

  // The response is aligned at twice the scale, and the rounding increment
  // joins the subtraction of the row total.
  function automatic logic signed [32:0] align_response(input logic signed [15:0] value,
                                                        input logic signed [5:0]  amount);
    logic signed [32:0] wide;
    wide = 33'(value) <<< 16;
    if (amount > 6'sd0) begin
      wide = wide >>> amount;
    end
    return wide;
  endfunction

  function automatic logic signed [38:0] subtract_total(input logic signed [32:0] base,
                                                        input logic signed [37:0] total);
    logic signed [39:0] wide;
    wide = 40'(base) + 40'sd1 - (40'(total) <<< 1);
    return wide[39:1];
  endfunction

  assign base_re = finish_back ? '0 : align_response(response[15:0], total_exponent);
  assign base_im = finish_back ? '0 : align_response(response[31:16], total_exponent);

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      difference_re_q    <= subtract_total(base_re, total_re);
      difference_im_q    <= subtract_total(base_im, total_im);
      difference_scale_q <= 8'(total_exponent) - 8'sd30;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= finish_valid;
    end
  end

  logic [1:0][14:0] row_mantissa_q;
  logic [1:0][3:0]  row_shift_q;

  always_ff @(posedge clk) begin
    back_q         <= {back_q[0], finish_back};
    row_q          <= {row_q[0], finish_row};
    row_mantissa_q <= {row_mantissa_q[0], row_mantissa};
    row_shift_q    <= {row_shift_q[0], row_shift};
  end

  // ==========================================================================
  // Row multiplier entry, normalized ahead of the reciprocal
  // ==========================================================================

  // The entry is shifted up to a full 16-bit width, so that its product with
  // the reciprocal mantissa needs a normalizing shift of 14 or 15 only.
  logic [14:0] entry_change;
  logic [3:0]  entry_leading;
  logic [1:0]  scale_lane_q;
  logic [31:0] scale_entry_q;
  logic [3:0]  scale_leading_q;

  assign entry_change = (scale_data[14:0] ^ scale_data[15:1]) | (scale_data[30:16] ^ scale_data[31:17]);

  always_comb begin
    entry_leading = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (entry_change[bit_index]) begin
        entry_leading = 4'(14 - bit_index);
      end
    end
  end

  // A substitution row loads the same operand registers with its normalized
  // difference and its reciprocal, so that no select sits between them and
  // the multipliers. Rows and row multipliers never overlap.
  logic [1:0]  pending_q;
  logic [14:0] recip_mantissa_q;
  logic [3:0]  recip_shift_q;

  always_ff @(posedge clk) begin
    if (pending_q[0]) begin
      scale_entry_q <= {norm_m_im_next, norm_m_re_next};
    end else if (scale_load) begin
      scale_entry_q <= {scale_data[31:16] << entry_leading, scale_data[15:0] << entry_leading};
    end
    if (scale_load) begin
      scale_lane_q    <= scale_lane;
      scale_leading_q <= entry_leading;
    end
    if (pending_q[0]) begin
      recip_mantissa_q <= row_mantissa_q[1];
      recip_shift_q    <= row_shift_q[1];
    end else if (recip_load) begin
      recip_mantissa_q <= recip_value[14:0];
      recip_shift_q    <= recip_value[18:15];
    end
  end

  // ==========================================================================
  // Product with the reciprocal
  // ==========================================================================

  // The difference leaves its normalizer two cycles after the row is taken.
  logic       finish_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= {pending_q[0], valid_q};
    end
  end

  assign finish_ready = pending_q[1];

  logic        ready_back_q;
  logic [4:0]  ready_row_q;

  always_ff @(posedge clk) begin
    ready_back_q <= back_q[1];
    ready_row_q  <= row_q[1];
  end

  logic [14:0] mantissa;
  logic [3:0]  shift;
  logic        row_valid_q;
  logic [3:0]  product_leading_q;
  logic [3:0]  product_shift_q;

  assign mantissa     = recip_mantissa_q;
  assign shift        = recip_shift_q;
  assign factor_re    = scale_entry_q[15:0];
  assign factor_im    = scale_entry_q[31:16];
  assign factor_scale = 8'(difference_exponent) - 8'sd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      row_valid_q     <= 1'b0;
    end else begin
      product_valid_q <= finish_ready;
      row_valid_q     <= scale_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_ready || scale_fire) begin
      product_re_q <= factor_re * $signed({1'b0, mantissa});
      product_im_q <= factor_im * $signed({1'b0, mantissa});
    end
    product_scale_q   <= factor_scale + 8'(shift) - 8'sd14;
    product_shift_q   <= shift;
    product_leading_q <= scale_leading_q;
    product_back_q    <= ready_back_q;
    product_row_q     <= ready_row_q;
    product_lane_q    <= scale_lane_q;
  end

  // ==========================================================================
  // Row multiplier output
  // ==========================================================================

  // The float has exponent n - 14 + s - leading for the normalizing shift s,
  // and the lanes take 15 minus that exponent as their product shift.
  function automatic logic [15:0] row_round(input logic signed [31:0] value, input logic wide);
    logic signed [31:0] rounded;
    if (wide) begin
      rounded = (value + 32'sd16384) >>> 15;
    end else begin
      rounded = (value + 32'sd8192) >>> 14;
    end
    if (rounded > 32'sd32767) begin
      return 16'h7FFF;
    end
    return rounded[15:0];
  endfunction

  logic row_wide;

  assign row_wide = (product_re_q[30] ^ product_re_q[29]) | (product_im_q[30] ^ product_im_q[29]);

  assign scale_out_valid = row_valid_q;
  assign scale_out_lane  = product_lane_q;
  assign scale_out_data  = {row_round(product_im_q, row_wide), row_round(product_re_q, row_wide)};
  assign scale_out_shift = 6'(row_wide ? 5'd14 : 5'd15) - 6'(product_shift_q) + 6'(product_leading_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid_q <= '0;
    end else begin
      scaled_valid_q <= {scaled_valid_q[0], product_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    scaled_back_q <= {scaled_back_q[0], product_back_q};
    scaled_row_q  <= {scaled_row_q[0], product_row_q};
  end

  // ==========================================================================
  // Back substitution: solution of the forward pass plus the correction
  // ==========================================================================

  // The forward solution of the row is read one cycle ahead and registered.
  logic        solution_read;
  logic [37:0] solution_q;

  assign solution_read     = scaled_valid_q[1] & scaled_back_q[1];
  assign solution_row      = scaled_row_q[0];
  assign solution_exponent = solution_q[37:32];

  always_ff @(posedge clk) begin
    solution_q <= solution_data;
  end
  // Only the operand with the smaller exponent is aligned. The exponents are
  // compared a cycle ahead, as the scaled value leaves the normalizer. The
  // aligned value is shifted at twice the scale, so the rounding increment
  // joins the sum.
  logic               solution_top_q;
  logic [5:0]         distance_q;
  logic signed [6:0]  exponent_difference;
  logic signed [15:0] larger_re;
  logic signed [15:0] larger_im;
  logic signed [15:0] smaller_re;
  logic signed [15:0] smaller_im;

  assign exponent_difference = 7'($signed(solution_data[37:32])) - 7'(norm_exponent_next);

  always_ff @(posedge clk) begin
    solution_top_q <= exponent_difference >= 7'sd0;
    if (exponent_difference > 7'sd33 || exponent_difference < -7'sd33) begin
      distance_q <= 6'd33;
    end else if (exponent_difference >= 7'sd0) begin
      distance_q <= 6'(exponent_difference);
    end else begin
      distance_q <= 6'(-exponent_difference);
    end
  end

  assign top_exponent = solution_top_q ? solution_exponent : scaled_exponent;
  assign larger_re    = solution_top_q ? solution_q[15:0] : scaled_re;
  assign larger_im    = solution_top_q ? solution_q[31:16] : scaled_im;
  assign smaller_re   = solution_top_q ? scaled_re : solution_q[15:0];
  assign smaller_im   = solution_top_q ? scaled_im : solution_q[31:16];

  function automatic logic signed [33:0] add_aligned(input logic signed [15:0] larger,
                                                     input logic signed [15:0] smaller,
                                                     input logic [5:0]         amount);
    logic signed [34:0] total;
    total = (35'(larger) <<< 17) + ((35'(smaller) <<< 17) >>> amount) + 35'sd1;
    return total[34:1];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= solution_read;
    end
  end

  always_ff @(posedge clk) begin
    if (solution_read) begin
      sum_re_q    <= add_aligned(larger_re, smaller_re, distance_q);
      sum_im_q    <= add_aligned(larger_im, smaller_im, distance_q);
      sum_scale_q <= 8'(top_exponent) - 8'sd31;
    end
    sum_row_q <= scaled_row_q[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added_valid_q <= '0;
    end else begin
      added_valid_q <= {added_valid_q[0], sum_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    added_row_q <= {added_row_q[0], sum_row_q};
  end

  // ==========================================================================
  // Shared normalizer
  // ==========================================================================

  // The difference, the scaled product and the back-substitution sum of a
  // row enter the normalizer 1, 4 and 8 cycles after its flush, and each is
  // held for both of its stages. A row's flush waits for the result of the
  // row before, so rows are at least 15 cycles apart and the three uses
  // never meet.
  always_comb begin
    if (valid_q || pending_q[0]) begin
      norm_re    = difference_re_q;
      norm_im    = difference_im_q;
      norm_scale = difference_scale_q;
    end else if (product_valid_q || scaled_valid_q[0]) begin
      norm_re    = 39'(product_re_q);
      norm_im    = 39'(product_im_q);
      norm_scale = product_scale_q;
    end else begin
      norm_re    = 39'(sum_re_q);
      norm_im    = 39'(sum_im_q);
      norm_scale = sum_scale_q;
    end
  end

  grk_mac_norm #(
    .WIDTH (39)
  ) u_norm (
    .clk           (clk),
    .x_re          (norm_re),
    .x_im          (norm_im),
    .scale         (norm_scale),
    .m_re          (norm_m_re),
    .m_im          (norm_m_im),
    .exponent      (norm_exponent),
    .m_re_next     (norm_m_re_next),
    .m_im_next     (norm_m_im_next),
    .exponent_next (norm_exponent_next)
  );

  assign difference_exponent = norm_exponent;
  assign scaled_re           = norm_m_re;
  assign scaled_im           = norm_m_im;
  assign scaled_exponent     = norm_exponent;
  assign added_re            = norm_m_re;
  assign added_im            = norm_m_im;
  assign added_exponent      = norm_exponent;

  // ==========================================================================
  // Row result
  // ==========================================================================

  logic forward_done;

  assign forward_done = scaled_valid_q[1] & ~scaled_back_q[1];

  always_comb begin
    result_valid = forward_done | added_valid_q[1];
    if (added_valid_q[1]) begin
      result_row  = added_row_q[1];
      result_data = {added_exponent, added_im, added_re};
    end else begin
      result_row  = scaled_row_q[1];
      result_data = {scaled_exponent, scaled_im, scaled_re};
    end
  end

endmodule
