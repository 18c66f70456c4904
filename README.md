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

## Release 2.1

Release 2.1 is release 2.0 with ECO 2: a RETRY_LIMIT packet of 0 is taken
and turns the channel's retry limit off, for link bring-up (the
[interface](doc/interface.rst), sections Channel fault and Registers, and the
integration notes, section Changes in release 2.1). It is the block's first
metal-only change: 13 spare gates and four ties of release 2.0's top were
rewired on M1 to M5, every cell stayed where it was, and only the 50 nets
whose pins changed were routed again. The partition is release 2.0's.

From a clean checkout of 0ccc69b, with `build/` empty, `make signoff
THREADS=14 SIGNOFF_FLAGS=--record` rebuilt release 2.0 and applied the ECO
in 72 minutes. It gave SIGNOFF PASS on the partition (27 checks), release
2.0's top (29) and the ECO'd top (`signoff/lanecodec_eco2.toml`, 30, with its
frozen table and goals: no cell added, removed, resized or moved, 50 nets
rerouted). Every project measurement passed but the spare reach after the
ECO (see Open). The figures are in `runs/signoff.csv`, and `signoff run
--release` then passed on the partition and the ECO'd top at 340e9f9, with
28 and 31 checks (excerpts for the [partition](runs/release21-chan.txt) and the
[ECO'd top](runs/release21-eco2.txt)). The record [ECO 2](runs/eco2.rst)
gives the mapping, each changed net and what failed on the way. Release 2.0
stays buildable from its commit 8bff4c3 ([Releases](runs/releases.rst)).

![ECO'd top: used spares and the 50 rerouted nets highlighted, free spare clusters in green](runs/lanecodec_eco2_spares.png)

## Targets

The figures come from the release run of release 2.1 (`make signoff` from a clean checkout of 0ccc69b, figures in `runs/signoff.csv` at 340e9f9), at SS with 5% derates and 30 ps setup
uncertainty unless a row says otherwise. The top's figures are the ECO'd top's, with release 2.0's in parentheses where they differ. The bench figures come from the RTL.

| target | limit | release 2.1 | state |
|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`) | met |
| write latency | at most 7 cycles | 5 (bench) | met |
| read latency | at most 12 cycles without backlog | 11 (bench) | met |
| sign-off | SIGNOFF PASS | partition PASS (27 checks), release 2.0's top PASS (29), ECO'd top PASS (30) | met |
| routed setup (sign-off) | not negative, SS, both modes | partition +39.9 ps, top +4.7 ps (+3.0) | met, thinner than 1.0 |
| routed hold (sign-off) | not negative, SS, TT, FF, both modes | partition +8.4 ps, top +0.1 ps (+0.2) | met, thinner than 1.0 |
| flat timing across both levels | setup and hold met, SS, TT, FF, func and shift | setup +9.4 ps (+7.2), hold +6.1 ps (+5.2) worst (`make eco-measure`) | met |
| dfi_clk insertion and skew | 595 ps, 100 ps, func and shift, SS, TT, FF | func 450.6 to 488.0 ps, skew 37.4 ps; shift 534.8 to 572.2 ps (SS) | met |
| rx_clk insertion and skew | 350 ps, 80 ps, in func | at most 317.9 ps; skew 22.6, 18.7, 28.7, 29.8 ps (SS) | met |
| scan_clk skew in shift | figure, no limit (flat shift timing judges it) | 150.2 ps at SS | shown |
| flat hold at FF by group | not negative | SRAM inputs +28.6, top to partition +52.5 / +8.4, partition to top +25.9, PHY inputs +13.5 / +5.2 ps (func / shift) | met |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 3.64% and 6.21% | met |
| SLVT share | at most 35% of cells | 3.96% and 3.21% | met |
| static IR drop, routing, DRC, LVS | sign-off | both levels pass | met |
| outline | 5:1 | 473.904 x 94.77 um (5.0006:1), frozen; LEF byte for byte release 1.1's | met |
| utilization | 54% partition, 52% top, at the floorplan | 53.9% and 51.9% at the floorplan; 58.8% and 59.7% routed, spares counted | met |
| spare cells | about 1% to 2% of cell area, every register within the plan's reach | 25 clusters (1.22%) and 59 (1.29%); reach 14.9 / 12.3 um and 17.9 / 13.4 um (max / 95%) against 18 / 15 and 22 / 18 in release 2.0; after ECO 2, 13 used and the top's free AND2 and AO21 30.1 and 24.5 um from a register; the top's strip under the row has none | met in 2.0; not met after ECO 2 (Open) |
| cells | about 24,000, 16,000 and 112,000 | 16,355 and 23,868 synthesized (release 2.0's top: 23,904); 20,525 and 46,929 routed (spares included); 129,029 in the whole block, the same after ECO 2 | partition below, top above plan |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 19/20, partition 30/30 and 19/20 | met |
| coverage | 90% lines and branches | 100% and 100% at both levels | met |
| no unknown control output after reset | four-state run | none unknown (`make xcheck`) | met |
| scan shift through every chain | 16 chains | all shift on the placed and the final netlists | met |

## Open

`signoff/pending` lists the spare reach after ECO 2. What stays open or weak:

- After ECO 2 the registers around the used spares stand up to 30.1 um from
  the nearest free AND2 and 24.5 um from the nearest free AO21, over the
  plan's 22 um (`make eco-measure`, spare reach). The stage takes the
  nearest spares, and the data SRAM columns hold one AND2 and one AO21 per
  cluster, so the next change there pays up to about 60 um of wire. Choosing
  spares to keep the reach made wires of up to 212 um and still missed
  (the record [ECO 2](runs/eco2.rst)). This is the one measurement of `make
  signoff` that fails.
- With the limit at 0, the write port opens between replay rounds only while
  at most ERR_LATENCY + 5 bursts are unacknowledged, and an ERR_LATENCY
  packet holds it for good while bursts keep failing. Otherwise only
  `dfi_rst_n` ends the replay, and no port shows it. The interface gives the
  scheduler's rules, and the bench runs both cases, but no RTL change inside
  this ECO's spares could give a way out under any load (the Design review,
  E2-1 and E2-2).
- The top's sign-off margins are thin: setup +4.7 ps and hold +0.1 ps after
  ECO 2 (release 2.0: +3.0 and +0.2; release 1.0: +9.0 and +2.6). The ECO
  moved them by up to 1.6 ps on port paths away from its nets, which we did
  not trace. The flow reads up to 14.2 ps more hold than sign-off on the PHY
  inputs into `rx_cap` at FF in shift, more than the delay cells' 12 ps
  threshold (the record [Flow timing against sign-off](runs/correlation.rst),
  sections Release 2.0 and Release 2.1).
- The strip under the top's row holds no spares, because they made routing
  fail there, so its 734 registers (mostly `rx_cap`'s) are up to 89 um from
  a spare and a change to them is not metal-only.
- ECO 2 used no spare flop and no partition spare. Stitching a used spare
  flop into its chain, the hold of an added stage and the partition's east
  strip layers rest on the plan's rules alone.
- Two control mutants survive, each with a proof outside CI.
  `make prove-need-req` proves `~need_req` in `cfg_dec` equal at the top's
  ports, now with its environment on the design's clock (the record
  [Configuration decoder: the `~need_req` survivor](runs/need-req.rst)). `make prove-demap-valid` proves that
  `rx_demap.out_valid` without its reset gives the partition's buffer the
  same writes as the RTL (the record
  [Receive decoder: the out_valid survivor](runs/demap-valid.rst)). The step
  from there to the ports rests on three facts read from the RTL, not on a
  tool, and a full miter at the ports gave no answer in 900 s.
- rx_clk is supported from 1.0 to 1.2 ns; `test=rx_slow` runs beyond that as
  a stress run. The replay buffer's full guard and the tag check mismatch
  can't be reached from the ports in legal use. The equivalence check shows
  that the mismatch's path into `sch_fault` is the patched RTL's, which
  keeps release 2.0's term.
- The static drop is fed over the whole M9 mesh, which stands in for the
  bumps. No bump map is given.
- The ECO stage's settings for another stage than the final one are
  untested, and a metal-only ECO works on the final top alone.
- `duplicates` still pairs the file-list step of the two retry-limit case
  scripts, a rule of the two replay models, and in the layout scripts the
  ECO stages' library reading and scene setup, which we left as release
  2.1 was built.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the sign-off command's function checks of both levels
(`lock`, `design`, `bench`, `coverage`, `mutants`), the retry limit's failing
cases on release 1.0's reset value and on release 2.0's RTL, the four-state check after reset, the
bench from random start states, the scan shift simulation, synthesis and the
layout flow through placement of both levels with their checks and failing
cases (constraints, macros, supplies, unclocked registers, floorplan and
scan targets), the equivalence proof of the partition's placed netlist, the
ECO stages' failing cases (functional and metal-only), the spare-reach
and cell-kind cases, and `signoff run --early` on both levels.

`make signoff`, outside CI, builds both levels to GDS and their hand-off
views, runs the sign-off command on the partition and then the top, and runs
the project's measurements: flat timing and clock trees across both levels
at SS, TT and FF in both modes, cell shares, gaps and cell counts (`make
measure`), the four-state check, a scan shift through the final netlists, the
check of the top's views (`make check-handoff`), the top's LEF against
release 1.1's pins and outline (`make check-lef-release`) and the distance
from every register to the nearest spare of each kind (`make spare-reach`).
It then applies the release's ECO (`SIGNOFF_ECO`, ECO 2) to the top it built,
signs the ECO'd top off with `signoff/lanecodec_eco2.toml` and runs the same
measurements on it (`make eco-measure ECO_NAME=eco2`), with the check that
the partition is the release's own and that `eco/eco2/used_spares.txt` is
the stage's list. It fails when any of these fails. Other targets: `make bench`, `make
correlation` (the flow's slack against sign-off's) and `make correlation-eco
ECO_NAME=NAME` (the same for an ECO'd top), `make prove-need-req` and
`make prove-demap-valid` (the proofs of the two surviving mutants, outside
CI), `make pictures`, `make eco-picture ECO_NAME=eco2`, `make model`, and the
ECO stage in [eco/](eco/README.rst) for the next change after a release.

The project needs these installed tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools as
listed in [Tools](tools/README.rst), Verilator, SymbiYosys with Yosys's
`read_slang` and ABC (for the proofs), OpenROAD and ImageMagick's `magick`
(for pictures), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every result and is never committed.
