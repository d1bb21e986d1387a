TOP := nunki_clv

# levels: the released block, its derivative with four multipliers in a build folder of its own, the
# derivative's metal-only change, and its 1.0 GHz speed grade
LEVEL ?= nunki_clv
ifeq ($(LEVEL),nunki_clv)
NUM_MULT := 2
BUILD ?= build
LEVEL_SETTINGS :=
else ifeq ($(LEVEL),nunki_clv_m4_eco)
NUM_MULT := 4
BUILD ?= build/nunki_clv_m4_eco
LEVEL_SETTINGS := flow/nunki_clv_m4.tcl
ECO_BASE := build/nunki_clv_m4
PATCHED_COPIES := 1
SPARES_USED = $(BUILD)/frame/spares_used.txt
SPARES_START = $(BUILD)/base/$(TOP).def
VERIFY_NETLIST = $(BUILD)/verify/netlist/final.v
VERIFY_PLACE_LOG = $(ECO_BASE)/place/place.log
VERIFY_SCAN_REPORT = $(ECO_BASE)/scan/scan.rpt
else ifeq ($(LEVEL),nunki_clv_m4)
NUM_MULT := 4
BUILD ?= build/nunki_clv_m4
LEVEL_SETTINGS := flow/nunki_clv_m4.tcl
else ifeq ($(LEVEL),nunki_clv_m4_1ghz)
# the derivative with the FRAME change, from patched copies of the RTL and bench, laid out anew for 1.000 ns
NUM_MULT := 4
BUILD ?= build/nunki_clv_m4_1ghz
LEVEL_SETTINGS := flow/nunki_clv_m4_1ghz.tcl
LEVEL_SETTINGS_BASE := flow/nunki_clv_m4.tcl
LEVEL_FUNC_SDC := constraints/func_1ghz.sdc
SYNTH_THRESHOLDS := R L
PATCHED_COPIES := 1
DROPIN_BASE := build/nunki_clv_m4
PIN_TABLE_LEVEL := nunki_clv_m4
VERIFY_FINAL := 1
VERIFY_NETLIST = $(BUILD)/verify/netlist/final.v
CTS_LEVEL_SCRIPTS := flow/restitch.tcl flow/recover.tcl
ECO_LEVEL_SCRIPTS := flow/thresholds_routed.tcl
else
$(error no level $(LEVEL))
endif
SETTINGS := $(subst $(eval) ,:,$(strip flow/settings.tcl $(LEVEL_SETTINGS_BASE) $(LEVEL_SETTINGS)))
# the bench of the base levels in each level's build folder, at the level's multiplier count
ifndef ECO_BASE
BENCH_DIR := $(BUILD)/bench
BENCH_DEFINES := $(if $(LEVEL_SETTINGS),-DNUNKI_NUM_MULT=$(NUM_MULT))
endif
SIGNOFF_OUT := build/signoff/$(LEVEL)
# the level's core period in mode func, at which sign-off runs the bench and the project's own simulations run too,
# and its period in mode shift, from the level's sign-off configuration; read once, when first used
LEVEL_CONFIG := signoff/$(LEVEL).toml
LEVEL_PERIOD_NS = $(eval LEVEL_PERIOD_NS := $(shell $(PYTHON) scripts/level_clock.py $(LEVEL_CONFIG) func))$(LEVEL_PERIOD_NS)
SHIFT_PERIOD_NS = $(eval SHIFT_PERIOD_NS := $(shell $(PYTHON) scripts/level_clock.py $(LEVEL_CONFIG) shift))$(SHIFT_PERIOD_NS)
BENCH_LEVEL_CONFIG := $(LEVEL_CONFIG)
PICTURE_SUFFIX := $(if $(ECO_BASE),_m4_eco,$(if $(DROPIN_BASE),_m4_1ghz,$(if $(LEVEL_SETTINGS),_m4)))
export LEVEL_SETTINGS
FLOW_COMMON := flow/settings.tcl $(LEVEL_SETTINGS_BASE) $(LEVEL_SETTINGS) flow/platform.tcl
RTL_SOURCES := rtl/nunki_pkg.sv $(filter-out rtl/nunki_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL ?= $(if $(PATCHED_COPIES),$(addprefix $(BUILD)/,$(RTL_SOURCES)),$(RTL_SOURCES))
FUNC_SDC := $(or $(LEVEL_FUNC_SDC),constraints/func.sdc)
SHIFT_SDC := constraints/shift.sdc
KEEP_MODULES := nunki_sync nunki_reset_sync nunki_clock_gate
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := all

# the grade's own checks on the bench run its patched copies
ifdef PATCHED_COPIES
ifndef ECO_BASE
BENCH_RTL := $(RTL)
override BENCH_TB := $(addprefix $(BUILD)/,tb/nunki_link_source.sv tb/nunki_inv_sink.sv tb/nunki_ahb_master.sv tb/nunki_clv_tb.sv)
override MEET_TB := $(BUILD)/tb/meet/nunki_meet_tb.sv
override LATE_TB := $(BUILD)/tb/late/nunki_late_tb.sv
SIM_RTL := $(RTL)
override SIM_TB := $(BENCH_TB)
endif
endif

include tools/tools.mk
-include tb/bench.mk
-include tools/sim.mk
-include tools/verify.mk
include views.mk

.PHONY: ci all synth floorplan pdn scan place check test-check ci-flow early check-floorplan test-check-floorplan image clean-flow
.PHONY: cts route eco final gds clock-report clock-report-cts test-clock-report check-utilization test-check-utilization
.PHONY: slvt-share test-slvt-share check-busplan test-check-busplan own-checks test-own-checks signoff
.PHONY: unit-map unit-sizes signoff-record check-spares test-check-spares eco-patches frame-image
.PHONY: power-classes test-power-classes hold-buffers test-hold-buffers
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

# A level built from patched copies applies the patches of eco/ to copies of the RTL and bench in its
# build folder, with no fuzz, and synthesis hashes the copies, so they come first.
ifdef PATCHED_COPIES
ECO_PATCHES := eco/nunki_regs.patch eco/nunki_clv_tb.patch

$(BUILD)/patched/inputs.sha: FORCE
	$(call hash_inputs,$@,$(ECO_PATCHES) $(RTL_SOURCES) $(sort $(shell find tb -type f)))

$(RTL) &: $(BUILD)/patched/inputs.sha
	rm -rf $(BUILD)/rtl $(BUILD)/tb
	cp -r rtl tb $(BUILD)/
	patch -d $(BUILD) -p1 -s --no-backup-if-mismatch --fuzz=0 < eco/nunki_regs.patch
	patch -d $(BUILD) -p1 -s --no-backup-if-mismatch --fuzz=0 < eco/nunki_clv_tb.patch
	touch $(RTL)

$(BUILD)/synth/inputs.sha: $(RTL)

.PHONY: patched-copies
patched-copies: $(RTL)
endif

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
SCAN_INPUTS := $(BUILD)/pdn/pdn.odb $(SYNTH_NETLIST) flow/scan.tcl flow/thresholds.tcl $(FLOW_COMMON)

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
	  --pins doc/integration.rst --level $(or $(PIN_TABLE_LEVEL),$(LEVEL))

test-check-floorplan: $(BUILD)/place/placed.odb
	$(PYTHON) scripts/test_check_floorplan.py --floorplan $(BUILD)/floorplan/floorplan.def \
	  --placed $(BUILD)/place/placed.def --netlist $(SYNTH_NETLIST) --settings $(SETTINGS) \
	  --pins doc/integration.rst --level $(or $(PIN_TABLE_LEVEL),$(LEVEL)) --work $(BUILD)/check

ci-flow: check test-check check-floorplan test-check-floorplan

# sign-off's early checks of the constraints and taps on the placed design
early: $(BUILD)/place/placed.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/placed.def --out $(BUILD)/early

# clock tree, then setup and hold repair in both modes at both corners; from here on each stage
# times both modes, so SHIFT_SDC_FILE joins the functional constraints
CTS_INPUTS := $(BUILD)/place/placed.odb flow/cts.tcl flow/hold.tcl $(CTS_LEVEL_SCRIPTS) $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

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
ROUTE_INPUTS := $(BUILD)/cts/cts.odb $(BUS_NETS) flow/route.tcl flow/hold.tcl $(ROUTE_HOOK) $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/cts.odb $(BUS_NETS) FORCE
	$(call hash_inputs,$@,$(ROUTE_INPUTS))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	BUS_NETS=$(BUS_NETS) ROUTE_HOOK=$(ROUTE_HOOK) SHIFT_SDC_FILE=$(SHIFT_SDC) $(call run_layout,flow/route.tcl,$(BUILD)/route/route.log)

route: $(BUILD)/route/route.odb

# last timing and routing fixes on the routed database
ECO_INPUTS := $(BUILD)/route/route.odb $(BUS_NETS) flow/eco.tcl flow/hold.tcl $(ECO_LEVEL_SCRIPTS) $(ROUTE_HOOK) $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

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

ifndef ECO_BASE
$(FINAL_DEF): $(BUILD)/final/inputs.sha
	SHIFT_SDC_FILE=$(SHIFT_SDC) $(call run_layout,flow/final.tcl,$(BUILD)/final/final.log)
else
# The FRAME change in metal alone, on the derivative's final DEF, which the base level's scripts
# rebuild and whose digest the change checks before it starts. The RTL
# and the testbench of this level are patched copies.
ECO_BASE_DEF := $(ECO_BASE)/final/$(TOP).def
ECO_DIGEST := runs/nunki_clv_m4_base.sha256
FRAME := $(BUILD)/frame

eco-patches: $(RTL)

# the patches apply with no fuzz, so a hunk whose context has moved stops the build: shown on a copy of the bench
# with one line added inside the context of the bench patch's first hunk
ECO_PATCH_TEST := $(BUILD)/patch_test
.PHONY: test-eco-patches
test-eco-patches:
	rm -rf $(ECO_PATCH_TEST) && mkdir -p $(ECO_PATCH_TEST)/tb
	cp tb/nunki_clv_tb.sv $(ECO_PATCH_TEST)/tb/
	line=$$(sed -n '0,/^@@ -\([0-9]*\),.*/s//\1/p' eco/nunki_clv_tb.patch); \
	sed -i "$$((line + 1))a\\    // a line added inside the hunk's context" $(ECO_PATCH_TEST)/tb/nunki_clv_tb.sv
	@if patch -d $(ECO_PATCH_TEST) -p1 -s --no-backup-if-mismatch --fuzz=0 --dry-run < eco/nunki_clv_tb.patch \
	    > $(ECO_PATCH_TEST)/moved.log 2>&1; then \
	  echo "FAIL test-eco-patches: the bench patch applied to a bench whose hunk context moved"; exit 1; fi
	@grep -q "FAILED" $(ECO_PATCH_TEST)/moved.log || { cat $(ECO_PATCH_TEST)/moved.log; echo "FAIL test-eco-patches: no failed hunk reported"; exit 1; }
	@cp tb/nunki_clv_tb.sv $(ECO_PATCH_TEST)/tb/
	@patch -d $(ECO_PATCH_TEST) -p1 -s --no-backup-if-mismatch --fuzz=0 --dry-run < eco/nunki_clv_tb.patch || \
	  { echo "FAIL test-eco-patches: the bench patch does not apply to the bench with no fuzz"; exit 1; }
	@echo "PASS test-eco-patches: the bench patch applies with no fuzz and fails once a hunk's context moves ($$(grep -c FAILED $(ECO_PATCH_TEST)/moved.log) hunk failed)"

$(ECO_BASE_DEF): FORCE
	$(MAKE) --no-print-directory LEVEL=nunki_clv_m4 final

$(BUILD)/base/$(TOP).def: $(ECO_BASE_DEF) $(ECO_DIGEST)
	@mkdir -p $(dir $@)
	@[ "$$(sha256sum < $(ECO_BASE_DEF) | cut -c1-64)" = "$$(cut -c1-64 $(ECO_DIGEST))" ] || \
	  { echo "FAIL $(ECO_BASE_DEF) is not the derivative's frozen final DEF ($(ECO_DIGEST))"; exit 1; }
	cp $(ECO_BASE_DEF) $@
	@echo "$(ECO_BASE_DEF) is the derivative's frozen final DEF ($(ECO_DIGEST))"

FRAME_INPUTS := $(BUILD)/base/$(TOP).def flow/frame_eco.tcl flow/frame_route.tcl flow/frame_final.tcl \
  flow/frame_timing.tcl scripts/frame_wires.py $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)
