// Two-flop synchronizer for an active-low reset input.
module prw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // These two flops take no reset, so assertion and release both wait for a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
