# Unit testbench of the trace store, with the SDRAM model on the board

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/trace_store
RTL   ?= $(REPO)/fpga/shell/trace_store.v \
         $(filter-out $(REPO)/fpga/shell/trace_store.v,$(sort $(wildcard $(REPO)/fpga/shell/trace_*.v))) \
         $(sort $(wildcard $(REPO)/fpga/shell/sdram_*.v))

VERILATOR ?= /usr/local/bin/verilator
SHELL     := /bin/bash

BENCH   := tb_trace_store.sv board_line.sv
MODEL   := $(REPO)/tb/models/sdram_model.sv
SUPPORT := $(REPO)/fpga/cells/cell_sram_2p.v \
           $(REPO)/fpga/cells/cell_sync2.v \
           $(REPO)/fpga/cells/cell_reset_sync.v \
           $(REPO)/tb/models/DP16KD.v \
           $(REPO)/tb/models/IDDRX1F.v \
           $(REPO)/tb/models/ODDRX1F.v

# Function splitting is off because Verilator 5.046 loses the join variable
# of a fork when it splits the scenario code, and the C++ does not compile.
FLAGS   := --binary --timing -j 4 --output-split-cfuncs 0 --output-split 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# Extra run-time arguments, for example PLUSARGS=+verilator+seed+7, and
# compile-time defines for the bench
PLUSARGS ?=
DEFINES  ?=

.PHONY: run model lint mutant planted clean

# Verilator's closing lines after $finish or $fatal are dropped, so the count
# is the last line. The exit code still comes from the simulation.
RESULT_FILTER := sed -u -e '/Verilog \$$finish$$/d' -e '/Verilog \$$stop$$/d' -e '/%Fatal: /d' -e '/^Aborting\.\.\.$$/d'

run: model $(BUILD)/obj/Vtb_trace_store
	set -o pipefail; $(BUILD)/obj/Vtb_trace_store +verilator+quiet $(PLUSARGS) \
	    | $(RESULT_FILTER) | tee $(BUILD)/run.log
	@tail -n 1 $(BUILD)/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

# The model's own checks, each shown to fire on a bad command sequence
model: $(BUILD)/model/Vtb_sdram_model
	set -o pipefail; $(BUILD)/model/Vtb_sdram_model +verilator+quiet \
	    | $(RESULT_FILTER) | tee $(BUILD)/model.log
	@tail -n 1 $(BUILD)/model.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

$(BUILD)/model/Vtb_sdram_model: tb_sdram_model.sv $(MODEL) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module tb_sdram_model -Mdir $(BUILD)/model tb_sdram_model.sv $(MODEL) \
	    > $(BUILD)/model_verilator.log 2>&1 || { tail -40 $(BUILD)/model_verilator.log; exit 1; }

$(BUILD)/obj/Vtb_trace_store: $(BENCH) $(MODEL) $(RTL) $(SUPPORT) Makefile
	@mkdir -p $(BUILD)
	@for file in $(RTL); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(VERILATOR) $(FLAGS) $(DEFINES) --top-module tb_trace_store -Mdir $(BUILD)/obj $(BENCH) $(MODEL) $(RTL) $(SUPPORT) \
	    > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; exit 1; }

lint:
	$(VERILATOR) --lint-only -Wall --timescale 1ns/1ps --top-module trace_store \
	    $(REPO)/flow/lint.vlt $(RTL) $(SUPPORT)

# A planted fault in a copy of the RTL must make the testbench fail. The
# default stretches the refresh interval from 960 to 990 cycles (7.92 us),
# which the model's average over eight refreshes must catch.
MUTANT_FILE ?= sdram_controller.v
MUTANT_EDIT ?= s/\(REFRESH_CYCLES *= *10.d\)960/\1990/

mutant:
	@rm -rf $(BUILD)/mutant
	@mkdir -p $(BUILD)/mutant
	cp $(RTL) $(BUILD)/mutant/
	sed -i "$(MUTANT_EDIT)" $(BUILD)/mutant/$(MUTANT_FILE)
	@! cmp -s $(REPO)/fpga/shell/$(MUTANT_FILE) $(BUILD)/mutant/$(MUTANT_FILE) || { echo "fault not planted"; exit 1; }
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/mutant/build \
	    RTL="$(addprefix $(BUILD)/mutant/,$(notdir $(RTL)))"

# A planted expectation of trigger source 4 must make the run fail on its
# checks: the first crossing compared instead of the last, a crossing 2^31
# past TRACE_BX taken as at or past it, and masked crossing records firing
PLANTS := first_crossing half_range masked

planted: $(BUILD)/obj/Vtb_trace_store
	@caught=0; \
	for plant in $(PLANTS); do \
	    log=$(BUILD)/planted_$$plant.log; \
	    $(BUILD)/obj/Vtb_trace_store +verilator+quiet +plant=$$plant > $$log 2>&1; status=$$?; \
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
