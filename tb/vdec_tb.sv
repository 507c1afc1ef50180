// ============================================================================
// vdec_tb.sv    Self-checking top-level testbench of vdec
// ============================================================================

`timescale 1ns/1ps

module vdec_tb;

    // ------------------------------------------------------------------------
    // Register map and responses
    // ------------------------------------------------------------------------

    localparam logic [15:0] ADDR_ID          = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL     = 16'h0004;
    localparam logic [15:0] ADDR_STATUS      = 16'h0008;
    localparam logic [15:0] ADDR_FRAMES      = 16'h000C;
    localparam logic [15:0] ADDR_BEAM        = 16'h0010;
    localparam logic [15:0] ADDR_START_STATE = 16'h0014;
    localparam logic [15:0] ADDR_LM_SEED     = 16'h0018;
    localparam logic [15:0] ADDR_LM_MISSES   = 16'h001C;
    localparam logic [15:0] ADDR_EVICTIONS   = 16'h0020;
    localparam logic [15:0] ADDR_TOKENS      = 16'h0024;
    localparam logic [15:0] LEXICON_BASE     = 16'h2000;
    localparam logic [15:0] LM_ARCS_BASE     = 16'h4000;
    localparam logic [15:0] BACKOFF_BASE     = 16'h5000;

    localparam logic [1:0]  OKAY             = 2'b00;
    localparam logic [1:0]  SLVERR           = 2'b10;

    localparam logic [31:0] BEAM_DEFAULT     = 32'h0000_0400;
    localparam logic [31:0] BEAM_MASK        = 32'h0000_FFFF;
    localparam logic [31:0] START_MASK       = 32'h00FF_07FF;
    localparam logic [31:0] SEED_MASK        = 32'h0000_01FF;

    localparam logic [31:0] STATUS_ACTIVE    = 32'h1;
    localparam logic [31:0] STATUS_PENDING   = 32'h3;
    localparam logic [31:0] STATUS_DONE      = 32'h4;

    // ------------------------------------------------------------------------
    // Case storage
    // ------------------------------------------------------------------------

    localparam int MAX_WRITES  = 8192;
    localparam int MAX_FRAMES  = 1024;
    localparam int MAX_BEATS   = MAX_FRAMES * 128;
    localparam int MAX_ENTRIES = 262144;
    localparam int MAX_TRACE   = 16384;

    logic [47:0] load_list  [MAX_WRITES];
    logic [63:0] score_list [MAX_BEATS];
    logic [35:0] lat_list   [MAX_ENTRIES];
    logic [16:0] trace_list [MAX_TRACE];
    logic [31:0] meta       [16];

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
    logic        lat_ready = 1'b0;
    logic [31:0] lat_data;
    logic        lat_last;

    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [15:0] axi_awaddr = '0;
    logic        axi_wvalid = 1'b0;
    logic        axi_wready;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
    logic        axi_bvalid;
    logic        axi_bready = 1'b0;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [15:0] axi_araddr = '0;
    logic        axi_rvalid;
    logic        axi_rready = 1'b0;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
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
        .lat_ready   (lat_ready),
        .lat_data    (lat_data),
        .lat_last    (lat_last),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    logic monitor_armed = 1'b0;
    logic core_live;
    logic axi_live;
    int   monitor_errors;
    int   monitor_write_responses;
    int   monitor_read_responses;
    int   monitor_lattice_entries;
    int   monitor_score_beats;

    vdec_tb_monitor u_monitor (
        .clk             (clk),
        .axi_aclk        (axi_aclk),
        .rst_n           (rst_n),
        .axi_aresetn     (axi_aresetn),
        .armed           (monitor_armed),
        .score_valid     (score_valid),
        .score_ready     (score_ready),
        .lat_valid       (lat_valid),
        .lat_ready       (lat_ready),
        .lat_data        (lat_data),
        .lat_last        (lat_last),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .scan_out        (scan_out),
        .core_live       (core_live),
        .axi_live        (axi_live),
        .errors          (monitor_errors),
        .write_responses (monitor_write_responses),
        .read_responses  (monitor_read_responses),
        .lattice_entries (monitor_lattice_entries),
        .score_beats     (monitor_score_beats)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both clocks count the same half period in their own process, so that
    // every axi_aclk edge falls in the same time step as a clk edge and no
    // flop of either domain sees the other clock as a derived event.
    real    period_ns = 8.333;
    longint half_ps = 0;
    longint cycle = 0;
    longint axi_cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.333;
        half_ps = longint'(period_ns * 500.0 + 0.5);
    end

    realtime clk_edge_time = 0.0;

    initial begin
        wait (half_ps > 0);
        forever begin
            #(half_ps * 1ps);
            clk_edge_time = $realtime;
            clk = 1'b1;
            #(half_ps * 1ps) clk = 1'b0;
        end
    end

    initial begin
        wait (half_ps > 0);
        forever begin
            #(half_ps * 1ps);
            clk_edge_time = $realtime;
            axi_aclk = 1'b1;
            #(half_ps * 1ps);
            #(half_ps * 1ps) axi_aclk = 1'b0;
            #(half_ps * 1ps);
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge axi_aclk)
        axi_cycle <= axi_cycle + 1;

    // The bench samples outputs at the rising edge and drives inputs a
    // quarter period later. The simulator applies nonblocking updates of the
    // bench before the design's flops at the same edge, so an input driven
    // on the edge would be taken one cycle early.
    task automatic settle();
        realtime drive_time;
        drive_time = clk_edge_time + real'(half_ps / 2) / 1000.0;
        if ($realtime < drive_time)
            #(drive_time - $realtime);
    endtask

    // Rising edges of axi_aclk after the time step of since, up to and
    // including the time step of later
    function automatic int axi_edges_between(input realtime since, input realtime later);
        longint first;
        longint last;
        first = longint'(since * 1000.0);
        last = longint'(later * 1000.0);
        return int'((last - half_ps) / (4 * half_ps) - (first - half_ps) / (4 * half_ps));
    endfunction

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string  test_name = "smoke";
    string  case_name = "smoke";
    int     seed = 1;
    int     errors = 0;
    longint watchdog_cycles = 400000;

    int     load_count = 0;
    int     frame_count = 0;
    int     entry_count = 0;
    int     utterance_count = 0;
    int     utterance_frames [4];
    int     utterance_first_frame [4];
    int     utterance_first_entry [4];
    int     utterance_end_entry [4];
    int     utterance_scan_tokens [4];
    int     utterance_trace_first [4];
    int     utterance_trace_words [4];

    // Shadow of the model memories and configuration from the load list
    logic [63:0] lexicon_shadow [1024];
    bit          lexicon_loaded [1024];
    logic [63:0] lm_shadow [512];
    bit          lm_loaded [512];
    logic [31:0] backoff_shadow [256];
    bit          backoff_loaded [256];
    logic [31:0] loaded_beam = BEAM_DEFAULT;
    logic [31:0] loaded_start = '0;
    logic [31:0] loaded_seed = '0;

    // Expected AXI-side register values, as written since the last AXI reset
    logic [31:0] beam_now = BEAM_DEFAULT;
    logic [31:0] start_now = '0;
    logic [31:0] seed_now = '0;
    logic [31:0] id_expected = 32'h5644_0100;
    int          lanes = 0;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t, cycle %0d: %s", $time, cycle, message);
        if (errors >= 20) begin
            $display("Too many errors, run stopped");
            finish_run();
        end
    endtask

    task automatic note(input string message);
        $display("NOTE  %0t, cycle %0d: %s", $time, cycle, message);
    endtask

    // The simulator ends the run at the end of the time step, so the caller
    // is held here to keep anything from printing after the verdict.
    bit   run_finished = 1'b0;
    event never;

    task automatic finish_run();
        if (run_finished)
            @(never);
        run_finished = 1'b1;
        if (errors == 0 && monitor_errors == 0) begin
            $display("Run %s on case %s: %0d cycles, no errors", test_name, case_name, cycle);
            $display("FIGURE cycles %0d", cycle);
            $display("BENCH PASS");
        end else begin
            $display("Run %s on case %s: %0d bench errors, %0d port rule errors", test_name, case_name,
                     errors, monitor_errors);
            $display("BENCH FAIL");
        end
        $finish;
        @(never);
    endtask

    // Watchdog
    initial begin
        wait (half_ps > 0);
        wait (watchdog_cycles > 0);
        while (cycle < watchdog_cycles)
            @(posedge clk);
        fail($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, watchdog_cycles));
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Cover points of concurrent requests
    // ------------------------------------------------------------------------

    // The counts come from signals inside the design, which the bench itself
    // never reads, because the same bench runs on netlists. The cover wrapper
    // (tb/vdec_tb_cover.sv), which make bench builds around this module,
    // counts them and sets cover_counted and cover_lanes.
    localparam int COVER_POINTS = 7;

    bit     cover_counted = 1'b0;
    int     cover_lanes = 0;
    longint cover_cancelled = 0;
    longint cover_held_by_end = 0;
    longint cover_count [COVER_POINTS];
    string  cover_name [COVER_POINTS] = '{
        "set_both_lanes", "key_both_lanes", "key_lane_lm", "lexicon_both_lanes",
        "lane0_stalled", "lane1_stalled", "lane2_stalled"
    };

    initial
        foreach (cover_count[i])
            cover_count[i] = 0;

    // Points between lanes need two lanes, and a stall point its own lane
    function automatic bit cover_applies(input int point);
        if (point == 2)
            return 1'b1;
        if (point < 4)
            return lanes >= 2;
        return lanes >= 2 && point - 4 < lanes;
    endfunction

    task automatic check_cover(input string what);
        if (!cover_counted) begin
            $display("COVER not counted: this build has no cover wrapper, so %s checks the outcome only", what);
            return;
        end
        for (int point = 0; point < COVER_POINTS; point++) begin
            if (!cover_applies(point))
                $display("COVER %s n/a at LANES = %0d", cover_name[point], lanes);
            else begin
                $display("COVER %s %0d", cover_name[point], cover_count[point]);
                if (cover_count[point] == 0)
                    fail($sformatf("%s: cover point %s was not reached", what, cover_name[point]));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    logic [31:0] random_state = 32'h2545_F491;

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random32() % 32'(limit));
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic string case_for_test(input string name);
        if (name == "axi_errors")
            return "smoke";
        if (name == "framing")
            return "reset_core";
        return name;
    endfunction

    task automatic read_case();
        string       prefix;
        string       kinds [5] = '{"load", "score", "lat", "meta", "trace"};
        logic [63:0] staged;
        logic [15:0] address;
        logic [31:0] data;
        int          utterance;
        int          frames_seen;
        int          position;

        prefix = {"tests/cases/", case_name};
        foreach (kinds[k]) begin
            if (!file_exists({prefix, ".", kinds[k], ".hex"})) begin
                fail({"case file ", prefix, ".", kinds[k], ".hex is missing"});
                finish_run();
            end
        end

        foreach (meta[i])
            meta[i] = 'x;
        $readmemh({prefix, ".meta.hex"}, meta);
        foreach (meta[i]) begin
            if ($isunknown(meta[i])) begin
                fail($sformatf("%s.meta.hex has no value in slot %0d", prefix, i));
                finish_run();
            end
        end

        load_count = int'(meta[0]);
        frame_count = int'(meta[1]);
        entry_count = int'(meta[2]);
        utterance_count = int'(meta[3]);
        if (load_count < 1 || load_count > MAX_WRITES || frame_count < 1 || frame_count > MAX_FRAMES
                || entry_count < 4 || entry_count > MAX_ENTRIES || utterance_count < 1 || utterance_count > 4) begin
            fail($sformatf("%s.meta.hex: counts out of range (%0d writes, %0d frames, %0d entries, %0d utterances)",
                           prefix, load_count, frame_count, entry_count, utterance_count));
            finish_run();
        end

        for (int i = 0; i < load_count; i++)
            load_list[i] = 'x;
        for (int i = 0; i < frame_count * 128; i++)
            score_list[i] = 'x;
        for (int i = 0; i < entry_count; i++)
            lat_list[i] = 'x;
        $readmemh({prefix, ".load.hex"}, load_list);
        $readmemh({prefix, ".score.hex"}, score_list);
        $readmemh({prefix, ".lat.hex"}, lat_list);
        // Bit 16 marks a line that the file did not fill, since a two-state
        // simulator reads X as 0
        foreach (trace_list[i])
            trace_list[i] = 17'h1_0000;
        $readmemh({prefix, ".trace.hex"}, trace_list);
        if ($isunknown(load_list[load_count - 1]) || $isunknown(score_list[frame_count * 128 - 1])
                || $isunknown(lat_list[entry_count - 1])) begin
            fail({"case ", case_name, " has fewer lines than its meta file gives"});
            finish_run();
        end

        // Model memories as the load list leaves them
        staged = '0;
        foreach (lexicon_loaded[i])
            lexicon_loaded[i] = 1'b0;
        foreach (lm_loaded[i])
            lm_loaded[i] = 1'b0;
        foreach (backoff_loaded[i])
            backoff_loaded[i] = 1'b0;
        for (int i = 0; i < load_count; i++) begin
            address = load_list[i][47:32];
            data = load_list[i][31:0];
            if (address >= LEXICON_BASE && address < LM_ARCS_BASE) begin
                if (address[2] == 1'b0)
                    staged[31:0] = data;
                else begin
                    lexicon_shadow[address[12:3]] = {data, staged[31:0]};
                    lexicon_loaded[address[12:3]] = 1'b1;
                end
            end else if (address >= LM_ARCS_BASE && address < BACKOFF_BASE) begin
                if (address[2] == 1'b0)
                    staged[31:0] = data;
                else begin
                    lm_shadow[address[11:3]] = {data, staged[31:0]};
                    lm_loaded[address[11:3]] = 1'b1;
                end
            end else if (address >= BACKOFF_BASE && address < 16'h5400) begin
                backoff_shadow[address[9:2]] = data;
                backoff_loaded[address[9:2]] = 1'b1;
            end else if (address[15:2] == ADDR_BEAM[15:2])
                loaded_beam = data & BEAM_MASK;
            else if (address[15:2] == ADDR_START_STATE[15:2])
                loaded_start = data & START_MASK;
            else if (address[15:2] == ADDR_LM_SEED[15:2])
                loaded_seed = data & SEED_MASK;
            else begin
                fail($sformatf("%s.load.hex line %0d writes 0x%04h, which is not a model window or configuration register",
                               prefix, i, address));
                finish_run();
            end
        end
        if (loaded_beam != meta[15])
            fail($sformatf("%s: BEAM in the load list is 0x%04h, meta gives 0x%04h", prefix, loaded_beam, meta[15]));

        // Utterance boundaries: each utterance ends with its final record
        frames_seen = 0;
        for (int u = 0; u < utterance_count; u++) begin
            utterance_frames[u] = int'(meta[11 + u]);
            utterance_first_frame[u] = frames_seen;
            frames_seen += utterance_frames[u];
        end
        if (frames_seen != frame_count)
            fail($sformatf("%s: the utterances hold %0d frames, meta gives %0d", prefix, frames_seen, frame_count));

        utterance = 0;
        for (int i = 0; i < entry_count; i++) begin
            if (lat_list[i][32] != 1'(i % 2)) begin
                fail($sformatf("%s.lat.hex entry %0d has lat_last %0b", prefix, i, lat_list[i][32]));
                finish_run();
            end
            if (i % 2 == 0 && lat_list[i][31:30] == 2'd1 && i + 2 < entry_count && lat_list[i + 2][31:30] == 2'd2
                    && utterance < 4)
                utterance_scan_tokens[utterance] = int'(lat_list[i + 1][15:0]);
            if (i % 2 == 0 && lat_list[i][31:30] == 2'd2) begin
                if (utterance < 4)
                    utterance_end_entry[utterance] = i + 2;
                utterance++;
            end
        end
        if (utterance != utterance_count || utterance_end_entry[utterance_count - 1] != entry_count) begin
            fail($sformatf("%s.lat.hex holds %0d final records for %0d utterances", prefix, utterance, utterance_count));
            finish_run();
        end
        for (int u = 0; u < utterance_count; u++)
            utterance_first_entry[u] = u == 0 ? 0 : utterance_end_entry[u - 1];

        // Best path of each utterance: a word count, then the words
        position = 0;
        for (int u = 0; u < utterance_count; u++) begin
            if (position >= MAX_TRACE || trace_list[position][16]
                    || position + int'(trace_list[position]) >= MAX_TRACE
                    || trace_list[position + int'(trace_list[position])][16]) begin
                fail($sformatf("%s.trace.hex ends before the path of utterance %0d", prefix, u));
                finish_run();
            end
            utterance_trace_words[u] = int'(trace_list[position]);
            utterance_trace_first[u] = position + 1;
            position += 1 + utterance_trace_words[u];
        end
        if (position < MAX_TRACE && !trace_list[position][16]) begin
            fail($sformatf("%s.trace.hex has more lines than the paths of %0d utterances", prefix, utterance_count));
            finish_run();
        end

        watchdog_cycles = cycle + 200000 + longint'(load_count) * 40 + longint'(frame_count) * 12000
                        + longint'(entry_count) * 40;
        note($sformatf("case %s: %0d writes, %0d frames, %0d entries, %0d utterances", case_name, load_count,
                       frame_count, entry_count, utterance_count));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    bit     axi_up = 1'b0;
    int     axi_reset_count = 0;
    bit     core_in_reset = 1'b1;
    int     core_reset_count = 0;
    longint core_fall_cycle = 0;
    longint core_release_cycle = 0;
    realtime core_fall_time = 0.0;

    // Core resources answer SLVERR once rst_n has been low for four axi_aclk
    // cycles, so an access that starts in the fifth cycle after the fall or
    // later gets SLVERR. One that starts in the fifth cycle after the rise or
    // later is served.
    localparam int CORE_DOWN_CYCLES = 5;
    localparam int CORE_UP_CYCLES   = 5;

    // Resets fall between clock edges, as an asynchronous reset may. They rise
    // a quarter period after an axi_aclk edge, so that the next edge is the
    // first of both domains with the reset released. Lattice entries taken at
    // the three edges before the internal reset asserts still belong to the
    // cut utterance.
    task automatic core_reset_assert();
        @(posedge clk);
        settle();
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_reset_count++;
        core_fall_cycle = axi_cycle;
        core_fall_time = $realtime;
        repeat (3) @(posedge clk);
        settle();
        lattice_restart();
    endtask

    task automatic core_reset_release();
        @(posedge axi_aclk);
        settle();
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release_cycle = axi_cycle;
    endtask

    task automatic axi_reset_assert();
        @(posedge axi_aclk);
        settle();
        axi_reset_fall();
    endtask

    task automatic axi_reset_fall();
        axi_aresetn = 1'b0;
        axi_up = 1'b0;
        axi_reset_count++;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        beam_now = BEAM_DEFAULT;
        start_now = '0;
        seed_now = '0;
        answered_writes = 0;
        answered_reads = 0;
    endtask

    // The master may raise a valid from the first edge after the rise on,
    // which is when axi_up is set
    longint axi_release_cycle = 0;

    task automatic axi_reset_release();
        @(posedge axi_aclk);
        settle();
        axi_aresetn = 1'b1;
        axi_release_cycle = axi_cycle;
        @(posedge axi_aclk);
        axi_up = 1'b1;
    endtask

    // A second case in the same run starts from both resets as well
    task automatic power_on_reset();
        if (monitor_armed) begin
            core_reset_assert();
            axi_reset_assert();
        end else begin
            rst_n = 1'b0;
            axi_aresetn = 1'b0;
            repeat (4) @(posedge clk);
            monitor_armed = 1'b1;
        end
        repeat (8) @(posedge clk);
        core_reset_release();
        repeat (3) @(posedge axi_aclk);
        axi_reset_release();
        repeat (4) @(posedge axi_aclk);
        align_scores();
    endtask

    // A one-beat frame with score_last comes first after power-on. It must be
    // discarded as a short frame, and the first frame of the case after it
    // must be kept.
    task automatic align_scores();
        @(posedge clk);
        send_beat({random32(), random32()}, 1'b1);
        stop_scores();
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // Random channel timing
    bit     axi_random = 1'b0;
    bit     write_busy = 1'b0;
    bit     read_busy = 1'b0;
    int     answered_writes = 0;
    int     answered_reads = 0;
    int     address_first_writes = 0;
    int     data_first_writes = 0;
    longint last_write_pending_cycle = 0;
    longint last_read_address_cycle = 0;
    realtime last_write_accept_time = 0.0;
    realtime last_write_answer_time = 0.0;
    int     force_data_gap = -1;
    bit     hold_rready = 1'b0;

    localparam int AXI_TIMEOUT = 3000;

    function automatic int channel_gap();
        if (!axi_random)
            return 0;
        if (random_below(5) == 0)
            return random_below(14);
        return random_below(3);
    endfunction

    // One process serves each direction, so that the channel handshakes are
    // elaborated once. Callers queue on the busy flag of their direction.
    logic [15:0] write_address = '0;
    logic [31:0] write_data = '0;
    logic [3:0]  write_strobes = '0;
    logic [1:0]  write_response = '0;
    bit          write_answered = 1'b0;
    bit          write_start = 1'b0;
    logic [15:0] read_address = '0;
    logic [31:0] read_data = '0;
    logic [1:0]  read_response = '0;
    bit          read_answered = 1'b0;
    bit          read_start = 1'b0;
    longint      read_start_cycle = 0;

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] response, output bit answered);
        while (write_busy || !axi_up)
            @(posedge axi_aclk);
        write_busy = 1'b1;
        write_address = address;
        write_data = data;
        write_strobes = strobes;
        write_start = 1'b1;
        wait (!write_start);
        response = write_response;
        answered = write_answered;
        write_busy = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit answered);
        while (read_busy || !axi_up)
            @(posedge axi_aclk);
        read_busy = 1'b1;
        read_address = address;
        read_start = 1'b1;
        wait (!read_start);
        data = read_data;
        response = read_response;
        answered = read_answered;
        read_busy = 1'b0;
    endtask

    initial begin : write_engine
        int     generation;
        int     address_gap;
        int     data_gap;
        bit     address_sent;
        bit     data_sent;
        longint address_cycle;
        longint data_cycle;
        realtime address_time;
        realtime data_time;
        int     waited;

        forever begin
            wait (write_start);
            write_response = 2'bxx;
            write_answered = 1'b0;
            generation = axi_reset_count;
            address_gap = channel_gap();
            data_gap = force_data_gap >= 0 ? force_data_gap : channel_gap();
            address_sent = 1'b0;
            data_sent = 1'b0;
            address_cycle = 0;
            data_cycle = 0;
            address_time = 0.0;
            data_time = 0.0;

            fork
                begin
                    int address_waited;
                    repeat (address_gap) @(posedge axi_aclk);
                    settle();
                    if (generation == axi_reset_count) begin
                        axi_awaddr = write_address;
                        axi_awvalid = 1'b1;
                        address_waited = 0;
                        do begin
                            @(posedge axi_aclk);
                            address_waited++;
                        end while (generation == axi_reset_count && !axi_awready && address_waited < AXI_TIMEOUT);
                        address_sent = generation == axi_reset_count && axi_awready;
                        address_cycle = axi_cycle;
                        address_time = $realtime;
                        settle();
                        if (generation == axi_reset_count) begin
                            axi_awvalid = 1'b0;
                            axi_awaddr = axi_random ? 16'(random32()) : '0;
                            if (!address_sent)
                                fail($sformatf("write 0x%04h: awready did not rise within %0d cycles", write_address,
                                               AXI_TIMEOUT));
                        end
                    end
                end
                begin
                    int data_waited;
                    repeat (data_gap) @(posedge axi_aclk);
                    settle();
                    if (generation == axi_reset_count) begin
                        axi_wdata = write_data;
                        axi_wstrb = write_strobes;
                        axi_wvalid = 1'b1;
                        data_waited = 0;
                        do begin
                            @(posedge axi_aclk);
                            data_waited++;
                        end while (generation == axi_reset_count && !axi_wready && data_waited < AXI_TIMEOUT);
                        data_sent = generation == axi_reset_count && axi_wready;
                        data_cycle = axi_cycle;
                        data_time = $realtime;
                        settle();
                        if (generation == axi_reset_count) begin
                            axi_wvalid = 1'b0;
                            axi_wdata = axi_random ? random32() : '0;
                            axi_wstrb = axi_random ? 4'(random32()) : '0;
                            if (!data_sent)
                                fail($sformatf("write 0x%04h: wready did not rise within %0d cycles", write_address,
                                               AXI_TIMEOUT));
                        end
                    end
                end
            join

            if (address_sent && data_sent) begin
                if (address_cycle < data_cycle)
                    address_first_writes++;
                else if (data_cycle < address_cycle)
                    data_first_writes++;
                last_write_pending_cycle = address_cycle > data_cycle ? address_cycle : data_cycle;
                last_write_accept_time = address_time > data_time ? address_time : data_time;
                waited = 0;
                do begin
                    @(posedge axi_aclk);
                    waited++;
                end while (generation == axi_reset_count && !(axi_bvalid && axi_bready) && waited < AXI_TIMEOUT);
                if (generation == axi_reset_count) begin
                    if (axi_bvalid && axi_bready) begin
                        write_response = axi_bresp;
                        write_answered = 1'b1;
                        last_write_answer_time = $realtime;
                        answered_writes++;
                    end else
                        fail($sformatf("write 0x%04h: no response within %0d cycles", write_address, AXI_TIMEOUT));
                end
            end
            write_start = 1'b0;
        end
    end

    initial begin : read_engine
        int generation;
        int waited;
        bit address_taken;

        forever begin
            wait (read_start);
            read_data = 'x;
            read_response = 2'bxx;
            read_answered = 1'b0;
            generation = axi_reset_count;
            repeat (channel_gap()) @(posedge axi_aclk);
            settle();

            if (generation == axi_reset_count) begin
                read_start_cycle = axi_cycle;
                axi_araddr = read_address;
                axi_arvalid = 1'b1;
                waited = 0;
                do begin
                    @(posedge axi_aclk);
                    waited++;
                end while (generation == axi_reset_count && !axi_arready && waited < AXI_TIMEOUT);
                address_taken = generation == axi_reset_count && axi_arready;
                if (address_taken)
                    last_read_address_cycle = axi_cycle;
                settle();
                if (generation == axi_reset_count) begin
                    axi_arvalid = 1'b0;
                    axi_araddr = axi_random ? 16'(random32()) : '0;
                    if (!address_taken)
                        fail($sformatf("read 0x%04h: arready did not rise within %0d cycles", read_address,
                                       AXI_TIMEOUT));
                    else begin
                        waited = 0;
                        do begin
                            @(posedge axi_aclk);
                            if (!hold_rready)
                                waited++;
                        end while (generation == axi_reset_count && !(axi_rvalid && axi_rready)
                                   && waited < AXI_TIMEOUT);
                        if (generation == axi_reset_count) begin
                            if (axi_rvalid && axi_rready) begin
                                read_data = axi_rdata;
                                read_response = axi_rresp;
                                read_answered = 1'b1;
                                answered_reads++;
                            end else
                                fail($sformatf("read 0x%04h: no response within %0d cycles", read_address,
                                               AXI_TIMEOUT));
                        end
                    end
                end
            end
            read_start = 1'b0;
        end
    end

    // Response ready patterns
    int bready_left = 0;
    int rready_left = 0;

    function automatic int stretch(input bit level);
        if (level)
            return 1 + random_below(6);
        if (random_below(6) == 0)
            return 20 + random_below(60);
        return 1 + random_below(4);
    endfunction

    initial begin : bready_driver
        forever begin
            @(posedge axi_aclk);
            settle();
            if (!axi_random)
                axi_bready = 1'b1;
            else if (bready_left > 0)
                bready_left--;
            else begin
                axi_bready = ~axi_bready;
                bready_left = stretch(axi_bready);
            end
        end
    end

    initial begin : rready_driver
        forever begin
            @(posedge axi_aclk);
            settle();
            if (hold_rready)
                axi_rready = 1'b0;
            else if (!axi_random)
                axi_rready = 1'b1;
            else if (rready_left > 0)
                rready_left--;
            else begin
                axi_rready = ~axi_rready;
                rready_left = stretch(axi_rready);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register access with checks
    // ------------------------------------------------------------------------

    function automatic string register_name(input logic [15:0] address);
        case ({address[15:2], 2'b00})
            ADDR_ID:          return "ID";
            ADDR_CONTROL:     return "CONTROL";
            ADDR_STATUS:      return "STATUS";
            ADDR_FRAMES:      return "FRAMES";
            ADDR_BEAM:        return "BEAM";
            ADDR_START_STATE: return "START_STATE";
            ADDR_LM_SEED:     return "LM_SEED";
            ADDR_LM_MISSES:   return "LM_MISSES";
            ADDR_EVICTIONS:   return "EVICTIONS";
            ADDR_TOKENS:      return "TOKENS";
            default: begin
                if (address >= LEXICON_BASE && address < LM_ARCS_BASE)
                    return $sformatf("LEXICON word %0d %s", address[12:3], address[2] ? "high" : "low");
                if (address >= LM_ARCS_BASE && address < BACKOFF_BASE)
                    return $sformatf("LM_ARCS entry %0d %s", address[11:3], address[2] ? "high" : "low");
                if (address >= BACKOFF_BASE && address < 16'h5400)
                    return $sformatf("BACKOFF entry %0d", address[9:2]);
                return $sformatf("unmapped 0x%04h", address);
            end
        endcase
    endfunction

    function automatic string response_name(input logic [1:0] response);
        if (response == OKAY)
            return "OKAY";
        if (response == SLVERR)
            return "SLVERR";
        return $sformatf("response %0d", response);
    endfunction

    // Checked accesses also run in one process, for the same reason as the
    // channel engines.
    bit          check_busy = 1'b0;
    bit          check_start = 1'b0;
    bit          check_is_write = 1'b0;
    logic [15:0] check_address = '0;
    logic [31:0] check_data = '0;
    logic [3:0]  check_strobes = '0;
    logic [1:0]  check_expected = '0;
    bit          check_compare = 1'b0;
    string       check_what = "";
    logic [31:0] check_result = '0;

    task automatic checked_access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes, input logic [1:0] expected, input bit compare,
                                  input string what, output logic [31:0] result);
        while (check_busy)
            @(posedge axi_aclk);
        check_busy = 1'b1;
        check_is_write = is_write;
        check_address = address;
        check_data = data;
        check_strobes = strobes;
        check_expected = expected;
        check_compare = compare;
        check_what = what;
        check_start = 1'b1;
        wait (!check_start);
        result = check_result;
        check_busy = 1'b0;
    endtask

    initial begin : check_engine
        logic [31:0] data;
        logic [1:0]  response;
        bit          answered;

        forever begin
            wait (check_start);
            if (check_is_write) begin
                axi_write(check_address, check_data, check_strobes, response, answered);
                if (!answered)
                    fail($sformatf("%s: write of 0x%08h to %s got no response", check_what, check_data,
                                   register_name(check_address)));
                else if (response != check_expected)
                    fail($sformatf("%s: write of 0x%08h to %s (strobes %h) got %s, expected %s", check_what,
                                   check_data, register_name(check_address), check_strobes, response_name(response),
                                   response_name(check_expected)));
            end else begin
                axi_read(check_address, data, response, answered);
                check_result = answered && response == OKAY ? data : 'x;
                if (!answered)
                    fail($sformatf("%s: read of %s got no response", check_what, register_name(check_address)));
                else if (response != check_expected || check_compare && data !== check_data)
                    fail($sformatf("%s: read of %s gave %s 0x%08h, expected %s%s", check_what,
                                   register_name(check_address), response_name(response), data,
                                   response_name(check_expected),
                                   check_compare ? $sformatf(" 0x%08h", check_data) : ""));
            end
            check_start = 1'b0;
        end
    end

    task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string what);
        logic [31:0] unused;
        checked_access(1'b1, address, data, 4'hF, expected, 1'b0, what, unused);
    endtask

    task automatic write_strobes_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                        input logic [1:0] expected, input string what);
        logic [31:0] unused;
        checked_access(1'b1, address, data, strobes, expected, 1'b0, what, unused);
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_data,
                               input logic [1:0] expected, input string what);
        logic [31:0] unused;
        checked_access(1'b0, address, expected_data, 4'h0, expected, 1'b1, what, unused);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        checked_access(1'b0, address, 32'h0, 4'h0, OKAY, 1'b0, "register read", data);
    endtask

    task automatic write_config(input logic [15:0] address, input logic [31:0] data);
        write_expect(address, data, OKAY, "configuration");
        case (address)
            ADDR_BEAM:        beam_now = data & BEAM_MASK;
            ADDR_START_STATE: start_now = data & START_MASK;
            ADDR_LM_SEED:     seed_now = data & SEED_MASK;
            default:          ;
        endcase
    endtask

    task automatic restore_config();
        write_config(ADDR_BEAM, loaded_beam);
        write_config(ADDR_START_STATE, loaded_start);
        write_config(ADDR_LM_SEED, loaded_seed);
    endtask

    task automatic check_config(input string what);
        read_expect(ADDR_BEAM, beam_now, OKAY, what);
        read_expect(ADDR_START_STATE, start_now, OKAY, what);
        read_expect(ADDR_LM_SEED, seed_now, OKAY, what);
    endtask

    task automatic check_identity();
        logic [31:0] id;
        read_register(ADDR_ID, id);
        if (id[31:4] !== 28'h5644_010 || id[3:0] < 1 || id[3:0] > 3)
            fail($sformatf("ID reads 0x%08h, expected 0x564401LL with LANES from 1 to 3", id));
        else begin
            lanes = int'(id[3:0]);
            id_expected = id;
        end
        if (cover_counted && cover_lanes != lanes)
            fail($sformatf("ID gives LANES = %0d, the design has %0d lanes", lanes, cover_lanes));
    endtask

    task automatic check_core_idle(input string what);
        read_expect(ADDR_STATUS, 32'h0, OKAY, what);
        read_expect(ADDR_FRAMES, 32'h0, OKAY, what);
        read_expect(ADDR_LM_MISSES, 32'h0, OKAY, what);
        read_expect(ADDR_EVICTIONS, 32'h0, OKAY, what);
        read_expect(ADDR_TOKENS, 32'h0, OKAY, what);
    endtask

    // ------------------------------------------------------------------------
    // Model load and read-back
    // ------------------------------------------------------------------------

    task automatic load_model();
        for (int i = 0; i < load_count; i++) begin
            write_expect(load_list[i][47:32], load_list[i][31:0], OKAY, $sformatf("load write %0d", i));
            case (load_list[i][47:32])
                ADDR_BEAM:        beam_now = load_list[i][31:0] & BEAM_MASK;
                ADDR_START_STATE: start_now = load_list[i][31:0] & START_MASK;
                ADDR_LM_SEED:     seed_now = load_list[i][31:0] & SEED_MASK;
                default:          ;
            endcase
        end
    endtask

    task automatic check_lexicon_word(input int word, input string what);
        read_expect(LEXICON_BASE + 16'(word * 8), lexicon_shadow[word][31:0], OKAY, what);
        read_expect(LEXICON_BASE + 16'(word * 8 + 4), lexicon_shadow[word][63:32], OKAY, what);
    endtask

    task automatic check_lm_entry(input int entry, input string what);
        read_expect(LM_ARCS_BASE + 16'(entry * 8), lm_shadow[entry][31:0], OKAY, what);
        read_expect(LM_ARCS_BASE + 16'(entry * 8 + 4), lm_shadow[entry][63:32], OKAY, what);
    endtask

    task automatic check_backoff_entry(input int entry, input string what);
        read_expect(BACKOFF_BASE + 16'(entry * 4), backoff_shadow[entry], OKAY, what);
    endtask

    // All loaded words, or the first and last of each memory
    task automatic check_model(input bit complete, input string what);
        int first;
        int last;

        first = -1;
        last = -1;
        foreach (lexicon_loaded[w]) begin
            if (lexicon_loaded[w]) begin
                if (complete)
                    check_lexicon_word(w, what);
                if (first < 0)
                    first = w;
                last = w;
            end
        end
        if (!complete && first >= 0) begin
            check_lexicon_word(first, what);
            check_lexicon_word(last, what);
        end

        first = -1;
        last = -1;
        foreach (lm_loaded[e]) begin
            if (lm_loaded[e]) begin
                if (complete)
                    check_lm_entry(e, what);
                if (first < 0)
                    first = e;
                last = e;
            end
        end
        if (!complete && first >= 0) begin
            check_lm_entry(first, what);
            check_lm_entry(last, what);
        end

        first = -1;
        last = -1;
        foreach (backoff_loaded[s]) begin
            if (backoff_loaded[s]) begin
                if (complete)
                    check_backoff_entry(s, what);
                if (first < 0)
                    first = s;
                last = s;
            end
        end
        if (!complete && first >= 0) begin
            check_backoff_entry(first, what);
            check_backoff_entry(last, what);
        end
    endtask

    function automatic int unused_lexicon_word(input int skip);
        int found;
        found = 0;
        for (int w = 1023; w >= 0; w--) begin
            if (!lexicon_loaded[w]) begin
                if (found == skip)
                    return w;
                found++;
            end
        end
        return -1;
    endfunction

    function automatic int first_loaded_lexicon_word();
        foreach (lexicon_loaded[w])
            if (lexicon_loaded[w])
                return w;
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Score stream
    // ------------------------------------------------------------------------

    bit score_random = 1'b0;
    int beats_sent = 0;

    task automatic send_beat(input logic [63:0] data, input logic last);
        int gap;
        gap = score_random && random_below(3) == 0 ? 1 + random_below(random_below(8) == 0 ? 40 : 4) : 0;
        settle();
        if (gap > 0) begin
            score_valid = 1'b0;
            score_data = {random32(), random32()};
            score_last = 1'(random32());
            repeat (gap) @(posedge clk);
            settle();
        end
        score_data = data;
        score_last = last;
        score_valid = 1'b1;
        do
            @(posedge clk);
        while (!score_ready);
        beats_sent++;
    endtask

    task automatic stop_scores();
        settle();
        score_valid = 1'b0;
        score_last = score_random ? 1'(random32()) : 1'b0;
        score_data = score_random ? {random32(), random32()} : '0;
    endtask

    task automatic send_beats(input int frame, input int first_beat, input int beat_count);
        for (int b = first_beat; b < first_beat + beat_count; b++)
            send_beat(score_list[frame * 128 + b], b == 127);
    endtask

    task automatic send_frames(input int first_frame, input int count);
        @(posedge clk);
        for (int f = first_frame; f < first_frame + count; f++)
            send_beats(f, 0, 128);
        stop_scores();
    endtask

    // ------------------------------------------------------------------------
    // Lattice stream
    // ------------------------------------------------------------------------

    typedef enum int {
        READY_HIGH,
        READY_RANDOM,
        READY_LOW,
        READY_CUT_RECORD
    } ready_mode_t;

    ready_mode_t lat_ready_mode = READY_HIGH;
    int          lat_ready_left = 0;
    bit          record_cut = 1'b0;
    int          lat_index = 0;
    int          lat_received = 0;
    longint      entry_cycle [MAX_ENTRIES];
    logic [32:0] received [MAX_ENTRIES];
    bit          require_final_token = 1'b0;

    initial begin : lat_ready_driver
        logic next;
        forever begin
            @(posedge clk);
            next = lat_ready;
            case (lat_ready_mode)
                READY_HIGH:
                    next = 1'b1;
                READY_LOW:
                    next = 1'b0;
                READY_CUT_RECORD: begin
                    if (lat_valid && lat_ready && !lat_last) begin
                        next = 1'b0;
                        record_cut = 1'b1;
                        lat_ready_mode = READY_LOW;
                    end else
                        next = 1'b1;
                end
                default: begin
                    if (lat_ready_left > 0)
                        lat_ready_left--;
                    else begin
                        next = ~lat_ready;
                        lat_ready_left = next ? 1 + random_below(8)
                                       : random_below(8) == 0 ? 30 + random_below(100) : 1 + random_below(5);
                    end
                end
            endcase
            settle();
            lat_ready = next;
        end
    end

    function automatic string entry_text(input logic [32:0] entry, input int index);
        logic [31:0] first;
        if (!entry[32]) begin
            case (entry[31:30])
                2'd0: return $sformatf("word record: word %0d, cost 0x%04h", entry[27:16], entry[15:0]);
                2'd1: return $sformatf("frame record: offset 0x%04h", entry[15:0]);
                2'd2: return $sformatf("final record: LM state %0d, cost 0x%04h", entry[23:16], entry[15:0]);
                default: return "unknown record type";
            endcase
        end
        first = index > 0 ? lat_list[index - 1][31:0] : 32'h0;
        case (first[31:30])
            2'd0: return $sformatf("word record: frame %0d, backpointer 0x%04h", entry[31:16], entry[15:0]);
            2'd1: return $sformatf("frame record: frame %0d, tokens %0d", entry[31:16], entry[15:0]);
            default: return $sformatf("final record: frame %0d, backpointer 0x%04h", entry[31:16], entry[15:0]);
        endcase
    endfunction

    always @(posedge clk) begin
        if (monitor_armed && core_live && lat_valid && lat_ready) begin
            lat_received++;
            if (lat_index >= entry_count)
                fail($sformatf("lattice entry %0d (0x%08h, last %0b) is beyond the %0d entries of the case",
                               lat_index, lat_data, lat_last, entry_count));
            else begin
                entry_cycle[lat_index] = cycle;
                received[lat_index] = {lat_last, lat_data};
                if ({lat_last, lat_data} !== lat_list[lat_index][32:0]) begin
                    fail($sformatf("lattice entry %0d (record %0d): got 0x%08h last %0b, expected 0x%08h last %0b (%s)",
                                   lat_index, lat_index / 2, lat_data, lat_last, lat_list[lat_index][31:0],
                                   lat_list[lat_index][32], entry_text(lat_list[lat_index][32:0], lat_index)));
                end
            end
            lat_index++;
        end
    end

    // After a core reset the next utterance starts again from the first entry,
    // so what came before must have been a prefix of the case.
    task automatic lattice_restart();
        note($sformatf("lattice: %0d entries matched the case before the restart", lat_index));
        lat_index = 0;
    endtask

    // The host rule: a backpointer n names the latest record numbered n
    // (modulo 65,535) sent before the record that holds it. The path is
    // followed through the entries received, not through the case.
    task automatic check_traceback(input int utterance, input string what);
        int          first;
        int          position;
        int          target;
        int          distance;
        logic [15:0] backpointer;
        logic [31:0] head;
        int          words [$];
        int          expected;

        if (lat_index < utterance_end_entry[utterance]) begin
            fail($sformatf("%s: traceback not checked, the utterance's entries were not all received", what));
            return;
        end
        first = utterance_first_entry[utterance];
        position = (utterance_end_entry[utterance] - first) / 2 - 1;
        head = received[first + 2 * position][31:0];
        if (head[31:30] != 2'd2) begin
            fail($sformatf("%s: traceback: the last record is 0x%08h, not a final record", what, head));
            return;
        end
        if (require_final_token && head[15:0] == 16'hFFFF)
            fail($sformatf("%s: the final record names no token (cost 0xFFFF)", what));
        backpointer = received[first + 2 * position + 1][15:0];
        while (backpointer != 16'hFFFF) begin
            distance = (position - int'(backpointer)) % 65535;
            if (distance <= 0)
                distance += 65535;
            target = position - distance;
            if (target < 0) begin
                fail($sformatf("%s: traceback: record %0d has backpointer 0x%04h, which names no earlier record",
                               what, position, backpointer));
                return;
            end
            head = received[first + 2 * target][31:0];
            if (head[31:30] == 2'd0)
                words.push_front(int'(head[27:16]));
            else if (head[31:30] != 2'd3) begin
                fail($sformatf("%s: traceback: record %0d names record %0d (0x%08h), not a word or continuation record",
                               what, position, target, head));
                return;
            end
            backpointer = received[first + 2 * target + 1][15:0];
            position = target;
        end

        if (words.size() != utterance_trace_words[utterance])
            fail($sformatf("%s: traceback gives %0d words, the case %0d", what, words.size(),
                           utterance_trace_words[utterance]));
        else begin
            foreach (words[i]) begin
                expected = int'(trace_list[utterance_trace_first[utterance] + i][15:0]);
                if (words[i] != expected) begin
                    fail($sformatf("%s: traceback word %0d is 0x%03h, the case gives 0x%03h", what, i, words[i],
                                   expected));
                    break;
                end
            end
        end
        note($sformatf("%s: traceback of %0d words checked", what, words.size()));
    endtask

    task automatic wait_entries(input int target, input string what);
        longint limit;
        limit = cycle + 100000;
        while (lat_index < target && cycle < limit)
            @(posedge clk);
        if (lat_index < target)
            fail($sformatf("%s: %0d lattice entries received, %0d expected", what, lat_index, target));
    endtask

    // ------------------------------------------------------------------------
    // Background AXI traffic
    // ------------------------------------------------------------------------

    bit traffic_on = 1'b0;
    bit traffic_busy = 1'b0;
    bit traffic_writes = 1'b0;
    int traffic_accesses = 0;


    function automatic bit is_core_register(input logic [15:0] address);
        return address[15:2] inside {ADDR_CONTROL[15:2], ADDR_STATUS[15:2], ADDR_FRAMES[15:2], ADDR_LM_MISSES[15:2],
                                     ADDR_EVICTIONS[15:2], ADDR_TOKENS[15:2]};
    endfunction

    // Core state seen by an access from its start (in axi_aclk cycles) to its
    // answer: 2 in reset, 1 served, 0 when it may have met either.
    function automatic int core_state_over(input int generation, input longint start_cycle);
        if (generation != core_reset_count)
            return 0;
        if (core_in_reset && start_cycle >= core_fall_cycle + CORE_DOWN_CYCLES)
            return 2;
        if (!core_in_reset && start_cycle >= core_release_cycle + CORE_UP_CYCLES)
            return 1;
        return 0;
    endfunction

    task automatic check_register_read(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response,
                                       input int core_state, input string what);
        bit plausible;
        if (address[15:2] > ADDR_TOKENS[15:2] && address < LEXICON_BASE) begin
            if (response != SLVERR || data != 0)
                fail($sformatf("%s: read of %s gave %s 0x%08h, expected SLVERR 0", what, register_name(address),
                               response_name(response), data));
            return;
        end
        if (!is_core_register(address)) begin
            logic [31:0] expected;
            case (address[15:2])
                ADDR_ID[15:2]:          expected = id_expected;
                ADDR_BEAM[15:2]:        expected = beam_now;
                ADDR_START_STATE[15:2]: expected = start_now;
                default:                expected = seed_now;
            endcase
            if (response != OKAY || data !== expected)
                fail($sformatf("%s: read of %s gave %s 0x%08h, expected OKAY 0x%08h", what, register_name(address),
                               response_name(response), data, expected));
            return;
        end
        case (address[15:2])
            ADDR_CONTROL[15:2]: plausible = data == 0;
            ADDR_STATUS[15:2]:  plausible = data inside {32'h0, STATUS_ACTIVE, STATUS_PENDING, STATUS_DONE};
            default:            plausible = data[31:16] == 0;
        endcase
        if (response == SLVERR && data == 0 && core_state != 1)
            return;
        if (response == OKAY && plausible && core_state != 2)
            return;
        fail($sformatf("%s: read of %s gave %s 0x%08h with the core %s", what, register_name(address),
                       response_name(response), data,
                       core_state == 2 ? "in reset" : core_state == 1 ? "running" : "near a reset edge"));
    endtask

    task automatic background_traffic();
        logic [15:0] registers [11] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_FRAMES, ADDR_BEAM, ADDR_START_STATE,
                                        ADDR_LM_SEED, ADDR_LM_MISSES, ADDR_EVICTIONS, ADDR_TOKENS, 16'h0040};
        logic [15:0] address;
        logic [31:0] data;
        logic [1:0]  response;
        bit          answered;
        int          generation;
        int          axi_generation;
        longint      start_cycle;

        while (traffic_on) begin
            traffic_busy = 1'b1;
            address = registers[random_below(11)] | 16'(random_below(4));
            generation = core_reset_count;
            axi_generation = axi_reset_count;
            start_cycle = axi_cycle;
            if (traffic_writes && random_below(4) == 0) begin
                case (random_below(4))
                    0:       begin address = ADDR_BEAM;        data = beam_now;  end
                    1:       begin address = ADDR_START_STATE; data = start_now; end
                    2:       begin address = ADDR_LM_SEED;     data = seed_now;  end
                    default: begin address = ADDR_CONTROL;     data = 32'h0;     end
                endcase
                axi_write(address, data, 4'hF, response, answered);
                if (answered && axi_generation == axi_reset_count) begin
                    if (address == ADDR_CONTROL && core_state_over(generation, start_cycle) == 0)
                        ;
                    else if (address == ADDR_CONTROL && core_state_over(generation, start_cycle) == 2) begin
                        if (response != SLVERR)
                            fail($sformatf("traffic: CONTROL write during the core reset got %s",
                                           response_name(response)));
                    end else if (response != OKAY)
                        fail($sformatf("traffic: write of 0x%08h to %s got %s", data, register_name(address),
                                       response_name(response)));
                end
            end else begin
                axi_read(address, data, response, answered);
                if (answered && axi_generation == axi_reset_count)
                    check_register_read(address, data, response, core_state_over(generation, start_cycle), "traffic");
            end
            traffic_accesses++;
            traffic_busy = 1'b0;
            repeat (random_below(6)) @(posedge axi_aclk);
        end
    endtask

    task automatic start_traffic(input bit writes);
        traffic_writes = writes;
        traffic_on = 1'b1;
        fork
            background_traffic();
        join_none
    endtask

    task automatic stop_traffic();
        traffic_on = 1'b0;
        while (traffic_busy)
            @(posedge axi_aclk);
    endtask

    // ------------------------------------------------------------------------
    // Utterances
    // ------------------------------------------------------------------------

    bit hold_end = 1'b0;

    task automatic poll_status(input logic [31:0] wanted, input longint limit_cycles, output logic [31:0] status);
        longint limit;
        limit = cycle + limit_cycles;
        do begin
            read_register(ADDR_STATUS, status);
            if (status !== wanted)
                repeat (8) @(posedge axi_aclk);
        end while (status !== wanted && cycle < limit);
    endtask

    task automatic start_utterance(input int utterance);
        logic [31:0] status;
        string       what;

        what = $sformatf("utterance %0d start", utterance);
        write_expect(ADDR_CONTROL, 32'h1, OKAY, what);
        poll_status(STATUS_ACTIVE, 4000, status);
        if (status !== STATUS_ACTIVE)
            fail($sformatf("%s: STATUS reads 0x%08h after START, expected ACTIVE", what, status));
        read_expect(ADDR_FRAMES, 32'h0, OKAY, what);
        read_expect(ADDR_LM_MISSES, 32'h0, OKAY, what);
        read_expect(ADDR_EVICTIONS, 32'h0, OKAY, what);
        read_expect(ADDR_TOKENS, 32'h0, OKAY, what);
    endtask

    task automatic wait_done(input int utterance);
        logic [31:0] status;
        longint      limit;
        string       what;

        what = $sformatf("utterance %0d end", utterance);
        limit = cycle + 60000 + longint'(utterance_frames[utterance]) * 8000;
        do begin
            read_register(ADDR_STATUS, status);
            if (!(status inside {STATUS_ACTIVE, STATUS_PENDING, STATUS_DONE}))
                fail($sformatf("%s: STATUS reads 0x%08h after END", what, status));
            if (status !== STATUS_DONE)
                repeat (16) @(posedge axi_aclk);
        end while (status !== STATUS_DONE && cycle < limit);
        if (status !== STATUS_DONE) begin
            fail($sformatf("%s: DONE not set within %0d cycles of END", what,
                           60000 + utterance_frames[utterance] * 8000));
            finish_run();
        end

        wait_entries(utterance_end_entry[utterance], what);
        check_traceback(utterance, what);
        read_expect(ADDR_STATUS, STATUS_DONE, OKAY, what);
        read_expect(ADDR_FRAMES, 32'(utterance_frames[utterance]), OKAY, what);
        read_expect(ADDR_TOKENS, 32'(utterance_scan_tokens[utterance]), OKAY, what);
    endtask

    function automatic logic [31:0] end_command(input int frames);
        return {16'(frames), 16'h0002};
    endfunction

    task automatic end_utterance(input int utterance);
        write_expect(ADDR_CONTROL, end_command(utterance_frames[utterance]), OKAY,
                     $sformatf("utterance %0d end", utterance));
        wait_done(utterance);
    endtask

    task automatic run_utterance(input int utterance);
        start_utterance(utterance);
        send_frames(utterance_first_frame[utterance], utterance_frames[utterance]);
        while (hold_end)
            @(posedge clk);
        end_utterance(utterance);
    endtask

    task automatic final_checks();
        logic [31:0] evictions;

        read_expect(ADDR_LM_MISSES, meta[4], OKAY, "final status");
        read_register(ADDR_EVICTIONS, evictions);
        if (evictions[31:16] != 0 || evictions < meta[5] || evictions > meta[6])
            fail($sformatf("final status: EVICTIONS reads %0d, expected %0d to %0d", evictions, meta[5], meta[6]));
        read_expect(ADDR_FRAMES, meta[7], OKAY, "final status");
        read_expect(ADDR_TOKENS, meta[8], OKAY, "final status");
        read_expect(ADDR_STATUS, STATUS_DONE, OKAY, "final status");
        read_expect(ADDR_ID, id_expected, OKAY, "final status");
        check_config("final status");
        end_counts("end of run", entry_count);
    endtask

    // Entries of the last utterance, and each transfer counted once
    task automatic end_counts(input string what, input int entries);
        wait_entries(entries, what);
        repeat (300) @(posedge clk);
        if (lat_index != entries)
            fail($sformatf("%s: %0d lattice entries received, %0d expected", what, lat_index, entries));
        if (monitor_write_responses != answered_writes)
            fail($sformatf("%s: %0d write responses on the port, %0d writes answered", what,
                           monitor_write_responses, answered_writes));
        if (monitor_read_responses != answered_reads)
            fail($sformatf("%s: %0d read responses on the port, %0d reads answered", what,
                           monitor_read_responses, answered_reads));
        if (monitor_lattice_entries != lat_received)
            fail($sformatf("%s: %0d lattice transfers on the port, %0d taken by the scoreboard", what,
                           monitor_lattice_entries, lat_received));
        if (monitor_score_beats != beats_sent)
            fail($sformatf("%s: %0d score transfers on the port, %0d beats sent", what, monitor_score_beats,
                           beats_sent));
    endtask

    task automatic prepare();
        power_on_reset();
        check_identity();
        check_config("after reset");
        check_core_idle("after reset");
        load_model();
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_plain();
        prepare();
        check_model(1'b0, "read-back");
        for (int u = 0; u < utterance_count; u++)
            run_utterance(u);
        final_checks();
    endtask

    // Both lanes and the LM unit on the same set controllers, keys and
    // lexicon memories. The lattice and status registers check the outcome,
    // and every cover point must be reached.
    task automatic run_lanes();
        run_plain();
        check_cover("lanes");
    endtask

    task automatic run_noisy();
        require_final_token = 1'b1;
        run_plain();
    endtask

    // END of 0 against a frame that completes on its own. The first step
    // takes the last beat of the one-frame utterance's frame after END's
    // response, and each further step one clk cycle earlier, from eight
    // cycles after END is taken to well before it. END taken ahead of the
    // start gets OKAY, and so does END in the cycle in which the start is
    // decided, which cancels it. Either way the utterance has no frame and
    // the frame is held for the next one. Once the frame has started, END of
    // 0 gets SLVERR and the frame belongs to this utterance.
    task automatic end_at_frame_start();
        logic [1:0] response;
        bit         answered;
        realtime    beat_time;
        int         frame;
        int         lead;
        int         held;
        int         refused;
        int         received;

        frame = utterance_first_frame[2];
        held = 0;
        refused = 0;
        lead = 34;
        while (refused < 3 && lead >= 0) begin
            received = lat_received;
            write_expect(ADDR_CONTROL, 32'h1, OKAY, "START before END at a frame start");
            repeat (400) @(posedge clk);
            @(posedge clk);
            send_beats(frame, 0, 127);
            stop_scores();
            repeat (20) @(posedge clk);

            @(posedge axi_aclk);
            fork
                begin
                    repeat (8) @(posedge axi_aclk);
                    axi_write(ADDR_CONTROL, end_command(0), 4'hF, response, answered);
                end
                begin
                    repeat (lead) @(posedge clk);
                    send_beat(score_list[frame * 128 + 127], 1'b1);
                    beat_time = $realtime;
                    stop_scores();
                end
            join

            if (lat_received != received)
                fail("END at a frame start: lattice entries arrived before END was answered");
            if (!answered || !(response inside {OKAY, SLVERR})) begin
                fail($sformatf("END of 0 at a frame start got %s", answered ? response_name(response) : "no response"));
                return;
            end
            note($sformatf("utterance: last beat taken %0d clk cycles after END, END of 0 %s",
                           longint'((beat_time - last_write_accept_time) * 1000.0) / (2 * half_ps),
                           response_name(response)));

            if (response == OKAY) begin
                if (refused > 0)
                    fail("END of 0 got OKAY with the last beat taken earlier than for a refused END");
                held++;
                lat_index = utterance_first_entry[3];
                wait_done(3);
                lat_index = utterance_first_entry[2];
                start_utterance(2);
                end_utterance(2);
            end else begin
                if (last_write_answer_time < beat_time)
                    fail("END of 0 got SLVERR before the last beat of the frame was taken");
                refused++;
                lat_index = utterance_first_entry[2];
                end_utterance(2);
            end
            lead = lead > 24 ? 24 : lead - 1;
        end

        note($sformatf("utterance: END of 0 at a frame start kept the frame held %0d times and was refused %0d times",
                       held, refused));
        if (held == 0 || refused < 3)
            fail("utterance: the steps did not span the frame start, both responses expected");
    endtask

    // The score input takes a beat every other clk cycle, in a phase set by
    // the core reset release, and END is taken on an axi_aclk edge. The steps
    // are therefore run twice, the second time after a release one clk cycle
    // later, so that the start can be decided in the cycle before END and in
    // the cycle of END.
    task automatic end_at_frame_start_both_phases();
        end_at_frame_start();
        end_counts("END at a frame start", utterance_end_entry[2]);

        core_reset_assert();
        repeat (6) @(posedge axi_aclk);
        @(posedge axi_aclk);
        @(posedge clk);
        settle();
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release_cycle = axi_cycle;
        repeat (20) @(posedge axi_aclk);
        note("utterance: core reset released in the second clk cycle of an axi_aclk cycle");
        end_at_frame_start();
        end_counts("END at a frame start", utterance_end_entry[2]);

        if (!cover_counted)
            $display("COVER not counted: this build has no cover wrapper, so utterance checks the outcome only");
        else begin
            $display("COVER start_cancelled %0d", cover_cancelled);
            $display("COVER start_held_by_end %0d", cover_held_by_end);
            if (cover_cancelled == 0)
                fail("utterance: END never fell in the cycle after a start was decided (cover point start_cancelled)");
            if (cover_held_by_end == 0)
                fail("utterance: END never fell in the cycle in which a start would be decided (cover point start_held_by_end)");
        end
    endtask

    // END at three points of the score stream: (a) before the frames of the
    // utterance have arrived, (b) with the first frame of the next utterance
    // already complete in the block, and (c) with a count of 0. The frame
    // held through (c) then starts the next utterance, and END of 0 meets a
    // frame start.
    task automatic run_end_count();
        int first_part;

        if (utterance_count < 4 || utterance_frames[0] < 2 || utterance_frames[2] != 1 || utterance_frames[3] != 0) begin
            fail("utterance: the case needs four utterances, of at least 2, any, 1 and 0 frames");
            finish_run();
        end
        prepare();
        check_model(1'b0, "read-back");

        start_utterance(0);
        first_part = utterance_frames[0] / 2;
        send_frames(utterance_first_frame[0], first_part);
        write_expect(ADDR_CONTROL, end_command(utterance_frames[0]), OKAY, "END before the frames arrived");
        read_expect(ADDR_STATUS, STATUS_PENDING, OKAY, "END before the frames arrived");
        repeat (3000) @(posedge clk);
        read_expect(ADDR_STATUS, STATUS_PENDING, OKAY, "end scan waits for the frames of the count");
        send_frames(utterance_first_frame[0] + first_part, utterance_frames[0] - first_part);
        wait_done(0);

        // The scan of a frame takes at least 512 cycles and the next frame
        // arrives in 256, so END is taken before that frame can start.
        start_utterance(1);
        send_frames(utterance_first_frame[1], utterance_frames[1]);
        send_frames(utterance_first_frame[2], 1);
        write_expect(ADDR_CONTROL, end_command(utterance_frames[1]), OKAY, "END with the next frame held");
        wait_done(1);

        start_utterance(2);
        send_frames(utterance_first_frame[2] + 1, utterance_frames[2] - 1);
        end_utterance(2);

        // END of 0 during the store clear, with a complete frame held. The
        // frame could start in the first cycle after the start token is
        // inserted, and must stay held for the next utterance.
        send_frames(utterance_first_frame[0], 1);
        write_expect(ADDR_CONTROL, 32'h1, OKAY, "utterance 3 start with a frame held");
        write_expect(ADDR_CONTROL, end_command(0), OKAY, "END of 0 during the store clear");
        wait_done(3);
        final_checks();

        // The frame held through that END starts the next utterance
        lat_index = utterance_first_entry[0];
        start_utterance(0);
        send_frames(utterance_first_frame[0] + 1, utterance_frames[0] - 1);
        end_utterance(0);

        end_at_frame_start_both_phases();
    endtask

    task automatic run_workload();
        int     first;
        int     last;
        int     window_start;
        int     window_end;
        longint span;

        run_plain();

        first = int'(meta[9]);
        last = int'(meta[10]);
        window_start = -1;
        window_end = -1;
        for (int i = 1; i < utterance_end_entry[0]; i += 2) begin
            if (lat_list[i - 1][31:30] == 2'd1) begin
                if (first > 0 && int'(lat_list[i][31:16]) == first - 1)
                    window_start = i;
                if (first == 0 && int'(lat_list[i][31:16]) == 0)
                    window_start = i;
                if (int'(lat_list[i][31:16]) == last)
                    window_end = i;
            end
        end
        if (window_start < 0 || window_end <= window_start || last < first || last >= utterance_frames[0])
            fail($sformatf("workload: throughput window %0d to %0d has no frame records in the case", first, last));
        else begin
            span = entry_cycle[window_end] - entry_cycle[window_start];
            if (first > 0)
                span = (span + longint'(last - first + 1) / 2) / longint'(last - first + 1);
            else
                span = (span + longint'(last - first) / 2) / longint'(last - first);
            note($sformatf("workload: frames %0d to %0d took %0d cycles", first, last,
                           entry_cycle[window_end] - entry_cycle[window_start]));
            $display("FIGURE frame_cycles %0d", span);
            $display("FIGURE lanes %0d", lanes);
        end
    endtask

    task automatic run_backpressure();
        axi_random = 1'b1;
        score_random = 1'b1;
        lat_ready_mode = READY_RANDOM;
        prepare();
        check_model(1'b0, "read-back");
        start_traffic(1'b1);
        for (int u = 0; u < utterance_count; u++)
            run_utterance(u);
        stop_traffic();
        final_checks();
        if (address_first_writes == 0 || data_first_writes == 0)
            fail($sformatf("backpressure: %0d writes with the address first and %0d with the data first, both orders needed",
                           address_first_writes, data_first_writes));
        if (traffic_accesses < 20)
            fail($sformatf("backpressure: only %0d background accesses", traffic_accesses));
        note($sformatf("backpressure: %0d writes address first, %0d data first, %0d background accesses",
                       address_first_writes, data_first_writes, traffic_accesses));
    endtask

    // The buffer holds 256 records. The decoder counts as stalled when FRAMES
    // has not moved for several thousand cycles with scores waiting.
    task automatic run_lattice_full();
        logic [31:0] frames_before;
        logic [31:0] frames_after;
        logic [31:0] status;
        int          records;
        longint      limit;

        records = utterance_end_entry[0] / 2;
        if (records <= 256)
            fail($sformatf("lattice_full: the first utterance has %0d records, it cannot fill the 256-record buffer",
                           records));
        prepare();
        check_model(1'b0, "read-back");
        start_utterance(0);
        lat_ready_mode = READY_LOW;
        hold_end = 1'b1;
        fork
            begin
                send_frames(utterance_first_frame[0], utterance_frames[0]);
            end
            begin
                repeat (4000) @(posedge clk);
                limit = cycle + 200000;
                read_register(ADDR_FRAMES, frames_after);
                do begin
                    frames_before = frames_after;
                    repeat (3000) @(posedge clk);
                    read_register(ADDR_FRAMES, frames_after);
                end while (frames_after !== frames_before && cycle < limit);
                read_register(ADDR_STATUS, status);
                if (frames_after !== frames_before || status !== STATUS_ACTIVE
                        || frames_after >= 32'(utterance_frames[0]))
                    fail($sformatf("lattice_full: decoder did not stall with lat_ready low (FRAMES %0d then %0d, STATUS 0x%08h)",
                                   frames_before, frames_after, status));
                else if (!lat_valid)
                    fail("lattice_full: lat_valid is low while the decoder is stalled");
                else
                    note($sformatf("lattice_full: decoder stalled at FRAMES %0d, %0d entries taken", frames_after,
                                   lat_index));
                if (lat_index != 0)
                    fail($sformatf("lattice_full: %0d entries taken while lat_ready was held low", lat_index));
                repeat (2000) @(posedge clk);
                lat_ready_mode = READY_HIGH;
                hold_end = 1'b0;
            end
        join
        while (hold_end)
            @(posedge clk);
        end_utterance(0);
        for (int u = 1; u < utterance_count; u++)
            run_utterance(u);
        final_checks();
    endtask

    // Discarded frames must leave the lattice exactly as the case gives it
    task automatic run_framing();
        prepare();
        check_model(1'b0, "read-back");
        for (int u = 0; u < utterance_count; u++) begin
            start_utterance(u);
            @(posedge clk);
            for (int f = utterance_first_frame[u]; f < utterance_first_frame[u] + utterance_frames[u]; f++) begin
                if (f == utterance_first_frame[u]) begin
                    for (int b = 0; b < 37; b++)
                        send_beat({random32(), random32()}, b == 36);
                    send_beat({random32(), random32()}, 1'b1);
                end
                if (f == utterance_first_frame[u] + 1 || utterance_frames[u] == 1) begin
                    for (int b = 0; b < 133; b++)
                        send_beat({random32(), random32()}, b == 132);
                    for (int b = 0; b < 128; b++)
                        send_beat({random32(), random32()}, 1'b0);
                    send_beat({random32(), random32()}, 1'b1);
                end
                send_beats(f, 0, 128);
            end
            stop_scores();
            end_utterance(u);
        end
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Core reset in mid-frame and mid-record
    // ------------------------------------------------------------------------

    bit remainder_sent = 1'b0;

    // Reads of a loaded lexicon word from the first cycle after the release.
    // Each answer is SLVERR with 0 or OKAY with the loaded value, SLVERR
    // never follows OKAY, and a read that starts in the fifth cycle or later
    // is served.
    task automatic access_after_core_reset(input int word);
        logic [31:0] data;
        logic [1:0]  response;
        bit          answered;
        int          slverr_count;
        int          okay_count;
        longint      start_cycle;

        slverr_count = 0;
        okay_count = 0;
        start_cycle = core_release_cycle;
        while ((okay_count < 3 || start_cycle < core_release_cycle + CORE_UP_CYCLES) && slverr_count < 20) begin
            axi_read(LEXICON_BASE + 16'(word * 8), data, response, answered);
            start_cycle = read_start_cycle;
            if (!answered)
                fail("access after the core reset got no response");
            else if (response == SLVERR) begin
                if (data != 0)
                    fail($sformatf("SLVERR read after the core reset returned 0x%08h", data));
                if (okay_count > 0)
                    fail("lexicon read after the core reset got SLVERR after an OKAY");
                if (start_cycle >= core_release_cycle + CORE_UP_CYCLES)
                    fail($sformatf("lexicon read started %0d axi_aclk cycles after the core reset got SLVERR",
                                   start_cycle - core_release_cycle));
                slverr_count++;
            end else if (response == OKAY) begin
                if (data !== lexicon_shadow[word][31:0])
                    fail($sformatf("lexicon word %0d reads 0x%08h after the core reset, loaded 0x%08h", word, data,
                                   lexicon_shadow[word][31:0]));
                if (okay_count == 0)
                    note($sformatf("reset_core: first OKAY for a read started %0d cycles after the release, %0d SLVERR before",
                                   start_cycle - core_release_cycle, slverr_count));
                okay_count++;
            end else
                fail($sformatf("lexicon read after the core reset got %s", response_name(response)));
        end
        if (okay_count == 0)
            fail($sformatf("core resources still answer SLVERR after %0d reads following the core reset",
                           slverr_count));
    endtask

    // END of 2048 before any frame. The decoder must wait for the frames,
    // and the core reset of the next check ends the utterance.
    task automatic end_count_waits();
        write_expect(ADDR_CONTROL, 32'h1, OKAY, "START before END of 2048");
        write_expect(ADDR_CONTROL, end_command(2048), OKAY, "END of 2048");
        repeat (2000) @(posedge clk);
        read_expect(ADDR_STATUS, STATUS_PENDING, OKAY, "END of 2048 with no frame sent");
        read_expect(ADDR_FRAMES, 32'h0, OKAY, "END of 2048 with no frame sent");
    endtask

    // A model read answered OKAY must carry the memory word, even when the
    // core reset cuts it, so the reset falls at every cycle of the access
    task automatic read_cut_by_core_reset();
        logic [31:0] data;
        logic [1:0]  response;
        bit          answered;
        int          word;
        int          okay_count;
        int          slverr_count;

        word = -1;
        foreach (lexicon_loaded[w])
            if (word < 0 && lexicon_loaded[w] && lexicon_shadow[w][31:0] != 0)
                word = w;
        if (word < 0) begin
            fail("reset_core: the case has no lexicon word with a nonzero low half");
            return;
        end

        okay_count = 0;
        slverr_count = 0;
        for (int delay = 0; delay < 12; delay++) begin
            fork
                axi_read(LEXICON_BASE + 16'(word * 8), data, response, answered);
                begin
                    @(posedge axi_aclk iff (axi_arvalid && axi_arready));
                    repeat (delay) @(posedge clk);
                    core_reset_assert();
                end
            join

            if (!answered)
                fail($sformatf("lexicon read cut by a core reset %0d cycles after AR got no response", delay));
            else if (response == SLVERR) begin
                if (data != 0)
                    fail($sformatf("SLVERR lexicon read cut by a core reset returned 0x%08h", data));
                slverr_count++;
            end else if (response == OKAY) begin
                if (data !== lexicon_shadow[word][31:0])
                    fail($sformatf("lexicon word %0d reads 0x%08h with OKAY, cut by a core reset %0d cycles after AR, loaded 0x%08h",
                                   word, data, delay, lexicon_shadow[word][31:0]));
                okay_count++;
            end else
                fail($sformatf("lexicon read cut by a core reset got %s", response_name(response)));

            repeat (4) @(posedge axi_aclk);
            core_reset_release();
            access_after_core_reset(word);
        end
        note($sformatf("reset_core: %0d cut lexicon reads answered OKAY, %0d SLVERR", okay_count, slverr_count));
        if (okay_count == 0 || slverr_count == 0)
            fail("reset_core: the resets did not span the lexicon read, both responses expected");
    endtask

    // A lexicon write cut by a core reset at fourteen successive clk phases,
    // from acceptance at the fourth axi_aclk edge after the fall to acceptance
    // well before it. One of them commits in the loader at the second core
    // edge after the fall. An access accepted at the third edge or later must
    // get SLVERR and have no effect. One accepted earlier may take effect or
    // not, but only as a whole 64-bit word with its staged low half.
    task automatic write_cut_by_core_reset();
        logic [1:0]  response;
        bit          answered;
        logic [63:0] prior;
        logic [63:0] found;
        logic [63:0] wanted;
        logic [15:0] address;
        int          word;
        int          spare;
        int          accepted;
        int          appeared;
        bit          second_cycle;
        int          effect_count;
        int          none_count;

        spare = unused_lexicon_word(1);
        word = first_loaded_lexicon_word();
        if (spare < 0 || word < 0) begin
            fail("reset_core: the case leaves no second spare lexicon word");
            return;
        end
        address = LEXICON_BASE + 16'(spare * 8);
        prior = 64'h0BAD_0001_0BAD_0000;
        write_expect(address, prior[31:0], OKAY, "word before the cut writes");
        write_expect(address + 16'h4, prior[63:32], OKAY, "word before the cut writes");

        effect_count = 0;
        none_count = 0;
        for (int delay = 0; delay < 14; delay++) begin
            wanted = {32'h5EED_0000 | 32'(delay), 32'hC0DE_0000 | 32'(delay)};
            write_expect(address, wanted[31:0], OKAY, "low half before the cut write");

            @(posedge axi_aclk);
            fork
                begin
                    repeat (3) @(posedge axi_aclk);
                    axi_write(address + 16'h4, wanted[63:32], 4'hF, response, answered);
                end
                begin
                    repeat (delay) @(posedge clk);
                    core_reset_assert();
                end
            join

            accepted = axi_edges_between(core_fall_time, last_write_accept_time);
            appeared = axi_edges_between(core_fall_time, last_write_answer_time) - 1;
            second_cycle = ((longint'(core_fall_time * 1000.0) - half_ps) % (4 * half_ps)) >= 2 * half_ps;
            repeat (4) @(posedge axi_aclk);
            core_reset_release();
            access_after_core_reset(word);

            read_register(address, found[31:0]);
            read_register(address + 16'h4, found[63:32]);
            note($sformatf("reset_core: write cut, fall in clk cycle %0d, accepted at edge %0d, %s at edge %0d, word %s",
                           second_cycle ? 2 : 1, accepted, answered ? response_name(response) : "no response", appeared,
                           found === wanted ? "written" : found === prior ? "unchanged" : "corrupted"));

            if (!answered)
                fail($sformatf("write cut by a core reset (accepted at edge %0d after the fall) got no response",
                               accepted));
            else if (response != OKAY && response != SLVERR)
                fail($sformatf("write cut by a core reset got %s", response_name(response)));
            else if (accepted >= 3 && response != SLVERR)
                fail($sformatf("write accepted at edge %0d after rst_n fell got %s, expected SLVERR", accepted,
                               response_name(response)));
            if (found !== wanted && found !== prior)
                fail($sformatf("lexicon word %0d reads 0x%016h after a write cut by a core reset (accepted at edge %0d), expected 0x%016h or 0x%016h",
                               spare, found, accepted, prior, wanted));
            else if (found === wanted && accepted >= 3)
                fail($sformatf("write accepted at edge %0d after rst_n fell took effect", accepted));
            if (answered && accepted < 3 && appeared > 5)
                fail($sformatf("write in flight at a core reset (accepted at edge %0d) was answered at edge %0d, after the fifth",
                               accepted, appeared));
            if (found === wanted)
                effect_count++;
            else
                none_count++;
            prior = found;
        end
        note($sformatf("reset_core: %0d cut writes took effect, %0d did not", effect_count, none_count));
        if (effect_count == 0 || none_count == 0)
            fail("reset_core: the resets did not span the commit of the lexicon write, both outcomes expected");
    endtask

    task automatic run_reset_core();
        int          spare;
        int          word;
        int          cut_frame;
        int          first_frame;
        longint      limit;

        prepare();
        check_model(1'b0, "read-back");
        spare = unused_lexicon_word(0);
        word = first_loaded_lexicon_word();
        if (spare < 0 || word < 0) begin
            fail("reset_core: the case leaves no spare lexicon word");
            finish_run();
        end

        // A staged low half that the core reset must clear
        write_expect(LEXICON_BASE + 16'(spare * 8), 32'hA5A5_0F0F, OKAY, "staging before the core reset");

        start_utterance(0);
        start_traffic(1'b0);
        lat_ready_mode = READY_CUT_RECORD;
        first_frame = utterance_first_frame[0];
        cut_frame = utterance_frames[0] >= 3 ? 2 : utterance_frames[0] - 1;
        @(posedge clk);
        for (int f = 0; f < cut_frame; f++)
            send_beats(first_frame + f, 0, 128);
        send_beats(first_frame + cut_frame, 0, 60);
        stop_scores();

        limit = cycle + 100000;
        while (!record_cut && cycle < limit)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (!record_cut || !lat_valid || !lat_last) begin
            fail("reset_core: no record was cut between its two entries before the reset");
            finish_run();
        end
        note($sformatf("reset_core: core reset with %0d entries taken and beat 60 of frame %0d next", lat_index,
                       cut_frame));

        core_reset_assert();
        remainder_sent = 1'b0;
        fork
            begin
                send_beats(first_frame + cut_frame, 60, 68);
                stop_scores();
                remainder_sent = 1'b1;
            end
        join_none

        // Accesses while the core is in reset, from the fifth cycle after the fall
        repeat (CORE_DOWN_CYCLES) @(posedge axi_aclk);
        read_expect(ADDR_STATUS, 32'h0, SLVERR, "core reset");
        read_expect(ADDR_FRAMES, 32'h0, SLVERR, "core reset");
        read_expect(ADDR_CONTROL, 32'h0, SLVERR, "core reset");
        read_expect(LEXICON_BASE + 16'(word * 8 + 4), 32'h0, SLVERR, "core reset");
        write_expect(ADDR_CONTROL, 32'h1, SLVERR, "START during the core reset");
        write_expect(LEXICON_BASE + 16'(word * 8), ~lexicon_shadow[word][31:0], SLVERR, "core reset");
        write_expect(LEXICON_BASE + 16'(word * 8 + 4), ~lexicon_shadow[word][63:32], SLVERR, "core reset");
        write_expect(BACKOFF_BASE, 32'h8001_0001, SLVERR, "core reset");
        read_expect(ADDR_ID, id_expected, OKAY, "core reset");
        write_config(ADDR_BEAM, beam_now);
        check_config("core reset");
        stop_traffic();
        if (score_ready || lat_valid)
            fail("reset_core: score_ready or lat_valid high during the core reset");
        lat_ready_mode = READY_HIGH;

        core_reset_release();
        access_after_core_reset(word);

        check_core_idle("after the core reset");
        check_model(1'b0, "after the core reset");
        check_lexicon_word(word, "after the core reset");
        write_expect(LEXICON_BASE + 16'(spare * 8 + 4), 32'h1234_5678, OKAY, "staging after the core reset");
        lexicon_shadow[spare] = {32'h1234_5678, 32'h0};
        check_lexicon_word(spare, "staging cleared by the core reset");

        limit = cycle + 20000;
        while (!remainder_sent && cycle < limit)
            @(posedge clk);
        if (!remainder_sent)
            fail("reset_core: the rest of the cut frame was not taken after the reset");

        start_traffic(1'b0);
        for (int u = 0; u < utterance_count; u++)
            run_utterance(u);
        stop_traffic();
        final_checks();

        // Core reset between frames: the first frame after the release is
        // sent with no beat before it and must be decoded
        note("reset_core: core reset between frames");
        core_reset_assert();
        repeat (6) @(posedge axi_aclk);
        core_reset_release();
        access_after_core_reset(word);
        run_utterance(0);
        wait_entries(utterance_end_entry[0], "after the reset between frames");
        repeat (300) @(posedge clk);
        if (lat_index != utterance_end_entry[0])
            fail($sformatf("after the reset between frames: %0d lattice entries received, the utterance has %0d",
                           lat_index, utterance_end_entry[0]));
        if (monitor_lattice_entries != lat_received)
            fail($sformatf("end of run: %0d lattice transfers on the port, %0d taken by the scoreboard",
                           monitor_lattice_entries, lat_received));
        if (monitor_score_beats != beats_sent)
            fail($sformatf("end of run: %0d score transfers on the port, %0d beats sent", monitor_score_beats,
                           beats_sent));

        end_count_waits();
        read_cut_by_core_reset();
        write_cut_by_core_reset();
    endtask

    // ------------------------------------------------------------------------
    // AXI reset during decoding
    // ------------------------------------------------------------------------

    // BEAM, START_STATE and LM_SEED are sampled in the cycle in which the
    // core takes START. Neither new values written right after START's
    // response nor an AXI reset that falls right after the slave takes START
    // may change the utterance.
    task automatic config_after_start();
        logic [1:0]  response;
        bit          answered;
        logic [31:0] status;
        int          other_lm;

        // Another LM state with a loaded back-off entry, since a walk from a
        // state with none would read an unwritten word in four-state runs
        other_lm = -1;
        foreach (backoff_loaded[state])
            if (other_lm < 0 && backoff_loaded[state] && 8'(state) != loaded_start[23:16])
                other_lm = state;
        if (other_lm < 0) begin
            fail("reset_axi: the case loads the back-off entry of one LM state only");
            return;
        end

        lat_index = 0;
        write_expect(ADDR_CONTROL, 32'h1, OKAY, "START before the configuration writes");
        write_config(ADDR_BEAM, loaded_beam >> 2);
        write_config(ADDR_START_STATE, {8'h00, 8'(other_lm), loaded_start[15:0]});
        write_config(ADDR_LM_SEED, loaded_seed ^ 32'h0000_0155);
        check_config("configuration written after START");
        send_frames(utterance_first_frame[0], utterance_frames[0]);
        end_utterance(0);
        utterance_status("configuration written after START");
        restore_config();

        lat_index = 0;
        fork
            axi_write(ADDR_CONTROL, 32'h1, 4'hF, response, answered);
            begin
                @(posedge axi_aclk iff (axi_awvalid && axi_awready && axi_wvalid && axi_wready));
                settle();
                axi_reset_fall();
            end
        join
        note("reset_axi: AXI reset a quarter cycle after the slave took START");
        repeat (6) @(posedge axi_aclk);
        axi_reset_release();
        check_config("AXI reset right after START");
        read_register(ADDR_STATUS, status);
        if (status !== STATUS_ACTIVE) begin
            fail($sformatf("reset_axi: STATUS reads 0x%08h after START cut by an AXI reset, the sampling at START was not reached",
                           status));
            return;
        end
        send_frames(utterance_first_frame[0], utterance_frames[0]);
        end_utterance(0);
        utterance_status("AXI reset right after START");
        restore_config();
        check_config("configuration restored");
    endtask

    task automatic utterance_status(input string what);
        logic [31:0] evictions;
        read_expect(ADDR_LM_MISSES, meta[4], OKAY, what);
        read_register(ADDR_EVICTIONS, evictions);
        if (evictions[31:16] != 0 || evictions < meta[5] || evictions > meta[6])
            fail($sformatf("%s: EVICTIONS reads %0d, expected %0d to %0d", what, evictions, meta[5], meta[6]));
    endtask

    task automatic run_reset_axi();
        logic [1:0]  response;
        bit          answered;
        int          total_beats;
        longint      limit;

        prepare();
        check_model(1'b0, "read-back");
        if (utterance_frames[0] < 3)
            fail("reset_axi: the first utterance needs at least three frames");
        total_beats = utterance_frames[0] * 128;
        start_utterance(0);
        start_traffic(1'b0);
        hold_end = 1'b1;
        fork
            send_frames(utterance_first_frame[0], utterance_frames[0]);
            begin
                // First reset: read response held
                while (beats_sent < 128 + 40)
                    @(posedge clk);
                hold_rready = 1'b1;
                limit = cycle + 4000;
                do
                    @(posedge axi_aclk);
                while (!(axi_rvalid && !axi_rready) && cycle < limit);
                repeat (3) @(posedge axi_aclk);
                if (!axi_rvalid || axi_rready)
                    fail("reset_axi: no read response was held before the first reset");
                note("reset_axi: AXI reset with a read response held");
                axi_reset_assert();
                hold_rready = 1'b0;
                stop_traffic();
                repeat (6) @(posedge axi_aclk);
                axi_reset_release();
                read_expect(ADDR_BEAM, BEAM_DEFAULT, OKAY, "first access after the AXI reset");
                note($sformatf("reset_axi: the first access, valid from the first edge after the rise, was taken at edge %0d",
                               last_read_address_cycle - axi_release_cycle + 1));
                read_expect(ADDR_START_STATE, 32'h0, OKAY, "after the AXI reset");
                read_expect(ADDR_LM_SEED, 32'h0, OKAY, "after the AXI reset");
                read_expect(ADDR_ID, id_expected, OKAY, "after the AXI reset");
                read_expect(ADDR_STATUS, STATUS_ACTIVE, OKAY, "after the AXI reset");

                // Second reset: write data held back
                start_traffic(1'b0);
                while (beats_sent < total_beats - 100)
                    @(posedge clk);
                force_data_gap = 30;
                fork
                    axi_write(ADDR_BEAM, loaded_beam, 4'hF, response, answered);
                join_none
                repeat (10) @(posedge axi_aclk);
                if (u_monitor.address_writes != u_monitor.write_responses + 1
                        || u_monitor.data_writes != u_monitor.write_responses)
                    fail("reset_axi: the write address was not taken ahead of its data before the second reset");
                note($sformatf("reset_axi: AXI reset with a write address taken and its data held, %0d beats sent",
                               beats_sent));
                axi_reset_assert();
                force_data_gap = -1;
                stop_traffic();
                repeat (5) @(posedge axi_aclk);
                axi_reset_release();
                write_config(ADDR_LM_SEED, loaded_seed);
                check_config("after the second AXI reset");
                if (answered)
                    fail("reset_axi: the write cut by the reset was answered");
                restore_config();
                check_config("configuration restored");
                start_traffic(1'b0);
                hold_end = 1'b0;
            end
        join
        while (hold_end)
            @(posedge clk);
        stop_traffic();
        end_utterance(0);
        for (int u = 1; u < utterance_count; u++)
            run_utterance(u);
        final_checks();

        if (utterance_count != 1)
            fail("reset_axi: the case needs one utterance, decoded again after START");
        else begin
            config_after_start();
            end_counts("configuration after START", entry_count);
        end
    endtask

    // ------------------------------------------------------------------------
    // AXI responses
    // ------------------------------------------------------------------------

    // With the write and the read taken in the same cycle the read must see
    // the new value. A read taken earlier may be served first.
    int write_first_checks = 0;

    task automatic write_read_together(input logic [31:0] value);
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        bit          write_answered;
        bit          read_answered;

        @(posedge axi_aclk);
        fork
            axi_write(ADDR_BEAM, value, 4'hF, write_response, write_answered);
            axi_read(ADDR_BEAM, data, read_response, read_answered);
        join
        if (!write_answered || !read_answered || write_response != OKAY || read_response != OKAY) begin
            fail("write and read together: an access failed");
            return;
        end
        beam_now = value & BEAM_MASK;
        if (last_write_pending_cycle <= last_read_address_cycle) begin
            write_first_checks++;
            if (data !== beam_now)
                fail($sformatf("write and read together: read returned 0x%08h, the write of 0x%08h was not served first",
                               data, beam_now));
        end
    endtask

    task automatic run_axi_errors();
        logic [15:0] unmapped [10] = '{16'h0028, 16'h003C, 16'h0100, 16'h1000, 16'h1FFC, 16'h5400, 16'h5FFC,
                                       16'h6000, 16'h8000, 16'hFFFC};
        logic [15:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES, ADDR_LM_MISSES, ADDR_EVICTIONS,
                                       ADDR_TOKENS};
        logic [3:0]  strobes [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
        int          spare [3];
        int          word;
        int          entry;
        int          state;
        int          last_frame;
        logic [31:0] status;
        logic [31:0] frames;
        longint      limit;

        power_on_reset();
        check_identity();
        check_config("after reset");
        check_core_idle("after reset");

        // Field widths and ignored address bits
        write_config(ADDR_BEAM, 32'hFFFF_FFFF);
        write_config(ADDR_START_STATE, 32'hFFFF_FFFF);
        write_config(ADDR_LM_SEED, 32'hFFFF_FFFF);
        check_config("unlisted bits");
        write_expect(ADDR_BEAM | 16'h3, 32'h0000_1234, OKAY, "address bits 1:0");
        beam_now = 32'h1234;
        read_expect(ADDR_BEAM | 16'h1, 32'h1234, OKAY, "address bits 1:0");
        read_expect(ADDR_ID | 16'h2, id_expected, OKAY, "address bits 1:0");

        // Partial strobes
        foreach (strobes[i])
            write_strobes_expect(ADDR_BEAM, 32'h0000_ABCD, strobes[i], SLVERR, "partial strobes");
        write_strobes_expect(BACKOFF_BASE, 32'h8000_0001, 4'h3, SLVERR, "partial strobes");
        check_config("after partial strobes");

        // Read-only registers and unmapped addresses
        foreach (read_only[i])
            write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR, "read-only register");
        read_expect(ADDR_ID, id_expected, OKAY, "after read-only writes");
        check_core_idle("after read-only writes");
        foreach (unmapped[i]) begin
            write_expect(unmapped[i], 32'h5A5A_5A5A, SLVERR, "unmapped address");
            read_expect(unmapped[i], 32'h0, SLVERR, "unmapped address");
        end

        // Commands while idle
        write_expect(ADDR_CONTROL, 32'h3, SLVERR, "START and END together");
        write_expect(ADDR_CONTROL, 32'h2, SLVERR, "END while idle");
        write_expect(ADDR_CONTROL, 32'h0, OKAY, "CONTROL write of 0");
        write_expect(ADDR_CONTROL, 32'hFFFF_FFFC, OKAY, "CONTROL unlisted bits");
        read_expect(ADDR_CONTROL, 32'h0, OKAY, "CONTROL read");
        check_core_idle("after idle commands");

        load_model();
        check_config("after load");
        check_model(1'b1, "complete read-back");

        // 64-bit staging, shared by both windows
        foreach (spare[i])
            spare[i] = unused_lexicon_word(i);
        entry = 7;
        if (spare[2] < 0) begin
            fail("axi_errors: the case leaves fewer than three spare lexicon words");
            finish_run();
        end
        write_expect(LEXICON_BASE + 16'(spare[0] * 8), 32'h1111_0000, OKAY, "staging");
        write_expect(LEXICON_BASE + 16'(spare[0] * 8 + 4), 32'h2222_0000, OKAY, "staging");
        lexicon_shadow[spare[0]] = {32'h2222_0000, 32'h1111_0000};
        write_expect(LEXICON_BASE + 16'(spare[1] * 8), 32'h3333_0000, OKAY, "staging");
        write_expect(LEXICON_BASE + 16'(spare[1] * 8), 32'h4444_0000, OKAY, "staging");
        write_expect(LEXICON_BASE + 16'(spare[1] * 8 + 4), 32'h5555_0000, OKAY, "staging");
        lexicon_shadow[spare[1]] = {32'h5555_0000, 32'h4444_0000};
        write_expect(LM_ARCS_BASE + 16'(entry * 8), 32'h6666_0000, OKAY, "staging");
        write_expect(LEXICON_BASE + 16'(spare[2] * 8 + 4), 32'h7777_0000, OKAY, "staging");
        lexicon_shadow[spare[2]] = {32'h7777_0000, 32'h6666_0000};
        check_lexicon_word(spare[0], "staging");
        check_lexicon_word(spare[1], "staging");
        check_lexicon_word(spare[2], "staging shared by the windows");
        check_lm_entry(entry, "low half staged only");
        write_expect(LEXICON_BASE + 16'(spare[0] * 8), 32'h8888_0000, OKAY, "staging");

        // Model access and commands while decoding
        word = first_loaded_lexicon_word();
        state = 0;
        while (state < 255 && !backoff_loaded[state])
            state++;
        start_utterance(0);
        write_expect(ADDR_CONTROL, 32'h1, SLVERR, "START while ACTIVE");
        write_expect(ADDR_CONTROL, 32'h3, SLVERR, "both bits while ACTIVE");
        write_expect(LEXICON_BASE + 16'(word * 8), ~lexicon_shadow[word][31:0], SLVERR, "model write while ACTIVE");
        write_expect(LEXICON_BASE + 16'(word * 8 + 4), ~lexicon_shadow[word][63:32], SLVERR, "model write while ACTIVE");
        write_expect(LM_ARCS_BASE + 16'(entry * 8), 32'h9999_0000, SLVERR, "model write while ACTIVE");
        write_expect(LM_ARCS_BASE + 16'(entry * 8 + 4), 32'hFFFF_FFFF, SLVERR, "model write while ACTIVE");
        write_expect(BACKOFF_BASE + 16'(state * 4), ~backoff_shadow[state], SLVERR, "model write while ACTIVE");
        read_expect(LEXICON_BASE + 16'(word * 8), 32'h0, SLVERR, "model read while ACTIVE");
        read_expect(LM_ARCS_BASE + 16'(entry * 8 + 4), 32'h0, SLVERR, "model read while ACTIVE");
        read_expect(BACKOFF_BASE + 16'(state * 4), 32'h0, SLVERR, "model read while ACTIVE");

        // END waits while the last frame is incomplete
        last_frame = utterance_first_frame[0] + utterance_frames[0] - 1;
        @(posedge clk);
        for (int f = utterance_first_frame[0]; f < last_frame; f++)
            send_beats(f, 0, 128);
        send_beats(last_frame, 0, 88);
        stop_scores();

        // END with fewer frames than already started
        if (utterance_frames[0] < 2)
            fail("axi_errors: the first utterance needs at least two frames");
        else begin
            limit = cycle + 20000;
            do
                read_register(ADDR_FRAMES, frames);
            while (frames == 0 && cycle < limit);
            if (frames == 0)
                fail("axi_errors: no frame was decoded before END");
            else begin
                write_expect(ADDR_CONTROL, end_command(int'(frames) - 1), SLVERR, "END below the frames started");
                write_expect(ADDR_CONTROL, end_command(0), SLVERR, "END of 0 frames after a frame started");
                read_expect(ADDR_STATUS, STATUS_ACTIVE, OKAY, "refused END has no effect");
            end
        end
        write_expect(ADDR_CONTROL, end_command(utterance_frames[0]), OKAY, "END with the last frame incomplete");
        poll_status(STATUS_PENDING, 2000, status);
        if (status !== STATUS_PENDING)
            fail($sformatf("STATUS reads 0x%08h after END, expected ACTIVE and END_PENDING", status));
        write_expect(ADDR_CONTROL, 32'h2, SLVERR, "END while END_PENDING");
        write_expect(ADDR_CONTROL, 32'h1, SLVERR, "START while END_PENDING");
        repeat (500) @(posedge clk);
        read_expect(ADDR_STATUS, STATUS_PENDING, OKAY, "end scan waits for the frame boundary");
        send_beats(last_frame, 88, 40);
        stop_scores();
        wait_done(0);
        write_expect(ADDR_CONTROL, 32'h2, SLVERR, "END after DONE");

        // The refused accesses had no effect, staging included
        check_lexicon_word(word, "after refused writes");
        check_lm_entry(entry, "after refused writes");
        check_backoff_entry(state, "after refused writes");
        write_expect(LEXICON_BASE + 16'(spare[0] * 8 + 4), 32'h9999_0000, OKAY, "staging");
        lexicon_shadow[spare[0]] = {32'h9999_0000, 32'h8888_0000};
        check_lexicon_word(spare[0], "staging kept through refused writes");

        // Write and read presented together
        for (int i = 0; i < 4; i++)
            write_read_together(32'h0000_0100 + 32'(i * 16'h1111));
        if (write_first_checks == 0)
            fail("write and read together: the slave never held both at once, the order could not be checked");
        restore_config();

        for (int u = 1; u < utterance_count; u++)
            run_utterance(u);
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    initial begin
        $timeformat(-9, 1, " ns", 0);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        case_name = case_for_test(test_name);
        void'($value$plusargs("case=%s", case_name));
        random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 32'h1;
        wait (half_ps > 0);
        $display("Run %s on case %s, seed %0d, clk period %0d ps", test_name, case_name, seed, 2 * half_ps);
        read_case();

        case (test_name)
            "smoke", "tie", "backoff", "sets", "records":
                run_plain();
            "noisy":
                run_noisy();
            "lanes":
                run_lanes();
            "utterance":
                run_end_count();
            "workload":
                run_workload();
            "backpressure":
                run_backpressure();
            "lattice_full":
                run_lattice_full();
            "framing":
                run_framing();
            "reset_core":
                run_reset_core();
            "reset_axi":
                run_reset_axi();
            "axi_errors":
                run_axi_errors();
            default:
                fail({"unknown test ", test_name});
        endcase

        // A second case in the same run, decoded plainly
        if ($value$plusargs("then=%s", case_name)) begin
            stop_traffic();
            lat_ready_mode = READY_HIGH;
            require_final_token = case_name == "noisy";
            $display("Run %s continues on case %s", test_name, case_name);
            read_case();
            run_plain();
        end
        finish_run();
    end

endmodule
