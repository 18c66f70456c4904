Ukulele-LaneCodec plan
======================

Ukulele-LaneCodec sits between the GPU's memory scheduler and the PHY of one
32-bit GDDR7 device with four channels of eight DQ lanes. On the way out it
closes each 256-bit write burst with a CRC-8 and maps it to PAM3 symbols. On the
way in it aligns, decodes and checks received bursts and brings them from the
channel's read clock into ``dfi_clk``. It keeps every write burst that the
device has not yet acknowledged, replays them in order when the device flags a
write CRC error, asks the scheduler to reissue failed reads, and decodes
configuration packets carried in the write stream. The kit is ASAP7 and the
target is 1.0 GHz at SS (0.63 V, 100 C). The ports and registers are specified
in the Ukulele-LaneCodec interface document.

Levels
------

============================ ============== ===================== ============
level                        module         instances             cells (plan)
============================ ============== ===================== ============
channel partition            lanecodec_chan u_chan0 to u_chan3    24,000 each
top                          lanecodec      1                     16,000
============================ ============== ===================== ============

The partition is hardened once and placed four times, all in R0. It holds the
transmit coder, the receive aligner and decoder, and the elastic buffer. The top
holds the receive capture registers, the write ports, the configuration
decoder, the replay controllers with their 8 SRAMs, and the read sequencing.

Symbol coding
-------------

CRC
~~~

The CRC-8 uses x^8 + x^2 + x + 1 (0x07), starts at 0xFF, takes ``d[255]``
first, and has no final inversion. One step for input bit b is
``crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ b) ? 8'h07 : 8'h00)``, from
``crc = 8'hFF`` before ``d[255]``. For example the all-zero burst has CRC
0xF5, and a burst with only ``d[0]`` set has CRC 0xF2. The frame length is
fixed, so the CRC from 0xFF is the CRC from zero XOR 0xF5.

The start matters on the receive side. From a start of zero, a receive word
of all ``00`` symbols (every lane at -1) decodes to the all-zero burst with a
matching CRC of 0x00, so a receive path stuck at -1 would hand back zeros as
good reads. From 0xFF that word is a CRC error and becomes a reissue. The
device must close and check its bursts with the same start. Releases 3.2 and
earlier start at zero (the integration notes, section Changes in release
3.3).

Frame and groups
~~~~~~~~~~~~~~~~

The frame is ``f[263:0] = {d, crc}``. Group g (0 to 23) is ``f[11g+10:11g]``,
so only group 0 holds CRC bits (``{d[2:0], crc}``).

Split arithmetic
~~~~~~~~~~~~~~~~

Each 11-bit group value v is split as v = 81h + l, with h = v / 81 (0 to 25)
and l = v mod 81 (0 to 80). The seven trits are

* t0, t1, t2 with h = 9 t0 + 3 t1 + t2,
* t3, t4, t5, t6 with l = 27 t3 + 9 t4 + 3 t5 + t6.

A trit travels as a 2-bit symbol equal to its digit: 00 is -1 (digit 0), 01 is 0
(digit 1), 10 is +1 (digit 2), and 11 is illegal. Seven trits can carry 2,187
values, so 139 are unused: the 81 codes with h = 26, and the 58 codes with h = 25
and l from 23 to 80. The decoder computes v = 81h + l from the seven trits and
flags the group when v is 2048 or more, or when any of its symbols is 11.

Lanes and slots
~~~~~~~~~~~~~~~

Lane L carries groups 3L, 3L+1 and 3L+2. Group 3L+j occupies symbol slots 7j
to 7j+6 of the lane, in the order t0 to t6, and slot s of lane L is bits
``[42L+2s+1:42L+2s]`` of the 336-bit word. For example v = 2047 (h = 25, l = 22)
gives the trits 2, 2, 1, 0, 2, 1, 1 and the symbols 10 10 01 00 10 01 01.

Pipelines and latency
---------------------

Write path
~~~~~~~~~~

A normal write that transfers on ``sch_wr`` in cycle k reaches the PHY port in
cycle k+5. The write latency limit is 7, so two stages are left for closure.

===== ==================== ===== ===============================================
cycle register             level work before the register
===== ==================== ===== ===============================================
k+1   write input          top   capture data, tag and valid
k+2   send stage           top   configuration decode, buffer write, replay mux
k+3   transmit input       chan  capture ``tx_in`` from the top
k+4   CRC and split        chan  CRC-8 of the burst, split of groups 1 to 23
k+5   output               chan  split of group 0, trits, ``phy_tx`` register
===== ==================== ===== ===============================================

RETRY_LIMIT is the exception to the table. Its packet loads the register at the
end of its own cycle, taken or offered, straight from the port, so that a new
limit holds from the next cycle (interface document, section Registers).

A replayed burst enters the send stage in the cycle after its notice transfers,
so it reaches the PHY port 4 cycles after the notice. The send stage carries one
burst a cycle, normal or replayed, never both, because ``sch_wr_ready`` is low
throughout a replay.

Read path
~~~~~~~~~

