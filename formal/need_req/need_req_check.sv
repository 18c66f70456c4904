// A copy of the decoder under test beside one channel's decoder, fed with that
// decoder's inputs. From the decoder's first reset on, every output of the
// copy must equal the decoder's own. The assertion also carries two facts
// about the receive reset, which the prover needs as steps: when the
// partition or the top first sees a reset, the reset is still asserted and
// both of the top's rx_clk stages are low.

module need_req_check #(
    parameter bit FACTS = 1'b1
) (
    // decoder ports
    input logic        clk,
    input logic        rst_n,
    input logic        take_lane_offset,
    input logic        take_err_latency,
    input logic        take_retry_limit,
    input logic        offer_retry_limit,
    input logic [5:0]  port_value,
    input logic        in_lane_offset,
    input logic [39:0] in_data,
    input logic [39:0] cfg_lane_offset,
    input logic        cfg_req,
    input logic        cfg_ack,
    input logic        rx_in_reset,
    input logic        replay_idle,
    input logic [5:0]  err_latency,
    input logic        err_latency_load,
    input logic [3:0]  retry_limit,
    input logic        cfg_hold,
    input logic        rx_back,
    input logic        restart_done,

    // receive reset: the pin, the top's rx_clk and dfi_clk stages, and the
    // partition's dfi_clk stage and halt
    input logic        rx_clk,
    input logic        rx_rst_n,
    input logic        r0,
    input logic        r1,
    input logic        t0,
    input logic        t1,
    input logic        s1,
    input logic        halted
);

    // The copy stays in reset until the decoder takes its first reset, so
    // that both leave it in the same state. A reset at the first edge is
    // skipped, because the decoder's and the partition's last reset stages
    // power up apart and only agree from the second edge on.
    logic first_edge = 1'b1;
    logic seen_reset = 1'b0;

    always_ff @(posedge clk) begin
        first_edge <= 1'b0;
        if (!rst_n && !first_edge)
            seen_reset <= 1'b1;
    end

    logic [39:0] copy_lane_offset;
    logic        copy_req;
    logic [5:0]  copy_err_latency;
    logic        copy_err_latency_load;
    logic [3:0]  copy_retry_limit;
    logic        copy_hold;
    logic        copy_rx_back;

    cfg_dec_under_test u_copy (
        .clk              (clk),
        .rst_n            (rst_n & seen_reset),
        .take_lane_offset (take_lane_offset),
        .take_err_latency (take_err_latency),
        .take_retry_limit (take_retry_limit),
        .offer_retry_limit (offer_retry_limit),
        .port_value       (port_value),
        .in_lane_offset   (in_lane_offset),
        .in_data          (in_data),
        .cfg_lane_offset  (copy_lane_offset),
        .cfg_req          (copy_req),
        .cfg_ack          (cfg_ack),
        .rx_in_reset      (rx_in_reset),
        .replay_idle      (replay_idle),
        .err_latency      (copy_err_latency),
        .err_latency_load (copy_err_latency_load),
        .retry_limit      (copy_retry_limit),
        .cfg_hold         (copy_hold),
        .rx_back          (copy_rx_back),
        .restart_done     (restart_done)
    );

    logic outputs_equal;

    assign outputs_equal = copy_lane_offset == cfg_lane_offset && copy_req == cfg_req
        && copy_err_latency == err_latency && copy_err_latency_load == err_latency_load
        && copy_retry_limit == retry_limit && copy_hold == cfg_hold && copy_rx_back == rx_back;

    // receive reset facts, once the power-up states of the stages are gone
    logic [1:0] rx_edges = '0;
    logic [2:0] dfi_edges = '0;
    logic       settled;

    always_ff @(posedge rx_clk) begin
        if (rx_edges != 2'd3)
            rx_edges <= rx_edges + 2'd1;
    end

    always_ff @(posedge clk) begin
        if (dfi_edges != 3'd7)
            dfi_edges <= dfi_edges + 3'd1;
    end

    assign settled = rx_edges == 2'd3 && dfi_edges == 3'd7;

    logic reset_held;
    logic partition_sees;
    logic top_sees;

    assign reset_held = !rx_rst_n && !r0 && !r1;
    assign partition_sees = s1 && !halted;
    assign top_sees = t1 && !t0;

    always_comb begin
        assert ((!seen_reset || outputs_equal)
            && (!FACTS || !settled || !partition_sees || reset_held)
            && (!FACTS || !settled || !top_sees || reset_held));
    end

endmodule
