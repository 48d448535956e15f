// Reset synchronizer, asserted at once and released on the second clk edge.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Asynchronous assertion, so that reset does not wait for a clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = second_stage;

endmodule
