# Unit testbench of the trace record mux

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/trace_mux
RTL   ?= $(REPO)/rtl/slice/trace_mux.v
SEED  ?= 1

VERILATOR ?= verilator
BENCH     := tb_trace_mux.sv
SIMULATOR := $(BUILD)/obj/Vtb_trace_mux

SHELL := /bin/bash

.PHONY: run build lint mutant planted clean

HEADER_BENCH     := tb_trace_header_source.sv
HEADER_SIMULATOR := $(BUILD)/header/Vtb_trace_header_source

# The mux and its header source run one after the other. The summary line
# adds both and comes last, and a run that ends without its own summary
# counts as a failure.
run: $(SIMULATOR) $(HEADER_SIMULATOR)
	@status=0; total_pass=0; total_fail=0; \
	for simulator in $(SIMULATOR) $(HEADER_SIMULATOR); do \
	    log=$(BUILD)/$$(basename $$simulator).log; \
	    $$simulator +verilator+seed+$(SEED) +verilator+quiet > $$log 2>&1; code=$$?; \
	    grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $$log; \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	    if [ $$code -ne 0 ] || ! [[ "$$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$$ ]]; then \
	        echo "$$(basename $$simulator) failed (exit status $$code, $${summary:-no summary})"; status=1; fi; \
	    [ -n "$$summary" ] || summary="0 passed, 1 failed"; \
	    total_pass=$$((total_pass + $${summary%% passed*})); \
	    total_fail=$$((total_fail + $$(echo $$summary | sed 's/.*, \([0-9]*\) failed/\1/'))); \
	done; \
	[ $$status -eq 0 ] || [ $$total_fail -ne 0 ] || total_fail=1; \
	echo "$$total_pass passed, $$total_fail failed"; exit $$status

build: $(SIMULATOR) $(HEADER_SIMULATOR)

# A missing RTL file stops the build here, so the run cannot pass without it
$(SIMULATOR): $(RTL) $(BENCH) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_trace_mux -Mdir $(BUILD)/obj $(BENCH) $(RTL) \
	    > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; echo "0 passed, 1 failed"; exit 1; }

$(HEADER_SIMULATOR): $(RTL) $(HEADER_BENCH) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_trace_header_source -Mdir $(BUILD)/header $(HEADER_BENCH) $(RTL) \
	    > $(BUILD)/verilator_header.log 2>&1 || { tail -40 $(BUILD)/verilator_header.log; echo "0 passed, 1 failed"; exit 1; }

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
	grep -q '^FAIL packet flood: every record as specified' $(BUILD)/mutant/Vtb_trace_mux.log

# Release-2 records on copies of the mux, each of which must fail: clear
# records ahead of crossing records, which share the packet queue with the
# headers and take turns with the corrections, crossing records without
# their link, the first crossing from the wrong bytes, and a crossing made
# without ready
PLANTED := 's/free_shared      = free_grants \&\& !pending_grants;/free_shared      = free_grants \&\& !pending_grants \&\& !pending_clear;/; s/free_clear       = free_shared \&\& !pending_packet \&\& !pending_corrections;/free_clear       = free_grants \&\& !pending_grants;/; s/free_levels      = free_clear \&\& !pending_clear;/free_levels      = free_shared \&\& !pending_packet \&\& !pending_corrections;/' \
           's/{TYPE_CROSSING, packet_head\[54:52\], 9.d0,/{TYPE_CROSSING, 3'"'"'d0, 9'"'"'d0,/' \
           's/assign crossing_first = mac_data\[175:144\];/assign crossing_first = mac_data[183:152];/' \
           's/assign crossing_valid = beat \&\& second_beat;/assign crossing_valid = mac_valid \&\& second_beat;/'

planted:
	@status=0; index=0; \
	for fault in $(PLANTED); do \
	    index=$$((index + 1)); folder=$(BUILD)/planted/$$index; rm -rf $$folder; mkdir -p $$folder; \
	    sed "$$fault" $(RTL) > $$folder/trace_mux.v; \
	    if cmp -s $(RTL) $$folder/trace_mux.v; then echo "fault $$index: not found"; status=1; continue; fi; \
	    $(MAKE) --no-print-directory run BUILD=$$folder RTL=$$folder/trace_mux.v > $$folder/run.txt 2>&1; \
	    if grep -q -E '^FAIL.*(crossing|clear|priority)' $$folder/run.txt; then \
	        echo "fault $$index: caught, $$(grep -m 1 -E '^FAIL.*(crossing|clear|priority)' $$folder/run.txt | cut -c1-120)"; \
	    else echo "fault $$index: not caught"; status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
