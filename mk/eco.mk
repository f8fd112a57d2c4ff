# Slice timing ECO on the routed database

ECO_LOG = $(SLICE_LOGS)/5_2_eco.log
ECO_CORES ?= 8
ECO_SCRIPT ?= $(CURDIR)/flow/guard_slice/eco.tcl

# Everything up to global routing is taken as it stands, so that only the
# new 5_2_route.odb drives fill, the final report and the GDS
ECO_ORFS = $(foreach file,3_place.odb 3_place.sdc 4_1_cts.odb 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc,-o $(SLICE_RESULTS)/$(file))

.PHONY: eco-slice

# Keep the router's database as 5_2_route_pre_eco.odb, which every ECO run
# starts from. A 5_2_route.odb newer than the ECO's log comes from a new
# route and replaces it.
eco-slice:
	@test -f $(SLICE_RESULTS)/5_2_route.odb || \
	  { echo "eco-slice: FAIL no 5_2_route.odb in $(SLICE_RESULTS), run make route-slice"; exit 1; }
	@if [ ! -f $(SLICE_RESULTS)/5_2_route_pre_eco.odb ] || [ ! -f $(ECO_LOG) ] || \
	    [ $(SLICE_RESULTS)/5_2_route.odb -nt $(ECO_LOG) ]; then \
	  echo "eco-slice: keeping the routed database as 5_2_route_pre_eco.odb"; \
	  cp -p $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_pre_eco.odb; \
	fi
	@echo "eco-slice: extraction of the routed slice, in a session of its own"
	$(call orfs,guard_slice,$(SLICE_WORK),NUM_CORES=4 run \
	  RUN_SCRIPT=$(CURDIR)/flow/guard_slice/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract)
	@grep -q "^eco_extract: wrote" $(SLICE_LOGS)/5_2_eco_extract.log || \
	  { echo "eco-slice: FAIL no extraction, see $(SLICE_LOGS)/5_2_eco_extract.log"; exit 1; }
	@echo "eco-slice: hold and setup repair, then the changed nets routed again"
	$(call orfs,guard_slice,$(SLICE_WORK),NUM_CORES=$(ECO_CORES) run \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco)
	@grep -q "^eco: done" $(ECO_LOG) || { echo "eco-slice: FAIL, see $(ECO_LOG)"; exit 1; }
	@grep "^eco: " $(ECO_LOG) | tail -6
	@echo "eco-slice: fill cells, final report, netlist and GDS"
	$(call orfs,guard_slice,$(SLICE_WORK),NUM_CORES=4 $(ECO_ORFS) finish)
	@test $(SLICE_RESULTS)/6_final.gds -nt $(SLICE_RESULTS)/5_2_route.odb || \
	  { echo "eco-slice: FAIL 6_final.gds is older than the ECO"; exit 1; }
	@echo "eco-slice: object names that the parasitics readers refuse, and the SPEF again"
	$(call orfs,guard_slice,$(SLICE_WORK),NUM_CORES=4 run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/rename_objects.tcl RUN_LOG_NAME_STEM=6_rename)
	@grep -q "^rename_objects: wrote 6_final.spef" $(SLICE_LOGS)/6_rename.log || \
	  { echo "eco-slice: FAIL no renamed SPEF, see $(SLICE_LOGS)/6_rename.log"; exit 1; }
	@echo "eco-slice: $(SLICE_RESULTS)/6_final.odb and 6_final.gds"
