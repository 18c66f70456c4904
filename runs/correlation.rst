Flow timing against sign-off
============================

After routing, each level is timed twice. The flow's ECO extracts the
routed wires itself with the kit's rules, times every mode at SS, TT and FF
in one session and repairs until its own figures clear the ECO's margins.
Sign-off extracts the final DEF again with its own extractor and times each
mode and corner in a session of its own. On the layouts that sign-off passed
at 30af14d the top read +3.3 ps of setup and +6.1 ps of hold in sign-off,
against +5.1 and +7.9 ps on the flow's extraction, so we compared the two
endpoint by endpoint and set the ECO's margins from the difference.

How it is measured
------------------

``make correlation`` loads each level's ``final.odb`` exactly as the ECO
loads its database (all six scenes, parasitics extracted, written and read
back around the constraints) and writes the worst slack of every endpoint in
func and shift at SS and FF. The session gives the ECO's last figures back
within 0.3 ps (top, func at SS: +5.1 ps setup and +7.9 ps hold here, +5.2
and +8.2 ps at the end of the ECO; the partition is identical). The
comparison then takes the 20 worst endpoints of the flow and the 20 worst of
sign-off in each scene, setup at SS and hold at SS and FF, and reads each
one's slack from sign-off's records of the same layout. Both sides hold the
same endpoints (8,673 of setup in the partition, 27,091 at the top). An
endpoint without a record on either side, a record that can't be read, a
DEF or partition view other than the one sign-off hashed, or a DEF other
than the one that the level's sign-off configuration names stops the
comparison, and ``make test-correlation-cases`` shows each of these failing.

An ECO'd top is compared with ``make correlation-eco ECO_NAME=NAME``, which
times ``build/NAME/lanecodec/final.odb`` against the records of
``signoff/lanecodec_NAME.toml`` in ``build/signoff/lanecodec_NAME``. The
partition is the release's own and keeps the release's measurement. An
ECO's report also holds the digest of the release's top, so the comparison
takes the DEF to be timed from the configuration and not from the digests
alone. ``ECO_LAYOUT`` and ``ECO_SIGNOFF_CONFIG`` name another layout or
configuration.

The difference is flow minus sign-off, so a positive value is slack that the
flow reads and sign-off does not. "All" is the largest difference over every
endpoint, whatever its slack.

Results
-------

=============== ======== ===== ======== ========= ========= ======= ======= ========================================
level           scene    check compared flow (ps) sign-off  largest least   all     endpoint of the largest
=============== ======== ===== ======== ========= ========= ======= ======= ========================================
lanecodec_chan  func SS  setup 21       +32.3     +41.6     -5.4    -10.5   +1.9    ``u_tx_out.phy_tx_sym[4]`` D
lanecodec_chan  shift SS setup 21       +627.4    +627.9    -0.5    -22.9   +3.2    ``u_rx_align.out_symbols[260]`` D
lanecodec_chan  func SS  hold  21       +30.7     +30.4     +1.8    -0.7    +11.9   ``u_tx_out.phy_tx_sym[178]`` SI
lanecodec_chan  shift SS hold  21       +30.7     +30.4     +1.8    -0.7    +11.9   ``u_tx_out.phy_tx_sym[178]`` SI
lanecodec_chan  func FF  hold  24       +8.4      +7.9      +1.9    -0.1    +8.5    ``u_rx_align.pair_word[64]`` D
lanecodec_chan  shift FF hold  25       +6.9      +6.5      +1.2    -0.2    +8.5    ``u_rx_eb.g_entry[4].buffer_mem[48]`` SI
lanecodec       func SS  setup 26       +5.1      +3.3      +3.1    -6.2    +8.5    ``u_cfg_dec0.latency_pending`` D
lanecodec       shift SS setup 20       +188.5    +181.9    +8.1    -56.9   +9.3    ``u_rx_cap2.u_rx_reset_sync.stage1`` D
lanecodec       func SS  hold  23       +7.9      +6.1      +3.4    -0.3    +15.6   ``u_rx_cap1.rx_sym[131]`` D
lanecodec       shift SS hold  23       +21.2     +18.4     +4.8    +1.5    +14.0   ``u_rx_cap2.rx_sym[128]`` D
lanecodec       func FF  hold  22       +7.6      +6.3      +2.1    -0.2    +8.6    ``u_rx_cap1.rx_sym[126]`` D
lanecodec       shift FF hold  25       +10.4     +9.4      +3.6    -0.2    +7.3    ``u_rx_cap0.rx_sym[89]`` D
=============== ======== ===== ======== ========= ========= ======= ======= ========================================

The largest difference is +8.1 ps in setup and +4.8 ps in hold, both at the
top and both in shift at SS. The top's TT scenes, run the same way outside
the target, stay below these (+0.4 ps setup, +2.7 ps hold).

