# Short top-level scenario on the synthesized netlist of fpga_top

REPO := $(abspath ../..)
BUILD := $(REPO)/build/gate
JSON ?= $(REPO)/build/flow/fpga_top.json
VERILATOR ?= /usr/local/bin/verilator
PYTHON ?= python3
SCENARIO ?= short
LIMIT_US ?= 4000
JOBS ?= 6

# Yosys models of the fabric cells are read where Yosys installed them. The
# primitives Yosys has only as black boxes come from tb/models, and the EBR
# model there is the one the RTL simulations use.
YOSYS_DATA := $(shell yosys-config --datdir)
YOSYS_CELLS := $(YOSYS_DATA)/ecp5/common_sim.vh $(YOSYS_DATA)/ecp5/ccu2c_sim.vh $(YOSYS_DATA)/simcells.v
MODELS := $(sort $(wildcard $(REPO)/tb/models/*.v))

NETLIST := $(BUILD)/fpga_top.v
BIND := $(BUILD)/gate_bind.sv
DESIGN := $(NETLIST) $(BIND) $(CURDIR)/gate_taps.sv $(CURDIR)/yosys_cells.sv $(MODELS)

# The top-level testbench is built and run by its own Makefile, on the netlist instead of the
# RTL, and with the short scenario alone, the only one whose taps the netlist provides
TOP_HEADERS := $(wildcard $(REPO)/tb/top/*.svh) $(REPO)/tb/unit/gigabit_port/frames.svh \
               $(REPO)/tb/unit/gigabit_port/phy_transmit.svh $(CURDIR)/gate_paths.svh
TOP_MAKE := $(MAKE) --no-print-directory -C $(REPO)/tb/top BUILD=$(BUILD)/tb JOBS=$(JOBS) SHORT_ONLY=1 OPTIMIZE= \
            DESIGN="$(DESIGN)" HEADERS="$(TOP_HEADERS)" \
            VERILATOR="$(VERILATOR) +define+GATE_LEVEL -I$(YOSYS_DATA) -I$(YOSYS_DATA)/ecp5"

.PHONY: netlist build run planted clean cells

netlist: $(NETLIST) $(BIND)

cells:
	@for file in $(YOSYS_CELLS); do \
	    test -f $$file || { echo "gate: Yosys cell model $$file not found"; exit 1; }; done

$(NETLIST): $(JSON)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/write_verilog.log \
	    -p 'read_json $(JSON); delete t:$$scopeinfo; write_verilog -noattr $@.new'
	mv -f $@.new $@

$(BIND): $(JSON) gate_taps.py
	mkdir -p $(BUILD)
	$(PYTHON) gate_taps.py $(JSON) $@

build: cells $(NETLIST) $(BIND)
	$(TOP_MAKE) build

run: cells $(NETLIST) $(BIND)
	$(TOP_MAKE) run SCENARIO=$(SCENARIO) LIMIT_US=$(LIMIT_US)

# One bit of the MAC data forced high in a copy of the netlist. The run must
# fail, and the scoreboard must be what fails it.
PLANTED := $(BUILD)/planted

planted: $(NETLIST) $(BIND)
	mkdir -p $(PLANTED)
	$(PYTHON) plant_fault.py $(JSON) $(PLANTED)/fpga_top.json mac_data 100 1
	yosys -q -l $(PLANTED)/yosys.log \
	    -p 'read_json $(PLANTED)/fpga_top.json; delete t:$$scopeinfo; write_verilog -noattr $(PLANTED)/fpga_top.v'
	! cmp -s $(NETLIST) $(PLANTED)/fpga_top.v
	! $(MAKE) --no-print-directory run BUILD=$(PLANTED) NETLIST=$(PLANTED)/fpga_top.v BIND=$(BIND) \
	    > $(PLANTED)/run.log 2>&1
	tail -n 3 $(PLANTED)/tb/run/$(SCENARIO)/scoreboard.log
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed" $(PLANTED)/tb/run/$(SCENARIO)/scoreboard.log

clean:
	rm -rf $(BUILD)
