Flat timing: drivers without parasitics and the lane-offset bound
=================================================================

Flat timing links the top's routed netlist with four copies of the
partition's, reads the top's SPEF and the partition's SPEF once for each copy
(``u_chan0`` to ``u_chan3``), and then reads the top's constraints with the
file of crossings that only the flat design needs. On the release 1.0 build
(design of commit e9184a8, both levels at ``final``) its report passed but
carried two loose ends::

    Views: lanecodec at final (extracted parasitics), lanecodec_chan at final
    (extracted parasitics); clocks propagated; 4 partition copies; 1044 drivers
    without parasitics.
    Constraint note (func): [WARNING STA-3440] .../lanecodec.crossings.sdc line 26,
    set_max_delay: no path can end at 'u_chan0/cfg_lane_offset[39]' or at 159 more
    of the list.

We ran the same measurement again from the release databases, with the
scripts below, and settled both. The views written again from those
databases are byte for byte the ones of the release build.

Drivers without parasitics
--------------------------

Every one of the 1044 drivers drives a net without a load. Such a net has
no wire in the layout, so extraction has nothing to write for it and the
SPEF has no entry. The databases agree: the partition has 255 signal nets
with fewer than two terminals and the top has 4, and none of them has a
wire. The other 20 drivers have no net at all.

======= ======================== ======= ==========================================
level   driver                   drivers nets
======= ======================== ======= ==========================================
top     ``FAx1`` ``CON`` (R, L)  12      4 with a one-pin net, 8 unconnected
u_chan* ``FAx1`` ``CON`` (R, L,  257     254 with a one-pin net, 3 unconnected, in
        SL)                      each    each copy
u_chan* ``TIELOx1`` ``L``        1 each  ``_16701_`` of ``_29010_``, a spare tie
                                         cell
======= ======================== ======= ==========================================

``CON`` is the full adder's inverted carry out, and synthesis used these
cells for their sum alone. The pins still lie on timed paths, because the
cell's sum ``SN`` is timed from ``CON`` inside the cell. At SS, 270
endpoints have a path through one of them: in ``u_tx_map``, ``u_rx_demap``
and ``u_rx_eb`` of each partition, and at the top in the read FIFO counters
of ``u_rd_out*`` and two flops of ``u_replay3``. The worst of these paths has
+21.6 ps of setup (``sch_rd2_ready`` to ``u_rd_out2.fifo_count[1]``) and
+107.5 ps of hold in func. The timer takes each such pin at zero wire
load, which is what the layout has, so parasitics could add nothing there
and the flat figures hold as they are. Nothing was annotated.

The flat session now sorts every driver that the timer lists without
parasitics. One whose net reaches no load is counted by level and cell pin
in the report. Any other, or one with parasitics in part, is named and
fails flat timing and the clock-tree report, and so does a count that the
listing doesn't match. The case ``measure_flat_driver_loaded`` holds the SS
record of a session whose partition SPEF had lost the net ``_08705_``,
which has a load. That session listed ``u_chan0/_21937_/Y`` to
``u_chan3/_21937_/Y`` and failed, and the case fails in the same way from
the record.

The lane-offset bound
---------------------

The top's constraints time each partition as one cell, so the lane-offset
bound (``set_max_delay 1000 -ignore_clock_latency``) and its hold cut end at
the partition's input pins ``u_chan*/cfg_lane_offset[*]``. In the flat view
those pins are hierarchical and no path ends there, so both exceptions
matched nothing. The paths themselves run from ``u_cfg_dec*`` on ``dfi_clk``
through those pins to the ``u_cfg_sync.lane_offset`` flops on ``rx_clk0`` to
``rx_clk3``, and the flat file's own bound on the partition's lane-offset
crossing, from ``dfi_clk`` through the same pins to ``rx_clk*``, already
gave them the same 1000 ps and no hold check. That is why the figures were
right in spite of the warnings.

The flat session now moves a partition's pin out of ``-from`` or ``-to`` of
an exception and into ``-through``, for pins given as objects or by name,
and leaves ``constraints/`` as they are. Each exception so moved is shown
in the report with the endpoints it reaches::

    mode exception      partition pins first pin                  endpoints
    func set_false_path 160            u_chan0/cfg_lane_offset[0] 160
    func set_max_delay  160            u_chan0/cfg_lane_offset[0] 160

Any warning on the constraints now fails flat timing and the clock-tree
report, and so does a moved exception that reaches no endpoint. The case
``measure_flat_exception_off_path`` adds a bound that ends at the
lane-offset flops' outputs and must fail.

Results
-------

The paths of every record (failing endpoints, boundary paths and hold
groups) are the same before and after at every corner, and so are the
tables of the report. The clock-tree report is also unchanged and passes.

====== ===== ============ =========== =========== ==========
corner mode  setup before setup after hold before hold after
====== ===== ============ =========== =========== ==========
SS     func  +8.2         +8.2        +4.3        +4.3
SS     shift +89.2        +89.2       +30.7       +30.7
TT     func  +110.2       +110.2      +3.6        +3.6
TT     shift +334.5       +334.5      +17.4       +17.4
FF     func  +143.8       +143.8      +4.3        +4.3
FF     shift +471.1       +471.1      +8.4        +8.4
====== ===== ============ =========== =========== ==========

All figures are worst slacks in ps, and no endpoint fails (TNS 0). The
release's own sign-off of the same build read +9.0 ps of setup and +2.6 ps
of hold at the top and +41.6 and +6.5 ps in the partition. Sign-off times
the top against the partition's timing model with its own extraction, so
its figures are not expected to equal the flat ones.

``make test-measure-cases`` passed all 10 cases, the two new ones included.

What went unchecked
-------------------

- The build under ``build/eco1`` wasn't measured. The scripts name no path
  or instance of release 1.0, so the same command runs there.
- The stage of each level is taken from the databases' times. In the copy
  of the release build every database has the same time, so make picked
  ``3_place`` for both levels. Our runs named ``final`` by hand
  (``MEASURE_STAGE_lanecodec=final MEASURE_STAGE_lanecodec_chan=final``). A
  build copied the same way would otherwise be timed at placement and
  pass, with only the report's view line showing it.
- Exceptions written with ``-rise_from``, ``-fall_to`` and the like are read
  unchanged, so one of them at a partition's pin would still match nothing.
  It would then fail the run on its warning rather than pass.
- A moved exception bounds the whole flat path through the pin, where the
  top's own session bounds only the top's share. For the lane-offset paths
  the flat file already set the same bound, so nothing changed here.
