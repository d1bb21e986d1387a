# the runs of tb/runs.txt in Verilator: make -f tb/bench.mk bench (or bench-run-N), logs in $(BENCH_DIR)/logs

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_SEED ?= 7
BENCH_PERIOD_NS ?= 1.111

BENCH_TOP := nunki_clv_tb
BENCH_RUNS := tb/runs.txt
BENCH_RTL ?= rtl/nunki_pkg.sv $(filter-out rtl/nunki_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS ?= tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_TB := tb/nunki_link_source.sv tb/nunki_inv_sink.sv tb/nunki_ahb_master.sv tb/nunki_clv_tb.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# unique random values for every variable and memory, so that no run starts from zeros
BENCH_VERILATOR_FLAGS := --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	-Irtl --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj
BENCH_RUN_FLAGS ?= +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

BENCH_COUNT = $(shell grep -c . $(BENCH_RUNS))
BENCH_INDEXES = $(shell seq 1 $(BENCH_COUNT))

.PHONY: bench bench-build bench-clean $(addprefix bench-run-,$(BENCH_INDEXES))

bench: bench-build
	@$(MAKE) --no-print-directory -f tb/bench.mk -j $(BENCH_JOBS) $(addprefix bench-run-,$(BENCH_INDEXES))
	@failed=0; \
	for index in $(BENCH_INDEXES); do \
	  log=$(BENCH_DIR)/logs/run$$index.log; \
	  args=$$(sed -n "$${index}p" $(BENCH_RUNS)); \
	  seconds=$$(cat $$log.seconds 2>/dev/null || echo ?); \
	  if [ "$$(cat $$log.exit 2>/dev/null)" = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    echo "PASS $$args ($$seconds s)"; \
	  else \
	    echo "FAIL $$args ($$seconds s): $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || tail -n 1 $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) tb/bench.mk
	@for file in $(BENCH_FILES); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

$(addprefix bench-run-,$(BENCH_INDEXES)): bench-run-%: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@args=$$(sed -n "$*p" $(BENCH_RUNS)); \
	start=$$(date +%s.%N); \
	$(BENCH_BIN) $$args $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/run$*.log 2>&1; \
	echo $$? > $(BENCH_DIR)/logs/run$*.log.exit; \
	echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f\n", $$1 - $$2}' > $(BENCH_DIR)/logs/run$*.log.seconds

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/logs
