// Region record SRAM wrapper

module dpc_sram_rec (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // read port A
    input  logic        rd_req,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,

    // write port B
    input  logic        wr_req,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,

    // BIST, writing through B and reading through A
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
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
    logic        read_men;
    logic        write_men;
    logic        bist_read_men;
    logic        bist_write_men;
    logic [31:0] macro_bist_din;
    logic [31:0] macro_dout;
    logic [31:0] unused_write_port_dout;
    logic        read_issued;
    logic        capture_enable;
    logic        capture_clk;
    logic [31:0] capture;
    logic        compare_stage1;
    logic        compare_stage2;
    logic [1:0]  expect_stage1;
    logic [1:0]  expect_stage2;
    logic [31:0] expected;

    // The BIST enable has no asynchronous reset, so that a core reset never
    // moves A_BIST_EN between edges. It follows bist_en, which the controller
    // clears synchronously.
    always_ff @(posedge clk) begin
        macro_bist_en <= bist_en;
        bist_en_last  <= macro_bist_en;
    end

    // Hold every enable of both ports low at the edge before and the edge
    // after a change of A_BIST_EN and B_BIST_EN, as the datasheet requires.
    assign guard = (bist_en != macro_bist_en) || (macro_bist_en != bist_en_last);

    assign read_men       = rd_req && !guard;
    assign write_men      = wr_req && !guard;
    assign bist_read_men  = bist_men && bist_ren && !guard;
    assign bist_write_men = bist_men && bist_wen && !guard;

    // spread the two BIST data nets
    assign macro_bist_din = {16{bist_data_odd, bist_data_even}};

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_men),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (rd_addr),
        .A_DIN       ({32{1'b0}}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (bist_read_men),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b1),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (write_men),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_write_port_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (macro_bist_en),
        .B_BIST_MEN  (bist_write_men),
        .B_BIST_WEN  (1'b1),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (macro_bist_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    // enable the capture one cycle after a read
    assign read_issued = macro_bist_en ? bist_read_men : read_men;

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

    assign rd_data = capture;

    // delay the expected pattern to the captured word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_stage1 <= 1'b0;
            compare_stage2 <= 1'b0;
            expect_stage1  <= 2'b00;
            expect_stage2  <= 2'b00;
        end else begin
            compare_stage1 <= macro_bist_en && bist_read_men;
            compare_stage2 <= compare_stage1;
            expect_stage1  <= {bist_expect_odd, bist_expect_even};
            expect_stage2  <= expect_stage1;
        end
    end

    assign expected = {16{expect_stage2}};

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

    // check the enables around every BIST_EN change
    always_ff @(posedge clk) begin
        if ((bist_en != macro_bist_en) || (macro_bist_en != bist_en_last)) begin
            assert (!read_men && !write_men && !bist_read_men && !bist_write_men);
        end
        if (bist_men && bist_wen) begin
            assert (!bist_ren);
        end
    end

endmodule
