// Ukulele-LaneCodec top: four channel partitions and the logic around each

// REPLAY_ENTRIES below 64 only lowers the full threshold of the replay
// buffers, so that a testbench can reach it.
module lanecodec #(
    parameter int REPLAY_ENTRIES = 64
) (
    input  logic         dfi_clk,
    input  logic         rx_clk0,
    input  logic         rx_clk1,
    input  logic         rx_clk2,
    input  logic         rx_clk3,
    input  logic         scan_clk,
    input  logic         dfi_rst_n,
    input  logic         rx_rst0_n,
    input  logic         rx_rst1_n,
    input  logic         rx_rst2_n,
    input  logic         rx_rst3_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // channel 0: scheduler write and replay notice
    input  logic         sch_wr0_valid,
    output logic         sch_wr0_ready,
    input  logic [255:0] sch_wr0_data,
    input  logic [23:0]  sch_wr0_tag,
    output logic         sch_wrp0_valid,
    input  logic         sch_wrp0_ready,
    output logic [23:0]  sch_wrp0_tag,

    // channel 0: scheduler read and reissue
    output logic         sch_rd0_valid,
    input  logic         sch_rd0_ready,
    output logic [255:0] sch_rd0_data,
    output logic [23:0]  sch_rd0_tag,
    output logic         sch_rd0_restart,
    output logic         sch_rrq0_valid,
    input  logic         sch_rrq0_ready,
    output logic [23:0]  sch_rrq0_tag,
    output logic [23:0]  sch_rrq0_len,
    output logic         sch_fault0,

    // channel 0: PHY
    output logic         phy_tx0_en,
    output logic [335:0] phy_tx0_sym,
    input  logic         phy_rx0_valid,
    input  logic [335:0] phy_rx0_sym,
    input  logic         phy_err0,

    // channel 1: scheduler write and replay notice
    input  logic         sch_wr1_valid,
    output logic         sch_wr1_ready,
    input  logic [255:0] sch_wr1_data,
    input  logic [23:0]  sch_wr1_tag,
    output logic         sch_wrp1_valid,
    input  logic         sch_wrp1_ready,
    output logic [23:0]  sch_wrp1_tag,

    // channel 1: scheduler read and reissue
    output logic         sch_rd1_valid,
    input  logic         sch_rd1_ready,
    output logic [255:0] sch_rd1_data,
    output logic [23:0]  sch_rd1_tag,
    output logic         sch_rd1_restart,
    output logic         sch_rrq1_valid,
    input  logic         sch_rrq1_ready,
    output logic [23:0]  sch_rrq1_tag,
    output logic [23:0]  sch_rrq1_len,
    output logic         sch_fault1,

    // channel 1: PHY
    output logic         phy_tx1_en,
    output logic [335:0] phy_tx1_sym,
    input  logic         phy_rx1_valid,
    input  logic [335:0] phy_rx1_sym,
    input  logic         phy_err1,

    // channel 2: scheduler write and replay notice
    input  logic         sch_wr2_valid,
    output logic         sch_wr2_ready,
    input  logic [255:0] sch_wr2_data,
    input  logic [23:0]  sch_wr2_tag,
    output logic         sch_wrp2_valid,
    input  logic         sch_wrp2_ready,
    output logic [23:0]  sch_wrp2_tag,

    // channel 2: scheduler read and reissue
    output logic         sch_rd2_valid,
    input  logic         sch_rd2_ready,
    output logic [255:0] sch_rd2_data,
    output logic [23:0]  sch_rd2_tag,
    output logic         sch_rd2_restart,
    output logic         sch_rrq2_valid,
    input  logic         sch_rrq2_ready,
    output logic [23:0]  sch_rrq2_tag,
    output logic [23:0]  sch_rrq2_len,
    output logic         sch_fault2,

    // channel 2: PHY
    output logic         phy_tx2_en,
    output logic [335:0] phy_tx2_sym,
    input  logic         phy_rx2_valid,
    input  logic [335:0] phy_rx2_sym,
    input  logic         phy_err2,

    // channel 3: scheduler write and replay notice
    input  logic         sch_wr3_valid,
    output logic         sch_wr3_ready,
    input  logic [255:0] sch_wr3_data,
    input  logic [23:0]  sch_wr3_tag,
    output logic         sch_wrp3_valid,
    input  logic         sch_wrp3_ready,
    output logic [23:0]  sch_wrp3_tag,

    // channel 3: scheduler read and reissue
    output logic         sch_rd3_valid,
    input  logic         sch_rd3_ready,
    output logic [255:0] sch_rd3_data,
    output logic [23:0]  sch_rd3_tag,
    output logic         sch_rd3_restart,
    output logic         sch_rrq3_valid,
    input  logic         sch_rrq3_ready,
    output logic [23:0]  sch_rrq3_tag,
    output logic [23:0]  sch_rrq3_len,
    output logic         sch_fault3,

    // channel 3: PHY
    output logic         phy_tx3_en,
    output logic [335:0] phy_tx3_sym,
    input  logic         phy_rx3_valid,
    input  logic [335:0] phy_rx3_sym,
    input  logic         phy_err3
);

    // dfi_clk trunk and reset
    logic dfi_trunk;
    logic dfi_rst_sync_n;
    logic chan_rst_n;
    logic top_rst_n;

    clock_mux u_dfi_clk_mux (
        .clk_func    (dfi_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (dfi_trunk)
    );

    reset_sync u_dfi_reset_sync (
        .clk       (dfi_trunk),
        .rst_n_in  (dfi_rst_n),
        .rst_n_out (dfi_rst_sync_n)
    );

    // The partitions register chan_rst_n once more, so the top takes its own
    // reset one stage later and both levels leave reset in the same cycle.
    // The ports' valid and ready registers of both levels are cleared by
    // chan_rst_n as well, a cycle before the logic behind them.
    always_ff @(posedge dfi_trunk) begin
        chan_rst_n <= dfi_rst_sync_n;
        top_rst_n <= chan_rst_n;
    end

    // channel 0
    logic         rx0_valid;
    logic [335:0] rx0_sym;
    logic         rx0_in_reset;
    logic         err0_flag;
    logic         take0_normal;
    logic         take0_lane_offset;
    logic         take0_err_latency;
    logic         take0_retry_limit;
    logic         offer0_retry_limit;
    logic         in0_normal;
    logic         in0_lane_offset;
    logic [255:0] in0_data;
    logic [23:0]  in0_tag;
    logic         cfg0_hold;
    logic         replay0_hold;
    logic         replay0_idle;
    logic [5:0]   err0_latency;
    logic         err0_latency_load;
    logic [3:0]   retry0_limit;
    logic [39:0]  cfg0_lane_offset;
    logic         cfg0_req;
    logic         cfg0_ack;
    logic         rx0_back;
    logic         restart0_done;
    logic         tx0_in_valid;
    logic [255:0] tx0_in_data;
    logic         rx0_out_valid;
    logic [255:0] rx0_out_data;
    logic         rx0_out_crc_err;
    logic         rx0_out_code_err;
    logic [2:0]   rx0_out_lost;

    rx_cap u_rx_cap0 (
        .dfi_clk      (dfi_trunk),
        .dfi_rst_n    (top_rst_n),
        .rx_clk       (rx_clk0),
        .rx_rst_n     (rx_rst0_n),
        .test_mode    (test_mode),
        .phy_rx_valid (phy_rx0_valid),
        .phy_rx_sym   (phy_rx0_sym),
        .phy_err      (phy_err0),
        .rx_valid     (rx0_valid),
        .rx_sym       (rx0_sym),
        .rx_in_reset  (rx0_in_reset),
        .err_flag     (err0_flag)
    );

    wr_in u_wr_in0 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .sch_wr_valid     (sch_wr0_valid),
        .sch_wr_ready     (sch_wr0_ready),
        .sch_wr_data      (sch_wr0_data),
        .sch_wr_tag       (sch_wr0_tag),
        .cfg_hold         (cfg0_hold),
        .replay_hold      (replay0_hold),
        .take_normal      (take0_normal),
        .take_lane_offset (take0_lane_offset),
        .take_err_latency (take0_err_latency),
        .take_retry_limit (take0_retry_limit),
        .offer_retry_limit (offer0_retry_limit),
        .in_normal        (in0_normal),
        .in_lane_offset   (in0_lane_offset),
        .in_data          (in0_data),
        .in_tag           (in0_tag)
    );

    cfg_dec u_cfg_dec0 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .take_lane_offset (take0_lane_offset),
        .take_err_latency (take0_err_latency),
        .take_retry_limit (take0_retry_limit),
        .offer_retry_limit (offer0_retry_limit),
        .port_value       (sch_wr0_data[5:0]),
        .in_lane_offset   (in0_lane_offset),
        .in_data          (in0_data[39:0]),
        .cfg_lane_offset  (cfg0_lane_offset),
        .cfg_req          (cfg0_req),
        .cfg_ack          (cfg0_ack),
        .rx_in_reset      (rx0_in_reset),
        .replay_idle      (replay0_idle),
        .err_latency      (err0_latency),
        .err_latency_load (err0_latency_load),
        .retry_limit      (retry0_limit),
        .cfg_hold         (cfg0_hold),
        .rx_back          (rx0_back),
        .restart_done     (restart0_done)
    );

    replay #(.ENTRIES (REPLAY_ENTRIES)) u_replay0 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .take_normal      (take0_normal),
        .in_normal        (in0_normal),
        .in_data          (in0_data),
        .in_tag           (in0_tag),
        .err_flag         (err0_flag),
        .err_latency      (err0_latency),
        .err_latency_load (err0_latency_load),
        .retry_limit      (retry0_limit),
        .sch_wrp_valid    (sch_wrp0_valid),
        .sch_wrp_ready    (sch_wrp0_ready),
        .sch_wrp_tag      (sch_wrp0_tag),
        .sch_fault        (sch_fault0),
        .tx_in_valid      (tx0_in_valid),
        .tx_in_data       (tx0_in_data),
        .replay_hold      (replay0_hold),
        .replay_idle      (replay0_idle)
    );

    rd_out u_rd_out0 (
        .clk             (dfi_trunk),
        .rst_n           (top_rst_n),
        .port_rst_n      (chan_rst_n),
        .scan_en         (scan_en),
        .rx_out_valid    (rx0_out_valid),
        .rx_out_data     (rx0_out_data),
        .rx_out_crc_err  (rx0_out_crc_err),
        .rx_out_code_err (rx0_out_code_err),
        .rx_out_lost     (rx0_out_lost),
        .sch_rd_valid    (sch_rd0_valid),
        .sch_rd_ready    (sch_rd0_ready),
        .sch_rd_data     (sch_rd0_data),
        .sch_rd_tag      (sch_rd0_tag),
        .sch_rd_restart  (sch_rd0_restart),
        .sch_rrq_valid   (sch_rrq0_valid),
        .sch_rrq_ready   (sch_rrq0_ready),
        .sch_rrq_tag     (sch_rrq0_tag),
        .sch_rrq_len     (sch_rrq0_len),
        .rx_back         (rx0_back),
        .restart_done    (restart0_done)
    );

    lanecodec_chan u_chan0 (
        .dfi_clk         (dfi_trunk),
        .rx_clk          (rx_clk0),
        .dfi_rst_n       (chan_rst_n),
        .rx_rst_n        (rx_rst0_n),
        .tx_in_valid     (tx0_in_valid),
        .tx_in_data      (tx0_in_data),
        .phy_tx_en       (phy_tx0_en),
        .phy_tx_sym      (phy_tx0_sym),
        .phy_rx_valid    (rx0_valid),
        .phy_rx_sym      (rx0_sym),
        .rx_out_valid    (rx0_out_valid),
        .rx_out_data     (rx0_out_data),
        .rx_out_crc_err  (rx0_out_crc_err),
        .rx_out_code_err (rx0_out_code_err),
        .rx_out_lost     (rx0_out_lost),
        .cfg_lane_offset (cfg0_lane_offset),
        .cfg_req         (cfg0_req),
        .cfg_ack         (cfg0_ack),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    // channel 1
    logic         rx1_valid;
    logic [335:0] rx1_sym;
    logic         rx1_in_reset;
    logic         err1_flag;
    logic         take1_normal;
    logic         take1_lane_offset;
    logic         take1_err_latency;
    logic         take1_retry_limit;
    logic         offer1_retry_limit;
    logic         in1_normal;
    logic         in1_lane_offset;
    logic [255:0] in1_data;
    logic [23:0]  in1_tag;
    logic         cfg1_hold;
    logic         replay1_hold;
    logic         replay1_idle;
    logic [5:0]   err1_latency;
    logic         err1_latency_load;
    logic [3:0]   retry1_limit;
    logic [39:0]  cfg1_lane_offset;
    logic         cfg1_req;
    logic         cfg1_ack;
    logic         rx1_back;
    logic         restart1_done;
    logic         tx1_in_valid;
    logic [255:0] tx1_in_data;
    logic         rx1_out_valid;
    logic [255:0] rx1_out_data;
    logic         rx1_out_crc_err;
    logic         rx1_out_code_err;
    logic [2:0]   rx1_out_lost;

    rx_cap u_rx_cap1 (
        .dfi_clk      (dfi_trunk),
        .dfi_rst_n    (top_rst_n),
        .rx_clk       (rx_clk1),
        .rx_rst_n     (rx_rst1_n),
        .test_mode    (test_mode),
        .phy_rx_valid (phy_rx1_valid),
        .phy_rx_sym   (phy_rx1_sym),
        .phy_err      (phy_err1),
        .rx_valid     (rx1_valid),
        .rx_sym       (rx1_sym),
        .rx_in_reset  (rx1_in_reset),
        .err_flag     (err1_flag)
    );

    wr_in u_wr_in1 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .sch_wr_valid     (sch_wr1_valid),
        .sch_wr_ready     (sch_wr1_ready),
        .sch_wr_data      (sch_wr1_data),
        .sch_wr_tag       (sch_wr1_tag),
        .cfg_hold         (cfg1_hold),
        .replay_hold      (replay1_hold),
        .take_normal      (take1_normal),
        .take_lane_offset (take1_lane_offset),
        .take_err_latency (take1_err_latency),
        .take_retry_limit (take1_retry_limit),
        .offer_retry_limit (offer1_retry_limit),
        .in_normal        (in1_normal),
        .in_lane_offset   (in1_lane_offset),
        .in_data          (in1_data),
        .in_tag           (in1_tag)
    );

    cfg_dec u_cfg_dec1 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .take_lane_offset (take1_lane_offset),
        .take_err_latency (take1_err_latency),
        .take_retry_limit (take1_retry_limit),
        .offer_retry_limit (offer1_retry_limit),
        .port_value       (sch_wr1_data[5:0]),
        .in_lane_offset   (in1_lane_offset),
        .in_data          (in1_data[39:0]),
        .cfg_lane_offset  (cfg1_lane_offset),
        .cfg_req          (cfg1_req),
        .cfg_ack          (cfg1_ack),
        .rx_in_reset      (rx1_in_reset),
        .replay_idle      (replay1_idle),
        .err_latency      (err1_latency),
        .err_latency_load (err1_latency_load),
        .retry_limit      (retry1_limit),
        .cfg_hold         (cfg1_hold),
        .rx_back          (rx1_back),
        .restart_done     (restart1_done)
    );

    replay #(.ENTRIES (REPLAY_ENTRIES)) u_replay1 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .take_normal      (take1_normal),
        .in_normal        (in1_normal),
        .in_data          (in1_data),
        .in_tag           (in1_tag),
        .err_flag         (err1_flag),
        .err_latency      (err1_latency),
        .err_latency_load (err1_latency_load),
        .retry_limit      (retry1_limit),
        .sch_wrp_valid    (sch_wrp1_valid),
        .sch_wrp_ready    (sch_wrp1_ready),
        .sch_wrp_tag      (sch_wrp1_tag),
        .sch_fault        (sch_fault1),
        .tx_in_valid      (tx1_in_valid),
        .tx_in_data       (tx1_in_data),
        .replay_hold      (replay1_hold),
        .replay_idle      (replay1_idle)
    );

    rd_out u_rd_out1 (
        .clk             (dfi_trunk),
        .rst_n           (top_rst_n),
        .port_rst_n      (chan_rst_n),
        .scan_en         (scan_en),
        .rx_out_valid    (rx1_out_valid),
        .rx_out_data     (rx1_out_data),
        .rx_out_crc_err  (rx1_out_crc_err),
        .rx_out_code_err (rx1_out_code_err),
        .rx_out_lost     (rx1_out_lost),
        .sch_rd_valid    (sch_rd1_valid),
        .sch_rd_ready    (sch_rd1_ready),
        .sch_rd_data     (sch_rd1_data),
        .sch_rd_tag      (sch_rd1_tag),
        .sch_rd_restart  (sch_rd1_restart),
        .sch_rrq_valid   (sch_rrq1_valid),
        .sch_rrq_ready   (sch_rrq1_ready),
        .sch_rrq_tag     (sch_rrq1_tag),
        .sch_rrq_len     (sch_rrq1_len),
        .rx_back         (rx1_back),
        .restart_done    (restart1_done)
    );

    lanecodec_chan u_chan1 (
        .dfi_clk         (dfi_trunk),
        .rx_clk          (rx_clk1),
        .dfi_rst_n       (chan_rst_n),
        .rx_rst_n        (rx_rst1_n),
        .tx_in_valid     (tx1_in_valid),
        .tx_in_data      (tx1_in_data),
        .phy_tx_en       (phy_tx1_en),
        .phy_tx_sym      (phy_tx1_sym),
        .phy_rx_valid    (rx1_valid),
        .phy_rx_sym      (rx1_sym),
        .rx_out_valid    (rx1_out_valid),
        .rx_out_data     (rx1_out_data),
        .rx_out_crc_err  (rx1_out_crc_err),
        .rx_out_code_err (rx1_out_code_err),
        .rx_out_lost     (rx1_out_lost),
        .cfg_lane_offset (cfg1_lane_offset),
        .cfg_req         (cfg1_req),
        .cfg_ack         (cfg1_ack),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    // channel 2
    logic         rx2_valid;
    logic [335:0] rx2_sym;
    logic         rx2_in_reset;
    logic         err2_flag;
    logic         take2_normal;
    logic         take2_lane_offset;
    logic         take2_err_latency;
    logic         take2_retry_limit;
    logic         offer2_retry_limit;
    logic         in2_normal;
    logic         in2_lane_offset;
    logic [255:0] in2_data;
    logic [23:0]  in2_tag;
    logic         cfg2_hold;
    logic         replay2_hold;
    logic         replay2_idle;
    logic [5:0]   err2_latency;
    logic         err2_latency_load;
    logic [3:0]   retry2_limit;
    logic [39:0]  cfg2_lane_offset;
    logic         cfg2_req;
    logic         cfg2_ack;
    logic         rx2_back;
    logic         restart2_done;
    logic         tx2_in_valid;
    logic [255:0] tx2_in_data;
    logic         rx2_out_valid;
    logic [255:0] rx2_out_data;
    logic         rx2_out_crc_err;
    logic         rx2_out_code_err;
    logic [2:0]   rx2_out_lost;

    rx_cap u_rx_cap2 (
        .dfi_clk      (dfi_trunk),
        .dfi_rst_n    (top_rst_n),
        .rx_clk       (rx_clk2),
        .rx_rst_n     (rx_rst2_n),
        .test_mode    (test_mode),
        .phy_rx_valid (phy_rx2_valid),
        .phy_rx_sym   (phy_rx2_sym),
        .phy_err      (phy_err2),
        .rx_valid     (rx2_valid),
        .rx_sym       (rx2_sym),
        .rx_in_reset  (rx2_in_reset),
        .err_flag     (err2_flag)
    );

    wr_in u_wr_in2 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .sch_wr_valid     (sch_wr2_valid),
        .sch_wr_ready     (sch_wr2_ready),
        .sch_wr_data      (sch_wr2_data),
        .sch_wr_tag       (sch_wr2_tag),
        .cfg_hold         (cfg2_hold),
        .replay_hold      (replay2_hold),
        .take_normal      (take2_normal),
        .take_lane_offset (take2_lane_offset),
        .take_err_latency (take2_err_latency),
        .take_retry_limit (take2_retry_limit),
        .offer_retry_limit (offer2_retry_limit),
        .in_normal        (in2_normal),
        .in_lane_offset   (in2_lane_offset),
        .in_data          (in2_data),
        .in_tag           (in2_tag)
    );

    cfg_dec u_cfg_dec2 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .take_lane_offset (take2_lane_offset),
        .take_err_latency (take2_err_latency),
        .take_retry_limit (take2_retry_limit),
        .offer_retry_limit (offer2_retry_limit),
        .port_value       (sch_wr2_data[5:0]),
        .in_lane_offset   (in2_lane_offset),
        .in_data          (in2_data[39:0]),
        .cfg_lane_offset  (cfg2_lane_offset),
        .cfg_req          (cfg2_req),
        .cfg_ack          (cfg2_ack),
        .rx_in_reset      (rx2_in_reset),
        .replay_idle      (replay2_idle),
        .err_latency      (err2_latency),
        .err_latency_load (err2_latency_load),
        .retry_limit      (retry2_limit),
        .cfg_hold         (cfg2_hold),
        .rx_back          (rx2_back),
        .restart_done     (restart2_done)
    );

    replay #(.ENTRIES (REPLAY_ENTRIES)) u_replay2 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .take_normal      (take2_normal),
        .in_normal        (in2_normal),
        .in_data          (in2_data),
        .in_tag           (in2_tag),
        .err_flag         (err2_flag),
        .err_latency      (err2_latency),
        .err_latency_load (err2_latency_load),
        .retry_limit      (retry2_limit),
        .sch_wrp_valid    (sch_wrp2_valid),
        .sch_wrp_ready    (sch_wrp2_ready),
        .sch_wrp_tag      (sch_wrp2_tag),
        .sch_fault        (sch_fault2),
        .tx_in_valid      (tx2_in_valid),
        .tx_in_data       (tx2_in_data),
        .replay_hold      (replay2_hold),
        .replay_idle      (replay2_idle)
    );

    rd_out u_rd_out2 (
        .clk             (dfi_trunk),
        .rst_n           (top_rst_n),
        .port_rst_n      (chan_rst_n),
        .scan_en         (scan_en),
        .rx_out_valid    (rx2_out_valid),
        .rx_out_data     (rx2_out_data),
        .rx_out_crc_err  (rx2_out_crc_err),
        .rx_out_code_err (rx2_out_code_err),
        .rx_out_lost     (rx2_out_lost),
        .sch_rd_valid    (sch_rd2_valid),
        .sch_rd_ready    (sch_rd2_ready),
        .sch_rd_data     (sch_rd2_data),
        .sch_rd_tag      (sch_rd2_tag),
        .sch_rd_restart  (sch_rd2_restart),
        .sch_rrq_valid   (sch_rrq2_valid),
        .sch_rrq_ready   (sch_rrq2_ready),
        .sch_rrq_tag     (sch_rrq2_tag),
        .sch_rrq_len     (sch_rrq2_len),
        .rx_back         (rx2_back),
        .restart_done    (restart2_done)
    );

    lanecodec_chan u_chan2 (
        .dfi_clk         (dfi_trunk),
        .rx_clk          (rx_clk2),
        .dfi_rst_n       (chan_rst_n),
        .rx_rst_n        (rx_rst2_n),
        .tx_in_valid     (tx2_in_valid),
        .tx_in_data      (tx2_in_data),
        .phy_tx_en       (phy_tx2_en),
        .phy_tx_sym      (phy_tx2_sym),
        .phy_rx_valid    (rx2_valid),
        .phy_rx_sym      (rx2_sym),
        .rx_out_valid    (rx2_out_valid),
        .rx_out_data     (rx2_out_data),
        .rx_out_crc_err  (rx2_out_crc_err),
        .rx_out_code_err (rx2_out_code_err),
        .rx_out_lost     (rx2_out_lost),
        .cfg_lane_offset (cfg2_lane_offset),
        .cfg_req         (cfg2_req),
        .cfg_ack         (cfg2_ack),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    // channel 3
    logic         rx3_valid;
    logic [335:0] rx3_sym;
    logic         rx3_in_reset;
    logic         err3_flag;
    logic         take3_normal;
    logic         take3_lane_offset;
    logic         take3_err_latency;
    logic         take3_retry_limit;
    logic         offer3_retry_limit;
    logic         in3_normal;
    logic         in3_lane_offset;
    logic [255:0] in3_data;
    logic [23:0]  in3_tag;
    logic         cfg3_hold;
    logic         replay3_hold;
    logic         replay3_idle;
    logic [5:0]   err3_latency;
    logic         err3_latency_load;
    logic [3:0]   retry3_limit;
    logic [39:0]  cfg3_lane_offset;
    logic         cfg3_req;
    logic         cfg3_ack;
    logic         rx3_back;
    logic         restart3_done;
    logic         tx3_in_valid;
    logic [255:0] tx3_in_data;
    logic         rx3_out_valid;
    logic [255:0] rx3_out_data;
    logic         rx3_out_crc_err;
    logic         rx3_out_code_err;
    logic [2:0]   rx3_out_lost;

    rx_cap u_rx_cap3 (
        .dfi_clk      (dfi_trunk),
        .dfi_rst_n    (top_rst_n),
        .rx_clk       (rx_clk3),
        .rx_rst_n     (rx_rst3_n),
        .test_mode    (test_mode),
        .phy_rx_valid (phy_rx3_valid),
        .phy_rx_sym   (phy_rx3_sym),
        .phy_err      (phy_err3),
        .rx_valid     (rx3_valid),
        .rx_sym       (rx3_sym),
        .rx_in_reset  (rx3_in_reset),
        .err_flag     (err3_flag)
    );

    wr_in u_wr_in3 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .sch_wr_valid     (sch_wr3_valid),
        .sch_wr_ready     (sch_wr3_ready),
        .sch_wr_data      (sch_wr3_data),
        .sch_wr_tag       (sch_wr3_tag),
        .cfg_hold         (cfg3_hold),
        .replay_hold      (replay3_hold),
        .take_normal      (take3_normal),
        .take_lane_offset (take3_lane_offset),
        .take_err_latency (take3_err_latency),
        .take_retry_limit (take3_retry_limit),
        .offer_retry_limit (offer3_retry_limit),
        .in_normal        (in3_normal),
        .in_lane_offset   (in3_lane_offset),
        .in_data          (in3_data),
        .in_tag           (in3_tag)
    );

    cfg_dec u_cfg_dec3 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .take_lane_offset (take3_lane_offset),
        .take_err_latency (take3_err_latency),
        .take_retry_limit (take3_retry_limit),
        .offer_retry_limit (offer3_retry_limit),
        .port_value       (sch_wr3_data[5:0]),
        .in_lane_offset   (in3_lane_offset),
        .in_data          (in3_data[39:0]),
        .cfg_lane_offset  (cfg3_lane_offset),
        .cfg_req          (cfg3_req),
        .cfg_ack          (cfg3_ack),
        .rx_in_reset      (rx3_in_reset),
        .replay_idle      (replay3_idle),
        .err_latency      (err3_latency),
        .err_latency_load (err3_latency_load),
        .retry_limit      (retry3_limit),
        .cfg_hold         (cfg3_hold),
        .rx_back          (rx3_back),
        .restart_done     (restart3_done)
    );

    replay #(.ENTRIES (REPLAY_ENTRIES)) u_replay3 (
        .clk              (dfi_trunk),
        .rst_n            (top_rst_n),
        .port_rst_n       (chan_rst_n),
        .scan_en          (scan_en),
        .take_normal      (take3_normal),
        .in_normal        (in3_normal),
        .in_data          (in3_data),
        .in_tag           (in3_tag),
        .err_flag         (err3_flag),
        .err_latency      (err3_latency),
        .err_latency_load (err3_latency_load),
        .retry_limit      (retry3_limit),
        .sch_wrp_valid    (sch_wrp3_valid),
        .sch_wrp_ready    (sch_wrp3_ready),
        .sch_wrp_tag      (sch_wrp3_tag),
        .sch_fault        (sch_fault3),
        .tx_in_valid      (tx3_in_valid),
        .tx_in_data       (tx3_in_data),
        .replay_hold      (replay3_hold),
        .replay_idle      (replay3_idle)
    );

    rd_out u_rd_out3 (
        .clk             (dfi_trunk),
        .rst_n           (top_rst_n),
        .port_rst_n      (chan_rst_n),
        .scan_en         (scan_en),
        .rx_out_valid    (rx3_out_valid),
        .rx_out_data     (rx3_out_data),
        .rx_out_crc_err  (rx3_out_crc_err),
        .rx_out_code_err (rx3_out_code_err),
        .rx_out_lost     (rx3_out_lost),
        .sch_rd_valid    (sch_rd3_valid),
        .sch_rd_ready    (sch_rd3_ready),
        .sch_rd_data     (sch_rd3_data),
        .sch_rd_tag      (sch_rd3_tag),
        .sch_rd_restart  (sch_rd3_restart),
        .sch_rrq_valid   (sch_rrq3_valid),
        .sch_rrq_ready   (sch_rrq3_ready),
        .sch_rrq_tag     (sch_rrq3_tag),
        .sch_rrq_len     (sch_rrq3_len),
        .rx_back         (rx3_back),
        .restart_done    (restart3_done)
    );

    lanecodec_chan u_chan3 (
        .dfi_clk         (dfi_trunk),
        .rx_clk          (rx_clk3),
        .dfi_rst_n       (chan_rst_n),
        .rx_rst_n        (rx_rst3_n),
        .tx_in_valid     (tx3_in_valid),
        .tx_in_data      (tx3_in_data),
        .phy_tx_en       (phy_tx3_en),
        .phy_tx_sym      (phy_tx3_sym),
        .phy_rx_valid    (rx3_valid),
        .phy_rx_sym      (rx3_sym),
        .rx_out_valid    (rx3_out_valid),
        .rx_out_data     (rx3_out_data),
        .rx_out_crc_err  (rx3_out_crc_err),
        .rx_out_code_err (rx3_out_code_err),
        .rx_out_lost     (rx3_out_lost),
        .cfg_lane_offset (cfg3_lane_offset),
        .cfg_req         (cfg3_req),
        .cfg_ack         (cfg3_ack),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

endmodule
