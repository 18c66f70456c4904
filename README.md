# Ukulele-LaneCodec

Ukulele-LaneCodec is a GDDR7 PAM3 data codec with write replay for one 32-bit
device (four channels of eight DQ lanes), on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). Each channel partition `lanecodec_chan` closes 256-bit write bursts
with a CRC-8, maps them to ternary symbols, and aligns, decodes and checks
received bursts across an elastic buffer from its rx_clk into dfi_clk. It is
hardened once and placed four times under the top `lanecodec`, which keeps
every unacknowledged write in a 64x256 SRAM per channel (tags in a 64x28),
replays them when the device flags a CRC error, numbers reads and asks the
scheduler to reissue failed ones, and decodes configuration packets. Both
levels carry clusters of spare cells for changes in metal alone.

![Routed top, M2 to M5: four partitions in a row with the data SRAM columns between them](runs/lanecodec_routed.png)

The specification is in the [plan](doc/plan.rst) and the
[interface](doc/interface.rst) document, the review in the
[Design review](doc/design_review.rst), the chip's side in the
[integration](doc/integration.rst) notes, and the run records in
[runs/](runs). [Releases](runs/releases.rst) gives every release with its
commit and how to rebuild it.

## Release 3.1

Release 3.1 is commit afb9a67, the closure run of release 3.0: the same RTL,
outline, pins and partition layout, with the two measurements that release
3.0's `make signoff` missed fixed at their cause (the record
[Release 3.1 closure](runs/respin31.rst)).

