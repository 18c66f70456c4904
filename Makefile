# Ukulele-LaneCodec: synthesis, layout and the checks that CI runs.
# The tools behind each step are named in tools/ (see tools/README.rst).

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
SDC_DIR ?= constraints
PYTHON ?= python3
VIEWER ?= openroad

include tools/tools.mk
include checks.mk
include measure.mk

# kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
liberty = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBERTY_SS := $(call liberty,SS)
LIBERTY_ss := $(LIBERTY_SS)
LIBERTY_tt := $(call liberty,TT)
LIBERTY_ff := $(call liberty,FF)
LIBERTY_TT := $(LIBERTY_tt)
LIBERTY_FF := $(LIBERTY_ff)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAMS := fakeram7_64x256 fakeram7_64x28

export THREADS PLATFORM_DIR SIGNOFF_SDC_DIR LIBERTY_SS LIBERTY_TT LIBERTY_FF TECH_LEF CELL_LEFS

# levels
LEVELS := lanecodec_chan lanecodec
COMMON_RTL = $(sort $(wildcard rtl/common/*.sv rtl/common/*.v))
lanecodec_chan_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v))
lanecodec_RTL = $(lanecodec_chan_RTL) $(sort $(wildcard rtl/sram/*.sv rtl/top/*.sv rtl/top/*.v))
lanecodec_chan_BOXES :=
lanecodec_BOXES := lanecodec_chan
lanecodec_chan_MACRO_LEFS :=
lanecodec_MACRO_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(BUILD)/lanecodec_chan/lanecodec_chan.lef
lanecodec_chan_MACRO_LIBS :=
lanecodec_MACRO_LIBS = $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib) $(BUILD)/lanecodec_chan/lanecodec_chan_ss.lib
# Cells barred at synthesis beyond the common list. The top has no full
# adder: the timing-model writer gives no credit to a path through an
# adder's arc from one output to the other (CON to SN), so a view of a top
# with adders in its input cones asks too little hold (Design review,
# R31-7). The partition's port cones hold none, and its netlist stays.
lanecodec_chan_DONT_USE :=
lanecodec_DONT_USE := FAx1_ASAP7*
lanecodec_chan_CLOCKS := dfi_clk rx_clk
lanecodec_CLOCKS := dfi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 scan_clk

level_env = LEVEL=$(1) RESULTS_DIR=$(abspath $(BUILD)/$(1)) NETLIST=$(abspath $(BUILD)/$(1)/synth.v) \
  SDC_FILE=$(abspath $(SDC_DIR)/$(1).func.sdc) SDC_DIR=$(abspath $(SDC_DIR)) MACRO_LEFS="$(abspath $($(1)_MACRO_LEFS))" \
  MACRO_LIBERTY_SS="$($(1)_MACRO_LIBS)"

.PHONY: help
help:
	@echo "LEVEL is lanecodec_chan (the partition) or lanecodec (the top)."
	@echo "make synth-LEVEL            synthesis, build/LEVEL/synth.v"
	@echo "make floorplan-LEVEL        outline, macros, pins, scan swap, taps: 2_1_floorplan"
	@echo "make grid-LEVEL             power grid: 2_2_grid"
	@echo "make place-LEVEL            placement, scan chains, repair: 3_place.odb and .def"
	@echo "make picture-LEVEL          picture of the placed layout, 3_place.png"
	@echo "make pictures               pictures of the final layouts and the top's clock trees, into runs/"
	@echo "make paths-LEVEL            worst paths of the placed layout, reports/paths_*.rpt"
	@echo "make abstract-lanecodec_chan  the partition's LEF and timing models for the top"
	@echo "make check-place-LEVEL      constraints, macros and supplies of the placed layout"
	@echo "make check-floorplan-LEVEL  floorplan and scan targets of the placed layout"
	@echo "make test-floorplan-cases   the floorplan check fails on bad settings and moved blocks"
	@echo "make equivalence-LEVEL      placed netlist against the RTL"
	@echo "make signoff-early-LEVEL    sign-off's early checks"
	@echo "make cts-LEVEL              clock trees and repair in both modes at SS, TT and FF: 4_cts"
	@echo "make grt-LEVEL              global route and repair on its wires: 5_1_grt"
	@echo "make route-LEVEL            detailed route: 5_2_route"
	@echo "make eco-LEVEL              repair on extracted wires, rerouting what it touched: 5_3_eco"
	@echo "make final-LEVEL            filler cells: final.odb and final.def"
	@echo "make gds-LEVEL              GDS with the kit's layer map, build/LEVEL/final.gds"
	@echo "make handoff-LEVEL          netlist, parasitics and constraints of the final layout,"
	@echo "                            and for the top its LEF, Liberty and SPEF for the chip"
	@echo "make check-handoff          the top's views against its own timing and final DEF"
	@echo "make test-handoff-cases     that check fails on damaged views"
	@echo "make test-handoff-fixture   the check on a small fixture, as written and damaged"
	@echo "make check-lef-release      the top's LEF pins and outline against release 1.1's"
	@echo "make signoff                every level to GDS, then the whole sign-off of each"
	@echo "make correlation            flow slack against sign-off's at the worst endpoints of both levels"
	@echo "make correlation-eco ECO_NAME=NAME  the same for the ECO'd top of eco/NAME and its own sign-off run"
	@echo "make ci                     all of the checks above that CI runs"

# synthesis
$(BUILD)/%/synth.v: $$($$*_RTL) $(SDC_DIR)/%.func.sdc $$(wildcard $(SDC_DIR)/$$*.*.sdc) tools/synthesis.tcl $$($$*_MACRO_LIBS)
	$(call synthesize,$*,$(BUILD)/$*,$(SDC_DIR)/$*.func.sdc,$($*_RTL),$($*_BOXES),$($*_MACRO_LIBS),$($*_DONT_USE))

# layout stages, each from the database of the one before
FLOW_SCRIPTS = flow/lib.tcl flow/$*/settings.tcl flow/spare_cells.tcl tools/layout_hooks.tcl

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/scan.tcl flow/%/floorplan.tcl $$(FLOW_SCRIPTS) \
    $$($$*_MACRO_LEFS)
	$(call layout,flow/floorplan.tcl,$(BUILD)/$*/logs/2_1_floorplan.log,$(call level_env,$*))

$(BUILD)/%/2_2_grid.odb: $(BUILD)/%/2_1_floorplan.odb flow/grid.tcl flow/%/grid.tcl $$(FLOW_SCRIPTS)
	$(call layout,flow/grid.tcl,$(BUILD)/$*/logs/2_2_grid.log,$(call level_env,$*))

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_2_grid.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $$(FLOW_SCRIPTS) $$(wildcard $(SDC_DIR)/$$*.*.sdc)
	$(call layout,flow/place.tcl,$(BUILD)/$*/logs/3_place.log,$(call level_env,$*))

$(BUILD)/%/4_1_tree.odb: $(BUILD)/%/3_place.odb flow/cts.tcl flow/early_branch.tcl flow/late_branch.tcl flow/root_way.tcl tools/layout_hooks.tcl \
    $$(FLOW_SCRIPTS)
	$(call layout,flow/cts.tcl,$(BUILD)/$*/logs/4_1_tree.log,$(call level_env,$*))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_1_tree.odb flow/cts_repair.tcl $$(FLOW_SCRIPTS) $$(wildcard $(SDC_DIR)/$$*.*.sdc)
	$(call layout,flow/cts_repair.tcl,$(BUILD)/$*/logs/4_cts.log,$(call level_env,$*))
	@grep -h '^repaired:' $(BUILD)/$*/logs/4_cts.log

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb flow/global_route.tcl $$(FLOW_SCRIPTS) $$(wildcard $(SDC_DIR)/$$*.*.sdc)
	$(call layout,flow/global_route.tcl,$(BUILD)/$*/logs/5_1_grt.log,$(call level_env,$*))
	@grep -h '^grt:' $(BUILD)/$*/logs/5_1_grt.log

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_grt.odb flow/detail_route.tcl $$(FLOW_SCRIPTS)
	$(call layout,flow/detail_route.tcl,$(BUILD)/$*/logs/5_2_route.log,$(call level_env,$*))

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_2_route.odb flow/eco.tcl $$(FLOW_SCRIPTS) $$(wildcard $(SDC_DIR)/$$*.*.sdc)
	$(call layout,flow/eco.tcl,$(BUILD)/$*/logs/5_3_eco.log,$(call level_env,$*))
	@grep -h '^routed:\|^eco' $(BUILD)/$*/logs/5_3_eco.log

$(BUILD)/%/final.odb: $(BUILD)/%/5_3_eco.odb flow/fill.tcl $$(FLOW_SCRIPTS)
	$(call layout,flow/fill.tcl,$(BUILD)/$*/logs/6_final.log,$(call level_env,$*))

define level_targets
.PHONY: synth-$(1) floorplan-$(1) grid-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) picture-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/2_1_floorplan.odb
grid-$(1): $(BUILD)/$(1)/2_2_grid.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_cts.odb
grt-$(1): $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
picture-$(1): $(BUILD)/$(1)/3_place.png
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# GDS of a final level, with the kit's layer map; the top takes the
# partition's layout as it stands, and the SRAMs stay empty boxes
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lanecodec_chan_GDS :=
lanecodec_GDS = $(BUILD)/lanecodec_chan/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb scripts/stream_gds.py $$($$*_GDS)
	$(PYTHON) scripts/stream_gds.py --def $(BUILD)/$*/final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $($*_MACRO_LEFS)) $(addprefix --gds ,$($*_GDS) $(KIT_GDS)) \
	  --empty 'fakeram7_*' --output $@ > $(BUILD)/$*/logs/stream.log 2>&1 || { cat $(BUILD)/$*/logs/stream.log; exit 1; }
