Cells of the top by kind, release 2.1
=====================================

The top of release 2.1 routes 46,929 cells (spares counted, taps, fill and
the 12 hard blocks left out), about twice what synthesis gives it. This
record sorts every instance of the top after each layout stage by the step
that put it there, so that the growth can be read stage by stage.

The figures come from release 2.1's release run, ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 0ccc69b with
``build/`` empty, whose recorded figures are in ``signoff.csv``. That run
rebuilt release 2.0's top (its DEF byte for byte release 2.0's) and applied
ECO 2 to the final database. ``scripts/cell_kinds.py`` read the stage DEFs of
``build/lanecodec`` and the ECO'd ``build/eco2/lanecodec/final.def``, with
``build/lanecodec/synth.v`` as the synthesized netlist. ``make area-record``
runs the same command on the current build, and ``AREA_POWER`` adds the
power column.

Which synthesized netlist
-------------------------

The 23,868 cells of the issue are the count of ECO 2's patched synthesis
(``lanecodec_eco2,synth_cells`` in ``signoff.csv``). That netlist is never
placed. ECO 2 is metal-only and maps its change onto spares, so the ECO'd
top holds exactly the cells of release 2.0's layout, which comes from a
netlist of 23,904 cells besides the four partitions and eight SRAMs
(``lanecodec,synth_cells``). The growth below is counted from 23,904.

How instances are sorted
------------------------

A name that the synthesized netlist holds is synthesized logic or, with an
SDFH master, a scan flop. Its master is compared with the netlist's, so
sizing shows as "other drive strength" or "other threshold only". Every
other name comes from a step of the flow:

================================ ==================================================
kind                             names
================================ ==================================================
port buffers                     ``input<n>``, ``output<n>``, ``<port>_port_buffer``
scan lockup latches              ``scan_lockup_<chain>_<n>``
repair by cause                  ``rebuffer``, ``split``, ``load_slew``,
                                 ``max_length``, ``max_cap``, ``wire``, ``remap``
                                 (rebuilt logic cones), ``clone``, ``hold<n>_drive``
hold cells                       ``hold<n>``, ``hold_port_<pin>``
clock tree                       ``clkbuf_*``, ``clkload<n>``, ``<pin>_early_<n>``,
                                 ``<pin>_late_<n>``, ``<net>_late_buffer``,
                                 ``<port>_root_<n>``
spares, taps                     ``spare_*``, ``TAP_TAPCELL_ROW_*`` and
                                 ``PHY_EDGE_ROW_*``
fill, decap, blocks              by master
================================ ==================================================

A hold cell is put in the group of the endpoints behind it, followed
through buffers and other hold cells: the rx_cap flops' data pins (PHY
inputs), SRAM pins, scan pins (SI, SE, lockup latches, the partitions'
``scan_*`` pins), other partition pins, and all the rest. No hold cell of
release 2.1 reaches endpoints of two groups. An instance that fits no rule
stops the script, which ``make test-cell-kinds-cases`` shows on a buffer
named ``eco_patch_buffer_7``.

Cells by kind
-------------

Counts after each stage. The ECO'd final is the same as ``final`` in every
row, and its column gives the cell area and the power at TT.

