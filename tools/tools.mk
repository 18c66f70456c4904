# How each step of the flow is run. The Makefile includes this file and
# names only the step: synthesis, layout, simulation, equivalence.

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesis of one level
# $(call synthesize,LEVEL,OUT_DIR,SDC,RTL_FILES,BLACK_BOXES,MACRO_LIBERTY,EXTRA_DONT_USE)
define synthesize
mkdir -p $(2)
DESIGN=$(1) OUT_DIR=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
RTL_FILES="$(abspath $(4))" BLACK_BOXES="$(5)" MACRO_LIBERTY_SS="$(6)" EXTRA_DONT_USE="$(7)" \
$(SYNTHESIS_TOOL) $(TOOLS_DIR)synthesis.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 20 $(2)/synth.log; exit 1; }
grep -h 'FLOW-040' $(2)/synth.log || true
endef

# one layout script, in the pinned number of threads
# $(call layout,SCRIPT,LOG,ENVIRONMENT)
define layout
mkdir -p $(dir $(2)); $(3) LAYOUT_HOOKS=$(abspath $(TOOLS_DIR)layout_hooks.tcl) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -n 30 $(2); exit 1; }
endef

# the netlist against the RTL, in a folder of its own
# $(call prove,LEVEL,NETLIST,STAGES,WORK_DIR,RTL_FILES,BLACK_BOXES,CLOCKS,CONSTANTS,REMOVED_PORTS,MACRO_LIBERTY)
define prove
RTL_FILES="$(abspath $(5))" BLACK_BOXES="$(6)" CLOCKS="$(7)" CONSTANTS="$(8)" REMOVED_PORTS="$(9)" \
MACRO_LIBERTY_SS="$(10)" \
$(TOOLS_DIR)equivalence.sh $(1) $(abspath $(2)) $(abspath $(3)) $(4)
endef

# a testbench run; the file list names sources and bench
# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
$(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed $(3)
endef

# a four-state run with the kit's cell models, which start at X, their timing
# off, in a pinned number of threads
# $(call simulate_cells,FILE_LIST,TOP,SEED)
SIMULATION_THREADS ?= 4
define simulate_cells
$(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIMULATION_THREADS) -nospecify
endef

# a testbench run in two states, every flop and memory of MODULE's instances
# starting from values drawn from START
# $(call simulate_random_start,FILE_LIST,TOP,MODULE,START)
define simulate_random_start
$(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(SIMULATION_THREADS) --two-state=random:$(4) --two-state-module $(3)
endef

TOOL_COMMANDS = $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL)

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; \
  $(SIMULATION_TOOL) --version; $(EQUIVALENCE_TOOL) --version
