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
