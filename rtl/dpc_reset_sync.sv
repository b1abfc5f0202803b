// Reset synchronizer

module dpc_reset_sync (
    input  logic clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic rst_in_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic test_mode,
    output logic rst_n,
    output logic rst_sync_n
);

    logic sync_copy_n;
    logic release_n;

    // The synchronous copy samples the raw reset as data, so its assertion
    // also takes two edges. It has no reset of its own.
    dpc_sync u_sync_copy (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (rst_in_n),
        .sync_out (sync_copy_n)
    );

    // Assert at once and release one edge after the synchronous copy. The copy
    // is still low when rst_in_n rises, so this flop's recovery is never at risk.
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            release_n <= 1'b0;
        end else begin
            release_n <= sync_copy_n;
        end
    end

    // bypass in test mode
    assign rst_n      = test_mode ? rst_in_n : release_n;
    assign rst_sync_n = test_mode ? rst_in_n : sync_copy_n;

endmodule
