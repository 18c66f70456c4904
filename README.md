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

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs).

## Release 1.0

Release 1.0 is commit c0779a2. From a clean checkout of that commit, with
`build/` empty, `make signoff SIGNOFF_FLAGS=--release THREADS=8` rebuilt both
levels to GDS and gave SIGNOFF PASS with the release bars on the partition
`lanecodec_chan` (28 checks) and on the top `lanecodec` (30 checks, lock,
die-area goal and record included). Every main figure equals
`runs/signoff.csv`, which the whole `make signoff SIGNOFF_FLAGS=--record` of
commit e9184a8 wrote from the same layouts. The project's own measurements in
the release run (flat timing, clock trees, hold by path group, cell shares
and counts, channels), the four-state check, the scan shift through the final
netlists and the check of the top's hand-off views all pass, so the run
passes in full (40 minutes at 8 threads). Excerpts are in
[runs/release-chan.txt](runs/release-chan.txt) and
[runs/release-top.txt](runs/release-top.txt), and those of the recording run
in [runs/signoff-chan.txt](runs/signoff-chan.txt) and
[runs/signoff-top.txt](runs/signoff-top.txt). Nothing is pending in
`signoff/pending`. The commits after c0779a2 add the proof of the `cfg_dec`
survivor (`make prove-need-req`) and these records; they change no design,
constraint, flow or sign-off file. What closed the top is in
[runs/closure.rst](runs/closure.rst).

The top's views for the chip (GDS, LEF, Liberty at SS, TT and FF in the
functional mode, netlist, SPEF per corner, SDC per mode) are built by
`make handoff-lanecodec` into `build/lanecodec/handoff`, and the integration
notes are in [doc/integration.rst](doc/integration.rst).

Closed since the first sign-off:

- The clock measurement holds dfi_clk's targets over the registers that
  dfi_clk clocks in the functional mode, in both modes, and shows scan_clk's
  skew in shift and the `rx_cap` shift lead as figures without a limit
  (doc/plan.rst, section Clocks). signoff/pending is empty.
- `make measure` gives the worst flat hold at FF of each group of paths
  between the SRAMs, the partitions, the top and the PHY.
- The ECO margins come from a comparison of the flow's timing with
  sign-off's at the worst endpoints of both levels
  ([runs/correlation.rst](runs/correlation.rst)): 9 ps of setup and 5 ps of
  hold at the top, 0 and 5 ps in the partition. The recording run of e9184a8
  is the first with them.
- The top's worst paths are read in [runs/worst-paths.rst](runs/worst-paths.rst).
  A region for the configuration decoder was tried and dropped.
- The partition's own bench kills the `confirmed` survivor, the
  `send_collision` check waits for the first reset cycle (`make random-start`
  is in CI), and doc/plan.rst, section Receive clock range, states the rx_clk
  range.
- The `~need_req` survivor of the top is proved equivalent at the top's
  ports under the interface's clock and reset rules
  ([runs/need-req.rst](runs/need-req.rst)), by a model checker where the
  equivalence tool gave no answer.

Open: nothing that blocks the release. The known weaknesses are listed under
the table.

RTL freeze is declared at commit a4ce0c6. Since then only the guard of the
`send_collision` assertion changed in the RTL, and synthesis drops it: the
synthesized top is byte for byte the same
([runs/send-collision.rst](runs/send-collision.rst)). `design.json` is
unchanged. The frozen outline (die 473.904 x 94.77 um at 5:1, partition
78.624 x 68.85 um) is stated in doc/plan.rst, section Sizing, and the locked
limits hold it as die-area goals (44,912 and 5,414 um2).

Figures come from the whole `make signoff` at commit e9184a8, which the release
run at c0779a2 repeated figure for figure, at SS with 5%
derates and 30 ps setup uncertainty unless a row says otherwise. The bench
figures come from the RTL.

