// Reset synchronizer, which samples the reset input on two clock edges.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Assertion is sampled as well as release, so that both flops are plain scan flops. The
  // minimum reset lengths cover the two edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = second_stage;

endmodule
