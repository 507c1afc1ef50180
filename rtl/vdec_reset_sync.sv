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

    // assert at once, release two edges later
    always_ff @(posedge clk or negedge reset_n_async) begin
        if (!reset_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan controls the reset directly in test mode
    assign reset_n = test_mode ? reset_n_async : stage2;

endmodule
