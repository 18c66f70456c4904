Release 3.1 closure
===================

Release 3.0 gave SIGNOFF PASS on both levels, but its ``make signoff``
missed two of our own measurements: the dfi_clk registers reached 605.9 ps
of insertion in shift at SS against the plan's 595 ps, and flat hold at FF
in shift read +4.5 ps against the bound of +5 ps. Release 3.1 keeps release
3.0's RTL, outline, pins and partition layout, and fixes both at their
cause. It also takes the port budgets' reference register at each corner in
the flow, as sign-off does, and reports the PHY wires in the strip.

Runs
----

Each run rebuilt the top from its floorplan on the partition of release 3.0,
whose layout is release 2.1's. Figures are sign-off's for the top and ``make
measure`` for flat timing and the clock trees.

===== ======= ========================================== ====== ====== ========== ========= ======== ======
run   commit  change                                     setup  hold   flat hold  shift SS  overflow cells
===== ======= ========================================== ====== ====== ========== ========= ======== ======
3.0   417ebb8 release 3.0's release run                  +15.5  +8.5   +4.5       605.9     473      45,823
1     4ecb070 derated partition views, scan_clk way,     +15.4  +6.6   +8.7       538.6     465      45,851
              port budgets at each corner, delay-cell
              thresholds of 10 ps
3.1   98c6ccc release run, the flow of run 1             +15.4  +6.6   +8.7       538.6     465      45,851
===== ======= ========================================== ====== ====== ========== ========= ======== ======

Setup and hold are the top's worst in sign-off (ps, all modes and corners),
flat hold is the worst at FF, shift SS is the latest dfi_clk register's
insertion in shift at SS (ps), overflow is global routing's in tracks, and
cells are the top's routed cells with the spares.

dfi_clk insertion in shift
--------------------------

In shift the dfi_clk mux passes ``scan_clk`` to the whole dfi_clk trunk, so
every dfi_clk register sees the way from the ``scan_clk`` pin to the mux
plus the same tree that it sees in func. The pin stands on the west edge,
and the mux near the middle of the row, so the way is about 240 um long.
``make clock-path`` gives the latest register's late clock path in shift at
SS, stage by stage. The ``scan_clk`` port has no port buffer, since it is a
clock port, and it reaches one test clock mux: the four ``rx_cap`` muxes
take the trunk behind the dfi_clk mux in shift.

Release 2.1, ``u_rd_out0.read_data[228]`` (572.2 ps):

==================================== ============ ===== ======= =====
stage                                cell         delay arrival slew
==================================== ============ ===== ======= =====
``scan_clk`` pin                     port         19.1  19.1    45.1
way, buffer 1                        BUFx16f_L    32.1  51.2    15.9
way, buffer 2                        BUFx16f_L    29.3  80.6    17.3
way, buffer 3                        BUFx16f_L    31.1  111.7   14.2
way, buffer 4                        BUFx16f_L    26.9  138.5   10.6
dfi_clk mux                          AO22x2_SL    23.8  162.3   18.1
trunk root                           BUFx16f_L    34.0  196.4   58.2
trunk                                BUFx12f_L    60.3  256.7   37.2
trunk                                BUFx12f_L    45.7  302.3   55.1
trunk                                BUFx12f_L    47.6  350.0   12.8
leaf                                 BUFx12f_L    28.0  378.0   37.7
clock gate ``u_rd_out0.u_read_gate`` ICGx1_R      73.2  451.2   97.1
branch                               BUFx8_L      47.2  498.4   20.2
branch                               BUFx6f_L     31.1  529.5   30.1
leaf                                 BUFx4_L      42.1  571.5   24.6
register clock pin                   SDFHx1_R     0.6   572.2   24.6
==================================== ============ ===== ======= =====

Release 3.0, ``u_replay0.read_ptr[0]`` (605.9 ps):

