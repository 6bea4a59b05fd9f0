# Themisto-LDP sign-off settings shared by the block and its ECOs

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

# Bump feed points on the M9 straps under each 16 um pad, pads over the die's edge included, as
# printed by flow/scripts/bump_sources.tcl for the current outline and grid
[power]
sources.VDD = [["M9", 39.260, 35.872], ["M9", 33.860, 35.872], ["M9", 28.460, 35.872], ["M9", 39.260, 85.872], ["M9", 33.860, 85.872], ["M9", 28.460, 85.872], ["M9", 39.260, 135.872], ["M9", 33.860, 135.872], ["M9", 28.460, 135.872], ["M9", 87.860, 35.872], ["M9", 82.460, 35.872], ["M9", 77.060, 35.872], ["M9", 87.860, 85.872], ["M9", 82.460, 85.872], ["M9", 77.060, 85.872], ["M9", 87.860, 135.872], ["M9", 82.460, 135.872], ["M9", 77.060, 135.872], ["M9", 141.860, 35.872], ["M9", 136.460, 35.872], ["M9", 131.060, 35.872], ["M9", 141.860, 85.872], ["M9", 136.460, 85.872], ["M9", 131.060, 85.872], ["M9", 141.860, 135.872], ["M9", 136.460, 135.872], ["M9", 131.060, 135.872], ["M9", 190.460, 35.872], ["M9", 185.060, 35.872], ["M9", 179.660, 35.872], ["M9", 190.460, 85.872], ["M9", 185.060, 85.872], ["M9", 179.660, 85.872], ["M9", 190.460, 135.872], ["M9", 185.060, 135.872], ["M9", 179.660, 135.872], ["M9", 239.060, 35.872], ["M9", 233.660, 35.872], ["M9", 228.260, 35.872], ["M9", 239.060, 85.872], ["M9", 233.660, 85.872], ["M9", 228.260, 85.872], ["M9", 239.060, 135.872], ["M9", 233.660, 135.872], ["M9", 228.260, 135.872]]
sources.VSS = [["M9", 14.960, 35.872], ["M9", 9.560, 35.872], ["M9", 4.160, 35.872], ["M9", 14.960, 85.872], ["M9", 9.560, 85.872], ["M9", 4.160, 85.872], ["M9", 14.960, 135.872], ["M9", 9.560, 135.872], ["M9", 4.160, 135.872], ["M9", 63.560, 35.872], ["M9", 58.160, 35.872], ["M9", 52.760, 35.872], ["M9", 63.560, 85.872], ["M9", 58.160, 85.872], ["M9", 52.760, 85.872], ["M9", 63.560, 135.872], ["M9", 58.160, 135.872], ["M9", 52.760, 135.872], ["M9", 117.560, 35.872], ["M9", 112.160, 35.872], ["M9", 106.760, 35.872], ["M9", 117.560, 85.872], ["M9", 112.160, 85.872], ["M9", 106.760, 85.872], ["M9", 117.560, 135.872], ["M9", 112.160, 135.872], ["M9", 106.760, 135.872], ["M9", 166.160, 35.872], ["M9", 160.760, 35.872], ["M9", 155.360, 35.872], ["M9", 166.160, 85.872], ["M9", 160.760, 85.872], ["M9", 155.360, 85.872], ["M9", 166.160, 135.872], ["M9", 160.760, 135.872], ["M9", 155.360, 135.872], ["M9", 214.760, 35.872], ["M9", 209.360, 35.872], ["M9", 203.960, 35.872], ["M9", 214.760, 85.872], ["M9", 209.360, 85.872], ["M9", 203.960, 85.872], ["M9", 214.760, 135.872], ["M9", 209.360, 135.872], ["M9", 203.960, 135.872], ["M9", 252.560, 35.872], ["M9", 252.560, 85.872], ["M9", 252.560, 135.872]]
