// Pixel input

module dpc_pixel_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_clear,
    input  logic        bist_hold,
    input  logic        scan_en,

    // pixel stream
    input  logic [63:0] pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tuser,

    // configuration
    input  logic [7:0]  cfg_threshold,
    input  logic        cfg_line_load,
    input  logic [15:0] cfg_line_number,

    // line schedule
    output logic        line_start,
    output logic [15:0] line_seq,
    output logic [15:0] line_number,
    output logic [4:0]  line_slot,
    output logic [15:0] batch_number,
    output logic        ev_line,

    // ring write
    output logic        wr_valid,
    output logic [3:0]  wr_bank,
    output logic [8:0]  wr_addr,
    output logic [63:0] wr_data,

    // line information for the extractor
    input  logic [2:0]  info_index,
    output logic [63:0] info_occupancy,
    output logic [7:0]  info_last_word,
    output logic [7:0]  info_threshold,
    output logic [15:0] info_number,
    output logic [4:0]  info_slot,
    output logic [10:0] refiled_runs
);

    logic        ready;
    logic        accept;
    logic        first_beat;
    logic        in_line;
    logic [8:0]  next_word;
    logic [7:0]  beat_word;
    logic [15:0] next_number;
    logic [15:0] start_number;
    logic [3:0]  bank;
    logic        half;
    logic [7:0]  threshold;
    logic [7:0]  hit;
    logic [63:0] occupancy;
    logic        hit_last;
    logic [7:0]  starts;
    logic [2:0]  start_count;
    logic [10:0] run_sum;
    logic [10:0] line_runs;
    logic [63:0] table_occupancy [8];
    logic [7:0]  table_last_word [8];
    logic [7:0]  table_threshold [8];
    logic [15:0] table_number [8];
    logic [4:0]  table_slot [8];
    logic [10:0] table_runs [8];
    logic        write_beat;
    logic        beat_clk;
    logic [7:0]  entry_clk;

    // Drop ready for one cycle after each accepted beat. A compliant source
    // never notices, and the ring never sees two writes in a row to a bank,
    // which the crop read budget relies on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (dp_clear) begin
            ready <= 1'b0;
        end else begin
            ready <= !accept;
        end
    end

    assign pix_tready = ready && !bist_hold;
    assign accept     = pix_tvalid && pix_tready;
    assign first_beat = accept && pix_tuser;

    // track the beat position in the line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line   <= 1'b0;
            next_word <= '0;
        end else if (dp_clear) begin
            in_line   <= 1'b0;
            next_word <= '0;
        end else if (first_beat) begin
            in_line   <= 1'b1;
            next_word <= 9'd1;
        end else if (accept && in_line) begin
            next_word <= next_word + 9'd1;
            if (next_word == 9'd255) begin
                in_line <= 1'b0;
            end
        end
    end

    // capture the write beat
    assign write_beat = first_beat || (accept && in_line);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else if (dp_clear) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= write_beat;
        end
    end

    dpc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (write_beat),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    // Beat payload registers are not cleared by dp_clear: wr_valid guards
    // them, and leaving out the clear saves a gate per bit.
    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_word <= '0;
            wr_data   <= '0;
        end else begin
            beat_word <= first_beat ? 8'd0 : next_word[7:0];
            wr_data   <= pix_tdata;
        end
    end

    assign wr_bank = bank;
    assign wr_addr = {half, beat_word};

    // select the number of the starting line
    assign start_number = cfg_line_load ? cfg_line_number : next_number;

    // count lines, sequence and ring position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start  <= 1'b0;
            line_number <= '0;
            next_number <= '0;
            line_seq    <= 16'hFFFF;
            line_slot   <= 5'd23;
            bank        <= 4'd11;
            half        <= 1'b1;
            threshold   <= '0;
        end else if (dp_clear) begin
            line_start  <= 1'b0;
            line_number <= '0;
            next_number <= '0;
            line_seq    <= 16'hFFFF;
            line_slot   <= 5'd23;
            bank        <= 4'd11;
            half        <= 1'b1;
            threshold   <= '0;
        end else begin
            line_start <= first_beat;
            if (first_beat) begin
                line_number <= start_number;
                next_number <= start_number + 16'd1;
                line_seq    <= line_seq + 16'd1;
                line_slot   <= (line_slot == 5'd23) ? 5'd0 : line_slot + 5'd1;
                bank        <= (bank == 4'd11) ? 4'd0 : bank + 4'd1;
                threshold   <= cfg_threshold;
                if (bank == 4'd11) begin
                    half <= !half;
                end
            end else if (cfg_line_load) begin
                next_number <= cfg_line_number;
            end
        end
    end

    assign ev_line = line_start;

    // compare the write beat with the line threshold
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            hit[i] = wr_data[8*i +: 8] > threshold;
        end
    end

    // collect one occupancy bit per 32-pixel group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= '0;
        end else if (dp_clear) begin
            occupancy <= '0;
        end else if (first_beat) begin
            occupancy <= '0;
        end else if (wr_valid && (hit != 8'h00)) begin
            occupancy[beat_word[7:2]] <= 1'b1;
        end
    end

    // Count the runs of the line, at most 1,024 in 2,048 pixels, for a line
    // that the extractor never gets to read.
    always_comb begin
        starts      = hit & ~{hit[6:0], hit_last};
        start_count = '0;
        for (int i = 0; i < 8; i++) begin
            start_count = start_count + 3'(starts[i]);
        end
    end

    assign run_sum = line_runs + 11'(start_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_runs <= '0;
            hit_last  <= 1'b0;
        end else if (dp_clear || first_beat) begin
            line_runs <= '0;
            hit_last  <= 1'b0;
        end else if (wr_valid) begin
            line_runs <= run_sum;
            hit_last  <= hit[7];
        end
    end

    // File the finished line at the next line start. Beats arrive at most
    // every other cycle, so the last beat of the line has reached the
    // occupancy register by then. The extractor reads an entry only after
    // its line has been filed, so dp_clear need not clear the table. The
    // last word written is filed too: a line that ends early leaves the
    // rest of its slot as it was, and the extractor must not read it.
    for (genvar e = 0; e < 8; e++) begin : line_entry
        dpc_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (first_beat && (line_seq[2:0] == 3'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        logic [63:0] stored_occupancy;
        logic [7:0]  stored_last_word;
        logic [7:0]  stored_threshold;
        logic [15:0] stored_number;
        logic [4:0]  stored_slot;
        logic [10:0] stored_runs;

        always_ff @(posedge entry_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                stored_occupancy <= '0;
                stored_last_word <= '0;
                stored_threshold <= '0;
                stored_number    <= '0;
                stored_slot      <= '0;
                stored_runs      <= '0;
            end else begin
                stored_occupancy <= occupancy;
                stored_last_word <= next_word[7:0] - 8'd1;
                stored_threshold <= threshold;
                stored_number    <= line_number;
                stored_slot      <= line_slot;
                stored_runs      <= line_runs;
            end
        end

        assign table_occupancy[e] = stored_occupancy;
        assign table_last_word[e] = stored_last_word;
        assign table_threshold[e] = stored_threshold;
        assign table_number[e]    = stored_number;
        assign table_slot[e]      = stored_slot;
        assign table_runs[e]      = stored_runs;
    end

    // Take the number of the line 7 line starts back, whose batch goes out
    // in the line time that starts. Its entry is not the one written at
    // this edge. Keep the run count of the line 8 back, whose entry is.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            batch_number <= '0;
            refiled_runs <= '0;
        end else if (dp_clear) begin
            batch_number <= '0;
            refiled_runs <= '0;
        end else if (first_beat) begin
            batch_number <= table_number[line_seq[2:0] - 3'd6];
            refiled_runs <= table_runs[line_seq[2:0]];
        end
    end

    assign info_occupancy = table_occupancy[info_index];
    assign info_last_word = table_last_word[info_index];
    assign info_threshold = table_threshold[info_index];
    assign info_number    = table_number[info_index];
    assign info_slot      = table_slot[info_index];

endmodule
