// Line ring

module dpc_ring (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             dp_clear,
    input  logic             scan_en,

    // write from the pixel input
    input  logic             wr_valid,
    input  logic [3:0]       wr_bank,
    input  logic [8:0]       wr_addr,
    input  logic [63:0]      wr_data,

    // slot tags
    input  logic             line_start,
    input  logic [4:0]       line_slot,
    input  logic [15:0]      line_number,

    // crop engine, one lane per bank group (bank mod 3)
    input  logic [2:0]       crop_rd_req,
    input  logic [2:0][3:0]  crop_rd_bank,
    input  logic [2:0][8:0]  crop_rd_addr,
    output logic [2:0]       crop_rd_grant,
    output logic [2:0][63:0] crop_rd_data,
    input  logic [4:0]       crop_tag_slot,
    output logic             crop_tag_valid,
    output logic [15:0]      crop_tag_line,

    // run extractor
    input  logic             ext_rd_req,
    input  logic [3:0]       ext_rd_bank,
    input  logic [8:0]       ext_rd_addr,
    output logic             ext_rd_grant,
    output logic [63:0]      ext_rd_data,

    // BIST bundles, one per bank
    input  logic [11:0]      bist_en,
    input  logic [11:0]      bist_men,
    input  logic [11:0]      bist_wen,
    input  logic [11:0]      bist_ren,
    input  logic [11:0][8:0] bist_addr,
    input  logic [11:0]      bist_data_even,
    input  logic [11:0]      bist_data_odd,
    input  logic [11:0]      bist_expect_even,
    input  logic [11:0]      bist_expect_odd,
    input  logic [11:0]      bist_clear,
    output logic [11:0]      bist_fail
);

    logic [23:0]       tag_valid;
    logic [15:0]       tag_line [24];
    logic [11:0]       write_hit;
    logic [11:0]       crop_hit;
    logic [11:0]       extract_hit;
    logic [11:0]       crop_grant;
    logic [11:0]       extract_grant;
    logic [11:0]       crop_read_1;
    logic [11:0]       crop_read_2;
    logic [11:0]       extract_read_1;
    logic [11:0]       extract_read_2;
    logic [11:0][63:0] rdata;
    logic [23:0]       tag_clk;

    // record the line held by each slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else if (dp_clear) begin
            tag_valid <= '0;
        end else if (line_start) begin
            tag_valid[line_slot] <= 1'b1;
        end
    end

    // A tag line number is read only while its valid bit is set, so
    // dp_clear leaves the number alone.
    for (genvar s = 0; s < 24; s++) begin : tag
        dpc_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (line_start && (line_slot == 5'(s))),
            .test_enable (scan_en),
            .gated_clk   (tag_clk[s])
        );

        logic [15:0] number;

        always_ff @(posedge tag_clk[s] or negedge rst_n) begin
            if (!rst_n) begin
                number <= '0;
            end else begin
                number <= line_number;
            end
        end

        assign tag_line[s] = number;
    end

    assign crop_tag_valid = tag_valid[crop_tag_slot];
    assign crop_tag_line  = tag_line[crop_tag_slot];

    // route requests to the banks
    always_comb begin
        for (int b = 0; b < 12; b++) begin
            write_hit[b]   = wr_valid && (wr_bank == 4'(b));
            crop_hit[b]    = crop_rd_req[b % 3] && (crop_rd_bank[b % 3] == 4'(b));
            extract_hit[b] = ext_rd_req && (ext_rd_bank == 4'(b));
        end
    end

    // banks, ring slot s in bank s mod 12
    for (genvar i = 0; i < 12; i++) begin : bank
        dpc_ring_bank u_bank (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .write_req        (write_hit[i]),
            .write_addr       (wr_addr),
            .write_data       (wr_data),
            .crop_req         (crop_hit[i]),
            .crop_addr        (crop_rd_addr[i % 3]),
            .crop_grant       (crop_grant[i]),
            .extract_req      (extract_hit[i]),
            .extract_addr     (ext_rd_addr),
            .extract_grant    (extract_grant[i]),
            .rdata            (rdata[i]),
            .bist_en          (bist_en[i]),
            .bist_men         (bist_men[i]),
            .bist_wen         (bist_wen[i]),
            .bist_ren         (bist_ren[i]),
            .bist_addr        (bist_addr[i]),
            .bist_data_even   (bist_data_even[i]),
            .bist_data_odd    (bist_data_odd[i]),
            .bist_expect_even (bist_expect_even[i]),
            .bist_expect_odd  (bist_expect_odd[i]),
            .bist_clear       (bist_clear[i]),
            .bist_fail        (bist_fail[i])
        );
    end

    // collect the grants per requester
    always_comb begin
        crop_rd_grant = '0;
        for (int b = 0; b < 12; b++) begin
            crop_rd_grant[b % 3] = crop_rd_grant[b % 3] || crop_grant[b];
        end
    end

    assign ext_rd_grant = extract_grant != 12'd0;

    // follow each granted read to its data, two cycles later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crop_read_1    <= '0;
            crop_read_2    <= '0;
            extract_read_1 <= '0;
            extract_read_2 <= '0;
        end else if (dp_clear) begin
            crop_read_1    <= '0;
            crop_read_2    <= '0;
            extract_read_1 <= '0;
            extract_read_2 <= '0;
        end else begin
            crop_read_1    <= crop_grant;
            crop_read_2    <= crop_read_1;
            extract_read_1 <= extract_grant;
            extract_read_2 <= extract_read_1;
        end
    end

    // select read data, four banks per crop lane
    always_comb begin
        crop_rd_data = '0;
        ext_rd_data  = '0;
        for (int b = 0; b < 12; b++) begin
            crop_rd_data[b % 3] = crop_rd_data[b % 3] | (rdata[b] & {64{crop_read_2[b]}});
            ext_rd_data         = ext_rd_data | (rdata[b] & {64{extract_read_2[b]}});
        end
    end

endmodule
