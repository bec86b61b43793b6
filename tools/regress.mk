# ----------------------------------------------------------------------------
# regress.mk : Poppy builds and seed regression of the testbench
# ----------------------------------------------------------------------------

regress_default_goal := $(.DEFAULT_GOAL)

REGRESS_SIM     ?= poppy
REGRESS_DIR     ?= build/regress
REGRESS_JOBS    ?= 8
REGRESS_TIMEOUT ?= 120
REGRESS_PENDING ?= signoff/pending

# Release 1.0, release 1.1 and the 1.1 GHz grade of release 1.1, each
# also with ECO 2
REGRESS_FUNCTIONS            ?= tmvp tmvp_eco1 tmvp_1100 tmvp_eco2 tmvp_1100_eco2
REGRESS_TESTS                ?= workload mixed center window resets sweep registers stress idle queued_fetch closing_fetch
REGRESS_SEEDS_tmvp           ?= 100
REGRESS_SEEDS_tmvp_eco1      ?= 200
REGRESS_SEEDS_tmvp_1100      ?= 100
REGRESS_SEEDS_tmvp_eco2      ?= 200
REGRESS_SEEDS_tmvp_1100_eco2 ?= 100

# The patched copies that the ECO functions read
REGRESS_SOURCES_READY_tmvp_eco1      ?= build/tmvp_eco1/src/.done
REGRESS_SOURCES_READY_tmvp_1100      ?= build/tmvp_eco1/src/.done
REGRESS_SOURCES_READY_tmvp_eco2      ?= build/tmvp_eco2/src/.done
REGRESS_SOURCES_READY_tmvp_1100_eco2 ?= build/tmvp_eco2/src/.done

# Functions that carry ECO 2 must pass queued_fetch and every other test, so
# no pending row excuses a failure of theirs. The rows of signoff/pending
# name a test, not a function.
REGRESS_STRICT_FUNCTIONS ?= tmvp_eco2 tmvp_1100_eco2
regress_strict = $(addprefix --strict ,$(filter $(REGRESS_STRICT_FUNCTIONS),$(1)))

