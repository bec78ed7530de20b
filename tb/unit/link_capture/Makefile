# Capture unit testbench (Verilator 5 with timing, or Icarus)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/link_capture
SEED  ?= 1
FRAMES ?= $(ROOT)/tests/cases/frames_line.txt

MODELS  := $(addprefix $(ROOT)/tb/models/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v)
SOURCES := $(MODELS) \
           $(ROOT)/fpga/shell/group_io.v \
           $(ROOT)/rtl/slice/link_capture.v \
           transport_delay.sv \
           tb_link_capture.sv

.PHONY: run regress run-icarus models lint clean

# FRAMES= (empty) selects the PRBS-7 generator with random code bits
PLUSARGS = +seed=$(SEED) $(if $(FRAMES),+frames=$(FRAMES))

run: $(BUILD)/verilator/tb_link_capture
	cd $(BUILD) && ./verilator/tb_link_capture $(PLUSARGS) > run.log; \
	    status=$$?; cat run.log; exit $$status

regress: $(BUILD)/verilator/tb_link_capture
	status=0; \
	for seed in 1 2 3; do \
	    $(MAKE) --no-print-directory run SEED=$$seed > $(BUILD)/regress_seed$$seed.log 2>&1 || status=1; \
	    grep -E "^FAIL|passed" $(BUILD)/regress_seed$$seed.log | sed "s/^/frames, seed $$seed: /"; \
	done; \
	$(MAKE) --no-print-directory run SEED=1 FRAMES= > $(BUILD)/regress_prbs.log 2>&1 || status=1; \
	grep -E "^FAIL|passed" $(BUILD)/regress_prbs.log | sed "s/^/PRBS-7, seed 1: /"; \
	exit $$status

$(BUILD)/verilator/tb_link_capture: $(SOURCES)
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j 2 --top-module tb_link_capture --Mdir $(BUILD)/verilator -o tb_link_capture \
	    $(SOURCES)

run-icarus: $(SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_link_capture.vvp -s tb_link_capture \
	    tb_link_capture.sv transport_delay.sv $(filter-out %.sv,$(SOURCES))
	cd $(BUILD) && vvp -n icarus/tb_link_capture.vvp $(PLUSARGS) > run_icarus.log; \
	    status=$$?; cat run_icarus.log; exit $$status

models: $(ROOT)/tb/models/EHXPLLL.v $(ROOT)/tb/models/tests/ehxplll_core_check.sv
	mkdir -p $(BUILD)/models
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ehxplll_core_check \
	    --Mdir $(BUILD)/models/verilator -o ehxplll_core_check $^
	$(BUILD)/models/verilator/ehxplll_core_check
	iverilog -g2012 -o $(BUILD)/models/ehxplll_core_check.vvp $^
	vvp -n $(BUILD)/models/ehxplll_core_check.vvp

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/slice/link_capture.v

clean:
	rm -rf $(BUILD)
