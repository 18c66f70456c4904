# Ukulele-LaneCodec

Ukulele-LaneCodec is a GDDR7 PAM3 data codec with write replay for one 32-bit
device (four channels of eight DQ lanes), on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). Each channel partition `lanecodec_chan` closes 256-bit write bursts
with a CRC-8, maps them to ternary symbols, and aligns, decodes and checks
received bursts across an elastic buffer from its rx_clk into dfi_clk. It is
hardened once and placed four times under the top `lanecodec`, which keeps
every unacknowledged write in a 64x256 SRAM per channel (tags in a 64x28),
replays them when the device flags a CRC error, numbers reads and asks the
scheduler to reissue failed ones, and decodes configuration packets.

![Placed top: four partitions in a row with the data SRAM columns between them](runs/lanecodec_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs).

## Status

Both levels are routed to GDS and signed off by the `signoff` command in a
whole `make signoff` run from a clean build: the partition `lanecodec_chan`
gives SIGNOFF PASS (26 checks) and the top `lanecodec` gives SIGNOFF PASS (29 checks).
Both runs are recorded in `runs/signoff.csv`, with excerpts in
[runs/signoff-chan.txt](runs/signoff-chan.txt) and
[runs/signoff-top.txt](runs/signoff-top.txt). The project's own measurements
in the same run pass but for one: in the scan shift mode the scan clock has
142.8 ps of skew at SS against 100 ps (see the open items and
`signoff/pending`). What changed to close the top is in
[runs/closure.rst](runs/closure.rst).

RTL freeze is declared at commit a4ce0c6. Since then the RTL has changed only
in the replay controller's `send_collision` assertion, which fired from a
random start before the reset had acted. Synthesis gives the same netlist as
before (see [runs/send-collision.rst](runs/send-collision.rst)). The frozen
outline (die 473.904 x 94.77 um at 5:1, partition 78.624 x 68.85 um) is stated
in doc/plan.rst, section Sizing.

Figures come from the layouts built by `make signoff` at commit 30af14d
(flow and scripts as committed there), at SS with 5% derates and 30 ps
setup uncertainty unless a row says otherwise. The bench figures come from the
frozen RTL.

