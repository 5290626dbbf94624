include = ["signoff/kaersutite_ha.limits.toml", "signoff/power_sources.toml", "signoff/kaersutite_ha_design.toml"]

# Patched RTL, bench and model, copied and patched by make limit-source
design = "build/limit/source/design.json"

# Same audit limit as releases 1.0 to 1.2
patience = 1

# Release 1.3: release 1.2's routed database after the stream limit ECO
[files]
synth = "build/limit/synth/kaersutite_ha.v"
def = "build/flow/results/asap7/kaersutite_ha/limit/6_final.def"
gds = "build/flow/results/asap7/kaersutite_ha/limit/6_final.gds"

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
# M8 and M9 and the vias on either side of M8 carry only the supplies. The
# grid's rails and straps on M1 to M7 share their layers with signal wires,
# which the router may move around a rerouted net, so they are not compared
# here. The ECO adds the 15 cells of the new cones and removes the four cells
# of the old cones that then drove nothing.
[frozen]
start = "build/flow/results/asap7/kaersutite_ha/clock/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
except = ["_105713_", "_141888_", "_141889_", "rebuffer2906"]
reason = "the cells of the old limit-data and read-data cones, which drive nothing once the 34 changed registers take their new cones, are removed"
