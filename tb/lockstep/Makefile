# Lockstep comparison of a unit against its version at an earlier commit.
# Both copies get the same random inputs (requests, packets, register writes,
# resets) and every output is compared in every cycle. A restructuring that
# keeps the behaviour must show no mismatch; "make planted" changes one line
# of each unit and must show mismatches.
#
#   make -C tb/lockstep                      compare with REFERENCE
#   make -C tb/lockstep planted              each planted copy must differ

REPO := $(abspath ../..)
BUILD ?= $(REPO)/build/lockstep
VERILATOR ?= verilator
REFERENCE ?= 3f1d7c5
FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style
CELLS := $(REPO)/fpga/cells/cell_sram_2p.v $(REPO)/fpga/cells/cell_sync2.v \
         $(REPO)/fpga/cells/cell_reset_sync.v $(REPO)/fpga/cells/cell_sram_stage.v \
         $(REPO)/tb/models/DP16KD.v
SDRAM_MODELS := $(REPO)/tb/models/ODDRX1F.v $(REPO)/tb/models/IDDRX1F.v

.PHONY: all sdram forward planted clean

all: sdram forward

# $(1) unit, $(2) file of the unit under test, $(3) build name, $(4) other sources
define lockstep
	mkdir -p $(BUILD)/$(3)
	cd $(REPO) && git show $(REFERENCE):fpga/shell/$(1).v | \
	    sed 's/^module $(1) (/module $(1)_reference (/' > $(BUILD)/$(3)/$(1)_reference.v
	grep -q "^module $(1)_reference (" $(BUILD)/$(3)/$(1)_reference.v
	$(VERILATOR) $(FLAGS) --top-module tb_lockstep_$(if $(filter sdram_controller,$(1)),sdram,forward) \
	    -Mdir $(BUILD)/$(3)/obj tb_lockstep_$(if $(filter sdram_controller,$(1)),sdram,forward).sv \
	    $(2) $(BUILD)/$(3)/$(1)_reference.v $(4) > $(BUILD)/$(3)/build.log 2>&1 || \
	    { tail -20 $(BUILD)/$(3)/build.log; exit 1; }
	$(BUILD)/$(3)/obj/Vtb_lockstep_$(if $(filter sdram_controller,$(1)),sdram,forward) \
	    +verilator+rand+reset+0 > $(BUILD)/$(3)/run.log 2>&1
	grep -v "^mismatch at" $(BUILD)/$(3)/run.log | head -n 1
endef

sdram:
	$(call lockstep,sdram_controller,$(REPO)/fpga/shell/sdram_controller.v,sdram,$(SDRAM_MODELS))
	grep -Eq "^sdram lockstep: 3000000 cycles, [1-9][0-9]* READ, [1-9][0-9]* WRITE, .* 0 mismatches$$" \
	    $(BUILD)/sdram/run.log

forward:
	$(call lockstep,forward_path,$(REPO)/fpga/shell/forward_path.v,forward,$(CELLS))
	grep -Eq "^forward lockstep: [1-9][0-9]* bytes, [1-9][0-9]* packets sent, 0 mismatches$$" \
	    $(BUILD)/forward/run.log

# One changed line in each unit: the tRAS count ends a cycle early, and the
# next word is read a byte early
planted:
	mkdir -p $(BUILD)/planted
	sed "s/active_done <= active_wait == 3'd1;/active_done <= active_wait == 3'd2;/" \
	    $(REPO)/fpga/shell/sdram_controller.v > $(BUILD)/planted/sdram_controller.v
	! cmp -s $(REPO)/fpga/shell/sdram_controller.v $(BUILD)/planted/sdram_controller.v
	sed "s/: pick_load ? pick_index == 5'd29 : pick_load_read;/: pick_load ? pick_index == 5'd28 : pick_load_read;/" \
	    $(REPO)/fpga/shell/forward_path.v > $(BUILD)/planted/forward_path.v
	! cmp -s $(REPO)/fpga/shell/forward_path.v $(BUILD)/planted/forward_path.v
	$(call lockstep,sdram_controller,$(BUILD)/planted/sdram_controller.v,planted_sdram,$(SDRAM_MODELS))
	grep -Eq "^sdram lockstep: .* [1-9][0-9]* mismatches$$" $(BUILD)/planted_sdram/run.log
	$(call lockstep,forward_path,$(BUILD)/planted/forward_path.v,planted_forward,$(CELLS))
	grep -Eq "^forward lockstep: .* [1-9][0-9]* mismatches$$" $(BUILD)/planted_forward/run.log
	@echo "lockstep planted: 2 of 2 differ"

clean:
	rm -rf $(BUILD)
