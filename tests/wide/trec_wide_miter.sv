// Release 4.0's timing recovery and its mutant side by side on the same inputs, the trec enable
// among them, with every reset at least RESET_EDGES edges of the unit's clock long. STATE adds
// the relation of the two copies' registers, which makes the proof by induction go through.
module trec_wide_miter #(
  parameter int RESET_EDGES = 8,
  parameter bit STATE = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         trec_enable,
  input  logic         replay_request,
  input  logic [9:0]   rec_beats,
  input  logic         rec_truncated,
  input  logic [15:0]  rec_tag,
  input  logic [15:0]  rec_chip_period,
  input  logic [4:0]   rec_kp_shift,
  input  logic [4:0]   rec_ki_shift,
  input  logic [255:0] rd_data
);

  logic         trec_active [2];
  logic         rd_en [2];
  logic [7:0]   rd_even_addr [2];
  logic [7:0]   rd_odd_addr [2];
  logic         tok_valid [2];
  logic         tok_ontime [2];
  logic         tok_end [2];
  logic [17:0]  tok_yi [2];
  logic [17:0]  tok_yq [2];
  logic [6:0]   tok_chips [2];
  logic [15:0]  tok_period [2];
  logic         tok_truncated [2];
  logic [15:0]  tok_tag [2];

  pcd_trec gold (
    .clk (clk), .rst (rst), .trec_enable (trec_enable), .replay_request (replay_request),
    .rec_beats (rec_beats), .rec_truncated (rec_truncated), .rec_tag (rec_tag),
    .rec_chip_period (rec_chip_period), .rec_kp_shift (rec_kp_shift), .rec_ki_shift (rec_ki_shift),
    .trec_active (trec_active[0]), .rd_en (rd_en[0]), .rd_even_addr (rd_even_addr[0]),
    .rd_odd_addr (rd_odd_addr[0]), .rd_data (rd_data), .tok_valid (tok_valid[0]),
    .tok_ontime (tok_ontime[0]), .tok_end (tok_end[0]), .tok_yi (tok_yi[0]), .tok_yq (tok_yq[0]),
    .tok_chips (tok_chips[0]), .tok_period (tok_period[0]), .tok_truncated (tok_truncated[0]),
    .tok_tag (tok_tag[0])
  );

  pcd_trec_mutant mutant (
    .clk (clk), .rst (rst), .trec_enable (trec_enable), .replay_request (replay_request),
    .rec_beats (rec_beats), .rec_truncated (rec_truncated), .rec_tag (rec_tag),
    .rec_chip_period (rec_chip_period), .rec_kp_shift (rec_kp_shift), .rec_ki_shift (rec_ki_shift),
    .trec_active (trec_active[1]), .rd_en (rd_en[1]), .rd_even_addr (rd_even_addr[1]),
    .rd_odd_addr (rd_odd_addr[1]), .rd_data (rd_data), .tok_valid (tok_valid[1]),
    .tok_ontime (tok_ontime[1]), .tok_end (tok_end[1]), .tok_yi (tok_yi[1]), .tok_yq (tok_yq[1]),
    .tok_chips (tok_chips[1]), .tok_period (tok_period[1]), .tok_truncated (tok_truncated[1]),
    .tok_tag (tok_tag[1])
  );

  // reset length
  logic [3:0] reset_count;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_count <= '0;
    end else if (reset_count != 4'd15) begin
      reset_count <= reset_count + 4'd1;
    end
  end

  always_comb begin
    if (reset_count != 0 && reset_count < RESET_EDGES) assume (rst);
  end

  if (STATE) begin : g_state
    // Every other register is equal in the two copies, as the proof script lists them.
    `include "state.svh"

    // The mutant's live_q keeps shifting in reset. From the first reset edge nco_valid_q is 0, so
    // every bit shifted in after that edge is 0, and after seven reset edges all six are.
    always_comb begin
      if (reset_count == 0) begin
        assert (gold.live_q == mutant.live_q);
      end else begin
        assert (gold.live_q == '0);
        assert (gold.nco_valid_q == 1'b0);
        assert ((7'(mutant.live_q) & ((7'd1 << (reset_count - 4'd1)) - 7'd1)) == '0);
      end
    end
  end

  always_comb begin
    assert (trec_active[0] == trec_active[1]);
    assert (rd_en[0] == rd_en[1]);
    assert (rd_even_addr[0] == rd_even_addr[1]);
    assert (rd_odd_addr[0] == rd_odd_addr[1]);
    assert (tok_valid[0] == tok_valid[1]);
    assert (tok_ontime[0] == tok_ontime[1]);
    assert (tok_end[0] == tok_end[1]);
    assert (tok_yi[0] == tok_yi[1]);
    assert (tok_yq[0] == tok_yq[1]);
    assert (tok_chips[0] == tok_chips[1]);
    assert (tok_period[0] == tok_period[1]);
    assert (tok_truncated[0] == tok_truncated[1]);
    assert (tok_tag[0] == tok_tag[1]);
  end

endmodule
