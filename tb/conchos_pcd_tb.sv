`timescale 1ns/1ps

// Top-level testbench of conchos_pcd. We drive the sample stream, the report port and the
// register port, keep our own copy of what software can see in the block, and hold every report
// to the reference model's word for its pulse, which we find through the tag.
module conchos_pcd_tb;

  import pcd_tb_pkg::*;

  // ports
  logic         clk_smp = 1'b0;
  logic         clk_reg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         pulse_present = 1'b0;
  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  conchos_pcd dut (
    .clk_smp       (clk_smp),
    .clk_reg       (clk_reg),
    .scan_clk      (scan_clk),
    .rst_smp_n     (rst_smp_n),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .pulse_present (pulse_present),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks

  real    smp_high_ns = 0.533;
  real    smp_low_ns = 0.534;
  longint smp_period_ps = 1067;
  longint smp_low_ps = 534;

  // Rising edge k of clk_smp comes at smp_low_ps + k * smp_period_ps, falling edges at whole periods.
  // A clock that is switched off stays low and keeps its phase.
  bit smp_clock_on = 1'b1;
  bit reg_clock_on = 1'b1;
  bit scan_clock_on = 1'b1;

  initial begin
    real period_ns;
    period_ns = 1.06667;
    void'($value$plusargs("period_ns=%f", period_ns));
    smp_period_ps = longint'(period_ns * 1000.0 + 0.5);
    smp_low_ps = smp_period_ps - smp_period_ps / 2;
    smp_high_ns = (smp_period_ps / 2) / 1000.0;
    smp_low_ns = smp_low_ps / 1000.0;
    forever begin
      #(smp_low_ns) clk_smp = smp_clock_on;
      #(smp_high_ns) clk_smp = 1'b0;
    end
  end

  // clk_reg, off the clk_smp grid
  initial begin
    #0.29;
    forever begin
      #4.0 clk_reg = reg_clock_on && !clk_reg;
    end
  end

  always #5.0 scan_clk = scan_clock_on && !scan_clk;

  // ------------------------------------------------------------------
  // Run control

  string  test_name = "workload";
  string  run_tests = "workload";
  bit     verbose = 1'b0;
  int     errors = 0;
  longint watchdog_ns = 400000;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // The time is read into a variable first, because a cast of $realtime itself loses the fraction.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, run_tests);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", run_tests));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    verbose = $test$plusargs("verbose");
    #(watchdog_ns * 1.0ns);
    $display("BENCH FAIL: watchdog, test %s still running after %0d ns", test_name, watchdog_ns);
    $finish;
  end

  // ------------------------------------------------------------------
  // Random numbers (xorshift)

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ------------------------------------------------------------------
  // Case files

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_PULSES = 2048;
  localparam int MAX_CONFIGS = 64;
  localparam int MAX_EXPECT = 1 << 15;
  localparam logic [127:0] MARK = 128'hA5C3_0F96_5A3C_F069_A5C3_0F96_5A3C_F069;

  logic [31:0]  case_sizes [3];
  logic [127:0] case_beats [MAX_BEATS];
  logic [127:0] case_pulses [MAX_PULSES];
  logic [511:0] case_config [MAX_CONFIGS];
  logic [63:0]  case_expect [MAX_EXPECT];
  logic [255:0] case_library [256];
  logic [7:0]   case_lengths [256];
  int           case_pulse_count = 0;
  int           case_config_count = 0;
  int           case_beat_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Case sets come from tests/cases/ unless +cases= names another folder, with its final slash
  function automatic string case_folder();
    string folder;
    folder = "tests/cases/";
    void'($value$plusargs("cases=%s", folder));
    return folder;
  endfunction

  task automatic load_case_set(input string name);
    string prefix;
    string suffix [7];
    prefix = {case_folder(), name, "_"};
    suffix = '{"sizes", "beats", "pulses", "config", "expect", "library", "lengths"};
    foreach (suffix[i]) begin
      if (!file_exists({prefix, suffix[i], ".hex"})) begin
        fail($sformatf("case file %s%s.hex is missing", prefix, suffix[i]));
        finish_run();
      end
    end

    for (int i = 0; i < 3; i++) case_sizes[i] = MARK[31:0];
    $readmemh({prefix, "sizes.hex"}, case_sizes);
    if (case_sizes[2] === MARK[31:0]) begin
      fail($sformatf("%ssizes.hex holds fewer than three lines", prefix));
      finish_run();
    end
    case_pulse_count = int'(case_sizes[0]);
    case_config_count = int'(case_sizes[1]);
    case_beat_count = int'(case_sizes[2]);
    if (case_pulse_count < 1 || case_pulse_count > MAX_PULSES || case_config_count < 1 ||
        case_config_count > MAX_CONFIGS || case_beat_count > MAX_BEATS ||
        case_pulse_count * case_config_count > MAX_EXPECT) begin
      fail($sformatf("case set %s is out of the bench's range: %0d pulses, %0d configurations, %0d beats",
                     name, case_pulse_count, case_config_count, case_beat_count));
      finish_run();
    end

    for (int i = 0; i < MAX_BEATS; i++) case_beats[i] = MARK;
    for (int i = 0; i < MAX_PULSES; i++) case_pulses[i] = MARK;
    for (int i = 0; i < MAX_CONFIGS; i++) case_config[i] = {4{MARK}};
    for (int i = 0; i < MAX_EXPECT; i++) case_expect[i] = MARK[63:0];
    for (int i = 0; i < 256; i++) case_library[i] = {2{MARK}};
    for (int i = 0; i < 256; i++) case_lengths[i] = 8'hFF;
    if (case_beat_count > 0) $readmemh({prefix, "beats.hex"}, case_beats);
    $readmemh({prefix, "pulses.hex"}, case_pulses);
    $readmemh({prefix, "config.hex"}, case_config);
    $readmemh({prefix, "expect.hex"}, case_expect);
    $readmemh({prefix, "library.hex"}, case_library);
    $readmemh({prefix, "lengths.hex"}, case_lengths);

    // line counts against the sizes
    if (case_beat_count > 0 && case_beats[case_beat_count - 1] === MARK) fail({prefix, "beats.hex is short"});
    if (case_beat_count < MAX_BEATS && case_beats[case_beat_count] !== MARK) fail({prefix, "beats.hex is long"});
    if (case_pulses[case_pulse_count - 1] === MARK) fail({prefix, "pulses.hex is short"});
    if (case_pulses[case_pulse_count] !== MARK) fail({prefix, "pulses.hex is long"});
    if (case_config[case_config_count - 1] === {4{MARK}}) fail({prefix, "config.hex is short"});
    if (case_expect[case_pulse_count * case_config_count - 1] === MARK[63:0]) fail({prefix, "expect.hex is short"});
    if (case_library[255] === {2{MARK}}) fail({prefix, "library.hex is short"});
    if (case_lengths[255] === 8'hFF) fail({prefix, "lengths.hex is short"});
    for (int p = 0; p < case_pulse_count; p++) begin
      if (!pulse_falls(p)) fail($sformatf("%spulses.hex line %0d: pulse_present does not fall after the last beat", prefix, p));
      if (pulse_first(p) + pulse_beats(p) > case_beat_count || pulse_config(p) >= case_config_count) begin
        fail($sformatf("%spulses.hex line %0d points outside the set", prefix, p));
      end
      for (int c = 0; c < case_config_count; c++) begin
        if (case_expect[p * case_config_count + c][63:48] != 16'h0) begin
          fail($sformatf("%sexpect.hex line %0d has a tag", prefix, p * case_config_count + c));
        end
      end
    end
    for (int i = 0; i < 256; i++) begin
      if (case_lengths[i] > 8'd64 || case_lengths[i] == 8'd1) fail($sformatf("%slengths.hex entry %0d is %0d", prefix, i, case_lengths[i]));
    end
    if (errors != 0) finish_run();
    note($sformatf("case set %s: %0d pulses, %0d configurations, %0d beats", name, case_pulse_count,
                   case_config_count, case_beat_count));
  endtask

  function automatic int pulse_first(input int p);
    return int'(case_pulses[p][127:96]);
  endfunction

  function automatic int pulse_beats(input int p);
    return int'(case_pulses[p][95:64]);
  endfunction

  function automatic bit pulse_tlast(input int p);
    return case_pulses[p][32];
  endfunction

  function automatic bit pulse_falls(input int p);
    return case_pulses[p][33];
  endfunction

  function automatic int pulse_config(input int p);
    return int'(case_pulses[p][31:0]);
  endfunction

  function automatic logic [63:0] model_report(input int p, input int c);
    return case_expect[p * case_config_count + c];
  endfunction

  // ------------------------------------------------------------------
  // What the bench knows of the block's state

  // Loops run to these variables rather than to constants, because the simulator
  // unrolls constant loops and then inlines the unrolled code at every call site.
  int register_count = CFG_REGS;
  int stage_words = 8;
  int group_lanes = 64;

  logic [31:0]  source_value [CFG_REGS];
  logic [511:0] shadow_word;
  logic [31:0]  stage_value [8];
  bit           stage_known [8];
  logic [255:0] library_value [256];
  bit           library_known [256];
  logic [6:0]   length_value [256];

  localparam logic [511:0] CONFIG_MASK = {98'h0, {414{1'b1}}};

  function automatic logic [511:0] source_word();
    logic [511:0] word;
    word = '0;
    for (int i = 0; i < register_count; i++) begin
      word = cfg_set_field(word, i, source_value[i]);
    end
    return word;
  endfunction

  // case configuration index, or -1
  function automatic int config_index(input logic [511:0] word);
    for (int c = 0; c < case_config_count; c++) begin
      if ((case_config[c] & CONFIG_MASK) == (word & CONFIG_MASK)) return c;
    end
    return -1;
  endfunction

  function automatic bit lengths_match_set();
    for (int i = 0; i < 256; i++) begin
      if (length_value[i] != case_lengths[i][6:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit lengths_all_zero();
    for (int i = 0; i < 256; i++) begin
      if (length_value[i] != 7'd0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // rows that some code reads
  function automatic bit row_needed(input int row);
    int group;
    int symbol;
    group = row / 64;
    symbol = row % 64;
    for (int lane = 0; lane < group_lanes; lane++) begin
      if (int'(case_lengths[64 * group + lane]) >= symbol + 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit library_matches_set();
    for (int row = 0; row < 256; row++) begin
      if (row_needed(row) && (!library_known[row] || library_value[row] != case_library[row])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // expected report, when predictable
  function automatic bit predict_report(input int p, input logic [511:0] config_word, output logic [63:0] word);
    int c;
    c = config_index(config_word);
    word = '0;
    if (c < 0) return 1'b0;
    if (lengths_all_zero()) begin
      word = as_no_match(model_report(p, c));
      return 1'b1;
    end
    if (lengths_match_set() && library_matches_set()) begin
      word = model_report(p, c);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Reset bookkeeping and the clk_smp side monitor

  longint smp_cycle = 0;
  int     smp_low_edges = 0;
  int     smp_high_edges = 0;
  longint reg_cycle = 0;
  int     reg_low_edges = 0;
  int     reg_high_edges = 0;
  int     smp_resets_applied = 0;
  int     reg_resets_applied = 0;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SCHEDULE = 3;

  int          ready_mode = READY_LOW;
  int          ready_percent = 50;
  logic        valid_seen = 1'b0;
  logic [63:0] data_seen = '0;
  bit          transfer_at_edge = 1'b0;
  bit          scan_held = 1'b0;
  bit          head_open = 1'b0;
  longint      head_edge = 0;
  longint      reports_total = 0;
  longint      last_report_edge = 0;

  // scoreboard by tag
  localparam int TAGS = 65536;
  logic [63:0] sb_word_a [TAGS];
  logic [63:0] sb_word_b [TAGS];
  logic [63:0] sb_mask [TAGS];
  bit          sb_has_b [TAGS];
  bit          sb_sent [TAGS];
  bit          sb_got [TAGS];
  bit          sb_may_drop [TAGS];
  bit          sb_must_drop [TAGS];
  int          sb_pulse [TAGS];
  longint      sb_last_edge [TAGS];
  longint      sb_first_valid [TAGS];
  logic [63:0] sb_got_word [TAGS];
  longint      sb_start_edge [TAGS];
  longint      sb_report_edge [TAGS];
  int          sb_next_tag = 0;
  int          sb_reports = 0;
  int          sb_truncated = 0;
  int          sb_last_got = -1;
  int          sb_pending = 0;
  longint      worst_latency = 0;
  int          worst_latency_tag = -1;

  typedef struct packed {
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic        has_b;
    logic [63:0] mask;
    logic        may_drop;
    logic        must_drop;
    logic [31:0] pulse;
  } expect_t;

  function automatic expect_t expect_one(input int p, input logic [63:0] word);
    expect_t e;
    e.word_a = word;
    e.word_b = word;
    e.has_b = 1'b0;
    e.mask = '1;
    e.may_drop = 1'b0;
    e.must_drop = 1'b0;
    e.pulse = 32'(p);
    return e;
  endfunction

  function automatic expect_t expect_either(input int p, input logic [63:0] word_a, input logic [63:0] word_b);
    expect_t e;
    e = expect_one(p, word_a);
    e.word_b = word_b;
    e.has_b = (word_a != word_b);
    return e;
  endfunction

  function automatic void sb_clear();
    for (int t = 0; t < sb_next_tag && t < TAGS; t++) begin
      sb_sent[t] = 1'b0;
      sb_got[t] = 1'b0;
    end
    sb_next_tag = 0;
    sb_last_got = -1;
    sb_pending = 0;
    sb_reports = 0;
    sb_truncated = 0;
  endfunction

  function automatic int sb_register(input expect_t e);
    int tag;
    tag = sb_next_tag;
    sb_next_tag++;
    sb_word_a[tag] = with_tag(e.word_a, tag);
    sb_word_b[tag] = with_tag(e.word_b, tag);
    sb_has_b[tag] = e.has_b;
    sb_mask[tag] = e.mask | 64'hFFFF_0000_0000_0000;
    sb_may_drop[tag] = e.may_drop;
    sb_must_drop[tag] = e.must_drop;
    sb_pulse[tag] = int'(e.pulse);
    sb_sent[tag] = 1'b1;
    sb_got[tag] = 1'b0;
    sb_last_edge[tag] = 0;
    sb_start_edge[tag] = smp_cycle + 2;
    if (verbose) note($sformatf("tag %0d (case pulse %0d) starts at edge %0d", tag, e.pulse, smp_cycle + 2));
    if (!e.may_drop && !e.must_drop) sb_pending++;
    return tag;
  endfunction

  function automatic void sb_take(input logic [63:0] word, input longint first_edge);
    int tag;
    logic [63:0] mask;
    longint latency;
    tag = report_tag(word);
    reports_total++;
    if (verbose) note($sformatf("report %s at edge %0d", report_text(word), smp_cycle));
    last_report_edge = smp_cycle;
    if (!sb_sent[tag] || tag >= sb_next_tag) begin
      fail($sformatf("report %s carries a tag that no counted pulse has (next tag %0d)", report_text(word), sb_next_tag));
      return;
    end
    if (sb_got[tag]) begin
      fail($sformatf("tag %0d reported twice, again as %s", tag, report_text(word)));
      return;
    end
    sb_got[tag] = 1'b1;
    sb_got_word[tag] = word;
    sb_report_edge[tag] = smp_cycle;
    sb_reports++;
    if (word[46]) sb_truncated++;
    sb_first_valid[tag] = first_edge;
    if (tag <= sb_last_got) fail($sformatf("tag %0d reported after tag %0d", tag, sb_last_got));
    sb_last_got = tag;
    if (sb_must_drop[tag]) begin
      fail($sformatf("tag %0d should have been dropped, but was reported as %s", tag, report_text(word)));
      return;
    end
    if (!sb_may_drop[tag]) sb_pending--;
    mask = sb_mask[tag];
    if ((word & mask) != (sb_word_a[tag] & mask) && !(sb_has_b[tag] && (word & mask) == (sb_word_b[tag] & mask))) begin
      if (sb_has_b[tag]) begin
        fail($sformatf("tag %0d (case pulse %0d): got %s, expected %s or %s", tag, sb_pulse[tag], report_text(word),
                       report_text(sb_word_a[tag]), report_text(sb_word_b[tag])));
      end else begin
        fail($sformatf("tag %0d (case pulse %0d): got %s, expected %s", tag, sb_pulse[tag], report_text(word),
                       report_text(sb_word_a[tag])));
      end
    end
    report_invariants(word);
    if (sb_last_edge[tag] > 0) begin
      latency = first_edge - sb_last_edge[tag];
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_latency_tag = tag;
      end
    end
  endfunction

  // rules for every report
  function automatic void report_invariants(input logic [63:0] word);
    int chips;
    chips = report_chips(word);
    if (chips > 64) fail($sformatf("report %s has more than 64 chips", report_text(word)));
    if (word[47]) begin
      if (word[22:0] != 23'h0) fail($sformatf("no-match report %s has a code or peak", report_text(word)));
    end else begin
      if (chips < 2) fail($sformatf("report %s of fewer than two chips claims a match", report_text(word)));
      if (int'(length_value[word[7:0]]) != chips) begin
        fail($sformatf("report %s matched code %0d, whose length is %0d", report_text(word), word[7:0],
                       length_value[word[7:0]]));
      end
      if ($signed(word[22:8]) > 15'sd8001 || $signed(word[22:8]) < -15'sd8064) fail($sformatf("report %s peak out of range", report_text(word)));
    end
  endfunction

  function automatic int started_by(input longint cycle);
    int count;
    count = 0;
    for (int t = 0; t < sb_next_tag; t++) begin
      if (sb_sent[t] && sb_start_edge[t] <= cycle) count++;
    end
    return count;
  endfunction

  // tags never reported
  function automatic int sb_missing(input bit complain);
    int missing;
    missing = 0;
    for (int t = 0; t < sb_next_tag; t++) begin
      if (sb_sent[t] && !sb_got[t]) begin
        missing++;
        if (complain && !sb_may_drop[t] && !sb_must_drop[t]) fail($sformatf("tag %0d (case pulse %0d) was never reported", t, sb_pulse[t]));
      end
    end
    return missing;
  endfunction

  // clk_smp reset in effect (edge a+2)
  function automatic void smp_reset_applied();
    sb_clear();
    shadow_word = cfg_reset_word();
    for (int i = 0; i < 256; i++) length_value[i] = 7'd0;
    head_open = 1'b0;
    smp_resets_applied++;
  endfunction

  always @(posedge clk_smp) begin
    smp_cycle++;
    if (rst_smp_n) begin
      smp_high_edges++;
      smp_low_edges = 0;
    end else begin
      smp_low_edges++;
      smp_high_edges = 0;
    end
    transfer_at_edge = valid_seen && rpt_ready && smp_resets_applied > 0 && !scan_held;
    if (valid_seen && smp_resets_applied > 0 && !head_open) begin
      head_open = 1'b1;
      head_edge = smp_cycle;
    end
    if (transfer_at_edge) begin
      sb_take(data_seen, head_edge);
      head_open = 1'b0;
    end
    if (!valid_seen) head_open = 1'b0;
    if (smp_low_edges == 3) smp_reset_applied();
  end

  // We sample outputs and drive inputs at falling edges, clear of the gated clocks' rising edges.
  always @(negedge clk_smp) begin
    logic valid_now;
    logic [63:0] data_now;
    valid_now = rpt_valid;
    data_now = rpt_data;
    if (smp_resets_applied > 0 && smp_low_edges == 0 && $isunknown(valid_now)) fail("rpt_valid is unknown after reset");
    if (valid_seen && !transfer_at_edge && smp_low_edges == 0 && smp_resets_applied > 0) begin
      if (!valid_now) begin
        fail($sformatf("rpt_valid fell at edge %0d without a transfer, losing %s", smp_cycle, report_text(data_seen)));
      end else if (data_now !== data_seen) begin
        fail($sformatf("rpt_data changed from %s to %s while waiting for rpt_ready", report_text(data_seen), report_text(data_now)));
      end
    end
    if (smp_low_edges >= 3 && valid_now) fail($sformatf("rpt_valid high %0d edges into a clk_smp reset", smp_low_edges));
    valid_seen = valid_now;
    data_seen = data_now;
    case (ready_mode)
      READY_LOW: rpt_ready = 1'b0;
      READY_HIGH: rpt_ready = 1'b1;
      READY_SCHEDULE: rpt_ready = scheduled_ready();
      default: rpt_ready = random_range(0, 99) < ready_percent;
    endcase
  end

  // ------------------------------------------------------------------
  // Register port monitor

  logic req_at_edge = 1'b0;
  logic ack_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  int   reg_acks = 0;

  function automatic void reg_reset_applied();
    for (int i = 0; i < register_count; i++) source_value[i] = cfg_reg_reset(i);
    reg_resets_applied++;
  endfunction

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (rst_reg_n) begin
      reg_high_edges++;
      reg_low_edges = 0;
    end else begin
      reg_low_edges++;
      reg_high_edges = 0;
    end
    req_at_edge = reg_req;
    if (reg_low_edges == 3) reg_reset_applied();
  end

  always @(negedge clk_reg) begin
    logic ack_now;
    ack_now = reg_ack;
    if (reg_resets_applied > 0 && reg_low_edges == 0 && $isunknown(ack_now)) fail("reg_ack is unknown after reset");
    if (ack_now && !ack_seen && reg_resets_applied > 0) begin
      reg_acks++;
      if (!req_at_edge && reg_low_edges == 0) fail($sformatf("reg_ack rose at clk_reg edge %0d with reg_req low", reg_cycle));
    end
    if (!ack_now && ack_seen && req_at_edge && reg_low_edges == 0 && reg_resets_applied > 0) begin
      fail($sformatf("reg_ack fell at clk_reg edge %0d while reg_req was still high", reg_cycle));
    end
    if (reg_low_edges >= 3 && ack_now) fail($sformatf("reg_ack high %0d edges into a clk_reg reset", reg_low_edges));
    if (ack_now && ack_seen && reg_low_edges == 0 && reg_rdata !== rdata_seen) begin
      fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", rdata_seen, reg_rdata));
    end
    ack_seen = ack_now;
    rdata_seen = reg_rdata;
  end

  // ------------------------------------------------------------------
  // Register port driver

  bit     reg_port_busy = 1'b0;
  bit     reg_abandon = 1'b0;
  bit     requester_holds = 1'b0;
  int     reg_timeout_cycles = 3000;
  int     reg_requests = 0;
  longint reg_request_cycle = 0;
  longint reg_ack_cycle = 0;
  realtime reg_request_time = 0;
  realtime reg_ack_time = 0;

  // accesses answered on the clk_reg side
  function automatic bit local_access(input bit write, input logic [15:0] addr);
    logic [15:0] word_addr;
    word_addr = {addr[15:2], 2'b00};
    if (word_addr == ADDR_STATUS || (word_addr >= ADDR_PULSE_COUNT && word_addr <= ADDR_REPORT_COUNT)) return write;
    if (word_addr == ADDR_CONFIG_COMMIT || word_addr == ADDR_LIB_WRITE || word_addr == ADDR_LIB_READ) return !write;
    if (word_addr >= ADDR_CODE_LENGTH && word_addr < ADDR_CODE_LENGTH + 16'h0400) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit resets_quiet();
    return rst_smp_n && rst_reg_n && smp_high_edges >= 3 && reg_high_edges >= 3;
  endfunction

  // One server process drives the port. The simulator inlines a task at every call, so the
  // tasks that the tests call must stay small.
  bit          reg_cmd_go = 1'b0;
  bit          reg_cmd_write;
  logic [15:0] reg_cmd_addr;
  logic [31:0] reg_cmd_data;
  logic [31:0] reg_cmd_rdata;
  bit          reg_cmd_done;

  initial begin
    forever begin
      wait (reg_cmd_go);
      reg_serve(reg_cmd_write, reg_cmd_addr, reg_cmd_data, reg_cmd_rdata, reg_cmd_done);
      if (reg_cmd_write && reg_cmd_done) begin
        for (int i = 0; i < register_count; i++) begin
          if (cfg_reg_addr(i) == {reg_cmd_addr[15:2], 2'b00}) source_value[i] = reg_cmd_data & cfg_reg_mask(i);
        end
      end
      reg_cmd_go = 1'b0;
    end
  end

  // one four-phase access; done is 0 when rst_reg_n cut it short
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    while (reg_port_busy) @(negedge clk_reg);
    reg_port_busy = 1'b1;
    reg_cmd_write = write;
    reg_cmd_addr = addr;
    reg_cmd_data = data;
    reg_cmd_go = 1'b1;
    wait (!reg_cmd_go);
    rdata = reg_cmd_rdata;
    done = reg_cmd_done;
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_serve(input bit write, input logic [15:0] addr, input logic [31:0] data,
                           output logic [31:0] rdata, output bit done);
    int waited;
    bit quiet;
    while (!rst_reg_n && !requester_holds) @(negedge clk_reg);
    reg_abandon = 1'b0;
    done = 1'b0;
    rdata = '0;
    @(negedge clk_reg);
    if (reg_ack) fail($sformatf("reg_ack still high when an access to 0x%04h starts", addr));
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_request_cycle = smp_cycle;
    reg_request_time = $realtime + 4.0;
    reg_requests++;
    quiet = resets_quiet();
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      quiet = quiet && resets_quiet();
    end while (!reg_ack && !reg_abandon && waited < reg_timeout_cycles);
    if (reg_abandon) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d clk_reg cycles for %s of 0x%04h", reg_timeout_cycles,
                     write ? "a write" : "a read", addr));
      finish_run();
    end
    rdata = reg_rdata;
    reg_ack_cycle = smp_cycle;
    reg_ack_time = $realtime - 4.0;
    done = 1'b1;
    if (quiet && local_access(write, addr) && waited != 3) begin
      fail($sformatf("access to 0x%04h acknowledged after %0d clk_reg cycles, not at the fixed time", addr, waited));
    end
    if (quiet && !local_access(write, addr) && waited > 125) begin
      fail($sformatf("access to 0x%04h acknowledged after %0d clk_reg cycles, over 1 us", addr, waited));
    end
    if (write && rdata != 32'h0) fail($sformatf("reg_rdata reads 0x%08h after a write to 0x%04h", rdata, addr));
    reg_req = 1'b0;
    reg_we = random_word() % 2 == 1;
    reg_addr = random_word();
    reg_wdata = random_word();
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      quiet = quiet && resets_quiet();
    end while (reg_ack && waited < reg_timeout_cycles);
    if (reg_ack) fail($sformatf("reg_ack stuck high after an access to 0x%04h", addr));
    if (quiet && waited != 2) fail($sformatf("reg_ack fell %0d clk_reg cycles after reg_req, not at the edge after", waited));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'h0, data, done);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // configuration source and commit
  task automatic write_config_source(input logic [511:0] word);
    for (int i = 0; i < register_count; i++) begin
      if (source_value[i] != cfg_reg_value(word, i)) reg_write(cfg_reg_addr(i), cfg_reg_value(word, i));
    end
  endtask

  task automatic commit_config();
    reg_write(ADDR_CONFIG_COMMIT, random_word());
    shadow_word = source_word();
  endtask

  task automatic apply_config(input int c);
    write_config_source(case_config[c]);
    commit_config();
  endtask

  task automatic write_stage(input logic [255:0] row_data);
    for (int k = 0; k < stage_words; k++) begin
      if (!stage_known[k] || stage_value[k] != row_data[32 * k +: 32]) begin
        reg_write(ADDR_LIB_STAGE + 16'(4 * k), row_data[32 * k +: 32]);
        stage_known[k] = reg_cmd_done;
        stage_value[k] = row_data[32 * k +: 32];
      end
    end
  endtask

  task automatic library_write(input int row, input logic [255:0] row_data);
    write_stage(row_data);
    reg_write(ADDR_LIB_WRITE, {random_word() & 32'hFFFF_FF00} | 32'(row));
    library_known[row] = 1'b1;
    library_value[row] = row_data;
  endtask

  task automatic library_read(input int row, output logic [255:0] row_data);
    logic [31:0] word;
    reg_write(ADDR_LIB_READ, 32'(row));
    for (int k = 0; k < stage_words; k++) begin
      reg_read(ADDR_LIB_STAGE + 16'(4 * k), word);
      row_data[32 * k +: 32] = word;
      stage_known[k] = 1'b1;
      stage_value[k] = word;
    end
  endtask

  task automatic library_check(input int row, input logic [255:0] expected, input string what);
    logic [255:0] row_data;
    library_read(row, row_data);
    if (row_data !== expected) fail($sformatf("%s: library row %0d reads back %h, expected %h", what, row, row_data, expected));
  endtask

  task automatic load_library();
    int rows;
    rows = 0;
    for (int row = 0; row < 256; row++) begin
      if (row_needed(row) && (!library_known[row] || library_value[row] != case_library[row])) begin
        library_write(row, case_library[row]);
        rows++;
      end
    end
    note($sformatf("library: %0d rows written", rows));
  endtask

  task automatic write_length(input int index, input logic [6:0] length);
    reg_write(ADDR_CODE_LENGTH + 16'(4 * index), {random_word() & 32'hFFFF_FF80} | 32'(length));
    length_value[index] = length;
  endtask

  task automatic load_lengths();
    for (int i = 0; i < 256; i++) begin
      if (length_value[i] != case_lengths[i][6:0]) write_length(i, case_lengths[i][6:0]);
    end
  endtask

  // ------------------------------------------------------------------
  // Sample stream driver

  bit      stream_busy = 1'b0;
  bit      idle_junk = 1'b0;
  bit      use_fixed_beat = 1'b0;
  logic [127:0] fixed_beat = '0;
  realtime last_start_time = 0;

  // Shape of the next pulse, taken by send_beats: its start edge (0 for the first one possible),
  // the stall cycles with s_axis_tvalid low between its beats, and the cycles that pulse_present
  // stays high after tlast.
  longint  shape_start = 0;
  int      shape_stalls = 0;
  int      shape_hold = 0;

  // stream server
  bit      stream_go = 1'b0;
  int      stream_first;
  int      stream_count;
  bit      stream_tlast;
  int      stream_extra;
  expect_t stream_expect;
  int      stream_tag;
  longint  stream_start;
  int      stream_stalls;
  int      stream_hold;

  initial begin
    forever begin
      wait (stream_go);
      stream_serve(stream_first, stream_count, stream_tlast, stream_extra, stream_expect, stream_tag);
      stream_go = 1'b0;
    end
  end

  // one pulse; tag -1 when the block will not count it
  task automatic send_beats(input int first, input int beats, input bit with_tlast, input int extra_beats,
                            input expect_t expected, output int tag);
    while (stream_busy) @(negedge clk_smp);
    stream_busy = 1'b1;
    stream_first = first;
    stream_count = beats;
    stream_tlast = with_tlast;
    stream_extra = extra_beats;
    stream_expect = expected;
    stream_start = shape_start;
    stream_stalls = shape_stalls;
    stream_hold = shape_hold;
    shape_start = 0;
    shape_stalls = 0;
    shape_hold = 0;
    stream_go = 1'b1;
    wait (!stream_go);
    tag = stream_tag;
    stream_busy = 1'b0;
  endtask

  task automatic stream_serve(input int first, input int beats, input bit with_tlast, input int extra_beats,
                              input expect_t expected, output int tag);
    int total;
    int index;
    int stalls;
    total = beats + extra_beats;
    stalls = stream_stalls;
    do @(negedge clk_smp); while (smp_cycle < stream_start - 2);
    if (stream_start > 0 && smp_cycle != stream_start - 2) begin
      fail($sformatf("pulse meant to start at edge %0d raised at edge %0d", stream_start, smp_cycle + 2));
    end
    pulse_present = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    tag = -1;
    last_start_time = $realtime + smp_low_ns + smp_high_ns + smp_low_ns;
    if (smp_high_edges >= 3) tag = sb_register(expected);
    index = 0;
    // Stalls fall at random between the first and the last beat.
    while (index < total) begin
      @(negedge clk_smp);
      if (index > 0 && stalls > 0 && (index == total - 1 || random_range(1, stalls + total - 1 - index) <= stalls)) begin
        stalls--;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = random_word() % 2 == 1;
        s_axis_tdata = random_beat();
      end else begin
        s_axis_tdata = use_fixed_beat ? fixed_beat : (index < beats ? case_beats[first + index] : random_beat());
        s_axis_tvalid = 1'b1;
        s_axis_tlast = with_tlast && index == total - 1;
        index++;
      end
    end
    if (tag >= 0) sb_last_edge[tag] = smp_cycle + 1;

    // pulse_present held past tlast
    if (with_tlast) begin
      repeat (stream_hold) begin
        @(negedge clk_smp);
        s_axis_tvalid = random_word() % 2 == 1;
        s_axis_tlast = random_word() % 2 == 1;
        s_axis_tdata = random_beat();
      end
    end
    @(negedge clk_smp);
    pulse_present = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // junk beats between pulses
  always @(negedge clk_smp) begin
    if (idle_junk && !stream_go && !pulse_present) begin
      s_axis_tvalid = random_word() % 2 == 1;
      s_axis_tlast = random_word() % 4 == 0;
      s_axis_tdata = random_beat();
    end
  end

  // case pulse under the shadow configuration
  task automatic send_case_pulse(input int p, output int tag);
    logic [63:0] word;
    if (!predict_report(p, shadow_word, word)) begin
      fail($sformatf("no model report for case pulse %0d under the configuration in the shadow", p));
      finish_run();
    end
    send_beats(pulse_first(p), pulse_beats(p), pulse_tlast(p), 0, expect_one(p, word), tag);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (smp_cycle < cycle) @(negedge clk_smp);
  endtask

  // outstanding reports
  task automatic wait_reports(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (sb_pending > 0 && waited < timeout_cycles) begin
      @(negedge clk_smp);
      waited++;
    end
    if (sb_pending > 0) begin
      fail($sformatf("%s: %0d reports still missing after %0d cycles", what, sb_pending, timeout_cycles));
      void'(sb_missing(1'b1));
    end
  endtask

  task automatic wait_quiet(input int quiet_cycles, input int timeout_cycles, input string what);
    longint start;
    wait_reports(timeout_cycles, what);
    start = smp_cycle;
    while (smp_cycle - last_report_edge < quiet_cycles && smp_cycle - start < timeout_cycles) @(negedge clk_smp);
  endtask

  // ------------------------------------------------------------------
  // Reset drivers

  task automatic assert_smp_reset();
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
  endtask

  task automatic pulse_smp_reset(input int cycles);
    assert_smp_reset();
    repeat (cycles - 1) @(negedge clk_smp);
    rst_smp_n = 1'b1;
  endtask

  // Our requester shares the clk_reg reset and drops its request with it, unless a test
  // holds it through the reset.
  task automatic assert_reg_reset();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    if (!requester_holds) begin
      reg_req = 1'b0;
      reg_abandon = 1'b1;
    end
  endtask

  task automatic pulse_reg_reset(input int cycles);
    assert_reg_reset();
    repeat (cycles - 1) @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Power-up at the minimum reset lengths

  task automatic power_up();
    for (int i = 0; i < CFG_REGS; i++) source_value[i] = cfg_reg_reset(i);
    shadow_word = cfg_reset_word();
    for (int k = 0; k < 8; k++) stage_known[k] = 1'b0;
    for (int r = 0; r < 256; r++) library_known[r] = 1'b0;
    for (int i = 0; i < 256; i++) length_value[i] = 7'd0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (RST_SMP_MIN_CYCLES) @(negedge clk_smp);
        rst_smp_n = 1'b1;
      end
      begin
        repeat (RST_REG_MIN_CYCLES) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    wait_smp(4);
  endtask

  // case set, library and lengths
  task automatic setup_case_set(input string name);
    load_case_set(name);
    apply_config(pulse_config(0));
    load_library();
    load_lengths();
  endtask

  task automatic check_counters(input longint pulses, input longint drops, input longint truncs, input longint reports,
                                input string what);
    reg_expect(ADDR_PULSE_COUNT, 32'(pulses), {what, " PULSE_COUNT"});
    reg_expect(ADDR_DROP_COUNT, 32'(drops), {what, " DROP_COUNT"});
    reg_expect(ADDR_TRUNC_COUNT, 32'(truncs), {what, " TRUNC_COUNT"});
    reg_expect(ADDR_REPORT_COUNT, 32'(reports), {what, " REPORT_COUNT"});
  endtask

  // ------------------------------------------------------------------
  // Schedules

  // A schedule holds pulses at fixed start edges and an rpt_ready pattern, both counted from the
  // section's origin, with the drops and report edges that the model predicts. Line 0 gives the
  // number of pulses and of rpt_ready changes, the pulses follow and then the changes.
  localparam int MAX_SCHEDULE = 1 << 14;

  logic [127:0] schedule_line [MAX_SCHEDULE];
  int           schedule_sends = 0;
  int           schedule_changes = 0;
  int           schedule_tag [MAX_SCHEDULE];
  longint       schedule_origin = 0;
  int           ready_change = 0;
  logic         ready_level = 1'b0;

  function automatic longint schedule_start(input int i);
    return longint'(schedule_line[1 + i][127:96]);
  endfunction

  function automatic longint schedule_valid(input int i);
    return longint'(schedule_line[1 + i][95:64]);
  endfunction

  function automatic longint schedule_transfer(input int i);
    return longint'(schedule_line[1 + i][63:32]);
  endfunction

  function automatic int schedule_stalls(input int i);
    return int'(schedule_line[1 + i][31:20]);
  endfunction

  function automatic int schedule_hold(input int i);
    return int'(schedule_line[1 + i][19:16]);
  endfunction

  function automatic int schedule_pulse(input int i);
    return int'(schedule_line[1 + i][15:2]);
  endfunction

  function automatic bit schedule_junk(input int i);
    return schedule_line[1 + i][1];
  endfunction

  function automatic bit schedule_drop(input int i);
    return schedule_line[1 + i][0];
  endfunction

  task automatic load_schedule(input string name);
    string path;
    int lines;
    path = {case_folder(), name, "_schedule.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("schedule %s is missing", path));
      finish_run();
    end
    for (int i = 0; i < MAX_SCHEDULE; i++) schedule_line[i] = MARK;
    $readmemh(path, schedule_line);
    schedule_sends = int'(schedule_line[0][127:96]);
    schedule_changes = int'(schedule_line[0][95:64]);
    lines = 1 + schedule_sends + schedule_changes;
    if (schedule_sends < 1 || schedule_changes < 1 || lines > MAX_SCHEDULE) begin
      fail($sformatf("%s: %0d pulses and %0d rpt_ready changes", path, schedule_sends, schedule_changes));
      finish_run();
    end
    if (schedule_line[lines - 1] === MARK) fail({path, " is short"});
    if (lines < MAX_SCHEDULE && schedule_line[lines] !== MARK) fail({path, " is long"});
    for (int i = 0; i < schedule_sends; i++) begin
      if (schedule_pulse(i) >= case_pulse_count) fail($sformatf("%s: pulse %0d names case pulse %0d", path, i, schedule_pulse(i)));
      if (i > 0 && schedule_start(i) <= schedule_start(i - 1)) fail($sformatf("%s: pulse %0d starts out of order", path, i));
    end
    if (errors != 0) finish_run();
    note($sformatf("schedule %s: %0d pulses, %0d rpt_ready changes", name, schedule_sends, schedule_changes));
  endtask

  function automatic logic scheduled_ready();
    while (ready_change < schedule_changes &&
           longint'(schedule_line[1 + schedule_sends + ready_change][127:96]) <= smp_cycle - schedule_origin) begin
      ready_level = schedule_line[1 + schedule_sends + ready_change][0];
      ready_change++;
    end
    return ready_level;
  endfunction

  // ------------------------------------------------------------------
  // Tasks shared by the tests

  // shortest matching case pulse
  function automatic int pick_pulse(input int c, input int min_beats, input int max_beats, input int skip);
    int best;
    int own;
    best = -1;
    for (int p = 0; p < case_pulse_count; p++) begin
      own = c < 0 ? pulse_config(p) : c;
      if (p != skip && pulse_beats(p) >= min_beats && pulse_beats(p) <= max_beats && pulse_tlast(p) &&
          !model_report(p, own)[47] && (best < 0 || pulse_beats(p) < pulse_beats(best))) best = p;
    end
    return best;
  endfunction

  function automatic bit same_pulse(input int p, input int q);
    if (pulse_beats(p) != pulse_beats(q) || case_pulses[p][63:0] != case_pulses[q][63:0]) return 1'b0;
    for (int b = 0; b < pulse_beats(p); b++) begin
      if (case_beats[pulse_first(p) + b] != case_beats[pulse_first(q) + b]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int find_long_pulse();
    for (int p = 0; p < case_pulse_count; p++) begin
      if (pulse_beats(p) == MAX_BEATS_PER_PULSE && pulse_tlast(p)) return p;
    end
    return -1;
  endfunction

  function automatic int spare_row();
    for (int row = 255; row >= 0; row--) begin
      if (row % 64 != 63 && !row_needed(row)) return row;
    end
    return -1;
  endfunction

  function automatic int needed_row();
    for (int row = 0; row < 256; row++) begin
      if (row_needed(row)) return row;
    end
    return -1;
  endfunction

  function automatic int spare_code();
    for (int i = 255; i >= 0; i--) begin
      if (case_lengths[i] == 8'd0) return i;
    end
    return -1;
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int k = 0; k < stage_words; k++) row[32 * k +: 32] = random_word();
    return row;
  endfunction

  // row differing in every word
  function automatic logic [255:0] other_row(input logic [255:0] row);
    logic [255:0] result;
    result = random_row();
    for (int k = 0; k < stage_words; k++) begin
      if (result[32 * k +: 32] == row[32 * k +: 32]) result[32 * k +: 32] = ~row[32 * k +: 32];
    end
    return result;
  endfunction

  function automatic expect_t expect_drop(input int p);
    expect_t e;
    e = expect_one(p, '0);
    e.mask = '0;
    e.must_drop = 1'b1;
    return e;
  endfunction

  // A pulse without beats has no chip, so its report follows from the chip period alone.
  function automatic logic [63:0] empty_pulse_report(input logic [511:0] config_word);
    return {16'h0, 1'b1, 1'b0, 7'd0, config_word[15:0], 23'h0};
  endfunction

  function automatic expect_t expect_now(input int p);
    logic [63:0] word;
    expect_t e;
    if (predict_report(p, shadow_word, word)) return expect_one(p, word);
    fail($sformatf("no expected report for case pulse %0d under the configuration in the shadow", p));
    e = expect_one(p, '0);
    e.mask = '0;
    return e;
  endfunction

  // A case pulse's report under the reset configuration with an empty length table. Every set
  // that a reset test uses holds the reset configuration, so the model gives it.
  logic [63:0] reference_word = '0;

  function automatic logic [63:0] reset_report(input int p);
    int c;
    c = config_index(cfg_reset_word());
    if (c < 0) begin
      fail("the case set lacks the reset configuration");
      return '0;
    end
    return as_no_match(model_report(p, c));
  endfunction

  // A dropped pulse is legal only if two earlier pulses were unreported at its start,
  // since a slot is free again at the latest when its pulse has been reported.
  function automatic void check_drops();
    int busy;
    for (int t = 0; t < sb_next_tag; t++) begin
      if (sb_sent[t] && !sb_got[t] && sb_may_drop[t]) begin
        busy = 0;
        for (int earlier = 0; earlier < t; earlier++) begin
          if (sb_sent[earlier] && (!sb_got[earlier] || sb_report_edge[earlier] > sb_start_edge[t])) busy++;
        end
        if (busy < 2) fail($sformatf("tag %0d was dropped although only %0d earlier pulses were unreported", t, busy));
      end
    end
  endfunction

  // Scheduled traffic
  // Pulse i goes out at its start edge, under the configuration it names, which is written and
  // committed after the pulse before it. The schedule leaves room for that.
  task automatic run_schedule();
    int p;
    int tag;
    longint start;
    expect_t e;
    @(negedge clk_smp);
    schedule_origin = smp_cycle + 4;
    ready_change = 0;
    ready_level = 1'b0;
    ready_mode = READY_SCHEDULE;
    for (int i = 0; i < schedule_sends; i++) begin
      p = schedule_pulse(i);
      if (config_index(shadow_word) != pulse_config(p)) apply_config(pulse_config(p));
      start = schedule_origin + schedule_start(i);
      idle_junk = schedule_junk(i);
      if (smp_cycle > start - 3) fail($sformatf("scheduled pulse %0d is due at edge %0d, but the bench is at %0d", i, start, smp_cycle));
      wait_until_cycle(start - 3);
      e = expect_now(p);
      e.must_drop = schedule_drop(i);
      shape_start = start;
      shape_stalls = schedule_stalls(i);
      shape_hold = schedule_hold(i);
      send_beats(pulse_first(p), pulse_beats(p), pulse_tlast(p), 0, e, tag);
      schedule_tag[i] = tag;
      if (tag < 0) fail($sformatf("scheduled pulse %0d was not counted by the bench", i));
    end
    idle_junk = 1'b0;
  endtask

  // every report at the edges that the model gives
  function automatic void check_schedule();
    int tag;
    for (int i = 0; i < schedule_sends; i++) begin
      tag = schedule_tag[i];
      if (tag < 0 || schedule_drop(i) || !sb_got[tag]) continue;
      if (sb_first_valid[tag] != schedule_origin + schedule_valid(i) + 1 ||
          sb_report_edge[tag] != schedule_origin + schedule_transfer(i)) begin
        fail($sformatf("scheduled pulse %0d (tag %0d): report shown at edge %0d and taken at %0d, model %0d and %0d", i, tag,
                       sb_first_valid[tag] - schedule_origin, sb_report_edge[tag] - schedule_origin,
                       schedule_valid(i) + 1, schedule_transfer(i)));
      end
    end
  endfunction

  // empty pulses, some may drop
  task automatic send_empty_pulses(input int count);
    int tag;
    expect_t e;
    e = expect_one(-1, empty_pulse_report(shadow_word));
    e.may_drop = 1'b1;
    for (int n = 0; n < count; n++) begin
      send_beats(0, 0, 1'b0, 0, e, tag);
      wait_smp(random_range(1, 40));
    end
  endtask

  // a STATUS snapshot, which must be self-consistent
  logic [31:0] status_seen;

  task automatic read_status();
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    status_seen = status_seen | value;
    if (value[31:7] != 0 || value[6:4] > 3'd4 || (value[2] && value[1:0] == 2'b00)) begin
      fail($sformatf("STATUS reads 0x%08h", value));
    end
  endtask

  // block filled with rpt_ready low
  task automatic fill_block(input int p, output int captured);
    logic [31:0] status;
    int tag;
    captured = 0;
    ready_mode = READY_LOW;
    for (int n = 0; n < 16; n++) begin
      send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_now(p), tag);
      captured++;
      wait_smp(600);
      reg_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b11 && !status[2]) break;
    end
    reg_expect(ADDR_STATUS, 32'h0000_004B, "STATUS with the FIFO, the correlator and both slots full");
    if (captured != 9) fail($sformatf("the block held %0d pulses with rpt_ready low, not nine", captured));
    if (!valid_seen) fail("no report waiting at the port with the block full");
    note($sformatf("block full after %0d pulses", captured));
  endtask

  // ------------------------------------------------------------------
  // sustained workload

  task automatic test_workload();
    int identical;
    int tag;
    int first_tag;
    int last_tag;
    longint first_slot;
    real interval;

    power_up();
    setup_case_set("workload");
    identical = 1;
    while (identical < case_pulse_count && same_pulse(identical, 0)) identical++;
    if (identical < 3) fail($sformatf("the workload set starts with %0d identical pulses, not more than two", identical));
    if (pulse_beats(0) != MAX_BEATS_PER_PULSE || report_chips(model_report(0, pulse_config(0))) != 64) begin
      fail("the workload pulse is not a 512-beat pulse of 64 chips");
    end
    ready_mode = READY_HIGH;
    wait_smp(20);
    $display("FIGURE traffic_start_ns %0d", $time);

    first_slot = smp_cycle + 4;
    first_tag = -1;
    last_tag = -1;
    status_seen = '0;
    for (int p = 0; p < identical; p++) begin
      wait_until_cycle(first_slot + 937 * p);
      send_case_pulse(p, tag);
      if (p == 0) first_tag = tag;
      last_tag = tag;
      fork
        begin
          read_status();
          wait_smp(300);
          read_status();
        end
      join_none
    end

    // long then short, back to back
    wait_until_cycle(first_slot + 937 * identical);
    for (int p = identical; p < case_pulse_count; p++) begin
      if (config_index(shadow_word) != pulse_config(p)) apply_config(pulse_config(p));
      send_case_pulse(p, tag);
    end
    wait_reports(5000, "workload");
    $display("FIGURE traffic_end_ns %0d", $time);

    interval = real'(sb_first_valid[last_tag] - sb_first_valid[first_tag]) / real'(last_tag - first_tag);
    $display("FIGURE id_latency_cycles %0d", worst_latency);
    $display("FIGURE report_interval_cycles %.2f", interval);
    note($sformatf("worst latency %0d cycles at tag %0d", worst_latency, worst_latency_tag));
    for (int t = 0; t < sb_next_tag; t++) begin
      note($sformatf("tag %0d: %0d beats, report %0d cycles after the last beat", t, pulse_beats(sb_pulse[t]),
                     sb_first_valid[t] - sb_last_edge[t]));
    end
    check_counters(sb_next_tag, 0, 0, sb_reports, "after the workload");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the workload");
    if (status_seen[3:0] != 4'hF) fail($sformatf("STATUS bits 3:0 seen set during the workload: %b, not all four", status_seen[3:0]));
  endtask

  // ------------------------------------------------------------------
  // gate wake-up and drain

  task automatic test_gating();
    int p;
    int q;
    int c;
    int tag;
    int row;
    int code;
    logic [255:0] pattern;

    power_up();
    load_case_set("codes");
    p = pick_pulse(-1, 8, 512, -1);
    if (p < 0) begin
      fail("the codes set has no pulse that matches a code");
      finish_run();
    end
    c = pulse_config(p);
    q = pick_pulse(c, 8, 512, p);
    if (q < 0) q = p;
    apply_config(c);
    load_library();
    load_lengths();
    ready_mode = READY_HIGH;

    // lone pulse
    wait_smp(500);
    send_case_pulse(p, tag);
    wait_reports(2000, "lone pulse");
    note($sformatf("lone pulse reported %0d cycles after its last beat", sb_first_valid[tag] - sb_last_edge[tag]));

    // pulse after an idle gap
    wait_smp(3000);
    send_case_pulse(q, tag);
    wait_reports(2000, "pulse after an idle gap");

    // library accesses while idle
    row = spare_row();
    pattern = random_row();
    wait_smp(2000);
    library_write(row, pattern);
    wait_smp(2000);
    library_check(row, pattern, "row written while idle");
    wait_smp(2000);
    library_check(needed_row(), case_library[needed_row()], "row read back while idle");
    code = spare_code();
    wait_smp(2000);
    write_length(code, 7'd64);
    reg_expect(ADDR_CODE_LENGTH + 16'(4 * code), 32'd64, "length written while idle");
    write_length(code, 7'd0);
    wait_smp(2000);
    commit_config();
    send_case_pulse(p, tag);
    wait_reports(2000, "pulse after accesses while idle");

    // pulse_present falls without tlast
    wait_smp(200);
    send_beats(pulse_first(p), pulse_beats(p), 1'b0, 0, expect_now(p), tag);
    wait_reports(2000, "pulse without tlast and nothing after it");
    wait_smp(200);
    send_beats(pulse_first(q), pulse_beats(q), 1'b0, 0, expect_now(q), tag);
    send_case_pulse(p, tag);
    wait_reports(3000, "pulse without tlast followed at once by another");

    // reports held past correlation
    ready_mode = READY_LOW;
    for (int n = 0; n < 3; n++) begin
      send_case_pulse(n % 2 == 0 ? p : q, tag);
      wait_smp(400);
    end
    wait_smp(3000);
    if (!valid_seen) fail("no report waiting while rpt_ready is held low");
    reg_expect(ADDR_STATUS, 32'h0000_0030, "STATUS with three reports waiting");
    ready_mode = READY_RANDOM;
    ready_percent = 2;
    wait_reports(8000, "reports held past the end of correlation");
    ready_mode = READY_HIGH;
    wait_smp(2000);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the held reports");
    check_counters(sb_next_tag, 0, 0, sb_reports, "after the gating test");
    scan_mode_clocks(p);
  endtask

  // ------------------------------------------------------------------
  // root muxes in scan mode

  // While scan_mode is high both root muxes select scan_clk. With scan_clk stopped nothing moves,
  // however the functional clocks run: a waiting report stays at the port with rpt_ready high
  // and a request gets no acknowledge. With the functional clocks stopped, an access that
  // crosses to the clk_smp side completes on scan_clk alone.
  task automatic scan_mode_clocks(input int p);
    int tag;

    // scan_clk stopped
    ready_mode = READY_LOW;
    send_case_pulse(p, tag);
    wait_report_at_port(2000);
    scan_clock_on = 1'b0;
    #12;
    @(negedge clk_reg);
    @(negedge clk_smp);
    scan_held = 1'b1;
    scan_mode = 1'b1;
    ready_mode = READY_HIGH;
    @(negedge clk_reg);
    reg_port_busy = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    repeat (40) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) fail("reg_ack rose in scan mode with scan_clk stopped");
    end
    @(negedge clk_reg);
    if (rpt_valid !== 1'b1) fail("the waiting report left the port in scan mode with scan_clk stopped");
    @(negedge clk_smp);
    scan_mode = 1'b0;
    scan_held = 1'b0;
    scan_reg_finish(ID_VALUE, "ID read held through scan mode");
    wait_reports(2000, "report held through scan mode");

    // functional clocks stopped
    ready_mode = READY_LOW;
    send_case_pulse(p, tag);
    wait_report_at_port(2000);
    @(negedge clk_reg);
    @(negedge clk_smp);
    smp_clock_on = 1'b0;
    reg_clock_on = 1'b0;
    #10;
    scan_mode = 1'b1;
    scan_clock_on = 1'b1;
    scan_access(ADDR_STATUS, 32'h0000_0010, "STATUS read on scan_clk");
    scan_access(ADDR_ID, ID_VALUE, "ID read on scan_clk");
    scan_clock_on = 1'b0;
    #12;
    scan_mode = 1'b0;
    smp_clock_on = 1'b1;
    reg_clock_on = 1'b1;
    ready_mode = READY_HIGH;
    wait_reports(2000, "report after scan mode");
    wait_smp(100);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after scan mode");
    check_counters(sb_next_tag, 0, 0, sb_reports, "after scan mode");
  endtask

  task automatic wait_report_at_port(input int timeout_cycles);
    int waited;
    waited = 0;
    while (!valid_seen && waited < timeout_cycles) begin
      @(negedge clk_smp);
      waited++;
    end
    if (!valid_seen) fail("no report waiting at the port");
  endtask

  // a read whose request is already up, finished once clk_reg runs
  task automatic scan_reg_finish(input logic [31:0] value, input string what);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("%s: no reg_ack", what));
    else if (reg_rdata !== value) fail($sformatf("%s: 0x%08h, expected 0x%08h", what, reg_rdata, value));
    reg_req = 1'b0;
    repeat (4) @(negedge clk_reg);
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack stuck high", what));
    reg_port_busy = 1'b0;
  endtask

  // one read on scan_clk edges
  task automatic scan_access(input logic [15:0] addr, input logic [31:0] value, input string what);
    int waited;
    @(negedge scan_clk);
    reg_we = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge scan_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) fail($sformatf("%s: no reg_ack within 100 scan_clk cycles", what));
    else if (reg_rdata !== value) fail($sformatf("%s: 0x%08h, expected 0x%08h", what, reg_rdata, value));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge scan_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 10);
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack stuck high", what));
  endtask

  // ------------------------------------------------------------------
  // codes set

  task automatic test_codes();
    int tag;
    int chips;
    int c;
    bit matched [65];
    bit seen_full;
    bit seen_zero;
    bit seen_one;
    bit seen_perfect;
    logic [63:0] word;

    power_up();
    setup_case_set("codes");
    ready_mode = READY_HIGH;
    for (int p = 0; p < case_pulse_count; p++) begin
      if (config_index(shadow_word) != pulse_config(p)) apply_config(pulse_config(p));
      send_case_pulse(p, tag);
      wait_smp(450 + random_range(0, 100));
    end
    wait_reports(3000, "codes");

    // cases the set must reach
    for (int n = 0; n <= 64; n++) matched[n] = 1'b0;
    seen_full = 1'b0;
    seen_zero = 1'b0;
    seen_one = 1'b0;
    seen_perfect = 1'b0;
    for (int t = 0; t < sb_next_tag; t++) begin
      if (!sb_got[t]) continue;
      word = sb_got_word[t];
      chips = report_chips(word);
      c = pulse_config(sb_pulse[t]);
      if (pulse_beats(sb_pulse[t]) == MAX_BEATS_PER_PULSE) seen_full = 1'b1;
      if (chips == 0 && word[47]) seen_zero = 1'b1;
      if (chips == 1 && word[47]) seen_one = 1'b1;
      if (!word[47]) matched[chips] = 1'b1;
      if (chips == 64 && !word[47] && $signed(word[22:8]) == 63 * $signed(case_config[c][293:286])) seen_perfect = 1'b1;
    end
    for (int i = 0; i < 256; i++) begin
      if (case_lengths[i] != 8'd0 && !matched[case_lengths[i]]) begin
        fail($sformatf("no pulse of %0d chips was reported as a code of that length", case_lengths[i]));
      end
    end
    if (!seen_full) fail("the codes set has no full 512-beat pulse");
    if (!seen_zero) fail("no pulse of zero chips was reported");
    if (!seen_one) fail("no pulse of one chip was reported");
    if (!seen_perfect) fail("no perfect 64-chip match was reported at its exact peak");
    check_counters(sb_next_tag, 0, 0, sb_reports, "after the codes test");
    every_code_wins();
    threshold_edges();
    knife_edges();
  endtask

  // Every phase step of these tones sits exactly on a threshold, so a phase one unit off
  // anywhere in the pulse changes a symbol and lowers the peak.
  task automatic knife_edges();
    int tag;
    load_case_set("knife");
    load_library();
    load_lengths();
    for (int p = 0; p < case_pulse_count; p++) begin
      apply_config(pulse_config(p));
      send_case_pulse(p, tag);
      wait_reports(3000, $sformatf("knife-edge pulse %0d", p));
    end
    check_counters(sb_next_tag, 0, 0, sb_reports, "after the knife-edge pulses");
  endtask

  // A pulse of one constant sample has identical interpolants, so every phase step is exactly 0
  // and the Gardner error is 0. At 32 samples per chip, 44 beats hold the on-time points 16 to
  // 144, so N = 5 and the period reads 0x1000. With THRESHOLD[0] = 1 each step gives symbol 0,
  // and with THRESHOLD[0] = 0 it gives symbol 1, against stored symbols of 0.
  task automatic threshold_edges();
    int tag;
    logic [63:0] word;
    for (int j = 0; j < 4; j++) library_write(j, '0);
    for (int i = 0; i < 256; i++) begin
      if (length_value[i] != 7'd0) write_length(i, 7'd0);
    end
    write_length(0, 7'd5);
    use_fixed_beat = 1'b1;
    fixed_beat = {4{16'sd3000, 16'sd5000}};
    for (int threshold = 0; threshold < 2; threshold++) begin
      write_config_source(cfg_set_field(cfg_reset_word(), 3, 32'(threshold)));
      commit_config();
      word = {16'h0, 1'b0, 1'b0, 7'd5, 16'h1000, threshold == 0 ? -15'sd508 : 15'sd508, 8'd0};
      send_beats(0, 44, 1'b1, 0, expect_one(-1, word), tag);
      wait_reports(2000, $sformatf("constant pulse with THRESHOLD[0] = %0d", threshold));
    end
    use_fixed_beat = 1'b0;
  endtask

  // One code's symbols go into every code of the library, and one length entry at a time makes
  // a code the only candidate, so each lane in each pass must report its own index at the
  // model's peak. We do it for an odd and an even symbol count, since an accumulator fault can
  // cancel over an even number of symbols. With two entries the lower index wins the tie.
  task automatic every_code_wins();
    int q;
    int chips;
    int code;
    int tag;
    int lower;
    int pass;
    logic [63:0] word;
    logic [255:0] row;

    for (int odd = 0; odd < 2; odd++) begin
      q = -1;
      for (int p = 0; p < case_pulse_count; p++) begin
        word = model_report(p, pulse_config(p));
        if (!word[47] && report_chips(word) % 2 == odd && pulse_tlast(p) && pulse_beats(p) <= 64 &&
            (q < 0 || pulse_beats(p) < pulse_beats(q))) q = p;
      end
      if (q < 0) begin
        fail("the codes set has no short matched pulse for the lane sweep");
        return;
      end
      if (config_index(shadow_word) != pulse_config(q)) apply_config(pulse_config(q));
      word = model_report(q, pulse_config(q));
      chips = report_chips(word);
      code = int'(word[7:0]);
      for (int j = 0; j < chips - 1; j++) begin
        row = {64{case_library[64 * (code / 64) + j][4 * (code % 64) +: 4]}};
        for (int group = 0; group < 4; group++) library_write(64 * group + j, row);
      end
      for (int i = 0; i < 256; i++) begin
        if (length_value[i] != 7'd0) write_length(i, 7'd0);
      end

      for (int i = 0; i < 256; i++) begin
        write_length(i, 7'(chips));
        send_beats(pulse_first(q), pulse_beats(q), 1'b1, 0, expect_one(q, {word[63:8], 8'(i)}), tag);
        wait_reports(2000, $sformatf("code %0d as the only candidate", i));
        write_length(i, 7'd0);
      end
      for (int n = 0; n < 4; n++) begin
        lower = random_range(0, 254);
        tie(q, word, chips, lower, random_range(lower + 1, 255));
      end
    end

    // one tie at each node of the max tree
    pass = random_range(0, 7);
    for (int span = 1; span < 32; span *= 2) begin
      for (int base = 32 * pass; base < 32 * pass + 32; base += 2 * span) begin
        lower = base + random_range(0, span - 1);
        tie(q, word, chips, lower, base + span + random_range(0, span - 1));
      end
    end
    check_counters(sb_next_tag, 0, 0, sb_reports, "after every code won once");
  endtask

  // two candidates at one score, where the lower index must win
  task automatic tie(input int q, input logic [63:0] word, input int chips, input int lower, input int upper);
    int tag;
    write_length(upper, 7'(chips));
    write_length(lower, 7'(chips));
    send_beats(pulse_first(q), pulse_beats(q), 1'b1, 0, expect_one(q, {word[63:8], 8'(lower)}), tag);
    wait_reports(2000, $sformatf("tie between codes %0d and %0d", lower, upper));
    write_length(lower, 7'd0);
    write_length(upper, 7'd0);
  endtask

  // ------------------------------------------------------------------
  // register map

  task automatic test_regs();
    logic [15:0] unmapped [20];
    logic [31:0] value;
    logic [31:0] stage_before [8];
    int rows [15];
    int p;
    int long_pulse;
    int tag;
    int captured;
    expect_t e;

    power_up();
    load_case_set("codes");

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_CONFIG_COMMIT, 32'h0, "CONFIG_COMMIT read");
    for (int i = 0; i < CFG_REGS; i++) reg_expect(cfg_reg_addr(i), cfg_reg_reset(i), "reset value");
    check_counters(0, 0, 0, 0, "after reset");
    reg_expect(ADDR_LIB_WRITE, 32'h0, "LIB_WRITE read");
    reg_expect(ADDR_LIB_READ, 32'h0, "LIB_READ read");
    for (int i = 0; i < 256; i++) reg_expect(ADDR_CODE_LENGTH + 16'(4 * i), 32'h0, "CODE_LENGTH after reset");

    // implemented bits, distinct values
    for (int i = 0; i < CFG_REGS; i++) begin
      reg_write(cfg_reg_addr(i), 32'hFFFF_FFFF);
      reg_expect(cfg_reg_addr(i), cfg_reg_mask(i), "all ones written");
      reg_write(cfg_reg_addr(i), 32'h0);
      reg_expect(cfg_reg_addr(i), 32'h0, "zero written");
    end
    for (int i = 0; i < CFG_REGS; i++) reg_write(cfg_reg_addr(i), random_word());
    for (int k = 0; k < 8; k++) begin
      stage_value[k] = random_word();
      stage_known[k] = 1'b1;
      reg_write(ADDR_LIB_STAGE + 16'(4 * k), stage_value[k]);
    end
    for (int i = 0; i < CFG_REGS; i++) reg_expect(cfg_reg_addr(i), source_value[i], "distinct values");
    for (int k = 0; k < 8; k++) reg_expect(ADDR_LIB_STAGE + 16'(4 * k), stage_value[k], "LIB_STAGE");

    // byte offsets
    reg_write(ADDR_CHIP_PERIOD | 16'h3, 32'h0000_1234);
    reg_expect(ADDR_CHIP_PERIOD, 32'h0000_1234, "write at byte offset 3");
    reg_expect(ADDR_CHIP_PERIOD | 16'h2, 32'h0000_1234, "read at byte offset 2");
    reg_expect(ADDR_ID | 16'h1, ID_VALUE, "ID at byte offset 1");

    // unmapped and read-only addresses
    unmapped = '{16'h000C, 16'h001C, 16'h0030, 16'h003C, 16'h00C0, 16'h00FC, 16'h0128, 16'h012C,
                 16'h0200, 16'h03FC, 16'h0800, 16'h0FFC, 16'h1000, 16'h2010, 16'h4020, 16'h8000,
                 16'h8100, 16'hC400, 16'hF124, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_PULSE_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_TRUNC_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_REPORT_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    check_counters(0, 0, 0, 0, "after writes to the counters");
    for (int i = 0; i < CFG_REGS; i++) reg_expect(cfg_reg_addr(i), source_value[i], "after unmapped writes");
    for (int k = 0; k < 8; k++) reg_expect(ADDR_LIB_STAGE + 16'(4 * k), stage_value[k], "LIB_STAGE after unmapped writes");
    for (int i = 0; i < 256; i += 17) reg_expect(ADDR_CODE_LENGTH + 16'(4 * i), 32'h0, "CODE_LENGTH after unmapped writes");

    // library rows
    rows = '{0, 1, 2, 31, 62, 63, 64, 65, 127, 128, 190, 191, 192, 254, 255};
    foreach (rows[i]) library_write(rows[i], random_row());
    foreach (rows[i]) library_check(rows[i], library_value[rows[i]], "library row");

    // reads of LIB_READ and LIB_WRITE
    write_stage(random_row());
    for (int k = 0; k < 8; k++) stage_before[k] = stage_value[k];
    reg_expect(ADDR_LIB_READ, 32'h0, "LIB_READ read");
    reg_expect(ADDR_LIB_WRITE, 32'h0, "LIB_WRITE read");
    for (int k = 0; k < 8; k++) reg_expect(ADDR_LIB_STAGE + 16'(4 * k), stage_before[k], "LIB_STAGE after reads of LIB_READ");
    library_check(rows[0], library_value[rows[0]], "library row after a read of LIB_WRITE");

    // code lengths
    for (int i = 0; i < 256; i++) write_length(i, 7'((i * 37 + 11) % 128));
    for (int i = 0; i < 256; i++) reg_expect(ADDR_CODE_LENGTH + 16'(4 * i), 32'(length_value[i]), "CODE_LENGTH");
    reg_write(ADDR_CODE_LENGTH + 16'(4 * 9), 32'hFFFF_FFFF);
    length_value[9] = 7'h7F;
    reg_expect(ADDR_CODE_LENGTH + 16'(4 * 9), 32'h7F, "CODE_LENGTH all ones");
    reg_write(ADDR_CODE_LENGTH + 16'h3FF, 32'h12);
    length_value[255] = 7'h12;
    reg_expect(ADDR_CODE_LENGTH + 16'h3FC, 32'h12, "CODE_LENGTH 255 at byte offset 3");

    // counters with traffic
    p = pick_pulse(-1, 8, 64, -1);
    apply_config(pulse_config(p));
    load_library();
    load_lengths();
    ready_mode = READY_HIGH;
    for (int n = 0; n < 3; n++) begin
      send_case_pulse(p, tag);
      wait_smp(600);
    end
    wait_reports(2000, "counted pulses");
    check_counters(3, 0, 0, 3, "after three pulses");

    long_pulse = find_long_pulse();
    if (long_pulse >= 0 && config_index(shadow_word) == pulse_config(long_pulse)) begin
      e = expect_now(long_pulse);
      e.word_a = as_truncated(e.word_a);
      send_beats(pulse_first(long_pulse), pulse_beats(long_pulse), 1'b1, 40, e, tag);
    end else begin
      e = expect_one(p, 64'h0000_4000_0000_0000);
      e.mask = 64'h0000_4000_0000_0000;
      send_beats(pulse_first(p), pulse_beats(p), 1'b1, 520 - pulse_beats(p), e, tag);
    end
    wait_reports(3000, "truncated pulse");
    check_counters(4, 0, 1, 4, "after a truncated pulse");

    fill_block(p, captured);
    send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_drop(p), tag);
    wait_smp(100);
    reg_expect(ADDR_DROP_COUNT, 32'd1, "DROP_COUNT with the block full");
    reg_expect(ADDR_PULSE_COUNT, 32'(4 + captured + 1), "PULSE_COUNT with the block full");
    reg_expect(ADDR_REPORT_COUNT, 32'd4, "REPORT_COUNT with the block full");
    ready_mode = READY_HIGH;
    wait_reports(5000, "reports after the block was full");
    wait_smp(1000);
    check_counters(sb_next_tag, 1, 1, sb_reports, "after the drop");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
  endtask

  // ------------------------------------------------------------------
  // capture and framing

  task automatic test_capture();
    int p;
    int tag;
    int captured;
    int first_tag;
    int truncations;
    longint release_cycle;

    power_up();
    load_case_set("misc");
    p = -1;
    for (int q = 0; q < case_pulse_count; q++) begin
      if (pulse_tlast(q) && pulse_beats(q) <= 24 && !model_report(q, pulse_config(q))[47] &&
          (p < 0 || pulse_beats(q) > pulse_beats(p))) p = q;
    end
    if (p < 0) begin
      fail("the misc set has no short pulse that matches a code");
      finish_run();
    end
    ready_mode = READY_HIGH;

    // Release rst_smp_n at every beat of a pulse. The pulse counts only if pulse_present
    // rises at least three cycles after the release, so from k = -3 on it must be ignored.
    for (int k = -6; k <= pulse_beats(p) + 1; k++) begin
      assert_smp_reset();
      release_cycle = smp_cycle + RST_SMP_MIN_CYCLES + 4;
      fork
        begin
          wait_until_cycle(release_cycle);
          rst_smp_n = 1'b1;
        end
        begin
          wait_until_cycle(release_cycle - 2 - k);
          send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_now(p), tag);
        end
      join
      if ((k <= -4) != (tag >= 0)) fail($sformatf("bench counts the pulse wrongly at k = %0d", k));
      wait_reports(2000, $sformatf("pulse around a reset release at beat %0d", k));
      wait_smp(20);
      send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_now(p), tag);
      wait_reports(2000, $sformatf("pulse after a reset release at beat %0d", k));
      wait_smp(50);
      reg_expect(ADDR_PULSE_COUNT, 32'(sb_next_tag), $sformatf("PULSE_COUNT after a reset release at beat %0d", k));
    end

    // case configuration again
    apply_config(pulse_config(p));
    load_library();
    load_lengths();
    check_counters(sb_next_tag, 0, 0, sb_reports, "before the drops");

    // drops with both slots full
    fill_block(p, captured);
    send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_drop(p), tag);
    first_tag = tag;
    wait_smp(20);
    send_beats(pulse_first(p), pulse_beats(p), 1'b0, 0, expect_drop(p), tag);

    // A slot frees while a dropped pulse is still present, which must not start a capture.
    fork
      send_beats(pulse_first(p), pulse_beats(p), 1'b1, 400, expect_drop(p), tag);
      begin
        wait_smp(20);
        ready_mode = READY_HIGH;
      end
    join
    wait_reports(4000, "reports after the drops");
    wait_smp(500);
    send_case_pulse(p, tag);
    if (tag != first_tag + 3) fail("bench tag numbering after drops");
    wait_reports(2000, "pulse after the drops");
    check_counters(sb_next_tag, 3, 0, sb_reports, "after the drops");

    // every misc pulse
    truncations = 0;
    for (int q = 0; q < case_pulse_count; q++) begin
      if (config_index(shadow_word) != pulse_config(q)) apply_config(pulse_config(q));
      send_case_pulse(q, tag);
      if (pulse_beats(q) > MAX_BEATS_PER_PULSE) truncations++;
      wait_smp(300);
    end
    wait_reports(3000, "misc pulses");

    // Pulses without tlast and without beats, each followed after one idle cycle. Only two
    // go back to back, since a third could find both slots occupied.
    if (config_index(shadow_word) != pulse_config(p)) apply_config(pulse_config(p));
    send_beats(pulse_first(p), pulse_beats(p), 1'b0, 0, expect_now(p), tag);
    send_case_pulse(p, tag);
    wait_reports(3000, "pulse without tlast followed at once by another");
    send_beats(0, 0, 1'b0, 0, expect_one(-1, empty_pulse_report(shadow_word)), tag);
    send_case_pulse(p, tag);
    wait_reports(3000, "pulse without beats followed at once by another");
    wait_smp(200);
    check_counters(sb_next_tag, 3, truncations, sb_reports, "at the end of the capture test");
  endtask

  // ------------------------------------------------------------------
  // backpressure

  task automatic test_backpressure();
    int p;
    int tag;
    int captured;
    int row;
    int code;
    int drops;
    logic [31:0] value;

    power_up();
    load_case_set("codes");
    p = pick_pulse(-1, 8, 64, -1);
    if (p < 0) begin
      fail("the codes set has no short pulse that matches a code");
      finish_run();
    end
    apply_config(pulse_config(p));
    load_library();
    load_lengths();

    fill_block(p, captured);
    reg_expect(ADDR_REPORT_COUNT, 32'h0, "REPORT_COUNT with the block full");

    // library accesses with a result held
    reg_timeout_cycles = 400;
    row = needed_row();
    library_write(row, case_library[row]);
    library_check(row, case_library[row], "row read back with a result held");
    code = spare_code();
    write_length(code, 7'd0);
    reg_expect(ADDR_CODE_LENGTH + 16'(4 * code), 32'h0, "length with a result held");
    reg_timeout_cycles = 3000;
    reg_expect(ADDR_STATUS, 32'h0000_004B, "STATUS after the library accesses");

    send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_drop(p), tag);
    wait_smp(20);
    reg_expect(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after a pulse into the full block");

    // Pulses stop and every gate closes before the drain, so the pulses in the slots must be
    // replayed without a new pulse to wake the capture region.
    wait_smp(3000);
    ready_mode = READY_HIGH;
    wait_reports(5000, "full block drained without a new pulse");
    wait_smp(500);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the drain");

    // next pulse after the gap
    send_case_pulse(p, tag);
    wait_reports(2000, "pulse after the drain");
    check_counters(sb_next_tag, 1, 0, sb_reports, "after the backpressure test");

    // Bursts against a dense stream, as the schedule lays them out. Before them the block has
    // dropped one pulse.
    load_schedule("codes");
    for (int i = 0; i < schedule_sends; i++) begin
      if (schedule_pulse(i) != p) fail($sformatf("the burst schedule sends case pulse %0d, not %0d", schedule_pulse(i), p));
    end
    drops = 1;
    for (int i = 0; i < schedule_sends; i++) drops += schedule_drop(i);
    run_schedule();
    wait_quiet(2000, 8000, "bursts");
    ready_mode = READY_HIGH;
    check_schedule();
    value = 32'(sb_missing(1'b1));
    if (value != 32'(drops)) fail($sformatf("%0d pulses unreported after the bursts, %0d drops expected", value, drops));
    reg_expect(ADDR_DROP_COUNT, 32'(drops), "DROP_COUNT after the bursts");
    check_counters(sb_next_tag, drops, 0, sb_reports, "after the bursts");
  endtask

  // ------------------------------------------------------------------
  // commit against pulse start

  int     config_pulse;
  int     config_a;
  int     config_b;

  // pulse and configuration pair, fewest writes
  function automatic bit pick_config_pair();
    int best_cost;
    int cost;
    best_cost = 1 << 30;
    config_pulse = -1;
    for (int p = 0; p < case_pulse_count; p++) begin
      if (pulse_beats(p) < 4 || pulse_beats(p) > 96 || !pulse_tlast(p)) continue;
      for (int a = 0; a < case_config_count; a++) begin
        for (int b = 0; b < case_config_count; b++) begin
          if (a == b || model_report(p, a) == model_report(p, b)) continue;
          cost = 0;
          for (int i = 0; i < CFG_REGS; i++) begin
            if (cfg_reg_value(case_config[a], i) != cfg_reg_value(case_config[b], i)) cost += 64;
          end
          cost += pulse_beats(p);
          if (model_report(p, a)[47] || model_report(p, b)[47]) cost += 32;
          if (cost < best_cost) begin
            best_cost = cost;
            config_pulse = p;
            config_a = a;
            config_b = b;
          end
        end
      end
    end
    return config_pulse >= 0;
  endfunction

  task automatic test_config();
    int tag;
    int old_config;
    int new_config;
    int offset;
    int offsets [$];
    int first_new;
    int last_old;
    longint request_ps;
    longint edge_before_request;
    longint raise_ps;
    logic [63:0] word_old;
    logic [63:0] word_new;
    bit reached;

    power_up();
    load_case_set("config");
    if (!pick_config_pair()) begin
      fail("the config set has no short pulse whose report differs between two configurations");
      finish_run();
    end
    note($sformatf("case pulse %0d, configurations %0d and %0d", config_pulse, config_a, config_b));
    apply_config(config_a);
    load_library();
    load_lengths();
    ready_mode = READY_HIGH;
    old_config = config_a;
    new_config = config_b;
    first_new = 1 << 30;
    last_old = -(1 << 30);

    // Offset d counts clk_smp rising edges from the last one at or before R, the clk_reg edge
    // that samples the commit request, to the pulse's start edge S.
    for (int d = -24; d <= 40; d++) begin
      write_config_source(case_config[new_config]);
      wait_smp(pulse_beats(config_pulse) + 100);
      @(negedge clk_reg);
      request_ps = now_ps() + 36000;
      edge_before_request = (request_ps - smp_low_ps) / smp_period_ps;
      // raise one period and a low phase before S
      raise_ps = (edge_before_request + d - 1) * smp_period_ps;
      fork
        begin
          repeat (3) @(negedge clk_reg);
          commit_config();
        end
        begin
          #((raise_ps - 200 - now_ps()) * 1ps);
          word_old = model_report(config_pulse, old_config);
          word_new = model_report(config_pulse, new_config);
          send_beats(pulse_first(config_pulse), pulse_beats(config_pulse), 1'b1, 0,
                     expect_either(config_pulse, word_old, word_new), tag);
        end
      join
      offset = int'((longint'(last_start_time * 1000.0 + 0.5) - smp_low_ps) / smp_period_ps - edge_before_request);
      if (longint'(reg_request_time * 1000.0 + 0.5) != request_ps) fail("commit request not at the planned clk_reg edge");
      if (reg_ack_time < last_start_time) begin
        sb_word_a[tag] = with_tag(word_new, tag);
        sb_has_b[tag] = 1'b0;
      end else if (reg_request_time >= last_start_time) begin
        sb_has_b[tag] = 1'b0;
      end
      wait_reports(3000, $sformatf("pulse at offset %0d from a commit", offset));
      offsets.push_back(offset);
      if (with_tag(sb_got_word[tag], 0) == word_new) begin
        if (offset < first_new) first_new = offset;
      end else begin
        if (offset > last_old) last_old = offset;
      end
      old_config = new_config;
      new_config = new_config == config_a ? config_b : config_a;
    end
    note($sformatf("commit against pulse start: old configuration up to offset %0d, new from offset %0d", last_old, first_new));
    if (first_new > 40 || last_old < -24) fail("the offsets did not cross the edge at which the commit lands");
    if (last_old > first_new + 8) fail($sformatf("old configuration at offset %0d but new already at %0d", last_old, first_new));
    for (int d = -24; d <= 40; d++) begin
      reached = 1'b0;
      foreach (offsets[i]) if (offsets[i] == d) reached = 1'b1;
      if (!reached) fail($sformatf("offset %0d between pulse start and commit request was never reached", d));
    end
    check_counters(sb_next_tag, 0, 0, sb_reports, "after the configuration sweep");
  endtask

  // ------------------------------------------------------------------
  // random traffic

  bit random_reads_on = 1'b0;

  task automatic random_reads();
    logic [31:0] value;
    longint low;
    longint high;
    int pick;
    while (random_reads_on) begin
      repeat (random_range(5, 60)) @(negedge clk_reg);
      if (!random_reads_on) break;
      pick = random_range(0, 2);
      if (pick == 0) begin
        reg_read(ADDR_PULSE_COUNT, value);
        low = started_by(reg_request_cycle);
        high = started_by(reg_ack_cycle);
      end else if (pick == 1) begin
        low = sb_reports;
        reg_read(ADDR_REPORT_COUNT, value);
        high = sb_reports;
      end else begin
        read_status();
        low = 0;
        high = 0;
      end
      if (pick < 2 && (longint'(value) < low || longint'(value) > high)) begin
        fail($sformatf("%s reads %0d, outside %0d..%0d", pick == 0 ? "PULSE_COUNT" : "REPORT_COUNT", value, low, high));
      end
    end
  endtask

  task automatic test_random();
    int missing;
    int drops;

    power_up();
    setup_case_set("random");
    load_schedule("random");
    random_reads_on = 1'b1;
    fork
      random_reads();
    join_none

    // The set goes through twice, as the schedule lays it out. The second pass is denser, with
    // junk on the stream between pulses and pulse_present held past tlast.
    run_schedule();
    random_reads_on = 1'b0;
    wait_quiet(2000, 20000, "random");
    ready_mode = READY_HIGH;
    check_schedule();
    drops = 0;
    for (int i = 0; i < schedule_sends; i++) drops += schedule_drop(i);
    missing = sb_missing(1'b1);
    note($sformatf("%0d pulses, %0d reported, %0d unreported, %0d drops predicted", sb_next_tag, sb_reports, missing, drops));
    check_counters(sb_next_tag, drops, sb_truncated, sb_reports, "after the random test");
    if (missing != drops) fail($sformatf("%0d pulses unreported, %0d drops predicted", missing, drops));
  endtask

  // ------------------------------------------------------------------
  // Resets during transfers between the clocks

  int     sweep_reset_kind;
  int     sweep_requests_before;
  longint reset_assert_cycle;
  longint reset_release_cycle;

  // reset of the swept kind, offset cycles after the request
  task automatic reset_after_request(input int offset);
    wait (reg_requests > sweep_requests_before);
    if (sweep_reset_kind == 0) begin
      wait_smp(offset);
      reset_assert_cycle = smp_cycle + 1;
      pulse_smp_reset(RST_SMP_MIN_CYCLES);
      reset_release_cycle = smp_cycle;
    end else begin
      repeat (offset) @(negedge clk_reg);
      if (sweep_reset_kind == 1) begin
        reset_assert_cycle = smp_cycle;
        pulse_reg_reset(RST_REG_MIN_CYCLES);
        reset_release_cycle = smp_cycle;
      end else begin
        fork
          pulse_reg_reset(RST_REG_MIN_CYCLES);
          begin
            reset_assert_cycle = smp_cycle + 1;
            pulse_smp_reset(RST_SMP_MIN_CYCLES);
            reset_release_cycle = smp_cycle;
          end
        join
      end
    end
  endtask

  function automatic string reset_kind_name();
    return sweep_reset_kind == 0 ? "rst_smp_n" : (sweep_reset_kind == 1 ? "rst_reg_n" : "both resets");
  endfunction

  // sweep range in the reset's clock
  function automatic int sweep_length(input longint request_cycle, input longint ack_cycle);
    int smp_cycles;
    smp_cycles = int'(ack_cycle - request_cycle) + 16;
    return sweep_reset_kind == 0 ? smp_cycles : smp_cycles * 2 / 15 + 2;
  endfunction

  // reset during a library commit
  task automatic sweep_library_commit();
    int row;
    int second_row;
    int span;
    int acks;
    bit done;
    logic [31:0] unused;
    logic [255:0] old_data;
    logic [255:0] new_data;
    logic [255:0] second_data;
    logic [255:0] row_data;

    row = spare_row();
    second_row = row - 1;
    if (second_row % 64 == 63 || row_needed(second_row)) second_row = row - 2;
    old_data = random_row();
    library_write(row, old_data);
    new_data = other_row(old_data);
    library_write(row, new_data);
    span = sweep_length(reg_request_cycle, reg_ack_cycle);
    old_data = new_data;
    for (int offset = 0; offset <= span; offset++) begin
      new_data = other_row(old_data);
      write_stage(new_data);
      sweep_requests_before = reg_requests;
      acks = reg_acks;
      fork
        reg_access(1'b1, ADDR_LIB_WRITE, 32'(row), unused, done);
        reset_after_request(offset);
      join
      if (sweep_reset_kind == 0 && !done) fail("library commit abandoned by a clk_smp reset");
      if (reg_acks - acks > 1 || (done && reg_acks - acks != 1)) fail($sformatf("library commit acknowledged %0d times", reg_acks - acks));

      // second commit, first after the reset
      if (sweep_reset_kind != 0) begin
        second_data = other_row(new_data);
        write_stage(second_data);
        reg_write(ADDR_LIB_WRITE, 32'(second_row));
        library_check(second_row, second_data, $sformatf("second row after %s at offset %0d", reset_kind_name(), offset));
      end
      library_read(row, row_data);
      if (row_data !== new_data && (done || row_data !== old_data)) begin
        fail($sformatf("%s at offset %0d of a library commit (%s): row reads %h, old %h, new %h", reset_kind_name(),
                       offset, done ? "acknowledged" : "abandoned", row_data, old_data, new_data));
      end
      library_value[row] = row_data;
      old_data = row_data;
    end
    note($sformatf("%s swept over %0d cycles of a library commit", reset_kind_name(), span + 1));
  endtask

  // reset during a configuration commit
  task automatic sweep_config_commit(input int p, input int config_one, input int config_two);
    int span;
    int acks;
    int tag;
    int target;
    int outcome;
    bit done;
    logic [31:0] unused;
    logic [63:0] word_one;
    logic [63:0] word_two;
    logic [63:0] word;
    expect_t e;

    target = config_two;
    write_config_source(case_config[target]);
    commit_config();
    span = sweep_length(reg_request_cycle, reg_ack_cycle);
    for (int offset = 0; offset <= span; offset++) begin
      target = target == config_one ? config_two : config_one;
      write_config_source(case_config[target]);
      sweep_requests_before = reg_requests;
      acks = reg_acks;
      fork
        reg_access(1'b1, ADDR_CONFIG_COMMIT, random_word(), unused, done);
        reset_after_request(offset);
      join
      if (sweep_reset_kind == 0 && !done) fail("configuration commit abandoned by a clk_smp reset");
      if (reg_acks - acks > 1 || (done && reg_acks - acks != 1)) fail($sformatf("configuration commit acknowledged %0d times", reg_acks - acks));
      wait_smp(8);

      // What the shadow may hold now. After a clk_smp reset the code lengths are 0, so the
      // pulse reports no match under either configuration.
      if (sweep_reset_kind == 0) begin
        word_one = reference_word;
        word_two = as_no_match(model_report(p, target));
        if (reg_ack_cycle < reset_assert_cycle) e = expect_one(p, word_one);
        else if (reg_ack_cycle > reset_release_cycle + 2) e = expect_one(p, word_two);
        else e = expect_either(p, word_one, word_two);
      end else if (sweep_reset_kind == 1) begin
        word_one = model_report(p, config_one);
        word_two = model_report(p, config_two);
        if (done) e = expect_one(p, model_report(p, target));
        else e = expect_either(p, word_one, word_two);
      end else begin
        word_one = reference_word;
        word_two = reference_word;
        e = expect_one(p, reference_word);
      end
      send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, e, tag);
      wait_reports(3000, $sformatf("pulse after %s at offset %0d of a configuration commit", reset_kind_name(), offset));
      word = with_tag(sb_got_word[tag], 0);
      if (sweep_reset_kind == 1) begin
        outcome = word == word_one ? config_one : config_two;
        shadow_word = case_config[outcome];
      end else begin
        shadow_word = word == word_one ? cfg_reset_word() : case_config[target];
      end
    end
    note($sformatf("%s swept over %0d cycles of a configuration commit", reset_kind_name(), span + 1));
  endtask

  // reset during a counter read
  task automatic sweep_counter_read();
    int span;
    int acks;
    int count;
    bit done;
    logic [31:0] value;

    send_empty_pulses(7);
    wait_smp(200);
    reg_read(ADDR_PULSE_COUNT, value);
    span = sweep_length(reg_request_cycle, reg_ack_cycle);
    for (int offset = 0; offset <= span; offset++) begin
      if (sweep_reset_kind != 1) send_empty_pulses(7);
      wait_smp(200);
      count = sb_next_tag;
      sweep_requests_before = reg_requests;
      acks = reg_acks;
      fork
        reg_access(1'b0, ADDR_PULSE_COUNT, 32'h0, value, done);
        reset_after_request(offset);
      join
      if (sweep_reset_kind == 0 && !done) fail("counter read abandoned by a clk_smp reset");
      if (reg_acks - acks > 1 || (done && reg_acks - acks != 1)) fail($sformatf("counter read acknowledged %0d times", reg_acks - acks));
      if (done) begin
        if (sweep_reset_kind == 1 && value != 32'(count)) begin
          fail($sformatf("rst_reg_n at offset %0d of a PULSE_COUNT read: %0d, expected %0d", offset, value, count));
        end
        if (sweep_reset_kind != 1 && value != 32'(count) && value != 32'h0) begin
          fail($sformatf("%s at offset %0d of a PULSE_COUNT read: %0d, expected %0d or 0", reset_kind_name(), offset, value, count));
        end
        if (sweep_reset_kind == 0 && reg_ack_cycle - 4 >= reset_assert_cycle + 2 && reg_ack_cycle < reset_release_cycle + 2 &&
            value != 32'(count)) begin
          fail($sformatf("PULSE_COUNT read at offset %0d acknowledged during the clk_smp reset (request %0d, reset %0d to %0d, acknowledge %0d) returns %0d, not the old %0d",
                         offset, reg_request_cycle, reset_assert_cycle, reset_release_cycle, reg_ack_cycle, value, count));
        end
      end

      // no stale result afterwards
      check_drops();
      reg_expect(ADDR_DROP_COUNT, 32'(sb_missing(1'b1)), $sformatf("first read after %s at offset %0d", reset_kind_name(), offset));
      reg_expect(ADDR_PULSE_COUNT, 32'(sb_next_tag), $sformatf("second read after %s at offset %0d", reset_kind_name(), offset));
      wait_smp(100);
    end
    note($sformatf("%s swept over %0d cycles of a counter read", reset_kind_name(), span + 1));
  endtask

  // ------------------------------------------------------------------
  // clk_smp reset alone

  int  stream_sent;
  bit  stream_stop;

  task automatic mid_traffic_smp_reset(input int p, input int phase);
    int tag;
    int delay;
    longint release_cycle;
    logic [31:0] value;

    ready_mode = phase == 3 ? READY_LOW : READY_RANDOM;
    ready_percent = 50;
    delay = phase == 0 ? pulse_beats(p) / 2 : (phase == 1 ? pulse_beats(p) + 12 : (phase == 2 ? pulse_beats(p) + 90 : 900));
    stream_stop = 1'b0;
    stream_sent = 0;
    fork
      begin
        while (!stream_stop) begin
          send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_now(p), tag);
          stream_sent++;
          wait_smp(60);
        end
      end
      begin
        wait (stream_sent == 3);
        wait_smp(delay);
        stream_stop = 1'b1;
        assert_smp_reset();
        fork
          begin
            wait_smp(4);
            reg_read(ADDR_PULSE_COUNT, value);
          end
          begin
            repeat (RST_SMP_MIN_CYCLES - 1) @(negedge clk_smp);
            rst_smp_n = 1'b1;
            release_cycle = smp_cycle;
            // first pulse that can count
            wait_until_cycle(release_cycle + 2);
            send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_now(p), tag);
            if (tag != 0) fail("first pulse after the reset not counted by the bench");
          end
        join
      end
    join
    if (reg_ack_cycle <= release_cycle + 2) begin
      fail($sformatf("reg_ack for a PULSE_COUNT read came %0d cycles before clk_smp left reset", release_cycle + 3 - reg_ack_cycle));
    end
    if (value > 32'(sb_next_tag)) fail($sformatf("PULSE_COUNT read across a clk_smp reset returns %0d", value));

    commit_config();
    load_lengths();
    ready_mode = READY_HIGH;
    wait_reports(4000, $sformatf("pulses after a clk_smp reset in phase %0d", phase));
    for (int n = 0; n < 3; n++) begin
      send_case_pulse(p, tag);
      wait_smp(150);
    end
    wait_reports(4000, $sformatf("pulses after recovery in phase %0d", phase));
    check_counters(sb_next_tag, 0, 0, sb_reports, $sformatf("after a clk_smp reset in phase %0d", phase));
  endtask

  task automatic test_reset_smp();
    int p;
    int c;
    power_up();
    load_case_set("codes");
    p = pick_pulse(-1, 8, 32, -1);
    if (p < 0) begin
      fail("the codes set has no short pulse that matches a code");
      finish_run();
    end
    c = pulse_config(p);
    ready_mode = READY_HIGH;
    reference_word = reset_report(p);
    apply_config(c);
    load_library();
    load_lengths();
    for (int phase = 0; phase < 4; phase++) mid_traffic_smp_reset(p, phase);

    sweep_reset_kind = 0;
    sweep_library_commit();
    sweep_config_commit(p, c, c);
    sweep_counter_read();
  endtask

  // ------------------------------------------------------------------
  // clk_reg reset alone

  task automatic test_reset_reg();
    int p;
    int tag;
    logic [31:0] value;
    realtime release_time;
    power_up();
    load_case_set("config");
    if (!pick_config_pair()) begin
      fail("the config set has no pulse whose report differs between two configurations");
      finish_run();
    end
    p = config_pulse;
    apply_config(config_a);
    load_library();
    load_lengths();
    ready_mode = READY_HIGH;

    // traffic across the reset
    for (int phase = 0; phase < 4; phase++) begin
      stream_stop = 1'b0;
      stream_sent = 0;
      fork
        begin
          while (!stream_stop) begin
            send_case_pulse(p, tag);
            stream_sent++;
            wait_smp(120);
          end
        end
        begin
          wait (stream_sent == 2);
          if (phase == 0) write_config_source(case_config[config_b]);
          if (phase < 3) begin
            fork
              begin
                if (phase == 1) write_stage(random_row());
                else reg_read(ADDR_PULSE_COUNT, value);
              end
              begin
                repeat (phase + 1) @(negedge clk_reg);
                pulse_reg_reset(RST_REG_MIN_CYCLES);
              end
            join
            reg_expect(ADDR_ID, ID_VALUE, "first access after a clk_reg reset");
          end else begin
            // A requester outside the reset holds its write through it. The write starts at
            // the second edge after the release and takes effect after the reset values.
            requester_holds = 1'b1;
            fork
              begin
                pulse_reg_reset(RST_REG_MIN_CYCLES);
                release_time = $realtime;
              end
              begin
                repeat (2) @(negedge clk_reg);
                reg_write(ADDR_CHIP_PERIOD, 32'h0000_0A00);
              end
            join
            requester_holds = 1'b0;
            if (reg_ack_time < release_time + 35.99 || reg_ack_time > release_time + 36.01) begin
              fail($sformatf("write held through a clk_reg reset acknowledged at %0t, not 36 ns after the release at %0t",
                             reg_ack_time, release_time));
            end
          end
          for (int i = 0; i < CFG_REGS; i++) reg_expect(cfg_reg_addr(i), source_value[i], "source register after a clk_reg reset");
          wait (stream_sent >= 6);
          stream_stop = 1'b1;
        end
      join
      wait_reports(4000, $sformatf("pulses across a clk_reg reset in phase %0d", phase));
      check_counters(sb_next_tag, 0, 0, sb_reports, $sformatf("after a clk_reg reset in phase %0d", phase));
    end
    apply_config(config_a);

    sweep_reset_kind = 1;
    sweep_library_commit();
    sweep_config_commit(p, config_a, config_b);
    sweep_counter_read();
  endtask

  // ------------------------------------------------------------------
  // both resets

  bit random_inputs_on = 1'b0;

  task automatic random_inputs();
    while (random_inputs_on) begin
      @(negedge clk_smp);
      pulse_present = random_range(0, 3) != 0 ? pulse_present : ~pulse_present;
      s_axis_tvalid = random_word() % 2 == 1;
      s_axis_tlast = random_range(0, 15) == 0;
      s_axis_tdata = random_beat();
    end
    pulse_present = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS"});
    check_counters(sb_next_tag, 0, 0, sb_reports, what);
    for (int i = 0; i < CFG_REGS; i++) reg_expect(cfg_reg_addr(i), cfg_reg_reset(i), {what, ", source register"});
    for (int i = 0; i < 256; i += 15) reg_expect(ADDR_CODE_LENGTH + 16'(4 * i), 32'h0, {what, ", CODE_LENGTH"});
  endtask

  task automatic test_reset_both();
    int p;
    int c;
    int tag;
    logic [31:0] value;
    bit smp_in_reset;
    longint release_cycle;
    expect_t e;

    // power-up with busy ports
    for (int i = 0; i < CFG_REGS; i++) source_value[i] = cfg_reg_reset(i);
    shadow_word = cfg_reset_word();
    for (int k = 0; k < 8; k++) stage_known[k] = 1'b0;
    for (int r = 0; r < 256; r++) library_known[r] = 1'b0;
    for (int i = 0; i < 256; i++) length_value[i] = 7'd0;
    ready_mode = READY_RANDOM;
    random_inputs_on = 1'b1;
    fork
      random_inputs();
      begin
        repeat (RST_REG_MIN_CYCLES) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (RST_SMP_MIN_CYCLES) @(negedge clk_smp);
        random_inputs_on = 1'b0;
        rst_smp_n = 1'b1;
      end
    join
    ready_mode = READY_HIGH;
    wait_smp(4);
    check_reset_values("after power-up with the ports busy");

    load_case_set("codes");
    p = pick_pulse(-1, 8, 32, -1);
    c = pulse_config(p);
    reference_word = reset_report(p);
    apply_config(c);
    load_library();
    load_lengths();
    for (int n = 0; n < 3; n++) begin
      send_case_pulse(p, tag);
      wait_smp(300);
    end
    wait_reports(3000, "pulses after power-up");

    // mid-traffic, inside a pulse
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      fork
        begin
          for (int n = 0; n < 5; n++) begin
            e = expect_now(p);
            e.may_drop = 1'b1;
            send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, e, tag);
            wait_smp(random_range(1, 200));
          end
        end
        begin
          for (int n = 0; n < 4; n++) begin
            reg_write(ADDR_LIB_STAGE + 16'(4 * random_range(0, 7)), random_word());
            for (int k = 0; k < 8; k++) stage_known[k] = 1'b0;
            reg_write(cfg_reg_addr(random_range(3, 18)), random_word());
          end
        end
      join
      // In round 0 the clk_reg side leaves reset first, in round 1 the clk_smp side.
      e = expect_now(p);
      e.may_drop = 1'b1;
      fork
        send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, e, tag);
        begin
          wait_smp(pulse_beats(p) / 2);
          fork
            begin
              wait_smp(round == 0 ? 36 : 0);
              pulse_smp_reset(RST_SMP_MIN_CYCLES);
              release_cycle = smp_cycle;
              wait_until_cycle(release_cycle + 2);
              send_beats(pulse_first(p), pulse_beats(p), 1'b1, 0, expect_now(p), tag);
              if (tag != 0) fail("first pulse after both resets not counted by the bench");
            end
            begin
              repeat (round == 0 ? 1 : 3) @(negedge clk_reg);
              pulse_reg_reset(RST_REG_MIN_CYCLES);
              if (round == 1) reg_expect(ADDR_ID, ID_VALUE, "first access after both resets");
              smp_in_reset = !rst_smp_n;
              reg_read(ADDR_PULSE_COUNT, value);
              if (round == 0 && !smp_in_reset) fail("bench timing: clk_smp left reset before the read");
              if (round == 0 && reg_ack_cycle <= release_cycle + 2) fail("PULSE_COUNT read acknowledged while clk_smp was in reset");
              if (value > 32'(sb_next_tag)) fail($sformatf("PULSE_COUNT read right after both resets returns %0d", value));
              if (round == 0) reg_expect(ADDR_ID, ID_VALUE, "access after both resets");
            end
          join
        end
      join
      ready_mode = READY_HIGH;
      wait_reports(3000, "first pulse after both resets");
      wait_smp(100);
      check_reset_values($sformatf("after both resets in mid-traffic, round %0d", round));
      apply_config(c);
      load_lengths();
      send_case_pulse(p, tag);
      wait_reports(3000, "pulse after both resets and a new configuration");
    end

    sweep_reset_kind = 2;
    sweep_library_commit();
    sweep_config_commit(p, c, c);
    sweep_counter_read();
  endtask

  // ------------------------------------------------------------------
  // full-scale pulses

  // Clean pulses of short chips at amplitude 32767, each after its own power-up and against one
  // 64-chip code. The expected word follows from the code that we send, with its index, a peak of
  // COSINE[0] for each of its N-1 symbols, N chips and no flag. The loop may settle a step or two
  // off the chip period, so the measured period only has to lie within 1/8 sample (16 in Q9.7) of
  // CHIP_PERIOD.
  localparam int FULLSCALE_CODE = 100;
  localparam int FULLSCALE_PERIOD_WINDOW = 16;
  localparam real PI = 3.141592653589793;

  int fullscale_chips = 64;
  int fullscale_examples = 3;
  int fullscale_phase [64];

  // chip phases in 1/M of a turn, one digit a chip, chip 0 first
  function automatic void set_phases(input string digits);
    for (int k = 0; k < fullscale_chips; k++) fullscale_phase[k] = int'(digits.getc(k)) - int'("0");
  endfunction

  // nearest integer, clamped to 16 bits
  function automatic logic [15:0] rounded_sample(input real value);
    int level;
    level = int'(value);
    if (level > 32767) level = 32767;
    if (level < -32768) level = -32768;
    return 16'(level);
  endfunction

  // The beats go into the case beat store, from beat 0, so that send_beats drives them. The
  // samples before and after the chips are 0.
  function automatic int build_pulse(input int levels, input int chip_samples, input int lead, input int tail,
                                     input real offset);
    int total;
    real angle;
    total = lead + fullscale_chips * chip_samples + tail;
    for (int n = 0; n < total; n++) begin
      case_beats[n / 4][32 * (n % 4) +: 32] = '0;
      if (n >= lead && n < total - tail) begin
        angle = 2.0 * PI * real'(fullscale_phase[(n - lead) / chip_samples]) / real'(levels) + offset;
        case_beats[n / 4][32 * (n % 4) +: 32] = {rounded_sample(32767.0 * $sin(angle)), rounded_sample(32767.0 * $cos(angle))};
      end
    end
    return total / 4;
  endfunction

  // CHIP_PERIOD and, for eight levels, the alphabet, thresholds and cosines of 8-PSK
  function automatic logic [511:0] fullscale_config(input logic [15:0] period, input int levels);
    logic [511:0] word;
    logic [7:0] cosines [8];
    cosines = '{8'h7F, 8'h5A, 8'h00, 8'hA6, 8'h81, 8'hA6, 8'h00, 8'h5A};
    word = cfg_set_field(cfg_reset_word(), 0, {16'h0, period});
    if (levels == 8) begin
      word = cfg_set_field(word, 1, 32'd7);
      for (int j = 0; j < 16; j++) begin
        word = cfg_set_field(word, 3 + j, j < 8 ? 32'h1000 + 32'h2000 * j : 32'hFFFF);
        word = cfg_set_field(word, 19 + j, j < 8 ? {24'h0, cosines[j]} : 32'h0);
      end
    end
    return word;
  endfunction

  // symbols of the phases into code 100, and its length
  task automatic load_fullscale_code(input int levels);
    logic [255:0] row;
    for (int j = 0; j < fullscale_chips - 1; j++) begin
      row = '0;
      row[4 * (FULLSCALE_CODE % 64) +: 4] = 4'((fullscale_phase[j + 1] - fullscale_phase[j] + levels) % levels);
      library_write(64 * (FULLSCALE_CODE / 64) + j, row);
    end
    write_length(FULLSCALE_CODE, 7'(fullscale_chips));
  endtask

  task automatic fullscale_pulse(input int example, input logic [511:0] config_word, input int levels,
                                 input int chip_samples, input int lead, input int tail, input real offset);
    int beats;
    int tag;
    int period;
    int measured;
    int errors_before;
    logic [63:0] word;
    expect_t e;

    errors_before = errors;
    power_up();
    write_config_source(config_word);
    commit_config();
    load_fullscale_code(levels);
    beats = build_pulse(levels, chip_samples, lead, tail, offset);

    // every field but the period
    word = {16'h0, 1'b0, 1'b0, 7'(fullscale_chips), config_word[15:0],
            15'((fullscale_chips - 1) * int'($signed(config_word[293:286]))), 8'(FULLSCALE_CODE)};
    e = expect_one(-1, word);
    e.mask = ~{25'h0, 16'hFFFF, 23'h0};
    send_beats(0, beats, 1'b1, 0, e, tag);
    wait_reports(3000, $sformatf("full-scale example %0d", example));
    if (tag < 0 || !sb_got[tag]) begin
      fail($sformatf("full-scale example %0d: no report", example));
      note($sformatf("example %0d, %0d beats: no report, FAIL", example, beats));
      return;
    end

    word = sb_got_word[tag];
    period = int'(config_word[15:0]);
    measured = int'(word[38:23]);
    if (measured < period - FULLSCALE_PERIOD_WINDOW || measured > period + FULLSCALE_PERIOD_WINDOW) begin
      fail($sformatf("full-scale example %0d: period 0x%04h, more than %0d from CHIP_PERIOD 0x%04h", example, measured,
                     FULLSCALE_PERIOD_WINDOW, period));
    end
    check_counters(sb_next_tag, 0, 0, sb_reports, $sformatf("after full-scale example %0d", example));
    note($sformatf("example %0d, %0d beats: 0x%016h %s, %s", example, beats, word, report_text(word),
                   errors == errors_before ? "pass" : "FAIL"));
  endtask

  // Example 1 is 8-PSK with 10-sample chips, examples 2 and 3 binary with 8-sample chips, the
  // second with three zero samples before the chips and one after.
  task automatic test_fullscale();
    string phases [3];
    int levels [3];
    int chip_samples [3];
    int lead [3];
    int tail [3];
    real offset [3];
    logic [15:0] period [3];

    phases = '{"4563625147026627216425611656662636050052447177564152042734536075",
               "1110100101010111011000000111010100101100111010101011010010100101",
               "0011101000101000100111010001001110000011000110011000101011111011"};
    levels = '{8, 2, 2};
    chip_samples = '{10, 8, 8};
    lead = '{0, 3, 0};
    tail = '{0, 1, 0};
    offset = '{-3.093, -1.578, -0.741};
    period = '{16'h0500, 16'h0400, 16'h0400};
    ready_mode = READY_HIGH;
    for (int k = 0; k < fullscale_examples; k++) begin
      set_phases(phases[k]);
      fullscale_pulse(k + 1, fullscale_config(period[k], levels[k]), levels[k], chip_samples[k], lead[k], tail[k], offset[k]);
    end
  endtask

  // ------------------------------------------------------------------
  // Run selection

  // Each test runs in its own process, which keeps each generated coroutine small enough to compile.
  // The sign-off allows twelve runs, so one run may join tests with '+', as in +test=scan+fullscale,
  // which then run in that order. Every test but reset_both starts with its own power-up, so only
  // reset_both has to come first.
  bit    run_ready = 1'b0;
  string run_queue [$];
  int    run_step = 0;

  initial begin
    int unsigned seed;
    int start;
    seed = 1;
    void'($value$plusargs("test=%s", run_tests));
    if ($value$plusargs("seed=%d", seed)) random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    start = 0;
    for (int i = 0; i <= run_tests.len(); i++) begin
      if (i == run_tests.len() || run_tests.getc(i) == "+") begin
        run_queue.push_back(run_tests.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = run_queue[0];
    note("start");
    foreach (run_queue[i]) begin
      if (!(run_queue[i] inside {"workload", "gating", "config", "codes", "regs", "capture", "backpressure", "reset_smp", "reset_reg", "reset_both", "random", "fullscale"})) begin
        fail($sformatf("unknown test %s", run_queue[i]));
        finish_run();
      end
      if (i > 0 && run_queue[i] == "reset_both") begin
        fail("reset_both must be the first test of a run");
        finish_run();
      end
    end
    run_ready = 1'b1;
  end

  // the named test's turn, or at once when the run does not name it
  task automatic wait_turn(input string name);
    wait (run_ready);
    foreach (run_queue[i]) begin
      if (run_queue[i] == name) begin
        while (test_name != name) @(run_step);
        return;
      end
    end
  endtask

  task automatic end_run();
    wait_smp(20);
    if (sb_pending != 0) fail($sformatf("%0d reports still missing at the end", sb_pending));
    note($sformatf("%0d clk_smp cycles, %0d reports, %0d register accesses", smp_cycle, reports_total, reg_requests));
    if (run_step + 1 < run_queue.size()) begin
      test_name = run_queue[run_step + 1];
      run_step++;
    end else begin
      finish_run();
    end
  endtask

  initial begin
    wait_turn("workload");
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait_turn("gating");
    if (test_name == "gating") begin
      test_gating();
      end_run();
    end
  end

  initial begin
    wait_turn("config");
    if (test_name == "config") begin
      test_config();
      end_run();
    end
  end

  initial begin
    wait_turn("codes");
    if (test_name == "codes") begin
      test_codes();
      end_run();
    end
  end

  initial begin
    wait_turn("regs");
    if (test_name == "regs") begin
      test_regs();
      end_run();
    end
  end

  initial begin
    wait_turn("capture");
    if (test_name == "capture") begin
      test_capture();
      end_run();
    end
  end

  initial begin
    wait_turn("backpressure");
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin
    wait_turn("reset_smp");
    if (test_name == "reset_smp") begin
      test_reset_smp();
      end_run();
    end
  end

  initial begin
    wait_turn("reset_reg");
    if (test_name == "reset_reg") begin
      test_reset_reg();
      end_run();
    end
  end

  initial begin
    wait_turn("reset_both");
    if (test_name == "reset_both") begin
      test_reset_both();
      end_run();
    end
  end

  initial begin
    wait_turn("random");
    if (test_name == "random") begin
      test_random();
      end_run();
    end
  end

  initial begin
    wait_turn("fullscale");
    if (test_name == "fullscale") begin
      test_fullscale();
      end_run();
    end
  end

endmodule
