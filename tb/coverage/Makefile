# Line coverage of the RTL under the top-level testbench, and with the unit testbenches

REPO := $(abspath ../..)
BUILD := $(REPO)/build/coverage
VERILATOR ?= verilator
PYTHON ?= python3
JOBS ?= 5
REPORT := $(PYTHON) $(REPO)/scripts/coverage_report.py --root $(REPO)

# Every scenario of tb_top except full147 and full320, which take about ten minutes each
SCENARIOS ?= short s3_clock_stop s4_long_stall s5_burst s6_spi_reset m1_hard_reset \
             m2_n_change m3_first_seq m8_group_reset dead_link

TOP_DATA := $(foreach scenario,$(SCENARIOS),$(BUILD)/top/run/$(scenario)/coverage.dat)
TOP_MAKE := $(MAKE) --no-print-directory -C $(REPO)/tb/top BUILD=$(BUILD)/top \
            VERILATOR="$(VERILATOR) --coverage-line"

.PHONY: coverage report top units selftest clean

coverage: top units
	$(MAKE) --no-print-directory report

# The figure with the units is for reference, and only the top-level figure must reach 90%
report:
	$(REPORT) --title "Top-level and unit testbenches" --minimum 0 \
	    --info $(BUILD)/with_units.info --output $(BUILD)/with_units.txt \
	    $(TOP_DATA) $(UNIT_DATA)
	$(REPORT) --title "Top-level testbench" --regions 20 \
	    --info $(BUILD)/top.info --output $(BUILD)/top.txt $(TOP_DATA)

# Top-level scenarios

top:
	$(TOP_MAKE) build JOBS=$(JOBS)
	mkdir -p $(BUILD)/logs
	rm -f $(TOP_DATA) $(BUILD)/logs/top_status.txt
	printf '%s\n' $(SCENARIOS) | xargs -P $(JOBS) -I{} sh -c \
	    '$(TOP_MAKE) run SCENARIO={} LIMIT_US=6000 > $(BUILD)/logs/{}.log 2>&1; \
	     echo "{} $$?" >> $(BUILD)/logs/top_status.txt'
	sort $(BUILD)/logs/top_status.txt
	@! grep -v " 0$$" $(BUILD)/logs/top_status.txt > /dev/null || { echo "a scenario failed"; exit 1; }

# Unit testbenches
# The register testbench is left out. It is written for Icarus, and its
# fork blocks do not compile in Verilator with coverage.

UNIT := $(BUILD)/unit
RTL := $(REPO)/rtl/slice
CELLS := $(REPO)/fpga/cells
MODELS := $(REPO)/tb/models
UNIT_TB := $(REPO)/tb/unit
UNIT_FLAGS := --binary --timing --coverage-line -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

PACKET_BUFFER_RTL := $(addprefix $(RTL)/, packet_buffer.v packet_framer.v word_packer.v \
    write_arbiter.v secded_encode.v secded_decode.v buffer_ram.v slot_table.v header_builder.v \
    ready_queue.v buffer_read.v mac_port.v) $(CELLS)/cell_sram_2p.v $(MODELS)/DP16KD.v
PACKET_BUFFER_CASES := full_rate_147 full_rate_320 frames_latched_up frames_latched_down \
    gap_sequence gap_after_reset flush_idle flush_minimum flush_wrap flush_waiting_row link_drain \
    ecc_single ecc_double ready_low_long ready_toggle random_mix soft_reset hard_reset \
    sequence_wrap close_before_last_word early_free

# name seed write_period_ps read_period_ps drift_ppm cycles, as in the unit Makefile
LINK_FIFO_CASES := nominal_a:1:20000:20000:300:20000 nominal_b:2:20000:20000:300:20000 \
    core_slow:3:20000:150000:300:8000 link_slow:4:150000:20000:300:8000

UNIT_RUNS := frame_decoder $(foreach case,$(LINK_FIFO_CASES),link_fifo_$(firstword $(subst :, ,$(case)))) \
    link_capture $(addprefix packet_buffer_,$(PACKET_BUFFER_CASES)) packet_buffer_smoke secded \
    speed_bridge
