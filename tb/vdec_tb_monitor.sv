// ============================================================================
// vdec_tb_monitor.sv    Port protocol checks of the vdec testbench
// ============================================================================

`timescale 1ns/1ps

module vdec_tb_monitor (
    input  logic        clk,
    input  logic        axi_aclk,
    input  logic        rst_n,
    input  logic        axi_aresetn,
    input  logic        armed,

    input  logic        score_valid,
    input  logic        score_ready,
    input  logic        lat_valid,
    input  logic        lat_ready,
    input  logic [31:0] lat_data,
    input  logic        lat_last,

    input  logic        axi_awvalid,
    input  logic        axi_awready,
    input  logic        axi_wvalid,
    input  logic        axi_wready,
    input  logic        axi_bvalid,
    input  logic        axi_bready,
    input  logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    input  logic        axi_arready,
    input  logic        axi_rvalid,
    input  logic        axi_rready,
    input  logic [31:0] axi_rdata,
    input  logic [1:0]  axi_rresp,
    input  logic [7:0]  scan_out,

    output logic        core_live,
    output logic        axi_live,
    output int          errors,
    output int          write_responses,
    output int          read_responses,
    output int          lattice_entries,
    output int          score_beats
);

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int reported = 0;

    initial errors = 0;

    task automatic report(input string message);
        errors++;
        if (reported < 40) begin
            $display("ERROR %0t: port rule: %s", $time, message);
            reported++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core clock side
    // ------------------------------------------------------------------------

    // The internal reset follows the pin by three rising edges both ways,
    // two in the synchronizer and one in the region's registered copy. An
    // edge is live when the values sampled there come from logic out of
    // reset: with the pin high from the fourth edge after the rise, with the
    // pin low only at the first three edges after the fall.
    localparam int RESET_EDGES = 3;

    int          core_edges_high = 0;
    int          core_edges_low = 0;
    logic        lat_was_stalled = 1'b0;
    logic [32:0] lat_held_entry = '0;
    logic        lat_expect_first = 1'b1;
    logic        score_taken_before = 1'b0;

    initial begin
        lattice_entries = 0;
        score_beats = 0;
    end

    assign core_live = rst_n ? core_edges_high >= RESET_EDGES : core_edges_low < RESET_EDGES;

    always @(posedge clk) begin
        if (armed) begin
            if (!core_live) begin
                if (score_ready)
                    report("score_ready is high during the core reset");
                if (lat_valid)
                    report("lat_valid is high during the core reset");
            end

            if (lat_was_stalled && core_live) begin
                if (!lat_valid)
                    report($sformatf("lat_valid fell before entry 0x%08h was accepted", lat_held_entry[31:0]));
                else if ({lat_last, lat_data} != lat_held_entry)
                    report($sformatf("lattice entry changed from 0x%08h (last %0b) to 0x%08h (last %0b) while lat_ready was low",
                                     lat_held_entry[31:0], lat_held_entry[32], lat_data, lat_last));
            end

            if (lat_valid && lat_ready && core_live) begin
                if (lat_last == lat_expect_first)
                    report($sformatf("lattice entry 0x%08h has lat_last %0b, records are two entries with the second one marked",
                                     lat_data, lat_last));
                lattice_entries++;
            end

            if (score_valid && score_ready && core_live) begin
                if (score_taken_before)
                    report("score input took beats in two consecutive cycles");
                score_beats++;
            end

            if (scan_out !== 8'h00)
                report($sformatf("scan_out is 0x%02h in functional use", scan_out));
        end

        if (rst_n) begin
            core_edges_low <= 0;
            if (core_edges_high < RESET_EDGES)
                core_edges_high <= core_edges_high + 1;
        end else begin
            core_edges_high <= 0;
            if (core_edges_low < RESET_EDGES)
                core_edges_low <= core_edges_low + 1;
        end

        if (!core_live) begin
            lat_was_stalled <= 1'b0;
            lat_expect_first <= 1'b1;
            score_taken_before <= 1'b0;
        end else begin
            lat_was_stalled <= lat_valid && !lat_ready;
            lat_held_entry <= {lat_last, lat_data};
            if (lat_valid && lat_ready)
                lat_expect_first <= lat_last;
            score_taken_before <= score_valid && score_ready;
        end
    end

    // ------------------------------------------------------------------------
    // AXI clock side
    // ------------------------------------------------------------------------

    int          axi_edges_high = 0;
    int          axi_edges_low = 0;
    int          address_writes = 0;
    int          data_writes = 0;
    int          address_reads = 0;
    logic        b_was_stalled = 1'b0;
    logic [1:0]  b_held = '0;
    logic        r_was_stalled = 1'b0;
    logic [33:0] r_held = '0;

    initial begin
        write_responses = 0;
        read_responses = 0;
    end

    assign axi_live = axi_aresetn ? axi_edges_high >= RESET_EDGES : axi_edges_low < RESET_EDGES;

    // AXI4 wants valid and ready low for the whole time the pin is low,
    // from just after its fall and not only from the internal reset on
    always @(negedge axi_aresetn) begin
        #0.1;
        if (armed && !axi_aresetn && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            report("AXI outputs still active 0.1 ns after axi_aresetn fell");
    end

    always @(posedge axi_aclk or negedge axi_aclk) begin
        if (armed && !axi_aresetn && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            report("AXI outputs active while axi_aresetn is low");
    end

    // Transfers are counted only with the pin high. The bench drops its
    // valids with the pin and the counters restart with the reset.
    always @(posedge axi_aclk) begin
        if (armed) begin
            if (!axi_live) begin
                if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
                    report($sformatf("AXI outputs active during the AXI reset (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
            end

            if (b_was_stalled && axi_aresetn) begin
                if (!axi_bvalid)
                    report("bvalid fell before the write response was accepted");
                else if (axi_bresp != b_held)
                    report($sformatf("bresp changed from %0d to %0d while bready was low", b_held, axi_bresp));
            end

            if (r_was_stalled && axi_aresetn) begin
                if (!axi_rvalid)
                    report("rvalid fell before the read response was accepted");
                else if ({axi_rresp, axi_rdata} != r_held)
                    report($sformatf("read response changed from %0d/0x%08h to %0d/0x%08h while rready was low",
                                     r_held[33:32], r_held[31:0], axi_rresp, axi_rdata));
            end

            if (axi_aresetn) begin
                if (axi_awvalid && axi_awready)
                    address_writes++;
                if (axi_wvalid && axi_wready)
                    data_writes++;
                if (axi_arvalid && axi_arready)
                    address_reads++;

                if (axi_bvalid && axi_bready) begin
                    if (write_responses >= address_writes || write_responses >= data_writes)
                        report($sformatf("write response %0d without a write (%0d addresses, %0d data)",
                                         write_responses + 1, address_writes, data_writes));
                    if (axi_bresp != 2'b00 && axi_bresp != 2'b10)
                        report($sformatf("bresp %0d is neither OKAY nor SLVERR", axi_bresp));
                    write_responses++;
                end

                if (axi_rvalid && axi_rready) begin
                    if (read_responses >= address_reads)
                        report($sformatf("read response %0d without a read address (%0d addresses)",
                                         read_responses + 1, address_reads));
                    if (axi_rresp != 2'b00 && axi_rresp != 2'b10)
                        report($sformatf("rresp %0d is neither OKAY nor SLVERR", axi_rresp));
                    if (axi_rresp == 2'b10 && axi_rdata != 32'h0)
                        report($sformatf("SLVERR read returned 0x%08h instead of 0", axi_rdata));
                    read_responses++;
                end
            end
        end

        if (axi_aresetn) begin
            axi_edges_low <= 0;
            if (axi_edges_high < RESET_EDGES)
                axi_edges_high <= axi_edges_high + 1;
        end else begin
            axi_edges_high <= 0;
            if (axi_edges_low < RESET_EDGES)
                axi_edges_low <= axi_edges_low + 1;
        end

        if (!axi_aresetn) begin
            b_was_stalled <= 1'b0;
            r_was_stalled <= 1'b0;
            address_writes = 0;
            data_writes = 0;
            address_reads = 0;
            write_responses = 0;
            read_responses = 0;
        end else begin
            b_was_stalled <= axi_bvalid && !axi_bready;
            b_held <= axi_bresp;
            r_was_stalled <= axi_rvalid && !axi_rready;
            r_held <= {axi_rresp, axi_rdata};
        end
    end

endmodule
