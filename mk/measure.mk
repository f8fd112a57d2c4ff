# Flat timing and the figures that sign-off does not measure

MEASURE_OUT := $(CURDIR)/build/measure
MEASURE_JOBS ?= 2
SLICE_FINAL ?= $(CURDIR)/build/flow/guard_slice/results/asap7/guard_slice/base/6_final
TOP_FINAL ?= $(CURDIR)/build/flow/guard_top/results/asap7/guard_top/base/6_final

# Flat timing inputs
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL).v
FLAT_SLICE_SPEF ?= $(SLICE_FINAL).spef
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_UNANNOTATED_MAX ?= 20
FLAT_CROSSING_DEPTH ?= 20000
FLAT_SESSIONS ?= func_ss func_ff shift_ss shift_ff
# A flat session holds about 17 GB with full parasitic networks, so run one
# at a time unless the machine has room for more
FLAT_JOBS ?= 1
FLAT_OUT ?= $(MEASURE_OUT)/flat

# Measurement inputs
MEASURE_SLICE_ODB ?= $(SLICE_FINAL).odb
MEASURE_SLICE_SPEF ?= $(SLICE_FINAL).spef
MEASURE_TOP_ODB ?= $(TOP_FINAL).odb
MEASURE_TOP_SPEF ?= $(TOP_FINAL).spef
MEASURE_IR ?= $(MEASURE_OUT)/ir_slices.json
MEASURE_VIEWS ?= $(CURDIR)/build/views

FLAT_ENV = PROJECT_ROOT=$(CURDIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
  FLAT_CROSSING_DEPTH=$(FLAT_CROSSING_DEPTH)

# One flat session: mode, corner, report and log prefix
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3).rpt FLAT_LIBS="$$($(PYTHON) flow/common/measure.py libs $(2))" \
  sta -no_init -threads 1 -exit flow/common/flat_timing.tcl > $(3).log 2>&1
endef

.PHONY: flat-timing measure measure-selftest

# Run the sessions on one thread each, then check and summarize the reports
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@for file in $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); do \
	  test -f $$file || { echo "flat_timing: FAIL $$file is missing"; exit 1; }; done
	@echo "flat-timing: $(FLAT_SESSIONS), $(FLAT_JOBS) at a time, logs in $(FLAT_OUT)"
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).rpt)
	@echo $(FLAT_SESSIONS) | tr ' ' '\n' | xargs -P $(FLAT_JOBS) -I{} sh -c ' \
	  mode=$${1%_*}; corner=$${1#*_}; echo "flat-timing: $$1 started"; \
	  $(FLAT_ENV) $(call flat_session,$$mode,$$corner,$(FLAT_OUT)/$$1) \
	    && echo "flat-timing: $$1 done" || { echo "flat-timing: $$1 failed"; grep "FAIL" $(FLAT_OUT)/$$1.log; }' sh {}
	$(PYTHON) flow/common/measure.py flat $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).rpt) \
	  --output $(FLAT_OUT)/flat_timing.json

measure:
	$(PYTHON) flow/common/measure.py layout --slice-odb $(MEASURE_SLICE_ODB) --slice-spef $(MEASURE_SLICE_SPEF) \
	  --top-odb $(MEASURE_TOP_ODB) --top-spef $(MEASURE_TOP_SPEF) --views $(MEASURE_VIEWS) --ir $(MEASURE_IR) --jobs $(MEASURE_JOBS) \
	  --work $(MEASURE_OUT)/sessions --output $(MEASURE_OUT)/measure.json

# Run both scripts on the bad inputs under tests/measure and expect each to fail
SELFTEST_OUT := $(MEASURE_OUT)/selftest
SELFTEST_FLAT = PROJECT_ROOT=$(CURDIR) FLAT_TOP_NETLIST=tests/measure/flat_top.v FLAT_SLICE_NETLIST=tests/measure/flat_slice.v \
  FLAT_TOP_SPEF=tests/measure/flat_top.spef FLAT_SLICE_SPEF=tests/measure/flat_slice.spef FLAT_UNANNOTATED_MAX=0 \
  FLAT_CROSSING_DEPTH=100 FLAT_SDC=tests/measure/flat.sdc

