// Gannet-CFR ingress reset testbench
//
// rst_n falls in mid-traffic. Once the block is in reset, the first beat of the second case, which carries a
// strobe, is offered with s_axis_tvalid high, and it stays offered through the release of rst_n. The release
// falls at +phase percent of the clk period after a rising edge. The bench checks that s_axis_tready is low at
// the first two clk edges after the pin rises, that the offered beat is taken only once s_axis_tready is high,
// and that the second case's egress is bit-exact against the model, so that the beat taken first is beat 0 of
// its symbol: a beat taken by the block before s_axis_tready rises would shift every later sample by one.
//
// Run options:
//   +case=NAME    case before the reset, whose egress before the reset must be a prefix of its expect.hex
//   +case2=NAME   case after the reset, whose first beat is offered through the reset; its setup.hex is empty
//   +phase=P      release of rst_n at P percent of the clk period after a rising edge (1 to 99)
//   +gap=N        idle cycles after each ingress beat
//   +bp=N         egress backpressure in stretches of 1 to N cycles
//   +reset_pclk=N rst_n low for N pclk periods (at least 4)
//   +cut=N        rst_n falls when N beats of the first case are left to send

module gannet_cfr_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // stream timing
  localparam int DELAY_BEATS = 4256;
  localparam int RELEASE_CYCLES = 8;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int NOT_READY_EDGES = 2;

  // case file limits
  localparam int MAX_BEATS = 65536;
  localparam int MAX_OP_WORDS = 32768;

  // watchdog bounds
  localparam int IDLE_LIMIT_CYCLES = 150000;
  localparam int APB_WAIT_LIMIT = 20000;
  localparam int BUSY_POLL_LIMIT = 2000;
  localparam int READY_LIMIT_EDGES = 64;

  // clocks
  localparam realtime PCLK_PERIOD_NS = 10.0;
  localparam int MIN_RESET_PCLK = 4;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h4743_4652;

  // operation kinds of the case files
  localparam int OP_WRITE = 1;
  localparam int OP_WRITE_ERROR = 2;
  localparam int OP_READ = 3;
  localparam int OP_READ_ERROR = 4;
  localparam int OP_READ_KEEP = 5;
  localparam int OP_READ_SAME = 6;
  localparam int OP_READ_AT_LEAST = 7;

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
  int    phase_pct = 50;
  int    gap_cycles = 0;
  int    backpressure = 0;
  int    reset_pclk = 5;
  int    cut_beats = 8;
  real   period_ns = 0.813802;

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
  int first_strobe = -1;

  // ingress state
  longint accept_edge [0:MAX_BEATS];
  int ingress_count = 0;
  bit traffic_done = 1'b0;
  bit traffic_start = 1'b0;
  bit traffic_running = 1'b0;
  bit traffic_abort = 1'b0;

  // reset state
  bit      released = 1'b0;
  longint  release_edges = 0;
  longint  first_take_edge = -1;
  realtime fall_time;
  realtime release_time;

  // egress state
  bit          monitor_on = 1'b0;
  int          egress_taken = 0;
  bit          egress_held = 1'b0;
  logic [31:0] held_data = '0;

  // clock, progress and watchdog
  longint cycle = 0;
  longint last_progress = 0;
  longint deadline = 0;
  int     reset_low_cycles = 0;
  bit     outputs_judged = 1'b0;

  // backpressure pattern
  int          pattern_remaining = 0;
  bit          pattern_level = 1'b1;
  logic [31:0] pattern_state = 32'h2545_F491;

  // APB master state
  realtime apb_free_time = -1.0;

  // values kept by OP_READ_KEEP, by address
  logic [31:0] kept_value [logic [15:0]];

  function automatic string response_text(input bit error);
    return error ? "pslverr" : "OKAY";
  endfunction

  // report a failure and stop
  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0.3f ns, cycle %0d, case %s)", message, $realtime, cycle, case_name);
    $fatal(1, "testbench check failed");
  endtask

  // core clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, phase unrelated to clk
  initial begin
    #3.217;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // clk edges after the release of rst_n
  always @(posedge clk)
    if (released)
      release_edges <= release_edges + 1;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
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
    if (traffic_count == 0 || traffic_count > MAX_BEATS || expected_count > MAX_BEATS)
      fail($sformatf("case %s has no beats or more than %0d", name, MAX_BEATS));
    if (3 * setup_count >= MAX_OP_WORDS || 4 * during_count >= MAX_OP_WORDS || 3 * final_count >= MAX_OP_WORDS)
      fail($sformatf("case %s has more operations than the bench holds", name));
    for (int op = 1; op < during_count; op++)
      if (during_words[4 * op + 1] < during_words[4 * op - 3])
        fail($sformatf("case %s: during.hex entry %0d is out of beat order", name, op));
    first_strobe = -1;
    for (int index = 0; index < traffic_count && first_strobe < 0; index++)
      if (traffic[index + 1][40])
        first_strobe = index;
    if (first_strobe < 0)
      fail($sformatf("case %s has no strobe", name));
    if (expected_count != (traffic_count - first_strobe > DELAY_BEATS ? traffic_count - first_strobe - DELAY_BEATS : 0))
      fail($sformatf("case %s: expect.hex holds %0d beats but the traffic releases %0d", name, expected_count,
                     traffic_count - first_strobe - DELAY_BEATS));
    deadline = cycle + 64'd300000 + 64'd40 * longint'(setup_count + during_count + final_count)
             + longint'(traffic_count) * longint'(gap_cycles + 1) * longint'(backpressure > 0 ? 3 : 1);
    $display("case %s: %0d beats, first strobe at beat %0d, %0d egress beats, %0d setup, %0d during, %0d final operations",
             name, traffic_count, first_strobe, expected_count, setup_count, during_count, final_count);
  endtask

  // APB master: setup and access phases
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    if ($realtime != apb_free_time) begin
      @(posedge pclk);
      #1.0;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'hDEAD_BEEF;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if ($isunknown(pready))
        fail($sformatf("pready unknown during an APB access to 0x%04h", address));
      if (pready)
        break;
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("APB access to 0x%04h did not complete within %0d pclk cycles", address, APB_WAIT_LIMIT));
    end
    read_data = prdata;
    error = pslverr;
    if ($isunknown(pslverr))
      fail($sformatf("pslverr unknown at the end of an APB access to 0x%04h", address));
    @(posedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    apb_free_time = $realtime;
    last_progress = cycle;
  endtask

  // one case file operation, checked by kind
  task automatic apply_op(input int kind, input logic [15:0] address, input logic [31:0] data, input string origin);
    logic [31:0] read_data;
    bit error;
    bit write;
    write = (kind == OP_WRITE || kind == OP_WRITE_ERROR);
    if (kind < OP_WRITE || kind > OP_READ_AT_LEAST)
      fail($sformatf("%s: unknown operation kind %0d", origin, kind));
    if (kind == OP_READ_SAME && !kept_value.exists(address))
      fail($sformatf("%s: no value of 0x%04h kept to compare with", origin, address));
    apb_access(write, address, data, read_data, error);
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
      end
      OP_READ_SAME: if (error || read_data !== kept_value[address])
        fail($sformatf("%s: read of 0x%04h gave 0x%08h with %s, expected the kept 0x%08h with OKAY", origin,
                       address, read_data, response_text(error), kept_value[address]));
      OP_READ_AT_LEAST: if (error || $isunknown(read_data) || read_data < data)
        fail($sformatf("%s: read of 0x%04h gave 0x%08h with %s, expected at least 0x%08h with OKAY", origin,
                       address, read_data, response_text(error), data));
      default: if (!error)
        fail($sformatf("%s: read of 0x%04h answered OKAY (0x%08h), expected pslverr", origin, address, read_data));
    endcase
  endtask

  task automatic apply_ops(input string file_name, ref logic [31:0] words [0:MAX_OP_WORDS], input int count);
    for (int op = 0; op < count; op++)
      apply_op(int'(words[3 * op + 1]), words[3 * op + 2][15:0], words[3 * op + 3],
               $sformatf("%s entry %0d", file_name, op));
  endtask

  // during.hex in beat order
  task automatic run_during();
    for (int op = 0; op < during_count; op++) begin
      wait (ingress_count >= int'(during_words[4 * op + 1]) || traffic_done);
      apply_op(int'(during_words[4 * op + 2]), during_words[4 * op + 3][15:0], during_words[4 * op + 4],
               $sformatf("during.hex entry %0d (beat %0d)", op, during_words[4 * op + 1]));
    end
  endtask

  task automatic wait_engine_idle();
    logic [31:0] status;
    bit error;
    for (int poll = 0; poll < BUSY_POLL_LIMIT; poll++) begin
      apb_access(1'b0, ADDR_STATUS, '0, status, error);
      if (error)
        fail("read of STATUS answered pslverr");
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

  task automatic offer(input logic [40:0] word);
    s_axis_tvalid = 1'b1;
    sym_strobe = word[40];
    sym_num = word[39:32];
    s_axis_tdata = word[31:0];
  endtask

  // ingress: one beat every gap + 1 cycles, tvalid held until tready
  task automatic drive_traffic();
    for (int index = 0; index < traffic_count; index++) begin
      forever begin
        @(negedge clk);
        if (traffic_abort)
          return;
        offer(traffic[index + 1]);
        if (s_axis_tready === 1'b1)
          break;
      end
      accept_edge[index] = cycle + 1;
      if (released && first_take_edge < 0)
        first_take_edge = release_edges + 1;
      ingress_count = index + 1;
      last_progress = cycle;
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

  initial begin
    forever begin
      wait (traffic_start);
      traffic_start = 1'b0;
      traffic_running = 1'b1;
      drive_traffic();
      traffic_running = 1'b0;
    end
  end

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
    bit source_in;
    beat = egress_taken;
    source = first_strobe + DELAY_BEATS + beat;
    source_in = source < ingress_count && accept_edge[source] < edge_next;
    if (egress_held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data))
      fail($sformatf("egress beat %0d: tvalid or tdata changed before its handshake (0x%08h, tvalid %b)", beat,
                     m_axis_tdata, m_axis_tvalid));
    egress_held = 1'b0;
    if (m_axis_tvalid) begin
      if (beat >= expected_count)
        fail($sformatf("egress beat %0d (0x%08h) beyond the %0d expected beats", beat, m_axis_tdata, expected_count));
      if (!source_in)
        fail($sformatf("egress beat %0d (0x%08h) before ingress beat %0d", beat, m_axis_tdata, source));
      if (m_axis_tready) begin
        if (m_axis_tdata !== expected_beats[beat + 1])
          fail($sformatf("egress beat %0d: got 0x%08h, expected 0x%08h (I %0d Q %0d, expected I %0d Q %0d)", beat,
                         m_axis_tdata, expected_beats[beat + 1], $signed(m_axis_tdata[15:0]),
                         $signed(m_axis_tdata[31:16]), $signed(expected_beats[beat + 1][15:0]),
                         $signed(expected_beats[beat + 1][31:16])));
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
    else if (source_in && edge_next >= accept_edge[source] + longint'(RELEASE_CYCLES))
      fail($sformatf("egress beat %0d not valid %0d cycles after ingress beat %0d (accepted at cycle %0d)", beat,
                     RELEASE_CYCLES, source, accept_edge[source]));
  endtask

  // Inputs change and outputs are sampled at the falling edge of clk, half a cycle from the DUT's registers.
  always @(negedge clk) begin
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
    m_axis_tready = next_tready();
    if (monitor_on && rst_n === 1'b1)
      check_egress(cycle + 1);
    if (cycle - last_progress > longint'(IDLE_LIMIT_CYCLES))
      fail($sformatf("no progress for %0d cycles (ingress %0d of %0d, egress %0d of %0d)", IDLE_LIMIT_CYCLES,
                     ingress_count, traffic_count, egress_taken, expected_count));
    if (deadline > 0 && cycle > deadline)
      fail($sformatf("run exceeded its bound of %0d cycles (ingress %0d of %0d, egress %0d of %0d)", deadline,
                     ingress_count, traffic_count, egress_taken, expected_count));
  end

  // rst_n in mid-traffic, the second case's first beat offered through it, and the release at the run's phase
  task automatic core_reset_with_beat();
    logic ready_edge1;
    logic ready_edge2;
    logic [40:0] first_word;

    // fall when cut_beats beats are left, with the traffic still offered
    wait (ingress_count >= traffic_count - cut_beats);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    fall_time = $realtime;
    monitor_on = 1'b0;
    $display("reset: rst_n asserted at %0.3f ns after ingress beat %0d of %0d of case %s", fall_time, ingress_count,
             traffic_count, case_name);
    $display("reset: %0d of %0d egress beats matched before the reset", egress_taken, expected_count);

    // offer the first case's beats until the block is in reset, then the second case's first beat
    wait (reset_low_cycles > RESET_SETTLE_CYCLES);
    traffic_abort = 1'b1;
    wait (!traffic_running);
    $display("reset: %0d beats of case %s taken, block in reset at %0.3f ns", ingress_count, case_name, $realtime);
    case_name = second_case_name;
    load_case(case_name);
    if (setup_count != 0 || first_strobe != 0)
      fail($sformatf("case %s must start with a strobe and have no setup", case_name));
    first_word = traffic[1];
    @(negedge clk);
    offer(first_word);
    $display("reset: beat 0 of case %s (strobe %0d, sym_num %0d) offered from %0.3f ns", case_name, first_word[40],
             first_word[39:32], $realtime);

    // hold rst_n for reset_pclk pclk periods, then release at the phase after a rising clk edge
    if (fall_time + reset_pclk * PCLK_PERIOD_NS > $realtime)
      #(fall_time + reset_pclk * PCLK_PERIOD_NS - $realtime);
    @(posedge clk);
    #(period_ns * real'(phase_pct) / 100.0);
    if (s_axis_tvalid !== 1'b1 || s_axis_tdata !== first_word[31:0] || sym_strobe !== first_word[40])
      fail("the offered beat changed during the reset");
    ingress_count = 0;
    traffic_done = 1'b0;
    traffic_abort = 1'b0;
    egress_taken = 0;
    egress_held = 1'b0;
    last_progress = cycle;
    rst_n = 1'b1;
    released = 1'b1;
    release_time = $realtime;
    $display("reset: rst_n released at %0.3f ns, %0d%% of the clk period after a rising edge, held %0.1f ns",
             release_time, phase_pct, release_time - fall_time);

    // s_axis_tready as the first two clk edges after the pin rises sample it: it changes only at a rising edge
    ready_edge1 = s_axis_tready;
    traffic_start = 1'b1;
    monitor_on = 1'b1;
    @(posedge clk);
    #(period_ns / 2.0);
    ready_edge2 = s_axis_tready;
    if (ready_edge1 !== 1'b0 || ready_edge2 !== 1'b0)
      fail($sformatf("s_axis_tready is %b and %b at the first two clk edges after rst_n rises, expected low",
                     ready_edge1, ready_edge2));
    $display("reset: s_axis_tready low at the first %0d clk edges after the release", NOT_READY_EDGES);

    // the offered beat is taken once s_axis_tready is high
    wait (first_take_edge >= 0 || release_edges > READY_LIMIT_EDGES);
    if (first_take_edge < 0)
      fail($sformatf("beat 0 not taken within %0d clk edges of the release", READY_LIMIT_EDGES));
    if (first_take_edge <= NOT_READY_EDGES)
      fail($sformatf("beat 0 taken at clk edge %0d after the release", first_take_edge));
    $display("reset: beat 0 of case %s taken at clk edge %0d after the release", case_name, first_take_edge);
  endtask

  // main sequence
  initial begin
    logic [31:0] value;
    bit error;

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    if (!$value$plusargs("case2=%s", second_case_name))
      fail("no +case2=NAME given");
    void'($value$plusargs("phase=%d", phase_pct));
    void'($value$plusargs("gap=%d", gap_cycles));
    void'($value$plusargs("bp=%d", backpressure));
    void'($value$plusargs("reset_pclk=%d", reset_pclk));
    void'($value$plusargs("cut=%d", cut_beats));
    if (phase_pct < 1 || phase_pct > 99)
      fail($sformatf("+phase=%0d is not 1 to 99", phase_pct));
    if (reset_pclk < MIN_RESET_PCLK)
      fail($sformatf("+reset_pclk=%0d is below %0d", reset_pclk, MIN_RESET_PCLK));
    if (cut_beats < RESET_SETTLE_CYCLES + 1)
      fail($sformatf("+cut=%0d leaves too few beats to offer until the block is in reset", cut_beats));
    $display("bench: case %s, then case %s after the reset, release phase %0d%%, gap %0d, backpressure %0d",
             case_name, second_case_name, phase_pct, gap_cycles, backpressure);

    // release the power-up resets apart
    drive_ingress_idle();
    m_axis_tready = 1'b1;
    repeat (16) @(negedge clk);
    #0.21;
    rst_n = 1'b1;
    #7.3;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    apb_access(1'b0, ADDR_ID, '0, value, error);
    if (error || value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h with %s, expected 0x%08h", value, response_text(error), ID_VALUE));

    // the first case up to the reset
    load_case(case_name);
    if (cut_beats >= traffic_count)
      fail($sformatf("+cut=%0d leaves no traffic before the reset", cut_beats));
    apply_ops("setup.hex", setup_words, setup_count);
    $display("setup: %0d operations applied", setup_count);
    ingress_count = 0;
    egress_taken = 0;
    monitor_on = 1'b1;
    traffic_start = 1'b1;
    core_reset_with_beat();

    // the second case from its first beat
    run_during();
    wait (traffic_done);
    $display("traffic: all %0d beats sent at cycle %0d", traffic_count, cycle);
    wait (egress_taken == expected_count);
    repeat (4 * RELEASE_CYCLES) @(negedge clk);
    wait_engine_idle();
    apply_ops("final.hex", final_words, final_count);
    $display("final: %0d operations applied", final_count);
    $display("bench: %0d egress beats of case %s matched", expected_count, case_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
