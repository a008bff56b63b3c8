// The eight event counters, counted in the core domain. Every event pulse
// comes one cycle after the edge at which the specification counts it, so
// the AXI side samples each counter's next value: a read at an edge then
// holds every event of an earlier edge and none of its own.
module ldpc_event_counters (
  input  logic            core_clk,
  input  logic            core_rst_n,

  // CONTROL.CLEAR, an axi_clk register that is high for one axi_clk cycle
  input  logic            clear_request,

  // events in register order
  input  logic            event_position_in,
  input  logic            event_position_out,
  input  logic            event_framing_error,
  input  logic            event_missing,
  input  logic            event_window_failure,
  input  logic            event_flagged_output,
  input  logic            event_dropped,
  input  logic            event_restart,

  output logic [7:0][31:0] count_next
);

  logic [7:0]       events;
  logic [7:0][31:0] count;
  logic             clear_seen;
  logic             clear_now;

  assign events = {event_restart, event_dropped, event_flagged_output, event_window_failure,
                   event_missing, event_framing_error, event_position_out, event_position_in};

  // The clear request is seen first in the core cycle after the CLEAR write's
  // edge. Clearing then also drops the pulse of an event at that edge, which
  // the specification leaves out of the count.
  assign clear_now = clear_request && !clear_seen;

  // The AXI side reads the next values, so the reset is applied here.
  always_comb begin
    for (int counter = 0; counter < 8; counter++) begin
      if (!core_rst_n || clear_now) begin
        count_next[counter] = '0;
      end else begin
        count_next[counter] = count[counter] + {31'd0, events[counter]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
      clear_seen <= 1'b0;
    end else begin
      count <= count_next;
      clear_seen <= clear_request;
    end
  end

endmodule