.PHONY: gds-lanecodec_chan gds-lanecodec
gds-lanecodec_chan gds-lanecodec: gds-%: $(BUILD)/%/final.gds

# hand-off files of a final level: netlist, parasitics, constraints per mode
HANDOFF = $(BUILD)/%/final.v $(BUILD)/%/final.spef $(BUILD)/%/final.func.sdc $(BUILD)/%/final.shift.sdc
$(HANDOFF) &: $(BUILD)/%/final.odb flow/handoff.tcl $$(FLOW_SCRIPTS) $$(wildcard $(SDC_DIR)/$$*.*.sdc)
	$(call layout,flow/handoff.tcl,$(BUILD)/$*/logs/handoff.log,$(call level_env,$*))
.PHONY: handoff-lanecodec_chan handoff-lanecodec
handoff-lanecodec_chan handoff-lanecodec: handoff-%: $(BUILD)/%/final.v

# flat timing of the final top with the partitions' netlists and parasitics,
# for the clock arrival across both levels
.PHONY: flat-lanecodec
flat-lanecodec: $(BUILD)/lanecodec/final.v $(BUILD)/lanecodec_chan/final.v flow/flat.tcl
	$(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,\
	  $(call layout,flow/flat.tcl,$(BUILD)/lanecodec/logs/flat_$(mode)_$(corner).log,$(call level_env,lanecodec) \
	    MODE=$(mode) CORNER=$(corner) LIBERTY="$(LIBERTY_$(corner))" PARTITION_RESULTS=$(abspath $(BUILD)/lanecodec_chan));\
	  sed -n 's/^flat: /$(corner) /p' $(BUILD)/lanecodec/logs/flat_$(mode)_$(corner).log;))

