# Line coverage of the RTL, outside CI

.PHONY: coverage

coverage:
	$(MAKE) -C tb/coverage coverage
