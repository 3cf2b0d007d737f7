# Where the workload power of a sign-off goes, by unit and class, and the
# bad inputs that its script must refuse. Included by the root Makefile.

POWER_TOP_RUN ?= $(BUILD)/signoff/sylhet_dof
POWER_TILE_RUN ?= $(BUILD)/signoff/dof_tile
POWER_OUT ?= doc/generated/power_breakdown.rst
POWER_RUNS ?=
POWER_BUILD ?= $(BUILD)/power

.PHONY: power-breakdown power-breakdown-cases

power-breakdown:
	@mkdir -p $(dir $(POWER_OUT))
	@python3 scripts/power_breakdown.py $(POWER_TOP_RUN) $(POWER_TILE_RUN) --out $(POWER_OUT) \
	  $(if $(POWER_RUNS),--runs "$(POWER_RUNS)")

# Each case runs on a copy of both run folders made of links, in which only
# the edited file is real. A case NAME.sed edits the top's instances.tsv,
# NAME.tile.sed the tile's and NAME.report.sed the top's report.json. A case
# NAME.py is given the copy's folder and changes it itself. A case's
# '# options:' line is passed to the script, which must fail with every line
# that the case expects.
power-breakdown-cases:
	@[ -d $(POWER_TOP_RUN) ] && [ -d $(POWER_TILE_RUN) ] || { echo "$@: $(POWER_TOP_RUN) or $(POWER_TILE_RUN) missing"; exit 1; }
	@mkdir -p $(POWER_BUILD)/cases
	@failed=0; total=0; \
	for case in tests/cases/power_breakdown_*; do \
	  [ -e $$case ] || continue; \
	  total=$$((total + 1)); \
	  name=$$(basename $$case); name=$${name%.*}; copy=$(POWER_BUILD)/cases/$$name; log=$$copy.log; \
	  rm -rf $$copy $$log; mkdir -p $$copy/top $$copy/tile; \
	  for entry in $(abspath $(POWER_TOP_RUN))/*; do ln -s $$entry $$copy/top/; done; \
	  for entry in $(abspath $(POWER_TILE_RUN))/*; do ln -s $$entry $$copy/tile/; done; \
	  case $$case in \
	    *.tile.sed) level=tile; file=power/instances.tsv ;; \
	    *.report.sed) level=top; file=report.json ;; \
	    *) level=top; file=power/instances.tsv ;; \
	  esac; \
	  if [ "$${case##*.}" = sed ]; then \
	    if [ $$level = top ]; then source=$(abspath $(POWER_TOP_RUN)); else source=$(abspath $(POWER_TILE_RUN)); fi; \
	    if [ $$file != report.json ]; then \
	      rm $$copy/$$level/power; mkdir $$copy/$$level/power; \
	      for entry in $$source/power/*; do ln -s $$entry $$copy/$$level/power/; done; \
	    fi; \
	    rm $$copy/$$level/$$file; sed -f $$case $$source/$$file > $$copy/$$level/$$file; edit=$$?; \
	    if cmp -s $$source/$$file $$copy/$$level/$$file; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  else \
	    python3 $$case $$copy > $$log 2>&1; edit=$$?; \
	  fi; \
	  if [ $$edit -ne 0 ]; then echo "$$name: the edit failed"; failed=$$((failed + 1)); continue; fi; \
	  python3 scripts/power_breakdown.py $$copy/top $$copy/tile --out $$copy.rst $$(sed -n 's/^# options: //p' $$case) \
	    >> $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$case | while read -r line; do grep -Fq -- "$$line" $$log || echo "$$line"; done); \
	  if ! grep -q '^# expect: ' $$case; then echo "$$name: the case expects nothing"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 0 ]; then echo "$$name: the script passed a bad input"; failed=$$((failed + 1)); \
	  elif [ -n "$$missing" ]; then echo "$$name: failed without '$$missing', see $$log"; failed=$$((failed + 1)); \
	  else echo "$$name: rejected"; fi; \
	done; \
	echo "$$((total - failed)) of $$total bad inputs rejected as expected"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