# views of the final partition for the top
# Each mode and corner is written in a session of its own, and the two
# modes' models of a corner are merged into one view, whose arcs the top's
# case analysis on test_mode selects.
CORNERS := ss tt ff
VIEW_MODES := func shift
CHAN_VIEWS := $(foreach corner,$(CORNERS),$(BUILD)/lanecodec_chan/lanecodec_chan_$(corner).lib) \
  $(BUILD)/lanecodec_chan/lanecodec_chan.lef
$(CHAN_VIEWS) &: $(BUILD)/lanecodec_chan/final.spef flow/abstract.tcl scripts/merge_mode_views.py scripts/clean_abstract.py \
    $(wildcard $(SDC_DIR)/lanecodec_chan.*.sdc)
	$(foreach corner,$(CORNERS),$(foreach mode,$(VIEW_MODES),\
	  $(call layout,flow/abstract.tcl,$(BUILD)/lanecodec_chan/logs/abstract_$(mode)_$(corner).log,\
	    $(call level_env,lanecodec_chan) SDC_FILE=$(abspath $(SDC_DIR)/lanecodec_chan.$(mode).sdc) \
	    MODE=$(mode) CORNER=$(corner) LIBERTY="$(LIBERTY_$(corner))");))
	$(foreach corner,$(CORNERS),\
	  $(PYTHON) scripts/merge_mode_views.py --name lanecodec_chan_$(corner) --select test_mode \
	    --func $(BUILD)/lanecodec_chan/views/lanecodec_chan_func_$(corner).lib \
	    --shift $(BUILD)/lanecodec_chan/views/lanecodec_chan_shift_$(corner).lib \
	    --output $(BUILD)/lanecodec_chan/lanecodec_chan_$(corner).lib;)
	$(PYTHON) scripts/clean_abstract.py $(BUILD)/lanecodec_chan/views/lanecodec_chan.lef $(BUILD)/lanecodec_chan/lanecodec_chan.lef \
	  --closed $(BUILD)/lanecodec_chan/views/lanecodec_chan.closed
.PHONY: abstract-lanecodec_chan
abstract-lanecodec_chan: $(CHAN_VIEWS)

# views of the final top for the chip, in build/lanecodec/handoff
# Each corner's model and parasitics are written in a session of their own,
# for the functional mode alone. The SDCs are those of the top's hand-off.
TOP_VIEWS_DIR := $(BUILD)/lanecodec/handoff
TOP_VIEWS := $(foreach corner,$(CORNERS),$(TOP_VIEWS_DIR)/lanecodec_$(corner).lib $(TOP_VIEWS_DIR)/lanecodec_$(corner).spef) \
  $(TOP_VIEWS_DIR)/lanecodec.lef $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS_DIR)/lanecodec.$(mode).sdc)
