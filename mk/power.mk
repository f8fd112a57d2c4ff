# Workload power and static drop

POWER_DIR := build/power
POWER_BIN := $(POWER_DIR)/obj/Vpower_window
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7
POWER_SLICE ?= u_slice1
POWER_SLICE_RUN ?= build/flow/slice_r4/results/asap7/guard_slice/base
POWER_SLICE_ODB ?= $(POWER_SLICE_RUN)/3_6_place_repair_timing.odb
POWER_SLICE_SDC ?= $(POWER_SLICE_RUN)/3_place.sdc
POWER_TOP_RUN ?= build/flow/top_r3/results/asap7/guard_top/base
POWER_TOP_ODB ?= $(POWER_TOP_RUN)/3_6_place_repair_timing.odb
POWER_TOP_SDC ?= $(POWER_TOP_RUN)/3_place.sdc
POWER_TOP_FLOORPLAN ?= build/flow/guard_top/floorplan
POWER_SLICE_LIB ?= build/views/guard_slice_ss.lib
POWER_MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(POWER_PLATFORM)/lib/NLDM/$(macro).lib)

# Window of the workload run, in guard cycles after its generators start
POWER_WINDOW_START := 600
POWER_WINDOW_END := 1600

# Activity of the workload window, from power-activity unless pointed elsewhere
POWER_ACTIVITY_DIR ?= $(POWER_DIR)

# Drop corner, supply, the limit at 1.25 times the workload and the shares at 1.0
GRID_CORNER := SS
GRID_VDD := 0.63
GRID_PEAK_MV := 19.0
GRID_SLICE_PCT := 1.00
GRID_TOP_PCT := 1.35
GRID_STATED_MACROS := fakeram7_64x256=1.2e-3,fakeram7_64x28=0.3e-3
GRID_BUMPS ?= signoff/guard_top.bumps.toml

# Multiple of the workload's power for the solves (1.25 for the peak)
GRID_SCALE ?= 1.0

# Each slice's current at its landing vias: even, or slice (as its own solve
# feeds them, from the branch currents of that solve)
GRID_SPREAD ?= slice
GRID_OUT = $(POWER_DIR)/grid_x$(GRID_SCALE)$(if $(filter slice,$(GRID_SPREAD)),_slice)

# Grid scripts that replace each database's own grid on a copy before the solve
GRID_TRIAL_SLICE ?=
GRID_TRIAL_TOP ?=
GRID_TRIAL_TOP_NUMBERS ?= flow/guard_top/grid.tcl
GRID_SLICE_ODB = $(if $(GRID_TRIAL_SLICE),$(POWER_DIR)/trial_slice.odb,$(POWER_SLICE_ODB))
GRID_TOP_ODB = $(if $(GRID_TRIAL_TOP),$(POWER_DIR)/trial_top.odb,$(POWER_TOP_ODB))

POWER_THREADS ?= 2
POWER_ENV = PLATFORM_DIR=$(POWER_PLATFORM) TMPDIR=/tmp
OPENROAD_POWER = openroad -no_init -threads $(POWER_THREADS) -exit

.PHONY: power-activity power-slice grid-trials grid-landings grid-analysis ir-peak grid-tracks grid-report-check grid-tracks-check

$(POWER_BIN): $(BENCH_RTL) $(BENCH_TB) flow/common/power_window.sv mk/power.mk
	@mkdir -p $(POWER_DIR)
	@echo "power: building the workload bench with SAIF tracing"
	$(VERILATOR) --binary --timing --trace-saif -j 2 -Wno-fatal --timescale 1ns/1ps --top-module power_window \
	  -Mdir $(POWER_DIR)/obj -o Vpower_window $(BENCH_RTL) $(BENCH_TB) flow/common/power_window.sv \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

