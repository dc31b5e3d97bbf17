// Proportional-integral frequency loop producing one 32-bit NCO word.
module afc_fll (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        freeze,
    input  wire [3:0]  cfg_kp_shift,
    input  wire [3:0]  cfg_ki_shift,
    input  wire        upd,
    input  wire [31:0] est,
    output reg  [31:0] word,
    output reg         updated
);

    reg        stage_error;
    reg        stage_terms;
    reg        stage_commit;

    reg signed [31:0] error;
    reg signed [31:0] integral_term;
    reg signed [31:0] proportional_term;
    reg signed [31:0] integ;
    reg signed [31:0] integ_next;

    // SATURATING SUMS

    wire signed [32:0] error_wide = {est[31], est} - {word[31], word};
    wire signed [32:0] integ_wide = {integ[31], integ} + {integral_term[31], integral_term};
    wire signed [32:0] word_wide = {integ_next[31], integ_next} + {proportional_term[31], proportional_term};

    function [31:0] clamp32;
        input [32:0] value;
        begin
            if (value[32] != value[31])
                clamp32 = value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
            else
                clamp32 = value[31:0];
        end
    endfunction

    // UPDATE PIPELINE

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_error <= 1'b0;
            stage_terms <= 1'b0;
            stage_commit <= 1'b0;
        end else begin
            stage_error <= upd && !freeze;
            stage_terms <= stage_error && !freeze;
            stage_commit <= stage_terms && !freeze;
        end
    end

    always @(posedge clk) begin
        if (upd)
            error <= clamp32(error_wide);
        if (stage_error) begin
            integral_term <= error >>> cfg_ki_shift;
            proportional_term <= error >>> cfg_kp_shift;
        end
        if (stage_terms)
            integ_next <= clamp32(integ_wide);
    end

    // Integrator and word are written together so that a freeze never leaves half an update.
    always @(posedge clk) begin
        if (!rst_n) begin
            integ <= 32'd0;
            word <= 32'd0;
            updated <= 1'b0;
        end else if (stage_commit && !freeze) begin
            integ <= integ_next;
            word <= clamp32(word_wide);
            updated <= 1'b1;
        end
    end

endmodule
