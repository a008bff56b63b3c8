// Reset synchronizer: assertion and release both after two clock edges
module ldpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // The pin reaches only the first stage's D input, so the synchronized
  // reset changes at clock edges alone, and the clock must run while the
  // pin is low.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Scan controls the reset straight from the pin.
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