# Run the workload whole, then stopped at each end of the window
power-activity: $(POWER_BIN)
	@echo "power: workload run in full"
	@$(POWER_BIN) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(POWER_DIR)/workload_full.log 2>&1
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload_full.log || { echo "power: FAIL workload run did not pass"; exit 1; }
	@for end in start:$(POWER_WINDOW_START) end:$(POWER_WINDOW_END); do \
	  name=$${end%%:*}; cycles=$${end#*:}; \
	  echo "power: workload run stopped $$cycles cycles in"; \
	  $(POWER_BIN) +test=workload +period_ns=$(BENCH_PERIOD_NS) +dump=$(POWER_DIR)/window_$$name.saif \
	    +stop_cycles=$$cycles > $(POWER_DIR)/window_$$name.log 2>&1; \
	  grep -q "^power_window: stopped $$cycles" $(POWER_DIR)/window_$$name.log || { echo "power: FAIL run $$name"; exit 1; }; \
	done
	@for scope in u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7; do \
	  $(PYTHON) flow/common/workload_activity.py --start $(POWER_DIR)/window_start.saif --end $(POWER_DIR)/window_end.saif \
	    --scope power_window/bench/dut/$$scope --period-ps 889 \
	    --out $(POWER_DIR)/activity_$$scope.tsv --summary $(POWER_DIR)/activity_$$scope.json || exit 1; \
	done
	$(PYTHON) flow/common/workload_activity.py --start $(POWER_DIR)/window_start.saif --end $(POWER_DIR)/window_end.saif \
	  --scope power_window/bench/dut --exclude u_slice0,u_slice1,u_slice2,u_slice3,u_slice4,u_slice5,u_slice6,u_slice7 \
	  --period-ps 889 --out $(POWER_DIR)/activity_top.tsv --summary $(POWER_DIR)/activity_top.json

# Slice power at TT and SS
power-slice:
	@test -f $(POWER_DIR)/activity_$(POWER_SLICE).tsv || $(MAKE) --no-print-directory power-activity
	@for corner in TT SS; do \
	  echo "power-slice: $(POWER_SLICE_ODB) at $$corner"; \
	  $(POWER_ENV) POWER_CORNER=$$corner POWER_EXTRA_LIBS="$(POWER_MACRO_LIBS)" POWER_ODB=$(POWER_SLICE_ODB) \
	    POWER_SDC=$(POWER_SLICE_SDC) POWER_ACTIVITY=$(POWER_DIR)/activity_$(POWER_SLICE).tsv \
	    POWER_OUT=$(POWER_DIR)/slice_$$corner $(OPENROAD_POWER) flow/common/power_estimate.tcl \
	    > $(POWER_DIR)/slice_$$corner.log 2>&1 || { tail -20 $(POWER_DIR)/slice_$$corner.log; exit 1; }; \
	  grep '^power_estimate: [0-9]' $(POWER_DIR)/slice_$$corner.log; \
	done
	$(PYTHON) flow/common/power_summary.py --prefix $(POWER_DIR)/slice --stated $(GRID_STATED_MACROS) \
	  --top-report $(POWER_DIR)/grid_x1.0/top.rpt --out $(POWER_DIR)/power_summary.json

# Rebuild the grids named by GRID_TRIAL_SLICE and GRID_TRIAL_TOP on copies
grid-trials:
	@mkdir -p $(POWER_DIR)
	@if [ -n "$(GRID_TRIAL_SLICE)" ]; then \
	  echo "grid-trials: $(GRID_TRIAL_SLICE) on $(POWER_SLICE_ODB)"; \
	  TMPDIR=/tmp TRIAL_IN=$(POWER_SLICE_ODB) TRIAL_OUT=$(POWER_DIR)/trial_slice.odb TRIAL_PDN_TCL=$(GRID_TRIAL_SLICE) \
	    $(OPENROAD_POWER) flow/common/grid_trial_slice.tcl > $(POWER_DIR)/trial_slice.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/trial_slice.log; exit 1; }; \
	fi
	@if [ -n "$(GRID_TRIAL_TOP)" ]; then \
	  echo "grid-trials: $(GRID_TRIAL_TOP) with $(GRID_TRIAL_TOP_NUMBERS) on $(POWER_TOP_ODB)"; \
	  TMPDIR=/tmp TRIAL_IN=$(POWER_TOP_ODB) TRIAL_OUT=$(POWER_DIR)/trial_top.odb TRIAL_PDN_TCL=$(GRID_TRIAL_TOP) \
	    TRIAL_GRID_TCL=$(GRID_TRIAL_TOP_NUMBERS) TOP_BUMPS_TCL=$(POWER_TOP_FLOORPLAN)/bumps.tcl \
	    TOP_FLOORPLAN_NUMBERS=$(POWER_TOP_FLOORPLAN)/floorplan.tcl \
	    $(OPENROAD_POWER) flow/common/grid_trial_top.tcl > $(POWER_DIR)/trial_top.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/trial_top.log; exit 1; }; \
	fi

# Share of the M2 to M6 tracks that the slice grid takes
grid-tracks: grid-trials
	@echo "grid-tracks: $(GRID_SLICE_ODB)"
	@TMPDIR=/tmp TRACKS_ODB=$(GRID_SLICE_ODB) TRACKS_OUT=$(POWER_DIR)/grid_slice.tracks \
	  openroad -no_init -threads 1 -exit flow/common/grid_tracks.tcl > $(POWER_DIR)/grid_tracks.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/grid_tracks.log; exit 1; }
	$(PYTHON) flow/common/grid_tracks.py $(POWER_DIR)/grid_slice.tracks --out $(POWER_DIR)/grid_slice.tracks.json

