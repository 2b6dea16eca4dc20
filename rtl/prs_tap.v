// IEEE 1149.1 TAP controller with the BIST and test-mode data registers.
module prs_tap #(parameter [31:0] IDCODE = 32'h1000_0001) (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output wire        test_mode,
    output wire        bist_select,
    input  wire        bist_done,
    input  wire [12:0] bist_fail
);

    // TAP STATES
    localparam [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam [3:0] RUN_TEST_IDLE    = 4'h1;
    localparam [3:0] SELECT_DR        = 4'h2;
    localparam [3:0] CAPTURE_DR       = 4'h3;
    localparam [3:0] SHIFT_DR         = 4'h4;
    localparam [3:0] EXIT1_DR         = 4'h5;
    localparam [3:0] PAUSE_DR         = 4'h6;
    localparam [3:0] EXIT2_DR         = 4'h7;
    localparam [3:0] UPDATE_DR        = 4'h8;
    localparam [3:0] SELECT_IR        = 4'h9;
    localparam [3:0] CAPTURE_IR       = 4'hA;
    localparam [3:0] SHIFT_IR         = 4'hB;
    localparam [3:0] EXIT1_IR         = 4'hC;
    localparam [3:0] PAUSE_IR         = 4'hD;
    localparam [3:0] EXIT2_IR         = 4'hE;
    localparam [3:0] UPDATE_IR        = 4'hF;

    // INSTRUCTIONS
    localparam [3:0] INSTR_IDCODE      = 4'b0001;
    localparam [3:0] INSTR_BIST_CTRL   = 4'b0010;
    localparam [3:0] INSTR_BIST_STATUS = 4'b0011;
    localparam [3:0] INSTR_SCAN_MODE   = 4'b0100;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  instruction_shift;
    reg  [31:0] data_shift;
    reg         select_bit;
    reg         mode_bit;

    wire        done_tck;

    prs_sync #(.WIDTH(1)) u_done_sync (
        .clk (tck),
        .d   (bist_done),
        .q   (done_tck)
    );

    // STATE MACHINE
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // INSTRUCTION REGISTER
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= 4'd0;
            instruction <= INSTR_IDCODE;
        end else begin
            if (state == TEST_LOGIC_RESET)
                instruction <= INSTR_IDCODE;
            else if (state == UPDATE_IR)
                instruction <= instruction_shift;

            if (state == CAPTURE_IR)
                instruction_shift <= 4'b0001;
            else if (state == SHIFT_IR)
                instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    // DATA REGISTERS
    // Fail bits cross from clk as they are, which is safe only once the synchronized
    // done bit is 1 because they are frozen from then on.
    wire [14:0] status_word = done_tck ? {bist_fail, |bist_fail, 1'b1} : 15'd0;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                INSTR_IDCODE:      data_shift <= IDCODE;
                INSTR_BIST_CTRL:   data_shift <= {31'd0, select_bit};
                INSTR_BIST_STATUS: data_shift <= {17'd0, status_word};
                INSTR_SCAN_MODE:   data_shift <= {31'd0, mode_bit};
                default:           data_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                INSTR_IDCODE:      data_shift <= {tdi, data_shift[31:1]};
                INSTR_BIST_STATUS: data_shift <= {17'd0, tdi, data_shift[14:1]};
                default:           data_shift <= {31'd0, tdi};
            endcase
        end
    end

    // update registers, cleared with the rest of the test logic
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            select_bit <= 1'b0;
            mode_bit <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            select_bit <= 1'b0;
            mode_bit <= 1'b0;
        end else if (state == UPDATE_DR) begin
            if (instruction == INSTR_BIST_CTRL)
                select_bit <= data_shift[0];
            if (instruction == INSTR_SCAN_MODE)
                mode_bit <= data_shift[0];
        end
    end

    assign bist_select = select_bit;
    assign test_mode = mode_bit;

    // TDO
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tdo <= instruction_shift[0];
        else if (state == SHIFT_DR)
            tdo <= data_shift[0];
        else
            tdo <= 1'b0;
    end

endmodule
