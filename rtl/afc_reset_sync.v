// Reset synchronizer with a port gate and a delayed reset for the core logic.
module afc_reset_sync (
    input  wire clk,
    input  wire rst_port_n,
    input  wire test_mode,
    output wire port_open,
    output wire rst_n
);

    // ASYNCHRONOUS ASSERTION

    reg [1:0] gate_stage;

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n)
            gate_stage <= 2'b00;
        else
            gate_stage <= {gate_stage[0], 1'b1};
    end

    wire rst_gate_n = gate_stage[1];

    // DELAYED CORE RESET

    // The core reset is a two-flop copy of rst_gate_n. It begins and ends on
    // a clock edge to avoid a race with a port handshake.
    reg [1:0] core_stage;

    always @(posedge clk) begin
        core_stage <= {core_stage[0], rst_gate_n};
    end

    // TEST MODE BYPASS

    assign rst_n = test_mode ? rst_port_n : core_stage[1];
    assign port_open = test_mode ? rst_port_n : (rst_gate_n & core_stage[1]);

endmodule
