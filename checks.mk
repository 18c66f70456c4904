# Function checks, unit tests, protocol models and the four-state checks of
# the netlists. The Makefile includes this file; the layout flow's targets
# stay in the Makefile.

# the sign-off command's function checks of one level, in a folder of its own
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_FLAGS ?=
.PHONY: function function-lanecodec_chan function-lanecodec
function: function-lanecodec_chan function-lanecodec
function-lanecodec_chan function-lanecodec: function-%: signoff/%.toml
	signoff run $(FUNCTION_FLAGS) signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function-$*

# unit tests in the simulator: the buffer pointer code at every depth, and a
# loopback of the partition
UNIT_TESTS := eb_pointer chan_loopback
eb_pointer_TOP := eb_pointer_tb
chan_loopback_TOP := chan_loopback_tb
.PHONY: unit $(addprefix unit-,$(UNIT_TESTS))
unit: $(addprefix unit-,$(UNIT_TESTS))
$(addprefix unit-,$(UNIT_TESTS)): unit-%: tests/unit/%.f
	mkdir -p $(BUILD)/unit
	$(call simulate,tests/unit/$*.f,$($*_TOP),1) > $(BUILD)/unit/$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/unit/$*.log; exit 1; }
	@tail -n 1 $(BUILD)/unit/$*.log

# the bench in Verilator, every run of design.json, outside the sign-off command
.PHONY: bench
bench:
	tb/run_bench.sh

# Murphi models of the write replay, outside CI (Debian package rumur)
.PHONY: model
model:
	$(MAKE) -C formal

# kit cell models for the four-state runs, one copy per threshold suffix
VERIF := $(BUILD)/verif
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SRAM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv
DESIGN_JSON ?= design.json
DESIGN_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

$(VERIF)/cells.v: scripts/xcheck_cell_models.py
	mkdir -p $(VERIF)
	$(PYTHON) scripts/xcheck_cell_models.py --output $@ $(KIT_CELL_MODELS)

# reset X check on the RTL and the synthesized netlists, and its failure case
.PHONY: xcheck
xcheck: $(VERIF)/cells.v $(BUILD)/lanecodec_chan/synth.v $(BUILD)/lanecodec/synth.v tests/xcheck/xcheck_tb.sv
	SIMULATE='$(call simulate_cells,FILE_LIST,xcheck_tb,1)' REFERENCE=$(dir $(DESIGN_JSON))tb/lanecodec_ref_pkg.sv \
	  tests/xcheck/run_xcheck.sh $(VERIF)/xcheck \
	  $(VERIF)/cells.v "$(SRAM_MODELS)" "$(DESIGN_RTL)" $(BUILD)/lanecodec_chan/synth.v $(BUILD)/lanecodec/synth.v

# the bench from random start states of the design's flops and memories,
# and its case
.PHONY: random-start
random-start: tests/random_start/runs.txt
	SIMULATE='$(call simulate_random_start,FILE_LIST,lanecodec_tb,lanecodec,START)' tests/random_start/run_random_start.sh \
	  $(VERIF)/random_start tests/random_start/runs.txt "$(sort $(wildcard tb/models/*.sv))" "$(DESIGN_RTL)"

# shift through every chain of the placed netlists, and the broken-chain cases;
# scan-shift-final does the same on the final layout
SCAN_STAGE ?= 3_place
SCAN_DIR ?= $(VERIF)/scan
$(SCAN_DIR)/%.v: $(BUILD)/%/$(SCAN_STAGE).odb scripts/scan_netlist.tcl
	$(call layout,scripts/scan_netlist.tcl,$(SCAN_DIR)/logs/$*.log,DATABASE=$(abspath $<) NETLIST=$(abspath $@))

.PHONY: scan-shift scan-shift-final
scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=final SCAN_DIR=$(VERIF)/scan_final
scan-shift: $(VERIF)/cells.v $(SCAN_DIR)/lanecodec_chan.v $(SCAN_DIR)/lanecodec.v scripts/scan_chains.py \
    tests/scan/scan_shift_tb.sv
	SIMULATE='$(call simulate_cells,FILE_LIST,scan_shift_tb,1)' tests/scan/run_scan_shift.sh $(SCAN_DIR) \
	  $(VERIF)/cells.v "$(SRAM_MODELS)" $(SCAN_DIR)/lanecodec_chan.v $(SCAN_DIR)/lanecodec.v

