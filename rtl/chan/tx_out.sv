// PHY transmit register; the symbols hold between bursts

module tx_out (
    input  logic         clk,
    input  logic         rst_n,
    // rst_n one pipeline stage earlier: it clears phy_tx_en in the cycle
    // before rst_n clears the transmit path, so that no burst leaves at the
    // edge of that reset
    input  logic         port_rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [335:0] in_symbols,
    output logic         phy_tx_en,
    output logic [335:0] phy_tx_sym
);

    logic symbols_clk;
    logic load;

    // a burst caught by the reset edge must not change the held symbols
    assign load = in_valid && rst_n && port_rst_n;

    clock_gate u_symbols_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (symbols_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            phy_tx_en <= 1'b0;
        end else begin
            phy_tx_en <= in_valid;
        end
    end

    always_ff @(posedge symbols_clk) begin
        phy_tx_sym <= in_symbols;
    end

    // From a random start rst_n can read high before the reset has passed its
    // synchronizer, so the check waits for the first cycle in reset. The flag
    // is set only in an assertion's action, so that synthesis, which drops
    // assertions, never sees it.
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_mark: assert (1'b1) reset_seen <= 1'b1;
            burst_in_reset: assert (!reset_seen || !phy_tx_en);
        end
    end

endmodule
