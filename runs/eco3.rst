ECO 3: the CRC-8 starts at 0xFF
================================

ECO 3 makes release 3.3 from release 3.2. The CRC-8 starts at 0xFF instead
of zero on the transmit side and in the receive check, so that a receive
word of all ``00`` symbols, which a receive path stuck at -1 delivers, is a
CRC error and becomes a reissue (the plan, section CRC). It is the block's
first change inside the partition since its layout was frozen in release
2.1, and it is made in metal alone: 12 spare inverters of the partition are
wired in, 36 nets are routed again, and no cell is added, removed, moved or
resized. The one partition layout is placed four times, so every channel
takes the change, and the top keeps release 3.2's layout byte for byte.

The figures below come from ``make signoff SIGNOFF_ECO=eco3 THREADS=14
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 435b91a with
``build/`` empty, which rebuilt release 3.2, applied the ECO to its final
partition and signed off ``lanecodec_chan``, ``lanecodec``,
``lanecodec_chan_eco3`` and ``lanecodec_eco3`` (the release run). The
stage's own lines come from ``build/eco3/lanecodec_chan/logs/6_final.log``
and ``6_final_timing.log``, in the flow's timing on extracted wires.

The change
----------

The frame length is fixed, so the CRC from 0xFF is the CRC from zero XOR
0xF5, and bits 0, 2, 4, 5, 6 and 7 invert on each side. ``tx_crc`` XORs the
start's share onto each bit's tree, and ``rx_crc`` uses the same module. The
patched partition synthesizes to 16,352 cells (release 3.2: 16,355). The
cone step finds 12 registers whose next state differs: the six bits of
``u_tx_map.group0_crc`` and the CRC error flag of the six elastic-buffer
entries (``u_rx_eb.g_entry[*].buffer_mem[257]``).

No register is added, so the spare flop stays unused.

The mapping
-----------

Each transmit bit is a change of its own, in which the cone step tries the
inverse of every pin of the bit's tree that turns no other register (50 to
67 plans stand for each bit), and the layout step takes the plan with the
most setup slack at its pins. The receive change names its six pins, the
loads of the frame register's QN outputs of bits 0, 2, 4, 5, 6 and 7 but its
scan chain, because the error flag ORs eight compares and no single
inversion turns it. Each spare is the nearest free INVx2 whose estimated
stage fits the slack with the 10 ps margin, taken first from clusters that
still hold both their inverters. One line per spare, as the stage wrote
them (the estimated wire from the spare to the pins it joins and the slack at
the edited pins before the change):

======= ================== ========= ================ ======= ======= =======
change  spare              source    edited pin       wire    setup   hold
======= ================== ========= ================ ======= ======= =======
txcrc0  spare_05_INVx2_1   net252    ``_26040_/B``    16.3 um 299.8   117.4
txcrc2  spare_07_INVx2_0   _13899_   ``_26393_/A``    21.5 um 332.1   117.1
txcrc4  spare_06_INVx2_1   _13511_   ``_26517_/A``     8.0 um 372.7   125.1
txcrc5  spare_01_INVx2_1   net253    ``_26559_/B``    32.3 um 372.2   130.6
txcrc6  spare_11_INVx2_0   _03482_   ``_26591_/CI``   32.8 um 294.3   111.0
txcrc7  spare_02_INVx2_1   _13975_   ``_26620_/B``    44.2 um 338.3   128.4
rxcrc   spare_16_INVx2_0   _02148_   ``_22214_/A``    28.0 um 312.7   131.2
rxcrc   spare_17_INVx2_0   _02150_   ``_22226_/A``    32.7 um 356.9   149.4
rxcrc   spare_12_INVx2_0   _02152_   ``_22133_/A``    42.7 um 264.7   132.1
rxcrc   spare_15_INVx2_1   _02153_   ``_22148_/A``    46.8 um 332.6   137.0
rxcrc   spare_10_INVx2_1   _02154_   ``_21946_/A``    55.3 um 278.6   135.5
rxcrc   spare_18_INVx2_0   _02155_   ``_22061_/A``    60.8 um 295.2   142.3
======= ================== ========= ================ ======= ======= =======

Slack is in ps, the worst over both modes at SS, TT and FF. The edited
transmit pins are inputs of full adders and XOR gates inside the trees, one
to four levels from the data registers. After each spare, the registers
around it are 14.0 um from the next inverter. ``eco/eco3/used_spares.txt``
lists the 12 spares for the next ECO of release 3.3. Measured again over
the spares that are left (``make spare-reach``), every register of the
partition is within 14.2 um of one of the 38 free inverters, 95% within 12.1
um, against the plan's 18 and 15 um, and within 14.8 um of every other kind.

.. image:: lanecodec_chan_eco3_spares.png
   :alt: The ECO'd partition with its used spare inverters and the rerouted nets highlighted

