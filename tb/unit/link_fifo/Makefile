# link_fifo and cdc_handshake unit testbench, DP16KD model checks, RAM mapping check and out-of-context run

ROOT  := $(abspath $(CURDIR)/../../..)
BUILD ?= $(ROOT)/build/unit/link_fifo

FIFO_RTL ?= $(ROOT)/rtl/slice/link_fifo.v
SRAM_RTL ?= $(ROOT)/fpga/cells/cell_sram_2p.v
HANDSHAKE_RTL ?= $(ROOT)/rtl/slice/cdc_handshake.v
RTL   := $(FIFO_RTL) $(HANDSHAKE_RTL) $(ROOT)/fpga/cells/cell_sync2.v $(SRAM_RTL)
MODEL ?= $(ROOT)/tb/models/DP16KD.v
BENCH := $(CURDIR)/tb_link_fifo.sv
COLLISIONS := -E '(PDPW16KD|DP16KD) collision'

# name seed link_period_ps core_period_ps drift_ppm link_cycles
CASES := nominal_a:1:20000:20000:300:20000 \
         nominal_b:2:20000:20000:300:20000 \
         core_slow:3:20000:150000:300:8000 \
         link_slow:4:150000:20000:300:8000

.PHONY: run only icarus lint model planted_model old_stop planted_hysteresis planted_tag sram_map ooc clean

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
	    collisions=$$(grep -c $(COLLISIONS) $$log); \
	    if [ -z "$$line" ]; then line="0 passed, 1 failed"; echo "$$1: no result line"; fi; \
	    pass=$${line%% passed*}; fail=$$(echo $$line | sed 's/.*, \([0-9]*\) failed/\1/'); \
	    if [ $$collisions -ne 0 ]; then fail=$$((fail + collisions)); fi; \
	    if [ $$code -ne 0 ] || [ $$fail -ne 0 ]; then status=1; fi; \
	    total_pass=$$((total_pass + pass)); total_fail=$$((total_fail + fail)); \
	    echo "$$1: $$pass passed, $$fail failed (exit $$code, RAM collisions $$collisions)"; \
	done; \
	echo "$$total_pass passed, $$total_fail failed"; \
	exit $$status

# One section after power-on (ONLY=stop or ONLY=hysteresis) on the nominal_a
# settings, passing only if the testbench reports no failure
ONLY ?= stop

only: $(BUILD)/obj/Vtb_link_fifo
	@log=$(BUILD)/only_$(ONLY).log; \
	$(BUILD)/obj/Vtb_link_fifo +seed=1 +wr_period=20000 +rd_period=20000 +drift_ppm=300 +only=$(ONLY) > $$log 2>&1; \
	code=$$?; grep -m 10 '^FAIL' $$log; grep -E 'checks failed|^clock stop|^hysteresis|passed,' $$log; \
	line=$$(grep -E '^[0-9]+ passed, 0 failed$$' $$log); \
	if [ $$code -ne 0 ] || [ -z "$$line" ] || grep -q $(COLLISIONS) $$log; then exit 1; fi

# Four-state run of the first case in Icarus
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -s tb_link_fifo -o $(BUILD)/icarus/tb.vvp $(BENCH) $(RTL) $(MODEL)
	vvp -n $(BUILD)/icarus/tb.vvp +seed=1 +cycles=4000 > $(BUILD)/icarus/nominal_a.log 2>&1; \
	    code=$$?; tail -2 $(BUILD)/icarus/nominal_a.log | head -1; \
	    if grep -q $(COLLISIONS) $(BUILD)/icarus/nominal_a.log; then exit 1; fi; exit $$code

lint:
	verilator --lint-only -Wall --top-module link_fifo $(RTL) $(MODEL)
	verilator --lint-only -Wall --top-module cdc_handshake $(RTL)
	verilator --lint-only -Wall --top-module cell_reset_sync $(ROOT)/fpga/cells/cell_reset_sync.v
	verilator --lint-only -Wall --top-module cell_clock_gate $(ROOT)/fpga/cells/cell_clock_gate.v
	verilator --lint-only -Wall --top-module cell_clock_div $(ROOT)/fpga/cells/cell_clock_div.v
	verilator --lint-only -Wall --top-module cell_sram_2p -GWIDTH=20 -GOUTPUT_REG=1 $(SRAM_RTL) $(MODEL)
	verilator --lint-only -Wall --top-module cell_sram_2p -GWIDTH=252 '-GCOLLISION="NEVER"' $(SRAM_RTL) $(MODEL)
	verilator --lint-only -Wall --top-module DP16KD -GDATA_WIDTH_A=36 -GDATA_WIDTH_B=36 $(MODEL)

