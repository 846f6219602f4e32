include tools/tools.mk

LAYOUT_DIR ?= build/layout
OWN_DIR := build/own_checks
OWN_CASES := $(OWN_DIR)/cases
OWN_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
OWN_MEMORY_MODELS := sim/irc_ram_model.v sim/fakeram7_64x28.v sim/fakeram_256x64.v sim/fakeram_256x128.v

# limits of the Quire-IRC specification: insertion delay and skew in section Derived budgets,
# the SLVT share in section Floorplan and clocking, the chain count in section Scan and clock gating
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_INSERTION_CORNER := ss
CLOCK_SKEW_LIMIT_PS := 80
SLVT_LIMIT_PCT := 28
SCAN_MIN_CHAINS := 16

# the latest layout stage that has been written; these are expanded when a check runs, after the layout
OWN_DEF = $(firstword $(wildcard $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/7_cts.def) $(LAYOUT_DIR)/6_place.def)
OWN_SPEF = $(if $(filter %/final.def,$(OWN_DEF)),$(wildcard $(LAYOUT_DIR)/final.spef))
OWN_NETLIST = $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(LAYOUT_DIR)/6_place.v)
OWN_CHAINS = $(LAYOUT_DIR)/scan_chains.txt

.PHONY: own-checks clock-check scan-shift reset-x slvt-share own-checks-bad \
  bad-clock-no-tree bad-clock-parasitics bad-clock-slew bad-clock-skew bad-scan-shift bad-reset-x bad-slvt-share

own-checks:
	status=0; \
	for check in clock-check scan-shift reset-x slvt-share; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# clock tree: DEF, mode, constraints, parasitics
clock_report = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DEF=$(1) CLOCK_MODE=$(2) CLOCK_SDC=$(3) CLOCK_SPEF=$(4) \
  CLOCK_LIMITED=pix_clk CLOCK_REPORTED=pclk CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
  CLOCK_INSERTION_CORNER=$(CLOCK_INSERTION_CORNER) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
  timeout 1800 $(PNR) scripts/clock_report.tcl
CLOCK_LINES := ^(PASS|FAIL|clock|parasitics|func |shift )

clock-check:
	mkdir -p $(OWN_DIR)
	echo "clock check on $(OWN_DEF)"
	status=0; \
	for mode in func shift; do \
	  sdc=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ); \
	  $(call clock_report,$(OWN_DEF),$$mode,$$sdc,$(OWN_SPEF)) > $(OWN_DIR)/clock_$$mode.log 2>&1 || status=1; \
	  grep -E '$(CLOCK_LINES)' $(OWN_DIR)/clock_$$mode.log > $(OWN_DIR)/clock_$$mode.txt || true; \
	  cat $(OWN_DIR)/clock_$$mode.txt; \
	  grep -q '^clock report' $(OWN_DIR)/clock_$$mode.txt || { tail -20 $(OWN_DIR)/clock_$$mode.log; status=1; }; \
	done; \
	exit $$status

scan_shift = SIM_RUN="$(OWN_SIM_RUN)" python3 scripts/scan_shift_sim.py --netlist $(1) --chains $(2) \
  --cell-models $(OWN_CELL_MODELS) --memory-models $(OWN_MEMORY_MODELS) --bench scripts/scan_shift_tb.sv \
  --min-chains $(SCAN_MIN_CHAINS) --out $(3)

scan-shift:
	mkdir -p $(OWN_DIR)
	echo "scan shift on $(OWN_NETLIST) with $(OWN_CHAINS)"
	$(call scan_shift,$(OWN_NETLIST),$(OWN_CHAINS),$(OWN_DIR)/scan_shift) | tee $(OWN_DIR)/scan_shift.txt

# four-state reset run: name, then the design's sources, then --netlist for a netlist
reset_x = SIM_RUN="$(OWN_SIM_RUN)" python3 scripts/reset_x_check.py --name $(1) --bench scripts/reset_x_tb.sv \
  --design $(2) $(OWN_MEMORY_MODELS) --cell-models $(OWN_CELL_MODELS) --out $(OWN_DIR)/reset_x/$(1) $(3)

