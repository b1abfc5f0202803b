// Front datapath unit testbench

`timescale 1ns/1ps

module dpc_front_tb;

    // Send more than 128 lines, so that a stale 8-bit sequence mark would
    // come round as a new one.
    localparam int LINES    = 176;
    localparam int REQUESTS = 27;
    localparam int BATCH    = 17;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = !clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // pixel input
    logic [63:0] pix_tdata = '0;
    logic        pix_tvalid = 1'b0;
    logic        pix_tready;
    logic        pix_tuser = 1'b0;
    logic [7:0]  cfg_threshold = 8'd32;
    logic        cfg_line_load = 1'b0;
    logic [15:0] cfg_line_number = '0;
    logic        bist_hold = 1'b0;
    logic        dp_clear = 1'b0;

    logic        line_start;
    logic [7:0]  line_seq;
    logic [15:0] line_number;
    logic [4:0]  line_slot;
    logic [15:0] batch_number;
    logic        ev_line;
    logic        wr_valid;
    logic [3:0]  wr_bank;
    logic [8:0]  wr_addr;
    logic [63:0] wr_data;
    logic [2:0]  info_index;
    logic [63:0] info_occupancy;
    logic [7:0]  info_last_word;
    logic [7:0]  info_threshold;
    logic [15:0] info_number;
    logic [4:0]  info_slot;

    logic [2:0]       crop_rd_req;
    logic [2:0][3:0]  crop_rd_bank;
    logic [2:0][8:0]  crop_rd_addr;
    logic [2:0]       crop_rd_grant;
    logic [2:0][63:0] crop_rd_data;
    logic [4:0]       crop_tag_slot;
    logic             crop_tag_valid;
    logic [15:0]      crop_tag_line;
    logic             ext_rd_req;
    logic [3:0]       ext_rd_bank;
    logic [8:0]       ext_rd_addr;
    logic             ext_rd_grant;
    logic [63:0]      ext_rd_data;
    logic [11:0]      bist_fail;

    logic        run_valid;
    logic        run_ready = 1'b1;
    logic        run_eol;
    logic [10:0] run_start;
    logic [10:0] run_end;
    logic [7:0]  run_peak;
    logic [15:0] run_line;
    logic [7:0]  run_seq;
    logic [2:0]  ev_run_drop;
    logic [2:0]  ev_link_drop;
    logic [7:0]  refiled_runs;

    logic        req_valid = 1'b0;
    logic        req_ready;
    logic [7:0]  req_seq = '0;
    logic [10:0] req_cx = '0;
    logic [15:0] req_cy = '0;
    logic [14:0] req_count = '0;
    logic [7:0]  req_peak = '0;
    logic [3:0]  req_height = '0;
    logic [63:0] patch_tdata;
    logic        patch_tvalid;
    logic        patch_tready = 1'b1;
    logic        patch_tlast;
    logic        patch_tuser;
    logic        crop_idle;
    logic        ev_patch;
    logic        ev_late;
    logic        ev_stale;

    dpc_pixel_in u_pixel (
        .clk             (clk),
        .rst_n           (rst_n),
        .dp_clear        (dp_clear),
        .bist_hold       (bist_hold),
        .scan_en         (1'b0),
        .pix_tdata       (pix_tdata),
        .pix_tvalid      (pix_tvalid),
        .pix_tready      (pix_tready),
        .pix_tuser       (pix_tuser),
        .cfg_threshold   (cfg_threshold),
        .cfg_line_load   (cfg_line_load),
        .cfg_line_number (cfg_line_number),
        .line_start      (line_start),
        .line_seq        (line_seq),
        .line_number     (line_number),
        .line_slot       (line_slot),
        .batch_number    (batch_number),
        .ev_line         (ev_line),
        .wr_valid        (wr_valid),
        .wr_bank         (wr_bank),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .info_index      (info_index),
        .info_occupancy  (info_occupancy),
        .info_last_word  (info_last_word),
        .info_threshold  (info_threshold),
        .info_number     (info_number),
        .info_slot       (info_slot),
        .refiled_runs    (refiled_runs)
    );

    dpc_ring u_ring (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .scan_en          (1'b0),
        .wr_valid         (wr_valid),
        .wr_bank          (wr_bank),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .line_start       (line_start),
        .line_slot        (line_slot),
        .line_number      (line_number),
        .crop_rd_req      (crop_rd_req),
        .crop_rd_bank     (crop_rd_bank),
        .crop_rd_addr     (crop_rd_addr),
        .crop_rd_grant    (crop_rd_grant),
        .crop_rd_data     (crop_rd_data),
        .crop_tag_slot    (crop_tag_slot),
        .crop_tag_valid   (crop_tag_valid),
        .crop_tag_line    (crop_tag_line),
        .ext_rd_req       (ext_rd_req),
        .ext_rd_bank      (ext_rd_bank),
        .ext_rd_addr      (ext_rd_addr),
        .ext_rd_grant     (ext_rd_grant),
        .ext_rd_data      (ext_rd_data),
        .bist_en          ('0),
        .bist_men         ('0),
        .bist_wen         ('0),
        .bist_ren         ('0),
        .bist_addr        ('0),
        .bist_data_even   ('0),
        .bist_data_odd    ('0),
        .bist_expect_even ('0),
        .bist_expect_odd  ('0),
        .bist_clear       ('0),
        .bist_fail        (bist_fail)
    );

    dpc_run_extract u_extract (
        .clk            (clk),
        .rst_n          (rst_n),
        .dp_clear       (dp_clear),
        .bist_hold      (bist_hold),
        .scan_en        (1'b0),
        .line_start     (line_start),
        .line_seq       (line_seq),
        .info_index     (info_index),
        .info_occupancy (info_occupancy),
        .info_last_word (info_last_word),
        .info_threshold (info_threshold),
        .info_number    (info_number),
        .info_slot      (info_slot),
        .refiled_runs   (refiled_runs),
        .ext_rd_req     (ext_rd_req),
        .ext_rd_bank    (ext_rd_bank),
        .ext_rd_addr    (ext_rd_addr),
        .ext_rd_grant   (ext_rd_grant),
        .ext_rd_data    (ext_rd_data),
        .run_valid      (run_valid),
        .run_ready      (run_ready),
        .run_eol        (run_eol),
        .run_start      (run_start),
        .run_end        (run_end),
        .run_peak       (run_peak),
        .run_line       (run_line),
        .run_seq        (run_seq),
        .ev_run_drop    (ev_run_drop),
        .ev_link_drop   (ev_link_drop)
    );

    dpc_crop u_crop (
        .clk            (clk),
        .rst_n          (rst_n),
        .dp_clear       (dp_clear),
        .bist_hold      (bist_hold),
        .scan_en        (1'b0),
        .line_start     (line_start),
        .line_seq       (line_seq),
        .line_slot      (line_slot),
        .batch_number   (batch_number),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_seq        (req_seq),
        .req_cx         (req_cx),
        .req_cy         (req_cy),
        .req_count      (req_count),
        .req_peak       (req_peak),
        .req_height     (req_height),
        .crop_rd_req    (crop_rd_req),
        .crop_rd_bank   (crop_rd_bank),
        .crop_rd_addr   (crop_rd_addr),
        .crop_rd_grant  (crop_rd_grant),
        .crop_rd_data   (crop_rd_data),
        .crop_tag_slot  (crop_tag_slot),
        .crop_tag_valid (crop_tag_valid),
        .crop_tag_line  (crop_tag_line),
        .patch_tdata    (patch_tdata),
        .patch_tvalid   (patch_tvalid),
        .patch_tready   (patch_tready),
        .patch_tlast    (patch_tlast),
        .patch_tuser    (patch_tuser),
        .crop_idle      (crop_idle),
        .ev_patch       (ev_patch),
        .ev_late        (ev_late),
        .ev_stale       (ev_stale)
    );

    int errors = 0;
    string test = "basic";
    logic stall_mode;
    logic pressure_mode;
    logic hold_mode;
    logic number_mode;
    int   number_base = 0;

    initial begin
        void'($value$plusargs("test=%s", test));
        stall_mode    = test == "stall";
        pressure_mode = test == "backpressure";
        hold_mode     = test == "hold";
        number_mode   = test == "number";
        number_base   = number_mode ? 65530 : 0;
        $display("test %s", test);
    end

    task automatic fail(input string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // test image
    function automatic int line_threshold(input int y);
        return (y == 5) ? 60 : 32;
    endfunction

    function automatic int pixel(input int y, input int x);
        int value;
        value = (y * 7 + x * 3) & 31;
        if ((x >= 100 + y) && (x <= 104 + y)) value = 40 + ((x * 5) % 13);
        if ((x >= 254) && (x <= 258)) value = 50 + (x - 254) * 3;
        if (x <= 2) value = 90 + x;
        if (x >= 2041) value = 70 + (2047 - x);
        if ((x >= 1000) && (x < 1016) && (x % 2 == 0)) value = 33 + x % 7;
        if ((x >= 1500) && (x <= 1600 + y)) value = 34 + (x * 11) % 200;
        if ((y == 30) && (x % 16 == 5)) value = 77;
        if ((y == 31) && (x % 14 == 3)) value = 66;
        if ((y == 32) && (x >= 600) && (x < 700) && (x % 2 == 1)) value = 120;
        if ((y == 33) && ((x == 447) || (x == 512))) value = 99;
        if ((y == 34) && (x >= 512) && (x % 2 == 1)) value = 50 + x % 97;
        return value;
    endfunction

    // line number of image line idx; the number test jumps by 5 before line 20
    function automatic int line_num(input int idx);
        return (number_base + idx + ((number_mode && (idx >= 20)) ? 5 : 0)) & 16'hffff;
    endfunction

    // expected runs of one line
    int exp_start [LINES][256];
    int exp_end [LINES][256];
    int exp_peak [LINES][256];
    int exp_count [LINES];

    initial begin
        for (int y = 0; y < LINES; y++) begin
            int n;
            int x;
            n = 0;
            x = 0;
            while (x < 2048) begin
                if (pixel(y, x) > line_threshold(y)) begin
                    int s;
                    int p;
                    s = x;
                    p = 0;
                    while ((x < 2048) && (pixel(y, x) > line_threshold(y))) begin
                        if (pixel(y, x) > p) p = pixel(y, x);
                        x++;
                    end
                    if (n < 256) begin
                        exp_start[y][n] = s;
                        exp_end[y][n]   = x - 1;
                        exp_peak[y][n]  = p;
                    end
                    n++;
                end else begin
                    x++;
                end
            end
            exp_count[y] = n;
        end
    end

    function automatic int expected_drops();
        int total;
        total = 0;
        for (int y = 0; y < LINES; y++) begin
            if (exp_count[y] > 128) total += exp_count[y] - 128;
        end
        return total;
    endfunction

    // drive the lines, one beat every other cycle
    int lines_sent = 0;

    initial begin
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        if (number_mode) begin
            cfg_line_number = 16'(number_base);
            cfg_line_load   = 1'b1;
            @(negedge clk);
            cfg_line_load   = 1'b0;
        end
        for (int y = 0; y < LINES; y++) begin
            cfg_threshold = 8'(line_threshold(y));
            if (number_mode && (y == 20)) begin
                cfg_line_number = 16'(line_num(20));
                cfg_line_load   = 1'b1;
                @(negedge clk);
                cfg_line_load   = 1'b0;
            end
            for (int k = 0; k < 256; k++) begin
                for (int i = 0; i < 8; i++) begin
                    pix_tdata[8*i +: 8] = 8'(pixel(y, 8 * k + i));
                end
                pix_tuser  = (k == 0);
                pix_tvalid = 1'b1;
                @(posedge clk);
                while (!pix_tready) @(posedge clk);
                @(negedge clk);
                pix_tvalid = 1'b0;
                pix_tuser  = 1'b0;
                cfg_threshold = 8'd200;
                if (k == 0) lines_sent++;
            end
            repeat (20) @(negedge clk);
        end
        repeat (4000) @(negedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // stall the run stream now and then, and for three line times in the stall test
    int stall_left = -1;
    int stall_line = 10;

    int stall_length = 1800;

    initial begin
        void'($value$plusargs("stall_line=%d", stall_line));
        void'($value$plusargs("stall_length=%d", stall_length));
    end

    always @(negedge clk) begin
        if (stall_mode && (stall_left < 0) && (run_line_index == stall_line) && run_valid) begin
            stall_left = stall_length;
            $display("run stream stalled at cycle %0d", cycle);
        end
        if (stall_left > 0) begin
            stall_left--;
            run_ready <= 1'b0;
        end else begin
            run_ready <= ($urandom % 4) != 0;
        end
    end

    // throttle the patch stream in the backpressure test
    always @(negedge clk) begin
        patch_tready <= !pressure_mode || (($urandom % 3) != 0);
    end

    // check the run stream
    int run_line_index = 0;
    int line_offset = 0;
    int run_index = 0;
    int runs_seen = 0;
    int run_drops = 0;
    int link_drops = 0;
    int expected_link_drops = 0;

    always @(posedge clk) begin
        run_drops += int'(ev_run_drop);
        link_drops += int'(ev_link_drop);
        if (rst_n && run_valid && run_ready) begin
            if ((int'(run_seq) != run_line_index) || (int'(run_line) != line_num(run_line_index))) begin
                fail($sformatf("run of line %0d/%0d, expected line %0d", run_seq, run_line, run_line_index));
            end
            if (run_eol) begin
                int expected;
                expected = (exp_count[line_offset + run_line_index] > 128) ? 128 : exp_count[line_offset + run_line_index];
                if (stall_mode && (run_index < expected)) begin
                    expected_link_drops += expected - run_index;
                    $display("line %0d cut after %0d of %0d runs", run_line_index, run_index, expected);
                end else if (run_index != expected) begin
                    fail($sformatf("line %0d ended after %0d runs, expected %0d", run_line_index, run_index, expected));
                end
                if ((run_line_index % 8) == 0 || exp_count[line_offset + run_line_index] > 100) begin
                    $display("line %0d: %0d runs checked", run_line_index, run_index);
                end
                run_line_index++;
                run_index = 0;
            end else begin
                if ((run_index >= 128) || (int'(run_start) != exp_start[line_offset + run_line_index][run_index])
                    || (int'(run_end) != exp_end[line_offset + run_line_index][run_index])
                    || (int'(run_peak) != exp_peak[line_offset + run_line_index][run_index])) begin
                    fail($sformatf("line %0d run %0d: %0d..%0d peak %0d, expected %0d..%0d peak %0d",
                                   run_line_index, run_index, run_start, run_end, run_peak,
                                   exp_start[line_offset + run_line_index][run_index], exp_end[line_offset + run_line_index][run_index],
                                   exp_peak[line_offset + run_line_index][run_index]));
                end
                run_index++;
                runs_seen++;
            end
        end
    end

    // measure the extractor rate on the dense line
    int dense_first = -1;
    int dense_last = -1;
    int dense_reads = 0;

    always @(posedge clk) begin
        if (ext_rd_req && ext_rd_grant && (u_extract.extract_seq == 8'd30)) begin
            if (dense_first < 0) dense_first = cycle;
            dense_last = cycle;
            dense_reads++;
        end
    end

    // Time the extractor on the line of many runs, from its first read to
    // its end-of-line token leaving the peel stage.
    int many_first = -1;
    int many_last = -1;

    always @(posedge clk) begin
        if ((line_offset == 0) && ext_rd_req && ext_rd_grant && (u_extract.extract_seq == 8'd34) && (many_first < 0)) begin
            many_first = cycle;
        end
        if ((line_offset == 0) && u_extract.peel_go && u_extract.found_eol && (u_extract.peel_seq == 8'd34)) begin
            many_last = cycle;
        end
    end

    // patch requests: seq, cx, cy, earliest line to present, expected late
    int rq_seq [REQUESTS];
    int rq_cx  [REQUESTS];
    int rq_cy  [REQUESTS];
    int rq_show [REQUESTS];
    int rq_late [REQUESTS];

    // A batch of 17 in line time 31: 16 fit, the last is taken and dropped.
    // The batch of line 15 is sent after the jump of the number test.
    initial begin
        int seq [10] = '{0,    3,   12,   12,   12,   15,  20,  33,  36,  36};
        int cx  [10] = '{5,    700, 100,  1024, 2045, 900, 256, 300, 16,  1999};
        int cy  [10] = '{2,    1,   8,    10,   12,   14,  15,  20,  33,  32};
        for (int i = 0; i < REQUESTS; i++) begin
            rq_show[i] = 0;
            rq_late[i] = 0;
        end
        for (int i = 0; i < 7; i++) begin
            rq_seq[i] = seq[i];
            rq_cx[i]  = cx[i];
            rq_cy[i]  = cy[i];
        end
        rq_show[1] = 11;
        rq_late[1] = 1;
        for (int i = 0; i < BATCH; i++) begin
            rq_seq[7 + i] = 24;
            rq_cx[7 + i]  = 60 + 113 * i;
            rq_cy[7 + i]  = 20 + i % 4;
        end
        for (int i = 7; i < 10; i++) begin
            rq_seq[BATCH + i] = seq[i];
            rq_cx[BATCH + i]  = cx[i];
            rq_cy[BATCH + i]  = cy[i];
        end
    end
    int rq_next = 0;
    int taken_queue [$];
    int taken_cycle [$];
    int taken_index [$];
    int dropped = 0;

    always @(negedge clk) begin
        if ((rq_next < REQUESTS) && rst_n && (lines_sent > rq_show[rq_next]) && !held) begin
            req_valid  <= 1'b1;
            req_seq    <= 8'(rq_seq[rq_next]);
            req_cx     <= 11'(rq_cx[rq_next]);
            req_cy     <= 16'(line_num(rq_cy[rq_next]));
            req_count  <= 15'(100 + rq_next);
            req_peak   <= 8'(200 + rq_next);
            req_height <= 4'(1 + rq_next % 8);
        end else begin
            req_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (req_valid && req_ready) begin
            if (rq_late[rq_next] == 0) begin
                taken_queue.push_back(rq_next);
                taken_cycle.push_back(cycle);
                taken_index.push_back(int'(line_seq));
            end
            rq_next++;
        end
    end

    // check patches
    int patch_beat = -1;
    int patch_request = 0;
    int patch_index = 0;
    int patches_done = 0;
    int header_seen = 0;
    int worst_latency = 0;
    int last_header = -1000;
    int header_gap [$];
    int expected_stale = 0;
    int stale_seen = 0;
    int late_seen = 0;
    int patch_events = 0;

    // Row R of a window comes from the line d = R - Y line starts after
    // the batch line, Y its number, with d a signed 16-bit difference. The
    // batch line is 7 line starts before the line time of the take.
    function automatic int row_delta(input int index, input int cy, input int r);
        int d;
        d = (((line_num(cy) - 8 + r) & 16'hffff) - line_num(index - 7)) & 16'hffff;
        return (d >= 32768) ? d - 65536 : d;
    endfunction

    function automatic logic row_stale(input int index, input int cy, input int r);
        int d;
        d = row_delta(index, cy, r);
        if ((d < -16) || (d > 6)) return 1'b1;
        if (index - 7 + d < 0) return 1'b0;
        return line_num(index - 7 + d) != ((line_num(cy) - 8 + r) & 16'hffff);
    endfunction

    function automatic int expected_pixel(input int index, input int cy, input int r, input int x);
        int source;
        source = index - 7 + row_delta(index, cy, r);
        if (row_stale(index, cy, r)) return 0;
        if (source < 0) return 0;
        if ((x < 0) || (x > 2047)) return 0;
        return pixel(source, x);
    endfunction

    always @(posedge clk) begin
        if (ev_stale) stale_seen++;
        if (ev_late) late_seen++;
        if (ev_patch) patch_events++;

        // header latency from the take, without backpressure
        if (patch_tvalid && patch_tuser && (header_seen == patches_done) && (taken_cycle.size() > 0)) begin
            int latency;
            int match;
            match = 0;
            while ((match < taken_queue.size() - 1) && (patch_tdata[10:0] != 11'(rq_cx[taken_queue[match]]))) begin
                match++;
            end
            latency = cycle - taken_cycle[match];
            header_seen++;
            $display("header %0d: %0d cycles after the take", header_seen, latency);
            if (latency > worst_latency) worst_latency = latency;
            header_gap.push_back(cycle - last_header);
            last_header = cycle;
        end

        if (patch_tvalid && patch_tready) begin
            if (patch_tuser) begin
                // skip taken requests whose patch was dropped as late
                while ((taken_queue.size() > 0)
                       && (patch_tdata[15:0] != {5'd0, 11'(rq_cx[taken_queue[0]])})) begin
                    void'(taken_queue.pop_front());
                    void'(taken_index.pop_front());
                    void'(taken_cycle.pop_front());
                    dropped++;
                end
                if (taken_queue.size() == 0) begin
                    fail("patch without a request");
                end else begin
                    patch_request = taken_queue.pop_front();
                    patch_index   = taken_index.pop_front();
                    void'(taken_cycle.pop_front());
                end
                if (patch_beat != -1) fail("header inside a patch");
                if (patch_tdata != {4'd0, 4'(1 + patch_request % 8), 8'(200 + patch_request), 1'b0,
                                    15'(100 + patch_request), 16'(line_num(rq_cy[patch_request])), 5'd0,
                                    11'(rq_cx[patch_request])}) begin
                    fail($sformatf("header of request %0d: %h", patch_request, patch_tdata));
                end
                for (int r = 0; r < 16; r++) begin
                    if (row_stale(patch_index, rq_cy[patch_request], r)) expected_stale++;
                end
                patch_beat = 0;
            end else begin
                int r;
                int h;
                r = patch_beat / 2;
                h = patch_beat % 2;
                for (int j = 0; j < 8; j++) begin
                    int x;
                    int e;
                    x = rq_cx[patch_request] - 8 + 8 * h + j;
                    e = expected_pixel(patch_index, rq_cy[patch_request], r, x);
                    if (int'(patch_tdata[8*j +: 8]) != e) begin
                        fail($sformatf("request %0d row %0d column %0d: %0d, expected %0d",
                                       patch_request, r, x, patch_tdata[8*j +: 8], e));
                    end
                end
                if (patch_tlast != (patch_beat == 31)) fail("tlast misplaced");
                patch_beat++;
                if (patch_beat == 32) begin
                    patch_beat = -1;
                    patches_done++;
                    $display("patch %0d (request %0d, line time %0d) checked", patches_done, patch_request, patch_index);
                end
            end
        end
    end

    // report and check the totals
    final begin
        int gap_worst;
        gap_worst = 0;
        $display("runs checked %0d, run drops %0d, link drops %0d", runs_seen, run_drops, link_drops);
        $display("dense line: %0d reads from cycle %0d to %0d", dense_reads, dense_first, dense_last);
        $display("line of %0d runs: extracted in %0d cycles", exp_count[34], many_last - many_first);
        $display("patches %0d, stale rows %0d (expected %0d), late %0d", patches_done, stale_seen, expected_stale, late_seen);
        $display("worst header latency %0d cycles", worst_latency);
        for (int i = 0; i < header_gap.size(); i++) begin
            $display("header gap %0d: %0d cycles", i, header_gap[i]);
        end
    end

    // check totals at the end
    initial begin
        #1;
        wait (lines_sent == LINES);
        repeat (3990) @(negedge clk);
        if (line_offset + run_line_index < LINES - 8) fail($sformatf("only %0d lines extracted", run_line_index));
        if (!hold_mode && (run_drops != expected_drops())) begin
            fail($sformatf("run drops %0d, expected %0d", run_drops, expected_drops()));
        end
        if (link_drops != expected_link_drops) begin
            fail($sformatf("link drops %0d, expected %0d", link_drops, expected_link_drops));
        end
        if (stall_mode && (expected_link_drops == 0)) fail("the stall cut no line");
        // every request is either sent or counted late; backpressure only moves the split
        if (pressure_mode) begin
            if (patches_done + late_seen != REQUESTS) fail($sformatf("%0d patches and %0d late", patches_done, late_seen));
            if (dropped + taken_queue.size() != late_seen - 1) fail($sformatf("%0d taken requests dropped", dropped));
        end else begin
            if (patches_done != (hold_mode ? 3 : REQUESTS - 2)) fail($sformatf("%0d patches", patches_done));
            if (!hold_mode && (dropped + taken_queue.size() != 1)) fail($sformatf("%0d taken requests dropped", dropped));
            if (late_seen != (hold_mode ? 1 : 2)) fail($sformatf("%0d late", late_seen));
        end
        if (patch_events != patches_done) fail("patch events differ from patches");
        if (stale_seen != expected_stale) fail("stale count differs");
        if (!pressure_mode && (worst_latency > 8)) fail($sformatf("header latency %0d cycles", worst_latency));
        for (int i = 0; i < header_gap.size(); i++) begin
            if (!pressure_mode && (header_gap[i] < 33)) fail("patches closer than 33 cycles");
        end
        if (!pressure_mode && !hold_mode) begin
            if ((header_gap[2] != 33) || (header_gap[3] != 33) || (header_gap[REQUESTS - 3] != 33)) begin
                fail("back-to-back patches not 33 cycles apart");
            end
            for (int i = 7; i < 7 + BATCH - 2; i++) begin
                if (header_gap[i] != 33) fail($sformatf("patch %0d of the batch %0d cycles after the one before", i - 6, header_gap[i]));
            end
        end
        if (!crop_idle) fail("crop engine not idle at the end");
        if (!stall_mode && (dense_last - dense_first > 300)) fail($sformatf("dense line took %0d cycles to read", dense_last - dense_first));
        if (!stall_mode && !hold_mode && ((many_first < 0) || (many_last - many_first > 450))) begin
            fail($sformatf("line of %0d runs took %0d cycles to extract", exp_count[34], many_last - many_first));
        end
    end

    // hold the datapath in the middle of the third patch, clear it and restart
    logic held = 1'b0;

    always @(posedge clk) begin
        if (bist_hold && pix_tready) fail("pix_tready high under bist_hold");
        if (held && patch_tvalid && patch_tuser) fail("patch started after bist_hold");
    end

    initial begin
        #1;
        if (hold_mode) begin
            wait ((patches_done == 2) && (patch_beat == 5));
            @(negedge clk);
            bist_hold = 1'b1;
            held      = 1'b1;
            $display("bist_hold at cycle %0d", cycle);
            @(posedge clk);
            while (!crop_idle) @(posedge clk);
            $display("crop idle at cycle %0d", cycle);
            if (patch_beat != -1) fail("crop idle inside a patch");
            repeat (2) @(posedge clk);
            repeat (10) begin
                @(posedge clk);
                if (wr_valid || (crop_rd_req != 3'd0) || ext_rd_req) fail("ring port active under bist_hold");
            end
            @(negedge clk);
            dp_clear = 1'b1;
            repeat (3) @(negedge clk);
            line_offset    = lines_sent;
            run_line_index = 0;
            run_index      = 0;
            dp_clear  = 1'b0;
            bist_hold = 1'b0;
            $display("restart at cycle %0d, next line %0d is line 0", cycle, line_offset);
            if ((line_seq != 8'd255) || (line_number != 16'd0) || run_valid || !crop_idle) begin
                fail("datapath not cleared");
            end
        end
    end

    // stop a hung run
    initial begin
        #2000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
