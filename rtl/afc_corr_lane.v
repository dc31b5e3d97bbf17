// Correlator lane computing one delay tap of four antennas per pass.
module afc_corr_lane (
    input              clk,
    input              rst_n,
    input              pos_strobe,     // pilot position read this cycle
    input              pos_first,
    input              pos_last,
    input              pos_used,       // position below PILOT_SPAN
    input      [15:0]  step,           // valid with pos_first
    input      [4:0]   tap_shift,
    input      [127:0] pilot,          // valid the cycle after pos_strobe
    output reg [127:0] tap,
    output     [27:0]  power,
    output reg         done
);

// TWIDDLE PHASE
reg  [15:0] step_q;
reg  [15:0] theta;
wire [14:0] cos_t;
wire [14:0] sin_t;

always @(posedge clk) begin
    if (pos_strobe) begin
        if (pos_first) begin
            step_q <= step;
            theta <= 16'd0;
        end else begin
            theta <= theta + step_q;
        end
    end
end

afc_sine_rom u_sine (
    .clk     (clk),
    .phase   (theta[15:6]),
    .cos_out (cos_t),
    .sin_out (sin_t)
);

// INPUT REGISTER
reg         load;
reg  [2:0]  load_flags;        // first, last, used
reg  [127:0] word;
reg  [2:0]  word_flags;
reg         word_live;
reg  [1:0]  antenna;

always @(posedge clk) begin
    if (!rst_n) begin
        load <= 1'b0;
    end else begin
        load <= pos_strobe;
    end
    load_flags <= {pos_first, pos_last, pos_used};
end

