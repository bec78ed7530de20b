# Unit testbench of the gigabit port

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/gigabit_port
RTL   ?= $(sort $(wildcard $(REPO)/fpga/shell/gigabit_*.v)) $(REPO)/fpga/shell/rgmii_io.v \
         $(REPO)/fpga/shell/mdio_master.v

VERILATOR ?= /usr/local/bin/verilator
SHELL     := /bin/bash

BENCH   := tb_gigabit_port.sv
HEADERS := frames.svh trace_responder.svh phy_transmit.svh monitors.svh stimulus.svh cases.svh mdio.svh \
           rx_delay.svh
MODELS  := $(REPO)/tb/models/mdio_phy.sv
SUPPORT := $(REPO)/rtl/slice/register_bus.v \
           $(REPO)/fpga/cells/cell_sram_2p.v \
           $(REPO)/fpga/cells/cell_sync2.v \
           $(REPO)/fpga/cells/cell_reset_sync.v \
           $(REPO)/tb/models/DP16KD.v \
           $(REPO)/tb/models/IDDRX1F.v $(REPO)/tb/models/DELAYF.v \
           $(REPO)/tb/models/ODDRX1F.v

# Extra run-time arguments, for example PLUSARGS=+rx_ppm=-300
PLUSARGS ?=

# PHY reset count of the port. Another value needs its own BUILD, because
# the binary does not depend on it.
PHY_RESET_CYCLES ?= 500000

.PHONY: run lint mutant planted-rx-delay planted-limit clean

# Verilator's closing $finish line is dropped, so the count is the last line
run: $(BUILD)/obj/Vtb_gigabit_port
	set -o pipefail; $(BUILD)/obj/Vtb_gigabit_port +verilator+quiet $(PLUSARGS) \
	    | sed -u '/Verilog \$$finish$$/d' | tee $(BUILD)/run.log
	@tail -n 1 $(BUILD)/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

$(BUILD)/obj/Vtb_gigabit_port: $(BENCH) $(HEADERS) $(MODELS) $(RTL) $(SUPPORT) Makefile
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module tb_gigabit_port -GPHY_RESET_CYCLES=$(PHY_RESET_CYCLES) -Mdir $(BUILD)/obj \
	    $(BENCH) $(MODELS) $(RTL) $(SUPPORT) \
	    > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; exit 1; }

lint:
	$(VERILATOR) --lint-only -Wall --timescale 1ns/1ps --top-module gigabit_port \
	    $(REPO)/flow/lint.vlt $(RTL) $(SUPPORT)

# A planted fault must make the testbench fail. The default changes one bit
# of the CRC polynomial, and MUTANT_FILE=gigabit_rx.v
# MUTANT_EDIT='s/d1522;/d1523;/' moves the length limit instead.
# MUTANT_FILE=gigabit_engine.v MUTANT_EDIT='s/\(op_code == 8.h\)03/\107/'
# moves the trace read to op code 0x07, and MUTANT_FILE=mdio_master.v
# MUTANT_EDIT='s/\(command\[25:16\], 2.\)b10,/\1b01,/' swaps the TA of a write.
# MUTANT_FILE=gigabit_port.v MUTANT_EDIT='s/\.rst_n         (cfg_rst_n),/.rst_n         (port_rst_n),/'
# puts the MDIO master back on the port reset, and MUTANT_FILE=gigabit_port.v
# MUTANT_EDIT='s/phy_count <= PHY_RELEASE;/phy_count < PHY_RELEASE;/'
# makes every PHY reset pulse one cycle long. Runs side by side need a MUTANT
# folder each.
MUTANT_FILE ?= gigabit_crc.v
MUTANT_EDIT ?= s/EDB8_8320/EDB8_8324/
MUTANT      ?= $(BUILD)/mutant

mutant:
	@rm -rf $(MUTANT)
	@mkdir -p $(MUTANT)
	cp $(RTL) $(MUTANT)/
	sed -i '$(MUTANT_EDIT)' $(MUTANT)/$(MUTANT_FILE)
	@! cmp -s $(REPO)/fpga/shell/$(MUTANT_FILE) $(MUTANT)/$(MUTANT_FILE) || { echo "fault not planted"; exit 1; }
	! $(MAKE) --no-print-directory run BUILD=$(MUTANT)/build \
	    RTL="$(addprefix $(MUTANT)/,$(notdir $(RTL)))"

# Planted faults of the receive delay, listed in planted_rx_delay.txt and
# each run with +rx_delay_only. The unchanged port is run first, and a fault
# counts as caught only when its run has a FAIL line that the unchanged run
# lacks, so a known failure of the port cannot hide a missed fault.
PLANTED := $(BUILD)/planted_rx_delay

planted-rx-delay: $(BUILD)/obj/Vtb_gigabit_port
	@rm -rf $(PLANTED)
	@mkdir -p $(PLANTED)
	-$(BUILD)/obj/Vtb_gigabit_port +verilator+quiet +rx_delay_only > $(PLANTED)/unchanged.log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(PLANTED)/unchanged.log || { echo "unchanged run did not finish"; exit 1; }
	@sed -n 's/^\(FAIL .*\) (t = .*/\1/p' $(PLANTED)/unchanged.log | sort -u > $(PLANTED)/unchanged.fail
	@index=0; missed=0; \
	while read -r file edit; do \
	    case "$$file" in ''|'#'*) continue ;; esac; \
	    index=$$((index + 1)); folder=$(PLANTED)/$$index; \
	    $(MAKE) --no-print-directory mutant MUTANT=$$folder MUTANT_FILE=$$file MUTANT_EDIT="$$edit" \
	        PLUSARGS=+rx_delay_only > $$folder.log 2>&1; \
	    sed -n 's/^\(FAIL .*\) (t = .*/\1/p' $$folder/build/run.log 2>/dev/null | sort -u \
	        | comm -23 - $(PLANTED)/unchanged.fail > $$folder.new; \
	    if [ -s $$folder.new ] && grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $$folder/build/run.log; then \
	        echo "fault $$index, $$file $$edit: $$(wc -l < $$folder.new) new failing checks, first: $$(head -n 1 $$folder.new)"; \
	    else \
	        echo "fault $$index, $$file $$edit: not caught"; missed=$$((missed + 1)); \
	    fi; \
	done < planted_rx_delay.txt; \
	echo "$$((index - missed)) of $$index planted receive delay faults caught"; [ $$index -gt 0 ] && [ $$missed -eq 0 ]

# The release-1 line size of 9,006 bytes planted as the expected largest
# forwarded frame must fail that check alone
planted-limit: $(BUILD)/obj/Vtb_gigabit_port
	-$(BUILD)/obj/Vtb_gigabit_port +verilator+quiet +plant_release1_limit > $(BUILD)/planted_limit.log 2>&1
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/planted_limit.log | tail -n 1
	@test "$$(grep -c '^FAIL' $(BUILD)/planted_limit.log)" -eq 1 && \
	    grep -q '^FAIL largest forwarded frame sent whole' $(BUILD)/planted_limit.log && \
	    echo "planted release-1 limit caught" || { echo "planted release-1 limit not caught"; exit 1; }

clean:
	rm -rf $(BUILD)
