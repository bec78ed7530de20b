# Capture place and route on its own (both groups, eight links)

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/capture/ooc
SEED  ?= 1

SOURCES := capture_ooc_top.v $(ROOT)/fpga/shell/group_io.v $(ROOT)/rtl/slice/link_capture.v

.PHONY: all stat clean

all: $(BUILD)/capture.config

$(BUILD)/capture.json: $(SOURCES)
	mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth.log -p "read_verilog $(SOURCES); synth_ecp5 -nowidelut -top capture_ooc_top -json $@"

$(BUILD)/capture.config: $(BUILD)/capture.json $(ROOT)/fpga/pins/lvds.lpf capture_ooc.lpf
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed $(SEED) \
	    --json $< --lpf $(ROOT)/fpga/pins/lvds.lpf --lpf capture_ooc.lpf \
	    --textcfg $@ --report $(BUILD)/report.json --log $(BUILD)/pnr.log

stat:
	mkdir -p $(BUILD)
	yosys -l $(BUILD)/stat.log -p "read_verilog $(SOURCES); synth_ecp5 -nowidelut -noflatten -top capture_ooc_top; stat"

clean:
	rm -rf $(BUILD)
