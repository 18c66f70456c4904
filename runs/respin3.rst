Release 3.0 respin
==================

Release 3.0 lays out both levels again from RTL that carries ECO 2 and the
RETRY_LIMIT offer (the interface document, section Channel fault). The
partition's layout comes out as release 2.1's. The top gets a taller strip
under the row with spare clusters in it, and the flow's margins are set from
the measured difference between its timing and sign-off's. This record gives
what was changed at the top, in which order, and what each step gave.

Where the top stood
-------------------

Release 2.1's top passed sign-off at +4.7 ps of setup (SS, func,
``sch_wrp1_ready`` into data SRAM 1's ``ce_in``) and +0.1 ps of hold (FF,
shift, ``phy_rx0_sym[87]`` into ``u_rx_cap0``). The flow's ECO had kept 9 ps
of setup and 5 ps of hold on its own extraction, and gave a delay cell to
each PHY input under 12 ps of flow hold. The flow read up to 14.2 ps more
hold than sign-off on the PHY inputs and 5.7 ps more setup on the SRAM
enable path.

Causes
------

The extraction study (the record Flow timing against sign-off, section
Extraction calibration) found two causes and ruled out a third:

* The flow's extraction engine gives about 10% more capacitance per net than
  sign-off's. No setting of its own closes that, and the extra load makes the
  flow pessimistic on register paths, so it is left as it is.
* Port budgets count from a reference register near the mean clock arrival.
  The flow picks one register for all corners, sign-off one at each corner,
  and at FF in shift sign-off's comes up to 12 ps earlier. That is all of
  every difference of 10 ps or more, and it is why the PHY inputs read
  14 ps better in the flow.
* The SRAM enable path runs from a pin on the north edge down to the replay
  controller's address registers, 50 um below, and back up to ``ce_in``
  beside the pin. Its capture clock comes 150 ps ahead of the mean register
  once the tree is built (the SRAMs' early branch), while placement times it
  with ideal clocks.

Steps
-----

Each row is one layout of the top from placement on, with the partition of
release 2.1, judged by the flow's own timing after the ECO (func at SS, the
worst hold at any corner) and, where it was run, by sign-off's slack check.

==== ================================================== =========== ========== ================================
run  change                                             flow setup  flow hold  sign-off
==== ================================================== =========== ========== ================================
2.1  release 2.1                                        +6.5        +5.6       +4.7 / +0.1
1    partitions 2.88 um higher with strip spares; the   -11.6       +10.3
     SRAMs' clock lead given to placement; ECO margins
     16 / 10 ps, PHY inputs 20 ps
2    as 1 without the clock lead at placement           +11.8       +11.6      phy_tx2 outputs with four
                                                                               hold cells each (margin 10)
3    release 2.1's strip with the clock lead            global route failed in channel 0's strip
4    as 2, hold margin 5 ps, PHY inputs 22 ps           +6.1        +6.2
5    as 4, setup margin 20 ps at placement and tree     -9.5        +7.0
6    as 4, the tree builder's own useful skew, 15 ps    the same as 4
7    as 4, BUFx4f on the decode inputs, the offer's RTL +8.3        +8.8
8    as 7, a clock buffer before the port capture       +15.5       +5.1       +14.7 / -3.3
     registers
9    as 8, placement keeps no repair buffers            +16.2       +10.5
10   as 8, partitions 1.728 um higher (4.8 um)          +16.6       +10.2
11   as 10 and 9, delay cells on the write data and     +16.0       +11.4      +9.8 / +0.7
     tag under 20 ps
12   as 11, shift hold of the scheduler inputs timed    +6.6        +7.9
     against 15 ps less input delay
13   as 11, no capture buffer on ``fifo_count``; setup  +18.6       +10.5      +8.3 / +2.9; slew of the
     margin 18 ps, PHY inputs under 24 ps                                      test mode net 0.83 ns
14   as 13, the ECO repairs slew and long wires on      +17.7       +10.3      +15.5 / +8.5
     the routed wires in each round
==== ================================================== =========== ========== ================================

Run 1 showed that the clock lead at placement pulled the channel logic
toward the SRAMs and away from the north pins, and the other port paths
lost more than the enable path gained. Run 3 showed that release 2.1's
strip fails global routing on its own once placement changes a little, so
the strip had to grow. Run 2 showed that a hold margin of 10 ps on every
path puts hold cells on outputs whose sign-off hold is large. Runs 5 and 6
changed nothing that helped: repair ahead of the tree bought buffers that
the routed top then paid for, and the tree builder's option left the tree
as it was.

