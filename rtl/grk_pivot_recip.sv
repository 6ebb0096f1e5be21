// ----------------------------------------------------------------------------
// grk_pivot_recip.sv
// Pivot clamp and reciprocal
// ----------------------------------------------------------------------------

module grk_pivot_recip #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic signed [15:0]   in_pivot,
  input  logic                 in_present,
  input  logic                 in_count,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [14:0]          floor_limit,

  output logic                 out_valid,
  output logic [14:0]          out_mantissa,
  output logic [3:0]           out_shift,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 clamp_event
);

  localparam int STAGES = 4;

  // ==========================================================================
  // Seed table
  // ==========================================================================

  function automatic logic [8:0] seed_entry(input int position);
    int divisor;
    divisor = 2 * position + 257;
    return 9'((2 * (1 << 18) + divisor) / (2 * divisor) - 512);
  endfunction

  function automatic logic [127:0][8:0] seed_table();
    logic [127:0][8:0] table_value;
    for (int position = 0; position < 128; position++) begin
      table_value[position] = seed_entry(position);
    end
    return table_value;
  endfunction

  localparam logic [127:0][8:0] SEED = seed_table();

  logic [STAGES-1:0]                valid_q;
  logic [STAGES-1:0][TAG_WIDTH-1:0] tag_q;

  logic               clamp_q;
  logic [14:0]        normal_q;
  logic [3:0]         shift_q;
  logic [3:0]         shift2_q;
  logic [3:0]         shift3_q;
  logic [3:0]         shift4_q;
  logic [14:0]        normal2_q;
  logic [8:0]         seed_q;
  logic [8:0]         seed2_q;
  logic [8:0]         seed3_q;
  logic signed [11:0] error_q;
  logic signed [21:0] step_q;

  logic               below_floor;
  logic [14:0]        pivot;
  logic [3:0]         leading;
  logic [24:0]        error_product;
  logic signed [26:0] error_offset;
  logic signed [21:0] step_product;
  logic signed [16:0] newton;

  // ==========================================================================
  // Valid and tag pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[STAGES-2:0], in_tag};
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_tag   = tag_q[STAGES-1];

  // ==========================================================================
  // Stage 1: clamp to the floor, leading zeros and normalizing shift
  // ==========================================================================

  assign below_floor = in_pivot < $signed({1'b0, floor_limit});

  always_comb begin
    if (!in_present) begin
      pivot = 15'h7FFF;
    end else if (below_floor) begin
      pivot = floor_limit;
    end else begin
      pivot = in_pivot[14:0];
    end
  end

  always_comb begin
    leading = 4'd14;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (pivot[bit_index]) begin
        leading = 4'(14 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    normal_q <= pivot << leading;
    shift_q  <= leading;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_q <= 1'b0;
    end else begin
      clamp_q <= in_valid & in_present & in_count & below_floor;
    end
  end

  assign clamp_event = clamp_q;

  // ==========================================================================
  // Stage 2: seed
  // ==========================================================================

  // The seed is (512 + table entry) * 32. Only the entry is registered, and
  // its constant bits are restored at each product. For every pivot the error
  // term fits in 12 bits and its product with the seed in 22 bits.
  always_ff @(posedge clk) begin
    seed_q    <= SEED[normal_q[13:7]];
    normal2_q <= normal_q;
    shift2_q  <= shift_q;
  end

  // ==========================================================================
  // Stage 3: error of the seed
  // ==========================================================================

  assign error_product = normal2_q * {1'b1, seed_q};
  assign error_offset  = $signed({2'b0, error_product}) - 27'sd16777216 + 27'sd32;

  always_ff @(posedge clk) begin
    error_q  <= 12'(error_offset >>> 6);
    seed2_q  <= seed_q;
    shift3_q <= shift2_q;
  end

  // ==========================================================================
  // Stage 4: Newton product
  // ==========================================================================

  assign step_product = $signed({2'b01, seed2_q}) * error_q;

  always_ff @(posedge clk) begin
    step_q   <= step_product;
    seed3_q  <= seed2_q;
    shift4_q <= shift3_q;
  end

  // ==========================================================================
  // Newton step and limit
  // ==========================================================================

  // The result is registered by the user, which keeps one reciprocal per
  // carrier.
  assign newton = $signed({2'b01, seed3_q, 5'b0}) - 17'((step_q + 22'sd4096) >>> 13);

  always_comb begin
    if (newton > 17'sd32767) begin
      out_mantissa = 15'h7FFF;
    end else if (newton < 17'sd16384) begin
      out_mantissa = 15'h4000;
    end else begin
      out_mantissa = newton[14:0];
    end
  end

  assign out_shift = shift4_q;

endmodule
