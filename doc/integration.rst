Ukulele-LaneCodec integration
=============================

The block ``lanecodec`` connects the memory scheduler to the PHY of one 32-bit
GDDR7 device. A 512-bit bus takes sixteen of them, each placed as a hard block
with its PHY along its south edge and the scheduler, across the L2 channel,
along its north edge. Inside, four copies of the hardened partition
``lanecodec_chan`` stand in a row along the south edge, each followed by its
channel's upright data SRAM. The strip under the row holds the receive capture
registers (``rx_cap``) and the port buffers, and the band above it holds the
channel logic and the tag SRAMs. The ports and registers are specified in the
Ukulele-LaneCodec interface document. This note gives what the chip must
provide around the block and what the block guarantees in return.

Every figure comes from the build of commit e9184a8, on which both levels
passed sign-off. A table names the run that gave its figures: the sign-off run
of commit e9184a8, ``make measure`` on the build of commit e9184a8, or the
final DEF of that build. Corners are SS (0.63 V, 100 C), TT (0.7 V) and FF.

Outline and pins
----------------

Outline
~~~~~~~

============= =======================================================
item          value (final DEF of the build of commit e9184a8)
============= =======================================================
die           473.904 x 94.77 um, 44,911.9 um2
core          473.04 x 93.69 um, margins 0.432 um (x) and 0.54 um (y)
signal layers M1 to M7
supply        M8 and M9 mesh, with VDD and VSS pins on M9
orientation   R0 only
origin        a multiple of 0.192 um in x and in y
============= =======================================================

We checked the orientations against the kit's routing tracks, on which the
chip's wires must meet the pins. The kit's M4 to M7 allow wires in the
preferred direction only on their tracks (0.012 um + n x 0.048 um on M4 and
M5, 0.016 um + n x 0.064 um on M6 and M7). In R0 every one of the 5,313 signal
pins lies on its layer's track when the block's origin sits on a multiple of
0.192 um, the least common multiple of the two pitches. No mirrored placement
achieves this. Under MY the north pins, which alternate between M5 and M7,
can't all reach their tracks for any x, and under MX the west pins, on M4 and
M6, can't for any y. R180 has both faults, and a turn by 90 degrees would put
the block's gates across the chip's, which the FinFET process can't make. The
block was built, timed and signed off in R0 only. A mirrored copy would need
the north or west pins moved onto one pitch first, and a new layout.

Pins
~~~~

Every pin is 0.192 um deep from its edge, 0.024 um wide on M4 and M5 and 0.032
um wide on M6 and M7. The east edge has no pins. Channel c spans 117.504 um,
so its pins repeat at that pitch from channel 0's positions below.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 14 12 20

   * - interface
     - ports
     - edge
     - layer
     - pins
     - x or y, channel 0 (um)
   * - scheduler
     - sch_wr{c}_*, sch_wrp{c}_*, sch_rd{c}_*, sch_rrq{c}_*, sch_fault{c}
     - north
     - M5 and M7 in turn
     - 642 per channel
     - x 4.284 to 115.792
   * - PHY
     - phy_tx{c}_*, phy_rx{c}_*, phy_err{c}, rx_clk{c}
     - south
     - M5
     - 676 per channel
     - x 2.796 to 79.932
   * - clock
     - dfi_clk
     - south
     - M5
     - 1
     - x 236.940
   * - resets
     - dfi_rst_n, rx_rst0_n to rx_rst3_n
     - west
     - M4 and M6 in turn
     - 5
     - y 75.324 to 76.956
   * - test
     - test_mode, scan_en, scan_clk, scan_in[15:0], scan_out[15:0]
     - west
     - M4 and M6 in turn
     - 35
     - y 77.328 to 90.960

Each PHY pin stands right under the partition pin it joins, so the PHY buses
of a channel keep the partition's lane order, with lane 0 (bits 0 to 41) at
the west end. ``rx_clk{c}`` sits in the middle of its channel's PHY pins (x
41.724 um in channel 0). The scheduler pins of a channel run in name order
from 2 um inside its span, with neighbouring pins on alternate layers, and the
PHY pins of a channel come down to 0.096 um apart. The chip should bring each
bus in straight on the pins' own layers.

Keep-out
~~~~~~~~

The block's own metal comes within a few tens of nm of the north, south and
west edges on M2 to M7, as the table shows. The chip must therefore keep its
wires on M1 to M9 at the layer's spacing from the die edge everywhere except
where a wire lands on a pin, and route nothing across the block. The chip's
cells must stay 1.0 um clear of every edge, the halo the block keeps around
its own partitions and SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 8 44 38 10

   * - edge
     - signal metal
     - supply metal
     - cells
   * - north
     - 0.031 (M2 to M5), 0.071 (M6, M7)
     - 0.531 (M9), 0.83 (M7, M8)
     - 0.54
   * - south
     - 0.031 (M2, M3), 0.037 (M4, M5), 0.053 (M6, M7)
     - 0.531 (M9), 0.909 (M6, M7)
     - 0.54
   * - west
     - 0.025 (M3, M4), 0.031 (M2), 0.037 (M5, M6), 0.053 (M7)
     - 0.432 (M1, M2), 2.16 (M7, M8), 3.632 (M9)
     - 0.432
   * - east
     - 0.397 (M4, M5), 0.445 (M2, M3, M6), 0.553 (M1), 1.285 (M7)
     - 0.432 (M1, M2), 0.72 (M6 to M8), 5.072 (M9)
     - 0.432

Distances are in um from the die edge to the nearest shape of the block on
each layer, counting the signal wires of nets that have no pin, from the final
DEF of the build of commit e9184a8.

