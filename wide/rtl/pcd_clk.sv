// Clock roots, regional gates and the pulse-present detector.
// Both trunks pass a root mux that takes scan_clk in test mode. Each region's gate enable is
// a register on the ungated root, loaded with the region's want term and held at 1 in reset.
// The capture gate also opens straight from the pulse_present port through one OR gate, so the
// edge after pulse_present rises already reaches the capture region. While timing recovery
// replays, its gate passes every other edge, since each token takes two reads of the buffer.

module pcd_clk (
  input  logic clk_smp,
  input  logic clk_reg,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst,
  input  logic pulse_present,

  input  logic cap_busy,
  input  logic ctl_cap_access,
  input  logic replay_request,
  input  logic trec_active,
  input  logic slc_busy,
  input  logic chipbuf_full_any,
  input  logic cor_busy,
  input  logic rpt_nonempty,
  input  logic ctl_cor_access,

  output logic clk_smp_root,
  output logic clk_reg_root,
  output logic gclk_cap,
  output logic gclk_trec,
  output logic gclk_slc,
  output logic gclk_cor,
  output logic pp_level,
  output logic pp_rise,
  output logic trec_enable
);

  // Root muxes
  pcd_clk_mux u_mux_smp (
    .clk_a   (clk_smp),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_smp_root)
  );

  pcd_clk_mux u_mux_reg (
    .clk_a   (clk_reg),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_reg_root)
  );

  // Pulse-present detector
  // Both flops reset to 1, so a pulse already present when reset ends shows no rise and is
  // never captured from its middle.
  logic pp_q;
  logic pp_last_q;

  always_ff @(posedge clk_smp_root) begin
    if (rst) begin
      pp_q <= 1'b1;
      pp_last_q <= 1'b1;
    end else begin
      pp_q <= pulse_present;
      pp_last_q <= pp_q;
    end
  end

  assign pp_level = pp_q;
  assign pp_rise = pp_q & ~pp_last_q;

  // Want terms
  logic cap_want;
  logic trec_want;
  logic slc_want;
  logic cor_want;

  // Capture also wants the two edges after pulse_present is first sampled high, since a pulse
  // of one beat or none has no cap_busy yet when its start edge and its end edge come.
  assign cap_want = cap_busy | ctl_cap_access | pulse_present | pp_q;
  assign trec_want = replay_request | trec_active;
  assign slc_want = trec_active | slc_busy;
  assign cor_want = chipbuf_full_any | cor_busy | rpt_nonempty | ctl_cor_access;

  // Enable registers
  // Each lags its want term by one edge, so a region other than timing recovery always sees one
  // edge after its want falls. pcd_cap and pcd_cor clear their access-done flags on that edge.
  logic cap_enable_q;
  logic trec_enable_q;
  logic slc_enable_q;
  logic cor_enable_q;

  always_ff @(posedge clk_smp_root) begin
    cap_enable_q <= rst | cap_want;
    slc_enable_q <= rst | slc_want;
    cor_enable_q <= rst | cor_want;
  end

  // The trec enable closes for one edge after every edge that it passes, so a replay runs at
  // half rate and the edge at which trec_active falls is the region's last until the next
  // request. Capture reads the odd row while the enable is low and the even row while it is high.
  always_ff @(posedge clk_smp_root) begin
    trec_enable_q <= rst | (trec_want & ~trec_enable_q);
  end

  assign trec_enable = trec_enable_q;

  // Capture gate enable
  // Nothing but this OR may sit between the pulse_present port and the gate, since the
  // port arrives 40% into the cycle and the gate sees its clock early.
  logic cap_gate_enable;

  assign cap_gate_enable = pulse_present | cap_enable_q;

  // Regional gates
  pcd_clk_gate u_gate_cap (
    .clk         (clk_smp_root),
    .enable      (cap_gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk_cap)
  );

  pcd_clk_gate u_gate_trec (
    .clk         (clk_smp_root),
    .enable      (trec_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk_trec)
  );

  pcd_clk_gate u_gate_slc (
    .clk         (clk_smp_root),
    .enable      (slc_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk_slc)
  );

  pcd_clk_gate u_gate_cor (
    .clk         (clk_smp_root),
    .enable      (cor_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk_cor)
  );

endmodule
