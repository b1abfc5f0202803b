// MBIST status into clk_test with unequal path delays

`timescale 1ns/1ps

module crossing_status_tb;

    logic clk_core = 1'b0;
    logic clk_test = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_test_n = 1'b0;
    int   errors = 0;
    int   captures = 0;

    always #4.25 clk_core = ~clk_core;

    logic rst_n;
    logic rst_sync_n;

    dpc_reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (1'b0),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;
    logic        bist_hold;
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
    logic [15:0] bist_fail = '0;

    // The macros' fail flags are stood in for by bist_fail, which the test
    // sets during a March and clears at each start.
    always @(posedge clk_core) begin
        if (bist_clear) begin
            bist_fail <= '0;
        end
    end

    // TAP and controller, every wire between them with a delay of its own:
    // busy 1 ns and done 3 ns, the rest 2 ns
    logic        start_core;
    logic        start_tap;
    logic        request_core;
    logic        request_tap;
    logic        ack_core;
    logic        ack_tap;
    logic [17:0] status_core;
    logic [17:0] status_tap;

    assign #2.0 start_core   = start_tap;
    assign #2.0 request_core = request_tap;
    assign #2.0 ack_tap      = ack_core;
    assign #1.0 status_tap[0] = status_core[0];
    assign #3.0 status_tap[1] = status_core[1];
    assign #2.0 status_tap[17:2] = status_core[17:2];

    dpc_mbist u_mbist (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_sync_n),
        .start_request    (start_core),
        .rst_test_n       (rst_test_n),
        .status_request   (request_core),
        .status_ack       (ack_core),
        .status_word      (status_core),
        .bist_hold        (bist_hold),
        .crop_idle        (1'b1),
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

    dpc_tap u_tap (
        .clk_test       (clk_test),
        .rst_n          (rst_test_n),
        .tap_tms        (tms),
        .tap_tdi        (tdi),
        .tap_tdo        (tdo),
        .start_request  (start_tap),
        .status_request (request_tap),
        .status_ack     (ack_tap),
        .status_word    (status_tap)
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // One TCK cycle: TMS and TDI set at once, the rising edge 20 ns later,
    // the falling edge 20 ns after that. TCK runs only while the test calls
    // this, so it can stop at any point.
    task automatic tck(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #20.0;
        clk_test = 1'b1;
        tdo_value = tdo;
        #20.0;
        clk_test = 1'b0;
    endtask

    task automatic idle(input int cycles);
        logic ignored;
        repeat (cycles) begin
            tck(1'b0, 1'b0, ignored);
        end
    endtask

    // from Run-Test/Idle back to Run-Test/Idle
    task automatic shift_ir(input logic [3:0] value);
        logic ignored;
        tck(1'b1, 1'b0, ignored);
        tck(1'b1, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
        for (int i = 0; i < 4; i++) begin
            tck(i == 3, value[i], ignored);
        end
        tck(1'b1, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
    endtask

    // From Capture-DR, shift length bits and return to Run-Test/Idle. The
    // capture happens at the first rising edge in here.
    task automatic shift_dr_from_capture(input int length, input logic [18:0] value, output logic [18:0] captured);
        logic out_bit;
        captured = '0;
        tck(1'b0, 1'b0, out_bit);
        for (int i = 0; i < length; i++) begin
            tck(i == length - 1, value[i], out_bit);
            captured[i] = out_bit;
        end
        tck(1'b1, 1'b0, out_bit);
        tck(1'b0, 1'b0, out_bit);
    endtask

    task automatic shift_dr(input int length, input logic [18:0] value, output logic [18:0] captured);
        logic ignored;
        tck(1'b1, 1'b0, ignored);
        tck(1'b0, 1'b0, ignored);
        shift_dr_from_capture(length, value, captured);
    endtask

    // Hold each MBIST_STATUS capture to a state that the BIST can have:
    // never busy and done together, and never neither once busy was seen
    // in a run that is not aborted.
    logic busy_seen = 1'b0;

    task automatic check_status(input logic [18:0] status, input string where);
        captures++;
        if (status[1:0] == 2'b11) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h reads busy and done", where, status));
        end
        if (busy_seen && status[1:0] == 2'b00) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h reads neither busy nor done after busy", where, status));
        end
        if (status[0]) begin
            busy_seen = 1'b1;
        end
        if (status[1] && status[18:3] != bist_fail) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h reads done with fail bits %04h, want %04h", where, status,
                           status[18:3], bist_fail));
        end
        if (status[2] != |status[18:3]) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h with the fail OR wrong", where, status));
        end
    endtask

    task automatic read_status(output logic [18:0] status, input string where);
        shift_dr(19, 19'h0, status);
        check_status(status, where);
    endtask

    task automatic start_bist();
        logic [18:0] ignored;
        shift_ir(4'b1000);
        shift_dr(1, 19'h1, ignored);
        shift_ir(4'b1001);
        busy_seen = 1'b0;
    endtask

    // Read MBIST_STATUS until done, at most limit reads.
    task automatic read_until_done(input int limit, input string where);
        logic [18:0] status;
        int reads = 0;
        do begin
            read_status(status, where);
            reads++;
        end while (!status[1] && reads < limit);
        if (status[18:0] !== {bist_fail, |bist_fail, 2'b10}) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h at the end, want done with fail bits %04h", where, status,
                           bist_fail));
        end
    endtask

    // length of the last BIST
    realtime hold_rise = 0.0;
    realtime bist_length = 0.0;

    always @(posedge bist_hold) begin
        hold_rise = $realtime;
    end

    always @(negedge bist_hold) begin
        bist_length = $realtime - hold_rise;
    end

    initial begin
        logic [18:0] status;

        // both resets from power-up, TCK running under TRST
        $display("resets from power-up");
        fork
            begin
                #100;
                rst_core_n = 1'b1;
            end
            begin
                idle(5);
                rst_test_n = 1'b1;
            end
        join
        idle(2);
        shift_ir(4'b1001);
        read_status(status, "after reset");
        if (status !== 19'h0) begin
            fail($sformatf("MBIST_STATUS 0x%05h after reset", status));
        end

        // TCK stopped in Run-Test/Idle before the end of a passing BIST, then
        // started so that a rising edge falls 2 ns after the edge that drops
        // busy and raises done, between the two arrivals, and the next
        // Capture-DR follows at once
        $display("passing BIST, TCK restarted between the busy and done arrivals");
        start_bist();
        idle(40);
        read_status(status, "during the BIST");
        if (status[1:0] !== 2'b01) begin
            fail($sformatf("MBIST_STATUS 0x%05h during the BIST", status));
        end
        @(negedge bist_hold);
        tms = 1'b1;
        #2.0;
        clk_test = 1'b1;
        #20.0;
        clk_test = 1'b0;
        begin
            logic ignored;
            tck(1'b0, 1'b0, ignored);
        end
        shift_dr_from_capture(19, 19'h0, status);
        $display("capture 2 ns after the end of a %0.0f ns BIST: MBIST_STATUS 0x%05h", bist_length, status);
        check_status(status, "first capture after the end");
        read_until_done(8, "after the first BIST");

        // Free-running TCK and reads from 3 us before the end of the BIST,
        // which lasts as long as the first, with the TCK phase moved by 5 ns
        // in each run. A read takes 23 TCK cycles.
        for (int phase = 0; phase < 8; phase++) begin
            $display("passing BIST, reads over its end, TCK phase %0d ns", 5 * phase);
            start_bist();
            #(hold_rise + bist_length - 3000.0 + 5.0 * phase - $realtime);
            read_until_done(12, $sformatf("phase %0d", phase));
        end

        // fail bits set during the March
        $display("BIST with fail bits set during the March");
        start_bist();
        idle(60);
        bist_fail[5] = 1'b1;
        idle(200);
        read_status(status, "after the first fail");
        bist_fail[12] = 1'b1;
        read_until_done(4000, "BIST with fails");

        $display("%0d captures, %0d errors", captures, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