Power
-----

Mesh
~~~~

The top carries its supply on an M8 and M9 mesh over M1 and M2 rails and M5 to
M7 straps. The partitions' M6 pins join it through the M7 straps that cross
them. The M9 stripes are the block's supply pins, 24 for VDD and 24 for VSS,
each spanning the die from its south to its north edge.

===== ========== ========== ========== ============================= =============================
layer direction  width (um) pitch (um) VSS centres (um)              VDD centres (um)
===== ========== ========== ========== ============================= =============================
M9    vertical   1.6        20.0       x = 4.432 + 20 k, k = 0 to 23 x = 8.032 + 20 k, k = 0 to 23
M8    horizontal 1.6        20.0       y = 9.54 + 20 k, k = 0 to 4   y = 13.14 + 20 k, k = 0 to 4
===== ========== ========== ========== ============================= =============================

The settings place the first VSS stripe's centre 4.0 um (M9) and 9.0 um (M8)
from the core's lower-left corner, with its VDD partner 3.6 um further on, so
the stripes of a pair are 2.0 um apart edge to edge. The centres above are
those of the final DEF of the build of commit e9184a8. The M9 stripes end
0.531 um inside the north and south edges.

The chip's grid must join every one of the 48 M9 stripes, either with M9
stripes of its own at the same x and width that run across the north or south
edge onto the block's, or with straps on the Pad layer through V9. Because the
drop analysis fed all of them, a stripe left unjoined raises the drop above
the figures below. Blocks that share one chip mesh of 20 um pitch and keep
their pins on track must have origins a multiple of 120 um apart in x (the
least common multiple of 0.192 and 20 um). Side by side at 480 um, for
example, they leave 6.096 um between them.

Static drop
~~~~~~~~~~~

============== ======================== =============== =============== =====
level          fed over                 VDD             VSS             limit
============== ======================== =============== =============== =====
lanecodec_chan 13 M6 pin shapes per net 0.27% (1.92 mV) 0.34% (2.36 mV) 1.0%
lanecodec      24 M9 stripes per net    1.40% (9.83 mV) 1.24% (8.68 mV) 2.0%
============== ======================== =============== =============== =====

Figures from the sign-off run of commit e9184a8, static, at TT (0.7 V) with
the power below. The top's worst VDD point is at the tag SRAM of channel 3 and
its worst VSS point at (82.296, 43.2) um.

The analysis feeds the whole M9 mesh as an ideal supply in place of a bump
map, because no bump map was given. The chip's own drop, from its bumps down
to the block's M9, must therefore fit in what is left of the 3% per rail.
Taking each level's worst point together, that is 1.33% on VDD and 1.42% on
VSS. In the plan the top's 2.0% share was meant to run from the bumps, and the
top itself leaves 0.60% on VDD and 0.76% on VSS of it. Note that with real
bumps the current runs along each M9 stripe from the bump points, so the
block's own figures will rise too.

Power by mode
~~~~~~~~~~~~~

=========================== ==========
part                        power (mW)
=========================== ==========
top's own cells             35.03
four partitions, 12.39 each 49.57
eight SRAMs                 37.75
block                       122.35
sixteen blocks              1,957.7
=========================== ==========

Figures from the sign-off run of commit e9184a8, functional mode at TT, on the
bench's ``test=workload`` run (2,492.5 ns, 305.0 nJ) with dfi_clk at 1 ns and
each rx_clk at 1.0004 ns. The top's clock network takes 4.91 mW of its own
35.03 mW. The figure averages the whole run, which includes isolated reads at
its start and the drain at its end, so sustained full-rate traffic draws
somewhat more. Glitch power is left out, since the activity comes from a run
without cell delays. The SRAM figure is an estimate, the 2.82 mW that each
SRAM's Liberty view gives plus 3.0 mW per data SRAM and 0.8 mW per tag SRAM
that the sign-off limits add. This is the only mode with a power figure. Scan
shift was not analysed. At 122.35 mW the block draws 2.7 W/mm2 over its die.

Clocks
------

``dfi_clk`` clocks the top, every partition's transmit path and the read side
of its elastic buffer. ``rx_clk0`` to ``rx_clk3`` clock the receive capture
registers at the top and the receive path of each partition, and are
asynchronous to ``dfi_clk`` and to each other. All run at 1.0 GHz. Every clock
root has a test mux, an AO22 with an inverter on its select, whose test input
is taken when ``test_mode`` is high.

========================== ======================== ================ =============
root                       mux                      functional input test input
========================== ======================== ================ =============
dfi_clk                    u_dfi_clk_mux            dfi_clk          scan_clk
rx_cap of channel c        u_rx_cap{c}.u_rx_clk_mux rx_clk{c}        dfi_clk trunk
partition c's receive tree u_chan{c}/u_rx_clock_mux rx_clk{c}        dfi_clk trunk
========================== ======================== ================ =============

With ``test_mode`` high, ``scan_clk`` drives every flop of both levels from
the one ``dfi_clk`` trunk. The muxes have no glitch protection, so
``test_mode`` must change only while every clock into the block is stopped.

Insertion delay
~~~~~~~~~~~~~~~

====== ============= ============ ==== =============== ===============================
corner dfi_clk least dfi_clk most skew SRAM clock pins reference at the port registers
====== ============= ============ ==== =============== ===============================
SS     451.1         487.8        36.7 361.3 to 398.4  432.2
TT     334.0         360.8        26.8 268.5 to 296.3  322.8
FF     269.6         290.8        21.2 217.3 to 240.0  262.7
====== ============= ============ ==== =============== ===============================