=========== ====================== ===== ======================================
clock edge  register               level work before the register
=========== ====================== ===== ======================================
rx e0       receive capture        top   ``rx_cap``: first word of the burst
rx e1       word pair              chan  previous word, the second word arrives
rx e2       alignment              chan  per-lane window of 21 symbols
rx e3       decode 1               chan  symbols to h, l and illegal flags
rx e4       decode 2               chan  v = 81h + l, unused-code flags
rx e5       CRC check, buffer      chan  CRC compare, write entry and pointer
dfi d1, d2  pointer synchronizer   chan  two flops
dfi d3      buffer read            chan  ``rx_out`` register
dfi d4      read input             top   capture ``rx_out``
dfi d5      read queue             top   outcome, sequence number, ``sch_rd``
=========== ====================== ===== ======================================

The first synchronizer edge d1 comes 0 to 1 cycle after e5, plus one cycle if
the first sample resolves to the old value. At equal clock frequencies the read
latency is therefore 5 + (0 to 2) + 4, at most 11 cycles without backlog,
against the limit of 12.

The partition flags a burst with an unused code or an illegal symbol on
``rx_out_code_err`` and a CRC error on ``rx_out_crc_err``. With
``rx_out_code_err`` set, ``rx_out_crc_err`` and ``rx_out_data`` are free,
because the top reissues the burst either way.

Elastic buffer
--------------

The buffer has ``EB_DEPTH`` entries of flops. The write side writes every
received burst into the entry at its write pointer and never waits, because the
PHY can't be stalled. Pointers count modulo 2 x ``EB_DEPTH`` in a cyclic Gray
code, so every step, the wrap included, changes one bit (R6). For a depth D
with b bits (2^b at least 2D), count i (0 to 2D-1) is coded as
G(i + 2^(b-1) - D), where G(x) = x ^ (x >> 1). These are the middle 2D codes of
the reflected Gray code, which is symmetric about its middle, so the last and
the first differ only in the top bit. For D = 5 the codes are 0010, 0110, 0111,
0101, 0100, 1100, 1101, 1111, 1110 and 1010.

The read side compares its pointer rd with the synchronized write pointer. Let
n be their distance. An entry can be read once the synchronized pointer shows
it. Between the sample of the write pointer and the read of the entry, up to
three more writes can happen without being seen: two dfi_clk synchronizer
stages and the read register span at most three rx_clk edges at equal
frequency, one of them the extra cycle for synchronizer resolution. The entry
at rd is overwritten by write rd + D. It is therefore intact at the read only if
n + 3 is at most D, so the read side reads the entry at rd when 1 <= n <= D - 3.
When n > D - 3 it reports the oldest m = min(n - (D - 3), 7) entries lost on
``rx_out_lost`` in that cycle and moves rd past them. When m = n - (D - 3),
exactly D - 3 entries are then left, so it reads the next one in the same
cycle, with ``rx_out_valid`` high. Without that read, every later burst of a
gap-free stream would overrun again. The lost bursts come before the read one
in sequence order.

At full rate and equal frequency the read side sees n = 1 in every cycle. One
slip of rx_clk phase against dfi_clk makes two entries visible in one cycle, so
n = 2 must still be read. The least depth that carries one burst per cycle at
every phase is therefore D = 2 + 3 = 5 (R1). Depth 4 would report a burst lost
at every phase slip, and depth 3 could never read. ``EB_DEPTH`` is chosen by
size among 5 and 6. Synthesis of commit 868d9a2 gives 16,355 partition cells
at depth 6 (the netlist of ``make layout``) and 15,974 with ``EB_DEPTH`` set to
5, so the depth is 6, nearest the plan's 24,000. Depth 6 also rides out two
slips in one direction before it reports a loss. With rx_clk 10% faster than
dfi_clk and a gap-free stream, the partition's loopback test reads 91 bursts
of 100 and reports 9 lost, which is the excess rate.

Clocks and resets
-----------------

Clocks
~~~~~~

``dfi_clk`` clocks the top, the partitions' transmit paths and the buffer's read
side. ``rx_clk0`` to ``rx_clk3`` clock the top's receive capture registers and
the partitions' receive paths. They are asynchronous to ``dfi_clk`` and to each
other. Each crossing (buffer pointers and data, lane offsets, the halt
handshake, reset synchronizers) is bounded by ``set_max_delay
-ignore_clock_latency`` of one period with ``set_false_path -hold``.