# A shape file cut short must be refused
grid-tracks-check:
	@echo "grid-tracks-check: a shape file without its closing count"
	@if $(PYTHON) flow/common/grid_tracks.py tests/cases/grid_tracks_cut.tsv; then \
	  echo "grid-tracks-check: FAIL the report passed"; exit 1; fi
	@echo "grid-tracks-check: refused as expected"

# Find the landing vias of the top's M7 on every slice, and put a sink cell on
# each in a copy of the top
grid-landings: grid-trials
	@mkdir -p $(POWER_DIR)
	@echo "grid-landings: $(GRID_TOP_ODB)"
	@TMPDIR=/tmp LANDINGS_TOP_ODB=$(GRID_TOP_ODB) LANDINGS_OUT=$(POWER_DIR)/landings.tsv \
	  LANDINGS_TOP_OUT=$(POWER_DIR)/top_landed.odb openroad -no_init -threads 1 -exit flow/common/grid_landings.tcl \
	  > $(POWER_DIR)/grid_landings.log 2>&1 || { tail -20 $(POWER_DIR)/grid_landings.log; exit 1; }
	@grep -q '^grid_landings: .* wrote $(POWER_DIR)/top_landed.odb' $(POWER_DIR)/grid_landings.log \
	  || { echo "grid-landings: FAIL no top copy written"; exit 1; }
	@grep '^grid_landings: u_slice0 \|^grid_landings: 16 sink' $(POWER_DIR)/grid_landings.log

# Static drop of both levels with the landing vias as their one boundary: the
# slice fed at them, then the top solved down to them
grid-analysis: grid-landings
	@for file in $(POWER_ACTIVITY_DIR)/activity_$(POWER_SLICE).tsv $(POWER_ACTIVITY_DIR)/activity_top.tsv; do \
	  test -f $$file && continue; \
	  if [ "$(POWER_ACTIVITY_DIR)" != "$(POWER_DIR)" ]; then echo "grid-analysis: FAIL $$file is missing"; exit 1; fi; \
	  $(MAKE) --no-print-directory power-activity || exit 1; \
	done
	@mkdir -p $(GRID_OUT)
	@rm -f $(GRID_OUT)/*.voltage.csv $(GRID_OUT)/*.currents.csv $(GRID_OUT)/spread.tsv $(GRID_OUT)/grid_report.json $(if $(filter 1 1.0 1.00,$(GRID_SCALE)),$(MEASURE_IR))
	@case "$(GRID_SPREAD)" in even|slice) ;; *) echo "grid-analysis: FAIL GRID_SPREAD is even or slice, not $(GRID_SPREAD)"; exit 1;; esac
	@echo "grid-analysis: slice fed at its landing vias, $(GRID_CORNER) at $(GRID_VDD) V, $(GRID_SCALE) times the workload"
	@$(POWER_ENV) POWER_CORNER=$(GRID_CORNER) POWER_EXTRA_LIBS="$(POWER_MACRO_LIBS)" POWER_ODB=$(GRID_SLICE_ODB) \
	  POWER_SDC=$(POWER_SLICE_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY_DIR)/activity_$(POWER_SLICE).tsv \
	  POWER_OUT=$(GRID_OUT)/slice GRID_LEVEL=slice GRID_VDD=$(GRID_VDD) GRID_SCALE=$(GRID_SCALE) \
	  GRID_STATED_POWER=$(GRID_STATED_MACROS) GRID_LANDINGS=$(POWER_DIR)/landings.tsv \
	  GRID_CURRENTS=$(if $(filter slice,$(GRID_SPREAD)),1,0) \
	  $(OPENROAD_POWER) flow/common/grid_analysis.tcl > $(GRID_OUT)/slice.log 2>&1 \
	  || { tail -20 $(GRID_OUT)/slice.log; exit 1; }
	@grep '^grid_analysis: drawn' $(GRID_OUT)/slice.log
	@slice_mw=$$(sed -n 's/^grid_analysis: drawn .* (\([0-9.]*\) mW at 1.0).*/\1/p' $(GRID_OUT)/slice.log); \
	test -n "$$slice_mw" || { echo "grid-analysis: FAIL no slice power in $(GRID_OUT)/slice.log"; exit 1; }; \
	if [ $(GRID_SPREAD) = slice ]; then \
	  $(PYTHON) flow/common/grid_spread.py --prefix $(GRID_OUT)/slice --vdd $(GRID_VDD) --out $(GRID_OUT)/spread.tsv \
	    --power-mw $$(echo "$$slice_mw * $(GRID_SCALE)" | bc -l) || exit 1; \
	fi; \
	echo "grid-analysis: top fed at the bumps, each slice sinking $$slice_mw mW at 1.0 times at its landing vias"; \
	$(POWER_ENV) POWER_CORNER=$(GRID_CORNER) POWER_EXTRA_LIBS="$(POWER_SLICE_LIB)" POWER_ODB=$(POWER_DIR)/top_landed.odb \
	  POWER_SDC=$(POWER_TOP_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY_DIR)/activity_top.tsv POWER_OUT=$(GRID_OUT)/top \
	  GRID_LEVEL=top GRID_VDD=$(GRID_VDD) GRID_SCALE=$(GRID_SCALE) GRID_STATED_POWER= GRID_SLICE_MW=$$slice_mw \
	  GRID_SPREAD=$(if $(filter slice,$(GRID_SPREAD)),$(GRID_OUT)/spread.tsv) \
	  GRID_LANDINGS=$(POWER_DIR)/landings.tsv GRID_LAYER_RC=flow/guard_top/layer_rc.tcl GRID_BUMPS=$(GRID_BUMPS) \
	  $(OPENROAD_POWER) flow/common/grid_analysis.tcl > $(GRID_OUT)/top.log 2>&1 \
	  || { tail -20 $(GRID_OUT)/top.log; exit 1; }
	@grep '^grid_analysis: drawn' $(GRID_OUT)/top.log
	$(PYTHON) flow/common/grid_report.py --slice-prefix $(GRID_OUT)/slice --top-prefix $(GRID_OUT)/top \
	  --landings $(POWER_DIR)/landings.tsv --corner $(GRID_CORNER) --vdd $(GRID_VDD) --scale $(GRID_SCALE) --spread $(GRID_SPREAD) \
	  --peak-mv $(GRID_PEAK_MV) --slice-pct $(GRID_SLICE_PCT) --top-pct $(GRID_TOP_PCT) --out $(GRID_OUT)/grid_report.json \
	  $(if $(filter 1 1.0 1.00,$(GRID_SCALE)),--measure $(MEASURE_IR)) \
	  --source "$(POWER_TOP_ODB)$(if $(GRID_TRIAL_TOP), on $(GRID_TRIAL_TOP)) with slices from $(POWER_SLICE_ODB)$(if $(GRID_TRIAL_SLICE), on $(GRID_TRIAL_SLICE))"

