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

![Routed top, M2 to M5: four partitions in a row with the data SRAM columns between them](runs/lanecodec_routed.png)

The specification is in the [Ukulele-LaneCodec plan](doc/plan.rst) and the
[Ukulele-LaneCodec interface](doc/interface.rst) document, the review of the
plan in the [Design review](doc/design_review.rst), the chip's side in the
[Ukulele-LaneCodec integration](doc/integration.rst) notes, and the run
records in [runs/](runs).

## Release 1.1

Release 1.1 is release 1.0 with ECO 1, in which RETRY_LIMIT (configuration
address 0x02) resets to 8 instead of 4 in every channel after `dfi_rst_n`.
Its range of 1 to 15, the packet that sets it and everything else stay as
they were. The plan, section Write replay, gives the reason.

Release 1.1 is commit 8303607. From a clean checkout of that commit, with
`build/` empty, `make signoff THREADS=8` rebuilt release 1.0 to GDS, applied
ECO 1 and gave SIGNOFF PASS on the partition (28 checks), on release 1.0's
top (30 checks) and on the ECO'd top (31 checks, record included), and every
project measurement passed on the ECO'd top, in 70 minutes. `signoff run
--release` then gave SIGNOFF PASS on the partition and on the ECO's
configuration. Excerpts are kept for the [partition](runs/release11-chan.txt)
and the [ECO'd top](runs/release11-eco1.txt).

ECO 1 is a patch in [eco/](eco/README.rst), which make applies to a copy of
the sources under `build/eco1/src`, so release 1.0's `rtl/` and `tb/` stand
and make still rebuilds release 1.0. The layout is a functional ECO on
release 1.0's routed top: the changed registers' cones are copied into the
routed database, dead gates swept, only the 16 new cells placed with every
other cell locked, and only the nets whose pins changed rerouted. The
layout has no spare cells, so it is not a metal-only ECO. The partition,
outline, pins, clock tree, supply mesh and the top's LEF are release 1.0's.
The ECO'd top has its own sign-off configuration,
`signoff/lanecodec_eco1.toml`, with the same locked limits, a `[frozen]`
table and goals on the change. Its sign-off gave SIGNOFF PASS (30 checks,
setup +7.2 ps and hold +2.6 ps at SS), and every project measurement passed
on it. The record [ECO 1: RETRY_LIMIT resets to 8](runs/eco1.rst) gives the
cones, the cells, the timing before and after and what failed on the way.
The integration notes, section Changes in release 1.1, say what changed for
the chip.

Open in release 1.1:

- CI runs the function checks, the ECO's bench case and nothing else on the
  patched sources. The unit tests, random-start runs, placement of the top
  and the early sign-off in CI run on release 1.0's sources, and
  `make signoff` runs the four-state check and the scan shift on the ECO'd
  top.
- `make prove-need-req` proves the survivor on release 1.0's RTL, not on the
  patched copy, whose `cfg_dec` differs only in the retry limit's reset value.
- The known weaknesses under the table, which block neither release.

## Release 1.0

Release 1.0 is commit c0779a2. From a clean checkout of that commit, with
`build/` empty, `make signoff SIGNOFF_FLAGS=--release THREADS=8` rebuilt both
levels to GDS and gave SIGNOFF PASS with the release bars on the partition
`lanecodec_chan` (28 checks) and on the top `lanecodec` (30 checks, lock,
die-area goal and record included). Every main figure equals
`runs/signoff.csv`, and the project's own measurements, the four-state check,
the scan shift through the final netlists and the check of the top's views
all passed, so the run passed in full (40 minutes at 8 threads). Excerpts of
its logs are kept for the [partition](runs/release-chan.txt) and the
[top](runs/release-top.txt). What closed the top is in the record
[Closing the top](runs/closure.rst).

RTL freeze was declared at commit a4ce0c6. The frozen outline (die 473.904 x
94.77 um at 5:1, partition 78.624 x 68.85 um) is derived in the plan, section
Sizing, and the locked limits hold it as die-area goals (44,912 and 5,414
um2). ECO 1 keeps that outline.

## Targets

The release 1.0 figures come from the whole `make signoff` at commit e9184a8,
which the release run at c0779a2 repeated figure for figure, at SS with 5%
derates and 30 ps setup uncertainty unless a row says otherwise. The bench
figures come from the RTL. The release 1.1 figures come from the ECO'd top of
commit a09814d, its sign-off (`runs/signoff-eco1.txt`) and `make
eco-measure`. Where a row says "as 1.0", the figure rests on release 1.0's
partition, floorplan or clock tree, which the ECO leaves as they are.

| target | limit | release 1.0 | state in 1.0 | release 1.1 |
|---|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`) | met | 1000 |
| write latency | at most 7 cycles | 5 (bench) | met | 5 |
| read latency | at most 12 cycles without backlog | 11 (bench) | met | 11 |
| sign-off, partition | SIGNOFF PASS | PASS, 27 checks | met | as 1.0 (PASS, 27 checks) |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | met | ECO'd top PASS, 30 checks (frozen and goals included) |
| routed setup (sign-off) | not negative, SS, both modes | partition +41.6 ps, top +9.0 ps | met | partition as 1.0, top +7.2 ps |
| routed hold (sign-off) | not negative, SS, TT, FF, both modes | partition +6.5 ps, top +2.6 ps | met | partition as 1.0, top +2.6 ps |
| flat timing across both levels | setup and hold met, SS, TT, FF, func and shift | setup +8.2 ps, hold +3.6 ps worst (`make measure`) | met | setup +3.0 ps, hold +3.6 ps |
| dfi_clk insertion and skew | 595 ps, 100 ps, over the func-mode dfi_clk registers of both levels, in func and shift, SS, TT, FF | func 451.1 to 487.8 ps, skew 36.7 ps; shift 531.9 to 568.6 ps, skew 36.7 ps (SS) | met | func 451.1 to 487.2 ps, skew 36.0 ps; shift 531.9 to 567.9 ps (SS) |
| rx_clk insertion and skew | 350 ps, 80 ps, over each rx_clk's registers in func | at most 320.7 ps; 34.0, 15.0, 25.9, 46.0 ps (SS) | met | as 1.0 |
| scan_clk skew and rx_cap lead in shift | figures, no limit (flat shift timing judges them) | skew 142.8 ps at SS, 106.7 at TT, 86.9 at FF; rx_cap 35 to 124 ps ahead of the dfi_clk mean at SS | shown | skew 142.2 ps at SS |
| flat hold at FF by group | not negative | SRAM inputs +38.7 / +30.4 ps, top to partition +49.4 / +8.4, partition to top +25.2 / +25.2, PHY inputs +4.3 / +15.5 (func / shift) | met | as 1.0 (PHY inputs +4.3 / +15.5) |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 3.29% and 6.13% | met | partition as 1.0, top 6.12% |
| SLVT share | at most 35% of cells | 3.94% and 2.33% | met | partition as 1.0, top 2.33% |
| static IR drop (sign-off) | 1.0% partition, 2.0% top | 0.27% VDD, 0.34% VSS; top 1.40% VDD, 1.24% VSS | met | partition as 1.0, top 1.40% VDD, 1.24% VSS |
| routing, DRC and LVS | clean | both levels clean in sign-off | met | partition as 1.0, top clean |
| outline | 5:1 | 473.904 x 94.77 um (5.0006:1), frozen | met | as 1.0 |
| utilization | 54% partition, 52% top, at the floorplan | 53.9% and 51.9% of the core; 57.6% and 59.2% after routing | met | as 1.0 at the floorplan; top 59.2% after routing |
| gaps between partitions | at most 10 um | every channel between hard blocks of the row is 3.6 or 2.03 um; the partitions stand 38.9 um apart with their data SRAM column between, because the upright SRAM doesn't fit the 22.3 um band and the placement check refused the L-shaped partition | met between blocks; partitions apart | as 1.0 |
| partition cells | about 24,000 | 16,355 synthesized, 19,824 routed (no fill or taps) | below plan | as 1.0 |
| top cells | about 16,000 | 24,111 synthesized, 45,672 routed (without the 12 blocks, fill and taps) | above plan, within the 32,000 limit | 23,890 synthesized, 45,676 routed |
| whole block | about 112,000 | 124,968 routed (four partitions and the top); the corrected estimate is 125,000 | above plan | 124,972 routed |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 19/20, partition 30/30 and 19/20 (18/20 from the top's bench alone, which is what a release counts) | met, survivors listed below | 30/30 and 19/20 |
| coverage | 90% lines and branches | 100% and 100% at both levels | met (runs in CI) | 100% and 100% |
| no unknown control output after reset | four-state run | none unknown, RTL and synthesized netlists (`make xcheck`) | met | met |
| scan shift through every chain | 16 chains | all 16 shift on the placed netlists (CI) and on the final netlists (`make signoff`) | met | met |

Known weaknesses and open items:

- The top's routed slack is thin. Release 1.0's sign-off reads +9.0 ps of
  setup and +2.6 ps of hold, on the scheduler's read ready and on a PHY
  input. The flow's extraction reads up to 8.1 ps more setup and 4.8 ps more
  hold than sign-off on port paths (the record
  [Flow timing against sign-off](runs/correlation.rst)), and the margins of
  the flow's repair after routing cover exactly that, so a change of budgets
  or floorplan needs the comparison again. The comparison was made on
  release 1.0's layouts.
- Two mutants survive. `rx_demap.out_valid` without its reset differs only
  in the first cycle of an rx reset, in which the buffer write is held by the
  same synchronized reset, so no reset of legal length shows it at the
  partition's ports (the Testbench notes, section Partition bench). It has
  no proof. `~need_req` stuck at 1 in `cfg_dec` differs only when the
  partition's `cfg_ack` falls while the top's `rx_in_reset` is already low,
  which an rx reset of 3 cycles shows. `make prove-need-req` proves it
  equivalent to the RTL at the top's ports for every legal stimulus (resets
  of at least 8 cycles, rx_clk in the supported range), a model-checker
  proof on the whole RTL top with two failing cases (the record
  [Configuration decoder: the `~need_req` survivor](runs/need-req.rst)), so
  it stays listed with that proof, which runs outside CI (about 10 minutes).
  `confirmed` stuck at 1 in `cfg_sync` survives the top's bench and is
  caught by the partition's own bench. A release counts only the top's
  bench, so the release run lists it as a survivor of the partition (18 of
  20 control mutants, against the bar of 14).