SRAM_PATTERN := fakeram7_*
# The chip's grid joins the top's M8 and M9 mesh, which the abstract gives
# as the supply pins, and M1 to M7 are closed but for a clearance at each pin.
TOP_CLOSED_LAYERS := M1 M2 M3 M4 M5 M6 M7
TOP_SUPPLY_LAYERS := M8 M9
$(TOP_VIEWS) &: $(BUILD)/lanecodec/final.v $(CHAN_VIEWS) flow/top_views.tcl \
    scripts/top_abstract.py scripts/top_liberty.py $(wildcard $(SDC_DIR)/lanecodec.*.sdc)
	@mkdir -p $(TOP_VIEWS_DIR)
	$(foreach corner,$(CORNERS),\
	  $(call layout,flow/top_views.tcl,$(BUILD)/lanecodec/logs/views_$(corner).log,$(call level_env,lanecodec) \
	    CORNER=$(corner) VIEWS_DIR=$(abspath $(BUILD)/lanecodec/views) CLOSED_LAYERS="$(TOP_CLOSED_LAYERS)" \
	    SUPPLY_LAYERS="$(TOP_SUPPLY_LAYERS)" SPEF_FILE=$(abspath $(TOP_VIEWS_DIR)/lanecodec_$(corner).spef));)
	$(foreach corner,$(CORNERS),\
	  $(PYTHON) scripts/top_liberty.py $(BUILD)/lanecodec/views/lanecodec_$(corner).lib $(TOP_VIEWS_DIR)/lanecodec_$(corner).lib \
	    --basis $(BUILD)/lanecodec/views/lanecodec_$(corner).basis --bounds $(BUILD)/lanecodec/views/lanecodec_$(corner).bounds \
	    --corner $(corner) --abstract lanecodec_chan --typical-only '$(SRAM_PATTERN)' $(if $(filter tt,$(corner)),--typical);)
	$(PYTHON) scripts/top_abstract.py $(BUILD)/lanecodec/views/lanecodec_pins.lef $(TOP_VIEWS_DIR)/lanecodec.lef \
	  --supply $(BUILD)/lanecodec/views/lanecodec.supply --closed $(BUILD)/lanecodec/views/lanecodec.closed
	$(foreach mode,$(VIEW_MODES),cp $(BUILD)/lanecodec/final.$(mode).sdc $(TOP_VIEWS_DIR)/lanecodec.$(mode).sdc;)
handoff-lanecodec: $(TOP_VIEWS)

# the top's views against its own timing at each corner and its final DEF
HANDOFF_CHECK := $(BUILD)/lanecodec/handoff_check
HANDOFF_TIMING := $(foreach corner,$(CORNERS),$(HANDOFF_CHECK)/timing_$(corner).tsv)
$(HANDOFF_TIMING) &: $(BUILD)/lanecodec/final.v $(CHAN_VIEWS) scripts/handoff_timing.tcl $(wildcard $(SDC_DIR)/lanecodec.*.sdc)
	$(foreach corner,$(CORNERS),\
	  $(call layout,scripts/handoff_timing.tcl,$(HANDOFF_CHECK)/logs/timing_$(corner).log,$(call level_env,lanecodec) \
	    CORNER=$(corner) OUTPUT=$(abspath $(HANDOFF_CHECK)/timing_$(corner).tsv));)
CHECK_HANDOFF = $(PYTHON) scripts/check_handoff.py --level lanecodec --corners $(CORNERS) --timing $(HANDOFF_CHECK) \
  --def $(BUILD)/lanecodec/final.def --partition-liberty '$(BUILD)/lanecodec_chan/lanecodec_chan_{corner}.lib' \
  --sram-liberty $(SRAM_LIBERTY) --closed-layers $(TOP_CLOSED_LAYERS) --supply-layers $(TOP_SUPPLY_LAYERS)
.PHONY: check-handoff test-handoff-cases test-handoff-fixture
check-handoff: $(TOP_VIEWS) $(HANDOFF_TIMING) scripts/check_handoff.py
	$(CHECK_HANDOFF) --views $(TOP_VIEWS_DIR) --json $(HANDOFF_CHECK)/check.json

# the check must fail on damaged views
test-handoff-cases: $(TOP_VIEWS) $(HANDOFF_TIMING) scripts/check_handoff.py
	tests/cases/handoff_cases.sh $(BUILD)/cases $(TOP_VIEWS_DIR) $(CHECK_HANDOFF)

# the same check on a small fixture, without a layout: it passes as written,
# and fails on an arc moved past the tolerance and on a port without rows
test-handoff-fixture:
	tests/cases/handoff_fixture.sh $(BUILD)/cases/handoff_fixture

# the top's LEF against release 1.1's pins and outline
RELEASE_LEF_PINS := tests/reference/lanecodec_lef_pins_1.1.txt
check_lef_release = $(PYTHON) scripts/lef_pins.py $(1) --against $(RELEASE_LEF_PINS)
.PHONY: check-lef-release
check-lef-release: $(TOP_VIEWS_DIR)/lanecodec.lef scripts/lef_pins.py
	$(call check_lef_release,$(TOP_VIEWS_DIR)/lanecodec.lef)

