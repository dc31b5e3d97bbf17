// Pass control that runs the correlator passes of each stored symbol and writes back their taps.
module afc_corr_ctrl #(
    parameter LANES = 4
) (
    input                       clk,
    input                       rst_n,
    input                       bist_active,
    input      [15:0]           cfg_tap_step,
    input      [5:0]            cfg_tap_origin,
    input      [9:0]            cfg_pilot_span,

    input                       sym_valid,
    input                       sym_bank,
    input                       sym_second,
    output reg                  bank_release,
    output reg                  bank_release_id,

    output reg                  rd_en,
    output reg                  rd_bank,
    output reg [9:0]            rd_addr,

    output reg                  pos_strobe,
    output reg                  pos_first,
    output reg                  pos_last,
    output reg                  pos_used,
    output reg [16*LANES-1:0]   lane_step,
    input      [128*LANES-1:0]  lane_tap,
    input      [28*LANES-1:0]   lane_power,
    input                       lane_done,

    output reg                  ts_wr_en,
    output reg [7:0]            ts_wr_addr,
    output reg [127:0]          ts_wr_data,
    output reg [3:0]            slot_set,
    output reg [3:0]            slot_clear,

    output reg                  pf_en,
    output reg                  pf_we,
    output reg [5:0]            pf_addr,
    output reg [27:0]           pf_wdata,
    input      [27:0]           pf_rdata,

    output reg                  pair_start,
    output reg [1:0]            pair_slot_u,
    output reg [1:0]            pair_slot_v,
    input                       profile_release
);

localparam [31:0] PASSES        = (64 + LANES - 1) / LANES;
localparam [31:0] LANE_TOTAL    = LANES;
localparam [4:0]  LAST_PASS     = PASSES[4:0] - 5'd1;
localparam [2:0]  LANE_COUNT    = LANE_TOTAL[2:0];
localparam [9:0]  LAST_POSITION = 10'd818;

localparam IDLE  = 2'd0;
localparam SETUP = 2'd1;
localparam READY = 2'd2;
localparam RUN   = 2'd3;

localparam WB_IDLE  = 3'd0;
localparam WB_HOLD  = 3'd1;
localparam WB_ISSUE = 3'd2;
localparam WB_READ  = 3'd3;
localparam WB_ADD   = 3'd4;
localparam WB_WRITE = 3'd5;
localparam WB_DONE  = 3'd6;
localparam WB_PAIR  = 3'd7;

reg  [1:0] state;
reg  [2:0] wb_state;
reg        wait_release;    // profile still owned by clustering

// DESCRIPTOR QUEUE
reg  [1:0] queue_valid;
reg  [1:0] queue_bank;
reg  [1:0] queue_second;

wire pop = (state == IDLE) & queue_valid[0];