In scan, one test clock mux at the top's ``dfi_clk`` root puts ``scan_clk`` on
the whole ``dfi_clk`` trunk. Each rx_clk root (the top's ``rx_cap`` tree and the
partition's receive tree) has a test mux that selects the ``dfi_clk`` trunk, so
every flop of every level hangs off one trunk and the levels keep their
functional balance. The partition has no scan clock port. Its shift constraints
define ``scan_clk`` on its ``dfi_clk`` port. Clock gates take ``scan_en`` as
their test enable.

The ``scan_clk`` pin stands on the west edge, about 240 um from the mux near
the middle of the row, and every flop sees that way in shift on top of its
functional tree. The clock script builds it as part of the clock structure:
two BUFx16f 120 um apart, the first at the pin, on clock nets under the
trunk's non-default rule, kept from every later repair. In release 4.0 the
shift tree runs 35.0 ps behind the functional one at SS (the earliest
registers at 459.4 against 424.4 ps).

The clock targets hold for the flops that each clock reaches in the
functional mode. Every flop that ``dfi_clk`` clocks there, at either level,
must see at most 595 ps of insertion delay and 100 ps of skew. The same flops
are checked again in shift, where they take ``scan_clk`` down the same tree,
and both modes are checked at SS, TT and FF. The flops of each ``rx_clk``,
the top's ``rx_cap`` registers among them, must see at most 350 ps and 80 ps
in the functional mode only.

In shift the ``rx_cap`` test mux takes ``scan_clk`` from a branch that runs
ahead of the trunk, so that the PHY inputs need no hold buffers in shift. How
far ahead it runs, and the skew of ``scan_clk`` over all flops that follows
from it, are reported without a limit, because flat timing in shift judges
them. The table gives the figures of ``make measure`` in ``make signoff`` at
commit e9184a8. The lead is counted from the mean and from the earliest
``dfi_clk`` flop in shift, and channel 1 leads most.

====== ================== ======================= ============= =========== ==========
corner rx_cap ahead of    rx_cap ahead of         scan_clk skew shift setup shift hold
       mean (ps)          earliest (ps)           (ps)          (ps)        (ps)
====== ================== ======================= ============= =========== ==========
SS     35.2 to 124.1      17.2 to 106.1           142.8         +89.2       +30.7
TT     24.1 to 93.3       10.5 to 79.7            106.7         +334.5      +17.4
FF     19.4 to 76.6       8.6 to 65.7             86.9          +471.1      +8.4
====== ================== ======================= ============= =========== ==========

Resets
~~~~~~

Every reset is synchronous at the flops, because ASAP7 has no scan flop with an
asynchronous reset, and only control state is reset. ``dfi_rst_n`` is
synchronized once at the top, passes one pipeline register at the top and one in
each partition, so every ``dfi_clk`` flop leaves reset in the same cycle.
The port registers (``sch_wr_ready``, the valid outputs and ``phy_tx_en``)
also take the earlier stage (``chan_rst_n``, the partition's ``dfi_rst_n``
input), so they are low in the cycle before the logic behind them is cleared
and no port transfers at the edge that clears it. ``rx_rst{c}_n`` is
synchronized inside partition c, and by its own synchronizer for the top's
capture register of channel c.

The two sides of a partition's elastic buffer and lane-offset synchronizer are
cleared together by a halt handshake, run by the ``dfi_clk`` side:

1. The ``dfi_clk`` side halts when its own reset is asserted or when the receive
   side reports that it is in reset. Halted, it reads nothing, holds its read
   pointer and its synchronized copy of the write pointer at zero, and raises a
   halt request.
2. The receive side echoes the synchronized request as its acknowledge. While
   it sees the request it writes nothing and clears its write pointer and its
   handshake toggle. While in reset it holds its pointer.
3. When the ``dfi_clk`` side is out of reset, sees the acknowledge and no longer
   sees the receive side in reset, it drops the request, and resumes once the
   acknowledge has fallen.

The request and acknowledge are levels, and the receive side clears its pointer
only on the request, so neither side can see a pointer jump that the other made
(R4) or a handshake toggle that only one side cleared (R5). A reset need only be
long enough for its synchronizer and the reset pipeline: 8 cycles of its own
clock cover the two synchronizer stages, the two pipeline stages and the
register that reports it to the far side. The handshake then completes on its
own after the release, with the ports not ready.

A reset of one domain alone does this:

* ``dfi_rst_n``: every ``dfi_clk`` register's control state is cleared. The
  replay buffers, read queues, sequence numbers and registers return to their
  reset values, and unacknowledged writes are lost. Each partition's receive
  side is halted through the handshake and its buffer cleared. After the
  release the top runs the lane-offset handshake with the reset offsets and then
  raises ``sch_wr_ready`` and pulses ``sch_rd_restart``.
* ``rx_rst{c}_n``: channel c's receive pipeline, lane offsets and handshake
  toggle are cleared, and its buffer is cleared through the handshake. Bursts in
  flight and those that arrive during the reset are dropped. ``cfg_ack`` falls,
  so the top repeats the lane-offset handshake with its current offsets, with
  ``sch_wr_ready`` low until it completes, lets the read queues drain, and then
  pulses ``sch_rd_restart`` and numbers the next burst 0. The write path and any
  replay go on.

Lane-offset handshake
~~~~~~~~~~~~~~~~~~~~~

The top drives the LANE_OFFSET register on ``cfg_lane_offset`` and pulses
``cfg_req`` when it is written and after either reset. The partition's
``dfi_clk`` side flips a request toggle, the receive side loads the offsets
when it sees the toggle change and flips its acknowledge toggle, and
``cfg_ack`` rises when the two toggles agree. ``cfg_ack`` is low from the cycle
after ``cfg_req`` until the load, and whenever the halt handshake has cleared
the receive side since the last load. A request that a halt interrupts is sent
again after it. The top keeps ``cfg_lane_offset`` steady until ``cfg_ack``
rises.

Receive clock range
~~~~~~~~~~~~~~~~~~~

The interface gives ``rx_clk`` only as 1.0 GHz nominal. The design supports
an ``rx_clk`` period from 1.0 ns to 1.2 ns (833 MHz to 1.0 GHz). A period up
to 2,000 ppm short of 1.0 ns is also carried, for gap-free trains of up to
1,000 bursts. Below we write p for the ``rx_clk`` period over the ``dfi_clk``
period, so p = 1 is the nominal case, where the buffer's read side sees one
entry in each cycle.

The shortest period comes from timing. The receive paths, ``rx_cap`` and every
crossing are constrained and signed off at 1.0 ns, and the bound of one
period on each crossing keeps the Gray write pointer coherent only while no
``rx_clk`` period is shorter. A period 2,000 ppm short is 2 ps, well inside
the 30 ps setup uncertainty that sign-off applies.

A faster ``rx_clk`` also fills the elastic buffer. A gap-free train of L
bursts lasts L ``rx_clk`` cycles, which is L p ``dfi_clk`` cycles, so the
write side gains L (1 - p) entries on the read side. Equal clocks already show
n = 2 at a phase slip, and the read side reads on up to n = D - 3 = 3, so the
train may gain two entries and loses its first burst at about the third. Each
idle word lets the read side catch up by one entry. The partition's handshake
bench carries 1,000 gap-free bursts at p = 0.998 (a gain of two) with no loss,
and the same train at p = 0.996 loses a burst. An endless gap-free stream at
p < 1 loses bursts at the excess rate and reports them on ``rx_out_lost``, and
the scheduler reissues them. A slower ``rx_clk`` never overruns the buffer,
because the read side only waits for entries.

The longest period comes from the read latency. A burst takes 5 ``rx_clk``
edges to the buffer entry and then up to 2 + 4 ``dfi_clk`` edges (see Read
path), so the latency is at most 5 p + 6 cycles, and the limit of 12 cycles
gives p <= 1.2. Beyond it the design still works, only later.

The handshakes between the clocks set no bound of their own. The lane-offset
toggles, the halt handshake and the read restart after a reset each wait for
the far side's answer, so they complete at any p and only their time scales
with it. In the partition's handshake bench ``cfg_ack`` rises 4 + 3 p cycles
after ``cfg_req`` (7 at p = 1, 10 at p = 2), and up to about 8 + 8 p cycles
after a reset's release when the request was made during the reset (16 at
p = 1, 24 at p = 2).

