include = ["signoff/kaersutite_ha.limits.toml", "signoff/power_sources.toml", "signoff/kaersutite_ha_design.toml"]

# RTL, bench and model of the release
design = "design.json"

# The timing audits run one search for each port bit, twice, and on the
# routed layout a search takes 14 s or more, so no audit can end within a
# session. The audits get the default hour, so that a whole run ends in about
# 90 minutes, and stand in signoff/pending
patience = 1

[files]
synth = "build/synth/kaersutite_ha.v"
def = "build/flow/results/asap7/kaersutite_ha/base/6_final.def"
gds = "build/flow/results/asap7/kaersutite_ha/base/6_final.gds"
