// TAP and memory BIST unit test

`timescale 1ns/1ps

module control_bist_tb;

    logic clk_core = 1'b0;
    logic clk_test = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_test_n = 1'b0;
    int   errors = 0;

    always #4.25 clk_core = ~clk_core;

    // TCK, phase and period unrelated to the core clock
    initial begin
        #3.3;
        forever #20.0 clk_test = ~clk_test;
    end

    logic rst_n;
    logic rst_sync_n;

    dpc_reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (1'b0),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        start_request;
    logic        status_request;
    logic        status_ack;
    logic [17:0] status_word;
    logic        busy;
    logic        done;
    logic        bist_hold;
    logic        crop_idle;
    logic        dp_clear;
    logic        bist_en;
    logic [15:0] bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic        bist_data_even;
    logic        bist_data_odd;
    logic        bist_expect_even;
    logic        bist_expect_odd;
    logic        bist_clear;
    logic [15:0] bist_fail;

    dpc_tap u_tap (
        .clk_test      (clk_test),
        .rst_n         (rst_test_n),
        .tap_tms       (tms),
        .tap_tdi       (tdi),
        .tap_tdo       (tdo),
        .start_request  (start_request),
        .status_request (status_request),
        .status_ack     (status_ack),
        .status_word    (status_word)
    );

    dpc_mbist u_mbist (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_sync_n),
        .start_request    (start_request),
        .rst_test_n       (rst_test_n),
        .status_request   (status_request),
        .status_ack       (status_ack),
        .status_word      (status_word),
        .bist_hold        (bist_hold),
        .crop_idle        (crop_idle),
        .dp_clear         (dp_clear),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data_even   (bist_data_even),
        .bist_data_odd    (bist_data_odd),
        .bist_expect_even (bist_expect_even),
        .bist_expect_odd  (bist_expect_odd),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail)
    );

    // the controller's own busy and done
    assign busy = bist_hold;
    assign done = u_mbist.done;

    int pin_checks = 0;

    // functional traffic of a stand-in datapath, stopped by dp_clear
    logic        traffic_on;
    logic        func_req [16];
    logic        func_we  [16];
    logic [8:0]  func_addr [16];
    logic [63:0] func_data [16];
    logic [63:0] ring_rdata [12];
    logic [31:0] small_rdata [4];

    always @(posedge clk_core) begin
        for (int m = 0; m < 16; m++) begin
            func_req[m]  <= traffic_on && rst_n && !dp_clear && !bist_hold && ($urandom() % 2 == 0);
            func_we[m]   <= $urandom() % 2 == 0;
            func_addr[m] <= 9'($urandom());
            func_data[m] <= {$urandom(), $urandom()};
        end
    end

    for (genvar m = 0; m < 12; m++) begin : bank
        dpc_sram_ring u_sram (
            .clk              (clk_core),
            .rst_n            (rst_n),
            .scan_en          (1'b0),
            .req              (func_req[m]),
            .we               (func_we[m]),
            .addr             (func_addr[m]),
            .wdata            (func_data[m]),
            .rdata            (ring_rdata[m]),
            .bist_en          (bist_en),
            .bist_men         (bist_men[m]),
            .bist_wen         (bist_wen),
            .bist_ren         (bist_ren),
            .bist_addr        (bist_addr),
            .bist_data_even   (bist_data_even),
            .bist_data_odd    (bist_data_odd),
            .bist_expect_even (bist_expect_even),
            .bist_expect_odd  (bist_expect_odd),
            .bist_clear       (bist_clear),
            .bist_fail        (bist_fail[m])
        );

        // macro pins: enables low at the edges before and after a BIST_EN change
        logic enable_last;
        logic men_last;

        always @(posedge clk_core) begin
            enable_last <= u_sram.u_macro.A_BIST_EN;
            men_last    <= u_sram.u_macro.A_MEN || u_sram.u_macro.A_BIST_MEN;
            if (u_sram.u_macro.A_BIST_EN !== enable_last && enable_last !== 1'bx) begin
                pin_checks++;
                if (men_last || u_sram.u_macro.A_MEN || u_sram.u_macro.A_BIST_MEN) begin
                    fail_test($sformatf("bank %0d enable high next to a BIST_EN change", m));
                end
            end
        end
    end

    for (genvar m = 0; m < 2; m++) begin : runbuf
        dpc_sram_run u_sram (
            .clk              (clk_core),
            .rst_n            (rst_n),
            .scan_en          (1'b0),
            .req              (func_req[12 + m]),
            .we               (func_we[12 + m]),
            .addr             (func_addr[12 + m][7:0]),
            .wdata            (func_data[12 + m][31:0]),
            .rdata            (small_rdata[m]),
            .bist_en          (bist_en),
            .bist_men         (bist_men[12 + m]),
            .bist_wen         (bist_wen),
            .bist_ren         (bist_ren),
            .bist_addr        (bist_addr[7:0]),
            .bist_data_even   (bist_data_even),
            .bist_data_odd    (bist_data_odd),
            .bist_expect_even (bist_expect_even),
            .bist_expect_odd  (bist_expect_odd),
            .bist_clear       (bist_clear),
            .bist_fail        (bist_fail[12 + m])
        );
    end

    for (genvar m = 0; m < 2; m++) begin : rec
        dpc_sram_rec u_sram (
            .clk              (clk_core),
            .rst_n            (rst_n),
            .scan_en          (1'b0),
            .rd_req           (func_req[14 + m] && !func_we[14 + m]),
            .rd_addr          (func_addr[14 + m][7:0]),
            .rd_data          (small_rdata[2 + m]),
            .wr_req           (func_req[14 + m] && func_we[14 + m]),
            .wr_addr          (func_addr[14 + m][8:1]),
            .wr_data          (func_data[14 + m][31:0]),
            .bist_en          (bist_en),
            .bist_men         (bist_men[14 + m]),
            .bist_wen         (bist_wen),
            .bist_ren         (bist_ren),
            .bist_addr        (bist_addr[7:0]),
            .bist_data_even   (bist_data_even),
            .bist_data_odd    (bist_data_odd),
            .bist_expect_even (bist_expect_even),
            .bist_expect_odd  (bist_expect_odd),
            .bist_clear       (bist_clear),
            .bist_fail        (bist_fail[14 + m])
        );

        // both ports of the record macros
        logic enable_last;
        logic men_last;
        logic men_now;

        assign men_now = u_sram.u_macro.A_MEN || u_sram.u_macro.A_BIST_MEN
                      || u_sram.u_macro.B_MEN || u_sram.u_macro.B_BIST_MEN;

        always @(posedge clk_core) begin
            enable_last <= u_sram.u_macro.A_BIST_EN;
            men_last    <= men_now;
            if (u_sram.u_macro.A_BIST_EN !== enable_last && enable_last !== 1'bx) begin
                pin_checks++;
                if (men_last || men_now) begin
                    fail_test($sformatf("record %0d enable high next to a BIST_EN change", m));
                end
            end
        end
    end

    task automatic fail_test(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // stand-in crop engine: a patch in progress takes a while to finish
    int patch_left = 0;

    assign crop_idle = patch_left == 0;

    always @(posedge clk_core) begin
        if (patch_left > 0) begin
            patch_left <= patch_left - 1;
        end else if (traffic_on && !bist_hold && ($urandom() % 50 == 0)) begin
            patch_left <= 33;
        end
    end

    // watch the hold sequence
    int   dp_clears = 0;
    int   busy_cycles = 0;
    int   last_run_cycles = 0;
    int   ring_active_max = 0;
    int   small_ops = 0;
    int   checker_writes = 0;
    int   ring_ops = 0;
    logic busy_last = 1'b0;

    always @(posedge dp_clear) begin
        dp_clears++;
    end

    always @(posedge clk_core) begin
        int ring_active;
        busy_last <= busy;
        if (busy) begin
            busy_cycles <= busy_cycles + 1;
        end
        if (busy_last && !busy) begin
            last_run_cycles = busy_cycles;
            busy_cycles <= 0;
        end
        if (rst_n && busy && done) begin
            fail_test("done while busy");
        end
        ring_active = 0;
        for (int m = 0; m < 12; m++) begin
            ring_active += int'(bist_men[m]);
        end
        if (ring_active > ring_active_max) begin
            ring_active_max = ring_active;
        end
        if (bist_men[0] && rst_n) begin
            ring_ops <= ring_ops + 1;
        end
        if (bist_men[12] && rst_n) begin
            small_ops <= small_ops + 1;
        end
        if (bank[0].u_sram.u_macro.A_BIST_MEN && bank[0].u_sram.u_macro.A_BIST_WEN) begin
            if (bank[0].u_sram.u_macro.A_BIST_DIN[0] != bank[0].u_sram.u_macro.A_BIST_DIN[1]) begin
                checker_writes <= checker_writes + 1;
                if (bank[0].u_sram.u_macro.A_BIST_DIN[0] != bank[0].u_sram.u_macro.A_BIST_DIN[2]) begin
                    fail_test("BIST data not alternating by bit");
                end
            end
        end
        if (rst_n && dp_clear && !bist_hold) begin
            fail_test("dp_clear without bist_hold");
        end
        if (rst_n && bist_en && !dp_clear) begin
            fail_test("bist_en without dp_clear");
        end
        if (rst_n && (bist_men != 16'h0) && !bist_en) begin
            fail_test("BIST operation without bist_en");
        end
        if (rst_n && dp_clear && !crop_idle) begin
            fail_test("dp_clear during a patch");
        end
        for (int m = 0; m < 16; m++) begin
            if (rst_n && dp_clear && func_req[m]) begin
                fail_test("functional request during dp_clear");
            end
        end
    end

    // JTAG drive on the falling edge, sample on the rising edge
    task automatic tck(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge clk_test);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge clk_test);
        tdo_value = tdo;
    endtask

    task automatic tap_reset();
        logic ignored;
        for (int i = 0; i < 6; i++) begin
            tck(1'b1, 1'b0, ignored);
        end
        tck(1'b0, 1'b0, ignored);
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
        logic ignored;
        logic out_bit;
        tck(1'b1, 1'b0, ignored);
        tck(1'b1, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
        for (int i = 0; i < 4; i++) begin
            tck(i == 3, value[i], out_bit);
            captured[i] = out_bit;
        end
        tck(1'b1, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
    endtask

    task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
        logic ignored;
        logic out_bit;
        captured = '0;
        tck(1'b1, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
        for (int i = 0; i < length; i++) begin
            tck(i == length - 1, value[i], out_bit);
            captured[i] = out_bit;
        end
        tck(1'b1, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
    endtask

    logic [3:0]  ir_captured;
    logic [63:0] dr_captured;

    task automatic read_status(output logic [18:0] status);
        shift_ir(4'b1001, ir_captured);
        shift_dr(19, 64'h0, dr_captured);
        status = dr_captured[18:0];
    endtask

    task automatic start_bist();
        shift_ir(4'b1000, ir_captured);
        shift_dr(1, 64'h1, dr_captured);
    endtask

    task automatic wait_idle(input int limit_us);
        logic [18:0] status;
        int waited = 0;
        do begin
            #10us;
            waited += 10;
            read_status(status);
        end while (status[0] && waited < limit_us);
        if (status[0]) begin
            fail_test("BIST still busy");
        end
    endtask

    logic [18:0] status;
    logic        ignored_bit;
    int          clears_before;

    initial begin
        tms        = 1'b1;
        tdi        = 1'b0;
        traffic_on = 1'b1;

        // both resets at their minimum lengths
        #100;
        rst_core_n = 1'b1;
        rst_test_n = 1'b1;
        #10;
        rst_core_n = 1'b0;
        rst_test_n = 1'b0;
        #160;
        rst_core_n = 1'b1;
        #20;
        rst_test_n = 1'b1;

        // identification, from the first TCK after reset
        $display("IDCODE after reset");
        tck(1'b0, 1'b0, ignored_bit);
        tck(1'b0, 1'b0, ignored_bit);
        shift_dr(32, 64'h0, dr_captured);
        if (dr_captured[31:0] !== 32'h1000_0DC3) begin
            fail_test($sformatf("IDCODE %h", dr_captured[31:0]));
        end
        shift_ir(4'b1111, ir_captured);
        if (ir_captured !== 4'b0001) begin
            fail_test($sformatf("IR capture %b", ir_captured));
        end

        // bypass, also for an unused code
        $display("BYPASS");
        shift_dr(8, 64'hA5, dr_captured);
        if (dr_captured[7:0] !== 8'h4A) begin
            fail_test($sformatf("BYPASS out %h", dr_captured[7:0]));
        end
        shift_ir(4'b0110, ir_captured);
        shift_dr(8, 64'h5A, dr_captured);
        if (dr_captured[7:0] !== 8'hB4) begin
            fail_test($sformatf("unused code out %h", dr_captured[7:0]));
        end
        tap_reset();
        shift_dr(32, 64'h0, dr_captured);
        if (dr_captured[31:0] !== 32'h1000_0DC3) begin
            fail_test("IDCODE after Test-Logic-Reset");
        end

        // a full run
        $display("full BIST run");
        read_status(status);
        if (status !== 19'h0) begin
            fail_test($sformatf("status before BIST %h", status));
        end
        start_bist();
        #2us;
        read_status(status);
        if (!status[0]) begin
            fail_test("not busy after start");
        end
        shift_ir(4'b1000, ir_captured);
        shift_dr(1, 64'h1, dr_captured);
        if (dr_captured[0] !== 1'b1) begin
            fail_test("MBIST_CTRL capture not busy");
        end
        wait_idle(600);
        read_status(status);
        if (status !== 19'b010) begin
            fail_test($sformatf("status after BIST %b", status));
        end
        $display("FIGURE mbist_cycles %0d", last_run_cycles);
        $display("most ring macros at once: %0d, ring bank 0 operations: %0d, run buffer 0 operations: %0d",
                 ring_active_max, ring_ops, small_ops);
        if (ring_active_max > 4) begin
            fail_test("more than 4 ring macros at once");
        end
        if (ring_ops != 2 * 10 * 512 || small_ops != 2 * 10 * 256) begin
            fail_test("March C- operation count");
        end
        $display("checkerboard writes on bank 0: %0d", checker_writes);
        if (checker_writes != 5 * 512) begin
            fail_test("checkerboard background missing");
        end
        #5us;
        read_status(status);
        if (status[0]) begin
            fail_test("second run from a start given while busy");
        end

        // planted faults
        $display("planted faults");
        force bank[5].u_sram.capture[9] = 1'b0;
        force runbuf[1].u_sram.capture[30] = 1'b1;
        force rec[1].u_sram.capture[0] = 1'b1;
        start_bist();
        wait_idle(600);
        read_status(status);
        release bank[5].u_sram.capture[9];
        release runbuf[1].u_sram.capture[30];
        release rec[1].u_sram.capture[0];
        if (status !== {16'b1010_0000_0010_0000, 3'b110}) begin
            fail_test($sformatf("status with faults %b", status));
        end

        // the next run clears the fail bits
        force bank[11].u_sram.capture[63] = 1'b1;
        start_bist();
        wait_idle(600);
        release bank[11].u_sram.capture[63];
        read_status(status);
        if (status !== {16'b0000_1000_0000_0000, 3'b110}) begin
            fail_test($sformatf("status with a fault in bank 11 %b", status));
        end

        // abort in the March
        $display("rst_test_n in the March");
        start_bist();
        #60us;
        rst_test_n = 1'b0;
        #160;
        rst_test_n = 1'b1;
        #2us;
        if (busy || bist_hold || dp_clear || bist_en) begin
            fail_test("abort did not return to idle");
        end
        tap_reset();
        read_status(status);
        if (status[1:0] !== 2'b00) begin
            fail_test($sformatf("status after abort %b", status));
        end

        // Abort while waiting for the crop engine: the hold stays until the
        // patch is out, then the datapath is cleared and restarts.
        $display("rst_test_n while the crop engine finishes");
        force patch_left = 5000;
        start_bist();
        #2us;
        if (!bist_hold || dp_clear) begin
            fail_test("hold sequence while the crop is busy");
        end
        clears_before = dp_clears;
        rst_test_n = 1'b0;
        #160;
        rst_test_n = 1'b1;
        #1us;
        if (!bist_hold || dp_clear) begin
            fail_test("abort in hold did not wait for the patch");
        end
        release patch_left;
        patch_left = 0;
        #1us;
        if (busy || bist_hold || dp_clear || done) begin
            fail_test("abort in hold did not return to idle");
        end
        if (dp_clears != clears_before + 1) begin
            fail_test("abort in hold without a datapath clear");
        end
        tap_reset();

        // core reset in the March: BIST_EN falls at an edge, enables quiet
        $display("rst_core_n in the March");
        start_bist();
        #80us;
        @(posedge clk_core);
        #2;
        rst_core_n = 1'b0;
        #68;
        rst_core_n = 1'b1;
        #1us;
        if (busy || bist_en || dp_clear || bist_hold) begin
            fail_test("core reset did not stop the BIST");
        end
        read_status(status);
        if (status !== 19'h0) begin
            fail_test($sformatf("status after core reset %b", status));
        end

        // a run after an abort passes
        $display("run after the aborts");
        start_bist();
        wait_idle(600);
        read_status(status);
        if (status !== 19'b010) begin
            fail_test($sformatf("status after the last run %b", status));
        end

        $display("BIST_EN changes checked at the macro pins: %0d", pin_checks);
        if (pin_checks < 14 * 2 * 6) begin
            fail_test("too few BIST_EN changes seen");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #5ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
