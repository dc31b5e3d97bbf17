// Pilot stream slave that stores TRS symbols into the ping-pong banks and pairs them.
module afc_pilot_ingest (
    input              clk,
    input              rst_n,
    input              bist_active,
    input      [19:0]  cfg_pair_timeout,

    input      [127:0] s_tdata,
    input              s_tvalid,
    input              s_tlast,
    input      [11:0]  s_tuser,
    output reg         s_tready,

    output reg         wr_en,
    output reg         wr_bank,
    output reg [9:0]   wr_addr,
    output reg [127:0] wr_data,

    output reg         sym_valid,
    output reg         sym_bank,
    output reg [7:0]   sym_slot,
    output reg [3:0]   sym_index,
    output reg         sym_second,

    input              bank_release,
    input              bank_release_id,

    output reg [15:0]  good_count,
    output reg [15:0]  drop_count
);

localparam LAST_BEAT = 10'd818;
localparam OVERLONG  = 10'd819;

// PORT REGISTERS
reg [127:0] beat_data;
reg         beat_valid;
reg         beat_last;
reg [11:0]  beat_user;
reg         beat_ready;

always @(posedge clk) begin
    beat_data <= s_tdata;
    beat_valid <= s_tvalid;
    beat_last <= s_tlast;
    beat_user <= s_tuser;
    beat_ready <= s_tready;
end

wire take = beat_valid & beat_ready;

// SYMBOL STATE
reg        open;           // a symbol is being stored
reg        discard;        // rest of a symbol abandoned at BIST
reg        bank;
reg [9:0]  count;          // beats so far, stops at 819
reg [11:0] user;
reg [1:0]  owned;          // banks held by pass control
reg        last_bank;

reg        pending;        // valid symbol waiting for its partner
reg [11:0] pending_user;
reg [20:0] pair_timer;

wire       fresh_bank = owned[0] ? 1'b1 : (owned[1] ? 1'b0 : ~last_bank);
wire       beat_bank = open ? bank : fresh_bank;
wire [9:0] beat_index = open ? count : 10'd0;
wire [11:0] beat_tag = open ? user : beat_user;
wire       complete = beat_index == LAST_BEAT;

wire       partner = pending
                   & (pending_user[11:4] == beat_tag[11:4])
                   & (beat_tag[3:0] >= 4'd4)
                   & (pending_user[3:0] == beat_tag[3:0] - 4'd4)
                   & (pair_timer <= {1'b0, cfg_pair_timeout});

// Beats that the port accepted before ready fell for BIST are still handled, so a symbol whose tlast got in is
// counted at its tlast. Only a symbol still open once no beat is in flight is abandoned.
wire       normal = take & ~discard;
wire       ends_valid = normal & beat_last & complete;
wire       ends_invalid = normal & beat_last & ~complete;
wire       port_closed = bist_active & ~beat_ready & ~s_tready;
wire       abandon = port_closed & open;

// NEXT STATE FOR READY
reg        open_next;
reg        discard_next;
reg [9:0]  count_next;
reg [1:0]  owned_next;

always @(*) begin
    open_next = open;
    discard_next = discard;
    count_next = count;
    owned_next = owned;

    if (bank_release) begin
        owned_next[bank_release_id] = 1'b0;
    end

    if (take & discard) begin
        discard_next = ~beat_last;
    end else if (take) begin
        open_next = ~beat_last;
        count_next = (beat_index == OVERLONG) ? OVERLONG : beat_index + 10'd1;
        if (ends_valid) begin
            owned_next[beat_bank] = 1'b1;
        end
    end

    if (abandon) begin
        open_next = 1'b0;
        discard_next = 1'b1;
    end

    if (bist_active) begin
        owned_next = 2'b00;
    end
end

// A beat taken at the edge that loads s_tready is only seen a cycle later, so
// ready is dropped whenever that unseen beat could end a valid symbol and
// leave no bank for the next one.
wire other_owned = owned_next[~beat_bank];
wire both_owned  = owned_next[0] & owned_next[1];
wire may_fill    = s_tready & (count_next == LAST_BEAT) & other_owned;
wire ready_next  = ~bist_active & (open_next ? ~may_fill : ~both_owned);

always @(posedge clk) begin
    if (!rst_n) begin
        s_tready <= 1'b1;
    end else begin
        s_tready <= ready_next;
    end
end

// SYMBOL TRACKING
always @(posedge clk) begin
    if (!rst_n) begin
        open <= 1'b0;
        discard <= 1'b0;
        count <= 10'd0;
        owned <= 2'b00;
        last_bank <= 1'b1;
    end else begin
        open <= open_next;
        discard <= discard_next;
        count <= count_next;
        owned <= owned_next;
        if (ends_valid) begin
            last_bank <= beat_bank;
        end
    end
end

always @(posedge clk) begin
    if (normal & ~open) begin
        bank <= fresh_bank;
        user <= beat_user;
    end
end

// BANK WRITE
always @(posedge clk) begin
    if (!rst_n) begin
        wr_en <= 1'b0;
    end else begin
        wr_en <= normal & ~bist_active & (beat_index < OVERLONG);
    end
    wr_bank <= beat_bank;
    wr_addr <= beat_index;
    wr_data <= beat_data;
end

// PAIRING
always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        pending <= 1'b0;
    end else if (ends_valid) begin
        pending <= ~partner;
    end else if (ends_invalid) begin
        pending <= 1'b0;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        pair_timer <= 21'h100000;
    end else if (ends_valid) begin
        pair_timer <= 21'd1;
    end else if (~pair_timer[20]) begin
        pair_timer <= pair_timer + 21'd1;
    end
end

always @(posedge clk) begin
    if (ends_valid) begin
        pending_user <= beat_tag;
    end
end

// DESCRIPTOR
always @(posedge clk) begin
    if (!rst_n) begin
        sym_valid <= 1'b0;
    end else begin
        sym_valid <= ends_valid & ~bist_active;
    end
    sym_bank <= beat_bank;
    sym_slot <= beat_tag[11:4];
    sym_index <= beat_tag[3:0];
    sym_second <= partner;
end

// SYMBOL COUNTS
always @(posedge clk) begin
    if (!rst_n) begin
        good_count <= 16'd0;
        drop_count <= 16'd0;
    end else begin
        if (ends_valid) begin
            good_count <= good_count + 16'd1;
        end
        if (ends_invalid | abandon) begin
            drop_count <= drop_count + 16'd1;
        end
    end
end

endmodule
