// Timing recovery: replay NCO, tap select, Farrow interpolator, Gardner detector, PI filter
//
// The NCO register steps through the captured pulse by half a chip per token, alternating
// on-time and midpoint tokens, and addresses the replay reads with no register in between. It
// holds each token for two cycles, since capture reads the token's two buffer rows one after the
// other, while the pipeline behind it advances every cycle with a token in every other stage.
// The taps come straight from the read registers into the Farrow coefficients, so the Gardner
// error of each chip reaches the PI filter at edge 9 after its token and the NCO at edge 10, five
// updates later, where the PI sum, step add and accumulate share one cycle.

module pcd_trec (
  input  logic         clk,
  input  logic         rst,

  input  logic         replay_request,
  input  logic [9:0]   rec_beats,
  input  logic         rec_truncated,
  input  logic [15:0]  rec_tag,
  input  logic [15:0]  rec_chip_period,
  input  logic [4:0]   rec_kp_shift,
  input  logic [4:0]   rec_ki_shift,
  output logic         trec_active,

  output logic         rd_en,
  output logic         rd_second,
  output logic [7:0]   rd_even_addr,
  output logic [7:0]   rd_odd_addr,
  input  logic [255:0] rd_data,

  output logic         tok_valid,
  output logic         tok_ontime,
  output logic         tok_end,
  output logic [17:0]  tok_yi,
  output logic [17:0]  tok_yq,
  output logic [6:0]   tok_chips,
  output logic [15:0]  tok_period,
  output logic         tok_truncated,
  output logic [15:0]  tok_tag
);

  localparam int LAST_CHIP = 63;

  // working settings
  logic         active_q;
  logic         start;
  logic [15:0]  period_q;
  logic [9:0]   beats_q;
  logic [4:0]   kp_shift_q;
  logic [4:0]   ki_shift_q;
  logic         truncated_q;
  logic [15:0]  tag_q;
  logic [25:0]  limit_q;
  logic [11:0]  last_sample_q;

  assign start = replay_request && !active_q;

  always_ff @(posedge clk) begin
    if (start) begin
      period_q <= rec_chip_period;
      beats_q <= rec_beats;
      kp_shift_q <= rec_kp_shift;
      ki_shift_q <= rec_ki_shift;
      truncated_q <= rec_truncated;
      tag_q <= rec_tag;
    end
  end

  // An on-time token is inside the pulse while its position plus three eighths of a chip is below 4L
  // samples. We fold that margin into the limit one cycle after start, well before the
  // first token needs it. The last sample index is -1 for an empty pulse.
  always_ff @(posedge clk) begin
    limit_q <= {1'b0, beats_q, 15'd0} - {6'd0, period_q, 4'd0} - {7'd0, period_q, 3'd0};
    last_sample_q <= {beats_q, 2'b00} - 12'd1;
  end

  // NCO
  logic         go_q;
  logic         nco_valid_q;
  logic         second_q;
  logic         advance;
  logic         issue;
  logic         ontime_q;
  logic [5:0]   chip_q;
  logic [25:0]  nco_q;
  logic         step_nonpos_q;
  logic [23:0]  prop_q;
  logic [23:0]  integ_q;
  logic [25:0]  step_nom;
  logic [25:0]  prop_ext;
  logic [25:0]  integ_ext;
  logic [25:0]  nco_next;
  logic [25:0]  step_next;
  logic [23:0]  pos;

  assign step_nom = {5'd0, period_q, 5'd0};
  assign prop_ext = {{2{prop_q[23]}}, prop_q};
  assign integ_ext = {{2{integ_q[23]}}, integ_q};
  assign pos = nco_q[23:0];
  assign nco_next = {2'b00, pos} + step_nom + prop_ext + integ_ext;
  assign step_next = step_nom + prop_ext + integ_ext;

  // Two cycles a token
  // A token is issued in its first cycle and read in both. The NCO advances at the end of the
  // second, and at the first edge after start.
  assign issue = nco_valid_q && !second_q;
  assign advance = go_q && (second_q || !nco_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= issue;
    end
  end

  // The register clears while stopped, so the first advance after start lands on P/2.
  always_ff @(posedge clk) begin
    if (!go_q) begin
      nco_q <= '0;
    end else if (advance) begin
      nco_q <= nco_next;
    end
  end

  // A non-positive step ends replay. We judge it from the same filter registers the NCO
  // adds, in a parallel cone, so nothing sits in series with the accumulate.
  always_ff @(posedge clk) begin
    if (!go_q) begin
      step_nonpos_q <= 1'b0;
    end else if (advance) begin
      step_nonpos_q <= nco_valid_q && (step_next[25] || step_next == '0);
    end
  end

  // token order
  always_ff @(posedge clk) begin
    if (!go_q) begin
      ontime_q <= 1'b0;
    end else if (advance) begin
      ontime_q <= !ontime_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!go_q) begin
      chip_q <= '1;
    end else if (advance && !ontime_q) begin
      chip_q <= chip_q + 6'd1;
    end
  end

  // end of replay
  logic         overflow;
  logic         in_pulse;
  logic         end_now;
  logic         live_now;
  logic [6:0]   chips_now;
  logic [6:0]   chips_q;

  assign overflow = nco_q[25] || nco_q[24] || step_nonpos_q;
  assign in_pulse = $signed({2'b00, pos}) < $signed(limit_q);
  assign end_now = issue && (overflow || (ontime_q ? !in_pulse : chip_q == 6'(LAST_CHIP)));
  assign live_now = issue && !end_now;
  assign chips_now = ontime_q ? {1'b0, chip_q} : {1'b0, chip_q} + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      go_q <= 1'b0;
      nco_valid_q <= 1'b0;
    end else begin
      go_q <= start || (go_q && !end_now);
      nco_valid_q <= go_q && !end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (end_now) begin
      chips_q <= chips_now;
    end
  end

  // replay read addresses
  // The window starts at beat B = max(n-1, 0)/4 and needs the row of the odd beat, B/2, and of
  // the even beat, (B+1)/2. Both equal n/8 give or take one, so we form each as one 8-bit step
  // from n[10:3] to keep this path from the NCO register to the SRAM pins short. Capture reads
  // the odd beat's row in a token's first cycle and the even beat's row in its second.
  logic [10:0]  sample;
  logic         odd_back;
  logic         even_ahead;

  assign sample = pos[23:13];
  assign odd_back = (sample[2:0] == 3'd0) && (sample[10:3] != '0);
  assign even_ahead = (sample[2:0] >= 3'd5);
  assign rd_en = nco_valid_q;
  assign rd_second = second_q;
  assign rd_odd_addr = sample[10:3] - {7'd0, odd_back};
  assign rd_even_addr = sample[10:3] + {7'd0, even_ahead};

  // token pipeline, index = edges after the NCO update
  logic [6:1]   live_q;
  logic [9:1]   end_q;
  logic [6:1]   ontime_pipe_q;
  logic [6:1]   first_chip_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
      end_q <= '0;
    end else begin
      live_q <= {live_q[5:1], live_now};
      end_q <= {end_q[8:1], end_now};
    end
  end

  always_ff @(posedge clk) begin
    ontime_pipe_q <= {ontime_pipe_q[5:1], ontime_q};
    first_chip_q <= {first_chip_q[5:1], chip_q == '0};
  end

  // edge 1: sample and mu
  logic [10:0]  sample_q;
  logic [12:0]  mu1_q;

  always_ff @(posedge clk) begin
    sample_q <= sample;
    mu1_q <= pos[12:0];
  end

  // edge 2: tap slots, clamped to the captured samples
  // Sample s sits in beat s/4, whose parity is s[2]. The read register holds the even beat
  // in its upper half, so slot {~s[2], s[1:0]} picks it whichever beat the window starts on.
  logic signed [12:0] tap_sample [4];
  logic [10:0]  tap_clamped [4];
  logic [2:0]   slot_q [4];
  logic [12:0]  mu2_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap_sample[i] = $signed({2'b00, sample_q}) - 13'sd1 + 13'(i);
      if (tap_sample[i] < 0) begin
        tap_clamped[i] = '0;
      end else if (tap_sample[i] > $signed({last_sample_q[11], last_sample_q})) begin
        tap_clamped[i] = last_sample_q[10:0];
      end else begin
        tap_clamped[i] = tap_sample[i][10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slot_q[i] <= {!tap_clamped[i][2], tap_clamped[i][1:0]};
    end
    mu2_q <= mu1_q;
  end

  // edge 4: taps into the Farrow coefficients
  // The odd beat's read register loaded at edge 2 and the even beat's at edge 3, and neither
  // loads again before edge 4, so the taps are picked from them with no register of their own.
  logic [15:0]  tap_i [4];
  logic [15:0]  tap_q [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap_i[i] = rd_data[32 * slot_q[i] +: 16];
      tap_q[i] = rd_data[32 * slot_q[i] + 16 +: 16];
    end
  end

  // edges 4 to 6: interpolant
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;

  pcd_farrow u_farrow_i (
    .clk (clk),
    .xm1 (tap_i[0]),
    .x0  (tap_i[1]),
    .x1  (tap_i[2]),
    .x2  (tap_i[3]),
    .mu  (mu2_q),
    .y   (y_i)
  );

  pcd_farrow u_farrow_q (
    .clk (clk),
    .xm1 (tap_q[0]),
    .x0  (tap_q[1]),
    .x1  (tap_q[2]),
    .x2  (tap_q[3]),
    .mu  (mu2_q),
    .y   (y_q)
  );

  // edge 7: Gardner differences
  // Every other stage of the pipeline holds a token, so the interpolants are kept only when a
  // token passes. The two kept before an on-time one are then its midpoint and the previous
  // chip's on-time point.
  logic signed [17:0] mid_i_q;
  logic signed [17:0] mid_q_q;
  logic signed [17:0] prev_i_q;
  logic signed [17:0] prev_q_q;
  logic signed [18:0] diff_i;
  logic signed [18:0] diff_q;
  logic signed [12:0] det_d_i_q;
  logic signed [12:0] det_d_q_q;
  logic signed [11:0] det_m_i_q;
  logic signed [11:0] det_m_q_q;
  logic         det_valid_q;
  logic         error_valid_q;

  always_ff @(posedge clk) begin
    if (live_q[6]) begin
      mid_i_q <= y_i;
      mid_q_q <= y_q;
      prev_i_q <= mid_i_q;
      prev_q_q <= mid_q_q;
    end
  end

  assign diff_i = prev_i_q - y_i;
  assign diff_q = prev_q_q - y_q;

  always_ff @(posedge clk) begin
    det_d_i_q <= diff_i[18:6];
    det_d_q_q <= diff_q[18:6];
    det_m_i_q <= mid_i_q[17:6];
    det_m_q_q <= mid_q_q[17:6];
  end

  // signal level
  // The error grows with the square of the amplitude, so every octave above 8191 adds two to both
  // loop shifts. That holds the loop gain at full scale to the gain at 4096 to 8191, where the loop
  // does not ring. A point's octave is that of its larger part in ones' complement, and the smaller
  // of the two points counts, so that an interpolant overshooting near a chip edge does not lower
  // the gain alone. Each octave vector is a thermometer, so their AND is the smaller one.
  logic [16:13] prev_bits;
  logic [16:13] current_bits;
  logic [3:0]   prev_octaves;
  logic [3:0]   current_octaves;
  logic [3:0]   octaves;
  logic [2:0]   level_q;

  assign prev_bits = (prev_i_q[16:13] ^ {4{prev_i_q[17]}}) | (prev_q_q[16:13] ^ {4{prev_q_q[17]}});
  assign current_bits = (y_i[16:13] ^ {4{y_i[17]}}) | (y_q[16:13] ^ {4{y_q[17]}});
  assign prev_octaves = {prev_bits[16], |prev_bits[16:15], |prev_bits[16:14], |prev_bits[16:13]};
  assign current_octaves = {current_bits[16], |current_bits[16:15], |current_bits[16:14], |current_bits[16:13]};
  assign octaves = prev_octaves & current_octaves;

  always_ff @(posedge clk) begin
    if (octaves[3]) begin
      level_q <= 3'd4;
    end else if (octaves[2]) begin
      level_q <= 3'd3;
    end else if (octaves[1]) begin
      level_q <= 3'd2;
    end else if (octaves[0]) begin
      level_q <= 3'd1;
    end else begin
      level_q <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid_q <= 1'b0;
      error_valid_q <= 1'b0;
    end else begin
      det_valid_q <= live_q[6] && ontime_pipe_q[6] && !first_chip_q[6];
      error_valid_q <= det_valid_q;
    end
  end

  // edge 8: timing error
  logic signed [25:0] error_next;
  logic signed [25:0] error_q;
  logic [5:0]   prop_shift_q;
  logic [5:0]   integ_shift_q;

  assign error_next = det_m_i_q * det_d_i_q + det_m_q_q * det_d_q_q;

  always_ff @(posedge clk) begin
    error_q <= error_next;
    prop_shift_q <= {1'b0, kp_shift_q} + {2'b00, level_q, 1'b0};
    integ_shift_q <= {1'b0, ki_shift_q} + {2'b00, level_q, 1'b0};
  end

  // edge 9: PI filter, used by the NCO at edge 10
  logic signed [25:0] error_prop;
  logic signed [25:0] error_integ;
  logic         filter_load;

  assign error_prop = error_q >>> prop_shift_q;
  assign error_integ = error_q >>> integ_shift_q;
  assign filter_load = error_valid_q;

  always_ff @(posedge clk) begin
    if (start) begin
      prop_q <= '0;
      integ_q <= '0;
    end else if (filter_load) begin
      prop_q <= error_prop[23:0];
      integ_q <= integ_q + error_integ[23:0];
    end
  end

  // slicer tokens
  // On-time tokens leave at edge 7. END leaves at edge 10, after the last error has reached
  // the integrator, so the measured period includes it. Nothing follows END, so the two never
  // meet in the output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= 1'b0;
      tok_ontime <= 1'b0;
      tok_end <= 1'b0;
    end else begin
      tok_valid <= (live_q[6] && ontime_pipe_q[6]) || end_q[9];
      tok_ontime <= live_q[6] && ontime_pipe_q[6];
      tok_end <= end_q[9];
    end
  end

  always_ff @(posedge clk) begin
    tok_yi <= y_i;
    tok_yq <= y_q;
  end

  always_ff @(posedge clk) begin
    if (end_q[9]) begin
      tok_chips <= chips_q;
      tok_period <= period_q + integ_q[20:5];
      tok_truncated <= truncated_q;
      tok_tag <= tag_q;
    end
  end

  // active from start until END has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (tok_valid && tok_end) begin
      active_q <= 1'b0;
    end
  end

  assign trec_active = active_q;

  // loop latency
  // The error of an on-time token issued by NCO update c must load the filter at edge c+9, and
  // the NCO must advance at edge c+10 unless replay has ended, so the filter registers feed the
  // accumulate of the update five tokens on. While a replay runs the trec gate passes every
  // clk_smp edge, so these edges are clk_smp cycles. The check is armed when the first reset
  // ends, since flops that start at 1 hold a loop state that no reset has set. Only the
  // assertions read the flag, so synthesis drops it.
  logic         error_issue;
  logic         reset_seen_q;

  initial reset_seen_q = 1'b0;

  assign error_issue = live_now && ontime_q && chip_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  loop_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen_q)
    filter_load == $past(error_issue, 8));

  loop_update: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen_q)
    $past(error_issue, 9) |-> advance || !go_q);

  // Update 0 loads at the first edge after start, without issuing a token, whatever phase the
  // last replay, a reset or a scan shift left behind.
  replay_start: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen_q)
    $past(start) |-> advance && !issue);

endmodule
