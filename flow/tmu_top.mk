# Top level settings

# Design
export DESIGN = tmu_top
export VERILOG_FILES = rtl/tmu_pkg.sv rtl/tmu_clock_gate.sv rtl/tmu_sync.sv rtl/tmu_reset_sync.sv \
  rtl/tmu_post_in.sv rtl/tmu_header_in.sv rtl/tmu_lowest_free.sv rtl/tmu_steer.sv \
  rtl/tmu_min_tree.sv rtl/tmu_sram_256x64.sv rtl/tmu_desc_store.sv rtl/tmu_complete.sv \
  rtl/tmu_clock_div.sv rtl/tmu_axil_slave.sv rtl/tmu_regs.sv rtl/tmu_tap.sv rtl/tmu_mbist.sv \
  rtl/tmu_control.sv rtl/tmu_top.sv
export SDC_FILE = constraints/tmu_top/flow.sdc
export SDC_DEPENDS = $(wildcard constraints/tmu_top/*.sdc)
export CLOCK_PORT = clk
export CLOCK_PERIOD_PS = 1176

# Hardened tile and descriptor SRAM views
TILE_BUILD = build/tmu_tile
export TILE_LEF = $(TILE_BUILD)/tmu_tile.lef
export SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export MACRO_LIBS_SS = $(TILE_BUILD)/tmu_tile_SS.lib $(SRAM_LIB)
export MACRO_LIBS_FF = $(TILE_BUILD)/tmu_tile_FF.lib $(SRAM_LIB)
export MACRO_LIBS_TT = $(TILE_BUILD)/tmu_tile_TT.lib $(SRAM_LIB)
LEVEL_INPUTS = $(TILE_LEF) $(SRAM_LEF) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF)

# Synthesis with the same cell and Vt rules as the tile
export SYNTH_VT = RVT LVT

# Keep the tile's cell exclusions except the flop with asynchronous pins, which the TAP needs
# for jtag_trst_n; the list repeats the shared one because a level cannot edit it after inclusion
override DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx3* DFFHQNV* DFFHQNH2V* \
  DFFLQ* DHL* DLL* SDFL* SDF* ICG*
export DONT_USE_CELLS

# Floorplan and power grid scripts of this level
FLOORPLAN_SCRIPT = $(FLOW)/top_floorplan.tcl
PDN_SCRIPT = $(FLOW)/top_pdn.tcl

# Floorplan: tile gap within a row, margin to the die edge, macro keep-outs (x y)
export TILE_GAP_UM = 10.0
export EDGE_MARGIN_UM = 4.0
export MACRO_HALO_UM = 2.0 4.0
export SRAM_CHANNEL_UM = 20.0
export TAP_DISTANCE_UM = 25
export PIN_LAYER_SIDE = M4
export PIN_LAYER_SOUTH = M7

# Power grid: straps and meshes as width spacing pitch offset (M9's offset follows the bumps), bumps
# M7 at the tiles' own strap pitch and M8 at half its first pitch, for the IR limit (runs, "Top power grid
# for the IR limit")
export PDN_STRAP_M7 = 0.544 0.544 5.4 2.7
export PDN_MESH_M8 = 1.6 1.0 6.25 3.0
export PDN_MESH_M9 = 1.6 1.6 12.5
export BUMP_PITCH_UM = 50.0
export BUMP_SIZE_UM = 16.0

# Settings of this level's floorplan and grid scripts, which rerun their stages when changed
FLOORPLAN_SETTINGS = TILE_GAP_UM EDGE_MARGIN_UM MACRO_HALO_UM SRAM_CHANNEL_UM PIN_LAYER_SIDE PIN_LAYER_SOUTH \
  PDN_STRAP_M7 SCAN_CHAINS TILE_LEF SRAM_LEF
PDN_SETTINGS = PDN_STRAP_M7 PDN_MESH_M8 PDN_MESH_M9 BUMP_PITCH_UM BUMP_SIZE_UM

# Scan: every flop but the TAP's and the synchronizers' first stages
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = 72
export SCAN_EXCLUDE = *first_stage* u_control.u_tap.* jtag_tdo_reg
export SCAN_SYNC_STAGES = *second_stage*

# Scan chains: a segment of top flops, a lockup latch, then one chain of a tile, traced in the
# tile's placed database
STITCH_SCRIPT = $(FLOW)/top_stitch.tcl
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_TILE_DB = $(TILE_BUILD)/5_4_place.odb
STITCH_INPUTS = $(SCAN_TILE_DB)
STITCH_SETTINGS = SCAN_LOCKUP_CELL SCAN_TILE_DB

# Placement and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60

# Clock tree: the top's registers on a tree of BUFx12f built by the builder, with wires estimated on M5 and
# routed on M4 to M7, clock gates copied for each column and group of registers they serve, and the SRAMs hung on its leaves; the
# tiles on a trunk of their own from the pin at the south end of the central gap, delayed against the
# registers by the routed tile's own insertion, as its views time it
CTS_SCRIPT = $(FLOW)/top_cts.tcl
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_BUFFERS = BUFx12f_ASAP7_75t_R
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROUTING_LAYERS = M4-M7
export TILE_MASTER = tmu_tile
export SRAM_CLOCK_PIN = clk
export CLOCK_GATE_MASTER = ICGx*_ASAP7_75t_*
export CLOCK_GATE_KEEP = *u_clock_div*
export CLONE_MIN_SINKS = 1
export GATE_MAX_SINKS = 64
export CLOCK_GATE_SIZE = ICGx4_ASAP7_75t_R
export CLUSTER_SIZE = 16
export CLUSTER_SPAN_UM = 25
export LEAF_DELAY_BUFFER = BUFx12f_ASAP7_75t_R
export TRUNK_MAX_DELAY_CELLS = 40
export OTHER_CLOCK_PORTS = jtag_tck
export DIVIDED_CLOCKS = axil_clk
export TRUNK_TOLERANCE_PS = 12
# Longest wire that the repair after the tree leaves unbuffered: routed wires on M2 and M3 have 36 to 46 ohm/um,
# and unbuffered nets of several hundred microns came out of routing with slews up to 3.5 ns
export MAX_WIRE_UM = 80
# The tile's own insertion at SS and FF, from its routed views (abstract.tcl)
export TILE_CLOCK_SS = $(TILE_BUILD)/tmu_tile_SS_clock.txt
export TILE_CLOCK_FF = $(TILE_BUILD)/tmu_tile_FF_clock.txt
export TILE_CLOCK_REPORT = $(TILE_CLOCK_SS) $(TILE_CLOCK_FF)
CTS_INPUTS = $(TILE_CLOCK_REPORT) $(FLOW)/top_cts_repair.tcl $(FLOW)/top_repair.tcl $(FLOW)/top_repair_corner.tcl
CTS_LEVEL_SETTINGS = MAX_WIRE_UM TILE_MASTER SRAM_CLOCK_PIN SRAM_LEF CLOCK_GATE_MASTER CLOCK_GATE_KEEP CLONE_MIN_SINKS GATE_MAX_SINKS CLOCK_GATE_SIZE CLUSTER_SIZE CLUSTER_SPAN_UM \
  TILE_CLOCK_REPORT TRUNK_MAX_DELAY_CELLS TRUNK_TOLERANCE_PS OTHER_CLOCK_PORTS DIVIDED_CLOCKS

# Timing repair after the tree and at global routing, margins in ps
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 8

# Global routing: keep part of the lower layers for the detailed router, and leave most of M7,
# the only layer over the tiles, to the south ports and the clock trunk
# Traffic between the spine's centre and its east end crosses the SRAMs on M6 and in the strips beside
# them on M2, M4 and M6, so those layers keep their whole capacity (970 overflowing cells at 0.4, 0.25
# and 0.25, none at 0.3, 0.15 and 0)
export GROUTE_ADJUSTMENTS = M2 0.3 M3 0.3 M4 0.15 M5 0.25 M6 0.0 M7 0.1
GROUTE_SCRIPT = $(FLOW)/top_groute.tcl
export GROUTE_ITERATIONS = 15
# Layer above MAX_ROUTING_LAYER in the global router's range, with all of its capacity reserved, so that the
# router does not count M7 over the tiles as blocked (runs, "Top south ports routed over the tiles")
export GROUTE_RESERVED_LAYER = M8
GROUTE_LEVEL_SETTINGS = GROUTE_ITERATIONS GROUTE_RESERVED_LAYER

# ECO on extracted wires, one corner and one mode a session: slew at SS, hold in every mode at FF and
# at SS, then setup at SS, and every mode timed again at both corners
export ECO_REPAIR = 1
ECO_SCRIPT = $(FLOW)/top_eco.tcl
# The clock round balances the top's gate groups and trunks against the routed tile's own insertion, as its
# views time it, with chains of at most ECO_CLOCK_MAX_CELLS small delay cells ahead of a gate, and the unit's
# skew held within ECO_SKEW_TARGET_PS where a trunk chain can
export ECO_CLOCK_MAX_CELLS = 6
export ECO_GATE_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SKEW_TARGET_PS = 80
# Lead of the top's registers' mean ahead of the tiles' at SS that the clock round aims the tiles' trunk at,
# for the paths across a tile's edge that flat timing reads worse than the views (flow/top_eco_balance.tcl)
export ECO_TOP_LEAD_PS = 10
ECO_INPUTS = $(FLOW)/top_repair.tcl $(FLOW)/top_repair_corner.tcl $(FLOW)/top_eco_balance.tcl $(FLOW)/top_eco_clock.tcl $(TILE_CLOCK_REPORT)
export ECO_PASSES = 2
export ECO_MODES = func shift capture mbist
export ECO_SETUP_MODES = func capture mbist
ECO_LEVEL_SETTINGS = ECO_PASSES ECO_MODES ECO_SETUP_MODES ECO_CLOCK_MAX_CELLS ECO_GATE_DELAY_BUFFER ECO_SKEW_TARGET_PS ECO_TOP_LEAD_PS
# Post-route round: the routed ECO extracted and timed again, drivers sized, hold and setup repaired, and routed
POST_ECO_SCRIPT = $(FLOW)/top_eco_post.tcl
POST_ECO_INPUTS = $(FLOW)/top_repair.tcl $(FLOW)/top_repair_corner.tcl $(FLOW)/top_post_size.tcl $(FLOW)/top_port_clocks.tcl
# Setup margin of the round, in ps, for the wires that its own routing moves again: with 5 ps, a tree register
# that met before the round's routing missed by 10.6 ps after it
export POST_ECO_SETUP_MARGIN_PS = 20
# Rounds of sizing the slowest stage of each path within that margin, before the RVT cells of the paths
# still within it are swapped to LVT
export POST_SIZE_ROUNDS = 6
# Stages of one path tried in a round, slowest first, where a size up makes the slowest one slower: a BUFx6f
# on tile 3's path into u_min_tree.column_seq[232] got slower as BUFx8 and left that path at -7.8 ps
export POST_SIZE_STAGES = 3
# Clocks of the registers at port paths that miss setup at SS (top_port_clocks.tcl): an output's register
# has delay cells of its own sized to PORT_FAST_CELL to cover the miss and PORT_MARGIN_PS, leading the mean by at most
# PORT_LEAD_LIMIT_PS (sign-off's port skew limit is 58.8 ps). An input's register takes its LVT twin where
# that widens the window, and its path's hold buffers the cells of PORT_DATA_CELLS that make the lesser of
# its setup and hold largest
export PORT_MARGIN_PS = 10
export PORT_LEAD_LIMIT_PS = 40
export PORT_FAST_CELL = BUFx12f_ASAP7_75t_L
# Hold at FF kept by the input's changes, estimated as the FF hold before them less PORT_FF_RATIO times what
# they take off the hold at SS (the hold buffers' FF delay is 0.56 of their SS delay on the 403ba20 build),
# just above the round's hold margin at FF (ECO_HOLD_MARGIN_PS), below which its repair puts a buffer back
export PORT_FF_RATIO = 0.7
export PORT_FF_HOLD_PS = 4.5
# The buffer that drives an input's capturing flop may be resized too where it drives at most this many pins
export PORT_CLOCK_FANOUT = 3
export PORT_DATA_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Trim of the input ports' paths on the routed round (top_eco_trim.tcl): rounds of one size a port each,
# judged at both corners in every mode on the round's own extraction; a port is listed where its setup at
# SS is under the margin, and a size is kept where it raises the least of the port's setup and hold by the gain
TRIM_SCRIPT = $(FLOW)/top_eco_trim.tcl
TRIM_INPUTS = $(FLOW)/top_repair.tcl $(FLOW)/top_repair_corner.tcl $(FLOW)/top_trim_ports.tcl $(FLOW)/top_window.tcl
export TRIM_SETUP_MARGIN_PS = 3
export TRIM_ROUNDS = 6
export TRIM_GAIN_PS = 0.3
# Reclock of the AXI4-Lite reset synchronizer's first stage ahead of the trim (top_window.tcl); sign-off holds
# a port register of axil_clk within 117.6 ps of its clock's mean (5% of 2.352 ns)
export WINDOW_REGISTER = u_control.u_clock_div.u_reset_sync.first_stage_reg
export WINDOW_NEXT = u_control.u_clock_div.u_reset_sync.second_stage_reg
export WINDOW_PORT = s_axil_aresetn
export WINDOW_CLOCK = axil_clk
export WINDOW_GAIN_PS = 3
export WINDOW_STAGE_HOLD_PS = 15
export WINDOW_LEAD_LIMIT_PS = 80
TRIM_SETTINGS = TRIM_SETUP_MARGIN_PS TRIM_ROUNDS TRIM_GAIN_PS WINDOW_REGISTER WINDOW_NEXT WINDOW_PORT WINDOW_CLOCK \
  WINDOW_GAIN_PS WINDOW_STAGE_HOLD_PS WINDOW_LEAD_LIMIT_PS
POST_ECO_SETTINGS = POST_ECO_SETUP_MARGIN_PS POST_SIZE_ROUNDS POST_SIZE_STAGES PORT_MARGIN_PS PORT_LEAD_LIMIT_PS PORT_FAST_CELL PORT_FF_RATIO PORT_FF_HOLD_PS PORT_CLOCK_FANOUT PORT_DATA_CELLS

# Low-Vt swap of the drivers still over the slew limit on the trimmed database (top_eco_slew.tcl)
SLEW_SCRIPT = $(FLOW)/top_eco_slew.tcl
SLEW_INPUTS = $(FLOW)/top_repair.tcl $(FLOW)/top_repair_corner.tcl $(FLOW)/top_slew_vt.tcl

# Test clock of the views, as name, port and period in ps (constraints/tmu_top/clocks.sdc)
export VIEW_CLOCKS = tck jtag_tck 40000
# Ports of the views timed through their boundary wires from the interface's driving cell
# (constraints/tmu_top/interface.sdc): the wires to the die edge carry up to 35 fF and 3.5 ps/fF, which
# write_timing_model's tables leave out
export VIEW_DRIVING_CELL = BUFx4_ASAP7_75t_R

# Views of the tile and SRAMs for the stream; the kit ships the SRAM without a layout
LEVEL_LEFS = $(TILE_LEF) $(SRAM_LEF)
LEVEL_GDS = $(TILE_BUILD)/6_final.gds
GDS_EMPTY_CELLS = fakeram_256x64

# Checks of the placed top, and the settings that they hold to the targets
CHECK_SCRIPTS = scripts/check_floorplan.tcl scripts/check_chains.tcl
CHECK_SETTINGS = TILE_GAP_UM MACRO_HALO_UM PIN_LAYER_SIDE PIN_LAYER_SOUTH \
  SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_SYNC_STAGES SCAN_LOCKUP_CELL SCAN_TILE_DB

# Reports of the placed top and its layout picture
.PHONY: top_report congestion
top_report: $(BUILD)/reports/layout.png

# Picture of the global route's overflowing cells over the macros
congestion: $(BUILD)/reports/congestion.png
$(BUILD)/reports/congestion.png: $(BUILD)/6_2_groute.odb scripts/congestion_picture.py
	klayout -zz -r scripts/congestion_picture.py -rd layout=$(BUILD)/6_1_cts.odb -rd scratch=$(BUILD) \
	  -rd lefs="$(CELL_LEFS) $(LEVEL_LEFS)" -rd report=$(BUILD)/reports/congestion.rpt \
	  -rd log=$(BUILD)/logs/groute.log -rd openroad=$(OPENROAD) -rd png=$@

$(BUILD)/reports/top_summary.txt: $(BUILD)/5_4_place.odb FORCE
	$(call stage,top_report,$(FLOW)/top_report.tcl $(FLOW)/platform.tcl $< $(SDC_DEPENDS), \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER, \
	  $(OPENROAD_RUN) $(FLOW)/top_report.tcl)

$(BUILD)/reports/layout.png: $(BUILD)/reports/top_summary.txt $(FLOW)/top_picture.py
	klayout -zz -r $(FLOW)/top_picture.py -rd layout=$(BUILD)/5_4_place.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF))" \
	  -rd bumps=$(BUILD)/reports/bumps.txt -rd png=$@

# Timing of the placed top in each sign-off mode, one session a mode
MODES = func shift capture mbist
.PHONY: top_modes
top_modes: $(foreach mode,$(MODES),$(BUILD)/reports/mode_$(mode).txt)

$(BUILD)/reports/mode_%.txt: $(BUILD)/5_4_place.odb FORCE
	$(call stage,mode_$*,$(FLOW)/top_modes.tcl $(FLOW)/platform.tcl $< $(SDC_DEPENDS), \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER, \
	  TIMING_MODE=$* $(OPENROAD_RUN) $(FLOW)/top_modes.tcl)
