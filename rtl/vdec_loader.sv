// ============================================================================
// vdec_loader.sv Core registers, commands and model memory access
// ============================================================================

module vdec_loader (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        creq,
    input  logic        creq_write,
    input  logic [15:2] creq_addr,
    input  logic [31:0] creq_wdata,
    output logic        cack,
    output logic        cack_err,
    output logic [31:0] cack_rdata,

    output logic        cmd_start,
    output logic        cmd_end,
    output logic [15:0] cmd_end_frames,
    input  logic        st_active,
    input  logic        st_end_pending,
    input  logic        st_done,
    input  logic [15:0] st_frames,
    input  logic [15:0] st_started,
    input  logic [15:0] st_tokens,
    input  logic [15:0] st_evictions,
    input  logic [15:0] st_lm_misses,

    output logic        ld_lex_req,
    output logic        ld_lex_we,
    output logic [9:0]  ld_lex_addr,
    output logic [63:0] ld_lex_wdata,
    input  logic [63:0] ld_lex_rdata,
    input  logic        ld_lex_rvalid,

    output logic        ld_lm_req,
    output logic        ld_lm_we,
    output logic        ld_lm_sel,
    output logic [8:0]  ld_lm_addr,
    output logic [63:0] ld_lm_wdata,
    input  logic [63:0] ld_lm_rdata,
    input  logic        ld_lm_rvalid
);

    localparam logic [3:0] REG_STATUS     = 4'd2;
    localparam logic [3:0] REG_FRAMES     = 4'd3;
    localparam logic [3:0] REG_LM_MISSES  = 4'd7;
    localparam logic [3:0] REG_EVICTIONS  = 4'd8;
    localparam logic [3:0] REG_TOKENS     = 4'd9;

    // ------------------------------------------------------------------------
    // Request arming
    // ------------------------------------------------------------------------

    // A request still pending from before a core reset is answered by the
    // slave with SLVERR, so only a request that rises after a low sample is
    // taken
    logic armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!creq) begin
            armed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // The slave answers unmapped addresses and writes to read-only registers
    // itself, so a write outside the model windows is a CONTROL write.
    logic       window;
    logic       lexicon;
    logic       backoff;
    logic       low_half_write;
    logic [1:0] command;
    logic       command_error;
    logic [31:0] register_rdata;

    always_comb begin
        window         = creq_addr[15:13] != 3'b000;
        lexicon        = creq_addr[13];
        backoff        = ~creq_addr[13] & creq_addr[12];
        low_half_write = creq_write & ~backoff & ~creq_addr[2];

        // END may not ask for fewer frames than were already started
        command       = creq_wdata[1:0];
        command_error = (&command) |
                        (command[0] & st_active) |
                        (command[1] & (~st_active | st_end_pending | (creq_wdata[31:16] < st_started)));

        case (creq_addr[5:2])
            REG_STATUS:     register_rdata = {29'd0, st_done, st_end_pending, st_active};
            REG_FRAMES:     register_rdata = {16'd0, st_frames};
            REG_LM_MISSES:  register_rdata = {16'd0, st_lm_misses};
            REG_EVICTIONS:  register_rdata = {16'd0, st_evictions};
            REG_TOKENS:     register_rdata = {16'd0, st_tokens};
            default:        register_rdata = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    logic        idle;
    logic        committing;
    logic        reading;
    logic        read_lm;
    logic        read_high;
    logic [31:0] staging;
    logic        take;
    logic [63:0] read_word;
    logic        read_valid;

    assign idle = ~cack & ~committing & ~reading;
    // Every field of the request is taken in the cycle of take, so that an
    // AXI reset later in the access cannot change the address or data
    assign take = idle & armed & creq;

    always_comb begin
        read_word  = read_lm ? ld_lm_rdata : ld_lex_rdata;
        read_valid = read_lm ? ld_lm_rvalid : ld_lex_rvalid;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committing <= 1'b0;
            reading    <= 1'b0;
            cmd_start  <= 1'b0;
            cmd_end    <= 1'b0;
            ld_lex_req <= 1'b0;
            ld_lm_req  <= 1'b0;
            staging    <= 32'd0;
        end else begin
            committing <= 1'b0;
            cmd_start  <= 1'b0;
            cmd_end    <= 1'b0;
            ld_lex_req <= 1'b0;
            ld_lm_req  <= 1'b0;

            if (take) begin
                committing <= ~window | st_active | creq_write;
                reading    <= window & ~st_active & ~creq_write;
                if (window & ~st_active) begin
                    if (low_half_write) begin
                        staging <= creq_wdata;
                    end else begin
                        ld_lex_req <= lexicon;
                        ld_lm_req  <= ~lexicon;
                    end
                end
                if (~window & creq_write & ~command_error) begin
                    cmd_start <= command[0];
                    cmd_end   <= command[1];
                end
            end else if (reading & read_valid) begin
                reading <= 1'b0;
            end
        end
    end

    // The acknowledge rises at the edge that commits a write and has no reset,
    // so that a core reset cannot hide an access that took effect. The raw
    // request clears it, which the AXI reset alone brings to a known value.
    always_ff @(posedge clk) begin
        cack <= committing | (reading & read_valid) | (cack & creq);
    end

    // ------------------------------------------------------------------------
    // Response and memory request fields
    // ------------------------------------------------------------------------

    logic [9:0]  request_address;
    logic [31:0] request_data;

    always_ff @(posedge clk) begin
        if (take) begin
            cack_err        <= window ? st_active : (creq_write & command_error);
            cack_rdata      <= register_rdata;
            ld_lex_we       <= creq_write;
            ld_lm_sel       <= backoff;
            read_lm         <= ~lexicon;
            read_high       <= creq_addr[2] & ~backoff;
            request_address <= lexicon ? creq_addr[12:3] :
                               backoff ? {2'b00, creq_addr[9:2]} : {1'b0, creq_addr[11:3]};
            request_data    <= creq_wdata;
        end else if (reading & read_valid) begin
            cack_rdata <= read_high ? read_word[63:32] : read_word[31:0];
        end
    end

    assign ld_lm_we       = ld_lex_we;
    assign ld_lex_addr    = request_address;
    assign ld_lex_wdata   = {request_data, staging};
    assign ld_lm_addr     = request_address[8:0];
    assign ld_lm_wdata    = {request_data, ld_lm_sel ? request_data : staging};
    assign cmd_end_frames = request_data[31:16];

endmodule
