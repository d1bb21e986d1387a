# hand-off views for the top level, written from the signed-off database, and their read-back checks

VIEWS_DB ?= $(BUILD)/eco/eco.odb
VIEWS_FINAL ?= $(BUILD)/final
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
VIEWS_SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics
VIEWS_THREADS := 4
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_LOGS := $(VIEWS_DIR)/logs

VIEWS_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_LIBERTY := $(VIEWS_DIR)/$(TOP)_SS.lib $(VIEWS_DIR)/$(TOP)_FF.lib
VIEWS_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEWS_POWER_NETLIST := $(VIEWS_DIR)/$(TOP)_pwr.v
VIEWS_SPEF := $(VIEWS_DIR)/$(TOP)_SS.spef $(VIEWS_DIR)/$(TOP)_TT.spef $(VIEWS_DIR)/$(TOP)_FF.spef
VIEWS_SDC := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEWS_ALL := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_NETLIST) $(VIEWS_POWER_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_SCRIPTS = $(FLOW_COMMON)

.PHONY: views views-check test-views-check

views: $(VIEWS_ALL)

# the database and the final files are named, not made: a view never reruns a stage of the flow.
# Their hashes stand in for them, so that new dates alone rebuild nothing.
$(VIEWS_DIR)/database.sha: FORCE
	$(call hash_inputs,$@,$(VIEWS_DB) $(VIEWS_FINAL)/$(TOP).def $(VIEWS_FINAL)/$(TOP).v $(VIEWS_FINAL)/$(TOP).gds)

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)

$(VIEWS_LOGS):
	mkdir -p $@

# the GDS that sign-off read, fill included
$(VIEWS_GDS): $(VIEWS_DIR)/database.sha
	cp $(VIEWS_FINAL)/$(TOP).gds $@

$(VIEWS_LEF): $(VIEWS_DIR)/database.sha flow/views_lef.tcl $(VIEWS_SCRIPTS) | $(VIEWS_LOGS)
	$(VIEWS_ENV) $(call run_layout,flow/views_lef.tcl,$(VIEWS_LOGS)/lef.log)

$(VIEWS_NETLIST) $(VIEWS_POWER_NETLIST) &: $(VIEWS_DIR)/database.sha flow/views_netlist.tcl $(VIEWS_SCRIPTS) | $(VIEWS_LOGS)
	$(VIEWS_ENV) $(call run_layout,flow/views_netlist.tcl,$(VIEWS_LOGS)/netlist.log)

$(VIEWS_SPEF) &: $(VIEWS_DIR)/database.sha flow/views_spef.tcl $(VIEWS_SCRIPTS) | $(VIEWS_LOGS)
	$(VIEWS_ENV) $(call run_layout,flow/views_spef.tcl,$(VIEWS_LOGS)/spef.log)

# one SDC a mode and corner, each in a session of its own, from the level's own constraints and the
# routed clock tree; $(1) is the mode, $(2) the corner
# on the parasitics of the sign-off run, so that each picks the reference registers that sign-off picked
define views_sdc
VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC_SPEF=$(VIEWS_SIGNOFF_SPEF)/$(2).spef $(VIEWS_ENV) \
  $(call run_layout,flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_$(1)_$(2).log,$(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)))
endef

$(VIEWS_DIR)/$(TOP)_func_%.sdc: $(FUNC_SDC) $(VIEWS_SIGNOFF_SPEF)/%.spef flow/views_sdc.tcl $(VIEWS_SCRIPTS) | $(VIEWS_LOGS)
	$(call views_sdc,func,$*)

$(VIEWS_DIR)/$(TOP)_shift_%.sdc: $(SHIFT_SDC) $(VIEWS_SIGNOFF_SPEF)/%.spef flow/views_sdc.tcl $(VIEWS_SCRIPTS) | $(VIEWS_LOGS)
	$(call views_sdc,shift,$*)

