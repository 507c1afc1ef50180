// ============================================================================
// vdec_reset_tb.sv    Reset assertion timing at macro and channel pins
// ============================================================================

`timescale 1ns/1ps

package vdec_reset_timing;

    // Groups of watched pins
    localparam int TOKEN_BANK   = 0;
    localparam int LEXICON      = 1;
    localparam int LM_BACKOFF   = 2;
    localparam int LATTICE      = 3;
    localparam int SCORES       = 4;
    localparam int LANE_READ    = 5;
    localparam int REQUEST      = 6;
    localparam int ANSWER       = 7;
    localparam int GROUPS       = 8;

    // Rising edges from a reset pin change to the region resets
    localparam int RESET_EDGES  = 3;

    realtime core_edge = -1.0;
    realtime axi_edge = -1.0;
    bit      armed = 1'b0;
    int      violations = 0;
    int      watchers [GROUPS];
    int      silent [GROUPS];
    event    final_check;

    // Region reset copies
    int      copies = 0;
    int      copy_asserts = 0;
    int      copy_releases = 0;
    int      copies_wrong = 0;
    int      copies_silent = 0;
    int      edge_errors = 0;

    function automatic string group_name(input int group);
        case (group)
            TOKEN_BANK: return "256x64 token bank";
            LEXICON:    return "512x64 lexicon or LM arc memory";
            LM_BACKOFF: return "256x32 back-off memory";
            LATTICE:    return "512x32 lattice buffer";
            SCORES:     return "2P 512x32 score memory";
            LANE_READ:  return "score read address (lane)";
            REQUEST:    return "command request (axi_aclk)";
            default:    return "command answer (clk)";
        endcase
    endfunction

endpackage

// ----------------------------------------------------------------------------
// Watcher of one group of pins
// ----------------------------------------------------------------------------

module vdec_reset_watch #(
    parameter int GROUP = 0
) (
    input logic [511:0] pins
);

    int changes = 0;
    int reported = 0;

    initial vdec_reset_timing::watchers[GROUP]++;

    always @(pins) begin
        realtime edge_time;
        if (vdec_reset_timing::armed) begin
            edge_time = GROUP == vdec_reset_timing::REQUEST ? vdec_reset_timing::axi_edge
                                                            : vdec_reset_timing::core_edge;
            if ($realtime != edge_time) begin
                vdec_reset_timing::violations++;
                if (reported < 3)
                    $display("VIOLATION %m: pins changed at %.3f ns, %.3f ns after the last rising edge of %s",
                             $realtime, $realtime - edge_time,
                             GROUP == vdec_reset_timing::REQUEST ? "axi_aclk" : "clk");
                reported++;
            end else
                changes++;
        end
    end

    always @(vdec_reset_timing::final_check) begin
        if (changes == 0) begin
            vdec_reset_timing::silent[GROUP]++;
            $display("SILENT %m: no change seen, the watch proves nothing here");
        end
    end

endmodule

// Every input pin of every macro except its clock
bind RM_IHPSG13_1P_256x64_c2_bm_bist vdec_reset_watch #(.GROUP(vdec_reset_timing::TOKEN_BANK)) u_reset_watch (
    .pins ({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
            A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist vdec_reset_watch #(.GROUP(vdec_reset_timing::LEXICON)) u_reset_watch (
    .pins ({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
            A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist vdec_reset_watch #(.GROUP(vdec_reset_timing::LM_BACKOFF)) u_reset_watch (
    .pins ({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
            A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist vdec_reset_watch #(.GROUP(vdec_reset_timing::LATTICE)) u_reset_watch (
    .pins ({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
            A_BIST_ADDR, A_BIST_DIN, A_BIST_BM})
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist vdec_reset_watch #(.GROUP(vdec_reset_timing::SCORES)) u_reset_watch (
    .pins ({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
            A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
            B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_BM, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
            B_BIST_ADDR, B_BIST_DIN, B_BIST_BM})
);

// The low read address bits come from the lane's own arc register alone
bind RM_IHPSG13_2P_512x32_c2_bm_bist vdec_reset_watch #(.GROUP(vdec_reset_timing::LANE_READ)) u_lane_watch (
    .pins (B_ADDR[7:0])
);

// Command channel between the AXI slave and the loader
bind vdec_loader vdec_reset_watch #(.GROUP(vdec_reset_timing::REQUEST)) u_request_watch (
    .pins ({creq, creq_write, creq_addr, creq_wdata})
);

bind vdec_loader vdec_reset_watch #(.GROUP(vdec_reset_timing::ANSWER)) u_answer_watch (
    .pins ({cack, cack_err, cack_rdata})
);

// ----------------------------------------------------------------------------
// Edge count of each region's reset copy
// ----------------------------------------------------------------------------

// Before each rising edge the copy's output must equal the pin as it stood
// before the edge RESET_EDGES earlier
module vdec_reset_edges (
    input logic clk,
    input logic pin,
    input logic reset_n
);

    logic [vdec_reset_timing::RESET_EDGES-1:0] pin_before = 'x;
    logic last = 1'bx;
    int   asserts = 0;
    int   releases = 0;
    int   errors = 0;

    initial vdec_reset_timing::copies++;

    always @(posedge clk) begin
        if (vdec_reset_timing::armed) begin
            if (reset_n !== pin_before[vdec_reset_timing::RESET_EDGES-1]) begin
                vdec_reset_timing::edge_errors++;
                if (errors < 3)
                    $display("EDGES %m: reset %b before the edge at %.3f ns, the pin was %b %0d edges earlier",
                             reset_n, $realtime, pin_before[vdec_reset_timing::RESET_EDGES-1],
                             vdec_reset_timing::RESET_EDGES);
                errors++;
            end
            if (last === 1'b1 && reset_n === 1'b0) begin
                asserts++;
                vdec_reset_timing::copy_asserts++;
            end
            if (last === 1'b0 && reset_n === 1'b1) begin
                releases++;
                vdec_reset_timing::copy_releases++;
            end
        end
        last = reset_n;
        pin_before = {pin_before[vdec_reset_timing::RESET_EDGES-2:0], pin};
    end

    always @(vdec_reset_timing::final_check) begin
        if (errors > 0)
            vdec_reset_timing::copies_wrong++;
        if (asserts == 0 || releases == 0) begin
            vdec_reset_timing::copies_silent++;
            $display("SILENT %m: %0d assertions and %0d releases seen", asserts, releases);
        end
    end

endmodule

bind vdec_reset_copy vdec_reset_edges u_reset_edges (
    .clk     (clk),
    .pin     (reset_n_async),
    .reset_n (reset_n)
);

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

module vdec_reset_tb;

    import vdec_reset_timing::*;

    localparam logic [15:0] ADDR_CONTROL = 16'h0004;
    localparam logic [15:0] ADDR_FRAMES  = 16'h000C;
    localparam logic [15:0] LEXICON_BASE = 16'h2000;
    localparam logic [15:0] LM_BASE      = 16'h4000;
    localparam logic [15:0] BACKOFF_BASE = 16'h5000;

    localparam int MAX_WRITES = 8192;
    localparam int MAX_BEATS  = 16 * 128;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        axi_aclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axi_aresetn = 1'b0;

    logic        score_valid = 1'b0;
    logic        score_ready;
    logic [63:0] score_data = '0;
    logic        score_last = 1'b0;
    logic        lat_valid;
    logic [31:0] lat_data;
    logic        lat_last;

    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [15:0] axi_awaddr = '0;
    logic        axi_wvalid = 1'b0;
    logic        axi_wready;
    logic [31:0] axi_wdata = '0;
    logic        axi_bvalid;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [15:0] axi_araddr = '0;
    logic        axi_rvalid;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic [7:0]  scan_out;

    vdec dut (
        .clk         (clk),
        .axi_aclk    (axi_aclk),
        .rst_n       (rst_n),
        .axi_aresetn (axi_aresetn),
        .score_valid (score_valid),
        .score_ready (score_ready),
        .score_data  (score_data),
        .score_last  (score_last),
        .lat_valid   (lat_valid),
        .lat_ready   (1'b1),
        .lat_data    (lat_data),
        .lat_last    (lat_last),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (4'hF),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b1),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b1),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The edge time is stored before the clock rises, so that every change
    // that the edge causes finds it already set. axi_aclk toggles at every
    // rising edge of clk.
    localparam realtime HALF   = 4.167;
    localparam realtime PERIOD = 2 * HALF;

    longint cycle = 0;

    initial begin
        forever begin
            #(HALF);
            core_edge = $realtime;
            if (!axi_aclk)
                axi_edge = $realtime;
            clk = 1'b1;
            axi_aclk = ~axi_aclk;
            cycle++;
            #(HALF);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Core reset as the AXI slave sees it
    // ------------------------------------------------------------------------

    // Before an axi_aclk edge the slave's sampled core state equals rst_n as
    // it stood before the clk edge seven edges earlier: two synchronizer
    // stages and the spine's copy on clk, then two flops on axi_aclk.
    localparam int AXI_VIEW_EDGES = 7;

    // A change is counted by the axi_aclk edge after the pin change at which
    // the slave's state took it: the third or the fourth, by the pin's phase
    logic [AXI_VIEW_EDGES-1:0] rst_n_before = 'x;
    logic   core_up_last = 1'bx;
    longint axi_edges = 0;
    longint fall_edges = 0;
    longint rise_edges = 0;
    int     axi_view_errors = 0;
    int     axi_view_falls [5];
    int     axi_view_rises [5];

    initial
        foreach (axi_view_falls[k]) begin
            axi_view_falls[k] = 0;
            axi_view_rises[k] = 0;
        end

    always @(negedge rst_n)
        fall_edges = axi_edges;

    always @(posedge rst_n)
        rise_edges = axi_edges;

    always @(posedge clk) begin
        if (axi_edge == $realtime) begin
            axi_edges++;
            if (armed) begin
                if (dut.u_axi.core_up_sync !== rst_n_before[AXI_VIEW_EDGES-1]) begin
                    if (axi_view_errors < 3)
                        $display("AXI VIEW %.3f ns: sampled core state %b before the edge, rst_n was %b %0d clk edges earlier",
                                 $realtime, dut.u_axi.core_up_sync, rst_n_before[AXI_VIEW_EDGES-1], AXI_VIEW_EDGES);
                    axi_view_errors++;
                end
                if (core_up_last === 1'b1 && dut.u_axi.core_up_sync === 1'b0)
                    axi_view_falls[axi_edges - 1 - fall_edges > 4 ? 0 : axi_edges - 1 - fall_edges]++;
                if (core_up_last === 1'b0 && dut.u_axi.core_up_sync === 1'b1)
                    axi_view_rises[axi_edges - 1 - rise_edges > 4 ? 0 : axi_edges - 1 - rise_edges]++;
            end
            core_up_last = dut.u_axi.core_up_sync;
        end
        rst_n_before = {rst_n_before[AXI_VIEW_EDGES-2:0], rst_n};
    end

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    logic [47:0] load_list [MAX_WRITES];
    logic [63:0] score_list [MAX_BEATS];
    logic [31:0] meta [16];
    int          load_count;
    int          frame_count;
    int          errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %.3f ns: %s", $realtime, message);
    endtask

    task automatic read_case(input string name);
        $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
        load_count = int'(meta[0]);
        frame_count = int'(meta[1]);
        if ($isunknown(meta[1]) || load_count < 1 || load_count > MAX_WRITES || frame_count < 1
                || frame_count * 128 > MAX_BEATS) begin
            fail({"case ", name, " is missing or out of range"});
            finish_run();
        end
        $readmemh({"tests/cases/", name, ".load.hex"}, load_list);
        $readmemh({"tests/cases/", name, ".score.hex"}, score_list);
    endtask

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    // An access ends with its response, or without one when a reset of
    // either domain cuts it. Responses are not judged here.
    localparam int AXI_TIMEOUT = 400;

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output bit answered);
        int waited;
        bit address_taken;
        bit data_taken;
        answered = 1'b0;
        @(posedge axi_aclk);
        #(HALF);
        axi_awaddr = address;
        axi_wdata = data;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        waited = 0;
        while ((axi_awvalid || axi_wvalid) && axi_aresetn && waited < AXI_TIMEOUT) begin
            @(posedge axi_aclk);
            address_taken = axi_awready;
            data_taken = axi_wready;
            waited++;
            #(HALF);
            if (address_taken)
                axi_awvalid = 1'b0;
            if (data_taken)
                axi_wvalid = 1'b0;
        end
        while (!answered && axi_aresetn && waited < AXI_TIMEOUT) begin
            @(posedge axi_aclk);
            answered = axi_bvalid;
            waited++;
        end
        answered = answered && axi_aresetn;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        if (waited >= AXI_TIMEOUT)
            fail($sformatf("write of 0x%04h got no response", address));
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited;
        bit address_taken;
        bit answered;
        data = 'x;
        response = 2'bxx;
        @(posedge axi_aclk);
        #(HALF);
        axi_araddr = address;
        axi_arvalid = 1'b1;
        waited = 0;
        address_taken = 1'b0;
        while (!address_taken && axi_aresetn && waited < AXI_TIMEOUT) begin
            @(posedge axi_aclk);
            address_taken = axi_arready;
            waited++;
        end
        #(HALF);
        axi_arvalid = 1'b0;
        answered = 1'b0;
        while (!answered && axi_aresetn && waited < AXI_TIMEOUT) begin
            @(posedge axi_aclk);
            answered = axi_rvalid;
            data = axi_rdata;
            response = axi_rresp;
            waited++;
        end
        if (waited >= AXI_TIMEOUT)
            fail($sformatf("read of 0x%04h got no response", address));
    endtask

    task automatic load_model();
        bit answered;
        for (int i = 0; i < load_count; i++)
            axi_write(load_list[i][47:32], load_list[i][31:0], answered);
    endtask

    // ------------------------------------------------------------------------
    // Score stream
    // ------------------------------------------------------------------------

    // Frames of the case are streamed in a loop while streaming is on. After a
    // core reset the stream simply goes on, so that the first frame after the
    // release may be a cut one.
    bit streaming = 1'b0;

    initial begin : score_stream
        int beat;
        beat = 0;
        forever begin
            @(posedge clk);
            if (score_valid && score_ready) begin
                beat = (beat + 1) % (frame_count * 128);
                score_valid <= 1'b0;
            end
            #(HALF / 2);
            if (streaming && !score_valid) begin
                score_data = score_list[beat];
                score_last = beat % 128 == 127;
                score_valid = 1'b1;
            end else if (!streaming && !(score_valid && !score_ready))
                score_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Resets off the clock edge
    // ------------------------------------------------------------------------

    int core_resets = 0;
    int axi_resets = 0;

    // Offset from a rising edge of the reset's own clock: negative values
    // fall before the next edge, positive ones after the last
    task automatic core_reset(input realtime offset, input string when);
        @(posedge clk);
        if (offset < 0)
            #(PERIOD + offset);
        else
            #(offset);
        $display("NOTE  %.3f ns: rst_n falls %s, %.3f ns from a clk edge", $realtime, when, offset);
        rst_n = 1'b0;
        core_resets++;
        repeat (6) @(posedge clk);
        #(HALF / 2);
        rst_n = 1'b1;
        repeat (8) @(posedge axi_aclk);
    endtask

    task automatic axi_reset(input realtime offset, input string when);
        @(posedge axi_aclk);
        if (offset < 0)
            #(2 * PERIOD + offset);
        else
            #(offset);
        $display("NOTE  %.3f ns: axi_aresetn falls %s, %.3f ns from an axi_aclk edge", $realtime, when, offset);
        axi_aresetn = 1'b0;
        axi_resets++;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        repeat (6) @(posedge axi_aclk);
        #(HALF / 2);
        axi_aresetn = 1'b1;
        repeat (4) @(posedge axi_aclk);
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    realtime offsets [2] = '{-1.0, 3.0};

    task automatic wait_request();
        longint limit;
        limit = cycle + 400;
        while (dut.u_loader.creq !== 1'b1 && cycle < limit)
            @(posedge clk);
        if (dut.u_loader.creq !== 1'b1)
            fail("no request reached the loader");
    endtask

    // A model write or read is started, and the reset falls a number of clk
    // cycles after the request reaches the loader.
    task automatic core_reset_in_model_access(input bit is_write, input int delay, input realtime offset);
        logic [31:0] data;
        logic [1:0]  response;
        bit          answered;
        fork
            if (is_write)
                axi_write(LEXICON_BASE + 16'(8 * (600 + delay) + 4), 32'hC0DE_0000 + 32'(delay), answered);
            else
                axi_read(LEXICON_BASE + 16'(8 * delay), data, response);
            begin
                wait_request();
                repeat (delay) @(posedge clk);
                core_reset(offset, $sformatf("%0d clk cycles into a lexicon %s", delay,
                                             is_write ? "write" : "read"));
            end
        join
    endtask

    task automatic axi_reset_in_model_write(input logic [15:0] address, input int delay, input realtime offset);
        bit answered;
        fork
            axi_write(address, 32'h5A5A_0000 + 32'(delay), answered);
            begin
                wait_request();
                repeat (delay) @(posedge axi_aclk);
                axi_reset(offset, $sformatf("%0d axi_aclk cycles into a model write to 0x%04h", delay, address));
            end
        join
    endtask

    task automatic core_reset_in_decoding(input int delay, input realtime offset);
        bit answered;
        axi_write(ADDR_CONTROL, 32'h1, answered);
        repeat (delay) @(posedge clk);
        core_reset(offset, $sformatf("%0d clk cycles after START", delay));
    endtask

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    task automatic finish_run();
        int total_silent;
        armed = 1'b0;
        -> final_check;
        #1;
        total_silent = 0;
        for (int g = 0; g < GROUPS; g++) begin
            $display("GROUP %s: %0d watched, %0d silent", group_name(g), watchers[g], silent[g]);
            total_silent += silent[g];
            if (watchers[g] == 0)
                fail({"no pins of the group ", group_name(g), " are watched"});
        end
        if (watchers[TOKEN_BANK] != 8 || watchers[LEXICON] != 3 || watchers[LM_BACKOFF] != 1 || watchers[LATTICE] != 1)
            fail("the macro count differs from 8 token banks, 3 512x64, 1 256x32 and 1 512x32");
        if (watchers[SCORES] != dut.LANES || watchers[LANE_READ] != dut.LANES)
            fail($sformatf("%0d score memories and %0d lane read ports watched at %0d lanes", watchers[SCORES],
                           watchers[LANE_READ], dut.LANES));
        if (total_silent > 0)
            fail($sformatf("%0d watched groups saw no change", total_silent));
        if (core_resets < 40 || axi_resets < 12)
            fail($sformatf("only %0d core and %0d AXI resets were applied", core_resets, axi_resets));
        $display("%0d core resets, %0d AXI resets, %0d pin changes between clock edges", core_resets, axi_resets,
                 violations);

        // Region copies: LANES + 5 on clk, one on axi_aclk
        $display("COPIES %0d region resets, %0d with a wrong edge count, %0d assertions, %0d releases", copies,
                 copies_wrong, copy_asserts, copy_releases);
        if (copies != dut.LANES + 6)
            fail($sformatf("%0d region reset copies found, %0d expected at %0d lanes", copies, dut.LANES + 6,
                           dut.LANES));
        if (copies_silent > 0)
            fail($sformatf("%0d region reset copies saw no assertion or no release", copies_silent));
        if (copy_asserts != (dut.LANES + 5) * core_resets + axi_resets
                || copy_releases != (dut.LANES + 5) * core_resets + axi_resets)
            fail($sformatf("%0d assertions and %0d releases at the copies, %0d each expected", copy_asserts,
                           copy_releases, (dut.LANES + 5) * core_resets + axi_resets));
        if (edge_errors > 0)
            fail($sformatf("%0d edges with a region reset that is not the pin %0d edges earlier", edge_errors,
                           RESET_EDGES));
        $display("AXI VIEW core resets seen at the third and fourth axi_aclk edge %0d and %0d, other %0d",
                 axi_view_falls[3], axi_view_falls[4], axi_view_falls.sum() - axi_view_falls[3] - axi_view_falls[4]);
        $display("AXI VIEW releases seen at the third and fourth axi_aclk edge %0d and %0d, other %0d",
                 axi_view_rises[3], axi_view_rises[4], axi_view_rises.sum() - axi_view_rises[3] - axi_view_rises[4]);
        if (axi_view_falls[3] + axi_view_falls[4] != core_resets || axi_view_rises[3] + axi_view_rises[4] != core_resets)
            fail("the AXI slave did not see every core reset and release at the third or fourth axi_aclk edge");
        if (axi_view_falls[3] == 0 || axi_view_falls[4] == 0 || axi_view_rises[3] == 0 || axi_view_rises[4] == 0)
            fail("the core resets did not fall and rise in both halves of an axi_aclk cycle");
        if (axi_view_errors > 0)
            fail("the AXI slave's view of the core reset is off its edge count");

        if (errors == 0 && violations == 0)
            $display("RESET TIMING PASS");
        else
            $display("RESET TIMING FAIL");
        $finish;
    endtask

    initial begin
        longint limit;
        read_case("smoke");

        // Power-on, with both clocks running
        repeat (8) @(posedge axi_aclk);
        #(HALF / 2);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        repeat (8) @(posedge axi_aclk);
        armed = 1'b1;

        load_model();

        // Core reset during lexicon writes and reads
        for (int delay = 0; delay < 8; delay++)
            foreach (offsets[k]) begin
                core_reset_in_model_access(1'b1, delay, offsets[k]);
                core_reset_in_model_access(1'b0, delay, offsets[k]);
            end

        // AXI reset during writes to the model windows
        foreach (offsets[k])
            for (int delay = 0; delay < 2; delay++) begin
                axi_reset_in_model_write(LEXICON_BASE + 16'h0F08, delay, offsets[k]);
                axi_reset_in_model_write(LM_BASE + 16'h0FF4, delay, offsets[k]);
                axi_reset_in_model_write(BACKOFF_BASE + 16'h03F8, delay, offsets[k]);
            end

        // Core reset while decoding, from the bank clear to the lattice
        load_model();
        streaming = 1'b1;
        foreach (offsets[k])
            for (int delay = 100; delay < 6000; delay += 1450)
                core_reset_in_decoding(delay + 13 * k, offsets[k]);
        streaming = 1'b0;

        limit = cycle + 2000;
        while (score_valid && cycle < limit)
            @(posedge clk);
        finish_run();
    end

    // Watchdog
    initial begin
        #(PERIOD * 400000);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
