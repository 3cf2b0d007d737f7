# Flops that load SRAM outputs in a scan capture cycle, for the chip's test.
# Included by the root Makefile, whose BUILD it uses.

SRAM_CAPTURE_NETLIST ?= $(BUILD)/sylhet_dof/final.v
SRAM_CAPTURE_TABLE ?= doc/generated/sram_capture.rst
SRAM_CAPTURE_DIR ?= $(BUILD)/sram_capture
SRAM_CAPTURE_TIME_LIMIT := 300
SRAM_CAPTURE_OPTIONS := --black-box dof_tile --constant scan_en=0 --constant scan_mode=1

.PHONY: sram-capture sram-capture-cases

sram-capture:
	@mkdir -p $(SRAM_CAPTURE_DIR)
	@timeout $(SRAM_CAPTURE_TIME_LIMIT) python3 scripts/sram_capture_flops.py $(SRAM_CAPTURE_NETLIST) \
	  $(SRAM_CAPTURE_OPTIONS) -o $(SRAM_CAPTURE_TABLE) > $(SRAM_CAPTURE_DIR)/report.txt 2>&1; status=$$?; \
	cat $(SRAM_CAPTURE_DIR)/report.txt; \
	[ $$status -eq 124 ] && echo "$@: no result within $(SRAM_CAPTURE_TIME_LIMIT) s"; \
	[ $$status -eq 0 ]

# Bad inputs: a case sram_capture_NAME.v is a small netlist, run with the
# options above and those of its '// args:' line. The script must fail with
# every line that the case expects. The cases need no build.
sram-capture-cases:
	@mkdir -p $(SRAM_CAPTURE_DIR)/cases
	@failed=0; total=0; \
	for case in tests/cases/sram_capture_*.v; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $$case .v); log=$(SRAM_CAPTURE_DIR)/cases/$$name.log; \
	  extra=$$(sed -n 's|^// args: ||p' $$case); \
	  eval timeout $(SRAM_CAPTURE_TIME_LIMIT) python3 scripts/sram_capture_flops.py $$case $(SRAM_CAPTURE_OPTIONS) $$extra \
	    -o $(SRAM_CAPTURE_DIR)/cases/$$name.rst > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's|^// expect: ||p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the script passed a bad input"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 124 ]; then echo "$$name: no result within $(SRAM_CAPTURE_TIME_LIMIT) s"; failed=$$((failed + 1)); \
	  elif ! grep -q '^// expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  elif grep -q '^Traceback' $$log; then echo "$$name: the script crashed, see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
