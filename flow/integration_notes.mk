# Figures of the integration notes: a committed record extracted from the
# build's reports, the tables written from it, and their check.

INTEGRATION_SCRIPT := python3 scripts/integration_tables.py
INTEGRATION_HANDOFF_DIR ?= $(HANDOFF_DIR)
INTEGRATION_CHECK_DIR ?= $(HANDOFF_CHECK_OUT)
INTEGRATION_TILE_POWER_DIR ?= $(BUILD)/tile_power
INTEGRATION_HALO_DIR ?= $(BUILD)/halo
INTEGRATION_FLAT_REPORT ?= $(FLAT_DIR)/report.txt
INTEGRATION_POWER_MODES_DIR ?= $(POWER_MODES_DIR)
INTEGRATION_SOURCES = --handoff $(INTEGRATION_HANDOFF_DIR) --handoff-check $(INTEGRATION_CHECK_DIR) \
  --tile-power $(INTEGRATION_TILE_POWER_DIR) --halo $(INTEGRATION_HALO_DIR) --flat-report $(INTEGRATION_FLAT_REPORT) \
  --power-modes $(INTEGRATION_POWER_MODES_DIR)

# The reports carry no run names, so each is given, for example
# make integration-extract INTEGRATION_RUNS="dof_tile=F75 sylhet_dof=F77 flat=X19 tile_power=P2 handoff=V1 halo=H1
#   selftest_power=W7 shift_power=W8"
INTEGRATION_RUNS ?=

# With INTEGRATION_FROM_BUILD=1 the check also extracts from the build and
# compares with the record. CI has no build, so it is off by default.
INTEGRATION_FROM_BUILD ?= 0
INTEGRATION_CASES_OUT ?= $(BUILD)/integration_cases

.PHONY: integration-extract integration-tables integration-check integration-check-cases integration-extract-cases
integration-extract:
	@$(INTEGRATION_SCRIPT) extract $(INTEGRATION_SOURCES) $(addprefix --run ,$(INTEGRATION_RUNS))

integration-tables:
	@$(INTEGRATION_SCRIPT) tables

integration-check:
	@$(INTEGRATION_SCRIPT) check $(if $(filter 1,$(INTEGRATION_FROM_BUILD)),--fresh $(INTEGRATION_SOURCES))

# Bad inputs. A case integration_NAME.sed or .py edits the committed file on
# its '# file:' line, in a copy of every file that the check reads, and the
# check must fail with every line that the case expects.
INTEGRATION_COMMITTED = runs/handoff_figures.json runs/signoff.csv runs/releases.csv doc/generated/flat_timing.rst \
  $(wildcard doc/generated/integration_*.rst)

integration-check-cases:
	@rm -rf $(INTEGRATION_CASES_OUT)/committed
	@failed=0; total=0; \
	for case in tests/cases/integration_*; do \
	  case $$case in tests/cases/integration_extract_*) continue;; esac; \
	  total=$$((total + 1)); name=$$(basename $${case%.*}); root=$(INTEGRATION_CASES_OUT)/committed/$$name; log=$$root.log; \
	  file=$$(sed -n 's/^# file: //p' $$case | head -1); \
	  if [ -z "$$file" ] || [ ! -f "$$file" ]; then echo "$$name: names no committed file"; failed=$$((failed + 1)); continue; fi; \
	  mkdir -p $$root; tar cf - $(INTEGRATION_COMMITTED) | tar xf - -C $$root; \
	  case $$case in \
	    *.sed) sed -f $$case $$file > $$root/$$file;; \
	    *.py) python3 $$case < $$file > $$root/$$file;; \
	    *) false;; \
	  esac || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	  if cmp -s $$file $$root/$$file; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  $(INTEGRATION_SCRIPT) check --root $$root > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Bad sources, which need the build. A case integration_extract_NAME.sed
# edits the source on its '# source:' line (FOLDER/FILE, FOLDER one of
# handoff, handoff_check, halo), and a .drop case removes it, in a folder of
# links to that source folder. The extract must fail with every expected line.
# the cases name the runs of the committed record
INTEGRATION_CASE_RUNS = $(shell python3 -c 'import json; print(" ".join(f"--run {role}={name}" for role, name in json.load(open("runs/handoff_figures.json"))["runs"].items()))')

integration-extract-cases:
	@rm -rf $(INTEGRATION_CASES_OUT)/extract
	@failed=0; total=0; \
	for case in tests/cases/integration_extract_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); name=$$(basename $${case%.*}); dir=$(INTEGRATION_CASES_OUT)/extract/$$name; log=$$dir.log; \
	  source=$$(sed -n 's/^# source: //p' $$case | head -1); folder=$${source%%/*}; file=$${source#*/}; \
	  case $$folder in \
	    handoff) origin=$(INTEGRATION_HANDOFF_DIR);; handoff_check) origin=$(INTEGRATION_CHECK_DIR);; \
	    halo) origin=$(INTEGRATION_HALO_DIR);; *) origin=;; \
	  esac; \
	  if [ -z "$$origin" ] || [ ! -f $$origin/$$file ]; then echo "$$name: names no source, or $$origin/$$file is missing"; failed=$$((failed + 1)); continue; fi; \
	  mkdir -p $$dir/$$folder; cp -rs "$$(cd $$origin && pwd)"/. $$dir/$$folder/ && rm $$dir/$$folder/$$file \
	    || { echo "$$name: no copy of $$origin"; failed=$$((failed + 1)); continue; }; \
	  case $$case in \
	    *.sed) sed -f $$case $$origin/$$file > $$dir/$$folder/$$file || { echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; }; \
	      if cmp -s $$origin/$$file $$dir/$$folder/$$file; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi;; \
	    *.drop) ;; \
	    *) echo "$$name: unknown kind of case"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  sources='$(INTEGRATION_SOURCES)'; sources=$$(echo "$$sources" | sed "s| $$origin | $$dir/$$folder |"); \
	  $(INTEGRATION_SCRIPT) extract $$sources $(INTEGRATION_CASE_RUNS) --out $$dir/record.json > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Eq -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -eq 0 ]; then echo "$$name: the extract passed a bad source"; failed=$$((failed + 1)); \
	  elif ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad sources rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
