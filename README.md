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

## Release 3.0

**Release 3.0 is not signed off.** Its clean-checkout `make signoff` gave
SIGNOFF PASS on both levels but exited non-zero on two of the project's own
measurements: dfi_clk insertion in shift at SS (605.9 ps against the plan's
595 ps) and flat hold at FF in shift (+4.5 ps against the bound of +5 ps).
The specification signs a design off only when one such run passes the
sign-off command at every level and every project measurement, so **release
2.1 (340e9f9) is the last signed-off release**. Release 3.1 is the closure
run for both misses.

Release 3.0 is commit 541940b (figures recorded at 2ee57aa). It is a
full-layer respin of both levels in release 2.1's outline, pins and pin
order. It folds ECO 2 into the RTL and gives the scheduler a
way out of an endless replay: while RETRY_LIMIT is 0, a RETRY_LIMIT packet
that the scheduler offers while `sch_wr{c}_ready` is low takes effect without
a transfer, so the channel ends the replay with `sch_fault{c}` under any
load and behind an ERR_LATENCY packet (the [interface](doc/interface.rst),
sections Channel fault and Registers, and the
[Design review](doc/design_review.rst), E2-1, E2-2 and R3-1 to R3-20). The
partitions stand 1.728 um higher inside the top, so the strip under the row
holds rx_cap, its delay cells and three spare clusters per channel, and
every register of both levels is within the plan's spare reach. The flow's
margins come from the measured difference between its timing and
sign-off's, and the top's port paths got stronger input buffers, later
capture clocks and a slew repair on the routed wires (the record
[Release 3.0 respin](runs/respin3.rst)). The partition's layout is release
2.1's, byte for byte.

From a clean checkout of 417ebb8, with `build/` empty, `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` built both levels in 47 minutes and gave
SIGNOFF PASS on the partition (27 checks) and the top (29 checks), both with
the new margin goals of +10 ps of setup and +5 ps of hold. The top reads
+15.5 ps of setup and +8.5 ps of hold in sign-off, against +4.7 and +0.1 ps
in release 2.1. Two project measurements missed and stand in
`signoff/pending` (see Open). The figures are in `runs/signoff.csv`, and
`signoff run --release` then passed at 541940b on both levels (SIGNOFF PASS,
28 checks on the partition and 30 on the top; excerpts for the
[partition](runs/release30-chan.txt) and the [top](runs/release30-top.txt)). Release 2.1 stays buildable from its commit
340e9f9 ([Releases](runs/releases.rst)).