At the top, the time from a release to ``sch_wr_ready`` is the sum of these
stages, each an upper bound in ``dfi_clk`` cycles. A crossing into a clock
counts up to one period of that clock to its first edge and one more for the
synchronizer's second stage.

* ``dfi_rst_n``: the crossing, the two pipeline registers and the first clock
  of the logic, 5. The halt request falls and crosses to the receive side, and
  the acknowledge register follows, 3 p. The acknowledge crosses back and the
  halt state follows, 3. The request toggle, its crossing and the acknowledge
  toggle, the crossing back and ``cfg_ack`` take 1 + 3 p + 2 + 1, and
  ``sch_wr_ready`` 1 more. That is 5 + (3 p + 3) + (3 p + 4) + 1 = 13 + 6 p.
* ``rx_rst_n``: the partition's receive reset synchronizer and its in-reset
  report take 3 p, and their crossing into ``dfi_clk`` and the halt state 3,
  in place of the first 5. That is (3 p + 3) + (3 p + 3) + (3 p + 4) + 1 =
  11 + 9 p. The top's own copy of the reset arrives earlier and adds nothing.

With the queues empty, ``sch_rd_restart`` is registered one cycle after
``sch_wr_ready`` could rise, at 14 + 6 p and 12 + 9 p. The first sum crosses
five synchronizers (three into ``dfi_clk``) and the second six (three into
``dfi_clk``), so late first samples can add up to 3 + 2 p and 3 + 3 p.

The reset synchronizers would set a bound only on a far faster ``rx_clk``. An
``rx_rst_n`` of the least length, 8 ``rx_clk`` cycles, reaches ``dfi_clk`` as a
level through two-flop synchronizers (the partition's in-reset report, and the
top's own copy, which makes the top repeat the handshake and restart the read
numbering). The level must span two ``dfi_clk`` edges, one more for a first
sample that resolves to the old value, so 8 p >= 2 and p >= 0.25.

================================  ====================  =================================
bound                             limit                 from
================================  ====================  =================================
timing sign-off                   period >= 1.0 ns,     receive paths and crossings
                                  less 2 ps             constrained at 1.0 ns
elastic buffer, gap-free train    L (1 - p) <= 2        reads up to n = 3 at D = 6
of L bursts
read latency of 12 cycles         p <= 1.2              5 p + 6 cycles
reset synchronizers               p >= 0.25             8-cycle reset seen in ``dfi_clk``
lane-offset, halt and restart     none                  closed handshakes, 4 + 3 p and
handshakes                                              8 + 8 p cycles
================================  ====================  =================================

The top's bench runs ``test=rx_slow`` with periods of 1.6 ns on channels 0 and
1, 1.25 ns on channel 2 and 1.1 ns on channel 3. Channels 0 to 2 are beyond
the range (5 p + 6 gives up to 14 cycles at 1.6 ns), so the run is a stress
run of the handshakes and the read path at a slow ``rx_clk``, not a run in the
supported range. Channel 3 and the other runs stay within it.

Write replay
------------

Each channel's replay buffer has 64 entries: the 64x256 data SRAM holds the
burst, and the 64x28 tag SRAM holds the 24-bit tag and a 4-bit check. The write
and acknowledge pointers are 10-bit counts. An entry's address is ``count[5:0]``
and its check is ``count[9:6]``. Replay compares the check it reads with its
own pointer and sets the channel fault on a mismatch. Traffic can't cause a
mismatch, so the check guards only against a corrupted SRAM. The SRAMs are
single port. They are written in normal operation, and read during replay.

