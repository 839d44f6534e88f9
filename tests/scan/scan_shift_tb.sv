// Scan shift through every chain of the stitched netlist
// Chain lengths, inversions and flop reads come from scan_chains.svh, written from the chain list
// at run time.

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // The longest chain fills once and then unloads a full length of checked bits
  localparam int SHIFTS = 2 * CHAIN_LONGEST + 64;
  localparam int REPORTED = 10;

  logic         clk_smp = 1'b0;
  logic         clk_reg = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         rst_smp_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rpt_ready = 1'b0;
  logic         reg_req = 1'b0;
  wire  [15:0]  scan_out;
  wire          rpt_valid;
  wire  [63:0]  rpt_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // Resets held asserted, which a shift must ignore
  conchos_pcd dut (
    .clk_smp       (clk_smp),
    .clk_reg       (clk_reg),
    .scan_clk      (scan_clk),
    .rst_smp_n     (rst_smp_n),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdata  (128'd0),
    .pulse_present (1'b0),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Patterns
  // A separate xorshift stream for each chain, so that two swapped chains can't both pass
  bit sent [CHAIN_COUNT][SHIFTS];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int unsigned state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < SHIFTS; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[7];
      end
    end
  endfunction

  // Shift and compare
  int checked [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int reported = 0;

  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic expected;
      int source;
      source = cycle - CHAIN_LENGTH[chain];
      if (source < 0) continue;
      expected = sent[chain][source] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (reported < REPORTED) begin
          $display("MISMATCH chain %0d after %0d shifts: scan_out %b, expected %b (bit %0d in)",
                   chain, cycle, scan_out[chain], expected, source);
          reported++;
        end
      end
    end
  endtask

  // Flop order
  // Once a chain is full, the flop at position k from scan_in must hold the bit shifted in k
  // cycles before the last one. Checked after every shift, so that two flops swapped within a
  // chain show even where their bits agree on some shifts.
  int flops_checked [CHAIN_COUNT];
  int flops_wrong [CHAIN_COUNT];
  int flops_reported = 0;

  task automatic compare_flops(int cycle);
    logic flop_bit [CHAIN_COUNT][CHAIN_LONGEST];
    read_flops(flop_bit);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (cycle < CHAIN_LENGTH[chain]) continue;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        expected = sent[chain][cycle - 1 - position];
        flops_checked[chain]++;
        if (flop_bit[chain][position] !== expected) begin
          flops_wrong[chain]++;
          if (flops_reported < REPORTED) begin
            $display("MISPLACED chain %0d position %0d after %0d shifts: %s holds %b, expected %b",
                     chain, position, cycle, FLOP_NAME[chain][position],
                     flop_bit[chain][position], expected);
            flops_reported++;
          end
        end
      end
    end
  endtask

  // Handshakes in scan mode (+handshakes)
  // rpt_valid and reg_ack are checked at every clock edge and at every change of their own, so
  // that a pulse between edges counts too. Every value but 0 is a fault, X included.
  bit handshakes = 1'b0;
  bit watch_rpt = 1'b0;
  bit watch_ack = 1'b0;
  string phase = "shift";
  int scan_edges = 0;
  int scan_faults = 0;
  int exit_edges = 0;
  int exit_faults = 0;
  int scan_ones = 0;
  int reported_in_mode [2] = '{0, 0};
  logic [1:0] last_reported [2] = '{2'b00, 2'b00};
  realtime mode_fall = 0;
  realtime rpt_first_fault = -1;
  realtime ack_first_fault = -1;
  logic rpt_fault_value;
  logic ack_fault_value;

  function automatic void check_handshakes(bit at_edge);
    bit rpt_bad;
    bit ack_bad;
    if (!watch_rpt && !watch_ack) return;
    rpt_bad = watch_rpt && rpt_valid !== 1'b0;
    ack_bad = watch_ack && reg_ack !== 1'b0;
    if (scan_mode) scan_edges += at_edge;
    else exit_edges += at_edge;
    if (!rpt_bad && !ack_bad) return;
    if (scan_mode) begin
      scan_faults++;
      scan_ones += rpt_valid === 1'b1 || reg_ack === 1'b1;
    end else begin
      exit_faults++;
      if (rpt_bad && rpt_first_fault < 0) begin
        rpt_first_fault = $realtime - mode_fall;
        rpt_fault_value = rpt_valid;
      end
      if (ack_bad && ack_first_fault < 0) begin
        ack_first_fault = $realtime - mode_fall;
        ack_fault_value = reg_ack;
      end
    end
    // Reported when the pair of values changes, so that a long run of X at the start can't hide
    // the first 1
    if (reported_in_mode[scan_mode] < REPORTED
        && {rpt_valid, reg_ack} !== last_reported[scan_mode]) begin
      last_reported[scan_mode] = {rpt_valid, reg_ack};
      $display("HANDSHAKE at %0.3f ns (%s, scan_mode %b): rpt_valid %b, reg_ack %b",
               $realtime, phase, scan_mode, rpt_valid, reg_ack);
      reported_in_mode[scan_mode]++;
    end
  endfunction

  always @(scan_clk or clk_smp or clk_reg or scan_mode) check_handshakes(1'b1);
  always @(rpt_valid or reg_ack) check_handshakes(1'b0);

  // Loads and captures
  localparam int CAPTURES = 4;

  bit load_bits [CHAIN_COUNT][CHAIN_LONGEST];

  task automatic load_chains();
    for (int cycle = 0; cycle < CHAIN_LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = load_bits[chain][CHAIN_LONGEST - 1 - cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  task automatic capture();
    phase = "capture";
    scan_en = 1'b0;
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
    scan_en = 1'b1;
  endtask

  // Exit procedure
  // The last load puts 0 into both handshake registers and both stages of both reset
  // synchronizers, so that the resets are active from scan_mode's fall and neither handshake can
  // rise before they clear the block. +exit_filled leaves 1 in u_rpt.filled_q[0] instead, as a
  // control that must fail.
  localparam int EXIT_FLOPS = 6;
  localparam string EXIT_REGISTERS [EXIT_FLOPS] = '{
    "u_rpt.filled_q[0]", "u_ctl.ack_q",
    "u_ctl.u_rst_smp.stage1_q", "u_ctl.u_rst_smp.stage2_q",
    "u_ctl.u_rst_reg.stage1_q", "u_ctl.u_rst_reg.stage2_q"
  };
  localparam realtime SMP_HALF = 0.5333;
  localparam realtime REG_HALF = 4.0;

  // The specification's minimum reset lengths
  localparam int RESET_SMP_CYCLES = 48;
  localparam int RESET_REG_CYCLES = 6;

  // Quiet time after release, then an ID read, acknowledged from edge n+2
  localparam int QUIET_REG_CYCLES = 16;
  localparam int ACK_EDGE = 2;
  localparam logic [31:0] ID_VALUE = 32'h5043_4431;

  bit exit_filled = 1'b0;
  bit functional_clocks = 1'b0;
  realtime clocks_start = 0;
  bit exit_plan_ok = 1'b1;
  int load_checked = 0;
  int load_wrong = 0;
  int ack_edges = 0;
  bit id_read_ok = 1'b0;

  always begin
    wait (functional_clocks);
    #(SMP_HALF) clk_smp = ~clk_smp;
  end

  always begin
    wait (functional_clocks);
    #(REG_HALF) clk_reg = ~clk_reg;
  end

  // A flop is found by its register's name, which the netlist follows with '$' and a cell suffix
  function automatic bit find_flop(string register, output int chain, output int position);
    int found = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        string name = FLOP_NAME[c][p];
        if (name == register || (name.len() > register.len()
            && name.substr(0, register.len()) == {register, "$"})) begin
          chain = c;
          position = p;
          found++;
        end
      end
    end
    if (found != 1)
      $display("EXIT %0d flops of %s in the chain list, expected one", found, register);
    return found == 1;
  endfunction

  task automatic exit_procedure();
    logic flop_bit [CHAIN_COUNT][CHAIN_LONGEST];

    // Every stage inverts, so the register at position k holds the bit that entered at scan_in,
    // inverted when k is odd.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_INVERTS[chain] != CHAIN_LENGTH[chain] % 2) begin
        $display("EXIT chain %0d does not invert at every stage", chain);
        exit_plan_ok = 1'b0;
      end
    end

    // Last load
    phase = "last load";
    foreach (load_bits[chain, position]) load_bits[chain][position] = 1'($urandom_range(1));
    for (int index = 0; index < EXIT_FLOPS; index++) begin
      int chain;
      int position;
      bit value;
      value = index == 0 && exit_filled;
      if (find_flop(EXIT_REGISTERS[index], chain, position)) begin
        load_bits[chain][position] = value ^ position[0];
        $display("exit: %s is chain %0d position %0d, loaded with %b", EXIT_REGISTERS[index],
                 chain, position, value);
      end else begin
        exit_plan_ok = 1'b0;
      end
    end
    load_chains();
    read_flops(flop_bit);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        load_checked++;
        if (flop_bit[chain][position] !== load_bits[chain][position]) load_wrong++;
      end
    end

    // Leave scan mode with every clock stopped low
    phase = "exit";
    #5 scan_en = 1'b0;
    rpt_ready = 1'b1;
    #5 mode_fall = $realtime;
    scan_mode = 1'b0;

    // Reset of the minimum length with both clocks running, then release
    #5 functional_clocks = 1'b1;
    clocks_start = $realtime;
    fork
      repeat (RESET_SMP_CYCLES) @(posedge clk_smp);
      repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    join
    @(negedge clk_reg);
    phase = "after release";
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("exit: resets released %0.3f ns after the clocks started, %0.3f ns after scan_mode fell",
             $realtime - clocks_start, $realtime - mode_fall);
    repeat (QUIET_REG_CYCLES) @(posedge clk_reg);

    // A read of ID shows that reg_ack passes again
    @(negedge clk_reg);
    phase = "ID read";
    watch_ack = 1'b0;
    reg_req = 1'b1;
    for (ack_edges = 0; ack_edges < 4 * ACK_EDGE; ack_edges++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) break;
    end
    if (reg_ack === 1'b1) begin
      id_read_ok = ack_edges == ACK_EDGE && reg_rdata === ID_VALUE;
      $display("exit: ID read acknowledged at edge n+%0d, reg_rdata %h", ack_edges, reg_rdata);
    end else begin
      $display("EXIT no acknowledge of the ID read in %0d clk_reg cycles", ack_edges);
    end
    reg_req = 1'b0;

    // reg_ack falls at the edge after the one that samples reg_req low
    repeat (2) @(negedge clk_reg);
    if (reg_ack !== 1'b0) begin
      $display("EXIT reg_ack still %b two edges after reg_req fell", reg_ack);
      id_read_ok = 1'b0;
    end
    phase = "end";
  endtask

  // Failed parts of the handshake checks
  function automatic int handshake_failures();
    string rpt_note;
    string ack_note;
    rpt_note = rpt_first_fault < 0 ? "low throughout"
             : $sformatf("%b at %0.3f ns after scan_mode fell", rpt_fault_value, rpt_first_fault);
    ack_note = ack_first_fault < 0 ? "low throughout"
             : $sformatf("%b at %0.3f ns after scan_mode fell", ack_fault_value, ack_first_fault);
    $display("handshakes: %0d edges checked in scan mode, %0d faults, %0d of them with a 1",
             scan_edges, scan_faults, scan_ones);
    $display("exit: last load %0d flops checked, %0d wrong", load_checked, load_wrong);
    $display("exit: %0d edges checked from scan_mode's fall, %0d faults, rpt_valid %s, reg_ack %s",
             exit_edges, exit_faults, rpt_note, ack_note);
    return (scan_edges == 0 || scan_faults != 0) + (exit_edges == 0 || exit_faults != 0)
           + (!exit_plan_ok || load_checked == 0 || load_wrong != 0) + !id_read_ok;
  endfunction

  initial begin
    int failures;
    int handshake_failed;

    exit_filled = $test$plusargs("exit_filled");
    handshakes = $test$plusargs("handshakes") || exit_filled;
    watch_rpt = handshakes;
    watch_ack = handshakes;

    if (CHAIN_COUNT != $bits(scan_in)) begin
      $error("chain list has %0d chains, the block has %0d scan inputs", CHAIN_COUNT, $bits(scan_in));
      $finish;
    end
    make_patterns();

    // Let the root muxes and gates settle with scan_clk low before the first edge
    #20;
    for (int cycle = 0; cycle <= SHIFTS; cycle++) begin
      compare(cycle);
      compare_flops(cycle);
      if (cycle == SHIFTS) break;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = sent[chain][cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    if (handshakes) begin
      for (int round = 0; round < CAPTURES; round++) begin
        phase = "shift";
        foreach (load_bits[chain, position]) load_bits[chain][position] = 1'($urandom_range(1));
        load_chains();
        capture();
      end
      exit_procedure();
    end

    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: length %4d, %s, %0d bits checked, %0d wrong, %0d flop states checked, %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
               checked[chain], wrong[chain], flops_checked[chain], flops_wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] == 0) failures++;
      else if (flops_wrong[chain] != 0 || flops_checked[chain] == 0) failures++;
    end
    handshake_failed = handshakes ? handshake_failures() : 0;
    if (failures != 0 || handshake_failed != 0)
      $error("scan shift: %0d of %0d chains FAIL%s", failures, CHAIN_COUNT,
             handshakes ? $sformatf(", %0d of 4 handshake checks FAIL", handshake_failed) : "");
    else $display("scan shift: all %0d chains PASS%s", CHAIN_COUNT,
                  handshakes ? ", handshakes held low, exit procedure PASS" : "");
    $finish;
  end

endmodule
