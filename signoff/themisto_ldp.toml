# Themisto-LDP sign-off configuration

include = ["signoff/themisto_ldp.limits.toml", "signoff/themisto_ldp.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"
