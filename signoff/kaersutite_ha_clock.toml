include = ["signoff/kaersutite_ha.limits.toml", "signoff/power_sources.toml", "signoff/kaersutite_ha_design.toml"]

# RTL, bench and model of the release
design = "design.json"

# Same audit limit as releases 1.0 and 1.1
patience = 1

# Release 1.2: release 1.1's routed database after the clock skew repair
[files]
synth = "build/synth/kaersutite_ha.v"
def = "build/flow/results/asap7/kaersutite_ha/clock/6_final.def"
gds = "build/flow/results/asap7/kaersutite_ha/clock/6_final.gds"

# Only cell thresholds may change, seven of them on the clock tree
[frozen]
start = "build/flow/results/asap7/kaersutite_ha/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["clkbuf_leaf_87__029006_", "clkbuf_leaf_88__029006_", "clkbuf_leaf_98__029006_", "clkbuf_leaf_99__029006_",
          "clkbuf_leaf_100__029006_", "clkbuf_8_9__f__029006_", "clkbuf_8_12__f__029006_"]
reason = "the ECO swaps cells to a faster threshold of equal footprint and pins, so no cell moves and no wire changes; the seven clock buffers that clock the late entry_release registers take the LVT master"

# Standard-cell leakage at TT at most 1% above release 1.1
#
# Release 1.1's standard cells leaked 0.102846 mW in its clean sign-off run.
[[goal]]
figure = "standard_cell_leakage_mw"
value = "leakage_power_mw - 2.7069"
max = 0.10387

# Worst func setup at SS no lower than 10 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010