==================================== ============ ===== ======= =====
stage                                cell         delay arrival slew
==================================== ============ ===== ======= =====
``scan_clk`` pin                     port         18.1  18.1    43.1
way, buffer 1                        BUFx16f_L    31.6  49.8    15.6
way, buffer 2                        BUFx16f_L    28.4  78.2    17.1
way, buffer 3                        BUFx16f_L    31.7  109.9   14.4
way, buffer 4                        BUFx16f_L    28.8  138.8   12.9
way, buffer 5                        BUFx16f_L    25.0  163.8   12.1
dfi_clk mux                          AO22x2_SL    25.3  189.0   19.1
trunk root                           BUFx16f_L    34.6  223.7   56.0
trunk                                BUFx12f_L    58.2  281.9   46.6
trunk                                BUFx6f_L     66.8  348.7   76.8
trunk                                BUFx8_L      50.1  398.8   17.9
trunk                                BUFx12f_L    21.2  420.0   10.3
trunk                                BUFx12f_L    25.8  445.8   37.1
branch                               BUFx8_L      46.4  492.2   14.1
branch                               BUFx12f_L    27.5  519.7   38.4
leaf                                 BUFx4_L      54.2  573.9   23.6
port capture buffer                  BUFx2_L      31.8  605.7   25.8
register clock pin                   SDFHx1_R     0.2   605.9   25.8
==================================== ============ ===== ======= =====

Release 3.0 reached the mux 26.7 ps later than release 2.1. Placement put
the mux at x = 237.6 um, 37.8 um further east than in release 2.1
(199.8 um), once the strip under the row had grown, and the clock script
then strung five buffers where it had strung four, one every 60 um. The
tree below the mux was as fast as before: ``u_replay0.read_ptr[0]`` sat
386.3 ps behind the mux in release 2.1 and 384.9 ps in release 3.0. The
last 31.8 ps are the port capture buffer that release 3.0 put in front of
the capture registers for the top's setup goal, which made those registers
the latest of all. Of the suspects the review named, the routed ECO's slew
repair left the way alone: the five buffers of the final layout are the
clock script's own. The way's nets were signal nets without the trunk's
rule, and one of them wandered 4.6 um off the straight line.

The clock script now builds the way as part of the clock structure. It
finds the mux from the port, through whatever buffers stand between them,
puts two BUFx16f on the straight line 120 um apart with the first at the
port, makes the way's nets clock nets under the dfi_clk trunk's
non-default rule, and sets them and their buffers dont_touch, so no later
repair sizes or buffers them. A buffer's own delay is most of a stage on
this way, so two long stages cost less than five short ones, and a buffer
at the port spares the port's weak driver a long wire. The port capture
buffers stay, because both modes now fit.

Run 1, ``u_wr_in1.sch_wr_ready`` (538.6 ps):

==================================== ============ ===== ======= =====
stage                                cell         delay arrival slew
==================================== ============ ===== ======= =====
``scan_clk`` pin                     port         9.0   9.0     23.3
way, buffer 1                        BUFx16f_L    25.9  34.9    17.1
way, buffer 2                        BUFx16f_L    34.1  69.0    22.9
dfi_clk mux                          AO22x2_SL    40.8  109.8   19.2
trunk root                           BUFx16f_L    34.9  144.8   62.1
trunk                                BUFx12f_L    56.3  201.1   47.9
trunk                                BUFx8_L      64.5  265.6   42.6
trunk                                BUFx6f_L     38.2  303.8   31.2
trunk                                BUFx4_L      40.8  344.5   19.7
leaf                                 BUFx8_L      36.0  380.5   27.6
branch                               BUFx6f_L     27.4  407.9   17.2
branch                               BUFx12f_L    30.7  438.6   39.4
leaf                                 BUFx8_L      53.7  492.3   29.4
port capture buffer                  BUFx2_L      45.5  537.9   52.4
register clock pin                   SDFHx1_R     0.8   538.6   52.4
==================================== ============ ===== ======= =====