Figures in ps. Insertion and skew over all 13,560 dfi_clk registers of both
levels come from ``make measure`` on the build of commit e9184a8, flat, with
late arrivals and derates. The SRAM clock pins sit on an early branch, 85 ps
(SS) to 49 ps (FF) ahead of the registers' mean, so that the clock meets their
input hold. The reference is the mean arrival at the registers behind the
ports, from the sign-off run of commit e9184a8, which the port budgets below
count from. Sign-off reads the same registers about 30 ps earlier than the
flat measurement (419.6 against 452.0 ps at SS for
``u_rd_out1.sch_rd_data[55]``), since the two use their own extraction and
derating. Insertion and skew are within the limits of 595 ps and 100 ps at
every corner.

======= ============== ============== ============== ===============
clock   SS             TT             FF             reference at SS
======= ============== ============== ============== ===============
rx_clk0 286.8 to 320.7 208.0 to 233.8 162.3 to 185.2 272.9
rx_clk1 300.5 to 315.5 220.5 to 230.3 172.7 to 182.6 282.1
rx_clk2 289.6 to 315.5 212.6 to 230.3 168.3 to 182.6 270.8
rx_clk3 270.9 to 316.8 199.9 to 231.6 158.9 to 184.2 257.3
======= ============== ============== ============== ===============

Least to most insertion in ps over the 3,193 registers of each rx_clk, from
``make measure`` on the build of commit e9184a8. The reference is the mean at
the 337 ``rx_cap`` registers behind the PHY receive pins, from the sign-off
run of commit e9184a8. Skew is at most 46.0 ps against the 80 ps limit.

Scan clock in shift
~~~~~~~~~~~~~~~~~~~

====== ===== ===== ===== =============
corner least most  skew  mean register
====== ===== ===== ===== =============
SS     425.8 568.6 142.8 548.1
TT     314.6 421.2 106.7 406.2
FF     253.0 339.9 86.9  327.6
====== ===== ===== ===== =============

Figures in ps over all 26,332 registers, from ``make measure`` on the build of
commit e9184a8. Skew is over the project's limit of 100 ps at SS and TT, and
stands as an open item. The skew comes from the ``rx_cap`` registers. In shift
they take ``scan_clk`` through their mux's test input, which hangs on the
trunk on a branch aimed 250 ps ahead of the mean register, so that the PHY
receive inputs need no hold padding in shift. They shift ahead of the mean
register by these offsets.

======= ============== ============ ============
channel SS             TT           FF
======= ============== ============ ============
0       33.4 to 47.2   22.5 to 37.8 17.4 to 34.4
1       114.4 to 122.3 84.8 to 91.7 68.2 to 74.6
2       89.3 to 95.1   68.2 to 72.3 57.1 to 60.2
3       52.2 to 64.7   39.8 to 46.7 33.7 to 38.3
======= ============== ============ ============

Offsets in ps of the 339 ``rx_cap`` registers of each channel, from the
per-register arrivals of ``make measure`` on the build of commit e9184a8.
Shift timing itself is met, flat as well as at sign-off (see Timing at the
ports).

Timing at the ports
-------------------

Every budget counts from the clock's mean arrival at the registers behind the
ports (the references above), not from the clock pin. Every input is taken as
driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF, clocks
and test pins included, so the chip must drive each input at least that hard
and put its first gate or register close to each output. The block holds 30 ps
of setup and 10 ps of hold uncertainty on every clock, in which the chip's
jitter must fit.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 32 10 10 10 12 12

   * - interface
     - ports
     - clock
     - input (ps)
     - output (ps)
     - worst setup, SS
     - worst hold
   * - scheduler in
     - sch_wr{c}_valid, sch_wr{c}_data, sch_wr{c}_tag and the ready inputs of
       sch_wrp{c}, sch_rd{c} and sch_rrq{c}
     - dfi_clk
     - 0 to 550
     - none
     - +9.0
     - +26.3 (FF)
   * - scheduler out
     - every other scheduler port, sch_fault{c} included
     - dfi_clk
     - none
     - 550
     - +98.5
     - +44.8 (FF)
   * - PHY transmit
     - phy_tx{c}_en, phy_tx{c}_sym
     - dfi_clk
     - none
     - 600
     - +138.9
     - +51.4 (FF)
   * - PHY receive
     - phy_rx{c}_valid, phy_rx{c}_sym
     - rx_clk{c}
     - 30 to 400
     - none
     - +211.8
     - +2.6 (SS)
   * - error flag
     - phy_err{c}
     - dfi_clk
     - 0 to 450
     - none
     - +154.3
     - +51.1 (FF)
   * - scan
     - scan_in, scan_clk, scan_out
     - dfi_clk
     - 0 to 100
     - 100
     - +80.5
     - +115.8 (FF)
   * - resets
     - dfi_rst_n, rx_rst{c}_n
     - none
     - 1,000 bound
     - none
     - +324.4
     - no check

An input range gives the earliest and latest arrival at the pin after the
reference edge. An output figure is the time that the chip needs between the
pin and the next reference edge. Slacks in ps are from the sign-off run of
commit e9184a8, setup at SS and hold over all corners, each the worst endpoint
slack whose worst path starts or ends at the interface.

The chip must deliver each scheduler input within 550 ps of the reference edge
and may change it right at the edge. In return the block has each output at
its pin by 1,000 ps less the output figure and the 30 ps of setup uncertainty
(420 ps for the scheduler, 370 ps for the PHY transmit), and holds it until 10
ps after the next edge. The scheduler inputs are the block's tightest paths.
``sch_rd2_ready`` into the read-out FIFO count of channel 2 meets by 9.0 ps,
and the configuration and lane-offset decodes from ``sch_wr{c}_data`` follow
within 3 ps of it, so the 550 ps can't grow. The PHY must present each receive
word 30 to 400 ps after rx_clk{c} reaches the ``rx_cap`` registers, which at
SS is 257 to 282 ps after it enters the pin (the references above). The resets
are asynchronous, and the block bounds each from its pin to its synchronizer
at 1 ns with no hold check, in either mode. ``test_mode`` and ``scan_en`` must
be held low in functional operation.