The picture (``make eco-picture ECO_NAME=eco3``) shows the partition with
the 12 used inverters and the 36 rerouted nets highlighted over its spare
clusters.

The rerouted nets
-----------------

Only the 36 nets whose pins changed lost their wires: the 12 inverters'
outputs, the 12 nets that now feed them, and the tie nets of the 12
clusters. The detailed router ran on M2 to M5 with every routed net near
them held as special wiring (19,004 nets), and only the changed nets were
spliced back into the partition's DEF. None runs where the view shows its
exact shapes to the top (the channel and the 2 um margins on M4 and M5).

=============== ======= ======= =======
net             length  setup   hold
=============== ======= ======= =======
eco3_txcrc0_1    9.0 um 282.2   128.2
eco3_txcrc2_2   10.9 um 305.5   127.2
eco3_txcrc4_3    4.1 um 358.9   130.2
eco3_txcrc5_4   12.0 um 359.4   138.0
eco3_txcrc6_5   16.9 um 264.4   129.1
eco3_txcrc7_6   22.5 um 303.3   146.8
net252          11.1 um 156.5    48.7
_13899_         10.5 um 166.8   127.2
_13511_          6.2 um 196.3   130.2
net253          26.0 um 158.6    72.2
_03482_         27.2 um  76.3    41.7
_13975_         21.5 um 269.0   118.5
eco3_rxcrc_7    15.9 um 307.5   135.8
eco3_rxcrc_8     5.8 um 339.6   155.9
eco3_rxcrc_9    11.2 um 248.8   139.6
eco3_rxcrc_10   34.5 um 321.7   145.2
eco3_rxcrc_11   43.1 um 255.7   146.7
eco3_rxcrc_12   16.8 um 248.9   163.5
_02148_         12.8 um 307.5    31.5
_02150_         28.2 um 339.6    42.0
_02152_         33.3 um 248.8    44.1
_02153_         13.6 um 321.7    29.6
_02154_         16.9 um 255.7    33.4
_02155_         46.4 um 248.9    52.1
=============== ======= ======= =======

