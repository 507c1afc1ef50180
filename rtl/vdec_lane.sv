// ============================================================================
// vdec_lane.sv Arc expansion lane with beam test and key hash
// ============================================================================

module vdec_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [15:0] threshold,
    input  logic        frame_half,

    input  logic        tok_valid,
    input  logic        tok_probe,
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
    output logic        upd_pair,
    output logic [7:0]  upd_slot,

    output logic        we_valid,
    input  logic        we_ready,
    output logic [7:0]  we_lm,
    output logic [11:0] we_word,
    output logic [15:0] we_cost,
    output logic [15:0] we_bp,

    output logic        probe_done,
    output logic [15:0] probe_min,

    output logic        lane_idle
);

    // Arcs that may still reach the output queue are counted from the word
    // grant on, so the queue holds every arc in flight when the output stalls.
    // Seven entries keep one arc a cycle with two-arc words.
    localparam int DEPTH       = 7;
    localparam int ENTRY_WIDTH = 62;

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
    logic        next_probe;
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
            next_lex   <= tok_lex;
            next_lm    <= tok_lm;
            next_cost  <= tok_cost;
            next_bp    <= tok_bp;
            next_probe <= tok_probe;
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
    logic        fetch_probe;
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
            fetch_word  <= next_lex[10:1] + 10'd1;
            fetch_lm    <= next_lm;
            fetch_cost  <= next_cost;
            fetch_bp    <= next_bp;
            fetch_probe <= next_probe;
        end else if (grant) begin
            fetch_word  <= fetch_word + 10'd1;
        end
        access_low <= ~start_grant | ~next_lex[0];
        data_low   <= access_low;
    end

    // ------------------------------------------------------------------------
    // Arc select, cost plus weight, score address
    // ------------------------------------------------------------------------

    logic        held_valid;
    logic [29:0] held_arc;
    logic        held_last;
    logic [7:0]  held_lm;
    logic [15:0] held_cost;
    logic [15:0] held_bp;
    logic        held_probe;
    logic        arc_valid;
    logic [29:0] arc;
    logic        arc_last;
    logic [7:0]  arc_lm;
    logic [15:0] arc_cost;
    logic [15:0] arc_bp;
    logic        arc_probe;
    logic [16:0] weighted_sum;

    // Arc fields {wordend, pdf, weight, target}, an odd first arc in the high half
    always_comb begin
        arc_valid = held_valid | data_valid;
        if (held_valid) begin
            arc       = held_arc;
            arc_last  = held_last;
            arc_lm    = held_lm;
            arc_cost  = held_cost;
            arc_bp    = held_bp;
            arc_probe = held_probe;
        end else begin
            arc       = data_low ? {lex_rdata[30:13], lex_rdata[11:0]} : {lex_rdata[62:45], lex_rdata[43:32]};
            arc_last  = data_low ? lex_rdata[31] : lex_rdata[63];
            arc_lm    = fetch_lm;
            arc_cost  = fetch_cost;
            arc_bp    = fetch_bp;
            arc_probe = fetch_probe;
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
            held_arc   <= {lex_rdata[62:45], lex_rdata[43:32]};
            held_last  <= lex_rdata[63];
            held_lm    <= fetch_lm;
            held_cost  <= fetch_cost;
            held_bp    <= fetch_bp;
            held_probe <= fetch_probe;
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
    logic        access_probe;
    logic        access_last;
    logic [16:0] margin;
    logic        threshold_open;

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
        access_probe   <= arc_probe;
        access_last    <= arc_last;
    end

    // The beam test becomes score <= threshold - cost, which runs beside the
    // add of the next cycle instead of after it
    always_comb begin
        margin         = {1'b0, threshold} - {1'b0, access_cost};
        threshold_open = &threshold;
    end

    // ------------------------------------------------------------------------
    // Cost plus score, beam test, set hash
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
    logic        score_probe;
    logic        score_last;
    logic [15:0] score;
    logic [16:0] total;
    logic [15:0] new_cost;
    logic        pass;
    logic [8:0]  set_hash;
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
        score_limit    <= threshold_open ? 16'hFFFF : margin[15:0];
        score_limit_ok <= threshold_open | ~margin[16];
        score_target   <= access_target;
        score_wordend  <= access_wordend;
        score_odd      <= access_odd;
        score_lm       <= access_lm;
        score_bp       <= access_bp;
        score_probe    <= access_probe;
        score_last     <= access_last;
    end

    // A probe arc leaves the pipeline here, counted as a drop
    always_comb begin
        score      = score_odd ? score_rdata[31:16] : score_rdata[15:0];
        total      = {1'b0, score_cost} + {1'b0, score};
        new_cost   = total[16] ? 16'hFFFF : total[15:0];
        pass       = score_limit_ok & (score <= score_limit);
        set_hash   = score_target[9:1] ^ {score_lm[0], score_lm[1], score_lm[2], score_lm[3], score_lm[4], score_lm[5], score_lm[6], score_lm[7], score_lm[0]}
                   ^ {score_target[0], 7'd0, score_target[10]};
        push       = score_arc_valid & pass & ~score_probe;
        drop       = score_arc_valid & ~push;
        push_entry = {score_wordend, score_target, score_lm, new_cost, score_bp, set_hash};
    end

    // ------------------------------------------------------------------------
    // Probe minimum
    // ------------------------------------------------------------------------

    // The compare takes a cycle of its own behind cycle 4, off the add.
    // A word-end arc enters as 0xFFFF, which never lowers the minimum.
    logic        probe_arc_valid;
    logic        probe_arc_last;
    logic [15:0] probe_arc_cost;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_arc_valid <= 1'b0;
            probe_done      <= 1'b0;
        end else begin
            probe_arc_valid <= score_arc_valid & score_probe;
            probe_done      <= probe_arc_valid & probe_arc_last;
        end
    end

    always_ff @(posedge gated_clk) begin
        probe_arc_last <= score_last;
        probe_arc_cost <= score_wordend ? 16'hFFFF : new_cost;
        if (tok_valid & tok_ready & tok_probe) begin
            probe_min <= 16'hFFFF;
        end else if (probe_arc_valid && probe_arc_cost < probe_min) begin
            probe_min <= probe_arc_cost;
        end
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
        head_wordend = head[61];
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

    // Field order {wordend, target, lm, cost, bp, set hash}
    always_comb begin
        upd_token = {1'b1, head[59:49], head[48:41], 12'd0, head[40:25], head[24:9]};
        upd_pair  = head[0];
        upd_slot  = head[8:1];
        we_lm     = head[48:41];
        we_word   = head[60:49];
        we_cost   = head[40:25];
        we_bp     = head[24:9];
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

    // The probe stages keep the clock running until probe_done has fallen
    assign lane_idle = ~next_valid & ~fetch_valid & (credit == 3'd0) & ~probe_arc_valid & ~probe_done;

endmodule
