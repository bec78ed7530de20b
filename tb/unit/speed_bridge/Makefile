# Unit testbench of the speed bridge

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/speed_bridge
RTL   ?= $(REPO)/fpga/shell/speed_bridge.v
FREQ  ?= 67

VERILATOR ?= /usr/local/bin/verilator
PYTHON    ?= python3
BENCH     := tb_speed_bridge.sv
MODEL     := $(BUILD)/model_packets.txt

.PHONY: run lint ooc mutant mutant-crossing planted clean

run: $(BUILD)/obj/Vtb_speed_bridge $(MODEL)
	$(BUILD)/obj/Vtb_speed_bridge +model=$(MODEL) | tee $(BUILD)/run.log; test $${PIPESTATUS[0]} -eq 0
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/run.log || { echo "speed_bridge testbench failed"; exit 1; }

SHELL := /bin/bash

$(MODEL): model_packets.py $(REPO)/model/kamancheh/packet.py $(REPO)/model/kamancheh/pattern.py
	@mkdir -p $(BUILD)
	$(PYTHON) model_packets.py $@

$(BUILD)/obj/Vtb_speed_bridge: $(RTL) $(BENCH) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_speed_bridge -Mdir $(BUILD)/obj $(BENCH) $(RTL) > $(BUILD)/verilator.log 2>&1 \
		|| { tail -40 $(BUILD)/verilator.log; exit 1; }

lint:
	$(VERILATOR) --lint-only -Wall --top-module speed_bridge $(RTL)

# The gap step planted as three instead of two must make the testbench fail
mutant:
	@mkdir -p $(BUILD)/mutant
	sed "s/sequence_step == 16'd2/sequence_step == 16'd3/" $(RTL) > $(BUILD)/mutant/speed_bridge.v
	@! cmp -s $(RTL) $(BUILD)/mutant/speed_bridge.v || { echo "fault not planted"; exit 1; }
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/mutant RTL=$(BUILD)/mutant/speed_bridge.v

# The advance tolerance planted as 3 + d / 2,048 instead of 2 + d / 2,048
# must make the testbench fail too
mutant-crossing:
	@mkdir -p $(BUILD)/mutant_crossing
	sed "s/advance_limit <= {11'd0, frame_advance\[31:11\]} + 32'd2;/advance_limit <= {11'd0, frame_advance[31:11]} + 32'd3;/" \
	    $(RTL) > $(BUILD)/mutant_crossing/speed_bridge.v
	@! cmp -s $(RTL) $(BUILD)/mutant_crossing/speed_bridge.v || { echo "fault not planted"; exit 1; }
	! $(MAKE) --no-print-directory run BUILD=$(BUILD)/mutant_crossing RTL=$(BUILD)/mutant_crossing/speed_bridge.v

# Each planted expectation of the testbench's own rules must make a run fail
# on its checks, not on a crash or a time-out. The unchanged run goes first,
# and a plant counts as caught only with a FAIL line that the unchanged run
# lacks, so a failure of the RTL cannot hide a plant that is missed.
PLANTS := tolerance order span words restart fault_restart coverage

planted: $(BUILD)/obj/Vtb_speed_bridge $(MODEL)
	@$(BUILD)/obj/Vtb_speed_bridge +model=$(MODEL) > $(BUILD)/planted_none.log 2>&1 || true
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/planted_none.log || { echo "unchanged run did not finish"; exit 1; }
	@sed -n 's/^\(FAIL .*\) (t = .*/\1/p' $(BUILD)/planted_none.log | sort -u > $(BUILD)/planted_none.fail
	@caught=0; \
	for plant in $(PLANTS); do \
	    log=$(BUILD)/planted_$$plant.log; \
	    $(BUILD)/obj/Vtb_speed_bridge +model=$(MODEL) +plant=$$plant > $$log 2>&1; \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	    fresh=$$(sed -n 's/^\(FAIL .*\) (t = .*/\1/p' $$log | sort -u | comm -23 - $(BUILD)/planted_none.fail); \
	    if [ -n "$$summary" ] && [ -n "$$fresh" ] && ! grep -q time-out $$log; then \
	        echo "$$plant: caught, $$summary, first new $$(echo "$$fresh" | head -n 1)"; caught=$$((caught + 1)); \
	    else \
	        echo "$$plant: not caught ($${summary:-no summary})"; \
	    fi; \
	done; \
	echo "$$caught of $(words $(PLANTS)) planted expectations caught"; [ $$caught -eq $(words $(PLANTS)) ]

# Out-of-context place and route, a third above the 50 MHz core clock
ooc:
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog $(RTL); synth_ecp5 -nowidelut -top speed_bridge -json $(BUILD)/sb.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(BUILD)/sb.json \
		--freq $(FREQ) --placer static --log $(BUILD)/nextpnr.log
	@grep "Total LUT4s\|Total DFFs\|Max frequency" $(BUILD)/nextpnr.log | tail -4

clean:
	rm -rf $(BUILD)