================================ ======= ======== ====== ======= ======= ======= ========= =======
kind                             3_place 4_1_tree 4_cts  5_1_grt 5_3_eco final   area um2  mW (TT)
================================ ======= ======== ====== ======= ======= ======= ========= =======
logic, as synthesized            10,177  10,172   10,618 10,618  10,574  10,574  864.3     2.367
logic, other drive strength      1,498   1,499    1,064  1,064   1,115   1,115   85.4      0.733
logic, other threshold only      1,842   1,846    1,826  1,826   1,819   1,819   117.3     0.161
scan flops (SDFH)                10,232  10,232   10,232 10,232  10,232  10,232  3,729.6   12.346
scan lockup latches              34      34       34     34      34      34      7.6       0.034
port buffers                     4,794   4,794    4,794  4,794   4,794   4,794   349.5     3.268
repair: rebuffer                 10,908  10,897   9,332  9,332   9,495   9,495   1,035.4   9.597
repair: load_slew                216     216      197    197     197     197     38.9      0.388
repair: max_length               425     425      405    405     405     405     41.6      0.541
repair: rebuilt logic (remap)    270     270      297    297     297     297     26.8      0.008
hold: PHY inputs into rx_cap     0       0        1,205  1,205   1,397   1,397   97.8      0.264
hold: SRAM inputs                0       0        0      0       0       0       0.0       0.000
hold: scan                       0       0        16     16      85      85      5.0       0.004
hold: partition inputs           0       0        257    257     257     257     15.7      0.082
hold: other endpoints            0       0        2,126  2,126   4,572   4,572   312.3     0.779
clock tree: tree buffers         0       745      745    745     745     745     134.9     4.736
clock tree: early branch         0       17       17     17      17      17      1.7       0.157
clock tree: late branch          0       5        5      5       5       5       0.5       0.012
clock tree: root way             0       4        4      4       4       4       1.3       0.005
spares                           885     885      885    885     885     885     89.5      0.001
placed cells                     41,281  42,041   44,059 44,059  46,929  46,929  6,955.2   35.484
taps and row ends                4,681   4,681    4,681  4,681   4,681   4,681   136.5     0.000
fill                             0       0        0      0       0       241,159 6,837.0   0.000
partitions                       4       4        4      4       4       4       21,653.0  0.000
SRAMs                            8       8        8      8       8       8       6,575.5   22.551
================================ ======= ======== ====== ======= ======= ======= ========= =======

The kinds split, max_cap, wire, hold cell drive, cloned gates, clock
dummy loads, RVT leaf buffers, scan output buffers and decap have no
instance at any stage. The placed cell area of 6,955.2 um2 is the sign-off
figure ``cell_area_um2`` of both tops. The script gave these lines beside the
tables::

  Synthesized netlist: 23,904 cells besides the blocks (.../release21-build/lanecodec/synth.v).
  3_place: 155 synthesized cells gone, 0 scan flops resized, 0 hold cells ahead of endpoints of more than one group
  4_cts: 164 synthesized cells gone, 0 scan flops resized, 0 hold cells ahead of endpoints of more than one group
  eco2: 164 synthesized cells gone, 0 scan flops resized, 0 hold cells ahead of endpoints of more than one group

Where the growth comes from
---------------------------

Of the 23,904 synthesized cells, 164 were taken out by repair and 23,740
remain (13,508 logic cells and 10,232 scan flops). The layout adds 23,189
cells to them. Repair buffers and rebuilt logic are the largest share with
10,394 (45%), nearly all placed during placement: the timing-driven global
placement keeps the buffers of its own repair passes, which is where most of
the 10,908 ``rebuffer`` cells of ``3_place`` come from, and the repair behind
the clock tree takes 1,565 of them out again. Hold cells follow with
6,311 (27%), 3,604 after the clock tree and 2,707 more in the ECO stage on
extracted wires. Of the 4,572 in the group "other endpoints", 2,495 stand in
front of ``u_wr_in`` flops alone, 1,589 in front of ``u_rd_out`` flops and
334 in front of output ports. The SRAM inputs need none, because their clock comes
from the early branch. Port buffers add 4,794 (21%), 1,996 at inputs, 2,796 at outputs and
two on the case ports.
Spares add 885, the clock tree 771 and the scan lockup latches 34. Global
routing changes no cell at the top, since its repair is off there.

By area the picture is milder. The scan swap alone makes the flops 3,729.6
um2, over half of the placed cell area, while rebuffers take 1,035.4
um2 (14.9%), hold cells 430.8 um2 (6.2%) and port buffers 349.5 um2 (5.0%).

Power at TT
-----------

Sign-off's power check of the ECO'd top in the same run gave 123.07 mW at
TT in the functional mode, on the workload run ``test=workload,seed=1``
(``lanecodec_eco2,power_mw``; release 2.0's top in that run gave 123.07 mW
too). The report holds the TT corner only, so no SS or FF figure exists for
it. The mW column above sums the check's table of instance power by kind.
That table gives 58.03 mW for the top's own cells and the SRAMs and lists
the partitions at 0, and the other 65.03 mW of the total are the four
partitions, which the check counts with the SRAMs as macro power (87.58 mW).
Of the top's own 35.48 mW, the scan flops take 12.35 mW, rebuffers 9.60 mW,
the clock tree 4.91 mW and port buffers 3.27 mW, while the 6,311 hold cells
draw only 1.13 mW.

