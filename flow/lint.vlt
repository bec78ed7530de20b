`verilator_config

// Primitive simulation models are behavioural and not held to the RTL rules
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
