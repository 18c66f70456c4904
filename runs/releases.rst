Releases
========

Each release is rebuilt from its own commit. A clean checkout of that commit,
with ``build/`` empty (a link to an empty folder outside the repository
serves), runs the command in the table, which builds both levels to GDS and
runs the sign-off command on each configuration. The figures of each release
are in the README of its commit.

======= ======== ==========================================================
release commit   what it is
======= ======== ==========================================================
1.0     c0779a2  the first signed-off release
1.1     8303607  release 1.0 with ECO 1 (RETRY_LIMIT resets to 8), a
                 functional ECO on release 1.0's routed top
2.0     8bff4c3  a full-layer respin with spare cells at both levels and
                 ECO 1 in the RTL
2.1     340e9f9  release 2.0 with ECO 2 (a RETRY_LIMIT of 0 turns the limit
                 off), a metal-only ECO on release 2.0's spares
3.0     541940b  a full-layer respin with ECO 2 and the RETRY_LIMIT offer in
                 the RTL, spares in the strip under the top's row, and the
                 top's margins at +15.5 ps of setup and +8.5 ps of hold;
                 not signed off: its ``make signoff`` missed two project
                 measurements
3.1     afb9a67  release 3.0's closure run: the shift tree, flat hold and
                 port budgets fixed at their cause; not signed off: its
                 ``make signoff`` missed the hand-off view check
3.2     9f42a58  release 3.0's RTL with a top without full adders, whose
                 views keep the derates and pass the check at every port
3.3     db40c5b  release 3.2 with ECO 3 (the CRC-8 starts at 0xFF), a
                 metal-only ECO on release 3.2's partition spares
4.0     d8cc257  a full-layer respin with ECO 3 in the RTL and the ports'
                 valid and ready registers cleared a cycle ahead of the
                 logic behind them; the last signed-off release
======= ======== ==========================================================

The sections below give each release's rebuild command.

Release 1.0
-----------