What was not checked
--------------------

The hold groups follow the netlist forward from each hold cell and do not
read the timing, so a cell is counted for the endpoint it drives, not for
the path it was inserted for. Sizing is found only on cells that keep their
synthesized names, and the INV to CKINVDC swaps are counted as sizing. The
cause of each ``rebuffer`` cell (global placement or a later repair) cannot
be told from its name, so that split rests on the stage counts above.

Release 3.0
-----------

``make area-record AREA_POWER=build/signoff/lanecodec/power/instances.tsv``
on the build of release 3.0's release run (``make signoff`` from a clean
checkout of 417ebb8) gives the top's final cells below, beside release 2.1's
(release 2.0's layout) from the table above. The synthesized netlist has
23,896 cells besides the blocks (23,904 in release 2.0), of which 408 were
taken out by repair.

================================ =========== =========== ========= ========= ========= =========
kind                             cells 2.1   cells 3.0   um2 2.1   um2 3.0   mW 2.1    mW 3.0
================================ =========== =========== ========= ========= ========= =========
logic (synthesized, resized)     13,508      13,256      1,067.0   1,073.8   3.26      3.76
scan flops and lockup latches    10,266      10,261      3,737.2   3,736.2   12.38     12.15
port buffers                     4,794       5,307       349.5     396.3     3.27      3.04
repair buffers and rebuilt logic 10,394      8,361       1,142.7   916.5     10.53     7.42
hold cells, PHY inputs           1,397       2,471       97.8      172.8     0.26      0.50
hold cells, scan                 85          104         5.0       6.1       0.00      0.01
hold cells, partition inputs     257         768         15.7      49.3      0.08      0.16
hold cells, other endpoints      4,572       3,407       312.3     250.8     0.78      0.64
clock tree                       771         823         138.4     136.0     4.91      4.81
spares                           885         1,065       89.5      107.7     0.00      0.00
placed cells                     46,929      45,823      6,955.2   6,847.1   35.48     32.48
================================ =========== =========== ========= ========= ========= =========

Placement kept a buffer at 5,308 ports in both releases (its log line
``port buffers kept``). In release 2.1, 513 of them had been put there by
global placement's own repair, under the name ``rebuffer``, so the table
counts them as repair; in release 3.0 every one carries the port buffer
step's name. The top's
total power at TT, partitions and SRAMs included, is 120.06 mW against
123.07 mW, and its routed wire 513,615 um against 662,029 um.

Two changes of release 3.0 took cells out that had no timing cause.
Global placement keeps none of its own repair buffers: its timing passes
had left 10,908 ``rebuffer`` cells at ``3_place`` in release 2.1, against
4,700 now, and the repairs after it put back only what the slack and slew
asked for (5,087 at the end, with 2,116 ``load_slew`` buffers in place of
197). That took 2,033 repair cells and 226 um2 out of the final top, and
3.1 mW at TT. The hold cells that the ECO gave to "other endpoints" fell
from 4,572 to 3,407 with the same 5 ps of hold margin, on a top whose wires
are 23% shorter.

The margin was bought where sign-off needed it. Hold cells rose by 439 in
all (6,311 to 6,750; 7.0% of cell area against 6.2%, under the 10% limit):
the PHY inputs took 1,074 more for the 24 ps threshold, and the inputs into
the partitions 511 more. The 12 strip clusters add 18 um2 and the 17 port
capture clock buffers 1.2 um2; the 216 BUFx4f port buffers are counted with
the other port buffers.

Release 3.1
-----------

The same record on the build of release 3.1's release run (``make signoff``
from a clean checkout of 98c6ccc), beside release 3.0's from the table
above. The synthesized netlist has 23,914 cells besides the blocks (23,896
in release 3.0): synthesis now reads the partition's derated views, and
354 of its cells were taken out by repair.

