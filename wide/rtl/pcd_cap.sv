// Capture frames each pulse from a rise of pulse_present and writes it into a free slot of the
// ping-pong pulse buffer, two beats to a row, with a record of the configuration it will run
// under. Closed slots are offered to timing recovery in capture order and freed when replay ends.
// Capture always owns one slot and replay the other, so no single-port SRAM ever sees a read
// and a write in one cycle. A replay token needs two rows, read on consecutive cycles.

module pcd_cap (
  input  logic         clk,
  input  logic         rst,

  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [127:0] s_axis_tdata,
  input  logic         pp_level,
  input  logic         pp_rise,

  input  logic [413:0] cfg_source,
  input  logic         ctl_cap_access,
  output logic         cap_commit_done,

  input  logic         trec_active,
  input  logic         chipbuf_free_next,
  input  logic         slc_busy,
  output logic         replay_request,

  input  logic         rd_en,
  input  logic         rd_second,
  input  logic [7:0]   rd_even_addr,
  input  logic [7:0]   rd_odd_addr,
  output logic [255:0] rd_data,

  output logic [413:0] rec_config,
  output logic [9:0]   rec_beats,
  output logic         rec_truncated,
  output logic [15:0]  rec_tag,

  output logic         cap_busy,
  output logic [1:0]   slot_occupied,
  output logic [31:0]  pulse_count,
  output logic [31:0]  drop_count,
  output logic [31:0]  trunc_count
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_REPLAY = 2'd3;

  // Working configuration after reset, in record order from the top: cosines 15..0,
  // thresholds 15..0, ki_shift, kp_shift, M-1, chip period
  localparam logic [413:0] CONFIG_DEFAULT = {
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h81, 8'h7f,
    16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff,
    16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hffff, 16'hc000, 16'h4000,
    5'd12, 5'd8, 4'd1, 16'h1000
  };

  // Input registers
  logic         in_valid_q;
  logic         in_last_q;
  logic [127:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_last_q <= 1'b0;
    end else begin
      in_valid_q <= s_axis_tvalid;
      in_last_q <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= s_axis_tdata;
  end

  // Slot manager state
  logic [1:0] slot_state_q [2];
  logic       next_fill_q;
  logic       next_replay_q;
  logic       fill_slot_q;
  logic       framing_q;
  logic       closing_q;
  logic [9:0] beat_count_q;
  logic       truncated_q;

  logic [1:0] slot_free;
  logic [1:0] slot_filling;
  logic       fill_choice;
  logic       pulse_start;
  logic       pulse_drop;
  logic       take_beat;
  logic       store_beat;
  logic       framing_end;
  logic       replay_take;
  logic       replay_done;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = slot_state_q[s] == SLOT_FREE;
      slot_filling[s] = slot_state_q[s] == SLOT_FILLING;
    end
  end

  assign slot_occupied = ~slot_free;

  // Framing
  assign fill_choice = slot_free[next_fill_q] ? next_fill_q : ~next_fill_q;
  assign pulse_start = pp_rise & (|slot_free);
  assign pulse_drop = pp_rise & ~(|slot_free);

  // A beat counts only while pulse_present was high in the same port cycle, and a fall of
  // pulse_present without tlast closes the pulse with the beats taken so far.
  assign take_beat = framing_q & pp_level & in_valid_q;
  assign store_beat = take_beat & ~beat_count_q[9];
  assign framing_end = framing_q & (~pp_level | (in_valid_q & in_last_q));

  // Replay handshake
  assign replay_request = (slot_state_q[next_replay_q] == SLOT_FULL) & chipbuf_free_next & ~trec_active & ~slc_busy;
  assign replay_take = (slot_state_q[next_replay_q] == SLOT_FULL) & trec_active;
  assign replay_done = (slot_state_q[next_replay_q] == SLOT_REPLAY) & ~trec_active;

  // Every state that holds a pulse keeps the gate open, so a pulse waiting for a chip buffer
  // is still replayed when the correlator drains.
  assign cap_busy = |slot_occupied;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state_q[0] <= SLOT_FREE;
      slot_state_q[1] <= SLOT_FREE;
      next_fill_q <= 1'b0;
      next_replay_q <= 1'b0;
      framing_q <= 1'b0;
      closing_q <= 1'b0;
    end else begin
      if (framing_end) begin
        framing_q <= 1'b0;
      end

      if (pulse_start) begin
        slot_state_q[fill_choice] <= SLOT_FILLING;
        next_fill_q <= ~fill_choice;
        framing_q <= 1'b1;
      end

      closing_q <= framing_end;

      // The last beat reaches its SRAM in the closing edge, so the slot turns FULL only then
      if (closing_q) begin
        slot_state_q[fill_slot_q] <= SLOT_FULL;
      end

      if (replay_take) begin
        slot_state_q[next_replay_q] <= SLOT_REPLAY;
      end

      if (replay_done) begin
        slot_state_q[next_replay_q] <= SLOT_FREE;
        next_replay_q <= ~next_replay_q;
      end
    end
  end

  // Fill pointer and beat count
  always_ff @(posedge clk) begin
    if (pulse_start) begin
      fill_slot_q <= fill_choice;
      beat_count_q <= 10'd0;
      truncated_q <= 1'b0;
    end else if (take_beat) begin
      if (store_beat) begin
        beat_count_q <= beat_count_q + 10'd1;
      end else begin
        truncated_q <= 1'b1;
      end
    end
  end

  // Configuration shadow
  // The shadow changes only on a commit, as one set, and never in the edge that starts a
  // pulse, so each record is one whole configuration.
  logic [413:0] shadow_q;
  logic         commit_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_q <= CONFIG_DEFAULT;
      commit_done_q <= 1'b0;
    end else if (!ctl_cap_access) begin
      commit_done_q <= 1'b0;
    end else if (!commit_done_q && !pp_rise) begin
      shadow_q <= cfg_source;
      commit_done_q <= 1'b1;
    end
  end

  assign cap_commit_done = commit_done_q;

  // Slot records
  logic [413:0] record_config_q [2];
  logic [9:0]   record_beats_q [2];
  logic         record_truncated_q [2];
  logic [15:0]  record_tag_q [2];

  always_ff @(posedge clk) begin
    if (pulse_start) begin
      record_config_q[fill_choice] <= shadow_q;
      record_tag_q[fill_choice] <= pulse_count[15:0];
    end

    if (closing_q) begin
      record_beats_q[fill_slot_q] <= beat_count_q;
      record_truncated_q[fill_slot_q] <= truncated_q;
    end
  end

  assign rec_config = record_config_q[next_replay_q];
  assign rec_beats = record_beats_q[next_replay_q];
  assign rec_truncated = record_truncated_q[next_replay_q];
  assign rec_tag = record_tag_q[next_replay_q];

  // Capture counters
  logic [31:0] pulse_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] trunc_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_count_q <= 32'd0;
      drop_count_q <= 32'd0;
      trunc_count_q <= 32'd0;
    end else begin
      if (pp_rise) begin
        pulse_count_q <= pulse_count_q + 32'd1;
      end

      if (pulse_drop) begin
        drop_count_q <= drop_count_q + 32'd1;
      end

      if (take_beat && !store_beat && !truncated_q) begin
        trunc_count_q <= trunc_count_q + 32'd1;
      end
    end
  end

  assign pulse_count = pulse_count_q;
  assign drop_count = drop_count_q;
  assign trunc_count = trunc_count_q;

  // Write pipeline
  // An even beat waits in the low half of the data register for its odd partner, and the row is
  // written whole once that arrives. The write address is the same for both beats of a row.
  logic [1:0]   write_enable_q;
  logic [7:0]   write_addr_q;
  logic [255:0] write_data_q;
  logic         held_q;
  logic         flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 2'b00;
      held_q <= 1'b0;
    end else begin
      write_enable_q <= 2'b00;
      if (store_beat && (beat_count_q[0] || framing_end)) begin
        write_enable_q[fill_slot_q] <= 1'b1;
      end

      if (store_beat) begin
        held_q <= !beat_count_q[0] && !framing_end;
      end else if (flush) begin
        held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_beat) begin
      write_addr_q <= beat_count_q[8:1];
    end

    if (store_beat && !beat_count_q[0]) begin
      write_data_q[127:0] <= in_data_q;
    end

    if (store_beat && beat_count_q[0]) begin
      write_data_q[255:128] <= in_data_q;
    end
  end

  // Held beat at a fall of pulse_present
  // The row goes to the SRAM pins straight from the data register in the cycle of the fall, so
  // that a beat followed at once by the fall is written at the edge after its store, like every
  // other beat, and always before the slot turns FULL.
  assign flush = held_q && framing_q && !pp_level;

  // SRAM pins
  // A slot takes the write address while it fills and the replay addresses otherwise. Each
  // token reads the odd beat's row in its first cycle and the even beat's row in its second.
  // Reads are steered to the replay slot only, and never to a filling one.
  logic [1:0]   read_enable;
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr [2];
  logic [255:0] ram_rdata [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_enable[s] = rd_en & (next_replay_q == s[0]) & ~slot_filling[s];
      ram_we[s] = write_enable_q[s] | (flush & (fill_slot_q == s[0]));
      ram_ce[s] = ram_we[s] | read_enable[s];
      if (slot_filling[s]) begin
        ram_addr[s] = write_addr_q;
      end else if (rd_second) begin
        ram_addr[s] = rd_even_addr;
      end else begin
        ram_addr[s] = rd_odd_addr;
      end
    end
  end

  // Pulse buffer, one SRAM per slot, beat 2r in bits 127:0 of row r and beat 2r+1 above it
  pcd_sram_256x256 u_buf_s0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data_q),
    .rdata (ram_rdata[0])
  );

  pcd_sram_256x256 u_buf_s1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data_q),
    .rdata (ram_rdata[1])
  );

  // Read registers
  // The odd beat of the first read and the even beat of the second each have their own
  // register, loaded only in the cycle after that read, so no logic sits between a macro and
  // its first flop and an idle macro's output is never taken.
  logic [1:0]   odd_done_q;
  logic [1:0]   even_done_q;
  logic [127:0] odd_beat_q [2];
  logic [127:0] even_beat_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_done_q <= 2'b00;
      even_done_q <= 2'b00;
    end else begin
      odd_done_q <= read_enable & {2{~rd_second}};
      even_done_q <= read_enable & {2{rd_second}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (odd_done_q[s]) begin
        odd_beat_q[s] <= ram_rdata[s][255:128];
      end
      if (even_done_q[s]) begin
        even_beat_q[s] <= ram_rdata[s][127:0];
      end
    end
  end

  // Slot select after the registers, even beat on top
  assign rd_data = {even_beat_q[next_replay_q], odd_beat_q[next_replay_q]};

endmodule
