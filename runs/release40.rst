Release 4.0 closure
===================

Release 4.0 folds ECO 3 into the sources (the CRC-8 starts at 0xFF in
``rtl/``) and clears the ports' valid and ready registers a cycle ahead of
the logic behind them (Design review, R40-1). Both levels were laid out again
from synthesis in release 3.3's outline, pins and floorplan. Five runs led
to the release run. Each was a whole ``make signoff`` from an empty build
folder in a clean clone of the commit in the table. The figures of release40
and release40b were recorded but not committed.

=========== ======= ===================== ===================== =====================================================
run         commit  partition (setup,     top (setup, hold,     outcome
                    hold, sign-off)       sign-off)
=========== ======= ===================== ===================== =====================================================
trial40     30bf34b +36.8, +8.9 ps        -4.0, +6.7 ps         partition: slew on ten SE pins; top: setup
trial40b    1ef3b5d +36.8, +9.7 ps        +12.3, +5.2 ps        partition: slew as before; top: every check passed
release40   3dc1acb +36.8, +9.7 ps        +1.3, +7.3 ps         partition PASS; top: setup goal missed
release40b  514ee48 as release40          stopped               the top's flow ended at +6.1 ps of setup
release40c  f57aeb6 +36.8, +9.7 ps        +21.2, +5.8 ps        both levels PASS; every measurement passed
=========== ======= ===================== ===================== =====================================================

The partition's layout is the same in every run from release40 on, since
nothing in its flow changed after 3dc1acb (release40c's final DEF is
release40's byte for byte). Release40c is the release run, and d8cc257 adds
its recorded figures.

Slew on the scan enable in the partition
----------------------------------------

Sign-off failed the partition's electrical check in the first run::

    fail slew/func/SS: 10 pins over; worst u_cfg_sync.lane_offset[14]$_DFF_P_/SE 0.3512 ns (at most 0.32)

One INVx1 on the ``scan_en`` tree drove ten SE pins. The flow never saw the
slew: ``scan_en`` and ``test_mode`` are held by case analysis in both modes,
and the flow's timer gives a net that holds a constant no slew at all (0 ps
at the inverter's output, against 359 ps once the case analysis was taken
off in a study session). Sign-off times those nets as if they switched. The
routed repair of slew and load (``eco_repair_design``, which the partition
now runs as the top does) takes the case analysis off in every mode while it
runs and sets it again after. It put one buffer behind the inverter, and
sign-off passed: the partition's electrical check has 13 of 13 items in
every later run.

Hold cells on the top's port paths
----------------------------------

The first top missed setup by 4.0 ps at the enable of ``u_replay3``'s tag
SRAM, from ``sch_wrp3_ready``. The path ran through a delay cell that the
routed ECO's hold repair had put on the trunk right behind the port buffer,
where it served the hold of ``read_ptr`` and ``sch_wr_ready`` but cost the
SRAM enables 45 ps. Another cell sat at the D pin of
``u_wr_in2.in_lane_offset`` (+4.8 ps). Hold repair kept no setup margin, so
it took any point where setup stayed above zero. It now keeps the ECO's 18 ps
(``hold_setup_margin`` in the tree's repair, ``eco_setup_margin`` in the
ECO's), and places its cells on the short branches of a register's cone. In
trial40b the flow's worst setup rose from +2.5 to +12.0 ps and sign-off read
+12.3 ps, with +5.2 ps of hold.

The scheduler's ready inputs and the read queue's clock gates
-------------------------------------------------------------

With the partition mended, release40 read +1.3 ps of setup at the top, on
paths from ``sch_rrq0_ready`` and ``sch_rd0_ready`` to the enables of
``u_rd_out0``'s clock gates::

    fail setup_slack_ns: 0.001299 (at least 0.01)

Such a path leaves the port 550 ps after the reference register's clock,
through the fixed port buffer (a BUFx4f RVT, 39.5 ps) and five gates, to a
clock gate that the tree clocks about 195 ps ahead of the registers, since
each gate drives a three-level tree of 280 registers, and whose setup time is
65 ps at SS. The ECO's repair stopped there, since by its own account further
steps would cost more area than they gained, and with a higher weight on
period it gained nothing either. Trial40b had passed the same paths at +12.3
ps on a different placement, so the margin rested on placement alone.

Two changes shorten them for good. The strong port buffers of the ready,
valid and tag inputs and of the packet fields ``sch_wr*_data[39:0]`` are
SLVT (the data bits' patterns had never matched a port, so they kept a
BUFx2), and every clock gate of the top is SLVT, whose enable setup is 35 ps
at SS. On release40's routed top, swapping the port buffers alone moved the
worst setup in the flow from +1.9 to +17.4 ps. Release40b, with the port
buffers alone, placed differently and ended at +6.1 ps in the flow, again on
``u_rd_out0``'s gates and on ``u_rd_out1.fifo_count[1]``, so it was stopped.

Release40c, with both changes, placed the top differently again, and the
flow's routed ECO ended at +18.1 ps of setup and +10.2 ps of hold, within
both of its margins for the first time in these runs. Sign-off read:

========================== ========== ========== ========== ==========
top, sign-off (ps)         release40  trial40b   release40c goal
========================== ========== ========== ========== ==========
setup, func SS             +1.3       +12.3      +21.2      +10
hold, worst scene          +7.3       +5.2       +5.8       +5
flat setup (``measure``)   not run    not run    +18.4      +10
flat hold (``measure``)    not run    not run    +9.7       +5
========================== ========== ========== ========== ==========

Its worst setup paths are the packet decode into ``u_cfg_dec0``
(``sch_wr0_tag[2]`` to ``latency_next[0]``, +21.2 ps) and ``sch_wrp0_ready``
to ``u_replay0.read_ptr[9]`` (+21.4 ps). The read queue's clock gates no
longer lead. Its worst hold is +5.8 ps on ``u_wr_in2.in_data[210]`` in shift
at FF, a write data input: the ECO pads those inputs only under 10 ps of
flow hold, and the flow read 10.2 ps or more there.

Checks seen to fail
-------------------

The flow's three new guards were each run once on a bad input, in a scratch
build from release40c's floorplan and partition:

* A strong-buffer pattern that names no port (``sch_wr*_nodata`` added to
  the list) stopped placement with "place: no port matches sch_wr*_nodata".
* A clock gate flavor that no gate needs to change to (``ICGx1_ASAP7_75t_R``,
  which synthesis gives) stopped placement with "place: no clock gate to
  make ICGx1_ASAP7_75t_R".
* The routed slew repair's ``case_analysis_off``, on the partition's placed
  layout with SDCs that set no case, stopped with "case_analysis_off: no SDC
  of lanecodec_chan sets a case on a port".

The bench's port check and the RTL's assertions are seen to fail in CI
(``make test-reset-transfer-cases``).

What is not checked
-------------------

The hold repair's setup margin can leave a hold miss that no branch can
take. None was left in these runs, but nothing but the flow's own report and
sign-off would show one. The swapped port buffers and clock gates are judged
by sign-off's equivalence check and timing only.
