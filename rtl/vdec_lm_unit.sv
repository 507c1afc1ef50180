// ============================================================================
// vdec_lm_unit.sv Word-end queue and interleaved LM back-off walks
// ============================================================================

module vdec_lm_unit #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic [15:0]            threshold,
    input  logic [10:0]            start_lex,
    input  logic [8:0]             seed,

    input  logic [LANES-1:0]       we_valid,
    output logic [LANES-1:0]       we_ready,
    input  logic [LANES-1:0][7:0]  we_lm,
    input  logic [LANES-1:0][11:0] we_word,
    input  logic [LANES-1:0][15:0] we_cost,
    input  logic [LANES-1:0][15:0] we_bp,

    output logic                   upd_valid,
    input  logic                   upd_ready,
    output logic [63:0]            upd_token,
    output logic                   upd_pair,
    output logic [7:0]             upd_slot,

    input  logic                   ld_lm_req,
    input  logic                   ld_lm_we,
    input  logic                   ld_lm_sel,
    input  logic [8:0]             ld_lm_addr,
    input  logic [63:0]            ld_lm_wdata,
    output logic [63:0]            ld_lm_rdata,
    output logic                   ld_lm_rvalid,

    output logic                   lm_idle,
    output logic                   lm_miss
);

    localparam int DEPTH       = 8;
    localparam int ENTRY_WIDTH = 52;

    localparam logic [1:0] WALK_IDLE  = 2'd0;
    localparam logic [1:0] WALK_PROBE = 2'd1;
    localparam logic [1:0] WALK_DONE  = 2'd2;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;
    logic loader_access;

    vdec_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    ((|we_valid) | ld_lm_req | loader_access | ld_lm_rvalid | ~lm_idle),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Lane arbitration
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0]                  queue_valid;
    logic [1:0]                        priority_lane;
    logic [1:0]                        granted_lane;
    logic                              push;
    logic [ENTRY_WIDTH-1:0]            push_entry;

    // Round robin from the lane after the last one accepted
    always_comb begin
        we_ready     = '0;
        granted_lane = 2'd0;
        for (int offset = LANES - 1; offset >= 0; offset--) begin
            int lane;
            lane = int'(priority_lane) + offset;
            if (lane >= LANES) begin
                lane = lane - LANES;
            end
            if (we_valid[lane] & ~queue_valid[DEPTH-1]) begin
                we_ready       = '0;
                we_ready[lane] = 1'b1;
                granted_lane   = 2'(lane);
            end
        end
        push       = |(we_valid & we_ready);
        push_entry = {we_lm[granted_lane], we_word[granted_lane], we_cost[granted_lane], we_bp[granted_lane]};
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_lane <= 2'd0;
        end else if (push) begin
            if (int'(granted_lane) == LANES - 1) begin
                priority_lane <= 2'd0;
            end else begin
                priority_lane <= granted_lane + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word-end queue
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] queue_entry;
    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] queue_shifted;
    logic [DEPTH-1:0]                  valid_above;
    logic [DEPTH-1:0]                  valid_below;
    logic [DEPTH-1:0]                  write_here;
    logic                              pop;
    logic [7:0]                        head_lm;
    logic [11:0]                       head_word;
    logic [15:0]                       head_cost;
    logic [15:0]                       head_bp;
    logic [8:0]                        head_key;
    logic [8:0]                        head_slot;

    // Entry {lm, word, cost, bp}
    always_comb begin
        valid_above   = {1'b0, queue_valid[DEPTH-1:1]};
        valid_below   = {queue_valid[DEPTH-2:0], 1'b1};
        write_here    = pop ? (queue_valid & ~valid_above) : (~queue_valid & valid_below);
        queue_shifted = {{ENTRY_WIDTH{1'b0}}, queue_entry[DEPTH-1:1]};
        head_lm       = queue_entry[0][51:44];
        head_word     = queue_entry[0][43:32];
        head_cost     = queue_entry[0][31:16];
        head_bp       = queue_entry[0][15:0];
        head_key      = head_word[8:0] ^ {head_word[11:9], 6'd0} ^ seed;
        head_slot     = {head_lm, 1'b0} ^ head_key;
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

    // ------------------------------------------------------------------------
    // Walk evaluation
    // ------------------------------------------------------------------------

    logic             turn;
    logic [1:0][1:0]  walk_state;
    logic [1:0][7:0]  walk_lm;
    logic [1:0][11:0] walk_word;
    logic [1:0][8:0]  walk_key;
    logic [1:0][15:0] walk_cost;
    logic [1:0][15:0] walk_bp;
    logic [1:0][1:0]  walk_level;
    logic [1:0]       walk_second;
    logic [1:0][8:0]  walk_slot;
    logic [1:0][15:0] walk_limit;
    logic [1:0]       walk_limit_ok;

    logic [63:0] arc_rdata;
    logic [31:0] backoff_rdata;
    logic        arc_valid;
    logic [7:0]  arc_state;
    logic [11:0] arc_word;
    logic [7:0]  arc_next;
    logic [15:0] arc_weight;
    logic        backoff_valid;
    logic [7:0]  backoff_state;
    logic [15:0] backoff_weight;

    logic        start;
    logic        evaluate;
    logic        hit;
    logic        back_off;
    logic        probe_next;
    logic        miss;
    logic        finish;
    logic        pass;
    logic [16:0] hit_sum;
    logic [16:0] backoff_sum;
    logic [8:0]  backoff_slot;

    always_comb begin
        arc_valid      = arc_rdata[63];
        arc_state      = arc_rdata[62:55];
        arc_word       = arc_rdata[54:43];
        arc_next       = arc_rdata[42:35];
        arc_weight     = arc_rdata[15:0];
        backoff_valid  = backoff_rdata[31];
        backoff_state  = backoff_rdata[23:16];
        backoff_weight = backoff_rdata[15:0];
    end

    // The read data in the capture registers belongs to the walk whose turn it is
    always_comb begin
        start        = (walk_state[turn] == WALK_IDLE) & queue_valid[0];
        evaluate     = (walk_state[turn] == WALK_PROBE);
        hit          = arc_valid & (arc_state == walk_lm[turn]) & (arc_word == walk_word[turn]);
        finish       = evaluate & hit;
        probe_next   = evaluate & ~hit & ~walk_second[turn];
        back_off     = evaluate & ~hit & walk_second[turn] & backoff_valid & (walk_level[turn] != 2'd2);
        miss         = evaluate & ~hit & walk_second[turn] & ~(backoff_valid & (walk_level[turn] != 2'd2));
        pass         = walk_limit_ok[turn] & (arc_weight <= walk_limit[turn]);
        hit_sum      = {1'b0, walk_cost[turn]} + {1'b0, arc_weight};
        backoff_sum  = {1'b0, walk_cost[turn]} + {1'b0, backoff_weight};
        backoff_slot = {backoff_state, 1'b0} ^ walk_key[turn];
        pop          = start;
    end

    // ------------------------------------------------------------------------
    // Walk state
    // ------------------------------------------------------------------------

    logic [1:0] move_out;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn       <= 1'b0;
            walk_state <= {WALK_IDLE, WALK_IDLE};
            lm_miss    <= 1'b0;
        end else begin
            turn    <= ~turn;
            lm_miss <= miss;
            if (start) begin
                walk_state[turn] <= WALK_PROBE;
            end else if (finish) begin
                walk_state[turn] <= pass ? WALK_DONE : WALK_IDLE;
            end else if (miss) begin
                walk_state[turn] <= WALK_IDLE;
            end
            for (int w = 0; w < 2; w++) begin
                if (move_out[w]) begin
                    walk_state[w] <= WALK_IDLE;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            walk_lm[turn]     <= head_lm;
            walk_word[turn]   <= head_word;
            walk_key[turn]    <= head_key;
            walk_cost[turn]   <= head_cost;
            walk_bp[turn]     <= head_bp;
            walk_level[turn]  <= 2'd0;
            walk_second[turn] <= 1'b0;
            walk_slot[turn]   <= head_slot;
        end else if (finish) begin
            walk_lm[turn]   <= arc_next;
            walk_cost[turn] <= hit_sum[16] ? 16'hFFFF : hit_sum[15:0];
        end else if (probe_next) begin
            walk_second[turn] <= 1'b1;
        end else if (back_off) begin
            walk_lm[turn]     <= backoff_state;
            walk_cost[turn]   <= backoff_sum[16] ? 16'hFFFF : backoff_sum[15:0];
            walk_level[turn]  <= walk_level[turn] + 2'd1;
            walk_second[turn] <= 1'b0;
            walk_slot[turn]   <= backoff_slot;
        end
    end

    // The second beam test becomes weight <= threshold - cost. The margin of
    // the walk that is not evaluated is refreshed, since its cost is stable then.
    logic [16:0] margin;
    logic        threshold_open;

    always_comb begin
        margin         = {1'b0, threshold} - {1'b0, walk_cost[~turn]};
        threshold_open = &threshold;
    end

    always_ff @(posedge gated_clk) begin
        walk_limit[~turn]    <= threshold_open ? 16'hFFFF : margin[15:0];
        walk_limit_ok[~turn] <= threshold_open | ~margin[16];
    end

    // ------------------------------------------------------------------------
    // LM memories
    // ------------------------------------------------------------------------

    // The address is chosen by registers and the back-off read data alone,
    // while the hit compare decides only the enable
    logic       arc_enable;
    logic       arc_write;
    logic [8:0] arc_address;
    logic       backoff_enable;
    logic       backoff_write;
    logic [7:0] backoff_address;
    logic       walk_read;

    always_comb begin
        walk_read = start | probe_next | back_off;
        if (ld_lm_req) begin
            arc_enable      = ~ld_lm_sel;
            arc_write       = ld_lm_we;
            arc_address     = ld_lm_addr;
            backoff_enable  = ld_lm_sel;
            backoff_write   = ld_lm_we;
            backoff_address = ld_lm_addr[7:0];
        end else begin
            arc_enable      = walk_read;
            arc_write       = 1'b0;
            backoff_enable  = walk_read;
            backoff_write   = 1'b0;
            if (walk_state[turn] != WALK_PROBE) begin
                arc_address     = head_slot;
                backoff_address = head_lm;
            end else if (!walk_second[turn]) begin
                arc_address     = walk_slot[turn] + 9'd1;
                backoff_address = walk_lm[turn];
            end else begin
                arc_address     = backoff_slot;
                backoff_address = backoff_state;
            end
        end
    end

    vdec_sram_1p_512x64 u_sram_arc (
        .clk        (gated_clk),
        .enable     (arc_enable),
        .write      (arc_write),
        .address    (arc_address),
        .write_data (ld_lm_wdata),
        .read_data  (arc_rdata)
    );

    vdec_sram_1p_256x32 u_sram_backoff (
        .clk        (gated_clk),
        .enable     (backoff_enable),
        .write      (backoff_write),
        .address    (backoff_address),
        .write_data (ld_lm_wdata[31:0]),
        .read_data  (backoff_rdata)
    );

    // ------------------------------------------------------------------------
    // Loader read return
    // ------------------------------------------------------------------------

    logic loader_backoff_access;
    logic loader_backoff_data;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            loader_access <= 1'b0;
            ld_lm_rvalid  <= 1'b0;
        end else begin
            loader_access <= ld_lm_req & ~ld_lm_we;
            ld_lm_rvalid  <= loader_access;
        end
    end

    always_ff @(posedge gated_clk) begin
        loader_backoff_access <= ld_lm_sel;
        loader_backoff_data   <= loader_backoff_access;
    end

    assign ld_lm_rdata = loader_backoff_data ? {32'd0, backoff_rdata} : arc_rdata;

    // ------------------------------------------------------------------------
    // Token output
    // ------------------------------------------------------------------------

    logic        out_free;
    logic        out_source;
    logic [7:0]  out_lm;
    logic [11:0] out_word;
    logic [15:0] out_cost;
    logic [15:0] out_bp;
    logic [8:0]  out_hash;
    logic [7:0]  source_lm;
    logic [8:0]  source_hash;

    always_comb begin
        out_free    = ~upd_valid | upd_ready;
        out_source  = (walk_state[0] != WALK_DONE);
        move_out    = '0;
        move_out[out_source] = out_free & (walk_state[out_source] == WALK_DONE);
        source_lm   = walk_lm[out_source];
        source_hash = start_lex[9:1] ^ {source_lm[0], source_lm[1], source_lm[2], source_lm[3], source_lm[4], source_lm[5], source_lm[6], source_lm[7], source_lm[0]}
                    ^ {start_lex[0], 7'd0, start_lex[10]};
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_valid <= 1'b0;
        end else if (out_free) begin
            upd_valid <= |move_out;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (|move_out) begin
            out_lm   <= walk_lm[out_source];
            out_word <= walk_word[out_source];
            out_cost <= walk_cost[out_source];
            out_bp   <= walk_bp[out_source];
            out_hash <= source_hash;
        end
    end

    always_comb begin
        upd_token = {1'b1, start_lex, out_lm, out_word, out_cost, out_bp};
        upd_pair  = out_hash[0];
        upd_slot  = out_hash[8:1];
    end

    // A pending miss pulse keeps the unit busy, so that it is counted before idle
    assign lm_idle = ~queue_valid[0] & (walk_state[0] == WALK_IDLE) & (walk_state[1] == WALK_IDLE) & ~upd_valid & ~lm_miss;

endmodule
