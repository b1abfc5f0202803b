// Scan shift check

`timescale 1ns/1ps

module dpc_scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 4096;

    logic        clk_test = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    wire         pix_tready;
    wire  [63:0] patch_tdata;
    wire         patch_tvalid;
    wire         patch_tlast;
    wire         patch_tuser;
    wire         axil_awready;
    wire         axil_wready;
    wire  [1:0]  axil_bresp;
    wire         axil_bvalid;
    wire         axil_arready;
    wire  [31:0] axil_rdata;
    wire  [1:0]  axil_rresp;
    wire         axil_rvalid;
    wire         tap_tdo;

    dpc dut (
        .clk_core     (1'b0),
        .clk_axil     (1'b0),
        .clk_test     (clk_test),
        .rst_core_n   (1'b1),
        .rst_axil_n   (1'b1),
        .rst_test_n   (1'b1),
        .pix_tdata    (64'd0),
        .pix_tvalid   (1'b0),
        .pix_tready   (pix_tready),
        .pix_tuser    (1'b0),
        .patch_tdata  (patch_tdata),
        .patch_tvalid (patch_tvalid),
        .patch_tready (1'b0),
        .patch_tlast  (patch_tlast),
        .patch_tuser  (patch_tuser),
        .axil_awaddr  (12'd0),
        .axil_awvalid (1'b0),
        .axil_awready (axil_awready),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (1'b0),
        .axil_araddr  (12'd0),
        .axil_arvalid (1'b0),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (1'b0),
        .tap_tms      (1'b1),
        .tap_tdi      (1'b0),
        .tap_tdo      (tap_tdo),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always #20.0 clk_test = !clk_test;

    logic [CHAINS-1:0] sent [MAX_CYCLES];
    logic [CHAINS-1:0] seen [MAX_CYCLES];
    int                expected [CHAINS];
    int                cycles;
    int                errors = 0;
    logic [31:0]       lfsr = 32'h1D0C_5EED;

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            int length;
            length = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
                $display("ERROR: no expected length for chain %0d", c);
                errors++;
            end
            expected[c] = length;
        end
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (expected[c] + 128 > cycles) begin
                cycles = expected[c] + 128;
            end
        end
        if (cycles > MAX_CYCLES) begin
            $display("ERROR: chains longer than %0d cycles", MAX_CYCLES - 128);
            $finish;
        end

        // shift a pseudo-random pattern into every chain
        $display("scan: shifting %0d cycles on clk_test", cycles);
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk_test);
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in = lfsr[7:0] ^ lfsr[23:16];
            sent[t] = scan_in;
            @(posedge clk_test);
            #5;
            seen[t] = scan_out;
        end

        // A bit captured by the first register at edge t reaches scan_out after edge t + length - 1.
        for (int c = 0; c < CHAINS; c++) begin
            int mismatches;
            mismatches = 0;
            for (int t = expected[c]; t < cycles; t++) begin
                if (seen[t][c] !== sent[t - expected[c] + 1][c]) begin
                    mismatches++;
                end
            end
            if (mismatches != 0) begin
                $display("ERROR: chain %0d: %0d of %0d bits differ at length %0d", c, mismatches,
                         cycles - expected[c], expected[c]);
                errors++;
            end else begin
                $display("scan: chain %0d passes %0d bits at length %0d", c, cycles - expected[c], expected[c]);
            end
        end

        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
