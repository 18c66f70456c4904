# Measurements across the hierarchy, for the Makefile to include

MEASURE ?= $(BUILD)/measure
MEASURE_THREADS ?= 4
MEASURE_SDC_DIR ?= $(SDC_DIR)
MEASURE_CORNERS ?= ss tt ff
MEASURE_MODES ?= func shift
MEASURE_TOP := lanecodec
MEASURE_PARTITION := lanecodec_chan
MEASURE_LEVELS ?= $(MEASURE_PARTITION) $(MEASURE_TOP)
SRAM_LIBERTY = $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)
MEASURE_LEFS = $(KIT_LEFS) $(lanecodec_MACRO_LEFS)

# limits
# A clock limit holds for the flops that its clock reaches in func, in each
# mode listed. In shift the dfi_clk flops take scan_clk down the same tree.
CLOCK_LIMITS ?= dfi_clk:func,shift:595:100 rx_clk*:func:350:80

# The rx_cap flops take scan_clk in shift from a branch that runs well ahead
# of the trunk, so that the PHY inputs need no hold buffers in shift. Their
# lead and scan_clk's skew over every flop are shown without a limit, and
# flat shift timing judges them.
CLOCK_FIGURES ?= scan_clk:shift
CLOCK_LEADS ?= u_rx_cap*:rx_clk*:dfi_clk:shift
CLOCK_FIGURE_REASON ?= No limit: the rx_cap branch runs ahead by design in shift, and flat shift timing at SS, TT and FF judges it.

# Flat timing keeps the margins that the sign-off configurations set as
# goals at each level, in every mode and corner.
FLAT_SETUP_BOUND ?= 10
FLAT_HOLD_BOUND ?= 5
# worst paths kept for each capture clock across the partitions' edge
FLAT_PATH_COUNT ?= 10

HOLD_LIMIT_lanecodec_chan ?= 8
HOLD_LIMIT_lanecodec ?= 10
SLVT_LIMIT ?= 35
ROW_GAP_LIMIT ?= 10

# Hold repair names its buffers hold<N>, and HB* are the kit's delay cells.
HOLD_PREFIXES ?= hold
DELAY_CELLS ?= HB*

# stage of each level
# The furthest stage of the level's latest run: a stage counts only if its
# database is newer than the one before, so a run in progress is never
# mixed with what an earlier run left further on. MEASURE_STAGE_<level>
# picks one by hand.
MEASURE_STAGE_ORDER := 3_place 4_1_tree 4_cts 5_1_grt 5_2_route 5_3_eco final
latest_stage = $(shell stage=; for next in $(MEASURE_STAGE_ORDER); do \
  [ -f $(BUILD)/$(1)/$$next.odb ] || break; \
  [ -z "$$stage" ] || [ $(BUILD)/$(1)/$$next.odb -nt $(BUILD)/$(1)/$$stage.odb ] || break; \
  stage=$$next; done; echo $$stage)
measure_stage = $(or $(MEASURE_STAGE_$(1)),$(call latest_stage,$(1)))

flat-timing clock-tree: override THREADS = $(MEASURE_THREADS)
measure-view-%: override THREADS = $(MEASURE_THREADS)
flat-timing clock-tree flat-timing-report clock-tree-report cell-shares channels phy-wires cell-counts: export PYTHONDONTWRITEBYTECODE = 1

# netlist and parasitics of one level
# The other levels' databases are read, never made from here: a view is
# redone only when its level's stage or database has changed.
measure-view-%:
	@stage=$(call measure_stage,$*); database=$(BUILD)/$*/$$stage.odb; \
	if [ -z "$$stage" ] || [ ! -f $$database ]; then echo "measure: $* has no placed database in $(BUILD)/$*"; exit 1; fi; \
	state="$$stage $$(stat -c '%Y %s' $$database)"; \
	if [ -f $(MEASURE)/$*/view.txt ] && [ "$$(cat $(MEASURE)/$*/source.txt 2>/dev/null)" = "$$state" ]; then exit 0; fi; \
	rm -f $(MEASURE)/$*/source.txt $(MEASURE)/$*/view.txt; \
	$(call layout,scripts/flat_views.tcl,$(MEASURE)/logs/views_$*.log,LEVEL=$* STAGE=$$stage \
	  RESULTS_DIR=$(abspath $(BUILD)/$*) OUTPUT_DIR=$(abspath $(MEASURE)/$*) SRAM_LIBERTY="$(SRAM_LIBERTY)") \
	  && echo "$$state" > $(MEASURE)/$*/source.txt && echo "measure: $* at $$stage"

MEASURE_VIEWS := measure-view-$(MEASURE_PARTITION) measure-view-$(MEASURE_TOP)

