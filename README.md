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

## Release 4.0

**Release 4.0 is commit d8cc257 and is signed off: it is the last
signed-off release**, replacing release 3.3 (db40c5b). Both levels are laid
out again from synthesis in release 3.3's outline, pins and floorplan, from
new sources:

- ECO 3 is folded into `rtl/`: the CRC-8 starts at 0xFF on the transmit
  side and in the receive check, as in release 3.3.
- The ports' valid and ready registers (`sch_wr{c}_ready`,
  `sch_wrp{c}_valid`, `sch_rd{c}_valid`, `sch_rrq{c}_valid` and
  `phy_tx{c}_en`) are cleared by the earlier reset stage as well, so they are
  low from the fourth `dfi_clk` edge that samples `dfi_rst_n` low, a cycle
  before the logic behind them is cleared, and no port transfers at the edge
  of that reset. In release 3.3 a write, notice, return or reissue could
  transfer at that edge and be lost (Design review, R40-1). Every bench run
  now checks the ports at each reset, the run `reset_in_traffic` asserts
  `dfi_rst_n` at six phases with every port busy, and each port register's
  module asserts that it takes no transfer in reset.
- The interface and the plan give the first edges after a reset, bounds
  from a release to ready and to the restart pulse, the count of sends behind
  failing bursts, and the rules that they had left open (R40-2 to R40-4).

Closure took five runs, recorded in [Release 4.0 closure](runs/release40.rst):

- The partition's routed repair of slew now takes the case analysis off
  `scan_en` and `test_mode`, which had hidden 351 ps of slew on ten SE pins
  from the flow.
- Hold repair keeps 18 ps of setup at the top, so that its delay cells go on
  short branches and not on the scheduler's port paths.
- The scheduler's handshake, tag and packet-field inputs have SLVT port
  buffers, and the top's clock gates are SLVT. The read queue's clock gates,
  clocked about 195 ps ahead of the registers, had left the ready inputs'
  paths at +1.3 ps in a sign-off run.

From a clean checkout of f57aeb6, with `build/` empty, `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` exited 0 in 40 minutes. It gave SIGNOFF
PASS on the partition (27 checks, +36.8 ps of setup and +9.7 ps of hold) and
on the top (29 checks, goals 6 of 6, +21.2 ps and +5.8 ps), and every project
measurement passed. Commit d8cc257 adds the recorded figures to f57aeb6.
`signoff run --release` at d8cc257 gave SIGNOFF PASS on both levels, 28
checks on the partition and 30 on the top with the record check (excerpts
for the [partition](runs/release40-chan.txt) and the
[top](runs/release40-top.txt)). CI passed on a clean clone of d443472, whose
code is the release's. The commits after d8cc257 change documents, records
and pictures only.

