`timescale 1ns/1ps

module mbist_order_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg start_req = 1'b0;

    always #0.5 clk = ~clk;

    wire          active;
    wire          running;
    wire          done;
    wire          pass;
    wire [9:0]    fail;
    wire          m_ce;
    wire          m_we;
    wire [7:0]    m_addr;
    wire [127:0]  m_wdata;
    wire [1151:0] m_rdata;
    wire          p_ce;
    wire          p_we;
    wire [5:0]    p_addr;
    wire [27:0]   p_wdata;
    wire [27:0]   p_rdata;

    afc_mbist u_mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start_req (start_req),
        .active    (active),
        .running   (running),
        .done      (done),
        .pass      (pass),
        .fail      (fail),
        .m_ce      (m_ce),
        .m_we      (m_we),
        .m_addr    (m_addr),
        .m_wdata   (m_wdata),
        .m_rdata   (m_rdata),
        .p_ce      (p_ce),
        .p_we      (p_we),
        .p_addr    (p_addr),
        .p_wdata   (p_wdata),
        .p_rdata   (p_rdata)
    );

    // MACROS

    genvar index;
    generate
        for (index = 0; index < 9; index = index + 1) begin : g_macro
            fakeram_256x128 ram (
                .rd_out  (m_rdata[128*index +: 128]),
                .addr_in (m_addr),
                .we_in   (m_we),
                .wd_in   (m_wdata),
                .clk     (clk),
                .ce_in   (m_ce)
            );
        end
    endgenerate

    fakeram7_64x28 power_profile (
        .rd_out  (p_rdata),
        .addr_in (p_addr),
        .we_in   (p_we),
        .wd_in   (p_wdata),
        .clk     (clk),
        .ce_in   (p_ce)
    );

    // ORDER MONITOR
    // The TAP samples done, passed, running and the fail flags on tck with no synchronizer, so the others may
    // only change at an edge E when done is 0 after E-2, E-1, E and E+1. Each sample is taken at the falling
    // edge, after the rising edge's updates.
    reg  [11:0] others [0:2];
    reg         done_seen [0:3];
    integer     samples = 0;
    integer     errors = 0;
    integer     rises = 0;
    integer     falls = 0;

    always @(negedge clk) begin
        others[2] <= others[1];
        others[1] <= others[0];
        others[0] <= {fail, running, pass};
        done_seen[3] <= done_seen[2];
        done_seen[2] <= done_seen[1];
        done_seen[1] <= done_seen[0];
        done_seen[0] <= done;
        samples <= samples + 1;
        if (samples >= 4 && rst_n) begin
            if (done && !done_seen[0])
                rises = rises + 1;
            if (!done && done_seen[0])
                falls = falls + 1;
            if (others[0] !== others[1] && (done_seen[2] || done_seen[1] || done_seen[0] || done)) begin
                $display("MBIST ORDER FAIL: status bits changed at t=%0t ns with done %b %b %b %b around it",
                    $time - 1, done_seen[2], done_seen[1], done_seen[0], done);
                errors = errors + 1;
            end
        end
    end

    // SEQUENCE
    task run_bist(input integer number);
        integer cycles;
        begin
            @(posedge clk);
            start_req <= 1'b1;
            cycles = 0;
            while (done) begin
                @(posedge clk);
                cycles = cycles + 1;
                if (cycles > 100) begin
                    $display("MBIST ORDER FAIL: run %0d did not clear done", number);
                    $finish;
                end
            end
            while (!done) begin
                @(posedge clk);
                cycles = cycles + 1;
                if (cycles > 60000) begin
                    $display("MBIST ORDER FAIL: run %0d not done after %0d cycles", number, cycles);
                    $finish;
                end
            end
            repeat (10) @(posedge clk);
            $display("run %0d: done after %0d cycles, passed %b, fail flags %b", number, cycles, pass, fail);
            start_req <= 1'b0;
            repeat (10) @(posedge clk);
        end
    endtask

    reg [9:0] expected_fail;

    initial begin
        expected_fail = 10'd0;
        if (!$value$plusargs("expected_fail=%b", expected_fail))
            expected_fail = 10'd0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        run_bist(1);
        run_bist(2);
        repeat (10) @(posedge clk);
        if (fail !== expected_fail || pass !== (expected_fail == 10'd0)) begin
            $display("MBIST ORDER FAIL: passed %b and fail flags %b, expected fail flags %b", pass, fail,
                expected_fail);
            errors = errors + 1;
        end
        if (rises != 2 || falls != 1) begin
            $display("MBIST ORDER FAIL: done rose %0d times and fell %0d times, not 2 and 1", rises, falls);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("MBIST ORDER PASS");
        $finish;
    end

endmodule
