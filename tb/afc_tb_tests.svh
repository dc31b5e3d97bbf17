// FIRST TRANSFER AFTER A RESET

// Counts edges of one domain from the release and returns the edge of the first handshake.
task automatic first_pilot_edge(output int edge_number);
    edge_number = 0;
    while (edge_number < 40) begin
        clk_tick();
        edge_number++;
        if (pilot_tvalid && s_pilot_tready) begin
            pilot_tvalid <= 1'b0;
            pilot_tlast <= 1'b0;
            return;
        end
    end
endtask

task automatic first_sample_edge(output int edge_number);
    edge_number = 0;
    while (edge_number < 40) begin
        clk_tick();
        edge_number++;
        if (sample_tvalid && s_sample_tready)
            return;
    end
endtask

task automatic first_axil_edges(output int read_edge, output int write_edge);
    int edge_number;
    bit read_done;
    bit write_done;
    read_edge = 0;
    write_edge = 0;
    edge_number = 0;
    while (edge_number < 40 && (read_edge == 0 || write_edge == 0)) begin
        aclk_tick();
        edge_number++;
        if (arvalid && s_arready) begin
            read_edge = edge_number;
            arvalid <= 1'b0;
        end
        if (awvalid && s_awready && wvalid && s_wready) begin
            write_edge = edge_number;
            awvalid <= 1'b0;
            wvalid <= 1'b0;
        end else if ((awvalid && s_awready) != (wvalid && s_wready)) begin
            fail("write address and data split right after axil_rst_n");
        end
    end
    rready <= 1'b1;
    bready <= 1'b1;
    read_done = 1'b0;
    write_done = 1'b0;
    edge_number = 0;
    while (!(read_done && write_done)) begin
        aclk_tick();
        if (s_rvalid && rready) begin
            read_done = 1'b1;
            rready <= 1'b0;
            if (s_rdata !== reg_table[0].reset)
                fail($sformatf("first read after axil_rst_n returned 0x%08h", s_rdata));
        end
        if (s_bvalid && bready) begin
            write_done = 1'b1;
            bready <= 1'b0;
        end
        edge_number++;
        if (edge_number > 40)
            fail("no response to the first accesses after axil_rst_n");
    end
endtask

// Offers a one-beat symbol and a sample beat, or an AXI4-Lite read and write, before the
// release and checks that each is taken on exactly the given edge of its domain.
task automatic release_and_check(input bit clk_domain, input realtime release_ns, input string what,
                                 input int first_edge = 5);
    int pilot_edge;
    int sample_edge;
    int read_edge;
    int write_edge;

    if (clk_domain) begin
        pilot_tdata <= random_beat();
        pilot_tuser <= 12'h000;
        pilot_tlast <= 1'b1;
        pilot_tvalid <= 1'b1;
        sample_mode = 2;
        sample_gap = 0;
    end else begin
        araddr <= REG_ID;
        arvalid <= 1'b1;
        awaddr <= REG_WINDOW_HALF;
        wdata <= 32'h5;
        wstrb <= 4'hF;
        awvalid <= 1'b1;
        wvalid <= 1'b1;
    end
    if (release_ns > $realtime)
        #(release_ns - $realtime);
    if (clk_domain) begin
        rst_n = 1'b1;
        fork
            first_pilot_edge(pilot_edge);
            first_sample_edge(sample_edge);
        join
        pilot_tvalid <= 1'b0;
        pilot_tlast <= 1'b0;
        sample_mode = 1;
        if (pilot_edge != first_edge || sample_edge != first_edge)
            fail($sformatf("%s: first pilot beat on clk edge %0d, sample beat on %0d, expected %0d", what,
                           pilot_edge, sample_edge, first_edge));
    end else begin
        axil_rst_n = 1'b1;
        first_axil_edges(read_edge, write_edge);
        if (read_edge != first_edge || write_edge != first_edge)
            fail($sformatf("%s: first read on aclk edge %0d, write on %0d, expected %0d", what, read_edge,
                           write_edge, first_edge));
    end
endtask

// Places the bench a given time after a clk rising edge that is (aligned) or is not an aclk
// rising edge.
task automatic align_to_clk(input bit aligned, input real offset_ns);
    clk_tick();
    while (aclk != aligned)
        clk_tick();
    if (offset_ns > 0.001)
        #(offset_ns - 0.001);
endtask

// RESETS

task automatic check_rw_at_reset(input string what);
    for (int i = 1; i <= 12; i++)
        axil_expect(reg_table[i].addr, reg_table[i].reset, what);
endtask

task automatic read_state(output logic [31:0] values [4]);
    axil_read(REG_PAIR_COUNT, values[0]);
    axil_read(REG_FREQ0, values[1]);
    axil_read(REG_FREQ1, values[2]);
    axil_read(REG_SYMBOL_COUNT, values[3]);
endtask

task automatic offer_pilot_stream();
    pilot_tdata <= random_beat();
    pilot_tuser <= 12'h010;
    pilot_tlast <= 1'b0;
    pilot_tvalid <= 1'b1;
endtask