# one timing model a corner, each in a session of its own, in the functional mode at that corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_func_%.sdc $(VIEWS_DIR)/$(TOP)_%.spef flow/views_liberty.tcl $(VIEWS_SCRIPTS) | $(VIEWS_LOGS)
	VIEWS_CORNER=$* $(VIEWS_ENV) $(call run_layout,flow/views_liberty.tcl,$(VIEWS_LOGS)/liberty_$*.log,$<)

# read-back checks, each of which fails on a difference
VIEWS_OPENROAD := openroad -exit -threads $(VIEWS_THREADS)

# $(1) is the abstract, $(2) the report
define views_check_lef
CHECK_LEF=$(1) CHECK_DEF=$(VIEWS_FINAL)/$(TOP).def REPORT=$(2) $(VIEWS_OPENROAD) scripts/views_check_lef.tcl > $(2:.rpt=.log) 2>&1
endef

# $(1) is the netlist, $(2) the report
define views_check_netlist
$(PYTHON) scripts/views_check_netlist.py --signed $(VIEWS_FINAL)/$(TOP).v --netlist $(1) --power $(VIEWS_POWER_NETLIST) \
  --report $(2) > $(2:.rpt=.log) 2>&1
endef

# $(1) is the mode, $(2) the corner, $(3) the constraints, $(4) the report
define views_check_sdc
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(VIEWS_NETLIST) CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef CHECK_SDC=$(3) \
  SIGNOFF_SPEF=$(VIEWS_SIGNOFF_SPEF)/$(2).spef SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) SIGNED_DEF=$(VIEWS_FINAL)/$(TOP).def \
  REPORT=$(4) $(VIEWS_OPENROAD) scripts/views_check_sdc.tcl > $(4:.rpt=.log) 2>&1
endef

# the block side at corner $(1), into the folder $(2): timed by the layout tool, which wrote the
# model, and by OpenSTA into $(2)/sta, whose figures are shown beside it
define views_check_block
@mkdir -p $(2)/sta
CHECK_SIDE=block CHECK_CORNER=$(1) WORK=$(2) CHECK_NETLIST=$(VIEWS_NETLIST) CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef \
  CHECK_SDC=$(VIEWS_DIR)/$(TOP)_func_$(1).sdc $(LAYOUT) scripts/views_check_liberty.tcl > $(2)/block.log 2>&1 || \
  { tail -20 $(2)/block.log; exit 1; }
CHECK_SIDE=block CHECK_CORNER=$(1) WORK=$(2)/sta CHECK_NETLIST=$(VIEWS_NETLIST) CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef \
  CHECK_SDC=$(VIEWS_DIR)/$(TOP)_func_$(1).sdc $(VIEWS_OPENROAD) scripts/views_check_liberty.tcl > $(2)/sta/block.log 2>&1 || \
  { tail -20 $(2)/sta/block.log; exit 1; }
endef

# the model $(2) at corner $(1) against the block side in $(3); $(4) is the report
define views_check_model
CHECK_SIDE=model CHECK_CORNER=$(1) WORK=$(3) CHECK_NETLIST=$(VIEWS_NETLIST) CHECK_LEF=$(VIEWS_LEF) CHECK_LIB=$(2) \
  REPORT=$(4) $(VIEWS_OPENROAD) scripts/views_check_liberty.tcl > $(4:.rpt=.log) 2>&1
endef

$(VIEWS_CHECK)/lef.rpt: $(VIEWS_LEF) $(VIEWS_DIR)/database.sha scripts/views_check_lef.tcl
	@mkdir -p $(dir $@)
	$(call views_check_lef,$<,$@) || { tail -20 $(@:.rpt=.log); exit 1; }

$(VIEWS_CHECK)/netlist.rpt: $(VIEWS_NETLIST) $(VIEWS_POWER_NETLIST) scripts/views_check_netlist.py
	@mkdir -p $(dir $@)
	$(call views_check_netlist,$<,$@) || { tail -20 $(@:.rpt=.log); exit 1; }

# sdc_MODE_CORNER.rpt, each on the constraints written for its mode and corner
$(VIEWS_CHECK)/sdc_%.rpt: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_SPEF) $(VIEWS_NETLIST) scripts/views_check_sdc.tcl
	@mkdir -p $(dir $@)
	$(call views_check_sdc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<,$@) || \
	  { tail -20 $(@:.rpt=.log); exit 1; }