Scan shift
~~~~~~~~~~

In shift every port is timed on ``scan_clk`` (10 ns) at ten times its
functional budget. Every input arrives 0 to 5,500 ps after the reference
(501.4 ps at SS) and every output needs 5,500 ps outside the pin, with the
resets held inside their 1 ns bound. The worst slacks in the sign-off run of
commit e9184a8 are +182.8 ps of setup at SS, on ``rx_rst2_n`` into its
synchronizer, and +10.1 ps of hold at FF, on ``phy_rx2_sym[77]`` into
``rx_cap``. The chain outputs meet their 5,500 ps with 3,723.9 ps to spare at
SS. Flat timing of both levels, from ``make measure`` on the build of commit
e9184a8, meets shift with +89.2 ps of setup at SS and +8.4 ps of hold at FF.

Resets
------

Every reset acts at the flops synchronously, because the kit has no scan flop
with an asynchronous reset. A reset only takes effect while its clock runs, so
the clock must run through the assertion. Resets may be asserted and released
at any time relative to their clocks, and each domain may be reset alone. At
power-up ``dfi_rst_n`` and every ``rx_rst{c}_n`` must be asserted together.
The block needs no order among their releases.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - reset
     - clock
     - least assertion
     - what a reset of this domain alone does
   * - dfi_rst_n
     - dfi_clk
     - 8 cycles
     - clears every dfi_clk register's control state, loses every
       unacknowledged write, halts and clears each partition's elastic buffer,
       and pulses sch_rd{c}_restart on every channel after the lane-offset
       handshake
   * - rx_rst{c}_n
     - rx_clk{c}
     - 8 cycles
     - clears channel c's receive path, lane offsets and buffer, drops bursts
       in flight, and pulses sch_rd{c}_restart when the read queues have
       drained

Eight cycles cover the two synchronizer stages, the two pipeline stages and
the register that reports the reset to the far side. The plan, section Clocks
and resets, gives each case in full. After a reset of either kind the top
repeats the lane-offset handshake, with ``sch_wr{c}_ready`` low until it
completes. After ``rx_rst{c}_n`` alone the write path and any replay go on.

The scheduler sees the restart on ``sch_rd{c}_restart``, a one-cycle pulse
after which the next burst received is number 0. When it stops and resumes
reads around a reset, and which reads it reissues, is stated once, in the
Ukulele-LaneCodec interface document, section Scheduler read and reissue.
After ``dfi_rst_n`` it must treat the writes of the last ERR_LATENCY + 6
cycles, and those of an interrupted replay, as lost (the same document,
section Channel fault).

Scan
----

The block has 16 chains. Chain 4c+k starts at ``scan_in[4c+k]``, runs through
a slice of the top's own flops near channel c, passes one to three lockup
latches, the last at the entry to partition c's chain k, and leaves at
``scan_out[4c+k]``. Every scan flop (SDFH) has only an inverted output, so a
chain inverts when it holds an odd number of them.

===== ========= =========== =============== ========= ====== =============
chain top flops top latches partition chain its flops length polarity
===== ========= =========== =============== ========= ====== =============
0     639       2           u_chan0 chain 0 1005      1,644  not inverting
1     640       2           u_chan0 chain 1 1007      1,647  inverting
2     639       2           u_chan0 chain 2 1006      1,645  inverting
3     640       3           u_chan0 chain 3 1007      1,647  inverting
4     639       2           u_chan1 chain 0 1005      1,644  not inverting
5     640       2           u_chan1 chain 1 1007      1,647  inverting
6     639       2           u_chan1 chain 2 1006      1,645  inverting
7     640       3           u_chan1 chain 3 1007      1,647  inverting
8     639       2           u_chan2 chain 0 1005      1,644  not inverting
9     640       2           u_chan2 chain 1 1007      1,647  inverting
10    639       3           u_chan2 chain 2 1006      1,645  inverting
11    640       3           u_chan2 chain 3 1007      1,647  inverting
12    639       2           u_chan3 chain 0 1005      1,644  not inverting
13    640       2           u_chan3 chain 1 1007      1,647  inverting
14    639       2           u_chan3 chain 2 1006      1,645  inverting
15    640       1           u_chan3 chain 3 1007      1,647  inverting
===== ========= =========== =============== ========= ====== =============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Lengths in flops from
``make scan-shift-final`` on the build of commit e9184a8, which shifted every
chain in order. Latch counts are from its final DEF. Each partition chain has
one more lockup latch of its own where it moves from the receive tree to the
transmit tree, so the block holds 51 lockup latches (DLLx1 to DLLx3 at the
top, DLLx1 in the partitions), none of which adds a shift cycle.

Shift runs at 100 MHz on ``scan_clk``, which enters on the west edge with the
chain ports. The tester must hold, for the whole of shift:

* ``test_mode`` high, set while every clock is stopped, so that ``scan_clk``
  drives every flop,
* ``scan_en`` high, which selects each flop's scan input and opens every clock
  gate,
* ``dfi_clk`` and ``rx_clk0`` to ``rx_clk3`` stopped.

