# The ECO stage: a change after a release, made on that release's routed top.
# The Makefile includes this file last.
#
# An ECO's patches in eco/NAME/ are applied to a copy of rtl/, tb/ and
# design.json under build/NAME/src, and a second make in ECO mode
# (ECO_MODE=1, BUILD=build/NAME) synthesizes the patched top, runs the
# functional ECO on the release's top in place of the stages up to 5_3_eco,
# and goes on with the fill, GDS, hand-off and view steps. The partition is
# the release's own: build/NAME/lanecodec_chan links to it. No ECO is
# defined by default.

ECO_NAME ?=
ECO_RELEASE_BUILD ?= $(BUILD)
ECO_RELEASE_STAGE ?= final
# spares that earlier metal-only ECOs of the release have taken
ECO_USED_SPARES ?=

# The cone step must fail on a patched netlist that changes nothing: the
# placed top's own synthesis against its scan netlist. The LEF check must
# fail on release 1.1's pins with one pin moved by a grid step, and pass on
# them unchanged.
ECO_CASES := $(BUILD)/cases/eco
ECO_CONES_TOP = $(PYTHON) scripts/eco_cones.py --top lanecodec --liberty $(LIBERTY_SS) $(lanecodec_MACRO_LIBS) --hold scan_en=0
# The metal-only stage must fail on a mapping that asks for a spare kind that
# no cluster holds, on one that names a spare already used, and on any edit
# that adds or moves a cell. The last two run the layout step on the placed
# top with no change of its own and a cell added or a spare moved.
SPARE_ECO_TOP = $(PYTHON) scripts/spare_eco.py --top lanecodec --liberty $(LIBERTY_SS) $(lanecodec_MACRO_LIBS) --hold scan_en=0
SPARE_ECO_CASES := $(BUILD)/cases/spare_eco
.PHONY: test-spare-eco-cases
test-spare-eco-cases: $(SCAN_DIR)/lanecodec.v $(BUILD)/lanecodec/3_place.odb $(BUILD)/lanecodec/synth.v scripts/spare_eco.py \
    flow/metal_eco.tcl
	@mkdir -p $(SPARE_ECO_CASES)
	@for name in kind_missing spare_used; do case=tests/cases/spare_eco_$$name; \
	  if $(SPARE_ECO_TOP) --release $(SCAN_DIR)/lanecodec.v --patched $(BUILD)/lanecodec/synth.v \
	    --def $(BUILD)/lanecodec/3_place.def --mapping $$case/spares.txt \
	    $$(test -f $$case/used_spares.txt && echo --used $$case/used_spares.txt) \
	    --candidates $(SPARE_ECO_CASES)/$$name.tcl > $(SPARE_ECO_CASES)/$$name.log 2>&1; then \
	    echo "FAIL spare_eco_$$name: the mapping step passed"; exit 1; fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $(SPARE_ECO_CASES)/$$name.log \
	    || { echo "FAIL spare_eco_$$name failed for another reason"; tail -n 3 $(SPARE_ECO_CASES)/$$name.log; exit 1; }; \
	  echo "pass spare_eco_$$name: $$(cat $$case/expected.txt)"; done
	@for name in cell_added cell_moved; do case=tests/cases/spare_eco_$$name; \
	  if ( $(call layout,flow/metal_eco.tcl,$(SPARE_ECO_CASES)/$$name.log,$(call level_env,lanecodec) \
	    RESULTS_DIR=$(abspath $(SPARE_ECO_CASES))/$$name START_DATABASE=$(abspath $(BUILD)/lanecodec/3_place.odb) \
	    CANDIDATES=$(abspath tests/cases/spare_eco_empty_candidates.tcl) ECO_PREFIX=case CHECK_ONLY=1 \
	    EXTRA_EDIT=$(abspath $$case/edit.tcl)) ) > /dev/null; then \
	    echo "FAIL spare_eco_$$name: the layout step passed"; exit 1; fi; \
	  grep -q "not a metal-only change.*$$(cat $$case/expected.txt)" $(SPARE_ECO_CASES)/$$name.log \
	    || { echo "FAIL spare_eco_$$name failed for another reason"; tail -n 3 $(SPARE_ECO_CASES)/$$name.log; exit 1; }; \
	  echo "pass spare_eco_$$name: $$(cat $$case/expected.txt)"; done
ci: test-spare-eco-cases

