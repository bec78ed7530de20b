# Pin timing budgets of every external interface on the four routed seeds, outside CI

.PHONY: check-io check-io-planted check-crossings check-crossings-planted

# Every clock crossing of the netlist against the crossing list and the routed delays
check-crossings:
	@status=0; for seed in $(SEEDS); do \
	    echo "== seed $$seed"; \
	    python3 scripts/check_crossings.py --netlist $(FLOW)/fpga_top.json \
	        $(FLOW)/seed_$$seed/pnr_report.json > $(FLOW)/seed_$$seed/crossings.txt 2>&1 || status=1; \
	    tail -n 4 $(FLOW)/seed_$$seed/crossings.txt; \
	done; exit $$status

check-io:
	python3 scripts/check_io_budget.py $(foreach seed,$(SEEDS),$(FLOW)/seed_$(seed)/pnr_report.json)

# Every budget row must change its result on a report or an assumed figure
# planted against it
IO_REPORT ?= $(FLOW)/seed_$(SEED)/pnr_report.json

check-io-planted:
	python3 scripts/check_io_planted.py $(IO_REPORT) $(FLOW)/io_planted

# A late pointer bit in a report copy and a missing synchronizer stage in a
# netlist copy, both of which the crossing check must fail
check-crossings-planted:
	python3 scripts/crossing_faults.py --report $(IO_REPORT) --netlist $(FLOW)/fpga_top.json \
	    --work $(FLOW)/crossing_faults