=================== ===== ===== ===== ===== ===== =====
dfi_clk registers   func SS     shift SS    shift FF
------------------- ----------- ----------- -----------
release             min   max   min   max   min   max
=================== ===== ===== ===== ===== ===== =====
2.1                 450.6 488.0 534.8 572.2 n/a   n/a
3.0                 434.8 482.9 557.8 605.9 325.7 364.7
3.1, run 1          441.7 505.0 475.3 538.6 282.2 322.1
=================== ===== ===== ===== ===== ===== =====

Shift now runs 33.6 ps behind func at SS, against 123 ps in release 3.0.
The skew rose from 48.1 to 63.3 ps, within the plan's 100 ps, and the
latest registers are again the port capture registers.

Flat hold across the boundary
-----------------------------

``make boundary-hold`` lists the worst flat hold paths from the top into the
partitions at FF and gives, for each, the top's own sign-off figure at the
partition's pin and the partition's own sign-off figure from that pin.
Release 3.0, from its release run's sign-off records and flat timing at FF
run again on its build to keep more paths (ps):

===== ===== ===== ========= ================================ ======================= ===================================
mode  flat  top   partition start                            partition pin           end
===== ===== ===== ========= ================================ ======================= ===================================
func  +50.5 +59.2 +17.5     u_rx_cap3.rx_sym[4]$_DFF_P_/QN   u_chan3/phy_rx_sym[4]   u_rx_align.pair_word[4]$_DFF_P_/D
func  +51.3 +60.1 +17.4     u_rx_cap3.rx_sym[2]$_DFF_P_/QN   u_chan3/phy_rx_sym[2]   u_rx_align.pair_word[2]$_DFF_P_/D
func  +51.9 +59.9 +17.2     u_rx_cap3.rx_sym[0]$_DFF_P_/QN   u_chan3/phy_rx_sym[0]   u_rx_align.pair_word[0]$_DFF_P_/D
func  +53.6 +62.5 +19.4     u_rx_cap3.rx_sym[3]$_DFF_P_/QN   u_chan3/phy_rx_sym[3]   u_rx_align.pair_word[3]$_DFF_P_/D
func  +54.0 +63.4 +14.1     u_rx_cap3.rx_sym[198]$_DFF_P_/QN u_chan3/phy_rx_sym[198] u_rx_align.pair_word[198]$_DFF_P_/D
func  +54.6 +63.6 +18.6     u_rx_cap3.rx_sym[9]$_DFF_P_/QN   u_chan3/phy_rx_sym[9]   u_rx_align.pair_word[9]$_DFF_P_/D
func  +54.7 +64.0 +14.2     u_rx_cap3.rx_sym[208]$_DFF_P_/QN u_chan3/phy_rx_sym[208] u_rx_align.pair_word[208]$_DFF_P_/D
func  +55.1 +63.8 +15.2     u_rx_cap0.rx_sym[31]$_DFF_P_/QN  u_chan0/phy_rx_sym[31]  u_rx_align.pair_word[31]$_DFF_P_/D
func  +55.1 +63.8 +15.4     u_rx_cap0.rx_sym[121]$_DFF_P_/QN u_chan0/phy_rx_sym[121] u_rx_align.pair_word[121]$_DFF_P_/D
func  +55.2 +64.5 +12.6     u_rx_cap3.rx_sym[165]$_DFF_P_/QN u_chan3/phy_rx_sym[165] u_rx_align.pair_word[165]$_DFF_P_/D
shift +4.5  +14.3 +20.4     u_rx_cap1.rx_sym[140]$_DFF_P_/QN u_chan1/phy_rx_sym[140] u_rx_align.pair_word[140]$_DFF_P_/D
shift +4.9  +14.9 +19.1     u_rx_cap1.rx_sym[138]$_DFF_P_/QN u_chan1/phy_rx_sym[138] u_rx_align.pair_word[138]$_DFF_P_/D
shift +5.3  +15.0 +20.6     u_rx_cap1.rx_sym[147]$_DFF_P_/QN u_chan1/phy_rx_sym[147] u_rx_align.pair_word[147]$_DFF_P_/D
shift +5.8  +16.0 +21.2     u_rx_cap1.rx_sym[146]$_DFF_P_/QN u_chan1/phy_rx_sym[146] u_rx_align.pair_word[146]$_DFF_P_/D
shift +6.1  +16.1 +22.2     u_rx_cap1.rx_sym[151]$_DFF_P_/QN u_chan1/phy_rx_sym[151] u_rx_align.pair_word[151]$_DFF_P_/D
shift +6.2  +16.6 +14.1     u_rx_cap2.rx_sym[169]$_DFF_P_/QN u_chan2/phy_rx_sym[169] u_rx_align.pair_word[169]$_DFF_P_/D
shift +6.6  +16.8 +21.3     u_rx_cap1.rx_sym[141]$_DFF_P_/QN u_chan1/phy_rx_sym[141] u_rx_align.pair_word[141]$_DFF_P_/D
shift +7.2  +17.8 +17.3     u_rx_cap2.rx_sym[150]$_DFF_P_/QN u_chan2/phy_rx_sym[150] u_rx_align.pair_word[150]$_DFF_P_/D
shift +7.4  +17.4 +22.3     u_rx_cap1.rx_sym[136]$_DFF_P_/QN u_chan1/phy_rx_sym[136] u_rx_align.pair_word[136]$_DFF_P_/D
shift +7.7  +18.6 +14.6     u_rx_cap2.rx_sym[170]$_DFF_P_/QN u_chan2/phy_rx_sym[170] u_rx_align.pair_word[170]$_DFF_P_/D
===== ===== ===== ========= ================================ ======================= ===================================

