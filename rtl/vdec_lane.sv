// ============================================================================
// vdec_lane.sv Arc expansion lane with beam test and key hash
// ============================================================================

module vdec_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [15:0] beam,
    input  logic        frame_half,

    input  logic        tok_valid,
    output logic        tok_ready,
    input  logic [10:0] tok_lex,
    input  logic [7:0]  tok_lm,
    input  logic [15:0] tok_cost,
    input  logic [15:0] tok_bp,

    output logic        lex_req,
    output logic [9:0]  lex_addr,
    input  logic        lex_gnt,
    // target bit 12 is not used by either kind of arc
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] lex_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [8:0]  score_raddr,
    input  logic [31:0] score_rdata,

    output logic        upd_valid,
    input  logic        upd_ready,
    output logic [63:0] upd_token,
    output logic [1:0]  upd_bank,
    output logic [7:0]  upd_slot,

    output logic        we_valid,
    input  logic        we_ready,
    output logic [7:0]  we_lm,
    output logic [11:0] we_word,
    output logic [15:0] we_cost,
    output logic [15:0] we_bp,

    output logic        lane_idle
);

    // Arcs that may still reach the output queue are counted from the word
    // grant on, so the queue holds every arc in flight when the output stalls.
    // Seven entries keep one arc a cycle with two-arc words.
    localparam int DEPTH       = 7;
    localparam int ENTRY_WIDTH = 63;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;

    vdec_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (tok_valid | ~lane_idle),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Token input
    // ------------------------------------------------------------------------

    logic        next_valid;
    logic [10:0] next_lex;
    logic [7:0]  next_lm;
    logic [15:0] next_cost;
    logic [15:0] next_bp;
    logic        start_grant;

    assign tok_ready = ~next_valid;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (tok_valid & tok_ready) begin
            next_valid <= 1'b1;
        end else if (start_grant) begin
            next_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (tok_valid & tok_ready) begin
            next_lex  <= tok_lex;
            next_lm   <= tok_lm;
            next_cost <= tok_cost;
            next_bp   <= tok_bp;
        end
    end

    // ------------------------------------------------------------------------
    // Word fetch
    // ------------------------------------------------------------------------

    logic        fetch_valid;
    logic        fetch_need;
    logic [9:0]  fetch_word;
    logic [7:0]  fetch_lm;
    logic [15:0] fetch_cost;
    logic [15:0] fetch_bp;
    logic        access_valid;
    logic        access_low;
    logic        data_valid;
    logic        data_low;
    logic [2:0]  credit;
    logic        token_ends;
    logic        continue_want;
    logic        start_want;
    logic        grant;

    // The next word is chosen from the word arriving now, so that it is
    // granted while this word's arcs are issued
    always_comb begin
        token_ends    = data_valid & ((data_low & lex_rdata[31]) | lex_rdata[63]);
        continue_want = (data_valid & ~token_ends) | fetch_need;
        start_want    = next_valid & ((data_valid & token_ends) | ~fetch_valid);
        lex_req       = (credit <= 3'(DEPTH - 2)) & (continue_want | start_want);
        lex_addr      = continue_want ? fetch_word : next_lex[10:1];
        grant         = lex_req & lex_gnt;
        start_grant   = grant & ~continue_want;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            fetch_need   <= 1'b0;
            access_valid <= 1'b0;
            data_valid   <= 1'b0;
        end else begin
            if (start_grant) begin
                fetch_valid <= 1'b1;
            end else if (token_ends) begin
                fetch_valid <= 1'b0;
            end
            fetch_need   <= continue_want & ~grant;
            access_valid <= grant;
            data_valid   <= access_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start_grant) begin
            fetch_word <= next_lex[10:1] + 10'd1;
            fetch_lm   <= next_lm;
            fetch_cost <= next_cost;
            fetch_bp   <= next_bp;
        end else if (grant) begin
            fetch_word <= fetch_word + 10'd1;
        end
        access_low <= ~start_grant | ~next_lex[0];
        data_low   <= access_low;
    end

    // ------------------------------------------------------------------------
    // Arc select, cost plus weight, score address
    // ------------------------------------------------------------------------

    logic        held_valid;
    logic [29:0] held_arc;
    logic [7:0]  held_lm;
    logic [15:0] held_cost;
    logic [15:0] held_bp;
    logic        arc_valid;
    logic [29:0] arc;
    logic [7:0]  arc_lm;
    logic [15:0] arc_cost;
    logic [15:0] arc_bp;
    logic [16:0] weighted_sum;

    // Arc fields {wordend, pdf, weight, target}, an odd first arc in the high half
    always_comb begin
        arc_valid = held_valid | data_valid;
        if (held_valid) begin
            arc      = held_arc;
            arc_lm   = held_lm;
            arc_cost = held_cost;
            arc_bp   = held_bp;
        end else begin
            arc      = data_low ? {lex_rdata[30:13], lex_rdata[11:0]} : {lex_rdata[62:45], lex_rdata[43:32]};
            arc_lm   = fetch_lm;
            arc_cost = fetch_cost;
            arc_bp   = fetch_bp;
        end
        weighted_sum = {1'b0, arc_cost} + {9'd0, arc[19:12]};
        score_raddr  = {frame_half, arc[28:21]};
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= data_valid & data_low & ~lex_rdata[31];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (data_valid) begin
            held_arc  <= {lex_rdata[62:45], lex_rdata[43:32]};
            held_lm   <= fetch_lm;
            held_cost <= fetch_cost;
            held_bp   <= fetch_bp;
        end
    end

    // ------------------------------------------------------------------------
    // Score access, beam margin
    // ------------------------------------------------------------------------

    logic        access_arc_valid;
    logic [15:0] access_cost;
    logic [11:0] access_target;
    logic        access_wordend;
    logic        access_odd;
    logic [7:0]  access_lm;
    logic [15:0] access_bp;
    logic [16:0] margin;
    logic        beam_open;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_arc_valid <= 1'b0;
        end else begin
            access_arc_valid <= arc_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        access_cost    <= weighted_sum[16] ? 16'hFFFF : weighted_sum[15:0];
        access_target  <= arc[11:0];
        access_wordend <= arc[29];
        access_odd     <= arc[20];
        access_lm      <= arc_lm;
        access_bp      <= arc_bp;
    end

    // The beam test becomes score <= beam - cost, which runs beside the add
    // of the next cycle instead of after it
    always_comb begin
        margin    = {1'b0, beam} - {1'b0, access_cost};
        beam_open = &beam;
    end

    // ------------------------------------------------------------------------
    // Cost plus score, beam test, key hash
    // ------------------------------------------------------------------------

    logic        score_arc_valid;
    logic [15:0] score_cost;
    logic [15:0] score_limit;
    logic        score_limit_ok;
    logic [11:0] score_target;
    logic        score_wordend;
    logic        score_odd;
    logic [7:0]  score_lm;
    logic [15:0] score_bp;
    logic [15:0] score;
    logic [16:0] total;
    logic [15:0] new_cost;
    logic        pass;
    logic [9:0]  key_hash;
    logic        push;
    logic        drop;
    logic [ENTRY_WIDTH-1:0] push_entry;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            score_arc_valid <= 1'b0;
        end else begin
            score_arc_valid <= access_arc_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        score_cost     <= access_cost;
        score_limit    <= beam_open ? 16'hFFFF : margin[15:0];
        score_limit_ok <= beam_open | ~margin[16];
        score_target   <= access_target;
        score_wordend  <= access_wordend;
        score_odd      <= access_odd;
        score_lm       <= access_lm;
        score_bp       <= access_bp;
    end

    always_comb begin
        score      = score_odd ? score_rdata[31:16] : score_rdata[15:0];
        total      = {1'b0, score_cost} + {1'b0, score};
        new_cost   = total[16] ? 16'hFFFF : total[15:0];
        pass       = score_limit_ok & (score <= score_limit);
        key_hash   = score_target[9:0] ^ {score_lm, 2'b00} ^ {9'd0, score_target[10]};
        push       = score_arc_valid & pass;
        drop       = score_arc_valid & ~pass;
        push_entry = {score_wordend, score_target, score_lm, new_cost, score_bp, key_hash};
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0]                  queue_valid;
    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] queue_entry;
    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] queue_shifted;
    logic [DEPTH-1:0]                  valid_above;
    logic [DEPTH-1:0]                  valid_below;
    logic [DEPTH-1:0]                  write_here;
    logic [ENTRY_WIDTH-1:0]            head;
    logic                              head_wordend;
    logic                              pop;
    logic                              unused_arc;

    always_comb begin
        head         = queue_entry[0];
        head_wordend = head[62];
        upd_valid    = queue_valid[0] & ~head_wordend;
        we_valid     = queue_valid[0] & head_wordend;
        pop          = (upd_valid & upd_ready) | (we_valid & we_ready);
        valid_above  = {1'b0, queue_valid[DEPTH-1:1]};
        valid_below  = {queue_valid[DEPTH-2:0], 1'b1};
        write_here   = pop ? (queue_valid & ~valid_above) : (~queue_valid & valid_below);
        queue_shifted = {{ENTRY_WIDTH{1'b0}}, queue_entry[DEPTH-1:1]};
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else if (pop & ~push) begin
            queue_valid <= valid_above;
        end else if (push & ~pop) begin
            queue_valid <= queue_valid | valid_below;
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push & write_here[i]) begin
                queue_entry[i] <= push_entry;
            end else if (pop & valid_above[i]) begin
                queue_entry[i] <= queue_shifted[i];
            end
        end
    end

    // Field order {wordend, target, lm, cost, bp, hash}
    always_comb begin
        upd_token = {1'b1, head[60:50], head[49:42], 12'd0, head[41:26], head[25:10]};
        upd_bank  = head[1:0];
        upd_slot  = head[9:2];
        we_lm     = head[49:42];
        we_word   = head[61:50];
        we_cost   = head[41:26];
        we_bp     = head[25:10];
    end

    // ------------------------------------------------------------------------
    // Arc credit
    // ------------------------------------------------------------------------

    // A word reserves two arcs; an odd first word or a last low arc returns one
    assign unused_arc = data_valid & (~data_low | lex_rdata[31]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 3'd0;
        end else begin
            credit <= credit + {1'b0, grant, 1'b0} - {2'd0, unused_arc} - {2'd0, drop} - {2'd0, pop};
        end
    end

    assign lane_idle = ~next_valid & ~fetch_valid & (credit == 3'd0);

endmodule
