# Base (front-end) layers of two GDS files must be equal, as a metal-only fix
# leaves them. Included by the root Makefile, whose BUILD it uses.

BASE_DIR ?= $(BUILD)/base_layers
BASE_CASE_GDS ?= $(BUILD)/dof_tile/final.gds

.PHONY: check-base-layers check-base-layers-cases

# BASE_TOP names the top cell where BEFORE holds several.
check-base-layers:
	@[ -n "$(BEFORE)" ] && [ -n "$(AFTER)" ] || { echo "$@: give BEFORE=FILE.gds and AFTER=FILE.gds"; exit 1; }
	@mkdir -p $(BASE_DIR)
	@python3 scripts/check_base_layers.py $(BEFORE) $(AFTER) $(if $(BASE_TOP),--top $(BASE_TOP)) --report $(BASE_DIR)/check.rpt

# A case base_layers_NAME.py writes an edited copy of BASE_CASE_GDS, which is
# compared with the original, or with itself where the case says
# '# before: edited'. The check must fail with every line that the case
# expects, or pass where it says '# verdict: equal'.
check-base-layers-cases:
	@mkdir -p $(BASE_DIR)/cases
	@[ -f $(BASE_CASE_GDS) ] || { echo "$@: $(BASE_CASE_GDS) missing"; exit 1; }
	@failed=0; total=0; \
	for case in tests/cases/base_layers_*.py; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); \
	  name=$$(basename $$case .py); edited=$(BASE_DIR)/cases/$$name.gds; log=$(BASE_DIR)/cases/$$name.log; \
	  rm -f $$edited; \
	  python3 $$case $(BASE_CASE_GDS) $$edited > $$log 2>&1 || { echo "$$name: the edit failed, see $$log"; failed=$$((failed + 1)); continue; }; \
	  before=$(BASE_CASE_GDS); grep -q '^# before: edited' $$case && before=$$edited; \
	  python3 scripts/check_base_layers.py $$before $$edited >> $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if grep -q '^# verdict: equal' $$case; then wanted=0; else wanted=1; fi; \
	  if ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ $$wanted -eq 0 ] && [ $$status -ne 0 ]; then echo "$$name: the check failed a good input, see $$log"; failed=$$((failed + 1)); \
	  elif [ $$wanted -eq 1 ] && [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: no line '$$missing', see $$log"; failed=$$((failed + 1)); \
	  elif [ $$wanted -eq 0 ]; then echo "$$name: passed"; \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total cases gave the expected verdict"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
