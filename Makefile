TOP := nunki_clv

# levels: the released block, and its derivative with four multipliers in a build folder of its own
LEVEL ?= nunki_clv
ifeq ($(LEVEL),nunki_clv)
NUM_MULT := 2
BUILD ?= build
LEVEL_SETTINGS :=
else ifeq ($(LEVEL),nunki_clv_m4)
NUM_MULT := 4
BUILD ?= build/nunki_clv_m4
LEVEL_SETTINGS := flow/nunki_clv_m4.tcl
else
$(error no level $(LEVEL))
endif
SETTINGS := $(subst $(eval) ,:,$(strip flow/settings.tcl $(LEVEL_SETTINGS)))
SIGNOFF_OUT := build/signoff/$(LEVEL)
PICTURE_SUFFIX := $(if $(LEVEL_SETTINGS),_m4)
export LEVEL_SETTINGS
FLOW_COMMON := flow/settings.tcl $(LEVEL_SETTINGS) flow/platform.tcl
RTL ?= rtl/nunki_pkg.sv $(filter-out rtl/nunki_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
KEEP_MODULES := nunki_sync nunki_reset_sync nunki_clock_gate
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := all

include tools/tools.mk
-include tb/bench.mk
-include tools/sim.mk
-include tools/verify.mk
include views.mk

.PHONY: ci all synth floorplan pdn scan place check test-check ci-flow early check-floorplan test-check-floorplan image clean-flow
.PHONY: cts route eco final gds clock-report clock-report-cts test-clock-report check-utilization test-check-utilization
.PHONY: slvt-share test-slvt-share check-busplan test-check-busplan own-checks test-own-checks signoff
.PHONY: unit-map unit-sizes signoff-record check-spares test-check-spares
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
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(FUNC_SDC)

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
PLACE_INPUTS := $(BUILD)/scan/scan.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FUNC_SDC)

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
	  --placed $(BUILD)/place/placed.def --netlist $(SYNTH_NETLIST) --settings $(SETTINGS) \
	  --pins doc/integration.rst --level $(LEVEL)

test-check-floorplan: $(BUILD)/place/placed.odb
	$(PYTHON) scripts/test_check_floorplan.py --floorplan $(BUILD)/floorplan/floorplan.def \
	  --placed $(BUILD)/place/placed.def --netlist $(SYNTH_NETLIST) --settings $(SETTINGS) \
	  --pins doc/integration.rst --level $(LEVEL) --work $(BUILD)/check

ci-flow: check test-check check-floorplan test-check-floorplan

# sign-off's early checks of the constraints and taps on the placed design
early: $(BUILD)/place/placed.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/placed.def --out $(BUILD)/early

