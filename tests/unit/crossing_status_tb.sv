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

    // TCK rising edges, counted and timed
    int      tck_edges = 0;
    realtime tck_edge_time = 0.0;

    always @(posedge clk_test) begin
        tck_edges++;
        tck_edge_time = $realtime;
        check_held_status();
    end

    // Keep every state of the BIST's live status with its start time and the
    // TCK rising edges before it. A change in the same time step as an edge
    // counts that edge as later, and a change in the same time step as the
    // last one replaces it, so no state of zero length is kept.
    typedef struct {
        logic [17:0] word;
        realtime     start;
        int          edges_before;
    } bist_state_t;

    bist_state_t bist_states[$];
    logic [17:0] bist_live;

    assign bist_live = u_mbist.status_live;

    always @(bist_live) begin
        bist_state_t state;
        state.word = bist_live;
        state.start = $realtime;
        state.edges_before = tck_edges;
        if (tck_edges > 0 && tck_edge_time == $realtime) begin
            state.edges_before--;
        end
        if (bist_states.size() > 0 && bist_states[$].start == $realtime) begin
            bist_states[$] = state;
        end else begin
            bist_states.push_back(state);
        end
    end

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
    int      capture_edges = 0;
    realtime capture_time = 0.0;

    task automatic shift_dr_from_capture(input int length, input logic [18:0] value, output logic [18:0] captured);
        logic out_bit;
        captured = '0;
        tck(1'b0, 1'b0, out_bit);
        capture_edges = tck_edges;
        capture_time = tck_edge_time;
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
        check_status_age(status, where);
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

    // Hold each capture to a state of the BIST from at most 16 TCK rising
    // edges before it. Edges are counted, not nanoseconds, because TCK stops
    // in this test and the first captures after a stop may show the state
    // from before it. The age of a state is the number of edges from its end
    // up to and including the capture edge, and 0 if it lasted over the
    // capture.
    localparam int STATUS_AGE_LIMIT = 16;

    task automatic status_age(input logic [17:0] word, input int at_edge, input realtime at, output int age,
                              output realtime age_ns);
        int current = -1;
        int found = -1;

        // find the state at the edge, then the youngest one the word shows
        for (int i = bist_states.size() - 1; i >= 0; i--) begin
            if (bist_states[i].start < at) begin
                if (current < 0) begin
                    current = i;
                end
                if (bist_states[i].word === word) begin
                    found = i;
                    break;
                end
            end
        end

        if (found < 0) begin
            age = -1;
            age_ns = 0.0;
        end else if (found == current) begin
            age = 0;
            age_ns = 0.0;
        end else begin
            age = at_edge - bist_states[found + 1].edges_before;
            age_ns = at - bist_states[found + 1].start;
        end
    endtask

    int      run_captures = 0;
    int      run_age = 0;
    realtime run_age_ns = 0.0;
    int      largest_age = 0;

    task automatic check_status_age(input logic [18:0] status, input string where);
        int      age;
        realtime age_ns;

        run_captures++;
        status_age({status[18:3], status[1:0]}, capture_edges, capture_time, age, age_ns);
        if (age < 0) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h matches no state of the BIST before the capture", where, status));
            return;
        end

        if (age > run_age) begin
            run_age = age;
            run_age_ns = age_ns;
        end
        if (age > largest_age) begin
            largest_age = age;
        end
        if (age > STATUS_AGE_LIMIT) begin
            fail($sformatf("%s: MBIST_STATUS 0x%05h shows a state that ended %0d clk_test cycles (%0.1f ns) %s",
                           where, status, age, age_ns,
                           $sformatf("before the capture, limit %0d", STATUS_AGE_LIMIT)));
        end
    endtask

    // Hold the word in the TAP to the same limit at every rising edge while
    // MBIST_STATUS is the instruction, since a Capture-DR at that edge would
    // take it. The test's own captures fall on few of these edges, mostly
    // not in the cycles after a change.
    int      run_edges = 0;
    int      run_edge_age = 0;
    realtime run_edge_age_ns = 0.0;
    int      run_edges_over = 0;
    int      largest_edge_age = 0;

    task automatic check_held_status();
        int      age;
        realtime age_ns;

        if (rst_test_n && u_tap.instruction == 4'b1001) begin
            run_edges++;
            status_age(u_tap.status, tck_edges, $realtime, age, age_ns);
            if (age < 0) begin
                run_edges_over++;
                if (run_edges_over == 1) begin
                    fail($sformatf("TAP holds status 0x%05h, which matches no state of the BIST", u_tap.status));
                end
            end else begin
                if (age > run_edge_age) begin
                    run_edge_age = age;
                    run_edge_age_ns = age_ns;
                end
                if (age > largest_edge_age) begin
                    largest_edge_age = age;
                end
                if (age > STATUS_AGE_LIMIT) begin
                    run_edges_over++;
                    if (run_edges_over == 1) begin
                        fail($sformatf("TAP holds status 0x%05h from a state that ended %0d clk_test cycles %s",
                                       u_tap.status, age,
                                       $sformatf("(%0.1f ns) earlier, limit %0d", age_ns, STATUS_AGE_LIMIT)));
                    end
                end
            end
        end
    endtask

    // print the largest ages of this run and start the next
    task automatic report_status_age();
        $display("status age: %0d captures, largest %0d clk_test cycles (%0.1f ns), limit %0d", run_captures, run_age,
                 run_age_ns, STATUS_AGE_LIMIT);
        $display("status age: word in the TAP at %0d edges, largest %0d clk_test cycles (%0.1f ns), %0d over the limit",
                 run_edges, run_edge_age, run_edge_age_ns, run_edges_over);
        if (run_captures == 0 || run_edges == 0) begin
            fail("status age: nothing checked in this run");
        end
        run_captures = 0;
        run_age = 0;
        run_age_ns = 0.0;
        run_edges = 0;
        run_edge_age = 0;
        run_edge_age_ns = 0.0;
        run_edges_over = 0;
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
        report_status_age();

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
        report_status_age();

        // Free-running TCK and reads from 3 us before the end of the BIST,
        // which lasts as long as the first, with the TCK phase moved by 5 ns
        // in each run. A read takes 23 TCK cycles.
        for (int phase = 0; phase < 8; phase++) begin
            $display("passing BIST, reads over its end, TCK phase %0d ns", 5 * phase);
            start_bist();
            #(hold_rise + bist_length - 3000.0 + 5.0 * phase - $realtime);
            read_until_done(12, $sformatf("phase %0d", phase));
            report_status_age();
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
        report_status_age();

        $display("%0d captures, largest status age %0d clk_test cycles at a capture and %0d in the TAP, %0d errors",
                 captures, largest_age, largest_edge_age, errors);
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
