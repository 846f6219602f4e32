FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include tools/tools.mk

export DESIGN_NAME ?= quire_irc
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LAYOUT_DIR ?= build/layout
export NETLIST ?= $(SYNTH_NETLIST)
export FUNC_SDC ?= constraints/func.sdc
export NUM_THREADS ?= $(THREADS)

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 2.16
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

# placement
export PLACE_DENSITY = 0.60

LAYOUT_SETTINGS := DESIGN_NAME CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_HALO MACRO_CHANNEL MACRO_STACK_ROWS \
  APB_WINDOW TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_MAX_LENGTH PLACE_DENSITY \
  NUM_THREADS PNR

FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) \
  $(addprefix $(FLOW_DIR),setup.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(FUNC_SDC) \
  $(addprefix $(FLOW_DIR),setup.tcl place.tcl scan_stitch.tcl)

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x28 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --scan $(LAYOUT_DIR)/3_scan.def \
  --chains $(LAYOUT_DIR)/scan_chains.txt --settings $(FLOW_DIR)layout.mk --lef $(LAYOUT_LEFS)

# what the top-level CI and early sign-off run on
EARLY_INPUT := $(LAYOUT_DIR)/6_place.def
CI_NETLIST := $(LAYOUT_DIR)/6_place.v
CI_LAYOUT_TARGETS := place check-floorplan check-floorplan-bad

.PHONY: floorplan place picture check-floorplan check-floorplan-bad FORCE

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
picture: $(LAYOUT_DIR)/place.png

# a stage is redone only when the content of its inputs or settings changes
$(LAYOUT_DIR)/%.sum: FORCE
	@mkdir -p $(LAYOUT_DIR)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@$(foreach setting,$(LAYOUT_SETTINGS),echo '$(setting)=$($(setting))' >> $@.new;)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/place.sum: $(LAYOUT_DIR)/floorplan.odb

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

# the same check on a copy with one north-row macro turned upright must fail on that macro
check-floorplan-bad: $(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/3_scan.def $(LAYOUT_DIR)/scan_chains.txt
	mkdir -p $(LAYOUT_DIR)/cases
	sed -E -f tests/cases/rotated_macro.sed $(LAYOUT_DIR)/6_place.def > $(LAYOUT_DIR)/cases/rotated_macro.def
	! cmp -s $(LAYOUT_DIR)/6_place.def $(LAYOUT_DIR)/cases/rotated_macro.def
	$(CHECK_FLOORPLAN) --placed $(LAYOUT_DIR)/cases/rotated_macro.def > $(LAYOUT_DIR)/cases/rotated_macro.txt \
	  && status=0 || status=$$?; test $$status -eq 1
	grep -x 'FAIL orientation u_gain_ram0: N, the north row takes FS or S' $(LAYOUT_DIR)/cases/rotated_macro.txt
