Layout pictures
===============

The routed pictures, clock trees, spare pictures and the strip were drawn by
``make pictures`` from the final DEF files of release 4.0's release run
(``make signoff`` from a clean checkout of f57aeb6). The placed top was drawn
by ``make picture-lanecodec`` from release 3.0's ``3_place.def``, and the
placed partition from release 2.1's, and neither was drawn again. Every picture of
a final layout is cut to a palette of 256 colours, which keeps it under
400 kB; the placed top's is cut the same way by hand.

=============================== ============ ========== ==================================================
file                            size (px)    um a pixel shows
=============================== ============ ========== ==================================================
``lanecodec_routed.png``        1610 x 347   0.3        the routed top, as in the README
``lanecodec_channel.png``       1174 x 947   0.1        channel 1: ``u_chan1``, its data SRAM's column and
                                                        the band above, 118.8 to 236.3 um across
``lanecodec_dfi_clk_tree.png``  1895 x 379   0.25       the top's tree of ``dfi_clk``
``lanecodec_rx_clk1_tree.png``  1541 x 464   0.06       the top's tree of ``rx_clk1``, under and beside
                                                        ``u_chan1``
``lanecodec_chan_routed.png``   388 x 344    0.22       the routed partition
``lanecodec_placed.png``        6899 x 1489  0.07       the placed top
``lanecodec_strip_placed.png``  3000 x 400   0.03       the strip under ``u_chan0``, 0 to 90 um across and
                                                        12 um up, placed: cell outlines, with the foot of
                                                        the partition and the data SRAM's column
``lanecodec_strip_routed.png``  3000 x 400   0.03       the same window routed, M1 to M5
``lanecodec_spares.png``        1579 x 315   0.3        the top's spare clusters in green, 71 with the 12
                                                        in the strip
``lanecodec_chan_spares.png``   982 x 860    0.08       the partition's 25 spare clusters
``lanecodec_chan_placed.png``   1710 x 1514  0.05       the placed partition
=============================== ============ ========== ==================================================

The routed pictures leave out the supply nets, fill cells, pins and routing
blockages. The top's pictures draw only M2 (red), M3 (green), M4 (light
green) and M5 (pink). On M6 and M7 the top routes over the partitions, and at
this scale those wires would cover the cells and the lower layers. In the
channel picture the partition is therefore the black box on the left, with
the top's M4 and M5 wires in the 10 um channel along its east edge. The data
SRAM stands at the north end of its column, crossed by the top's M5, and the
channel logic fills the band and the column under the SRAM.

In the clock pictures the placed cells are grey, the tree's buffers, clock
gates and muxes and the nets between them are yellow, and the leaf nets
that reach register clock pins are green. The tree is traced from the clock
port through the tree cells to the registers, SRAMs and partition pins. The
partitions' own trees are in their layout and are not drawn. In shift,
``dfi_clk`` also reaches the ``rx_cap`` test muxes, and the picture of its
functional tree leaves that branch out.

=========== ========== ========= ========== ==========
clock       trunk nets leaf nets tree cells clock pins
=========== ========== ========= ========== ==========
``dfi_clk`` 190        468       657        8,908
``rx_clk1`` 9          18        26         343
=========== ========== ========= ========== ==========

The clock pins include those of the SRAMs and the partitions.
