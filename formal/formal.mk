# Formal proofs of the mutant survivors

MAX_RANK ?= build/max_rank
MAX_RANK_SRC ?= $(MAX_RANK)/src
FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 4

.PHONY: mutant-proofs

# Release 1.0 units come from rtl/ and release 1.1 units from the patched
# copy. Each run prints its verdict, and the target fails unless every
# survivor is proved and every seeded bad mutant fails.
mutant-proofs: $(MAX_RANK_SRC)/applied
	@mkdir -p $(FORMAL_DIR)
	python3 formal/run_proofs.py --rtl rtl --max-rank $(MAX_RANK_SRC) --work $(FORMAL_DIR) \
	  --jobs $(FORMAL_JOBS) 2>&1 | tee $(FORMAL_DIR)/mutant-proofs.log
