# equivalence of the written netlists with the signed-off one, for the read-back of the hand-off views
# (views.mk); the libraries are those of tools/verify.mk

VIEWS_EQUIVALENCE := $(VIEWS_CHECK)/equivalence
VIEWS_FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
	FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R
VIEWS_EMPTY :=
VIEWS_COMMA := ,
VIEWS_FILL_LIST := $(subst $(VIEWS_EMPTY) $(VIEWS_EMPTY),$(VIEWS_COMMA) ,$(strip $(foreach cell,$(VIEWS_FILL_CELLS),'$(cell)')))
VIEWS_SUPPLY_JOB := echo "supply_pins: {VDD: 1, VSS: 0}"; echo "ignored_cells: [$(VIEWS_FILL_LIST)]";

.PHONY: views-equivalence test-views-equivalence

# register by register, the SRAMs compared at their pins; in the copy with supply connections the
# supply pins are tied and the fill and tap cells, which have no function, are dropped.
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. $(1) is the folder, $(2) the netlist, $(3) more lines of the job.
define views_eqcheck
[ -n "$(VERIFY_LIBRARY_LIST)" ] || { echo "no libraries for eqcheck: tools/verify.mk is missing"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/in
cp $(VIEWS_FINAL)/$(TOP).v $(1)/in/signed.v
cp $(2) $(1)/in/net.v
@{ echo "input_paths: ['in/signed.v', 'in/net.v']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(VERIFY_LIBRARY_LIST)]"; \
  echo "registers: paired"; \
  echo "clock: ['core_clk', 'fabric_clk']"; \
  echo "control_rule: off"; \
  $(3) \
  echo "threads: $(VIEWS_THREADS)"; \
  echo "budget_wall_s: 600"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; }
endef

# $(1) is the folder; passes on exit 0 with the verdict EQUIVALENT alone
define views_eqcheck_verdict
@echo "$(notdir $(1)): $$(grep -h 'Verdict' $(1)/run.log | sed 's/.*\] //')"
@[ "$$(cat $(1)/exit)" = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(1)/run.log
endef

views-equivalence: $(VIEWS_NETLIST) $(VIEWS_POWER_NETLIST) $(VIEWS_DIR)/database.sha
	$(call views_eqcheck,$(VIEWS_EQUIVALENCE)/netlist,$(VIEWS_NETLIST))
	$(call views_eqcheck,$(VIEWS_EQUIVALENCE)/power,$(VIEWS_POWER_NETLIST),$(VIEWS_SUPPLY_JOB))
	$(call views_eqcheck_verdict,$(VIEWS_EQUIVALENCE)/netlist) || { echo "views-equivalence FAIL: see $(VIEWS_EQUIVALENCE)/netlist/run.log"; exit 1; }
	$(call views_eqcheck_verdict,$(VIEWS_EQUIVALENCE)/power) || { echo "views-equivalence FAIL: see $(VIEWS_EQUIVALENCE)/power/run.log"; exit 1; }
	@echo "views-equivalence PASS"

# the netlist with one gate of the opposite function
test-views-equivalence: $(VIEWS_NETLIST) $(VIEWS_DIR)/database.sha
	@mkdir -p $(VIEWS_EQUIVALENCE)
	$(PYTHON) tb/scan/netlist.py flip --netlist $(VIEWS_NETLIST) --port ahb_hresp --output $(VIEWS_EQUIVALENCE)/flipped.v
	$(call views_eqcheck,$(VIEWS_EQUIVALENCE)/faulty,$(VIEWS_EQUIVALENCE)/flipped.v)
	@echo "faulty: $$(grep -h 'Verdict' $(VIEWS_EQUIVALENCE)/faulty/run.log | sed 's/.*\] //')"
	@[ "$$(cat $(VIEWS_EQUIVALENCE)/faulty/exit)" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(VIEWS_EQUIVALENCE)/faulty/run.log || \
	  { echo "test-views-equivalence FAIL: the changed netlist was not found different"; exit 1; }
	@echo "test-views-equivalence PASS: the check fails on the changed netlist"
