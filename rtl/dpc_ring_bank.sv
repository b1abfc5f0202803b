// Ring bank

module dpc_ring_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // requests, highest priority first
    input  logic        write_req,
    input  logic [8:0]  write_addr,
    input  logic [63:0] write_data,
    input  logic        crop_req,
    input  logic [8:0]  crop_addr,
    output logic        crop_grant,
    input  logic        extract_req,
    input  logic [8:0]  extract_addr,
    output logic        extract_grant,
    output logic [63:0] rdata,

    // BIST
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

    logic       request;
    logic [8:0] address;

    // arbitrate the single port
    assign crop_grant    = crop_req && !write_req;
    assign extract_grant = extract_req && !write_req && !crop_req;
    assign request       = write_req || crop_req || extract_req;

    always_comb begin
        if (write_req) begin
            address = write_addr;
        end else if (crop_req) begin
            address = crop_addr;
        end else begin
            address = extract_addr;
        end
    end

    dpc_sram_ring u_sram (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .req              (request),
        .we               (write_req),
        .addr             (address),
        .wdata            (write_data),
        .rdata            (rdata),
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
        .bist_fail        (bist_fail)
    );

endmodule
