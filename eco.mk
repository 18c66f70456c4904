# ECO 1 on release 1.0: RETRY_LIMIT resets to 8. The Makefile includes this
# file last.
#
# Release 1.0's RTL, bench and flow stay as they are, so that make still
# rebuilds its databases. The ECO's patches in eco/eco1/ are applied to a
# copy of the sources under build/eco1/src, whose design.json names the
# copy. A second make in ECO mode (ECO_MODE=1, BUILD=build/eco1) then
# synthesizes the patched top, runs the functional ECO on release 1.0's
# routed top in place of the stages up to 5_3_eco, and goes on with the
# release's own fill, GDS, hand-off and view steps. The partition is
# release 1.0's: build/eco1/lanecodec_chan links to it.

ECO_NAME := eco1
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := design.json $(sort $(shell find rtl tb -type f))

ifeq ($(ECO_MODE),)
ECO_BUILD := $(BUILD)/$(ECO_NAME)
RELEASE_BUILD := $(BUILD)
else
ECO_BUILD := $(BUILD)
RELEASE_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))
endif
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMP := $(ECO_SRC)/applied

# the patched sources
$(ECO_STAMP): $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_source.py
	$(PYTHON) scripts/eco_source.py --output $(ECO_SRC) --stamp $@ $(ECO_PATCHES)
.PHONY: eco-source
eco-source: $(ECO_STAMP)

# the sign-off command's function checks of the patched design
.PHONY: function-lanecodec_$(ECO_NAME)
function-lanecodec_$(ECO_NAME): signoff/lanecodec_$(ECO_NAME).toml $(ECO_STAMP)
	signoff run $(FUNCTION_FLAGS) signoff/lanecodec_$(ECO_NAME).toml --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function-lanecodec_$(ECO_NAME)

