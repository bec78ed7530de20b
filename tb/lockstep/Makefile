# Lockstep comparison of units against their versions at an earlier commit.
# Both copies get the same random inputs (requests, records, packets, register
# writes, resets) and every output is compared in every cycle. A restructuring
# that keeps the behaviour must show no mismatch; "make planted" changes one
# line of each unit and must show mismatches.
#
#   make -C tb/lockstep                      compare with the references
#   make -C tb/lockstep planted              each planted copy must differ

REPO := $(abspath ../..)
BUILD ?= $(REPO)/build/lockstep
VERILATOR ?= verilator
# The SDRAM controller and the forward path against 3f1d7c5, before their
# decision and read enable were restructured, and the trace capture against
# 9a46568, before its buffer hit became a flop.
REFERENCE ?= 3f1d7c5
CAPTURE_REFERENCE ?= 9a46568
FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style
CELLS := $(REPO)/fpga/cells/cell_sram_2p.v $(REPO)/fpga/cells/cell_sync2.v \
         $(REPO)/fpga/cells/cell_reset_sync.v $(REPO)/fpga/cells/cell_sram_stage.v \
         $(REPO)/tb/models/DP16KD.v
SDRAM_MODELS := $(REPO)/tb/models/ODDRX1F.v $(REPO)/tb/models/IDDRX1F.v
SHELL_DIR := $(REPO)/fpga/shell

.PHONY: all sdram capture forward planted clean

all: sdram capture forward

# $(1) testbench, $(2) reference commit, $(3) units taken from it, $(4) sources, $(5) build name
define lockstep
	mkdir -p $(BUILD)/$(5)
	cd $(REPO) && for unit in $(3); do \
	    git show $(2):fpga/shell/$$unit.v | sed "s/^module $$unit (/module $${unit}_reference (/" \
	        > $(BUILD)/$(5)/$${unit}_reference.v && \
	    grep -q "^module $${unit}_reference (" $(BUILD)/$(5)/$${unit}_reference.v || exit 1; \
	done
	$(VERILATOR) $(FLAGS) --top-module tb_lockstep_$(1) -Mdir $(BUILD)/$(5)/obj tb_lockstep_$(1).sv \
	    $(4) $(foreach unit,$(3),$(BUILD)/$(5)/$(unit)_reference.v) > $(BUILD)/$(5)/build.log 2>&1 || \
	    { tail -20 $(BUILD)/$(5)/build.log; exit 1; }
	$(BUILD)/$(5)/obj/Vtb_lockstep_$(1) +verilator+rand+reset+0 > $(BUILD)/$(5)/run.log 2>&1
	grep -v "^mismatch at" $(BUILD)/$(5)/run.log | head -n 1
endef

sdram:
	$(call lockstep,sdram,$(REFERENCE),sdram_controller,$(SHELL_DIR)/sdram_controller.v $(SDRAM_MODELS),sdram)
	grep -Eq "^sdram lockstep: 3000000 cycles, [1-9][0-9]* READ, [1-9][0-9]* WRITE, .* 0 mismatches$$" \
	    $(BUILD)/sdram/run.log

capture:
	$(call lockstep,capture,$(CAPTURE_REFERENCE),trace_capture sdram_controller,$(SHELL_DIR)/trace_capture.v \
	    $(SHELL_DIR)/sdram_controller.v $(SHELL_DIR)/trace_fifo.v $(CELLS) $(SDRAM_MODELS),capture)
	grep -Eq "^capture lockstep: 3000000 cycles, [1-9][0-9]* WRITE, [1-9][0-9]* READ, [1-9][0-9]* answers, [1-9][0-9]* records read, [1-9][0-9]* words written, 0 mismatches$$" \
	    $(BUILD)/capture/run.log

forward:
	$(call lockstep,forward,$(REFERENCE),forward_path,$(SHELL_DIR)/forward_path.v $(CELLS),forward)
	grep -Eq "^forward lockstep: [1-9][0-9]* bytes, [1-9][0-9]* packets sent, [1-9][0-9]* started and [1-9][0-9]* sent above 9,002 bytes, 0 mismatches$$" \
	    $(BUILD)/forward/run.log

# One changed line in each unit: the tRAS count ends a cycle early, a hit
# ignores a write burst to the buffered block, and the next word is read a
# byte early
planted:
	mkdir -p $(BUILD)/planted
	sed "s/active_done <= active_wait == 3'd1;/active_done <= active_wait == 3'd2;/" \
	    $(SHELL_DIR)/sdram_controller.v > $(BUILD)/planted/sdram_controller.v
	! cmp -s $(SHELL_DIR)/sdram_controller.v $(BUILD)/planted/sdram_controller.v
	sed "s/&& (buffer_valid || fill_done) && !block_written/\&\& (buffer_valid || fill_done)/" \
	    $(SHELL_DIR)/trace_capture.v > $(BUILD)/planted/trace_capture.v
	! cmp -s $(SHELL_DIR)/trace_capture.v $(BUILD)/planted/trace_capture.v
	sed "s/: pick_load ? pick_index == 5'd29 : pick_load_read;/: pick_load ? pick_index == 5'd28 : pick_load_read;/" \
	    $(SHELL_DIR)/forward_path.v > $(BUILD)/planted/forward_path.v
	! cmp -s $(SHELL_DIR)/forward_path.v $(BUILD)/planted/forward_path.v
	$(call lockstep,sdram,$(REFERENCE),sdram_controller,$(BUILD)/planted/sdram_controller.v $(SDRAM_MODELS),planted_sdram)
	grep -Eq "^sdram lockstep: .* [1-9][0-9]* mismatches$$" $(BUILD)/planted_sdram/run.log
	$(call lockstep,capture,$(CAPTURE_REFERENCE),trace_capture sdram_controller,$(BUILD)/planted/trace_capture.v \
	    $(SHELL_DIR)/sdram_controller.v $(SHELL_DIR)/trace_fifo.v $(CELLS) $(SDRAM_MODELS),planted_capture)
	grep -Eq "^capture lockstep: .* [1-9][0-9]* mismatches$$" $(BUILD)/planted_capture/run.log
	$(call lockstep,forward,$(REFERENCE),forward_path,$(BUILD)/planted/forward_path.v $(CELLS),planted_forward)
	grep -Eq "^forward lockstep: .* [1-9][0-9]* mismatches$$" $(BUILD)/planted_forward/run.log
	@echo "lockstep planted: 3 of 3 differ"

clean:
	rm -rf $(BUILD)
