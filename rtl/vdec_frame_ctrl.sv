// ============================================================================
// vdec_frame_ctrl.sv Utterance and frame sequence, status counters
// ============================================================================

module vdec_frame_ctrl #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    cmd_start,
    input  logic                    cmd_end,
    input  logic [15:0]             cmd_end_frames,
    output logic                    st_active,
    output logic                    st_end_pending,
    output logic                    st_done,
    output logic [15:0]             st_frames,
    output logic [15:0]             st_started,
    output logic [15:0]             st_tokens,
    output logic [15:0]             st_evictions,
    output logic [15:0]             st_lm_misses,

    input  logic [15:0]             cfg_beam,
    input  logic [10:0]             cfg_start_lex,
    input  logic [7:0]              cfg_start_lm,
    input  logic [8:0]              cfg_seed,
    output logic [15:0]             beam,
    output logic [10:0]             start_lex,
    output logic [8:0]              seed,
    output logic                    frame_half,

    input  logic                    score_frame_ready,
    input  logic                    score_frame_half,
    output logic                    score_release,

    output logic                    bank_swap,
    output logic                    bank_clear,
    input  logic [1:0]              set_clear_done,
    input  logic [1:0]              set_idle,
    // lm, word and bp never change which cost and lex are passed on
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0][63:0]        set_best,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]              set_eviction,

    output logic                    feed_start,
    output logic                    feed_mode,
    output logic [15:0]             feed_offset,
    output logic [15:0]             feed_frame,
    output logic                    feed_best_valid,
    output logic [10:0]             feed_best_lex,
    output logic                    feed_reset_records,
    input  logic                    feed_done,
    input  logic                    feed_idle,
    input  logic [15:0]             feed_tokens,

    output logic                    upd_valid,
    input  logic                    upd_ready,
    output logic [63:0]             upd_token,
    output logic                    upd_pair,
    output logic [7:0]              upd_slot,

    input  logic [LANES-1:0]        lane_idle,
    input  logic                    lm_idle,
    input  logic                    lm_miss,
    input  logic                    xbar_idle
);

    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        INSERT,
        BETWEEN,
        CLAIM,
        SWAP,
        SCAN,
        FLUSH
    } state_t;

    state_t      state;
    logic        starting;
    logic        drained;
    logic [15:0] end_frames;
    logic        reached;
    logic        frame_go;
    logic        end_go;
    logic        cancel;
    logic        commit;
    logic        launch;
    logic [26:0] best_order_0;
    logic [26:0] best_order_1;
    logic        best_second;
    logic        best_valid;
    logic [15:0] best_cost;
    logic [10:0] best_lex;
    logic [7:0]  start_lm;
    logic [8:0]  start_hash;
    logic [16:0] eviction_sum;

    assign starting = (state == IDLE) & cmd_start;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam      <= 16'd0;
            start_lex <= 11'd0;
            start_lm  <= 8'd0;
            seed      <= 9'd0;
        end else if (starting) begin
            beam      <= cfg_beam;
            start_lex <= cfg_start_lex;
            start_lm  <= cfg_start_lm;
            seed      <= cfg_seed;
        end
    end

    // ------------------------------------------------------------------------
    // Start token
    // ------------------------------------------------------------------------

    // LM bits enter reversed, so that small lexicons and LMs fill every set
    assign start_hash = start_lex[9:1] ^ {start_lm[0], start_lm[1], start_lm[2], start_lm[3], start_lm[4], start_lm[5], start_lm[6], start_lm[7], start_lm[0]}
                      ^ {start_lex[0], 7'd0, start_lex[10]};
    assign upd_pair   = start_hash[0];
    assign upd_slot   = start_hash[8:1];
    assign upd_token  = {1'b1, start_lex, start_lm, 12'd0, 16'd0, 16'hFFFF};

    // ------------------------------------------------------------------------
    // Drain and best token
    // ------------------------------------------------------------------------

    // Registered one cycle late, which is safe because no unit starts new
    // work once the feed is done and every unit ahead of it is idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 1'b0;
        end else begin
            drained <= feed_idle & (&lane_idle) & lm_idle & (&set_idle) & xbar_idle;
        end
    end

    // Only cost and lex of the best token are passed on, and with equal cost
    // and lex either set gives the same result, so lm is not compared
    always_comb begin
        best_order_0 = {set_best[0][31:16], set_best[0][62:52]};
        best_order_1 = {set_best[1][31:16], set_best[1][62:52]};
        best_second  = set_best[1][63] & (~set_best[0][63] | (best_order_1 < best_order_0));
        best_valid   = set_best[0][63] | set_best[1][63];
        best_cost    = best_second ? set_best[1][31:16] : set_best[0][31:16];
        best_lex     = best_second ? set_best[1][62:52] : set_best[0][62:52];
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            feed_offset     <= best_valid ? best_cost : 16'hFFFF;
            feed_best_valid <= best_valid;
            feed_best_lex   <= best_lex;
        end
    end

    // ------------------------------------------------------------------------
    // Frame start and end
    // ------------------------------------------------------------------------

    // A frame is counted in st_started one cycle before it is committed. The
    // loader checks END against st_started one cycle before cmd_end, so an END
    // accepted in the cycle of a claim has a count one below and cancels it.
    assign reached  = (st_started == end_frames);
    assign frame_go = (state == BETWEEN) & drained & ~score_release & score_frame_ready
                    & ~cmd_end & ~(st_end_pending & reached);
    assign end_go   = (state == BETWEEN) & drained & st_end_pending & reached;
    assign cancel   = (state == CLAIM) & cmd_end & (cmd_end_frames < st_started);
    assign commit   = (state == CLAIM) & ~cancel;
    assign launch   = commit | end_go;

    always_ff @(posedge clk) begin
        if (cmd_end) begin
            end_frames <= cmd_end_frames;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_started <= 16'd0;
        end else if (starting) begin
            st_started <= 16'd0;
        end else if (cancel) begin
            st_started <= cmd_end_frames;
        end else if (frame_go) begin
            st_started <= st_started + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_half <= 1'b0;
        end else if (commit) begin
            frame_half <= score_frame_half;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            st_active          <= 1'b0;
            st_end_pending     <= 1'b0;
            st_done            <= 1'b0;
            bank_clear         <= 1'b0;
            bank_swap          <= 1'b0;
            feed_start         <= 1'b0;
            feed_mode          <= 1'b0;
            feed_reset_records <= 1'b0;
            score_release      <= 1'b0;
            upd_valid          <= 1'b0;
        end else begin
            bank_clear         <= starting;
            feed_reset_records <= starting;
            bank_swap          <= launch;
            feed_start         <= (state == SWAP);
            score_release      <= (state == FLUSH) & drained;

            if (cmd_end) begin
                st_end_pending <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (cmd_start) begin
                        state     <= CLEAR;
                        st_active <= 1'b1;
                        st_done   <= 1'b0;
                    end
                end
                CLEAR: begin
                    if (&set_clear_done) begin
                        state     <= INSERT;
                        upd_valid <= 1'b1;
                    end
                end
                INSERT: begin
                    if (upd_ready) begin
                        state     <= BETWEEN;
                        upd_valid <= 1'b0;
                    end
                end
                BETWEEN: begin
                    if (frame_go) begin
                        state <= CLAIM;
                    end else if (end_go) begin
                        state     <= SWAP;
                        feed_mode <= 1'b1;
                    end
                end
                CLAIM: begin
                    state     <= cancel ? BETWEEN : SWAP;
                    feed_mode <= 1'b0;
                end
                SWAP: begin
                    state <= SCAN;
                end
                SCAN: begin
                    if (feed_done && feed_mode) begin
                        state          <= IDLE;
                        st_active      <= 1'b0;
                        st_end_pending <= 1'b0;
                        st_done        <= 1'b1;
                    end else if (feed_done) begin
                        state <= FLUSH;
                    end
                end
                default: begin
                    if (drained) begin
                        state <= BETWEEN;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    assign eviction_sum = {1'b0, st_evictions} + 17'(set_eviction[0]) + 17'(set_eviction[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_frames    <= 16'd0;
            st_tokens    <= 16'd0;
            st_evictions <= 16'd0;
            st_lm_misses <= 16'd0;
        end else if (starting) begin
            st_frames    <= 16'd0;
            st_tokens    <= 16'd0;
            st_evictions <= 16'd0;
            st_lm_misses <= 16'd0;
        end else begin
            if (state == FLUSH && drained) begin
                st_frames <= st_frames + 16'd1;
            end
            if (feed_done) begin
                st_tokens <= feed_tokens;
            end
            st_evictions <= eviction_sum[16] ? 16'hFFFF : eviction_sum[15:0];
            if (lm_miss && st_lm_misses != 16'hFFFF) begin
                st_lm_misses <= st_lm_misses + 16'd1;
            end
        end
    end

    assign feed_frame = st_frames;

endmodule
