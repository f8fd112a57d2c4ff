# Unit testbenches

MAC_UNIT_SOURCES := \
	tests/unit/mac_engine_tb.sv \
	rtl/mac_engine.sv \
	rtl/threefish_round.sv \
	rtl/mac_key_schedule.sv \
	rtl/mac_adder.sv \
	rtl/clock_gate.sv \
	rtl/sram_64x256.sv \
	rtl/macros/fakeram7_64x256.sv

# Run the MAC engine testbench at every legal ROUNDS
.PHONY: unit-mac
unit-mac:
	@mkdir -p build/mac
	@for rounds in 2 4 8; do \
		echo "unit-mac: building ROUNDS = $$rounds"; \
		verilator --binary --timing -j 4 -GROUNDS=$$rounds --top-module mac_engine_tb \
			-Mdir build/mac/tb_r$$rounds $(MAC_UNIT_SOURCES) > build/mac/tb_r$$rounds.build.log 2>&1 \
			|| { cat build/mac/tb_r$$rounds.build.log; exit 1; }; \
		build/mac/tb_r$$rounds/Vmac_engine_tb | tee build/mac/tb_r$$rounds.log; \
		grep -q '^PASS mac_engine_tb' build/mac/tb_r$$rounds.log || exit 1; \
	done

KEY_BLOCK_SOURCES := \
	tests/unit/key_block_tb.sv \
	rtl/sram_64x256.sv \
	rtl/macros/fakeram7_64x256.sv

# Check that test mode blocks the key SRAM's read data
.PHONY: unit-keys
unit-keys:
	@mkdir -p build/unit
	@echo "unit-keys: building the key SRAM read-block test"
	@verilator --binary --timing -j 4 --top-module key_block_tb -Mdir build/unit/key_block \
		$(KEY_BLOCK_SOURCES) > build/unit/key_block.build.log 2>&1 \
		|| { cat build/unit/key_block.build.log; exit 1; }
	@build/unit/key_block/Vkey_block_tb | tee build/unit/key_block.log
	@grep -q '^PASS key_block_tb' build/unit/key_block.log

# Prove the staged response merge equal to the frozen one at its ports
.PHONY: unit-fabric-stage
unit-fabric-stage:
	@$(PYTHON) tests/unit/fabric_stage_proof.py --work build/unit/fabric_stage

# Check the ungated error queue input stage against the gated one at its ports
.PHONY: unit-error-input
unit-error-input:
	@$(PYTHON) tests/unit/change_equivalence.py --check error-input --work build/unit/error_input

# Check the egress queue's slot data against the frozen queue at its ports
.PHONY: unit-fabric-egress
unit-fabric-egress:
	@$(PYTHON) tests/unit/change_equivalence.py --check fabric-egress --work build/unit/fabric_egress

# Check every reset synchronizer copy against the single second stage
.PHONY: unit-reset-copies
unit-reset-copies:
	@$(PYTHON) tests/unit/change_equivalence.py --check reset-copies --work build/unit/reset_copies

# Check the link response pair against commit 376c2ea at its ports
.PHONY: unit-link-response
unit-link-response:
	@$(PYTHON) tests/unit/change_equivalence.py --check link-response --work build/unit/link_response

# Check the request check and its first stage's gate against commit 376c2ea
.PHONY: unit-request-gate
unit-request-gate:
	@$(PYTHON) tests/unit/change_equivalence.py --check request-gate --work build/unit/request_gate

# Check both link port changes, in parallel under make -j2
.PHONY: unit-link-ports
unit-link-ports: unit-link-response unit-request-gate

# Check the merge's ready flop against commit 734cb9d at its ports
.PHONY: unit-merge-ready
unit-merge-ready:
	@$(PYTHON) tests/unit/change_equivalence.py --check merge-ready --work build/unit/merge_ready

# Prove the bound on a fabric beat's wait behind local responses
.PHONY: unit-merge-wait
unit-merge-wait:
	@$(PYTHON) tests/unit/change_equivalence.py --check merge-wait --work build/unit/merge_wait

# Check the write buffer's port ready and write-out state against commit 734cb9d
.PHONY: unit-write-selects
unit-write-selects:
	@$(PYTHON) tests/unit/change_equivalence.py --check write-selects --work build/unit/write_selects

# Check the write buffer's registered read index against commit f9733ef
.PHONY: unit-write-reads
unit-write-reads:
	@$(PYTHON) tests/unit/change_equivalence.py --check write-reads --work build/unit/write_reads

# Prove the write buffer's engine feed and shared read on the file alone
.PHONY: unit-write-feed
unit-write-feed:
	@$(PYTHON) tests/unit/change_equivalence.py --check write-feed --work build/unit/write_feed

# Check the egress queue's split write_left against commit 734cb9d
.PHONY: unit-egress-offer
unit-egress-offer:
	@$(PYTHON) tests/unit/change_equivalence.py --check egress-offer --work build/unit/egress_offer

# Check the three late-select modules, in parallel under make -j3
.PHONY: unit-late-selects
unit-late-selects: unit-merge-ready unit-write-selects unit-egress-offer

# Check the MAC engine's early fresh select against commit f9733ef at its ports
.PHONY: unit-mac-select
unit-mac-select:
	@$(PYTHON) tests/unit/change_equivalence.py --check mac-select --work build/unit/mac_select

# Check the MAC key schedule's registered rotation against commit 9113808 at the engine's ports
.PHONY: unit-mac-schedule
unit-mac-schedule:
	@$(PYTHON) tests/unit/change_equivalence.py --check mac-schedule --work build/unit/mac_schedule

# Prove that the write buffer's feed and write-out pass over a waiting slot at most 63 times
.PHONY: unit-write-turns
unit-write-turns:
	@$(PYTHON) tests/unit/change_equivalence.py --check write-turns --work build/unit/write_turns

# Prove that the tracker's releases pass over a ready entry at most 15 times
.PHONY: unit-tracker-turns
unit-tracker-turns:
	@$(PYTHON) tests/unit/change_equivalence.py --check tracker-turns --work build/unit/tracker_turns
