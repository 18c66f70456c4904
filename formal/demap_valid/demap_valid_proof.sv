// The partition in functional mode, with legal clocks and resets and every
// other input free

module demap_valid_proof #(
    parameter int DFI_RESET_EDGES = 7,
    parameter int RX_RESET_EDGES = 7,
    parameter bit SLIPS = 1'b1,
    parameter int SLIP_STEPS = 64,
    parameter int RX_MAX_STEPS = 16
) (
    input  logic         gclk,
    input  logic         rx_toggle,
    input  logic         dfi_reset_request,
    input  logic         rx_reset_request,
    input  logic         tx_in_valid,
    input  logic [255:0] tx_in_data,
    input  logic         phy_rx_valid,
    input  logic [335:0] phy_rx_sym,
    input  logic [39:0]  cfg_lane_offset,
    input  logic         cfg_req,
    input  logic [3:0]   scan_in
);

    logic dfi_clk;
    logic rx_clk;
    logic dfi_rst_n;
    logic rx_rst_n;

    need_req_env #(
        .CHANNELS        (1),
        .DFI_RESET_EDGES (DFI_RESET_EDGES),
        .RX_RESET_EDGES  (RX_RESET_EDGES),
        .SLIPS           (SLIPS),
        .SLIP_STEPS      (SLIP_STEPS),
        .RX_MAX_STEPS    (RX_MAX_STEPS)
    ) u_env (
        .gclk              (gclk),
        .rx_toggle         (rx_toggle),
        .dfi_reset_request (dfi_reset_request),
        .rx_reset_request  (rx_reset_request),
        .dfi_clk           (dfi_clk),
        .rx_clk            (rx_clk),
        .dfi_rst_n         (dfi_rst_n),
        .rx_rst_n          (rx_rst_n)
    );

    lanecodec_chan u_chan (
        .dfi_clk         (dfi_clk),
        .rx_clk          (rx_clk),
        .dfi_rst_n       (dfi_rst_n),
        .rx_rst_n        (rx_rst_n),
        .tx_in_valid     (tx_in_valid),
        .tx_in_data      (tx_in_data),
        .phy_tx_en       (),
        .phy_tx_sym      (),
        .phy_rx_valid    (phy_rx_valid),
        .phy_rx_sym      (phy_rx_sym),
        .rx_out_valid    (),
        .rx_out_data     (),
        .rx_out_crc_err  (),
        .rx_out_code_err (),
        .rx_out_lost     (),
        .cfg_lane_offset (cfg_lane_offset),
        .cfg_req         (cfg_req),
        .cfg_ack         (),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (scan_in),
        .scan_out        ()
    );

endmodule

bind lanecodec_chan demap_valid_check u_check (
    .clk          (rx_clk_int),
    .rst_n        (rx_rst_n_sync),
    .scan_en      (scan_en),
    .in_valid     (aligned_valid),
    .in_symbols   (aligned_symbols),
    .out_valid    (frame_valid),
    .decode_valid (u_rx_demap.decode_valid),
    .rx_halted    (u_rx_eb.rx_halted)
);
