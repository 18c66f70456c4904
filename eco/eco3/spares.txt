# ECO 3 on release 3.2's partition: the CRC-8 starts at 0xFF
level lanecodec_chan

# The new CRC is the old one XOR 0xF5, so the CRC register's bits that 0xF5
# sets take the inverse of their CRC tree. Each bit is a change of its own,
# so that its inverter goes where its tree has the most slack. At the D pins
# the tree's last full adder had to drive the wire to the spare, which cost
# up to 117 ps (runs/eco3.rst, attempt 1).
change txcrc0
registers u_tx_map.group0_crc[0]*
invert
not INVx2(x)

change txcrc2
registers u_tx_map.group0_crc[2]*
invert
not INVx2(x)

change txcrc4
registers u_tx_map.group0_crc[4]*
invert
not INVx2(x)

change txcrc5
registers u_tx_map.group0_crc[5]*
invert
not INVx2(x)

change txcrc6
registers u_tx_map.group0_crc[6]*
invert
not INVx2(x)

change txcrc7
registers u_tx_map.group0_crc[7]*
invert
not INVx2(x)

# The check compares the CRC of the received data with the received CRC.
# The received CRC's same bits reach the compare inverted, at every load of
# the frame register but its scan chain.
change rxcrc
registers u_rx_eb.g_entry[*].buffer_mem[257]*
invert
at u_rx_demap.out_frame[0]$_DFF_P_/QN u_rx_demap.out_frame[2]$_DFF_P_/QN u_rx_demap.out_frame[4]$_DFF_P_/QN
at u_rx_demap.out_frame[5]$_DFF_P_/QN u_rx_demap.out_frame[6]$_DFF_P_/QN u_rx_demap.out_frame[7]$_DFF_P_/QN
not INVx2(x)
