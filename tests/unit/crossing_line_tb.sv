// LINE_NUMBER readback across a core reset

`timescale 1ns/1ps

module crossing_line_tb;

    logic clk_core = 1'b0;
    logic clk_axil = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_axil_n = 1'b0;
    int   errors = 0;
    int   reads = 0;

    // clk_axil rises with every other clk_core rising edge
    initial begin
        forever begin
            #4.25;
            clk_core = ~clk_core;
            if (clk_core) begin
                clk_axil = ~clk_axil;
            end
        end
    end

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

    // stand-in for the pixel input's line number and line start, cleared at
    // once by the core reset
    logic        start_next = 1'b0;
    logic [15:0] number_next = '0;
    logic        start_q;
    logic [15:0] number_q;
    logic [15:0] line_number;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            start_q  <= 1'b0;
            number_q <= '0;
        end else begin
            start_q <= start_next;
            if (start_next) begin
                number_q <= number_next;
            end
        end
    end

    // The clear reaches the low byte of the number 0.4 ns after the reset and
    // the high byte 2.0 ns after it, as two branches of a reset tree would.
    assign #0.4 line_number[7:0]  = number_q[7:0];
    assign #2.0 line_number[15:8] = number_q[15:8];

    logic [11:0] araddr = 12'h008;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        awready;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic [7:0]  cfg_threshold;
    logic        cfg_line_load;
    logic [15:0] cfg_line_number;

    dpc_axil_regs #(
        .LABELS (128)
    ) u_regs (
        .clk_lite        (clk_axil),
        .rst_lite_n      (rst_lite_n),
        .rst_lite_sync_n (rst_lite_sync_n),
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_sync_n      (rst_sync_n),
        .axil_awaddr     (12'h000),
        .axil_awvalid    (1'b0),
        .axil_awready    (awready),
        .axil_wdata      (32'h0),
        .axil_wstrb      (4'h0),
        .axil_wvalid     (1'b0),
        .axil_wready     (wready),
        .axil_bresp      (bresp),
        .axil_bvalid     (bvalid),
        .axil_bready     (1'b1),
        .axil_araddr     (araddr),
        .axil_arvalid    (arvalid),
        .axil_arready    (arready),
        .axil_rdata      (rdata),
        .axil_rresp      (rresp),
        .axil_rvalid     (rvalid),
        .axil_rready     (1'b1),
        .cfg_threshold   (cfg_threshold),
        .cfg_line_load   (cfg_line_load),
        .cfg_line_number (cfg_line_number),
        .line_start      (start_q),
        .line_number     (line_number),
        .dp_clear        (1'b0),
        .bist_hold       (1'b0),
        .labels_in_use   (9'd0),
        .ev_line         (1'b0),
        .ev_patch        (1'b0),
        .ev_run_drop     (3'd0),
        .ev_label_drop   (1'b0),
        .ev_batch_drop   (1'b0),
        .ev_oversized    (1'b0),
        .ev_late         (1'b0),
        .ev_stale        (1'b0),
        .ev_link_drop    (3'd0)
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // Read LINE_NUMBER with AR presented at once and taken at the next
    // clk_axil edge, so that the read samples two or three clk_core edges
    // after the call. The slave must be idle.
    task automatic read_line_number(output logic [15:0] value);
        #0.1;
        if (!arready) begin
            fail("AR not ready for a read");
        end
        arvalid = 1'b1;
        @(posedge clk_axil);
        #0.1;
        arvalid = 1'b0;
        @(posedge clk_axil);
        #0.1;
        if (!rvalid) begin
            fail("no read data in the cycle after AR");
        end
        value = rdata[15:0];
        reads++;
        @(posedge clk_axil);
    endtask

    // Start a line with the given number at the next clk_core edge.
    task automatic line_start(input logic [15:0] number);
        @(negedge clk_core);
        start_next  = 1'b1;
        number_next = number;
        @(negedge clk_core);
        start_next = 1'b0;
    endtask

    task automatic release_resets();
        repeat (8) @(posedge clk_core);
        #1.7;
        rst_core_n = 1'b1;
        rst_axil_n = 1'b1;
        repeat (12) @(posedge clk_core);
    endtask

    // One trial: line previous, then line number, then rst_core_n asserted
    // offset ns from the clk_core edge that follows the line start by edges.
    // Every read across the reset returns previous, number or 0.
    task automatic trial(input int edges, input real offset, input logic [15:0] previous, input logic [15:0] number);
        logic [15:0] value;
        logic [15:0] seen [3];

        line_start(previous);
        repeat (6) @(posedge clk_core);
        read_line_number(value);
        if (value !== previous) begin
            fail($sformatf("LINE_NUMBER reads 0x%04h before the reset, want 0x%04h", value, previous));
        end

        // line start at edge c, reset near edge c + edges, reads sampling
        // over the next edges
        @(negedge clk_core);
        start_next  = 1'b1;
        number_next = number;
        @(posedge clk_core);
        fork
            begin
                @(negedge clk_core);
                start_next = 1'b0;
            end
            begin
                repeat (edges - 1) @(posedge clk_core);
                #(8.5 + offset);
                rst_core_n = 1'b0;
            end
            begin
                for (int k = 0; k < 3; k++) begin
                    read_line_number(seen[k]);
                end
            end
        join
        foreach (seen[k]) begin
            if (seen[k] !== previous && seen[k] !== number && seen[k] !== 16'h0000) begin
                fail($sformatf("reset %0.2f ns from edge %0d after the line start: read %0d returns 0x%04h, want 0x%04h, 0x%04h or 0",
                               offset, edges, k, seen[k], previous, number));
            end
        end
        release_resets();
        read_line_number(value);
        if (value !== 16'h0000) begin
            fail($sformatf("LINE_NUMBER reads 0x%04h after the reset", value));
        end
    endtask

    initial begin
        logic [15:0] value;
        real         offset;

        $display("resets from power-up");
        release_resets();
        read_line_number(value);
        if (value !== 16'h0000) begin
            fail($sformatf("LINE_NUMBER reads 0x%04h after power-up", value));
        end

        // Sweep the reset over the load edges of the readback and of its
        // capture, 2.0 ns on either side of each edge.
        for (int edges = 1; edges <= 3; edges++) begin
            $display("rst_core_n swept over edge %0d after the line start", edges);
            for (int step = 0; step <= 16; step++) begin
                offset = -2.0 + 0.25 * step;
                trial(edges, offset, 16'h0A0B + 16'(step), 16'h1234 + 16'(256 * step + edges));
            end
        end

        $display("%0d reads, %0d errors", reads, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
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