always @(posedge clk) begin
    if (load) begin
        word <= pilot;
        word_flags <= load_flags;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        word_live <= 1'b0;
        antenna <= 2'd0;
    end else if (load) begin
        word_live <= 1'b1;
        antenna <= 2'd0;
    end else if (word_live) begin
        antenna <= antenna + 2'd1;
        if (antenna == 2'd3) begin
            word_live <= 1'b0;
        end
    end
end

// ANTENNA SELECT
reg               x_valid;
reg  [2:0]        x_flags;
reg  signed [15:0] x_i;
reg  signed [15:0] x_q;

always @(posedge clk) begin
    if (!rst_n) begin
        x_valid <= 1'b0;
    end else begin
        x_valid <= word_live;
    end
    x_flags <= word_flags;
    x_i <= word[32 * antenna +: 16];
    x_q <= word[32 * antenna + 16 +: 16];
end

// PARTIAL PRODUCTS
wire signed [8:0] cos_low  = {1'b0, cos_t[7:0]};
wire signed [6:0] cos_high = cos_t[14:8];
wire signed [8:0] sin_low  = {1'b0, sin_t[7:0]};
wire signed [6:0] sin_high = sin_t[14:8];

reg               p_valid;
reg  [2:0]        p_flags;
reg  signed [24:0] ic_low;
reg  signed [22:0] ic_high;
reg  signed [24:0] qs_low;
reg  signed [22:0] qs_high;
reg  signed [24:0] is_low;
reg  signed [22:0] is_high;
reg  signed [24:0] qc_low;
reg  signed [22:0] qc_high;

always @(posedge clk) begin
    if (!rst_n) begin
        p_valid <= 1'b0;
    end else begin
        p_valid <= x_valid;
    end
    p_flags <= x_flags;
    ic_low <= x_i * cos_low;
    ic_high <= x_i * cos_high;
    qs_low <= x_q * sin_low;
    qs_high <= x_q * sin_high;
    is_low <= x_i * sin_low;
    is_high <= x_i * sin_high;
    qc_low <= x_q * cos_low;
    qc_high <= x_q * cos_high;
end

// FULL PRODUCTS
reg               f_valid;
reg  [2:0]        f_flags;
reg  signed [30:0] ic;
reg  signed [30:0] qs;
reg  signed [30:0] is;
reg  signed [30:0] qc;

always @(posedge clk) begin
    if (!rst_n) begin
        f_valid <= 1'b0;
    end else begin
        f_valid <= p_valid;
    end
    f_flags <= p_flags;
    ic <= {ic_high, 8'd0} + {{6{ic_low[24]}}, ic_low};
    qs <= {qs_high, 8'd0} + {{6{qs_low[24]}}, qs_low};
    is <= {is_high, 8'd0} + {{6{is_low[24]}}, is_low};
    qc <= {qc_high, 8'd0} + {{6{qc_low[24]}}, qc_low};
end

// ROTATED SAMPLE
wire signed [31:0] re_full = ic - qs;
wire signed [31:0] im_full = is + qc;

reg               r_valid;
reg  [2:0]        r_flags;
reg  signed [23:0] re;
reg  signed [23:0] im;

always @(posedge clk) begin
    if (!rst_n) begin
        r_valid <= 1'b0;
    end else begin
        r_valid <= f_valid;
    end
    r_flags <= f_flags;
    re <= re_full[31:8];
    im <= im_full[31:8];
end

// ACCUMULATORS
// One ring of four 36-bit registers per component, so the adder always meets
// the accumulator of the antenna that is arriving.
reg  [143:0] ring_re;
reg  [143:0] ring_im;

wire r_first = r_flags[2];
wire r_last  = r_flags[1];
wire r_used  = r_flags[0];

wire [35:0] head_re = r_first ? 36'd0 : ring_re[143:108];
wire [35:0] head_im = r_first ? 36'd0 : ring_im[143:108];
wire [35:0] add_re  = r_used ? {{12{re[23]}}, re} : 36'd0;
wire [35:0] add_im  = r_used ? {{12{im[23]}}, im} : 36'd0;

always @(posedge clk) begin
    if (r_valid) begin
        ring_re <= {ring_re[107:0], head_re + add_re};
        ring_im <= {ring_im[107:0], head_im + add_im};
    end
end

// TAP WORD
wire signed [35:0] final_re = ring_re[35:0];
wire signed [35:0] final_im = ring_im[35:0];
wire signed [35:0] shifted_re = final_re >>> tap_shift;
wire signed [35:0] shifted_im = final_im >>> tap_shift;

wire re_fits = (&shifted_re[35:15]) | ~(|shifted_re[35:15]);
wire im_fits = (&shifted_im[35:15]) | ~(|shifted_im[35:15]);
wire [15:0] tap_re = re_fits ? shifted_re[15:0] : {shifted_re[35], {15{~shifted_re[35]}}};
wire [15:0] tap_im = im_fits ? shifted_im[15:0] : {shifted_im[35], {15{~shifted_im[35]}}};

reg        final_live;
reg  [1:0] final_count;
reg        power_go;

always @(posedge clk) begin
    if (!rst_n) begin
        final_live <= 1'b0;
        final_count <= 2'd0;
        power_go <= 1'b0;
    end else begin
        final_live <= r_valid & r_last;
        power_go <= final_live & (final_count == 2'd3);
        if (final_live) begin
            final_count <= final_count + 2'd1;
        end
    end
end

always @(posedge clk) begin
    if (final_live) begin
        tap <= {tap_im, tap_re, tap[127:32]};
    end
end

// TAP POWER
reg        power_run;
reg  [3:0] power_index;

wire [15:0] power_value = tap[16 * power_index[3:1] +: 16];

reg               o_valid;
reg               o_high;
reg               o_first;
reg               o_last;
reg  signed [15:0] o_value;
reg  signed [8:0]  o_byte;

always @(posedge clk) begin
    if (!rst_n) begin
        power_run <= 1'b0;
        power_index <= 4'd0;
        o_valid <= 1'b0;
    end else begin
        if (power_go) begin
            power_run <= 1'b1;
            power_index <= 4'd0;
        end else if (power_run) begin
            power_index <= power_index + 4'd1;
            if (power_index == 4'd15) begin
                power_run <= 1'b0;
            end
        end
        o_valid <= power_run;
    end
    o_high <= power_index[0];
    o_first <= power_index == 4'd0;
    o_last <= power_index == 4'd15;
    o_value <= power_value;
    o_byte <= power_index[0] ? {power_value[15], power_value[15:8]} : {1'b0, power_value[7:0]};
end

reg               m_valid;
reg               m_high;
reg               m_first;
reg               m_last;
reg  signed [24:0] m_product;

always @(posedge clk) begin
    if (!rst_n) begin
        m_valid <= 1'b0;
    end else begin
        m_valid <= o_valid;
    end
    m_high <= o_high;
    m_first <= o_first;
    m_last <= o_last;
    m_product <= o_value * o_byte;
end

reg  [34:0] power_sum;

wire [34:0] product_wide = {{10{m_product[24]}}, m_product};
wire [34:0] power_add = m_high ? {product_wide[26:0], 8'd0} : product_wide;

always @(posedge clk) begin
    if (m_valid) begin
        power_sum <= (m_first ? 35'd0 : power_sum) + power_add;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        done <= 1'b0;
    end else begin
        done <= m_valid & m_last;
    end
end

assign power = power_sum[33:6];

endmodule