$(VIEWS_CHECK)/liberty_%.rpt: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_LEF) $(VIEWS_DIR)/$(TOP)_func_%.sdc $(VIEWS_SPEF) $(VIEWS_NETLIST) scripts/views_check_liberty.tcl
	$(call views_check_block,$*,$(VIEWS_CHECK)/liberty_$*)
	$(call views_check_model,$*,$<,$(VIEWS_CHECK)/liberty_$*,$@) || { tail -20 $(@:.rpt=.log); exit 1; }

VIEWS_SDC_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS_CHECK)/sdc_$(mode)_$(corner).rpt))
VIEWS_REPORTS := $(VIEWS_CHECK)/lef.rpt $(VIEWS_CHECK)/netlist.rpt $(VIEWS_SDC_REPORTS) \
	$(VIEWS_CHECK)/liberty_SS.rpt $(VIEWS_CHECK)/liberty_FF.rpt

# A metal-only change leaves the abstract as the base level's, and a drop-in speed grade must have the
# same outline and pins. The writer lists the pins in the order of the database, which reading the DEF
# back changes, so pins compare by name; a copy with one supply strap 1 nm longer and a copy with the
# first signal pin moved by one pin pitch must fail.
ifneq ($(ECO_BASE)$(DROPIN_BASE),)
VIEWS_BASE_LEF := $(or $(ECO_BASE),$(DROPIN_BASE))/views/$(TOP).lef

$(VIEWS_BASE_LEF): FORCE
	$(MAKE) --no-print-directory LEVEL=nunki_clv_m4 $@

$(VIEWS_CHECK)/lef_base.rpt: $(VIEWS_LEF) $(VIEWS_BASE_LEF) scripts/compare_lef.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/compare_lef.py $(VIEWS_LEF) $(VIEWS_BASE_LEF) > $@.new || { cat $@.new; exit 1; }
	perl -pe 's/^(\s*RECT\s+\S+\s+\S+\s+\S+\s+)(\S+)/$$1 . ($$2 + 0.001)/e if /^\s*RECT / && !$$done++' $(VIEWS_LEF) > $(VIEWS_CHECK)/lef_faulty.lef
	if $(PYTHON) scripts/compare_lef.py $(VIEWS_CHECK)/lef_faulty.lef $(VIEWS_BASE_LEF) > $(VIEWS_CHECK)/lef_faulty.log; then \
	  echo "the LEF comparison passed a strap 1 nm longer"; exit 1; fi
	perl -pe '$$pin = 1 if /^\s*USE SIGNAL ;/; if ($$pin && !$$done && s/^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)/$$1 . ($$2 + 0.192) . $$3 . ($$4 + 0.192)/e) { $$done = 1 }' \
	  $(VIEWS_LEF) > $(VIEWS_CHECK)/lef_moved.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_CHECK)/lef_moved.lef
	if $(PYTHON) scripts/compare_lef.py $(VIEWS_CHECK)/lef_moved.lef $(VIEWS_BASE_LEF) > $(VIEWS_CHECK)/lef_moved.log; then \
	  echo "the LEF comparison passed a pin moved by one pitch"; exit 1; fi
	grep -q "^FAIL pin .* differs" $(VIEWS_CHECK)/lef_moved.log
	{ cat $@.new; echo "against $(VIEWS_BASE_LEF); a copy with one strap 1 nm longer and a copy with $$(sed -n 's/^FAIL pin \(.*\) differs/\1/p' $(VIEWS_CHECK)/lef_moved.log) moved by 0.192 um fail"; } > $@
	rm $@.new

# the drop-in check of a speed grade, among its own checks
.PHONY: check-dropin
check-dropin: $(VIEWS_CHECK)/lef_base.rpt
	@cat $<

VIEWS_REPORTS += $(VIEWS_CHECK)/lef_base.rpt
endif

