`timescale 1ns/1ps

// Release 4.1 scheduled traffic: report words, report edges and drops against the model's timing
module pcd_traffic_tb;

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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  real smp_half_ns = 0.5;

  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    smp_half_ns = period_ns / 2.0;
    forever #(smp_half_ns) clk_smp = !clk_smp;
  end

  // clk_reg starts off the clk_smp grid, as the two are asynchronous
  initial begin
    #0.29;
    forever #4.0 clk_reg = !clk_reg;
  end

  always #5.0 scan_clk = !scan_clk;

  // Run control
  int errors = 0;
  int seed = 1;
  longint watchdog_ns = 400000;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%0t]: %s", $time, message);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0ns);
    $display("BENCH FAIL: watchdog, still running after %0d ns", watchdog_ns);
    $finish;
  end

  // Stall places and junk (xorshift)
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Traffic data
  localparam int MAX_WRITES = 4096;
  localparam int MAX_SENDS = 256;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_READY = 8192;

  logic [31:0]  sizes [8];
  logic [47:0]  writes [MAX_WRITES];
  logic [127:0] sends [MAX_SENDS];
  logic [63:0]  expected [MAX_SENDS];
  logic [127:0] beats [MAX_BEATS];
  logic [63:0]  ready_changes [MAX_READY];

  int write_count;
  int send_count;
  int beat_count;
  int ready_count;

  // An entry that $readmemh left untouched keeps all ones in every bit, which no generated line has.
  function automatic bit loaded(input logic [127:0] line, input int width);
    logic [127:0] mask;
    mask = width >= 128 ? '1 : (128'd1 << width) - 128'd1;
    return (line & mask) != mask;
  endfunction

  task automatic load_data();
    for (int i = 0; i < 8; i++) sizes[i] = '1;
    for (int i = 0; i < MAX_WRITES; i++) writes[i] = '1;
    for (int i = 0; i < MAX_SENDS; i++) sends[i] = '1;
    for (int i = 0; i < MAX_SENDS; i++) expected[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = '1;
    for (int i = 0; i < MAX_READY; i++) ready_changes[i] = '1;
    $readmemh("tests/wide/traffic_sizes.hex", sizes);
    $readmemh("tests/wide/traffic_writes.hex", writes);
    $readmemh("tests/wide/traffic_sends.hex", sends);
    $readmemh("tests/wide/traffic_expect.hex", expected);
    $readmemh("tests/wide/traffic_beats.hex", beats);
    $readmemh("tests/wide/traffic_ready.hex", ready_changes);

    if (!loaded(128'(sizes[7]), 32)) begin
      fail("tests/wide/traffic_sizes.hex is missing or short");
      finish_run();
    end
    write_count = int'(sizes[0]);
    send_count = int'(sizes[1]);
    beat_count = int'(sizes[2]);
    ready_count = int'(sizes[3]);
    if (write_count < 1 || write_count > MAX_WRITES || send_count < 1 || send_count > MAX_SENDS
        || beat_count > MAX_BEATS || ready_count < 1 || ready_count > MAX_READY) begin
      fail($sformatf("sizes out of range: %0d writes, %0d pulses, %0d beats, %0d rpt_ready changes",
                     write_count, send_count, beat_count, ready_count));
      finish_run();
    end

    // Each file must hold exactly the lines that the sizes give.
    if (!loaded(128'(writes[write_count - 1]), 48)
        || (write_count < MAX_WRITES && loaded(128'(writes[write_count]), 48)))
      fail("traffic_writes.hex does not match its size");
    if (!loaded(sends[send_count - 1], 128) || (send_count < MAX_SENDS && loaded(sends[send_count], 128)))
      fail("traffic_sends.hex does not match its size");
    if (!loaded(128'(expected[send_count - 1]), 64)
        || (send_count < MAX_SENDS && loaded(128'(expected[send_count]), 64)))
      fail("traffic_expect.hex does not match its size");
    if ((beat_count > 0 && !loaded(beats[beat_count - 1], 128))
        || (beat_count < MAX_BEATS && loaded(beats[beat_count], 128)))
      fail("traffic_beats.hex does not match its size");
    if (!loaded(128'(ready_changes[ready_count - 1]), 64)
        || (ready_count < MAX_READY && loaded(128'(ready_changes[ready_count]), 64)))
      fail("traffic_ready.hex does not match its size");
    if (errors != 0) finish_run();
    $display("traffic: %0d register writes, %0d pulses, %0d beats, %0d rpt_ready changes",
             write_count, send_count, beat_count, ready_count);
  endtask

  function automatic longint send_start(input int i);
    return longint'(sends[i][127:96]);
  endfunction

  function automatic longint send_shown(input int i);
    return longint'(sends[i][95:64]);
  endfunction

  function automatic longint send_taken(input int i);
    return longint'(sends[i][63:32]);
  endfunction

  function automatic int send_stalls(input int i);
    return int'(sends[i][31:20]);
  endfunction

  function automatic int send_hold(input int i);
    return int'(sends[i][19:16]);
  endfunction

  function automatic int send_beats(input int i);
    return int'(sends[i][15:4]);
  endfunction

  function automatic bit send_tlast(input int i);
    return sends[i][2];
  endfunction

  function automatic bit send_junk(input int i);
    return sends[i][1];
  endfunction

  function automatic bit send_dropped(input int i);
    return sends[i][0];
  endfunction

  // Edges
  // edge_count is the number of rising clk_smp edges so far. The bench drives and samples at
  // falling edges, so at the one after edge k it drives what edge k+1 samples. Model edge e is
  // edge origin + e.
  longint edge_count = 0;
  longint origin = -1;

  always @(posedge clk_smp) edge_count++;

  task automatic wait_edge(input longint target);
    if (edge_count > target)
      fail($sformatf("edge %0d is already past (now %0d)", target - origin, edge_count - origin));
    while (edge_count < target) @(negedge clk_smp);
  endtask

  // Register port
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 125);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within 1 us for %s of 0x%04h", write ? "a write" : "a read", address));
      finish_run();
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
  endtask

  // Reports
  // Reports must come in the order of the pulses that were not dropped, each with its word, shown
  // and taken at the model's edges, and held unchanged while rpt_ready is low.
  int     next_send = 0;
  int     reports = 0;
  bit     valid_before = 1'b0;
  logic   [63:0] data_before = '0;
  bit     ready_before = 1'b0;
  bit     showing = 1'b0;
  longint shown_edge = 0;
  int     ready_index = 0;
  bit     ready_level = 1'b0;

  function automatic void take_report(input logic [63:0] word, input longint shown, input longint taken);
    while (next_send < send_count && send_dropped(next_send)) next_send++;
    if (next_send >= send_count) begin
      fail($sformatf("report 0x%016h at edge %0d after every expected one", word, taken - origin));
      return;
    end
    if (word !== expected[next_send])
      fail($sformatf("pulse %0d: report 0x%016h, model 0x%016h", next_send, word, expected[next_send]));
    if (shown - origin != send_shown(next_send) || taken - origin != send_taken(next_send))
      fail($sformatf("pulse %0d (tag %0d): report shown after edge %0d and taken at %0d, model %0d and %0d",
                     next_send, word[63:48], shown - origin, taken - origin, send_shown(next_send),
                     send_taken(next_send)));
    next_send++;
    reports++;
  endfunction

  function automatic bit scheduled_ready(input longint cycle);
    while (ready_index < ready_count && longint'(ready_changes[ready_index][63:32]) <= cycle) begin
      ready_level = ready_changes[ready_index][0];
      ready_index++;
    end
    return ready_level;
  endfunction

  always @(negedge clk_smp) begin
    logic valid_now;
    logic [63:0] data_now;
    valid_now = rpt_valid;
    data_now = rpt_data;
    if (rst_smp_n && $isunknown(valid_now)) fail("rpt_valid is unknown");

    if (valid_before && ready_before) begin
      take_report(data_before, shown_edge, edge_count);
      showing = 1'b0;
    end else if (valid_before && !valid_now) begin
      fail($sformatf("rpt_valid fell at edge %0d without a transfer", edge_count - origin));
      showing = 1'b0;
    end else if (valid_before && data_now !== data_before) begin
      fail($sformatf("rpt_data changed from 0x%016h to 0x%016h while rpt_ready was low",
                     data_before, data_now));
    end
    if (valid_now && !showing) begin
      if (origin < 0) fail("a report before the traffic started");
      showing = 1'b1;
      shown_edge = edge_count;
    end

    valid_before = valid_now;
    data_before = data_now;
    ready_before = origin >= 0 && edge_count >= origin && scheduled_ready(edge_count - origin);
    rpt_ready = ready_before;
  end

  // Sample stream
  // Stalls fall between the first and the last beat, at places that the seed picks.
  task automatic send_pulse(input int i, inout int first_beat);
    int count;
    int stalls;
    int index;
    count = send_beats(i);
    stalls = send_stalls(i);
    wait_edge(origin + send_start(i) - 2);
    pulse_present = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    index = 0;
    while (index < count) begin
      @(negedge clk_smp);
      if (index > 0 && stalls > 0
          && (index == count - 1 || random_below(stalls + count - 1 - index) < stalls)) begin
        stalls--;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = random_below(2) == 1;
        s_axis_tdata = random_beat();
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tlast = send_tlast(i) && index == count - 1;
        s_axis_tdata = beats[first_beat + index];
        index++;
      end
    end
    first_beat += count;

    // pulse_present held after tlast, with beats that must be ignored
    if (send_tlast(i)) begin
      repeat (send_hold(i)) begin
        @(negedge clk_smp);
        s_axis_tvalid = random_below(2) == 1;
        s_axis_tlast = random_below(2) == 1;
        s_axis_tdata = random_beat();
      end
    end

    @(negedge clk_smp);
    pulse_present = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Junk on the stream while pulse_present is low, up to the edge before the next rise
  task automatic drive_junk(input longint rise);
    while (edge_count < rise - 1) begin
      @(negedge clk_smp);
      s_axis_tvalid = random_below(2) == 1;
      s_axis_tlast = random_below(4) == 0;
      s_axis_tdata = random_beat();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Main sequence
  initial begin
    int first_beat;
    longint last_taken;
    int drops;
    load_data();
    random_state = 32'h1234_5678 ^ 32'(seed);

    // Both resets at their minimum lengths and a little more, released between edges of their clocks
    #100;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    reg_expect(16'h0000, 32'h5043_4431, "ID");

    for (int i = 0; i < write_count; i++) reg_write(writes[i][47:32], writes[i][31:0]);
    reg_expect(16'h0004, 32'h0, "STATUS before the traffic");

    // The model starts with every gate closed, which the last access leaves after a few edges.
    repeat (20) @(negedge clk_smp);
    origin = edge_count + 4;
    $display("traffic: origin at edge %0d", origin);

    first_beat = 0;
    for (int i = 0; i < send_count; i++) begin
      send_pulse(i, first_beat);
      if (send_junk(i) && i + 1 < send_count) drive_junk(origin + send_start(i + 1) - 2);
    end

    // Every report at its edge, then nothing more
    last_taken = 0;
    drops = 0;
    for (int i = 0; i < send_count; i++) begin
      if (send_dropped(i)) drops++;
      else if (send_taken(i) > last_taken) last_taken = send_taken(i);
    end
    wait_edge(origin + last_taken + 1000);
    if (showing) fail("a report is still waiting after the last expected one");
    while (next_send < send_count && send_dropped(next_send)) next_send++;
    if (next_send != send_count) fail($sformatf("reports stopped before pulse %0d", next_send));
    if (drops != int'(sizes[5])) fail("the sizes file and the pulses disagree on drops");

    reg_expect(16'h0020, sizes[4], "PULSE_COUNT");
    reg_expect(16'h0024, sizes[5], "DROP_COUNT");
    reg_expect(16'h0028, sizes[6], "TRUNC_COUNT");
    reg_expect(16'h002C, sizes[7], "REPORT_COUNT");
    reg_expect(16'h0004, 32'h0, "STATUS after the traffic");
    $display("traffic: %0d reports and %0d drops at the model's edges", reports, drops);
    finish_run();
  end

endmodule
