THREADS := 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit

# the router's own per-net layer ranges, sourced by the routing and ECO stages
ROUTE_HOOK := tools/route_hook.tcl

# synthesis: $(1) is the netlist, $(2) the log
define run_synthesis
PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(dir $(1)) THREADS=$(THREADS) TOP=$(TOP) NUM_MULT=$(NUM_MULT) \
SYNTH_KEEP_MODULES="$(KEEP_MODULES)" SYNTH_THRESHOLDS="$(SYNTH_THRESHOLDS)" RTL_FILES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
$(SYNTHESIS) tools/synth.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# a layout stage: $(1) is the script, $(2) the log, $(3) the constraints if not the functional ones
define run_layout
BUILD_DIR=$(BUILD) SDC_FILE=$(or $(3),$(FUNC_SDC)) $(LAYOUT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# the same, for a faulty input on which the stage must fail
define run_layout_to_fail
if BUILD_DIR=$(BUILD) SDC_FILE=$(3) $(LAYOUT) $(1) > $(2) 2>&1; then echo "$(1) passed on $(3)"; exit 1; fi
endef