REGRESS_MODELS := $(CHECKS_DIR)/models/cells.v $(sort $(wildcard macros/*.sv))

# $(call regress_json,FUNCTION,EXPRESSION): a field of designs/FUNCTION.json
regress_json = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(2))' designs/$(1).json)

regress_rtl    = $(call regress_json,$(1)," ".join(design["files"]))
regress_bench  = $(call regress_json,$(1)," ".join(design["bench"]["files"]))
regress_top    = $(call regress_json,$(1),design["bench"]["top"])
regress_period = $(call regress_json,$(1),"%g" % [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"][0])

regress_options = --binary --timing --timescale $(call regress_json,$(1),design["bench"]["timescale"]) \
                  -Wno-fatal -Wno-lint -Wno-style --top-module $(call regress_top,$(1)) -o bench -j 4

# $(call regress_build,FUNCTION,FOLDER,SOURCES[,OPTIONS]): the bench binary FOLDER/obj/bench
define regress_build
	rm -rf $(2)/obj
	$(REGRESS_SIM) verilate $(call regress_options,$(1)) $(4) --Mdir $(2)/obj $(REGRESS_MODELS) $(3) \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# ============================================================================
# Bench of each function
# ============================================================================

define regress_function_rules
$(REGRESS_DIR)/$(1)/bench.sum: tools-always $(CHECKS_DIR)/models/cells.v $$(REGRESS_SOURCES_READY_$(1))
	$$(call tools_stamp,$$@,$(REGRESS_MODELS) $$(call regress_rtl,$(1)) $$(call regress_bench,$(1)),$$(strip \
	  $$(shell $(REGRESS_SIM) --version) $$(call regress_options,$(1))))

$(REGRESS_DIR)/$(1)/obj/bench: $(REGRESS_DIR)/$(1)/bench.sum
	$$(call regress_build,$(1),$(REGRESS_DIR)/$(1),$$(call regress_rtl,$(1)) $$(call regress_bench,$(1)))

.PHONY: regress-bench-$(1)
regress-bench-$(1): $(REGRESS_DIR)/$(1)/obj/bench
endef

$(foreach function,$(REGRESS_FUNCTIONS),$(eval $(call regress_function_rules,$(function))))

# ============================================================================
# Regression
# ============================================================================

regress_function = --function $(1) $(REGRESS_SEEDS_$(1)) $(REGRESS_DIR)/$(1)/obj/bench \
                   +period_ns=$(call regress_period,$(1))

.PHONY: regress
regress: $(foreach function,$(REGRESS_FUNCTIONS),$(REGRESS_DIR)/$(function)/obj/bench)
	python3 scripts/regress.py --output $(REGRESS_DIR) --jobs $(REGRESS_JOBS) --timeout $(REGRESS_TIMEOUT) \
	  --pending $(REGRESS_PENDING) --tests "$(REGRESS_TESTS)" $(call regress_strict,$(REGRESS_FUNCTIONS)) \
	  $(foreach function,$(REGRESS_FUNCTIONS),$(call regress_function,$(function))) | tee $(REGRESS_DIR)/regress.log

# ============================================================================
# The regression on known bad inputs
# ============================================================================

# queued_fetch fails on the released RTL on every seed, and the bench of
# 2fb855f fails registers at seeds 2 and 5. The stubs stand for a bench that
# ends without its verdict, one that passes after an error and one that hangs.
# The released bench also stands in for a function of ECO 2 that fails
# queued_fetch.
REGRESS_SELFTEST_DIR    := $(REGRESS_DIR)/selftest
REGRESS_SELFTEST_COMMIT := 2fb855f
REGRESS_SELFTEST_OLD    := $(REGRESS_SELFTEST_DIR)/$(REGRESS_SELFTEST_COMMIT)
REGRESS_SELFTEST_STRICT := $(firstword $(REGRESS_STRICT_FUNCTIONS))

# regress_case NAME TESTS FUNCTION [OPTIONS]: the script on its own folder, its output into NAME.out
regress_case = python3 scripts/regress.py --output $(REGRESS_SELFTEST_DIR)/$(1) --jobs $(REGRESS_JOBS) \
               --tests "$(2)" --function $(3) $(4) > $(REGRESS_SELFTEST_DIR)/$(1).out

# regress_stub NAME BODY
regress_stub = printf '\#!/bin/sh\n$(2)\n' > $(REGRESS_SELFTEST_DIR)/$(1).sh && chmod +x $(REGRESS_SELFTEST_DIR)/$(1).sh

.PHONY: regress-selftest
regress-selftest: $(REGRESS_DIR)/tmvp/obj/bench
	rm -rf $(REGRESS_SELFTEST_DIR)
	mkdir -p $(REGRESS_SELFTEST_DIR)
	: > $(REGRESS_SELFTEST_DIR)/no_rows
	echo "regress_queued_fetch  a picture start waits for the window's queued fetch" > $(REGRESS_SELFTEST_DIR)/queued_row
	echo "regress_workload  listed, but a run without its verdict is never excused" > $(REGRESS_SELFTEST_DIR)/workload_row
	echo "regress_idle  listed while the test passes" > $(REGRESS_SELFTEST_DIR)/idle_row
	$(call regress_stub,silent,echo "test stub")
	$(call regress_stub,passing,echo "BENCH PASS")
	$(call regress_stub,error,echo "ERROR 1.0 ns: stub error"; echo "BENCH PASS")
	$(call regress_stub,hanging,sleep 60)

	$(call expect_fail,unlisted,$(call regress_case,unlisted,queued_fetch,tmvp 2 $(REGRESS_DIR)/tmvp/obj/bench \
	  +period_ns=1,--pending $(REGRESS_SELFTEST_DIR)/no_rows))
	grep "^unlisted: tmvp queued_fetch: 2 seeds, first 1: ERROR" $(REGRESS_SELFTEST_DIR)/unlisted.out
	python3 scripts/regress.py --output $(REGRESS_SELFTEST_DIR)/unlisted --judge --tests queued_fetch \
	  --function tmvp 2 $(REGRESS_DIR)/tmvp/obj/bench --pending $(REGRESS_SELFTEST_DIR)/queued_row \
	  | grep "^REGRESS OPEN"

	$(call expect_fail,strict,$(call regress_case,strict,queued_fetch,tmvp 2 $(REGRESS_DIR)/tmvp/obj/bench +period_ns=1 \
	  --function $(REGRESS_SELFTEST_STRICT) 2 $(REGRESS_DIR)/tmvp/obj/bench +period_ns=1, \
	  --pending $(REGRESS_SELFTEST_DIR)/queued_row $(call regress_strict,$(REGRESS_SELFTEST_STRICT))))
	grep "^listed: tmvp queued_fetch: 2 seeds" $(REGRESS_SELFTEST_DIR)/strict.out
	grep "^unlisted: $(REGRESS_SELFTEST_STRICT) queued_fetch: 2 seeds, first 1: ERROR.*(regress_queued_fetch excuses no failure of $(REGRESS_SELFTEST_STRICT))$$" \
	  $(REGRESS_SELFTEST_DIR)/strict.out
	grep "^REGRESS FAIL: 2 failing runs not listed$$" $(REGRESS_SELFTEST_DIR)/strict.out

	$(call expect_fail,no_verdict,$(call regress_case,no_verdict,workload,stub 2 $(REGRESS_SELFTEST_DIR)/silent.sh, \
	  --pending $(REGRESS_SELFTEST_DIR)/workload_row))
	grep "^failed: stub workload: 2 seeds, first 1: no verdict" $(REGRESS_SELFTEST_DIR)/no_verdict.out

	$(call expect_fail,error_line,$(call regress_case,error_line,idle,stub 1 $(REGRESS_SELFTEST_DIR)/error.sh))
	grep "^unlisted: stub idle: 1 seed, first 1: ERROR 1.0 ns: stub error" $(REGRESS_SELFTEST_DIR)/error_line.out

	$(call expect_fail,timeout,$(call regress_case,timeout,idle,stub 1 $(REGRESS_SELFTEST_DIR)/hanging.sh,--timeout 2))
	grep "^failed: stub idle: 1 seed, first 1: timeout" $(REGRESS_SELFTEST_DIR)/timeout.out

	$(call regress_case,missing,idle,stub 3 $(REGRESS_SELFTEST_DIR)/passing.sh)
	rm $(REGRESS_SELFTEST_DIR)/missing/stub/idle/seed2.log
	$(call expect_fail,missing_log,$(call regress_case,missing,idle,stub 3 $(REGRESS_SELFTEST_DIR)/passing.sh,--judge))
	grep "^missing: stub idle: no log at seeds 2" $(REGRESS_SELFTEST_DIR)/missing.out

	$(call regress_case,empty,idle,stub 3 $(REGRESS_SELFTEST_DIR)/passing.sh)
	: > $(REGRESS_SELFTEST_DIR)/empty/stub/idle/seed3.log
	$(call expect_fail,empty_log,$(call regress_case,empty,idle,stub 3 $(REGRESS_SELFTEST_DIR)/passing.sh,--judge))
	grep "^failed: stub idle: 1 seed, first 3: no verdict" $(REGRESS_SELFTEST_DIR)/empty.out

	$(call expect_fail,stale_row,$(call regress_case,stale,idle,stub 2 $(REGRESS_SELFTEST_DIR)/passing.sh, \
	  --pending $(REGRESS_SELFTEST_DIR)/idle_row))
	grep "^stale: regress_idle is listed as pending, but nothing fails under it" $(REGRESS_SELFTEST_DIR)/stale.out

	mkdir -p $(REGRESS_SELFTEST_OLD)/tb
	for file in $(call regress_bench,tmvp); do git show $(REGRESS_SELFTEST_COMMIT):$$file > $(REGRESS_SELFTEST_OLD)/$$file; done
	$(call regress_build,tmvp,$(REGRESS_SELFTEST_OLD),$(call regress_rtl,tmvp) \
	  $(addprefix $(REGRESS_SELFTEST_OLD)/,$(call regress_bench,tmvp)))
	$(call expect_fail,released_bench,$(call regress_case,released_bench,registers, \
	  tmvp 2$(tools_comma)5 $(REGRESS_SELFTEST_OLD)/obj/bench +period_ns=1,--pending $(REGRESS_SELFTEST_DIR)/no_rows))
	grep "^unlisted: tmvp registers: 2 seeds, first 2: ERROR" $(REGRESS_SELFTEST_DIR)/released_bench.out
	@echo "regress-selftest: every faulty input was refused"

# ============================================================================
# Hand mutants
# ============================================================================

# Each patch of tests/cases/mutants changes a copy of the RTL: top_* patches
# release 1.0, eco1_* patches release 1.1 and eco2_* patches release 1.1
# with ECO 2. A mutant is killed when any run of its function's seeds fails.
# queued_fetch and closing_fetch are left out where they fail on the
# unchanged design too, so they run on the eco2_* mutants only. The RTL's own assertions are left out, as
# the sign-off command's mutant check leaves them, so that a kill is the
# bench's.
REGRESS_MUTANT_DIR     ?= $(REGRESS_DIR)/mutants
REGRESS_MUTANT_OPTIONS ?= --no-assert
REGRESS_MUTANT_TESTS   ?= $(filter-out queued_fetch closing_fetch,$(REGRESS_TESTS))
REGRESS_MUTANTS        := $(basename $(notdir $(sort $(wildcard tests/cases/mutants/*.patch))))
regress_mutant_base     = $(if $(filter eco1_%,$(1)),tmvp_eco1,$(if $(filter eco2_%,$(1)),tmvp_eco2,tmvp))
regress_mutant_tests    = $(if $(filter $(REGRESS_STRICT_FUNCTIONS),$(call regress_mutant_base,$(1))), \
                            --tests-for $(1) "$(REGRESS_TESTS)")

# Where the mutant's function reads rtl/ and tb/, the mutant reads its copy
regress_mutant_patched = $(filter tmvp_eco1 tmvp_eco2,$(1))
regress_mutant_files = $(if $(call regress_mutant_patched,$(2)), \
                         $(patsubst build/$(2)/src/%,$(REGRESS_MUTANT_DIR)/$(1)/src/%,$(3)), \
                         $(patsubst rtl/%,$(REGRESS_MUTANT_DIR)/$(1)/src/rtl/%,$(patsubst tb/%,$(REGRESS_MUTANT_DIR)/$(1)/src/tb/%,$(3))))
regress_mutant_origin = $(if $(call regress_mutant_patched,$(1)),build/$(1)/src/rtl build/$(1)/src/tb,rtl tb)

define regress_mutant_rules
$(REGRESS_MUTANT_DIR)/$(1)/bench.sum: tools-always $(CHECKS_DIR)/models/cells.v $$(REGRESS_SOURCES_READY_$(2))
	$$(call tools_stamp,$$@,tests/cases/mutants/$(1).patch $(REGRESS_MODELS) $$(call regress_rtl,$(2)) \
	  $$(call regress_bench,$(2)),$$(strip $$(shell $(REGRESS_SIM) --version) $$(call regress_options,$(2)) \
	  $(REGRESS_MUTANT_OPTIONS)))

$(REGRESS_MUTANT_DIR)/$(1)/obj/bench: $(REGRESS_MUTANT_DIR)/$(1)/bench.sum
	rm -rf $(REGRESS_MUTANT_DIR)/$(1)/src
	mkdir -p $(REGRESS_MUTANT_DIR)/$(1)/src
	cp -r $(call regress_mutant_origin,$(2)) $(REGRESS_MUTANT_DIR)/$(1)/src/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REGRESS_MUTANT_DIR)/$(1)/src < tests/cases/mutants/$(1).patch
	$$(call regress_build,$(2),$(REGRESS_MUTANT_DIR)/$(1),$$(call regress_mutant_files,$(1),$(2),$$(call regress_rtl,$(2)) \
	  $$(call regress_bench,$(2))),$(REGRESS_MUTANT_OPTIONS))
endef

$(foreach mutant,$(REGRESS_MUTANTS),$(eval $(call regress_mutant_rules,$(mutant),$(call regress_mutant_base,$(mutant)))))

regress_mutant_function = --function $(1) $(REGRESS_SEEDS_$(call regress_mutant_base,$(1))) \
                          $(REGRESS_MUTANT_DIR)/$(1)/obj/bench +period_ns=$(call regress_period,$(call regress_mutant_base,$(1))) \
                          $(call regress_mutant_tests,$(1))

.PHONY: regress-mutants
regress-mutants: $(foreach mutant,$(REGRESS_MUTANTS),$(REGRESS_MUTANT_DIR)/$(mutant)/obj/bench)
	python3 scripts/regress.py --mutants --output $(REGRESS_MUTANT_DIR) --jobs $(REGRESS_JOBS) \
	  --timeout $(REGRESS_TIMEOUT) --tests "$(REGRESS_MUTANT_TESTS)" \
	  $(foreach mutant,$(REGRESS_MUTANTS),$(call regress_mutant_function,$(mutant))) | tee $(REGRESS_MUTANT_DIR)/mutants.log

.DEFAULT_GOAL := $(regress_default_goal)
