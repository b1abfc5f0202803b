// Memory BIST controller

module dpc_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,

    // from the test access port, asynchronous
    input  logic        start_request,
    input  logic        rst_test_n,

    // status to the test access port: {fail per macro, done, busy}
    input  logic        status_request,
    output logic        status_ack,
    output logic [17:0] status_word,

    // datapath hold
    output logic        bist_hold,
    input  logic        crop_idle,
    output logic        dp_clear,

    // BIST bundle, bist_men per macro
    output logic        bist_en,
    output logic [15:0] bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [8:0]  bist_addr,
    output logic        bist_data_even,
    output logic        bist_data_odd,
    output logic        bist_expect_even,
    output logic        bist_expect_odd,
    output logic        bist_clear,
    input  logic [15:0] bist_fail
);

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        CLEAR,
        ENABLE,
        MARCH,
        DRAIN,
        DISABLE
    } state_t;

    // March C- elements
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [1:0] LAST_GROUP   = 2'd2;

    // Idle cycles around each BIST_EN change, longer than the wrapper guard
    // and the compare pipeline.
    localparam logic [2:0] SETTLE_CYCLES = 3'd4;

    state_t      state;
    logic        macros_on;
    logic        aborted;
    logic        done;
    logic        start_stage;
    logic        start_level;
    logic        start_seen;
    logic        start;
    logic        test_reset_n;
    logic        abort;
    logic [2:0]  wait_count;
    logic [1:0]  group;
    logic        background;
    logic [2:0]  element;
    logic [8:0]  address;
    logic        second_op;

    // The start arrives as a toggle, so it needs no further clk_test edge. It
    // passes four flops against the abort's two: rst_test_n clears the toggle
    // and raises the abort at once, and the abort must always be seen first.
    // These flops and start_seen have no reset, so that they follow the TAP
    // through a core reset and its release finds no change to start from.
    dpc_sync u_start_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (start_request),
        .sync_out (start_stage)
    );

    dpc_sync u_start_delay (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (start_stage),
        .sync_out (start_level)
    );

    always_ff @(posedge clk) begin
        start_seen <= start_level;
    end

    assign start = start_level != start_seen;

    // The test reset synchronizer has no reset either, so that the status
    // handshake below sees both resets at power-up.
    dpc_sync u_test_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (rst_test_n),
        .sync_out (test_reset_n)
    );

    assign abort = !test_reset_n;

    // decode the current operation
    logic descending;
    logic two_ops;
    logic op_write;
    logic op_value;
    logic last_address;
    logic last_op;
    logic small_active;
    logic march_done;

    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
    assign op_write     = (element == 3'd0) || second_op;
    assign op_value     = op_write ? ((element == 3'd1) || (element == 3'd3))
                                   : ((element == 3'd2) || (element == 3'd4));
    assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
    assign last_op      = !two_ops || second_op;
    assign march_done   = last_op && last_address && (element == LAST_ELEMENT)
                       && background && (group == LAST_GROUP);

    // The 256-word macros run beside group 0 on the lower half of the
    // address range, which keeps their own March order.
    assign small_active = (group == 2'd0) && !address[8];

    // sequence the run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            done          <= 1'b0;
            bist_hold     <= 1'b0;
            dp_clear      <= 1'b0;
            macros_on     <= 1'b0;
            aborted       <= 1'b0;
            bist_clear    <= 1'b0;
            wait_count    <= '0;
            group         <= '0;
            background    <= 1'b0;
            element       <= '0;
            address       <= '0;
            second_op     <= 1'b0;
        end else begin
            bist_clear <= 1'b0;
            if (wait_count != 3'd0) begin
                wait_count <= wait_count - 3'd1;
            end

            case (state)
                IDLE: begin
                    if (start && !abort) begin
                        done          <= 1'b0;
                        aborted       <= 1'b0;
                        bist_hold     <= 1'b1;
                        bist_clear    <= 1'b1;
                        wait_count    <= 3'd2;
                        state         <= HOLD;
                    end
                end

                // Let the crop engine finish its patch. An abort here still
                // waits for it and then clears the datapath, without the macros.
                HOLD: begin
                    if (abort) begin
                        aborted <= 1'b1;
                    end
                    if (crop_idle && (wait_count == 3'd0)) begin
                        dp_clear   <= 1'b1;
                        wait_count <= 3'd2;
                        state      <= (abort || aborted) ? DISABLE : CLEAR;
                    end
                end

                // quiet the functional ports, then take the macros
                CLEAR: begin
                    if (wait_count == 3'd0) begin
                        macros_on  <= 1'b1;
                        wait_count <= SETTLE_CYCLES;
                        state      <= ENABLE;
                    end
                end

                ENABLE: begin
                    if (abort) begin
                        aborted    <= 1'b1;
                        wait_count <= SETTLE_CYCLES;
                        state      <= DRAIN;
                    end else if (wait_count == 3'd0) begin
                        group      <= '0;
                        background <= 1'b0;
                        element    <= '0;
                        address    <= '0;
                        second_op  <= 1'b0;
                        state      <= MARCH;
                    end
                end

                // one operation a cycle
                MARCH: begin
                    if (abort || march_done) begin
                        aborted    <= abort;
                        wait_count <= SETTLE_CYCLES;
                        state      <= DRAIN;
                    end else if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end else begin
                            address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
                            if (element != LAST_ELEMENT) begin
                                element <= element + 3'd1;
                            end else begin
                                element <= '0;
                                if (!background) begin
                                    background <= 1'b1;
                                end else begin
                                    background <= 1'b0;
                                    group      <= group + 2'd1;
                                end
                            end
                        end
                    end
                end

                // let the last compares finish, then hand the macros back
                DRAIN: begin
                    if (wait_count == 3'd0) begin
                        macros_on  <= 1'b0;
                        wait_count <= SETTLE_CYCLES;
                        state      <= DISABLE;
                    end
                end

                DISABLE: begin
                    if (wait_count == 3'd0) begin
                        done      <= !aborted;
                        dp_clear  <= 1'b0;
                        bist_hold <= 1'b0;
                        state     <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The BIST enable clears synchronously, so that after a core reset the
    // macros see it fall at an edge with every enable already low.
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            bist_en <= 1'b0;
        end else begin
            bist_en <= macros_on;
        end
    end

    // register the operation toward the macros
    logic        issue;
    logic        background_flip;
    logic [15:0] group_select;

    assign issue           = (state == MARCH) && !abort;
    assign background_flip = background && !address[0];

    always_comb begin
        group_select = '0;
        for (int m = 0; m < 12; m++) begin
            group_select[m] = group == 2'(m / 4);
        end
        group_select[15:12] = {4{small_active}};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men         <= '0;
            bist_wen         <= 1'b0;
            bist_ren         <= 1'b0;
            bist_addr        <= '0;
            bist_data_even   <= 1'b0;
            bist_data_odd    <= 1'b0;
            bist_expect_even <= 1'b0;
            bist_expect_odd  <= 1'b0;
        end else begin
            bist_men <= issue ? group_select : '0;
            bist_wen <= issue && op_write;
            bist_ren <= issue && !op_write;
            if (issue) begin
                bist_addr <= address;
            end
            if (issue && op_write) begin
                bist_data_even <= op_value ^ (background && address[0]);
                bist_data_odd  <= op_value ^ background_flip;
            end
            if (issue && !op_write) begin
                bist_expect_even <= op_value ^ (background && address[0]);
                bist_expect_odd  <= op_value ^ background_flip;
            end
        end
    end

    // Status handshake

    // The TAP raises status_request and loads status_word once it sees
    // status_ack, then drops the request. The word changes only while the
    // acknowledge is low, so every load takes a held word, even after clk_test
    // has stopped for any time. The word is loaded, then compared with the
    // live status a cycle later, and acknowledged only if it still matches:
    // a core reset that clears the live status during a load never reaches
    // the TAP as a mixed word. No core reset alone touches this logic, since
    // the TAP may be about to load; it clears only while both resets are seen,
    // as at power-up.
    typedef enum logic [1:0] {
        LOAD,
        COMPARE,
        DECIDE
    } status_step_t;

    status_step_t status_step;
    logic         status_wanted;
    logic         status_steady;
    logic [17:0]  status_live;

    assign status_live = {bist_fail, done, bist_hold};

    dpc_sync u_status_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (status_request),
        .sync_out (status_wanted)
    );

    always_ff @(posedge clk) begin
        if (!rst_sync_n && !test_reset_n) begin
            status_step   <= LOAD;
            status_steady <= 1'b0;
            status_ack    <= 1'b0;
            status_word   <= '0;
        end else if (!status_wanted) begin
            status_step <= LOAD;
            status_ack  <= 1'b0;
        end else if (!status_ack) begin
            case (status_step)
                LOAD: begin
                    status_word <= status_live;
                    status_step <= COMPARE;
                end
                COMPARE: begin
                    status_steady <= status_word == status_live;
                    status_step   <= DECIDE;
                end
                default: begin
                    status_ack  <= status_steady;
                    status_step <= LOAD;
                end
            endcase
        end
    end

endmodule
