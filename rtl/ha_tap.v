// Test access port

module ha_tap #(
    parameter [31:0] IDCODE = 32'h14B41001
) (
    input  wire tck,
    input  wire trst_n,
    input  wire tap_tms,
    input  wire tap_tdi,
    output wire tap_tdo,
    output wire test_mode,
    output wire stagger_on
);

    // Controller states, IEEE Std 1149.1, clause 6
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    // Instruction codes
    localparam [3:0] INSTR_IDCODE  = 4'b0001;
    localparam [3:0] INSTR_TESTCFG = 4'b1000;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  ir_shift;
    reg  [3:0]  instruction;
    reg  [31:0] dr_shift;
    reg         test_mode_q;
    reg         stagger_on_q;
    reg         tdo_q;

    wire select_idcode  = (instruction == INSTR_IDCODE);
    wire select_testcfg = (instruction == INSTR_TESTCFG);

    // Next state
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction shift stage, IEEE Std 1149.1, clause 7
    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tap_tdi, ir_shift[3:1]};
        end
    end

    // Instruction, updated on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= INSTR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= INSTR_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // Data shift stage, shared by IDCODE, TESTCFG and BYPASS
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= IDCODE;
            end else if (select_testcfg) begin
                dr_shift[1:0] <= {stagger_on_q, test_mode_q};
            end else begin
                dr_shift[0] <= 1'b0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                dr_shift <= {tap_tdi, dr_shift[31:1]};
            end else if (select_testcfg) begin
                dr_shift[1:0] <= {tap_tdi, dr_shift[1]};
            end else begin
                dr_shift[0] <= tap_tdi;
            end
        end
    end

    // Test settings, updated on the falling edge in Update-DR
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_mode_q <= 1'b0;
            stagger_on_q <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_mode_q <= 1'b0;
            stagger_on_q <= 1'b0;
        end else if (state == UPDATE_DR && select_testcfg) begin
            test_mode_q <= dr_shift[0];
            stagger_on_q <= dr_shift[1];
        end
    end

    // Data out, launched on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo_q <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo_q <= dr_shift[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign tap_tdo = tdo_q;
    assign test_mode = test_mode_q;
    assign stagger_on = stagger_on_q;

endmodule