Flat timing read every path 8.7 to 10.9 ps below the top, in both modes, so
the difference lay in how the top sees the partition, not in the ``rx_cap``
branch, whose lead in shift is the same in both views. The partition's
figure counts from its own input budget and is no guide here. On the worst
path the partition's pin reaches its register 164.5 ps after the pin on the
clock side and 59.2 ps on the data side at FF. Flat timing derates those
paths by 5%, late and early, while the partition's view had been written
without derates, and the top derates only the view's delay arcs, not its
setup and hold arcs. That leaves out about 5% of 164.5 ps and of 59.2 ps,
which is the 9.8 ps seen. A view of the partition written with the derates
on gives a hold arc 10.3 ps longer for ``phy_rx_sym[140]`` at FF in shift,
and setup arcs 14 ps longer; its 1,208 delay arcs come out unchanged, so
the top's own derate on them is still the only one.

The partition's views are now written with the derates on. Nothing else
changed for the partition, whose layout and sign-off stay release 2.1's.
The top's repair then saw what flat timing sees, and run 1 read:

===== ===== ===== ========= ================================ ======================= ===================================
mode  flat  top   partition start                            partition pin           end
===== ===== ===== ========= ================================ ======================= ===================================
func  +49.4 +49.1 +12.6     u_rx_cap3.rx_sym[165]$_DFF_P_/QN u_chan3/phy_rx_sym[165] u_rx_align.pair_word[165]$_DFF_P_/D
func  +50.7 +49.1 +12.6     u_rx_cap0.rx_sym[165]$_DFF_P_/QN u_chan0/phy_rx_sym[165] u_rx_align.pair_word[165]$_DFF_P_/D
func  +51.8 +51.1 +15.3     u_rx_cap3.rx_sym[160]$_DFF_P_/QN u_chan3/phy_rx_sym[160] u_rx_align.pair_word[160]$_DFF_P_/D
func  +51.9 +50.5 +14.1     u_rx_cap3.rx_sym[198]$_DFF_P_/QN u_chan3/phy_rx_sym[198] u_rx_align.pair_word[198]$_DFF_P_/D
func  +51.9 +51.8 +16.5     u_rx_cap3.rx_sym[156]$_DFF_P_/QN u_chan3/phy_rx_sym[156] u_rx_align.pair_word[156]$_DFF_P_/D
func  +52.2 +52.0 +16.3     u_rx_cap3.rx_sym[144]$_DFF_P_/QN u_chan3/phy_rx_sym[144] u_rx_align.pair_word[144]$_DFF_P_/D
func  +52.3 +51.0 +15.9     u_rx_cap0.rx_sym[120]$_DFF_P_/QN u_chan0/phy_rx_sym[120] u_rx_align.pair_word[120]$_DFF_P_/D
func  +52.4 +51.7 +14.8     u_rx_cap3.rx_sym[167]$_DFF_P_/QN u_chan3/phy_rx_sym[167] u_rx_align.pair_word[167]$_DFF_P_/D
func  +52.5 +51.3 +17.5     u_rx_cap0.rx_sym[117]$_DFF_P_/QN u_chan0/phy_rx_sym[117] u_rx_align.pair_word[117]$_DFF_P_/D
func  +52.6 +51.8 +14.8     u_rx_cap3.rx_sym[169]$_DFF_P_/QN u_chan3/phy_rx_sym[169] u_rx_align.pair_word[169]$_DFF_P_/D
shift +14.5 +14.3 +14.4     u_rx_cap2.rx_sym[31]$_DFF_P_/QN  u_chan2/phy_rx_sym[31]  u_rx_align.pair_word[31]$_DFF_P_/D
shift +15.0 +14.6 +14.5     u_rx_cap2.rx_sym[119]$_DFF_P_/QN u_chan2/phy_rx_sym[119] u_rx_align.pair_word[119]$_DFF_P_/D
shift +15.1 +14.7 +14.5     u_rx_cap2.rx_sym[37]$_DFF_P_/QN  u_chan2/phy_rx_sym[37]  u_rx_align.pair_word[37]$_DFF_P_/D
shift +15.5 +14.9 +14.7     u_rx_cap2.rx_sym[121]$_DFF_P_/QN u_chan2/phy_rx_sym[121] u_rx_align.pair_word[121]$_DFF_P_/D
shift +15.5 +15.0 +15.1     u_rx_cap2.rx_sym[120]$_DFF_P_/QN u_chan2/phy_rx_sym[120] u_rx_align.pair_word[120]$_DFF_P_/D
shift +16.0 +15.2 +14.8     u_rx_cap2.rx_sym[105]$_DFF_P_/QN u_chan2/phy_rx_sym[105] u_rx_align.pair_word[105]$_DFF_P_/D
shift +16.1 +15.6 +15.7     u_rx_cap2.rx_sym[115]$_DFF_P_/QN u_chan2/phy_rx_sym[115] u_rx_align.pair_word[115]$_DFF_P_/D
shift +16.7 +16.0 +15.2     u_rx_cap2.rx_sym[103]$_DFF_P_/QN u_chan2/phy_rx_sym[103] u_rx_align.pair_word[103]$_DFF_P_/D
shift +16.9 +15.6 +15.3     u_rx_cap2.rx_sym[124]$_DFF_P_/QN u_chan2/phy_rx_sym[124] u_rx_align.pair_word[124]$_DFF_P_/D
shift +17.2 +16.0 +14.2     u_rx_cap2.rx_sym[77]$_DFF_P_/QN  u_chan2/phy_rx_sym[77]  u_rx_align.pair_word[77]$_DFF_P_/D
===== ===== ===== ========= ================================ ======================= ===================================

