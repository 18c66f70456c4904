# The ECO stage: a change after a release, made on that release's routed
# top or, for a metal-only change, on its routed partition. The Makefile
# includes this file last.
#
# An ECO's patches in eco/NAME/ are applied to a copy of rtl/, tb/,
# design.json and designs/ under build/NAME/src, and a second make in ECO
# mode (ECO_MODE=1, BUILD=build/NAME) synthesizes the patched level, edits
# the release's database of that level and goes on with the GDS, hand-off
# and view steps. The level that the ECO leaves alone is the release's own:
# build/NAME/lanecodec_chan links to the release's partition, and a
# partition's ECO copies the release's top. No ECO is defined by default.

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

# The partition's metal-only stage on the placed partition, against the
# partition synthesized from a copy with the CRC started at zero: the cone
# step must fail where the pins that a change names leave its registers
# unmatched, the check of an ECO'd netlist must pass on the partition's own
# synthesis and fail on the patched one, and the view-area check of the
# layout step must name a wire and a via stack in the pin margin and pass a
# wire in the middle.
SPARE_ECO_CHAN = $(PYTHON) scripts/spare_eco.py --top lanecodec_chan --liberty $(LIBERTY_SS) --hold scan_en=0
SPARE_ECO_CHAN_CASES := $(BUILD)/cases/spare_eco_chan
SPARE_ECO_CHAN_RTL = $(addprefix $(SPARE_ECO_CHAN_CASES)/src/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v)))
.PHONY: test-spare-eco-chan-cases
test-spare-eco-chan-cases: $(SCAN_DIR)/lanecodec_chan.v $(BUILD)/lanecodec_chan/3_place.odb $(BUILD)/lanecodec_chan/synth.v \
    scripts/spare_eco.py scripts/eco_source.py flow/view_area.tcl tests/cases/metal_eco_view_area.tcl tests/cases/crc_start_zero/crc_zero.patch
	@mkdir -p $(SPARE_ECO_CHAN_CASES)
	$(PYTHON) scripts/eco_source.py --output $(SPARE_ECO_CHAN_CASES)/src --stamp $(SPARE_ECO_CHAN_CASES)/src/applied \
	  tests/cases/crc_start_zero/crc_zero.patch > $(SPARE_ECO_CHAN_CASES)/source.log
	@$(call synthesize,lanecodec_chan,$(SPARE_ECO_CHAN_CASES)/patched,$(SDC_DIR)/lanecodec_chan.func.sdc,$(SPARE_ECO_CHAN_RTL),,,)
	@case=tests/cases/spare_eco_points_wrong; \
	if $(SPARE_ECO_CHAN) --release $(SCAN_DIR)/lanecodec_chan.v --patched $(SPARE_ECO_CHAN_CASES)/patched/synth.v \
	  --def $(BUILD)/lanecodec_chan/3_place.def --mapping $$case/spares.txt --candidates $(SPARE_ECO_CHAN_CASES)/points.tcl \
	  > $(SPARE_ECO_CHAN_CASES)/points_wrong.log 2>&1; then echo "FAIL spare_eco_points_wrong: the mapping step passed"; exit 1; fi; \
	grep -qF "$$(cat $$case/expected.txt)" $(SPARE_ECO_CHAN_CASES)/points_wrong.log \
	  || { echo "FAIL spare_eco_points_wrong failed for another reason"; tail -n 3 $(SPARE_ECO_CHAN_CASES)/points_wrong.log; exit 1; }
	@echo "pass spare_eco_points_wrong: $$(cat tests/cases/spare_eco_points_wrong/expected.txt)"
	@$(SPARE_ECO_CHAN) --release $(SCAN_DIR)/lanecodec_chan.v --patched $(BUILD)/lanecodec_chan/synth.v \
	  --def $(BUILD)/lanecodec_chan/3_place.def --verify > $(SPARE_ECO_CHAN_CASES)/verify_same.log 2>&1 \
	  || { echo "FAIL the ECO'd-netlist check failed on the partition's own synthesis"; tail -n 3 $(SPARE_ECO_CHAN_CASES)/verify_same.log; exit 1; }
	@echo "pass the ECO'd-netlist check passes on the partition's own synthesis: $$(tail -n 1 $(SPARE_ECO_CHAN_CASES)/verify_same.log)"
	@if $(SPARE_ECO_CHAN) --release $(SCAN_DIR)/lanecodec_chan.v --patched $(SPARE_ECO_CHAN_CASES)/patched/synth.v \
	  --def $(BUILD)/lanecodec_chan/3_place.def --verify > $(SPARE_ECO_CHAN_CASES)/verify_patched.log 2>&1; then \
	  echo "FAIL the ECO'd-netlist check passed on the patched synthesis"; exit 1; fi; \
	grep -q "sinks differ from the patched netlist" $(SPARE_ECO_CHAN_CASES)/verify_patched.log \
	  || { echo "FAIL the ECO'd-netlist check failed for another reason"; tail -n 3 $(SPARE_ECO_CHAN_CASES)/verify_patched.log; exit 1; }
	@echo "pass the ECO'd-netlist check fails on the patched synthesis: $$(grep -o '[0-9]* sinks differ' $(SPARE_ECO_CHAN_CASES)/verify_patched.log)"
	@$(call layout,$(abspath tests/cases/metal_eco_view_area.tcl),$(SPARE_ECO_CHAN_CASES)/view_area.log,$(call level_env,lanecodec_chan) \
	  FLOW_DIR=$(abspath flow) DATABASE=$(abspath $(BUILD)/lanecodec_chan/3_place.odb))
	@grep -h '^case:' $(SPARE_ECO_CHAN_CASES)/view_area.log
	@echo "pass the view-area check names a wire and a via stack in the partition's pin margin and passes a wire in its middle"
