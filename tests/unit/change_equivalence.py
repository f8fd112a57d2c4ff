#!/usr/bin/env python3
# RTL change equivalence

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
REFERENCE_COMMIT = "b3ac0e5"
BUILD_LIMIT = 600
PROOF_LIMIT = 3600
BASE_LIMIT = 900
STEP_LIMIT = 1200
MEMORY_LIMIT_KB = 2_500_000

# A record reaches an entry two cycles after its valid, a lost record needs two
# more to become the count record, and any entry reaches the head within three
# pops. With the two reset cycles, three pops to move the read pointer and two
# cycles to overflow the four entries, about 16 cycles reach every pointer,
# count and pending count record, so 24 cycles leave a third in hand. The
# 16-bit drop count saturates only after 65,535 lost records, far outside it.
ERROR_INPUT = {
    "modules": ["error_queue"],
    "miter": "error_input_miter",
    "harness": "error_input_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 48,
    "runs": [
        {
            "name": "mutant_ungated_valid",
            "what": "the poison word is queued without its held valid",
            "source": "    candidate_valid[2] = poison_held;\n",
            "mutant": "    candidate_valid[2] = 1'b1;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_late_word",
            "what": "the framing word loads one cycle late",
            "source": "    framing_word <= framing_record;\n  end\n",
            "mutant": "    framing_early <= framing_record;\n    framing_word <= framing_early;\n  end\n",
            "declare": ("  always_ff @(posedge clk) begin\n    request_word <= request_record;\n",
                        "  request_t framing_early;\n\n"),
            "expect": "differ",
        },
        {
            "name": "ungated_words",
            "what": "the file in the worktree",
            "expect": "equal",
        },
    ],
}

# The old synchronizer is two flops deep and the new one three where it has a
# copy rank, so three edges after any start both modules and the miter's delay
# flop hold the same state, and each transition out of it shows within one
# more cycle. Ten cycles cover that several times over.
RESET_COPIES = {
    "modules": ["reset_sync"],
    "miter": "reset_copies_miter",
    "harness": "reset_copies_harness",
    "sources": [],
    "frames": 20,
    "runs": [
        {
            "name": "mutant_constant_copy",
            "what": "the last of ten copies loads a constant low",
            "source": "        copy[unit] <= second;\n",
            "mutant": "        copy[unit] <= (unit == COPIES - 1) ? 1'b0 : second;\n",
            "copies": 10,
            "expect": "differ",
        },
        {
            "name": "mutant_first_stage_copy",
            "what": "every one of ten copies loads the first stage",
            "source": "        copy[unit] <= second;\n",
            "mutant": "        copy[unit] <= first;\n",
            "copies": 10,
            "expect": "differ",
        },
        {
            "name": "mutant_single_first",
            "what": "one copy, taken from the first stage",
            "source": "    assign copy = second;\n",
            "mutant": "    assign copy = first;\n",
            "copies": 1,
            "expect": "differ",
        },
        {
            "name": "mutant_port_reset_copy",
            "what": "the port reset is taken from the copy rank",
            "source": "  assign port_reset = test_mode ? !reset_n_in : second;\n",
            "mutant": "  assign port_reset = test_mode ? !reset_n_in : copy[0];\n",
            "copies": 10,
            "expect": "differ",
        },
        {
            "name": "copies_10",
            "what": "the file in the worktree, ten copies as in the slice",
            "copies": 10,
            "expect": "equal",
        },
        {
            "name": "copies_9",
            "what": "the file in the worktree, nine copies as in the top's guard domain",
            "copies": 9,
            "expect": "equal",
        },
        {
            "name": "copies_1",
            "what": "the file in the worktree, one copy as in the top's fabric domain",
            "copies": 1,
            "expect": "equal",
        },
    ],
}