- rx_clk is supported from 1.0 to 1.2 ns (the plan, section Receive clock
  range). The bench's `test=rx_slow` runs three channels beyond that, at 1.6
  and 1.25 ns, as a stress run. It passes, but the read latency limit doesn't
  hold there.
- The replay buffer's full guard and the tag check mismatch can't be reached
  from the ports in legal use.
- The static drop is fed over the whole M9 mesh, which stands in for the
  bumps. No bump map is given.
- ECO 1 took 1.8 ps of the top's setup slack at SS (sign-off +9.0 to +7.2 ps,
  flat +8.2 to +3.0 ps), because a hold buffer on `sch_wr0_data[2]` now also
  drives the new gates. The cone step proves each of its cuts by simulating
  every value of the cut's start points, and sign-off's equivalence proves
  the edited layout against the patched netlist. The step's choice of
  changed registers rests on random patterns alone.
- Flat timing counts 1,044 drivers without parasitics. Every one drives no
  load (spare adder carry outputs and a spare tie cell), and the run fails on
  any other; the lane-offset bound at the partition pins is mapped onto the
  flat paths (the record [Flat timing: drivers without parasitics and the lane-offset bound](runs/flat-timing-findings.rst)).
- The scan_in links across the boundary read +5067.0 ps of hold in shift,
  because each starts at a lockup latch half a period later, so that group's
  figure says little.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the sign-off command's function checks of both levels
