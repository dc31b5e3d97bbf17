// SINE TABLE

logic [31:0] sine_table [0:1023];

function automatic int round_away(input real value);
    if (value >= 0.0)
        return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
endfunction

// The case file is checked against the formula so that a stale table cannot hide an NCO error.
task automatic load_sine_table();
    int handle;
    real angle;
    logic [15:0] cosine;
    logic [15:0] sine;

    handle = $fopen("tests/cases/sine_table.hex", "r");
    if (handle == 0)
        fail("tests/cases/sine_table.hex missing");
    $fclose(handle);
    $readmemh("tests/cases/sine_table.hex", sine_table);
    for (int i = 0; i < 1024; i++) begin
        angle = 2.0 * 3.14159265358979323846 * i / 1024.0;
        cosine = 16'(round_away(16383.0 * $cos(angle)));
        sine = 16'(round_away(16383.0 * $sin(angle)));
        if (sine_table[i] !== {cosine, sine})
            fail($sformatf("sine_table.hex line %0d is 0x%08h, formula gives 0x%04h%04h",
                           i, sine_table[i], cosine, sine));
    end
endtask

function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767)
        return 16'h7FFF;
    if (value < -32768)
        return 16'h8000;
    return 16'(value);
endfunction

function automatic logic [127:0] derotate(input logic [127:0] beat, input logic [31:0] phase);
    logic [127:0] result;
    longint c;
    longint s;
    longint x;
    longint y;
    c = longint'($signed(sine_table[phase[31:22]][31:16]));
    s = longint'($signed(sine_table[phase[31:22]][15:0]));
    for (int a = 0; a < 4; a++) begin
        x = longint'($signed(beat[32 * a +: 16]));
        y = longint'($signed(beat[32 * a + 16 +: 16]));
        result[32 * a +: 16] = saturate16((x * c + y * s + 8192) >>> 14);
        result[32 * a + 16 +: 16] = saturate16((y * c - x * s + 8192) >>> 14);
    end
    return result;
endfunction

// SAMPLE SOURCE

int sample_mode = 0;          // 0 stopped, 1 nominal with jitter, 2 every cycle allowed
int sample_gap = 0;
longint sample_accepts = 0;
longint last_sample_accept = -1;

typedef struct {
    logic [127:0] data;
    longint accept;
    longint index;
} sample_beat_t;

sample_beat_t sample_queue[$];

function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
endfunction

