`timescale 1ns/1ps
// Shift of a pseudo-random pattern through every scan chain of a gate-level netlist at once.
module scan_shift_tb;

    localparam CHAINS = 16;
    localparam EXTRA = 64;              // bits shifted beyond the longest chain
    localparam MAX_BITS = 16384;
    localparam HALF = 5.0;              // 100 MHz shift clock

    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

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

    // The resets stay released and the TAP is held in reset, so only the chains move.
    corvallis_afc dut (
        .clk(clk),
        .aclk(aclk),
        .tck(1'b0),
        .rst_n(1'b1),
        .axil_rst_n(1'b1),
        .trst_n(1'b0),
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
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(1'b1),
        .test_mode(1'b1)
    );

    // CHAIN LIST
    integer length [0:CHAINS-1];
    integer parity [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg [MAX_BITS-1:0] pattern [0:CHAINS-1];

    reg [8*1024-1:0] chain_list;
    integer file;
    integer index;
    integer flops;
    integer inversion;
    integer chain;
    integer cycle;
    integer bits;
    integer longest;
    integer seed;
    integer failures;
    reg [31:0] draw;
    reg expected;

    initial begin
        failures = 0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        if (!$value$plusargs("chains=%s", chain_list)) begin
            $display("SCAN SHIFT FAIL no +chains= list");
            $finish;
        end
        file = $fopen(chain_list, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL cannot open %0s", chain_list);
            $finish;
        end
        while ($fscanf(file, "%d %d %d\n", index, flops, inversion) == 3) begin
            if (index < 0 || index >= CHAINS || length[index] != 0 || flops < 1 || flops > MAX_BITS - EXTRA) begin
                $display("SCAN SHIFT FAIL bad chain entry %0d length %0d", index, flops);
                $finish;
            end
            length[index] = flops;
            parity[index] = inversion;
            if (flops > longest)
                longest = flops;
        end
        $fclose(file);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0) begin
                $display("SCAN SHIFT FAIL chain %0d missing from the list", chain);
                $finish;
            end
        end

        // PATTERN
        // The top bits of $random are taken, because its lowest bit only alternates.
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        bits = longest + EXTRA;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (cycle = 0; cycle < bits; cycle = cycle + 1) begin
                draw = $random(seed);
                pattern[chain][cycle] = draw[30];
            end
        end

        // SHIFT
        // A bit applied in cycle c is captured on that cycle's rising edge and reaches scan_out after the
        // chain's length in edges, so it is sampled just before rising edge c + length.
        for (cycle = 0; cycle < bits; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[chain][cycle];
            #(HALF - 1.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern[chain][cycle - length[chain]] ^ parity[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= 3)
                            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                    end
                end
            end
            #1.0;
            clk = 1'b1;
            aclk = 1'b1;
            #HALF;
            clk = 1'b0;
            aclk = 1'b0;
        end

        // RESULT
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN chain %0d length %0d parity %0d: %0d bits compared, %0d mismatches", chain,
                     length[chain], parity[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] < EXTRA)
                failures = failures + 1;
        end
        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL %0d chains", failures);
        $finish;
    end

endmodule
