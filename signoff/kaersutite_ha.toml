include = ["signoff/kaersutite_ha.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/kaersutite_ha.v"
def = "build/flow/results/asap7/kaersutite_ha/base/6_final.def"
gds = "build/flow/results/asap7/kaersutite_ha/base/6_final.gds"

# Write buffer and payload memories
[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kaersutite_ha_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaersutite_ha_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kaersutite_ha_capture.sdc"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AHB-Lite signals the slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[31:8]"]
reason = "the slave answers every burst beat as a single transfer, takes no protection attributes, treats NONSEQ and SEQ alike and has no register field above bit 7"

# Boundary drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Functional ports in shift, held to their functional budgets
[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Stagger delay lines
[[mutants.keep]]
module = "ha_delay_line"
reason = "a delay line's function is its delay, which a zero-delay simulation cannot see; the stagger report measures it"
