// Two more core_clk stages between the core's reset request and its flops
module ldpc_reset_delay (
  input  logic clk,
  input  logic request_n,
  input  logic test_mode,
  output logic rst_delayed_n
);

  logic early_stage;
  logic late_stage;

  always_ff @(posedge clk) begin
    early_stage <= request_n;
    late_stage <= early_stage;
  end

  assign rst_delayed_n = test_mode ? request_n : late_stage;

endmodule
