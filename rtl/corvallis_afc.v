// Dual-Doppler frequency tracker with two NCO derotators.
module corvallis_afc #(
    parameter LANES = 3
) (
    input          clk,
    input          aclk,
    input          tck,
    input          rst_n,
    input          axil_rst_n,
    input          trst_n,

    // PILOT INPUT
    input  [127:0] s_axis_pilot_tdata,
    input  [11:0]  s_axis_pilot_tuser,
    input          s_axis_pilot_tlast,
    input          s_axis_pilot_tvalid,
    output         s_axis_pilot_tready,

    // SAMPLE INPUT
    input  [127:0] s_axis_sample_tdata,
    input          s_axis_sample_tvalid,
    output         s_axis_sample_tready,

    // DEROTATED OUTPUT
    output [255:0] m_axis_derot_tdata,
    output         m_axis_derot_tvalid,
    input          m_axis_derot_tready,

    // AXI4-LITE
    input  [11:0]  s_axil_awaddr,
    input          s_axil_awvalid,
    output         s_axil_awready,
    input  [31:0]  s_axil_wdata,
    input  [3:0]   s_axil_wstrb,
    input          s_axil_wvalid,
    output         s_axil_wready,
    output [1:0]   s_axil_bresp,
    output         s_axil_bvalid,
    input          s_axil_bready,
    input  [11:0]  s_axil_araddr,
    input          s_axil_arvalid,
    output         s_axil_arready,
    output [31:0]  s_axil_rdata,
    output [1:0]   s_axil_rresp,
    output         s_axil_rvalid,
    input          s_axil_rready,

    // TAP
    input          tms,
    input          tdi,
    output         tdo,
    output         tdo_en,

    // SCAN
    input  [15:0]  scan_in,
    output [15:0]  scan_out,
    input          scan_en,
    input          test_mode
);

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // RESETS
    wire core_open;
    wire core_rst_n;
    wire axil_open;
    wire axil_core_rst_n;

    afc_reset_sync u_core_reset (
        .clk        (clk),
        .rst_port_n (rst_n),
        .test_mode  (test_mode),
        .port_open  (core_open),
        .rst_n      (core_rst_n)
    );

    afc_reset_sync u_axil_reset (
        .clk        (aclk),
        .rst_port_n (axil_rst_n),
        .test_mode  (test_mode),
        .port_open  (axil_open),
        .rst_n      (axil_core_rst_n)
    );

    // REGISTER FILE
    wire        cfg_track_enable;
    wire [3:0]  cfg_iterations;
    wire [31:0] cfg_power_threshold;
    wire [2:0]  cfg_window_half;
    wire [3:0]  cfg_leak_shift;
    wire [15:0] cfg_tap_step;
    wire [5:0]  cfg_tap_origin;
    wire [9:0]  cfg_pilot_span;
    wire [4:0]  cfg_tap_shift;
    wire [3:0]  cfg_kp_shift;
    wire [3:0]  cfg_ki_shift;
    wire [15:0] cfg_phase_gain;
    wire [19:0] cfg_pair_timeout;

    wire        bist_active;
    wire        bist_running;
    wire        bist_done;
    wire        bist_pass;
    wire [9:0]  bist_fail;
    wire        loop0_updated;
    wire        loop1_updated;
    wire [15:0] pair_count;
    wire [15:0] good_count;
    wire [15:0] drop_count;
    wire [31:0] word0;
    wire [31:0] word1;
    wire [5:0]  peak_a;
    wire [5:0]  peak_b;
    wire [31:0] power_a;
    wire [31:0] power_b;
    wire        valid_a;
    wire        valid_b;
    wire        overlap;
    wire [15:0] phase_a;
    wire [15:0] phase_b;

    afc_regs u_regs (
        .aclk                (aclk),
        .rst_n               (axil_core_rst_n),
        .port_open           (axil_open),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .cfg_track_enable    (cfg_track_enable),
        .cfg_iterations      (cfg_iterations),
        .cfg_power_threshold (cfg_power_threshold),
        .cfg_window_half     (cfg_window_half),
        .cfg_leak_shift      (cfg_leak_shift),
        .cfg_tap_step        (cfg_tap_step),
        .cfg_tap_origin      (cfg_tap_origin),
        .cfg_pilot_span      (cfg_pilot_span),
        .cfg_tap_shift       (cfg_tap_shift),
        .cfg_kp_shift        (cfg_kp_shift),
        .cfg_ki_shift        (cfg_ki_shift),
        .cfg_phase_gain      (cfg_phase_gain),
        .cfg_pair_timeout    (cfg_pair_timeout),
        .status              ({loop1_updated, loop0_updated, bist_pass, bist_done, bist_running}),
        .pair_count          (pair_count),
        .good_count          (good_count),
        .drop_count          (drop_count),
        .freq0               (word0),
        .freq1               (word1),
        .windows             ({overlap, valid_b, valid_a, 2'b00, peak_b, 2'b00, peak_a}),
        .power_a             (power_a),
        .power_b             (power_b),
        .phase_a             (phase_a),
        .phase_b             (phase_b),
        .mbist_fail          (bist_fail)
    );

    // TAP AND BIST
    wire tap_bist_start;
    wire bist_start_req;

    afc_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tdo_en       (tdo_en),
        .bist_start   (tap_bist_start),
        .bist_done    (bist_done),
        .bist_pass    (bist_pass),
        .bist_running (bist_running),
        .bist_fail    (bist_fail)
    );

    afc_sync u_bist_start_sync (
        .clk (clk),
        .d   (tap_bist_start),
        .q   (bist_start_req)
    );

    wire          bist_m_ce;
    wire          bist_m_we;
    wire [7:0]    bist_m_addr;
    wire [127:0]  bist_m_wdata;
    wire [1023:0] bist_pilot_rdata;
    wire [127:0]  bist_store_rdata;
    wire          bist_p_ce;
    wire          bist_p_we;
    wire [5:0]    bist_p_addr;
    wire [27:0]   bist_p_wdata;
    wire [27:0]   bist_profile_rdata;

    afc_mbist u_mbist (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .start_req (bist_start_req),
        .active    (bist_active),
        .running   (bist_running),
        .done      (bist_done),
        .pass      (bist_pass),
        .fail      (bist_fail),
        .m_ce      (bist_m_ce),
        .m_we      (bist_m_we),
        .m_addr    (bist_m_addr),
        .m_wdata   (bist_m_wdata),
        .m_rdata   ({bist_store_rdata, bist_pilot_rdata}),
        .p_ce      (bist_p_ce),
        .p_we      (bist_p_we),
        .p_addr    (bist_p_addr),
        .p_wdata   (bist_p_wdata),
        .p_rdata   (bist_profile_rdata)
    );

    // PILOT INGEST AND BUFFER
    wire         pilot_tready;
    wire         pilot_wr_en;
    wire         pilot_wr_bank;
    wire [9:0]   pilot_wr_addr;
    wire [127:0] pilot_wr_data;
    wire         sym_valid;
    wire         sym_bank;
    wire [7:0]   sym_slot;
    wire [3:0]   sym_index;
    wire         sym_second;
    wire         bank_release;
    wire         bank_release_id;

    assign s_axis_pilot_tready = pilot_tready & core_open;

    afc_pilot_ingest u_ingest (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bist_active      (bist_active),
        .cfg_pair_timeout (cfg_pair_timeout),
        .s_tdata          (s_axis_pilot_tdata),
        .s_tvalid         (s_axis_pilot_tvalid & core_open),
        .s_tlast          (s_axis_pilot_tlast),
        .s_tuser          (s_axis_pilot_tuser),
        .s_tready         (pilot_tready),
        .wr_en            (pilot_wr_en),
        .wr_bank          (pilot_wr_bank),
        .wr_addr          (pilot_wr_addr),
        .wr_data          (pilot_wr_data),
        .sym_valid        (sym_valid),
        .sym_bank         (sym_bank),
        .sym_slot         (sym_slot),
        .sym_index        (sym_index),
        .sym_second       (sym_second),
        .bank_release     (bank_release),
        .bank_release_id  (bank_release_id),
        .good_count       (good_count),
        .drop_count       (drop_count)
    );

    wire         pilot_rd_en;
    wire         pilot_rd_bank;
    wire [9:0]   pilot_rd_addr;
    wire [127:0] pilot_rd_data;

    afc_pilot_buffer u_pilot_buffer (
        .clk        (clk),
        .wr_en      (pilot_wr_en),
        .wr_bank    (pilot_wr_bank),
        .wr_addr    (pilot_wr_addr),
        .wr_data    (pilot_wr_data),
        .rd_en      (pilot_rd_en),
        .rd_bank    (pilot_rd_bank),
        .rd_addr    (pilot_rd_addr),
        .rd_data    (pilot_rd_data),
        .bist_sel   (bist_active),
        .bist_ce    (bist_m_ce),
        .bist_we    (bist_m_we),
        .bist_addr  (bist_m_addr),
        .bist_wdata (bist_m_wdata),
        .bist_rdata (bist_pilot_rdata)
    );

    // CORRELATOR
    wire                  pos_strobe;
    wire                  pos_first;
    wire                  pos_last;
    wire                  pos_used;
    wire [16*LANES-1:0]   lane_step;
    wire [128*LANES-1:0]  lane_tap;
    wire [28*LANES-1:0]   lane_power;
    wire [LANES-1:0]      lane_done;
    wire                  ts_wr_en;
    wire [7:0]            ts_wr_addr;
    wire [127:0]          ts_wr_data;
    wire [3:0]            slot_set;
    wire [3:0]            slot_clear;
    wire                  pf_en;
    wire                  pf_we;
    wire [5:0]            pf_addr;
    wire [27:0]           pf_wdata;
    wire [27:0]           pf_rdata;
    wire                  pair_start;
    wire [1:0]            pair_slot_u;
    wire [1:0]            pair_slot_v;
    wire                  profile_release;

    afc_corr_ctrl #(
        .LANES (LANES)
    ) u_corr_ctrl (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .bist_active     (bist_active),
        .cfg_tap_step    (cfg_tap_step),
        .cfg_tap_origin  (cfg_tap_origin),
        .cfg_pilot_span  (cfg_pilot_span),
        .sym_valid       (sym_valid),
        .sym_bank        (sym_bank),
        .sym_second      (sym_second),
        .bank_release    (bank_release),
        .bank_release_id (bank_release_id),
        .rd_en           (pilot_rd_en),
        .rd_bank         (pilot_rd_bank),
        .rd_addr         (pilot_rd_addr),
        .pos_strobe      (pos_strobe),
        .pos_first       (pos_first),
        .pos_last        (pos_last),
        .pos_used        (pos_used),
        .lane_step       (lane_step),
        .lane_tap        (lane_tap),
        .lane_power      (lane_power),
        .lane_done       (lane_done[0]),
        .ts_wr_en        (ts_wr_en),
        .ts_wr_addr      (ts_wr_addr),
        .ts_wr_data      (ts_wr_data),
        .slot_set        (slot_set),
        .slot_clear      (slot_clear),
        .pf_en           (pf_en),
        .pf_we           (pf_we),
        .pf_addr         (pf_addr),
        .pf_wdata        (pf_wdata),
        .pf_rdata        (pf_rdata),
        .pair_start      (pair_start),
        .pair_slot_u     (pair_slot_u),
        .pair_slot_v     (pair_slot_v),
        .profile_release (profile_release)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            afc_corr_lane u_lane (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .pos_strobe (pos_strobe),
                .pos_first  (pos_first),
                .pos_last   (pos_last),
                .pos_used   (pos_used),
                .step       (lane_step[16*lane +: 16]),
                .tap_shift  (cfg_tap_shift),
                .pilot      (pilot_rd_data),
                .tap        (lane_tap[128*lane +: 128]),
                .power      (lane_power[28*lane +: 28]),
                .done       (lane_done[lane])
            );
        end
    endgenerate

    // TAP STORE AND POWER PROFILE
    wire         ts_rd_req;
    wire [7:0]   ts_rd_addr;
    wire         ts_rd_ack;
    wire         ts_rd_valid;
    wire [127:0] ts_rd_data;
    wire [3:0]   slot_valid;

    afc_tap_store u_tap_store (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .bist_active (bist_active),
        .wr_en       (ts_wr_en),
        .wr_addr     (ts_wr_addr),
        .wr_data     (ts_wr_data),
        .slot_set    (slot_set),
        .slot_clear  (slot_clear),
        .rd_req      (ts_rd_req),
        .rd_addr     (ts_rd_addr),
        .rd_ack      (ts_rd_ack),
        .rd_valid    (ts_rd_valid),
        .rd_data     (ts_rd_data),
        .slot_valid  (slot_valid),
        .bist_sel    (bist_active),
        .bist_ce     (bist_m_ce),
        .bist_we     (bist_m_we),
        .bist_addr   (bist_m_addr),
        .bist_wdata  (bist_m_wdata),
        .bist_rdata  (bist_store_rdata)
    );

    wire        c_rd_en;
    wire [5:0]  c_rd_addr;
    wire [27:0] c_rd_data;

    afc_power_profile u_power_profile (
        .clk        (clk),
        .pf_en      (pf_en),
        .pf_we      (pf_we),
        .pf_addr    (pf_addr),
        .pf_wdata   (pf_wdata),
        .pf_rdata   (pf_rdata),
        .c_rd_en    (c_rd_en),
        .c_rd_addr  (c_rd_addr),
        .c_rd_data  (c_rd_data),
        .bist_sel   (bist_active),
        .bist_ce    (bist_p_ce),
        .bist_we    (bist_p_we),
        .bist_addr  (bist_p_addr),
        .bist_wdata (bist_p_wdata),
        .bist_rdata (bist_profile_rdata)
    );

    // CLUSTERING
    wire cluster_done;

    afc_cluster u_cluster (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .bist_active         (bist_active),
        .cfg_window_half     (cfg_window_half),
        .cfg_power_threshold (cfg_power_threshold),
        .pair_start          (pair_start),
        .c_rd_en             (c_rd_en),
        .c_rd_addr           (c_rd_addr),
        .c_rd_data           (c_rd_data),
        .profile_release     (profile_release),
        .done                (cluster_done),
        .peak_a              (peak_a),
        .peak_b              (peak_b),
        .power_a             (power_a),
        .power_b             (power_b),
        .valid_a             (valid_a),
        .valid_b             (valid_b),
        .overlap             (overlap)
    );

    // Slots of the pair, kept until the fitter starts
    reg [1:0] fit_slot_u;
    reg [1:0] fit_slot_v;

    always @(posedge clk) begin
        if (pair_start) begin
            fit_slot_u <= pair_slot_u;
            fit_slot_v <= pair_slot_v;
        end
    end

    // JOINT FITTER
    wire        fitter_busy;
    wire        upd0;
    wire        upd1;
    wire [31:0] est0;
    wire [31:0] est1;
    wire        fitter_clk;

    // The fitter runs for a few thousand cycles per pair, so its clock stops between pairs
    wire fitter_clock_enable = fitter_busy | cluster_done | upd0 | upd1 | bist_active | ~core_rst_n;

    afc_clock_gate u_fitter_clock_gate (
        .clk     (clk),
        .en      (fitter_clock_enable),
        .test_en (scan_en),
        .gclk    (fitter_clk)
    );

    afc_fitter u_fitter (
        .clk             (fitter_clk),
        .rst_n           (core_rst_n),
        .bist_active     (bist_active),
        .cfg_iterations  (cfg_iterations),
        .cfg_leak_shift  (cfg_leak_shift),
        .cfg_phase_gain  (cfg_phase_gain),
        .cfg_window_half (cfg_window_half),
        .start           (cluster_done),
        .slot_u          (fit_slot_u),
        .slot_v          (fit_slot_v),
        .slot_valid      (slot_valid),
        .peak_a          (peak_a),
        .peak_b          (peak_b),
        .valid_a         (valid_a),
        .valid_b         (valid_b),
        .rd_req          (ts_rd_req),
        .rd_addr         (ts_rd_addr),
        .rd_ack          (ts_rd_ack),
        .rd_valid        (ts_rd_valid),
        .rd_data         (ts_rd_data),
        .word0           (word0),
        .word1           (word1),
        .upd0            (upd0),
        .upd1            (upd1),
        .est0            (est0),
        .est1            (est1),
        .phase_a         (phase_a),
        .phase_b         (phase_b),
        .busy            (fitter_busy),
        .pair_count      (pair_count)
    );

    // FREQUENCY-LOCKED LOOPS
    // BIST does not freeze the loops. The fitter raises no update while BIST is active, and an update raised on
    // the edge that starts BIST belongs to a pair that is already counted, so it must still reach the words.
    wire loop_freeze = ~cfg_track_enable;

    afc_fll u_fll0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .freeze       (loop_freeze),
        .cfg_kp_shift (cfg_kp_shift),
        .cfg_ki_shift (cfg_ki_shift),
        .upd          (upd0),
        .est          (est0),
        .word         (word0),
        .updated      (loop0_updated)
    );

    afc_fll u_fll1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .freeze       (loop_freeze),
        .cfg_kp_shift (cfg_kp_shift),
        .cfg_ki_shift (cfg_ki_shift),
        .upd          (upd1),
        .est          (est1),
        .word         (word1),
        .updated      (loop1_updated)
    );

    // DEROTATOR
    wire         sample_tready;
    wire         derot_tvalid;

    assign s_axis_sample_tready = sample_tready & core_open;
    assign m_axis_derot_tvalid = derot_tvalid & core_open;

    afc_derotator u_derotator (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .word0    (word0),
        .word1    (word1),
        .s_tdata  (s_axis_sample_tdata),
        .s_tvalid (s_axis_sample_tvalid & core_open),
        .s_tready (sample_tready),
        .m_tdata  (m_axis_derot_tdata),
        .m_tvalid (derot_tvalid),
        .m_tready (m_axis_derot_tready & core_open)
    );

endmodule