Extraction
----------

Both extractions use the same rules file but do not agree on the wires.
Summed over the nets that both hold, the flow's has more capacitance, between
half and 70% of sign-off's coupling, and a little less resistance:

=============== ====== ===================== ================== =======================
level           nets   capacitance (pF)      coupling (pF)      resistance (kohm)
                       flow / sign-off       flow / sign-off    flow / sign-off
=============== ====== ===================== ================== =======================
lanecodec_chan  21,143 18.90 / 17.12 (+10%)  4.48 / 8.56        5,929 / 6,042 (-1.9%)
lanecodec       51,996 113.09 / 105.84 (+7%) 41.08 / 59.10      19,561 / 19,841 (-1.4%)
=============== ====== ===================== ================== =======================

The timer counts coupling as ground, so the flow sees more load on nearly
every net and its paths come out slower. That makes it pessimistic for setup
on register paths. At the partition's worst endpoint, ``u_rx_eb.out_data[17]``
from the write pointer synchronizer, the data path takes 876.9 ps in the flow
and 868.0 ps in sign-off, every stage 1 to 2% slower on 2 to 3% more load,
while the two clock arrivals agree within 1.5 ps. The flow therefore reads
7 to 10 ps less setup on that group, and the partition's setup needs no
margin. For hold on register paths the extra load moves clock and data
alike, and the partition's difference stays under 2 ps.

Port paths
----------

