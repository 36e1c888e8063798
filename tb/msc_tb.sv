// Cunninghamia-MSC testbench

`timescale 1ns / 1ps

module msc_tb;

    import msc_model::*;

    localparam string REVISION = "A";

    // Register map
    localparam logic [12:0] CTRL            = 13'h1000;
    localparam logic [12:0] STATUS          = 13'h1004;
    localparam logic [12:0] DEBLUR          = 13'h1008;
    localparam logic [12:0] SCALE           = 13'h100C;
    localparam logic [12:0] STEP            = 13'h1010;
    localparam logic [12:0] FLAT_THRESHOLD  = 13'h1014;
    localparam logic [12:0] CURVE_THRESHOLD = 13'h1018;
    localparam logic [12:0] EXPOSURES       = 13'h101C;
    localparam logic [12:0] FLAT_TILES      = 13'h1020;
    localparam logic [12:0] ERRORS          = 13'h1024;
    localparam logic [12:0] STALLS          = 13'h1028;
    localparam logic [12:0] CYCLES          = 13'h102C;
    localparam logic [12:0] OFFSET0         = 13'h1030;
    localparam logic [12:0] IRQ_STATUS      = 13'h103C;

    localparam logic [31:0] ENABLE           = 32'h1;
    localparam logic [31:0] NEW_SEQUENCE     = 32'h2;
    localparam logic [31:0] DONE_IRQ_ENABLE  = 32'h4;
    localparam logic [31:0] ERROR_IRQ_ENABLE = 32'h8;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] BUSY   = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ    = 2'b11;

    localparam int AHB_OKAY  = 0;
    localparam int AHB_ERROR = 1;
    localparam int AHB_LOST  = 2;
    localparam int AHB_TIMEOUT = 64;

    localparam realtime HOLD = 1.0;
    localparam int STROBE_CYCLES = 25000;
    localparam int READY_AFTER_RESET = 4;

    // A framing error aborts the exposure at most 4 cycles after its beat is taken
    // An exposure with no tile to send then ends at once, and enc_ready, a register,
    // follows one cycle later.
    localparam int ABORT_BOUND = 4 + 1;

    // Clocks and resets
    real     clk_period  = 12.0;
    real     hclk_period = 20.0;
    realtime minimum_reset = 96.0;
    logic    clk     = 0;
    logic    hclk    = 0;
    logic    rst_n /*verilator public_flat_rw*/   = 0;
    logic    hresetn /*verilator public_flat_rw*/ = 0;
    longint  cycle   = 0;

    // Drive the stream beats, the encoder port and m_out_tready half a clk period after the edge
    // Every cycle then has no time step of its own for them, which takes about 15% off the
    // run time. The inputs are captured at the next edge either way.
    realtime drive_delay = 6.0;

    // Stimulus
    // The driver procedures are class methods, and Verilator does not wake
    // the logic that reads a variable written from a class method. Marking
    // every driven input public_flat_rw makes those writes visible.
    logic [31:0] s_tile_tdata /*verilator public_flat_rw*/  = '0;
    logic        s_tile_tvalid /*verilator public_flat_rw*/ = 0;
    logic        s_tile_tready;
    logic        s_tile_tlast /*verilator public_flat_rw*/  = 0;
    logic [1:0]  s_tile_tuser /*verilator public_flat_rw*/  = '0;
    logic [31:0] s_ref_tdata /*verilator public_flat_rw*/   = '0;
    logic        s_ref_tvalid /*verilator public_flat_rw*/  = 0;
    logic        s_ref_tready;
    logic        s_ref_tlast /*verilator public_flat_rw*/   = 0;
    logic        s_ref_tuser /*verilator public_flat_rw*/   = 0;
    logic [47:0] enc_pos /*verilator public_flat_rw*/       = '0;
    logic        enc_valid /*verilator public_flat_rw*/     = 0;
    logic        enc_ready;
    logic [15:0] m_out_tdata;
    logic        m_out_tvalid;
    logic        m_out_tready /*verilator public_flat_rw*/  = 1;
    logic        m_out_tlast;
    logic [3:0]  m_out_tuser;
    logic        ahb_hsel /*verilator public_flat_rw*/      = 0;
    logic [12:0] ahb_haddr /*verilator public_flat_rw*/     = '0;
    logic [1:0]  ahb_htrans /*verilator public_flat_rw*/    = IDLE;
    logic        ahb_hwrite /*verilator public_flat_rw*/    = 0;
    logic [2:0]  ahb_hsize /*verilator public_flat_rw*/     = 3'd2;
    logic [2:0]  ahb_hburst /*verilator public_flat_rw*/    = '0;
    logic [3:0]  ahb_hprot /*verilator public_flat_rw*/     = 4'b0011;
    logic [31:0] ahb_hwdata /*verilator public_flat_rw*/    = '0;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        ahb_irq;
    logic [8:0]  scan_out;
    logic        bus_stretch /*verilator public_flat_rw*/   = 0;
    logic        scan_mode /*verilator public_flat_rw*/     = 0;

    // Return the slave's own ready unless another slave is emulated
    assign ahb_hready = ahb_hreadyout && !bus_stretch;

    msc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .s_tile_tdata  (s_tile_tdata),
        .s_tile_tvalid (s_tile_tvalid),
        .s_tile_tready (s_tile_tready),
        .s_tile_tlast  (s_tile_tlast),
        .s_tile_tuser  (s_tile_tuser),
        .s_ref_tdata   (s_ref_tdata),
        .s_ref_tvalid  (s_ref_tvalid),
        .s_ref_tready  (s_ref_tready),
        .s_ref_tlast   (s_ref_tlast),
        .s_ref_tuser   (s_ref_tuser),
        .enc_pos       (enc_pos),
        .enc_valid     (enc_valid),
        .enc_ready     (enc_ready),
        .m_out_tdata   (m_out_tdata),
        .m_out_tvalid  (m_out_tvalid),
        .m_out_tready  (m_out_tready),
        .m_out_tlast   (m_out_tlast),
        .m_out_tuser   (m_out_tuser),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_mode     (scan_mode),
        .scan_en       (1'b0),
        .scan_in       (9'b0),
        .scan_out      (scan_out)
    );

    // Stimulus and scoreboard records

    class stream_job;
        int gate;
        int delay;
        int spacing = 1;
        logic [31:0] data [$];
        logic [1:0]  user [$];
        bit          last [$];
        int          watch_beat = -1;
        longint      watch_taken = -1;
        longint      first_taken = -1;
    endclass

    class exposure_plan;
        int number;
        exposure model;
        int sent = TILES;
        bit aborted;
        bit timing = 1;
        int tile_errors;
        int reference_errors;
        stream_job tile_jobs [$];
        stream_job reference_jobs [$];
        longint strobe_cycle = -1;
        longint accept_cycle;
        longint last_beat_cycle;
        int received;
    endclass

    class expected_tile;
        exposure_plan plan;
        int tile;
        warped_tile result;
        int pause_beat [$];
        int pause_length [$];
        longint beat_cycle [PAIRS];
    endclass

    class bus_request;
        bit          write;
        logic [12:0] address;
        logic [2:0]  size = 3'd2;
        int          beats = 1;
        bit          immediate;
        logic [31:0] data [$];
        logic [31:0] result [$];
        int          status;
        bit          done;
    endclass

    bus_request   bus_queue [$];
    bit           bus_active = 0;
    event         bus_kick;
    stream_job    tile_queue [$];
    stream_job    reference_queue [$];
    bit           source_busy [2] = '{0, 0};
    int           source_gap_percent = 0;
    expected_tile expected [$];
    expected_tile sink_tile;
    int           sink_beat = 0;
    int           sink_hold = 0;
    int           sink_random_percent = 0;
    int           sink_pause_limit = 8;
    logic [63:0]  trace_digest = 64'hcbf2_9ce4_8422_2325;
    int           trace_beats = 0;
    bit           exposure_in_flight = 0;
    exposure_plan current_plan;
    int           encoder_accepted = 0;
    longint       ready_due = -1;
    int unsigned  random_state = 32'h2545_f491;

    distortion_grid grid_model;
    settings        shadow;
    settings        test_settings;
    logic [31:0]    test_ctrl = ENABLE;
    predictor_state previous;
    bit             sequence_break = 0;
    int             exposures_done = 0;
    int             flat_total = 0;
    int             tile_errors = 0;
    int             reference_errors = 0;
    int             exposure_number = 0;
    int             ahb_waits_low = 1000;
    int             ahb_waits_high = 0;
    bit             polling = 0;
    bit             started = 0;
    longint         run_budget = 400000;
    int             checks = 0;
    string          only_case = "";

    // Verdict

    task automatic fail(string reason);
        $display("BENCH FAIL %s", reason);
        $error("%s", reason);
        $finish;
    endtask

    // Random numbers

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random() % limit);
    endfunction

    // Clocks

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.0;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #1.7;
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Count hclk edges since hresetn rose, up to 8
    int bus_edges = 0;
    always @(posedge hclk) bus_edges <= !hresetn ? 0 : bus_edges < 8 ? bus_edges + 1 : bus_edges;

    // Watchdog
    initial begin
        #1;
        while (cycle < run_budget) @(posedge clk);
        fail($sformatf("watchdog: the run passed %0d cycles", run_budget));
    end

    // Protocol monitors
    always @(posedge hclk) begin
        if (started && !hresetn && (ahb_hreadyout !== 1 || ahb_hresp !== 0))
            fail("ahb_hreadyout is not 1 or ahb_hresp not OKAY with hresetn asserted");
    end

    // Expect every ERROR response in its two-cycle form
    bit error_first_cycle = 0;
    always @(posedge hclk) begin
        if (!hresetn) begin
            error_first_cycle <= 0;
        end else begin
            if (ahb_hresp && ahb_hreadyout && !error_first_cycle)
                fail($sformatf("ERROR response with hreadyout 1 in its first cycle at %0t", $realtime));
            if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
                fail($sformatf("ERROR response whose second cycle has hresp %0d and hreadyout %0d at %0t", ahb_hresp, ahb_hreadyout, $realtime));
            error_first_cycle <= ahb_hresp && !ahb_hreadyout;
        end
    end

    // Expect enc_ready by the second edge after the last beat of a complete exposure
    // The end may be seen only once the pop of that beat is registered, because m_out_tready
    // may take part in the pop alone, so the first edge is allowed but not required.
    always @(posedge clk) begin
        if (rst_n && cycle == ready_due && !enc_ready)
            fail($sformatf("enc_ready is 0 at cycle %0d, two after the last beat of exposure %0d", cycle, current_plan.number));
        if (exposure_in_flight && enc_ready)
            fail($sformatf("enc_ready is 1 at cycle %0d while exposure %0d is active", cycle, current_plan.number));
        if (started && !rst_n && enc_ready)
            fail($sformatf("enc_ready is 1 at cycle %0d with rst_n asserted", cycle));
    end

    // Bench procedures
    // They are class methods because Verilator inlines module tasks at every call site,
    // which makes the build of a bench this size very slow.

    class bench_environment;

        // Encoder port
        task automatic encoder_transfer(logic [47:0] position, output longint accepted_at);
            int waited = 0;
            @(posedge clk);
            #(drive_delay);
            enc_pos = position;
            enc_valid = 1;
            do begin
                @(posedge clk);
                if (++waited > 80000) fail("enc_ready stayed 0 for 80000 cycles with a position waiting");
            end while (!enc_ready);
            accepted_at = cycle;
            encoder_accepted++;
            #(drive_delay);
            enc_valid = 0;
            enc_pos = {next_random(), next_random()};
        endtask

        // Stream sources

        function automatic int queue_size(int stream);
            if (stream == 0) return tile_queue.size();
            return reference_queue.size();
        endfunction

        function automatic stream_job queue_pop(int stream);
            if (stream == 0) return tile_queue.pop_front();
            return reference_queue.pop_front();
        endfunction

        function automatic bit stream_ready(int stream);
            if (stream == 0) return s_tile_tready;
            return s_ref_tready;
        endfunction

        task automatic drive_beat(int stream, logic [31:0] data, logic [1:0] user, bit last, bit valid);
            if (stream == 0) begin
                s_tile_tdata  = data;
                s_tile_tuser  = user;
                s_tile_tlast  = last;
                s_tile_tvalid = valid;
            end else begin
                s_ref_tdata  = data;
                s_ref_tuser  = user[0];
                s_ref_tlast  = last;
                s_ref_tvalid = valid;
            end
        endtask

        task automatic source_process(int stream);
            @(posedge clk);
            #(drive_delay);
            forever begin
                stream_job job;
                source_busy[stream] = 0;
                while (queue_size(stream) == 0) begin
                    @(posedge clk);
                    #(drive_delay);
                end
                job = queue_pop(stream);
                source_busy[stream] = 1;
                while (encoder_accepted < job.gate) begin
                    @(posedge clk);
                    #(drive_delay);
                end
                repeat (job.delay) begin
                    @(posedge clk);
                    #(drive_delay);
                end
                for (int beat = 0; beat < job.data.size(); beat++) begin
                    if (beat > 0) begin
                        repeat (job.spacing - 1) begin
                            drive_beat(stream, '0, '0, 0, 0);
                            @(posedge clk);
                            #(drive_delay);
                        end
                    end
                    while (source_gap_percent > 0 && random_below(100) < source_gap_percent) begin
                        drive_beat(stream, '0, '0, 0, 0);
                        @(posedge clk);
                        #(drive_delay);
                    end
                    drive_beat(stream, job.data[beat], job.user[beat], job.last[beat], 1);
                    do @(posedge clk); while (!stream_ready(stream));
                    if (beat == 0) job.first_taken = cycle;
                    if (beat == job.watch_beat) job.watch_taken = cycle;
                    #(drive_delay);
                end
                drive_beat(stream, '0, '0, 0, 0);
            end
        endtask

        task automatic wait_tile_source_idle(int budget, string what);
            int waited = 0;
            while (tile_queue.size() > 0 || source_busy[0]) begin
                @(posedge clk);
                if (++waited > budget) fail($sformatf("%s: the tile source still holds beats after %0d cycles", what, budget));
            end
        endtask

        task automatic wait_sources_idle(int budget, string what);
            int waited = 0;
            while (tile_queue.size() > 0 || reference_queue.size() > 0 || source_busy[0] || source_busy[1]) begin
                @(posedge clk);
                if (++waited > budget) fail($sformatf("%s: the sources still hold beats after %0d cycles", what, budget));
            end
        endtask

        // Output sink

        function automatic bit sink_ready_next();
            if (sink_hold > 0) begin
                sink_hold--;
                return 0;
            end
            if (sink_random_percent > 0 && random_below(100) < sink_random_percent) begin
                sink_hold = random_below(sink_pause_limit);
                return 0;
            end
            return 1;
        endfunction

        task automatic complete_tile();
            expected_tile done = sink_tile;
            exposure_plan plan = done.plan;
            if (plan.timing) begin
                for (int beat = 1; beat < PAIRS; beat++) begin
                    longint gap = done.beat_cycle[beat] - done.beat_cycle[0];
                    if (gap != done.result.beat_time[beat])
                        fail($sformatf("tile %0d.%0d beat %0d left %0d cycles after beat 0, expected %0d (%0d stall cycles in the tile)",
                                       plan.number, done.tile, beat, gap, done.result.beat_time[beat], done.result.stalls));
                end
            end
            plan.received++;
            plan.last_beat_cycle = cycle;
            if (plan == current_plan && plan.received == plan.sent) begin
                exposure_in_flight = 0;
                if (!plan.aborted) ready_due = cycle + 2;
            end
            sink_tile = null;
        endtask

        // Fold the low bytes of a value into the output trace digest (64-bit FNV-1a)
        function automatic void fold_trace(logic [63:0] value, int bytes);
            for (int index = 0; index < bytes; index++) begin
                trace_digest ^= {56'b0, value[8 * index +: 8]};
                trace_digest *= 64'h0000_0100_0000_01b3;
            end
        endfunction

        task automatic take_beat();
            logic [15:0] wanted;
            int x, y;
            if (sink_tile == null) begin
                if (expected.size() == 0)
                    fail($sformatf("output beat at cycle %0d (tile index %0d, data 0x%04h) with no tile expected", cycle, m_out_tuser, m_out_tdata));
                sink_tile = expected.pop_front();
                sink_beat = 0;
            end
            wanted = sink_tile.result.beat(sink_beat);
            y = (2 * sink_beat) / TILE_SIZE;
            x = (2 * sink_beat) % TILE_SIZE;
            if (m_out_tuser !== 4'(sink_tile.tile))
                fail($sformatf("tile %0d.%0d beat %0d carries tile index %0d", sink_tile.plan.number, sink_tile.tile, sink_beat, m_out_tuser));
            if (m_out_tdata !== wanted)
                fail($sformatf("tile %0d.%0d beat %0d (x %0d, y %0d): data 0x%04h, expected 0x%04h",
                               sink_tile.plan.number, sink_tile.tile, sink_beat, x, y, m_out_tdata, wanted));
            if (m_out_tlast !== (sink_beat == PAIRS - 1))
                fail($sformatf("tile %0d.%0d beat %0d: TLAST is %0d", sink_tile.plan.number, sink_tile.tile, sink_beat, m_out_tlast));
            sink_tile.beat_cycle[sink_beat] = cycle;
            fold_trace(64'(sink_tile.plan.number), 4);
            fold_trace(64'(sink_tile.tile), 4);
            fold_trace(64'(sink_beat), 4);
            fold_trace(64'(cycle - sink_tile.beat_cycle[0]), 4);
            fold_trace(64'(m_out_tdata), 2);
            trace_beats++;
            if (sink_tile.pause_beat.size() > 0 && sink_tile.pause_beat[0] == sink_beat) begin
                void'(sink_tile.pause_beat.pop_front());
                sink_hold = sink_tile.pause_length.pop_front();
            end
            sink_beat++;
            if (sink_beat == PAIRS) complete_tile();
        endtask

        task automatic sink_process();
            bit          held = 0;
            logic [15:0] held_data;
            logic        held_last;
            logic [3:0]  held_user;
            forever begin
                @(posedge clk);
                if (!rst_n) begin
                    held = 0;
                    if (started && m_out_tvalid) fail($sformatf("m_out_tvalid is 1 at cycle %0d with rst_n asserted", cycle));
                end else begin
                    if (held && (!m_out_tvalid || m_out_tdata !== held_data || m_out_tlast !== held_last || m_out_tuser !== held_user))
                        fail($sformatf("output beat %0d of tile index %0d changed at cycle %0d before it was taken: valid %0d, data 0x%04h became 0x%04h",
                                       sink_tile == null ? 0 : sink_beat, held_user, cycle, m_out_tvalid, held_data, m_out_tdata));
                    held = m_out_tvalid && !m_out_tready;
                    held_data = m_out_tdata;
                    held_last = m_out_tlast;
                    held_user = m_out_tuser;
                    if (m_out_tvalid && m_out_tready) take_beat();
                end
                #(drive_delay);
                m_out_tready = sink_ready_next();
            end
        endtask

        task automatic discard_outputs();
            expected.delete();
            sink_tile = null;
            sink_hold = 0;
            exposure_in_flight = 0;
        endtask

        // AHB-Lite master

        task automatic ahb_idle_bus();
            ahb_hsel   = 0;
            ahb_htrans = IDLE;
            ahb_hwrite = 0;
            ahb_hburst = '0;
        endtask

        // Wait out a data phase and classify its response
        task automatic ahb_data_phase(logic [12:0] address, output int status, output logic [31:0] read_data);
            int  waits = 0;
            bit  error_cycle = 0;
            forever begin
                @(posedge hclk);
                if (!hresetn) begin
                    #(HOLD);
                    ahb_idle_bus();
                    status = AHB_LOST;
                    return;
                end
                if (ahb_hreadyout) break;
                if (error_cycle) fail("ERROR response held hreadyout at 0 for more than one cycle");
                error_cycle = ahb_hresp;
                if (++waits > AHB_TIMEOUT) fail($sformatf("AHB transfer without response after %0d hclk cycles", AHB_TIMEOUT));
            end
            if (waits == 0) fail($sformatf("AHB transfer to 0x%04h answered without wait states", address));
            if (ahb_hresp && !error_cycle) fail("ERROR response without its first cycle (hresp 1, hreadyout 0)");
            if (!ahb_hresp && error_cycle) fail("ERROR response whose second cycle has hresp 0");
            status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
            read_data = ahb_hrdata;
            if (status == AHB_OKAY) begin
                if (waits < ahb_waits_low) ahb_waits_low = waits;
                if (waits > ahb_waits_high) ahb_waits_high = waits;
            end
        endtask

        // Serve transfers and pipelined bursts one at a time, each beat answered on its own.
        // An immediate request drives its address phase at once, for the first cycle after a reset.
        task automatic bus_agent();
            forever begin
                bus_request request;
                bit unserved;
                while (bus_queue.size() == 0) @(posedge hclk or bus_kick);
                request = bus_queue.pop_front();
                bus_active = 1;
                if (!request.immediate) begin
                    @(posedge hclk);
                    #(HOLD);
                end
                request.status = AHB_OKAY;
                if (!hresetn) begin
                    request.status = AHB_LOST;
                end else begin
                    ahb_hsel   = 1;
                    ahb_haddr  = request.address;
                    ahb_htrans = NONSEQ;
                    ahb_hwrite = request.write;
                    ahb_hsize  = request.size;
                    ahb_hburst = request.beats == 1 ? 3'b000 : request.beats == 4 ? 3'b011 : 3'b001;
                    do @(posedge hclk); while (!ahb_hready && hresetn);

                    // Drop an address phase taken while the hclk reset synchronizer still held the slave
                    // The slave leaves reset at the first edge after hresetn rises and serves the
                    // address phase sampled at the second.
                    unserved = hresetn && bus_edges < 1;
                    for (int beat = 0; beat < request.beats; beat++) begin
                        int status;
                        logic [31:0] read_data = '0;
                        #(HOLD);
                        ahb_hwdata = request.write ? request.data[beat] : next_random();
                        if (beat + 1 < request.beats) begin
                            ahb_haddr  = request.address + 13'(4 * (beat + 1));
                            ahb_htrans = SEQ;
                        end else begin
                            ahb_idle_bus();
                        end
                        if (!hresetn || unserved) begin
                            ahb_idle_bus();
                            status = AHB_LOST;
                        end else begin
                            ahb_data_phase(request.address + 13'(4 * beat), status, read_data);
                        end
                        if (status != AHB_OKAY) request.status = status;
                        request.result.push_back(read_data);
                        if (status == AHB_LOST) break;
                    end
                end
                request.done = 1;
                bus_active = 0;
            end
        endtask

        task automatic bus_access(bus_request request);
            bus_queue.push_back(request);
            ->bus_kick;
            while (!request.done) @(posedge hclk);
        endtask

        task automatic wait_bus_idle();
            while (bus_queue.size() > 0 || bus_active) @(posedge hclk);
        endtask

        task automatic ahb_transfer(bit write, logic [12:0] address, logic [31:0] data, logic [2:0] size,
                                    output logic [31:0] read_data, output int status, input bit immediate = 0);
            bus_request request = new;
            request.write = write;
            request.address = address;
            request.size = size;
            request.immediate = immediate;
            request.data.push_back(data);
            bus_access(request);
            read_data = request.result.size() > 0 ? request.result[0] : '0;
            status = request.status;
        endtask

        task automatic ahb_burst(bit write, logic [12:0] address, int beats, ref logic [31:0] data [$], output int status);
            bus_request request = new;
            request.write = write;
            request.address = address;
            request.beats = beats;
            if (write) request.data = data;
            bus_access(request);
            if (!write) data = request.result;
            status = request.status;
        endtask

        // Register mirror

        function automatic void note_write(logic [12:0] address, logic [31:0] data);
            if (address < 13'h0CE4) begin
                grid_model.word[address >> 2] = data;
                return;
            end
            case (address)
                CTRL: begin
                    test_ctrl = data & 32'hD;
                    if (data[1]) sequence_break = 1;
                end
                DEBLUR:          shadow.set_deblur(data);
                SCALE:           shadow.scale = int'(data[15:0]);
                STEP:            shadow.step = int'($signed(data[15:0]));
                FLAT_THRESHOLD:  shadow.flat_threshold = int'(data[19:0]);
                CURVE_THRESHOLD: shadow.curve_threshold = int'(data[19:0]);
                default: ;
            endcase
        endfunction

        function automatic logic [31:0] mirror_value(logic [12:0] address);
            case (address)
                CTRL:            return test_ctrl;
                DEBLUR:          return shadow.deblur_word();
                SCALE:           return 32'(shadow.scale & 16'hFFFF);
                STEP:            return 32'(shadow.step & 16'hFFFF);
                FLAT_THRESHOLD:  return 32'(shadow.flat_threshold);
                CURVE_THRESHOLD: return 32'(shadow.curve_threshold);
                default:         return '0;
            endcase
        endfunction

        task automatic write_word(logic [12:0] address, logic [31:0] data);
            logic [31:0] unused;
            int status;
            ahb_transfer(1, address, data, 3'd2, unused, status);
            if (status != AHB_OKAY) fail($sformatf("write of 0x%08h to 0x%04h got response %0d, expected OKAY", data, address, status));
            note_write(address, data);
            checks++;
        endtask

        task automatic read_word(logic [12:0] address, output logic [31:0] value);
            int status;
            ahb_transfer(0, address, '0, 3'd2, value, status);
            if (status != AHB_OKAY) fail($sformatf("read of 0x%04h got response %0d, expected OKAY", address, status));
        endtask

        task automatic expect_word(logic [12:0] address, logic [31:0] wanted, string what);
            logic [31:0] value;
            read_word(address, value);
            if (value !== wanted) fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, wanted));
            checks++;
        endtask

        task automatic expect_error(bit write, logic [12:0] address, logic [31:0] data, logic [2:0] size, string what);
            logic [31:0] unused;
            int status;
            ahb_transfer(write, address, data, size, unused, status);
            if (status != AHB_ERROR) fail($sformatf("%s: %s of 0x%04h (size %0d) got response %0d, expected ERROR",
                                                   what, write ? "write" : "read", address, size, status));
            checks++;
        endtask

        task automatic program_registers();
            shadow = test_settings.copy();
            write_word(DEBLUR, shadow.deblur_word());
            write_word(SCALE, 32'(shadow.scale));
            write_word(STEP, 32'(shadow.step & 16'hFFFF));
            write_word(FLAT_THRESHOLD, 32'(shadow.flat_threshold));
            write_word(CURVE_THRESHOLD, 32'(shadow.curve_threshold));
            write_word(CTRL, test_ctrl);
        endtask

        task automatic set_settings(int c0, int c1, int c2, int scale, int step, int flat_threshold, int curve_threshold);
            test_settings = new;
            test_settings.c0 = c0;
            test_settings.c1 = c1;
            test_settings.c2 = c2;
            test_settings.scale = scale;
            test_settings.step = step;
            test_settings.flat_threshold = flat_threshold;
            test_settings.curve_threshold = curve_threshold;
        endtask

        // Grid load and read-back

        task automatic load_grid(distortion_grid grid);
            int status;
            for (int word = 0; word < GRID_WORDS; word += 4) begin
                logic [31:0] data [$];
                int beats = GRID_WORDS - word < 4 ? GRID_WORDS - word : 4;
                for (int beat = 0; beat < beats; beat++) data.push_back(grid.word[word + beat]);
                ahb_burst(1, 13'(4 * word), beats, data, status);
                if (status != AHB_OKAY) fail($sformatf("grid burst at word %0d got response %0d", word, status));
            end
            for (int word = 0; word < GRID_WORDS; word++) grid_model.word[word] = grid.word[word];
        endtask

        function automatic bit grid_holds(distortion_grid grid);
            for (int word = 0; word < GRID_WORDS; word++)
                if (grid_model.word[word] !== grid.word[word]) return 0;
            return 1;
        endfunction

        task automatic verify_grid(string what);
            int status;
            for (int word = 0; word < GRID_WORDS; word += 4) begin
                logic [31:0] data [$];
                int beats = GRID_WORDS - word < 4 ? GRID_WORDS - word : 4;
                ahb_burst(0, 13'(4 * word), beats, data, status);
                if (status != AHB_OKAY) fail($sformatf("%s: grid read burst at word %0d got response %0d", what, word, status));
                for (int beat = 0; beat < beats; beat++)
                    if (data[beat] !== grid_model.word[word + beat])
                        fail($sformatf("%s: grid word %0d reads 0x%08h, expected 0x%08h", what, word + beat, data[beat],
                                       grid_model.word[word + beat]));
            end
            checks += GRID_WORDS;
        endtask

        // Resets

        task automatic core_reset_asserted();
            discard_outputs();
            shadow = new;
            previous.valid = 0;
            sequence_break = 0;
            exposures_done = 0;
            flat_total = 0;
            tile_errors = 0;
            reference_errors = 0;
        endtask

        // Pulse either reset or both, starting now
        task automatic pulse_resets(bit core, bit bus, realtime length);
            if (core) begin
                rst_n = 0;
                core_reset_asserted();
            end
            if (bus) hresetn = 0;
            #(length);
            if (core) rst_n = 1;
            if (bus) hresetn = 1;
        endtask

        task automatic check_reset_values(string what);
            logic [31:0] reset_value [16] = '{32'h0, 32'h0, 32'h40, 32'h0, 32'h0, 32'd2304, 32'h0, 32'h0,
                                              32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
            for (int index = 0; index < 16; index++)
                expect_word(CTRL + 13'(4 * index), reset_value[index], what);
        endtask

        // Scene for source and reference tiles

        function automatic int scene_value(real x, real y);
            real value = 128.0
                       + 40.0 * $sin(0.383 * x + 0.147 * y + 0.3)
                       + 33.0 * $sin(-0.109 * x + 0.452 * y + 1.1)
                       + 24.0 * $sin(0.583 * x + 0.318 * y + 2.0)
                       + 14.0 * $sin(0.81 * x - 0.69 * y + 0.5);
            return int'(saturate(longint'($floor(value + 0.5)), 0, 255));
        endfunction

        // Pixel loops run over one flat index because Verilator unrolls loops of up to 64
        // iterations, and nested ones of that size swell the build.
        function automatic source_tile scene_tile(real origin_x, real origin_y);
            source_tile tile = new;
            for (int index = 0; index < SOURCE_SIZE * SOURCE_SIZE; index++)
                tile.pixel[index / SOURCE_SIZE][index % SOURCE_SIZE] =
                    pixel_t'(scene_value(origin_x + index % SOURCE_SIZE, origin_y + index / SOURCE_SIZE));
            return tile;
        endfunction

        function automatic mosaic_tile scene_reference(real origin_x, real origin_y);
            mosaic_tile tile = new;
            for (int index = 0; index < PIXELS; index++)
                tile.pixel[index / TILE_SIZE][index % TILE_SIZE] =
                    pixel_t'(scene_value(origin_x + index % TILE_SIZE, origin_y + index / TILE_SIZE));
            return tile;
        endfunction

        function automatic source_tile plain_tile(int value);
            source_tile tile = new;
            for (int index = 0; index < SOURCE_SIZE * SOURCE_SIZE; index++)
                tile.pixel[index / SOURCE_SIZE][index % SOURCE_SIZE] = pixel_t'(value);
            return tile;
        endfunction

        // Distortion grids

        // Combine barrel distortion, a small roll and a constant shift, in 1/32 pixel
        function automatic distortion_grid realistic_grid();
            distortion_grid grid = new;
            for (int node = 0; node < GRID_WORDS; node++) begin
                int i = node % 33;
                int j = node / 33;
                real x = (7.0 * i - 112.0) / 112.0;
                real y = (7.0 * j - 84.0) / 112.0;
                real radius = x * x + y * y;
                real dx = 0.45 + 1.5 * x * radius - 0.022 * (7.0 * j - 84.0);
                real dy = -0.35 + 1.5 * y * radius + 0.022 * (7.0 * i - 112.0);
                grid.set_node(i, j, int'(32.0 * dx), int'(32.0 * dy));
            end
            return grid;
        endfunction

        // Zigzag the left half so that pairs cross rows
        // In tile row 1 dx zigzags too, which magnifies every other node gap to two source
        // pixels per output pixel and gives the four-word conflicts.
        function automatic distortion_grid conflict_grid();
            distortion_grid grid = realistic_grid();
            for (int node = 0; node < GRID_WORDS; node++) begin
                int i = node % 33;
                int j = node / 33;
                int sign = (i % 2 == 1) ? 1 : -1;
                int dx = grid.node_x(i, j);
                int dy = grid.node_y(i, j) + sign * 96;
                if (i > 16) continue;
                if (j >= 8 && j <= 16) dx += sign * 112;
                grid.set_node(i, j, dx, dy);
            end
            return grid;
        endfunction

        // Exposure plans

        function automatic exposure_plan new_plan(logic [47:0] position);
            exposure_plan plan = new;
            plan.number = exposure_number++;
            plan.model = new;
            plan.model.revision = REVISION;
            plan.model.position = position;
            plan.model.has_predecessor = previous.valid && !sequence_break;
            plan.model.latched = shadow.copy();
            for (int tile = 0; tile < TILES; tile++) plan.model.overlap[tile] = 0;
            return plan;
        endfunction

        // Cut source tiles from a moving scene, shifted per tile row by the true offset and the centre node
        function automatic void fill_scene(exposure_plan plan, real world_x, int true_x [3], int true_y [3], bit overlaps);
            for (int tile = 0; tile < TILES; tile++) begin
                int column = tile % 4;
                int row = tile / 4;
                real shift_x = (true_x[row] + grid_model.node_x(4, 8 * row + 4)) / 32.0;
                real shift_y = (true_y[row] + grid_model.node_y(4, 8 * row + 4)) / 32.0;
                plan.model.raw[tile] = scene_tile(world_x + 56.0 * column - 4.0 - shift_x, 56.0 * row - 4.0 - shift_y);
                if (overlaps && column == 0) begin
                    plan.model.overlap[tile] = 1;
                    plan.model.reference[tile] = scene_reference(world_x, 56.0 * row);
                end
            end
        endfunction

        function automatic stream_job tile_stream(source_tile raw, bit first, bit overlap, int gate);
            stream_job job = new;
            job.gate = gate;
            for (int beat = 0; beat < 1024; beat++) begin
                int row = beat / 16;
                int column = 4 * (beat % 16);
                job.data.push_back({raw.pixel[row][column + 3], raw.pixel[row][column + 2], raw.pixel[row][column + 1], raw.pixel[row][column]});
                job.user.push_back(beat == 0 ? {overlap, first} : 2'b00);
                job.last.push_back(beat == 1023);
            end
            return job;
        endfunction

        function automatic stream_job reference_stream(mosaic_tile reference, bit first, int gate);
            stream_job job = new;
            job.gate = gate;
            for (int beat = 0; beat < 784; beat++) begin
                int row = beat / 14;
                int column = 4 * (beat % 14);
                job.data.push_back({reference.pixel[row][column + 3], reference.pixel[row][column + 2],
                                    reference.pixel[row][column + 1], reference.pixel[row][column]});
                job.user.push_back({1'b0, first && beat == 0});
                job.last.push_back(beat == 783);
            end
            return job;
        endfunction

        // End a stream early with TLAST on the given beat
        function automatic void cut_stream(stream_job job, int last_beat);
            while (job.data.size() > last_beat + 1) begin
                void'(job.data.pop_back());
                void'(job.user.pop_back());
                void'(job.last.pop_back());
            end
            job.last[last_beat] = 1;
        endfunction

        function automatic stream_job junk_stream(int beats, int gate);
            stream_job job = new;
            job.gate = gate;
            for (int beat = 0; beat < beats; beat++) begin
                job.data.push_back(next_random());
                job.user.push_back(2'b00);
                job.last.push_back(0);
            end
            return job;
        endfunction

        // Evaluate the model and build the streams of a whole exposure
        function automatic void prepare(exposure_plan plan);
            bit first_reference = 1;
            int gate = encoder_accepted + 1;
            plan.model.evaluate(grid_model, previous);
            plan.tile_jobs.delete();
            plan.reference_jobs.delete();
            for (int tile = 0; tile < TILES; tile++) begin
                if (plan.model.raw[tile] == null) continue;
                plan.tile_jobs.push_back(tile_stream(plan.model.raw[tile], tile == 0, plan.model.overlap[tile], gate));
                if (plan.model.feathered(tile)) begin
                    plan.reference_jobs.push_back(reference_stream(plan.model.reference[tile], first_reference, gate));
                    first_reference = 0;
                end
            end
        endfunction

        task automatic start_exposure(exposure_plan plan);
            foreach (plan.tile_jobs[index]) tile_queue.push_back(plan.tile_jobs[index]);
            foreach (plan.reference_jobs[index]) reference_queue.push_back(plan.reference_jobs[index]);
            for (int tile = 0; tile < plan.sent; tile++) begin
                expected_tile entry = new;
                entry.plan = plan;
                entry.tile = tile;
                entry.result = plan.model.output_tile[tile];
                expected.push_back(entry);
            end
            if (plan.strobe_cycle >= 0)
                while (cycle < plan.strobe_cycle) @(posedge clk);
            current_plan = plan;
            encoder_transfer(plan.model.position, plan.accept_cycle);
            sequence_break = 0;
            exposure_in_flight = plan.sent > 0;

            // Read STATUS early in every exposure that sends a tile, so it is still active
            // HAS_PREDECESSOR is 0 while an exposure is active, whether or not this one has a predecessor.
            if (plan.sent > 0) expect_word(STATUS, 32'h1, $sformatf("exposure %0d, STATUS during the exposure", plan.number));
        endtask

        task automatic wait_tiles(exposure_plan plan, int count, int budget);
            int waited = 0;
            while (plan.received < count) begin
                @(posedge clk);
                if (++waited > budget)
                    fail($sformatf("exposure %0d: %0d of %0d tiles after %0d cycles", plan.number, plan.received, count, budget));
            end
        endtask

        task automatic finish_exposure(exposure_plan plan);
            int waited = 0;
            int budget = plan.timing ? 60000 : 150000;
            wait_tiles(plan, plan.sent, budget);

            // Wait for the block to end the exposure
            while (!enc_ready) begin
                @(posedge clk);
                if (++waited > 5000) fail($sformatf("exposure %0d: enc_ready did not return within 5000 cycles of its last beat", plan.number));
            end

            exposures_done++;
            flat_total += plan.model.flat_tiles;
            tile_errors += plan.tile_errors;
            reference_errors += plan.reference_errors;
            if (plan.aborted) previous.valid = 0;
            else plan.model.store(previous);
            report_exposure(plan);
            check_registers(plan);
        endtask

        function automatic void report_exposure(exposure_plan plan);
            int span = int'(plan.last_beat_cycle - plan.accept_cycle);
            string ending = "";
            string predecessor = "no predecessor";
            if (plan.sent == 0) span = 0;
            if (plan.aborted) ending = " (aborted)";
            if (plan.model.has_predecessor) predecessor = "predecessor";
            $display("exposure %0d: %0d tiles%s, %0d cycles, %0d stall cycles, %s, offsets x %0d %0d %0d, y %0d %0d %0d",
                     plan.number, plan.sent, ending, span, plan.model.stalls(), predecessor,
                     plan.model.offset_x[0], plan.model.offset_x[1], plan.model.offset_x[2],
                     plan.model.offset_y[0], plan.model.offset_y[1], plan.model.offset_y[2]);
        endfunction

        task automatic check_registers(exposure_plan plan);
            logic [31:0] value;
            string what = $sformatf("after exposure %0d", plan.number);
            expect_word(EXPOSURES, 32'(exposures_done), what);
            expect_word(FLAT_TILES, 32'(flat_total), what);
            expect_word(ERRORS, {16'(reference_errors), 16'(tile_errors)}, what);
            expect_word(STALLS, 32'(plan.model.stalls()), what);
            if (!plan.aborted) begin
                longint span = plan.last_beat_cycle - plan.accept_cycle;
                read_word(CYCLES, value);
                if (value != span && value != span + 1)
                    fail($sformatf("%s: CYCLES reads %0d, the exposure took %0d cycles", what, value, span));
                for (int row = 0; row < 3; row++)
                    expect_word(OFFSET0 + 13'(4 * row), {16'(plan.model.offset_y[row]), 16'(plan.model.offset_x[row])}, what);
            end
            // Expect DONE on every end and ERROR on an abort alone
            expect_word(IRQ_STATUS, plan.aborted ? 32'h3 : 32'h1, what);
            write_word(IRQ_STATUS, 32'h3);
            expect_word(IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS cleared"});

            // Expect HAS_PREDECESSOR after a complete exposure unless NEW_SEQUENCE was written since it started
            expect_word(STATUS, {30'b0, !plan.aborted && !sequence_break, 1'b0}, {what, ", STATUS"});
        endtask

        // Run one exposure that needs nothing but checking
        task automatic run_exposure(exposure_plan plan);
            start_exposure(plan);
            finish_exposure(plan);
        endtask

        function automatic exposure_plan scene_exposure(logic [47:0] position, real world_x, int true_x [3], int true_y [3], bit overlaps);
            exposure_plan plan = new_plan(position);
            fill_scene(plan, world_x, true_x, true_y, overlaps && plan.model.has_predecessor);
            prepare(plan);
            return plan;
        endfunction

        // Check that registration follows the true offsets of the scene
        task automatic expect_tracking(exposure_plan plan, int true_x [3], int true_y [3]);
            for (int row = 0; row < 3; row++) begin
                correlation result = plan.model.result[row];
                if (result == null || result.flat) continue;
                if (result.offset_x - true_x[row] > 20 || true_x[row] - result.offset_x > 20
                    || result.offset_y - true_y[row] > 20 || true_y[row] - result.offset_y > 20)
                    fail($sformatf("exposure %0d row %0d: model offset (%0d, %0d) misses the scene offset (%0d, %0d)",
                                   plan.number, row, result.offset_x, result.offset_y, true_x[row], true_y[row]));
            end
        endtask

        // Model self-check

        task automatic expect_model(bit condition, string what);
            if (!condition) fail({"model self-check: ", what});
            checks++;
        endtask

        task automatic model_self_check();
            int checks_before = checks;
            begin : banks
                bit used [4][256];
                int bank_of [4];
                expect_model(tile_bank(0, 0) == 0 && tile_bank(1, 0) == 1 && tile_bank(2, 0) == 2 && tile_bank(3, 0) == 3, "bank of rows 0 to 3");
                expect_model(tile_bank(0, 1) == 2 && tile_bank(2, 1) == 0 && tile_bank(3, 1) == 1, "bank of word column 1");
                expect_model(tile_address(1, 63, 15) == 511 && tile_address(0, 2, 3) == 9, "tile buffer address");
                foreach (used[bank, address]) used[bank][address] = 0;
                for (int word = 0; word < 1024; word++) begin
                    int row = word / 16;
                    int column = word % 16;
                    int address = tile_address(0, row, column);
                    expect_model(!used[tile_bank(row, column)][address], $sformatf("word (%0d, %0d) shares its place", row, column));
                    used[tile_bank(row, column)][address] = 1;
                end
                for (int tap = 0; tap < 63 * 63; tap++) begin
                    int x0 = tap % 63;
                    int y0 = tap / 63;
                    bank_of[0] = tile_bank(y0, x0 >> 2);
                    bank_of[1] = tile_bank(y0, (x0 + 1) >> 2);
                    bank_of[2] = tile_bank(y0 + 1, x0 >> 2);
                    bank_of[3] = tile_bank(y0 + 1, (x0 + 1) >> 2);
                    if ((x0 + 1) >> 2 != x0 >> 2)
                        expect_model(bank_of[0] != bank_of[1] && bank_of[0] != bank_of[2] && bank_of[0] != bank_of[3]
                                     && bank_of[1] != bank_of[2] && bank_of[1] != bank_of[3] && bank_of[2] != bank_of[3],
                                     $sformatf("taps of (%0d, %0d) in four banks", x0, y0));
                end
                for (int word = 0; word < 62 * 15; word++) begin
                    int row = word / 15;
                    int column = word % 15;
                    expect_model(tile_bank(row, column) != tile_bank(row + 1, column) && tile_bank(row, column) != tile_bank(row + 2, column)
                                 && tile_bank(row + 1, column) != tile_bank(row + 2, column), "three rows of one word column");
                    expect_model(tile_bank(row, column) != tile_bank(row + 1, column + 1) && tile_bank(row + 1, column) != tile_bank(row, column + 1),
                                 "two rows of two word columns");
                end
            end

            // Check the conflict examples
            expect_model(!pair_conflict(0, 0, 1, 0), "neighbours on one row");
            expect_model(pair_conflict(2, 0, 4, 1) && four_word_case(2, 0, 4, 1), "four-word case");
            expect_model(pair_conflict(4, 0, 2, 1) && four_word_case(4, 0, 2, 1), "mirrored four-word case");
            expect_model(pair_conflict(3, 0, 3, 1) && !four_word_case(3, 0, 3, 1), "six words");
            expect_model(!pair_conflict(0, 0, 1, 1), "three rows of one word column");
            expect_model(!pair_conflict(3, 5, 3, 5), "one pixel twice");
            for (int pair = 0; pair < 8 * 16 * 20 * 3; pair++) begin
                int x0 = pair % 16;
                int y0 = 1 + (pair / 16) % 8;
                int x1 = (pair / 128) % 20;
                int y1 = y0 - 1 + pair / 2560;
                int word_row [8];
                int word_column [8];
                int count = pair_words(x0, y0, x1, y1, word_row, word_column);
                int low = word_column[0];
                int high = word_column[0];
                for (int word = 1; word < count; word++) begin
                    if (word_column[word] < low) low = word_column[word];
                    if (word_column[word] > high) high = word_column[word];
                end
                if (high - low <= 1)
                    expect_model(pair_conflict(x0, y0, x1, y1) == (count >= 5 || four_word_case(x0, y0, x1, y1)),
                                 $sformatf("conflict rule for (%0d, %0d) and (%0d, %0d)", x0, y0, x1, y1));
            end

            // Check the deblur filter
            begin : filter
                source_tile raw = new;
                source_tile filtered;
                int row0 [6] = '{10, 50, 20, 90, 40, 60};
                for (int index = 0; index < SOURCE_SIZE * SOURCE_SIZE; index++)
                    raw.pixel[index / SOURCE_SIZE][index % SOURCE_SIZE] =
                        index < 6 ? pixel_t'(row0[index]) : index < SOURCE_SIZE ? pixel_t'(60) : pixel_t'(next_random());
                filtered = deblur(raw, 64, 0, 0);
                for (int index = 0; index < SOURCE_SIZE * SOURCE_SIZE; index++)
                    expect_model(filtered.pixel[index / SOURCE_SIZE][index % SOURCE_SIZE] == raw.pixel[index / SOURCE_SIZE][index % SOURCE_SIZE],
                                 "identity deblur");
                filtered = deblur(raw, 84, -12, 2);
                expect_model(filtered.pixel[0][0] == 3 && filtered.pixel[0][1] == 63 && filtered.pixel[0][2] == 2
                             && filtered.pixel[0][3] == 110 && filtered.pixel[0][63] == 60, "deblur (84, -12, 2) on 10 50 20 90 40 60");
                filtered = deblur(raw, -64, 0, 0);
                expect_model(filtered.pixel[0][0] == 0, "deblur saturates at 0");
                filtered = deblur(raw, 255, 0, 0);
                expect_model(filtered.pixel[0][1] == 199 && filtered.pixel[0][3] == 255, "deblur saturates at 255");
                filtered = deblur(raw, 0, 0, 64);
                expect_model(filtered.pixel[0][0] == 30 && filtered.pixel[0][1] == 100, "deblur outer taps at the edge");
            end

            // Check bilinear interpolation and feather
            begin : sampling
                source_tile tile = plain_tile(7);
                tile.pixel[0][0] = 0;
                tile.pixel[0][1] = 64;
                tile.pixel[1][0] = 128;
                tile.pixel[1][1] = 255;
                expect_model(bilinear(tile, 0, 0) == 0 && bilinear(tile, 32, 0) == 64 && bilinear(tile, 32, 32) == 255, "bilinear at integer positions");
                expect_model(bilinear(tile, 16, 16) == 112, "bilinear at the centre");
                expect_model(bilinear(tile, 8, 24) == 124, "bilinear at (1/4, 3/4)");
                expect_model(bilinear(tile, 16, 8) == 72, "bilinear rounding");
                expect_model(feather(200, 100, 0) == 100 && feather(200, 100, 55) == 200 && feather(200, 100, 28) == 150, "feather weights");
                expect_model(feather(201, 100, 28) == 151 && feather(201, 100, 3) == 105, "feather rounding");
            end

            // Check grid interpolation and source coordinates
            begin : interpolation
                distortion_grid grid = new;
                int gx, gy, u, v;
                for (int word = 0; word < GRID_WORDS; word++) grid.word[word] = '0;
                grid.set_node(0, 0, 64, -32);
                grid_displacement(grid, 0, 0, gx, gy);
                expect_model(gx == 64 && gy == -32, "grid at a node");
                grid_displacement(grid, 3, 0, gx, gy);
                expect_model(gx == 37 && gy == -18, "grid between two nodes");
                grid_displacement(grid, 3, 3, gx, gy);
                expect_model(gx == 21, "grid inside a cell");
                source_coordinate(0, 0, -200, 10, 0, 0, u, v);
                expect_model(u == 0 && v == 138, "source coordinate clamped at 0");
                source_coordinate(55, 55, 200, 0, 0, 0, u, v);
                expect_model(u == 2015 && v == 1888, "source coordinate clamped at 2015");
            end

            // Check the predictor
            expect_model(predicted_delta(48'd5, 48'hFFFF_FFFF_FFF6, 32768, 3) == 5, "prediction across the position wrap");
            expect_model(predicted_delta(48'd40, 48'd100, 1000, -2) == 1, "prediction of a negative distance");
            expect_model(predicted_delta(48'h100_0000_0000, 48'd0, 65535, 0) == 8388479, "prediction of a saturated distance");

            // Check the correlator and fit
            begin : fit
                int curve, fraction;
                source_tile filtered;
                mosaic_tile reference = new;
                correlation result;
                parabolic_fit(100, 40, 60, 0, curve, fraction);
                expect_model(curve == 80 && fraction == 8, "fit of 100 40 60");
                parabolic_fit(60, 40, 100, 0, curve, fraction);
                expect_model(fraction == -8, "fit of 60 40 100");
                parabolic_fit(100, 40, 60, 80, curve, fraction);
                expect_model(fraction == 0, "fit skipped at the curvature threshold");
                parabolic_fit(100, 40, 60, 79, curve, fraction);
                expect_model(fraction == 8, "fit just above the curvature threshold");
                parabolic_fit(100, 0, 0, 0, curve, fraction);
                expect_model(fraction == 16, "largest fraction");
                parabolic_fit(28, 20, 22, 0, curve, fraction);
                expect_model(curve == 10 && fraction == 10, "fit rounding of 28 20 22");
                parabolic_fit(22, 20, 28, 0, curve, fraction);
                expect_model(fraction == -10, "fit rounding of 22 20 28");
                filtered = scene_tile(0.0, 0.0);
                for (int index = 0; index < PIXELS; index++)
                    reference.pixel[index / TILE_SIZE][index % TILE_SIZE] = filtered.pixel[index / TILE_SIZE + 4][index % TILE_SIZE + 5];
                result = correlate(filtered, reference, 0, 0, 0, 0, 2304, 0);
                expect_model(result.best == 2 && result.sad[2] == 0 && !result.flat, "best candidate (1, 0)");
                expect_model(result.offset_x == 32 + result.fraction_x && result.offset_y == result.fraction_y, "offset of candidate (1, 0)");
                result = correlate(filtered, reference, 40, 0, -20, 0, 2304, 0);
                expect_model(result.centre_x == 1 && result.best == 0 && result.offset_x == 32 + result.fraction_x + 20, "search centre with grid");
                result = correlate(filtered, reference, -17, 1000, 0, 0, 2304, 0);
                expect_model(result.centre_x == -1 && result.centre_y == 5, "search centre rounding and clamp");
                result = correlate(filtered, reference, -16, -1000, 0, 0, 2304, 0);
                expect_model(result.centre_x == 0 && result.centre_y == -5, "search centre rounding at -1/2");
                result = correlate(plain_tile(90), reference, 7, -3, 0, 0, 2304, 0);
                expect_model(result.flat && result.best == 0 && result.offset_x == 7 && result.offset_y == -3, "plain tile is flat");
            end

            // Check the issue schedules of both revisions
            begin : schedule
                warped_tile tile = new;
                for (int pixel = 0; pixel < PIXELS; pixel++) begin
                    tile.tap_x[pixel] = pixel % TILE_SIZE + 4;
                    tile.tap_y[pixel] = pixel / TILE_SIZE + 4;
                end
                issue_schedule(tile, "A");
                expect_model(tile.stalls == 0 && tile.beat_time[1567] == 1567, "revision A without conflicts");
                issue_schedule(tile, "B");
                expect_model(tile.stalls == 0 && tile.beat_time[1567] == 1567, "revision B without conflicts");
                tile.tap_x[7] = 12;
                tile.tap_y[7] = 5;
                issue_schedule(tile, "A");
                expect_model(tile.stalls == 1 && tile.beat_time[2] == 2 && tile.beat_time[3] == 4 && tile.beat_time[1567] == 1568,
                             "revision A with pair 3 in conflict");
                issue_schedule(tile, "B");
                expect_model(tile.stalls == 1 && tile.lone_row_ends == 1 && tile.issue_cycles == 1569 && tile.beat_time[3] == 4
                             && tile.beat_time[4] == 5 && tile.beat_time[27] == 28 && tile.beat_time[28] == 29 && tile.beat_time[1567] == 1568,
                             "revision B with pixels 6 and 7 in conflict");
                for (int pixel = 24; pixel < TILE_SIZE; pixel++) tile.tap_y[pixel] = 5;
                issue_schedule(tile, "B");
                expect_model(tile.stalls == 2 && tile.lone_row_ends == 0 && tile.issue_cycles == 1569 && tile.beat_time[11] == 12
                             && tile.beat_time[12] == 13 && tile.beat_time[27] == 28 && tile.beat_time[1567] == 1568,
                             "revision B with pixels 6 and 7, then 23 and 24, in conflict");
                issue_schedule(tile, "A");
                expect_model(tile.stalls == 1 && tile.beat_time[1567] == 1568, "revision A with the same taps");
                for (int pixel = 24; pixel < TILE_SIZE; pixel++) tile.tap_y[pixel] = 4;
                tile.tap_x[7] = 11;
                tile.tap_y[7] = 4;
                tile.tap_x[0] = 6;
                tile.tap_x[1] = 8;
                tile.tap_y[1] = 5;
                issue_schedule(tile, "A");
                expect_model(tile.stalls == 1 && tile.beat_time[1] == 1 && tile.beat_time[1567] == 1567, "revision A with pair 0 in conflict");
            end

            // Warp through a zero grid
            begin : identity
                distortion_grid grid = new;
                source_tile filtered = scene_tile(3.0, 5.0);
                mosaic_tile reference = scene_reference(100.0, 9.0);
                warped_tile result;
                for (int word = 0; word < GRID_WORDS; word++) grid.word[word] = '0;
                result = warp(filtered, grid, 4, 0, 0, 1, reference, "A");
                for (int y = 0; y < TILE_SIZE; y++)
                    expect_model(result.pixel[y][0] == reference.pixel[y][0] && result.pixel[y][55] == filtered.pixel[y + 4][59],
                                 "identity warp with feather");
                result = warp(filtered, grid, 5, 0, 0, 0, reference, "A");
                for (int pixel = 0; pixel < PIXELS; pixel++)
                    expect_model(result.pixel[pixel / TILE_SIZE][pixel % TILE_SIZE] == filtered.pixel[pixel / TILE_SIZE + 4][pixel % TILE_SIZE + 4],
                                 "identity warp");
                expect_model(result.stalls == 0 && result.beat(0) == {filtered.pixel[4][5], filtered.pixel[4][4]}, "identity warp beat 0");
            end

            $display("model self-check: %0d checks passed", checks - checks_before);
        endtask

        function automatic void report_tile_stalls(exposure_plan plan);
            for (int tile = 0; tile < plan.sent; tile++)
                $display("tile %0d.%0d stalls %0d", plan.number, tile, plan.model.output_tile[tile].stalls);
        endfunction

        // Workload

        task automatic test_workload();
            int true_x [3];
            int true_y [3];
            int residual_x [3] = '{18, -22, 9};
            int residual_y [3] = '{10, -7, 4};
            longint first_strobe;
            int largest_exposure = 0;

            set_settings(84, -12, 2, 1500, -8, 2304, 0);
            test_ctrl = ENABLE | DONE_IRQ_ENABLE;
            program_registers();
            load_grid(realistic_grid());
            $display("grid loaded, AHB wait states %0d to %0d", ahb_waits_low, ahb_waits_high);

            first_strobe = cycle + 20;
            for (int number = 0; number < 4; number++) begin
                exposure_plan plan;
                for (int row = 0; row < 3; row++) begin
                    true_x[row] = number * (31 + residual_x[row]);
                    true_y[row] = number * residual_y[row];
                end
                plan = scene_exposure(48'h0000_1234_5678 + 48'(1000 * number), 168.0 * number, true_x, true_y, 1);
                expect_tracking(plan, true_x, true_y);
                plan.strobe_cycle = first_strobe + STROBE_CYCLES * number;
                run_exposure(plan);
                report_tile_stalls(plan);
                if (plan.last_beat_cycle - plan.accept_cycle > largest_exposure) largest_exposure = int'(plan.last_beat_cycle - plan.accept_cycle);
            end
            $display("FIGURE exposure_cycles %0d", largest_exposure);
        endtask

        // Bank conflicts with the sink always ready

        task automatic report_conflicts(exposure_plan plan);
            int conflicting = 0, back_to_back = 0, four_word = 0, lone = 0;
            for (int tile = 0; tile < plan.sent; tile++) begin
                conflicting += plan.model.output_tile[tile].conflicting_pairs;
                back_to_back += plan.model.output_tile[tile].back_to_back_pairs;
                four_word += plan.model.output_tile[tile].four_word_pairs;
                lone += plan.model.output_tile[tile].lone_row_ends;
            end
            $display("exposure %0d: %0d conflicting pairs, %0d back to back, %0d four-word, %0d lone row ends",
                     plan.number, conflicting, back_to_back, four_word, lone);
            if (conflicting == 0 || back_to_back == 0 || four_word == 0)
                fail($sformatf("exposure %0d: the grid does not force every kind of conflict", plan.number));
        endtask

        task automatic test_conflicts();
            int true_x [3] = '{12, -20, 30};
            int true_y [3] = '{-9, 14, 0};
            set_settings(84, -12, 2, 0, 0, 2304, 0);
            program_registers();
            load_grid(conflict_grid());
            for (int number = 0; number < 2; number++) begin
                exposure_plan plan = scene_exposure(48'h0000_0100_0000 + 48'(3000 * number), 168.0 * number, true_x, true_y, 1);
                report_conflicts(plan);
                run_exposure(plan);
                report_tile_stalls(plan);
            end
        endtask

        // Output back-pressure

        // Pause the sink some beats before a conflicting pair, sweeping the lead so that one
        // of the pauses lands while the pair is read, whatever the pipeline depth.
        function automatic void plan_pauses(expected_tile entry, ref int lead);
            int last = -1000;
            for (int pair = 0; pair < PAIRS; pair++) begin
                if (!entry.result.conflict(2 * pair, 2 * pair + 1) || pair - last < 60) continue;
                if (pair - lead > (entry.pause_beat.size() > 0 ? entry.pause_beat[$] : -1)) begin
                    entry.pause_beat.push_back(pair - lead);
                    entry.pause_length.push_back(1 + lead % 23);
                    lead = (lead + 1) % 48;
                    last = pair;
                end
            end
        endfunction

        task automatic test_backpressure();
            int true_x [3] = '{-15, 22, 5};
            int true_y [3] = '{6, -11, 3};
            int lead = 0;
            set_settings(84, -12, 2, 0, 0, 2304, 0);
            program_registers();
            load_grid(conflict_grid());
            sink_random_percent = 6;
            sink_pause_limit = 12;
            for (int number = 0; number < 3; number++) begin
                exposure_plan plan = scene_exposure(48'h0000_0200_0000 + 48'(2000 * number), 168.0 * number, true_x, true_y, 1);
                plan.timing = 0;

                // Drop m_out_tready on about half the cycles in the last exposure
                if (number == 2) begin
                    sink_random_percent = 45;
                    sink_pause_limit = 2;
                end
                start_exposure(plan);
                foreach (expected[index]) begin
                    plan_pauses(expected[index], lead);
                    boundary_pauses(expected[index], 1 + index % 5);
                end
                if (number == 0) long_sink_hold(plan, 6, PAIRS - 2, 3000);
                if (number == 1) long_sink_hold(plan, 3, 700, 6000);
                finish_exposure(plan);
                report_tile_stalls(plan);
            end
            sink_random_percent = 0;
        endtask

        // Hold the last beat of a tile and the first beat of the next
        function automatic void boundary_pauses(expected_tile entry, int length);
            if (entry.pause_beat.size() > 0 && entry.pause_beat[$] >= PAIRS - 2) return;
            entry.pause_beat.push_back(PAIRS - 2);
            entry.pause_length.push_back(length);
            entry.pause_beat.push_back(PAIRS - 1);
            entry.pause_length.push_back(length);
        endfunction

        // Hold m_out_tready at 0 for a long stretch inside a tile
        // The hold outlasts a fill, so the tile input must stall while the sink waits.
        task automatic long_sink_hold(exposure_plan plan, int tile, int beat, int length);
            int stalled = 0;
            while (plan.received < tile || sink_tile == null || sink_beat < beat) begin
                @(posedge clk);
                if (plan.received > tile) fail($sformatf("exposure %0d: tile %0d passed before the long hold", plan.number, tile));
            end

            // Set the hold after the sink has taken this cycle's beat
            #(HOLD / 2.0);
            sink_hold = length;
            $display("exposure %0d: sink held for %0d cycles at beat %0d of tile %0d", plan.number, length, sink_beat, tile);
            repeat (length) begin
                @(posedge clk);
                stalled += int'(s_tile_tvalid && !s_tile_tready);
            end
            $display("exposure %0d: tile input stalled for %0d cycles of the hold", plan.number, stalled);
            if (stalled < length / 2) fail($sformatf("exposure %0d: tile input stalled for only %0d cycles of a %0d-cycle hold",
                                                     plan.number, stalled, length));
            checks++;
        endtask

        // Flat tiles, search range edges and thresholds

        // Shift a row's source so that the candidate (dx, dy) matches the reference exactly
        function automatic void exact_row(exposure_plan plan, int row, real world_x, int dx, int dy);
            int centre_x = int'(saturate((plan.model.prediction_x[row] + grid_model.node_x(4, 8 * row + 4) + 16) >>> 5, -5, 5));
            int centre_y = int'(saturate((plan.model.prediction_y[row] + grid_model.node_y(4, 8 * row + 4) + 16) >>> 5, -5, 5));
            for (int column = 0; column < 4; column++)
                plan.model.raw[4 * row + column] = scene_tile(world_x + 56.0 * column - 4.0 - (centre_x + dx),
                                                              56.0 * row - 4.0 - (centre_y + dy));
        endfunction

        task automatic expect_case(bit condition, exposure_plan plan, string what);
            if (!condition) fail($sformatf("exposure %0d does not reach its case: %s", plan.number, what));
        endtask

        task automatic test_flat();
            int zero [3] = '{0, 0, 0};
            int fractional_x [3] = '{0, 25, -59};
            int fractional_y [3] = '{0, 9, 31};
            int flat_row;
            int curve_row;
            distortion_grid grid = realistic_grid();
            exposure_plan plan;
            correlation row [3];

            set_settings(64, 0, 0, 0, 0, 2304, 0);
            program_registers();
            grid.set_node(4, 4, 23, -17);
            grid.set_node(4, 12, -45, 30);
            grid.set_node(4, 20, 70, 9);
            load_grid(grid);
            run_exposure(scene_exposure(48'h10_0000, 0.0, zero, zero, 0));

            // Send plain and saturated tiles and the corner candidate (-2, 1)
            plan = scene_exposure(48'h10_0400, 168.0, zero, zero, 1);
            for (int column = 0; column < 4; column++) begin
                plan.model.raw[column] = plain_tile(90);
                plan.model.raw[4 + column] = plain_tile(255);
            end
            exact_row(plan, 2, 168.0, -2, 1);
            prepare(plan);
            row = plan.model.result;
            expect_case(row[0].flat && row[1].flat, plan, "plain and saturated tiles are flat");
            expect_case(!row[2].flat && row[2].best_x == -2 && row[2].best_y == 1, plan, "best candidate (-2, 1)");
            run_exposure(plan);

            // Reach the corner (2, -1) and meet both thresholds exactly
            // Of rows 1 and 2, the one with the smaller spread takes the flat threshold,
            // so the other stays above it and can take the curvature threshold.
            plan = scene_exposure(48'h10_0800, 336.0, fractional_x, fractional_y, 1);
            exact_row(plan, 0, 336.0, 2, -1);
            prepare(plan);
            row = plan.model.result;
            flat_row = row[1].spread < row[2].spread ? 1 : 2;
            curve_row = 3 - flat_row;
            expect_case(row[curve_row].best_x > -2 && row[curve_row].best_x < 2 && row[curve_row].best_y == 0
                        && row[curve_row].fraction_x != 0, plan, "a row that fits both axes");
            test_settings.curve_threshold = row[curve_row].curve_x;
            test_settings.flat_threshold = row[flat_row].spread;
            program_registers();
            plan.model.latched = shadow.copy();
            prepare(plan);
            row = plan.model.result;
            expect_case(!row[0].flat && row[0].best_x == 2 && row[0].best_y == -1, plan, "best candidate (2, -1)");
            expect_case(row[curve_row].fraction_x == 0 && !row[curve_row].flat, plan, "curvature at the threshold skips the fit");
            expect_case(row[flat_row].flat, plan, "spread at the flat threshold");
            run_exposure(plan);

            // Reach the edge (2, 0) and miss both thresholds by one
            plan = scene_exposure(48'h10_0C00, 504.0, fractional_x, fractional_y, 1);
            exact_row(plan, 0, 504.0, 2, 0);
            prepare(plan);
            row = plan.model.result;
            flat_row = row[1].spread < row[2].spread ? 1 : 2;
            curve_row = 3 - flat_row;
            test_settings.curve_threshold = row[curve_row].curve_x - 1;
            test_settings.flat_threshold = row[flat_row].spread - 1;
            program_registers();
            plan.model.latched = shadow.copy();
            prepare(plan);
            row = plan.model.result;
            expect_case(!row[0].flat && row[0].best_x == 2 && row[0].best_y == 0, plan, "best candidate (2, 0)");
            expect_case(row[curve_row].fraction_x != 0, plan, "curvature just above the threshold fits");
            expect_case(!row[flat_row].flat, plan, "spread just above the flat threshold");
            run_exposure(plan);

            // Reach the last corner (2, 1) with the reset thresholds
            test_settings.curve_threshold = 0;
            test_settings.flat_threshold = 2304;
            program_registers();
            plan = scene_exposure(48'h10_1000, 672.0, fractional_x, fractional_y, 1);
            exact_row(plan, 0, 672.0, 2, 1);
            prepare(plan);
            expect_case(!plan.model.result[0].flat && plan.model.result[0].best == 14, plan, "best candidate (2, 1)");
            run_exposure(plan);
        endtask

        // Predictions over several exposures, and NEW_SEQUENCE

        task automatic test_prediction();
            int true_x [3];
            int true_y [3];
            int residual_x [3] = '{24, 28, 36};
            int residual_y [3] = '{25, -15, 30};
            logic [47:0] position = 48'hFFFF_FFFF_F448;
            exposure_plan plan;
            exposure_plan next;

            set_settings(84, -12, 2, 1500, -10, 2304, 0);
            program_registers();
            load_grid(realistic_grid());

            for (int number = 0; number < 4; number++) begin
                for (int row = 0; row < 3; row++) begin
                    true_x[row] = number * (33 + residual_x[row]);
                    true_y[row] = number * residual_y[row];
                end
                plan = scene_exposure(position, 168.0 * number, true_x, true_y, 1);
                expect_tracking(plan, true_x, true_y);
                if (number < 3) run_exposure(plan);
                position += 48'd1000;
            end

            // Write NEW_SEQUENCE during the last exposure of the sequence
            expect_case(plan.model.offset_x[2] > 128 && plan.model.offset_y[0] > 64, plan, "offsets beyond the search window");
            start_exposure(plan);
            wait_tiles(plan, 3, 60000);
            write_word(CTRL, test_ctrl | NEW_SEQUENCE);
            finish_exposure(plan);

            plan = scene_exposure(position, 168.0 * 4, true_x, true_y, 1);
            expect_case(!plan.model.has_predecessor, plan, "no predecessor after NEW_SEQUENCE");
            run_exposure(plan);

            // Jump far beyond the distance saturation
            position += 48'h0100_0000_0000;
            plan = scene_exposure(position, 168.0 * 5, true_x, true_y, 1);
            expect_case(plan.model.prediction_x[0] == 255, plan, "saturated prediction");
            run_exposure(plan);

            // Write NEW_SEQUENCE between exposures
            expect_word(STATUS, 32'h2, "STATUS before an idle NEW_SEQUENCE");
            write_word(CTRL, test_ctrl | NEW_SEQUENCE);
            expect_word(STATUS, 32'h0, "STATUS after an idle NEW_SEQUENCE");
            position += 48'd1000;
            plan = scene_exposure(position, 168.0 * 6, true_x, true_y, 1);
            expect_case(!plan.model.has_predecessor, plan, "no predecessor after an idle NEW_SEQUENCE");
            run_exposure(plan);

            // Step back 30 counts with SCALE 0xB6DB and STEP -40, a delta of 19
            test_settings.scale = 16'hB6DB;
            test_settings.step = -40;
            program_registers();
            position -= 48'd30;
            for (int row = 0; row < 3; row++) begin
                true_x[row] = 19 + residual_x[row] / 2 - 14;
                true_y[row] = residual_y[row] / 3;
            end
            plan = scene_exposure(position, 168.0 * 7, true_x, true_y, 1);
            expect_case(plan.model.prediction_x[0] == 19 && plan.model.prediction_x[2] == 19, plan, "prediction with SCALE 0xB6DB");
            expect_tracking(plan, true_x, true_y);

            // Rewrite SCALE and STEP as the exposure starts, which must wait for the next one
            fork
                rewrite_prediction_settings(encoder_accepted + 1);
            join_none
            run_exposure(plan);

            // Take SCALE 0xFFFF and STEP -3 over 5 counts, a delta of 8, with late references for tiles 4 and 8
            // The late references make tiles 4 and 8 fill after the warp before them has ended, so each
            // warp starts as soon as its fit is done.
            position += 48'd5;
            for (int row = 0; row < 3; row++) begin
                true_x[row] = plan.model.offset_x[row] + 8 + residual_y[row] / 2;
                true_y[row] = plan.model.offset_y[row] - residual_x[row] / 3;
            end
            next = scene_exposure(position, 168.0 * 8, true_x, true_y, 1);
            for (int row = 0; row < 3; row++)
                expect_case(next.model.prediction_x[row] == plan.model.offset_x[row] + 8
                            && next.model.prediction_y[row] == plan.model.offset_y[row], next, "prediction with SCALE 0xFFFF");
            expect_tracking(next, true_x, true_y);
            next.reference_jobs[1].delay = 7000;
            next.reference_jobs[2].delay = 7000;
            run_exposure(next);
        endtask

        task automatic rewrite_prediction_settings(int accepted);
            while (encoder_accepted < accepted) @(posedge clk);
            write_word(SCALE, 32'hFFFF);
            write_word(STEP, 32'hFFFD);
            $display("SCALE and STEP rewritten at cycle %0d, during the exposure", cycle);
        endtask

        // Framing and recovery

        task automatic test_framing();
            int zero [3] = '{0, 0, 0};
            int moved [3] = '{25, -30, 14};
            int lift [3] = '{8, -6, 12};
            exposure_plan plan;
            exposure_plan next;

            set_settings(84, -12, 2, 0, 0, 2304, 0);
            program_registers();
            load_grid(realistic_grid());

            // Send beats without the first flag while tile 0 is awaited
            plan = scene_exposure(48'h20_0000, 0.0, zero, zero, 0);
            plan.tile_jobs.push_front(junk_stream(37, plan.tile_jobs[0].gate));
            plan.tile_jobs[0].delay = 10;
            plan.tile_errors = 1;
            run_exposure(plan);

            // Send beats without the first flag ahead of the first reference, and one reference too many
            plan = scene_exposure(48'h20_1000, 168.0, moved, lift, 1);
            plan.reference_jobs.push_front(junk_stream(45, plan.reference_jobs[0].gate));
            plan.reference_jobs.push_back(reference_stream(scene_reference(900.0, 30.0), 0, plan.reference_jobs[0].gate));
            plan.reference_errors = 2;
            run_exposure(plan);

            // End tile 5 early
            plan = new_plan(48'h20_2000);
            fill_scene(plan, 336.0, moved, lift, 1);
            plan.model.tiles = 5;
            prepare(plan);
            cut_stream(plan.tile_jobs[5], 300);
            plan.sent = 5;
            plan.aborted = 1;
            plan.tile_errors = 1;
            run_exposure(plan);
            wait_sources_idle(20000, "after the early TLAST");

            // Put TLAST on beat 0 of tile 0, which must be dropped with its exposure and not kept for the next
            plan = new_plan(48'h20_2800);
            plan.model.tiles = 0;
            plan.tile_jobs.push_back(junk_stream(1, encoder_accepted + 1));
            plan.tile_jobs[0].user[0] = 2'b01;
            plan.tile_jobs[0].last[0] = 1;
            plan.sent = 0;
            plan.aborted = 1;
            plan.tile_errors = 1;
            run_exposure(plan);

            // End tile 1 late
            plan = new_plan(48'h20_3000);
            fill_scene(plan, 504.0, moved, zero, 0);
            plan.model.overlap[0] = 1;
            plan.model.reference[0] = scene_reference(504.0, 0.0);
            plan.model.tiles = 1;
            prepare(plan);
            plan.tile_jobs[1].last[1023] = 0;
            plan.tile_jobs[1].data.push_back(32'h5A5A_5A5A);
            plan.tile_jobs[1].user.push_back(2'b00);
            plan.tile_jobs[1].last.push_back(1);
            plan.sent = 1;
            plan.aborted = 1;
            plan.tile_errors = 1;
            run_exposure(plan);
            wait_sources_idle(20000, "after the late TLAST");

            // Leave out tile 9, so the next exposure's tile 0 arrives as tile 10 and is kept
            plan = new_plan(48'h20_4000);
            fill_scene(plan, 672.0, moved, zero, 0);
            plan.model.raw[9] = plan.model.raw[10];
            plan.model.tiles = 10;
            prepare(plan);
            void'(plan.tile_jobs.pop_back());
            void'(plan.tile_jobs.pop_back());
            plan.sent = 10;
            plan.aborted = 1;
            plan.tile_errors = 1;

            // Flag column 1 as an overlap tile in the next exposure, which must ignore it
            next = new_plan(48'h20_5000);
            next.model.has_predecessor = 0;
            fill_scene(next, 840.0, moved, zero, 0);
            next.model.overlap[1] = 1;
            next.model.evaluate(grid_model, previous);
            for (int tile = 0; tile < TILES; tile++)
                next.tile_jobs.push_back(tile_stream(next.model.raw[tile], tile == 0, next.model.overlap[tile], plan.tile_jobs[0].gate));
            start_exposure(plan);
            foreach (next.tile_jobs[index]) tile_queue.push_back(next.tile_jobs[index]);
            next.tile_jobs.delete();
            finish_exposure(plan);
            run_exposure(next);

            // End the reference of tile 4 early, while tile 2 fills
            plan = new_plan(48'h20_6000);
            fill_scene(plan, 1008.0, moved, lift, 1);
            plan.model.tiles = 2;
            prepare(plan);
            cut_stream(plan.reference_jobs[1], 200);
            plan.sent = 2;
            plan.aborted = 1;
            plan.reference_errors = 1;
            run_exposure(plan);
            wait_sources_idle(20000, "after the early reference TLAST");

            // Leave out the reference of tile 8, so the next exposure's first reference is held until tile 8 waits for it
            plan = new_plan(48'h20_7000);
            fill_scene(plan, 1176.0, moved, lift, 0);
            for (int row = 0; row < 3; row++) begin
                plan.model.overlap[4 * row] = 1;
                plan.model.reference[4 * row] = scene_reference(1176.0, 56.0 * row);
            end
            plan.model.tiles = plan.model.starved_tile(2);
            prepare(plan);
            void'(plan.reference_jobs.pop_back());
            plan.sent = plan.model.tiles;
            plan.aborted = 1;
            plan.reference_errors = 1;

            next = new_plan(48'h20_8000);
            next.model.has_predecessor = 0;
            fill_scene(next, 1344.0, moved, lift, 0);
            for (int row = 0; row < 3; row++) begin
                next.model.overlap[4 * row] = 1;
                next.model.reference[4 * row] = scene_reference(1344.0, 56.0 * row);
            end
            next.model.evaluate(grid_model, previous);
            for (int row = 0; row < 3; row++)
                plan.reference_jobs.push_back(reference_stream(next.model.reference[4 * row], row == 0, plan.tile_jobs[0].gate));
            for (int tile = 0; tile < TILES; tile++)
                next.tile_jobs.push_back(tile_stream(next.model.raw[tile], tile == 0, next.model.overlap[tile], plan.tile_jobs[0].gate + 1));
            run_exposure(plan);
            wait_tile_source_idle(20000, "after the missing reference");
            run_exposure(next);

            // Offer the next exposure's references while only tile 0 of this one overlaps, so its first one is held
            plan = new_plan(48'h20_8400);
            fill_scene(plan, 2016.0, moved, lift, 0);
            plan.model.overlap[0] = 1;
            plan.model.reference[0] = scene_reference(2016.0, 0.0);
            prepare(plan);
            for (int row = 0; row < 3; row++)
                plan.reference_jobs.push_back(reference_stream(scene_reference(2184.0, 56.0 * row), row == 0, plan.reference_jobs[0].gate));
            run_exposure(plan);
            next = scene_exposure(48'h20_8800, 2184.0, moved, lift, 1);
            next.reference_jobs.delete();

            // Follow it with 300 beats of a fourth reference, still loading when the exposure ends
            next.reference_jobs.push_back(reference_stream(scene_reference(2352.0, 0.0), 0, plan.reference_jobs[0].gate + 1));
            while (next.reference_jobs[0].data.size() > 300) begin
                void'(next.reference_jobs[0].data.pop_back());
                void'(next.reference_jobs[0].user.pop_back());
                void'(next.reference_jobs[0].last.pop_back());
            end
            next.reference_errors = 1;
            run_exposure(next);

            // Make tile 4 the first overlap tile, and offer its reference only once tile 4 waits for it
            // Reference beats without the first flag come first. They continue the run of dropped beats
            // that began with the fourth reference above, so they add no error.
            plan = new_plan(48'h20_8C00);
            fill_scene(plan, 2520.0, moved, lift, 0);
            for (int row = 1; row < 3; row++) begin
                plan.model.overlap[4 * row] = 1;
                plan.model.reference[4 * row] = scene_reference(2520.0, 56.0 * row);
            end
            prepare(plan);
            plan.reference_jobs.push_front(junk_stream(20, plan.reference_jobs[0].gate));
            plan.reference_jobs[1].delay = 7000;
            run_exposure(plan);

            // Pulse rst_n alone in the middle of tile 5
            plan = scene_exposure(48'h20_9000, 1512.0, moved, lift, 1);
            start_exposure(plan);
            wait_tiles(plan, 4, 60000);
            repeat (900) @(posedge clk);
            #(HOLD);
            pulse_resets(1, 0, minimum_reset);
            recover_from_core_reset("after rst_n in tile 5");
            $display("exposure %0d: stopped by rst_n in tile 5", plan.number);

            // Pulse rst_n between the encoder transfer and the first tile, which drops that position
            plan = scene_exposure(48'h20_A000, 1680.0, moved, lift, 1);
            while (plan.tile_jobs.size() > 2) void'(plan.tile_jobs.pop_back());
            plan.tile_jobs[0].delay = 300;
            plan.sent = 0;
            start_exposure(plan);
            repeat (40) @(posedge clk);
            #(HOLD);
            pulse_resets(1, 0, 2 * minimum_reset);
            recover_from_core_reset("after rst_n ahead of tile 0");
            $display("exposure %0d: position dropped by rst_n ahead of its tiles", plan.number);
            run_exposure(scene_exposure(48'h20_B000, 1848.0, moved, lift, 1));
        endtask

        // Resets in mid-traffic

        task automatic background_reads(bit tolerate_errors);
            logic [31:0] value;
            int status;
            while (polling) begin
                ahb_transfer(0, STATUS, '0, 3'd2, value, status);
                if (status == AHB_ERROR && !tolerate_errors) fail("background read of STATUS got ERROR");
            end
        endtask

        // Wait for the synchronizer of a reset to release, two rising edges after the port rises
        task automatic wait_release(bit core);
            if (core) repeat (2) @(posedge clk);
            else repeat (2) @(posedge hclk);
            #(HOLD);
        endtask

        // Write SCALE in the first cycle after rst_n ends, when ERROR is still allowed
        task automatic first_access_after_core_reset(logic [31:0] value, string what);
            logic [31:0] unused;
            int status;
            wait_release(1);
            ahb_transfer(1, SCALE, value, 3'd2, unused, status, 1);
            repeat (8) @(posedge hclk);
            if (status == AHB_OKAY) begin
                note_write(SCALE, value);
                expect_word(SCALE, value, {what, ", first write after rst_n served"});
            end else begin
                expect_word(SCALE, 32'h0, {what, ", first write after rst_n refused"});
            end
            $display("%s: first access after rst_n got %s", what, status == AHB_OKAY ? "OKAY" : status == AHB_ERROR ? "ERROR" : "no response, hclk side in reset");
        endtask

        // Offer a beat on both streams in the first cycle after the rst_n synchronizer releases
        // The ready outputs are still 0 in that cycle, and each beat must be taken within
        // READY_AFTER_RESET cycles. The tile beat carries the first-tile flag, which must be
        // dropped like any beat before an exposure, so a kept beat would corrupt the first exposure.
        task automatic first_beats_after_core_reset();
            bit taken [2] = '{0, 0};
            wait_release(1);
            drive_beat(0, 32'hC3C3_C3C3, 2'b11, 0, 1);
            drive_beat(1, 32'h3C3C_3C3C, 2'b01, 0, 1);
            @(posedge clk);
            if (s_tile_tready !== 0 || s_ref_tready !== 0 || enc_ready !== 0)
                fail($sformatf("first cycle after rst_n: s_tile_tready %0d, s_ref_tready %0d, enc_ready %0d, all must be 0",
                               s_tile_tready, s_ref_tready, enc_ready));
            for (int wait_cycle = 1; wait_cycle <= READY_AFTER_RESET && !(taken[0] && taken[1]); wait_cycle++) begin
                bit ready_now [2];
                @(posedge clk);
                ready_now[0] = s_tile_tready;
                ready_now[1] = s_ref_tready;
                #(HOLD);
                for (int stream = 0; stream < 2; stream++) begin
                    if (!taken[stream] && ready_now[stream]) begin
                        taken[stream] = 1;
                        drive_beat(stream, '0, '0, 0, 0);
                        $display("first cycle after rst_n: %s beat taken %0d cycles later", stream == 0 ? "tile" : "reference", wait_cycle);
                    end
                end
            end
            if (!taken[0] || !taken[1])
                fail($sformatf("beats offered in the first cycle after rst_n not taken within %0d cycles (tile %0d, reference %0d)",
                               READY_AFTER_RESET, taken[0], taken[1]));
            checks++;
        endtask

        // Check the registers after a mid-run rst_n, program them again and let the sources run dry
        task automatic recover_from_core_reset(string what);
            first_access_after_core_reset(32'h1357, what);
            write_word(SCALE, 32'h0);
            check_reset_values(what);
            program_registers();
            wait_sources_idle(30000, what);
            repeat (200) @(posedge clk);
            expect_word(EXPOSURES, 32'h0, what);
        endtask

        task automatic test_first();
            int zero [3] = '{0, 0, 0};
            int moved [3] = '{20, -14, 33};
            exposure_plan plan;

            set_settings(84, -12, 2, 0, 8, 2304, 0);
            program_registers();
            load_grid(realistic_grid());
            run_exposure(scene_exposure(48'h30_0000, 0.0, zero, zero, 0));

            // Pulse rst_n alone at its minimum length during an exposure
            plan = scene_exposure(48'h30_1000, 168.0, moved, moved, 1);
            start_exposure(plan);
            wait_tiles(plan, 6, 60000);
            repeat (333) @(posedge clk);
            #(HOLD);
            pulse_resets(1, 0, minimum_reset);
            recover_from_core_reset("after rst_n in mid-run");
            $display("exposure %0d: stopped by rst_n after 6 tiles", plan.number);

            // Run the first exposure after it, then one with a predecessor
            run_exposure(scene_exposure(48'h30_2000, 336.0, moved, moved, 1));
            run_exposure(scene_exposure(48'h30_3000, 504.0, moved, moved, 1));
        endtask

        // Pulse rst_n with scan_mode set, so that the reset synchronizers are bypassed
        // Both stream inputs must then take a beat within READY_AFTER_RESET cycles of the port
        // rising. Scan mode also enables every clock gate, so rst_n is pulsed again afterwards
        // in the functional mode.
        task automatic scan_mode_reset();
            int waited = 0;
            @(posedge clk);
            #(HOLD);
            scan_mode = 1;
            pulse_resets(1, 0, minimum_reset);
            drive_beat(0, 32'h0, 2'b00, 0, 1);
            drive_beat(1, 32'h0, 2'b00, 0, 1);
            do begin
                @(posedge clk);
                if (++waited > READY_AFTER_RESET)
                    fail($sformatf("scan mode: the stream inputs took no beat within %0d cycles of rst_n rising", READY_AFTER_RESET));
            end while (!(s_tile_tready && s_ref_tready));
            #(HOLD);
            drive_beat(0, '0, '0, 0, 0);
            drive_beat(1, '0, '0, 0, 0);
            $display("scan mode: both stream inputs took a beat %0d cycles after rst_n rose", waited);

            scan_mode = 0;
            pulse_resets(1, 0, minimum_reset);
            repeat (8) @(posedge hclk);
            check_reset_values("after rst_n in scan mode");
            checks++;
        endtask

        task automatic test_resets();
            int zero [3] = '{0, 0, 0};
            int moved [3] = '{20, -14, 33};
            exposure_plan plan;
            logic [31:0] value;
            int status;

            scan_mode_reset();
            set_settings(84, -12, 2, 0, 8, 2304, 0);
            program_registers();
            load_grid(realistic_grid());

            // Pulse hresetn alone at its minimum length during an exposure with bus traffic
            plan = scene_exposure(48'h40_0000, 0.0, zero, zero, 0);
            start_exposure(plan);
            wait_tiles(plan, 3, 60000);
            polling = 1;
            fork
                background_reads(0);
            join_none
            repeat (57) @(posedge hclk);
            #(HOLD + 3.1);
            polling = 0;
            pulse_resets(0, 1, minimum_reset);
            wait_release(0);
            ahb_transfer(0, STATUS, '0, 3'd2, value, status, 1);
            if (status != AHB_OKAY || !value[0]) fail($sformatf("first access after hresetn: response %0d, STATUS 0x%0h", status, value));
            $display("exposure %0d: hresetn in mid-exposure, first access after it served", plan.number);
            finish_exposure(plan);

            // Pulse both resets together at their minimum length during an exposure with bus traffic
            plan = scene_exposure(48'h40_1000, 168.0, moved, zero, 1);
            start_exposure(plan);
            wait_tiles(plan, 2, 60000);
            polling = 1;
            fork
                background_reads(1);
            join_none
            repeat (700) @(posedge clk);
            #(HOLD);
            pulse_resets(1, 1, minimum_reset);
            polling = 0;
            wait_bus_idle();
            recover_from_core_reset("after both resets");
            $display("exposure %0d: stopped by both resets", plan.number);
            run_exposure(scene_exposure(48'h40_2000, 336.0, moved, zero, 1));
        endtask

        // Resets swept over a bridge transfer

        task automatic sweep_transfer(bit core, bit write, int delay, int word, logic [31:0] data);
            logic [31:0] old_value = grid_model.word[word];
            logic [31:0] value;
            logic [31:0] final_value = data ^ 32'h00FF_FF00;
            int status;
            bit reset_done = 0;
            string what = $sformatf("%s %0d cycles into a %s", core ? "rst_n" : "hresetn", delay, write ? "write" : "read");

            fork
                ahb_transfer(write, 13'(4 * word), data, 3'd2, value, status);
                begin
                    @(posedge hclk);
                    if (core) begin
                        repeat (delay + 1) @(posedge clk);
                    end else begin
                        repeat (delay + 1) @(posedge hclk);
                    end
                    #(HOLD);
                    pulse_resets(core, !core, minimum_reset);
                    reset_done = 1;
                end
            join
            if (!reset_done) fail({what, ": the reset did not happen"});
            if (!core && status == AHB_ERROR) fail({what, ": ERROR response"});
            if (core && status == AHB_LOST) fail({what, ": response lost without hresetn"});
            if (core && delay == 0 && status != AHB_ERROR) fail({what, ": the request cannot have crossed, so the response must be ERROR"});
            if (!write && status == AHB_OKAY && value !== old_value)
                fail($sformatf("%s: read 0x%08h, the word holds 0x%08h", what, value, old_value));

            // Write in the first cycle after the reset
            wait_release(core);
            ahb_transfer(1, 13'(4 * word), final_value, 3'd2, value, status, 1);
            if (!core && status != AHB_OKAY) fail({what, ": first access after hresetn refused"});
            if (status != AHB_OKAY) begin
                repeat (6) @(posedge hclk);
                write_word(13'(4 * word), final_value);
            end
            repeat (12) @(posedge hclk);
            read_word(13'(4 * word), value);
            if (value !== final_value)
                fail($sformatf("%s: grid word %0d reads 0x%08h after the reset, expected 0x%08h", what, word, value, final_value));
            grid_model.word[word] = final_value;
            checks++;
        endtask

        // Start a short exposure some clk cycles into a grid write
        // An OKAY write must be performed and an ERROR write must change nothing.
        // With held_first, tile 0 is a single beat with TLAST that waits at the tile input
        // before the strobe, so the exposure aborts on its first beat and ends while the
        // centre node reads of its start still hold grid bank 0.
        task automatic write_against_start(int delay, int word, bit held_first, output int status);
            logic [31:0] old_value = grid_model.word[word];
            logic [31:0] data = (held_first ? 32'hA000_0000 : 32'hC000_0000) | 32'(delay << 8) | 32'(word);
            logic [31:0] value;
            string what = held_first ? "an exposure aborted on its first beat" : "an exposure start";
            longint accepted;
            if (held_first) begin
                stream_job job = junk_stream(1, encoder_accepted);
                job.user[0] = 2'b01;
                job.last[0] = 1;
                tile_queue.push_back(job);
                wait_tile_source_idle(100, "one-beat tile 0");
            end
            fork
                ahb_transfer(1, 13'(4 * word), data, 3'd2, value, status);
                begin
                    @(posedge hclk);
                    repeat (delay) @(posedge clk);
                    if (held_first) encoder_transfer(48'hA0_0000 + 48'(delay), accepted);
                    else short_exposure(48'h90_0000 + 48'(delay));
                end
            join
            short_exposures_done(1);
            read_word(13'(4 * word), value);
            if (status == AHB_OKAY && value !== data)
                fail($sformatf("grid write with %s %0d cycles in got OKAY, word %0d reads 0x%08h", what, delay, word, value));
            if (status == AHB_ERROR && value !== old_value)
                fail($sformatf("grid write with %s %0d cycles in got ERROR, word %0d reads 0x%08h", what, delay, word, value));
            if (status == AHB_OKAY) grid_model.word[word] = data;
            checks++;
        endtask

        task automatic test_bridge();
            int zero [3] = '{0, 0, 0};
            logic [31:0] value;
            int status;
            int served = 0;

            set_settings(84, -12, 2, 0, 0, 2304, 0);
            program_registers();
            load_grid(realistic_grid());

            for (int delay = 0; delay < 14; delay++) sweep_transfer(0, 1, delay, 100 + delay, 32'hA500_0000 + delay);
            for (int delay = 0; delay < 14; delay++) sweep_transfer(0, 0, delay, 200 + delay, 32'h0);
            $display("hresetn swept over 14 hclk cycles of a write and of a read");
            for (int delay = 0; delay < 24; delay++) sweep_transfer(1, 1, delay, 300 + delay, 32'h5A00_0000 + delay);
            for (int delay = 0; delay < 24; delay++) sweep_transfer(1, 0, delay, 400 + delay, 32'h0);
            $display("rst_n swept over 24 clk cycles of a write and of a read");

            // Sweep an exposure start over grid writes to node row 18, in the bank of the centre node reads
            program_registers();
            for (int delay = 0; delay < 30; delay++) begin
                write_against_start(delay, 594 + delay, 0, status);
                served += int'(status == AHB_OKAY);
            end
            $display("exposure start swept over 30 clk cycles of a grid write, %0d writes served", served);
            if (served == 0 || served == 30) fail("the sweep did not cross the exposure start");

            // Sweep an exposure that aborts on its first beat over grid writes to node row 20, also in bank 0
            // A write that meets the last centre node read after the exposure has ended must wait for
            // the port and still be performed.
            served = 0;
            for (int delay = 0; delay < 30; delay++) begin
                write_against_start(delay, 660 + delay, 1, status);
                served += int'(status == AHB_OKAY);
            end
            $display("exposure aborted on its first beat swept over 30 clk cycles of a grid write, %0d writes served", served);
            if (served == 0 || served == 30) fail("the sweep did not cross the aborted exposure");
            expect_word(ERRORS, {16'(reference_errors), 16'(tile_errors)}, "ERRORS after the short exposures");
            write_word(IRQ_STATUS, 32'h3);

            // Try transfers while rst_n is held
            @(posedge clk);
            #(HOLD);
            rst_n = 0;
            core_reset_asserted();
            repeat (4) @(posedge hclk);
            expect_error(1, 13'(4 * 500), 32'hDEAD_BEEF, 3'd2, "grid write in rst_n");
            expect_error(0, 13'(4 * 500), '0, 3'd2, "grid read in rst_n");
            expect_error(1, SCALE, 32'h1234, 3'd2, "register write in rst_n");
            #(minimum_reset);
            rst_n = 1;
            repeat (8) @(posedge hclk);
            expect_word(13'(4 * 500), grid_model.word[500], "grid word after a write in rst_n");

            // Pulse both resets at their minimum length with a write in flight
            fork
                ahb_transfer(1, 13'(4 * 510), 32'h0BAD_F00D, 3'd2, value, status);
                begin
                    repeat (3) @(posedge hclk);
                    #(HOLD);
                    pulse_resets(1, 1, minimum_reset);
                end
            join
            if (status != AHB_LOST) fail($sformatf("write across both resets got response %0d", status));
            repeat (8) @(posedge hclk);
            read_word(13'(4 * 510), value);
            if (value !== grid_model.word[510] && value !== 32'h0BAD_F00D)
                fail($sformatf("grid word 510 reads 0x%08h after both resets", value));
            grid_model.word[510] = value;
            check_reset_values("after both resets");
            program_registers();
            $display("both resets at %0.1f ns with a write in flight", minimum_reset);

            run_exposure(scene_exposure(48'h50_0000, 0.0, zero, zero, 0));
        endtask

        // AHB-Lite slave

        task automatic idle_transfer(logic [1:0] kind);
            @(posedge hclk);
            #(HOLD);
            ahb_hsel = 1;
            ahb_haddr = SCALE;
            ahb_htrans = kind;
            ahb_hwrite = 1;
            @(posedge hclk);
            #(HOLD);
            ahb_idle_bus();
            ahb_hwdata = 32'hFFFF_FFFF;
            @(posedge hclk);
            if (!ahb_hreadyout || ahb_hresp) fail($sformatf("htrans %0d did not get a zero-wait OKAY", kind));
            checks++;
        endtask

        task automatic ignored_write(bit select, bit ready, logic [12:0] address, logic [31:0] data);
            @(posedge hclk);
            #(HOLD);
            ahb_hsel = select;
            ahb_haddr = address;
            ahb_htrans = NONSEQ;
            ahb_hwrite = 1;
            ahb_hsize = 3'd2;
            bus_stretch = !ready;
            @(posedge hclk);
            #(HOLD);
            ahb_idle_bus();
            bus_stretch = 0;
            ahb_hwdata = data;
            repeat (12) begin
                @(posedge hclk);
                if (!ahb_hreadyout || ahb_hresp) fail("a transfer that was not selected got a response");
            end
        endtask

        task automatic test_ahb();
            int zero [3] = '{0, 0, 0};
            int moved [3] = '{17, -25, 9};
            logic [31:0] value;
            logic [31:0] original;
            exposure_plan plan;
            logic [12:0] read_only [9] = '{STATUS, EXPOSURES, FLAT_TILES, ERRORS, STALLS, CYCLES, OFFSET0, OFFSET0 + 13'd4, OFFSET0 + 13'd8};
            logic [12:0] outside [6] = '{13'h0CE4, 13'h0CE8, 13'h0FFC, 13'h1040, 13'h1044, 13'h1FFC};
            logic [12:0] latched [5] = '{DEBLUR, SCALE, STEP, FLAT_THRESHOLD, CURVE_THRESHOLD};

            check_reset_values("after reset");
            repeat (20) begin
                @(posedge clk);
                if (enc_ready) fail("enc_ready is 1 with CTRL.ENABLE 0");
            end
            idle_transfer(IDLE);
            idle_transfer(BUSY);

            // Load and read back the grid
            load_grid(realistic_grid());
            verify_grid("grid read-back");
            $display("grid written and read back in bursts, AHB wait states %0d to %0d", ahb_waits_low, ahb_waits_high);
            if (ahb_waits_low < 1 || ahb_waits_high > 20) fail("AHB wait states out of range");

            // Check field widths and read-only registers
            write_word(DEBLUR, 32'hFFFF_FFFF);
            expect_word(DEBLUR, 32'h07FF_FFFF, "DEBLUR width");
            write_word(SCALE, 32'hFFFF_FFFF);
            expect_word(SCALE, 32'h0000_FFFF, "SCALE width");
            write_word(STEP, 32'hFFFF_8001);
            expect_word(STEP, 32'h0000_8001, "STEP width");
            write_word(FLAT_THRESHOLD, 32'hFFFF_FFFF);
            expect_word(FLAT_THRESHOLD, 32'h000F_FFFF, "FLAT_THRESHOLD width");
            write_word(CURVE_THRESHOLD, 32'hFFF1_2345);
            expect_word(CURVE_THRESHOLD, 32'h0001_2345, "CURVE_THRESHOLD width");
            write_word(CTRL, 32'hFFFF_FFF6);
            expect_word(CTRL, 32'h0000_0004, "CTRL width, NEW_SEQUENCE reads 0");
            write_word(IRQ_STATUS, 32'hFFFF_FFFF);
            expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
            foreach (read_only[index]) begin
                write_word(read_only[index], 32'hFFFF_FFFF);
                expect_word(read_only[index], 32'h0, "read-only register after a write");
            end

            // Provoke every ERROR case
            write_word(SCALE, 32'h0000_2222);
            for (int size = 0; size < 8; size++) begin
                if (size == 2) continue;
                expect_error(1, SCALE, 32'h0000_7777, 3'(size), "size other than a word");
                expect_error(0, SCALE, '0, 3'(size), "size other than a word");
            end
            for (int offset = 1; offset < 4; offset++) begin
                expect_error(1, SCALE + 13'(offset), 32'h0000_7777, 3'd2, "unaligned register address");
                expect_error(1, 13'(4 + offset), 32'h0000_7777, 3'd2, "unaligned grid address");
                expect_error(0, 13'(4 + offset), '0, 3'd2, "unaligned grid address");
            end
            foreach (outside[index]) begin
                expect_error(1, outside[index], 32'hFFFF_FFFF, 3'd2, "address outside the map");
                expect_error(0, outside[index], '0, 3'd2, "address outside the map");
            end
            ignored_write(0, 1, SCALE, 32'h0000_5555);
            ignored_write(1, 0, SCALE, 32'h0000_6666);
            expect_word(SCALE, 32'h0000_2222, "SCALE after refused writes");
            expect_word(CTRL, 32'h0000_0004, "CTRL after writes outside the map");
            verify_grid("grid after refused writes");

            // Run an exposure with done interrupts and grid access during it
            set_settings(84, -12, 2, 1500, -8, 2304, 0);
            test_ctrl = ENABLE | DONE_IRQ_ENABLE;
            program_registers();
            plan = scene_exposure(48'h60_0000, 0.0, zero, zero, 0);
            start_exposure(plan);
            wait_tiles(plan, 2, 60000);
            expect_error(1, 13'(4 * 140), 32'h1111_2222, 3'd2, "grid write during an exposure");
            expect_word(13'(4 * 140), grid_model.word[140], "grid read during an exposure");
            expect_word(STATUS, 32'h1, "STATUS during the first exposure");
            finish_exposure_with_irq(plan, 1);

            // Write settings during an exposure for the next one
            plan = scene_exposure(48'h60_1000, 168.0, moved, zero, 1);
            start_exposure(plan);
            wait_tiles(plan, 1, 60000);
            set_settings(70, -5, -1, 3000, 12, 1500, 40);
            shadow = test_settings.copy();
            write_word(DEBLUR, shadow.deblur_word());
            write_word(SCALE, 32'(shadow.scale));
            write_word(STEP, 32'(shadow.step & 16'hFFFF));
            write_word(FLAT_THRESHOLD, 32'(shadow.flat_threshold));
            write_word(CURVE_THRESHOLD, 32'(shadow.curve_threshold));
            foreach (latched[index]) begin
                expect_word(latched[index], mirror_value(latched[index]), "setting read back during an exposure");
            end
            expect_word(EXPOSURES, 32'h1, "EXPOSURES during an exposure");
            finish_exposure_with_irq(plan, 1);

            // Abort an exposure that uses the new settings
            test_ctrl = ENABLE | ERROR_IRQ_ENABLE;
            write_word(CTRL, test_ctrl);
            plan = scene_exposure(48'h60_2000, 336.0, moved, zero, 1);
            plan.model.tiles = 5;
            prepare(plan);
            plan.tile_jobs[5].last[600] = 1;
            plan.sent = 5;
            plan.aborted = 1;
            plan.tile_errors = 1;
            start_exposure(plan);
            finish_exposure_with_irq(plan, 1);
            wait_sources_idle(20000, "after the aborted exposure");

            // Saturate the tile error count with exposures that end tile 0 at beat 1
            saturate_tile_errors(65534 - tile_errors);
            expect_word(ERRORS, {16'(reference_errors), 16'hFFFE}, "ERRORS one below saturation");
            saturate_tile_errors(3);
            expect_word(ERRORS, {16'(reference_errors), 16'hFFFF}, "ERRORS saturated");
            expect_word(EXPOSURES, 32'(exposures_done), "EXPOSURES after the short exposures");
            expect_word(IRQ_STATUS, 32'h3, "IRQ_STATUS after the short exposures");
            write_word(IRQ_STATUS, 32'h3);
            $display("tile error count saturated at 0xFFFF after %0d aborted exposures", exposures_done);
            run_exposure(scene_exposure(48'h60_3000, 504.0, zero, zero, 0));
        endtask

        // Start an exposure whose tile 0 ends at beat 1, a tile error and an abort
        task automatic short_exposure(logic [47:0] position);
            longint accepted;
            stream_job job = junk_stream(2, encoder_accepted + 1);
            job.user[0] = 2'b01;
            job.last[1] = 1;
            tile_queue.push_back(job);
            encoder_transfer(position, accepted);
        endtask

        // Wait for the short exposures to end and count them
        task automatic short_exposures_done(int exposures);
            wait_tile_source_idle(100, "after the short exposures");
            repeat (40) @(posedge clk);
            if (!enc_ready) fail("enc_ready stayed 0 after the short exposures");
            exposures_done += exposures;
            exposure_number += exposures;
            tile_errors += exposures;
            if (tile_errors > 65535) tile_errors = 65535;
            previous.valid = 0;
        endtask

        task automatic saturate_tile_errors(int exposures);
            for (int number = 0; number < exposures; number++) begin
                short_exposure(48'h80_0000 + 48'(number));
                if (number % 8192 == 8191) $display("%0d short exposures aborted", number + 1);
            end
            short_exposures_done(exposures);
        endtask

        // Check the interrupt line before the registers are cleared
        task automatic finish_exposure_with_irq(exposure_plan plan, bit wanted);
            wait_tiles(plan, plan.sent, 80000);
            repeat (40) @(posedge hclk);
            if (ahb_irq !== wanted) fail($sformatf("exposure %0d: ahb_irq is %0d at its end", plan.number, ahb_irq));
            finish_exposure(plan);
            repeat (10) @(posedge hclk);
            if (ahb_irq !== 0) fail($sformatf("exposure %0d: ahb_irq still 1 after IRQ_STATUS was cleared", plan.number));
            checks += 2;
        endtask

        // Resets from a random point of an exposure

        task automatic test_random();
            int moved [3];
            exposure_plan plan;

            set_settings(84, -12, 2, 1500, -8, 2304, 0);
            program_registers();
            load_grid(realistic_grid());
            sink_random_percent = 3;
            sink_pause_limit = 6;
            source_gap_percent = 5;

            // Run hresetn alone, rst_n alone and both at their minimum length, each at a random point
            for (int round = 0; round < 5; round++) begin
                int start;
                realtime length;
                string kind;
                bit core = round >= 2;
                bit bus = round == 1 || round == 3;
                for (int row = 0; row < 3; row++) moved[row] = random_below(80) - 40;
                plan = scene_exposure(48'h70_0000 + 48'(4096 * round), 168.0 * round, moved, moved, 1);
                plan.timing = 0;
                if (round == 0 || round == 4) begin
                    run_exposure(plan);
                    continue;
                end
                start_exposure(plan);
                polling = 1;
                fork
                    background_reads(1);
                join_none
                start = 50 + random_below(20000);
                length = round == 3 ? minimum_reset : minimum_reset + random_below(300);
                repeat (start) @(posedge clk);
                #(HOLD + 0.1 * random_below(80));
                kind = "hresetn";
                if (core) kind = bus ? "both resets" : "rst_n";
                $display("round %0d: %s for %0.1f ns at cycle %0d of exposure %0d", round, kind, length, start, plan.number);
                pulse_resets(core, bus, length);
                polling = 0;
                wait_bus_idle();
                repeat (8) @(posedge hclk);
                if (core) begin
                    check_reset_values($sformatf("round %0d", round));
                    program_registers();
                    wait_sources_idle(40000, $sformatf("round %0d", round));
                end else begin
                    finish_exposure(plan);
                end
            end
            sink_random_percent = 0;
            source_gap_percent = 0;
        endtask

        // Recovery after an abort

        function automatic bit case_selected(string name);
            return only_case == "" || only_case == name;
        endfunction

        // Plan an exposure whose tile 0 alone overlaps, with a reference of its own
        function automatic exposure_plan overlap_plan(logic [47:0] position, real world_x);
            int zero [3] = '{0, 0, 0};
            exposure_plan plan = new_plan(position);
            fill_scene(plan, world_x, zero, zero, 0);
            plan.model.overlap[0] = 1;
            plan.model.reference[0] = scene_reference(world_x, 0.0);
            return plan;
        endfunction

        function automatic exposure_plan plain_plan(logic [47:0] position, real world_x);
            int zero [3] = '{0, 0, 0};
            exposure_plan plan = new_plan(position);
            fill_scene(plan, world_x, zero, zero, 0);
            return plan;
        endfunction

        // Run the two exposures after an abort, each from its own tiles and reference
        // A strobe delay of -1 starts the first of them as soon as the block is ready.
        task automatic run_own_exposures(exposure_plan aborted, logic [47:0] position, real world_x, int strobe_delay, int count);
            for (int number = 0; number < count; number++) begin
                exposure_plan plan = overlap_plan(position + 48'(number * 1000), world_x + 168.0 * number);
                prepare(plan);
                if (number == 0 && strobe_delay >= 0) plan.strobe_cycle = aborted.accept_cycle + strobe_delay;
                run_exposure(plan);
                $display("exposure %0d: feathered with its own reference and built from its own tiles", plan.number);
            end
        endtask

        function automatic string strobe_text(int strobe_delay);
            if (strobe_delay < 0) return "as soon as the block is ready";
            return $sformatf("%0d cycles after the aborted one", strobe_delay);
        endfunction

        // Abort before the exposure met its own tile 0 or first reference
        // A tile error cuts tile 0 at beat 0 and delays the reference by 300
        // cycles. A reference error cuts the reference at beat 5 and delays
        // tile 0 by 400 cycles.
        task automatic recovery_first_abort(logic [47:0] position, real world_x, int strobe_delay, bit reference_cut);
            exposure_plan plan;
            if (reference_cut)
                $display("recovery: TLAST on beat 5 of the first reference, tile 0 400 cycles after the strobe, next strobe %s",
                         strobe_text(strobe_delay));
            else
                $display("recovery: TLAST on beat 0 of overlap tile 0, reference 300 cycles after the strobe, next strobe %s",
                         strobe_text(strobe_delay));

            // Give the aborted exposure a predecessor, unless the case before has left one
            if (!previous.valid || sequence_break) begin
                plan = overlap_plan(position, world_x);
                prepare(plan);
                run_exposure(plan);
            end

            plan = overlap_plan(position + 48'h100, world_x + 168.0);
            plan.model.tiles = 0;
            prepare(plan);
            if (reference_cut) begin
                cut_stream(plan.reference_jobs[0], 5);
                plan.tile_jobs[0].delay = 400;
                plan.reference_errors = 1;
            end else begin
                cut_stream(plan.tile_jobs[0], 0);
                plan.reference_jobs[0].delay = 300;
                plan.tile_errors = 1;
            end
            plan.sent = 0;
            plan.aborted = 1;
            run_exposure(plan);
            run_own_exposures(plan, position + 48'h1000, world_x + 336.0, strobe_delay, strobe_delay < 0 ? 2 : 1);
        endtask

        // Abort on a reference TLAST while overlap tile 0 waits at the tile input
        task automatic recovery_waiting_tile(logic [47:0] position, real world_x, int last_beat, bit overlap);
            exposure_plan plan;
            string next = "a plain";
            if (overlap) next = "an overlap";
            $display("recovery: TLAST on beat %0d of the first reference while tile 0 waits for it, then %s exposure", last_beat, next);
            plan = overlap_plan(position, world_x);
            plan.model.tiles = 0;
            prepare(plan);
            cut_stream(plan.reference_jobs[0], last_beat);
            plan.reference_jobs[0].delay = 20;
            plan.sent = 0;
            plan.aborted = 1;
            plan.reference_errors = 1;
            run_exposure(plan);

            plan = overlap ? overlap_plan(position + 48'h100, world_x + 168.0) : plain_plan(position + 48'h100, world_x + 168.0);
            prepare(plan);
            run_exposure(plan);
            $display("exposure %0d: built from its own tiles and references", plan.number);
        endtask

        // Abort on TLAST at beat 5 of the first reference, with tile 0 held until the next exposure has started
        // The abort has counted its reference error, so the late tile 0 and the tiles behind it are
        // dropped as one run that counts no tile error.
        task automatic recovery_late_tile(logic [47:0] position, real world_x);
            exposure_plan plan;
            stream_job late;
            logic [31:0] errors_before;
            logic [31:0] errors_after;
            $display("recovery: TLAST on beat 5 of the first reference, tile 0 held until the next exposure is accepted");
            read_word(ERRORS, errors_before);

            // Gate the aborted exposure's tiles on the next encoder transfer
            plan = overlap_plan(position, world_x);
            plan.model.tiles = 0;
            prepare(plan);
            cut_stream(plan.reference_jobs[0], 5);
            foreach (plan.tile_jobs[index]) plan.tile_jobs[index].gate++;
            late = plan.tile_jobs[0];
            late.watch_beat = 0;
            plan.sent = 0;
            plan.aborted = 1;
            plan.reference_errors = 1;

            // Hold tile 0 a further 20 cycles after the transfer
            // A beat that comes sooner can be dropped in recovery, before the start reaches the tile input.
            late.delay = 20;
            run_exposure(plan);

            // Run the next exposure behind the twelve late tiles
            plan = overlap_plan(position + 48'h100, world_x + 168.0);
            prepare(plan);
            run_exposure(plan);
            if (late.watch_taken <= plan.accept_cycle)
                fail($sformatf("exposure %0d: the late tile 0 was taken at cycle %0d, before the next exposure started at %0d",
                               plan.number - 1, late.watch_taken, plan.accept_cycle));
            $display("exposure %0d: built from its own tiles and reference, the late tile 0 dropped %0d cycles after its start",
                     plan.number, late.watch_taken - plan.accept_cycle);

            plan = overlap_plan(position + 48'h200, world_x + 336.0);
            prepare(plan);
            run_exposure(plan);
            $display("exposure %0d: built from its own tiles and reference", plan.number);

            // Expect the one reference error of the abort and no tile error
            read_word(ERRORS, errors_after);
            if (errors_after[15:0] != errors_before[15:0] || errors_after[31:16] != errors_before[31:16] + 16'd1)
                fail($sformatf("late tile 0: ERRORS went from 0x%08h to 0x%08h, expected one more reference error and no tile error",
                               errors_before, errors_after));
            $display("recovery: ERRORS 0x%08h to 0x%08h, one reference error and no tile error", errors_before, errors_after);
            checks++;
        endtask

        // Abort before the first overlap tile, with the reference of tile 4 offered alongside tile 0
        // The reference has begun when the error is seen, so it is dropped and the next one kept.
        // A spacing above 1 sends the reference at one beat in that many cycles, so it is still loading at the abort.
        task automatic recovery_early_reference(logic [47:0] position, real world_x, int error_tile, int error_beat, int spacing);
            int zero [3] = '{0, 0, 0};
            exposure_plan plan;
            stream_job loading;
            string rate = "";
            if (spacing > 1) rate = $sformatf(" at one beat in %0d cycles", spacing);
            $display("recovery: TLAST on beat %0d of plain tile %0d, tile 4 overlaps, its reference offered with tile 0%s",
                     error_beat, error_tile, rate);
            plan = new_plan(position);
            fill_scene(plan, world_x, zero, zero, 0);
            plan.model.overlap[4] = 1;
            plan.model.reference[4] = scene_reference(world_x, 56.0);
            plan.model.tiles = error_tile;
            prepare(plan);
            cut_stream(plan.tile_jobs[error_tile], error_beat);
            plan.tile_jobs[error_tile].watch_beat = error_beat;
            loading = plan.reference_jobs[0];
            loading.spacing = spacing;
            loading.watch_beat = 783;
            plan.sent = error_tile;
            plan.aborted = 1;
            plan.tile_errors = 1;
            start_exposure(plan);
            if (error_tile == 0) expect_prompt_abort(plan, plan.tile_jobs[0], "the beat with TLAST");
            finish_exposure(plan);
            if (spacing > 1 && loading.watch_taken >= 0 && loading.watch_taken < plan.tile_jobs[error_tile].watch_taken)
                fail($sformatf("exposure %0d: the slow reference had loaded at cycle %0d, before the abort", plan.number, loading.watch_taken));

            plan = overlap_plan(position + 48'h100, world_x + 168.0);
            prepare(plan);
            run_exposure(plan);
            $display("exposure %0d: feathered with its own reference", plan.number);
        endtask

        // Abort exposures in a row before the first of their own tile 0s, or first references, has come
        // With the error on the reference stream, TLAST on beat 5 of each first reference aborts the
        // exposure, and the tile 0s come late. With the error on the tile stream, TLAST on beat 0 of
        // each overlap tile 0 aborts it, and the first references come late. The erring beats go on in
        // full, and the late items follow 20 cycles after the next exposure has started. The first
        // three are owed and must be dropped with no error counted for them. A fourth is not owed, so
        // the next exposure must take it as its own. Without whole_streams an aborted exposure sends
        // its tile 0 alone.
        task automatic recovery_repeated_abort(logic [47:0] position, real world_x, bit reference_error, int aborts, bit whole_streams);
            exposure_plan plan;
            exposure_plan next;
            stream_job late;
            longint first_start;
            string late_item = reference_error ? "tile 0" : "first reference";
            string tiles = whole_streams ? "" : ", tile 0 alone";
            if (reference_error)
                $display("recovery: TLAST on beat 5 of the first reference in %0d exposures in a row%s, the tile 0s after the next start",
                         aborts, tiles);
            else
                $display("recovery: TLAST on beat 0 of overlap tile 0 in %0d exposures in a row%s, the first references after the next start",
                         aborts, tiles);

            // Give the aborted exposure a predecessor, unless the case before has left one
            if (!previous.valid || sequence_break) begin
                plan = overlap_plan(position, world_x);
                prepare(plan);
                run_exposure(plan);
            end

            for (int number = 1; number <= aborts; number++) begin
                plan = overlap_plan(position + 48'(256 * number), world_x + 168.0 * number);
                plan.model.tiles = 0;
                prepare(plan);
                if (!whole_streams) while (plan.tile_jobs.size() > 1) void'(plan.tile_jobs.pop_back());
                if (reference_error) begin
                    plan.reference_jobs[0].last[5] = 1;
                    plan.reference_jobs[0].watch_beat = 5;
                    plan.reference_errors = 1;
                end else begin
                    plan.tile_jobs[0].last[0] = 1;
                    plan.tile_jobs[0].watch_beat = 0;
                    plan.tile_errors = 1;
                end

                // Hold the first late item, and every one queued behind it, until the next start
                if (number == 1) begin
                    late = reference_error ? plan.tile_jobs[0] : plan.reference_jobs[0];
                    late.gate += aborts;
                    late.delay = 20;
                    late.watch_beat = 0;
                end
                plan.sent = 0;
                plan.aborted = 1;
                start_exposure(plan);
                if (number == 1) first_start = plan.accept_cycle;
                if (reference_error)
                    expect_prompt_abort(plan, plan.reference_jobs[0], "beat 5 of the first reference");
                else
                    expect_prompt_abort(plan, plan.tile_jobs[0], "beat 0 of tile 0");
                finish_exposure(plan);
                if (late.watch_taken >= 0)
                    fail($sformatf("exposure %0d: the late %s was taken at cycle %0d, before exposure %0d aborted",
                                   plan.number - number + 1, late_item, late.watch_taken, plan.number));
            end
            $display("exposure %0d: aborted %0d cycles after exposure %0d started, all %0d %ss still to come",
                     plan.number, cycle - first_start, plan.number - aborts + 1, aborts, late_item);
            if (aborts <= 3) begin
                run_own_exposures(plan, position + 48'h1000, world_x + 168.0 * (aborts + 1), -1, 2);
                return;
            end

            // Build the next exposure around the late item of the last aborted one
            next = overlap_plan(position + 48'h1000, world_x + 168.0 * (aborts + 1));
            if (reference_error) next.model.raw[0] = plan.model.raw[0];
            else next.model.reference[0] = plan.model.reference[0];
            prepare(next);
            if (reference_error) void'(next.tile_jobs.pop_front());
            else next.reference_jobs.delete();
            run_exposure(next);
            if (late.watch_taken < next.accept_cycle)
                fail($sformatf("exposure %0d: the late %s of exposure %0d was taken at cycle %0d, before the start at %0d",
                               next.number, late_item, plan.number - aborts + 1, late.watch_taken, next.accept_cycle));
            $display("exposure %0d: took the %s of exposure %0d as its own, three being owed", next.number, late_item, plan.number);
            run_own_exposures(next, position + 48'h2000, world_x + 168.0 * (aborts + 2), -1, 1);
        endtask

        // Abort an exposure without overlap tiles in tile 6 while it loads a first reference
        // The reference is transferred lead cycles after beat 0 of tile 0, which is taken at least two
        // cycles after its own transfer. A lead of 1 or less is therefore offered before tile 0 is
        // taken, so the reference is the aborted exposure's own and the next exposure must be feathered
        // with one of its own. A reference offered after beat 3 of tile 0 was transferred must be kept
        // for the next exposure, loaded in full or still loading. The ports decide no lead between
        // these, so such a run fails. With early_next the reference after it is offered as soon as
        // that next exposure starts.
        task automatic recovery_kept_reference(logic [47:0] position, real world_x, int lead, int spacing, bit early_next);
            exposure_plan plan;
            exposure_plan next;
            stream_job first;
            stream_job offered;
            stream_job cut;
            bit keep = lead > 1;
            int settle = lead < 20 ? 20 : 0;
            string offered_next = "after its own strobe";
            if (early_next) offered_next = "as soon as the exposure before starts";
            $display("recovery: TLAST in tile 6 of an exposure without overlap tiles, a first reference %0d cycles after its tile 0 at one beat in %0d cycles, the following one %s",
                     lead, spacing, offered_next);
            plan = plain_plan(position, world_x);
            plan.model.tiles = 6;
            prepare(plan);

            // Send tile 0 20 cycles after the strobe when the reference comes close to it
            // Both beats then reach their heads after the start, where neither input takes a beat.
            first = plan.tile_jobs[0];
            first.delay = settle;
            first.watch_beat = 3;
            cut_stream(plan.tile_jobs[6], 300);
            cut = plan.tile_jobs[6];
            cut.watch_beat = 300;
            plan.sent = 6;
            plan.aborted = 1;
            plan.tile_errors = 1;

            // Queue the next exposure's first reference behind this strobe
            // A reference that is dropped with the abort is replaced by another one, so that feathering
            // with the dropped one shows in the output.
            next = overlap_plan(position + 48'h100, world_x + 168.0);
            next.model.has_predecessor = 0;
            offered = reference_stream(next.model.reference[0], 1, first.gate);
            if (!keep) next.model.reference[0] = scene_reference(world_x + 252.0, 0.0);
            prepare(next);
            foreach (next.tile_jobs[index]) next.tile_jobs[index].gate++;
            if (keep) next.reference_jobs.delete();
            else next.reference_jobs[0].gate++;
            offered.delay = settle + lead;
            offered.spacing = spacing;
            offered.watch_beat = 783;
            plan.reference_jobs.push_back(offered);
            if (early_next) plan.reference_jobs.push_back(reference_stream(scene_reference(world_x + 336.0, 0.0), 1, offered.gate + 1));
            run_exposure(plan);

            // Check the lead at the ports, and that the reference had loaded in full before the abort at full rate alone
            // A kept reference close to tile 0 must come in the first cycle after beat 3 of tile 0.
            if (offered.first_taken - first.first_taken != lead)
                fail($sformatf("exposure %0d: the first reference began at cycle %0d, %0d after its tile 0, not %0d",
                               plan.number, offered.first_taken, offered.first_taken - first.first_taken, lead));
            if (keep && (offered.first_taken <= first.watch_taken || (settle > 0 && offered.first_taken != first.watch_taken + 1)))
                fail($sformatf("exposure %0d: the first reference began at cycle %0d and beat 3 of tile 0 was transferred at %0d",
                               plan.number, offered.first_taken, first.watch_taken));
            if ((offered.watch_taken >= 0 && offered.watch_taken < cut.watch_taken) != (spacing == 1))
                fail($sformatf("exposure %0d: the last beat of the next first reference was taken at cycle %0d and the TLAST of tile 6 at %0d",
                               plan.number, offered.watch_taken, cut.watch_taken));

            start_exposure(next);
            finish_exposure(next);
            if (keep)
                $display("exposure %0d: feathered with the first reference that exposure %0d loaded", next.number, plan.number);
            else
                $display("exposure %0d: feathered with its own reference, the one that exposure %0d loaded dropped", next.number, plan.number);

            next = overlap_plan(position + 48'h200, world_x + 336.0);
            prepare(next);
            if (early_next) next.reference_jobs.delete();
            run_exposure(next);
            $display("exposure %0d: feathered with its own reference", next.number);
        endtask

        // Abort an exposure whose first reference waits behind a dropped one
        // The exposure before aborts on beat 0 of overlap tile 0 and sends its first reference after its
        // tiles, where it is dropped at one beat a cycle. A delay of 13217 cycles ends it in the cycle of
        // the next encoder transfer, 14001 cycles after its own. The next exposure has plain tile 0 and
        // overlap tile 4, and offers its first reference with tile 0. The reference input takes no beat
        // in the start cycle, so that reference reaches its head a cycle after tile 0 reaches the tile
        // input. This race needs the dropped reference to end within about a cycle of the transfer, so the
        // end is swept from three cycles before it to three after. TLAST on beat 0 of tile 0 aborts the
        // exposure before its first reference begins. The exposure after must be feathered with its own
        // reference every time.
        task automatic recovery_raced_reference(logic [47:0] position, real world_x, int error_tile, int error_beat);
            int zero [3] = '{0, 0, 0};
            exposure_plan aborted;
            exposure_plan raced;
            exposure_plan plan;
            stream_job dropped;
            stream_job first;
            stream_job erring;
            stream_job held [$];
            longint tile_offered;
            longint first_offered;
            $display("recovery: TLAST on beat %0d of tile %0d, its first reference offered with plain tile 0 behind a dropped reference",
                     error_beat, error_tile);
            for (int shift = -3; shift <= 3; shift++) begin
                logic [47:0] base = position + 48'((shift + 3) * 4096);
                real x = world_x + 504.0 * (shift + 3);

                // Abort on beat 0 of overlap tile 0
                aborted = overlap_plan(base, x);
                aborted.model.tiles = 0;
                prepare(aborted);
                aborted.tile_jobs[0].last[0] = 1;
                aborted.tile_jobs[0].watch_beat = 0;
                dropped = aborted.reference_jobs[0];
                dropped.delay = 13217 + shift;
                dropped.watch_beat = 783;
                aborted.sent = 0;
                aborted.aborted = 1;
                aborted.tile_errors = 1;
                start_exposure(aborted);
                expect_prompt_abort(aborted, aborted.tile_jobs[0], "beat 0 of tile 0");
                finish_exposure(aborted);

                // Send tile 0 and the erring tile alone
                raced = new_plan(base + 48'h100);
                fill_scene(raced, x + 168.0, zero, zero, 0);
                raced.model.overlap[4] = 1;
                raced.model.reference[4] = scene_reference(x + 168.0, 56.0);
                raced.model.tiles = error_tile;
                prepare(raced);
                while (raced.tile_jobs.size() > error_tile + 1) void'(raced.tile_jobs.pop_back());
                cut_stream(raced.tile_jobs[error_tile], error_beat);
                erring = raced.tile_jobs[error_tile];
                erring.watch_beat = error_beat;
                first = raced.reference_jobs[0];
                first.watch_beat = 783;
                raced.sent = error_tile;
                raced.aborted = 1;
                raced.tile_errors = 1;

                // Hold the tiles for a dropped reference that ends after the transfer
                // They are queued half a cycle after the edge that takes its last beat, so the tile source
                // offers tile 0 in the cycle in which the reference source offers the first reference.
                if (shift > 0) begin
                    held = raced.tile_jobs;
                    raced.tile_jobs.delete();
                    fork
                        begin
                            while (dropped.watch_taken < 0) begin
                                @(posedge clk);
                                #(HOLD / 2.0);
                            end
                            foreach (held[index]) tile_queue.push_back(held[index]);
                        end
                    join_none
                end

                // Start 14001 cycles after the aborted exposure
                // The transfer is taken two cycles after the strobe cycle.
                raced.strobe_cycle = aborted.accept_cycle + 13999;

                // Note when tile 0 and the first reference are offered
                tile_offered = -1;
                first_offered = -1;
                fork
                    begin
                        while (cycle < raced.strobe_cycle) @(posedge clk);
                        while (tile_offered < 0 || first_offered < 0) begin
                            @(posedge clk);
                            if (tile_offered < 0 && s_tile_tvalid && s_tile_tuser[0]) tile_offered = cycle;
                            if (first_offered < 0 && s_ref_tvalid && s_ref_tuser) first_offered = cycle;
                        end
                    end
                join_none
                start_exposure(raced);
                finish_exposure(raced);

                // Check the timing that the race needs
                if (raced.accept_cycle - aborted.accept_cycle != 14001 || dropped.watch_taken - raced.accept_cycle < shift
                    || dropped.watch_taken - raced.accept_cycle > shift + 1)
                    fail($sformatf("exposure %0d: started %0d cycles after exposure %0d, the last beat of the dropped reference taken %0d cycles after the start",
                                   raced.number, raced.accept_cycle - aborted.accept_cycle, aborted.number, dropped.watch_taken - raced.accept_cycle));
                if (tile_offered != first_offered)
                    fail($sformatf("exposure %0d: tile 0 offered at cycle %0d and its first reference at %0d", raced.number, tile_offered, first_offered));
                if (error_tile > 0 && (first.watch_taken < 0 || first.watch_taken > erring.watch_taken))
                    fail($sformatf("exposure %0d: the last beat of the first reference was taken at cycle %0d, TLAST of tile %0d at %0d",
                                   raced.number, first.watch_taken, error_tile, erring.watch_taken));
                $display("exposure %0d: last beat of the dropped reference taken in cycle %0d of the exposure, tile 0 and the first reference offered in cycle %0d",
                         raced.number, dropped.watch_taken - raced.accept_cycle, tile_offered - raced.accept_cycle);

                plan = overlap_plan(base + 48'h200, x + 336.0);
                prepare(plan);
                run_exposure(plan);
                $display("exposure %0d: feathered with its own reference", plan.number);
            end
            run_own_exposures(plan, position + 48'h8000, world_x + 3528.0, -1, 1);
        endtask

        // Bounded error detection

        // Expect the abort to end the exposure within ABORT_BOUND cycles of the watched beat being taken
        task automatic expect_prompt_abort(exposure_plan plan, stream_job job, string what);
            int waited = 0;
            while (job.watch_taken < 0) begin
                @(posedge clk);
                if (++waited > 20000) fail($sformatf("exposure %0d: %s was not taken within 20000 cycles", plan.number, what));
            end
            while (!enc_ready) begin
                @(posedge clk);
                if (cycle - job.watch_taken > ABORT_BOUND)
                    fail($sformatf("exposure %0d: enc_ready still 0 %0d cycles after %s was taken, the bound is %0d",
                                   plan.number, cycle - job.watch_taken, what, ABORT_BOUND));
            end
            $display("exposure %0d: aborted, enc_ready back %0d cycles after %s was taken", plan.number, cycle - job.watch_taken, what);
            checks++;
        endtask

        task automatic offer_after_beat(stream_job watched, stream_job job, int delay);
            while (watched.watch_taken < 0) @(posedge clk);
            repeat (delay) @(posedge clk);
            reference_queue.push_back(job);
        endtask

        // Restart both sources while overlap tile 0 waits for its reference
        task automatic detection_restart(logic [47:0] position, real world_x, int reference_delay);
            exposure_plan plan;
            exposure_plan next;
            stream_job restart;
            stream_job reference;
            $display("detection: tile source restarts behind waiting overlap tile 0, next reference %0d cycles later", reference_delay);
            plan = overlap_plan(position, world_x);
            plan.model.tiles = 0;
            prepare(plan);
            cut_stream(plan.tile_jobs[0], 0);
            plan.tile_jobs[0].last[0] = 0;
            plan.sent = 0;
            plan.aborted = 1;
            plan.tile_errors = 1;

            // Queue the restarted exposure's tiles right behind beat 0
            next = overlap_plan(position + 48'h100, world_x + 168.0);
            next.model.has_predecessor = 0;
            prepare(next);
            restart = next.tile_jobs[0];
            restart.watch_beat = 0;
            tile_queue.push_back(plan.tile_jobs[0]);
            foreach (next.tile_jobs[index]) tile_queue.push_back(next.tile_jobs[index]);
            plan.tile_jobs.delete();
            plan.reference_jobs.delete();
            next.tile_jobs.delete();
            reference = next.reference_jobs.pop_front();
            reference.gate = 0;
            fork
                offer_after_beat(restart, reference, reference_delay);
            join_none

            start_exposure(plan);
            expect_prompt_abort(plan, restart, "the restart beat");
            finish_exposure_with_irq(plan, 1);
            start_exposure(next);
            finish_exposure_with_irq(next, 0);
            $display("exposure %0d: built from its own tiles and reference", next.number);
        endtask

        // End overlap tile 0 at beat 1 while it waits for a reference that has not come
        task automatic detection_waiting_tile(logic [47:0] position, real world_x);
            exposure_plan plan;
            stream_job bad;
            stream_job missing;
            $display("detection: TLAST on beat 1 of overlap tile 0 while it waits, no reference");
            plan = overlap_plan(position, world_x);
            plan.model.tiles = 0;
            prepare(plan);
            cut_stream(plan.tile_jobs[0], 1);
            bad = plan.tile_jobs[0];
            bad.watch_beat = 1;
            missing = plan.reference_jobs.pop_front();
            plan.sent = 0;
            plan.aborted = 1;
            plan.tile_errors = 1;
            start_exposure(plan);
            expect_prompt_abort(plan, bad, "beat 1");
            finish_exposure_with_irq(plan, 1);

            plan = plain_plan(position + 48'h100, world_x + 168.0);
            prepare(plan);
            start_exposure(plan);
            finish_exposure_with_irq(plan, 0);
            $display("exposure %0d: complete without the missing reference", plan.number);

            // Send the missing reference late, ahead of the next exposure's own
            // The aborted exposure had its overlap tile waiting and no reference begun, so the
            // block must drop the next first reference as that exposure's own.
            plan = overlap_plan(position + 48'h200, world_x + 336.0);
            prepare(plan);
            missing.gate = plan.reference_jobs[0].gate;
            plan.reference_jobs.push_front(missing);
            $display("detection: the missing reference comes ahead of exposure %0d's own", plan.number);
            start_exposure(plan);
            finish_exposure_with_irq(plan, 0);
            $display("exposure %0d: feathered with its own reference, the late one dropped without an error", plan.number);
        endtask

        // End the reference of tile 4 at beat 1 while its beat 0 waits behind the reference of tile 0
        task automatic detection_waiting_reference(logic [47:0] position, real world_x);
            int zero [3] = '{0, 0, 0};
            exposure_plan plan;
            stream_job bad;
            $display("detection: TLAST on beat 1 of the tile 4 reference while its beat 0 waits for the buffer");
            plan = new_plan(position);
            fill_scene(plan, world_x, zero, zero, 0);
            for (int row = 0; row < 2; row++) begin
                plan.model.overlap[4 * row] = 1;
                plan.model.reference[4 * row] = scene_reference(world_x, 56.0 * row);
            end
            plan.model.tiles = 0;
            prepare(plan);
            cut_stream(plan.reference_jobs[1], 1);
            bad = plan.reference_jobs[1];
            bad.watch_beat = 1;
            plan.sent = 0;
            plan.aborted = 1;
            plan.reference_errors = 1;
            start_exposure(plan);
            expect_prompt_abort(plan, bad, "beat 1 of the tile 4 reference");
            finish_exposure_with_irq(plan, 1);

            plan = overlap_plan(position + 48'h100, world_x + 168.0);
            prepare(plan);
            start_exposure(plan);
            finish_exposure_with_irq(plan, 0);
            $display("exposure %0d: feathered with its own reference", plan.number);
        endtask

        // Expect the exposure to end within ABORT_BOUND cycles of the watched beat being taken, or after its last tile
        task automatic expect_abort_end(exposure_plan plan, stream_job job, string what);
            int waited = 0;
            while (job.watch_taken < 0) begin
                @(posedge clk);
                if (++waited > 20000) fail($sformatf("exposure %0d: %s was not taken within 20000 cycles", plan.number, what));
            end
            while (!enc_ready) begin
                @(posedge clk);
                if (plan.received == plan.sent && cycle - job.watch_taken > ABORT_BOUND && cycle - plan.last_beat_cycle > 2)
                    fail($sformatf("exposure %0d: enc_ready still 0 %0d cycles after %s was taken and %0d after the last beat of its %0d tiles, the bound is %0d",
                                   plan.number, cycle - job.watch_taken, what, cycle - plan.last_beat_cycle, plan.sent, ABORT_BOUND));
            end
            $display("exposure %0d: aborted, enc_ready back %0d cycles after %s was taken, %0d after its last beat",
                     plan.number, cycle - job.watch_taken, what, cycle - plan.last_beat_cycle);
            checks++;
        endtask

        task automatic offer_tiles_after_beat(stream_job watched, stream_job jobs [$], int delay);
            while (watched.watch_taken < 0) @(posedge clk);
            repeat (delay) @(posedge clk);
            foreach (jobs[index]) tile_queue.push_back(jobs[index]);
        endtask

        // Restart the reference source inside the loading reference of tile 4
        // Beat restart_beat of that reference is beat 0 of the next exposure's first reference, which
        // must abort the exposure at once and be kept. The tile source restarts after tile 5 or sends
        // all twelve tiles first. With hold_tiles it pauses after tile 0 until the restart, so the
        // exposure has no tile left to send and its end shows the abort.
        task automatic recovery_reference_restart(logic [47:0] position, real world_x, int restart_beat, bit hold_tiles, bit restart_tiles);
            int zero [3] = '{0, 0, 0};
            exposure_plan plan;
            exposure_plan next;
            stream_job restart;
            stream_job held [$];
            string tile_source = "sends its remaining tiles first";
            if (restart_tiles) tile_source = "restarts after tile 5";
            if (hold_tiles) tile_source = {tile_source, ", paused after tile 0"};
            $display("recovery: reference source restarts at beat %0d of the tile 4 reference, tile source %s", restart_beat, tile_source);
            plan = new_plan(position);
            fill_scene(plan, world_x, zero, zero, 0);
            for (int row = 0; row < 2; row++) begin
                plan.model.overlap[4 * row] = 1;
                plan.model.reference[4 * row] = scene_reference(world_x, 56.0 * row);
            end
            plan.model.tiles = hold_tiles ? 1 : 2;
            prepare(plan);
            // Cut the reference of tile 4 before the restart beat
            while (plan.reference_jobs[1].data.size() > restart_beat) begin
                void'(plan.reference_jobs[1].data.pop_back());
                void'(plan.reference_jobs[1].user.pop_back());
                void'(plan.reference_jobs[1].last.pop_back());
            end
            if (restart_tiles) while (plan.tile_jobs.size() > 6) void'(plan.tile_jobs.pop_back());
            plan.sent = plan.model.tiles;
            plan.aborted = 1;
            plan.reference_errors = 1;

            // Queue the next exposure's streams right behind, and the reference after them for its start
            next = overlap_plan(position + 48'h100, world_x + 168.0);
            next.model.has_predecessor = 0;
            prepare(next);
            restart = next.reference_jobs.pop_front();
            restart.watch_beat = 0;
            plan.reference_jobs.push_back(restart);
            plan.reference_jobs.push_back(reference_stream(scene_reference(world_x + 336.0, 0.0), 1, restart.gate + 1));
            foreach (next.tile_jobs[index]) plan.tile_jobs.push_back(next.tile_jobs[index]);
            next.tile_jobs.delete();
            if (hold_tiles) while (plan.tile_jobs.size() > 1) held.push_front(plan.tile_jobs.pop_back());

            start_exposure(plan);
            if (hold_tiles) begin
                fork
                    offer_tiles_after_beat(restart, held, 20);
                join_none
            end
            expect_abort_end(plan, restart, "the restart beat");
            finish_exposure(plan);

            start_exposure(next);
            finish_exposure(next);
            $display("exposure %0d: feathered with the reference that restarted the source", next.number);

            next = overlap_plan(position + 48'h200, world_x + 336.0);
            prepare(next);
            next.reference_jobs.delete();
            run_exposure(next);
            $display("exposure %0d: feathered with its own reference", next.number);
        endtask

        task automatic test_recovery();
            int last_beats [3] = '{1, 391, 700};
            int delays [3] = '{50, 150, 250};

            set_settings(84, -12, 2, 0, 0, 2304, 0);
            program_registers();
            if (!grid_holds(realistic_grid())) load_grid(realistic_grid());
            if (only_case != "") $display("recovery: case %s alone", only_case);

            if (case_selected("tile_error")) begin
                recovery_first_abort(48'h21_0000, 0.0, -1, 0);
                recovery_first_abort(48'h22_0000, 840.0, 700, 0);
            end
            if (case_selected("reference_error")) begin
                recovery_first_abort(48'h23_0000, 1680.0, -1, 1);
                recovery_first_abort(48'h24_0000, 2520.0, 800, 1);
            end
            if (case_selected("waiting_tile")) begin
                foreach (last_beats[index]) begin
                    recovery_waiting_tile(48'h25_0000 + 48'(index * 4096), 3360.0 + 336.0 * index, last_beats[index], 0);
                    recovery_waiting_tile(48'h25_2000 + 48'(index * 4096), 4368.0 + 336.0 * index, last_beats[index], 1);
                end
            end
            if (case_selected("early_reference")) begin
                recovery_early_reference(48'h26_0000, 5376.0, 1, 300, 1);
                recovery_early_reference(48'h26_1000, 5712.0, 0, 0, 1);
            end
            if (case_selected("late_tile")) recovery_late_tile(48'h2A_0000, 8064.0);
            if (case_selected("double_abort_tile")) recovery_repeated_abort(48'h2B_0000, 8736.0, 1, 2, 1);
            if (case_selected("double_abort_reference")) recovery_repeated_abort(48'h2C_0000, 9576.0, 0, 2, 1);
            if (case_selected("triple_abort_tile")) recovery_repeated_abort(48'h30_0000, 14784.0, 1, 3, 0);
            if (case_selected("triple_abort_reference")) recovery_repeated_abort(48'h31_0000, 15624.0, 0, 3, 0);
            if (case_selected("fourth_abort_tile")) recovery_repeated_abort(48'h32_0000, 16464.0, 1, 4, 0);
            if (case_selected("fourth_abort_reference")) recovery_repeated_abort(48'h33_0000, 17472.0, 0, 4, 0);
            if (case_selected("kept_reference")) begin
                recovery_kept_reference(48'h2D_0000, 10416.0, 1000, 1, 0);
                recovery_kept_reference(48'h2D_1000, 10920.0, 1000, 13, 0);
                recovery_kept_reference(48'h2D_2000, 11424.0, 1000, 1, 1);
                recovery_kept_reference(48'h2D_3000, 11928.0, 1000, 13, 1);
            end
            if (case_selected("reference_edge")) begin
                recovery_kept_reference(48'h34_0000, 18480.0, -1, 1, 0);
                recovery_kept_reference(48'h34_1000, 18984.0, 0, 1, 0);
                recovery_kept_reference(48'h34_2000, 19488.0, 1, 1, 0);
                recovery_kept_reference(48'h34_3000, 19992.0, 4, 1, 0);
            end
            if (case_selected("dropped_reference")) recovery_early_reference(48'h2E_0000, 12432.0, 1, 300, 13);

            test_ctrl = ENABLE | ERROR_IRQ_ENABLE;
            write_word(CTRL, test_ctrl);
            if (case_selected("restart")) begin
                foreach (delays[index])
                    detection_restart(48'h27_0000 + 48'(index * 4096), 6048.0 + 336.0 * index, delays[index]);
            end
            if (case_selected("waiting_reference")) detection_waiting_reference(48'h29_0000, 7392.0);
            if (case_selected("waiting_last")) detection_waiting_tile(48'h28_0000, 7056.0);
            if (case_selected("reference_restart")) begin
                recovery_reference_restart(48'h2F_0000, 12768.0, 3, 0, 1);
                recovery_reference_restart(48'h2F_1000, 13272.0, 200, 1, 0);
                recovery_reference_restart(48'h2F_2000, 13776.0, 602, 1, 1);
                recovery_reference_restart(48'h2F_3000, 14280.0, 602, 0, 0);
            end
            if (case_selected("raced_reference")) begin
                recovery_raced_reference(48'h34_0000, 15120.0, 1, 450);
                recovery_raced_reference(48'h35_0000, 19152.0, 0, 0);
            end
        endtask

        // Bridge responses across resets

        // Pulse rst_n at a swept delay after the address phase of a grid write refused during an exposure
        task automatic refused_write_across_reset(realtime delay, int word, output int status);
            logic [31:0] old_value = grid_model.word[word];
            logic [31:0] data = ~old_value;
            logic [31:0] value;
            longint accepted;

            // Start an exposure that has no tile yet
            write_word(CTRL, test_ctrl);
            encoder_transfer(48'hB0_0000 + 48'(word), accepted);

            fork
                ahb_transfer(1, 13'(4 * word), data, 3'd2, value, status);
                begin
                    do @(posedge hclk); while (!(ahb_hsel && ahb_htrans == NONSEQ && ahb_hready));
                    #(delay);
                    pulse_resets(1, 0, minimum_reset);
                end
            join

            // Read the word back once the hclk side has seen the clk domain out of reset
            repeat (8) @(posedge hclk);
            read_word(13'(4 * word), value);
            if (status == AHB_OKAY && value === data)
                fail($sformatf("rst_n %0.1f ns after the address phase: grid write during an exposure got OKAY and was performed", delay));
            if (status == AHB_OKAY)
                fail($sformatf("rst_n %0.1f ns after the address phase: grid write got OKAY, word %0d still reads 0x%08h", delay, word, value));
            if (status != AHB_ERROR)
                fail($sformatf("rst_n %0.1f ns after the address phase: grid write got response %0d, expected ERROR", delay, status));
            if (value !== old_value)
                fail($sformatf("rst_n %0.1f ns after the address phase: grid write got ERROR, word %0d reads 0x%08h, expected 0x%08h",
                               delay, word, value, old_value));
            checks++;
        endtask

        // Release hresetn just after an hclk edge and offer a write whose address phase is sampled at a later edge
        task automatic write_after_bus_reset(int sample_edge, logic [12:0] address, logic [31:0] data, logic [31:0] wanted, string what);
            logic [31:0] unused;
            int status;
            wait_bus_idle();
            @(posedge hclk);
            #(HOLD);
            hresetn = 0;
            #(minimum_reset);
            @(posedge hclk);
            #(HOLD);
            hresetn = 1;
            repeat (sample_edge - 1) @(posedge hclk);
            #(HOLD);
            $display("first cycles after hresetn: write of 0x%08h to %s sampled at edge %0d after the release", data, what, sample_edge);
            ahb_transfer(1, address, data, 3'd2, unused, status, 1);
            if (status != AHB_OKAY)
                fail($sformatf("write to %s sampled at edge %0d after hresetn got response %0d, expected OKAY", what, sample_edge, status));
            note_write(address, data);
            expect_word(address, wanted, $sformatf("%s written at edge %0d after hresetn", what, sample_edge));
        endtask

        task automatic test_bridge_reset();
            int zero [3] = '{0, 0, 0};
            int status;
            int refused = 0;

            set_settings(84, -12, 2, 0, 0, 2304, 0);
            program_registers();
            load_grid(realistic_grid());

            if (only_case != "") $display("bridge_reset: case %s alone", only_case);

            // Sweep rst_n over a refused grid write in 1 ns steps
            if (case_selected("refused_write")) begin
                for (int delay = 0; delay <= 120; delay++) begin
                    refused_write_across_reset(1.0 * delay, 300 + delay, status);
                    refused += int'(status == AHB_ERROR);
                    if (delay % 20 == 19 || delay == 120)
                        $display("rst_n swept to %0d ns after the address phase of a refused grid write, %0d ERROR responses so far", delay, refused);
                end
                program_registers();
            end

            // Write in the first cycle after hresetn, and in the one after it
            if (case_selected("first_cycle")) begin
                write_after_bus_reset(2, DEBLUR, 32'h0123_4567, 32'h0123_4567, "DEBLUR");
                write_after_bus_reset(3, DEBLUR, 32'h0765_4321, 32'h0765_4321, "DEBLUR");
                write_word(CTRL, 32'h0);
                write_after_bus_reset(2, CTRL, ENABLE, ENABLE, "CTRL.ENABLE");
                repeat (4) @(posedge clk);
                if (!enc_ready) fail("enc_ready is 0 after CTRL.ENABLE was written in the first cycle after hresetn");
                write_after_bus_reset(2, 13'(4 * 640), 32'h1234_FEDC, 32'h1234_FEDC, "grid node 640");
                write_after_bus_reset(3, 13'(4 * 641), 32'h0F0F_F0F0, 32'h0F0F_F0F0, "grid node 641");
                program_registers();
            end

            run_exposure(scene_exposure(48'hB8_0000, 0.0, zero, zero, 0));
        endtask

    endclass

    // Test selection

    initial begin
        bench_environment environment;
        string test = "workload";
        int seed = 1;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case=%s", only_case));
        random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 0) random_state = 1;
        #0;
        drive_delay = clk_period / 2.0;
        minimum_reset = 8.0 * clk_period > 4.0 * hclk_period ? 8.0 * clk_period : 4.0 * hclk_period;
        grid_model = new;
        for (int word = 0; word < GRID_WORDS; word++) grid_model.word[word] = '0;
        shadow = new;
        test_settings = new;
        previous = new;
        $display("msc_tb: test %s, seed %0d, revision %s, clk %0.2f ns", test, seed, REVISION, clk_period);

        environment = new;
        environment.model_self_check();

        fork
            environment.sink_process();
            environment.source_process(0);
            environment.source_process(1);
            environment.bus_agent();
        join_none

        #(2.0 * minimum_reset);
        @(posedge clk);
        #(HOLD);
        rst_n = 1;
        hresetn = 1;
        started = 1;
        environment.first_beats_after_core_reset();
        repeat (8) @(posedge hclk);

        case (test)
            "workload":     begin run_budget = 160000; environment.test_workload(); end
            "conflicts":    begin run_budget = 120000; environment.test_conflicts(); end
            "backpressure": begin run_budget = 220000; environment.test_backpressure(); end
            "flat":         begin run_budget = 200000; environment.test_flat(); end
            "prediction":   begin run_budget = 320000; environment.test_prediction(); end
            "first":        begin run_budget = 120000; environment.test_first(); end
            "framing":      begin run_budget = 2800000; environment.test_framing(); environment.test_recovery(); end
            "resets":       begin run_budget = 120000; environment.test_resets(); end
            "bridge":       begin run_budget = 220000; environment.test_bridge(); environment.test_bridge_reset(); end
            "ahb":          begin run_budget = 600000; environment.test_ahb(); end
            "random":       begin run_budget = 200000; environment.test_random(); end
            "recovery":     begin run_budget = 2600000; environment.test_recovery(); end
            "bridge_reset": begin run_budget = 120000; environment.test_bridge_reset(); end
            default:        fail($sformatf("unknown test %s", test));
        endcase

        repeat (20) @(posedge clk);
        if (expected.size() > 0 || sink_tile != null) fail($sformatf("%0d tiles still expected at the end", expected.size()));
        $display("TRACE digest %016h over %0d beats", trace_digest, trace_beats);
        $display("%0d checks passed, %0d exposures, %0d cycles", checks, exposure_number, cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
