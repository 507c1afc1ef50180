// ============================================================================
// vdec_bank_xbar.sv Round-robin update crossbar to the hash banks
// ============================================================================

module vdec_bank_xbar #(
    parameter int LANES = 2
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic [LANES+1:0]           upd_valid,
    output logic [LANES+1:0]           upd_ready,
    input  logic [LANES+1:0][63:0]     upd_token,
    input  logic [LANES+1:0][1:0]      upd_bank,
    input  logic [LANES+1:0][7:0]      upd_slot,

    output logic [3:0]                 req_valid,
    input  logic [3:0]                 req_ready,
    output logic [3:0][63:0]           req_token,
    output logic [3:0][7:0]            req_slot,

    output logic                       xbar_idle
);

    localparam int REQUESTERS  = LANES + 2;
    localparam int INDEX_WIDTH = $clog2(REQUESTERS);

    logic [3:0][REQUESTERS-1:0]  request;
    logic [3:0][REQUESTERS-1:0]  above;
    logic [3:0][REQUESTERS-1:0]  grant;
    logic [3:0][INDEX_WIDTH-1:0] grant_index;
    logic [3:0][INDEX_WIDTH-1:0] last_grant;

    // ------------------------------------------------------------------------
    // Arbitration for each bank
    // ------------------------------------------------------------------------

    // Requesters above the last grant go first, then the lowest from 0
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int index = 0; index < REQUESTERS; index++) begin
                request[bank][index] = upd_valid[index] & (upd_bank[index] == 2'(bank));
                above[bank][index]   = request[bank][index] & (INDEX_WIDTH'(index) > last_grant[bank]);
            end

            grant[bank]       = '0;
            grant_index[bank] = '0;
            for (int index = REQUESTERS - 1; index >= 0; index--) begin
                if (above[bank][index] || (request[bank][index] && !(|above[bank]))) begin
                    grant[bank]        = '0;
                    grant[bank][index] = 1'b1;
                    grant_index[bank]  = INDEX_WIDTH'(index);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (req_valid[bank] && req_ready[bank]) begin
                    last_grant[bank] <= grant_index[bank];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request routing
    // ------------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            req_valid[bank] = |request[bank];
            req_token[bank] = '0;
            req_slot[bank]  = '0;
            for (int index = 0; index < REQUESTERS; index++) begin
                req_token[bank] = req_token[bank] | ({64{grant[bank][index]}} & upd_token[index]);
                req_slot[bank]  = req_slot[bank] | ({8{grant[bank][index]}} & upd_slot[index]);
            end
        end
    end

    // A requester addresses one bank, so its ready is that bank's acceptance
    always_comb begin
        for (int index = 0; index < REQUESTERS; index++) begin
            upd_ready[index] = 1'b0;
            for (int bank = 0; bank < 4; bank++) begin
                upd_ready[index] = upd_ready[index] | (grant[bank][index] & req_ready[bank]);
            end
        end
    end

    assign xbar_idle = ~|upd_valid;

endmodule
