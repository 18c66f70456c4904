Ukulele-LaneCodec interface
===========================

Ukulele-LaneCodec connects the memory scheduler to the PHY of one 32-bit GDDR7
device, which has four channels of eight DQ lanes. Every channel has its own
copy of each port below, numbered c = 0 to 3 in the port names. All ports are
synchronous to ``dfi_clk`` except the PHY receive word, which is synchronous to
the channel's ``rx_clk{c}``, and the resets and test pins.

A transfer on a valid/ready port happens at a rising edge of the port's clock at
which both valid and ready are high. We say that a transfer happens "in cycle
k" when it happens at the edge that ends cycle k. Only a transfer has an
effect, with one exception: a RETRY_LIMIT packet offered on ``sch_wr{c}``
while ready is low and the limit is 0 (see Registers). Every output is driven
from a register.

Ports
-----

Scheduler write
~~~~~~~~~~~~~~~

==================== === ===== ==============================================
port                 dir width meaning
==================== === ===== ==============================================
sch_wr{c}_valid      in  1     a write burst is offered
sch_wr{c}_ready      out 1     the channel accepts a burst in this cycle
sch_wr{c}_data       in  256   burst data ``d[255:0]``
sch_wr{c}_tag        in  24    write tag, returned on ``sch_wrp{c}_tag`` on replay
==================== === ===== ==============================================

A burst whose ``tag[23:8]`` is all ones is a configuration packet (see
Registers). Any other burst is a normal write. Every normal write that transfers
in cycle k is on ``phy_tx{c}`` in cycle k+5 with ``phy_tx{c}_en`` high, whatever
happens after its transfer, unless ``dfi_rst_n`` is asserted before it leaves
(see Channel fault). A configuration packet takes no PHY slot and no replay
buffer entry.

``sch_wr{c}_ready`` in cycle k+1 depends only on the state at the end of cycle
k, a transfer in cycle k included. It is low in every cycle in which one of
these holds:

* a reset has reached the write port, and the channel has not yet completed
  its first lane-offset handshake after the release. ``dfi_rst_n`` reaches it
  at the 4th rising edge of ``dfi_clk`` after it falls (see Clocks, resets and
  test), and ``rx_rst{c}_n`` at most 2p + 3 cycles after it falls, where p is
  the ``rx_clk{c}`` period in ``dfi_clk`` cycles. Until then ready can stay
  high;
* a replay is in progress, from the cycle after the failure is seen (see Device
  error flags) until the last replayed burst has transferred on ``sch_wrp{c}``;
* one more write could make the unacknowledged count exceed 64;
* a LANE_OFFSET packet has transferred and the receive side has not yet loaded
  it (``sch_wr{c}_ready`` is low from the cycle after the packet);
* an ERR_LATENCY packet has transferred and the replay buffer is not yet empty;
* the channel fault is set.

Unless another item holds it, ready rises at most 13 + 6p cycles after
``dfi_rst_n`` is released, and at most 11 + 9p cycles after ``rx_rst{c}_n`` is
released, counted from the later release when both were asserted. At p = 1
that is 19 and 20 cycles. The Ukulele-LaneCodec plan, section Receive clock
range, adds up the stages.

The scheduler may raise and lower ``sch_wr{c}_valid`` at will, except while it
holds a RETRY_LIMIT offer (see Channel fault). Because the ready output is a
register, a failure seen in cycle t can't lower it before cycle t+1, so one
write can be accepted in cycle t. That write proceeds at the normal latency and
is covered by the replay.

Write replay notice
~~~~~~~~~~~~~~~~~~~

==================== === ===== ==============================================
port                 dir width meaning
==================== === ===== ==============================================
sch_wrp{c}_valid     out 1     a replayed burst is offered
sch_wrp{c}_ready     in  1     the scheduler takes the notice in this cycle
sch_wrp{c}_tag       out 24    the replayed burst's write tag
==================== === ===== ==============================================