Every normal write is written at the write pointer in the send stage, and the
pointer advances. Every burst carries a record bit from the send stage to
``phy_tx``, and a one-bit delay line records, for each cycle, whether a recorded
burst left ``phy_tx`` in that cycle. Its tap is aligned with the registered
device flag, ERR_LATENCY + 1 cycles after the departure.

* Tap set, flag clear: the acknowledge pointer advances. Acknowledgements are in
  order.
* Tap set, flag set: the burst at the acknowledge pointer failed.
* Tap clear: the flag is ignored.

On a failure the delay line and the record bits of every burst in flight are
cleared, including the bursts that move at the edge that ends the failure cycle
(the departure of that cycle, the write accepted in it and a notice that
transfers in it). Those bursts leave at their fixed time without being recorded,
since they are replayed anyway (R2). A burst that enters the send stage after
that edge is recorded. Note that a rule such as "recording starts again with the
first replayed burst that leaves" is not enough: after a restart, a burst of the
earlier pass can still be in flight, and recording it would acknowledge a write
that failed and was never sent again. The protocol models found this case.

The failure count of the burst at the acknowledge pointer goes up, and is
cleared whenever the pointer advances, so failures of different bursts never
add up. When the count reaches RETRY_LIMIT the channel fault is set. The flags
of bursts sent behind a failing burst are ignored (R2) and never reach the
count, so a burst can be sent more than RETRY_LIMIT times before the fault
(interface document, section Channel fault). Otherwise the replay starts from
the acknowledge pointer and runs to the write pointer. Each entry is read from
both SRAMs and offered on ``sch_wrp``, and leaves 4 cycles after its notice
transfers. A failure during the replay restarts it from the acknowledge
pointer, and a restart wins over the end of the replay when both fall in one
cycle. A restart or a fault withdraws an offer that has not transferred.

RETRY_LIMIT resets to 8 from release 1.1 (ECO 1), so until a packet changes it
the fault rises at the eighth failure in a row at the acknowledge pointer.
Release 1.0 reset it to 4.
We changed it because the scheduler's start-up programs no RETRY_LIMIT, and the
system's write-retry policy takes a channel out of service only after eight
failed sends of one burst in a row. From release 2.1 (ECO 2) a value of 0
turns the limit off, and the packet that sets it is otherwise unchanged.

While RETRY_LIMIT is 0, a RETRY_LIMIT packet that the scheduler offers while
``sch_wr_ready`` is low loads the limit without a transfer, so that the
scheduler can end an endless replay while the port is held. The write input
decodes the offer from the port as it decodes a taken packet, and the
configuration decoder loads the limit only while it is 0, so a second offer
changes nothing.

``sch_wr_ready`` is lowered early enough that every accepted write proceeds at
the normal latency. The write accepted in the cycle in which a failure is seen
is written into the buffer in the first cycle of the replay, and the replay's
first read waits one cycle for it, so no accepted write ever waits. For that
reason the write input has no skid buffer.

The full check counts the entries in the buffer, the write in the input
register and the one that may transfer in the current cycle. Full rate never
fills the buffer. A scheduler writing in every cycle keeps at most
ERR_LATENCY + 7 writes unacknowledged, so it is never stopped while
ERR_LATENCY is at most 57. The limit of 48 leaves 9 entries spare, which means
that the full check is a guard that no legal configuration reaches.

Read sequencing
---------------

Each channel numbers the bursts that leave its elastic buffer, and those
reported lost, with a 24-bit sequence number. The outcome rules, the reissue
runs and ``sch_rd_restart`` are in the interface document, section Scheduler
read and reissue. The run length on ``sch_rrq_len`` answers two cases of a
pending count: a good burst between two failed ones is no longer both returned
and reissued, and a run built up during a stall leaves in one request.

Configuration
-------------

Configuration packets are writes whose tag has ``tag[23:8]`` all ones. They are
consumed at the send stage, take no PHY slot and are not kept for replay, but
RETRY_LIMIT loads at the port, and also from an offer while ``sch_wr_ready`` is
low and the limit is 0. The registers are in the interface document, section
Registers.

Sizing
------

The counts below come from one build, ``make signoff`` at commit e9184a8, and
``make cell-counts`` prints them again from any build. A synthesized count is
the number of kit cells in the level's netlist (SS libraries, RVT, LVT and
SLVT mixed, registers kept). A routed count is the number of logic cells in
the final layout, without fill and tap cells (the flow inserts no decap
cells). The SRAMs and partitions are counted apart.

============== ============= =========== ======= ==================================
level          plan (cells)  synthesized routed  note
============== ============= =========== ======= ==================================
lanecodec_chan 24,000        16,355      19,824  EB_DEPTH 6 (15,974 at depth 5)
lanecodec      16,000        24,111      45,672  own cells, 8 SRAMs and 4 partitions
                                                 apart
whole block    112,000       89,531      124,968 4 partitions and the top
============== ============= =========== ======= ==================================

The routed counts leave out 78,587 fill and 881 tap cells in the partition and
245,088 fill and 4,681 tap cells in the top. The sign-off records of the same
run give the same synthesized counts.

