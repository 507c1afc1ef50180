// ============================================================================
// vdec_bank_ctrl.sv Hash bank controller with current and next macros
// ============================================================================

module vdec_bank_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bank_swap,
    input  logic        bank_clear,
    output logic        bank_clear_done,
    output logic        bank_idle,
    output logic [15:0] bank_best,
    output logic        bank_collision,

    input  logic        req_valid,
    output logic        req_ready,
    input  logic [63:0] req_token,
    input  logic [7:0]  req_slot,

    input  logic        scan_req,
    input  logic [7:0]  scan_slot,
    output logic [63:0] scan_rdata
);

    logic        gated_clk;
    logic        busy;

    logic        current_sel;

    logic [1:0]  queue_count;
    logic [63:0] queue_token [2];
    logic [7:0]  queue_slot [2];

    logic        candidate_queued;
    logic        candidate_valid;
    logic [63:0] candidate_token;
    logic [7:0]  candidate_slot;
    logic        read_issue;
    logic        accept;
    logic        pop;
    logic        enqueue;

    logic        access_valid;
    logic [63:0] access_token;
    logic [7:0]  access_slot;

    logic        compare_valid;
    logic        compare_forward;
    logic [63:0] compare_token;
    logic [7:0]  compare_slot;
    logic [62:0] forward_token;
    logic [63:0] stored;
    logic [62:0] update_order;
    logic [62:0] stored_order;
    logic        write_now;

    logic        scan_clear;
    logic [7:0]  scan_clear_slot;

    logic        clearing;
    logic [7:0]  clear_slot;

    logic [1:0]        sram_enable;
    logic [1:0]        sram_write;
    logic [1:0][7:0]   sram_address;
    logic [1:0][63:0]  sram_write_data;
    logic [1:0][63:0]  sram_read_data;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    assign busy = (queue_count != 2'd0) | access_valid | compare_valid | bank_collision
                | clearing | bank_clear_done | scan_clear;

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

    // The port is taken by the write of cycle 7, so the read waits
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

    // An update that read one cycle after an update to the same slot takes
    // that update's result, because its own read came before the write
    always_ff @(posedge gated_clk) begin
        access_token    <= candidate_token;
        access_slot     <= candidate_slot;
        compare_token   <= access_token;
        compare_slot    <= access_slot;
        compare_forward <= compare_valid & (access_slot == compare_slot);
    end

    // Cycle 7: the slot as left by every earlier update
    assign stored = compare_forward ? {1'b1, forward_token}
                  : current_sel     ? sram_read_data[0]
                  :                   sram_read_data[1];

    // Total order on {cost, lex, lm, word, bp} gives the lowest token
    // whatever the arrival order
    assign update_order = {compare_token[31:16], compare_token[62:32], compare_token[15:0]};
    assign stored_order = {stored[31:16], stored[62:32], stored[15:0]};
    assign write_now    = compare_valid & (~stored[63] | (update_order < stored_order));

    always_ff @(posedge gated_clk) begin
        forward_token <= write_now ? compare_token[62:0] : stored[62:0];
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_collision <= 1'b0;
        end else begin
            bank_collision <= compare_valid & stored[63] & (stored[62:44] != compare_token[62:44]);
        end
    end

    // ------------------------------------------------------------------------
    // Best cost since the swap
    // ------------------------------------------------------------------------

    // Every update is compared, since one that loses its slot is never
    // below the token that beat it
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_best <= 16'hFFFF;
        end else if (bank_clear) begin
            bank_best <= 16'h0000;
        end else if (bank_swap) begin
            bank_best <= 16'hFFFF;
        end else if (compare_valid && compare_token[31:16] < bank_best) begin
            bank_best <= compare_token[31:16];
        end
    end

    assign bank_idle = (queue_count == 2'd0) & ~access_valid & ~compare_valid;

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

    assign scan_rdata = current_sel ? sram_read_data[1] : sram_read_data[0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing        <= 1'b0;
            clear_slot      <= 8'd0;
            bank_clear_done <= 1'b0;
        end else begin
            bank_clear_done <= clearing & (clear_slot == 8'hFF);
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
        for (int index = 0; index < 2; index++) begin
            if (clearing) begin
                sram_enable[index]     = 1'b1;
                sram_write[index]      = 1'b1;
                sram_address[index]    = clear_slot;
                sram_write_data[index] = '0;
            end else if (current_sel == index[0]) begin
                sram_enable[index]     = scan_req | scan_clear;
                sram_write[index]      = scan_clear;
                sram_address[index]    = scan_clear ? scan_clear_slot : scan_slot;
                sram_write_data[index] = '0;
            end else begin
                sram_enable[index]     = write_now | read_issue;
                sram_write[index]      = write_now;
                sram_address[index]    = write_now ? compare_slot : candidate_slot;
                sram_write_data[index] = compare_token;
            end
        end
    end

    vdec_sram_1p_256x64 u_sram_0 (
        .clk        (gated_clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0]),
        .write_data (sram_write_data[0]),
        .read_data  (sram_read_data[0])
    );

    vdec_sram_1p_256x64 u_sram_1 (
        .clk        (gated_clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1]),
        .write_data (sram_write_data[1]),
        .read_data  (sram_read_data[1])
    );

endmodule
