// Self-checking testbench of pujili_ldpc, run on one case of tests/cases
module pujili_ldpc_tb #(
  parameter int E = 3
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int SENT_DEPTH = 1 << 14;
  localparam int COUNTERS = 8;
  localparam int INFO_BITS = 144;
  localparam int CADENCE = INFO_BITS / E;
  localparam int LATENCY = 6 * CADENCE + 8;
  localparam int POSITION_BEATS = 24;
  localparam int OUTPUT_BEATS = 9;
  localparam int START_RESET_CYCLES = 16;
  localparam int CORE_RESET_EDGES = 4;
  localparam int REPORT_LIMIT = 8;

  localparam logic [3:0] KIND_BEAT = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ = 4'd3;
  localparam logic [3:0] KIND_CORE_RESET = 4'd4;
  localparam logic [3:0] KIND_AXI_RESET = 4'd5;
  localparam logic [3:0] KIND_BOTH_RESETS = 4'd6;
  localparam logic [3:0] KIND_MARK = 4'd7;
  localparam logic [3:0] KIND_END = 4'd15;

  localparam logic [11:0] COUNTER_BASE = 12'h040;
  localparam logic [11:0] OFFSET_ADDRESS = 12'h00C;
  localparam logic [11:0] SHIFT_H1_ADDRESS = 12'h014;
  localparam int HELD_PHASE_EDGES = 136;

  // Design under test
  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  wire  [23:0] scan_out;

  logic        llr_valid;
  logic [39:0] llr_data;
  logic        llr_start;
  logic        llr_restart;
  logic [5:0]  llr_tag;

  wire         dec_valid;
  wire  [15:0] dec_data;
  wire         dec_start;
  wire         dec_fail;
  wire  [5:0]  dec_tag;

  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  // The netlists that sign-off simulates have no parameter, so E reaches
  // the block only in the RTL builds at E = 1 and E = 2.
