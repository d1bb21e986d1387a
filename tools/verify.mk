# the project's own checks of the placed design, each with a test target that runs it on a faulty copy
# and passes when it fails there

VERIFY := $(BUILD)/verify
VERIFY_THREADS := 4
VERIFY_NETLIST ?= $(VERIFY)/netlist/$(if $(VERIFY_FINAL),final,placed).v
VERIFY_PLACE_LOG ?= $(BUILD)/place/place.log
VERIFY_SCAN_REPORT ?= $(BUILD)/scan/scan.rpt
VERIFY_STAGES ?= $(BUILD)/synth/stages
VERIFY_LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
VERIFY_LIBRARIES := $(foreach vt,R L SL,\
	$(VERIFY_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(VERIFY_LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(VERIFY_LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(VERIFY_LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(VERIFY_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(VERIFY_LIBRARY_DIR)/fakeram_256x64.lib $(VERIFY_LIBRARY_DIR)/fakeram7_128x64.lib
VERIFY_EMPTY :=
VERIFY_SPACE := $(VERIFY_EMPTY) $(VERIFY_EMPTY)
VERIFY_COMMA := ,
VERIFY_LIBRARY_LIST := $(subst $(VERIFY_SPACE),$(VERIFY_COMMA)$(VERIFY_SPACE),$(strip $(foreach lib,$(VERIFY_LIBRARIES),'$(lib)')))
VERIFY_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
VERIFY_SIM := poppy sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) --seed 1
VERIFY_NETLIST_SCRIPT := $(PYTHON) tb/scan/netlist.py

.PHONY: equivalence eqcheck test-eqcheck scan-sim test-scan-sim test-scan-trace reset-sim test-reset-sim verify test-verify

verify: eqcheck scan-sim reset-sim

# the tool-neutral name that the rest of the project calls
equivalence: eqcheck
test-verify: test-eqcheck test-scan-sim test-scan-trace test-reset-sim

# placed netlist; a level with a metal-only change writes its final netlist with the change instead,
# and a level with VERIFY_FINAL checks its final netlist without the fill cells, which have no model
ifdef VERIFY_FINAL
$(VERIFY_NETLIST): $(BUILD)/final/$(TOP).def
	@mkdir -p $(dir $@)
	grep -v -E '^ *FILLER(xp5)?_ASAP7_75t_(R|L|SL) [A-Za-z0-9_]+ \(\);$$' $(BUILD)/final/$(TOP).v > $@
	! grep -q -m 1 FILLER $@ || { echo "fill cells left in $@"; exit 1; }
else ifndef ECO_BASE
$(VERIFY_NETLIST): $(BUILD)/place/placed.odb flow/netlist.tcl
	@mkdir -p $(dir $@)
	BUILD_DIR=$(BUILD) NETLIST_FILE=$@ $(LAYOUT) flow/netlist.tcl > $(VERIFY)/netlist/netlist.log 2>&1 || \
	  { tail -20 $(VERIFY)/netlist/netlist.log; exit 1; }
else
$(VERIFY_NETLIST): $(BUILD)/final/$(TOP).def
	@test -f $@ || { echo "no netlist $@ after the change"; exit 1; }
endif

# A level with a metal-only change keeps the spare names of the flops that it connected, which no stage of
# synthesis gives, so the check reads a copy of the netlist in which they take the names of their registers in
# the patched synthesis. The map comes from the list of used spares, and each mapped flop's D cone is held to its
# register's, by simulation and a SAT proof, before the copy is written.
ifdef ECO_BASE
VERIFY_KEYPOINTS := $(VERIFY)/keypoints
VERIFY_KEYPOINT_SCRIPT := $(PYTHON) scripts/eco_keypoints.py
VERIFY_KEYPOINT_INPUTS = --netlist $(VERIFY_NETLIST) --synth $(SYNTH_NETLIST) --top $(TOP) $(addprefix --lib ,$(VERIFY_LIBRARIES))
VERIFY_EQUIVALENCE_NETLIST := $(VERIFY_KEYPOINTS)/renamed.v

$(VERIFY_KEYPOINTS)/map.txt: $(SPARES_USED) $(VERIFY_NETLIST) $(SYNTH_NETLIST) scripts/eco_keypoints.py
	@mkdir -p $(dir $@)
	$(VERIFY_KEYPOINT_SCRIPT) map --used $(SPARES_USED) $(VERIFY_KEYPOINT_INPUTS) --output $@

$(VERIFY_KEYPOINTS)/cones.rpt: $(VERIFY_KEYPOINTS)/map.txt
	$(VERIFY_KEYPOINT_SCRIPT) cones --map $< $(VERIFY_KEYPOINT_INPUTS) --report $@ > $(VERIFY_KEYPOINTS)/cones.log || \
	  { cat $(VERIFY_KEYPOINTS)/cones.log; exit 1; }
	@grep -e '^PASS' -e '^CONES' $@

$(VERIFY_EQUIVALENCE_NETLIST): $(VERIFY_KEYPOINTS)/cones.rpt
	$(VERIFY_KEYPOINT_SCRIPT) rename --map $(VERIFY_KEYPOINTS)/map.txt --netlist $(VERIFY_NETLIST) --output $@

# the cone check on the map with its registers handed on by one line, which swaps a map of two
.PHONY: test-keypoints
test-keypoints: $(VERIFY_KEYPOINTS)/map.txt
	awk '!/^#/ && NF {spare[++count] = $$1; register[count] = $$2} \
	  END {if (count < 2) exit 1; for (line = 1; line <= count; line++) print spare[line], register[line % count + 1]}' \
	  $< > $(VERIFY_KEYPOINTS)/map_swapped.txt
	if $(VERIFY_KEYPOINT_SCRIPT) cones --map $(VERIFY_KEYPOINTS)/map_swapped.txt $(VERIFY_KEYPOINT_INPUTS) \
	  --report $(VERIFY_KEYPOINTS)/cones_swapped.rpt > $(VERIFY_KEYPOINTS)/cones_swapped.log; then \
	  echo "test-keypoints FAIL: the cone check passed a swapped map"; exit 1; fi
	@grep '^FAIL' $(VERIFY_KEYPOINTS)/cones_swapped.log
	@[ "$$(grep -c '^FAIL cone of .* is not the next state of ' $(VERIFY_KEYPOINTS)/cones_swapped.log)" = \
	  "$$(grep -c . $(VERIFY_KEYPOINTS)/map_swapped.txt)" ] && grep -q '^CONES FAIL 0 of ' $(VERIFY_KEYPOINTS)/cones_swapped.log || \
	  { echo "test-keypoints FAIL: not every swapped flop was found wrong"; exit 1; }
	@echo "test-keypoints PASS: the cone check fails on the swapped map"

test-verify: test-keypoints
endif
VERIFY_EQUIVALENCE_NETLIST ?= $(VERIFY_NETLIST)

# equivalence: the reference without scan_out, the netlist without it too, and the stages of synthesis.
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
# $(1) is the folder, $(2) the netlist, $(3) the wall budget in seconds
define run_eqcheck
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(TOP) -G NUM_MULT=$(NUM_MULT) $(addprefix --lib ,$(VERIFY_LIBRARIES)) --remove-port scan_out \
  --findings $(1)/in/findings.txt --threads $(VERIFY_THREADS) -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 || \
  { tail -20 $(1)/ref.log; exit 1; }
perl -0pe 's/,\s*scan_out\);/);/; s/^ output \[8:0\] scan_out;/ wire [8:0] scan_out;/m' $(2) > $(1)/in/net.v
grep -q '^ wire \[8:0\] scan_out;' $(1)/in/net.v || { echo "scan_out is still a port of $(1)/in/net.v"; exit 1; }
[ -f $(VERIFY_STAGES)/hints.lec ] || { echo "no stages of synthesis in $(VERIFY_STAGES)"; exit 1; }
cp -r $(VERIFY_STAGES) $(1)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(VERIFY_LIBRARY_LIST)]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'fabric_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(VERIFY_THREADS)"; \
  echo "budget_wall_s: $(3)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; }
endef

# golden_x is dont_care because the reference reads past the ends of arrays, which synthesis leaves free
eqcheck: $(VERIFY_EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(call run_eqcheck,$(VERIFY)/eqcheck,$(VERIFY_EQUIVALENCE_NETLIST),900)
	@grep -h 'Verdict' $(VERIFY)/eqcheck/run.log | sed 's/.*\] //'
	@[ "$$(cat $(VERIFY)/eqcheck/exit)" = 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(VERIFY)/eqcheck/run.log || \
	  { echo "eqcheck FAIL: exit $$(cat $(VERIFY)/eqcheck/exit), see $(VERIFY)/eqcheck/run.log"; exit 1; }
	@echo "eqcheck PASS"

# the gate in front of the output buffer of ahb_hresp gets the opposite function
test-eqcheck: $(VERIFY_EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(VERIFY_NETLIST_SCRIPT) flip --netlist $(VERIFY_EQUIVALENCE_NETLIST) --port ahb_hresp --output $(VERIFY)/eqcheck_faulty.v
	$(call run_eqcheck,$(VERIFY)/eqcheck_faulty,$(VERIFY)/eqcheck_faulty.v,480)
	@grep -h 'Verdict' $(VERIFY)/eqcheck_faulty/run.log | sed 's/.*\] //'
	@[ "$$(cat $(VERIFY)/eqcheck_faulty/exit)" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(VERIFY)/eqcheck_faulty/run.log || \
	  { echo "test-eqcheck FAIL: the faulty netlist was not found different"; exit 1; }
	@echo "test-eqcheck PASS: the check fails on the faulty netlist"

# cell models of the kit for every threshold voltage, as copies outside the repository
VERIFY_MODELS := $(VERIFY)/models/cells_R.v $(VERIFY)/models/cells_L.v $(VERIFY)/models/cells_SL.v \
	$(VERIFY)/models/empty.v tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv

$(VERIFY)/models/cells_R.v:
	@mkdir -p $(dir $@)
	cat $(addprefix $(VERIFY_CELL_MODELS)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v) > $@

$(VERIFY)/models/cells_L.v $(VERIFY)/models/cells_SL.v: $(VERIFY)/models/cells_%.v: $(VERIFY)/models/cells_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

$(VERIFY)/models/empty.v:
	@mkdir -p $(dir $@)
	cp $(VERIFY_CELL_MODELS)/empty.v $@

# scan: chains traced in the netlist and held to the stitching log and the scan report, then a shift
# through all nine chains at once
VERIFY_CHAINS := $(VERIFY)/scan/chains.txt
VERIFY_SCAN_TB := tb/scan/nunki_scan_tb.sv

# the spare flops (spare_*) are on no chain by design: the trace skips them and fails where one is
# stitched in, and every other scan flop has to be on exactly one chain
$(VERIFY_CHAINS): $(VERIFY_NETLIST) tb/scan/netlist.py
	@mkdir -p $(dir $@)
	$(VERIFY_NETLIST_SCRIPT) chains --netlist $(VERIFY_NETLIST) --log $(VERIFY_PLACE_LOG) \
	  --report $(VERIFY_SCAN_REPORT) --table $@ --order $(VERIFY)/scan/order.txt

# $(1) is the netlist, $(2) the log
define run_scan_sim
printf '%s\n' $(VERIFY_MODELS) $(1) $(VERIFY_SCAN_TB) > $(2:.log=.f)
[ -n "$(SHIFT_PERIOD_NS)" ] || { echo "no shift period from $(LEVEL_CONFIG)"; exit 1; }
$(VERIFY_SIM) -nospecify -f $(2:.log=.f) --top nunki_scan_tb +chains=$(VERIFY_CHAINS) +period_ns=$(SHIFT_PERIOD_NS) > $(2) 2>&1; \
  echo $$? > $(2).exit
endef

scan-sim: $(VERIFY_CHAINS) $(VERIFY_MODELS) $(VERIFY_SCAN_TB)
	$(call run_scan_sim,$(VERIFY_NETLIST),$(VERIFY)/scan/shift.log)
	@grep '^chain ' $(VERIFY)/scan/shift.log || true
	@[ "$$(cat $(VERIFY)/scan/shift.log.exit)" = 0 ] && [ "$$(tail -n 1 $(VERIFY)/scan/shift.log)" = "SCAN PASS" ] && \
	  ! grep -q 'SCAN FAIL' $(VERIFY)/scan/shift.log || \
	  { grep -m 10 -e 'SCAN FAIL' -e 'rror' $(VERIFY)/scan/shift.log; echo "scan-sim FAIL"; exit 1; }
	@echo "scan-sim PASS"

# two faulty copies: the scan inputs of flop 100 of chains 0 and 1 trade nets, and that of flop 100 of
# chain 8 is tied low
test-scan-sim: $(VERIFY_CHAINS) $(VERIFY_MODELS) $(VERIFY_SCAN_TB)
	$(VERIFY_NETLIST_SCRIPT) swap --netlist $(VERIFY_NETLIST) --order $(VERIFY)/scan/order.txt --chains 0 1 --index 100 \
	  --output $(VERIFY)/scan/swapped.v
	$(VERIFY_NETLIST_SCRIPT) cut --netlist $(VERIFY_NETLIST) --order $(VERIFY)/scan/order.txt --chain 8 --index 100 \
	  --output $(VERIFY)/scan/cut.v
	$(call run_scan_sim,$(VERIFY)/scan/swapped.v,$(VERIFY)/scan/swapped.log)
	$(call run_scan_sim,$(VERIFY)/scan/cut.v,$(VERIFY)/scan/cut.log)
	@for run in swapped cut; do \
	  log=$(VERIFY)/scan/$$run.log; \
	  grep -m 3 'SCAN FAIL' $$log; \
	  if [ "$$(cat $$log.exit)" = 0 ] || ! grep -q 'SCAN FAIL chain' $$log; then \
	    echo "test-scan-sim FAIL: the check passed on the $$run netlist"; exit 1; \
	  fi; \
	done
	@echo "test-scan-sim PASS: the check fails on both faulty netlists"

# the trace on three faulty copies: a spare flop stitched into chain 0 in front of its flop 100, the
# scan input of a spare flop on the scan input net of that flop, and flop 100 of chain 8 bypassed
# $(1) is the fault, $(2) the chain, $(3) the failure that the trace has to print
define scan_trace_fault
$(VERIFY_NETLIST_SCRIPT) $(1) --netlist $(VERIFY_NETLIST) --order $(VERIFY)/scan/order.txt --chain $(2) --index 100 \
  --output $(VERIFY)/scan/trace_$(1).v
if $(VERIFY_NETLIST_SCRIPT) chains --netlist $(VERIFY)/scan/trace_$(1).v --log $(VERIFY_PLACE_LOG) \
  --report $(VERIFY_SCAN_REPORT) --table $(VERIFY)/scan/trace_$(1).txt --order $(VERIFY)/scan/trace_$(1)_order.txt \
  > $(VERIFY)/scan/trace_$(1).log 2>&1; then echo "test-scan-trace FAIL: the trace passed the $(1) netlist"; exit 1; fi
@cat $(VERIFY)/scan/trace_$(1).log
@grep -q '^CHAINS FAIL $(3)' $(VERIFY)/scan/trace_$(1).log || \
  { echo "test-scan-trace FAIL: no '$(3)' in $(VERIFY)/scan/trace_$(1).log"; exit 1; }
endef

test-scan-trace: $(VERIFY_CHAINS)
	$(call scan_trace_fault,stitch,0,chain 0 passes spare flop spare_)
	$(call scan_trace_fault,tap,0,spare flop spare_[^ ]* pin SI is on .* of chain 0$$)
	$(call scan_trace_fault,bypass,8,1 scan flops on no chain)
	@! grep -q 'spare flop' $(VERIFY)/scan/trace_bypass.log || \
	  { echo "test-scan-trace FAIL: the bypassed netlist is reported for a spare"; exit 1; }
	@echo "test-scan-trace PASS: the trace fails on all three faulty netlists"

# reset: both resets low for the minimum length from an unknown state, on the RTL and on the placed netlist
VERIFY_RESET_TB := tb/reset/nunki_reset_tb.sv
VERIFY_RTL_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

# $(1) is the list of design files, $(2) the log, $(3) more options
define run_reset_sim
@mkdir -p $(dir $(2))
printf '%s\n' $(1) $(VERIFY_RESET_TB) > $(2:.log=.f)
[ -n "$(LEVEL_PERIOD_NS)" ] || { echo "no core period from $(LEVEL_CONFIG)"; exit 1; }
$(VERIFY_SIM) $(3) -f $(2:.log=.f) --top nunki_reset_tb +period_ns=$(LEVEL_PERIOD_NS) > $(2) 2>&1; echo $$? > $(2).exit
endef

define reset_verdict
[ "$$(cat $(1).exit)" = 0 ] && [ "$$(tail -n 1 $(1))" = "RESET PASS" ] && ! grep -q 'RESET FAIL' $(1)
endef

reset-sim: $(VERIFY_NETLIST) $(VERIFY_MODELS) $(VERIFY_RESET_TB) $(VERIFY_RTL_MODELS)
	$(call run_reset_sim,$(RTL) $(VERIFY_RTL_MODELS),$(VERIFY)/reset/rtl.log)
	$(call run_reset_sim,$(VERIFY_MODELS) $(VERIFY_NETLIST),$(VERIFY)/reset/netlist.log,-nospecify)
	@failed=0; \
	for run in rtl netlist; do \
	  log=$(VERIFY)/reset/$$run.log; \
	  if $(call reset_verdict,$$log); then \
	    echo "$$run: $$(tail -n 2 $$log | head -n 1)"; \
	  else \
	    echo "$$run: FAIL"; grep -m 8 -e "RESET FAIL" -e "rror" $$log; failed=1; \
	  fi; \
	done; \
	[ $$failed = 0 ] || { echo "reset-sim FAIL"; exit 1; }
	@echo "reset-sim PASS"

# two faulty copies of the RTL. In the first, the clock gate of the output stream opens without the reset.
# Its RTL run passes, since an unknown gated clock counts as a rising edge there, so the copy is also
# synthesized and run as gates, whose flops stay unknown at such an edge. In the second, COEFF has no reset.
VERIFY_SOURCE_RTL := $(RTL)
VERIFY_FAULTY := $(VERIFY)/reset/faulty
VERIFY_FAULTY_RTL = $(patsubst rtl/%,$(VERIFY_FAULTY)/$(1)/%,$(VERIFY_SOURCE_RTL))

$(VERIFY_FAULTY)/gate_enable/nunki_outstream.sv: $(VERIFY_SOURCE_RTL)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(VERIFY_SOURCE_RTL) $(dir $@)
	sed -i 's/assign enable = rst | job_start | obuf_rreq/assign enable = job_start | obuf_rreq/' $@
	grep -q 'assign enable = job_start | obuf_rreq' $@

$(VERIFY_FAULTY)/coeff_reset/nunki_regs.sv: $(VERIFY_SOURCE_RTL)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(VERIFY_SOURCE_RTL) $(dir $@)
	sed -i "/^      coeff <= '0;$$/d" $@
	! grep -q "coeff <= '0;" $@

$(VERIFY_FAULTY)/gates/$(TOP).v: RTL := $(call VERIFY_FAULTY_RTL,gate_enable)
$(VERIFY_FAULTY)/gates/$(TOP).v: THREADS := $(VERIFY_THREADS)
$(VERIFY_FAULTY)/gates/$(TOP).v: $(VERIFY_FAULTY)/gate_enable/nunki_outstream.sv tools/synth.tcl tools/tools.mk $(FUNC_SDC)
	@mkdir -p $(dir $@)
	$(call run_synthesis,$@,$(dir $@)synth.log)
	rm -rf $(dir $@)stages

# $(1) is the log, $(2) the pattern that the run has to show
define faulty_verdict
@echo "$(notdir $(1)): $$(grep -h 'unknown at' $(1) | sed 's/RESET FAIL //' | paste -s -d ';' -)"
@if $(call reset_verdict,$(1)) || ! grep -q '$(2)' $(1); then \
  echo "test-reset-sim FAIL: no '$(2)' in $(1)"; exit 1; \
fi
endef

test-reset-sim: $(VERIFY_FAULTY)/gate_enable/nunki_outstream.sv $(VERIFY_FAULTY)/gates/$(TOP).v \
		$(VERIFY_FAULTY)/coeff_reset/nunki_regs.sv $(VERIFY_MODELS) $(VERIFY_RESET_TB) $(VERIFY_RTL_MODELS)
	$(call run_reset_sim,$(call VERIFY_FAULTY_RTL,gate_enable) $(VERIFY_RTL_MODELS),$(VERIFY_FAULTY)/gate_enable_rtl.log)
	$(call run_reset_sim,$(VERIFY_MODELS) $(VERIFY_FAULTY)/gates/$(TOP).v,$(VERIFY_FAULTY)/gate_enable_gates.log,-nospecify)
	$(call run_reset_sim,$(call VERIFY_FAULTY_RTL,coeff_reset) $(VERIFY_RTL_MODELS),$(VERIFY_FAULTY)/coeff_reset_rtl.log)
	@echo "gate_enable_rtl.log: $$(grep -h 'unknown at' $(VERIFY_FAULTY)/gate_enable_rtl.log | sed 's/RESET FAIL //' | paste -s -d ';' -)"
	$(call faulty_verdict,$(VERIFY_FAULTY)/gate_enable_gates.log,RESET FAIL inv_tvalid unknown)
	$(call faulty_verdict,$(VERIFY_FAULTY)/coeff_reset_rtl.log,RESET FAIL ahb_hrdata unknown)
	@echo "test-reset-sim PASS: the check fails on both faulty copies"
