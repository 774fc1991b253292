// Gannet-CFR top-level testbench

module gannet_cfr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // stream timing
  localparam int DELAY_BEATS = 4256;
  localparam int RELEASE_CYCLES = 8;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int READ_AFTER_RELEASE = 16;

  // case file limits
  localparam int MAX_BEATS = 65536;
  localparam int MAX_OP_WORDS = 32768;

  // watchdog bounds
  localparam int IDLE_LIMIT_CYCLES = 150000;
  localparam int APB_WAIT_LIMIT = 20000;
  localparam int BUSY_POLL_LIMIT = 2000;

  // reset events
  localparam realtime CORE_RESET_NS = 2000.0;
  localparam int APB_HOLD_CYCLES = 6;
  localparam int APB_RESET_CYCLES = 30;
  localparam realtime PCLK_PERIOD_NS = 10.0;
  localparam realtime PRESET_EDGE_NS = 0.3;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_WINDOW = 16'h0008;
  localparam logic [15:0] ADDR_LANES = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_SYMBOL_CYCLES = 16'h002C;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0030;
  localparam logic [15:0] ADDR_SYMBOL_PEAKS = 16'h0034;
  localparam logic [31:0] ID_VALUE = 32'h4743_4652;

  // operation kinds of the case files
  localparam int OP_WRITE = 1;
  localparam int OP_WRITE_ERROR = 2;
  localparam int OP_READ = 3;
  localparam int OP_READ_ERROR = 4;
  localparam int OP_READ_KEEP = 5;
  localparam int OP_READ_SAME = 6;
  localparam int OP_READ_AT_LEAST = 7;
  localparam int APB_RESET_OPS = 5;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        sym_strobe = 1'b0;
  logic [7:0]  sym_num = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  gannet_cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .sym_strobe    (sym_strobe),
    .sym_num       (sym_num),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string case_name = "";
  string second_case_name = "";
  string reset_kind = "";
  int    reset_beat = 0;
  int    gap_cycles = 0;
  int    backpressure = 0;
  bit    figures = 1'b0;

  // case contents, entry counts at index 0
  logic [40:0] traffic [0:MAX_BEATS];
  logic [31:0] expected_beats [0:MAX_BEATS];
  logic [31:0] setup_words [0:MAX_OP_WORDS];
  logic [31:0] during_words [0:MAX_OP_WORDS];
  logic [31:0] final_words [0:MAX_OP_WORDS];
  int traffic_count = 0;
  int expected_count = 0;
  int setup_count = 0;
  int during_count = 0;
  int final_count = 0;

  // complete symbols of the case, by traffic index
  int first_strobe = -1;
  int symbol_start [$];
  int symbol_number [$];
  bit symbol_output_start [0:MAX_BEATS];

  // ingress state
  longint accept_edge [0:MAX_BEATS];
  int ingress_count = 0;
  bit traffic_done = 1'b0;
  bit traffic_start = 1'b0;
  bit traffic_running = 1'b0;
  bit core_reset_armed = 1'b0;
  realtime core_reset_time;
  bit apb_reset_armed = 1'b0;
  bit apb_reset_completed = 1'b0;
  bit presetn_watch = 1'b0;
  bit traffic_abort = 1'b0;

  // egress state
  bit          monitor_on = 1'b0;
  int          egress_taken = 0;
  bit          egress_held = 1'b0;
  logic [31:0] held_data = '0;
  longint      latency_max = -1;

  // clock, progress and watchdog
  longint cycle = 0;
  longint last_progress = 0;
  longint deadline = 0;
  int     reset_low_cycles = 0;
  bit     outputs_judged = 1'b0;
  int     ingress_report = 0;

  // backpressure pattern
  int          pattern_remaining = 0;
  bit          pattern_level = 1'b1;
  logic [31:0] pattern_state = 32'h2545_F491;

  // APB master state
  bit      apb_abort = 1'b0;
  bit      apb_active = 1'b0;
  realtime apb_free_time = -1.0;

  // engine figures
  longint symbol_cycles_max = -1;
  longint stall_cycles_at_max = -1;

  // values kept by OP_READ_KEEP, by address
  logic [31:0] kept_value [logic [15:0]];

  // text of an APB response
  function automatic string response_text(input bit error);
    return error ? "pslverr" : "OKAY";
  endfunction

  function automatic string direction_text(input bit write);
    return write ? "write" : "read";
  endfunction

  // report a failure and stop
  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0.3f ns, cycle %0d, case %s)", message, $realtime, cycle, case_name);
    $fatal(1, "testbench check failed");
  endtask

  // core clock from +period_ns
  initial begin
    real period_ns;
    period_ns = 0.813802;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, phase unrelated to clk
  initial begin
    #3.217;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load_case(input string name);
    string folder;
    int position;
    int length;
    bit in_symbol;
    folder = {"tests/cases/", name, "/"};

    // read the five files, counts in word 0
    traffic[0] = '0;
    expected_beats[0] = '0;
    setup_words[0] = '0;
    during_words[0] = '0;
    final_words[0] = '0;
    $readmemh({folder, "traffic.hex"}, traffic);
    $readmemh({folder, "expect.hex"}, expected_beats);
    $readmemh({folder, "setup.hex"}, setup_words);
    $readmemh({folder, "during.hex"}, during_words);
    $readmemh({folder, "final.hex"}, final_words);

    traffic_count = int'(traffic[0]);
    expected_count = int'(expected_beats[0]);
    setup_count = int'(setup_words[0]);
    during_count = int'(during_words[0]);
    final_count = int'(final_words[0]);
    if (traffic_count > MAX_BEATS || expected_count > MAX_BEATS)
      fail($sformatf("case %s has more than %0d beats", name, MAX_BEATS));
    if (3 * setup_count >= MAX_OP_WORDS || 4 * during_count >= MAX_OP_WORDS || 3 * final_count >= MAX_OP_WORDS)
      fail($sformatf("case %s has more operations than the bench holds", name));
    for (int op = 1; op < during_count; op++)
      if (during_words[4 * op + 1] < during_words[4 * op - 3])
        fail($sformatf("case %s: during.hex entry %0d is out of beat order", name, op));

    // find the complete symbols
    first_strobe = -1;
    symbol_start.delete();
    symbol_number.delete();
    for (int beat = 0; beat <= MAX_BEATS; beat++)
      symbol_output_start[beat] = 1'b0;
    in_symbol = 1'b0;
    position = 0;
    length = 0;
    for (int index = 0; index < traffic_count; index++) begin
      logic [40:0] word;
      word = traffic[index + 1];
      if (word[40]) begin
        if (first_strobe < 0)
          first_strobe = index;
        in_symbol = 1'b1;
        position = 0;
        length = (word[39:32] % 7 == 0) ? 2048 + 160 : 2048 + 144;
      end
      if (in_symbol) begin
        position++;
        if (position == length) begin
          symbol_start.push_back(index - length + 1);
          symbol_number.push_back(int'(traffic[index - length + 2][39:32]));
          symbol_output_start[index - length + 1 - first_strobe] = 1'b1;
          in_symbol = 1'b0;
        end
      end
    end

    // every position after the first strobe is released once
    if (expected_count != ((first_strobe < 0) ? 0 : (traffic_count - first_strobe > DELAY_BEATS ?
                                                     traffic_count - first_strobe - DELAY_BEATS : 0)))
      fail($sformatf("case %s: expect.hex holds %0d beats but the traffic releases %0d", name, expected_count,
                     traffic_count - first_strobe - DELAY_BEATS));

    // extend the total time bound
    deadline = cycle + 64'd300000 + 64'd100000 * longint'(symbol_start.size())
             + 64'd40 * longint'(setup_count) + 64'd40 * longint'(during_count) + 64'd40 * longint'(final_count)
             + longint'(traffic_count) * longint'(gap_cycles + 1) * longint'(backpressure > 0 ? 3 : 1);

    $display("case %s: %0d beats, first strobe at beat %0d, %0d complete symbols, %0d egress beats, %0d setup, %0d during, %0d final operations",
             name, traffic_count, first_strobe, symbol_start.size(), expected_count, setup_count, during_count,
             final_count);
  endtask

  // APB master: setup and access phases, abandoned under presetn
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;

    // start the setup phase, back to back with the previous transfer if possible
    if ($realtime != apb_free_time) begin
      @(posedge pclk);
      #1.0;
    end
    if (apb_abort) begin
      aborted = 1'b1;
      return;
    end
    apb_active = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'hDEAD_BEEF;

    // wait in the access phase for pready
    @(posedge pclk);
    #1.0;
    if (apb_abort) begin
      aborted = 1'b1;
      apb_active = 1'b0;
      return;
    end
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_abort) begin
        aborted = 1'b1;
        apb_active = 1'b0;
        return;
      end
      if ($isunknown(pready))
        fail($sformatf("pready unknown during an APB %s of 0x%04h", direction_text(write), address));
      if (pready)
        break;
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("APB %s of 0x%04h did not complete within %0d pclk cycles", direction_text(write),
                       address, APB_WAIT_LIMIT));
    end
    read_data = prdata;
    error = pslverr;
    if ($isunknown(pslverr))
      fail($sformatf("pslverr unknown at the end of an APB access to 0x%04h", address));
    apb_active = 1'b0;

    // release the bus after the completing edge
    @(posedge pclk);
    #1.0;
    if (!apb_abort) begin
      psel = 1'b0;
      penable = 1'b0;
    end
    apb_free_time = $realtime;
    last_progress = cycle;
  endtask

  // one case file operation, checked by kind
  task automatic apply_op(input int kind, input logic [15:0] address, input logic [31:0] data, input string origin,
                          input bit lenient = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit write;
    write = (kind == OP_WRITE || kind == OP_WRITE_ERROR);
    if (kind < OP_WRITE || kind > OP_READ_AT_LEAST)
      fail($sformatf("%s: unknown operation kind %0d", origin, kind));
    if (kind == OP_READ_SAME && !kept_value.exists(address))
      fail($sformatf("%s: no value of 0x%04h kept to compare with", origin, address));
    apb_access(write, address, data, read_data, error, aborted);
    if (aborted)
      fail($sformatf("%s: APB access to 0x%04h abandoned", origin, address));

    // accept a refused first access after a reset
    if (lenient)
      $display("%s: 0x%04h answered %s", origin, address, response_text(error));
    if (lenient && error)
      return;

    case (kind)
      OP_WRITE: if (error)
        fail($sformatf("%s: write 0x%08h to 0x%04h answered pslverr, expected OKAY", origin, data, address));
      OP_WRITE_ERROR: if (!error)
        fail($sformatf("%s: write 0x%08h to 0x%04h answered OKAY, expected pslverr", origin, data, address));
      OP_READ: if (error || read_data !== data)
        fail($sformatf("%s: read of 0x%04h gave 0x%08h with %s, expected 0x%08h with OKAY", origin, address,
                       read_data, response_text(error), data));
      OP_READ_KEEP: begin
        if (error || $isunknown(read_data))
          fail($sformatf("%s: read of 0x%04h gave 0x%08h with %s, expected a value with OKAY", origin, address,
                         read_data, response_text(error)));
        kept_value[address] = read_data;
        $display("%s: 0x%04h reads 0x%08h, kept", origin, address, read_data);
      end
      OP_READ_SAME: begin
        if (error || read_data !== kept_value[address])
          fail($sformatf("%s: read of 0x%04h gave 0x%08h with %s, expected the kept 0x%08h with OKAY", origin,
                         address, read_data, response_text(error), kept_value[address]));
        $display("%s: 0x%04h still reads 0x%08h", origin, address, read_data);
      end
      OP_READ_AT_LEAST: begin
        if (error || $isunknown(read_data) || read_data < data)
          fail($sformatf("%s: read of 0x%04h gave 0x%08h with %s, expected at least 0x%08h with OKAY", origin,
                         address, read_data, response_text(error), data));
        $display("%s: 0x%04h reads %0d, at least %0d", origin, address, read_data, data);
      end
      default: if (!error)
        fail($sformatf("%s: read of 0x%04h answered OKAY (0x%08h), expected pslverr", origin, address, read_data));
    endcase
    if (!write && address == ADDR_SYMBOL_CYCLES && longint'(read_data) > symbol_cycles_max)
      symbol_cycles_max = longint'(read_data);
  endtask

  task automatic apply_ops(input string file_name, ref logic [31:0] words [0:MAX_OP_WORDS], input int count);
    for (int op = 0; op < count; op++)
      apply_op(int'(words[3 * op + 1]), words[3 * op + 2][15:0], words[3 * op + 3],
               $sformatf("%s entry %0d", file_name, op));
  endtask

  task automatic apply_during(input int op, input string origin);
    apply_op(int'(during_words[4 * op + 2]), during_words[4 * op + 3][15:0], during_words[4 * op + 4], origin);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, value, error, aborted);
    if (error || aborted)
      fail($sformatf("read of 0x%04h answered pslverr", address));
  endtask

  // engine figures of the last processed symbol
  task automatic read_engine_figures(input string label);
    logic [31:0] engine;
    logic [31:0] stall;
    logic [31:0] peaks;
    read_register(ADDR_SYMBOL_CYCLES, engine);
    read_register(ADDR_STALL_CYCLES, stall);
    read_register(ADDR_SYMBOL_PEAKS, peaks);
    if (engine[31:17] != 0 || stall[31:16] != 0 || (peaks & 32'hC0C0_C0C0) != 0)
      fail($sformatf("%s: reserved bits set in SYMBOL_CYCLES 0x%08h, STALL_CYCLES 0x%08h or SYMBOL_PEAKS 0x%08h",
                     label, engine, stall, peaks));
    for (int iteration = 0; iteration < 4; iteration++)
      if (peaks[8 * iteration +: 6] > 32)
        fail($sformatf("%s: SYMBOL_PEAKS 0x%08h counts more than 32 peaks", label, peaks));
    if (stall > engine)
      fail($sformatf("%s: STALL_CYCLES %0d above SYMBOL_CYCLES %0d", label, stall, engine));
    if (longint'(engine) > symbol_cycles_max || (longint'(engine) == symbol_cycles_max && stall_cycles_at_max < 0)) begin
      symbol_cycles_max = longint'(engine);
      stall_cycles_at_max = longint'(stall);
    end
    $display("%s: SYMBOL_CYCLES %0d, STALL_CYCLES %0d, SYMBOL_PEAKS 0x%08h", label, engine, stall, peaks);
  endtask

  // wait for the engine to go idle
  task automatic wait_engine_idle();
    logic [31:0] status;
    for (int poll = 0; poll < BUSY_POLL_LIMIT; poll++) begin
      read_register(ADDR_STATUS, status);
      if (!status[1])
        return;
      repeat (20) @(posedge pclk);
    end
    fail($sformatf("ENGINE_BUSY still set after %0d polls", BUSY_POLL_LIMIT));
  endtask

  // idle values on the ingress, with a strobe that must be ignored
  task automatic drive_ingress_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = ~s_axis_tdata;
    sym_strobe = 1'b1;
    sym_num = 8'd200;
  endtask

  // ingress: one beat every gap + 1 cycles, tvalid held until tready
  task automatic drive_traffic();
    for (int index = 0; index < traffic_count; index++) begin
      logic [40:0] word;
      word = traffic[index + 1];
      forever begin
        @(negedge clk);
        if (traffic_abort)
          return;
        s_axis_tvalid = 1'b1;
        sym_strobe = word[40];
        sym_num = word[39:32];
        s_axis_tdata = word[31:0];
        if (s_axis_tready === 1'b1)
          break;
      end
      accept_edge[index] = cycle + 1;
      ingress_count = index + 1;
      last_progress = cycle;
      if (ingress_count >= ingress_report + 4096) begin
        ingress_report = ingress_count;
        $display("progress: %0d of %0d ingress beats, %0d of %0d egress beats, cycle %0d", ingress_count,
                 traffic_count, egress_taken, expected_count, cycle);
      end
      repeat (gap_cycles) begin
        @(negedge clk);
        if (traffic_abort)
          return;
        drive_ingress_idle();
      end
    end
    @(negedge clk);
    if (!traffic_abort)
      drive_ingress_idle();
    traffic_done = 1'b1;
  endtask

  // egress backpressure: stretches of 1 to N cycles, low and high in turn
  function automatic bit next_tready();
    if (backpressure <= 0)
      return 1'b1;
    if (pattern_remaining == 0) begin
      pattern_state ^= pattern_state << 13;
      pattern_state ^= pattern_state >> 17;
      pattern_state ^= pattern_state << 5;
      pattern_level = !pattern_level;
      pattern_remaining = 1 + int'(pattern_state % backpressure);
    end
    pattern_remaining--;
    return pattern_level;
  endfunction

  // egress: order, data, hold while stalled, release window
  task automatic check_egress(input longint edge_next);
    int beat;
    int source;
    bit released;
    beat = egress_taken;
    source = first_strobe + DELAY_BEATS + beat;
    released = first_strobe >= 0 && source < ingress_count && accept_edge[source] < edge_next;

    if (egress_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data))
      fail($sformatf("egress beat %0d: tvalid or tdata changed before its handshake (0x%08h, tvalid %b)", beat,
                     m_axis_tdata, m_axis_tvalid));
    egress_held = 1'b0;

    if (m_axis_tvalid) begin
      if (beat >= expected_count)
        fail($sformatf("egress beat %0d (0x%08h) beyond the %0d expected beats", beat, m_axis_tdata, expected_count));
      if (!released)
        fail($sformatf("egress beat %0d (0x%08h) before ingress beat %0d, D = %0d beats after the first strobe",
                       beat, m_axis_tdata, source, DELAY_BEATS));
      if (m_axis_tready) begin
        if (m_axis_tdata !== expected_beats[beat + 1])
          fail($sformatf("egress beat %0d: got 0x%08h, expected 0x%08h (I %0d Q %0d, expected I %0d Q %0d)", beat,
                         m_axis_tdata, expected_beats[beat + 1], $signed(m_axis_tdata[15:0]),
                         $signed(m_axis_tdata[31:16]), $signed(expected_beats[beat + 1][15:0]),
                         $signed(expected_beats[beat + 1][31:16])));
        if (symbol_output_start[beat] && edge_next - accept_edge[first_strobe + beat] > latency_max)
          latency_max = edge_next - accept_edge[first_strobe + beat];
        egress_taken = beat + 1;
        last_progress = cycle;
        if (egress_taken % 4096 == 0 || egress_taken == expected_count)
          $display("progress: %0d of %0d egress beats checked, cycle %0d", egress_taken, expected_count, cycle);
      end
      else begin
        egress_held = 1'b1;
        held_data = m_axis_tdata;
      end
    end
    else if (released && edge_next >= accept_edge[source] + longint'(RELEASE_CYCLES))
      fail($sformatf("egress beat %0d not valid %0d cycles after ingress beat %0d (accepted at cycle %0d)", beat,
                     RELEASE_CYCLES, source, accept_edge[source]));
  endtask

  // Inputs change and outputs are sampled at the falling edge of clk, half a cycle from the DUT's
  // registers, to avoid races in every simulator. This relies on s_axis_tready and m_axis_tvalid
  // having no path from the inputs driven here.
  always @(negedge clk) begin
    longint edge_next;
    edge_next = cycle + 1;

    // check outputs under rst_n
    if (rst_n === 1'b0)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;
    if (reset_low_cycles > RESET_SETTLE_CYCLES) begin
      outputs_judged = 1'b1;
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b while rst_n is asserted", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b while rst_n is asserted", m_axis_tvalid));
    end
    else if (outputs_judged && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)))
      fail($sformatf("s_axis_tready %b or m_axis_tvalid %b unknown", s_axis_tready, m_axis_tvalid));

    // drive tready and check the egress
    m_axis_tready = next_tready();
    if (monitor_on && rst_n === 1'b1)
      check_egress(edge_next);

    // check progress
    if (cycle - last_progress > longint'(IDLE_LIMIT_CYCLES))
      fail($sformatf("no progress for %0d cycles (ingress %0d of %0d, egress %0d of %0d)", IDLE_LIMIT_CYCLES,
                     ingress_count, traffic_count, egress_taken, expected_count));
    if (deadline > 0 && cycle > deadline)
      fail($sformatf("run exceeded its bound of %0d cycles (ingress %0d of %0d, egress %0d of %0d)", deadline,
                     ingress_count, traffic_count, egress_taken, expected_count));
  end

  // check pready under presetn, after the power-up reset
  always @(negedge pclk)
    if (presetn_watch && presetn === 1'b0 && pready !== 1'b0)
      fail($sformatf("pready is %b while presetn is asserted", pready));

  // rst_n with a write in flight, then the first access after it
  task automatic core_reset_event(input int op);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    realtime asserted_at;
    address = during_words[4 * op + 3][15:0];
    data = during_words[4 * op + 4];
    $display("reset: rst_n asserted at ingress beat %0d during a write of 0x%08h to 0x%04h", ingress_count, data,
             address);

    // assert rst_n just after the edge that samples the setup phase
    core_reset_armed = 1'b1;
    apb_access(1'b1, address, data, read_data, error, aborted);
    wait (!core_reset_armed);
    asserted_at = core_reset_time;
    $display("reset: write in flight ended with %s", response_text(error));
    $display("reset: %0d of %0d egress beats matched before the reset", egress_taken, expected_count);

    // present a beat that must not be taken
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    sym_strobe = 1'b1;
    sym_num = 8'd0;

    // check that host access is refused in reset
    repeat (4) @(posedge pclk);
    apply_op(OP_WRITE_ERROR, ADDR_WINDOW, 32'd5, "write during rst_n");
    apply_op(OP_READ_ERROR, ADDR_ID, 32'd0, "read during rst_n");
    #(CORE_RESET_NS - ($realtime - asserted_at));
    @(negedge clk);
    drive_ingress_idle();
    last_progress = cycle;

    // release between the clock edges
    #0.29;
    rst_n = 1'b1;
    $display("reset: rst_n released at %0.3f ns", $realtime);
  endtask

  // a write in the first cycle after presetn, expecting OKAY, then its read-back
  task automatic first_write_after_presetn(input int op, input string label);
    if (int'(during_words[4 * op + 2]) != OP_WRITE || int'(during_words[4 * op + 6]) != OP_READ)
      fail($sformatf("during.hex entries %0d and %0d must be a write and its read-back", op, op + 1));
    apply_during(op, {"first access after ", label});
    apply_during(op + 1, {"read-back after ", label});
    $display("reset: write of 0x%08h to 0x%04h in the first cycle after %s answered OKAY and read back",
             during_words[4 * op + 4], during_words[4 * op + 3][15:0], label);
  endtask

  // presetn while a table write waits for the engine, then a pulse with the bus idle
  task automatic apb_reset_event(input int op);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit completed;
    if (op + APB_RESET_OPS > during_count)
      fail($sformatf("the presetn event needs %0d during.hex entries from entry %0d", APB_RESET_OPS, op));
    address = during_words[4 * op + 3][15:0];
    data = during_words[4 * op + 4];
    completed = 1'b0;
    $display("reset: write of 0x%08h to 0x%04h at ingress beat %0d, presetn asserted while it waits", data,
             address, ingress_count);

    apb_reset_completed = 1'b0;
    apb_reset_armed = 1'b1;
    apb_access(1'b1, address, data, read_data, error, aborted);
    wait (!apb_reset_armed);
    completed = apb_reset_completed;
    if (completed)
      fail($sformatf("write to 0x%04h completed within %0d pclk cycles while its table was in use", address,
                     APB_HOLD_CYCLES));
    $display("reset: presetn asserted at %0.3f ns with the write waiting", $realtime);

    // hold, then release just before an edge and write in the first cycle
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD_NS - PRESET_EDGE_NS);
    presetn = 1'b1;
    apb_abort = 1'b0;
    $display("reset: presetn released at %0.3f ns, %0.1f ns before a pclk edge", $realtime, PRESET_EDGE_NS);
    first_write_after_presetn(op + 1, "presetn");
    repeat (8) @(posedge pclk);
    apply_op(OP_READ, ADDR_ID, ID_VALUE, "access after presetn");

    // pulse presetn with the bus idle, release just after an edge and write at once
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    presetn = 1'b0;
    $display("reset: presetn asserted at %0.3f ns with the bus idle", $realtime);
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #PRESET_EDGE_NS;
    presetn = 1'b1;
    apb_free_time = $realtime;
    $display("reset: presetn released at %0.3f ns, %0.1f ns after a pclk edge", $realtime, PRESET_EDGE_NS);
    first_write_after_presetn(op + 3, "the second presetn");
  endtask

  // during.hex, reset events and engine read-backs in beat order
  task automatic run_host(input bit reset_allowed, output bit core_reset_done);
    int op;
    int symbol;
    bit reset_pending;
    op = 0;
    symbol = 0;
    reset_pending = reset_allowed && (reset_kind == "core" || reset_kind == "apb");
    core_reset_done = 1'b0;
    forever begin
      int op_beat;
      int symbol_beat;
      op_beat = (op < during_count) ? int'(during_words[4 * op + 1]) : MAX_BEATS * 2;
      symbol_beat = (symbol < symbol_start.size()) ?
                    symbol_start[symbol] + DELAY_BEATS + READ_AFTER_RELEASE : MAX_BEATS * 2;
      if (symbol_beat >= traffic_count)
        symbol_beat = MAX_BEATS * 2;
      if (op_beat >= MAX_BEATS * 2 && symbol_beat >= MAX_BEATS * 2)
        return;

      if (op_beat <= symbol_beat) begin
        wait (ingress_count >= op_beat || traffic_done);
        if (reset_pending && op_beat >= reset_beat) begin
          reset_pending = 1'b0;
          if (reset_kind == "core") begin
            core_reset_event(op);
            core_reset_done = 1'b1;
            return;
          end
          apb_reset_event(op);
          op += APB_RESET_OPS;
        end
        else begin
          apply_during(op, $sformatf("during.hex entry %0d (beat %0d)", op, op_beat));
          op++;
        end
      end
      else begin
        wait (ingress_count >= symbol_beat);
        read_engine_figures($sformatf("symbol %0d (sym_num %0d, beat %0d)", symbol, symbol_number[symbol],
                                      symbol_start[symbol] - first_strobe));
        symbol++;
      end
    end
  endtask

  // one case: setup, traffic and host operations side by side
  task automatic run_case(input bit after_core_reset, output bit core_reset_done);
    ingress_count = 0;
    ingress_report = 0;
    traffic_done = 1'b0;
    traffic_abort = 1'b0;
    egress_taken = 0;
    egress_held = 1'b0;
    monitor_on = 1'b1;

    // apply setup, the first entry in the first pclk cycle after a core reset
    if (after_core_reset && setup_count > 0) begin
      apply_op(int'(setup_words[1]), setup_words[2][15:0], setup_words[3], "first access after rst_n", 1'b1);
      repeat (8) @(posedge pclk);
    end
    apply_ops("setup.hex", setup_words, setup_count);
    $display("setup: %0d operations applied", setup_count);

    wait (!traffic_running);
    traffic_start = 1'b1;
    run_host(!after_core_reset, core_reset_done);
    wait (!traffic_running);
  endtask

  // end of a case: all beats, engine idle, final.hex
  task automatic finish_case();
    wait (traffic_done);
    $display("traffic: all %0d beats sent at cycle %0d", traffic_count, cycle);
    wait (egress_taken == expected_count);
    repeat (4 * RELEASE_CYCLES) @(negedge clk);
    wait_engine_idle();
    if (figures)
      read_engine_figures("after traffic");
    apply_ops("final.hex", final_words, final_count);
    $display("final: %0d operations applied", final_count);
  endtask

  // traffic process, started by run_case

  initial begin
    forever begin
      wait (traffic_start);
      traffic_start = 1'b0;
      traffic_running = 1'b1;
      drive_traffic();
      traffic_running = 1'b0;
    end
  end

  // rst_n assertion just after the edge that samples the setup phase

  initial begin
    forever begin
      wait (core_reset_armed);
      wait (psel === 1'b1);
      @(posedge pclk);
      #0.6;
      rst_n = 1'b0;
      core_reset_time = $realtime;
      traffic_abort = 1'b1;
      monitor_on = 1'b0;
      core_reset_armed = 1'b0;
    end
  end

  // presetn assertion while the table write waits

  initial begin
    forever begin
      wait (apb_reset_armed);
      wait (penable === 1'b1);
      repeat (APB_HOLD_CYCLES) @(posedge pclk);
      #2.71;
      if (!apb_active)
        apb_reset_completed = 1'b1;
      else begin
        presetn = 1'b0;
        apb_abort = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
      end
      apb_reset_armed = 1'b0;
    end
  end

  // main sequence
  initial begin
    logic [31:0] value;
    bit core_reset_done;

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    void'($value$plusargs("case2=%s", second_case_name));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("reset_beat=%d", reset_beat));
    void'($value$plusargs("gap=%d", gap_cycles));
    void'($value$plusargs("bp=%d", backpressure));
    figures = $test$plusargs("figures");
    if (reset_kind != "" && reset_kind != "core" && reset_kind != "apb")
      fail($sformatf("unknown +reset=%s", reset_kind));
    if (reset_kind == "core" && second_case_name == "")
      fail("+reset=core needs +case2=NAME");
    $display("bench: case %s, gap %0d, backpressure %0d, reset %s", case_name, gap_cycles, backpressure,
             (reset_kind == "") ? string'("none") : reset_kind);

    // release the power-up resets apart
    drive_ingress_idle();
    m_axis_tready = 1'b1;
    last_progress = 0;
    repeat (16) @(negedge clk);
    #0.21;
    rst_n = 1'b1;
    #7.3;
    presetn = 1'b1;
    presetn_watch = 1'b1;
    repeat (8) @(posedge pclk);

    // read the identity registers
    read_register(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    read_register(ADDR_LANES, value);
    $display("bench: ID 0x%08h, LANES %0d", ID_VALUE, value);

    load_case(case_name);
    run_case(1'b0, core_reset_done);
    if (reset_kind == "core") begin
      if (!core_reset_done)
        fail("no during.hex entry at or after +reset_beat to carry the core reset");
      case_name = second_case_name;
      load_case(case_name);
      run_case(1'b1, core_reset_done);
    end
    finish_case();

    // print figures and verdict
    if (figures) begin
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
      $display("FIGURE stall_cycles %0d", stall_cycles_at_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("bench: %0d egress beats matched, largest symbol-to-output latency %0d cycles", expected_count,
             latency_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
