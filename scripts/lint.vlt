`verilator_config

// KIT CELL MODELS
// The clock gate's model is a latch by design.
lint_off -rule LATCH -file "*tb/cells/ICGx1_ASAP7_75t_L.v"
// The wrapper leaves the gate's latch output IQ open, as the kit intends.
lint_off -rule PINMISSING -file "*rtl/banjul_clock_gate.v" -match "*'IQ'*"
