// Pipelined complex rotation of one antenna sample by a table phasor.
module afc_rotator (
    input  wire        clk,
    input  wire [31:0] sample,     // Q in 31:16, I in 15:0
    input  wire [14:0] cos_value,
    input  wire [14:0] sin_value,
    output wire [31:0] result      // valid four cycles after sample
);

    wire signed [15:0] x = sample[15:0];
    wire signed [15:0] y = sample[31:16];

    // Each 16x15 product is cut into three 5-bit slices of the table value and rejoined over two cycles.
    wire signed [5:0] cos_low = {1'b0, cos_value[4:0]};
    wire signed [5:0] cos_mid = {1'b0, cos_value[9:5]};
    wire signed [4:0] cos_high = cos_value[14:10];
    wire signed [5:0] sin_low = {1'b0, sin_value[4:0]};
    wire signed [5:0] sin_mid = {1'b0, sin_value[9:5]};
    wire signed [4:0] sin_high = sin_value[14:10];

    // PARTIAL PRODUCTS

    reg signed [21:0] xc_low;
    reg signed [21:0] xc_mid;
    reg signed [20:0] xc_high;
    reg signed [21:0] ys_low;
    reg signed [21:0] ys_mid;
    reg signed [20:0] ys_high;
    reg signed [21:0] yc_low;
    reg signed [21:0] yc_mid;
    reg signed [20:0] yc_high;
    reg signed [21:0] xs_low;
    reg signed [21:0] xs_mid;
    reg signed [20:0] xs_high;

    always @(posedge clk) begin
        xc_low <= x * cos_low;
        xc_mid <= x * cos_mid;
        xc_high <= x * cos_high;
        ys_low <= y * sin_low;
        ys_mid <= y * sin_mid;
        ys_high <= y * sin_high;
        yc_low <= y * cos_low;
        yc_mid <= y * cos_mid;
        yc_high <= y * cos_high;
        xs_low <= x * sin_low;
        xs_mid <= x * sin_mid;
        xs_high <= x * sin_high;
    end

    // UPPER SLICES

    reg signed [25:0] xc_upper;
    reg signed [25:0] ys_upper;
    reg signed [25:0] yc_upper;
    reg signed [25:0] xs_upper;
    reg signed [21:0] xc_lower;
    reg signed [21:0] ys_lower;
    reg signed [21:0] yc_lower;
    reg signed [21:0] xs_lower;

    always @(posedge clk) begin
        xc_upper <= (xc_high <<< 5) + $signed({{4{xc_mid[21]}}, xc_mid});
        ys_upper <= (ys_high <<< 5) + $signed({{4{ys_mid[21]}}, ys_mid});
        yc_upper <= (yc_high <<< 5) + $signed({{4{yc_mid[21]}}, yc_mid});
        xs_upper <= (xs_high <<< 5) + $signed({{4{xs_mid[21]}}, xs_mid});
        xc_lower <= xc_low;
        ys_lower <= ys_low;
        yc_lower <= yc_low;
        xs_lower <= xs_low;
    end

    // FULL PRODUCTS

    reg signed [30:0] xc;
    reg signed [30:0] ys;
    reg signed [30:0] yc;
    reg signed [30:0] xs;

    always @(posedge clk) begin
        xc <= (xc_upper <<< 5) + $signed({{9{xc_lower[21]}}, xc_lower});
        ys <= (ys_upper <<< 5) + $signed({{9{ys_lower[21]}}, ys_lower});
        yc <= (yc_upper <<< 5) + $signed({{9{yc_lower[21]}}, yc_lower});
        xs <= (xs_upper <<< 5) + $signed({{9{xs_lower[21]}}, xs_lower});
    end

    // SUMS

    reg signed [31:0] real_sum;
    reg signed [31:0] imag_sum;

    always @(posedge clk) begin
        real_sum <= xc + ys;
        imag_sum <= yc - xs;
    end

    // ROUND AND SATURATE

    wire signed [31:0] real_round = real_sum + 32'sd8192;
    wire signed [31:0] imag_round = imag_sum + 32'sd8192;
    wire [17:0] real_scaled = real_round[31:14];
    wire [17:0] imag_scaled = imag_round[31:14];

    function [15:0] clamp16;
        input [17:0] value;
        begin
            if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
                clamp16 = value[15:0];
            else
                clamp16 = value[17] ? 16'h8000 : 16'h7fff;
        end
    endfunction

    assign result = {clamp16(imag_scaled), clamp16(real_scaled)};

endmodule
