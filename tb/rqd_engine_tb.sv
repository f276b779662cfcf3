// ---------------------------------------------------------------------------
// rqd_engine_tb.sv   Engine partition bench at its own ports
// ---------------------------------------------------------------------------

// Inside the cluster both beats of a symbol arrive back to back, only
// STATUS, BUSY_CYCLES and SYMBOLS_IN are read, and only symbols of the bound
// block are forwarded, so these rules of the partition are checked here.
// The block's symbols are all zero, so every recovered symbol must be zero.
module rqd_engine_tb;

    localparam logic [11:0] ADDR_STATUS      = 12'h400;
    localparam logic [11:0] ADDR_BLOCKS_DONE = 12'h401;
    localparam logic [11:0] ADDR_DROP_TAG    = 12'h403;
    localparam logic [11:0] ADDR_BUSY_CYCLES = 12'h404;
    localparam logic [11:0] ADDR_SYMBOLS_IN  = 12'h405;
    localparam logic [11:0] ADDR_UNLISTED    = 12'h407;

    localparam logic [12:0] TAG_BOUND = {5'd3, 8'd7};
    localparam logic [12:0] TAG_OTHER = {5'd3, 8'd8};

    localparam int HOLD_CYCLES     = 1000;
    localparam int STATE_LIMIT     = 20000;
    localparam int WATCHDOG_CYCLES = 60000;

    localparam logic [1:0] STATE_IDLE    = 2'd0;
    localparam logic [1:0] STATE_COLLECT = 2'd1;
    localparam logic [1:0] STATE_TAIL    = 2'd2;

    // K = 10 block whose first ten symbols (ESI 0 and these nine) leave the
    // dense solve short of rank with HDPC row 9 already chosen, as the
    // reference model finds. ESI 1 then completes it, and the source symbols
    // 2 to 7 and 9 are recovered.
    localparam int SHORT_SYMBOLS = 9;
    localparam logic [15:0] SHORT_ESI [SHORT_SYMBOLS] = '{16'd31, 16'd29, 16'd22, 16'd19, 16'd11, 16'd26, 16'd30,
                                                          16'd8, 16'd39};
    localparam logic [15:0] LAST_ESI = 16'd1;
    localparam int RECOVERED = 7;
    localparam logic [15:0] RECOVERED_ESI [RECOVERED] = '{16'd2, 16'd3, 16'd4, 16'd5, 16'd6, 16'd7, 16'd9};

    // -----------------------------------------------------------------------
    // Clock and cycle count
    // -----------------------------------------------------------------------

    real      period_ns;
    logic     clk_core;
    longint   cycle;
    int       errors;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.219;
        end
        clk_core = 1'b0;
        forever begin
            #(period_ns * 0.5 * 1ns);
            clk_core = ~clk_core;
        end
    end

    initial begin
        cycle = 0;
        errors = 0;
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG_CYCLES) begin
            $display("FAIL watchdog: run not ended after %0d cycles", WATCHDOG_CYCLES);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    logic         rst_core_n;
    logic         din_valid;
    logic         din_ready;
    logic         din_first;
    logic [255:0] din_data;
    logic [15:0]  din_esi;
    logic [6:0]   din_k;
    logic [12:0]  din_tag;
    logic         din_abort;
    logic [1:0]   din_state;
    logic         dout_valid;
    logic         dout_first;
    logic [255:0] dout_data;
    logic [15:0]  dout_esi;
    logic [12:0]  dout_tag;
    logic         ctl_valid;
    logic         ctl_write;
    logic [11:0]  ctl_addr;
    logic [31:0]  ctl_wdata;
    logic [31:0]  ctl_rdata;
    logic         ctl_rvalid;
    logic [7:0]   scan_out;

    rqd_engine dut (
        .clk_core  (clk_core),
        .rst_core_n(rst_core_n),
        .din_valid (din_valid),
        .din_ready (din_ready),
        .din_first (din_first),
        .din_data  (din_data),
        .din_esi   (din_esi),
        .din_k     (din_k),
        .din_tag   (din_tag),
        .din_abort (din_abort),
        .din_state (din_state),
        .dout_valid(dout_valid),
        .dout_ready(1'b1),
        .dout_first(dout_first),
        .dout_data (dout_data),
        .dout_esi  (dout_esi),
        .dout_tag  (dout_tag),
        .ctl_valid (ctl_valid),
        .ctl_write (ctl_write),
        .ctl_addr  (ctl_addr),
        .ctl_wdata (ctl_wdata),
        .ctl_rdata (ctl_rdata),
        .ctl_rvalid(ctl_rvalid),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // -----------------------------------------------------------------------
    // Drivers
    // -----------------------------------------------------------------------

    // Inputs change 0.1 ns after the rising edge.
    task automatic next_cycle();
        @(posedge clk_core);
        #0.1ns;
    endtask

    task automatic fail(input string check, input string detail);
        errors = errors + 1;
        $display("FAIL %s at cycle %0d: %s", check, cycle, detail);
    endtask

    // one beat, held until it is taken
    task automatic send_beat(input bit first, input logic [12:0] tag, input logic [15:0] esi);
        din_valid = 1'b1;
        din_first = first;
        din_tag = tag;
        din_esi = esi;
        din_k = 7'd10;
        din_data = (tag == TAG_BOUND) ? '0 : {8{esi, 2'd0, first, tag}};
        do begin
            @(negedge clk_core);
        end while (!din_ready);
        next_cycle();
        din_valid = 1'b0;
    endtask

    // read access, data exactly two cycles later
    task automatic ctl_read(input logic [11:0] address, output logic [31:0] value);
        ctl_valid = 1'b1;
        ctl_write = 1'b0;
        ctl_addr = address;
        next_cycle();
        ctl_valid = 1'b0;
        @(negedge clk_core);
        if (ctl_rvalid) begin
            fail("ctl_rvalid", $sformatf("read of 0x%03h valid after one cycle", address));
        end
        @(negedge clk_core);
        if (!ctl_rvalid) begin
            fail("ctl_rvalid", $sformatf("read of 0x%03h not valid after two cycles", address));
        end
        value = ctl_rdata;
        next_cycle();
    endtask

    task automatic ctl_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        ctl_read(address, value);
        if (value !== expected) begin
            fail(name, $sformatf("reads 0x%08h, expected 0x%08h", value, expected));
        end
    endtask

    task automatic ctl_write_word(input logic [11:0] address, input logic [31:0] value);
        ctl_valid = 1'b1;
        ctl_write = 1'b1;
        ctl_addr = address;
        ctl_wdata = value;
        next_cycle();
        ctl_valid = 1'b0;
        ctl_write = 1'b0;
    endtask

    // random-number tables of the reference model, word n at table address n
    task automatic load_tables();
        logic [31:0] words [0:1023];
        for (int index = 0; index < 1024; index++) begin
            words[index] = 'x;
        end
        $readmemh("tests/cases/tables.hex", words);
        for (int index = 0; index < 1024; index++) begin
            if ($isunknown(words[index])) begin
                fail("test inputs", $sformatf("tests/cases/tables.hex has no word %0d", index));
                return;
            end
            ctl_write_word(12'(index), words[index]);
        end
    endtask

    // STATUS read back to back until its state is the one awaited
    task automatic wait_state(input logic [1:0] state, input string what);
        logic [31:0] value;
        longint start;
        start = cycle;
        do begin
            ctl_read(ADDR_STATUS, value);
            if (cycle - start > STATE_LIMIT) begin
                fail(what, $sformatf("STATUS reads 0x%08h after %0d cycles", value, STATE_LIMIT));
                return;
            end
            if (state == STATE_COLLECT && value[1:0] == STATE_IDLE) begin
                fail(what, "the engine returned to IDLE");
                return;
            end
        end while (value[1:0] != state);
    endtask

    // -----------------------------------------------------------------------
    // Recovered symbols
    // -----------------------------------------------------------------------

    logic [15:0] recovered_esi [$];

    always @(negedge clk_core) begin
        if (rst_core_n && dout_valid) begin
            if (dout_first) begin
                recovered_esi.push_back(dout_esi);
            end
            if (dout_data != '0 || dout_tag != TAG_BOUND) begin
                fail("dout", $sformatf("beat of esi %0d, tag 0x%04h, data not zero or tag not bound", dout_esi,
                                       dout_tag));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        longint hold_start;

        rst_core_n = 1'b0;
        din_valid = 1'b0;
        din_first = 1'b0;
        din_data = '0;
        din_esi = '0;
        din_k = '0;
        din_tag = '0;
        din_abort = 1'b0;
        ctl_valid = 1'b0;
        ctl_write = 1'b0;
        ctl_addr = '0;
        ctl_wdata = '0;

        // reset
        repeat (8) begin
            next_cycle();
        end
        rst_core_n = 1'b1;
        repeat (8) begin
            next_cycle();
        end
        load_tables();

        // A first beat binds the engine, and its second beat is held back. The
        // beat stays buffered in every cycle of the hold, so each one counts
        // in BUSY_CYCLES.
        send_beat(1'b1, TAG_BOUND, 16'd0);
        hold_start = cycle;
        repeat (HOLD_CYCLES) begin
            next_cycle();
        end
        send_beat(1'b0, TAG_BOUND, 16'd0);
        repeat (50) begin
            next_cycle();
        end
        ctl_read(ADDR_BUSY_CYCLES, value);
        $display("busy %0d cycles over a hold of %0d cycles", value, HOLD_CYCLES);
        if (longint'(value) < longint'(HOLD_CYCLES)) begin
            fail("BUSY_CYCLES", $sformatf("%0d cycles, but a beat was buffered for %0d", value, HOLD_CYCLES));
        end
        if (longint'(value) > cycle - hold_start) begin
            fail("BUSY_CYCLES", $sformatf("%0d cycles of %0d since the first beat", value, cycle - hold_start));
        end

        // a symbol of another block in COLLECT
        ctl_read(ADDR_STATUS, value);
        if (value[1:0] != 2'd1 && value[1:0] != 2'd3) begin
            fail("STATUS", $sformatf("reads 0x%08h, expected COLLECT or BUSY", value));
        end
        send_beat(1'b1, TAG_OTHER, 16'd1);
        send_beat(1'b0, TAG_OTHER, 16'd1);
        repeat (50) begin
            next_cycle();
        end
        ctl_expect(ADDR_DROP_TAG, 32'd1, "DROP_TAG");
        ctl_expect(ADDR_SYMBOLS_IN, 32'd1, "SYMBOLS_IN");
        ctl_expect(ADDR_UNLISTED, 32'd0, "unlisted word 0x407");

        // Ten symbols: the tail finds the rank short and the engine must go
        // back to COLLECT without a recovered symbol.
        for (int index = 0; index < SHORT_SYMBOLS; index++) begin
            send_beat(1'b1, TAG_BOUND, SHORT_ESI[index]);
            send_beat(1'b0, TAG_BOUND, SHORT_ESI[index]);
        end
        wait_state(STATE_TAIL, "short dense solve: TAIL");
        wait_state(STATE_COLLECT, "short dense solve: back to COLLECT");
        ctl_expect(ADDR_BLOCKS_DONE, 32'd0, "short dense solve: BLOCKS_DONE");
        if (recovered_esi.size() != 0) begin
            fail("short dense solve", $sformatf("%0d symbols recovered short of rank", recovered_esi.size()));
        end

        // the eleventh symbol completes the block
        send_beat(1'b1, TAG_BOUND, LAST_ESI);
        send_beat(1'b0, TAG_BOUND, LAST_ESI);
        wait_state(STATE_IDLE, "short dense solve: completion");
        ctl_expect(ADDR_BLOCKS_DONE, 32'd1, "short dense solve: BLOCKS_DONE");
        ctl_expect(ADDR_SYMBOLS_IN, 32'd11, "short dense solve: SYMBOLS_IN");
        if (recovered_esi.size() != RECOVERED) begin
            fail("short dense solve", $sformatf("%0d symbols recovered, expected %0d", recovered_esi.size(), RECOVERED));
        end else begin
            for (int index = 0; index < RECOVERED; index++) begin
                if (recovered_esi[index] != RECOVERED_ESI[index]) begin
                    fail("short dense solve", $sformatf("recovered symbol %0d has esi %0d, expected %0d", index,
                                                        recovered_esi[index], RECOVERED_ESI[index]));
                end
            end
        end

        $display("run ports: %0d errors, %0d cycles", errors, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