During a replay the channel offers every unacknowledged burst, oldest first.
When a notice transfers in cycle j, the replayed burst is on ``phy_tx{c}`` in
cycle j+4 with ``phy_tx{c}_en`` high, unless ``dfi_rst_n`` is asserted before
it leaves, or the notice's check bits raise the channel fault (see Channel
fault). The scheduler can therefore time the device's write command to it
exactly as for a normal write. The replay waits while ``sch_wrp{c}_ready`` is
low. After a transfer the next notice of the round is offered in the next
cycle. An offer that has not transferred is withdrawn (valid falls without a
transfer) only when the replay restarts or the channel fault is set. The
restarted replay begins again with the oldest unacknowledged burst. The
scheduler must take notices without waiting for ``sch_wr{c}_ready``, which
stays low until the replay ends, and must not issue the device's write command
for a notice before it transfers.

Scheduler read and reissue
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== ==============================================
port                 dir width meaning
==================== === ===== ==============================================
sch_rd{c}_valid      out 1     a read burst is returned
sch_rd{c}_ready      in  1     the scheduler takes it in this cycle
sch_rd{c}_data       out 256   burst data
sch_rd{c}_tag        out 24    read sequence number of the burst
sch_rd{c}_restart    out 1     one-cycle pulse: read numbering restarts at 0
sch_rrq{c}_valid     out 1     a reissue request is offered
sch_rrq{c}_ready     in  1     the scheduler takes it in this cycle
sch_rrq{c}_tag       out 24    first read sequence number of the run
sch_rrq{c}_len       out 24    number of consecutive sequence numbers in the run
==================== === ===== ==============================================

Every burst that the channel receives gets the channel's next read sequence
number, modulo 2^24, in arrival order. A burst counts as received when it leaves
the elastic buffer or is reported lost by it. Every sequence number ends exactly
once, either as a read return on ``sch_rd{c}`` or inside exactly one reissue run
on ``sch_rrq{c}``. Returns come out in increasing sequence order, and so do
runs. The order between the two ports is free.

A received burst becomes a reissue when it has a CRC error, an unused code or an
illegal symbol, when it was lost in the elastic buffer, or when it is good but
finds the return queue full. The CRC is checked with a start of 0xFF (the
Ukulele-LaneCodec plan, section CRC), so a word of all ``00`` symbols, which
a receive path stuck at -1 delivers, is a CRC error, and so is a burst that
the device closed with a start of zero. The return queue holds four bursts, the one on
``sch_rd{c}`` included. The outcome of each burst is decided in the cycle after
it leaves the partition, in this order:

1. If a reissue run is waiting, or the lost bursts of this cycle open one, the
   burst joins it, good or not.
2. Otherwise a good burst goes to the return queue if the queue held fewer than
   four bursts at the start of the cycle, and to a reissue otherwise.
3. A reissue goes straight to the ``sch_rrq{c}`` register when that register is
   empty or transfers in this cycle. Otherwise it opens a waiting run.
   Reissues decided in one cycle go to the register, or open a waiting run, as
   one request.

A waiting run moves into the ``sch_rrq{c}`` register, as one request, in the
first cycle in which that register is empty or transfers, together with the
bursts that join it in that cycle. Lost bursts reported in the same cycle as a
burst that leaves the buffer are numbered first. Note that once a run is waiting
every later burst joins it, so the run stays a block of consecutive numbers, and
a long stall of ``sch_rrq{c}`` costs one request, not one per burst. The
scheduler must take a request within 2^21 cycles so that a run can't reach
2^24.

``sch_rd{c}_restart`` pulses after a reset of the channel's receive path
(``dfi_rst_n`` or ``rx_rst{c}_n``), when the lane-offset handshake has
completed and the return queue, the ``sch_rrq{c}`` register and the waiting run
are empty. Resets asserted before a pulse share it, so resets close together
give one pulse. The burst received after the pulse is number 0. A burst
received before the pulse keeps the old numbering. From each assertion of
either reset the scheduler must send no read command to the channel until the
first pulse that begins more than 2p + 2 cycles after the last assertion of
``rx_rst{c}_n`` and more than 4 cycles after the last assertion of
``dfi_rst_n``. At that pulse it resumes reads and must reissue every read that
has not ended on ``sch_rd{c}`` or ``sch_rrq{c}``. A pulse that begins sooner
can answer only the resets before that assertion, and a later pulse answers it.
If the return queue, the ``sch_rrq{c}`` register and the waiting run are empty
when ready can rise, the pulse comes one cycle later, at most 14 + 6p cycles
after ``dfi_rst_n`` is released and 12 + 9p cycles after ``rx_rst{c}_n`` is
released (after the later release when both were asserted).