# picture of the placed layout, in um per pixel; the viewer draws at most 7200 pixels across
PICTURE_RESOLUTION_lanecodec_chan := 0.05
PICTURE_RESOLUTION_lanecodec := 0.07
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/picture.tcl
	LEVEL=$* DEF=$(abspath $(BUILD)/$*/3_place.def) IMAGE=$(abspath $@) RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  MACRO_LEFS="$(abspath $($*_MACRO_LEFS))" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

# pictures of the final layouts
# The viewer writes true colour with alpha, and a palette of 256 colours
# keeps a picture to about a third of that. The top's pictures draw only
# M2 to M5, since its routes over the partitions on M6 and M7 would cover
# everything else at this scale.
PALETTE ?= magick
palette = $(PALETTE) $(1) -alpha off +dither -colors 256 PNG8:$(2)
PICTURE_HIDDEN := Nets/Power Nets/Ground {Shape Types/Pins} {Instances/Physical/Fill cell} Misc/Instances/Pins \
  Misc/Instances/Blockages Blockages/Routing
FINAL_PICTURE_RESOLUTION_lanecodec_chan := 0.22
FINAL_PICTURE_RESOLUTION_lanecodec := 0.3
FINAL_PICTURE_LAYERS_lanecodec_chan :=
FINAL_PICTURE_LAYERS_lanecodec := M2 M3 M4 M5 V1 V2 V3 V4
picture_env = LEVEL=$(1) DEF=$(abspath $(BUILD)/$(1)/final.def) MACRO_LEFS="$(abspath $($(1)_MACRO_LEFS))" \
  QT_QPA_PLATFORM=offscreen
$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl
	@mkdir -p $(BUILD)/$*/pictures
	$(call picture_env,$*) IMAGE=$(abspath $(BUILD)/$*/pictures/final.png) RESOLUTION=$(FINAL_PICTURE_RESOLUTION_$*) \
	  HIDDEN='$(PICTURE_HIDDEN)' LAYERS='$(FINAL_PICTURE_LAYERS_$*)' \
	  $(VIEWER) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/final_picture.log 2>&1
	$(call palette,$(BUILD)/$*/pictures/final.png,$@)

# one channel of the top: the partition, its data SRAM's column and the band above
CHANNEL_PICTURE ?= 1
$(BUILD)/lanecodec/channel.png: $(BUILD)/lanecodec/final.odb flow/picture.tcl
	@mkdir -p $(BUILD)/lanecodec/pictures
	$(call picture_env,lanecodec) IMAGE=$(abspath $(BUILD)/lanecodec/pictures/channel.png) RESOLUTION=0.1 \
	  HIDDEN='$(PICTURE_HIDDEN)' LAYERS='$(FINAL_PICTURE_LAYERS_lanecodec)' \
	  BLOCKS="u_chan$(CHANNEL_PICTURE) u_replay$(CHANNEL_PICTURE).u_data_ram.u_ram" \
	  $(VIEWER) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/lanecodec/logs/channel_picture.log 2>&1
	$(call palette,$(BUILD)/lanecodec/pictures/channel.png,$@)

# the strip under channel 0's partition, placed and routed, with the foot of
# the partition and its data SRAM's column
STRIP_WINDOW := 0 0 90 12
$(BUILD)/lanecodec/strip_placed.png: $(BUILD)/lanecodec/3_place.odb flow/picture.tcl
	@mkdir -p $(BUILD)/lanecodec/pictures
	$(call picture_env,lanecodec) DEF=$(abspath $(BUILD)/lanecodec/3_place.def) \
	  IMAGE=$(abspath $(BUILD)/lanecodec/pictures/strip_placed.png) RESOLUTION=0.03 WINDOW='$(STRIP_WINDOW)' \
	  HIDDEN='$(PICTURE_HIDDEN)' LAYERS='M1' \
	  $(VIEWER) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/lanecodec/logs/strip_placed_picture.log 2>&1
	$(call palette,$(BUILD)/lanecodec/pictures/strip_placed.png,$@)
$(BUILD)/lanecodec/strip_routed.png: $(BUILD)/lanecodec/final.odb flow/picture.tcl
	@mkdir -p $(BUILD)/lanecodec/pictures
	$(call picture_env,lanecodec) IMAGE=$(abspath $(BUILD)/lanecodec/pictures/strip_routed.png) RESOLUTION=0.03 \
	  HIDDEN='$(PICTURE_HIDDEN)' LAYERS='M1 M2 M3 M4 M5 V1 V2 V3 V4' WINDOW='$(STRIP_WINDOW)' \
	  $(VIEWER) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/lanecodec/logs/strip_routed_picture.log 2>&1
	$(call palette,$(BUILD)/lanecodec/pictures/strip_routed.png,$@)

