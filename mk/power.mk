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
POWER_SLICE_LIB ?= build/views/guard_slice_tt.lib
POWER_MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(POWER_PLATFORM)/lib/NLDM/$(macro).lib)

# Window of the workload run, in guard cycles after its generators start
POWER_WINDOW_START := 600
POWER_WINDOW_END := 1600

# Supply and the shares of the drop budget
GRID_VDD := 0.70
GRID_SLICE_PCT := 0.30
GRID_TOP_PCT := 1.85
GRID_STATED_MACROS := fakeram7_64x256=1.2e-3,fakeram7_64x28=0.3e-3

# M7 landings on the slice, from the top's grid and floorplan (um)
GRID_M7_PITCH := 10.176
GRID_M7_VDD_X := 6.380
GRID_M7_PAIR_GAP := 1.6

# Grid scripts that replace each database's own grid on a copy before the solve
GRID_TRIAL_SLICE ?=
GRID_TRIAL_TOP ?=
GRID_TRIAL_TOP_NUMBERS ?= flow/guard_top/grid.tcl
GRID_SLICE_ODB = $(if $(GRID_TRIAL_SLICE),$(POWER_DIR)/trial_slice.odb,$(POWER_SLICE_ODB))
GRID_TOP_ODB = $(if $(GRID_TRIAL_TOP),$(POWER_DIR)/trial_top.odb,$(POWER_TOP_ODB))

# landings (the top's M7 pairs) or pins (every micron of each M6 pin, as sign-off feeds it)
GRID_FEED ?= landings

POWER_ENV = PLATFORM_DIR=$(POWER_PLATFORM) TMPDIR=/tmp
OPENROAD_POWER = openroad -no_init -threads 4 -exit

.PHONY: power-activity power-slice grid-trials grid-analysis grid-tracks grid-report-check grid-tracks-check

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
	  --top-report $(POWER_DIR)/grid_top.rpt --out $(POWER_DIR)/power_summary.json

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

# Static drop of the slice on its own grid, then of the top from the bumps
grid-analysis: grid-trials
	@test -f $(POWER_DIR)/activity_$(POWER_SLICE).tsv || $(MAKE) --no-print-directory power-activity
	@echo "grid-analysis: slice grid fed at its $(GRID_FEED)"
	@$(POWER_ENV) POWER_CORNER=TT POWER_EXTRA_LIBS="$(POWER_MACRO_LIBS)" POWER_ODB=$(GRID_SLICE_ODB) \
	  POWER_SDC=$(POWER_SLICE_SDC) POWER_ACTIVITY=$(POWER_DIR)/activity_$(POWER_SLICE).tsv POWER_OUT=$(POWER_DIR)/grid_slice \
	  GRID_LEVEL=slice GRID_VDD=$(GRID_VDD) GRID_STATED_POWER=$(GRID_STATED_MACROS) GRID_FEED=$(GRID_FEED) \
	  GRID_M7_PITCH=$(GRID_M7_PITCH) GRID_M7_VDD_X=$(GRID_M7_VDD_X) GRID_M7_PAIR_GAP=$(GRID_M7_PAIR_GAP) \
	  $(OPENROAD_POWER) flow/common/grid_analysis.tcl > $(POWER_DIR)/grid_slice.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/grid_slice.log; exit 1; }
	@grep '^grid_analysis: drawn' $(POWER_DIR)/grid_slice.log
	@slice_mw=$$(sed -n 's/^grid_analysis: drawn \([0-9.]*\) mW.*/\1/p' $(POWER_DIR)/grid_slice.log); \
	echo "grid-analysis: top grid fed at the bumps, each slice drawing $$slice_mw mW"; \
	$(POWER_ENV) POWER_CORNER=TT POWER_EXTRA_LIBS="$(POWER_SLICE_LIB)" POWER_ODB=$(GRID_TOP_ODB) \
	  POWER_SDC=$(POWER_TOP_SDC) POWER_ACTIVITY=$(POWER_DIR)/activity_top.tsv POWER_OUT=$(POWER_DIR)/grid_top \
	  GRID_LEVEL=top GRID_VDD=$(GRID_VDD) GRID_STATED_POWER=guard_slice=$$(echo "$$slice_mw / 1000" | bc -l) \
	  GRID_LAYER_RC=flow/guard_top/layer_rc.tcl GRID_BUMPS=signoff/guard_top.bumps.toml \
	  $(OPENROAD_POWER) flow/common/grid_analysis.tcl > $(POWER_DIR)/grid_top.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/grid_top.log; exit 1; }
	@status=0; \
	$(PYTHON) flow/common/grid_report.py --level slice --prefix $(POWER_DIR)/grid_slice --vdd $(GRID_VDD) \
	  --limit-pct $(GRID_SLICE_PCT) --out $(POWER_DIR)/grid_slice.json || status=1; \
	$(PYTHON) flow/common/grid_report.py --level top --prefix $(POWER_DIR)/grid_top --vdd $(GRID_VDD) \
	  --limit-pct $(GRID_TOP_PCT) --slice-result $(POWER_DIR)/grid_slice.json --measure build/measure/ir_slices.json \
	  --source "$(POWER_TOP_ODB)$(if $(GRID_TRIAL_TOP), on $(GRID_TRIAL_TOP)) with slices from $(POWER_SLICE_ODB)$(if $(GRID_TRIAL_SLICE), on $(GRID_TRIAL_SLICE))" \
	  --out $(POWER_DIR)/grid_top.json || status=1; \
	exit $$status

# The report must refuse a drop over the share
grid-report-check:
	@echo "grid-report-check: a slice drop of 2.5 mV against the 2.1 mV share"
	@if $(PYTHON) flow/common/grid_report.py --level slice --prefix tests/cases/grid_over_share --vdd $(GRID_VDD) \
	  --limit-pct $(GRID_SLICE_PCT); then echo "grid-report-check: FAIL the report passed"; exit 1; fi
	@echo "grid-report-check: refused as expected"
