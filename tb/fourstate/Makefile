# Four-state run of fpga_top under Icarus Verilog

REPO  := $(abspath ../..)
BUILD := $(REPO)/build/fourstate
IVERILOG ?= /usr/local/bin/iverilog
VVP ?= /usr/local/bin/vvp
WALL_LIMIT ?= 180

FRAMES := $(REPO)/tests/cases/frames_line.txt
DESIGN := $(sort $(wildcard $(REPO)/rtl/slice/*.v)) \
          $(sort $(wildcard $(REPO)/fpga/cells/*.v)) \
          $(sort $(wildcard $(REPO)/fpga/shell/*.v)) \
          $(REPO)/fpga/fpga_top.v \
          $(sort $(wildcard $(REPO)/tb/models/*.v))

IVERILOG_FLAGS := -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array \
    -I$(REPO)/rtl/slice -DFRAMES_FILE='"$(FRAMES)"' -s tb_fourstate

# Planted fault: mac_port with the reset of its FIFO write pointer removed
PLANTED_FILE := $(REPO)/rtl/slice/mac_port.v
PLANTED_DIR  := $(BUILD)/planted

.PHONY: build run planted clean

build: $(BUILD)/tb_fourstate.vvp

$(BUILD)/tb_fourstate.vvp: tb_fourstate.v $(DESIGN) $(FRAMES)
	mkdir -p $(BUILD)
	$(IVERILOG) $(IVERILOG_FLAGS) -o $@ tb_fourstate.v $(DESIGN) > $(BUILD)/iverilog.log 2>&1 || \
	    { cat $(BUILD)/iverilog.log; exit 1; }

# Pass only on a summary line with no failure. A crash, a time-out or a
# missing summary fails.
run: build
	cd $(BUILD) && start=$$(date +%s) && \
	    { timeout $(WALL_LIMIT) $(VVP) -n tb_fourstate.vvp > run.log 2>&1; echo $$? > run.status; } && \
	    echo "wall time $$(( $$(date +%s) - start )) s" > wall.txt
	@grep -v '^FAIL' $(BUILD)/run.log | tail -n 12
	@grep '^FAIL' $(BUILD)/run.log | head -n 5 || true
	@cat $(BUILD)/wall.txt
	@test "$$(cat $(BUILD)/run.status)" = 0 || { echo "vvp exited with $$(cat $(BUILD)/run.status)"; exit 1; }
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log | tail -n 1 | \
	    grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	    { echo "four-state run failed"; exit 1; }

# The check must fail on the planted copy
planted: $(PLANTED_FILE) tb_fourstate.v
	mkdir -p $(PLANTED_DIR)
	sed '/write_pointer  <= 4.d0;/d' $(PLANTED_FILE) > $(PLANTED_DIR)/mac_port.v
	@! cmp -s $(PLANTED_FILE) $(PLANTED_DIR)/mac_port.v || { echo "fault not planted"; exit 1; }
	$(IVERILOG) $(IVERILOG_FLAGS) -o $(PLANTED_DIR)/tb_fourstate.vvp tb_fourstate.v \
	    $(filter-out $(PLANTED_FILE),$(DESIGN)) $(PLANTED_DIR)/mac_port.v \
	    > $(PLANTED_DIR)/iverilog.log 2>&1 || { cat $(PLANTED_DIR)/iverilog.log; exit 1; }
	cd $(PLANTED_DIR) && { timeout $(WALL_LIMIT) $(VVP) -n tb_fourstate.vvp > run.log 2>&1; true; }
	@grep -E '^FAIL' $(PLANTED_DIR)/run.log | head -n 5
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(PLANTED_DIR)/run.log | tail -n 1
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(PLANTED_DIR)/run.log | tail -n 1 | \
	    grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	    { echo "planted fault was not caught"; exit 1; }
	@echo "planted fault caught"

clean:
	rm -rf $(BUILD)