# Clock trees of the top, each in the window that its tree spans. In shift
# dfi_clk also feeds the rx_cap test muxes, which the functional tree of
# dfi_clk leaves out. The viewer's exit status is lost under -gui, so the
# picture itself tells whether the script went through.
CLOCK_PICTURE_RESOLUTION_dfi_clk := 0.25
CLOCK_PICTURE_RESOLUTION_rx_clk1 := 0.06
CLOCK_PICTURE_STOPS_dfi_clk := u_rx_cap*.u_rx_clk_mux.*
$(BUILD)/lanecodec/%_tree.png: $(BUILD)/lanecodec/final.odb flow/clock_picture.tcl
	@mkdir -p $(BUILD)/lanecodec/pictures; rm -f $(BUILD)/lanecodec/pictures/$*_tree.png
	$(call picture_env,lanecodec) IMAGE=$(abspath $(BUILD)/lanecodec/pictures/$*_tree.png) CLOCK=$* \
	  RESOLUTION=$(CLOCK_PICTURE_RESOLUTION_$*) STOPS='$(CLOCK_PICTURE_STOPS_$*)' \
	  $(VIEWER) -no_init -no_splash -gui flow/clock_picture.tcl > $(BUILD)/lanecodec/logs/$*_tree.log 2>&1; \
	  test -s $(BUILD)/lanecodec/pictures/$*_tree.png || { tail -n 5 $(BUILD)/lanecodec/logs/$*_tree.log; exit 1; }
	@grep -h '^clock:' $(BUILD)/lanecodec/logs/$*_tree.log
	$(call palette,$(BUILD)/lanecodec/pictures/$*_tree.png,$@)

# Spare clusters of a final level: gates and ties in one colour, the spare
# flops in another
SPARE_PICTURE_RESOLUTION_lanecodec_chan := 0.08
SPARE_PICTURE_RESOLUTION_lanecodec := 0.3
$(BUILD)/%/spares.png: $(BUILD)/%/final.odb flow/spare_picture.tcl
	@mkdir -p $(BUILD)/$*/pictures; rm -f $(BUILD)/$*/pictures/spares.png
	$(call picture_env,$*) IMAGE=$(abspath $(BUILD)/$*/pictures/spares.png) RESOLUTION=$(SPARE_PICTURE_RESOLUTION_$*) \
	  $(VIEWER) -no_init -no_splash -gui flow/spare_picture.tcl > $(BUILD)/$*/logs/spare_picture.log 2>&1; \
	  test -s $(BUILD)/$*/pictures/spares.png || { tail -n 5 $(BUILD)/$*/logs/spare_picture.log; exit 1; }
	@grep -h '^spares:' $(BUILD)/$*/logs/spare_picture.log
	$(call palette,$(BUILD)/$*/pictures/spares.png,$@)

# the pictures kept in runs/
RUN_PICTURES := runs/lanecodec_routed.png runs/lanecodec_chan_routed.png runs/lanecodec_channel.png \
  runs/lanecodec_dfi_clk_tree.png runs/lanecodec_rx_clk1_tree.png runs/lanecodec_spares.png runs/lanecodec_chan_spares.png \
  runs/lanecodec_strip_placed.png runs/lanecodec_strip_routed.png
runs/lanecodec_routed.png: $(BUILD)/lanecodec/final.png
runs/lanecodec_chan_routed.png: $(BUILD)/lanecodec_chan/final.png
runs/lanecodec_channel.png: $(BUILD)/lanecodec/channel.png
runs/lanecodec_dfi_clk_tree.png: $(BUILD)/lanecodec/dfi_clk_tree.png
runs/lanecodec_rx_clk1_tree.png: $(BUILD)/lanecodec/rx_clk1_tree.png
runs/lanecodec_spares.png: $(BUILD)/lanecodec/spares.png
runs/lanecodec_chan_spares.png: $(BUILD)/lanecodec_chan/spares.png
runs/lanecodec_strip_placed.png: $(BUILD)/lanecodec/strip_placed.png
runs/lanecodec_strip_routed.png: $(BUILD)/lanecodec/strip_routed.png
$(RUN_PICTURES):
	cp $< $@
.PHONY: pictures
pictures: $(RUN_PICTURES)

.PHONY: tool-versions check-tools
tool-versions:
	@$(TOOL_VERSIONS)

# every installed tool that the build calls
check-tools:
	@for tool in signoff verilator openroad $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# checks of a placed level in each mode
.PRECIOUS: $(BUILD)/%/3_place.odb $(BUILD)/%/4_1_tree.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb \
  $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_3_eco.odb $(BUILD)/%/final.odb
check-place-%: $(BUILD)/%/3_place.odb flow/check.tcl $(SDC_DIR)/%.func.sdc $(SDC_DIR)/%.shift.sdc
	$(call layout,flow/check.tcl,$(BUILD)/$*/logs/check_func.log,$(call level_env,$*) MODE=func STAGE=3_place SDC_DIR=$(abspath $(SDC_DIR)))
	@grep -h 'CHECK' $(BUILD)/$*/logs/check_func.log
	$(call layout,flow/check.tcl,$(BUILD)/$*/logs/check_shift.log,$(call level_env,$*) MODE=shift STAGE=3_place SDC_DIR=$(abspath $(SDC_DIR)))
	@grep -h 'CHECK' $(BUILD)/$*/logs/check_shift.log

