# Unit testbench of the trace record mux

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/trace_mux
RTL   ?= $(REPO)/rtl/slice/trace_mux.v
SEED  ?= 1

VERILATOR ?= verilator
BENCH     := tb_trace_mux.sv
SIMULATOR := $(BUILD)/obj/Vtb_trace_mux

SHELL := /bin/bash

.PHONY: run build lint mutant clean

# The summary line comes last, and a run that ends without one counts as a failure
run: $(SIMULATOR)
	@$(SIMULATOR) +verilator+seed+$(SEED) +verilator+quiet > $(BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log | tail -n 1); \
	if [ $$status -ne 0 ] || ! [[ "$$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$$ ]]; then \
	    echo "trace_mux testbench failed (exit status $$status)"; \
	    echo "$${summary:-0 passed, 1 failed}"; exit 1; fi; \
	echo "$$summary"

build: $(SIMULATOR)

# A missing RTL file stops the build here, so the run cannot pass without it
$(SIMULATOR): $(RTL) $(BENCH) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_trace_mux -Mdir $(BUILD)/obj $(BENCH) $(RTL) \
	    > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; echo "0 passed, 1 failed"; exit 1; }

lint:
	$(VERILATOR) --lint-only -Wall --top-module trace_mux $(RTL)

# mux_lost counting down instead of up must make the testbench fail
mutant:
	@rm -rf $(BUILD)/mutant
	@mkdir -p $(BUILD)/mutant
	sed 's/mux_lost   <= mux_lost + /mux_lost   <= mux_lost - /' $(RTL) > $(BUILD)/mutant/trace_mux.v
	@! cmp -s $(RTL) $(BUILD)/mutant/trace_mux.v || { echo "fault not planted"; exit 1; }
	@diff $(RTL) $(BUILD)/mutant/trace_mux.v || true
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/mutant RTL=$(BUILD)/mutant/trace_mux.v

clean:
	rm -rf $(BUILD)
