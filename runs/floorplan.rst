Floorplan: L-shaped partition against SRAM columns
==================================================

The data SRAM must stay upright, and upright it is 46.8 um tall, more than the
band above a partition of the planned 108 x 53 um. We first made each partition
an L, low (39.96 um) under its channel's data SRAM and 49.95 um tall elsewhere,
as a polygon die. Inside the partition everything worked: rows, taps, the grid,
pin placement and placement (commit a437e04, WNS +53.1 ps at SS with ideal
clocks).

The abstract did not. ``write_abstract_lef`` wrote the bounding box
(``SIZE 108 BY 61.02``) and an obstruction over the notch on every layer, and
the top's ``check_placement`` then failed::

    DPL-9520 Macro and fixed cell overlap check failed (4)
    u_replay0.u_data.u_ram overlaps u_chan0

The sign-off placement check reads the same bounding boxes, so the L can't be
signed off with these tools. We made the partitions rectangles again and stood
each data SRAM in a column of its own beside its partition. A first study at
70.848 x 70.74 um left a 17.7 um band above the partitions and missed by
21.8 ps at the top (``sch_rrq1_ready`` to ``u_rd_out1.sequence_number``). Sized
from the synthesis with EB_DEPTH 6 and the real replay controller, the
partition became 78.624 x 68.85 um and the band 22.31 um.

=========================== ============== =============== ================
figure                      L (ca98312)    study           columns (038c0ac)
=========================== ============== =============== ================
partition die (um)          108 x 61.02 L  70.848 x 70.74  78.624 x 68.85
partition placed WNS        +47.8 ps       +30.6 ps        +44.0 ps
top band                    17.7 um        17.7 um         22.31 um
top placed WNS              +47.3 ps       -21.8 ps        +53.1 ps
top check_placement         DPL-9520       clean           clean
=========================== ============== =============== ================

The die is 473.904 x 94.77 um (5.0006:1). The gaps in the row are 3.6 um
(partition to SRAM) and 2.03 um (SRAM to the next partition), but the
partitions themselves now stand 38.9 um apart, with an SRAM column between
each pair. A trial route of one data SRAM's 521 nets ended with no violations
(114, 8, 4, 2, 2 and 0 over the router's iterations). Clock trees and routing
were not run here. The trial's script was a study and has since been taken
out of the flow; it stands in the history up to commit 15d7dcb.

The placed layouts of commit 038c0ac are in ``lanecodec_placed.png`` (the top,
with the four partitions and the SRAM columns) and
``lanecodec_chan_placed.png`` (one partition).