# The check must fail on a functional flop whose clock is tied like a spare's.
CHECK_CASE := $(BUILD)/cases/check_unclocked_flop
test-check-place-cases: $(BUILD)/lanecodec_chan/3_place.odb flow/check.tcl tests/cases/check_unclocked_flop.tcl
	@mkdir -p $(CHECK_CASE)
	$(call layout,$(abspath tests/cases/check_unclocked_flop.tcl),$(CHECK_CASE)/logs/edit.log,$(call level_env,lanecodec_chan) \
	  FLOW_DIR=$(abspath flow) OUTPUT_DIR=$(abspath $(CHECK_CASE)))
	@if ( $(call layout,flow/check.tcl,$(CHECK_CASE)/logs/check.log,$(call level_env,lanecodec_chan) MODE=func STAGE=3_place \
	  RESULTS_DIR=$(abspath $(CHECK_CASE)) SDC_DIR=$(abspath $(SDC_DIR))) ) > /dev/null; then \
	  echo "FAIL the placed-level check passed a functional flop with a tied clock"; exit 1; fi
	@grep -q 'unclocked register' $(CHECK_CASE)/logs/check.log \
	  || { echo "FAIL the placed-level check failed for another reason"; tail -n 5 $(CHECK_CASE)/logs/check.log; exit 1; }
	@echo "pass the placed-level check fails on a functional flop with a tied clock"

# floorplan and scan targets of a placed level
KIT_LEFS = $(TECH_LEF) $(CELL_LEFS)
check-floorplan-%: $(BUILD)/%/3_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level $* --def $(BUILD)/$*/3_place.def \
	  --settings flow/$*/settings.tcl $(addprefix --lef ,$(KIT_LEFS) $($*_MACRO_LEFS)) \
	  --json $(BUILD)/$*/reports/check_floorplan.json

# the check must fail on bad settings and on moved or turned blocks
test-floorplan-cases: $(BUILD)/lanecodec_chan/3_place.odb $(BUILD)/lanecodec/3_place.odb scripts/check_floorplan.py
	tests/cases/run_floorplan_cases.sh $(BUILD)/cases $(BUILD)/lanecodec_chan/3_place.def \
	  $(BUILD)/lanecodec/3_place.def $(KIT_LEFS) $(lanecodec_MACRO_LEFS)

# the placed netlist, with scan and repair buffers, against the RTL
equivalence-%: $(SCAN_DIR)/%.v $(BUILD)/%/synth.v
	$(call prove,$*,$<,$(BUILD)/$*/stages,$(BUILD)/$*/equivalence,$($*_RTL),$($*_BOXES),$($*_CLOCKS),scan_en=0,scan_out,$($*_MACRO_LIBS))

# sign-off's early checks of constraints and taps, on the placed layout
signoff-early-%: $(BUILD)/%/3_place.odb signoff/%.toml
	signoff run signoff/$*.toml --early $(BUILD)/$*/3_place.def

# Sign-off one level at a time, the partition first since the top's check
# of levels reads its result, then the project's measurements on the top.
# The sign-off runs stay on a line without $(MAKE), so that make -n only
# prints them.
.PHONY: layout signoff
layout: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) $(CHAN_VIEWS) $(TOP_VIEWS)
SIGNOFF_FLAGS ?=
# The ECO that the release carries is applied to this build's final layout
# and signed off with its own configurations, the partition's first where it
# has one, and its measurements.
SIGNOFF_ECO ?=
SIGNOFF_CONFIGS = lanecodec_chan lanecodec \
  $(if $(SIGNOFF_ECO),$(basename $(notdir $(wildcard signoff/lanecodec_chan_$(SIGNOFF_ECO).toml))) lanecodec_$(SIGNOFF_ECO))
SIGNOFF_MEASUREMENTS := measure xcheck scan-shift-final check-handoff check-lef-release spare-reach \
  $(if $(SIGNOFF_ECO),eco-measure)
signoff: layout
	@mkdir -p $(BUILD)/signoff
	$(if $(SIGNOFF_ECO),$(MAKE) --no-print-directory ECO_NAME=$(SIGNOFF_ECO) eco-layout > $(BUILD)/signoff/eco-layout.log 2>&1 \
	  || { tail -n 20 $(BUILD)/signoff/eco-layout.log; exit 1; })
	@for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $(SIGNOFF_FLAGS) signoff/$$config.toml > $(BUILD)/signoff/$$config.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/$$config.status; echo "$$config: $$(tail -n 1 $(BUILD)/signoff/$$config.log)"; done
	@status=0; for target in $(SIGNOFF_MEASUREMENTS); do \
	  $(MAKE) --no-print-directory $$(case $$target in eco-*) echo ECO_NAME=$(SIGNOFF_ECO);; esac) $$target \
	    > $(BUILD)/signoff/$$target.log 2>&1 || status=1; \
	  echo "$$target: $$(tail -n 1 $(BUILD)/signoff/$$target.log)"; done; \
	for config in $(SIGNOFF_CONFIGS); do test "$$(cat $(BUILD)/signoff/$$config.status)" = 0 || status=1; done; \
	exit $$status