![The strip under channel 0's partition, routed on M1 to M5, with the foot of the partition and the data SRAM column on the right](runs/lanecodec_strip_routed.png)

## Earlier releases

- **Release 3.3** (db40c5b) is signed off. It is release 3.2 with ECO 3 made
  in metal on the partition's spares (12 inverters, 36 nets rerouted). Its
  patches and configurations stay in `eco/eco3` and
  `signoff/*_eco3.toml`, outside the build and CI, and run only at db40c5b:
  `make signoff SIGNOFF_ECO=eco3 THREADS=14` from a clean checkout of that
  commit rebuilds release 3.2 and applies the ECO ([ECO 3](runs/eco3.rst)).
- **Release 3.2** (9f42a58) is signed off. It laid the top out without full
  adders, whose arc from one output to the other the timing-model writer
  does not credit, and its views keep the top's derates
  ([Release 3.2 closure](runs/respin32.rst)).
- **Release 3.1** (afb9a67) and **release 3.0** (541940b) are not signed off:
  each passed sign-off on both levels but missed a project measurement
  ([Release 3.1 closure](runs/respin31.rst)).

[Releases](runs/releases.rst) gives every release's commit and rebuild
command.

## Targets

The figures come from the release run of release 4.0 (`make signoff` from a
clean checkout of f57aeb6, figures in `runs/signoff.csv` at d8cc257), at SS
with 5% derates and 30 ps setup uncertainty unless a row says otherwise.
Release 3.3's come from its release run (435b91a) and release 3.2's from its
own (2454cbb). Figures that rest on the SRAMs' typical-only timing model are
estimates and say so.

| target | limit | release 4.0 | release 3.3 | release 3.2 | state |
|---|---|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`) | 1000 | 1000 | met |
| write latency | at most 7 cycles | 5 (bench) | 5 | 5 | met |
| read latency | at most 12 cycles without backlog | 11 (bench) | 11 | 11 | met |
| sign-off | SIGNOFF PASS on every level and every project measurement in one run | partition PASS (27 checks), top PASS (29, goals 6 of 6), every measurement passed, `make signoff` exit 0 | PASS on all four configurations, with ECO 3 | PASS on both levels | met (release 4.0 is the last signed-off release) |
| routed setup (sign-off) | goal +10 ps, SS, both modes | partition +36.8 ps, top +21.2 ps | +39.8, +15.6 | +39.9, +15.6 | met |
| routed hold (sign-off) | goal +5 ps, SS, TT, FF, both modes | partition +9.7 ps, top +5.8 ps (FF, shift, write data input) | +8.4, +6.4 | +8.4, +6.4 | met |
| flat timing across both levels | +10 ps setup, +5 ps hold, SS, TT, FF, func and shift | setup +18.4 ps (SS, func), hold +9.7 ps (FF, shift) | +15.2, +8.6 | +15.8, +8.7 | met |
| dfi_clk insertion and skew | 595 ps, 100 ps, func and shift, SS, TT, FF | func 424.4 to 492.5 ps, shift 459.4 to 527.5 ps, skew 68.1 ps (SS) | func 428.9 to 476.5, shift 489.6 to 537.2, skew 47.6 | the same as 3.3 | met |
| rx_clk insertion and skew | 350 ps, 80 ps, in func | at most 299.1 ps; skew 11.2, 11.0, 25.6, 12.7 ps (SS) | at most 312.8; skew 31.5, 34.4, 34.4, 23.5 | at most 310.9 | met |
| scan_clk skew in shift | figure, no limit (flat shift timing judges it) | 129.5 ps at SS | 169.6 | 169.6 | shown |
| flat hold at FF by group | +5 ps | SRAM inputs +31.2 / +31.2 (estimate), top to partition +52.0 / +9.7, partition to top +12.0 / +12.0, PHY inputs +16.9 / +14.2 ps (func / shift) | SRAM inputs +18.1 / +18.1 (estimate), +47.1 / +9.5, +24.2, +21.6 / +19.8 | +18.1 / +18.1 (estimate), +47.1 / +10.5, +24.2, +20.9 / +20.9 | met |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 5.53% and 4.95% | 3.64%, 5.60% | 3.64%, 5.60% | met |
| SLVT share | at most 35% of cells | 2.63% and 2.88% | 3.96%, 3.73% | 3.96%, 3.73% | met |
| static IR drop, routing, DRC, LVS | sign-off | both levels pass; top's drop 1.60% | pass, 1.40% | pass, 1.40% | met |
| outline and pins | 5:1, frozen | 473.904 x 94.77 um; the top's LEF pins and outline as in release 1.1 (`make check-lef-release`) | partition LEF and top DEF byte for byte release 3.2's | the same pins | met |
| hand-off views | the top's views within 2 ps or 2% of its own timing | every signal port at SS, TT and FF: 63,603 figures, largest difference 1.30 ps | 63,603 figures, 1.60 ps | 63,603 figures, 1.26 ps | met |
| utilization | 54% partition, 52% top, at the floorplan | 59.7% and 58.6% routed, spares counted | release 3.2's | 58.8%, 58.4% routed | met |
| spare cells | about 1% to 2% of cell area, every register within the plan's reach | 25 clusters and 71, none used; every register within reach at both levels (partition at most 14.9 um against 18, top 18.5 um against 22) | 12 partition inverters used by ECO 3 | 25 and 71 | met |
| cells | about 24,000, 16,000 and 112,000 | 16,369 and 24,028 synthesized; 21,569 and 43,448 routed; 129,724 in the whole block | 16,352, 24,026; 20,525, 43,757 | the same as 3.3 | partition below, top above plan |
| power (sign-off, TT, func) | figure | 119.44 mW, an estimate, since the SRAMs' power comes from their typical-only model (partition 12.45 mW) | 119.30 (estimate) | 119.26 (estimate) | shown |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 19/20, partition 30/30 and 19/20; the same two survivors (`~need_req`, rx_demap `out_valid`), each with a proof outside CI | the same | top 30/30 and 19/20, partition 30/30 and 19/20 | met |
| coverage | 90% lines and branches | 100% and 100% at both levels | 100% | 100% | met |
| no unknown control output after reset | four-state run | none unknown (`make xcheck`) | none | none | met |
| scan shift through every chain | 16 chains | all shift on the final netlists | all | all | met |

## Open

`signoff/pending` is empty: release 4.0's release run passed every check.
What stays open or weak:

- The top's hold goal is met by 0.8 ps: its worst hold in sign-off is +5.8 ps
  on `u_wr_in2.in_data[210]` in shift at FF, a write data input that the
  ECO pads only under 10 ps of flow hold. The flow's hold at FF reads up to
  5 ps better than sign-off's at the inputs ([Flow timing against
  sign-off](runs/correlation.rst)), so the margin rests on that measured
  difference.
- Closure of the top's scheduler paths rests on SLVT port buffers and clock
  gates. Before them, three top layouts that differed only by small changes
  in the partition or in hold repair read -4.0, +12.3 and +1.3 ps of setup in
  sign-off, so the top's setup moves by about 15 ps with its placement
  ([Release 4.0 closure](runs/release40.rst)).
- Hold repair keeps 18 ps of setup at the top, so a hold miss that no branch
  can take would stay unrepaired. None did in these runs; sign-off would
  show one.
- The bounds from a release to ready and to the restart pulse (13 + 6p and
  11 + 9p cycles, and one more for the pulse) are derived from the RTL and
  not enforced by a run (R40-3). The count of sends behind failing bursts is
  derived too (R40-2).
- The timing-model writer's fault with arcs from one output to another is
  avoided, not cured: the top has no full adders, and `make port-cones`
  fails if any such cell enters a port's cone at either level.
- The partition's flow takes one port-budget reference for all corners
  (Design review, R31-4).
- The RETRY_LIMIT offer acts whatever holds ready low, not only a replay, so
  a scheduler with the limit at 0 must keep RETRY_LIMIT packets off the port
  until ready is high unless it means to end a replay. The Murphi models
  leave out LANE_OFFSET and ERR_LATENCY, so an offer during those holds is
  checked by the bench alone, and the interface's bound on the cycles to the
  fault is derived, not enforced by a run (Design review, R3-3 and R3-7).
- No spare flop has been used by an ECO. The metal-only stage has run on a
  routed layout in ECO 2 (top) and ECO 3 (partition), and on release 4.0's
  placed levels only in its CI cases.
- `rx_cap` and the port buffers are placed freely in the strip. `make
  phy-wires` reports the PHY wires' routed length by lane without a limit:
  each channel's transmit lanes lie within 1.03 times their shortest, and a
  channel's longest receive lane is 2.68 to 3.60 times its shortest, with
  lanes 6 and 7 over 1.5 times their channel's median (Design review, R3-14).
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
  does, the two leaf-buffer steps of `flow/cts.tcl` have the same shape, a
  round of `test=retry_limit_off` repeats the scheduler steps of an older
  round, and `flow/cts.tcl` and `flow/cts_repair.tcl`, `flow/eco.tcl` and
  `flow/global_route.tcl` share their opening steps. In release 4.0's RTL the
  serial CRC steps of `tx_crc`'s start term repeat those of its masks, and
  the port registers' reset checks in `tx_out`, `wr_in`, `replay` and
  `rd_out` have the same shape. They stay as released, since folding them
  would change the sources of a signed-off release.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the sign-off command's function checks of both levels
(`lock`, `design`, `bench`, `coverage`, `mutants`), the retry limit's failing
cases on release 1.0's reset value and on release 2.0's and 2.1's RTL, the
CRC start's failing cases with the CRC started at zero on both sides and on
either side alone, the port check's and the RTL assertions' failing cases
on release 3.3's port registers, the four-state check after reset, the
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
Where a release carries an ECO (`SIGNOFF_ECO`, `eco3` at release 3.3's
commit), it then applies the ECO to the level it built, signs the ECO'd
levels off with their own configurations and runs the same measurements on
them with the ECO's own checks (`make eco-measure`). Release 4.0 carries
none.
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
