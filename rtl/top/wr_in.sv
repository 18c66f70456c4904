// Scheduler write port: input register, packet decode and the ready register

module wr_in (
    input  logic         clk,
    input  logic         rst_n,
    // rst_n one pipeline stage earlier: it clears the port's ready
    // register in the cycle before rst_n clears the logic behind the port, so
    // that no transfer completes at the edge of that reset
    input  logic         port_rst_n,
    input  logic         scan_en,

    input  logic         sch_wr_valid,
    output logic         sch_wr_ready,
    input  logic [255:0] sch_wr_data,
    input  logic [23:0]  sch_wr_tag,

    // holds from the configuration decoder and the replay controller
    input  logic         cfg_hold,
    input  logic         replay_hold,

    // transfers in this cycle, by kind
    output logic         take_normal,
    output logic         take_lane_offset,
    output logic         take_err_latency,
    output logic         take_retry_limit,

    // RETRY_LIMIT packet offered while ready is low
    output logic         offer_retry_limit,

    // input register
    output logic         in_normal,
    output logic         in_lane_offset,
    output logic [255:0] in_data,
    output logic [23:0]  in_tag
);

    localparam logic [7:0] LANE_OFFSET = 8'h00;
    localparam logic [7:0] ERR_LATENCY = 8'h01;
    localparam logic [7:0] RETRY_LIMIT = 8'h02;

    logic take;
    logic is_config;
    logic retry_limit_packet;
    logic lane_offset_ok;
    logic err_latency_ok;

    assign take = sch_wr_valid & sch_wr_ready;

    // packet decode
    assign is_config = &sch_wr_tag[23:8];

    always_comb begin
        lane_offset_ok = 1'b1;
        for (int lane = 0; lane < 8; lane++)
            if (sch_wr_data[5*lane +: 5] > 5'd20)
                lane_offset_ok = 1'b0;
    end

    assign err_latency_ok = sch_wr_data[5:0] != 6'd0 && sch_wr_data[5:0] <= 6'd48;

    assign take_normal = take & ~is_config;
    assign take_lane_offset = take & is_config & (sch_wr_tag[7:0] == LANE_OFFSET) & lane_offset_ok;
    assign take_err_latency = take & is_config & (sch_wr_tag[7:0] == ERR_LATENCY) & err_latency_ok;
    // Every RETRY_LIMIT value is in range: 0 turns the limit off (ECO 2).
    assign retry_limit_packet = is_config & (sch_wr_tag[7:0] == RETRY_LIMIT);
    assign take_retry_limit = take & retry_limit_packet;
    assign offer_retry_limit = sch_wr_valid & ~sch_wr_ready & retry_limit_packet;

    // input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_normal <= 1'b0;
            in_lane_offset <= 1'b0;
        end else begin
            in_normal <= take_normal;
            in_lane_offset <= take_lane_offset;
        end
    end

    logic input_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        in_data <= sch_wr_data;
        in_tag <= sch_wr_tag;
    end

    // ready
    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n)
            sch_wr_ready <= 1'b0;
        else
            sch_wr_ready <= ~cfg_hold & ~replay_hold;
    end

    // From a random start rst_n can read high before the reset has passed its
    // synchronizer, so the check waits for the first cycle in reset. The flag
    // is set only in an assertion's action, so that synthesis, which drops
    // assertions, never sees it.
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_mark: assert (1'b1) reset_seen <= 1'b1;
            write_in_reset: assert (!reset_seen || !take);
        end
    end

endmodule
