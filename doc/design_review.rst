Design review
=============

The plan was reviewed before design work against the requirements and the
plan alone, and later in a second reading of the plan. Each row
below is a fault that a concrete case showed, the fix now in the specification,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A buffer slot is free only after a full round trip through both synchronizers, so a depth of 4 loses one burst in 5 or 6 at full rate.
     - serious
     - The write side never waits and the read side reads behind the synchronized write pointer. The least depth is derived as 5.
     - ``test=workload`` with rx_clk phase swept, and the goal bursts_per_kcycle of at least 1000
   * - R2
     - After a flag, bursts still in the pipeline leave recorded, their clean taps advance the acknowledge pointer past the write pointer, and the buffer reads full for ever.
     - serious
     - Every burst carries a record bit to the PHY. A failure clears the delay line and the bits of every burst in flight, a burst that enters after it is recorded, and a flag counts only at a recorded tap.
     - ``test=write_errors_min`` and ``test=write_errors_max`` (a flag in every cycle of the drain and of the replay), and the replay pipeline model
   * - R3
     - Lost reads reported with the next entry in 3 bits are dropped when no entry follows, and more than 7 overflow the field.
     - serious
     - Losses are reported in the cycle they are found, every burst is numbered, lost ones too, and reissues that find their port busy wait as a run.
     - ``test=backpressure``, which ends the stream during backpressure and checks that every sequence number ends exactly once
   * - R4
     - A one-side reset clears a Gray pointer in several bits at once, and the far side sees entries that are not there.
     - serious
     - Halt handshake run by the dfi_clk side. The receive side clears its pointer only on the request, and the read side holds its copy of the pointer at zero while halted.
     - ``test=resets_alone`` and ``test=resets_together``
   * - R5
     - A toggle handshake reset on one side only completes falsely, and the offsets are never loaded.
     - serious
     - The same halt handshake clears both toggles, and the top repeats the lane-offset handshake after either reset before it raises ready.
     - ``test=resets_alone`` with a lane-offset change in flight, and the alignment checks after each reset
   * - R6
     - Binary-to-Gray pointers modulo 6, 10 or 12 change several bits at the wrap.
     - minor
     - Cyclic Gray code taken from the middle of the reflected code.
     - unit test ``eb_pointer_tb`` at every depth 3 to 6
   * - R7
     - PHY receive hold at the top counts from the bare clock, while the partition's hold arc holds its insertion: -83 ps at FF on 1,348 inputs.
     - serious
     - ``rx_cap`` catches the receive word and the error flag at the top, in a strip under each partition.
     - top-level sign-off hold at FF, flat timing at SS, TT and FF
   * - R8
     - In shift, partition flops see scan_clk 300 ps before top flops, and 1,056 paths miss hold.
     - serious
     - One test mux at the top's dfi_clk root, and every rx_clk root's mux selects the dfi_clk trunk.
     - shift-mode hold at FF at each level and flat, and the hold-buffer figure per level
   * - R9
     - SRAM pin escape in a 4 um gap.
     - minor
     - Superseded by S6: the SRAM stays upright and its pins on M4 face the channel logic.
     - floorplan trial route of the SRAM's pins
   * - R10
     - The first outline does not match its own sum.
     - minor
     - Outline recomputed from the first synthesis.
     - floorplan check script at each floorplan

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The overrun check uses a pointer sampled two cycles earlier, so with rx_clk slightly faster an overwritten entry is returned as good data under the old number.
     - serious
     - An entry is read only when the synchronized distance is at most depth - 3, and the least depth is derived with one phase slip (5).
     - ``test=workload`` (phase swept) and ``test=rx_slow``
   * - S2
     - An rx reset alone drops bursts that were never numbered, so every later read is numbered wrongly.
     - serious
     - The top drains its read queues, pulses ``sch_rd_restart`` and numbers the next burst 0; the scheduler reissues what had not ended.
     - ``test=resets_alone``
   * - S3
     - ``phy_rx_valid`` is undefined for a burst that spans two words, so an aligner waits for the next read or emits two bursts.
     - serious
     - Valid once per burst, on its first word; the aligner captures every cycle and emits the burst one cycle later.
     - ``test=lane_offsets`` with isolated bursts at every offset
   * - S4
     - Replayed and held writes have no fixed time to the PHY, so the scheduler's commands miss them.
     - serious
     - A replayed burst leaves 4 cycles after its notice transfers; no skid buffer, and the write accepted as a failure is seen leaves at the normal latency.
     - ``test=write_errors_min``, ``test=write_errors_max`` and ``test=config`` check both latencies on every burst
   * - S5
     - A pending count of consecutive numbers can't hold reissues separated by a good read, and one built during a stall never drains.
     - serious
     - While a run waits, every later burst joins it, and the run leaves as one request with its length on ``sch_rrq_len``.
     - ``test=backpressure`` and ``test=read_errors``
   * - S6
     - A data SRAM turned by 90 degrees has its gates across those of the cells, which a FinFET process can't make.
     - serious
     - The SRAM stays upright in a column beside its partition, and the partitions are narrower rectangles, keeping their area and the outline.
     - floorplan check script (macro orientation and gaps) and the placed layouts

Spare-cell review
-----------------

The plan's section Spare cells was reviewed before any layout with spares,
against the requirements and that section alone, and its numbers were tested
against release 1.1's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP1
     - The top's band grid ran over the data SRAMs, which reach the core's north edge, so 20 of 86 cluster centres fell on a macro and the stated reach counted clusters that can't be placed. Without them a register of ``u_wr_in3`` in the strip east of the last SRAM is 35.9 um from a spare.
     - serious
     - The band grid spans the partition and its gap alone (4 x 2), and the east strip has three clusters, 16.5 um of reach on release 1.1's registers outside the strip under the row.
     - ``make spare-reach`` on the final DEFs in ``make signoff``. The spare step also stops when a grid point has no free site within 8 um, as it did at the first top placement.
   * - SP2
     - The partition's 10 um east strip is left to the top on M4 to M6, so an M4 or M5 wire of a metal-only change to one of its five clusters would clash with the top's wires, seen only in the merged top's checks.
     - serious
     - A change in that strip keeps to M1 to M3.
     - The plan's rule. No trial metal-only change was run, so this is open until the first one, whose top sign-off (drc, lvs) reads the merged layout.
   * - SP3
     - The scan trace counts every SDFH as a scan flop, so the unused spare flops fail the shift check, and a used spare left outside the chains breaks full scan.
     - serious
     - The trace leaves out spares whose scan input is still on their tie. A used spare is stitched into the nearest chain of its clock by metal.
     - ``make scan-shift`` (CI) and ``make scan-shift-final``. A case with a stitched spare is not written yet.
   * - SP4
     - The placed-level check fails on every check_setup warning, and each spare flop is an unclocked register.
     - serious
     - Unclocked pins are allowed on unused spare flops alone.
     - ``make check-place-LEVEL`` and ``make test-check-place-cases`` (a functional flop taken off its clock must fail), both in CI.
   * - SP5
     - The cluster's BUFx2 gives about 14 ps of hold at FF, but 811 top flops have 60 ps or more of hold cells at D, so an added stage at a ``u_wr_in`` register needs five to seven clusters' buffers.
     - serious
     - The plan states that such a stage is not a metal-only change. Delay cells as spares would count as hold cells, which the budget forbids.
     - The plan's rule. No case ECO was timed.
   * - SP6
     - A 44 um M3 wire costs about 23 ps behind an x2 spare and 41 ps behind an x1 one at SS, not 10 ps, so a change on a top path with 10 to 41 ps of slack would fail setup.
     - serious
     - The plan gives the cost per drive strength and asks for a spare within a few um on the top's thin paths.
     - The review's Liberty calculation. No STA case of a routed change was run.
   * - SP7
     - Six clusters per data SRAM column are too few for wide changes there: a six-bit mux change on ``err_latency`` reaches spares 30 um away.
     - minor
     - The plan states that changes of up to four bits of a class stay in reach, and how wider ones cost.
     - ``make spare-reach`` gives the reach per kind. Group capacity is not measured.
   * - SP8
     - The leakage figures were half the Liberty figure, because the VSS entries of 0 pW were averaged in and the script split conditions on "&" while the kit writes "*".
     - minor
     - Both are taken over the inputs-low state and summed over the supply pins.
     - ``make spare-reach`` (INVx2 LVT at TT reads 1,040.85 pW with its input low).
   * - SP9
     - One strip cluster per channel stands where the strip under the row is 70 to 97% full, where extra cells once made global routing fail.
     - serious
     - The finding held for the whole strip, not one point. Five and then three clusters per channel there made channel 0's PHY wiring fail routing, so the strip holds no spares, and its 732 registers are not in reach of a metal-only change.
     - The global routes of the trials (the record Spare cells). ``make spare-reach`` shows the strip's registers apart. Open: a change to ``rx_cap``'s strip registers needs new cells.