# one flat session at a corner
# $(call flat_env,CORNER,FOLDER)
flat_env = CORNER=$(1) LIBERTY="$(LIBERTY_$(1))" SRAM_LIBERTY="$(SRAM_LIBERTY)" TOP=$(MEASURE_TOP) \
  PARTITION=$(MEASURE_PARTITION) TOP_VIEW=$(abspath $(MEASURE)/$(MEASURE_TOP)) \
  PARTITION_VIEW=$(abspath $(MEASURE)/$(MEASURE_PARTITION)) MODES="$(MEASURE_MODES)" \
  SDC_DIR=$(abspath $(MEASURE_SDC_DIR)) OUTPUT_DIR=$(abspath $(MEASURE)/$(2)) PATH_COUNT=$(FLAT_PATH_COUNT)

# A report's table is kept beside its JSON, and a check that can't run
# fails like one that misses its limit.
# $(call measure_report,NAME,COMMAND)
define measure_report
mkdir -p $(MEASURE); $(2) > $(MEASURE)/$(1).txt; status=$$?; cat $(MEASURE)/$(1).txt; exit $$status
endef

.PHONY: flat-timing clock-tree flat-timing-report clock-tree-report cell-shares channels phy-wires cell-counts measure boundary-hold clock-path \
  test-measure-cases test-phy-wires-cases test-boundary-hold-cases port-cones port-cones-netlist test-port-cones-cases adder-model-probe

# a report on the records in FOLDER, without new sessions
# $(call flat_timing_report,FOLDER)
flat_timing_report = $(call measure_report,flat_timing,$(PYTHON) scripts/flat_report.py --records $(1) \
  --corners $(MEASURE_CORNERS) --modes $(MEASURE_MODES) --hold-group-corners $(HOLD_GROUP_CORNERS) \
  --setup-bound $(FLAT_SETUP_BOUND) --hold-bound $(FLAT_HOLD_BOUND) \
  --json $(MEASURE)/flat_timing.json)
# $(call clock_tree_report,FOLDER)
clock_tree_report = $(call measure_report,clock_tree,$(PYTHON) scripts/clock_report.py --records $(1) \
  --corners $(MEASURE_CORNERS) --modes $(MEASURE_MODES) $(foreach limit,$(CLOCK_LIMITS),--limit '$(limit)') \
  $(foreach figure,$(CLOCK_FIGURES),--figure '$(figure)') $(foreach lead,$(CLOCK_LEADS),--lead '$(lead)') \
  --reason '$(CLOCK_FIGURE_REASON)' --json $(MEASURE)/clock_tree.json)

# setup and hold, flat, at every corner and mode, and hold by path group at FF
HOLD_GROUP_CORNERS ?= ff
flat-timing: $(MEASURE_VIEWS)
	@rm -f $(MEASURE)/flat/timing_*.tsv
	@$(foreach corner,$(MEASURE_CORNERS),\
	  $(call layout,scripts/flat_timing.tcl,$(MEASURE)/logs/flat_timing_$(corner).log,$(call flat_env,$(corner),flat));)
	@$(call flat_timing_report,$(MEASURE)/flat)

# insertion delay, skew and clock slew, flat, at every corner and mode
clock-tree: $(MEASURE_VIEWS)
	@rm -f $(MEASURE)/clock/clock_*.tsv
	@$(foreach corner,$(MEASURE_CORNERS),\
	  $(call layout,scripts/clock_tree.tcl,$(MEASURE)/logs/clock_tree_$(corner).log,$(call flat_env,$(corner),clock));)
	@$(call clock_tree_report,$(MEASURE)/clock)

# the reports alone, on records kept elsewhere (the cases use them)
RECORDS ?= $(MEASURE)
flat-timing-report:
	@$(call flat_timing_report,$(RECORDS))
clock-tree-report:
	@$(call clock_tree_report,$(RECORDS))

# hold and delay cells, SLVT cells and utilization of each level
cell-shares:
	@$(call measure_report,cell_shares,$(PYTHON) scripts/cells_shares.py \
	  --design $(foreach level,$(MEASURE_LEVELS),$(level)=$(BUILD)/$(level)/$(call measure_stage,$(level)).def) \
	  --stage $(foreach level,$(MEASURE_LEVELS),$(level)=$(call measure_stage,$(level))) \
	  --hold-limit $(foreach level,$(MEASURE_LEVELS),$(level)=$(HOLD_LIMIT_$(level))) --slvt-limit $(SLVT_LIMIT) \
	  --lef $(MEASURE_LEFS) --partition $(MEASURE_PARTITION) --hold-prefix $(HOLD_PREFIXES) \
	  --delay-cells '$(DELAY_CELLS)' --slvt-suffix _SL --json $(MEASURE)/cell_shares.json)

