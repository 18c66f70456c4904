Engineering changes
===================

Release 1.0 of Ukulele-LaneCodec is frozen, so that make can still rebuild
its databases from ``rtl/``, ``tb/``, ``design.json``, the constraints and
the flow. A change after the release is carried in ``eco/`` as unified diffs
against those sources, one folder for each ECO. ``make eco-source`` copies
``rtl/``, ``tb/`` and ``design.json`` to ``build/eco1/src`` and applies the
ECO's patches to the copy in name order (``scripts/eco_source.py``). A patch
that does not apply cleanly, or that touches a file outside the copy, stops
the step. The copy's ``design.json`` names the copy's own files, so the
sign-off command and the simulator read the patched design while the
release stays as it was. ``eco.mk`` holds the ECO's targets.

ECO 1: RETRY_LIMIT resets to 8
------------------------------

ECO 1 makes release 1.1. The scheduler's start-up programs no RETRY_LIMIT,
and the system's write-retry policy takes a channel out of service only after
eight failed sends of one burst in a row. RETRY_LIMIT (address 0x02) therefore
resets to 8 in every channel after ``dfi_rst_n``, where release 1.0 had 4.
Its range of 1 to 15, the packet that sets it and everything else stay as
they are.

==================  ============================================================
patch               what it changes
==================  ============================================================
``rtl.patch``       ``cfg_dec`` loads 8 into ``retry_limit`` at reset
``bench.patch``     the reference model, one bench run and the new run
                    ``test=retry_limit_reset`` in ``tb/`` and ``design.json``
==================  ============================================================

The bench patch changes the model and the bench as follows:

* ``RETRY_LIMIT_RESET`` is 8 in ``lanecodec_ref_pkg``.
* The model took a RETRY_LIMIT packet in its own cycle, so a failure seen in
  that cycle met the new limit. The Ukulele-LaneCodec interface (section
  Registers) and the RTL apply it from the cycle after the packet, and the
  model now does the same. No run of release 1.0 reached the difference,
  because its packets in a failure cycle never changed the outcome of that
  failure. The new run does reach it, and fails with the old model.
* ``write_errors_max`` waited a fixed quarter of the run for channel 3's
  stuck burst to fault. At ERR_LATENCY 48 each failure takes 55 cycles, so
  the eighth comes after that quarter, and the run now waits for the fault
  up to 8 times (ERR_LATENCY + 8) cycles more.
* ``tb/README.rst`` stays release 1.0's, so its table of runs does not list
  the new run. This section describes it instead.

The new run
~~~~~~~~~~~

``+test=retry_limit_reset +seed=12`` is the twelfth run of the copy's
``design.json``. In each round, every channel writes one burst, and the
device flags each send of that burst until ``sch_fault`` rises. A round ends
with ``dfi_rst_n``. The bench watches the burst at the ports alone: its
symbols on ``phy_tx``, its tag on ``sch_wrp``, the flag on ``phy_err`` and
``sch_fault``. It counts failures as flags in the cycle ERR_LATENCY after a
send, and on every channel it checks that

* ``sch_fault`` rises exactly 2 cycles after the flag of the failure that
  reaches the expected limit, and never before it,
* the burst was sent as many times as that limit, and offered on ``sch_wrp``
  one time fewer.

The rounds follow the power-up reset:

=========  ==================================================================
round      RETRY_LIMIT packet, and the failure at which the fault must come
=========  ==================================================================
0          none since the power-up reset: failure 8, after seven replays
1, 3,      one value per channel, so that the four rounds send every value
5, 7       from 0 to 15 once (see below)
2, 4,      none since the ``dfi_rst_n`` that ended the round before, which
6, 8       had set a value other than 8: failure 8. Rounds 4 and 8 first
           send a LANE_OFFSET packet and ERR_LATENCY 1 or 48
=========  ==================================================================

In the packet rounds, 0 and 1 are sent before the burst. Value 0 is out of
range and leaves 8, and value 1 faults at the first failure with no replay.
The even values 2 to 6 are sent in the flag cycle just before failure n =
value, so the fault comes at that failure only if the new limit holds from
the next cycle. The odd values 3 to 7 are sent in the cycle in which failure
n = value is seen, where the old limit of 8 still applies, so the fault comes
one failure later. Values 8 to 15 are sent before the second failure and
fault at failure value, which shows a limit above the reset value. Each
round prints one line for each channel, for example::

    retry round 1 channel 3: RETRY_LIMIT 3 in the cycle of failure 3, sch_fault after failure 4, expected after 4