ECO 2 review
------------

ECO 2 makes release 2.1 from release 2.0: a RETRY_LIMIT packet of 0 is taken
and turns the retry limit off, and the change is made in metal on release
2.0's routed top with 13 spares and 4 ties. The specification change, the RTL
patch and the metal-only plan were reviewed against release 2.0's RTL, its
hand-off netlist and DEF, and the first run of the stage (``build/eco2``,
logs ``6_final`` and ``6_final_timing``). The port-level cases were run on
the patched copy of the top in the simulator, with channel 0's scheduler
ports driven directly and every burst flagged by the device. That directed
run is not kept in the project, so E2-3 asks for its cases in the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E2-1
     - The change says the write port opens between replay rounds, so a non-zero RETRY_LIMIT ends an endless replay. With notices taken in every cycle, a round of n notices ends n-1 cycles after its first notice, and that burst's failure is seen ERR_LATENCY + 5 cycles after it, so the port opens only when n is at most ERR_LATENCY + 5. A scheduler that writes in every cycle leaves ERR_LATENCY + 7 bursts unacknowledged at the first failure (23 at the reset latency of 16). With RETRY_LIMIT 0 and every burst flagged, ``sch_wr0_ready`` then stayed low from the first failure to the end of the run: 128 failures and 2,810 notices in 2,900 cycles, the RETRY_LIMIT 8 packet never taken and ``sch_fault0`` never set. The limit is 21 bursts at ERR_LATENCY 16 (22 hang) and 6 at ERR_LATENCY 1 (7 hang). A full buffer (64) hangs at every latency.
     - serious
     - The interface document, section Channel fault, now says that the port opens between rounds only when a round replays at most ERR_LATENCY + 5 bursts and every notice is taken at once, and that otherwise only ``dfi_rst_n`` ends the replay, with no port showing it. It gives the bring-up rule: while the limit is 0, every notice is taken at once, and groups of at most ERR_LATENCY + 5 bursts each start after ERR_LATENCY + 6 cycles with no write and no notice. The RTL is unchanged, so a load beyond the rule still hangs. An exit under any load needs an RTL change beyond this ECO's spares. Fixed in release 3.0 by the offer (R3-1 to R3-12): while the limit is 0, a RETRY_LIMIT packet offered while ``sch_wr{c}_ready`` is low acts from the next cycle without a transfer, so the next failures meet the new limit and ``sch_fault{c}`` rises under any load. Channel fault gives the scheduler the exit and drops the bring-up load rule.
     - Release 3.0: exit rounds 14 and 15 of ``test=retry_limit_off``, written by the testbench engineer. Round 14 ends E2-1's full-rate hangs at ERR_LATENCY 1, 5, 16 and 48 with an offer, and the fault comes at the failure that the count and the new limit give. Both Murphi models check that an offered limit raises the fault within its value's failures, or the replay ends, from every state with the port held and the limit at 0 (``offered limit ends the replay within its failures``). The check fails on copies that ignore the offer as release 2.1 does (``messages_offer_ignored`` and ``pipeline_offer_ignored`` in the models' selftest). Release 2.1: ``test=retry_limit_off``, rounds 13 to 15. In round 13, groups of ERR_LATENCY + 5 bursts at ERR_LATENCY 1, 16 and 48 (and of 4 at 5) under random flags open the port after every replay round and end with every burst acknowledged. In round 14 every burst is flagged, and a RETRY_LIMIT packet goes in as the port opens after the first round, in the cycle of failure 2 for ERR_LATENCY + 5 bursts. In round 15, 22 bursts at ERR_LATENCY 16, 7 at 1 and 54 at 48 keep ``sch_wr{c}_ready`` low for 10 rounds with no fault and the RETRY_LIMIT packet never taken, until ``dfi_rst_n``. A sweep with the same scheduler, not kept in the project, found ERR_LATENCY + 5 bursts open and ERR_LATENCY + 6 held at ERR_LATENCY 1, 2, 3, 8, 16, 31, 47 and 48. A gap of ERR_LATENCY + 6 never let a round overrun at ERR_LATENCY 1, 2, 5, 16 and 48 (3 seeds, flag odds of 10, 30 and 60%), and a gap of ERR_LATENCY + 5 did at ERR_LATENCY 1, 2 and 5.
   * - E2-2
     - An ERR_LATENCY packet holds the port until the buffer is empty and no replay runs. While the limit is 0 and the device flags every burst, that never happens. Three writes followed by ERR_LATENCY 20 gave 128 failures, ``sch_wr0_ready`` low in every cycle after the first failure and the RETRY_LIMIT packet behind it never taken. Release 2.0 ended the same case with ``sch_fault`` after 8 failures, which the scheduler can see. Release 2.1 hangs silently.
     - serious
     - Channel fault now says that an ERR_LATENCY packet holds the port until ``dfi_rst_n`` while the limit is 0 and the bursts keep failing, because it waits for an empty buffer. The scheduler writes a non-zero RETRY_LIMIT before any ERR_LATENCY packet, or ends the held port with ``dfi_rst_n``. The case is also listed in Where requests meet. Fixed in release 3.0 by the offer, as for E2-1: a RETRY_LIMIT packet offered behind the ERR_LATENCY packet acts while the port is held and ends the wait with ``sch_fault{c}``, which leaves the old latency in use (R3-8).
     - Release 3.0: exit round 15 of ``test=retry_limit_off``, written by the testbench engineer, ends E2-2's case with an offer on channels 0, 2 and 3 (fault at the failure that the count and the limit give), and on channel 1 the device acknowledges, the new latency takes effect and the packet transfers as ready rises. The Murphi exit check covers the held port, though the models leave the ERR_LATENCY packet out. Release 2.1: ``test=retry_limit_off``, round 15, channel 2: three bursts and an ERR_LATENCY 20 packet at ERR_LATENCY 16, every burst flagged. ``sch_wr2_ready`` stays low for 10 rounds with no fault and the RETRY_LIMIT packet behind it never taken, until ``dfi_rst_n``. Round 16 then runs at the latency of 16.
   * - E2-3
     - ``eco/eco2`` holds no bench patch. The bench still sends RETRY_LIMIT 0 as an out-of-range packet, and its model ignores values below 1. On the patched copy, ``test=retry_limit_reset`` (seed 12) fails with "cycle 457 channel 0: retry limit: sch_fault low after failure 8 of burst 7e0100, expected high". The first sign-off try of the ECO's configuration fails it in the same way. No run fails on release 2.0 and passes on 2.1, which the ECO's own steps require.
     - serious
     - A bench patch is needed. The model must take 0 and count failures modulo 16. The runs must cover a replay with no end while the limit is 0, a notice whose check does not match still raising the fault, a non-zero limit after a wrapped count, a limit in the cycle of a failure, ``dfi_rst_n`` during a round, and the cases of E2-1 and E2-2. ``tests/cases`` must keep the release 2.0 failure.
     - Fixed: ``eco/eco2/bench.patch`` holds the model and ``test=retry_limit_off``, which takes ``retry_limit_reset``'s place and keeps its rounds. ``make test-retry-off-cases`` (CI) keeps its failure on release 2.0's RTL, and ``make eco-function ECO_NAME=eco2`` and the ECO's sign-off run pass the bench, coverage and mutants (runs/eco2.rst).
   * - E2-4
     - Every tie edit breaks the plan's rule that no tie net leaves its cluster. The dropped term is tied low on the cluster's own TIELO net. ``spare_18_tieb`` now reaches ``_37586_/A`` 11.2 um away (15.8 um routed), and ``spare_32_tieb`` (15.8 um), ``spare_56_tieb`` (15.1 um) and ``spare_41_tiea`` (9.9 um) do the same in the other channels. The nets are untimed, and a constant on an OR5x1 or OA33x2 input is harmless, but no measurement sees the breach.
     - minor
     - One of two fixes is needed. The plan can allow a tie edit to join a functional pin to the nearest TIELO net and state a limit on the wire. Or the dropped term can be mapped onto the cluster's free TIEHI through its INVx2, one spare more per channel.
     - Fixed by the first way: the plan, section Spare cells, now lets a dropped term's tie net reach up to 20 um out of its cluster, and the stage stops where the nearest TIELO is further (``route_settings(spare_tie_reach)``). The four ties of ECO 2 are 6.6 to 11.6 um away (mapping lines in runs/eco2.rst).
   * - E2-5
     - The ECO's configuration asks for exactly 50 rerouted nets, and the stage's ``nets.txt`` lists 50. The final DEF differs from release 2.0's in exactly those 50 NETS entries. The sign-off command's frozen check on the first run (``build/signoff/eco2-frozen``) reports ``nets_rerouted`` 51, so the goal fails as written.
     - serious
     - The net that the sign-off report counts beyond the stage's list must be named. Then either the stage's list or the goal is corrected, with the reason written in the configuration.
     - Found: the 51st net (``net18582`` in channel 3) was a neighbour that the detailed router moved in its second pass on the first run, before the stage held the neighbours as special wiring. With them held, the router moves no other net, and sign-off counts 50, which the goal asks for exactly (``signoff run signoff/lanecodec_eco2.toml``, goals and frozen).
   * - E2-6
     - RETRY_LIMIT reads only ``data[3:0]``. A packet of 16 (or any multiple of 16) now turns the limit off, where release 2.0 refused it. A value of 17 still means 1. Firmware that writes 16 for "16 retries" gets no fault at all.
     - minor
     - Registers now gives RETRY_LIMIT as 0 to 15, read from ``data[3:0]`` with the higher data bits ignored, so that 16 or any multiple of 16 turns the limit off and 17 sets 1.
     - ``test=retry_limit_off``, round 17: packets of 16, 48 and 65536 turn the limit off on channels 0 to 2 (17 failures without a fault, then acknowledged), and 17 on channel 3 faults at the first failure. On release 2.0's RTL the round fails with the fault after 8 failures. The run stands in for ``test=config``, whose random packets can't time the failures.
   * - E2-7
     - ``dfi_rst_n`` ends an endless replay, and it also resets RETRY_LIMIT to 8. In the directed run, a 20-cycle reset in the middle of a round reopened the port, and the next failures set ``sch_fault0`` after 8, because the 0 had not been written again.
     - minor
     - Channel fault now tells a scheduler that runs with the limit at 0 to write 0 again after every ``dfi_rst_n``, before its first write, because the reset sets the limit back to 8. The loss of the interrupted replay's writes was already stated there.
     - ``test=retry_limit_off``, round 16: after the ``dfi_rst_n`` that ended round 15's replays with the limit at 0 on every channel, the fault comes at failure 8 on every channel. Round 12 shows the same on channel 3 after round 11.

These cases were tried and held, or are open without a fault shown:

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - id
     - case
     - evidence
   * - E2-8
     - A limit written after the count has wrapped
     - One burst failed 20 times with the limit at 0, which left the count at 4. RETRY_LIMIT 2 was then taken between rounds, and ``sch_fault0`` rose at failure 21, because 4 + 1 >= 2. The RTL compares in 5 bits, so a count of 15 meets every limit, as the change states.
   * - E2-9
     - A limit written in the cycle of a failure
     - The packet loads ``retry_limit`` at the end of its own cycle, so that failure is judged by the old value and the next failure by the new one. This is the "from the cycle after the packet" of the change. ``test=retry_limit_reset`` times packets to a failure's cycle for values 5 to 15 only, so E2-3 adds 0.
   * - E2-10
     - A tie on a term shared with ERR_LATENCY
     - In each channel the OR4 of ``data[3:0]`` (``_37397_`` in channel 0) also feeds the ERR_LATENCY range check (``_37401_``, into ``latency_next``, ``latency_pending`` and ``sch_wr_ready``). The tie lands on the OR5 or OA33 input that feeds the ``retry_limit`` loads alone, and the inverter's output keeps its other load, so an ERR_LATENCY of 0 is still refused.
   * - E2-11
     - Changed registers that the cone step's random values miss
     - The step found 24 registers: 16 ``retry_limit`` bits, 4 ``sch_fault`` and 4 ``replay_active``. In the RTL, ``limit_hit`` feeds only ``sch_fault`` and ``replay_active``, and the RETRY_LIMIT take feeds only ``retry_limit``, so no register is missing. The step is a simulation, so only the sign-off equivalence check on the final netlist proves the mapping. That check (``equiv``, and ``rtl`` on the registers) passes in the ECO's sign-off run against the patched RTL (runs/eco2.rst).
   * - E2-12
     - Only the changed nets routed again
     - The final DEF and release 2.0's have the same 292,781 components, 5,315 pins and special nets. Their NETS differ in exactly the 50 nets of ``nets.txt``, which use M1 to M5 and no M8, V8 or M9. The router's DEF differs from the patched one only in those 50 nets and the 25,040 neighbours that were held as special wiring, so no unheld net moved. The sign-off frozen check reports 0 changes on M8, V8 and M9 and on placement.
   * - E2-13
     - A spare out of reach, or a wire on a path without slack
     - Channel 3 needs a fourth cell, because synthesis split its limit compare onto two nets (``_15216_`` and ``_15219_``). That AO21x1 (``spare_53``) has 53.6 um of estimated wire, over the plan's 44 um, but its routed net is 9.7 um with 292.5 ps of setup slack. The worst setup slack on any rerouted net is 29.7 ps (``_23902_``). WNS and hold in every scene are as release 2.0's (func_ss setup 6.5 ps, func_ff and shift_ff hold 9.9 ps).
   * - E2-14
     - Hold on the new paths
     - The worst hold slack on a rerouted net is 25.2 ps (``_09858_``), and the spare outputs have 73.5 ps or more.
   * - E2-15
     - Scan
     - No spare flop is used. The 16 ``retry_limit`` QN nets that now also drive the AND2 spares are scan links (``_09857_`` goes to ``latency_next[1]``'s SI), with 25.2 ps or more of hold across both modes. The cone step holds ``scan_en`` low and ignores SI sinks, so it can't see a broken link. ``make scan-shift-final`` in ``eco-measure`` shifts a pattern through every chain of the ECO'd top's final netlist and passes (runs/eco2.rst).

Release 3.0 review
------------------

Release 3.0 ends an endless replay with RETRY_LIMIT 0 (E2-1 and E2-2): while
the limit is 0, a RETRY_LIMIT packet that the scheduler offers while
``sch_wr{c}_ready`` is low acts without a transfer, so the next failures meet
the new limit and ``sch_fault{c}`` rises. The same release moves the four
partitions up by 2.88 um and puts spare clusters in the strip under them. The
proposed change was reviewed against the interface document and the plan of
release 2.1 and design review rows E2-1 and E2-2, before the RTL, the
testbench and the models were read. Rows R3-13 to R3-20 concern the
floorplan and stay with the layout. The exit rounds named below are rounds of
``test=retry_limit_off`` that the testbench notes (section The exit rounds)
describe.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The exit needs the scheduler to put the RETRY_LIMIT packet ahead of a write that it already offers. In E2-1's case a scheduler that keeps its next write offered while ready is low never offers the packet, and its 23 bursts replay for ever, as in release 2.1. No port tells an endless replay from a long one, so the scheduler has no reason to pre-empt its write.
     - serious
     - Channel fault now gives the scheduler the exit as a procedure: it counts the failures of one burst on ``sch_wrp{c}`` (a round whose first notice repeats the tag of the round before), lowers valid on its write after as many as its own policy allows, and offers the packet in its place. It also says that the write port must be able to put a configuration packet ahead of an offered write while ready is low, and that a scheduler that can't is left with ``dfi_rst_n``.
     - Exit round 18: channel 0 never puts a packet ahead of its write and hangs for 12 failures until ``dfi_rst_n``; channel 1 offers 15 once the oldest burst has been offered again twice, and the fault follows. The models let the scheduler offer in every state in which the port is held.
   * - R3-2
     - An offer that never transfers changes the limit. An arbiter that puts RETRY_LIMIT 3 on the port for one cycle and then a normal write leaves the limit at 3, which no port shows. With data 3 and then 5 under a steady valid, the limit is 3.
     - serious
     - The offer is binding: Ports, Scheduler write and Channel fault say that the scheduler keeps valid, tag and data steady from its first offer until the packet transfers or ``sch_fault{c}`` rises. Registers says that a withdrawn offer leaves the limit it set. The RTL has no two-cycle filter, so that the load stays as short as the take's.
     - Exit rounds 14 (channel 0) and 15 (channel 2) withdraw the offer after one cycle and round 18 (channel 3) changes the data under a steady valid, and the first value holds. In the pipeline model the offer is a single cycle's input, and the exit check holds with the packet withdrawn. Open: an assertion of the rule in the bench's scheduler.
   * - R3-3
     - The offer acts whatever holds ready low. RETRY_LIMIT 1 queued behind a LANE_OFFSET packet with the limit at 0 acts during the handshake, and a failure seen there raises the fault, where release 2.1 replayed the burst and took the packet afterwards. The same holds in an ERR_LATENCY wait and in the open cycle between two rounds.
     - moderate
     - Kept as proposed, and stated: Channel fault says that the offer acts whatever holds ready low, so that a scheduler with the limit at 0 that does not mean to end a replay keeps every RETRY_LIMIT packet off the port until ready is high. Where requests meet lists the offer in a handshake, between rounds and in an ERR_LATENCY wait. The review's other fix, an offer only while a replay runs, would need one more term from the replay controller in the load and would change nothing for the hangs, because each has a replay running in every round.
     - Exit round 20: a packet of 1 behind a LANE_OFFSET packet raises the fault at failure 1 inside the handshake, and a packet of 2 behind an ERR_LATENCY packet at failure 2. Open: an offer during the repeated handshake after ``rx_rst{c}_n`` alone, and after a fault of the notice check, which the bench can't raise.
   * - R3-4
     - The proposal's item 6 speaks of a failure "in the cycle in which the offer takes effect", one cycle later than the taken-packet rule and the RTL sketch. The RTL and the bench model would be written from different sentences.
     - moderate
     - Registers gives the rule in cycles: an offer first made in cycle t sets the limit from cycle t+1, so a failure seen in t meets the old limit and one seen in t+1 or later the new one, as for a packet taken in t.
     - Exit round 14 offers with the count at the new limit less 1 in cycles f-1, f and f+1 against a failure seen in f, and only f-1 raises the fault at that failure. The pipeline model's cover "limit offered in the cycle of a failure" and its check "limit at or past the count without a fault at the next failure".
   * - R3-5
     - A packet held through the fault transfers after ``dfi_rst_n`` and leaves the channel with the exit value, 1 in the fastest exit, against the write-retry policy of 8.
     - moderate
     - Channel fault tells the scheduler to withdraw the offer when ``sch_fault{c}`` rises, before ``dfi_rst_n``, and recommends 8, the reset value, as the exit value. Where requests meet lists ``dfi_rst_n`` with an offer held.
     - Exit round 18: channel 1 keeps its packet of 15 through ``dfi_rst_n``, and round 19 sees the fault at failure 15 there and at 8 on the other channels. Both models drop the offer at the fault.
   * - R3-6
     - The exit is a fault, and only ``dfi_rst_n`` brings the channel back, which resets all four channels.
     - moderate
     - Channel fault says that the offer turns the hang into the fault, that the interrupted replay's writes are lost (up to 64 entries), and that ``dfi_rst_n`` resets every channel. Release 3.0 has no way back for one channel alone, since that needs a pin or a packet that a faulted channel accepts and the pins are frozen.
     - Every exit round ends with ``dfi_rst_n`` on all four channels, and the model checks the restart of each channel's read numbering.
   * - R3-7
     - The proposal bounds the wait by nothing, and a port held by a handshake that waits for ``rx_rst{c}_n`` gives neither the fault nor ready.
     - moderate
     - Channel fault gives the round period of ERR_LATENCY + 7 cycles (the first notice 2 cycles after the failure, the burst's failure ERR_LATENCY + 5 cycles after its notice, one more after a write), the bound of L x (ERR_LATENCY + 8) cycles from the first offer, and ``dfi_rst_n`` when the bound runs out, with the handshake as the example.
     - The period follows from the write replay models' timing table, and E2-1's directed run gave 128 failures in 2,900 cycles at ERR_LATENCY 16 (23 for each). Every exit round prints the cycles from the first offer to the fault, and with seed 12 each is within the bound where it applies, for example 274 cycles against 360 for 15 at ERR_LATENCY 16 (round 18) and 53 against 56 for 1 at ERR_LATENCY 48 (round 15). Open: the bench does not check the bound itself, and no round holds a handshake open with ``rx_rst{c}_n``.
   * - R3-8
     - An ERR_LATENCY wait ends either in the fault, which leaves the channel at its old latency, or with the packets taken, and Registers does not say whether a configuration packet is the "next write" before which the device's latency changes.
     - minor
     - Registers now says "before its next normal write". Channel fault says that a fault during an ERR_LATENCY wait leaves the new latency unused, and 16 after ``dfi_rst_n``. Where requests meet lists the offer in an ERR_LATENCY wait.
     - Exit round 15: channel 0 faults in the wait, and on channel 1 the device acknowledges, the latency takes effect, the RETRY_LIMIT packet transfers as ready rises, and the next failure is seen at the new latency.
   * - R3-9
     - ``dfi_rst_n`` and a held offer can meet in one cycle while the limit still holds 0. If the load came before the reset, the limit would leave reset at the offered value.
     - minor
     - Registers states that ``dfi_rst_n`` wins over a take or an offer in the same cycle. In ``cfg_dec`` the reset branch of ``retry_limit`` comes before both loads.
     - Exit round 18: channel 0 offers 3 from the assertion of ``dfi_rst_n`` for 6 cycles with its limit at 0, and round 19 sees the fault at failure 8. Open: one offset of the reset only, and the mutant with the priority swapped is not in a run.
   * - R3-10
     - The load of ``retry_limit`` now also depends on ``sch_wr{c}_ready`` low and on the limit, from input ports with 55% of the period taken outside, on a top with 6.5 ps of setup slack at SS. The plan puts configuration decode in the send stage.
     - moderate
     - The offer's path from the ports is the take's: valid and the decode of tag and address, which both share, while ready and the limit's zero test come from flops. The load stays in the packet's own cycle, as for a taken packet (E2-9), without an internal copy of the ready register. The plan's sections Pipelines and latency and Configuration name RETRY_LIMIT as the exception.
     - Static timing of the synthesized top at SS, with ideal clocks and no wires: the worst path to ``retry_limit`` runs from ``sch_wr0_tag[23]`` through the tag decode that take and offer share and five more cells, and arrives at 840.0 ps with 119.1 ps of slack, against 835.6 ps and 102.5 ps on release 2.1's RTL. Synthesis adds 28 cells to the top. Open: layout. The setup slack at SS and the hold at FF with the clock tree and wires, against release 2.1, and the equivalence check on the final netlist come with the release's sign-off run.
   * - R3-11
     - The proposal names no test, and round 15 of ``test=retry_limit_off`` (the E2-1 and E2-2 hangs with an offered packet never taken) and ``test=config`` change their results under it.
     - moderate
     - The bench's model learns the offer, and ``test=retry_limit_off`` gets the exit rounds (14, 15 and 18 to 20). The review's list of cases is the plan, and the testbench notes list the cases that no round covers.
     - The exit rounds. ``make test-retry-off-cases`` keeps a failure on release 2.1's RTL (case ``retry_off_release21``, round 14, channel 0). Open: the mutants of the new terms, and ``test=config``'s random offers.
   * - R3-12
     - The interface says in several places that only a transfer counts, and has no row for an offer. A packet of 16 has ``data[3:0]`` at 0 and can't end a replay.
     - minor
     - Ports, Scheduler write, Channel fault, Registers and Where requests meet now carry the offer, with rows for a failure cycle, between rounds, a handshake, an ERR_LATENCY wait, reset, a withdrawn offer and ``dfi_rst_n``, and the note that release 2.1 ignored offers. Registers says that an offer with ``data[3:0]`` at 0, such as 16, changes nothing and can't end a replay. The plan's sections Pipelines and latency, Write replay and Configuration name the offer.
     - Exit rounds 14 (channel 3) and 18 (channel 0) offer 16 and 48, which change nothing.
   * - R3-13
     - Three spare clusters per channel in the strip made channel 0's PHY wiring fail routing in the trials of SP9, and the taller strip adds rows but no vertical tracks.
     - serious
     - Fixed: the partitions stand at 4.8 um, so the strip has 12 free rows in place of 5, with three clusters per channel in one row. Release 3.0's global route overflows on 473 gcell edges against 928 in release 2.1 (no layer over 4 in either direction), and detailed routing ends with no violation.
     - Release run of release 3.0 (``make signoff`` from a clean checkout of 417ebb8): ``5_1_grt`` and ``5_2_route`` logs, and sign-off's routing and drc checks (runs/respin3.rst).
   * - R3-14
     - The PHY wires do not cross the strip straight, since ``phy_rx`` and the flag end at ``rx_cap`` and ``phy_tx`` passes a port buffer, and a placer can spread them over 16 rows.
     - moderate
     - Reported, without a limit: ``make phy-wires``, part of ``make measure``, gives the routed length of every PHY wire from the top's DEF by channel and lane (the sum of a lane's 42 symbol bits; transmit from the partition's pin through the port buffer to ``phy_tx``, receive from ``phy_rx`` through the input buffer and delay cells to ``rx_cap``'s register and on into the partition's pin), each channel's spread over its lanes (max minus min, max/min), and marks a lane over 1.5 times its channel's median. It fails on a stage without routed wires and on a PHY net that it can't trace or parse. Placing ``rx_cap`` and the port buffers in lane order by script was tried in release 3.1 and left out: it brought the receive lanes within 1.78 of each other but spread the transmit lanes to 2.17 and cost 11 ps of the flow's setup, because the strip has no room for the lane cells and the hold cells together (the record Release 3.1 closure, section PHY wires in the strip). They stay placed freely, and flat timing judges every PHY path at SS, TT and FF.
     - ``make phy-wires MEASURE_STAGE_lanecodec=final`` on release 3.0's build (after the release run, which had no such report; runs/respin3.rst, section PHY wires in the strip): transmit lanes spread by 2.1 to 66.7 um within a channel (max/min 1.01 to 1.30), receive lanes by 467 to 739 um (max/min 1.99 to 3.11), and receive lanes 6 and 7 stand out in channel 0 (1.94 and 1.69 times its median) and channel 3 (1.53 and 1.56). ``make test-phy-wires-cases`` (CI); runs/lanecodec_strip_routed.png.
   * - R3-15
     - A taller strip with spares changes the ``rx_cap`` tree, its insertion and its lead in shift, on which the PHY inputs' hold without buffers and the 8.4 ps of shift hold at FF rest.
     - moderate
     - Fixed by measurement: the PHY inputs' delay cells are counted by group in the record Cells of the top by kind, against release 2.1, and the clock-tree report of ``make measure`` gives ``rx_cap``'s insertion and lead in shift. The ECO gives a delay cell to each PHY input under 24 ps of flow hold, from the 17.4 ps that sign-off read less in the trials.
     - runs/area.rst (release 3.0 section) and ``make measure`` of the release run.
   * - R3-16
     - The band above the partitions loses 13% of its height (22.31 to 19.43 um) while its logic stays, and the tag SRAM's fit with its halo is not shown.
     - moderate
     - Fixed: at 4.8 um the band loses 7.8% of its height (22.31 to 20.58 um). The tag SRAMs keep their place 0.73 um under the core edge, the floorplan check and placement pass, and the top routes clean. Its cells take 3,358 um2 against 3,487 um2 in release 2.1 (5_3_eco).
     - ``make check-floorplan-lanecodec`` (CI) and the release run (runs/respin3.rst).
   * - R3-17
     - The plan has no metal-only rules for the strip, where M5 carries the PHY wiring, a spare flop joins the ``rx_cap`` tree and an added stage needs hold cells that a BUFx2 can't give.
     - moderate
     - Fixed: the plan's section Spare cells keeps a change in the strip to M1 to M3, clocks a spare flop there from the tree of the register it takes over, and says that a new stage on a PHY input is no metal-only change.
     - The plan, section Spare cells.
   * - R3-18
     - The move changes where the top's straps meet the partitions' M6 supply pins, and the strip's new rows need their rails connected.
     - moderate
     - Fixed: the grid is built by the same script at the new position, and sign-off's grid, ir and lvs checks pass on release 3.0's top. A partition above 4.8 um made the grid builder add a VDD strap on M7 beside partition 0, which is why 4.8 um is the limit.
     - Sign-off of the release run (grid, ir, lvs).
   * - R3-19
     - The proposal counts 734 registers in the strip, against 732 in SP9, and calls them every channel's ``rx_cap`` registers. The plan's spare figures move with the added clusters, and ``make spare-reach`` does not judge the strip.
     - minor
     - Fixed: the strip of release 3.0's top holds 1,321 registers (``rx_cap`` and its neighbours; 734 in release 2.1's, counted the same way), the plan's sections Distribution and Budget give the 71 clusters, and ``make spare-reach`` judges every register of both levels with the plan's limits (``SPARE_APART`` is empty).
     - ``make spare-reach`` of the release run; the plan, section Spare cells.
   * - R3-20
     - A byte-equal top LEF holds only if the obstructions are written as whole layers by a deterministic writer, and the partitions' LEF is not named.
     - minor
     - Fixed: the hand-off LEF is written by the flow's own script from the final layout, and ``make check-lef-release`` compares its pins and outline with release 1.1's. Release 3.0's top LEF and the partition's LEF are byte for byte release 2.1's (compared with ``cmp``), and the top's timing views are new.
     - ``make check-lef-release`` of the release run, and ``cmp`` of both LEFs against release 2.1's release build.

Release 3.1 review
------------------

Release 3.0's hand-off was read again at 237c88d, as a chip team reads a
block before it takes it: its ``make signoff`` log, the clock-tree and
flat-timing reports, the correlation record and the flow's settings. The
rows below are what that reading found. Release 3.1 is the closure run
that answers them (the record Release 3.1 closure).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R31-1
     - The port capture registers were clocked about 15 ps late to reach the top's setup goal, and in shift that pushed them to 605.9 ps of insertion against the plan's 595 ps. The gain was bought with a clock target of the specification.
     - serious
     - Fixed at the cause of the late shift tree: the ``scan_clk`` way to the dfi_clk mux had grown from four to five buffers when the mux moved 37.8 um east, and was built as signal nets. The clock script now builds it from two clock buffers 120 um apart on clock nets under the trunk's rule, out of every repair's reach, and the mux is reached 79 ps sooner at SS. The capture buffers stay, since both modes fit.
     - ``make measure`` (clock tree, every dfi_clk register in func and shift at SS, TT and FF) and ``make clock-path`` of the release run; the record Release 3.1 closure, section dfi_clk insertion in shift.
   * - R31-2
     - Flat timing read the paths from ``rx_cap`` into the partitions 8.7 to 10.9 ps below what the top's own sign-off read, so the top's repair could not see the +4.5 ps that missed the flat bound.
     - serious
     - Fixed: the partition's timing views were written without derates, so their setup and hold arcs left out 5% of the partition's own clock and data paths, which the top never derates. The views now keep the derates; their delay arcs come out unchanged.
     - ``make boundary-hold`` and ``make measure`` (flat timing) of the release run.
   * - R31-3
     - The flow took one port-budget reference register for all corners and sign-off one at each, 15.5 ps apart in hold on the scheduler's write data in shift, covered only by delay-cell thresholds of 24 and 20 ps.
     - moderate
     - Fixed: the top's flow reads each mode's SDC at each corner in a session of its own, as sign-off does, and the thresholds are 10 ps from the differences that remain.
     - ``make correlation`` of the release run; the record Flow timing against sign-off, section Release 3.1.
   * - R31-4
     - The partition's flow still takes one reference for all corners.
     - minor
     - Open: the partition keeps release 2.1's layout, whose sign-off meets the margin goals with its hold at +8.4 ps; the setting moves to the partition at its next respin.
     - The partition's sign-off of the release run.
   * - R31-5
     - The top's hand-off views are written without derates, as the partition's were, so a chip that reads them misses about 5% of the top's own clock and data paths in the setup and hold arcs at its inputs.
     - moderate
     - Fixed in release 3.2: the top's views keep the derates, so their setup and hold arcs carry the top's derated clock and data paths, and their delay and insertion arcs stay plain for the chip to derate; ``make check-handoff`` times the inputs with the derates and the outputs and clock sinks without.
     - ``make check-handoff`` of release 3.2's release run (2454cbb): 63,603 figures at SS, TT and FF within 1.26 ps; the integration notes, section Changes in release 3.2.
   * - R31-6
     - ``flow/functional_eco.tcl`` took every new cell's output as pin Y, so an ECO that adds a full adder stopped.
     - minor
     - Fixed: the outputs come from the library cell's terminals, and the cone step takes an adder's second output from the same new cell.
     - ``make test-eco-adder-case`` (CI).
   * - R31-7
     - Release 3.1's release run found that the top's hand-off view asks 4.7 ps less hold of ``sch_rd1_ready`` at TT and FF than the routed top needs, on a path through a full adder's internal arc from CON to SN.
     - moderate
     - Fixed at the cause in release 3.2: the timing-model writer does not credit a path through a cell's arc from one output to another, and took the slower direct arc from B to SN (the record Release 3.2 closure, section The view's hold arc: cause). The top is synthesized and laid out without full adders; the partition has none in its port cones. The integration notes no longer ask for 5 ps more hold on ``sch_rd1_ready``.
     - ``make check-handoff`` and ``make port-cones`` of release 3.2's release run (2454cbb), both passing; ``make adder-model-probe``; the CI cases ``measure_port_cones_adder`` and ``make test-handoff-fixture``.

Release 3.2 review
------------------

Release 3.1's miss of ``make check-handoff`` and its closure record were read
again at 162493f, with the check run on every port of release 3.1's routed
top and the routed ECO's logs of release 3.2's first runs. The rows below are
what that reading found. Release 3.2 answers them (the record Release 3.2
closure).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R32-1
     - ``make check-handoff`` compared a sample of about 60 ports; release 3.1's miss showed only because its port was in the sample, and a second one (``sch_rrq2_ready``, setup at SS, 2.4 ps) was not.
     - serious
     - Fixed: every signal port is compared at SS, TT and FF, and the check fails where the view and the top's timing name different ports.
     - ``make check-handoff`` of the release run; ``make test-handoff-fixture`` (CI) fails on an arc moved 5 ps and on a port without rows.
   * - R32-2
     - A cell with an arc from one output to another in a port's cone makes the view wrong, and nothing listed such cells at either level.
     - moderate
     - Fixed: ``make port-cones`` (in ``make measure``) lists them for both final levels and fails on any; the top has none, the partition none in its port cones.
     - ``make port-cones`` of the release run; the CI case ``measure_port_cones_adder``; on release 3.1's top it fails with 8 adders.
   * - R32-3
     - By default hold repair also pads ends that already meet its margin: 2,291 cells in one round of the ECO on release 3.2's first routed top, with the worst hold unchanged, many on the scheduler's setup paths, which the ECO could then not bring over 11 ps.
     - serious
     - Fixed: both of the top's hold repairs pad only the ends that miss the margin (the settings ``hold_missed_only`` and ``eco_hold_missed_only``, and Tools, section Files, for the layout tool's option), with the ECO's hold margin at 10 ps for the goal's 5 ps and the flow's optimism at FF.
     - Sign-off of the release run (setup +15.6 ps, hold +6.4 ps, goals 6 of 6); ``make correlation`` of the release run (the record Flow timing against sign-off, section Release 3.2).
   * - R32-4
     - A delay cell put in by hold repair behind a port buffer fed both 9 registers that needed it and the tag SRAM's ``ce_in``, whose setup it took to +9.4 ps in sign-off.
     - moderate
     - Fixed: the routed ECO moves a delay cell on a path under the setup margin in front of the endpoints behind it that need it (at most 10), where they then meet both margins.
     - The routed ECO's log of the release run (one cell moved in front of 9 registers) and its sign-off.
   * - R32-5
     - ``u_wr_in3.in_lane_offset`` held the top's worst hold in release 3.1, 1.6 ps over the goal: it takes write data but lay outside the delay-cell groups, which were named by register.
     - moderate
     - Fixed: the groups may be named by input port, and every register that a non-clock input reaches first takes a delay cell under 11 ps of flow hold unless setup forbids it.
     - The routed ECO's log of the release run (3 cells, 1 kept out for setup); the group differences in the record Flow timing against sign-off, section Release 3.2 (at most 4.8 ps at FF).