# One case: name, command, the failure it must print
define expect_fail
	@echo "measure-selftest: $(1)"
	@if $(2) > $(SELFTEST_OUT)/$(1).log 2>&1; then echo "measure-selftest: FAIL $(1) passed a bad input"; exit 1; fi
	@grep -q -- "$(3)" $(SELFTEST_OUT)/$(1).log || { echo "measure-selftest: FAIL $(1) did not report '$(3)'"; tail -n 5 $(SELFTEST_OUT)/$(1).log; exit 1; }
	@echo "measure-selftest: $(1) failed as expected: $$(grep -m1 -- "$(3)" $(SELFTEST_OUT)/$(1).log)"
endef

SELFTEST_FIGURES = $(PYTHON) flow/common/measure.py layout --slice-odb none --slice-spef none --top-odb none --top-spef none \
  --work $(SELFTEST_OUT) --output $(SELFTEST_OUT)/measure.json --ir tests/measure/ir_slices.json --views tests/measure/views --corners ss

measure-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@echo "measure-selftest: the good flat case must pass first"
	@$(SELFTEST_FLAT) $(call flat_session,func,ss,$(SELFTEST_OUT)/flat_good) || \
	  { echo "measure-selftest: FAIL the good flat case failed"; grep FAIL $(SELFTEST_OUT)/flat_good.log; exit 1; }
	$(call expect_fail,flat_missing_spef,$(SELFTEST_FLAT) FLAT_SLICE_SPEF=tests/measure/absent.spef $(call flat_session,func,ss,$(SELFTEST_OUT)/flat_missing_spef),FAIL func ss FLAT_SLICE_SPEF)
	$(call expect_fail,flat_unlinked,$(SELFTEST_FLAT) FLAT_TOP_NETLIST=tests/measure/flat_top_unlinked.v $(call flat_session,func,ss,$(SELFTEST_OUT)/flat_unlinked),FAIL func ss guard_top did not link)
	$(call expect_fail,flat_unannotated,$(SELFTEST_FLAT) FLAT_TOP_SPEF=tests/measure/flat_top_short.spef $(call flat_session,func,ss,$(SELFTEST_OUT)/flat_unannotated),unannotated and)
	$(call expect_fail,flat_section,$(PYTHON) flow/common/measure.py flat tests/measure/flat_no_crossing.rpt,has no section 'hold worst crossing path')
	$(call expect_fail,measure_missing_odb,$(PYTHON) flow/common/measure.py layout --slice-odb tests/measure/absent.odb --slice-spef none \
	  --top-odb tests/measure/absent.odb --top-spef none --work $(SELFTEST_OUT) --output $(SELFTEST_OUT)/measure.json,FAIL tests/measure/absent.odb is missing)
	$(call expect_fail,measure_miss,$(SELFTEST_FIGURES) --figures tests/measure/figures_miss.log,FAIL 1 figures miss their aim: slice utilization)
	$(call expect_fail,measure_garbled,$(SELFTEST_FIGURES) --figures tests/measure/figures_garbled.log,FAIL clock line not understood)
	$(call expect_fail,measure_slew_limit,$(SELFTEST_FIGURES) --figures tests/measure/figures_good.log --sdc-dir tests/measure/slew_limit,miss their aim: guard_slice ss clock slew)
	$(call expect_fail,measure_view_late,$(SELFTEST_FIGURES) --figures tests/measure/figures_good.log --views tests/measure/views_late,miss their aim: guard_top guard_clk ss slice registers)
	$(call expect_fail,measure_slice_late,$(SELFTEST_FIGURES) --figures tests/measure/figures_slice_late.log,miss their aim: guard_top guard_clk ss slice registers)
	$(call expect_fail,measure_no_view,$(SELFTEST_FIGURES) --figures tests/measure/figures_good.log --views tests/measure/absent,tests/measure/absent/guard_slice_ss.lib is missing)
	$(call expect_fail,measure_no_ir,$(SELFTEST_FIGURES) --figures tests/measure/figures_good.log --ir tests/measure/absent.json,tests/measure/absent.json is missing)
	$(call expect_fail,measure_ir_corner,$(SELFTEST_FIGURES) --figures tests/measure/figures_good.log --ir tests/measure/ir_slices_tt.json,solved at corner)
	@echo "measure-selftest: the good figures must pass"
	@$(SELFTEST_FIGURES) --figures tests/measure/figures_good.log > $(SELFTEST_OUT)/figures_good.log 2>&1 || \
	  { echo "measure-selftest: FAIL the good figures failed"; tail -n 5 $(SELFTEST_OUT)/figures_good.log; exit 1; }
	@echo "measure-selftest: passed"
