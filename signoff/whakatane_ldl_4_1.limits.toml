# Release 4.1 of Whakatane-LDL: release 4.0 with the repairs of its function. Every limit and goal of
# release 4.0 holds unchanged: clocks, ports, outline, IR, layers, step, power and cells.
include = "signoff/whakatane_ldl_4_0.limits.toml"