# DP16KD model: port checks in Icarus (four-state) and Verilator, a Yosys-mapped
# memory simulated on the model, and every unmodelled use stopping the run
MODEL_BUILD := $(BUILD)/model
MODEL_BENCH := $(CURDIR)/tb_dp16kd.sv $(MODEL_BUILD)/inferred_ram.v $(MODEL)
UNMODELLED  := 1 2 3 4 5 6 7 8 9 10 11 12 13

$(MODEL_BUILD)/inferred_ram.v: $(CURDIR)/inferred_ram.v
	mkdir -p $(MODEL_BUILD)
	yosys -q -l $(MODEL_BUILD)/inferred_ram.log \
	    -p 'read_verilog $<; synth_ecp5 -top inferred_ram; delete t:$$scopeinfo; write_verilog -noattr $@'
	grep -q 'DP16KD' $@

model: $(MODEL_BUILD)/inferred_ram.v
	@cd $(MODEL_BUILD) && rm -f *.log && status=0; \
	iverilog -g2012 -s tb_dp16kd -o tb_dp16kd.vvp $(MODEL_BENCH) && vvp -n tb_dp16kd.vvp > icarus.log 2>&1; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd -Mdir obj \
	    $(MODEL_BENCH) > verilate.log 2>&1 && obj/Vtb_dp16kd > verilator.log 2>&1; \
	for tool in icarus verilator; do \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$tool.log | tail -1); \
	    provoked=$$(sed -n 's/^collisions provoked //p' $$tool.log); \
	    seen=$$(grep -c 'DP16KD collision' $$tool.log); \
	    echo "$$tool: $${line:-no result line}, collisions $$seen of $${provoked:-?} provoked"; \
	    case "$$line" in *" 0 failed") ;; *) status=1 ;; esac; \
	    [ -n "$$provoked" ] && [ "$$seen" -eq "$$provoked" ] || status=1; \
	done; \
	for case in 0 $(UNMODELLED); do \
	    iverilog -g2012 -s tb_dp16kd_unmodelled -P tb_dp16kd_unmodelled.CASE=$$case -o unmodelled_$$case.vvp \
	        $(MODEL_BENCH) && vvp -n unmodelled_$$case.vvp > unmodelled_$$case.log 2>&1; \
	    code=$$?; \
	    if [ $$case -eq 0 ]; then \
	        grep -q 'ran to the end' unmodelled_0.log && [ $$code -eq 0 ] || { echo "legal instance stopped"; status=1; }; \
	    elif [ $$code -eq 0 ] || grep -q 'ran to the end' unmodelled_$$case.log || ! grep -q '^DP16KD ' unmodelled_$$case.log; then \
	        echo "unmodelled case $$case was not stopped"; status=1; \
	    else \
	        echo "unmodelled case $$case stopped: $$(grep -m 1 '^DP16KD ' unmodelled_$$case.log | sed 's/^DP16KD [^:]*: //')"; \
	    fi; \
	done; \
	for case in 1 10; do \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd_unmodelled -GCASE=$$case \
	        -Mdir obj_unmodelled_$$case $(MODEL_BENCH) > verilate_unmodelled_$$case.log 2>&1 && \
	        obj_unmodelled_$$case/Vtb_dp16kd_unmodelled > verilator_unmodelled_$$case.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] || ! grep -q '^DP16KD ' verilator_unmodelled_$$case.log; then \
	        echo "unmodelled case $$case was not stopped in Verilator"; status=1; \
	    else echo "unmodelled case $$case stopped in Verilator"; fi; \
	done; \
	exit $$status

# The model checks on copies of the model with one fault each, every one of
# which must fail in Icarus: halves swapped on the read pins, byte lanes
# reversed, output register bypassed, and a collision read left defined when
# the read edge comes first and when the write edge comes first
MODEL_FAULTS := 's/= data_out\[35:18\];/= HIGH;/; s/= data_out\[17:0\];/= data_out[35:18];/; s/= HIGH;/= data_out[17:0];/' \
                's/byte_enable\[lane\] === 1/byte_enable[3 - lane] === 1/' \
                's/= OUTPUT_REG ? output_register : latch_value;/= latch_value;/' \
                's/spoiled_read = read_number;/spoiled_read = -1;/' \
                '/collision %m: row %0d read and written/{n;s/read_latch <= {36{1.bx}};/;/}'

