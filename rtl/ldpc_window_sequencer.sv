// Step timer and static schedule of the twelve layer updates. Every cycle the
// sequencer works out the next cycle's column reads, forced values, shifts
// and write flags from the step position and the slot flags, and carries them
// down a control line to the minimum and write stages. It also holds the
// slot flags, the applied configuration and the message-ring addresses.
module ldpc_window_sequencer
  import ldpc_pkg::*;
#(
  parameter int E = 3
) (
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  // new position
  input  logic                                  step_go,
  input  logic [SEQ_WIDTH-1:0]                  step_seq,
  input  logic                                  step_restart,
  input  logic                                  step_known,

  // configuration
  input  logic [OFFSET_WIDTH-1:0]               cfg_offset,
  input  logic [SHIFT_TABLE_WIDTH-1:0]          cfg_shifts,
  input  logic                                  cfg_pending,
  input  logic                                  cfg_join,
  output logic                                  cfg_taken,
  output logic [OFFSET_WIDTH-1:0]               applied_offset,
  output logic [SHIFT_TABLE_WIDTH-1:0]          applied_shifts,

  // failure logic
  input  logic                                  write_hold,
  input  logic                                  failure,
  output logic                                  step_last_cycle,
  output logic [SEQ_WIDTH-1:0]                  step_seq_current,
  output logic [SLOTS-1:0]                      slot_live,
  output logic                                  join_stream,

  // read stage
  output logic [READ_SELECT_COPIES-1:0][E-1:0][SLOT_COLUMN_WIDTH-1:0] read_select,
  output logic [E-1:0][SHIFT_WIDTH-1:0]         read_shift,
  output logic [E-1:0]                          read_force,
  output logic [E-1:0]                          read_subtract,
  output logic [EDGES/E-1:0]                    read_group,

  // minimum stage
  output logic [EDGES/E-1:0]                    minimum_group,

  // write stage
  output logic [E-1:0]                          write_enable,
  output logic [E-1:0][SLOT_COLUMN_WIDTH-1:0]   write_slot_column,
  output logic [E-1:0][SHIFT_WIDTH-1:0]         write_shift,
  output logic [EDGES/E-1:0]                    write_group,
  output logic [EDGES/E-1:0]                    write_group_next,

  // message ring
  input  logic [SLOTS-1:0]                      message_valid_next,
  output logic                                  ring_read_enable,
  output logic [SRAM_ADDRESS_WIDTH-1:0]         ring_read_address,
  output logic [EDGES/E-1:0]                    ring_staged_load,
  output logic                                  ring_current_load,
  output logic                                  ring_write_enable,
  output logic [SRAM_ADDRESS_WIDTH-1:0]         ring_write_address,
  output logic                                  valid_set,
  output logic [SLOT_WIDTH-1:0]                 valid_set_slot
);

  localparam int GROUPS = EDGES / E;
  localparam int GROUP_WIDTH = $clog2(GROUPS);

  // edge of each port in each group, as a table built at elaboration
  typedef logic [GROUPS-1:0][E-1:0][EDGE_WIDTH-1:0] edge_table_t;

  function automatic edge_table_t edge_table();
    edge_table_t table_value;
    for (int group = 0; group < GROUPS; group++) begin
      for (int port = 0; port < E; port++) begin
        table_value[group][port] = EDGE_WIDTH'(port_edge(E, group, port));
      end
    end
    return table_value;
  endfunction

  localparam edge_table_t EDGE_OF = edge_table();
  localparam int LANE_WIDTH = $clog2(GROUPS);
  localparam int WRITE_STAGE = GROUPS + 1;

  //--------------------------------------------------------------------------
  // step position
  //--------------------------------------------------------------------------

  // The running flag covers cycles 1 to the last of a step, and the boundary
  // flag the cycle after the last, which is cycle 0 of the next step when one
  // follows on time. Update and group give the position of the current cycle
  // in both.
  logic                         step_running_q;
  logic                         boundary_q;
  logic [UPDATE_WIDTH-1:0]      update_q;
  logic [GROUP_WIDTH-1:0]       group_q;
  logic                         position_last;
  logic                         schedule_valid;
  logic                         last_cycle;
  logic [UPDATE_WIDTH-1:0]      update_next;
  logic [GROUP_WIDTH-1:0]       group_next;

  assign position_last = (update_q == UPDATE_WIDTH'(UPDATES - 1)) && (group_q == GROUP_WIDTH'(GROUPS - 1));
  assign schedule_valid = step_running_q || boundary_q;
  assign last_cycle = step_running_q && position_last && !step_go;

  always_comb begin
    if (group_q != GROUP_WIDTH'(GROUPS - 1)) begin
      group_next = group_q + 1'b1;
      update_next = update_q;
    end else if (update_q != UPDATE_WIDTH'(UPDATES - 1)) begin
      group_next = '0;
      update_next = update_q + 1'b1;
    end else begin
      group_next = '0;
      update_next = '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_running_q <= 1'b0;
      boundary_q <= 1'b0;
      update_q <= '0;
      group_q <= '0;
    end else begin
      step_running_q <= step_go || (step_running_q && !position_last);
      boundary_q <= last_cycle;
      if (step_go) begin
        update_q <= '0;
        group_q <= GROUP_WIDTH'(1);
      end else if (schedule_valid) begin
        update_q <= update_next;
        group_q <= group_next;
      end
    end
  end

  // The schedule of the next cycle's read follows from the position alone,
  // so its static part is registered a cycle ahead: the group, and per port
  // the edge, its column and its slot relative to seq - 7.
  typedef struct packed {
    logic [GROUPS-1:0]               group;
    logic [SLOT_WIDTH-1:0]           layer_offset;
    logic [E-1:0][EDGE_WIDTH-1:0]    edge_index;
    logic [E-1:0][1:0]               column;
    logic [E-1:0][SLOT_WIDTH-1:0]    slot_offset;
    logic [E-1:0]                    in_window;
  } schedule_t;

  function automatic schedule_t schedule_of(logic [UPDATE_WIDTH-1:0] update, logic [GROUP_WIDTH-1:0] group);
    schedule_t entry;
    logic [SLOT_WIDTH-1:0] layer;
    layer = update_layer(update);
    entry = '0;
    entry.group = GROUPS'(1) << group;
    // slot 0 holds sequence number seq - 5
    entry.layer_offset = layer + 3'd3;
    for (int g = 0; g < GROUPS; g++) begin
      if (group == GROUP_WIDTH'(g)) begin
        for (int port = 0; port < E; port++) begin
          entry.edge_index[port] = EDGE_OF[g][port];
        end
      end
    end
    for (int port = 0; port < E; port++) begin
      entry.column[port] = entry.edge_index[port][1:0];
      entry.slot_offset[port] = layer + 3'd1 + SLOT_WIDTH'(entry.edge_index[port][3:2]);
      entry.in_window[port] = ({1'b0, layer} + {2'b0, entry.edge_index[port][3:2]}) >= 4'd2;
    end
    return entry;
  endfunction

  logic [UPDATE_WIDTH-1:0] update_after;
  logic [GROUP_WIDTH-1:0]  group_after;
  schedule_t               schedule_next_q;
  logic                    predicting_q;

  always_comb begin
    if (group_next != GROUP_WIDTH'(GROUPS - 1)) begin
      group_after = group_next + 1'b1;
      update_after = update_next;
    end else if (update_next != UPDATE_WIDTH'(UPDATES - 1)) begin
      group_after = '0;
      update_after = update_next + 1'b1;
    end else begin
      group_after = '0;
      update_after = '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      schedule_next_q <= schedule_of('0, GROUP_WIDTH'(1));
      predicting_q <= 1'b0;
    end else if (step_go) begin
      schedule_next_q <= schedule_of('0, GROUP_WIDTH'(2));
      predicting_q <= 1'b0;
    end else begin
      if (schedule_valid) begin
        schedule_next_q <= schedule_of(update_after, group_after);
      end
      predicting_q <= (step_running_q && !position_last && update_next == UPDATE_WIDTH'(UPDATES - 1) && group_next == GROUP_WIDTH'(GROUPS - 1)) || last_cycle;
    end
  end

  //--------------------------------------------------------------------------
  // slot flags and stream state
  //--------------------------------------------------------------------------

  logic [SEQ_WIDTH-1:0]         seq_q;
  logic [SEQ_WIDTH-1:0]         seq_d;
  logic [SLOTS-1:0]             live_q;
  logic [SLOTS-1:0]             live_d;
  logic [SLOTS-1:0]             known_q;
  logic [SLOTS-1:0]             known_d;
  logic                         join_q;
  logic                         join_d;
  logic                         reload_q;
  logic                         restart_now;
  logic [SLOTS-1:0]             new_slot;

  assign restart_now = step_go && step_restart;
  assign new_slot = SLOTS'(1) << step_seq[SLOT_WIDTH-1:0];

  always_comb begin
    seq_d = seq_q;
    live_d = live_q;
    known_d = known_q;
    join_d = join_q;
    if (step_go) begin
      seq_d = step_seq;
      live_d = (restart_now ? '0 : live_q) | new_slot;
      known_d = step_known ? (known_q | new_slot) : (known_q & ~new_slot);
    end
    if (restart_now) begin
      join_d = cfg_join;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_q <= '0;
      live_q <= '0;
      known_q <= '0;
      join_q <= 1'b0;
      reload_q <= 1'b0;
    end else begin
      seq_q <= seq_d;
      live_q <= live_d;
      known_q <= known_d;
      join_q <= join_d;
      if (failure) begin
        reload_q <= 1'b1;
      end else if (step_go) begin
        reload_q <= 1'b0;
      end
    end
  end

  assign step_last_cycle = last_cycle;
  assign step_seq_current = seq_q;
  assign slot_live = live_q;
  assign join_stream = join_q;

  //--------------------------------------------------------------------------
  // applied configuration
  //--------------------------------------------------------------------------

  logic                         copy_now;
  logic                         taken_q;
  logic [OFFSET_WIDTH-1:0]      offset_q;
  logic [OFFSET_WIDTH-1:0]      offset_d;
  logic [SHIFT_TABLE_WIDTH-1:0] shifts_q;
  logic [SHIFT_TABLE_WIDTH-1:0] shifts_d;

  assign copy_now = restart_now && cfg_pending;
  assign offset_d = copy_now ? cfg_offset : offset_q;
  assign shifts_d = copy_now ? cfg_shifts : shifts_q;

  // The AXI side reads the applied copy, so its reset is synchronous.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offset_q <= DEFAULT_OFFSET;
      shifts_q <= DEFAULT_SHIFTS;
      taken_q <= 1'b0;
    end else begin
      offset_q <= offset_d;
      shifts_q <= shifts_d;
      taken_q <= copy_now;
    end
  end

  // The AXI side must see the copy at the first axi_clk edge at or after the
  // copy edge, so cfg_taken is already high in the copy cycle itself.
  assign cfg_taken = copy_now || taken_q;
  assign applied_offset = offset_q;
  assign applied_shifts = shifts_q;

  //--------------------------------------------------------------------------
  // schedule of the next cycle's read
  //--------------------------------------------------------------------------

  // The next read is worked out from registered state only. From the last
  // cycle of a step on it belongs to the following step, which is set up as
  // an ordinary one (sequence number plus one, same slot flags). A restart,
  // a failure or a missing step kills those reads before any of their writes.
  logic [SLOT_WIDTH-1:0]        next_seq;
  logic                         next_reload;
  logic [SLOT_WIDTH-1:0]        next_layer_slot;
  logic                         next_active;

  always_comb begin
    next_seq = seq_q[SLOT_WIDTH-1:0] + (predicting_q ? 3'd1 : 3'd0);
    next_reload = reload_q && !predicting_q;
    next_layer_slot = next_seq + schedule_next_q.layer_offset;
    next_active = schedule_valid && live_q[next_layer_slot] && !next_reload;
  end

  // shift of edge 4m + c, component 2 - m
  logic [15:0][SHIFT_WIDTH-1:0] edge_shift;

  always_comb begin
    edge_shift = '0;
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      edge_shift[edge_index] = shift_modulo(shifts_q[SHIFT_WIDTH * (COLUMNS * (2 - edge_index / COLUMNS) + edge_index % COLUMNS) +: SHIFT_WIDTH]);
    end
  end

  // per port: edge 4m + c is column c of slot layer - 2 + m
  logic [E-1:0][SLOT_COLUMN_WIDTH-1:0] next_select;
  logic [E-1:0][SHIFT_WIDTH-1:0]       next_shift;
  logic [E-1:0]                        next_force;
  logic [E-1:0]                        next_written;
  logic [E-1:0]                        next_subtract;

  always_comb begin
    for (int port = 0; port < E; port++) begin
      logic [SLOT_WIDTH-1:0] slot;
      logic [1:0]            column;
      slot = next_seq + schedule_next_q.slot_offset[port];
      column = schedule_next_q.column[port];
      next_select[port] = {slot, column};
      next_shift[port] = edge_shift[schedule_next_q.edge_index[port]];
      next_force[port] = !live_q[slot];
      next_written[port] = next_active && schedule_next_q.in_window[port] && live_q[slot] && !(column == 2'd0 && known_q[slot]);
      next_subtract[port] = next_written[port] && message_valid_next[next_layer_slot];
    end
  end

  //--------------------------------------------------------------------------
  // control line from the read stage to the write stage
  //--------------------------------------------------------------------------

  typedef struct packed {
    logic                                active;
    logic [GROUPS-1:0]                   group;
    logic [SLOT_WIDTH-1:0]               layer_slot;
    logic [E-1:0]                        written;
    logic [E-1:0][SLOT_COLUMN_WIDTH-1:0] slot_column;
    logic [E-1:0][SHIFT_WIDTH-1:0]       inverse_shift;
  } stage_t;

  stage_t                              read_stage_d;
  stage_t                              stage_q [WRITE_STAGE];
  logic [E-1:0][SHIFT_WIDTH-1:0]       read_shift_q;
  logic [E-1:0]                        read_force_q;
  logic [E-1:0]                        read_subtract_q;

  always_comb begin
    read_stage_d.active = next_active && !write_hold;
    read_stage_d.group = schedule_next_q.group;
    read_stage_d.layer_slot = next_layer_slot;
    read_stage_d.written = next_written & {E{!write_hold}};
    read_stage_d.slot_column = next_select;
    for (int port = 0; port < E; port++) begin
      read_stage_d.inverse_shift[port] = shift_inverse(next_shift[port]);
    end
  end

  // Stage k holds the group read k cycles ago. A write hold clears the
  // active and written flags of every group in flight.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < WRITE_STAGE; stage++) begin
        stage_q[stage] <= '0;
      end
    end else begin
      stage_q[0] <= read_stage_d;
      for (int stage = 1; stage < WRITE_STAGE; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
        if (write_hold) begin
          stage_q[stage].active <= 1'b0;
          stage_q[stage].written <= '0;
        end
      end
    end
  end

  // The select fans out to every row of the read multiplexers, so each group
  // of rows gets its own copy of the register.
  logic [READ_SELECT_COPIES-1:0][E-1:0][SLOT_COLUMN_WIDTH-1:0] read_select_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_select_q <= '0;
    end else begin
      for (int copy = 0; copy < READ_SELECT_COPIES; copy++) begin
        read_select_q[copy] <= read_stage_d.slot_column;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_shift_q <= next_shift;
    read_force_q <= next_force;
    read_subtract_q <= next_subtract;
  end

  assign read_select = read_select_q;
  assign read_shift = read_shift_q;
  assign read_force = read_force_q;
  assign read_subtract = read_subtract_q;
  assign read_group = stage_q[0].group;
  assign minimum_group = stage_q[1].group;

  // write stage
  logic                                write_active_q;
  logic [GROUPS-1:0]                   write_group_q;
  logic [SLOT_WIDTH-1:0]               write_layer_slot_q;
  logic [E-1:0]                        write_enable_q;
  logic [E-1:0][SLOT_COLUMN_WIDTH-1:0] write_slot_column_q;
  logic [E-1:0][SHIFT_WIDTH-1:0]       write_shift_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_active_q <= 1'b0;
      write_group_q <= '0;
      write_layer_slot_q <= '0;
      write_enable_q <= '0;
      write_slot_column_q <= '0;
      write_shift_q <= '0;
    end else begin
      write_active_q <= stage_q[WRITE_STAGE-1].active && !write_hold;
      write_group_q <= stage_q[WRITE_STAGE-1].group;
      write_layer_slot_q <= stage_q[WRITE_STAGE-1].layer_slot;
      write_enable_q <= stage_q[WRITE_STAGE-1].written & {E{!write_hold}};
      write_slot_column_q <= stage_q[WRITE_STAGE-1].slot_column;
      write_shift_q <= stage_q[WRITE_STAGE-1].inverse_shift;
    end
  end

  assign write_enable = write_enable_q;
  assign write_slot_column = write_slot_column_q;
  assign write_shift = write_shift_q;
  assign write_group = write_group_q;
  assign write_group_next = stage_q[WRITE_STAGE-1].group;

  //--------------------------------------------------------------------------
  // message ring
  //--------------------------------------------------------------------------

  // Prefetch: the word of lane j for update u is read at the macro edge that
  // ends cycle G * u - G - 3 + j, reaches the lane's staged register two
  // cycles later and its current register at the end of cycle G * u - 1.
  logic [GROUP_WIDTH:0]         prefetch_group;
  logic [UPDATE_WIDTH:0]        prefetch_update;
  logic [SLOT_WIDTH-1:0]        prefetch_seq;
  logic [SLOT_WIDTH-1:0]        prefetch_slot;

  // the boundary cycle is cycle 0 of the following step
  always_comb begin
    prefetch_group = {1'b0, group_q} + 4;
    prefetch_update = {1'b0, update_q} + 1;
    prefetch_seq = seq_q[SLOT_WIDTH-1:0] + (boundary_q ? 3'd1 : 3'd0);
    if (prefetch_group >= (GROUP_WIDTH + 1)'(GROUPS)) begin
      prefetch_group = prefetch_group - (GROUP_WIDTH + 1)'(GROUPS);
      prefetch_update = prefetch_update + 1;
    end
    if (prefetch_update >= (UPDATE_WIDTH + 1)'(UPDATES)) begin
      prefetch_update = prefetch_update - (UPDATE_WIDTH + 1)'(UPDATES);
      prefetch_seq = prefetch_seq + 1'b1;
    end
    prefetch_slot = prefetch_seq + 3'd3 + update_layer(prefetch_update[UPDATE_WIDTH-1:0]);
  end

  assign ring_read_enable = schedule_valid;
  assign ring_read_address = SRAM_ADDRESS_WIDTH'({prefetch_slot, prefetch_group[LANE_WIDTH-1:0]});

  logic [GROUP_WIDTH-1:0] staged_lane;

  assign staged_lane = (group_q == GROUP_WIDTH'(GROUPS - 1)) ? '0 : group_q + 1'b1;
  assign ring_staged_load = schedule_valid ? (GROUPS'(1) << staged_lane) : '0;
  assign ring_current_load = schedule_valid && (group_q == GROUP_WIDTH'(GROUPS - 1));

  // write: lane j of the update is written in the write stage of group j
  logic [GROUP_WIDTH-1:0] write_lane;

  always_comb begin
    write_lane = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (write_group_q[group]) begin
        write_lane = GROUP_WIDTH'(group);
      end
    end
  end

  assign ring_write_enable = write_active_q && !write_hold;
  assign ring_write_address = SRAM_ADDRESS_WIDTH'({write_layer_slot_q, write_lane[LANE_WIDTH-1:0]});

  // the row messages of a layer become valid after its last minimum stage
  assign valid_set = stage_q[1].active && stage_q[1].group[GROUPS-1] && !write_hold;
  assign valid_set_slot = stage_q[1].layer_slot;

  //--------------------------------------------------------------------------
  // checks
  //--------------------------------------------------------------------------

  // No column is read while an earlier update still has its write-back due.
  // A write-back is due from its read (stage k >= 1) until the end of its
  // write stage.
  logic [E-1:0] read_pending_write;

  always_comb begin
    read_pending_write = '0;
    for (int port = 0; port < E; port++) begin
      for (int stage = 1; stage < WRITE_STAGE; stage++) begin
        for (int other = 0; other < E; other++) begin
          if (stage_q[stage].written[other] && stage_q[stage].slot_column[other] == stage_q[0].slot_column[port]) begin
            read_pending_write[port] = 1'b1;
          end
        end
      end
      for (int other = 0; other < E; other++) begin
        if (write_enable_q[other] && write_slot_column_q[other] == stage_q[0].slot_column[port]) begin
          read_pending_write[port] = 1'b1;
        end
      end
    end
  end

  // verilator lint_off SYNCASYNCNET
  // Checks start one cycle after reset, so that they never see the state
  // before the first reset edge.
  read_after_write: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(core_rst_n) || !(stage_q[0].active && |read_pending_write))
    else $error("column read with a write-back still due");

  ordinary_step_on_time: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(core_rst_n) || !(step_go && !step_restart && !boundary_q))
    else $error("ordinary step_go away from the end of the previous step");

  ordinary_step_in_order: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(core_rst_n) || !(step_go && !step_restart && step_seq != seq_q + 1'b1))
    else $error("step_seq does not follow the previous step");
  // verilator lint_on SYNCASYNCNET

endmodule
