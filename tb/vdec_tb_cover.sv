// ============================================================================
// vdec_tb_cover.sv    Cover points of concurrent requests inside vdec
// ============================================================================

`timescale 1ns/1ps

// Built only by make bench, around the bench. Sign-off runs the bench alone,
// on the RTL and on netlists, so these references stay out of it.
module vdec_tb_cover;

    vdec_tb bench ();

    localparam int MAX_LANES = 3;

    int lanes = 0;

    initial begin
        lanes = $bits(bench.dut.lane_idle);
        bench.cover_lanes = lanes;
        bench.cover_counted = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Requests seen at each core edge
    // ------------------------------------------------------------------------

    // Values are sampled before the edge, so a valid and a ready read here
    // are a transfer at this edge. The LM unit is requester LANES of the
    // crossbar.
    function automatic bit same_key(input logic [63:0] first, input logic [63:0] second);
        return first[62:44] == second[62:44];
    endfunction

    // END taken in the cycle after a start was decided, which frame control
    // cancels, and END in the cycle in which a start would be decided. State
    // 3 of frame control waits between frames.
    localparam logic [2:0] FRAME_BETWEEN = 3'd3;

    always @(posedge bench.clk) begin
        if (bench.monitor_armed && bench.core_live) begin
            if (bench.dut.u_frame_ctrl.cancel)
                bench.cover_cancelled++;
            if (bench.dut.u_frame_ctrl.state == FRAME_BETWEEN && bench.dut.u_frame_ctrl.drained
                    && bench.dut.u_frame_ctrl.score_frame_ready && !bench.dut.u_frame_ctrl.score_release
                    && bench.dut.u_frame_ctrl.cmd_end)
                bench.cover_held_by_end++;
        end
    end

    always @(posedge bench.clk) begin
        bit [MAX_LANES-1:0] stalled;
        bit [MAX_LANES-1:0] moved;
        int                 target [MAX_LANES];

        if (bench.monitor_armed && bench.core_live && lanes > 0) begin

            // Resource of each lane's queue head: set controller 0 or 1, or
            // the LM queue (2)
            for (int lane = 0; lane < lanes; lane++) begin
                target[lane]  = bench.dut.we_valid[lane] ? 2 : int'(bench.dut.upd_pair[lane]);
                stalled[lane] = (bench.dut.upd_valid[lane] && !bench.dut.upd_ready[lane])
                              || (bench.dut.we_valid[lane] && !bench.dut.we_ready[lane]);
                moved[lane]   = (bench.dut.upd_valid[lane] && bench.dut.upd_ready[lane])
                              || (bench.dut.we_valid[lane] && bench.dut.we_ready[lane]);
            end

            // Pairs of lanes
            for (int first = 0; first < lanes; first++) begin
                for (int second = first + 1; second < lanes; second++) begin
                    if (bench.dut.upd_valid[first] && bench.dut.upd_valid[second]
                            && bench.dut.upd_pair[first] == bench.dut.upd_pair[second]) begin
                        bench.cover_count[0]++;
                        if (same_key(bench.dut.upd_token[first], bench.dut.upd_token[second]))
                            bench.cover_count[1]++;
                    end
                    if (bench.dut.lex_req[first] && bench.dut.lex_req[second]
                            && bench.dut.lex_addr[first][0] == bench.dut.lex_addr[second][0])
                        bench.cover_count[3]++;
                end
            end

            // A lane and the LM unit
            for (int lane = 0; lane < lanes; lane++)
                if (bench.dut.upd_valid[lane] && bench.dut.upd_valid[lanes]
                        && same_key(bench.dut.upd_token[lane], bench.dut.upd_token[lanes]))
                    bench.cover_count[2]++;

            // A lane that waits while another moves on to another resource
            for (int lane = 0; lane < lanes && lane < MAX_LANES; lane++) begin
                for (int other = 0; other < lanes; other++) begin
                    if (other != lane && stalled[lane] && moved[other] && target[other] != target[lane]) begin
                        bench.cover_count[4 + lane]++;
                        break;
                    end
                end
            end
        end
    end

endmodule
