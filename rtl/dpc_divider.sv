// Restoring divider

module dpc_divider #(
    parameter int DIVIDEND_WIDTH = 24,
    parameter int DIVISOR_WIDTH  = 15,
    parameter int QUOTIENT_WIDTH = 11
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      dp_clear,
    input  logic                      start,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic                      busy,
    output logic                      done,
    output logic [QUOTIENT_WIDTH-1:0] quotient
);

    localparam int HIGH  = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
    localparam int WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH;
    localparam int CW    = $clog2(QUOTIENT_WIDTH + 1);

    // The caller guarantees dividend < divisor << QUOTIENT_WIDTH, so the upper part of the
    // dividend starts below the divisor and the partial remainder never needs more than
    // DIVISOR_WIDTH bits.
    logic [WIDTH-1:0]         work;
    logic [DIVISOR_WIDTH-1:0] held_divisor;
    logic [CW-1:0]            steps;
    logic [DIVISOR_WIDTH:0]   trial;
    logic [DIVISOR_WIDTH:0]   difference;

    assign trial      = work[WIDTH-1:QUOTIENT_WIDTH-1];
    assign difference = trial - {1'b0, held_divisor};
    assign busy       = steps != '0;
    assign quotient   = work[QUOTIENT_WIDTH-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work         <= '0;
            held_divisor <= '0;
            steps        <= '0;
            done         <= 1'b0;
        end else if (dp_clear) begin
            work         <= '0;
            held_divisor <= '0;
            steps        <= '0;
            done         <= 1'b0;
        end else begin
            done <= steps == CW'(1);
            if (start && !busy) begin
                work         <= {(DIVISOR_WIDTH - HIGH)'(0), dividend};
                held_divisor <= divisor;
                steps        <= CW'(QUOTIENT_WIDTH);
            end else if (busy) begin
                // subtract when the shifted remainder reaches the divisor
                if (!difference[DIVISOR_WIDTH]) begin
                    work <= {difference[DIVISOR_WIDTH-1:0], work[QUOTIENT_WIDTH-2:0], 1'b1};
                end else begin
                    work <= {work[WIDTH-2:0], 1'b0};
                end
                steps <= steps - CW'(1);
            end
        end
    end

endmodule
