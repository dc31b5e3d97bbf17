// March C- memory BIST running all ten macros in parallel.
module afc_mbist (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          start_req,
    output reg           active,
    output reg           running,
    output reg           done,
    output reg           pass,
    output reg  [9:0]    fail,
    output reg           m_ce,
    output reg           m_we,
    output reg  [7:0]    m_addr,
    output wire [127:0]  m_wdata,
    input  wire [1151:0] m_rdata,
    output reg           p_ce,
    output wire          p_we,
    output reg  [5:0]    p_addr,
    output wire [27:0]   p_wdata,
    input  wire [27:0]   p_rdata
);

    // SEQUENCER

    reg       start_last;   // high in reset to ignore a start bit held across rst_n
    reg       sequencing;
    reg       background;   // 0 solid, 1 checkerboard
    reg [2:0] element;      // March element 0 to 5
    reg [7:0] index;        // word count within the element
    reg       phase;        // write half of a read-write element
    reg       busy;
    reg       finished;
    reg       passed;
    reg [9:0] fail_flags;

    wire start_edge = start_req & ~start_last & ~busy;
    wire pair_element = (element != 3'd0) & (element != 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire is_write = (element == 3'd0) | phase;
    wire polarity = is_write ? element[0] : ~element[0];
    wire word_end = ~pair_element | phase;
    wire element_end = word_end & (index == 8'd255);
    wire last_element = element == 3'd5;
    wire final_op = element_end & last_element & background;
    wire [7:0] address = descending ? ~index : index;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_last <= 1'b1;
            sequencing <= 1'b0;
            background <= 1'b0;
            element <= 3'd0;
            index <= 8'd0;
            phase <= 1'b0;
        end else begin
            start_last <= start_req;
            if (start_edge) begin
                sequencing <= 1'b1;
                background <= 1'b0;
                element <= 3'd0;
                index <= 8'd0;
                phase <= 1'b0;
            end else if (sequencing) begin
                phase <= pair_element & ~phase;
                if (word_end)
                    index <= index + 8'd1;
                if (element_end)
                    element <= last_element ? 3'd0 : element + 3'd1;
                if (element_end & last_element)
                    background <= 1'b1;
                if (final_op)
                    sequencing <= 1'b0;
            end
        end
    end

    // MACRO PORTS

    // All even data bits come from one flop and all odd bits from another,
    // and the pair also gives the expected read data. Both nets reach every
    // macro and will need a buffer tree.
    reg write_even;
    reg write_odd;
    reg last_op;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_ce <= 1'b0;
            p_ce <= 1'b0;
            m_we <= 1'b0;
            m_addr <= 8'd0;
            p_addr <= 6'd0;
            write_even <= 1'b0;
            write_odd <= 1'b0;
            last_op <= 1'b0;
        end else begin
            m_ce <= sequencing;
            p_ce <= sequencing & (index[7:6] == 2'b00);
            m_we <= is_write;
            m_addr <= address;
            p_addr <= address[5:0];
            write_even <= polarity ^ (background & address[0]);
            write_odd <= polarity ^ (background & ~address[0]);
            last_op <= sequencing & final_op;
        end
    end

    assign p_we = m_we;
    assign m_wdata = {64{write_odd, write_even}};
    assign p_wdata = {14{write_odd, write_even}};

    // READ CONTEXT PIPELINE

    reg check_main_1;
    reg check_profile_1;
    reg expect_even_1;
    reg expect_odd_1;
    reg last_1;
    reg check_main_2;
    reg check_profile_2;
    reg expect_even_2;
    reg expect_odd_2;
    reg last_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_main_1 <= 1'b0;
            check_profile_1 <= 1'b0;
            last_1 <= 1'b0;
            check_main_2 <= 1'b0;
            check_profile_2 <= 1'b0;
            last_2 <= 1'b0;
        end else begin
            check_main_1 <= m_ce & ~m_we;
            check_profile_1 <= p_ce & ~m_we;
            last_1 <= last_op;
            check_main_2 <= check_main_1;
            check_profile_2 <= check_profile_1;
            last_2 <= last_1;
        end
    end

    always @(posedge clk) begin
        expect_even_1 <= write_even;
        expect_odd_1 <= write_odd;
        expect_even_2 <= expect_even_1;
        expect_odd_2 <= expect_odd_1;
    end

    // READ DATA REDUCTION

    // The read data comes from the macro row across the core. It is reduced
    // only to groups of 16 same-parity bits before a register. Each group
    // keeps its OR and its AND, so that either expected value can be checked
    // without fanning the expected bit out to every data bit.
    wire [35:0] any_even_now;
    wire [35:0] all_even_now;
    wire [35:0] any_odd_now;
    wire [35:0] all_odd_now;

    genvar macro;
    genvar group;
    genvar bit_index;

    generate
        for (macro = 0; macro < 9; macro = macro + 1) begin : main_macro
            for (group = 0; group < 4; group = group + 1) begin : main_group
                wire [31:0] slice = m_rdata[128*macro+32*group +: 32];
                wire [15:0] even_bits;
                wire [15:0] odd_bits;
                for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : split
                    assign even_bits[bit_index] = slice[2*bit_index];
                    assign odd_bits[bit_index] = slice[2*bit_index+1];
                end
                assign any_even_now[4*macro+group] = |even_bits;
                assign all_even_now[4*macro+group] = &even_bits;
                assign any_odd_now[4*macro+group] = |odd_bits;
                assign all_odd_now[4*macro+group] = &odd_bits;
            end
        end
    endgenerate

    wire [13:0] profile_even_bits;
    wire [13:0] profile_odd_bits;

    generate
        for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin : profile_split
            assign profile_even_bits[bit_index] = p_rdata[2*bit_index];
            assign profile_odd_bits[bit_index] = p_rdata[2*bit_index+1];
        end
    endgenerate

    reg [35:0] any_even;
    reg [35:0] all_even;
    reg [35:0] any_odd;
    reg [35:0] all_odd;
    reg        profile_any_even;
    reg        profile_all_even;
    reg        profile_any_odd;
    reg        profile_all_odd;

    always @(posedge clk) begin
        any_even <= any_even_now;
        all_even <= all_even_now;
        any_odd <= any_odd_now;
        all_odd <= all_odd_now;
        profile_any_even <= |profile_even_bits;
        profile_all_even <= &profile_even_bits;
        profile_any_odd <= |profile_odd_bits;
        profile_all_odd <= &profile_odd_bits;
    end

    // COMPARE

    wire [9:0] mismatch;

    generate
        for (macro = 0; macro < 9; macro = macro + 1) begin : compare
            wire even_wrong = expect_even_2 ? ~&all_even[4*macro +: 4] : |any_even[4*macro +: 4];
            wire odd_wrong = expect_odd_2 ? ~&all_odd[4*macro +: 4] : |any_odd[4*macro +: 4];
            assign mismatch[macro] = check_main_2 & (even_wrong | odd_wrong);
        end
    endgenerate

    wire profile_even_wrong = expect_even_2 ? ~profile_all_even : profile_any_even;
    wire profile_odd_wrong = expect_odd_2 ? ~profile_all_odd : profile_any_odd;

    assign mismatch[9] = check_profile_2 & (profile_even_wrong | profile_odd_wrong);

    // STATUS

    wire [9:0] fail_next = fail_flags | mismatch;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            busy <= 1'b0;
            finished <= 1'b0;
            passed <= 1'b0;
            fail_flags <= 10'd0;
        end else if (start_edge) begin
            active <= 1'b1;
            busy <= 1'b1;
            finished <= 1'b0;
            passed <= 1'b0;
            fail_flags <= 10'd0;
        end else begin
            if (busy)
                fail_flags <= fail_next;
            if (last_2) begin
                busy <= 1'b0;
                finished <= 1'b1;
                passed <= ~|fail_next;
            end
            if (finished)
                active <= 1'b0;
        end
    end

    // STATUS VIEW
    // The TAP samples these bits on tck with no synchronizer. Done therefore rises two cycles after passed, the
    // fail flags and running are final, and at a start it falls two cycles before any of them may change. Running
    // rises four cycles after the start, once the pilot port is closed and the last loop update has been written.
    reg [2:0] busy_delay;
    reg       finished_1;
    reg       finished_2;
    reg       done_1;

    wire view_open = ~done & ~done_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_delay <= 3'd0;
            finished_1 <= 1'b0;
            finished_2 <= 1'b0;
            done_1 <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= 10'd0;
        end else begin
            busy_delay <= {busy_delay[1:0], busy};
            finished_1 <= finished;
            finished_2 <= finished_1 & finished;
            done <= finished_2 & finished;
            done_1 <= done;
            if (view_open) begin
                running <= busy & busy_delay[2];
                pass <= passed;
                fail <= fail_flags;
            end
        end
    end

endmodule
