// ----------------------------------------------------------------------------
// grk_mac_norm.sv
// Two-stage complex float normalizer
// ----------------------------------------------------------------------------

module grk_mac_norm #(
  parameter int WIDTH = 32
) (
  input  logic                    clk,

  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic signed [7:0]       scale,
  input  logic signed [7:0]       exponent_max,

  output logic signed [15:0]      m_re,
  output logic signed [15:0]      m_im,
  output logic signed [5:0]       exponent
);

  logic signed [WIDTH-1:0] x_re_q;
  logic signed [WIDTH-1:0] x_im_q;
  logic signed [7:0]       scale_q;
  logic signed [7:0]       exponent_max_q;
  logic signed [7:0]       shift_q;
  logic                    zero_q;

  logic [WIDTH-2:0]        change;
  logic signed [7:0]       shift;
  logic signed [WIDTH:0]   rounded_re;
  logic signed [WIDTH:0]   rounded_im;
  logic signed [15:0]      mantissa_re;
  logic signed [15:0]      mantissa_im;
  logic signed [8:0]       exponent_full;
  logic signed [8:0]       excess;
  logic signed [15:0]      limited_re;
  logic signed [15:0]      limited_im;

  // ==========================================================================
  // Width of the wider component
  // ==========================================================================

  assign change = (x_re[WIDTH-2:0] ^ x_re[WIDTH-1:1]) | (x_im[WIDTH-2:0] ^ x_im[WIDTH-1:1]);

  always_comb begin
    shift = -8'sd15;
    for (int bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin
      if (change[bit_index]) begin
        shift = 8'(bit_index - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    x_re_q         <= x_re;
    x_im_q         <= x_im;
    scale_q        <= scale;
    exponent_max_q <= exponent_max;
    shift_q        <= shift;
    zero_q         <= (x_re == '0) && (x_im == '0);
  end

  // ==========================================================================
  // Rounding shift and saturation
  // ==========================================================================

  function automatic logic signed [15:0] saturate(input logic signed [WIDTH:0] value);
    if (value > (WIDTH + 1)'(32767)) begin
      return 16'sh7FFF;
    end
    if (value < -(WIDTH + 1)'(32768)) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [WIDTH:0] round_shift(input logic signed [WIDTH-1:0] value,
                                                        input logic signed [7:0]       amount);
    logic signed [WIDTH:0] wide;
    wide = {value[WIDTH-1], value};
    if (amount > 0) begin
      wide = wide + ((WIDTH + 1)'(1) << (amount - 1));
      return wide >>> amount;
    end
    return wide << (-amount);
  endfunction

  function automatic logic signed [15:0] saturate_left(input logic signed [15:0] value,
                                                       input logic signed [8:0]  amount);
    logic signed [31:0] wide;
    if (value == '0) begin
      return '0;
    end
    if (amount >= 9'sd16) begin
      return value[15] ? -16'sh8000 : 16'sh7FFF;
    end
    wide = 32'(value) <<< amount[3:0];
    if (wide > 32'sd32767) begin
      return 16'sh7FFF;
    end
    if (wide < -32'sd32768) begin
      return -16'sh8000;
    end
    return wide[15:0];
  endfunction

  assign rounded_re    = round_shift(x_re_q, shift_q);
  assign rounded_im    = round_shift(x_im_q, shift_q);
  assign mantissa_re   = saturate(rounded_re);
  assign mantissa_im   = saturate(rounded_im);
  assign exponent_full = 9'(scale_q) + 9'sd15 + 9'(shift_q);
  assign excess        = exponent_full - 9'(exponent_max_q);

  always_comb begin
    limited_re = mantissa_re;
    limited_im = mantissa_im;
    if (excess > 9'sd0) begin
      limited_re = saturate_left(mantissa_re, excess);
      limited_im = saturate_left(mantissa_im, excess);
    end
  end

  always_ff @(posedge clk) begin
    if (zero_q || exponent_full < -9'sd32) begin
      m_re     <= '0;
      m_im     <= '0;
      exponent <= -6'sd32;
    end else if (excess > 9'sd0) begin
      m_re     <= limited_re;
      m_im     <= limited_im;
      exponent <= exponent_max_q[5:0];
    end else begin
      m_re     <= mantissa_re;
      m_im     <= mantissa_im;
      exponent <= exponent_full[5:0];
    end
  end

endmodule
