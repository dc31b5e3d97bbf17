// AXI4-LITE MASTER

bit axil_busy = 1'b0;
int axil_waiting = 0;
int axil_response_delay = 0;   // aclk cycles that bready and rready are held low

task automatic axil_lock();
    axil_waiting++;
    while (axil_busy)
        aclk_tick();
    axil_busy = 1'b1;
    axil_waiting--;
endtask

task automatic axil_unlock();
    axil_busy = 1'b0;
endtask

// order: 0 address and data together, 1 address first, 2 data first
task automatic axil_write_raw(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input int order,
                              output longint done_cycle);
    bit address_done;
    bit data_done;
    int guard;
    int hold;

    address_done = 1'b0;
    data_done = 1'b0;
    awaddr <= addr;
    wdata <= data;
    wstrb <= strb;
    awvalid <= (order != 2);
    wvalid <= (order != 1);
    guard = 0;
    while (!(address_done && data_done)) begin
        aclk_tick();
        if (awvalid && s_awready) begin
            address_done = 1'b1;
            awvalid <= 1'b0;
            done_cycle = cycle;
        end
        if (wvalid && s_wready) begin
            data_done = 1'b1;
            wvalid <= 1'b0;
            done_cycle = cycle;
        end
        if (order == 1 && address_done && !data_done)
            wvalid <= 1'b1;
        if (order == 2 && data_done && !address_done)
            awvalid <= 1'b1;
        guard++;
        if (guard > 200)
            fail($sformatf("AXI write 0x%03h not accepted", addr));
    end

    // response, with optional back-pressure on bready
    hold = axil_response_delay;
    bready <= (hold == 0);
    guard = 0;
    forever begin
        aclk_tick();
        if (s_bvalid && bready)
            break;
        if (s_bvalid && hold > 0) begin
            hold--;
            if (hold == 0)
                bready <= 1'b1;
        end
        guard++;
        if (guard > 200)
            fail($sformatf("AXI write 0x%03h got no response", addr));
    end
    if (s_bresp !== 2'b00)
        fail($sformatf("AXI write 0x%03h s_bresp %0d", addr, s_bresp));
    bready <= 1'b0;
endtask

task automatic axil_read_raw(input logic [11:0] addr, output logic [31:0] data,
                             output longint accept_cycle);
    int guard;
    int hold;
    logic [31:0] first_data;
    bit seen;

    araddr <= addr;
    arvalid <= 1'b1;
    guard = 0;
    forever begin
        aclk_tick();
        if (arvalid && s_arready)
            break;
        guard++;
        if (guard > 200)
            fail($sformatf("AXI read 0x%03h not accepted", addr));
    end
    accept_cycle = cycle;
    arvalid <= 1'b0;

    hold = axil_response_delay;
    rready <= (hold == 0);
    guard = 0;
    seen = 1'b0;
    forever begin
        aclk_tick();
        if (s_rvalid && !seen) begin
            first_data = s_rdata;
            seen = 1'b1;
        end
        if (s_rvalid && s_rdata !== first_data)
            fail($sformatf("AXI read 0x%03h s_rdata changed while rready was low", addr));
        if (s_rvalid && rready)
            break;
        if (s_rvalid && hold > 0) begin
            hold--;
            if (hold == 0)
                rready <= 1'b1;
        end
        guard++;
        if (guard > 200)
            fail($sformatf("AXI read 0x%03h got no data", addr));
    end
    data = s_rdata;
    if (s_rresp !== 2'b00)
        fail($sformatf("AXI read 0x%03h s_rresp %0d", addr, s_rresp));
    rready <= 1'b0;
endtask

task automatic axil_write(input logic [11:0] addr, input logic [31:0] data,
                          input logic [3:0] strb = 4'hF, input int order = 0);
    longint done_cycle;
    axil_lock();
    axil_write_raw(addr, data, strb, order, done_cycle);
    axil_unlock();
endtask

task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    longint accept_cycle;
    axil_lock();
    axil_read_raw(addr, data, accept_cycle);
    axil_unlock();
endtask

task automatic axil_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    axil_read(addr, data);
    if (data !== value)
        fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, addr, data, value));
endtask

// Drop every master signal, as a master must while axil_rst_n is low.
task automatic axil_idle();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b0;
    rready <= 1'b0;
endtask
