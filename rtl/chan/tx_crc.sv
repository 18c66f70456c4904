// CRC-8 (0x07) of a 256-bit burst, d[255] first, started at 0xFF, in
// parallel form

module tx_crc (
    input  logic [255:0] data,
    output logic [7:0]   crc
);

    // the serial register's value before d[255] (the plan, section Symbol
    // coding, CRC)
    localparam logic [7:0] START = 8'hFF;

    // Each CRC bit is the XOR of a fixed set of data bits. The sets are found
    // by running the serial register on masks instead of bits.
    function automatic logic [7:0][255:0] crc_masks();
        logic [7:0][255:0] state;
        logic [255:0]      feedback;
        state = '0;
        for (int i = 255; i >= 0; i--) begin
            feedback = state[7];
            feedback[i] = ~feedback[i];
            state[7:3] = state[6:2];
            state[2] = state[1] ^ feedback;
            state[1] = state[0] ^ feedback;
            state[0] = feedback;
        end
        return state;
    endfunction

    // The start value's share of the CRC: the serial register run from START
    // over 256 zero bits. The frame length is fixed, so it is one constant
    // that is XORed onto the data bits' sets.
    function automatic logic [7:0] start_term();
        logic [7:0] state;
        logic       feedback;
        state = START;
        for (int i = 255; i >= 0; i--) begin
            feedback = state[7];
            state[7:3] = state[6:2];
            state[2] = state[1] ^ feedback;
            state[1] = state[0] ^ feedback;
            state[0] = feedback;
        end
        return state;
    endfunction

    localparam logic [7:0][255:0] CRC_MASK = crc_masks();
    localparam logic [7:0]        START_TERM = start_term();

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            crc[b] = START_TERM[b] ^ (^(data & CRC_MASK[b]));
        end
    end

endmodule
