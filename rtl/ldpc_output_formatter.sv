// Output formatter. Every step queues its new position's sequence number and
// tag with the time its first beat is due, six steps and three cycles after
// the step_go cycle, which puts the first beat at t + 6P + 8 (t + 296 at
// E = 3). The engine's result for that position arrives three cycles before;
// the position leaves as nine beats of 16 bits, with zero data and dec_fail
// when no result of its sequence number is held.
module ldpc_output_formatter #(
  parameter int E = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // steps
  input  logic         step_go,
  input  logic [3:0]   step_seq,
  input  logic         step_restart,
  input  logic [5:0]   step_tag,

  // decided targets
  input  logic         result_valid,
  input  logic [3:0]   result_seq,
  input  logic [143:0] result_data,
  input  logic         result_fail,

  // decoded stream
  output logic         dec_valid,
  output logic [15:0]  dec_data,
  output logic         dec_start,
  output logic         dec_fail,
  output logic [5:0]   dec_tag,

  // counter events, one cycle after the first beat
  output logic         event_position_out,
  output logic         event_flagged_output
);

  localparam int SEND_CYCLES = 6 * ldpc_pkg::cycles_per_step(E) + 3;
  localparam int TIME_WIDTH = $clog2(SEND_CYCLES + 1);
  localparam logic [TIME_WIDTH-1:0] SEND_DELAY = TIME_WIDTH'(SEND_CYCLES);
  localparam logic [3:0] LAST_BEAT = 4'd8;

  // Positions enter at least 23 cycles apart, so at most SEND_CYCLES / 23 + 1
  // wait at once (13 at E = 3, 38 at E = 1).
  localparam int QUEUE_DEPTH = 2 ** $clog2(SEND_CYCLES / 23 + 1);
  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH);

  // cycle count, only compared with due times
  logic [TIME_WIDTH-1:0] now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // position queue
  //--------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][3:0] queue_seq;
  logic [QUEUE_DEPTH-1:0][5:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][TIME_WIDTH-1:0] queue_due;
  logic [QUEUE_WIDTH-1:0]      queue_head;
  logic [QUEUE_WIDTH-1:0]      queue_tail;
  logic [QUEUE_WIDTH:0]        queue_count;
  logic [QUEUE_DEPTH-1:0]      due_now;
  logic                        send_due;

  // every entry is compared with now, and the head only picks the result
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      due_now[entry] = queue_due[entry] == now;
    end
  end

  assign send_due = queue_count != '0 && due_now[queue_head];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (step_go) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (send_due) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_WIDTH + 1)'(step_go) - (QUEUE_WIDTH + 1)'(send_due);
    end
  end

  always_ff @(posedge core_clk) begin
    if (step_go) begin
      queue_seq[queue_tail] <= step_seq;
      queue_tag[queue_tail] <= step_tag;
      queue_due[queue_tail] <= now + SEND_DELAY;
    end
  end

  //--------------------------------------------------------------------------
  // held result
  //--------------------------------------------------------------------------

  // The old target's decision cycle is cycle 0 of a restart step, and that
  // target leaves with zero data, so a result in cycle 1 of a restart step
  // is not taken.
  logic         restart_cycle_one;
  logic         held_valid;
  logic [3:0]   held_seq;
  logic [143:0] held_data;
  logic         held_fail;
  logic         result_taken;

  assign result_taken = result_valid && !restart_cycle_one;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_cycle_one <= 1'b0;
      held_valid <= 1'b0;
      held_seq <= '0;
      held_fail <= 1'b0;
    end else begin
      restart_cycle_one <= step_go && step_restart;
      // A result is used by the next position sent and by no later one, so a
      // stale result never matches a sequence number that has come round.
      if (result_taken) begin
        held_valid <= 1'b1;
        held_seq <= result_seq;
        held_fail <= result_fail;
      end else if (send_due) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_taken) begin
      held_data <= result_data;
    end
  end

  //--------------------------------------------------------------------------
  // sender
  //--------------------------------------------------------------------------

  logic       sending;
  logic [3:0] beat;
  logic       send_match;
  logic       next_valid;
  logic [3:0] next_beat;
  logic       next_match;
  logic       match_now;

  logic [3:0]  following_beat;
  logic [15:0] following_data;
  logic [15:0] first_data;
  logic [15:0] beat_data;

  // Beat k carries information bits 16k to 16k + 15. The beat that goes on
  // is chosen from registered state alone, and send_due only picks between
  // it and the first beat, since send_due comes late.
  assign following_beat = beat + 4'd1;

  always_comb begin
    following_data = '0;
    for (int k = 0; k < 9; k++) begin
      if (following_beat == 4'(k)) begin
        following_data = held_data[16 * k +: 16];
      end
    end
  end

  assign first_data = match_now ? held_data[15:0] : 16'd0;
  assign beat_data = send_due ? first_data : ((sending && beat != LAST_BEAT && send_match) ? following_data : 16'd0);

  assign match_now = held_valid && held_seq == queue_seq[queue_head];
  assign next_valid = send_due || (sending && beat != LAST_BEAT);
  assign next_beat = send_due ? 4'd0 : beat + 4'd1;
  assign next_match = send_due ? match_now : send_match;

  // The outputs change only at core_clk edges, in reset too.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sending <= 1'b0;
      beat <= '0;
      send_match <= 1'b0;
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_start <= 1'b0;
      dec_fail <= 1'b0;
      dec_tag <= '0;
      event_position_out <= 1'b0;
      event_flagged_output <= 1'b0;
    end else begin
      sending <= next_valid;
      beat <= next_valid ? next_beat : 4'd0;
      send_match <= next_match;
      dec_valid <= next_valid;
      dec_start <= send_due;
      if (send_due) begin
        dec_tag <= queue_tag[queue_head];
        dec_fail <= !match_now || held_fail;
      end else if (!next_valid) begin
        dec_tag <= '0;
        dec_fail <= 1'b0;
      end
      dec_data <= beat_data;
      event_position_out <= dec_valid && dec_start;
      event_flagged_output <= dec_valid && dec_start && dec_fail;
    end
  end

  assert property (@(posedge core_clk)
                   !(step_go && queue_count == (QUEUE_WIDTH + 1)'(QUEUE_DEPTH)))
    else $error("output queue full");

  assert property (@(posedge core_clk)
                   !(send_due && sending && beat != LAST_BEAT))
    else $error("a position is due while the last one is still being sent");

endmodule
