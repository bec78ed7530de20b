# FPGA prototype flow: lint, synthesis, packing, place and route
#
# Stages rerun when the content of their inputs changes. build/ outlives
# checkouts, so every stage depends on a stamp that holds the hash of its
# inputs and is rewritten only when that hash changes.

FLOW := build/flow

RTL     := $(sort $(wildcard rtl/slice/*.v rtl/slice/*.vh))
CELLS   := $(sort $(wildcard fpga/cells/*.v))
SHELL_V := $(sort $(wildcard fpga/shell/*.v))
MODELS  := $(sort $(wildcard tb/models/*.v))
LPF     := fpga/pins/lvds.lpf fpga/pins/other.lpf
SEED    := $(shell cat flow/seed)
# The committed seed first, then the other three of seeds 1 to 4
SEEDS   := $(SEED) $(filter-out $(SEED),1 2 3 4)

# Stand-ins for units that are not in the tree yet, never committed
EXTRA_SOURCES ?=

SYNTH_INPUTS := $(RTL) $(CELLS) $(SHELL_V) fpga/fpga_top.v $(EXTRA_SOURCES) \
                flow/synth.ys flow/synth.sh
PACK_INPUTS  := $(FLOW)/fpga_top.json $(LPF) flow/pack.sh
PNR_INPUTS   := $(FLOW)/fpga_top.json $(LPF) flow/pnr.sh scripts/floorplan.py scripts/dump_placement.py \
                scripts/placement_png.py

.PHONY: lint synth pack pnr full-pnr-seeds FORCE
.SECONDARY:

# Lint

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/slice --top-module readout_slice \
	    flow/lint.vlt $(RTL) $(CELLS) $(MODELS) $(EXTRA_SOURCES)
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/slice --top-module fpga_top \
	    flow/lint.vlt $(RTL) $(CELLS) $(SHELL_V) fpga/fpga_top.v $(MODELS) $(EXTRA_SOURCES)

# Tool versions take part in every stamp

$(FLOW)/tools.txt: FORCE
	@mkdir -p $(FLOW)
	@{ yosys -V; nextpnr-ecp5 --version 2>&1; ecppack --help 2>&1 | head -n 3; } > $(FLOW)/tools.now
	@flow/stamp.sh $@ $(FLOW)/tools.now

# Synthesis

$(FLOW)/synth.stamp: $(FLOW)/tools.txt FORCE
	@flow/stamp.sh $@ $(SYNTH_INPUTS) $(FLOW)/tools.txt

$(FLOW)/fpga_top.json: $(FLOW)/synth.stamp
	flow/synth.sh $(EXTRA_SOURCES)

synth: $(FLOW)/fpga_top.json
	@grep -E " (LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$" $(FLOW)/synth_stat.txt

# Block RAM cells against Yosys's own mapping, then on a copy of the wrapper
# with the two data halves swapped, which must fail with a mapping difference

BRAM_CHECK := build/check_bram

.PHONY: check-bram

check-bram:
	python3 scripts/check_bram_mapping.py --build $(BRAM_CHECK)/real
	@mkdir -p $(BRAM_CHECK)/planted
	sed -e 's/\.DIA/.DIX/g; s/\.DIB/.DIA/g; s/\.DIX/.DIB/g' -e 's/\.DOA/.DOX/g; s/\.DOB/.DOA/g; s/\.DOX/.DOB/g' \
	    fpga/cells/cell_sram_2p.v > $(BRAM_CHECK)/planted/cell_sram_2p.v
	@! cmp -s fpga/cells/cell_sram_2p.v $(BRAM_CHECK)/planted/cell_sram_2p.v || \
	    { echo "check-bram: the half swap changed nothing in the copy"; exit 1; }
	@status=0; python3 scripts/check_bram_mapping.py --wrapper $(BRAM_CHECK)/planted/cell_sram_2p.v \
	    --build $(BRAM_CHECK)/planted > $(BRAM_CHECK)/planted.log 2>&1 || status=$$?; \
	grep -v "^DIFFERS" $(BRAM_CHECK)/planted.log; grep -m 2 "^DIFFERS" $(BRAM_CHECK)/planted.log; \
	if [ $$status -eq 1 ] && grep -q "^DIFFERS .* pin D[IO][AB][0-9]" $(BRAM_CHECK)/planted.log; then \
	    echo "check-bram: planted half swap caught"; \
	else echo "check-bram: planted half swap not caught (exit $$status)"; exit 1; fi

# Packing

$(FLOW)/pack.stamp: $(FLOW)/fpga_top.json FORCE
	@flow/stamp.sh $@ $(PACK_INPUTS) $(FLOW)/tools.txt

$(FLOW)/pack.log: $(FLOW)/pack.stamp
	flow/pack.sh

pack: $(FLOW)/pack.log

# Place and route on the committed seed

$(FLOW)/pnr.stamp: $(FLOW)/fpga_top.json FORCE
	@flow/stamp.sh $@ $(PNR_INPUTS) flow/seed $(FLOW)/tools.txt

$(FLOW)/fpga_top.bit: $(FLOW)/pnr.stamp
	flow/pnr.sh $(SEED) $(FLOW)

pnr: $(FLOW)/fpga_top.bit

# Four seeds at once

$(FLOW)/seed_%/pnr.stamp: $(FLOW)/fpga_top.json FORCE
	@flow/stamp.sh $@ $(PNR_INPUTS) $(FLOW)/tools.txt

$(FLOW)/seed_%/fpga_top.bit: $(FLOW)/seed_%/pnr.stamp
	flow/pnr.sh $* $(FLOW)/seed_$*

full-pnr-seeds:
	-$(MAKE) -j4 -k $(foreach seed,$(SEEDS),$(FLOW)/seed_$(seed)/fpga_top.bit)
	python3 flow/seed_summary.py $(foreach seed,$(SEEDS),$(FLOW)/seed_$(seed))

# Checks and test suites

.PHONY: check-pins test-model test-units ci model full-sim full

# The LPFs and the pin plan must be what their generators write, and they
# must agree with the top level and the bank plan.
check-pins:
	@mkdir -p build/pincheck
	python3 scripts/pins_lvds.py --check
	python3 scripts/pins_other.py --lpf build/pincheck/other.lpf --rst build/pincheck/pins.rst
	diff fpga/pins/other.lpf build/pincheck/other.lpf
	diff doc/pins.rst build/pincheck/pins.rst
	python3 scripts/check_pins.py --lpf $(LPF) \
	    --sources $(RTL) $(CELLS) $(SHELL_V) fpga/fpga_top.v

test-model:
	python3 -m pytest -q model/tests

test-units:
	for unit in frame_decoder link_fifo link_capture packet_buffer packet_buffer/smoke \
	            speed_bridge registers emulator forward_path gigabit_port trace_mux trace_store; do \
	    $(MAKE) -C tb/unit/$$unit run || exit 1; \
	done

# The test command of the README
ci:
	scripts/ci.sh

# Murphi models of the slot protocol, outside CI
model:
	$(MAKE) -C formal/murphi

# Full-length simulations and four place-and-route seeds, outside CI
full-sim:
	$(MAKE) -C tb/top full

full: full-sim full-pnr-seeds

# Every release run and check from this checkout, with one summary
.PHONY: release

release:
	scripts/release.sh

# Outside CI: line coverage, the smoke test on the synthesized netlist, sizes by unit
include flow/coverage.mk
include flow/gate.mk

include flow/units.mk
include flow/io.mk