The tie nets are 3.5 to 4.4 um long and untimed. The lowest figure,
``_03482_`` (``tx_input_data[67]``), is set by a path of its other loads to
``group_high[27]``, which lost 16.2 ps (+92.5 to +76.3 ps) because the
source now drives the wire to the spare too. The flow's worst slack of each
scene is unchanged to 0.1 ps (func at SS +30.7 ps, FF hold +8.7 ps), and the
stage's routed judgment passed. Through coupling with the rerouted wires,
2,682 nets of the partition changed their extracted capacitance, 70 of them
clock nets (``clknet_0_dfi_clk`` by 0.07%), flat timing moved by 0.5 to
0.6 ps at SS in both modes, setup and hold alike, and by up to 1.1 ps in
the hold groups at FF (top to partition in shift +10.5 to +9.5 ps, PHY
inputs in shift +20.9 to +19.8 ps). The partition's rx_clk tree reaches its
last flop 1.9 ps later at SS (310.9 to 312.8 ps, against the plan's 350 ps). Reading release 3.2's DEF
back into a database and extracting it gives release 3.2's parasitics to
the last digit, so the change is the new wires' and not the stage's DEF
round trip.

Sign-off
--------

========================== ================ ================ ================
figure                     release 3.2      release 3.3      goal
========================== ================ ================ ================
partition setup            +39.9 ps         +39.8 ps         +10 ps
partition hold             +8.4 ps          +8.4 ps          +5 ps
top setup                  +15.6 ps         +15.6 ps         +10 ps
top hold                   +6.4 ps          +6.4 ps          +5 ps
flat setup                 +15.8 ps         +15.2 ps         +10 ps
flat hold                  +8.7 ps          +8.6 ps          +5 ps
partition power (TT)       12.458 mW        12.468 mW        figure
========================== ================ ================ ================

The release run's sign-off lines of the two ECO configurations:

.. code-block:: text

   lanecodec_chan_eco3: PASS  frozen       9 of 9 items passed
   lanecodec_chan_eco3: PASS  equiv        5 of 5 items passed
   lanecodec_chan_eco3: PASS  slack        30 of 30 items passed
   lanecodec_chan_eco3: PASS  goals        9 of 9 items passed
   SIGNOFF PASS lanecodec_chan_eco3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   lanecodec_eco3: PASS  frozen       3 of 3 items passed
   lanecodec_eco3: PASS  levels       1 of 1 items passed
   lanecodec_eco3: PASS  goals        9 of 9 items passed
   SIGNOFF PASS lanecodec_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` at db40c5b, the commit that adds the recorded
figures, gave SIGNOFF PASS on ``lanecodec_chan_eco3`` (29 checks) and
``lanecodec_eco3`` (31 checks), the record check among them
(``release33-chan.txt`` and ``release33-top.txt``).

The top's power at TT is 119.30 mW (release 3.2: 119.26 mW), its static drop
1.40%, and its views agree with its own timing over the new partition at
every signal port, 63,603 figures with the largest difference 1.60 ps
(release 3.2: 1.26 ps). The top's sign-off ``[frozen]`` compares its
netlist, ports and clock tree with release 3.2's hand-off netlist; sign-off
refuses a start that is byte for byte the final layout, so the byte
comparison of the DEFs (``check-eco-top``) holds its placement and layers.

The partition's LEF came out byte for byte release 3.2's, the top's DEF
too, and the partition's special nets (its M5 and M6 straps) are release
3.2's. ``check-eco-function`` simulated the ECO'd hand-off netlist against
the patched synthesis on seven rounds of values: no sink of 4,670 differs.

What failed on the way
----------------------

Attempt 1 put the six transmit inverters at the D pins of ``group0_crc``,
where the study of release 3.2's partition read +85.8 ps or more. Routed,
bit 0 read -26.8 ps and bit 4 +2.5 ps of setup at SS. The last cell of each
tree is a full adder whose SN output had driven 0.6 fF and now drove 2.9 fF
of wire and inverter: 70.0 ps became 153.2 ps, and with the inverter the
path lost 112.6 ps against an estimate of 28.5 ps, since the estimate leaves
out the source's drive (R33-7).

========= ========= =========
bit       release   attempt 1
========= ========= =========
0         +85.8 ps  -26.8 ps
2         +112.8 ps +64.0 ps
4         +131.8 ps +2.5 ps
5         +101.3 ps +65.5 ps
6         +102.3 ps +16.5 ps
7         +119.0 ps +77.6 ps
========= ========= =========

Inverting behind the register instead leaves too little: bit 7's path from
``group0_crc``'s output into group 0's split has +40.1 ps in the flow, and
the register would then hold the complement of the patched design's, which
equivalence does not take. So each bit became a change of its own, free to
invert any pin of its tree (attempt 2). There two changes edited pins of
the same net, and the second moved the first's pin onto its own inverter,
which left a new net that drove nothing. A plan whose pins an earlier change
has moved, or whose net it has edited, no longer stands.

In attempt 3 ``check-eco-function`` found ``group0_crc[5]`` and ``[7]``
differing from the patched synthesis: one change's edit had also turned
another change's register, which the cone step compared with the patched
netlist and so accepted. Every sink outside a change's registers must now
keep the release's value. The same run took both inverters of seven
clusters, and a register was 21.2 um from the nearest inverter against the
plan's 18 um (5% over 16.5 um against 15), so a cluster now gives one spare
of a kind that it holds two of before any cluster gives its second. Its
partition LEF also differed from release 3.2's in the order of VDD and VSS
alone, because the ECO's database is read back from the spliced DEF. The
view's writer now puts the supply pins just ahead of the obstructions, where
the flow's own database lists them, and release 3.2's LEF comes out
unchanged.

Blocking the view's open areas on M4 and M5 for the router, in the first
run, shorted 4,017 shapes of held port wires against the blockages. The
stage now checks instead that no changed net has a shape there, vias
included.

Checks seen to fail
-------------------

Each check that this ECO added was run once on a bad input:

================================ ============================================ ==================================================
check                            bad input                                    result
================================ ============================================ ==================================================
routed judgment                  attempt 1's layout                           stops: func_ss setup -26.8 ps (release 30.7, margin
                                                                              10.0)
``check-eco-top``                release 3.2's top DEF with one cell moved    FAIL the top's DEF differs from the release's
                                 by 1 database unit
``check-eco-supply``             the partition's DEF with one supply strap    FAIL the special nets of lanecodec_chan differ
                                 moved by 1 database unit
``check-eco-chan-lef``           the partition's LEF with one word broken     FAIL the partition's LEF differs from the release's
``check-eco-function``           the placed partition against the patched     12 sinks differ (CI)
                                 synthesis
view-area check                  a wire and a via stack in the pin margin     names 1 and 3 shapes (CI)
cone step, named pins            the receive change one bit off               "don't make ... match" (CI)
================================ ============================================ ==================================================

Not checked
-----------

The spare's delay estimate still leaves out the source's drive; the routed
judgment covers it for the whole design's worst slack but not for single
paths within the margins. The transmit inverter of bit 6 stands in a cluster
among rx_clk flops, 33 um of wire from its pins, because the nearer clusters
had already given an inverter (R33-6). The spare flop stays unused, since the
change needs no register. ``test-crc-start-cases`` and
``test-spare-eco-chan-cases`` apply ECO 3's patches to the checkout's
sources and must be rewritten when ECO 3 is folded into them (R33-14).
