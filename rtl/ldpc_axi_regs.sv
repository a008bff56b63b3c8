// AXI4-Lite slave with the configuration registers, in the axi_clk domain.
// The ready signals come from flops only: an address or data phase that
// arrives alone is held until its partner comes, and the write is applied at
// the edge that completes the pair. Core-domain values are read as
// synchronous paths, since axi_clk is core_clk divided by two.
module ldpc_axi_regs
  import ldpc_pkg::*;
(
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             port_enable,

  // AXI4-Lite slave
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  // configuration to the engine
  output logic [1:0]       cfg_offset,
  output logic [71:0]      cfg_shifts,
  output logic             cfg_pending,
  output logic             cfg_join,

  // core domain
  input  logic             restart_window,
  input  logic             in_stream,
  input  logic [1:0]       applied_offset,
  input  logic [71:0]      applied_shifts,
  input  logic [7:0][31:0] counter_value,
  output logic             counter_clear
);

  localparam logic [31:0] BLOCK_ID = 32'h4C445043;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_OFFSET = 10'h003;
  localparam logic [9:0] ADDRESS_SHIFT_H0 = 10'h004;
  localparam logic [9:0] ADDRESS_SHIFT_H2 = 10'h006;
  localparam logic [9:0] ADDRESS_APPLIED_OFFSET = 10'h008;
  localparam logic [9:0] ADDRESS_APPLIED_H0 = 10'h009;
  localparam logic [9:0] ADDRESS_APPLIED_H2 = 10'h00B;
  localparam logic [9:0] ADDRESS_COUNTER_FIRST = 10'h010;
  localparam logic [9:0] ADDRESS_COUNTER_LAST = 10'h017;

  // A shift register holds column c's shift in bits 8c+5:8c.
  function automatic logic [31:0] shift_word(input logic [23:0] shifts);
    logic [31:0] word;
    word = '0;
    for (int column = 0; column < 4; column++) begin
      word[8 * column +: 6] = shifts[6 * column +: 6];
    end
    return word;
  endfunction

  //--------------------------------------------------------------------------
  // handshakes
  //--------------------------------------------------------------------------

  // Readies depend on held state alone, so no path runs from an input port
  // to an output port within the cycle.
  logic        address_held;
  logic [11:0] held_address;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  logic        address_take;
  logic        data_take;
  logic        address_ready;
  logic        data_ready;
  logic        write_take;
  logic        read_take;
  logic [11:0] pair_address;
  logic [31:0] pair_data;
  logic [3:0]  pair_strobe;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [3:0]  unused_byte_address;

  assign address_ready = port_enable && !address_held && !s_axi_bvalid;
  assign data_ready = port_enable && !data_held && !s_axi_bvalid;
  assign address_take = s_axi_awvalid && address_ready;
  assign data_take = s_axi_wvalid && data_ready;
  assign write_take = (address_held || address_take) && (data_held || data_take);
  assign read_take = port_enable && s_axi_arvalid && !s_axi_rvalid;

  assign s_axi_awready = address_ready;
  assign s_axi_wready = data_ready;
  assign s_axi_arready = port_enable && !s_axi_rvalid;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  assign pair_address = address_held ? held_address : s_axi_awaddr;
  assign pair_data = data_held ? held_data : s_axi_wdata;
  assign pair_strobe = data_held ? held_strobe : s_axi_wstrb;
  assign write_address = pair_address[11:2];
  assign read_address = s_axi_araddr[11:2];
  assign unused_byte_address = {pair_address[1:0], s_axi_araddr[1:0]};

  // lone phases
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= !write_take && (address_held || address_take);
      data_held <= !write_take && (data_held || data_take);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      held_address <= s_axi_awaddr;
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  //--------------------------------------------------------------------------
  // registers
  //--------------------------------------------------------------------------

  logic [1:0]  offset;
  logic [71:0] shifts;
  logic        pending;
  logic        join_stream;

  logic        control_write;
  logic        config_write;
  logic        commit_write;

  assign control_write = write_take && write_address == ADDRESS_CONTROL && pair_strobe[0];
  assign commit_write = control_write && pair_data[0];
  assign config_write = write_take && |pair_strobe
                        && (write_address == ADDRESS_OFFSET
                            || (write_address >= ADDRESS_SHIFT_H0 && write_address <= ADDRESS_SHIFT_H2));

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      offset <= DEFAULT_OFFSET;
      shifts <= DEFAULT_SHIFTS;
      pending <= 1'b0;
      join_stream <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      if (write_take && write_address == ADDRESS_OFFSET && pair_strobe[0]) begin
        offset <= pair_data[1:0];
      end
      for (int component = 0; component < 3; component++) begin
        for (int column = 0; column < 4; column++) begin
          if (write_take && write_address == ADDRESS_SHIFT_H0 + 10'(component) && pair_strobe[column]) begin
            shifts[6 * (4 * component + column) +: 6] <= pair_data[8 * column +: 6];
          end
        end
      end
      if (control_write) begin
        join_stream <= pair_data[1];
      end

      // The core copies the registers at the end of cycle 0 of a restart
      // step, so the flag clears at the first axi_clk edge of cycles 0 and 1,
      // unless COMMIT is written at that edge.
      if (commit_write) begin
        pending <= 1'b1;
      end else if (config_write || restart_window) begin
        pending <= 1'b0;
      end

      counter_clear <= control_write && pair_data[2];
    end
  end

  assign cfg_offset = offset;
  assign cfg_shifts = shifts;
  assign cfg_pending = pending;
  assign cfg_join = join_stream;

  //--------------------------------------------------------------------------
  // responses
  //--------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (read_address == ADDRESS_ID) begin
      read_value = BLOCK_ID;
    end else if (read_address == ADDRESS_CONTROL) begin
      read_value[1:0] = {join_stream, pending};
    end else if (read_address == ADDRESS_STATUS) begin
      read_value[1:0] = {pending, in_stream};
    end else if (read_address == ADDRESS_OFFSET) begin
      read_value[1:0] = offset;
    end else if (read_address == ADDRESS_SHIFT_H0) begin
      read_value = shift_word(shifts[23:0]);
    end else if (read_address == ADDRESS_SHIFT_H0 + 10'd1) begin
      read_value = shift_word(shifts[47:24]);
    end else if (read_address == ADDRESS_SHIFT_H2) begin
      read_value = shift_word(shifts[71:48]);
    end else if (read_address == ADDRESS_APPLIED_OFFSET) begin
      read_value[1:0] = applied_offset;
    end else if (read_address == ADDRESS_APPLIED_H0) begin
      read_value = shift_word(applied_shifts[23:0]);
    end else if (read_address == ADDRESS_APPLIED_H0 + 10'd1) begin
      read_value = shift_word(applied_shifts[47:24]);
    end else if (read_address == ADDRESS_APPLIED_H2) begin
      read_value = shift_word(applied_shifts[71:48]);
    end else if (read_address >= ADDRESS_COUNTER_FIRST && read_address <= ADDRESS_COUNTER_LAST) begin
      read_value = counter_value[read_address[2:0]];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_take) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else if (read_take) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
