// ----------------------------------------------------------------------------
// grk_mac_lane.sv
// Complex multiply-accumulate lane
// ----------------------------------------------------------------------------

module grk_mac_lane (
  input  logic               clk,

  // Phase settings
  input  logic               back,
  input  logic signed [5:0]  start_exponent,
  input  logic               clear,

  // Row multiplier load
  input  logic               load_valid,
  input  logic [31:0]        load_data,
  input  logic [5:0]         load_shift,

  // Broadcast element
  input  logic               bus_valid,
  input  logic               bus_operate,
  input  logic               bus_first,
  input  logic               bus_flush,
  input  logic               bus_capture,
  input  logic               bus_accumulate,
  input  logic               bus_subtract,
  input  logic [31:0]        bus_data,
  input  logic signed [5:0]  bus_exponent,
  input  logic [5:0]         bus_term_shift,
  input  logic [5:0]         bus_align_shift,

  // Bank read data
  input  logic [31:0]        read_data,
  input  logic               read_clear,
  input  logic               read_normalize,
  input  logic [3:0]         normalize_shift,

  // Results
  output logic [31:0]        write_data,
  output logic signed [37:0] total_re,
  output logic signed [37:0] total_im,
  output logic signed [5:0]  total_exponent
);

  logic [31:0]        multiplier_q;
  logic [5:0]         row_shift_q;
  logic [31:0]        next_q;
  logic [5:0]         next_shift_q;
  logic [31:0]        read_q;
  logic [31:0]        read_value;

  logic               accumulate_q;
  logic               accumulate2_q;
  logic               accumulate3_q;
  logic               accumulate4_q;
  logic               subtract_q;
  logic               subtract2_q;
  logic               subtract3_q;
  logic               subtract4_q;
  logic               operate_q;
  logic               operate2_q;
  logic               operate3_q;
  logic               operate4_q;
  logic               flush_q;
  logic               flush2_q;
  logic               flush3_q;
  logic [31:0]        operand_q;
  logic [5:0]         shift_q;
  logic [5:0]         shift2_q;
  logic [5:0]         shift3_q;
  logic [5:0]         align_q;
  logic [5:0]         align2_q;
  logic [5:0]         align3_q;
  logic signed [5:0]  exponent_q;
  logic signed [5:0]  exponent2_q;
  logic signed [5:0]  exponent3_q;

  logic signed [31:0] product_rr_q;
  logic signed [31:0] product_ii_q;
  logic signed [31:0] product_ir_q;
  logic signed [31:0] product_ri_q;
  logic signed [32:0] sum_re_q;
  logic signed [32:0] sum_im_q;
  logic signed [33:0] term_re_q;
  logic signed [33:0] term_im_q;

  logic signed [15:0] multiplier_re;
  logic signed [15:0] multiplier_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [15:0] current_re;
  logic signed [15:0] current_im;
  logic signed [34:0] updated_re;
  logic signed [34:0] updated_im;
  logic signed [37:0] aligned_re;
  logic signed [37:0] aligned_im;

  // ==========================================================================
  // Row multiplier
  // ==========================================================================

  // Loads queue up to two row multipliers, so that the multipliers of the
  // next group but one can be scaled while the current group runs. A
  // multiplier that arrives with the first element of its row goes straight
  // into the row register.
  logic        pop;
  logic        bypass;
  logic [1:0]  queued_q;
  logic [31:0] second_q;
  logic [5:0]  second_shift_q;
  logic [31:0] head;
  logic [5:0]  head_shift;

  assign pop        = bus_valid & bus_first;
  assign bypass     = load_valid && queued_q == 2'd0;
  assign head       = bypass ? load_data : next_q;
  assign head_shift = bypass ? load_shift : next_shift_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      queued_q <= '0;
    end else if (load_valid && !pop) begin
      queued_q <= queued_q + 2'd1;
    end else if (pop && !load_valid && queued_q != '0) begin
      queued_q <= queued_q - 2'd1;
    end
  end

  // In the substitutions the multiplier register takes the bank entry
  // instead, so that no select sits between it and the multipliers.
  always_ff @(posedge clk) begin
    if (bus_valid && bus_accumulate) begin
      multiplier_q <= read_value;
    end else if (pop) begin
      multiplier_q <= head;
    end
    if (pop) begin
      row_shift_q <= head_shift;
    end
    if (load_valid && (queued_q == 2'd0 || (pop && queued_q == 2'd1))) begin
      next_q       <= load_data;
      next_shift_q <= load_shift;
    end else if (bus_valid && bus_capture) begin
      next_q       <= bus_data;
      next_shift_q <= 6'd15;
    end else if (pop) begin
      next_q       <= second_q;
      next_shift_q <= second_shift_q;
    end
    if (load_valid) begin
      second_q       <= load_data;
      second_shift_q <= load_shift;
    end
  end

  // ==========================================================================
  // Read data: zero for the first vector, normalising shift of column 0
  // ==========================================================================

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

  always_comb begin
    if (read_clear) begin
      read_value = '0;
    end else if (read_normalize) begin
      read_value = {shift_saturate(read_data[31:16], normalize_shift),
                    shift_saturate(read_data[15:0], normalize_shift)};
    end else begin
      read_value = read_data;
    end
  end

  always_ff @(posedge clk) begin
    read_q <= read_value;
  end

  // ==========================================================================
  // Lane input register
  // ==========================================================================

  // The mode travels with each element, so that no phase decode reaches the
  // multipliers.
  always_ff @(posedge clk) begin
    operate_q    <= bus_valid & bus_operate;
    flush_q      <= bus_valid & bus_flush;
    accumulate_q <= bus_accumulate;
    subtract_q   <= bus_subtract;
    align_q      <= bus_align_shift;
    exponent_q   <= bus_exponent;
    operand_q    <= bus_data;
    if (bus_accumulate) begin
      shift_q <= bus_term_shift;
    end else if (pop) begin
      shift_q <= head_shift;
    end else begin
      shift_q <= row_shift_q;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  assign multiplier_re = multiplier_q[15:0];
  assign multiplier_im = multiplier_q[31:16];
  assign operand_re    = operand_q[15:0];
  assign operand_im    = operand_q[31:16];

  always_ff @(posedge clk) begin
    product_rr_q  <= multiplier_re * operand_re;
    product_ii_q  <= multiplier_im * operand_im;
    product_ir_q  <= multiplier_im * operand_re;
    product_ri_q  <= multiplier_re * operand_im;
    operate2_q    <= operate_q;
    flush2_q      <= flush_q;
    accumulate2_q <= accumulate_q;
    subtract2_q   <= subtract_q;
    shift2_q      <= shift_q;
    align2_q      <= align_q;
    exponent2_q   <= exponent_q;
  end

  // ==========================================================================
  // Complex sum, times the operand or its conjugate
  // ==========================================================================

  // Each product is added or subtracted by inverting it with a carry in, so
  // that the conjugate of the sum needs no negation of its own.
  logic negate_ii;
  logic negate_ir;
  logic negate_ri;

  assign negate_ii = accumulate2_q & ~back;
  assign negate_ir = accumulate2_q & back;
  assign negate_ri = ~accumulate2_q;

  function automatic logic signed [32:0] signed_term(input logic signed [31:0] product,
                                                     input logic               negate);
    return 33'(product) ^ {33{negate}};
  endfunction

  assign sum_re = signed_term(product_rr_q, 1'b0) + signed_term(product_ii_q, negate_ii) + 33'(negate_ii);
  assign sum_im = signed_term(product_ir_q, negate_ir) + signed_term(product_ri_q, negate_ri)
                + 33'(negate_ir) + 33'(negate_ri);

  always_ff @(posedge clk) begin
    sum_re_q      <= sum_re;
    sum_im_q      <= sum_im;
    accumulate3_q <= accumulate2_q;
    subtract3_q   <= subtract2_q;
    shift3_q      <= shift2_q;
    operate3_q    <= operate2_q;
    flush3_q      <= flush2_q;
    align3_q      <= align2_q;
    exponent3_q   <= exponent2_q;
  end

  // ==========================================================================
  // Rounding shift
  // ==========================================================================

  function automatic logic signed [33:0] round_shift(input logic signed [32:0] value,
                                                     input logic [5:0]         amount);
    logic signed [34:0] wide;
    logic [5:0]         limited;
    limited = (amount > 6'd34) ? 6'd34 : amount;
    wide = 35'(value);
    if (limited != 6'd0) begin
      wide = wide + (35'sd1 <<< (limited - 6'd1));
    end
    wide = wide >>> limited;
    return wide[33:0];
  endfunction

  always_ff @(posedge clk) begin
    term_re_q     <= round_shift(sum_re_q, shift3_q);
    term_im_q     <= round_shift(sum_im_q, shift3_q);
    accumulate4_q <= accumulate3_q;
    subtract4_q   <= subtract3_q;
  end

  // ==========================================================================
  // Read-modify-write result
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -35'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign current_re = read_q[15:0];
  assign current_im = read_q[31:16];
  assign updated_re = subtract4_q ? 35'(current_re) - 35'(term_re_q) : 35'(current_re) + 35'(term_re_q);
  assign updated_im = subtract4_q ? 35'(current_im) - 35'(term_im_q) : 35'(current_im) + 35'(term_im_q);

  always_ff @(posedge clk) begin
    write_data <= {saturate(updated_im), saturate(updated_re)};
  end

  // ==========================================================================
  // Substitution accumulator
  // ==========================================================================

  logic        flush4_q;
  logic [5:0]  align4_q;
  logic signed [5:0] exponent4_q;

  always_ff @(posedge clk) begin
    operate4_q  <= operate3_q;
    flush4_q    <= flush3_q;
    align4_q    <= align3_q;
    exponent4_q <= exponent3_q;
  end

  assign aligned_re = total_re >>> ((align4_q > 6'd37) ? 6'd37 : align4_q);
  assign aligned_im = total_im >>> ((align4_q > 6'd37) ? 6'd37 : align4_q);

  // The total is read during the flush cycle and cleared at its end, so the
  // next row can add its first term in the following cycle.
  always_ff @(posedge clk) begin
    if (flush4_q || clear) begin
      total_re       <= '0;
      total_im       <= '0;
      total_exponent <= start_exponent;
    end else if (operate4_q && accumulate4_q) begin
      total_re       <= aligned_re + 38'(term_re_q);
      total_im       <= aligned_im + 38'(term_im_q);
      total_exponent <= exponent4_q;
    end
  end

endmodule
