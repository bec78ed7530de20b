# Four-state run of fpga_top under Icarus Verilog

REPO  := $(abspath ../..)
BUILD := $(REPO)/build/fourstate
IVERILOG ?= /usr/local/bin/iverilog
VVP ?= /usr/local/bin/vvp
PYTHON ?= python3
COMMA := ,
WALL_LIMIT ?= 480
RELEASE_WALL_LIMIT ?= 5400
PLANTED_WALL_LIMIT ?= 600

FRAMES := $(REPO)/tests/cases/frames_line.txt
TOP    := $(REPO)/fpga/fpga_top.v
PINS   := $(REPO)/doc/pins.rst
DESIGN := $(sort $(wildcard $(REPO)/rtl/slice/*.v)) \
          $(sort $(wildcard $(REPO)/fpga/cells/*.v)) \
          $(sort $(wildcard $(REPO)/fpga/shell/*.v)) \
          $(TOP) \
          $(sort $(wildcard $(REPO)/tb/models/*.v))

IVERILOG_FLAGS := -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array \
    -I$(REPO)/rtl/slice -DFRAMES_FILE='"$(FRAMES)"' -s tb_fourstate

# A run passes only on a summary line with no failure and a check of every
# output port. A crash, a time-out or a missing summary fails.
SUMMARY := ^[0-9]+ passed, [0-9]+ failed$$

.PHONY: build run release planted planted-mac planted-phy planted-ports planted-dq clean

build: $(BUILD)/tb_fourstate.vvp

$(BUILD)/tb_fourstate.vvp: tb_fourstate.v $(DESIGN) $(FRAMES)
	mkdir -p $(BUILD)
	$(IVERILOG) $(IVERILOG_FLAGS) -o $@ tb_fourstate.v $(DESIGN) > $(BUILD)/iverilog.log 2>&1 || \
	    { cat $(BUILD)/iverilog.log; exit 1; }

# CI: both groups hunting, the gigabit port and the SDRAM pins driven
run: build
	cd $(BUILD) && start=$$(date +%s) && \
	    { timeout $(WALL_LIMIT) $(VVP) -n tb_fourstate.vvp > run.log 2>&1; echo $$? > run.status; } && \
	    echo "wall time $$(( $$(date +%s) - start )) s" > wall.txt
	@grep -v -E '^(FAIL|checked)' $(BUILD)/run.log | tail -n 14
	@grep '^FAIL' $(BUILD)/run.log | head -n 5 || true
	@cat $(BUILD)/wall.txt
	@test "$$(cat $(BUILD)/run.status)" = 0 || { echo "vvp exited with $$(cat $(BUILD)/run.status)"; exit 1; }
	@grep -E '$(SUMMARY)' $(BUILD)/run.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	    { echo "four-state run failed"; exit 1; }
	$(PYTHON) check_ports.py --top $(TOP) --pins $(PINS) --log $(BUILD)/run.log

# Release: the same run continued until all eight links are in frame lock,
# then a trace frozen in the SDRAM and read back over the gigabit port
release: build
	mkdir -p $(BUILD)/release
	cd $(BUILD)/release && start=$$(date +%s) && \
	    { timeout $(RELEASE_WALL_LIMIT) $(VVP) -n ../tb_fourstate.vvp +release > run.log 2>&1; \
	      echo $$? > run.status; } && \
	    echo "wall time $$(( $$(date +%s) - start )) s" > wall.txt
	@grep -v -E '^(FAIL|checked)' $(BUILD)/release/run.log | tail -n 28
	@grep '^FAIL' $(BUILD)/release/run.log | head -n 5 || true
	@cat $(BUILD)/release/wall.txt
	@test "$$(cat $(BUILD)/release/run.status)" = 0 || \
	    { echo "vvp exited with $$(cat $(BUILD)/release/run.status)"; exit 1; }
	@grep -E '$(SUMMARY)' $(BUILD)/release/run.log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	    { echo "four-state release run failed"; exit 1; }
	$(PYTHON) check_ports.py --top $(TOP) --pins $(PINS) --log $(BUILD)/release/run.log

# Planted faults, each of which must be caught (make -j3 planted)
planted: planted-mac planted-phy planted-ports

# A planted run must build, end with its summary line and report failures.
# $(1) name, $(2) original file, $(3) sed script that removes one line
define plant
	mkdir -p $(BUILD)/$(1)
	sed '$(3)' $(2) > $(BUILD)/$(1)/$(notdir $(2))
	@test "$$(diff $(2) $(BUILD)/$(1)/$(notdir $(2)) | grep -c '^<')" = 1 || \
	    { echo "fault not planted as one removed line"; exit 1; }
	$(IVERILOG) $(IVERILOG_FLAGS) -o $(BUILD)/$(1)/tb_fourstate.vvp tb_fourstate.v \
	    $(filter-out $(2),$(DESIGN)) $(BUILD)/$(1)/$(notdir $(2)) \
	    > $(BUILD)/$(1)/iverilog.log 2>&1 || { cat $(BUILD)/$(1)/iverilog.log; exit 1; }
	cd $(BUILD)/$(1) && { timeout $(PLANTED_WALL_LIMIT) $(VVP) -n tb_fourstate.vvp > run.log 2>&1; true; }
	@grep -E '^FAIL' $(BUILD)/$(1)/run.log | head -n 5
	@grep -E '$(SUMMARY)' $(BUILD)/$(1)/run.log | tail -n 1
	@grep -E '$(SUMMARY)' $(BUILD)/$(1)/run.log | tail -n 1 | \
	    grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	    { echo "planted fault $(1) was not caught"; exit 1; }
endef

# mac_port with the reset of its FIFO write pointer removed
planted-mac: tb_fourstate.v
	$(call plant,planted,$(REPO)/rtl/slice/mac_port.v,/write_pointer  <= 4.d0;/d)
	@echo "planted fault caught: mac_port write pointer"

# gigabit_port with the reset of its PHY reset counter removed, which must
# leave phy_reset_n unknown
planted-phy: tb_fourstate.v
	$(call plant,planted_phy,$(REPO)/fpga/shell/gigabit_port.v,0$(COMMA)/phy_count   <= PHY_START;/{//d})
	@grep -q '^FAIL phy_reset_n ' $(BUILD)/planted_phy/run.log || \
	    { echo "planted fault planted_phy not caught on phy_reset_n"; exit 1; }
	@echo "planted fault caught: phy_reset_n"

# An output port that no check covers must fail the port check
planted-ports: run
	mkdir -p $(BUILD)/planted_ports
	sed 's/^\(    output wire \[7:0\]  led\)$$/    output wire        spare_out,\n\1/' $(TOP) \
	    > $(BUILD)/planted_ports/fpga_top.v
	@grep -q spare_out $(BUILD)/planted_ports/fpga_top.v || { echo "port not planted"; exit 1; }
	@status=0; $(PYTHON) check_ports.py --top $(BUILD)/planted_ports/fpga_top.v --pins $(PINS) \
	    --log $(BUILD)/run.log > $(BUILD)/planted_ports/check.log 2>&1 || status=$$?; \
	cat $(BUILD)/planted_ports/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL output spare_out was not checked' $(BUILD)/planted_ports/check.log; \
	then echo "planted port caught"; else echo "planted port not caught (exit $$status)"; exit 1; fi

# The trace capture with its write data taken from the record FIFO output
# before the first read, so the edge before the first burst carries the
# unread block RAM output. The CI run ends inside the SDRAM's power-up wait,
# so this needs the release run (about 10 min).
planted-dq: tb_fourstate.v
	mkdir -p $(BUILD)/planted_dq
	sed "s/assign write_data = !fifo_loaded ? 32'd0 : /assign write_data = /" \
	    $(REPO)/fpga/shell/trace_capture.v > $(BUILD)/planted_dq/trace_capture.v
	@test "$$(diff $(REPO)/fpga/shell/trace_capture.v $(BUILD)/planted_dq/trace_capture.v | grep -c '^<')" = 1 || \
	    { echo "fault not planted as one changed line"; exit 1; }
	$(IVERILOG) $(IVERILOG_FLAGS) -o $(BUILD)/planted_dq/tb_fourstate.vvp tb_fourstate.v \
	    $(filter-out $(REPO)/fpga/shell/trace_capture.v,$(DESIGN)) $(BUILD)/planted_dq/trace_capture.v \
	    > $(BUILD)/planted_dq/iverilog.log 2>&1 || { cat $(BUILD)/planted_dq/iverilog.log; exit 1; }
	cd $(BUILD)/planted_dq && { timeout $(RELEASE_WALL_LIMIT) $(VVP) -n tb_fourstate.vvp +release > run.log 2>&1; true; }
	@grep -E '^(FAIL|sdram_dq unknown)' $(BUILD)/planted_dq/run.log | head -n 5
	@grep -E '$(SUMMARY)' $(BUILD)/planted_dq/run.log | tail -n 1
	@grep -E '$(SUMMARY)' $(BUILD)/planted_dq/run.log | tail -n 1 | \
	    grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	    { echo "planted fault planted_dq was not caught"; exit 1; }
	@grep -Eq '^checked sdram_dq [0-9]+ unknown [1-9][0-9]*$$' $(BUILD)/planted_dq/run.log || \
	    { echo "planted fault planted_dq not caught on sdram_dq"; exit 1; }
	@echo "planted fault caught: sdram_dq before the first write burst"

clean:
	rm -rf $(BUILD)
