`verilator_config

// The shared package also serves other unit groups
lint_off -rule UNUSEDPARAM -file "*orb_pkg.sv"

// The clock-gate cell model is a latch by design
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