![Strip under channel 0's partition, routed on M1 to M5, with the foot of the partition and the data SRAM column on the right](runs/lanecodec_strip_routed.png)

![Release 3.0's top: the spare clusters in green, three per channel in the strip under the row](runs/lanecodec_spares.png)

## Targets

The figures come from the release run of release 3.0 (`make signoff` from a
clean checkout of 417ebb8, figures in `runs/signoff.csv` at 2ee57aa), at SS
with 5% derates and 30 ps setup uncertainty unless a row says otherwise.
Release 2.1's top figures are its ECO'd top's (`make signoff` from a clean
checkout of 0ccc69b) and release 1.0's are from its commit c0779a2. The
bench figures come from the RTL.

| target | limit | release 3.0 | release 2.1 | release 1.0 | state |
|---|---|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`) | 1000 | 1000 | met |
| write latency | at most 7 cycles | 5 (bench) | 5 | 5 | met |
| read latency | at most 12 cycles without backlog | 11 (bench) | 11 | 11 | met |
| sign-off | SIGNOFF PASS on every level and every project measurement in one run | partition PASS (27 checks), top PASS (29, goals 6 of 6), but two project measurements missed, so `make signoff` exited non-zero | PASS | PASS | not signed off (release 2.1 is the last signed-off release) |
| routed setup (sign-off) | goal +10 ps, SS, both modes | partition +39.9 ps, top +15.5 ps | +39.9, +4.7 | +41.6, +9.0 | met |
| routed hold (sign-off) | goal +5 ps, SS, TT, FF, both modes | partition +8.4 ps, top +8.5 ps | +8.4, +0.1 | +6.5, +2.6 | met |
| flat timing across both levels | +10 ps setup, +5 ps hold, SS, TT, FF, func and shift | setup +15.3 ps, hold +4.5 ps (FF, shift, rx_cap1 into partition 1) | +9.4, +6.1 (bound 0) | +8.2, +3.6 (bound 0) | hold missed by 0.5 ps (Open) |
| dfi_clk insertion and skew | 595 ps, 100 ps, func and shift, SS, TT, FF | func 434.8 to 482.9 ps, skew 48.1 ps; shift 557.8 to 605.9 ps (SS) | func 450.6 to 488.0, shift 534.8 to 572.2 | func 451.1 to 487.8, shift 531.9 to 568.6 | shift at SS missed by 10.9 ps (Open) |
| rx_clk insertion and skew | 350 ps, 80 ps, in func | at most 311.4 ps; skew 25.5, 19.2, 28.1, 35.7 ps (SS) | at most 317.9 | at most 320.7 | met |
| scan_clk skew in shift | figure, no limit (flat shift timing judges it) | 168.7 ps at SS | 150.2 | 142.8 | shown |
| flat hold at FF by group | +5 ps | SRAM inputs +32.9, top to partition +50.5 / +4.5, partition to top +27.7, PHY inputs +22.3 / +22.1 ps (func / shift) | +28.6, +52.5 / +8.4, +25.9, +13.5 / +5.2 | +38.7, +49.4 / +8.4, +25.2, +4.3 / +15.5 | top to partition in shift missed (Open) |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 3.64% and 7.00% | 3.64%, 6.21% | 3.29%, 6.13% | met |
| SLVT share | at most 35% of cells | 3.96% and 2.81% | 3.96%, 3.21% | 3.94%, 2.33% | met |
| static IR drop, routing, DRC, LVS | sign-off | both levels pass | pass | pass | met |
| outline and pins | 5:1, frozen | 473.904 x 94.77 um; the top's LEF byte for byte release 2.0's, and the same pins and shapes as release 2.1's | frozen | frozen | met |
| utilization | 54% partition, 52% top, at the floorplan | 53.9% and 51.9%; 58.8% and 59.2% routed, spares counted | 58.8%, 59.7% routed | 57.6%, 59.2% routed | met |
| spare cells | about 1% to 2% of cell area, every register within the plan's reach | 25 clusters and 71; every register within reach at both levels, the strip included (`make spare-reach`) | the strip had none; 30.1 um after ECO 2 | none | met |
| cells | about 24,000, 16,000 and 112,000 | 16,355 and 23,896 synthesized; 20,525 and 45,823 routed (spares included); 127,923 in the whole block | 20,525, 46,929 | 19,824, 45,672 | partition below, top above plan |
| power (sign-off, TT, func) | figure | 120.06 mW (top with partitions) | 123.07 | 122.36 | shown |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 19/20, partition 30/30 and 19/20 | the same | the same | met |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% | 100% | met |
| no unknown control output after reset | four-state run | none unknown (`make xcheck`) | none | none | met |
| scan shift through every chain | 16 chains | all shift on the placed and the final netlists | all | all | met |

## Open

`signoff/pending` lists the two project measurements that the release run
missed. What stays open or weak:

- In shift at SS the dfi_clk registers reach 605.9 ps of insertion against
  the plan's 595 ps (`make measure`, clock tree). The shift tree runs 23 ps
  later than in release 2.1, and the latest registers are the port capture
  registers, which clock about 15 ps after their leaves on purpose. In func
  the tree stays within the limit at every corner.
- Flat hold at FF in shift is +4.5 ps on `u_rx_cap1.rx_sym[140]` into
  partition 1, against the new bound of +5 ps. Each level alone reads more
  (+8.5 ps at the top, +8.4 ps in the partition).
- The flow still reads up to 15.5 ps more hold than sign-off on input ports
  in shift, because the two timers pick different reference registers for
  the port budgets. The flow covers it with delay cells on the PHY inputs
  and on the scheduler's write data, from measured figures; a flow that
  picked the reference at each corner, as sign-off does, was not built (the
  record [Flow timing against sign-off](runs/correlation.rst), sections
  Extraction calibration and Release 3.0).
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
  lane without a limit: on release 3.0's build a channel's longest receive
  lane is 1.99 to 3.11 times its shortest, and receive lanes 6 and 7 of
  channels 0 and 3 run 1.53 to 1.94 times their channel's median (Design
  review, R3-14; the record [Release 3.0 respin](runs/respin3.rst), section
  PHY wires in the strip).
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
ECO stages' failing cases (functional and metal-only), the spare-reach,
cell-kind and PHY wire cases, and `signoff run --early` on both levels.

`make signoff`, outside CI, builds both levels to GDS and their hand-off
views, runs the sign-off command on the partition and then the top, and runs
the project's measurements: flat timing and clock trees across both levels
at SS, TT and FF in both modes, cell shares, gaps, PHY wire lengths and cell
counts (`make measure`), the four-state check, a scan shift through the
final netlists, the check of the top's views (`make check-handoff`), the top's LEF against
release 1.1's pins and outline (`make check-lef-release`) and the distance
from every register to the nearest spare of each kind (`make spare-reach`).
Where a release carries an ECO (`SIGNOFF_ECO`, none in release 3.0), it
then applies the ECO to the top it built, signs the ECO'd top off with its
own configuration and runs the same measurements on it (`make eco-measure`).
It fails when any of these fails. Other targets: `make bench`, `make
correlation` (the flow's slack against sign-off's) and `make correlation-eco
ECO_NAME=NAME` (the same for an ECO'd top), `make prove-need-req` and
`make prove-demap-valid` (the proofs of the two surviving mutants, outside
CI), `make pictures`, `make area-record` (the top's cells by kind after
each stage), `make model`, and the
ECO stage in [eco/](eco/README.rst) for the next change after a release.

The project needs these installed tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools as
listed in [Tools](tools/README.rst), Verilator, SymbiYosys with Yosys's
`read_slang` and ABC (for the proofs), OpenROAD and ImageMagick's `magick`
(for pictures), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every result and is never committed.
