# SPI pin timing budget on the four routed seeds, outside CI

.PHONY: check-io

check-io:
	python3 scripts/check_io_budget.py $(foreach seed,$(SEEDS),$(FLOW)/seed_$(seed)/pnr_report.json)
