// ============================================================================
// vdec_score_in.sv Score stream input and score memories
// ============================================================================

module vdec_score_in #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   score_valid,
    output logic                   score_ready,
    input  logic [63:0]            score_data,
    input  logic                   score_last,

    input  logic [LANES-1:0][8:0]  score_raddr,
    output logic [LANES-1:0][31:0] score_rdata,

    output logic                   score_frame_ready,
    output logic                   score_frame_half,
    input  logic                   score_release
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic        beat_taken;
    logic [63:0] beat_data;
    logic        beat_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_taken <= 1'b0;
        end else begin
            beat_taken <= score_valid & score_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (score_ready) begin
            beat_data <= score_data;
            beat_last <= score_last;
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // A frame cut by a core reset leaves a short remainder, which the
    // beat count drops like any short frame
    logic       discarding;
    logic [6:0] beat_count;
    logic [1:0] frames_held;
    logic       oldest_half;
    logic       fill_half;
    logic       keep;
    logic       complete;
    logic [1:0] frames_held_next;

    always_comb begin
        fill_half        = oldest_half ^ frames_held[0];
        keep             = beat_taken & ~discarding;
        complete         = keep & beat_last & (beat_count == 7'd127);
        frames_held_next = frames_held + {1'b0, complete} - {1'b0, score_release};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarding  <= 1'b0;
            beat_count  <= 7'd0;
            frames_held <= 2'd0;
            oldest_half <= 1'b0;
            score_ready <= 1'b0;
        end else begin
            // beat 127 without score_last also starts a discard
            if (beat_taken) begin
                if (discarding) begin
                    discarding <= ~beat_last;
                end else begin
                    discarding <= ~beat_last & (beat_count == 7'd127);
                    beat_count <= beat_last ? 7'd0 : beat_count + 7'd1;
                end
            end

            frames_held <= frames_held_next;
            if (score_release) begin
                oldest_half <= ~oldest_half;
            end

            // at most one beat every two cycles, two words a beat
            score_ready <= ~score_ready & (frames_held_next != 2'd2);
        end
    end

    assign score_frame_ready = frames_held != 2'd0;
    assign score_frame_half  = oldest_half;

    // ------------------------------------------------------------------------
    // Score memory writes
    // ------------------------------------------------------------------------

    // The low word is written in the cycle after the pin register, the high
    // word in the next one
    logic       high_pending;
    logic [7:0] high_address;
    logic       write;
    logic [8:0] write_address;
    logic [31:0] write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_pending <= 1'b0;
        end else begin
            high_pending <= keep;
        end
    end

    always_ff @(posedge clk) begin
        if (keep) begin
            high_address <= {fill_half, beat_count};
        end
    end

    always_comb begin
        write         = keep | high_pending;
        write_address = high_pending ? {high_address, 1'b1} : {fill_half, beat_count, 1'b0};
        write_data    = high_pending ? beat_data[63:32] : beat_data[31:0];
    end

    // ------------------------------------------------------------------------
    // Score memories, one copy for each lane
    // ------------------------------------------------------------------------

    // Lanes read only while a frame is held, which covers every frame that
    // is being decoded
    for (genvar lane = 0; lane < LANES; lane++) begin : g_sram
        vdec_sram_2p_512x32 u_sram (
            .clk           (clk),
            .write         (write),
            .write_address (write_address),
            .write_data    (write_data),
            .read          (score_frame_ready),
            .read_address  (score_raddr[lane]),
            .read_data     (score_rdata[lane])
        );
    end

endmodule
