// Power profile of 64 tap powers, shared by pass control and clustering.
module afc_power_profile (
    input         clk,

    input         pf_en,
    input         pf_we,
    input  [5:0]  pf_addr,
    input  [27:0] pf_wdata,
    output [27:0] pf_rdata,

    input         c_rd_en,
    input  [5:0]  c_rd_addr,
    output [27:0] c_rd_data,

    input         bist_sel,
    input         bist_ce,
    input         bist_we,
    input  [5:0]  bist_addr,
    input  [27:0] bist_wdata,
    output [27:0] bist_rdata
);

// PORT ARBITRATION
// Pass control wins a collision. It waits for the clustering release, so
// the two are not expected to meet.
wire [27:0] read_data;

afc_sram_64x28 u_sram (
    .clk        (clk),
    .ce         (pf_en | c_rd_en),
    .we         (pf_en & pf_we),
    .addr       (pf_en ? pf_addr : c_rd_addr),
    .wdata      (pf_wdata),
    .rdata      (read_data),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
);

assign pf_rdata = read_data;
assign c_rd_data = read_data;
assign bist_rdata = read_data;

endmodule