FRAME_ENV = FRAME_DIR=$(FRAME) BASE_DEF=$(BUILD)/base/$(TOP).def SHIFT_SDC_FILE=$(SHIFT_SDC)
FRAME_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(FRAME)/inputs.sha: $(BUILD)/base/$(TOP).def FORCE
	$(call hash_inputs,$@,$(FRAME_INPUTS))

# connections by query, trimmed and new wiring, the splice into the base DEF, then the netlist,
# parasitics and the timing of the changed paths before and after
$(FINAL_DEF): $(FRAME)/inputs.sha
	@mkdir -p $(BUILD)/final $(BUILD)/eco
	$(FRAME_ENV) $(call run_layout,flow/frame_eco.tcl,$(FRAME)/eco.log)
	$(PYTHON) scripts/frame_wires.py prune --def $(FRAME)/connected.def --output $(FRAME)/pruned.def \
	  --report $(FRAME)/prune.rpt --anew $(FRAME)/routed_anew.txt --changes $(FRAME)/changes.txt --lef $(FRAME_LEF)
	$(FRAME_ENV) $(call run_layout,flow/frame_route.tcl,$(FRAME)/route.log)
	$(PYTHON) scripts/frame_wires.py splice --base $(BUILD)/base/$(TOP).def --connected $(FRAME)/connected.def \
	  --routed $(FRAME)/routed.def --output $(FRAME)/spliced.def --changes $(FRAME)/changes.txt --lef $(FRAME_LEF)
	cp $(FRAME)/spliced.def $@
	$(FRAME_ENV) $(call run_layout,flow/frame_final.tcl,$(FRAME)/final.log)
	$(FRAME_ENV) TIMING_DEF=$(BUILD)/base/$(TOP).def TIMING_SPEF=$(ECO_BASE)/final/$(TOP).spef \
	  TIMING_REPORT=$(FRAME)/timing_before.rpt TIMING_AFTER=0 $(call run_layout,flow/frame_timing.tcl,$(FRAME)/timing_before.log)
	$(FRAME_ENV) TIMING_DEF=$@ TIMING_SPEF=$(BUILD)/final/$(TOP).spef \
	  TIMING_REPORT=$(FRAME)/timing_after.rpt TIMING_AFTER=1 $(call run_layout,flow/frame_timing.tcl,$(FRAME)/timing_after.log)