.PHONY: test-eco-layout-cases
test-eco-layout-cases: $(SCAN_DIR)/lanecodec.v $(BUILD)/lanecodec/3_place.odb $(BUILD)/lanecodec/synth.v scripts/eco_cones.py \
    scripts/lef_pins.py $(RELEASE_LEF_PINS)
	@mkdir -p $(ECO_CASES)
	@if $(ECO_CONES_TOP) --release $(SCAN_DIR)/lanecodec.v --patched $(BUILD)/lanecodec/synth.v --def $(BUILD)/lanecodec/3_place.def \
	  --tcl $(ECO_CASES)/unchanged.tcl --json $(ECO_CASES)/unchanged.json > $(ECO_CASES)/unchanged.txt 2>&1; then \
	  echo "FAIL the cone step passed on a netlist without a change"; exit 1; fi; \
	grep -q "no register's next state differs" $(ECO_CASES)/unchanged.txt \
	  || { echo "FAIL the cone step failed for another reason"; tail -n 3 $(ECO_CASES)/unchanged.txt; exit 1; }
	@echo "pass the cone step fails on a netlist without a change"
	@$(call check_lef_release,$(RELEASE_LEF_PINS)) > $(ECO_CASES)/same_pins.txt 2>&1 \
	  || { echo "FAIL the LEF check failed on the reference itself"; tail -n 3 $(ECO_CASES)/same_pins.txt; exit 1; }
	@awk '!done && $$2 == "dfi_clk" && $$6 == "rect" { $$7 += 0.001; $$9 += 0.001; done = 1 } { print }' \
	  $(RELEASE_LEF_PINS) > $(ECO_CASES)/moved_pin.txt
	@if $(call check_lef_release,$(ECO_CASES)/moved_pin.txt) > $(ECO_CASES)/moved_pin.log 2>&1; then \
	  echo "FAIL the LEF check passed with a pin moved"; exit 1; fi; \
	grep -q "only in the reference: pin dfi_clk port" $(ECO_CASES)/moved_pin.log && grep -q "differ from .* (1 pin)" $(ECO_CASES)/moved_pin.log \
	  || { echo "FAIL the LEF check failed for another reason"; tail -n 3 $(ECO_CASES)/moved_pin.log; exit 1; }
	@echo "pass the LEF check fails with dfi_clk moved by 0.001 um"

