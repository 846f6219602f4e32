# scaled testbench of the 1.2 GHz grade, beside the testbench's own runs at 0.833 ns, which stay
# listed as misses
FAST_BENCH_DIR := build/fast/bench_scaled
FAST_BENCH_PATCH := tests/fast_bench_scaled.patch
FAST_BENCH_FAULT := tests/cases/shadow_gate_no_reset.sed
FAST_BENCH_TB := $(FAST_BENCH_DIR)/tb/quire_irc_tb.sv
FAST_BENCH_TESTS := reset_handshake black_frames
FAST_BENCH_PERIODS := 0.833 1.0
FAST_BENCH_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fast.json)
FAST_BENCH_MODELS := sim/irc_ram_model.v sim/fakeram7_64x28.v sim/fakeram_256x64.v sim/fakeram_256x128.v
FAST_BENCH_SIM := $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --top quire_irc_tb --seed 1 $(SIM_CELLS)

.PHONY: fast-bench-scaled fast-bench-scaled-bad

# exactly, without offset or fuzz, as the ECO sources are made
$(FAST_BENCH_TB): $(ECO_SOURCE)/applied $(FAST_BENCH_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO_SOURCE)/tb/quire_irc_tb.sv $@
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(FAST_BENCH_DIR) < $(FAST_BENCH_PATCH) \
	  > $(FAST_BENCH_DIR)/patch.log 2>&1 || { cat $(FAST_BENCH_DIR)/patch.log; exit 1; }
	! grep -qiE 'offset|fuzz|reject' $(FAST_BENCH_DIR)/patch.log || { cat $(FAST_BENCH_DIR)/patch.log; exit 1; }

# one run: $(1) test, $(2) period in ns, $(3) RTL files, $(4) log; leaves the exit code in status and
# prints it with the log's last line and the wall time
define fast_bench_run
start=$$(date +%s.%N); status=0; \
  $(FAST_BENCH_SIM) $(3) $(FAST_BENCH_MODELS) $(ECO_SOURCE)/tb/irc_model_pkg.sv $(FAST_BENCH_TB) \
  +test=$(1) +period_ns=$(2) > $(4) 2>&1 || status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
  echo "fast bench: $(1) at $(2) ns, exit $$status, $$seconds s, last line '$$(tail -1 $(4))', $(4)"
endef

fast-bench-scaled: eco-source $(FAST_BENCH_TB)
	runs=0; failed=0; \
	for period in $(FAST_BENCH_PERIODS); do \
	  for test in $(FAST_BENCH_TESTS); do \
	    log=$(FAST_BENCH_DIR)/$$test.period_$$period.log; \
	    $(call fast_bench_run,$$test,$$period,$(FAST_BENCH_RTL),$$log); \
	    runs=$$((runs + 1)); \
	    grep -qE "^run $$test, seed 1, pixel clock period $$(printf %.3f $$period) ns$$" $$log \
	      && test $$status -eq 0 && tail -1 $$log | grep -qx 'BENCH PASS' || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "fast bench: $$failed of $$runs runs failed"; \
	test $$runs -eq 4 -a $$failed -eq 0

# the same bench at 0.833 ns on a copy of the RTL whose control shadows keep their values through a
# pixel reset; black_frames must fail on pixels of the partial frame after a reset, and nothing
# else counts
FAST_BENCH_BAD_DIR := $(FAST_BENCH_DIR)/bad

fast-bench-scaled-bad: eco-source $(FAST_BENCH_TB)
	rm -rf $(FAST_BENCH_BAD_DIR)
	mkdir -p $(FAST_BENCH_BAD_DIR)
	cp -r $(ECO_SOURCE)/rtl $(FAST_BENCH_BAD_DIR)/
	sed -E -f $(FAST_BENCH_FAULT) $(ECO_SOURCE)/rtl/irc_cfg_xfer.sv > $(FAST_BENCH_BAD_DIR)/rtl/irc_cfg_xfer.sv
	test "$$(diff $(ECO_SOURCE)/rtl/irc_cfg_xfer.sv $(FAST_BENCH_BAD_DIR)/rtl/irc_cfg_xfer.sv | grep -c '^>')" -eq 1
	$(call fast_bench_run,black_frames,0.833,$(patsubst $(ECO_SOURCE)/rtl/%,$(FAST_BENCH_BAD_DIR)/rtl/%,$(FAST_BENCH_RTL)),$(FAST_BENCH_BAD_DIR)/black_frames.log); \
	  test $$status -eq 0
	grep -E '^run black_frames: [0-9]+ output mismatches' $(FAST_BENCH_BAD_DIR)/black_frames.log
	tail -1 $(FAST_BENCH_BAD_DIR)/black_frames.log | grep -qx 'BENCH FAIL'
	grep -m 1 '^MISMATCH' $(FAST_BENCH_BAD_DIR)/black_frames.log \
	  | grep -E '^MISMATCH at [0-9.]+ ns: cycle [0-9]+ \(frame 0, .*: vout_pix[01] expected [0-9a-f]+ got [0-9a-f]+$$'
