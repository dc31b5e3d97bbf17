// AXI4-Lite register file of the tracker on aclk.
module afc_regs (
    input             aclk,
    input             rst_n,
    input             port_open,

    // AXI4-LITE
    input      [11:0] s_axil_awaddr,
    input             s_axil_awvalid,
    output            s_axil_awready,
    input      [31:0] s_axil_wdata,
    input      [3:0]  s_axil_wstrb,
    input             s_axil_wvalid,
    output            s_axil_wready,
    output     [1:0]  s_axil_bresp,
    output            s_axil_bvalid,
    input             s_axil_bready,
    input      [11:0] s_axil_araddr,
    input             s_axil_arvalid,
    output            s_axil_arready,
    output reg [31:0] s_axil_rdata,
    output     [1:0]  s_axil_rresp,
    output            s_axil_rvalid,
    input             s_axil_rready,

    // CONFIGURATION
    output reg        cfg_track_enable,
    output reg [3:0]  cfg_iterations,
    output reg [31:0] cfg_power_threshold,
    output reg [2:0]  cfg_window_half,
    output reg [3:0]  cfg_leak_shift,
    output reg [15:0] cfg_tap_step,
    output reg [5:0]  cfg_tap_origin,
    output reg [9:0]  cfg_pilot_span,
    output reg [4:0]  cfg_tap_shift,
    output reg [3:0]  cfg_kp_shift,
    output reg [3:0]  cfg_ki_shift,
    output reg [15:0] cfg_phase_gain,
    output reg [19:0] cfg_pair_timeout,

    // STATUS FROM CLK DOMAIN
    input      [4:0]  status,
    input      [15:0] pair_count,
    input      [15:0] good_count,
    input      [15:0] drop_count,
    input      [31:0] freq0,
    input      [31:0] freq1,
    input      [18:0] windows,
    input      [31:0] power_a,
    input      [31:0] power_b,
    input      [15:0] phase_a,
    input      [15:0] phase_b,
    input      [9:0]  mbist_fail
);

    localparam ADDR_ID              = 10'h000;
    localparam ADDR_CONTROL         = 10'h001;
    localparam ADDR_ITERATIONS      = 10'h002;
    localparam ADDR_POWER_THRESHOLD = 10'h003;
    localparam ADDR_WINDOW_HALF     = 10'h004;
    localparam ADDR_LEAK_SHIFT      = 10'h005;
    localparam ADDR_TAP_STEP        = 10'h006;
    localparam ADDR_TAP_ORIGIN      = 10'h007;
    localparam ADDR_PILOT_SPAN      = 10'h008;
    localparam ADDR_TAP_SHIFT       = 10'h009;
    localparam ADDR_LOOP_GAIN       = 10'h00a;
    localparam ADDR_PHASE_GAIN      = 10'h00b;
    localparam ADDR_PAIR_TIMEOUT    = 10'h00c;
    localparam ADDR_STATUS          = 10'h010;
    localparam ADDR_PAIR_COUNT      = 10'h011;
    localparam ADDR_SYMBOL_COUNT    = 10'h012;
    localparam ADDR_FREQ0           = 10'h013;
    localparam ADDR_FREQ1           = 10'h014;
    localparam ADDR_WINDOWS         = 10'h015;
    localparam ADDR_POWER_A         = 10'h016;
    localparam ADDR_POWER_B         = 10'h017;
    localparam ADDR_PHASES          = 10'h018;
    localparam ADDR_MBIST_FAIL      = 10'h019;

    localparam BLOCK_ID = 32'h41464301;

    // WRITE CHANNEL
    reg        aw_held;
    reg        w_held;
    reg        bvalid_q;
    reg [9:0]  write_word;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;

    wire aw_take = s_axil_awvalid & s_axil_awready;
    wire w_take = s_axil_wvalid & s_axil_wready;
    wire aw_ready_q = ~aw_held & ~bvalid_q;
    wire w_ready_q = ~w_held & ~bvalid_q;
    wire write_now = aw_held & w_held;

    assign s_axil_awready = aw_ready_q & port_open;
    assign s_axil_wready = w_ready_q & port_open;
    assign s_axil_bvalid = bvalid_q & port_open;
    assign s_axil_bresp = 2'b00;

    always @(posedge aclk) begin
        if (!rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            bvalid_q <= 1'b0;
        end else begin
            if (aw_take)
                aw_held <= 1'b1;
            if (w_take)
                w_held <= 1'b1;
            if (write_now) begin
                aw_held <= 1'b0;
                w_held <= 1'b0;
                bvalid_q <= 1'b1;
            end
            if (s_axil_bvalid & s_axil_bready)
                bvalid_q <= 1'b0;
        end
    end

    always @(posedge aclk) begin
        if (aw_take)
            write_word <= s_axil_awaddr[11:2];
        if (w_take) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // Byte-merged write value
    wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    function [31:0] merge;
        input [31:0] old_value;
        begin
            merge = (old_value & ~strobe_mask) | (write_data & strobe_mask);
        end
    endfunction

    wire [31:0] next_control = merge({31'd0, cfg_track_enable});
    wire [31:0] next_iterations = merge({28'd0, cfg_iterations});
    wire [31:0] next_power_threshold = merge(cfg_power_threshold);
    wire [31:0] next_window_half = merge({29'd0, cfg_window_half});
    wire [31:0] next_leak_shift = merge({28'd0, cfg_leak_shift});
    wire [31:0] next_tap_step = merge({16'd0, cfg_tap_step});
    wire [31:0] next_tap_origin = merge({26'd0, cfg_tap_origin});
    wire [31:0] next_pilot_span = merge({22'd0, cfg_pilot_span});
    wire [31:0] next_tap_shift = merge({27'd0, cfg_tap_shift});
    wire [31:0] next_loop_gain = merge({20'd0, cfg_ki_shift, 4'd0, cfg_kp_shift});
    wire [31:0] next_phase_gain = merge({16'd0, cfg_phase_gain});
    wire [31:0] next_pair_timeout = merge({12'd0, cfg_pair_timeout});

    // CONFIGURATION REGISTERS
    always @(posedge aclk) begin
        if (!rst_n) begin
            cfg_track_enable <= 1'b1;
            cfg_iterations <= 4'd4;
            cfg_power_threshold <= 32'h0000_1000;
            cfg_window_half <= 3'd2;
            cfg_leak_shift <= 4'd2;
            cfg_tap_step <= 16'd1024;
            cfg_tap_origin <= 6'd32;
            cfg_pilot_span <= 10'd64;
            cfg_tap_shift <= 5'd12;
            cfg_kp_shift <= 4'd2;
            cfg_ki_shift <= 4'd1;
            cfg_phase_gain <= 16'd957;
            cfg_pair_timeout <= 20'h40000;
        end else if (write_now) begin
            case (write_word)
                ADDR_CONTROL:         cfg_track_enable <= next_control[0];
                ADDR_ITERATIONS:      cfg_iterations <= next_iterations[3:0];
                ADDR_POWER_THRESHOLD: cfg_power_threshold <= next_power_threshold;
                ADDR_WINDOW_HALF:     cfg_window_half <= next_window_half[2:0];
                ADDR_LEAK_SHIFT:      cfg_leak_shift <= next_leak_shift[3:0];
                ADDR_TAP_STEP:        cfg_tap_step <= next_tap_step[15:0];
                ADDR_TAP_ORIGIN:      cfg_tap_origin <= next_tap_origin[5:0];
                ADDR_PILOT_SPAN:      cfg_pilot_span <= next_pilot_span[9:0];
                ADDR_TAP_SHIFT:       cfg_tap_shift <= next_tap_shift[4:0];
                ADDR_LOOP_GAIN: begin
                    cfg_kp_shift <= next_loop_gain[3:0];
                    cfg_ki_shift <= next_loop_gain[11:8];
                end
                ADDR_PHASE_GAIN:      cfg_phase_gain <= next_phase_gain[15:0];
                ADDR_PAIR_TIMEOUT:    cfg_pair_timeout <= next_pair_timeout[19:0];
                default: ;
            endcase
        end
    end

    // READ CHANNEL
    reg rvalid_q;

    wire ar_ready_q = ~rvalid_q;
    wire ar_take = s_axil_arvalid & s_axil_arready;

    assign s_axil_arready = ar_ready_q & port_open;
    assign s_axil_rvalid = rvalid_q & port_open;
    assign s_axil_rresp = 2'b00;

    reg [31:0] read_value;

    always @(*) begin
        case (s_axil_araddr[11:2])
            ADDR_ID:              read_value = BLOCK_ID;
            ADDR_CONTROL:         read_value = {31'd0, cfg_track_enable};
            ADDR_ITERATIONS:      read_value = {28'd0, cfg_iterations};
            ADDR_POWER_THRESHOLD: read_value = cfg_power_threshold;
            ADDR_WINDOW_HALF:     read_value = {29'd0, cfg_window_half};
            ADDR_LEAK_SHIFT:      read_value = {28'd0, cfg_leak_shift};
            ADDR_TAP_STEP:        read_value = {16'd0, cfg_tap_step};
            ADDR_TAP_ORIGIN:      read_value = {26'd0, cfg_tap_origin};
            ADDR_PILOT_SPAN:      read_value = {22'd0, cfg_pilot_span};
            ADDR_TAP_SHIFT:       read_value = {27'd0, cfg_tap_shift};
            ADDR_LOOP_GAIN:       read_value = {20'd0, cfg_ki_shift, 4'd0, cfg_kp_shift};
            ADDR_PHASE_GAIN:      read_value = {16'd0, cfg_phase_gain};
            ADDR_PAIR_TIMEOUT:    read_value = {12'd0, cfg_pair_timeout};
            ADDR_STATUS:          read_value = {27'd0, status};
            ADDR_PAIR_COUNT:      read_value = {16'd0, pair_count};
            ADDR_SYMBOL_COUNT:    read_value = {drop_count, good_count};
            ADDR_FREQ0:           read_value = freq0;
            ADDR_FREQ1:           read_value = freq1;
            ADDR_WINDOWS:         read_value = {13'd0, windows};
            ADDR_POWER_A:         read_value = power_a;
            ADDR_POWER_B:         read_value = power_b;
            ADDR_PHASES:          read_value = {phase_b, phase_a};
            ADDR_MBIST_FAIL:      read_value = {22'd0, mbist_fail};
            default:              read_value = 32'd0;
        endcase
    end

    always @(posedge aclk) begin
        if (!rst_n) begin
            rvalid_q <= 1'b0;
            s_axil_rdata <= 32'd0;
        end else begin
            if (ar_take) begin
                rvalid_q <= 1'b1;
                s_axil_rdata <= read_value;
            end else if (s_axil_rvalid & s_axil_rready) begin
                rvalid_q <= 1'b0;
            end
        end
    end

endmodule
