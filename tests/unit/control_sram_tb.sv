// SRAM wrapper unit test

`timescale 1ns/1ps

module control_sram_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;

    always #4.25 clk = ~clk;

    // ring wrapper
    logic        ring_req;
    logic        ring_we;
    logic [8:0]  ring_addr;
    logic [63:0] ring_wdata;
    logic [63:0] ring_rdata;
    logic        ring_fail;

    // run buffer wrapper
    logic        run_req;
    logic        run_we;
    logic [7:0]  run_addr;
    logic [31:0] run_wdata;
    logic [31:0] run_rdata;
    logic        run_fail;

    // record wrapper
    logic        rec_rd_req;
    logic [7:0]  rec_rd_addr;
    logic [31:0] rec_rd_data;
    logic        rec_wr_req;
    logic [7:0]  rec_wr_addr;
    logic [31:0] rec_wr_data;
    logic        rec_fail;

    // shared BIST bundle
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic        bist_data_even;
    logic        bist_data_odd;
    logic        bist_expect_even;
    logic        bist_expect_odd;
    logic        bist_clear;

    dpc_sram_ring u_ring (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .req              (ring_req),
        .we               (ring_we),
        .addr             (ring_addr),
        .wdata            (ring_wdata),
        .rdata            (ring_rdata),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data_even   (bist_data_even),
        .bist_data_odd    (bist_data_odd),
        .bist_expect_even (bist_expect_even),
        .bist_expect_odd  (bist_expect_odd),
        .bist_clear       (bist_clear),
        .bist_fail        (ring_fail)
    );

    dpc_sram_run u_run (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .req              (run_req),
        .we               (run_we),
        .addr             (run_addr),
        .wdata            (run_wdata),
        .rdata            (run_rdata),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr[7:0]),
        .bist_data_even   (bist_data_even),
        .bist_data_odd    (bist_data_odd),
        .bist_expect_even (bist_expect_even),
        .bist_expect_odd  (bist_expect_odd),
        .bist_clear       (bist_clear),
        .bist_fail        (run_fail)
    );

    dpc_sram_rec u_rec (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .rd_req           (rec_rd_req),
        .rd_addr          (rec_rd_addr),
        .rd_data          (rec_rd_data),
        .wr_req           (rec_wr_req),
        .wr_addr          (rec_wr_addr),
        .wr_data          (rec_wr_data),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr[7:0]),
        .bist_data_even   (bist_data_even),
        .bist_data_odd    (bist_data_odd),
        .bist_expect_even (bist_expect_even),
        .bist_expect_odd  (bist_expect_odd),
        .bist_clear       (bist_clear),
        .bist_fail        (rec_fail)
    );

    // reference contents
    logic [63:0] ring_model [512];
    logic [31:0] run_model  [256];
    logic [31:0] rec_model  [256];

    // expected read data two cycles after the request
    logic [63:0] ring_expect [3];
    logic [31:0] run_expect  [3];
    logic [31:0] rec_expect  [3];
    logic [2:0]  ring_pending;
    logic [2:0]  run_pending;
    logic [2:0]  rec_pending;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // idle every request
    task automatic idle();
        ring_req         = 1'b0;
        ring_we          = 1'b0;
        ring_addr        = '0;
        ring_wdata       = '0;
        run_req          = 1'b0;
        run_we           = 1'b0;
        run_addr         = '0;
        run_wdata        = '0;
        rec_rd_req       = 1'b0;
        rec_rd_addr      = '0;
        rec_wr_req       = 1'b0;
        rec_wr_addr      = '0;
        rec_wr_data      = '0;
        bist_men         = 1'b0;
        bist_wen         = 1'b0;
        bist_ren         = 1'b0;
        bist_addr        = '0;
        bist_clear       = 1'b0;
    endtask

    task automatic step();
        @(posedge clk);
        #1;
    endtask

    // track functional reads and check them at n+2
    always @(posedge clk) begin
        if (rst_n) begin
            if (ring_pending[2] && ring_rdata !== ring_expect[2]) begin
                fail($sformatf("ring rdata %h, expected %h", ring_rdata, ring_expect[2]));
            end
            if (run_pending[2] && run_rdata !== run_expect[2]) begin
                fail($sformatf("run rdata %h, expected %h", run_rdata, run_expect[2]));
            end
            if (rec_pending[2] && rec_rd_data !== rec_expect[2]) begin
                fail($sformatf("record rd_data %h, expected %h", rec_rd_data, rec_expect[2]));
            end
        end
    end

    always @(posedge clk) begin
        ring_pending[2] <= ring_pending[1];
        ring_pending[1] <= ring_req && !ring_we && !bist_en;
        ring_expect[2]  <= ring_expect[1];
        ring_expect[1]  <= ring_model[ring_addr];
        run_pending[2]  <= run_pending[1];
        run_pending[1]  <= run_req && !run_we && !bist_en;
        run_expect[2]   <= run_expect[1];
        run_expect[1]   <= run_model[run_addr];
        rec_pending[2]  <= rec_pending[1];
        rec_pending[1]  <= rec_rd_req && !bist_en;
        rec_expect[2]   <= rec_expect[1];
        rec_expect[1]   <= rec_model[rec_rd_addr];
        if (ring_req && ring_we && !bist_en) begin
            ring_model[ring_addr] <= ring_wdata;
        end
        if (run_req && run_we && !bist_en) begin
            run_model[run_addr] <= run_wdata;
        end
        if (rec_wr_req && !bist_en) begin
            rec_model[rec_wr_addr] <= rec_wr_data;
        end
    end

    // check that a held read result stays put
    logic [63:0] ring_hold;

    // watch the macro enables around every BIST_EN change
    logic ring_bist_en_last;
    logic ring_men_last;
    logic rec_men_last;
    int   guard_checks = 0;

    always @(posedge clk) begin
        ring_bist_en_last <= u_ring.u_macro.A_BIST_EN;
        ring_men_last     <= u_ring.u_macro.A_MEN || u_ring.u_macro.A_BIST_MEN;
        rec_men_last      <= u_rec.u_macro.A_MEN || u_rec.u_macro.B_MEN
                          || u_rec.u_macro.A_BIST_MEN || u_rec.u_macro.B_BIST_MEN;
        if (rst_n && u_ring.u_macro.A_BIST_EN !== ring_bist_en_last) begin
            guard_checks++;
            if (ring_men_last || u_ring.u_macro.A_MEN || u_ring.u_macro.A_BIST_MEN
                || u_run.u_macro.A_MEN || u_run.u_macro.A_BIST_MEN) begin
                fail("MEN high next to a BIST_EN change");
            end
            if (rec_men_last || u_rec.u_macro.A_MEN || u_rec.u_macro.B_MEN
                || u_rec.u_macro.A_BIST_MEN || u_rec.u_macro.B_BIST_MEN) begin
                fail("record MEN high next to a BIST_EN change");
            end
        end
    end

    // BIST word: one pass of write then read with compare
    task automatic bist_write(input int address, input logic even, input logic odd);
        bist_men       = 1'b1;
        bist_wen       = 1'b1;
        bist_ren       = 1'b0;
        bist_addr      = 9'(address);
        bist_data_even = even;
        bist_data_odd  = odd;
        step();
        bist_men = 1'b0;
        bist_wen = 1'b0;
    endtask

    task automatic bist_read(input int address, input logic even, input logic odd);
        bist_men         = 1'b1;
        bist_ren         = 1'b1;
        bist_wen         = 1'b0;
        bist_addr        = 9'(address);
        bist_expect_even = even;
        bist_expect_odd  = odd;
        step();
        bist_men = 1'b0;
        bist_ren = 1'b0;
    endtask

    initial begin
        idle();
        bist_en          = 1'b0;
        bist_data_even   = 1'b0;
        bist_data_odd    = 1'b0;
        bist_expect_even = 1'b0;
        bist_expect_odd  = 1'b0;
        ring_pending     = '0;
        run_pending      = '0;
        rec_pending      = '0;
        repeat (3) step();
        rst_n = 1'b1;
        step();

        // fill and read back the functional ports
        $display("functional write and read back at n+2");
        for (int i = 0; i < 512; i++) begin
            ring_req   = 1'b1;
            ring_we    = 1'b1;
            ring_addr  = 9'(i);
            ring_wdata = {$urandom(), $urandom()};
            run_req    = i < 256;
            run_we     = 1'b1;
            run_addr   = 8'(i);
            run_wdata  = $urandom();
            rec_wr_req  = i < 256;
            rec_wr_addr = 8'(i);
            rec_wr_data = $urandom();
            step();
        end
        idle();
        step();
        for (int i = 0; i < 2000; i++) begin
            ring_req    = ($urandom() % 3) != 0;
            ring_we     = ($urandom() % 4) == 0;
            ring_addr   = 9'($urandom());
            ring_wdata  = {$urandom(), $urandom()};
            run_req     = ($urandom() % 3) != 0;
            run_we      = ($urandom() % 4) == 0;
            run_addr    = 8'($urandom());
            run_wdata   = $urandom();
            rec_rd_req  = ($urandom() % 2) != 0;
            rec_rd_addr = 8'($urandom());
            rec_wr_req  = ($urandom() % 2) != 0;
            rec_wr_addr = 8'($urandom());
            rec_wr_data = $urandom();
            // keep the record ports apart, the region store forwards instead
            if (rec_wr_req && rec_rd_addr == rec_wr_addr) begin
                rec_wr_req = 1'b0;
            end
            step();
        end
        idle();
        repeat (3) step();

        // read data holds while no read is issued
        ring_req  = 1'b1;
        ring_addr = 9'd5;
        step();
        idle();
        step();
        ring_hold = ring_rdata;
        ring_req  = 1'b1;
        ring_we   = 1'b1;
        ring_addr = 9'd5;
        ring_wdata = ~ring_hold;
        step();
        idle();
        repeat (4) step();
        if (ring_rdata !== ring_hold) begin
            fail("ring rdata moved without a read");
        end

        // enter BIST with requests still raised
        $display("BIST entry with the functional ports busy");
        ring_req    = 1'b1;
        ring_addr   = 9'd7;
        run_req     = 1'b1;
        rec_rd_req  = 1'b1;
        rec_wr_req  = 1'b1;
        rec_wr_addr = 8'd9;
        bist_men    = 1'b1;
        bist_ren    = 1'b1;
        step();
        bist_en = 1'b1;
        repeat (4) step();
        idle();
        step();

        // forget compares of the entry reads, which hit unknown contents
        repeat (2) step();
        bist_clear = 1'b1;
        step();
        bist_clear = 1'b0;

        // solid and checkerboard backgrounds
        $display("BIST write, read and compare");
        for (int pattern = 0; pattern < 4; pattern++) begin
            for (int a = 0; a < 512; a++) begin
                bist_write(a, pattern[0] ^ a[0], pattern[1] ^ a[0]);
            end
            for (int a = 0; a < 512; a++) begin
                bist_read(a, pattern[0] ^ a[0], pattern[1] ^ a[0]);
            end
            repeat (3) step();
            if (ring_fail || run_fail || rec_fail) begin
                fail($sformatf("BIST fail on good data, pattern %0d: %b%b%b", pattern, ring_fail, run_fail, rec_fail));
            end
        end

        // a wrong expectation must set the sticky fail bit
        $display("BIST compare catches a wrong word");
        bist_read(3, 1'b1, 1'b0);
        bist_read(4, 1'b0, 1'b0);
        repeat (3) step();
        if (!ring_fail || !run_fail || !rec_fail) begin
            fail($sformatf("BIST miss not flagged: %b%b%b", ring_fail, run_fail, rec_fail));
        end
        repeat (5) step();
        if (!ring_fail || !run_fail || !rec_fail) begin
            fail("BIST fail bit not sticky");
        end
        bist_clear = 1'b1;
        step();
        bist_clear = 1'b0;
        step();
        if (ring_fail || run_fail || rec_fail) begin
            fail("bist_clear did not clear");
        end

        // a write at a BIST_EN change must not reach the array
        $display("BIST exit with BIST writes still raised");
        bist_men  = 1'b1;
        bist_wen  = 1'b1;
        bist_addr = 9'd11;
        bist_data_even = 1'b1;
        bist_data_odd  = 1'b1;
        step();
        bist_en = 1'b0;
        repeat (3) step();
        idle();
        step();

        // the functional contents outside the BIST are back in use
        for (int i = 0; i < 512; i++) begin
            ring_req   = 1'b1;
            ring_we    = 1'b1;
            ring_addr  = 9'(i);
            ring_wdata = {$urandom(), $urandom()};
            run_req    = i < 256;
            run_we     = 1'b1;
            run_addr   = 8'(i);
            run_wdata  = $urandom();
            rec_wr_req  = i < 256;
            rec_wr_addr = 8'(i);
            rec_wr_data = $urandom();
            step();
        end
        for (int i = 0; i < 512; i++) begin
            ring_req    = 1'b1;
            ring_we     = 1'b0;
            ring_addr   = 9'(i);
            run_req     = i < 256;
            run_we      = 1'b0;
            run_addr    = 8'(i);
            rec_wr_req  = 1'b0;
            rec_rd_req  = i < 256;
            rec_rd_addr = 8'(i);
            step();
        end
        idle();
        repeat (4) step();

        if (guard_checks != 2) begin
            fail($sformatf("saw %0d BIST_EN changes, expected 2", guard_checks));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
