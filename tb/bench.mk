# the runs of tb/runs.txt in Verilator: make -f tb/bench.mk bench (or bench-run-N), logs in $(BENCH_DIR)/logs

BENCH_DIR ?= build/bench
BENCH_DEFINES ?=
BENCH_JOBS ?= 4
BENCH_SEED ?= 7
PYTHON ?= python3
# the core period of the level's first clock, which sign-off passes the bench; it stops the runs when it cannot be read
BENCH_LEVEL_CONFIG ?= signoff/nunki_clv.toml
BENCH_PERIOD_NS ?= $(eval BENCH_PERIOD_NS := $(shell $(PYTHON) scripts/level_clock.py $(BENCH_LEVEL_CONFIG) func))$(BENCH_PERIOD_NS)
bench_period_known = [ -n "$(BENCH_PERIOD_NS)" ] || { echo "FAIL no core period from $(BENCH_LEVEL_CONFIG)"; exit 1; }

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
	@$(bench_period_known)
	@$(MAKE) --no-print-directory -f tb/bench.mk -j $(BENCH_JOBS) BENCH_DIR=$(BENCH_DIR) BENCH_DEFINES='$(BENCH_DEFINES)' \
	  BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) $(addprefix bench-run-,$(BENCH_INDEXES))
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
	@$(bench_period_known)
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
	@$(bench_period_known)
	@[ -n "$(MEET_ARGS)" ] || { echo "FAIL no +test=backpressure line in $(BENCH_RUNS)"; exit 1; }
	@$(MEET_BIN) $(MEET_ARGS) $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $(MEET_DIR)/meet.log 2>&1; \
	echo $$? > $(MEET_DIR)/meet.log.exit
	@verdict=$$($(call meet_verdict,$(MEET_DIR)/meet.log)); echo "$$verdict"; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

test-bench-meet: $(MEET_BIN)
	@$(bench_period_known)
	@[ -n "$(MEET_ARGS)" ] || { echo "FAIL no +test=backpressure line in $(BENCH_RUNS)"; exit 1; }
	@$(MEET_BIN) $(MEET_ARGS) +no_meeting $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $(MEET_DIR)/no_meeting.log 2>&1; \
	echo $$? > $(MEET_DIR)/no_meeting.log.exit
	@verdict=$$($(call meet_verdict,$(MEET_DIR)/no_meeting.log)); echo "check on the run without the meeting job: $$verdict"; \
	case "$$verdict" in \
	  "FAIL $(MEET_DIR)/no_meeting.log: 0 meetings") echo "PASS test-bench-meet: the check fails on a run without meetings" ;; \
	  *) echo "FAIL test-bench-meet: the check did not fail on the zero count"; exit 1 ;; \
	esac

# the core_reset run with a monitor inside the design, which prints where in the factorization each late core reset
# falls: make -f tb/bench.mk bench-late, and test-bench-late for a run with every late reset moved 40 cycles later
# (+late_reset_shift=40), out of the window, which must fail the check. The window is the unscaled work of column 1
# before its pivot, 77 to 96 cycles after the pivot of column 0 was loaded, in which a factor unit left out of the
# core reset lets the restart meet a pivot in flight (bench notes)
LATE_DIR = $(BENCH_DIR)/late
LATE_TOP := nunki_late_tb
LATE_TB := tb/late/nunki_late_tb.sv
LATE_BIN = $(LATE_DIR)/obj/V$(LATE_TOP)
LATE_ARGS = $(shell grep -x -m 1 -e '+test=core_reset' $(BENCH_RUNS))
LATE_RESETS := 20
LATE_FIRST_AGE := 77
LATE_VERILATOR_FLAGS = $(subst --top-module $(BENCH_TOP),--top-module $(LATE_TOP),$(subst -Mdir $(BENCH_DIR)/obj,-Mdir $(LATE_DIR)/obj,$(BENCH_VERILATOR_FLAGS)))

# verdict on one log: PASS with the ages, or FAIL with the first reason; late reset k must fall at pivot load age
# LATE_FIRST_AGE + k in the unscaled work (0) of column 1, after the pivot of row 0
define late_verdict
log=$(1); \
if [ ! -s $$log ]; then echo "FAIL $$log missing or empty"; \
elif [ "$$(cat $$log.exit 2>/dev/null)" != 0 ] || ! grep -qx 'BENCH PASS' $$log || \
     grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then echo "FAIL $$log: the run did not pass"; \
else \
  awk -v resets=$(LATE_RESETS) -v first=$(LATE_FIRST_AGE) -v file=$$log ' \
    /^LATE_RESET / { lines++; \
      if (NF != 14 || $$3 != "busy" || $$5 != "column" || $$7 != "row" || $$9 != "work" || $$11 != "pivot_row" || \
          $$13 != "pivot_load_age") { bad = bad " unparsed line " lines; next } \
      k = $$2; if (k != lines - 1) bad = bad " round " k " out of order"; \
      if ($$4 != 1 || $$6 != 1 || $$10 != 0 || $$12 != 0 || $$14 != first + k) \
        bad = bad " round " k " at column " $$6 " work " $$10 " pivot_row " $$12 " age " $$14; \
      ages = ages " " $$14 } \
    END { if (lines != resets) printf "FAIL %s: %d late resets, not %d\n", file, lines, resets; \
          else if (bad != "") printf "FAIL %s:%s\n", file, bad; \
          else printf "PASS %s: %d late resets in the window, pivot load ages%s\n", file, lines, ages }' $$log; \
fi
endef

.PHONY: bench-late test-bench-late

$(LATE_BIN): $(BENCH_FILES) $(LATE_TB) tb/bench.mk
	@for file in $(BENCH_FILES) $(LATE_TB); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(LATE_DIR)
	verilator $(LATE_VERILATOR_FLAGS) $(BENCH_FILES) $(LATE_TB) > $(LATE_DIR)/build.log 2>&1 || { tail -n 30 $(LATE_DIR)/build.log; exit 1; }

bench-late: $(LATE_BIN)
	@$(bench_period_known)
	@[ -n "$(LATE_ARGS)" ] || { echo "FAIL no +test=core_reset line in $(BENCH_RUNS)"; exit 1; }
	@$(LATE_BIN) $(LATE_ARGS) $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $(LATE_DIR)/late.log 2>&1; \
	echo $$? > $(LATE_DIR)/late.log.exit
	@verdict=$$($(call late_verdict,$(LATE_DIR)/late.log)); echo "$$verdict"; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

test-bench-late: $(LATE_BIN)
	@$(bench_period_known)
	@[ -n "$(LATE_ARGS)" ] || { echo "FAIL no +test=core_reset line in $(BENCH_RUNS)"; exit 1; }
	@$(LATE_BIN) $(LATE_ARGS) +late_reset_shift=40 $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $(LATE_DIR)/moved.log 2>&1; \
	echo $$? > $(LATE_DIR)/moved.log.exit
	@verdict=$$($(call late_verdict,$(LATE_DIR)/moved.log)); echo "check on the run with the late resets moved: $$verdict"; \
	case "$$verdict" in \
	  "FAIL $(LATE_DIR)/moved.log: round 0 at"*) echo "PASS test-bench-late: the check fails on late resets out of the window" ;; \
	  *) echo "FAIL test-bench-late: the check did not fail on late resets out of the window"; exit 1 ;; \
	esac
