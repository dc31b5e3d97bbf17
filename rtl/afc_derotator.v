// Two-NCO derotator of the sample stream with a four-beat output skid buffer.
module afc_derotator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  word0,
    input  wire [31:0]  word1,
    input  wire [127:0] s_tdata,
    input  wire         s_tvalid,
    output reg          s_tready,
    output reg  [255:0] m_tdata,
    output reg          m_tvalid,
    input  wire         m_tready
);

    // INPUT REGISTER

    // The port is registered every cycle without an enable to keep logic off the input pins.
    reg  [127:0] in_data;
    reg          in_valid;
    reg          in_ready;
    wire         accepted = in_valid && in_ready;

    always @(posedge clk) begin
        in_data <= s_tdata;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= s_tvalid;
            in_ready <= s_tready;
        end
    end

    // ACCEPT PACING

    // Occupancy counts beats from acceptance until they leave the output register.
    reg  [2:0] occupancy;
    reg        holdoff;
    wire       transfer = m_tvalid && m_tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 3'd0;
            holdoff <= 1'b0;
            s_tready <= 1'b1;
        end else begin
            occupancy <= occupancy + {2'd0, accepted} - {2'd0, transfer};
            holdoff <= accepted;
            // Ready is offered at most every other cycle because the accept at the previous edge is not yet known.
            s_tready <= !s_tready && !accepted && !holdoff && occupancy < 3'd5;
        end
    end

    // NCOS

    reg  [31:0] phase0;
    reg  [31:0] phase1;
    wire [14:0] table_cos0;
    wire [14:0] table_sin0;
    wire [14:0] table_cos1;
    wire [14:0] table_sin1;

    afc_sine_rom u_rom0 (
        .clk     (clk),
        .phase   (phase0[31:22]),
        .cos_out (table_cos0),
        .sin_out (table_sin0)
    );

    afc_sine_rom u_rom1 (
        .clk     (clk),
        .phase   (phase1[31:22]),
        .cos_out (table_cos1),
        .sin_out (table_sin1)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            phase0 <= 32'd0;
            phase1 <= 32'd0;
        end else if (accepted) begin
            phase0 <= phase0 + word0;
            phase1 <= phase1 + word1;
        end
    end

    // BEAT HOLD

    // The table outputs still belong to this beat when it is taken, and move on two cycles later.
    reg  [127:0] beat;
    reg  [14:0]  cos0;
    reg  [14:0]  sin0;
    reg  [14:0]  cos1;
    reg  [14:0]  sin1;
    reg  [8:0]   track;

    // The beat shifts down one antenna per cycle so that each rotator input comes straight from a flop.
    always @(posedge clk) begin
        if (accepted)
            beat <= in_data;
        else
            beat <= {32'd0, beat[127:32]};
    end

    always @(posedge clk) begin
        if (accepted) begin
            cos0 <= table_cos0;
            sin0 <= table_sin0;
            cos1 <= table_cos1;
            sin1 <= table_sin1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            track <= 9'd0;
        else
            track <= {track[7:0], accepted};
    end

    // ROTATORS

    wire [31:0] rotated0;
    wire [31:0] rotated1;

    afc_rotator u_rotator0 (
        .clk       (clk),
        .sample    (beat[31:0]),
        .cos_value (cos0),
        .sin_value (sin0),
        .result    (rotated0)
    );

    afc_rotator u_rotator1 (
        .clk       (clk),
        .sample    (beat[31:0]),
        .cos_value (cos1),
        .sin_value (sin1),
        .result    (rotated1)
    );

    // OUTPUT ASSEMBLY

    reg  [255:0] assembled;
    wire         beat_ready = track[8];

    always @(posedge clk) begin
        if (track[4]) begin
            assembled[31:0] <= rotated0;
            assembled[159:128] <= rotated1;
        end
        if (track[5]) begin
            assembled[63:32] <= rotated0;
            assembled[191:160] <= rotated1;
        end
        if (track[6]) begin
            assembled[95:64] <= rotated0;
            assembled[223:192] <= rotated1;
        end
        if (track[7]) begin
            assembled[127:96] <= rotated0;
            assembled[255:224] <= rotated1;
        end
    end

    // SKID BUFFER

    reg  [255:0] skid0;
    reg  [255:0] skid1;
    reg  [255:0] skid2;
    reg  [255:0] skid3;
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   skid_count;

    wire         skid_empty = skid_count == 3'd0;
    wire         load_enable = m_tready || !m_tvalid;
    wire         pop = load_enable && !skid_empty;
    wire         push = beat_ready && !(load_enable && skid_empty);

    // A finished beat is always written to the free entry, and the pointer only moves when it is kept.
    always @(posedge clk) begin
        if (beat_ready) begin
            case (write_pointer)
                2'd0:    skid0 <= assembled;
                2'd1:    skid1 <= assembled;
                2'd2:    skid2 <= assembled;
                default: skid3 <= assembled;
            endcase
        end
    end

    reg  [255:0] skid_head;
    always @(*) begin
        case (read_pointer)
            2'd0:    skid_head = skid0;
            2'd1:    skid_head = skid1;
            2'd2:    skid_head = skid2;
            default: skid_head = skid3;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
            skid_count <= skid_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // OUTPUT REGISTER

    always @(posedge clk) begin
        if (load_enable)
            m_tdata <= skid_empty ? assembled : skid_head;
    end

    always @(posedge clk) begin
        if (!rst_n)
            m_tvalid <= 1'b0;
        else if (load_enable)
            m_tvalid <= !skid_empty || beat_ready;
    end

endmodule
