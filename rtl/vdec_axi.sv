// ============================================================================
// vdec_axi.sv AXI4-Lite slave and AXI-side registers
// ============================================================================

module vdec_axi #(
    parameter int LANES = 2
) (
    input  logic        axi_aclk,
    input  logic        axi_aresetn,
    input  logic        axi_rst_n,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:2] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:2] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    input  logic        core_up,
    output logic        creq,
    output logic        creq_write,
    output logic [15:2] creq_addr,
    output logic [31:0] creq_wdata,
    input  logic        cack,
    input  logic        cack_err,
    input  logic [31:0] cack_rdata,

    output logic [15:0] cfg_beam,
    output logic [10:0] cfg_start_lex,
    output logic [7:0]  cfg_start_lm,
    output logic [8:0]  cfg_seed
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [3:0] REG_ID          = 4'd0;
    localparam logic [3:0] REG_CONTROL     = 4'd1;
    localparam logic [3:0] REG_BEAM        = 4'd4;
    localparam logic [3:0] REG_START_STATE = 4'd5;
    localparam logic [3:0] REG_LM_SEED     = 4'd6;
    localparam logic [3:0] REG_TOKENS      = 4'd9;

    localparam logic [31:0] ID_VALUE = {16'h5644, 8'h01, 4'h0, 4'(LANES)};

    localparam logic [15:0] BEAM_DEFAULT = 16'h0400;

    // ------------------------------------------------------------------------
    // Address, data and read address capture
    // ------------------------------------------------------------------------

    logic        aw_held;
    logic        aw_ready;
    logic [15:2] aw_addr;
    logic        w_held;
    logic        w_ready;
    logic [31:0] w_data;
    logic        w_full_strobe;
    logic        ar_held;
    logic        ar_ready;
    logic [15:2] ar_addr;

    logic        aw_held_next;
    logic        w_held_next;
    logic        ar_held_next;
    logic        write_done;
    logic        read_done;
    logic        b_valid;
    logic        r_valid;

    always_comb begin
        aw_held_next = (aw_held & ~write_done) | (aw_ready & axi_awvalid);
        w_held_next  = (w_held & ~write_done) | (w_ready & axi_wvalid);
        ar_held_next = (ar_held & ~read_done) | (ar_ready & axi_arvalid);
    end

    always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            aw_held  <= 1'b0;
            w_held   <= 1'b0;
            ar_held  <= 1'b0;
            aw_ready <= 1'b0;
            w_ready  <= 1'b0;
            ar_ready <= 1'b0;
        end else begin
            aw_held  <= aw_held_next;
            w_held   <= w_held_next;
            ar_held  <= ar_held_next;
            aw_ready <= ~aw_held_next;
            w_ready  <= ~w_held_next;
            ar_ready <= ~ar_held_next;
        end
    end

    always_ff @(posedge axi_aclk) begin
        if (aw_ready) begin
            aw_addr <= axi_awaddr[15:2];
        end
        if (w_ready) begin
            w_data        <= axi_wdata;
            w_full_strobe <= &axi_wstrb;
        end
        if (ar_ready) begin
            ar_addr <= axi_araddr[15:2];
        end
    end

    // ------------------------------------------------------------------------
    // Core state sampling
    // ------------------------------------------------------------------------

    // Both inputs pass two flops, which set the SLVERR window of a core reset
    // in AXI cycles. No reset here, so that an access right after an AXI
    // reset sees the true core state.
    logic core_up_meta;
    logic core_up_sync;
    logic cack_meta;
    logic cack_sync;

    always_ff @(posedge axi_aclk) begin
        core_up_meta <= core_up;
        core_up_sync <= core_up_meta;
        cack_meta    <= cack;
        cack_sync    <= cack_meta;
    end

    // ------------------------------------------------------------------------
    // Access selection and decode
    // ------------------------------------------------------------------------

    logic        write_pending;
    logic        start;
    logic [15:2] addr;
    logic [3:0]  index;
    logic        register_space;
    logic        window;
    logic        mapped;
    logic        axi_register;
    logic        read_only;
    logic        local_error;

    always_comb begin
        write_pending = aw_held & w_held;
        start         = ~creq & ~cack_sync & ~b_valid & ~r_valid & (write_pending | ar_held);

        // a write with address and data held goes ahead of a read
        addr  = write_pending ? aw_addr : ar_addr;
        index = addr[5:2];

        register_space = (addr[15:6] == 10'd0) & (index <= REG_TOKENS);
        window         = (addr[15:13] == 3'b001) | (addr[15:12] == 4'b0100) | (addr[15:10] == 6'b010100);
        mapped         = register_space | window;

        axi_register = register_space & ((index == REG_ID) | (index == REG_BEAM) |
                                         (index == REG_START_STATE) | (index == REG_LM_SEED));
        read_only    = register_space & (index != REG_CONTROL) & (index != REG_BEAM) &
                       (index != REG_START_STATE) & (index != REG_LM_SEED);

        local_error = ~mapped | (write_pending & (~w_full_strobe | read_only));
    end

    // ------------------------------------------------------------------------
    // Access engine
    // ------------------------------------------------------------------------

    logic        answer;
    logic        answer_error;
    logic [31:0] answer_data;
    logic        answer_write;
    logic        core_start;
    logic [31:0] local_rdata;

    always_comb begin
        case (index)
            REG_ID:          local_rdata = ID_VALUE;
            REG_BEAM:        local_rdata = {16'd0, cfg_beam};
            REG_START_STATE: local_rdata = {8'd0, cfg_start_lm, 5'd0, cfg_start_lex};
            REG_LM_SEED:     local_rdata = {23'd0, cfg_seed};
            default:         local_rdata = 32'd0;
        endcase
    end

    always_comb begin
        core_start   = 1'b0;
        answer       = 1'b0;
        answer_error = 1'b0;
        answer_data  = 32'd0;
        answer_write = creq_write;

        if (creq) begin
            // core access in flight
            if (cack_sync) begin
                answer       = 1'b1;
                answer_error = cack_err;
                answer_data  = cack_err ? 32'd0 : cack_rdata;
            end else if (!core_up_sync) begin
                answer       = 1'b1;
                answer_error = 1'b1;
            end
        end else if (start) begin
            answer_write = write_pending;
            if (local_error) begin
                answer       = 1'b1;
                answer_error = 1'b1;
            end else if (axi_register) begin
                answer      = 1'b1;
                answer_data = local_rdata;
            end else if (!core_up_sync) begin
                answer       = 1'b1;
                answer_error = 1'b1;
            end else begin
                core_start = 1'b1;
            end
        end

        write_done = answer & answer_write;
        read_done  = answer & ~answer_write;
    end

    always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            creq       <= 1'b0;
            creq_write <= 1'b0;
        end else begin
            if (core_start) begin
                creq       <= 1'b1;
                creq_write <= write_pending;
            end else if (answer) begin
                creq <= 1'b0;
            end
        end
    end

    assign creq_addr  = creq_write ? aw_addr : ar_addr;
    assign creq_wdata = w_data;

    // ------------------------------------------------------------------------
    // AXI-side registers
    // ------------------------------------------------------------------------

    logic local_write;

    assign local_write = start & write_pending & ~local_error & axi_register;

    always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            cfg_beam      <= BEAM_DEFAULT;
            cfg_start_lex <= 11'd0;
            cfg_start_lm  <= 8'd0;
            cfg_seed      <= 9'd0;
        end else if (local_write) begin
            case (index)
                REG_BEAM: begin
                    cfg_beam <= w_data[15:0];
                end
                REG_START_STATE: begin
                    cfg_start_lex <= w_data[10:0];
                    cfg_start_lm  <= w_data[23:16];
                end
                REG_LM_SEED: begin
                    cfg_seed <= w_data[8:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Response channels
    // ------------------------------------------------------------------------

    // The ready inputs enable their own output registers, so that a response
    // leaves the channel in the cycle of its handshake and is never repeated.
    logic b_error;
    logic r_error;

    always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            b_valid   <= 1'b0;
            b_error   <= 1'b0;
            r_valid   <= 1'b0;
            r_error   <= 1'b0;
            axi_rdata <= 32'd0;
        end else begin
            if (write_done) begin
                b_valid <= 1'b1;
                b_error <= answer_error;
            end else if (axi_bready) begin
                b_valid <= 1'b0;
            end

            if (read_done) begin
                r_valid   <= 1'b1;
                r_error   <= answer_error;
                axi_rdata <= answer_data;
            end else if (axi_rready) begin
                r_valid <= 1'b0;
            end
        end
    end

    assign axi_bresp = {b_error, 1'b0};
    assign axi_rresp = {r_error, 1'b0};

    // ------------------------------------------------------------------------
    // Handshake outputs
    // ------------------------------------------------------------------------

    // AXI4 requires the valid outputs low while ARESETn is low, so these five
    // clear with the pin and release with the synchronized reset. The logic
    // reads its own copies above, to keep the pin off every other flop's input.
    logic handshake_rst_n;

    assign handshake_rst_n = axi_aresetn & axi_rst_n;

    always_ff @(posedge axi_aclk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            axi_awready <= 1'b0;
            axi_wready  <= 1'b0;
            axi_arready <= 1'b0;
            axi_bvalid  <= 1'b0;
            axi_rvalid  <= 1'b0;
        end else begin
            axi_awready <= ~aw_held_next;
            axi_wready  <= ~w_held_next;
            axi_arready <= ~ar_held_next;
            axi_bvalid  <= write_done | (b_valid & ~axi_bready);
            axi_rvalid  <= read_done | (r_valid & ~axi_rready);
        end
    end

endmodule
