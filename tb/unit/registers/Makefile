# Smoke test of reset_ctrl, spi_target, register_bus and bx_counter (Icarus Verilog)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/registers

SOURCES := tb_registers.v \
           $(ROOT)/rtl/slice/reset_ctrl.v \
           $(ROOT)/rtl/slice/spi_target.v \
           $(ROOT)/rtl/slice/register_bus.v \
           $(ROOT)/rtl/slice/bx_counter.v \
           $(ROOT)/rtl/slice/link_register_word.v \
           $(ROOT)/fpga/cells/cell_sync2.v \
           $(ROOT)/fpga/cells/cell_reset_sync.v \
           $(ROOT)/fpga/cells/cell_clock_div.v

.PHONY: run wave planted clean

run: $(BUILD)/tb_registers.vvp
	vvp -n $< | tee $(BUILD)/run.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log | tail -n 1 | \
	    grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	    { echo "registers smoke test failed"; exit 1; }

wave: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -DDUMP_FILE='"$(BUILD)/tb_registers.vcd"' -o $(BUILD)/tb_wave.vvp $(SOURCES)
	vvp -n $(BUILD)/tb_wave.vvp

$(BUILD)/tb_registers.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ $(SOURCES)

# Faults in copies of bx_counter and register_bus, one at a time, each of
# which must make the run fail: the clear window ends 96 periods early, a
# core reset keeps a waiting clear, a request is served in its own cycle
# (two clears when both masters write), the counter steps by two, and
# VERSION of release 1
PLANTED := bx_counter.v:'s/(restart_age == 12.d4095)/(restart_age == 12'"'"'d3999)/' \
           bx_counter.v:'s/^            clear_waiting     <= 1.b0;/            clear_waiting     <= clear_waiting;/' \
           bx_counter.v:'s/frame_tick \&\& clear_waiting \&\&/frame_tick \&\& (clear_waiting || clear_request) \&\&/' \
           bx_counter.v:'s/bx_count <= bx_count + 32.d1;/bx_count <= bx_count + 32'"'"'d2;/' \
           register_bus.v:'s/VERSION_VALUE = 32.h0002_0000/VERSION_VALUE = 32'"'"'h0001_0000/'

planted:
	@status=0; index=0; \
	for fault in $(PLANTED); do \
	    index=$$((index + 1)); file=$${fault%%:*}; edit=$${fault#*:}; folder=$(BUILD)/planted/$$index; \
	    mkdir -p $$folder; sed "$$edit" $(ROOT)/rtl/slice/$$file > $$folder/$$file; \
	    if cmp -s $(ROOT)/rtl/slice/$$file $$folder/$$file; then echo "fault $$index: not found in $$file"; status=1; continue; fi; \
	    sources=$$(echo $(SOURCES) | sed "s|$(ROOT)/rtl/slice/$$file|$$folder/$$file|"); \
	    iverilog -g2005 -Wno-timescale -o $$folder/tb.vvp $$sources > $$folder/build.log 2>&1 && \
	        vvp -n $$folder/tb.vvp > $$folder/run.log 2>&1; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$folder/run.log | tail -n 1); \
	    case "$$line" in \
	        *" 0 failed"|"") echo "fault $$index in $$file: not caught ($${line:-no result line})"; status=1 ;; \
	        *) echo "fault $$index in $$file: caught, $$line, $$(grep -m 1 '^FAIL' $$folder/run.log | cut -c1-110)" ;; \
	    esac; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
