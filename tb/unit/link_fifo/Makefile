# link_fifo and cdc_handshake unit testbench, RAM mapping check and out-of-context run

ROOT  := $(abspath $(CURDIR)/../../..)
BUILD ?= $(ROOT)/build/unit/link_fifo

FIFO_RTL ?= $(ROOT)/rtl/slice/link_fifo.v
SRAM_RTL ?= $(ROOT)/fpga/cells/cell_sram_2p.v
HANDSHAKE_RTL ?= $(ROOT)/rtl/slice/cdc_handshake.v
RTL   := $(FIFO_RTL) $(HANDSHAKE_RTL) $(ROOT)/fpga/cells/cell_sync2.v $(SRAM_RTL)
MODEL := $(ROOT)/tb/models/PDPW16KD.v
BENCH := $(CURDIR)/tb_link_fifo.sv

# name seed link_period_ps core_period_ps drift_ppm link_cycles
CASES := nominal_a:1:20000:20000:300:20000 \
         nominal_b:2:20000:20000:300:20000 \
         core_slow:3:20000:150000:300:8000 \
         link_slow:4:150000:20000:300:8000

.PHONY: run icarus lint sram_map ooc clean

$(BUILD)/obj/Vtb_link_fifo: $(RTL) $(MODEL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_link_fifo -Mdir $(BUILD)/obj $(BENCH) $(RTL) $(MODEL) \
	    > $(BUILD)/verilate.log 2>&1 || (tail -30 $(BUILD)/verilate.log; exit 1)

run: $(BUILD)/obj/Vtb_link_fifo
	@status=0; total_pass=0; total_fail=0; \
	for case in $(CASES); do \
	    set -- $$(echo $$case | tr ':' ' '); \
	    log=$(BUILD)/$$1.log; \
	    $(BUILD)/obj/Vtb_link_fifo +seed=$$2 +wr_period=$$3 +rd_period=$$4 +drift_ppm=$$5 +cycles=$$6 > $$log 2>&1; \
	    code=$$?; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	    collisions=$$(grep -c 'PDPW16KD collision' $$log); \
	    if [ -z "$$line" ]; then line="0 passed, 1 failed"; echo "$$1: no result line"; fi; \
	    pass=$${line%% passed*}; fail=$$(echo $$line | sed 's/.*, \([0-9]*\) failed/\1/'); \
	    if [ $$collisions -ne 0 ]; then fail=$$((fail + collisions)); fi; \
	    if [ $$code -ne 0 ] || [ $$fail -ne 0 ]; then status=1; fi; \
	    total_pass=$$((total_pass + pass)); total_fail=$$((total_fail + fail)); \
	    echo "$$1: $$pass passed, $$fail failed (exit $$code, RAM collisions $$collisions)"; \
	done; \
	echo "$$total_pass passed, $$total_fail failed"; \
	exit $$status

# Four-state run of the first case in Icarus
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s tb_link_fifo -o $(BUILD)/icarus/tb.vvp $(BENCH) $(RTL) $(MODEL)
	vvp -n $(BUILD)/icarus/tb.vvp +seed=1 +cycles=4000 > $(BUILD)/icarus/nominal_a.log 2>&1; \
	    code=$$?; tail -2 $(BUILD)/icarus/nominal_a.log | head -1; \
	    if grep -q 'PDPW16KD collision' $(BUILD)/icarus/nominal_a.log; then exit 1; fi; exit $$code

lint:
	verilator --lint-only -Wall --top-module link_fifo $(RTL) $(MODEL)
	verilator --lint-only -Wall --top-module cdc_handshake $(RTL)
	verilator --lint-only -Wall --top-module cell_reset_sync $(ROOT)/fpga/cells/cell_reset_sync.v
	verilator --lint-only -Wall --top-module cell_clock_gate $(ROOT)/fpga/cells/cell_clock_gate.v
	verilator --lint-only -Wall --top-module cell_clock_div $(ROOT)/fpga/cells/cell_clock_div.v
	verilator --lint-only -Wall --top-module cell_sram_2p -GWIDTH=20 -GOUTPUT_REG=1 $(SRAM_RTL) $(MODEL)

# Every width must map to ceil(WIDTH / 36) PDPW16KD and nothing else that stores data
SRAM_WIDTHS := 20 36 37 252 288

sram_map:
	@mkdir -p $(BUILD)/sram_map; status=0; \
	for width in $(SRAM_WIDTHS); do \
	    log=$(BUILD)/sram_map/width_$$width.log; \
	    yosys -q -l $$log -p "read_verilog $(SRAM_RTL); chparam -set WIDTH $$width cell_sram_2p; synth_ecp5 -nowidelut -top cell_sram_2p; stat" > /dev/null 2>&1 \
	        || { echo "width $$width: yosys failed"; status=1; continue; }; \
	    blocks=$$(awk '/=== cell_sram_2p ===/{found=1} found && $$2 == "PDPW16KD" {print $$1; exit}' $$log); \
	    others=$$(awk '/=== cell_sram_2p ===/{found=1} found && ($$2 ~ /DP16KD|DPR16X4|TRELLIS_DPR/) && $$2 != "PDPW16KD" {print $$2}' $$log); \
	    expected=$$(( (width + 35) / 36 )); \
	    if [ "$$blocks" = "$$expected" ] && [ -z "$$others" ]; then \
	        echo "width $$width: $$blocks PDPW16KD, pass"; \
	    else \
	        echo "width $$width: '$$blocks' PDPW16KD $$others, expected $$expected, FAIL"; status=1; \
	    fi; \
	done; exit $$status

OOC    ?= $(ROOT)/build/link_fifo/ooc
FREQ   ?= 67
PLACER ?= heap

# The static placer does not converge on this unit, see the run record.
ooc:
	mkdir -p $(OOC)
	yosys -l $(OOC)/synth.log -p "read_verilog $(RTL); synth_ecp5 -nowidelut -top link_fifo -json $(OOC)/link_fifo.json; stat" > /dev/null
	timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer $(PLACER) --freq $(FREQ) \
	    --json $(OOC)/link_fifo.json --report $(OOC)/report.json --detailed-timing-report --log $(OOC)/pnr.log > /dev/null 2>&1 \
	    || { grep -E 'ERROR|Max frequency' $(OOC)/pnr.log | tail -3; exit 1; }
	grep -E 'Total LUT4s|Total DFFs|DP16KD:|Max frequency' $(OOC)/pnr.log | tail -5

clean:
	rm -rf $(BUILD) $(OOC)
