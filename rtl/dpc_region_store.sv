// Region record store and crop queue

module dpc_region_store #(
    parameter int LABELS = 128,
    parameter int DEPTH  = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_clear,
    input  logic        scan_en,

    // record operations
    input  logic        op_valid,
    input  logic [1:0]  op_kind,
    input  logic [7:0]  op_label,
    input  logic [7:0]  op_other,
    input  logic [3:0]  op_age,
    input  logic [3:0]  op_other_age,
    input  logic [10:0] op_start,
    input  logic [10:0] op_end,
    input  logic [7:0]  op_peak,
    input  logic [15:0] op_line,
    input  logic [7:0]  op_seq,
    output logic        op_space,

    // line applied
    output logic        done_valid,
    output logic [15:0] done_line,
    output logic [7:0]  done_seq,
    input  logic        done_ack,

    // record reads of the close unit
    input  logic        close_read,
    input  logic [7:0]  close_read_label,
    output logic        close_read_grant,
    output logic [14:0] record_count,
    output logic [23:0] record_xsum,
    output logic [15:0] record_ysum,
    output logic [7:0]  record_peak,

    // crop queue writes
    input  logic        entry_valid,
    input  logic [3:0]  entry_index,
    input  logic [10:0] entry_cx,
    input  logic [15:0] entry_cy,
    input  logic [14:0] entry_count,
    input  logic [7:0]  entry_peak,
    input  logic [3:0]  entry_height,
    output logic        entry_ready,
    input  logic        batch_commit,
    input  logic [3:0]  batch_count,
    input  logic [7:0]  batch_seq,
    output logic        batch_room,

    // patch requests
    output logic        req_valid,
    input  logic        req_ready,
    output logic [7:0]  req_seq,
    output logic [10:0] req_cx,
    output logic [15:0] req_cy,
    output logic [14:0] req_count,
    output logic [7:0]  req_peak,
    output logic [3:0]  req_height,

    // record macro BIST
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

    localparam int PW = $clog2(DEPTH);

    // micro-operations in the record pipeline
    localparam logic [2:0] MICRO_ADD    = 3'd0;
    localparam logic [2:0] MICRO_NEW    = 3'd1;
    localparam logic [2:0] MICRO_FIRST  = 3'd2;
    localparam logic [2:0] MICRO_SECOND = 3'd3;
    localparam logic [2:0] MICRO_END    = 3'd4;

    typedef struct packed {
        logic [14:0] count;
        logic [23:0] xsum;
        logic [15:0] ysum;
        logic [7:0]  peak;
    } record_t;

    typedef struct packed {
        logic          valid;
        logic [2:0]    kind;
        logic          read;
        logic          write;
        logic [7:0]    read_addr;
        logic [7:0]    write_addr;
        logic [PW-1:0] index;
    } micro_t;

    // operation queue
    logic [1:0]  queue_kind [DEPTH];
    logic [7:0]  queue_label [DEPTH];
    logic [7:0]  queue_other [DEPTH];
    logic        queue_target_other [DEPTH];
    logic [2:0]  queue_shift [DEPTH];
    logic [7:0]  queue_peak [DEPTH];
    logic [11:0] queue_count [DEPTH];
    logic [20:0] queue_xsum [DEPTH];
    logic [13:0] queue_ysum [DEPTH];

    logic [PW-1:0] write_ptr;
    logic [PW-1:0] issue_ptr;
    logic [PW-1:0] retire_ptr;
    logic [PW:0]   queue_used;
    logic [PW:0]   unissued;
    logic          second_phase;
    logic          issue_done;

    // input stage
    logic        in_valid;
    logic [1:0]  in_kind;
    logic [7:0]  in_label;
    logic [7:0]  in_other;
    logic        in_target_other;
    logic [2:0]  in_shift;
    logic [7:0]  in_peak;
    logic [11:0] in_ends;
    logic [11:0] in_length;
    logic [23:0] in_tag;

    // multiply stage
    logic        mid_valid;
    logic [1:0]  mid_kind;
    logic [7:0]  mid_label;
    logic [7:0]  mid_other;
    logic        mid_target_other;
    logic [2:0]  mid_shift;
    logic [7:0]  mid_peak;
    logic [11:0] mid_length;
    logic [17:0] mid_low;
    logic [17:0] mid_high;
    logic [14:0] mid_weighted;
    logic [23:0] mid_tag;
    logic [23:0] mid_product;

    // pipeline
    micro_t  issue;
    micro_t  stage1;
    micro_t  stage2;
    micro_t  stage3;
    logic    write_valid;
    logic [7:0] write_addr;
    record_t operand;
    record_t source;
    record_t result;
    record_t write_record;
    record_t history1;
    record_t history2;
    record_t accumulator;
    logic    history1_valid;
    logic [7:0] history1_addr;
    logic    forward_stage4;
    logic    forward_history1;
    logic    forward_history2;
    logic    end_in_flight;

    logic        issue_ready;
    logic        head_merge;
    logic [1:0]  head_kind;
    logic        crop_read;
    logic        port_taken;
    logic        write_hole;
    logic        collision;
    logic        retire;

    logic [31:0] rd_data [2];
    logic [31:0] wr_data [2];
    logic        rd_req;
    logic [7:0]  rd_addr;
    logic        wr_req;
    logic [7:0]  wr_addr;

    // crop queue
    logic       slot_valid [4];
    logic [3:0] slot_count [4];
    logic [7:0] slot_seq [4];
    logic [1:0] slot_head;
    logic [1:0] slot_tail;
    logic [3:0] slot_index;
    logic       crop_stage1;
    logic       crop_stage2;
    logic [7:0] crop_seq1;
    logic [7:0] crop_seq2;

    // Read the younger region of a merge first, so that only its rows move down to the
    // common top. An age of 8 or more makes the region oversized, so the shift is clamped.
    logic       winner_younger;
    logic [3:0] age_difference;
    logic [3:0] shift_age;

    always_comb begin
        winner_younger = op_age <= op_other_age;
        age_difference = winner_younger ? (op_other_age - op_age) : (op_age - op_other_age);
        shift_age      = (op_kind == OP_MERGE) ? age_difference : op_age;
    end

    // input stage: run length and end sum
    assign op_space = (32'(queue_used) + 32'(mid_valid) + 32'(in_valid) + 32'(op_valid)) <= (DEPTH - 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid        <= 1'b0;
            in_kind         <= OP_ADD;
            in_label        <= 8'd0;
            in_other        <= 8'd0;
            in_target_other <= 1'b0;
            in_shift        <= 3'd0;
            in_peak         <= 8'd0;
            in_ends         <= 12'd0;
            in_length       <= 12'd0;
            in_tag          <= 24'd0;
        end else if (dp_clear) begin
            in_valid        <= 1'b0;
            in_kind         <= OP_ADD;
            in_label        <= 8'd0;
            in_other        <= 8'd0;
            in_target_other <= 1'b0;
            in_shift        <= 3'd0;
            in_peak         <= 8'd0;
            in_ends         <= 12'd0;
            in_length       <= 12'd0;
            in_tag          <= 24'd0;
        end else begin
            in_valid        <= op_valid;
            in_kind         <= op_kind;
            in_label        <= ((op_kind == OP_MERGE) && !winner_younger) ? op_other : op_label;
            in_other        <= ((op_kind == OP_MERGE) && !winner_younger) ? op_label : op_other;
            in_target_other <= (op_kind == OP_MERGE) && !winner_younger;
            in_shift        <= (shift_age > 4'd7) ? 3'd7 : shift_age[2:0];
            in_peak         <= op_peak;
            in_ends         <= {1'b0, op_start} + {1'b0, op_end};
            in_length       <= {1'b0, op_end} - {1'b0, op_start} + 12'd1;
            in_tag          <= {op_line, op_seq};
        end
    end

    // Multiply the end sum by the length in two halves of the length, added at the queue.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_valid        <= 1'b0;
            mid_kind         <= OP_ADD;
            mid_label        <= 8'd0;
            mid_other        <= 8'd0;
            mid_target_other <= 1'b0;
            mid_shift        <= 3'd0;
            mid_peak         <= 8'd0;
            mid_length       <= 12'd0;
            mid_low          <= 18'd0;
            mid_high         <= 18'd0;
            mid_weighted     <= 15'd0;
            mid_tag          <= 24'd0;
        end else if (dp_clear) begin
            mid_valid        <= 1'b0;
            mid_kind         <= OP_ADD;
            mid_label        <= 8'd0;
            mid_other        <= 8'd0;
            mid_target_other <= 1'b0;
            mid_shift        <= 3'd0;
            mid_peak         <= 8'd0;
            mid_length       <= 12'd0;
            mid_low          <= 18'd0;
            mid_high         <= 18'd0;
            mid_weighted     <= 15'd0;
            mid_tag          <= 24'd0;
        end else begin
            mid_valid        <= in_valid;
            mid_kind         <= in_kind;
            mid_label        <= in_label;
            mid_other        <= in_other;
            mid_target_other <= in_target_other;
            mid_shift        <= in_shift;
            mid_peak         <= in_peak;
            mid_length       <= in_length;
            mid_low          <= 18'(in_ends) * 18'(in_length[5:0]);
            mid_high         <= 18'(in_ends) * 18'(in_length[11:6]);
            mid_weighted     <= 15'(in_length) * 15'(in_shift);
            mid_tag          <= in_tag;
        end
    end

    assign mid_product = 24'(mid_low) + {mid_high, 6'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < DEPTH; k++) begin
                queue_kind[k]         <= OP_ADD;
                queue_label[k]        <= 8'd0;
                queue_other[k]        <= 8'd0;
                queue_target_other[k] <= 1'b0;
                queue_shift[k]        <= 3'd0;
                queue_peak[k]         <= 8'd0;
                queue_count[k]        <= 12'd0;
                queue_xsum[k]         <= 21'd0;
                queue_ysum[k]         <= 14'd0;
            end
        end else if (dp_clear) begin
            for (int k = 0; k < DEPTH; k++) begin
                queue_kind[k]         <= OP_ADD;
                queue_label[k]        <= 8'd0;
                queue_other[k]        <= 8'd0;
                queue_target_other[k] <= 1'b0;
                queue_shift[k]        <= 3'd0;
                queue_peak[k]         <= 8'd0;
                queue_count[k]        <= 12'd0;
                queue_xsum[k]         <= 21'd0;
                queue_ysum[k]         <= 14'd0;
            end
        end else if (mid_valid) begin
            queue_kind[write_ptr]         <= mid_kind;
            queue_label[write_ptr]        <= mid_label;
            queue_other[write_ptr]        <= mid_other;
            queue_target_other[write_ptr] <= mid_target_other;
            queue_shift[write_ptr]        <= mid_shift;
            queue_peak[write_ptr]         <= mid_peak;
            queue_count[write_ptr]        <= mid_length;
            if (mid_kind == OP_END) begin
                queue_xsum[write_ptr] <= {5'd0, mid_tag[23:8]};
                queue_ysum[write_ptr] <= {6'd0, mid_tag[7:0]};
            end else begin
                queue_xsum[write_ptr] <= mid_product[21:1];
                queue_ysum[write_ptr] <= mid_weighted[13:0];
            end
        end
    end

    // choose the next micro-operation
    assign head_kind     = queue_kind[issue_ptr];
    assign head_merge    = head_kind == OP_MERGE;
    assign crop_read     = slot_valid[slot_head] && !req_valid && !crop_stage1 && !crop_stage2;
    assign close_read_grant = close_read && !crop_read;
    assign port_taken    = crop_read || close_read;

    always_comb begin
        issue            = '0;
        issue.index      = issue_ptr;
        issue.kind       = MICRO_ADD;
        case (head_kind)
            OP_ADD: begin
                issue.kind       = MICRO_ADD;
                issue.read       = 1'b1;
                issue.write      = 1'b1;
                issue.read_addr  = queue_label[issue_ptr];
                issue.write_addr = queue_label[issue_ptr];
            end
            OP_NEW: begin
                issue.kind       = MICRO_NEW;
                issue.write      = 1'b1;
                issue.write_addr = queue_label[issue_ptr];
            end
            OP_MERGE: begin
                issue.kind       = second_phase ? MICRO_SECOND : MICRO_FIRST;
                issue.read       = 1'b1;
                issue.write      = second_phase;
                issue.read_addr  = second_phase ? queue_other[issue_ptr] : queue_label[issue_ptr];
                issue.write_addr = queue_target_other[issue_ptr] ? queue_other[issue_ptr] : queue_label[issue_ptr];
            end
            default: begin
                issue.kind = MICRO_END;
            end
        endcase
    end

    // Hold a read that would meet a write of the same record in one cycle, and hold writers
    // while a crop queue entry waits and no free write slot is on its way.
    assign collision   = issue.read && write_valid && (write_addr == issue.read_addr);
    assign write_hole  = !(stage1.valid && stage1.write) || !(stage2.valid && stage2.write)
                       || !(stage3.valid && stage3.write);
    assign issue_ready = (unissued != '0)
                       && !(issue.read && port_taken)
                       && !collision
                       && !(issue.write && entry_valid && !write_hole)
                       && !((issue.kind == MICRO_END) && (done_valid || end_in_flight));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1      <= '0;
            stage2      <= '0;
            stage3      <= '0;
            write_valid <= 1'b0;
            write_addr  <= 8'd0;
        end else if (dp_clear) begin
            stage1      <= '0;
            stage2      <= '0;
            stage3      <= '0;
            write_valid <= 1'b0;
            write_addr  <= 8'd0;
        end else begin
            stage1       <= issue;
            stage1.valid <= issue_ready;
            stage2       <= stage1;
            stage3       <= stage2;
            write_valid  <= stage3.valid && stage3.write;
            write_addr   <= stage3.write_addr;
        end
    end

    // queue pointers
    assign issue_done = issue_ready && !(head_merge && !second_phase);
    assign retire     = stage3.valid && (stage3.kind != MICRO_FIRST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr    <= '0;
            issue_ptr    <= '0;
            retire_ptr   <= '0;
            queue_used   <= '0;
            unissued     <= '0;
            second_phase <= 1'b0;
        end else if (dp_clear) begin
            write_ptr    <= '0;
            issue_ptr    <= '0;
            retire_ptr   <= '0;
            queue_used   <= '0;
            unissued     <= '0;
            second_phase <= 1'b0;
        end else begin
            if (mid_valid) begin
                write_ptr <= PW'(write_ptr + 1'b1);
            end
            if (issue_ready) begin
                second_phase <= !issue_done;
                if (issue_done) begin
                    issue_ptr <= PW'(issue_ptr + 1'b1);
                end
            end
            if (retire) begin
                retire_ptr <= PW'(retire_ptr + 1'b1);
            end
            queue_used <= queue_used + (PW+1)'(mid_valid) - (PW+1)'(retire);
            unissued   <= unissued + (PW+1)'(mid_valid) - (PW+1)'(issue_done);
        end
    end

    // select forwarded data in the cycle before the record arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_stage4   <= 1'b0;
            forward_history1 <= 1'b0;
            forward_history2 <= 1'b0;
            operand          <= '0;
        end else if (dp_clear) begin
            forward_stage4   <= 1'b0;
            forward_history1 <= 1'b0;
            forward_history2 <= 1'b0;
            operand          <= '0;
        end else begin
            forward_stage4   <= stage3.valid && stage3.write && (stage3.write_addr == stage2.read_addr);
            forward_history1 <= write_valid && (write_addr == stage2.read_addr);
            forward_history2 <= history1_valid && (history1_addr == stage2.read_addr);
            if (stage2.valid && stage2.read) begin
                operand <= {rd_data[1][30:16], rd_data[0][31:8], rd_data[1][15:0], rd_data[0][7:0]};
            end
        end
    end

    always_comb begin
        if (forward_stage4) begin
            source = write_record;
        end else if (forward_history1) begin
            source = history1;
        end else if (forward_history2) begin
            source = history2;
        end else begin
            source = operand;
        end
    end

    // apply the operation
    logic [PW-1:0] apply_index;
    logic [15:0]   weighted_count;

    assign apply_index    = stage3.index;
    assign weighted_count = 16'(source.count) * 16'(queue_shift[apply_index]);

    always_comb begin
        result = source;
        case (stage3.kind)
            MICRO_NEW: begin
                result.count = 15'(queue_count[apply_index]);
                result.xsum  = 24'(queue_xsum[apply_index]);
                result.ysum  = 16'd0;
                result.peak  = queue_peak[apply_index];
            end
            MICRO_SECOND: begin
                result.count = source.count + accumulator.count;
                result.xsum  = source.xsum + accumulator.xsum;
                result.ysum  = source.ysum + accumulator.ysum;
                result.peak  = (source.peak > accumulator.peak) ? source.peak : accumulator.peak;
            end
            default: begin
                result.count = source.count + 15'(queue_count[apply_index]);
                result.xsum  = source.xsum + 24'(queue_xsum[apply_index]);
                result.ysum  = source.ysum + 16'(queue_ysum[apply_index]);
                result.peak  = (source.peak > queue_peak[apply_index]) ? source.peak : queue_peak[apply_index];
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator    <= '0;
            write_record   <= '0;
            history1       <= '0;
            history2       <= '0;
            history1_valid <= 1'b0;
            history1_addr  <= 8'd0;
        end else if (dp_clear) begin
            accumulator    <= '0;
            write_record   <= '0;
            history1       <= '0;
            history2       <= '0;
            history1_valid <= 1'b0;
            history1_addr  <= 8'd0;
        end else begin
            if (stage3.valid && (stage3.kind == MICRO_FIRST)) begin
                accumulator      <= source;
                accumulator.ysum <= source.ysum + weighted_count;
            end
            if (stage3.valid && stage3.write) begin
                write_record <= result;
            end
            history1       <= write_record;
            history1_valid <= write_valid;
            history1_addr  <= write_addr;
            history2       <= history1;
        end
    end

    // report a line once its last write is done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_in_flight <= 1'b0;
            done_valid    <= 1'b0;
            done_line     <= 16'd0;
            done_seq      <= 8'd0;
        end else if (dp_clear) begin
            end_in_flight <= 1'b0;
            done_valid    <= 1'b0;
            done_line     <= 16'd0;
            done_seq      <= 8'd0;
        end else begin
            if (issue_ready && (issue.kind == MICRO_END)) begin
                end_in_flight <= 1'b1;
            end else if (stage3.valid && (stage3.kind == MICRO_END)) begin
                end_in_flight <= 1'b0;
            end
            if (stage3.valid && (stage3.kind == MICRO_END)) begin
                done_valid <= 1'b1;
                done_line  <= queue_xsum[apply_index][15:0];
                done_seq   <= queue_ysum[apply_index][7:0];
            end else if (done_ack) begin
                done_valid <= 1'b0;
            end
        end
    end

    // record port A: crop queue, then close unit, then record operations
    assign rd_req  = crop_read || close_read || (issue_ready && issue.read);
    assign rd_addr = crop_read ? {2'b11, slot_head, slot_index} : (close_read ? close_read_label : issue.read_addr);

    // record port B: record writes, and queue entries in free slots
    assign entry_ready = !write_valid;
    assign wr_req      = write_valid || entry_valid;
    assign wr_addr     = write_valid ? write_addr : {2'b11, slot_tail, entry_index};

    always_comb begin
        if (write_valid) begin
            wr_data[0] = {write_record.xsum, write_record.peak};
            wr_data[1] = {1'b0, write_record.count, write_record.ysum};
        end else begin
            wr_data[0] = {2'b00, entry_height, entry_count, entry_cx};
            wr_data[1] = {8'd0, entry_peak, entry_cy};
        end
    end

    assign record_count = rd_data[1][30:16];
    assign record_xsum  = rd_data[0][31:8];
    assign record_ysum  = rd_data[1][15:0];
    assign record_peak  = rd_data[0][7:0];

    for (genvar m = 0; m < 2; m++) begin : rec
        dpc_sram_rec u_sram (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .rd_req           (rd_req),
            .rd_addr          (rd_addr),
            .rd_data          (rd_data[m]),
            .wr_req           (wr_req),
            .wr_addr          (wr_addr),
            .wr_data          (wr_data[m]),
            .bist_en          (bist_en[m]),
            .bist_men         (bist_men[m]),
            .bist_wen         (bist_wen[m]),
            .bist_ren         (bist_ren[m]),
            .bist_addr        (bist_addr[m]),
            .bist_data_even   (bist_data_even[m]),
            .bist_data_odd    (bist_data_odd[m]),
            .bist_expect_even (bist_expect_even[m]),
            .bist_expect_odd  (bist_expect_odd[m]),
            .bist_clear       (bist_clear[m]),
            .bist_fail        (bist_fail[m])
        );
    end

    // crop queue slots, four batches of up to 15 requests
    assign batch_room = !slot_valid[slot_tail];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                slot_valid[s] <= 1'b0;
                slot_count[s] <= 4'd0;
                slot_seq[s]   <= 8'd0;
            end
            slot_head   <= 2'd0;
            slot_tail   <= 2'd0;
            slot_index  <= 4'd0;
            crop_stage1 <= 1'b0;
            crop_stage2 <= 1'b0;
            crop_seq1   <= 8'd0;
            crop_seq2   <= 8'd0;
        end else if (dp_clear) begin
            for (int s = 0; s < 4; s++) begin
                slot_valid[s] <= 1'b0;
                slot_count[s] <= 4'd0;
                slot_seq[s]   <= 8'd0;
            end
            slot_head   <= 2'd0;
            slot_tail   <= 2'd0;
            slot_index  <= 4'd0;
            crop_stage1 <= 1'b0;
            crop_stage2 <= 1'b0;
            crop_seq1   <= 8'd0;
            crop_seq2   <= 8'd0;
        end else begin
            if (batch_commit && (batch_count != 4'd0)) begin
                slot_valid[slot_tail] <= 1'b1;
                slot_count[slot_tail] <= batch_count;
                slot_seq[slot_tail]   <= batch_seq;
                slot_tail             <= slot_tail + 2'd1;
            end
            if (crop_read) begin
                if (slot_index == (slot_count[slot_head] - 4'd1)) begin
                    slot_valid[slot_head] <= 1'b0;
                    slot_head             <= slot_head + 2'd1;
                    slot_index            <= 4'd0;
                end else begin
                    slot_index <= slot_index + 4'd1;
                end
            end
            crop_stage1 <= crop_read;
            crop_stage2 <= crop_stage1;
            crop_seq1   <= slot_seq[slot_head];
            crop_seq2   <= crop_seq1;
        end
    end

    // present the patch request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid  <= 1'b0;
            req_seq    <= 8'd0;
            req_cx     <= 11'd0;
            req_cy     <= 16'd0;
            req_count  <= 15'd0;
            req_peak   <= 8'd0;
            req_height <= 4'd0;
        end else if (dp_clear) begin
            req_valid  <= 1'b0;
            req_seq    <= 8'd0;
            req_cx     <= 11'd0;
            req_cy     <= 16'd0;
            req_count  <= 15'd0;
            req_peak   <= 8'd0;
            req_height <= 4'd0;
        end else if (crop_stage2) begin
            req_valid  <= 1'b1;
            req_seq    <= crop_seq2;
            req_cx     <= rd_data[0][10:0];
            req_count  <= rd_data[0][25:11];
            req_height <= rd_data[0][29:26];
            req_cy     <= rd_data[1][15:0];
            req_peak   <= rd_data[1][23:16];
        end else if (req_ready) begin
            req_valid <= 1'b0;
        end
    end

    // check the queue and the ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (!dp_clear) begin
            if (mid_valid) begin
                assert (queue_used < (PW+1)'(DEPTH) || retire);
            end
            if (entry_valid) begin
                assert (!slot_valid[slot_tail]);
            end
            assert (!(rd_req && wr_req && (rd_addr == wr_addr)));
            if (write_valid) begin
                assert (write_addr < 8'(LABELS));
            end
            if (stage3.valid && (stage3.kind == MICRO_ADD)) begin
                assert (stage3.read && (stage3.read_addr == stage3.write_addr));
            end
            if (mid_valid && (mid_kind != OP_END)) begin
                assert ((mid_product[23:22] == 2'b00) && !mid_product[0] && !mid_weighted[14]);
            end
        end
    end

endmodule
