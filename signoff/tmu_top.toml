# Zeya-TMU top level
include = ["signoff/tmu_top.limits.toml", "signoff/tmu_top_power.toml"]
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

# Crossings between the TAP and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_mbist.done_reg", "u_control.u_tap.mbist_start_reg", "u_control.u_tap.tap_reset_reg"]
reason = "MBIST done into the TAP, and the TAP's start and reset requests into the core, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_mbist.fail_address[*]_reg", "u_control.u_mbist.fail_macro[*]_reg", "u_control.u_mbist.fail_reg"]
to = ["u_control.u_tap.data_shift[*]_reg"]
reason = "the MBIST result is held once a run is done, and the TAP captures it only through the synchronized done bit, which masks it"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["jtag_tdo_reg", "u_control.u_tap.instruction[*]_reg", "u_control.u_tap.mbist_start_reg", "u_control.u_tap.state[*]_reg", "u_control.u_tap.tap_reset_reg", "u_control.u_tap.test_mode_reg"]
reason = "jtag_trst_n resets the TAP's flops through their asynchronous reset pins, because IEEE 1149.1 lets TCK stop during TRST; TMS is held high when TRST is released, so the TAP stays in Test-Logic-Reset and no flop changes at the first TCK edge"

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
  "+test=mbist_reset_capture +fault_macro=2 +fault_address=77 +fault_bit=13 +fault_value=1",
]

# Power-up bench: the main bench's backpressure run from 24 random power-up states of every flop, latch and memory
[[extra_bench]]
top = "tmu_tb"
files = ["model/tmu_ref_model.sv", "tb/tmu_tb.sv"]
plusargs = [
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+1",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+2",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+3",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+4",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+5",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+6",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+7",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+8",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+9",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+10",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+11",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+12",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+13",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+14",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+15",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+16",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+17",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+18",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+19",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+20",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+21",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+22",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+23",
  "+test=backpressure +verilator+rand+reset+2 +verilator+seed+24",
]

# Unreachable state codes
[[coverage.exclude]]
module = "tmu_mbist"
text = ["default: state_after = IDLE;"]
reason = "state is a five-value enum in three bits, reset to IDLE and loaded only from state_next, which is DRAIN or state_after, and the case always sets state_after to one of the five values, so codes 5 to 7 never occur"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain enters a tile or changes clock domain"

# Ignored AXI4-Lite input bits
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored, and no register has a writable bit above bit 1; the interface specification lists both as ignored"

# Reserved and fixed output bits
[[allow]]
what = "constant_output"
names = ["cpl_data[172]", "cpl_data[173]", "cpl_data[174]", "cpl_data[175]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the top four completion bits are reserved and zero, and the unit answers only OKAY (00) or SLVERR (10), so bit 0 of each response is zero"

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis; the chains reach the tiles' scan inputs, which synthesis ties low and which reach only the tiles' SI pins, unselected with scan_en low (proved at the tile)"
