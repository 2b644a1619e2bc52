`verilator_config
// Package constants serve every unit group, not only this one
lint_off -rule UNUSEDPARAM -file "*/orb_pkg.sv"
// Node RAM rows use 62 of the macro's 64 bits
lint_off -rule UNUSEDSIGNAL -file "*/orb_distrib.sv" -match "*'node_rdata'[63:62]*"
