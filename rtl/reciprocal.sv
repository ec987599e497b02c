// Denominator reciprocal pipeline

module reciprocal (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  output logic               singular,
  output logic signed [19:0] r_re,
  output logic signed [19:0] r_im,
  output logic               r_saturated
);

  // First estimates of 2^32 / M, rounded to nearest at the middle of each table step
  function automatic logic [15:0] first_estimate(input int step);
    longint divisor;
    divisor = 64'(66048 + 1024 * step);
    return 16'((64'h2_0000_0000 + divisor) / (2 * divisor));
  endfunction

  logic [15:0] estimate_table [64];

  always_comb begin
    for (int step = 0; step < 64; step++) begin
      estimate_table[step] = first_estimate(step);
    end
  end

  // Stage 1: squares of a, which the caller holds for the whole update
  logic signed [31:0] square_re;
  logic signed [31:0] square_im;

  always_ff @(posedge clk) begin
    square_re <= a_re * a_re;
    square_im <= a_im * a_im;
  end

  // Stage 2: m = |d|^2 = (16384 + Re a)^2 + (Im a)^2
  logic        [31:0] magnitude_sum;
  logic        [31:0] magnitude;
  logic signed [16:0] d_re;
  logic signed [16:0] d_im_negated;

  // Sum modulo 2^32, which is exact because m always lies below 2^32
  assign magnitude_sum = 32'(square_re) + 32'(square_im) + 32'(34'(a_re) <<< 15) + 32'h1000_0000;

  always_ff @(posedge clk) begin
    magnitude    <= magnitude_sum;
    d_re         <= 17'sd16384 + 17'(a_re);
    d_im_negated <= -17'(a_im);
  end

  // Stage 3: singular test, exponent and 17-bit mantissa M = m / 2^(e-16)
  // Later stages read the registers of earlier ones directly, because a is held for the
  // whole update and every stage settles once.
  logic [3:0]  shift_next;
  logic [16:0] mantissa;
  logic [3:0]  shift;

  always_comb begin
    shift_next = 4'd4;
    for (int bit_index = 21; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift_next = 4'(bit_index - 16);
      end
    end
  end

  always_ff @(posedge clk) begin
    singular <= magnitude[31:20] == 12'd0;
    mantissa <= 17'(magnitude >> shift_next);
    shift    <= shift_next;
  end

  // Stage 4: table estimate R0
  logic [15:0] estimate0;

  always_ff @(posedge clk) begin
    estimate0 <= estimate_table[mantissa[15:10]];
  end

  // Stage 5: g = M * R0 - 2^32, which always lies within 26 bits, so only the low bits are formed
  logic [25:0] error_product;
  logic signed [25:0] error;

  assign error_product = 26'(mantissa) * 26'(estimate0);

  always_ff @(posedge clk) begin
    error <= error_product;
  end

  // Stage 6: h = R0 * g
  logic signed [42:0] correction;

  always_ff @(posedge clk) begin
    correction <= 43'($signed({1'b0, estimate0})) * 43'(error);
  end

  // Stage 7: Newton step R1 = floor((R0 * (2^33 - M * R0) + 2^31) / 2^32) = R0 + floor((2^31 - h) / 2^32)
  logic signed [11:0] newton_step;
  logic signed [16:0] estimate1;

  assign newton_step = 12'((44'sh0_8000_0000 - 44'(correction)) >>> 32);

  always_ff @(posedge clk) begin
    estimate1 <= $signed({1'b0, estimate0}) + 17'(newton_step);
  end

  // Stage 8: conj(d) * R1
  logic signed [33:0] scaled_re;
  logic signed [33:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= 34'(d_re) * 34'(estimate1);
    scaled_im <= 34'(d_im_negated) * 34'(estimate1);
  end

  // Stage 9: round to 14 fraction bits, floor((v + 2^(e-13)) / 2^(e-12)), and clamp to 20 bits
  logic signed [33:0] halved_re;
  logic signed [33:0] halved_im;
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic               clamp_re;
  logic               clamp_im;

  assign halved_re  = scaled_re >>> (5'(shift) + 5'd3);
  assign halved_im  = scaled_im >>> (5'(shift) + 5'd3);
  assign rounded_re = (halved_re + 34'sd1) >>> 1;
  assign rounded_im = (halved_im + 34'sd1) >>> 1;
  assign clamp_re   = rounded_re > 34'sd524287 || rounded_re < -34'sd524288;
  assign clamp_im   = rounded_im > 34'sd524287 || rounded_im < -34'sd524288;

  always_ff @(posedge clk) begin
    r_re        <= clamp_re ? (rounded_re[33] ? -20'sd524288 : 20'sd524287) : rounded_re[19:0];
    r_im        <= clamp_im ? (rounded_im[33] ? -20'sd524288 : 20'sd524287) : rounded_im[19:0];
    r_saturated <= clamp_re || clamp_im;
  end

endmodule