Every large difference at the top is on a path from an input port. An
input's delay counts from the clock's arrival at one register near the mean
arrival (the SDCs' ``at_mean_arrival``), and that register shares no clock
path with the capturing one, so there is no reconvergence credit. Each timer
picks the register from its own arrivals, and the two picked different
registers on every path below. The breakdown of the three largest, in ps:

=============================== ======================= ======================= ============================
term                            setup, func SS          hold, shift SS          setup, shift SS
                                ``sch_wr0_tag[0]`` to   ``phy_rx2_sym[128]`` to ``rx_rst2_n`` to
                                ``u_cfg_dec0.``         ``u_rx_cap2.``          ``u_rx_cap2.u_rx_reset_``
                                ``latency_pending``     ``rx_sym[128]``         ``sync.stage1``
=============================== ======================= ======================= ============================
reference arrival, flow         465.7                   457.3                   537.7
reference arrival, sign-off     468.4                   461.3                   541.5
port to register, flow          320.4                   38.7                    251.5
port to register, sign-off      320.3                   36.6                    255.6
capture clock, flow             403.3                   457.3                   (max delay)
capture clock, sign-off         403.2                   463.9                   (max delay)
slack, flow / sign-off          +8.8 / +5.7             +23.7 / +18.9           +190.0 / +181.9
=============================== ======================= ======================= ============================

On the setup path in func the later reference in sign-off is all of the
difference. On the hold path in shift sign-off's reference comes 4.0 ps
later, which helps hold, but its capture clock comes 6.6 ps later, spread
over the scan root, the three buffers of ``rx_cap2``'s early branch and the
partition-side tree, and the input buffer drives 3.49 fF there against
4.26 fF in the flow. On the reset path the flow gives the port's driving
cell no delay, where sign-off counts 2.5 ps, and the reference is 3.8 ps
later in sign-off. The same pattern gives +4 to +6 ps on the scheduler's
write data inputs (58 to 90 ps of slack) and up to +8.5 ps on ``scan_in``
paths in func (88 to 123 ps of slack), outside the worst 20.

ECO margins
-----------

Each margin is the largest difference of its level and check, rounded up to
a whole ps:

=============== ===== ================== ====== ======
level           check largest difference before after
=============== ===== ================== ====== ======
lanecodec_chan  setup -0.5 ps            0 ps   0 ps
lanecodec_chan  hold  +1.9 ps            5 ps   2 ps
lanecodec       setup +8.1 ps            5 ps   9 ps
lanecodec       hold  +4.8 ps            7 ps   5 ps
=============== ===== ================== ====== ======

The top's setup margin comes from a reset path with 182 ps of slack, which
no margin of a few ps ever acts on. Func at SS alone would give 4 ps, but
the scheduler and scan inputs show the same size of difference at 58 to
123 ps of slack, and a change of floorplan or budgets can bring them near
zero, so we kept 9 ps. The top's ECO now keeps 9 ps of setup and 5 ps of
hold.

The partition keeps 5 ps of hold, not the 2 ps that the comparison alone
gives: hold inside a block can read a few ps worse when both levels are timed
flat than when the block is timed alone, and the flat hold groups of
``make measure`` cover only paths across the boundary. Run with 2 ps, the
partition's layout came out identical, so the larger margin costs nothing
here.

What is not checked
-------------------

The new margins went through one whole ``make signoff`` from a clean build at
commit e9184a8. The partition came out identical. The top's ECO ended after
two rounds at +9.5 ps of setup and +5.1 ps of hold in func at SS on its own
extraction, and sign-off then read +9.0 ps of setup (``sch_rd2_ready`` into
``u_rd_out2``) and +2.6 ps of hold (``phy_rx1_sym[127]`` into ``u_rx_cap1``),
against +3.3 and +6.1 ps with the old margins. Both differences stay inside
the margins. The endpoint tables above were not taken again on that layout.

The partitions enter the top through views that are written from the flow's
own extraction, so both timers read the partitions' boundary arcs alike and
any difference inside them is outside this comparison. Flat timing across
both levels was not compared. Sign-off reads its own copies of the kit's
sequential libraries; the setup and hold times on the paths above agree
within 0.4 ps, but the copies were not compared. In shift the top's
``scan_out`` ports read 50 to 57 ps worse in the flow, with 3.7 ns of slack,
and were not traced.

Release 2.0
-----------

We ran ``make correlation`` again on the final layouts of release 2.0's
release run (``make signoff`` from a clean checkout of 3cd5488, figures
recorded at 8bff4c3), with the script of 7d0bdfe, four threads and the
build's own sign-off records. Both levels took under a minute. The
measurement before it, in the record Spare cells, was taken on the top's
layouts at d621bdd (run ``spares-top`` in the table of runs), before the
rx_cap shift branch moved to 280 ps ahead of the mean register and before
the 16 delay cells on the rx_cap inputs. The two hold fixes changed the top
alone, and every figure of the partition is unchanged: the largest
difference is -3.3 ps in setup (shift at SS) and +1.6 ps in hold (FF).

The top, before the two hold fixes and in release 2.0, in ps:

========= ===== =============== =============== =============== ======================================
scene     check flow            sign-off        largest         endpoint of the largest, release 2.0
                before / 2.0    before / 2.0    before / 2.0
========= ===== =============== =============== =============== ======================================
func SS   setup +7.3 / +6.5     +5.8 / +3.0     +3.5 / +5.7     ``u_replay1.u_data_ram.u_ram/ce_in``
shift SS  setup +136.5 / +131.0 +134.3 / +128.6 +2.2 / +2.4     ``u_rx_cap3.u_rx_reset_sync.stage1`` D
func SS   hold  +6.8 / +12.5    +6.8 / +10.6    +1.6 / +4.4     ``u_rx_cap1.rx_sym[70]`` D
shift SS  hold  +23.3 / +28.7   +7.7 / +12.8    +18.7 / +21.2   ``u_rx_cap0.rx_sym[110]`` D
func FF   hold  +9.7 / +9.9     +9.2 / +10.0    +2.6 / +2.6     ``u_rx_cap1.rx_sym[70]`` D
shift FF  hold  +3.8 / +9.9     -5.1 / +0.2     +11.1 / +14.2   ``u_rx_cap0.rx_sym[107]`` D
========= ===== =============== =============== =============== ======================================

The top's extraction covers 52,263 common nets, with 116.39 against
109.02 pF of capacitance and 42.56 against 61.51 pF of coupling, the same
proportions as before.

The hold difference on the PHY inputs into ``u_rx_cap0`` grew from 11.1 to
14.2 ps at FF in shift. The ECO gives a delay cell to each of those inputs
still under 12 ps of flow hold, and they now read 12.3 to 17.5 ps in the
flow and 0.2 to 4.3 ps in sign-off. The delay cells themselves read alike.
As under Port paths, the two timers pick different reference registers for
the input delay, and sign-off's capture clock comes later. The path of
sign-off's worst endpoint, ``phy_rx0_sym[87]`` into ``u_rx_cap0``, in ps:

=========================== ======================================= =======================================
term                        flow                                    sign-off
=========================== ======================================= =======================================
reference arrival           290.1 (``u_rd_out3.sch_rd_data[205]``)  283.2 (``u_replay2.tx_in_data[109]``)
port to register            42.9, of which 18.2 in ``hold24033``    40.7, of which 17.6 in ``hold24033``
capture clock               301.6                                   306.4
slack                       +14.0                                   +0.2
=========================== ======================================= =======================================

The delay cells' 12 ps threshold came from the 11.1 ps measured before, so
it is now 2.2 ps short of the difference on these inputs, and sign-off's
+0.2 ps holds only because the flow's hold on them landed above 12 ps. At
SS in shift the difference there reaches 21.2 ps, but sign-off keeps 12.8 ps
or more.

The setup difference at func SS, +5.7 ps, is on the same port path as
before, ``sch_wrp1_ready`` into data SRAM 1's ``ce_in`` (+3.5 ps before),
and stays inside the ECO's 9 ps setup margin. Hold at func SS (+4.4 ps)
stays inside its 5 ps margin. We did not break the setup path down.

The ECO run was tried on two tops, since no ECO'd top of release 2.0
exists yet. On release 1.1's ECO'd top, with its own release sign-off run
and release 1.1's configuration, which names ``build/eco1/lanecodec``, the
largest difference is +8.3 ps of setup and +5.3 ps of hold, both in shift
at SS, close to the +8.1 and +4.8 ps of the Results above. Pointed at
release 2.0's own top with ``signoff/lanecodec.toml`` as a stand-in, it
gives the top's rows above exactly. Timed against ECO 2's configuration, release 2.0's top stops the
comparison, since that configuration names ``build/eco2/lanecodec``. ECO 2's
own top is not measured.

The TT scenes, the endpoint tables beyond the 20 worst and flat timing were
not compared on these layouts.

Release 2.1 (ECO 2)
-------------------

``make correlation-eco ECO_NAME=eco2`` timed the ECO'd top of the release
run of release 2.1 (``make signoff`` from a clean checkout of 0ccc69b)
against its own sign-off run (``signoff/lanecodec_eco2.toml``), in 28 s. The
partition is release 2.0's and was not measured again. Release 2.0 against
release 2.1, in ps:

========= ===== =============== =============== =============== ======================================
scene     check flow            sign-off        largest         endpoint of the largest, release 2.1
                2.0 / 2.1       2.0 / 2.1       2.0 / 2.1
========= ===== =============== =============== =============== ======================================
func SS   setup +6.5 / +6.5     +3.0 / +4.7     +5.7 / +4.0     ``u_replay1.u_data_ram.u_ram/ce_in``
shift SS  setup +131.0 / +130.9 +128.6 / +130.0 +2.4 / +1.0     ``u_rx_cap3.u_rx_reset_sync.stage1`` D
func SS   hold  +12.5 / +12.5   +10.6 / +10.6   +4.4 / +4.4     ``u_rx_cap1.rx_sym[70]`` D
shift SS  hold  +28.7 / +28.7   +12.8 / +14.3   +21.2 / +19.7   ``u_rx_cap0.rx_sym[110]`` D
func FF   hold  +9.9 / +9.9     +10.0 / +10.0   +2.6 / +2.6     ``u_rx_cap1.rx_sym[70]`` D
shift FF  hold  +9.9 / +9.9     +0.2 / +0.1     +14.2 / +14.2   ``u_rx_cap0.rx_sym[107]`` D
========= ===== =============== =============== =============== ======================================

The ECO changed no path that either timer calls worst. The flow's slack is
unchanged, and sign-off's moved by up to 1.6 ps on the same port paths, none
of which runs through a changed net. The extraction now covers 52,276 nets
(the 13 new ones), with 116.45 against 109.08 pF of capacitance and 42.58
against 61.54 pF of coupling. We did not trace the 1.6 ps. The top's DEF
differs from release 2.0's only in the 50 rerouted nets, and release 2.0's
own DEF read back gives its parasitics exactly, so the shift comes from
those nets' wires and their coupling to others. The hold difference on the
PHY inputs into ``u_rx_cap0`` stays 14.2 ps at FF in shift, and sign-off's
margin there is +0.1 ps.

Extraction calibration
----------------------

We looked for the setting that makes the flow's extraction differ from
sign-off's, on the top of release 2.1's release build (``make signoff`` from
a clean checkout of 0ccc69b), whose layout before ECO 2 is release 2.0's,
against that build's sign-off run of release 2.0's top. Sign-off's
extraction script was run again by itself on the same DEF and gave its SPEF
byte for byte, apart from the date.

None of the settings is the cause. Each was changed in the flow's session
alone and the SPEF compared net by net over the 52,263 nets that both hold:

=========================================== ============ ============= ==================
flow's extraction                           total (pF)   coupling (pF) resistance (kohm)
=========================================== ============ ============= ==================
as in the flow                              116.39       42.56         19,982
with sign-off's cut resistances             116.39       42.56         19,982
with ``define_process_corner`` index 0      116.39       42.56         19,982
from the DEF instead of ``final.odb``       116.39       42.56         19,982
coupling threshold 0.01 fF                  116.39       57.43         19,982
``-context_depth 1``                        111.08       43.87         19,982
sign-off                                    109.02       61.51         20,273
=========================================== ============ ============= ==================

The cut resistances already agree. ``setRC.tcl`` puts them on the database
in the session's unit, and after the Liberty files they come out at 17.2 to
6.3 ohm as in sign-off, V9 aside, which no signal net uses. Before any
Liberty is read the same lines leave them 1000 times too small, and the
resistance then falls by 39%. The rules file holds one model, so the process
corner changes nothing, and the threshold only moves capacitance between
coupling and ground, which both timers add up alike. What remains is the
extraction engine itself. The flow's extraction is the layout tool's own
and sign-off's is OpenRCX, and on the same rules file the flow finds 10.6%
more capacitance on the median net (1.2% to 35% on nine nets in ten), 23%
more on nets under 0.25 fF and 8.7% more on the clock nets. No per-net
pattern in pins, vias or net size explains it. A shallower context brings the
sum within 1.9% but does not match net by net, and it moves the wrong way on
the setup path into data SRAM 1: the flow then reads 15.0 ps there against
3.0 ps in sign-off. We therefore did not calibrate the capacitance.

The flow now sets the cut resistances in ohms from ``route_settings(cut_resistance)``
and selects model 0 before it extracts, as sign-off does. That keeps the via
resistance independent of the session's unit. On this layout the SPEF and
every endpoint's slack came out unchanged.

The differences were then split on the same layout. The flow's session (all
six scenes, constraints read between two extractions) was run three times:
on its own extraction, on sign-off's SPEF read in its place, and on sign-off's
SPEF with the constraints that sign-off wrote out for each mode and corner.
Those constraints fix sign-off's reference registers. The flow's session
picks one reference register for each mode, the one nearest the mean at all
three corners at once. Sign-off times each corner alone and picks one for
each corner. In shift these are ``u_rd_out2.read_data[188]`` at SS,
``u_replay2.tx_in_data[221]`` at TT and ``u_replay2.tx_in_data[109]`` at FF,
while the flow takes ``u_rd_out3.sch_rd_data[205]`` at all three. The
slack, in ps:

