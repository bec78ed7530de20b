# Unit testbench of the forward path

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/forward_path
RTL   ?= $(REPO)/fpga/shell/forward_path.v
CELLS := $(REPO)/fpga/cells/cell_sram_2p.v $(REPO)/fpga/cells/cell_sync2.v \
         $(REPO)/fpga/cells/cell_reset_sync.v $(REPO)/tb/models/DP16KD.v
SEED  ?= 1

VERILATOR ?= verilator
BENCH     := tb_forward_path.sv
SIMULATOR := $(BUILD)/obj/Vtb_forward_path

SHELL := /bin/bash

.PHONY: run build lint mutant planted clean

# The summary line comes last, and a run that ends without one counts as a failure
run: $(SIMULATOR)
	@$(SIMULATOR) +verilator+seed+$(SEED) +verilator+quiet > $(BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log | tail -n 1); \
	if [ $$status -ne 0 ] || ! [[ "$$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$$ ]]; then \
	    echo "forward_path testbench failed (exit status $$status)"; \
	    echo "$${summary:-0 passed, 1 failed}"; exit 1; fi; \
	echo "$$summary"

build: $(SIMULATOR)

# Functions are split only above 40,000 statements, because Verilator 5.046
# loses the join variable of a fork when it splits the stimulus at the
# default size, and the C++ does not compile
$(SIMULATOR): $(RTL) $(CELLS) $(BENCH) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 2 --output-split-cfuncs 40000 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_forward_path -Mdir $(BUILD)/obj $(BENCH) $(RTL) $(CELLS) \
	    > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; echo "0 passed, 1 failed"; exit 1; }

# A missing source fails the run instead of stopping make without a summary
$(RTL) $(CELLS) $(BENCH):
	@echo "$@ is missing"; echo "0 passed, 1 failed"; exit 1

lint:
	$(VERILATOR) --lint-only -Wall --top-module forward_path $(RTL) $(CELLS)

# One operator changed in a copy of the RTL must make the testbench fail
MUTANT_LINE ?=
MUTANT_FROM ?=
MUTANT_TO   ?=

mutant:
	@test -n '$(MUTANT_LINE)' -a -n '$(MUTANT_FROM)' || { echo "MUTANT_LINE and MUTANT_FROM must be set"; exit 1; }
	@mkdir -p $(BUILD)/mutant
	sed '$(MUTANT_LINE)s/$(MUTANT_FROM)/$(MUTANT_TO)/' $(RTL) > $(BUILD)/mutant/forward_path.v
	@! cmp -s $(RTL) $(BUILD)/mutant/forward_path.v || { echo "fault not planted"; exit 1; }
	@diff $(RTL) $(BUILD)/mutant/forward_path.v || true
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/mutant RTL=$(BUILD)/mutant/forward_path.v

# A planted expectation must make the run fail on its checks: the 231-beat
# packet behind a 320-word one taken as fitting, and the release-1 limit of
# 9,002 bytes on the forwarded frames
PLANTS := occupancy release1_limit

planted: $(SIMULATOR)
	@caught=0; \
	for plant in $(PLANTS); do \
	    log=$(BUILD)/planted_$$plant.log; \
	    $(SIMULATOR) +verilator+seed+$(SEED) +verilator+quiet +plant=$$plant > $$log 2>&1; status=$$?; \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	    if [ $$status -ne 0 ] && [[ "$$summary" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$$ ]] && ! grep -q time-out $$log; then \
	        echo "$$plant: caught, $$summary, first $$(grep -m 1 '^FAIL' $$log)"; caught=$$((caught + 1)); \
	    else \
	        echo "$$plant: not caught (exit $$status, $${summary:-no summary})"; \
	    fi; \
	done; \
	echo "$$caught of $(words $(PLANTS)) planted expectations caught"; [ $$caught -eq $(words $(PLANTS)) ]

clean:
	rm -rf $(BUILD)
