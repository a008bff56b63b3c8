// Resets asserted between clock edges, checked at the pins and at the AXI register ports
`timescale 1ns/1ps

module reset_edges_tb;

  localparam real CORE_PERIOD_NS = 6.43;
  localparam real AXI_PERIOD_NS = 2 * CORE_PERIOD_NS;
  localparam real DRIVE_DELAY_NS = 1.0;
  // The master's side of the AXI pins is budgeted 6.4 ns, so it takes the
  // slave's outputs as they stand that long before its edge.
  localparam real MASTER_SETUP_NS = 6.4;
  localparam real EARLY_RESET_NS = 3.0;
  localparam real LATE_RESET_NS = 0.1;
  localparam real RELEASE_NS = 4.0;
  localparam int RESET_AXI_CYCLES = 5;
  localparam int TAKE_LIMIT = 40;
  localparam int RESPONSE_LIMIT = 16;
  localparam int POSITION_BEATS = 24;
  localparam int CADENCE = 48;
  localparam int LATENCY = 296;
  localparam int COUNTERS = 8;
  localparam int REPORT_LIMIT = 4;
  localparam int FIRST_BEAT_EDGE = 5;
  localparam int COUNTED_POSITIONS = 16;
  localparam real WATCHDOG_NS = 20000.0;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] OFFSET_ADDRESS = 12'h00C;
  localparam logic [11:0] APPLIED_ADDRESS = 12'h020;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] JOIN = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;

  // Offset and shift words of two new tables, none of them a default
  localparam logic [31:0] TABLES [2][4] = '{
    '{32'h3, 32'h0203_0405, 32'h0607_0809, 32'h0A0B_0C0D},
    '{32'h0, 32'h1011_1213, 32'h1415_1617, 32'h1819_1A1B}};

  //--------------------------------------------------------------------------
  // design under test
  //--------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  logic llr_valid = 1'b0;
  logic [39:0] llr_data = '0;
  logic llr_start = 1'b0;
  logic llr_restart = 1'b0;
  logic [5:0] llr_tag = '0;
  wire dec_valid;
  wire [15:0] dec_data;
  wire dec_start;
  wire dec_fail;
  wire [5:0] dec_tag;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  pujili_ldpc dut (.*);

  // Probes at the ports of the register instance
  wire [1:0] probe_offset = dut.u_axi_regs.cfg_offset;
  wire [71:0] probe_shifts = dut.u_axi_regs.cfg_shifts;
  wire probe_pending = dut.u_axi_regs.cfg_pending;
  wire probe_join = dut.u_axi_regs.cfg_join;
  wire probe_counter_clear = dut.u_axi_regs.counter_clear;
  wire probe_restart_window = dut.u_axi_regs.restart_window;
  wire probe_in_stream = dut.u_axi_regs.in_stream;
  wire [1:0] probe_applied_offset = dut.u_axi_regs.applied_offset;
  wire [71:0] probe_applied_shifts = dut.u_axi_regs.applied_shifts;
  wire [255:0] probe_counters = dut.u_axi_regs.counter_value;

  //--------------------------------------------------------------------------
  // failures by check
  //--------------------------------------------------------------------------

  typedef enum int {
    AXI_PINS, DEC_PINS, TO_CORE, FROM_CORE, RESPONSES, IN_RESET, FIRST_ACCESS,
    READ_DATA, CONFIG_COPY, COUNTER_CLEAR, STREAM, CHECKS
  } check_t;

  localparam string CHECK_NAMES [CHECKS] = '{
    "AXI outputs at axi_clk edges", "dec_* outputs at core_clk edges",
    "AXI side into the core at axi_clk edges", "core side into the registers at core_clk edges",
    "one response per handshake", "no transfer taken in reset", "first access after a reset",
    "read data", "configuration copy whole", "counters cleared whole", "stream after a core reset"};

  int failures [CHECKS];
  string first_failure [CHECKS];

  function automatic void fail(check_t check, string message);
    if (failures[check] == 0)
      first_failure[check] = message;
    if (failures[check] < REPORT_LIMIT)
      $display("%0.3f ns: %s", $realtime, message);
    failures[check]++;
  endfunction

  //--------------------------------------------------------------------------
  // clocks and the master's edge
  //--------------------------------------------------------------------------

  realtime core_edge = -1.0;
  realtime axi_edge = -1.0;
  int release_edges = 0;
  int axi_resets = 0;
  bit watching = 1'b0;

  // master's view of the slave, taken MASTER_SETUP_NS before each axi_clk edge
  logic view_awready = 1'b0;
  logic view_wready = 1'b0;
  logic view_bvalid = 1'b0;
  logic view_arready = 1'b0;
  logic view_rvalid = 1'b0;
  logic [31:0] view_rdata = '0;

  always @(posedge axi_clk) begin
    #(AXI_PERIOD_NS - MASTER_SETUP_NS);
    view_awready = s_axi_awready;
    view_wready = s_axi_wready;
    view_bvalid = s_axi_bvalid;
    view_arready = s_axi_arready;
    view_rvalid = s_axi_rvalid;
    view_rdata = s_axi_rdata;
  end

  // transfer state of the master, kept at each axi_clk edge
  bit address_done;
  bit data_done;
  bit write_counted;
  int writes_open = 0;
  realtime write_take_time;
  int write_take_resets;
  event write_taken;
  int reads_open = 0;
  bit read_counted;
  bit read_answered;
  logic [31:0] read_value;
  int read_take_resets;
  int read_take_edge;

  // Handshakes on both sides of the pins, from the values just before the
  // edge. The slave may take a transfer at the first two axi_clk edges at
  // which a reset pin is low, while the reset passes its synchronizer, but at
  // no later edge in reset and at none of the first two edges after both
  // resets rise.
  int low_edges = 0;
  bit port_open = 1'b0;

  function automatic void before_axi_edge();
    bit slave_take;

    if (core_rst_n && axi_rst_n) begin
      release_edges++;
      low_edges = 0;
    end else begin
      release_edges = 0;
      low_edges++;
    end
    if (release_edges >= 3)
      port_open = 1'b1;
    else if (low_edges > 2 || release_edges > 0)
      port_open = 1'b0;
    slave_take = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)
                 || (s_axi_arvalid && s_axi_arready);
    if (watching && slave_take && !port_open)
      fail(IN_RESET, $sformatf("transfer taken at an axi_clk edge %0d edges into a reset or %0d after it (awready %b, wready %b, arready %b)",
                               low_edges, release_edges, s_axi_awready, s_axi_wready, s_axi_arready));

    if (s_axi_awvalid && view_awready)
      address_done = 1'b1;
    if (s_axi_wvalid && view_wready)
      data_done = 1'b1;
    if (address_done && data_done && !write_counted) begin
      write_counted = 1'b1;
      writes_open++;
      write_take_time = $realtime;
      write_take_resets = axi_resets;
      ->write_taken;
    end
    if (view_bvalid && s_axi_bready) begin
      if (writes_open > 0)
        writes_open--;
      else
        fail(RESPONSES, "write response with no write waiting");
    end

    if (s_axi_arvalid && view_arready && !read_counted) begin
      read_counted = 1'b1;
      reads_open++;
      read_take_resets = axi_resets;
      read_take_edge = release_edges;
    end
    if (view_rvalid && s_axi_rready) begin
      if (reads_open > 0) begin
        reads_open--;
        read_answered = 1'b1;
        read_value = view_rdata;
      end else begin
        fail(RESPONSES, "read data with no read waiting");
      end
    end
  endfunction

  always begin
    #(CORE_PERIOD_NS / 2);
    if (!axi_clk) begin
      before_axi_edge();
      axi_edge = $realtime;
    end
    core_edge = $realtime;
    core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CORE_PERIOD_NS / 2);
    core_clk = 1'b0;
  end

  always @(negedge axi_rst_n)
    axi_resets++;

  //--------------------------------------------------------------------------
  // changes only at the edges of the own clock
  //--------------------------------------------------------------------------

  function automatic void at_edge(check_t check, string name, realtime last_edge);
    if (watching && $realtime != last_edge)
      fail(check, $sformatf("%s changed %0.3f ns after the last edge of its clock", name, $realtime - last_edge));
  endfunction

  always @(s_axi_awready) at_edge(AXI_PINS, "s_axi_awready", axi_edge);
  always @(s_axi_wready) at_edge(AXI_PINS, "s_axi_wready", axi_edge);
  always @(s_axi_bvalid) at_edge(AXI_PINS, "s_axi_bvalid", axi_edge);
  always @(s_axi_bresp) at_edge(AXI_PINS, "s_axi_bresp", axi_edge);
  always @(s_axi_arready) at_edge(AXI_PINS, "s_axi_arready", axi_edge);
  always @(s_axi_rvalid) at_edge(AXI_PINS, "s_axi_rvalid", axi_edge);
  always @(s_axi_rdata) at_edge(AXI_PINS, "s_axi_rdata", axi_edge);
  always @(s_axi_rresp) at_edge(AXI_PINS, "s_axi_rresp", axi_edge);

  always @(dec_valid) at_edge(DEC_PINS, "dec_valid", core_edge);
  always @(dec_data) at_edge(DEC_PINS, "dec_data", core_edge);
  always @(dec_start) at_edge(DEC_PINS, "dec_start", core_edge);
  always @(dec_fail) at_edge(DEC_PINS, "dec_fail", core_edge);
  always @(dec_tag) at_edge(DEC_PINS, "dec_tag", core_edge);

  always @(probe_offset) at_edge(TO_CORE, "cfg_offset", axi_edge);
  always @(probe_shifts) at_edge(TO_CORE, "cfg_shifts", axi_edge);
  always @(probe_pending) at_edge(TO_CORE, "cfg_pending", axi_edge);
  always @(probe_join) at_edge(TO_CORE, "cfg_join", axi_edge);
  always @(probe_counter_clear) at_edge(TO_CORE, "counter_clear", axi_edge);

  always @(probe_restart_window) at_edge(FROM_CORE, "restart_window", core_edge);
  always @(probe_in_stream) at_edge(FROM_CORE, "in_stream", core_edge);
  always @(probe_applied_offset) at_edge(FROM_CORE, "applied_offset", core_edge);
  always @(probe_applied_shifts) at_edge(FROM_CORE, "applied_shifts", core_edge);
  always @(probe_counters) at_edge(FROM_CORE, "counter_value", core_edge);

  //--------------------------------------------------------------------------
  // AXI master
  //--------------------------------------------------------------------------

  // A response that does not come is a failure, unless axi_rst_n fell after
  // the handshake.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int cycles = 0;

    @(posedge axi_clk);
    #(DRIVE_DELAY_NS);
    address_done = 1'b0;
    data_done = 1'b0;
    write_counted = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!write_counted && cycles < TAKE_LIMIT) begin
      @(posedge axi_clk);
      #(DRIVE_DELAY_NS);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      cycles++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!write_counted) begin
      fail(RESPONSES, $sformatf("write to 0x%03h not taken in %0d cycles", address, cycles));
      return;
    end

    cycles = 0;
    while (writes_open > 0 && cycles < RESPONSE_LIMIT) begin
      @(posedge axi_clk);
      cycles++;
    end
    if (writes_open > 0) begin
      writes_open--;
      if (axi_resets == write_take_resets)
        fail(RESPONSES, $sformatf("write to 0x%03h taken at %0.3f ns, no response in %0d cycles",
                                  address, write_take_time, cycles));
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output bit answered,
                          input bit at_once = 1'b0);
    int cycles = 0;
    realtime take_time;

    if (!at_once)
      @(posedge axi_clk);
    #(DRIVE_DELAY_NS);
    read_counted = 1'b0;
    read_answered = 1'b0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!read_counted && cycles < TAKE_LIMIT) begin
      @(posedge axi_clk);
      #(DRIVE_DELAY_NS);
      cycles++;
    end
    s_axi_arvalid = 1'b0;
    answered = 1'b0;
    data = 'x;
    if (!read_counted) begin
      fail(RESPONSES, $sformatf("read of 0x%03h not taken in %0d cycles", address, cycles));
      return;
    end

    take_time = axi_edge;
    cycles = 0;
    while (!read_answered && cycles < RESPONSE_LIMIT) begin
      @(posedge axi_clk);
      cycles++;
    end
    answered = read_answered;
    data = read_value;
    if (!read_answered) begin
      reads_open--;
      if (axi_resets == read_take_resets)
        fail(RESPONSES, $sformatf("read of 0x%03h taken at %0.3f ns, no data in %0d cycles",
                                  address, take_time, cycles));
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit answered;

    axi_read(address, data, answered);
    if (answered && data !== expected)
      fail(READ_DATA, $sformatf("0x%03h reads 0x%08h, not 0x%08h", address, data, expected));
  endtask

  // A read presented in the cycle in which the later reset rises must be
  // taken at the third to fifth axi_clk edge after it and answered.
  task automatic first_access(string after);
    logic [31:0] data;
    bit answered;

    axi_read(ID_ADDRESS, data, answered, 1'b1);
    if (!read_counted)
      fail(FIRST_ACCESS, $sformatf("after %s the first read was not taken", after));
    else if (read_take_edge < 3 || read_take_edge > 5)
      fail(FIRST_ACCESS, $sformatf("after %s the first read was taken at edge %0d", after, read_take_edge));
    else if (!answered || data !== ID_VALUE)
      fail(FIRST_ACCESS, $sformatf("after %s the first read gave %s 0x%08h", after,
                                   answered ? "data" : "no data", data));
  endtask

  //--------------------------------------------------------------------------
  // stream of all-zero codewords
  //--------------------------------------------------------------------------

  // LLR +15 on every bit is the all-zero codeword, which every shift table
  // accepts. Positions complete 48 cycles apart, and the first position after
  // stream_on rises carries llr_restart.
  bit stream_on = 1'b0;
  bit restart_request = 1'b0;
  int hold_cycles = 0;
  int stream_cycle = 0;
  bit position_restart;
  logic [5:0] next_tag = 6'd1;
  realtime restart_completion;
  logic [5:0] restart_tag;
  event restart_completing;
  int positions_sent = 0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    llr_valid = 1'b0;
    llr_start = 1'b0;
    llr_restart = 1'b0;
    llr_data = {$urandom, $urandom};
    llr_tag = 6'($urandom);
    if (!stream_on) begin
      stream_cycle = 0;
      restart_request = 1'b1;
    end else if (stream_cycle == 0 && hold_cycles > 0) begin
      hold_cycles--;
    end else begin
      if (stream_cycle == 0) begin
        position_restart = restart_request;
        restart_request = 1'b0;
      end
      if (stream_cycle < POSITION_BEATS) begin
        llr_valid = 1'b1;
        llr_data = {8{5'd15}};
        if (stream_cycle == 0) begin
          llr_start = 1'b1;
          llr_restart = position_restart;
          llr_tag = next_tag;
        end
      end
      if (stream_cycle == POSITION_BEATS - 1) begin
        positions_sent++;
        if (position_restart) begin
          restart_completion = core_edge + CORE_PERIOD_NS;
          restart_tag = next_tag;
          ->restart_completing;
        end
        next_tag++;
      end
      stream_cycle = (stream_cycle + 1) % CADENCE;
    end
  end

  // the edge that takes each first output beat
  realtime output_start;
  logic [5:0] output_tag;

  always @(negedge core_clk)
    if (dec_start === 1'b1) begin
      output_start = core_edge + CORE_PERIOD_NS;
      output_tag = dec_tag;
    end

  //--------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------

  // Both fall this long before the next axi_clk edge
  task automatic assert_before_axi_edge(bit core, bit axi, real before_ns);
    @(posedge axi_clk);
    #(AXI_PERIOD_NS - before_ns);
    if (core)
      core_rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
  endtask

  // Held for the given axi_clk cycles and more, released between edges
  task automatic release_after(bit core, bit axi, int cycles);
    repeat (cycles)
      @(posedge axi_clk);
    #(RELEASE_NS);
    if (core)
      core_rst_n = 1'b1;
    if (axi)
      axi_rst_n = 1'b1;
  endtask

  // The first beat of the restart is taken at the first core_clk edge after
  // the reset rises that takes beats.
  task automatic restart_after_core_reset(string after, bit check_output);
    repeat (FIRST_BEAT_EDGE - 1)
      @(posedge core_clk);
    stream_on = 1'b1;
    if (check_output) begin
      @(restart_completing);
      check_restart_output(after);
    end
  endtask

  task automatic check_restart_output(string after);
    realtime expected;
    expected = restart_completion + LATENCY * CORE_PERIOD_NS;
    while ($realtime < expected + CORE_PERIOD_NS)
      @(negedge core_clk);
    if (output_start > expected + 0.001 || output_start < expected - 0.001 || output_tag !== restart_tag)
      fail(STREAM, $sformatf("after %s the restart (tag %0d) expected its first beat at %0.3f ns, last start at %0.3f ns tag %0d",
                             after, restart_tag, expected, output_start, output_tag));
  endtask

  //--------------------------------------------------------------------------
  // register groups
  //--------------------------------------------------------------------------

  task automatic read_applied(output logic [31:0] words [4]);
    bit answered;
    for (int i = 0; i < 4; i++)
      axi_read(APPLIED_ADDRESS + 12'(4 * i), words[i], answered);
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    bit answered;
    for (int i = 0; i < COUNTERS; i++)
      axi_read(COUNTER_ADDRESS + 12'(4 * i), values[i], answered);
  endtask

  task automatic write_table(int table_index);
    for (int i = 0; i < 4; i++)
      axi_write(OFFSET_ADDRESS + 12'(4 * i), TABLES[table_index][i]);
  endtask

  //--------------------------------------------------------------------------
  // scenarios
  //--------------------------------------------------------------------------

  task automatic core_reset_in_write();
    $display("%0.3f ns: core_rst_n %0.1f ns before the edge of an AW+W write", $realtime, EARLY_RESET_NS);
    fork
      axi_write(CONTROL_ADDRESS, COMMIT);
      begin
        assert_before_axi_edge(1'b1, 1'b0, EARLY_RESET_NS);
        stream_on = 1'b0;
      end
    join
    release_after(1'b1, 1'b0, RESET_AXI_CYCLES);
    fork
      first_access("a core reset in a write");
      restart_after_core_reset("a core reset in a write", 1'b0);
    join
  endtask

  task automatic core_reset_in_read();
    logic [31:0] earlier, during;
    bit answered;

    $display("%0.3f ns: core_rst_n %0.1f ns before the edge of an AR read", $realtime, EARLY_RESET_NS);
    axi_read(COUNTER_ADDRESS, earlier, answered);
    fork
      axi_read(COUNTER_ADDRESS, during, answered);
      begin
        assert_before_axi_edge(1'b1, 1'b0, EARLY_RESET_NS);
        stream_on = 1'b0;
      end
    join
    if (answered && during !== 0 && (during < earlier || during > earlier + 1))
      fail(READ_DATA, $sformatf("POSITIONS_IN read at the core reset gave 0x%08h, neither 0 nor about 0x%08h",
                                during, earlier));
    release_after(1'b1, 1'b0, RESET_AXI_CYCLES);
    fork
      first_access("a core reset in a read");
      restart_after_core_reset("a core reset in a read", 1'b0);
    join
  endtask

  task automatic core_reset_in_output();
    $display("%0.3f ns: core_rst_n between edges of output beats", $realtime);
    while (dec_start !== 1'b1)
      @(negedge core_clk);
    repeat (3)
      @(posedge core_clk);
    #(CORE_PERIOD_NS / 3);
    core_rst_n = 1'b0;
    stream_on = 1'b0;
    release_after(1'b1, 1'b0, RESET_AXI_CYCLES);
    fork
      first_access("a core reset in output beats");
      restart_after_core_reset("a core reset in output beats", 1'b1);
    join
  endtask

  // The copy edge is t + 4 for a restart completing at t. The hold shifts
  // the restart by one cycle, so the copy edge can be made an axi_clk edge
  // or the core edge between two.
  task automatic axi_reset_at_copy(int hold, int table_index);
    logic [31:0] earlier [4], later [4];
    bit old_set, new_set;
    int copy_edge;

    write_table(table_index);
    axi_write(CONTROL_ADDRESS, COMMIT | JOIN);
    read_applied(earlier);
    hold_cycles = hold;
    restart_request = 1'b1;
    @(restart_completing);
    #(restart_completion + 4 * CORE_PERIOD_NS - LATE_RESET_NS - $realtime);
    copy_edge = int'($floor((restart_completion + 4 * CORE_PERIOD_NS) / CORE_PERIOD_NS));
    $display("%0.3f ns: axi_rst_n %0.1f ns before the copy edge (core edge %0d, %s axi_clk edge)", $realtime,
             LATE_RESET_NS, copy_edge, copy_edge % 2 == 0 ? "an" : "not an");
    axi_rst_n = 1'b0;
    release_after(1'b0, 1'b1, RESET_AXI_CYCLES);
    first_access("an AXI reset at a configuration copy");
    read_applied(later);

    old_set = 1'b1;
    new_set = 1'b1;
    for (int i = 0; i < 4; i++) begin
      old_set &= later[i] === earlier[i];
      new_set &= later[i] === TABLES[table_index][i];
    end
    if (!old_set && !new_set)
      fail(CONFIG_COPY, $sformatf("APPLIED_* read %h %h %h %h, neither the old set %h %h %h %h nor the new one",
                                  later[0], later[1], later[2], later[3],
                                  earlier[0], earlier[1], earlier[2], earlier[3]));
    else
      $display("    applied copy: the %s set", new_set ? "new" : "old");
  endtask

  // The clear of a CLEAR write taken at axi_clk edge w happens at the core
  // edge after w.
  task automatic axi_reset_at_clear();
    logic [31:0] earlier [COUNTERS], later [COUNTERS];
    int positions_at_clear;
    int bound;
    int cleared = 0, kept = 0;

    read_counters(earlier);
    fork
      axi_write(CONTROL_ADDRESS, CLEAR);
      begin
        @(write_taken);
        #(CORE_PERIOD_NS - LATE_RESET_NS);
        $display("%0.3f ns: axi_rst_n %0.1f ns before the core edge of a CLEAR", $realtime, LATE_RESET_NS);
        positions_at_clear = positions_sent;
        axi_rst_n = 1'b0;
      end
    join
    release_after(1'b0, 1'b1, RESET_AXI_CYCLES);
    first_access("an AXI reset at a counter clear");
    read_counters(later);

    // a cleared counter holds only events after the clear, at most one a position
    bound = positions_sent - positions_at_clear + 2;
    for (int i = 0; i < COUNTERS; i++) begin
      if (later[i] >= earlier[i] && earlier[i] > bound)
        kept++;
      else if (later[i] <= bound && earlier[i] > bound)
        cleared++;
      else if (later[i] > bound && later[i] < earlier[i])
        fail(COUNTER_CLEAR, $sformatf("counter %0d reads 0x%08h after the clear, from 0x%08h before",
                                      i, later[i], earlier[i]));
    end
    if (kept != 0 && cleared != 0)
      fail(COUNTER_CLEAR, $sformatf("%0d counters cleared and %0d kept", cleared, kept));
    else if (kept + cleared == 0)
      fail(COUNTER_CLEAR, "no counter large enough to tell a clear");
    else
      $display("    counters: %0d cleared, %0d kept", cleared, kept);
  endtask

  task automatic both_resets(bit core_first);
    logic [31:0] data;
    bit answered;

    $display("%0.3f ns: %s then %s, between the edges of a write and a read", $realtime,
             core_first ? "core_rst_n" : "axi_rst_n", core_first ? "axi_rst_n" : "core_rst_n");
    fork
      axi_write(CONTROL_ADDRESS, COMMIT);
      axi_read(COUNTER_ADDRESS, data, answered);
      begin
        assert_before_axi_edge(core_first, !core_first, EARLY_RESET_NS);
        #(EARLY_RESET_NS / 2);
        if (core_first)
          axi_rst_n = 1'b0;
        else
          core_rst_n = 1'b0;
        stream_on = 1'b0;
      end
    join
    release_after(core_first, !core_first, RESET_AXI_CYCLES);
    release_after(!core_first, core_first, 1);
    fork
      first_access("both resets");
      restart_after_core_reset("both resets", 1'b0);
    join
  endtask

  //--------------------------------------------------------------------------
  // run
  //--------------------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS);
    $error("RESET EDGES FAIL: not finished after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    int total;

    // The RTL's own assertions wait until the first reset has reached every
    // flop, since a synchronized reset leaves them unknown for some edges.
    $assertoff(0, dut);
    #(CORE_PERIOD_NS / 8);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    release_after(1'b1, 1'b1, RESET_AXI_CYCLES);
    $asserton(0, dut);
    watching = 1'b1;
    fork
      first_access("the first reset");
      restart_after_core_reset("the first reset", 1'b0);
    join

    core_reset_in_write();
    core_reset_in_read();
    axi_reset_at_copy(0, 0);
    axi_reset_at_copy(1, 1);
    repeat (COUNTED_POSITIONS * CADENCE)
      @(posedge core_clk);
    axi_reset_at_clear();
    core_reset_in_output();
    both_resets(1'b1);
    both_resets(1'b0);
    repeat (CADENCE)
      @(posedge core_clk);

    total = 0;
    $display("failures  check");
    for (int i = 0; i < CHECKS; i++) begin
      $display("%8d  %s%s", failures[i], CHECK_NAMES[i], failures[i] ? {": ", first_failure[i]} : "");
      total += failures[i];
    end
    if (total == 0)
      $display("RESET EDGES PASS");
    else
      $error("RESET EDGES FAIL: %0d failures", total);
    $finish;
  end

endmodule
