include = ["signoff/kaersutite_ha.limits.toml", "signoff/power_sources.toml", "signoff/kaersutite_ha_design.toml"]

# Patched RTL, bench and model, copied and patched by make repair-source
design = "build/repair/source/design.json"

# Same audit limit as releases 1.0 to 1.3
patience = 1

# Release 1.4: release 1.3's routed database after the completion queue and
# configuration transfer ECO
[files]
synth = "build/repair/synth/kaersutite_ha.v"
def = "build/flow/results/asap7/kaersutite_ha/repair/6_final.def"
gds = "build/flow/results/asap7/kaersutite_ha/repair/6_final.gds"

# Standard-cell leakage at TT at most 1% above release 1.2
#
# Release 1.2's standard cells leaked 0.10297 mW in its clean sign-off run.
[[goal]]
figure = "standard_cell_leakage_mw"
value = "leakage_power_mw - 2.7069"
max = 0.10400

# Worst func setup at SS no lower than 10 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# Ports, pins, outline, placement, clock tree and the supply layers stay
#
# As for release 1.3, only M8, M9 and the vias on either side of M8 are
# compared. The ECO adds the cells of the new cones and two registers on the
# hclk domain's clock, and removes the cells of the old cones that then drive
# nothing.
[frozen]
start = "build/flow/results/asap7/kaersutite_ha/limit/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
except = []
reason = "the cells of the old cones, which drive nothing once the changed registers and the queue push take their new cones, are removed, and the two drain registers of the configuration transfer join the hclk clock tree"