always @(posedge clk) begin
    if (sample_tvalid && s_sample_tready) begin
        if (!rst_n)
            fail("sample beat accepted while rst_n is low");
        if (last_sample_accept >= 0 && cycle - last_sample_accept < 4)
            fail($sformatf("sample beats accepted %0d cycles apart", cycle - last_sample_accept));
        last_sample_accept = cycle;
        sample_queue.push_back('{sample_tdata, cycle, sample_accepts});
        sample_accepts++;
    end

    if (!sample_tvalid || s_sample_tready) begin
        if (sample_mode == 0) begin
            sample_tvalid <= 1'b0;
        end else if (sample_gap > 0 && sample_tvalid === 1'b0) begin
            sample_gap--;
        end else if (sample_gap > 0) begin
            sample_tvalid <= 1'b0;
            sample_gap--;
        end else begin
            sample_tvalid <= 1'b1;
            sample_tdata <= random_beat();
            sample_gap = (sample_mode == 1) ? $urandom_range(13, 0) : 0;
        end
    end
end

// DEROTATED OUTPUT MONITOR

localparam int CHANGE_MARGIN = 24;   // clk cycles between a FREQ read and the NCO word

longint output_beats = 0;
longint last_stall = -1;
int latency_max = -1;
int latency_first = -1;
bit latency_fixed_check = 1'b0;
bit derot_was_waiting = 1'b0;
logic [255:0] derot_waiting_data;

typedef struct {
    logic [127:0] data_in;
    logic [255:0] data_out;
    longint accept;
    longint index;
} output_beat_t;

output_beat_t pending_beats[$];

always @(posedge clk) begin
    if (derot_was_waiting && rst_n) begin
        if (s_derot_tvalid !== 1'b1)
            fail("m_axis_derot_tvalid dropped while a beat waited for tready");
        else if (s_derot_tdata !== derot_waiting_data)
            fail("m_axis_derot_tdata changed while a beat waited for tready");
    end
    derot_was_waiting = s_derot_tvalid && !derot_tready;
    derot_waiting_data = s_derot_tdata;

    if (s_derot_tvalid && derot_tready) begin
        sample_beat_t source;
        int latency;
        if (!rst_n)
            fail("derotated beat transferred while rst_n is low");
        if (sample_queue.size() == 0)
            fail($sformatf("derotated beat %0d has no input beat (repeat or spurious)", output_beats));
        source = sample_queue.pop_front();
        latency = int'(cycle - source.accept);
        if (last_stall < source.accept) begin
            if (latency > latency_max)
                latency_max = latency;
            if (latency_first < 0)
                latency_first = latency;
            else if (latency_fixed_check && latency != latency_first)
                fail($sformatf("derotator latency %0d on beat %0d, earlier %0d", latency,
                               source.index, latency_first));
        end
        pending_beats.push_back('{source.data, s_derot_tdata, source.accept, source.index});
        output_beats++;
        derot_process(1'b0);
    end
    if (!derot_tready)
        last_stall = cycle;
end

// NCO WORD TRACKING

// Each loop word change is known from the FREQ polls only to within a few beats, so the
// checker keeps every switch point still consistent with the output and prunes the rest.
logic [31:0] nco_words [2][$];      // expected words in order, entry 0 is the reset word
longint change_first_new [2][$];    // poll cycle that first showed word e
longint change_last_old [2][$];     // poll cycle just before it
int words_seen [2];
longint last_old_poll [2];
longint poll_latest = -1;

logic [31:0] hypothesis_phase [2][$];
int hypothesis_change [2][$];
longint hypothesis_switch [2][$];
int change_resolved [2];
longint change_beat [2][$];          // beat from which each word took effect

task automatic derot_restart();
    for (int n = 0; n < 2; n++) begin
        nco_words[n].delete();
        nco_words[n].push_back(32'h0);
        change_first_new[n].delete();
        change_first_new[n].push_back(0);
        change_last_old[n].delete();
        change_last_old[n].push_back(0);
        change_beat[n].delete();
        change_beat[n].push_back(0);
        words_seen[n] = 0;
        last_old_poll[n] = cycle;
        hypothesis_phase[n].delete();
        hypothesis_change[n].delete();
        hypothesis_switch[n].delete();
        hypothesis_phase[n].push_back(32'h0);
        hypothesis_change[n].push_back(0);
        hypothesis_switch[n].push_back(0);
        change_resolved[n] = 0;
    end
    sample_queue.delete();
    pending_beats.delete();
    last_sample_accept = -1;
    sample_accepts = 0;
    output_beats = 0;
    derot_was_waiting = 1'b0;
endtask

// Traffic stopped for good, so no word change beyond those already read can come.
task automatic derot_freeze();
    for (int n = 0; n < 2; n++)
        while (nco_words[n].size() > words_seen[n] + 1)
            void'(nco_words[n].pop_back());
    derot_process(1'b1);
endtask

task automatic derot_add_word(input int n, input logic [31:0] word);
    if (nco_words[n][nco_words[n].size() - 1] != word) begin
        nco_words[n].push_back(word);
        change_first_new[n].push_back(0);
        change_last_old[n].push_back(0);
        change_beat[n].push_back(-1);
    end
endtask

task automatic freq_observe(input int n, input logic [31:0] value, input longint at_cycle);
    int e;
    e = words_seen[n];
    if (value == nco_words[n][e]) begin
        last_old_poll[n] = at_cycle;
    end else if (e + 1 < nco_words[n].size() && value == nco_words[n][e + 1]) begin
        words_seen[n] = e + 1;
        change_first_new[n][e + 1] = at_cycle;
        change_last_old[n][e + 1] = last_old_poll[n];
        last_old_poll[n] = at_cycle;
    end else begin
        fail($sformatf("FREQ%0d read 0x%08h, expected word %0d (0x%08h) or the next one", n, value,
                       e, nco_words[n][e]));
    end
endtask

function automatic bit derot_ready(input longint accept);
    for (int n = 0; n < 2; n++)
        if (words_seen[n] + 1 < nco_words[n].size() && poll_latest <= accept + CHANGE_MARGIN)
            return 1'b0;
    return 1'b1;
endfunction

task automatic derot_step(input int n, input output_beat_t beat);
    logic [31:0] next_phase [$];
    int next_change [$];
    longint next_switch [$];
    bit known [logic [63:0]];
    logic [127:0] actual;
    int c;
    int e;
    bit can_switch;
    bit must_switch;

    actual = beat.data_out[128 * n +: 128];
    for (int h = 0; h < hypothesis_phase[n].size(); h++) begin
        if (derotate(beat.data_in, hypothesis_phase[n][h]) !== actual)
            continue;
        c = hypothesis_change[n][h];
        e = c + 1;
        can_switch = e <= words_seen[n] && beat.accept >= change_last_old[n][e] - CHANGE_MARGIN;
        must_switch = can_switch && beat.accept > change_first_new[n][e] + CHANGE_MARGIN;
        if (!must_switch && !known.exists({hypothesis_phase[n][h] + nco_words[n][c], 32'(c)})) begin
            known[{hypothesis_phase[n][h] + nco_words[n][c], 32'(c)}] = 1'b1;
            next_phase.push_back(hypothesis_phase[n][h] + nco_words[n][c]);
            next_change.push_back(c);
            next_switch.push_back(hypothesis_switch[n][h]);
        end
        if (can_switch && !known.exists({hypothesis_phase[n][h] + nco_words[n][e], 32'(e)})) begin
            known[{hypothesis_phase[n][h] + nco_words[n][e], 32'(e)}] = 1'b1;
            next_phase.push_back(hypothesis_phase[n][h] + nco_words[n][e]);
            next_change.push_back(e);
            next_switch.push_back(beat.index);
        end
    end

    if (next_phase.size() == 0)
        fail($sformatf("derotated beat %0d cluster %0d matches no NCO phase of words %0d..%0d (in 0x%032h out 0x%032h)",
                       beat.index, n, hypothesis_change[n][0], words_seen[n], beat.data_in, actual));
    if (next_phase.size() > 4096)
        fail($sformatf("cluster %0d word changes cannot be resolved from the output", n));
    hypothesis_phase[n] = next_phase;
    hypothesis_change[n] = next_change;
    hypothesis_switch[n] = next_switch;

    if (next_phase.size() == 1 && next_change[0] > change_resolved[n]) begin
        change_resolved[n] = next_change[0];
        change_beat[n][next_change[0]] = next_switch[0];
    end
endtask

// everything is set at the end of a run, after the last poll
task automatic derot_process(input bit everything);
    while (pending_beats.size() > 0 && (everything || derot_ready(pending_beats[0].accept))) begin
        output_beat_t beat;
        beat = pending_beats.pop_front();
        derot_step(0, beat);
        derot_step(1, beat);
    end
endtask

task automatic derot_report();
    for (int n = 0; n < 2; n++)
        for (int e = 1; e < nco_words[n].size(); e++)
            if (e <= change_resolved[n])
                $display("loop %0d word %0d (0x%08h) in effect from beat %0d", n, e, nco_words[n][e],
                         change_beat[n][e]);
            else if (e <= words_seen[n])
                $display("loop %0d word %0d (0x%08h) seen, switch beat not resolved (%0d candidates)", n, e,
                         nco_words[n][e], hypothesis_phase[n].size());
endtask

// Samples keep flowing after the last pair until every word change has been placed on
// one beat. Very small changes can stay ambiguous for longer than this, and are reported.
task automatic resolve_words(input longint limit);
    longint started;
    started = cycle;
    while (cycle - started < limit && (change_resolved[0] < words_seen[0] || change_resolved[1] < words_seen[1]))
        clk_tick();
endtask

// Wait until the stream has drained with tready high.
task automatic sample_drain();
    int guard;
    sample_mode = 0;
    derot_tready <= 1'b1;
    guard = 0;
    while (sample_tvalid || sample_queue.size() > 0) begin
        clk_tick();
        guard++;
        if (guard > 2000)
            fail($sformatf("%0d sample beats accepted but never output", sample_queue.size()));
    end
endtask

// PILOT ACCEPT MONITOR

localparam int SYMBOL_BEATS = 819;

longint pilot_accepts = 0;
longint pilot_accept_cycles [$];
int symbol_beats = 0;
logic [11:0] symbol_tuser;
longint symbol_first_cycle;
bit discard_abandoned = 1'b0;
bit pending_valid = 1'b0;
logic [11:0] pending_tuser;
longint pending_end;
longint pair_timeout = 32'h40000;
longint predicted_pair_end [$];   // tlast accept of the second symbol of each pair
bit     pair_timed [$];           // pair counts towards symbol_cycles
bit     symbol_cycles_on = 1'b1;
longint symbol_end_cycles [$];    // tlast accept of every complete valid symbol

always @(posedge clk) begin
    if (pilot_tvalid && s_pilot_tready) begin
        if (!rst_n)
            fail("pilot beat accepted while rst_n is low");
        pilot_accepts++;
        pilot_accept_cycles.push_back(cycle);
        if (discard_abandoned) begin
            if (pilot_tlast)
                discard_abandoned = 1'b0;
        end else begin
            if (symbol_beats == 0) begin
                symbol_tuser = pilot_tuser;
                symbol_first_cycle = cycle;
            end
            symbol_beats++;
            if (pilot_tlast) begin
                if (symbol_beats == SYMBOL_BEATS) begin
                    symbol_end_cycles.push_back(cycle);
                    if (pending_valid && pending_tuser[11:4] == symbol_tuser[11:4]
                            && pending_tuser[3:0] + 4'd4 == symbol_tuser[3:0]
                            && pending_tuser[3:0] < 4'd12
                            && symbol_first_cycle - pending_end <= pair_timeout) begin
                        predicted_pair_end.push_back(cycle);
                        pair_timed.push_back(symbol_cycles_on);
                        pending_valid = 1'b0;
                    end else begin
                        pending_valid = 1'b1;
                        pending_tuser = symbol_tuser;
                        pending_end = cycle;
                    end
                end else begin
                    pending_valid = 1'b0;
                end
                symbol_beats = 0;
            end
        end
    end
end

task automatic pilot_restart();
    symbol_beats = 0;
    discard_abandoned = 1'b0;
    pending_valid = 1'b0;
    predicted_pair_end.delete();
    pair_timed.delete();
    symbol_cycles_on = 1'b1;
    symbol_end_cycles.delete();
    pilot_accept_cycles.delete();
endtask

// BIST abandons the symbol being received and clears the pending first symbol.
task automatic pilot_bist_done();
    if (symbol_beats > 0)
        discard_abandoned = 1'b1;
    symbol_beats = 0;
    pending_valid = 1'b0;
endtask

// RESET OUTPUT CHECKS

// No ready or valid output may be high while its port reset is low.
always @(posedge clk or negedge rst_n or negedge axil_rst_n) begin
    #0.001;
    if (!rst_n && (pilot_tready !== 1'b0 || sample_tready !== 1'b0 || derot_tvalid !== 1'b0))
        fail($sformatf("clk domain ready/valid high while rst_n is low (pilot %b sample %b derot %b)",
                       pilot_tready, sample_tready, derot_tvalid));
    if (!axil_rst_n && (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0 || arready !== 1'b0
                        || rvalid !== 1'b0))
        fail("AXI4-Lite ready/valid high while axil_rst_n is low");
end

bit x_check_enable = 1'b0;

always @(posedge clk) begin
    if (x_check_enable && $isunknown({pilot_tready, sample_tready, derot_tvalid, derot_tdata, awready,
                                       wready, bvalid, bresp, arready, rvalid, rdata, rresp, scan_out}))
        fail("unknown value on an output after reset");
end
