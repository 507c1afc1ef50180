// ============================================================================
// vdec_xcheck_tb.sv    Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module vdec_xcheck_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam int  WATCH       = 240;

    logic        clk = 1'b0;
    logic        axi_aclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axi_aresetn = 1'b0;
    wire         score_ready;
    wire         lat_valid;
    wire  [31:0] lat_data;
    wire         lat_last;
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire  [1:0]  axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire  [31:0] axi_rdata;
    wire  [1:0]  axi_rresp;
    wire  [7:0]  scan_out;
    int          unknown = 0;

    // Both clocks rise together at every other clk edge, as at the pins
    initial begin
        forever begin
            #(CORE_PERIOD / 2);
            clk = 1'b1;
            axi_aclk = 1'b1;
            #(CORE_PERIOD / 2);
            clk = 1'b0;
            #(CORE_PERIOD / 2);
            clk = 1'b1;
            #(CORE_PERIOD / 2);
            clk = 1'b0;
            axi_aclk = 1'b0;
        end
    end

    vdec dut (
        .clk         (clk),
        .axi_aclk    (axi_aclk),
        .rst_n       (rst_n),
        .axi_aresetn (axi_aresetn),
        .score_valid (1'b0),
        .score_ready (score_ready),
        .score_data  (64'd0),
        .score_last  (1'b0),
        .lat_valid   (lat_valid),
        .lat_ready   (1'b1),
        .lat_data    (lat_data),
        .lat_last    (lat_last),
        .axi_awvalid (1'b0),
        .axi_awready (axi_awready),
        .axi_awaddr  (16'd0),
        .axi_wvalid  (1'b0),
        .axi_wready  (axi_wready),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b1),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (1'b0),
        .axi_arready (axi_arready),
        .axi_araddr  (16'd0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b1),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // control outputs, one word for the check
    wire [12:0] control = {score_ready, lat_valid, lat_last, axi_awready, axi_wready, axi_bvalid,
                           axi_bresp, axi_arready, axi_rvalid, axi_rresp, scan_out[0]};

    // The synchronizers and region copies start unknown, and each region
    // reset asserts at the third edge of its clock, so the outputs must be
    // known from the third AXI edge of reset on, through the release and
    // after it
    initial begin
        // both resets from power-up, released apart
        repeat (8) @(posedge axi_aclk);
        #1 rst_n = 1'b1;
        repeat (3) @(posedge axi_aclk);
        #1 axi_aresetn = 1'b1;
    end

    initial begin
        repeat (3) @(posedge axi_aclk);
        for (int cycle = 0; cycle < WATCH; cycle++) begin
            @(negedge clk);
            if ($isunknown(control)) begin
                unknown++;
                if (unknown <= 5)
                    $display("XCHECK FAIL cycle %0d: control outputs %b", cycle, control);
            end
        end
        if (unknown == 0)
            $display("XCHECK PASS %0d cycles, control outputs known", WATCH);
        else
            $display("XCHECK FAIL %0d cycles with unknown control outputs", unknown);
        $finish;
    end

endmodule
