Engineering changes
===================

An ECO changes a released top after its layout is done, without building
the top again from synthesis. The release's RTL, bench and flow stay as
they were, so that make still rebuilds its databases, and the change is
carried as unified diffs against ``rtl/``, ``tb/`` and ``design.json`` in a
folder ``eco/NAME``. The ECO stage in ``eco.mk`` applies them to a copy,
synthesizes the patched top and edits the release's routed top to match.
ECO 1 (RETRY_LIMIT resets to 8) was carried this way in release 1.1 and was
folded into the sources for release 2.0, and its record is kept in
``runs/eco1.rst``. ECO 2 (a RETRY_LIMIT of 0 turns the limit off) is the
first metal-only ECO. It makes release 2.1 from release 2.0, and its record
is ``runs/eco2.rst``. Release 3.0 folds ECO 2 into the sources, so its
patches no longer apply to ``rtl/`` and ``tb/``. The folder stays as the
record of the change, its mapping and the spares it used, and release 2.1 is
rebuilt from its own commit (``runs/releases.rst``). ECO 3 (the CRC-8
starts at 0xFF) is the first metal-only ECO in the partition and makes
release 3.3 from release 3.2 (``runs/eco3.rst``). Release 4.0 folds it into
the sources and lays both levels out again, so ``eco/eco3`` and the
configurations ``signoff/lanecodec_chan_eco3.toml`` and
``signoff/lanecodec_eco3.toml`` run only at release 3.3's commit db40c5b,
with ``make signoff SIGNOFF_ECO=eco3``. The metal-only stage's cases run on
the checkout's placed top and partition, so the next metal-only change
starts from release 4.0.

How the stage runs
------------------