Channel fault
~~~~~~~~~~~~~

``sch_fault{c}`` rises at the RETRY_LIMIT-th failure in a row at the
acknowledge pointer (8 after reset, see Registers), or when a replay notice's
check bits do not match its buffer pointer, and stays high until ``dfi_rst_n``.
It rises in the cycle after the failure is seen, or after the cycle in which
that notice is offered. Such a notice can transfer in that cycle, and its burst
is not sent. From then on the channel accepts no write, offers no notice and
sends nothing new to the PHY. Bursts already in the write pipeline still leave
at their time. The read path keeps working. No port shows which writes the
device has acknowledged, so after a fault, or a ``dfi_rst_n`` in traffic, the
scheduler must treat as lost every write of the last ERR_LATENCY + 6 cycles and
every write that the interrupted replay had not yet finished.

The channel counts the failures in a row since the last acknowledged burst in
4 bits, and an acknowledged burst clears the count. The fault rises at a
failure when the count before it, plus 1, is at least RETRY_LIMIT. Flags of
bursts sent behind a failing burst are not counted, and each failure of an
older burst can send a burst once more, so a burst can be sent more than
RETRY_LIMIT times before the fault. Behind one burst that fails
RETRY_LIMIT - 1 times it is sent up to 2 x RETRY_LIMIT - 1 times, 15 at the
reset value. The check bits can't disagree with the pointer in legal use,
because only a corrupted tag SRAM causes a mismatch.

A RETRY_LIMIT of 0 turns the limit off. A failing burst is then replayed
however often it fails, failures never raise the fault, and the count goes on
modulo 16, wrapping to 0 after 15. The notice check still raises the fault.

While the limit is 0 and the device keeps flagging, the replay never ends by
itself. Every failure starts a new round with the oldest unacknowledged burst.
The port opens between two rounds whenever the round's last notice transfers
before the failure of its first burst is seen, which is ERR_LATENCY + 5 cycles
after that burst's notice transferred. For example, the port opens after a
round of at most ERR_LATENCY + 5 bursts whose notices are taken as they are
offered. A wait on the first notice moves both times. Under writes at full
rate, with a full buffer, with waits on later notices that push the last
transfer past that failure, or behind an ERR_LATENCY packet, which waits for
the buffer to empty, ``sch_wr{c}_ready`` stays low from one round to the next
and ``sch_fault{c}`` stays low.

The scheduler ends such a replay with a RETRY_LIMIT offer. It lowers valid on
the write it offers, if any, offers a RETRY_LIMIT packet with a non-zero
``data[3:0]`` in its place and holds it. The offer is binding. The scheduler
keeps valid, tag and data steady until the packet transfers or
``sch_fault{c}`` rises, and withdraws it when the fault rises, before it
asserts ``dfi_rst_n``. The scheduler's write port must therefore be able to
put a configuration packet ahead of a write that it already offers while
ready is low. A scheduler that can't do this is left with ``dfi_rst_n``, as in
release 2.1.

The offer acts from the cycle after the one in which it is first offered (see
Registers). The new limit L meets the count at the next failure. With the
count at L - 1 or above the fault rises at that failure, and otherwise at
failure L - c, where c is the count when the offer acted. If the device
acknowledges the bursts first, the count is cleared, the replay ends
normally, ready rises and the held packet transfers, setting the same limit
again. We recommend 8, the reset value, as the value of the offer. The fault
then follows the system's write-retry policy, and a packet that still
transfers after a ``dfi_rst_n`` leaves the limit at its reset value.

The offer acts whatever holds ready low, not only a replay. A RETRY_LIMIT
packet that waits behind a LANE_OFFSET packet, or behind an ERR_LATENCY
packet, is offered while ready is low and acts at once, so a failure during
the handshake or the wait already meets the new limit. A scheduler that runs
with the limit at 0 and does not mean to end a replay therefore keeps every
RETRY_LIMIT packet off the port until ready is high.