# The cfg_dec survivor (~need_req dropped from ack_fell) against the RTL, by
# a proof on the whole top under legal clocks and resets, then its cases,
# each of which must fail: a change that does show, a reset too short, and
# an environment whose flops are not found on the global clock
NEED_REQ := $(BUILD)/need_req
NEED_REQ_CASES = $(sort $(wildcard tests/cases/need_req_*))
.PHONY: prove-need-req
prove-need-req:
	formal/need_req/prove.sh $(NEED_REQ)/survivor formal/need_req/survivor.txt PASS
	@test -n "$(NEED_REQ_CASES)" || { echo "need_req: no case under tests/cases"; exit 1; }
	@status=0; for case in $(NEED_REQ_CASES); do \
	  formal/need_req/prove.sh $(NEED_REQ)/cases/$$(basename $$case) $$case/replace.txt $$(cat $$case/expected.txt) \
	    $$(cat $$case/parameters.txt 2>/dev/null) || status=1; done; exit $$status

# the bench's retry-limit run on cfg_dec with release 1.0's reset value of 4,
# which it must fail
.PHONY: test-retry-limit-cases
test-retry-limit-cases:
	SIMULATE='$(call simulate,FILE_LIST,lanecodec_tb,1)' tests/cases/retry_limit_cases.sh $(BUILD)/cases/retry_limit

# the bench's run retry_limit_off on the RTL of older releases, each made by a
# patch in its case folder (tests/cases/release_patches.sh writes them), on
# which the run must fail
.PHONY: test-retry-off-cases
test-retry-off-cases:
	SIMULATE='$(call simulate,FILE_LIST,lanecodec_tb,1)' tests/cases/retry_off_cases.sh $(BUILD)/cases/retry_off
ci: test-retry-off-cases

# The bench's run reset_in_traffic on release 3.3's port registers, which
# clear with the logic behind them, and on the RTL without that mend but with
# its assertions, which must fail the run without the bench's own check
.PHONY: test-reset-transfer-cases
test-reset-transfer-cases:
	SIMULATE='$(call simulate,FILE_LIST,lanecodec_tb,1)' tests/cases/retry_off_cases.sh $(BUILD)/cases/reset_transfer \
	  tests/cases/reset_transfer_release33 tests/cases/reset_transfer_assertions
ci: test-reset-transfer-cases

# The bench's run crc_start and the partition's own bench on the RTL with
# the CRC started at zero, on both sides and on either side alone: each must
# fail
.PHONY: test-crc-start-cases
test-crc-start-cases:
	@status=0; \
	SIMULATE='$(call simulate,FILE_LIST,lanecodec_tb,1)' tests/cases/retry_off_cases.sh $(BUILD)/cases/crc_start \
	  tests/cases/crc_start_zero tests/cases/crc_start_tx_old tests/cases/crc_start_rx_old || status=1; \
	SIMULATE='$(call simulate,FILE_LIST,TOP,1)' tests/cases/crc_start_cases.sh $(BUILD)/cases/crc_start_chan \
	  tests/cases/crc_start_chan_zero tests/cases/crc_start_chan_tx_old tests/cases/crc_start_chan_rx_old || status=1; \
	exit $$status
ci: test-crc-start-cases

# The rx_demap survivor (out_valid without its reset) against the RTL, by a
# proof that the partition's buffer sees the same writes under legal clocks
# and resets, then its cases, each of which must fail: a change that does
# show, a reset too short, and an environment whose flops are not found on
# the global clock
DEMAP_VALID := $(BUILD)/demap_valid
DEMAP_VALID_CASES = $(sort $(wildcard tests/cases/demap_valid_*))
.PHONY: prove-demap-valid
prove-demap-valid:
	formal/demap_valid/prove.sh $(DEMAP_VALID)/survivor formal/demap_valid/survivor.txt PASS
	@test -n "$(DEMAP_VALID_CASES)" || { echo "demap_valid: no case under tests/cases"; exit 1; }
	@status=0; for case in $(DEMAP_VALID_CASES); do \
	  formal/demap_valid/prove.sh $(DEMAP_VALID)/cases/$$(basename $$case) $$case/replace.txt $$(cat $$case/expected.txt) \
	    $$(cat $$case/parameters.txt 2>/dev/null) || status=1; done; exit $$status
