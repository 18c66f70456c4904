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

## Release 3.3

**Release 3.3 is commit db40c5b and is signed off: it is the last
signed-off release**, replacing release 3.2 (9f42a58). It is release 3.2
with ECO 3: the CRC-8 starts at 0xFF instead of zero, on the transmit side
and in the receive check, so that a receive word of all `00` symbols (a
receive path stuck at -1) is a CRC error and a reissue, not a good read of
zeros ([ECO 3](runs/eco3.rst)). The device must use the same start; releases
3.2 and earlier need zero (the [integration](doc/integration.rst) notes,
section Changes in release 3.3).

- The change is the block's first inside the partition since release 2.1,
  made in metal alone on release 3.2's final partition: 12 spare inverters
  wired in, 36 nets routed again, no cell added, removed, moved or resized.
  The one partition layout is placed four times, so every channel takes it.
- The partition's LEF and supply mesh are release 3.2's byte for byte, and
  so is the top's DEF. The top's GDS carries the new partition, and its
  views are written again over the partition's new views.
- The metal-only stage now works on either level (`eco/README.rst`): it
  inverts a net through a spare, keeps one spare of each kind in every
  cluster, stops where a changed net would run in the view's open area or
  where the routed change leaves a scene's worst slack under its margins,
  and `check-eco-function` simulates the whole ECO'd netlist against the
  patched synthesis.
- Partition sign-off reads +39.8 ps of setup and +8.4 ps of hold (release
  3.2: +39.9 and +8.4), the top +15.6 and +6.4 ps as before, flat timing
  +15.2 and +8.6 ps (+15.8 and +8.7), all over the goals of +10 and +5 ps.
