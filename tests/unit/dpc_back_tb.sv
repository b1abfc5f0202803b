// Back datapath unit testbench

`timescale 1ns/1ps

module dpc_back_tb #(
    parameter int LABELS = 128
);

    localparam int MAX_REGION = 65536;

    logic clk = 1'b0;
    logic rst_n;
    logic dp_clear;

    always #4.25 clk = ~clk;

    // run stream
    logic        run_valid;
    logic        run_ready;
    logic        run_eol;
    logic [10:0] run_start;
    logic [10:0] run_end;
    logic [7:0]  run_peak;
    logic [15:0] run_line;
    logic [7:0]  run_seq;

    // between the units
    logic        op_valid;
    logic [1:0]  op_kind;
    logic [7:0]  op_label;
    logic [7:0]  op_other;
    logic [3:0]  op_age;
    logic [3:0]  op_other_age;
    logic [10:0] op_start;
    logic [10:0] op_end;
    logic [7:0]  op_peak;
    logic [15:0] op_line;
    logic [7:0]  op_seq;
    logic        op_space;
    logic        close_valid;
    logic [7:0]  close_label;
    logic [3:0]  close_age;
    logic        close_oversized;
    logic        close_any;
    logic        close_release;
    logic        batch_scanned;
    logic        done_valid;
    logic [15:0] done_line;
    logic [7:0]  done_seq;
    logic        done_ack;
    logic        close_read;
    logic [7:0]  close_read_label;
    logic        close_read_grant;
    logic [14:0] record_count;
    logic [23:0] record_xsum;
    logic [15:0] record_ysum;
    logic [7:0]  record_peak;
    logic        entry_valid;
    logic [3:0]  entry_index;
    logic [10:0] entry_cx;
    logic [15:0] entry_cy;
    logic [14:0] entry_count;
    logic [7:0]  entry_peak;
    logic [3:0]  entry_height;
    logic        entry_ready;
    logic        batch_commit;
    logic [3:0]  batch_count;
    logic [7:0]  batch_seq;
    logic        batch_room;

    // patch requests
    logic        req_valid;
    logic        req_ready;
    logic [7:0]  req_seq;
    logic [10:0] req_cx;
    logic [15:0] req_cy;
    logic [14:0] req_count;
    logic [7:0]  req_peak;
    logic [3:0]  req_height;

    logic [8:0]  labels_in_use;
    logic        ev_label_drop;
    logic        ev_batch_drop;
    logic        ev_oversized;
    logic [1:0]  run_bist_fail;
    logic [1:0]  rec_bist_fail;

    dpc_run_link #(
        .LABELS (LABELS)
    ) u_link (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .scan_en          (1'b0),
        .run_valid        (run_valid),
        .run_ready        (run_ready),
        .run_eol          (run_eol),
        .run_start        (run_start),
        .run_end          (run_end),
        .run_peak         (run_peak),
        .run_line         (run_line),
        .run_seq          (run_seq),
        .op_valid         (op_valid),
        .op_kind          (op_kind),
        .op_label         (op_label),
        .op_other         (op_other),
        .op_age           (op_age),
        .op_other_age     (op_other_age),
        .op_start         (op_start),
        .op_end           (op_end),
        .op_peak          (op_peak),
        .op_line          (op_line),
        .op_seq           (op_seq),
        .op_space         (op_space),
        .close_valid      (close_valid),
        .close_label      (close_label),
        .close_age        (close_age),
        .close_oversized  (close_oversized),
        .close_any        (close_any),
        .close_release    (close_release),
        .batch_scanned    (batch_scanned),
        .labels_in_use    (labels_in_use),
        .ev_label_drop    (ev_label_drop),
        .bist_en          (2'b00),
        .bist_men         (2'b00),
        .bist_wen         (2'b00),
        .bist_ren         (2'b00),
        .bist_addr        ('0),
        .bist_data_even   (2'b00),
        .bist_data_odd    (2'b00),
        .bist_expect_even (2'b00),
        .bist_expect_odd  (2'b00),
        .bist_clear       (2'b00),
        .bist_fail        (run_bist_fail)
    );

    dpc_region_store #(
        .LABELS (LABELS)
    ) u_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .scan_en          (1'b0),
        .op_valid         (op_valid),
        .op_kind          (op_kind),
        .op_label         (op_label),
        .op_other         (op_other),
        .op_age           (op_age),
        .op_other_age     (op_other_age),
        .op_start         (op_start),
        .op_end           (op_end),
        .op_peak          (op_peak),
        .op_line          (op_line),
        .op_seq           (op_seq),
        .op_space         (op_space),
        .done_valid       (done_valid),
        .done_line        (done_line),
        .done_seq         (done_seq),
        .done_ack         (done_ack),
        .close_read       (close_read),
        .close_read_label (close_read_label),
        .close_read_grant (close_read_grant),
        .record_count     (record_count),
        .record_xsum      (record_xsum),
        .record_ysum      (record_ysum),
        .record_peak      (record_peak),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .entry_cx         (entry_cx),
        .entry_cy         (entry_cy),
        .entry_count      (entry_count),
        .entry_peak       (entry_peak),
        .entry_height     (entry_height),
        .entry_ready      (entry_ready),
        .batch_commit     (batch_commit),
        .batch_count      (batch_count),
        .batch_seq        (batch_seq),
        .batch_room       (batch_room),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_seq          (req_seq),
        .req_cx           (req_cx),
        .req_cy           (req_cy),
        .req_count        (req_count),
        .req_peak         (req_peak),
        .req_height       (req_height),
        .bist_en          (2'b00),
        .bist_men         (2'b00),
        .bist_wen         (2'b00),
        .bist_ren         (2'b00),
        .bist_addr        ('0),
        .bist_data_even   (2'b00),
        .bist_data_odd    (2'b00),
        .bist_expect_even (2'b00),
        .bist_expect_odd  (2'b00),
        .bist_clear       (2'b00),
        .bist_fail        (rec_bist_fail)
    );

    dpc_close u_close (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .done_valid       (done_valid),
        .done_line        (done_line),
        .done_seq         (done_seq),
        .done_ack         (done_ack),
        .close_valid      (close_valid),
        .close_label      (close_label),
        .close_age        (close_age),
        .close_oversized  (close_oversized),
        .close_any        (close_any),
        .close_release    (close_release),
        .batch_scanned    (batch_scanned),
        .close_read       (close_read),
        .close_read_label (close_read_label),
        .close_read_grant (close_read_grant),
        .record_count     (record_count),
        .record_xsum      (record_xsum),
        .record_ysum      (record_ysum),
        .record_peak      (record_peak),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .entry_cx         (entry_cx),
        .entry_cy         (entry_cy),
        .entry_count      (entry_count),
        .entry_peak       (entry_peak),
        .entry_height     (entry_height),
        .entry_ready      (entry_ready),
        .batch_commit     (batch_commit),
        .batch_count      (batch_count),
        .batch_seq        (batch_seq),
        .batch_room       (batch_room),
        .ev_oversized     (ev_oversized),
        .ev_batch_drop    (ev_batch_drop)
    );

    // ------------------------------------------------------------------
    // stimulus: lines of runs
    // ------------------------------------------------------------------
    int stim_start[$];
    int stim_end[$];
    int stim_peak[$];
    int line_first[$];
    int line_runs[$];
    int line_number_of[$];

    task automatic begin_line(input int number);
        line_first.push_back(stim_start.size());
        line_runs.push_back(0);
        line_number_of.push_back(number);
    endtask

    task automatic add_run(input int s, input int e, input int p);
        stim_start.push_back(s);
        stim_end.push_back(e);
        stim_peak.push_back(p);
        line_runs[line_runs.size() - 1] = line_runs[line_runs.size() - 1] + 1;
    endtask

    task automatic blank_lines(input int n);
        for (int i = 0; i < n; i++) begin
            begin_line(next_number);
            next_number = (next_number + 1) & 16'hFFFF;
        end
    endtask

    int next_number;

    task automatic clear_stimulus();
        stim_start.delete();
        stim_end.delete();
        stim_peak.delete();
        line_first.delete();
        line_runs.delete();
        line_number_of.delete();
    endtask

    // ------------------------------------------------------------------
    // model of labeling from the specification
    // ------------------------------------------------------------------
    int m_parent[MAX_REGION];
    longint m_count[MAX_REGION];
    longint m_xsum[MAX_REGION];
    longint m_ysum[MAX_REGION];
    int m_top[MAX_REGION];
    int m_top_line[MAX_REGION];
    int m_peak[MAX_REGION];
    bit m_oversized[MAX_REGION];
    bit m_alive[MAX_REGION];
    int m_seen[MAX_REGION];
    int m_regions;
    int m_in_use;
    int m_peak_in_use;
    int m_losers_last;
    int m_label_drops;
    int m_batch_drops;
    int m_oversized_count;
    int prev_s[$];
    int prev_e[$];
    int prev_r[$];

    // expected closures per line, in model order
    int exp_line_index[$];
    int exp_seq[$];
    int exp_cx[$];
    int exp_cy[$];
    int exp_count[$];
    int exp_peak[$];
    int exp_height[$];
    int exp_patches_of_line[$];
    int exp_first_of_line[$];
    int exp_total_of_line[$];

    function automatic int find(input int r);
        int x;
        x = r;
        while (m_parent[x] != x) begin
            x = m_parent[x];
        end
        return x;
    endfunction

    task automatic model_reset();
        m_regions = 0;
        m_in_use = 0;
        m_peak_in_use = 0;
        m_losers_last = 0;
        m_label_drops = 0;
        m_batch_drops = 0;
        m_oversized_count = 0;
        prev_s.delete();
        prev_e.delete();
        prev_r.delete();
        exp_line_index.delete();
        exp_seq.delete();
        exp_cx.delete();
        exp_cy.delete();
        exp_count.delete();
        exp_peak.delete();
        exp_height.delete();
        exp_patches_of_line.delete();
        exp_first_of_line.delete();
        exp_total_of_line.delete();
    endtask

    // link line n of the stimulus (n counts line starts since the last clear)
    task automatic model_line(input int n);
        int cur_s[$];
        int cur_e[$];
        int cur_r[$];
        int losers;
        int patches;
        int closures;
        int number;
        number = line_number_of[n];
        losers = 0;
        for (int k = 0; k < line_runs[n]; k++) begin
            int s;
            int e;
            int p;
            int target;
            longint len;
            s = stim_start[line_first[n] + k];
            e = stim_end[line_first[n] + k];
            p = stim_peak[line_first[n] + k];
            len = e - s + 1;
            target = -1;
            for (int j = 0; j < prev_s.size(); j++) begin
                if ((s <= prev_e[j] + 1) && (e + 1 >= prev_s[j])) begin
                    int r;
                    r = find(prev_r[j]);
                    if (target < 0) begin
                        target = r;
                    end else if (r != target) begin
                        int new_top;
                        new_top = (m_top[r] < m_top[target]) ? m_top[r] : m_top[target];
                        m_ysum[target] = m_ysum[target] + m_count[target] * (m_top[target] - new_top)
                                       + m_ysum[r] + m_count[r] * (m_top[r] - new_top);
                        m_count[target] += m_count[r];
                        m_xsum[target] += m_xsum[r];
                        if (m_peak[r] > m_peak[target]) m_peak[target] = m_peak[r];
                        if (m_top[r] < m_top[target]) m_top_line[target] = m_top_line[r];
                        m_top[target] = new_top;
                        m_oversized[target] = m_oversized[target] | m_oversized[r];
                        m_parent[r] = target;
                        m_alive[r] = 1'b0;
                        losers++;
                    end
                end
            end
            if (target < 0) begin
                if (m_in_use < LABELS) begin
                    target = m_regions;
                    m_regions++;
                    m_parent[target] = target;
                    m_count[target] = 0;
                    m_xsum[target] = 0;
                    m_ysum[target] = 0;
                    m_top[target] = n;
                    m_top_line[target] = number;
                    m_peak[target] = 0;
                    m_oversized[target] = 1'b0;
                    m_alive[target] = 1'b1;
                    m_in_use++;
                    if (m_in_use > m_peak_in_use) m_peak_in_use = m_in_use;
                end else begin
                    m_label_drops++;
                end
            end
            if (target >= 0) begin
                m_count[target] += len;
                m_xsum[target] += (longint'(s) + longint'(e)) * len / 2;
                m_ysum[target] += len * (n - m_top[target]);
                if (p > m_peak[target]) m_peak[target] = p;
                if (n - m_top[target] + 1 > 8) m_oversized[target] = 1'b1;
                m_seen[target] = n;
                cur_s.push_back(s);
                cur_e.push_back(e);
                cur_r.push_back(target);
            end
        end

        // free last line's losers, hold this line's
        m_in_use = m_in_use - m_losers_last;
        m_losers_last = losers;

        // close regions without a run on this line
        patches = 0;
        closures = 0;
        exp_first_of_line.push_back(exp_cx.size());
        for (int r = 0; r < m_regions; r++) begin
            if (m_alive[r] && (m_parent[r] == r) && (m_seen[r] != n)) begin
                m_alive[r] = 1'b0;
                m_in_use--;
                if (m_oversized[r]) begin
                    m_oversized_count++;
                end else begin
                    closures++;
                    if (patches < 15) begin
                        patches++;
                    end else begin
                        m_batch_drops++;
                    end
                    exp_line_index.push_back(n);
                    exp_seq.push_back(n & 255);
                    exp_cx.push_back(int'(m_xsum[r] / m_count[r]));
                    exp_cy.push_back((m_top_line[r] + int'(m_ysum[r] / m_count[r])) & 16'hFFFF);
                    exp_count.push_back(int'(m_count[r]));
                    exp_peak.push_back(m_peak[r]);
                    exp_height.push_back(n - m_top[r]);
                end
            end
        end
        exp_patches_of_line.push_back(patches);
        exp_total_of_line.push_back(closures);
        prev_s = cur_s;
        prev_e = cur_e;
        prev_r = cur_r;
    endtask

    // ------------------------------------------------------------------
    // crop side: collect requests, count events
    // ------------------------------------------------------------------
    int got_seq[$];
    int got_cx[$];
    int got_cy[$];
    int got_count[$];
    int got_peak[$];
    int got_height[$];
    int dut_label_drops;
    int dut_batch_drops;
    int dut_oversized;
    int dut_peak_in_use;
    int errors;
    bit ready_random;
    longint cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && !dp_clear) begin
            if (req_valid && req_ready) begin
                got_seq.push_back(req_seq);
                got_cx.push_back(req_cx);
                got_cy.push_back(req_cy);
                got_count.push_back(req_count);
                got_peak.push_back(req_peak);
                got_height.push_back(req_height);
            end
            if (ev_label_drop) dut_label_drops <= dut_label_drops + 1;
            if (ev_batch_drop) dut_batch_drops <= dut_batch_drops + 1;
            if (ev_oversized) dut_oversized <= dut_oversized + 1;
            if (int'(labels_in_use) > dut_peak_in_use) dut_peak_in_use <= int'(labels_in_use);
        end
    end

    bit ready_hold;

    always @(posedge clk) begin
        req_ready <= ready_hold ? 1'b0 : (ready_random ? ($urandom_range(0, 3) == 0) : 1'b1);
    end

    // line timing
    longint line_begin[$];
    longint line_linked[$];
    longint line_closed[$];
    int     commit_count;

    always @(posedge clk) begin
        if (rst_n && !dp_clear && batch_commit) begin
            line_closed.push_back(cycle);
        end
    end

    // ------------------------------------------------------------------
    // driver
    // ------------------------------------------------------------------
    bit gaps;

    task automatic send_token(input bit eol, input int s, input int e, input int p, input int number, input int seq);
        run_valid <= 1'b1;
        run_eol   <= eol;
        run_start <= 11'(s);
        run_end   <= 11'(e);
        run_peak  <= 8'(p);
        run_line  <= 16'(number);
        run_seq   <= 8'(seq);
        @(posedge clk);
        while (!run_ready) begin
            @(posedge clk);
        end
        run_valid <= 1'b0;
        if (gaps && ($urandom_range(0, 3) == 0)) begin
            repeat ($urandom_range(1, 4)) @(posedge clk);
        end
    endtask

    task automatic drive_lines();
        for (int n = 0; n < line_runs.size(); n++) begin
            line_begin.push_back(cycle);
            for (int k = 0; k < line_runs[n]; k++) begin
                send_token(1'b0, stim_start[line_first[n] + k], stim_end[line_first[n] + k],
                           stim_peak[line_first[n] + k], line_number_of[n], n & 255);
            end
            send_token(1'b1, 0, 0, 0, line_number_of[n], n & 255);
            line_linked.push_back(cycle);
        end
    endtask

    // ------------------------------------------------------------------
    // checking
    // ------------------------------------------------------------------
    task automatic check_results(input string name);
        int pointer;
        int local_errors;
        longint worst;
        longint worst_link;
        longint worst_period;
        local_errors = 0;
        pointer = 0;
        for (int n = 0; n < exp_patches_of_line.size(); n++) begin
            int want;
            int first;
            int total;
            bit used [$];
            want = exp_patches_of_line[n];
            first = exp_first_of_line[n];
            total = exp_total_of_line[n];
            for (int t = 0; t < total; t++) used.push_back(1'b0);
            for (int g = 0; g < want; g++) begin
                bit found;
                found = 1'b0;
                if (pointer >= got_seq.size()) begin
                    $display("  FAIL %s: line %0d expects %0d patches, request stream ended", name, n, want);
                    local_errors++;
                    break;
                end
                if (got_seq[pointer] != (n & 255)) begin
                    $display("  FAIL %s: line %0d request %0d has seq %0d", name, n, g, got_seq[pointer]);
                    local_errors++;
                end
                for (int t = 0; t < total; t++) begin
                    if (!used[t] && !found
                        && exp_cx[first + t] == got_cx[pointer] && exp_cy[first + t] == got_cy[pointer]
                        && exp_count[first + t] == got_count[pointer] && exp_peak[first + t] == got_peak[pointer]
                        && exp_height[first + t] == got_height[pointer]) begin
                        used[t] = 1'b1;
                        found = 1'b1;
                    end
                end
                if (!found) begin
                    $display("  FAIL %s: line %0d request cx %0d cy %0d count %0d peak %0d height %0d not expected",
                             name, n, got_cx[pointer], got_cy[pointer], got_count[pointer], got_peak[pointer],
                             got_height[pointer]);
                    for (int t = 0; t < total; t++) begin
                        $display("    expected cx %0d cy %0d count %0d peak %0d height %0d", exp_cx[first + t],
                                 exp_cy[first + t], exp_count[first + t], exp_peak[first + t], exp_height[first + t]);
                    end
                    local_errors++;
                end
                pointer++;
            end
        end
        if (pointer != got_seq.size()) begin
            $display("  FAIL %s: %0d requests, expected %0d", name, got_seq.size(), pointer);
            local_errors++;
        end
        if (dut_label_drops != m_label_drops) begin
            $display("  FAIL %s: label drops %0d, expected %0d", name, dut_label_drops, m_label_drops);
            local_errors++;
        end
        if (dut_batch_drops != m_batch_drops) begin
            $display("  FAIL %s: batch drops %0d, expected %0d", name, dut_batch_drops, m_batch_drops);
            local_errors++;
        end
        if (dut_oversized != m_oversized_count) begin
            $display("  FAIL %s: oversized %0d, expected %0d", name, dut_oversized, m_oversized_count);
            local_errors++;
        end
        if (dut_peak_in_use != m_peak_in_use) begin
            $display("  FAIL %s: peak labels in use %0d, expected %0d", name, dut_peak_in_use, m_peak_in_use);
            local_errors++;
        end
        if (labels_in_use != 9'd0) begin
            $display("  FAIL %s: %0d labels still in use after the flush", name, labels_in_use);
            local_errors++;
        end
        worst = 0;
        worst_link = 0;
        worst_period = 0;
        for (int n = 1; n < line_linked.size(); n++) begin
            if (line_linked[n] - line_linked[n-1] > worst_period) worst_period = line_linked[n] - line_linked[n-1];
        end
        for (int n = 0; n < line_begin.size() && n < line_closed.size(); n++) begin
            if (line_closed[n] - line_begin[n] > worst) worst = line_closed[n] - line_begin[n];
            if (line_linked[n] - line_begin[n] > worst_link) worst_link = line_linked[n] - line_begin[n];
        end
        if (line_closed.size() != line_begin.size()) begin
            $display("  FAIL %s: %0d batches closed for %0d lines", name, line_closed.size(), line_begin.size());
            local_errors++;
        end
        $display("  %s: %0d lines, %0d patches, %0d oversized, %0d batch drops, %0d label drops, label peak %0d",
                 name, line_runs.size(), got_seq.size(), dut_oversized, dut_batch_drops, dut_label_drops,
                 dut_peak_in_use);
        $display("  %s: worst line %0d cycles from first run to batch closed, %0d to end of line accepted",
                 name, worst, worst_link);
        $display("  %s: longest interval between end of line tokens %0d cycles", name, worst_period);
        if (local_errors == 0) begin
            $display("  PASS %s", name);
        end
        errors += local_errors;
    endtask

    // drive traffic for a while and clear the datapath in the middle of it
    task automatic disturb(input int cycles);
        $display("clear after %0d cycles of traffic", cycles);
        fork
            begin
                drive_lines();
            end
            begin
                repeat (cycles) @(posedge clk);
            end
        join_any
        disable fork;
        run_valid <= 1'b0;
        clear_stimulus();
    endtask

    // run one case from a clean datapath
    task automatic run_case(input string name, input bit use_clear);
        $display("case %s", name);
        if (use_clear) begin
            dp_clear <= 1'b1;
            @(posedge clk);
            dp_clear <= 1'b0;
        end else begin
            rst_n <= 1'b0;
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
        end
        @(posedge clk);
        got_seq.delete();
        got_cx.delete();
        got_cy.delete();
        got_count.delete();
        got_peak.delete();
        got_height.delete();
        line_begin.delete();
        line_linked.delete();
        line_closed.delete();
        dut_label_drops = 0;
        dut_batch_drops = 0;
        dut_oversized = 0;
        dut_peak_in_use = 0;
        model_reset();
        for (int n = 0; n < line_runs.size(); n++) begin
            model_line(n);
        end
        drive_lines();
        repeat (3000) @(posedge clk);
        check_results(name);
        clear_stimulus();
    endtask

    // ------------------------------------------------------------------
    // cases
    // ------------------------------------------------------------------
    task automatic make_merge_loser();
        next_number = 97;
        // line 97 and 98: region A, a U shape holding x 10..12 and 60..62
        begin_line(97); add_run(10, 62, 40);
        begin_line(98); add_run(10, 12, 41); add_run(60, 62, 42);
        // line 99: P0 [10..12] and P2 [60..62] in A, P1 [20..22] a new region B
        begin_line(99); add_run(10, 12, 43); add_run(20, 22, 44); add_run(60, 62, 45);
        // line 100: C0 [10..21] merges A and B, a speck at 36, C5 [60..62] joins the merged region
        begin_line(100); add_run(10, 21, 46); add_run(36, 36, 47); add_run(60, 62, 48);
        next_number = 101;
        blank_lines(2);
        // the plan's labelling: P1 and P2 in one region, P0 alone
        begin_line(103); add_run(20, 62, 50);
        begin_line(104); add_run(10, 12, 51); add_run(20, 22, 52); add_run(60, 62, 53);
        begin_line(105); add_run(10, 21, 54); add_run(36, 36, 55); add_run(60, 62, 56);
        next_number = 106;
        blank_lines(2);
    endtask

    task automatic make_heights();
        next_number = 1000;
        // 8 lines: a patch
        for (int n = 0; n < 8; n++) begin
            begin_line(next_number); next_number++;
            add_run(100, 103 + n, 10 + n);
            add_run(300, 302, 90);
            if (n < 9) add_run(500, 505, 20 + n);
        end
        // 9th line for the region at 500 only: oversized
        begin_line(next_number); next_number++;
        add_run(500, 505, 99);
        blank_lines(2);
        // through a merge: B (x 100) lines 5..7, A (x 120) lines 0..7, line 8 joins B then A
        for (int n = 0; n < 8; n++) begin
            begin_line(next_number); next_number++;
            if (n >= 5) add_run(100, 102, 30);
            add_run(120, 122, 31);
            if (n >= 5) add_run(400, 402, 32);
            add_run(420, 422, 33);
        end
        begin_line(next_number); next_number++;
        add_run(100, 122, 34);
        add_run(400, 422, 35);
        blank_lines(2);
        // a merge that gives exactly 8 lines stays a patch
        for (int n = 0; n < 7; n++) begin
            begin_line(next_number); next_number++;
            if (n >= 4) add_run(700, 701, 60);
            add_run(710, 712, 61);
        end
        begin_line(next_number); next_number++;
        add_run(700, 712, 62);
        blank_lines(2);
    endtask

    task automatic make_fan_in();
        next_number = 2000;
        // 128 one-pixel runs under one long run
        begin_line(next_number); next_number++;
        for (int k = 0; k < 128; k++) add_run(2 * k, 2 * k, k);
        begin_line(next_number); next_number++;
        add_run(0, 254, 200);
        blank_lines(2);
        // one long run over 128 one-pixel runs, each an add to one record
        begin_line(next_number); next_number++;
        add_run(1000, 1300, 5);
        begin_line(next_number); next_number++;
        for (int k = 0; k < 128; k++) add_run(1000 + 2 * k, 1000 + 2 * k, 255 - k);
        blank_lines(2);
    endtask

    task automatic make_labels_out();
        next_number = 3000;
        // 128 specks take every label, then 100 specks find none
        begin_line(next_number); next_number++;
        for (int k = 0; k < 128; k++) add_run(16 * k, 16 * k, k + 1);
        begin_line(next_number); next_number++;
        for (int k = 0; k < 100; k++) add_run(16 * k + 8, 16 * k + 8, 7);
        begin_line(next_number); next_number++;
        for (int k = 0; k < 20; k++) add_run(16 * k + 8, 16 * k + 9, 9);
        blank_lines(2);
        // every label in use, an empty line closes them all, and the next line's first run
        // needs a label in the first cycle of its walk
        begin_line(next_number); next_number++;
        for (int k = 0; k < 128; k++) add_run(16 * k, 16 * k, k + 1);
        blank_lines(1);
        begin_line(next_number); next_number++;
        for (int k = 0; k < 20; k++) add_run(16 * k + 4, 16 * k + 4, 3);
        blank_lines(2);
    endtask

    task automatic make_virus(input int lines);
        next_number = 4000;
        for (int n = 0; n < lines; n++) begin
            begin_line(next_number); next_number++;
            for (int k = 0; k < 128; k++) add_run(1792 + 2 * k + (n & 1), 1792 + 2 * k + (n & 1), (k * 7 + n) & 255);
        end
        blank_lines(2);
    endtask

    // 15 closures a line beside a band of merging runs
    task automatic make_sustained(input int lines);
        next_number = 5000;
        for (int n = 0; n < lines; n++) begin
            begin_line(next_number); next_number++;
            for (int k = 0; k < 15; k++) add_run(64 * k + 32 * (n & 1), 64 * k + 32 * (n & 1) + 2, 100 + k);
            for (int k = 0; k < 110; k++) add_run(1100 + 2 * k + (n & 1), 1100 + 2 * k + (n & 1), k);
        end
        blank_lines(2);
    endtask

    task automatic make_random(input int lines, input int density);
        next_number = 65500;
        for (int n = 0; n < lines; n++) begin
            int x;
            int runs;
            begin_line(next_number);
            next_number = (next_number + 1) & 16'hFFFF;
            x = $urandom_range(0, 40);
            runs = 0;
            while (x < 2048 && runs < 128) begin
                int len;
                int e;
                len = ($urandom_range(0, 9) == 0) ? $urandom_range(10, 200) : $urandom_range(1, 6);
                e = x + len - 1;
                if (e > 2047) e = 2047;
                add_run(x, e, $urandom_range(0, 255));
                runs++;
                x = e + 2 + $urandom_range(0, density);
            end
        end
        blank_lines(2);
    endtask

    initial begin
        rst_n = 1'b0;
        dp_clear = 1'b0;
        run_valid = 1'b0;
        run_eol = 1'b0;
        run_start = '0;
        run_end = '0;
        run_peak = '0;
        run_line = '0;
        run_seq = '0;
        ready_random = 1'b0;
        ready_hold = 1'b0;
        gaps = 1'b0;
        errors = 0;
        cycle = 0;
        repeat (3) @(posedge clk);

        make_merge_loser();
        run_case("merge_loser", 1'b0);

        make_heights();
        run_case("heights", 1'b1);

        make_fan_in();
        run_case("fan_in", 1'b0);

        make_labels_out();
        run_case("labels_out", 1'b1);

        make_virus(24);
        run_case("virus", 1'b0);

        make_sustained(24);
        run_case("sustained", 1'b1);

        // hold the crop side so that the queue fills and the linker waits
        make_random(40, 20);
        fork
            begin
                ready_hold = 1'b1;
                repeat (6000) @(posedge clk);
                ready_hold = 1'b0;
            end
        join_none
        run_case("crop_stalled", 1'b1);

        // clear in the middle of a heavy line, then start again
        make_virus(6);
        disturb(700);
        make_random(30, 12);
        run_case("after_clear", 1'b1);

        gaps = 1'b1;
        ready_random = 1'b1;
        for (int seed = 0; seed < 4; seed++) begin
            make_random(60, 8 + 40 * seed);
            run_case($sformatf("random_%0d", seed), seed[0]);
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #50ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