================================ =========== =========== ========= ========= ========= =========
kind                             cells 3.0   cells 3.1   um2 3.0   um2 3.1   mW 3.0    mW 3.1
================================ =========== =========== ========= ========= ========= =========
logic (synthesized, resized)     13,256      13,171      1,073.8   1,062.6   3.76      3.83
scan flops and lockup latches    10,261      10,261      3,736.2   3,736.2   12.15     12.15
port buffers                     5,307       5,307       396.3     396.3     3.04      3.00
repair buffers and rebuilt logic 8,361       8,434       916.5     912.2     7.42      7.28
hold cells, PHY inputs           2,471       2,045       172.8     148.2     0.50      0.37
hold cells, SRAM inputs          0           1           0.0       0.1       0.00      0.00
hold cells, scan                 104         127         6.1       7.5       0.01      0.01
hold cells, partition inputs     768         367         49.3      29.7      0.16      0.08
hold cells, other endpoints      3,407       4,315       250.8     306.0     0.64      0.81
clock tree                       823         758         136.0     135.6     4.81      4.77
spares                           1,065       1,065       107.7     107.7     0.00      0.00
placed cells                     45,823      45,851      6,847.1   6,842.1   32.48     32.33
================================ =========== =========== ========= ========= ========= =========

Hold cells by group moved with the closure's changes. The PHY inputs took
426 fewer, since their delay cells now go in under 10 ps of flow hold, not
24 ps, with the port budgets taken at each corner. The inputs into the
partitions took 401 fewer and other endpoints 908 more, although the top now
reads the partitions' hold arcs with their own derates. That shift was not
traced cell by cell; the ECO's hold repair starts from a different routed
top, whose references now differ at each corner. In
all the hold cells rose by 105 (6,750 to 6,855; 7.2% of cell area against
7.0%, under the 10% limit). The clock tree has 65 buffers fewer: the
``scan_clk`` way has two where it had five, and the tree builder made a
slightly smaller tree. The top's total power at TT, partitions and SRAMs
included, is 119.92 mW against 120.06 mW, and its routed wire 509,736 um
against 513,615 um.

Release 3.2
-----------

The same record on the build of release 3.2's release run (``make signoff``
from a clean checkout of 2454cbb), beside release 3.1's from the table
above. The synthesized netlist has 24,026 cells besides the blocks (23,914
in release 3.1): the top has no full adder, and the ``fifo_count`` sums of
the four read paths are built from plain gates (cell area at synthesis
22,815.2 um2 against 22,807.1 um2).

================================ =========== =========== ========= ========= ========= =========
kind                             cells 3.1   cells 3.2   um2 3.1   um2 3.2   mW 3.1    mW 3.2
================================ =========== =========== ========= ========= ========= =========
logic (synthesized, resized)     13,171      13,490      1,062.6   1,093.7   3.83      3.92
scan flops and lockup latches    10,261      10,261      3,736.2   3,736.1   12.15     12.16
port buffers                     5,307       5,307       396.3     396.3     3.00      3.02
repair buffers and rebuilt logic 8,434       8,095       912.2     833.3     7.28      6.86
hold cells, PHY inputs           2,045       1,965       148.2     156.1     0.37      0.38
hold cells, SRAM inputs          1           1           0.1       0.1       0.00      0.00
hold cells, scan                 127         40          7.5       2.3       0.01      0.00
hold cells, partition inputs     367         697         29.7      47.5      0.08      0.15
hold cells, other endpoints      4,315       2,070       306.0     167.6     0.81      0.44
clock tree                       758         766         135.6     131.5     4.77      4.73
spares                           1,065       1,065       107.7     107.7     0.00      0.00
placed cells                     45,851      43,757      6,842.1   6,672.4   32.33     31.66
================================ =========== =========== ========= ========= ========= =========

Hold repair now pads only the ends that miss its margin, at the tree and in
the routed ECO, where it also padded ends that met it. The hold cells fell
by 2,082 (6,855 to 4,773; 5.6% of cell area against 7.2%, under the 10%
limit), nearly all at endpoints outside the input groups (2,245 fewer),
while the inputs into the partitions took 330 more; the ECO's hold margin
is 10 ps where it was 5, which may account for them, but that shift was not
traced cell by cell. The PHY inputs took 80 fewer, and the port delay-cell groups 3 cells in all
(the record Release 3.2 closure). Setup repair then needed 339 buffers and
rebuilt cells fewer. In all the top's placed cells fell by 2,094 and their
area by 2.5%. The top's total power at TT, partitions and SRAMs included, is
119.26 mW against 119.92 mW, its routed wire 515,184 um against 509,736 um,
and its sign-off margins +15.6 ps of setup and +6.4 ps of hold against
+15.4 and +6.6 ps.
