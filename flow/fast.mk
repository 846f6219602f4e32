# 1.2 GHz grade: the ECO revision's sources implemented anew at an 833 ps pixel clock, in the
# outline and with the pins of release 1.0, which layout.mk fixes, each stage in folders of its own
FAST_CONFIG := signoff/quire_irc_fast.toml
FAST_LAYOUT_DIR := build/layout_fast
FAST_SETTINGS := VARIANT=fast FUNC_SDC=constraints/func_fast.sdc SYNTH_NETLIST=build/fast/synth/$(DESIGN_NAME).v \
  NETLIST=build/fast/synth/$(DESIGN_NAME).v \
  SHIFT_SDC=constraints/shift_fast.sdc LAYOUT_DIR=$(FAST_LAYOUT_DIR) VIEWS_DIR=build/views_fast SIGNOFF_CONFIG=$(FAST_CONFIG) EARLY_DIR=build/signoff_early_fast \
  DITHER_PADDING=0

.PHONY: fast fast-place fast-early pin-list

fast: eco-source
	$(MAKE) $(FAST_SETTINGS) synth finish gds views

fast-place: eco-source
	$(MAKE) $(FAST_SETTINGS) synth place check-floorplan check-floorplan-bad

fast-early: fast-place
	$(MAKE) $(FAST_SETTINGS) early

# release 1.0's signal pins, from its floorplan, for the grade; the supply pins come with the grid, and the listed file is committed
PIN_LIST := flow/pins_release_1_0.tcl

pin-list: build/layout/floorplan.odb scripts/write_pins.tcl
	PINS_LAYOUT=$< PINS_FILE=build/layout/pins.tcl $(PNR) scripts/write_pins.tcl > build/layout/pins.log 2>&1 \
	  || { tail -20 build/layout/pins.log; exit 1; }
	{ echo '# pins of release 1.0, written from its floorplan by make pin-list (scripts/write_pins.tcl); do not edit'; \
	  sed -E -e '/^#/d' -e '/-pin_name (VDD|VSS) /d' -e 's/-pin_name ([^ ]+)/-pin_name {\1}/' build/layout/pins.tcl; } > $(PIN_LIST)
