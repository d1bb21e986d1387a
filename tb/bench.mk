# the runs of tb/runs.txt in Verilator: make -f tb/bench.mk bench (or bench-run-N), logs in $(BENCH_DIR)/logs

BENCH_DIR ?= build/bench
BENCH_DEFINES ?=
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
	-Irtl --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj $(BENCH_DEFINES)
BENCH_RUN_FLAGS ?= +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

BENCH_COUNT = $(shell grep -c . $(BENCH_RUNS))
BENCH_INDEXES = $(shell seq 1 $(BENCH_COUNT))

.PHONY: bench bench-build bench-clean $(addprefix bench-run-,$(BENCH_INDEXES))

bench: bench-build
	@$(MAKE) --no-print-directory -f tb/bench.mk -j $(BENCH_JOBS) BENCH_DIR=$(BENCH_DIR) BENCH_DEFINES='$(BENCH_DEFINES)' \
	  $(addprefix bench-run-,$(BENCH_INDEXES))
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

# the backpressure run with a monitor inside the design, which counts the cycles in which the factor unit's block
# read request meets an assembler block write: make -f tb/bench.mk bench-meet, and test-bench-meet for a run without
# the meeting job (+no_meeting), whose zero count must fail the check
MEET_DIR = $(BENCH_DIR)/meet
MEET_TOP := nunki_meet_tb
MEET_TB := tb/meet/nunki_meet_tb.sv
MEET_BIN = $(MEET_DIR)/obj/V$(MEET_TOP)
MEET_ARGS = $(shell grep -x -m 1 -e '+test=backpressure' $(BENCH_RUNS))
MEET_VERILATOR_FLAGS = $(subst --top-module $(BENCH_TOP),--top-module $(MEET_TOP),$(subst -Mdir $(BENCH_DIR)/obj,-Mdir $(MEET_DIR)/obj,$(BENCH_VERILATOR_FLAGS)))

# verdict on one log: PASS with the count, or FAIL with the reason
define meet_verdict
log=$(1); \
count=$$(sed -n 's/^MEETINGS block_buffer \([0-9][0-9]*\)$$/\1/p' $$log 2>/dev/null); \
if [ ! -s $$log ]; then echo "FAIL $$log missing or empty"; \
elif [ "$$(cat $$log.exit 2>/dev/null)" != 0 ] || ! grep -qx 'BENCH PASS' $$log || \
     grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then echo "FAIL $$log: the run did not pass"; \
elif [ "$$(grep -c '^MEETINGS' $$log)" != 1 ] || [ -z "$$count" ]; then echo "FAIL $$log: no single count line"; \
elif [ "$$count" -eq 0 ]; then echo "FAIL $$log: 0 meetings"; \
else echo "PASS $$log: $$count meetings"; fi
endef

.PHONY: bench-meet test-bench-meet

$(MEET_BIN): $(BENCH_FILES) $(MEET_TB) tb/bench.mk
	@for file in $(BENCH_FILES) $(MEET_TB); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(MEET_DIR)
	verilator $(MEET_VERILATOR_FLAGS) $(BENCH_FILES) $(MEET_TB) > $(MEET_DIR)/build.log 2>&1 || { tail -n 30 $(MEET_DIR)/build.log; exit 1; }

bench-meet: $(MEET_BIN)
	@[ -n "$(MEET_ARGS)" ] || { echo "FAIL no +test=backpressure line in $(BENCH_RUNS)"; exit 1; }
	@$(MEET_BIN) $(MEET_ARGS) $(BENCH_RUN_FLAGS) > $(MEET_DIR)/meet.log 2>&1; echo $$? > $(MEET_DIR)/meet.log.exit
	@verdict=$$($(call meet_verdict,$(MEET_DIR)/meet.log)); echo "$$verdict"; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

test-bench-meet: $(MEET_BIN)
	@[ -n "$(MEET_ARGS)" ] || { echo "FAIL no +test=backpressure line in $(BENCH_RUNS)"; exit 1; }
	@$(MEET_BIN) $(MEET_ARGS) +no_meeting $(BENCH_RUN_FLAGS) > $(MEET_DIR)/no_meeting.log 2>&1; \
	echo $$? > $(MEET_DIR)/no_meeting.log.exit
	@verdict=$$($(call meet_verdict,$(MEET_DIR)/no_meeting.log)); echo "check on the run without the meeting job: $$verdict"; \
	case "$$verdict" in \
	  "FAIL $(MEET_DIR)/no_meeting.log: 0 meetings") echo "PASS test-bench-meet: the check fails on a run without meetings" ;; \
	  *) echo "FAIL test-bench-meet: the check did not fail on the zero count"; exit 1 ;; \
	esac
