// AXI4-Lite register unit test

`timescale 1ns/1ps

module control_axil_tb;

    logic clk_core = 1'b0;
    logic clk_axil = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_axil_n = 1'b0;
    int   errors = 0;

    // 2:1 clocks with aligned rising edges
    always #4.25 clk_core = ~clk_core;
    always #8.5  clk_axil = ~clk_axil;

    logic rst_n;
    logic rst_sync_n;
    logic rst_lite_n;
    logic rst_lite_sync_n;

    dpc_reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (1'b0),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    dpc_reset_sync u_lite_reset (
        .clk        (clk_axil),
        .rst_in_n   (rst_axil_n),
        .test_mode  (1'b0),
        .rst_n      (rst_lite_n),
        .rst_sync_n (rst_lite_sync_n)
    );

    logic [11:0] awaddr;
    logic        awvalid;
    logic        awready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready;
    logic [11:0] araddr;
    logic        arvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready;

    logic [7:0]  cfg_threshold;
    logic        cfg_line_load;
    logic [15:0] cfg_line_number;
    logic        line_start;
    logic [15:0] line_number;
    logic        dp_clear;
    logic        bist_hold;
    logic [8:0]  labels_in_use;
    logic [8:0]  events;

    dpc_axil_regs #(
        .LABELS (128)
    ) u_regs (
        .clk_lite        (clk_axil),
        .rst_lite_n      (rst_lite_n),
        .rst_lite_sync_n (rst_lite_sync_n),
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_sync_n      (rst_sync_n),
        .axil_awaddr     (awaddr),
        .axil_awvalid    (awvalid),
        .axil_awready    (awready),
        .axil_wdata      (wdata),
        .axil_wstrb      (wstrb),
        .axil_wvalid     (wvalid),
        .axil_wready     (wready),
        .axil_bresp      (bresp),
        .axil_bvalid     (bvalid),
        .axil_bready     (bready),
        .axil_araddr     (araddr),
        .axil_arvalid    (arvalid),
        .axil_arready    (arready),
        .axil_rdata      (rdata),
        .axil_rresp      (rresp),
        .axil_rvalid     (rvalid),
        .axil_rready     (rready),
        .cfg_threshold   (cfg_threshold),
        .cfg_line_load   (cfg_line_load),
        .cfg_line_number (cfg_line_number),
        .line_start      (line_start),
        .line_number     (line_number),
        .dp_clear        (dp_clear),
        .bist_hold       (bist_hold),
        .labels_in_use   (labels_in_use),
        .ev_line         (events[0]),
        .ev_patch        (events[1]),
        .ev_run_drop     ({2'b00, events[2]}),
        .ev_label_drop   (events[3]),
        .ev_batch_drop   (events[4]),
        .ev_oversized    (events[5]),
        .ev_late         (events[6]),
        .ev_stale        (events[7]),
        .ev_link_drop    ({2'b00, events[8]})
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // count line loads seen in the core clock
    int          line_loads = 0;
    logic [15:0] loaded_number;

    always @(posedge clk_core) begin
        if (cfg_line_load) begin
            line_loads++;
            loaded_number = cfg_line_number;
        end
    end

    // no handshake while a reset is asserted
    always @(posedge clk_axil) begin
        if (!rst_axil_n && (awready || wready || arready)) begin
            fail("AXI4-Lite ready high during rst_axil_n");
        end
        if (bvalid && bresp != 2'b00) begin
            fail("BRESP not OKAY");
        end
        if (rvalid && rresp != 2'b00) begin
            fail("RRESP not OKAY");
        end
    end

    task automatic lite_step();
        @(posedge clk_axil);
        #1;
    endtask

    task automatic core_step();
        @(posedge clk_core);
        #1;
    endtask

    // write with the address and data phases apart by offset cycles
    task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, input int offset);
        int  cycles = 0;
        bit  aw_done = 0;
        bit  w_done = 0;
        awaddr = address;
        wdata  = data;
        wstrb  = strobes;
        bready = 1'b1;
        awvalid = offset >= 0;
        wvalid  = offset <= 0;
        while (!(aw_done && w_done)) begin
            @(posedge clk_axil);
            if (awvalid && awready) begin
                aw_done = 1;
            end
            if (wvalid && wready) begin
                w_done = 1;
            end
            #1;
            cycles++;
            if (aw_done) begin
                awvalid = 1'b0;
            end
            if (w_done) begin
                wvalid = 1'b0;
            end
            if (cycles >= (offset < 0 ? -offset : offset)) begin
                awvalid = !aw_done;
                wvalid  = !w_done;
            end
            if (cycles > 50) begin
                fail("write handshake timed out");
                return;
            end
        end
        while (!bvalid) begin
            lite_step();
        end
        @(posedge clk_axil);
        #1;
        bready = 1'b0;
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
        int cycles = 0;
        araddr  = address;
        arvalid = 1'b1;
        rready  = 1'b1;
        do begin
            @(posedge clk_axil);
            cycles++;
        end while (!arready && cycles < 50);
        #1;
        arvalid = 1'b0;
        while (!rvalid && cycles < 50) begin
            lite_step();
            cycles++;
        end
        if (cycles >= 50) begin
            fail("read handshake timed out");
        end
        data = rdata;
        lite_step();
        rready = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        axil_read(address, data);
        if (data !== value) begin
            fail($sformatf("%s: read %h at %h, expected %h", what, data, address, value));
        end
    endtask

    // pulse events in the core clock
    task automatic pulse_events(input logic [8:0] which, input int count);
        for (int i = 0; i < count; i++) begin
            events = which;
            core_step();
            events = '0;
            core_step();
        end
    endtask

    task automatic idle_bus();
        awaddr  = '0;
        awvalid = 1'b0;
        wdata   = '0;
        wstrb   = '0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        araddr  = '0;
        arvalid = 1'b0;
        rready  = 1'b0;
    endtask

    logic [31:0] value;
    logic [31:0] lines_before;
    int          loads_before;

    initial begin
        idle_bus();
        events        = '0;
        line_start    = 1'b0;
        line_number   = '0;
        dp_clear      = 1'b0;
        bist_hold     = 1'b0;
        labels_in_use = '0;

        // reset both domains at their minimum lengths
        repeat (2) lite_step();
        rst_core_n = 1'b1;
        rst_axil_n = 1'b1;
        lite_step();
        rst_core_n = 1'b0;
        rst_axil_n = 1'b0;
        repeat (4) lite_step();
        rst_core_n = 1'b1;
        rst_axil_n = 1'b1;

        // access in the first cycle after reset
        $display("reset values");
        expect_read(12'h000, 32'h4450_4301, "ID");
        expect_read(12'h004, 32'h0000_0020, "THRESHOLD reset");
        expect_read(12'h008, 32'h0000_0000, "LINE_NUMBER reset");
        expect_read(12'h00C, 32'h0000_7F00, "STATUS");
        expect_read(12'h014, 32'h0000_0000, "LABEL_PEAK reset");
        for (int n = 0; n < 9; n++) begin
            expect_read(12'(12'h020 + 4 * n), 32'h0, "counter reset");
        end
        if (cfg_threshold !== 8'h20) begin
            fail("cfg_threshold reset value");
        end

        // write orders and strobes
        $display("writes in every phase order, strobes per byte");
        axil_write(12'h004, 32'hFFFF_FF55, 4'b0001, 0);
        expect_read(12'h004, 32'h0000_0055, "THRESHOLD together");
        axil_write(12'h004, 32'h0000_0066, 4'b0001, 2);
        expect_read(12'h004, 32'h0000_0066, "THRESHOLD AW first");
        axil_write(12'h004, 32'h0000_0077, 4'b0001, -3);
        expect_read(12'h004, 32'h0000_0077, "THRESHOLD W first");
        axil_write(12'h004, 32'h0000_0011, 4'b1110, 0);
        expect_read(12'h004, 32'h0000_0077, "THRESHOLD without its strobe");
        if (cfg_threshold !== 8'h77) begin
            fail("cfg_threshold does not follow THRESHOLD");
        end

        // read-only and unmapped addresses
        axil_write(12'h000, 32'h1234_5678, 4'b1111, 0);
        axil_write(12'h00C, 32'hFFFF_FFFF, 4'b1111, 0);
        axil_write(12'h020, 32'hFFFF_FFFF, 4'b1111, 0);
        axil_write(12'h7FC, 32'hFFFF_FFFF, 4'b1111, 0);
        expect_read(12'h000, 32'h4450_4301, "ID after write");
        expect_read(12'h00C, 32'h0000_7F00, "STATUS after write");
        expect_read(12'h020, 32'h0, "LINES after write");
        expect_read(12'h018, 32'h0, "unmapped 0x018");
        expect_read(12'h044, 32'h0, "unmapped 0x044");
        expect_read(12'h010, 32'h0, "COUNTER_CLEAR reads 0");
        expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");

        // line number load
        $display("LINE_NUMBER load pulse");
        loads_before = line_loads;
        axil_write(12'h008, 32'h0000_BEEF, 4'b0011, 0);
        repeat (4) core_step();
        if (line_loads != loads_before + 1 || loaded_number !== 16'hBEEF) begin
            fail($sformatf("line load: %0d pulses, number %h", line_loads - loads_before, loaded_number));
        end
        axil_write(12'h008, 32'h0000_1200, 4'b0010, 1);
        repeat (4) core_step();
        if (line_loads != loads_before + 2 || loaded_number !== 16'h12EF) begin
            fail($sformatf("line load high byte: %0d pulses, number %h", line_loads - loads_before, loaded_number));
        end
        axil_write(12'h008, 32'h0000_FFFF, 4'b1100, 0);
        repeat (4) core_step();
        if (line_loads != loads_before + 2) begin
            fail("line load without strobes on [15:0]");
        end

        // readback of the last line started
        line_number = 16'h0042;
        core_step();
        line_start = 1'b1;
        core_step();
        line_start = 1'b0;
        repeat (2) core_step();
        line_number = 16'h0043;
        expect_read(12'h008, 32'h0000_0042, "LINE_NUMBER readback");

        // counters
        $display("counters and clears");
        for (int n = 0; n < 9; n++) begin
            pulse_events(9'(1 << n), n + 1);
        end
        pulse_events(9'h1FF, 3);
        for (int n = 0; n < 9; n++) begin
            expect_read(12'(12'h020 + 4 * n), 32'(n + 4), "counter count");
        end
        axil_write(12'h010, 32'h0000_0105, 4'b0011, 0);
        for (int n = 0; n < 9; n++) begin
            expect_read(12'(12'h020 + 4 * n), (n == 0 || n == 2 || n == 8) ? 32'h0 : 32'(n + 4), "counter clear");
        end
        pulse_events(9'h100, 2);
        axil_write(12'h010, 32'h0000_01FF, 4'b0001, 0);
        for (int n = 0; n < 9; n++) begin
            expect_read(12'(12'h020 + 4 * n), (n == 8) ? 32'h2 : 32'h0, "counter clear low byte");
        end

        // saturation
        u_regs.counter[3] = 32'hFFFF_FFFD;
        pulse_events(9'h008, 5);
        expect_read(12'h02C, 32'hFFFF_FFFF, "saturated counter");

        // label peak
        $display("label peak");
        labels_in_use = 9'd17;
        repeat (3) core_step();
        labels_in_use = 9'd90;
        repeat (3) core_step();
        labels_in_use = 9'd12;
        repeat (3) core_step();
        expect_read(12'h014, 32'd90, "LABEL_PEAK");
        axil_write(12'h010, 32'h0000_0200, 4'b0010, 0);
        repeat (3) core_step();
        expect_read(12'h014, 32'd12, "LABEL_PEAK after clear");

        // status
        bist_hold = 1'b1;
        repeat (3) core_step();
        expect_read(12'h00C, 32'h0000_7F01, "STATUS hold");
        bist_hold = 1'b0;

        // dp_clear restarts the line readback but keeps counters and configuration
        dp_clear = 1'b1;
        core_step();
        dp_clear = 1'b0;
        repeat (3) core_step();
        expect_read(12'h008, 32'h0, "LINE_NUMBER after dp_clear");
        expect_read(12'h004, 32'h0000_0077, "THRESHOLD after dp_clear");

        // core reset alone, asserted just before a clk_axil edge
        $display("rst_core_n alone");
        pulse_events(9'h001, 7);
        axil_read(12'h020, lines_before);
        @(posedge clk_axil);
        #16;
        rst_core_n = 1'b0;
        for (int i = 0; i < 8; i++) begin
            @(posedge clk_core);
            if (u_regs.counter[0] !== lines_before && u_regs.counter[0] !== 32'h0) begin
                fail($sformatf("LINES mixed during core reset: %h", u_regs.counter[0]));
            end
        end
        #1;
        rst_core_n = 1'b1;
        expect_read(12'h020, 32'h0, "LINES after core reset");
        expect_read(12'h004, 32'h0000_0077, "THRESHOLD kept over core reset");

        // lite reset alone: the threshold moves once, at a clk_axil edge
        $display("rst_axil_n alone");
        pulse_events(9'h002, 2);
        @(posedge clk_axil);
        #7;
        rst_axil_n = 1'b0;
        for (int i = 0; i < 16; i++) begin
            @(posedge clk_core);
            if (cfg_threshold !== 8'h77 && cfg_threshold !== 8'h20) begin
                fail($sformatf("threshold neither old nor reset value: %h", cfg_threshold));
            end
        end
        #1;
        rst_axil_n = 1'b1;
        expect_read(12'h004, 32'h0000_0020, "THRESHOLD after lite reset");
        expect_read(12'h024, 32'h2, "PATCHES kept over lite reset");
        if (line_loads != loads_before + 2) begin
            fail("line load pulse from a lite reset");
        end

        // lite reset in the middle of a write
        awaddr  = 12'h004;
        wdata   = 32'h0000_0099;
        wstrb   = 4'b0001;
        awvalid = 1'b1;
        wvalid  = 1'b1;
        @(posedge clk_axil);
        #1;
        rst_axil_n = 1'b0;
        idle_bus();
        repeat (4) lite_step();
        rst_axil_n = 1'b1;
        expect_read(12'h004, 32'h0000_0020, "THRESHOLD after a write cut by reset");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
