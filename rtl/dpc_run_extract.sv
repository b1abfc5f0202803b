// Run extractor

module dpc_run_extract (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_clear,
    input  logic        bist_hold,
    input  logic        scan_en,

    // line schedule
    input  logic        line_start,
    input  logic [15:0] line_seq,

    // line information from the pixel input
    output logic [2:0]  info_index,
    input  logic [63:0] info_occupancy,
    input  logic [7:0]  info_last_word,
    input  logic [7:0]  info_threshold,
    input  logic [15:0] info_number,
    input  logic [4:0]  info_slot,
    input  logic [10:0] refiled_runs,

    // ring read port
    output logic        ext_rd_req,
    output logic [3:0]  ext_rd_bank,
    output logic [8:0]  ext_rd_addr,
    input  logic        ext_rd_grant,
    input  logic [63:0] ext_rd_data,

    // run stream
    output logic        run_valid,
    input  logic        run_ready,
    output logic        run_eol,
    output logic [10:0] run_start,
    output logic [10:0] run_end,
    output logic [7:0]  run_peak,
    output logic [15:0] run_line,
    output logic [7:0]  run_seq,

    // counter events
    output logic [2:0]  ev_run_drop,
    output logic [2:0]  ev_link_drop
);

    localparam int WORD_DEPTH  = 6;
    localparam int RUN_DEPTH   = 64;
    localparam int RUN_LIMIT   = 128;

    // find the lowest set bit
    function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
        logic [5:0] index;
        index = '0;
        for (int i = 63; i >= 0; i--) begin
            if (bits[i]) begin
                index = 6'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
        logic [2:0] index;
        index = '0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i]) begin
                index = 3'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [2:0] highest_of_8(input logic [7:0] bits);
        logic [2:0] index;
        index = '0;
        for (int i = 0; i < 8; i++) begin
            if (bits[i]) begin
                index = 3'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
        return (a > b) ? a : b;
    endfunction

    // issue state
    logic        started;
    logic        active;
    logic [15:0] extract_seq;
    logic [15:0] read_seq;
    logic        queued;
    logic [15:0] lag;
    logic [15:0] ahead;
    logic        begin_line;
    logic [63:0] pending_groups;
    logic [5:0]  group;
    logic        group_valid;
    logic [1:0]  word_in_group;
    logic [7:0]  line_last_word;
    logic        group_end;
    logic        draining;
    logic [7:0]  threshold;
    logic [3:0]  bank;
    logic        half;
    logic [2:0]  in_flight;
    logic        credit;
    logic        issue_read;
    logic        issue_end;
    logic        token_pop;
    logic [5:0]  next_group;

    // token pipeline
    logic        delay1_valid;
    logic        delay1_eol;
    logic [7:0]  delay1_word;
    logic [7:0]  delay1_threshold;
    logic        delay2_valid;
    logic        delay2_eol;
    logic [7:0]  delay2_word;
    logic [7:0]  delay2_threshold;
    logic        capture_valid;
    logic        capture_eol;
    logic [7:0]  capture_word;
    logic [7:0]  capture_mask;
    logic [7:0]  capture_pixel [8];
    logic [7:0]  level0_value [8];
    logic [7:0]  level0_head;
    logic [7:0]  level1_value [8];
    logic [7:0]  level1_head;
    logic [7:0]  level2_value [8];
    logic [7:0]  level2_head;
    logic        scan_valid;
    logic        scan_eol;
    logic [7:0]  scan_word;
    logic [7:0]  scan_mask;
    logic [7:0]  scan_value [8];
    logic [7:0]  scan_head;
    logic [7:0]  prefix_peak [8];

    // word FIFO
    logic [7:0]  word_peak [WORD_DEPTH][8];
    logic [7:0]  word_mask [WORD_DEPTH];
    logic [7:0]  word_index [WORD_DEPTH];
    logic        word_eol [WORD_DEPTH];
    logic [2:0]  word_write;
    logic [2:0]  word_read;
    logic [2:0]  word_count;

    // peel stage
    logic        peel_valid;
    logic        peel_eol;
    logic [7:0]  peel_word;
    logic [7:0]  peel_mask;
    logic [7:0]  peel_peak [8];
    logic [7:0]  peel_live;
    logic [15:0] peel_seq;
    logic        open;
    logic [10:0] open_start;
    logic [7:0]  open_peak;
    logic [7:0]  last_word;
    logic        last_word_valid;
    logic [7:0]  run_index;
    logic [6:0]  ends;
    logic [7:0]  starts;
    logic        continues;
    logic [6:0]  ends_left;
    logic [2:0]  end_position;
    logic [2:0]  start_position;
    logic [2:0]  tail_position;
    logic        last_end;
    logic        peel_go;
    logic        peel_done;
    logic        found;
    logic        found_eol;
    logic [10:0] found_start;
    logic [10:0] found_end;
    logic [7:0]  found_peak;
    logic        peel_cut;
    logic [15:0] peel_distance;
    logic        limit_reached;
    logic [2:0]  drop_count;

    // emit register and run FIFO
    logic        emit_valid;
    logic [10:0] emit_start;
    logic [10:0] emit_end;
    logic [7:0]  emit_peak;
    logic        emit_eol;
    logic        emit_push;
    logic        emit_free;
    logic [10:0] run_fifo_start [RUN_DEPTH];
    logic [10:0] run_fifo_end [RUN_DEPTH];
    logic [7:0]  run_fifo_peak [RUN_DEPTH];
    logic [RUN_DEPTH-1:0] run_fifo_eol;
    logic [5:0]  run_write;
    logic [5:0]  run_read;
    logic [6:0]  run_count;
    logic        run_fifo_full;
    logic        head_eol;
    logic        run_pop;

    // output and line deadline
    logic [15:0] line_table [4];
    logic [15:0] load_seq;
    logic [15:0] accept_seq;
    logic [15:0] cut_upto;
    logic        cut_done;
    logic        overdue;
    logic        accepted;
    logic        cut_due;
    logic        at_issue;
    logic        drain_start;
    logic        cut_queued;
    logic        table_load;
    logic        override;
    logic [15:0] discard;
    logic [15:0] discard_next;
    logic        discarding;
    logic        load;
    logic        load_override;
    logic        load_fifo;
    logic        discard_pop;
    logic        accept_eol;
    logic [15:0] deadline_lag;
    logic        cut;
    logic [10:0] link_pending;
    logic [1:0]  link_add;
    logic [1:0]  link_added;
    logic        unread;
    logic [7:0]  unread_runs;
    logic [9:0]  unread_excess;
    logic [2:0]  run_added;
    logic [12:0] run_pending;

    // gated clocks of the payload registers
    logic        capture_clk;
    logic        scan_clk;
    logic        peel_clk;
    logic        emit_clk;
    logic        output_clk;
    logic        emit_load;
    logic [WORD_DEPTH-1:0] word_clk;
    logic [RUN_DEPTH-1:0]  run_clk;
    logic [3:0]  table_clk;

    // Decide when the next line may start. A line that was cut before the
    // reader got to it is queued and starts as soon as the reader is free.
    assign lag        = line_seq - read_seq;
    assign ahead      = extract_seq - accept_seq;
    assign queued     = read_seq != extract_seq;
    assign begin_line = started && !active && !bist_hold
                     && (queued || ((lag >= 16'd4) && (ahead < 16'd4)));
    assign info_index = active ? extract_seq[2:0] : read_seq[2:0];

    assign credit     = in_flight < 3'(WORD_DEPTH);
    assign ext_rd_req = active && group_valid && credit && !bist_hold;
    assign ext_rd_bank = bank;
    assign ext_rd_addr = {half, group, word_in_group};
    assign issue_read = ext_rd_req && ext_rd_grant;
    assign issue_end  = active && !group_valid && (pending_groups == 64'd0) && credit && !bist_hold;
    assign next_group = lowest_of_64(pending_groups);
    assign group_end  = (word_in_group == 2'd3) || ({group, word_in_group} == line_last_word);

    // walk the occupied groups of the line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started        <= 1'b0;
            active         <= 1'b0;
            extract_seq    <= '0;
            read_seq       <= '0;
            pending_groups <= '0;
            group          <= '0;
            group_valid    <= 1'b0;
            word_in_group  <= '0;
            line_last_word <= '0;
            draining       <= 1'b0;
            threshold      <= '0;
            bank           <= '0;
            half           <= 1'b0;
        end else if (dp_clear) begin
            started        <= 1'b0;
            active         <= 1'b0;
            extract_seq    <= '0;
            read_seq       <= '0;
            pending_groups <= '0;
            group          <= '0;
            group_valid    <= 1'b0;
            word_in_group  <= '0;
            line_last_word <= '0;
            draining       <= 1'b0;
            threshold      <= '0;
            bank           <= '0;
            half           <= 1'b0;
        end else begin
            if (line_start) begin
                started <= 1'b1;
            end

            // A cut line is counted as extracted at its cut, and its reads go
            // on only to count its dropped runs.
            if ((cut && at_issue) || (issue_end && !draining)) begin
                extract_seq <= extract_seq + 16'd1;
            end
            if (issue_end) begin
                read_seq <= read_seq + 16'd1;
            end
            if (drain_start) begin
                draining <= 1'b1;
            end else if (begin_line) begin
                draining <= queued;
            end else if (issue_end) begin
                draining <= 1'b0;
            end

            if (begin_line) begin
                active         <= 1'b1;
                threshold      <= info_threshold;
                line_last_word <= info_last_word;
                half           <= info_slot >= 5'd12;
                bank           <= (info_slot >= 5'd12) ? 4'(info_slot - 5'd12) : info_slot[3:0];
                // The line's entry is refiled 8 line starts later, so a line
                // that starts this late is sent as an end-of-line alone. Its
                // runs were counted when the entry was refiled.
                pending_groups <= (lag <= 16'd8) ? info_occupancy : 64'd0;
            end else if (issue_end) begin
                active <= 1'b0;
            end else if (active && !group_valid && (pending_groups != 64'd0)) begin
                group                      <= next_group;
                group_valid                <= 1'b1;
                word_in_group              <= '0;
                pending_groups[next_group] <= 1'b0;
            end else if (issue_read) begin
                word_in_group <= word_in_group + 2'd1;
                // Only the group of the line's last word can end early, and no
                // occupied group follows it.
                if (group_end) begin
                    word_in_group <= '0;
                    group_valid   <= pending_groups != 64'd0;
                    group         <= next_group;
                    if (pending_groups != 64'd0) begin
                        pending_groups[next_group] <= 1'b0;
                    end
                end
            end
        end
    end

    // keep the line numbers of the lines in flight
    for (genvar e = 0; e < 4; e++) begin : line_entry
        dpc_clock_gate u_table_gate (
            .clk         (clk),
            .enable      (table_load && (extract_seq[1:0] == 2'(e))),
            .test_enable (scan_en),
            .gated_clk   (table_clk[e])
        );

        logic [15:0] number;

        always_ff @(posedge table_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                number <= '0;
            end else begin
                number <= info_number;
            end
        end

        assign line_table[e] = number;
    end

    // count tokens between issue and the peel stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (dp_clear) begin
            in_flight <= '0;
        end else begin
            in_flight <= in_flight + 3'(issue_read || issue_end) - 3'(token_pop);
        end
    end

    // Follow the read through the ring. Token payloads in this pipeline,
    // the FIFOs and the output register are qualified by their valid bits
    // or counts, so dp_clear clears only those.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay1_valid  <= 1'b0;
            delay1_eol    <= 1'b0;
            delay2_valid  <= 1'b0;
            delay2_eol    <= 1'b0;
            capture_valid <= 1'b0;
            scan_valid    <= 1'b0;
        end else if (dp_clear) begin
            delay1_valid  <= 1'b0;
            delay1_eol    <= 1'b0;
            delay2_valid  <= 1'b0;
            delay2_eol    <= 1'b0;
            capture_valid <= 1'b0;
            scan_valid    <= 1'b0;
        end else begin
            delay1_valid  <= issue_read || issue_end;
            delay1_eol    <= issue_end;
            delay2_valid  <= delay1_valid;
            delay2_eol    <= delay1_eol;
            capture_valid <= delay2_valid;
            scan_valid    <= capture_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay1_word      <= '0;
            delay1_threshold <= '0;
            delay2_word      <= '0;
            delay2_threshold <= '0;
        end else begin
            delay1_word      <= {group, word_in_group};
            delay1_threshold <= threshold;
            delay2_word      <= delay1_word;
            delay2_threshold <= delay1_threshold;
        end
    end

    // capture the word and threshold its pixels
    dpc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (delay2_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_eol  <= 1'b0;
            capture_word <= '0;
            capture_mask <= '0;
            for (int i = 0; i < 8; i++) begin
                capture_pixel[i] <= '0;
            end
        end else begin
            capture_eol  <= delay2_eol;
            capture_word <= delay2_word;
            for (int i = 0; i < 8; i++) begin
                capture_pixel[i] <= ext_rd_data[8*i +: 8];
                capture_mask[i]  <= !delay2_eol && (ext_rd_data[8*i +: 8] > delay2_threshold);
            end
        end
    end

    // Scan the segmented running maximum, so that each set pixel holds the
    // peak of its run from the run's first pixel in this word. Distances 1
    // and 2 here, distance 4 on the way into the word FIFO.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            level0_value[i] = capture_mask[i] ? capture_pixel[i] : 8'd0;
            level0_head[i]  = (i == 0) || !(capture_mask[i] && capture_mask[(i + 7) % 8]);
        end
        for (int i = 0; i < 8; i++) begin
            if ((i >= 1) && !level0_head[i]) begin
                level1_value[i] = larger(level0_value[(i + 7) % 8], level0_value[i]);
                level1_head[i]  = level0_head[(i + 7) % 8];
            end else begin
                level1_value[i] = level0_value[i];
                level1_head[i]  = level0_head[i];
            end
        end
        for (int i = 0; i < 8; i++) begin
            if ((i >= 2) && !level1_head[i]) begin
                level2_value[i] = larger(level1_value[(i + 6) % 8], level1_value[i]);
                level2_head[i]  = level1_head[(i + 6) % 8];
            end else begin
                level2_value[i] = level1_value[i];
                level2_head[i]  = level1_head[i];
            end
        end
    end

    dpc_clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (scan_clk)
    );

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_eol  <= 1'b0;
            scan_word <= '0;
            scan_mask <= '0;
            scan_head <= '0;
            for (int i = 0; i < 8; i++) begin
                scan_value[i] <= '0;
            end
        end else begin
            scan_eol   <= capture_eol;
            scan_word  <= capture_word;
            scan_mask  <= capture_mask;
            scan_head  <= level2_head;
            for (int i = 0; i < 8; i++) begin
                scan_value[i] <= level2_value[i];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if ((i >= 4) && !scan_head[i]) begin
                prefix_peak[i] = larger(scan_value[(i + 4) % 8], scan_value[i]);
            end else begin
                prefix_peak[i] = scan_value[i];
            end
        end
    end

    // buffer scanned words for the peel stage
    assign token_pop = (word_count != 3'd0) && (!peel_valid || peel_done);

    for (genvar e = 0; e < WORD_DEPTH; e++) begin : word_entry
        dpc_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (scan_valid && (word_write == 3'(e))),
            .test_enable (scan_en),
            .gated_clk   (word_clk[e])
        );

        logic [7:0] mask;
        logic [7:0] index;
        logic       eol;
        logic [7:0] peak [8];

        always_ff @(posedge word_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                mask  <= '0;
                index <= '0;
                eol   <= 1'b0;
                for (int i = 0; i < 8; i++) begin
                    peak[i] <= '0;
                end
            end else begin
                mask  <= scan_mask;
                index <= scan_word;
                eol   <= scan_eol;
                for (int i = 0; i < 8; i++) begin
                    peak[i] <= prefix_peak[i];
                end
            end
        end

        assign word_mask[e]  = mask;
        assign word_index[e] = index;
        assign word_eol[e]   = eol;
        assign word_peak[e]  = peak;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write <= '0;
            word_read  <= '0;
            word_count <= '0;
        end else if (dp_clear) begin
            word_write <= '0;
            word_read  <= '0;
            word_count <= '0;
        end else begin
            if (scan_valid) begin
                word_write <= (word_write == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_write + 3'd1;
            end
            if (token_pop) begin
                word_read <= (word_read == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_read + 3'd1;
            end
            word_count <= word_count + 3'(scan_valid) - 3'(token_pop);
        end
    end

    // Peel one run a cycle from the word. A run left open at bit 7 is
    // closed when the next word is not adjacent or starts with a clear pixel.
    // Past the run limit a whole word goes in one cycle.
    assign peel_distance = cut_upto - peel_seq;
    assign peel_cut      = (peel_distance != 16'd0) && !peel_distance[15];
    assign limit_reached = run_index == 8'(RUN_LIMIT);

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            ends[i] = peel_mask[i] && !peel_mask[i + 1];
        end
        starts[0] = peel_mask[0];
        for (int i = 1; i < 8; i++) begin
            starts[i] = peel_mask[i] && !peel_mask[i - 1];
        end
    end

    assign continues      = last_word_valid && (peel_word == last_word + 8'd1) && peel_mask[0];
    assign ends_left      = ends & peel_live[6:0];
    assign end_position   = lowest_of_8({1'b0, ends_left});
    assign start_position = lowest_of_8(starts & peel_live);
    assign tail_position  = highest_of_8(starts);
    assign last_end       = (ends_left & (ends_left - 7'd1)) == 7'd0;
    assign peel_go        = peel_valid && emit_free;

    always_comb begin
        found       = 1'b0;
        found_eol   = 1'b0;
        found_start = open_start;
        found_end   = {last_word, 3'd7};
        found_peak  = open_peak;
        peel_done   = 1'b0;
        if (peel_go) begin
            if (peel_eol) begin
                found     = 1'b1;
                found_eol = !open || limit_reached;
                peel_done = !open || limit_reached;
            end else if (limit_reached) begin
                peel_done = 1'b1;
            end else if (open && !continues) begin
                found = 1'b1;
            end else if (ends_left != 7'd0) begin
                found       = 1'b1;
                found_start = open ? open_start : {peel_word, start_position};
                found_end   = {peel_word, end_position};
                found_peak  = open ? larger(open_peak, peel_peak[end_position]) : peel_peak[end_position];
                peel_done   = last_end;
            end else begin
                peel_done = 1'b1;
            end
        end
    end

    // Count the runs past the limit that end in the word, or that the word
    // or the end of line closes. That is at most 5 runs a word.
    always_comb begin
        drop_count = '0;
        if (peel_go && limit_reached) begin
            if (peel_eol) begin
                drop_count = 3'(open);
            end else begin
                drop_count = 3'(open && !continues);
                for (int i = 0; i < 7; i++) begin
                    drop_count = drop_count + 3'(ends_left[i]);
                end
            end
        end
    end

    dpc_clock_gate u_peel_gate (
        .clk         (clk),
        .enable      (token_pop),
        .test_enable (scan_en),
        .gated_clk   (peel_clk)
    );

    always_ff @(posedge peel_clk or negedge rst_n) begin
        if (!rst_n) begin
            peel_eol  <= 1'b0;
            peel_word <= '0;
            peel_mask <= '0;
            for (int i = 0; i < 8; i++) begin
                peel_peak[i] <= '0;
            end
        end else begin
            peel_eol  <= word_eol[word_read];
            peel_word <= word_index[word_read];
            peel_mask <= word_mask[word_read];
            for (int i = 0; i < 8; i++) begin
                peel_peak[i] <= word_peak[word_read][i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peel_valid      <= 1'b0;
            peel_live       <= '0;
            peel_seq        <= '0;
            open            <= 1'b0;
            open_start      <= '0;
            open_peak       <= '0;
            last_word       <= '0;
            last_word_valid <= 1'b0;
            run_index       <= '0;
        end else if (dp_clear) begin
            peel_valid      <= 1'b0;
            peel_live       <= '0;
            peel_seq        <= '0;
            open            <= 1'b0;
            open_start      <= '0;
            open_peak       <= '0;
            last_word       <= '0;
            last_word_valid <= 1'b0;
            run_index       <= '0;
        end else begin
            // count runs of the line
            if (found && !found_eol && !limit_reached) begin
                run_index <= run_index + 8'd1;
            end

            if (peel_go && peel_eol) begin
                open <= 1'b0;
                if (!open || limit_reached) begin
                    peel_seq        <= peel_seq + 16'd1;
                    last_word_valid <= 1'b0;
                    run_index       <= '0;
                end
            end else if (peel_go && limit_reached) begin
                open            <= peel_mask[7];
                last_word       <= peel_word;
                last_word_valid <= 1'b1;
            end else if (peel_go && open && !continues) begin
                open <= 1'b0;
            end else if (peel_go && (ends_left != 7'd0)) begin
                open      <= 1'b0;
                peel_live <= peel_live & ~((8'd2 << end_position) - 8'd1);
                if (last_end) begin
                    last_word       <= peel_word;
                    last_word_valid <= 1'b1;
                    if (peel_mask[7]) begin
                        open       <= 1'b1;
                        open_start <= {peel_word, tail_position};
                        open_peak  <= peel_peak[7];
                    end
                end
            end else if (peel_go) begin
                last_word       <= peel_word;
                last_word_valid <= 1'b1;
                if (peel_mask[7]) begin
                    open      <= 1'b1;
                    open_peak <= open ? larger(open_peak, peel_peak[7]) : peel_peak[7];
                    if (!open) begin
                        open_start <= {peel_word, tail_position};
                    end
                end
            end

            // load the next word
            if (token_pop) begin
                peel_valid <= 1'b1;
                peel_live  <= 8'hff;
            end else if (peel_done) begin
                peel_valid <= 1'b0;
            end
        end
    end

    // sort each run into the FIFO or a drop count
    assign emit_push = emit_valid && !run_fifo_full;
    assign emit_free = !emit_valid || !run_fifo_full;

    assign emit_load = found && (found_eol || (!limit_reached && !peel_cut));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_valid <= 1'b0;
        end else if (dp_clear) begin
            emit_valid <= 1'b0;
        end else begin
            if (emit_load) begin
                emit_valid <= 1'b1;
            end else if (emit_push) begin
                emit_valid <= 1'b0;
            end
        end
    end

    dpc_clock_gate u_emit_gate (
        .clk         (clk),
        .enable      (emit_load),
        .test_enable (scan_en),
        .gated_clk   (emit_clk)
    );

    always_ff @(posedge emit_clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_start <= '0;
            emit_end   <= '0;
            emit_peak  <= '0;
            emit_eol   <= 1'b0;
        end else begin
            emit_start <= found_start;
            emit_end   <= found_end;
            emit_peak  <= found_peak;
            emit_eol   <= found_eol;
        end
    end

    // run FIFO
    assign run_fifo_full = run_count == 7'(RUN_DEPTH);
    assign head_eol      = run_fifo_eol[run_read];

    for (genvar e = 0; e < RUN_DEPTH; e++) begin : run_entry
        dpc_clock_gate u_run_gate (
            .clk         (clk),
            .enable      (emit_push && (run_write == 6'(e))),
            .test_enable (scan_en),
            .gated_clk   (run_clk[e])
        );

        logic [10:0] start;
        logic [10:0] finish;
        logic [7:0]  peak;
        logic        eol;

        always_ff @(posedge run_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                start  <= '0;
                finish <= '0;
                peak   <= '0;
                eol    <= 1'b0;
            end else begin
                start  <= emit_start;
                finish <= emit_end;
                peak   <= emit_peak;
                eol    <= emit_eol;
            end
        end

        assign run_fifo_start[e] = start;
        assign run_fifo_end[e]   = finish;
        assign run_fifo_peak[e]  = peak;
        assign run_fifo_eol[e]   = eol;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_write <= '0;
            run_read  <= '0;
            run_count <= '0;
        end else if (dp_clear) begin
            run_write <= '0;
            run_read  <= '0;
            run_count <= '0;
        end else begin
            if (emit_push) begin
                run_write <= run_write + 6'd1;
            end
            if (run_pop) begin
                run_read <= run_read + 6'd1;
            end
            run_count <= run_count + 7'(emit_push) - 7'(run_pop);
        end
    end

    // choose what the output register shows next
    assign load          = !run_valid || run_ready;
    assign load_override = load && override;
    assign load_fifo     = load && !override && !discarding && (run_count != 7'd0);
    assign discard_pop   = discarding && (run_count != 7'd0);
    assign run_pop       = load_fifo || discard_pop;

    // Count the lines whose tokens are discarded up to their end of line.
    // Each is the line being read, queued behind it, or has its end-of-line
    // token in the pipeline.
    assign discard_next = discard + 16'(cut && (load_seq == accept_seq) && !(load_fifo && head_eol))
                        - 16'(discard_pop && head_eol);
    assign accept_eol    = run_valid && run_ready && run_eol;

    // Cut the oldest unfinished line once line time y+6 has ended, and the
    // next one as soon as that is accepted: its remaining runs are dropped
    // and its end-of-line token goes out next. overdue is a cycle old, so it
    // is not used in the cycle after an accept.
    assign deadline_lag = line_seq - accept_seq;
    assign cut_due      = overdue && !cut_done && !accept_eol && !accepted && !bist_hold;
    assign at_issue     = extract_seq == accept_seq;

    // A line not yet fully issued is begun at its cut, taken over while it
    // is read, or queued behind the cut line being read, so that the
    // linker's count never passes the extractor's. A queued line files its
    // line number at the cut and is read later only to count its runs.
    assign cut         = cut_due && (!at_issue || active || (!queued && begin_line));
    assign drain_start = cut && at_issue && !draining && !issue_end;
    assign cut_queued  = cut && at_issue && draining;
    assign table_load  = (begin_line && !queued) || cut_queued;

    dpc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load_override || load_fifo),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // An override token shows the FIFO head in its don't-care fields.
    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_eol   <= 1'b0;
            run_start <= '0;
            run_end   <= '0;
            run_peak  <= '0;
            run_line  <= '0;
            run_seq   <= '0;
        end else begin
            run_eol   <= load_override || head_eol;
            run_start <= run_fifo_start[run_read];
            run_end   <= run_fifo_end[run_read];
            run_peak  <= run_fifo_peak[run_read];
            run_line  <= line_table[load_seq[1:0]];
            run_seq   <= load_seq[7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid  <= 1'b0;
            load_seq   <= '0;
            accept_seq <= '0;
            cut_upto   <= '0;
            cut_done   <= 1'b0;
            overdue    <= 1'b0;
            accepted   <= 1'b0;
            override   <= 1'b0;
            discard    <= '0;
            discarding <= 1'b0;
        end else if (dp_clear) begin
            run_valid  <= 1'b0;
            load_seq   <= '0;
            accept_seq <= '0;
            cut_upto   <= '0;
            cut_done   <= 1'b0;
            overdue    <= 1'b0;
            accepted   <= 1'b0;
            override   <= 1'b0;
            discard    <= '0;
            discarding <= 1'b0;
        end else begin
            if (load_override) begin
                run_valid <= 1'b1;
                load_seq  <= load_seq + 16'd1;
            end else if (load_fifo) begin
                run_valid <= 1'b1;
                if (head_eol) begin
                    load_seq <= load_seq + 16'd1;
                end
            end else if (load) begin
                run_valid <= 1'b0;
            end

            if (accept_eol) begin
                accept_seq <= accept_seq + 16'd1;
            end

            // register the deadline test of the oldest unaccepted line
            overdue  <= started && (deadline_lag >= 16'd7);
            accepted <= accept_eol;

            // Keep the cut mark on the peel stage while no cut is pending.
            // A mark left behind would come round as a cut 32,768 lines later.
            if (cut) begin
                cut_upto <= accept_seq + 16'd1;
            end else if (!peel_cut) begin
                cut_upto <= peel_seq;
            end

            if (cut) begin
                cut_done <= 1'b1;
            end else if (accept_eol) begin
                cut_done <= 1'b0;
            end

            if (cut && (load_seq == accept_seq) && !(load_fifo && head_eol)) begin
                override <= 1'b1;
            end else if (load_override) begin
                override <= 1'b0;
            end

            discard    <= discard_next;
            discarding <= discard_next != 16'd0;
        end
    end

    // A line whose entry the pixel input refiles before the reader has
    // begun it is never read. Its runs up to the 128th count as dropped in
    // LINK_DROP and the rest in RUN_DROP, from the run count filed with it.
    // Its deadline has passed by then, and it is cut in its turn with no
    // runs. The lag is as wide as the line number, so however far the line
    // starts move on while a cut line is still read, every refiled line
    // behind the reader is seen.
    assign unread        = line_start && ((lag > 16'd9) || ((lag == 16'd9) && !active));
    assign unread_runs   = !unread ? 8'd0 : (refiled_runs > 11'(RUN_LIMIT)) ? 8'(RUN_LIMIT) : refiled_runs[7:0];
    assign unread_excess = (unread && (refiled_runs > 11'(RUN_LIMIT))) ? 10'(refiled_runs - 11'(RUN_LIMIT)) : 10'd0;

    // Pass on up to 7 link drops a cycle. The input brings at most 2 runs a
    // cycle on average, so the count has room for a burst of eight unread
    // lines of 128 runs.
    assign link_add     = 2'(discard_pop && !head_eol) + 2'(found && !found_eol && !limit_reached && peel_cut);
    assign ev_link_drop = (link_pending[10:3] != 8'd0) ? 3'd7 : link_pending[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_added   <= '0;
            link_pending <= '0;
        end else if (dp_clear) begin
            link_added   <= '0;
            link_pending <= '0;
        end else begin
            link_added   <= link_add;
            link_pending <= link_pending + 11'(link_added) + 11'(unread_runs) - 11'(ev_link_drop);
        end
    end

    // Pass on up to 7 run drops a cycle, from the peel stage (at most 5 a
    // cycle) and from unread lines (at most 896 a line). The eight lines of
    // the line table hold at most 7,168 runs past the 128th, and the peel
    // stage adds fewer than are passed on, so 13 bits do not overflow.
    assign ev_run_drop = (run_pending[12:3] != 10'd0) ? 3'd7 : run_pending[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_added   <= '0;
            run_pending <= '0;
        end else if (dp_clear) begin
            run_added   <= '0;
            run_pending <= '0;
        end else begin
            run_added   <= drop_count;
            run_pending <= run_pending + 13'(run_added) + 13'(unread_excess) - 13'(ev_run_drop);
        end
    end

    // check the line counts of the cut
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (!dp_clear) begin
            assert (ahead <= 16'd4);
            assert ({1'b0, discard} <= 17'(WORD_DEPTH + RUN_DEPTH + 3) + 17'(extract_seq - read_seq));
            assert ({1'b0, run_pending} + 14'(run_added) + 14'(unread_excess) < 14'd8192);
        end
    end

endmodule
