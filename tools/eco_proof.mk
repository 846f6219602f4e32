# ECO revision with BLACK_EN held clear against the RTL of the freeze commit, and the same
# proof seen to fail on a patched copy whose loop tests lack the enable
ECO_PROOF_DIR := build/eco_proof
ECO_PROOF_BAD := tests/cases/eco_bit_clear_bad.sed
ECO_PROOF_RUN := THREADS=$(THREADS) DESIGN_NAME=$(DESIGN_NAME) FUNC_SDC=$(FUNC_SDC) ECO_SOURCE=$(ECO_SOURCE) bash tools/eco_proof.sh

.PHONY: eco-proof eco-proof-bad

eco-proof: $(ECO_SOURCE)/applied FORCE
	mkdir -p $(ECO_PROOF_DIR)
	status=0; $(ECO_PROOF_RUN) $(ECO_PROOF_DIR) > $(ECO_PROOF_DIR)/proof.log 2>&1 || status=$$?; \
	  cat $(ECO_PROOF_DIR)/proof.log; \
	  test $$status -eq 0

# only a difference found by both jobs passes; no answer or a refused job fails the target
eco-proof-bad: $(ECO_SOURCE)/applied FORCE
	mkdir -p $(ECO_PROOF_DIR)
	status=0; $(ECO_PROOF_RUN) $(ECO_PROOF_DIR)/bad $(ECO_PROOF_BAD) > $(ECO_PROOF_DIR)/bad.log 2>&1 || status=$$?; \
	  cat $(ECO_PROOF_DIR)/bad.log; \
	  test $$status -eq 1
	grep -q 'NOT EQUIVALENT' $(ECO_PROOF_DIR)/bad/bit_clear.log
	grep -q 'NOT EQUIVALENT' $(ECO_PROOF_DIR)/bad/pass_flag.log
