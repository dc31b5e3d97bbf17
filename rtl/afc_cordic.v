// Iterative vectoring CORDIC giving the phase of a 48-bit complex sum.
module afc_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [47:0] x_in,      // held from start to done
    input  wire [47:0] y_in,
    output reg         done,
    output reg  [15:0] angle
);

    // PROLOGUE STAGES

    reg        stage_mag;
    reg        stage_shift;
    reg        stage_scale;
    reg        stage_fold;
    reg        running;
    reg        add_phase;   // second cycle of an iteration
    reg [3:0]  iteration;

    reg [47:22] magnitude;
    reg [4:0]  shift;
    reg signed [22:0] x_scaled;
    reg signed [22:0] y_scaled;
    reg signed [25:0] x;
    reg signed [25:0] y;

    wire signed [47:0] x_signed = x_in;
    wire signed [47:0] y_signed = y_in;
    wire [47:0] x_abs = x_in[47] ? (~x_in + 48'd1) : x_in;
    wire [47:0] y_abs = y_in[47] ? (~y_in + 48'd1) : y_in;

    // Shift count as a thermometer: bit j set when the magnitude reaches 2^(22+j).
    wire [25:0] over;
    wire [25:0] top_step;
    genvar j;
    generate
        for (j = 0; j < 26; j = j + 1) begin : g_over
            assign over[j] = |magnitude[47:22+j];
        end
    endgenerate
    assign top_step = over & ~{1'b0, over[25:1]};

    reg [4:0] shift_count;
    integer k;
    always @(*) begin
        shift_count = 5'd0;
        for (k = 0; k < 26; k = k + 1)
            shift_count = shift_count | ({5{top_step[k]}} & (k[4:0] + 5'd1));
    end

    wire signed [47:0] x_shifted = x_signed >>> shift;
    wire signed [47:0] y_shifted = y_signed >>> shift;

    // ROTATION STEP

    reg [15:0] atan;
    always @(*) begin
        case (iteration)
            4'd0:    atan = 16'd8192;
            4'd1:    atan = 16'd4836;
            4'd2:    atan = 16'd2555;
            4'd3:    atan = 16'd1297;
            4'd4:    atan = 16'd651;
            4'd5:    atan = 16'd326;
            4'd6:    atan = 16'd163;
            4'd7:    atan = 16'd81;
            4'd8:    atan = 16'd41;
            4'd9:    atan = 16'd20;
            4'd10:   atan = 16'd10;
            4'd11:   atan = 16'd5;
            4'd12:   atan = 16'd3;
            default: atan = 16'd1;
        endcase
    end

    // Each iteration takes two cycles so that the variable shift and the add sit in separate stages.
    reg signed [25:0] x_step;
    reg signed [25:0] y_step;

    // CONTROL

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_mag <= 1'b0;
            stage_shift <= 1'b0;
            stage_scale <= 1'b0;
            stage_fold <= 1'b0;
            running <= 1'b0;
            add_phase <= 1'b0;
            iteration <= 4'd0;
            done <= 1'b0;
        end else begin
            stage_mag <= start;
            stage_shift <= stage_mag && !start;
            stage_scale <= stage_shift && !start;
            stage_fold <= stage_scale && !start;
            done <= running && add_phase && iteration == 4'd13 && !start;
            if (start) begin
                running <= 1'b0;
            end else if (stage_fold) begin
                running <= 1'b1;
                add_phase <= 1'b0;
                iteration <= 4'd0;
            end else if (running) begin
                add_phase <= !add_phase;
                if (add_phase) begin
                    iteration <= iteration + 4'd1;
                    if (iteration == 4'd13)
                        running <= 1'b0;
                end
            end
        end
    end

    // DATAPATH

    always @(posedge clk) begin
        if (stage_mag)
            magnitude <= x_abs[47:22] | y_abs[47:22];

        if (stage_shift)
            shift <= shift_count;

        if (stage_scale) begin
            x_scaled <= x_shifted[22:0];
            y_scaled <= y_shifted[22:0];
        end

        if (stage_fold) begin
            if (x_scaled[22]) begin
                x <= -{{3{x_scaled[22]}}, x_scaled};
                y <= -{{3{y_scaled[22]}}, y_scaled};
                angle <= 16'd32768;
            end else begin
                x <= {{3{x_scaled[22]}}, x_scaled};
                y <= {{3{y_scaled[22]}}, y_scaled};
                angle <= 16'd0;
            end
        end else if (running && !add_phase) begin
            x_step <= x >>> iteration;
            y_step <= y >>> iteration;
        end else if (running) begin
            if (!y[25]) begin
                x <= x + y_step;
                y <= y - x_step;
                angle <= angle + atan;
            end else begin
                x <= x - y_step;
                y <= y + x_step;
                angle <= angle - atan;
            end
        end
    end

endmodule
