ECO 2: a RETRY_LIMIT of 0 turns the limit off
==============================================

ECO 2 makes release 2.1 from release 2.0 as the block's first metal-only
change. Every cell of release 2.0's top, fill included, stays where it was,
and the change is made by wiring 13 spare gates and four ties on M1 to M5.
The figures below come from ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``
in a clean checkout of commit 0ccc69b with ``build/`` empty, which rebuilt
release 2.0, applied the ECO to its final top and signed off the partition,
release 2.0's top and the ECO'd top (``build/eco2/lanecodec``). The stage's
own lines come from ``build/eco2/lanecodec/logs/6_final.log`` and
``6_final_timing.log``.

The change
----------

``eco/eco2/rtl.patch`` drops the range check of the RETRY_LIMIT packet in
``wr_in`` and gates ``limit_hit`` in ``replay`` with a non-zero limit. The
patched top synthesizes to 23,868 cells. The cone step of
``scripts/spare_eco.py`` simulates the release's hand-off netlist and the
patched netlist on uniform random values and six rounds of packet-shaped
values. The uniform round alone found only the 8 ``sch_fault`` and
``replay_active`` registers, because a RETRY_LIMIT packet of 0 needs 28 bits
of tag and data at once. With the shaped rounds it finds all 24 registers of
the change: 16 ``retry_limit`` bits, 4 ``sch_fault`` and 4
``replay_active``.

The mapping's search tried 149 to 256 edits per change and found one that
stands for each:

======= ========================================= ==========================================
change  edit                                      meaning
======= ========================================= ==========================================
take0   ``_37586_/A`` (OR5x1) tied low            the packet's range term is dropped
take1   ``_37563_/B3`` (OA33x2) tied low          the same
take2   ``_37575_/B3`` (OA33x2) tied low          the same
take3   ``_37599_/B3`` (OA33x2) tied low          the same
off0    ``_38040_/B2`` (AO32x1) ORed with the     the failure term of the fault and of the
        term "limit is 0"                         replay's end passes while the limit is 0
off1    ``_38090_/B2`` (AO32x1), the same         the same
off2    ``_38141_/B2`` (AO32x1), the same         the same
off3    ``_38189_/B2`` (AO32x1) and               the same on the two nets into which
        ``_28911_/A2`` and ``A3`` (AO331x1)       synthesis split channel 3's term
======= ========================================= ==========================================

The term "limit is 0" is the AND of the four bits' QN outputs. No spare
kind ANDs more than two inputs, so two AND2x2 and the AO21x1 that ORs their
AND into the pin's net are the fewest cells. In channel 3 the two AND2x2
serve both edits, which adds one AO21x1.

The mapping
-----------

