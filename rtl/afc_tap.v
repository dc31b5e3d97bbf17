// IEEE 1149.1 TAP controller with the BIST start and status registers.
module afc_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output reg        tdo,
    output reg        tdo_en,
    output reg        bist_start,
    input  wire       bist_done,
    input  wire       bist_pass,
    input  wire       bist_running,
    input  wire [9:0] bist_fail
);

    // Controller states use the IEEE 1149.1 encoding.
    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] SELECT_IR = 4'h4;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SELECT_DR = 4'h7;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] RUN_TEST_IDLE = 4'hC;
    localparam [3:0] UPDATE_IR = 4'hD;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;

    localparam [3:0] IDCODE = 4'b0001;
    localparam [3:0] MBIST_START = 4'b0100;
    localparam [3:0] MBIST_STATUS = 4'b0101;

    localparam [31:0] IDCODE_VALUE = 32'h1AFC0001;

    // STATE MACHINE

    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // INSTRUCTION REGISTER

    // Update-IR and Update-DR latch on the falling edge of tck, as IEEE 1149.1
    // requires, so that a tck stopped low in the Update state still applies them.
    reg [3:0] instruction;
    reg [3:0] ir_shift;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            instruction <= IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= IDCODE;
        else if (state == UPDATE_IR)
            instruction <= ir_shift;
    end

    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            ir_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            ir_shift <= {tdi, ir_shift[3:1]};
    end

    // DATA REGISTERS

    // One shift register serves every instruction. TDI enters at the top
    // bit of the selected length, and TDO always leaves from bit 0.
    reg [31:0] dr_shift;

    wire [12:0] status = {bist_fail, bist_running, bist_pass, bist_done};

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       dr_shift <= IDCODE_VALUE;
                MBIST_START:  dr_shift <= {31'd0, bist_start};
                MBIST_STATUS: dr_shift <= {19'd0, status};
                default:      dr_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
                MBIST_STATUS: dr_shift <= {19'd0, tdi, dr_shift[12:1]};
                default:      dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // BIST START BIT

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            bist_start <= 1'b0;
        else if (state == TEST_LOGIC_RESET)
            bist_start <= 1'b0;
        else if ((state == UPDATE_DR) && (instruction == MBIST_START))
            bist_start <= dr_shift[0];
    end

    // TDO ON THE FALLING EDGE

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
