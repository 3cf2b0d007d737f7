# Proofs for mutants that the benches cannot catch.
# Included by the root Makefile, whose BUILD it uses.

PROVE_DIR ?= $(BUILD)/prove
PROVE_SECONDS ?= 600

# k-induction depth of the tile's proofs, in steps of the miter (two a clock)
PROVE_DEPTH ?= 4

.PHONY: prove-mutants prove-mutants-cases

prove-mutants:
	@mkdir -p $(PROVE_DIR)
	python3 scripts/prove_mutants.py --out $(PROVE_DIR) --seconds $(PROVE_SECONDS) --depth $(PROVE_DEPTH)

# A case prove_NAME.txt is a mutant that is not equivalent. The proof must
# fail on it with every line of its '# expect:' comments.
prove-mutants-cases:
	@mkdir -p $(PROVE_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/prove_*.txt; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .txt); log=$(PROVE_DIR)/cases/$$name.log; \
	  if python3 scripts/prove_mutants.py --out $(PROVE_DIR)/cases --seconds $(PROVE_SECONDS) \
	      --case $$case > $$log 2>&1; then \
	    echo "$$name: proved, but the case is not equivalent"; failed=$$((failed + 1)); continue; fi; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do \
	    grep -qF "$$line" $$log || echo "$$line"; done); \
	  if [ -n "$$missing" ] || ! grep -q '^# expect: ' $$case; then \
	    echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected as expected"; fi; \
	done; \
	[ $$total -gt 0 ] || { echo "$@: no case found"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "$@: $$failed of $$total cases failed"; exit 1; }

# The units that the 148.5 MHz grade changed (line store, window, output)
# against release 1.3's, taken from its commit. A case grade_proof_NAME.txt
# is an edit of this release's RTL that must break a proof.
.PHONY: prove-grade prove-grade-cases
prove-grade:
	@mkdir -p $(PROVE_DIR)
	python3 scripts/prove_grade.py --out $(PROVE_DIR)/grade --seconds $(PROVE_SECONDS)

prove-grade-cases:
	@mkdir -p $(PROVE_DIR)/grade_cases
	@failed=0; total=0; \
	for case in tests/cases/grade_proof_*.txt; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .txt); log=$(PROVE_DIR)/grade_cases/$$name.log; \
	  if python3 scripts/prove_grade.py --out $(PROVE_DIR)/grade_cases/$$name --seconds $(PROVE_SECONDS) \
	      --case $$case > $$log 2>&1; then \
	    echo "$$name: proved, but the case is not equivalent"; failed=$$((failed + 1)); continue; fi; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do \
	    grep -qF "$$line" $$log || echo "$$line"; done); \
	  if [ -n "$$missing" ] || ! grep -q '^# expect: ' $$case; then \
	    echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected as expected"; fi; \
	done; \
	[ $$total -gt 0 ] || { echo "$@: no case found"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "$@: $$failed of $$total cases failed"; exit 1; }

# The units that the memory self-test changed (ingest, line store, APB) against
# release 1.5's, with the self-test idle. A case selftest_proof_NAME.txt is an
# edit of this release's RTL that must break a proof.
.PHONY: prove-selftest prove-selftest-cases
prove-selftest:
	@mkdir -p $(PROVE_DIR)
	python3 scripts/prove_selftest.py --out $(PROVE_DIR)/selftest --seconds $(PROVE_SECONDS) --jobs $(THREADS)

prove-selftest-cases:
	@mkdir -p $(PROVE_DIR)/selftest_cases
	@failed=0; total=0; \
	for case in tests/cases/selftest_proof_*.txt; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .txt); log=$(PROVE_DIR)/selftest_cases/$$name.log; \
	  if python3 scripts/prove_selftest.py --out $(PROVE_DIR)/selftest_cases/$$name --seconds $(PROVE_SECONDS) \
	      --jobs $(THREADS) --case $$case > $$log 2>&1; then \
	    echo "$$name: proved, but the case is not equivalent"; failed=$$((failed + 1)); continue; fi; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do \
	    grep -qF "$$line" $$log || echo "$$line"; done); \
	  if [ -n "$$missing" ] || ! grep -q '^# expect: ' $$case; then \
	    echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected as expected"; fi; \
	done; \
	[ $$total -gt 0 ] || { echo "$@: no case found"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "$@: $$failed of $$total cases failed"; exit 1; }
