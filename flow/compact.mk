# compact derivative: the ECO revision's sources at the 1.0 GHz targets of release 1.0, laid out
# anew in an outline 20 % smaller (the compact derivative's plan), each stage in folders of its own
COMPACT_CONFIG := signoff/quire_irc_compact.toml
COMPACT_LAYOUT_DIR := build/layout_compact
COMPACT_SETTINGS := VARIANT=eco SYNTH_NETLIST=build/compact/synth/$(DESIGN_NAME).v NETLIST=build/compact/synth/$(DESIGN_NAME).v \
  LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) VIEWS_DIR=build/views_compact SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  EARLY_DIR=build/signoff_early_compact CORE_UTILIZATION=66.5 CORE_ROWS=480 CORE_SITES=3643 \
  MACRO_PLACEMENT_TCL=flow/macros_compact.tcl MACRO_COLUMN_GAPS='16.2 18.1 6.1 6.1' FLOORPLAN_PLAN=compact \
  PIN_PLACEMENT=flow/pins_compact.tcl PIN_ORDER=flow/pins_release_1_0.tcl

.PHONY: compact compact-place compact-early compact-lock compact-floorplan-bad

compact: eco-source
	$(MAKE) $(COMPACT_SETTINGS) synth finish gds views

compact-place: eco-source
	$(MAKE) $(COMPACT_SETTINGS) synth place check-floorplan check-floorplan-bad compact-floorplan-bad

# the derivative's own rules, each on a bad input that must fail it: the die of the 484-row
# outline breaks the aspect, release 1.0's utilization target is not this outline's, a zone
# memory between the heat pairs turned to face east breaks its orientation, and the gain pair
# moved 3 um west brings its halos onto the history pair's
COMPACT_CASES := $(COMPACT_LAYOUT_DIR)/cases

compact-floorplan-bad: $(LAYOUT_DIR)/6_place.def
	mkdir -p $(COMPACT_CASES)
	sed -E -f tests/cases/compact_die_484_rows.sed $< > $(COMPACT_CASES)/die_484_rows.def
	! cmp -s $< $(COMPACT_CASES)/die_484_rows.def
	$(CHECK_FLOORPLAN) --placed $(COMPACT_CASES)/die_484_rows.def > $(COMPACT_CASES)/die_484_rows.txt \
	  && status=0 || status=$$?; test $$status -eq 1
	grep -x 'FAIL aspect: die 199.422 x 135.000 um, 1.4772 against 1.5 +- 1 %' $(COMPACT_CASES)/die_484_rows.txt
	$(CHECK_FLOORPLAN) --set CORE_UTILIZATION=53 --placed $< > $(COMPACT_CASES)/utilization_53.txt \
	  && status=0 || status=$$?; test $$status -eq 1
	grep -E '^FAIL utilization: 66\.[0-9]+ % = .*, target 53 % \+- 1$$' $(COMPACT_CASES)/utilization_53.txt
	sed -E -f tests/cases/window_ram_pins_east.sed $< > $(COMPACT_CASES)/window_ram_pins_east.def
	! cmp -s $< $(COMPACT_CASES)/window_ram_pins_east.def
	$(CHECK_FLOORPLAN) --placed $(COMPACT_CASES)/window_ram_pins_east.def > $(COMPACT_CASES)/window_ram_pins_east.txt \
	  && status=0 || status=$$?; test $$status -eq 1
	grep -x 'FAIL orientation u_window_ram1: FN, the middle row takes N' \
	  $(COMPACT_CASES)/window_ram_pins_east.txt
	sed -E -f tests/cases/gain_pair_west.sed $< > $(COMPACT_CASES)/gain_pair_west.def
	test "$$(diff $< $(COMPACT_CASES)/gain_pair_west.def | grep -c '^>')" -eq 2
	$(CHECK_FLOORPLAN) --placed $(COMPACT_CASES)/gain_pair_west.def > $(COMPACT_CASES)/gain_pair_west.txt \
	  && status=0 || status=$$?; test $$status -eq 1
	grep -E '^FAIL halos apart: [0-9]+ pairs of memories not back to back, [0-9]+ with halos that meet, such as u_gain_ram0-u_history_ram1 \(3\.088 um in x, 3\.576 um in y\)$$' \
	  $(COMPACT_CASES)/gain_pair_west.txt

compact-early: compact-place
	$(MAKE) $(COMPACT_SETTINGS) equiv EQUIV_NETLIST=$(COMPACT_LAYOUT_DIR)/6_place.v EQUIV_NAME=ci_compact
	$(MAKE) $(COMPACT_SETTINGS) early

# the sign-off command's lock and design checks on the derivative's configuration; its bench is the
# ECO revision's, which the ECO lane runs
compact-lock: eco-source
	signoff run $(COMPACT_CONFIG) -j 2 --only lock,design --out build/signoff_compact_lock

# the derivative from this checkout: the base layout first, in release 1.0's pin order, which the
# derivative keeps, then the derivative to GDS and views, the proof of its routed netlist, its
# sign-off run on every core, its floorplan and scan rules and its own checks, each with its bad
# cases
COMPACT_SIGNOFF_DIR ?= build/signoff_compact
COMPACT_SIGNOFF_JOBS ?= 15
COMPACT_OWN_DIR := build/own_checks_compact

.PHONY: compact-signoff compact-own

compact-signoff:
	$(MAKE) synth
	$(MAKE) finish
	$(MAKE) compact
	$(MAKE) $(COMPACT_SETTINGS) equiv EQUIV_NETLIST=$(COMPACT_LAYOUT_DIR)/final.v EQUIV_NAME=compact_final
	mkdir -p $(COMPACT_SIGNOFF_DIR)
	status=0; signoff run $(COMPACT_CONFIG) -j $(COMPACT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_DIR) \
	  > $(COMPACT_SIGNOFF_DIR).log 2>&1 || status=$$?; echo $$status > $(COMPACT_SIGNOFF_DIR).rc
	cat $(COMPACT_SIGNOFF_DIR).log
	$(MAKE) compact-own
	test "$$(cat $(COMPACT_SIGNOFF_DIR).rc)" = 0

# own checks of the routed derivative, with their bad cases and the proof's
compact-own:
	$(MAKE) $(COMPACT_SETTINGS) check-floorplan check-floorplan-bad compact-floorplan-bad
	$(MAKE) $(COMPACT_SETTINGS) OWN_DIR=$(COMPACT_OWN_DIR) own-checks
	$(MAKE) $(COMPACT_SETTINGS) OWN_DIR=$(COMPACT_OWN_DIR) own-checks-bad
	$(MAKE) $(COMPACT_SETTINGS) equiv-bad EQUIV_NETLIST=$(COMPACT_LAYOUT_DIR)/final.v EQUIV_NAME=compact_final