========================= ======== ===== ====== ======== ========== ======== ========== ========= =========
endpoint                  scene    check flow   sign-off and its    sign-off extraction reference remainder
                                                SPEF     references
========================= ======== ===== ====== ======== ========== ======== ========== ========= =========
``u_rx_cap0.rx_sym[107]`` shift FF hold  +16.3  +13.9    +3.1       +2.2     +2.4       +10.8     +0.9
``u_rx_cap0.rx_sym[87]``  shift FF hold  +14.0  +12.0    +1.2       +0.2     +2.0       +10.8     +1.0
``u_rx_cap0.rx_sym[110]`` shift TT hold  +24.5  +20.4    +9.5       +8.1     +4.1       +10.9     +1.4
``u_rx_cap0.rx_sym[110]`` shift SS hold  +37.8  +31.3    +19.5      +16.6    +6.5       +11.8     +2.9
data SRAM 1 ``ce_in``     func SS  setup +8.7   +6.5     +4.8       +3.0     +2.2       +1.7      +1.8
data SRAM 1 ``ce_in``     func TT  setup +105.4 +105.2   +104.3     +103.5   +0.2       +0.9      +0.8
========================= ======== ===== ====== ======== ========== ======== ========== ========= =========

The columns are the flow's session on its own extraction, on sign-off's SPEF,
and on sign-off's SPEF with sign-off's reference registers, then sign-off.
The rx_cap endpoints are the D pins, and the path into ``ce_in`` starts at
``sch_wrp1_ready``. On the hold path at FF the reference comes
10.8 ps earlier in sign-off (283.3 against 294.1 ps on the same SPEF), which
is most of the 14.1 ps. The extraction gives 2.4 ps of it, as the flow's
reference arrives 4.0 ps earlier and its capture clock 3.9 ps earlier on
the larger load. The remainder, 0.9 ps, covers the two timers, their clock
arrivals and sign-off's copies of the sequential libraries. With sign-off's
SPEF and reference registers the flow reads at most 3.2 ps more slack than
sign-off at any endpoint of the scenes compared (setup at SS and TT, hold at
all three corners), and at most 1.8 ps at TT and FF.

