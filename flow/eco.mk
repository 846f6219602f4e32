ECO_STAGE_DIR := build/eco
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_LAYOUT_DIR ?= build/layout_eco
ECO_BASE := $(LAYOUT_DIR)/final.odb

include tools/eco_netlist.mk

.PHONY: eco

eco: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.png $(ECO_LAYOUT_DIR)/final.gds

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied

# a stage is redone only when the content of its inputs or settings changes
define eco_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@$(foreach setting,$(LAYOUT_SETTINGS) $(2),echo '$(setting)=$($(setting))' >> $@.new;)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ECO_INPUTS := $(ECO_BASE) $(LAYOUT_DIR)/scan_chains.txt $(ECO_REGISTERS) $(FUNC_SDC) $(SHIFT_SDC) \
  $(addprefix $(FLOW_DIR),setup.tcl modes.tcl eco.tcl)
ECO_FINISH_INPUTS := $(ECO_LAYOUT_DIR)/route.odb $(FUNC_SDC) $(SHIFT_SDC) $(addprefix $(FLOW_DIR),setup.tcl modes.tcl finish.tcl)

$(ECO_LAYOUT_DIR)/eco.sum: $(ECO_BASE) $(LAYOUT_DIR)/scan_chains.txt $(ECO_REGISTERS) FORCE
	$(call eco_stamp,$(ECO_INPUTS),$(ROUTE_SETTINGS))

$(ECO_LAYOUT_DIR)/finish.sum: $(ECO_LAYOUT_DIR)/route.odb FORCE
	$(call eco_stamp,$(ECO_FINISH_INPUTS),$(FINISH_SETTINGS))

# the change on the routed base; the base's final stage then writes the views from its route.odb
$(ECO_LAYOUT_DIR)/route.odb: $(ECO_LAYOUT_DIR)/eco.sum
	LAYOUT_INPUT=$(ECO_BASE) LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_CORNERS="$(REPAIR_CORNERS)" ECO_REGISTERS=$(ECO_REGISTERS) \
	  $(PNR) $(FLOW_DIR)eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; rm -f $@; exit 1; }
	grep -E '^eco:' $(ECO_LAYOUT_DIR)/eco.log

$(ECO_LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/8_route.def: $(ECO_LAYOUT_DIR)/route.odb

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/finish.sum
	LAYOUT_INPUT=$(ECO_LAYOUT_DIR)/route.odb LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_CORNERS="$(REPAIR_CORNERS)" \
	  $(PNR) $(FLOW_DIR)finish.tcl > $(ECO_LAYOUT_DIR)/finish.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/finish.log; rm -f $@; exit 1; }
	grep -E '^finish:' $(ECO_LAYOUT_DIR)/finish.log

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.spef $(ECO_LAYOUT_DIR)/final.sdc: $(ECO_LAYOUT_DIR)/final.odb

$(ECO_LAYOUT_DIR)/final.png: $(ECO_LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(ECO_LAYOUT_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/final_picture.log; exit 1; }

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) \
	  --cells $(GDS_CELLS) --def $< --top $(DESIGN_NAME) --allow-empty 'fakeram.*' --out $(ECO_LAYOUT_DIR)/final.partial.gds \
	  > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	mv -f $(ECO_LAYOUT_DIR)/final.partial.gds $@
	grep -E '^gds:' $(ECO_LAYOUT_DIR)/gds.log

# hand-off views of the ECO revision, each Liberty corner in a session of its own as for the base
ECO_VIEWS_DIR := build/views_eco
ECO_VIEWS := $(addprefix $(ECO_VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v .spef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

.PHONY: eco-views

eco-views: $(ECO_VIEWS)

$(ECO_VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.spef $(VIEWS_DIR)/model.sdc $(FLOW_DIR)views.tcl
	mkdir -p $(ECO_VIEWS_DIR)
	LAYOUT_INPUT=$(ECO_LAYOUT_DIR)/final.odb LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_CORNERS=$* FUNC_SDC=$(VIEWS_DIR)/model.sdc \
	  VIEWS_SPEF=$(ECO_LAYOUT_DIR)/final.spef VIEWS_DIR=$(ECO_VIEWS_DIR) $(PNR) $(FLOW_DIR)views.tcl \
	  > $(ECO_VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(ECO_VIEWS_DIR)/views_$*.log; rm -f $@; exit 1; }

$(ECO_VIEWS_DIR)/$(DESIGN_NAME).lef: $(ECO_VIEWS_DIR)/$(DESIGN_NAME)_slow.lib

$(ECO_VIEWS_DIR)/$(DESIGN_NAME).%: $(ECO_LAYOUT_DIR)/final.%
	mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@
