// Region close unit

module dpc_close (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_clear,

    // line applied in the region store
    input  logic        done_valid,
    input  logic [15:0] done_line,
    input  logic [7:0]  done_seq,
    output logic        done_ack,

    // closing regions from the label table
    input  logic        close_valid,
    input  logic [7:0]  close_label,
    input  logic [3:0]  close_age,
    input  logic        close_oversized,
    input  logic        close_any,
    output logic        close_release,
    output logic        batch_scanned,

    // record reads
    output logic        close_read,
    output logic [7:0]  close_read_label,
    input  logic        close_read_grant,
    input  logic [14:0] record_count,
    input  logic [23:0] record_xsum,
    input  logic [15:0] record_ysum,
    input  logic [7:0]  record_peak,

    // crop queue
    output logic        entry_valid,
    output logic [3:0]  entry_index,
    output logic [10:0] entry_cx,
    output logic [15:0] entry_cy,
    output logic [14:0] entry_count,
    output logic [7:0]  entry_peak,
    output logic [3:0]  entry_height,
    input  logic        entry_ready,
    output logic        batch_commit,
    output logic [3:0]  batch_count,
    output logic [7:0]  batch_seq,
    input  logic        batch_room,

    output logic        ev_oversized,
    output logic        ev_batch_drop
);

    localparam int LATENCY = 12;

    typedef enum logic [1:0] {
        IDLE,
        SCAN,
        DRAIN
    } state_t;

    state_t      state;
    logic [15:0] line_history [9];
    logic [3:0]  patches;
    logic [3:0]  spacing;
    logic        read_stage1;
    logic        read_stage2;
    logic [3:0]  read_age;
    logic [3:0]  read_index;

    logic        divide_start;
    logic        divide_pending;
    logic [3:0]  divide_height;
    logic [3:0]  divide_index;
    logic [15:0] divide_top;
    logic [14:0] divide_count;
    logic [7:0]  divide_peak;
    logic        x_busy;
    logic        x_done;
    logic [10:0] x_quotient;
    logic        y_busy;
    logic        y_done;
    logic [2:0]  y_quotient;
    logic        take_patch;
    logic        drop_oversized;
    logic        drop_batch;
    logic        drained;

    assign close_read_label = close_label;

    // sort the region at the head of the closing set
    assign drop_oversized = (state == SCAN) && close_valid && close_oversized;
    assign drop_batch     = (state == SCAN) && close_valid && !close_oversized && (patches == 4'd15);
    assign close_read     = (state == SCAN) && close_valid && !close_oversized && (patches != 4'd15)
                          && (spacing == 4'd0);
    assign take_patch     = close_read && close_read_grant;
    assign close_release  = drop_oversized || drop_batch || take_patch;

    assign drained = !read_stage1 && !read_stage2 && !divide_pending && !entry_valid;

    // batch sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            patches       <= 4'd0;
            batch_seq     <= 8'd0;
            batch_commit  <= 1'b0;
            batch_scanned <= 1'b0;
            done_ack      <= 1'b0;
            for (int k = 0; k < 9; k++) begin
                line_history[k] <= 16'd0;
            end
        end else if (dp_clear) begin
            state         <= IDLE;
            patches       <= 4'd0;
            batch_seq     <= 8'd0;
            batch_commit  <= 1'b0;
            batch_scanned <= 1'b0;
            done_ack      <= 1'b0;
            for (int k = 0; k < 9; k++) begin
                line_history[k] <= 16'd0;
            end
        end else begin
            batch_commit  <= 1'b0;
            batch_scanned <= 1'b0;
            done_ack      <= 1'b0;
            case (state)
                IDLE: begin
                    if (done_valid && !done_ack && batch_room) begin
                        state           <= SCAN;
                        patches         <= 4'd0;
                        batch_seq       <= done_seq;
                        done_ack        <= 1'b1;
                        line_history[0] <= done_line;
                    end
                end
                SCAN: begin
                    if (take_patch) begin
                        patches <= patches + 4'd1;
                    end
                    if (!close_any && !close_valid) begin
                        state         <= DRAIN;
                        batch_scanned <= 1'b1;
                    end
                end
                default: begin
                    if (drained) begin
                        state        <= IDLE;
                        batch_commit <= 1'b1;
                        for (int k = 1; k < 9; k++) begin
                            line_history[k] <= line_history[k-1];
                        end
                    end
                end
            endcase
        end
    end

    assign batch_count = patches;

    // Space the record reads by the divider latency so that each record meets a free divider.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing     <= 4'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            read_age    <= 4'd0;
            read_index  <= 4'd0;
        end else if (dp_clear) begin
            spacing     <= 4'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            read_age    <= 4'd0;
            read_index  <= 4'd0;
        end else begin
            if (take_patch) begin
                spacing <= 4'(LATENCY - 1);
            end else if (spacing != 4'd0) begin
                spacing <= spacing - 4'd1;
            end
            read_stage1 <= take_patch;
            read_stage2 <= read_stage1;
            if (take_patch) begin
                read_age   <= close_age;
                read_index <= patches;
            end
        end
    end

    // centroid division
    assign divide_start = read_stage2;

    dpc_divider #(
        .DIVIDEND_WIDTH (24),
        .DIVISOR_WIDTH  (15),
        .QUOTIENT_WIDTH (11)
    ) u_divide_x (
        .clk      (clk),
        .rst_n    (rst_n),
        .dp_clear (dp_clear),
        .start    (divide_start),
        .dividend (record_xsum),
        .divisor  (record_count),
        .busy     (x_busy),
        .done     (x_done),
        .quotient (x_quotient)
    );

    dpc_divider #(
        .DIVIDEND_WIDTH (16),
        .DIVISOR_WIDTH  (15),
        .QUOTIENT_WIDTH (3)
    ) u_divide_y (
        .clk      (clk),
        .rst_n    (rst_n),
        .dp_clear (dp_clear),
        .start    (divide_start),
        .dividend (record_ysum),
        .divisor  (record_count),
        .busy     (y_busy),
        .done     (y_done),
        .quotient (y_quotient)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_pending <= 1'b0;
            divide_height  <= 4'd0;
            divide_index   <= 4'd0;
            divide_top     <= 16'd0;
            divide_count   <= 15'd0;
            divide_peak    <= 8'd0;
        end else if (dp_clear) begin
            divide_pending <= 1'b0;
            divide_height  <= 4'd0;
            divide_index   <= 4'd0;
            divide_top     <= 16'd0;
            divide_count   <= 15'd0;
            divide_peak    <= 8'd0;
        end else begin
            if (divide_start) begin
                divide_pending <= 1'b1;
                divide_height  <= read_age;
                divide_index   <= read_index;
                divide_top     <= line_history[(read_age > 4'd8) ? 4'd8 : read_age];
                divide_count   <= record_count;
                divide_peak    <= record_peak;
            end else if (x_done) begin
                divide_pending <= 1'b0;
            end
        end
    end

    // queue entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid  <= 1'b0;
            entry_index  <= 4'd0;
            entry_cx     <= 11'd0;
            entry_cy     <= 16'd0;
            entry_count  <= 15'd0;
            entry_peak   <= 8'd0;
            entry_height <= 4'd0;
        end else if (dp_clear) begin
            entry_valid  <= 1'b0;
            entry_index  <= 4'd0;
            entry_cx     <= 11'd0;
            entry_cy     <= 16'd0;
            entry_count  <= 15'd0;
            entry_peak   <= 8'd0;
            entry_height <= 4'd0;
        end else if (x_done && divide_pending) begin
            entry_valid  <= 1'b1;
            entry_index  <= divide_index;
            entry_cx     <= x_quotient;
            entry_cy     <= divide_top + 16'(y_quotient);
            entry_count  <= divide_count;
            entry_peak   <= divide_peak;
            entry_height <= divide_height;
        end else if (entry_ready) begin
            entry_valid <= 1'b0;
        end
    end

    // count closures without a patch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_oversized  <= 1'b0;
            ev_batch_drop <= 1'b0;
        end else if (dp_clear) begin
            ev_oversized  <= 1'b0;
            ev_batch_drop <= 1'b0;
        end else begin
            ev_oversized  <= drop_oversized;
            ev_batch_drop <= drop_batch;
        end
    end

    // check the division schedule
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (!dp_clear) begin
            if (divide_start) begin
                assert (!x_busy && !y_busy && (!divide_pending || x_done));
            end
            if (x_done && divide_pending) begin
                assert (!entry_valid || entry_ready);
                assert (!y_busy);
            end
            if (y_done) begin
                assert (divide_pending);
            end
        end
    end

endmodule
