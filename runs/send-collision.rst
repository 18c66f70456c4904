Replay controller: send_collision before the reset
==================================================

The replay controller checks that a normal write and a replay notice never
reach the send stage in one cycle (``send_collision``). The sign-off bench
starts every flop at 0 and never saw it fire. Run from random start states of
``lanecodec`` (``make random-start``), the workload failed from seed 1 and
passed from seeds 2 to 6::

    run workload, seed 1, dfi_clk 1000 ps, rx_clk 1000 1000 1000 1000 ps
    ERROR: rtl/top/replay.sv:245: [ProcAssertFail] immediate assertion failed
           Time: 500  Scope: lanecodec_tb.dut.u_replay2.send_collision
    ...
    BENCH PASS

The bench itself passes. Only the check fails, at the first ``dfi_clk`` edge.
Every other run of ``design.json`` fails the same way from seed 1, because
the start state is drawn from the seed alone.

Cause
-----

The check was guarded by the replay controller's ``rst_n``, which is the end
of the top's reset pipeline (two synchronizer flops and two pipeline flops).
From a random start those flops can hold ones, so ``rst_n`` reads high for the
first cycles even though ``dfi_rst_n`` is asserted from time 0. A probe of the
first edges from seed 1 showed ``rst_n`` high at the first two edges and low
from the third, with ``in_normal`` and ``sch_wrp_valid`` both high in channel
2 at the first edge. Those are start values that no reset has cleared yet, so
this is a fault of the check and not of the design. Once ``rst_n`` has been
low for one cycle, both registers are cleared.

Fix
---

The check now waits for the first cycle in which ``rst_n`` is low. A flag,
``reset_seen``, starts at 0 and is set in that cycle, and the check passes
while it is 0. The flag is set only in the action of an assertion
(``reset_mark``), so synthesis and the mutation tool's reader, which both drop
assertions, never see it, and the random start leaves it at its start value
because no flop holds it. ``make synth-lanecodec`` gave a ``synth.v``
identical to the one before the edit (compared byte for byte), with one new
warning that ``reset_seen`` has a start value. The check still acts after the
reset: a probe copy that asserts on ``in_normal`` alone fails at the first
write of the workload, 48 cycles in.

The first form of the fix switched the check off with ``$assertoff`` at time
0 and on with ``$asserton``. The simulators took it, but the sign-off
command's mutants check reads the RTL with a reader that refuses those tasks,
so it failed there and was replaced.

=====================  ====================  ====================
run                    before (frozen RTL)   after
=====================  ====================  ====================
workload, seed 1       fails, first edge     passes
workload, seeds 2-6    pass                  pass
other 10 runs, seed 1  fail, first edge      pass
sign-off bench         19 of 19 items        19 of 19 items
synthesized top        ``synth.v``           the same file
=====================  ====================  ====================

The random-start runs stay in CI through ``make random-start``, with a case
(``random_start_unguarded``) that starts the flag at 1 and must fail from
seed 1. The sign-off bench runs in Verilator from zeros and can't show this
failure. With Verilator's random initial values (``+verilator+rand+reset+2``)
the workload passed from 40 seeds, with ``sch_wrp_valid`` at 0 at the first
edge in every one of them, so the runs are kept in the list of
``make random-start`` and not in ``design.json``.

Not checked: random starts of the bench's own variables, and seeds other than
1 to 6 for the runs other than the workload.

History
-------

The ``$assertoff`` form landed once and was taken back out, since CI's
mutation check failed on it (its reader of the RTL reports ``unsupported
system task``, even with assertions ignored). For that time the replay
controller was back at the frozen RTL and ``make random-start`` stayed outside
CI with seed 1 as a known miss. The flag form above replaces both.