Three changes moved the port paths. A BUFx4f in place of the BUFx2 port
buffer on each scheduler input that starts a decode (216 inputs) shortens
the first stage, which drives wire along the channel. A clock buffer in front
of the registers that capture the decode straight from the ports (the write
port's ready and lane-offset flag, the configuration decoder's latency and
retry-limit registers and the replay pointer) lets them clock about 15 ps
after the mean register at SS. Their own outputs have 96 ps or more to
spare. And placement that keeps none of its own repair buffers (run 9)
left 4,700 fewer ``rebuffer`` cells and more room for the ECO.

Run 8 met setup in sign-off with 4.7 ps to spare, and missed hold on the
scheduler's write data into ``u_wr_in1.in_data`` at FF in shift (-3.3 ps)
by the reference-register difference, which the flow read as 10 ps of
margin. Run 11 gives a delay cell to those inputs as to the PHY inputs.

Run 12 tried to fix the reference-register difference at its effect: the
repair stages timed the scheduler inputs' hold in shift against 15 ps less
input delay. The hold repair then slowed the same paths that set the setup
limit in func, and the ECO ended at +6.6 ps. It was taken out.

Run 13 was the first release run. Its top failed sign-off's electrical
check: the ``test_mode`` net ran 538 um from its port buffer to the five
clock muxes with no buffer, at 0.83 ns of slew against 0.32. The placer's own
repair had buffered it before run 9, and the estimate that the repair behind
the tree reads passed it. Sign-off's slack there was +8.3 ps of setup
(``sch_wr0_tag[20]`` into ``u_wr_in0.sch_wr_ready``) and +2.9 ps of hold
(``sch_wrp3_ready`` into ``u_replay3.send_recorded`` at FF in shift). Run 14
reruns only the ECO on that run's routed top, now with a slew repair on the
extracted wires in each round: it buffered the test mode net, sized 49
cells and added 33 buffers on 28 nets, among them nets into the partitions
whose edges were slow, and sign-off then read +15.5 ps of setup and +8.5 ps
of hold with every electrical item clean. The slew repair is the top's
setting (``route_settings(eco_repair_design)``), so that the partition's
layout stays release 2.1's.

The strip
---------

The first runs stood the partitions at 5.952 um. The routed top passed
every sign-off check there but slack, yet its hand-off LEF lost the
byte-for-byte match with release 2.1: above 4.8 um the grid builder puts a
short VDD strap on M7 beside partition 0, which lengthens four of the M8
supply pins from 3.104 to 0.96 um. A run of the floorplan and grid stages at
3.072, 3.84, 4.608, 4.8, 4.992, 5.376, 5.76 and 6.144 um kept the pins at
4.8 um and below only, so release 3.0 stands the partitions at 4.8 um. The
strip then has 12 free rows in place of 5, global routing overflows less
than in release 2.1 (481 against 928 gcell edges at 5_1_grt), and detailed
routing ends with no violation.

The SRAM enable path
--------------------

The enable path from ``sch_wrp1_ready`` still runs from the pin on the north
edge down to the replay controller's logic beside the address registers,
37 um under the pin, and back up to ``ce_in``. Giving placement the SRAMs'
clock lead to pull that logic up (run 1) cost the other port paths more than
it gave, so the detour stays. The path gained 18 to 20 ps from the BUFx4f on
``sch_wrp{c}_ready`` and from a shorter chain of repair buffers: the flow's
timing of the final top gives it +23.4 ps at ``ce_in`` (release 2.1:
+8.7 ps). Sign-off reads +21.3 ps at tag
SRAM 1 and more at data SRAM 1, against +7.8 and +3.0 ps in release 2.1, and
it is no longer among the top's five worst paths. The write latency stays 5
cycles, and no RTL change was made for it.

Release run
-----------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from a clean checkout of
417ebb8 built both levels in 47 minutes. The partition's DEF, LEF and GDS
came out byte for byte release 2.1's, and the top's layout is the one of run
14. Sign-off, against release 2.1 and release 1.0:

================================ ================ ================ ================
figure (top)                     release 1.0      release 2.1      release 3.0
================================ ================ ================ ================
sign-off                         PASS (29)        PASS (30)        PASS (29, goals)
setup, SS                        +9.0 ps          +4.7 ps          +15.5 ps
hold, SS, TT, FF                 +2.6 ps          +0.1 ps          +8.5 ps
worst setup path                 (not recorded)   ``sch_wrp1_``    ``sch_wr0_tag``
                                                  ``ready`` into   ``[20]`` into
                                                  SRAM 1 ``ce_in`` ``u_wr_in0.``
                                                                   ``sch_wr_ready``