Flat and top now agree within 1.6 ps. Flat timing in run 1 kept +17.8 ps
of setup and +8.7 ps of hold at worst, at every corner in both modes.

Port budgets at each corner
---------------------------

An input's budget counts from the register nearest the tree's mean arrival.
The flow timed all corners in one session, where the SDC picked one register
for all of them, while sign-off reads each corner alone. The flow now reads
each mode's SDC at each corner in a session of its own, writes it back with
its reference registers, and gives each scene a mode of its own that reads
that copy. The sessions add about 17 s to each load of the top.
On release 3.0's routed top:

========= ====================================== ====================================== ========================================
scene     flow, one pick                         flow, each corner                      sign-off
========= ====================================== ====================================== ========================================
shift SS  ``u_replay3.tx_in_data[193]``          ``u_rd_out2.g_fifo[0].slot_data[153]`` ``u_rd_out2.g_fifo[0].slot_data[87]``
shift TT  ``u_replay3.tx_in_data[193]``          ``u_rd_out2.read_data[117]``           ``u_rd_out2.read_data[99]``
shift FF  ``u_replay3.tx_in_data[193]``          ``u_wr_in2.in_data[52]``               ``u_wr_in2.in_data[9]``
========= ====================================== ====================================== ========================================

The remaining difference between neighbours comes from the two extractions.
``make correlation`` on run 1 gives the largest difference of flow minus
sign-off in hold over each input group (ps):

