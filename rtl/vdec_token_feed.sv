// ============================================================================
// vdec_token_feed.sv Current-bank scan, word records and lane hand-off
// ============================================================================

module vdec_token_feed #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    feed_start,
    input  logic                    feed_mode,
    input  logic [15:0]             feed_offset,
    input  logic [15:0]             feed_frame,
    input  logic                    feed_best_valid,
    input  logic [10:0]             feed_best_lex,
    input  logic                    feed_reset_records,
    output logic                    feed_done,
    output logic                    feed_idle,
    output logic [15:0]             feed_tokens,

    input  logic [15:0]             beam,
    output logic [15:0]             threshold,
    input  logic                    probe_done,
    input  logic [15:0]             probe_min,

    output logic                    scan_req,
    output logic [7:0]              scan_slot,
    input  logic [3:0][63:0]        scan_rdata,

    output logic [LANES-1:0]        tok_valid,
    output logic [LANES-1:0]        tok_probe,
    input  logic [LANES-1:0]        tok_ready,
    output logic [LANES-1:0][10:0]  tok_lex,
    output logic [LANES-1:0][7:0]   tok_lm,
    output logic [LANES-1:0][15:0]  tok_cost,
    output logic [LANES-1:0][15:0]  tok_bp,

    output logic                    rec_valid,
    input  logic                    rec_ready,
    output logic [31:0]             rec_entry0,
    output logic [31:0]             rec_entry1
);

    typedef enum logic [2:0] {
        IDLE,
        PROBE,
        SCAN,
        FRAME_RECORD,
        FINAL_RECORD,
        LAST_RECORD
    } state_t;

    state_t      state;
    logic        end_scan;

    logic [8:0]  next_slot;
    logic        scan_wait;
    logic        scan_arrive;
    logic        issue;
    logic [2:0]  slots_in_use;

    logic [1:0][3:0][62:0] slot_token;
    logic [1:0][3:0]       pending;
    logic [1:0]            occupied;
    logic                  head;
    logic                  write_sel;

    logic [3:0]  head_pending;
    logic [3:0]  select;
    logic [62:0] token;
    logic [11:0] token_word;
    logic [15:0] token_cost;
    logic [15:0] token_bp;
    logic [10:0] token_lex;
    logic [7:0]  token_lm;
    logic [15:0] cost;
    logic [16:0] age;
    logic        take;
    logic        pop;
    logic        probe_load;

    logic        stage_valid;
    logic        stage_probe;
    logic        stage_is_word;
    logic        stage_check;
    logic [10:0] stage_lex;
    logic [7:0]  stage_lm;
    logic [11:0] stage_word;
    logic [15:0] stage_cost;
    logic [15:0] stage_bp;
    logic [16:0] stage_age;
    logic        stage_late;
    logic        age_any;
    logic        age_all;
    logic        stage_old;
    logic        continuation;
    logic        ready_to_go;
    logic        deliver;
    logic        advance;
    logic [15:0] bp_out;

    logic        record_free;
    logic        record_load;
    logic        continuation_load;
    logic [15:0] record_number;
    logic [15:0] record_low;

    logic [10:0] tokens;

    logic        best_found;
    logic [15:0] best_cost;
    logic [7:0]  best_lm;
    logic [15:0] best_bp;

    logic [16:0] threshold_sum;

    // ------------------------------------------------------------------------
    // Scan requests
    // ------------------------------------------------------------------------

    // A request is sent only when its slot data will find a free buffer on
    // arrival, because the bank clears the slot behind the read
    assign slots_in_use = 3'(occupied[0]) + 3'(occupied[1]) + 3'(scan_wait) + 3'(scan_arrive)
                        - 3'(pop);
    assign issue = (state == SCAN) & ~next_slot[8] & ~scan_req & (slots_in_use <= 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_req    <= 1'b0;
            scan_wait   <= 1'b0;
            scan_arrive <= 1'b0;
            next_slot   <= 9'd0;
        end else begin
            scan_req    <= issue;
            scan_wait   <= scan_req;
            scan_arrive <= scan_wait;
            if (feed_start) begin
                next_slot <= 9'd0;
            end else if (issue) begin
                next_slot <= next_slot + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            scan_slot <= next_slot[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Slot buffers
    // ------------------------------------------------------------------------

    // Two buffers of one slot of every bank, used in order from head
    assign occupied[0] = |pending[0];
    assign occupied[1] = |pending[1];
    assign write_sel   = head ^ occupied[head];

    assign head_pending = pending[head];
    assign select       = head_pending & ~(head_pending - 4'd1);

    always_comb begin
        token = '0;
        for (int bank = 0; bank < 4; bank++) begin
            token = token | ({63{select[bank]}} & slot_token[head][bank]);
        end
    end

    assign token_lex  = token[62:52];
    assign token_lm   = token[51:44];
    assign token_word = token[43:32];
    assign token_cost = token[31:16];
    assign token_bp   = token[15:0];

    always_ff @(posedge clk) begin
        if (scan_arrive) begin
            for (int bank = 0; bank < 4; bank++) begin
                slot_token[write_sel][bank] <= scan_rdata[bank][62:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            head    <= 1'b0;
        end else begin
            if (take) begin
                pending[head] <= head_pending & ~select;
            end
            if (scan_arrive) begin
                for (int bank = 0; bank < 4; bank++) begin
                    pending[write_sel][bank] <= scan_rdata[bank][63];
                end
            end
            if (pop) begin
                head <= ~head;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Token stage
    // ------------------------------------------------------------------------

    // One token a cycle in slot order, bank 0 first
    assign take       = (|head_pending) & (~stage_valid | advance);
    assign pop        = take & ((head_pending & ~select) == 4'd0);
    assign probe_load = (state == IDLE) & feed_start & ~feed_mode & feed_best_valid;
    assign cost       = token_cost - feed_offset;
    assign age        = {1'b0, record_number} - {1'b0, token_bp};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= 1'b0;
            stage_probe   <= 1'b0;
            stage_is_word <= 1'b0;
            stage_check   <= 1'b0;
        end else if (take | probe_load) begin
            stage_valid   <= 1'b1;
            stage_probe   <= probe_load;
            stage_is_word <= take & (token_word != 12'd0);
            stage_check   <= take & (token_bp != 16'hFFFF);
        end else if (advance) begin
            stage_valid   <= 1'b0;
        end else if (continuation_load) begin
            stage_check   <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            stage_lex  <= token_lex;
            stage_lm   <= token_lm;
            stage_word <= token_word;
            stage_cost <= cost;
            stage_bp   <= token_bp;
            stage_age  <= age;
            stage_late <= record_load;
        end else if (probe_load) begin
            stage_lex  <= feed_best_lex;
            stage_cost <= 16'd0;
        end else if (continuation_load) begin
            stage_bp   <= record_number;
        end
    end

    // The age is taken before the record number moves on in the cycle of the
    // take (stage_late), so that the subtract starts from registers. A borrow
    // means that the numbering wrapped, which makes the age one less.
    // The compares with constants are spelled out as reductions of the low
    // fifteen bits, because they sit ahead of the take.
    always_comb begin
        age_any  = |stage_age[14:0];
        age_all  = &stage_age[14:1];
        case ({stage_late, stage_age[16]})
            2'b00:   stage_old = stage_age[15];
            2'b01:   stage_old = stage_age[15] & age_any;
            2'b10:   stage_old = stage_age[15] ? ~(age_all & ~stage_age[0]) : (age_all & stage_age[0]);
            default: stage_old = stage_age[15] & ~(age_all & stage_age[0]);
        endcase
    end
    assign continuation = stage_valid & stage_check & stage_old;
    assign ready_to_go  = stage_valid & ~continuation & (~stage_is_word | record_free);
    assign deliver      = ready_to_go & ~end_scan;
    assign advance      = (ready_to_go & end_scan) | (|tok_valid);
    assign bp_out       = stage_is_word ? record_number : stage_bp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tokens <= 11'd0;
        end else if (feed_start) begin
            tokens <= 11'd0;
        end else if (take) begin
            tokens <= tokens + 11'd1;
        end
    end

    assign feed_tokens = {5'd0, tokens};

    // Best token of the end scan
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
        end else if (feed_start) begin
            best_found <= 1'b0;
        end else if (advance) begin
            best_found <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (feed_start) begin
            best_lm <= 8'd0;
            best_bp <= 16'hFFFF;
        end else if (advance && (!best_found || stage_cost < best_cost)) begin
            best_cost <= stage_cost;
            best_lm   <= stage_lm;
            best_bp   <= bp_out;
        end
    end

    // ------------------------------------------------------------------------
    // Lane hand-off
    // ------------------------------------------------------------------------

    // The lowest-numbered ready lane takes a token, lane 0 alone the probe
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            tok_valid[lane] = deliver & tok_ready[lane] & ((lane == 0) | ~stage_probe);
            for (int lower = 0; lower < lane; lower++) begin
                tok_valid[lane] = tok_valid[lane] & ~tok_ready[lower];
            end
            tok_probe[lane] = (lane == 0) & stage_probe;
            tok_lex[lane]   = stage_lex;
            tok_lm[lane]    = stage_lm;
            tok_cost[lane]  = stage_cost;
            tok_bp[lane]    = bp_out;
        end
    end

    assign feed_idle = (state == IDLE) & ~stage_valid;

    // ------------------------------------------------------------------------
    // Threshold
    // ------------------------------------------------------------------------

    assign threshold_sum = {1'b0, probe_min} + {1'b0, beam};

    always_ff @(posedge clk) begin
        if (feed_start) begin
            threshold <= 16'hFFFF;
        end else if (probe_done) begin
            threshold <= threshold_sum[16] ? 16'hFFFF : threshold_sum[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    assign record_free       = ~rec_valid | rec_ready;
    assign continuation_load = continuation & record_free;
    assign record_load       = continuation_load | (advance & stage_is_word)
                             | (((state == FRAME_RECORD) | (state == FINAL_RECORD)) & record_free);

    // Numbers run modulo 65,535, since 0xFFFF means none
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid     <= 1'b0;
            record_number <= 16'd0;
        end else begin
            rec_valid <= record_load | (rec_valid & ~rec_ready);
            if (feed_reset_records) begin
                record_number <= 16'd0;
            end else if (record_load) begin
                record_number <= (record_number == 16'hFFFE) ? 16'd0 : record_number + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (record_load) begin
            case (state)
                FRAME_RECORD: begin
                    rec_entry0 <= {2'd1, 14'd0, feed_offset};
                    record_low <= feed_tokens;
                end
                FINAL_RECORD: begin
                    rec_entry0 <= {2'd2, 6'd0, best_lm, best_found ? best_cost : 16'hFFFF};
                    record_low <= best_bp;
                end
                default: begin
                    rec_entry0 <= continuation ? {2'd3, 30'd0} : {4'd0, stage_word, stage_cost};
                    record_low <= stage_bp;
                end
            endcase
        end
    end

    // The frame number holds until the feed is done
    assign rec_entry1 = {feed_frame, record_low};

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            end_scan  <= 1'b0;
            feed_done <= 1'b0;
        end else begin
            feed_done <= (state == LAST_RECORD) & rec_ready;
            case (state)
                IDLE: begin
                    if (feed_start) begin
                        state    <= probe_load ? PROBE : SCAN;
                        end_scan <= feed_mode;
                    end
                end
                PROBE: begin
                    if (probe_done) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (next_slot[8] && !scan_req && !scan_wait && !scan_arrive && occupied == 2'b00 && !stage_valid) begin
                        state <= FRAME_RECORD;
                    end
                end
                FRAME_RECORD: begin
                    if (record_free) begin
                        state <= end_scan ? FINAL_RECORD : LAST_RECORD;
                    end
                end
                FINAL_RECORD: begin
                    if (record_free) begin
                        state <= LAST_RECORD;
                    end
                end
                default: begin
                    if (rec_ready) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
