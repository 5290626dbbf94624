include = ["signoff/kaersutite_ha.limits.toml", "signoff/power_sources.toml", "signoff/kaersutite_ha_design.toml"]

# RTL, bench and model of the release
design = "design.json"

# Same audit limit as release 1.0
patience = 1

# Release 1.1: release 1.0's routed database after the threshold swap
[files]
synth = "build/synth/kaersutite_ha.v"
def = "build/flow/results/asap7/kaersutite_ha/eco/6_final.def"
gds = "build/flow/results/asap7/kaersutite_ha/eco/6_final.gds"

# Only cell thresholds may change
[frozen]
start = "build/flow/results/asap7/kaersutite_ha/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the ECO swaps cells to a slower threshold of equal footprint and pins, so no cell moves and no wire changes"

# Standard-cell leakage at TT at least 30% under release 1.0
#
# Release 1.0 leaked 2.9164 mW at TT in its clean sign-off run, of which the
# SRAMs' Liberty gives 2.7069 mW (21 instances), so its standard cells leaked
# 0.2095 mW and the goal is 0.1466 mW.
[[goal]]
figure = "standard_cell_leakage_mw"
value = "leakage_power_mw - 2.7069"
max = 0.1466

# Worst func setup at SS no lower than 10 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010
