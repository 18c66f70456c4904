// Channel partition with the transmit coder, the receive aligner and decoder,
// the elastic buffer and the lane-offset handshake of one channel. Transmit
// runs on dfi_clk from tx_in to phy_tx in three registers. Receive runs on
// rx_clk, or on the dfi_clk trunk in scan, from phy_rx through five registers
// into the elastic buffer, which is read on dfi_clk into rx_out.

module lanecodec_chan #(
    parameter int EB_DEPTH = 6
) (
    input  logic         dfi_clk,
    input  logic         rx_clk,
    input  logic         dfi_rst_n,
    input  logic         rx_rst_n,

    // transmit
    input  logic         tx_in_valid,
    input  logic [255:0] tx_in_data,
    output logic         phy_tx_en,
    output logic [335:0] phy_tx_sym,

    // receive
    input  logic         phy_rx_valid,
    input  logic [335:0] phy_rx_sym,
    output logic         rx_out_valid,
    output logic [255:0] rx_out_data,
    output logic         rx_out_crc_err,
    output logic         rx_out_code_err,
    output logic [2:0]   rx_out_lost,

    // lane offsets
    input  logic [39:0]  cfg_lane_offset,
    input  logic         cfg_req,
    output logic         cfg_ack,

    // test
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // The chains are stitched in the layout flow.
    assign scan_out = '0;

    // clocks and resets
    logic rx_clk_int;
    logic rx_rst_n_sync;
    logic dfi_rst_n_q;

    clock_mux u_rx_clock_mux (
        .clk_func    (rx_clk),
        .clk_test    (dfi_clk),
        .select_test (test_mode),
        .clk_out     (rx_clk_int)
    );

    reset_sync u_rx_reset_sync (
        .clk       (rx_clk_int),
        .rst_n_in  (rx_rst_n),
        .rst_n_out (rx_rst_n_sync)
    );

    // last stage of the dfi reset pipeline
    always_ff @(posedge dfi_clk) begin
        dfi_rst_n_q <= dfi_rst_n;
    end

    // transmit input register
    logic         tx_input_clk;
    logic         tx_input_valid;
    logic [255:0] tx_input_data;

    clock_gate u_tx_input_gate (
        .clk         (dfi_clk),
        .enable      (tx_in_valid),
        .test_enable (scan_en),
        .gated_clk   (tx_input_clk)
    );

    always_ff @(posedge dfi_clk) begin
        if (!dfi_rst_n_q) begin
            tx_input_valid <= 1'b0;
        end else begin
            tx_input_valid <= tx_in_valid;
        end
    end

    always_ff @(posedge tx_input_clk) begin
        tx_input_data <= tx_in_data;
    end

    // CRC and mapping
    logic [7:0]   tx_crc_value;
    logic         tx_mapped_valid;
    logic [335:0] tx_mapped_symbols;

    tx_crc u_tx_crc (
        .data (tx_input_data),
        .crc  (tx_crc_value)
    );

    tx_map u_tx_map (
        .clk         (dfi_clk),
        .rst_n       (dfi_rst_n_q),
        .scan_en     (scan_en),
        .in_valid    (tx_input_valid),
        .in_data     (tx_input_data),
        .crc         (tx_crc_value),
        .out_valid   (tx_mapped_valid),
        .out_symbols (tx_mapped_symbols)
    );

    tx_out u_tx_out (
        .clk        (dfi_clk),
        .rst_n      (dfi_rst_n_q),
        .port_rst_n (dfi_rst_n),
        .scan_en    (scan_en),
        .in_valid   (tx_mapped_valid),
        .in_symbols (tx_mapped_symbols),
        .phy_tx_en  (phy_tx_en),
        .phy_tx_sym (phy_tx_sym)
    );

    // receive alignment and decoding
    logic [39:0]  lane_offset;
    logic         aligned_valid;
    logic [335:0] aligned_symbols;
    logic         frame_valid;
    logic [263:0] frame;
    logic         frame_code_err;
    logic         frame_crc_err;

    rx_align u_rx_align (
        .clk          (rx_clk_int),
        .rst_n        (rx_rst_n_sync),
        .scan_en      (scan_en),
        .phy_rx_valid (phy_rx_valid),
        .phy_rx_sym   (phy_rx_sym),
        .lane_offset  (lane_offset),
        .out_valid    (aligned_valid),
        .out_symbols  (aligned_symbols)
    );

    rx_demap u_rx_demap (
        .clk          (rx_clk_int),
        .rst_n        (rx_rst_n_sync),
        .scan_en      (scan_en),
        .in_valid     (aligned_valid),
        .in_symbols   (aligned_symbols),
        .out_valid    (frame_valid),
        .out_frame    (frame),
        .out_code_err (frame_code_err)
    );

    rx_crc u_rx_crc (
        .frame   (frame),
        .crc_err (frame_crc_err)
    );

    // elastic buffer and handshakes
    logic dfi_halted;
    logic dfi_running;
    logic rx_clear;
    logic rx_halted;

    rx_eb #(
        .DEPTH (EB_DEPTH)
    ) u_rx_eb (
        .rx_clk         (rx_clk_int),
        .rx_rst_n       (rx_rst_n_sync),
        .write_valid    (frame_valid),
        .write_data     (frame[263:8]),
        .write_crc_err  (frame_crc_err),
        .write_code_err (frame_code_err),
        .rx_clear       (rx_clear),
        .rx_halted      (rx_halted),
        .dfi_clk        (dfi_clk),
        .dfi_rst_n      (dfi_rst_n_q),
        .scan_en        (scan_en),
        .dfi_halted     (dfi_halted),
        .dfi_running    (dfi_running),
        .out_valid      (rx_out_valid),
        .out_data       (rx_out_data),
        .out_crc_err    (rx_out_crc_err),
        .out_code_err   (rx_out_code_err),
        .out_lost       (rx_out_lost)
    );

    cfg_sync u_cfg_sync (
        .dfi_clk         (dfi_clk),
        .dfi_rst_n       (dfi_rst_n_q),
        .dfi_halted      (dfi_halted),
        .dfi_running     (dfi_running),
        .cfg_req         (cfg_req),
        .cfg_lane_offset (cfg_lane_offset),
        .cfg_ack         (cfg_ack),
        .rx_clk          (rx_clk_int),
        .rx_rst_n        (rx_rst_n_sync),
        .rx_clear        (rx_clear),
        .rx_halted       (rx_halted),
        .scan_en         (scan_en),
        .lane_offset     (lane_offset)
    );

endmodule
