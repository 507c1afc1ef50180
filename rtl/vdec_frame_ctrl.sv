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
    output logic                    st_active,
    output logic                    st_end_pending,
    output logic                    st_done,
    output logic [15:0]             st_frames,
    output logic [15:0]             st_tokens,
    output logic [15:0]             st_collisions,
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
    input  logic                    score_at_boundary,
    output logic                    score_release,

    output logic                    bank_swap,
    output logic                    bank_clear,
    input  logic [3:0]              bank_clear_done,
    input  logic [3:0]              bank_idle,
    input  logic [3:0][15:0]        bank_best,
    input  logic [3:0]              bank_collision,

    output logic                    feed_start,
    output logic                    feed_mode,
    output logic [15:0]             feed_offset,
    output logic [15:0]             feed_frame,
    output logic                    feed_reset_records,
    input  logic                    feed_done,
    input  logic                    feed_idle,
    input  logic [15:0]             feed_tokens,

    output logic                    upd_valid,
    input  logic                    upd_ready,
    output logic [63:0]             upd_token,
    output logic [1:0]              upd_bank,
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
        SWAP,
        SCAN,
        FLUSH
    } state_t;

    state_t      state;
    logic        starting;
    logic        drained;
    logic        frame_go;
    logic        end_go;
    logic [15:0] best_low;
    logic [15:0] best_high;
    logic [7:0]  start_lm;
    logic [9:0]  start_hash;
    logic [2:0]  collision_count;
    logic [16:0] collision_sum;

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

    assign start_hash = start_lex[9:0] ^ {start_lm, 2'b00} ^ {9'd0, start_lex[10]};
    assign upd_bank   = start_hash[1:0];
    assign upd_slot   = start_hash[9:2];
    assign upd_token  = {1'b1, start_lex, start_lm, 12'd0, 16'd0, 16'hFFFF};

    // ------------------------------------------------------------------------
    // Drain and offset
    // ------------------------------------------------------------------------

    // Registered one cycle late, which is safe because no unit starts new
    // work once the feed is done and every unit ahead of it is idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 1'b0;
        end else begin
            drained <= feed_idle & (&lane_idle) & lm_idle & (&bank_idle) & xbar_idle;
        end
    end

    always_ff @(posedge clk) begin
        best_low  <= (bank_best[1] < bank_best[0]) ? bank_best[1] : bank_best[0];
        best_high <= (bank_best[3] < bank_best[2]) ? bank_best[3] : bank_best[2];
    end

    // The score input updates its frame flag in the cycle after a release
    assign frame_go = (state == BETWEEN) & drained & ~score_release & score_frame_ready;
    assign end_go   = (state == BETWEEN) & drained & ~score_release & ~score_frame_ready
                    & st_end_pending & score_at_boundary;

    always_ff @(posedge clk) begin
        if (frame_go || end_go) begin
            feed_offset <= (best_high < best_low) ? best_high : best_low;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_half <= 1'b0;
        end else if (frame_go) begin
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
            bank_swap          <= frame_go | end_go;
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
                    if (&bank_clear_done) begin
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
                    if (frame_go || end_go) begin
                        state     <= SWAP;
                        feed_mode <= end_go;
                    end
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

    always_comb begin
        collision_count = 3'd0;
        for (int bank = 0; bank < 4; bank++) begin
            collision_count = collision_count + 3'(bank_collision[bank]);
        end
    end

    assign collision_sum = {1'b0, st_collisions} + 17'(collision_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_frames     <= 16'd0;
            st_tokens     <= 16'd0;
            st_collisions <= 16'd0;
            st_lm_misses  <= 16'd0;
        end else if (starting) begin
            st_frames     <= 16'd0;
            st_tokens     <= 16'd0;
            st_collisions <= 16'd0;
            st_lm_misses  <= 16'd0;
        end else begin
            if (state == FLUSH && drained) begin
                st_frames <= st_frames + 16'd1;
            end
            if (feed_done) begin
                st_tokens <= feed_tokens;
            end
            st_collisions <= collision_sum[16] ? 16'hFFFF : collision_sum[15:0];
            if (lm_miss && st_lm_misses != 16'hFFFF) begin
                st_lm_misses <= st_lm_misses + 16'd1;
            end
        end
    end

    assign feed_frame = st_frames;

endmodule