The scheduler decides for itself when a replay has gone on long enough, since
no port tells an endless replay from a long one. It can count the failures of
one burst on ``sch_wrp{c}``: a round whose first notice carries the same tag
as the first notice of the round before means that this burst has failed
again. While every send fails and every notice is taken in the cycle in which
it is offered, failures come ERR_LATENCY + 7 cycles apart, because the first
notice of a round is offered 2 cycles after the failure and the failure of
that burst is seen ERR_LATENCY + 5 cycles after its notice (one cycle more
for the first round after a write). The fault therefore rises within
L x (ERR_LATENCY + 8) cycles of the first offer, plus the cycles in which the
scheduler let a notice wait. An acknowledged burst clears the count and
starts this bound again. If neither ``sch_fault{c}`` nor ready has risen
within the bound, no replay holds the port. A lane-offset handshake that waits
for ``rx_rst{c}_n`` is one example, and the scheduler then asserts
``dfi_rst_n``.

For example, at ERR_LATENCY 16 a scheduler that writes at full rate with the
limit at 0 leaves 23 bursts unacknowledged, and if every send is flagged the
port stays closed from the first failure on. After 18 failures the count
stands at 2. A RETRY_LIMIT packet of 3 offered in the next round raises the
fault at the next failure, and one of 8 at the sixth failure after it, within
6 x 24 = 144 cycles of the offer.

The offer turns the endless replay into the channel fault. It does not bring
the channel back, and the writes of the interrupted replay are lost as for any
fault, up to all 64 buffer entries. A fault during an ERR_LATENCY wait also
leaves the new latency unused, and after ``dfi_rst_n`` the latency is 16.
Only ``dfi_rst_n`` brings the channel back, and it resets every channel, so
the other three channels also lose their unacknowledged writes, their
registers and their read numbering, and run their handshakes again. Release
3.0 has no way back for one channel alone, because that would need a pin or a
packet that a faulted channel accepts.

``dfi_rst_n`` also ends the replay by itself. It clears the count and sets
RETRY_LIMIT back to 8, so a scheduler that runs with the limit at 0, for
example during bring-up, must write 0 again after every ``dfi_rst_n`` before
its first write.

In release 2.1 an offer while ready was low had no effect, so a replay that
held the port could only be ended with ``dfi_rst_n``, and the scheduler had to
keep to a light load while the limit was 0.

PHY transmit
~~~~~~~~~~~~

==================== === ===== ==============================================
port                 dir width meaning
==================== === ===== ==============================================
phy_tx{c}_en         out 1     a burst is on ``phy_tx{c}_sym`` in this cycle
phy_tx{c}_sym        out 336   168 symbols of 2 bits, 21 on each of 8 lanes
==================== === ===== ==============================================

Lane L (0 to 7) is ``sym[42L+41:42L]``. Symbol slot s (0 to 20) of lane L is
``sym[42L+2s+1:42L+2s]``, and slot 0 is sent first. The coding is in the plan,
section Symbol coding. While ``phy_tx{c}_en`` is low, ``phy_tx{c}_sym`` keeps
its last value.

PHY receive
~~~~~~~~~~~

==================== === ===== ==============================================
port                 dir width meaning
==================== === ===== ==============================================
phy_rx{c}_valid      in  1     this word holds the first symbols of a burst
phy_rx{c}_sym        in  336   received symbols, same layout as transmit
==================== === ===== ==============================================

Both are synchronous to ``rx_clk{c}`` and are captured in every cycle. The PHY
asserts valid once for each burst, in the word that holds the burst's first
symbol on every lane. With lane offset o (0 to 20), the burst's 21 symbols on
that lane are slots o to 20 of the valid word followed by slots 0 to o-1 of the
next word, whatever the next word's valid. Valid in two consecutive words means
two bursts. The PHY can't be stalled.

Device error flags
~~~~~~~~~~~~~~~~~~

