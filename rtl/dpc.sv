// Hauyne-DPC defect patch capture buffer

module dpc #(
    parameter int LABELS = 128
) (
    // clocks and resets
    input  logic        clk_core,
    input  logic        clk_axil,
    input  logic        clk_test,
    input  logic        rst_core_n,
    input  logic        rst_axil_n,
    input  logic        rst_test_n,

    // pixel input
    input  logic [63:0] pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tuser,

    // patch output
    output logic [63:0] patch_tdata,
    output logic        patch_tvalid,
    input  logic        patch_tready,
    output logic        patch_tlast,
    output logic        patch_tuser,

    // control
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

    // test access port
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,

    // scan
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
