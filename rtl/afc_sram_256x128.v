// One 256x128 pilot or tap store macro behind the BIST port mux.
module afc_sram_256x128 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_sel,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [127:0] bist_wdata
);

    // PORT MUX

    wire         ram_ce = bist_sel ? bist_ce : ce;
    wire         ram_we = bist_sel ? bist_we : we;
    wire [7:0]   ram_addr = bist_sel ? bist_addr : addr;
    wire [127:0] ram_wdata = bist_sel ? bist_wdata : wdata;

    // MACRO

    fakeram_256x128 ram (
        .rd_out  (rdata),
        .addr_in (ram_addr),
        .we_in   (ram_we),
        .wd_in   (ram_wdata),
        .clk     (clk),
        .ce_in   (ram_ce)
    );

endmodule