From a clean checkout of c0779a2, ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` rebuilt both levels to GDS and gave SIGNOFF PASS with the release
bars on the partition (28 checks) and the top (30 checks), and every project
measurement passed, in 40 minutes. RTL freeze was declared at commit a4ce0c6,
which froze the outline (die 473.904 x 94.77 um, partition 78.624 x 68.85
um). Excerpts: ``release-chan.txt`` and ``release-top.txt``. To rebuild it,
check out c0779a2 and run ``make signoff SIGNOFF_FLAGS=--release THREADS=8``.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, in which RETRY_LIMIT resets to 8
instead of 4. Its commit carries the ECO as patches in ``eco/eco1``, which
make applies to a copy of the sources under ``build/eco1/src``, and a
functional ECO of release 1.0's routed top (16 cells in, 12 out, 78 nets
rerouted, no spare cells). From a clean checkout of 8303607, ``make signoff
THREADS=8`` rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS on the
partition (28 checks), release 1.0's top (30) and the ECO'd top (31), with
every measurement passing, in 70 minutes. ``signoff run --release`` then
passed on the partition and on ``signoff/lanecodec_eco1.toml``. Excerpts:
``release11-chan.txt`` and ``release11-eco1.txt``. The record ``eco1.rst``
gives the ECO. To rebuild it, check out 8303607 and run ``make signoff
THREADS=8``, then ``signoff run --release`` on
``signoff/lanecodec_chan.toml`` and ``signoff/lanecodec_eco1.toml``.

Release 2.0
-----------

Release 2.0 is a full-layer respin of both levels with spare cells (the plan,
section Spare cells), in release 1.1's outline, pins, floorplan and clock
structure, with ECO 1 folded into the RTL and the bench. From a clean
checkout of 3cd5488, with ``build/`` empty, ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` built both levels to GDS, gave SIGNOFF PASS on the
partition (27 checks) and the top (29 checks) and passed every project
measurement, in 48 minutes. Commit 8bff4c3 adds the figures it recorded in
``signoff.csv``, and at that commit ``signoff run --release`` passed on
``signoff/lanecodec_chan.toml`` and ``signoff/lanecodec.toml``. Excerpts:
``release20-chan.txt`` and ``release20-top.txt``. The record ``spares.rst``
gives the spares and how the top was closed. To rebuild it, check out
8bff4c3 and run ``make signoff THREADS=14``, then ``signoff run --release``
on both configurations.

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, in which a RETRY_LIMIT of 0 turns the
retry limit off. Its commit carries the ECO as patches and a spare mapping
in ``eco/eco2``, and ``make signoff`` applies it to the release 2.0 top that
it builds (``SIGNOFF_ECO``). From a clean checkout of 0ccc69b, with
``build/`` empty, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` rebuilt
release 2.0 (its partition and top DEF byte for byte release 2.0's), applied
the ECO and gave SIGNOFF PASS on the partition (27 checks), release 2.0's
top (29) and the ECO'd top (30), in 72 minutes. Every measurement passed but
the spare reach after the ECO, which ``signoff/pending`` lists. Commit
340e9f9 adds the figures it recorded, and at 340e9f9 ``signoff run --release``
passed on ``signoff/lanecodec_chan.toml`` and ``signoff/lanecodec_eco2.toml``.
Excerpts: ``release21-chan.txt`` and ``release21-eco2.txt``. The record
``eco2.rst`` gives the ECO. To rebuild it, check out 340e9f9 and run ``make
signoff THREADS=14``, then ``signoff run --release`` on both configurations.

Release 3.0
-----------

Release 3.0 is not signed off. Its release run gave SIGNOFF PASS on both
levels, but ``make signoff`` exited non-zero on two project measurements
(listed below), and a release is signed off only when one such run passes
the sign-off command at every level and every project measurement. Release
2.1 (340e9f9) is the last signed-off release.

Release 3.0 is a full-layer respin of both levels in release 2.1's outline,
pins and pin order, with ECO 2 and the RETRY_LIMIT offer folded into the RTL
and the bench (the record Release 3.0 respin). ``eco/eco2`` stays as the
record of ECO 2, and its patches no longer apply to the sources, so release
2.1 is rebuilt from its own commit. From a clean checkout of 417ebb8, with
``build/`` empty, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` built
both levels to GDS and gave SIGNOFF PASS on the partition (27 checks) and the
top (29 checks, the margin goals among them), in 47 minutes. The partition's
DEF, LEF and GDS came out byte for byte release 2.1's. Two project
measurements missed, the dfi_clk insertion in shift at SS (605.9 ps against
595) and flat hold at FF in shift (+4.5 ps against the bound of 5), and
``signoff/pending`` lists them. Commit 2ee57aa adds the figures it recorded
in ``signoff.csv``, and ``signoff run --release`` then ran at 541940b on
both configurations (SIGNOFF PASS, 28 checks on the partition and 30 on the top). Excerpts: ``release30-chan.txt`` and
``release30-top.txt``. To rebuild it, check out 541940b and run ``make
signoff THREADS=14``, then ``signoff run --release`` on both configurations.
Commit 541940b differs from 2ee57aa only in the wording of
``signoff/pending``.

A first release run of 4656e20 failed the top's electrical check on the test
mode net's slew, and its figures were not recorded (the record Release 3.0
respin, run 13).

Release 3.1
-----------

Release 3.1 keeps release 3.0's RTL, outline, pins and partition layout. The
clock script builds the ``scan_clk`` way to the dfi_clk mux from clock
buffers, the partition's timing views keep their derates, and the top's flow
takes the port budgets at each corner (the record Release 3.1 closure). From
a clean checkout of 98c6ccc, with ``build/`` empty, ``make signoff
THREADS=14 SIGNOFF_FLAGS=--record`` built both levels to GDS and gave
SIGNOFF PASS on the partition (27 checks) and the top (29 checks, the margin
goals among them), in 41 minutes. The partition's DEF and LEF came out byte
for byte release 2.1's, and its GDS apart from the time stamps of its
records. Both measurements that release 3.0 missed passed, but ``make
check-handoff`` failed on one input's hold arc in the top's view, which
``signoff/pending`` lists, so release 3.1 is not signed off. Commit afb9a67
adds the figures that the run recorded in ``signoff.csv``, and ``signoff run
--release`` then ran at afb9a67 on both configurations (SIGNOFF PASS, 28
checks on the partition and 30 on the top). Excerpts: ``release31-chan.txt``
and ``release31-top.txt``. To rebuild it, check out
afb9a67 and run ``make signoff THREADS=14``, then ``signoff run --release``
on both configurations.

Release 3.2
-----------

