// Complex multiplier

module complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,

  // Operands, with the sums that the caller registers beside them
  input  logic signed [A_WIDTH-1:0]         a_re,
  input  logic signed [A_WIDTH:0]           a_sum,
  input  logic signed [A_WIDTH:0]           a_difference,
  input  logic signed [B_WIDTH-1:0]         b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  input  logic signed [B_WIDTH:0]           b_sum,

  // Real part product_shared - product_re_term, imaginary part product_shared + product_im_term
  output logic signed [A_WIDTH+B_WIDTH:0]   product_shared,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_re_term,
  output logic signed [A_WIDTH+B_WIDTH:0]   product_im_term
);

  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  // Register three real products, with a_sum = a_re + a_im, a_difference = a_im - a_re and
  // b_sum = b_re + b_im. Each product needs the extra bit at the most negative operands.
  always_ff @(posedge clk) begin
    product_shared  <= WIDTH'(a_re) * WIDTH'(b_sum);
    product_re_term <= WIDTH'(b_im) * WIDTH'(a_sum);
    product_im_term <= WIDTH'(b_re) * WIDTH'(a_difference);
  end

endmodule