What remains for the flow's margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's timing is unchanged by the calibration, so these figures hold
for it as it is. Each is the largest flow-minus-sign-off difference of its
group among the endpoints whose sign-off slack lies within 25 ps of the
scene's worst, with the largest over all of the group's endpoints in
parentheses, in ps. A dash means no endpoint of the group lies in that
window.

========= ===== ============== =============== ============== ==============
scene     check PHY inputs     scheduler into  other port     register to
                into rx_cap    SRAMs           paths          register
========= ===== ============== =============== ============== ==============
func SS   setup \- (+3.1)      +5.7 (+5.7)     +3.5 (+10.6)   \- (+4.7)
func TT   setup \- (+1.6)      +1.9 (+1.9)     \- (+9.4)      \- (+6.0)
shift SS  setup \- (-7.0)      \- (-4.8)       +2.4 (+12.9)   \- (+4.7)
shift TT  setup \- (-8.3)      \- (-6.3)       +2.1 (+13.1)   \- (+6.0)
func SS   hold  +4.9 (+20.9)   \- (+3.8)       \- (+11.4)     +0.4 (+14.0)
func TT   hold  +4.7 (+15.6)   \- (+3.3)       +4.9 (+9.1)    +5.0 (+9.5)
func FF   hold  +3.4 (+10.1)   \- (+3.8)       +7.2 (+7.9)    +4.6 (+6.7)
shift SS  hold  +21.2 (+34.8)  \- (+13.8)      +14.3 (+21.5)  +0.4 (+14.0)
shift TT  hold  +18.1 (+27.6)  \- (+11.2)      +13.2 (+17.0)  +2.7 (+9.5)
shift FF  hold  +16.4 (+22.2)  \- (+10.6)      +14.0 (+14.7)  +4.6 (+7.2)
========= ===== ============== =============== ============== ==============

