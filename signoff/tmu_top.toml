# Zeya-TMU top level
include = "signoff/tmu_top.limits.toml"
design = "design.json"

[files]
synth = "build/tmu_top/1_synth.v"
odb = "build/tmu_top/6_final.odb"
gds = "build/tmu_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tmu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tmu_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tmu_top/mbist.sdc"]

# Descriptor SRAMs, with the project's behavioural model because the kit's ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# Hardened match tile
[[macro]]
name = "tmu_tile"
lef = "build/tmu_tile/tmu_tile.lef"
gds = "build/tmu_tile/6_final.gds"
lib = { slow = "build/tmu_tile/tmu_tile_SS.lib", fast = "build/tmu_tile/tmu_tile_FF.lib" }

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"
