# Scan shift simulation on the final netlists

SCAN_OUT := build/scan
SCAN_JOBS ?= 4
SCAN_SLICE_NETLIST ?= build/flow/guard_slice/results/asap7/guard_slice/base/6_final.v
SCAN_TOP_NETLIST ?= build/flow/guard_top/results/asap7/guard_top/base/6_final.v
SCAN_RUN = $(PYTHON) tests/scan/run_scan.py --jobs $(SCAN_JOBS)

.PHONY: scan-sim scan-sim-faults

# Run both levels on their final netlists, or one level with LEVEL and NETLIST
scan-sim:
ifeq ($(origin NETLIST),command line)
	@test -n "$(filter $(LEVEL),guard_slice guard_top)" || { echo "scan-sim: FAIL LEVEL must be guard_slice or guard_top"; exit 1; }
	$(SCAN_RUN) --level $(LEVEL) --netlist $(NETLIST) --work $(SCAN_OUT)/one
else
	@failed=""; \
	echo "scan-sim: guard_slice on $(SCAN_SLICE_NETLIST)"; \
	$(SCAN_RUN) --level guard_slice --netlist $(SCAN_SLICE_NETLIST) --work $(SCAN_OUT)/final || failed=" guard_slice"; \
	echo "scan-sim: guard_top on $(SCAN_TOP_NETLIST) with the slice netlist"; \
	$(SCAN_RUN) --level guard_top --netlist $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --work $(SCAN_OUT)/final \
	  || failed="$$failed guard_top"; \
	if [ -n "$$failed" ]; then echo "scan-sim: FAIL on$$failed"; exit 1; fi; \
	echo "scan-sim: both levels passed"
endif

# Plant a broken hop, an SE pin fed from test_mode through 100 buffers and a
# missing key read gate in copies of a slice netlist, and pass only if the
# check fails on each for that reason. The missing gate must show both in the
# unload after test mode entry and in the capture rounds.
SCAN_FAULT_BASE ?= $(SCAN_SLICE_NETLIST)
SCAN_FAULTS = $(SCAN_OUT)/faults

scan-sim-faults:
	@test -f $(SCAN_FAULT_BASE) || { echo "scan-sim-faults: FAIL no netlist $(SCAN_FAULT_BASE)"; exit 1; }
	@mkdir -p $(SCAN_FAULTS)
	@for fault in broken-hop long-enable no-key-gate; do \
	  echo "scan-sim-faults: planting $$fault in $(SCAN_FAULT_BASE)"; \
	  $(PYTHON) tests/scan/plant_fault.py --fault $$fault --netlist $(SCAN_FAULT_BASE) \
	    --out $(SCAN_FAULTS)/$$fault.v || exit 1; \
	  echo "scan-sim-faults: running the check on $$fault, a FAIL is expected"; \
	  $(SCAN_RUN) --level guard_slice --netlist $(SCAN_FAULTS)/$$fault.v --work $(SCAN_FAULTS)/$$fault \
	    > $(SCAN_FAULTS)/$$fault.log 2>&1; \
	  status=$$?; \
	  grep -E "broken|LEAK|^(PASS|FAIL) " $(SCAN_FAULTS)/$$fault.log | head -8; \
	  case $$fault in \
	    broken-hop) grep -Eq "chain [0-9]+ broken" $(SCAN_FAULTS)/$$fault.log; caught=$$?;; \
	    long-enable) grep -Eq "chain [0-9]+ broken: .* SE is on .*, not a scan enable" $(SCAN_FAULTS)/$$fault.log; caught=$$?;; \
	    *) grep -Eq "LEAK [0-9]+ flops unload differently" $(SCAN_FAULTS)/$$fault.log && \
	       grep -q "LEAK in capture" $(SCAN_FAULTS)/$$fault.log; caught=$$?;; \
	  esac; \
	  if [ $$status -eq 0 ] || [ $$caught -ne 0 ]; then \
	    echo "scan-sim-faults: FAIL $$fault was not caught for its own reason, see $(SCAN_FAULTS)/$$fault.log"; \
	    exit 1; \
	  fi; \
	  echo "scan-sim-faults: $$fault caught"; \
	done
	@echo "scan-sim-faults: passed, every fault caught"

# Trace the cones that the flow's scan multicycles cover, on the synthesized
# and final netlists of both levels
SCAN_EXCEPTIONS = $(PYTHON) tests/scan/scan_exceptions.py
SCAN_SLICE_SYNTH ?= build/flow/guard_slice/results/asap7/guard_slice/base/1_2_yosys.v
SCAN_TOP_SYNTH ?= build/flow/guard_top/results/asap7/guard_top/base/1_2_yosys.v
SCAN_EXCEPTION_FAULT = tests/cases/scan_exceptions/se_from_register.v

.PHONY: scan-exceptions scan-exceptions-fault

scan-exceptions:
	@mkdir -p $(SCAN_OUT)/exceptions; failed=""; \
	for run in "guard_slice $(SCAN_SLICE_SYNTH) synth" "guard_slice $(SCAN_SLICE_NETLIST) final" \
	           "guard_top $(SCAN_TOP_SYNTH) synth" "guard_top $(SCAN_TOP_NETLIST) final"; do \
	  set -- $$run; \
	  stitched=$$([ $$3 = final ] && echo --stitched); \
	  echo "scan-exceptions: $$1 $$3 netlist $$2"; \
	  $(SCAN_EXCEPTIONS) --level $$1 --netlist $$2 $$stitched | tee $(SCAN_OUT)/exceptions/$$1_$$3.log; \
	  grep -q "^PASS scan_exceptions" $(SCAN_OUT)/exceptions/$$1_$$3.log || failed="$$failed $$1_$$3"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-exceptions: FAIL on$$failed"; exit 1; fi; \
	echo "scan-exceptions: every netlist passed"

# Pass only if the check refuses the planted register on an SE pin and a missing netlist
scan-exceptions-fault:
	@mkdir -p $(SCAN_OUT)/exceptions
	@echo "scan-exceptions-fault: $(SCAN_EXCEPTION_FAULT), a FAIL is expected"
	@$(SCAN_EXCEPTIONS) --level guard_slice --stitched --netlist $(SCAN_EXCEPTION_FAULT) \
	  > $(SCAN_OUT)/exceptions/fault.log 2>&1; status=$$?; \
	grep -E "error:|^(PASS|FAIL) " $(SCAN_OUT)/exceptions/fault.log; \
	if [ $$status -eq 0 ] || ! grep -q "second_reg SE (scan flop) has flop u_fault.state_reg" $(SCAN_OUT)/exceptions/fault.log; then \
	  echo "scan-exceptions-fault: FAIL the planted register was not refused"; exit 1; \
	fi
	@echo "scan-exceptions-fault: a missing netlist, a FAIL is expected"
	@$(SCAN_EXCEPTIONS) --level guard_slice --netlist $(SCAN_OUT)/exceptions/missing.v \
	  > $(SCAN_OUT)/exceptions/missing.log 2>&1; status=$$?; \
	tail -2 $(SCAN_OUT)/exceptions/missing.log; \
	if [ $$status -eq 0 ] || ! grep -q "no netlist" $(SCAN_OUT)/exceptions/missing.log; then \
	  echo "scan-exceptions-fault: FAIL the missing netlist was not refused"; exit 1; \
	fi
	@echo "scan-exceptions-fault: passed, both refused"
