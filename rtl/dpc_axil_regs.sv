// AXI4-Lite registers and event counters

module dpc_axil_regs #(
    parameter int LABELS = 128
) (
    // AXI4-Lite clock domain
    input  logic        clk_lite,
    input  logic        rst_lite_n,
    input  logic        rst_lite_sync_n,

    // core clock domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,

    // AXI4-Lite slave
    input  logic [11:0] axil_awaddr,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    output logic [1:0]  axil_bresp,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    input  logic [11:0] axil_araddr,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        axil_rvalid,
    input  logic        axil_rready,

    // configuration into the core
    output logic [7:0]  cfg_threshold,
    output logic        cfg_line_load,
    output logic [15:0] cfg_line_number,

    // status from the core
    input  logic        line_start,
    input  logic [15:0] line_number,
    input  logic        dp_clear,
    input  logic        bist_hold,
    input  logic [8:0]  labels_in_use,

    // counter events
    input  logic        ev_line,
    input  logic        ev_patch,
    input  logic [2:0]  ev_run_drop,
    input  logic        ev_label_drop,
    input  logic        ev_batch_drop,
    input  logic        ev_oversized,
    input  logic        ev_late,
    input  logic        ev_stale,
    input  logic [2:0]  ev_link_drop
);

    localparam int COUNTERS = 9;

    localparam logic [9:0] WORD_ID            = 10'h000;
    localparam logic [9:0] WORD_THRESHOLD     = 10'h001;
    localparam logic [9:0] WORD_LINE_NUMBER   = 10'h002;
    localparam logic [9:0] WORD_STATUS        = 10'h003;
    localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h004;
    localparam logic [9:0] WORD_LABEL_PEAK    = 10'h005;
    localparam logic [9:0] WORD_COUNTER_FIRST = 10'h008;

    localparam logic [31:0] BLOCK_ID       = 32'h4450_4301;
    localparam logic [7:0]  THRESHOLD_INIT = 8'h20;
    localparam logic [7:0]  LABELS_FIELD   = 8'(LABELS - 1);

    // The register map has no field in these bits.
    logic unused_axil_bits;

    assign unused_axil_bits = ^{axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:16], axil_wstrb[3:2]};

    // AXI4-Lite handshakes (clk_lite)

    logic        lite_active;
    logic        aw_full;
    logic        w_full;
    logic        ar_full;
    logic        write_go;
    logic [9:0]  aw_word;
    logic [15:0] w_data;
    logic [1:0]  w_strb;
    logic [9:0]  ar_word;
    logic [31:0] read_value;

    assign axil_awready = lite_active && !aw_full && !axil_bvalid;
    assign axil_wready  = lite_active && !w_full && !axil_bvalid;
    assign axil_arready = lite_active && !ar_full && !axil_rvalid;
    assign axil_bresp   = 2'b00;
    assign axil_rresp   = 2'b00;

    always_ff @(posedge clk_lite or negedge rst_lite_n) begin
        if (!rst_lite_n) begin
            lite_active <= 1'b0;
            aw_full     <= 1'b0;
            w_full      <= 1'b0;
            axil_bvalid <= 1'b0;
            ar_full     <= 1'b0;
            ar_word     <= '0;
            axil_rvalid <= 1'b0;
            axil_rdata  <= '0;
        end else begin
            lite_active <= 1'b1;

            // write address and data, in either order
            if (axil_awvalid && axil_awready) begin
                aw_full <= 1'b1;
            end else if (aw_full && w_full) begin
                aw_full <= 1'b0;
            end
            if (axil_wvalid && axil_wready) begin
                w_full <= 1'b1;
            end else if (aw_full && w_full) begin
                w_full <= 1'b0;
            end

            // write response
            if (aw_full && w_full) begin
                axil_bvalid <= 1'b1;
            end else if (axil_bready) begin
                axil_bvalid <= 1'b0;
            end

            // read address, then data one cycle later
            if (axil_arvalid && axil_arready) begin
                ar_full <= 1'b1;
                ar_word <= axil_araddr[11:2];
            end else begin
                ar_full <= 1'b0;
            end
            if (ar_full) begin
                axil_rvalid <= 1'b1;
                axil_rdata  <= read_value;
            end else if (axil_rready) begin
                axil_rvalid <= 1'b0;
            end
        end
    end

    // The write hold registers have no reset. They are loaded before every
    // use and must not move while rst_axil_n asserts during a write.
    always_ff @(posedge clk_lite) begin
        if (axil_awvalid && axil_awready) begin
            aw_word <= axil_awaddr[11:2];
        end
        if (axil_wvalid && axil_wready) begin
            w_data <= axil_wdata[15:0];
            w_strb <= axil_wstrb[1:0];
        end
    end

    // Configuration registers (clk_lite, read by clk)

    // These registers feed the core clock, so they are cleared synchronously
    // from rst_lite_sync_n and updated from the single write_go flop. An
    // rst_axil_n assertion then moves every bit at the same clk_lite edge.
    logic        line_load_request;
    logic        clear_request;
    logic [9:0]  clear_mask;
    logic        write_line;
    logic        write_clear;

    assign write_line  = write_go && (aw_word == WORD_LINE_NUMBER) && (w_strb != 2'b00);
    assign write_clear = write_go && (aw_word == WORD_COUNTER_CLEAR) && (w_strb != 2'b00);

    always_ff @(posedge clk_lite) begin
        if (!rst_lite_sync_n) begin
            write_go          <= 1'b0;
            cfg_threshold     <= THRESHOLD_INIT;
            cfg_line_number   <= '0;
            line_load_request <= 1'b0;
            clear_request     <= 1'b0;
            clear_mask        <= '0;
        end else begin
            write_go          <= aw_full && w_full;
            line_load_request <= write_line;
            clear_request     <= write_clear;

            if (write_go && (aw_word == WORD_THRESHOLD) && w_strb[0]) begin
                cfg_threshold <= w_data[7:0];
            end
            if (write_line && w_strb[0]) begin
                cfg_line_number[7:0] <= w_data[7:0];
            end
            if (write_line && w_strb[1]) begin
                cfg_line_number[15:8] <= w_data[15:8];
            end
            if (write_clear) begin
                clear_mask <= w_data[9:0] & {{2{w_strb[1]}}, {8{w_strb[0]}}};
            end
        end
    end

    // Line number load (clk)

    // A request lasts one clk_lite cycle, which is two clk cycles.
    logic line_load_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_load_seen <= 1'b0;
            cfg_line_load  <= 1'b0;
        end else begin
            line_load_seen <= line_load_request;
            cfg_line_load  <= line_load_request && !line_load_seen;
        end
    end

    // Counters and status (clk, read by clk_lite)

    // Everything from here on feeds the clk_lite read mux. It is cleared
    // synchronously from rst_sync_n, and every input from logic that resets
    // asynchronously passes a one-bit capture stage first, so that an
    // rst_core_n assertion never leaves a register with a mixed value.
    logic [2:0]          events [COUNTERS];
    logic [2:0]          event_captured [COUNTERS];
    logic                clear_seen;
    logic                clear_now;
    logic                line_start_captured;
    logic                dp_clear_captured;
    logic                bist_hold_captured;
    logic [7:0]          labels_captured;
    logic                unused_labels_bit;
    logic [7:0]          label_peak;
    logic [15:0]         line_captured;
    logic                line_steady;
    logic [15:0]         line_readback;
    logic [31:0]         counter [COUNTERS];

    // RUN_DROP and LINK_DROP can count several runs in one cycle, every
    // other counter one.
    assign events[0] = {2'b00, ev_line};
    assign events[1] = {2'b00, ev_patch};
    assign events[2] = ev_run_drop;
    assign events[3] = {2'b00, ev_label_drop};
    assign events[4] = {2'b00, ev_batch_drop};
    assign events[5] = {2'b00, ev_oversized};
    assign events[6] = {2'b00, ev_late};
    assign events[7] = {2'b00, ev_stale};
    assign events[8] = ev_link_drop;

    // LABELS is at most 192, so bit 8 of the count is never set.
    assign unused_labels_bit = labels_in_use[8];

    // capture the core inputs
    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            for (int n = 0; n < COUNTERS; n++) begin
                event_captured[n] <= '0;
            end
            clear_seen          <= 1'b0;
            clear_now           <= 1'b0;
            line_start_captured <= 1'b0;
            dp_clear_captured   <= 1'b0;
            bist_hold_captured  <= 1'b0;
            labels_captured     <= '0;
            line_captured       <= '0;
            line_steady         <= 1'b0;
        end else begin
            for (int n = 0; n < COUNTERS; n++) begin
                event_captured[n] <= events[n];
            end
            clear_seen          <= clear_request;
            clear_now           <= clear_request && !clear_seen;
            line_start_captured <= line_start;
            dp_clear_captured   <= dp_clear;
            bist_hold_captured  <= bist_hold;
            labels_captured     <= labels_in_use[7:0];

            // The line number is 16 bits, so a core reset in the window of
            // its capture edge can leave a mix of the number and 0. Hold the
            // capture for one cycle and pass it on only if the number still
            // matches then.
            if (!line_start_captured) begin
                line_captured <= line_number;
            end
            line_steady <= line_start_captured && (line_number == line_captured);
        end
    end

    // count events, saturating
    for (genvar n = 0; n < COUNTERS; n++) begin : count
        if ((n == 2) || (n == 8)) begin : several
            logic [32:0] sum;

            assign sum = {1'b0, counter[n]} + 33'(event_captured[n]);

            always_ff @(posedge clk) begin
                if (!rst_sync_n || (clear_now && clear_mask[n])) begin
                    counter[n] <= '0;
                end else if (event_captured[n] != 3'd0) begin
                    counter[n] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
                end
            end
        end else begin : single
            always_ff @(posedge clk) begin
                if (!rst_sync_n || (clear_now && clear_mask[n])) begin
                    counter[n] <= '0;
                end else if (event_captured[n][0] && (counter[n] != 32'hFFFF_FFFF)) begin
                    counter[n] <= counter[n] + 32'd1;
                end
            end
        end
    end

    // track the label peak
    always_ff @(posedge clk) begin
        if (!rst_sync_n || (clear_now && clear_mask[9])) begin
            label_peak <= '0;
        end else if (labels_captured > label_peak) begin
            label_peak <= labels_captured;
        end
    end

    // keep the number of the last line started
    always_ff @(posedge clk) begin
        if (!rst_sync_n || dp_clear_captured) begin
            line_readback <= '0;
        end else if (line_steady) begin
            line_readback <= line_captured;
        end
    end

    // Read mux (clk_lite)

    // The clk sources are timed as synchronous 2:1 paths into axil_rdata.
    always_comb begin
        read_value = '0;
        case (ar_word)
            WORD_ID:          read_value = BLOCK_ID;
            WORD_THRESHOLD:   read_value[7:0] = cfg_threshold;
            WORD_LINE_NUMBER: read_value[15:0] = line_readback;
            WORD_STATUS:      read_value = {16'h0000, LABELS_FIELD, 7'b0000000, bist_hold_captured};
            WORD_LABEL_PEAK:  read_value[7:0] = label_peak;
            default: begin
                for (int n = 0; n < COUNTERS; n++) begin
                    if (ar_word == WORD_COUNTER_FIRST + 10'(n)) begin
                        read_value = counter[n];
                    end
                end
            end
        endcase
    end

endmodule