// All three asserted on one edge, each released after exactly its minimum length.
task automatic reset_all_minimum(input string what, input bit align);
    realtime asserted;
    if (align)
        align_to_clk(1'b1, 0.2);
    asserted = $realtime;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    trst_n = 1'b0;
    axil_idle();
    derot_restart();
    pilot_restart();
    fork
        begin
            #20.0 trst_n = 1'b1;
        end
        release_and_check(1'b1, asserted + 4 * period_ns, {what, ", rst_n"});
        release_and_check(1'b0, asserted + 8 * period_ns, {what, ", axil_rst_n"});
    join
    tap_check_enable = 1'b1;
endtask

// With the synchronizers bypassed nothing holds a port closed after its reset, so the first
// transfer is taken on the first edge. test_mode is lowered only once the synchronizers have
// filled, because it switches the core reset back to them.
task automatic reset_in_test_mode();
    realtime asserted;
    test_mode = 1'b1;
    align_to_clk(1'b1, 0.2);
    asserted = $realtime;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    axil_idle();
    derot_process(1'b1);
    derot_restart();
    pilot_restart();
    fork
        release_and_check(1'b1, asserted + 4 * period_ns, "test_mode, rst_n", 1);
        release_and_check(1'b0, asserted + 8 * period_ns, "test_mode, axil_rst_n", 1);
    join
    axil_expect(REG_SYMBOL_COUNT, 32'h0001_0000, "one-beat symbol after rst_n in test_mode");
    axil_expect(REG_WINDOW_HALF, 32'h5, "first write after axil_rst_n in test_mode");
    wait_cycles(16);
    test_mode = 1'b0;
    wait_cycles(16);
    axil_expect(REG_SYMBOL_COUNT, 32'h0001_0000, "SYMBOL_COUNT after test_mode falls");
endtask

task automatic test_resets();
    logic [31:0] earlier [4];
    logic [31:0] later [4];
    real offsets [3];
    realtime asserted;
    longint started;

    load_sine_table();
    load_case("workload");

    // power-up
    #0.1;
    poll_restart();
    reset_all_minimum("power-up", 1'b0);
    x_check_enable = 1'b1;
    axil_expect(REG_SYMBOL_COUNT, 32'h0001_0000, "one-beat symbol after power-up");
    axil_expect(REG_WINDOW_HALF, 32'h5, "write in the first cycle after power-up");
    axil_write(REG_WINDOW_HALF, reg_table[4].reset);

    // traffic up to the first pair
    pilot_restart();
    expect_words();
    latency_fixed_check = 1'b1;
    write_case_config();
    sample_mode = 1;
    poller_start();
    fork
        run_stim();
    join_none
    started = cycle;
    while (pairs_checked < 1) begin
        clk_tick();
        if (cycle - started > 400000)
            fail("resets: first pair not seen");
    end
    stop_stim();
    poller_stop();
    derot_freeze();
    read_state(earlier);
    offer_pilot_stream();

    // axil_rst_n alone, in each part of a transfer and at each aclk/clk phase
    axil_lock();
    for (int variant = 0; variant < 4; variant++) begin
        case (variant)
            0: begin
                align_to_clk(1'b1, 0.0);
                awaddr <= REG_ITERATIONS;
                wdata <= 32'h9;
                wstrb <= 4'hF;
                awvalid <= 1'b1;
                wvalid <= 1'b1;
                aclk_tick();
                #0.003;
            end
            1: begin
                align_to_clk(1'b1, 0.0);
                araddr <= REG_FREQ0;
                arvalid <= 1'b1;
                do
                    aclk_tick();
                while (!s_arready);
                arvalid <= 1'b0;
                aclk_tick();
                align_to_clk(1'b0, 0.003);
            end
            2: begin
                align_to_clk(1'b1, 0.0);
                awaddr <= REG_LEAK_SHIFT;
                wdata <= 32'h7;
                wstrb <= 4'hF;
                awvalid <= 1'b1;
                wvalid <= 1'b1;
                do
                    aclk_tick();
                while (!(s_awready && s_wready));
                awvalid <= 1'b0;
                wvalid <= 1'b0;
                aclk_tick();
                #(period_ns * 0.5);
            end
            default: begin
                align_to_clk(1'b0, period_ns - 0.003);
            end
        endcase
        asserted = $realtime;
        axil_rst_n = 1'b0;
        axil_idle();
        #(period_ns * 0.5);
        if (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0)
            fail($sformatf("axil_rst_n variant %0d: AXI4-Lite ready/valid still high", variant));
        release_and_check(1'b0, asserted + 8 * period_ns, $sformatf("axil_rst_n variant %0d", variant));
    end
    axil_unlock();

    // RW back at reset, clk domain state kept
    axil_write(REG_WINDOW_HALF, reg_table[4].reset);
    check_rw_at_reset("RW register after axil_rst_n");
    read_state(later);
    for (int i = 0; i < 3; i++)
        if (later[i] !== earlier[i])
            fail($sformatf("axil_rst_n changed a clk domain register: 0x%08h to 0x%08h", earlier[i], later[i]));

    // trst_n alone in the middle of a BYPASS scan
    tap_instruction(IR_BYPASS);
    begin
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b1, out);
    end
    #3.0 trst_n = 1'b0;
    #20.0 trst_n = 1'b1;
    tap_check_idcode("after trst_n alone");
    read_state(later);
    for (int i = 0; i < 3; i++)
        if (later[i] !== earlier[i])
            fail("trst_n changed a clk domain register");
    axil_expect(REG_ITERATIONS, reg_table[2].reset, "RW register over trst_n");

    // rst_n alone while a pilot beat is offered, at three phases
    offsets = '{0.003, period_ns * 0.5, period_ns - 0.003};
    axil_write(REG_ITERATIONS, 32'h7);
    for (int variant = 0; variant < 3; variant++) begin
        offer_pilot_stream();
        align_to_clk(variant == 1, offsets[variant]);
        asserted = $realtime;
        rst_n = 1'b0;
        derot_process(1'b1);
        derot_restart();
        pilot_restart();
        #(period_ns * 0.3);
        if (pilot_tready !== 1'b0 || sample_tready !== 1'b0 || derot_tvalid !== 1'b0)
            fail($sformatf("rst_n variant %0d: clk domain ready/valid still high", variant));
        if (variant == 2) begin
            axil_expect(REG_FREQ0, 32'h0, "FREQ0 read while rst_n is low");
            axil_expect(REG_PAIR_COUNT, 32'h0, "PAIR_COUNT read while rst_n is low");
            axil_write(REG_ITERATIONS, 32'h9);
            release_and_check(1'b1, $realtime + 0.4, "rst_n held long");
        end else begin
            release_and_check(1'b1, asserted + 4 * period_ns, $sformatf("rst_n variant %0d", variant));
        end
        if (variant == 0) begin
            axil_expect(REG_ITERATIONS, 32'h7, "RW register over rst_n");
            for (int i = 13; i < REG_TOTAL; i++)
                if (reg_table[i].addr != REG_SYMBOL_COUNT)
                    axil_expect(reg_table[i].addr, reg_table[i].reset, "RO register after rst_n");
            axil_expect(REG_SYMBOL_COUNT, 32'h0001_0000, "SYMBOL_COUNT after rst_n and a one-beat symbol");
        end
    end
    axil_expect(REG_ITERATIONS, 32'h9, "RW write while rst_n was low");

    // test_mode bypass of the reset synchronizers
    reset_in_test_mode();

    // all together, then checked traffic
    reset_all_minimum("all together", 1'b1);
    tap_check_idcode("after all resets");
    axil_write(REG_WINDOW_HALF, reg_table[4].reset);
    check_rw_at_reset("RW register after all resets");

    pilot_restart();
    poll_restart();
    expect_words();
    write_case_config();
    poller_start();
    fork
        run_stim();
    join_none
    started = cycle;
    while (pairs_checked < 1) begin
        clk_tick();
        if (cycle - started > 400000)
            fail("resets: pair after the resets not seen");
    end
    stop_stim();
    sample_drain();
    poller_stop();
    poll_once();
    derot_process(1'b1);
    derot_report();
    print_figures();
endtask

// BACK-PRESSURE

task automatic test_backpressure();
    longint accepts;
    longint mark;

    load_sine_table();
    reset_all();
    derot_restart();
    latency_fixed_check = 1'b0;
    sample_mode = 2;
    derot_tready <= 1'b1;
    wait_cycles(200);

    // random, one cycle in two
    repeat (1500) begin
        clk_tick();
        derot_tready <= $urandom_range(1, 0);
    end

    // long stalls from every phase of the input spacing
    for (int phase = 0; phase < 4; phase++) begin
        derot_tready <= 1'b1;
        wait_cycles(40);
        mark = last_sample_accept;
        while (last_sample_accept == mark)
            clk_tick();
        repeat (phase)
            clk_tick();
        derot_tready <= 1'b0;
        wait_cycles(48);
        accepts = sample_accepts;
        wait_cycles(16);
        if (sample_accepts != accepts)
            fail($sformatf("sample port kept accepting during a long stall (phase %0d)", phase));
        derot_tready <= 1'b1;
        wait_cycles(40);
    end

    // bursts of stalls of random length
    repeat (200) begin
        derot_tready <= 1'b0;
        wait_cycles($urandom_range(30, 1));
        derot_tready <= 1'b1;
        wait_cycles($urandom_range(10, 1));
    end

    if (output_beats < 500)
        fail($sformatf("only %0d beats went through", output_beats));
    sample_drain();
    derot_process(1'b1);
    if (pending_beats.size() != 0)
        fail("derotated beats left unchecked");
    $display("%0d sample beats checked", output_beats);
    print_figures();
endtask

// TAP AND REGISTER FILE

task automatic check_register_file();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [11:0] unmapped [6];

    foreach (reg_table[i])
        axil_expect(reg_table[i].addr, reg_table[i].reset, {"reset value of ", reg_table[i].name});

    // RW registers with byte masks
    for (int i = 1; i <= 12; i++) begin
        axil_write(reg_table[i].addr, 32'hFFFF_FFFF);
        axil_expect(reg_table[i].addr, reg_table[i].mask, {"all ones to ", reg_table[i].name});
        for (int b = 0; b < 4; b++) begin
            pattern = 32'hA55A_C33C ^ (32'h1111_1111 * (b + 1));
            axil_write(reg_table[i].addr, pattern, 4'b0001 << b);
            expected = reg_table[i].mask;
            expected[8 * b +: 8] = pattern[8 * b +: 8] & reg_table[i].mask[8 * b +: 8];
            axil_expect(reg_table[i].addr, expected, $sformatf("%s with wstrb %b", reg_table[i].name, 4'b0001 << b));
            axil_write(reg_table[i].addr, 32'hFFFF_FFFF);
        end
        axil_write(reg_table[i].addr, 32'h0);
        axil_expect(reg_table[i].addr, 32'h0, {"zero to ", reg_table[i].name});
        axil_write(reg_table[i].addr, reg_table[i].reset);
    end

    // RO registers ignore writes
    for (int i = 13; i < REG_TOTAL; i++) begin
        axil_write(reg_table[i].addr, 32'hFFFF_FFFF);
        axil_expect(reg_table[i].addr, reg_table[i].reset, {"write to RO ", reg_table[i].name});
    end
    axil_write(REG_ID, 32'h0);
    axil_expect(REG_ID, reg_table[0].reset, "write to ID");

    // unmapped addresses
    unmapped = '{12'h034, 12'h03C, 12'h068, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
        axil_write(unmapped[i], 32'hFFFF_FFFF);
        axil_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    foreach (reg_table[i])
        axil_expect(reg_table[i].addr, reg_table[i].reset, {"after unmapped writes, ", reg_table[i].name});

    // address and data in either order
    for (int order = 0; order < 3; order++) begin
        axil_write(REG_POWER_THRESHOLD, 32'h1357_9BD0 + order, 4'hF, order);
        axil_expect(REG_POWER_THRESHOLD, 32'h1357_9BD0 + order, $sformatf("write order %0d", order));
    end

    // data ahead of its address leaves the register written last alone
    axil_write(REG_LOOP_GAIN, 32'h0000_0305, 4'hF, 0);
    axil_write(REG_POWER_THRESHOLD, 32'h0000_0A0A, 4'hF, 2);
    axil_expect(REG_LOOP_GAIN, 32'h0000_0305, "register written before a data-first write");
    axil_expect(REG_POWER_THRESHOLD, 32'h0000_0A0A, "data-first write");

    // back-pressure on bready and rready
    axil_response_delay = 5;
    axil_write(REG_TAP_STEP, 32'h0000_1234);
    axil_expect(REG_TAP_STEP, 32'h0000_1234, "read with rready held low");
    axil_write(REG_PAIR_TIMEOUT, 32'h0001_2345, 4'hF, 1);
    axil_expect(REG_PAIR_TIMEOUT, 32'h0001_2345, "write with bready held low");
    axil_response_delay = 0;

    same_edge_check();

    for (int i = 1; i <= 12; i++)
        axil_write(reg_table[i].addr, reg_table[i].reset);
endtask

// The read offset is stepped until the write and the read are accepted on one aclk edge.
task automatic same_edge_check();
    logic [31:0] data;
    longint write_cycle;
    longint read_cycle;
    bit checked;

    checked = 1'b0;
    for (int delay = 0; delay < 4 && !checked; delay++) begin
        axil_write(REG_POWER_THRESHOLD, 32'h0BAD_0000 + delay);
        axil_lock();
        fork
            axil_write_raw(REG_POWER_THRESHOLD, 32'h600D_0000 + delay, 4'hF, 0, write_cycle);
            begin
                repeat (delay)
                    aclk_tick();
                axil_read_raw(REG_POWER_THRESHOLD, data, read_cycle);
            end
        join
        axil_unlock();
        if (write_cycle == read_cycle) begin
            checked = 1'b1;
            if (data !== 32'h0BAD_0000 + delay)
                fail($sformatf("read on the write's edge returned 0x%08h, not the old value", data));
        end
    end
    if (!checked)
        fail("no read and write of one register were accepted on the same edge");
endtask

task automatic check_tap();
    logic [3:0] captured;
    logic [12:0] status;
    logic captured_bit;
    logic [3:0] unknown [12];

    // after trst_n
    tap_reset_by_trst();
    tap_check_idcode("after trst_n");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("by instruction");

    tap_instruction(IR_BYPASS);
    tap_check_bypass("1111");
    unknown = '{4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
                4'b1100, 4'b1101, 4'b1110};
    foreach (unknown[i]) begin
        tap_instruction(unknown[i]);
        tap_check_bypass($sformatf("%b", unknown[i]));
    end

    // five tms-high cycles
    tap_reset_by_tms();
    tap_check_idcode("after five tms-high cycles");

    // Pause-IR and Pause-DR in the middle of scans
    tap_instruction(IR_BYPASS);
    tap_scan_ir_paused(IR_IDCODE, captured);
    if (captured !== 4'b0001)
        fail($sformatf("Capture-IR gave %b in a paused scan", captured));
    begin
        logic [63:0] out;
        tap_scan_dr_paused(64'h0, 32, out);
        if (out[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE read 0x%08h in a paused scan", out[31:0]));
        tap_scan_ir_paused(IR_BYPASS, captured);
        tap_scan_dr_paused(64'h0000_0000_0000_6C5A, 17, out);
        if (out[0] !== 1'b0 || out[16:1] !== 16'h6C5A)
            fail($sformatf("BYPASS shifted out %b in a paused scan", out[16:0]));
    end

    // Capture to Exit1 shifts nothing, so Update-IR loads the captured 0001
    tap_walk(16'b011011, 6);
    tap_check_idcode("after an IR scan of no bits");
    tap_walk(16'b01101, 5);
    tap_check_idcode("after a DR scan of no bits");

    tap_instruction(IR_BYPASS);
    tap_reset_by_trst();
    tap_check_idcode("after trst_n from BYPASS");

    // MBIST registers before any BIST
    tap_read_mbist_status(status);
    if (status !== 13'h0)
        fail($sformatf("MBIST_STATUS 0x%04h before BIST", status));
    tap_instruction(IR_MBIST_START);
    begin
        logic [63:0] out;
        tap_scan_dr(64'h0, 1, out);
        if (out[0] !== 1'b0)
            fail("MBIST_START captured 1 before any request");
    end
endtask

task automatic pilot_send_beat(input logic [11:0] user, input logic last);
    int guard;
    pilot_tdata <= random_beat();
    pilot_tuser <= user;
    pilot_tlast <= last;
    pilot_tvalid <= 1'b1;
    guard = 0;
    do begin
        clk_tick();
        guard++;
        if (guard > 1000)
            fail("pilot beat not accepted");
    end while (!s_pilot_tready);
    pilot_tvalid <= 1'b0;
    pilot_tlast <= 1'b0;
endtask

task automatic test_tap();
    logic [12:0] status;
    logic captured;
    longint started;

    load_sine_table();
    reset_all();
    derot_restart();
    poll_restart();
    expect_total = 0;

    check_register_file();
    check_tap();

    // one checked BIST run with samples flowing
    sample_mode = 1;
    poller_start();
    bist_run_checked();
    axil_expect(REG_STATUS, 32'h6, "STATUS after BIST");

    // trst_n during BIST does not stop it but clears the start bit
    tap_write_mbist_start(1'b1, captured);
    started = cycle;
    while (!last_status[0]) begin
        clk_tick();
        if (cycle - started > 2000)
            fail("second BIST did not start");
    end
    tap_reset_by_trst();
    while (!(last_status[1] && !last_status[0])) begin
        clk_tick();
        if (cycle - started > 60000)
            fail("BIST stopped by trst_n");
    end
    if (!last_status[2])
        fail("second BIST did not pass");
    tap_instruction(IR_MBIST_START);
    begin
        logic [63:0] out;
        tap_scan_dr(64'h0, 1, out);
        if (out[0] !== 1'b0)
            fail("MBIST_START not cleared by trst_n");
    end

    // a request while BIST runs is ignored
    tap_write_mbist_start(1'b1, captured);
    started = cycle;
    while (!last_status[0]) begin
        clk_tick();
        if (cycle - started > 2000)
            fail("third BIST did not start");
    end
    tap_write_mbist_start(1'b0, captured);
    tap_write_mbist_start(1'b1, captured);
    while (!(last_status[1] && !last_status[0])) begin
        clk_tick();
        if (cycle - started > 60000)
            fail("third BIST not done");
    end
    wait_cycles(3000);
    if (last_status[0])
        fail("a start request made while BIST ran was not ignored");
    tap_read_mbist_status(status);
    if (status !== 13'b0000000000_011)
        fail($sformatf("MBIST_STATUS 0x%04h after the third BIST", status));

    sample_drain();
    poller_stop();
    derot_process(1'b1);
    print_figures();
endtask

// BIST STARTED UNDER PILOT TRAFFIC

// STATUS is read back to back while the TAP starts BIST under a pilot stream. The reads start
// at a set aclk phase and the start request at a set tck cycle, so that over the trials a read
// lands on each edge next to the start. The trial ends with MBIST_START cleared and rst_n,
// which stops BIST.
task automatic bist_start_trial(input int trial, input int read_delay, input int tck_delay);
    logic [31:0] status;
    logic [63:0] out;
    longint read_cycle;
    longint running_cycle;
    longint started;

    pilot_restart();
    offer_pilot_stream();
    running_cycle = -1;
    fork
        begin
            repeat (tck_delay)
                @(negedge tck);
            tap_scan_dr(64'h1, 1, out);
        end
        begin
            repeat (read_delay)
                aclk_tick();
            started = cycle;
            axil_lock();
            while (running_cycle < 0) begin
                axil_read_raw(REG_STATUS, status, read_cycle);
                if (status[0])
                    running_cycle = read_cycle;
                if (cycle - started > 3000)
                    fail($sformatf("trial %0d: BIST not running 3000 cycles after the start request", trial));
            end
            axil_unlock();
        end
    join
    wait_cycles(8);
    pilot_tvalid <= 1'b0;
    foreach (pilot_accept_cycles[i])
        if (pilot_accept_cycles[i] >= running_cycle)
            fail($sformatf("trial %0d: pilot beat accepted on edge %0d, where STATUS read BIST running",
                           trial, pilot_accept_cycles[i]));

    // rst_n away from the clk edge, where the bench's own reset check samples
    tap_scan_dr(64'h0, 1, out);
    wait_cycles(8);
    #(period_ns * 0.5);
    rst_n = 1'b0;
    wait_cycles(4);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    wait_cycles(8);
    axil_expect(REG_STATUS, 32'h0, $sformatf("trial %0d: STATUS after rst_n stopped BIST", trial));
endtask

task automatic test_bist_traffic();
    load_sine_table();
    reset_all();
    derot_restart();
    pilot_restart();
    poll_restart();
    expect_total = 0;

    // pilot beats offered on every cycle while the TAP starts BIST
    sample_mode = 1;
    poller_start();
    offer_pilot_stream();
    bist_run_checked();
    pilot_tvalid <= 1'b0;
    axil_expect(REG_STATUS, 32'h6, "STATUS after BIST");

    // the abandoned symbol ends at its own tlast, and the next beat starts a new one
    pilot_send_beat(12'h010, 1'b1);
    wait_cycles(100);
    axil_expect(REG_SYMBOL_COUNT, 32'h0001_0000, "symbol abandoned by BIST");
    pilot_send_beat(12'h024, 1'b1);
    wait_cycles(100);
    axil_expect(REG_SYMBOL_COUNT, 32'h0002_0000, "one-beat symbol after the abandoned one");
    sample_drain();
    poller_stop();
    derot_process(1'b1);
    print_figures();

    // start phases
    tap_instruction(IR_MBIST_START);
    for (int trial = 0; trial < 24; trial++)
        bist_start_trial(trial, trial % 4, trial / 4);
endtask

// BIST AGAINST STUCK CELLS

function automatic bit text_contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part)
            return 1'b1;
    return 1'b0;
endfunction

// Each macro model reads its own stuck-cell plusarg, which names the instance by part of its path.
// Pilot macro g_macro[k] raises flag k, the tap store flag 8 and the profile flag 9.
function automatic logic [9:0] stuck_macros();
    string setting;
    logic [9:0] flags;

    flags = 10'h0;
    if ($value$plusargs("fakeram_256x128_fault=%s", setting)) begin
        for (int k = 0; k < 8; k++)
            if (text_contains(setting, $sformatf("g_macro[%0d]", k)))
                flags[k] = 1'b1;
        if (text_contains(setting, "tap_store"))
            flags[8] = 1'b1;
    end
    if ($value$plusargs("fakeram7_64x28_fault=%s", setting))
        flags[9] = 1'b1;
    return flags;
endfunction

task automatic test_bist_fault();
    logic [9:0] faulty;

    faulty = stuck_macros();
    if ($countones(faulty[8:0]) != 1 || !faulty[9])
        fail("bist_fault needs a stuck cell in one 256x128 macro and one in the 64x28 macro");

    load_sine_table();
    reset_all();
    derot_restart();
    pilot_restart();
    poll_restart();
    expect_total = 0;

    sample_mode = 1;
    poller_start();
    bist_run_checked(faulty);
    axil_expect(REG_STATUS, 32'h2, "STATUS after BIST with stuck cells");

    sample_drain();
    poller_stop();
    derot_process(1'b1);
    print_figures();
endtask

// BIST STARTS AT THE EDGES OF A TRANSFER

longint ready_fall_cycle = -1;   // last edge with s_axis_pilot_tready high before a fall
logic ready_before = 1'b0;

always @(posedge clk) begin
    if (ready_before && !s_pilot_tready)
        ready_fall_cycle = cycle - 1;
    ready_before = s_pilot_tready;
end

// A fault found here is printed at once and fails the run at its end, so that a run on a
// faulty RTL reports every part.
int edge_faults = 0;
string edge_first_fault = "";

task automatic edge_fault(input string what);
    $display("bist_edges: %s", what);
    if (edge_faults == 0)
        edge_first_fault = what;
    edge_faults++;
endtask

// TRIALS

// Every trial starts from an rst_n released at the same aclk phase, so its traffic meets the same edges.
task automatic edge_core_reset();
    align_to_clk(1'b1, period_ns * 0.5);
    rst_n = 1'b0;
    wait_cycles(4);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    wait_cycles(8);
endtask

task automatic edge_trial_start();
    tap_park_start();
    edge_core_reset();
    pilot_restart();
endtask

task automatic wait_ready_fall(input longint limit, output longint fall_cycle);
    longint started;
    started = cycle;
    while (ready_fall_cycle < 0 && cycle - started < limit)
        clk_tick();
    fall_cycle = ready_fall_cycle;
endtask

task automatic wait_bist_done(input longint update_cycle, input string what);
    logic [31:0] status;
    do begin
        axil_read(REG_STATUS, status);
        if (cycle - update_cycle > 50000)
            fail($sformatf("%s: BIST not done 50000 clk cycles after the update, STATUS 0x%02h", what,
                           status[4:0]));
    end while (!status[1]);
    if (status[2:0] !== 3'b110)
        fail($sformatf("%s: STATUS 0x%02h when BIST was done, expected done and passed", what, status[4:0]));
endtask

task automatic send_case_symbol(inout int line, output longint last_cycle);
    logic [143:0] word;
    bit last;
    last = 1'b0;
    while (!last) begin
        word = case_stim[line];
        line++;
        if (word[143:140] == 4'd15)
            fail("stim.hex ended inside a symbol");
        if (word[143:141] != 3'd0)
            continue;
        pilot_tdata <= word[127:0];
        pilot_tuser <= word[139:128];
        pilot_tlast <= word[140];
        pilot_tvalid <= 1'b1;
        do
            clk_tick();
        while (!s_pilot_tready);
        last_cycle = cycle;
        last = word[140];
    end
    pilot_tvalid <= 1'b0;
    pilot_tlast <= 1'b0;
endtask

// START DELAY

// Counted from the edge before the Update-DR falling edge to the BIST start, one edge before tready falls.
task automatic measure_start_delay(output int delay);
    longint update_cycle;
    longint fall_cycle;
    edge_trial_start();
    update_cycle = cycle + 40;
    tap_update_after(update_cycle, 1'b0);
    if (!s_pilot_tready)
        fail("s_axis_pilot_tready low before the BIST start");
    ready_fall_cycle = -1;
    wait_ready_fall(2000, fall_cycle);
    if (fall_cycle < 0)
        fail("s_axis_pilot_tready still high 2000 clk cycles after the Update-DR that stores 1 in MBIST_START");
    delay = int'(fall_cycle - 1 - update_cycle);
    $display("BIST starts on clk edge %0d after the Update-DR falling edge, tready falls on the next", delay);
endtask

// UPDATE WITH TCK STOPPED

task automatic check_stopped_update(input int delay);
    logic [63:0] data;
    logic [31:0] status;
    longint update_cycle;
    longint fall_cycle;

    edge_core_reset();
    tap_instruction(IR_MBIST_START);
    tap_scan_dr(64'h0, 1, data);
    tap_park_shifted();
    update_cycle = cycle + 40;
    tap_update_after(update_cycle, 1'b1);
    if (!s_pilot_tready)
        fail("s_axis_pilot_tready low before the BIST start");
    ready_fall_cycle = -1;
    wait_ready_fall(11000, fall_cycle);

    if (fall_cycle < 0) begin
        axil_read(REG_STATUS, status);
        edge_fault($sformatf("no BIST start 11000 clk cycles after the Update-DR falling edge with tck stopped low (s_axis_pilot_tready high, STATUS 0x%02h)",
                             status[4:0]));
        tap_restart();
        ready_fall_cycle = -1;
        wait_ready_fall(2000, fall_cycle);
        if (fall_cycle < 0)
            fail("no BIST start after tck restarted in Update-DR");
        $display("BIST started once tck rose again");
        wait_bist_done(update_cycle, "tck restarted in Update-DR");
        return;
    end

    if (fall_cycle - 1 - update_cycle != delay)
        edge_fault($sformatf("with tck stopped, BIST started on edge %0d after the Update-DR falling edge, with tck running on %0d",
                             fall_cycle - 1 - update_cycle, delay));
    wait_cycles(8);
    axil_read(REG_STATUS, status);
    if (status[2:0] !== 3'b001)
        edge_fault($sformatf("STATUS 0x%02h just after BIST started with tck stopped, expected running", status[4:0]));
    wait_bist_done(update_cycle, "tck stopped in Update-DR");
    wait_cycles(8);
    if (!s_pilot_tready)
        edge_fault("s_axis_pilot_tready still low after BIST with tck stopped");
    if (tck !== 1'b0 || tap_state != TAP_UPDATE_DR)
        fail("tck did not stay stopped in Update-DR");
    $display("BIST started and passed with tck stopped low in Update-DR");
    tap_restart();
endtask

// BIST AGAINST A LOOP UPDATE

localparam int PAIR_DROPPED = 0;
localparam int PAIR_FITTED = 1;
localparam int PAIR_SPLIT = 2;

typedef logic [31:0] pair_state_t [6];

task automatic read_pair_state(output pair_state_t state);
    axil_read(REG_PAIR_COUNT, state[0]);
    axil_read(REG_PHASES, state[1]);
    axil_read(REG_FREQ0, state[2]);
    axil_read(REG_FREQ1, state[3]);
    axil_read(REG_STATUS, state[4]);
    state[4] &= 32'h18;
    axil_read(REG_WINDOWS, state[5]);
endtask

function automatic bit same_state(input pair_state_t left, input pair_state_t right);
    foreach (left[i])
        if (left[i] !== right[i])
            return 1'b0;
    return 1'b1;
endfunction

function automatic string pair_text(input pair_state_t state);
    return $sformatf("PAIR_COUNT %0d, PHASES 0x%08h, FREQ0 0x%08h, FREQ1 0x%08h, loops updated %b, WINDOWS 0x%05h",
                     state[0], state[1], state[2], state[3], state[4][4:3], state[5]);
endfunction

// PAIR_COUNT is read back to back to bracket the fit's last edge.
task automatic reference_pair(output pair_state_t state, output longint old_read, output longint new_read);
    logic [31:0] count;
    logic captured;
    longint tlast_cycle;
    longint at_cycle;
    int line;

    tap_write_mbist_start(1'b0, captured);
    edge_core_reset();
    pilot_restart();
    line = 0;
    send_case_symbol(line, tlast_cycle);
    send_case_symbol(line, tlast_cycle);
    old_read = -1;
    axil_lock();
    do begin
        axil_read_raw(REG_PAIR_COUNT, count, at_cycle);
        if (count == 32'h0)
            old_read = at_cycle - tlast_cycle;
        if (cycle - tlast_cycle > 400000)
            fail("reference pair not fitted");
    end while (count == 32'h0);
    axil_unlock();
    new_read = at_cycle - tlast_cycle;
    wait_cycles(16);
    read_pair_state(state);
    $display("reference pair: PAIR_COUNT read 0 at %0d and 1 at %0d edges after the second tlast; %s", old_read,
             new_read, pair_text(state));
    if (state[0] !== 32'h1 || state[1] == 32'h0 || state[2] == 32'h0 || state[3] == 32'h0 || state[4] !== 32'h18
            || state[5][17:16] !== 2'b11)
        fail($sformatf("reference pair not fitted with two valid clusters and both words moved: %s",
                       pair_text(state)));
endtask

task automatic loop_trial(input longint offset, input int delay, input pair_state_t reference,
                          input longint new_read, output int outcome);
    pair_state_t state;
    pair_state_t none;
    string result;
    longint tlast_cycle;
    longint start_cycle;
    longint fall_cycle;
    int line;

    edge_trial_start();
    line = 0;
    send_case_symbol(line, tlast_cycle);
    send_case_symbol(line, tlast_cycle);
    start_cycle = tlast_cycle + offset;
    tap_update_after(start_cycle - delay, 1'b0);
    if (!s_pilot_tready)
        fail($sformatf("BIST at %0d: s_axis_pilot_tready low before the start", offset));
    ready_fall_cycle = -1;
    wait_ready_fall(2000, fall_cycle);
    if (fall_cycle - 1 != start_cycle)
        fail($sformatf("BIST at %0d: tready fell on edge %0d, planned %0d", offset, fall_cycle, start_cycle + 1));
    while (cycle < start_cycle + 16 || cycle < tlast_cycle + new_read + 16)
        clk_tick();
    read_pair_state(state);

    none = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, reference[5]};
    if (same_state(state, reference)) begin
        outcome = PAIR_FITTED;
        result = "fitted";
    end else if (same_state(state, none)) begin
        outcome = PAIR_DROPPED;
        result = "dropped";
    end else begin
        outcome = PAIR_SPLIT;
        result = "split";
        edge_fault($sformatf("BIST started %0d edges after the second tlast: %s; the fitted pair gives %s",
                             offset, pair_text(state), pair_text(reference)));
    end
    $display("BIST started %0d edges after the second tlast: pair %s", offset, result);
endtask

// The sweep runs from the edge before the earliest fit that the reads allow up to three edges
// after the first trial that keeps the pair.
task automatic check_loop_update(input int delay);
    pair_state_t reference;
    longint old_read;
    longint new_read;
    longint offset;
    longint lowest;
    longint first_kept;
    int outcome;
    int trials;

    reference_pair(reference, old_read, new_read);

    lowest = old_read - 1;
    loop_trial(lowest, delay, reference, new_read, outcome);
    trials = 1;
    while (outcome != PAIR_DROPPED) begin
        if (lowest < old_read - 4)
            fail($sformatf("pair still kept with BIST started %0d edges after the second tlast", lowest));
        lowest--;
        loop_trial(lowest, delay, reference, new_read, outcome);
        trials++;
    end

    first_kept = (lowest < old_read - 1) ? lowest + 1 : -1;
    offset = (lowest < old_read - 1) ? old_read : lowest + 1;
    while (first_kept < 0 || offset <= first_kept + 3) begin
        if (first_kept < 0 && offset > new_read + 3) begin
            edge_fault($sformatf("pair dropped with BIST started up to %0d edges after the second tlast", offset - 1));
            break;
        end
        loop_trial(offset, delay, reference, new_read, outcome);
        trials++;
        if (outcome != PAIR_DROPPED && first_kept < 0)
            first_kept = offset;
        else if (outcome == PAIR_DROPPED && first_kept >= 0)
            edge_fault($sformatf("pair dropped with BIST started %0d edges after the second tlast, kept at %0d",
                                 offset, first_kept));
        offset++;
    end

    if (first_kept >= 0 && (first_kept < old_read || first_kept > new_read))
        edge_fault($sformatf("pair kept from a BIST start %0d edges after the second tlast, outside the PAIR_COUNT reads (%0d, %0d)",
                             first_kept, old_read, new_read));
    $display("%0d trials: pair dropped with BIST started up to %0d edges after the second tlast, kept from %0d on",
             trials, first_kept - 1, first_kept);
endtask

// BIST AGAINST A TLAST

// The symbol's beats are offered on every edge, and BIST is placed so that tready falls on the
// edge planned for the tlast plus fall_offset. From offset 0 on the tlast gets in, and below 0
// that many beats are held off until BIST ends.
task automatic tlast_trial(input int fall_offset, input int delay);
    logic [31:0] count;
    string when;
    longint first_cycle;
    longint planned_last;
    longint last_cycle;
    longint fall_cycle;
    int kept;
    int line;

    edge_trial_start();
    first_cycle = cycle + 1;
    planned_last = first_cycle + SYMBOL_BEATS - 1;
    line = 0;
    fork
        send_case_symbol(line, last_cycle);
        begin
            tap_update_after(planned_last + fall_offset - 1 - delay, 1'b0);
            ready_fall_cycle = -1;
            wait_ready_fall(2000, fall_cycle);
            if (fall_cycle != planned_last + fall_offset)
                fail($sformatf("tready fell on edge %0d, planned %0d", fall_cycle, planned_last + fall_offset));
            wait_cycles(16);
            axil_read(REG_SYMBOL_COUNT, count);
            if (fall_offset < 0)
                wait_bist_done(fall_cycle, "tlast held off");
        end
    join

    if (fall_offset >= 0) begin
        if (last_cycle != planned_last)
            fail($sformatf("tlast taken on edge %0d, planned %0d", last_cycle, planned_last));
        if (fall_offset == 0)
            when = "on the edge where tready fell for BIST";
        else
            when = $sformatf("%0d edge(s) before the edge where tready fell for BIST", fall_offset);
        if (count !== 32'h0000_0001)
            edge_fault($sformatf("tlast taken %s: SYMBOL_COUNT 0x%08h, expected 0x00000001", when, count));
        $display("tlast taken %s: SYMBOL_COUNT 0x%08h", when, count);
        return;
    end

    if (count !== 32'h0001_0000)
        edge_fault($sformatf("symbol abandoned %0d beats before its tlast: SYMBOL_COUNT 0x%08h, expected 0x00010000",
                             -fall_offset, count));
    kept = 0;
    foreach (pilot_accept_cycles[i])
        if (pilot_accept_cycles[i] > fall_cycle)
            kept++;
    if (kept != -fall_offset)
        edge_fault($sformatf("%0d beats of the abandoned symbol taken after BIST, expected %0d", kept, -fall_offset));
    wait_cycles(16);
    axil_read(REG_SYMBOL_COUNT, count);
    if (count !== 32'h0001_0000)
        edge_fault($sformatf("rest of the abandoned symbol taken: SYMBOL_COUNT 0x%08h, expected 0x00010000", count));
    line = 0;
    send_case_symbol(line, last_cycle);
    wait_cycles(16);
    axil_read(REG_SYMBOL_COUNT, count);
    if (count !== 32'h0001_0001)
        edge_fault($sformatf("symbol after the abandoned one: SYMBOL_COUNT 0x%08h, expected 0x00010001", count));
    $display("tlast held off by BIST: symbol dropped once, its last %0d beats taken and discarded after BIST", kept);
endtask

task automatic test_bist_edges();
    int delay;

    load_case("workload");
    reset_all();
    derot_restart();
    pilot_restart();
    poll_restart();
    expect_total = 0;
    sample_mode = 0;
    axil_write(REG_CONTROL, 32'h1);
    axil_write(REG_LOOP_GAIN, 32'h606);
    axil_write(REG_PAIR_TIMEOUT, 32'hF_FFFF);
    pair_timeout = 32'hF_FFFF;

    measure_start_delay(delay);
    check_stopped_update(delay);
    check_loop_update(delay);
    tlast_trial(0, delay);
    tlast_trial(1, delay);
    tlast_trial(-7, delay);

    if (edge_faults > 0)
        fail($sformatf("%0d bist_edges check(s) failed, first: %s", edge_faults, edge_first_fault));
endtask