and of the ECO configuration (`lock`, `design`, `bench`, `coverage`,
`mutants`), the four-state check after reset, the top's bench from random
start states with its failing case (`make random-start`) and the scan shift
simulation, synthesis and the layout flow through placement of both levels
with checks for unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, the equivalence proof of the partition's
placed netlist (scan flops and repair buffers included) against the RTL, the
floorplan and scan check with its failing cases, and `signoff run --early` on
both levels. Other targets: `make bench` (every bench run in Verilator),
`make eco-layout` (release 1.0, then the ECO'd top and its views),
`make prove-need-req` (the proof of the `cfg_dec` survivor and its cases,
about 10 minutes, outside CI), `make correlation` (the flow's slack against
sign-off's), `make model` (the Murphi models of the write replay, outside
CI), `make place-LEVEL`, `make picture-LEVEL`, `make pictures` (the final
layouts and the top's clock trees, into `runs/`, see the record
[Layout pictures](runs/pictures.rst)) and `make cell-counts` (each level's
cells as synthesized and as routed).

`make signoff`, outside CI, rebuilds release 1.0 to GDS and its hand-off views
and applies ECO 1. It then runs the sign-off command on the partition, on
release 1.0's top and on the ECO'd top (`signoff/lanecodec_eco1.toml`), one at
a time. Last it runs the project's own measurements on the ECO'd top: `make
measure` (flat timing at SS, TT and FF in both modes, the clock trees flat
across both levels, hold, SLVT and utilization shares, and the gaps between
blocks), the four-state check, a scan shift through the final netlists, the
check of the top's views for the chip (`make check-handoff`, their timing
against the routed top's at each corner and their pins against the final DEF)
and the comparison of the top's LEF with release 1.0's. It fails when any of
these fails. Release 1.0's run from a clean build took 40 minutes at 8
threads, of which a sign-off of the top takes about 20 minutes and 36 GB. The
release run of release 1.1 took 70 minutes.
Release 1.0's figures were recorded in `runs/signoff.csv` by a run with
`SIGNOFF_FLAGS=--record`.

The project needs these installed tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools as
listed in [Tools](tools/README.rst), Verilator, SymbiYosys with Yosys's
`read_slang` and ABC (for `make prove-need-req`), OpenROAD and ImageMagick's
`magick` (for pictures), and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `build/` holds every result and is never committed.
