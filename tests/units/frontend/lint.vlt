`verilator_config

// The behavioural macro and clock-gate models are not part of the RTL; the
// clock gate is a latch by design.
lint_off -rule LATCH -file "*tb/models/*"

// Shared sizes serve other units.
lint_off -rule UNUSEDPARAM -file "*rtl/orb_pkg.sv"