`ifdef BENCH_SETS_E
  pujili_ldpc #(
    .E (E)
  ) dut (
`else
  pujili_ldpc dut (
`endif
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_start     (llr_start),
    .llr_restart   (llr_restart),
    .llr_tag       (llr_tag),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_start     (dec_start),
    .dec_fail      (dec_fail),
    .dec_tag       (dec_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Run settings
  real   period_ns;
  real   drive_ns;
  string case_name;
  bit    figures;
  bit    held_phases;
  bit    check_sent;

  // Case files
  logic [127:0] stim [STIM_DEPTH];
  logic [63:0]  expected [EXPECT_DEPTH];
  logic [32:0]  counts [COUNTERS + 1];
  logic [175:0] sent [SENT_DEPTH];
  int           sent_count;

  // Schedule by core edge
  int            end_edge;
  int            last_edge;
  bit            beat_at [];
  logic [47:0]   beat_word [];
  bit            core_low [];
  bit            axi_low [];
  bit            address_at [];
  bit            data_at [];
  logic [11:0]   write_addr [];
  logic [31:0]   write_data [];
  logic [3:0]    write_strb [];
  bit            read_at [];
  logic [11:0]   read_addr [];
  logic [31:0]   read_value [];
  logic [31:0]   read_mask [];
  int            copy_from [];
  logic [31:0]   read_seen [];
  bit            bready_low [];
  bit            rready_low [];
  bit            mark_at [];
  logic [31:0]   mark_value [];
  bit            out_at [];
  logic [23:0]   out_word [];

  // Positions that the specification alone predicts
  typedef struct {
    int         edge_taken;
    logic [5:0] tag;
    bit         empty;
    bit         known;
  } position_t;
  position_t predicted [$];

  // What the outputs did
  bit            seen_start [];
  logic [5:0]    seen_tag [];
  bit            seen_fail [];
  bit            seen_head_nonzero [];
  logic [15:0]   seen_data [];

  // Error tally
  int errors;
  int output_errors;
  int axi_errors;
  int stream_errors;
  int sent_errors;
  int sent_compared;
  int beats_compared;
  int transfers_checked;

  // Stop at once: Verilator carries on past $finish until the time step ends
  function automatic void fail_now(string text);
    $display("BENCH FAIL: %s", text);
    $fatal(1, text);
  endfunction

  function automatic void report(ref int tally, input string text);
    if (tally < REPORT_LIMIT)
      $display("ERROR %s", text);
    else if (tally == REPORT_LIMIT)
      $display("ERROR (further errors of this kind not shown)");
    tally++;
    errors++;
  endfunction

  function automatic real period_from_plusargs();
    real value;
    value = 6.43;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = period_from_plusargs();
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Case loading
  function automatic void load_case();
    string folder;
    int    stim_count;
    int    expect_count;
    logic [31:0] previous;

    folder = {"tests/cases/", case_name, "/"};
    foreach (stim[i]) stim[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    foreach (counts[i]) counts[i] = {1'b1, 32'h0};
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "counts.hex"}, counts);

    // stim.hex ends with an end event
    stim_count = -1;
    previous = '0;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i][95:92] == KIND_END) begin
        stim_count = i;
        break;
      end
      if (!(stim[i][95:92] inside {[KIND_BEAT:KIND_MARK]}))
        fail_now($sformatf("stim.hex line %0d has kind %0d: file truncated or malformed", i + 1, stim[i][95:92]));
      if (stim[i][127:96] < previous)
        fail_now($sformatf("stim.hex line %0d goes back in time", i + 1));
      previous = stim[i][127:96];
    end
    if (stim_count < 0)
      fail_now("stim.hex has no end event");
    if (stim[stim_count][127:96] < previous)
      fail_now("stim.hex ends before its last event");
    if (stim_count + 1 < STIM_DEPTH && stim[stim_count + 1] != '0)
      fail_now("stim.hex goes on after its end event");
    end_edge = int'(stim[stim_count][127:96]);

    // expect.hex ends with an all-ones line
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (&expected[i]) begin
        expect_count = i;
        break;
      end
      if (expected[i] == '0)
        break;
      if (i > 0 && expected[i][63:32] <= expected[i - 1][63:32])
        fail_now($sformatf("expect.hex line %0d is not after the line before: file truncated or malformed", i + 1));
      if (expected[i][31:24] != '0)
        fail_now($sformatf("expect.hex line %0d has unused bits set", i + 1));
    end
    if (expect_count < 0)
      fail_now("expect.hex has no end line");

    // counts.hex has exactly eight words
    for (int i = 0; i < COUNTERS; i++)
      if (counts[i][32])
        fail_now($sformatf("counts.hex has %0d words, not %0d", i, COUNTERS));
    if (!counts[COUNTERS][32])
      fail_now("counts.hex has more than eight words");

    if (check_sent)
      load_sent({folder, "sent.hex"});

    build_schedule(stim_count, expect_count);
    $display("case %s at E = %0d: %0d events, %0d output beats, end at edge %0d", case_name, E, stim_count,
             expect_count, end_edge);
  endfunction

  // sent.hex ends with an all-ones line and lists at least one position
  function automatic void load_sent(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail_now({path, " is missing, and +sent asks for it"});
    $fclose(handle);
    foreach (sent[i]) sent[i] = '0;
    $readmemh(path, sent);
    sent_count = -1;
    for (int i = 0; i < SENT_DEPTH; i++) begin
      if (&sent[i]) begin
        sent_count = i;
        break;
      end
      if (i > 0 && sent[i][175:144] <= sent[i - 1][175:144])
        fail_now($sformatf("sent.hex line %0d is not after the line before: file truncated or malformed", i + 1));
    end
    if (sent_count < 0)
      fail_now("sent.hex has no end line");
    if (sent_count == 0)
      fail_now("sent.hex lists no position");
  endfunction

  function automatic void build_schedule(int stim_count, int expect_count);
    int first_read;
    int last_expect;
    int size;

    // Counters are read after the end, one read every two axi_clk cycles,
    // after the held write phases when the run has them
    first_read = end_edge + 4 + (end_edge % 2);
    if (held_phases)
      first_read += HELD_PHASE_EDGES;
    last_expect = expect_count > 0 ? int'(expected[expect_count - 1][63:32]) : 0;
    last_edge = first_read + 4 * COUNTERS;
    if (last_expect + OUTPUT_BEATS > last_edge)
      last_edge = last_expect + OUTPUT_BEATS;
    size = last_edge + 2;

    beat_at = new[size];
    beat_word = new[size];
    core_low = new[size];
    axi_low = new[size];
    address_at = new[size];
    data_at = new[size];
    write_addr = new[size];
    write_data = new[size];
    write_strb = new[size];
    read_at = new[size];
    read_addr = new[size];
    read_value = new[size];
    read_mask = new[size];
    copy_from = new[size];
    read_seen = new[size];
    bready_low = new[size];
    rready_low = new[size];
    mark_at = new[size];
    mark_value = new[size];
    out_at = new[size];
    out_word = new[size];
    seen_start = new[size];
    seen_tag = new[size];
    seen_fail = new[size];
    seen_head_nonzero = new[size];
    seen_data = new[size];
    for (int e = 0; e < size; e++) begin
      beat_at[e] = 1'b0;
      beat_word[e] = '0;
      core_low[e] = 1'b0;
      axi_low[e] = 1'b0;
      address_at[e] = 1'b0;
      data_at[e] = 1'b0;
      write_addr[e] = '0;
      write_data[e] = '0;
      write_strb[e] = '0;
      read_at[e] = 1'b0;
      read_addr[e] = '0;
      read_value[e] = '0;
      read_mask[e] = '0;
      copy_from[e] = -1;
      read_seen[e] = '0;
      bready_low[e] = 1'b0;
      rready_low[e] = 1'b0;
      mark_at[e] = 1'b0;
      mark_value[e] = '0;
      out_at[e] = 1'b0;
      out_word[e] = '0;
      seen_start[e] = 1'b0;
      seen_tag[e] = '0;
      seen_fail[e] = 1'b0;
      seen_head_nonzero[e] = 1'b0;
      seen_data[e] = '0;
    end

    // Stimulus events
    for (int i = 0; i < stim_count; i++) begin
      int          at;
      logic [91:0] field;
      at = int'(stim[i][127:96]);
      field = stim[i][91:0];
      case (stim[i][95:92])
        KIND_BEAT: begin
          if (beat_at[at])
            fail_now($sformatf("stim.hex has two beats at edge %0d", at));
          beat_at[at] = 1'b1;
          beat_word[at] = field[47:0];
        end
        KIND_WRITE: begin
          if (at % 2 != 0 || address_at[at])
            fail_now($sformatf("stim.hex has a write at edge %0d that is odd or doubled", at));
          address_at[at] = 1'b1;
          data_at[at] = 1'b1;
          write_addr[at] = field[11:0];
          write_data[at] = field[43:12];
          write_strb[at] = field[47:44];
        end
        KIND_READ: begin
          if (at % 2 != 0 || read_at[at])
            fail_now($sformatf("stim.hex has a read at edge %0d that is odd or doubled", at));
          read_at[at] = 1'b1;
          read_addr[at] = field[11:0];
          read_value[at] = field[43:12];
          read_mask[at] = field[75:44];
        end
        KIND_CORE_RESET, KIND_AXI_RESET, KIND_BOTH_RESETS: begin
          for (int e = at; e < at + int'(field[31:0]) && e < size; e++) begin
            if (stim[i][95:92] != KIND_AXI_RESET) core_low[e] = 1'b1;
            if (stim[i][95:92] != KIND_CORE_RESET) axi_low[e] = 1'b1;
          end
        end
        KIND_MARK: begin
          mark_at[at] = 1'b1;
          mark_value[at] = field[31:0];
        end
        default: ;
      endcase
    end

    if (held_phases)
      schedule_held_phases(end_edge + 4 + (end_edge % 2));

    // Counter reads after the end
    for (int n = 0; n < COUNTERS; n++) begin
      int at;
      at = first_read + 4 * n;
      read_at[at] = 1'b1;
      read_addr[at] = COUNTER_BASE + 12'(4 * n);
      read_value[at] = counts[n][31:0];
      read_mask[at] = '1;
    end

    // Expected output beats
    for (int i = 0; i < expect_count; i++) begin
      int at;
      at = int'(expected[i][63:32]);
      out_at[at] = 1'b1;
      out_word[at] = expected[i][23:0];
    end

    predict_positions();
  endfunction

  // Write phases that arrive alone, on OFFSET and SHIFT_H1. The registers'
  // values are read first, and every later value is that value XOR a
  // pattern, so the sequence works from any state and puts it back.
  function automatic void schedule_held_phases(int start);
    // values before
    schedule_read(start, OFFSET_ADDRESS, -1, '0, '0);
    schedule_read(start + 8, SHIFT_H1_ADDRESS, -1, '0, '0);

    // Lone phases wait an odd number of axi_clk cycles for their partner, so
    // that a held bit which flips every cycle arrives flipped.

    // lone address, data phase seven axi_clk cycles later
    schedule_phase(start + 16, 1'b1, 1'b0, OFFSET_ADDRESS, start, 32'h3, 4'hF);
    schedule_read(start + 20, OFFSET_ADDRESS, start, '0, '1);
    schedule_phase(start + 30, 1'b0, 1'b1, OFFSET_ADDRESS, start, 32'h3, 4'hF);
    schedule_read(start + 36, OFFSET_ADDRESS, start, 32'h3, '1);

    // lone data phase with bytes 0 and 2 only, address seven cycles later
    schedule_phase(start + 44, 1'b0, 1'b1, SHIFT_H1_ADDRESS, start + 8, 32'h2A2A_2A2A, 4'b0101);
    schedule_read(start + 48, SHIFT_H1_ADDRESS, start + 8, '0, '1);
    schedule_phase(start + 58, 1'b1, 1'b0, SHIFT_H1_ADDRESS, start + 8, 32'h2A2A_2A2A, 4'b0101);
    schedule_read(start + 64, SHIFT_H1_ADDRESS, start + 8, 32'h002A_002A, '1);

    // values restored
    schedule_phase(start + 72, 1'b1, 1'b1, OFFSET_ADDRESS, start, '0, 4'hF);
    schedule_phase(start + 80, 1'b1, 1'b1, SHIFT_H1_ADDRESS, start + 8, '0, 4'hF);
    schedule_read(start + 88, OFFSET_ADDRESS, start, '0, '1);
    schedule_read(start + 96, SHIFT_H1_ADDRESS, start + 8, '0, '1);

    // responses held back by bready and rready for three axi_clk cycles
    schedule_phase(start + 104, 1'b1, 1'b1, OFFSET_ADDRESS, start, '0, 4'hF);
    schedule_read(start + 120, SHIFT_H1_ADDRESS, start + 8, '0, '1);
    for (int k = 1; k <= 3; k++) begin
      bready_low[start + 104 + 2 * k] = 1'b1;
      rready_low[start + 120 + 2 * k] = 1'b1;
    end
  endfunction

  function automatic void schedule_phase(int at, bit address, bit data, logic [11:0] addr, int source,
                                         logic [31:0] pattern, logic [3:0] strobes);
    address_at[at] = address;
    data_at[at] = data;
    write_addr[at] = addr;
    write_data[at] = pattern;
    write_strb[at] = strobes;
    copy_from[at] = source;
  endfunction

  function automatic void schedule_read(int at, logic [11:0] addr, int source, logic [31:0] pattern,
                                        logic [31:0] mask);
    read_at[at] = 1'b1;
    read_addr[at] = addr;
    read_value[at] = pattern;
    read_mask[at] = mask;
    copy_from[at] = source;
  endfunction

  // Data of a write phase, and expected data of a read
  function automatic logic [31:0] write_value(int at);
    return copy_from[at] >= 0 ? read_seen[copy_from[at]] ^ write_data[at] : write_data[at];
  endfunction

  function automatic logic [31:0] expected_read(int at);
    return copy_from[at] >= 0 ? read_seen[copy_from[at]] ^ read_value[at] : read_value[at];
  endfunction

  // The core's flops are in reset at edge e when core_rst_n was low at edge
  // e - 4: two synchronizer stages and two more stages after the request.
  function automatic bit core_in_reset(int e);
    return e < CORE_RESET_EDGES || core_low[e - CORE_RESET_EDGES];
  endfunction

  // Beats are ignored while the core is in reset
  function automatic bit beats_ignored(int e);
    return core_in_reset(e);
  endfunction

  // A core reset that reaches the core in (from, to] clears what is in flight
  function automatic bit core_reset_within(int from, int to);
    for (int e = from + 1; e <= to; e++)
      if (core_in_reset(e) && !core_in_reset(e - 1))
        return 1'b1;
    return 1'b0;
  endfunction

  // A reset pin low at axi_clk edge e - 4 holds the slave's flops in reset at
  // edge e and closes the readies from edge e. The port enable adds one more
  // axi_clk edge, so a pin low at e - 6 closes them too.
  function automatic bit pin_low(bit pins [], int e);
    return e < 0 || pins[e];
  endfunction

  function automatic bit axi_in_reset(int e);
    return pin_low(axi_low, e - 4);
  endfunction

  function automatic bit ports_closed(int e);
    return pin_low(core_low, e - 4) || pin_low(core_low, e - 6)
           || pin_low(axi_low, e - 4) || pin_low(axi_low, e - 6);
  endfunction

  // Framing and cadence as the specification gives them. Positions whose
  // outcome depends on a reading the specification leaves open (a restart
  // that ends a stream, beats near a core reset) are not predicted.
  function automatic void predict_positions();
    int         count;
    bit         restart;
    logic [5:0] tag;
    bit         stream;
    int         origin;
    logic [5:0] last_tag;

    count = 0;
    restart = 1'b0;
    tag = '0;
    stream = 1'b0;
    origin = 0;
    last_tag = '0;
    for (int e = 0; e <= end_edge; e++) begin
      bit         complete;
      bit         complete_restart;
      logic [5:0] complete_tag;
      complete = 1'b0;
      complete_restart = 1'b0;
      complete_tag = '0;

      if (beats_ignored(e)) begin
        count = 0;
        stream = 1'b0;
        continue;
      end

      // Assembly
      if (beat_at[e]) begin
        if (beat_word[e][40]) begin
          count = 1;
          restart = beat_word[e][41];
          tag = beat_word[e][47:42];
        end else if (count > 0) begin
          count++;
        end
        if (count == POSITION_BEATS) begin
          complete = 1'b1;
          complete_restart = restart;
          complete_tag = tag;
          count = 0;
        end
      end

      // Stream
      if (complete && complete_restart) begin
        stream = 1'b1;
        origin = e;
        last_tag = complete_tag;
        predict(e, complete_tag, 1'b0, 0);
      end else if (stream && e > origin && (e - origin) % CADENCE == 0) begin
        if (count > 0 && restart) begin
          stream = 1'b0;
        end else if (complete) begin
          last_tag = complete_tag;
          predict(e, complete_tag, 1'b0, (e - origin) / CADENCE);
        end else begin
          last_tag = last_tag + 6'd1;
          predict(e, last_tag, 1'b1, (e - origin) / CADENCE);
        end
      end
    end
  endfunction

  function automatic void predict(int e, logic [5:0] tag, bit empty, int index);
    position_t p;
    if (e + LATENCY + OUTPUT_BEATS > last_edge || core_reset_within(e, e + LATENCY + OUTPUT_BEATS))
      return;
    p.edge_taken = e;
    p.tag = tag;
    p.empty = empty;
    p.known = index % 8 == 0;
    predicted.push_back(p);
  endfunction

  // Driving
  logic [63:0] noise;

  function automatic logic [63:0] next_noise(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  task automatic drive_edge(int e);
    core_rst_n = !core_low[e];
    axi_rst_n = !axi_low[e];

    // LLR stream, with junk on the data lines between beats
    noise = next_noise(noise);
    if (beat_at[e]) begin
      llr_valid = 1'b1;
      {llr_tag, llr_restart, llr_start, llr_data} = beat_word[e];
    end else begin
      llr_valid = 1'b0;
      {llr_tag, llr_restart, llr_start, llr_data} = noise[47:0];
    end

    // AXI requests for the next axi_clk edge
    if (e % 2 == 1) begin
      if (address_at[e + 1]) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_addr[e + 1];
      end else begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = noise[63:52];
      end
      if (data_at[e + 1]) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_value(e + 1);
        s_axi_wstrb = write_strb[e + 1];
      end else begin
        s_axi_wvalid = 1'b0;
        {s_axi_wdata, s_axi_wstrb} = noise[51:16];
      end
      if (read_at[e + 1]) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_addr[e + 1];
      end else begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = noise[11:0];
      end
      s_axi_bready = !bready_low[e + 1];
      s_axi_rready = !rready_low[e + 1];
    end

    if (mark_at[e])
      $display("mark %0d at edge %0d", mark_value[e], e);
  endtask

  // Output checking
  int         beats_left;
  int         head_left;
  int         position_start;
  logic [5:0] position_tag;
  bit         position_fail;

  task automatic check_output(int e);
    logic [23:0] actual;
    actual = {dec_tag, dec_fail, dec_start, dec_data};
    seen_data[e] = dec_data;

    // Against the model
    if (out_at[e]) begin
      if (dec_valid !== 1'b1 || actual !== out_word[e])
        report(output_errors, $sformatf("edge %0d: expected beat tag %0d fail %0d start %0d data %04h, got valid %0d tag %0d fail %0d start %0d data %04h",
               e, out_word[e][23:18], out_word[e][17], out_word[e][16], out_word[e][15:0],
               dec_valid, dec_tag, dec_fail, dec_start, dec_data));
      beats_compared++;
    end else if (dec_valid !== 1'b0 || actual !== '0) begin
      report(output_errors, $sformatf("edge %0d: expected no beat, got valid %0d tag %0d fail %0d start %0d data %04h",
             e, dec_valid, dec_tag, dec_fail, dec_start, dec_data));
    end

    // Nine beats a position, tag and fail held. The output flops take their
    // reset one edge after the other core flops.
    if (core_in_reset(e - 1)) begin
      beats_left = 0;
      head_left = 0;
    end else if (dec_valid === 1'b1 && dec_start === 1'b1) begin
      if (beats_left > 0)
        report(stream_errors, $sformatf("edge %0d: dec_start with %0d beats of the position from edge %0d still due",
               e, beats_left, position_start));
      beats_left = OUTPUT_BEATS - 1;
      head_left = 2;
      position_start = e;
      position_tag = dec_tag;
      position_fail = dec_fail;
      seen_start[e] = 1'b1;
      seen_tag[e] = dec_tag;
      seen_fail[e] = dec_fail;
      seen_head_nonzero[e] = dec_data != '0;
    end else if (dec_valid === 1'b1) begin
      if (beats_left == 0)
        report(stream_errors, $sformatf("edge %0d: beat without dec_start", e));
      else begin
        beats_left--;
        if (dec_tag !== position_tag || dec_fail !== position_fail)
          report(stream_errors, $sformatf("edge %0d: tag or fail changed within the position from edge %0d", e, position_start));
        if (head_left > 0) begin
          head_left--;
          if (dec_data != '0)
            seen_head_nonzero[position_start] = 1'b1;
        end
      end
    end else begin
      if (beats_left > 0)
        report(stream_errors, $sformatf("edge %0d: position from edge %0d ended after %0d beats",
               e, position_start, OUTPUT_BEATS - beats_left));
      if (dec_valid !== 1'b0 || actual !== '0)
        report(stream_errors, $sformatf("edge %0d: dec_* not 0 with dec_valid low", e));
      beats_left = 0;
      head_left = 0;
    end
  endtask

  // AXI checking, at axi_clk edges
  int write_due;
  int read_due;
  int read_from;
  bit address_held;
  bit data_held;

  task automatic check_axi(int e);
    bit write_expected;
    bit read_expected;

    if (axi_in_reset(e)) begin
      write_due = -1;
      read_due = -1;
      address_held = 1'b0;
      data_held = 1'b0;
    end

    // Readies stay low from the closing edge of a reset to its opening edge
    if (ports_closed(e) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      report(axi_errors, $sformatf("edge %0d: a ready is high while the ports are closed", e));

    // Responses, each held with the same read data until its ready is high
    write_expected = write_due == e;
    if (s_axi_bvalid !== write_expected)
      report(axi_errors, $sformatf("edge %0d: bvalid %0d, expected %0d", e, s_axi_bvalid, write_expected));
    else if (write_expected && s_axi_bresp !== 2'b00)
      report(axi_errors, $sformatf("edge %0d: bresp %0d, not OKAY", e, s_axi_bresp));
    if (write_expected && bready_low[e])
      write_due = e + 2;
    read_expected = read_due == e;
    if (s_axi_rvalid !== read_expected)
      report(axi_errors, $sformatf("edge %0d: rvalid %0d, expected %0d", e, s_axi_rvalid, read_expected));
    else if (read_expected) begin
      if (s_axi_rresp !== 2'b00)
        report(axi_errors, $sformatf("edge %0d: rresp %0d, not OKAY", e, s_axi_rresp));
      if (e > read_from + 2 && s_axi_rdata !== read_seen[read_from])
        report(axi_errors, $sformatf("edge %0d: read data changed from %08h to %08h while rready was low",
               e, read_seen[read_from], s_axi_rdata));
      read_seen[read_from] = s_axi_rdata;
      if ((s_axi_rdata & read_mask[read_from]) !== (expected_read(read_from) & read_mask[read_from]))
        report(axi_errors, $sformatf("edge %0d: read of %03h taken at edge %0d returned %08h, expected %08h under mask %08h",
               e, read_addr[read_from], read_from, s_axi_rdata, expected_read(read_from), read_mask[read_from]));
      if (rready_low[e])
        read_due = e + 2;
      else
        transfers_checked++;
    end

    // Readies come from flops and stand high while the slave is idle. A
    // held phase keeps the ready of its own kind low until its partner comes.
    if (!ports_closed(e)) begin
      if (s_axi_awready !== !(s_axi_bvalid || address_held) || s_axi_wready !== !(s_axi_bvalid || data_held))
        report(axi_errors, $sformatf("edge %0d: awready %0d and wready %0d with bvalid %0d, address %0s, data %0s", e,
               s_axi_awready, s_axi_wready, s_axi_bvalid, address_held ? "held" : "not held",
               data_held ? "held" : "not held"));
      if (s_axi_arready !== !s_axi_rvalid)
        report(axi_errors, $sformatf("edge %0d: arready %0d with rvalid %0d", e, s_axi_arready, s_axi_rvalid));
    end

    // Requests are taken at their edge; a lone phase is held for its partner
    if (address_at[e] && data_at[e]) begin
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
        report(axi_errors, $sformatf("edge %0d: write of %08h to %03h not taken", e, write_value(e), write_addr[e]));
      else begin
        write_due = e + 2;
        transfers_checked++;
      end
    end else if (address_at[e]) begin
      if (s_axi_awready !== 1'b1)
        report(axi_errors, $sformatf("edge %0d: address phase to %03h not taken", e, write_addr[e]));
      else if (data_held) begin
        data_held = 1'b0;
        write_due = e + 2;
        transfers_checked++;
      end else
        address_held = 1'b1;
    end else if (data_at[e]) begin
      if (s_axi_wready !== 1'b1)
        report(axi_errors, $sformatf("edge %0d: data phase %08h not taken", e, write_value(e)));
      else if (address_held) begin
        address_held = 1'b0;
        write_due = e + 2;
        transfers_checked++;
      end else
        data_held = 1'b1;
    end
    if (read_at[e]) begin
      if (s_axi_arready !== 1'b1)
        report(axi_errors, $sformatf("edge %0d: read of %03h not taken", e, read_addr[e]));
      else begin
        read_due = e + 2;
        read_from = e;
      end
    end
  endtask

  // Latency, tags and known bits of the predicted positions
  int latency_worst;
  int positions_checked;

  function automatic bit started_at(int e);
    return e >= 0 && e < seen_start.size() && seen_start[e];
  endfunction

  function automatic void check_positions();
    latency_worst = 0;
    positions_checked = 0;
    foreach (predicted[i]) begin
      position_t p;
      int        latency;
      int        at;
      p = predicted[i];
      latency = -1;
      for (int slip = 0; slip < CADENCE / 2 && latency < 0; slip++) begin
        if (started_at(p.edge_taken + LATENCY + slip))
          latency = LATENCY + slip;
        else if (started_at(p.edge_taken + LATENCY - slip))
          latency = LATENCY - slip;
      end
      if (latency < 0) begin
        report(stream_errors, $sformatf("%0s position taken at edge %0d (tag %0d): no dec_start near edge %0d",
               p.empty ? "empty" : "well-formed", p.edge_taken, p.tag, p.edge_taken + LATENCY));
        continue;
      end
      if (latency > latency_worst)
        latency_worst = latency;
      positions_checked++;
      at = p.edge_taken + latency;
      if (latency != LATENCY)
        report(stream_errors, $sformatf("position taken at edge %0d: first beat at edge %0d, latency %0d instead of %0d",
               p.edge_taken, at, latency, LATENCY));
      else if (seen_tag[at] !== p.tag)
        report(stream_errors, $sformatf("position taken at edge %0d: dec_tag %0d at edge %0d, expected %0d",
               p.edge_taken, seen_tag[at], at, p.tag));
      else if (p.empty && seen_fail[at] !== 1'b1)
        report(stream_errors, $sformatf("empty position at edge %0d: sent at edge %0d without dec_fail", p.edge_taken, at));
      else if (p.known && seen_head_nonzero[at])
        report(stream_errors, $sformatf("known-bit position taken at edge %0d: column 0 not zero in the beats from edge %0d",
               p.edge_taken, at));
    end
  endfunction

  // Every position that leaves without dec_fail carries the bits sent
  function automatic void check_sent_bits();
    sent_compared = 0;
    for (int i = 0; i < sent_count; i++) begin
      int           at;
      logic [143:0] bits;
      logic [143:0] received;
      at = int'(sent[i][175:144]);
      bits = sent[i][143:0];
      if (!started_at(at) || at + OUTPUT_BEATS > seen_data.size()) begin
        report(sent_errors, $sformatf("sent position %0d: no dec_start at edge %0d", i, at));
        continue;
      end
      if (seen_fail[at])
        continue;
      for (int k = 0; k < OUTPUT_BEATS; k++)
        received[16 * k +: 16] = seen_data[at + k];
      sent_compared++;
      if (received !== bits)
        report(sent_errors, $sformatf("position sent from edge %0d without dec_fail: %0d of %0d bits differ from those sent",
               at, $countones(received ^ bits), INFO_BITS));
    end
  endfunction

  // Throughput from the first to the last position sent
  function automatic void print_figures();
    int first;
    int last;
    int sent;
    first = -1;
    last = -1;
    sent = 0;
    foreach (seen_start[e])
      if (seen_start[e]) begin
        if (first < 0) first = e;
        last = e;
        sent++;
      end
    if (sent < 2 || positions_checked == 0) begin
      report(stream_errors, "too few positions sent to measure throughput and latency");
      return;
    end
    $display("FIGURE info_mbps %0.2f", real'(INFO_BITS * (sent - 1)) / (real'(last - first) * period_ns) * 1000.0);
    $display("FIGURE latency_cycles %0d", latency_worst);
  endfunction

  // Main sequence
  initial begin
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    llr_valid = 1'b0;
    llr_data = '0;
    llr_start = 1'b0;
    llr_restart = 1'b0;
    llr_tag = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    noise = 64'h9E37_79B9_7F4A_7C15;
    errors = 0;
    output_errors = 0;
    axi_errors = 0;
    stream_errors = 0;
    sent_errors = 0;
    sent_compared = 0;
    sent_count = 0;
    beats_compared = 0;
    transfers_checked = 0;
    beats_left = 0;
    head_left = 0;
    position_start = 0;
    position_tag = '0;
    position_fail = 1'b0;
    write_due = -1;
    read_due = -1;
    read_from = 0;
    address_held = 1'b0;
    data_held = 1'b0;

    period_ns = period_from_plusargs();
    drive_ns = period_ns * 0.15;
    figures = $test$plusargs("figures");
    held_phases = $test$plusargs("held_phases");
    check_sent = $test$plusargs("sent");
    if (!$value$plusargs("case=%s", case_name))
      fail_now("no +case=NAME given");
    load_case();

    fork
      begin
        #(real'(last_edge + START_RESET_CYCLES + 1000) * period_ns);
        fail_now("watchdog: the run did not finish");
      end
    join_none

    // Both resets held over the start, released just after an odd edge
    repeat (START_RESET_CYCLES) @(posedge core_clk);

    for (int e = 0; e <= last_edge; e++) begin
      #(drive_ns);
      drive_edge(e);
      @(negedge core_clk);
      check_output(e);
      if (e % 2 == 0)
        check_axi(e);
      @(posedge core_clk);
    end

    check_positions();
    if (check_sent) begin
      check_sent_bits();
      if (sent_compared == 0)
        report(sent_errors, "no position left without dec_fail to compare with the bits sent");
      $display("%0d positions without dec_fail compared with the bits sent", sent_compared);
    end
    if (figures)
      print_figures();
    $display("%0d output beats and %0d AXI transfers compared, %0d positions checked for latency",
             beats_compared, transfers_checked, positions_checked);
    $display("errors: %0d output, %0d AXI, %0d stream, %0d sent", output_errors, axi_errors, stream_errors,
             sent_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
