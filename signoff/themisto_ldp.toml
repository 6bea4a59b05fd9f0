# Themisto-LDP sign-off configuration

include = "signoff/themisto_ldp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Memories, from the run-time copies that flow/scripts/memory_setup.tcl builds
[[macro]]
name = "fakeram7_128x64"
lef = "build/memories/lef/fakeram7_128x64.lef"
lib = { slow = "build/memories/lib/fakeram7_128x64.lib", typical = "build/memories/lib/fakeram7_128x64.lib", fast = "build/memories/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "build/memories/lef/fakeram7_64x256.lef"
lib = { slow = "build/memories/lib/fakeram7_64x256.lib", typical = "build/memories/lib/fakeram7_64x256.lib", fast = "build/memories/lib/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/memories/lef/fakeregfile_64x64.lef"
lib = { slow = "build/memories/lib/fakeregfile_64x64.lib", typical = "build/memories/lib/fakeregfile_64x64.lib", fast = "build/memories/lib/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ingest_n"]
modes = ["func"]
reason = "each reset pin reaches only the asynchronous pins of its domain's reset synchronizer"

# Each domain's reset into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_second_stage", "u_ingest_reset.u_second_stage"]
reason = "each domain's synchronized reset reaches the other domain through a two-stage bit synchronizer"

# Ingest FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_write.write_gray*", "u_ingest.u_read.read_gray*"]
reason = "Gray-coded pointers of the ingest FIFO, one bit synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_read.fifo_clear*", "u_ingest.u_read.core_ready_sent*"]
reason = "clear handshake and bank clear state from the core side to the write side"

# Scan, stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the scan outputs are tied low in the RTL"

# Bump feed points on the M9 straps under each 16 um pad, as printed by flow/scripts/bump_sources.tcl
# for the current outline
[power]
sources.VDD = [["M9", 39.760, 35.608], ["M9", 28.960, 35.608], ["M9", 39.760, 85.608], ["M9", 28.960, 85.608], ["M9", 39.760, 135.608], ["M9", 28.960, 135.608], ["M9", 82.960, 35.608], ["M9", 82.960, 85.608], ["M9", 82.960, 135.608], ["M9", 136.960, 35.608], ["M9", 126.160, 35.608], ["M9", 136.960, 85.608], ["M9", 126.160, 85.608], ["M9", 136.960, 135.608], ["M9", 126.160, 135.608], ["M9", 190.960, 35.608], ["M9", 180.160, 35.608], ["M9", 190.960, 85.608], ["M9", 180.160, 85.608], ["M9", 190.960, 135.608], ["M9", 180.160, 135.608], ["M9", 234.160, 35.608], ["M9", 234.160, 85.608], ["M9", 234.160, 135.608]]
sources.VSS = [["M9", 14.960, 35.608], ["M9", 4.160, 35.608], ["M9", 14.960, 85.608], ["M9", 4.160, 85.608], ["M9", 14.960, 135.608], ["M9", 4.160, 135.608], ["M9", 58.160, 35.608], ["M9", 58.160, 85.608], ["M9", 58.160, 135.608], ["M9", 112.160, 35.608], ["M9", 101.360, 35.608], ["M9", 112.160, 85.608], ["M9", 101.360, 85.608], ["M9", 112.160, 135.608], ["M9", 101.360, 135.608], ["M9", 166.160, 35.608], ["M9", 155.360, 35.608], ["M9", 166.160, 85.608], ["M9", 155.360, 85.608], ["M9", 166.160, 135.608], ["M9", 155.360, 135.608], ["M9", 209.360, 35.608], ["M9", 209.360, 85.608], ["M9", 209.360, 135.608]]