The stage took each spare as the nearest free one of its kind whose
estimated stage (20 ps and the plan's wire cost) fits the slack at the edited
pins with the 9 ps margin. None was passed over. One line per spare, as the
stage wrote them (estimated wire from the spare to the pins it joins, the
slack at the edited pins before the change, and how far the registers around
the spare are from the next spare of its kind once it is taken):

::

    take0    spare_18_TIELOx1_1         TIELOx1    _37586_/A -> spare_18_tieb, 11.2 um, setup 36.3 ps, hold 60.3 ps
    off0     spare_13_AND2x2_0          AND2x2     _09857_ _09858_ -> eco2_off0_1, 9.3 um, about 24.8 ps, setup 620.8 ps, hold 75.4 ps, next AND2x2 25.3 um
    off0     spare_11_AND2x2_0          AND2x2     _09859_ _09860_ -> eco2_off0_2, 26.4 um, about 33.7 ps, setup 620.8 ps, hold 75.4 ps, next AND2x2 21.0 um
    off0     spare_11_AO21x1_0          AO21x1     eco2_off0_1 eco2_off0_2 _14936_ -> eco2_off0_3, 27.4 um, about 45.5 ps, setup 620.8 ps, hold 75.4 ps, next AO21x1 22.4 um
    take1    spare_32_TIELOx1_1         TIELOx1    _37563_/B3 -> spare_32_tieb, 11.2 um, setup 51.1 ps, hold 43.2 ps
    off1     spare_27_AND2x2_0          AND2x2     _09849_ _09850_ -> eco2_off1_4, 21.5 um, about 31.2 ps, setup 628.4 ps, hold 64.3 ps, next AND2x2 24.9 um
    off1     spare_25_AND2x2_0          AND2x2     _09851_ _09852_ -> eco2_off1_5, 25.9 um, about 33.5 ps, setup 628.4 ps, hold 64.3 ps, next AND2x2 21.1 um
    off1     spare_25_AO21x1_0          AO21x1     eco2_off1_4 eco2_off1_5 _15262_ -> eco2_off1_6, 34.1 um, about 51.7 ps, setup 628.4 ps, hold 64.3 ps, next AO21x1 20.5 um
    take2    spare_41_TIELOx1_0         TIELOx1    _37575_/B3 -> spare_41_tiea, 6.6 um, setup 35.3 ps, hold 36.3 ps
    off2     spare_41_AND2x2_0          AND2x2     _09853_ _09854_ -> eco2_off2_7, 18.6 um, about 29.7 ps, setup 684.7 ps, hold 67.0 ps, next AND2x2 24.4 um
    off2     spare_39_AND2x2_0          AND2x2     _09855_ _09856_ -> eco2_off2_8, 33.2 um, about 37.2 ps, setup 684.7 ps, hold 67.0 ps, next AND2x2 21.0 um
    off2     spare_39_AO21x1_0          AO21x1     eco2_off2_7 eco2_off2_8 _15565_ -> eco2_off2_9, 32.0 um, about 49.8 ps, setup 684.7 ps, hold 67.0 ps, next AO21x1 21.3 um
    take3    spare_56_TIELOx1_1         TIELOx1    _37599_/B3 -> spare_56_tieb, 11.6 um, setup 113.0 ps, hold 24.4 ps
    off3     spare_56_AND2x2_0          AND2x2     _09861_ _09862_ -> eco2_off3_10, 14.9 um, about 27.7 ps, setup 680.4 ps, hold 77.4 ps, next AND2x2 18.4 um
    off3     spare_55_AND2x2_0          AND2x2     _09863_ _09864_ -> eco2_off3_11, 30.4 um, about 35.8 ps, setup 680.4 ps, hold 77.4 ps, next AND2x2 20.8 um
    off3     spare_56_AO21x1_0          AO21x1     eco2_off3_10 eco2_off3_11 _15216_ -> eco2_off3_12, 34.6 um, about 52.2 ps, setup 680.4 ps, hold 77.4 ps, next AO21x1 18.1 um
    off3     spare_53_AO21x1_0          AO21x1     eco2_off3_10 eco2_off3_11 _15219_ -> eco2_off3_13, 53.6 um, about 69.8 ps, setup 334.6 ps, hold 109.0 ps, next AO21x1 18.1 um

The four ties join the nearest TIELO's net, 6.6 to 11.6 um away, within the
plan's 20 um for a dropped term.

Routing
-------

Only the nets whose pins changed lost their wires: 50 nets, the 13 spares'
outputs, the 16 register outputs and five failure terms that now also feed
them, the four nets that the tied pins left and 12 tie nets. The detailed
router moved a neighbour (``net18582``) in its second pass on the first try,
so every routed net near the change (25,040 of them) is now held as special
wiring of its own shapes while the router runs, and ``scripts/splice_def.py``
puts only the 50 routed nets into the patched DEF. The router ended with no
violation. The final DEF differs from release 2.0's in exactly those 50
NETS entries, and reading it back gives the release's parasitics exactly on
every other net but for coupling.

Each changed net, routed and extracted, with its worst setup and hold slack
over both modes at SS, TT and FF:

=================== ========= =========== ==========
net                 length um setup ps    hold ps
=================== ========= =========== ==========
``_09849_``              12.4      +522.5      +26.9
``_09850_``              12.7      +435.6      +28.9
``_09851_``              13.2      +442.1      +45.5
``_09852_``              15.5      +527.8      +36.1
``_09853_``              11.9      +586.0      +30.0
``_09854_``               8.7      +523.4      +41.5
``_09855_``              15.2      +505.6      +45.4
``_09856_``              17.7      +569.8      +49.3
``_09857_``               8.4      +534.4      +26.4
``_09858_``               8.3      +458.7      +25.2
``_09859_``              14.0      +453.4      +47.8
``_09860_``              13.2      +525.1      +35.2
``_09861_``              10.1      +572.8      +29.7
``_09862_``               8.4      +506.1      +42.8
``_09863_``              17.2      +486.3      +50.5
``_09864_``              15.8      +559.5      +47.7
``_14936_``              12.9      +411.8      +72.5
``_15216_``              12.2      +443.5      +67.0
``_15219_``              14.3      +292.5     +104.8
``_15262_``              15.4      +362.3      +78.5
``_15565_``              14.0      +438.6      +80.8
``_23755_``               0.4       +34.4      +45.5
``_23806_``               0.3       +40.5      +40.9
``_23856_``               1.3       +48.1      +45.3
``_23902_``               0.3       +29.7      +53.6
``eco2_off0_1``          13.2      +624.0      +78.6
``eco2_off0_2``           1.0      +631.3      +75.5
``eco2_off0_3``           5.5      +594.1      +75.5
``eco2_off1_4``          13.0      +600.7      +77.3
``eco2_off1_5``           1.0      +589.4      +73.5
``eco2_off1_6``          11.0      +589.4      +73.5
``eco2_off2_7``          13.0      +661.4      +75.1
``eco2_off2_8``           1.0      +668.7      +75.6
``eco2_off2_9``          11.7      +646.8      +75.1
``eco2_off3_10``         12.2      +666.1      +81.1
``eco2_off3_11``         24.0      +660.8      +88.8
``eco2_off3_12``          5.5      +651.8      +81.3
``eco2_off3_13``          9.7      +292.5      +81.1
``spare_11_tieb``         3.5     untimed    untimed
``spare_13_tieb``         3.3     untimed    untimed
``spare_18_tieb``        15.8     untimed    untimed
``spare_25_tieb``         3.7     untimed    untimed
``spare_27_tieb``         3.5     untimed    untimed
``spare_32_tieb``        15.8     untimed    untimed
``spare_39_tieb``         3.9     untimed    untimed
``spare_41_tiea``         9.9     untimed    untimed
``spare_41_tieb``         3.7     untimed    untimed
``spare_53_tieb``         3.7     untimed    untimed
``spare_55_tieb``         3.7     untimed    untimed
``spare_56_tieb``        15.1     untimed    untimed
=================== ========= =========== ==========

Timing
------

Worst slack in ps, release 2.0 against release 2.1:

===== ====== ================= ================= ================= =================
mode  corner flow setup         flow hold         sign-off setup    sign-off hold
===== ====== ================= ================= ================= =================
func  SS     +6.5 / +6.5       +12.5 / +12.5     +3.0 / +4.7       +10.6 / +10.6
func  TT     +105.4 / +105.4   +13.8 / +13.8     +103.5 / +102.9   +12.1 / +12.1
func  FF     +156.8 / +156.8   +9.9 / +9.9       +157.0 / +157.0   +10.0 / +10.0
shift SS     +131.0 / +130.9   +28.7 / +28.7     +128.6 / +130.0   +12.8 / +14.3
shift TT     +347.6 / +347.5   +17.6 / +17.6     +345.4 / +345.0   +5.2 / +4.8
shift FF     +463.8 / +463.7   +9.9 / +9.9       +461.8 / +461.7   +0.2 / +0.1
===== ====== ================= ================= ================= =================

Sign-off
--------

``make signoff`` ran the three configurations in turn, with these last
lines (the whole run took 72 minutes):

::

    lanecodec_chan: SIGNOFF PASS lanecodec_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    lanecodec: SIGNOFF PASS lanecodec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    lanecodec_eco2: SIGNOFF PASS lanecodec_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO'd top's run checks the bench, coverage and mutants on the patched
RTL (20 of 20 items, 4 of 4, 2 of 2 with the known ``cfg_dec`` survivor),
``equiv`` and ``rtl`` against the patched RTL (6 of 6 each) and ``gatesim``
on the final netlist (24 of 24). Its frozen table against release 2.0's
final DEF and its goals:

=============== ====== ============ ================================
item            value  goal         frozen item
=============== ====== ============ ================================
cells_added     0      at most 0    base_layers: 0 changes
cells_removed   0      at most 0    placement: 0 changes
cells_resized   0      at most 0    ports, pins, pin_order: 0 changes
cells_moved     0      at most 0    outline, clock_tree: 0 changes
nets_rerouted   50     exactly 50   M8, V8, M9: 0 changes
=============== ====== ============ ================================

The measurements of ``make eco-measure`` on the ECO'd top:

::

    eco2 measure: CLOCK TREE PASSED
    eco2 xcheck: 3 passed, 0 failed
    eco2 scan-shift-final: 3 passed, 0 failed
    eco2 check-handoff: check_handoff: PASS, 597 timing figures at ss tt ff and 5315 pins compared, 0 failures
    eco2 check-eco-lef: lef pins: build/eco2/lanecodec/handoff/lanecodec.lef matches build/eco2/lanecodec/eco/release_lef_pins.txt, 5315 pins and the outline
    eco2 check-eco-partition: PASS the partition is the release's own
    eco2 spare-reach: make[2]: *** [measure.mk:156: spare-reach] Error 1
    eco2 check-eco-used: PASS eco/eco2/used_spares.txt lists the 13 spares that the stage used

Flat timing across both levels reads setup +9.4 ps at SS in func (release
2.0: +7.2) and hold +6.1 ps at FF in shift (+5.2), on paths that run through
no changed net. The spare reach over the spares that are left fails:

=========== ======= ================= ================= =================
kind        spares  release 2.0 max   release 2.1 max   95%, 2.1
=========== ======= ================= ================= =================
AND2        51      17.9 um           30.1 um           16.7 um
AO21        54      17.6 um           24.5 um           14.2 um
other kinds 59 each up to 17.9 um      unchanged         up to 13.4 um
=========== ======= ================= ================= =================

The list ``eco/eco2/used_spares.txt`` that the reach leaves out was seen to
fail its check with one name changed. ``signoff run --release`` then passed
on the partition and on ``signoff/lanecodec_eco2.toml``, with 28 and 31 checks (excerpts
``release21-chan.txt`` and ``release21-eco2.txt``).

What failed on the way
----------------------

* The first cone step used uniform random values and found only 8 of the 24
  changed registers. The packet-shaped rounds found the rest.
* The first mapping found no single edit for channel 3, whose failure term
  synthesis had split onto two nets. Plans of one edit per register, with
  the AND2 pair shared, solved it.
* The first route let the detailed router move ``net18582``, a neighbour in
  channel 3, so sign-off counted 51 rerouted nets against the mapping's 50.
  Holding the neighbours as special wiring fixed it.
* Choosing spares so that the registers keep the plan's reach made the
  wires up to 212 um long and still left an AO21 24.5 um away, so the stage
  takes the nearest spares and the reach after the ECO is listed as open.

Unchecked and open
------------------

* After ECO 2 the registers around the used spares stand up to 30.1 um from
  the nearest free AND2 and 24.5 um from the nearest free AO21, over the
  plan's 22 um (``signoff/pending``).
* The check mismatch into ``sch_fault`` can't be reached from the ports in
  legal use, so no bench run shows it. Its path is unchanged: the mapping
  edits only the failure term, the equivalence check proves the ECO'd netlist
  against the patched RTL, whose ``check_bad`` term is release 2.0's.
* No spare flop was used, so stitching a used spare flop into a chain and
  the hold of an added stage are still unexercised, as are the partition's
  spares, since the change is at the top.
