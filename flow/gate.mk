# Short top-level scenario on the synthesized netlist, outside CI

.PHONY: gate-sim gate-sim-planted

gate-sim: synth
	$(MAKE) -C tb/gate run

gate-sim-planted: synth
	$(MAKE) -C tb/gate planted
