Worst paths of the routed top
=============================

The top's sign-off at commit 30af14d read +3.3 ps of setup and +6.1 ps of
hold. We read both paths on the final layout of `make layout` at commit
47a62f3 (the same layout, since the flow is unchanged), in the flow's own
timing with its extracted parasitics, and tried one change of placement.

Setup: scheduler tag into the configuration decoder
---------------------------------------------------

The worst setup path at SS in the functional mode runs from `sch_wr0_tag[0]`
into `u_cfg_dec0.latency_next[3]` (flow +5.1 ps, sign-off +3.3 ps). The
scheduler's budget leaves 450 ps from the mean register arrival. Three things
eat it.

====================================================  ========
part of the path (SS, func)                           ps
====================================================  ========
launch reference, mean dfi_clk arrival                465.7
capture clock at the decoder's register               403.0
capture ahead of the reference                        62.7
port buffer and wire to the first gate                56
tag compare (INV, OR3, OR3, INV, AO32)                 123
three hold cells (HB1xp67)                            116
wire from the north pins down to the decoder          about 25
setup time and uncertainty                            57.9
====================================================  ========

The decoder's registers sit on an ungated leaf ten buffers deep, all LVT
buffers, while the reference register is behind an RVT clock gate. The gate's
delay grows 2.5 times from FF to SS and the buffers' only 1.6 times, so the
decoder is clocked 63 ps ahead of the reference at SS and 43 ps behind it at
FF. At FF the 0 ps minimum input delay then needs padding, and the hold cells
that give it lie on the setup path at SS. The placer also put the decoder
below the data SRAM (y 15 to 39 um), since most of its fan-out is there,
46 um from its tag pins at the north edge and 35 um from the partition's
configuration pins.

Hold: PHY receive symbols into rx_cap
-------------------------------------

The worst hold path at SS runs from `phy_rx1_sym[128]` into
`u_rx_cap1.rx_sym[128]` (flow +8.4 ps, sign-off +6.1 ps). The PHY gives
30 ps of minimum delay, and the path is one port buffer (40 ps at SS). The
capture register hangs on an rx_cap leaf that arrives 46 ps after the
reference register (260.9 ps against 306.7 ps), so the skew between rx_cap's
leaves, in a strip 3 um high and 78 um long under the partition, takes the
margin. At FF the same path has 7.6 ps.

What was tried
--------------

We held each channel's decoder registers to a region of the band beside the
partition's configuration pins and under the tag pins (x 60 to 81 um,
y 74 to 87 um, repeated at the channel pitch), before global placement.

=========================================  ==============  ==============
figure (flow, SS, func)                    no region       region
=========================================  ==============  ==============
after placement, worst setup               +43.4 ps        +43.0 ps
after global routing, worst setup          -33.9 ps        -81.8 ps
after the ECO, worst setup                 +5.1 ps         -33.1 ps
`sch_wr0_tag[0]` to `u_cfg_dec0`           +5.1 ps         +43.1 ps
=========================================  ==============  ==============

Channel 0's tag path gained 38 ps, but channel 1's retry-limit compare lost
it. Its hold buffer was legalized 19 um south of the band, in the gap beside
the data SRAM, because the band there is full, and the ECO could not recover
the detour (-33.1 ps). A wider region (x 48 to 81 um) failed global routing
in the rx_cap strip under partition 0 (GRT-0116, 608 nets across 729
tracks). Both runs were dropped, and the flow places the decoder freely.

The remaining lever is the clock, not the placement. A capture clock for the
decoder that keeps its place relative to the reference at every corner (its
own branch through a gate of the same kind) would free the hold cells and the
63 ps of early capture. Since the path meets timing at sign-off, that change
was not made. The rx_cap hold margin would grow with a tighter skew limit on
the rx_cap trees, which was not tried.
