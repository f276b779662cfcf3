// ---------------------------------------------------------------------------
// fraser_rqd_tb.sv   Self-checking testbench of the decoder cluster
// ---------------------------------------------------------------------------

module fraser_rqd_tb;

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------

    localparam logic [11:0] REG_ID              = 12'h000;
    localparam logic [11:0] REG_CTRL            = 12'h004;
    localparam logic [11:0] REG_STATUS          = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
    localparam logic [11:0] REG_IDLE_TIMEOUT    = 12'h014;
    localparam logic [11:0] REG_TABLE_ADDR      = 12'h018;
    localparam logic [11:0] REG_TABLE_DATA      = 12'h01C;
    localparam logic [11:0] REG_BLOCKS_DONE     = 12'h020;
    localparam logic [11:0] REG_BLOCKS_FAILED   = 12'h024;
    localparam logic [11:0] REG_DROP_NO_ENGINE  = 12'h028;
    localparam logic [11:0] REG_DROP_LATE       = 12'h02C;
    localparam logic [11:0] REG_DROP_MISALIGNED = 12'h030;
    localparam logic [11:0] REG_ENGINE_STATUS   = 12'h040;
    localparam logic [11:0] REG_ENGINE_BUSY     = 12'h060;
    localparam logic [11:0] REG_ENGINE_SYMBOLS  = 12'h064;

    localparam logic [31:0] ID_VALUE       = 32'h52514431;
    localparam logic [31:0] CTRL_ENABLE    = 32'h1;
    localparam logic [31:0] CTRL_CLEAR     = 32'h2;
    localparam logic [31:0] IRQ_FAILED     = 32'h1;
    localparam logic [31:0] IRQ_NO_ENGINE  = 32'h2;
    localparam logic [31:0] IRQ_LATE       = 32'h4;
    localparam logic [31:0] IRQ_MISALIGNED = 32'h8;
    localparam logic [31:0] IRQ_ALL        = 32'hF;

    localparam int ENGINES          = 6;
    localparam int STATE_IDLE       = 0;
    localparam int STATE_COLLECT    = 1;
    localparam int STATE_TAIL       = 2;
    localparam int TABLE_WORDS      = 1024;
    localparam int CORE_WAIT_LIMIT  = 16;
    localparam int IRQ_DELAY_LIMIT  = 8;
    localparam int ABORT_SLACK      = 16;
    localparam int RULE7_BEATS      = 6;

    // -----------------------------------------------------------------------
    // Ports of the design
    // -----------------------------------------------------------------------

    logic         clk_core;
    logic         rst_core_n;
    logic         clk_fabric;
    logic         ahb_hresetn;
    logic         sym_in_valid;
    logic         sym_in_ready;
    logic         sym_in_first;
    logic [255:0] sym_in_data;
    logic [4:0]   sym_in_flow;
    logic [7:0]   sym_in_sbn;
    logic [15:0]  sym_in_esi;
    logic [6:0]   sym_in_k;
    logic         sym_out_valid;
    logic         sym_out_ready;
    logic         sym_out_first;
    logic [255:0] sym_out_data;
    logic [4:0]   sym_out_flow;
    logic [7:0]   sym_out_sbn;
    logic [15:0]  sym_out_esi;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         ahb_irq;
    logic         pt_in_valid;
    logic [511:0] pt_in_data;
    logic         pt_out_valid;
    logic [511:0] pt_out_data;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    // single slave, so the bus ready is the slave's own
    assign ahb_hready = ahb_hreadyout;

    fraser_rqd dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .clk_fabric      (clk_fabric),
        .ahb_hresetn     (ahb_hresetn),
        .sym_in_valid    (sym_in_valid),
        .sym_in_ready    (sym_in_ready),
        .sym_in_first    (sym_in_first),
        .sym_in_data     (sym_in_data),
        .sym_in_flow     (sym_in_flow),
        .sym_in_sbn      (sym_in_sbn),
        .sym_in_esi      (sym_in_esi),
        .sym_in_k        (sym_in_k),
        .sym_out_valid   (sym_out_valid),
        .sym_out_ready   (sym_out_ready),
        .sym_out_first   (sym_out_first),
        .sym_out_data    (sym_out_data),
        .sym_out_flow    (sym_out_flow),
        .sym_out_sbn     (sym_out_sbn),
        .sym_out_esi     (sym_out_esi),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_irq         (ahb_irq),
        .pt_in_valid     (pt_in_valid),
        .pt_in_data      (pt_in_data),
        .pt_out_valid    (pt_out_valid),
        .pt_out_data     (pt_out_data),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // -----------------------------------------------------------------------
    // Protocol checkers
    // -----------------------------------------------------------------------

    logic stream_check_enable = 1'b0;
    int   stream_errors;
    int   passthrough_errors;
    int   passthrough_beats;
    int   ahb_protocol_errors;

    rqd_tb_stream_checker u_stream_checker (
        .clk          (clk_core),
        .enable       (stream_check_enable),
        .sym_out_valid(sym_out_valid),
        .sym_out_ready(sym_out_ready),
        .sym_out_first(sym_out_first),
        .sym_out_data (sym_out_data),
        .sym_out_flow (sym_out_flow),
        .sym_out_sbn  (sym_out_sbn),
        .sym_out_esi  (sym_out_esi),
        .error_count  (stream_errors)
    );

    rqd_tb_passthrough_checker u_passthrough_checker (
        .clk          (clk_core),
        .pt_in_valid  (pt_in_valid),
        .pt_in_data   (pt_in_data),
        .pt_out_valid (pt_out_valid),
        .pt_out_data  (pt_out_data),
        .error_count  (passthrough_errors),
        .beats_checked(passthrough_beats)
    );

    rqd_tb_ahb_checker u_ahb_checker (
        .clk        (clk_fabric),
        .hresetn    (ahb_hresetn),
        .hsel       (ahb_hsel),
        .htrans     (ahb_htrans),
        .hreadyout  (ahb_hreadyout),
        .hresp      (ahb_hresp),
        .irq        (ahb_irq),
        .error_count(ahb_protocol_errors)
    );

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    // Inputs change this long after a rising edge and outputs are sampled at
    // the falling edge, so that no input moves at an edge of its clock.
    localparam realtime DRIVE_DELAY = 0.1ns;

    // clk_core takes its period from +period_ns, which the sign-off runner
    // appends to every run. clk_fabric stays at 2.5 ns.
    real core_period_ns;
    real fabric_period_ns;
    bit  nominal_clocks;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 1.219;
        end
        nominal_clocks = (core_period_ns > 1.2 && core_period_ns < 1.24);
        clk_core = 1'b0;
        forever begin
            #(core_period_ns * 0.5 * 1ns);
            clk_core = ~clk_core;
        end
    end

    initial begin
        fabric_period_ns = 2.5;
        clk_fabric = 1'b0;
        #0.37ns;
        forever begin
            #(fabric_period_ns * 0.5 * 1ns);
            clk_fabric = ~clk_fabric;
        end
    end

    longint core_cycle;

    initial begin
        core_cycle = 0;
    end

    always @(posedge clk_core) begin
        core_cycle = core_cycle + 1;
    end

    // -----------------------------------------------------------------------
    // Run state, failures and the end of a run
    // -----------------------------------------------------------------------

    string  test_name;
    int     bench_errors;
    string  first_failure;
    bit     run_complete;
    longint watchdog_cycles;
    bit     reset_done;
    int     error_limit;

    initial begin
        if (!$value$plusargs("error_limit=%d", error_limit)) begin
            error_limit = 40;
        end
        bench_errors = 0;
        first_failure = "";
        run_complete = 1'b0;
        watchdog_cycles = 200000;
        reset_done = 1'b0;
    end

    // Failures of the partition probes, raised by the testbench that wraps
    // this one for those runs
    int probe_errors = 0;

    function automatic int total_errors();
        return bench_errors + stream_errors + passthrough_errors + ahb_protocol_errors + probe_errors;
    endfunction

    task automatic fail(input string check, input string detail);
        bench_errors = bench_errors + 1;
        if (first_failure == "") begin
            first_failure = {check, ": ", detail};
        end
        if (bench_errors <= 20 || error_limit > 40) begin
            $display("FAIL %s at %0t (core cycle %0d): %s", check, $time, core_cycle, detail);
        end
    endtask

    task automatic end_run();
        $display("run %s: %0d bench errors, %0d sym_out protocol errors, %0d pass-through errors, %0d AHB errors, %0d partition probe errors",
                 test_name, bench_errors, stream_errors, passthrough_errors, ahb_protocol_errors, probe_errors);
        $display("run %s: %0d pass-through beats checked, %0d core cycles", test_name, passthrough_beats, core_cycle);
        if (total_errors() == 0 && run_complete) begin
            $display("BENCH PASS");
        end else begin
            if (first_failure != "") begin
                $display("first failure: %s", first_failure);
            end
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // watchdog and error limit
    always @(posedge clk_core) begin
        if (core_cycle >= watchdog_cycles) begin
            fail("watchdog", $sformatf("run %s still going after %0d core cycles", test_name, core_cycle));
            end_run();
        end
        if (total_errors() >= error_limit) begin
            $display("error limit reached");
            end_run();
        end
    end

    // -----------------------------------------------------------------------
    // Random numbers (own generators, so runs repeat on every simulator)
    // -----------------------------------------------------------------------

    int unsigned traffic_random;
    int unsigned egress_random;
    int unsigned passthrough_random;

    function automatic int unsigned xorshift(input int unsigned state);
        int unsigned value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic int unsigned traffic_next();
        traffic_random = xorshift(traffic_random);
        return traffic_random;
    endfunction

    // -----------------------------------------------------------------------
    // Test inputs
    // -----------------------------------------------------------------------

    // A stimulus line holds flow, sbn, ESI, K, idle cycles before the symbol
    // and the 64 data bytes (byte 0 in bits 7:0). An expected line holds the
    // flow, sbn and ESI of a recovered symbol and its data.
    localparam int MAX_STIMULUS = 2048;
    localparam int MAX_EXPECTED = 256;
    localparam int COUNT_WORDS  = 8;

    logic [31:0]  table_words [0:TABLE_WORDS-1];
    logic [567:0] stimulus_words [0:MAX_STIMULUS-1];
    logic [543:0] expected_words [0:MAX_EXPECTED-1];
    logic [31:0]  count_words [0:COUNT_WORDS-1];
    int           stimulus_count;
    int           expected_count;
    int           scenario_blocks_done;
    int           scenario_blocks_failed;
    int           scenario_drop_late;
    int           scenario_drop_no_engine;
    int           scenario_idle_timeout;
    int           scenario_backpressure;
    int           tag_first_line [0:8191];
    int           next_line_of_tag [0:MAX_STIMULUS-1];
    logic [12:0]  scenario_tags [$];

    function automatic logic [12:0] line_tag(input int line);
        return {stimulus_words[line][564:560], stimulus_words[line][559:552]};
    endfunction

    // lines that are not comments, so that a short file fails in a
    // two-state simulator too
    task automatic open_check(input string path, input int words);
        int file;
        int lines;
        string text;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail("test inputs", {path, " cannot be opened"});
            end_run();
        end
        lines = 0;
        while ($fgets(text, file) > 0) begin
            if (text.len() > 1 && text.substr(0, 1) != "//") begin
                lines = lines + 1;
            end
        end
        $fclose(file);
        if (words >= 0 && lines != words) begin
            fail("test inputs", $sformatf("%s has %0d words, %0d expected", path, lines, words));
            end_run();
        end
    endtask

    task automatic load_tables_file();
        open_check("tests/cases/tables.hex", TABLE_WORDS);
        for (int word = 0; word < TABLE_WORDS; word++) begin
            table_words[word] = 'x;
        end
        $readmemh("tests/cases/tables.hex", table_words);
        for (int word = 0; word < TABLE_WORDS; word++) begin
            if ($isunknown(table_words[word])) begin
                fail("test inputs", $sformatf("tests/cases/tables.hex has no word %0d", word));
                end_run();
            end
        end
    endtask

    // scenario files of the reference model
    task automatic load_scenario(input string name);
        string prefix;
        int last_of_tag [0:8191];
        logic [12:0] tag;
        prefix = {"tests/cases/", name};
        open_check({prefix, ".counts.hex"}, COUNT_WORDS);
        for (int word = 0; word < COUNT_WORDS; word++) begin
            count_words[word] = 'x;
        end
        $readmemh({prefix, ".counts.hex"}, count_words);
        if ($isunknown(count_words[COUNT_WORDS-1])) begin
            fail("test inputs", {prefix, ".counts.hex is short"});
            end_run();
        end
        stimulus_count = int'(count_words[0]);
        expected_count = int'(count_words[1]);
        scenario_blocks_done = int'(count_words[2]);
        scenario_blocks_failed = int'(count_words[3]);
        scenario_drop_late = int'(count_words[4]);
        scenario_drop_no_engine = int'(count_words[5]);
        scenario_idle_timeout = int'(count_words[6]);
        scenario_backpressure = int'(count_words[7]);
        if (stimulus_count > MAX_STIMULUS || expected_count > MAX_EXPECTED) begin
            fail("test inputs", $sformatf("%s: %0d stimulus and %0d expected lines exceed the bench's arrays",
                                          name, stimulus_count, expected_count));
            end_run();
        end
        for (int line = 0; line < MAX_STIMULUS; line++) begin
            stimulus_words[line] = 'x;
        end
        for (int line = 0; line < MAX_EXPECTED; line++) begin
            expected_words[line] = 'x;
        end
        open_check({prefix, ".stim.hex"}, stimulus_count);
        open_check({prefix, ".expect.hex"}, expected_count);
        $readmemh({prefix, ".stim.hex"}, stimulus_words);
        if (expected_count > 0) begin
            $readmemh({prefix, ".expect.hex"}, expected_words);
        end
        for (int line = 0; line < stimulus_count; line++) begin
            if ($isunknown(stimulus_words[line])) begin
                fail("test inputs", $sformatf("%s.stim.hex has no line %0d", prefix, line));
                end_run();
            end
        end
        for (int line = 0; line < expected_count; line++) begin
            if ($isunknown(expected_words[line])) begin
                fail("test inputs", $sformatf("%s.expect.hex has no line %0d", prefix, line));
                end_run();
            end
        end

        // symbols of each block, in stimulus order
        scenario_tags.delete();
        for (int index = 0; index < 8192; index++) begin
            tag_first_line[index] = -1;
            last_of_tag[index] = -1;
        end
        for (int line = 0; line < stimulus_count; line++) begin
            tag = line_tag(line);
            next_line_of_tag[line] = -1;
            if (tag_first_line[tag] < 0) begin
                tag_first_line[tag] = line;
                scenario_tags.push_back(tag);
            end else begin
                next_line_of_tag[last_of_tag[tag]] = line;
            end
            last_of_tag[tag] = line;
        end
        $display("scenario %s: %0d symbols, %0d blocks, %0d recovered symbols expected", name, stimulus_count,
                 scenario_tags.size(), expected_count);
    endtask

    // -----------------------------------------------------------------------
    // Scoreboard of recovered symbols
    // -----------------------------------------------------------------------

    // Keyed by {flow, sbn, esi}. A block sent under another flow and sbn than
    // in its scenario has its expected symbols keyed again.
    logic [511:0] expected_data [logic [28:0]];
    bit           expected_seen [logic [28:0]];
    int           expected_total;
    int           expected_received;
    int           tag_last_esi [0:8191];
    int           tag_symbols_accepted [0:8191];
    int           tag_symbols_emitted [0:8191];
    longint       tag_first_accept [0:8191];
    longint       tag_last_accept [0:8191];
    longint       tag_last_emit [0:8191];
    bit           tag_unchecked [0:8191];

    initial begin
        expected_total = 0;
        expected_received = 0;
        for (int tag = 0; tag < 8192; tag++) begin
            tag_last_esi[tag] = -1;
            tag_symbols_accepted[tag] = 0;
            tag_symbols_emitted[tag] = 0;
            tag_first_accept[tag] = -1;
            tag_last_accept[tag] = -1;
            tag_last_emit[tag] = -1;
            tag_unchecked[tag] = 1'b0;
        end
    end

    function automatic string tag_text(input logic [12:0] tag);
        return $sformatf("flow %0d sbn %0d", tag[12:8], tag[7:0]);
    endfunction

    task automatic expect_symbol(input logic [12:0] tag, input logic [15:0] esi, input logic [511:0] data);
        logic [28:0] key;
        key = {tag, esi};
        if (expected_data.exists(key)) begin
            fail("bench", $sformatf("%s esi %0d expected twice", tag_text(tag), esi));
            return;
        end
        expected_data[key] = data;
        expected_seen[key] = 1'b0;
        expected_total = expected_total + 1;
    endtask

    // expected symbols of one scenario block, under its own or another tag
    task automatic expect_block(input logic [12:0] source_tag, input logic [12:0] tag);
        for (int line = 0; line < expected_count; line++) begin
            if ({expected_words[line][540:536], expected_words[line][535:528]} == source_tag) begin
                expect_symbol(tag, expected_words[line][527:512], expected_words[line][511:0]);
            end
        end
    endtask

    task automatic expect_scenario();
        for (int line = 0; line < expected_count; line++) begin
            expect_symbol({expected_words[line][540:536], expected_words[line][535:528]},
                          expected_words[line][527:512], expected_words[line][511:0]);
        end
    endtask

    // A core reset loses every block in progress: what is still pending is
    // no longer expected, and any later symbol of it is an error.
    task automatic forget_pending();
        logic [28:0] key;
        logic [28:0] pending [$];
        if (expected_data.first(key) != 0) begin
            do begin
                if (!expected_seen[key]) begin
                    pending.push_back(key);
                end
            end while (expected_data.next(key) != 0);
        end
        foreach (pending[index]) begin
            expected_data.delete(pending[index]);
            expected_seen.delete(pending[index]);
            expected_total = expected_total - 1;
        end
        $display("core reset at cycle %0d: %0d pending recovered symbols dropped from the expectation", core_cycle,
                 pending.size());
    endtask

    function automatic int bytes_differing(input logic [511:0] left, input logic [511:0] right);
        int count;
        count = 0;
        for (int index = 0; index < 64; index++) begin
            if (left[8 * index +: 8] !== right[8 * index +: 8]) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    task automatic score_symbol(input logic [4:0] flow, input logic [7:0] sbn, input logic [15:0] esi,
                                input logic [511:0] data);
        logic [28:0] key;
        logic [12:0] tag;
        string name;
        tag = {flow, sbn};
        key = {tag, esi};
        name = $sformatf("%s esi %0d", tag_text(tag), esi);
        tag_symbols_emitted[tag] = tag_symbols_emitted[tag] + 1;
        tag_last_emit[tag] = core_cycle;
        if (tag_unchecked[tag]) begin
            return;
        end
        if (!expected_data.exists(key)) begin
            fail("recovered symbol", {name, " is not expected (never lost, block failed, lost in reset or unknown)"});
            return;
        end
        if (expected_seen[key]) begin
            fail("recovered symbol", {name, " sent twice"});
            return;
        end
        if (int'(esi) <= tag_last_esi[tag]) begin
            fail("recovered symbol", $sformatf("%s after ESI %0d, not in increasing ESI order", name,
                                               tag_last_esi[tag]));
        end
        if (data !== expected_data[key]) begin
            fail("recovered symbol", $sformatf("%s: %0d of 64 bytes differ from the source symbol, byte 0 is 0x%02h, expected 0x%02h",
                                               name, bytes_differing(data, expected_data[key]), data[7:0],
                                               expected_data[key][7:0]));
        end
        expected_seen[key] = 1'b1;
        expected_received = expected_received + 1;
        tag_last_esi[tag] = int'(esi);
    endtask

    task automatic wait_expected(input longint limit_cycles);
        longint start;
        logic [28:0] key;
        int missing;
        start = core_cycle;
        while (expected_received < expected_total) begin
            @(posedge clk_core);
            if (core_cycle - start > limit_cycles) begin
                missing = 0;
                if (expected_data.first(key) != 0) begin
                    do begin
                        if (!expected_seen[key]) begin
                            missing = missing + 1;
                            if (missing <= 8) begin
                                fail("recovered symbol", $sformatf("%s esi %0d not sent within %0d cycles",
                                                                   tag_text(key[28:16]), key[15:0], limit_cycles));
                            end
                        end
                    end while (expected_data.next(key) != 0);
                end
                $display("%0d of %0d expected recovered symbols missing", missing, expected_total);
                return;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Core reset and fabric reset
    // -----------------------------------------------------------------------

    // The window runs from the assertion of rst_core_n to the second edge of
    // the reset synchronizer's release. A ready output falls at the first
    // clk_core edge after the assertion, or at the second when the assertion
    // falls within RESET_SETUP of the first, so a beat may still move at
    // that edge and is then lost with the core state.
    localparam realtime RESET_SETUP = 0.05ns;

    // A misaligned drop sets IRQ_STATUS.MISALIGNED, which only a clear or a
    // fabric reset takes back, while a core reset clears the counters.
    bit misaligned_irq_due = 1'b0;

    bit      core_reset_window;
    realtime core_rise_time;
    realtime core_reset_fall_time;
    int      core_reset_edges;
    int      core_reset_grace;

    initial begin
        core_reset_window = 1'b1;
        core_rise_time = 0.0;
        core_reset_fall_time = 0.0;
        core_reset_edges = 0;
        core_reset_grace = 1;
    end

    always @(posedge clk_core) begin
        core_rise_time = $realtime;
        if (core_reset_edges == 0 && core_cycle > 1 && $realtime - core_reset_fall_time < RESET_SETUP) begin
            core_reset_grace = 2;
        end
        core_reset_edges = core_reset_edges + 1;
    end

    always @(negedge rst_core_n) begin
        core_reset_fall_time = $realtime;
        core_reset_edges = 0;
        core_reset_grace = 1;
    end

    // edges after the assertion at which a beat may still be taken
    function automatic bit ingress_reset_closed();
        return core_reset_window && core_reset_edges >= core_reset_grace;
    endfunction

    task automatic assert_core_reset();
        @(posedge clk_core);
        #(core_period_ns * 0.2 * 1ns);
        rst_core_n = 1'b0;
        core_reset_window = 1'b1;
    endtask

    task automatic release_core_reset();
        @(posedge clk_core);
        #(core_period_ns * 0.3 * 1ns);
        rst_core_n = 1'b1;
        @(posedge clk_core);
        @(posedge clk_core);
        core_reset_window = 1'b0;
    endtask

    task automatic assert_fabric_reset();
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b0;
        misaligned_irq_due = 1'b0;
    endtask

    // releases in the cycle after a rising edge, as the bus reset does
    task automatic release_fabric_reset();
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b1;
    endtask

    // interrupt line in fabric reset
    always @(negedge clk_fabric) begin
        if (reset_done && ahb_hresetn === 1'b0 && ahb_irq !== 1'b0) begin
            fail("fabric reset", "ahb_irq is not 0 during the fabric reset");
        end
    end

    // -----------------------------------------------------------------------
    // AHB-Lite master
    // -----------------------------------------------------------------------

    typedef struct packed {
        logic        write;
        logic [11:0] address;
        logic [31:0] wdata;
        logic [2:0]  size;
        logic [1:0]  trans;
    } ahb_request_t;

    ahb_request_t ahb_requests [$];
    logic [31:0]  ahb_results [$];
    bit           ahb_result_errors [$];
    bit           ahb_result_done [$];
    int           ahb_result_waits [$];
    realtime      ahb_result_address_times [$];
    int           ahb_max_waits;
    bit           ahb_abandoned;
    int           ahb_progress;
    bit           ahb_stop_on_error;
    bit           ahb_release_fabric_reset;

    initial begin
        ahb_max_waits = 0;
        ahb_abandoned = 1'b0;
        ahb_stop_on_error = 1'b0;
        ahb_release_fabric_reset = 1'b0;
    end

    task automatic drive_address(input ahb_request_t request);
        ahb_hsel <= 1'b1;
        ahb_htrans <= request.trans;
        ahb_haddr <= request.address;
        ahb_hwrite <= request.write;
        ahb_hsize <= request.size;
    endtask

    task automatic drive_idle();
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
    endtask

    // a single transfer, built by the bus process
    bit          single_write;
    logic [11:0] single_address;
    logic [31:0] single_wdata;
    logic [2:0]  single_size;
    logic [1:0]  single_trans;
    bit          single_pending;

    initial begin
        single_pending = 1'b0;
    end

    // Runs the queued requests back to back, each address phase in the data
    // phase of the one before, as a processor does. A fabric reset abandons
    // the rest and sets ahb_abandoned. One process runs every batch, so that
    // the simulator builds the bus sequence once. With
    // ahb_release_fabric_reset set, ahb_hresetn rises with the first address
    // phase. Each transfer keeps its cycles with HREADYOUT low, the first
    // cycle of an ERROR among them, and the time of the edge that ends its
    // address phase.
    int ahb_batches_asked;
    int ahb_batches_done;

    initial begin
        ahb_batches_asked = 0;
        ahb_batches_done = 0;
    end

    task automatic ahb_run();
        ahb_batches_asked = ahb_batches_asked + 1;
        wait (ahb_batches_done == ahb_batches_asked);
    endtask

    initial begin : ahb_master
        forever begin
            wait (ahb_batches_done != ahb_batches_asked);
            if (single_pending) begin
                ahb_requests.delete();
                ahb_requests.push_back({single_write, single_address, single_wdata, single_size, single_trans});
                single_pending = 1'b0;
            end
            ahb_execute();
            ahb_batches_done = ahb_batches_done + 1;
        end
    end

    task automatic ahb_execute();
        int  total;
        int  next_request;
        int  address_request;
        int  data_request;
        int  completed;
        int  waits;
        bit  sampled_ready;
        bit  sampled_resp;
        bit  sampled_reset_n;
        logic [31:0] sampled_rdata;
        realtime edge_time;

        total = ahb_requests.size();
        ahb_results.delete();
        ahb_result_errors.delete();
        ahb_result_done.delete();
        ahb_result_waits.delete();
        ahb_result_address_times.delete();
        for (int index = 0; index < total; index++) begin
            ahb_results.push_back(32'h0);
            ahb_result_errors.push_back(1'b0);
            ahb_result_done.push_back(1'b0);
            ahb_result_waits.push_back(0);
            ahb_result_address_times.push_back(0.0);
        end
        ahb_abandoned = 1'b0;
        ahb_progress = 0;
        if (total == 0) begin
            return;
        end

        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        if (ahb_release_fabric_reset) begin
            ahb_hresetn = 1'b1;
            ahb_release_fabric_reset = 1'b0;
        end
        drive_address(ahb_requests[0]);
        address_request = 0;
        next_request = 1;
        data_request = -1;
        completed = 0;
        waits = 0;

        while (address_request >= 0 || data_request >= 0) begin
            @(negedge clk_fabric);
            sampled_ready = (ahb_hreadyout === 1'b1);
            sampled_resp = (ahb_hresp === 1'b1);
            sampled_rdata = ahb_hrdata;
            sampled_reset_n = (ahb_hresetn === 1'b1);
            @(posedge clk_fabric);
            edge_time = $realtime;
            #(DRIVE_DELAY);

            if (!sampled_reset_n) begin
                drive_idle();
                ahb_abandoned = 1'b1;
                break;
            end

            if (sampled_ready) begin
                if (data_request >= 0) begin
                    ahb_results[data_request] = sampled_rdata;
                    ahb_result_errors[data_request] = sampled_resp;
                    ahb_result_done[data_request] = 1'b1;
                    ahb_result_waits[data_request] = waits;
                    if (waits > ahb_max_waits) begin
                        ahb_max_waits = waits;
                    end
                    if (nominal_clocks && waits > CORE_WAIT_LIMIT) begin
                        fail("AHB wait states", $sformatf("transfer to 0x%03h took %0d wait states",
                                                          ahb_requests[data_request].address, waits));
                    end
                    if (!ahb_requests[data_request].write && !sampled_resp && $isunknown(sampled_rdata)) begin
                        fail("AHB read data", $sformatf("read of 0x%03h returned unknown bits",
                                                        ahb_requests[data_request].address));
                    end
                    completed = completed + 1;
                    ahb_progress = completed;
                end
                waits = 0;
                if (address_request >= 0) begin
                    ahb_result_address_times[address_request] = edge_time;
                    data_request = address_request;
                    ahb_hwdata <= ahb_requests[data_request].wdata;
                    if (next_request < total) begin
                        drive_address(ahb_requests[next_request]);
                        address_request = next_request;
                        next_request = next_request + 1;
                    end else begin
                        drive_idle();
                        address_request = -1;
                    end
                end else begin
                    data_request = -1;
                end
            end else begin
                waits = waits + 1;

                // cancel the next transfer in the second cycle of an ERROR
                if (sampled_resp && ahb_stop_on_error && address_request >= 0) begin
                    drive_idle();
                    address_request = -1;
                end
            end
        end
        ahb_requests.delete();
    endtask

    function automatic ahb_request_t make_request(input bit write, input logic [11:0] address,
                                                  input logic [31:0] wdata);
        ahb_request_t request;
        request.write = write;
        request.address = address;
        request.wdata = wdata;
        request.size = 3'b010;
        request.trans = 2'b10;
        return request;
    endfunction

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
        single_write = write;
        single_address = address;
        single_wdata = wdata;
        single_size = size;
        single_trans = 2'b10;
        single_pending = 1'b1;
        ahb_run();
        rdata = ahb_results[0];
        error = ahb_result_errors[0];
    endtask

    // a single write with another transfer type (BUSY or SEQ)
    task automatic ahb_write_typed(input logic [1:0] trans, input logic [11:0] address, input logic [31:0] wdata,
                                   output bit error);
        single_write = 1'b1;
        single_address = address;
        single_wdata = wdata;
        single_size = 3'b010;
        single_trans = trans;
        single_pending = 1'b1;
        ahb_run();
        error = ahb_result_errors[0];
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit error;
        ahb_access(1'b1, address, wdata, 3'b010, rdata, error);
        if (error) begin
            fail("AHB write", $sformatf("write of 0x%08h to 0x%03h got ERROR", wdata, address));
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
        bit error;
        ahb_access(1'b0, address, 32'h0, 3'b010, rdata, error);
        if (error) begin
            fail("AHB read", $sformatf("read of 0x%03h got ERROR", address));
        end
    endtask

    task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] rdata;
        ahb_read(address, rdata);
        if (rdata !== expected) begin
            fail(what, $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, rdata, expected));
        end
    endtask

    task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                    input string what);
        logic [31:0] rdata;
        bit error;
        ahb_access(write, address, 32'hFFFF_FFFF, size, rdata, error);
        if (!error) begin
            fail(what, $sformatf("%s of 0x%03h with size %0d got OKAY, ERROR expected",
                                 write ? "write" : "read", address, size));
        end
    endtask

    // full table load, as software does it
    task automatic load_tables_unchecked();
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_ADDR, 32'h0));
        for (int word = 0; word < TABLE_WORDS; word++) begin
            ahb_requests.push_back(make_request(1'b1, REG_TABLE_DATA, table_words[word]));
        end
        ahb_run();
    endtask

    task automatic load_tables();
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_ADDR, 32'h0));
        for (int word = 0; word < TABLE_WORDS; word++) begin
            ahb_requests.push_back(make_request(1'b1, REG_TABLE_DATA, table_words[word]));
        end
        ahb_run();
        for (int index = 0; index <= TABLE_WORDS; index++) begin
            if (ahb_result_errors[index]) begin
                fail("table load", $sformatf("transfer %0d of the table load got ERROR", index));
                break;
            end
        end
    endtask

    task automatic wait_core_running(input int fabric_cycles_limit);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            ahb_read(REG_STATUS, status);
            polls = polls + 1;
            if (polls * 2 > fabric_cycles_limit) begin
                fail("core reset release", $sformatf("STATUS still 0x%08h after %0d polls", status, polls));
                return;
            end
        end while (status[0] !== 1'b0);
    endtask

    task automatic read_engine_states(output int states [0:ENGINES-1]);
        logic [31:0] value;
        for (int engine = 0; engine < ENGINES; engine++) begin
            ahb_read(REG_ENGINE_STATUS + 12'(4 * engine), value);
            states[engine] = int'(value[1:0]);
        end
    endtask

    task automatic expect_engines_idle(input string what);
        int states [0:ENGINES-1];
        read_engine_states(states);
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (states[engine] != STATE_IDLE) begin
                fail(what, $sformatf("engine %0d is in state %0d, IDLE expected", engine, states[engine]));
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Interrupt line
    // -----------------------------------------------------------------------

    longint  irq_rise_core_cycle;
    realtime irq_rise_time;
    realtime irq_high_time;
    int      irq_rises;
    logic    irq_previous;

    initial begin
        irq_rise_core_cycle = -1;
        irq_rise_time = 0.0;
        irq_high_time = 0.0;
        irq_rises = 0;
        irq_previous = 1'b0;
    end

    always @(negedge clk_fabric) begin
        if (ahb_irq === 1'b1 && irq_previous !== 1'b1) begin
            irq_rise_core_cycle = core_cycle;
            irq_rise_time = $realtime;
            irq_rises = irq_rises + 1;
        end
        if (ahb_irq === 1'b1) begin
            irq_high_time = $realtime;
        end
        irq_previous = ahb_irq;
    end

    // -----------------------------------------------------------------------
    // Ingress driver
    // -----------------------------------------------------------------------

    // A stimulus line, sent under the given tag after the given idle cycles.
    // Beats: 3 for a whole symbol, 1 for its first beat alone, 2 for its
    // second beat alone.
    localparam logic [1:0] BEATS_BOTH   = 2'd3;
    localparam logic [1:0] BEATS_FIRST  = 2'd1;
    localparam logic [1:0] BEATS_SECOND = 2'd2;

    typedef struct packed {
        logic [1:0]  beats;
        logic [12:0] tag;
        logic [15:0] line;
        logic [15:0] gap;
    } ingress_item_t;

    ingress_item_t ingress_queue [$];
    ingress_item_t ingress_current;
    bit            ingress_busy;
    int            ingress_beat;
    int            ingress_gap_left;
    int            ingress_between_left;
    int            ingress_gap_random;
    int            ingress_beat_gap_random;
    bit            ingress_hold_second;
    bit            ingress_ready_checks;
    longint        ingress_symbols_accepted;
    longint        ingress_beats_accepted;
    longint        lone_firsts_accepted;
    longint        lone_seconds_accepted;
    longint        lone_first_cycle;
    longint        lone_second_cycle;
    realtime       lone_first_time;
    realtime       lone_second_time;
    longint        enable_off_core_cycle;
    longint        enable_on_core_cycle;
    longint        tag_first_symbol_done [0:8191];
    longint        tag_first_offer [0:8191];
    event          ingress_first_beat_taken;

    initial begin
        ingress_busy = 1'b0;
        ingress_beat = 0;
        ingress_gap_left = 0;
        ingress_between_left = 0;
        ingress_gap_random = 0;
        ingress_beat_gap_random = 0;
        ingress_hold_second = 1'b0;
        ingress_ready_checks = 1'b0;
        ingress_symbols_accepted = 0;
        ingress_beats_accepted = 0;
        lone_firsts_accepted = 0;
        lone_seconds_accepted = 0;
        lone_first_cycle = -1;
        lone_second_cycle = -1;
        lone_first_time = 0.0;
        lone_second_time = 0.0;
        enable_off_core_cycle = -1;
        enable_on_core_cycle = -1;
        for (int tag = 0; tag < 8192; tag++) begin
            tag_first_symbol_done[tag] = -1;
            tag_first_offer[tag] = -1;
        end
    end

    task automatic present_beat();
        logic [567:0] word;
        word = stimulus_words[int'(ingress_current.line)];
        if (tag_first_offer[ingress_current.tag] < 0) begin
            tag_first_offer[ingress_current.tag] = core_cycle + 1;
        end
        sym_in_valid <= 1'b1;
        sym_in_flow <= ingress_current.tag[12:8];
        sym_in_sbn <= ingress_current.tag[7:0];
        sym_in_esi <= word[551:536];
        sym_in_k <= word[534:528];
        sym_in_first <= (ingress_beat == 0);
        sym_in_data <= (ingress_beat == 0) ? word[255:0] : word[511:256];
    endtask

    task automatic record_accept(input longint cycle);
        logic [12:0] tag;
        tag = ingress_current.tag;
        ingress_beats_accepted = ingress_beats_accepted + 1;
        if (ingress_current.beats == BEATS_FIRST) begin
            lone_first_cycle = cycle;
            lone_first_time = $realtime - DRIVE_DELAY;
            lone_firsts_accepted = lone_firsts_accepted + 1;
        end
        if (ingress_current.beats == BEATS_SECOND) begin
            lone_second_cycle = cycle;
            lone_second_time = $realtime - DRIVE_DELAY;
            lone_seconds_accepted = lone_seconds_accepted + 1;
        end
        if (ingress_current.beats != BEATS_BOTH) begin
            return;
        end
        if (ingress_beat == 0) begin
            if (tag_first_accept[tag] < 0) begin
                tag_first_accept[tag] = cycle;
            end
            return;
        end
        ingress_symbols_accepted = ingress_symbols_accepted + 1;
        tag_symbols_accepted[tag] = tag_symbols_accepted[tag] + 1;
        tag_last_accept[tag] = cycle;
        if (tag_first_symbol_done[tag] < 0) begin
            tag_first_symbol_done[tag] = cycle;
        end
    endtask

    // Beats are judged at the falling edge, when sym_in_ready has settled for
    // the rising edge that follows. A beat seen there moves at that edge,
    // which is counted as cycle core_cycle + 1.
    initial begin : ingress_driver
        bit fire;
        longint fire_cycle;
        sym_in_valid = 1'b0;
        sym_in_first = 1'b0;
        sym_in_data = '0;
        sym_in_flow = '0;
        sym_in_sbn = '0;
        sym_in_esi = '0;
        sym_in_k = '0;
        forever begin
            @(negedge clk_core);
            fire = (sym_in_valid === 1'b1 && sym_in_ready === 1'b1);
            fire_cycle = core_cycle + 1;
            if (ingress_ready_checks && ingress_reset_closed() && sym_in_ready !== 1'b0) begin
                fail("ingress in core reset", $sformatf("sym_in_ready is not 0 %0d clk_core edges after the assertion of rst_core_n",
                                                        core_reset_edges));
                fire = 1'b0;
            end
            if (reset_done && !core_reset_window && $isunknown(sym_in_ready)) begin
                fail("unknown output", "sym_in_ready is unknown after reset");
            end
            if (fire && sym_in_first === 1'b1 && enable_off_core_cycle >= 0 && fire_cycle > enable_off_core_cycle + 5
                && (enable_on_core_cycle < 0 || fire_cycle < enable_on_core_cycle)) begin
                fail("CTRL.ENABLE", $sformatf("a first beat was taken %0d cycles after CTRL.ENABLE was cleared",
                                              fire_cycle - enable_off_core_cycle));
            end

            @(posedge clk_core);
            #(DRIVE_DELAY);
            if (fire) begin
                record_accept(fire_cycle);
                if (ingress_beat == 0 && ingress_current.beats == BEATS_BOTH) begin
                    ingress_beat = 1;
                    -> ingress_first_beat_taken;
                    ingress_between_left = 0;
                    if (ingress_beat_gap_random > 0) begin
                        ingress_between_left = int'(traffic_next() % (ingress_beat_gap_random + 1));
                    end
                    if (ingress_hold_second && ingress_between_left == 0) begin
                        ingress_between_left = 1;
                    end
                    if (ingress_between_left > 0) begin
                        sym_in_valid <= 1'b0;
                    end else begin
                        present_beat();
                    end
                end else begin
                    ingress_busy = 1'b0;
                    ingress_beat = 0;
                    sym_in_valid <= 1'b0;
                end
            end else if (ingress_busy && ingress_beat == 1 && ingress_between_left > 0 && !ingress_hold_second) begin
                ingress_between_left = ingress_between_left - 1;
                if (ingress_between_left == 0) begin
                    present_beat();
                end
            end

            if (!ingress_busy && ingress_queue.size() > 0) begin
                if (ingress_gap_left == 0) begin
                    ingress_gap_left = int'(ingress_queue[0].gap) + 1;
                    if (ingress_gap_random > 0) begin
                        ingress_gap_left = ingress_gap_left + int'(traffic_next() % (ingress_gap_random + 1));
                    end
                end
                ingress_gap_left = ingress_gap_left - 1;
                if (ingress_gap_left == 0) begin
                    ingress_current = ingress_queue.pop_front();
                    ingress_busy = 1'b1;
                    ingress_beat = (ingress_current.beats == BEATS_SECOND) ? 1 : 0;
                    present_beat();
                end
            end
        end
    end

    // one stimulus line, under its own tag or another
    task automatic queue_line(input int line, input logic [12:0] tag, input int gap);
        ingress_queue.push_back({BEATS_BOTH, tag, 16'(line), 16'(gap)});
    endtask

    task automatic queue_lone_beat(input int line, input logic [12:0] tag, input logic [1:0] beats);
        ingress_queue.push_back({beats, tag, 16'(line), 16'h0});
    endtask

    // a part of the scenario as written, idle cycles included
    task automatic queue_scenario(input int first_line, input int last_line);
        for (int line = first_line; line <= last_line; line++) begin
            queue_line(line, line_tag(line), int'(stimulus_words[line][527:512]));
        end
    endtask

    // The n-th symbols of one scenario block, from first to last (counted
    // from 0), under a new tag.
    task automatic queue_block_part(input logic [12:0] source_tag, input logic [12:0] tag, input int first,
                                    input int last, input int gap);
        int line;
        int position;
        line = tag_first_line[source_tag];
        position = 0;
        while (line >= 0 && position <= last) begin
            if (position >= first) begin
                queue_line(line, tag, position == first ? gap : 0);
            end
            line = next_line_of_tag[line];
            position = position + 1;
        end
    endtask

    function automatic int block_length(input logic [12:0] source_tag);
        int line;
        int length;
        line = tag_first_line[source_tag];
        length = 0;
        while (line >= 0) begin
            line = next_line_of_tag[line];
            length = length + 1;
        end
        return length;
    endfunction

    // Lanes of blocks, interleaved one symbol per lane in turn. A lane moves
    // to its next block as soon as the last one is sent.
    logic [12:0] lane_source [0:7][0:15];
    logic [12:0] lane_tag [0:7][0:15];
    int          lane_length [0:7];

    task automatic clear_lanes();
        for (int lane = 0; lane < 8; lane++) begin
            lane_length[lane] = 0;
        end
    endtask

    task automatic add_to_lane(input int lane, input logic [12:0] source_tag, input logic [12:0] tag);
        lane_source[lane][lane_length[lane]] = source_tag;
        lane_tag[lane][lane_length[lane]] = tag;
        lane_length[lane] = lane_length[lane] + 1;
    endtask

    // With lane_repeats above 0, each block sends again that many of its
    // first symbols just ahead of its last one, so that their rows reduce to
    // zero while the block holds nearly all of its slots.
    int          lane_repeats = 0;

    task automatic queue_lanes(input int first_gap);
        int lane_block [0:7];
        int lane_line [0:7];
        int repeat_line [0:7];
        int repeat_left [0:7];
        bit any;
        bit first;
        first = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
            lane_block[lane] = 0;
            lane_line[lane] = lane_length[lane] > 0 ? tag_first_line[lane_source[lane][0]] : -1;
            repeat_line[lane] = lane_line[lane];
            repeat_left[lane] = lane_repeats;
        end
        do begin
            any = 1'b0;
            for (int lane = 0; lane < 8; lane++) begin
                if (lane_line[lane] >= 0 && next_line_of_tag[lane_line[lane]] < 0 && repeat_left[lane] > 0
                    && next_line_of_tag[repeat_line[lane]] >= 0) begin
                    queue_line(repeat_line[lane], lane_tag[lane][lane_block[lane]], first ? first_gap : 0);
                    first = 1'b0;
                    any = 1'b1;
                    repeat_line[lane] = next_line_of_tag[repeat_line[lane]];
                    repeat_left[lane] = repeat_left[lane] - 1;
                end else if (lane_line[lane] >= 0) begin
                    queue_line(lane_line[lane], lane_tag[lane][lane_block[lane]], first ? first_gap : 0);
                    first = 1'b0;
                    any = 1'b1;
                    lane_line[lane] = next_line_of_tag[lane_line[lane]];
                    if (lane_line[lane] < 0) begin
                        lane_block[lane] = lane_block[lane] + 1;
                        if (lane_block[lane] < lane_length[lane]) begin
                            lane_line[lane] = tag_first_line[lane_source[lane][lane_block[lane]]];
                            repeat_line[lane] = lane_line[lane];
                            repeat_left[lane] = lane_repeats;
                        end
                    end
                end
            end
        end while (any);
    endtask

    task automatic wait_ingress_empty(input longint limit_cycles);
        longint start;
        start = core_cycle;
        while (ingress_queue.size() > 0 || ingress_busy) begin
            @(posedge clk_core);
            if (core_cycle - start > limit_cycles) begin
                fail("ingress", $sformatf("%0d symbols still queued after %0d cycles", ingress_queue.size(),
                                          limit_cycles));
                return;
            end
        end
    endtask

    task automatic wait_accepted(input longint symbols, input longint limit_cycles);
        longint start;
        start = core_cycle;
        while (ingress_symbols_accepted < symbols) begin
            @(posedge clk_core);
            if (core_cycle - start > limit_cycles) begin
                fail("ingress", $sformatf("only %0d symbols taken after %0d cycles", ingress_symbols_accepted,
                                          limit_cycles));
                return;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Egress
    // -----------------------------------------------------------------------

    int           egress_ready_percent;
    int           egress_stall_length;
    bit           egress_have_first;
    logic [255:0] egress_first_data;
    logic [28:0]  egress_first_header;
    event         egress_first_beat_taken;
    longint       core_reset_asserted_cycle;

    initial begin
        egress_ready_percent = 100;
        egress_stall_length = 0;
        egress_have_first = 1'b0;
        core_reset_asserted_cycle = 0;
    end

    always @(negedge rst_core_n) begin
        core_reset_asserted_cycle = core_cycle;
    end

    // ready pattern, with occasional long stalls
    initial begin : egress_ready_driver
        int stall_left;
        stall_left = 0;
        sym_out_ready = 1'b0;
        forever begin
            @(posedge clk_core);
            #(DRIVE_DELAY);
            egress_random = xorshift(egress_random);
            if (egress_ready_percent >= 100) begin
                stall_left = 0;
                sym_out_ready <= 1'b1;
            end else if (stall_left > 0) begin
                stall_left = stall_left - 1;
                sym_out_ready <= 1'b0;
            end else if (int'(egress_random % 100) < egress_ready_percent) begin
                sym_out_ready <= 1'b1;
            end else begin
                sym_out_ready <= 1'b0;
                if (egress_stall_length > 0 && egress_random[31:27] == 5'h1F) begin
                    stall_left = int'(egress_random[26:12]) % egress_stall_length;
                end
            end
        end
    end

    // symbol assembly for the scoreboard (stream rules in the checker)
    always @(negedge clk_core) begin
        if (core_reset_window) begin
            egress_have_first = 1'b0;
            if (rst_core_n === 1'b0 && core_cycle > core_reset_asserted_cycle && reset_done
                && sym_out_valid !== 1'b0) begin
                fail("egress in core reset", "sym_out_valid is not 0 while the core is in reset");
            end
        end else if (reset_done) begin
            if (sym_out_valid === 1'b1 && sym_out_ready === 1'b1) begin
                if (sym_out_first === 1'b1) begin
                    -> egress_first_beat_taken;
                    egress_have_first = 1'b1;
                    egress_first_data = sym_out_data;
                    egress_first_header = {sym_out_flow, sym_out_sbn, sym_out_esi};
                end else if (egress_have_first) begin
                    egress_have_first = 1'b0;
                    score_symbol(egress_first_header[28:24], egress_first_header[23:16], egress_first_header[15:0],
                                 {sym_out_data, egress_first_data});
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Pass-through traffic
    // -----------------------------------------------------------------------

    int passthrough_valid_percent;

    initial begin : passthrough_driver
        logic [511:0] data;
        passthrough_valid_percent = 90;
        pt_in_valid = 1'b0;
        pt_in_data = '0;
        forever begin
            @(posedge clk_core);
            #(DRIVE_DELAY);
            for (int word = 0; word < 16; word++) begin
                passthrough_random = xorshift(passthrough_random);
                data[32 * word +: 32] = passthrough_random;
            end
            passthrough_random = xorshift(passthrough_random);
            pt_in_valid <= (int'(passthrough_random % 100) < passthrough_valid_percent);
            pt_in_data <= data;
        end
    end

    always @(posedge clk_core) begin
        stream_check_enable <= reset_done && !core_reset_window;
    end

    // -----------------------------------------------------------------------
    // Common run steps
    // -----------------------------------------------------------------------

    // expected counter values since the last core reset or clear
    int expect_blocks_done;
    int expect_blocks_failed;
    int expect_drop_no_engine;
    int expect_drop_late;
    int expect_drop_misaligned;

    task automatic clear_expected_counters();
        expect_blocks_done = 0;
        expect_blocks_failed = 0;
        expect_drop_no_engine = 0;
        expect_drop_late = 0;
        expect_drop_misaligned = 0;
    endtask

    task automatic add_scenario_counts();
        expect_blocks_done = expect_blocks_done + scenario_blocks_done;
        expect_blocks_failed = expect_blocks_failed + scenario_blocks_failed;
        expect_drop_late = expect_drop_late + scenario_drop_late;
        expect_drop_no_engine = expect_drop_no_engine + scenario_drop_no_engine;
    endtask

    task automatic check_counters(input string what);
        ahb_expect(REG_BLOCKS_DONE, 32'(expect_blocks_done), {what, ": BLOCKS_DONE"});
        ahb_expect(REG_BLOCKS_FAILED, 32'(expect_blocks_failed), {what, ": BLOCKS_FAILED"});
        ahb_expect(REG_DROP_NO_ENGINE, 32'(expect_drop_no_engine), {what, ": DROP_NO_ENGINE"});
        ahb_expect(REG_DROP_LATE, 32'(expect_drop_late), {what, ": DROP_LATE"});
        ahb_expect(REG_DROP_MISALIGNED, 32'(expect_drop_misaligned), {what, ": DROP_MISALIGNED"});
    endtask

    // -----------------------------------------------------------------------
    // Engine counters
    // -----------------------------------------------------------------------

    // ENGINE_SYMBOLS and ENGINE_BUSY are compared with the symbols forwarded
    // since the last clear. A core reset clears them at a point that the
    // ports do not show, so the comparison stops until the next CTRL.CLEAR.
    bit     engine_counts_known;
    longint engine_counts_base_symbols;
    longint engine_counts_base_cycle;

    initial begin
        engine_counts_known = 1'b0;
        engine_counts_base_symbols = 0;
        engine_counts_base_cycle = 0;
    end

    always @(negedge rst_core_n) begin
        engine_counts_known = 1'b0;
    end

    // CTRL.CLEAR with every engine idle and the ingress empty, then every
    // engine counter must read 0
    task automatic clear_all_counters(input string what);
        expect_engines_idle({what, ": engines idle before CTRL.CLEAR"});
        engine_counts_base_cycle = core_cycle;
        ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
        engine_counts_base_symbols = ingress_symbols_accepted;
        engine_counts_known = 1'b1;
        clear_expected_counters();
        check_counters({what, ": after CTRL.CLEAR"});
        for (int engine = 0; engine < ENGINES; engine++) begin
            ahb_expect(REG_ENGINE_BUSY + 12'(8 * engine), 32'h0,
                       $sformatf("%s: ENGINE_BUSY %0d after CTRL.CLEAR", what, engine));
            ahb_expect(REG_ENGINE_SYMBOLS + 12'(8 * engine), 32'h0,
                       $sformatf("%s: ENGINE_SYMBOLS %0d after CTRL.CLEAR", what, engine));
        end
    endtask

    // Every symbol taken at the ingress and not dropped by the dispatcher is
    // forwarded to an engine. A symbol whose second beat reaches an engine
    // in TAIL may be discarded there, so the sum may fall short by one for
    // each block. Each symbol keeps its engine busy for at least one cycle,
    // and an engine that took no symbol holds no work.
    task automatic check_engine_counters(input string what, output longint busy_sum, output longint symbols_sum);
        logic [31:0] busy;
        logic [31:0] symbols;
        longint forwarded;
        longint elapsed;
        longint blocks;
        busy_sum = 0;
        symbols_sum = 0;
        elapsed = core_cycle - engine_counts_base_cycle;
        for (int engine = 0; engine < ENGINES; engine++) begin
            ahb_read(REG_ENGINE_BUSY + 12'(8 * engine), busy);
            ahb_read(REG_ENGINE_SYMBOLS + 12'(8 * engine), symbols);
            $display("%s: engine %0d busy %0d cycles, %0d symbols", what, engine, busy, symbols);
            busy_sum = busy_sum + longint'(busy);
            symbols_sum = symbols_sum + longint'(symbols);
            if (!engine_counts_known) begin
                continue;
            end
            if (longint'(busy) > elapsed) begin
                fail({what, ": ENGINE_BUSY"}, $sformatf("engine %0d busy %0d cycles of %0d since the clear", engine,
                                                        busy, elapsed));
            end
            if (symbols == 0 && busy != 0) begin
                fail({what, ": ENGINE_BUSY"}, $sformatf("engine %0d busy %0d cycles with no symbol", engine, busy));
            end
            if (busy < symbols) begin
                fail({what, ": ENGINE_BUSY"}, $sformatf("engine %0d busy %0d cycles for %0d symbols", engine, busy,
                                                        symbols));
            end
        end
        if (!engine_counts_known) begin
            return;
        end
        forwarded = ingress_symbols_accepted - engine_counts_base_symbols - expect_drop_late - expect_drop_no_engine;
        blocks = expect_blocks_done + expect_blocks_failed;
        if (symbols_sum > forwarded || symbols_sum < forwarded - blocks) begin
            fail({what, ": ENGINE_SYMBOLS"}, $sformatf("sum %0d, %0d symbols forwarded in %0d blocks", symbols_sum,
                                                       forwarded, blocks));
        end
    endtask

    // interrupt status and line, then a write-one-to-clear
    task automatic check_irq(input logic [31:0] expected, input string what);
        logic [31:0] status;
        ahb_read(REG_IRQ_STATUS, status);
        if (status !== expected) begin
            fail(what, $sformatf("IRQ_STATUS reads 0x%08h, expected 0x%08h", status, expected));
        end
        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, {what, ": IRQ_ENABLE"});
        if (ahb_irq !== (status != 0)) begin
            fail(what, $sformatf("ahb_irq is %b with IRQ_STATUS 0x%08h and every source enabled", ahb_irq, status));
        end
        if (status != 0) begin

            // masked by IRQ_ENABLE, then enabled again
            ahb_write(REG_IRQ_ENABLE, ~status & IRQ_ALL);
            @(posedge clk_fabric);
            #0.1ns;
            if (ahb_irq !== 1'b0) begin
                fail(what, "ahb_irq still 1 one cycle after its status bits were disabled");
            end
            ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
            @(posedge clk_fabric);
            #0.1ns;
            if (ahb_irq !== 1'b1) begin
                fail(what, "ahb_irq not 1 one cycle after its status bits were enabled again");
            end

            ahb_write(REG_IRQ_STATUS, status);
            @(posedge clk_fabric);
            #0.1ns;
            if (ahb_irq !== 1'b0) begin
                fail(what, "ahb_irq still 1 one cycle after IRQ_STATUS was cleared");
            end
            ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing"});
        end
        misaligned_irq_due = 1'b0;
    endtask

    // Both resets from time 0. The fabric reset is released after a rising
    // edge, the core reset at an arbitrary point of the cycle.
    task automatic power_on_reset();
        rst_core_n = 1'b0;
        ahb_hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        core_reset_window = 1'b1;
        repeat (2) @(posedge clk_core);
        ingress_ready_checks = 1'b1;
        repeat (6) @(posedge clk_fabric);
        release_fabric_reset();
        repeat (3) @(posedge clk_core);
        #(core_period_ns * 0.3 * 1ns);
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core);
        core_reset_window = 1'b0;
        repeat (2) @(posedge clk_core);
        reset_done = 1'b1;
    endtask

    task automatic start_run();
        clear_expected_counters();
        power_on_reset();
        ahb_expect(REG_ID, ID_VALUE, "ID register");
        wait_core_running(400);
        ahb_expect(REG_CTRL, 32'h0, "CTRL after reset");
        ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
        load_tables();
        $display("tables loaded at core cycle %0d, longest AHB wait %0d cycles", core_cycle, ahb_max_waits);
        ahb_expect(REG_TABLE_ADDR, 32'h0, "TABLE_ADDR after a full load");
        ahb_expect(REG_STATUS, 32'h0, "STATUS after the table load");
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        ahb_write(REG_CTRL, CTRL_ENABLE);
        clear_all_counters("start");
    endtask

    task automatic poll_engines(input int state, input int engines, input longint limit_cycles, input string what);
        int states [0:ENGINES-1];
        int matching;
        longint start;
        start = core_cycle;
        forever begin
            read_engine_states(states);
            matching = 0;
            for (int engine = 0; engine < ENGINES; engine++) begin
                if (states[engine] == state) begin
                    matching = matching + 1;
                end
            end
            if (matching >= engines) begin
                return;
            end
            if (core_cycle - start > limit_cycles) begin
                fail(what, $sformatf("%0d engines in state %0d after %0d cycles, %0d expected", matching, state,
                                     limit_cycles, engines));
                return;
            end
        end
    endtask

    longint busy_sum;
    longint symbols_sum;

    // counters settle after the last recovered symbol, then all must be idle
    task automatic finish_checks(input string what, input logic [31:0] irq_bits);
        repeat (64) @(posedge clk_core);
        if (egress_have_first) begin
            fail(what, "a recovered symbol was left after its first beat");
        end
        poll_engines(STATE_IDLE, ENGINES, 4000, {what, ": engine state at the end"});
        for (int engine = 0; engine < ENGINES; engine++) begin
            logic [31:0] value;
            ahb_read(REG_ENGINE_STATUS + 12'(4 * engine), value);
            if (value[1:0] != 2'(STATE_IDLE) || value[22:16] != 0 || value[15:8] > 8'd128 || value[31:23] != 0
                || value[7:2] != 0) begin
                fail({what, ": ENGINE_STATUS"}, $sformatf("engine %0d reads 0x%08h at the end, IDLE with K = 0 expected",
                                                         engine, value));
            end
        end
        check_counters(what);
        check_engine_counters(what, busy_sum, symbols_sum);
        check_irq(misaligned_irq_due ? (irq_bits | IRQ_MISALIGNED) : irq_bits, what);
        ahb_expect(REG_STATUS, 32'h0, {what, ": STATUS at the end"});
        $display("run %s: %0d of %0d expected recovered symbols checked, %0d symbols taken at the ingress",
                 test_name, expected_received, expected_total, ingress_symbols_accepted);
    endtask

    function automatic logic [31:0] scenario_irq_bits();
        logic [31:0] bits;
        bits = 32'h0;
        if (expect_blocks_failed > 0) begin
            bits = bits | IRQ_FAILED;
        end
        if (expect_drop_no_engine > 0) begin
            bits = bits | IRQ_NO_ENGINE;
        end
        if (expect_drop_late > 0) begin
            bits = bits | IRQ_LATE;
        end
        return bits;
    endfunction

    // -----------------------------------------------------------------------
    // Run: workload
    // -----------------------------------------------------------------------

    // The sustained workload, sent as the scenario gives it: six flows of
    // back-to-back blocks, one symbol of each flow in turn, with the block
    // boundaries of the flows staggered, as in real traffic. It gives both
    // figures of the sign-off goals.
    //
    // ingress_cycles_per_symbol: the cycles from the first beat offered to
    // the last beat taken, over the symbols taken. The waits of the whole
    // stream at block boundaries, for an engine in its tail, are counted.
    //
    // engine_cycles_per_symbol: the sum of ENGINE_BUSY over the six engines
    // divided by the sum of ENGINE_SYMBOLS, both cleared by CTRL.CLEAR at the
    // start of the run.
    longint offered_waits;
    bit     count_offered_waits = 1'b0;

    always @(negedge clk_core) begin
        if (count_offered_waits && sym_in_valid === 1'b1 && sym_in_ready !== 1'b1) begin
            offered_waits = offered_waits + 1;
        end
    end

    task automatic run_workload();
        logic [12:0] tag;
        longint first_cycle;
        longint last_cycle;
        longint ingress_symbols;

        watchdog_cycles = 150000;
        load_scenario("sustained");
        start_run();
        expect_scenario();
        offered_waits = 0;
        count_offered_waits = 1'b1;
        queue_scenario(0, stimulus_count - 1);
        wait_ingress_empty(120000);
        count_offered_waits = 1'b0;
        wait_expected(40000);
        add_scenario_counts();
        finish_checks("workload", 32'h0);

        first_cycle = -1;
        last_cycle = -1;
        ingress_symbols = 0;
        foreach (scenario_tags[index]) begin
            tag = scenario_tags[index];
            if (tag_first_offer[tag] < 0 || tag_last_accept[tag] < 0) begin
                fail("workload figures", $sformatf("%s was never offered or taken", tag_text(tag)));
                continue;
            end
            if (first_cycle < 0 || tag_first_offer[tag] < first_cycle) begin
                first_cycle = tag_first_offer[tag];
            end
            if (tag_last_accept[tag] > last_cycle) begin
                last_cycle = tag_last_accept[tag];
            end
            ingress_symbols = ingress_symbols + tag_symbols_accepted[tag];
            $display("block %s: %0d symbols, taken from cycle %0d to %0d, last recovered symbol at cycle %0d",
                     tag_text(tag), tag_symbols_accepted[tag], tag_first_accept[tag], tag_last_accept[tag],
                     tag_last_emit[tag]);
        end
        if (ingress_symbols != stimulus_count) begin
            fail("workload figures", $sformatf("%0d symbols taken, %0d sent", ingress_symbols, stimulus_count));
        end
        if (symbols_sum == 0) begin
            fail("workload figures", "every ENGINE_SYMBOLS reads 0");
        end
        $display("workload: %0d symbols taken over %0d cycles, from the first beat offered at cycle %0d to the last beat taken at cycle %0d, %0d cycles with a beat offered and not taken",
                 ingress_symbols, last_cycle - first_cycle + 1, first_cycle, last_cycle, offered_waits);
        $display("engines: %0d busy cycles, %0d symbols", busy_sum, symbols_sum);
        $display("FIGURE engine_cycles_per_symbol %0.3f", real'(busy_sum) / real'(symbols_sum > 0 ? symbols_sum : 1));
        $display("FIGURE ingress_cycles_per_symbol %0.3f",
                 real'(last_cycle - first_cycle + 1) / real'(ingress_symbols > 0 ? ingress_symbols : 1));
    endtask

    // -----------------------------------------------------------------------
    // Run: waves
    // -----------------------------------------------------------------------

    // Scenario workload as written: three waves of six K = 101 blocks, one
    // symbol of each block in turn, so that every block boundary is aligned.
    //
    // waves_ingress_cycles_per_symbol: for each wave, the cycles from its
    // first beat taken to its last beat taken, summed over the waves (so the
    // idle cycles that the scenario puts between waves are left out) and
    // divided by the symbols taken.
    //
    // waves_engine_cycles_per_symbol: as engine_cycles_per_symbol of the
    // workload run.
    task automatic run_waves();
        logic [12:0] tag;
        longint first_cycle;
        longint last_cycle;
        longint ingress_cycles;
        longint ingress_symbols;

        watchdog_cycles = 150000;
        load_scenario("workload");
        start_run();
        expect_scenario();
        queue_scenario(0, stimulus_count - 1);
        wait_ingress_empty(100000);
        wait_expected(40000);
        add_scenario_counts();
        finish_checks("waves", 32'h0);

        ingress_cycles = 0;
        ingress_symbols = 0;
        for (int wave = 0; wave < 3; wave++) begin
            first_cycle = -1;
            last_cycle = -1;
            for (int flow = 0; flow < 6; flow++) begin
                tag = {5'(flow), 8'(wave)};
                if (tag_first_accept[tag] < 0 || tag_last_emit[tag] < 0) begin
                    fail("waves figures", $sformatf("%s has no first beat or no recovered symbol", tag_text(tag)));
                    continue;
                end
                if (first_cycle < 0 || tag_first_accept[tag] < first_cycle) begin
                    first_cycle = tag_first_accept[tag];
                end
                if (tag_last_accept[tag] > last_cycle) begin
                    last_cycle = tag_last_accept[tag];
                end
                ingress_symbols = ingress_symbols + tag_symbols_accepted[tag];
                $display("block %s: %0d symbols, %0d cycles from first beat to last recovered symbol",
                         tag_text(tag), tag_symbols_accepted[tag], tag_last_emit[tag] - tag_first_accept[tag] + 1);
            end
            ingress_cycles = ingress_cycles + (last_cycle - first_cycle + 1);
            $display("wave %0d: symbols taken over %0d cycles", wave, last_cycle - first_cycle + 1);
        end
        if (symbols_sum == 0) begin
            fail("waves figures", "every ENGINE_SYMBOLS reads 0");
        end
        $display("engines: %0d busy cycles, %0d symbols", busy_sum, symbols_sum);
        $display("FIGURE waves_engine_cycles_per_symbol %0.3f",
                 real'(busy_sum) / real'(symbols_sum > 0 ? symbols_sum : 1));
        $display("FIGURE waves_ingress_cycles_per_symbol %0.3f",
                 real'(ingress_cycles) / real'(ingress_symbols > 0 ? ingress_symbols : 1));
    endtask

    // -----------------------------------------------------------------------
    // Runs: small, hdpc, backpressure (scenarios as written)
    // -----------------------------------------------------------------------

    task automatic run_scenario_as_written(input string name, input longint limit_cycles);
        watchdog_cycles = limit_cycles + 40000;
        load_scenario(name);
        start_run();
        expect_scenario();
        if (scenario_idle_timeout != 0) begin
            ahb_write(REG_IDLE_TIMEOUT, 32'(scenario_idle_timeout));
        end
        if (scenario_backpressure != 0) begin
            egress_ready_percent = 35;
            egress_stall_length = 300;
        end
        queue_scenario(0, stimulus_count - 1);
    endtask

    task automatic run_small();
        run_scenario_as_written("small", 20000);
        wait_ingress_empty(10000);
        wait_expected(10000);
        add_scenario_counts();
        finish_checks("small", scenario_irq_bits());
    endtask

    function automatic bit k_known(input int known [$], input int k);
        foreach (known[index]) begin
            if (known[index] == k) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // The engine bound to the only block in progress is found by its K, and
    // then read back to back until it has been seen in TAIL and then in
    // COLLECT again.
    task automatic watch_short_tail(input longint limit_cycles);
        logic [31:0] value;
        int engine;
        bit seen_tail;
        longint start;
        engine = -1;
        for (int index = 0; index < ENGINES; index++) begin
            ahb_read(REG_ENGINE_STATUS + 12'(4 * index), value);
            if (value[22:16] != 0) begin
                engine = index;
            end
        end
        if (engine < 0) begin
            fail("hdpc: short dense solve", "no engine is bound to the block");
            return;
        end
        seen_tail = 1'b0;
        start = core_cycle;
        forever begin
            ahb_read(REG_ENGINE_STATUS + 12'(4 * engine), value);
            if (int'(value[1:0]) == STATE_TAIL) begin
                seen_tail = 1'b1;
            end else if (seen_tail && int'(value[1:0]) == STATE_COLLECT) begin
                $display("hdpc: engine %0d back in COLLECT with %0d pivots at cycle %0d", engine, value[15:8],
                         core_cycle);
                return;
            end
            if (core_cycle - start > limit_cycles) begin
                fail("hdpc: short dense solve", $sformatf("engine %0d %s TAIL and reads 0x%08h after %0d cycles",
                                                          engine, seen_tail ? "left" : "never reached", value,
                                                          limit_cycles));
                return;
            end
        end
    endtask

    localparam int ZERO_BLOCK_SYMBOLS = 11;
    localparam logic [15:0] ZERO_BLOCK_ESI [ZERO_BLOCK_SYMBOLS] = '{16'd0, 16'd31, 16'd29, 16'd22, 16'd19, 16'd11,
                                                                    16'd26, 16'd30, 16'd8, 16'd39, 16'd1};
    localparam logic [15:0] ZERO_BLOCK_LOST [7] = '{16'd2, 16'd3, 16'd4, 16'd5, 16'd6, 16'd7, 16'd9};

    // engine status while blocks of several K decode
    task automatic run_hdpc();
        logic [31:0] value;
        int known_k [$];
        logic [12:0] short_tail;
        logic [12:0] retry;
        logic [12:0] zero_block;
        int length;
        run_scenario_as_written("hdpc", 30000);
        foreach (scenario_tags[index]) begin
            known_k.push_back(int'(stimulus_words[tag_first_line[scenario_tags[index]]][534:528]));
        end
        wait_accepted(60, 10000);
        for (int engine = 0; engine < ENGINES; engine++) begin
            ahb_read(REG_ENGINE_STATUS + 12'(4 * engine), value);
            if (value[15:8] > 8'd128 || value[31:23] != 0 || value[7:2] != 0) begin
                fail("ENGINE_STATUS", $sformatf("engine %0d status 0x%08h has a reserved bit set", engine, value));
            end else if (value[1:0] == 2'd0 && value[22:16] != 0) begin
                fail("ENGINE_STATUS", $sformatf("engine %0d is IDLE with K = %0d", engine, value[22:16]));
            end else if (value[1:0] != 2'd0 && !k_known(known_k, int'(value[22:16]))) begin
                fail("ENGINE_STATUS", $sformatf("engine %0d is bound with K = %0d, no such block", engine,
                                                value[22:16]));
            end
        end
        wait_ingress_empty(20000);
        wait_expected(20000);
        add_scenario_counts();
        finish_checks("hdpc", scenario_irq_bits());

        // The K = 20 block again, with its last symbol held back until the
        // engine has reached TAIL with one symbol too few and gone back to
        // COLLECT. In the scenario the last symbol can arrive first.
        short_tail = scenario_tags[scenario_tags.size() - 1];
        retry = {short_tail[12:8], short_tail[7:0] + 8'd1};
        length = block_length(short_tail);
        expect_block(short_tail, retry);
        queue_block_part(short_tail, retry, 0, length - 2, 0);
        wait_ingress_empty(4000);
        watch_short_tail(20000);
        queue_block_part(short_tail, retry, length - 1, length - 1, 0);
        wait_ingress_empty(4000);
        wait_expected(20000);
        expect_blocks_done = expect_blocks_done + 1;
        finish_checks("hdpc: short dense solve", 32'h0);

        // A K = 10 block of zero symbols. Its first ten symbols leave the
        // dense solve short with HDPC row 9 already chosen for an earlier
        // column, as the reference model finds, and ESI 1 then completes it.
        zero_block = {short_tail[12:8], short_tail[7:0] + 8'd2};
        for (int index = 0; index < ZERO_BLOCK_SYMBOLS; index++) begin
            stimulus_words[stimulus_count + index] = {3'd0, zero_block, ZERO_BLOCK_ESI[index], 1'b0, 7'd10, 16'd0,
                                                      512'd0};
        end
        foreach (ZERO_BLOCK_LOST[index]) begin
            expect_symbol(zero_block, ZERO_BLOCK_LOST[index], 512'd0);
        end
        for (int index = 0; index < ZERO_BLOCK_SYMBOLS - 1; index++) begin
            queue_line(stimulus_count + index, zero_block, 0);
        end
        wait_ingress_empty(4000);
        watch_short_tail(20000);
        queue_line(stimulus_count + ZERO_BLOCK_SYMBOLS - 1, zero_block, 0);
        wait_ingress_empty(4000);
        wait_expected(20000);
        expect_blocks_done = expect_blocks_done + 1;
        finish_checks("hdpc: short dense solve with row 9 chosen", 32'h0);
    endtask

    // Random egress stalls, some of them long, and idle cycles between and
    // inside ingress symbols. Then the same blocks again under one long stall.
    task automatic run_backpressure();
        run_scenario_as_written("backpressure", 40000);
        ingress_gap_random = 3;
        ingress_beat_gap_random = 2;
        wait_ingress_empty(20000);
        wait_expected(30000);
        add_scenario_counts();

        egress_ready_percent = 0;
        ingress_gap_random = 0;
        ingress_beat_gap_random = 0;
        clear_lanes();
        foreach (scenario_tags[index]) begin
            add_to_lane(index, scenario_tags[index], {scenario_tags[index][12:8], 8'd1});
            expect_block(scenario_tags[index], {scenario_tags[index][12:8], 8'd1});
        end
        queue_lanes(0);
        wait_ingress_empty(20000);
        poll_engines(STATE_TAIL, scenario_tags.size(), 6000, "backpressure: engines held in TAIL");
        repeat (500) @(posedge clk_core);
        egress_ready_percent = 100;
        wait_expected(20000);
        expect_blocks_done = expect_blocks_done + scenario_tags.size();
        finish_checks("backpressure", scenario_irq_bits());
    endtask

    // -----------------------------------------------------------------------
    // Run: seven
    // -----------------------------------------------------------------------

    // The scenario drops the seventh flow's symbols while six engines
    // collect. The bench then holds the egress, so that six engines sit in
    // TAIL, and offers a seventh block: the ingress must wait, not drop.
    task automatic run_seven();
        longint accepted_before;

        watchdog_cycles = 80000;
        load_scenario("seven");
        start_run();
        expect_scenario();
        queue_scenario(0, stimulus_count - 1);

        wait_ingress_empty(20000);
        wait_expected(10000);
        add_scenario_counts();
        finish_checks("seven: scenario", IRQ_NO_ENGINE);

        // Six blocks held in TAIL by the egress. They are K = 101 blocks of
        // the workload, each with about ten symbols to send, so that buffers
        // in the collector cannot take them all and free an engine. Each
        // block repeats 24 symbols just before its last one. With 100 rows
        // held, 28 slots are free, so an engine that kept the slots of the
        // dependent rows would run out of slots before rank.
        load_scenario("workload");
        egress_ready_percent = 0;
        clear_lanes();
        for (int flow = 0; flow < 6; flow++) begin
            add_to_lane(flow, {5'(flow), 8'd1}, {5'(flow), 8'd2});
            expect_block({5'(flow), 8'd1}, {5'(flow), 8'd2});
        end
        lane_repeats = 24;
        queue_lanes(0);
        lane_repeats = 0;
        wait_ingress_empty(10000);
        poll_engines(STATE_TAIL, ENGINES, 4000, "seven: six engines in TAIL");

        // The ingress holds up to two symbols ahead of the waiting decision,
        // so the waiting symbol's two beats and four more may be taken. The
        // block is offered back to back, so a seventh beat is always there.
        accepted_before = ingress_beats_accepted;
        queue_block_part({5'd0, 8'd2}, {5'd6, 8'd2}, 0, block_length({5'd0, 8'd2}) - 1, 0);
        expect_block({5'd0, 8'd2}, {5'd6, 8'd2});
        repeat (1000) @(posedge clk_core);
        $display("seven: %0d beats of the seventh block taken while it waits", ingress_beats_accepted - accepted_before);
        if (ingress_beats_accepted - accepted_before > RULE7_BEATS) begin
            fail("seven: rule 7", $sformatf("%0d beats of the seventh block were taken while no engine was IDLE and six were in TAIL, at most %0d allowed",
                                            ingress_beats_accepted - accepted_before, RULE7_BEATS));
        end
        if (sym_in_valid !== 1'b1) begin
            fail("seven: rule 7", "no beat of the seventh block is offered while it waits");
        end
        ahb_expect(REG_DROP_NO_ENGINE, 32'(expect_drop_no_engine), "seven: no drop while an engine is in TAIL");

        egress_ready_percent = 100;
        wait_ingress_empty(10000);
        wait_expected(10000);
        expect_blocks_done = expect_blocks_done + 7;
        finish_checks("seven: seventh block waits for TAIL", 32'h0);
        past_rank_blocks();
    endtask

    // -----------------------------------------------------------------------
    // Run: late
    // -----------------------------------------------------------------------

    task automatic run_late();
        logic [12:0] donor;
        longint event_cycle;
        longint limit;
        int rises_before;

        watchdog_cycles = 60000;
        load_scenario("late");
        start_run();
        expect_scenario();
        queue_scenario(0, stimulus_count - 1);
        wait_ingress_empty(30000);
        wait_expected(10000);
        add_scenario_counts();
        finish_checks("late: scenario", IRQ_LATE);
        rises_before = irq_rises;

        // 128 apart is at or before in 8-bit serial arithmetic
        donor = {5'd3, 8'd0};
        queue_block_part(donor, {5'd3, 8'd128}, 0, 0, 0);
        queue_block_part({5'd2, 8'd6}, {5'd2, 8'd134}, 0, 0, 0);
        expect_drop_late = expect_drop_late + 2;

        // Interrupt latency of the first of these drops. The ingress is
        // idle before it, so the drop follows its second beat by no more
        // than the dispatcher's pipeline, taken as 16 cycles.
        while (tag_first_symbol_done[{5'd3, 8'd128}] < 0) begin
            @(posedge clk_core);
        end
        event_cycle = tag_first_symbol_done[{5'd3, 8'd128}];
        limit = event_cycle + longint'($ceil(IRQ_DELAY_LIMIT * fabric_period_ns / core_period_ns)) + 16;
        while (irq_rises == rises_before && core_cycle < limit + 200) begin
            @(posedge clk_core);
        end
        if (irq_rises == rises_before || irq_rise_core_cycle > limit || irq_rise_core_cycle < event_cycle - 2) begin
            fail("interrupt latency", $sformatf("ahb_irq rose at cycle %0d for a late symbol taken at cycle %0d, limit %0d",
                                                irq_rise_core_cycle, event_cycle, limit));
        end

        // an older block while a newer one of the flow collects (rule 4)
        queue_block_part({5'd2, 8'd5}, {5'd9, 8'd20}, 0, 4, 0);
        queue_block_part({5'd2, 8'd5}, {5'd9, 8'd19}, 5, 5, 0);
        queue_block_part({5'd2, 8'd5}, {5'd9, 8'd20}, 5, block_length({5'd2, 8'd5}) - 1, 0);
        expect_block({5'd2, 8'd5}, {5'd9, 8'd20});
        expect_drop_late = expect_drop_late + 1;
        expect_blocks_done = expect_blocks_done + 1;
        wait_ingress_empty(10000);
        wait_expected(10000);

        // A symbol for a block in TAIL (rule 3), held there by the egress. A
        // K = 101 block of the workload has enough symbols to send that the
        // collector cannot take them all.
        load_scenario("workload");
        egress_ready_percent = 0;
        queue_block_part({5'd0, 8'd0}, {5'd10, 8'd3}, 0, block_length({5'd0, 8'd0}) - 1, 0);
        expect_block({5'd0, 8'd0}, {5'd10, 8'd3});
        wait_ingress_empty(10000);
        poll_engines(STATE_TAIL, 1, 4000, "late: engine in TAIL");
        queue_block_part({5'd0, 8'd0}, {5'd10, 8'd3}, 0, 1, 0);
        wait_ingress_empty(2000);
        egress_ready_percent = 100;
        wait_expected(10000);
        expect_drop_late = expect_drop_late + 2;
        expect_blocks_done = expect_blocks_done + 1;

        // an older sbn once the flow's record is set (rule 1)
        repeat (100) @(posedge clk_core);
        queue_block_part({5'd0, 8'd0}, {5'd10, 8'd2}, 2, 2, 0);
        expect_drop_late = expect_drop_late + 1;
        wait_ingress_empty(2000);
        check_engine_counters("late: engine counters", busy_sum, symbols_sum);

        late_stream_with_clears({5'd0, 8'd0}, {5'd10, 8'd2}, 400);
        late_drop_under_clears({5'd0, 8'd0}, {5'd10, 8'd1});
        finish_checks("late: serial arithmetic and rules 3 and 4", 32'h0);
    endtask

    // A stream of late symbols, dropped back to back, while IRQ_STATUS.LATE
    // is cleared again and again and the counters are cleared once. Every
    // clear ends while drops still follow, so LATE must read 1 afterwards.
    // Drops in the dispatcher's pipeline when the clear lands may count on
    // either side of it, up to the symbols that the ingress holds.
    task automatic late_stream_with_clears(input logic [12:0] source_tag, input logic [12:0] tag, input int count);
        longint stream_start;
        longint before_clear;
        longint after_clear;
        logic [31:0] late;
        logic [31:0] status;
        stream_start = ingress_symbols_accepted;
        for (int index = 0; index < count; index++) begin
            queue_block_part(source_tag, tag, 0, 0, 0);
        end
        wait_accepted(stream_start + count / 8, 4000);
        for (int index = 0; index < 12; index++) begin
            ahb_write(REG_IRQ_STATUS, IRQ_LATE);
        end
        before_clear = ingress_symbols_accepted - stream_start;
        ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
        after_clear = ingress_symbols_accepted - stream_start;
        for (int index = 0; index < 12; index++) begin
            ahb_write(REG_IRQ_STATUS, IRQ_LATE);
        end
        if (ingress_symbols_accepted - stream_start >= count) begin
            fail("late stream", "the stream ended before the last clear, so the test is void");
        end
        wait_ingress_empty(4000);
        repeat (64) @(posedge clk_core);
        ahb_read(REG_IRQ_STATUS, status);
        if (status !== IRQ_LATE) begin
            fail("late stream: IRQ event meets its clear", $sformatf("IRQ_STATUS reads 0x%08h after drops that followed the last clear, 0x%08h expected",
                                                                   status, IRQ_LATE));
        end
        ahb_read(REG_DROP_LATE, late);
        $display("late stream: %0d drops, clear issued after %0d and done after %0d, DROP_LATE %0d", count,
                 before_clear, after_clear, late);
        if (longint'(late) < count - after_clear - 4 || longint'(late) > count - before_clear + 4) begin
            fail("late stream: CTRL.CLEAR", $sformatf("DROP_LATE %0d after the clear, %0d to %0d expected", late,
                                                      count - after_clear - 4, count - before_clear + 4));
        end
        clear_expected_counters();
        expect_drop_late = int'(late);
        check_counters("late stream: counters after the clear");
        engine_counts_base_symbols = ingress_symbols_accepted - longint'(late);
        engine_counts_base_cycle = core_cycle;
        engine_counts_known = 1'b1;
    endtask

    // One late drop while IRQ_STATUS.LATE is written with 1 in every
    // fabric cycle, so its event meets a clear. The bit stays set in that
    // cycle, so ahb_irq must be 1 for at least one cycle of the burst.
    task automatic late_drop_under_clears(input logic [12:0] source_tag, input logic [12:0] tag);
        int rises_before;
        longint burst_end;
        ahb_write(REG_IRQ_STATUS, IRQ_LATE);
        @(posedge clk_fabric);
        rises_before = irq_rises;
        ahb_requests.delete();
        for (int index = 0; index < 80; index++) begin
            ahb_requests.push_back(make_request(1'b1, REG_IRQ_STATUS, IRQ_LATE));
        end
        fork
            ahb_run();
            begin
                repeat (10) @(posedge clk_fabric);
                queue_block_part(source_tag, tag, 0, 0, 0);
            end
        join
        burst_end = core_cycle;
        expect_drop_late = expect_drop_late + 1;
        if (tag_last_accept[tag] < 0
            || burst_end < tag_last_accept[tag] + 16 + longint'($ceil(IRQ_DELAY_LIMIT * fabric_period_ns / core_period_ns))) begin
            fail("late drop under clears", $sformatf("the burst ended at cycle %0d, too soon after the drop at cycle %0d",
                                                     burst_end, tag_last_accept[tag]));
        end
        if (irq_rises == rises_before) begin
            fail("late drop under clears", "ahb_irq never rose, so the event was lost to a clear in its cycle");
        end
        ahb_expect(REG_IRQ_STATUS, 32'h0, "late drop under clears: IRQ_STATUS after the burst");
    endtask

    // -----------------------------------------------------------------------
    // Run: short
    // -----------------------------------------------------------------------

    task automatic wait_irq(input int rises_before, input longint limit_cycles, input string what);
        longint start;
        start = core_cycle;
        while (irq_rises == rises_before) begin
            @(posedge clk_core);
            if (core_cycle - start > limit_cycles) begin
                fail(what, $sformatf("no interrupt within %0d cycles", limit_cycles));
                return;
            end
        end
    endtask

    // IDLE_TIMEOUT of the short scenario, kept while other scenarios are
    // loaded for their blocks
    int short_idle_timeout;

    // Waits at the ingress, stamped with the edge at which the beat would
    // have moved. The idle count holds while a decision waits, and a refused
    // beat is the port's sign of one, since the short run keeps CTRL.ENABLE
    // set and has no reset.
    bit     ingress_waits_kept = 1'b0;
    longint ingress_refusals [$];
    longint ingress_pauses [$];
    logic   offered_before = 1'b0;

    always @(negedge clk_core) begin
        if (ingress_waits_kept) begin
            if (sym_in_valid === 1'b1 && sym_in_ready !== 1'b1) begin
                ingress_refusals.push_back(core_cycle + 1);
            end
            if (sym_in_valid !== 1'b1 && offered_before === 1'b1) begin
                ingress_pauses.push_back(core_cycle + 1);
            end
        end
        offered_before = sym_in_valid;
    end

    // edge by which the given number of cycles without a refused beat have
    // passed after start
    function automatic longint counted_end(input longint start, input longint cycles);
        longint cycle;
        cycle = start + cycles;
        foreach (ingress_refusals[index]) begin
            if (ingress_refusals[index] > start && ingress_refusals[index] <= cycle) begin
                cycle = cycle + 1;
            end
        end
        return cycle;
    endfunction

    // A decision that waits with no beat offered behind it does not show at
    // the port. At each pause of the offered beats, the symbol at the
    // decision and the two the ingress holds ahead of it may each wait, and
    // each is taken to wait no longer than the longest run of refused beats.
    function automatic longint hidden_waits(input longint start, input longint stop);
        longint run;
        longint longest;
        longint previous;
        int     pauses;
        run = 0;
        longest = 0;
        previous = -1;
        foreach (ingress_refusals[index]) begin
            if (ingress_refusals[index] > start && ingress_refusals[index] <= stop) begin
                run = (ingress_refusals[index] == previous + 1) ? run + 1 : 1;
                longest = (run > longest) ? run : longest;
                previous = ingress_refusals[index];
            end
        end
        pauses = 0;
        foreach (ingress_pauses[index]) begin
            if (ingress_pauses[index] > start && ingress_pauses[index] <= stop) begin
                pauses = pauses + 1;
            end
        end
        return 3 * pauses * longest;
    endfunction

    // The scenario's first failure is the abort by a newer sbn. The bench
    // clears its interrupt and times the second, the idle timeout.
    task automatic run_short();
        logic [12:0] timed_out;
        logic [12:0] aborted;
        logic [12:0] newer;
        longint      last_beat;
        longint      low;
        longint      high;

        ingress_waits_kept = 1'b1;
        run_scenario_as_written("short", 60000);
        short_idle_timeout = scenario_idle_timeout;
        ahb_expect(REG_IDLE_TIMEOUT, 32'(scenario_idle_timeout), "short: IDLE_TIMEOUT read back");
        timed_out = {5'd5, 8'd2};
        aborted = {5'd4, 8'd9};
        newer = {5'd4, 8'd10};

        // abort by the newer block
        wait_irq(0, 20000, "short: abort by a newer sbn");
        if (tag_first_offer[newer] < 0 || irq_rise_core_cycle < tag_first_offer[newer]) begin
            fail("short: abort", $sformatf("block failed at cycle %0d, before the newer block's first beat at cycle %0d",
                                           irq_rise_core_cycle, tag_first_offer[newer]));
        end
        check_irq(IRQ_FAILED, "short: abort by a newer sbn");

        // release by the idle timeout
        wait_irq(irq_rises, 20000, "short: idle timeout");
        last_beat = tag_last_accept[timed_out];
        ingress_waits_kept = 1'b0;
        low = counted_end(last_beat, scenario_idle_timeout);
        high = counted_end(last_beat, scenario_idle_timeout + ABORT_SLACK)
             + hidden_waits(last_beat, irq_rise_core_cycle)
             + longint'($ceil(IRQ_DELAY_LIMIT * fabric_period_ns / core_period_ns)) + 16;
        $display("short: idle timeout %0d, last beat at cycle %0d, interrupt at cycle %0d", scenario_idle_timeout,
                 last_beat, irq_rise_core_cycle);
        $display("short: %0d refused beats up to the window, up to %0d waits hidden behind pauses, window %0d to %0d",
                 low - last_beat - scenario_idle_timeout, hidden_waits(last_beat, irq_rise_core_cycle), low, high);
        if (irq_rise_core_cycle < low || irq_rise_core_cycle > high) begin
            fail("short: idle timeout", $sformatf("block failed at cycle %0d, expected %0d to %0d", irq_rise_core_cycle,
                                                  low, high));
        end
        check_irq(IRQ_FAILED, "short: idle timeout");

        wait_ingress_empty(30000);
        wait_expected(10000);
        add_scenario_counts();

        // both failed blocks set their flow's record
        queue_block_part(timed_out, timed_out, 0, 0, 0);
        queue_block_part(aborted, aborted, 0, 0, 0);
        expect_drop_late = expect_drop_late + 2;
        wait_ingress_empty(2000);
        check_engine_counters("short: engine counters", busy_sum, symbols_sum);

        // Rule 5 with the older block busy: five symbols of a K = 101 block
        // and, back to back, the whole of a newer block of the flow. The
        // newer symbol waits until the older block holds no work, which then
        // fails, and the newer block decodes.
        load_scenario("workload");
        queue_block_part({5'd0, 8'd0}, {5'd11, 8'd1}, 0, 4, 0);
        queue_block_part({5'd0, 8'd0}, {5'd11, 8'd2}, 0, block_length({5'd0, 8'd0}) - 1, 0);
        expect_block({5'd0, 8'd0}, {5'd11, 8'd2});
        expect_blocks_failed = expect_blocks_failed + 1;
        expect_blocks_done = expect_blocks_done + 1;
        wait_ingress_empty(10000);
        wait_expected(10000);

        // Rule 5 with a whole older block: its engine holds work that
        // reaches rank, so it is never aborted and both blocks decode.
        queue_block_part({5'd0, 8'd0}, {5'd12, 8'd1}, 0, block_length({5'd0, 8'd0}) - 1, 0);
        queue_block_part({5'd0, 8'd0}, {5'd12, 8'd2}, 0, block_length({5'd0, 8'd0}) - 1, 0);
        expect_block({5'd0, 8'd0}, {5'd12, 8'd1});
        expect_block({5'd0, 8'd0}, {5'd12, 8'd2});
        expect_blocks_done = expect_blocks_done + 2;
        wait_ingress_empty(10000);
        wait_expected(10000);
        late_symbols_of_failed_blocks();
        finish_checks("short", IRQ_LATE | IRQ_FAILED);
        held_ingress_timeout();
    endtask

    // BLOCKS_FAILED polled together with ENGINE_STATUS, whose changes are
    // printed, so that a block that is not released shows its engine's state
    task automatic wait_blocks_failed(input int count, input longint limit_cycles, input string what);
        logic [31:0] failed;
        logic [31:0] value;
        logic [31:0] last [0:ENGINES-1];
        longint start;
        start = core_cycle;
        for (int engine = 0; engine < ENGINES; engine++) begin
            last[engine] = 32'hFFFF_FFFF;
        end
        do begin
            for (int engine = 0; engine < ENGINES; engine++) begin
                ahb_read(REG_ENGINE_STATUS + 12'(4 * engine), value);
                if (value != last[engine]) begin
                    $display("%s: cycle %0d, engine %0d state %0d, %0d pivots, K %0d", what, core_cycle, engine,
                             value[1:0], value[15:8], value[22:16]);
                    last[engine] = value;
                end
            end
            ahb_read(REG_BLOCKS_FAILED, failed);
            if (core_cycle - start > limit_cycles) begin
                fail(what, $sformatf("BLOCKS_FAILED reads %0d after %0d cycles, %0d expected", failed, limit_cycles,
                                     count));
                return;
            end
        end while (failed != 32'(count));
        $display("%s: block failed by cycle %0d, %0d cycles after its last beat", what, core_cycle,
                 core_cycle - start);
    endtask

    // A block of 20 symbols released by the idle timeout, then the rest of
    // its symbols back to back: every one is dropped as late, binds no
    // engine, and nothing of the block is sent.
    task automatic late_after_timeout(input logic [12:0] donor, input logic [12:0] tag, input string what);
        int length;
        int states [0:ENGINES-1];
        length = block_length(donor);
        queue_block_part(donor, tag, 0, 19, 0);
        wait_ingress_empty(4000);
        expect_blocks_failed = expect_blocks_failed + 1;
        wait_blocks_failed(expect_blocks_failed, short_idle_timeout + 2000, what);
        queue_block_part(donor, tag, 20, length - 1, 0);
        expect_drop_late = expect_drop_late + length - 20;
        wait_ingress_empty(4000);
        repeat (64) @(posedge clk_core);
        read_engine_states(states);
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (states[engine] != STATE_IDLE) begin
                fail(what, $sformatf("engine %0d is in state %0d after the late symbols, IDLE expected", engine,
                                     states[engine]));
            end
        end
        check_counters(what);
    endtask

    // A failed block sets the record of its flow, so every later symbol of
    // it is dropped as late. Each block here gets the first 20 symbols of a
    // K = 101 block of the workload, and its other symbols arrive only after
    // it has failed, enough to reach rank if they were taken. The timeout
    // case runs before and after the abort case.
    task automatic late_symbols_of_failed_blocks();
        logic [12:0] donor;
        logic [12:0] aborted;
        logic [12:0] newer;
        int length;

        donor = {5'd0, 8'd0};
        aborted = {5'd13, 8'd1};
        newer = {5'd13, 8'd2};
        length = block_length(donor);

        late_after_timeout(donor, {5'd15, 8'd1}, "short: late symbols after an idle timeout");

        // aborted by a newer block, the rest right behind its first symbol
        queue_block_part(donor, aborted, 0, 19, 0);
        wait_ingress_empty(4000);
        repeat (1500) @(posedge clk_core);
        queue_block_part(donor, newer, 0, 0, 0);
        queue_block_part(donor, aborted, 20, length - 1, 0);
        queue_block_part(donor, newer, 1, length - 1, 0);
        expect_block(donor, newer);
        expect_blocks_failed = expect_blocks_failed + 1;
        expect_blocks_done = expect_blocks_done + 1;
        expect_drop_late = expect_drop_late + length - 20;
        wait_ingress_empty(10000);
        wait_expected(10000);
        check_counters("short: late symbols after an abort");

        late_after_timeout(donor, {5'd14, 8'd1}, "short: late symbols after an abort and an idle timeout");

        // older than the record once the newer block has completed
        queue_block_part(donor, aborted, 0, 1, 0);
        expect_drop_late = expect_drop_late + 2;
        wait_ingress_empty(2000);

        // a late symbol that was taken into a block would show by now
        repeat (2000) @(posedge clk_core);
        $display("short: late symbols of failed blocks, %0d recovered symbols of them sent",
                 tag_symbols_emitted[aborted] + tag_symbols_emitted[{5'd14, 8'd1}] + tag_symbols_emitted[{5'd15, 8'd1}]);
    endtask

    // -----------------------------------------------------------------------
    // Run: resets
    // -----------------------------------------------------------------------

    task automatic queue_small_blocks(input int sbn);
        clear_lanes();
        foreach (scenario_tags[index]) begin
            add_to_lane(index, scenario_tags[index], {scenario_tags[index][12:8], 8'(sbn)});
            forget_tag({scenario_tags[index][12:8], 8'(sbn)});
            expect_block(scenario_tags[index], {scenario_tags[index][12:8], 8'(sbn)});
        end
        queue_lanes(0);
    endtask

    task automatic forget_tag(input logic [12:0] tag);
        logic [28:0] key;
        logic [28:0] keys [$];
        if (expected_data.first(key) != 0) begin
            do begin
                if (key[28:16] == tag) begin
                    keys.push_back(key);
                end
            end while (expected_data.next(key) != 0);
        end
        foreach (keys[index]) begin
            if (expected_seen[keys[index]]) begin
                expected_received = expected_received - 1;
            end
            expected_data.delete(keys[index]);
            expected_seen.delete(keys[index]);
            expected_total = expected_total - 1;
        end
        tag_last_esi[tag] = -1;
        tag_symbols_emitted[tag] = 0;
    endtask

    // Alternating STATUS reads and core-bound writes of IDLE_TIMEOUT, back to
    // back, from inside the core reset until the first write is taken: a
    // write whose address phase follows a STATUS read of 0 must be taken.
    task automatic access_after_core_reset(output logic [31:0] written);
        int pairs;
        bit taken;
        written = 32'h0;
        taken = 1'b0;
        pairs = 0;
        while (!taken && pairs < 400) begin
            ahb_requests.delete();
            ahb_requests.push_back(make_request(1'b0, REG_STATUS, 32'h0));
            ahb_requests.push_back(make_request(1'b1, REG_IDLE_TIMEOUT, 32'(1000 + pairs)));
            ahb_run();
            if (ahb_result_errors[0]) begin
                fail("core reset: AHB", "STATUS read got ERROR");
            end
            if (!ahb_result_errors[1]) begin
                taken = 1'b1;
                written = 32'(1000 + pairs);
            end else if (ahb_results[0][0] === 1'b0) begin
                fail("core reset: first access", "core-bound write after STATUS.CORE_RESET read 0 got ERROR");
                taken = 1'b1;
            end
            pairs = pairs + 1;
        end
        if (!taken) begin
            fail("core reset: first access", "no core-bound write taken after the core reset");
        end
    endtask

    // Once ready has fallen, a second beat still held is offered after the
    // reset and must be dropped as misaligned. A second beat taken at the
    // edge at which ready fell is lost with the first.
    task automatic expect_misaligned_after_reset();
        string held;
        repeat (core_reset_grace + 1) @(posedge clk_core);
        #(DRIVE_DELAY * 2);
        expect_drop_misaligned = 0;
        held = "no second beat held";
        if (ingress_busy && ingress_beat == 1) begin
            expect_drop_misaligned = 1;
            misaligned_irq_due = 1'b1;
            held = "second beat held for after the reset";
        end
        $display("core reset at cycle %0d: %s", core_reset_asserted_cycle, held);
    endtask

    // Asserted in the cycle after a first beat was taken, with the second
    // beat offered and held through the reset. Blocks in progress are lost.
    task automatic core_reset_between_beats();
        @(ingress_first_beat_taken);
        #(core_period_ns * 0.2 * 1ns);
        rst_core_n = 1'b0;
        core_reset_window = 1'b1;
        ingress_queue.delete();
        forget_pending();
        clear_expected_counters();
        expect_misaligned_after_reset();
    endtask

    task automatic core_reset_in_traffic();
        logic [31:0] value;
        logic [31:0] written;
        bit error;

        queue_small_blocks(10);
        wait_accepted(40, 5000);

        core_reset_between_beats();

        // bus during the core reset
        repeat (3) @(posedge clk_fabric);
        ahb_expect(REG_STATUS, 32'h1, "core reset: STATUS");
        ahb_expect_error(1'b0, REG_BLOCKS_DONE, 3'b010, "core reset: core-bound read");
        ahb_expect_error(1'b1, REG_TABLE_ADDR, 3'b010, "core reset: core-bound write");
        ahb_expect_error(1'b0, REG_ENGINE_BUSY + 12'h008, 3'b010, "core reset: ENGINE_BUSY read");
        ahb_expect_error(1'b0, REG_ENGINE_SYMBOLS + 12'h028, 3'b010, "core reset: ENGINE_SYMBOLS read");
        ahb_access(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR, 3'b010, value, error);
        if (!error) begin
            fail("core reset: CTRL.CLEAR", "a write with CLEAR is core-bound and must get ERROR in core reset");
        end
        ahb_write(REG_IRQ_ENABLE, IRQ_LATE);
        ahb_expect(REG_IRQ_ENABLE, IRQ_LATE, "core reset: fabric register");
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        ahb_expect(REG_CTRL, CTRL_ENABLE, "core reset: CTRL kept");

        // release while the bus keeps trying
        fork
            access_after_core_reset(written);
            begin
                repeat (20) @(posedge clk_core);
                release_core_reset();
            end
        join
        ahb_expect(REG_IDLE_TIMEOUT, written, "core reset: first write after the reset");
        ahb_write(REG_IDLE_TIMEOUT, 32'h0);
        ahb_expect(REG_STATUS, 32'h0, "core reset: STATUS after release");

        // the held second beat is taken and dropped
        wait_ingress_empty(1000);
        repeat (20) @(posedge clk_core);
        check_counters("core reset: counters after the reset");
        for (int engine = 0; engine < ENGINES; engine++) begin
            ahb_expect(REG_ENGINE_BUSY + 12'(8 * engine), 32'h0,
                       $sformatf("core reset: ENGINE_BUSY %0d after the reset", engine));
            ahb_expect(REG_ENGINE_SYMBOLS + 12'(8 * engine), 32'h0,
                       $sformatf("core reset: ENGINE_SYMBOLS %0d after the reset", engine));
        end
        engine_counts_base_symbols = ingress_symbols_accepted;
        engine_counts_base_cycle = core_cycle;
        engine_counts_known = 1'b1;

        // records are empty, so the same blocks decode again
        queue_small_blocks(10);
        wait_ingress_empty(10000);
        wait_expected(10000);
        expect_blocks_done = expect_blocks_done + scenario_tags.size();
        finish_checks("core reset in traffic", 32'h0);
    endtask

    task automatic fabric_reset_in_traffic();
        egress_ready_percent = 70;
        queue_small_blocks(11);
        wait_accepted(ingress_symbols_accepted + 50, 5000);
        assert_fabric_reset();
        @(posedge clk_fabric);
        enable_off_core_cycle = core_cycle;
        enable_on_core_cycle = -1;
        repeat (5) @(posedge clk_fabric);
        release_fabric_reset();

        // address phase in the first cycle after the reset
        ahb_write(REG_CTRL, CTRL_ENABLE);
        enable_on_core_cycle = core_cycle;
        ahb_expect(REG_CTRL, CTRL_ENABLE, "fabric reset: first write after the reset");
        ahb_expect(REG_IRQ_ENABLE, 32'h0, "fabric reset: IRQ_ENABLE");
        ahb_expect(REG_IRQ_STATUS, 32'h0, "fabric reset: IRQ_STATUS");
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);

        wait_ingress_empty(10000);
        wait_expected(10000);
        egress_ready_percent = 100;
        expect_blocks_done = expect_blocks_done + scenario_tags.size();
        finish_checks("fabric reset in traffic", 32'h0);
        enable_off_core_cycle = -1;
    endtask

    // The words written are the loaded ones, so a cut load leaves the tables
    // right unless a word is replayed elsewhere: TABLE_ADDR shows a replay,
    // and the blocks decoded at the end show a wrong word.
    task automatic table_load_cut_by_fabric_reset();
        int words_taken;
        logic [31:0] table_address;

        ahb_write(REG_CTRL, 32'h0);
        fork
            load_tables_unchecked();
            begin
                while (ahb_progress < 300) begin
                    @(posedge clk_fabric);
                end
                assert_fabric_reset();
                repeat (4) @(posedge clk_fabric);
                release_fabric_reset();
            end
        join
        if (!ahb_abandoned) begin
            fail("fabric reset in table load", "the load was not cut");
        end
        words_taken = 0;
        for (int index = 1; index < ahb_result_done.size(); index++) begin
            if (ahb_result_done[index] && !ahb_result_errors[index]) begin
                words_taken = words_taken + 1;
            end
        end
        repeat (200) @(posedge clk_core);
        ahb_read(REG_TABLE_ADDR, table_address);
        $display("fabric reset in table load: %0d words taken, TABLE_ADDR 0x%03h", words_taken, table_address);
        if (table_address !== 32'(words_taken) && table_address !== 32'(words_taken + 1)) begin
            fail("fabric reset in table load", $sformatf("TABLE_ADDR is 0x%03h after %0d words were taken",
                                                         table_address, words_taken));
        end
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
    endtask

    // The load stops at its first ERROR, as software does, so that no word
    // goes to the address that the core reset set back to 0.
    task automatic table_load_cut_by_core_reset();
        int words_taken;
        int errors;
        logic [31:0] table_address;

        ahb_write(REG_CTRL, 32'h0);
        ahb_stop_on_error = 1'b1;
        fork
            load_tables_unchecked();
            begin
                while (ahb_progress < 300) begin
                    @(posedge clk_fabric);
                end
                assert_core_reset();
                clear_expected_counters();
                repeat (30) @(posedge clk_core);
                release_core_reset();
            end
        join
        ahb_stop_on_error = 1'b0;
        words_taken = 0;
        errors = 0;
        for (int index = 1; index < ahb_result_done.size(); index++) begin
            if (ahb_result_done[index] && ahb_result_errors[index]) begin
                errors = errors + 1;
            end else if (ahb_result_done[index]) begin
                words_taken = words_taken + 1;
            end
        end
        if (errors != 1) begin
            fail("core reset in table load", $sformatf("%0d table writes ended with ERROR, one expected", errors));
        end
        wait_core_running(400);
        repeat (200) @(posedge clk_core);
        ahb_read(REG_TABLE_ADDR, table_address);
        $display("core reset in table load: %0d words taken before the ERROR, TABLE_ADDR 0x%03h", words_taken,
                 table_address);
        if (table_address !== 32'h0) begin
            fail("core reset in table load", $sformatf("TABLE_ADDR is 0x%03h after the core reset, 0 expected",
                                                       table_address));
        end
        ahb_write(REG_CTRL, CTRL_ENABLE);
    endtask

    // -----------------------------------------------------------------------
    // Bus reset during a core reset, and the two resets released apart
    // -----------------------------------------------------------------------

    // STATUS.CORE_RESET returns to 0 within this many clk_fabric cycles of
    // the release of rst_core_n, at the nominal periods
    localparam int          CORE_RESET_FABRIC_CYCLES = 7;
    localparam logic [31:0] RELEASE_TIMEOUT          = 32'h0000_1001;
    localparam int          RELEASE_TRANSFERS        = 6;
    localparam int          RELEASE_LEAD             = 6;

    // Strings are chosen with if rather than ?:, because Verilator pads
    // string literals of unequal length in a conditional with spaces.
    function automatic string transfer_name(input ahb_request_t request);
        string name;
        string kind;
        if (request.write) begin
            kind = "write of ";
        end else begin
            kind = "read of ";
        end
        case (request.address)
            REG_STATUS:       name = "STATUS";
            REG_IDLE_TIMEOUT: name = "IDLE_TIMEOUT";
            REG_TABLE_ADDR:   name = "TABLE_ADDR";
            REG_BLOCKS_DONE:  name = "BLOCKS_DONE";
            default:          name = $sformatf("0x%03h", request.address);
        endcase
        return {kind, name};
    endfunction

    function automatic string wait_text(input int waits);
        if (waits == 1) begin
            return "1 wait state";
        end
        return $sformatf("%0d wait states", waits);
    endfunction

    // response of one transfer of the last batch
    function automatic string response_text(input int index, input bit write);
        if (ahb_result_errors[index]) begin
            return {"ERROR after ", wait_text(ahb_result_waits[index] - 1)};
        end else if (write) begin
            return {"OKAY after ", wait_text(ahb_result_waits[index])};
        end
        return $sformatf("0x%08h with OKAY after %s", ahb_results[index], wait_text(ahb_result_waits[index]));
    endfunction

    // Core-bound transfers back to back once the core runs: each must get
    // OKAY and its own register's value.
    task automatic expect_own_responses(input logic [31:0] timeout, input string what);
        ahb_request_t requests [0:4];
        logic [31:0] due [0:4];
        requests[0] = make_request(1'b1, REG_IDLE_TIMEOUT, timeout);
        requests[1] = make_request(1'b0, REG_TABLE_ADDR, 32'h0);
        requests[2] = make_request(1'b0, REG_IDLE_TIMEOUT, 32'h0);
        requests[3] = make_request(1'b0, REG_BLOCKS_DONE, 32'h0);
        requests[4] = make_request(1'b1, REG_IDLE_TIMEOUT, 32'h0);
        due = '{32'h0, 32'h0, timeout, 32'(expect_blocks_done), 32'h0};
        ahb_requests.delete();
        foreach (requests[index]) begin
            ahb_requests.push_back(requests[index]);
        end
        ahb_run();
        foreach (requests[index]) begin
            if (requests[index].write && ahb_result_errors[index]) begin
                fail(what, $sformatf("%s after the core reset got ERROR", transfer_name(requests[index])));
            end else if (!requests[index].write && (ahb_result_errors[index] || ahb_results[index] !== due[index])) begin
                fail(what, $sformatf("%s after the core reset returned %s, 0x%08h with OKAY expected",
                                     transfer_name(requests[index]), response_text(index, 1'b0), due[index]));
            end
        end
    endtask

    // The core is held in reset through a bus reset. In the first cycle
    // after the bus reset STATUS must read 0x1 without a wait state, and a
    // core-bound transfer must get ERROR without a wait state before it.
    task automatic bus_reset_in_core_reset(input int try_index, input int core_cycles, input int bus_cycles,
                                           input bit status_first, input bit core_write);
        ahb_request_t core_request;
        int status_index;
        int core_index;
        string what;

        if (status_first) begin
            what = $sformatf("bus reset in a core reset, try %0d, STATUS first", try_index);
        end else begin
            what = $sformatf("bus reset in a core reset, try %0d, core-bound transfer first", try_index);
        end
        if (core_write) begin
            core_request = make_request(1'b1, REG_IDLE_TIMEOUT, 32'h0);
        end else begin
            core_request = make_request(1'b0, REG_BLOCKS_DONE, 32'h0);
        end
        status_index = status_first ? 0 : 1;
        core_index = 1 - status_index;

        assert_core_reset();
        clear_expected_counters();
        repeat (core_cycles) @(posedge clk_core);
        assert_fabric_reset();
        repeat (bus_cycles - 1) @(posedge clk_fabric);
        #(DRIVE_DELAY);

        // both transfers from the first cycle after the bus reset
        ahb_requests.delete();
        if (status_first) begin
            ahb_requests.push_back(make_request(1'b0, REG_STATUS, 32'h0));
            ahb_requests.push_back(core_request);
        end else begin
            ahb_requests.push_back(core_request);
            ahb_requests.push_back(make_request(1'b0, REG_STATUS, 32'h0));
        end
        ahb_release_fabric_reset = 1'b1;
        ahb_run();
        if (ahb_result_errors[status_index] || ahb_result_waits[status_index] != 0
            || ahb_results[status_index] !== 32'h1) begin
            fail(what, $sformatf("read of STATUS returned %s, 0x00000001 with OKAY and no wait state expected",
                                 response_text(status_index, 1'b0)));
        end
        if (!ahb_result_errors[core_index] || ahb_result_waits[core_index] != 1) begin
            fail(what, $sformatf("%s ended with %s, ERROR with no wait state expected",
                                 transfer_name(core_request), response_text(core_index, core_write)));
        end

        release_core_reset();
        wait_core_running(400);
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        ahb_write(REG_CTRL, CTRL_ENABLE);
        expect_own_responses(32'h100 + 32'(try_index), what);
    endtask

    int    release_writes_taken;
    int    release_writes_refused;
    int    release_turns;
    string release_taken_offsets;

    // Both resets asserted, then rst_core_n released offset before
    // ahb_hresetn, which rises with the address phase of a write of
    // IDLE_TIMEOUT, followed back to back by five core-bound reads. ERROR
    // comes without a wait state and only while STATUS.CORE_RESET is 1, so
    // never after an OKAY and never once it must have fallen. An OKAY read
    // returns its own register, with the write applied exactly when it got
    // OKAY.
    task automatic resets_released_apart(input int try_index, input realtime offset, input int slot);
        ahb_request_t requests [0:RELEASE_TRANSFERS-1];
        logic [31:0] due [0:RELEASE_TRANSFERS-1];
        logic [31:0] timeout;
        realtime start;
        realtime core_release;
        realtime address_delay;
        bit okay_seen;
        bit error_seen;
        string what;
        string name;

        what = $sformatf("resets released %0.1f ns apart, try %0d", offset / 1ns, try_index);
        requests[0] = make_request(1'b1, REG_IDLE_TIMEOUT, RELEASE_TIMEOUT);
        requests[1] = make_request(1'b0, REG_IDLE_TIMEOUT, 32'h0);
        requests[2] = make_request(1'b0, REG_TABLE_ADDR, 32'h0);
        requests[3] = make_request(1'b0, REG_IDLE_TIMEOUT, 32'h0);
        requests[4] = make_request(1'b0, REG_BLOCKS_DONE, 32'h0);
        requests[5] = make_request(1'b0, REG_TABLE_ADDR, 32'h0);

        assert_core_reset();
        assert_fabric_reset();
        clear_expected_counters();
        repeat (4) @(posedge clk_fabric);

        // core reset released, bus reset released RELEASE_LEAD edges on
        wait_core_phase(slot);
        start = $realtime;
        core_release = start + RELEASE_LEAD * fabric_period_ns * 1ns + DRIVE_DELAY - offset;
        #(core_release - $realtime);
        rst_core_n = 1'b1;
        if ($realtime < start + (RELEASE_LEAD - 1) * fabric_period_ns * 1ns + DRIVE_DELAY) begin
            #(start + (RELEASE_LEAD - 1) * fabric_period_ns * 1ns + DRIVE_DELAY - $realtime);
        end
        ahb_requests.delete();
        foreach (requests[index]) begin
            ahb_requests.push_back(requests[index]);
        end
        ahb_release_fabric_reset = 1'b1;
        ahb_run();
        core_reset_window = 1'b0;

        timeout = ahb_result_errors[0] ? 32'h0 : RELEASE_TIMEOUT;
        due = '{32'h0, timeout, 32'h0, timeout, 32'h0, 32'h0};
        if (ahb_result_errors[0]) begin
            release_writes_refused = release_writes_refused + 1;
        end else begin
            release_writes_taken = release_writes_taken + 1;
            release_taken_offsets = {release_taken_offsets, $sformatf(" %0.1f", offset / 1ns)};
        end
        okay_seen = 1'b0;
        error_seen = 1'b0;
        foreach (requests[index]) begin
            name = transfer_name(requests[index]);
            address_delay = ahb_result_address_times[index] - core_release;
            if (ahb_result_errors[index]) begin
                error_seen = 1'b1;
                if (ahb_result_waits[index] != 1) begin
                    fail(what, $sformatf("%s ended with %s, ERROR with no wait state expected", name,
                                         response_text(index, requests[index].write)));
                end else if (okay_seen) begin
                    fail(what, $sformatf("%s got ERROR after an earlier core-bound transfer got OKAY", name));
                end else if (nominal_clocks && address_delay > CORE_RESET_FABRIC_CYCLES * fabric_period_ns * 1ns) begin
                    fail(what, $sformatf("%s got ERROR with its address phase %0.3f ns after rst_core_n rose", name,
                                         address_delay / 1ns));
                end
            end else begin
                release_turns = release_turns + int'(error_seen && !okay_seen);
                okay_seen = 1'b1;
                if (!requests[index].write && ahb_results[index] !== due[index]) begin
                    fail(what, $sformatf("%s returned %s, 0x%08h expected", name,
                                         response_text(index, 1'b0), due[index]));
                end
            end
        end
    endtask

    // Bus reset in a core reset: twelve tries at 10 to 30 clk_core cycles
    // into the core reset, with three to seven cycles of bus reset, each
    // order and each kind of core-bound transfer. Resets released apart:
    // offsets of 1.6 to 7.1 ns in steps of 0.1 ns, spread over the sixteen
    // phases, so that the write's address phase ends 4.0 to 9.5 ns after
    // rst_core_n rises, then eight offsets of 7.5 to 14.5 ns, at which the
    // write can be taken.
    task automatic resets_in_first_bus_cycle();
        for (int try_index = 0; try_index < 12; try_index++) begin
            bus_reset_in_core_reset(try_index, 10 + 20 * try_index / 11, 3 + try_index % 5, try_index % 2 == 0,
                                    try_index % 4 >= 2);
        end

        // offset sweep
        release_writes_taken = 0;
        release_writes_refused = 0;
        release_turns = 0;
        release_taken_offsets = "";
        for (int try_index = 0; try_index < 64; try_index++) begin
            if (try_index < 56) begin
                resets_released_apart(try_index, (1.6 + 0.1 * try_index) * 1ns, (5 * try_index) % 16);
            end else begin
                resets_released_apart(try_index, (7.5 + 1.0 * (try_index - 56)) * 1ns, (5 * try_index) % 16);
            end
        end
        $display("resets released apart: write taken in %0d tries (offsets%s ns) and refused in %0d, ERROR then OKAY in %0d",
                 release_writes_taken, release_taken_offsets, release_writes_refused, release_turns);
        if (release_turns == 0 || release_writes_taken == 0 || release_writes_refused == 0) begin
            fail("resets released apart", {"the tries did not give both outcomes of the write and an ERROR ",
                                           "followed by an OKAY, so the case is void"});
        end

        ahb_write(REG_IDLE_TIMEOUT, 32'h0);
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        clear_all_counters("resets in the first bus cycle");
    endtask

    task automatic run_resets();
        watchdog_cycles = 150000;
        load_scenario("small");
        start_run();
        resets_in_first_bus_cycle();
        core_reset_in_traffic();
        fabric_reset_in_traffic();
        table_load_cut_by_fabric_reset();
        table_load_cut_by_core_reset();

        // decoding after every reset
        queue_small_blocks(12);
        wait_ingress_empty(10000);
        wait_expected(10000);
        expect_blocks_done = expect_blocks_done + scenario_tags.size();
        finish_checks("resets: final blocks", 32'h0);

        // A second beat alone, then a first beat of another flow alone,
        // followed by a whole block: both lone beats are dropped and bind
        // nothing.
        queue_lone_beat(tag_first_line[scenario_tags[1]], {5'd7, 8'd1}, BEATS_SECOND);
        queue_lone_beat(tag_first_line[scenario_tags[1]], {5'd8, 8'd1}, BEATS_FIRST);
        queue_block_part(scenario_tags[1], {5'd9, 8'd1}, 0, block_length(scenario_tags[1]) - 1, 0);
        expect_block(scenario_tags[1], {5'd9, 8'd1});
        wait_ingress_empty(4000);
        wait_expected(10000);
        expect_drop_misaligned = expect_drop_misaligned + 2;
        misaligned_irq_due = 1'b1;
        expect_blocks_done = expect_blocks_done + 1;
        finish_checks("resets: ingress alignment", 32'h0);
    endtask

    // -----------------------------------------------------------------------
    // Run: tableload
    // -----------------------------------------------------------------------

    // table V0, each word XORed with a pattern
    task automatic load_table_v0(input logic [31:0] pattern);
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_ADDR, 32'h0));
        for (int word = 0; word < 256; word++) begin
            ahb_requests.push_back(make_request(1'b1, REG_TABLE_DATA, table_words[word] ^ pattern));
        end
        ahb_run();
        for (int index = 0; index <= 256; index++) begin
            if (ahb_result_errors[index]) begin
                fail("table load", $sformatf("transfer %0d of the load of table V0 got ERROR", index));
                break;
            end
        end
    endtask

    task automatic run_tableload();
        logic [31:0] value;
        logic [12:0] tag;
        bit error;
        watchdog_cycles = 150000;
        load_scenario("hdpc");
        start_run();

        // access rules of the slave
        ahb_write(REG_ID, 32'h0);
        ahb_expect(REG_ID, ID_VALUE, "tableload: write to ID ignored");
        ahb_expect_error(1'b0, REG_ID, 3'b000, "tableload: byte read");
        ahb_expect_error(1'b1, REG_IRQ_ENABLE, 3'b001, "tableload: halfword write");
        ahb_expect_error(1'b1, REG_TABLE_DATA, 3'b000, "tableload: byte write to a core register");
        ahb_expect_error(1'b0, 12'h002, 3'b010, "tableload: unaligned address");
        ahb_expect_error(1'b0, 12'h034, 3'b010, "tableload: unmapped 0x034");
        ahb_expect_error(1'b1, 12'h03C, 3'b010, "tableload: unmapped 0x03C");
        ahb_expect_error(1'b0, 12'h058, 3'b010, "tableload: unmapped 0x058");
        ahb_expect_error(1'b1, 12'h05C, 3'b010, "tableload: unmapped 0x05C");
        ahb_expect_error(1'b0, 12'h090, 3'b010, "tableload: unmapped 0x090");
        ahb_expect_error(1'b0, REG_ENGINE_BUSY + 12'h002, 3'b010, "tableload: unaligned ENGINE_BUSY");
        ahb_expect_error(1'b0, 12'hFFC, 3'b010, "tableload: unmapped 0xFFC");
        ahb_expect(REG_TABLE_ADDR, 32'h0, "tableload: no effect of a refused write");
        ahb_expect(REG_TABLE_DATA, 32'h0, "tableload: TABLE_DATA reads 0");
        ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, "tableload: IRQ_ENABLE width");
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        ahb_write(REG_CTRL, 32'hFFFF_FFFD);
        ahb_expect(REG_CTRL, CTRL_ENABLE, "tableload: CTRL width");
        ahb_write(REG_IDLE_TIMEOUT, 32'h0000_1234);
        ahb_expect(REG_IDLE_TIMEOUT, 32'h0000_1234, "tableload: IDLE_TIMEOUT");
        ahb_write(REG_IDLE_TIMEOUT, 32'h0);
        ahb_write(REG_BLOCKS_DONE, 32'h55);
        ahb_expect(REG_BLOCKS_DONE, 32'h0, "tableload: write to a counter ignored");

        // address register, masking and wrap
        ahb_write(REG_TABLE_ADDR, 32'h2A5);
        ahb_expect(REG_TABLE_ADDR, 32'h2A5, "tableload: TABLE_ADDR");
        ahb_write(REG_TABLE_ADDR, 32'hFFFF_FFFF);
        ahb_expect(REG_TABLE_ADDR, 32'h3FF, "tableload: TABLE_ADDR width");
        ahb_write(REG_TABLE_ADDR, 32'h3FE);
        ahb_write(REG_TABLE_DATA, table_words[32'h3FE]);
        ahb_write(REG_TABLE_DATA, table_words[32'h3FF]);
        ahb_write(REG_TABLE_DATA, table_words[32'h000]);
        ahb_write(REG_TABLE_DATA, table_words[32'h001]);
        ahb_expect(REG_TABLE_ADDR, 32'h002, "tableload: TABLE_ADDR wraps");

        // a BUSY transfer has no effect, a SEQ transfer is taken
        ahb_write_typed(2'b01, REG_TABLE_DATA, table_words[32'h002], error);
        if (error) begin
            fail("tableload: BUSY transfer", "BUSY transfer got ERROR");
        end
        ahb_expect(REG_TABLE_ADDR, 32'h002, "tableload: BUSY transfer has no effect");
        ahb_write_typed(2'b11, REG_TABLE_DATA, table_words[32'h002], error);
        if (error) begin
            fail("tableload: SEQ transfer", "SEQ transfer got ERROR");
        end
        ahb_expect(REG_TABLE_ADDR, 32'h003, "tableload: SEQ transfer taken");

        // table V2 alone, after a load of wrong words into it
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_ADDR, 32'h200));
        for (int word = 32'h200; word < 32'h300; word++) begin
            ahb_requests.push_back(make_request(1'b1, REG_TABLE_DATA, ~table_words[word]));
        end
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_ADDR, 32'h200));
        for (int word = 32'h200; word < 32'h300; word++) begin
            ahb_requests.push_back(make_request(1'b1, REG_TABLE_DATA, table_words[word]));
        end
        ahb_run();
        ahb_expect(REG_TABLE_ADDR, 32'h300, "tableload: TABLE_ADDR after table V2");
        ahb_expect(REG_STATUS, 32'h0, "tableload: STATUS after the loads");

        // decoding with those tables
        expect_block(scenario_tags[0], scenario_tags[0]);
        expect_block(scenario_tags[1], scenario_tags[1]);
        queue_block_part(scenario_tags[0], scenario_tags[0], 0, block_length(scenario_tags[0]) - 1, 0);
        queue_block_part(scenario_tags[1], scenario_tags[1], 0, block_length(scenario_tags[1]) - 1, 0);

        // CTRL.ENABLE cleared in traffic: no first beat from the next symbol
        // boundary, within four cycles
        wait_accepted(ingress_symbols_accepted + 10, 4000);
        ahb_write(REG_CTRL, 32'h0);
        enable_off_core_cycle = core_cycle;
        enable_on_core_cycle = -1;
        repeat (200) @(posedge clk_core);
        ahb_write(REG_CTRL, CTRL_ENABLE);
        enable_on_core_cycle = core_cycle;
        wait_ingress_empty(10000);
        enable_off_core_cycle = -1;
        wait_expected(10000);
        expect_blocks_done = 2;
        repeat (64) @(posedge clk_core);
        check_counters("tableload: after the partial loads");

        // engine counters are read-only
        poll_engines(STATE_IDLE, ENGINES, 4000, "tableload: engines idle before CTRL.CLEAR");
        check_engine_counters("tableload: engine counters", busy_sum, symbols_sum);
        begin
            logic [31:0] busy;
            logic [31:0] symbols;
            ahb_read(REG_ENGINE_BUSY + 12'h008, busy);
            ahb_read(REG_ENGINE_SYMBOLS + 12'h008, symbols);
            ahb_write(REG_ENGINE_BUSY + 12'h008, ~busy);
            ahb_write(REG_ENGINE_SYMBOLS + 12'h008, ~symbols);
            ahb_expect(REG_ENGINE_BUSY + 12'h008, busy, "tableload: write to ENGINE_BUSY 1 ignored");
            ahb_expect(REG_ENGINE_SYMBOLS + 12'h008, symbols, "tableload: write to ENGINE_SYMBOLS 1 ignored");
            if (symbols_sum == 0) begin
                fail("tableload: engine counters", "no ENGINE_SYMBOLS counted after two blocks");
            end
        end

        // clear of every counter
        clear_all_counters("tableload");
        ahb_expect(REG_CTRL, CTRL_ENABLE, "tableload: CLEAR reads 0");

        // table V0 loaded again with the same words while two blocks decode
        for (int index = 2; index < 4; index++) begin
            tag = scenario_tags[index];
            expect_block(tag, tag);
        end
        clear_lanes();
        add_to_lane(0, scenario_tags[2], scenario_tags[2]);
        add_to_lane(1, scenario_tags[3], scenario_tags[3]);
        queue_lanes(0);
        wait_accepted(ingress_symbols_accepted + 20, 4000);
        load_table_v0(32'h0);
        wait_ingress_empty(20000);
        wait_expected(20000);
        expect_blocks_done = 2;

        // other words while a block decodes: its result is undefined, but it
        // must complete or fail
        ahb_write(REG_IDLE_TIMEOUT, 32'd3000);
        tag = {5'd20, 8'd1};
        tag_unchecked[tag] = 1'b1;
        queue_block_part(scenario_tags[3], tag, 0, block_length(scenario_tags[3]) - 1, 0);
        wait_accepted(ingress_symbols_accepted + 30, 4000);
        load_table_v0(32'h5A5A_0F0F);
        wait_ingress_empty(20000);
        poll_engines(STATE_IDLE, ENGINES, 20000, "tableload: block under a changing table ends");
        begin
            logic [31:0] done;
            logic [31:0] failed;
            ahb_read(REG_BLOCKS_DONE, done);
            ahb_read(REG_BLOCKS_FAILED, failed);
            if (done + failed != 32'(expect_blocks_done + 1)) begin
                fail("tableload: load while decoding", $sformatf("BLOCKS_DONE %0d and BLOCKS_FAILED %0d, one more block expected",
                                                                 done, failed));
            end
            expect_blocks_done = int'(done);
            expect_blocks_failed = int'(failed);
        end
        ahb_write(REG_IDLE_TIMEOUT, 32'h0);

        // software's order: disabled and idle, load, read back, enable
        ahb_write(REG_CTRL, 32'h0);
        expect_engines_idle("tableload: engines idle before the load");
        load_table_v0(32'h0);
        ahb_expect(REG_TABLE_ADDR, 32'h100, "tableload: TABLE_ADDR after table V0");
        ahb_expect(REG_STATUS, 32'h0, "tableload: STATUS after the last load");
        ahb_write(REG_CTRL, CTRL_ENABLE);
        tag = {5'd21, 8'd1};
        expect_block(scenario_tags[3], tag);
        queue_block_part(scenario_tags[3], tag, 0, block_length(scenario_tags[3]) - 1, 0);
        wait_ingress_empty(20000);
        wait_expected(20000);
        expect_blocks_done = expect_blocks_done + 1;
        finish_checks("tableload", expect_blocks_failed > 0 ? IRQ_FAILED : 32'h0);
    endtask

    // -----------------------------------------------------------------------
    // Run: passthrough
    // -----------------------------------------------------------------------

    task automatic run_passthrough();
        int beats_before;
        watchdog_cycles = 60000;
        passthrough_valid_percent = 70;
        load_scenario("small");
        start_run();

        // Core reset in scan_mode, where rst_core_n acts without the
        // synchronizer, so sym_in_ready is checked up to the release only.
        scan_mode = 1'b1;
        assert_core_reset();
        repeat (10) @(posedge clk_core);
        @(posedge clk_core);
        #(core_period_ns * 0.3 * 1ns);
        rst_core_n = 1'b1;
        core_reset_window = 1'b0;
        repeat (3) @(posedge clk_core);
        scan_mode = 1'b0;
        wait_core_running(400);
        ahb_expect(REG_TABLE_ADDR, 32'h0, "passthrough: TABLE_ADDR after a core reset in scan_mode");
        clear_all_counters("passthrough: after a core reset in scan_mode");

        expect_scenario();
        queue_scenario(0, stimulus_count - 1);

        // core reset alone, with symbols moving
        wait_accepted(30, 4000);
        core_reset_between_beats();
        repeat (17) @(posedge clk_core);
        release_core_reset();
        wait_core_running(400);
        wait_ingress_empty(1000);

        // fabric reset alone
        repeat (300) @(posedge clk_core);
        assert_fabric_reset();
        repeat (5) @(posedge clk_fabric);
        release_fabric_reset();
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        ahb_write(REG_CTRL, CTRL_ENABLE);

        // Core reset between the two beats of a recovered symbol: the egress
        // takes a first beat and then stops. Afterwards the first beat must
        // be a first beat, and nothing of the lost blocks may appear.
        queue_small_blocks(20);
        wait_ingress_empty(4000);
        @(egress_first_beat_taken);
        egress_ready_percent = 0;
        repeat (2) @(posedge clk_core);
        if (!egress_have_first) begin
            fail("passthrough", "the recovered symbol to be cut was completed before the reset");
        end
        #(core_period_ns * 0.2 * 1ns);
        rst_core_n = 1'b0;
        core_reset_window = 1'b1;
        forget_pending();
        clear_expected_counters();
        repeat (12) @(posedge clk_core);
        release_core_reset();
        egress_ready_percent = 100;
        wait_core_running(400);

        // both stages carry every beat through the resets
        beats_before = passthrough_beats;
        repeat (1000) @(posedge clk_core);
        if (passthrough_beats - beats_before < 500) begin
            fail("passthrough", $sformatf("only %0d beats checked in 1000 cycles", passthrough_beats - beats_before));
        end
        finish_checks("passthrough", 32'h0);
    endtask

    // -----------------------------------------------------------------------
    // Run: ready
    // -----------------------------------------------------------------------

    // sym_in_ready may change only at a rising edge of clk_core, also when
    // rst_core_n is asserted or released between edges.
    bit ready_edge_checks = 1'b0;
    int ready_changes = 0;

    always @(sym_in_ready) begin
        if (ready_edge_checks && core_cycle >= 2) begin
            ready_changes = ready_changes + 1;
            if ($realtime != core_rise_time) begin
                fail("ready at an edge", $sformatf("sym_in_ready changed to %b %0.3f ns after the clk_core rising edge, rst_core_n %b",
                                                   sym_in_ready, $realtime - core_rise_time, rst_core_n));
            end
        end
    end

    // A core reset asserted and released at the given fractions of a
    // clk_core cycle while symbols stream. With hold_second the reset falls
    // between the two beats of a symbol while the second is not yet offered.
    // The beats taken up to the edge at which ready falls are lost with the
    // blocks in progress, a held second beat is dropped as misaligned, and
    // the same blocks decode again afterwards.
    task automatic core_reset_at_phase(input real assert_phase, input real release_phase, input bit hold_second,
                                       input int sbn, input string what);
        longint taken_before;

        queue_small_blocks(sbn);
        wait_accepted(ingress_symbols_accepted + 20, 5000);
        if (hold_second) begin
            ingress_hold_second = 1'b1;
            @(ingress_first_beat_taken);
        end
        @(posedge clk_core);
        #(core_period_ns * assert_phase * 1ns);
        rst_core_n = 1'b0;
        core_reset_window = 1'b1;
        taken_before = ingress_beats_accepted;
        ingress_queue.delete();
        forget_pending();
        clear_expected_counters();
        expect_misaligned_after_reset();
        $display("%s: beats taken after the assertion of rst_core_n: %0d", what, ingress_beats_accepted - taken_before);

        repeat (12) @(posedge clk_core);
        #(core_period_ns * release_phase * 1ns);
        rst_core_n = 1'b1;
        @(posedge clk_core);
        @(posedge clk_core);
        core_reset_window = 1'b0;

        // A whole symbol offered before the reset and not yet taken is taken
        // after it and forwarded, so the engine counters start here.
        engine_counts_base_symbols = ingress_symbols_accepted;
        engine_counts_base_cycle = core_cycle;
        engine_counts_known = 1'b1;
        wait_core_running(400);
        ingress_hold_second = 1'b0;

        wait_ingress_empty(1000);
        repeat (20) @(posedge clk_core);
        check_counters({what, ": counters after the reset"});

        queue_small_blocks(sbn);
        wait_ingress_empty(10000);
        wait_expected(10000);
        expect_blocks_done = expect_blocks_done + scenario_tags.size();
        finish_checks(what, 32'h0);
    endtask

    task automatic run_ready();
        watchdog_cycles = 100000;
        ready_edge_checks = 1'b1;
        load_scenario("small");
        start_run();
        core_reset_at_phase(0.2, 0.3, 1'b0, 30, "ready: reset at 20% of a cycle");
        core_reset_at_phase(0.45, 0.85, 1'b1, 31, "ready: reset at 45% with a second beat held");
        core_reset_at_phase(0.7, 0.6, 1'b0, 32, "ready: reset at 70% of a cycle");
        core_reset_at_phase(0.97, 0.05, 1'b0, 33, "ready: reset 3% before an edge");
        $display("ready: sym_in_ready changed %0d times", ready_changes);
    endtask

    // -----------------------------------------------------------------------
    // Run: misaligned_irq
    // -----------------------------------------------------------------------

    // The count of a dropped beat may follow its transfer by the
    // dispatcher's pipeline, taken as 16 cycles as for the late drops.
    localparam int DROP_PIPELINE = 16;

    int          lone_line;
    logic [12:0] lone_tag;

    // latest time at which ahb_irq, with only bit 3 enabled, shows the bit
    // set by a beat taken at the given time
    function automatic realtime misaligned_limit(input realtime beat_time);
        return beat_time + DROP_PIPELINE * core_period_ns + (IRQ_DELAY_LIMIT + 1.5) * fabric_period_ns;
    endfunction

    // ahb_irq high again within this time of its last high sample, while
    // misaligned beats are taken in every cycle and the bit is cleared
    bit      irq_gap_checks = 1'b0;
    realtime irq_gap_limit;

    always @(negedge clk_fabric) begin
        if (irq_gap_checks && $realtime - irq_high_time > irq_gap_limit) begin
            fail("misaligned stream: set again after a clear",
                 $sformatf("ahb_irq low for %0.2f ns with misaligned beats in every cycle, limit %0.2f ns",
                           $realtime - irq_high_time, irq_gap_limit));
            irq_gap_checks = 1'b0;
        end
    end

    // ahb_irq held at one level: through a core reset with the bit set, or
    // after a clear until the next second beat alone is taken (-1: no end)
    bit     irq_hold_checks = 1'b0;
    logic   irq_hold_level;
    longint irq_hold_beats;
    string  irq_hold_what;

    always @(negedge clk_fabric) begin
        if (irq_hold_checks && (irq_hold_beats < 0 || lone_seconds_accepted == irq_hold_beats)
            && ahb_irq !== irq_hold_level) begin
            fail(irq_hold_what, $sformatf("ahb_irq is %b, held at %b expected", ahb_irq, irq_hold_level));
            irq_hold_checks = 1'b0;
        end
    end

    task automatic hold_irq(input logic level, input bit until_beat, input string what);
        irq_hold_level = level;
        irq_hold_beats = until_beat ? lone_seconds_accepted : -1;
        irq_hold_what = what;
        irq_hold_checks = 1'b1;
    endtask

    // until every beat alone taken so far has had its time to set the bit
    task automatic wait_misaligned_settled();
        while ($realtime < misaligned_limit(lone_first_time > lone_second_time ? lone_first_time : lone_second_time)) begin
            @(negedge clk_fabric);
        end
    endtask

    task automatic queue_lone_stream(input int beats);
        for (int index = 0; index < beats; index++) begin
            queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
        end
    endtask

    // write 1 to MISALIGNED, then ahb_irq low one cycle later
    task automatic clear_misaligned(input string what);
        ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        if (ahb_irq !== 1'b0) begin
            fail(what, "ahb_irq still 1 one cycle after MISALIGNED was cleared");
        end
        ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the clear"});
        misaligned_irq_due = 1'b0;
    endtask

    task automatic expect_irq_rise(input realtime beat_time, input int rises_before, input string what);
        realtime limit;
        limit = misaligned_limit(beat_time);
        while (irq_rises == rises_before && $realtime < limit + 10 * fabric_period_ns) begin
            @(negedge clk_fabric);
        end
        if (irq_rises == rises_before) begin
            fail(what, $sformatf("ahb_irq did not rise for a misaligned beat taken at %0.3f ns", beat_time));
        end else if (irq_rise_time > limit || irq_rise_time < beat_time) begin
            fail(what, $sformatf("ahb_irq rose %0.2f ns after the misaligned beat, limit %0.2f ns",
                                 irq_rise_time - beat_time, limit - beat_time));
        end else begin
            $display("%s: ahb_irq rose %0.2f ns after the beat (limit %0.2f ns)", what, irq_rise_time - beat_time,
                     limit - beat_time);
        end
    endtask

    // The ingress drops a second beat that comes alone. The dispatcher drops
    // a first beat followed by another first beat, so the event follows the
    // second of them.
    task automatic misaligned_alone(input bit from_dispatcher, input string what);
        int rises_before;
        longint firsts_before;
        longint seconds_before;
        realtime beat_time;
        rises_before = irq_rises;
        firsts_before = lone_firsts_accepted;
        seconds_before = lone_seconds_accepted;
        if (from_dispatcher) begin
            queue_lone_beat(lone_line, lone_tag, BEATS_FIRST);
            queue_lone_beat(lone_line, lone_tag, BEATS_FIRST);
            queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
            wait (lone_firsts_accepted == firsts_before + 2);
            beat_time = lone_first_time;
        end else begin
            queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
            wait (lone_seconds_accepted == seconds_before + 1);
            beat_time = lone_second_time;
        end
        expect_drop_misaligned = expect_drop_misaligned + 1;
        expect_irq_rise(beat_time, rises_before, what);
        wait_ingress_empty(1000);
        wait_misaligned_settled();
        ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": IRQ_STATUS"});
        clear_misaligned(what);
    endtask

    task automatic irq_follows(input logic [31:0] enable, input logic level, input string what);
        ahb_write(REG_IRQ_ENABLE, enable);
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        if (ahb_irq !== level) begin
            fail(what, $sformatf("ahb_irq is %b one cycle after IRQ_ENABLE was written with 0x%01h, %b expected",
                                 ahb_irq, enable, level));
        end
        ahb_expect(REG_IRQ_ENABLE, enable, {what, ": IRQ_ENABLE read back"});
    endtask

    // With bit 3 off the event sets the bit and leaves ahb_irq low. Bit 3
    // then drives ahb_irq alone, whatever the other enable bits are.
    task automatic misaligned_enable_bit(input string what);
        int rises_before;
        longint seconds_before;
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_MISALIGNED);
        rises_before = irq_rises;
        seconds_before = lone_seconds_accepted;
        queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
        wait (lone_seconds_accepted == seconds_before + 1);
        expect_drop_misaligned = expect_drop_misaligned + 1;
        while ($realtime < misaligned_limit(lone_second_time) + 2 * fabric_period_ns) begin
            @(negedge clk_fabric);
        end
        if (irq_rises != rises_before) begin
            fail(what, "ahb_irq rose for a misaligned beat with IRQ_ENABLE bit 3 off");
        end
        ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": IRQ_STATUS set with bit 3 masked"});

        // a write of 0 to the bit leaves it set
        ahb_write(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_MISALIGNED);
        ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": IRQ_STATUS after a write of 0 to bit 3"});

        irq_follows(IRQ_MISALIGNED, 1'b1, {what, ": bit 3 alone"});
        irq_follows(32'h0, 1'b0, {what, ": none"});
        irq_follows(IRQ_ALL, 1'b1, {what, ": all"});
        irq_follows(IRQ_ALL & ~IRQ_MISALIGNED, 1'b0, {what, ": bits 2:0"});
        irq_follows(IRQ_MISALIGNED, 1'b1, {what, ": bit 3 again"});
        clear_misaligned(what);
    endtask

    // A first beat, a whole symbol and a second beat alone, behind whole
    // symbols that make the dispatcher wait, with the gaps swept so that
    // the dispatcher's drop of the first beat and the ingress's drop of the
    // last come as close as the ports allow. Each pattern adds 2 to
    // DROP_MISALIGNED and must set the bit.
    task automatic misaligned_both_sources(input string what);
        int rises_before;
        longint firsts_before;
        realtime beat_time;
        string pattern;
        int first_gaps [3] = '{0, 1, 20};
        for (int whole = 0; whole <= 2; whole += 2) begin
            foreach (first_gaps[gap_index]) begin
                for (int gap_second = 0; gap_second <= 2; gap_second += 2) begin
                    for (int gap_lone = 0; gap_lone <= 2; gap_lone += 2) begin
                        pattern = $sformatf("%s, %0d whole symbols ahead, gaps %0d %0d %0d", what, whole,
                                            first_gaps[gap_index], gap_second, gap_lone);
                        rises_before = irq_rises;
                        firsts_before = lone_firsts_accepted;
                        for (int index = 0; index < whole; index++) begin
                            ingress_queue.push_back({BEATS_FIRST, lone_tag, 16'(lone_line), 16'h0});
                            ingress_queue.push_back({BEATS_SECOND, lone_tag, 16'(lone_line), 16'h0});
                        end
                        ingress_queue.push_back({BEATS_FIRST, lone_tag, 16'(lone_line), 16'h0});
                        ingress_queue.push_back({BEATS_FIRST, lone_tag, 16'(lone_line), 16'(first_gaps[gap_index])});
                        ingress_queue.push_back({BEATS_SECOND, lone_tag, 16'(lone_line), 16'(gap_second)});
                        ingress_queue.push_back({BEATS_SECOND, lone_tag, 16'(lone_line), 16'(gap_lone)});
                        wait (lone_firsts_accepted == firsts_before + whole + 2);
                        beat_time = lone_first_time;
                        expect_drop_misaligned = expect_drop_misaligned + 2;
                        expect_irq_rise(beat_time, rises_before, pattern);
                        wait_ingress_empty(1000);
                        wait_misaligned_settled();
                        clear_misaligned(pattern);
                    end
                end
            end
        end
        check_counters({what, ": counters"});
    endtask

    // One second beat alone while MISALIGNED is written with 1 in every
    // fabric cycle, so that its event meets a clear
    task automatic misaligned_under_clears(input string what);
        int rises_before;
        longint seconds_before;
        realtime burst_end;
        rises_before = irq_rises;
        seconds_before = lone_seconds_accepted;
        ahb_requests.delete();
        for (int index = 0; index < 80; index++) begin
            ahb_requests.push_back(make_request(1'b1, REG_IRQ_STATUS, IRQ_MISALIGNED));
        end
        fork
            ahb_run();
            begin
                repeat (10) @(posedge clk_fabric);
                queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
            end
        join
        burst_end = $realtime;
        expect_drop_misaligned = expect_drop_misaligned + 1;
        if (lone_seconds_accepted != seconds_before + 1 || burst_end < misaligned_limit(lone_second_time)) begin
            fail(what, "the burst of clears ended too soon after the beat, so the test is void");
        end
        if (irq_rises == rises_before) begin
            fail(what, "ahb_irq never rose, so the event was lost to a clear in its cycle");
        end
        ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the burst"});
    endtask

    // Second beats alone in every clk_core cycle, cleared one write at a
    // time and then by a burst of clears
    task automatic misaligned_stream(input int beats, input string what);
        int rises_before;
        longint seconds_before;
        longint first_cycle;
        logic [31:0] status;
        rises_before = irq_rises;
        seconds_before = lone_seconds_accepted;
        queue_lone_stream(beats);
        wait (lone_seconds_accepted == seconds_before + 1);
        first_cycle = lone_second_cycle;
        expect_irq_rise(lone_second_time, rises_before, {what, ": first beat"});

        irq_gap_limit = core_period_ns + (IRQ_DELAY_LIMIT + 2) * fabric_period_ns;
        irq_gap_checks = 1'b1;
        for (int index = 0; index < 6; index++) begin
            ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
            repeat (12 + 3 * index) @(posedge clk_fabric);
        end
        ahb_requests.delete();
        for (int index = 0; index < 40; index++) begin
            ahb_requests.push_back(make_request(1'b1, REG_IRQ_STATUS, IRQ_MISALIGNED));
        end
        ahb_run();
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        ahb_read(REG_IRQ_STATUS, status);
        if (status !== IRQ_MISALIGNED) begin
            fail(what, $sformatf("IRQ_STATUS reads 0x%08h after the clears, with beats still dropped", status));
        end
        irq_gap_checks = 1'b0;
        if (lone_seconds_accepted - seconds_before >= beats) begin
            fail(what, "the stream ended before the last clear, so the test is void");
        end

        wait_ingress_empty(4 * beats);
        expect_drop_misaligned = expect_drop_misaligned + beats;
        if (lone_second_cycle - first_cycle + 1 != beats) begin
            fail(what, $sformatf("%0d beats took %0d cycles, one a cycle expected", beats,
                                 lone_second_cycle - first_cycle + 1));
        end
        repeat (DROP_PIPELINE) @(posedge clk_core);
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        check_counters({what, ": DROP_MISALIGNED counts every beat"});
        clear_misaligned(what);
    endtask

    // -----------------------------------------------------------------------
    // Software written for both releases
    // -----------------------------------------------------------------------

    // The release test of software, run while MISALIGNED is set and masked:
    // ahb_irq must stay 0 in every cycle, and IRQ_ENABLE must end at its old
    // value. With core_reset_first the bit is set by a second beat held
    // through a core reset alone and dropped after it.
    task automatic release_test(input logic [31:0] enable, input bit core_reset_first, input string what);
        longint seconds_before;
        logic [31:0] kept;
        logic [31:0] readback;
        ahb_write(REG_IRQ_ENABLE, enable);

        // MISALIGNED set beforehand
        if (core_reset_first) begin
            ingress_hold_second = 1'b1;
            queue_line(lone_line, lone_tag, 0);
            @(ingress_first_beat_taken);
            #(core_period_ns * 0.2 * 1ns);
            rst_core_n = 1'b0;
            core_reset_window = 1'b1;
            forget_pending();
            clear_expected_counters();
            expect_misaligned_after_reset();
            if (expect_drop_misaligned != 1) begin
                fail(what, "no second beat was held through the core reset, so the test is void");
            end
            repeat (12) @(posedge clk_core);
            release_core_reset();
            wait_core_running(400);
            ingress_hold_second = 1'b0;
        end else begin
            seconds_before = lone_seconds_accepted;
            queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
            wait (lone_seconds_accepted == seconds_before + 1);
            expect_drop_misaligned = expect_drop_misaligned + 1;
        end
        wait_ingress_empty(1000);
        repeat (DROP_PIPELINE) @(posedge clk_core);
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": MISALIGNED set before the test"});
        if (ahb_irq !== 1'b0) begin
            fail(what, "ahb_irq is 1 before the test with MISALIGNED masked");
        end

        // the four steps
        hold_irq(1'b0, 1'b0, {what, ": ahb_irq during the test"});
        ahb_read(REG_IRQ_ENABLE, kept);
        ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
        ahb_write(REG_IRQ_ENABLE, kept | IRQ_MISALIGNED);
        ahb_read(REG_IRQ_ENABLE, readback);
        ahb_write(REG_IRQ_ENABLE, kept);
        repeat (4) @(posedge clk_fabric);
        irq_hold_checks = 1'b0;

        if (kept !== enable) begin
            fail(what, $sformatf("IRQ_ENABLE read 0x%08h in step 1, 0x%08h written before", kept, enable));
        end
        if (readback !== (kept | IRQ_MISALIGNED)) begin
            fail(what, $sformatf("IRQ_ENABLE read back 0x%08h in step 3, 0x%08h expected of release 1.1", readback,
                                 kept | IRQ_MISALIGNED));
        end
        ahb_expect(REG_IRQ_ENABLE, enable, {what, ": IRQ_ENABLE restored"});
        ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the test"});
        misaligned_irq_due = 1'b0;
        check_counters({what, ": counters"});
    endtask

    // A driver of release 1.0 that wrote 0xF to IRQ_ENABLE and clears only
    // bits 2:0 leaves ahb_irq at 1 until MISALIGNED itself is cleared.
    task automatic clear_of_bits_2_to_0(input string what);
        int rises_before;
        longint seconds_before;
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        rises_before = irq_rises;
        seconds_before = lone_seconds_accepted;
        queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
        wait (lone_seconds_accepted == seconds_before + 1);
        expect_drop_misaligned = expect_drop_misaligned + 1;
        expect_irq_rise(lone_second_time, rises_before, what);
        wait_ingress_empty(1000);
        wait_misaligned_settled();

        // the handler's clear, twice
        for (int pass = 0; pass < 2; pass++) begin
            ahb_write(REG_IRQ_STATUS, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
            hold_irq(1'b1, 1'b0, {what, ": ahb_irq after a clear of bits 2:0"});
            repeat (20) @(posedge clk_fabric);
            ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": IRQ_STATUS after a clear of bits 2:0"});
        end
        irq_hold_checks = 1'b0;
        clear_misaligned(what);
        check_counters({what, ": counters"});
    endtask

    // -----------------------------------------------------------------------
    // Resets with misaligned beats in flight
    // -----------------------------------------------------------------------

    // The first batch whose STATUS read returns 0 must have its core-bound
    // read of DROP_MISALIGNED carried out. IRQ_STATUS shows the bits set
    // since the reset, IRQ_ENABLE its value from before the reset.
    task automatic access_after_core_reset_irq(input bit status_kept, input string what);
        int batches;
        bit taken;
        logic [31:0] status;
        taken = 1'b0;
        batches = 0;
        while (!taken && batches < 400) begin
            ahb_requests.delete();
            ahb_requests.push_back(make_request(1'b0, REG_STATUS, 32'h0));
            ahb_requests.push_back(make_request(1'b0, REG_DROP_MISALIGNED, 32'h0));
            ahb_requests.push_back(make_request(1'b0, REG_IRQ_STATUS, 32'h0));
            ahb_requests.push_back(make_request(1'b0, REG_IRQ_ENABLE, 32'h0));
            ahb_run();
            if (ahb_result_errors[0] || ahb_result_errors[2] || ahb_result_errors[3]) begin
                fail(what, "a fabric register read got ERROR after the core reset");
            end
            if (!ahb_result_errors[1]) begin
                taken = 1'b1;
                status = ahb_results[2];
                if (ahb_results[1] > 32'(expect_drop_misaligned)) begin
                    fail({what, ": first access"}, $sformatf("DROP_MISALIGNED reads %0d, at most %0d expected",
                                                             ahb_results[1], expect_drop_misaligned));
                end
                if (status_kept ? status !== IRQ_MISALIGNED
                                : !(status === 32'h0 || (status === IRQ_MISALIGNED && expect_drop_misaligned > 0))) begin
                    fail({what, ": first access"}, $sformatf("IRQ_STATUS reads 0x%08h", status));
                end
                if (ahb_results[3] !== IRQ_ALL) begin
                    fail({what, ": first access"}, $sformatf("IRQ_ENABLE reads 0x%08h, 0x%08h kept from before the reset",
                                                             ahb_results[3], IRQ_ALL));
                end
            end else if (ahb_results[0][0] === 1'b0) begin
                fail({what, ": first access"}, "core-bound read after STATUS.CORE_RESET read 0 got ERROR");
                taken = 1'b1;
            end
            batches = batches + 1;
        end
        if (!taken) begin
            fail({what, ": first access"}, "no core-bound read taken after the core reset");
        end
    endtask

    // rst_core_n alone, asserted the given cycles after a clear of the bit,
    // or with the bit left set, while second beats alone come in every
    // cycle. Events in flight may or may not set the bit, but a clear
    // during the reset must hold until beats are taken again. With
    // hold_beat the stream stops one edge later, so that a beat is held
    // through the reset and dropped after it.
    task automatic core_reset_in_misaligned_stream(input bit clear_first, input int offset, input bit hold_beat,
                                                   input string what);
        longint seconds_before;
        logic [31:0] status;
        seconds_before = lone_seconds_accepted;
        queue_lone_stream(600);
        wait (lone_seconds_accepted >= seconds_before + 60);
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        if (ahb_irq !== 1'b1) begin
            fail(what, "the stream did not set MISALIGNED before the reset");
        end
        if (clear_first) begin
            ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
        end
        repeat (offset) @(posedge clk_core);
        #(core_period_ns * 0.2 * 1ns);
        rst_core_n = 1'b0;
        core_reset_window = 1'b1;
        if (!clear_first) begin
            hold_irq(1'b1, 1'b0, {what, ": ahb_irq through the core reset"});
        end
        if (hold_beat) begin
            @(posedge clk_core);
            #(DRIVE_DELAY * 2);
        end
        ingress_queue.delete();
        forget_pending();
        clear_expected_counters();
        misaligned_irq_due = 1'b0;
        expect_misaligned_after_reset();

        // bus in the core reset
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        ahb_read(REG_IRQ_STATUS, status);
        if (clear_first) begin
            if (status !== 32'h0 && status !== IRQ_MISALIGNED) begin
                fail(what, $sformatf("IRQ_STATUS reads 0x%08h in the core reset", status));
            end
            $display("%s: MISALIGNED %s by the events in flight", what, status == 32'h0 ? "not set" : "set");
            ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
            @(posedge clk_fabric);
            #(DRIVE_DELAY);
            hold_irq(1'b0, 1'b1, {what, ": no second setting after the clear in the reset"});
        end else if (status !== IRQ_MISALIGNED) begin
            fail(what, $sformatf("IRQ_STATUS reads 0x%08h in the core reset, 0x8 kept", status));
        end
        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, {what, ": IRQ_ENABLE in the core reset"});
        ahb_expect(REG_STATUS, 32'h1, {what, ": STATUS in the core reset"});

        fork
            access_after_core_reset_irq(!clear_first, what);
            begin
                repeat (12) @(posedge clk_core);
                release_core_reset();
            end
        join

        // the held second beat, if any, is dropped after the reset
        wait_ingress_empty(1000);
        repeat (DROP_PIPELINE) @(posedge clk_core);
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        irq_hold_checks = 1'b0;
        ahb_expect(REG_IRQ_STATUS, (!clear_first || expect_drop_misaligned > 0) ? IRQ_MISALIGNED : 32'h0,
                   {what, ": IRQ_STATUS after the reset"});
        check_counters({what, ": counters after the reset"});
        clear_misaligned(what);
        hold_irq(1'b0, 1'b1, {what, ": no setting after the last clear"});
        repeat (20) @(posedge clk_fabric);
        irq_hold_checks = 1'b0;
    endtask

    localparam int WAIT_OFFSETS = 13;

    // Two second beats alone in consecutive cycles, and rst_core_n asserted
    // at 20% of the cycle that starts offset edges after the first beat's
    // edge. IRQ_STATUS.MISALIGNED is cleared in every clk_fabric cycle
    // meanwhile, so that each setting shows as one rise of ahb_irq.
    task automatic settings_with_core_reset(input int offset, output int settings, input string what);
        int rises_before;
        longint seconds_before;
        longint first_cycle;
        realtime released;
        rises_before = irq_rises;
        seconds_before = lone_seconds_accepted;
        ahb_requests.delete();
        for (int index = 0; index < 48; index++) begin
            ahb_requests.push_back(make_request(1'b1, REG_IRQ_STATUS, IRQ_MISALIGNED));
        end
        fork
            ahb_run();
            begin
                repeat (4) @(posedge clk_fabric);
                queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
                queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
                wait (lone_seconds_accepted == seconds_before + 1);
                first_cycle = lone_second_cycle;
                #(lone_second_time + (offset + 0.2) * core_period_ns * 1ns - $realtime);
                rst_core_n = 1'b0;
                core_reset_window = 1'b1;
                forget_pending();
                clear_expected_counters();
                repeat (12) @(posedge clk_core);
                release_core_reset();
                released = $realtime;
            end
        join
        settings = irq_rises - rises_before;

        if (lone_seconds_accepted != seconds_before + 2 || lone_second_cycle != first_cycle + 1) begin
            fail(what, "the two beats were not taken in consecutive cycles, so the test is void");
        end
        if ($realtime < released + (IRQ_DELAY_LIMIT + 2) * fabric_period_ns) begin
            fail(what, "the burst of clears ended too soon after the reset, so the test is void");
        end
        wait_core_running(400);
        ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the burst"});
    endtask

    // The second event comes while the line is busy with the first, and
    // waits through its three cycles high and at least three low. A reset
    // whose first edge falls in the low phase finds the first rise taken and
    // the second event waiting, which it must lose, so at least three
    // consecutive offsets give exactly one setting. With the reset long
    // after both, the pair sets the bit twice.
    task automatic core_reset_loses_waiting_event(input string what);
        int settings [WAIT_OFFSETS];
        int run_length;
        int longest;
        string listing;
        ahb_write(REG_IRQ_ENABLE, IRQ_MISALIGNED);
        listing = "";
        run_length = 0;
        longest = 0;
        for (int offset = 0; offset < WAIT_OFFSETS; offset++) begin
            settings_with_core_reset(offset, settings[offset], $sformatf("%s, offset %0d", what, offset));
            listing = {listing, $sformatf(" %0d", settings[offset])};
            if (settings[offset] > 2) begin
                fail(what, $sformatf("%0d settings for two events with the reset at offset %0d", settings[offset],
                                     offset));
            end
            run_length = (settings[offset] == 1) ? run_length + 1 : 0;
            if (run_length > longest) begin
                longest = run_length;
            end
        end
        $display("%s: settings at offsets 0 to %0d:%s", what, WAIT_OFFSETS - 1, listing);
        if (settings[WAIT_OFFSETS - 1] != 2) begin
            fail(what, "the pair did not set the bit twice with the latest reset, so the test is void");
        end else if (longest < 3) begin
            fail(what, {$sformatf("at most %0d consecutive offsets give one setting, ", longest),
                        "so an event waiting behind the busy line set the bit after the core reset"});
        end
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        check_counters({what, ": counters after the last reset"});
    endtask

    // the address phase in the cycle in which ahb_hresetn rises
    task automatic release_fabric_reset_with(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                             output logic [31:0] rdata, output bit error);
        bit sampled_ready;
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        ahb_hresetn = 1'b1;
        drive_address(make_request(write, address, wdata));
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        ahb_hwdata <= wdata;
        drive_idle();
        do begin
            @(negedge clk_fabric);
            sampled_ready = (ahb_hreadyout === 1'b1);
            error = (ahb_hresp === 1'b1);
            rdata = ahb_hrdata;
            @(posedge clk_fabric);
            #(DRIVE_DELAY);
        end while (!sampled_ready);
    endtask

    // ahb_hresetn alone while second beats alone come in every cycle. The
    // cleared CTRL.ENABLE stops them within four cycles, their counts are
    // kept, and the bit is 0 at the end of the reset unless events in the
    // window set it. With the stream stopped before the reset the bit must
    // read 0. The first access is a write of 0x8 to IRQ_ENABLE or a read of
    // IRQ_STATUS.
    task automatic fabric_reset_in_misaligned_stream(input bit stream_running, input bit first_write, input int offset,
                                                     input string what);
        longint seconds_before;
        longint seconds_at_reset;
        longint enable_off_cycle;
        int rises_before;
        logic [31:0] status;
        bit error;
        bit in_window;
        seconds_before = lone_seconds_accepted;
        queue_lone_stream(stream_running ? 600 : 40);
        wait (lone_seconds_accepted >= seconds_before + 30);
        if (!stream_running) begin
            wait_ingress_empty(1000);
            repeat (DROP_PIPELINE) @(posedge clk_core);
        end
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        if (ahb_irq !== 1'b1) begin
            fail(what, "the stream did not set MISALIGNED before the reset");
        end
        repeat (offset) @(posedge clk_core);
        assert_fabric_reset();
        seconds_at_reset = lone_seconds_accepted;
        @(posedge clk_fabric);
        enable_off_cycle = core_cycle;
        repeat (5) @(posedge clk_fabric);
        if (lone_seconds_accepted != seconds_at_reset && lone_second_cycle > enable_off_cycle + 5) begin
            fail(what, $sformatf("a second beat alone was taken %0d cycles after CTRL.ENABLE was cleared",
                                 lone_second_cycle - enable_off_cycle));
        end
        in_window = stream_running;

        if (first_write) begin
            release_fabric_reset_with(1'b1, REG_IRQ_ENABLE, IRQ_MISALIGNED, status, error);
            if (error) begin
                fail({what, ": first access"}, "IRQ_ENABLE write in the first cycle after the reset got ERROR");
            end
            ahb_expect(REG_IRQ_ENABLE, IRQ_MISALIGNED, {what, ": release detection after the reset"});
        end else begin
            release_fabric_reset_with(1'b0, REG_IRQ_STATUS, 32'h0, status, error);
            if (error || !(status === 32'h0 || (in_window && status === IRQ_MISALIGNED))) begin
                fail({what, ": first access"}, $sformatf("IRQ_STATUS read in the first cycle after the reset: 0x%08h%s",
                                                         status, error ? " with ERROR" : ""));
            end
            ahb_expect(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE after the reset"});
        end
        ahb_expect(REG_CTRL, 32'h0, {what, ": CTRL after the reset"});

        // events of the window sent or not, then nothing more while
        // CTRL.ENABLE is 0
        repeat (3 + DROP_PIPELINE) @(posedge clk_core);
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        ahb_read(REG_IRQ_STATUS, status);
        if (!(status === 32'h0 || (in_window && status === IRQ_MISALIGNED))) begin
            fail(what, $sformatf("IRQ_STATUS reads 0x%08h after the reset", status));
        end
        $display("%s: MISALIGNED %s after the reset", what, status == 32'h0 ? "not set" : "set");
        if (status !== 32'h0 && first_write && ahb_irq !== 1'b1) begin
            fail(what, "ahb_irq is 0 with MISALIGNED set and enabled");
        end
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        hold_irq(1'b0, 1'b1, {what, ": no setting after the clear"});
        repeat (20) @(posedge clk_fabric);
        expect_drop_misaligned = expect_drop_misaligned + int'(lone_seconds_accepted - seconds_before);
        check_counters({what, ": counts kept through the fabric reset"});

        // the stream goes on once software enables the dispatcher again
        if (stream_running) begin
            rises_before = irq_rises;
            seconds_at_reset = lone_seconds_accepted;
            ahb_write(REG_CTRL, CTRL_ENABLE);
            wait (lone_seconds_accepted == seconds_at_reset + 1);
            irq_hold_checks = 1'b0;
            expect_irq_rise(lone_second_time, rises_before, {what, ": first beat after CTRL.ENABLE"});
            wait_ingress_empty(1000);
            expect_drop_misaligned = expect_drop_misaligned + int'(lone_seconds_accepted - seconds_at_reset);
            repeat (DROP_PIPELINE) @(posedge clk_core);
            repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
            check_counters({what, ": counters at the end"});
            clear_misaligned(what);
        end else begin
            irq_hold_checks = 1'b0;
            ahb_write(REG_CTRL, CTRL_ENABLE);
        end
    endtask

    task automatic run_misaligned_irq();
        watchdog_cycles = 150000;
        load_scenario("small");
        start_run();

        // a line of a block with K above 1, so that the whole symbols
        // between the lone beats never complete their block
        lone_line = 0;
        while (int'(stimulus_words[lone_line][534:528]) < 2) begin
            lone_line = lone_line + 1;
        end
        lone_tag = {5'd20, 8'd1};

        // release detection and width
        ahb_write(REG_IRQ_ENABLE, IRQ_MISALIGNED);
        ahb_expect(REG_IRQ_ENABLE, IRQ_MISALIGNED, "misaligned_irq: release detection, 0x8 read back");
        ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, "misaligned_irq: IRQ_ENABLE width");
        ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        ahb_expect(REG_IRQ_STATUS, 32'h0, "misaligned_irq: IRQ_STATUS before any event");
        ahb_write(REG_IRQ_ENABLE, IRQ_MISALIGNED);

        misaligned_alone(1'b0, "misaligned_irq: second beat alone");
        misaligned_enable_bit("misaligned_irq: IRQ_ENABLE bit 3");
        misaligned_alone(1'b1, "misaligned_irq: first beat dropped");
        misaligned_both_sources("misaligned_irq: both sources");
        misaligned_under_clears("misaligned_irq: event meets a clear");
        misaligned_stream(1200, "misaligned_irq: beats in every cycle");

        // software of both releases
        release_test(IRQ_ALL & ~IRQ_MISALIGNED, 1'b0, "misaligned_irq: release test, MISALIGNED masked");
        release_test(IRQ_FAILED | IRQ_LATE, 1'b1, "misaligned_irq: release test after a core reset");
        clear_of_bits_2_to_0("misaligned_irq: handler clearing bits 2:0");

        // each reset alone
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        core_reset_loses_waiting_event("misaligned_irq: core reset behind a busy line");
        for (int offset = 0; offset < 6; offset++) begin
            core_reset_in_misaligned_stream(1'b1, offset, offset % 2 == 1,
                                            $sformatf("misaligned_irq: core reset %0d cycles after a clear", offset));
        end
        core_reset_in_misaligned_stream(1'b0, 0, 1'b0, "misaligned_irq: core reset with the bit set");
        core_reset_in_misaligned_stream(1'b0, 3, 1'b1, "misaligned_irq: core reset with the bit set, beat held");
        fabric_reset_in_misaligned_stream(1'b1, 1'b1, 1, "misaligned_irq: fabric reset, IRQ_ENABLE written first");
        fabric_reset_in_misaligned_stream(1'b1, 1'b0, 4, "misaligned_irq: fabric reset, IRQ_STATUS read first");
        fabric_reset_in_misaligned_stream(1'b0, 1'b0, 0, "misaligned_irq: fabric reset after the stream");

        finish_checks("misaligned_irq", 32'h0);
    endtask

    // -----------------------------------------------------------------------
    // Control writes at the end of a transfer and cut by a reset
    // -----------------------------------------------------------------------

    // The blocks of these cases are copies of the shortest block of the
    // scenario under flows 24 to 29, with a new source block number for each
    // set, so that no flow record drops them.
    localparam int CUT_FLOW   = 24;
    localparam int CUT_PHASES = 16;

    logic [12:0] cut_source;
    int          cut_sbn = 1;
    realtime     cut_first_beat_time = 0.0;

    always @(ingress_first_beat_taken) begin
        cut_first_beat_time = $realtime - DRIVE_DELAY;
    end

    task automatic find_cut_source();
        cut_source = scenario_tags[0];
        foreach (scenario_tags[index]) begin
            if (block_length(scenario_tags[index]) < block_length(cut_source)) begin
                cut_source = scenario_tags[index];
            end
        end
    endtask

    function automatic logic [12:0] cut_tag(input int engine);
        return {5'(CUT_FLOW + engine), 8'(cut_sbn)};
    endfunction

    task automatic queue_cut_block(input logic [12:0] tag);
        forget_tag(tag);
        expect_block(cut_source, tag);
        queue_block_part(cut_source, tag, 0, block_length(cut_source) - 1, 0);
    endtask

    // Each block is bound while the others still count as BUSY, so the six
    // blocks go to six engines.
    task automatic decode_cut_blocks(input string what);
        for (int engine = 0; engine < ENGINES; engine++) begin
            queue_cut_block(cut_tag(engine));
        end
        cut_sbn = cut_sbn + 1;
        wait_ingress_empty(2000);
        wait_expected(8000);
        repeat (20) @(posedge clk_core);
    endtask

    // Returns at the first clk_fabric edge that falls within the given
    // sixteenth of a clk_core period after a clk_core edge. At the nominal
    // periods the phase moves by 0.062 ns in each fabric cycle, so every
    // sixteenth (0.076 ns) comes within 20 cycles.
    task automatic wait_core_phase(input int slot);
        real phase;
        for (int cycle = 0; cycle < 64; cycle++) begin
            @(posedge clk_fabric);
            phase = (($realtime - core_rise_time) / 1ns) / core_period_ns;
            if (phase >= real'(slot) / CUT_PHASES && phase < real'(slot + 1) / CUT_PHASES) begin
                return;
            end
        end
    endtask

    localparam int CUT_NONE   = 0;
    localparam int CUT_FABRIC = 1;
    localparam int CUT_CORE   = 2;

    // One write outside the master's lists, called at a clk_fabric edge, with
    // its address phase in the cycle that follows. The cut comes at the
    // cut_cycle-th edge after the edge that ends the address phase. The
    // fabric reset is held for cut_length cycles and abandons the transfer.
    // The core reset is asserted 0.9 ns after the edge and left asserted
    // while the transfer ends. The time returned is that of the edge that
    // begins the last cycle of the data phase.
    task automatic timed_write(input logic [11:0] address, input logic [31:0] wdata, input int cut,
                               input int cut_cycle, input int cut_length, output bit ended, output bit error,
                               output realtime last_cycle_time);
        realtime cycle_start;
        int edges;
        ended = 1'b0;
        error = 1'b0;
        last_cycle_time = 0.0;
        #(DRIVE_DELAY);
        drive_address(make_request(1'b1, address, wdata));
        @(posedge clk_fabric);
        cycle_start = $realtime;
        #(DRIVE_DELAY);
        ahb_hwdata <= wdata;
        drive_idle();
        edges = 0;
        forever begin

            // response as the master samples it
            @(negedge clk_fabric);
            if (!ended && ahb_hreadyout === 1'b1) begin
                ended = 1'b1;
                error = (ahb_hresp === 1'b1);
                last_cycle_time = cycle_start;
            end
            @(posedge clk_fabric);
            cycle_start = $realtime;
            edges = edges + 1;

            // cut
            if (cut == CUT_FABRIC && edges == cut_cycle) begin
                #(DRIVE_DELAY);
                ahb_hresetn = 1'b0;
                misaligned_irq_due = 1'b0;
                repeat (cut_length) @(posedge clk_fabric);
                #(DRIVE_DELAY);
                ahb_hresetn = 1'b1;
                return;
            end
            if (cut == CUT_CORE && edges == cut_cycle) begin
                #0.9ns;
                rst_core_n = 1'b0;
                core_reset_window = 1'b1;
            end
            if (ended && (cut != CUT_CORE || edges > cut_cycle)) begin
                return;
            end
            if (edges > 200) begin
                fail("timed write", $sformatf("write to 0x%03h not ended after 200 cycles", address));
                return;
            end
        end
    endtask

    // CLEAR with ENABLE while ENABLE is 0 and a first beat waits. ENABLE is
    // written when the transfer ends with OKAY, so the beat is not taken
    // before the last cycle of the data phase. It is taken within the four
    // clk_core cycles of the synchronizer after the end, and one more for
    // the edge that takes it.
    task automatic enable_with_clear(input logic [12:0] tag, input int slot, input string what);
        longint beats_before;
        bit ended;
        bit error;
        realtime last_cycle_time;
        realtime end_time;

        ahb_write(REG_CTRL, 32'h0);
        repeat (6) @(posedge clk_core);
        beats_before = ingress_beats_accepted;
        queue_cut_block(tag);
        repeat (100) @(posedge clk_core);
        if (ingress_beats_accepted != beats_before) begin
            fail(what, "a first beat was taken while CTRL.ENABLE was 0");
        end

        // CLEAR and ENABLE at a new phase
        cut_first_beat_time = 0.0;
        wait_core_phase(slot);
        timed_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR, CUT_NONE, 0, 0, ended, error, last_cycle_time);
        end_time = last_cycle_time + fabric_period_ns * 1ns;
        if (error) begin
            fail(what, "the write of CLEAR and ENABLE got ERROR");
        end
        repeat (8) @(posedge clk_core);
        if (cut_first_beat_time == 0.0) begin
            fail(what, "the waiting first beat was not taken after the transfer");
        end else if (cut_first_beat_time <= last_cycle_time) begin
            fail(what, $sformatf("the waiting first beat was taken %0.3f ns before the last cycle of the data phase",
                                 last_cycle_time - cut_first_beat_time));
        end else if (cut_first_beat_time > end_time + 5 * core_period_ns * 1ns) begin
            fail(what, $sformatf("the waiting first beat was taken %0.3f ns after the transfer ended",
                                 cut_first_beat_time - end_time));
        end else begin
            $display("%s: first beat taken %0.3f ns after the transfer ended", what, cut_first_beat_time - end_time);
        end
    endtask

    // A core reset while the write waits: the transfer ends with ERROR and
    // ENABLE keeps its value. With ENABLE at 0 a first beat waits through the
    // reset and must still wait afterwards.
    task automatic enable_kept_on_error(input logic [31:0] enable, input logic [31:0] wdata, input string what);
        logic [12:0] tag;
        longint beats_before;
        bit ended;
        bit error;
        realtime last_cycle_time;

        ahb_write(REG_CTRL, enable);
        repeat (6) @(posedge clk_core);
        tag = cut_tag(0);
        cut_sbn = cut_sbn + 1;
        if (enable == 32'h0) begin
            queue_cut_block(tag);
            repeat (20) @(posedge clk_core);
        end
        beats_before = ingress_beats_accepted;

        // core reset in the second wait state
        @(posedge clk_fabric);
        timed_write(REG_CTRL, wdata, CUT_CORE, 2, 0, ended, error, last_cycle_time);
        forget_pending();
        clear_expected_counters();
        if (!error) begin
            fail(what, "the write ended with OKAY although the core reset came during its wait states");
        end
        ahb_expect(REG_CTRL, enable, {what, ": CTRL after the ERROR"});
        repeat (20) @(posedge clk_core);
        release_core_reset();
        wait_core_running(400);
        ahb_expect(REG_CTRL, enable, {what, ": CTRL after the core reset"});

        // the first beat still waits
        if (enable == 32'h0) begin
            repeat (100) @(posedge clk_core);
            if (ingress_beats_accepted != beats_before) begin
                fail(what, "a first beat was taken after the reset while CTRL.ENABLE was 0");
            end
            expect_block(cut_source, tag);
            ahb_write(REG_CTRL, CTRL_ENABLE);
            wait_ingress_empty(1000);
            wait_expected(4000);
        end
    endtask

    task automatic run_ctrl_at_transfer_end();
        find_cut_source();

        // first beat waiting for CLEAR and ENABLE
        for (int try_index = 0; try_index < 6; try_index++) begin
            enable_with_clear(cut_tag(try_index), 3 * try_index,
                              $sformatf("CTRL write: CLEAR and ENABLE, try %0d", try_index));
        end
        cut_sbn = cut_sbn + 1;
        wait_expected(4000);

        // ERROR by a core reset
        enable_kept_on_error(32'h0, CTRL_ENABLE | CTRL_CLEAR, "CTRL write: CLEAR and ENABLE ended by a core reset");
        enable_kept_on_error(CTRL_ENABLE, CTRL_CLEAR, "CTRL write: CLEAR alone ended by a core reset");
        clear_all_counters("CTRL write");
        finish_checks("CTRL write", 32'h0);
    endtask

    // Words that every row of every block reads (RFC 6330, sections 5.3.3.3
    // and 5.3.5.4): Rand with an ISI below 256 and i from 4 to 7 reads word
    // i of V1, V2 and V3.
    localparam int CUT_TABLE_WORDS = 12;

    function automatic logic [9:0] cut_table_address(input int index);
        return {2'(1 + index / 4), 8'(4 + index % 4)};
    endfunction

    int    table_moved;
    int    table_kept;
    string table_moved_tries;

    // The word is first loaded with its complement and then written with its
    // own value by a TABLE_DATA write cut by the fabric reset. Where
    // TABLE_ADDR has moved, all six engines must hold the word. Where it has
    // not, the word is written again, as software restarts a load.
    task automatic table_word_cut_by_fabric_reset(input int try_index, input int cut_cycle, input int cut_length,
                                                  input int slot, input logic [9:0] address);
        logic [31:0] table_address;
        bit ended;
        bit error;
        realtime last_cycle_time;
        string what;

        what = $sformatf("table word cut by a fabric reset, try %0d", try_index);
        // complement first
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_ADDR, 32'(address)));
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_DATA, ~table_words[address]));
        ahb_requests.push_back(make_request(1'b1, REG_TABLE_ADDR, 32'(address)));
        ahb_run();
        for (int index = 0; index < 3; index++) begin
            if (ahb_result_errors[index]) begin
                fail(what, $sformatf("transfer %0d before the cut got ERROR", index));
            end
        end

        // cut write and TABLE_ADDR
        wait_core_phase(slot);
        timed_write(REG_TABLE_DATA, table_words[address], CUT_FABRIC, cut_cycle, cut_length, ended, error,
                    last_cycle_time);
        ahb_read(REG_TABLE_ADDR, table_address);
        if (table_address == 32'(address + 10'd1)) begin
            table_moved = table_moved + 1;
            table_moved_tries = {table_moved_tries, $sformatf(" %0d", try_index)};
        end else if (table_address == 32'(address) && !(ended && !error)) begin
            table_kept = table_kept + 1;
            ahb_write(REG_TABLE_DATA, table_words[address]);
            ahb_expect(REG_TABLE_ADDR, 32'(address + 10'd1), {what, ": TABLE_ADDR after the load restarted"});
        end else begin
            fail(what, $sformatf("TABLE_ADDR reads 0x%03h after a write to word 0x%03h cut by the fabric reset%s",
                                 table_address, address, ended && !error ? " that ended with OKAY" : ""));
        end
    endtask

    // Sixteen cuts at the second edge after the address phase, over sixteen
    // phases and reset lengths of three to five cycles, and four each a cycle
    // earlier and later. Each set of twelve words is followed by six blocks,
    // one in each engine, which read every word, so a word missing in an
    // engine gives wrong recovered symbols.
    task automatic table_cuts();
        int cut_cycle;
        int slot;
        int errors_before;
        table_moved = 0;
        table_kept = 0;
        for (int try_index = 0; try_index < 2 * CUT_TABLE_WORDS; try_index++) begin
            if (try_index % CUT_TABLE_WORDS == 0) begin
                table_moved_tries = "";
            end
            if (try_index % 3 == 1) begin
                cut_cycle = 1 + 2 * ((try_index / 3) % 2);
                slot = 2 * (try_index / 3) + 1;
            end else begin
                cut_cycle = 2;
                slot = 2 * (try_index / 3) + try_index % 3 / 2;
            end
            table_word_cut_by_fabric_reset(try_index, cut_cycle, 3 + try_index % 3, slot,
                                           cut_table_address(try_index % CUT_TABLE_WORDS));
            if (try_index % CUT_TABLE_WORDS == CUT_TABLE_WORDS - 1) begin
                errors_before = bench_errors;
                ahb_write(REG_CTRL, CTRL_ENABLE);
                decode_cut_blocks("table word cut by a fabric reset");
                if (bench_errors != errors_before) begin
                    fail("table word cut by a fabric reset",
                         {"the blocks decoded after the cut writes are wrong, so a word is missing in an engine ",
                          "although TABLE_ADDR moved (tries", table_moved_tries, ")"});
                end
            end
        end
        $display("table word cut by a fabric reset: TABLE_ADDR moved in %0d and kept in %0d tries", table_moved,
                 table_kept);
        if (table_moved == 0 || table_kept == 0) begin
            fail("table word cut by a fabric reset", "the tries did not give both outcomes, so the case is void");
        end
    endtask

    // BLOCKS_DONE, DROP_MISALIGNED and the six ENGINE_SYMBOLS, read back to
    // back
    localparam int CUT_COUNTERS = ENGINES + 2;

    task automatic read_cut_counters(output logic [31:0] values [0:CUT_COUNTERS-1]);
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b0, REG_BLOCKS_DONE, 32'h0));
        ahb_requests.push_back(make_request(1'b0, REG_DROP_MISALIGNED, 32'h0));
        for (int engine = 0; engine < ENGINES; engine++) begin
            ahb_requests.push_back(make_request(1'b0, REG_ENGINE_SYMBOLS + 12'(8 * engine), 32'h0));
        end
        ahb_run();
        for (int index = 0; index < CUT_COUNTERS; index++) begin
            values[index] = ahb_results[index];
            if (ahb_result_errors[index]) begin
                fail("clear cut by a fabric reset", $sformatf("counter read %0d got ERROR", index));
            end
        end
    endtask

    function automatic string counters_text(input logic [31:0] values [0:CUT_COUNTERS-1]);
        string text;
        text = $sformatf("BLOCKS_DONE %0d, DROP_MISALIGNED %0d, ENGINE_SYMBOLS", values[0], values[1]);
        for (int engine = 0; engine < ENGINES; engine++) begin
            text = {text, $sformatf(" %0d", values[engine + 2])};
        end
        return text;
    endfunction

    // Each engine holds a block in COLLECT whose first symbol is sent again
    // and again, which is counted in ENGINE_SYMBOLS and has no effect on the
    // result, and a second beat alone is counted in DROP_MISALIGNED.
    logic [12:0] held_source;
    logic [12:0] held_tags [0:ENGINES-1];

    task automatic find_held_source();
        held_source = cut_source;
        foreach (scenario_tags[index]) begin
            if (block_length(scenario_tags[index]) > 1
                && (block_length(held_source) < 2 || block_length(scenario_tags[index]) < block_length(held_source))) begin
                held_source = scenario_tags[index];
            end
        end
    endtask

    task automatic add_held_counts();
        ahb_write(REG_CTRL, CTRL_ENABLE);
        queue_lone_beat(tag_first_line[held_source], {5'(CUT_FLOW + ENGINES), 8'd1}, BEATS_SECOND);
        for (int engine = 0; engine < ENGINES; engine++) begin
            queue_block_part(held_source, held_tags[engine], 0, 0, 0);
        end
        wait_ingress_empty(1000);
        repeat (DROP_PIPELINE + 24) @(posedge clk_core);
    endtask

    int cut_applied;
    int cut_dropped;

    // A CLEAR cut by the fabric reset is applied whole or dropped, so every
    // counter that was above 0 reads 0, or every one reads as before. An
    // OKAY before the reset means that it was applied.
    task automatic clear_cut_by_fabric_reset(input int try_index, input int cut_cycle, input int cut_length,
                                             input int slot, inout logic [31:0] prior [0:CUT_COUNTERS-1]);
        logic [31:0] current [0:CUT_COUNTERS-1];
        bit ended;
        bit error;
        realtime last_cycle_time;
        int armed;
        int cleared;
        int kept;

        wait_core_phase(slot);
        timed_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR, CUT_FABRIC, cut_cycle, cut_length, ended, error,
                    last_cycle_time);
        read_cut_counters(current);
        armed = 0;
        cleared = 0;
        kept = 0;
        for (int index = 0; index < CUT_COUNTERS; index++) begin
            if (prior[index] != 32'h0) begin
                armed = armed + 1;
                cleared = cleared + int'(current[index] == 32'h0);
                kept = kept + int'(current[index] == prior[index]);
            end
        end
        if (armed < CUT_COUNTERS - 1) begin
            fail("clear cut by a fabric reset", {"counters at 0 before the cut: ", counters_text(prior)});
        end
        if (cleared == armed) begin
            cut_applied = cut_applied + 1;
        end else if (kept == armed && !(ended && !error)) begin
            cut_dropped = cut_dropped + 1;
        end else begin
            fail($sformatf("clear cut by a fabric reset, try %0d", try_index),
                 $sformatf("%s after the cut, %s before, the write %s", counters_text(current), counters_text(prior),
                           !ended ? "abandoned" : error ? "ended with ERROR" : "ended with OKAY"));
        end

        // counts again after a clear
        if (cleared > 0) begin
            add_held_counts();
            current[1] = current[1] + 32'd1;
            for (int engine = 0; engine < ENGINES; engine++) begin
                current[engine + 2] = current[engine + 2] + 32'd1;
            end
        end
        prior = current;
    endtask

    // CLEAR cut 48 times at the third edge after the address phase, over
    // sixteen phases and reset lengths of three to five cycles, and four
    // times each a cycle earlier and later. The table cuts come first, while
    // no block is in progress.
    task automatic run_fabric_reset_cuts();
        logic [31:0] prior [0:CUT_COUNTERS-1];
        find_cut_source();
        find_held_source();
        table_cuts();

        // a held block in each engine
        cut_applied = 0;
        cut_dropped = 0;
        for (int engine = 0; engine < ENGINES; engine++) begin
            held_tags[engine] = cut_tag(engine);
            forget_tag(held_tags[engine]);
            expect_block(held_source, held_tags[engine]);
        end
        cut_sbn = cut_sbn + 1;
        add_held_counts();
        read_cut_counters(prior);

        // CLEAR cuts
        for (int try_index = 0; try_index < 56; try_index++) begin
            if (try_index < 48) begin
                clear_cut_by_fabric_reset(try_index, 3, 3 + try_index / CUT_PHASES, try_index % CUT_PHASES, prior);
            end else begin
                clear_cut_by_fabric_reset(try_index, 2 + 2 * (try_index % 2), 3, 2 * (try_index - 48), prior);
            end
        end
        $display("clear cut by a fabric reset: %0d applied, %0d dropped", cut_applied, cut_dropped);
        if (cut_applied == 0 || cut_dropped == 0) begin
            fail("clear cut by a fabric reset", "the tries did not give both outcomes, so the case is void");
        end

        // held blocks completed
        ahb_write(REG_CTRL, CTRL_ENABLE);
        for (int engine = 0; engine < ENGINES; engine++) begin
            queue_block_part(held_source, held_tags[engine], 1, block_length(held_source) - 1, 0);
        end
        wait_ingress_empty(4000);
        wait_expected(8000);
        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
        ahb_write(REG_IRQ_STATUS, IRQ_ALL);
        misaligned_irq_due = 1'b0;
        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
        clear_all_counters("fabric reset cuts");
        finish_checks("fabric reset cuts", 32'h0);
    endtask

    // -----------------------------------------------------------------------
    // Cases: repair symbols past the rank point, idle timeout behind a held
    // ingress
    // -----------------------------------------------------------------------

    // Blocks of the model's past_rank and held_ingress cases, written by the
    // generator in tests/cases/model_blocks
    localparam int PAST_RANK_BLOCKS   = 5;
    localparam int PAST_RANK_SYMBOLS  = 16;
    localparam int EXACT_PAST_RANK    = 11;
    localparam int HELD_EGRESS_CYCLES = 20000;

    // Cycles in which a beat is offered and not taken, the current run and
    // the longest
    bit     hold_watch = 1'b0;
    longint hold_cycles;
    longint hold_longest;

    always @(negedge clk_core) begin
        if (hold_watch) begin
            if (sym_in_valid === 1'b1 && sym_in_ready !== 1'b1) begin
                hold_cycles = hold_cycles + 1;
                if (hold_cycles > hold_longest) begin
                    hold_longest = hold_cycles;
                end
            end else begin
                hold_cycles = 0;
            end
        end
    end

    task automatic wait_blocks_done(input int count, input longint limit_cycles, input string what);
        logic [31:0] done;
        longint start;
        start = core_cycle;
        forever begin
            ahb_read(REG_BLOCKS_DONE, done);
            if (done == 32'(count)) begin
                return;
            end
            if (core_cycle - start > limit_cycles) begin
                fail(what, $sformatf("BLOCKS_DONE reads %0d after %0d cycles, %0d expected", done, limit_cycles,
                                     count));
                return;
            end
        end
    endtask

    // A symbol after the rank point is forwarded, or dropped as late once its
    // engine reads TAIL (rule 3), so only a bound on the drops is known.
    task automatic take_late_drops(input int most, input string what);
        logic [31:0] late;
        ahb_read(REG_DROP_LATE, late);
        $display("%s: %0d symbols past the rank point dropped as late", what, int'(late) - expect_drop_late);
        if (int'(late) < expect_drop_late || int'(late) > expect_drop_late + most) begin
            fail(what, $sformatf("DROP_LATE reads %0d, %0d to %0d expected", late, expect_drop_late,
                                 expect_drop_late + most));
        end
        expect_drop_late = int'(late);
    endtask

    // one line for each block that has not sent all its recovered symbols
    task automatic report_blocks(input int first_block, input int last_block, input string what);
        logic [12:0] tag;
        int lost;
        for (int index = first_block; index <= last_block; index++) begin
            tag = scenario_tags[index];
            lost = 0;
            for (int line = 0; line < expected_count; line++) begin
                if ({expected_words[line][540:536], expected_words[line][535:528]} == tag) begin
                    lost = lost + 1;
                end
            end
            if (tag_symbols_emitted[tag] != lost) begin
                fail(what, $sformatf("%s (K %0d, %0d symbols) sent %0d of its %0d lost source symbols",
                                     tag_text(tag), stimulus_words[tag_first_line[tag]][534:528],
                                     block_length(tag), tag_symbols_emitted[tag], lost));
            end
        end
    endtask

    // K' = 101 blocks that receive repair symbols after the one that brings
    // them to rank, sent alone and back to back: K = 98 to 101 at 10% loss
    // and K = 101 with every source symbol, each with 16 repair symbols past
    // its rank point. Then a K = 101 block of ESI 0 to 115 less 3, 12, 32 and
    // 48, which reaches rank with ESI 104, and right behind it one symbol of
    // each of five new blocks and the whole block of a seventh flow. Every
    // block must complete, so the seventh flow's symbol, waiting under rule 7
    // for the first block's tail, must be dispatched.
    task automatic past_rank_blocks();
        logic [12:0] exact;
        int late_before;
        longint accepted_before;
        longint start;

        watchdog_cycles = core_cycle + 160000;
        late_before = expect_drop_late;
        load_scenario("model_blocks/past_rank");
        exact = scenario_tags[PAST_RANK_BLOCKS];
        foreach (scenario_tags[index]) begin
            expect_block(scenario_tags[index], scenario_tags[index]);
        end

        queue_scenario(0, tag_first_line[exact] - 1);
        wait_ingress_empty(40000);
        wait_blocks_done(expect_blocks_done + PAST_RANK_BLOCKS, 20000, "seven: past the rank point");
        $display("seven: past the rank point, %0d blocks taken and done by cycle %0d", PAST_RANK_BLOCKS, core_cycle);
        repeat (200) @(posedge clk_core);
        report_blocks(0, PAST_RANK_BLOCKS - 1, "seven: past the rank point");
        expect_blocks_done = expect_blocks_done + PAST_RANK_BLOCKS;
        take_late_drops(PAST_RANK_BLOCKS * PAST_RANK_SYMBOLS, "seven: past the rank point");
        check_counters("seven: past the rank point");

        accepted_before = ingress_symbols_accepted;
        hold_cycles = 0;
        hold_watch = 1'b1;
        start = core_cycle;
        queue_scenario(tag_first_line[exact], stimulus_count - 1);
        while ((ingress_queue.size() > 0 || ingress_busy) && core_cycle - start < 30000) begin
            @(posedge clk_core);
        end
        hold_watch = 1'b0;
        if (ingress_queue.size() > 0 || ingress_busy) begin
            fail("seven: rule 7 behind a tail", $sformatf("%0d of %0d symbols taken in %0d cycles, a beat offered and not taken for the last %0d",
                                                          ingress_symbols_accepted - accepted_before,
                                                          stimulus_count - tag_first_line[exact], core_cycle - start,
                                                          hold_cycles));
        end
        wait_expected(20000);
        report_blocks(PAST_RANK_BLOCKS, scenario_tags.size() - 1, "seven: rank with ESI 104 of 115");
        expect_blocks_done = expect_blocks_done + scenario_tags.size() - PAST_RANK_BLOCKS;
        take_late_drops(EXACT_PAST_RANK, "seven: rank with ESI 104 of 115");
        finish_checks("seven: repair symbols past the rank point", expect_drop_late > late_before ? IRQ_LATE : 32'h0);
    endtask

    // A whole K = 40 block with ten symbols to send, held in TAIL by the
    // stopped egress, four symbols of each of five K = 30 blocks, one symbol
    // of a K = 20 block of a seventh flow, and the rest of the six blocks,
    // back to back with IDLE_TIMEOUT at 3,000. The seventh flow's symbol waits under rule 7, so the cluster
    // holds the ingress and the five blocks behind it. Egress back-pressure
    // loses nothing, so once the egress runs again after 20,000 cycles all
    // seven blocks must complete.
    task automatic held_ingress_timeout();
        longint accepted_before;
        longint start;

        watchdog_cycles = core_cycle + 100000;
        load_scenario("model_blocks/held_ingress");
        expect_scenario();
        ahb_write(REG_IDLE_TIMEOUT, 32'(scenario_idle_timeout));
        egress_ready_percent = 0;
        hold_cycles = 0;
        hold_longest = 0;
        hold_watch = 1'b1;
        accepted_before = ingress_symbols_accepted;
        start = core_cycle;
        queue_scenario(0, stimulus_count - 1);
        while (core_cycle - start < HELD_EGRESS_CYCLES) begin
            @(posedge clk_core);
        end

        // No engine can be free while the egress is stopped, so the ingress
        // must still be held here.
        $display("short: held ingress, %0d of %0d symbols taken, ingress held for %0d cycles at cycle %0d",
                 ingress_symbols_accepted - accepted_before, stimulus_count, hold_cycles, core_cycle);
        if (ingress_queue.size() == 0 || hold_cycles < scenario_idle_timeout + ABORT_SLACK) begin
            fail("short: idle timeout behind a held ingress", $sformatf("ingress held for %0d cycles when the egress runs again (longest %0d), %0d symbols left to send",
                                                                       hold_cycles, hold_longest,
                                                                       ingress_queue.size()));
        end
        egress_ready_percent = 100;
        wait_ingress_empty(20000);
        hold_watch = 1'b0;
        wait_expected(20000);
        report_blocks(0, scenario_tags.size() - 1, "short: idle timeout behind a held ingress");
        add_scenario_counts();
        finish_checks("short: idle timeout behind a held ingress", 32'h0);
    endtask

    // -----------------------------------------------------------------------
    // Run selection
    // -----------------------------------------------------------------------

    initial begin : main
        traffic_random = 32'h1234_5679;
        egress_random = 32'h0BAD_CAFE;
        passthrough_random = 32'h5EED_0001;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        load_tables_file();
        case (test_name)
            "workload":     run_workload();
            "waves":        run_waves();
            "small":        run_small();
            "hdpc":         run_hdpc();
            "seven":        run_seven();
            "late":         run_late();
            "short":        run_short();
            "resets": begin
                // the sign-off bench has twelve runs at most
                run_resets();
                run_misaligned_irq();
                run_fabric_reset_cuts();
            end
            "tableload":    run_tableload();
            "backpressure": run_backpressure();
            "passthrough":  run_passthrough();
            "ready": begin
                run_ready();
                run_ctrl_at_transfer_end();
            end
            default: begin
                fail("bench", {"unknown run name ", test_name});
            end
        endcase
        run_complete = 1'b1;
        end_run();
    end

endmodule