Release 3.2 keeps release 3.0's RTL, outline, pins and partition layout. The
top is synthesized and laid out without full adders, whose arc from one
output to the other the timing-model writer does not credit, its views keep
the derates, ``make check-handoff`` compares every signal port, and the
top's hold repair pads only the ends that miss its margin (the record
Release 3.2 closure). From a clean checkout of 2454cbb, with ``build/``
empty, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` built both levels
to GDS and exited 0 in 36 minutes: SIGNOFF PASS on the partition (27 checks)
and the top (29 checks, the margin goals among them), and every project
measurement passed, ``make check-handoff`` on all 63,603 figures among them.
``signoff/pending`` is empty. The partition's DEF, LEF, netlist and timing
views came out byte for byte release 3.1's, which are release 2.1's, and the
top's LEF byte for byte release 2.0's. Commit 9f42a58 adds the figures that
the run recorded in ``signoff.csv``, and ``signoff run --release`` then ran
at 9f42a58 on both configurations (SIGNOFF PASS, 28 checks on the
partition and 30 on the top). Excerpts: ``release32-chan.txt`` and
``release32-top.txt``. To rebuild it, check out
9f42a58 and run ``make signoff THREADS=14``, then ``signoff run --release``
on both configurations.

Release 3.3
-----------

Release 3.3 is release 3.2 with ECO 3, whose patches stay in ``eco/eco3``
while ``rtl/`` and ``tb/`` keep release 3.2's sources (the record ECO 3).
From a clean checkout of 435b91a, with ``build/`` empty, ``make signoff
SIGNOFF_ECO=eco3 THREADS=14 SIGNOFF_FLAGS=--record`` rebuilt release 3.2,
applied ECO 3 to its final partition and exited 0 in 74 minutes:
SIGNOFF PASS on ``lanecodec_chan`` (27 checks), ``lanecodec``
(29), ``lanecodec_chan_eco3`` (28) and ``lanecodec_eco3``
(30), and every project measurement passed on both releases' levels.
``signoff/pending`` is empty. Commit db40c5b adds the recorded figures,
and ``signoff run --release`` then ran at db40c5b on both ECO
configurations (SIGNOFF PASS, 29 checks on the partition and 31 on the top;
excerpts: ``release33-chan.txt`` and ``release33-top.txt``).
To rebuild it, check out db40c5b and run ``make signoff SIGNOFF_ECO=eco3
THREADS=14``, then ``signoff run --release`` on ``lanecodec_chan_eco3`` and
``lanecodec_eco3``.

Release 3.2 still rebuilds: the same run built it from this commit's
sources and flow, which differ from 9f42a58's by the layout tool's own
options moved behind hooks, and its partition's DEF, LEF, netlist,
parasitics and timing views and its top's DEF came out byte for byte those
of release 3.2's release run, with every measurement passing and SIGNOFF
PASS on both of its configurations.

Release 4.0
-----------

Release 4.0 folds ECO 3 into ``rtl/`` and lays both levels out again (the
record Release 4.0 closure). From a clean checkout of f57aeb6, with
``build/`` empty, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` built
both levels to GDS and exited 0 in 40 minutes: SIGNOFF PASS on
``lanecodec_chan`` (27 checks) and ``lanecodec`` (29), and every project
measurement passed. ``signoff/pending`` is empty. Commit d8cc257 adds the
recorded figures, and ``signoff run --release`` then ran at d8cc257 on both
configurations (SIGNOFF PASS, 28 checks on the partition and 30 on the top; excerpts: ``release40-chan.txt`` and
``release40-top.txt``). To rebuild it, check out d8cc257 and run ``make
signoff THREADS=14``, then ``signoff run --release`` on both configurations.

Release 3.3 is not rebuilt from release 4.0's commit: its ECO's patches no
longer apply to the folded sources, so it rebuilds only from db40c5b, as
above.

Recorded figures
----------------

``signoff.csv`` is written by the sign-off command, whose ``--record`` run
(``make signoff SIGNOFF_FLAGS=--record``) replaces the rows of each
configuration it runs, and its record check compares every later run with
it. The file therefore keeps sign-off's own format, with no line of ours in
it, and this table names the run behind each configuration's rows:

======================== ==================================================== ===========
rows                     run                                                  recorded at
======================== ==================================================== ===========
``lanecodec_chan``       release run of release 4.0                           d8cc257
``lanecodec``            the same run                                         d8cc257
``lanecodec_chan_eco3``  release run of release 3.3, its partition            db40c5b
``lanecodec_eco3``       the same run, release 3.3's top                      db40c5b
======================== ==================================================== ===========

Release 1.1's rows for the ECO'd top (``lanecodec_eco1``) are kept at
8303607, and release 2.1's (``lanecodec_eco2``) at 340e9f9; neither is in
the file any more. Release 3.2's own rows are kept at db40c5b.
