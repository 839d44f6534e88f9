// Conchos-PCD phase-code demodulator, one receive channel

module conchos_pcd #(
  parameter int LANES = 32
) (
  input  logic         clk_smp,
  input  logic         clk_reg,
  input  logic         scan_clk,
  input  logic         rst_smp_n,
  input  logic         rst_reg_n,

  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [127:0] s_axis_tdata,
  input  logic         pulse_present,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout, so the scan outputs stand tied low until then
  assign scan_out = 16'd0;

  // From release 1.1, both handshake outputs are held low while scan_mode is high, whatever the
  // registers behind them hold (Conchos-PCD interface specification, Scan mode and the
  // handshakes). rpt_data and reg_rdata are left as they are.
  logic rpt_valid_int;
  logic reg_ack_int;
  assign rpt_valid = rpt_valid_int & ~scan_mode;
  assign reg_ack   = reg_ack_int & ~scan_mode;

  // Clocks and resets
  logic clk_smp_root;
  logic clk_reg_root;
  logic gclk_cap;
  logic gclk_trec;
  logic gclk_slc;
  logic gclk_cor;
  logic rst_smp;
  logic pp_level;
  logic pp_rise;

  // Capture and replay
  logic         cap_busy;
  logic         replay_request;
  logic         trec_active;
  logic         rd_en;
  logic         rd_second;
  logic [7:0]   rd_even_addr;
  logic [7:0]   rd_odd_addr;
  logic [255:0] rd_data;
  logic [413:0] rec_config;
  logic [9:0]   rec_beats;
  logic         rec_truncated;
  logic [15:0]  rec_tag;
  logic [1:0]   slot_occupied;
  logic [31:0]  pulse_count;
  logic [31:0]  drop_count;
  logic [31:0]  trunc_count;

  // Tokens to the slicer
  logic        tok_valid;
  logic        tok_ontime;
  logic        tok_end;
  logic [17:0] tok_yi;
  logic [17:0] tok_yq;
  logic [6:0]  tok_chips;
  logic [15:0] tok_period;
  logic        tok_truncated;
  logic [15:0] tok_tag;

  // Chip buffers
  logic         slc_busy;
  logic         chipbuf_free_next;
  logic         chipbuf_full_any;
  logic [1:0]   slc_toggle;
  logic [1:0]   cor_toggle;
  logic         cb_rd_sel;
  logic [5:0]   cb_rd_index;
  logic [3:0]   cb_rd_symbol;
  logic [6:0]   cb_chips;
  logic [15:0]  cb_period;
  logic         cb_truncated;
  logic [15:0]  cb_tag;
  logic [3:0]   cb_m_minus1;
  logic [127:0] cb_cosines;

  // Correlator and report
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_ready;
  logic        cor_busy;
  logic        rpt_nonempty;
  logic [2:0]  rpt_entries;
  logic [31:0] report_count;

  // Control
  logic [413:0] cfg_source;
  logic         ctl_cap_access;
  logic         cap_commit_done;
  logic         ctl_cor_access;
  logic [1:0]   lib_op;
  logic [7:0]   lib_index;
  logic [255:0] lib_row;
  logic [6:0]   lib_length;
  logic         cor_lib_done;
  logic [255:0] cor_lib_row;
  logic [6:0]   cor_lib_length;

  pcd_clk u_clk (
    .clk_smp          (clk_smp),
    .clk_reg          (clk_reg),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .rst              (rst_smp),
    .pulse_present    (pulse_present),
    .cap_busy         (cap_busy),
    .ctl_cap_access   (ctl_cap_access),
    .replay_request   (replay_request),
    .trec_active      (trec_active),
    .slc_busy         (slc_busy),
    .chipbuf_full_any (chipbuf_full_any),
    .cor_busy         (cor_busy),
    .rpt_nonempty     (rpt_nonempty),
    .ctl_cor_access   (ctl_cor_access),
    .clk_smp_root     (clk_smp_root),
    .clk_reg_root     (clk_reg_root),
    .gclk_cap         (gclk_cap),
    .gclk_trec        (gclk_trec),
    .gclk_slc         (gclk_slc),
    .gclk_cor         (gclk_cor),
    .pp_level         (pp_level),
    .pp_rise          (pp_rise)
  );

  pcd_ctl u_ctl (
    .clk_reg_root    (clk_reg_root),
    .clk_smp_root    (clk_smp_root),
    .scan_mode       (scan_mode),
    .rst_reg_n       (rst_reg_n),
    .rst_smp_n       (rst_smp_n),
    .rst_smp         (rst_smp),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack_int),
    .reg_rdata       (reg_rdata),
    .cfg_source      (cfg_source),
    .ctl_cap_access  (ctl_cap_access),
    .cap_commit_done (cap_commit_done),
    .ctl_cor_access  (ctl_cor_access),
    .lib_op          (lib_op),
    .lib_index       (lib_index),
    .lib_row         (lib_row),
    .lib_length      (lib_length),
    .cor_lib_done    (cor_lib_done),
    .cor_lib_row     (cor_lib_row),
    .cor_lib_length  (cor_lib_length),
    .slot_occupied   (slot_occupied),
    .trec_active     (trec_active),
    .cor_busy        (cor_busy),
    .rpt_entries     (rpt_entries),
    .pulse_count     (pulse_count),
    .drop_count      (drop_count),
    .trunc_count     (trunc_count),
    .report_count    (report_count)
  );

  pcd_cap u_cap (
    .clk               (gclk_cap),
    .rst               (rst_smp),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tdata      (s_axis_tdata),
    .pp_level          (pp_level),
    .pp_rise           (pp_rise),
    .cfg_source        (cfg_source),
    .ctl_cap_access    (ctl_cap_access),
    .cap_commit_done   (cap_commit_done),
    .trec_active       (trec_active),
    .chipbuf_free_next (chipbuf_free_next),
    .slc_busy          (slc_busy),
    .replay_request    (replay_request),
    .rd_en             (rd_en),
    .rd_second         (rd_second),
    .rd_even_addr      (rd_even_addr),
    .rd_odd_addr       (rd_odd_addr),
    .rd_data           (rd_data),
    .rec_config        (rec_config),
    .rec_beats         (rec_beats),
    .rec_truncated     (rec_truncated),
    .rec_tag           (rec_tag),
    .cap_busy          (cap_busy),
    .slot_occupied     (slot_occupied),
    .pulse_count       (pulse_count),
    .drop_count        (drop_count),
    .trunc_count       (trunc_count)
  );

  // Record fields: chip period, M-1, kp_shift, ki_shift, thresholds, cosines
  pcd_trec u_trec (
    .clk             (gclk_trec),
    .rst             (rst_smp),
    .replay_request  (replay_request),
    .rec_beats       (rec_beats),
    .rec_truncated   (rec_truncated),
    .rec_tag         (rec_tag),
    .rec_chip_period (rec_config[15:0]),
    .rec_kp_shift    (rec_config[24:20]),
    .rec_ki_shift    (rec_config[29:25]),
    .trec_active     (trec_active),
    .rd_en           (rd_en),
    .rd_second       (rd_second),
    .rd_even_addr    (rd_even_addr),
    .rd_odd_addr     (rd_odd_addr),
    .rd_data         (rd_data),
    .tok_valid       (tok_valid),
    .tok_ontime      (tok_ontime),
    .tok_end         (tok_end),
    .tok_yi          (tok_yi),
    .tok_yq          (tok_yq),
    .tok_chips       (tok_chips),
    .tok_period      (tok_period),
    .tok_truncated   (tok_truncated),
    .tok_tag         (tok_tag)
  );

  pcd_slc u_slc (
    .clk               (gclk_slc),
    .rst               (rst_smp),
    .trec_active       (trec_active),
    .tok_valid         (tok_valid),
    .tok_ontime        (tok_ontime),
    .tok_end           (tok_end),
    .tok_yi            (tok_yi),
    .tok_yq            (tok_yq),
    .tok_chips         (tok_chips),
    .tok_period        (tok_period),
    .tok_truncated     (tok_truncated),
    .tok_tag           (tok_tag),
    .rec_m_minus1      (rec_config[19:16]),
    .rec_thresholds    (rec_config[285:30]),
    .rec_cosines       (rec_config[413:286]),
    .slc_busy          (slc_busy),
    .chipbuf_free_next (chipbuf_free_next),
    .chipbuf_full_any  (chipbuf_full_any),
    .slc_toggle        (slc_toggle),
    .cor_toggle        (cor_toggle),
    .cb_rd_sel         (cb_rd_sel),
    .cb_rd_index       (cb_rd_index),
    .cb_rd_symbol      (cb_rd_symbol),
    .cb_chips          (cb_chips),
    .cb_period         (cb_period),
    .cb_truncated      (cb_truncated),
    .cb_tag            (cb_tag),
    .cb_m_minus1       (cb_m_minus1),
    .cb_cosines        (cb_cosines)
  );

  pcd_cor #(
    .LANES (LANES)
  ) u_cor (
    .clk              (gclk_cor),
    .rst              (rst_smp),
    .slc_toggle       (slc_toggle),
    .cor_toggle       (cor_toggle),
    .cb_rd_sel        (cb_rd_sel),
    .cb_rd_index      (cb_rd_index),
    .cb_rd_symbol     (cb_rd_symbol),
    .cb_chips         (cb_chips),
    .cb_period        (cb_period),
    .cb_truncated     (cb_truncated),
    .cb_tag           (cb_tag),
    .cb_m_minus1      (cb_m_minus1),
    .cb_cosines       (cb_cosines),
    .ctl_cor_access   (ctl_cor_access),
    .lib_op           (lib_op),
    .lib_index        (lib_index),
    .lib_length       (lib_length),
    .lib_row          (lib_row),
    .cor_lib_done     (cor_lib_done),
    .cor_lib_row      (cor_lib_row),
    .cor_lib_length   (cor_lib_length),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_ready     (result_ready),
    .cor_busy         (cor_busy)
  );

  pcd_rpt u_rpt (
    .clk          (gclk_cor),
    .rst          (rst_smp),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .rpt_valid    (rpt_valid_int),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .rpt_nonempty (rpt_nonempty),
    .rpt_entries  (rpt_entries),
    .report_count (report_count)
  );

endmodule