A margin for each group would then be:

* PHY inputs into rx_cap, hold in shift: 17 ps at FF, where sign-off's
  hold is tightest (+16.4 ps, ``phy_rx3_sym[135]`` into ``u_rx_cap3``). The
  delay cells' 12 ps threshold is 4.4 ps short of that. In func, 5 ps
  (+4.9 ps at SS, ``phy_rx1_sym[89]``).
* Scheduler inputs into the SRAMs, setup: 6 ps (+5.7 ps into data SRAM 1's
  ``ce_in`` from ``sch_wrp1_ready``, func SS).
* Other port paths: 4 ps of setup (+3.5 ps, ``sch_wr1_tag[9]`` into
  ``u_wr_in1.sch_wr_ready``, func SS) and 15 ps of hold in shift (+14.3 ps
  at SS from ``sch_wr3_data[38]``, +14.0 ps at FF from
  ``sch_wr2_data[214]``), 8 ps in func (+7.2 ps at FF, the same input).
* Register to register: 5 ps of setup (+4.7 ps over all endpoints, none
  near the worst) and 5 ps of hold (+5.0 ps, func TT, into
  ``u_rd_out0.g_fifo[2].slot_data[235]``).

Each hold difference of 10 ps and more on the port paths in shift is the
reference register, because every input that counts from dfi_clk in shift
shares the one register. Picking the reference for each corner in the flow
as sign-off does would bring these groups near the 3.2 ps above, and is the
better fix than a 17 ps margin. The ECO's margins were not changed here.

The comparison was made on release 2.0's top alone. The partition, the
ECO'd top and a layout routed with the new setting were not run, and
``make correlation`` was not run again. The study sessions that swap in
sign-off's SPEF and constraints were run by hand and are not a target. The
engines' difference in capacitance was not traced further.

Release 3.0
-----------

``make correlation`` timed both final layouts of release 3.0's release run
(``make signoff`` from a clean checkout of 417ebb8) against that run's own
sign-off records, now with the TT scenes: setup at SS and TT, hold at SS, TT
and FF. The partition is release 2.1's layout and reads as before. Largest
difference is flow minus sign-off among the compared endpoints, in ps:

=============== ========= ===== ======== ========= ======== ========================================
level           scene     check flow     sign-off  largest  endpoint of the largest
=============== ========= ===== ======== ========= ======== ========================================
lanecodec_chan  func SS   setup +30.7    +39.9     -7.3     ``u_rx_eb.out_data[85]`` D
lanecodec_chan  func TT   setup +161.0   +179.9    -18.9    ``phy_tx_sym[11]``
lanecodec_chan  func SS   hold  +31.9    +31.1     +1.4     ``u_tx_out.phy_tx_sym[72]`` SI
lanecodec_chan  func TT   hold  +18.1    +17.8     +1.1     ``u_tx_out.phy_tx_sym[72]`` SI
lanecodec_chan  func FF   hold  +8.7     +8.4      +1.6     ``u_rx_eb.g_entry[3].buffer_mem[170]`` SI
lanecodec       func SS   setup +17.8    +15.5     +2.3     ``u_wr_in0.sch_wr_ready`` D
lanecodec       shift SS  setup +160.4   +168.6    -1.7     ``u_chan3/rx_rst_n``
lanecodec       func TT   setup +114.3   +118.0    -0.6     ``u_wr_in0.sch_wr_ready`` D
lanecodec       func SS   hold  +28.4    +26.9     +3.8     ``u_rx_cap1.rx_sym[313]`` D
lanecodec       shift SS  hold  +40.7    +28.2     +15.5    ``u_wr_in2.in_data[222]`` D
lanecodec       func TT   hold  +20.7    +19.9     +2.7     ``u_rd_out3.read_data[254]`` SI
lanecodec       shift TT  hold  +23.3    +16.5     +14.8    ``u_wr_in1.in_data[222]`` D
lanecodec       func FF   hold  +10.3    +8.6      +2.1     ``u_rd_out3.read_data[254]`` SI
lanecodec       shift FF  hold  +10.3    +8.5      +13.1    ``u_wr_in3.in_data[254]`` D
=============== ========= ===== ======== ========= ======== ========================================

