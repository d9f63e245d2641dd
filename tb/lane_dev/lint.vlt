`verilator_config

// the engine stand-ins carry the real engine's module name in files of their own
lint_off -rule DECLFILENAME -file "tb/lane_dev/*"
