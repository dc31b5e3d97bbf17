// Joint two-cluster phase fitter and matching of the estimates to the loops.
module afc_fitter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_active,
    input  wire [3:0]   cfg_iterations,
    input  wire [3:0]   cfg_leak_shift,
    input  wire [15:0]  cfg_phase_gain,
    input  wire [2:0]   cfg_window_half,
    input  wire         start,
    input  wire [1:0]   slot_u,
    input  wire [1:0]   slot_v,
    input  wire [3:0]   slot_valid,
    input  wire [5:0]   peak_a,
    input  wire [5:0]   peak_b,
    input  wire         valid_a,
    input  wire         valid_b,
    output reg          rd_req,
    output reg  [7:0]   rd_addr,
    input  wire         rd_ack,
    input  wire         rd_valid,
    input  wire [127:0] rd_data,
    input  wire [31:0]  word0,
    input  wire [31:0]  word1,
    output reg          upd0,
    output reg          upd1,
    output reg  [31:0]  est0,
    output reg  [31:0]  est1,
    output reg  [15:0]  phase_a,
    output reg  [15:0]  phase_b,
    output wire         busy,
    output reg  [15:0]  pair_count
);

    localparam IDLE       = 5'd0;
    localparam SETUP      = 5'd1;
    localparam STEP       = 5'd2;
    localparam READ_Y     = 5'd3;
    localparam READ_U     = 5'd4;
    localparam READ_V     = 5'd5;
    localparam WAIT_V     = 5'd6;
    localparam FEED       = 5'd7;
    localparam DRAIN      = 5'd8;
    localparam ANGLE      = 5'd9;
    localparam NEXT       = 5'd10;
    localparam ESTIMATE   = 5'd11;
    localparam EST_DRAIN  = 5'd12;
    localparam MATCH_DIFF = 5'd13;
    localparam MATCH_ABS  = 5'd14;
    localparam MATCH_NEAR = 5'd15;
    localparam FINISH     = 5'd16;

    localparam FETCH_Y = 2'd0;
    localparam FETCH_U = 2'd1;
    localparam FETCH_V = 2'd2;

    reg  [4:0]  state;

    // PAIR CONTEXT

    reg  [1:0]  slot_first;
    reg  [1:0]  slot_second;
    reg  [5:0]  pa;
    reg  [5:0]  pb;
    reg         va;
    reg         vb;
    reg  [5:0]  low_a;
    reg  [5:0]  high_a;
    reg  [5:0]  low_b;
    reg  [5:0]  high_b;
    reg  [15:0] phi_a;
    reg  [15:0] phi_b;

    // STEP CONTEXT

    reg         target_b;     // 0 estimates A, 1 estimates B
    reg         first_step;
    reg  [3:0]  iteration;
    reg         strip;
    reg  [5:0]  tap;
    reg  [1:0]  antenna;
    reg  [1:0]  fetch_kind;
    reg  [1:0]  fetch_dest;

    wire [5:0]  target_low = target_b ? low_b : low_a;
    wire [5:0]  target_high = target_b ? high_b : high_a;
    wire        target_valid = target_b ? vb : va;
    wire        other_valid = target_b ? va : vb;
    wire [5:0]  other_peak = target_b ? pa : pb;
    wire [15:0] other_phase = target_b ? phi_a : phi_b;
    wire [3:0]  iteration_count = (cfg_iterations == 4'd0) ? 4'd1 : cfg_iterations;

    // WINDOW BOUNDS

    wire [6:0]  half = {4'd0, cfg_window_half};
    wire [6:0]  a_low_diff = {1'b0, pa} - half;
    wire [6:0]  a_high_sum = {1'b0, pa} + half;
    wire [6:0]  b_low_diff = {1'b0, pb} - half;
    wire [6:0]  b_high_sum = {1'b0, pb} + half;

    // TAP WORDS

    reg  [127:0] other_word;   // u at the other peak
    reg  [127:0] first_word;   // u(t)
    reg  [127:0] second_word;  // v(t)

    always @(posedge clk) begin
        if (rd_valid) begin
            case (fetch_dest)
                FETCH_Y: other_word <= rd_data;
                FETCH_U: first_word <= rd_data;
                default: second_word <= rd_data;
            endcase
        end
    end

    always @(posedge clk) begin
        if (rd_req && rd_ack)
            fetch_dest <= fetch_kind;
    end

    // LEAK SHIFT

    // The tap distance and its shift are settled well before the first antenna of a tap is fed.
    reg  [5:0]  distance;
    reg  [9:0]  leak_product;
    wire [6:0]  tap_diff = {1'b0, tap} - {1'b0, other_peak};

    always @(posedge clk) begin
        distance <= tap_diff[6] ? 6'd0 - tap_diff[5:0] : tap_diff[5:0];
        leak_product <= distance * cfg_leak_shift;
    end

    wire        leak_gone = !strip || leak_product >= 10'd16;
    wire [3:0]  leak_amount = leak_product[3:0];

    // STRIP TABLE

    wire [14:0] table_cos;
    wire [14:0] table_sin;

    afc_sine_rom u_rom (
        .clk     (clk),
        .phase   (other_phase[15:6]),
        .cos_out (table_cos),
        .sin_out (table_sin)
    );

    wire signed [8:0] cos_low = {1'b0, table_cos[7:0]};
    wire signed [6:0] cos_high = table_cos[14:8];
    wire signed [8:0] sin_low = {1'b0, table_sin[7:0]};
    wire signed [6:0] sin_high = table_sin[14:8];

    // PIPELINE VALID

    reg  [8:0]  stage_valid;
    wire        feed = state == FEED;
    wire        inject = state == ESTIMATE;
    wire        clear_sums = state == STEP || state == ESTIMATE;

    always @(posedge clk) begin
        if (!rst_n || bist_active)
            stage_valid <= 9'd0;
        else
            stage_valid <= {stage_valid[7:4], stage_valid[3] || inject, stage_valid[2:0], feed};
    end

    // S0 ANTENNA SELECT AND MODEL

    reg  [31:0] u_sample;
    reg  [31:0] v_sample;
    reg  [31:0] y_sample;

    always @(*) begin
        case (antenna)
            2'd0: begin
                u_sample = first_word[31:0];
                v_sample = second_word[31:0];
                y_sample = other_word[31:0];
            end
            2'd1: begin
                u_sample = first_word[63:32];
                v_sample = second_word[63:32];
                y_sample = other_word[63:32];
            end
            2'd2: begin
                u_sample = first_word[95:64];
                v_sample = second_word[95:64];
                y_sample = other_word[95:64];
            end
            default: begin
                u_sample = first_word[127:96];
                v_sample = second_word[127:96];
                y_sample = other_word[127:96];
            end
        endcase
    end

    wire signed [15:0] y_re = y_sample[15:0];
    wire signed [15:0] y_im = y_sample[31:16];

    reg  signed [15:0] s0_u_re;
    reg  signed [15:0] s0_u_im;
    reg  signed [15:0] s0_v_re;
    reg  signed [15:0] s0_v_im;
    reg  signed [15:0] s0_m1_re;
    reg  signed [15:0] s0_m1_im;

    always @(posedge clk) begin
        s0_u_re <= u_sample[15:0];
        s0_u_im <= u_sample[31:16];
        s0_v_re <= v_sample[15:0];
        s0_v_im <= v_sample[31:16];
        s0_m1_re <= leak_gone ? 16'sd0 : (y_re >>> leak_amount);
        s0_m1_im <= leak_gone ? 16'sd0 : (y_im >>> leak_amount);
    end

    // S1 STRIPPED U AND ROTATION PARTIALS

    reg  signed [16:0] s1_u_re;
    reg  signed [16:0] s1_u_im;
    reg  signed [15:0] s1_v_re;
    reg  signed [15:0] s1_v_im;
    reg  signed [24:0] re_cos_low;
    reg  signed [22:0] re_cos_high;
    reg  signed [24:0] im_sin_low;
    reg  signed [22:0] im_sin_high;
    reg  signed [24:0] re_sin_low;
    reg  signed [22:0] re_sin_high;
    reg  signed [24:0] im_cos_low;
    reg  signed [22:0] im_cos_high;

    always @(posedge clk) begin
        s1_u_re <= s0_u_re - s0_m1_re;
        s1_u_im <= s0_u_im - s0_m1_im;
        s1_v_re <= s0_v_re;
        s1_v_im <= s0_v_im;
        re_cos_low <= s0_m1_re * cos_low;
        re_cos_high <= s0_m1_re * cos_high;
        im_sin_low <= s0_m1_im * sin_low;
        im_sin_high <= s0_m1_im * sin_high;
        re_sin_low <= s0_m1_re * sin_low;
        re_sin_high <= s0_m1_re * sin_high;
        im_cos_low <= s0_m1_im * cos_low;
        im_cos_high <= s0_m1_im * cos_high;
    end

    // S2 ROTATION PRODUCTS

    reg  signed [16:0] s2_u_re;
    reg  signed [16:0] s2_u_im;
    reg  signed [15:0] s2_v_re;
    reg  signed [15:0] s2_v_im;
    reg  signed [30:0] re_cos;
    reg  signed [30:0] im_sin;
    reg  signed [30:0] re_sin;
    reg  signed [30:0] im_cos;

    always @(posedge clk) begin
        s2_u_re <= s1_u_re;
        s2_u_im <= s1_u_im;
        s2_v_re <= s1_v_re;
        s2_v_im <= s1_v_im;
        re_cos <= (re_cos_high <<< 8) + $signed({{6{re_cos_low[24]}}, re_cos_low});
        im_sin <= (im_sin_high <<< 8) + $signed({{6{im_sin_low[24]}}, im_sin_low});
        re_sin <= (re_sin_high <<< 8) + $signed({{6{re_sin_low[24]}}, re_sin_low});
        im_cos <= (im_cos_high <<< 8) + $signed({{6{im_cos_low[24]}}, im_cos_low});
    end

    // S3 MODEL AT THE SECOND SYMBOL

    wire signed [30:0] m2_re_full = re_cos - im_sin;
    wire signed [30:0] m2_im_full = re_sin + im_cos;

    reg  signed [16:0] s3_u_re;
    reg  signed [16:0] s3_u_im;
    reg  signed [15:0] s3_v_re;
    reg  signed [15:0] s3_v_im;
    reg  signed [16:0] s3_m2_re;
    reg  signed [16:0] s3_m2_im;

    always @(posedge clk) begin
        s3_u_re <= s2_u_re;
        s3_u_im <= s2_u_im;
        s3_v_re <= s2_v_re;
        s3_v_im <= s2_v_im;
        s3_m2_re <= m2_re_full[30:14];
        s3_m2_im <= m2_im_full[30:14];
    end

    // S4 STRIPPED V

    // The gain multiply for both estimates reuses the product stages: re gives phiA*gain, im gives phiB*gain.
    reg  signed [16:0] s4_u_re;
    reg  signed [16:0] s4_u_im;
    reg  signed [17:0] s4_v_re;
    reg  signed [17:0] s4_v_im;

    always @(posedge clk) begin
        if (inject) begin
            s4_u_re <= {phi_b[15], phi_b};
            s4_u_im <= {phi_a[15], phi_a};
            s4_v_re <= 18'sd0;
            s4_v_im <= {2'b00, cfg_phase_gain};
        end else begin
            s4_u_re <= s3_u_re;
            s4_u_im <= s3_u_im;
            s4_v_re <= {{2{s3_v_re[15]}}, s3_v_re} - {s3_m2_re[16], s3_m2_re};
            s4_v_im <= {{2{s3_v_im[15]}}, s3_v_im} - {s3_m2_im[16], s3_m2_im};
        end
    end

    // S5 PRODUCT PARTIALS

    // Each 17x18 product is cut into three 6-bit slices of v to keep one multiplier stage near 17x6.
    wire signed [6:0] v_re_low = {1'b0, s4_v_re[5:0]};
    wire signed [6:0] v_re_mid = {1'b0, s4_v_re[11:6]};
    wire signed [5:0] v_re_high = s4_v_re[17:12];
    wire signed [6:0] v_im_low = {1'b0, s4_v_im[5:0]};
    wire signed [6:0] v_im_mid = {1'b0, s4_v_im[11:6]};
    wire signed [5:0] v_im_high = s4_v_im[17:12];

    reg  signed [23:0] rr_low;
    reg  signed [23:0] rr_mid;
    reg  signed [22:0] rr_high;
    reg  signed [23:0] ii_low;
    reg  signed [23:0] ii_mid;
    reg  signed [22:0] ii_high;
    reg  signed [23:0] ri_low;
    reg  signed [23:0] ri_mid;
    reg  signed [22:0] ri_high;
    reg  signed [23:0] ir_low;
    reg  signed [23:0] ir_mid;
    reg  signed [22:0] ir_high;

    always @(posedge clk) begin
        rr_low <= s4_u_re * v_re_low;
        rr_mid <= s4_u_re * v_re_mid;
        rr_high <= s4_u_re * v_re_high;
        ii_low <= s4_u_im * v_im_low;
        ii_mid <= s4_u_im * v_im_mid;
        ii_high <= s4_u_im * v_im_high;
        ri_low <= s4_u_re * v_im_low;
        ri_mid <= s4_u_re * v_im_mid;
        ri_high <= s4_u_re * v_im_high;
        ir_low <= s4_u_im * v_re_low;
        ir_mid <= s4_u_im * v_re_mid;
        ir_high <= s4_u_im * v_re_high;
    end

    // S6 UPPER SLICES

    reg  signed [28:0] rr_upper;
    reg  signed [28:0] ii_upper;
    reg  signed [28:0] ri_upper;
    reg  signed [28:0] ir_upper;
    reg  signed [23:0] rr_lower;
    reg  signed [23:0] ii_lower;
    reg  signed [23:0] ri_lower;
    reg  signed [23:0] ir_lower;

    always @(posedge clk) begin
        rr_upper <= (rr_high <<< 6) + $signed({{5{rr_mid[23]}}, rr_mid});
        ii_upper <= (ii_high <<< 6) + $signed({{5{ii_mid[23]}}, ii_mid});
        ri_upper <= (ri_high <<< 6) + $signed({{5{ri_mid[23]}}, ri_mid});
        ir_upper <= (ir_high <<< 6) + $signed({{5{ir_mid[23]}}, ir_mid});
        rr_lower <= rr_low;
        ii_lower <= ii_low;
        ri_lower <= ri_low;
        ir_lower <= ir_low;
    end

    // S7 PRODUCTS

    reg  signed [34:0] rr;
    reg  signed [34:0] ii;
    reg  signed [34:0] ri;
    reg  signed [34:0] ir;

    always @(posedge clk) begin
        rr <= (rr_upper <<< 6) + $signed({{11{rr_lower[23]}}, rr_lower});
        ii <= (ii_upper <<< 6) + $signed({{11{ii_lower[23]}}, ii_lower});
        ri <= (ri_upper <<< 6) + $signed({{11{ri_lower[23]}}, ri_lower});
        ir <= (ir_upper <<< 6) + $signed({{11{ir_lower[23]}}, ir_lower});
    end

    // S8 CONJUGATE PRODUCT TERMS

    reg  signed [35:0] term_re;
    reg  signed [35:0] term_im;

    always @(posedge clk) begin
        term_re <= rr + ii;
        term_im <= ri - ir;
    end

    // ACCUMULATORS

    // Each 48-bit sum is kept as two 24-bit halves with the low carry added one cycle late.
    reg  [23:0] sum_re_low;
    reg  [23:0] sum_re_high;
    reg  [23:0] sum_im_low;
    reg  [23:0] sum_im_high;
    reg         carry_re;
    reg         carry_im;

    wire [35:0] add_re = stage_valid[8] ? term_re : 36'd0;
    wire [35:0] add_im = stage_valid[8] ? term_im : 36'd0;
    wire [24:0] re_low_next = {1'b0, sum_re_low} + {1'b0, add_re[23:0]};
    wire [24:0] im_low_next = {1'b0, sum_im_low} + {1'b0, add_im[23:0]};
    wire [23:0] re_high_add = {{12{add_re[35]}}, add_re[35:24]};
    wire [23:0] im_high_add = {{12{add_im[35]}}, add_im[35:24]};

    always @(posedge clk) begin
        if (clear_sums) begin
            sum_re_low <= 24'd0;
            sum_re_high <= 24'd0;
            sum_im_low <= 24'd0;
            sum_im_high <= 24'd0;
            carry_re <= 1'b0;
            carry_im <= 1'b0;
        end else begin
            sum_re_low <= re_low_next[23:0];
            sum_im_low <= im_low_next[23:0];
            carry_re <= re_low_next[24];
            carry_im <= im_low_next[24];
            sum_re_high <= sum_re_high + re_high_add + {23'd0, carry_re};
            sum_im_high <= sum_im_high + im_high_add + {23'd0, carry_im};
        end
    end

    wire [47:0] sum_re = {sum_re_high, sum_re_low};
    wire [47:0] sum_im = {sum_im_high, sum_im_low};
    wire        settled = stage_valid == 9'd0 && !carry_re && !carry_im;

    // ANGLE

    wire        angle_start = state == DRAIN && settled;
    wire        angle_done;
    wire [15:0] angle;

    afc_cordic u_cordic (
        .clk   (clk),
        .rst_n (rst_n),
        .start (angle_start),
        .x_in  (sum_re),
        .y_in  (sum_im),
        .done  (angle_done),
        .angle (angle)
    );

    // MATCHING

    wire [31:0] est_a = sum_re[39:8];
    wire [31:0] est_b = sum_im[39:8];
    wire [31:0] est_single = va ? est_a : est_b;

    reg  [32:0] diff0;
    reg  [32:0] diff1;
    reg         a_higher;
    reg         w1_higher;
    reg         near1;

    always @(posedge clk) begin
        case (state)
            MATCH_DIFF: begin
                diff0 <= {est_single[31], est_single} - {word0[31], word0};
                diff1 <= {est_single[31], est_single} - {word1[31], word1};
                a_higher <= $signed(est_a) >= $signed(est_b);
                w1_higher <= $signed(word1) > $signed(word0);
            end
            MATCH_ABS: begin
                diff0 <= diff0[32] ? 33'd0 - diff0 : diff0;
                diff1 <= diff1[32] ? 33'd0 - diff1 : diff1;
            end
            MATCH_NEAR: begin
                near1 <= diff1 < diff0;
            end
            default: begin
            end
        endcase
    end

    wire [31:0] est_high = a_higher ? est_a : est_b;
    wire [31:0] est_low = a_higher ? est_b : est_a;

    // SEQUENCE

    assign busy = state != IDLE;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            rd_req <= 1'b0;
            rd_addr <= 8'd0;
            upd0 <= 1'b0;
            upd1 <= 1'b0;
            est0 <= 32'd0;
            est1 <= 32'd0;
            phase_a <= 16'd0;
            phase_b <= 16'd0;
            pair_count <= 16'd0;
        end else begin
            upd0 <= 1'b0;
            upd1 <= 1'b0;

            if (bist_active) begin
                state <= IDLE;
                rd_req <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            slot_first <= slot_u;
                            slot_second <= slot_v;
                            pa <= peak_a;
                            pb <= peak_b;
                            va <= valid_a;
                            vb <= valid_b;
                            if (slot_valid[slot_u] && slot_valid[slot_v])
                                state <= SETUP;
                            else
                                pair_count <= pair_count + 16'd1;
                        end
                    end
                    SETUP: begin
                        low_a <= a_low_diff[6] ? 6'd0 : a_low_diff[5:0];
                        high_a <= a_high_sum[6] ? 6'd63 : a_high_sum[5:0];
                        low_b <= b_low_diff[6] ? 6'd0 : b_low_diff[5:0];
                        high_b <= b_high_sum[6] ? 6'd63 : b_high_sum[5:0];
                        phi_a <= 16'd0;
                        phi_b <= 16'd0;
                        target_b <= 1'b0;
                        first_step <= 1'b1;
                        iteration <= 4'd1;
                        state <= STEP;
                    end
                    STEP: begin
                        if (!target_valid) begin
                            state <= NEXT;
                        end else begin
                            tap <= target_low;
                            strip <= !first_step && other_valid;
                            rd_req <= 1'b1;
                            if (!first_step && other_valid) begin
                                rd_addr <= {slot_first, other_peak};
                                fetch_kind <= FETCH_Y;
                                state <= READ_Y;
                            end else begin
                                rd_addr <= {slot_first, target_low};
                                fetch_kind <= FETCH_U;
                                state <= READ_U;
                            end
                        end
                    end
                    READ_Y: begin
                        if (rd_ack) begin
                            rd_addr <= {slot_first, tap};
                            fetch_kind <= FETCH_U;
                            state <= READ_U;
                        end
                    end
                    READ_U: begin
                        if (rd_ack) begin
                            rd_addr <= {slot_second, tap};
                            fetch_kind <= FETCH_V;
                            state <= READ_V;
                        end
                    end
                    READ_V: begin
                        if (rd_ack) begin
                            rd_req <= 1'b0;
                            state <= WAIT_V;
                        end
                    end
                    WAIT_V: begin
                        antenna <= 2'd0;
                        state <= FEED;
                    end
                    FEED: begin
                        antenna <= antenna + 2'd1;
                        if (antenna == 2'd3) begin
                            if (tap == target_high) begin
                                state <= DRAIN;
                            end else begin
                                tap <= tap + 6'd1;
                                rd_req <= 1'b1;
                                rd_addr <= {slot_first, tap + 6'd1};
                                fetch_kind <= FETCH_U;
                                state <= READ_U;
                            end
                        end
                    end
                    DRAIN: begin
                        if (settled)
                            state <= ANGLE;
                    end
                    ANGLE: begin
                        if (angle_done) begin
                            if (target_b)
                                phi_b <= angle;
                            else
                                phi_a <= angle;
                            state <= NEXT;
                        end
                    end
                    NEXT: begin
                        state <= STEP;
                        if (first_step) begin
                            first_step <= 1'b0;
                            target_b <= 1'b1;
                        end else if (target_b) begin
                            target_b <= 1'b0;
                        end else if (iteration == iteration_count) begin
                            state <= ESTIMATE;
                        end else begin
                            iteration <= iteration + 4'd1;
                            target_b <= 1'b1;
                        end
                    end
                    ESTIMATE: begin
                        state <= EST_DRAIN;
                    end
                    EST_DRAIN: begin
                        if (settled)
                            state <= MATCH_DIFF;
                    end
                    MATCH_DIFF: begin
                        state <= MATCH_ABS;
                    end
                    MATCH_ABS: begin
                        state <= MATCH_NEAR;
                    end
                    MATCH_NEAR: begin
                        state <= FINISH;
                    end
                    default: begin
                        if (va && vb) begin
                            upd0 <= 1'b1;
                            upd1 <= 1'b1;
                            est0 <= w1_higher ? est_low : est_high;
                            est1 <= w1_higher ? est_high : est_low;
                        end else if (va || vb) begin
                            if (near1) begin
                                upd1 <= 1'b1;
                                est1 <= est_single;
                            end else begin
                                upd0 <= 1'b1;
                                est0 <= est_single;
                            end
                        end
                        phase_a <= phi_a;
                        phase_b <= phi_b;
                        pair_count <= pair_count + 16'd1;
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
