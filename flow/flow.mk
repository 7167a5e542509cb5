# Implementation flow through placement

LEVEL ?= tmu_tile
BUILD := build/$(LEVEL)
FLOW := flow

include $(FLOW)/$(LEVEL).mk

# Stage scripts and inputs that a level may replace or add
FLOORPLAN_SCRIPT ?= $(FLOW)/floorplan.tcl
PDN_SCRIPT ?= $(FLOW)/pdn.tcl
STITCH_SCRIPT ?= $(FLOW)/stitch.tcl
CTS_SCRIPT ?= $(FLOW)/cts.tcl
GROUTE_SCRIPT ?= $(FLOW)/groute.tcl
GROUTE_LEVEL_SETTINGS ?=
ECO_SCRIPT ?= $(FLOW)/eco.tcl
ECO_INPUTS ?=
ECO_LEVEL_SETTINGS ?=
CTS_LEVEL_SETTINGS ?=
CTS_INPUTS ?=
STITCH_INPUTS ?=
STITCH_SETTINGS ?=
FLOORPLAN_SETTINGS ?=
PDN_SETTINGS ?=
LEVEL_INPUTS ?=
export REPAIR_SLEW_MARGIN ?= 0

export LEVEL
export FLOW
export BUILD

YOSYS ?= yosys
OPENROAD ?= openroad
THREADS := 4
export THREADS
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Kit views
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Liberty by corner, unpacked into the build folder
corner_libs = $(foreach vt,$(SYNTH_VT), \
  $(BUILD)/lib/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(BUILD)/lib/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(BUILD)/lib/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(BUILD)/lib/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_SOURCE)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBS_SS := $(strip $(call corner_libs,SS))
export LIBS_FF := $(strip $(call corner_libs,FF))
export LIBS_TT := $(strip $(call corner_libs,TT))
export DFF_LIB := $(LIB_SOURCE)/asap7sc7p5t_SEQ_$(word 1,$(SYNTH_VT))_SS_nldm_220123.lib
PRIMARY_TAG := $(call vt_tag,$(word 1,$(SYNTH_VT)))
export TIE_HI := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
export TIE_LO := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
export MIN_BUFFER := BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
export PLACE_SITE := asap7sc7p5t

# Cells kept out: slivers and delay cells, flops without a scan twin or with asynchronous
# pins, negative-edge flops, and scan flops and clock gates that only the flow places
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx3* DFFHQNV* DFFHQNH2V* \
  DFFASRHQN* DFFLQ* DHL* DLL* SDFL* SDF* ICG*

$(BUILD)/lib/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(dir $@)
	zcat $< > $@.tmp && mv $@.tmp $@

LIB_FILES := $(filter $(BUILD)/%,$(LIBS_SS) $(LIBS_FF) $(LIBS_TT))

