// A copy of the changed rx_demap beside the partition's own, fed with its
// inputs. Once the two agree on both valid registers, the buffer write that
// the copy's out_valid would give must equal the partition's.

module demap_valid_check (
    // rx_demap ports
    input logic         clk,
    input logic         rst_n,
    input logic         scan_en,
    input logic         in_valid,
    input logic [335:0] in_symbols,
    input logic         out_valid,
    input logic         decode_valid,

    // buffer write gating
    input logic         rx_halted
);

    logic copy_valid;

    rx_demap_under_test u_copy (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (in_valid),
        .in_symbols   (in_symbols),
        .out_valid    (copy_valid),
        .out_frame    (),
        .out_code_err ()
    );

    // The comparison starts from the first edge at which both valid
    // registers agree, once two edges have passed. Before that the reset
    // synchronizer may still hold its power-up values.
    logic [1:0] edges = '0;
    logic       tracking = 1'b0;

    always_ff @(posedge clk) begin
        if (edges != 2'd2)
            edges <= edges + 2'd1;
        if (edges == 2'd2 && copy_valid == out_valid && u_copy.decode_valid == decode_valid)
            tracking <= 1'b1;
    end

    logic write;
    logic copy_write;

    assign write = out_valid && rst_n && !rx_halted;
    assign copy_write = copy_valid && rst_n && !rx_halted;

    always_comb begin
        assert (!tracking || copy_write == write);
    end

endmodule