The run takes about 0.2 s in Verilator and 0.5 s in the simulator, and the
twelve runs take about 2 s together, against the budget of 40 s.

Failing case
~~~~~~~~~~~~

``make test-eco-cases`` runs the patched bench in the simulator on release
1.0's RTL (``rtl/`` with the copy's ``tb/``). Each case in
``tests/cases/eco1_*`` names a run of the copy's ``design.json`` in
``run.txt``, which must fail there and print the line in ``expected.txt``.
The case ``eco1_release_rtl`` expects the new run's own check, not the
model's, to fail first:

.. code-block:: text

    PASS eco1_release_rtl (fails with: ERROR cycle 127 channel 0: retry limit: sch_fault rose after 4 failures of burst 7e0000, expected after 8)
    1 passed, 0 failed

The script fails when the copy is missing, when the run is not in the copy's
``design.json``, when the run passes, or when it fails otherwise. It was seen
to fail on a run that passed (the patched RTL in place of release 1.0's) and
on a wrong expected line. ``make ci`` runs the target.

Results
~~~~~~~

``make eco-source`` and ``make function-lanecodec_eco1`` ran on the sources
of commit 3d6ced0, with the sign-off command on 4 cores (about 15 minutes).
``make function-lanecodec``, release 1.0's bench on release 1.0's RTL, ran
from commit 8ceef04, whose release sources are the same, for comparison
(about 10 minutes). Both verdicts are
``SIGNOFF PARTIAL``, as for every ``--only`` run, with every check passed:

==========  ===================================  =====================================
check       release 1.0                          ECO 1
==========  ===================================  =====================================
lock        pass, 2 of 2 items                   pass, 1 of 1 item
design      pass, 14 of 14 items                 pass, 14 of 14 items
bench       pass, 11 runs (19 of 19 items)       pass, 12 runs (20 of 20 items)
coverage    lines 100% (437 of 437), branches    lines 100% (437 of 437), branches
            100% (174 of 174)                    100% (174 of 174)
mutants     30 of 30, control 19 of 20           30 of 30, control 19 of 20
==========  ===================================  =====================================

In both runs one more mutant of each draw was replaced as proved equivalent.

The control survivor is release 1.0's: ``~need_req`` stuck at 1 in
``cfg_dec`` (``ack_fell`` of channel 1). ``make prove-need-req`` proved it
equivalent at the top's ports on release 1.0's RTL. The ECO touches only the
reset value of ``retry_limit``, which is outside that logic, but the proof
was not run again on the patched RTL. ``mutants.csv`` gives the new run as
the catching run of four mutants, among them the RETRY_LIMIT address compare
of channel 0 stuck at 0, so that no packet is taken there.

The draw holds no mutant of the new reset value. We therefore ran the new
run by hand on edited copies of the patched ``cfg_dec``, and every copy
failed it:

===============================================  =========================================
edit                                             first failure
===============================================  =========================================
reset value 9, 10 or 12                          ``sch_fault`` low after failure 8
reset value 0                                    ``sch_fault`` rose after 1 failure
no reset of ``retry_limit``                      ``sch_fault`` unknown (X) in the simulator
8 restored at reset only before any packet       ``sch_fault`` rose after 1 failure, round 2
packet takes effect a cycle late                 ``sch_fault`` low after failure 2, round 1
packet takes effect in its own cycle             ``sch_fault`` rose after 3 failures,
                                                 expected 4
===============================================  =========================================

These copies are not kept as cases.

Not covered
~~~~~~~~~~~

* The Ukulele-LaneCodec interface (section Registers) still gives 4 as the
  reset value. The ECO's patches reach only ``rtl/``, ``tb/`` and
  ``design.json``, so the documents of release 1.1 need their own change.
* ``make random-start`` and ``make xcheck`` run release 1.0's bench and RTL.
  Neither runs the patched bench.
* The bench's device drives the flags from the model's view of which sends
  are recorded. The checks of the new run read only the ports.