========= ========== ========== ============= ===========
scene     PHY inputs write data write tag     other ports
========= ========== ========== ============= ===========
func SS   +7.0       +9.8       +8.8          +9.8
func TT   +3.9       +4.1       +2.7          +4.6
func FF   +2.6       +4.2       +2.9          +4.5
shift SS  +10.1      +8.9       +7.9          +10.1
shift TT  +6.0       +5.6       +4.3          +7.0
shift FF  +4.8       +4.4       +3.1          +5.6
========= ========== ========== ============= ===========

Release 3.0 differed by up to 15.5 ps on the write data in shift. Hold on
these inputs binds at FF, where the flow's worst is 10.3 to 18.2 ps and the
differences stay under 5 ps, and at SS and TT each group keeps 20 ps or more.
So each of the three groups now takes a delay cell under 10 ps of flow
hold, the ECO's 5 ps and 5 ps for the difference, where release 3.0 needed
24 and 20 ps. Run 1 then put one delay cell on those inputs. The other ports
differ by up to 5.6 ps at FF; their worst in sign-off is
``u_wr_in3.in_lane_offset`` at +6.6 ps in shift, the top's worst hold.

PHY wires in the strip
----------------------

``make phy-wires`` (in ``make measure``) gives the routed length of every
PHY wire by channel and lane. On release 3.0 the transmit lanes of a channel
stay within 1.30 of each other, but the receive lanes spread by 2 to 3.1
times, and lanes 6 and 7 of channels 0 and 3 run 1.53 to 1.94 times their
channel's median. Run 1 reads the same picture, since the strip is placed as
before.

We tried placing ``rx_cap``'s registers and the PHY port buffers in lane
order by script, each cell at the x of its port and partition pin, legalized
around the spare clusters, in three runs of the top from placement to the
routed ECO on release 3.0's flow:

===== =============================================== ============== ============== ========== ========
run   change                                          rx max/min     tx max/min     flow setup overflow
===== =============================================== ============== ============== ========== ========
3.0   free placement                                  1.99 to 3.11   1.01 to 1.30   +17.7      473
A     lane order                                      1.23 to 4.81   not measured   +5.9       498
B     lane order, rx_cap delay cells at global route  not measured   not measured   +7.9       n/a
C     as B, scheduler delay cells back in the ECO     1.23 to 1.78   1.07 to 2.17   +6.8       498
===== =============================================== ============== ============== ========== ========

Run C took every receive lane within 1.5 times its channel's median and cut
the receive wire from 24,078 to 17,552 um, but the transmit wire grew from
7,041 to 9,184 um and the flow's setup after the ECO fell from +17.7 to
+6.8 ps, below what sign-off's goal of +10 ps needs. The cause is room:
with the lane cells in place, the two hold cells that the clock-tree stage
puts in front of each capture register in channels 0 and 3 and the ECO's
delay cells need about 105% of the 943 um of row under a partition, so
legalizing pushed the transmit buffers aside and left delay cells up to
37 um from their registers. More rows under the partitions, which the frozen
outline and the grid's limit of 4.8 um don't give, or one hold cell a
register would make room. Release 3.1 keeps the free placement, and the
lane-order scripts are not part of the project. Flat timing at SS, TT and FF
judges every PHY path.

Functional ECO with a full adder
--------------------------------

