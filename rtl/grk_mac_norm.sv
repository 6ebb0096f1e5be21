// ----------------------------------------------------------------------------
// grk_mac_norm.sv
// Two-stage complex float normalizer
// ----------------------------------------------------------------------------

module grk_mac_norm #(
  parameter int WIDTH        = 32,
  parameter int EXPONENT_MAX = 31
) (
  input  logic                    clk,

  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic signed [7:0]       scale,

  output logic signed [15:0]      m_re,
  output logic signed [15:0]      m_im,
  output logic signed [5:0]       exponent,
  output logic signed [15:0]      m_re_next,
  output logic signed [15:0]      m_im_next,
  output logic signed [5:0]       exponent_next
);

  logic signed [5:0]       shift_q;
  logic                    zero_q;
  logic                    limit_q;
  logic [4:0]              raise_q;
  logic signed [5:0]       exponent_q;

  logic [WIDTH-2:0]        change;
  logic signed [7:0]       shift;
  logic signed [8:0]       exponent_full;
  logic signed [8:0]       excess;
  logic signed [17:0]      twice_re;
  logic signed [17:0]      twice_im;
  logic signed [16:0]      rounded_re;
  logic signed [16:0]      rounded_im;

  // ==========================================================================
  // Width of the wider component, exponent and limits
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

  assign exponent_full = 9'(scale) + 9'sd15 + 9'(shift);
  assign excess        = exponent_full - 9'(EXPONENT_MAX);

  always_ff @(posedge clk) begin
    shift_q    <= 6'(shift);
    zero_q     <= ((x_re == '0) && (x_im == '0)) || exponent_full < -9'sd32;
    limit_q    <= excess > 9'sd0;
    raise_q    <= (excess > 9'sd16) ? 5'd16 : 5'(excess);
    exponent_q <= (excess > 9'sd0) ? 6'(EXPONENT_MAX) : exponent_full[5:0];
  end

  // ==========================================================================
  // Rounding shift and saturation
  // ==========================================================================

  // The input is read again in this stage, so the user holds it for two
  // cycles. The shift leaves each component within 16 bits, so the rounded
  // value needs 17 bits. Shifting twice the value and adding one rounds it.
  function automatic logic signed [17:0] shift_twice(input logic signed [WIDTH-1:0] value,
                                                     input logic signed [7:0]       amount);
    logic signed [WIDTH:0] doubled;
    doubled = {value, 1'b0};
    if (amount >= 0) begin
      return 18'(doubled >>> amount);
    end
    return 18'(doubled <<< (-amount));
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value,
                                                  input logic               limit,
                                                  input logic [4:0]         raise);
    logic signed [32:0] wide;
    wide = limit ? (33'(value) <<< raise) : 33'(value);
    if (wide > 33'sd32767) begin
      return 16'sh7FFF;
    end
    if (wide < -33'sd32768) begin
      return -16'sh8000;
    end
    return wide[15:0];
  endfunction

  assign exponent_next = zero_q ? -6'sd32 : exponent_q;

  assign twice_re   = shift_twice(x_re, 8'(shift_q));
  assign twice_im   = shift_twice(x_im, 8'(shift_q));
  assign rounded_re = 17'((twice_re + 18'sd1) >>> 1);
  assign rounded_im = 17'((twice_im + 18'sd1) >>> 1);
  assign m_re_next  = zero_q ? '0 : saturate(rounded_re, limit_q, raise_q);
  assign m_im_next  = zero_q ? '0 : saturate(rounded_im, limit_q, raise_q);

  always_ff @(posedge clk) begin
    m_re     <= m_re_next;
    m_im     <= m_im_next;
    exponent <= exponent_next;
  end

endmodule
