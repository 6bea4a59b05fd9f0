# Themisto-LDP sign-off configuration, status_drop ECO

include = ["signoff/themisto_ldp.limits.toml", "signoff/themisto_ldp.common.toml"]
design = "build/eco/status_drop/design.json"
patience = 3

[vars]
base = "build/flow"
eco = "build/eco/status_drop/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/8_eco.odb"
gds = "$eco/8_eco.gds"

# Frozen since the base's routed database
[frozen]
start = "$base/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_172634_"]
reason = "the AND4 that joined lanes 0 and 1's frustum drops into status_drop's next state is removed by the patch, and nothing else reads it"

# ECO targets: no base cell moves or changes size, and only the patch's AND4 leaves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 1