.PHONY: ci ci-chan ci-top test-floorplan-cases
ci: unit function test-retry-limit-cases xcheck random-start scan-shift ci-chan ci-top test-floorplan-cases \
  test-eco-layout-cases test-handoff-fixture
ci-chan: check-place-lanecodec_chan test-check-place-cases check-floorplan-lanecodec_chan equivalence-lanecodec_chan \
  signoff-early-lanecodec_chan
ci-top: check-place-lanecodec check-floorplan-lanecodec signoff-early-lanecodec

# worst paths of a placed level
paths-%: $(BUILD)/%/3_place.odb flow/paths.tcl
	$(call layout,flow/paths.tcl,$(BUILD)/$*/logs/paths.log,$(call level_env,$*))
	@grep -h 'paths:' $(BUILD)/$*/logs/paths.log

# flow slack against sign-off's at each final level's worst endpoints, from
# the records of the last make signoff, and the cases that it must fail on
# The final layouts are no prerequisite: after a change of settings, make
# would build new ones that sign-off never timed. The script checks the
# layouts against sign-off's digests instead.
# Each session reads its level's final.odb through a link in its own folder,
# because the extraction leaves a scratch SPEF beside the database and a
# release's build must stay as it is. A level's layout folder and sign-off
# configuration can be named apart, as the ECO's run does.
CORRELATION ?= $(BUILD)/correlation
CORRELATION_LEVELS ?= $(LEVELS)
# setup at SS and TT, hold at every corner
CORRELATION_SETUP ?= func_ss shift_ss func_tt shift_tt
CORRELATION_HOLD ?= func_ss shift_ss func_tt shift_tt func_ff shift_ff
correlation_layout = $(or $(CORRELATION_LAYOUT_$(1)),$(BUILD)/$(1))
correlation_config = $(or $(CORRELATION_CONFIG_$(1)),signoff/$(1).toml)
.PHONY: correlation correlation-eco test-correlation-cases
correlation:
	$(foreach level,$(CORRELATION_LEVELS),mkdir -p $(CORRELATION)/layouts/$(level); \
	  ln -sfn $(abspath $(call correlation_layout,$(level)))/final.odb $(CORRELATION)/layouts/$(level)/final.odb; \
	  $(call layout,$(abspath scripts/timing_correlation.tcl),$(CORRELATION)/logs/$(level).log,\
	  $(call level_env,$(level)) RESULTS_DIR=$(abspath $(CORRELATION)/layouts/$(level)) OUTPUT_DIR=$(abspath $(CORRELATION)) \
	  SCENES="$(sort $(CORRELATION_SETUP) $(CORRELATION_HOLD))");)
	$(PYTHON) scripts/timing_correlation.py --flow $(CORRELATION) --signoff $(BUILD)/signoff --build $(BUILD) \
	  $(foreach level,$(CORRELATION_LEVELS),--level $(level) --layout $(level)=$(call correlation_layout,$(level)) \
	    --config $(level)=$(call correlation_config,$(level))) \
	  --setup $(CORRELATION_SETUP) --hold $(CORRELATION_HOLD) \
	  --parasitics --json $(CORRELATION)/correlation.json > $(CORRELATION)/correlation.txt && head -n 30 $(CORRELATION)/correlation.txt

# The ECO'd top of ECO_NAME against its own sign-off run. The partition is
# the release's and keeps the release's measurement.
ECO_LAYOUT ?= $(BUILD)/$(ECO_NAME)/lanecodec
ECO_SIGNOFF_CONFIG ?= signoff/lanecodec_$(ECO_NAME).toml
correlation-eco:
	@test -n "$(ECO_NAME)" || { echo "correlation: no ECO is named; set ECO_NAME"; exit 1; }
	$(MAKE) --no-print-directory correlation CORRELATION=$(CORRELATION)/$(ECO_NAME) CORRELATION_LEVELS=lanecodec \
	  CORRELATION_LAYOUT_lanecodec=$(ECO_LAYOUT) CORRELATION_CONFIG_lanecodec=$(ECO_SIGNOFF_CONFIG)

test-correlation-cases:
	tests/cases/run_correlation_cases.sh $(CORRELATION)/cases $(CORRELATION) $(BUILD)/signoff $(BUILD) $(LEVELS)

# a study script on a level's databases, with the flow's environment:
# make script-LEVEL SCRIPT=path.tcl [LOG=path]
script-%:
	$(call layout,$(abspath $(SCRIPT)),$(or $(LOG),$(BUILD)/$*/logs/script.log),$(call level_env,$*))

# the ECO stage, for a change after a release
include eco.mk
