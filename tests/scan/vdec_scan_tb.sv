// ============================================================================
// vdec_scan_tb.sv    Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module vdec_scan_tb;

    localparam int CHAINS   = 8;
    localparam int PATTERN  = 96;
    localparam real PERIOD  = 50.0;

    logic        clk = 1'b0;
    logic        axi_aclk = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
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

    int length [CHAINS];
    int errors = 0;
    int checked = 0;

    // both clocks shift at the scan period, in phase
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) axi_aclk = ~axi_aclk;

    vdec dut (
        .clk         (clk),
        .axi_aclk    (axi_aclk),
        .rst_n       (1'b1),
        .axi_aresetn (1'b1),
        .score_valid (1'b0),
        .score_ready (score_ready),
        .score_data  (64'd0),
        .score_last  (1'b0),
        .lat_valid   (lat_valid),
        .lat_ready   (1'b0),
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
        .axi_bready  (1'b0),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (1'b0),
        .axi_arready (axi_arready),
        .axi_araddr  (16'd0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b0),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // pattern bit of a chain at a shift cycle
    function automatic logic pattern_bit(input int chain, input int cycle);
        int mixed;
        mixed = (cycle * 7 + chain * 13) ^ (cycle >> 2) ^ (cycle * cycle);
        return mixed[0] ^ mixed[3];
    endfunction

    initial begin
        int longest;
        int given;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), given)) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (given > longest) longest = given;
        end

        // drive at the falling edge, sample after the rising one
        for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                scan_in[chain] = pattern_bit(chain, cycle);
                source = cycle - length[chain];
                if (source >= 0 && source < PATTERN + longest - length[chain]) begin
                    checked++;
                    if (scan_out[chain] !== pattern_bit(chain, source)) begin
                        errors++;
                        if (errors <= 10)
                            $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], pattern_bit(chain, source));
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("chain %0d: %0d flops", chain, length[chain]);
        if (errors == 0 && checked > 0)
            $display("SCAN PASS %0d bits checked", checked);
        else
            $display("SCAN FAIL %0d of %0d bits wrong", errors, checked);
        $finish;
    end

endmodule
