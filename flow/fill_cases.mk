# Bad inputs of the fill generator's wire clearance, on the small blocks of
# tests/cases/fill_block.py. A case fill_NAME.txt is the rectangle file, its
# '# block:' line the block's width (200 um unless given), its '# options:'
# line the case's own options and each '# expect:' line a pattern of the log
# or report. The generator must fail, or pass where the case says
# '# verdict: pass'.
FILL_CASE_DIR ?= $(BUILD)/fill_cases
FILL_CASE_OPTIONS := --processes 2 $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5,--pattern $(layer):3.0:1.5:0.5:1)

.PHONY: check-fill-cases
check-fill-cases:
	@mkdir -p $(FILL_CASE_DIR)
	@failed=0; total=0; \
	for case in tests/cases/fill_*.txt; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); \
	  name=$$(basename $$case .txt); out=$(FILL_CASE_DIR)/$$name; \
	  rm -f $$out.log $$out.rpt; \
	  width=$$(sed -n 's/^# block: //p' $$case); block=$(FILL_CASE_DIR)/fill_block_$${width:-200}.gds; \
	  python3 tests/cases/fill_block.py $$block $${width:-200} || { echo "$$name: no block"; failed=$$((failed + 1)); continue; }; \
	  python3 flow/lib/fill.py $$block fill_block $$out.fill $$out.rpt $(FILL_CASE_OPTIONS) \
	    --clear-wires $$case $$(sed -n 's/^# options: //p' $$case) > $$out.log 2>&1; status=$$?; \
	  [ -f $$out.rpt ] && cat $$out.rpt >> $$out.log; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$out.log || echo "$$line"; done); \
	  if grep -q '^# verdict: pass' $$case; then wanted=0; else wanted=1; fi; \
	  if ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ $$wanted -eq 0 ] && [ $$status -ne 0 ]; then echo "$$name: the generator failed a good input, see $$out.log"; failed=$$((failed + 1)); \
	  elif [ $$wanted -eq 1 ] && [ $$status -eq 0 ]; then echo "$$name: the generator passed a bad input"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: no line '$$missing', see $$out.log"; failed=$$((failed + 1)); \
	  elif [ $$wanted -eq 0 ]; then echo "$$name: passed"; \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total cases gave the expected verdict"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