planted_model: $(MODEL_BUILD)/inferred_ram.v
	@mkdir -p $(MODEL_BUILD)/planted; cd $(MODEL_BUILD)/planted && rm -f *.log && status=0; index=0; \
	for fault in $(MODEL_FAULTS); do \
	    index=$$((index + 1)); \
	    sed "$$fault" $(MODEL) > DP16KD_$$index.v; \
	    if cmp -s $(MODEL) DP16KD_$$index.v; then echo "model fault $$index: not planted"; status=1; continue; fi; \
	    iverilog -g2012 -s tb_dp16kd -o tb_$$index.vvp $(CURDIR)/tb_dp16kd.sv $(MODEL_BUILD)/inferred_ram.v DP16KD_$$index.v \
	        && vvp -n tb_$$index.vvp > run_$$index.log 2>&1; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' run_$$index.log | tail -1); \
	    case "$$line" in \
	        *" 0 failed"|"") echo "model fault $$index: not caught ($${line:-no result line})"; status=1 ;; \
	        *) echo "model fault $$index: caught, $$line, $$(grep -m 1 '^FAIL' run_$$index.log)" ;; \
	    esac; \
	done; exit $$status

# The clock stop cases against the write side before the change: Gray pointer
# one link cycle late, registered write committed on the falling edge. They
# must fail.
OLD_COMMIT := e35f8189e664e8c269ea3d7fba937ad090255682
OLD_BUILD  := $(BUILD)/old

old_stop:
	mkdir -p $(OLD_BUILD)
	git -C $(ROOT) show $(OLD_COMMIT):rtl/slice/link_fifo.v > $(OLD_BUILD)/link_fifo.v
	git -C $(ROOT) show $(OLD_COMMIT):fpga/cells/cell_sram_2p.v > $(OLD_BUILD)/cell_sram_2p.v
	git -C $(ROOT) show $(OLD_COMMIT):tb/models/PDPW16KD.v > $(OLD_BUILD)/PDPW16KD.v
	@status=0; $(MAKE) --no-print-directory only ONLY=stop BUILD=$(OLD_BUILD) FIFO_RTL=$(OLD_BUILD)/link_fifo.v \
	    SRAM_RTL=$(OLD_BUILD)/cell_sram_2p.v MODEL=$(OLD_BUILD)/PDPW16KD.v > $(OLD_BUILD)/run.log 2>&1 || status=$$?; \
	grep -E 'checks failed|passed,' $(OLD_BUILD)/run.log; \
	if [ $$status -ne 0 ] && grep -q 'checks failed' $(OLD_BUILD)/run.log; then echo "old write side: clock stop cases fail, as they must"; \
	else echo "old write side: clock stop cases not failed"; exit 1; fi

# The hysteresis cases on copies of link_fifo with one fault each, every one
# of which must fail: writing resumes at one free row (full minus one), at 72
# free rows instead of 64, or a drop leaves no overflow flag
PLANTED_BUILD := $(BUILD)/planted
FIFO_FAULTS := 's/(rows_held <= 10.d448)/(rows_held <= 10\x27d511)/' \
               's/(rows_held <= 10.d448)/(rows_held <= 10\x27d440)/' \
               's/gap_flags <= row_flags | {drop, 2.b00};/gap_flags <= row_flags;/'

planted_hysteresis:
	@status=0; index=0; \
	for fault in $(FIFO_FAULTS); do \
	    index=$$((index + 1)); folder=$(PLANTED_BUILD)/$$index; mkdir -p $$folder; \
	    sed "$$fault" $(FIFO_RTL) > $$folder/link_fifo.v; \
	    if cmp -s $(FIFO_RTL) $$folder/link_fifo.v; then echo "fault $$index: not found in link_fifo.v"; status=1; continue; fi; \
	    $(MAKE) --no-print-directory only ONLY=hysteresis BUILD=$$folder FIFO_RTL=$$folder/link_fifo.v \
	        > $$folder/run.log 2>&1 && code=0 || code=$$?; \
	    if [ $$code -ne 0 ] && grep -q '^hysteresis.*checks failed' $$folder/run.log; then \
	        echo "fault $$index: caught, $$(grep -E '^[0-9]+ passed' $$folder/run.log), $$(grep -m 1 '^FAIL' $$folder/run.log)"; \
	    else \
	        echo "fault $$index: not caught"; status=1; \
	    fi; \
	done; exit $$status