| target | limit | measured | state |
|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`) | met |
| write latency | at most 7 cycles | 5 (bench) | met |
| read latency | at most 12 cycles without backlog | 11 (bench) | met |
| sign-off, partition | SIGNOFF PASS | PASS, 26 checks | met |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | met |
| routed setup (sign-off) | not negative, SS, both modes | partition +41.6 ps, top +3.3 ps | met |
| routed hold (sign-off) | not negative, SS, TT, FF, both modes | partition +6.5 ps, top +6.1 ps | met |
| flat timing across both levels | setup and hold met, SS, TT, FF, func and shift | setup +4.2 ps, hold +5.4 ps worst (`make measure`) | met |
| dfi_clk insertion and skew | 595 ps, 100 ps, all levels | 451.2 to 487.7 ps, 36.5 ps | met |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 320.7 ps; 34.1, 15.1, 25.4, 46.0 ps | met |
| scan_clk skew in shift | 100 ps (dfi_clk's, as the project applies it) | 142.8 ps at SS, 106.7 at TT, 86.9 at FF | open |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 3.29% and 6.32% | met |
| SLVT share | at most 35% of cells | 3.94% and 2.29% | met |
| static IR drop (sign-off) | 1.0% partition, 2.0% top | 0.34%; top 1.40% VDD, 1.24% VSS | met |
| routing, DRC and LVS | clean | both levels clean in sign-off | met |
| outline | 5:1 | 473.904 x 94.77 um (5.0006:1), frozen | met |
| utilization | 54% partition, 52% top, at the floorplan | 53.9% and 51.9% of the core; 57.6% and 59.2% after routing | met |
| gaps between partitions | at most 10 um | 3.6 and 2.03 um between blocks of the row; the partitions stand 38.9 um apart with an SRAM column between | see doc/plan.rst, Floorplan |
| partition cells | about 24,000 | 16,355 synthesized, 19,824 routed | below plan |
| top cells | about 16,000 | 23,927 synthesized (8 SRAMs and 4 partitions included) | above plan, within the 32,000 limit |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 19/20, partition 30/30 and 19/20 | met, survivors listed below |
| coverage | 90% lines and branches | 100% and 100% at both levels | met (runs in CI) |
| no unknown control output after reset | four-state run | none unknown, RTL and synthesized netlists (`make xcheck`) | met |
| scan shift through every chain | 16 chains | all 16 shift on the placed netlists (CI) and on the final netlists (`make signoff`) | met |

Open items that are known now:

- In the scan shift mode the top's `rx_cap` registers take the scan clock
  through their test mux from a branch 250 ps ahead of the mean register, so
  that the PHY inputs need no hold padding in shift. Flat timing shows them
  shifting up to 140 ps early, which gives scan_clk 142.8 ps of skew at SS
  and 106.7 ps at TT. Shift timing is met flat (setup +89.2 ps, hold +8.4 ps).
  A branch aimed 120 ps ahead added about 1,000 hold cells in the strip under
  the partitions and global routing then failed. Cutting the PHY inputs' hold
  check in shift with a branch 100 ps ahead still left 102.6 ps, and
  sign-off refuses a port without a hold check, so this stays open.
- The top's routed slack is thin: sign-off reads +3.3 ps of setup and
  +6.1 ps of hold, a few ps less than the flow's own extraction. The ECO
  holds 5 ps of setup and 7 ps of hold on its own figures for that reason.
- Two mutants survive. `rx_demap.out_valid` without its reset differs only
  in the first cycle of an rx reset, in which the buffer write is held by the
  same synchronized reset, so no reset of legal length shows it at the
  partition's ports (tb/README.rst, Partition bench). `~need_req` stuck at 1
  in `cfg_dec` differs only when the partition's `cfg_ack` falls in the one
  cycle after a LANE_OFFSET packet, and the top's own copy of the rx reset then
  owes the same request and restart a few cycles later, so no legal run shows
  it at the top's ports. A sequential equivalence check of the top after the
  reset, the mutant's synthesized netlist against the RTL, ended without an
  answer after 21 minutes (no relation found between the registers), so the
  survivor is not proved equivalent and stays listed. `confirmed` stuck at 1 in `cfg_sync`, the third survivor of the top's
  bench, is caught by the partition's own bench. The other survivors of the
  first run got better tests.
- rx_clk is supported from 1.0 to 1.2 ns (doc/plan.rst, Receive clock range).
  The bench's `test=rx_slow` runs three channels beyond that, at 1.6 and
  1.25 ns, as a stress run. It passes, but the read latency limit doesn't
  hold there.
- The replay buffer's full guard and the tag check mismatch can't be reached
  from the ports in legal use.
- The static drop is fed over the whole M9 mesh, which stands in for the
  bumps; no bump map is given.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the sign-off command's function checks of both levels
(`lock`, `design`, `bench`, `coverage`, `mutants`), the four-state check
after reset and the scan shift simulation, synthesis and the layout flow through
placement of both levels with checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, the equivalence proof of
the partition's placed netlist (scan flops and repair buffers included) against
the RTL, the top's bench from random start states (`make random-start`), the
floorplan and scan check, each with its failing cases, and `signoff run --early` on both levels. Other targets:
`make bench` (every bench run in Verilator), `make model` (the Murphi models of
the write replay, outside CI), `make place-LEVEL`, `make picture-LEVEL`.

`make signoff`, outside CI, rebuilds both levels to GDS and their hand-off
views, runs the sign-off command on the partition and then on the top, and
then the project's own measurements (`make measure`: flat timing at SS, TT and
FF in both modes, the clock trees flat across both levels, hold, SLVT and
utilization shares, and the gaps between blocks), the four-state check and a
scan shift through the final netlists. `SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv`. It fails when any of these fails; at commit 30af14d only
the clock measurement fails, on the scan clock's skew in shift. A run from a
clean build takes about 45 minutes at 8 threads, of which the top's sign-off
takes 20 and 36 GB.

The project needs these installed tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools as
listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD (for
pictures), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`build/` holds every result and is never committed.
