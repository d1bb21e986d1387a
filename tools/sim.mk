# the runs of tb/runs.txt in Poppy, from unknown values: make -f tools/sim.mk sim-bench (or sim-bench-run-N)
# a random start instead: SIM_START_FLAGS="--two-state=random:3 --two-state-module nunki_clv"

SIM_DIR ?= build/bench/poppy
SIM_JOBS ?= 4
SIM_SEED ?= 7
# the level's core period, which sign-off passes the bench
SIM_LEVEL_CONFIG ?= $(or $(LEVEL_CONFIG),signoff/nunki_clv.toml)
SIM_PERIOD_NS ?= $(eval SIM_PERIOD_NS := $(shell $(or $(PYTHON),python3) scripts/level_clock.py $(SIM_LEVEL_CONFIG) func))$(SIM_PERIOD_NS)
SIM_RUNS := tb/runs.txt
SIM_RTL ?= rtl/nunki_pkg.sv $(filter-out rtl/nunki_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS ?= tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_TB := tb/nunki_link_source.sv tb/nunki_inv_sink.sv tb/nunki_ahb_master.sv tb/nunki_clv_tb.sv
SIM_FILES = $(SIM_RTL) $(SIM_MODELS) $(SIM_TB)
SIM_START_FLAGS ?=
SIM_COMMAND = poppy sim -f $(SIM_DIR)/files.f --top nunki_clv_tb --timescale 1ns/1ps --threads 1 \
	--seed $(SIM_SEED) $(SIM_START_FLAGS)

SIM_COUNT = $(shell grep -c . $(SIM_RUNS))
SIM_INDEXES = $(shell seq 1 $(SIM_COUNT))

.PHONY: sim-bench sim-bench-files $(addprefix sim-bench-run-,$(SIM_INDEXES))

sim-bench: sim-bench-files
	@$(MAKE) --no-print-directory -f tools/sim.mk -j $(SIM_JOBS) SIM_PERIOD_NS=$(SIM_PERIOD_NS) $(addprefix sim-bench-run-,$(SIM_INDEXES))
	@failed=0; \
	for index in $(SIM_INDEXES); do \
	  log=$(SIM_DIR)/logs/run$$index.log; \
	  args=$$(sed -n "$${index}p" $(SIM_RUNS)); \
	  if [ "$$(cat $$log.exit 2>/dev/null)" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '^ERROR' $$log; then \
	    echo "PASS $$args ($$(cat $$log.seconds) s)"; \
	  else \
	    echo "FAIL $$args: $$(grep -m 1 -e 'BENCH FAIL' -e '^ERROR' $$log || tail -n 1 $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

sim-bench-files:
	@for file in $(SIM_FILES); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(SIM_DIR)/logs
	@printf '%s\n' $(SIM_FILES) > $(SIM_DIR)/files.f

$(addprefix sim-bench-run-,$(SIM_INDEXES)): sim-bench-run-%: sim-bench-files
	@[ -n "$(SIM_PERIOD_NS)" ] || { echo "FAIL no core period from $(SIM_LEVEL_CONFIG)"; exit 1; }
	@args=$$(sed -n "$*p" $(SIM_RUNS)); \
	start=$$(date +%s.%N); \
	$(SIM_COMMAND) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/run$*.log 2>&1; \
	echo $$? > $(SIM_DIR)/logs/run$*.log.exit; \
	echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f\n", $$1 - $$2}' > $(SIM_DIR)/logs/run$*.log.seconds
