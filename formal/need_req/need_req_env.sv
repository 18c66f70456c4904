// Legal clocks and resets for the proof, one step of the global clock at a time

module need_req_env #(
    parameter int CHANNELS = 4,
    parameter int DFI_RESET_EDGES = 7,
    parameter int RX_RESET_EDGES = 7,
    parameter bit SLIPS = 1'b1,
    parameter int SLIP_STEPS = 64,
    parameter int RX_MAX_STEPS = 16
) (
    input  logic                gclk,
    input  logic [CHANNELS-1:0] rx_toggle,
    input  logic                dfi_reset_request,
    input  logic [CHANNELS-1:0] rx_reset_request,
    output logic                dfi_clk,
    output logic [CHANNELS-1:0] rx_clk,
    output logic                dfi_rst_n,
    output logic [CHANNELS-1:0] rx_rst_n
);

    // dfi_clk: four steps a period, rising from step 1 to step 2
    logic [1:0] phase;
    logic       dfi_rise;

    assign dfi_clk = phase[1];
    assign dfi_rise = phase == 2'd1;

    always_ff @(posedge gclk) begin
        phase <= phase + 2'd1;
    end

    // dfi_rst_n, low from power-up and for at least DFI_RESET_EDGES edges
    logic       dfi_reset_q = 1'b1;
    logic [3:0] dfi_reset_count = '0;
    logic [3:0] dfi_reset_next;

    assign dfi_rst_n = ~dfi_reset_q;
    assign dfi_reset_next = dfi_reset_count + 4'(dfi_rise && dfi_reset_count < 4'(DFI_RESET_EDGES));

    always_ff @(posedge gclk) begin
        if (dfi_reset_q) begin
            dfi_reset_count <= dfi_reset_next;
            if (dfi_reset_next >= 4'(DFI_RESET_EDGES) && !dfi_reset_request)
                dfi_reset_q <= 1'b0;
        end else if (dfi_reset_request) begin
            dfi_reset_q <= 1'b1;
            dfi_reset_count <= '0;
        end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_rx
        // An edge comes at least a dfi_clk period after the last one, or two
        // steps after it at most once in SLIP_STEPS steps, which is how a
        // period 2,000 ppm short slips past a dfi_clk edge. It comes at most
        // RX_MAX_STEPS steps after the last one, so the clock never stops.
        logic       clock_q = 1'b0;
        logic [4:0] since_rise = '0;
        logic [6:0] since_slip = '0;
        logic       rise;
        logic       slip;

        assign rx_clk[c] = clock_q;
        assign slip = SLIPS && since_rise < 5'd3 && since_slip >= 7'(SLIP_STEPS);
        assign rise = !clock_q && (rx_toggle[c] || since_rise >= 5'(RX_MAX_STEPS - 1))
                      && (since_rise >= 5'd3 || slip);

        always_ff @(posedge gclk) begin
            if (clock_q)
                clock_q <= !(rx_toggle[c] || since_rise >= 5'(RX_MAX_STEPS / 2 - 1));
            else
                clock_q <= rise;
            since_rise <= rise ? 5'd0 : since_rise + 5'(since_rise < 5'(RX_MAX_STEPS));
            since_slip <= rise && since_rise < 5'd3 ? 7'd0 : since_slip + 7'(since_slip < 7'(SLIP_STEPS));
        end

        // rx_rst_n, low from power-up and for at least RX_RESET_EDGES edges
        logic       reset_q = 1'b1;
        logic [3:0] reset_count = '0;
        logic [3:0] reset_next;

        assign rx_rst_n[c] = ~reset_q;
        assign reset_next = reset_count + 4'(rise && reset_count < 4'(RX_RESET_EDGES));

        always_ff @(posedge gclk) begin
            if (reset_q) begin
                reset_count <= reset_next;
                if (reset_next >= 4'(RX_RESET_EDGES) && !rx_reset_request[c])
                    reset_q <= 1'b0;
            end else if (rx_reset_request[c]) begin
                reset_q <= 1'b1;
                reset_count <= '0;
            end
        end
    end

endmodule