| target | limit | measured | state |
|---|---|---|---|
| throughput | 1000 bursts per 1000 cycles, each channel, both ways | 1000 (bench `test=workload`) | met |
| write latency | at most 7 cycles | 5 (bench) | met |
| read latency | at most 12 cycles without backlog | 11 (bench) | met |
| sign-off, partition | SIGNOFF PASS | PASS, 27 checks | met |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | met |
| routed setup (sign-off) | not negative, SS, both modes | partition +41.6 ps, top +9.0 ps | met |
| routed hold (sign-off) | not negative, SS, TT, FF, both modes | partition +6.5 ps, top +2.6 ps | met |
| flat timing across both levels | setup and hold met, SS, TT, FF, func and shift | setup +8.2 ps, hold +3.6 ps worst (`make measure`) | met |
| dfi_clk insertion and skew | 595 ps, 100 ps, over the func-mode dfi_clk registers of both levels, in func and shift, SS, TT, FF | func 451.1 to 487.8 ps, skew 36.7 ps; shift 531.9 to 568.6 ps, skew 36.7 ps (SS) | met |
| rx_clk insertion and skew | 350 ps, 80 ps, over each rx_clk's registers in func | at most 320.7 ps; 34.0, 15.0, 25.9, 46.0 ps (SS) | met |
| scan_clk skew and rx_cap lead in shift | figures, no limit (flat shift timing judges them) | skew 142.8 ps at SS, 106.7 at TT, 86.9 at FF; rx_cap 35 to 124 ps ahead of the dfi_clk mean at SS | shown |
| flat hold at FF by group | not negative | SRAM inputs +38.7 / +30.4 ps, top to partition +49.4 / +8.4, partition to top +25.2 / +25.2, PHY inputs +4.3 / +15.5 (func / shift) | met |
| hold buffers and delay cells | 8% partition, 10% top, of cell area | 3.29% and 6.13% | met |
| SLVT share | at most 35% of cells | 3.94% and 2.33% | met |
| static IR drop (sign-off) | 1.0% partition, 2.0% top | 0.27% VDD, 0.34% VSS; top 1.40% VDD, 1.24% VSS | met |
| routing, DRC and LVS | clean | both levels clean in sign-off | met |
| outline | 5:1 | 473.904 x 94.77 um (5.0006:1), frozen | met |
| utilization | 54% partition, 52% top, at the floorplan | 53.9% and 51.9% of the core; 57.6% and 59.2% after routing | met |
| gaps between partitions | at most 10 um | every channel between hard blocks of the row is 3.6 or 2.03 um; the partitions stand 38.9 um apart with their data SRAM column between, because the upright SRAM doesn't fit the 22.3 um band and the placement check refused the L-shaped partition | met between blocks; partitions apart |
| partition cells | about 24,000 | 16,355 synthesized, 19,824 routed (no fill or taps) | below plan |
| top cells | about 16,000 | 24,111 synthesized, 45,672 routed (without the 12 blocks, fill and taps) | above plan, within the 32,000 limit |
| whole block | about 112,000 | 124,968 routed (four partitions and the top); the corrected estimate is 125,000 | above plan |
| mutants | 85% of 30, 70% of 20 in control | top 30/30 and 19/20, partition 30/30 and 19/20 (18/20 from the top's bench alone, which is what a release counts) | met, survivors listed below |
| coverage | 90% lines and branches | 100% and 100% at both levels | met (runs in CI) |
| no unknown control output after reset | four-state run | none unknown, RTL and synthesized netlists (`make xcheck`) | met |
| scan shift through every chain | 16 chains | all 16 shift on the placed netlists (CI) and on the final netlists (`make signoff`) | met |

Known weaknesses and open items:

- The top's routed slack is thin: sign-off reads +9.0 ps of setup and
  +2.6 ps of hold, on the scheduler's read ready and on a PHY input. The
  flow's extraction reads up to 8.1 ps more setup and 4.8 ps more hold than
  sign-off on port paths ([runs/correlation.rst](runs/correlation.rst)), and
  the ECO's margins cover exactly that, so a change of budgets or floorplan
  needs the comparison again.
- Two mutants survive. `rx_demap.out_valid` without its reset differs only
  in the first cycle of an rx reset, in which the buffer write is held by the
  same synchronized reset, so no reset of legal length shows it at the
  partition's ports (tb/README.rst, Partition bench). It has no proof.
  `~need_req` stuck at 1
  in `cfg_dec` differs only when the partition's `cfg_ack` falls while the
  top's `rx_in_reset` is already low, which an rx reset of 3 cycles shows. It
  is proved equivalent to the RTL at the top's ports for every
  legal stimulus (resets of at least 8 cycles, rx_clk in the supported range)
  by `make prove-need-req`, a model-checker proof on the whole RTL top with
  two failing cases ([runs/need-req.rst](runs/need-req.rst)), so it stays
  listed with that proof. The equivalence tool gave no answer on it.
  `confirmed` stuck at 1 in `cfg_sync`, the third survivor of the top's
  bench, is caught by the partition's own bench. A release counts only the
  top's bench, so the release run lists `confirmed` as a survivor of the
  partition again (18 of 20 control mutants, against the bar of 14). The
  proof runs outside CI (about 10 minutes). The other survivors of the first
  run got better tests.
- rx_clk is supported from 1.0 to 1.2 ns (doc/plan.rst, Receive clock range).
  The bench's `test=rx_slow` runs three channels beyond that, at 1.6 and
  1.25 ns, as a stress run. It passes, but the read latency limit doesn't
  hold there.
- The replay buffer's full guard and the tag check mismatch can't be reached
  from the ports in legal use.
- The static drop is fed over the whole M9 mesh, which stands in for the
  bumps; no bump map is given.
- The scan_in links across the boundary read +5067.0 ps of hold in shift,
  because each starts at a lockup latch half a period later, so that group's
  figure says little.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit tests, the sign-off command's function checks of both levels
(`lock`, `design`, `bench`, `coverage`, `mutants`), the four-state check
after reset, the top's bench from random start states with its failing case
(`make random-start`) and the scan shift simulation, synthesis and the layout flow through
placement of both levels with checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, the equivalence proof of
the partition's placed netlist (scan flops and repair buffers included) against
the RTL, the floorplan and scan check with its failing cases, and
`signoff run --early` on both levels. Other targets:
`make bench` (every bench run in Verilator),
`make prove-need-req` (the proof of the `cfg_dec` survivor and its cases,
about 10 minutes, outside CI),
`make correlation` (the flow's slack against sign-off's), `make model` (the Murphi models of
the write replay, outside CI), `make place-LEVEL`, `make picture-LEVEL`,
`make pictures` (the final layouts and the top's clock trees, into `runs/`, see
[runs/pictures.rst](runs/pictures.rst)) and `make cell-counts` (each level's
cells as synthesized and as routed).

`make signoff`, outside CI, rebuilds both levels to GDS and their hand-off
views, runs the sign-off command on the partition and then on the top, and
then the project's own measurements (`make measure`: flat timing at SS, TT and
FF in both modes, the clock trees flat across both levels, hold, SLVT and
utilization shares, and the gaps between blocks), the four-state check, a
scan shift through the final netlists and the check of the top's views for
the chip (`make check-handoff`: their timing against the routed top's at each
corner, their pins against the final DEF). The top's views are in
`build/lanecodec/handoff`. `SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv`. It fails when any of these fails. A run from a
clean build takes about 45 minutes at 8 threads, of which the top's sign-off
takes 20 and 36 GB.

The project needs these installed tools: the `signoff` command (the project's
sign-off), synthesis, place and route, simulation and equivalence tools as
listed in [tools/README.rst](tools/README.rst), Verilator, SymbiYosys with
Yosys's `read_slang` and ABC (for `make prove-need-req`), OpenROAD and
ImageMagick's `magick` (for pictures), and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
`build/` holds every result and is never committed.