ci: test-spare-eco-chan-cases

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
ECO_SOURCES := design.json $(sort $(shell find rtl tb designs -type f))
# the level that the ECO edits: the top, or the one that its mapping names
ECO_LEVEL := $(or $(shell sed -n 's/^level[[:space:]]\+\([a-z_]*\).*/\1/p' eco/$(ECO_NAME)/spares.txt 2>/dev/null),lanecodec)
ECO_CONFIG := signoff/lanecodec_$(ECO_NAME).toml
ECO_CONFIGS := $(sort $(ECO_CONFIG) signoff/$(ECO_LEVEL)_$(ECO_NAME).toml)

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
eco-function: $(ECO_CONFIGS) $(ECO_STAMP)
	$(foreach config,$(ECO_CONFIGS),signoff run $(FUNCTION_FLAGS) $(config) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function-$(basename $(notdir $(config)));)

ifneq ($(ECO_MODE),)
# The patched level is synthesized from the copy, with the release's script
# and constraints. The other level is not built here.
DESIGN_JSON := $(ECO_SRC)/design.json
lanecodec_chan_RTL = $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v)))
lanecodec_RTL = $(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v)) \
  $(sort $(wildcard rtl/sram/*.sv rtl/top/*.sv rtl/top/*.v)))
$(addprefix $(ECO_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv rtl/chan/*.v rtl/sram/*.sv rtl/top/*.sv rtl/top/*.v))): \
  $(ECO_STAMP) ;

# the release's level at the stage named, with its netlist
ECO_RELEASE := $(ECO_RELEASE_BUILD)/$(ECO_LEVEL)
ECO_WORK := $(BUILD)/$(ECO_LEVEL)/eco
ifeq ($(ECO_RELEASE_STAGE),final)
ECO_RELEASE_NETLIST := $(ECO_RELEASE)/final.v
else
ECO_RELEASE_NETLIST := $(ECO_WORK)/release_$(ECO_RELEASE_STAGE).v
$(ECO_RELEASE_NETLIST): $(ECO_RELEASE)/$(ECO_RELEASE_STAGE).odb scripts/scan_netlist.tcl
	$(call layout,scripts/scan_netlist.tcl,$(ECO_WORK)/logs/release_netlist.log,DATABASE=$(abspath $<) NETLIST=$(abspath $@))
endif

# The ECO's levels have no stages before their final layouts, so the
# measurements take those.
MEASURE_STAGE_lanecodec := final
MEASURE_STAGE_lanecodec_chan := final

# A partition's ECO leaves the top's layout as the release had it: its
# netlists, database, DEF, parasitics and constraints are the release's
# files. Its GDS takes the ECO'd partition, and its views the partition's
# new views.
ifeq ($(ECO_LEVEL),lanecodec_chan)
ECO_TOP_FILES := synth.v final.odb final.def final.v final.spef final.func.sdc final.shift.sdc
$(addprefix $(BUILD)/lanecodec/,$(ECO_TOP_FILES)): $(BUILD)/lanecodec/%: $(ECO_RELEASE_BUILD)/lanecodec/%
	@mkdir -p $(dir $@)logs
	cp $< $@
$(BUILD)/lanecodec/final.gds $(TOP_VIEWS): $(addprefix $(BUILD)/lanecodec/,$(ECO_TOP_FILES)) | $(BUILD)/lanecodec/logs
$(BUILD)/lanecodec/logs:
	mkdir -p $@
endif

# The functional ECO, in place of the stages up to 5_3_eco: the registers
# whose next state differs and the cones that feed them, from the patched
# netlist against the release's, then the edit of the release's database,
# placement of the new cells alone and routing of the nets whose pins changed.
ifeq ($(ECO_LEVEL),lanecodec)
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
endif

# A metal-only ECO, where the ECO's folder holds a spare mapping: the
# changed cones mapped onto the release's spares by the mapping's changes,
# then the spares rewired on the release's final top and only their nets
# routed again. The fill stays as it was, so the stage writes the final
# database itself.
ECO_MAPPING := $(wildcard eco/$(ECO_NAME)/spares.txt)
ifeq ($(ECO_MAPPING),)
ifneq ($(ECO_LEVEL),lanecodec)
$(error eco: only a metal-only ECO can change the partition)
endif
else
ifneq ($(ECO_RELEASE_STAGE),final)
$(error eco: a metal-only ECO works on the release's final layout, not on $(ECO_RELEASE_STAGE))
endif
SPARE_ECO = $(PYTHON) scripts/spare_eco.py --top $(ECO_LEVEL) --liberty $(LIBERTY_SS) $($(ECO_LEVEL)_MACRO_LIBS) --hold scan_en=0
$(ECO_WORK)/candidates.tcl: $(ECO_RELEASE)/final.v $(ECO_RELEASE)/final.def $(BUILD)/$(ECO_LEVEL)/synth.v $(ECO_MAPPING) \
    scripts/spare_eco.py scripts/eco_cones.py $(ECO_USED_SPARES)
	@mkdir -p $(ECO_WORK)
	$(SPARE_ECO) --release $(ECO_RELEASE)/final.v --patched $(BUILD)/$(ECO_LEVEL)/synth.v --def $(ECO_RELEASE)/final.def \
	  --mapping $(ECO_MAPPING) $(if $(ECO_USED_SPARES),--used $(ECO_USED_SPARES)) --candidates $@ \
	  --reach-limit $(SPARE_LIMIT_$(ECO_LEVEL)) \
	  $(if $(filter $(ECO_LEVEL)=%,$(SPARE_APART)),--apart $(patsubst $(ECO_LEVEL)=%,%,$(filter $(ECO_LEVEL)=%,$(SPARE_APART)))) \
	  > $(ECO_WORK)/candidates.txt 2>&1 || { cat $(ECO_WORK)/candidates.txt; exit 1; }
	@grep -v ' simulated$$' $(ECO_WORK)/candidates.txt
$(BUILD)/$(ECO_LEVEL)/final.odb: $(ECO_RELEASE)/final.odb $(ECO_WORK)/candidates.tcl flow/metal_eco.tcl flow/metal_eco_final.tcl flow/view_area.tcl \
    scripts/splice_def.py flow/lib.tcl flow/$(ECO_LEVEL)/settings.tcl flow/spare_cells.tcl
	@mkdir -p $(BUILD)/$(ECO_LEVEL)/reports
	$(call layout,flow/metal_eco.tcl,$(BUILD)/$(ECO_LEVEL)/logs/6_final.log,$(call level_env,$(ECO_LEVEL)) \
	  START_DATABASE=$(abspath $(ECO_RELEASE)/final.odb) CANDIDATES=$(abspath $(ECO_WORK)/candidates.tcl) ECO_PREFIX=$(ECO_NAME))
	$(PYTHON) scripts/splice_def.py --base $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def --nets $(ECO_WORK)/nets.txt \
	  --output $(BUILD)/$(ECO_LEVEL)/final.def
	$(call layout,flow/metal_eco_final.tcl,$(BUILD)/$(ECO_LEVEL)/logs/6_final_timing.log,$(call level_env,$(ECO_LEVEL)))
	@grep -h '^metal eco' $(BUILD)/$(ECO_LEVEL)/logs/6_final.log $(BUILD)/$(ECO_LEVEL)/logs/6_final_timing.log
SPARE_USED := $(ECO_LEVEL)=$(ECO_WORK)/used_spares.txt

# The ECO'd level's hand-off netlist against the patched synthesis, on the
# same rounds of values as the cone step: no register may differ.
.PHONY: check-eco-function
check-eco-function: $(BUILD)/$(ECO_LEVEL)/final.v $(BUILD)/$(ECO_LEVEL)/synth.v scripts/spare_eco.py
	$(SPARE_ECO) --release $(BUILD)/$(ECO_LEVEL)/final.v --patched $(BUILD)/$(ECO_LEVEL)/synth.v \
	  --def $(BUILD)/$(ECO_LEVEL)/final.def --verify > $(ECO_WORK)/function.txt 2>&1 || { tail -n 3 $(ECO_WORK)/function.txt; exit 1; }
	@tail -n 1 $(ECO_WORK)/function.txt

# the ECO'd level with its used spares and rerouted nets highlighted
$(BUILD)/$(ECO_LEVEL)/eco_spares.png: $(BUILD)/$(ECO_LEVEL)/final.odb flow/spare_picture.tcl
	@mkdir -p $(BUILD)/$(ECO_LEVEL)/pictures; rm -f $(BUILD)/$(ECO_LEVEL)/pictures/eco_spares.png
	$(call picture_env,$(ECO_LEVEL)) IMAGE=$(abspath $(BUILD)/$(ECO_LEVEL)/pictures/eco_spares.png) \
	  RESOLUTION=$(SPARE_PICTURE_RESOLUTION_$(ECO_LEVEL)) ECO_DIR=$(abspath $(ECO_WORK)) \
	  $(VIEWER) -no_init -no_splash -gui flow/spare_picture.tcl > $(BUILD)/$(ECO_LEVEL)/logs/eco_picture.log 2>&1; \
	  test -s $(BUILD)/$(ECO_LEVEL)/pictures/eco_spares.png || { tail -n 5 $(BUILD)/$(ECO_LEVEL)/logs/eco_picture.log; exit 1; }
	@grep -h '^spares:' $(BUILD)/$(ECO_LEVEL)/logs/eco_picture.log
	$(call palette,$(BUILD)/$(ECO_LEVEL)/pictures/eco_spares.png,$@)
endif

.PHONY: eco-views
eco-views: $(BUILD)/lanecodec/final.gds $(TOP_VIEWS) $(if $(filter lanecodec_chan,$(ECO_LEVEL)),$(BUILD)/lanecodec_chan/final.v $(CHAN_VIEWS))

# The level that the ECO leaves is the release's own. A top's ECO links to
# the release's partition, and its database and views are listed with their
# digests. A partition's ECO keeps the top's DEF byte for byte.
.PHONY: check-eco-partition check-eco-top
check-eco-top: $(BUILD)/lanecodec/final.def
	@cmp $(BUILD)/lanecodec/final.def $(ECO_RELEASE_BUILD)/lanecodec/final.def \
	  || { echo "FAIL the top's DEF differs from the release's"; exit 1; }
	@cd $(BUILD)/lanecodec && sha256sum final.def final.v final.spef final.gds
	@echo "PASS the top's DEF is the release's, byte for byte"
# A partition's ECO leaves its supply mesh as it was: the DEF's special nets,
# the straps on M5 among them, which sign-off's [frozen] can't hold apart
# from the signal wires on that layer.
special_nets = sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(1)
.PHONY: check-eco-supply
check-eco-supply: $(BUILD)/$(ECO_LEVEL)/final.def
	@$(call special_nets,$(BUILD)/$(ECO_LEVEL)/final.def) > $(ECO_WORK)/supply.def
	@$(call special_nets,$(ECO_RELEASE)/final.def) > $(ECO_WORK)/release_supply.def
	@test -s $(ECO_WORK)/release_supply.def || { echo "FAIL the release's DEF has no special nets"; exit 1; }
	@cmp $(ECO_WORK)/supply.def $(ECO_WORK)/release_supply.def \
	  || { echo "FAIL the special nets of $(ECO_LEVEL) differ from the release's"; exit 1; }
	@echo "PASS the special nets of $(ECO_LEVEL) are the release's, $$(grep -c 'NEW\|ROUTED' $(ECO_WORK)/supply.def) shapes"
check-eco-partition:
	@test -L $(BUILD)/lanecodec_chan && test "$$(readlink -f $(BUILD)/lanecodec_chan)" = "$$(readlink -f $(ECO_RELEASE_BUILD)/lanecodec_chan)" \
	  || { echo "FAIL $(BUILD)/lanecodec_chan is not the release's partition"; exit 1; }
	@cd $(BUILD)/lanecodec_chan && sha256sum final.def final.gds final.v final.spef lanecodec_chan.lef lanecodec_chan_*.lib
	@echo "PASS the partition is the release's own, $$(readlink -f $(BUILD)/lanecodec_chan)"

# the list of used spares kept in the ECO's folder is the stage's own
.PHONY: check-eco-used
check-eco-used: $(BUILD)/$(ECO_LEVEL)/final.odb
	@test -f eco/$(ECO_NAME)/used_spares.txt || { echo "FAIL eco/$(ECO_NAME)/used_spares.txt is missing"; exit 1; }
	@diff <(grep -v '^#' eco/$(ECO_NAME)/used_spares.txt) $(ECO_WORK)/used_spares.txt \
	  && echo "PASS eco/$(ECO_NAME)/used_spares.txt lists the $$(wc -l < $(ECO_WORK)/used_spares.txt) spares that the stage used" \
	  || { echo "FAIL eco/$(ECO_NAME)/used_spares.txt differs from the stage's list"; exit 1; }

# The ECO leaves the top's abstract as the release had it, and a
# partition's ECO its abstract too, byte for byte.
ECO_RELEASE_LEF_PINS := $(ECO_WORK)/release_lef_pins.txt
$(ECO_RELEASE_LEF_PINS): $(ECO_RELEASE_BUILD)/lanecodec/handoff/lanecodec.lef scripts/lef_pins.py
	@mkdir -p $(ECO_WORK)
	$(PYTHON) scripts/lef_pins.py $< --output $@
.PHONY: check-eco-lef
check-eco-lef: $(TOP_VIEWS_DIR)/lanecodec.lef $(ECO_RELEASE_LEF_PINS) $(if $(filter lanecodec_chan,$(ECO_LEVEL)),check-eco-chan-lef)
	$(PYTHON) scripts/lef_pins.py $(TOP_VIEWS_DIR)/lanecodec.lef --against $(ECO_RELEASE_LEF_PINS)
.PHONY: check-eco-chan-lef
check-eco-chan-lef: $(CHAN_VIEWS)
	@cmp $(BUILD)/lanecodec_chan/lanecodec_chan.lef $(ECO_RELEASE_BUILD)/lanecodec_chan/lanecodec_chan.lef \
	  || { echo "FAIL the partition's LEF differs from the release's"; exit 1; }
	@echo "PASS the partition's LEF is the release's, byte for byte"
endif

# From the release's build: the patched sources, the link to the partition
# for a top's ECO, then the ECO's layout and views in ECO mode. The linked
# partition's files are passed as old files, because make would otherwise
# rebuild them through the link, inside the release's build, whenever this
# checkout's flow scripts are newer than they are.
ifeq ($(ECO_LEVEL),lanecodec)
ECO_PARTITION_FILES := $(addprefix $(ECO_BUILD)/lanecodec_chan/,final.odb final.def final.v final.spef final.gds \
  final.func.sdc final.shift.sdc lanecodec_chan.lef $(foreach corner,$(CORNERS),lanecodec_chan_$(corner).lib))
ECO_PARTITION := $(ECO_BUILD)/lanecodec_chan
else
ECO_PARTITION_FILES :=
ECO_PARTITION :=
endif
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
eco-layout: $(ECO_RELEASE_LAYOUT) $(ECO_STAMP) $(ECO_PARTITION)
	$(ECO_MAKE) eco-views
eco-views check-eco-lef: $(ECO_STAMP) $(ECO_PARTITION)
	$(ECO_MAKE) $@

# the picture of a metal-only ECO, kept in runs/
.PHONY: eco-picture
eco-picture: $(ECO_STAMP) $(ECO_PARTITION)
	$(ECO_MAKE) $(ECO_BUILD)/$(ECO_LEVEL)/eco_spares.png
	cp $(ECO_BUILD)/$(ECO_LEVEL)/eco_spares.png runs/$(ECO_LEVEL)_$(ECO_NAME)_spares.png

# every project measurement on the ECO'd levels
ECO_MEASUREMENTS := measure xcheck scan-shift-final check-handoff check-eco-lef \
  $(if $(filter lanecodec,$(ECO_LEVEL)),check-eco-partition,check-eco-top check-eco-supply) \
  $(if $(wildcard eco/$(ECO_NAME)/spares.txt),check-eco-function spare-reach check-eco-used)
eco-measure: eco-layout
	@mkdir -p $(BUILD)/signoff
	@status=0; for target in $(ECO_MEASUREMENTS); do \
	  $(ECO_MAKE) $$target > $(BUILD)/signoff/$(ECO_NAME)-$$target.log 2>&1 || status=1; \
	  echo "$(ECO_NAME) $$target: $$(tail -n 1 $(BUILD)/signoff/$(ECO_NAME)-$$target.log)"; done; exit $$status
endif
endif
