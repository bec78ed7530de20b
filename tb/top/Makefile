# Top-level testbench: build with Verilator, run a scenario, check it with the scoreboard

REPO := $(abspath ../..)
BUILD := $(REPO)/build/tb_top
VERILATOR ?= /usr/local/bin/verilator
PYTHON ?= python3
SCENARIO ?= short
LIMIT_US ?= 4000
JOBS ?= 2

# fpga/ooc holds out-of-context tops for place and route, which the testbench does not use.
# EXTRA_SOURCES can add a stand-in for a shell unit that is not written yet.
DESIGN := $(shell find $(REPO)/rtl $(REPO)/fpga $(REPO)/tb/models -path $(REPO)/fpga/ooc -prune \
    -o -name '*.v' -print 2>/dev/null | sort) $(EXTRA_SOURCES)
INCLUDES := $(sort $(dir $(DESIGN) $(shell find $(REPO)/rtl $(REPO)/fpga -name '*.vh' 2>/dev/null)))
TESTBENCH := frame_pkg.sv log_pkg.sv group_emulator.sv spi_master.sv mac_monitor.sv tb_top.sv
HEADERS := $(wildcard *.svh)

# Design files are Verilog-2005 and are read as such. Their lint runs elsewhere, so warnings
# here do not stop the build.
VERILATOR_FLAGS := --binary --timing -j $(JOBS) --top-module tb_top +1364-2005ext+v -Wno-fatal -Wno-lint \
    -Wno-style -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
    $(addprefix -I,$(INCLUDES)) -I$(CURDIR)

.PHONY: build run full unit clean

build: $(BUILD)/Vtb_top

$(BUILD)/Vtb_top: $(TESTBENCH) $(HEADERS) $(DESIGN)
	@test -n "$(filter %/fpga_top.v,$(DESIGN))" || { echo "fpga/fpga_top.v is missing"; exit 1; }
	mkdir -p $(BUILD)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o Vtb_top $(TESTBENCH) $(DESIGN) \
	    > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; exit 1; }
	cp $(BUILD)/obj/Vtb_top $@.new && mv -f $@.new $@

# The scoreboard runs even after a failed simulation, so its findings are seen too
run: build
	rm -rf $(BUILD)/run/$(SCENARIO)
	mkdir -p $(BUILD)/run/$(SCENARIO)
	cd $(BUILD)/run/$(SCENARIO) && \
	    { $(BUILD)/Vtb_top +scenario=$(SCENARIO) +run_dir=. +limit_us=$(LIMIT_US) \
	        > sim.log 2>&1; echo $$? > sim.status; }; \
	    grep -E "^tb_top|CHECK FAILED|Fatal" sim.log | head -20; \
	    $(PYTHON) $(REPO)/tb/scoreboard.py . > scoreboard.log 2>&1; echo $$? > scoreboard.status; \
	    cat scoreboard.log; \
	    test "$$(cat sim.status)" = 0 -a "$$(cat scoreboard.status)" = 0

full: build
	status=0; \
	for scenario in full147 full320; do \
	    $(MAKE) --no-print-directory run SCENARIO=$$scenario LIMIT_US=6000 > /dev/null 2>&1 || status=1; \
	    echo "== $$scenario"; \
	    grep -E "^tb_top|CHECK FAILED|Fatal" $(BUILD)/run/$$scenario/sim.log | head -5; \
	    cat $(BUILD)/run/$$scenario/scoreboard.log; \
	done; \
	exit $$status

unit:
	$(MAKE) -C ../unit/emulator run

clean:
	rm -rf $(BUILD)/obj $(BUILD)/Vtb_top $(BUILD)/run