The shift scenes of the partition equal its func scenes in hold, and its
shift setup has over 600 ps to spare, so they are left out above.

Setup now differs by at most 2.3 ps at the top, against 5.7 ps in release
2.1, because the worst setup paths no longer end at an SRAM, whose early
clock was where the two timers parted most: the enable path from
``sch_wrp1_ready`` now has +21.3 ps in sign-off at tag SRAM 1 and more at
data SRAM 1 (release 2.1: +7.8 and +3.0 ps). Hold differs by up
to 15.5 ps on the scheduler's write data into ``u_wr_in*.in_data`` in shift,
by the reference register that each timer picks for the port budget (section
Extraction calibration). The flow covers that group with a delay cell on
each input still under 20 ps of flow hold, and the PHY inputs with one under
24 ps. Sign-off's worst hold on them is now +8.5 ps at FF in shift, on
``sch_wr`` inputs, and the PHY inputs read +22.1 ps or more in flat timing.
The ECO's own margins stay: 18 ps of setup covers the largest setup
difference with 15 ps to spare, and 5 ps of hold covers register paths,
whose difference is at most 3.8 ps.

The extraction now covers 51,007 common nets at the top, with 87.69 against
81.77 pF of capacitance and 30.25 against 44.62 pF of coupling, the same
proportions as before on a top with 23% less wire.

Release 3.1
-----------

``make correlation`` timed both final layouts of release 3.1's release run
(``make signoff`` from a clean checkout of 98c6ccc) against that run's own
sign-off records. The top's flow now reads each mode's constraints at each
corner in a session of its own, so its port budgets count from the same
kind of reference register as sign-off's (the record Release 3.1 closure,
section Port budgets at each corner). The partition is release 2.1's layout
and reads as before. Largest difference is flow minus sign-off among the
compared endpoints, in ps:

=============== ========= ===== ======== ========= ======== ========================================
level           scene     check flow     sign-off  largest  endpoint of the largest
=============== ========= ===== ======== ========= ======== ========================================
lanecodec_chan  func SS   setup +30.7    +39.9     -7.3     ``u_rx_eb.out_data[85]`` D
lanecodec_chan  shift SS  setup +638.9   +645.7    -3.3     ``u_tx_out.phy_tx_en`` SI
lanecodec_chan  func TT   setup +161.0   +179.9    -18.9    ``phy_tx_sym[11]``
lanecodec_chan  shift TT  setup +740.8   +741.4    -0.6     ``u_rx_reset_sync.stage1`` D
lanecodec_chan  func SS   hold  +31.9    +31.1     +1.4     ``u_tx_out.phy_tx_sym[72]`` SI
lanecodec_chan  shift SS  hold  +31.9    +31.1     +1.4     ``u_tx_out.phy_tx_sym[72]`` SI
lanecodec_chan  func TT   hold  +18.1    +17.8     +1.1     ``u_tx_out.phy_tx_sym[72]`` SI
lanecodec_chan  shift TT  hold  +18.1    +17.8     +1.1     ``u_tx_out.phy_tx_sym[72]`` SI
lanecodec_chan  func FF   hold  +8.7     +8.4      +1.6     ``u_rx_eb.g_entry[3].buffer_mem[170]`` SI
lanecodec_chan  shift FF  hold  +8.7     +8.4      +1.6     ``u_rx_eb.g_entry[3].buffer_mem[170]`` SI
lanecodec       func SS   setup +18.9    +15.4     +4.8     ``u_cfg_dec2.latency_pending`` D
lanecodec       shift SS  setup +162.6   +161.1    +3.8     ``u_chan3/rx_rst_n``
lanecodec       func TT   setup +125.5   +126.8    +0.5     ``u_cfg_dec2.latency_pending`` D
lanecodec       shift TT  setup +381.3   +378.8    +5.1     ``u_chan3/rx_rst_n``
lanecodec       func SS   hold  +20.9    +21.1     +0.5     ``u_rx_cap2.rx_sym[46]`` D
lanecodec       shift SS  hold  +39.4    +37.1     +2.8     ``u_rx_cap2.rx_sym[46]`` D
lanecodec       func TT   hold  +16.8    +16.5     +0.7     ``u_rx_cap2.rx_sym[45]`` D
lanecodec       shift TT  hold  +22.8    +20.4     +2.7     ``u_wr_in3.in_lane_offset`` D
lanecodec       func FF   hold  +11.5    +11.2     +1.7     ``u_wr_in0.in_data[17]`` SI
lanecodec       shift FF  hold  +8.8     +6.6      +2.2     ``u_wr_in3.in_lane_offset`` D
=============== ========= ===== ======== ========= ======== ========================================