# the southwest corner of the changed layout with the wiring of the changed nets alone
doc/layout_frame_eco.png: $(FINAL_DEF) flow/frame_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_AREA="8 8 30 42" FRAME_DIR=$(FRAME) \
	  openroad -exit flow/frame_image.tcl > $(FRAME)/image.log 2>&1 || { tail -20 $(FRAME)/image.log; exit 1; }

frame-image: doc/layout_frame_eco.png
endif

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

# the spare cells of the final layout against their placed masters, places and clocks. A level with a
# metal-only change names the spares that it connected in SPARES_USED, and may give the layout that the
# spares are held to in SPARES_START.
check-spares: $(FINAL_DEF) $(SPARES_USED)
	$(PYTHON) scripts/check_spares.py --placed $(or $(SPARES_START),$(BUILD)/place/placed.def) --final $(FINAL_DEF) \
	  --settings $(SETTINGS) $(if $(SPARES_USED),--used $(SPARES_USED))

# the same check on a copy of the final layout in which one spare inverter became a buffer, then the
# case of a used spare; with a list of used spares, that list without its first spare must fail too
test-check-spares: $(FINAL_DEF) test-check-spares-used
	sed -E '0,/^( *- spare_r[0-9]+c[0-9]+_invx2_0 )INVx2_/s//\1BUFx2_/' $(FINAL_DEF) > $(BUILD)/final/spares_faulty.def
	! cmp -s $(FINAL_DEF) $(BUILD)/final/spares_faulty.def
	if $(PYTHON) scripts/check_spares.py --placed $(or $(SPARES_START),$(BUILD)/place/placed.def) \
	  --final $(BUILD)/final/spares_faulty.def --settings $(SETTINGS) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  > $(BUILD)/final/spares_faulty.log; then echo "the spare check passed a resized spare"; exit 1; fi
	grep -q "^FAIL spare spare_r[0-9]*c[0-9]*_invx2_0 was INVx2_ASAP7_75t_R" $(BUILD)/final/spares_faulty.log
	@echo "the spare check fails on a resized spare, as it must"
