// Register models for the scan shift check

// Q changes 0.1 ns after the edge, so a register behind a clock gate or a
// clock mux samples the old value of its neighbour, as it does in silicon.
`timescale 1ns/1ps

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input      CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= #0.1 1'b0;
        end else begin
            Q <= #0.1 (SCE ? SCD : D);
        end
    end
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input      CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= #0.1 1'b0;
        end else begin
            Q <= #0.1 (SCE ? SCD : D);
        end
    end
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
    output reg Q;
    input      CLK, D, RESET_B;

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= #0.1 1'b0;
        end else begin
            Q <= #0.1 D;
        end
    end
endmodule