``flow/functional_eco.tcl`` took every new cell's output as pin Y and
stopped on a full adder (outputs CON and SN). The outputs now come from the
library cell's terminals, and the cone step takes an adder's second output
from the same new cell where it used to add a copy. ``make
test-eco-adder-case`` (in CI) fails on the old lookup with ``key "Y" not
known`` and on the old cone step with two adders for one, and passes now. A
hand-made patch that feeds two ``retry_limit`` bits from one FAx1 ran through
the stage on release 3.0's top in 25 s. No ECO with an adder has been signed
off.

Release run
-----------

From a clean checkout of 98c6ccc, with ``build/`` empty, ``make signoff
THREADS=14 SIGNOFF_FLAGS=--record`` built both levels and ran sign-off and
every measurement in 41 minutes. The partition's DEF and LEF came out byte
for byte release 2.1's, and its GDS differs only in the time stamps of its
records. The top's DEF is run 1's byte for byte, and its LEF is release
2.0's.

============================= ======================================================
item                          result
============================= ======================================================
``lanecodec_chan``            SIGNOFF PASS, 27 checks
``lanecodec``                 SIGNOFF PASS, 29 checks, goals 6 of 6 (+15.4 / +6.6 ps)
``make measure``              passed: clock trees, flat timing (+17.8 / +8.7 ps),
                              cell shares, gaps; PHY wires reported
``make xcheck``               passed
scan shift, final netlists    passed
``make check-handoff``        failed, 2 of 597 figures (below)
``make check-lef-release``    passed
``make spare-reach``          passed
============================= ======================================================

So ``make signoff`` exited non-zero, on one measurement that release 3.0
had passed, and release 3.1 is not signed off. ``signoff run --release``
then passed at afb9a67 on both configurations (28 checks on the partition,
30 on the top, goals 6 of 6).

The hand-off view's hold arc
----------------------------

``make check-handoff`` compares the top's Liberty views with the routed
top's own timing at a sample of ports. Two figures failed::

    FAIL tt sch_rd1_ready hold fall (dfi_clk): Liberty 192.03 ps, top 196.77 ps, -4.74 against 3.94
    FAIL ff sch_rd1_ready hold fall (dfi_clk): Liberty 164.77 ps, top 169.35 ps, -4.58 against 3.39

The view asks 4.7 ps less hold of ``sch_rd1_ready`` than the top needs, so a
chip that reads it could miss hold by that much on this input. The top's
own path runs from the port through an AND2 into a full adder's B pin, out
of its CON pin and on through the cell's internal arc from CON to SN, into
``u_rd_out1.fifo_count[1]``. CON drives nothing outside the cell. With the
input's transition swept from 0 to 20 ps, the top's own figure and the
view's table differ by the same 4.74 ps at every point (196.77 against
192.03 at 0 ps, 189.49 against 184.76 at 20 ps), and the rising edge agrees
exactly. So the view's writer times that one arc differently from the
timer, and the path is new in release 3.1's top, since release 3.0's sample
read within 1 ps on every scheduler input.

Three attempts left it:

1. The parasitics: the model's session extracts the top again and the
   check's session reads ``final.spef``. Both give the same path to 0.01 ps.
2. A zero load set on each of the 48 unloaded carry nets before the model
   is written: the table did not change.
3. The view written by the open timers instead of the layout tool, as the
   tools' rules allow for a step that the team's tool was seen to fail at:
   OpenSTA had not written one corner's view after 20 minutes, nor OpenROAD
   after 15, both still short of their first report after reading the
   layout, and the runs were stopped.

The miss stands in ``signoff/pending`` with its figures. The partition's
views are written by the same writer, and flat timing agrees with the top's
sign-off within 1.6 ps at its worst paths into the partitions, so no such
offset shows there.

What is not checked
-------------------

The lane-order placement's runs were not signed off, and their figures are
the flow's. The group differences above come from a script that is not a
target. The top's hand-off views are still written without derates (Design
review, R31-5). The partition's flow still takes one port-budget reference
for all corners (R31-4).