views-check: $(VIEWS_REPORTS) views-equivalence
	@{ echo "LEF"; cat $(VIEWS_CHECK)/lef.rpt $(filter %/lef_base.rpt,$(VIEWS_REPORTS)); echo; \
	  echo "netlist"; cat $(VIEWS_CHECK)/netlist.rpt; echo; \
	  echo "SDC: worst slack in ps in each mode and corner, from the sign-off report, on sign-off's parasitics and on the written ones"; \
	  printf '%-6s %-3s %-13s %9s %9s %7s  %-4s %9s %7s\n' mode "" figure report timed diff "" written diff; \
	  cat $(VIEWS_SDC_REPORTS); echo; \
	  echo "Liberty: port slack in ps at each corner, routed block (layout tool) against the model in a wrapper (OpenSTA), and the block in OpenSTA"; \
	  printf '%-3s %-14s %-5s %9s %9s %7s  %-4s %9s %7s\n' "" port check block model diff "" OpenSTA diff; \
	  cat $(VIEWS_CHECK)/liberty_SS.rpt $(VIEWS_CHECK)/liberty_FF.rpt; } | tee $(VIEWS_CHECK)/summary.rpt
	@echo "views-check PASS"

# each check once on a faulty input, on which it must fail: a LEF with one pin moved by five rows,
# a netlist with one gate of the opposite function, constraints whose port delays lost their
# reference pins, and the fast model timed as the slow one
VIEWS_FAULTY := $(VIEWS_CHECK)/faulty

test-views-check: $(VIEWS_REPORTS) test-views-equivalence
	@mkdir -p $(VIEWS_FAULTY)
	perl -pe 'if (/PIN link_tdata\[0\]$$/ .. /END link_tdata\[0\]$$/) { s/RECT\s+(\S+) (\S+) (\S+) (\S+) ;/sprintf("RECT  %s %.3f %s %.3f ;", $$1, $$2 + 1.08, $$3, $$4 + 1.08)/e }' \
	  $(VIEWS_LEF) > $(VIEWS_FAULTY)/moved.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_FAULTY)/moved.lef
	if $(call views_check_lef,$(VIEWS_FAULTY)/moved.lef,$(VIEWS_FAULTY)/lef.rpt); then echo "the LEF check passed a moved pin"; exit 1; fi
	grep '^FAIL' $(VIEWS_FAULTY)/lef.rpt
	grep -q '^FAIL pin link_tdata\[0\]: ' $(VIEWS_FAULTY)/lef.rpt
	$(PYTHON) tb/scan/netlist.py flip --netlist $(VIEWS_NETLIST) --port ahb_hresp --output $(VIEWS_FAULTY)/flipped.v
	if $(call views_check_netlist,$(VIEWS_FAULTY)/flipped.v,$(VIEWS_FAULTY)/netlist.rpt); then echo "the netlist check passed a changed gate"; exit 1; fi
	grep '^FAIL' $(VIEWS_FAULTY)/netlist.rpt
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/$(TOP)_func_SS.sdc > $(VIEWS_FAULTY)/func_SS.sdc
	! grep -q -- '-reference_pin \[' $(VIEWS_FAULTY)/func_SS.sdc
	if $(call views_check_sdc,func,SS,$(VIEWS_FAULTY)/func_SS.sdc,$(VIEWS_FAULTY)/sdc_func_SS.rpt); then \
	  echo "the SDC check passed constraints without reference pins"; exit 1; fi
	cat $(VIEWS_FAULTY)/sdc_func_SS.rpt
	grep -q 'FAIL' $(VIEWS_FAULTY)/sdc_func_SS.rpt
	if $(call views_check_model,SS,$(VIEWS_DIR)/$(TOP)_FF.lib,$(VIEWS_CHECK)/liberty_SS,$(VIEWS_FAULTY)/liberty_SS.rpt); then \
	  echo "the Liberty check passed the fast model at the slow corner"; exit 1; fi
	cat $(VIEWS_FAULTY)/liberty_SS.rpt
	grep -q 'FAIL' $(VIEWS_FAULTY)/liberty_SS.rpt
	@echo "test-views-check PASS: each check fails on its faulty input"

include tools/views.mk