The shift run held the resets released and every other input low. In shift the
flops ignore their functional inputs, so those values don't reach the chains.
The outputs toggle with the chains in every shift cycle, so the PHY and the
scheduler must ignore them while ``test_mode`` is high. The SRAMs stay clocked
and enabled by logic in shift, so their contents are unknown after test. A
functional reset of every domain, with ``test_mode`` and ``scan_en`` low, must
follow before use.

Only shift is constrained in test mode. No capture mode was timed or signed
off.

What was not checked
--------------------

* Antennas. The kit has no antenna rules, so the sign-off's antenna check had
  nothing to apply at either level, and the partitions' and SRAMs' views carry
  no antenna figures. The chip's nets into the block's pins are unchecked too.
* Electromigration. The static analysis gives each segment's current, but no
  current density was judged, on the mesh or on any signal wire.
* SRAM timing. The SRAMs have a typical view only. Their cells take twice the
  standard cells' derate (0.90 early, 1.10 late) in place of SS and FF views,
  so every path through them is an estimate.
* SRAM layout. The SRAMs are abstracts without layout. The GDS holds empty
  cells of their names, and DRC and LVS took them as their LEF pins.
* Bump map. No bump map was given, and the drop was found with the whole M9
  mesh fed (see Power).
* LVS is a trace of the GDS's metal and vias to the cells' pins, since the kit
  has no LVS deck, and no device was extracted.
* The sign-off DRC ran on 96 of the die's 480 windows, and left unjudged
  67,773 markers of 14 rules that the kit's stock blocks break too.
* Scan shift power, the capture mode and any mirrored orientation.

Hand-off views
--------------

``make handoff-lanecodec`` writes the top's views of the final layout into
``build/lanecodec/handoff``, and ``make layout`` and ``make signoff`` build
them too. The figures below come from the views that ``make signoff`` wrote
from the layout of commit e9184a8.

================================  =====================================================
view                              contents
================================  =====================================================
``lanecodec.lef``                 outline 473.904 x 94.77 um; 2,568 pins north (M5, M7),
                                  2,705 south (M5), 40 west (M4, M6); M1 to M7 closed
                                  but for 0.06 um around each pin; VDD and VSS as the
                                  mesh, 24 M9 and 5 M8 stripes a net, 1.6 um wide at a
                                  20 um pitch
``lanecodec_{ss,tt,ff}.lib``      functional mode, one session a corner, trees built,
                                  no port drivers or uncertainty; from release 3.2
                                  the top's derates inside the setup and hold arcs,
                                  the delay and insertion arcs plain
``lanecodec_{ss,tt,ff}.spef``     the flow's extraction at each corner (one rules file,
                                  so the three differ only in rounding)
``lanecodec.func.sdc``,           the top's constraints of each mode, clocks propagated
``lanecodec.shift.sdc``
``final.v``, ``final.gds``        netlist without fill and taps; GDS with the partitions
                                  merged and the SRAMs as empty cells
================================  =====================================================

The Liberty models setup and hold of the scheduler inputs and ``phy_err``
against ``dfi_clk``, of ``phy_rx{c}`` against ``rx_clk{c}``, clock to output
from ``dfi_clk``, and each clock pin's insertion. Shift is not modelled:
``scan_clk``, ``test_mode`` and ``scan_en`` have no arcs. The resets and
``scan_in`` have no arcs either, since the top bounds them at 1000 ps without
the trees, so the chip's SDC must apply that bound itself. Figures that rest on
the partition's abstract (``phy_tx*``, ``scan_out``, each clock's latest
insertion) or on the SRAMs' typical-only view (``sch_wrp*_tag``, some
``sch_wrp*_ready``, the earliest ``dfi_clk`` insertion at SS and FF) are
estimates, and each file's header lists them.

Insertion in the Liberty, rising edge, earliest to latest:

==================  ===============  ===============  ===============
clock               SS (ps)          TT (ps)          FF (ps)
==================  ===============  ===============  ===============
``dfi_clk``         313.5 to 443.4   235.2 to 330.2   192.2 to 267.7
``rx_clk0`` to 3    226.3 to 286.0   168.9 to 210.4   136.0 to 168.1
==================  ===============  ===============  ===============

``make check-handoff`` compares 199 port figures a corner with the top's own
timing (largest difference 1.56 ps, at ``scan_out[15]`` at TT, against 2 ps or
2%), and every LEF pin with the final DEF by name, layer and box (5,315 pins).
From release 3.2 it compares every signal port, 63,603 figures over SS, TT
and FF (largest difference 1.26 ps, at ``scan_out`` at SS), with the
inputs' checks timed with the top's derates.
It uses the same timer and views as the models, so it shows that the models
reproduce the top, not that the abstracts are exact. Routing the chip to the
pins was not tried.

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with ECO 1. For the chip, its only change of
function is the reset value of RETRY_LIMIT, which is now 8 in every channel
after ``dfi_rst_n`` where release 1.0 had 4 (the Ukulele-LaneCodec interface
document, section Registers). The register's range, the packet that sets it,
every port and every timing budget above stay as they were. The interface
document says how a scheduler keeps the old limit.

The ECO is made on release 1.0's routed top, because the layout has no spare
cells for a change in metal alone. The fan-in cones of the changed registers
are copied into the routed database and dead gates swept, only the new cells
are placed, with every other cell locked, and only the nets whose pins changed
are rerouted. The partition, the SRAMs, the outline, the pins and the supply
mesh are those of release 1.0. The top's LEF is therefore the same abstract,
and ``make`` compares it with release 1.0's and fails on any difference.
Every other view is rebuilt from the ECO'd top:

