// Region label table

module dpc_label_table #(
    parameter int LABELS = 128
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       dp_clear,

    // root lookup and merge
    input  logic       lookup_valid,
    input  logic [7:0] lookup_label,
    output logic [7:0] lookup_root,
    input  logic       merge,
    input  logic [7:0] merge_winner,
    input  logic [7:0] merge_loser,

    // label allocation
    output logic       alloc_valid,
    output logic [7:0] alloc_label,
    output logic       alloc_wait,
    input  logic       alloc_take,
    input  logic       link_line_end,

    // region flags, one cycle behind the lookup
    input  logic       flag_add,
    input  logic       flag_new,
    input  logic       flag_merge,
    input  logic       flag_line_end,
    input  logic [7:0] flag_label,
    input  logic [7:0] flag_other,
    output logic [3:0] flag_age,
    output logic [3:0] flag_other_age,

    // closing regions
    output logic       close_valid,
    output logic [7:0] close_label,
    output logic [3:0] close_age,
    output logic       close_oversized,
    output logic       close_any,
    input  logic       close_release,

    output logic [8:0] labels_in_use
);

    logic [7:0]        root [LABELS];
    logic [3:0]        top [LABELS];
    logic [3:0]        line_index;
    logic [LABELS-1:0] open;
    logic [LABELS-1:0] hold_line;
    logic [LABELS-1:0] hold_last;
    logic [LABELS-1:0] closing;
    logic [LABELS-1:0] seen;
    logic [LABELS-1:0] oversized;

    logic [7:0]        stored_root;
    logic              bypass;
    logic [LABELS-1:0] pending_match;
    logic              merge_pending;
    logic [7:0]        pending_winner;
    logic [7:0]        pending_loser;
    logic              alloc_pending;
    logic [7:0]        pending_label;
    logic [LABELS-1:0] taken_onehot;
    logic [LABELS-1:0] loser_onehot;
    logic [LABELS-1:0] close_onehot;
    logic [LABELS-1:0] free;
    logic [8:0]        alloc_found;
    logic [8:0]        close_found;
    logic [3:0]        close_top;
    logic [3:0]        stored_top;
    logic [3:0]        stored_other_top;
    logic              stored_other_ov;
    logic              update_valid;
    logic [7:0]        update_label;
    logic              update_set_top;
    logic [3:0]        update_top;
    logic              update_set_ov;
    logic              update_clear_ov;
    logic [LABELS-1:0] update_onehot;
    logic [LABELS-1:0] seen_now;
    logic [3:0]        label_top;
    logic [3:0]        other_top;
    logic              other_oversized;
    logic [3:0]        merged_top;
    logic              merged_oversized;
    logic [LABELS-1:0] in_use;
    logic [255:0]      open_wide;
    logic [7:0]        effective_root [LABELS];
    logic [LABELS-1:0] lookup_onehot;
    logic [LABELS-1:0] flag_onehot;
    logic [LABELS-1:0] other_onehot;
    logic [LABELS-1:0] head_onehot;
    logic [LABELS-1:0] root_bit [8];
    logic [LABELS-1:0] top_bit [4];
    logic [255:0]      in_use_wide;

    // lowest set bit of 16 as {found, index}
    function automatic logic [4:0] lowest16(input logic [15:0] mask);
        logic [1:0] quarter;
        logic [2:0] bits;
        logic [1:0] bit_index;
        quarter = (|mask[3:0]) ? 2'd0 : ((|mask[7:4]) ? 2'd1 : ((|mask[11:8]) ? 2'd2 : 2'd3));
        bits = mask[4*quarter +: 3];
        bit_index = bits[0] ? 2'd0 : (bits[1] ? 2'd1 : (bits[2] ? 2'd2 : 2'd3));
        return {|mask, quarter, bit_index};
    endfunction

    // Find the lowest set bit in two levels of 16. Every group is searched in parallel
    // with the search for the first group, so only a 4-bit index passes the group mux.
    function automatic logic [8:0] lowest(input logic [LABELS-1:0] mask);
        logic [255:0] wide;
        logic [15:0]  group_any;
        logic [3:0]   group_bit [16];
        logic [4:0]   group_found;
        wide = 256'(mask);
        for (int g = 0; g < 16; g++) begin
            group_any[g] = |wide[16*g +: 16];
            group_bit[g] = 4'(lowest16(wide[16*g +: 16]));
        end
        group_found = lowest16(group_any);
        return {group_found[4], group_found[3:0], group_bit[group_found[3:0]]};
    endfunction

    // decode the early indices
    always_comb begin
        for (int i = 0; i < LABELS; i++) begin
            loser_onehot[i] = merge_pending && (pending_loser == 8'(i));
            taken_onehot[i] = alloc_pending && (pending_label == 8'(i));
            close_onehot[i] = close_valid && (close_label == 8'(i));
        end
    end

    // Look up the root in one step. A merge decided in the last cycle is written into the
    // table in this cycle, so its loser is replaced here on the way out. The entry compares
    // of that write select the winner, which keeps a compare off the lookup path.
    // Each bit is a reduction over the decoded label, so it maps to a balanced tree.
    always_comb begin
        for (int i = 0; i < LABELS; i++) begin
            lookup_onehot[i] = lookup_label == 8'(i);
        end
        for (int b = 0; b < 8; b++) begin
            for (int i = 0; i < LABELS; i++) begin
                root_bit[b][i] = root[i][b];
            end
            stored_root[b] = |(root_bit[b] & lookup_onehot);
        end
        bypass      = |(pending_match & lookup_onehot);
        lookup_root = bypass ? pending_winner : stored_root;
    end

    // Write a new root, and replace every entry equal to a merge loser with the winner, one
    // cycle after the decision and from registers, to keep the 128-way compare and the fanout
    // of late signals out of the lookup cycle. A new label is never looked up in that cycle.
    always_comb begin
        for (int i = 0; i < LABELS; i++) begin
            pending_match[i] = merge_pending && (root[i] == pending_loser);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_pending  <= 1'b0;
            pending_winner <= 8'd0;
            pending_loser  <= 8'd0;
            alloc_pending  <= 1'b0;
            pending_label  <= 8'd0;
            for (int i = 0; i < LABELS; i++) begin
                root[i] <= 8'(i);
            end
        end else if (dp_clear) begin
            merge_pending  <= 1'b0;
            pending_winner <= 8'd0;
            pending_loser  <= 8'd0;
            alloc_pending  <= 1'b0;
            pending_label  <= 8'd0;
            for (int i = 0; i < LABELS; i++) begin
                root[i] <= 8'(i);
            end
        end else begin
            merge_pending  <= merge;
            pending_winner <= merge_winner;
            pending_loser  <= merge_loser;
            alloc_pending  <= alloc_take;
            pending_label  <= alloc_label;
            for (int i = 0; i < LABELS; i++) begin
                if (taken_onehot[i]) begin
                    root[i] <= 8'(i);
                end else if (pending_match[i]) begin
                    root[i] <= pending_winner;
                end
            end
        end
    end

    // A region is seen on this line once its update is written or on its way.
    assign seen_now = seen | update_onehot;

    // track open and held labels
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open      <= '0;
            hold_line <= '0;
            hold_last <= '0;
        end else if (dp_clear) begin
            open      <= '0;
            hold_line <= '0;
            hold_last <= '0;
        end else begin
            open <= ((flag_line_end ? (open & seen_now) : open) & ~loser_onehot) | taken_onehot;
            if (link_line_end) begin
                hold_last <= hold_line | loser_onehot;
                hold_line <= '0;
            end else begin
                hold_line <= hold_line | loser_onehot;
            end
        end
    end

    // Pick the next free label ahead of its use. The search sees the registered mask only,
    // so a taken candidate is refilled one cycle later, after its open bit is set.
    // A run waits for a label while one is free or closing. Within a walk labels only leave
    // that set, so its registered copy is at most one cycle late in ending a wait. Labels
    // join it only at line ends, which hold the wait for that cycle.
    assign free        = ~open & ~hold_line & ~hold_last & ~closing & ~taken_onehot;
    assign alloc_found = lowest(free);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_wait <= 1'b0;
        end else if (dp_clear) begin
            alloc_wait <= 1'b0;
        end else begin
            alloc_wait <= (|free) || (|closing) || link_line_end || flag_line_end;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_valid <= 1'b0;
            alloc_label <= 8'd0;
        end else if (dp_clear) begin
            alloc_valid <= 1'b0;
            alloc_label <= 8'd0;
        end else if (alloc_take) begin
            alloc_valid <= 1'b0;
        end else if (!alloc_valid) begin
            alloc_valid <= alloc_found[8];
            alloc_label <= alloc_found[7:0];
        end
    end

    // Keep the top line of each region as a line index modulo 16 and derive ages from it.
    // An age of 16 or more wraps, but such a region is already oversized and its age unused.
    always_comb begin
        for (int i = 0; i < LABELS; i++) begin
            flag_onehot[i]  = flag_label == 8'(i);
            other_onehot[i] = flag_other == 8'(i);
            head_onehot[i]  = close_label == 8'(i);
        end
        for (int b = 0; b < 4; b++) begin
            for (int i = 0; i < LABELS; i++) begin
                top_bit[b][i] = top[i][b];
            end
            stored_top[b]       = |(top_bit[b] & flag_onehot);
            stored_other_top[b] = |(top_bit[b] & other_onehot);
            close_top[b]        = |(top_bit[b] & head_onehot);
        end
        stored_other_ov = |(oversized & other_onehot);
        close_oversized = |(oversized & head_onehot);
    end

    // take the update still on its way into the table
    always_comb begin
        label_top       = stored_top;
        other_top       = stored_other_top;
        other_oversized = stored_other_ov;
        if (update_valid && (update_label == flag_label) && update_set_top) begin
            label_top = update_top;
        end
        if (update_valid && (update_label == flag_other)) begin
            if (update_set_top) begin
                other_top = update_top;
            end
            other_oversized = (stored_other_ov || update_set_ov) && !update_clear_ov;
        end
    end

    assign flag_age         = line_index - label_top;
    assign flag_other_age   = line_index - other_top;
    assign merged_top       = (flag_age >= flag_other_age) ? label_top : other_top;
    assign merged_oversized = other_oversized || (flag_age >= 4'd8) || (flag_other_age >= 4'd8);

    // Register the flag update of one region and write it in the next cycle, so that only
    // registered values fan out to the 128 entries.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid    <= 1'b0;
            update_label    <= 8'd0;
            update_set_top  <= 1'b0;
            update_top      <= 4'd0;
            update_set_ov   <= 1'b0;
            update_clear_ov <= 1'b0;
        end else if (dp_clear) begin
            update_valid    <= 1'b0;
            update_label    <= 8'd0;
            update_set_top  <= 1'b0;
            update_top      <= 4'd0;
            update_set_ov   <= 1'b0;
            update_clear_ov <= 1'b0;
        end else begin
            update_valid    <= flag_new || flag_add || flag_merge;
            update_label    <= flag_label;
            update_set_top  <= flag_new || flag_merge;
            update_top      <= flag_new ? line_index : merged_top;
            update_set_ov   <= (flag_add && (flag_age >= 4'd8)) || (flag_merge && merged_oversized);
            update_clear_ov <= flag_new;
        end
    end

    always_comb begin
        for (int i = 0; i < LABELS; i++) begin
            update_onehot[i] = update_valid && (update_label == 8'(i));
        end
    end

    // write tops, seen and oversized flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < LABELS; i++) begin
                top[i] <= 4'd0;
            end
            line_index <= 4'd0;
            seen       <= '0;
            oversized  <= '0;
        end else if (dp_clear) begin
            for (int i = 0; i < LABELS; i++) begin
                top[i] <= 4'd0;
            end
            line_index <= 4'd0;
            seen       <= '0;
            oversized  <= '0;
        end else begin
            for (int i = 0; i < LABELS; i++) begin
                if (update_onehot[i]) begin
                    if (update_set_top) begin
                        top[i] <= update_top;
                    end
                    if (update_clear_ov) begin
                        oversized[i] <= 1'b0;
                    end else if (update_set_ov) begin
                        oversized[i] <= 1'b1;
                    end
                end
            end
            if (flag_line_end) begin
                line_index <= line_index + 4'd1;
                seen       <= '0;
            end else begin
                seen <= seen | update_onehot;
            end
        end
    end

    // hand closing regions to the close unit one at a time
    assign close_found  = lowest(closing);
    assign close_any    = |closing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing     <= '0;
            close_valid <= 1'b0;
            close_label <= 8'd0;
        end else if (dp_clear) begin
            closing     <= '0;
            close_valid <= 1'b0;
            close_label <= 8'd0;
        end else begin
            closing <= (closing & ~(close_release ? close_onehot : '0))
                     | (flag_line_end ? (open & ~seen_now) : '0);
            if (close_release) begin
                close_valid <= 1'b0;
            end else if (!close_valid) begin
                close_valid <= close_found[8];
                close_label <= close_found[7:0];
            end
        end
    end

    assign close_age = line_index - 4'd1 - close_top;

    // Count labels in use as taken minus freed, where a closing label counts until the close
    // unit releases it. Every release of batch y comes before linking of line y+1 ends, so
    // the count is exact at each line end, where the largest count is reached. Publish it
    // there.
    logic [8:0] in_use_count;
    logic [7:0] merges_line;
    logic [7:0] merges_last;
    logic       merge_counted;

    assign in_use = open | hold_line | hold_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use_count  <= 9'd0;
            merges_line   <= 8'd0;
            merges_last   <= 8'd0;
            merge_counted <= 1'b0;
            labels_in_use <= 9'd0;
        end else if (dp_clear) begin
            in_use_count  <= 9'd0;
            merges_line   <= 8'd0;
            merges_last   <= 8'd0;
            merge_counted <= 1'b0;
            labels_in_use <= 9'd0;
        end else begin
            // Count a taken label one cycle late, from its registered copy, to keep the
            // counter off the lookup loop.
            in_use_count <= in_use_count + 9'(alloc_pending) - 9'(close_release)
                          - (link_line_end ? 9'(merges_last) : 9'd0);

            // Count a merge one cycle late, to keep the counter off the lookup loop.
            merge_counted <= merge && !link_line_end;
            if (link_line_end) begin
                labels_in_use <= in_use_count + 9'(alloc_pending);
                merges_last   <= merges_line + 8'(merge_counted);
                merges_line   <= 8'd0;
            end else if (merge_counted) begin
                merges_line <= merges_line + 8'd1;
            end
        end
    end

    function automatic logic [8:0] count_ones(input logic [LABELS-1:0] bits);
        logic [8:0] sum;
        sum = 9'd0;
        for (int b = 0; b < LABELS; b++) begin
            sum = sum + 9'(bits[b]);
        end
        return sum;
    endfunction

    // check the table invariants
    assign open_wide   = 256'(open);
    assign in_use_wide = 256'(in_use);

    always_comb begin
        for (int i = 0; i < LABELS; i++) begin
            effective_root[i] = pending_match[i] ? pending_winner : root[i];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (!dp_clear) begin
            for (int i = 0; i < LABELS; i++) begin
                if (open[i] && !loser_onehot[i]) begin
                    assert (effective_root[i] == 8'(i));
                end
                if (hold_line[i] || hold_last[i]) begin
                    assert ((effective_root[i] != 8'(i)) && (effective_root[i] < 8'(LABELS)));
                    assert (open_wide[effective_root[i]]);
                end
                assert (!(open[i] && (hold_line[i] || hold_last[i] || closing[i])));
            end
            if (lookup_valid) begin
                assert (in_use_wide[lookup_label]);
            end
            if (alloc_take) begin
                assert (alloc_valid);
            end
            if (link_line_end) begin
                assert (((in_use_count + 9'(alloc_pending)) == count_ones(in_use | taken_onehot)) && !close_release
                        && !alloc_take);
                assert (9'(merges_last) == count_ones(hold_last));
            end
            if (close_release) begin
                assert (close_valid);
            end
            if (merge) begin
                assert (open_wide[merge_loser] && open_wide[merge_winner] && (merge_loser != merge_winner));
            end
        end
    end

endmodule
