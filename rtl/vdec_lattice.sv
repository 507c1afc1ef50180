// ============================================================================
// vdec_lattice.sv Lattice record buffer and output stream
// ============================================================================

module vdec_lattice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        rec_valid,
    output logic        rec_ready,
    input  logic [31:0] rec_entry0,
    input  logic [31:0] rec_entry1,

    output logic        lat_valid,
    input  logic        lat_ready,
    output logic [31:0] lat_data,
    output logic        lat_last
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic       gated_clk;
    logic       busy;
    logic [9:0] stored;
    logic       issued_1;
    logic       issued_2;
    logic [1:0] queued;

    assign busy = rec_ready | (stored != 10'd0) | issued_1 | issued_2 | (queued != 2'd0) | lat_valid;

    vdec_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (rec_valid | busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Buffer access
    // ------------------------------------------------------------------------

    // A record is written in two cycles: the first entry while rec_ready is
    // low, the second with rec_ready high, which completes the transfer.
    // Writes go ahead of reads.
    logic       full;
    logic       write_first;
    logic       write;
    logic       read;
    logic [7:0] write_record;
    logic [8:0] read_entry;
    logic [8:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;

    always_comb begin
        full        = stored[9] | (&stored[8:0]);
        write_first = rec_valid & ~rec_ready & ~full;
        write       = write_first | rec_ready;
        read        = ~write & (stored != 10'd0) & ({1'b0, queued} + {2'd0, issued_1} + {2'd0, issued_2} < 3'd2);
        address     = write ? {write_record, rec_ready} : read_entry;
        write_data  = rec_ready ? rec_entry1 : rec_entry0;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_ready    <= 1'b0;
            write_record <= 8'd0;
            read_entry   <= 9'd0;
            stored       <= 10'd0;
        end else begin
            rec_ready <= write_first;
            if (rec_ready) begin
                write_record <= write_record + 8'd1;
            end
            if (read) begin
                read_entry <= read_entry + 9'd1;
            end
            stored <= stored + {8'd0, rec_ready, 1'b0} - {9'd0, read};
        end
    end

    vdec_sram_1p_512x32 u_sram (
        .clk        (gated_clk),
        .enable     (write | read),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------------
    // Read pipeline and queue
    // ------------------------------------------------------------------------

    // Read data returns two cycles after the request, so up to two entries
    // wait in a queue ahead of the output register. Odd entries are the
    // second entries of their records.
    logic        last_1;
    logic        last_2;
    logic [32:0] queue_0;
    logic [32:0] queue_1;
    logic [32:0] arriving;
    logic        load;

    always_comb begin
        arriving = {last_2, read_data};
        load     = (queued != 2'd0) & (~lat_valid | lat_ready);
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_1 <= 1'b0;
            issued_2 <= 1'b0;
            queued   <= 2'd0;
        end else begin
            issued_1 <= read;
            issued_2 <= issued_1;
            queued   <= queued + {1'b0, issued_2} - {1'b0, load};
        end
    end

    always_ff @(posedge gated_clk) begin
        last_1 <= read_entry[0];
        last_2 <= last_1;

        if (load) begin
            queue_0 <= (queued == 2'd2) ? queue_1 : arriving;
        end else if (queued == 2'd0) begin
            queue_0 <= arriving;
        end
        if (issued_2 & (queued - {1'b0, load} == 2'd1)) begin
            queue_1 <= arriving;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // lat_ready enables the output register directly, so that an entry
    // leaves in the cycle of its handshake and is never sent twice
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lat_valid <= 1'b0;
            lat_data  <= 32'd0;
            lat_last  <= 1'b0;
        end else if (load) begin
            lat_valid <= 1'b1;
            {lat_last, lat_data} <= queue_0;
        end else if (lat_ready) begin
            lat_valid <= 1'b0;
        end
    end

    // The feed holds a record until it is taken
    rec_held : assert property (@(posedge gated_clk) rec_ready |-> rec_valid);

endmodule
