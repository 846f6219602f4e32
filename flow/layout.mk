FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include tools/tools.mk

export DESIGN_NAME ?= quire_irc
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LAYOUT_DIR ?= build/layout
export NETLIST ?= $(SYNTH_NETLIST)
export FUNC_SDC ?= constraints/func.sdc
export SHIFT_SDC ?= constraints/shift.sdc
export NUM_THREADS ?= $(THREADS)
PYTHON_EXE ?= python3

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 2.16
# the outline and pins were fixed at RTL freeze: 540 rows of 4,072 sites (224.208 x 150.120 um)
# and release 1.0's pin list, since the pin placer follows the netlist
export CORE_ROWS ?= 540
export CORE_SITES ?= 4072
export PIN_PLACEMENT ?= $(FLOW_DIR)pins_release_1_0.tcl
# a derivative with a macro plan of its own names its macro script and the channels west of its
# macro columns, the pin list whose order its pin script keeps, and the plan that the floorplan
# check holds it to (scripts/check_floorplan.py --plan); all are empty or release 1.0's by default
export PIN_ORDER ?=
export MACRO_PLACEMENT_TCL ?= $(FLOW_DIR)macros.tcl
export MACRO_COLUMN_GAPS ?=
FLOORPLAN_PLAN ?=
export MACRO_HALO = 2
export MACRO_CHANNEL = 14
export MACRO_STACK_ROWS = 8
export APB_WINDOW = 20
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 800

# placement; the dither unit's cells are padded in global placement, in sites on each side
export PLACE_DENSITY = 0.60
export DITHER_PADDING = 2

# clock tree and repair; the layout is timed at the slow and fast corners from here on
REPAIR_CORNERS = slow fast
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_CLOCK_GATE = ICGx2_ASAP7_75t_L
# bound on the tree's skew, routing's share included, that the tool layer passes on (CTS_ARGS)
export CTS_MAX_SKEW = 30
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export SLEW_MARGIN = 10

# routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_SETUP_MISS = 30
export FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

LAYOUT_SETTINGS := DESIGN_NAME CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_ROWS CORE_SITES PIN_PLACEMENT PIN_ORDER MACRO_PLACEMENT_TCL MACRO_COLUMN_GAPS MACRO_HALO MACRO_CHANNEL MACRO_STACK_ROWS \
  APB_WINDOW TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_MAX_LENGTH PLACE_DENSITY DITHER_PADDING \
  NUM_THREADS PNR

FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) $(PIN_PLACEMENT) $(PIN_ORDER) $(MACRO_PLACEMENT_TCL) \
  $(addprefix $(FLOW_DIR),setup.tcl floorplan.tcl memories.tcl pins.tcl pins_south.tcl pdn.tcl scan.tcl)
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(FUNC_SDC) \
  $(addprefix $(FLOW_DIR),setup.tcl place.tcl scan_stitch.tcl)
CTS_INPUTS := $(LAYOUT_DIR)/place.odb $(FUNC_SDC) $(SHIFT_SDC) $(addprefix $(FLOW_DIR),setup.tcl modes.tcl cts.tcl)
CTS_SETTINGS := REPAIR_CORNERS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLOCK_GATE CTS_MAX_SKEW CTS_ARGS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  HOLD_DELAY_CELLS SLEW_MARGIN
ROUTE_INPUTS := $(LAYOUT_DIR)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(addprefix $(FLOW_DIR),setup.tcl modes.tcl route.tcl)
ROUTE_SETTINGS := $(CTS_SETTINGS) MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT ROUTE_SETUP_MISS FILL_CELLS
FINISH_INPUTS := $(LAYOUT_DIR)/route.odb $(FUNC_SDC) $(SHIFT_SDC) $(addprefix $(FLOW_DIR),setup.tcl modes.tcl finish.tcl)
FINISH_SETTINGS := REPAIR_CORNERS

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x28 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --scan $(LAYOUT_DIR)/3_scan.def \
  --chains $(LAYOUT_DIR)/scan_chains.txt --settings $(FLOW_DIR)layout.mk --lef $(LAYOUT_LEFS) \
  $(if $(CORE_ROWS),--outline $(CORE_ROWS) $(CORE_SITES)) \
  $(if $(FLOORPLAN_PLAN),--plan $(FLOORPLAN_PLAN) --set CORE_UTILIZATION=$(CORE_UTILIZATION))

# what the top-level CI and early sign-off run on
EARLY_INPUT := $(LAYOUT_DIR)/6_place.def
CI_NETLIST := $(LAYOUT_DIR)/6_place.v
CI_LAYOUT_TARGETS := place check-floorplan check-floorplan-bad

.PHONY: floorplan place picture check-floorplan check-floorplan-bad cts route finish gds views FORCE

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
picture: $(LAYOUT_DIR)/place.png
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
finish: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.png
gds: $(LAYOUT_DIR)/final.gds