Release 3.3 review
------------------

ECO 3 (the CRC-8 starts at 0xFF, made in metal in the partition) was read
against its requirements by a reviewer with no part in the change, with the
patches, the mapping, the stage's code and both sign-off configurations, and
two trial runs of the stage on release 3.2's partition. The rows below are
what that reading found. The records are ``runs/eco3.rst`` and
``eco/README.rst``, section ECO 3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R33-1
     - The plan's section CRC cited the integration notes' section Changes in release 3.3, which did not exist, and no document said that the device must close and check its bursts with the same start and that releases 3.2 and earlier need a start of zero.
     - moderate
     - Fixed: the integration notes' section Changes in release 3.3 says both, and the plan and the interface document give the new start.
     - This document set; ``test=crc_start`` and the partition's own bench check the start the notes give.
   * - R33-2
     - The ECO'd partition's LEF listed VDD and VSS first, since its database is read back from the spliced DEF, and so differed from release 3.2's in order alone. Its check then stopped on a shell quoting fault and compared nothing.
     - serious
     - Fixed: the view's writer puts the supply pins just ahead of the obstructions, as the flow's own database lists them (release 3.2's LEF comes out unchanged), and the partition's LEF check is a target of its own.
     - ``check-eco-chan-lef`` of the release run (byte for byte); seen to fail on a LEF with one word changed (``runs/eco3.rst``, section Checks seen to fail).
   * - R33-3
     - In the first trial an edit of one change also turned another change's register (``group0_crc[5]`` and ``[7]``), which the cone step accepted because it compared the other register with the patched netlist; the second change then turned it back.
     - serious
     - Fixed: every sink outside a change's registers must keep the release's value, and a plan whose pins an earlier change has moved or whose net it has edited no longer stands. ``check-eco-function`` simulates the whole ECO'd netlist against the patched synthesis.
     - ``check-eco-function`` of the release run (no sink differs, 4,670 sinks in 7 rounds); ``make test-spare-eco-chan-cases`` (CI), where the check fails on the patched synthesis.
   * - R33-4
     - The view-area check skipped vias: a via stack from M3 to M5 in the pin margin, with no wire on M4 or M5, was passed.
     - moderate
     - Fixed: a via's metal on its bottom and top layers is judged too.
     - ``make test-spare-eco-chan-cases`` (CI): the check names the via stack's M4 and M5 metal in the margin.
   * - R33-5
     - The layout step judges only the paths through the edited pins: the net ``tx_input_data[67]`` lost 16.2 ps of flow setup (+92.5 to +76.3 ps) on ``group_high[27]``, a path with no edited pin, since its source now drives the wire to a spare too.
     - weakness
     - The stage now stops where the routed change leaves any scene's worst slack under the setup margin (10 ps in the partition) or the hold margin (5 ps), or under the release's where that was already lower. Single paths may still lose slack within those margins.
     - The stage's log of the release run (every scene within the margins); seen to stop attempt 1 at -26.8 ps; sign-off of ``lanecodec_chan_eco3``.
   * - R33-6
     - The transmit inverter of bit 6 stands in a cluster among rx_clk flops, 13 um from its source and load, while nearer inverters in the transmit area were passed over because their clusters had already given one.
     - weakness
     - Kept: a cluster keeps one spare of each kind it holds two of, so that the registers keep their reach to that kind. In the first trial, with both inverters of 7 clusters taken, a register was 21.2 um from the nearest inverter against the plan's 18 um. The wire costs slack, not function, and the bit keeps over 250 ps of setup.
     - ``spare-reach`` of the release run; ``runs/eco3.rst``, the mapping with each spare's wire and slack.
   * - R33-7
     - The spare's delay estimate (20 ps and the wire cost behind the spare) leaves out the load that the spare and its wire put on the source: at the D pins the last full adder of a CRC tree went from 70.0 to 153.2 ps, 112.6 ps in all against an estimate of 28.5 ps.
     - weakness
     - Open: the estimate only orders the spares. The routed change is judged on its extracted timing (R33-5), and the transmit changes edit the pin of each tree with the most slack.
     - The stage's routed judgment; ``runs/eco3.rst``, attempt 1.
   * - R33-8
     - The stage never judged its routed result: attempt 1 wrote its database and GDS at -26.8 ps of setup, and the second trial carried on with a new net that drove nothing.
     - moderate
     - Fixed: the routed judgment of R33-5, and plans that an earlier change has undone no longer stand (R33-3).
     - The stage's log of the release run; the judgment run on attempt 1's layout stops with "func_ss setup -26.8 ps".
   * - R33-9
     - ``check-eco-top``, ``check-eco-supply`` and the partition's LEF check had never been seen to fail.
     - moderate
     - Each was run once against a copy of release 3.2's files with one change: a cell of the top moved by 1 database unit, a supply strap of the partition moved by 1, a word of the partition's LEF broken. Each failed.
     - ``runs/eco3.rst``, section Checks seen to fail; each check in ``eco-measure`` of the release run.
   * - R33-10
     - ``test-crc-start-cases`` kept only each bench's first failure on release 3.2's RTL, so the transmit CRC check and the old-start check were never seen failing at the top.
     - moderate
     - Fixed: four more cases run each bench with one side alone at 0xFF. With the transmit side at zero the transmit CRC check fails, with the receive check at zero the all-00 word and the flag checks fail.
     - ``make test-crc-start-cases`` (CI), six cases.
   * - R33-11
     - The goal ``nets_rerouted`` was written by hand as 31 from the first trial's mapping, while the committed mapping routes 36 nets.
     - minor
     - Fixed: 36, the count of ``eco/nets.txt`` of the release run; a wrong count fails sign-off's goals, as the test run at 31 did.
     - Sign-off of ``lanecodec_chan_eco3`` (goals).
   * - R33-12
     - ``check-eco-used`` depended on the top's database, not the ECO'd level's.
     - minor
     - Fixed.
     - ``eco-measure`` of the release run.
   * - R33-13
     - The receive inversion has more slack before the frame register (+360.8 ps or more) than after it (+264.7 ps or more).
     - note
     - Kept after the register: inverted before it, the register would hold the complement of the patched design's, and equivalence compares register by register. Both sides keep over 100 ps above the goal. On the transmit side the inversion goes before ``group0_crc``, since behind it bit 7 has only +40.1 ps in the flow.
     - Sign-off's ``equiv`` and ``slack`` of ``lanecodec_chan_eco3``.
   * - R33-14
     - ``test-crc-start-cases`` and ``test-spare-eco-chan-cases`` apply ECO 3's patches to the checkout's sources, so they stop applying once ECO 3 is folded into them.
     - note
     - Fixed in release 4.0, which folds ECO 3: the cases take the CRC back to a start of zero by patches written from release 3.3's ``rtl/`` (``tests/cases/release_patches.sh``).
     - ``make test-crc-start-cases`` and ``make test-spare-eco-chan-cases`` (CI).

Release 4.0 review
------------------

Release 3.3 was read again against the interface document, with directed
simulations of resets in traffic and of replays behind failing bursts. The
first row changed the RTL, and the others the specification. Release 4.0
folds ECO 3 into the sources and lays both levels out again. The record of
its runs is ``runs/release40.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R40-1
     - ``dfi_rst_n`` falls with every port busy. At the fifth ``dfi_clk`` edge that samples it low, ``top_rst_n`` clears ``wr_in``, ``replay`` and ``rd_out``, while ``sch_wr{c}_ready`` and the valid outputs, cleared by the same reset, are still high: a write taken there is dropped, and a notice taken there never reaches ``phy_tx{c}``. It happened on every channel and on all four ports, and on ``phy_tx{c}_en`` in the partition.
     - serious
     - The port registers (``sch_wr{c}_ready``, ``sch_wrp{c}_valid``, ``sch_rd{c}_valid``, ``sch_rrq{c}_valid``, ``phy_tx{c}_en``) are cleared by the earlier reset stage as well, so they are low from the fourth edge and the last transfer comes at that edge. The interface, section Clocks, resets and test, gives the edges.
     - The bench's port check in every run, ``test=reset_in_traffic`` (twelve assertions at six phases of ``dfi_clk``, every port busy at edges 1 to 4), the RTL's assertions ``write_in_reset``, ``notice_in_reset``, ``return_in_reset``, ``reissue_in_reset`` and ``burst_in_reset``; ``make test-reset-transfer-cases`` (CI) shows the check and the assertions failing on release 3.3's port registers.
   * - R40-2
     - RETRY_LIMIT at 8: write A fails 7 times and then goes through, and write B behind it is flagged on every send. B is on ``phy_tx{c}`` 15 times before the fault, since its sends in A's rounds are not recorded (R2). The documents said a burst is sent at most RETRY_LIMIT times.
     - moderate
     - The specification counts failures in a row at the acknowledge pointer, and says that a burst behind failing bursts is sent once more for each of their failures, up to 2 x RETRY_LIMIT - 1 times behind one such burst. With more failing bursts ahead the count goes higher (22 and 29 sends with two and three ahead, in a directed simulation outside the project's benches).
     - The bench's model counts failures as the RTL does (``test=write_errors_max``, ``test=retry_limit_reset``). The number of sends behind failing bursts is derived, not checked by a run.
   * - R40-3
     - The interface said every output is low while ``dfi_rst_n`` is asserted, but each is a register behind the synchronizer and the pipeline, and ``sch_rd{c}_valid`` and ``sch_rrq{c}_valid`` rise before the lane-offset handshake ends. The first cycles after ``rx_rst{c}_n`` and the time from a release to ready and to the restart pulse were not given.
     - moderate
     - The interface gives each window in edges and cycles (ports low from the fourth edge, ``sch_fault{c}`` and the restart from the fifth, ready low at most 2p + 3 cycles after ``rx_rst{c}_n``, an old restart pulse within 2p + 2 and 4 cycles), and bounds from a release to ready (13 + 6p and 11 + 9p) and to the pulse (14 + 6p and 12 + 9p), which the plan adds up stage by stage. A late synchronizer adds one cycle of its clock.
     - The bench's port check (the fourth and fifth edges). The bounds after a release are derived and are not enforced by a run: the run ``test=resets_alone`` reports ready at most 17 cycles after a ``dfi_rst_n`` release and 17 to 19 after an ``rx_rst{c}_n`` release at p = 1, inside them (19 and 20). Ready 36 and 37 cycles after a release, as quoted in the request for this change, was not reproduced by any run; the later request traced those figures to a count from a ``dfi_rst_n`` release while an ``rx_rst{c}_n`` released later was still in its handshake, while the bounds count from the later release.
   * - R40-4
     - The specification left open a write or notice in flight at ``dfi_rst_n``, an ERR_LATENCY packet with nothing unacknowledged, data above a register's bits, the cycle in which ``sch_fault{c}`` rises, the spacing of a round's notices, reissues decided in one cycle, the partition's outputs with a code error, a LANE_OFFSET packet that repeats the offsets, and when the port opens between rounds with a waiting notice.
     - minor
     - Each is stated where a reader looks for it, as the RTL does it.
     - The bench's model and its runs, which follow the RTL in each case.
   * - R40-5
     - A replay notice whose check bits do not match still transfers, but its burst is not sent, while the interface promised every notice's burst four cycles after it. Two resets of the receive side close together give one restart pulse, while the interface said the pulse comes once after each reset, and the integration notes restated the read rule without the exception for a pulse that answers an earlier reset.
     - note
     - The interface states both as the RTL does them. Section Write replay notice excepts a notice whose check bits raise the channel fault, and section Channel fault says that such a notice can transfer and its burst is not sent. Section Scheduler read and reissue says that resets asserted before a pulse share it, and the scheduler resumes reads at the first pulse that begins more than 2p + 2 cycles after the last ``rx_rst{c}_n`` assertion (4 after ``dfi_rst_n``); the integration notes refer to that paragraph instead of restating the rule.
     - Found by reading the RTL (``replay``: a mismatched notice raises the fault and sends nothing; ``cfg_dec``: one owed restart, set again by a reset seen in the cycle of the pulse). The bench's model keeps one owed restart that any reset sets and a pulse clears, and fails on a pulse with none owed, so the second ``rx_rst{c}_n`` that ``test=resets_alone`` asserts soon after each release, before the first handshake can end, is checked to share the first one's pulse. No run can corrupt the tag SRAM's check bits from the ports, so the mismatched notice is not run (the bench's notes, section Not checked).
   * - R40-6
     - The first layout of the new sources failed two sign-off checks. In the partition an INVx1 on the scan_en tree drove ten SE pins at 351 ps of slew against 320, which the flow never saw, since its timer gives nets behind a port under case analysis no slew. At the top, hold repair had put delay cells on the scheduler's port paths (at the D pin of ``u_wr_in2.in_lane_offset`` and on the trunk of ``sch_wrp3_ready``), and sign-off read -4.0 ps of setup on ``u_replay3``'s tag SRAM enable.
     - serious
     - The routed repair of slew and load takes the case analysis off while it runs, and hold repair keeps a setup margin (18 ps at the top), so that its cells go on the short branches.
     - Sign-off of both levels in the release run (``runs/release40.rst``).
   * - R40-7
     - With those fixes the top read +12.3 ps of setup on one layout and +1.3 ps on the next, which differed only by one buffer in the partition. The worst paths ran from ``sch_rrq0_ready`` and ``sch_rd0_ready`` to the enables of ``u_rd_out0``'s clock gates, which the tree clocks about 195 ps ahead of the registers and whose setup is 65 ps at SS, behind a fixed RVT port buffer. The routed repair could not move them. The port patterns for ``sch_wr*_data[39:0]`` had never matched, so those bits kept a BUFx2.
     - serious
     - The strong port buffers, the data bits among them, are BUFx4f SLVT, the top's clock gates are SLVT (35 ps of enable setup at SS), and a port pattern that matches nothing stops placement.
     - Sign-off of the top in the release run (+21.2 ps of setup); ``runs/release40.rst``.
