include = "signoff/kaersutite_ha.limits.toml"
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
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers every burst beat as a single transfer and takes no protection attributes"
