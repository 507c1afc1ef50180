// ============================================================================
// vdec_set_ctrl.sv Two-way set controller with current and next macros
// ============================================================================

module vdec_set_ctrl (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             bank_swap,
    input  logic             bank_clear,
    output logic             set_clear_done,
    output logic             set_idle,
    output logic [63:0]      set_best,
    output logic             set_eviction,

    input  logic             req_valid,
    output logic             req_ready,
    input  logic [63:0]      req_token,
    input  logic [7:0]       req_slot,

    input  logic             scan_req,
    input  logic [7:0]       scan_slot,
    output logic [1:0][63:0] scan_rdata
);

    logic             gated_clk;
    logic             busy;

    logic             current_sel;

    logic [1:0]       queue_count;
    logic [63:0]      queue_token [2];
    logic [7:0]       queue_slot [2];

    logic             candidate_queued;
    logic             candidate_valid;
    logic [63:0]      candidate_token;
    logic [7:0]       candidate_slot;
    logic             read_issue;
    logic             accept;
    logic             pop;
    logic             enqueue;

    logic             access_valid;
    logic [63:0]      access_token;
    logic [7:0]       access_slot;

    logic             compare_valid;
    logic             compare_forward;
    logic [63:0]      compare_token;
    logic [7:0]       compare_slot;
    logic [1:0][63:0] forward_ways;
    logic [1:0][63:0] stored;
    logic [62:0]      update_order;
    logic [1:0][62:0] stored_order;
    logic [1:0]       hit;
    logic [1:0]       below;
    logic             enter_low;
    logic             change_high;
    logic [1:0]       write_way;
    logic [1:0][63:0] write_data;
    logic             write_now;
    logic [62:0]      best_order;

    logic             scan_clear;
    logic [7:0]       scan_clear_slot;

    logic             clearing;
    logic [7:0]       clear_slot;

    logic [1:0][1:0]       sram_enable;
    logic [1:0][1:0]       sram_write;
    logic [1:0][1:0][7:0]  sram_address;
    logic [1:0][1:0][63:0] sram_write_data;
    logic [1:0][1:0][63:0] sram_read_data;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    assign busy = (queue_count != 2'd0) | access_valid | compare_valid | set_eviction
                | clearing | set_clear_done | scan_clear;

    vdec_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (req_valid | scan_req | bank_swap | bank_clear | busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    assign req_ready = (queue_count != 2'd2);
    assign accept    = req_valid & req_ready;

    // Cycle 5: the queue head, or a new request straight from the crossbar
    assign candidate_queued = (queue_count != 2'd0);
    assign candidate_valid  = candidate_queued | req_valid;
    assign candidate_token  = candidate_queued ? queue_token[0] : req_token;
    assign candidate_slot   = candidate_queued ? queue_slot[0] : req_slot;

    // Both ways are read together, so a write of either way in cycle 7
    // takes the port and the read waits
    assign read_issue = candidate_valid & ~write_now;
    assign pop        = read_issue & candidate_queued;
    assign enqueue    = accept & ~(read_issue & ~candidate_queued);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + 2'(enqueue) - 2'(pop);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop || !candidate_queued) begin
            queue_token[0] <= (queue_count == 2'd2) ? queue_token[1] : req_token;
            queue_slot[0]  <= (queue_count == 2'd2) ? queue_slot[1] : req_slot;
        end
        if (queue_count == 2'd1) begin
            queue_token[1] <= req_token;
            queue_slot[1]  <= req_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Read, compare and write
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid  <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            access_valid  <= read_issue;
            compare_valid <= access_valid;
        end
    end

    // An update that read one cycle after an update to the same set takes
    // that update's result for both ways, because its own read came before
    // the write
    always_ff @(posedge gated_clk) begin
        access_token    <= candidate_token;
        access_slot     <= candidate_slot;
        compare_token   <= access_token;
        compare_slot    <= access_slot;
        compare_forward <= compare_valid & (access_slot == compare_slot);
        forward_ways[0] <= enter_low ? compare_token : stored[0];
        forward_ways[1] <= change_high ? write_data[1] : stored[1];
    end

    // Cycle 7: the set as left by every earlier update
    always_comb begin
        for (int way = 0; way < 2; way++) begin
            stored[way] = compare_forward ? forward_ways[way]
                        : current_sel     ? sram_read_data[way][0]
                        :                   sram_read_data[way][1];
        end
    end

    // Key and order compares of both ways, in parallel. An empty way counts
    // as higher than any update.
    assign update_order = {compare_token[31:16], compare_token[62:32], compare_token[15:0]};

    always_comb begin
        for (int way = 0; way < 2; way++) begin
            stored_order[way] = {stored[way][31:16], stored[way][62:32], stored[way][15:0]};
            hit[way]          = stored[way][63] & (stored[way][62:44] == compare_token[62:44]);
            below[way]        = ~stored[way][63] | (update_order < stored_order[way]);
        end
    end

    // An update below way 0 is below way 1 too, because the ways are sorted.
    // Way 0 takes it, and way 1 takes the old way 0 unless way 0 held the
    // key. Otherwise way 1 takes it when it is below way 1 and way 0 does not
    // hold the key. An empty way 1 is rewritten as empty when a set takes its
    // first key, which costs no cycle because way 0 is written then too.
    assign enter_low   = below[0];
    assign change_high = ~hit[0] & below[1];

    assign write_way[0]  = compare_valid & enter_low;
    assign write_way[1]  = compare_valid & change_high;
    assign write_data[0] = compare_token;
    assign write_data[1] = below[0] ? stored[0] : compare_token;
    assign write_now     = |write_way;

    // A full set that does not hold the key loses exactly one token
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_eviction <= 1'b0;
        end else begin
            set_eviction <= compare_valid & stored[1][63] & ~hit[0] & ~hit[1];
        end
    end

    // ------------------------------------------------------------------------
    // Best update since the swap
    // ------------------------------------------------------------------------

    // Every update of cycle 7 is compared, written or not, because the
    // lowest one always enters its set and stays there
    assign best_order = {set_best[31:16], set_best[62:32], set_best[15:0]};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_best <= '0;
        end else if (bank_clear || bank_swap) begin
            set_best[63] <= 1'b0;
        end else if (compare_valid && (!set_best[63] || update_order < best_order)) begin
            set_best <= {1'b1, compare_token[62:0]};
        end
    end

    assign set_idle = (queue_count == 2'd0) & ~access_valid & ~compare_valid;

    // ------------------------------------------------------------------------
    // Macro swap, scan and clear
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_sel <= 1'b0;
        end else if (bank_swap) begin
            current_sel <= ~current_sel;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_clear <= 1'b0;
        end else begin
            scan_clear <= scan_req;
        end
    end

    always_ff @(posedge gated_clk) begin
        scan_clear_slot <= scan_slot;
    end

    always_comb begin
        for (int way = 0; way < 2; way++) begin
            scan_rdata[way] = current_sel ? sram_read_data[way][1] : sram_read_data[way][0];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing       <= 1'b0;
            clear_slot     <= 8'd0;
            set_clear_done <= 1'b0;
        end else begin
            set_clear_done <= clearing & (clear_slot == 8'hFF);
            if (bank_clear) begin
                clearing   <= 1'b1;
                clear_slot <= 8'd0;
            end else if (clearing) begin
                clearing   <= (clear_slot != 8'hFF);
                clear_slot <= clear_slot + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    always_comb begin
        for (int way = 0; way < 2; way++) begin
            for (int macro = 0; macro < 2; macro++) begin
                if (clearing) begin
                    sram_enable[way][macro]     = 1'b1;
                    sram_write[way][macro]      = 1'b1;
                    sram_address[way][macro]    = clear_slot;
                    sram_write_data[way][macro] = '0;
                end else if (current_sel == macro[0]) begin
                    sram_enable[way][macro]     = scan_req | scan_clear;
                    sram_write[way][macro]      = scan_clear;
                    sram_address[way][macro]    = scan_clear ? scan_clear_slot : scan_slot;
                    sram_write_data[way][macro] = '0;
                end else begin
                    sram_enable[way][macro]     = write_way[way] | read_issue;
                    sram_write[way][macro]      = write_way[way];
                    sram_address[way][macro]    = write_now ? compare_slot : candidate_slot;
                    sram_write_data[way][macro] = write_data[way];
                end
            end
        end
    end

    vdec_sram_1p_256x64 u_sram_0_0 (
        .clk        (gated_clk),
        .enable     (sram_enable[0][0]),
        .write      (sram_write[0][0]),
        .address    (sram_address[0][0]),
        .write_data (sram_write_data[0][0]),
        .read_data  (sram_read_data[0][0])
    );

    vdec_sram_1p_256x64 u_sram_0_1 (
        .clk        (gated_clk),
        .enable     (sram_enable[0][1]),
        .write      (sram_write[0][1]),
        .address    (sram_address[0][1]),
        .write_data (sram_write_data[0][1]),
        .read_data  (sram_read_data[0][1])
    );

    vdec_sram_1p_256x64 u_sram_1_0 (
        .clk        (gated_clk),
        .enable     (sram_enable[1][0]),
        .write      (sram_write[1][0]),
        .address    (sram_address[1][0]),
        .write_data (sram_write_data[1][0]),
        .read_data  (sram_read_data[1][0])
    );

    vdec_sram_1p_256x64 u_sram_1_1 (
        .clk        (gated_clk),
        .enable     (sram_enable[1][1]),
        .write      (sram_write[1][1]),
        .address    (sram_address[1][1]),
        .write_data (sram_write_data[1][1]),
        .read_data  (sram_read_data[1][1])
    );

endmodule
