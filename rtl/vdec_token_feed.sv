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
    input  logic                    feed_reset_records,
    output logic                    feed_done,
    output logic                    feed_idle,
    output logic [15:0]             feed_tokens,

    output logic                    scan_req,
    output logic [7:0]              scan_slot,
    input  logic [3:0][63:0]        scan_rdata,

    output logic [LANES-1:0]        tok_valid,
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
    logic        is_word;
    logic [15:0] cost;
    logic [15:0] bp;
    logic        take;
    logic        pop;

    logic        out_valid;
    logic        out_free;
    logic [10:0] out_lex;
    logic [7:0]  out_lm;
    logic [15:0] out_cost;
    logic [15:0] out_bp;

    logic        record_free;
    logic        record_load;
    logic [15:0] record_number;
    logic [15:0] record_low;

    logic [10:0] tokens;

    logic        best_found;
    logic [15:0] best_cost;
    logic [7:0]  best_lm;
    logic [15:0] best_bp;
    logic [15:0] best_cost_normalized;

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
    // Token processing
    // ------------------------------------------------------------------------

    // One token a cycle in slot order, bank 0 first
    assign is_word     = (token_word != 12'd0);
    assign record_free = ~rec_valid | rec_ready;
    assign out_free    = ~out_valid | (|tok_ready);
    assign take        = (|head_pending) & (~is_word | record_free) & (end_scan | out_free);
    assign pop         = take & ((head_pending & ~select) == 4'd0);

    assign cost = token_cost - feed_offset;
    assign bp   = is_word ? record_number : token_bp;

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

    // Best token of the end scan, compared on stored costs, since every
    // token has the same offset subtracted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
        end else if (feed_start) begin
            best_found <= 1'b0;
        end else if (take) begin
            best_found <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (feed_start) begin
            best_lm <= 8'd0;
            best_bp <= 16'hFFFF;
        end else if (take && (!best_found || token_cost < best_cost)) begin
            best_cost <= token_cost;
            best_lm   <= token_lm;
            best_bp   <= bp;
        end
    end

    assign best_cost_normalized = best_found ? best_cost - feed_offset : 16'hFFFF;

    // ------------------------------------------------------------------------
    // Lane hand-off
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (take && !end_scan) begin
            out_valid <= 1'b1;
        end else if (|tok_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take && !end_scan) begin
            out_lex  <= token_lex;
            out_lm   <= token_lm;
            out_cost <= cost;
            out_bp   <= bp;
        end
    end

    // The lowest-numbered ready lane takes the token
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            tok_valid[lane] = out_valid & tok_ready[lane];
            for (int lower = 0; lower < lane; lower++) begin
                tok_valid[lane] = tok_valid[lane] & ~tok_ready[lower];
            end
            tok_lex[lane]  = out_lex;
            tok_lm[lane]   = out_lm;
            tok_cost[lane] = out_cost;
            tok_bp[lane]   = out_bp;
        end
    end

    assign feed_idle = (state == IDLE) & ~out_valid;

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    assign record_load = (take & is_word) | (((state == FRAME_RECORD) | (state == FINAL_RECORD)) & record_free);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid     <= 1'b0;
            record_number <= 16'd0;
        end else begin
            rec_valid <= record_load | (rec_valid & ~rec_ready);
            if (feed_reset_records) begin
                record_number <= 16'd0;
            end else if (record_load) begin
                record_number <= record_number + 16'd1;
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
                    rec_entry0 <= {2'd2, 6'd0, best_lm, best_cost_normalized};
                    record_low <= best_bp;
                end
                default: begin
                    rec_entry0 <= {4'd0, token_word, cost};
                    record_low <= token_bp;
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
                        state    <= SCAN;
                        end_scan <= feed_mode;
                    end
                end
                SCAN: begin
                    if (next_slot[8] && !scan_req && !scan_wait && !scan_arrive && occupied == 2'b00) begin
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
