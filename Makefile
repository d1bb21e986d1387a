TOP := nunki_clv
NUM_MULT := 2
BUILD ?= build
RTL ?= rtl/nunki_pkg.sv $(filter-out rtl/nunki_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
KEEP_MODULES := nunki_sync nunki_reset_sync nunki_clock_gate
PYTHON ?= python3

.DEFAULT_GOAL := all

include tools/tools.mk
-include tb/bench.mk
-include tools/sim.mk

FLOW_COMMON := flow/settings.tcl flow/platform.tcl

.PHONY: all synth floorplan pdn scan place check test-check ci-flow early check-floorplan test-check-floorplan image clean-flow
.DELETE_ON_ERROR:

all: place

# A stage runs again only when the content of its inputs changes: each stage depends on a file
# of input hashes, which is rewritten only when a hash differs, so that new dates alone (a fresh
# checkout) rebuild nothing.
define hash_inputs
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)

$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$@,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	$(call run_synthesis,$@,$(BUILD)/synth/synth.log)

synth: $(SYNTH_NETLIST)

# floorplan: outline, macros, rows, taps and pins
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call hash_inputs,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

floorplan: $(BUILD)/floorplan/floorplan.odb

# power grid
PDN_INPUTS := $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call hash_inputs,$@,$(PDN_INPUTS))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call run_layout,flow/pdn.tcl,$(BUILD)/pdn/pdn.log)

pdn: $(BUILD)/pdn/pdn.odb

# scan flops
SCAN_INPUTS := $(BUILD)/pdn/pdn.odb $(SYNTH_NETLIST) flow/scan.tcl $(FLOW_COMMON)

$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/pdn.odb FORCE
	$(call hash_inputs,$@,$(SCAN_INPUTS))

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha
	$(call run_layout,flow/scan.tcl,$(BUILD)/scan/scan.log)

scan: $(BUILD)/scan/scan.odb

# placement, scan chains and repair
PLACE_INPUTS := $(BUILD)/scan/scan.odb flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(BUILD)/place/inputs.sha: $(BUILD)/scan/scan.odb FORCE
	$(call hash_inputs,$@,$(PLACE_INPUTS))

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha
	$(call run_layout,flow/place.tcl,$(BUILD)/place/place.log)

place: $(BUILD)/place/placed.odb

# checks of the placed design: constraints, macros and supplies
CHECK_INPUTS := $(BUILD)/place/placed.odb flow/check.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/check/inputs.sha: $(BUILD)/place/placed.odb FORCE
	$(call hash_inputs,$@,$(CHECK_INPUTS))

$(BUILD)/check/func.rpt: $(BUILD)/check/inputs.sha
	$(call run_layout,flow/check.tcl,$(BUILD)/check/func.log,$(FUNC_SDC))

$(BUILD)/check/shift.rpt: $(BUILD)/check/inputs.sha
	$(call run_layout,flow/check.tcl,$(BUILD)/check/shift.log,$(SHIFT_SDC))

check: $(BUILD)/check/func.rpt $(BUILD)/check/shift.rpt

# the same checks on constraints with a missing output delay and a name that matches nothing
test-check: $(BUILD)/place/placed.odb
	@mkdir -p $(BUILD)/check
	sed -e '/set_output_delay .*$$inv_out$$/d' -e '$$a set_load 1 [get_ports no_such_port]' $(FUNC_SDC) > $(BUILD)/check/faulty.sdc
	$(call run_layout_to_fail,flow/check.tcl,$(BUILD)/check/faulty.log,$(BUILD)/check/faulty.sdc)
	grep -q "^FAIL constraint matches nothing: get_ports no_such_port" $(BUILD)/check/faulty.log
	grep -q "^FAIL check_setup" $(BUILD)/check/faulty.log
	@echo "the checks of the placed design fail on $(BUILD)/check/faulty.sdc, as they must"

# floorplan and scan targets
check-floorplan: $(BUILD)/place/placed.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/floorplan.def \
	  --placed $(BUILD)/place/placed.def --netlist $(SYNTH_NETLIST) --settings flow/settings.tcl

test-check-floorplan: $(BUILD)/place/placed.odb
	$(PYTHON) scripts/test_check_floorplan.py --floorplan $(BUILD)/floorplan/floorplan.def \
	  --placed $(BUILD)/place/placed.def --netlist $(SYNTH_NETLIST) --settings flow/settings.tcl \
	  --work $(BUILD)/check

ci-flow: check test-check check-floorplan test-check-floorplan

# sign-off's early checks of the constraints and taps on the placed design
early: $(BUILD)/place/placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/placed.def

# layout picture
doc/layout_placed.png: $(BUILD)/place/placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/place/placed.def IMAGE_FILE=$@ \
	  openroad -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1 || { tail -20 $(BUILD)/place/image.log; exit 1; }

image: doc/layout_placed.png

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/check
