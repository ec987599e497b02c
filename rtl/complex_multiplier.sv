// Complex multiplier partial products

module complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a_re,
  input  logic signed [A_WIDTH-1:0]           a_im,
  input  logic signed [B_WIDTH-1:0]           b_re,
  input  logic signed [B_WIDTH-1:0]           b_im,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product_rr,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product_ii,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product_ri,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product_ir
);

  // Register the four real products, the caller adds them in its next stage
  always_ff @(posedge clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
  end

endmodule