ifneq ($(SPARES_USED),)
	first=$$(awk '$$1 !~ /^#/ && NF {print $$1; exit}' $(SPARES_USED)); \
	[ -n "$$first" ] || { echo "$(SPARES_USED) lists no spare"; exit 1; }; \
	awk -v first=$$first '$$1 != first' $(SPARES_USED) > $(BUILD)/final/spares_used_short.txt; \
	if $(PYTHON) scripts/check_spares.py --placed $(or $(SPARES_START),$(BUILD)/place/placed.def) --final $(FINAL_DEF) \
	  --settings $(SETTINGS) --used $(BUILD)/final/spares_used_short.txt > $(BUILD)/final/spares_used_short.log; then \
	  echo "the spare check passed with $$first left off the list"; exit 1; fi; \
	grep "^FAIL spare $$first has new connections but is not on the list of used spares" $(BUILD)/final/spares_used_short.log
	@echo "the spare check fails with the first used spare left off the list, as it must"
endif

# a copy of the final layout in which the spare inverter of the northeast group is connected as a metal-only
# change would do it: its input leaves the tie net for the output net of a u_regs flop, and its output drives
# a new net that takes over the first load of that net. The check must fail while the list of used spares
# leaves the inverter out, and pass once it is listed.
.PHONY: test-check-spares-used
test-check-spares-used: SPARES_WORK ?= $(BUILD)/final
test-check-spares-used: $(FINAL_DEF) $(SPARES_USED)
	@mkdir -p $(SPARES_WORK)
	perl -0777 -p -e 's/^(    - spare_r7c10_low_gates [^;]*?)\( spare_r7c10_invx2_0 A \)\s*/$$1/m or die "spare_r7c10_invx2_0 A is not tied\n";' \
	  -e 's/^(    - \S+ )\( (\S+) (\S+) \)(?=[^;+]*\( u_regs\.\S+ QN \))/$$load = "( $$2 $$3 )"; "$$1( spare_r7c10_invx2_0 A )"/me' \
	  -e '  or die "no output net of a u_regs flop\n";' \
	  -e 's/^END NETS/    - spare_r7c10_invx2_0_eco ( spare_r7c10_invx2_0 Y ) $$load + USE SIGNAL ;\nEND NETS/m;' \
	  -e 's/^NETS (\d+) ;/"NETS " . ($$1 + 1) . " ;"/me;' $(FINAL_DEF) > $(SPARES_WORK)/spares_used.def
	grep -q '^    - spare_r7c10_invx2_0_eco ( spare_r7c10_invx2_0 Y ) ( ' $(SPARES_WORK)/spares_used.def
	$(if $(SPARES_USED),cp $(SPARES_USED),echo '# no spares used' >) $(SPARES_WORK)/spares_used_omitted.txt
	! grep -q '^spare_r7c10_invx2_0\b' $(SPARES_WORK)/spares_used_omitted.txt || \
	  { echo "$(SPARES_USED) lists spare_r7c10_invx2_0, which this test connects"; exit 1; }
	{ cat $(SPARES_WORK)/spares_used_omitted.txt; echo "spare_r7c10_invx2_0 inverter in front of a load of a u_regs flop"; } \
	  > $(SPARES_WORK)/spares_used_listed.txt
	if $(PYTHON) scripts/check_spares.py --placed $(or $(SPARES_START),$(BUILD)/place/placed.def) \
	  --final $(SPARES_WORK)/spares_used.def --settings $(SETTINGS) --used $(SPARES_WORK)/spares_used_omitted.txt \
	  > $(SPARES_WORK)/spares_used_omitted.log; then echo "the spare check passed a used spare left off the list"; exit 1; fi
	grep "^FAIL spare spare_r7c10_invx2_0 " $(SPARES_WORK)/spares_used_omitted.log
	grep -q "^FAIL spare spare_r7c10_invx2_0 has new connections but is not on the list of used spares" \
	  $(SPARES_WORK)/spares_used_omitted.log
	$(PYTHON) scripts/check_spares.py --placed $(or $(SPARES_START),$(BUILD)/place/placed.def) \
	  --final $(SPARES_WORK)/spares_used.def --settings $(SETTINGS) --used $(SPARES_WORK)/spares_used_listed.txt \
	  > $(SPARES_WORK)/spares_used_listed.log || { cat $(SPARES_WORK)/spares_used_listed.log; exit 1; }
	@tail -n 1 $(SPARES_WORK)/spares_used_listed.log
	@echo "the spare check fails on a used spare left off the list and passes once it is listed, as it must"

