`timescale 1ns/1ps
// Four-state check that no control output is unknown once the resets have acted.
module xcheck_tb;

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg axil_rst_n = 1'b0;
    reg trst_n = 1'b0;

    always #0.5086265 clk = ~clk;

    always @(posedge clk)
        aclk <= ~aclk;

    always #10 tck = ~tck;

    wire        s_axis_pilot_tready;
    wire        s_axis_sample_tready;
    wire [255:0] m_axis_derot_tdata;
    wire        m_axis_derot_tvalid;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire        tdo;
    wire        tdo_en;
    wire [15:0] scan_out;

    corvallis_afc dut (
        .clk(clk),
        .aclk(aclk),
        .tck(tck),
        .rst_n(rst_n),
        .axil_rst_n(axil_rst_n),
        .trst_n(trst_n),
        .s_axis_pilot_tdata(128'd0),
        .s_axis_pilot_tuser(12'd0),
        .s_axis_pilot_tlast(1'b0),
        .s_axis_pilot_tvalid(1'b0),
        .s_axis_pilot_tready(s_axis_pilot_tready),
        .s_axis_sample_tdata(128'd0),
        .s_axis_sample_tvalid(1'b0),
        .s_axis_sample_tready(s_axis_sample_tready),
        .m_axis_derot_tdata(m_axis_derot_tdata),
        .m_axis_derot_tvalid(m_axis_derot_tvalid),
        .m_axis_derot_tready(1'b1),
        .s_axil_awaddr(12'd0),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(32'd0),
        .s_axil_wstrb(4'd0),
        .s_axil_wvalid(1'b0),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(1'b1),
        .s_axil_araddr(12'd0),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(1'b1),
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(tdo),
        .tdo_en(tdo_en),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    wire [10:0] control = {
        s_axis_pilot_tready,
        s_axis_sample_tready,
        m_axis_derot_tvalid,
        s_axil_awready,
        s_axil_wready,
        s_axil_bvalid,
        s_axil_arready,
        s_axil_rvalid,
        tdo_en,
        ^s_axil_bresp,
        ^s_axil_rresp
    };

    integer cycle;
    integer errors = 0;

    initial begin
        #40;
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        trst_n = 1'b1;

        // Outputs are judged from 16 clk cycles after release on
        repeat (16) @(posedge clk);

        for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
            @(negedge clk);
            if (^control === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("XCHECK unknown control output at cycle %0d: %b", cycle, control);
            end
            if (^scan_out === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("XCHECK unknown scan_out at cycle %0d", cycle);
            end
        end

        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d unknown samples", errors);
        $finish;
    end

endmodule
