// IEEE 1149.1 test access port

module dpc_tap (
    input  logic        clk_test,
    input  logic        rst_n,

    // TAP pins
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,

    // memory BIST, in the core clock domain
    output logic        start_request,
    output logic        status_request,
    input  logic        status_ack,
    input  logic [17:0] status_word
);

    // controller states
    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR        = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR        = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
    localparam logic [31:0] IDCODE          = 32'h1000_0DC3;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    logic        busy;
    logic        done;
    logic [15:0] fail;
    logic        status_ready;
    logic [17:0] status;

    // Take the BIST status as a held word through a request and acknowledge
    // handshake. The controller keeps the word from its acknowledge until it
    // sees the request fall, so a load never meets a change of the word, and
    // busy, done and the fail bits always come from one state of the BIST.
    // Requests start only outside Test-Logic-Reset, so that no register here
    // changes at the first edge after TRST.
    dpc_sync u_status_sync (
        .clk      (clk_test),
        .rst_n    (rst_n),
        .async_in (status_ack),
        .sync_out (status_ready)
    );

    always_ff @(posedge clk_test or negedge rst_n) begin
        if (!rst_n) begin
            status_request <= 1'b0;
            status         <= '0;
        end else if (status_request && status_ready) begin
            status_request <= 1'b0;
            status         <= status_word;
        end else if (!status_request && !status_ready && (state != TEST_LOGIC_RESET)) begin
            status_request <= 1'b1;
        end
    end

    assign busy = status[0];
    assign done = status[1];
    assign fail = status[17:2];

    // controller state
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge clk_test or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // instruction register, updated on the falling edge in Update-IR
    always_ff @(posedge clk_test or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tap_tdi, ir_shift[3:1]};
        end
    end

    always_ff @(negedge clk_test or negedge rst_n) begin
        if (!rst_n) begin
            instruction <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // data registers, sharing one shift register
    always_ff @(posedge clk_test or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift <= IDCODE;
                IR_MBIST_CTRL:   dr_shift <= {31'd0, busy};
                IR_MBIST_STATUS: dr_shift <= {13'd0, fail, |fail, done, busy};
                default:         dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IR_IDCODE:       dr_shift <= {tap_tdi, dr_shift[31:1]};
                IR_MBIST_STATUS: dr_shift <= {13'd0, tap_tdi, dr_shift[18:1]};
                default:         dr_shift <= {31'd0, tap_tdi};
            endcase
        end
    end

    // Toggle the start on the falling edge in Update-DR. The controller takes
    // each change as one start, so no later clk_test edge is needed.
    always_ff @(negedge clk_test or negedge rst_n) begin
        if (!rst_n) begin
            start_request <= 1'b0;
        end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0]) begin
            start_request <= !start_request;
        end
    end

    // drive TDO on the falling edge
    always_ff @(negedge clk_test or negedge rst_n) begin
        if (!rst_n) begin
            tap_tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tap_tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tap_tdo <= dr_shift[0];
        end else begin
            tap_tdo <= 1'b0;
        end
    end

endmodule
