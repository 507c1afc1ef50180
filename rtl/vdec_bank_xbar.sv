// ============================================================================
// vdec_bank_xbar.sv Round-robin update crossbar to the set controllers
// ============================================================================

module vdec_bank_xbar #(
    parameter int LANES = 2
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic [LANES+1:0]           upd_valid,
    output logic [LANES+1:0]           upd_ready,
    input  logic [LANES+1:0][63:0]     upd_token,
    input  logic [LANES+1:0]           upd_pair,
    input  logic [LANES+1:0][7:0]      upd_slot,

    output logic [1:0]                 req_valid,
    input  logic [1:0]                 req_ready,
    output logic [1:0][63:0]           req_token,
    output logic [1:0][7:0]            req_slot,

    output logic                       xbar_idle
);

    localparam int REQUESTERS = LANES + 2;

    logic [1:0][REQUESTERS-1:0] request;
    logic [1:0][REQUESTERS-1:0] above;
    logic [1:0][REQUESTERS-1:0] pick;
    logic [1:0][REQUESTERS-1:0] grant;
    logic [1:0][REQUESTERS-1:0] last_grant;
    logic                       passed;

    // ------------------------------------------------------------------------
    // Arbitration for each set controller
    // ------------------------------------------------------------------------

    // Requesters above the last grant go first, then the lowest from 0
    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            passed = 1'b0;
            for (int index = 0; index < REQUESTERS; index++) begin
                request[pair][index] = upd_valid[index] & (upd_pair[index] == pair[0]);
                above[pair][index]   = request[pair][index] & passed;
                passed               = passed | last_grant[pair][index];
            end

            pick[pair]  = (|above[pair]) ? above[pair] : request[pair];
            grant[pair] = pick[pair] & (~pick[pair] + REQUESTERS'(1));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant <= '0;
        end else begin
            for (int pair = 0; pair < 2; pair++) begin
                if (req_valid[pair] && req_ready[pair]) begin
                    last_grant[pair] <= grant[pair];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request routing
    // ------------------------------------------------------------------------

    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            req_valid[pair] = |request[pair];
            req_token[pair] = '0;
            req_slot[pair]  = '0;
            for (int index = 0; index < REQUESTERS; index++) begin
                req_token[pair] = req_token[pair] | ({64{grant[pair][index]}} & upd_token[index]);
                req_slot[pair]  = req_slot[pair] | ({8{grant[pair][index]}} & upd_slot[index]);
            end
        end
    end

    // A requester addresses one set controller, so its ready is that
    // controller's acceptance
    always_comb begin
        for (int index = 0; index < REQUESTERS; index++) begin
            upd_ready[index] = grant[upd_pair[index]][index] & req_ready[upd_pair[index]];
        end
    end

    assign xbar_idle = ~|upd_valid;

endmodule