# gaps in the top's row of hard blocks, and between partitions
channels:
	@$(call measure_report,channels,$(PYTHON) scripts/flat_channels.py \
	  --def $(BUILD)/$(MEASURE_TOP)/$(call measure_stage,$(MEASURE_TOP)).def --stage $(call measure_stage,$(MEASURE_TOP)) \
	  --lef $(MEASURE_LEFS) --partition $(MEASURE_PARTITION) --gap-limit $(ROW_GAP_LIMIT) --json $(MEASURE)/channels.json)

# Routed length of the PHY wires in the strip under the partitions, by
# channel and lane, with the spread over each channel's lanes, reported
# without a limit (design review R3-14). A lane is PHY_LANE_BITS bits of the
# symbol buses (interface, PHY transmit), and one over PHY_OUTLIER times its
# channel's median is marked. A stage without routed wires fails.
PHY_LANES ?= 8
PHY_LANE_BITS ?= 42
PHY_OUTLIER ?= 1.5
phy-wires:
	@$(call measure_report,phy_wires,$(PYTHON) scripts/phy_wires.py \
	  --def $(BUILD)/$(MEASURE_TOP)/$(call measure_stage,$(MEASURE_TOP)).def --stage $(call measure_stage,$(MEASURE_TOP)) \
	  --lef $(MEASURE_LEFS) --partition $(MEASURE_PARTITION) --lanes $(PHY_LANES) --lane-bits $(PHY_LANE_BITS) \
	  --outlier $(PHY_OUTLIER) --json $(MEASURE)/phy_wires.json)

# the report must fail on a PHY net that is missing, unparsed or unrouted
test-phy-wires-cases:
	MEASURE_CASES='measure_phy_*' tests/cases/measure_cases.sh $(MEASURE)/cases
ci: test-phy-wires-cases

# The late clock path of each register in REGISTERS, stage by stage, flat,
# in PATH_MODE at PATH_CORNER
PATH_MODE ?= shift
PATH_CORNER ?= ss
clock-path: $(MEASURE_VIEWS)
	@test -n "$(REGISTERS)" || { echo "clock path: name the registers in REGISTERS"; exit 1; }
	@$(call layout,scripts/clock_path.tcl,$(MEASURE)/logs/clock_path.log,$(call flat_env,$(PATH_CORNER),clock_path) \
	  PATH_MODE=$(PATH_MODE) REGISTERS='$(REGISTERS)')
	@sed -n '/^clock path: /,$$p' $(MEASURE)/logs/clock_path.log > $(MEASURE)/clock_path.txt; cat $(MEASURE)/clock_path.txt