reset-x:
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/reset_x.txt
	status=0; \
	$(call reset_x,rtl,$(RTL_FILES)) | tee -a $(OWN_DIR)/reset_x.txt || status=1; \
	$(call reset_x,synthesis,$(SYNTH_NETLIST),--netlist) | tee -a $(OWN_DIR)/reset_x.txt || status=1; \
	$(call reset_x,layout,$(OWN_NETLIST),--netlist) | tee -a $(OWN_DIR)/reset_x.txt || status=1; \
	exit $$status

slvt-share:
	mkdir -p $(OWN_DIR)
	python3 scripts/slvt_share.py $(OWN_DEF) --limit-pct $(SLVT_LIMIT_PCT) | tee $(OWN_DIR)/slvt_share.txt

# each check on a bad input must fail (exit 1) and name the fault
expect_failure = status=0; $(1) > $(2) 2>&1 || status=$$?; \
  test $$status -eq 1 || { tail -20 $(2); echo "$(2): exit $$status where 1 was expected"; exit 1; }; \
  grep -E '$(3)' $(2)

own-checks-bad: bad-clock-no-tree bad-clock-parasitics bad-clock-slew bad-clock-skew bad-scan-shift bad-reset-x bad-slvt-share

# the placed layout, before the tree is built
bad-clock-no-tree:
	mkdir -p $(OWN_CASES)
	$(call expect_failure,$(call clock_report,$(LAYOUT_DIR)/6_place.def,func,$(FUNC_SDC),),$(OWN_CASES)/clock_no_tree.log,^FAIL clock tree pix_clk: )

# parasitics of one data net only
bad-clock-parasitics:
	mkdir -p $(OWN_CASES)
	$(call expect_failure,$(call clock_report,$(OWN_DEF),func,$(FUNC_SDC),tests/cases/clock_no_parasitics.spef),$(OWN_CASES)/clock_parasitics.log,^FAIL parasitics pix_clk: )

bad-clock-slew:
	mkdir -p $(OWN_CASES)
	$(call expect_failure,$(call clock_report,$(OWN_DEF),func,tests/cases/clock_slew_limit.sdc,$(OWN_SPEF)),$(OWN_CASES)/clock_slew.log,^FAIL clock slew pix_clk func ss: )

bad-clock-skew:
	mkdir -p $(OWN_CASES)
	$(call expect_failure,$(call clock_report,$(OWN_DEF),func,tests/cases/clock_gate_derate.sdc,$(OWN_SPEF)),$(OWN_CASES)/clock_skew.log,^FAIL skew pix_clk func ss: )

bad-scan-shift:
	mkdir -p $(OWN_CASES)
	sed -E -f tests/cases/scan_crossed_inputs.sed $(OWN_NETLIST) > $(OWN_CASES)/scan_crossed_inputs.v
	! cmp -s $(OWN_NETLIST) $(OWN_CASES)/scan_crossed_inputs.v
	$(call expect_failure,$(call scan_shift,$(OWN_CASES)/scan_crossed_inputs.v,$(OWN_CHAINS),$(OWN_CASES)/scan_shift),$(OWN_CASES)/scan_shift.log,^FAIL chain [0-9]+ scan_in\[3\] )

OUTPUT_SOURCE = $(filter %/irc_output.sv,$(RTL_FILES))

bad-reset-x:
	mkdir -p $(OWN_CASES)
	sed -E -f tests/cases/reset_x_pixels_outside_de.sed $(OUTPUT_SOURCE) > $(OWN_CASES)/irc_output.sv
	! cmp -s $(OUTPUT_SOURCE) $(OWN_CASES)/irc_output.sv
	$(call expect_failure,$(call reset_x,rtl_pixels_outside_de,$(patsubst $(OUTPUT_SOURCE),$(OWN_CASES)/irc_output.sv,$(RTL_FILES))),$(OWN_CASES)/reset_x.log,^FAIL rtl_pixels_outside_de vout_pix: )

bad-slvt-share:
	mkdir -p $(OWN_CASES)
	sed -E -f tests/cases/slvt_all_cells.sed $(OWN_DEF) > $(OWN_CASES)/slvt_all_cells.def
	! cmp -s $(OWN_DEF) $(OWN_CASES)/slvt_all_cells.def
	$(call expect_failure,python3 scripts/slvt_share.py $(OWN_CASES)/slvt_all_cells.def --limit-pct $(SLVT_LIMIT_PCT),$(OWN_CASES)/slvt_share.log,^FAIL slvt share: )
