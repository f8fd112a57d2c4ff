# Top-level testbench of guard_top

VERILATOR ?= verilator
BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vguard_tb
BENCH_PERIOD_NS := 0.889

# packages first, then the units, the macro models and the bench
BENCH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             $(sort $(wildcard rtl/macros/*.sv))
BENCH_TB := tb/threefish_pkg.sv tb/scan_timing_check.sv tb/guard_tb.sv

# one entry a run, commas standing for the spaces between plusargs
BENCH_RUNS := test=workload test=latency test=ownership test=mac_failure test=tracker \
              test=order_full test=config test=ahb test=reset_guard test=reset_fabric test=reset_min \
              test=random,seed=1 test=random,seed=2

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building guard_tb with Verilator"
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module guard_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -Mdir $(BENCH_DIR)/obj -o Vguard_tb $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every run; a run passes when its last bench line is BENCH PASS
bench: $(BENCH_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench: $$run PASS ($$seconds s)"; \
	  else \
	    echo "bench: $$run FAIL ($$seconds s): $$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/bench:   /'; \
	done; \
	echo "bench: all runs took $$(echo "$$(date +%s.%N) - $$total_start" | bc) s"; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi; \
	echo "bench: every run passed"

# Run one run, for example make bench-one TEST="test=random,seed=2"
bench-one: $(BENCH_BIN)
	@args="+$$(echo '$(TEST)' | sed 's/,/ +/g')"; \
	case "$$args" in "++"*) args="$${args#+}";; "+test="*) ;; *) args="+test=$(TEST)";; esac; \
	echo "bench: running $$args"; \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/one.log; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/one.log | grep -v '^\s*$$' | tail -1); \
	[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/one.log
