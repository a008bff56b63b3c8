// Checks bound into the RTL, for the own bench only (make bench)

// A slot that is not live reads +63, a known zero, or 0 in a joined stream
module ldpc_check_lane_checks
  import ldpc_pkg::*;
#(
  parameter int E = 3
) (
  input logic                      core_clk,
  input logic [E-1:0]              read_force,
  input logic                      read_force_zero,
  input logic [E-1:0][P_WIDTH-1:0] posterior_q
);

  localparam logic [P_WIDTH-1:0] KNOWN_ZERO = 7'd63;

  for (genvar port = 0; port < E; port++) begin : g_port
    forced_read: assert property (@(posedge core_clk)
      read_force[port] |=> posterior_q[port] == ($past(read_force_zero) ? '0 : KNOWN_ZERO))
      else $error("%m: forced read of port %0d gave %0d", port, $signed(posterior_q[port]));
  end

endmodule

// The write hold stops the write-back of every column in its cycle
module ldpc_posterior_window_checks
  import ldpc_pkg::*;
(
  input logic core_clk,
  input logic write_hold
);

  // g_column is the generate block of the window that this is bound into
  for (genvar slot_column = 0; slot_column < SLOT_COLUMNS; slot_column++) begin : g_column_check
    held_write: assert property (@(posedge core_clk)
      write_hold && !g_column[slot_column].load_hit |-> !g_column[slot_column].column_enable)
      else $error("%m: slot column %0d written back in a write-hold cycle", slot_column);
  end

endmodule

bind ldpc_check_lane ldpc_check_lane_checks #(
  .E (E)
) u_checks (
  .core_clk        (core_clk),
  .read_force      (read_force),
  .read_force_zero (read_force_zero),
  .posterior_q     (posterior_q)
);

bind ldpc_posterior_window ldpc_posterior_window_checks u_checks (
  .core_clk   (core_clk),
  .write_hold (write_hold)
);
