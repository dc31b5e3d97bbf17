// Ping-pong pilot buffer of two banks, each four 256-word macros.
module afc_pilot_buffer (
    input                clk,

    input                wr_en,
    input                wr_bank,
    input      [9:0]     wr_addr,
    input      [127:0]   wr_data,

    input                rd_en,
    input                rd_bank,
    input      [9:0]     rd_addr,
    output     [127:0]   rd_data,

    input                bist_sel,
    input                bist_ce,
    input                bist_we,
    input      [7:0]     bist_addr,
    input      [127:0]   bist_wdata,
    output     [1023:0]  bist_rdata
);

// MACROS
genvar i;
generate
    for (i = 0; i < 8; i = i + 1) begin : g_macro
        localparam [2:0] INDEX = i;

        wire write = wr_en & (wr_bank == INDEX[2]) & (wr_addr[9:8] == INDEX[1:0]);
        wire read = rd_en & (rd_bank == INDEX[2]) & (rd_addr[9:8] == INDEX[1:0]);

        afc_sram_256x128 u_sram (
            .clk        (clk),
            .ce         (write | read),
            .we         (write),
            .addr       (write ? wr_addr[7:0] : rd_addr[7:0]),
            .wdata      (wr_data),
            .rdata      (bist_rdata[128 * i +: 128]),
            .bist_sel   (bist_sel),
            .bist_ce    (bist_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wdata (bist_wdata)
        );
    end
endgenerate

// READ SELECT
reg       read_bank;
reg [1:0] read_macro;

always @(posedge clk) begin
    if (rd_en) begin
        read_bank <= rd_bank;
        read_macro <= rd_addr[9:8];
    end
end

wire [127:0] position_0 = read_bank ? bist_rdata[4 * 128 +: 128] : bist_rdata[0 * 128 +: 128];
wire [127:0] position_1 = read_bank ? bist_rdata[5 * 128 +: 128] : bist_rdata[1 * 128 +: 128];
wire [127:0] position_2 = read_bank ? bist_rdata[6 * 128 +: 128] : bist_rdata[2 * 128 +: 128];
wire [127:0] position_3 = read_bank ? bist_rdata[7 * 128 +: 128] : bist_rdata[3 * 128 +: 128];

assign rd_data = read_macro[1] ? (read_macro[0] ? position_3 : position_2)
                               : (read_macro[0] ? position_1 : position_0);

endmodule