worst hold path                  (not recorded)   ``phy_rx0_sym``  ``sch_wr`` data
                                                  into ``rx_cap0`` into ``in_data``
                                                  (FF, shift)      (FF, shift)
cell area                        6,836.7 um2      6,955.2 um2      6,847.1 um2
routed cells                     45,672           46,929           45,823
wire length                      650,526 um       662,029 um       513,615 um
power, TT                        122.36 mW        123.07 mW        120.06 mW
static drop VDD / VSS            1.40% / 1.24%    1.40% / 1.24%    1.40% / 1.45%
global route overflow            (not recorded)   928              473
================================ ================ ================ ================

``signoff.csv`` was recorded from this run at 2ee57aa. Flat timing across
both levels reads +15.3 ps of setup and +4.5 ps of hold, and the clock tree
report puts the dfi_clk registers at 605.9 ps of insertion in shift at SS,
against the plan's 595 ps. Both are listed in ``signoff/pending``. Every
other project measurement passed: the cell shares, gaps and counts, the
four-state check, scan shift through the final netlists, the hand-off views
(597 timing figures and 5,315 pins), the LEF against release 1.1's pins and
the spare reach of every register at both levels.

PHY wires in the strip
----------------------

The release run had no report of the PHY wires (design review R3-14).
``make phy-wires MEASURE_STAGE_lanecodec=final``, at bcb377f on release 3.0's
build (the release run's ``final.def`` of the top), gives their routed
length by channel and lane without a limit. A lane is the sum of its 42
symbol bits. Transmit runs from the partition's pin through the port buffer
to ``phy_tx``, receive from ``phy_rx`` through the input buffer and delay
cells to ``rx_cap``'s register and on into the partition's pin; every net on
the way counts whole, so the scan chain's branch on a capture register's
output counts in. The stage is named by hand because the build's copy gives
every stage's database the same time, on which ``measure_stage`` falls back
to ``3_place`` and the report fails for want of routed wires. The DEF's wire
over all nets, summed by the report's parser, is 513,614.5 um, against
sign-off's 513,615 um.

======= ============== ========== ======= =============== ========== ======= ==================
channel transmit       transmit   max/min receive         receive    max/min receive lanes over
        lanes, um      max-min um         lanes, um       max-min um         1.5x median
======= ============== ========== ======= =============== ========== ======= ==================
0       205.9 to 208.0 2.1        1.01    350.0 to 1088.6 738.6      3.11    6 (1.94), 7 (1.69)
1       205.5 to 213.4 7.9        1.04    446.9 to 976.7  529.8      2.19    none
2       207.5 to 222.6 15.1       1.07    657.6 to 1308.9 651.4      1.99    none
3       224.9 to 291.6 66.7       1.30    410.6 to 877.7  467.1      2.14    6 (1.53), 7 (1.56)
======= ============== ========== ======= =============== ========== ======= ==================

Transmit crosses the strip nearly straight, 4.9 to 5.3 um a bit in channels
0 to 2 and 5.4 to 6.9 um in channel 3. Receive runs out to ``rx_cap`` and
back: the lanes that stand out in channels 0 and 3 are 6 and 7, whose wires
to the capture registers are the longest of their channel (582.6 and 517.4
um for lanes 6 and 7 of channel 0, against 168.9 um for its lane 2). Channel
2 marks no lane, but its median lane is 1,092.2 um against 560.7 to 679.0 um
in the others, and its lane 4 is the longest of all at 1,308.9 um. No limit
judges these figures; flat timing judges the paths.

What failed or was not checked
------------------------------

* The flow's reference register for the port budgets is still one per mode
  for all corners. Its hold on input ports in shift reads up to 15.5 ps
  better than sign-off's, and the delay-cell thresholds of 24 and 20 ps are
  measured figures, not a cure.
* Flat hold across the boundary misses its new bound by 0.5 ps at FF in
  shift, on ``u_rx_cap1`` into partition 1, and the dfi_clk tree exceeds its
  insertion limit in shift at SS by 10.9 ps. No run was spent on either
  after the release run.
* The enable path into the SRAMs keeps its detour (section The SRAM enable
  path).
* The runs before the release run were judged on release 2.1's partition
  copied into each trial's build, and runs 1 to 12 never ran the whole
  sign-off on the top.