# clock tree, then setup and hold repair in both modes at both corners; from here on each stage
# times both modes, so SHIFT_SDC_FILE joins the functional constraints
CTS_INPUTS := $(BUILD)/place/placed.odb flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/placed.odb FORCE
	$(call hash_inputs,$@,$(CTS_INPUTS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	SHIFT_SDC_FILE=$(SHIFT_SDC) $(call run_layout,flow/cts.tcl,$(BUILD)/cts/cts.log)

# skew, insertion delay and port registers of core_clk after every clock tree run
# names in the flat design hold a literal '/' (the kept modules' cells), which the parasitics file
# takes for its divider, so a copy declares another; a net left without parasitics fails the report
CLOCK_REPORT = $(if $(2),sed -e '/^\*DIVIDER \/$$/s/.*/*DIVIDER |/' $(2) > $(3:.rpt=.spef) &&) \
  CLOCK_DEF=$(1) CLOCK_SPEF=$(if $(2),$(3:.rpt=.spef)) SDC_FILE=$(FUNC_SDC) REPORT=$(3) \
  openroad -exit scripts/clock_report.tcl > $(3:.rpt=.log) 2>&1 && \
  ! grep -E "STA-16(48|50)" $(3:.rpt=.log) | head -5 | grep .

$(BUILD)/cts/clock.rpt: $(BUILD)/cts/cts.odb scripts/clock_report.tcl
	$(call CLOCK_REPORT,$(BUILD)/cts/cts.def,,$@) || { tail -20 $@; exit 1; }

cts: $(BUILD)/cts/cts.odb

# the bus nets of the placed design with their planned layers, for the router
BUS_NETS := $(BUILD)/cts/bus_nets.txt

$(BUS_NETS): $(BUILD)/cts/cts.odb scripts/check_busplan.py doc/plan.rst
	$(PYTHON) scripts/check_busplan.py --num-mult $(NUM_MULT) --plan doc/plan.rst --def $(BUILD)/cts/cts.def \
	  --report $(BUILD)/cts/busplan.rpt --nets $@ > $(BUILD)/cts/busplan.log || { tail -20 $(BUILD)/cts/busplan.log; exit 1; }

# global and detailed routing, antennas and fill
ROUTE_INPUTS := $(BUILD)/cts/cts.odb $(BUS_NETS) flow/route.tcl $(ROUTE_HOOK) $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/cts.odb $(BUS_NETS) FORCE
	$(call hash_inputs,$@,$(ROUTE_INPUTS))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	BUS_NETS=$(BUS_NETS) ROUTE_HOOK=$(ROUTE_HOOK) SHIFT_SDC_FILE=$(SHIFT_SDC) $(call run_layout,flow/route.tcl,$(BUILD)/route/route.log)

route: $(BUILD)/route/route.odb

# last timing and routing fixes on the routed database
ECO_INPUTS := $(BUILD)/route/route.odb $(BUS_NETS) flow/eco.tcl $(ROUTE_HOOK) $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/route.odb $(BUS_NETS) FORCE
	$(call hash_inputs,$@,$(ECO_INPUTS))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	BUS_NETS=$(BUS_NETS) ROUTE_HOOK=$(ROUTE_HOOK) SHIFT_SDC_FILE=$(SHIFT_SDC) $(call run_layout,flow/eco.tcl,$(BUILD)/eco/eco.log)

eco: $(BUILD)/eco/eco.odb

# final views: DEF, netlist and parasitics, then the GDS
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
FINAL_INPUTS := $(BUILD)/eco/eco.odb flow/final.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/final/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	$(call hash_inputs,$@,$(FINAL_INPUTS))

$(FINAL_DEF): $(BUILD)/final/inputs.sha
	SHIFT_SDC_FILE=$(SHIFT_SDC) $(call run_layout,flow/final.tcl,$(BUILD)/final/final.log)

final: $(FINAL_DEF)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --def $(FINAL_DEF) \
	  --top $(TOP) --gds $@ > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

gds: $(FINAL_GDS)

$(BUILD)/final/clock.rpt: $(FINAL_DEF) scripts/clock_report.tcl
	$(call CLOCK_REPORT,$(FINAL_DEF),$(BUILD)/final/$(TOP).spef,$@) || { tail -20 $@; exit 1; }

# the tree stage's report rests on estimated wires, which read the insertion delay about 50 ps long
# (runs/, record 007), so the routed design's report alone is held to the targets at sign-off
clock-report: $(BUILD)/final/clock.rpt

clock-report-cts: $(BUILD)/cts/clock.rpt

# the clock report on a limit that the tree cannot meet must fail
test-clock-report: $(BUILD)/cts/cts.odb
	if MAX_SKEW=5 $(call CLOCK_REPORT,$(BUILD)/cts/cts.def,,$(BUILD)/cts/clock_tight.rpt); then \
	  echo "the clock report passed a 5 ps skew limit"; exit 1; fi
	grep -q "^FAIL skew" $(BUILD)/cts/clock_tight.rpt
	@echo "the clock report fails on a 5 ps skew limit, as it must"

# targets that signoff does not measure
check-utilization: $(BUILD)/floorplan/floorplan.odb
	$(PYTHON) scripts/check_utilization.py --floorplan $(BUILD)/floorplan/floorplan.def --settings $(SETTINGS)

test-check-utilization: $(BUILD)/floorplan/floorplan.odb
	if $(PYTHON) scripts/check_utilization.py --floorplan $(BUILD)/floorplan/floorplan.def --settings $(SETTINGS) \
	  --target 0.60; then echo "the utilization check passed a target of 60%"; exit 1; fi
	@echo "the utilization check fails on a target of 60%, as it must"

slvt-share: $(FINAL_DEF)
	$(PYTHON) scripts/slvt_share.py --def $(FINAL_DEF)

test-slvt-share: $(FINAL_DEF)
	if $(PYTHON) scripts/slvt_share.py --def $(FINAL_DEF) --limit 1; then \
	  echo "the SLVT check passed a limit of 1%"; exit 1; fi
	@echo "the SLVT check fails on a limit of 1%, as it must"

check-busplan: $(FINAL_DEF)
	$(PYTHON) scripts/check_busplan.py --num-mult $(NUM_MULT) --plan doc/plan.rst --def $(FINAL_DEF) --report $(BUILD)/final/busplan.rpt

# the same check on a copy of the plan that gives the link read three stations and its north-south
# wire M3 alone
test-check-busplan: $(FINAL_DEF)
	sed -e '/^   \* - link read, each bank$$/,/^   \* - /s/^     - 2 (/     - 3 (/' \
	  -e '/^   \* - link read, each bank$$/,/^   \* - /s/^     - M3, M5$$/     - M3/' doc/plan.rst > $(BUILD)/final/plan_faulty.rst
	! cmp -s doc/plan.rst $(BUILD)/final/plan_faulty.rst
	if $(PYTHON) scripts/check_busplan.py --num-mult $(NUM_MULT) --plan $(BUILD)/final/plan_faulty.rst --def $(FINAL_DEF) \
	  --report $(BUILD)/final/busplan_faulty.rpt; then echo "the bus plan check passed a faulty plan"; exit 1; fi
	grep -q "^FAIL link read, bank 0: .* data bits pass \[2\] stations, the plan gives 3" $(BUILD)/final/busplan_faulty.rpt
	grep -q "^FAIL link read, bank 0: .* of the north-south wire on the plan's layers \['M3'\]" $(BUILD)/final/busplan_faulty.rpt
	@echo "the bus plan check fails on a plan with three stations and M3 alone on the link read, as it must"

# the spare cells of the final layout against their placed masters and places
check-spares: $(FINAL_DEF)
	$(PYTHON) scripts/check_spares.py --placed $(BUILD)/place/placed.def --final $(FINAL_DEF) --settings $(SETTINGS)

# the same check on a copy of the final layout in which one spare inverter became a buffer
test-check-spares: $(FINAL_DEF)
	sed -E '0,/^( *- spare_r[0-9]+c[0-9]+_invx2_0 )INVx2_/s//\1BUFx2_/' $(FINAL_DEF) > $(BUILD)/final/spares_faulty.def
	! cmp -s $(FINAL_DEF) $(BUILD)/final/spares_faulty.def
	if $(PYTHON) scripts/check_spares.py --placed $(BUILD)/place/placed.def --final $(BUILD)/final/spares_faulty.def \
	  --settings $(SETTINGS) > $(BUILD)/final/spares_faulty.log; then echo "the spare check passed a resized spare"; exit 1; fi
	grep -q "^FAIL spare spare_r[0-9]*c[0-9]*_invx2_0 was INVx2_ASAP7_75t_R" $(BUILD)/final/spares_faulty.log
	@echo "the spare check fails on a resized spare, as it must"

OWN_CHECKS := clock-report check-utilization slvt-share check-busplan check-floorplan check-spares
OWN_TESTS := test-clock-report test-check-utilization test-slvt-share test-check-busplan test-check-spares

own-checks: $(OWN_CHECKS)

test-own-checks: $(OWN_TESTS)

# a whole sign-off on the routed design, whose figures are compared with runs/signoff.csv: the
# command first, then the project's own checks, each of which runs even when an earlier one fails
# RELEASE=1 adds the release bars
SIGNOFF_JOBS := 8
SIGNOFF_RELEASE := $(if $(RELEASE),--release)

signoff: $(FINAL_GDS)
	signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE); status=$$?; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# the same run, writing its figures into runs/signoff.csv; only after a change that moves them
signoff-record: $(FINAL_GDS)
	signoff run signoff/$(LEVEL).toml --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

# any target for the derivative: make signoff-m4, make views-m4, make place-m4
%-m4: FORCE
	$(MAKE) --no-print-directory LEVEL=nunki_clv_m4 $*

# layout pictures: the placed cells by unit (the unit map below), and the routed design
doc/layout$(PICTURE_SUFFIX).png: $(FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ \
	  openroad -exit flow/image.tcl > $(BUILD)/final/image.log 2>&1 || { tail -20 $(BUILD)/final/image.log; exit 1; }

image: doc/layout_placed$(PICTURE_SUFFIX).png doc/layout$(PICTURE_SUFFIX).png

# unit map: the placed cells by RTL unit, and the synthesized cells by unit against the estimates
UNIT_MAP_SCRIPTS := scripts/unit_map.py scripts/check_floorplan.py

$(BUILD)/place/unit_map.png $(BUILD)/place/unit_map.rst &: $(BUILD)/place/placed.odb $(UNIT_MAP_SCRIPTS) $(FLOW_COMMON)
	$(PYTHON) scripts/unit_map.py --def $(BUILD)/place/placed.def --settings $(SETTINGS) \
	  --png $(BUILD)/place/unit_map.png --table $(BUILD)/place/unit_map.rst --title "$(LEVEL) placed: cells by unit"

unit-map: $(BUILD)/place/unit_map.png $(BUILD)/place/unit_map.rst

doc/layout_placed$(PICTURE_SUFFIX).png: $(BUILD)/place/unit_map.png
	cp $< $@

$(BUILD)/synth/unit_sizes.rst: $(SYNTH_NETLIST) scripts/unit_sizes.py $(UNIT_MAP_SCRIPTS) $(FLOW_COMMON)
	$(PYTHON) scripts/unit_sizes.py --netlist $(SYNTH_NETLIST) --settings $(SETTINGS) --table $@

unit-sizes: $(BUILD)/synth/unit_sizes.rst

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/check \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final

# the test command of continuous integration
ci:
	bash scripts/ci.sh
