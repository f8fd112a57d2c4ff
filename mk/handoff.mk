# Hand-off views of both levels

HANDOFF_OUT ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOP_RESULTS ?= $(TOP_WORK)/results/asap7/guard_top/base
HANDOFF_VIEW_LOGS ?= $(VIEW_LOGS)

.PHONY: handoff handoff-check liberty-compare liberty-compare-check grid-listing

# Collect the layouts, views and sign-off's extraction, write the netlists
# and resolved constraints from the final databases, and list every file
handoff:
	$(PYTHON) flow/handoff/handoff.py --out $(HANDOFF_OUT) \
	  --slice-results $(SLICE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
	  --slice-stamps $(SLICE_WORK)/chain-stamps --top-stamps $(TOP_WORK)/chain-stamps \
	  --views $(SLICE_VIEWS) --view-logs $(HANDOFF_VIEW_LOGS) --signoff $(HANDOFF_SIGNOFF)

# Compare the slice's Liberty views with its own timing on the final database
LIBERTY_WORK ?= build/liberty
LIBERTY_CORNERS ?= ss tt ff
LIBERTY_ODB ?= $(SLICE_RESULTS)/6_final.odb
LIBERTY_SPEF_DIR ?= $(HANDOFF_SIGNOFF)/guard_slice/parasitics

liberty-compare:
	$(PYTHON) tests/liberty/liberty_compare.py --views $(SLICE_VIEWS) --odb $(LIBERTY_ODB) \
	  --spef-dir $(LIBERTY_SPEF_DIR) --sdc constraints/guard_slice.func.sdc \
	  --work $(LIBERTY_WORK) --corners $(LIBERTY_CORNERS)

# Alter one arc in a copy of the SS view and expect the comparison to name
# it, on the layout timing of the last liberty-compare
liberty-compare-check:
	$(PYTHON) tests/liberty/altered_arc.py --views $(SLICE_VIEWS) --layout $(LIBERTY_WORK) \
	  --work $(LIBERTY_WORK)/altered

# List both levels' supply wires and vias by layer, for the grid description
GRID_LISTING_OUT ?= build/grid

grid-listing:
	mkdir -p $(GRID_LISTING_OUT)
	@for level in guard_slice guard_top; do \
	  odb=$$(test $$level = guard_slice && echo $(SLICE_RESULTS) || echo $(HANDOFF_TOP_RESULTS))/6_final.odb; \
	  test -f $$odb || { echo "grid-listing: FAIL $$odb is missing"; exit 1; }; \
	  GRID_ODB=$$odb openroad -no_splash -no_init -threads 1 -exit flow/handoff/grid_listing.tcl \
	    > $(GRID_LISTING_OUT)/$$level.log 2>&1; \
	  grep -q "^grid_listing: done" $(GRID_LISTING_OUT)/$$level.log || \
	    { echo "grid-listing: FAIL see $(GRID_LISTING_OUT)/$$level.log"; exit 1; }; \
	  grep "^grid_listing:" $(GRID_LISTING_OUT)/$$level.log; \
	done

# Feed the hand-off checks bad copies of a finished hand-off's views
handoff-check:
	$(PYTHON) tests/handoff/bad_views.py --handoff $(HANDOFF_OUT) --views $(SLICE_VIEWS) \
	  --view-logs $(HANDOFF_VIEW_LOGS) --signoff $(HANDOFF_SIGNOFF) --work build/handoff-check
