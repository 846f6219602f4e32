ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

THREADS := 4

SYNTH_TOOL := gatesyn
PNR := laypnr -threads $(THREADS) -exit -no_splash

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; the bound is the
# layout's CTS_MAX_SKEW
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

DESIGN_NAME ?= quire_irc
SYNTH_NETLIST ?= build/synth/$(DESIGN_NAME).v
FUNC_SDC ?= constraints/func.sdc

# a stage's stamp holds the hash of its inputs and is rewritten only when that changes,
# so stages follow content, not file dates; each make writes its own temporary file, because
# CI's lanes stamp the ECO sources at the same time
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; laypnr -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version)

# synthesis
SYNTH_DIR := $(dir $(SYNTH_NETLIST))
SYNTH_STAGES := $(SYNTH_DIR)stages

$(SYNTH_DIR)inputs.sha: FORCE
	$(call content_stamp,tools/synth.tcl $(FUNC_SDC) $(RTL_FILES),$(SYNTH_TOOL) $(TOOL_VERSIONS) $(THREADS) $(SYNTH_DIR))

$(SYNTH_NETLIST): $(SYNTH_DIR)inputs.sha
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_TOOL) tools/synth.tcl -top $(DESIGN_NAME) -out $(SYNTH_DIR) -sdc $(FUNC_SDC) \
	  -threads $(THREADS) -stages $(SYNTH_STAGES) $(RTL_FILES) > $(SYNTH_DIR)synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)synth.log || true
	cat $(SYNTH_DIR)$(DESIGN_NAME).cells.rpt

# sizing runs at another CURVE_POINTS, from a copy of the package: make synth-points-65
synth-points-%: FORCE
	mkdir -p build/synth_points/$*
	sed -E 's/(localparam int CURVE_POINTS = )[0-9]+;/\1$*;/' rtl/irc_pkg.sv > build/synth_points/$*/irc_pkg.sv
	grep -q 'CURVE_POINTS = $*;' build/synth_points/$*/irc_pkg.sv
	$(SYNTH_TOOL) tools/synth.tcl -top $(DESIGN_NAME) -out build/synth_points/$*/ -sdc $(FUNC_SDC) \
	  -threads $(THREADS) build/synth_points/$*/irc_pkg.sv $(filter-out rtl/irc_pkg.sv,$(RTL_FILES)) \
	  > build/synth_points/$*/synth.log 2>&1 || { tail -40 build/synth_points/$*/synth.log; exit 1; }
	grep -E 'FLOW-040' build/synth_points/$*/synth.log
	cat build/synth_points/$*/$(DESIGN_NAME).cells.rpt

# equivalence of a netlist with the RTL: make equiv EQUIV_NETLIST=... EQUIV_NAME=...
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= synth
EQUIV_DIR := build/equiv/$(EQUIV_NAME)

$(EQUIV_DIR)/inputs.sha: FORCE | $(EQUIV_NETLIST)
	$(call content_stamp,tools/equiv.sh tools/equiv.yaml tools/strip_ports.py $(EQUIV_NETLIST) $(RTL_FILES),$(TOOL_VERSIONS) $(THREADS) $(EQUIV_DIR))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	THREADS=$(THREADS) SYNTH_STAGES=$(SYNTH_STAGES) DESIGN_NAME=$(DESIGN_NAME) \
	  bash tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(RTL_FILES)
	touch $@

# the same proof on a copy of the netlist whose vout_de port buffer is an inverter must find the
# difference, and nothing else counts
EQUIV_BAD_DIR := build/equiv/$(EQUIV_NAME)_bad

equiv-bad: FORCE | $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_BAD_DIR)/input
	sed -E -z -f tests/cases/invert_vout_de.sed $(EQUIV_NETLIST) > $(EQUIV_BAD_DIR)/input/$(DESIGN_NAME).v
	test "$$(diff $(EQUIV_NETLIST) $(EQUIV_BAD_DIR)/input/$(DESIGN_NAME).v | grep -c '^>')" -eq 1
	status=0; THREADS=$(THREADS) SYNTH_STAGES=$(SYNTH_STAGES) DESIGN_NAME=$(DESIGN_NAME) \
	  bash tools/equiv.sh $(EQUIV_BAD_DIR)/input/$(DESIGN_NAME).v $(EQUIV_BAD_DIR)/job $(RTL_FILES) \
	  > $(EQUIV_BAD_DIR)/equiv.log 2>&1 || status=$$?; \
	  tail -3 $(EQUIV_BAD_DIR)/equiv.log; test $$status -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_BAD_DIR)/job/equiv.log

# simulator, for a bench run by hand: make sim TEST=workload SEED=1
TEST ?= workload
SEED ?= 1
SIM_DIR := build/sim
SIM_CELLS := -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim: FORCE
	mkdir -p $(SIM_DIR)
	$(SIM_TOOL) sim --threads $(THREADS) --top $(BENCH_TOP) --seed $(SEED) \
	  $(SIM_CELLS) $(SIM_FILES) $(BENCH_FILES) +test=$(TEST) +seed=$(SEED) 2>&1 | tee $(SIM_DIR)/$(TEST).log
	tail -1 $(SIM_DIR)/$(TEST).log | grep -qx 'BENCH PASS'

# memory models against their bench, and against a model that ORs its writes
MEMORY_MODEL_DIR := build/memory_models
MEMORY_MODELS := sim/irc_ram_model.v sim/fakeram7_64x28.v sim/fakeram_256x64.v sim/fakeram_256x128.v

memory-models: FORCE
	mkdir -p $(MEMORY_MODEL_DIR)
	$(SIM_TOOL) sim --threads $(THREADS) --top sram_models_tb --seed 1 $(MEMORY_MODELS) tests/sram_models_tb.sv \
	  > $(MEMORY_MODEL_DIR)/models.log 2>&1 || { tail -20 $(MEMORY_MODEL_DIR)/models.log; exit 1; }
	grep -E '^sram models: ' $(MEMORY_MODEL_DIR)/models.log
	grep -qx 'PASS' $(MEMORY_MODEL_DIR)/models.log

memory-models-bad: FORCE
	mkdir -p $(MEMORY_MODEL_DIR)
	sed -f tests/cases/ram_model_or_write.sed sim/irc_ram_model.v > $(MEMORY_MODEL_DIR)/or_write.v
	! cmp -s sim/irc_ram_model.v $(MEMORY_MODEL_DIR)/or_write.v
	$(SIM_TOOL) sim --threads $(THREADS) --top sram_models_tb --seed 1 \
	  $(patsubst sim/irc_ram_model.v,$(MEMORY_MODEL_DIR)/or_write.v,$(MEMORY_MODELS)) tests/sram_models_tb.sv \
	  > $(MEMORY_MODEL_DIR)/or_write.log 2>&1 || true
	grep -E '^sram models: [0-9]+ reads checked, [1-9][0-9]* wrong' $(MEMORY_MODEL_DIR)/or_write.log
	grep -qx 'FAIL' $(MEMORY_MODEL_DIR)/or_write.log

endif

# project's own scan shift and reset checks: the simulator in four states without
# specify paths; the scripts append the bench's top module and the sources
OWN_SIM_RUN := $(SIM_TOOL) sim --threads $(THREADS) --seed 1 -nospecify --top
