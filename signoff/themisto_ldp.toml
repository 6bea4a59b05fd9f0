# Themisto-LDP sign-off configuration

include = ["signoff/themisto_ldp.limits.toml", "signoff/themisto_ldp.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"

# Figures recorded without bounds, to compare releases
[[goal]]
figure = "power_mw"

[[goal]]
figure = "cell_area_um2"

[[goal]]
figure = "wire_length_um"

[[goal]]
figure = "setup_slack_ns"
