# Synthesis without flattening and the LUT and RAM table by unit

UNITS_DIR := build/units

.PHONY: unit-luts

$(UNITS_DIR)/synth.stamp: $(FLOW)/tools.txt FORCE
	@flow/stamp.sh $@ $(filter-out flow/synth.sh,$(SYNTH_INPUTS)) flow/unit_synth.sh $(FLOW)/tools.txt

$(UNITS_DIR)/fpga_top.json: $(UNITS_DIR)/synth.stamp
	flow/unit_synth.sh $(EXTRA_SOURCES)

unit-luts: $(UNITS_DIR)/fpga_top.json
	@rm -f $(UNITS_DIR)/unit_luts.md
	python3 scripts/unit_luts.py --json $(UNITS_DIR)/fpga_top.json --stat $(UNITS_DIR)/synth_stat.txt \
	    --markdown $(UNITS_DIR)/unit_luts.md
