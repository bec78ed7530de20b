# Smoke test of packet_buffer against packets from the kamancheh model

REPO := $(abspath ../../../..)
BUILD := $(REPO)/build/packet_buffer/smoke
VERILATOR ?= /usr/local/bin/verilator

RTL := $(addprefix $(REPO)/rtl/slice/, packet_buffer.v packet_framer.v word_packer.v \
        write_arbiter.v secded_encode.v secded_decode.v buffer_ram.v slot_table.v \
        header_builder.v ready_queue.v buffer_read.v mac_port.v)
CELLS := $(REPO)/fpga/cells/cell_sram_2p.v $(REPO)/fpga/cells/cell_sram_stage.v $(REPO)/tb/models/DP16KD.v
SOURCES := $(RTL) $(CELLS) tb_packet_buffer_smoke.sv

.PHONY: run build cases clean

run: $(BUILD)/Vtb_packet_buffer_smoke $(BUILD)/Vtb_secded cases
	$(BUILD)/Vtb_secded +cases=$(REPO)/tests/cases/secded.txt
	$(BUILD)/Vtb_packet_buffer_smoke +cases=$(BUILD)/cases

cases:
	python3 gen_smoke.py $(BUILD)/cases

build: $(BUILD)/Vtb_packet_buffer_smoke $(BUILD)/Vtb_secded

$(BUILD)/Vtb_packet_buffer_smoke: $(SOURCES) $(REPO)/rtl/slice/secded_columns.vh
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -Wno-BLKSEQ \
	    -I$(REPO)/rtl/slice --top-module tb_packet_buffer_smoke \
	    -Mdir $(BUILD)/obj -o ../Vtb_packet_buffer_smoke $(SOURCES)

$(BUILD)/Vtb_secded: $(REPO)/rtl/slice/secded_encode.v $(REPO)/rtl/slice/secded_decode.v \
        $(REPO)/rtl/slice/secded_columns.vh tb_secded.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-IMPLICITSTATIC \
	    -I$(REPO)/rtl/slice --top-module tb_secded -Mdir $(BUILD)/obj_secded -o ../Vtb_secded \
	    $(REPO)/rtl/slice/secded_encode.v $(REPO)/rtl/slice/secded_decode.v tb_secded.sv

clean:
	rm -rf $(BUILD)
