ECO 1: RETRY_LIMIT resets to 8
==============================

ECO 1 changes the reset value of RETRY_LIMIT from 4 to 8 in every channel,
on release 1.0's routed top. The figures below come from the ECO'd top that
``make eco-layout`` built at commit a09814d from the release 1.0 databases of
commit e9184a8's design, and from its sign-off run (excerpt in
``runs/signoff-eco1.txt``). The flow's own timing comes from
``build/eco1/lanecodec/logs/5_3_eco.log``. ECO 1 was folded into the
sources for release 2.0, and its patches and sign-off configuration left the
tree then. They are in the history up to release 1.1.

The patch
---------

``eco/eco1/rtl.patch`` changes one line of ``cfg_dec``: the synchronous
reset of ``retry_limit`` loads 8. ``eco/eco1/bench.patch`` sets the reference
model's reset value to 8, applies a RETRY_LIMIT packet from the cycle after
it (as the RTL and the interface always did), gives ``write_errors_max`` a
bounded wait for the later fault, and adds the run ``test=retry_limit_reset``
(``eco/README.rst``). Make applies both to a copy under ``build/eco1/src``.

We synthesized the patched top with release 1.0's script and constraints
(23,890 cells against 24,111; the rest of the netlist is restructured too,
but only function matters here). The cone step
(``scripts/eco_cones.py``) simulates the routed and the patched netlist on
the same 8,192 random values of their start points, which pair by name. Only
bits 2 and 3 of ``retry_limit`` in the four ``cfg_dec`` instances change their
next state, as the RTL says: bit 2 now resets to 0 and bit 3 to 1.

The patched cone of each register is then cut wherever a net computes the
same function as one the layout already has. A cut stands only where
simulating every value of its start points (at most 20) gives the same
result. Without that test the first ECO cut onto nets that matched on all
random values but differ on one configuration address, and the layout failed
sign-off's ``equiv`` and ``rtl`` on exactly the 8 registers and ``gatesim``
on two runs. With it, 30 cuts were proved and 403 candidates rejected.

======================== =============================================================
change                   cells
======================== =============================================================
added (16)               per channel OA33x2 and INVx1 (the shared load condition),
                         AO32x1 (bit 2) and AO221x1 (bit 3)
removed (12)             per channel the old AO332 and AO32 (8), and 4 hold buffers
                         that fed only them
resized, moved           none
======================== =============================================================

The new cells stand at their register and were legalized with every other
cell locked (6.2 um of displacement in all). Only the nets whose pins changed
lost their wires: 66 nets were routed again, with no violation after the
second pass of the detailed router. Sign-off counts 78 nets whose wiring
differs from the start: those 66 and the 12 outputs of the removed gates. No
other net was disturbed. Of the 66 nets routed again, 66 touch M1 and M2, 65
M3, 27 M4, 10 M5 and 6 each M6 and M7. M8 and M9 are unchanged, as
the frozen check shows. The layout has no spare cells, so this is not a
metal-only ECO: every base layer under the new cells changed.

Timing
------

The patched netlist's gates come in RVT. On the routed layout the worst
func setup at SS fell from +9.5 to -21.8 ps through the new OA33. The stage
then gives each new cell on a path under the ECO setup margin (9 ps) the LVT
flavor, whose layout is the same, which took it to +6.6 ps. That path, into
the unchanged ``u_cfg_dec0.retry_limit[1]``, now ends 7 ps later because a
hold buffer on ``sch_wr0_data[2]`` drives the new gates too. We left it
there: sign-off reads +7.2 ps on it.

Worst slack in ps, release 1.0's top against the ECO'd top:

===== ====== ================ ================ ================ ================
mode  corner flow setup       flow hold        sign-off setup   sign-off hold
===== ====== ================ ================ ================ ================
func  SS     +9.5 / +6.6      +5.1 / +5.1      +9.0 / +7.2      +2.6 / +2.6
func  TT     +111.8 / +111.8  +6.3 / +6.3      +112.3 / +111.0  +5.4 / +5.4
func  FF     +148.6 / +148.6  +7.3 / +7.3      +162.7 / +162.7  +6.0 / +6.0
shift SS     +188.4 / +188.4  +20.4 / +20.4    +182.8 / +181.7  +18.7 / +17.7
shift TT     +395.3 / +395.2  +14.3 / +14.3    +387.9 / +388.3  +13.0 / +13.4
shift FF     +505.0 / +505.0  +10.8 / +10.8    +499.5 / +499.0  +10.1 / +9.7
===== ====== ================ ================ ================ ================

Flat timing across both levels (``make eco-measure``) reads +3.0 ps of setup
at SS in func against +8.2 ps for release 1.0, on the same path, and hold is
unchanged (+3.6 ps worst, PHY inputs at FF +4.3 ps).

Sign-off
--------

``signoff run --record signoff/lanecodec_eco1.toml`` gave SIGNOFF PASS with
30 checks, among them equiv, rtl and gatesim against the patched netlist and
RTL, and frozen with 10 of 10 items. The frozen figures meet the goals that
the cones set before the run:

=============== ====== ====
figure          value  goal
=============== ====== ====
cells_added     16     16
cells_removed   12     12
cells_resized   0      0
cells_moved     0      0
nets_rerouted   78     78
=============== ====== ====

The first goal for nets_rerouted was 66, counted from the nets whose pins
change. The first passing layout read 78, and the nets' wiring in both DEFs
showed the 12 removed nets as the whole difference, so the goal now counts
them, as sign-off does. Its first frozen check also failed on the 12 removed
cells, which ``except`` now lists with its reason.

Every project measurement passed on the ECO'd top: flat timing, the clock
trees (dfi_clk skew 36.0 ps at SS), cell shares (hold cells 6.12%, SLVT
2.33%), gaps, cell counts (45,676 routed, 124,972 in the whole block), the
four-state check, scan shift through the final netlists, the hand-off check
(597 timing figures and 5,315 pins) and the comparison of the top's LEF with
release 1.0's, which is byte for byte the same. The cone step and the LEF
check each fail on their bad input (``make test-eco-layout-cases``).

Not checked: the cone step's proofs cover its cuts alone, and sign-off's
equivalence is what proves the whole edited layout against the patched
netlist. ``make prove-need-req`` was not run again on the patched RTL.