Among the compared endpoints the top's hold now differs by 2.8 ps at most,
against 15.5 ps in release 3.0. Over every endpoint of an input group, the
largest difference in hold is, in ps:

========= ========== ========== ========= ===========
scene     PHY inputs write data write tag other ports
========= ========== ========== ========= ===========
func SS   +7.0       +9.8       +8.8      +9.8
func TT   +3.9       +4.1       +2.7      +4.6
func FF   +2.6       +4.2       +2.9      +4.5
shift SS  +10.1      +8.9       +7.9      +10.1
shift TT  +6.0       +5.6       +4.3      +7.0
shift FF  +4.8       +4.4       +3.1      +5.6
========= ========== ========== ========= ===========

These come from the endpoints' slacks that ``make correlation`` writes for
every scene and sign-off's records of the same run, taken by group with a
short script that is not a target. Hold binds at FF, where the groups stay
within 4.8 ps, so the three groups with a delay-cell step take a cell under
10 ps of flow hold (the ECO's 5 ps and 5 ps for the difference). At SS and
TT every group keeps 20 ps or more of hold in sign-off. The other ports,
which have no such step, differ by up to 5.6 ps at FF, and their worst in
sign-off, ``u_wr_in3.in_lane_offset`` at +6.6 ps in shift, is the top's
worst hold, 1.6 ps over the goal. The setup margin of 18 ps stays, with the
largest setup difference at 5.1 ps.

The extraction covers 51,033 common nets at the top, with 86.72 against
80.87 pF of capacitance and 29.88 against 43.95 pF of coupling, the same
proportions as in release 3.0.

Release 3.2
-----------

``make correlation`` timed both final layouts of release 3.2's release run
(``make signoff`` from a clean checkout of 2454cbb) against that run's own
sign-off records. The partition is release 2.1's layout and reads as in
release 3.1. The top is new: no full adders, and hold repair pads only the
ends that miss its margin (the record Release 3.2 closure). Largest
difference is flow minus sign-off among the compared endpoints, in ps:

=============== ========= ===== ======== ========= ======== ========================================
level           scene     check flow     sign-off  largest  endpoint of the largest
=============== ========= ===== ======== ========= ======== ========================================
lanecodec       func SS   setup +19.2    +15.6     +4.8     ``u_wr_in1.in_lane_offset`` D
lanecodec       shift SS  setup +159.4   +156.8    +7.7     ``u_rx_cap2.rx_sym[106]`` SI
lanecodec       func TT   setup +131.9   +130.0    +2.5     ``u_replay3.u_tag_ram.u_ram`` ce_in
lanecodec       shift TT  setup +381.3   +379.1    +5.2     ``u_rx_cap2.rx_sym[106]`` SI
lanecodec       func SS   hold  +21.1    +21.4     +0.7     ``u_rx_cap1.rx_sym[208]`` D
lanecodec       shift SS  hold  +25.0    +21.2     +4.3     ``u_wr_in2.in_data[226]`` D
lanecodec       func TT   hold  +17.0    +16.6     +0.9     ``u_cfg_dec1.cfg_lane_offset[31]`` SI
lanecodec       shift TT  hold  +16.3    +15.1     +3.9     ``u_wr_in2.in_data[248]`` D
lanecodec       func FF   hold  +10.2    +9.6      +2.7     ``u_rd_out0.g_fifo[0].slot_data[248]`` SI
lanecodec       shift FF  hold  +8.7     +6.4      +3.1     ``u_rx_cap0.rx_sym[311]`` D
=============== ========= ===== ======== ========= ======== ========================================

The partition's rows are release 3.1's to the digit. The flow's setup
margin of 18 ps covers the largest setup difference in func (4.8 ps), and
the shift difference of 7.7 ps lies on a scan input that keeps 156 ps. The
flow's own final figures differ from those above by a fresh extraction in
the correlation session (the routed ECO read +18.0 ps of setup at func SS).
Over every endpoint of an input group, the largest difference in hold is
(by start port, from the same short script as in release 3.1, not a target):

========= ========== ========== ========= ===========
scene     PHY inputs write data write tag other ports
========= ========== ========== ========= ===========
func SS   +6.8       +10.0      +7.6      +7.1
func TT   +5.1       +6.4       +4.3      +4.4
func FF   +3.5       +4.8       +2.6      +2.7
shift SS  +11.4      +9.3       +6.9      +8.4
shift TT  +6.6       +5.7       +3.7      +5.5
shift FF  +4.4       +4.0       +1.8      +3.6
========= ========== ========== ========= ===========

At FF, where hold binds, every group stays within 4.8 ps, and the other
ports, which now take delay cells under 11 ps, within 2.7 ps (5.6 ps in
release 3.1's first run). The extraction covers 48,903 common nets at the
top, with 87.57 against 81.68 pF of capacitance and 30.11 against 44.36 pF
of coupling.
