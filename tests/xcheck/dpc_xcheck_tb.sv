// Four-state reset check

`timescale 1ns/1ps

module dpc_xcheck_tb;

    logic        clk_core = 1'b0;
    logic        clk_axil = 1'b0;
    logic        clk_test = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_axil_n = 1'b0;
    logic        rst_test_n = 1'b0;
    logic [63:0] pix_tdata = '0;
    logic        pix_tvalid = 1'b0;
    logic        pix_tuser = 1'b0;
    logic        patch_tready = 1'b1;
    logic [11:0] axil_awaddr = '0;
    logic        axil_awvalid = 1'b0;
    logic [31:0] axil_wdata = '0;
    logic [3:0]  axil_wstrb = '0;
    logic        axil_wvalid = 1'b0;
    logic        axil_bready = 1'b1;
    logic [11:0] axil_araddr = '0;
    logic        axil_arvalid = 1'b0;
    logic        axil_rready = 1'b1;
    logic        tap_tms = 1'b1;
    logic        tap_tdi = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;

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
    wire  [7:0]  scan_out;

    dpc dut (.*);

    always #4.25 clk_core = !clk_core;
    always #8.5 clk_axil = !clk_axil;
    always #20.0 clk_test = !clk_test;

    // control outputs that must be known once reset has acted
    wire [11:0] control = {pix_tready, patch_tvalid, patch_tlast, patch_tuser, axil_awready, axil_wready,
                           axil_bvalid, axil_bresp, axil_arready, axil_rvalid, tap_tdo};
    string      names [12] = '{"pix_tready", "patch_tvalid", "patch_tlast", "patch_tuser", "axil_awready",
                               "axil_wready", "axil_bvalid", "axil_bresp[1]", "axil_bresp[0]", "axil_arready",
                               "axil_rvalid", "tap_tdo"};
    int         errors = 0;
    int         samples = 0;

    // check every control output at each core edge
    task automatic check_outputs(input string phase);
        for (int i = 0; i < 12; i++) begin
            if (control[11 - i] !== 1'b0 && control[11 - i] !== 1'b1) begin
                if (errors < 20) begin
                    $display("ERROR %0t ns: %s is %b %s", $time, names[i], control[11 - i], phase);
                end
                errors++;
            end
        end
        samples++;
    endtask

    initial begin
        $display("xcheck: resets asserted");
        repeat (16) @(posedge clk_axil);
        #1;
        check_outputs("during reset");

        $display("xcheck: resets released");
        rst_core_n = 1'b1;
        rst_axil_n = 1'b1;
        rst_test_n = 1'b1;
        repeat (400) begin
            @(negedge clk_core);
            check_outputs("after reset");
        end

        // move the TAP to Shift-DR and read IDCODE
        $display("xcheck: TAP shift");
        tap_tms = 1'b0;
        repeat (2) @(negedge clk_test);
        tap_tms = 1'b1;
        @(negedge clk_test);
        tap_tms = 1'b0;
        repeat (2) @(negedge clk_test);
        repeat (40) begin
            @(negedge clk_core);
            check_outputs("in Shift-DR");
        end

        $display("xcheck: %0d samples, %0d unknown control outputs", samples, errors);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
