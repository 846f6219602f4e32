ECO_SYNTH_DIR := $(ECO_STAGE_DIR)/synth/
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)$(DESIGN_NAME).v
ECO_REGISTERS := $(ECO_SYNTH_DIR)$(DESIGN_NAME).registers.tsv
ECO_EQUIV_DIR := $(ECO_STAGE_DIR)/equiv
ECO_NETLIST := $(ECO_LAYOUT_DIR)/final.v

.PHONY: eco-synth eco-equiv eco-equiv-bad

eco-synth: $(ECO_SYNTH_NETLIST)
eco-equiv: $(ECO_EQUIV_DIR)/pass

# gatesyn on the changed RTL; the ECO layout takes its register names
$(ECO_SYNTH_DIR)inputs.sha: FORCE | $(ECO_SOURCE)/applied
	$(call content_stamp,tools/synth.tcl $(FUNC_SDC) $(ECO_RTL_FILES),$(SYNTH_TOOL) $(TOOL_VERSIONS) $(THREADS) $(ECO_SYNTH_DIR))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)inputs.sha
	rm -rf $(ECO_SYNTH_DIR)stages
	$(SYNTH_TOOL) tools/synth.tcl -top $(DESIGN_NAME) -out $(ECO_SYNTH_DIR) -sdc $(FUNC_SDC) \
	  -threads $(THREADS) -stages $(ECO_SYNTH_DIR)stages $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)synth.log 2>&1 \
	  || { tail -40 $(ECO_SYNTH_DIR)synth.log; exit 1; }
	grep -E 'FLOW-040' $(ECO_SYNTH_DIR)synth.log

$(ECO_REGISTERS): $(ECO_SYNTH_NETLIST)

# eqcheck of the ECO netlist against the changed RTL, scan_en held at 0 and the scan outputs
# taken off as for the base netlist
$(ECO_EQUIV_DIR)/inputs.sha: FORCE | $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call content_stamp,tools/equiv.sh tools/equiv.yaml tools/strip_ports.py $(ECO_NETLIST) $(ECO_RTL_FILES),$(TOOL_VERSIONS) $(THREADS) $(ECO_EQUIV_DIR))

$(ECO_EQUIV_DIR)/pass: $(ECO_EQUIV_DIR)/inputs.sha
	rm -f $@
	THREADS=$(THREADS) SYNTH_STAGES=$(ECO_SYNTH_DIR)stages DESIGN_NAME=$(DESIGN_NAME) \
	  bash tools/equiv.sh $(ECO_NETLIST) $(ECO_EQUIV_DIR) $(ECO_RTL_FILES)
	touch $@

# the same proof on a copy of the ECO netlist whose carry select of color 0 is an OR-AND gate
# in place of its AND-OR gate must find the difference, and nothing else counts
ECO_EQUIV_BAD_DIR := $(ECO_STAGE_DIR)/equiv_bad

eco-equiv-bad: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	mkdir -p $(ECO_EQUIV_BAD_DIR)/input
	sed -E 's/^( *)AO21x[0-9]+_ASAP7_75t_[A-Z]+ eco_carry1_0 /\1OA21x2_ASAP7_75t_L eco_carry1_0 /' $(ECO_NETLIST) \
	  > $(ECO_EQUIV_BAD_DIR)/input/$(DESIGN_NAME).v
	test "$$(diff $(ECO_NETLIST) $(ECO_EQUIV_BAD_DIR)/input/$(DESIGN_NAME).v | grep -c '^>')" -eq 1
	status=0; THREADS=$(THREADS) SYNTH_STAGES=$(ECO_SYNTH_DIR)stages DESIGN_NAME=$(DESIGN_NAME) \
	  bash tools/equiv.sh $(ECO_EQUIV_BAD_DIR)/input/$(DESIGN_NAME).v $(ECO_EQUIV_BAD_DIR)/job $(ECO_RTL_FILES) \
	  > $(ECO_EQUIV_BAD_DIR)/equiv.log 2>&1 || status=$$?; \
	  tail -3 $(ECO_EQUIV_BAD_DIR)/equiv.log; test $$status -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_EQUIV_BAD_DIR)/job/equiv.log
