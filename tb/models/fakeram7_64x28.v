// Simulation model of the fakeram7_64x28 macro.
module fakeram7_64x28 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 28;
    parameter WORD_DEPTH = 64;
    parameter ADDR_WIDTH = 6;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // A write replaces the word rather than OR it into the old one as the
    // platform model does. A read in the same cycle returns the old word, and
    // the output is undefined after an edge with ce_in low.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
