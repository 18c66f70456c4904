// Configuration registers of one channel and the lane-offset handshake.
// LANE_OFFSET is taken from the write input register. ERR_LATENCY and
// RETRY_LIMIT are taken straight from the port, so that the port is held for
// one cycle only when a new latency finds the replay buffer empty, and a new
// retry limit applies from the next cycle. We send the offsets again after
// either reset and whenever the receive side has been reset, and we hold the
// write port until the receive side has them.

module cfg_dec (
    input  logic        clk,
    input  logic        rst_n,

    // packets
    input  logic        take_lane_offset,
    input  logic        take_err_latency,
    input  logic        take_retry_limit,
    input  logic        offer_retry_limit,
    input  logic [5:0]  port_value,
    input  logic        in_lane_offset,
    input  logic [39:0] in_data,

    // partition
    output logic [39:0] cfg_lane_offset,
    output logic        cfg_req,
    input  logic        cfg_ack,
    input  logic        rx_in_reset,

    // replay controller
    input  logic        replay_idle,
    output logic [5:0]  err_latency,
    output logic        err_latency_load,
    output logic [3:0]  retry_limit,

    // write port and read sequencing
    output logic        cfg_hold,
    output logic        rx_back,
    input  logic        restart_done
);

    logic need_req;
    logic need_req_d;
    logic wait_ack;
    logic wait_ack_d;
    logic ack_seen;
    logic ack_fell;
    logic send_req;
    logic restart_owed;

    // lane-offset handshake
    assign ack_fell = ack_seen & ~cfg_ack & ~need_req & ~wait_ack;

    // Hold the request back while a new offset is being taken, so that the
    // partition never sees the offsets change under a request.
    assign send_req = need_req & ~rx_in_reset & ~in_lane_offset;

    always_comb begin
        need_req_d = need_req;
        wait_ack_d = wait_ack;
        if (wait_ack & cfg_ack & ~cfg_req)
            wait_ack_d = 1'b0;
        if (send_req) begin
            need_req_d = 1'b0;
            wait_ack_d = 1'b1;
        end
        if (in_lane_offset | ack_fell)
            need_req_d = 1'b1;
        if (rx_in_reset) begin
            need_req_d = 1'b1;
            wait_ack_d = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            need_req <= 1'b1;
            wait_ack <= 1'b0;
            ack_seen <= 1'b0;
            cfg_req <= 1'b0;
        end else begin
            need_req <= need_req_d;
            wait_ack <= wait_ack_d;
            ack_seen <= cfg_ack;
            cfg_req <= send_req;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            cfg_lane_offset <= '0;
        else if (in_lane_offset)
            cfg_lane_offset <= in_data;
    end

    // read restart after a receive reset
    always_ff @(posedge clk) begin
        if (!rst_n)
            restart_owed <= 1'b1;
        else if (rx_in_reset | ack_fell)
            restart_owed <= 1'b1;
        else if (restart_done)
            restart_owed <= 1'b0;
    end

    assign rx_back = restart_owed & ~need_req & ~wait_ack & ~rx_in_reset;

    // error flag latency
    logic       latency_pending;
    logic       latency_pending_d;
    logic [5:0] latency_next;

    assign err_latency_load = latency_pending & replay_idle;
    assign latency_pending_d = take_err_latency | (latency_pending & ~replay_idle);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            latency_pending <= 1'b0;
            err_latency <= 6'd16;
        end else begin
            latency_pending <= latency_pending_d;
            if (err_latency_load)
                err_latency <= latency_next;
        end
    end

    always_ff @(posedge clk) begin
        if (take_err_latency)
            latency_next <= port_value;
    end

    // The fault at the eighth failure in a row at the acknowledge pointer, as
    // the system's write-retry policy asks (ECO 1). While the limit is 0 a packet that is
    // only offered, with the port held, loads it too, so that the scheduler
    // can end a replay that never opens the port. Later offers change nothing
    // because the limit is no longer 0, and the reset wins over both loads.
    always_ff @(posedge clk) begin
        if (!rst_n)
            retry_limit <= 4'd8;
        else if (take_retry_limit | (offer_retry_limit & (retry_limit == 4'd0)))
            retry_limit <= port_value[3:0];
    end

    // write port hold for the next cycle
    assign cfg_hold = need_req_d | wait_ack_d | latency_pending_d | take_lane_offset;

endmodule