``make eco-source`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/NAME/src`` and applies the ECO's patches to the copy in name order
(``scripts/eco_source.py``). A patch that does not apply cleanly, or that
touches a file outside the copy, stops the step. The copy's
``design.json`` names the copy's own files, so the sign-off command and the
simulator read the patched design.

``make eco-layout`` then runs a second make in ECO mode with
``BUILD=build/NAME``. It synthesizes the patched top with the release's
script and constraints and runs the functional ECO in place of the stages
up to ``5_3_eco``:

#. The cone step (``scripts/eco_cones.py``) simulates the release's netlist
   and the patched one on the same random values of their start points,
   finds the registers whose next state differs, and cuts each patched cone
   where a net computes the same function as a net that the layout already
   has. A cut stands only where every value of its start points gives the
   same result. The step fails when no register's next state differs.
#. ``flow/functional_eco.tcl`` adds the new gates to the release's database,
   sweeps the gates that feed nothing any more, places the new cells with
   every other cell locked and routes only the nets whose pins changed.

The fill, GDS, hand-off and view steps follow as in the release. The
partition is the release's own, through the link
``build/NAME/lanecodec_chan``, and make takes its files as they stand.

Metal-only ECOs
---------------

From release 2.0 on, both levels carry spare cells (the plan, section Spare
cells), and a change that the spares can make is made in metal only. An ECO
is metal-only when its folder holds a spare mapping, ``eco/NAME/spares.txt``.
The stage then works on the release's final top and writes the ECO'd final
database itself, with every cell, the fill included, where the release had
it:

#. The cone step of ``scripts/spare_eco.py`` simulates the release's
   hand-off netlist and the patched top's synthesized netlist on the same
   values of their start points. Besides uniform random values it uses six
   rounds of values shaped like packet fields, in which each byte of a bus
   is all zeros, all ones, a small number or random, because uniform values
   almost never form a configuration packet's address. Every register whose
   next value differs in any round belongs to a changed cone.
#. Each change of the mapping names the registers it covers and the kind of
   edit. A ``tie`` edit drops a term: a pin is tied to a constant. A ``term``
   edit adds one: a pin's net is combined with a term of register bits
   through a small network of spare kinds, an ``or`` network and an ``and``
   network, one for each polarity. The step tries the edit on every pin of
   the registers' old cones, up to eight gates deep, on every pin group of a
   gate that shares a net, and on whole nets. An edit stands only where it
   makes each of its registers equal to the patched netlist and leaves every
   other sink as it was, in every round. Where no single edit covers all the
   registers of a change, one edit per register is taken, and the
   combination is checked again. Every changed register must be covered by a
   change. The step fails on a spare kind that the clusters lack, on a spare
   named in the mapping that is already used, and where no edit stands.
#. ``flow/metal_eco.tcl`` loads the release's final top with both modes at
   all three corners on extracted wires. For each change it takes the plan
   with the most setup slack at its pins. Each cell of a network takes the
   nearest free spare of its kind, by the Manhattan wire from the spare to
   the pins it joins, and only if about 20 ps for the gate plus the plan's
   wire cost (0.93 ps/um behind an x1 output, 0.52 ps/um behind an x2) fits
   the slack with the 9 ps setup margin left over. Otherwise the next spare
   is tried. A network cell fed only by the term's bits is shared between the
   edits of a change. A tie edit joins the pins to the nearest TIELO's net,
   or to a free TIEHI, and stops where that tie is over 20 um away. Each
   mapping line also gives how far the registers around the spare would be
   from the next spare of its kind, which is what the change costs the next
   ECO there.
#. The edits change connectivity only. Each used spare's inputs are cut from
   their tie and joined to their nets, its output gets a new net, and the
   edited pins move onto it. The stage then compares every cell's master,
   place, orientation and status with the release's and stops on any
   difference. Only the nets that gained or lost a pin lose their wires and
   are routed again, by incremental global routing and the detailed router
   on the top's signal layers (M2 to M7). M8, V8 and M9 are not touched.
#. The stage writes ``final.odb`` and ``final.def``, the mapping (one line
   per spare) in ``eco/mapping.txt``, the routed nets in ``eco/nets.txt``
   and every spare used so far in ``eco/used_spares.txt``. It then times the
   routed result on extracted wires, prints each rerouted net's length and
   its worst setup and hold slack, and stops where any scene's worst slack
   falls under the setup or hold margin, or under the release's where that
   was already lower.

The GDS, hand-off and view steps follow as in the release. The list of used
spares goes into the ECO's folder (``eco/NAME/used_spares.txt``, copied from
the build), because the next ECO of the release reads it through
``ECO_USED_SPARES`` and the spare-reach measurement leaves those spares out.

The release's database is named by two settings:

======================  ===================================================  ===========
setting                 meaning                                              default
======================  ===================================================  ===========
``ECO_NAME``            the folder under ``eco/`` that holds the patches     empty
``ECO_RELEASE_BUILD``   the build folder of the release                      ``build``
``ECO_RELEASE_STAGE``   the stage of the release's top that the ECO edits    ``final``
======================  ===================================================  ===========

The top's netlist at ``final`` is the hand-off netlist ``final.v``. At any
other stage it is written from that stage's database. The stage must be
routed (``5_3_eco`` or ``final``), because the ECO routes only what it
touched. A release in this checkout's build is brought up to date before the
ECO. A release in another folder is taken as it stands and must be complete
up to its hand-off views. Every ECO target fails with a message when
``ECO_NAME`` is empty.

======================  ==============================================================
target                  what it does
======================  ==============================================================
``eco-source``          the patched copy under ``build/NAME/src``
``eco-function``        the sign-off command's function checks of the patched design
``eco-layout``          the ECO'd top, its GDS and its views in ``build/NAME``
``check-eco-lef``       the ECO'd top's LEF against the release's, by pins and outline,
                        and for a partition's ECO the partition's LEF byte for byte
``check-eco-function``  a metal-only ECO's hand-off netlist against the patched
                        synthesis: no register may differ
``check-eco-top``       a partition's ECO: the top's DEF byte for byte the release's
``check-eco-supply``    a partition's ECO: its special nets byte for byte the release's
``eco-measure``         the project's measurements on the ECO'd levels, each logged to
                        ``build/signoff/NAME-TARGET.log``
======================  ==============================================================

``check-eco-lef`` runs ``scripts/lef_pins.py`` on both LEF files. The
script lists the outline and every pin's direction, use, layers and
rectangles, and fails on any line that differs.

The stage was tried once after the fold, with a patch that sets the reset
value of RETRY_LIMIT back to 4, against release 1.1's ECO'd top in another
build folder. The cone step found the 8 retry-limit registers, with 16 new
cells and 16 dead ones, and the layout step ended at +5.8 ps of setup at SS
in the flow's own timing, after eleven new cells took LVT and three of
those SLVT. The
release's databases were left as they were. That layout was not signed off.

ECO 2
-----

ECO 2 lets a RETRY_LIMIT of 0 turn the retry limit off (the interface,
section Registers). ``eco/eco2/rtl.patch`` drops the range check of the
packet in ``wr_in`` and gates ``limit_hit`` in ``replay`` with a non-zero
limit. ``eco/eco2/bench.patch`` changes the reference model and puts the run
``test=retry_limit_off`` in place of ``retry_limit_reset``, whose rounds it
keeps, because the sign-off command takes at most twelve runs.
``make test-retry-off-cases`` (in CI) shows that run failing on release
2.0's RTL.

The mapping ``eco/eco2/spares.txt`` has two changes for each channel:

============= =================================== =====================================
change        registers                           edit
============= =================================== =====================================
``take{c}``   the four ``retry_limit`` bits       a tie: the packet's range term is
                                                  dropped
``off{c}``    ``sch_fault`` and                   the term "RETRY_LIMIT is 0" ORed into
              ``replay_active``                   the failure term, by two AND2x2 and
                                                  an AO21x1
============= =================================== =====================================

The term is the AND of the four bits' QN outputs. A cluster has no gate of
more than two ANDed inputs, so two AND2x2 and the AO21x1 that ORs their AND
into the pin's net are the fewest cells for it. In channels 0 to 2 one pin
takes the whole change. In channel 3 synthesis split the failure term of the
two registers onto two nets, so that channel takes a second AO21x1, and the
two AND2x2 serve both. That is 13 spares and four ties. The record is
``runs/eco2.rst``, and ``eco/eco2/used_spares.txt`` is the list of spares
that release 2.1 has used, copied from the stage's
``build/eco2/lanecodec/eco/used_spares.txt``.

ECO 3
-----

ECO 3 makes the CRC-8 start at 0xFF instead of zero, on the transmit side
and in the receive check (the plan, section CRC). It is the first change
inside the partition since its layout was frozen in release 2.1, and makes
release 3.3 from release 3.2. ``eco/eco3/rtl.patch`` gives ``tx_crc`` the
start's share of the CRC, a constant XORed onto each bit's tree, which
``rx_crc`` shares. ``eco/eco3/bench.patch`` changes the reference model,
puts the run ``test=crc_start`` in place of ``read_errors``, whose rounds it
keeps, in both design files, and adds the start's checks to the partition's
own bench (``tb/README.rst`` in the patch). ``make test-crc-start-cases``
(in CI) shows both benches failing with the CRC started at zero.

The frame length is fixed, so the new CRC is the old one XOR 0xF5, and six
of the eight bits invert on each side. No register is added. The change is
made in metal on release 3.2's final partition, which is placed four times,
so one layout carries it to every channel, and the top keeps release 3.2's
layout byte for byte.

The mapping ``eco/eco3/spares.txt`` names the partition with a ``level``
line and has seven changes, each an ``invert`` edit through one spare
INVx2:

============= ==================================== =====================================
change        registers                            edit
============= ==================================== =====================================
``txcrc{b}``  ``u_tx_map.group0_crc[b]`` for b in  the inverse of one pin of the bit's
              0, 2, 4, 5, 6 and 7, one change each CRC tree, found by the cone step where
                                                   it changes no other register
``rxcrc``     the six ``buffer_mem[257]`` entries  the received CRC's bits 0, 2, 4, 5, 6
              (the CRC error flag)                 and 7 inverted at every load of the
                                                   frame register's QN but its scan chain
============= ==================================== =====================================

A change that names its pins with ``at`` lines takes exactly those pins, and
its edits stand only together. An input pin is edited alone, an output pin
at every load of its net but the scan inputs. Without ``at`` the cone step
tries every pin of the register's cone as for the other edits, and the
layout step takes the plan with the most setup slack. A plan whose pins an
earlier change has moved, or whose net it has edited, no longer stands.
The receive change names its pins because no single inversion fixes the
error flag: it is the OR of eight compares, and six of them must turn at
once. The transmit changes name none, because at the D pins the trees' last
full adder had to drive the wire to the spare, which cost up to 117 ps
(``runs/eco3.rst``).

How a partition's ECO runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``level lanecodec_chan`` line in the mapping makes the partition the
ECO's level. In ECO mode the patched partition is synthesized from the copy,
the cone and layout steps run on the release's final partition as they do
on a top, and the partition's GDS, hand-off files and views are written
again from the ECO'd database by the release's own rules. Its LEF must come
out byte for byte as the release's. The view shows the top the exact shapes
on M4 and M5 outside its closed area (the channel and the margins at the
pins), so the layout step stops when a changed net has a shape there.
Blocking those areas for the router instead shorted every held port wire
in them.

The top is the release's: its synthesized and hand-off netlists, database,
DEF, parasitics and constraints are copied from the release's build. Its GDS
is merged again with the ECO'd partition, and its views are written again
over the partition's new views, so ``check-handoff`` times them.

The measurements of ``eco-measure`` for a partition's ECO are those of a
top's ECO, with ``check-eco-top`` (the top's DEF byte for byte the
release's) in place of ``check-eco-partition``, and ``check-eco-supply``
(the partition's special nets, M5's straps among them, byte for byte the
release's), since M5 also carries signals and sign-off's ``[frozen]`` can't
hold its straps apart. ``check-eco-function`` simulates the ECO'd hand-off
netlist against the patched synthesis on the cone step's rounds of values
and fails where any register differs. ``check-eco-lef`` compares the
partition's LEF byte for byte and the top's by pins and outline.

``make test-spare-eco-chan-cases`` (in CI) runs the partition's own cases on
the placed partition: the cone step must fail on
``tests/cases/spare_eco_points_wrong``, whose receive change inverts bit 1 in
place of bit 0, the netlist check must pass on the partition's own
synthesis and fail on one patched to start the CRC at zero
(``tests/cases/crc_start_zero/crc_zero.patch``, since ECO 3's own patches no
longer apply), and the view-area check must name a
wire drawn in the pin margin and pass one drawn in the middle. The top's
cases cover the rest of the stage.

Setting up the next ECO
-----------------------

#. Make the change in a work tree, then write it as unified diffs against
   the release into ``eco/NAME/``, for example ``rtl.patch`` for the RTL and
   ``bench.patch`` for the bench, the model and ``design.json``'s runs. Keep
   a bench run that fails on the release's RTL and passes on the patched
   copy. When the ECO is folded into the sources, a case in ``tests/cases``
   keeps that failure, as the ``retry_limit_*`` cases do for ECO 1.
#. Write ``signoff/lanecodec_NAME.toml`` as a copy of the top's
   configuration with ``design = "build/NAME/src/design.json"`` and the
   ``[files]`` of ``build/NAME/lanecodec``. Its ``[frozen]`` table starts
   from the release's ``final.def`` and keeps the ports, pins, pin order,
   outline, clock tree, placement and the M8 and M9 supply mesh, with the
   removed gates as its only exceptions and the reason for them. Its goals
   bound ``cells_added``, ``cells_removed``, ``cells_resized``,
   ``cells_moved`` and ``nets_rerouted`` with the figures of the cone step
   (``build/NAME/lanecodec/eco/cones.txt``).
#. Run ``make eco-function ECO_NAME=NAME``, then ``make eco-layout`` and
   ``make eco-measure`` with the same setting, and ``signoff run`` on the
   new configuration. Set ``ECO_RELEASE_BUILD`` and ``ECO_RELEASE_STAGE``
   when the release's database is not this checkout's final top.
#. For a metal-only change, write ``eco/NAME/spares.txt`` with a change per
   group of registers, and set ``ECO_USED_SPARES`` to the list of the spares
   that earlier ECOs of the release used (``eco/eco2/used_spares.txt`` for
   release 2.1). Its ``[frozen]`` table then keeps ``base_layers`` and
   ``placement`` too, with no exception, and its goals hold every cell
   count at 0 and ``nets_rerouted`` at the count in ``eco/nets.txt``.
#. Set ``SIGNOFF_ECO`` to the ECO, so that ``make signoff`` applies it to the
   release it builds and signs it off with its configuration and
   ``eco-measure``.

Cases
-----

``make test-eco-layout-cases`` runs in CI on the placed top. The cone step
must fail with "no register's next state differs" on the top's own
``synth.v`` against the scan netlist of ``3_place.odb`` and its DEF.
``make check-lef-release``, which runs in ``make signoff``, compares the
top's hand-off LEF with ``tests/reference/lanecodec_lef_pins_1.1.txt``, the
listing of release 1.1's hand-off LEF. The case gives the check that listing
with ``dfi_clk`` moved by one grid step (0.001 um), and the check must fail
on that pin alone. The listing itself must pass.

The same target runs the adder case, which needs no layout. In
``tests/cases/eco_full_adder`` two registers are fed from gates of their
own, and the patched netlist feeds both from one FAx1, the sum (SN) into one
and the carry (CON) into the other. The cone step must add one adder that
drives both new nets. ``tests/cases/eco_output_nets.tcl`` then reads the
patch that it wrote and asks ``eco_output_nets`` (``flow/lib.tcl``) for each
new cell's nets, as the functional ECO does before it times a new cell for
the faster flavor. The lookup must return the adder's two nets, and must
stop on an adder with only its inputs connected. The case was seen to fail
with the lookup that took every output as Y (``key "Y" not known in
dictionary``) and with the cone step that added one adder for each output.

``make test-spare-eco-cases`` also runs in CI on the placed top, whose
spares are all free. The mapping step must fail on
``tests/cases/spare_eco_kind_missing``, which asks for an AND3x1, and on
``spare_eco_spare_used``, which names ``spare_11_AND2x2_0`` while a list of
used spares holds it. The layout step, given no change of its own, must stop
with "not a metal-only change" when ``spare_eco_cell_added`` places a buffer
and when ``spare_eco_cell_moved`` moves ``spare_11_AO21x1_0`` by one site.
