`verilator_config

// the primitive models carry delays and unused vendor pins
lint_off -file "sim/ecp5/*"

// package constants serve several units, so one unit never uses all of them
lint_off -rule UNUSEDPARAM -file "rtl/*/*_pkg.sv"

// an empty named connection marks an output that is left open on purpose
lint_off -rule PINCONNECTEMPTY