UNIT_DATA := $(foreach run,$(UNIT_RUNS),$(UNIT)/data/$(run).dat)
COVERAGE_FILE = +verilator+coverage+file+$(UNIT)/data/$(1).dat

units:
	rm -rf $(UNIT)/data
	mkdir -p $(UNIT)/data $(UNIT)/logs

	$(VERILATOR) $(UNIT_FLAGS) --top-module tb_frame_decoder -Mdir $(UNIT)/frame_decoder \
	    $(UNIT_TB)/frame_decoder/tb_frame_decoder.sv $(RTL)/rs_decoder.v $(RTL)/frame_decoder.v \
	    $(CELLS)/cell_clock_gate.v > $(UNIT)/logs/frame_decoder_build.log 2>&1
	$(UNIT)/frame_decoder/Vtb_frame_decoder +cases=$(REPO)/tests/cases/rs_decoder.txt \
	    $(call COVERAGE_FILE,frame_decoder) > $(UNIT)/logs/frame_decoder.log 2>&1

	$(VERILATOR) $(UNIT_FLAGS) --top-module tb_link_fifo -Mdir $(UNIT)/link_fifo \
	    $(UNIT_TB)/link_fifo/tb_link_fifo.sv $(RTL)/link_fifo.v $(RTL)/cdc_handshake.v \
	    $(CELLS)/cell_sync2.v $(CELLS)/cell_sram_2p.v $(MODELS)/DP16KD.v \
	    > $(UNIT)/logs/link_fifo_build.log 2>&1
	for case in $(LINK_FIFO_CASES); do \
	    set -- $$(echo $$case | tr ':' ' '); \
	    $(UNIT)/link_fifo/Vtb_link_fifo +seed=$$2 +wr_period=$$3 +rd_period=$$4 +drift_ppm=$$5 \
	        +cycles=$$6 $(call COVERAGE_FILE,link_fifo_$$1) > $(UNIT)/logs/link_fifo_$$1.log 2>&1 \
	        || exit 1; \
	done

	$(VERILATOR) $(UNIT_FLAGS) --timescale 1ps/1ps --top-module tb_link_capture \
	    -Mdir $(UNIT)/link_capture $(addprefix $(MODELS)/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v DELAYF.v \
	    IDDRX2F.v) $(REPO)/fpga/shell/group_io.v $(RTL)/link_capture.v \
	    $(UNIT_TB)/link_capture/transport_delay.sv $(UNIT_TB)/link_capture/tb_link_capture.sv \
	    > $(UNIT)/logs/link_capture_build.log 2>&1
	cd $(UNIT)/link_capture && ./Vtb_link_capture +seed=1 \
	    +frames=$(REPO)/tests/cases/frames_line.txt $(call COVERAGE_FILE,link_capture) \
	    > $(UNIT)/logs/link_capture.log 2>&1

	$(VERILATOR) $(UNIT_FLAGS) -I$(RTL) --top-module tb_packet_buffer -Mdir $(UNIT)/packet_buffer \
	    $(UNIT_TB)/packet_buffer/tb_packet_buffer.sv $(PACKET_BUFFER_RTL) \
	    > $(UNIT)/logs/packet_buffer_build.log 2>&1
	rm -rf $(UNIT)/packet_buffer_logs
	mkdir -p $(UNIT)/packet_buffer_logs
	printf '%s\n' $(PACKET_BUFFER_CASES) | xargs -P $(JOBS) -I{} sh -c \
	    '$(UNIT)/packet_buffer/Vtb_packet_buffer +case={} +log=$(UNIT)/packet_buffer_logs/{}.log \
	     $(call COVERAGE_FILE,packet_buffer_{}) > $(UNIT)/packet_buffer_logs/{}.out 2>&1; \
	     echo $$? > $(UNIT)/packet_buffer_logs/{}.status'
	cd $(UNIT_TB)/packet_buffer && $(PYTHON) check_packet_buffer.py --logs $(UNIT)/packet_buffer_logs \
	    $(PACKET_BUFFER_CASES) > $(UNIT)/logs/packet_buffer_check.log 2>&1 || \
	    { tail $(UNIT)/logs/packet_buffer_check.log; exit 1; }

	cd $(UNIT_TB)/packet_buffer/smoke && $(PYTHON) gen_smoke.py $(UNIT)/smoke_cases \
	    > $(UNIT)/logs/smoke_cases.log 2>&1
	$(VERILATOR) $(UNIT_FLAGS) -I$(RTL) --top-module tb_packet_buffer_smoke -Mdir $(UNIT)/smoke \
	    $(PACKET_BUFFER_RTL) $(UNIT_TB)/packet_buffer/smoke/tb_packet_buffer_smoke.sv \
	    > $(UNIT)/logs/smoke_build.log 2>&1
	$(UNIT)/smoke/Vtb_packet_buffer_smoke +cases=$(UNIT)/smoke_cases \
	    $(call COVERAGE_FILE,packet_buffer_smoke) > $(UNIT)/logs/smoke.log 2>&1
	$(VERILATOR) $(UNIT_FLAGS) -I$(RTL) --top-module tb_secded -Mdir $(UNIT)/secded \
	    $(RTL)/secded_encode.v $(RTL)/secded_decode.v $(UNIT_TB)/packet_buffer/smoke/tb_secded.sv \
	    > $(UNIT)/logs/secded_build.log 2>&1
	$(UNIT)/secded/Vtb_secded +cases=$(REPO)/tests/cases/secded.txt \
	    $(call COVERAGE_FILE,secded) > $(UNIT)/logs/secded.log 2>&1

	cd $(UNIT_TB)/speed_bridge && $(PYTHON) model_packets.py $(UNIT)/model_packets.txt \
	    > $(UNIT)/logs/model_packets.log 2>&1
	$(VERILATOR) $(UNIT_FLAGS) --top-module tb_speed_bridge -Mdir $(UNIT)/speed_bridge \
	    $(UNIT_TB)/speed_bridge/tb_speed_bridge.sv $(REPO)/fpga/shell/speed_bridge.v \
	    > $(UNIT)/logs/speed_bridge_build.log 2>&1
	$(UNIT)/speed_bridge/Vtb_speed_bridge +model=$(UNIT)/model_packets.txt \
	    $(call COVERAGE_FILE,speed_bridge) > $(UNIT)/logs/speed_bridge.log 2>&1