- The dfi_clk tree in shift ran 23 ps later than release 2.1's because the
  `scan_clk` way from its west pin to the dfi_clk mux had grown to five
  buffers on signal nets. The clock script now builds that way as part of the
  clock structure (two clock buffers 120 um apart under the trunk's rule, out
  of every repair's reach), and the latest register sits at 538.6 ps in shift
  at SS against the plan's 595 ps (release 3.0: 605.9 ps). The port capture
  registers keep their late clock, since both modes fit.
- Flat timing read the paths from `rx_cap` into the partitions about 10 ps
  below the top's own sign-off, because the partition's timing views were
  written without derates and the top never derates their setup and hold
  arcs. The views now keep them; flat hold at FF is +8.7 ps (release 3.0:
  +4.5 ps) and flat and top agree within 1.6 ps on those paths
  (`make boundary-hold`).
- The top's flow takes each port budget's reference register at each corner,
  as sign-off does, so its hold differs from sign-off's by 2.8 ps at most
  where release 3.0's differed by 15.5 ps, and the PHY inputs and the
  scheduler's write data and tag take delay cells under 10 ps of flow hold
  instead of 24 and 20 ps ([Flow timing against sign-off](runs/correlation.rst),
  section Release 3.1).

From a clean checkout of 98c6ccc, with `build/` empty, `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` built both levels in 41 minutes and gave
SIGNOFF PASS on the partition (27 checks) and the top (29 checks, both margin
goals met at +15.4 ps of setup and +6.6 ps of hold). Every project
measurement passed but one: `make check-handoff` found that the top's
hand-off view asks 4.7 ps less hold of `sch_rd1_ready` at TT and FF than the
routed top needs, on a path through a full adder's internal carry arc that
the layout tool's model writer times differently from its timer. Three
attempts left it, and it stands in `signoff/pending`. **So `make signoff`
exited non-zero and release 3.1 is not signed off; release 2.1 (340e9f9)
stays the last signed-off release.** `signoff run --release` then passed at
afb9a67 on both levels (SIGNOFF PASS, 28 checks on the partition and 30 on
the top; excerpts for the [partition](runs/release31-chan.txt)
and the [top](runs/release31-top.txt)). Commit afb9a67 differs from 98c6ccc
in the recorded figures, `signoff/pending` and documents only.

![Strip under channel 0's partition, routed on M1 to M5, with the foot of the partition and the data SRAM column on the right](runs/lanecodec_strip_routed.png)

## Release 3.0

Release 3.0 (541940b) is not signed off either. Its clean-checkout `make
signoff` gave SIGNOFF PASS on both levels but exited non-zero on the two
measurements that release 3.1 fixes: dfi_clk insertion in shift at SS
(605.9 ps against the plan's 595 ps) and flat hold at FF in shift (+4.5 ps
against the bound of +5 ps). It folded ECO 2 into the RTL and gave the
scheduler a way out of an endless replay (a RETRY_LIMIT packet offered while
the limit is 0 and `sch_wr{c}_ready` is low), and it moved the partitions up
to give the strip under them spare clusters ([Releases](runs/releases.rst)).

## Targets

The figures come from the release run of release 3.1 (`make signoff` from a
clean checkout of 98c6ccc, figures in `runs/signoff.csv` at afb9a67), at SS
with 5% derates and 30 ps setup uncertainty unless a row says otherwise.
Release 3.0's come from its release run (417ebb8), and release 2.1's top
figures are its ECO'd top's (`make signoff` from a clean checkout of
0ccc69b). The bench figures come from the RTL, which is release 3.0's.

| target | limit | release 3.1 | release 3.0 | release 2.1 | state |
|---|---|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`) | 1000 | 1000 | met |
| write latency | at most 7 cycles | 5 (bench) | 5 | 5 | met |
| read latency | at most 12 cycles without backlog | 11 (bench) | 11 | 11 | met |
| sign-off | SIGNOFF PASS on every level and every project measurement in one run | partition PASS (27 checks), top PASS (29, goals 6 of 6); every measurement passed but `make check-handoff`, so `make signoff` exited non-zero | PASS on both levels, two measurements missed | PASS | not signed off (release 2.1 is the last signed-off release) |
| routed setup (sign-off) | goal +10 ps, SS, both modes | partition +39.9 ps, top +15.4 ps | +39.9, +15.5 | +39.9, +4.7 | met |
| routed hold (sign-off) | goal +5 ps, SS, TT, FF, both modes | partition +8.4 ps, top +6.6 ps (FF, shift) | +8.4, +8.5 | +8.4, +0.1 | met |
| flat timing across both levels | +10 ps setup, +5 ps hold, SS, TT, FF, func and shift | setup +17.8 ps, hold +8.7 ps (FF) | +15.3, +4.5 | +9.4, +6.1 (bound 0) | met |
| dfi_clk insertion and skew | 595 ps, 100 ps, func and shift, SS, TT, FF | func 441.7 to 505.0 ps, shift 475.3 to 538.6 ps, skew 63.3 ps (SS) | func 434.8 to 482.9, shift 557.8 to 605.9, skew 48.1 | func 450.6 to 488.0, shift 534.8 to 572.2 | met |
| rx_clk insertion and skew | 350 ps, 80 ps, in func | at most 310.6 ps; skew 27.7, 30.1, 21.0, 38.0 ps (SS) | at most 311.4 | at most 317.9 | met |
| scan_clk skew in shift | figure, no limit (flat shift timing judges it) | 172.8 ps at SS | 168.7 | 150.2 | shown |
| flat hold at FF by group | +5 ps | SRAM inputs +26.7 / +23.1, top to partition +49.4 / +14.5, partition to top +27.8, PHY inputs +15.7 / +18.8 ps (func / shift) | +32.9, +50.5 / +4.5, +27.7, +22.3 / +22.1 | +28.6, +52.5 / +8.4, +25.9, +13.5 / +5.2 | met |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 3.64% and 7.19% | 3.64%, 7.00% | 3.64%, 6.21% | met |
| SLVT share | at most 35% of cells | 3.96% and 1.73% | 3.96%, 2.81% | 3.96%, 3.21% | met |
| static IR drop, routing, DRC, LVS | sign-off | both levels pass; top's drop 1.48% | pass, 1.45% | pass | met |
| outline and pins | 5:1, frozen | 473.904 x 94.77 um; the top's LEF byte for byte release 2.0's (`make check-lef-release`) | the same | frozen | met |
| hand-off views | the top's views within 2 ps or 2% of its own timing | 595 of 597 figures; `sch_rd1_ready` hold fall 4.7 ps under at TT and FF | all | all | missed (Open) |
| utilization | 54% partition, 52% top, at the floorplan | 53.9% and 51.9%; 58.8% and 59.2% routed, spares counted | the same | 58.8%, 59.7% routed | met |
| spare cells | about 1% to 2% of cell area, every register within the plan's reach | 25 clusters and 71; every register within reach at both levels (`make spare-reach`) | the same | the strip had none | met |
| cells | about 24,000, 16,000 and 112,000 | 16,355 and 23,914 synthesized; 20,525 and 45,851 routed (spares included); 127,951 in the whole block | 16,355, 23,896; 20,525, 45,823 | 20,525, 46,929 routed | partition below, top above plan |
| power (sign-off, TT, func) | figure | 119.92 mW (top with partitions) | 120.06 | 123.07 | shown |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 19/20, partition 30/30 and 19/20 | the same | the same | met |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% | 100% | met |
| no unknown control output after reset | four-state run | none unknown (`make xcheck`) | none | none | met |
| scan shift through every chain | 16 chains | all shift on the placed and the final netlists | all | all | met |

## Open

`signoff/pending` lists the one project measurement that release 3.1's
release run missed. What stays open or weak:

- The top's hand-off view asks 4.7 ps less hold of `sch_rd1_ready` at TT and
  FF than the routed top needs (`make check-handoff`). The path runs through
  a full adder's internal arc from CON to SN, which the layout tool's model
  writer times differently from its timer by the same amount at every slew.
  Writing the view with the open timers had not finished one corner after
  15 to 20 minutes (the record [Release 3.1 closure](runs/respin31.rst), section The
  hand-off view's hold arc). Until that is fixed, a chip should add 5 ps of
  hold to that input.
- The top's hand-off views are written without derates, as the partition's
  were in release 3.0, so their setup and hold arcs leave out about 5% of
  the top's own clock and data paths; the chip must derate them or time the
  top flat (Design review, R31-5). The partition's flow still takes one
  port-budget reference for all corners, since its layout is release 2.1's
  (R31-4).
- The top's hold goal is met by 1.6 ps: its worst hold in sign-off is
  +6.6 ps on `u_wr_in3.in_lane_offset` in shift at FF, a scheduler input
  outside the three groups that take delay cells by threshold, whose flow
  hold differs from sign-off's by up to 5.6 ps at FF.
- The RETRY_LIMIT offer acts whatever holds ready low, not only a replay, so
  a scheduler with the limit at 0 must keep RETRY_LIMIT packets off the port
  until ready is high unless it means to end a replay. The offer turns an
  endless replay into the channel fault; only `dfi_rst_n` brings the channel
  back. The Murphi models leave out LANE_OFFSET and ERR_LATENCY, so an offer
  during those holds is checked by the bench alone, and the interface's
  bound on the cycles to the fault is derived, not enforced by a run
  (Design review, R3-3 and R3-7).
- No spare flop and no partition spare has been used by an ECO, and the
  metal-only stage has run on release 3.0's placed top only in its cases
  (`make test-spare-eco-cases`, in CI).
- `rx_cap` and the port buffers are placed freely in the strip. `make
  phy-wires` (in `make measure`) reports the PHY wires' routed length by
  lane without a limit: in release 3.1 a channel's longest receive lane is
  2.23 to 3.22 times its shortest, and receive lanes 6 and 7 of channels 0
  to 2 (and lane 5 of channel 2) run 1.51 to 1.92 times their channel's
  median, while the transmit lanes stay within 1.31 of each other.
  Placing them in lane order by script brought the receive lanes within 1.78
  of each other but spread the transmit lanes to 2.17 and cost 11 ps of the
  flow's setup, from a strip without room for the lane cells and the hold
  cells together, so it was left out (Design review, R3-14; the record
  [Release 3.1 closure](runs/respin31.rst), section PHY wires in the strip).
- Two control mutants survive, each with a proof outside CI.
  `make prove-need-req` proves `~need_req` in `cfg_dec` equal at the top's
  ports (the record [Configuration decoder: the `~need_req`
  survivor](runs/need-req.rst)). `make prove-demap-valid` proves that
  `rx_demap.out_valid` without its reset gives the partition's buffer the
  same writes as the RTL (the record [Receive decoder: the out_valid
  survivor](runs/demap-valid.rst)). The step from there to the ports rests
  on three facts read from the RTL, not on a tool, and a full miter at the
  ports gave no answer in 900 s.
- rx_clk is supported from 1.0 to 1.2 ns; `test=rx_slow` runs beyond that as
  a stress run. The replay buffer's full guard and the tag check mismatch
  can't be reached from the ports in legal use.
- The static drop is fed over the whole M9 mesh, which stands in for the
  bumps. No bump map is given.
- `duplicates` still pairs a few places that were left as release 3.0 was
  built: `scripts/cell_kinds.py` reads the netlist as `scripts/cell_counts.py`
  does, the two leaf-buffer steps of `flow/cts.tcl` (the RVT leaf buffers
  and the port capture buffers) have the same shape, a round of
  `test=retry_limit_off` repeats the scheduler steps of an older round, and
  `flow/cts.tcl` and `flow/cts_repair.tcl`, `flow/eco.tcl` and
  `flow/global_route.tcl` share their opening steps. The pairs that release
  2.1 listed (the case scripts' file lists, the replay models' shared rules,
  the ECO stages' library reading and scene setup) are folded.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the sign-off command's function checks of both levels
(`lock`, `design`, `bench`, `coverage`, `mutants`), the retry limit's failing
cases on release 1.0's reset value and on release 2.0's and 2.1's RTL, the four-state check after reset, the
bench from random start states, the scan shift simulation, synthesis and the
layout flow through placement of both levels with their checks and failing
cases (constraints, macros, supplies, unclocked registers, floorplan and
scan targets), the equivalence proof of the partition's placed netlist, the
ECO stages' failing cases (functional and metal-only, a full adder's two
outputs among them), the spare-reach, cell-kind, PHY wire and boundary-hold
cases, and `signoff run --early` on both levels.

`make signoff`, outside CI, builds both levels to GDS and their hand-off
views, runs the sign-off command on the partition and then the top, and runs
the project's measurements: flat timing and clock trees across both levels
at SS, TT and FF in both modes, cell shares, gaps, PHY wire lengths and cell
counts (`make measure`), the four-state check, a scan shift through the
final netlists, the check of the top's views (`make check-handoff`), the top's LEF against
release 1.1's pins and outline (`make check-lef-release`) and the distance
from every register to the nearest spare of each kind (`make spare-reach`).
Where a release carries an ECO (`SIGNOFF_ECO`, none in release 3.1), it
then applies the ECO to the top it built, signs the ECO'd top off with its
own configuration and runs the same measurements on it (`make eco-measure`).
It fails when any of these fails. Other targets: `make bench`, `make
correlation` (the flow's slack against sign-off's) and `make correlation-eco
ECO_NAME=NAME` (the same for an ECO'd top), `make prove-need-req` and
`make prove-demap-valid` (the proofs of the two surviving mutants, outside
CI), `make pictures`, `make area-record` (the top's cells by kind after
each stage), `make boundary-hold` (the worst flat hold paths into the
partitions beside each level's own sign-off figure), `make clock-path
REGISTERS=...` (a register's late clock path stage by stage), `make model`,
and the
ECO stage in [eco/](eco/README.rst) for the next change after a release.

The project needs these installed tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools as
listed in [Tools](tools/README.rst), Verilator, SymbiYosys with Yosys's
`read_slang` and ABC (for the proofs), OpenROAD and ImageMagick's `magick`
(for pictures), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every result and is never committed.
