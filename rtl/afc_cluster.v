// Delay clustering of the pair's power profile into two windows.
module afc_cluster (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_active,
    input  wire [2:0]  cfg_window_half,
    input  wire [31:0] cfg_power_threshold,
    input  wire        pair_start,
    output reg         c_rd_en,
    output reg  [5:0]  c_rd_addr,
    input  wire [27:0] c_rd_data,
    output reg         profile_release,
    output reg         done,
    output reg  [5:0]  peak_a,
    output reg  [5:0]  peak_b,
    output reg  [31:0] power_a,
    output reg  [31:0] power_b,
    output reg         valid_a,
    output reg         valid_b,
    output reg         overlap
);

    localparam IDLE   = 3'd0;
    localparam SCAN_A = 3'd1;  // find pA
    localparam SCAN_B = 3'd2;  // find pB, sum window A
    localparam SUM_B  = 3'd3;  // sum window B
    localparam FINISH = 3'd4;

    reg  [2:0]  state;
    reg  [5:0]  last_tap;

    // READ PIPELINE

    reg         fetch_valid;
    reg  [5:0]  fetch_tap;
    reg         entry_valid;
    reg  [5:0]  entry_tap;
    reg  [27:0] entry_power;

    // WORKING RESULTS

    reg  [5:0]  tap_a;
    reg  [5:0]  tap_b;
    reg  [27:0] best_power;
    reg         found;
    reg  [5:0]  low_a;
    reg  [5:0]  high_a;
    reg  [31:0] sum_a;
    reg  [31:0] sum_b;

    // WINDOW BOUNDS

    wire [6:0] half = {4'd0, cfg_window_half};
    wire [6:0] a_low_diff = {1'b0, tap_a} - half;
    wire [6:0] a_high_sum = {1'b0, tap_a} + half;
    wire [6:0] b_low_diff = {1'b0, tap_b} - half;
    wire [6:0] b_high_sum = {1'b0, tap_b} + half;
    wire [5:0] a_low = a_low_diff[6] ? 6'd0 : a_low_diff[5:0];
    wire [5:0] a_high = a_high_sum[6] ? 6'd63 : a_high_sum[5:0];
    wire [5:0] b_low = b_low_diff[6] ? 6'd0 : b_low_diff[5:0];
    wire [5:0] b_high = b_high_sum[6] ? 6'd63 : b_high_sum[5:0];

    wire [6:0] peak_diff = {1'b0, tap_a} - {1'b0, tap_b};
    wire [6:0] peak_distance = peak_diff[6] ? -peak_diff : peak_diff;
    wire       windows_overlap = peak_distance <= {half[5:0], 1'b0};

    wire       outside_a = entry_tap < low_a || entry_tap > high_a;
    wire       pass_done = !c_rd_en && !fetch_valid && !entry_valid;

    // PROFILE READS

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            fetch_valid <= c_rd_en;
            entry_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        fetch_tap <= c_rd_addr;
        entry_tap <= fetch_tap;
        entry_power <= c_rd_data;
    end

    // SEQUENCE

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            c_rd_en <= 1'b0;
            c_rd_addr <= 6'd0;
            last_tap <= 6'd0;
            profile_release <= 1'b0;
            done <= 1'b0;
        end else begin
            profile_release <= 1'b0;
            done <= 1'b0;

            if (c_rd_en) begin
                c_rd_addr <= c_rd_addr + 6'd1;
                if (c_rd_addr == last_tap)
                    c_rd_en <= 1'b0;
            end

            if (bist_active) begin
                state <= IDLE;
                c_rd_en <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (pair_start) begin
                            state <= SCAN_A;
                            c_rd_en <= 1'b1;
                            c_rd_addr <= 6'd0;
                            last_tap <= 6'd63;
                        end
                    end
                    SCAN_A: begin
                        if (pass_done) begin
                            state <= SCAN_B;
                            c_rd_en <= 1'b1;
                            c_rd_addr <= 6'd0;
                        end
                    end
                    SCAN_B: begin
                        if (pass_done) begin
                            state <= SUM_B;
                            c_rd_en <= 1'b1;
                            c_rd_addr <= b_low;
                            last_tap <= b_high;
                        end
                    end
                    SUM_B: begin
                        // The profile can be rewritten once the macro has taken the last read.
                        if (c_rd_en && c_rd_addr == last_tap)
                            profile_release <= 1'b1;
                        if (pass_done)
                            state <= FINISH;
                    end
                    default: begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                endcase
            end
        end
    end

    // PEAK SEARCH AND WINDOW SUMS

    always @(posedge clk) begin
        case (state)
            IDLE: begin
                tap_a <= 6'd0;
                best_power <= 28'd0;
            end
            SCAN_A: begin
                if (entry_valid && entry_power > best_power) begin
                    best_power <= entry_power;
                    tap_a <= entry_tap;
                end
                if (pass_done) begin
                    low_a <= a_low;
                    high_a <= a_high;
                    tap_b <= tap_a;
                    found <= 1'b0;
                    sum_a <= 32'd0;
                end
            end
            SCAN_B: begin
                if (entry_valid && outside_a && (!found || entry_power > best_power)) begin
                    best_power <= entry_power;
                    tap_b <= entry_tap;
                    found <= 1'b1;
                end
                // No clamp is needed because 15 entries below 2^28 always fit in 32 bits.
                if (entry_valid && !outside_a)
                    sum_a <= sum_a + {4'd0, entry_power};
                if (pass_done)
                    sum_b <= 32'd0;
            end
            SUM_B: begin
                if (entry_valid)
                    sum_b <= sum_b + {4'd0, entry_power};
            end
            default: begin
            end
        endcase
    end

    // RESULTS

    always @(posedge clk) begin
        if (!rst_n) begin
            peak_a <= 6'd0;
            peak_b <= 6'd0;
            power_a <= 32'd0;
            power_b <= 32'd0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            overlap <= 1'b0;
        end else if (state == FINISH && !bist_active) begin
            peak_a <= tap_a;
            peak_b <= tap_b;
            power_a <= sum_a;
            power_b <= sum_b;
            valid_a <= sum_a >= cfg_power_threshold && !windows_overlap;
            valid_b <= sum_b >= cfg_power_threshold && !windows_overlap;
            overlap <= windows_overlap;
        end
    end

endmodule
