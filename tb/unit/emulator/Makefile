# Frame encoder of the top-level testbench against the model's line vectors

REPO := $(abspath ../../..)
BUILD := $(REPO)/build/tb_top/unit_emulator
CASES ?= $(REPO)/tests/cases/frames_line.txt
VERILATOR ?= /usr/local/bin/verilator

PACKAGES := $(REPO)/tb/top/frame_pkg.sv $(REPO)/tb/top/log_pkg.sv
FLAGS := --binary --timing -j 2 -Wall -Wno-fatal -Wno-UNUSEDSIGNAL

.PHONY: run build clean

run: $(BUILD)/encoder/Vtb_frame_encoder $(BUILD)/group/Vtb_group_emulator
	$(BUILD)/encoder/Vtb_frame_encoder +cases=$(CASES)
	$(BUILD)/group/Vtb_group_emulator

build: $(BUILD)/encoder/Vtb_frame_encoder $(BUILD)/group/Vtb_group_emulator

$(BUILD)/encoder/Vtb_frame_encoder: $(PACKAGES) tb_frame_encoder.sv
	mkdir -p $(@D)
	$(VERILATOR) $(FLAGS) --top-module tb_frame_encoder -Mdir $(@D) -o $(@F) $^ > $(@D)/build.log

$(BUILD)/group/Vtb_group_emulator: $(PACKAGES) $(REPO)/tb/top/group_emulator.sv tb_group_emulator.sv
	mkdir -p $(@D)
	$(VERILATOR) $(FLAGS) --top-module tb_group_emulator -Mdir $(@D) -o $(@F) $^ > $(@D)/build.log

clean:
	rm -rf $(BUILD)