============================== ==========================================
view                           release 1.1
============================== ==========================================
``lanecodec.lef``              unchanged, checked against release 1.0's
``lanecodec_{ss,tt,ff}.lib``   rebuilt
``lanecodec_{ss,tt,ff}.spef``  rebuilt
``lanecodec.func.sdc``,        rebuilt from the same constraints
``lanecodec.shift.sdc``
``final.v``, ``final.gds``     rebuilt
============================== ==========================================

Release 1.1's views, netlist and GDS were written by the ECO stage into
``build/eco1``. From release 2.0, ECO 1 is part of the sources and make
builds the top from them like any other release. ``make check-lef-release``
then compares the top's LEF with release 1.1's pins and outline and fails on
any difference.

The figures in the sections above are release 1.0's. Those that rest on the
top's cells and routing can move with the ECO. The release 1.1 column comes
from the ECO'd top of commit a09814d, its sign-off run and ``make
eco-measure`` (the record ECO 1: RETRY_LIMIT resets to 8):

================================ ======================== ==============================================
figure                           release 1.0              release 1.1
================================ ======================== ==============================================
port slacks, functional mode     +9.0 ps setup (SS),      +7.2 ps setup (SS),
                                 +2.6 ps hold (SS)        +2.6 ps hold (SS)
port slacks, shift               +182.8 ps setup (SS),    +181.7 ps setup (SS),
                                 +10.1 ps hold (FF)       +9.7 ps hold (FF)
dfi_clk insertion and skew, SS   451.1 to 487.8 ps,       451.1 to 487.2 ps, 36.0 ps
                                 36.7 ps
rx_clk insertion and skew, SS    up to 320.7 ps,          up to 320.7 ps, 46.0 ps
                                 46.0 ps
scan_clk skew in shift, SS       142.8 ps                 142.2 ps
Liberty insertion, SS            dfi_clk 313.5 to 443.4,  as 1.0, no clock net changed
                                 rx_clk 226.3 to 286.0 ps
views against the top's timing   1.56 ps largest          1.57 ps largest difference
                                 difference
power, functional mode, TT       122.35 mW                122.36 mW
static drop of the top           1.40% VDD, 1.24% VSS     1.40% VDD, 1.24% VSS
signal metal near the edges      as in Keep-out           as 1.0, same LEF
unjudged DRC markers             67,773                   67,779
================================ ======================== ==============================================

Changes in release 2.0
----------------------

Release 2.0 is a full-layer respin of both levels in release 1.1's outline,
pins, floorplan and clock structure. For the chip it changes the following.

* RETRY_LIMIT resets to 8, as in release 1.1. ECO 1 is now part of the RTL,
  so the top is synthesized and laid out from it like any other release.
* Both levels carry spare cells for a change in metal alone (the plan,
  section Spare cells): 25 clusters of 15 cells in each partition and 59 in
  the top, 375 and 885 cells. A metal-only change of the top may use M1 to M7
  and leaves M8 and M9 as they are.
* The spares are LVT and add their leakage. From the kit's Liberty they leak
  0.39 uW in each partition and 0.93 uW in the top at TT, 2.5 uW in all (23
  uW at SS). Sign-off reads the top's whole leakage as 1,074.1 uW at TT, against
  1,068.8 uW in release 1.1.
* The top's LEF keeps release 1.1's pins and outline, which ``make
  check-lef-release`` compares (5,315 pins). Release 2.0's LEF is byte for
  byte release 1.1's.
* Every timing view, the netlist, the parasitics and the GDS are new. The
  top's sign-off reads +3.0 ps of setup at SS and +0.2 ps of hold (at FF in
  shift, on a PHY input), against +7.2 and +2.6 ps in release 1.1, so the
  top has less margin than before. The views are checked against the
  routed top's own timing at each corner (``make check-handoff``).

Changes in release 2.1
----------------------

Release 2.1 is release 2.0 with ECO 2. For the chip, its only change of
function is a RETRY_LIMIT of 0, which release 2.0 refused and which now turns
the channel's retry limit off (the Ukulele-LaneCodec interface document,
sections Channel fault and Registers). The reset value stays 8, and the values
1 to 15, every port and every timing budget above stay as they were. A
scheduler that never writes a RETRY_LIMIT packet whose ``data[3:0]`` is 0 sees
release 2.0's behaviour.

A scheduler that does write 0 must end a burst that keeps failing itself,
because the channel then replays it without end. The write port opens between
replay rounds only while the load is light enough, and the scheduler can then
write a non-zero RETRY_LIMIT there, which meets the failure count at the next
failure. Under a heavier load, or behind an ERR_LATENCY packet, the port stays
held, and only ``dfi_rst_n`` ends the replay, which no port shows. The
interface document, section Channel fault, gives the limit of that load and the
scheduler's rules for running with the limit off. ``dfi_rst_n`` also restores
the limit of 8, so the scheduler writes 0 again after it. Only ``data[3:0]`` of
the packet is read, so a value of 16 turns the limit off as well. The count of
failures in a row wraps at 16 while the limit is off, so a limit written late
can fault at the very next failure or only some failures later, as the
interface document's rule gives. The fault from a replay notice whose check
bits do not match its pointer stays, and only a corrupted tag SRAM can raise
it.

The change is carried as an ECO on release 2.0 (the Engineering changes
notes), with patches to the RTL and to the bench. Its function was checked by
the sign-off command's function checks of the patched design, ``make
eco-function ECO_NAME=eco2 THREADS=4`` on commit 23c309e, whose bench patch
adds the load, held-port and RETRY_LIMIT 16 rounds of ``retry_limit_off``,
against release 2.0's release run of commit 8bff4c3:

