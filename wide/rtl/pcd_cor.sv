// Correlator. A full chip buffer is scored against the 256 codes of the library in
// passes of N-1 rows, one row per cycle, each lane accumulating the cosine of its
// symbol error, and a pipelined max tree and a running maximum over the passes pick
// the code. The result waits here until the report FIFO has room, and library and
// length table accesses are taken whenever no passes are running.
module pcd_cor #(
    parameter int LANES = 64
) (
    input  logic           clk,
    input  logic           rst,

    // chip buffers in the slicer
    input  logic [1:0]     slc_toggle,
    output logic [1:0]     cor_toggle,
    output logic           cb_rd_sel,
    output logic [5:0]     cb_rd_index,
    input  logic [3:0]     cb_rd_symbol,
    input  logic [6:0]     cb_chips,
    input  logic [15:0]    cb_period,
    input  logic           cb_truncated,
    input  logic [15:0]    cb_tag,
    input  logic [3:0]     cb_m_minus1,
    input  logic [127:0]   cb_cosines,

    // library and length table access
    input  logic           ctl_cor_access,
    input  logic [1:0]     lib_op,
    input  logic [7:0]     lib_index,
    input  logic [6:0]     lib_length,
    input  logic [255:0]   lib_row,
    output logic           cor_lib_done,
    output logic [255:0]   cor_lib_row,
    output logic [6:0]     cor_lib_length,

    // result to the report FIFO
    output logic           result_valid,
    output logic [63:0]    result_data,
    input  logic           result_ready,

    output logic           cor_busy
);

    localparam int PASSES    = 256 / LANES;
    localparam int PASS_BITS = $clog2(PASSES);
    localparam int LANE_BITS = $clog2(LANES);
    localparam int GROUPS    = LANES / 8;

    localparam logic [1:0] OP_LIB_WRITE    = 2'd0;
    localparam logic [1:0] OP_LIB_READ     = 2'd1;
    localparam logic [1:0] OP_LENGTH_WRITE = 2'd2;
    localparam logic [1:0] OP_LENGTH_READ  = 2'd3;

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DRAIN,
        HOLD
    } state_t;

    state_t state_q;

    logic                 rd_sel_q;
    logic [1:0]           cor_toggle_q;
    logic                 buffer_full;
    logic                 start;
    logic                 finish;
    logic                 push;

    logic [6:0]           chips_q;
    logic [15:0]          period_q;
    logic                 truncated_q;
    logic [15:0]          tag_q;
    logic [5:0]           last_index_q;
    logic [3:0]           modulus_q;
    logic [127:0]         cosines_q;

    logic [PASS_BITS-1:0] pass_q;
    logic [5:0]           index_q;
    logic                 issue;
    logic                 issue_last;
    logic                 issue_final;

    logic                 access_busy_q;
    logic [1:0]           access_step_q;
    logic                 access_kept_q;
    logic [1:0]           access_op_q;
    logic [7:0]           access_index_q;
    logic [6:0]           access_length_q;
    logic                 access_done_q;
    logic                 access_take;
    logic                 access_act;

    logic [7:0]           lib_addr_q;
    logic                 lib_ce_q;
    logic                 lib_we_q;
    logic                 read_pending_q;
    logic [255:0]         lib_rdata;
    logic [255:0]         lib_row_q;

    logic [6:0]           length_q [256];
    logic [6:0]           length_read_q;

    // row pipeline: 1 address, 2 SRAM, 3 read register, 4 group register, 5 lanes
    logic [5:1]           row_valid_q;
    logic [3:1]           row_first_q;
    logic [5:1]           row_last_q;
    logic [5:1]           row_final_q;
    logic [PASS_BITS-1:0] row_pass_q [1:5];
    logic [3:0]           row_rx_q [1:3];

    logic [15*LANES-1:0]  lane_scores;
    logic [LANES-1:0]     lane_eligible;

    logic                 tree_valid;
    logic [PASS_BITS:0]   tree_tag;
    logic [14:0]          tree_score;
    logic                 tree_eligible;
    logic [LANE_BITS-1:0] tree_lane;
    logic                 tree_better;

    logic                 best_found_q;
    logic [14:0]          best_score_q;
    logic [7:0]           best_code_q;

    // pulse sequencing
    assign buffer_full = slc_toggle[rd_sel_q] != cor_toggle_q[rd_sel_q];
    assign start       = state_q == IDLE && buffer_full
                      && !ctl_cor_access && !access_busy_q && !access_done_q;
    assign finish      = (start && cb_chips < 7'd2)
                      || (state_q == DRAIN && tree_valid && tree_tag[PASS_BITS]);
    assign push        = state_q == HOLD && result_ready;

    assign issue       = state_q == RUN;
    assign issue_last  = index_q == last_index_q;
    assign issue_final = issue_last && pass_q == PASS_BITS'(PASSES - 1);

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (finish) begin
                        state_q <= HOLD;
                    end else if (start) begin
                        state_q <= RUN;
                    end
                end
                RUN: begin
                    if (issue_final) begin
                        state_q <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (finish) begin
                        state_q <= HOLD;
                    end
                end
                HOLD: begin
                    if (push) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            pass_q  <= '0;
            index_q <= '0;
        end else if (issue) begin
            if (issue_last) begin
                pass_q  <= pass_q + 1'b1;
                index_q <= '0;
            end else begin
                index_q <= index_q + 1'b1;
            end
        end
    end

    // The chip buffer is handed back as soon as the result is known, so that
    // the slicer can fill it while the result waits for room in the FIFO.
    always_ff @(posedge clk) begin
        if (rst) begin
            rd_sel_q     <= 1'b0;
            cor_toggle_q <= 2'b00;
        end else if (finish) begin
            rd_sel_q               <= !rd_sel_q;
            cor_toggle_q[rd_sel_q] <= !cor_toggle_q[rd_sel_q];
        end
    end

    // The pulse's settings and report fields are copied at the start. The lanes
    // then take their cosines and modulus from registers among them, not from
    // the slicer, and the buffer is free once the passes are done.
    always_ff @(posedge clk) begin
        if (start) begin
            chips_q      <= cb_chips;
            period_q     <= cb_period;
            truncated_q  <= cb_truncated;
            tag_q        <= cb_tag;
            last_index_q <= cb_chips[5:0] - 6'd2;
            modulus_q    <= cb_m_minus1 + 4'd1;
            cosines_q    <= cb_cosines;
        end
    end

    assign cb_rd_sel   = rd_sel_q;
    assign cb_rd_index = index_q;
    assign cor_toggle  = cor_toggle_q;

    // library and length access
    assign access_take = ctl_cor_access && !access_busy_q && !access_done_q
                      && (state_q == IDLE || state_q == HOLD);
    assign access_act  = access_busy_q && access_step_q == 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            access_busy_q <= 1'b0;
            access_step_q <= 2'd0;
            access_kept_q <= 1'b0;
            access_done_q <= 1'b0;
        end else begin
            if (access_take) begin
                access_busy_q <= 1'b1;
                access_step_q <= 2'd0;
            end else if (access_busy_q) begin
                access_step_q <= access_step_q + 2'd1;
                if (access_step_q == 2'd3) begin
                    access_busy_q <= 1'b0;
                end
            end

            // An access whose request falls before it completes is abandoned.
            // Done must not answer a new request raised meanwhile, so it needs
            // the request to have stayed up from the take to the end.
            if (access_take) begin
                access_kept_q <= 1'b1;
            end else if (!ctl_cor_access) begin
                access_kept_q <= 1'b0;
            end

            if (access_busy_q && access_step_q == 2'd3) begin
                access_done_q <= access_kept_q && ctl_cor_access;
            end else if (!ctl_cor_access) begin
                access_done_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (access_take) begin
            access_op_q     <= lib_op;
            access_index_q  <= lib_index;
            access_length_q <= lib_length;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < 256; i++) begin
                length_q[i] <= 7'd0;
            end
        end else if (access_act && access_op_q == OP_LENGTH_WRITE) begin
            length_q[access_index_q] <= access_length_q;
        end
    end

    always_ff @(posedge clk) begin
        if (access_act && access_op_q == OP_LENGTH_READ) begin
            length_read_q <= length_q[access_index_q];
        end
    end

    assign cor_lib_done   = access_done_q;
    assign cor_lib_length = length_read_q;
    assign cor_lib_row    = lib_row_q;

    // library address register
    always_ff @(posedge clk) begin
        if (rst) begin
            lib_ce_q <= 1'b0;
            lib_we_q <= 1'b0;
        end else begin
            lib_ce_q <= issue
                     || (access_act && (access_op_q == OP_LIB_WRITE || access_op_q == OP_LIB_READ));
            lib_we_q <= access_act && access_op_q == OP_LIB_WRITE;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            lib_addr_q <= {pass_q[PASS_BITS-1 -: 2], index_q};
        end else if (access_act) begin
            lib_addr_q <= access_index_q;
        end
    end

    // code library, one whole row per word
    pcd_sram_256x256 u_lib (
        .clk   (clk),
        .ce    (lib_ce_q),
        .we    (lib_we_q),
        .addr  (lib_addr_q),
        .wdata (lib_row),
        .rdata (lib_rdata)
    );

    // read register, loaded only in the cycle after a read
    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending_q <= 1'b0;
        end else begin
            read_pending_q <= lib_ce_q && !lib_we_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending_q) begin
            lib_row_q <= lib_rdata;
        end
    end

    // row pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            row_valid_q <= '0;
        end else begin
            row_valid_q <= {row_valid_q[4:1], issue};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            row_first_q[1] <= index_q == 6'd0;
            row_last_q[1]  <= issue_last;
            row_final_q[1] <= issue_final;
            row_pass_q[1]  <= pass_q;
            row_rx_q[1]    <= cb_rd_symbol;
        end
        for (int k = 2; k <= 5; k++) begin
            if (row_valid_q[k-1]) begin
                row_last_q[k]  <= row_last_q[k-1];
                row_final_q[k] <= row_final_q[k-1];
                row_pass_q[k]  <= row_pass_q[k-1];
            end
        end
        for (int k = 2; k <= 3; k++) begin
            if (row_valid_q[k-1]) begin
                row_first_q[k] <= row_first_q[k-1];
                row_rx_q[k]    <= row_rx_q[k-1];
            end
        end
    end

    // lane groups
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [31:0]               row_symbols;
        logic [8*7*PASSES-1:0]     lengths;

        // With 32 lanes a pass uses one half of the row, selected by the
        // low pass bit.
        if (LANES == 64) begin : g_full
            assign row_symbols = lib_row_q[32*g +: 32];
        end else begin : g_half
            assign row_symbols = row_pass_q[3][0] ? lib_row_q[128 + 32*g +: 32]
                                                  : lib_row_q[32*g +: 32];
        end

        for (genvar l = 0; l < 8; l++) begin : g_lane_lengths
            for (genvar p = 0; p < PASSES; p++) begin : g_pass_length
                assign lengths[7*(PASSES*l + p) +: 7] = length_q[LANES*p + 8*g + l];
            end
        end

        pcd_cor_group #(
            .PASSES    (PASSES),
            .PASS_BITS (PASS_BITS)
        ) u_group (
            .clk         (clk),
            .rst         (rst),
            .row_valid   (row_valid_q[3]),
            .row_first   (row_first_q[3]),
            .row_pass    (row_pass_q[3]),
            .row_symbols (row_symbols),
            .rx_symbol   (row_rx_q[3]),
            .modulus     (modulus_q),
            .cosines     (cosines_q),
            .chips       (chips_q),
            .lengths     (lengths),
            .scores      (lane_scores[15*8*g +: 15*8]),
            .eligible    (lane_eligible[8*g +: 8])
        );
    end

    // max search over the lanes at the end of each pass
    pcd_max_tree #(
        .LANES     (LANES),
        .LANE_BITS (LANE_BITS),
        .TAG_BITS  (PASS_BITS + 1)
    ) u_max_tree (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (row_valid_q[5] && row_last_q[5]),
        .in_tag       ({row_final_q[5], row_pass_q[5]}),
        .in_scores    (lane_scores),
        .in_eligible  (lane_eligible),
        .out_valid    (tree_valid),
        .out_tag      (tree_tag),
        .out_score    (tree_score),
        .out_eligible (tree_eligible),
        .out_lane     (tree_lane)
    );

    // running best over the passes, replaced only by a strictly greater peak
    assign tree_better = tree_valid && tree_eligible
                      && (!best_found_q || $signed(tree_score) > $signed(best_score_q));

    always_ff @(posedge clk) begin
        if (start) begin
            best_found_q <= 1'b0;
            best_score_q <= 15'd0;
            best_code_q  <= 8'd0;
        end else if (tree_better) begin
            best_found_q <= 1'b1;
            best_score_q <= tree_score;
            best_code_q  <= {tree_tag[PASS_BITS-1:0], tree_lane};
        end
    end

    // result
    assign result_valid = state_q == HOLD;
    assign result_data  = {tag_q, !best_found_q, truncated_q, chips_q, period_q,
                           best_score_q, best_code_q};

    assign cor_busy = state_q != IDLE || access_busy_q || access_done_q;

endmodule
