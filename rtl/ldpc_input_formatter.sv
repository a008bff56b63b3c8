// Input formatter. Beats are registered at the pins, framed into positions
// and held to the stream's cadence, and every position that enters the
// decoder gets a step three cycles after its completion edge or cadence
// point. Words of 12 LLRs wait in a one-position write queue until their
// bank of the channel ring is free, because reads of the ring come first.
// Nine cycles after the entry the position is read back into the staging
// buffer and loaded into its slot, and a reload reads the seven positions of
// the window instead, oldest first.
module ldpc_input_formatter #(
  parameter int E = 3
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  // LLR beats
  input  logic                llr_valid,
  input  logic [39:0]         llr_data,
  input  logic                llr_start,
  input  logic                llr_restart,
  input  logic [5:0]          llr_tag,

  // steps
  output logic                step_go,
  output logic [3:0]          step_seq,
  output logic                step_restart,
  output logic                step_known,
  output logic                step_empty,
  output logic [5:0]          step_tag,
  output logic                restart_window,

  // slot loads
  output logic                load_valid,
  output logic [2:0]          load_slot,
  output logic [1343:0]       load_value,
  input  logic                reload_go,
  input  logic [3:0]          reload_seq,

  // channel ring
  output logic [2:0]          ring_enable,
  output logic [2:0]          ring_write,
  output logic [2:0][3:0]     ring_entry,
  output logic [2:0][2:0]     ring_row,
  output logic [2:0][59:0]    ring_write_data,
  input  logic [2:0][59:0]    ring_read_data,

  // status and counter events
  output logic                in_stream_next,
  output logic                event_position_in,
  output logic                event_framing_error,
  output logic                event_missing,
  output logic                event_dropped,
  output logic                event_restart
);

  localparam int WORDS = 16;
  localparam int BANKS = 3;
  localparam logic [4:0] POSITION_BEATS = 5'd24;
  localparam int STEP_CYCLES = ldpc_pkg::cycles_per_step(E);
  localparam int CADENCE_WIDTH = $clog2(STEP_CYCLES);
  localparam logic [CADENCE_WIDTH-1:0] CADENCE_LAST = CADENCE_WIDTH'(STEP_CYCLES - 1);
  localparam logic [2:0] LOAD_WAIT = 3'd7;
  localparam logic [6:0] LAST_WORD_NEW = 7'd15;
  localparam logic [6:0] LAST_WORD_RELOAD = 7'd111;

  function automatic logic [1:0] modulo3(input logic [4:0] value);
    return 2'(value % 5'd3);
  endfunction

  function automatic logic [1:0] next_rotation_of(input logic [1:0] rotation);
    return (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
  endfunction

  function automatic logic [2:0] word_row(input logic [3:0] word);
    return 3'(word / 4'd3);
  endfunction

  //--------------------------------------------------------------------------
  // beats
  //--------------------------------------------------------------------------

  logic        beat_valid;
  logic [39:0] beat_data;
  logic        beat_start;
  logic        beat_restart;
  logic [5:0]  beat_tag;
  logic [39:0] beat_llrs;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= llr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= llr_data;
    beat_start <= llr_start;
    beat_restart <= llr_restart;
    beat_tag <= llr_tag;
  end

  // -16 reads as -15
  always_comb begin
    beat_llrs = beat_data;
    for (int k = 0; k < 8; k++) begin
      if (beat_data[5 * k +: 5] == 5'b10000) begin
        beat_llrs[5 * k] = 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // framing and word assembly
  //--------------------------------------------------------------------------

  // A group is the run of beats since the last start beat, or since the last
  // complete group for beats without a start. It completes at 24 beats.
  logic [4:0]  group_beats;
  logic        group_headed;
  logic        group_restart;
  logic [5:0]  group_tag;
  logic        group_ended_stream;
  logic [1:0]  group_phase;
  logic [3:0]  group_word;
  logic [39:0] held_llrs;

  logic        group_opens;
  logic        group_cut;
  logic [4:0]  beats_after;
  logic        headed_after;
  logic        restart_after;
  logic [5:0]  tag_after;
  logic        group_complete;
  logic [1:0]  beat_phase;
  logic [3:0]  word_index;
  logic        word_done;
  logic [59:0] word_llrs;

  assign group_opens = beat_valid && (beat_start || group_beats == 5'd0);
  assign group_cut = beat_valid && beat_start && group_beats != 5'd0;
  assign beats_after = group_opens ? 5'd1 : group_beats + {4'd0, beat_valid};
  assign headed_after = group_opens ? beat_start : group_headed;
  assign restart_after = group_opens ? beat_start && beat_restart : group_restart;
  assign tag_after = group_opens ? beat_tag : group_tag;
  assign group_complete = beat_valid && beats_after == POSITION_BEATS;

  // Beats 3j, 3j+1 and 3j+2 make words 2j and 2j+1.
  assign beat_phase = group_opens ? 2'd0 : group_phase;
  assign word_index = group_opens ? 4'd0 : group_word;
  assign word_done = beat_valid && beat_phase != 2'd0;
  assign word_llrs = (beat_phase == 2'd1) ? {beat_llrs[19:0], held_llrs} : {beat_llrs, held_llrs[19:0]};

  //--------------------------------------------------------------------------
  // stream and cadence
  //--------------------------------------------------------------------------

  logic       stream_on;
  logic       in_stream;
  logic [CADENCE_WIDTH-1:0] cadence_count;
  logic [2:0] stream_index;
  logic [5:0] last_tag;
  logic [3:0] next_seq;
  logic [1:0] next_rotation;

  logic       cadence_point;
  logic       restart_receiving;
  logic       well_formed;
  logic       enter_restart;
  logic       enter_normal;
  logic       point_unfilled;
  logic       enter_empty;
  logic       end_stream;
  logic       enter_group;
  logic       enter_any;
  logic       framing_error;
  logic       dropped;
  logic       entry_known;
  logic [5:0] entry_tag;

  assign cadence_point = stream_on && cadence_count == '0;
  assign restart_receiving = beats_after != 5'd0 && !group_complete && restart_after;
  assign well_formed = group_complete && headed_after;
  assign enter_restart = well_formed && restart_after;
  assign enter_normal = well_formed && !restart_after && cadence_point;
  assign point_unfilled = cadence_point && !enter_normal && !enter_restart;
  assign enter_empty = point_unfilled && !restart_receiving;
  assign end_stream = point_unfilled && restart_receiving;
  assign enter_group = enter_restart || enter_normal;
  assign enter_any = enter_group || enter_empty;
  assign framing_error = group_cut || (group_complete && !headed_after) || (well_formed && !restart_after && stream_on && !cadence_point);
  assign dropped = well_formed && !restart_after && !stream_on;
  assign entry_known = enter_restart || stream_index == 3'd0;
  assign entry_tag = enter_empty ? last_tag + 6'd1 : tag_after;

  // STATUS reads the next state, so that a change at an edge shows like the
  // counters do (see ldpc_event_counters).
  always_comb begin
    in_stream_next = in_stream;
    if (!core_rst_n) begin
      in_stream_next = 1'b0;
    end else if (enter_restart) begin
      in_stream_next = 1'b1;
    end else if (group_cut && group_ended_stream) begin
      in_stream_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_beats <= '0;
      group_headed <= 1'b0;
      group_restart <= 1'b0;
      group_tag <= '0;
      group_ended_stream <= 1'b0;
      group_phase <= '0;
      group_word <= '0;
      stream_on <= 1'b0;
      cadence_count <= '0;
      stream_index <= '0;
      last_tag <= '0;
      next_seq <= '0;
      next_rotation <= '0;
    end else begin
      group_beats <= group_complete ? 5'd0 : beats_after;
      group_headed <= headed_after;
      group_restart <= restart_after;
      group_tag <= tag_after;
      if (end_stream) begin
        group_ended_stream <= 1'b1;
      end else if (group_opens || group_complete) begin
        group_ended_stream <= 1'b0;
      end
      if (beat_valid) begin
        group_phase <= (beat_phase == 2'd2) ? 2'd0 : beat_phase + 2'd1;
        group_word <= word_index + {3'd0, word_done};
      end

      if (enter_restart) begin
        stream_on <= 1'b1;
      end else if (end_stream) begin
        stream_on <= 1'b0;
      end
      if (enter_any) begin
        cadence_count <= CADENCE_LAST;
      end else if (cadence_count != '0) begin
        cadence_count <= cadence_count - 1'b1;
      end
      if (enter_restart) begin
        stream_index <= 3'd1;
      end else if (enter_any) begin
        stream_index <= stream_index + 3'd1;
      end
      if (enter_any) begin
        last_tag <= entry_tag;
        next_seq <= next_seq + 4'd1;
        next_rotation <= next_rotation_of(next_rotation);
      end
    end
  end

  // STATUS is read by the AXI side, so the reset is synchronous.
  always_ff @(posedge core_clk) begin
    in_stream <= in_stream_next;
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && beat_phase == 2'd0) begin
      held_llrs <= beat_llrs;
    end else if (beat_valid && beat_phase == 2'd1) begin
      held_llrs[19:0] <= beat_llrs[39:20];
    end
  end

  // Events are counted one cycle after their edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_position_in <= 1'b0;
      event_framing_error <= 1'b0;
      event_missing <= 1'b0;
      event_dropped <= 1'b0;
      event_restart <= 1'b0;
    end else begin
      event_position_in <= enter_any;
      event_framing_error <= framing_error;
      event_missing <= enter_empty;
      event_dropped <= dropped;
      event_restart <= enter_restart;
    end
  end

  //--------------------------------------------------------------------------
  // entries and steps
  //--------------------------------------------------------------------------

  // entry registered one edge after t, step_go set at t + 3
  logic       entry_valid;
  logic [3:0] entry_seq;
  logic       entry_restart;
  logic       entry_known_q;
  logic       entry_empty;
  logic [5:0] entry_tag_q;
  logic       waiting_valid;
  logic [3:0] waiting_seq;
  logic       waiting_restart;
  logic       waiting_known;
  logic       waiting_empty;
  logic [5:0] waiting_tag;

  // known, empty and bank rotation of each physical slot, for loads and reloads
  logic [7:0]      slot_known;
  logic [7:0]      slot_empty;
  logic [7:0][1:0] slot_rotation;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
      entry_seq <= '0;
      entry_restart <= 1'b0;
      entry_known_q <= 1'b0;
      entry_empty <= 1'b0;
      entry_tag_q <= '0;
      waiting_valid <= 1'b0;
      waiting_seq <= '0;
      waiting_restart <= 1'b0;
      waiting_known <= 1'b0;
      waiting_empty <= 1'b0;
      waiting_tag <= '0;
      step_go <= 1'b0;
      step_seq <= '0;
      step_restart <= 1'b0;
      step_known <= 1'b0;
      step_empty <= 1'b0;
      step_tag <= '0;
      slot_known <= '0;
      slot_empty <= '0;
      slot_rotation <= '0;
    end else begin
      entry_valid <= enter_any;
      entry_seq <= next_seq;
      entry_restart <= enter_restart;
      entry_known_q <= entry_known;
      entry_empty <= enter_empty;
      entry_tag_q <= entry_tag;

      waiting_valid <= entry_valid;
      waiting_seq <= entry_seq;
      waiting_restart <= entry_restart;
      waiting_known <= entry_known_q;
      waiting_empty <= entry_empty;
      waiting_tag <= entry_tag_q;

      step_go <= waiting_valid;
      step_seq <= waiting_seq;
      step_restart <= waiting_restart;
      step_known <= waiting_known;
      step_empty <= waiting_empty;
      step_tag <= waiting_tag;

      if (enter_any) begin
        slot_known[next_seq[2:0]] <= entry_known;
        slot_empty[next_seq[2:0]] <= enter_empty;
        slot_rotation[next_seq[2:0]] <= next_rotation;
      end
    end
  end

  // The pending flag clears at the first axi_clk edge at or after the copy,
  // which is the end of cycle 0 or of cycle 1 of the restart step. The AXI
  // side reads the indication, so its reset is synchronous. The reset also
  // masks it from the edge at which the other flops clear, because the copy
  // due at the next edge is then cancelled.
  logic restart_cycle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart_cycle <= 1'b0;
    end else begin
      restart_cycle <= (waiting_valid && waiting_restart) || (step_go && step_restart);
    end
  end

  assign restart_window = restart_cycle && core_rst_n;

  //--------------------------------------------------------------------------
  // read sequence: the new position, or the seven positions of a reload
  //--------------------------------------------------------------------------

  // Word g of a sequence is word g mod 16 of position base + g / 16, in bank
  // (g + rotation) mod 3. Each cycle reads g, g + 1 and g + 2, one in each bank.
  logic                  load_waiting;
  logic [2:0]            load_wait_count;
  logic [3:0]            load_wait_seq;
  logic [1:0]            load_wait_rotation;
  logic                  read_active;
  logic                  read_reload;
  logic [6:0]            read_first;
  logic [3:0]            read_base;
  logic [1:0]            read_rotation;

  logic                  start_normal;
  logic                  start_reload;
  logic                  abort;
  logic                  read_last;
  logic [2:0][6:0]       read_word;
  logic [2:0]            read_in_range;
  logic [2:0][2:0]       read_position;
  logic [2:0][3:0]       read_word_index;
  logic [2:0][3:0]       read_entry;
  logic [2:0][2:0]       read_row;
  logic [2:0]            read_empty;
  logic [2:0]            read_request;

  assign start_normal = load_waiting && load_wait_count == 3'd0;
  assign start_reload = reload_go && step_go && !step_restart;
  // A restart ends the old stream at once, so that the restart position's
  // queued words are written before its own reads.
  assign abort = enter_restart;
  assign read_last = read_first == (read_reload ? LAST_WORD_RELOAD : LAST_WORD_NEW);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_word[bank] = read_first + 7'(modulo3(5'(bank + 3) - {3'd0, read_rotation}));
      read_in_range[bank] = read_active && read_word[bank] <= (read_reload ? LAST_WORD_RELOAD : LAST_WORD_NEW);
      read_position[bank] = read_word[bank][6:4];
      read_word_index[bank] = read_word[bank][3:0];
      read_entry[bank] = read_base + {1'b0, read_position[bank]};
      read_row[bank] = word_row(read_word_index[bank]);
      read_empty[bank] = slot_empty[read_entry[bank][2:0]];
      // Empty positions are never written to the ring, so they are not read.
      read_request[bank] = read_in_range[bank] && !read_empty[bank];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_waiting <= 1'b0;
      load_wait_count <= '0;
      load_wait_seq <= '0;
      load_wait_rotation <= '0;
      read_active <= 1'b0;
      read_reload <= 1'b0;
      read_first <= '0;
      read_base <= '0;
      read_rotation <= '0;
    end else begin
      if (enter_any) begin
        load_waiting <= 1'b1;
        load_wait_count <= LOAD_WAIT;
        load_wait_seq <= next_seq;
        load_wait_rotation <= next_rotation;
      end else if (start_reload || start_normal) begin
        load_waiting <= 1'b0;
      end else if (load_waiting) begin
        load_wait_count <= load_wait_count - 3'd1;
      end

      if (abort) begin
        read_active <= 1'b0;
      end else if (start_reload) begin
        read_active <= 1'b1;
        read_reload <= 1'b1;
        read_first <= '0;
        read_base <= reload_seq;
        read_rotation <= slot_rotation[reload_seq[2:0]];
      end else if (start_normal) begin
        read_active <= 1'b1;
        read_reload <= 1'b0;
        read_first <= '0;
        read_base <= load_wait_seq;
        read_rotation <= load_wait_rotation;
      end else if (read_active) begin
        if (read_last) begin
          read_active <= 1'b0;
        end
        read_first <= read_first + 7'd3;
      end
    end
  end

  // Word tags travel beside the ring's two-cycle read.
  logic [2:0]      tag_valid_command;
  logic [2:0][2:0] tag_position_command;
  logic [2:0][3:0] tag_word_command;
  logic [2:0]      tag_empty_command;
  logic [2:0]      tag_valid_access;
  logic [2:0][2:0] tag_position_access;
  logic [2:0][3:0] tag_word_access;
  logic [2:0]      tag_empty_access;
  logic [2:0]      tag_valid;
  logic [2:0][2:0] tag_position;
  logic [2:0][3:0] tag_word;
  logic [2:0]      tag_empty;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_valid_command <= '0;
      tag_valid_access <= '0;
      tag_valid <= '0;
    end else begin
      tag_valid_command <= abort ? 3'd0 : read_in_range;
      tag_valid_access <= abort ? 3'd0 : tag_valid_command;
      tag_valid <= abort ? 3'd0 : tag_valid_access;
    end
  end

  always_ff @(posedge core_clk) begin
    tag_position_command <= read_position;
    tag_word_command <= read_word_index;
    tag_empty_command <= read_empty;
    tag_position_access <= tag_position_command;
    tag_word_access <= tag_word_command;
    tag_empty_access <= tag_empty_command;
    tag_position <= tag_position_access;
    tag_word <= tag_word_access;
    tag_empty <= tag_empty_access;
  end

  //--------------------------------------------------------------------------
  // staging buffer and slot load
  //--------------------------------------------------------------------------

  // A cycle that ends one position and starts the next puts the next
  // position's first one or two words into the head registers, so that the
  // staging buffer holds one whole position during its load cycle.
  logic [WORDS-1:0][59:0] stage_llrs;
  logic [1:0][59:0]       head_llrs;
  logic [1:0]             head_valid;
  logic                   load_known;

  logic [2:0][59:0]       lane_llrs;
  logic [2:0]             finishing_bank;
  logic                   finishing;
  logic [2:0]             finishing_position;
  logic [2:0]             to_head;
  logic [2:0]             to_stage;
  logic [2:0]             finishing_slot;
  logic [WORDS-1:0]       stage_write;
  logic [WORDS-1:0][59:0] stage_next;
  logic [1:0]             head_write;
  logic [1:0][59:0]       head_next;

  always_comb begin
    finishing_position = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_llrs[bank] = tag_empty[bank] ? 60'd0 : ring_read_data[bank];
      finishing_bank[bank] = tag_valid[bank] && tag_word[bank] == 4'd15;
      if (finishing_bank[bank]) begin
        finishing_position = tag_position[bank];
      end
    end
    finishing = |finishing_bank;
    for (int bank = 0; bank < BANKS; bank++) begin
      to_head[bank] = tag_valid[bank] && finishing && tag_position[bank] != finishing_position;
      to_stage[bank] = tag_valid[bank] && !to_head[bank];
    end
  end

  assign finishing_slot = read_base[2:0] + finishing_position;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      stage_write[word] = 1'b0;
      stage_next[word] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (to_stage[bank] && tag_word[bank] == 4'(word)) begin
          stage_write[word] = 1'b1;
          stage_next[word] = stage_next[word] | lane_llrs[bank];
        end
      end
    end
    for (int word = 0; word < 2; word++) begin
      if (head_valid[word]) begin
        stage_write[word] = 1'b1;
        stage_next[word] = head_llrs[word];
      end
      head_write[word] = 1'b0;
      head_next[word] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (to_head[bank] && tag_word[bank] == 4'(word)) begin
          head_write[word] = 1'b1;
          head_next[word] = head_next[word] | lane_llrs[bank];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (stage_write[word]) begin
        stage_llrs[word] <= stage_next[word];
      end
    end
    for (int word = 0; word < 2; word++) begin
      if (head_write[word]) begin
        head_llrs[word] <= head_next[word];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= '0;
      load_valid <= 1'b0;
      load_slot <= '0;
      load_known <= 1'b0;
    end else begin
      head_valid <= abort ? 2'd0 : head_write;
      load_valid <= finishing && !abort;
      load_slot <= finishing_slot;
      load_known <= slot_known[finishing_slot];
    end
  end

  // Position bit n = 12w + i is LLR i of word w. Column 0 of a known-bit
  // position loads at +63.
  always_comb begin
    for (int n = 0; n < 192; n++) begin
      logic [4:0] llr;
      llr = stage_llrs[n / 12][5 * (n % 12) +: 5];
      if (load_known && n < 48) begin
        load_value[7 * n +: 7] = 7'd63;
      end else begin
        load_value[7 * n +: 7] = {{2{llr[4]}}, llr};
      end
    end
  end

  //--------------------------------------------------------------------------
  // write queue
  //--------------------------------------------------------------------------

  // Slot w holds word w of the open group, or of the last position that
  // entered until it is written. Words of the open group go to the entry
  // next_seq; an empty position entering while the group is open moves that
  // entry on, so the group's words are queued again for the new entry.
  //
  // Every word is written before it is read. Reads block a bank for six
  // cycles of a normal load (edges t + 10 to t + 15) or 38 cycles of a
  // reload (edges s + 1 to s + 38), and the queue writes the older position
  // first, one word a bank and cycle, lowest word first. A position
  // completing at t has at most six words a bank queued, all written by
  // t + 7 even when a restart cuts a reload short (the sequence stops at
  // t + 1), which is before its own reads at t + 10. A reload's last
  // position completed at s - 4 with its words written by s - 1, and the
  // next position's words arriving during the reload wait and are written
  // from s + 39 on. The next group's word w arrives no earlier than
  // t + 3 + 3w / 2, after the queued word w of the same bank has left.
  logic [WORDS-1:0][59:0] queue_llrs;
  logic [WORDS-1:0]       queue_pending;
  logic [WORDS-1:0]       queue_open;
  logic [3:0]             previous_entry;
  logic [1:0]             previous_rotation;

  logic [WORDS-1:0][3:0]  slot_entry;
  logic [WORDS-1:0][1:0]  slot_bank;
  logic [2:0][WORDS-1:0]  older_request;
  logic [2:0][WORDS-1:0]  open_request;
  logic [2:0][WORDS-1:0]  request;
  logic [2:0][WORDS-1:0]  grant;
  logic [2:0]             write_go;
  logic [WORDS-1:0]       granted;
  logic [2:0][59:0]       write_llrs;
  logic [2:0][3:0]        write_entry;
  logic [2:0][2:0]        write_row;

  logic                   group_dropped;
  logic                   keep_new_word;
  logic [WORDS-1:0]       new_word;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      slot_entry[word] = queue_open[word] ? next_seq : previous_entry;
      slot_bank[word] = modulo3(5'(word) + {3'd0, queue_open[word] ? next_rotation : previous_rotation});
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        older_request[bank][word] = queue_pending[word] && !queue_open[word] && slot_bank[word] == 2'(bank);
        open_request[bank][word] = queue_pending[word] && queue_open[word] && slot_bank[word] == 2'(bank);
      end
      request[bank] = (|older_request[bank]) ? older_request[bank] : open_request[bank];
      grant[bank] = request[bank] & (~request[bank] + 16'd1);
      write_go[bank] = |request[bank] && !read_request[bank];
    end
  end

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      write_llrs[bank] = '0;
      write_entry[bank] = '0;
      write_row[bank] = '0;
      for (int word = 0; word < WORDS; word++) begin
        if (grant[bank][word]) begin
          write_llrs[bank] = write_llrs[bank] | queue_llrs[word];
          write_entry[bank] = write_entry[bank] | slot_entry[word];
          write_row[bank] = write_row[bank] | word_row(4'(word));
        end
      end
      if (write_go[bank]) begin
        granted = granted | grant[bank];
      end
    end
  end

  assign group_dropped = group_cut || (group_complete && !enter_group);
  assign keep_new_word = !(group_complete && !enter_group);

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      new_word[word] = word_done && word_index == 4'(word);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_pending <= '0;
      queue_open <= '0;
      previous_entry <= '0;
      previous_rotation <= '0;
    end else begin
      for (int word = 0; word < WORDS; word++) begin
        queue_pending[word] <= (new_word[word] && keep_new_word)
                               || (enter_empty && queue_open[word] && !group_dropped)
                               || (queue_pending[word] && !granted[word] && !(group_dropped && queue_open[word]));
        queue_open[word] <= (queue_open[word] || new_word[word]) && !group_cut && !group_complete;
      end
      if (enter_group) begin
        previous_entry <= next_seq;
        previous_rotation <= next_rotation;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (new_word[word]) begin
        queue_llrs[word] <= word_llrs;
      end
    end
  end

  //--------------------------------------------------------------------------
  // ring commands: reads first
  //--------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_enable[bank] = read_request[bank] || write_go[bank];
      ring_write[bank] = !read_request[bank];
      ring_entry[bank] = read_request[bank] ? read_entry[bank] : write_entry[bank];
      ring_row[bank] = read_request[bank] ? read_row[bank] : write_row[bank];
      ring_write_data[bank] = write_llrs[bank];
    end
  end

  //--------------------------------------------------------------------------
  // checks
  //--------------------------------------------------------------------------

  for (genvar word = 0; word < WORDS; word++) begin : g_queue_check
    assert property (@(posedge core_clk)
                     !(new_word[word] && queue_pending[word] && !queue_open[word] && !granted[word]))
      else $error("write queue: word %0d of the last position overwritten before it was written", word);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assert property (@(posedge core_clk)
                       !(read_request[bank] && queue_pending[word] && slot_bank[word] == 2'(bank)
                         && slot_entry[word] == read_entry[bank] && word_row(4'(word)) == read_row[bank]))
        else $error("channel ring: bank %0d entry %0d row %0d read before its word was written",
                    bank, read_entry[bank], read_row[bank]);
    end
  end

  assert property (@(posedge core_clk) !start_reload || reload_seq + 4'd6 == step_seq)
    else $error("reload of %0d in the step of %0d", reload_seq, step_seq);

  for (genvar word = 0; word < 2; word++) begin : g_head_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assert property (@(posedge core_clk) !(head_valid[word] && to_stage[bank] && tag_word[bank] == 4'(word)))
        else $error("staging: head word %0d meets a word read in the same cycle", word);
    end
  end

endmodule
