# ----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------------

CI_OUT := build/signoff/ci

# The parts run three at a time, each sign-off run on five cores, so that
# the bench's mutants of the three configurations overlap
CI_JOBS         ?= 3
CI_SIGNOFF_JOBS ?= 5

# Reference model
ci-model:
	python3 -m pytest -q tests

# Bench, design rules, coverage and mutants at each level
ci-function-%: $(CELLS_DIR)/.done
	signoff run signoff/$*.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*

# The ECO's patched copies of the RTL and testbench come first
ci-function-tmvp_eco1: $(CELLS_DIR)/.done eco1-src
	signoff run signoff/tmvp_eco1.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tmvp_eco1

# Release 1.5's shipping tops hold release 1.4's function at 1.0 GHz and at
# the grade's period. Coverage and mutants run on them; release 1.4's tops,
# with the same RTL and bench, run their bench rows.
SPARES_CI := ci-function-tmvp_spares ci-function-tmvp_1100_spares
ECO2_CI   := ci-function-tmvp_eco2 ci-function-tmvp_1100_eco2

$(SPARES_CI): ci-function-%: $(CELLS_DIR)/.done eco2-src
	signoff run signoff/$*.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*

$(ECO2_CI): ci-function-%: $(CELLS_DIR)/.done eco2-src
	signoff run signoff/$*.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/$*

# Release 1.5's partitions hold the released partition's RTL and bench:
# the 1.0 GHz one runs coverage and mutants in place of release 1.0's, the
# grade's its bench rows at the grade's period
ci-function-tmvp_bank_spares: $(CELLS_DIR)/.done
	signoff run signoff/tmvp_bank_spares.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/tmvp_bank_spares

ci-function-tmvp_bank: $(CELLS_DIR)/.done
	signoff run signoff/tmvp_bank.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/tmvp_bank

# The 1.1 GHz grade: its configurations and its bench at the grade's period,
# on release 1.1's patched copies
GRADE_CI := ci-function-tmvp_bank_1100 ci-function-tmvp_1100 ci-function-tmvp_bank_1100_spares

$(GRADE_CI): ci-function-%: $(CELLS_DIR)/.done eco1-src
	signoff run signoff/$*.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/$*

# Seeds 2 to 6 of every bench test on every function; a failure passes only
# under its regress_TEST row in signoff/pending
CI_SEEDS := 2,3,4,5,6

ci-seeds: $(CELLS_DIR)/.done eco1-src eco2-src
	$(MAKE) --no-print-directory regress REGRESS_DIR=build/regress/ci REGRESS_JOBS=$(CI_SIGNOFF_JOBS) \
	  $(foreach function,$(REGRESS_FUNCTIONS),REGRESS_SEEDS_$(function)=$(CI_SEEDS))

# Partition through global placement, then its equivalence with the RTL
ci-equiv: ci-flow
	$(MAKE) equiv-tmvp_bank EQUIV_NETLIST_tmvp_bank=build/tmvp_bank/scan_stitch.v

# Constraints and taps before routing, at every level
ci-early-tmvp_bank: build/tmvp_bank/scan_stitch.def
	signoff run signoff/tmvp_bank.toml -j $(CI_SIGNOFF_JOBS) --early $< --out $(CI_OUT)/tmvp_bank.early

ci-early-tmvp: build/tmvp/synth/netlist.v
	signoff run signoff/tmvp.toml -j $(CI_SIGNOFF_JOBS) --early $< --out $(CI_OUT)/tmvp.early

CI_PARTS := ci-model ci-function-tmvp_bank_spares $(SPARES_CI) ci-function-tmvp ci-function-tmvp_eco1 ci-seeds \
            ci-function-tmvp_bank $(ECO2_CI) $(GRADE_CI) ci-equiv ci-early-tmvp_bank ci-early-tmvp

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

.PHONY: ci ci-model ci-function-tmvp_eco1 ci-function-tmvp_bank ci-function-tmvp_bank_spares $(SPARES_CI) $(ECO2_CI) \
        $(GRADE_CI) ci-seeds ci-equiv ci-early-tmvp_bank ci-early-tmvp
