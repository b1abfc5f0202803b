// Crop engine

module dpc_crop (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             dp_clear,
    input  logic             bist_hold,
    input  logic             scan_en,

    // line schedule
    input  logic             line_start,
    input  logic [7:0]       line_seq,
    input  logic [4:0]       line_slot,
    input  logic [15:0]      batch_number,

    // patch requests
    input  logic             req_valid,
    output logic             req_ready,
    input  logic [7:0]       req_seq,
    input  logic [10:0]      req_cx,
    input  logic [15:0]      req_cy,
    input  logic [14:0]      req_count,
    input  logic [7:0]       req_peak,
    input  logic [3:0]       req_height,

    // ring read lanes, lane k serves banks k, k+3, k+6 and k+9
    output logic [2:0]       crop_rd_req,
    output logic [2:0][3:0]  crop_rd_bank,
    output logic [2:0][8:0]  crop_rd_addr,
    input  logic [2:0]       crop_rd_grant,
    input  logic [2:0][63:0] crop_rd_data,
    output logic [4:0]       crop_tag_slot,
    input  logic             crop_tag_valid,
    input  logic [15:0]      crop_tag_line,

    // patch stream
    output logic [63:0]      patch_tdata,
    output logic             patch_tvalid,
    input  logic             patch_tready,
    output logic             patch_tlast,
    output logic             patch_tuser,

    // status and counter events
    output logic             crop_idle,
    output logic             ev_patch,
    output logic             ev_late,
    output logic             ev_stale
);

    // Take the next request when the patch on the output has this many
    // beats issued, so that its header follows the last beat directly and
    // still leaves 7 cycles after the take.
    localparam logic [5:0] TAKE_BEAT = 6'd28;

    // rows of a request that the ring can hold
    typedef struct packed {
        logic        rows;
        logic [3:0]  first;
        logic [3:0]  last;
        logic [4:0]  distance;
        logic [15:0] line;
        logic [1:0]  lane;
    } placement_t;

    // Test a + b == 0 modulo 1024 without a carry chain. With the bits
    // below summing to 0, the carry into bit i is a[i-1] | b[i-1].
    function automatic logic sums_to_zero(input logic [9:0] a, input logic [9:0] b);
        return !(a[0] ^ b[0]) && ((a[9:1] ^ b[9:1]) == (a[8:0] | b[8:0]));
    endfunction

    // Place the rows of a request with cy against a batch line's number.
    // The row distance number - cy + 15 is formed on its low six bits only,
    // and its upper ten bits are zero when the upper bits of number and cy
    // differ by the borrow or carry of the low part, so that no 16-bit
    // subtraction lies between the request registers and the row registers.
    function automatic placement_t place(input logic [15:0] number, input logic [15:0] cy,
                                         input logic [1:0] slot_lane);
        logic [7:0] low;
        logic [6:0] tail;
        logic       high_zero;
        logic       deep;
        logic [3:0] lane_sum;

        low = 8'(number[5:0]) + 8'd15 - 8'(cy[5:0]);
        if (low[7]) begin
            high_zero = sums_to_zero(number[15:6], ~cy[15:6]);
        end else if (low[6]) begin
            high_zero = sums_to_zero(cy[15:6], ~number[15:6]);
        end else begin
            high_zero = number[15:6] == cy[15:6];
        end
        deep = !high_zero || (low[5:0] > 6'd23);

        // Step the lane back by the distance from the slot being written.
        // The low five bits of the distance are number + 15 - cy less 32
        // for a carry or plus 32 for a borrow, and 32 is -1 modulo 3, so
        // the lane sums slot, number and cy modulo 3 and the carry or borrow
        // without waiting for the difference.
        tail     = 7'(number[4:0]) + 7'd15 - 7'(cy[4:0]);
        lane_sum = 4'(slot_lane) + 4'(2'(number[4:0] % 5'd3)) + 4'(2'(number[4:0] % 5'd3))
                 + 4'(2'(cy[4:0] % 5'd3)) + (tail[6] ? 4'd1 : (tail[5] ? 4'd2 : 4'd0));

        place.rows     = high_zero && (low[5:0] != 6'd0) && (low[5:0] <= 6'd38);
        place.first    = deep ? number[3:0] - cy[3:0] + 4'd8 : 4'd0;
        place.last     = (!high_zero || (low[5:0] > 6'd16)) ? 4'd15 : number[3:0] - cy[3:0] + 4'd14;
        place.distance = deep ? 5'd23 : low[4:0];
        place.line     = deep ? number - 16'd16 : cy - 16'd8;
        place.lane     = deep ? ((slot_lane == 2'd2) ? 2'd0 : slot_lane + 2'd1)
                              : 2'(lane_sum % 4'd3);
    endfunction

    // request classification
    logic [7:0]  batch_distance;
    logic        started;
    logic        request_current;
    logic        request_old;
    logic        take_window;
    logic        rows_window;
    logic        take_head;
    logic        head_started;
    logic        start_rows;
    logic        take_patch;
    logic        take_late;
    logic        abort;
    logic        abort_id;
    logic        header_waiting;
    logic        drop_current;
    logic        cancel_header;
    logic [1:0]  slot_lane;
    logic [1:0]  next_slot_lane;
    placement_t  take;
    logic [2:0]  take_need;
    logic [7:0]  take_first_word;
    logic [4:0]  next_slot;
    logic [15:0] next_number;
    logic        next_known;
    placement_t  ahead;
    logic        early_ok;
    logic        early_rows;
    logic [3:0]  early_first;
    logic [3:0]  early_last;
    logic [4:0]  early_distance;
    logic [15:0] early_line;
    logic [3:0]  early_second_first;
    logic [4:0]  early_second_distance;
    logic [1:0]  early_second_lane;
    logic [1:0]  early_lane;
    logic        take_early;
    logic        pick_rows;
    logic [3:0]  pick_first;
    logic [3:0]  pick_last;

    // patch descriptors, two in flight
    logic [1:0]  desc_valid;
    logic [1:0]  desc_aborted;
    logic [1:0]  desc_headed;
    logic [10:0] desc_cx [2];
    logic [15:0] desc_cy [2];
    logic [14:0] desc_count [2];
    logic [7:0]  desc_peak [2];
    logic [3:0]  desc_height [2];
    logic [1:0]  desc_rows;
    logic [3:0]  desc_first [2];
    logic [3:0]  desc_last [2];
    logic        take_id;

    // row generator
    placement_t  placed;
    logic        row_placed;
    logic        live_valid;
    logic [3:0]  live_index;
    logic [3:0]  live_last;
    logic [4:0]  live_distance;
    logic [15:0] live_line;
    logic [1:0]  live_lane;
    logic        row_valid;
    logic        row_id;
    logic [3:0]  row_index;
    logic [3:0]  row_last;
    logic [4:0]  row_distance;
    logic [15:0] row_top_line;
    logic [2:0]  row_need;
    logic [7:0]  row_first_word;
    logic [4:0]  row_write_slot;
    logic [5:0]  row_slot_sum;
    logic [4:0]  row_slot;
    logic [3:0]  row_bank;
    logic        row_half;
    logic [1:0]  row_bank_lane;
    logic [1:0]  row_lane;
    logic        dispatch_id;
    logic [15:0] dispatch_line;
    logic [2:0]  dispatch_need;
    logic [7:0]  dispatch_first_word;
    logic [4:0]  dispatch_distance;
    logic [4:0]  dispatch_write_slot;
    logic [1:0]  dispatch_lane;
    logic [2:0]  dispatch_buffer;
    logic        dispatch;

    // row buffers, two per lane, buffer 2*lane + j
    logic [5:0]  buf_valid;
    logic [2:0]  buf_need [6];
    logic [2:0]  buf_issued [6];
    logic [2:0]  buf_arrived [6];
    logic [5:0]  buf_issued_late;
    logic [3:0]  buf_bank [6];
    logic [5:0]  buf_half;
    logic [7:0]  buf_next_word [6];
    logic [1:0]  buf_next_index [6];
    logic [4:0]  buf_slot [6];
    logic [5:0]  buf_meta;
    logic [5:0]  buf_tag_valid;
    logic [5:0]  buf_mismatch;
    logic [5:0]  buf_overwritten;
    logic [63:0] buf_word [6][3];
    logic [5:0]  buf_all_issued;
    logic [5:0]  buf_passed;
    logic [5:0]  buf_pending;
    logic [5:0]  buf_free;
    logic [2:0]  alloc_pointer;
    logic [2:0]  read_pointer;

    // lanes
    logic [2:0]  lane_buffer [3];
    logic [2:0]  lane_last;
    logic [2:0]  lane_flip;
    logic [2:0]  lane_grant;
    logic [2:0]  return1_valid;
    logic [2:0]  return1_buffer [3];
    logic [1:0]  return1_index [3];
    logic [2:0]  return2_valid;
    logic [2:0]  return2_buffer [3];
    logic [1:0]  return2_index [3];

    // tag check
    logic        tag1_valid;
    logic [2:0]  tag1_buffer;
    logic [15:0] tag1_line;
    logic        tag2_valid;
    logic [2:0]  tag2_buffer;
    logic [15:0] tag2_line;
    logic        tag2_tag_valid;
    logic [15:0] tag2_tag_line;
    logic        tag2_zero;

    // row order
    logic [2:0]  order_buffer [8];
    logic [7:0]  order_id;
    logic [2:0]  order_write;
    logic [2:0]  order_read;
    logic [3:0]  order_count;

    // beat generator
    logic        beat_id;
    logic        beat_header;
    logic [3:0]  beat_row;
    logic        beat_half;
    logic        beat_in_range;
    logic [5:0]  beats_issued;
    logic [2:0]  head;
    logic        head_here;
    logic        current_valid;
    logic        current_aborted;
    logic        header_ready;
    logic [2:0]  follow_read;
    logic [2:0]  follow;
    logic [2:0]  after_read;
    logic [2:0]  after;
    logic [3:0]  rows_behind;
    logic        follow_ready;
    logic        after_ready;
    logic        data_ready;
    logic [2:0]  data_required;
    logic        row_zero;
    logic        row_stale;
    logic        beat_zero;
    logic        x_free;
    logic        issue_header;
    logic        issue_data;
    logic        skip_row;
    logic        skip_done;
    logic        release_row;
    logic        finish;
    logic [63:0] header_word;
    logic [63:0] low_word;
    logic [63:0] high_word;
    logic [1:0]  low_index;
    logic [1:0]  high_index;

    // alignment stage and output slice
    logic        x_valid;
    logic [63:0] x_low;
    logic [63:0] x_high;
    logic [2:0]  x_shift;
    logic        x_user;
    logic        x_last;
    logic        x_move;
    logic [127:0] x_pair;
    logic [63:0] aligned;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_user;
    logic        skid_last;
    logic        skid_live;
    logic        main_load;
    logic        skid_load;

    // gated clocks of the payload registers
    logic [1:0]  desc_clk;
    logic [5:0][2:0] word_clk;
    logic        x_clk;
    logic        main_clk;
    logic        skid_clk;

    // classify the head request against the batch of this line time
    assign batch_distance  = line_seq - 8'd7 - req_seq;
    assign request_current = req_seq == line_seq - 8'd7;
    assign request_old     = (batch_distance != 8'd0) && !batch_distance[7];
    assign rows_window     = (desc_valid == 2'b00)
                          || ((desc_valid[beat_id] != desc_valid[!beat_id]) && desc_valid[beat_id] && !beat_header);
    assign take_window     = rows_window && ((desc_valid == 2'b00) || (beats_issued >= TAKE_BEAT));
    assign take_head       = req_valid && started && request_current && !bist_hold;
    assign take_late       = req_valid && started && request_old && !bist_hold && !line_start;
    assign req_ready       = take_late || take_patch;

    // Start the rows of the head request as soon as the patch on the output
    // has its rows in buffers, ahead of the take, so that a row in the bank
    // being written is read in time at the start of its patch. A line start
    // before the take turns them into a dropped patch, and the request then
    // goes as LATE.
    assign start_rows = take_head && rows_window && !live_valid && !head_started;
    assign take_patch = take_head && take_window && (head_started || start_rows);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_started <= 1'b0;
        end else if (dp_clear) begin
            head_started <= 1'b0;
        end else if (take_patch) begin
            head_started <= 1'b0;
        end else if (start_rows) begin
            head_started <= 1'b1;
        end else if (line_start) begin
            head_started <= 1'b0;
        end
    end

    // A patch whose header is not on the output when its line time ends is
    // dropped. line_start comes one cycle after the pix_tuser beat, so a
    // header still in the alignment stage or the skid buffer would first be
    // presented in the third cycle of the next line time, and it is removed
    // there. Only the newest patch can be in either state.
    assign header_waiting = (x_valid && x_user) || (skid_valid && skid_user);
    assign drop_current   = line_start && desc_valid[beat_id] && !desc_aborted[beat_id]
                         && (!desc_headed[beat_id] || header_waiting);
    assign cancel_header  = drop_current && header_waiting;
    assign abort    = drop_current || (line_start && desc_valid[!beat_id] && !desc_aborted[!beat_id]);
    assign abort_id = drop_current ? beat_id : !beat_id;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            ev_late <= 1'b0;
        end else if (dp_clear) begin
            started <= 1'b0;
            ev_late <= 1'b0;
        end else begin
            if (line_start) begin
                started <= 1'b1;
            end
            ev_late <= take_late || abort;
        end
    end

    // Hold the descriptors. Payloads of descriptors, row buffers and the
    // output stages are qualified by valid bits, so dp_clear clears only
    // those.
    for (genvar p = 0; p < 2; p++) begin : descriptor
        logic [10:0] cx;
        logic [15:0] cy;
        logic [14:0] count;
        logic [7:0]  peak;
        logic [3:0]  height;
        logic        rows;
        logic [3:0]  first;
        logic [3:0]  last;

        dpc_clock_gate u_desc_gate (
            .clk         (clk),
            .enable      (take_patch && (take_id == 1'(p))),
            .test_enable (scan_en),
            .gated_clk   (desc_clk[p])
        );

        always_ff @(posedge desc_clk[p] or negedge rst_n) begin
            if (!rst_n) begin
                cx     <= '0;
                cy     <= '0;
                count  <= '0;
                peak   <= '0;
                height <= '0;
                rows   <= 1'b0;
                first  <= '0;
                last   <= '0;
            end else begin
                cx     <= req_cx;
                cy     <= req_cy;
                count  <= req_count;
                peak   <= req_peak;
                height <= req_height;
                rows   <= pick_rows;
                first  <= pick_first;
                last   <= pick_last;
            end
        end

        assign desc_cx[p]     = cx;
        assign desc_cy[p]     = cy;
        assign desc_count[p]  = count;
        assign desc_peak[p]   = peak;
        assign desc_height[p] = height;
        assign desc_rows[p]   = rows;
        assign desc_first[p]  = first;
        assign desc_last[p]   = last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_id      <= 1'b0;
            desc_valid   <= '0;
            desc_aborted <= '0;
            desc_headed  <= '0;
        end else if (dp_clear) begin
            take_id      <= 1'b0;
            desc_valid   <= '0;
            desc_aborted <= '0;
            desc_headed  <= '0;
        end else begin
            if (take_patch) begin
                take_id               <= !take_id;
                desc_valid[take_id]   <= 1'b1;
                desc_aborted[take_id] <= 1'b0;
                desc_headed[take_id]  <= 1'b0;
            end
            if (line_start && head_started) begin
                take_id               <= !take_id;
                desc_valid[take_id]   <= 1'b1;
                desc_aborted[take_id] <= 1'b1;
                desc_headed[take_id]  <= 1'b0;
            end
            if (abort) begin
                desc_aborted[abort_id] <= 1'b1;
            end
            if (issue_header) begin
                desc_headed[beat_id] <= 1'b1;
            end
            if (finish) begin
                desc_valid[beat_id] <= 1'b0;
            end
        end
    end

    // Find the rows that the ring can still hold. The row distance counts
    // line starts back from the line being written. The batch line lies 7
    // back, so row r sits batch_number - req_cy + 15 - r back, and only 1..23
    // can be in the ring. These rows form one run, read from its first row,
    // which is the oldest line and so the slot that is rewritten soonest.
    // The other rows take no row buffer and go out as 0.
    assign slot_lane      = 2'(line_slot % 5'd3);
    assign next_slot_lane = (slot_lane == 2'd2) ? 2'd0 : slot_lane + 2'd1;
    assign take           = place(batch_number, req_cy, slot_lane);

    // words of each row
    assign take_need       = {(req_cx[2:0] != 3'd0) && (req_cx[10:3] != 8'd255), 1'b1, req_cx[10:3] != 8'd0};
    assign take_first_word = (req_cx[10:3] == 8'd0) ? 8'd0 : req_cx[10:3] - 8'd1;

    // Place the head request for the next line time as well, from the
    // number of its batch line, which the slot tag port reads while the tag
    // check leaves it idle. A request taken at the line start then puts its
    // first row into a row buffer in that cycle from these registers, so a
    // first row in the bank being written still gets its three reads in time
    // for a header within 8 cycles.
    assign next_slot            = (line_slot >= 5'd6) ? line_slot - 5'd6 : line_slot + 5'd18;
    assign ahead                = place(next_number, req_cy, next_slot_lane);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_number    <= '0;
            next_known     <= 1'b0;
            early_ok       <= 1'b0;
            early_rows     <= 1'b0;
            early_first    <= '0;
            early_last     <= '0;
            early_distance <= '0;
            early_line     <= '0;
            early_lane     <= '0;
            early_second_first    <= '0;
            early_second_distance <= '0;
            early_second_lane     <= '0;
        end else if (dp_clear) begin
            next_number    <= '0;
            next_known     <= 1'b0;
            early_ok       <= 1'b0;
            early_rows     <= 1'b0;
            early_first    <= '0;
            early_last     <= '0;
            early_distance <= '0;
            early_line     <= '0;
            early_lane     <= '0;
            early_second_first    <= '0;
            early_second_distance <= '0;
            early_second_lane     <= '0;
        end else begin
            if (line_start) begin
                next_known <= 1'b0;
            end else if (!tag2_valid) begin
                next_number <= tag2_tag_line;
                next_known  <= 1'b1;
            end
            early_ok       <= next_known && req_valid && !line_start;
            early_rows     <= ahead.rows;
            early_first    <= ahead.first;
            early_last     <= ahead.last;
            early_distance <= ahead.distance;
            early_line     <= ahead.line;
            early_lane     <= ahead.lane;

            // second row, for a first row that goes into a buffer at once
            early_second_first    <= ahead.first + 4'd1;
            early_second_distance <= ahead.distance - 5'd1;
            early_second_lane     <= (ahead.lane == 2'd2) ? 2'd0 : ahead.lane + 2'd1;
        end
    end

    assign take_early    = line_start && early_ok;
    assign pick_rows     = take_early ? early_rows : take.rows;
    assign pick_first    = take_early ? early_first : take.first;
    assign pick_last     = take_early ? early_last : take.last;

    // Register the placement of the head request in every cycle. Rows that
    // start from it, rather than from the early registers, read it in the
    // next cycle (row_placed), so that the request's cy meets only the
    // placement logic on its way to a register. row_placed is set only by a
    // start in the cycle that loaded placed and lasts one cycle, so it
    // always reads its own start's placement. A placement made a cycle
    // ahead would not do: rows can start in the first cycle of req_cy.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            placed <= '0;
        end else begin
            placed <= take;
        end
    end

    assign live_valid    = row_placed ? placed.rows : row_valid;
    assign live_index    = row_placed ? placed.first : row_index;
    assign live_last     = row_placed ? placed.last : row_last;
    assign live_distance = row_placed ? placed.distance : row_distance;
    assign live_lane     = row_placed ? placed.lane : row_lane;

    // Row r of a patch is line cy - 8 + r, so only the index steps.
    assign live_line     = row_top_line + 16'(live_index);

    assign dispatch_id         = live_valid ? row_id : take_id;
    assign dispatch_line       = live_valid ? live_line : early_line;
    assign dispatch_need       = live_valid ? row_need : take_need;
    assign dispatch_first_word = live_valid ? row_first_word : take_first_word;
    assign dispatch_distance   = live_valid ? live_distance : early_distance;
    assign dispatch_write_slot = live_valid ? row_write_slot : line_slot;
    assign dispatch_lane       = live_valid ? live_lane : early_lane;

    // Map each row to its ring slot. The slot tag check then catches a
    // renumbered line.
    assign row_slot_sum = {1'b0, dispatch_write_slot} - {1'b0, dispatch_distance};
    assign row_slot     = row_slot_sum[5] ? 5'(row_slot_sum + 6'd24) : row_slot_sum[4:0];
    assign row_half     = row_slot >= 5'd12;
    assign row_bank     = row_half ? 4'(row_slot - 5'd12) : row_slot[3:0];

    always_comb begin
        case (row_bank)
            4'd0, 4'd3, 4'd6, 4'd9:  row_bank_lane = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10: row_bank_lane = 2'd1;
            default:                 row_bank_lane = 2'd2;
        endcase
    end

    // Step the lane by one per row, from the lane of the first row's slot.
    // A row can go into a buffer in the cycle that releases it, which the
    // row in the bank being written needs at the start of a patch. A buffer
    // released before its reads have returned waits for them.
    assign dispatch_buffer = {dispatch_lane, alloc_pointer[dispatch_lane]};
    assign dispatch        = (live_valid || (start_rows && take_early && early_rows)) && buf_free[dispatch_buffer];

    // generate rows, one a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_placed     <= 1'b0;
            row_valid      <= 1'b0;
            row_id         <= 1'b0;
            row_index      <= '0;
            row_last       <= '0;
            row_distance   <= '0;
            row_top_line   <= '0;
            row_need       <= '0;
            row_first_word <= '0;
            row_write_slot <= '0;
            row_lane       <= '0;
        end else if (dp_clear) begin
            row_placed     <= 1'b0;
            row_valid      <= 1'b0;
            row_id         <= 1'b0;
            row_index      <= '0;
            row_last       <= '0;
            row_distance   <= '0;
            row_top_line   <= '0;
            row_need       <= '0;
            row_first_word <= '0;
            row_write_slot <= '0;
            row_lane       <= '0;
        end else if (!live_valid) begin
            // Load the first row of an early start in every cycle without
            // rows, stepped when its buffer is free. Only row_valid and
            // row_placed depend on start_rows, which keeps the request's
            // classification off the other row registers.
            row_placed     <= start_rows && !take_early;
            row_valid      <= start_rows && take_early && early_rows
                           && (!buf_free[dispatch_buffer] || (early_first != early_last));
            row_id         <= take_id;
            row_last       <= early_last;
            row_need       <= take_need;
            row_first_word <= take_first_word;
            row_write_slot <= line_slot;
            row_top_line   <= req_cy - 16'd8;
            if (buf_free[dispatch_buffer]) begin
                row_index    <= early_second_first;
                row_distance <= early_second_distance;
                row_lane     <= early_second_lane;
            end else begin
                row_index    <= early_first;
                row_distance <= early_distance;
                row_lane     <= early_lane;
            end
        end else if ((abort && (abort_id == row_id)) || (line_start && head_started)) begin
            row_placed <= 1'b0;
            row_valid  <= 1'b0;
        end else begin
            // step to the next row, or take the placement
            row_placed <= 1'b0;
            if (dispatch) begin
                row_valid    <= live_index != live_last;
                row_last     <= live_last;
                row_index    <= live_index + 4'd1;
                row_distance <= live_distance - 5'd1;
                row_lane     <= (live_lane == 2'd2) ? 2'd0 : live_lane + 2'd1;
            end else if (row_placed) begin
                row_valid    <= placed.rows;
                row_last     <= placed.last;
                row_index    <= placed.first;
                row_distance <= placed.distance;
                row_lane     <= placed.lane;
            end
        end
    end

    // check the stepped lane and the distance of every dispatched row
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (!dp_clear) begin
            if (dispatch) begin
                assert (dispatch_lane == row_bank_lane);
                assert ((dispatch_distance != 5'd0) && (dispatch_distance <= 5'd23));
            end
        end
    end

    // allocate buffers in turn within each lane
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_pointer <= '0;
        end else if (dp_clear) begin
            alloc_pointer <= '0;
        end else if (dispatch) begin
            alloc_pointer[dispatch_lane] <= !alloc_pointer[dispatch_lane];
        end
    end

    // record the row order for the beat generator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_write <= '0;
            order_read  <= '0;
            order_count <= '0;
            order_id    <= '0;
            for (int e = 0; e < 8; e++) begin
                order_buffer[e] <= '0;
            end
        end else if (dp_clear) begin
            order_write <= '0;
            order_read  <= '0;
            order_count <= '0;
            order_id    <= '0;
            for (int e = 0; e < 8; e++) begin
                order_buffer[e] <= '0;
            end
        end else begin
            if (dispatch) begin
                order_buffer[order_write] <= dispatch_buffer;
                order_id[order_write]     <= dispatch_id;
                order_write               <= order_write + 3'd1;
            end
            if (release_row) begin
                order_read <= order_read + 3'd1;
            end
            order_count <= order_count + 4'(dispatch) - 4'(release_row);
        end
    end

    // drive the lane reads from the buffer being read
    always_comb begin
        for (int b = 0; b < 6; b++) begin
            buf_all_issued[b] = buf_issued[b] == 3'b111;
        end
        for (int k = 0; k < 3; k++) begin
            lane_buffer[k]  = {2'(k), read_pointer[k]};
            crop_rd_req[k]  = buf_valid[lane_buffer[k]] && !buf_all_issued[lane_buffer[k]];
            crop_rd_bank[k] = buf_bank[lane_buffer[k]];
            crop_rd_addr[k] = {buf_half[lane_buffer[k]], buf_next_word[lane_buffer[k]]};
        end
    end

    // find the buffers that can take a row in this cycle
    always_comb begin
        for (int b = 0; b < 6; b++) begin
            buf_pending[b] = (return1_valid[b / 2] && (return1_buffer[b / 2] == 3'(b)))
                          || (return2_valid[b / 2] && (return2_buffer[b / 2] == 3'(b)));
            buf_free[b]    = (!buf_valid[b] || (release_row && (head == 3'(b)))) && !buf_pending[b];
        end
    end

    // Use the grants in a block of their own. The ring forms them from the
    // requests above, so one shared block would look like a combinational
    // loop to the simulator.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            lane_grant[k] = crop_rd_req[k] && crop_rd_grant[k];
            lane_last[k]  = (buf_issued[lane_buffer[k]] | (3'b001 << buf_next_index[lane_buffer[k]])) == 3'b111;
            lane_flip[k]  = (lane_grant[k] && lane_last[k])
                         || (buf_valid[lane_buffer[k]] && buf_all_issued[lane_buffer[k]]
                             && !buf_passed[lane_buffer[k]]);
        end
    end

    // move each lane to its next row
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (dp_clear) begin
            read_pointer <= '0;
        end else begin
            for (int k = 0; k < 3; k++) begin
                if (lane_flip[k]) begin
                    read_pointer[k] <= !read_pointer[k];
                end
            end
        end
    end

    // follow granted reads to their data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return1_valid <= '0;
            return2_valid <= '0;
            for (int k = 0; k < 3; k++) begin
                return1_buffer[k] <= '0;
                return1_index[k]  <= '0;
                return2_buffer[k] <= '0;
                return2_index[k]  <= '0;
            end
        end else if (dp_clear) begin
            return1_valid <= '0;
            return2_valid <= '0;
            for (int k = 0; k < 3; k++) begin
                return1_buffer[k] <= '0;
                return1_index[k]  <= '0;
                return2_buffer[k] <= '0;
                return2_index[k]  <= '0;
            end
        end else begin
            return1_valid <= lane_grant;
            return2_valid <= return1_valid;
            for (int k = 0; k < 3; k++) begin
                return1_buffer[k] <= lane_buffer[k];
                return1_index[k]  <= buf_next_index[lane_buffer[k]];
                return2_buffer[k] <= return1_buffer[k];
                return2_index[k]  <= return1_index[k];
            end
        end
    end

    // look up the slot tag of each dispatched row
    assign crop_tag_slot = tag1_valid ? buf_slot[tag1_buffer] : next_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid     <= 1'b0;
            tag1_buffer    <= '0;
            tag1_line      <= '0;
            tag2_valid     <= 1'b0;
            tag2_buffer    <= '0;
            tag2_line      <= '0;
            tag2_tag_valid <= 1'b0;
            tag2_tag_line  <= '0;
        end else if (dp_clear) begin
            tag1_valid     <= 1'b0;
            tag1_buffer    <= '0;
            tag1_line      <= '0;
            tag2_valid     <= 1'b0;
            tag2_buffer    <= '0;
            tag2_line      <= '0;
            tag2_tag_valid <= 1'b0;
            tag2_tag_line  <= '0;
        end else begin
            tag1_valid     <= dispatch;
            tag1_buffer    <= dispatch_buffer;
            tag1_line      <= dispatch_line;
            tag2_valid     <= tag1_valid;
            tag2_buffer    <= tag1_buffer;
            tag2_line      <= tag1_line;
            tag2_tag_valid <= crop_tag_valid;
            tag2_tag_line  <= crop_tag_line;
        end
    end

    assign tag2_zero = !tag2_tag_valid || (tag2_tag_line != tag2_line);

    // keep the row buffers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_valid       <= '0;
            buf_half        <= '0;
            buf_issued_late <= '0;
            buf_meta        <= '0;
            buf_tag_valid   <= '0;
            buf_mismatch    <= '0;
            buf_overwritten <= '0;
            buf_passed      <= '0;
            for (int b = 0; b < 6; b++) begin
                buf_need[b]       <= '0;
                buf_issued[b]     <= '0;
                buf_arrived[b]    <= '0;
                buf_bank[b]       <= '0;
                buf_next_word[b]  <= '0;
                buf_next_index[b] <= '0;
                buf_slot[b]       <= '0;
            end
        end else if (dp_clear) begin
            buf_valid       <= '0;
            buf_half        <= '0;
            buf_issued_late <= '0;
            buf_meta        <= '0;
            buf_tag_valid   <= '0;
            buf_mismatch    <= '0;
            buf_overwritten <= '0;
            buf_passed      <= '0;
            for (int b = 0; b < 6; b++) begin
                buf_need[b]       <= '0;
                buf_issued[b]     <= '0;
                buf_arrived[b]    <= '0;
                buf_bank[b]       <= '0;
                buf_next_word[b]  <= '0;
                buf_next_index[b] <= '0;
                buf_slot[b]       <= '0;
            end
        end else begin
            for (int b = 0; b < 6; b++) begin
                buf_issued_late[b] <= buf_all_issued[b];

                // A line start on this slot before the last read of the row
                // may have replaced part of it, so the row goes out stale.
                if (line_start && (line_slot == buf_slot[b]) && buf_valid[b] && !buf_all_issued[b]) begin
                    buf_overwritten[b] <= 1'b1;
                end

                if (release_row && (head == 3'(b))) begin
                    buf_valid[b] <= 1'b0;
                end
            end

            if (dispatch) begin
                buf_valid[dispatch_buffer]       <= 1'b1;
                buf_need[dispatch_buffer]        <= dispatch_need;
                buf_issued[dispatch_buffer]      <= ~dispatch_need;
                buf_arrived[dispatch_buffer]     <= ~dispatch_need;
                buf_issued_late[dispatch_buffer] <= 1'b0;
                buf_bank[dispatch_buffer]        <= row_bank;
                buf_half[dispatch_buffer]        <= row_half;
                buf_next_word[dispatch_buffer]   <= dispatch_first_word;
                buf_next_index[dispatch_buffer]  <= dispatch_need[0] ? 2'd0 : 2'd1;
                buf_slot[dispatch_buffer]        <= row_slot;
                buf_meta[dispatch_buffer]        <= 1'b0;
                buf_overwritten[dispatch_buffer] <= 1'b0;
                buf_passed[dispatch_buffer]      <= 1'b0;
            end

            for (int k = 0; k < 3; k++) begin
                if (lane_flip[k]) begin
                    buf_passed[lane_buffer[k]] <= 1'b1;
                end
                if (lane_grant[k]) begin
                    buf_issued[lane_buffer[k]][buf_next_index[lane_buffer[k]]] <= 1'b1;
                    buf_next_word[lane_buffer[k]]  <= buf_next_word[lane_buffer[k]] + 8'd1;
                    buf_next_index[lane_buffer[k]] <= buf_next_index[lane_buffer[k]] + 2'd1;
                end
                if (return2_valid[k]) begin
                    buf_arrived[return2_buffer[k]][return2_index[k]] <= 1'b1;
                end
            end

            // A row that goes out as 0 by its tag issues no further reads.
            if (tag2_valid) begin
                buf_meta[tag2_buffer]      <= 1'b1;
                buf_tag_valid[tag2_buffer] <= tag2_tag_valid;
                buf_mismatch[tag2_buffer]  <= tag2_tag_line != tag2_line;
                if (tag2_zero) begin
                    buf_issued[tag2_buffer] <= 3'b111;
                end
            end
        end
    end

    // store returned words, lane k into buffers 2k and 2k+1
    for (genvar b = 0; b < 6; b++) begin : row_buffer
        for (genvar j = 0; j < 3; j++) begin : word
            logic [63:0] data;

            dpc_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (return2_valid[b / 2] && (return2_buffer[b / 2] == 3'(b))
                              && (return2_index[b / 2] == 2'(j))),
                .test_enable (scan_en),
                .gated_clk   (word_clk[b][j])
            );

            always_ff @(posedge word_clk[b][j] or negedge rst_n) begin
                if (!rst_n) begin
                    data <= '0;
                end else begin
                    data <= crop_rd_data[b / 2];
                end
            end

            assign buf_word[b][j] = data;
        end
    end

    // judge the row at the head of the order
    assign head            = order_buffer[order_read];
    assign head_here       = (order_count != 4'd0) && (order_id[order_read] == beat_id);
    assign current_valid   = desc_valid[beat_id];
    assign current_aborted = desc_aborted[beat_id];
    assign beat_in_range   = desc_rows[beat_id] && (beat_row >= desc_first[beat_id])
                          && (beat_row <= desc_last[beat_id]);
    assign row_zero        = !buf_tag_valid[head] || buf_mismatch[head] || buf_overwritten[head];
    assign row_stale       = !beat_in_range
                          || (buf_tag_valid[head] && (buf_mismatch[head] || buf_overwritten[head]));
    assign beat_zero       = !beat_in_range || row_zero;

    // The header goes out once the first data beat is sure to follow it:
    // the first row's last read was granted a cycle ago, or two cycles ago
    // when that read is the middle word. A row sent as 0 waits only until
    // its lane has passed it, so that its buffer can be reused at once.
    assign header_ready  = buf_meta[head]
                        && (row_zero ? buf_passed[head]
                                     : (buf_all_issued[head] && (buf_need[head][2] || buf_issued_late[head])));

    // The two rows behind the first one have only 2 and 4 cycles more for
    // their beats, and either can lie in the bank being written, where its
    // reads come every other cycle. So the header also waits until the row
    // behind has the reads of its first beat granted and the row after it
    // its first read. A row sent as 0 by its tag has every read marked
    // issued, so it passes at once.
    assign follow_read  = order_read + 3'd1;
    assign after_read   = order_read + 3'd2;
    assign follow       = order_buffer[follow_read];
    assign after        = order_buffer[after_read];
    assign rows_behind  = desc_last[beat_id] - desc_first[beat_id];
    assign follow_ready = (rows_behind == 4'd0)
                       || ((order_count >= 4'd2) && (order_id[follow_read] == beat_id)
                           && ((buf_issued[follow] & 3'b011) == 3'b011));
    assign after_ready  = (rows_behind <= 4'd1)
                       || ((order_count >= 4'd3) && (order_id[after_read] == beat_id)
                           && ((buf_issued[after] & buf_need[after]) != 3'b000));
    assign data_required = beat_half ? 3'b111 : 3'b011;
    assign data_ready    = buf_meta[head]
                        && (row_zero ? buf_passed[head] : ((buf_arrived[head] & data_required) == data_required));

    assign x_free       = !x_valid || x_move;
    assign issue_header = x_free && current_valid && !current_aborted && !drop_current && beat_header
                       && (!desc_rows[beat_id] || (head_here && header_ready && follow_ready && after_ready));
    assign issue_data   = x_free && current_valid && !current_aborted && !drop_current && !beat_header
                       && (!beat_in_range || (head_here && data_ready));
    assign skip_row     = current_valid && current_aborted && head_here && buf_meta[head] && buf_passed[head];
    assign skip_done    = current_valid && current_aborted && !head_here && !(live_valid && (row_id == beat_id));
    assign release_row  = (issue_data && beat_half && beat_in_range) || skip_row;
    assign finish       = (issue_data && beat_half && (beat_row == 4'd15)) || skip_done;

    assign header_word = {4'd0, desc_height[beat_id], desc_peak[beat_id], 1'b0, desc_count[beat_id],
                          desc_cy[beat_id], 5'd0, desc_cx[beat_id]};
    assign low_index   = {1'b0, beat_half};
    assign high_index  = {1'b0, beat_half} + 2'd1;
    assign low_word    = (beat_zero || !buf_need[head][low_index]) ? 64'd0 : buf_word[head][low_index];
    assign high_word   = (beat_zero || !buf_need[head][high_index]) ? 64'd0 : buf_word[head][high_index];

    // step through header and data beats
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_id      <= 1'b0;
            beat_header  <= 1'b1;
            beat_row     <= '0;
            beat_half    <= 1'b0;
            beats_issued <= '0;
            ev_stale     <= 1'b0;
        end else if (dp_clear) begin
            beat_id      <= 1'b0;
            beat_header  <= 1'b1;
            beat_row     <= '0;
            beat_half    <= 1'b0;
            beats_issued <= '0;
            ev_stale     <= 1'b0;
        end else begin
            // Count a stale row at its second beat. A patch whose header is
            // dropped at the line start has issued its first beat at most.
            ev_stale <= issue_data && beat_half && row_stale;
            if (finish) begin
                beat_id      <= !beat_id;
                beat_header  <= 1'b1;
                beat_row     <= '0;
                beat_half    <= 1'b0;
                beats_issued <= '0;
            end else if (issue_header) begin
                beat_header  <= 1'b0;
                beats_issued <= 6'd1;
            end else if (issue_data) begin
                beat_half    <= !beat_half;
                beats_issued <= beats_issued + 6'd1;
                if (beat_half) begin
                    beat_row <= beat_row + 4'd1;
                end
            end
        end
    end

    // load the alignment stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
        end else if (dp_clear) begin
            x_valid <= 1'b0;
        end else if (issue_header || issue_data) begin
            x_valid <= 1'b1;
        end else if (x_move || cancel_header) begin
            x_valid <= 1'b0;
        end
    end

    dpc_clock_gate u_x_gate (
        .clk         (clk),
        .enable      (issue_header || issue_data),
        .test_enable (scan_en),
        .gated_clk   (x_clk)
    );

    always_ff @(posedge x_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_low   <= '0;
            x_high  <= '0;
            x_shift <= '0;
            x_user  <= 1'b0;
            x_last  <= 1'b0;
        end else if (issue_header) begin
            x_low   <= header_word;
            x_high  <= '0;
            x_shift <= '0;
            x_user  <= 1'b1;
            x_last  <= 1'b0;
        end else begin
            x_low   <= low_word;
            x_high  <= high_word;
            x_shift <= desc_cx[beat_id][2:0];
            x_user  <= 1'b0;
            x_last  <= beat_half && (beat_row == 4'd15);
        end
    end

    // shift the 16 pixels into place
    assign x_pair  = {x_high, x_low};
    assign aligned = x_pair[{1'b0, x_shift, 3'b000} +: 64];
    assign x_move  = x_valid && !skid_valid && !cancel_header;

    // Register the stream through a skid buffer, so that the late
    // patch_tready reaches only the output registers.
    assign skid_live = skid_valid && !(cancel_header && skid_user);
    assign main_load = (!patch_tvalid || patch_tready) && (skid_live || x_move);
    assign skid_load = patch_tvalid && !patch_tready && x_move;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            patch_tvalid <= 1'b0;
            skid_valid   <= 1'b0;
        end else if (dp_clear) begin
            patch_tvalid <= 1'b0;
            skid_valid   <= 1'b0;
        end else if (!patch_tvalid || patch_tready) begin
            patch_tvalid <= skid_live || x_move;
            skid_valid   <= 1'b0;
        end else begin
            skid_valid <= skid_live || x_move;
        end
    end

    dpc_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk or negedge rst_n) begin
        if (!rst_n) begin
            patch_tdata <= '0;
            patch_tuser <= 1'b0;
            patch_tlast <= 1'b0;
        end else if (skid_valid) begin
            patch_tdata <= skid_data;
            patch_tuser <= skid_user;
            patch_tlast <= skid_last;
        end else begin
            patch_tdata <= aligned;
            patch_tuser <= x_user;
            patch_tlast <= x_last;
        end
    end

    dpc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= '0;
            skid_user <= 1'b0;
            skid_last <= 1'b0;
        end else begin
            skid_data <= aligned;
            skid_user <= x_user;
            skid_last <= x_last;
        end
    end

    // count patches whose last beat was taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_patch <= 1'b0;
        end else if (dp_clear) begin
            ev_patch <= 1'b0;
        end else begin
            ev_patch <= patch_tvalid && patch_tready && patch_tlast;
        end
    end

    assign crop_idle = (desc_valid == 2'b00) && !x_valid && !patch_tvalid && !skid_valid;

endmodule
