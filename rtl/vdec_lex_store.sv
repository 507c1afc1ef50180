// ============================================================================
// vdec_lex_store.sv Lexicon arc memories, interleaved by word
// ============================================================================

module vdec_lex_store #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic [LANES-1:0]       lex_req,
    input  logic [LANES-1:0][9:0]  lex_addr,
    output logic [LANES-1:0]       lex_gnt,
    output logic [LANES-1:0][63:0] lex_rdata,

    input  logic                   ld_lex_req,
    input  logic                   ld_lex_we,
    input  logic [9:0]             ld_lex_addr,
    input  logic [63:0]            ld_lex_wdata,
    output logic [63:0]            ld_lex_rdata,
    output logic                   ld_lex_rvalid
);

    // ------------------------------------------------------------------------
    // Arbitration per memory
    // ------------------------------------------------------------------------

    logic [1:0]            loader_hit;
    logic [1:0][LANES-1:0] lane_hit;
    logic [1:0][LANES-1:0] grant;
    logic [1:0][1:0]       priority_lane;
    logic [1:0][1:0]       granted_lane;
    logic [1:0]            conflict;
    logic [1:0][1:0]       next_priority;

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            loader_hit[m] = ld_lex_req & (ld_lex_addr[0] == m[0]);
            for (int l = 0; l < LANES; l++) begin
                lane_hit[m][l] = lex_req[l] & (lex_addr[l][0] == m[0]) & ~loader_hit[m];
            end
        end
    end

    // Round robin from the lane after the last winner of a conflict
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            grant[m]        = '0;
            granted_lane[m] = 2'd0;
            for (int offset = LANES - 1; offset >= 0; offset--) begin
                int lane;
                lane = int'(priority_lane[m]) + offset;
                if (lane >= LANES) begin
                    lane = lane - LANES;
                end
                if (lane_hit[m][lane]) begin
                    grant[m]        = '0;
                    grant[m][lane]  = 1'b1;
                    granted_lane[m] = 2'(lane);
                end
            end
            conflict[m] = ($countones(lane_hit[m]) > 1);
            if (int'(granted_lane[m]) == LANES - 1) begin
                next_priority[m] = 2'd0;
            end else begin
                next_priority[m] = granted_lane[m] + 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_lane <= '0;
        end else begin
            for (int m = 0; m < 2; m++) begin
                if (conflict[m]) begin
                    priority_lane[m] <= next_priority[m];
                end
            end
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lex_gnt[l] = grant[0][l] | grant[1][l];
        end
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    logic [1:0]       memory_enable;
    logic [1:0]       memory_write;
    logic [1:0][8:0]  memory_address;
    logic [1:0][63:0] memory_rdata;

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            memory_enable[m]  = loader_hit[m] | (|lane_hit[m]);
            memory_write[m]   = loader_hit[m] & ld_lex_we;
            memory_address[m] = ld_lex_addr[9:1];
            for (int l = 0; l < LANES; l++) begin
                if (grant[m][l]) begin
                    memory_address[m] = lex_addr[l][9:1];
                end
            end
        end
    end

    vdec_sram_1p_512x64 u_sram_0 (
        .clk        (clk),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory_address[0]),
        .write_data (ld_lex_wdata),
        .read_data  (memory_rdata[0])
    );

    vdec_sram_1p_512x64 u_sram_1 (
        .clk        (clk),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory_address[1]),
        .write_data (ld_lex_wdata),
        .read_data  (memory_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Read data return
    // ------------------------------------------------------------------------

    logic [LANES-1:0] lane_odd_access;
    logic [LANES-1:0] lane_odd_data;
    logic             loader_read_access;
    logic             loader_odd_access;
    logic             loader_odd_data;

    // Only the memory select is delayed, since a lane knows when its word is due
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            lane_odd_access[l] <= grant[1][l];
        end
        lane_odd_data     <= lane_odd_access;
        loader_odd_access <= ld_lex_addr[0];
        loader_odd_data   <= loader_odd_access;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loader_read_access <= 1'b0;
            ld_lex_rvalid      <= 1'b0;
        end else begin
            loader_read_access <= ld_lex_req & ~ld_lex_we;
            ld_lex_rvalid      <= loader_read_access;
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lex_rdata[l] = lane_odd_data[l] ? memory_rdata[1] : memory_rdata[0];
        end
        ld_lex_rdata = loader_odd_data ? memory_rdata[1] : memory_rdata[0];
    end

endmodule