=============================  ======================  ======================
check                          release 2.0             release 2.1
=============================  ======================  ======================
bench runs                     12 of 12 pass           12 of 12 pass
line coverage                  100%                    100%, 437 of 437
branch coverage                100%                    100%, 174 of 174
mutants over all modules       30 of 30 caught         30 of 30 caught
mutants in control logic       19 of 20 caught         19 of 20 caught
=============================  ======================  ======================

The survivor in control logic is the ``cfg_dec`` survivor of release 2.0,
whose proof ``make prove-need-req`` gives. Release 2.1 keeps twelve bench
runs, the most that sign-off allows, so the new run ``retry_limit_off`` takes
the place of ``retry_limit_reset`` and runs its rounds first. On release
2.0's RTL it fails (``make test-retry-off-cases``, in CI).

The layout is release 2.0's top with 13 spare gates and four ties rewired in
metal (the record ECO 2). Every cell, the outline, the pins, the clock tree
and the M8 and M9 mesh are release 2.0's, and the hand-off LEF matches
release 2.0's pin for pin, so the chip's floorplan and grid need no change.
The hand-off timing views were written again from the ECO'd top. Sign-off
reads +4.7 ps of setup and +0.1 ps of hold at the
top (release 2.0: +3.0 and +0.2), and the power figure is unchanged at
123.07 mW. Every other figure of the sections above is release 2.0's.

Changes in release 3.0
----------------------

Release 3.0 is a full-layer respin of both levels in release 2.1's outline,
pins and pin order. For the chip it changes the following.

* ECO 2 is part of the RTL: a RETRY_LIMIT of 0 turns the limit off, as in
  release 2.1. A scheduler that never writes 0 sees release 2.0's behaviour.
* While the limit is 0, a RETRY_LIMIT packet that the scheduler offers while
  ``sch_wr{c}_ready`` is low takes effect from the next cycle without a
  transfer. The scheduler ends an endless replay with it under any load and
  behind an ERR_LATENCY packet, and the channel answers with
  ``sch_fault{c}``. Release 2.1 left such a replay to ``dfi_rst_n``. The
  offer acts whatever holds ready low, so a scheduler that runs with the
  limit at 0 and does not mean to end a replay keeps RETRY_LIMIT packets off
  the port until ready is high (the interface document, sections Channel
  fault, Registers and Where requests meet).
* The partition's layout, its LEF and its GDS are release 2.1's, byte for
  byte. Its timing views are written again by the same flow.
* The top's LEF is release 2.0's byte for byte, and holds release 2.1's
  pins, supply shapes and obstructions (release 2.1's, written by its ECO
  stage, lists the supply pins first), so the chip's floorplan and grid need
  no change. ``make check-lef-release`` compares its 5,315 pins and the
  outline with release 1.1's. Its
  layout is new: the partitions stand 1.728 um higher inside the top, and
  the strip under them holds 12 spare clusters more. Every timing view, the
  netlist, the parasitics and the GDS of the top are new.
* The top's sign-off reads +15.5 ps of setup at SS and +8.5 ps of hold,
  against +4.7 and +0.1 ps in release 2.1, and its power at TT is
  120.06 mW (123.07 mW). The views are checked against the routed top's own
  timing at each corner (``make check-handoff``).
* Inside the top, the PHY inputs into ``rx_cap`` carry more delay cells
  (2,471 against 1,397), and the scheduler's decode inputs a BUFx4f port
  buffer in place of the BUFx2, which the chip sees as a larger input load on
  those 216 pins. The Liberty views give the new pin loads.

The figures of the sections above are release 2.0's unless this section
gives new ones. Sign-off reads the top's static drop as 1.40% on VDD
(9.83 mV, at tag SRAM 3) and 1.45% on VSS (10.2 mV, beside partition 0's
east edge), against 1.40% and 1.24% in release 2.0, within the 2.0% share.

Changes in release 3.1
----------------------

Release 3.1 is release 3.0's closure run, in the same RTL, outline, pins and
pin order. For the chip it changes the following.

* The partition's layout, LEF and GDS are release 2.1's. Its timing views
  now keep the derates when they are written, so their setup and hold arcs
  at the inputs include 5% of the partition's own clock and data paths, as
  flat timing sees them (about 10 ps longer hold arcs at FF in shift). Their
  delay arcs are unchanged.
* The top's LEF is release 2.0's byte for byte (``make check-lef-release``).
  Its layout is new: the ``scan_clk`` way to the dfi_clk mux has two clock
  buffers where it had five, so in shift every dfi_clk register is clocked
  67 ps earlier at SS (at most 538.6 ps against 605.9 ps), and the
  functional tree reaches 441.7 to 505.0 ps at SS with 63.3 ps of skew.
* The top's sign-off reads +15.4 ps of setup and +6.6 ps of hold, and its
  power at TT is 119.92 mW (120.06 mW). Its static drop is 1.48%.
* The top's Liberty views are still written without derates, as listed in
  the views' table above, so their setup and hold arcs leave out about 5% of
  the top's own clock and data paths. A chip that times the top from these
  views should derate those arcs, or time the top flat.
* The view asks 4.7 ps less hold of ``sch_rd1_ready`` at TT and FF than the
  routed top needs (``make check-handoff`` fails on it). A chip should keep
  5 ps more hold on that input than the view gives.

Changes in release 3.2
----------------------

Release 3.2 is release 3.0's RTL again, in the same outline, pins and pin
order, with the top laid out anew. For the chip it changes the following.