ifndef ECO_BASE
OWN_CHECKS := clock-report check-utilization slvt-share check-busplan check-floorplan check-spares bench-meet bench-late
OWN_TESTS := test-clock-report test-check-utilization test-slvt-share test-check-busplan test-check-spares test-bench-meet \
	test-bench-late test-level-clock
# a drop-in speed grade: the derivative's outline and pins, and its final netlist against the patched RTL
ifdef DROPIN_BASE
OWN_CHECKS += check-dropin equivalence scan-sim reset-sim
else
OWN_CHECKS += scan-sim-final reset-sim-final
endif
else
# the floorplan, pins and placement are the base level's, which [frozen] holds unchanged; the
# equivalence, scan and reset simulations run on the changed netlist
OWN_CHECKS := clock-report slvt-share check-busplan check-spares equivalence scan-sim reset-sim
OWN_TESTS := test-slvt-share test-check-busplan test-check-spares test-keypoints test-level-clock
$(SPARES_USED): $(FINAL_DEF)
	@test -f $@ || { echo "no list of used spares $@"; exit 1; }
endif

own-checks: $(OWN_CHECKS)

# CI runs the scan shift and reset simulations of the base levels on the placed netlist; sign-off runs them
# again on the final netlist, in a folder of its own
.PHONY: scan-sim-final reset-sim-final
scan-sim-final reset-sim-final: %-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory VERIFY_FINAL=1 VERIFY=$(BUILD)/verify/final $*

