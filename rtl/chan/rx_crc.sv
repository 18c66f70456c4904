// CRC check of a reassembled frame {d, crc}: the received CRC against the
// CRC of d with the same start as the transmit side (0xFF)

module rx_crc (
    input  logic [263:0] frame,
    output logic         crc_err
);

    logic [7:0] expected;

    tx_crc u_crc (
        .data (frame[263:8]),
        .crc  (expected)
    );

    assign crc_err = expected != frame[7:0];

endmodule