``phy_err{c}`` high in cycle d + ERR_LATENCY flags a write CRC error for the
burst that was on ``phy_tx{c}`` in cycle d. The flag is registered at the top,
and the failure is seen one cycle later, in cycle d + ERR_LATENCY + 1. A flag
in a cycle whose burst was not recorded, or in which no burst left, is ignored.
The replay rules are in the plan, section Write replay.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============ === ==========================================================
port         dir meaning
============ === ==========================================================
dfi_clk      in  1.0 GHz, top and every transmit path
rx_clk{c}    in  1.0 GHz nominal, channel c's receive path, asynchronous
scan_clk     in  100 MHz test clock, used in scan shift
dfi_rst_n    in  reset of every ``dfi_clk`` domain, active low
rx_rst{c}_n  in  reset of channel c's receive domain, active low
test_mode    in  1 in scan modes: scan_clk drives every flop
scan_en      in  1 in scan shift
scan_in      in  16 chain inputs, chain 4c+k runs through channel c
scan_out     out 16 chain outputs
============ === ==========================================================

Resets may be asserted and released at any time relative to their clocks. Each
must stay asserted for at least 8 cycles of its own clock, and at power-up
``dfi_rst_n`` and every ``rx_rst{c}_n`` are asserted together. The plan,
section Clocks and resets, says what a reset of one domain alone does. In
functional operation ``test_mode`` and ``scan_en`` are low.

``dfi_rst_n`` reaches the logic through a two-flop synchronizer and two
pipeline registers. From the 4th rising edge of ``dfi_clk`` after it falls,
every valid output, ``sch_wr{c}_ready`` and ``phy_tx{c}_en`` are low, so the
last transfer on any port can happen at that edge. ``sch_fault{c}`` and
``sch_rd{c}_restart`` are low from the 5th edge. They stay low while the logic
is in reset, and ``sch_wr{c}_ready`` stays low after that until the lane-offset
handshake has completed. No port accepts a transfer while the logic behind it
is in reset.

Every count of cycles or edges after a reset's assertion or release in this
document holds when each synchronizer takes the new level at its first sample.
A synchronizer whose first sample resolves to the old value adds one cycle of
its own clock.

Registers
---------

A configuration packet is a write on ``sch_wr{c}`` with ``tag[23:8]`` all ones.
``tag[7:0]`` is the register address and the data carries the value. Each
channel has its own registers. A packet to any other address, or with a value
out of range, changes nothing. Each register reads only its bits of the table,
and the higher data bits are ignored.

======= ============ ======= ======= ==========================================
address register     bits    reset   meaning
======= ============ ======= ======= ==========================================
0x00    LANE_OFFSET  [39:0]  0       lane L offset in ``[5L+4:5L]``, 0 to 20
0x01    ERR_LATENCY  [5:0]   16      device error flag latency, 1 to 48 cycles
0x02    RETRY_LIMIT  [3:0]   8       failures in a row at the acknowledge pointer that set the fault, 0 to 15, 0 for no limit
======= ============ ======= ======= ==========================================

* LANE_OFFSET: the packet is ignored if any lane's field exceeds 20. The new
  offsets are loaded into the receive side by the lane-offset handshake, with
  ``sch_wr{c}_ready`` low from the cycle after the packet until it completes.
  Bursts received before the load completes use the old offsets. Every packet
  runs the handshake, even one that repeats the current offsets.
* ERR_LATENCY: takes effect once every unacknowledged burst has been
  acknowledged and no replay is in progress, with ``sch_wr{c}_ready`` low from
  the cycle after the packet until then. Even with nothing unacknowledged,
  ready is low in the cycle after the packet. The scheduler must change the
  device's own flag latency after ``sch_wr{c}_ready`` rises and before its
  next normal write.
* RETRY_LIMIT: every value of ``data[3:0]`` is in range, so every packet is
  taken. It takes effect in the cycle after the packet, so a failure seen in
  the packet's own cycle still meets the old limit. A value of 1 makes the
  first failure a fault, with no replay. A value of 0 turns the limit off (see
  Channel fault), and so does 16 or any other multiple of 16, while 17 sets 1.
  Release 2.0 and earlier refused a packet whose ``data[3:0]`` was 0, and the
  limit stayed as it was.
