# ------------------------------------------------------------------
# mutant_equiv.mk  Sequential equivalence of surviving mutants
# ------------------------------------------------------------------

MUTANT_EQUIV_WORK  ?= build/mutant_equiv
MUTANT_EQUIV_DEPTH ?= 1
MUTANT_EQUIV_CASES  = tests/cases

.PHONY: check-mutant-equiv check-mutant-equiv-bad

# Two copies of rtl/, the patch applied to the second, and the proof
# between them. A patch that does not apply, or leaves the copies equal,
# stops the target before any proof.
mutant_equiv = rm -rf $(1) && mkdir -p $(1)/gold $(1)/gate && \
  cp -r rtl $(1)/gold/rtl && cp -r rtl $(1)/gate/rtl && \
  patch -d $(1)/gate -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(2) && \
  ! diff -rq $(1)/gold/rtl $(1)/gate/rtl > /dev/null || { echo "$@: $(2) not applied"; exit 1; }; \
  status=0; \
  checks/mutant_equiv/run_equiv.sh $(1)/gold/rtl $(1)/gate/rtl $(1)/miter $(MUTANT_EQUIV_DEPTH) prove || status=$$?

# Mutant 30 of run enable-fix, which no port shows
check-mutant-equiv:
	@$(call mutant_equiv,$(MUTANT_EQUIV_WORK)/mutant30,$(MUTANT_EQUIV_CASES)/mutant30_front_enable_reset.patch); \
	if [ $$status -ne 0 ]; then echo "$@: no proof (exit $$status)"; exit 1; fi; \
	echo "$@: mutant 30 proven equivalent"

# A mutant that changes the ports must give a counterexample
check-mutant-equiv-bad:
	@$(call mutant_equiv,$(MUTANT_EQUIV_WORK)/skid_valid_reset,$(MUTANT_EQUIV_CASES)/skid_valid_reset.patch); \
	if [ $$status -ne 2 ]; then echo "$@: no counterexample (exit $$status)"; exit 1; fi; \
	echo "$@: counterexample found as expected"