# Cells with an output-to-output arc (the full adder's CON to SN) in any
# port's cone of each final level, which the timing-model writer would time
# wrongly in the views (scripts/port_cones.tcl)
PORT_CONES_THREADS ?= 2
port-cones:
	@mkdir -p $(MEASURE)/logs; status=0; for level in $(MEASURE_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-cones-$$level || status=1; done; exit $$status
port-cones-%:
	@$(call layout,scripts/port_cones.tcl,$(MEASURE)/logs/port_cones_$*.log,$(call level_env,$*) \
	  OUTPUT=$(abspath $(MEASURE))/port_cones_$*.txt) ; status=$$?; grep -h '^port_cones:' $(MEASURE)/logs/port_cones_$*.log; exit $$status
# the same on a netlist, for the case that must fail
PORT_CONES_NETLIST ?=
PORT_CONES_TOP ?=
port-cones-netlist:
	@mkdir -p $(MEASURE)/logs; $(call layout,scripts/port_cones.tcl,$(MEASURE)/logs/port_cones_netlist.log,\
	  NETLIST=$(abspath $(PORT_CONES_NETLIST)) NETLIST_TOP=$(PORT_CONES_TOP) OUTPUT=$(abspath $(MEASURE))/port_cones_netlist.txt \
	  THREADS=$(PORT_CONES_THREADS)); status=$$?; grep -h '^port_cones:' $(MEASURE)/logs/port_cones_netlist.log; exit $$status
test-port-cones-cases:
	MEASURE_CASES='measure_port_cones_*' tests/cases/measure_cases.sh $(MEASURE)/cases
ci: test-port-cones-cases

# The timing-model writer against the timer on that one-adder netlist: the
# table behind the port-cone check (Design review, R31-7)
adder-model-probe:
	@mkdir -p $(MEASURE)/logs; $(call layout,scripts/adder_model_probe.tcl,$(MEASURE)/logs/adder_model_probe.log,\
	  NETLIST=$(abspath tests/cases/measure_port_cones_adder/netlist.v) OUTPUT_DIR=$(abspath $(MEASURE))/adder_model_probe \
	  THREADS=$(PORT_CONES_THREADS))
	@$(call measure_report,adder_model_probe,$(PYTHON) scripts/adder_model_probe.py $(MEASURE)/adder_model_probe)

# The worst flat hold paths into the partitions at FF, each beside the
# figure of the top's and the partition's own sign-off, once both have run
BOUNDARY_FLAT ?= $(MEASURE)/flat/timing_ff.tsv
boundary-hold:
	@$(call measure_report,boundary_hold,$(PYTHON) scripts/boundary_hold.py --flat $(BOUNDARY_FLAT) --corner ff \
	  $(foreach mode,$(MEASURE_MODES),--top $(mode) $(BUILD)/signoff/$(MEASURE_TOP)/timing/$(mode)/FF/sta.tsv \
	  --partition $(mode) $(BUILD)/signoff/$(MEASURE_PARTITION)/timing/$(mode)/FF/sta.tsv))

# the report must stop on a path that a sign-off record lacks
test-boundary-hold-cases:
	MEASURE_CASES='measure_boundary_*' tests/cases/measure_cases.sh $(MEASURE)/cases
ci: test-boundary-hold-cases

# cells of both levels as synthesized and as routed, against the requirements' estimate
CELL_PLAN ?= lanecodec_chan=24000 lanecodec=16000
cell-counts:
	@$(call measure_report,cell_counts,$(PYTHON) scripts/cell_counts.py --build $(BUILD) \
	  --partition $(MEASURE_PARTITION) --top $(MEASURE_TOP) --lef $(MEASURE_LEFS) --plan $(CELL_PLAN) \
	  --json $(MEASURE)/cell_counts.json)

# the top's cells by kind after each stage, with their area, and their power
# where AREA_POWER names sign-off's table of instance power for the last stage
AREA_STAGES ?= 3_place 4_1_tree 4_cts 5_1_grt 5_3_eco final
AREA_POWER ?=
.PHONY: area-record test-cell-kinds-cases
area-record: export PYTHONDONTWRITEBYTECODE = 1
area-record:
	@$(call measure_report,cell_kinds,$(PYTHON) scripts/cell_kinds.py \
	  --stage $(foreach stage,$(AREA_STAGES),$(stage)=$(BUILD)/$(MEASURE_TOP)/$(stage).def) \
	  --netlist $(BUILD)/$(MEASURE_TOP)/synth.v --lef $(MEASURE_LEFS) --partition $(MEASURE_PARTITION) \
	  $(if $(AREA_POWER),--power $(AREA_POWER)) --json $(MEASURE)/cell_kinds.json)

# the record must fail on an instance that no step of the flow names
test-cell-kinds-cases:
	MEASURE_CASES='measure_cell_kinds_*' tests/cases/measure_cases.sh $(MEASURE)/cases
ci: test-cell-kinds-cases

# all six, each run even if another fails
measure:
	@status=0; for target in channels phy-wires cell-shares cell-counts flat-timing clock-tree port-cones; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; done; exit $$status

# each target must fail on its bad input
test-measure-cases:
	tests/cases/measure_cases.sh $(MEASURE)/cases

# distance from every register to the nearest spare of each kind, against
# the plan's limits (MAX:P95 in um)
SPARE_LIMIT_lanecodec_chan ?= 18:15
SPARE_LIMIT_lanecodec ?= 22:18
# An area that the plan leaves without spares, shown apart: none since
# release 3.0, whose strip under the row holds clusters too.
SPARE_APART ?=
spare-reach: export PYTHONDONTWRITEBYTECODE = 1
.PHONY: spare-reach test-spare-reach-cases
spare-reach:
	@$(call measure_report,spare_reach,$(PYTHON) scripts/spare_reach.py \
	  --design $(foreach level,$(MEASURE_LEVELS),$(level)=$(BUILD)/$(level)/$(call measure_stage,$(level)).def) \
	  --stage $(foreach level,$(MEASURE_LEVELS),$(level)=$(call measure_stage,$(level))) \
	  --limit $(foreach level,$(MEASURE_LEVELS),$(level)=$(SPARE_LIMIT_$(level))) --lef $(MEASURE_LEFS) \
	  $(if $(SPARE_APART),--apart $(SPARE_APART)) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --liberty tt $(LIBERTY_TT) --liberty ss $(LIBERTY_SS) --json $(MEASURE)/spare_reach.json)

# the spare-reach check must fail on a level whose spares stand far from its registers
test-spare-reach-cases:
	MEASURE_CASES='measure_spare_*' tests/cases/measure_cases.sh $(MEASURE)/cases
ci: test-spare-reach-cases