The partition is below the plan, because the datapath maps to fewer cells
than estimated. The top is above it in synthesis, mostly because of the four
280-bit return queues, and layout nearly doubles it. It adds about 10,000
buffers in repair, 5,900 hold buffers, 4,770 port buffers and 700 clock tree
cells to the 24,111 of synthesis. In the partition, layout adds about 1,400
hold buffers, 1,250 port buffers, 560 repair buffers and 250 clock tree cells.
The corrected estimate of the whole block is therefore about 125,000 cells:
about 20,000 in each partition and 46,000 in the top.

The outline follows from the areas of the first synthesis, in which the top
had 23,927 cells with its 12 blocks. A partition has 2,456.6 um2 of cells,
2,840.9 um2 with the scan flops and port buffers, so at 54% its core needs
5,260.9 um2, which gives 78.624 x 68.85 um (251 rows). The top has 5,182.7 um2
of its own cells with scan and port buffers and 6,575.5 um2 of SRAMs, so at
52% it needs 22,605 um2 of core outside the partitions. With the four
partitions that is about 44,300 um2, and at 5:1 the die is 473.904 x 94.77 um.
The row then holds, per channel, the partition, a 3.6 um gap, the 33.25 um
data SRAM and a 2.03 um gap, and the band above the partitions is 22.31 um.

The outline was frozen at RTL freeze (commit a4ce0c6, see the README). It is
the one that the utilization targets give above, and the routed layouts keep
it.

================ ============== ============== =============
level            width (um)     height (um)    area (um2)
================ ============== ============== =============
lanecodec (die)  473.904        94.77          44,911.9
lanecodec (core) 473.04         93.69          44,319.1
lanecodec_chan   78.624         68.85          5,413.3
================ ============== ============== =============

The die is 5.0006:1. The tree, the repairs and the hold buffers later raise
the cells' share of the core to about 58% in a partition and 59% at the top
(outside the partitions), and both levels still route clean.

Floorplan
---------

The outline is 5:1, with the PHY along the south long edge and the scheduler
across the L2 channel to the north. The four partitions stand in a row along the
south edge, 4.8 um above it, and each channel's data SRAM stands upright in a
column of its own between its partition and the next, so the row reads
partition, SRAM, partition, and so on. Every gap between hard blocks in the row
is at most 10 um. The strip under the row holds ``rx_cap`` and the port
buffers. The band above each partition, and the space under its data SRAM, hold
the channel's tag SRAM and channel logic.

The data SRAM stays upright (R0 or MY). A rotation by 90 degrees would turn its
gates across those of the standard cells, which a FinFET process can't make.
Upright it is 46.8 um tall, more than the band above a partition of the planned
shape. An L-shaped partition, low under the SRAM, was tried first. It placed
well inside, but its abstract is a rectangle, and the top's placement check then
reports the SRAM in the notch as an overlap. The partitions are therefore
rectangles, narrower and taller than planned, with the SRAM beside them. The
SRAM's pins, all on one vertical edge on M4, face the channel logic. Note that
the partitions are then further apart than the 10 um channels of the plan,
because an SRAM column stands between each pair. The gaps themselves stay within
10 um.

Partitions route on M1 to M6 with supply pins on M6. The top routes on M1 to M7
and has an M8 and M9 power mesh. Static IR drop is shared as 1.0% inside a
partition and 2.0% from the bumps to the partition pins and top cells.

Spare cells
-----------

Release 1.1 had no spare cells, so ECO 1 had to place new cells and was not a
metal-only change. From release 2.0 on, both levels carry clusters of spare
gates and a spare scan flop from their base layers on. A late fix can then be
made by changing metal and vias only: a spare's tie is cut, its inputs are
wired to the nets of the changed logic and its output to the register or gate
that it now drives. The partition and the top each have their own spares,
because a partition is hardened once and a change inside it is made in its
own layout.

ECO classes
~~~~~~~~~~~

The changes that this block can expect follow from what its registers do.
Every reset is synchronous at the flops (see Resets above), so a reset value
is part of a register's next-state logic like any other term. The table gives
the cells that one register bit needs for each class.

=============================== ============================================ ==========================
class                           example                                      cells for one bit
=============================== ============================================ ==========================
reset value or load condition   RETRY_LIMIT resets to 8 (ECO 1)              1 OR2 or AND2, 1 INV
term added to a condition       a replay hold gains a FIFO-full term         1 AND2, OR2, AO21 or OA21
term dropped from a condition   an error flag ignores a masked lane          a tie cell, or 1 BUF
inverted polarity               an active-low strobe taken as active-high    1 INV
mux select                      a different source for a read-queue field    1 AO22, 1 INV
parity or CRC term              one more bit in a check sum                  1 XOR2
added register bit or stage     a flag delayed by one cycle                  1 scan flop, 1 AND2, 1 BUF
=============================== ============================================ ==========================

ECO 1 is the measure of the first class: two bits of ``retry_limit`` in four
channels took 16 cells, two for each bit. In the last class the AND2 makes
the new flop's synchronous reset and the BUF is a hold buffer, since a new
flop next to its source has a short data path and a metal-only change can't
add a delay cell later.

A cluster holds one change of any single class for one bit, plus a second
inverter, since three of the classes need one. NAND2 and NOR2 come in as
well, because with the inverters they make an AND or OR of either polarity
when the plain AND2 or OR2 of the cluster is taken. A change of several bits
takes the nearest clusters in turn.