# the level's periods must be read, and the reader must fail on a design description whose core clock disagrees
# with the limits and on limits without a shift clock
LEVEL_CLOCK_TEST := $(BUILD)/level_clock_test
.PHONY: level-clock test-level-clock
level-clock:
	@[ -n "$(LEVEL_PERIOD_NS)" ] && [ -n "$(SHIFT_PERIOD_NS)" ] || { echo "FAIL level-clock: no periods from $(LEVEL_CONFIG)"; exit 1; }
	@echo "level-clock: $(LEVEL) core_clk $(LEVEL_PERIOD_NS) ns in func, $(SHIFT_PERIOD_NS) ns in shift"

test-level-clock: level-clock
	@mkdir -p $(LEVEL_CLOCK_TEST)
	@$(PYTHON) -c "import json, sys, tomllib; c = tomllib.load(open(sys.argv[1], 'rb')); out = sys.argv[2]; \
	  d = json.load(open(c['design'])); d['clocks'][0]['period_ns'] = 0.9; json.dump(d, open(out + '/design.json', 'w')); \
	  lines = open(c['include']).read().replace('modes = [\"shift\"]', 'modes = [\"scan\"]'); \
	  open(out + '/limits_no_shift.toml', 'w').write(lines); \
	  open(out + '/core_moved.toml', 'w').write('include = \"%s\"\ndesign = \"%s/design.json\"\n' % (c['include'], out)); \
	  open(out + '/no_shift.toml', 'w').write('include = \"%s/limits_no_shift.toml\"\ndesign = \"%s\"\n' % (out, c['design']))" \
	  $(LEVEL_CONFIG) $(LEVEL_CLOCK_TEST)
	@$(PYTHON) scripts/level_clock.py $(LEVEL_CLOCK_TEST)/core_moved.toml func > $(LEVEL_CLOCK_TEST)/core_moved.log 2>&1; \
	grep -q "core_clk at 0.9 ns, the limits at" $(LEVEL_CLOCK_TEST)/core_moved.log || \
	  { echo "FAIL test-level-clock: a core clock of 0.9 ns against the limits did not fail"; cat $(LEVEL_CLOCK_TEST)/core_moved.log; exit 1; }
	@$(PYTHON) scripts/level_clock.py $(LEVEL_CLOCK_TEST)/no_shift.toml shift > $(LEVEL_CLOCK_TEST)/no_shift.log 2>&1; \
	grep -q "not one period for core_clk in mode shift" $(LEVEL_CLOCK_TEST)/no_shift.log || \
	  { echo "FAIL test-level-clock: limits without a shift clock did not fail"; cat $(LEVEL_CLOCK_TEST)/no_shift.log; exit 1; }
	@echo "PASS test-level-clock: the reader fails on a core clock that disagrees with the limits and on no shift clock"