always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        queue_valid <= 2'b00;
    end else if (pop) begin
        queue_valid <= {1'b0, queue_valid[1] | sym_valid};
    end else if (sym_valid) begin
        queue_valid <= {queue_valid[0], 1'b1};
    end
end

always @(posedge clk) begin
    if (pop) begin
        queue_bank[0] <= queue_valid[1] ? queue_bank[1] : sym_bank;
        queue_second[0] <= queue_valid[1] ? queue_second[1] : sym_second;
    end else if (sym_valid & ~queue_valid[0]) begin
        queue_bank[0] <= sym_bank;
        queue_second[0] <= sym_second;
    end
    if (sym_valid) begin
        queue_bank[1] <= sym_bank;
        queue_second[1] <= sym_second;
    end
end

// SYMBOL AND PASS SEQUENCE
reg  [2:0] setup_bit;
reg  [5:0] origin_bits;
reg  [4:0] pass;
reg  [6:0] tap_base;
reg  [1:0] phase;
reg  [9:0] position;
reg        symbol_bank;
reg        symbol_second;
reg  [1:0] symbol_slot;
reg  [1:0] previous_slot;
reg  [1:0] next_slot;
reg  [15:0] next_step;      // step of the next tap to hand to a lane
reg  [2:0] fill_count;      // lane steps still to compute

wire final_pass = pass == LAST_PASS;
wire pass_end   = (state == RUN) & (phase == 2'd3) & (position == LAST_POSITION);
wire filled     = fill_count == 3'd0;
wire chain      = pass_end & ~final_pass & filled & ~wait_release;
wire start      = ((state == READY) & filled & ((pass == 5'd0) | ~wait_release)) | chain;
wire strobe_next = (phase == 2'd3) & (position != LAST_POSITION);
wire [9:0] position_next = position + 10'd1;

always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        state <= IDLE;
        next_slot <= 2'd0;
        symbol_slot <= 2'd0;
    end else begin
        case (state)
        IDLE: begin
            if (pop) begin
                state <= SETUP;
                previous_slot <= symbol_slot;
                symbol_slot <= next_slot;
                next_slot <= next_slot + 2'd1;
            end
        end
        SETUP: begin
            if (setup_bit == 3'd0) begin
                state <= READY;
            end
        end
        READY: begin
            if (start) begin
                state <= RUN;
            end
        end
        default: begin
            if (pass_end & final_pass) begin
                state <= IDLE;
            end else if (pass_end & ~chain) begin
                state <= READY;
            end
        end
        endcase
    end
end

always @(posedge clk) begin
    if (pop) begin
        symbol_bank <= queue_bank[0];
        symbol_second <= queue_second[0];
        setup_bit <= 3'd5;
        origin_bits <= cfg_tap_origin;
        pass <= 5'd0;
        tap_base <= 7'd0;
    end else begin
        if (state == SETUP) begin
            setup_bit <= setup_bit - 3'd1;
            origin_bits <= {origin_bits[4:0], 1'b0};
        end
        if (pass_end) begin
            pass <= pass + 5'd1;
            tap_base <= tap_base + {4'd0, LANE_COUNT};
        end
    end
end

// LANE STEPS
// The step of tap 0 is -TAP_ORIGIN * TAP_STEP, built by shift and subtract
// over the six origin bits, and every later tap adds TAP_STEP.
always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        fill_count <= 3'd0;
    end else if ((state == SETUP) & (setup_bit == 3'd0)) begin
        fill_count <= LANE_COUNT;
    end else if (start) begin
        fill_count <= LANE_COUNT;
    end else if (~filled) begin
        fill_count <= fill_count - 3'd1;
    end
end

always @(posedge clk) begin
    if (pop) begin
        next_step <= 16'd0;
    end else if (state == SETUP) begin
        next_step <= {next_step[14:0], 1'b0} - (origin_bits[5] ? cfg_tap_step : 16'd0);
    end else if (~filled) begin
        next_step <= next_step + cfg_tap_step;
    end
end

always @(posedge clk) begin
    if (~filled) begin
        lane_step <= {next_step, lane_step[16*LANES-1:16]};
    end
end

// PILOT READS AND LANE STROBES
always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        phase <= 2'd0;
        position <= 10'd0;
        rd_en <= 1'b0;
        pos_strobe <= 1'b0;
    end else if (start) begin
        phase <= 2'd0;
        position <= 10'd0;
        rd_en <= 1'b1;
        pos_strobe <= 1'b1;
    end else if (state == RUN) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
            position <= position_next;
        end
        rd_en <= strobe_next;
        pos_strobe <= strobe_next;
    end else begin
        rd_en <= 1'b0;
        pos_strobe <= 1'b0;
    end
end

always @(posedge clk) begin
    if (start) begin
        rd_bank <= symbol_bank;
        rd_addr <= 10'd0;
        pos_first <= 1'b1;
        pos_last <= 1'b0;
        pos_used <= cfg_pilot_span != 10'd0;
    end else if ((state == RUN) & strobe_next) begin
        rd_addr <= position_next;
        pos_first <= 1'b0;
        pos_last <= position_next == LAST_POSITION;
        pos_used <= position_next < cfg_pilot_span;
    end
end

// BANK RETURN
always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        bank_release <= 1'b0;
    end else begin
        bank_release <= (state == RUN) & final_pass & (phase == 2'd0) & (position == LAST_POSITION);
    end
    bank_release_id <= symbol_bank;
end

// WRITE-BACK CONTEXT
reg        context_valid;
reg  [6:0] context_base;
reg        context_first;
reg        context_last;
reg        context_second;
reg  [1:0] context_slot;
reg  [1:0] context_partner;

always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        context_valid <= 1'b0;
    end else if (pass_end) begin
        context_valid <= 1'b1;
    end else if (wb_state == WB_PAIR) begin
        context_valid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (pass_end) begin
        context_base <= tap_base;
        context_first <= pass == 5'd0;
        context_last <= final_pass;
        context_second <= symbol_second;
        context_slot <= symbol_slot;
        context_partner <= previous_slot;
    end
end

// WRITE-BACK
reg  [2:0]  wb_lane;
reg  [28:0] wb_sum;

wire [6:0]   wb_tap = context_base + {4'd0, wb_lane};
wire         wb_over = (wb_lane == LANE_COUNT) | wb_tap[6];
wire [127:0] wb_word = lane_tap[128 * wb_lane +: 128];
wire [27:0]  wb_power = lane_power[28 * wb_lane +: 28];

always @(posedge clk) begin
    if (!rst_n || bist_active) begin
        wb_state <= WB_IDLE;
        ts_wr_en <= 1'b0;
        pf_en <= 1'b0;
        slot_set <= 4'd0;
        slot_clear <= 4'd0;
        pair_start <= 1'b0;
        wait_release <= 1'b0;
        pair_slot_u <= 2'd0;
        pair_slot_v <= 2'd0;
    end else begin
        ts_wr_en <= 1'b0;
        pf_en <= 1'b0;
        slot_set <= 4'd0;
        slot_clear <= 4'd0;
        pair_start <= 1'b0;

        if (pop) begin
            slot_clear[next_slot] <= 1'b1;
        end

        if (profile_release) begin
            wait_release <= 1'b0;
        end

        case (wb_state)
        WB_IDLE: begin
            wb_lane <= 3'd0;
            if (lane_done & context_valid) begin
                wb_state <= (context_first & wait_release) ? WB_HOLD : WB_ISSUE;
            end
        end
        WB_HOLD: begin
            if (~wait_release) begin
                wb_state <= WB_ISSUE;
            end
        end
        WB_ISSUE: begin
            if (wb_over) begin
                wb_state <= WB_DONE;
            end else begin
                ts_wr_en <= 1'b1;
                ts_wr_addr <= {context_slot, wb_tap[5:0]};
                ts_wr_data <= wb_word;
                pf_en <= 1'b1;
                pf_addr <= wb_tap[5:0];
                pf_we <= ~context_second;
                pf_wdata <= wb_power;
                if (context_second) begin
                    wb_state <= WB_READ;
                end else begin
                    wb_lane <= wb_lane + 3'd1;
                end
            end
        end
        WB_READ: begin
            wb_state <= WB_ADD;
        end
        WB_ADD: begin
            wb_sum <= pf_rdata + wb_power;
            wb_state <= WB_WRITE;
        end
        WB_WRITE: begin
            pf_en <= 1'b1;
            pf_we <= 1'b1;
            pf_wdata <= wb_sum[28] ? 28'hfffffff : wb_sum[27:0];
            wb_lane <= wb_lane + 3'd1;
            wb_state <= WB_ISSUE;
        end
        WB_DONE: begin
            wb_state <= WB_PAIR;
            if (context_last) begin
                slot_set[context_slot] <= 1'b1;
            end
        end
        default: begin
            // Pair start comes a cycle after slot_set so that the tap store
            // already shows both slots valid when the tracker sees it.
            wb_state <= WB_IDLE;
            if (context_last & context_second) begin
                pair_start <= 1'b1;
                pair_slot_u <= context_partner;
                pair_slot_v <= context_slot;
                wait_release <= 1'b1;
            end
        end
        endcase
    end
end

endmodule
