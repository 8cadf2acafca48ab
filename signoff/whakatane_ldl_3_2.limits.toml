# Release 3.2 of Whakatane-LDL: release 3.1 with status_step_done held as a level, made on the
# metal and via masks alone from release 3.1's spare cells. Every limit and goal of release 3.1,
# and so of release 3.0, holds: the same clocks, ports, outline, IR, layers, step, power and cells.
include = "signoff/whakatane_ldl_3_1.limits.toml"