test-own-checks: $(OWN_TESTS)

# a whole sign-off on the routed design, whose figures are compared with runs/signoff.csv: the
# command first, then the project's own checks, each of which runs even when an earlier one fails
# RELEASE=1 adds the release bars
SIGNOFF_JOBS := 8
SIGNOFF_RELEASE := $(if $(RELEASE),--release)

# At a release, with no level named, every level in turn, the speed grade last since its drop-in check
# reads the derivative's views.
RELEASE_LEVELS := nunki_clv_m4_eco nunki_clv_m4 nunki_clv nunki_clv_m4_1ghz

ifeq ($(if $(RELEASE),$(origin LEVEL)),file)
signoff:
	status=0; for level in $(RELEASE_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff RELEASE=1 || status=1; \
	done; exit $$status
else
signoff: $(FINAL_GDS) $(if $(ECO_BASE),$(SYNTH_NETLIST) $(RTL))
	signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE); status=$$?; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
endif

# the same run, writing its figures into runs/signoff.csv; only after a change that moves them
signoff-record: $(FINAL_GDS) $(if $(ECO_BASE),$(SYNTH_NETLIST) $(RTL))
	signoff run signoff/$(LEVEL).toml --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

# power by class of cell, from the power per instance and the activity of the level's sign-off, so after make
# signoff; a level with a metal-only change has no stage DEFs of its own to date its hold buffers by
POWER_DIR ?= $(BUILD)/power
POWER_STAGES := $(if $(ECO_BASE),,place=$(BUILD)/place/placed.def cts=$(BUILD)/cts/cts.def \
  route=$(BUILD)/route/route.def eco=$(BUILD)/eco/eco.def)
POWER_CLASSES = $(PYTHON) scripts/power_classes.py --instances $(1) --activity $(SIGNOFF_OUT)/activity/activity.tcl \
  --def $(FINAL_DEF) $(addprefix --stage ,$(POWER_STAGES)) \
  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,fakeram_256x64 fakeram7_128x64,--macro-lef $(PLATFORM_DIR)/lef/$(master).lef) \
  --limits signoff/$(LEVEL).limits.toml --output $(2)

power-classes:
	@mkdir -p $(POWER_DIR)
	$(call POWER_CLASSES,$(SIGNOFF_OUT)/power/instances.tsv,$(POWER_DIR)/power_classes.rst)

