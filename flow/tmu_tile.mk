# Match tile settings

# Design
export DESIGN = tmu_tile
export VERILOG_FILES = rtl/tmu_pkg.sv rtl/tmu_clock_gate.sv rtl/tmu_cam_entry.sv \
  rtl/tmu_oldest_select.sv rtl/tmu_tile.sv
export SDC_FILE = constraints/tmu_tile/flow.sdc
export SDC_DEPENDS = $(wildcard constraints/tmu_tile/*.sdc)
export CLOCK_PORT = clk
export CLOCK_PERIOD_PS = 1176

# Synthesis
export SYNTH_VT = RVT LVT

# Floorplan
export CORE_UTILIZATION = 58
export CORE_MARGIN_UM = 1.62
export TAP_DISTANCE_UM = 25

# Pins west to east on the spine-facing edge, clock at the middle
export PIN_EDGE = south
export PIN_LAYER = M5
export PIN_ORDER = scan_in test_mode scan_en rst_n cmd_flush \
  cmd_retire_valid cmd_retire_entry \
  cmd_post_valid cmd_post_entry cmd_post_any_source cmd_post_any_tag cmd_post_key cmd_post_seq \
  clk \
  cmd_hdr_valid cmd_hdr_key \
  res_valid res_entry res_seq scan_out

# Power grid: rails, then straps as layer width spacing pitch offset
export PDN_RAILS = M1 M2
export PDN_STRAPS = M5 0.12 0.072 5.4 0.3 M6 0.288 0.096 5.4 0.513
export PDN_PIN_LAYER = M6

# Scan
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = 9
export SCAN_EXCLUDE = *first_stage*
export SCAN_SYNC_STAGES = *second_stage*

# Placement and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.70

# Placement repair keeps every slew a fifth below the limit, so that routed wires longer than the
# placement estimate (the test-enable net to the entry gates read 17% over it) stay within the limit
export REPAIR_SLEW_MARGIN = 20

# Clock tree, with wires estimated and routed on the upper layers
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_BUFFERS = BUFx12f_ASAP7_75t_R
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROUTING_LAYERS = M4-M6
export CLOCK_GATE_SIZE = ICGx3_ASAP7_75t_R
export DELAY_BUFFER_CELL = BUFx2_ASAP7_75t_R
# The root gate driven by the port without the builder's two buffers, and driving the first level of its
# subtree without the builder's one buffer, as an ICGx5: the tile's insertion at the tree stage came out
# at 282.2 ps at SS and 149.3 ps at FF, against 349.7 and 184.7 ps with the builder's buffers (runs, "Unit
# clock insertion for the AXI4-Lite reset window"). Larger clusters and gates driving their subtrees'
# second level directly were tried there and came out later.
export CTS_DIRECT_ROOT_GATE = 1
export CTS_BELOW_ROOT_GATE = 1
export CTS_ROOT_GATE_CELL = ICGx5_ASAP7_75t_R
CTS_LEVEL_SETTINGS = CLOCK_GATE_SIZE DELAY_BUFFER_CELL CTS_DIRECT_ROOT_GATE CTS_BELOW_ROOT_GATE CTS_ROOT_GATE_CELL CTS_CLUSTERING

# Edge rate at the clock port for the views, as the top's tile trunk delivers it: the mean over the eight
# tiles' clock pins in the second one-corner trial on sign-off's parasitics (40.7 to 47.4 ps at SS, 30.4
# to 37.0 ps at TT, 25.2 to 32.4 ps at FF; runs, "Tile views at the top's clock edge")
export CLOCK_TRANSITION_PS_SS = 43
export CLOCK_TRANSITION_PS_TT = 32
export CLOCK_TRANSITION_PS_FF = 27

# Timing repair after the tree and at global routing, margins in ps
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 8

# Routing: M2 and M3 carry the cells' pin access and held half their capacity at a flat 0.25, which
# left the detailed router 18,000 markers after its first pass and three hours of work; the upper layers
# were under a quarter used, so global routing is steered onto them
export GROUTE_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.3 M5 0.15 M6 0.15
GROUTE_LEVEL_SETTINGS = REPAIR_SLEW_MARGIN

# Fill with plain fillers of each Vt, because decap cells added after routing can break spacing to wires
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# Timing ECO on extracted wires: hold of scan_in[2] into an entry flop, at a 4 ps margin (4 buffers)
# Its first routing ended with 280 spacing markers on untouched clock nets, judged by their tree's
# double-spacing rule; the ECO now takes that rule off standing wires before it routes (eco_procs.tcl)
export ECO_REPAIR = 1
export ECO_SETUP_MARGIN_PS = 0
export ECO_HOLD_MARGIN_PS = 4