* The top's Liberty views keep the top's derates: their setup and hold arcs
  carry the top's own clock and data paths with the 5% derates of its
  constraints (the SRAMs' 10%), as the top's sign-off times them, so the
  chip takes those arcs as they stand. The delay arcs (clock to output) and
  the clock insertion arcs stay plain, and the chip derates them as its own
  cells. Each view's header says so. A chip that followed release 3.1's
  advice to derate the check arcs itself must stop doing so.
* The views agree with the routed top's own timing at every signal port at
  SS, TT and FF, within 2 ps or 2% (``make check-handoff``: 63,603 figures,
  largest difference 1.26 ps). Release 3.1's advice to keep 5 ps more hold on
  ``sch_rd1_ready`` than its view gives no longer holds: that miss came from
  full adders in the input's cone, whose arc from one output to the other
  the view's writer did not time as the top's timer does, and the top now
  has no full adders.
* The partition's layout, LEF, GDS and timing views are release 3.1's byte
  for byte, its layout release 2.1's.
* The top's LEF is release 2.0's byte for byte (``make check-lef-release``).
  Its layout is new, since synthesis builds the read paths' ``fifo_count``
  sums from plain gates: 43,757 placed cells against 45,851, 4,773 of them
  hold cells against 6,855.
* The top's sign-off reads +15.6 ps of setup and +6.4 ps of hold (release
  3.1: +15.4 and +6.6 ps), its power at TT is 119.26 mW (119.92 mW) and its
  static drop 1.40%. The dfi_clk tree reaches 428.9 to 476.5 ps in func and
  489.6 to 537.2 ps in shift at SS, and rx_clk at most 310.9 ps.
* The port loads in the views are those of the new layout; the port buffers
  are the same cells as in release 3.1.

Changes in release 3.3
----------------------

Release 3.3 is release 3.2 with ECO 3, which makes the CRC-8 of every burst
start at 0xFF instead of zero, on the transmit side and in the receive check
(the Ukulele-LaneCodec plan, section CRC). For the chip it changes the
following.

* The device must check the CRC of the write bursts it receives, and close
  the read bursts it sends, with the same start of 0xFF. A device that keeps a start of zero sees
  every write burst as a CRC error and flags it, and every read burst it
  sends comes back as a reissue. Releases 3.2 and earlier need a start of
  zero, so a device that serves both must be set for the release it talks
  to.
* With the new start, a receive word of all ``00`` symbols (every lane at
  -1, as a receive path stuck low delivers) is a CRC error and becomes a
  reissue request. From a start of zero it decoded to an all-zero burst with
  a matching CRC and came back as a good read of zeros. For example, the
  all-zero burst now has CRC 0xF5 and a burst with only ``d[0]`` set 0xF2.
* The change is made in metal in the partition: 12 spare inverters are
  wired in and 36 nets routed again, with no cell added, moved or resized.
  The partition's LEF is release 3.2's byte for byte, its GDS, netlist,
  parasitics and timing views are new, and its timing at the ports is
  unchanged within the views' rounding.
* The top's layout is release 3.2's: its DEF is release 3.2's byte for byte,
  and its LEF release 2.0's. Its GDS carries the new partition, and its
  Liberty views are written again over the partition's new views
  (``make check-handoff``: 63,603 figures, largest difference 1.60 ps).
* The partition's sign-off reads +39.8 ps of setup and +8.4 ps of hold
  (release 3.2: +39.9 and +8.4 ps), the top's +15.6 ps and +6.4 ps as in release 3.2, with a power of
  119.30 mW at TT (119.26 mW) and a static drop of 1.40%, and flat timing
  across both levels +15.2 ps of setup and +8.6 ps of hold (release 3.2:
  +15.8 and +8.7 ps).

Changes in release 4.0
----------------------

Release 4.0 lays both levels out again from new sources, in release 3.3's
outline, pins and pin order. For the chip it changes the following.

* The CRC-8 start of 0xFF is now in the sources. The device's side is as in
  release 3.3 (section Changes in release 3.3).
* A ``dfi_rst_n`` in traffic ends every port's transfers one edge earlier.
  The last transfer on any port, and the last burst on ``phy_tx{c}``, come at
  the fourth ``dfi_clk`` edge that samples ``dfi_rst_n`` low, and from there
  every valid output and ``sch_wr{c}_ready`` are low (the Ukulele-LaneCodec
  interface document, section Clocks, resets and test). In release 3.3 a
  transfer could complete at the fifth edge, while the logic behind the port
  was being cleared, and was lost. A scheduler that treated the writes of the
  last ERR_LATENCY + 6 cycles as lost after such a reset needs no change.
* The port buffers of ``sch_wr{c}_valid``, ``sch_wr{c}_tag``,
  ``sch_wr{c}_data[39:0]`` and the three ready inputs of each channel, 272
  inputs in all, are BUFx4f SLVT cells. On 14 of them a delay cell of hold
  repair stands between the pin and that buffer. In release 3.3 the ready,
  valid and tag inputs had a BUFx4f RVT and the data bits a BUFx2. The
  Liberty views give the new pin loads.
* The partition's layout, LEF, GDS and timing views are new. The top's LEF
  keeps release 1.1's pins and outline (``make check-lef-release``), and its
  layout, GDS, netlist and views are new (``make check-handoff``: 63,603
  figures, largest difference 1.30 ps).
* The partition's sign-off reads +36.8 ps of setup and +9.7 ps of hold, the
  top's +21.2 ps and +5.8 ps (release 3.3: +15.6 and +6.4 ps), with a power
  of 119.44 mW at TT (119.30 mW) and a static drop of 1.60% (1.40%). Flat
  timing across both levels reads +18.4 ps of setup and +9.7 ps of hold. The
  dfi_clk tree reaches 424.4 to 492.5 ps in func and 459.4 to 527.5 ps in
  shift at SS, and rx_clk at most 299.1 ps.