=========== ===== ======================================= ===========
cell (LVT)  count for                                     width (um)
=========== ===== ======================================= ===========
INVx2       2     polarity, mux select, inverted reset    0.432
NAND2x1     1     AND or OR of either polarity            0.324
NOR2x1      1     AND or OR of either polarity            0.324
AND2x2      1     reset value, added term, new reset      0.324
OR2x2       1     reset value, added term                 0.324
AO21x1      1     added term                              0.324
OA21x2      1     added term                              0.378
AO22x1      1     mux                                     0.486
XOR2x2      1     parity or CRC term                      0.594
BUFx2       1     hold buffer, long wire                  0.270
SDFHx1      1     added register bit                      1.350
TIEHIx1     1     a constant 1 for a dropped term         0.162
TIELOx1     2     the cluster's own ties                  0.324
=========== ===== ======================================= ===========

That is 15 cells, 5.616 um of row and 1.516 um2 per cluster. The spares are
LVT. The ECO 1 record showed that new gates on the top's thin paths needed
LVT to meet setup, and a metal-only change can't swap the threshold of a
spare. The scan flop is the design's own scan style, the SDFH that the flow
swaps every plain flop into.

Distribution
~~~~~~~~~~~~

Clusters stand at the centres of a grid of cells over each level's
standard-cell area, outside the macros with their halos and the gaps between
hard blocks. Each cell of a cluster takes the free site nearest to the grid
point, largest first, so that a cluster fills about 3 by 1.6 um where the
rows are free and a narrow column where they are not. A register
anywhere in a grid cell is then at most half the pitch across plus half the
pitch up from the grid point, and the spare of a given kind lies up to about
1.5 um further within the cluster.

The partition takes a grid of 5 by 5 over its whole core, 15.55 um across and
13.55 um up, which makes 25 clusters. The east strip that the partition
leaves to the top on M4 to M6 takes clusters too, since cells there route on
M2 and M3.

The top's standard-cell area has three parts in each channel. The band and
the column under the data SRAM get a grid each:

======================================= ======== ================ ========
part (each of four channels)            clusters pitch (um)       reach
======================================= ======== ================ ========
band above the partition and its gap    4 x 2    20.3 x 10.3      15.3 um
column under the data SRAM              2 x 3    16.6 x 14.4      15.5 um
======================================= ======== ================ ========

The band is 81.2 um across and 20.6 um high (22.3 um up to release 2.1),
since the data SRAM stands at the north end of its column. The reach is half
the pitch across plus half the pitch up. The 2.2 um strip east of the last data SRAM gets three more
clusters, at 25, 55 and 80 um up, because it holds part of channel 3's write
input registers. That made 59 clusters up to release 2.1.

In release 2.1 the strip under the row had no spares. Its rows ended 1 um
below the partitions, so only five rows of 2.5 um were free for cells, and it
carries every PHY wire of its channel. Five clusters per channel there (and
three in a second try) tripled the global-route overflow in channel 0's strip
and over partition 0 beside it, and global routing or detailed routing then
failed (the record Spare cells, section What failed). Its 732 registers, most
of them ``rx_cap``'s, were up to 89 um from a spare, so a change to them was
not a metal-only change.

From release 3.0 the partitions stand 1.728 um higher (9 tracks of 0.192 um),
at 4.8 um, so the strip is 4.26 um high and has 12 free rows. Outline, pins
and pin order stay as they were, so the PHY pins keep their places under the
partition pins and the wires that cross the strip get 1.728 um longer. The
band above the partitions shrinks from 22.31 to 20.58 um. A partition higher
than 4.8 um makes the grid builder put a short VDD strap on M7 beside
partition 0, which lengthens four of the M8 supply pins of the top's LEF, so
4.8 um is as high as the frozen LEF allows. Each channel's strip takes a row
of three clusters under its partition:

======================================= ======== ================ ========
part (each of four channels)            clusters pitch (um)       reach
======================================= ======== ================ ========
strip under the partition               3 x 1    26.2 x 3.3       14.8 um
======================================= ======== ================ ========

The top then has 71 clusters, and the spare-reach check judges every
register of both levels.

Applied to release 1.1's final layouts, these grids put every register of
the partition within 14.5 um of a cluster's centre (12.2 um for 95% of them)
and every register of the top outside the strip within 16.5 um (13.0 um).
The limits of the
spare-reach check allow about 3 um more for the spare's place within its
cluster and for the cluster's place near its grid point:

======================= ================= =================
level                   maximum           95th percentile
======================= ================= =================
``lanecodec_chan``      18 um             15 um
``lanecodec``           22 um             18 um
======================= ================= =================

The distance is Manhattan, from the register's centre to that of the nearest
spare of the kind, for every kind of the cluster. A change then needs wires
of at most twice the reach, 36 um in the partition and 44 um at the top. At
SS a 44 um wire on M3 adds about 1.6 kohm and 7 fF, which the kit's Liberty
prices at about 23 ps behind an x2 spare and about 41 ps behind an x1 one
(AO22x1, AO21x1, NAND2x1, NOR2x1). The top's paths have about 9 ps of setup
slack, so a change on a top path near its limit takes a spare within a few
um of the register, or is not a metal-only change.

