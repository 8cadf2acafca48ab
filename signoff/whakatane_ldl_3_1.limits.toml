# Release 3.1 of Whakatane-LDL: release 3.0, the 140 MHz speed grade, with spare cells in its base
# layers so that a later fix can be made on the metal and via masks alone. Every limit and goal of
# release 3.0 holds: the same clocks, ports, outline, IR, layers, step, power and cells.
include = "signoff/whakatane_ldl_3_0.limits.toml"