# The report must fail on a missing file, an unparsable line and a total under
# 90%. The bad inputs are copies of the short scenario's data.
SELFTEST := $(BUILD)/selftest
SHORT_DATA := $(BUILD)/top/run/short/coverage.dat

selftest:
	@test -s $(SHORT_DATA) || { echo "run the short scenario first ($(SHORT_DATA))"; exit 1; }
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	sed '5s/.*/C broken line/' $(SHORT_DATA) > $(SELFTEST)/unparsable.dat
	awk 'NR > 1 && NR % 3 == 0 { sub(/ [0-9]+$$/, " 0") } { print }' $(SHORT_DATA) > $(SELFTEST)/low.dat
	$(REPORT) --info $(SELFTEST)/good.info $(SHORT_DATA) > $(SELFTEST)/good.log
	tail -n 1 $(SELFTEST)/good.log
	$(REPORT) --info $(SELFTEST)/missing.info $(SHORT_DATA) $(SELFTEST)/absent.dat; test $$? -eq 2
	$(REPORT) --info $(SELFTEST)/unparsable.info $(SELFTEST)/unparsable.dat; test $$? -eq 2
	$(REPORT) --info $(SELFTEST)/low.info $(SELFTEST)/low.dat > $(SELFTEST)/low.log; \
	    status=$$?; tail -n 1 $(SELFTEST)/low.log; test $$status -eq 1
	@echo "coverage report self-test: 4 of 4 as expected"

clean:
	rm -rf $(BUILD)
