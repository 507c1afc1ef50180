// ============================================================================
// vdec_reset_copy.sv Registered copy of a synchronized reset for one region
// ============================================================================

// One copy drives the asynchronous clears of one region of the block and is
// placed with them, so that the region's reset tree starts at the region and
// the clear arcs are timed from a nearby flop (specification, section 6.2).
// Every copy of a domain takes the same synchronizer output on the same edge,
// so all regions of a domain assert and release on one edge.
module vdec_reset_copy (
    input  logic clk,
    input  logic reset_n_sync,
    input  logic reset_n_async,
    input  logic test_mode,
    output logic reset_n
);

    logic copy;

    // no reset of its own: the flop follows the synchronizer on each edge
    always_ff @(posedge clk) begin
        copy <= reset_n_sync;
    end

    // scan controls the reset directly in test mode, as at the synchronizer
    assign reset_n = test_mode ? reset_n_async : copy;

endmodule
