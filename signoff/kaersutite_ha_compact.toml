include = ["signoff/kaersutite_ha_compact.limits.toml", "signoff/power_sources_compact.toml", "signoff/kaersutite_ha_design.toml"]

# RTL, bench and model of the release
design = "design.json"

# Same audit limit as releases 1.0 to 1.2
patience = 1

# Release 2.0: the compact derivative after its leakage swap and clock repair
[files]
synth = "build/synth/kaersutite_ha.v"
def = "build/flow/results/asap7/kaersutite_ha/compact_clock/6_final.def"
gds = "build/flow/results/asap7/kaersutite_ha/compact_clock/6_final.gds"

# Same ports, on the same edges in the same order, and the same logic as release 1.2
[frozen]
start = "build/flow/results/asap7/kaersutite_ha/clock/6_final.def"
keep = ["ports", "pin_order", "logic"]
reason = "the derivative lays out release 1.2's synthesized netlist again in a smaller outline, so cells, wires, pin shapes and the outline change, while ports, their edges and order, and the logic stay"

# Worst func setup at SS no lower than 10 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# Standard-cell leakage at TT at most 5% above release 1.2
#
# Release 1.2's 107.8 uW is the Liberty sum of the project's leakage report.
# Sign-off reads the same layout's standard cells at 0.10297 mW (clean run of
# release 1.2), so the goal is 5% above that figure, with the SRAMs'
# 2.7069 mW taken off as in release 1.2; the leakage report holds the Liberty
# sum to 5% above release 1.2's as well.
[[goal]]
figure = "standard_cell_leakage_mw"
value = "leakage_power_mw - 2.7069"
max = 0.10812
