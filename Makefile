SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

export DESIGN_NAME := quire_irc
export VARIANT ?= base
export DESIGN_JSON := designs/$(VARIANT).json
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc
export SYNTH_NETLIST := build/synth/$(DESIGN_NAME).v
export SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

# sources as the design description lists them
json_field = $(shell python3 -c 'import functools, json, sys; v = functools.reduce(lambda v, k: v[k], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1))
RTL_FILES := $(call json_field,files)
BENCH_TOP := $(call json_field,bench top)
BENCH_FILES := $(call json_field,bench files)
ECO_SOURCE := build/eco/src
SIM_FILES := $(RTL_FILES) sim/irc_ram_model.v sim/fakeram7_64x28.v sim/fakeram_256x64.v sim/fakeram_256x128.v

.PHONY: FORCE synth equiv early bench sim ci ci-layout signoff fast-signoff eco-source eco-bench fast-bench-source fast-bench
FORCE:

include tools/tools.mk
-include tools/eco_proof.mk

# the sign-off command's own parallel jobs (simulations, mutants); the layout keeps THREADS,
# so that its results repeat
SIGNOFF_JOBS ?= 12
SIGNOFF_RUN := signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
-include flow/layout.mk
-include flow/fast.mk
-include flow/compact.mk
-include signoff/own_checks.mk

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/pass

# constraints and taps before routing; the layout points these at its placed DEF and netlist
EARLY_INPUT ?= $(SYNTH_NETLIST)
CI_NETLIST ?= $(SYNTH_NETLIST)
CI_LAYOUT_TARGETS ?=
EARLY_DIR ?= build/signoff_early

early: $(EARLY_INPUT)
	$(SIGNOFF_RUN) --early $(EARLY_INPUT) --out $(EARLY_DIR)

# function checks of every landing; coverage and mutants count from RTL freeze on
bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# ECO revision: the base sources with the patches of eco/ applied to a copy, exactly, without
# offset or fuzz, so that the base files stay as they are
ECO_CONFIG := signoff/quire_irc_eco.toml
ECO_PATCHES := eco/spec.patch eco/rtl.patch eco/bench.patch
ECO_BASE_SOURCES = $(sort $(wildcard rtl/*.sv sim/*.v tb/*.sv doc/*.rst))

eco-source: $(ECO_SOURCE)/applied

build/eco/source.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_BASE_SOURCES),$(ECO_SOURCE))

$(ECO_SOURCE)/applied: build/eco/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl sim tb doc $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch > build/eco/patch.log 2>&1 \
	    || { cat build/eco/patch.log; exit 1; }; \
	  ! grep -qiE 'offset|fuzz|reject' build/eco/patch.log || { cat build/eco/patch.log; exit 1; }; \
	done
	touch $@

ECO_BENCH_JOBS ?= 4

# the 1.2 GHz grade's testbench: the ECO revision's, with tests/fast_bench_scaled.patch applied to a
# copy, exactly, without offset or fuzz. The patch counts the testbench's planning windows in pixel
# periods, so that its runs keep their sequence at 0.833 ns; at 1.0 ns it changes nothing. The
# grade's design description reads this copy and the ECO revision's model
FAST_BENCH_PATCH := tests/fast_bench_scaled.patch
FAST_BENCH_DIR := build/fast/bench

fast-bench-source: $(FAST_BENCH_DIR)/applied

build/fast/bench.sha: FORCE
	$(call content_stamp,$(FAST_BENCH_PATCH) $(ECO_PATCHES) $(ECO_BASE_SOURCES),$(FAST_BENCH_DIR))

$(FAST_BENCH_DIR)/applied: build/fast/bench.sha $(ECO_SOURCE)/applied
	rm -rf $(FAST_BENCH_DIR)
	mkdir -p $(FAST_BENCH_DIR)/tb
	cp $(ECO_SOURCE)/tb/quire_irc_tb.sv $(FAST_BENCH_DIR)/tb/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FAST_BENCH_DIR) < $(FAST_BENCH_PATCH) \
	  > build/fast/bench_patch.log 2>&1 || { cat build/fast/bench_patch.log; exit 1; }
	! grep -qiE 'offset|fuzz|reject' build/fast/bench_patch.log || { cat build/fast/bench_patch.log; exit 1; }
	touch $@

FAST_BENCH_JOBS ?= 4

fast-bench: eco-source fast-bench-source
	signoff run $(FAST_CONFIG) -j $(FAST_BENCH_JOBS) --only lock,design,bench --out build/signoff_fast_bench

eco-bench: eco-source
	signoff run $(ECO_CONFIG) -j $(ECO_BENCH_JOBS) --only lock,design,bench --out build/signoff_eco_bench

# whole sign-off from this checkout: the base to GDS and views, the ECO as a stage on the routed
# base, both revisions' sign-off runs side by side on the machine's cores, then the own checks of
# each layout and the ECO proofs. A release (SIGNOFF_FLAGS=--release) compares the figures with
# runs/signoff.csv and cannot write it, so the record comes from an earlier run with --record
SIGNOFF_DIR ?= build/signoff_full
ECO_SIGNOFF_DIR ?= build/signoff_eco
SIGNOFF_FLAGS ?= --record
BASE_SIGNOFF_JOBS ?= 7
ECO_SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) synth
	$(MAKE) finish gds views
	$(MAKE) eco eco-views eco-equiv
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v EQUIV_NAME=base_final
	mkdir -p $(SIGNOFF_DIR) $(ECO_SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(BASE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) > $(SIGNOFF_DIR).log 2>&1 \
	  && echo 0 > $(SIGNOFF_DIR).rc || echo $$? > $(SIGNOFF_DIR).rc & \
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) > $(ECO_SIGNOFF_DIR).log 2>&1 \
	  && echo 0 > $(ECO_SIGNOFF_DIR).rc || echo $$? > $(ECO_SIGNOFF_DIR).rc & \
	wait
	cat $(SIGNOFF_DIR).log $(ECO_SIGNOFF_DIR).log
	$(MAKE) own-checks
	$(MAKE) own-checks-bad
	$(MAKE) own-checks VARIANT=eco LAYOUT_DIR=$(ECO_LAYOUT_DIR) OWN_DIR=build/own_checks_eco SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)
	$(MAKE) eco-proof eco-proof-bad eco-equiv-bad
	test "$$(cat $(SIGNOFF_DIR).rc)" = 0
	test "$$(cat $(ECO_SIGNOFF_DIR).rc)" = 0

# the 1.2 GHz grade from this checkout: the base layout first, in release 1.0's outline and pins, which the
# grade keeps, then the grade to GDS and views, the proof of its routed netlist, its sign-off run on
# every core, and its own checks with their bad cases
FAST_SIGNOFF_DIR ?= build/signoff_fast
FAST_SIGNOFF_JOBS ?= 15
FAST_OWN_DIR := build/own_checks_fast

fast-signoff:
	$(MAKE) synth
	$(MAKE) finish
	$(MAKE) fast fast-bench-source
	$(MAKE) $(FAST_SETTINGS) equiv EQUIV_NETLIST=$(FAST_LAYOUT_DIR)/final.v EQUIV_NAME=fast_final
	mkdir -p $(FAST_SIGNOFF_DIR)
	status=0; signoff run $(FAST_CONFIG) -j $(FAST_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(FAST_SIGNOFF_DIR) \
	  > $(FAST_SIGNOFF_DIR).log 2>&1 || status=$$?; echo $$status > $(FAST_SIGNOFF_DIR).rc
	cat $(FAST_SIGNOFF_DIR).log
	$(MAKE) $(FAST_SETTINGS) OWN_DIR=$(FAST_OWN_DIR) own-checks
	$(MAKE) $(FAST_SETTINGS) OWN_DIR=$(FAST_OWN_DIR) own-checks-bad
	$(MAKE) $(FAST_SETTINGS) equiv-bad EQUIV_NETLIST=$(FAST_LAYOUT_DIR)/final.v EQUIV_NAME=fast_final
	test "$$(cat $(FAST_SIGNOFF_DIR).rc)" = 0

# the function checks run beside the models' bench, synthesis, placement and the proof of both
# grades; the mutants are the longest branch, so the layout branches run at lower priority and
# take the cores that the simulations leave. The machine's load and steal time are printed at
# both ends, since a slow run is otherwise hard to explain
CI_BENCH_LOG := build/ci_bench.log
CI_FAST_LOG := build/ci_fast.log
CI_COMPACT_LOG := build/ci_compact.log
CI_BENCH_JOBS ?= 15
ci_machine = echo "ci: $(1): $$(nproc) cores, load $$(cut -d' ' -f1-3 /proc/loadavg), $$(head -1 /proc/stat)"

ci:
	mkdir -p build
	$(call ci_machine,start)
	$(MAKE) eco-source
	$(MAKE) bench SIGNOFF_JOBS=$(CI_BENCH_JOBS) > $(CI_BENCH_LOG) 2>&1 & bench=$$!; \
	  nice -n 10 $(MAKE) fast-early fast-bench > $(CI_FAST_LOG) 2>&1 & fast=$$!; \
	  nice -n 15 $(MAKE) compact-early compact-lock > $(CI_COMPACT_LOG) 2>&1 & compact=$$!; \
	  layout=0; nice -n 10 $(MAKE) ci-layout || layout=$$?; \
	  grade=0; wait $$fast || grade=$$?; \
	  derivative=0; wait $$compact || derivative=$$?; \
	  function=0; wait $$bench || function=$$?; \
	  cat $(CI_FAST_LOG) $(CI_COMPACT_LOG) $(CI_BENCH_LOG); \
	  $(call ci_machine,end); \
	  echo "ci: function checks exit $$function, layout checks exit $$layout, 1.2 GHz grade exit $$grade, compact derivative exit $$derivative"; \
	  test $$function -eq 0 -a $$layout -eq 0 -a $$grade -eq 0 -a $$derivative -eq 0

ci-layout:
	$(MAKE) eco-bench
	$(MAKE) memory-models memory-models-bad
	$(MAKE) synth
	$(if $(CI_LAYOUT_TARGETS),$(MAKE) $(CI_LAYOUT_TARGETS))
	$(MAKE) equiv EQUIV_NETLIST=$(CI_NETLIST) EQUIV_NAME=ci
	$(MAKE) early
