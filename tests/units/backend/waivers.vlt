`verilator_config

// The shared package also serves other unit groups
lint_off -rule UNUSEDPARAM -file "*orb_pkg.sv"

// The back end uses the level, base, stride, tag and last-level flag of the context
lint_off -rule UNUSEDSIGNAL -file "*orb_tile_fetch.sv" -match "*kp_ctx*"

// The clock-gate cell model is a latch by design
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
