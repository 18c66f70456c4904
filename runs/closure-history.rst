Closure history up to release 1.0
=================================

The record Closing the top gives the causes and fixes of the top's misses in
the whole sign-off of commit c6c93de. This record keeps what else closed after
the first sign-off of both levels, up to release 1.0 at commit c0779a2, as
the README listed it until release 1.1. Later changes are in the README.

What closed after the first sign-off
------------------------------------

Clock measurement
    The measurement holds dfi_clk's targets over the registers that dfi_clk
    clocks in the functional mode, in both modes. It shows scan_clk's skew in
    shift and the ``rx_cap`` shift lead as figures without a limit (the plan,
    section Clocks). ``signoff/pending`` is empty.

Hold by group
    ``make measure`` gives the worst flat hold at FF of each group of paths
    between the SRAMs, the partitions, the top and the PHY.

Repair margins
    The margins of the flow's timing repair after routing come from a
    comparison of the flow's timing with sign-off's at the worst endpoints of
    both levels (the record Flow timing against sign-off). They are 9 ps of
    setup and 5 ps of hold at the top, and 0 and 5 ps in the partition. The
    recording run of commit e9184a8 was the first with them.

Worst paths
    The top's worst paths are read in the record Worst paths of the routed
    top. A region for the configuration decoder was tried and dropped.

Verification
    The partition's own bench kills the ``confirmed`` survivor. The
    ``send_collision`` check waits for the first reset cycle, and
    ``make random-start`` is back in CI (the record Replay controller:
    send_collision before the reset). The plan, section Receive clock range,
    states the rx_clk range.

The ``~need_req`` survivor
    The equivalence tool gave no answer on this survivor of the top. A model
    checker then proved it equivalent at the top's ports under the
    interface's clock and reset rules (the record Configuration decoder: the
    ``~need_req`` survivor). Every other survivor of the first mutants run got
    a better test.

RTL freeze
----------

RTL freeze was declared at commit a4ce0c6. Up to release 1.0 only the guard
of the ``send_collision`` assertion changed in the RTL, and synthesis drops
it, so the synthesized top stayed byte for byte the same. ``design.json``
was not changed.

Release 1.0
-----------

The whole ``make signoff SIGNOFF_FLAGS=--record`` of commit e9184a8 wrote
``runs/signoff.csv``. It gave SIGNOFF PASS on the partition (27 checks) and on
the top (29 checks), with setup +9.0 ps and hold +2.6 ps at the top against
+3.3 and +6.1 ps before the derived margins. The release run of commit c0779a2
repeated it figure for figure with the release bars, under which the record
check compares every main figure with ``runs/signoff.csv`` (28 and 30 checks).
Excerpts of both runs' logs are kept beside this record.

The commits between c0779a2 and ECO 1 added the proof of the ``cfg_dec``
survivor (``make prove-need-req``) and the run records. They changed no
design, constraint, flow or sign-off file.