# The same analysis at 1.25 times the workload's power
ir-peak:
	@$(MAKE) --no-print-directory grid-analysis GRID_SCALE=1.25

# The report must refuse a sum over the limit and a slice without its landings,
# and the shares a slice solve that loses current
GRID_CHECK_ARGS = --landings tests/cases/grid_landings.tsv --corner $(GRID_CORNER) --vdd $(GRID_VDD) --scale 1.0 \
  --peak-mv $(GRID_PEAK_MV) --slice-pct $(GRID_SLICE_PCT) --top-pct $(GRID_TOP_PCT)
grid-report-check:
	@echo "grid-report-check: the good case must pass first"
	@$(PYTHON) flow/common/grid_report.py $(GRID_CHECK_ARGS) --slice-prefix tests/cases/grid_slice_good \
	  --top-prefix tests/cases/grid_top_good > /dev/null || { echo "grid-report-check: FAIL the good case failed"; exit 1; }
	@echo "grid-report-check: a slice drop of 11.0 mV on VDD beside a top drop of 5.0 mV, against 15.2 mV"
	@if $(PYTHON) flow/common/grid_report.py $(GRID_CHECK_ARGS) --slice-prefix tests/cases/grid_slice_over \
	  --top-prefix tests/cases/grid_top_good; then echo "grid-report-check: FAIL the report passed"; exit 1; fi
	@echo "grid-report-check: a top solve without the VSS landings of u_slice5"
	@if $(PYTHON) flow/common/grid_report.py $(GRID_CHECK_ARGS) --slice-prefix tests/cases/grid_slice_good \
	  --top-prefix tests/cases/grid_top_short; then echo "grid-report-check: FAIL the report passed"; exit 1; fi
	@echo "grid-report-check: branch currents whose landings carry 4.0 of the 8.0 mA drawn"
	@if $(PYTHON) flow/common/grid_spread.py --prefix tests/cases/grid_spread_short --power-mw 5.04 --vdd $(GRID_VDD) \
	  --out build/power/grid_spread_check.tsv; then echo "grid-report-check: FAIL the shares were written"; exit 1; fi
	@echo "grid-report-check: refused all three as expected"