ifneq ($(ECO_MODE),)
# The patched top is synthesized from the copy, with the release's script
# and constraints. The partition is not built here.
DESIGN_JSON := $(ECO_SRC)/design.json
lanecodec_RTL = $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v)) \
  $(sort $(wildcard rtl/sram/*.sv rtl/top/*.sv rtl/top/*.v)))
$(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v rtl/sram/*.sv rtl/top/*.sv rtl/top/*.v))): \
  $(ECO_STAMP) ;

# The functional ECO, in place of the stages up to 5_3_eco: the registers
# whose next state differs and the cones that feed them, from the patched
# netlist against release 1.0's routed one, then the edit of release 1.0's
# routed database, placement of the new cells alone and routing of the nets
# whose pins changed.
ECO_WORK := $(BUILD)/lanecodec/eco

# The ECO's top has no stages before 5_3_eco, and the partition is release
# 1.0's final layout, so the measurements take the final layouts.
MEASURE_STAGE_lanecodec := final
MEASURE_STAGE_lanecodec_chan := final
$(BUILD)/lanecodec/5_3_eco.odb: $(RELEASE_BUILD)/lanecodec/final.odb $(RELEASE_BUILD)/lanecodec/final.v \
    $(RELEASE_BUILD)/lanecodec/final.def $(BUILD)/lanecodec/synth.v scripts/eco_cones.py flow/functional_eco.tcl flow/lib.tcl flow/lanecodec/settings.tcl
	@mkdir -p $(ECO_WORK) $(BUILD)/lanecodec/logs $(BUILD)/lanecodec/reports
	$(PYTHON) scripts/eco_cones.py --release $(RELEASE_BUILD)/lanecodec/final.v --patched $(BUILD)/lanecodec/synth.v \
	  --def $(RELEASE_BUILD)/lanecodec/final.def --top lanecodec --liberty $(LIBERTY_SS) $(lanecodec_MACRO_LIBS) --hold scan_en=0 --tcl $(ECO_WORK)/patch.tcl \
	  --json $(ECO_WORK)/cones.json > $(ECO_WORK)/cones.txt || { cat $(ECO_WORK)/cones.txt; exit 1; }
	@cat $(ECO_WORK)/cones.txt
	$(call layout,flow/functional_eco.tcl,$(BUILD)/lanecodec/logs/5_3_eco.log,$(call level_env,lanecodec) \
	  START_DATABASE=$(abspath $(RELEASE_BUILD)/lanecodec/final.odb) PATCH=$(abspath $(ECO_WORK)/patch.tcl))
	@grep -h '^functional eco' $(BUILD)/lanecodec/logs/5_3_eco.log

.PHONY: eco-views
eco-views: $(BUILD)/lanecodec/final.gds $(TOP_VIEWS)

# The ECO leaves the top's abstract as it was.
ECO_LEF ?= $(TOP_VIEWS_DIR)/lanecodec.lef
.PHONY: check-eco-lef
check-eco-lef: $(TOP_VIEWS_DIR)/lanecodec.lef
	cmp $(ECO_LEF) $(RELEASE_BUILD)/lanecodec/handoff/lanecodec.lef \
	  && echo "eco: the top's LEF equals release 1.0's"

# Both checks must fail on a bad input: the cone step on a patched netlist
# that changes nothing (release 1.0's own), and the LEF check on an abstract
# with one pin moved by a grid step.
ECO_CASES := $(BUILD)/cases
.PHONY: test-eco-layout-cases
test-eco-layout-cases: $(TOP_VIEWS_DIR)/lanecodec.lef
	@mkdir -p $(ECO_CASES)
	@if $(PYTHON) scripts/eco_cones.py --release $(RELEASE_BUILD)/lanecodec/final.v --patched $(RELEASE_BUILD)/lanecodec/synth.v \
	  --def $(RELEASE_BUILD)/lanecodec/final.def --top lanecodec --liberty $(LIBERTY_SS) $(lanecodec_MACRO_LIBS) --hold scan_en=0 \
	  --tcl $(ECO_CASES)/unchanged.tcl --json $(ECO_CASES)/unchanged.json > $(ECO_CASES)/unchanged.txt 2>&1; then \
	  echo "FAIL the cone step passed on a netlist without a change"; exit 1; fi; \
	grep -q "no register's next state differs" $(ECO_CASES)/unchanged.txt \
	  || { echo "FAIL the cone step failed for another reason"; tail -n 3 $(ECO_CASES)/unchanged.txt; exit 1; }
	@echo "pass the cone step fails on a netlist without a change"
	@awk '!done && /^ *RECT/ { $$2 = $$2 + 0.001; done = 1 } { print }' $(TOP_VIEWS_DIR)/lanecodec.lef > $(ECO_CASES)/moved_pin.lef
	@if $(MAKE) --no-print-directory check-eco-lef ECO_LEF=$(ECO_CASES)/moved_pin.lef > $(ECO_CASES)/moved_pin.txt 2>&1; then \
	  echo "FAIL the LEF check passed with a pin moved"; exit 1; fi
	@echo "pass the LEF check fails with a pin moved"
endif

# From the release's build: the patched sources, the link to the partition,
# then the ECO's layout and views in ECO mode.
ECO_MAKE = $(MAKE) --no-print-directory ECO_MODE=1 BUILD=$(ECO_BUILD) RELEASE_BUILD=$(BUILD)
ifeq ($(ECO_MODE),)
$(ECO_BUILD)/lanecodec_chan:
	@mkdir -p $(ECO_BUILD)
	ln -sfn ../lanecodec_chan $@
.PHONY: eco-layout eco-measure
eco-layout: layout $(ECO_STAMP) $(ECO_BUILD)/lanecodec_chan
	$(ECO_MAKE) eco-views

# every project measurement on the ECO'd top
ECO_MEASUREMENTS := measure xcheck scan-shift-final check-handoff check-eco-lef test-eco-layout-cases
eco-measure: eco-layout
	@status=0; for target in $(ECO_MEASUREMENTS); do \
	  $(ECO_MAKE) $$target > $(BUILD)/signoff/$(ECO_NAME)-$$target.log 2>&1 || status=1; \
	  echo "$(ECO_NAME) $$target: $$(tail -n 1 $(BUILD)/signoff/$(ECO_NAME)-$$target.log)"; done; exit $$status
endif
