// Tap store of four 64-word symbol slots with their valid bits.
module afc_tap_store (
    input              clk,
    input              rst_n,
    input              bist_active,

    input              wr_en,
    input      [7:0]   wr_addr,
    input      [127:0] wr_data,
    input      [3:0]   slot_set,
    input      [3:0]   slot_clear,

    input              rd_req,
    input      [7:0]   rd_addr,
    output             rd_ack,
    output reg         rd_valid,
    output     [127:0] rd_data,
    output reg [3:0]   slot_valid,

    input              bist_sel,
    input              bist_ce,
    input              bist_we,
    input      [7:0]   bist_addr,
    input      [127:0] bist_wdata,
    output     [127:0] bist_rdata
);

// PORT ARBITRATION
assign rd_ack = rd_req & ~wr_en & ~bist_active;

always @(posedge clk) begin
    if (!rst_n) begin
        rd_valid <= 1'b0;
    end else begin
        rd_valid <= rd_ack;
    end
end

afc_sram_256x128 u_sram (
    .clk        (clk),
    .ce         (wr_en | rd_ack),
    .we         (wr_en),
    .addr       (wr_en ? wr_addr : rd_addr),
    .wdata      (wr_data),
    .rdata      (rd_data),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
);

assign bist_rdata = rd_data;

// SLOT VALID BITS
reg bist_seen;

always @(posedge clk) begin
    if (!rst_n) begin
        bist_seen <= 1'b0;
    end else begin
        bist_seen <= bist_active;
    end
end

always @(posedge clk) begin
    if (!rst_n || bist_active || bist_seen) begin
        slot_valid <= 4'd0;
    end else begin
        slot_valid <= (slot_valid & ~slot_clear) | slot_set;
    end
end

endmodule
