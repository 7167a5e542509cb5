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
lib = { slow = "build/tmu_tile/tmu_tile_SS.lib", typical = "build/tmu_tile/tmu_tile_TT.lib", fast = "build/tmu_tile/tmu_tile_FF.lib" }

# Descriptor SRAM fault bench: a stuck or coupled cell in one macro, which MBIST must report
[[extra_bench]]
top = "tmu_tb"
files = ["tests/cases/fakeram_256x64_stuck.sv", "model/tmu_ref_model.sv", "tb/tmu_tb.sv"]
plusargs = [
  "+test=mbist_fault +fault_macro=0 +fault_address=0 +fault_bit=0 +fault_value=0",
  "+test=mbist_fault +fault_macro=1 +fault_address=100 +fault_bit=37 +fault_value=1",
  "+test=mbist_fault +fault_macro=2 +fault_address=200 +fault_bit=5 +fault_value=0",
  "+test=mbist_fault +fault_macro=3 +fault_address=255 +fault_bit=63 +fault_value=1 +sweep=8",
  "+test=mbist_fault +fault_macro=3 +fault_address=255 +fault_bit=63 +fault_value=1 +fault_aggressor=254 +sweep=8",
]

# Unreachable state codes
[[coverage.exclude]]
module = "tmu_mbist"
text = ["default: state_next = IDLE;"]
reason = "state is a five-value enum in three bits, reset to IDLE and loaded only from state_next, which the case always sets to one of the five values, so codes 5 to 7 never occur"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain enters a tile or changes clock domain"

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"
