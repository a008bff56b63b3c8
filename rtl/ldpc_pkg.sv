// Pujili-LDPC parameters, number formats and the default code table
package ldpc_pkg;

  // code
  localparam int Z = 48;
  localparam int COLUMNS = 4;
  localparam int INFO_COLUMNS = 3;
  localparam int COMPONENTS = 3;
  localparam int EDGES = 12;
  localparam int UPDATES = 12;
  localparam int SLOTS = 8;
  localparam int SLOT_COLUMNS = SLOTS * COLUMNS;
  localparam int INFO_BITS = Z * INFO_COLUMNS;

  // number formats
  localparam int P_WIDTH = 7;
  localparam int Q_WIDTH = 8;
  localparam int R_WIDTH = 5;
  localparam int MAG_WIDTH = 4;
  localparam int EDGE_WIDTH = 4;
  localparam int SHIFT_WIDTH = 6;
  localparam int OFFSET_WIDTH = 2;
  localparam int SEQ_WIDTH = 4;
  localparam int TAG_WIDTH = 6;
  localparam int SLOT_WIDTH = 3;
  localparam int SLOT_COLUMN_WIDTH = 5;
  localparam int UPDATE_WIDTH = 4;

  // copies of the read select, each for Z / READ_SELECT_COPIES rows
  localparam int READ_SELECT_COPIES = 8;

  localparam logic [P_WIDTH-1:0] P_KNOWN_ZERO = 7'd63;
  localparam logic [MAG_WIDTH-1:0] MAG_MAX = 4'd15;

  // stored row message
  localparam int MESSAGE_M1 = 0;
  localparam int MESSAGE_M2 = MAG_WIDTH;
  localparam int MESSAGE_INDEX = 2 * MAG_WIDTH;
  localparam int MESSAGE_SIGN = 2 * MAG_WIDTH + EDGE_WIDTH;
  localparam int MESSAGE_WIDTH = MESSAGE_SIGN + EDGES;

  // message memory
  localparam int SRAM_WIDTH = 32;
  localparam int SRAM_ADDRESS_WIDTH = 8;

  // configuration defaults
  localparam int SHIFT_TABLE_WIDTH = COMPONENTS * COLUMNS * SHIFT_WIDTH;
  localparam logic [OFFSET_WIDTH-1:0] DEFAULT_OFFSET = 2'd1;
  localparam logic [SHIFT_TABLE_WIDTH-1:0] DEFAULT_SHIFTS = {
    6'd37, 6'd14, 6'd46, 6'd17,
    6'd28, 6'd44, 6'd0,  6'd38,
    6'd27, 6'd24, 6'd1,  6'd31
  };

  // schedule sizes for E edges per lane and cycle
  function automatic int groups_per_update(int edges_per_cycle);
    return EDGES / edges_per_cycle;
  endfunction

  function automatic int cycles_per_step(int edges_per_cycle);
    return UPDATES * EDGES / edges_per_cycle;
  endfunction

  // Edge that port p handles in group g. At E = 3 port p takes the group's
  // edge of column p, and the column-3 edge goes to the port whose column
  // the group lacks, so each port reaches two columns only.
  function automatic int port_edge(int edges_per_cycle, int group, int port);
    int edge_index;
    edge_index = edges_per_cycle * group + port;
    if (edges_per_cycle == 3) begin
      for (int k = 0; k < 3; k++) begin
        if ((3 * group + k) % COLUMNS == COLUMNS - 1) begin
          edge_index = 3 * group + k;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if ((3 * group + k) % COLUMNS == port) begin
          edge_index = 3 * group + k;
        end
      end
    end
    return edge_index;
  endfunction

  // whether port p ever handles column c
  function automatic bit port_reaches(int edges_per_cycle, int port, int column);
    bit reaches;
    reaches = 1'b0;
    for (int group = 0; group < EDGES / edges_per_cycle; group++) begin
      if (port_edge(edges_per_cycle, group, port) % COLUMNS == column) begin
        reaches = 1'b1;
      end
    end
    return reaches;
  endfunction

  // layer order 0, 3, 1, 4, 2, 5, twice a step
  function automatic logic [SLOT_WIDTH-1:0] update_layer(logic [UPDATE_WIDTH-1:0] update);
    logic [SLOT_WIDTH-1:0] layer;
    unique case (update)
      4'd0, 4'd6:  layer = 3'd0;
      4'd1, 4'd7:  layer = 3'd3;
      4'd2, 4'd8:  layer = 3'd1;
      4'd3, 4'd9:  layer = 3'd4;
      4'd4, 4'd10: layer = 3'd2;
      default:     layer = 3'd5;
    endcase
    return layer;
  endfunction

  // shift values 48 to 63 act as the value minus 48
  function automatic logic [SHIFT_WIDTH-1:0] shift_modulo(logic [SHIFT_WIDTH-1:0] shift);
    return (shift >= 6'd48) ? shift - 6'd48 : shift;
  endfunction

  function automatic logic [SHIFT_WIDTH-1:0] shift_inverse(logic [SHIFT_WIDTH-1:0] shift);
    return (shift == 6'd0) ? 6'd0 : 6'd48 - shift;
  endfunction

endpackage
