// Latch-based clock gate taken from the standard-cell library.
module afc_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_R gate (
        .GCLK (gclk),
        .ENA  (en),
        .SE   (test_en),
        .CLK  (clk)
    );

endmodule