A change of up to four bits of one class finds its spares within the limits
anywhere. Wider changes run out of near clusters first under the data SRAMs,
where a column holds six. A six-bit mux change on ``err_latency`` there puts
four bits up to 30 um from their spares, and a ten-bit change on
``read_ptr`` four bits at about 27 um. Such a change costs the wire delay
above, and we judge it by timing before it is made.

A metal-only change may use M1 to M5 and their vias in the partition. M6
stays as it is there, because it carries the supply straps and the top's
wires across the partition, and the partition's abstract and pins must not
change. In the partition's 10 um east strip the top routes on M4 and M5, so a
change there, and one that uses the five clusters of the strip, keeps to M1
to M3. The same holds in the top's strip under the row, where the PHY wires
cross on M5. A spare flop there is clocked from the tree of the register
that it takes over, and a new stage on a PHY input is no metal-only change,
because its hold needs a delay cell that no cluster holds. At the top it may use M1 to M7 and their vias. M8 and M9 carry the
power mesh and stay as they are, as they did in ECO 1.

Budget
~~~~~~

================== ======== ========== ============== ========== ==============
level              clusters spare area routed cells   share      leakage TT/SS
                            (um2)      in 1.1 (um2)              (nW)
================== ======== ========== ============== ========== ==============
``lanecodec_chan`` 25       37.9       3,035.2        1.25%      390 / 3,690
``lanecodec``      59       89.5       6,836.7        1.31%      930 / 8,700
================== ======== ========== ============== ========== ==============

From release 3.0 the top has 71 clusters, 107.7 um2 of spares, 1.57% of its
routed cell area (6,847.1 um2), leaking 1,116 nW at TT and 10,464 nW at SS.

The leakage is the kit's Liberty figure for each cell with its inputs low,
summed over both supply pins, and for the flop averaged over its stored
value. The LVT cells leak about ten times what RVT cells would, and the
whole block's spares (four partitions and the top) leak about 23 uW at SS
and 2.5 uW at TT, against the top's 122 mW. The power figures of release 2.0
show it.

The outline stays frozen, so the spares take their area from the placement
margin. They are placed after global placement, so the utilization targets
at the floorplan (54% and 52%) still count the synthesized netlist with its
scan swap and port buffers as before. With the spares counted the same way
the partition would stand at 54.6% and the top at 52.3%. After routing they
raise utilization by about 0.7 and 0.4 points, to about 58% and 60%.

Spares are counted in routed utilization and in the denominators of the cell
shares (hold cells, SLVT). They are never hold cells, since hold cells are
those that hold repair names and the kit's HB delay cells, and spares are
neither. They are not in the synthesized cell counts, which are taken from
synthesis. The routed counts include them (375 cells in the partition, 885 at
the top).

Electrical rules
~~~~~~~~~~~~~~~~

* Every spare input is tied low through a TIELO of its own cluster. Each of
  the two TIELOs drives at most 16 inputs within about 3 um, and no tie net
  leaves its cluster until a metal-only change drops a term. That change
  joins the term's pin to the nearest TIELO's net, which may then reach up
  to 20 um out of the cluster. The net stays untimed and drives only inputs.
* Every spare output is left open, the TIEHI's too.
* The spare flop's clock, data, scan data and scan enable are tied low, so
  no clock tree drives it and it is in no scan chain. A metal-only change
  that uses it cuts the tie from its clock pin and joins it to the nearest
  leaf net of the register tree of its clock (``dfi_clk`` nearly everywhere).
  One more sink on a leaf buffer moves that leaf's arrival by about a
  picosecond. The same change stitches it into the nearest chain of that
  clock, also in metal: the link between two neighbouring flops is cut, the
  first one's output goes to the spare's scan input and the spare's output to
  the second one's, and its scan enable joins ``scan_en``. Full scan then
  holds, and the scan trace counts the spare as soon as its scan input leaves
  the tie.
* The cluster's buffer gives about 14 ps of hold delay at FF. An added stage
  whose data path needs more, such as a stage on a ``u_wr_in`` port register
  (60 to 100 ps of hold cells in release 1.1), is not a metal-only change.
* Spares are named ``spare_<cluster>_<cell>``, and their tie nets
  ``spare_<cluster>_tie<n>``.
* Spares are placed after global placement and the scan chains, before the
  clock tree and fill, at fixed locations. They are marked dont_touch, the
  flops once the tree is built, so that sizing, buffering, hold repair and
  buffer removal leave them alone.
* Unused spare flops are the only unclocked registers that the placed-level
  check allows, and unused spares are the only scan flops that the scan
  trace leaves out of the chains. Both checks fail on any other.
* The sign-off command gets an [[allow]] entry for them only where it asks
  for one, by their names and with a reason.

A metal-only change takes the nearest spares, and registers around them then
stand further from the next spare of each kind. With one spare of a kind per
cluster, a spare taken in a column under a data SRAM leaves its neighbours
up to about 30 um from the next, past the limits above, because the
column's clusters are 14 to 17 um apart. The limits are therefore the
release's, and after an ECO the measurement leaves the used spares out and
shows what the next ECO would pay there.

The measurement ``make spare-reach`` reads each level's final DEF and gives
the maximum and the 95th percentile of the distance from every register to
the nearest spare of each kind, with the count, area and leakage of the
spares. It fails where a figure is over the limits above, and it runs in
``make signoff``.