# Both files take a request into the register on the same edges. The new one's
# read pointer runs ahead of the old one's by the number of reads that went
# straight to the register, so a pair of pointers with any offset needs up to
# five such reads, five pops and three cycles to fill the six slots, and a
# full queue takes six more cycles to drain. With the reset cycle that is
# about 20 cycles, and 24 leave a few in hand. That search did not end within
# the hour, so the file in the worktree is proved instead by induction on the
# two copies' registers, matched as in fabric_egress_miter.sv.
FABRIC_EGRESS = {
    "modules": ["fabric_egress"],
    "miter": "fabric_egress_miter",
    "harness": "fabric_egress_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 48,
    "runs": [
        {
            "name": "mutant_no_skip",
            "what": "the read pointer moves on pops only",
            "source": "      if (request_load) begin\n        queue_read <=",
            "mutant": "      if (register_free && queue_count != 0) begin\n        queue_read <=",
            "expect": "differ",
        },
        {
            "name": "mutant_direct_counted",
            "what": "a read sent straight to the register stays counted",
            "source": "      queue_count <= request_load ? count_loaded : count_kept;\n",
            "mutant": "      queue_count <= (register_free && queue_count != 0) ? count_loaded : count_kept;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_straight_unwritten",
            "what": "a decided read that goes straight to the register is not written to its slot",
            "source": "        queue_write[e] = decision_valid | side_push;\n",
            "mutant": "        queue_write[e] = (decision_valid & !register_free) | side_push;\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "slot_data",
            "what": "the file in the worktree",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {"base": 12, "depth": 6},
}

# The ready term reads local_stays only while the port ready is low. Out of the
# two reset cycles a notice is queued in one cycle, owns the link in the next,
# is in the output register in the third and a beat behind it reaches the skid
# entry in the fourth. The fabric count, open flag and local count that the
# term also reads are set meanwhile, at a beat and two notices a cycle, so about
# nine cycles reach every value of the term and show it at fabric_rsp_ready,
# and 14 leave a third in hand.
LINK_RESPONSE = {
    "modules": ["response_merge", "response_output"],
    "commit": "376c2ea",
    "miter": "link_response_miter",
    "harness": "link_response_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 28,
    "runs": [
        {
            "name": "mutant_skid_only",
            "what": "local_stays misses the head beat that the full register sends to the skid entry",
            "module": "response_output",
            "source": "  assign local_stays = (skid_valid | (head_valid & full)) & (skid_valid ? skid_local : head_local);\n",
            "mutant": "  assign local_stays = skid_valid & skid_local;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_held_ignored",
            "what": "the merge's idle ready ignores local_stays while the port ready is low",
            "module": "response_merge",
            "source": "                         & ((!local_waiting & !local_stays) | fabric_open);\n",
            "mutant": "                         & (!local_waiting | fabric_open);\n",
            "expect": "differ",
        },
        {
            "name": "port_ready_select",
            "what": "the files in the worktree",
            "expect": "equal",
        },
    ],
}

# The copy and the ready flop load the same next value, so a copy that goes
# wrong shows at the gate enables in the cycle it does. At the ports, a request
# taken in the first cycle of ready after the four reset cycles reaches the
# decision three cycles later, and its record reaches the two requests behind
# it, 11 cycles in all, so 12 leave one in hand. The attribute table and its
# read register start at zero in both copies, since tables that start unequal
# read unequal attributes.
REQUEST_GATE = {
    "modules": ["request_check"],
    "commit": "376c2ea",
    "miter": "request_gate_miter",
    "harness": "request_gate_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_64x28.sv", "rtl/macros/fakeram7_64x28.sv"],
    "tables": "w:*u_attr.u_ram.*",
    "frames": 24,
    "runs": [
        {
            "name": "mutant_late_copy",
            "what": "gate_ready loads one cycle after request_ready",
            "source": "      gate_ready <= ready_next;\n",
            "mutant": "      gate_ready <= request_ready;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_reset_open",
            "what": "gate_ready resets high",
            "source": "      gate_ready <= 1'b0;\n",
            "mutant": "      gate_ready <= 1'b1;\n",
            "expect": "differ",
        },
        {
            "name": "gate_copy",
            "what": "the file in the worktree",
            "expect": "equal",
        },
    ],
}

# The ready flop reads the fabric count, the open flag, the local count and
# both port inputs. Out of the two reset cycles two beats fill the fabric
# entries in two cycles, a notice queued meanwhile waits behind them, and the
# last beat of the response clears the open flag, so about six cycles reach
# every value of the kept terms and show them at fabric_rsp_ready. Twelve
# cycles leave half in hand.
MERGE_READY = {
    "modules": ["response_merge"],
    "commit": "734cb9d",
    "miter": "merge_ready_miter",
    "harness": "merge_ready_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 24,
    "runs": [
        {
            "name": "mutant_quiet_open",
            "what": "the ready without a valid ignores local_stays while the port ready is low",
            "source": "  assign ready_quiet_held = !port_reset & ready_idle_held;\n",
            "mutant": "  assign ready_quiet_held = !port_reset & ready_idle;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_open_reset",
            "what": "the ready with a valid and the port ready loses its reset",
            "source": "  assign ready_valid_open = !port_reset & (fabric_rsp_ready ? ready_taken : ready_idle_due);\n",
            "mutant": "  assign ready_valid_open = fabric_rsp_ready ? ready_taken : ready_idle_due;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_early_due",
            "what": "a fabric beat becomes due after one cycle of waiting",
            "source": "  assign due_more = !fabric_rsp_ready & (fabric_due | (wait_count == 3'd6));\n",
            "mutant": "  assign due_more = !fabric_rsp_ready & (fabric_due | (wait_count == 3'd0));\n",
            "expect": "differ",
        },
        {
            "name": "late_valid",
            "what": "the file in the worktree",
            "expect": "equal",
        },
    ],
}

# A slot that a result marks passed in the first cycle out of reset is picked
# to leave in the next, sends its word in the one after, and waits for
# write_left in the fourth, so out_state reaches OUT_READ0 about seven cycles
# after the start. An order pushed in the first free cycle raises the ready in
# the next and its two beats pop it two cycles later. Twelve cycles cover both
# with a few in hand. Every flop and memory word starts at zero in both copies,
# because slot_held and slot_resends have no reset and the free inputs can
# pass or drop a slot that was never allocated. The memory models are cut out
# of both copies as described in write_selects_miter.sv, because mapped to
# flops they took the build past its memory limit, and the file in the
# worktree is proved by induction on the two copies' registers, which match
# one for one. The miter pushes a decided write only while the order queue has
# room, as the request check does, since the two files differ after a push into
# the full queue. It also holds line_ready low in both copies, so the engine
# feed never starts and the check says nothing of the feed or of the yield of
# the shared read to it. The design is taken from commit bf3657e, the last
# before the round-robin picks, which change the order of write-outs and
# notices at the ports and so end the equality that this check proves.
WRITE_SELECTS = {
    "modules": ["write_buffer"],
    "commit": "734cb9d",
    "design_commit": "bf3657e",
    "miter": "write_selects_miter",
    "harness": "write_selects_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_64x256.sv", "rtl/regfile_64x64.sv",
                "rtl/macros/fakeram7_64x256.sv", "rtl/macros/fakeregfile_64x64.sv"],
    "tables": "w:*",
    "frames": 24,
    "runs": [
        {
            "name": "mutant_first_beat_pop",
            "what": "the port ready counts a pop at the first beat of a write",
            "source": "  assign ready_taking = !port_reset & ((order_count + 3'(order_push) - 3'(beat_ready & beat)) != 0);\n",
            "mutant": "  assign ready_taking = !port_reset & ((order_count + 3'(order_push) - 3'(beat_ready)) != 0);\n",
            "expect": "differ",
        },
        {
            "name": "mutant_wait_reset",
            "what": "write_left moves out_state in a reset cycle",
            "source": "  assign wait_select = !reset & (out_state == OUT_WAIT);\n",
            "mutant": "  assign wait_select = out_state == OUT_WAIT;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_push_ignored",
            "what": "the port ready without a beat ignores an order pushed in the same cycle",
            "source": "  assign ready_waiting = !port_reset & ((order_count + 3'(order_push)) != 0);\n",
            "mutant": "  assign ready_waiting = !port_reset & (order_count != 0);\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "late_selects",
            "what": "the file at commit bf3657e",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {
        "base": 12,
        "depth": 6,
        "scorr": True,
        "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_64x256.sv", "rtl/regfile_64x64.sv",
                    "tests/unit/memory_ports.sv"],
        "cells": ["t:fakeram7_64x256", "t:fakeregfile_64x64"],
        "shared": ["u_wbuf0.ram_data", "u_wbuf1.ram_data", "u_macs.read_data"],
    },
}

# The write buffer whose shared metadata read takes the write-out or notice
# slot from a register loaded a cycle ahead, against the parent's read behind
# the feed and write-out state. The miter and the proof are those of
# WRITE_SELECTS, whose register match also holds the new meta_slot to the slot
# that the parent selects, so every port is compared in every cycle. The
# planted fault loads the notice slot a cycle late. It shows within the base
# case, since a slot can fail its check in the first cycle after reset, is
# picked in the next and sends its notice in the one after. With line_ready
# held low the select is compared only on its write-out and notice side.
# The design is taken from commit bf3657e, as in WRITE_SELECTS.
WRITE_READS = {
    "modules": ["write_buffer"],
    "commit": "f9733ef",
    "design_commit": "bf3657e",
    "miter": "write_selects_miter",
    "harness": "write_selects_harness",
    "sources": WRITE_SELECTS["sources"],
    "tables": "w:*",
    "frames": 24,
    "runs": [
        {
            "name": "mutant_late_notice_slot",
            "what": "the read register loads the notice slot a cycle late",
            "source": "      meta_slot <= notice_next;\n",
            "mutant": "      meta_slot <= notice_pick;\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "registered_slot",
            "what": "the file at commit bf3657e",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": WRITE_SELECTS["proof"],
}

# The egress pair as in FABRIC_EGRESS, against the parent commit, for the split
# of write_left into its registered part and fabric_req_ready.
EGRESS_OFFER = {
    "modules": ["fabric_egress"],
    "commit": "734cb9d",
    "miter": "fabric_egress_miter",
    "harness": "fabric_egress_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 24,
    "runs": [
        {
            "name": "mutant_read_offered",
            "what": "write_left marks a read leaving",
            "source": "  assign write_offered = fabric_req_valid & (fabric_req_data[49:46] == OP_WRITE);\n",
            "mutant": "  assign write_offered = fabric_req_valid & (fabric_req_data[49:46] == OP_READ);\n",
            "expect": "differ",
        },
        {
            "name": "write_offered",
            "what": "the file in the worktree",
            "expect": "equal",
        },
    ],
}

# A line taken in the first cycle out of reset has its key fetched and settled
# in the next two, and its half 0 enters in the cycle after, so the early
# select first decides an entry about five cycles after the start, and a wrong
# one shows at line_ready within two more. Twelve cycles leave a few in hand.
# The results take 72 cycles a line, far past any search, so the file is
# proved by induction on the two copies' registers, which match one
# for one, with the new select flops matched to the old combinational select.
# The key SRAM, both Threefish rounds, the key schedule and the four adders are
# cut out of both copies, and the old copy reads the new copy's outputs, as the
# write buffer's memories are in WRITE_SELECTS. The miter compares the inputs
# of every cut block at every step. The design is taken from commit 9113808,
# the last before RTL change 25 moved the schedule's word selects into
# registers and renamed its index ports, which MAC_SCHEDULE proves.
MAC_SELECT = {
    "modules": ["mac_engine"],
    "commit": "f9733ef",
    "design_commit": "9113808",
    "miter": "mac_select_miter",
    "harness": "mac_select_harness",
    "sources": ["tests/unit/clock_gate_model.sv", "rtl/sram_64x256.sv", "tests/unit/memory_ports.sv",
                "tests/unit/mac_ports.sv", "tests/unit/schedule_ports.sv"],
    "tables": "w:*",
    "frames": 24,
    "runs": [
        {
            "name": "mutant_unsettled_entry",
            "what": "the early select lets half 0 enter before the key has settled",
            "source": "  assign enter_early = staged_valid & !entering & !key_fetch & half[ROUNDS-1]\n",
            "mutant": "  assign enter_early = staged_valid & !entering & half[ROUNDS-1]\n",
            "expect": "differ",
        },
        {
            "name": "mutant_word_entry",
            "what": "the select copy of state[0]'s top word misses the half 1 entry",
            "source": "      fresh_copy <= {4{enter_early | entering_early}};\n",
            "mutant": "      fresh_copy <= {enter_early, {3{enter_early | entering_early}}};\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "early_select",
            "what": "the file at commit 9113808",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {
        "base": 12,
        "depth": 6,
        "scorr": True,
        "sources": ["tests/unit/clock_gate_model.sv", "rtl/sram_64x256.sv", "tests/unit/memory_ports.sv",
                    "tests/unit/mac_ports.sv", "tests/unit/schedule_ports.sv"],
        "cells": ["t:fakeram7_64x256", "t:threefish_round", "t:mac_key_schedule", "t:mac_adder"],
        "shared": ["u_keys.ram_data", "round_out", "g_stage[0].g_inject.next_word1",
                   "g_stage[0].g_inject.next_sum01", "g_stage[0].g_inject.next_word3",
                   "g_stage[0].g_inject.next_sum23", "fresh_sum01_next", "fresh_word1_next", "fresh_sum23_next",
                   "final_word"],
    },
}

# The engine and key schedule of RTL change 25 against the pair at commit
# 9113808, proved by induction on a match of the two copies' registers as in
# MAC_SELECT, with the new select registers matched to the old combinational
# decode of the index and enable. The schedules stay in and only their adders
# are cut. A valid block's pass count is held in range, because the two
# decodes differ only for an index past the last subkey. With the rounds cut
# the ports no longer depend on the subkeys, so a wrong word shows only in the
# register match. The schedule first looks up subkey 1 about seven cycles
# after reset, where a wrong rotation shows, so the base case runs 15 cycles.
MAC_SCHEDULE = {
    "modules": ["mac_engine", "mac_key_schedule"],
    "commit": "9113808",
    "miter": "mac_schedule_miter",
    "harness": "mac_schedule_harness",
    "sources": ["tests/unit/clock_gate_model.sv", "rtl/sram_64x256.sv", "tests/unit/memory_ports.sv",
                "tests/unit/mac_ports.sv"],
    "tables": "w:*",
    "runs": [
        {
            "name": "mutant_rotation_entry",
            "what": "word 3 of subkey 1 is taken from key word 0",
            "module": "mac_key_schedule",
            "source": "        select3[(s + 3) % 5] <= 1'b1;\n",
            "mutant": "        select3[(s == 1) ? 0 : (s + 3) % 5] <= 1'b1;\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "mutant_current_index",
            "what": "the select registers load the index of the current pass count",
            "source": "        assign next_round = 7'((int'(pass_next[EARLIER]) + 1) * ROUNDS + k);\n",
            "mutant": "        assign next_round = 7'((int'(pass[EARLIER]) + 1) * ROUNDS + k);\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "mutant_enable_ignored",
            "what": "the select registers load while no subkey is due",
            "module": "mac_key_schedule",
            "source": "      if (next_enable && next_index == 5'(s)) begin\n",
            "mutant": "      if (next_index == 5'(s)) begin\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "registered_rotation",
            "what": "the files in the worktree",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {
        "base": 30,
        "depth": 6,
        "scorr": True,
        "sources": ["tests/unit/clock_gate_model.sv", "rtl/sram_64x256.sv", "tests/unit/memory_ports.sv",
                    "tests/unit/mac_ports.sv"],
        "cells": ["t:fakeram7_64x256", "t:threefish_round", "t:mac_adder"],
        "shared": ["u_keys.ram_data", "round_out", "g_stage[0].g_inject.next_word1",
                   "g_stage[0].g_inject.next_sum01", "g_stage[0].g_inject.next_sum23", "fresh_sum01_next",
                   "fresh_word1_next", "fresh_sum23_next", "final_word"],
    },
}

# A fabric beat becomes due after seven cycles without a handshake and is
# taken in the next cycle but one, so with the link port ready no beat waits a
# ninth cycle. A beat taken in cycle 0 must also leave the merge by cycle 2,
# behind at most the second beat of a local read response. The miter counts
# the cycles waited and matches the merge's wait count and due flag to that
# count for the induction. Local notices are pushed only with room, as the
# request check does. Thirty cycles from reset cover three full waits behind a
# queue of eight notices.
MERGE_WAIT = {
    "modules": ["response_merge"],
    "miter": "merge_wait_miter",
    "harness": "merge_wait_harness",
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "frames": 60,
    "runs": [
        {
            "name": "mutant_due_ignored",
            "what": "the ready with a valid ignores a due beat",
            "source": "  assign ready_valid_open = !port_reset & (fabric_rsp_ready ? ready_taken : ready_idle_due);\n",
            "mutant": "  assign ready_valid_open = !port_reset & (fabric_rsp_ready ? ready_taken : ready_idle);\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "mutant_local_first",
            "what": "the owner serves local responses ahead of fabric beats already taken",
            "source": "      if (fabric_count_next != 0) begin\n        owner_next = OWNER_FABRIC;\n      end else if (local_waiting) begin\n        owner_next = OWNER_LOCAL;\n",
            "mutant": "      if (local_waiting) begin\n        owner_next = OWNER_LOCAL;\n      end else if (fabric_count_next != 0) begin\n        owner_next = OWNER_FABRIC;\n",
            "method": "proof",
            "expect": "differ",
        },
        {
            "name": "bounded_wait",
            "what": "the file in the worktree",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {"base": 60, "depth": 12},
}

# The write buffer alone, with the engine feed running, proved by induction
# on the properties and invariants of write_feed_miter.sv. The half memories
# are cut and read free data, and the MAC register file keeps one watched
# address (feed_memories.sv). A planted fault shows once a line is offered,
# about eight cycles after reset, or once a slot that passed or failed its
# check meets a fetch, about twelve cycles after reset, so the planted faults
# are searched for 15 cycles against the properties alone. The proof's base
# case stops at ten cycles, which covers the induction's depth several times,
# because each further cycle took about four times as long as the one before.
WRITE_FEED = {
    "modules": ["write_buffer"],
    "miter": "write_feed_miter",
    "harness": "write_feed_harness",
    "reference": False,
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_64x256.sv", "rtl/regfile_64x64.sv",
                "tests/unit/feed_memories.sv"],
    "memories": True,
    "frames": 30,
    "runs": [
        {
            "name": "mutant_start_select",
            "what": "the read's index keeps its slot in the feed_start cycle, so the fetch reads another slot",
            "source": "    end else if (feed_start) begin\n      meta_slot <= feed_pick;\n",
            "mutant": "    end else if (feed_start) begin\n      meta_slot <= meta_slot;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_write_no_yield",
            "what": "write_valid no longer yields to feed_fetch",
            "source": "  assign write_valid = (out_state == OUT_WORD) & !feed_fetch;\n",
            "mutant": "  assign write_valid = out_state == OUT_WORD;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_mac_pick",
            "what": "the MAC register file reads at feed_pick in the feed_fetch cycle",
            "source": "    .read_address  (line_slot),\n",
            "mutant": "    .read_address  (feed_pick),\n",
            "expect": "differ",
        },
        {
            "name": "mutant_notice_start",
            "what": "the retry notice yields to feed_start in place of feed_fetch",
            "source": "  assign notice_push = notice_waiting & notice_room & !feed_fetch & (out_state != OUT_WORD)\n",
            "mutant": "  assign notice_push = notice_waiting & notice_room & !feed_start & (out_state != OUT_WORD)\n",
            "expect": "differ",
        },
        {
            "name": "mutant_serial_halves",
            "what": "the feed reads half 1 only after half 0",
            "source": "  assign feed_read1 = (feed_state == FEED_GATHER) & feed_need1 & !reserve1;\n",
            "mutant": "  assign feed_read1 = (feed_state == FEED_GATHER) & feed_need1 & !reserve1 & !feed_need0;\n",
            "expect": "differ",
        },
        {
            "name": "mutant_long_fetch",
            "what": "feed_fetch stays set while both halves are still needed",
            "source": "      feed_fetch <= feed_start;\n",
            "mutant": "      feed_fetch <= feed_start | (feed_fetch & feed_need0 & feed_need1);\n",
            "expect": "differ",
        },
        {
            "name": "feed_fetch",
            "what": "the file in the worktree",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {
        "base": 20,
        "depth": 6,
        "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_64x256.sv", "rtl/regfile_64x64.sv",
                    "tests/unit/feed_memories.sv"],
        "cells": ["t:fakeram7_64x256"],
        "shared": [],
    },
}

# The write buffer alone, with the environment of WRITE_FEED, proved by
# induction on the pick order of write_turns_miter.sv for one watched slot,
# which may be any slot. Every feed_start or out_start that passes over the
# watched slot while it was already waiting must take a slot that comes
# before it in round-robin order from the last slot taken, and a count of the
# passes, held with the slots still ahead of it to 63 in all, must never pass
# 63. A lowest-first pick shows once two slots wait together, at cycle 9 for
# the feed and at cycle 14 for the write-out, so the planted faults are
# searched for 22 cycles. A 64th pass lies far past any search and is proved
# only by the induction.
WRITE_TURNS = {
    "modules": ["write_buffer"],
    "miter": "write_turns_miter",
    "harness": "write_turns_harness",
    "reference": False,
    "sources": WRITE_FEED["sources"],
    "memories": True,
    "frames": 44,
    "runs": [
        {
            "name": "mutant_lowest_feed",
            "what": "the engine feed picks the lowest ready slot",
            "source": "    feed_all = pick_after(feed_candidates, '0, line_slot);\n",
            "mutant": "    feed_all = pick64(feed_candidates, '0);\n",
            "expect": "differ",
        },
        {
            "name": "mutant_lowest_leave",
            "what": "the write-out picks the lowest slot ready to leave",
            "source": "    leave_all = pick_after(leave_candidates, poisoned_vector, out_slot);\n",
            "mutant": "    leave_all = pick64(leave_candidates, poisoned_vector);\n",
            "expect": "differ",
        },
        {
            "name": "round_robin",
            "what": "the file in the worktree",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {
        "base": 20,
        "depth": 6,
        "sources": WRITE_FEED["proof"]["sources"],
        "cells": ["t:fakeram7_64x256"],
        "shared": [],
    },
}

# The tracker alone, proved by induction on the release order of
# tracker_turns_miter.sv for one watched entry, which may be any entry. Every
# read grant or write release that passes over a ready entry must take one
# ready entry that comes before it in round-robin order from the entry that
# the same kind of release took last, and a count of the passes, held with the
# entries still ahead of it to 15 in all, must never pass 15. The miter keeps
# its own record of the last entry taken and matches the design's masks to
# it. A lowest-first pick shows once a low entry is refilled behind a
# release. The mask fault of the third case changes the order only after a
# write release from entry 11 or above, which needs entries 0 to 10 filled
# first, so the planted faults are searched for 22 cycles.
TRACKER_TURNS = {
    "modules": ["line_tracker"],
    "miter": "tracker_turns_miter",
    "harness": "tracker_turns_harness",
    "reference": False,
    "sources": ["rtl/guard_pkg.sv", "rtl/clock_gate.sv"],
    "memories": True,
    "frames": 44,
    "runs": [
        {
            "name": "mutant_lowest_read",
            "what": "the read release picks the lowest ready entry",
            "source": "    read_first = (|read_later) ? lowest(read_later) : lowest(read_ready);\n",
            "mutant": "    read_first = lowest(read_ready);\n",
            "expect": "differ",
        },
        {
            "name": "mutant_lowest_write",
            "what": "the write release picks the lowest ready entry",
            "source": "    write_first = (|write_later) ? lowest(write_later) : lowest(write_ready);\n",
            "mutant": "    write_first = lowest(write_ready);\n",
            "expect": "differ",
        },
        {
            "name": "mutant_write_above_bit10",
            "what": "write_above is loaded with bit 10 of write_first stuck at 1",
            "source": "        write_above <= above(write_first);\n",
            "mutant": "        write_above <= above(write_first | TRACKER_ENTRIES'(1 << 10));\n",
            "expect": "differ",
        },
        {
            "name": "round_robin",
            "what": "the file in the worktree",
            "method": "proof",
            "expect": "equal",
        },
    ],
    "proof": {"base": 20, "depth": 6},
}

CHECKS = {"egress-offer": EGRESS_OFFER, "error-input": ERROR_INPUT, "fabric-egress": FABRIC_EGRESS,
          "link-response": LINK_RESPONSE, "mac-schedule": MAC_SCHEDULE, "mac-select": MAC_SELECT,
          "merge-ready": MERGE_READY,
          "merge-wait": MERGE_WAIT,
          "request-gate": REQUEST_GATE, "reset-copies": RESET_COPIES, "write-feed": WRITE_FEED,
          "tracker-turns": TRACKER_TURNS, "write-reads": WRITE_READS, "write-selects": WRITE_SELECTS,
          "write-turns": WRITE_TURNS}

SCRIPT = """\
read_slang {blackboxes}{sources} --top {miter}{parameters}
hierarchy -top {miter}
proc
flatten
opt_clean
{cut}{memory}clk2fflogic -nopeepopt
read_verilog -formal -sv {harness}
hierarchy -top {harness_top}
proc
flatten
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
setundef -anyseq
aigmap
opt_clean
stat
delete -port w:unmatched w:failed
opt_clean
write_aiger -zinit {aiger}
"""

# Keep one output, the port difference or the broken register match
PROOF_SCRIPT = """\
read_slang --empty-blackboxes {sources} --top {miter}{parameters}
hierarchy -top {miter}
proc
flatten
opt_clean
{cut}{memory}clk2fflogic -nopeepopt
read_verilog -formal -sv {harness}
hierarchy -top {harness_top}
proc
flatten
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
setundef -anyseq
aigmap
opt_clean
stat
delete -port w:differ w:unmatched
opt_clean
write_aiger -zinit {aiger}
"""


class Check:
    def __init__(self, target):
        self.target = target

    def say(self, message):
        print(f"{self.target}: {message}", flush=True)

    def fail(self, message):
        self.say(message)
        print(f"FAIL {self.target}")
        sys.exit(1)

    def run(self, command, log, limit):
        try:
            with open(log, "w") as output:
                process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        except FileNotFoundError:
            self.fail(f"{command[0]} not found")
        start = time.time()

        # Stop a tool that outgrows its memory limit, so that it cannot
        # starve a route running beside it
        while process.poll() is None:
            if time.time() - start > limit:
                process.kill()
                process.wait()
                self.fail(f"{command[0]} ran out of its {limit} s")
            if resident_kb(process.pid) > MEMORY_LIMIT_KB:
                process.kill()
                process.wait()
                self.fail(f"{command[0]} grew past {MEMORY_LIMIT_KB // 1000} MB and was stopped")
            time.sleep(1)
        return subprocess.CompletedProcess(command, process.returncode, log.read_text())


def resident_kb(pid):
    try:
        status = Path(f"/proc/{pid}/status").read_text()
    except OSError:
        return 0
    found = re.search(r"^VmRSS:\s+(\d+) kB", status, flags=re.MULTILINE)
    return int(found.group(1)) if found else 0


def committed_text(check, module, commit, work):
    result = check.run(["git", "show", f"{commit}:rtl/{module}.sv"], work / "git_show.log", 60)
    if result.returncode:
        check.fail(f"no rtl/{module}.sv at commit {commit} (a shallow clone?)")
    return result.stdout


# Rename the module and its instances of the other checked modules, so that
# a frozen parent instantiates the frozen child
def reference_copy(check, setup, module, commit, work):
    text, count = re.subn(rf"^module {module}\b", f"module {module}_frozen",
                          committed_text(check, module, commit, work), flags=re.MULTILINE)
    if count != 1:
        check.fail(f"found {count} module lines to rename in the reference copy, expected 1")
    for other in setup["modules"]:
        if other != module:
            text = re.sub(rf"^(\s+){other}\b", rf"\g<1>{other}_frozen", text, flags=re.MULTILINE)
    path = work / f"{module}_frozen.sv"
    path.write_text(text)
    return path


# Take the design from the worktree, or from the commit that the check names
def design_text(check, setup, module, work):
    commit = setup.get("design_commit")
    if commit:
        return committed_text(check, module, commit, work)
    return (ROOT / f"rtl/{module}.sv").read_text()


def design_copies(check, setup, case, work):
    designs = []
    for module in setup["modules"]:
        if "mutant" in case and case.get("module", setup["modules"][0]) == module:
            designs.append(mutant_copy(check, setup, case, module, work))
        elif "design_commit" in setup:
            path = work / "design" / f"{module}.sv"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(design_text(check, setup, module, work))
            designs.append(path)
        else:
            designs.append(ROOT / f"rtl/{module}.sv")
    return designs


def mutant_copy(check, setup, case, module, work):
    text = design_text(check, setup, module, work)
    edits = [(case["source"], case["mutant"])]
    if "declare" in case:
        anchor, declaration = case["declare"]
        edits.append((anchor, declaration + anchor))
    for source, mutant in edits:
        if text.count(source) != 1:
            check.fail(f"{case['name']}: the line to mutate is not once in rtl/{module}.sv")
        text = text.replace(source, mutant)
    path = work / case["name"] / f"{module}.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def search(check, setup, case, designs, references, work):
    name = case["name"]
    frames = setup["frames"]
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    aiger = folder / "miter.aig"
    if aiger.exists():
        aiger.unlink()

    # Build the miter as an AIGER model
    sources = [ROOT / source for source in model_sources(setup)] + designs + references
    sources += [HERE / f"{setup['miter']}.sv"]
    parameters = miter_parameters(setup, case)
    memory = memory_step(setup)
    cut = memory_cut(setup)
    script = folder / "miter.ys"
    script.write_text(SCRIPT.format(blackboxes="--empty-blackboxes " if cut else "",
                                    sources=" ".join(str(source) for source in sources), miter=setup["miter"],
                                    parameters=parameters, cut=cut, memory=memory,
                                    harness=HERE / f"{setup['harness']}.sv", harness_top=setup["harness"],
                                    aiger=aiger))
    check.say(f"{name}: building the miter ({case['what']})")
    result = check.run(["yosys", "-q", "-l", str(folder / "yosys.log"), str(script)], folder / "yosys.out",
                       BUILD_LIMIT)
    if result.returncode or not aiger.exists() or aiger.stat().st_size == 0:
        check.fail(f"{name}: yosys failed, see {folder / 'yosys.log'}")

    # Search every frame for a differing output
    check.say(f"{name}: searching {frames} solver steps ({frames // 2} cycles)")
    start = time.time()
    commands = f"read_aiger {aiger}; strash; print_stats; bmc3 -F {frames} -T {PROOF_LIMIT - 60}"
    result = check.run(["yosys-abc", "-c", commands], folder / "abc.log", PROOF_LIMIT)
    seconds = time.time() - start
    asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", result.stdout)
    clean = re.search(r"No output asserted in (\d+) frames", result.stdout)
    if asserted:
        frame = int(asserted.group(2))
        check.say(f"{name}: outputs differ at step {frame} (cycle {frame // 2}), {seconds:.0f} s")
        return "differ"
    if clean and int(clean.group(1)) >= frames and result.returncode == 0:
        check.say(f"{name}: no output differs in {clean.group(1)} steps, {seconds:.0f} s")
        return "equal"
    check.say(f"{name}: undecided after {seconds:.0f} s, see {folder / 'abc.log'}")
    return "undecided"


# Set the miter's parameters for the check and for the case
def miter_parameters(setup, case):
    parameters = dict(setup.get("parameters", {}))
    if "copies" in case:
        parameters["COPIES"] = case["copies"]
    return "".join(f" -G {name}={value}" for name, value in parameters.items())


def model_sources(setup):
    return setup.get("proof", {}).get("sources", setup["sources"])


# Map the memories to flops, starting at zero where the check lists its tables
def memory_step(setup):
    if "tables" in setup:
        return f"memory\nsetundef -zero -init {setup['tables']}\n"
    return "memory\n" if setup.get("memories") else ""


# Cut both copies' memory models and give the old copy the new one's read data
def memory_cut(setup):
    proof = setup.get("proof", {})
    if "cells" not in proof:
        return ""
    cut = f"delete {' '.join(proof['cells'])}\n"
    return cut + "".join(f"connect -set u_old.{wire} u_new.{wire}\n" for wire in proof["shared"])


def prove(check, setup, case, designs, references, work):
    name = case["name"]
    proof = setup["proof"]
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    aiger = folder / "proof.aig"
    if aiger.exists():
        aiger.unlink()

    # Build the miter with the register match as a second property
    sources = [ROOT / source for source in model_sources(setup)] + designs + references
    sources += [HERE / f"{setup['miter']}.sv"]
    cut = memory_cut(setup)
    memory = memory_step(setup)
    script = folder / "proof.ys"
    script.write_text(PROOF_SCRIPT.format(sources=" ".join(str(source) for source in sources), miter=setup["miter"],
                                          parameters=miter_parameters(setup, case), cut=cut, memory=memory, harness=HERE / f"{setup['harness']}.sv",
                                          harness_top=setup["harness"], aiger=aiger))
    check.say(f"{name}: building the matched miter ({case['what']})")
    result = check.run(["yosys", "-q", "-l", str(folder / "proof_yosys.log"), str(script)],
                       folder / "proof_yosys.out", BUILD_LIMIT)
    if result.returncode or not aiger.exists() or aiger.stat().st_size == 0:
        check.fail(f"{name}: yosys failed, see {folder / 'proof_yosys.log'}")

    # Check the first steps from reset, which also covers the induction's depth
    base = proof["base"]
    check.say(f"{name}: base case, {base} solver steps from reset")
    start = time.time()
    commands = f"read_aiger {aiger}; strash; print_stats; bmc3 -F {base} -T {BASE_LIMIT - 60}"
    result = check.run(["yosys-abc", "-c", commands], folder / "base.log", BASE_LIMIT)
    seconds = time.time() - start
    asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", result.stdout)
    clean = re.search(r"No output asserted in (\d+) frames", result.stdout)
    if asserted:
        frame = int(asserted.group(2))
        check.say(f"{name}: ports or register match differ at step {frame} (cycle {frame // 2}), {seconds:.0f} s")
        return "differ"
    if not clean or int(clean.group(1)) < base or result.returncode:
        check.say(f"{name}: base case undecided after {seconds:.0f} s, see {folder / 'base.log'}")
        return "undecided"
    check.say(f"{name}: base case holds for {clean.group(1)} steps, {seconds:.0f} s")

    # Show that the match and the ports hold after any run of steps that keeps them
    depth = proof["depth"]
    check.say(f"{name}: induction step, up to {depth} solver steps")
    start = time.time()
    # Merge the registers that match by induction first, where the check asks
    # &scorr proves each merge from the initial state, so ind runs on an
    # equivalent model of about half the size. The write buffer's full model
    # also held at depth 2, but only after 1,253 s, past the step's limit.
    merge = "&get; &scorr; &put; print_stats; " if proof.get("scorr") else ""
    commands = f"read_aiger {aiger}; strash; {merge}ind -F {depth} -T {STEP_LIMIT - 60} -v"
    result = check.run(["yosys-abc", "-c", commands], folder / "step.log", STEP_LIMIT)
    seconds = time.time() - start
    iterations = re.search(r"Completed (\d+) iterations", result.stdout)
    if "Networks are equivalent" in result.stdout and iterations and int(iterations.group(1)) <= depth:
        check.say(f"{name}: induction step holds at depth {iterations.group(1)}, {seconds:.0f} s")
        return "equal"
    check.say(f"{name}: induction step undecided after {seconds:.0f} s, see {folder / 'step.log'}")
    return "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=sorted(CHECKS), required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    setup = CHECKS[args.check]
    check = Check(f"unit-{args.check}")
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    # Take the reference copies, unless the check proves properties of the worktree's file alone
    references = []
    if setup.get("reference", True):
        commit = setup.get("commit", REFERENCE_COMMIT)
        references = [reference_copy(check, setup, module, commit, work) for module in setup["modules"]]
        for module in setup["modules"]:
            check.say(f"reference is rtl/{module}.sv at commit {commit}")
    for module in setup["modules"]:
        where = f"at commit {setup['design_commit']}" if "design_commit" in setup else "in the worktree"
        check.say(f"design is rtl/{module}.sv {where}")

    # Run the mutants first, so the miter is seen to fail before it passes
    caught = 0
    for case in setup["runs"]:
        designs = design_copies(check, setup, case, work)
        if case.get("method") == "proof":
            outcome = prove(check, setup, case, designs, references, work)
        else:
            outcome = search(check, setup, case, designs, references, work)
        if outcome != case["expect"]:
            check.fail(f"{case['name']} gave '{outcome}', expected '{case['expect']}'")
        if outcome == "differ":
            caught += 1

    if "proof" in setup:
        print(f"PASS {check.target} (proved by induction, {caught} mutants caught)")
    else:
        print(f"PASS {check.target} ({setup['frames'] // 2} cycles, {caught} mutants caught)")


if __name__ == "__main__":
    main()
