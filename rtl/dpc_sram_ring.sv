// Ring SRAM wrapper

module dpc_sram_ring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // functional port
    input  logic        req,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,

    // BIST port
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data_even,
    input  logic        bist_data_odd,
    input  logic        bist_expect_even,
    input  logic        bist_expect_odd,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic        macro_bist_en;
    logic        bist_en_last;
    logic        guard;
    logic        macro_men;
    logic        macro_bist_men;
    logic [63:0] macro_bist_din;
    logic [63:0] macro_dout;
    logic        read_issued;
    logic        capture_enable;
    logic        capture_clk;
    logic [63:0] capture;
    logic        compare_stage1;
    logic        compare_stage2;
    logic [1:0]  expect_stage1;
    logic [1:0]  expect_stage2;
    logic [63:0] expected;

    // The BIST enable has no asynchronous reset, so that a core reset never
    // moves A_BIST_EN between edges. It follows bist_en, which the controller
    // clears synchronously.
    always_ff @(posedge clk) begin
        macro_bist_en <= bist_en;
        bist_en_last  <= macro_bist_en;
    end

    // Hold both enables low at the edge before and the edge after a change
    // of A_BIST_EN, as the datasheet requires.
    assign guard = (bist_en != macro_bist_en) || (macro_bist_en != bist_en_last);

    assign macro_men      = req && !guard;
    assign macro_bist_men = bist_men && !guard;

    // spread the two BIST data nets
    assign macro_bist_din = {32{bist_data_odd, bist_data_even}};

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (we),
        .A_REN       (!we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (macro_bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // enable the capture one cycle after a read
    assign read_issued = macro_bist_en ? (macro_bist_men && bist_ren && !bist_wen) : (macro_men && !we);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
        end else begin
            capture_enable <= read_issued;
        end
    end

    dpc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= '0;
        end else begin
            capture <= macro_dout;
        end
    end

    assign rdata = capture;

    // delay the expected pattern to the captured word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_stage1 <= 1'b0;
            compare_stage2 <= 1'b0;
            expect_stage1  <= 2'b00;
            expect_stage2  <= 2'b00;
        end else begin
            compare_stage1 <= macro_bist_en && read_issued;
            compare_stage2 <= compare_stage1;
            expect_stage1  <= {bist_expect_odd, bist_expect_even};
            expect_stage2  <= expect_stage1;
        end
    end

    assign expected = {32{expect_stage2}};

    // compare into the sticky fail bit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (compare_stage2 && (capture != expected)) begin
            bist_fail <= 1'b1;
        end
    end

    // check the enables around every A_BIST_EN change
    always_ff @(posedge clk) begin
        if ((bist_en != macro_bist_en) || (macro_bist_en != bist_en_last)) begin
            assert (!macro_men && !macro_bist_men);
        end
        if (macro_bist_men && bist_wen) begin
            assert (!bist_ren);
        end
    end

endmodule
