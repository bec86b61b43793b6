# ----------------------------------------------------------------------------
# proofs.mk : formal proofs on parts of the RTL
# ----------------------------------------------------------------------------

# Run from the project's root: make -f proofs/proofs.mk proofs, or include
# it in the Makefile. Every task of a job must end as its file expects, a
# task marked "expect fail" with a counterexample.
PROOF_BUILD   ?= build/proofs
PROOF_LIMIT_S := 300
PROOF_JOBS    := cfg_link_reset stall_count
PROOF_TARGETS := $(addprefix proof-,$(PROOF_JOBS))

.PHONY: proofs $(PROOF_TARGETS)

proofs: $(PROOF_TARGETS)

# A job that reaches the time limit fails
$(PROOF_TARGETS): proof-%:
	@mkdir -p $(PROOF_BUILD)
	@status=0; \
	timeout $(PROOF_LIMIT_S) sby -f -j 2 --prefix $(PROOF_BUILD)/$* proofs/$*.sby \
	  > $(PROOF_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h "DONE" $(PROOF_BUILD)/$*.log | sed 's/^SBY [0-9:]* //'; \
	if [ $$status -eq 124 ]; then echo "proof $*: FAIL, still running after $(PROOF_LIMIT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "proof $*: FAIL (exit $$status), see $(PROOF_BUILD)/$*.log"; exit 1; fi; \
	echo "proof $*: PASS"
