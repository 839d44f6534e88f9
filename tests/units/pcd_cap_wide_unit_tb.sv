// Unit test of release 4.1's pcd_cap, run in step with release 3.0's

module pcd_cap_wide_unit_tb;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_REPLAY = 2'd3;

  logic         rst;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic [127:0] s_axis_tdata;
  logic         pulse_present;
  logic         pp_q;
  logic         pp_last_q;
  logic [413:0] cfg_source;
  logic         ctl_cap_access;
  logic         trec_active;
  logic         chipbuf_free_next;
  logic         slc_busy;
  logic         rd_second;
  logic         rd_en;
  logic [7:0]   rd_even_addr;
  logic [7:0]   rd_odd_addr;

  // Same detector as in pcd_clk, both flops reset to 1
  always_ff @(posedge clk) begin
    if (rst) begin
      pp_q <= 1'b1;
      pp_last_q <= 1'b1;
    end else begin
      pp_q <= pulse_present;
      pp_last_q <= pp_q;
    end
  end

  // Outputs of both releases
  typedef struct packed {
    logic         cap_commit_done;
    logic         replay_request;
    logic [413:0] rec_config;
    logic [9:0]   rec_beats;
    logic         rec_truncated;
    logic [15:0]  rec_tag;
    logic         cap_busy;
    logic [1:0]   slot_occupied;
    logic [31:0]  pulse_count;
    logic [31:0]  drop_count;
    logic [31:0]  trunc_count;
  } cap_outputs_t;

  cap_outputs_t wide;
  cap_outputs_t narrow;
  logic [255:0] rd_data;
  logic [255:0] narrow_rd_data;

  pcd_cap u_dut (
    .clk               (clk),
    .rst               (rst),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tdata      (s_axis_tdata),
    .pp_level          (pp_q),
    .pp_rise           (pp_q & ~pp_last_q),
    .cfg_source        (cfg_source),
    .ctl_cap_access    (ctl_cap_access),
    .cap_commit_done   (wide.cap_commit_done),
    .trec_active       (trec_active),
    .chipbuf_free_next (chipbuf_free_next),
    .slc_busy          (slc_busy),
    .replay_request    (wide.replay_request),
    .rd_second         (rd_second),
    .rd_en             (rd_en),
    .rd_even_addr      (rd_even_addr),
    .rd_odd_addr       (rd_odd_addr),
    .rd_data           (rd_data),
    .rec_config        (wide.rec_config),
    .rec_beats         (wide.rec_beats),
    .rec_truncated     (wide.rec_truncated),
    .rec_tag           (wide.rec_tag),
    .cap_busy          (wide.cap_busy),
    .slot_occupied     (wide.slot_occupied),
    .pulse_count       (wide.pulse_count),
    .drop_count        (wide.drop_count),
    .trunc_count       (wide.trunc_count)
  );

  // Release 3.0's module, renamed by the run script. It is never read, so its pins show only
  // where release 3.0 wrote each beat.
  pcd_cap_narrow u_narrow (
    .clk               (clk),
    .rst               (rst),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tdata      (s_axis_tdata),
    .pp_level          (pp_q),
    .pp_rise           (pp_q & ~pp_last_q),
    .cfg_source        (cfg_source),
    .ctl_cap_access    (ctl_cap_access),
    .cap_commit_done   (narrow.cap_commit_done),
    .trec_active       (trec_active),
    .chipbuf_free_next (chipbuf_free_next),
    .slc_busy          (slc_busy),
    .replay_request    (narrow.replay_request),
    .rd_en             (1'b0),
    .rd_even_addr      (8'd0),
    .rd_odd_addr       (8'd0),
    .rd_data           (narrow_rd_data),
    .rec_config        (narrow.rec_config),
    .rec_beats         (narrow.rec_beats),
    .rec_truncated     (narrow.rec_truncated),
    .rec_tag           (narrow.rec_tag),
    .cap_busy          (narrow.cap_busy),
    .slot_occupied     (narrow.slot_occupied),
    .pulse_count       (narrow.pulse_count),
    .drop_count        (narrow.drop_count),
    .trunc_count       (narrow.trunc_count)
  );

  int passed = 0;
  int failed = 0;

  // An unknown result fails.
  task automatic check(input logic ok, input string what);
    if (ok === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // SRAM pins
  logic [1:0]   wide_write;
  logic [1:0]   wide_read;
  logic [7:0]   wide_addr [2];
  logic [1:0]   narrow_write [2];
  logic [7:0]   narrow_addr [2][2];

  assign wide_write[0] = u_dut.u_buf_s0.u_ram.ce_in & u_dut.u_buf_s0.u_ram.we_in;
  assign wide_write[1] = u_dut.u_buf_s1.u_ram.ce_in & u_dut.u_buf_s1.u_ram.we_in;
  assign wide_read[0] = u_dut.u_buf_s0.u_ram.ce_in & ~u_dut.u_buf_s0.u_ram.we_in;
  assign wide_read[1] = u_dut.u_buf_s1.u_ram.ce_in & ~u_dut.u_buf_s1.u_ram.we_in;
  assign wide_addr[0] = u_dut.u_buf_s0.u_ram.addr_in;
  assign wide_addr[1] = u_dut.u_buf_s1.u_ram.addr_in;
  assign narrow_write[0][0] = u_narrow.u_buf_s0_p0_h0.u_ram.ce_in & u_narrow.u_buf_s0_p0_h0.u_ram.we_in;
  assign narrow_write[0][1] = u_narrow.u_buf_s0_p1_h0.u_ram.ce_in & u_narrow.u_buf_s0_p1_h0.u_ram.we_in;
  assign narrow_write[1][0] = u_narrow.u_buf_s1_p0_h0.u_ram.ce_in & u_narrow.u_buf_s1_p0_h0.u_ram.we_in;
  assign narrow_write[1][1] = u_narrow.u_buf_s1_p1_h0.u_ram.ce_in & u_narrow.u_buf_s1_p1_h0.u_ram.we_in;
  assign narrow_addr[0][0] = u_narrow.u_buf_s0_p0_h0.u_ram.addr_in;
  assign narrow_addr[0][1] = u_narrow.u_buf_s0_p1_h0.u_ram.addr_in;
  assign narrow_addr[1][0] = u_narrow.u_buf_s1_p0_h0.u_ram.addr_in;
  assign narrow_addr[1][1] = u_narrow.u_buf_s1_p1_h0.u_ram.addr_in;

  function automatic logic [255:0] wide_row(input int slot, input int row);
    return slot == 0 ? u_dut.u_buf_s0.u_ram.mem[row] : u_dut.u_buf_s1.u_ram.mem[row];
  endfunction

  // Pin monitor
  // Every edge is numbered. For the fill in progress of each slot we keep the beats that release
  // 3.0 stored, how often and at which edge each row was written, and the edge at which release
  // 3.0 wrote the later beat of each row.
  longint       edge_number = 0;
  logic [127:0] stored [2][$];
  int           row_writes [2][256];
  longint       row_write_edge [2][256];
  longint       narrow_write_edge [2][256];
  bit           slot_read [2];
  int           pin_errors = 0;
  int           late_rows = 0;
  int           full_checks = 0;
  bit           full_due [2];
  longint       full_edge [2];

  task automatic pin_fault(input string what);
    pin_errors++;
    if (pin_errors <= 20) begin
      $display("FAIL %0t: edge %0d: %s", $time, edge_number, what);
    end
  endtask

  task automatic clear_fill(input int slot);
    stored[slot].delete();
    slot_read[slot] = 1'b0;
    for (int r = 0; r < 256; r++) begin
      row_writes[slot][r] = 0;
      row_write_edge[slot][r] = -1;
      narrow_write_edge[slot][r] = -1;
    end
  endtask

  // Values seen at a rising edge are those of the cycle that ends there, since every input
  // changes on the falling edge.
  always @(posedge clk) begin
    edge_number++;
    for (int s = 0; s < 2; s++) begin
      // A slot is written only while release 3.0 fills it, each row once, and never after a
      // replay read of the slot. The first cycle of a reset still belongs to the fill, as in
      // release 3.0, whose write registers clear only at the reset edge.
      if (wide_write[s] === 1'b1) begin
        if (u_narrow.slot_state_q[s] != SLOT_FILLING) begin
          pin_fault($sformatf("slot %0d row %0d written outside its fill", s, wide_addr[s]));
        end
        if (slot_read[s]) begin
          pin_fault($sformatf("slot %0d row %0d written after a replay read of the slot", s, wide_addr[s]));
        end
        if (!$isunknown(wide_addr[s])) begin
          row_writes[s][wide_addr[s]]++;
          row_write_edge[s][wide_addr[s]] = edge_number;
          if (row_writes[s][wide_addr[s]] > 1) begin
            pin_fault($sformatf("slot %0d row %0d written %0d times", s, wide_addr[s], row_writes[s][wide_addr[s]]));
          end
        end else begin
          pin_fault($sformatf("slot %0d written at an unknown address", s));
        end
      end

      // A replay read comes only once the fill is closed, so after the last write of every row.
      if (wide_read[s] === 1'b1 && !rst) begin
        if (!(u_narrow.slot_state_q[s] inside {SLOT_FULL, SLOT_REPLAY})) begin
          pin_fault($sformatf("slot %0d row %0d read in state %0d", s, wide_addr[s], u_narrow.slot_state_q[s]));
        end
        slot_read[s] = 1'b1;
      end
      if ($isunknown({wide_write[s], wide_read[s]}) && !rst) begin
        pin_fault($sformatf("slot %0d enables unknown", s));
      end

      for (int p = 0; p < 2; p++) begin
        if (narrow_write[s][p] === 1'b1) begin
          narrow_write_edge[s][narrow_addr[s][p]] = edge_number;
        end
      end
    end

    if (rst) begin
      clear_fill(0);
      clear_fill(1);
      full_due = '{1'b0, 1'b0};
    end else begin
      if (u_narrow.store_beat) begin
        stored[u_narrow.fill_slot_q].push_back(u_narrow.in_data_q);
      end
      if (u_narrow.closing_q) begin
        full_due[u_narrow.fill_slot_q] = 1'b1;
        full_edge[u_narrow.fill_slot_q] = edge_number;
      end
      if (u_narrow.pulse_start) begin
        clear_fill(int'(u_narrow.fill_choice));
      end
    end
  end

  // At the edge that makes a slot FULL every row of its pulse must already hold its beats. A
  // whole row is written at the edge at which release 3.0 wrote its odd beat. A row that ends a
  // pulse on an even beat may come later than release 3.0's write when a stall sits between the
  // beat and the fall of pulse_present, but never after the FULL edge.
  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (full_due[s]) begin
        int bad;
        int rows;
        full_due[s] = 1'b0;
        full_checks++;
        bad = 0;
        rows = (stored[s].size() + 1) / 2;
        for (int r = 0; r < 256; r++) begin
          logic [255:0] row;
          row = wide_row(s, r);
          if (r < rows) begin
            if (row_writes[s][r] != 1 || row[127:0] !== stored[s][2 * r]) bad++;
            if (2 * r + 1 < stored[s].size() && row[255:128] !== stored[s][2 * r + 1]) bad++;
            if (2 * r + 1 < stored[s].size() && row_write_edge[s][r] != narrow_write_edge[s][r]) bad++;
            if (row_write_edge[s][r] > full_edge[s]) bad++;
            if (row_write_edge[s][r] > narrow_write_edge[s][r]) late_rows++;
          end else if (row_writes[s][r] != 0) begin
            bad++;
          end
        end
        if (bad != 0) begin
          pin_fault($sformatf("slot %0d at its FULL edge: %0d of %0d rows wrong", s, bad, rows));
        end
      end
    end
  end

  // Lockstep with release 3.0
  // Both see the same inputs, so every output and both slot states must agree at every edge.
  int lockstep_errors = 0;
  longint lockstep_cycles = 0;

  always @(negedge clk) begin
    if (rst === 1'b0) begin
      lockstep_cycles++;
      if (wide !== narrow || u_dut.slot_state_q[0] !== u_narrow.slot_state_q[0] ||
          u_dut.slot_state_q[1] !== u_narrow.slot_state_q[1]) begin
        lockstep_errors++;
        if (lockstep_errors <= 20) begin
          $display({"FAIL %0t: edge %0d: outputs differ from release 3.0 (slots %0d %0d against %0d %0d, ",
                    "request %b against %b, counts %0d %0d %0d against %0d %0d %0d)"},
                   $time, edge_number, u_dut.slot_state_q[0], u_dut.slot_state_q[1], u_narrow.slot_state_q[0],
                   u_narrow.slot_state_q[1], wide.replay_request, narrow.replay_request, wide.pulse_count,
                   wide.drop_count, wide.trunc_count, narrow.pulse_count, narrow.drop_count, narrow.trunc_count);
        end
      end
    end
  end

  // Stimulus
  function automatic logic [127:0] beat_value(input int pulse, input int beat);
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      value[32 * i +: 32] = {pulse[7:0], beat[15:0], 8'(8'h11 * (i + 1))};
    end
    return value;
  endfunction

  function automatic logic [413:0] config_value(input int seed);
    logic [413:0] value;
    for (int k = 0; k < 13; k++) begin
      value[32 * k +: 32] = 32'h9e37_79b9 * (seed + k + 1);
    end
    value[413:416 - 32] = 30'(32'h7f4a_7c15 * seed);
    return value;
  endfunction

  // Ports change half a cycle away from the sampling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // pulse_present rises one cycle ahead of the first beat and falls after the last one. stall
  // puts that many cycles with s_axis_tvalid low after every beat whose index is a multiple of
  // stall_every, and tail holds pulse_present high for that many cycles after the last beat.
  task automatic send_pulse(input int pulse, input int beats, input bit with_last, input int stall = 0,
                            input int stall_every = 1, input int tail = 0, input int low = 1);
    @(negedge clk);
    pulse_present = 1'b1;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_value(pulse, b);
      s_axis_tlast = with_last && (b == beats - 1);
      if (stall > 0 && b % stall_every == 0 && b != beats - 1) begin
        repeat (stall) begin
          @(negedge clk);
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          s_axis_tdata = ~beat_value(pulse, b);
        end
      end
    end
    repeat (tail) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    @(negedge clk);
    pulse_present = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    repeat (low - 1) @(negedge clk);
  endtask

  task automatic commit(input logic [413:0] value);
    @(negedge clk);
    cfg_source = value;
    ctl_cap_access = 1'b1;
    for (int t = 0; t < 20 && !wide.cap_commit_done; t++) begin
      @(negedge clk);
    end
    check(wide.cap_commit_done, "commit done rises");
    ctl_cap_access = 1'b0;
    cfg_source = '0;
    @(negedge clk);
  endtask

  function automatic int last_filled();
    return u_narrow.next_fill_q ? 0 : 1;
  endfunction

  // Contents of a closed slot against the beats sent: rows 0 to (beats+1)/2-1 written once,
  // no other row written in this fill
  task automatic check_slot(input int slot, input int pulse, input int beats, input string what);
    int bad;
    int rows;
    bad = 0;
    rows = (beats + 1) / 2;
    check(stored[slot].size() == beats, $sformatf("%s: release 3.0 stored %0d beats in slot %0d, expected %0d",
                                                  what, stored[slot].size(), slot, beats));
    for (int r = 0; r < 256; r++) begin
      logic [255:0] row;
      row = wide_row(slot, r);
      if (r < rows) begin
        if (row_writes[slot][r] != 1 || row[127:0] !== beat_value(pulse, 2 * r)) bad++;
        if (2 * r + 1 < beats && row[255:128] !== beat_value(pulse, 2 * r + 1)) bad++;
      end else if (row_writes[slot][r] != 0) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: slot %0d holds pulse %0d's %0d beats in %0d rows (%0d wrong)",
                              what, slot, pulse, beats, rows, bad));
  endtask

  // Stands in for timing recovery
  // As soon as a slot is offered, the first token reads its last row, which is the earliest read
  // that the slot allows. Every token then reads the odd beat of one row while rd_second is low
  // and the even beat of the same or the next row while it is high, back to back, and its two
  // beats are checked in the read registers two cycles after the second read.
  int replays = 0;
  int replay_reads = 0;
  int replay_errors = 0;

  task automatic read_check(input logic [127:0] even_beat, input bit even_known, input logic [127:0] odd_beat,
                            input bit odd_known, input int slot, input int even_row, input int odd_row);
    repeat (2) @(negedge clk);
    replay_reads++;
    if ((even_known && rd_data[255:128] !== even_beat) || (odd_known && rd_data[127:0] !== odd_beat)) begin
      replay_errors++;
      if (replay_errors <= 20) begin
        $display("FAIL %0t: slot %0d read of even row %0d and odd row %0d returned wrong beats", $time, slot,
                 even_row, odd_row);
      end
    end
  endtask

  task automatic read_token(input int slot, input logic [127:0] beats [$], input int odd_row, input int even_row);
    logic [127:0] even_beat;
    logic [127:0] odd_beat;
    bit even_known;
    bit odd_known;
    even_known = 2 * even_row < beats.size() && even_row < 256;
    odd_known = 2 * odd_row + 1 < beats.size();
    even_beat = even_known ? beats[2 * even_row] : '0;
    odd_beat = odd_known ? beats[2 * odd_row + 1] : '0;
    rd_en = 1'b1;
    rd_odd_addr = 8'(odd_row);
    rd_even_addr = 8'(even_row);
    rd_second = 1'b0;
    @(negedge clk);
    rd_second = 1'b1;
    fork
      read_check(even_beat, even_known, odd_beat, odd_known, slot, even_row, odd_row);
    join_none
    @(negedge clk);
  endtask

  task automatic replay_next(input int max_tokens, input int timeout = 4000);
    int slot;
    int beats;
    int rows;
    int tokens;
    logic [127:0] snapshot [$];
    logic [255:0] held;
    for (int t = 0; t < timeout && !wide.replay_request; t++) begin
      @(negedge clk);
    end
    check(wide.replay_request, "a slot is offered for replay");
    if (!wide.replay_request) return;
    slot = int'(u_narrow.next_replay_q);
    beats = int'(wide.rec_beats);
    snapshot = stored[slot];
    check(snapshot.size() == beats, $sformatf("record of slot %0d holds %0d beats, release 3.0 stored %0d",
                                              slot, beats, snapshot.size()));
    rows = (beats + 1) / 2;
    trec_active = 1'b1;
    replays++;

    tokens = 0;
    if (beats > 0) begin
      read_token(slot, snapshot, rows - 1, rows - 1);
      tokens++;
    end
    for (int b = 0; b < beats && tokens < max_tokens; b++) begin
      read_token(slot, snapshot, b / 2, (b + 1) / 2);
      tokens++;
    end

    // The read registers hold while no read is issued.
    rd_en = 1'b0;
    rd_second = 1'b0;
    rd_odd_addr = 8'hxx;
    rd_even_addr = 8'hxx;
    repeat (3) @(negedge clk);
    held = rd_data;
    repeat (3) @(negedge clk);
    if (beats > 0 && rd_data !== held) begin
      replay_errors++;
      $display("FAIL %0t: slot %0d read registers moved without a read", $time, slot);
    end
    trec_active = 1'b0;
    idle(2);
  endtask

  // Pulses of every length from 1 to 600 beats, random stalls and endings, gaps of 1 to 200
  // cycles, and the chip buffer and slicer holding replay off now and then. A second process
  // replays every pulse that is captured.
  bit random_done;

  task automatic random_traffic(input int pulses, input int seed);
    int unsigned state;
    state = seed;
    random_done = 1'b0;
    fork
      begin
        for (int n = 0; n < pulses; n++) begin
          int beats;
          int stall;
          state = state * 1664525 + 1013904223;
          beats = 1 + int'(state % 600);
          if (state[31:30] == 2'b00) beats = 1 + int'(state[15:0] % 4);
          state = state * 1664525 + 1013904223;
          stall = state[31:29] == 3'b000 ? 1 + int'(state[7:0] % 7) : 0;
          send_pulse(100 + n, beats, state[20], stall, 1 + int'(state[27:24]), int'(state[11:10]),
                     1 + int'(state[23:22] == 2'b00 ? 0 : state[19:12] % 200));
        end
        random_done = 1'b1;
      end
      begin
        int unsigned hold_state;
        hold_state = seed ^ 32'h5bd1_e995;
        while (!random_done) begin
          hold_state = hold_state * 1664525 + 1013904223;
          chipbuf_free_next = hold_state[31:29] != 3'b000;
          slc_busy = hold_state[28:26] == 3'b000;
          idle(1 + int'(hold_state[15:0] % 300));
        end
        chipbuf_free_next = 1'b1;
        slc_busy = 1'b0;
      end
      begin
        while (!random_done || wide.slot_occupied != 2'b00) begin
          if (wide.replay_request) begin
            replay_next(64, 10);
          end else begin
            @(negedge clk);
          end
        end
      end
    join
  endtask

  logic [413:0] config_a;
  logic [413:0] config_b;

  int lengths [6] = '{1, 2, 3, 511, 512, 513};

  initial begin
    int pulse_total;
    config_a = config_value(1);
    config_b = config_value(2);
    rst = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    pulse_present = 1'b0;
    cfg_source = '0;
    ctl_cap_access = 1'b0;
    trec_active = 1'b0;
    chipbuf_free_next = 1'b0;
    slc_busy = 1'b0;
    rd_second = 1'b0;
    rd_en = 1'b0;
    rd_even_addr = '0;
    rd_odd_addr = '0;
    idle(4);
    rst = 1'b0;
    idle(2);
    check(!wide.cap_busy && wide.slot_occupied == 2'b00, "idle after reset");
    commit(config_a);

    // Lengths around the row and buffer boundaries, each replayed at once
    chipbuf_free_next = 1'b1;
    pulse_total = 0;
    foreach (lengths[i]) begin
      int beats;
      int slot;
      beats = lengths[i];
      slot = int'(u_narrow.next_fill_q);
      send_pulse(i, beats, 1'b1);
      idle(3);
      check_slot(slot, i, beats > 512 ? 512 : beats, $sformatf("%0d beats with tlast", beats));
      replay_next(beats > 512 ? 512 : beats);
      pulse_total++;
    end
    check(wide.trunc_count == 1, $sformatf("one truncation counted, TRUNC_COUNT %0d", wide.trunc_count));

    // pulse_present falling after an even beat and after an odd one, at once or after a stall
    send_pulse(10, 5, 1'b0);
    idle(3);
    check_slot(last_filled(), 10, 5, "fall after an even beat");
    replay_next(5);
    send_pulse(11, 6, 1'b0);
    idle(3);
    check_slot(last_filled(), 11, 6, "fall after an odd beat");
    replay_next(6);
    send_pulse(12, 9, 1'b0, 0, 1, 4);
    idle(3);
    check_slot(last_filled(), 12, 9, "fall four cycles after an even beat");
    replay_next(9);
    send_pulse(13, 7, 1'b1, 5, 2);
    idle(3);
    check_slot(last_filled(), 13, 7, "stalls after every even beat");
    replay_next(7);
    send_pulse(14, 1, 1'b0);
    idle(3);
    check_slot(last_filled(), 14, 1, "one beat and a fall");
    replay_next(1);
    send_pulse(15, 0, 1'b0, 0, 1, 2);
    idle(3);
    check_slot(last_filled(), 15, 0, "no beat at all");
    replay_next(0);
    pulse_total += 6;

    // Both slots full, so a third pulse is dropped without a write
    chipbuf_free_next = 1'b0;
    send_pulse(20, 3, 1'b0);
    send_pulse(21, 4, 1'b1);
    idle(3);
    check(wide.slot_occupied == 2'b11, "two pulses in two slots");
    send_pulse(22, 5, 1'b0);
    idle(3);
    pulse_total += 3;
    check(wide.pulse_count == pulse_total && wide.drop_count == 1,
          $sformatf("PULSE_COUNT %0d and DROP_COUNT %0d after a drop", wide.pulse_count, wide.drop_count));
    check_slot(int'(u_narrow.next_replay_q), 20, 3, "first of two");
    check_slot(1 - int'(u_narrow.next_replay_q), 21, 4, "second of two, after the drop");
    commit(config_b);
    chipbuf_free_next = 1'b1;
    replay_next(3);
    replay_next(4);

    // Back to back, pulse_present low for one cycle: each first pulse ends on an even beat
    chipbuf_free_next = 1'b0;
    send_pulse(30, 3, 1'b0);
    send_pulse(31, 2, 1'b1);
    idle(3);
    check_slot(int'(u_narrow.next_replay_q), 30, 3, "fall after an even beat, then a pulse at once");
    check_slot(1 - int'(u_narrow.next_replay_q), 31, 2, "pulse right after a fall");
    chipbuf_free_next = 1'b1;
    replay_next(3);
    replay_next(2);
    chipbuf_free_next = 1'b0;
    send_pulse(32, 5, 1'b1);
    send_pulse(33, 1, 1'b0);
    idle(3);
    check_slot(int'(u_narrow.next_replay_q), 32, 5, "tlast on an even beat, then a pulse at once");
    check_slot(1 - int'(u_narrow.next_replay_q), 33, 1, "one beat right after tlast");
    chipbuf_free_next = 1'b1;
    replay_next(5);
    replay_next(1);
    pulse_total += 4;

    // Reset while an even beat is held: the half row must never be written, then new pulses
    // that end on an even beat fill their rows from their own beats alone.
    fork
      send_pulse(40, 40, 1'b1);
      begin
        idle(8);
        check(u_dut.held_q === 1'b1, "an even beat is held when reset comes");
        rst = 1'b1;
        idle(6);
        rst = 1'b0;
      end
    join
    idle(4);
    check(wide.pulse_count == 0 && wide.slot_occupied == 2'b00, "reset clears the count and the slots");
    send_pulse(45, 0, 1'b0, 0, 1, 3);
    idle(3);
    check_slot(last_filled(), 45, 0, "pulse without a beat after reset");
    replay_next(0);
    send_pulse(41, 3, 1'b1);
    idle(3);
    check_slot(last_filled(), 41, 3, "first pulse after reset, tlast on an even beat");
    replay_next(3);
    send_pulse(42, 1, 1'b0);
    idle(3);
    check_slot(last_filled(), 42, 1, "one beat and a fall after reset");
    replay_next(1);

    // Reset in the cycle after a fall that follows an even beat, where the held beat is written
    fork
      send_pulse(43, 5, 1'b0);
      begin
        idle(6);
        check(u_dut.held_q === 1'b1 && pulse_present === 1'b1, "an even beat is held in the last cycle of the pulse");
        repeat (2) @(negedge clk);
        rst = 1'b1;
        idle(6);
        rst = 1'b0;
      end
    join
    idle(4);
    send_pulse(44, 2, 1'b1);
    idle(3);
    check_slot(last_filled(), 44, 2, "first pulse after a reset at a fall");
    replay_next(2);

    // Random traffic
    random_traffic(120, 7);
    idle(10);
    check(wide.slot_occupied == 2'b00, "every captured pulse replayed");
    $display("random traffic: PULSE_COUNT %0d, DROP_COUNT %0d, TRUNC_COUNT %0d", wide.pulse_count, wide.drop_count,
             wide.trunc_count);
    check(wide.drop_count > 0 && wide.trunc_count > 0, "random traffic dropped and truncated some pulses");

    check(lockstep_errors == 0, $sformatf("%0d of %0d cycles differ from release 3.0", lockstep_errors, lockstep_cycles));
    check(pin_errors == 0, $sformatf("%0d faults at the SRAM pins", pin_errors));
    check(full_checks > 100, $sformatf("%0d fills checked at their FULL edge", full_checks));
    check(replay_errors == 0 && replay_reads > 1000,
          $sformatf("%0d replays, %0d token reads, %0d wrong", replays, replay_reads, replay_errors));
    $display("rows: %0d fills checked at their FULL edge, %0d rows written after release 3.0 wrote their beat",
             full_checks, late_rows);
    $display("pcd_cap wide unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pcd_cap wide unit test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "pcd_cap wide unit test timed out");
  end

endmodule