# The release-2 tag checks on copies of link_fifo with one fault each, run as
# nominal_a, every one of which must fail: no saturation at 511, a count left
# by the power-on reset, events counted with the gate closed, a stamp one
# period late, and bits 27:16 that are not the 0.32 us time
TAG_FAULTS := '/uncorrectable_event \& (uncorrectable_count != 9.d511)/s/ \& (uncorrectable_count != 9.d511)//' \
              '0,/uncorrectable_count <= 9.d0;/s//uncorrectable_count <= 9'"'"'d5;/' \
              's/uncorrectable_event \& (uncorrectable_count/ev_uncorrectable \& (uncorrectable_count/' \
              's/arrival_time <= gray_to_binary13(time_gray_link);/arrival_time <= gray_to_binary13(time_gray_link) - 13'"'"'d1;/' \
              's/write_tag = {arrival_time,/write_tag = {1'"'"'b0, arrival_time[11:0],/'

planted_tag:
	@status=0; index=0; \
	for fault in $(TAG_FAULTS); do \
	    index=$$((index + 1)); folder=$(BUILD)/planted_tag/$$index; mkdir -p $$folder; \
	    sed "$$fault" $(FIFO_RTL) > $$folder/link_fifo.v; \
	    if cmp -s $(FIFO_RTL) $$folder/link_fifo.v; then echo "fault $$index: not found in link_fifo.v"; status=1; continue; fi; \
	    $(MAKE) --no-print-directory run BUILD=$$folder FIFO_RTL=$$folder/link_fifo.v \
	        CASES=nominal_a:1:20000:20000:300:20000 > $$folder/run.log 2>&1 && code=0 || code=$$?; \
	    if [ $$code -ne 0 ] && grep -q '^FAIL' $$folder/nominal_a.log; then \
	        echo "fault $$index: caught, $$(grep -E '^[0-9]+ passed' $$folder/nominal_a.log), $$(grep -m 1 '^FAIL' $$folder/nominal_a.log | cut -c1-110)"; \
	    else \
	        echo "fault $$index: not caught"; status=1; \
	    fi; \
	done; exit $$status

# Every width must map to ceil(WIDTH / 36) DP16KD and nothing else that stores
# data, with the registered write and with the direct one of the link FIFO,
# which has no write register at all
SRAM_WIDTHS := 20 36 37 252 288 252:NEVER

sram_map:
	@mkdir -p $(BUILD)/sram_map; status=0; \
	for item in $(SRAM_WIDTHS); do \
	    width=$${item%%:*}; collision=OLD_WORD; case $$item in *:*) collision=$${item#*:} ;; esac; \
	    log=$(BUILD)/sram_map/width_$${width}_$$collision.log; \
	    yosys -q -l $$log -p "read_verilog $(SRAM_RTL); chparam -set WIDTH $$width -set COLLISION \"$$collision\" cell_sram_2p; synth_ecp5 -nowidelut -top cell_sram_2p; stat" > /dev/null 2>&1 \
	        || { echo "width $$width, $$collision: yosys failed"; status=1; continue; }; \
	    blocks=$$(awk '/=== cell_sram_2p ===/{found=1} found && $$2 == "DP16KD" {print $$1; exit}' $$log); \
	    others=$$(awk '/=== cell_sram_2p ===/{found=1} found && ($$2 ~ /DP16KD|DPR16X4|TRELLIS_DPR/) && $$2 != "DP16KD" {print $$2}' $$log); \
	    flops=$$(awk '/=== cell_sram_2p ===/{found=1} found && $$2 == "TRELLIS_FF" {print $$1; exit}' $$log); \
	    if [ $$collision = NEVER ] && [ -n "$$flops" ]; then others="$$others $$flops write flops"; fi; \
	    expected=$$(( (width + 35) / 36 )); \
	    if [ "$$blocks" = "$$expected" ] && [ -z "$$others" ]; then \
	        echo "width $$width, $$collision: $$blocks DP16KD, pass"; \
	    else \
	        echo "width $$width, $$collision: '$$blocks' DP16KD $$others, expected $$expected, FAIL"; status=1; \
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
