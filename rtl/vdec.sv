// ============================================================================
// vdec.sv Viterbi search decoder top level
// ============================================================================

module vdec #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        axi_aclk,
    input  logic        rst_n,
    input  logic        axi_aresetn,

    input  logic        score_valid,
    output logic        score_ready,
    input  logic [63:0] score_data,
    input  logic        score_last,

    output logic        lat_valid,
    input  logic        lat_ready,
    output logic [31:0] lat_data,
    output logic        lat_last,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    // byte offset bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    input  logic        scan_en,
    input  logic        test_mode,
    // chains are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int REQUESTERS = LANES + 2;

    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each synchronizer feeds one registered copy a region, placed with the
    // region's registers (specification, section 6.2). Core regions: spine
    // (loader, score input, frame control, token feed, lexicon store and
    // crossbar), each lane, each set controller, the LM unit and the lattice
    // writer. The AXI slave has one copy of its own domain's reset.
    localparam int CORE_REGIONS = LANES + 5;
    localparam int REGION_SPINE   = 0;
    localparam int REGION_SET     = 1;          // and 2
    localparam int REGION_LM      = 3;
    localparam int REGION_LATTICE = 4;
    localparam int REGION_LANE    = 5;          // to 5 + LANES - 1

    logic core_sync_n;
    logic axi_sync_n;
    // the AXI slave also samples the spine's core reset as data, to answer
    // for the core
    /* verilator lint_off SYNCASYNCNET */
    logic [CORE_REGIONS-1:0] core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic axi_rst_n;

    vdec_reset_sync u_core_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .test_mode     (test_mode),
        .reset_n       (core_sync_n)
    );

    vdec_reset_sync u_axi_reset_sync (
        .clk           (axi_aclk),
        .reset_n_async (axi_aresetn),
        .test_mode     (test_mode),
        .reset_n       (axi_sync_n)
    );

    for (genvar region = 0; region < CORE_REGIONS; region++) begin : g_core_reset
        vdec_reset_copy u_copy (
            .clk           (clk),
            .reset_n_sync  (core_sync_n),
            .reset_n_async (rst_n),
            .test_mode     (test_mode),
            .reset_n       (core_rst_n[region])
        );
    end

    vdec_reset_copy u_axi_reset_copy (
        .clk           (axi_aclk),
        .reset_n_sync  (axi_sync_n),
        .reset_n_async (axi_aresetn),
        .test_mode     (test_mode),
        .reset_n       (axi_rst_n)
    );

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    logic        creq;
    logic        creq_write;
    logic [15:2] creq_addr;
    logic [31:0] creq_wdata;
    logic        cack;
    logic        cack_err;
    logic [31:0] cack_rdata;
    logic [15:0] cfg_beam;
    logic [10:0] cfg_start_lex;
    logic [7:0]  cfg_start_lm;
    logic [8:0]  cfg_seed;

    vdec_axi #(
        .LANES (LANES)
    ) u_axi (
        .axi_aclk      (axi_aclk),
        .axi_aresetn   (axi_aresetn),
        .axi_rst_n     (axi_rst_n),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_awaddr    (axi_awaddr[15:2]),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr[15:2]),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .core_up       (core_rst_n[REGION_SPINE]),
        .creq          (creq),
        .creq_write    (creq_write),
        .creq_addr     (creq_addr),
        .creq_wdata    (creq_wdata),
        .cack          (cack),
        .cack_err      (cack_err),
        .cack_rdata    (cack_rdata),
        .cfg_beam      (cfg_beam),
        .cfg_start_lex (cfg_start_lex),
        .cfg_start_lm  (cfg_start_lm),
        .cfg_seed      (cfg_seed)
    );

    logic        cmd_start;
    logic        cmd_end;
    logic [15:0] cmd_end_frames;
    logic        st_active;
    logic        st_end_pending;
    logic        st_done;
    logic [15:0] st_frames;
    logic [15:0] st_started;
    logic [15:0] st_tokens;
    logic [15:0] st_evictions;
    logic [15:0] st_lm_misses;
    logic        ld_lex_req;
    logic        ld_lex_we;
    logic [9:0]  ld_lex_addr;
    logic [63:0] ld_lex_wdata;
    logic [63:0] ld_lex_rdata;
    logic        ld_lex_rvalid;
    logic        ld_lm_req;
    logic        ld_lm_we;
    logic        ld_lm_sel;
    logic [8:0]  ld_lm_addr;
    logic [63:0] ld_lm_wdata;
    logic [63:0] ld_lm_rdata;
    logic        ld_lm_rvalid;

    vdec_loader u_loader (
        .clk            (clk),
        .rst_n          (core_rst_n[REGION_SPINE]),
        .creq           (creq),
        .creq_write     (creq_write),
        .creq_addr      (creq_addr),
        .creq_wdata     (creq_wdata),
        .cack           (cack),
        .cack_err       (cack_err),
        .cack_rdata     (cack_rdata),
        .cmd_start      (cmd_start),
        .cmd_end        (cmd_end),
        .cmd_end_frames (cmd_end_frames),
        .st_active      (st_active),
        .st_end_pending (st_end_pending),
        .st_done        (st_done),
        .st_frames      (st_frames),
        .st_started     (st_started),
        .st_tokens      (st_tokens),
        .st_evictions   (st_evictions),
        .st_lm_misses   (st_lm_misses),
        .ld_lex_req     (ld_lex_req),
        .ld_lex_we      (ld_lex_we),
        .ld_lex_addr    (ld_lex_addr),
        .ld_lex_wdata   (ld_lex_wdata),
        .ld_lex_rdata   (ld_lex_rdata),
        .ld_lex_rvalid  (ld_lex_rvalid),
        .ld_lm_req      (ld_lm_req),
        .ld_lm_we       (ld_lm_we),
        .ld_lm_sel      (ld_lm_sel),
        .ld_lm_addr     (ld_lm_addr),
        .ld_lm_wdata    (ld_lm_wdata),
        .ld_lm_rdata    (ld_lm_rdata),
        .ld_lm_rvalid   (ld_lm_rvalid)
    );

    // ------------------------------------------------------------------------
    // Score input
    // ------------------------------------------------------------------------

    logic [LANES-1:0][8:0]  score_raddr;
    logic [LANES-1:0][31:0] score_rdata;
    logic                   score_frame_ready;
    logic                   score_frame_half;
    logic                   score_release;

    vdec_score_in #(
        .LANES (LANES)
    ) u_score_in (
        .clk               (clk),
        .rst_n             (core_rst_n[REGION_SPINE]),
        .score_valid       (score_valid),
        .score_ready       (score_ready),
        .score_data        (score_data),
        .score_last        (score_last),
        .score_raddr       (score_raddr),
        .score_rdata       (score_rdata),
        .score_frame_ready (score_frame_ready),
        .score_frame_half  (score_frame_half),
        .score_release     (score_release)
    );

    // ------------------------------------------------------------------------
    // Frame control and token feed
    // ------------------------------------------------------------------------

    logic [15:0]                  beam;
    logic [10:0]                  start_lex;
    logic [8:0]                   seed;
    logic                         frame_half;
    logic                         bank_swap;
    logic                         bank_clear;
    logic [1:0]                   set_clear_done;
    logic [1:0]                   set_idle;
    logic [1:0][63:0]             set_best;
    logic [1:0]                   set_eviction;
    logic                         feed_start;
    logic                         feed_mode;
    logic [15:0]                  feed_offset;
    logic [15:0]                  feed_frame;
    logic                         feed_best_valid;
    logic [10:0]                  feed_best_lex;
    logic                         feed_reset_records;
    logic                         feed_done;
    logic                         feed_idle;
    logic [15:0]                  feed_tokens;
    logic [LANES-1:0]             lane_idle;
    logic                         lm_idle;
    logic                         lm_miss;
    logic                         xbar_idle;

    // requesters on the crossbar: lanes, then the LM unit, then the start token
    logic [REQUESTERS-1:0]        upd_valid;
    logic [REQUESTERS-1:0]        upd_ready;
    logic [REQUESTERS-1:0][63:0]  upd_token;
    logic [REQUESTERS-1:0]        upd_pair;
    logic [REQUESTERS-1:0][7:0]   upd_slot;

    vdec_frame_ctrl #(
        .LANES (LANES)
    ) u_frame_ctrl (
        .clk                (clk),
        .rst_n              (core_rst_n[REGION_SPINE]),
        .cmd_start          (cmd_start),
        .cmd_end            (cmd_end),
        .cmd_end_frames     (cmd_end_frames),
        .st_active          (st_active),
        .st_end_pending     (st_end_pending),
        .st_done            (st_done),
        .st_frames          (st_frames),
        .st_started         (st_started),
        .st_tokens          (st_tokens),
        .st_evictions       (st_evictions),
        .st_lm_misses       (st_lm_misses),
        .cfg_beam           (cfg_beam),
        .cfg_start_lex      (cfg_start_lex),
        .cfg_start_lm       (cfg_start_lm),
        .cfg_seed           (cfg_seed),
        .beam               (beam),
        .start_lex          (start_lex),
        .seed               (seed),
        .frame_half         (frame_half),
        .score_frame_ready  (score_frame_ready),
        .score_frame_half   (score_frame_half),
        .score_release      (score_release),
        .bank_swap          (bank_swap),
        .bank_clear         (bank_clear),
        .set_clear_done     (set_clear_done),
        .set_idle           (set_idle),
        .set_best           (set_best),
        .set_eviction       (set_eviction),
        .feed_start         (feed_start),
        .feed_mode          (feed_mode),
        .feed_offset        (feed_offset),
        .feed_frame         (feed_frame),
        .feed_best_valid    (feed_best_valid),
        .feed_best_lex      (feed_best_lex),
        .feed_reset_records (feed_reset_records),
        .feed_done          (feed_done),
        .feed_idle          (feed_idle),
        .feed_tokens        (feed_tokens),
        .upd_valid          (upd_valid[LANES+1]),
        .upd_ready          (upd_ready[LANES+1]),
        .upd_token          (upd_token[LANES+1]),
        .upd_pair           (upd_pair[LANES+1]),
        .upd_slot           (upd_slot[LANES+1]),
        .lane_idle          (lane_idle),
        .lm_idle            (lm_idle),
        .lm_miss            (lm_miss),
        .xbar_idle          (xbar_idle)
    );

    logic [15:0]                  threshold;
    // only lane 0 is sent the probe
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]             probe_done;
    logic [LANES-1:0][15:0]       probe_min;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                         scan_req;
    logic [7:0]                   scan_slot;
    logic [3:0][63:0]             scan_rdata;
    logic [LANES-1:0]             tok_valid;
    logic [LANES-1:0]             tok_probe;
    logic [LANES-1:0]             tok_ready;
    logic [LANES-1:0][10:0]       tok_lex;
    logic [LANES-1:0][7:0]        tok_lm;
    logic [LANES-1:0][15:0]       tok_cost;
    logic [LANES-1:0][15:0]       tok_bp;
    logic                         rec_valid;
    logic                         rec_ready;
    logic [31:0]                  rec_entry0;
    logic [31:0]                  rec_entry1;

    vdec_token_feed #(
        .LANES (LANES)
    ) u_token_feed (
        .clk                (clk),
        .rst_n              (core_rst_n[REGION_SPINE]),
        .feed_start         (feed_start),
        .feed_mode          (feed_mode),
        .feed_offset        (feed_offset),
        .feed_frame         (feed_frame),
        .feed_best_valid    (feed_best_valid),
        .feed_best_lex      (feed_best_lex),
        .feed_reset_records (feed_reset_records),
        .feed_done          (feed_done),
        .feed_idle          (feed_idle),
        .feed_tokens        (feed_tokens),
        .beam               (beam),
        .threshold          (threshold),
        .probe_done         (probe_done[0]),
        .probe_min          (probe_min[0]),
        .scan_req           (scan_req),
        .scan_slot          (scan_slot),
        .scan_rdata         (scan_rdata),
        .tok_valid          (tok_valid),
        .tok_probe          (tok_probe),
        .tok_ready          (tok_ready),
        .tok_lex            (tok_lex),
        .tok_lm             (tok_lm),
        .tok_cost           (tok_cost),
        .tok_bp             (tok_bp),
        .rec_valid          (rec_valid),
        .rec_ready          (rec_ready),
        .rec_entry0         (rec_entry0),
        .rec_entry1         (rec_entry1)
    );

    // ------------------------------------------------------------------------
    // Expansion lanes and lexicon store
    // ------------------------------------------------------------------------

    logic [LANES-1:0]             lex_req;
    logic [LANES-1:0][9:0]        lex_addr;
    logic [LANES-1:0]             lex_gnt;
    logic [LANES-1:0][63:0]       lex_rdata;
    logic [LANES-1:0]             we_valid;
    logic [LANES-1:0]             we_ready;
    logic [LANES-1:0][7:0]        we_lm;
    logic [LANES-1:0][11:0]       we_word;
    logic [LANES-1:0][15:0]       we_cost;
    logic [LANES-1:0][15:0]       we_bp;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        vdec_lane u_lane (
            .clk         (clk),
            .rst_n       (core_rst_n[REGION_LANE + lane]),
            .scan_en     (scan_en),
            .threshold   (threshold),
            .frame_half  (frame_half),
            .tok_valid   (tok_valid[lane]),
            .tok_probe   (tok_probe[lane]),
            .tok_ready   (tok_ready[lane]),
            .tok_lex     (tok_lex[lane]),
            .tok_lm      (tok_lm[lane]),
            .tok_cost    (tok_cost[lane]),
            .tok_bp      (tok_bp[lane]),
            .lex_req     (lex_req[lane]),
            .lex_addr    (lex_addr[lane]),
            .lex_gnt     (lex_gnt[lane]),
            .lex_rdata   (lex_rdata[lane]),
            .score_raddr (score_raddr[lane]),
            .score_rdata (score_rdata[lane]),
            .upd_valid   (upd_valid[lane]),
            .upd_ready   (upd_ready[lane]),
            .upd_token   (upd_token[lane]),
            .upd_pair    (upd_pair[lane]),
            .upd_slot    (upd_slot[lane]),
            .we_valid    (we_valid[lane]),
            .we_ready    (we_ready[lane]),
            .we_lm       (we_lm[lane]),
            .we_word     (we_word[lane]),
            .we_cost     (we_cost[lane]),
            .we_bp       (we_bp[lane]),
            .probe_done  (probe_done[lane]),
            .probe_min   (probe_min[lane]),
            .lane_idle   (lane_idle[lane])
        );
    end

    vdec_lex_store #(
        .LANES (LANES)
    ) u_lex_store (
        .clk           (clk),
        .rst_n         (core_rst_n[REGION_SPINE]),
        .lex_req       (lex_req),
        .lex_addr      (lex_addr),
        .lex_gnt       (lex_gnt),
        .lex_rdata     (lex_rdata),
        .ld_lex_req    (ld_lex_req),
        .ld_lex_we     (ld_lex_we),
        .ld_lex_addr   (ld_lex_addr),
        .ld_lex_wdata  (ld_lex_wdata),
        .ld_lex_rdata  (ld_lex_rdata),
        .ld_lex_rvalid (ld_lex_rvalid)
    );

    // ------------------------------------------------------------------------
    // LM unit
    // ------------------------------------------------------------------------

    vdec_lm_unit #(
        .LANES (LANES)
    ) u_lm_unit (
        .clk          (clk),
        .rst_n        (core_rst_n[REGION_LM]),
        .scan_en      (scan_en),
        .threshold    (threshold),
        .start_lex    (start_lex),
        .seed         (seed),
        .we_valid     (we_valid),
        .we_ready     (we_ready),
        .we_lm        (we_lm),
        .we_word      (we_word),
        .we_cost      (we_cost),
        .we_bp        (we_bp),
        .upd_valid    (upd_valid[LANES]),
        .upd_ready    (upd_ready[LANES]),
        .upd_token    (upd_token[LANES]),
        .upd_pair     (upd_pair[LANES]),
        .upd_slot     (upd_slot[LANES]),
        .ld_lm_req    (ld_lm_req),
        .ld_lm_we     (ld_lm_we),
        .ld_lm_sel    (ld_lm_sel),
        .ld_lm_addr   (ld_lm_addr),
        .ld_lm_wdata  (ld_lm_wdata),
        .ld_lm_rdata  (ld_lm_rdata),
        .ld_lm_rvalid (ld_lm_rvalid),
        .lm_idle      (lm_idle),
        .lm_miss      (lm_miss)
    );

    // ------------------------------------------------------------------------
    // Token store
    // ------------------------------------------------------------------------

    logic [1:0]                   req_valid;
    logic [1:0]                   req_ready;
    logic [1:0][63:0]             req_token;
    logic [1:0][7:0]              req_slot;

    vdec_bank_xbar #(
        .LANES (LANES)
    ) u_bank_xbar (
        .clk       (clk),
        .rst_n     (core_rst_n[REGION_SPINE]),
        .upd_valid (upd_valid),
        .upd_ready (upd_ready),
        .upd_token (upd_token),
        .upd_pair  (upd_pair),
        .upd_slot  (upd_slot),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_token (req_token),
        .req_slot  (req_slot),
        .xbar_idle (xbar_idle)
    );

    // a scan reads set 0 way 0, set 0 way 1, set 1 way 0, set 1 way 1
    for (genvar set = 0; set < 2; set++) begin : g_set
        vdec_set_ctrl u_set_ctrl (
            .clk            (clk),
            .rst_n          (core_rst_n[REGION_SET + set]),
            .scan_en        (scan_en),
            .bank_swap      (bank_swap),
            .bank_clear     (bank_clear),
            .set_clear_done (set_clear_done[set]),
            .set_idle       (set_idle[set]),
            .set_best       (set_best[set]),
            .set_eviction   (set_eviction[set]),
            .req_valid      (req_valid[set]),
            .req_ready      (req_ready[set]),
            .req_token      (req_token[set]),
            .req_slot       (req_slot[set]),
            .scan_req       (scan_req),
            .scan_slot      (scan_slot),
            .scan_rdata     (scan_rdata[2*set+:2])
        );
    end

    // ------------------------------------------------------------------------
    // Lattice output
    // ------------------------------------------------------------------------

    vdec_lattice u_lattice (
        .clk        (clk),
        .rst_n      (core_rst_n[REGION_LATTICE]),
        .scan_en    (scan_en),
        .rec_valid  (rec_valid),
        .rec_ready  (rec_ready),
        .rec_entry0 (rec_entry0),
        .rec_entry1 (rec_entry1),
        .lat_valid  (lat_valid),
        .lat_ready  (lat_ready),
        .lat_data   (lat_data),
        .lat_last   (lat_last)
    );

endmodule