# The functional ECO must find every output of a new cell. A patched netlist
# that feeds two registers from one full adder (SN and CON) goes through the
# cone step, and the flavor round's output lookup must give both nets of one
# new adder, and stop on an adder that drives neither.
ECO_ADDER_CASE := tests/cases/eco_full_adder
ECO_ADDER_LIBERTY := $(filter %SIMPLE_RVT_SS_nldm_211120.lib.gz %SEQ_RVT_SS_nldm_220123.lib,$(LIBERTY_SS))
.PHONY: test-eco-adder-case
test-eco-adder-case: $(wildcard $(ECO_ADDER_CASE)/*) tests/cases/eco_output_nets.tcl scripts/eco_cones.py flow/lib.tcl
	@mkdir -p $(ECO_CASES)
	@$(PYTHON) scripts/eco_cones.py --top eco_case --liberty $(ECO_ADDER_LIBERTY) --release $(ECO_ADDER_CASE)/release.v \
	  --patched $(ECO_ADDER_CASE)/patched.v --def $(ECO_ADDER_CASE)/release.def --prefix case \
	  --tcl $(ECO_CASES)/full_adder.tcl --json $(ECO_CASES)/full_adder.json > $(ECO_CASES)/full_adder.txt 2>&1 \
	  || { echo "FAIL the cone step failed on the full adder"; tail -n 3 $(ECO_CASES)/full_adder.txt; exit 1; }
	@$(call layout,$(abspath tests/cases/eco_output_nets.tcl),$(ECO_CASES)/logs/output_nets.log,\
	  $(call level_env,lanecodec_chan) FLOW_DIR=$(abspath flow) PATCH=$(abspath $(ECO_CASES)/full_adder.tcl))
	@grep -h '^case:' $(ECO_CASES)/logs/output_nets.log
	@echo "pass the functional ECO finds both outputs of a new full adder"
test-eco-layout-cases: test-eco-adder-case

ifeq ($(ECO_NAME),)
ECO_TARGETS := eco-source eco-function eco-layout eco-views eco-measure check-eco-lef eco-picture
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "eco: no ECO is defined; set ECO_NAME to a folder under eco/ (eco/README.rst)"; exit 1
else

ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := design.json $(sort $(shell find rtl tb -type f))
ECO_CONFIG := signoff/lanecodec_$(ECO_NAME).toml

ifeq ($(ECO_MODE),)
ECO_BUILD := $(BUILD)/$(ECO_NAME)
else
ECO_BUILD := $(BUILD)
endif
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMP := $(ECO_SRC)/applied

# the patched sources
$(ECO_STAMP): $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_source.py
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/$(ECO_NAME)"; exit 1; }
	$(PYTHON) scripts/eco_source.py --output $(ECO_SRC) --stamp $@ $(ECO_PATCHES)
.PHONY: eco-source
eco-source: $(ECO_STAMP)

# the sign-off command's function checks of the patched design
.PHONY: eco-function
eco-function: $(ECO_CONFIG) $(ECO_STAMP)
	signoff run $(FUNCTION_FLAGS) $(ECO_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function-lanecodec_$(ECO_NAME)

ifneq ($(ECO_MODE),)
# The patched top is synthesized from the copy, with the release's script
# and constraints. The partition is not built here.
DESIGN_JSON := $(ECO_SRC)/design.json
lanecodec_RTL = $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v)) \
  $(sort $(wildcard rtl/sram/*.sv rtl/top/*.sv rtl/top/*.v)))
$(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v rtl/sram/*.sv rtl/top/*.sv rtl/top/*.v))): \
  $(ECO_STAMP) ;

# the release's top at the stage named, with its netlist
ECO_RELEASE := $(ECO_RELEASE_BUILD)/lanecodec
ECO_WORK := $(BUILD)/lanecodec/eco
ifeq ($(ECO_RELEASE_STAGE),final)
ECO_RELEASE_NETLIST := $(ECO_RELEASE)/final.v
else
ECO_RELEASE_NETLIST := $(ECO_WORK)/release_$(ECO_RELEASE_STAGE).v
$(ECO_RELEASE_NETLIST): $(ECO_RELEASE)/$(ECO_RELEASE_STAGE).odb scripts/scan_netlist.tcl
	$(call layout,scripts/scan_netlist.tcl,$(ECO_WORK)/logs/release_netlist.log,DATABASE=$(abspath $<) NETLIST=$(abspath $@))
endif

# The ECO's top has no stages before 5_3_eco, and the partition is the
# release's final layout, so the measurements take the final layouts.
MEASURE_STAGE_lanecodec := final
MEASURE_STAGE_lanecodec_chan := final

# The functional ECO, in place of the stages up to 5_3_eco: the registers
# whose next state differs and the cones that feed them, from the patched
# netlist against the release's, then the edit of the release's database,
# placement of the new cells alone and routing of the nets whose pins changed.
$(BUILD)/lanecodec/5_3_eco.odb: $(ECO_RELEASE)/$(ECO_RELEASE_STAGE).odb $(ECO_RELEASE_NETLIST) \
    $(BUILD)/lanecodec/synth.v scripts/eco_cones.py flow/functional_eco.tcl flow/lib.tcl flow/lanecodec/settings.tcl flow/spare_cells.tcl
	@mkdir -p $(ECO_WORK) $(BUILD)/lanecodec/logs $(BUILD)/lanecodec/reports
	$(ECO_CONES_TOP) --release $(ECO_RELEASE_NETLIST) --patched $(BUILD)/lanecodec/synth.v \
	  --def $(ECO_RELEASE)/$(ECO_RELEASE_STAGE).def --prefix $(ECO_NAME) --tcl $(ECO_WORK)/patch.tcl \
	  --json $(ECO_WORK)/cones.json > $(ECO_WORK)/cones.txt || { cat $(ECO_WORK)/cones.txt; exit 1; }
	@cat $(ECO_WORK)/cones.txt
	$(call layout,flow/functional_eco.tcl,$(BUILD)/lanecodec/logs/5_3_eco.log,$(call level_env,lanecodec) \
	  START_DATABASE=$(abspath $(ECO_RELEASE)/$(ECO_RELEASE_STAGE).odb) PATCH=$(abspath $(ECO_WORK)/patch.tcl))
	@grep -h '^functional eco' $(BUILD)/lanecodec/logs/5_3_eco.log

# A metal-only ECO, where the ECO's folder holds a spare mapping: the
# changed cones mapped onto the release's spares by the mapping's changes,
# then the spares rewired on the release's final top and only their nets
# routed again. The fill stays as it was, so the stage writes the final
# database itself.
ECO_MAPPING := $(wildcard eco/$(ECO_NAME)/spares.txt)
ifneq ($(ECO_MAPPING),)
ifneq ($(ECO_RELEASE_STAGE),final)
$(error eco: a metal-only ECO works on the release's final top, not on $(ECO_RELEASE_STAGE))
endif
$(ECO_WORK)/candidates.tcl: $(ECO_RELEASE)/final.v $(ECO_RELEASE)/final.def $(BUILD)/lanecodec/synth.v $(ECO_MAPPING) \
    scripts/spare_eco.py scripts/eco_cones.py $(ECO_USED_SPARES)
	@mkdir -p $(ECO_WORK)
	$(SPARE_ECO_TOP) --release $(ECO_RELEASE)/final.v --patched $(BUILD)/lanecodec/synth.v --def $(ECO_RELEASE)/final.def \
	  --mapping $(ECO_MAPPING) $(if $(ECO_USED_SPARES),--used $(ECO_USED_SPARES)) --candidates $@ \
	  --reach-limit $(SPARE_LIMIT_lanecodec) $(if $(SPARE_APART),--apart $(patsubst lanecodec=%,%,$(filter lanecodec=%,$(SPARE_APART)))) \
	  > $(ECO_WORK)/candidates.txt 2>&1 || { cat $(ECO_WORK)/candidates.txt; exit 1; }
	@grep -v ' simulated$$' $(ECO_WORK)/candidates.txt
$(BUILD)/lanecodec/final.odb: $(ECO_RELEASE)/final.odb $(ECO_WORK)/candidates.tcl flow/metal_eco.tcl flow/metal_eco_final.tcl \
    scripts/splice_def.py flow/lib.tcl flow/lanecodec/settings.tcl flow/spare_cells.tcl
	@mkdir -p $(BUILD)/lanecodec/reports
	$(call layout,flow/metal_eco.tcl,$(BUILD)/lanecodec/logs/6_final.log,$(call level_env,lanecodec) \
	  START_DATABASE=$(abspath $(ECO_RELEASE)/final.odb) CANDIDATES=$(abspath $(ECO_WORK)/candidates.tcl) ECO_PREFIX=$(ECO_NAME))
	$(PYTHON) scripts/splice_def.py --base $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def --nets $(ECO_WORK)/nets.txt \
	  --output $(BUILD)/lanecodec/final.def
	$(call layout,flow/metal_eco_final.tcl,$(BUILD)/lanecodec/logs/6_final_timing.log,$(call level_env,lanecodec))
	@grep -h '^metal eco' $(BUILD)/lanecodec/logs/6_final.log $(BUILD)/lanecodec/logs/6_final_timing.log
SPARE_USED := lanecodec=$(ECO_WORK)/used_spares.txt

# the ECO'd top with its used spares and rerouted nets highlighted
$(BUILD)/lanecodec/eco_spares.png: $(BUILD)/lanecodec/final.odb flow/spare_picture.tcl
	@mkdir -p $(BUILD)/lanecodec/pictures; rm -f $(BUILD)/lanecodec/pictures/eco_spares.png
	$(call picture_env,lanecodec) IMAGE=$(abspath $(BUILD)/lanecodec/pictures/eco_spares.png) \
	  RESOLUTION=$(SPARE_PICTURE_RESOLUTION_lanecodec) ECO_DIR=$(abspath $(ECO_WORK)) \
	  $(VIEWER) -no_init -no_splash -gui flow/spare_picture.tcl > $(BUILD)/lanecodec/logs/eco_picture.log 2>&1; \
	  test -s $(BUILD)/lanecodec/pictures/eco_spares.png || { tail -n 5 $(BUILD)/lanecodec/logs/eco_picture.log; exit 1; }
	@grep -h '^spares:' $(BUILD)/lanecodec/logs/eco_picture.log
	$(call palette,$(BUILD)/lanecodec/pictures/eco_spares.png,$@)
endif

.PHONY: eco-views
eco-views: $(BUILD)/lanecodec/final.gds $(TOP_VIEWS)

# The partition is the release's own: the ECO's build links to it, and its
# database and views are listed with their digests.
.PHONY: check-eco-partition
check-eco-partition:
	@test -L $(BUILD)/lanecodec_chan && test "$$(readlink -f $(BUILD)/lanecodec_chan)" = "$$(readlink -f $(ECO_RELEASE_BUILD)/lanecodec_chan)" \
	  || { echo "FAIL $(BUILD)/lanecodec_chan is not the release's partition"; exit 1; }
	@cd $(BUILD)/lanecodec_chan && sha256sum final.def final.gds final.v final.spef lanecodec_chan.lef lanecodec_chan_*.lib
	@echo "PASS the partition is the release's own, $$(readlink -f $(BUILD)/lanecodec_chan)"

# the list of used spares kept in the ECO's folder is the stage's own
.PHONY: check-eco-used
check-eco-used: $(BUILD)/lanecodec/final.odb
	@test -f eco/$(ECO_NAME)/used_spares.txt || { echo "FAIL eco/$(ECO_NAME)/used_spares.txt is missing"; exit 1; }
	@diff <(grep -v '^#' eco/$(ECO_NAME)/used_spares.txt) $(ECO_WORK)/used_spares.txt \
	  && echo "PASS eco/$(ECO_NAME)/used_spares.txt lists the $$(wc -l < $(ECO_WORK)/used_spares.txt) spares that the stage used" \
	  || { echo "FAIL eco/$(ECO_NAME)/used_spares.txt differs from the stage's list"; exit 1; }

# the ECO leaves the top's abstract as the release had it
ECO_RELEASE_LEF_PINS := $(ECO_WORK)/release_lef_pins.txt
$(ECO_RELEASE_LEF_PINS): $(ECO_RELEASE)/handoff/lanecodec.lef scripts/lef_pins.py
	@mkdir -p $(ECO_WORK)
	$(PYTHON) scripts/lef_pins.py $< --output $@
.PHONY: check-eco-lef
check-eco-lef: $(TOP_VIEWS_DIR)/lanecodec.lef $(ECO_RELEASE_LEF_PINS)
	$(PYTHON) scripts/lef_pins.py $(TOP_VIEWS_DIR)/lanecodec.lef --against $(ECO_RELEASE_LEF_PINS)
endif

# From the release's build: the patched sources, the link to the partition,
# then the ECO's layout and views in ECO mode. The partition's files are
# passed as old files, because make would otherwise rebuild them through the
# link, inside the release's build, whenever this checkout's flow scripts are
# newer than they are.
ECO_PARTITION_FILES := $(addprefix $(ECO_BUILD)/lanecodec_chan/,final.odb final.def final.v final.spef final.gds \
  final.func.sdc final.shift.sdc lanecodec_chan.lef $(foreach corner,$(CORNERS),lanecodec_chan_$(corner).lib))
ECO_MAKE = $(MAKE) --no-print-directory ECO_MODE=1 BUILD=$(ECO_BUILD) ECO_NAME=$(ECO_NAME) \
  ECO_RELEASE_BUILD=$(abspath $(ECO_RELEASE_BUILD)) ECO_RELEASE_STAGE=$(ECO_RELEASE_STAGE) \
  $(if $(ECO_USED_SPARES),ECO_USED_SPARES=$(abspath $(ECO_USED_SPARES))) $(addprefix -o ,$(ECO_PARTITION_FILES))
ifeq ($(ECO_MODE),)
.PHONY: eco-layout eco-views eco-measure check-eco-lef
$(ECO_BUILD)/lanecodec_chan:
	@mkdir -p $(ECO_BUILD)
	ln -sfn $(abspath $(ECO_RELEASE_BUILD))/lanecodec_chan $@

# A release in this checkout's build is brought up to date first. One in
# another folder is taken as it stands, and must be complete.
ECO_RELEASE_LAYOUT := $(if $(filter $(abspath $(BUILD)),$(abspath $(ECO_RELEASE_BUILD))),layout)
eco-layout: $(ECO_RELEASE_LAYOUT) $(ECO_STAMP) $(ECO_BUILD)/lanecodec_chan
	$(ECO_MAKE) eco-views
eco-views check-eco-lef: $(ECO_STAMP) $(ECO_BUILD)/lanecodec_chan
	$(ECO_MAKE) $@

# the picture of a metal-only ECO, kept in runs/
.PHONY: eco-picture
eco-picture: $(ECO_STAMP) $(ECO_BUILD)/lanecodec_chan
	$(ECO_MAKE) $(ECO_BUILD)/lanecodec/eco_spares.png
	cp $(ECO_BUILD)/lanecodec/eco_spares.png runs/lanecodec_$(ECO_NAME)_spares.png

# every project measurement on the ECO'd top
ECO_MEASUREMENTS := measure xcheck scan-shift-final check-handoff check-eco-lef check-eco-partition $(if $(wildcard eco/$(ECO_NAME)/spares.txt),spare-reach check-eco-used)
eco-measure: eco-layout
	@mkdir -p $(BUILD)/signoff
	@status=0; for target in $(ECO_MEASUREMENTS); do \
	  $(ECO_MAKE) $$target > $(BUILD)/signoff/$(ECO_NAME)-$$target.log 2>&1 || status=1; \
	  echo "$(ECO_NAME) $$target: $$(tail -n 1 $(BUILD)/signoff/$(ECO_NAME)-$$target.log)"; done; exit $$status
endif
endif
