// TAP MASTER

localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MBIST_START = 4'b0100;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
localparam logic [3:0] IR_BYPASS = 4'b1111;
localparam logic [31:0] IDCODE_VALUE = 32'h1AFC0001;

typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR,
    TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
} tap_state_t;

tap_state_t tap_state = TAP_RESET;
bit tap_check_enable = 1'b0;   // set once trst_n has put the TAP in a known state
longint tap_update_dr_cycle = 0;   // clk cycle of the last rising tck edge into Update-DR

function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
        TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
endfunction

// tdo_en follows the shift states, one falling edge behind the state
always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
        tap_state <= TAP_RESET;
    end else begin
        if (tap_check_enable && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
            fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
        if (tap_next(tap_state, tms) == TAP_UPDATE_DR)
            tap_update_dr_cycle = cycle;
        tap_state <= tap_next(tap_state, tms);
    end
end

task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
endtask

task automatic tap_reset_by_tms();
    logic out;
    repeat (5)
        tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_reset_by_trst();
    @(negedge tck);
    tms = 1'b1;
    #2.0 trst_n = 1'b0;
    #20.0 trst_n = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
endtask

task automatic tap_leave_reset();
    logic out;
    @(negedge tck);
    if (tap_state == TAP_RESET)
        tap_step(1'b0, 1'b0, out);
endtask

// Both scans start and end in Run-Test/Idle.
task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], out);
        captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_scan_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic out;
    tap_leave_reset();
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, data_in[i], out);
        data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
    if (captured !== 4'b0001)
        fail($sformatf("Capture-IR gave %b, expected 0001", captured));
endtask

task automatic tap_check_idcode(input string when);
    logic [63:0] out;
    tap_scan_dr(64'h0, 32, out);
    if (out[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE %s read 0x%08h", when, out[31:0]));
endtask

// BYPASS captures 0 and delays tdi by one cycle
task automatic tap_check_bypass(input string when);
    logic [63:0] out;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_00B5;
    tap_scan_dr(pattern, 9, out);
    if (out[0] !== 1'b0 || out[8:1] !== pattern[7:0])
        fail($sformatf("BYPASS %s shifted out %b", when, out[8:0]));
endtask

task automatic tap_read_mbist_status(output logic [12:0] status);
    logic [63:0] out;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr(64'h0, 13, out);
    status = out[12:0];
endtask

task automatic tap_write_mbist_start(input logic value, output logic captured);
    logic [63:0] out;
    tap_instruction(IR_MBIST_START);
    tap_scan_dr({63'h0, value}, 1, out);
    captured = out[0];
endtask

// Steps tms from bit 0 with tdi low, for paths that shift nothing.
task automatic tap_walk(input logic [15:0] modes, input int length);
    logic out;
    tap_leave_reset();
    for (int i = 0; i < length; i++)
        tap_step(modes[i], 1'b0, out);
endtask

// Leaves a shift through Exit1 and Pause, then returns to Shift or goes on to Update.
task automatic tap_pause(input logic finish);
    logic out;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(finish, 1'b0, out);
endtask

task automatic tap_scan_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
        tap_step(i == 1 || i == 3, code[i], out);
        captured[i] = out;
        if (i == 1 || i == 3)
            tap_pause(i == 3);
    end
    tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_scan_dr_paused(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic out;
    bit last;
    tap_leave_reset();
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
        last = (i % 8 == 7) || (i == length - 1);
        tap_step(last, data_in[i], out);
        data_out[i] = out;
        if (last)
            tap_pause(i == length - 1);
    end
    tap_step(1'b0, 1'b0, out);
endtask

// STOPPED TCK

localparam real TCK_HALF_NS = 10.0;

// Shifts a 1 in from Run-Test/Idle and stops tck low in Exit1-DR, ready to enter Update-DR.
task automatic tap_park_shifted();
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b1, out);
    tck_hold = 1'b1;
    @(negedge tck);
    tms = 1'b1;
endtask

task automatic tap_park_start();
    logic captured;
    tap_write_mbist_start(1'b0, captured);
    tap_park_shifted();
endtask

// Restarts tck from the parked Exit1-DR and places the falling edge in Update-DR half a clk
// period after edge at_cycle, midway between the edges that sample the stored bit. With stop
// set, tck stays low in Update-DR after that edge.
task automatic tap_update_after(input longint at_cycle, input bit stop);
    longint lead;
    lead = longint'($floor((TCK_HALF_NS - period_ns / 2.0) / period_ns)) + 1;
    if (cycle >= at_cycle - lead)
        fail($sformatf("Update-DR planned after clk edge %0d, already at edge %0d", at_cycle, cycle));
    do
        @(posedge clk);
    while (cycle < at_cycle - lead);
    #(lead * period_ns + period_ns / 2.0 - TCK_HALF_NS);
    tck_hold = 1'b0;
    #1.0;
    tck_hold = stop;
    @(negedge tck);
    tms = 1'b0;
endtask

task automatic tap_restart();
    tms = 1'b0;
    tck_hold = 1'b0;
    @(posedge tck);
endtask
