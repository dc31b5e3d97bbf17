`timescale 1ns/1ps

module corvallis_afc_tb;

// CLOCKS

real period_ns = 1.017253;
logic clk = 1'b0;
logic aclk = 1'b0;
logic tck = 1'b0;
longint cycle = 0;   // clk rising edges so far
longint acycle = 0;  // aclk rising edges so far

// aclk is toggled in the same step as clk rises, so both domains see one edge
initial begin : clock_source
    real edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_ns = 0.0;
    forever begin
        edge_ns = edge_ns + period_ns / 2.0;
        #(edge_ns - $realtime);
        sample_outputs();
        cycle = cycle + 1;
        if (!aclk)
            acycle = acycle + 1;
        aclk = ~aclk;
        clk = 1'b1;
        edge_ns = edge_ns + period_ns / 2.0;
        #(edge_ns - $realtime);
        clk = 1'b0;
    end
end

// A test stops tck low by setting tck_hold before a falling edge. Clearing it once the low half
// has passed gives a rising edge at once, so the test can place the edges after it.
bit tck_hold = 1'b0;

initial begin : tap_clock
    #3.7;
    forever begin
        tck = 1'b1;
        #10.0;
        tck = 1'b0;
        #10.0;
        wait (!tck_hold);
    end
end

// PORTS

logic rst_n = 1'b1;
logic axil_rst_n = 1'b1;
logic trst_n = 1'b1;

logic [127:0] pilot_tdata = '0;
logic [11:0] pilot_tuser = '0;
logic pilot_tlast = 1'b0;
logic pilot_tvalid = 1'b0;
wire pilot_tready;

logic [127:0] sample_tdata = '0;
logic sample_tvalid = 1'b0;
wire sample_tready;

wire [255:0] derot_tdata;
wire derot_tvalid;
logic derot_tready = 1'b1;

logic [11:0] awaddr = '0;
logic awvalid = 1'b0;
wire awready;
logic [31:0] wdata = '0;
logic [3:0] wstrb = '0;
logic wvalid = 1'b0;
wire wready;
wire [1:0] bresp;
wire bvalid;
logic bready = 1'b0;
logic [11:0] araddr = '0;
logic arvalid = 1'b0;
wire arready;
wire [31:0] rdata;
wire [1:0] rresp;
wire rvalid;
logic rready = 1'b0;

logic tms = 1'b1;
logic tdi = 1'b0;
wire tdo;
wire tdo_en;

logic test_mode = 1'b0;
wire [15:0] scan_out;

corvallis_afc dut (
    .clk                  (clk),
    .aclk                 (aclk),
    .tck                  (tck),
    .rst_n                (rst_n),
    .axil_rst_n           (axil_rst_n),
    .trst_n               (trst_n),
    .s_axis_pilot_tdata   (pilot_tdata),
    .s_axis_pilot_tuser   (pilot_tuser),
    .s_axis_pilot_tlast   (pilot_tlast),
    .s_axis_pilot_tvalid  (pilot_tvalid),
    .s_axis_pilot_tready  (pilot_tready),
    .s_axis_sample_tdata  (sample_tdata),
    .s_axis_sample_tvalid (sample_tvalid),
    .s_axis_sample_tready (sample_tready),
    .m_axis_derot_tdata   (derot_tdata),
    .m_axis_derot_tvalid  (derot_tvalid),
    .m_axis_derot_tready  (derot_tready),
    .s_axil_awaddr        (awaddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready       (bready),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .tdo_en               (tdo_en),
    .scan_in              (16'h0000),
    .scan_out             (scan_out),
    .scan_en              (1'b0),
    .test_mode            (test_mode)
);

// EDGE SAMPLES

// Processes waiting on a clock edge resume after the design's nonblocking updates, so they
// read these copies, taken just before each rising edge of clk.
logic s_pilot_tready;
logic s_sample_tready;
logic [255:0] s_derot_tdata;
logic s_derot_tvalid;
logic s_awready;
logic s_wready;
logic [1:0] s_bresp;
logic s_bvalid;
logic s_arready;
logic [31:0] s_rdata;
logic [1:0] s_rresp;
logic s_rvalid;

function automatic void sample_outputs();
    s_pilot_tready = pilot_tready;
    s_sample_tready = sample_tready;
    s_derot_tdata = derot_tdata;
    s_derot_tvalid = derot_tvalid;
    s_awready = awready;
    s_wready = wready;
    s_bresp = bresp;
    s_bvalid = bvalid;
    s_arready = arready;
    s_rdata = rdata;
    s_rresp = rresp;
    s_rvalid = rvalid;
endfunction

// Bench processes drive one picosecond after an edge, because a nonblocking write made by a
// resumed process on the edge itself can reach the design on that same edge.
task automatic clk_tick();
    @(posedge clk);
    #0.001;
endtask

task automatic aclk_tick();
    @(posedge aclk);
    #0.001;
endtask

// RESULT

bit failed = 1'b0;

task automatic fail(input string reason);
    if (!failed)
        $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
endtask

task automatic pass();
    if (failed)
        return;
    $display("BENCH PASS");
    $finish;
endtask

longint watchdog_cycles = 3000000;

always @(posedge clk) begin
    if (cycle > watchdog_cycles)
        fail($sformatf("watchdog at cycle %0d", cycle));
end

function automatic longint ns_of(input longint at_cycle);
    return longint'(at_cycle * period_ns);
endfunction

// REGISTER MAP

localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CONTROL = 12'h004;
localparam logic [11:0] REG_ITERATIONS = 12'h008;
localparam logic [11:0] REG_POWER_THRESHOLD = 12'h00C;
localparam logic [11:0] REG_WINDOW_HALF = 12'h010;
localparam logic [11:0] REG_LEAK_SHIFT = 12'h014;
localparam logic [11:0] REG_TAP_STEP = 12'h018;
localparam logic [11:0] REG_TAP_ORIGIN = 12'h01C;
localparam logic [11:0] REG_PILOT_SPAN = 12'h020;
localparam logic [11:0] REG_TAP_SHIFT = 12'h024;
localparam logic [11:0] REG_LOOP_GAIN = 12'h028;
localparam logic [11:0] REG_PHASE_GAIN = 12'h02C;
localparam logic [11:0] REG_PAIR_TIMEOUT = 12'h030;
localparam logic [11:0] REG_STATUS = 12'h040;
localparam logic [11:0] REG_PAIR_COUNT = 12'h044;
localparam logic [11:0] REG_SYMBOL_COUNT = 12'h048;
localparam logic [11:0] REG_FREQ0 = 12'h04C;
localparam logic [11:0] REG_FREQ1 = 12'h050;
localparam logic [11:0] REG_WINDOWS = 12'h054;
localparam logic [11:0] REG_POWER_A = 12'h058;
localparam logic [11:0] REG_POWER_B = 12'h05C;
localparam logic [11:0] REG_PHASES = 12'h060;
localparam logic [11:0] REG_MBIST_FAIL = 12'h064;

localparam int REG_TOTAL = 23;

typedef struct {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;   // writable bits, zero for RO
    string name;
} reg_entry_t;

reg_entry_t reg_table [REG_TOTAL];

initial begin
    reg_table[0] = '{REG_ID, 32'h41464301, 32'h0, "ID"};
    reg_table[1] = '{REG_CONTROL, 32'h1, 32'h1, "CONTROL"};
    reg_table[2] = '{REG_ITERATIONS, 32'h4, 32'hF, "ITERATIONS"};
    reg_table[3] = '{REG_POWER_THRESHOLD, 32'h1000, 32'hFFFF_FFFF, "POWER_THRESHOLD"};
    reg_table[4] = '{REG_WINDOW_HALF, 32'h2, 32'h7, "WINDOW_HALF"};
    reg_table[5] = '{REG_LEAK_SHIFT, 32'h2, 32'hF, "LEAK_SHIFT"};
    reg_table[6] = '{REG_TAP_STEP, 32'd1024, 32'hFFFF, "TAP_STEP"};
    reg_table[7] = '{REG_TAP_ORIGIN, 32'd32, 32'h3F, "TAP_ORIGIN"};
    reg_table[8] = '{REG_PILOT_SPAN, 32'd64, 32'h3FF, "PILOT_SPAN"};
    reg_table[9] = '{REG_TAP_SHIFT, 32'd12, 32'h1F, "TAP_SHIFT"};
    reg_table[10] = '{REG_LOOP_GAIN, 32'h102, 32'hF0F, "LOOP_GAIN"};
    reg_table[11] = '{REG_PHASE_GAIN, 32'd957, 32'hFFFF, "PHASE_GAIN"};
    reg_table[12] = '{REG_PAIR_TIMEOUT, 32'h40000, 32'hF_FFFF, "PAIR_TIMEOUT"};
    reg_table[13] = '{REG_STATUS, 32'h0, 32'h0, "STATUS"};
    reg_table[14] = '{REG_PAIR_COUNT, 32'h0, 32'h0, "PAIR_COUNT"};
    reg_table[15] = '{REG_SYMBOL_COUNT, 32'h0, 32'h0, "SYMBOL_COUNT"};
    reg_table[16] = '{REG_FREQ0, 32'h0, 32'h0, "FREQ0"};
    reg_table[17] = '{REG_FREQ1, 32'h0, 32'h0, "FREQ1"};
    reg_table[18] = '{REG_WINDOWS, 32'h0, 32'h0, "WINDOWS"};
    reg_table[19] = '{REG_POWER_A, 32'h0, 32'h0, "POWER_A"};
    reg_table[20] = '{REG_POWER_B, 32'h0, 32'h0, "POWER_B"};
    reg_table[21] = '{REG_PHASES, 32'h0, 32'h0, "PHASES"};
    reg_table[22] = '{REG_MBIST_FAIL, 32'h0, 32'h0, "MBIST_FAIL"};
end

`include "tb/afc_tb_axil.svh"
`include "tb/afc_tb_tap.svh"
`include "tb/afc_tb_stream.svh"
`include "tb/afc_tb_case.svh"
`include "tb/afc_tb_tests.svh"

// TEST SELECT

initial begin : main
    string test;
    int unsigned seed;

    if (!$value$plusargs("test=%s", test))
        test = "workload";
    if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));

    case (test)
        "workload": test_case_run("workload", 1'b1);
        "converge": test_case_run("converge", 1'b0);
        "errors": test_case_run("errors", 1'b0);
        "bist": test_case_run("bist_mid", 1'b0);
        "limits": test_case_run("limits", 1'b0);
        "small_taps": test_case_run("small_taps", 1'b0);
        "resets": test_resets();
        "backpressure": test_backpressure();
        "tap": test_tap();
        "bist_traffic": test_bist_traffic();
        "bist_fault": test_bist_fault();
        "bist_edges": test_bist_edges();
        default: fail($sformatf("unknown test %s", test));
    endcase

    pass();
end

endmodule