# Run a stage unless the content of its inputs and settings is unchanged since its
# last good run; dates are never used, because the checkout is written anew each time.
# A lock on the level keeps two runs from building the same stage at once
# $(1) stage, $(2) input files, $(3) settings, $(4) command
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@exec 9>>$(BUILD)/.lock && flock 9 && \
	hash=$$( { cat $(2) | sha256sum; printf '%s\n' $(foreach v,$(3),"$(v)=$($(v))"); \
	  $(YOSYS) -V; $(OPENROAD) -version; } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ -f $(BUILD)/$(1).sha ] && [ "$$(cat $(BUILD)/$(1).sha)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $@ kept"; \
	else \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  rm -f $(BUILD)/$(1).sha; start=$$(date +%s); \
	  if ! $(4) > $(BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	  test -f $@ || { echo "$(1): FAILED, no $@"; exit 1; }; \
	  echo "$$(( $$(date +%s) - start ))" > $(BUILD)/logs/$(1).seconds; \
	  echo "$$hash" > $(BUILD)/$(1).sha; \
	  echo "$(1): done in $$(cat $(BUILD)/logs/$(1).seconds) s"; \
	fi
endef

.PHONY: synth floorplan pdn scan place report check flow-clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_4_place.odb $(BUILD)/reports/timing.rpt
report: $(BUILD)/reports/timing.rpt

$(BUILD)/1_synth.v: $(LIB_FILES) FORCE
	$(call stage,synth,$(FLOW)/synth.tcl $(VERILOG_FILES), \
	  DESIGN VERILOG_FILES SYNTH_VT CLOCK_PERIOD_PS DONT_USE_CELLS TIE_HI TIE_LO MIN_BUFFER, \
	  $(YOSYS) -c $(FLOW)/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	$(call stage,floorplan,$(FLOORPLAN_SCRIPT) $(FLOW)/platform.tcl $< $(SDC_DEPENDS) $(LEVEL_INPUTS), \
	  DESIGN SYNTH_VT MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION CORE_MARGIN_UM TAP_DISTANCE_UM PIN_EDGE PIN_LAYER PIN_ORDER CLOCK_PORT $(FLOORPLAN_SETTINGS), \
	  $(OPENROAD_RUN) $(FLOORPLAN_SCRIPT))

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb FORCE
	$(call stage,pdn,$(PDN_SCRIPT) $(FLOW)/platform.tcl $< $(LEVEL_INPUTS), \
	  PDN_RAILS PDN_STRAPS PDN_PIN_LAYER $(PDN_SETTINGS), \
	  $(OPENROAD_RUN) $(PDN_SCRIPT))

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb FORCE
	$(call stage,scan,$(FLOW)/scan.tcl $(FLOW)/platform.tcl $<, \
	  SCAN_ENABLE SCAN_EXCLUDE, \
	  $(OPENROAD_RUN) $(FLOW)/scan.tcl)

$(BUILD)/5_1_global.odb: $(BUILD)/4_scan.odb FORCE
	$(call stage,global_place,$(FLOW)/place.tcl $(FLOW)/platform.tcl $< $(SDC_DEPENDS), \
	  PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER, \
	  $(OPENROAD_RUN) $(FLOW)/place.tcl)

$(BUILD)/5_2_stitch.odb: $(BUILD)/5_1_global.odb FORCE
	$(call stage,stitch,$(STITCH_SCRIPT) $(FLOW)/stitch_procs.tcl $(FLOW)/platform.tcl $< $(SDC_DEPENDS) $(STITCH_INPUTS), \
	  SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_EXCLUDE SCAN_SYNC_STAGES $(STITCH_SETTINGS), \
	  $(OPENROAD_RUN) $(STITCH_SCRIPT))

$(BUILD)/5_3_repair.odb: $(BUILD)/5_2_stitch.odb FORCE
	$(call stage,repair,$(FLOW)/repair.tcl $(FLOW)/platform.tcl $< $(SDC_DEPENDS), \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPAIR_SLEW_MARGIN, \
	  $(OPENROAD_RUN) $(FLOW)/repair.tcl)

$(BUILD)/5_4_place.odb: $(BUILD)/5_3_repair.odb FORCE
	$(call stage,detail_place,$(FLOW)/detail.tcl $(FLOW)/platform.tcl $<, \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER, \
	  $(OPENROAD_RUN) $(FLOW)/detail.tcl)

$(BUILD)/reports/timing.rpt: $(BUILD)/5_4_place.odb FORCE
	$(call stage,report,$(FLOW)/report.tcl $(FLOW)/platform.tcl $< $(SDC_DEPENDS), \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER, \
	  $(OPENROAD_RUN) $(FLOW)/report.tcl)

# Abstract views for the level above, each corner in a session of its own, timed through the macros'
# Liberty of that corner and from any clock port besides CLOCK_PORT (VIEW_CLOCKS: name, port, period)
export ABSTRACT_SOURCE ?= 5_4_place
export VIEW_CLOCKS ?=
# Driving cell of the interface constraints, through which a level with long boundary wires times its ports
export VIEW_DRIVING_CELL ?=
# Edge rate at the clock port when the views are written, in ps at each corner (0: an ideal edge)
export CLOCK_TRANSITION_PS_SS ?= 0
export CLOCK_TRANSITION_PS_TT ?= 0
export CLOCK_TRANSITION_PS_FF ?= 0
.PHONY: abstract
abstract: $(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN)_SS.lib $(BUILD)/$(DESIGN)_FF.lib $(BUILD)/$(DESIGN)_TT.lib

$(BUILD)/$(DESIGN)_SS.lib: $(BUILD)/$(ABSTRACT_SOURCE).odb $(LIB_FILES) $(MACRO_LIBS_SS) FORCE
	$(call stage,abstract_ss,$(FLOW)/abstract.tcl $(FLOW)/view_tables.tcl $(FLOW)/extract.tcl $< $(MACRO_LIBS_SS), \
	  DESIGN CLOCK_PORT CLOCK_PERIOD_PS CLOCK_TRANSITION_PS_SS LIBS_SS MACRO_LIBS_SS VIEW_CLOCKS VIEW_DRIVING_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_WIRE_LAYER, \
	  ABSTRACT_CORNER=SS $(OPENROAD_RUN) $(FLOW)/abstract.tcl)

$(BUILD)/$(DESIGN).lef: $(BUILD)/$(DESIGN)_SS.lib
	@test -f $@

$(BUILD)/$(DESIGN)_FF.lib: $(BUILD)/$(ABSTRACT_SOURCE).odb $(LIB_FILES) $(MACRO_LIBS_FF) FORCE
	$(call stage,abstract_ff,$(FLOW)/abstract.tcl $(FLOW)/view_tables.tcl $(FLOW)/extract.tcl $< $(MACRO_LIBS_FF), \
	  DESIGN CLOCK_PORT CLOCK_PERIOD_PS CLOCK_TRANSITION_PS_FF LIBS_FF MACRO_LIBS_FF VIEW_CLOCKS VIEW_DRIVING_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_WIRE_LAYER, \
	  ABSTRACT_CORNER=FF $(OPENROAD_RUN) $(FLOW)/abstract.tcl)

$(BUILD)/$(DESIGN)_TT.lib: $(BUILD)/$(ABSTRACT_SOURCE).odb $(LIB_FILES) $(MACRO_LIBS_TT) FORCE
	$(call stage,abstract_tt,$(FLOW)/abstract.tcl $(FLOW)/view_tables.tcl $(FLOW)/extract.tcl $< $(MACRO_LIBS_TT), \
	  DESIGN CLOCK_PORT CLOCK_PERIOD_PS CLOCK_TRANSITION_PS_TT LIBS_TT MACRO_LIBS_TT VIEW_CLOCKS VIEW_DRIVING_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_WIRE_LAYER, \
	  ABSTRACT_CORNER=TT $(OPENROAD_RUN) $(FLOW)/abstract.tcl)

# Settings that the floorplan check holds to the targets, with any that a level adds
CHECK_SETTINGS ?=
$(BUILD)/settings.tcl: FORCE
	@mkdir -p $(BUILD)
	@{ $(foreach v,DESIGN CORE_UTILIZATION PIN_EDGE PIN_LAYER CLOCK_PORT PDN_PIN_LAYER \
	  PDN_STRAPS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE $(CHECK_SETTINGS), \
	  printf 'set settings(%s) {%s}\n' $(v) "$($(v))";) } > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# Run every check of the level, and fail after the last if any failed
CHECK_SCRIPTS ?= scripts/check_floorplan.tcl
check: $(BUILD)/5_4_place.odb $(BUILD)/settings.tcl
	@status=0; for script in $(CHECK_SCRIPTS); do \
	  echo "$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $$script"; \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $$script || status=1; \
	done; exit $$status

flow-clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.sha $(BUILD)/1_synth.v $(BUILD)/logs $(BUILD)/reports

# Back end: clock tree, routing, fill, ECO and final views

# Settings that a level may replace
export CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
export CTS_BUFFERS ?= BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
export CLOCK_WIRE_LAYER ?= M5
export CLOCK_ROUTING_LAYERS ?= $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export SETUP_MARGIN_PS ?= 10
export HOLD_MARGIN_PS ?= 8
export GROUTE_ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
export FILL_CELLS ?= $(foreach vt,$(SYNTH_VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
export ECO_REPAIR ?= 1
export ECO_SETUP_MARGIN_PS ?= 0
export ECO_HOLD_MARGIN_PS ?= 4
export ECO_NEIGHBOUR_UM ?= 1.0
LEVEL_LEFS ?=
LEVEL_GDS ?=
GDS_EMPTY_CELLS ?=
CELL_GDS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
BACKEND_TCL := $(FLOW)/backend.tcl $(FLOW)/extract.tcl $(FLOW)/platform.tcl
export LEAF_LEAD_PS ?= 20
export CTS_DIRECT_ROOT_GATE ?= 0
export CTS_BELOW_ROOT_GATE ?= 0
export CTS_ROOT_GATE_CELL ?=
export CTS_CLUSTERING ?=
export LEAF_DELAY_BUFFER ?= BUFx4f_ASAP7_75t_$(PRIMARY_TAG)
CTS_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_WIRE_LAYER CLOCK_ROUTING_LAYERS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS LEAF_LEAD_PS LEAF_DELAY_BUFFER

.PHONY: cts groute route fill eco final gds backend picture
cts: $(BUILD)/6_1_cts.odb
groute: $(BUILD)/6_2_groute.odb
route: $(BUILD)/6_3_route.odb
fill: $(BUILD)/6_4_fill.odb
eco: $(BUILD)/6_5_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
backend: $(BUILD)/6_final.gds
picture: $(BUILD)/reports/routed.png

$(BUILD)/6_1_cts.odb: $(BUILD)/5_4_place.odb FORCE
	$(call stage,cts,$(CTS_SCRIPT) $(BACKEND_TCL) $< $(SDC_DEPENDS) $(CTS_INPUTS), \
	  $(CTS_SETTINGS) SETUP_MARGIN_PS HOLD_MARGIN_PS $(CTS_LEVEL_SETTINGS), \
	  $(OPENROAD_RUN) $(CTS_SCRIPT))

$(BUILD)/6_2_groute.odb: $(BUILD)/6_1_cts.odb FORCE
	$(call stage,groute,$(GROUTE_SCRIPT) $(BACKEND_TCL) $< $(SDC_DEPENDS), \
	  $(CTS_SETTINGS) SETUP_MARGIN_PS HOLD_MARGIN_PS GROUTE_ADJUSTMENTS $(GROUTE_LEVEL_SETTINGS), \
	  $(OPENROAD_RUN) $(GROUTE_SCRIPT))

$(BUILD)/6_3_route.odb: $(BUILD)/6_2_groute.odb FORCE
	$(call stage,droute,$(FLOW)/droute.tcl $(BACKEND_TCL) $<, \
	  $(CTS_SETTINGS), \
	  $(OPENROAD_RUN) $(FLOW)/droute.tcl)

$(BUILD)/6_4_fill.odb: $(BUILD)/6_3_route.odb FORCE
	$(call stage,fill,$(FLOW)/fill.tcl $(BACKEND_TCL) $<, \
	  FILL_CELLS, \
	  $(OPENROAD_RUN) $(FLOW)/fill.tcl)

# The ECO extracts the routed wires itself and reads nothing of a later stage
# A crash of OpenROAD on exit after the ECO's database is written and marked does not fail the stage.
$(BUILD)/6_5_eco.odb: $(BUILD)/6_4_fill.odb FORCE
	$(call stage,eco,$(ECO_SCRIPT) $(FLOW)/eco_procs.tcl $(FLOW)/extract_stage.tcl $(BACKEND_TCL) $< $(SDC_DEPENDS) $(ECO_INPUTS), \
	  $(CTS_SETTINGS) FILL_CELLS ECO_REPAIR ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_NEIGHBOUR_UM $(ECO_LEVEL_SETTINGS), \
	  { $(OPENROAD_RUN) $(ECO_SCRIPT) || test -f $(BUILD)/6_5_eco.written; })

# Post-route round, where a level names its script: the routed ECO timed on its own extraction and repaired
# again where its routing moved the wires, before the final views
POST_ECO_SCRIPT ?=
POST_ECO_INPUTS ?=
POST_ECO_SETTINGS ?=
.PHONY: post_eco
post_eco: $(BUILD)/6_6_post.odb
$(BUILD)/6_6_post.odb: $(BUILD)/6_5_eco.odb FORCE
	$(call stage,post_eco,$(POST_ECO_SCRIPT) $(FLOW)/eco_procs.tcl $(FLOW)/extract_stage.tcl $(BACKEND_TCL) $< $(SDC_DEPENDS) $(POST_ECO_INPUTS), \
	  $(CTS_SETTINGS) FILL_CELLS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_NEIGHBOUR_UM $(ECO_LEVEL_SETTINGS) $(POST_ECO_SETTINGS), \
	  { $(OPENROAD_RUN) $(POST_ECO_SCRIPT) || test -f $(BUILD)/6_6_post.written; })

# Trim, where a level names its script: the routed post-route round extracted, timed as sign-off times it,
# and the cells on the paths that still miss sized, each size judged at both corners in every mode
TRIM_SCRIPT ?=
TRIM_INPUTS ?=
TRIM_SETTINGS ?=
.PHONY: trim
trim: $(BUILD)/6_7_trim.odb
$(BUILD)/6_7_trim.odb: $(BUILD)/6_6_post.odb FORCE
	$(call stage,trim,$(TRIM_SCRIPT) $(FLOW)/eco_procs.tcl $(FLOW)/extract_stage.tcl $(BACKEND_TCL) $< $(SDC_DEPENDS) $(TRIM_INPUTS), \
	  $(CTS_SETTINGS) FILL_CELLS ECO_NEIGHBOUR_UM $(ECO_LEVEL_SETTINGS) $(POST_ECO_SETTINGS) $(TRIM_SETTINGS), \
	  { $(OPENROAD_RUN) $(TRIM_SCRIPT) || test -f $(BUILD)/6_7_trim.written; })

# Slew trim, where a level names its script: drivers still over the slew limit on the trimmed database
# take the low-Vt cell of their size, which keeps the routed wires
SLEW_SCRIPT ?=
SLEW_INPUTS ?=
export ROUTED := $(if $(SLEW_SCRIPT),6_8_slew,$(if $(TRIM_SCRIPT),6_7_trim,$(if $(POST_ECO_SCRIPT),6_6_post,6_5_eco)))
.PHONY: slew
slew: $(BUILD)/6_8_slew.odb
$(BUILD)/6_8_slew.odb: $(BUILD)/6_7_trim.odb FORCE
	$(call stage,slew,$(SLEW_SCRIPT) $(FLOW)/extract_stage.tcl $(BACKEND_TCL) $< $(SDC_DEPENDS) $(SLEW_INPUTS), \
	  $(CTS_SETTINGS) $(ECO_LEVEL_SETTINGS), \
	  { $(OPENROAD_RUN) $(SLEW_SCRIPT) || test -f $(BUILD)/6_8_slew.written; })

$(BUILD)/6_final.odb: $(BUILD)/$(ROUTED).odb FORCE
	$(call stage,finish,$(FLOW)/finish.tcl $(BACKEND_TCL) $< $(SDC_DEPENDS), \
	  $(CTS_SETTINGS) ROUTED, \
	  $(OPENROAD_RUN) $(FLOW)/finish.tcl)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb FORCE
	$(call stage,gds,$(FLOW)/stream_gds.py $(BUILD)/6_final.def $(CELL_GDS) $(LEVEL_GDS), \
	  DESIGN CELL_LEFS LEVEL_LEFS GDS_EMPTY_CELLS, \
	  klayout -zz -r $(FLOW)/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(GDS_EMPTY_CELLS)" \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(LEVEL_LEFS))" -rd layout=$(BUILD)/6_final.def \
	  -rd gds="$(CELL_GDS) $(LEVEL_GDS)" -rd top=$(DESIGN) -rd out=$@)

$(BUILD)/reports/routed.png: $(BUILD)/6_final.odb $(FLOW)/routed_picture.py
	klayout -zz -r $(FLOW)/routed_picture.py -rd layout=$(BUILD)/6_final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(LEVEL_LEFS)" -rd png=$@
