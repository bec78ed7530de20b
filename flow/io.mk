# Pin timing budgets of every external interface on the four routed seeds, outside CI

.PHONY: check-io check-io-planted

check-io:
	python3 scripts/check_io_budget.py $(foreach seed,$(SEEDS),$(FLOW)/seed_$(seed)/pnr_report.json)

# Every budget row must change its result on a report or an assumed figure
# planted against it
IO_REPORT ?= $(FLOW)/seed_$(SEED)/pnr_report.json

check-io-planted:
	python3 scripts/check_io_planted.py $(IO_REPORT) $(FLOW)/io_planted