# the same on a copy of the power file whose thousandth line lost its last column
test-power-classes:
	@mkdir -p $(POWER_DIR)
	sed '1000s/\t[^\t]*$$//' $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_DIR)/instances_cut.tsv
	! cmp -s $(SIGNOFF_OUT)/power/instances.tsv $(POWER_DIR)/instances_cut.tsv
	if $(call POWER_CLASSES,$(POWER_DIR)/instances_cut.tsv,$(POWER_DIR)/power_classes_cut.rst) > $(POWER_DIR)/cut.log 2>&1; \
	  then echo "the power classes passed a power file with a line cut"; exit 1; fi
	grep -q "^FAIL power_classes: $(POWER_DIR)/instances_cut.tsv:1000: line not read" $(POWER_DIR)/cut.log
	@echo "the power classes fail on a power file with its thousandth line cut, as it must"

# hold buffers of the routed design by path kind, stage and slack without them, with the drift of
# hold slack from each stage's parasitics to the extracted ones
HOLD_DIR ?= $(BUILD)/hold
HOLD_SUMMARY = $(PYTHON) scripts/hold_summary.py --buffers $(1) --endpoints $(HOLD_DIR)/endpoints.tsv

hold-buffers: $(FINAL_DEF)
	@mkdir -p $(HOLD_DIR)
	BUILD_DIR=$(BUILD) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) HOLD_THREADS=4 HOLD_OUTPUT=$(HOLD_DIR) \
	  $(LAYOUT) scripts/hold_buffers.tcl > $(HOLD_DIR)/hold_buffers.log 2>&1 || { tail -20 $(HOLD_DIR)/hold_buffers.log; exit 1; }
	$(call HOLD_SUMMARY,$(HOLD_DIR)/buffers.tsv) > $(HOLD_DIR)/summary.rst

# the same summary on a copy of the buffer table in which one buffer names a stage that does not exist
test-hold-buffers:
	sed '2s/\t\(cts\|route\|eco\)\t/\tplace\t/' $(HOLD_DIR)/buffers.tsv > $(HOLD_DIR)/buffers_bad.tsv
	! cmp -s $(HOLD_DIR)/buffers.tsv $(HOLD_DIR)/buffers_bad.tsv
	if $(call HOLD_SUMMARY,$(HOLD_DIR)/buffers_bad.tsv) > $(HOLD_DIR)/bad.log 2>&1; \
	  then echo "the hold summary passed a buffer of an unknown stage"; exit 1; fi
	grep -q "unknown stage place" $(HOLD_DIR)/bad.log
	@echo "the hold summary fails on a buffer of an unknown stage, as it must"

# any target for the derivative: make signoff-m4, make views-m4, make place-m4; for the
# derivative's metal-only change: make signoff-eco, make views-eco; for the speed grade: make signoff-1ghz
%-m4: FORCE
	$(MAKE) --no-print-directory LEVEL=nunki_clv_m4 $*

%-eco: FORCE
	$(MAKE) --no-print-directory LEVEL=nunki_clv_m4_eco $*

%-1ghz: FORCE
	$(MAKE) --no-print-directory LEVEL=nunki_clv_m4_1ghz $*

# layout pictures: the placed cells by unit (the unit map below), and the routed design
doc/layout$(PICTURE_SUFFIX).png: $(FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ \
	  openroad -exit flow/image.tcl > $(BUILD)/final/image.log 2>&1 || { tail -20 $(BUILD)/final/image.log; exit 1; }

image: doc/layout_placed$(PICTURE_SUFFIX).png doc/layout$(PICTURE_SUFFIX).png

# the grade's hold buffers beside those of release 1.4, for LEVEL=nunki_clv_m4_1ghz (make hold-map-1ghz)
HOLD_MAP_BEFORE ?=

doc/hold_buffers_m4_1ghz.png: $(FINAL_DEF) scripts/hold_map.py
	@test -n "$(HOLD_MAP_BEFORE)" || { echo "give HOLD_MAP_BEFORE, the final DEF of release 1.4's grade, built from its commit"; exit 1; }
	$(PYTHON) scripts/hold_map.py --before $(HOLD_MAP_BEFORE) --after $(FINAL_DEF) --settings $(SETTINGS) \
	  --labels "release 1.4" "release 1.5" --png $@

.PHONY: hold-map
hold-map: doc/hold_buffers_m4_1ghz.png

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