* RETRY_LIMIT offered while ready is low: while the channel's limit is 0, a
  RETRY_LIMIT packet on ``sch_wr{c}`` with valid high and ready low acts
  without a transfer, whatever holds ready low. An offer first made in cycle t
  sets the limit from cycle t+1, exactly as a packet taken in cycle t would. A
  failure seen in cycle t meets the old limit, and one seen in cycle t+1 or
  later meets the new one. An offer whose ``data[3:0]`` is 0 (a value of 16,
  for example) changes nothing and can't end a replay. The valid/ready rule is
  unchanged, so the packet has not transferred. It transfers when ready rises
  and sets the same value again. If the scheduler breaks the rule of Channel
  fault and withdraws it first, the limit it set stays.
* An offer changes nothing while the limit is not 0, so every later offer
  changes nothing once one has acted. The limit is 8 in reset, and
  ``dfi_rst_n`` wins over a take or an offer in the same cycle, so the limit
  always leaves reset at 8. After a fault of the notice check with the limit at
  0, an offer loads a limit that no port shows, because the fault stays until
  ``dfi_rst_n``.
* RETRY_LIMIT written later: a non-zero limit L, taken or offered, meets the
  count as it stands at the next failure, by the rule in Channel fault. The packet does not clear
  the count, only an acknowledged burst or ``dfi_rst_n`` does. A limit written
  when the count already stands at L - 1 or above therefore raises the fault at
  the very next failure. One written after the count has wrapped below L - 1
  counts on from the wrapped value. With the count at c when the packet takes
  effect, the fault comes at failure L - c after it.
* RETRY_LIMIT resets to 8 from release 1.1 (ECO 1), to match the system's
  write-retry policy (the plan, section Write replay). Release 1.0 reset it
  to 4. A scheduler that needs the old limit must write 4 after every
  ``dfi_rst_n``.

Where requests meet
-------------------

=============================================== ==============================================
case                                            outcome
=============================================== ==============================================
flag in any cycle of the drain after a failure  ignored, because no burst of the drain is
                                                 recorded
flag during a replay, at a recorded tap          replay restarts from the acknowledge pointer;
                                                 a pending notice is withdrawn
flag at an unrecorded tap                        ignored
write in the cycle in which a failure is seen    accepted; leaves at the normal latency; replayed
configuration packet in the cycle in which a     takes effect as in Registers; a LANE_OFFSET
failure is seen                                  handshake runs during the replay, and ready
                                                 rises only when both have ended
LANE_OFFSET packet during a lane-offset          can't happen: ready is low from the cycle after
handshake                                        the first packet
read return and reissue of different bursts      free order between the two ports
in the same cycle
``rx_rst{c}_n`` during a lane-offset handshake   the handshake is repeated after the reset with
                                                 the current offsets; ready stays low until then
``dfi_rst_n`` during a replay                    unacknowledged writes are lost; the scheduler
                                                 treats them as never written
ERR_LATENCY packet while RETRY_LIMIT is 0 and    ready stays low while the replay goes on; a
bursts keep failing                              RETRY_LIMIT packet offered behind it ends the
                                                 replay with the fault (see Channel fault)
RETRY_LIMIT offered, the limit at 0, first in   that failure meets the limit of 0 and restarts
the cycle in which a failure is seen             the replay; the next failure meets the new limit
RETRY_LIMIT offered, the limit at 0, between     acts from the next cycle; the next failure meets
two rounds (a full buffer)                       the new limit
RETRY_LIMIT offered, the limit at 0, during a    acts from the next cycle; a failure during the
LANE_OFFSET or ``rx_rst{c}_n`` handshake         handshake meets the new limit
RETRY_LIMIT offered, the limit at 0, in an       acts from the next cycle; a fault leaves the old
ERR_LATENCY wait                                 latency, and the new one is never used
RETRY_LIMIT offered while the limit is not 0,    changes nothing; the packet transfers when ready
or with ``data[3:0]`` at 0                       rises
RETRY_LIMIT offered in reset                     changes nothing; the limit is 8 after reset
RETRY_LIMIT offer withdrawn before it transfers  breaks the scheduler's rule; a limit that it set
                                                 stays
``dfi_rst_n`` while a RETRY_LIMIT packet is      the limit is 8 from the reset on; a packet still
offered                                          offered transfers after the handshake and sets
                                                 its value
port in reset                                    no transfer: valid and ready outputs low
=============================================== ==============================================
