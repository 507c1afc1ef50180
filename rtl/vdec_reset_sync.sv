// ============================================================================
// vdec_reset_sync.sv Two-stage reset synchronizer with test bypass
// ============================================================================

module vdec_reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    input  logic test_mode,
    output logic reset_n
);

    logic stage1;
    logic stage2;

    // Both edges of the pin pass the two flops, which have no reset of their
    // own, so that every register behind them is cleared on a clock edge
    always_ff @(posedge clk) begin
        stage1 <= reset_n_async;
        stage2 <= stage1;
    end

    // scan controls the reset directly in test mode
    assign reset_n = test_mode ? reset_n_async : stage2;

endmodule
