`verilator_config
// The cell and macro models are behavioural library views, not block RTL.
lint_off -file "*tb/models/*"
// The package declares sizes for every unit, and each unit uses some.
lint_off -rule UNUSEDPARAM -file "*rtl/orb_pkg.sv"