- Three attempts failed on the way and are recorded: inverters at the D
  pins of the CRC register (-26.8 ps, behind the trees' last full adders),
  two changes on one net, and one change's edit turning another's register.

From a clean checkout of 435b91a, with `build/` empty, `make signoff
SIGNOFF_ECO=eco3 THREADS=14 SIGNOFF_FLAGS=--record` rebuilt release 3.2,
applied ECO 3 and exited 0 in 74 minutes: SIGNOFF PASS on
`lanecodec_chan` (27 checks), `lanecodec` (29), `lanecodec_chan_eco3`
(28) and `lanecodec_eco3` (30), every project measurement passed on
release 3.2 and on the ECO'd levels, and `signoff/pending` is empty. Release
3.2 still rebuilds: its partition's DEF, LEF, netlist, parasitics and views
and its top's DEF, LEF and views came out byte for byte those of release
3.2's own release run. Commit db40c5b adds the recorded figures to 435b91a,
after a commit that only folds the bench case scripts' shared steps and
adds the picture below. `signoff run --release` at db40c5b gave SIGNOFF
PASS on both ECO configurations, 29 checks on the partition and 31 on the
top (excerpts for the
[partition](runs/release33-chan.txt) and the [top](runs/release33-top.txt)).

![The ECO'd partition with its 12 used spare inverters and the 36 rerouted nets highlighted](runs/lanecodec_chan_eco3_spares.png)

## Release 3.2

Release 3.2 (9f42a58) is signed off and was the last signed-off release
before release 3.3. It keeps release
3.0's RTL, outline, pins and partition layout, and closes the hand-off view
miss that left release 3.1 unsigned (the record
[Release 3.2 closure](runs/respin32.rst)).

- Cause: the layout tool's timing-model writer does not credit a path
  through a cell's arc from one output to another. On `sch_rd1_ready` the
  top's path ran through a full adder's CON to SN arc; the writer took the
  slower direct arc from B to SN and gave 4.74 ps less hold. Disabling that
  one arc made view and timer agree exactly, and `make adder-model-probe`
  shows the same on one adder: they differ only where the timer's path runs
  through CON.
- Fix at the cause: the top is synthesized and laid out without full
  adders. `make port-cones` (in `make measure`) lists any cell with such an
  arc in a port's cone at both levels; the partition has none in its port
  cones, so its layout and views stay release 2.1's.
- The top's views keep the derates in their setup and hold arcs (R31-5),
  and `make check-handoff` now compares every signal port at SS, TT and FF:
  63,603 figures, largest difference 1.26 ps. On release 3.1's top the same
  check finds the adders' miss at `sch_rd1_ready` and one more, at
  `sch_rrq2_ready`, that the old sample had left out.
- The new top was closed again. Hold repair now pads only the ends that
  miss its margin (its default padding of ends that met it had put 2,291
  delay cells in one round, many on setup paths), a delay cell left on a shared
  trunk moves in front of the registers that need it, and every register
  that a top input reaches first, `u_wr_in3.in_lane_offset` among them,
  takes a delay cell under 11 ps of flow hold where setup allows it.

From a clean checkout of 2454cbb, with `build/` empty, `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` exited 0 in 36 minutes: SIGNOFF PASS on
the partition (27 checks) and the top (29 checks, goals 6 of 6 at +15.6 ps
of setup and +6.4 ps of hold), every project measurement passed, and
`signoff/pending` is empty. Commit 9f42a58 adds the recorded figures to
2454cbb. `signoff run --release` at 9f42a58 gave SIGNOFF PASS, 28 checks
on the partition and 30 on the top (excerpts for the
[partition](runs/release32-chan.txt) and the [top](runs/release32-top.txt)).

![Strip under channel 0's partition, routed on M1 to M5, with the foot of the partition and the data SRAM column on the right](runs/lanecodec_strip_routed.png)

## Release 3.1

Release 3.1 (afb9a67) is not signed off. It was release 3.0's closure run:
the `scan_clk` way to the dfi_clk mux built as clock structure, the
partition's views with derates and the top's port budgets at each corner
([Release 3.1 closure](runs/respin31.rst)). Its `make signoff` gave SIGNOFF
PASS on both levels but exited non-zero on `make check-handoff`, the miss
that release 3.2 fixes.

## Release 3.0

Release 3.0 (541940b) is not signed off either. Its clean-checkout `make
signoff` gave SIGNOFF PASS on both levels but exited non-zero on two
measurements that release 3.1 fixed: dfi_clk insertion in shift at SS
(605.9 ps against the plan's 595 ps) and flat hold at FF in shift (+4.5 ps
against the bound of +5 ps). It folded ECO 2 into the RTL and gave the
scheduler a way out of an endless replay (a RETRY_LIMIT packet offered while
the limit is 0 and `sch_wr{c}_ready` is low), and it moved the partitions up
to give the strip under them spare clusters ([Releases](runs/releases.rst)).

## Targets

The figures come from the release run of release 3.3 (`make signoff
SIGNOFF_ECO=eco3` from a clean checkout of 435b91a, figures in
`runs/signoff.csv` at db40c5b), at SS with 5% derates and 30 ps setup
uncertainty unless a row says otherwise. Release 3.2's come from its release
run (2454cbb) and release 3.1's from its own (98c6ccc). The bench figures of
release 3.3 come from the patched RTL, and those of 3.2 and 3.1 from release
3.0's RTL.

| target | limit | release 3.3 | release 3.2 | release 3.1 | state |
|---|---|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`, patched RTL) | 1000 (bench `test=workload`) | 1000 | met |
| write latency | at most 7 cycles | 5 (bench) | 5 (bench) | 5 | met |
| read latency | at most 12 cycles without backlog | 11 (bench) | 11 (bench) | 11 | met |
| sign-off | SIGNOFF PASS on every level and every project measurement in one run | PASS on all four configurations (27, 29, 28 and 30 checks), every measurement passed on both releases' levels, `make signoff SIGNOFF_ECO=eco3` exit 0 | partition PASS (27 checks), top PASS (29, goals 6 of 6), every measurement passed, `make signoff` exit 0 | PASS on both levels, `make check-handoff` missed | met (release 3.3 is the last signed-off release) |
| routed setup (sign-off) | goal +10 ps, SS, both modes | partition +39.8 ps, top +15.6 ps | partition +39.9 ps, top +15.6 ps | +39.9, +15.4 | met |
| routed hold (sign-off) | goal +5 ps, SS, TT, FF, both modes | partition +8.4 ps, top +6.4 ps | partition +8.4 ps, top +6.4 ps (FF, shift, PHY input) | +8.4, +6.6 | met |
| flat timing across both levels | +10 ps setup, +5 ps hold, SS, TT, FF, func and shift | setup +15.2 ps, hold +8.6 ps (FF) | setup +15.8 ps, hold +8.7 ps (FF) | +17.8, +8.7 | met |
| dfi_clk insertion and skew | 595 ps, 100 ps, func and shift, SS, TT, FF | func 428.9 to 476.5 ps, shift 489.6 to 537.2 ps, skew 47.6 ps (SS), as release 3.2 | func 428.9 to 476.5 ps, shift 489.6 to 537.2 ps, skew 47.6 ps (SS) | func 441.7 to 505.0, shift 475.3 to 538.6, skew 63.3 | met |
| rx_clk insertion and skew | 350 ps, 80 ps, in func | at most 312.8 ps; skew 31.5, 34.4, 34.4, 23.5 ps (SS); the partition's rx_clk leaves 1.9 ps later through coupling with the rerouted wires | at most 310.9 ps; skew 29.6, 32.5, 32.5, 21.5 ps (SS) | at most 310.6 | met |
| scan_clk skew in shift | figure, no limit (flat shift timing judges it) | 169.6 ps at SS | 169.6 ps at SS | 172.8 | shown |
| flat hold at FF by group | +5 ps | SRAM inputs +18.1 / +18.1, top to partition +47.1 / +9.5, partition to top +24.2, PHY inputs +21.6 / +19.8 ps (func / shift) | SRAM inputs +18.1 / +18.1, top to partition +47.1 / +10.5, partition to top +24.2, PHY inputs +20.9 / +20.9 ps (func / shift) | +26.7 / +23.1, +49.4 / +14.5, +27.8, +15.7 / +18.8 | met |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 3.64% and 5.60% (no cell changed) | 3.64% and 5.60% | 3.64%, 7.19% | met |
| SLVT share | at most 35% of cells | 3.96% and 3.73% | 3.96% and 3.73% | 3.96%, 1.73% | met |
| static IR drop, routing, DRC, LVS | sign-off | all four configurations pass; top's drop 1.40% | both levels pass; top's drop 1.40% | pass, 1.48% | met |
| outline and pins | 5:1, frozen | the partition's LEF byte for byte release 3.2's, the top's DEF too | 473.904 x 94.77 um; the top's LEF byte for byte release 2.0's (`make check-lef-release`) | the same | met |
| hand-off views | the top's views within 2 ps or 2% of its own timing | every signal port over the new partition: 63,603 figures, largest difference 1.60 ps | every signal port at SS, TT and FF: 63,603 figures, largest difference 1.26 ps, derates kept | 595 of 597 sampled figures, no derates | met |
| utilization | 54% partition, 52% top, at the floorplan | release 3.2's (no cell changed) | 53.9% and 51.9%; 58.8% and 58.4% routed, spares counted | the same; 58.8%, 59.2% | met |
| spare cells | about 1% to 2% of cell area, every register within the plan's reach | 12 of the partition's spare inverters used by ECO 3, one per cluster; every register within reach of the spares left (INV 14.2 um, limit 18) | 25 clusters and 71; every register within reach at both levels (`make spare-reach`) | the same | met |
| cells | about 24,000, 16,000 and 112,000 | 16,352 and 24,026 synthesized; 20,525 and 43,757 routed, as release 3.2 | 16,355 and 24,026 synthesized; 20,525 and 43,757 routed (spares included); 125,857 in the whole block | 16,355, 23,914; 20,525, 45,851; 127,951 | partition below, top above plan |
| power (sign-off, TT, func) | figure | 119.30 mW (partition 12.47 mW) | 119.26 mW (top with partitions) | 119.92 | shown |
| mutants | 85% of 30, 70% of 20 in control | the same survivors as release 3.2 (`~need_req`, rx_demap `out_valid`) | top 30/30 and 19/20, partition 30/30 and 19/20 | the same | met |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% | met |
| no unknown control output after reset | four-state run | none unknown (`make xcheck` on the patched RTL and netlists) | none unknown (`make xcheck`) | none | met |
| scan shift through every chain | 16 chains | all shift on the final netlists of both releases | all shift on the placed and the final netlists | all | met |

## Open

`signoff/pending` is empty: release 3.3's release run passed every check.
What stays open or weak:

- Sign-off's `[frozen]` of the ECO'd top compares only its netlist, ports
  and clock tree with release 3.2's hand-off netlist. Sign-off refuses a
  start that is byte for byte the final layout, which the top's DEF is by
  design here, so the top's placement, base layers and routing layers are
  held by `make check-eco-top`, a byte comparison of the two DEFs, which
  stands in for that part.
- The metal-only stage picks a spare by an estimate that leaves out the
  load it puts on the source (R33-7), and judges the routed change by each
  scene's worst slack, so a single path may lose slack within the margins:
  `tx_input_data[67]`'s path to `group_high[27]` lost 16.2 ps (+92.5 to
  +76.3 ps in the flow). The transmit inverter of CRC bit 6 stands among
  rx_clk flops, 33 um of wire from its pins, because a cluster keeps one
  inverter for reach (R33-6).
- ECO 3's CI cases (`test-crc-start-cases`, `test-spare-eco-chan-cases`)
  apply its patches to the checkout's sources and must be rewritten when
  ECO 3 is folded into them (R33-14). The RTL in `rtl/` is still release
  3.2's, with the CRC from zero, and `tests/unit/chan_loopback_tb.sv` and
  `tests/random_start/runs.txt` follow it.

- The timing-model writer's fault with arcs from one output to another is
  avoided, not cured: the top has no full adders, and `make port-cones`
  fails if any such cell enters a port's cone at either level. Whether any
  other arc of the kit is timed differently by the writer is known only for
  the cells of this release's netlists, through the full-port check.
- The partition's flow still takes one port-budget reference for all
  corners, since its layout is release 2.1's (Design review, R31-4).
- The top's hold goal is met by 1.4 ps: its worst hold in sign-off is
  +6.4 ps on `u_rx_cap0.rx_sym[163]` in shift at FF, a PHY input. The routed
  ECO read every such register at 10 ps or more, so it took no delay cell,
  but a fresh extraction of the final layout reads it at 9.0 ps, and the
  final fill and routing steps are not timed again before sign-off. Every
  input group differs from sign-off by under 5 ps at FF ([Flow timing
  against sign-off](runs/correlation.rst), section Release 3.2), so the
  margin rests on measured differences, but it stays small.
- Transmit lanes of channel 3 spread to 1.65 times their shortest in
  release 3.2's strip (lane 5 at 1.44 times the median), where release 3.1
  kept every channel's transmit lanes within 1.31; the other channels' stay
  within 1.02 (`make phy-wires`, no limit).
- The RETRY_LIMIT offer acts whatever holds ready low, not only a replay, so
  a scheduler with the limit at 0 must keep RETRY_LIMIT packets off the port
  until ready is high unless it means to end a replay. The offer turns an
  endless replay into the channel fault; only `dfi_rst_n` brings the channel
  back. The Murphi models leave out LANE_OFFSET and ERR_LATENCY, so an offer
  during those holds is checked by the bench alone, and the interface's
  bound on the cycles to the fault is derived, not enforced by a run
  (Design review, R3-3 and R3-7).
- No spare flop has been used by an ECO: ECO 3 needs no register, so the
  partition's spare flops stay free. The top's metal-only stage has run on
  release 3.0's placed top only in its cases (`make test-spare-eco-cases`,
  in CI), and on the partition in ECO 3.
- `rx_cap` and the port buffers are placed freely in the strip. `make
  phy-wires` (in `make measure`) reports the PHY wires' routed length by
  lane without a limit: in release 3.2 a channel's longest receive lane is
  1.83 to 3.03 times its shortest, and receive lanes 6 and 7 of channels 0
  to 2 run 1.69 to 1.94 times their channel's median. Placing them in lane
  order by script (tried on release 3.0's flow) brought the receive lanes
  within 1.78 of each other but spread the transmit lanes to 2.17 and cost
  11 ps of the flow's setup, so it was left out (Design review, R3-14; the
  record [Release 3.1 closure](runs/respin31.rst), section PHY wires in the
  strip).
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
  `flow/global_route.tcl` share their opening steps, as do the bench case
scripts `tests/cases/crc_start_cases.sh` and `retry_off_cases.sh` (their
patch and file-list steps are folded into `bench_case.sh`). The pairs that release
  2.1 listed (the case scripts' file lists, the replay models' shared rules,
  the ECO stages' library reading and scene setup) are folded.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the sign-off command's function checks of both levels
(`lock`, `design`, `bench`, `coverage`, `mutants`), the retry limit's failing
cases on release 1.0's reset value and on release 2.0's and 2.1's RTL, the
CRC start's failing cases on release 3.2's RTL and with one side alone at
the new start, the four-state check after reset, the
bench from random start states, the scan shift simulation, synthesis and the
layout flow through placement of both levels with their checks and failing
cases (constraints, macros, supplies, unclocked registers, floorplan and
scan targets), the equivalence proof of the partition's placed netlist, the
ECO stages' failing cases (functional and metal-only, at the top and in the
partition, a full adder's two outputs among them), the spare-reach, cell-kind, PHY wire, boundary-hold and
port-cone cases, the hand-off check on a small fixture (as written, with an
arc moved and with a port missing), and `signoff run --early` on both
levels.

`make signoff`, outside CI, builds both levels to GDS and their hand-off
views, runs the sign-off command on the partition and then the top, and runs
the project's measurements: flat timing and clock trees across both levels
at SS, TT and FF in both modes, cell shares, gaps, PHY wire lengths, cell
counts and the cells with an output-to-output arc in any port's cone (`make
measure`), the four-state check, a scan shift through the final netlists,
the check of the top's views at every signal port (`make check-handoff`), the top's LEF against
release 1.1's pins and outline (`make check-lef-release`) and the distance
from every register to the nearest spare of each kind (`make spare-reach`).
Where a release carries an ECO (`SIGNOFF_ECO`, `eco3` in release 3.3), it
then applies the ECO to the level it built, signs the ECO'd levels off with
their own configurations and runs the same measurements on them with the
ECO's own checks (`make eco-measure`).
It fails when any of these fails. Other targets: `make bench`, `make
correlation` (the flow's slack against sign-off's) and `make correlation-eco
ECO_NAME=NAME` (the same for an ECO'd top), `make prove-need-req` and
`make prove-demap-valid` (the proofs of the two surviving mutants, outside
CI), `make pictures`, `make area-record` (the top's cells by kind after
each stage), `make boundary-hold` (the worst flat hold paths into the
partitions beside each level's own sign-off figure), `make clock-path
REGISTERS=...` (a register's late clock path stage by stage), `make
adder-model-probe` (the timing-model writer against the timer on one full
adder), `make model`,
and the
ECO stage in [eco/](eco/README.rst) for the next change after a release.

The project needs these installed tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools as
listed in [Tools](tools/README.rst), Verilator, SymbiYosys with Yosys's
`read_slang` and ABC (for the proofs), OpenROAD and ImageMagick's `magick`
(for pictures), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every result and is never committed.