# a stage is redone only when the content of its inputs or settings changes
$(LAYOUT_DIR)/%.sum: FORCE
	@mkdir -p $(LAYOUT_DIR)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@$(foreach setting,$(LAYOUT_SETTINGS) $($(shell echo $* | tr a-z A-Z)_SETTINGS),echo '$(setting)=$($(setting))' >> $@.new;)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/place.sum: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/cts.sum: $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/route.sum: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/finish.sum: $(LAYOUT_DIR)/route.odb

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sum
	LAYOUT_INPUT=$(NETLIST) $(PNR) $(FLOW_DIR)floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/floorplan.log; rm -f $@; exit 1; }
	grep -E '^(outline|macros|scan):' $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.sum
	LAYOUT_INPUT=$(LAYOUT_DIR)/floorplan.odb $(PNR) $(FLOW_DIR)place.tcl > $(LAYOUT_DIR)/place.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/place.log; rm -f $@; exit 1; }
	grep -E '^(scan:|worst slack|tns)' $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/3_scan.def $(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/6_place.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/6_place.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

check-floorplan: $(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/3_scan.def $(LAYOUT_DIR)/scan_chains.txt
	$(CHECK_FLOORPLAN) --placed $(LAYOUT_DIR)/6_place.def

# the same check on a copy with one north-row macro turned upright must fail on that macro, and
# where the outline is given, the check against one row more must fail on the outline
check-floorplan-bad: $(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/3_scan.def $(LAYOUT_DIR)/scan_chains.txt
	mkdir -p $(LAYOUT_DIR)/cases
	sed -E -f tests/cases/rotated_macro.sed $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/cases/rotated_macro.def
	! cmp -s $(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/cases/rotated_macro.def
	$(CHECK_FLOORPLAN) --placed $(LAYOUT_DIR)/cases/rotated_macro.def > $(LAYOUT_DIR)/cases/rotated_macro.txt \
	  && status=0 || status=$$?; test $$status -eq 1
	grep -x 'FAIL orientation u_gain_ram0: N, the north row takes FS or S' $(LAYOUT_DIR)/cases/rotated_macro.txt
	$(if $(CORE_ROWS),$(CHECK_FLOORPLAN) --outline $$(($(CORE_ROWS) + 1)) $(CORE_SITES) --placed $(LAYOUT_DIR)/6_place.def \
	  > $(LAYOUT_DIR)/cases/outline.txt && status=0 || status=$$?; test $$status -eq 1; \
	  grep -E '^FAIL outline: $(CORE_ROWS) rows of $(CORE_SITES) sites' $(LAYOUT_DIR)/cases/outline.txt)

# clock tree, routing and the final database
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sum
	LAYOUT_INPUT=$(LAYOUT_DIR)/place.odb LAYOUT_CORNERS="$(REPAIR_CORNERS)" $(PNR) $(FLOW_DIR)cts.tcl \
	  > $(LAYOUT_DIR)/cts.log 2>&1 || { tail -20 $(LAYOUT_DIR)/cts.log; rm -f $@; exit 1; }
	grep -E '^(clock|cts):|CTS-0901' $(LAYOUT_DIR)/cts.log

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sum
	LAYOUT_INPUT=$(LAYOUT_DIR)/cts.odb LAYOUT_CORNERS="$(REPAIR_CORNERS)" $(PNR) $(FLOW_DIR)route.tcl \
	  > $(LAYOUT_DIR)/route.log 2>&1 || { tail -20 $(LAYOUT_DIR)/route.log; rm -f $@; exit 1; }
	grep -E '^route:' $(LAYOUT_DIR)/route.log

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/finish.sum
	LAYOUT_INPUT=$(LAYOUT_DIR)/route.odb LAYOUT_CORNERS="$(REPAIR_CORNERS)" $(PNR) $(FLOW_DIR)finish.tcl \
	  > $(LAYOUT_DIR)/finish.log 2>&1 || { tail -20 $(LAYOUT_DIR)/finish.log; rm -f $@; exit 1; }
	grep -E '^finish:' $(LAYOUT_DIR)/finish.log

$(LAYOUT_DIR)/7_cts.def: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/8_route.def: $(LAYOUT_DIR)/route.odb
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final.sdc: $(LAYOUT_DIR)/final.odb

# routed picture: the signal wires on M2 to M7
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/final_picture.log; exit 1; }

# GDS: the kit ships no layout of the SRAMs, which stay black boxes
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) \
	  --cells $(GDS_CELLS) --def $< --top $(DESIGN_NAME) --allow-empty 'fakeram.*' --out $(LAYOUT_DIR)/final.partial.gds \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	mv -f $(LAYOUT_DIR)/final.partial.gds $@
	grep -E '^gds:' $(LAYOUT_DIR)/gds.log

# hand-off views; each Liberty corner in a session of its own, from constraints without the
# driving cell, which would count into every arc of the model
VIEWS_DIR := build/views
VIEW_CORNERS := slow typical fast
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

views: $(VIEWS)

$(VIEWS_DIR)/model.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@
	! cmp -s $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/model.sdc $(FLOW_DIR)views.tcl
	LAYOUT_INPUT=$(LAYOUT_DIR)/final.odb LAYOUT_CORNERS=$* FUNC_SDC=$(VIEWS_DIR)/model.sdc \
	  VIEWS_SPEF=$(LAYOUT_DIR)/final.spef VIEWS_DIR=$(VIEWS_DIR) $(PNR) $(FLOW_DIR)views.tcl \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).%: $(LAYOUT_DIR)/final.%
	mkdir -p $(VIEWS_DIR)
	cp $< $@
include $(FLOW_DIR)eco.mk
