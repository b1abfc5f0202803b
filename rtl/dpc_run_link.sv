// Run linker

module dpc_run_link #(
    parameter int LABELS = 128
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_clear,
    input  logic        scan_en,

    // run stream
    input  logic        run_valid,
    output logic        run_ready,
    input  logic        run_eol,
    input  logic [10:0] run_start,
    input  logic [10:0] run_end,
    input  logic [7:0]  run_peak,
    input  logic [15:0] run_line,
    input  logic [7:0]  run_seq,

    // record operations
    output logic        op_valid,
    output logic [1:0]  op_kind,
    output logic [7:0]  op_label,
    output logic [7:0]  op_other,
    output logic [3:0]  op_age,
    output logic [3:0]  op_other_age,
    output logic [10:0] op_start,
    output logic [10:0] op_end,
    output logic [7:0]  op_peak,
    output logic [15:0] op_line,
    output logic [7:0]  op_seq,
    input  logic        op_space,

    // closing regions
    output logic        close_valid,
    output logic [7:0]  close_label,
    output logic [3:0]  close_age,
    output logic        close_oversized,
    output logic        close_any,
    input  logic        close_release,
    input  logic        batch_scanned,

    output logic [8:0]  labels_in_use,
    output logic        ev_label_drop,

    // run buffer BIST
    input  logic [1:0]  bist_en,
    input  logic [1:0]  bist_men,
    input  logic [1:0]  bist_wen,
    input  logic [1:0]  bist_ren,
    input  logic [1:0][7:0] bist_addr,
    input  logic [1:0]  bist_data_even,
    input  logic [1:0]  bist_data_odd,
    input  logic [1:0]  bist_expect_even,
    input  logic [1:0]  bist_expect_odd,
    input  logic [1:0]  bist_clear,
    output logic [1:0]  bist_fail
);

    localparam logic [1:0] OP_ADD   = 2'd0;
    localparam logic [1:0] OP_NEW   = 2'd1;
    localparam logic [1:0] OP_MERGE = 2'd2;
    localparam logic [1:0] OP_END   = 2'd3;

    // run input queue, entry 0 is the current run
    logic        entry_valid [2];
    logic        entry_eol [2];
    logic [10:0] entry_start [2];
    logic [10:0] entry_end [2];
    logic [11:0] entry_after [2];
    logic [7:0]  entry_peak [2];
    logic [15:0] entry_line [2];
    logic [7:0]  entry_seq [2];

    // previous line prefetch, entry 0 is the run under test
    logic        prev_valid [4];
    logic [10:0] prev_start [4];
    logic [11:0] prev_after [4];
    logic [7:0]  prev_label [4];
    logic [2:0]  prev_fill;

    logic        flushing;
    logic        batch_outstanding;
    logic        side;
    logic [7:0]  prev_count;
    logic [7:0]  prev_issued;
    logic        read_stage1;
    logic        read_stage2;
    logic [7:0]  line_count;
    logic        current_labeled;
    logic [7:0]  current_label;

    logic        write_valid;
    logic [7:0]  write_addr;
    logic [31:0] write_data;

    logic        step_valid;
    logic [1:0]  step_kind;
    logic [7:0]  step_label;
    logic [7:0]  step_other;
    logic [10:0] step_start;
    logic [10:0] step_end;
    logic [7:0]  step_peak;
    logic [15:0] step_line;
    logic [7:0]  step_seq;

    logic [31:0] buffer_rdata [2];
    logic [31:0] prev_rdata;
    logic        read_issue;

    logic [7:0]  lookup_root;
    logic        merge;
    logic        alloc_valid;
    logic [7:0]  alloc_label;
    logic        alloc_wait;
    logic        alloc_take;
    logic        link_line_end;
    logic [3:0]  flag_age;
    logic [3:0]  flag_other_age;

    logic        current_run;
    logic        current_eol;
    logic        prev_done;
    logic        prev_left;
    logic        prev_right;
    logic        pop_prev;
    logic        pop_current;
    logic        finalize;
    logic        finalize_label_valid;
    logic [7:0]  finalize_label;
    logic        label_drop;
    logic        emit;
    logic [1:0]  emit_kind;
    logic        push_prev;
    logic [2:0]  fill_after_pop;
    logic        accept_run;

    // control: current run against the head of the previous line
    assign current_run = entry_valid[0] && !entry_eol[0] && !flushing;
    assign current_eol = entry_valid[0] && entry_eol[0] && !flushing;
    assign prev_done   = (prev_issued == prev_count) && !read_stage1 && !read_stage2 && !prev_valid[0];

    // Compare with the column after each run end, computed when the run is queued.
    assign prev_left  = prev_after[0] < {1'b0, entry_start[0]};
    assign prev_right = entry_after[0] < {1'b0, prev_start[0]};

    // decide pops, label moves and record operations for this step
    always_comb begin
        pop_prev             = 1'b0;
        pop_current          = 1'b0;
        finalize             = 1'b0;
        finalize_label_valid = 1'b0;
        finalize_label       = current_label;
        merge                = 1'b0;
        alloc_take           = 1'b0;
        label_drop           = 1'b0;
        link_line_end        = 1'b0;
        emit                 = 1'b0;
        emit_kind            = OP_ADD;
        if (op_space) begin
            if (current_run && prev_valid[0]) begin
                if (prev_left) begin
                    pop_prev = 1'b1;
                end else if (prev_right) begin
                    finalize = 1'b1;
                end else begin
                    if (!current_labeled) begin
                        emit      = 1'b1;
                        emit_kind = OP_ADD;
                    end else if (lookup_root != current_label) begin
                        merge     = 1'b1;
                        emit      = 1'b1;
                        emit_kind = OP_MERGE;
                    end
                    pop_prev = prev_after[0] <= entry_after[0];
                    if (entry_after[0] <= prev_after[0]) begin
                        pop_current          = 1'b1;
                        finalize_label_valid = 1'b1;
                        finalize_label       = lookup_root;
                    end
                end
            end else if (current_run && prev_done) begin
                finalize = 1'b1;
            end else if (current_eol && !batch_outstanding) begin
                pop_current   = 1'b1;
                link_line_end = 1'b1;
                emit          = 1'b1;
                emit_kind     = OP_END;
            end
            if (finalize) begin
                if (current_labeled) begin
                    pop_current          = 1'b1;
                    finalize_label_valid = 1'b1;
                end else if (alloc_valid) begin
                    pop_current          = 1'b1;
                    finalize_label_valid = 1'b1;
                    finalize_label       = alloc_label;
                    alloc_take           = 1'b1;
                    emit                 = 1'b1;
                    emit_kind            = OP_NEW;
                end else if (!alloc_wait) begin
                    pop_current = 1'b1;
                    label_drop  = 1'b1;
                end
            end
        end
    end

    // label table
    dpc_label_table #(
        .LABELS (LABELS)
    ) u_table (
        .clk             (clk),
        .rst_n           (rst_n),
        .dp_clear        (dp_clear),
        .lookup_valid    (prev_valid[0] && !flushing),
        .lookup_label    (prev_label[0]),
        .lookup_root     (lookup_root),
        .merge           (merge),
        .merge_winner    (lookup_root),
        .merge_loser     (current_label),
        .alloc_valid     (alloc_valid),
        .alloc_label     (alloc_label),
        .alloc_wait      (alloc_wait),
        .alloc_take      (alloc_take),
        .link_line_end   (link_line_end),
        .flag_add        (step_valid && (step_kind == OP_ADD)),
        .flag_new        (step_valid && (step_kind == OP_NEW)),
        .flag_merge      (step_valid && (step_kind == OP_MERGE)),
        .flag_line_end   (step_valid && (step_kind == OP_END)),
        .flag_label      (step_label),
        .flag_other      (step_other),
        .flag_age        (flag_age),
        .flag_other_age  (flag_other_age),
        .close_valid     (close_valid),
        .close_label     (close_label),
        .close_age       (close_age),
        .close_oversized (close_oversized),
        .close_any       (close_any),
        .close_release   (close_release),
        .labels_in_use   (labels_in_use)
    );

    // keep the current run's label
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_labeled <= 1'b0;
            current_label   <= 8'd0;
        end else if (dp_clear) begin
            current_labeled <= 1'b0;
            current_label   <= 8'd0;
        end else if (pop_current) begin
            current_labeled <= 1'b0;
        end else if (emit && ((emit_kind == OP_ADD) || (emit_kind == OP_MERGE))) begin
            current_labeled <= 1'b1;
            current_label   <= lookup_root;
        end
    end

    // run input queue
    assign run_ready  = !entry_valid[1];
    assign accept_run = run_valid && run_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 2; k++) begin
                entry_valid[k] <= 1'b0;
                entry_eol[k]   <= 1'b0;
                entry_start[k] <= 11'd0;
                entry_end[k]   <= 11'd0;
                entry_after[k] <= 12'd0;
                entry_peak[k]  <= 8'd0;
                entry_line[k]  <= 16'd0;
                entry_seq[k]   <= 8'd0;
            end
        end else if (dp_clear) begin
            for (int k = 0; k < 2; k++) begin
                entry_valid[k] <= 1'b0;
                entry_eol[k]   <= 1'b0;
                entry_start[k] <= 11'd0;
                entry_end[k]   <= 11'd0;
                entry_after[k] <= 12'd0;
                entry_peak[k]  <= 8'd0;
                entry_line[k]  <= 16'd0;
                entry_seq[k]   <= 8'd0;
            end
        end else begin
            if (!entry_valid[0] || pop_current) begin
                if (entry_valid[1]) begin
                    entry_valid[0] <= 1'b1;
                    entry_eol[0]   <= entry_eol[1];
                    entry_start[0] <= entry_start[1];
                    entry_end[0]   <= entry_end[1];
                    entry_after[0] <= entry_after[1];
                    entry_peak[0]  <= entry_peak[1];
                    entry_line[0]  <= entry_line[1];
                    entry_seq[0]   <= entry_seq[1];
                    entry_valid[1] <= 1'b0;
                end else begin
                    entry_valid[0] <= accept_run;
                    entry_eol[0]   <= run_eol;
                    entry_start[0] <= run_start;
                    entry_end[0]   <= run_end;
                    entry_after[0] <= {1'b0, run_end} + 12'd1;
                    entry_peak[0]  <= run_peak;
                    entry_line[0]  <= run_line;
                    entry_seq[0]   <= run_seq;
                end
            end
            if (accept_run && entry_valid[0] && (!pop_current || entry_valid[1])) begin
                entry_valid[1] <= 1'b1;
                entry_eol[1]   <= run_eol;
                entry_start[1] <= run_start;
                entry_end[1]   <= run_end;
                entry_after[1] <= {1'b0, run_end} + 12'd1;
                entry_peak[1]  <= run_peak;
                entry_line[1]  <= run_line;
                entry_seq[1]   <= run_seq;
            end
        end
    end

    // Prefetch the previous line, at most four runs ahead counting reads in flight.
    assign read_issue = !flushing && (prev_issued != prev_count)
                      && ((prev_fill + 3'(read_stage1) + 3'(read_stage2)) < 3'd4);
    assign prev_rdata = buffer_rdata[side];
    assign push_prev  = read_stage2;

    always_comb begin
        fill_after_pop = prev_fill - 3'(pop_prev);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                prev_valid[k] <= 1'b0;
                prev_start[k] <= 11'd0;
                prev_after[k] <= 12'd0;
                prev_label[k] <= 8'd0;
            end
            prev_fill <= 3'd0;
        end else if (dp_clear || (flushing && !read_stage1 && !read_stage2 && !write_valid)) begin
            for (int k = 0; k < 4; k++) begin
                prev_valid[k] <= 1'b0;
                prev_start[k] <= 11'd0;
                prev_after[k] <= 12'd0;
                prev_label[k] <= 8'd0;
            end
            prev_fill <= 3'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (3'(k) < fill_after_pop) begin
                    if (pop_prev && (k < 3)) begin
                        prev_valid[k] <= prev_valid[k+1];
                        prev_start[k] <= prev_start[k+1];
                        prev_after[k] <= prev_after[k+1];
                        prev_label[k] <= prev_label[k+1];
                    end
                end else if ((3'(k) == fill_after_pop) && push_prev && !flushing) begin
                    prev_valid[k] <= 1'b1;
                    prev_start[k] <= prev_rdata[29:19];
                    prev_after[k] <= {1'b0, prev_rdata[18:8]} + 12'd1;
                    prev_label[k] <= prev_rdata[7:0];
                end else begin
                    prev_valid[k] <= 1'b0;
                end
            end
            prev_fill <= fill_after_pop + 3'(push_prev && !flushing);
        end
    end

    // walk pointers and the line swap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flushing    <= 1'b0;
            side        <= 1'b0;
            prev_count  <= 8'd0;
            prev_issued <= 8'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            line_count  <= 8'd0;
        end else if (dp_clear) begin
            flushing    <= 1'b0;
            side        <= 1'b0;
            prev_count  <= 8'd0;
            prev_issued <= 8'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            line_count  <= 8'd0;
        end else begin
            read_stage1 <= read_issue;
            read_stage2 <= read_stage1;
            if (read_issue) begin
                prev_issued <= prev_issued + 8'd1;
            end
            if (finalize_label_valid && pop_current) begin
                line_count <= line_count + 8'd1;
            end
            if (link_line_end) begin
                flushing <= 1'b1;
            end else if (flushing && !read_stage1 && !read_stage2 && !write_valid) begin
                flushing    <= 1'b0;
                side        <= !side;
                prev_count  <= line_count;
                prev_issued <= 8'd0;
                line_count  <= 8'd0;
            end
        end
    end

    // write the finished run into the current line buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_addr  <= 8'd0;
            write_data  <= 32'd0;
        end else if (dp_clear) begin
            write_valid <= 1'b0;
            write_addr  <= 8'd0;
            write_data  <= 32'd0;
        end else begin
            write_valid <= finalize_label_valid && pop_current;
            write_addr  <= line_count;
            write_data  <= {2'b00, entry_start[0], entry_end[0], finalize_label};
        end
    end

    // run buffers, one read and one written per line
    for (genvar b = 0; b < 2; b++) begin : runbuf
        logic       is_prev;
        logic       req;
        logic       we;
        logic [7:0] addr;

        assign is_prev = side == 1'(b);
        assign req     = is_prev ? read_issue : write_valid;
        assign we      = !is_prev;
        assign addr    = is_prev ? prev_issued : write_addr;

        dpc_sram_run u_sram (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .req              (req),
            .we               (we),
            .addr             (addr),
            .wdata            (write_data),
            .rdata            (buffer_rdata[b]),
            .bist_en          (bist_en[b]),
            .bist_men         (bist_men[b]),
            .bist_wen         (bist_wen[b]),
            .bist_ren         (bist_ren[b]),
            .bist_addr        (bist_addr[b]),
            .bist_data_even   (bist_data_even[b]),
            .bist_data_odd    (bist_data_odd[b]),
            .bist_expect_even (bist_expect_even[b]),
            .bist_expect_odd  (bist_expect_odd[b]),
            .bist_clear       (bist_clear[b]),
            .bist_fail        (bist_fail[b])
        );
    end

    // stage 2: region flags and the record operation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step_kind  <= OP_ADD;
            step_label <= 8'd0;
            step_other <= 8'd0;
            step_start <= 11'd0;
            step_end   <= 11'd0;
            step_peak  <= 8'd0;
            step_line  <= 16'd0;
            step_seq   <= 8'd0;
        end else if (dp_clear) begin
            step_valid <= 1'b0;
            step_kind  <= OP_ADD;
            step_label <= 8'd0;
            step_other <= 8'd0;
            step_start <= 11'd0;
            step_end   <= 11'd0;
            step_peak  <= 8'd0;
            step_line  <= 16'd0;
            step_seq   <= 8'd0;
        end else begin
            step_valid <= emit;
            step_kind  <= emit_kind;
            step_label <= (emit_kind == OP_NEW) ? alloc_label : lookup_root;
            step_other <= current_label;
            step_start <= entry_start[0];
            step_end   <= entry_end[0];
            step_peak  <= entry_peak[0];
            step_line  <= entry_line[0];
            step_seq   <= entry_seq[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid     <= 1'b0;
            op_kind      <= OP_ADD;
            op_label     <= 8'd0;
            op_other     <= 8'd0;
            op_age       <= 4'd0;
            op_other_age <= 4'd0;
            op_start     <= 11'd0;
            op_end       <= 11'd0;
            op_peak      <= 8'd0;
            op_line      <= 16'd0;
            op_seq       <= 8'd0;
        end else if (dp_clear) begin
            op_valid     <= 1'b0;
            op_kind      <= OP_ADD;
            op_label     <= 8'd0;
            op_other     <= 8'd0;
            op_age       <= 4'd0;
            op_other_age <= 4'd0;
            op_start     <= 11'd0;
            op_end       <= 11'd0;
            op_peak      <= 8'd0;
            op_line      <= 16'd0;
            op_seq       <= 8'd0;
        end else begin
            op_valid     <= step_valid;
            op_kind      <= step_kind;
            op_label     <= step_label;
            op_other     <= step_other;
            op_age       <= flag_age;
            op_other_age <= flag_other_age;
            op_start     <= step_start;
            op_end       <= step_end;
            op_peak      <= step_peak;
            op_line      <= step_line;
            op_seq       <= step_seq;
        end
    end

    // count runs that found no free label
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_label_drop <= 1'b0;
        end else if (dp_clear) begin
            ev_label_drop <= 1'b0;
        end else begin
            ev_label_drop <= label_drop;
        end
    end

    // Close line y only after the close unit has taken every region of line y-1, so that
    // the closing set never mixes two batches.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            batch_outstanding <= 1'b0;
        end else if (dp_clear) begin
            batch_outstanding <= 1'b0;
        end else if (link_line_end) begin
            batch_outstanding <= 1'b1;
        end else if (batch_scanned) begin
            batch_outstanding <= 1'b0;
        end
    end

    // check the walk
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (!dp_clear) begin
            if (write_valid) begin
                assert (write_addr < 8'd128);
            end
            if (pop_prev) begin
                assert (prev_valid[0]);
            end
            if (link_line_end) begin
                assert (!close_any);
            end
            if (push_prev && !flushing) begin
                assert (fill_after_pop < 3'd4);
                assert (prev_rdata[31:30] == 2'b00);
            end
        end
    end

endmodule
