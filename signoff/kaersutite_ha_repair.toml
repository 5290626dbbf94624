include = ["signoff/kaersutite_ha.limits.toml", "signoff/power_sources.toml", "signoff/kaersutite_ha_design.toml"]

# Patched RTL, bench and model, copied and patched by make repair-source
design = "build/repair/source/design.json"

# Same audit limit as releases 1.0 to 1.3
patience = 1

# Release 1.4: release 1.3's routed database after the completion queue and
# configuration transfer ECO and the scan ECO that chains its new registers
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
# compared. The ECO adds the cells of the new cones, eight registers of the
# completion queue on the clk domain's clock, two of them behind a chain of
# six buffers that delays their clock, and two drain registers on the hclk
# domain's clock, and removes the 74 cells that then drive nothing, which its
# cell list (8_eco_cells.tsv of the variant repair_functional) names. The scan
# ECO then swaps those ten registers for scan flops under the same names,
# legalized near their places, chains them and adds 11 hold buffers on their
# scan links (9_scan_cells.tsv).
[frozen]
start = "build/flow/results/asap7/kaersutite_ha/limit/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
except = ["_112480_", "_112481_", "_112482_", "_112483_", "_112484_", "_112485_", "_112486_", "_112487_",
    "_112488_", "_112489_", "_112490_", "_112491_", "_112492_", "_112493_", "_112494_", "_112495_", "_112496_",
    "_112497_", "_112498_", "_112499_", "_112500_", "_112501_", "_112502_", "_112503_", "_112504_", "_112505_",
    "_112506_", "_112507_", "_112508_", "_112509_", "_112510_", "_112511_", "_112512_", "_119116_", "_134422_",
    "_144072_", "_144073_", "_144074_", "_144075_", "_144076_", "_144077_", "_144078_", "_144079_", "_144080_",
    "_144083_", "_144084_", "_144085_", "_144086_", "_144087_", "_146158_", "_146159_", "_146160_", "_146161_",
    "_151008_", "_151012_", "hold40694", "hold48381", "hold48382", "hold48383", "hold48384", "hold48394",
    "hold48411", "hold48457", "hold48461", "hold48462", "hold48464", "hold48498", "hold48833", "hold48834",
    "hold48858", "hold49066", "rebuffer14253", "rebuffer15944", "rebuffer2280", "repair_queue_flag_clock_0",
    "repair_queue_flag_clock_1", "repair_queue_flag_clock_2", "repair_queue_flag_clock_3",
    "repair_queue_flag_clock_4", "repair_queue_flag_clock_5", "u_completion.commit_first$_SDFF_PP0_",
    "u_completion.commit_second$_SDFF_PP0_", "u_completion.last_ready$_SDFF_PP0_",
    "u_completion.last_stream[0]$_DFF_P_", "u_completion.last_stream[1]$_DFF_P_",
    "u_completion.last_stream[2]$_DFF_P_", "u_completion.last_stream[3]$_DFF_P_",
    "u_completion.last_stream[4]$_DFF_P_", "u_csr.drain_wait[0]$_DFF_P_", "u_csr.drain_wait[1]$_DFF_P_"]
reason = "the cells of the old cones, which drive nothing once the changed registers and the queue push take their new cones, are removed, and the eight registers of the completion queue, the six buffers that delay the clock of two of them, and the two drain registers of the configuration transfer join the clock trees"
