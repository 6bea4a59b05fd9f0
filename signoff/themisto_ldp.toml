# Themisto-LDP sign-off configuration

include = "signoff/themisto_ldp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ingest_n"]
modes = ["shift"]
reason = "in the scan modes test_mode bypasses the reset synchronizers and the pins reset the logic directly"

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

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo_ram_lo.u_ram", "u_ingest.u_fifo_ram_hi.u_ram"]
reason = "FIFO words are read only at addresses that the synchronized write pointer shows as written"

# Scan, stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the scan outputs are tied low in the RTL"
