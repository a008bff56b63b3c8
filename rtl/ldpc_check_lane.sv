// One check row of the layered offset min-sum update. Each cycle the lane
// registers E posterior values in check order with the old message of their
// edges, then subtracts, merges the magnitudes into the row's running minimum
// and keeps Q for one update. After the last group the offset candidates and
// the new signs are registered, and the write stage adds the new message to Q
// group by group while the next update runs through the minimum stage.
module ldpc_check_lane
  import ldpc_pkg::*;
#(
  parameter int E = 3
) (
  input  logic                      core_clk,
  input  logic                      scan_en,

  // read stage
  input  logic [E-1:0][P_WIDTH-1:0] read_value,
  input  logic [E-1:0]              read_force,
  input  logic                      read_force_zero,
  input  logic [EDGES/E-1:0]        read_group,
  input  logic [E-1:0]              read_subtract,
  input  logic [MESSAGE_WIDTH-1:0]  old_message,

  // minimum stage
  input  logic [EDGES/E-1:0]        minimum_group,
  input  logic [OFFSET_WIDTH-1:0]   offset,

  // write stage, the group of the next cycle
  input  logic [EDGES/E-1:0]        write_group_next,
  output logic [E-1:0][P_WIDTH-1:0] write_value,
  output logic [MESSAGE_WIDTH-1:0]  new_message
);

  localparam int GROUPS = EDGES / E;
  localparam int CANDIDATES = E + 2;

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

  // old message fields
  logic [MAG_WIDTH-1:0]  old_m1;
  logic [MAG_WIDTH-1:0]  old_m2;
  logic [EDGE_WIDTH-1:0] old_index;
  logic [EDGES-1:0]      old_sign;

  assign old_m1 = old_message[MESSAGE_M1 +: MAG_WIDTH];
  assign old_m2 = old_message[MESSAGE_M2 +: MAG_WIDTH];
  assign old_index = old_message[MESSAGE_INDEX +: EDGE_WIDTH];
  assign old_sign = old_message[MESSAGE_SIGN +: EDGES];

  //--------------------------------------------------------------------------
  // read stage
  //--------------------------------------------------------------------------

  logic [E-1:0][P_WIDTH-1:0] posterior_d;
  logic [E-1:0][P_WIDTH-1:0] posterior_q;
  logic [E-1:0]              old_is_index;
  logic [E-1:0]              old_negative;
  logic [E-1:0][R_WIDTH-1:0] old_r_d;
  logic [E-1:0][R_WIDTH-1:0] old_r_q;

  // forced value of slots that are not live
  always_comb begin
    for (int port = 0; port < E; port++) begin
      if (!read_force[port]) begin
        posterior_d[port] = read_value[port];
      end else if (read_force_zero) begin
        posterior_d[port] = '0;
      end else begin
        posterior_d[port] = P_KNOWN_ZERO;
      end
    end
  end

  // old message of this group's edges
  always_comb begin
    for (int port = 0; port < E; port++) begin
      logic [MAG_WIDTH-1:0] magnitude;
      old_is_index[port] = 1'b0;
      old_negative[port] = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        old_is_index[port] |= read_group[group] & (old_index == EDGE_OF[group][port]);
        old_negative[port] |= read_group[group] & old_sign[EDGE_OF[group][port]];
      end
      magnitude = old_is_index[port] ? old_m2 : old_m1;
      if (!read_subtract[port]) begin
        old_r_d[port] = '0;
      end else if (old_negative[port]) begin
        old_r_d[port] = -{1'b0, magnitude};
      end else begin
        old_r_d[port] = {1'b0, magnitude};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    posterior_q <= posterior_d;
    old_r_q <= old_r_d;
  end

  //--------------------------------------------------------------------------
  // minimum stage
  //--------------------------------------------------------------------------

  logic [E-1:0][Q_WIDTH-1:0]   q_value;
  logic [E-1:0][Q_WIDTH-2:0]   q_reverse;
  logic [E-1:0]                q_negative;
  logic [E-1:0][MAG_WIDTH-1:0] q_magnitude;

  // Q = P - R_old and R_old - P side by side, so the magnitude needs no
  // negation after the subtraction; it saturates at 15
  always_comb begin
    for (int port = 0; port < E; port++) begin
      logic [Q_WIDTH-1:0] posterior_wide;
      logic [Q_WIDTH-1:0] old_wide;
      logic [Q_WIDTH-2:0] absolute;
      posterior_wide = {posterior_q[port][P_WIDTH-1], posterior_q[port]};
      old_wide = {{(Q_WIDTH - R_WIDTH){old_r_q[port][R_WIDTH-1]}}, old_r_q[port]};
      q_value[port] = posterior_wide - old_wide;
      // |Q| is at most 78, so seven bits of R_old - P are enough
      q_reverse[port] = old_wide[Q_WIDTH-2:0] - posterior_wide[Q_WIDTH-2:0];
      q_negative[port] = q_value[port][Q_WIDTH-1];
      absolute = q_negative[port] ? q_reverse[port] : q_value[port][Q_WIDTH-2:0];
      q_magnitude[port] = (absolute[Q_WIDTH-2:MAG_WIDTH] != '0) ? MAG_MAX : absolute[MAG_WIDTH-1:0];
    end
  end

  logic [MAG_WIDTH-1:0]  running_min1_q;
  logic [MAG_WIDTH-1:0]  running_min2_q;
  logic [EDGE_WIDTH-1:0] running_index_q;
  logic                  running_parity_q;

  logic                  first_group;
  logic                  last_group;
  logic [MAG_WIDTH-1:0]  base_min1;
  logic [MAG_WIDTH-1:0]  base_min2;
  logic [EDGE_WIDTH-1:0] base_index;
  logic                  base_parity;

  assign first_group = minimum_group[0];
  assign last_group = minimum_group[GROUPS-1];

  // a new update starts from min1 = min2 = 15 at edge 0
  assign base_min1 = first_group ? MAG_MAX : running_min1_q;
  assign base_min2 = first_group ? MAG_MAX : running_min2_q;
  assign base_index = first_group ? '0 : running_index_q;
  assign base_parity = first_group ? 1'b0 : running_parity_q;

  // Candidates 0 and 1 are the running min1 and min2, whose edges are older
  // than this group's, and candidate k + 2 is port k. Every value also
  // carries its offset result so that the candidates need no subtraction
  // after the merge.
  localparam int FIRST_PORT = 2;

  logic [CANDIDATES-1:0][MAG_WIDTH-1:0] value;
  logic [CANDIDATES-1:0][MAG_WIDTH-1:0] value_offset;

  always_comb begin
    value[0] = base_min1;
    value[1] = base_min2;
    for (int port = 0; port < E; port++) begin
      value[FIRST_PORT + port] = q_magnitude[port];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      value_offset[i] = offset_floor(value[i], offset);
    end
  end

  // Candidate i goes ahead of candidate j when its value is smaller, or
  // equal with the lower edge index, so ties keep the lowest index. The
  // running min1 is never behind the running min2.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] lower_edge;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0]                 winner;
  logic [CANDIDATES-1:0]                 second;

  always_comb begin
    lower_edge = '0;
    for (int j = 1; j < CANDIDATES; j++) begin
      lower_edge[0][j] = 1'b1;
    end
    for (int j = FIRST_PORT; j < CANDIDATES; j++) begin
      lower_edge[1][j] = 1'b1;
    end
    for (int i = 0; i < E; i++) begin
      for (int j = 0; j < E; j++) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (EDGE_OF[group][i] < EDGE_OF[group][j]) begin
            lower_edge[FIRST_PORT + i][FIRST_PORT + j] |= minimum_group[group];
          end
        end
      end
    end
  end

  always_comb begin
    ahead = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        if (i != j) begin
          ahead[i][j] = (value[i] < value[j]) || (value[i] == value[j] && lower_edge[i][j]);
        end
      end
    end
    ahead[0][1] = 1'b1;
    ahead[1][0] = 1'b0;
  end

  // winner: ahead of every other candidate; second: behind the winner only
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      winner[i] = 1'b1;
      second[i] = 1'b0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j != i) begin
          winner[i] &= ahead[i][j];
        end
      end
      for (int k = 0; k < CANDIDATES; k++) begin
        if (k != i) begin
          logic only_k;
          only_k = ahead[k][i];
          for (int j = 0; j < CANDIDATES; j++) begin
            if (j != i && j != k) begin
              only_k &= ahead[i][j];
            end
          end
          second[i] |= only_k;
        end
      end
    end
  end

  // merge
  logic [MAG_WIDTH-1:0]  merged_min1;
  logic [MAG_WIDTH-1:0]  merged_min1_offset;
  logic [MAG_WIDTH-1:0]  merged_min2;
  logic [MAG_WIDTH-1:0]  merged_min2_offset;
  logic [EDGE_WIDTH-1:0] merged_index;
  logic [EDGES-1:0]      merged_index_hot;
  logic                  merged_parity;

  always_comb begin
    merged_min1 = '0;
    merged_min1_offset = '0;
    merged_min2 = '0;
    merged_min2_offset = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      merged_min1 |= {MAG_WIDTH{winner[i]}} & value[i];
      merged_min1_offset |= {MAG_WIDTH{winner[i]}} & value_offset[i];
      merged_min2 |= {MAG_WIDTH{second[i]}} & value[i];
      merged_min2_offset |= {MAG_WIDTH{second[i]}} & value_offset[i];
    end
  end

  // index of the minimum, binary for the running register and one-hot for the write stage
  always_comb begin
    logic [EDGE_WIDTH-1:0] edge_index;
    merged_index = '0;
    merged_index_hot = '0;
    for (int k = 0; k < EDGES; k++) begin
      merged_index_hot[k] = winner[0] & (base_index == EDGE_WIDTH'(k));
    end
    if (winner[0]) begin
      merged_index = base_index;
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int port = 0; port < E; port++) begin
        if (minimum_group[group] && winner[FIRST_PORT + port]) begin
          merged_index |= EDGE_OF[group][port];
        end
        edge_index = EDGE_OF[group][port];
        merged_index_hot[edge_index] = merged_index_hot[edge_index] | (minimum_group[group] & winner[FIRST_PORT + port]);
      end
    end
  end

  always_comb begin
    merged_parity = base_parity;
    for (int port = 0; port < E; port++) begin
      merged_parity ^= q_negative[port];
    end
  end

  always_ff @(posedge core_clk) begin
    running_min1_q <= merged_min1;
    running_min2_q <= merged_min2;
    running_index_q <= merged_index;
    running_parity_q <= merged_parity;
  end

  // Q store: Q of group g leaves the line in g's write stage, one update later
  logic [GROUPS-1:0][E-1:0][Q_WIDTH-1:0] q_line;

  always_ff @(posedge core_clk) begin
    q_line[0] <= q_value;
    for (int stage = 1; stage < GROUPS; stage++) begin
      q_line[stage] <= q_line[stage-1];
    end
  end

  // signs of all twelve Q values in the last group's minimum stage
  logic [EDGES-1:0] q_sign;
  logic [EDGES-1:0] new_sign;

  always_comb begin
    q_sign = '0;
    for (int group = 0; group < GROUPS - 1; group++) begin
      for (int port = 0; port < E; port++) begin
        q_sign[EDGE_OF[group][port]] = q_line[GROUPS - 2 - group][port][Q_WIDTH-1];
      end
    end
    for (int port = 0; port < E; port++) begin
      q_sign[EDGE_OF[GROUPS - 1][port]] = q_negative[port];
    end
  end

  assign new_sign = q_sign ^ {EDGES{merged_parity}};

  // candidates, loaded after the last group
  logic                 candidate_clk;
  logic [MAG_WIDTH-1:0] candidate_m1_q;
  logic [MAG_WIDTH-1:0] candidate_m2_q;
  logic [EDGES-1:0]     candidate_index_q;
  logic [EDGES-1:0]     candidate_sign_q;

  ldpc_clock_gate u_candidate_gate (
    .clk       (core_clk),
    .enable    (last_group),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_m1_q <= merged_min1_offset;
    candidate_m2_q <= merged_min2_offset;
    candidate_index_q <= merged_index_hot;
    candidate_sign_q <= new_sign;
  end

  //--------------------------------------------------------------------------
  // write stage
  //--------------------------------------------------------------------------

  // The index, sign and magnitude of each port's edge are picked one cycle
  // ahead, from what the candidate registers will hold in the write cycle.
  // For group 0 that cycle is the last minimum stage, so they come from the
  // merge.
  logic [MAG_WIDTH-1:0]        candidate_m1_next;
  logic [MAG_WIDTH-1:0]        candidate_m2_next;
  logic [E-1:0]                write_is_index_d;
  logic [E-1:0]                write_negative_d;
  logic [E-1:0][MAG_WIDTH-1:0] write_magnitude_d;
  logic [E-1:0]                write_negative_q;
  logic [E-1:0][MAG_WIDTH-1:0] write_magnitude_q;

  assign candidate_m1_next = last_group ? merged_min1_offset : candidate_m1_q;
  assign candidate_m2_next = last_group ? merged_min2_offset : candidate_m2_q;

  always_comb begin
    for (int port = 0; port < E; port++) begin
      if (write_group_next[0]) begin
        write_is_index_d[port] = merged_index_hot[EDGE_OF[0][port]];
        write_negative_d[port] = new_sign[EDGE_OF[0][port]];
      end else begin
        write_is_index_d[port] = 1'b0;
        write_negative_d[port] = 1'b0;
        for (int group = 1; group < GROUPS; group++) begin
          write_is_index_d[port] |= write_group_next[group] & candidate_index_q[EDGE_OF[group][port]];
          write_negative_d[port] |= write_group_next[group] & candidate_sign_q[EDGE_OF[group][port]];
        end
      end
      write_magnitude_d[port] = write_is_index_d[port] ? candidate_m2_next : candidate_m1_next;
    end
  end

  always_ff @(posedge core_clk) begin
    write_negative_q <= write_negative_d;
    write_magnitude_q <= write_magnitude_d;
  end

  // P = sat63(Q + R_new)
  always_comb begin
    for (int port = 0; port < E; port++) begin
      logic [Q_WIDTH:0] q_wide;
      logic [Q_WIDTH:0] magnitude_wide;
      logic [Q_WIDTH:0] sum;
      q_wide = {q_line[GROUPS-1][port][Q_WIDTH-1], q_line[GROUPS-1][port]};
      magnitude_wide = {{(Q_WIDTH + 1 - MAG_WIDTH){1'b0}}, write_magnitude_q[port]};
      sum = write_negative_q[port] ? q_wide - magnitude_wide : q_wide + magnitude_wide;
      write_value[port] = saturate_posterior(sum);
    end
  end

  // new message word
  logic [EDGE_WIDTH-1:0] candidate_index;

  always_comb begin
    candidate_index = '0;
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      if (candidate_index_q[edge_index]) begin
        candidate_index |= EDGE_WIDTH'(edge_index);
      end
    end
  end

  assign new_message = {candidate_sign_q, candidate_index, candidate_m2_q, candidate_m1_q};

  //--------------------------------------------------------------------------
  // helpers
  //--------------------------------------------------------------------------

  function automatic logic [MAG_WIDTH-1:0] offset_floor(logic [MAG_WIDTH-1:0] magnitude, logic [OFFSET_WIDTH-1:0] amount);
    return (magnitude > MAG_WIDTH'(amount)) ? magnitude - MAG_WIDTH'(amount) : '0;
  endfunction

  function automatic logic [P_WIDTH-1:0] saturate_posterior(logic [Q_WIDTH:0] sum);
    logic [P_WIDTH-1:0] result;
    if ($signed(sum) > 9'sd63) begin
      result = 7'sd63;
    end else if ($signed(sum) < -9'sd63) begin
      result = -7'sd63;
    end else begin
      result = sum[P_WIDTH-1:0];
    end
    return result;
  endfunction

endmodule
