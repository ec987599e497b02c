// Reset synchronizer

module reset_synchronizer #(
  parameter int HOLD = 1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic early_reset_n,
  output logic reset_n
);

  localparam int STAGES = 2 + HOLD;

  logic [STAGES-1:0] stage;

  // Sample the raw reset through plain flops, so that assertion is clocked as well as release
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  // Drop the handshakes at the second stage and the rest of the domain at the last
  assign early_reset_n = test_mode ? reset_in_n : (stage[1] & stage[STAGES-1]);
  assign reset_n       = test_mode ? reset_in_n : stage[STAGES-1];

endmodule
